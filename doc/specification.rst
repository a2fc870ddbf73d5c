=================================
Remote Node Server Specification
=================================

:Design: ``rns_top`` with eight hardened ``rns_slice`` partitions
:Process: ASAP7, core clock 800 MHz
:RTL state: frozen at commit f6fed17; changed once since at 8d3b7bc (reply merge by column, design review finding L1); a later change needs a reason from a report, a review or a failing test

1 Function
==========

The remote node server answers tree-node fetches from up to sixteen peer
chips. A peer sends a 24-bit global pointer and its 4-bit peer number on one of
two 64-bit request ports. The top routes the request to the slice that owns the
node. The slice looks the node up in its 16-entry combining table, so that
requests for one node from many peers are folded into one multicast reply. It
then reads the node record and, speculatively, the eight-record child group
that the record names. The reply leaves on one 272-bit port as a packet of five
beats (one beat for a leaf), and every beat carries a 16-bit destination mask
with one bit per peer.

Each of the eight slices holds 1,024 node records of 128 bits in four
256x128 SRAM banks (``fakeram_256x128``, 32 macros in the design). The tree is
written between time steps through a 128-bit load port. The top also holds the
configuration register ring on its own clock, the output clamps of the slices
and the power sequencer. The slices sit on a switched supply that the board
turns off when the chip runs without peers.

Every port, register and transfer rule is given in the Remote Node Server
Interface Specification. This document gives the formats, the units, the
pipeline and the physical design.

2 Formats
=========

2.1 Request
-----------

A request is the 64-bit word on ``req0_data`` or ``req1_data``. Its fields are
given below. Bits 23 to 0 form the global pointer.

=========  ========  ==================================================
Bits       Field     Meaning
=========  ========  ==================================================
9:0        index     record index in the slice
12:10      slice     owning slice
23:13      chip      owning chip, compared with the ring's ``chip_id``
27:24      peer      requesting peer, the bit of the reply mask
63:28      reserved  ignored
=========  ========  ==================================================

2.2 Node record
---------------

A record is 128 bits, stored and returned exactly as loaded. Only
``first_child`` is interpreted by the hardware. The record fields are listed
below.

=========  ===========  ==================================================
Bits       Field        Meaning
=========  ===========  ==================================================
23:0       com_x        centre of mass x, two's complement fixed point
47:24      com_y        centre of mass y
71:48      com_z        centre of mass z
87:72      mass         FP16
103:88     cell_size    FP16
113:104    first_child  index of child 0 in the same slice
127:114    reserved     returned as loaded
=========  ===========  ==================================================

A ``first_child`` of ``10'h3FF`` marks a leaf, which has no children and a
one-beat reply. Otherwise the child group is g = ``first_child[9:3]`` and
bits 2 to 0 are ignored.

2.3 Header and beats
--------------------

Beat 0 of every packet starts with a 128-bit header, whose fields are given
below.

=========  ============  ==================================================
Bits       Field         Meaning
=========  ============  ==================================================
23:0       pointer       {``chip_id``, slice number, index} of the node
26:24      beat count    1 for a leaf, 5 otherwise
27         leaf          1 when the beat count is 1
127:28     reserved      zero
=========  ============  ==================================================

A beat is 272 bits wide, 256 data bits on ``rep_data`` and 16 mask bits on
``rep_mask``. Every beat of one packet carries the same mask, in which bit p
stands for peer p. The beat contents are shown in the following table.

======  ====================  ====================
Beat    ``rep_data[127:0]``   ``rep_data[255:128]``
======  ====================  ====================
0       header                node record
1       child 0               child 1
2       child 2               child 3
3       child 4               child 5
4       child 6               child 7
======  ====================  ====================

2.4 Child-group interleave
--------------------------

Record r lies in bank r[1:0] at row r[9:2]. Child group g holds records 8g to
8g+7, so it takes rows 2g (children 0 to 3) and 2g+1 (children 4 to 7) in all
four banks. A child-group read is therefore two all-bank read cycles, and a
node read is one cycle of one bank. Each bank holds 256 rows of one record, and
4 banks of 256 rows hold the slice's 1,024 records.

