===============================================
Remote Node Server: Model Checking of Combining
===============================================

1. Models
=========

The combining protocol of the slice is checked with two Murphi models in
``model/murphi``. Both are built at the smallest size at which requests
collide: two peers, two nodes and two combining-table entries. The message
model follows a request from a peer through the top's request route, one
slice's table and reply path and back to the peers as a multicast reply, with
every step an atomic message. The pipeline model follows the same slice edge by
edge, from the request FIFO head through the table, the bank arbiter, the reply
slots and the ready-packet order to the top's per-beat grants.

``make model`` generates each checker with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with four threads. A model fails when the checker
reports an error, a deadlock, a failed liveness property or a cover point that
was never reached, or when it runs longer than five minutes. The checkers and
their logs are written to ``build/model``.

The sizes of both models are given in the following table.

=========================  ==============================  ==============================
Item                       Message model                   Pipeline model
=========================  ==============================  ==============================
Peers                      2 (scalarset)                   2 (scalarset)
Nodes                      2 (scalarset)                   2 (scalarset), leaf or not
Table entries              2 (scalarset)                   2 (scalarset)
Reply slots                none                            1 or 2
Requests per peer          at most 2 outstanding           at most 2 outstanding
Request ports              2, two-entry skid each          not modelled
Request FIFO               4                               4, with credit return
Load path                  skid register and 2-entry FIFO  not modelled
Reply path                 offer queue, top queue,         ready order, pulse, capture,
                           2-packet output queue           length queue, grant register
Start states               1                               8 (slot count, two leaf bits)
State vector               157 bits                        149 bits
=========================  ==============================  ==============================

1.1 Message model
-----------------

A peer sends a request through either port while requests are accepted. The
top moves the head of a port into the slice FIFO while the FIFO has room. The
FIFO head either merges into the open entry of its node or allocates a free
entry. An entry reads its node, which offers the packet to the top. The top
grants offered packets in order while its output queue has room, and the grant
copies the entry's mask into the packet and closes the entry. A closed entry
matches no lookup and is freed in a later step. The output queue sends each
packet to every peer in its mask. Software sets and clears ``serve_enable``,
and a loader writes a new record version while loads are accepted.

Every agent checks the messages it receives. A grant with no offered packet, a
reply for a node that the peer has not requested, a request that reaches the
table while a load is in flight and a load that reaches the bank while the
slice holds a request are all errors.

1.2 Pipeline model
------------------

One rule is one ``core_clk`` edge. Its inputs are whether a request from a
given peer for a given node is written into the FIFO and whether the top may
grant in that cycle. Every stage decides from the registers as they stand
before the edge. The model contains:

- the request FIFO and its credit pulse, with a request sent only while the
  top holds a credit,
- the table lookup, merge and allocate, with the entry whose beat 0 grant is
  seen treated as a miss,
- node reads oldest first, each needing a free reply slot,
- the record write, the child-group queue, and child rows 0 and 1 on two
  consecutive all-bank cycles with priority over node reads,
- the ``rep_pending`` pulse and ``rep_single`` for each packet, from the record
  of a leaf or from the row 0 grant of a five-beat packet,
- the top's capture register, length queue with bypass, and packet arbiter
  issuing one beat per granted cycle,
- the output register loading one beat per grant, the mask copy and entry free
  at beat 0, and the slot free at the last beat.

Each beat is checked against the reply slot. Beat 0 needs the node record,
beats 1 and 2 need child row 0 written, and beats 3 and 4 need row 1 written.

2. Checks
=========

A request is attached to exactly one table entry, either by allocating it or by
merging into the open entry of its node. Each entry gives exactly one packet,
whose mask holds exactly the peers attached to it, and each peer in the mask
receives one copy. That copy answers every request of that peer attached to
the entry. A repeat from a peer that arrives while its first request is still
in the open entry therefore gets no reply of its own, and a repeat that
arrives after the entry closed gets a second reply. Ghost counters of the
requests attached per peer check this exactly.

