=====================================================
C2: Top Grid in the West Margin, IR Split Window
=====================================================

C2 is C1's clean clone (``make signoff`` from an empty ``build/`` at
27a3080, record ``c1_closure.rst``) brought to commit 5cb8a53 and run again
with ``make signoff``. Between the two runs the top's grid got two more
``VDD`` straps on M9 in the west margin (floorplan stage), and the IR split
took the activity window that sign-off's power check uses. The slice's
sources did not change, so every slice stage was reused; the top's flow ran
again from its floorplan. During the top's flow the clone was moved to
554f140 (the IR split's window, read only by the own scripts, which had not
started), and during the top's sign-off to 23d603c (the pending list, see
below). The flow's inputs are those of 5cb8a53 throughout; the later
commits change only scripts, documents and records.

Cause of the top's ``VDD`` drop
===============================

C1's sign-off read 12.8 mV (1.83%) on ``VDD`` at
``clkbuf_3_4_0_clkregion_west_net``, at (4.75, 187.38) um in the west
margin. Its voltage file, binned by 20 um, shows the margin rising from
4.3 mV at the band to 12.8 mV at the foot of the north row's span and
12.4 mV where the margin meets the channel between the rows, while the band
itself reads 2.3 to 9.4 mV (picture ``rns_top_c1_ir_vdd.png``, from
``make ir-maps``: worst drop per 2 um square, dark blue for none through
green and yellow to red at 1.8%, white over it, black where no top cell
draws ``VDD``). The west margin draws 0.98 mW of the top's 14.11 mW on
``VDD`` in sign-off's per-instance power, 0.72 mW of it between y = 160 and
200 um, where eleven BUFx24 and BUFx12f of the ``clkregion_west`` and
``clkregion_row0`` trees (11 to 15 uW each) stand with the load path's
cells.

Four probes on C1's routed database, each with OpenROAD's
``analyze_power_grid`` on ``VDD``, sign-off's per-instance power (read from
its IR script's power list) and its five points a bump, separated the
causes. The first reproduces sign-off's figure exactly.

.. list-table:: VDD probes on C1's routed top, at the workload (1x)
   :header-rows: 1

   * - Grid
     - Worst VDD
   * - C1's grid
     - 12.8 mV (1.83%) at clkbuf_3_4_0_clkregion_west_net
   * - C1's grid, supply held on the margin's M9 strap from y = 165 to 200 um
     - 2.7 mV at most in that stretch (the channel's west end)
   * - a 2 um VDD strap on M9 east of the mesh strap, beside each slice row
     - 11.8 mV (1.68%), same node
   * - the same, and a 1.6 um VDD strap on M9 along the die's west edge
     - 10.8 mV (1.55%), same node

With the supply held beside the cells, their drop from the M9 strap is
under 2.7 mV: the rest lies along the margin's height, which one 1.6 um M9
strap of the mesh and two M7 straps carried down from the band. Both new
straps went into ``flow/rns_top/pdn_margin_feed.tcl``, at the grid stage of
the floorplan, with the margin's M8 ``VDD`` straps extended under them and
joined by the mesh's M8-to-M9 via, each 1 um (M8.S.8, M9.S.8) from every
other shape of its layer. They change only M8 and M9, which carry no signal
in the top (``MAX_ROUTING_LAYER = M7``), and the top's placement, tree,
repair and routing came out as C1's: the same 42 setup and 3,793 hold
endpoints repaired after global routing, the same route fix to 0
violations, 13, 4 and 0 Vt swaps, and the same 33,756 cells and slacks. A
partial DRC probe of the kit's M7 to M9 rules on a 45 um wide strip along
the west edge of the floorplan (KLayout, the rules copied from the kit's
deck into a scratch file) flagged no M8 or M9 rule at the new straps; its
via-enclosure markers stood on every old via too and were not judged.
Sign-off's DRC of the routed top, on its own sample of windows, is clean
(below).

The first version of the stage kept its strap code in a procedure that read
globals, and the flow sources the file inside a procedure of its own: the
grid stage of the first start stopped at 01:02 ("can't read m9"). The
inline version was checked by running the grid stage inside a procedure on
C1's floorplan before the run started again at 01:04.

Sign-off of the top's grid: ``VDD`` 10.84 mV (1.549%) at the same node, as
the probe gave, with no 2 um square over 1.8% (``rns_top_c2_ir_vdd.png``);
``VDDS`` 1.35% and ``VSS`` 1.18%, as in C1.

The IR split and sign-off
=========================

The split had read the top's ``VDD`` at 1.52% at the workload where
sign-off read 1.83%, and C1's record put the difference on the pad model
(16 um pads against five points a bump). Measured on C1's routed top, that
is not the cause:

- the split's own power with five points a bump gives 8.54 mV worst (in the
  band), as with its 16 um pads (8.50 mV);