3 Slice units
=============

The slice is built from the units below, one module per file.

====================  ==========================================================
Unit                  Function
====================  ==========================================================
``rns_req_in``        4-entry request FIFO at the slice edge, ``req_credit``
``rns_combine``       16-entry combining table, match, merge and allocate
``rns_bank_arb``      bank arbiter for child reads, node reads and load writes
``rns_bank``          wrapper around one ``fakeram_256x128`` (``u_ram``)
``rns_load_in``       4-entry load FIFO at the slice edge, ``load_credit``
``rns_reply_buf``     ``REPLY_DEPTH`` reply slots of nine records each
``rns_reply_out``     ready-packet queue, beat sequencer, header, output register
``rns_clock_gate``    wrapper around ``ICGx1_ASAP7_75t_R``, ``SE`` on ``scan_en``
``rns_slice``         slice top, banks ``u_bank0`` to ``u_bank3``
====================  ==========================================================

3.1 Combining table
-------------------

Each entry holds its index, its 16-bit mask, its allocation order, its reply
slot once reserved, and its read state. The head of the request FIFO is
compared with all sixteen open entries in one cycle. A hit ORs the peer bit
into the entry's mask. A miss allocates a free entry with only that peer's bit
set. A request that finds the table full on a miss waits at the FIFO head, and
the requests behind it wait too, so the table takes requests in FIFO order.

An entry is open from its allocation until the edge on which beat 0 of its
packet is loaded into the output register. On that edge the entry is freed and
its mask is copied into the packet. In the cycle before that edge the slice
already sees the grant for beat 0, and a lookup in that cycle counts as a miss
for that entry and allocates a new one. An OR into the mask in that cycle
would otherwise be lost. At most one entry per index is open.

The match, merge and allocate path closes through the arbiter's grant of the
previous cycle, because a node-read grant changes the entry's read state. It
is the slice's critical loop. The combining protocol and this pipeline are model-checked as
described in Remote Node Server: Model Checking of Combining.

3.2 Bank arbiter
----------------

Each bank cycle is given by fixed priority in the order below.

1. Child-group reads. A read takes all four banks for two consecutive cycles.
   Pending child reads are served in the order their node records arrived.
2. A load that has waited 16 cycles. It wins its bank's next cycle without a
   child read and then blocks node reads to that bank.
3. Node reads, oldest entry first, at most one per cycle, and only for an
   entry that can reserve a free reply slot. An entry without a slot waits and
   keeps merging.
4. Load writes, in any bank cycle that no read uses.

Loads and requests never overlap (Remote Node Server Interface Specification,
sections 4 and 5), so rules 2 and 4 meet no reads in normal use. They are kept so that a bank is
never starved.

3.3 Reply path
--------------

A reply slot is reserved when the node read is granted and freed when the
packet's last beat is loaded into the output register. The node record is
written into slot position 0, and rows 0 and 1 of the child group into
positions 1 to 4 and 5 to 8. Each slot is written under three clock gates,
one for the node record and one for each child row. The SRAM clocks are never
gated.

``rns_reply_out`` offers a packet by a one-cycle pulse on ``rep_pending``, with
``rep_single`` high for a leaf. A five-beat packet is offered on the edge its
child row 0 is read, because row 1 then follows on the next cycle. A leaf is
offered two edges after its node read, as a five-beat packet would be, from
the record that arrived one edge earlier. Packets are
offered in the order of their node reads and sent in the order offered. Each
``rep_grant`` loads the next beat of the oldest offered packet on the next
edge. The header is built from ``cfg_chip``, ``cfg_slice``, the index and the
beat count. ``rep_data`` and ``rep_mask`` are zero in every cycle in which
``rep_valid`` is low, which lets the top merge the slices with an OR.

4 Top units
===========

The top is built from the units below.

====================  ======================  =============================================
Unit                  Instance                Function
====================  ======================  =============================================
``rns_req_route``     ``u_req_route``         skid registers, chip check, slice decode,
                                              credit counters, port arbitration, broadcast
                                              of the request buses with a per-slice select
