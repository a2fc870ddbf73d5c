==================================
S5 and S6: First Slice Clock Trees
==================================

S5 ran the clock tree step on the S3 placement, whose chains were stitched by
location alone. The hold
repair inserted 5,669 buffers and then stopped::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5669 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

with the worst hold still -148 ps, all at scan-in pins such as
``u_reply_buf/slot_row1[601]$_DFF_P_/SI`` (TNS -76 ns), and setup at -35.6 ps.

Cause
=====

Three causes added up, each read off the tree and the hold paths.

* Chain order. Stitching by location alone put 5,726 of 7,414 chain links
  between two different clock groups (15 clock gates and the free tree). The
  flops behind one gate spread over about 63 x 68 um, so neighbours in a chain
  seldom shared a branch, and the capturing flop's clock arrived up to 90.6 ps
  after the launching flop's at the fast corner.
* Clock wire estimate. At the platform's 51 ohm/um the mid-level nets of each
  gated tree were slow: one drove 14 leaf buffers over 44 x 43 um with a 324 ps
  slew, and the latency within one gate group spread over 108 ps. Clocks route
  on M4 and above, where the resistance is about 20 ohm/um.
* Hold margin. Between neighbours with no skew an SI link has about +10 ps of
  hold slack at the fast corner. A margin of 20 ps on top of the SDC's 10 ps
  uncertainty and 5% derates asked a buffer of 7,171 of the 7,422 SI pins.

The four bank clocks arrived within about 20 ps of the register mean, so the
banks were left on the tree.

Fix
===

The chains are stitched by clock gate first, then by location in 10 um strips,
and cut into eight equal chains; the clock wires are estimated with M5's
resistance and capacitance before the tree; clusters are 10 sinks within
20 um; and the hold margin is 5 ps, which covers the few picoseconds that a
slice loses in flat timing. Each change was tried alone on the new placement
with the stock tree at zero margin: the wire estimate took the SI hold from
-119 to -67 ps, the clustering to -55 ps, and the ordered chains left 369 SI
violators instead of about 4,700.

Results
=======

The table compares the two runs.

==================================  ===================  ======================
Figure                              S5                   S6
==================================  ===================  ======================
Chain links between clock groups    5,726                15
Worst link skew, fast (ps)          90.6                 25
Hold endpoints before repair        7,535                1,155
Hold buffers inserted               5,669, stopped       1,370
Worst hold after repair (ps)        -148.1               +5.0
Setup after repair (ps)             -35.6                +1.4
Clock buffers                       not kept             919 (BUFx24), 18 delay
Cells (instances)                   not kept             30,071
Utilization                         54% before repair    55%
Tree step time                      9 min 38 s           3 min 22 s
==================================  ===================  ======================

The longer chain wiring costs 12% of placement wirelength (180.7k to
202.2k um). Latencies at the fast corner were 159 to 206 ps at the free
registers, 181 to 226 ps behind the gates and 197 to 211 ps at the banks.

Open
====

Re-timed in a separate session, 261 input-port endpoints (``scan_in`` and
request and load inputs) read hold down to -6.0 ps, probably because the mean
arrival that the port delays count from moves once the hold buffers are in.
Clock-pin slew at the typical corner (60 ps limit) and port-register skew
(30 ps limit, the free registers span 47 ps at fast) were not checked yet.
Routing had not run.
