=====================================================
C3: Reply Chip Number, Readies and Reset Length
=====================================================

C3 rebuilds both levels after the top's RTL change at cc374dc, in a fresh
clone with an empty ``build/``. The slice's flow (``make -C flow slice-eco
slice-views``, the first step of ``make signoff``) ran there at b889f94.
The clone was then brought to 6621d56, whose slice inputs are the same
files (the stage stamps kept every slice stage), and ``make signoff`` ran
from there: the slice's views again from the routed slice, the slice's
sign-off, the top from synthesis to GDS, the top's sign-off and the own
scripts. During the top's final report the clone moved to 88efb85 (the bench's
``chip_switch`` test, documents), and after the stop to 4b36696, cfe53fd,
76a7ee8 and dac231a (the mends below); none of these commits changes a
flow input before the Vt-swap stage.

The change
==========

Three bench tests fail on the RTL before cc374dc (``reply_chip``,
``serve_refusal``, and ``reset_entry`` at the former 3-cycle ``rst_n``):

- the slices built each header from the live core copy of ``chip_id``, so
  packets whose beat 0 was loaded after a ``chip_id`` write or a ring reset
  carried the new chip (0x444 for requests of 0x1DB, 0x000 after a ring
  reset);
- the request readies were registers loaded from the copy's current value,
  so they fell one edge after the copy cleared ``serve_enable``, and the
  request of that edge was judged against the new ``chip_id`` (a request
  for chip 0 answered from this chip's banks, one for this chip dropped as
  foreign);
- a request offered as a 3-cycle ``rst_n`` rose was taken on the first
  edge after the rise, before the synchronized reset cleared the ready, and
  then lost.

In ``rns_req_route`` the top now keeps ``serve_chip``, which drives every
slice's ``cfg_chip`` and the port's chip compare. It takes the copy of
``chip_id`` only while the skids are empty, every credit is back, no
request has gone to a slice for 7 edges and the slices are idle or in
reset, and the readies stay low while it differs from the copy.
``rns_ring`` gives the copy's next value, from which the readies are
loaded. The minimum length of ``rst_n`` is 5 ``core_clk`` cycles, at which
the synchronizer closes every port before ``rst_n`` rises (interface
specification, section 8.1). The slice's RTL is unchanged. The
``chip_switch`` test (88efb85) aims single requests 0 to 5 edges before
the copy changes and catches the mutant that lets ``serve_chip`` move with
a request in flight.

C3 steps
========

