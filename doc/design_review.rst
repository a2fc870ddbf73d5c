=================================
Remote Node Server Design Review
=================================

:RTL state: frozen at commit f6fed17, changed once since at 8d3b7bc (reply merge by column, finding L1)

1 Findings
==========

Before any design work the plan was reviewed against the requirements by
reviewers who had no part in it. They worked concrete cases through the plan
and reported only faults that they could show. Findings R1 to R8 come from that
design review. Findings C1 to C5 come from the second design review, which
found them by a second reading of the plan. Every one of these is fixed in the
specification. Finding L1 comes from the first global route of the top. Its
fix changes the merge order and the global router's layer range, and it took
the top's overflow from 129,830 to 31 (run T4).

The findings are listed below with their failing case, severity and fix.

=====  ========  ===========================================  ===========================================
ID     Severity  Failing case                                 Fix
=====  ========  ===========================================  ===========================================
R1     high      Peer 7's lookup for node N hits the entry    An entry closes when beat 0 is loaded. A
                 on the edge its beat 0 is launched, so its   lookup in that cycle is a miss and
                 bit is ORed in after the mask was copied     allocates a new entry. One open entry per
                 and peer 7 never gets a reply.               index, and a repeat gets one reply.
R2     high      One credited capture register per slice      Per-beat grants from a packet arbiter and
                 makes a 4-register credit loop, so one       one shared output FIFO. The capture
                 slice sends 5 beats in 17 cycles (0.29       register is a plain stage.
                 beats per cycle).
R3     high      A request enters on the edge that samples    Drain until the top is empty, all credits
                 ``pwr_off_req``. The sequencer reads a       are back and ``idle`` has read high on 4
                 stale ``idle`` and resets slice 3, and the   edges. Requests wait for ``serve_enable``.
                 request is lost or served from an unloaded   The sequencer resets clamped.
                 SRAM.
R4     high      The scan-out clamps take ``iso_n``, a        The ``scan_out`` clamps are enabled by
                 scanned register. Shifting 0011 clamps       ``iso_n`` or ``scan_en``. Shift needs
                 every slice-to-slice hop every other pair    ``VDDS`` on.
                 of cycles.
R5     medium    With ``ring_rst_n`` through a two-flop       ``ring_rst_n`` is a synchronous
                 synchronizer, the first two shifts after     ``ring_clk`` input with the 5 ns budget.
                 reset are lost and the map lands two
                 places off.
R6     medium    No top counter uses the load credits, so a   Per-slice load credit counters and
                 load to a busy slice overflows its FIFO, or  4-entry request and load FIFOs, each loop
                 a one-entry FIFO loads one record in four    written edge by edge.
                 cycles.
R7     medium    Delaying only the top registers on slice     Every top ``core_clk`` register is
                 paths by the slice latency puts the ``rep``  balanced to the slice clock-pin arrival
                 output registers more than 62 ps from the    plus the published slice latency.
                 mean, so port-register skew fails.
R8     medium    Adding 3 mW to the SRAM view's 2.3 mW gives  3 mW per macro in all, 0.7 mW added to
                 5.3 mW per macro, and the top's IR share     the view's figure. SRAM clocks are never
                 reads about 2.1% against 1.8%.               gated.
C1     high      A level ``rep_pending`` is still seen in     ``rep_pending`` is a one-cycle pulse per
                 the capture register the cycle after a       packet, and the top queues packet lengths
                 one-beat packet is granted, so the packet    per slice. Latency 11 edges.
                 is granted twice.
C2     medium    ``pwr_off_ack`` reads high after reset       ``pwr_off_ack`` resets low and is high
                 while ``pwr_off_req`` is low, and tells the  only in OFF with ``pwr_off_req`` high.
                 board that ``VDDS`` may go while the slices
                 power up.
C3     high      A request just after a tree load merges      Loads wait for ``serve_enable`` low and
                 into an entry opened before the load, and    every slice idle. Requests wait for the
                 the peer gets the old record.                load path to be empty.
