====================================================
T13: Top with the Grid off the Row Edges, Full Run
====================================================

T13 is T12's top flow with the fixes that T12's reports called for, built
from synthesis (the project's SDC changed) with the slice views of S12, by
``make -C flow top-eco`` at commit 56ef43f. Each change and the report
line behind it:

.. list-table:: Changes for T13
   :header-rows: 1

   * - Change
     - Cause, with the run that showed it
   * - The cells' 320 ps slew limit on every pin in the project's SDC
       (``constraints/rns_top.sdc``), not only in the flow's repairs.
     - The slice views give their input pins no limit, so sign-off did not
       judge the nets into the slices (T10: 1,356 ps at
       ``u_slice3/load_data[33]``).
   * - The core grid's M6 pairs at offset 2.698 um instead of 0.513 um, so
       that every pair stands at least 0.94 um off the slice rows' edges
       (y = 12, 152, 164 and 304 um).
     - T12: a ``VDD`` strap ended 7 nm inside the north row (163.719 to
       164.007 um); 5 router spacings after the route ECO and 10 DRC
       markers of M6.S.1 before it, all at y = 164.02 um.
   * - The routing obstructions over the slices' west and east strips run
       from the outline (not 40 nm in) and cover M7 as well as M1 to M6.
     - T12: 14 router violations at the obstructions: an M3 wire ran 86 um
       inside the 40 nm gap (x = 164.025 um), and M7 wires ran along the
       strips (x = 12.048, 12.112, 455.952 um) and turned down onto M6
       inside the obstruction.
   * - A second ``VDD`` strap on M7 in the west margin, under its M9 strap
       (x = 7.728 to 8.272 um, 79 vias onto the margin's M6 and M8 ``VDD``
       straps; ``pdn_margin_feed.tcl``).
     - T12's worst ``VDD`` node, 16.3 mV at ``place9674`` (10.53, 184.68)
       um: the margin's only M7 ``VDD`` strap stood at x = 3.35 um, about
       9 um of 288 nm M6 from cells at the slices' edge.
   * - Route ECO margins: setup 20 ps (was 5), slew 30% (was 20%).
     - T12: the repair left setup at +5.2 ps and the new detailed route
       moved it by 16 ps, to -11.1 ps; 7 slew pins after it.

Flow
====

Synthesis, floorplan and placement as before (pdn: 96 ``VDD`` feeds on
M9, 25 channel joins, the new margin strap with 79 vias; 112 routing
obstructions). The tree stage regrouped 17 registers over 25 um from
their clock driver (9 moved to a nearer leaf, 3 new leaf buffers); the
tree builder's ``-repair_clock_nets`` put 42 buffers on 21 long clock
nets.

Global route: no overflow, 12 minutes. ``repair_design`` at 30% slew
margin added 3,224 buffers on 1,641 nets; setup repair ended at +10.2 ps
(31 endpoints at first); hold repair at 20 ps margin worked through 4,266
endpoints with 118 hold buffers and ended at -41.8 ps on one endpoint,
``u_load_route/credit_q[7]/SI``, whose clock arrives about 300 ps after
that of its scan predecessor ``credit_q[2]`` (see the clock findings
below). The stage took 2 hours 6 minutes. Detailed routing: 24
iterations, 12,466 violations after the first, 2 after the last, 30
minutes.

Route ECO: on the extracted routed wires (functional mode, one SPEF for
both corners) it read setup -35.7 ps, hold -12.0 ps and 51 slew pins; it
inserted 310 buffers on 306 nets, resized 22 cells for 9 setup endpoints
and put 13 hold buffers on 20 hold endpoints, in 26 s; its new detailed
route ended with 3 violations (40 minutes in all). The Vt swaps then
swapped 33 cells.

Sign-off
========

A copy of the results after ``finish`` (before the route ECO) was signed
off in full with ``-j 6 -D results=...`` while the route ECO ran; the
final layout was signed off in full with ``-j 7 --record``: SIGNOFF FAIL,
23 checks passed; drc and record failed only because their pending rows
no longer had a miss under them (both rows are removed), and clocks
failed because its miss had no row yet (the row is added; ``--only
clocks`` with it is in the excerpt); routing, ir, slack and electrical
stayed open. The lines of the runs are in ``rns_top_signoff_t13.txt``.

.. list-table:: Top sign-off, T12 final, T13 before and after the route ECO
   :header-rows: 1

   * - Check
     - T12, final (``--only``)
     - T13, routed
     - T13, final
   * - setup, SS
     - -11.1 ps, 1 endpoint
     - -35.7 ps, 8 endpoints (``u_load_route/head_q[56]`` to
       ``u_slice3/load_data[56]``)
     - -64.2 ps, 16 endpoints, same path
   * - hold, every corner
     - met
     - -13.6 ps at FF, 13 endpoints (``credit_q[2]`` to ``credit_q[7]/SI``)
     - met, +4.5 ps
   * - slew (320 ps, every pin now), SS
     - 7 pins, worst 444 ps
     - 51 pins, worst 1,137 ps (``wire12299/A``)
     - 7 pins, worst 1,162 ps (``wire12299/A``), then
       ``clkbuf_0_core_clk/A`` 709 ps; 3 of the 7 are on the clock trunk
   * - clocks
     - met
     - fail: port skew 102 ps (``u_pwr_seq/pwr_off_ack``), clock pin slew
       270 ps at TT on 11 pins
     - fail: port skew 99.7 ps at SS (16 of 690 port registers), 100 ps
       at FF (119); clock pin slew 271.5 ps at TT on 11 of 4,500 pins
       (``u_load_route/credit_q[7]``)
   * - IR ``VDD``, top share 1.8%
     - 2.33% (west margin)
     - 2.63% at ``wire12299`` (457.758, 228.96) um
     - 2.67% (18.7 mV), same node
   * - IR ``VSS``
     - met
     - 2.33%
     - 2.37% (16.6 mV) at (457.758, 228.69) um
   * - LVS
     - pass
     - pass
     - pass
   * - DRC (422 of 2,108 windows)
     - not run (10 markers before the ECO)
     - clean (60 minutes at 6 jobs)
     - clean (51 minutes at 7 jobs)
   * - router violations
     - 19
     - 2
     - 3
   * - power
     - 159.5 mW (before the ECO)
     - 159.9 mW
     - 159.9 mW (recorded)

Findings, read from the reports
===============================

- Routing and DRC: the M6 pairs off the row edges and the obstructions
  from the outline removed every violation of T12's two kinds. What is
  left are 2 (routed) and 3 (final) M2 spacings of 13 nm between a
  channel wire's end and the obstruction's edge at a slice outline
  (x = 164.003 and 467.987 um); the obstructions are not drawn, and the
  routed layout's DRC windows gave no marker.
- Clock trunk slew: the tree builder's ``-repair_clock_nets`` cut long
  clock nets with ``wire`` buffers: the root net from the ``core_clk``
  port runs through ``wire12264`` to ``clkbuf_0_core_clk`` at (161.2,
  230.6) um, and ``wire12300`` at (378.0, 162.5) um drives ``wire12299``
  at (457.2, 228.7) um over a net whose slew reaches 1,162 ps. Before
  T13 the SDC set no limit on these input pins, so no run judged them.
  The same buffer, ``wire12299``, is T13's worst ``VDD`` node.
- Clock leaf span: the leaf ``clkbuf_leaf_18_clkregion_row_net`` at
  (317.5, 155.3) um reached registers 150 um away; the tree builder's
  wire buffer ``wire12301`` cut the net, and the stray-sink regrouping
  looks only at nets named as region-tree nets, so it did not see
  ``net12300`` behind that buffer. Its registers (``credit_q[7]`` at
  x = 165.4 um, ``capture_valid_q[4]``, ``pwr_off_ack``, the reset
  synchronizer) arrive up to about 300 ps late: the clock pin slew
  (271.5 ps), the port skew of ``pwr_off_ack`` and the hold miss at
  ``credit_q[7]/SI`` after global routing all come from it.
- Setup after the route ECO: the repair buffers nets whose new wires it
  can only estimate (the OpenROAD build warns that it has no estimated
  parasitics and uses wire load models for them); at a 30% margin it
  buffered 310 nets with weak cells (BUFx2), and the path into
  ``u_slice3/load_data[56]`` now has 13 buffers. The new route then read
  -64.2 ps against -35.7 ps before the ECO.
- IR: the west margin is no longer the worst ``VDD`` node. The worst is
  now the tree's wire buffer in the north row's east channel (x = 456 to
  468 um), 5.8 um of M6 from the channel's one M7 ``VDD`` strap; with the
  M6 pairs moved, the nearest pair is 1.9 um above the buffer's row.

Next, from these findings: the tree stage must regroup registers behind
the tree builder's wire buffers as well (or keep the builder from
buffering leaf nets), drive the root from a buffer at the port, and
limit the slew of the trunk's nets; the route ECO's buffering must be
judged on estimated wires of its own nets, or keep the slew margin of
T12.

