==============================================================
C9: The Route Fix Mends C8's Slew and Spacing Misses
==============================================================

C8 (the top's last stage on C7's route, at bd768a0) met timing at sign-off
but failed it on two pins over the 320 ps slew limit and on two M2 spacing
violations at ``u_slice1``'s west routing strip. C9 runs the top's last
stage again, from C7's route, with the route fix of the first Vt-swap pass
extended (9c7e074, 1c5e650). The slice, its stages and its views are
unchanged; only its sign-off ran again.

Causes, read from C8's database and sign-off
============================================

1. ``u_reply_merge/capture_data_q[1121]/SI``, 369.8 ps at SS (364.2 at FF):
   its net ``net13533`` comes from ``wire13534``, a BUFx16f_SL at
   (161.7, 71.8) um, 142 um from the pin at (101.4, 153.4) um. The route
   runs 80 um of M3 up the channel at x = 163.8 um, 42 um east on M2 at
   y = 152.5 um and back west on M4 (37.7 fF). The Vt-swap passes saw the
   pin ("no faster flavour for wire13534") and could do nothing else.
2. ``u_reply_merge/g_column[1].u_link/_218_/B``, 360.8 ps at SS: driven by
   ``place9381``, a BUFx3 at (243.4, 161.7) um, 150 um south of the pin at
   (243.1, 312.1) um, across ``u_slice1``. The passes made it SLVT; it
   stayed over.
3. ``net13843`` and ``net21170``: each comes down the M3 track at
   x = 163.989 um, next to ``u_slice1``'s west strip (route_edges.tcl,
   from x = 164.016 um), and turns onto M2 there; the via's M2 end stands
   13 nm from the strip (M2 spacing 18 nm). The route ECO's router left
   both, and the route fix, which removed their wires and routed them
   again, put them back at the same places.

A check of the route fix's router: on C8's final database, with the wires
of ``net13843`` and ``net21170`` removed, a detailed route in a session of
its own (two iterations) changed those two nets and no other of the
36,612 (DEF written before and after, compared net by net).

Changes (``flow/scripts/final_route_fix.tcl``)
==============================================

The route fix runs at the start of the first Vt-swap pass, in a session of
its own, on the route ECO's routed database. It now:

1. reads the slews on the route ECO's extraction (``6_final.spef``) with
   the cells' limits and no SDC (the figures equal sign-off's: 369.80 and
   360.85 ps on C8), and for each pin over 95% of 320 ps resizes a smaller
   buffer driver to BUFx16f of its flavour, or else puts a repeater of the
   driver's cell halfway along a clear L-shaped path, driving that pin
   alone (9c7e074);
2. gives each violation between a net and an obstruction guards along the
   whole side that it faces: 16 nm deep on M2 and M4 (1c5e650), and 8 nm
   wide on the centre line of the M3 track next to the side (90806f5);
3. widens the violators' guides by one global-routing cell on every side
   after the incremental global route (574d59d);
4. legalises the new and resized cells with every other cell locked,
   removes the wires of every net whose pins changed and of the violators,
   routes them again, and writes the new extraction over ``6_final.spef``
   for the swaps that follow; the extraction runs in a child OpenROAD
   session on a copy of the routed database (10b03c9), because
   extract_parasitics drops the router's patches from the database that
   the pass then writes.

Trials on C8's final database (``6_0_eco1`` of the top in a scratch work
folder, 6 or 4 threads), each read before the next change:

.. list-table::
   :header-rows: 1

   * - Trial
     - Guards and guides
     - Result of the new route
   * - 1 (9c7e074)
     - M2, 50 nm deep, 3 um either way of each violation
     - 2 M2 spacings: each via moved along the same M3 track to just past
       the guard (y = 189.5 and 239.7 um); no pin over 95% of the slew
       limit (3 fixes: 2 repeaters, 1 resize)
   * - 2
     - M2, 50 nm deep, the whole side
     - 4: 2 shorts of other nets' vias on the next track (their M2 ends
       49 nm from the side) with the guard, and net13843 turned on M4 with
       the same fault there (x = 164.009 um)
   * - C9 run A, first pass (1c5e650)
     - M2 and M4, 16 nm deep, the whole side
     - 4: both vias back on the same track at C8's places, now also
       shorted to the guard; no pin over 95% of the slew limit
   * - 4 (574d59d)
     - as run A, and the violators' guides widened by one cell
     - 0 violations after three iterations (309 after the first)
   * - C9 run B, first pass (90806f5)
     - as trial 4, and the 8 nm guard on the M3 track at x = 163.989 um
     - 0 violations (315 after the first iteration); no pin over 95% of
       the slew limit on the new extraction

A third trial, of 574d59d on run A's final database, was stopped by hand
after 13 minutes: the router's first iteration stood at 1,596,102
violations at 80%, across the whole die (e.g. net12042 at x = 582.2 um).
Run B's sign-off showed the cause (below): run A's first pass had written
its database after extract_parasitics, which drops the router's patches.

Run B's sign-off (stopped after 1,111 s, once the cause was known)
===================================================================

