=======================================================
T14: Top with the Dead Clock Branches Removed, from CTS
=======================================================

T14 is T13's top flow with the fixes that T13's reports called for, run
from the tree stage on T13's placed database (synthesis, floorplan and
placement kept their inputs, so the stage stamps reused them) with the
slice views of S12, by ``make -C flow top-eco`` at commit 3800376; the Vt-swap passes of commit
1fa7e65 then ran on its routed result, as the flow now does. Each
change and the report line behind it:

.. list-table:: Changes for T14
   :header-rows: 1

   * - Change
     - Cause, with the run that showed it
   * - The tree stage's pruning of buffers without loads does not count
       the tree builder's dummy loads (buffers and inverters with an open
       output) as loads; a net with only dummy loads goes with them and
       its driver (``cts_balance_top.tcl``).
     - T13 kept 75 buffers and 19 dummy loads of the tree builder's
       capture-flop and macro trees on the ``core_clk`` port with no flop
       behind them, once their flops had moved to the slices' feeds.
       Among them: ``wire12299`` (1,162 ps of slew at its input, T13's
       worst ``VDD`` and ``VSS`` node), ``clkbuf_0_core_clk`` (709 ps)
       and ``wire12264`` and ``clkbuf_4_0_0_core_clk_regs``, T13's
       second and third worst ``VDD`` nodes.
   * - The stray-sink regrouping finds each region's tree by walking
       down from its root buffer (``clkregion_*``), so it sees the nets
       behind the tree builder's wire buffers (``wire*``,
       ``max_length*``); buffers that it leaves without registers go.
     - T13: registers up to 150 um from their clock driver behind
       ``wire12301`` (``credit_q[7]``, ``pwr_off_ack``), which made the
       271.5 ps clock pin slew at TT, the 99.7 ps port skew and the hold
       miss at ``credit_q[7]/SI``; the tree stage's hold repair gave up at
       -87.7 ps on that pin (RSZ-0064) and kept 12 buffers.
   * - Route ECO: placement estimates first, then the extracted
       parasitics; slew margin 20% (was 30%); setup repair by sizing and
       Vt swap only (``final_route_eco.tcl``).
     - T13's ECO repaired on wire-load models (EST-0027: no estimated
       parasitics), so the nets that it changed had no wires; it read
       +6.7 ps and the new route gave -64.2 ps (-35.7 ps before it). With
       estimates, a setup repair that buffered stopped with GRT-0703 when
       it took back a buffer it had just inserted. Trial of the new stage
       on T13's routed database: setup -5.8 ps on 4 endpoints at
       sign-off (``--only slack,electrical``), hold +3.5 ps.

Flow
====

Synthesis, floorplan and placement were kept from T13 (their inputs had
not changed). The tree stage (6.9 minutes) removed 75 buffers of the
macro tree and 303 emptied tree buffers (T13: 68 and 235), with 19 dummy
loads that had driven nothing else; the tree builder's ``-repair_clock_nets``
again put 42 buffers on 21 long clock nets. The regrouping found 28
registers over 25 um from their clock driver (T13: 17), moved 18 to a
nearer leaf, gave the rest 4 new leaves and removed 2 wire buffers left
without registers. Read on the tree's database, every register clock pin
is now within about 25 um of its driver (T13: 11 over 25 um, worst
149.6 um), and the ``core_clk`` port drives only the slice feed's
first buffer. The hold repair after the tree met its 5 ps margin (+5.0 ps)
with 651 buffers on 869 endpoints; T13's gave up at -87.7 ps on
``credit_q[7]/SI`` (RSZ-0064) and kept 12. T14 ran at 8 threads, as T13
did, so the 628 buffers of the tree-stage probe in T13's record (4
threads) came from its tree, not from the thread count.