Probe of a fix at the tree stage (not committed)
===============================================

A trial of the tree stage alone, on T13's placed database in a scratch
folder, removed the tree builder's wire buffers that hang off a region
leaf net and drive only register clock pins (their registers return to
the leaf net) before the stray-sink regrouping. It removed 2 such
buffers; the regrouping then found 22 registers over 25 um (T13: 17),
moved 13 and gave the rest 3 new leaves. Read on the two tree databases,
registers over 25 um from their clock driver went from 11 (worst 149.6 um,
``credit_q[7]`` behind ``wire12301``) to 6 (worst 143.0 um,
``u_load_route/credit_back_q[0]`` behind ``wire12268``, a second wire
buffer in a chain that the trial did not follow), and the tree stage's
hold repair put in 628 buffers instead of 12 (both found 832 hold
endpoints; the trial ran at 4 threads, T13 at 8, so the cause of the
difference is not established). The change was therefore not taken into
the flow; the next tree-stage change must follow chains of wire
buffers (or keep the tree builder from buffering leaf nets) and be judged
on its hold cost at global route.

Own checks on T13's final netlist
=================================

- ``make check-scan-top``: 9 of 9 chains, 63,876 flops, 8,300 cycles,
  1,731 s, with the routed S12 slice netlist (its planted fault was not
  rerun).