``rns_load_route``    ``u_load_route``        west skid register, load credit counters,
                                              broadcast of the load bus with a per-slice
                                              valid
``rns_clamp``         ``u_clamp0`` to 7       one ``AND2x2_ASAP7_75t_R`` per slice output
                                              bit, one ``OR2x2_ASAP7_75t_R`` for the
                                              scan-out enable
``rns_reply_merge``   ``u_reply_merge``       capture registers, length queues, packet
                                              arbiter, OR merge, 6-beat output FIFO
``rns_ring``          ``u_ring``              ring segment, shadows, ring-to-core transfer
``rns_pwr_seq``       ``u_pwr_seq``           drain, clamp, slice reset and acknowledge
``rns_reset_sync``    ``u_reset_sync``        three-flop synchronizer of ``rst_n``
``rns_sync``          one per crossing        two-flop synchronizer
====================  ======================  =============================================

Each request port has a 2-entry skid register whose ready comes from a
register, loaded from the value that the ring's core copy takes on the same
edge. The chip field is compared with ``serve_chip`` and the slice is decoded
as the request is written into the skid register, so the path to the slices
starts from a registered one-hot target. ``serve_chip`` drives every slice's
``cfg_chip``. It takes the core copy of ``chip_id`` only while the skid
registers are empty, every request credit is back, no request has gone to a
slice for 7 edges and the slices are idle or in reset, and the readies stay
low while it differs from the copy. The route sends each request on that
slice's credit. Both ports can send to
different slices in the same cycle.

The load port's 2-entry skid register has its ready loaded in the same way,
so ``load_ready`` falls on the edge at which the copy sets ``serve_enable``
and is never high in the same cycle as a request ready.

The reply merge captures every slice's outputs after the clamps in a plain
register stage. The ``rep_pending`` pulses feed one length queue per slice,
``REPLY_DEPTH`` deep, which a slice can never overfill because it has only
that many slots. The packet arbiter serves the slices with a non-empty queue in
round-robin order, and an empty queue is bypassed so that a captured pulse can
be granted on the next edge. It grants one beat per cycle to one slice until
the packet's beats are all granted, and then starts the next packet on the next
cycle without a bubble. The capture registers are ORed by column first (slice
c with slice c + 4 below it), then the four column words pairwise, and the
result is written into the output FIFO, whose head register drives
``rep_valid``, ``rep_data`` and ``rep_mask``. Each link of the merge is an
``rns_reply_or`` module, which keeps the grouping through synthesis.

5 Pipeline and latency
======================

Latency is counted in ``core_clk`` edges from the edge that transfers a request
(E0) to the edge that transfers beat 0 of its reply (E11), with no contention
and ``rep_ready`` high. The edges are listed below.

====  ======  ==============================================================
Edge  Level   Event
====  ======  ==============================================================
E0    top     request in the port skid register
E1    slice   request in the request FIFO (route logic between E0 and E1)
E2    slice   table lookup done, merge or allocate, FIFO popped,
              ``req_credit`` set
E3    slice   node read granted and sampled by its bank, reply slot reserved
E4    slice   node record in its slot, ``first_child`` held for the child read
E5    slice   child row 0 sampled in four banks, ``rep_pending`` set (a leaf
              is offered on this edge from the record of E4)
E6    both    child row 1 sampled, pulse captured in the top
E7    top     packet arbiter registers the grant for beat 0
E8    slice   beat 0 in the output register, table entry freed, mask frozen
E9    top     beat 0 through the clamp into the capture register
E10   top     beat 0 at the output FIFO head, ``rep_valid`` high
E11   top     beat 0 transferred
====  ======  ==============================================================

The uncontended latency is 11 edges, one less than the required bound of 12.
The bound comes from the peers' window of outstanding requests, so no stage can
be added. Beats 1 to 4 follow on the next four edges. With the earliest grant,
beat 1 is loaded three edges after child row 0 is in its slot and beat 3 four
edges after row 1, so the beats of an offered packet can always follow one
another.