Run B (90806f5, the clone of C7 and C8, the top's last stage again from
C7's route; the route ECO's log equals C8's line for line) ended its
first pass with 0 router violations and no pin over 95% of the slew
limit. Its sign-off (``-j 6 --record``) passed lock, size, design,
placement, structure, equiv, grid, crossings, parasitics, corners, slack
(45 of 45 items), bench, power, rtl, macros, coverage, gatesim,
constrained, clocks, exceptions, sdc and ir, and failed:

- ``electrical``: only because nothing failed under the slew row of
  ``signoff/pending`` ("remove the row");
- ``routing``: the M2 spacing row likewise, and 35,606 markers of
  minimum area and corner spacing on M2 to M6 across the die, with the
  note "no wire has a patch: extract_parasitics drops them, so write the
  database and the DEF before it";
- ``lvs``: 6 wires, vias or pins of the database missing from the GDS
  (``gds/wires``, e.g. on M2 at (314.076, 155.745) um, a 3 nm piece of
  ``net12052``).

The first pass had extracted its new wires in its own session and then
written the database. 10b03c9 moves the extraction into a child session
on a copy and removes both pending rows. Run B's sign-off and own scripts
were stopped (flat timing had passed in 1,020 s; view-timing had failed
as on C8).

Run C
=====

Run C is the top's last stage again at 10b03c9, in a fresh clone of main
with the slice and top build folders of the C7/C8 clone copied in (stages
1 to 5 of the top and every slice stage kept by their stamps; stage 6 ran
again because its scripts changed). The route ECO's log equals C8's and
run B's line for line; the first pass did the same three slew fixes,
three guards and 19 widened guides as run B, and its new route again
ended with 0 violations.

.. list-table:: C9 run C, top's last stage (8 threads)
   :header-rows: 1

   * - Step
     - Ended (UTC)
     - Result
   * - fill and final report of C7's route
     - 12:41
     - as C8
   * - route ECO (``6_0_route_eco``)
     - 13:25
     - routed: setup -191.1 ps; after the fixes and repair, estimated
       +27.6 ps, hold +7.6 ps; 228 cells added; detailed route 2,467 s,
       2 violations (net13843, net21170)
   * - first Vt-swap pass (``6_0_eco1``) with the route fix
     - 13:47
     - 3 slew fixes (``_218_/B`` 381.5 ps: place9381 BUFx3 to BUFx16f;
       ``capture_data_q[1121]/SI`` 369.8 ps and ``place10413/A`` 315.2 ps:
       halfway repeaters), guards on M2, M4 and the M3 track at
       x = 163.989 um, 19 guides widened, wires of 8 nets removed;
       detailed route 13.7 minutes, 0 violations; child extraction; no pin
       over 95% of the slew limit; 30 cells swapped
   * - passes 2 and 3
     - 13:48
     - 9 and 0 cells swapped
   * - final report, GDS, views
     - 13:52 (views 14:01)
     - report: setup +13.1 ps, TNS 0, max slew slack +16.4 ps (the
       flow's report, one SPEF for both corners, also shows -1.7 ps of hold
       on the port path from ``pwr_off_req``, which sign-off times with its
       port budgets)

Sign-off of C9 (run C)
======================

Both levels in the run C clone, each with the locked limits present:

- ``rns_slice``: ``signoff run signoff/rns_slice.toml -j 4`` at 1c5e650
  (the C7/C8 clone; the slice's inputs are unchanged since, and run C's
  clone holds a byte copy of that slice build): SIGNOFF PASS, 29 checks,
  1,299 s (``rns_slice_signoff_c9.txt``).
- ``rns_top``: ``signoff run signoff/rns_top.toml -j 10 --record`` at
  10b03c9: SIGNOFF PASS, 29 checks, 1,879 s (``rns_top_signoff_c9.txt``);
  the figures were recorded (``runs/signoff.csv``), so ``record`` was not
  judged. A first start of this
  run was stopped after 501 s, because run C's clone then lacked the
  slice's sign-off folder, which the top's power check reads for each
  slice's own power (the note read "the power of rns_slice is only what
  Liberty and power.macro_mw state"); the slice's sign-off folder was
  copied in and the run started again.

.. list-table:: C9 top sign-off against C8's
   :header-rows: 1

   * - Figure
     - C8
     - C9
   * - setup at SS, TT, FF (``func``, ``func_off``)
     - +16.8, +194.6, +274.5 ps
     - +13.1, +194.6, +274.5 ps
   * - setup, ``shift`` at SS
     - +711.6 ps
     - +711.6 ps
   * - hold at SS, TT, FF (``func``)
     - +16.2, +9.8, +5.0 ps
     - +16.1, +9.8, +5.0 ps
   * - pins over the slew limit
     - 2 (369.8 and 360.8 ps at SS)
     - 0
   * - router violations; routing check
     - 2 M2 spacings; FAIL
     - 0; PASS (6 of 6)
   * - LVS
     - pass
     - pass (7 of 7)
   * - DRC (422 of 2,108 windows)
     - clean
     - clean
   * - IR ``VDD``, ``VDDS``, ``VSS``
     - 1.59, 1.35, 1.18%
     - 1.59, 1.35, 1.18%
   * - power at the workload
     - 154.6 mW
     - 154.6 mW
   * - port skew
     - 35.0 ps
     - 35.0 ps
   * - placed cells (cell area)
     - 34,072 (5,161.2 um2)
     - 34,074 (5,162.1 um2)
   * - wire length, vias
     - not taken
     - 833,378 um, 384,132
   * - excepted endpoints
     - not taken
     - 132
   * - coverage, mutants
     - 98.63/97.39%, 28 of 30
     - 98.63/97.39%, 28 of 30

Own scripts on run C: ``make flat-timing`` 18 of 18 items met (setup
+13.1 ps slow, hold +3.9 ps fast; 1,047 s); ``make check-clamps`` 2,288 of
2,288 (the bypassed clamp fails, 2,287 of 2,288); ``make check-upf`` pass
(the misspelt clamp fails with 24 errors); ``make cell-kinds``: top 34,074
routed cells (29 other: 18 path, 9 port and 2 slew repeaters). Scan shift,
four-state, targets, the IR split and view timing were not run on C9.