- sign-off's per-instance power with the same analysis gives sign-off's
  12.8 mV at sign-off's node.

The difference was the activity's window. Sign-off's power check counts
toggles over the whole bench run (its configuration gives no start or end,
``workload_ns`` 8,280.6), tree loading included; the split read the bench's
workload window (4,903.1 to 8,028.1 ns), where the load path is idle. In the
west margin sign-off's power is 0.976 mW and the window's 0.535 mW; the
load path (``u_load_route``) draws 0.576 against 0.335 mW and the top's
unnamed cells 7.18 against 5.31 mW, while the reply merge draws more in the
window (8.41 against 6.04 mW). The clock buffers agree within 2%. The
split now reads the whole run's activity, the window over which sign-off's
power check counts, as the closure's IR item asks, and prints the window's
power beside it; a level over its share of the budget now fails it. On
C1's layout it then reads ``VDD`` 2.289% at 1.25 times (1.83% at 1x) at
sign-off's node and fails on the top's share, as sign-off failed.

C2 steps
========

.. list-table:: C2 steps (``make signoff``, 8 flow threads)
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Wall time
     - Result
   * - slice flow (every stage reused) and views in three sessions
     - 01:04
     - 499 s
     - pass
   * - slice sign-off, ``-j 4``, beside the top's flow
     - 01:12
     - 960 s
     - SIGNOFF PASS, 28 checks, every figure as in C1
   * - top synthesis (reused), floorplan with the new straps, placement
     - 01:12
     - 5 minutes
     - pass
   * - top clock tree
     - 01:17
     - 7.5 minutes
     - pass
   * - top global route and its repair
     - 01:25
     - 86 minutes
     - 0 overflow; 42 setup and 3,793 hold endpoints repaired, as in C1
   * - top detailed route
     - 02:51
     - 22 minutes
     - 2 violations, as in C1
   * - top finish, route ECO and route fix
     - 03:13
     - 25 minutes
     - 0 violations after the route fix
   * - top Vt-swap passes
     - 03:38
     - 20 minutes
     - 13, 4 and 0 swaps, as in C1
   * - top final report, GDS, views
     - 03:58
     - 12 minutes
     - setup WNS 0, TNS 0
   * - top flow in all (``top_flow``)
     - 01:12
     - 10,664 s
     - pass
   * - top sign-off, ``-j 6``, beside the own scripts
     - 04:10
     - 2,968 s
     - SIGNOFF FAIL on one item: the pending row of the ``VDD`` drop,
       which the new grid made stale; ``VDD`` 1.55% passes, 28 checks pass
   * - own scripts, four chains
     - 04:10
     - 2,617 s for the longest (IR split and its faults)
     - all pass but ``view-timing`` (pending)
   * - top sign-off again, ``-j 5``, stale row removed (own ``--out``)
     - 04:43
     - 3,530 s
     - SIGNOFF PASS, 29 checks
   * - ``make handoff`` on C2's databases
     - 05:05
     - 212 s
     - HANDOFF PASS, 22 files (``c2_handoff_manifest.txt``); the UPF names
       pass on the delivered netlists

From its start (01:04) to its summary (05:02) C2 took about 4 hours. A full rebuild
from an empty ``build/`` adds the slice's flow (2,906 s in C1) and the
top's synthesis (about a minute).

C2 at each level
================

The slice's sign-off inside ``make signoff`` ended in SIGNOFF PASS, 28
checks, with every figure as in C1 (excerpt ``rns_slice_signoff_c2.txt``).