.. list-table:: C3 steps (8 flow threads)
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Wall time
     - Result
   * - slice flow from an empty ``build/`` (``make -C flow slice-eco
       slice-views``) at b889f94
     - 16:08
     - 54 minutes
     - pass; the views of this make came from the placed slice, because
       the flow's Makefile picks their source when it reads its rules
       (``make signoff`` makes them in a make of their own since 6621d56)
   * - ``make signoff`` at 6621d56: slice flow (every stage reused), views
       from the routed slice
     - 17:02
     - 608 s
     - pass; the views equal C2's byte for byte
   * - slice sign-off, ``-j 4``, beside the top's flow
     - 17:12
     - 1,230 s
     - SIGNOFF PASS, 28 checks, every figure as in C2
   * - top synthesis, floorplan, placement
     - 17:12
     - 6.5 minutes
     - pass
   * - top clock tree
     - 17:19
     - 9.4 minutes
     - pass
   * - top global route and its repair
     - 17:28
     - 103 minutes
     - 0 overflow; 52 setup and 3,620 hold endpoints repaired; the setup
       repair left -121.0 ps at ``u_slice4/scan_in[0]`` ("unable to repair
       all setup violations")
   * - top detailed route
     - 19:12
     - 22.4 minutes
     - 0 violations
   * - top finish and route ECO (its detailed route ends at 0 violations)
     - 19:34
     - 34 minutes
     - pass
   * - top Vt-swap pass 1
     - 20:08
     - 46 s
     - 6 swaps
   * - top Vt-swap pass 2
     - 20:08
     - 46 s
     - stopped: "slew report names scan_out[7], which is no pin"; the top's
       flow step failed after 10,632 s
   * - Vt-swap passes 2 to 4 again with the mended pass (4b36696), final
       report, GDS, top views (by hand, the recipe's commands from pass 2)
     - 20:18
     - 19.6 minutes
     - 10, 4 and 2 swaps (the stage ends at its four-pass limit)
   * - top sign-off, ``-j 6``, beside the own scripts
     - 20:27
     - 2,871 s
     - SIGNOFF FAIL: ``slack``, ``electrical`` and ``record`` (below); 26 checks pass
   * - own scripts, four chains
     - 20:27
     - 2,869 s for the longest (IR split)
     - flat timing passed with 3 violated items (run again after 76a7ee8: fails); ``check-scan-top`` stopped at once on the copy race (run again alone: 9 of 9 chains, 1,774 s); ``view-timing`` fails (pending); every other script and planted fault passes
   * - ``make handoff`` on C3's databases
     - 20:38
     - 207 s
     - HANDOFF PASS, 22 files (``c3_handoff_manifest.txt``); the UPF names pass on the delivered netlists

C3 at each level
================

The slice's sign-off inside ``make signoff`` ended in SIGNOFF PASS, 28
checks, with every figure as in C2 (excerpt ``rns_slice_signoff_c3.txt``);
its views equal C2's byte for byte. A release run of the slice
(``--release``, own ``--out``) passed as well (``rns_slice_release_c3.txt``).

The top's sign-off (excerpt ``rns_top_signoff_c3.txt``) fails on two
checks:

- ``slack``: setup in ``func`` at SS, -128.7 ps, 8 of 10,428 endpoints
  (-529.8 ps in all), the hop of each scan chain from ``u_clamp3`` to
  ``u_slice4``. The path starts at ``u_pwr_seq/iso_n[3]`` (clock at
  786 ps), reaches the clamp's ``u_scan_open`` after 417 ps of buffers, and
  crosses from the north-east slice to the south-west one through four
  BUFx16f (1,837 ps at ``u_slice4/scan_in[1]``). Setup in ``func_off`` at
  SS, -6.9 ps, one endpoint, ``u_pwr_seq/slice_rst[0]`` to
  ``u_slice3/load_valid``. The flow's global-route repair had left the
  first at -121.0 ps ("unable to repair all setup violations"), and the
  Vt-swap passes found no cell to speed up on it.
- ``electrical``: slew at ``scan_out[7]``, 357.3 ps at SS, 341.8 ps at TT
  and 333.3 ps at FF against 320 ps, after pass 2 had made its driver
  ``scan_out_buffer_7`` a BUFx4 of SLVT.

C2's layout of the same floorplan met all three (setup +13.7 ps, slew
291.5 ps worst). The RTL change moved the placement of the sequencer's
clamp enables and of the chains' long hops. The mend is an ECO on C3's
routed top: the scan-out enable of ``u_clamp3`` fed from a register copy
beside it or buffered along a shorter route, the hop from ``u_clamp3`` to
``u_slice4`` rebuffered, and a stronger driver nearer ``scan_out[7]``.
None of it has been run.

Flat timing (``make flat-timing``) shows the same two setup misses
(-129.0 ps ``func`` slow, -7.9 ps ``func_off`` slow) and a hold miss the
top's sign-off does not report, -8.5 ps in ``shift`` slow from
``pwr_off_req`` to ``u_pwr_seq/pwr_off_ack``. The script printed them as
VIOLATED and exited 0, so it passed inside the run; it has never failed on a
violated item before, and its planted faults fail on missing or wrong SPEF
only. It now fails when an item is violated (76a7ee8); run again on C3's
layout it fails: "FLAT TIMING FAIL: 3 of 18 items violated" (704 s).

Other figures
=============

.. list-table:: Sign-off figures, C3 against C2
   :header-rows: 1

   * - Figure
     - C2
     - C3
   * - top setup at SS, ``func`` / ``func_off``
     - +13.7 / +13.7 ps
     - -128.7 / -6.9 ps
   * - top setup at TT and FF, ``func``
     - +190.4, +282.4 ps
     - +97.5, +236.0 ps
   * - top hold at FF
     - +9.6 ps
     - +8.5 ps
   * - top worst slew
     - 291.5 ps
     - 357.3 ps (``scan_out[7]``)
   * - top IR ``VDD``, ``VDDS``, ``VSS``
     - 1.55, 1.35, 1.18%
     - 1.57, 1.35, 1.18%
   * - top port skew at SS, TT, FF
     - 18.0, 23.7, 27.7 ps
     - 24.1, 14.0, 22.9 ps
   * - top cells routed (hold, repair)
     - 33,756 (5,127, 7,815)
     - 33,457 (4,689, 7,881)
   * - top power
     - 154.4 mW
     - 154.4 mW
   * - slice views, rows optimistic by more than 5 ps
     - 19 of 240, +18.4 ps
     - 14 of 240, +18.2 ps
   * - IR split at 1.25x, ``VDD`` / ``VDDS`` / ``VSS``
     - 1.938 / 1.922 / 1.999%
     - 1.960 / 1.922 / 2.000%

Scan shift of the nine top chains: 9 of 9, 63,890 flops (14 more than C2:
``serve_chip`` and the sent count). Clamps 2,288 of 2,288, the four-state
power cycle and the slice's reset pass, and so do their planted faults
(``c3_release_checks.txt``). Cells by kind: the slice as in C2; the top
21,256 synthesized, 33,457 routed.

What was not done
=================

The ECO on the routed top was not run, so C3's top is not signed off. No
single ``make signoff`` has run from an empty ``build/`` to its summary
without a stop. The top's ``--record`` figures were not written again.
