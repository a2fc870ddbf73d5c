===========================================
Remote Node Server Interface Specification
===========================================

:Design: ``rns_top`` and ``rns_slice``
:RTL state: before RTL freeze

1 Transfer rules
================

Requests, replies and tree loads use valid/ready ports on ``core_clk``. A
transfer takes place on a rising edge at which valid and ready are both high.
Valid never depends on ready, and data is meaningful only with valid. A sender
may change or withdraw a word that has not been transferred. The top drives
every ready and valid from a register. Once ``rep_valid`` is high, it stays high
and ``rep_data`` and ``rep_mask`` stay unchanged until the beat is transferred.

Inside the top, requests and loads reach a slice on credits, and reply beats
leave a slice on grants (Remote Node Server Specification, section 6). The
formats of requests, records and reply beats are given in section 2 of that
document.

Every top input is driven by ``BUFx4_ASAP7_75t_R`` and every top output drives
5 fF, a gate input and about 25 um of wire at 0.17 fF/um. Every slice input is
driven by ``BUFx4_ASAP7_75t_R`` and every slice output drives 3 fF, the clamp
beside the pins. A budget in the tables below is the external delay. An input
arrives that long after the clock edge, and an output is needed that long
before the next edge.

2 Ports of rns_top
==================

The ports of ``rns_top`` are listed below in header order. A reset value is the
value while the logic behind the port is in reset.

=================  ===  =====  =========  =========  =====  =========================================
Port               Dir  Width  Clock      Budget     Reset  Meaning
=================  ===  =====  =========  =========  =====  =========================================
``core_clk``       in   1      n/a        n/a        n/a    core clock, north centre
``rst_n``          in   1      async      n/a        n/a    core reset, active low
``ring_clk``       in   1      n/a        n/a        n/a    ring clock
``ring_rst_n``     in   1      ring_clk   5 ns       n/a    ring reset, active low, synchronous
``req0_valid``     in   1      core_clk   560 ps     n/a    request offered on port 0
``req0_ready``     out  1      core_clk   625 ps     0      port 0 accepts a request
``req0_data``      in   64     core_clk   560 ps     n/a    request word
``req1_valid``     in   1      core_clk   560 ps     n/a    request offered on port 1
``req1_ready``     out  1      core_clk   625 ps     0      port 1 accepts a request
``req1_data``      in   64     core_clk   560 ps     n/a    request word
``rep_valid``      out  1      core_clk   625 ps     0      a reply beat is offered
``rep_ready``      in   1      core_clk   560 ps     n/a    the reply network takes the beat
``rep_data``       out  256    core_clk   625 ps     0      beat data
``rep_mask``       out  16     core_clk   625 ps     0      destination mask, bit p for peer p
``load_valid``     in   1      core_clk   500 ps     n/a    a record is offered
``load_ready``     out  1      core_clk   625 ps     0      the top accepts a record
``load_addr``      in   13     core_clk   500 ps     n/a    {slice[2:0], index[9:0]}
``load_data``      in   128    core_clk   500 ps     n/a    record
``pwr_off_req``    in   1      core_clk   500 ps     n/a    the board asks to switch the slices off
``pwr_off_ack``    out  1      core_clk   625 ps     0      the slices may be switched off
``ring_in``        in   1      ring_clk   5 ns       n/a    ring data in
``ring_out``       out  1      ring_clk   5 ns       0      ring data out, bit 0 of the segment
``ring_shift``     in   1      ring_clk   5 ns       n/a    ring command, section 7
``ring_update``    in   1      ring_clk   5 ns       n/a    ring command, section 7
``scan_en``        in   1      n/a        static     n/a    scan shift enable
``scan_in``        in   9      shift      5 ns       n/a    chains 0 to 8
``scan_out``       out  9      shift      5 ns       n/a    chains 0 to 8, 0 in the RTL
=================  ===  =====  =========  =========  =====  =========================================

``scan_in[7:0]`` and ``scan_out[7:0]`` are timed on ``core_clk`` and bit 8 on
``ring_clk``, in ``shift`` only. ``scan_en`` is held constant in each mode.

3 Ports of rns_slice
====================

The slice ports are listed below in header order. Every one is on
``core_clk`` with 375 ps inside the slice and 875 ps in the top, except the
static ones and ``scan_*``. The slice parameter ``REPLY_DEPTH`` is 5 and is
never overridden.

