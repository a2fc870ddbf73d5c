=====================================
Remote Node Server Integration Notes
=====================================

1 Block and hand-off
====================

The remote node server is delivered as the hard block ``rns_top``
(620 x 340 um). It holds eight copies of the hard partition ``rns_slice``
(140 x 140 um, instances ``u_slice0`` to ``u_slice7``), each with four
``fakeram_256x128`` banks. The top contains the request and load routers, the
reply merge, the 2,288 slice output clamps, the configuration ring and the
power sequencer on the always-on rail, and the slices sit on a switched rail.
The function and floorplan are given in the Remote Node Server Specification,
and the ports, registers and sequences in the Remote Node Server Interface
Specification. Both levels pass sign-off in full on the layouts handed
off, from run C2 (the slice as in S12 and C1, the top rebuilt with the west
margin's new ``VDD`` straps). The top is timed in the modes ``func``, ``func_off``
(slices clamped and off) and ``shift``, and the slice in ``func`` and
``shift``.

``make handoff`` collects the views of both levels into ``build/handoff``,
one folder per level. It copies the views that the top was built and signed
off with instead of writing them again, and it stops when an input is missing.
Each file is named after its level (``rns_slice`` or ``rns_top``) with the
suffixes listed below.

========  ===================================  ===========================================
View      Suffixes                             Contents
========  ===================================  ===========================================
GDS       ``.gds``                             routed layout, the top with the slice
                                               layout merged as cell ``rns_slice``
LEF       ``.lef``                             abstract (section 2)
Liberty   ``_ss.lib``, ``_tt.lib``,            each written in a session with one corner
          ``_ff.lib``                          loaded
Netlist   ``.v``, ``_pg.v``                    without and with supply pins, no fillers,
                                               taps or decaps
SPEF      ``.spef``                            one per level for all corners
SDC       ``_func.sdc``, ``_shift.sdc``, and   each mode's constraints as read on the
          ``_func_off.sdc`` for the top        final layout with its SPEF
UPF       ``.upf``, top only                   power intent (section 5)
Manifest  ``MANIFEST.tsv``, one for both       size, sha256 and commit of each file and
                                               of the two final databases
========  ===================================  ===========================================

Times are in ps and capacitances in fF. The merged slice cell in the top's GDS
is checked against the slice GDS (eight copies, equal shape and instance
counts, equal extent), and each plain netlist must equal the flow's final
netlist of its level. One SPEF per level serves all corners because the kit's
extraction rules hold a single model, and ``make handoff`` stops if they ever
hold more than one. The kit's SRAM model has a typical corner only, so the SS
and FF views of both levels use typical bank timing, and their timing and
power figures that involve the banks are estimates.

2 Pins and budgets
==================

2.1 Top
-------

The top has 578 signal pins, placed by interface on three edges as listed
below. North and south pins are on M5 and west pins on M4, eight tracks
apart. The supply pins ``VDD``, ``VDDS`` and ``VSS`` are on M9. A ``VDD``
strap on M9 runs 0.4 um from the west edge over the die's whole height, with
M8 straps joined under it as close to the edge: the chip keeps its own M8 and
M9 at least 1 um from the west edge.

=====  ==========================================================================  =====
Edge   Pins, in order from west or south                                           Count
=====  ==========================================================================  =====
north  ``req0_`` (valid, ready, data), first half of ``rep_``, ``core_clk`` at     407
       the centre, second half of ``rep_``, ``req1_``
west   ``load_`` (valid, ready, addr, data), centred                               143
south  ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``,         28
       ``ring_shift``, ``ring_update``, ``pwr_off_req``, ``pwr_off_ack``,
       ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
=====  ==========================================================================  =====

The port budgets of the top's SDC and sign-off configuration are given below.
A budget is the maximum external delay in ps, taken from the register nearest
the mean clock arrival. The minimum delay of each port is 0.

==========================================  ==========  =====  =====  ==============
Ports                                       Clock       In     Out    Modes
==========================================  ==========  =====  =====  ==============
``req0_``, ``req1_``, ``rep_``              core_clk    560    625    all
``load_``, ``pwr_``                         core_clk    500    625    all
``scan_in[7:0]``, ``scan_out[7:0]``         core_clk    500    625    func, func_off
``scan_in[7:0]``, ``scan_out[7:0]``         core_clk    5,000  5,000  shift
``ring_``, ``scan_in[8]``, ``scan_out[8]``  ring_clk    5,000  5,000  all
==========================================  ==========  =====  =====  ==============

Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output drives 5 fF,
both in the SDC and in sign-off. ``rst_n`` is asynchronous and is bounded to
1,250 ps into its synchronizer, without a hold check. ``pwr_off_req`` and
``ring_rst_n`` are synchronous inputs without a synchronizer, so a board
signal must be retimed to its clock before the pin. The chip's ``core_clk``
tree must be balanced to the latency that the top's Liberty views publish
(section 3.1), because the port registers inside are balanced to one target.

2.2 Slice
---------

The slice has 466 signal pins, all on M5 along the north edge on every fourth
track, in the groups below from west to east with twelve tracks between
groups. Its supply pins ``VDD`` and ``VSS`` are on M6, and the top connects
``VDD`` to ``VDDS``.

=======  ==========================================================================  =====
Group    Pins                                                                        Count
=======  ==========================================================================  =====
load     ``load_valid``, ``load_index``, ``load_data``, ``load_credit``              140
request  ``req_valid``, ``req_data``, ``req_credit``                                 16
control  ``core_clk`` (edge centre), ``rst``, ``cfg_chip``, ``cfg_slice``, ``idle``  17
reply    ``rep_grant``, ``rep_pending``, ``rep_single``, ``rep_valid``,              276
         ``rep_data``, ``rep_mask``
scan     ``scan_en``, ``scan_in``, ``scan_out``                                      17
=======  ==========================================================================  =====

The top owns 70% of the period on each path across the slice boundary. The
slice's SDC and sign-off therefore set an input and output delay of 875 ps in
``func`` and 7,000 ps in ``shift`` on all ports except ``core_clk``, which
leaves 375 ps between each pin and its first or last register at 800 MHz.
Sign-off drives the slice inputs with ``BUFx4_ASAP7_75t_R`` and loads the
outputs with 3 fF. The SDC from which the timing views are written has no
driving cell, which ``write_timing_model`` would count into each arc.

3 Slice timing views
====================

3.1 Construction
----------------

The slice's Liberty views are written from the routed slice with its SPEF,
one corner per session, because with several corners loaded each view gets
the slow clock-to-output. ``write_timing_model`` provides the arcs. It leaves the SDC's derates out and gives each input one
setup and one hold value at zero input slew, so each setup and hold
constraint is timed again with the derates in force and written as a table
over the input slew at 0, 40, 80, 140, 220 and 320 ps. The clock uncertainty
is left to the top.

The views carry the slice's derates of 5% late and early on cells and nets
and 10% on the bank macro. The top applies its own 5% to the slice's output
arcs, as to any other cell. Clock latency is published as a minimum and a
maximum clock tree path at ``core_clk``, and the top balances its
``core_clk`` registers to the slice clock-pin arrival plus the middle of the
two (Remote Node Server Specification, section 8). The rise values are given
below from the views of run C2 (the slice's equal S12's).

======  =============  =============  =============  =============
Corner  Slice minimum  Slice maximum  Top minimum    Top maximum
======  =============  =============  =============  =============
SS      299.7 ps       419.4 ps       345.9 ps       377.0 ps
TT      231.3 ps       345.4 ps       256.5 ps       292.4 ps
FF      192.7 ps       303.0 ps       204.4 ps       245.2 ps
======  =============  =============  =============  =============

3.2 Accuracy
------------

The views were compared with flat timing of both levels, measured on C2's
layout (``make view-timing``). For each slice copy the worst
register path into and out of the copy was taken in the three modes at SS, TT
and FF. A row is optimistic when the view-based slack exceeds the flat slack.
The results are given below.

=================================  ===================================================================
Item                               Result
=================================  ===================================================================
Rows compared                      240
Rows optimistic by more than 5 ps  19 (148 with the earlier views, on T19)
Worst optimism, hold               +18.4 ps, into ``u_slice7`` on a slice-to-slice scan hop with
                                   292 ps slack
Worst optimism, setup              +10.1 ps, out of ``u_slice7`` into a top capture register
Worst optimism, earlier views      +72.2 ps
Setup into a slice                 within 2.3 ps of flat timing
=================================  ===================================================================

The 12 rows are three paths, each with more than 100 ps of slack. A Liberty
arc holds one delay, which the top uses for setup and hold alike, and the
scan hop from ``u_slice2`` to ``u_slice3`` takes 8.6 ps longer on the view's
clock-to-``scan_out[0]`` arc than in flat timing. Driving the view's clock
pin with the top's clock slew, or lightening its 29.6 fF lumped load, made
the agreement worse (runs V2 and V3). With setup into a slice this close,
the top's ECO stages plan against 5 ps more uncertainty on the slices'
checks, instead of the 60 ps and 70 ps needed with the earlier views.

4 Power
=======

4.1 Rails and sequences
-----------------------

The block has three rails. ``VDD`` is always on and feeds the top logic, the
ring, the clamps and the sequencer. ``VDDS`` feeds the eight slices and is
switched by the board. ``VSS`` is shared by both levels and joined in metal.
The kit has no isolation cell, so the top clamps each slice output with an
AND2 cell under the always-on enable ``iso_n`` of that slice, and the chip
needs no isolation at the block's ports.

The sequences below follow the Remote Node Server Interface Specification,
section 9. A power-down takes these steps:

1. Software clears ``serve_enable`` in the ring.
2. The board raises ``pwr_off_req``.
3. The top lowers its readies and drains the block, which needs ``rep_ready``.
4. The clamps are asserted for one cycle with the slice reset still off.
5. The slice reset is asserted with the clamps on, and ``pwr_off_ack`` rises.
6. The board switches ``VDDS`` off, allowed only while ``pwr_off_ack`` is high.

A power-up takes these steps:

1. The board switches ``VDDS`` on and waits until it is stable.
2. The board lowers ``pwr_off_req``, and ``pwr_off_ack`` falls next edge.
3. The slice reset is held with the clamps on for 16 cycles.
4. The clamps are released and the slice reset is held for 2 more cycles.
5. The slice reset is released, credits restart and ``slices_up`` reads 1.
6. Software reloads the tree and sets ``serve_enable`` (interface
   specification, section 6).

Isolation is thus applied before the slice reset at power-down and released
before it at power-up. A drain once started runs to the off state even if
``pwr_off_req`` falls, and the sequencer then powers up at once. The
sequencer resets into the off state, so a core reset always passes through
the power-up sequence. Bank contents are lost with ``VDDS``.

4.2 Bumps
---------

The bumps stand on a 50 um grid at x = 35 + 50i and y = 32 + 50j um (Remote
Node Server Specification, section 9.2). Over each slice they alternate from
``VDDS`` at its south-west corner, and in the north band ``VDD`` and ``VSS``
alternate from the west. The counts are given below.

========  =====  ==============================================
Rail      Bumps  Placement
========  =====  ==============================================
``VDDS``  40     five over each slice, at its corners and centre
``VSS``   38     four over each slice, six in the band
``VDD``   6      in the band
========  =====  ==============================================

Sign-off feeds each bump at up to five points, 3 um apart, on an M9 strap of
its net. The project's IR split holds the grid nodes under a 16 um pad.

4.3 IR drop
-----------

Sign-off's static IR drop at the hot-node workload is given below per level
and rail, the top's with the bump plan above (run C2; before the west
margin's new ``VDD`` straps, C1 read ``VDD`` at 1.83%).
The limits are the specification's shares of the 3% limit at 1.25 times the
workload (Remote Node Server Specification, section 9.3).

=====  ========  =====  =====  ===
Level  Rail      Drop   Limit  Run
=====  ========  =====  =====  ===
top    ``VDD``   1.55%  1.8%   C2
top    ``VDDS``  1.35%  1.8%   C2
top    ``VSS``   1.18%  1.8%   C2
slice  ``VDD``   0.26%  0.6%   C2
slice  ``VSS``   0.45%  0.6%   C2
=====  ========  =====  =====  ===

The project's IR split, which adds the two levels' drops along each path at
1.25 times the workload, is recorded with its run in the README, section
Targets and results.

5 Power intent
==============

The UPF describes both domains and the clamps that the RTL already contains.
Its contents are listed below.

==============  ==========================================================================
Item            Content
==============  ==========================================================================
Supplies        ports and nets ``VDD``, ``VDDS`` and ``VSS``, with the supply sets
                ``SS_TOP`` (``VDD``, ``VSS``) and ``SS_SLICE`` (``VDDS``, ``VSS``)
Domains         ``PD_TOP`` over the top scope, ``PD_SLICE`` over ``u_slice0`` to ``u_slice7``
Level shifters  ``LS_SLICE`` with ``-no_shift`` in both directions
Isolation       16 strategies at the parent with clamp value 0, one ``ISO_SLICE`` per
                slice on its outputs except ``scan_out`` (enabled low by
                ``u_pwr_seq/iso_n[s]``) and one ``ISO_SCAN`` per slice on ``scan_out``
                (enabled low by ``iso_n[s]`` or ``scan_en``)
Clamp cells     the 2,288 ``rns_clamp`` AND2 cells, named with ``-instance`` so that
                implementation inserts none
Power states    ``VDD`` on, ``VDDS`` on or off, ``VSS`` at 0 V, in the states ``func``
                and ``func_off``
==============  ==========================================================================

The UPF assumes that both rails run at the same voltage and that the library
has no isolation cell. No UPF tool has read it, since none is installed.
``make check-upf`` reads it as Tcl, looks each name up in the top's final
netlists written again from the database, and holds its isolation instances
to the 2,288 clamps that the clamp check finds. ``make handoff`` runs the same
check on the delivered netlists and passed on C2's. ``make check-upf-fault``
misspells the ``rep_single`` clamp and fails with 24 errors, as it must.

6 Resets
========

The resets and their minimum lengths, from the Remote Node Server Interface
Specification, section 8, are given below.

==============  ===========================  =======================  ========================================
Reset           Kind                         Minimum length           Clears
==============  ===========================  =======================  ========================================
``rst_n``       asynchronous, through a      5 ``core_clk`` cycles    all top ``core_clk`` registers, and
                three-flop synchronizer                               sends the sequencer to off
``ring_rst_n``  synchronous to ``ring_clk``  1 ``ring_clk`` cycle     all ``ring_clk`` registers
slice ``rst``   synchronous, from the        1 ``core_clk`` cycle     all slice registers
                sequencer
==============  ===========================  =======================  ========================================

No port accepts a transfer while the logic behind it is in reset, and the
readies, ``rep_valid`` and ``pwr_off_ack`` are low then. The reset takes
effect on the 4th or 5th ``core_clk`` edge after ``rst_n`` falls, and the
5-cycle minimum closes every port before ``rst_n`` rises. Until that edge the
ports work as before. Requests transferred then are dropped, and a record
transferred then may be written or dropped, so a load cut by a core reset is
sent again. After ``rst_n`` alone
the bank contents and the ring's fields are kept, and with ``serve_enable``
still set requests are accepted again within 270 ns of the end of the reset.
After ``ring_rst_n`` alone the ring's fields return to their reset values,
and the core refuses requests within 180 ns. A ring command in the first
``ring_clk`` cycle after ``ring_rst_n`` rises is taken.

A core reset in mid-packet cuts the packet. Beats transferred while ``rst_n``
is low, at most on the first 5 edges after it falls, continue the packet in
progress. The reply network must restart its framing when ``rst_n`` rises,
end the cut packet as aborted and take the next beat with ``rep_valid`` as
beat 0 (interface specification, section 10). Requests
held in the block are dropped and must be sent again by the peers.

7 Configuration ring
====================

The ring segment is a 24-bit shift register on ``ring_clk`` with the commands
shift, update, capture and hold. The fields that software uses are listed
below, and the full map with offsets, reset values and access sequences is in
the Remote Node Server Interface Specification, section 7.

==================  ==========  ==================================================
Field               Access      Use
==================  ==========  ==================================================
``serve_enable``    read-write  requests are accepted only while it is set
``chip_id``         read-write  chip number of local pointers and reply headers,
                                changed only while ``serve_enable`` is 0
``slices_up``       read-only   the sequencer is running with the slices on
``serving``         read-only   the core copy is valid with ``serve_enable`` set, slices up
``foreign_seen``    read-only   a request for another chip was discarded
==================  ==========  ==================================================

8 Scan
======

All flip-flops are ``SDFHx1`` scan flops, stitched by the flow. The top has
nine chains. Chain k of 0 to 7 enters at ``scan_in[k]``, passes chain k of
``u_slice0`` to ``u_slice7`` with a clamp after each slice, and ends on top
flops at ``scan_out[k]``. Chain 8 holds the ``ring_clk`` flops. The scan flop
has only a QN output, so a chain of odd length inverts the shifted data. The
chains of C2 (the same as T19's) are given below, with the lengths that its
scan shift simulation measured (63,876 flops in all).

=========  ============  ===============  =============  ========
Chains     Clock         Top plus slices  Flops a chain  Inverted
=========  ============  ===============  =============  ========
0, 4       ``core_clk``  555 + 8 x 927    7,971          yes
1, 3, 6    ``core_clk``  555 + 8 x 928    7,979          yes
2, 5, 7    ``core_clk``  556 + 8 x 928    7,980          no
8          ``ring_clk``  57 ring flops    57             yes
=========  ============  ===============  =============  ========

Each slice has eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, of
927 flops (chains 0 and 4) or 928 flops, 7,422 in all (S12).

``scan_en`` is a static mode pin, low in ``func`` and ``func_off`` and held
high for the whole shift. It also enables the slices' clock gates, so that
gated flops shift, and opens the ``scan_out`` clamps. Both clocks shift at
100 MHz, the 10 ns period of the ``shift`` mode, so one load of the longest
chain takes about 80 us. ``VDDS`` must be on during shift. In functional
operation ``scan_out`` is unknown after reset, because each chain ends on a
data flop without reset.

9 Known limitations
===================

The following items are open or limit the hand-off:

* The slice views remain optimistic by more than 5 ps on 13 of 240 rows
  against flat timing, by up to 18.3 ps on hold (run C6; 19 rows and
  18.4 ps on C2), for the reasons given in section 3.2. The block is not
  signed off on this item, and release 1.0 is not made. Flat timing of
  both levels meets every item between registers (setup +16.2 ps, hold
  +3.9 ps, C6).
* The top's Liberty views are made as the slice's are, with every setup and
  hold constraint timed again with the top's derates over the input slew
  (at SS on T19's layout the hold constraint of ``req0_valid`` rises from
  571.8 ps to 617.0 ps at zero slew). Their accuracy has no flat reference at
  this level and was not measured.
* The top's ``VDD`` drop at sign-off is 1.55% against 1.8% (C2). The six
  ``VDD`` bumps stand in the north band, and the worst node is a clock
  buffer in the west margin, about 145 um south of them; the margin's two
  extra M9 straps brought it down from 1.83% (C1).
* After the flow's merge the top's GDS holds the shapes of each cell shared
  with the slice layout twice. The file is larger but the geometry is
  unchanged, and sign-off DRC and LVS passed on it (C2).
* Each level has one SPEF for all corners, since the kit's extraction rules
  hold a single model.
* No UPF tool has read the UPF. Only its names are checked (section 5).
* The cell count is above the specification's plan. Routed, a slice has
  32,299 cells and the top 33,756 (C2), 292,148 in all against the
  planned 208,000. Hold buffers account for 6,006 cells per slice and 5,127
  in the top, most of them on direct scan hops.