Every slice input goes to a register first and every slice output comes from a
register. The exceptions are ``rep_grant``, which enables the output register
directly, ``rst``, which comes from a top register and resets every slice
register directly, and the static and scan inputs.
The slice keeps 375 ps (30% of the 1,250 ps period) between each pin and its
first or last register. The top keeps the other 875 ps (70%), which covers the
clamp and up to 170 um of wire to a slice in the far row.

6 Flow-control loops
====================

6.1 Request credits
-------------------

The top keeps one request credit counter per slice, which starts at the FIFO
depth of 4 and restarts at 4 whenever the slice reset is released. A request is
sent to a slice only on a credit. A returned credit is registered in the top
and can be spent in the same cycle that it enters the counter. One credit goes
round the loop below while requests arrive every cycle.

=====  ==============================================================
Edge   Event
=====  ==============================================================
n      request written into the slice FIFO, counter decremented
n+1    request looked up and popped, ``req_credit`` set
n+2    credit pulse through the clamp into the top's credit register
n+3    the returned credit carries the next request into the FIFO
=====  ==============================================================

A credit is away for 3 edges, so one request per cycle needs 3 credits. The
FIFO holds as many entries as there are credits and so never overflows. Its 4
entries are the loop plus one, which keeps one request per cycle if the
returned credit has to pass through the counter before it is spent (a 4-edge
loop).

6.2 Load credits
----------------

The load route keeps one load credit counter per slice, also starting at 4.
The loop is the same as for requests, with the pop taking place when the
record is written to its bank.

=====  ==============================================================
Edge   Event
=====  ==============================================================
n      record written into the slice load FIFO, counter decremented
n+1    record written to its bank and popped, ``load_credit`` set
n+2    credit pulse through the clamp into the top's credit register
n+3    the returned credit carries the next record into the FIFO
=====  ==============================================================

Because banks are free while loads run, every record is written on the cycle
after it arrives, and 4 entries sustain one record per cycle with one to
spare.

6.3 Reply grants and output FIFO
--------------------------------

The packet arbiter grants a beat only while the output FIFO has room for that
beat and for every beat already granted and not yet transferred. It keeps one
space count, decremented by each grant and incremented by each transfer at
``rep``. One FIFO place goes round the loop below while beats leave every
cycle.

=====  ==============================================================
Edge   Event
=====  ==============================================================
g      grant registered, one place taken from the space count
g+1    beat in the slice output register
g+2    beat through the clamp into the capture register
g+3    beat at the output FIFO head, ``rep_valid`` high
g+4    beat transferred, place returned to the space count
g+5    the returned place allows the next grant
=====  ==============================================================

A place is away for 5 edges. The beats in flight are those in the grant
register, the slice output register, the capture register and the FIFO head
(4), and the grant being decided is the fifth, so 5 places give one beat per
cycle. The FIFO holds 6 beats, the beats in flight plus one, as for the
credits. The spare place keeps one beat per cycle if the transfer reaches the
space count one register later, which is the first remedy should the late
``rep_ready`` input fail timing. When ``rep_ready`` is low, grants stop once the count reaches zero, and
no beat is lost at any depth.

7 Floorplan
===========

7.1 Slice
---------

The slice is a near-square hard partition sized for 56% utilization, counting
standard cells, tap cells and macros over the core area. Its core is derived
below.

=====================================  =========================================
Item                                   Area
=====================================  =========================================
4 banks of 16.72 x 84 um               4 x 1,404.5 = 5,618 um2
24,000 cells at 0.22 um2               5,280 um2
Cells and macros                       10,898 um2
Core at 56%                            10,898 / 0.56 = 19,461 um2, 139.5 um side
Outline                                140 x 140 um
Core, 1.35 um (5 rows) inside          137.3 x 137.3 um = 18,851 um2 (57.8%)
=====================================  =========================================

The mean cell area of 0.22 um2 assumes about 9,000 scan flops (``SDFHx1``,
1.35 x 0.27 um = 0.36 um2) and 15,000 other cells of about 0.14 um2. Most of
the flops are the reply slots (6 x 9 x 128 = 6,912). The outline is rounded to
140 um to fit the top plan, and the ring of five rows inside it leaves the core
1.8 points above 56% at the estimate. ``REPLY_DEPTH`` sets the final figure
(section 11), and the routed utilization is measured by the flow.

