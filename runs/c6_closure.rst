==============================================================
C4 to C6: The Top's Route ECO on C3's Routed Top
==============================================================

C3 (``c3_closure.rst``) rebuilt both levels after the top's RTL change at
cc374dc. Its slice passed sign-off; its top missed setup by 128.7 ps on
the scan hop from ``u_clamp3`` to ``u_slice4`` (``func``, SS), by 6.9 ps on
``load_valid`` into ``u_slice3`` (``func`` and ``func_off``, SS), and the
slew limit at ``scan_out[7]`` (357.3 ps against 320). C4, C5 and C6 run the
top's last stage again (finish, route ECO, Vt-swap passes, final report,
GDS, views) on C3's routed top, with the changes below. The stage stamps
kept every slice stage up to its route and every top stage up to the
top's route, so stages 1 to 5 of both levels are C3's. Each run is
``make signoff`` with ``TOP_RECORD=1`` (the top's sign-off renews its
recorded figures with ``--record``, since the RTL change and the ECO move
them).

Causes and changes
==================

``flow/scripts/final_path_fixes.tcl``, sourced by the route ECO
(``final_route_eco.tcl``):

1. ``u_clamp3/u_scan_open`` (``iso_n`` OR ``scan_en``) stood at (564, 156)
   um, 180 um south of its eight ``scan_out`` ANDs at (595, 305):
   ``global_place_edge.tcl`` puts the ANDs at the slice's pins after
   global placement, and the gate stays where global placement left it,
   between ``iso_n`` in the north band and the ``scan_en`` port on the
   south edge. ``iso_n[3]`` detoured through it for about 440 ps. The
   route ECO moves each scan-open gate farther than 20 um from its ANDs
   beside them and removes the buffers of its detour (C3: 7 at
   ``u_clamp3``, 4 at ``u_clamp7``; ``u_clamp0`` moved 52.9 um with none).
   ``scan_en`` is constant in every mode, so only ``iso_n`` is timed
   through the gate (specification, section 9.1).
2. The nine ``scan_out`` ports are driven from the channel, 155 to 169 um
   north of their pins; ``scan_out[7]``'s net ran down the 12 um channel on
   one 4.9 kohm run. An output port whose driver stands more than 100 um
   from its pin gets a repeater halfway.
3. After the setup repair, a wire of one load with more than 40 ps of
   delay behind a BUFx16f on a path short of setup gets a repeater halfway
   (C4: short of 0 ps; C6: within 60 ps).
4. (C6) A moved gate's ``scan_en`` pin joins the net of its slice's
   ``scan_en`` pin, when both come from the port through buffers only.
   In C4 and C5 ``u_clamp7``'s gate kept a BUFx2's net among the ring's
   flops, 200 um west, and sign-off read 422.6 ps of slew at its pin.

The moved gates' nets are estimated again; every other net keeps its
extracted wires through a copy of the SPEF without the changed nets.

``flow/scripts/final_eco.tcl``: a Vt-swap pass swaps ``RNS_ECO_SWAPS``
cells on each path short of setup, 3 at the top (``flow/rns_top/final.mk``,
from C5 on), 1 in the slice as before.