===============  ===  =====  =====  ==============================================
Port             Dir  Width  Reset  Meaning
===============  ===  =====  =====  ==============================================
``core_clk``     in   1      n/a    clock
``rst``          in   1      n/a    synchronous reset, active high, from the sequencer
``req_valid``    in   1      n/a    a request on a credit
``req_data``     in   14     n/a    {peer[3:0], index[9:0]}
``req_credit``   out  1      0      one pulse per request popped from the FIFO
``load_valid``   in   1      n/a    a record write on a credit
``load_index``   in   10     n/a    record index
``load_data``    in   128    n/a    record
``load_credit``  out  1      0      one pulse per record written to its bank
``rep_pending``  out  1      0      one pulse per packet that becomes ready
``rep_single``   out  1      0      with the pulse, 1 for a one-beat packet
``rep_grant``    in   1      n/a    load the next beat on the next edge
``rep_valid``    out  1      0      a beat is in the output register
``rep_data``     out  256    0      beat data, zero while ``rep_valid`` is low
``rep_mask``     out  16     0      beat mask, zero while ``rep_valid`` is low
``idle``         out  1      1      nothing is held in the slice
``cfg_chip``     in   11     n/a    chip number for the header, changes only while
                                      the slice is idle and is sent no request
``cfg_slice``    in   3      n/a    static, tied per instance (0 to 7)
``scan_en``      in   1      n/a    scan enable and clock-gate test enable
``scan_in``      in   8      n/a    chain inputs
``scan_out``     out  8      0      chain outputs, tied to 0 in the RTL
===============  ===  =====  =====  ==============================================

A slice is idle when its FIFOs, table, reply slots, child-read queue and output
register are all empty. Every slice output reaches the top through a clamp,
which forces it to 0 while ``iso_n`` is low.

4 Request service
=================

4.1 Acceptance
--------------

``req0_ready`` and ``req1_ready`` can be high only while all of the following
hold:

* the core copy of ``serve_enable`` is valid and set (section 7),
* the chip number that the slices put in the headers equals the core copy of
  ``chip_id`` (section 4.2),
* the power sequencer is in RUN and no power-down is pending (section 9),
* every load credit is back and the load path is empty,
* the port's skid register has room.

The readies are registers loaded from the value that the copy takes on the
same edge, so no request is transferred after the edge at which the copy
clears ``serve_enable`` or changes ``chip_id``. A request transferred on that
edge was accepted under the copy before it.

Each port takes at most one request per cycle, and the two ports together
deliver at most one request per cycle to any one slice.

4.2 Replies
-----------

A request whose chip field equals ``chip_id`` is answered by a packet for its
node, whose mask has the peer's bit set and whose beat 0 is transferred after
the request. The header carries the pointer with the chip field equal to the
``chip_id`` under which the request was accepted. The top keeps this number for
the slices and moves it to a new core copy of ``chip_id`` only while no request
is held in the top or in a slice, and no request is accepted until it has
moved. Requests accepted under two chip numbers therefore never share a packet,
and a change of ``chip_id`` or a ring reset leaves the pointers of the requests
already accepted as they were asked for. Beat 0 carries the node record and
beats 1 to 4 the child group that its ``first_child`` names, as loaded. A leaf
gets beat 0 only.

Several requests of one peer for one node can share one packet. For peer p and
node N, the k-th packet for N with bit p leaves after the k-th request of p for
N was transferred. When traffic stops, every request has been followed by a
packet for its node with its peer's bit. The beats of one packet are transferred
in order, and no beat of another packet comes between them, although
``rep_valid`` can be low between them. Packets of one slice leave in the order
in which their table entries were allocated. The uncontended latency is given
in section 5 of the Remote Node Server Specification.

4.3 Requests that meet
----------------------

The table below gives the outcome wherever requests meet on one node or one
resource.

===========================================  ==================================================
Case                                         Outcome
===========================================  ==================================================
Requests for one node from several peers     The later ones merge into the open entry. One
while its entry is open                      packet carries all their bits.
A lookup in the cycle in which the slice     Counts as a miss. A new entry is allocated and a
sees the grant for beat 0 of the open        second packet is sent. The first packet's mask
entry (design review R1)                     is frozen without the new bit.
A repeat from a peer whose bit is set in     Changes nothing. The peer gets one reply for both.
the open entry
A repeat after the entry has closed          Gets its own packet.
Both ports to one slice in one cycle         One goes and the other follows later. The port
                                             that lost the previous conflict for that slice
                                             wins. The order between the ports is free.