The banks stand on the south core edge in two facing pairs, each with its pins
toward a logic channel. Their placed x positions are given below, with all
banks at y = 1.35 um and a 2 um placement keep-out around each.

=========  ===========  ===========  ================================
Bank       x (um)       Orientation  Pins face
=========  ===========  ===========  ================================
u_bank0    1.35         MY           east, channel A
u_bank1    51.28        R0           west, channel A
u_bank2    72.00        MY           east, channel B
u_bank3    121.93       R0           west, channel B
=========  ===========  ===========  ================================

``u_bank0`` stands on the west core edge and ``u_bank3`` against the east one.
``u_bank1`` and ``u_bank2`` stand back to back at the centre, one double
keep-out (4 um) apart, so the row is symmetric about x = 70 um. Each channel
is then (137.3 - 4 x 16.72 - 4) / 2 = 33.21 um wide. A bank has 267 pins on M4
along its pin edge. The 534 nets of a pair turn north in its channel, where
33.21 um holds 922 M3 tracks and about 590 free M5 tracks (85% of 692), so the
channel is about 35% used. The address, write and read registers of each pair
sit in its channel.

The 56 um band above the banks holds the combining table and arbiter at the
centre and the reply slots, output registers and edge FIFOs toward the north
edge. All 466 pins other than the supplies are on M5 along the north edge, from
west to east as load, request, control (with ``core_clk`` at the centre of the
edge), reply and scan. The slice routes on M1 to M6.

7.2 Top
-------

The top places the slices in two rows of four, all in R0, with 12 um channels
between them, 12 um margins on the west, east and south, and a 36 um band along
the north edge. This gives the outline below.

====================  ===============================================
Direction             Size
====================  ===============================================
Width                 12 + 4 x 140 + 3 x 12 + 12 = 620 um
Height                12 + 140 + 12 + 140 + 36 = 340 um
====================  ===============================================

The slice origins (lower-left corners, in um) are listed below. Both rows run
west to east, so that slice c + 4 stands below slice c and each column's two
reply words can be merged before they reach the band.

===========  ==========  ===========  ==========
Slice        Origin      Slice        Origin
===========  ==========  ===========  ==========
u_slice0     (12, 164)   u_slice4     (12, 12)
u_slice1     (164, 164)  u_slice5     (164, 12)
u_slice2     (316, 164)  u_slice6     (316, 12)
u_slice3     (468, 164)  u_slice7     (468, 12)
===========  ==========  ===========  ==========

The north band (620 x 36 um = 22,320 um2) holds the request skid registers,
the clamps and capture registers of the top row, the merge and the output
FIFO. The clamps and capture registers of the bottom row sit in the channel
between the rows, next to those slices' north pins. The load skid register sits
at the west margin, and the ring, sequencer, reset synchronizer and scan ports
at the south margin. The top's 16,000 cells take about 3,500 um2 at 0.22 um2,
about an eighth of the band and middle channel (29,470 um2).

Top signals route to M7 and cross the slices only on M7. A bottom-row slice
reaches the band with about 460 wires (its 278 captured outputs and its
request, load, configuration and scan inputs), against 2,187 M7 tracks over its
140 um width. A vertical cut through the band crosses the 272-bit merged reply,
both request buses and the load bus, about 500 wires, against about 2,300
horizontal tracks on M2, M4 and M6.

The top's pins are placed by edge as listed below.

=============================  =======  =====================================
Pins                           Edge     Placement
=============================  =======  =====================================
``core_clk``                   north    centre
``rep_``                       north    centre, on either side of ``core_clk``
``req0_``, ``req1_``           north    west and east of ``rep_``
``load_``                      west     centre of the edge
``rst_n``                      south    westmost
``ring_clk``, ``ring_``        south    after ``rst_n``
``pwr_``                       south    after ``ring_``
``scan_``                      south    eastmost
=============================  =======  =====================================