Global route: no overflow in 8 minutes 49 s. ``repair_design`` at 30% slew
margin added 3,231 buffers on 1,626 nets (35 minutes); setup repair ended
at +9.3 ps (26 endpoints at first); hold repair at its 20 ps margin worked
through 4,327 endpoints with 204 hold buffers and met it (+20.0 ps; T13:
-41.8 ps). The stage took 1 hour 45 minutes (T13: 2 hours 6 minutes).
Detailed routing: 12,975 violations after the first iteration, 2 after
the last, 26.7 minutes.

Route ECO (the new stage): on the extracted routed wires it read setup
-43.0 ps, hold +3.4 ps and 41 slew pins; it inserted 142 buffers on 143
nets, resized 29 cells (20 up, 9 Vt) for 17 setup endpoints and put one
hold buffer in, in 19 s, and estimated setup +20.9 ps, hold +9.9 ps and no
slew pin; its new detailed route ended with 1 violation (21.5 minutes in
all). The Vt-swap stage then ran four passes: 4, 3, 1 and 0 swaps.

Sign-off
========

A copy of the results after ``finish`` (before the route ECO) was judged
with ``--only slack,electrical,clocks,ir,routing,power -j 5 -D
results=...``. The final layout after one Vt pass (the flow of commit
3800376) was signed off with ``-j 7 --record`` up to its mutants; that run
was stopped during DRC, since its figures had shown the two misses that
the Vt-swap stage's further passes then mended (commit 1fa7e65): setup
-6.2 ps at ``u_slice3/load_data[29]`` and two pins at 321.0 and 322.3 ps.
The final layout, after four passes, was signed off in full with ``-j 6
--record -D results=...`` on a copy of the results, which then became the
build's results: SIGNOFF FAIL, 24 checks passed; slack and electrical
failed only because their pending rows had no miss under them any more
(both rows are removed, and ``--only slack,electrical`` without them
passes), and clocks, ir and routing stayed open. The lines of the runs
are in ``rns_top_signoff_t14.txt``.

.. list-table:: Top sign-off, T13 final, T14 before the route ECO, after one Vt pass and final
   :header-rows: 1

   * - Check
     - T13, final
     - T14, routed
     - T14, one Vt pass
     - T14, final
   * - setup, SS
     - -64.2 ps, 16 endpoints
     - -43.0 ps, 9 endpoints (``u_load_route/head_q[56]`` to
       ``u_slice3/load_data[56]``)
     - -6.2 ps, 1 endpoint (``head_q[29]`` to ``u_slice3/load_data[29]``)
     - met, +9.2 ps
   * - hold, every corner
     - met, +4.5 ps
     - met, +2.8 ps
     - met
     - met, +10.2 ps
   * - slew (320 ps, every pin), SS
     - 7 pins, worst 1,162 ps (clock trunk)
     - 41 pins, worst 501 ps (``u_slice4/scan_in[4]``)
     - 2 pins, 322.3 and 321.0 ps (``u_reply_merge/g_column[2].u_link``)
     - met
   * - clocks
     - port skew 99.7 ps; clock pin slew 271.5 ps on 11 pins
     - port skew 75.9 ps at SS (4 of 690); clock pin slew met
     - port skew 74.6 ps at SS (4), 76.9 ps at TT (8), 78.6 ps at FF (23);
       clock pin slew met
     - same as after one pass
   * - IR ``VDD``, top share 1.8%
     - 2.67% at ``wire12299``
     - 2.04% at ``clkbuf_4_8__f_clkregion_west_net`` (3.78, 185.22) um
     - 2.04%, same node
     - 2.04% (14.3 mV), same node
   * - IR ``VSS``
     - 2.37%
     - met
     - met
     - met
   * - router violations
     - 3
     - 2
     - 1
     - 1 (M2, 13 nm to the obstruction at x = 164.010 um)
   * - LVS
     - pass
     - not run
     - pass
     - pass
   * - DRC (the tool's windows)
     - clean (422 windows)
     - not run
     - not run (stopped)
     - clean (422 of 2,108 windows)
   * - power
     - 159.9 mW
     - 158.6 mW
     - passed (figure not written, run stopped)
     - 158.6 mW (recorded)

Findings, read from the reports
===============================

- The dead clock branches were most of T13's clock and IR misses: with
  them gone, the clock trunk slews (1,162 and 709 ps), the clock pin slew
  (271.5 ps) and the ``VSS`` miss are gone, and the worst ``VDD`` node
  moved from 2.67% to 2.04%.
- The route ECO's estimates now hold: it estimated setup +20.9 ps and the
  new route gave -12.2 ps by the Vt stage's reading (T13: +6.7 estimated,
  -64.2 after). The Vt-swap passes closed the rest.