Both ports to different slices               Both go in the same cycle.
Requests of one port to one slice            Looked up in arrival order. Across slices and
                                             ports the order is free.
A miss with the table full                   The FIFO head waits for a free entry, and hits
                                             behind it wait too. Credits run out and ready
                                             falls. Nothing is lost.
An entry with no free reply slot             Waits, and keeps merging, until a slot frees.
``rep_ready`` low                            Grants stop when the output FIFO is full. The
                                             slices then fill their slots, tables and FIFOs,
                                             and the request readies fall. Nothing is lost.
Packets of several slices ready at once      Whole packets. The next packet starts at the
                                             lowest waiting slice above the one last
                                             started, wrapping round, so a slice with a
                                             ready packet waits for at most one packet of
                                             each other slice. Which slice starts is free.
Chip field not equal to ``chip_id``          Accepted and discarded without a reply.
                                             ``foreign_seen`` is set. The field is
                                             compared on the edge the request is
                                             accepted at its port, with the chip number
                                             of section 4.2.
A request for a node with a load pending     Cannot happen. Loads and requests never overlap
                                             (design review C3).
Reserved bits 63 to 28 of a request          Ignored.
===========================================  ==================================================

5 Tree load
===========

``load_addr`` names slice ``load_addr[12:10]`` and record ``load_addr[9:0]``.
``load_ready`` can be high only while all of the following hold:

* the core copy of ``serve_enable`` is 0, as it is from a core reset until a
  transfer delivers a 1,
* the sequencer is in RUN and no power-down is pending,
* every request credit is back, and the request path, the capture registers and
  the output FIFO are empty,
* every slice's ``idle`` has read high on 4 consecutive edges,
* the load skid register has room.

``load_ready`` is a register loaded from the value that the copy takes on the
same edge, so no record is transferred after the edge at which the copy sets
``serve_enable``, and ``load_ready`` is never high in the same cycle as a
request ready.

Records are then taken at one per cycle, to any mix of slices. Records for one
slice are written in the order transferred, so the last write to an address
wins. The order of writes to different slices is free and cannot be seen,
because no request is served during a load. Requests are accepted again only
once every record has been written (section 4.1).

6 Reload sequence
=================

Software reloads the tree between time steps, and after every power-up, in the
order below.

1. Write ``serve_enable`` = 0 with ``chip_id`` unchanged, and read ``serving``
   until it is 0.
2. Send the records on ``load_``. ``load_ready`` rises once the requests in
   flight have been answered.
3. Write ``serve_enable`` = 1 after the last record is transferred. Requests are
   accepted once the last record has reached its bank and the new value has
   reached the core, which ``serving`` = 1 shows.

``chip_id`` is changed only while ``serve_enable`` is 0, or by the write that
sets ``serve_enable`` to 1. Both fields reach the core copy in one transfer, so
every request accepted after that write is compared with the new ``chip_id``.
After a change of ``chip_id`` requests are accepted once the packets for the
requests accepted under the old one have left the slices (section 4.2).

7 Configuration ring
====================

7.1 Commands
------------

The ring segment is a 24-bit shift register (``sreg``) on ``ring_clk``. On
each rising edge it takes one of the commands below.

===============  ================  =======  ==================================================
``ring_shift``   ``ring_update``   Command  Action on the edge
===============  ================  =======  ==================================================
1                0                 shift    ``sreg`` <= {``ring_in``, ``sreg[23:1]``}
0                1                 update   every read-write field takes its ``sreg`` bits
1                1                 capture  ``sreg`` <= the read value of every field
0                0                 hold     nothing changes
===============  ================  =======  ==================================================

``ring_out`` is the register ``sreg[0]``. In a chip ring with other segments,
their bits are shifted along with these 24.

7.2 Register map
----------------

The fields of the segment are given below. The offset is the bit in ``sreg``,
and offset 0 leaves first at ``ring_out``.