North and south pins are on M5, and west pins on M4.

8 Clocking
==========

The design has two clocks and three modes. The clocks are given below.

==============  ================  ==========================================
Clock           Period            Notes
==============  ================  ==========================================
``core_clk``    1.25 ns, 10 ns    ``func`` and ``func_off``, and ``shift``
``ring_clk``    10 ns             asynchronous to ``core_clk``
==============  ================  ==========================================

The modes are given below. The slice level has ``func`` and ``shift`` only.

============  ===========  =========  ===========================================
Mode          ``scan_en``  Slices     Timed
============  ===========  =========  ===========================================
func          0            on         both levels, both clocks
func_off      0            clamped    top and ring, slice outputs constant 0
shift         1            on         scan paths at 100 MHz on both clocks
============  ===========  =========  ===========================================

Setup is checked at SS, 0.63 V, 100 C and hold at SS and FF, with 5% OCV and an
uncertainty of 30 ps for setup and 10 ps for hold. Every flip-flop has a
synchronous reset or none, because the kit's scan flop has no asynchronous
reset.

The slice builds its own clock tree from its ``core_clk`` pin on the north edge.
Its insertion delay is published in its timing view as a minimum and a maximum
clock tree path. The top's tree delivers one arrival to all eight slice clock
pins, and drives every top ``core_clk`` register, port registers included, to
one target, which is that arrival plus the middle of the two published paths.
The slice's own port registers sit near that middle, so the top registers on
either side of a slice boundary share an edge. The port registers then stay
within 62 ps of their mean arrival. A top register on a slice path that was
delayed alone would leave the ``rep_`` output registers more than 62 ps from
the rest.

The capture registers beside each slice take their clock from that slice's own
clock feed, through a trunk and leaf buffers of their own with delay buffers
ahead of them, at the same target. A capture register and the slice register
that launches its data are then a few micrometres and a few picoseconds
apart, which the top's general tree could not hold across the die.

Three crossings are asynchronous. ``rst_n`` enters through the three-flop
``rns_reset_sync``. The ring-to-core transfer uses a four-phase handshake with a
``rns_sync`` on each side, and its data register is constrained to reach the
core copy within 1.25 ns, because the copy is taken at least two ``core_clk``
edges after the request is first sampled. The three status bits go back through
``rns_sync``. ``pwr_off_req`` is a synchronous ``core_clk`` input and has no
synchronizer.

9 Power
=======

9.1 Domains and clamps
----------------------

The top, ring, clamps and sequencer are on ``VDD``, which is always on. The
slices are on ``VDDS``, which the board switches. ``VSS`` is shared. The kit has
no isolation cell, so every slice output bit passes one AND2 in the top whose
other input is that slice's always-on ``iso_n``. The sequencer keeps one
``iso_n`` register a slice, all with the same value, so that each drives only
the 286 clamp gates of its slice. A clamped output is 0. A slice has 286
output bits (``rep_data`` 256, ``rep_mask`` 16, 6 control bits and ``scan_out``
8), so the top holds 2,288 clamp cells. The ``scan_out`` clamps are enabled by
``iso_n`` or ``scan_en``, because ``iso_n`` is itself a scanned register and
would otherwise break the chains during shift. Each slice's OR of ``iso_n``
and ``scan_en`` (``u_scan_open``) stands beside its eight ``scan_out`` ANDs:
``scan_en`` is constant in every mode, so only ``iso_n`` is timed through it,
and the top's route ECO moves a gate that placement left more than 20 um from
its ANDs. Layout repair may give a clamp
another drive strength of AND2; no buffer may stand between a slice pin and
its clamp. Shift therefore needs ``VDDS``
on. The UPF describes both domains, the clamp strategy at the parent and the
power states.

9.2 Grid and bumps
------------------