- Port skew at ``u_pwr_seq/pwr_off_ack`` (74.6 ps at SS): the register
  and three others sit behind the tree builder's wire buffer ``wire12301``
  under the leaf ``clkbuf_leaf_18_clkregion_row_net``, one buffer stage
  more than the other leaves; the leaf is fed over 119 um from the row
  tree's level-1 buffer at x = 201 um, and the clock reaches that buffer
  from the channel's middle (x = 310 um) by way of the row root at x = 126
  um. Next: a row tree in two halves, each rooted at the feed where it
  starts, and the tree builder kept from buffering leaf nets.
- IR ``VDD`` 2.04% at a leaf buffer of the west margin's tree: the 148
  west-margin registers, their BUFx24 leaves and the region's chain of 10
  BUFx24 delay buffers share the 12 um margin. Next: smaller leaf buffers
  there, or the delay chain moved out of the margin.
- Routing: one M2 spacing of 13 nm to the undrawn obstruction at a slice
  outline remains (T13: 3).
- Flat timing shows setup -52.4 ps into ``u_slice3/u_load_in`` where the
  view-based sign-off meets: the slice's Liberty view carries one setup
  value for ``load_data``, and the slower paths inside the slice to its
  load entries are not in it.

Own checks
==========

On the final layout (after four Vt passes):

- ``make check-scan-top``: 9 of 9 chains, 63,876 flops, 8,300 cycles, 1,779 s, with the routed S12 slice netlist.
- ``make check-clamps``: 2,288 of 2,288 slice outputs clamped; the
  bypassed clamp fails (2,287 of 2,288).
- ``make check-four-state``: outputs known through reset and power cycle,
  7 reply beats correct; the open clamp fails.
- ``make flat-timing``: 3 of 12 items violated: setup -52.4 ps in
  ``func`` and ``func_off`` at the slow corner (``u_load_route/head_q[51]``
  into ``u_slice3/u_load_in/entry[189]``, 115 and 111 endpoints) and hold
  -3.2 ps in ``shift`` at the fast corner (``pwr_off_req`` into
  ``u_pwr_seq/state_q[0]``, 3 endpoints); T13: setup -122.4 ps.
- ``make ir-split`` (1.25 times the workload, activity 0.2): ``VDD``
  3.03% (top cells, worst at ``u_slice1_capclk_leaf_14``), ``VSS`` 4.20%
  (slice 1.16%, top pins 3.04%, top cells 2.27%), ``VDDS`` 4.44% (slice
  1.01%, top pins 3.43%); every rail over its 3% (T13: 4.05%, 4.21%,
  4.44%).
- ``make targets-report``: SLVT 12.79% of the top's cells, 11.32% of
  their area (at most 25%); register clock latency at the slow corner
  715.5 to 826.7 ps (spread 111.2 ps; T13: 731.1 to 941.1 ps), fast 438.5
  to 541.0 ps.

The planted faults of ``flat-timing``, ``ir-split``, ``targets-report``
and the scan check were not rerun on T14.

.. figure:: rns_top_t14_route.png
   :width: 600

   T14's final layout, metal layers only, from its GDS by
   ``flow/scripts/gds_image.py``.