The properties of both models are listed in the following table.

========================================  =======  ========  ======================================
Property                                  Message  Pipeline  Failing case
========================================  =======  ========  ======================================
Every request accounted for once          yes      yes       request in no place or in two
Mask holds exactly the attached peers     yes      yes       mask bit without a request, or the reverse
One open entry per node                   yes      yes       two entries merging one node
Reply answers a request made              yes      yes       reply with no outstanding request
Reply carries the current record          yes      no        record older than the last load
Loads and requests apart                  yes      no        load meets a request in the slice
Grant finds a ready packet                yes      yes       grant with an empty ready order
Packets leave in offer order              no       yes       top and slice name another slot
Beats of a packet contiguous              no       yes       a second packet part sent
Beat data present                         no       yes       beat loaded before its row was written
One offer per cycle                       no       yes       leaf and row 0 offers on one edge
Top length queue within the slots         no       yes       queue overflow
Outstanding requests can complete         yes      yes       liveness, from every reachable state
Deadlock                                  yes      yes       no rule leaves the state
========================================  =======  ========  ======================================

In the pipeline model the entry that closes on an edge is freed on the same
edge that allocates its successor, so the model also checks the stronger rule
that two valid entries never hold one node.

The liveness property requires that from every reachable state a state with no
outstanding request and every reply slot empty can be reached. The environment
can always grant and stop sending, so this shows that the outstanding requests
complete whenever the top grants. Note that in the message model software can
always toggle ``serve_enable``, so the deadlock check cannot fire there and the
liveness property carries that check alone.

Cover points guard against a check that holds only because a case never
occurs. Every cover point in the following table must be reached, or the run
fails.

========================================  =======  ========
Cover point                               Message  Pipeline
========================================  =======  ========
Repeat from a peer already in the mask    yes      yes
One reply answers a repeat                yes      yes
Miss beside the closing entry of a node   yes      yes
Miss waits on a full table                yes      yes
Closing-cycle lookup meets a full table   no       yes
Merge after the node read                 no       yes
Entry waits for a reply slot              no       yes
Node read held by a child read            no       yes
Grant withheld inside a packet            no       yes
Grant from the capture register           no       yes
Two packets queued in the top             no       yes
Reply to both peers                       yes      no
Reply after a reload                      yes      no
========================================  =======  ========

3. Decisions
============

The following points are not settled by the combining rules of the
specification and were fixed while the models were written. The RTL must
follow them, or the pipeline model must be changed and run again.

- The closing entry is the entry of the packet at the head of the ready order
  when the grant register is high and that packet has loaded no beat yet. The
  slice knows this without further information from the top.
- The mask copied at beat 0 is the value held before the edge. A merge that
  completes on that edge would be lost, which is why the lookup in that cycle
  must miss.
- The entry freed on an edge cannot be allocated on the same edge. A table with
  both entries valid is full even when one of them is closing, so a miss in the
  closing cycle of the other entry waits one cycle.
- A reply slot released on an edge can be reserved by a node read on the next
  edge.
- A leaf offer and a five-beat offer never fall on the same edge, because node
  reads wait while a child read is queued. The pipeline model treats two offers
  on one edge as an error rather than choosing an order, and the case is never
  reached.
- The top's length queue holds at most one length per reply slot, counting the
  capture register, so a depth equal to ``REPLY_DEPTH`` cannot overflow.
- In the message model the grant copies the mask and closes the entry as one
  step, and the closed entry is freed later. The closing state can therefore
  last longer than the one cycle of the RTL, which only adds behaviour.
- In the message model the record is compared with the stored version when the
  reply leaves the ``rep`` port. Loads are accepted only while that port and
  everything behind it is empty, so a later load cannot make a correct reply
  look stale.
- Peers may send at any time within their window, including while their own
  reply is still on the reply path. The pipeline model counts a reply when
  beat 0 is loaded.

4. Results
==========

Both models pass with no error, deadlock, liveness failure or unreached cover
point. The figures in the following table were measured with four checker
threads, and the times are the checker's own report over four runs.