The slice grid uses M1 and M2 rails and M5 and M6 straps that leave at least
85% of the M5 and M6 tracks for signals. Its supply pins are on M6. The top's
M8 and M9 mesh carries ``VDD``, ``VDDS`` and ``VSS`` across the die. ``VDDS``
and ``VSS`` reach the slice pins through M7 straps, and ``VDD`` and ``VSS``
reach the top's own rows on M1, M2, M5 and M6. The top's own cells in the
margins, the channels and the band draw ``VDD`` from the band's bumps, so
``VDD`` gets more M9 than the mesh where that path is longest: straps of
M9's widest (2 um) over the gaps between the slices' pairs, and in the west
margin two straps beside the mesh's (2 um wide beside each slice row, and
1.6 um wide 0.4 um from the die's west edge, into the band).

Bumps stand on a 50 um grid at x = 35 + 50i (i = 0 to 11) and y = 32 + 50j
(j = 0 to 6). The slice pitch of 152 um holds three bump columns, and every
bump over a slice is at least 17 um inside it. The row at y = 332 um lies in the
band. The assignment is given below.

===============  =======  ==============================================
Area             Bumps    Assignment
===============  =======  ==============================================
each slice       9        ``VDDS`` at corners and centre (5), ``VSS`` (4)
north band       12       ``VDD`` and ``VSS`` alternating, 6 each
total            84       40 ``VDDS``, 38 ``VSS``, 6 ``VDD``
===============  =======  ==============================================

9.3 IR drop and SRAM power
--------------------------

The limit is 3% static drop per rail at 1.25 times the hot-node workload. Drop
scales with current, so the workload itself is allowed 3 / 1.25 = 2.4%. The
drops of the two levels add along the path from bump to cell, and the budget is
shared as follows.

==========================================  ========  ===========
Path                                        Share     At 1.25x
==========================================  ========  ===========
slice grid, slice pin to cell               0.6%      0.75%
top grid, bump to slice pin or top cell     1.8%      2.25%
total                                       2.4%      3.0%
==========================================  ========  ===========

Each SRAM macro is taken at 3 mW in all, 96 mW for 32 macros. The kit's
Liberty view gives 2.3 mW at 800 MHz (2.15 mW of clock-pin energy and
0.13 mW of leakage), and 0.7 mW is added to reach 3 mW. The SRAM view is
typical-only, so SRAM power and timing figures are estimates. The power and IR
figures of each level come from the sign-off power and IR checks with the
activity of the workload run.

10 Scan
=======

Every flip-flop is swapped to ``SDFHx1`` and stitched in the flow, grouped by
the clock gate that drives it and by location within each group, so that a
chain crosses between clock-gate branches only a few times.
The cell has only a QN output, so every flop inverts the chain. A bit shifted
into a chain of N flops appears at its output after N shifts, inverted when N
is odd. The scan shift test takes N from the stitched netlist.

Each slice has eight chains (``scan_in[7:0]`` to ``scan_out[7:0]``) of 927 or
928 flops, 7,422 in all at ``REPLY_DEPTH`` 5 (the plan's 1,140 a chain was
for 9,120 flops). The top has nine chains, given below.

=========  ==========  ==============================================================
Chain      Clock       Path
=========  ==========  ==============================================================
0 to 7     core_clk    ``scan_in[k]``, chain k of ``u_slice0`` to ``u_slice7`` with a
                       clamp after each slice, top core flops, ``scan_out[k]``
8          ring_clk    ``scan_in[8]``, every ``ring_clk`` flop, ``scan_out[8]``
=========  ==========  ==============================================================

A top chain holds 8 x 928 = 7,424 slice flops and about an eighth of the top's
flops, so one load takes about 80 us at 100 MHz. The plan puts the top's
flops at the head of each chain; they stand at its tail instead, so that the
slice scan inputs keep the drivers that the RTL gives them (the layout is
compared with the RTL and the synthesized netlist, which allow rewiring at
top ports only), and so that each ``scan_out`` port is driven by a top flop
near it rather than through ``u_slice7``'s clamp. The order does not change
what a chain holds or its length. In the RTL the slices
tie ``scan_out`` to 0 and ``scan_out[8]`` is 0, and the flow stitches the
chains. The clock gates take ``scan_en`` on ``SE`` so that gated flops shift.