======  =====  ================  =====  ======  =====================================================
Offset  Width  Name              Reset  Access  Function
======  =====  ================  =====  ======  =====================================================
0       1      ``serve_enable``  0      RW      requests are accepted only while set
11:1    11     ``chip_id``       0      RW      chip number of the local pointers, header chip field
15:12   4      reserved          0      RO      reads 0
16      1      ``slices_up``     0      RO      the sequencer is in RUN
17      1      ``serving``       0      RO      the core copy is valid, ``serve_enable`` is set in
                                                it and the slices are up
18      1      ``foreign_seen``  0      RO      sticky, a request for another chip was discarded,
                                                cleared by a core reset and while the core copy of
                                                ``serve_enable`` is 0
23:19   5      reserved          0      RO      reads 0
======  =====  ================  =====  ======  =====================================================

A read of an RW field returns its shadow. The status bits pass through a
two-flop synchronizer, so a capture shows the core state of up to 3
``ring_clk`` edges earlier. ``ring_rst_n`` clears that synchronizer, so a
capture on either of the two ``ring_clk`` edges after the reset edge reads
``slices_up``, ``serving`` and ``foreign_seen`` as 0, whatever the core holds.

7.3 Access sequences
--------------------

A write of the segment takes the steps below.

1. Shift 24 times, presenting bit 0 of the new word on ``ring_in`` first and
   bit 23 last.
2. Update once. Bits shifted into RO and reserved positions are ignored.

A read takes the steps below.

1. Capture once. ``ring_out`` then shows bit 0.
2. Sample ``ring_out`` before each of 23 shifts and once after the last.
   Sample i, counted from 0, is bit i.

A read without an update changes no field. A read-modify-write captures,
shifts 24 times with the new word on ``ring_in`` while the old word leaves on
``ring_out``, and then updates.

7.4 Transfer to the core
------------------------

The shadows reach the core through a four-phase handshake that runs without
pause. The ring loads a transfer register from the shadows and raises its
request, the core captures the register and raises its acknowledge, and both
are then lowered. Each side needs at most 4 of its own edges to answer (3 to
synchronize and 1 to act), so one round takes at most 8 ``ring_clk`` and 8
``core_clk`` cycles, 80 + 10 = 90 ns. An update therefore reaches the core
within 2 rounds (180 ns). The core captures within 5 ns of the ring's request,
before the next ``ring_clk`` edge, so a ring reset can never change the
transfer register during a capture.

8 Resets
========

8.1 Reset lengths
-----------------

The resets, their minimum lengths and what they clear are given below.

==============  ===============  ========================================================
Reset           Minimum          Clears
==============  ===============  ========================================================
``rst_n``       5 ``core_clk``   every top ``core_clk`` register, that is the skid
                cycles           registers, route and credit counters, capture
                                 registers, length queues, arbiter, output FIFO, the
                                 core side of the ring transfer and its copy, and
                                 ``foreign_seen``. The sequencer goes to OFF, which
                                 resets and clamps the slices.
``ring_rst_n``  1 ``ring_clk``   every ``ring_clk`` register, that is ``sreg``, the
                cycle            shadows, the transfer register and request, and the
                                 synchronizers of the acknowledge and the status bits
slice ``rst``   1 ``core_clk``   every slice register, one edge after ``rst`` because
                cycle            the slice registers it at the pin. The sequencer
                                 holds it for 18 cycles.
==============  ===============  ========================================================

``rst_n`` is asynchronous and enters through a three-flop synchronizer. The
first flop takes the fall on the first or, within its setup and hold window,
the second edge after it, so the internal reset takes effect on the 4th or 5th
edge after ``rst_n`` falls and ends 4 or 5 edges after it rises. The readies,
``load_ready`` and ``rep_valid`` are registers with a synchronous reset and
are low from the edge at which the reset takes effect. The minimum of 5
cycles keeps ``rst_n`` low until that edge, so every port is closed before
``rst_n`` rises. The slices need nothing more from ``rst_n``, because the
sequencer holds them in reset from OFF.

``ring_rst_n`` is a synchronous input with the 5 ns budget of the ring ports.
Low at one rising edge, it resets every ``ring_clk`` register on that edge.
It has no synchronizer, so a command in the first ``ring_clk`` cycle after it
rises is taken (design review R5).

The slice's ``rst`` comes from a register in the sequencer and goes straight
to the synchronous reset of every slice register, so one edge clears the
slice. The sequencer holds ``rst`` for 16 cycles with the clamps on,
and for 2 more with the clamps off, so that the top's capture registers hold
the slice's reset values before it runs.

