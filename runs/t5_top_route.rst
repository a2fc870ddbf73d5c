=============================================
T5: Channels Kept Free, First Routed Top
=============================================

T5 is the first top that reaches detailed routing, fill and GDS. It was
built at commit 3236758 on the S11 slice views, from synthesis to the final
report (``make -C flow top-finish``), and judged by ``signoff run
signoff/rns_top.toml`` without the DRC deck (out folder
``build/signoff/rns_top_t5``); the DRC deck ran on its own (out folder
``build/signoff/rns_top_t5_drc``) and had not finished after 2 hours, when
this record was committed, so the top's DRC is unknown.

Channels between slices
=======================

T4's 31 overflowed edges lay in the channel between slices 1 and 2. Global
placement had filled the north row's three channels with 4,245 cells of the
reply merge, the output FIFO and the request queues, pulled there between
the two rows' pins. A 12 um channel between two blocks gives a cell no
horizontal exit, so its wires had to leave along the channel. The floorplan
now puts a soft placement blockage over each of the six channels between
neighbouring slices (``flow/rns_top/macros.tcl``). Global placement then left
97 cells there, all buffers of the placement repair, which may use the
channels, as may the clock tree::

    macros.tcl: soft placement blockages over 6 channels between slices
    macros.tcl: 2288 slice-to-clamp nets kept out of repair
    global_place_edge: 2288 clamps and 2154 capture flops at the slice pins

The global-route stage then ended at no overflow after 19 of its 30 extra
passes, in 21 minutes (T4: 31 edges after 30 passes, 49 minutes).

.. list-table:: Global route of the top, final usage (T5)
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow
   * - M2
     - 21.8%
     - 0
   * - M3
     - 17.8%
     - 0
   * - M4
     - 21.2%
     - 0
   * - M5
     - 11.5%
     - 0
   * - M6
     - 15.7%
     - 0
   * - M7
     - 5.0%
     - 0

Clamps
======

T4's netlist had 17 slice outputs buffered ahead of their clamps by
timing-driven global placement, before the post-placement step marked the
nets. The floorplan step now marks every slice-to-clamp net don't-touch. A
first try also marked the clamp cells, which stopped global placement with
RSZ-3006: a don't-touch clamp bars buffering its ``iso_n`` enable. The clamp
cells therefore stay open to sizing. Gate cloning and pin swapping reconnect
the marked nets and stopped the repair after the tree (ODB-0373 on
``raw_scan_out[63]``), so the top's repair runs without them
(``SKIP_GATE_CLONING``, ``SKIP_PIN_SWAP``). The clamp check accepts any drive
of the kit's AND2, as the plan names one kit AND2 a bit.

Clock tree
==========

The balance step gave the slice pins 491 to 511 ps at SS on placement
parasitics, the captures their slices' targets within 4 ps, and moved the
register mean from 746 to 866 ps against a target of 859 ps. Hold repair
after the tree ended at +5.0 ps with 4,318 buffers (T4: 2,659).

Detailed route and final report
================================

Detailed routing took 55 minutes on 8 threads (peak 9.9 GB) and ended with
no violation. Fill, the GDS merge with the slice GDS and the final report
followed. The top holds 28,894 placed cells of its own; with the eight
slices, 206,569 cells (sign-off figure ``all_levels_cells``).

Sign-off of T5
==============

Passed: lock, design, bench (16 of 16 runs), size, gatesim (synthesized and
final netlists), placement, macros, grid, antenna, lvs (traced, as the kit
has no deck), corners, parasitics, power (160.4 mW at the workload, of which
the eight slices 140.3 mW), constrained, exceptions, sdc, levels (the S11
slice run passes) and goals (1.00 beat a cycle, 11 cycles of latency).
After the run, structure and crossings failed on two missing settings; both
were added and pass in a run of those checks (out folder
``build/signoff/rns_top_t5_fix``): the reserved request bits 63 to 28 as
unread inputs, and the three asynchronous crossings of the specification
with their schemes.

