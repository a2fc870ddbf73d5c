==================================
S3: Slice Placement at Depth Five
==================================

S3 is the CI run of commit d6f6f54 from a clean clone, with ``REPLY_DEPTH``
set to 5 from the cell count of S2 and the sequencer's reset registered at the
slice pin. The slice flow took 711 s on 8 threads, and the whole CI run 990 s.

Results
=======

The table compares S3 with S2.

==========================  ==========  ==========
Figure                      S2          S3
==========================  ==========  ==========
``REPLY_DEPTH``             6           5
Cells after synthesis       27,928      24,653
Cells after placement       27,766      24,577
Flops (all ``SDFHx1``)      8,600       7,422
Scan chains                 8 x 1,075   8 x 927 or 928
Cell area (um2)             4,752       4,180
Utilization                 55.5%       52.4%
SLVT share                  13.2%       15.3%
WNS, func, SS (ps)          -10.1       +31.8
TNS, func, SS (ps)          -152        0
WNS, shift (ps)             met         met (+2,657)
==========================  ==========  ==========

The worst path still runs from ``rep_grant`` to ``u_reply_out/rep_data``,
now with 31.8 ps to spare, because the smaller beat mux shortened the grant's
buffer tree. The fix that puts the grant one gate before the data
(commit f6fed17) came after this run.

Cause and fix
=============

Nothing failed. The placement leaves the north-west and north-east corners of
the core empty and packs the logic between and above the banks at the placement
density of 0.62. Routing will show whether the packed region around the reply
buffer congests. The utilization of 52.4% is before the clock tree, timing
repair and hold buffers, which typically add several points; the 56% target is
for the routed slice.

Not run in S3: clock tree, routing, hold, IR drop. ``check_floorplan`` passed
and rejected the rotated-bank case. Early sign-off passed ``sdc``,
``constrained``, ``exceptions`` and the tap rule.
