=====================================================
T7: Slice Feeds from the Port, Channel Grid, Repair
=====================================================

T7 is the second top routed to GDS. It was built on the S11 slice views
from the RTL and flow of commit c5ece0e (synthesis), 776a066 (floorplan to
global route) and 20a8e5a (detailed route and final report). Its sign-off
run (out folder ``build/signoff/rns_top_t7``) is reported at the end of this
record as far as it had reached when the record was committed.

Changes against T5
==================

- Clock feeds of the slices (``flow/scripts/cts_balance_top.tcl``). T5's
  macro tree reached the south row over wires of about 150 um across the
  north slices: routed, those pins came up to 140 ps later than on placement
  parasitics, and the wire-dominated feeds parted from the register tree
  between SS and FF (hold -169 ps). Each slice pin now has a feed of its own
  from the clock port, through buffers at most 40 um apart in the band, the
  middle vertical channel and the channel between the rows, with a tap
  buffer at each pin; the tree builder's macro tree is removed. Capture
  leaves hold 16 flops under branches of four leaves (T5: 32 off the trunk,
  108 ps of clock slew at TT).
- Grid (``flow/rns_top/pdn.tcl``). A ``VDD`` and ``VSS`` pair of mesh width
  on M8 runs along the channel between the slice rows, which no strap of the
  25 um mesh crosses (T5: ``VDD`` 23%, ``VSS`` 10% there). The top's own
  area steps from M6 to M8 through M7 straps: the M5-to-M8 via stacks had
  left M6 landings taller than the 640 nm limit and V6 cuts closer than
  45 nm (run ``rns_top_t5_drc_probe.txt``). The slices' M7 pairs stand
  5.4 um apart instead of 10.8 um (T5: ``VDDS`` 2.07% at a slice centre).
- RTL: the sequencer's state register carries ``fsm_encoding = "none"``.
  Yosys had recoded it and renamed its flops, and the comparison with the RTL
  then failed on 443 registers downstream. A synthesis with the attribute
  passed the rtl check's items (trial folder, not in the repository).
- Constraints: in the flow's own mode ``scan_en`` has no path into
  ``ring_clk``; T6's repair had worked on that path alone (-484 ps). The
  sign-off modes hold ``scan_en`` constant and are unchanged.
- Detailed routing ends at M7 through ``set_routing_layers`` before the
  router starts (``flow/scripts/detail_route_layers.tcl``). The layer
  arguments written for T5's follow-up stopped the first T7 attempt after
  global routing (DRT-0509). The detailed-route stage and everything after
  it were then started by hand on T7's global-route database, since the
  changed settings are read by detailed routing alone.

Two earlier T7 attempts stopped and were restarted: the balance script read
a variable that the flow's procedure scope hides (fixed in c5ece0e), and the
grid change of 776a066 came after placement had started.

Clock tree
==========

::

    cts_balance_top: slice feeds of 37 buffers from the clock port, 15 macro tree buffers removed
    cts_balance_top: u_slice0 .. u_slice7 clock pins 345.4 to 367.5 ps (latest 353.3 ps, SS, placement parasitics)
    cts_balance_top: 2176 capture flops on their slices' clocks, 246 emptied tree buffers removed
    cts_balance_top: captures within 0.6 to 4.1 ps of their targets (701.4 to 724.3 ps)
    cts_balance_top: register mean 714.5 ps against target 715.4 ps, no balance buffer needed

Hold repair after the tree ended at +5.0 ps with 4,008 buffers (T5: 4,318);
setup in the flow's mode at -21.5 ps on ``scan_out[7]`` (8 endpoints, all
``scan_out``).

Global route and its repair
===========================

Global routing ended at no overflow in 16 minutes (M7 4.95% used, M8 0).
repair_design added 2,202 buffers on 1,337 nets and resized 213 cells in
31 minutes; repair_timing then left hold at +10.0 ps with 456 buffers and
setup in the flow's mode at -105.6 ps, again only on the ``scan_out`` ports
(8 endpoints). The project's timing excerpt of that database in ``func`` at
SS, on placement parasitics (``flow/scripts/timing_report.tcl``):

::

    wns max -61.76   tns max -198.49
    u_slice4/scan_in[5] (rns_slice)      1146.62 1208.38  -61.76 (VIOLATED)
    scan_out[1] (output)                  595.00  618.03  -23.03 (VIOLATED)
    ... scan_out[0], [2], [4] to [7] between -14.3 and -22.5 ps
    u_req_route/head_request[22]$_DFFE_PP_/D ... 59.76 (MET)   (worst functional path)
    max slew: u_pwr_seq/place8238/A 333.6 ps against 320 ps (one pin)