8.2 Behaviour
-------------

No port accepts a transfer while the logic behind it is in reset. Every ready,
``rep_valid`` and ``pwr_off_ack`` is low, and a slice in reset gets no request
or load because its credits are held at full and its outputs are clamped. While
``ring_rst_n`` is low the ring ignores every command.

From the fall of ``rst_n`` until the reset takes effect the ports work as
before. Requests transferred on these edges are dropped with the others. A
record transferred on them and not yet written to its bank when the reset takes
effect may be written or dropped, and every other record keeps its value, so a
load cut by a core reset is sent again. Reply beats transferred on them
continue the packet in progress (section 10).

A reset of ``rst_n`` alone drops every request and packet in the top and the
slices. A packet that was partly sent is cut (section 10). The ring keeps its
shadows. The core copy of the shadows counts as valid only after its second
capture since the reset, so that it reflects the shadows as they are after the
reset. The SRAM contents are kept. With ``serve_enable`` still set, requests are
accepted again once the sequencer has passed UP_HOLD and UP_UNCLAMP into RUN
and the copy is valid, within 3 rounds (270 ns) of the end of the reset. A
request offered in the first cycle after ``rst_n`` rises waits until then.

A reset of ``ring_rst_n`` alone returns every field to its reset value. The
core keeps serving with its copy until the next round delivers the reset
values, within 2 rounds of the end of the reset. From then on ``serve_enable``
is 0 in the core and requests are refused.

With both resets together, or after power-on from any state, both domains reach
their reset states, and requests are accepted only after software has loaded
the tree and set ``serve_enable``. SRAM contents are unknown after power-up.

9 Power-down and power-up
=========================

The sequencer states are given below. The reset state is OFF.

=============  ========  ===========  ==================================================
State          Clamps    Slice reset  Leaves
=============  ========  ===========  ==================================================
OFF            on        on           to UP_HOLD on ``pwr_off_req`` sampled low
UP_HOLD        on        on           to UP_UNCLAMP after 16 cycles, to OFF on
                                      ``pwr_off_req`` high
UP_UNCLAMP     off       on           to RUN after 2 cycles, to OFF on ``pwr_off_req``
                                      high
RUN            off       off          to DRAIN on ``pwr_off_req`` high
DRAIN          off       off          to CLAMP when drained
CLAMP          on        off          to OFF after 1 cycle
=============  ========  ===========  ==================================================

The credit counters restart at full on entry to RUN. In DRAIN every ready is
low, and the sequencer waits until the skid, route and capture registers and
the output FIFO are empty, every credit counter is full, and every slice's
captured ``idle`` has read high on 4 consecutive edges. Draining needs
``rep_ready``. A drain once started runs to OFF even if ``pwr_off_req`` falls,
and the sequencer then powers up again at once.

``pwr_off_ack`` is set on an edge at which ``pwr_off_req`` is sampled high and
the sequencer is in OFF after the edge, and cleared on every other edge and by
reset (design review C2). The board switches ``VDDS`` off only while
``pwr_off_ack`` is high, and has it back and stable before it lowers
``pwr_off_req``.

A power-down takes the steps below.

1. Software clears ``serve_enable`` (section 6, step 1).
2. The board raises ``pwr_off_req``.
3. The top drains, clamps, resets the slices and raises ``pwr_off_ack``.
4. The board switches ``VDDS`` off.

A power-up takes the steps below.

1. The board switches ``VDDS`` on and waits until it is stable.
2. The board lowers ``pwr_off_req``, and ``pwr_off_ack`` falls on the next
   edge.
3. The sequencer passes UP_HOLD and UP_UNCLAMP into RUN, 18 cycles, and
   ``slices_up`` reads 1.
4. Software reloads the tree and sets ``serve_enable`` (section 6).

10 Core reset in mid-packet
===========================

A core reset cuts a packet whose beats have partly left. The remaining beats
are never sent, and the requests that the top held are dropped, so the peers
send them again. Beats can still be transferred on the first 4 edges after
``rst_n`` falls, and on the 5th when the synchronizer takes the fall late.
They continue the packet in progress. ``rep_valid`` is then low until the
reset ends. The reply network must restart its framing when ``rst_n`` rises.
It ends the cut packet as aborted, and it takes the next beat with
``rep_valid`` as beat 0 of a new packet (design review C4).
