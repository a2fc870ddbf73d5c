=========================================
T2: Top Placement after the Timing Fixes
=========================================

T2 placed the top again with the RTL of commit f6fed17, in which the chip
compare and slice decode sit in the request skid registers, ``iso_n`` is one
register a slice and ``rep_grant`` meets the reply data in one gate. The slice
views came from S3. The run used 4 threads, since two other flow runs shared
the machine.

Results
=======

The table compares T2 with T1, both at SS with ideal clocks and before any
timing repair.

==================================  ==========  ==========
Figure                              T1          T2
==================================  ==========  ==========
WNS, func (ps)                      -198.7      -30.8
TNS, func (ps)                      -2,827      -84
Failing endpoints, func             many        3
Worst path into a slice (ps)        -198.7      +205.1 (``u_slice0/scan_in[0]``)
Request bus into a slice (ps)       -198.7      +411.2
WNS, func_off (ps)                  -198.7      -30.8
==================================  ==========  ==========

The three failing endpoints are ``u_reply_merge/rep_data`` bits of the output
FIFO's head register, whose path runs from the FIFO read pointer through the
store's read mux. It is an ordinary path of the top's own logic that timing
repair after the clock tree is expected to meet; no path into or out of a
slice needs another register stage, so the plan's budget holds.

Open
====

Nine pins break the 320 ps slew limit before repair. The paths out of the
slices read negative arrivals through the slice view (about -0.9 ns at a
capture register), which is not explained yet; the views must be written again
from the slice after its clock tree before the top's paths out of the slices
can be trusted. The excerpt is ``rns_top_place.txt`` and the picture
``rns_top_place.png``.