The remaining misses are scan paths timed at the functional period: the
hop from ``u_slice3`` to ``u_slice4`` through its clamp, and the last slice's
scan outputs to the ``scan_out`` ports (625 ps output budget in ``func``).
Stitching the top's own flops at the tails of the chains, next to the
ports, would shorten both and also end the rewiring of ``u_slice0``'s scan
inputs that the equivalence check reports; it is not built yet.

Detailed route
==============

Detailed routing ran 64 iterations in 90 minutes (8 threads, peak 8.1 GB):
11,741 violations after the first pass, 8 from the 14th iteration on, 6 at
the end, all on M6 at the edges of the north row:

::

    Short          (302.634, 262.496) M6   signal against u_slice1's obstruction and VDDS
    Short          (165.675, 206.368) M6   signal against u_slice1's obstruction and VSS
    Metal Spacing  (262.379, 164.032) M6   signal against a VDD strap at the north row's lower edge
    Metal Spacing  (284.410, 164.032) M6
    Metal Spacing  (327.610, 164.032) M6
    Metal Spacing  (499.966, 164.032) M6

No wire is on M8. The cause of the six is not settled; they lie where the
top's M6 meets the slices' M6 supply pins and the top's M6 straps at the
slice edge, which T5's grid (without the core M7 straps) did not leave.

Final report and GDS followed (fill, density fill, report, merge with the
slice GDS).

Sign-off of T7
==============

``signoff run signoff/rns_top.toml -j 14`` with every check but bench,
coverage, mutants, drc and faults (``--only``, out folder
``build/signoff/rns_top_t7``, excerpt in ``rns_top_signoff_t7.txt``). bench,
coverage and mutants ran in CI on commit 20a8e5a and passed; goals, which
read the bench's figures, therefore had nothing to judge in this run and
report an error; drc did not run on T7.

Passed: lock, design, size, placement, structure, parasitics, corners,
crossings, gatesim, power (160.1 mW), constrained, exceptions, sdc, lvs
(traced). The rtl check now passes every register (T5: 443 failed) and
fails only on ``u_slice0``'s eight scan inputs, as equiv does.

.. list-table:: Open checks of T7
   :header-rows: 1

   * - Check
     - T7
     - T5
   * - slack
     - setup -130.7 ps SS (33 endpoints, load data into ``u_slice3``),
       ``scan_out`` -43.5 ps; hold -27.4 ps FF (307), -7.0 ps TT (4)
     - setup -485 ps (351), hold -169 ps (1,130)
   * - electrical
     - 124 slew pins at SS, worst 599 ps; ``scan_in[8]`` unbuffered
     - 1,233, worst 1.9 ns
   * - clocks
     - port registers 118 ps at SS; clock slew at TT met
     - 215 ps; 108 ps slew
   * - ir
     - ``VDD`` 13.4%, ``VSS`` 2.01%, ``VDDS`` not judged (grid in pieces)
     - 23.0%, 10.1%, 2.07%
   * - routing
     - 6 router violations on M6 at the north row's edges; no M8
     - 86 nets on M8
   * - macros, grid
     - the slices' ``VDDS`` grids are islands: the core grid's M9 stubs,
       kept in the channel by its new M8 pair, stand where the slices'
       ``VDDS`` straps were joined across it
     - passed
   * - equiv, rtl
     - ``u_slice0/scan_in[0]`` to ``[7]`` only
     - the same, and 443 registers (rtl)
   * - levels
     - the slice's S11 sign-off predates the attribute in
       ``rtl/rns_pwr_seq.sv``, which its run reads too
     - passed

Own checks on T7's final netlist: clamps 2,288 of 2,288 (``make
check-clamps``, with its planted bypass failing as it should); ``make
targets-report``: 31,658 top cells, SLVT 14.6% of cells and 12.9% of area,
top register clock latency 623 to 831 ps at SS (spread 208 ps; T5 771 to
1,179 ps) and 388 to 562 ps at FF. The other own
checks (flat timing, IR split, four-state, nine-chain scan) were not rerun
on T7 in this session.

Next
====

- Grid: keep the core grid's M9 out of the channel between the rows so that
  the slices' ``VDDS`` straps join again; ``VDD`` bumps nearer the channel
  is a floorplan question (30 ``VDD`` points, all in the band and margins);
  split the capture delay chains.
- Scan: stitch the top's flops at the chain tails, next to the ports (fixes
  equiv, rtl and the ``scan_out`` setup).
- Timing: hold margin kept through detailed routing; the load path into
  ``u_slice3``; the register tree's own spread for the port skew.
- DRC of T7; the six M6 router violations at the north row's edge.

.. figure:: rns_top_t7_route.png

   The routed T7 top, metal layers of the GDS, slice GDS merged.