- ``make check-clamps``: 2,288 of 2,288 slice outputs clamped; the
  bypassed clamp fails (2,287 of 2,288).
- ``make check-four-state``: outputs known through reset and power cycle,
  7 reply beats correct; the open clamp fails.
- ``make flat-timing`` (both levels' final netlists, each slice copy's
  SPEF): 3 of 12 items violated: setup -122.4 ps in ``func`` and
  ``func_off`` at the slow corner (``u_load_route/head_q[56]`` into
  ``u_slice3/u_load_in/entry[194]``, 222 endpoints) and hold -3.1 ps in
  ``shift`` at the fast corner (``pwr_off_req`` into
  ``u_pwr_seq/slices_up``); T12: 2 of 12, setup -46.7 ps, hold met.
- ``make ir-split`` (1.25 times the workload, activity 0.2): ``VDD``
  4.05% (top cells, worst at the clock wire buffer ``wire12264``),
  ``VSS`` 4.21% (slice 1.16%, top pins 3.04%, top cells 2.28%), ``VDDS``
  4.44% (slice 1.01%, top pins 3.43%); every rail over its 3%.
- ``make targets-report``: SLVT 12.96% of the top's cells, 11.62% of
  their area (at most 25%); register clock latency at the slow corner
  731.1 to 941.1 ps (spread 210.0 ps), fast 441.7 to 641.1 ps.

.. figure:: rns_top_t13_route.png
   :width: 600

   T13's final layout (after the route ECO), metal layers only, from its
   GDS by ``flow/scripts/gds_image.py``.