The top's sign-off inside ``make signoff`` (``-j 6``, 2,968 s) passed 28
checks and failed ``ir`` on one item only: the pending list still held the
row of C1's ``VDD`` drop, and sign-off fails a row under which nothing
fails ("nothing fails under the pending row rns_top:ir:drop/VDD: remove the
row"); the drop itself was 1.549% against 1.8%. The row was removed
(23d603c) and the top's sign-off was run again in full on the same layout
(``-j 5``, own ``--out``, 3,530 s from 04:43): SIGNOFF PASS, 29 checks,
nothing pending for the top (excerpt ``rns_top_signoff_c2.txt``). The
summary of ``make signoff`` (``c2_make_signoff_summary.txt``) therefore
reads MAKE SIGNOFF FAIL, on that row and on the view check, which stays
pending (``view_timing``); every other own script passed.

.. list-table:: Sign-off figures, C2 against C1, S12 and T19
   :header-rows: 1

   * - Figure
     - Slice C2
     - Slice C1 and S12
     - Top C2
     - Top C1
     - Top T19
   * - setup SS / TT / FF, ``func`` (ps)
     - +3.7 / +60.9 / +88.9
     - same
     - +13.7 / +190.4 / +282.4
     - same
     - +26.7 / +195.4 / +277.3
   * - setup, ``func_off`` (ps)
     - (no such mode)
     -
     - +13.7 / +190.4 / +282.4
     - same
     -
   * - setup, ``shift`` (ps)
     - +2,628.7 / +2,685.8 / +2,713.9
     - same
     - +1,036.2 / +1,104.6 / +1,138.7
     - same
     -
   * - hold SS / TT / FF, ``func`` (ps)
     - +10.1 / +10.4 / +3.9
     - same
     - +12.3 / +12.5 / +9.6
     - same
     - +8.1 (worst)
   * - hold, ``func_off`` (ps)
     -
     -
     - +21.2 / +16.1 / +12.5
     - same
     -
   * - hold, ``shift`` (ps)
     - +10.1 / +10.4 / +3.9
     - same
     - +12.3 / +12.5 / +9.6
     - same
     -
   * - TNS, every mode and corner
     - 0
     - 0
     - 0
     - 0
     - 0
   * - port skew (ps)
     - 43.9
     - same
     - 27.7 (worst corner)
     - same
     - 39.0 at SS
   * - IR, sign-off at 1x
     - ``VDD`` 0.26%, ``VSS`` 0.45%
     - same
     - ``VDD`` 1.55%, ``VDDS`` 1.35%, ``VSS`` 1.18%
     - ``VDD`` 1.83% (fail)
     - 1.66% (earlier bumps)
   * - IR split at 1.25x (whole run)
     - ``VDD`` 0.301%, ``VSS`` 0.568%
     - 0.287%, 0.569% (window)
     - ``VDD`` 1.938%, ``VDDS`` 1.922%, ``VSS`` 1.999% in all
     - 1.899%, 1.886%, 1.971% (window)
     -
   * - DRC, LVS, router
     - 0 on 40 windows; LVS pass (0 of 32,766 nets open); 0
     - same
     - DRC 0 on 422 windows; LVS pass (0 of 36,296 nets open); 0
     - clean; pass; 0
     - clean; pass; 0
   * - power (mW)
     - 17.54
     - same
     - 154.4
     - same
     - 154.3
   * - utilization
     - 57.3%
     - same
     - 77.96% (not judged)
     - same
     -
   * - cells placed (synthesized)
     - 32,299 (25,114)
     - same
     - 33,756 (21,139)
     - same
     - 33,570
   * - die area (goal)
     - 19,600 um2 (met)
     - same
     - 210,800 um2 (met)
     - same
     - 210,800 um2

The own scripts give, on C2's netlists: flat timing met in all 18 items
(setup +15.2 ps at SS, hold +3.9 ps at FF, as C1); the view comparison 19
of 240 rows optimistic by more than 5 ps, worst +18.4 ps (hold) and
+10.1 ps (setup), as C1 (pending ``view_timing``); scan shift 9 of 9 top
chains and 8 slice chains; 2,288 of 2,288 slice outputs clamped; the
four-state power cycle and slice reset; targets met (top SLVT 13.67% of
cells); cells by kind as C1; the UPF names (2,288 isolation instances
against 2,288 clamps); every planted fault fails. The IR split meets every
rail and both shares at 1.25 times the whole run's activity: ``VDD`` 1.938%
(top cells, at ``clkbuf_3_4_0_clkregion_west_net``, sign-off's node),
``VDDS`` 1.922% (slice 0.301%, top pins 1.621%), ``VSS`` 1.999% (slice
0.568%, top pins 1.432%, top cells 1.436%); the copies draw 17.39 to
17.44 mW over the run (17.10 to 17.22 mW in the window) against sign-off's
17.54 mW, and the top's cells 14.17 mW against sign-off's 14.11 mW on
``VDD``.