C4     medium    A core reset in mid-packet cuts the packet,  The reply network restarts its framing on
                 and the receivers take the next packet's     ``rst_n`` and ends the cut packet as
                 beat 0 as a later beat of the cut one.       aborted (integration rule).
C5     medium    After a core reset alone the ring reads      The ring-to-core transfer runs without
                 ``serve_enable`` set, but the core copy is   pause, and the core copy is valid after
                 0 and requests stay blocked until software   its second capture since the reset.
                 writes it again.
L1     high      The top's global route overflows (129,830    Fixed at 8d3b7bc. M8 stands in the
                 in the router's own total after 10           router's range with no capacity, which
                 passes, run T3), nearly all on the reply     gives M7 back over the slices (1.58 M to
                 merge. The router gives M7 no capacity over  3.13 M resources). Each south-row word is
                 the slices (M7 resources 1.58 M with the     ORed with the word above it, then the
                 slices, 5.29 M without), so the bottom       column words pairwise along the band, and
                 row's 4 x 272 reply bits gather in the       the clamps and captures stand at their
                 12 um row channel (about 530 horizontal      slice pins. The flow's global route ends
                 tracks, 640 to 680 wires across a cut) and   at 31 overflowed edges at the band centre
                 spill over the slices.                       (run T4), handed to detailed routing.
=====  ========  ===========================================  ===========================================

2 Coverage
==========

Every finding is covered by the bench runs, models and sign-off checks listed
below. The bench runs are those of the top-level testbench, selected with
``+test=NAME``, and the results are those of ``signoff run --only bench`` on
both levels at commit f6fed17 and of ``make model``.

=====  ================================================  ==============================================
ID     Covered by                                        Result
=====  ================================================  ==============================================
R1     Murphi pipeline model, bench run ``collide``      model passes (34,545 states) and fails on a
                                                         mutant that merges into the closing entry;
                                                         ``collide`` passes (merge at offsets 1 to 5,
                                                         two packets at 6 to 10)
R2     bench runs ``workload``, ``uncontended`` and      pass: 1.00 beat per cycle over 2,500 cycles,
       ``backpressure``                                  11 cycles of latency
R3     bench run ``power``, four-state power-cycle       ``power`` passes; the power cycle passes on
       simulation on the final netlists                  the top's synthesized netlist and on its
                                                         clock-tree netlist with the routed slice
                                                         beside it (no routed top yet)
R4     scan shift simulation through all nine chains     passes on the top's clock-tree netlist with
       on the final netlists                             a routed slice beside it (nine chains, 63,882
                                                         flops); a scan-out clamp on ``iso_n`` alone
                                                         fails it (no routed top yet)
R5     bench run ``ring``                                passes
R6     bench run ``load``                                passes: one record per cycle, and a load
                                                         offered while the slices serve waits
R7     signoff timing check ``clocks`` on the top,       not met yet: with the placed slice views the
       flat timing across both levels                    top registers arrived 255 ps late at SS (T3);
                                                         no routed top, so neither check has run
R8     signoff checks ``power`` and ``ir``               slice (S10): power 17.5 mW, ``VSS`` drop
                                                         within 0.6%, ``VDD`` 0.69% (open); top not
                                                         run
C1     bench run ``order``, Murphi pipeline model        both pass
C2     bench run ``power``                               passes
C3     bench runs ``load`` and ``power``, Murphi         all pass; the message model fails on a
       message model                                     mutant that accepts loads while serving
C4     bench runs ``order`` and ``resets``               pass, with a receiver that ``rst_n`` does
                                                         not reset
C5     bench runs ``order`` and ``resets``               pass
L1     global route of the top, the router's final       129,830 overflow (T3), 31 after the fix
       congestion table (GRT-0096), top bench             (T4); bench 16 of 16 pass at 8d3b7bc
=====  ================================================  ==============================================