.. list-table:: Open checks of T5
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -485 ps (SS, 351 endpoints), hold -169 ps (FF, 1,130 endpoints),
       output hold -27 ps (FF, ``rep_data``)
     - no repair after global routing; the south slices' clock feeds run as
       single wires of about 180 um over the north slices, wire-dominated
       while the register tree is cell-dominated, so the balance made at SS
       parts at FF
   * - electrical
     - 1,233 pins over the 320 ps slew limit (worst 1.9 ns), 8 over the
       capacitance limit
     - no repair after global routing
   * - clocks
     - port registers spread 215 ps at SS (limit 62.5 ps); one clock pin at
       108 ps slew at TT
     - the capture registers take their slices' clock feeds, 180 to 215 ps
       after the other port registers
   * - ir
     - ``VDD`` 23.0%, ``VSS`` 10.1%, ``VDDS`` 2.1% (limit 1.8%)
     - the top's rows in the channel between the slice rows are fed only
       through the vertical channels' M5 and M6 straps, since the mesh over
       the slices carries the slice supplies
   * - routing
     - 86 nets with short stretches on M8
     - detailed routing took the global router's range, which includes M8;
       the flow now ends detailed routing at M7
   * - equiv
     - 8 inputs of ``u_slice0`` differ from the synthesized netlist
     - the scan stitching rewires ``u_slice0/scan_in``; only top ports can
       be listed as rewired
   * - rtl
     - 443 of 4,490 registers and 29 slice inputs differ
     - 9 RTL registers have no partner after synthesis merged equal
       registers; not yet settled

The worst setup path runs from ``u_req_route/head_target[4]`` in the band to
``u_slice4/req_data[1]`` at the south row. The worst hold path launches from
``u_reply_merge/slice_grant[5]`` at 0.472 ns (FF) and meets ``u_slice5``,
whose clock pin is reached at 0.550 ns through a 239 ps wire segment from
the band; the view's hold time of ``rep_grant`` is 177 ps.

Own checks on the final netlists
================================

Run on the T5 final top netlist and the routed S11 slice netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_clamps.py``
     - PASS, 2,288 of 2,288 slice outputs clamped (T4's clock-tree netlist:
       2,269)
   * - ``make check-four-state``
     - PASS: outputs known through reset and the power cycle, 7 reply beats
       correct, 170 s; the planted open clamp fails
   * - ``make flat-timing``
     - 10 of 12 items violated: func setup -561 ps (slow, ``head_target[4]``
       into ``u_slice4/u_req_in``), hold -95 ps (slow) and -185 ps (fast),
       from ``slice_grant[5]`` into ``u_slice5``; shift setup met
   * - ``make ir-split`` (0.2 toggle rate, 1.25 times the workload)
     - ``VDD`` 41.2% (top cells, worst at a clock buffer in the channel
       between the rows), ``VSS`` 21.7%, ``VDDS`` 8.4% (slice 1.0%, top pins
       7.4%); limit 3%
   * - ``make check-scan-top``
     - SCAN PASS, 9 chains, 63,882 flops, 8,301 cycles, 2,058 s
   * - ``make targets-report``
     - SLVT 15.7% of the top's cells, 15.0% of their area; top register
       latency 771 to 1,179 ps at SS, 474 to 814 ps at FF

Flat timing is 76 ps worse in setup and 16 ps worse in hold than the top's
own sign-off on the slice views, and its worst hold endpoint lies inside
the slice (``u_combine/entry_valid[14]``).

T6: the global-route stage with its repair
==========================================

T5's global route left no overflow, so the stage's repair, left out since
T4, was tried again on T5's tree database in a folder of its own (run T6,
6 threads, global route only). The route ended at no overflow again;
repair_design then added 2,069 buffers on 1,217 nets in 28 minutes, and
repair_timing ended hold at +10.0 ps with 877 buffers (margins 10 ps) in 34
minutes; the stage took about 95 minutes in all. Its setup repair stopped
on the flow mode's path from ``scan_en`` to the ring flops (-484 ps), which
sign-off's modes don't have, so its effect on the sign-off setup misses was
not judged. T6 was not detailed-routed. The flow now runs this repair at
the top (``route_margins.tcl``).

.. figure:: rns_top_t5_place.png

   The placed T5 top: the channels between slices free of logic, the band
   centre holding the merge and the output FIFO.

.. figure:: rns_top_route.png

   The routed T5 top, metal layers of the GDS, slice GDS merged.
