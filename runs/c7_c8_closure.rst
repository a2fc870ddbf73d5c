==============================================================
C7 and C8: The Top Rebuilt on the Mended Load Window
==============================================================

At 562bf84 the load route's window is loaded from the core copy's next
value of ``serve_enable``, so ``load_ready`` falls on the edge at which the
copy sets it and is never high in the same cycle as a request ready
(interface specification, sections 4.1 and 5). The bench test
``load_exclusion`` (4d39f75) fails on the RTL before and passes after, at
both levels. The slice's RTL is unchanged, so the slice kept every stage
of C6 (which are C3's) and its views. The top was rebuilt from synthesis
in a clone at 4d39f75 with C6's build, whose top folder was removed first:
C7 is that run, and C8 runs the top's last stage again on C7's route with
the route ECO mended twice.

Causes and changes
==================

The new synthesis and placement left ``u_load_route/credit_back_q[3]`` in
the north margin at (286, 305) um, 365 um from the load broadcast's gates
at the west end of the channel that its output feeds. Its output ran there
through six buffers, down the west margin and back east to
``u_slice3/load_valid``. The repair after global routing ended at -164.5 ps
on that path ("unable to repair all setup violations"); with placement
estimates it read -79.1 ps, where C3's same path, with the register
beside its gates at (31, 154) um, read +57.8 ps. On the routed wires it
was -191.1 ps.

``flow/scripts/final_path_fixes.tcl``, fix 4 (0c3dcc3): a register that
starts a path short of the route ECO's setup margin, and reaches its one
functional load through single-load buffers over more than 100 um, moves
beside the end of the chain. The chain's buffers go, loads that lead only
to scan-in pins (through the shift path's hold buffers) stay on its
output, and its clock pin joins the clock net of the nearest register
whose clock comes from the same source through buffers only. The changed
nets are estimated again and every other net keeps its extracted wires.

C7's last stage showed two faults of the route ECO, mended at bd768a0:

1. ``path_repeater_13`` (fix 3, on ``u_pwr_seq/iso_n[3]``'s path) had its
   halfway point inside ``u_slice2``, and ``rns_halfway`` pushed it 105 um
   west out of the slice, off both L-shaped paths. Its input wire routed
   745 um with 540 ps of slew, and the final report read setup -100.1 ps
   there, while the other L-shaped path's halfway point lay clear in the
   gap east of the slice. A repeater now goes to a point that is clear as
   it stands, on either path, or to one pushed out of a halo by 20 um at
   most, or nowhere (C8: two such wires got none).
2. The moved registers' SE pins kept their ``scan_en`` net, which then ran
   1,890 um (572 ps of slew). A moved register's SE pin now joins the
   ``scan_en`` net of the register whose clock net it takes, when both come
   from the port through buffers only, as the moved scan-open gates do.

Runs
====

.. list-table:: C7 and C8 steps (8 flow threads, sign-off ``-j 6``)
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Wall time
     - Result
   * - slice flow in the clone (``make -C flow slice-eco slice-views``):
       every stage kept, views written again
     - 03:24
     - 10 minutes
     - pass; the views equal C6's byte for byte
   * - slice sign-off at 4d39f75 (the bench with ``load_exclusion``),
       ``-j 4``, beside the top's flow
     - 04:31
     - 1,212 s
     - SIGNOFF PASS, 28 checks, every figure as in C6
       (``rns_slice_signoff_c7.txt``)
   * - C7: top synthesis, floorplan, placement (562bf84's RTL)
     - 03:34
     - 6 minutes
     - pass
   * - C7: top clock tree
     - 03:40
     - 8.1 minutes
     - pass
   * - C7: top global route and its repair
     - 03:48
     - 115 minutes
     - 0 overflow; 85 setup and 3,788 hold endpoints; the setup repair
       left -164.6 ps at ``u_slice3/load_valid`` from
       ``u_load_route/credit_back_q[3]``
   * - C7: top detailed route
     - 05:43
     - 24 minutes
     - 1 violation, left to the route ECO
   * - C7: top finish and route ECO with fix 4 (0c3dcc3)
     - 06:07
     - 37 minutes to the final report
     - ``credit_back_q[3]`` and ``[2]`` moved 364.4 and 375.5 um;
       route ECO estimated +22.6 ps; final report -100.1 ps at
       ``u_pwr_seq/iso_n[3]`` behind the pushed repeater, 5 pins over the
       slew limit (572 ps at the moved registers' SE pins). Stopped by hand
       in the first Vt-swap pass
   * - C8: top finish, route ECO (bd768a0), four Vt-swap passes, final
       report, GDS, top views
     - 06:46
     - 4,372 s
     - route ECO: the same two registers moved, their SE pins on
       ``credit_back_q[4]``'s and its neighbour's ``scan_en`` nets; 18
       path repeaters (two wires got none), 228 cells added, estimated
       +27.6 ps; detailed route 1,410 s, 2 violations. Final report after
       the route ECO -54.6 ps (``u_slice3/load_data[90]``); passes 33, 11,
       1 and 0 swaps; final report +18.5 ps, 2 pins over the slew limit
   * - C8: top sign-off, ``-j 6 --record``, beside the own scripts
     - 07:51
     - 2,867 s
     - SIGNOFF FAIL: ``electrical``, ``routing``, ``crossings`` (below)
   * - C8: ``signoff run --only crossings`` at 79dfb9d (the register name
       mended)
     - 07:59
     - 50 s
     - PASS, 8 of 8 items

The top's sign-off and the own scripts ran as the second half of
``scripts/signoff_run.sh``, by hand in the clone, since the slice's
sign-off of 4d39f75 had already passed on the same slice: the summary in
``c8_signoff_summary.txt`` takes the slice's verdict from that run.

C8 at each level
================

The slice's sign-off with the new bench passed, 28 checks, with every
figure as in C6 (``rns_slice_signoff_c7.txt``). The top's sign-off
(excerpt ``rns_top_signoff_c8.txt``) failed on three checks, and its other
25 checks passed:

* ``electrical``: 2 pins over the 320 ps slew limit in every functional
  and shift mode, ``u_reply_merge/capture_data_q[1121]/SI`` (369.8 ps at
  SS, driven by ``wire13534``, a BUFx16f in the gap between ``u_slice4``
  and ``u_slice5``, over 125 um of routed wire) and
  ``u_reply_merge/g_column[1].u_link/_218_/B`` (360.8 ps). The Vt-swap
  passes found no faster flavour for either driver. Pending.
* ``routing``: 2 M2 spacing violations against ``u_slice1``'s obstruction
  at x = 164.01 um (``net13843`` and ``net21170``), which the route ECO's
  detailed route left and the first Vt-swap pass's route fix routed again
  without clearing. Pending.
* ``crossings``: the qualified crossing of ``u_ring.xfer_data_q`` named
  ``u_load_route.ready_q``, which synthesis calls ``load_ready`` after the
  port that it drives; mended at 79dfb9d, after which the check alone
  passes on C8 (8 of 8 items).

.. list-table:: Top sign-off, C8 against C6
   :header-rows: 1

   * - Figure
     - C6 (RTL before 562bf84)
     - C8
   * - setup at SS, TT, FF (``func``)
     - +17.0, +182.2, +263.6 ps
     - +16.8, +194.6, +274.5 ps
   * - setup, ``shift``, SS
     - +722.2 ps
     - +711.6 ps
   * - hold at SS, TT, FF (``func``)
     - +15.2, +14.7, +7.5 ps
     - +16.2, +9.8, +5.0 ps
   * - pins over the slew limit
     - 0
     - 2 (worst 369.8 ps)
   * - routing violations
     - 0
     - 2 (M2 spacing)
   * - IR ``VDD``, ``VDDS``, ``VSS``
     - 1.57, 1.35, 1.18%
     - 1.59, 1.35, 1.18%
   * - port skew
     - 23.9 ps at most
     - 35.0 ps at most
   * - cells routed (hold, repair, other)
     - 33,468 (4,689, 7,871, 21)
     - 34,072 (5,166, 7,974, 27)
   * - cell area
     - 5,086 um2
     - 5,161 um2
   * - power
     - 154.4 mW
     - 154.6 mW

The sign-off ran with ``--record`` and wrote C8's figures to the clone's
``runs/signoff.csv``; they are not committed, since C8 is not signed off.

Own scripts on C8: flat timing meets all 18 items between registers and
macros (setup +18.2 ps slow, hold +3.9 ps fast) and its planted faults
fail. The slice views against flat timing: 23 of 240 rows optimistic by
more than 5 ps, worst +11.1 ps (hold out of ``u_slice0`` at FF); pending.
Scan shift of the nine top chains: 9 of 9, 63,890 flops, 1,778 s, and the
planted ``iso_n``-only clamp fails. Clamps 2,288 of 2,288, the four-state
power cycle and the slice's reset, the UPF names, the targets (top SLVT
13.77% of cells) and the cell counts pass, and so do their planted faults.
IR split at 1.25 times the workload: ``VDD`` 1.989%, ``VDDS`` 1.922%
(slice 0.301%), ``VSS`` 2.001% (slice 0.568%), every rail and both shares
met (2,847 s). Every planted fault of the own scripts fails as it must;
the verdicts and wall times are in ``c8_signoff_summary.txt``.

What was not done
=================

No layout with the mended load window has passed the top's sign-off. The
next round is a route ECO on C8's routed top for the two slew pins and
the two spacing violations, then the top's sign-off again; it was not
started, since a new detailed route and a sign-off take about 75 minutes.
``make handoff`` was not run on C8. No single ``make signoff`` ran: C7
kept C6's slice stages, and C8's top sign-off and own scripts ran by hand.