The route ECO's estimates run short of the routed wires: it estimated
``u_slice3/load_valid`` above +20 ps, and its new detailed route gave
-42.3 ps in C4 and C5 (-47.3 ps against the passes' 5 ps margin on the
slices' checks) and -11.4 ps in C6.

Runs
====

.. list-table:: C4 to C6 (8 flow threads, sign-off ``-j 6``)
   :header-rows: 1

   * - Run
     - Commit of the flow inputs
     - Top's last stage
     - Top's sign-off
   * - C4
     - 2fce05f (fixes 1 to 3, fix 3 on paths short of setup); C3's clone,
       which moved to 646f94d and db6c057 (own scripts) before the
       scripts ran
     - 2,757 s; route ECO estimated +16.7 ps; passes 3, 6, 2, 1 swaps
       (one a path); final report -7.66 ps
     - SIGNOFF FAIL, 3,086 s: ``slack`` -7.7 ps at ``u_slice3/load_valid``
       (``func`` and ``func_off``, SS); ``electrical`` 8 pins over the slew
       limit, worst ``u_clamp7/u_scan_open/B`` 422.6 ps. The scan hop met
       (+130.9 ps), ``scan_out`` met. Excerpt ``rns_top_signoff_c4.txt``
   * - C5
     - fdc9fbc (three swaps a path); a clone of its own with C4's build
     - route ECO as C4's (same inputs); passes 9, 8, 3, 1 swaps;
       ``load_valid`` planned at +7.1 ps before the last pass
     - ``slack`` passes (worst setup +14.9 ps, ``func`` SS, read from the
       check's report); ``electrical`` fails as in C4. The run was stopped
       by hand (status 143) once C6 had started, before its verdict
   * - C6
     - 1b4cbf3 (fix 4, fix 3 within 60 ps, halfway points out of the
       slices' halos); a clone of its own with C5's build
     - 2,871 s; route ECO estimated +16.7 ps, 12 path repeaters;
       passes 19, 4, 1, 0 swaps (the stage ended before its pass limit)
     - SIGNOFF PASS, 28 checks, 2,883 s

In all three the slice's last stage ran again (its Vt-swap script is an
input of that stage) with the same single swap and gave the same layout;
the slice signed off with SIGNOFF PASS, 28 checks, in each.

C6
==

.. list-table:: C6 steps (``make signoff``, ``TOP_RECORD=1``, clone at 1b4cbf3)
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Wall time
     - Result
   * - slice flow: every stage kept; views written again from the routed
       slice
     - 00:47
     - 570 s
     - pass; views equal C4's byte for byte
   * - slice sign-off, ``-j 4``, beside the top's flow
     - 00:57
     - 1,218 s
     - SIGNOFF PASS, 28 checks, every figure as in C3
   * - top finish, route ECO, four Vt-swap passes, final report, GDS,
       top views
     - 00:57
     - 2,871 s
     - pass; route ECO: ``u_clamp0``, ``u_clamp3`` and ``u_clamp7``'s
       scan-open gates moved (52.9, 180.1 and 198.3 um), the last two on
       their slices' ``scan_en`` nets; 9 port and 12 path repeaters; 191
       cells added; detailed route 1,381 s, 0 violations. Passes: 19, 4, 1
       and 0 swaps; ``load_valid`` into ``u_slice3`` started at -16.4 ps
       against the 5 ps margin and was met after the first
   * - top sign-off, ``-j 6 --record``, beside the own scripts
     - 01:44
     - 2,883 s
     - SIGNOFF PASS, 28 checks, none pending (``record`` writes 17
       figures and is not judged in a recording run)
   * - own scripts, four chains
     - 01:44
     - 3,011 s for the longest (IR split)
     - every script and planted fault passes except ``view-timing``
       (pending, 13 of 240 rows)
   * - ``make handoff`` on C6's databases, beside the IR split
     - 02:18
     - about 4 minutes
     - HANDOFF PASS, 22 files (``c6_handoff_manifest.txt``)

The top's sign-off (excerpt ``rns_top_signoff_c6.txt``):

.. list-table:: Top sign-off, C6 against C3
   :header-rows: 1

   * - Figure
     - C3
     - C6
   * - setup at SS, ``func`` / ``func_off``
     - -128.7 / -6.9 ps
     - +17.0 / +17.0 ps
   * - setup at TT and FF, ``func``
     - +97.5, +236.0 ps
     - +182.2, +263.6 ps
   * - setup, ``shift``, SS
     - +733.9 ps
     - +722.2 ps
   * - hold at SS and FF, ``func``
     - +13.4, +8.5 ps
     - +15.2, +7.5 ps
   * - worst slew
     - 357.3 ps (``scan_out[7]``)
     - within the 320 ps limit
   * - IR ``VDD``, ``VDDS``, ``VSS``
     - 1.57, 1.35, 1.18%
     - 1.57, 1.35, 1.18%
   * - port skew at SS, TT, FF
     - 24.1, 14.0, 22.9 ps
     - 23.7, 15.1, 23.9 ps
   * - cells routed (hold, repair, other)
     - 33,457 (4,689, 7,881, 0)
     - 33,468 (4,689, 7,871, 21)
   * - cell area, utilization
     - 5,081 um2, 77.95%
     - 5,086 um2, 77.96%
   * - power
     - 154.4 mW
     - 154.4 mW
   * - excepted endpoints
     - 120
     - 120 (recorded; T19's record held 108)

Own scripts on C6 (``c6_release_checks.txt``): flat timing meets all 18
items between registers and macros (setup +16.2 ps slow, hold +3.9 ps
fast; the worst port path, not judged, is -3.1 ps of hold in ``shift``
slow from ``pwr_off_req``, which sign-off meets); its three planted faults
fail. The slice views against flat timing: 13 of 240 rows optimistic by
more than 5 ps, worst +18.3 ps (hold into ``u_slice7``); pending. Scan
shift of the nine top chains: 9 of 9, 63,890 flops, 1,713 s. Clamps 2,288
of 2,288, the four-state power cycle and the slice's reset, the UPF names,
the targets (top SLVT 13.81% of cells) and the cell counts pass, and so do
their planted faults. IR split at 1.25x: ``VDD`` 1.961% (top cells), ``VDDS`` 1.922% (slice
0.301%), ``VSS`` 2.000% (slice 0.568%), every rail and both shares met
(3,011 s).

What was not done
=================

No single ``make signoff`` has run from an empty ``build/`` at these
commits: C6 reuses C3's stages 1 to 5 of both levels, which the stage
stamps judged unchanged. The slice views against flat timing stay open
(``view_timing``).