11 Budgets
==========

The size and rate budgets are given below. The latency, port, skew, IR and
SRAM budgets are given in sections 5, 8 and 9, and the figures that the runs
measure are reported with the runs.

===============================  =================================================
Item                             Budget
===============================  =================================================
cells                            24,000 per slice, 16,000 in the top, 208,000 in
                                 all (8 x 24,000 + 16,000) as planned; measured
                                 32,299 per slice and 33,756 in the top routed,
                                 292,148 in all (table below)
``REPLY_DEPTH``                  5, chosen from 4 to 7 after the first synthesis
                                 to come nearest 24,000 cells per slice
reply throughput                 one beat per cycle, at least 0.98 beats per cycle
                                 measured by the workload run
SLVT                             at most 25% of the cells at each level
===============================  =================================================

The plan's cell counts were set before the flow's insertions were known. The
measured counts below are those of ``make cell-kinds`` in the clean rebuild
of both levels (run C1), whose slice netlist is identical to run S12's; run
C2, the top rebuilt with the west margin's new ``VDD`` straps, gives the same
counts.
Logic after synthesis includes the buffers that synthesis leaves and the
floorplan removes (1,787 in the slice, 1,202 in the top).

======================  =========  =========  =========  =========
Kind                    Slice,     Slice,     Top,       Top,
                        synthesis  routed     synthesis  routed
======================  =========  =========  =========  =========
logic                   17,675     15,888     14,349     13,147
registers               7,422      7,422      4,500      4,500
clock gates             15         15         0          0
clamps                  0          0          2,288      2,288
clock tree              0          1,168      0          616
delay chains            0          2          0          239
hold buffers            0          6,006      0          5,127
repair buffers          0          1,782      0          7,815
tie cells               2          16         2          24
cells                   25,114     32,299     21,139     33,756
======================  =========  =========  =========  =========

Routed, the block holds 8 x 32,299 + 33,756 = 292,148 cells against the
planned 208,000, and 222,051 after synthesis. The planned size is corrected
to these counts. Hold buffers are the largest inserted kind. Of them, 4,921
in the slice and 3,540 in T19's top lead only to scan inputs, on the direct
hops from one flop's output to the next flop's scan input.

``REPLY_DEPTH`` moves the slice size most. One slot is 9 x 128 = 1,152 flops,
about 420 um2 of flops and 500 um2 with its gating and read mux. In the fixed
core of 18,851 um2, one slot moves the utilization by 500 / 18,851 = 2.7
points. The flow's first synthesis gave 27,928 cells a slice at depth 6, of
which each slot took about 3,400 with its share of the beat mux, and 24,653 at
depth 5. Depth 5 comes nearest 24,000, so it was chosen, and the placed slice
then read 52.4% utilization before the clock tree and repair.

12 Changes from the plan
========================

The design review's findings R1 to R8 are taken into the plan. The changes
below come from the second design review and from settling the plan's open
points. The review table is in the Remote Node Server Design Review.

=====  =========================================================================
Item   Change
=====  =========================================================================
C1     ``rep_pending`` is a one-cycle pulse per ready packet, and the top queues
       packet lengths per slice. The top captures the pulse before its arbiter
       uses it, so the latency is 11 edges instead of 10.
C2     ``pwr_off_ack`` resets low and is high only in OFF while ``pwr_off_req``
       is high.
C3     Loads and requests never overlap. Loads wait for ``serve_enable`` low
       and every slice idle, and requests wait for the load path to be empty.
C4     A core reset in mid-packet cuts the packet. The reply network restarts
       its framing on ``rst_n`` and ends the cut packet as aborted, which is an
       integration rule.
C5     The ring-to-core transfer runs continuously, and the core copy is valid
       only after its second capture since the core reset.
Entry  The table entry is freed when beat 0 is loaded. The closed entry of the
       plan lives on as the packet in the reply path, and its mask travels with
       it.
Data   A slice drives ``rep_data`` and ``rep_mask`` to zero while ``rep_valid``
       is low, so the merge is an OR of the capture registers.
=====  =========================================================================