==================  ============  =============  ==============
Model               States        Rules fired    Check time
==================  ============  =============  ==============
``rns_messages``    1,277,654     6,636,688      46 s to 56 s
``rns_pipeline``    34,545        165,318        3 s to 4 s
==================  ============  =============  ==============

Most of the message model's time is spent on the liveness proof. A complete
``make model`` from a clean build takes 65 s, including generation and
compilation of both checkers.

No counterexample was found against the protocol as specified. The decisions
of section 3 match the table full condition, slot release, closing test and
offer order of the present slice RTL.

5. Counterexamples
==================

The checks were shown to fail on copies of the models with one rule broken.
These copies are not kept in the repository.

5.1 Lookup merging into the closing entry
-----------------------------------------

In a copy of the pipeline model the lookup matched the closing entry too, which
is the fault of design review case R1. The checker stopped after 1,718 states
with the invariant ``every request accounted for once`` failed. The trace, with
edges counted from the first FIFO write, is given in the following table.

======  =====================================================================
Edge    Event
======  =====================================================================
1       peer 1 request for node 1 written into the FIFO
2       lookup misses, entry 1 allocated with mask {peer 1}
3       node read granted, slot 0 reserved
4       record written, the node is a leaf
5       ``rep_pending`` pulse, packet in the ready order
6       top captures the pulse
7       top grants beat 0 from the capture register, peer 0 request for node 1 written into the FIFO
8       lookup of peer 0 hits entry 1 while its beat 0 loads, mask {peer 1} copied, entry freed, peer 0 bit lost
======  =====================================================================

Peer 0 then has an outstanding request that no entry or FIFO holds, and it
never gets a reply. With the rule as specified the lookup on edge 8 misses,
allocates entry 0 and peer 0 is served by a second packet. The same window
opens six cycles after the first request for a five-beat node, because its
pulse is also set on edge 5.

This case is covered by the ``collide`` bench run, in which the second peer
requests the same node at every offset from 1 to 10 cycles after the first.
The offset of 6 cycles hits the closing cycle of an uncontended slice, and the
run must see exactly one reply for each peer.

5.2 Message model
-----------------

A copy of the message model whose lookup matched closed entries failed the same
invariant after a peer merged into an entry whose mask had already been copied
by its grant. A second copy accepted loads without waiting for the table and
reply path to empty, with the slice's own load check removed. A record was
loaded between the node read and the reply, and the checker reported
``reply carries a stale record``. This is the case behind the rule that loads
and requests never overlap, and it is covered by the ``load`` bench run, which
offers a load while the slices serve and checks that it waits.

6. What the Models Leave Out
============================

The models cover the combining protocol of one slice. The following items are
left out, and the reason for each is given.

- More than one slice. Slices share nothing but the top's packet arbiter, whose
  grants to other slices appear in the pipeline model as cycles without a
  grant.
- The output FIFO and ``rep_ready``. The top may withhold any grant, which
  includes every stall that they cause.
- Request and load credits in the message model, where the FIFO room stands in
  for the credit. The pipeline model keeps the request credit loop.
- Loads in the pipeline model. Loads and requests never overlap, so no load
  takes a bank cycle while entries are open, and the load starvation rule
  cannot act on a node read. The message model checks the exclusion itself.
- The two-port route arbitration and the discard of requests for another chip.
  The message model moves either port in any order, which includes the
  alternating winner, and a discarded request never reaches the table.
- Record contents other than the version and the leaf flag, the header and the
  mask on beats 1 to 4, which are datapath and are checked by the testbench.
- Power sequencing, the configuration ring, clamps and resets, which do not
  touch the table while requests are served.
- Sixteen peers, sixteen entries and six reply slots. Two of each are the
  smallest sizes at which requests meet on a node, on a full table and on a
  busy slot. The argument that a leaf offer and a row 0 offer never share an
  edge does not depend on the slot count, but the model shows it only for one
  and two slots.
