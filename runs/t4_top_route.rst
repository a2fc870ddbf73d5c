=================================================
T4: Reply Merge by Column, Top Tree and Routing
=================================================

T4 took the top from synthesis to routing with the fixes of design review
finding L1 and a balance step for the top's clock tree. Its global route
fell from 129,830 overflowed edges (T3) to 31. The top was built on the S10
slice views at commits 8d3b7bc to c370b07.

Router capacity over the slices
===============================

In T3 the router gave M7 no capacity over the slices. Experiments on the T3
clock-tree database located the cause. Removing the slice grid's M7 straps,
the slice's M6 obstruction or all its obstructions changed nothing, and
declaring the slice a core cell instead of a block restored all of M7. The
router treats a layer over a block as blocked when a wire there could leave
by neither the layer above nor the one below. With M7 as the top of its
range, that held for M7 over every slice.

.. list-table:: M7 resources of the global router
   :header-rows: 1

   * - Case
     - M7 resources
   * - Slices as blocks, range M2 to M7 (T3)
     - 1,575,486
   * - Slice grid's M7 straps removed
     - 1,576,321
   * - Every slice obstruction removed
     - 1,575,486
   * - Slices deleted
     - 5,288,806
   * - Range M2 to M8, M8 at no capacity (T4)
     - 3,134,131

M8 now stands in the router's range with an adjustment of 1.0
(``flow/rns_top/fastroute.tcl``), so no guide uses it, and detailed routing
still ends at M7.

Merge by column and edge placement
==================================

The reply merge now ORs each south-row word with the word above it, then
the column words pairwise along the band (``rns_reply_or``, one module a
link). The top bench passes 16 of 16 runs with 11 cycles of latency, and
CI's mutants and coverage pass on it. After global placement the clamps and
the capture flops move to the rows just north of their slice pins, and the
pin-to-clamp nets are kept out of repair::

    global_place_edge: 2288 clamps and 1997 capture flops at the slice pins

The other 179 capture flops take their data through a gate and were left
where the placer put them. ``scripts/check_clamps.py`` on the netlist after
the tree found 2,269 of 2,288 slice outputs clamped: 17 ``scan_out`` links
still pass a placement buffer ahead of their clamp, although their nets are
marked don't-touch, and repair resized 2 clamps to AND2x4. Both stay open. A global route of the placed top with 10 passes
ended at 1,094 overflowed edges, against 129,830 for T3 after the same 10.

Clock tree
==========

The tree builder drove the eight slice clock pins from one level of its
macro tree, two nets of four pins each across 280 um, so the pins arrived
247 to 396 ps apart at SS. With the capture flops now beside their slices,
hold repair ran out at 7,589 buffers with -57 ps left. Six settings of the
tree builder (sink clustering, buffer distance, level balancing) left the
slice pins and the register spread (about 190 ps) as they were.

``cts_balance_top.tcl`` now runs before the repair. It delays the early slice
pins to the latest, clocks each slice's capture flops from that slice's feed
through a trunk and leaf buffers of their own, and delays those and the
register tree's root to the pin arrival plus the middle of the view's clock
tree paths::

    cts_balance_top: u_slice2 clock pin 247.1 to 497.6 ps with 11 buffers (latest 485.1 ps)
    cts_balance_top: 1997 capture flops on their slices' clocks, 193 emptied tree buffers removed
    cts_balance_top: u_slice2 captures at 829.7 ps against 834.4 ps with 11 buffers
    cts_balance_top: register mean 726.0 to 821.6 ps against target 824.8 ps

Hold repair then ended at +5.0 ps with 2,659 buffers. On placement
parasitics the slice pins arrive within 36 ps of each other at SS, and the
top registers from 750 to 948 ps (late arrivals), a spread that stays open.

The flow's own mode leaves ``scan_en`` free, so its input delay reaches the
``ring_clk`` flops' scan enables under the 1.25 ns crossing constraint; that
path read -358 ps after repair. Sign-off's modes hold ``scan_en`` constant,
where the path does not exist.

Global route
============

The flow's global route, 30 passes, ended at 31 overflowed edges (9 on M4,
22 on M6), all at the band centre above the channel between slices 1 and 2,
where the column words meet the output FIFO. The congestion reports show
3,378, 1,578, 215, 105 and 21 markers after 5, 10, 15, 20 and 25 passes.

.. list-table:: Global route overflow of the top
   :header-rows: 1

   * - Run
     - M2
     - M4
     - M6
     - M7
     - Total
   * - T3, present plan, 10 passes
     - 72,501
     - 27,271
     - 5,498
     - 9
     - 129,830
   * - T4, placed top, 10 passes
     - 973
     - 61
     - 51
     - 6
     - 1,094
   * - T4, flow, 30 passes
     - 0
     - 9
     - 22
     - 0
     - 31

The stage stopped on that overflow (GRT-0116). A rerun with
``-allow_congestion`` got through global routing, but its repair was too slow
to finish: repair_design worked through about 1,000 of its 30,000 nets every
five minutes. A third run without the repair stopped again with GRT-0116 at
line 121 of the flow's ``global_route.tcl``, after the same 31 edges, so the
stage still ends on the overflow in that path. Detailed routing of the top has
therefore not run. The next run has to remove the band-centre overflow itself
(the output FIFO spreads over a wider stretch of the band) rather than pass
it on.

The nine-chain scan check passes on the T4 clock-tree netlist with the S11
slice netlist (9 chains, 63,882 flops, 2,179 s).

.. figure:: rns_top_t4_place.png

   The placed T4 top: clamps and captures along the slices' north edges, the
   output FIFO at the centre of the band.
