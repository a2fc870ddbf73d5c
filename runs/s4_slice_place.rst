=====================================
S4: Slice Placement with the Checks
=====================================

S4 is the CI run of commit 101c4bb from a clean clone. It carries the RTL
timing fixes of f6fed17 and runs the placed checks again after detail
placement. The slice flow took 929 s on 8 threads and the whole CI run 1,249 s,
with two other flow runs sharing the machine.

Cause and fix
=============

Before S4, the placed database of S3 failed ``check_placed`` when it was read
on its own::

    check_placed: FAIL supply: u_reply_out/wire3416/VDD is not on a POWER net
    check_placed: FAIL supply: u_reply_out/wire3416/VSS is not on a GROUND net

Timing repair after global placement adds buffers, and the flow connects their
supply pins only in its final report. The check had run after global
placement, before those buffers existed. ``global_connect`` now runs after
detail placement, and the check runs again there. In S4 both checks passed::

    check_placed: constraints, endpoints, macros and supply pins pass

A planted-fault case (``tests/cases/placed_faults.tcl``) shows the check naming
an unfixed bank that overlaps its neighbour, a cut bank supply pin and an
output without a delay.

Results
=======

The table compares S4 with S3.

==========================  ==========  ==========
Figure                      S3          S4
==========================  ==========  ==========
Cells after placement       24,577      25,058
Cell area (um2)             4,180       4,197
Utilization                 52.4%       52.5%
SLVT share                  15.3%       12.9%
WNS, func, SS (ps)          +31.8       -11.8
TNS, func, SS (ps)          0           -11.8
==========================  ==========  ==========

The one failing endpoint is ``u_reply_out/rep_mask[15]``. Synthesis joined the
grant with the head-valid term in an AND2 that drives 17 mask bits, and an
OA211 follows it::

    875.0  880.7 v rep_grant (in)
     78.0 1117.3 v u_reply_out/_06133_/Y (AND2x2_ASAP7_75t_SL)
     90.2 1207.5 v u_reply_out/_11822_/Y (OA211x2_ASAP7_75t_R)
    -11.8   slack (VIOLATED)

It is within the placement target of -62 ps, and repair after the clock tree
is expected to size the AND2. Clock tree, routing and hold were not run in S4.
