===================================
S1 and S2: First Placement of Slice
===================================

The first full-size slice (``REPLY_DEPTH`` 6) was synthesized at SS, swapped to
``SDFHx1`` scan flops, floorplanned on the 140 x 140 um outline and placed on
8 threads in 865 s. Synthesis gave 27,928 cells, of which the reply buffer
holds 14,154 (2,360 a slot).

Cause and fix
=============

S1 closed at WNS -57.7 ps and TNS -163 ns. Almost every failing endpoint was
an ``SE`` pin: the flow's SDC timed ``scan_en`` at the functional period, so
repair built a tree to 8,600 scan enables within 1.25 ns. ``scan_en`` is
constant in ``func`` and switches only in ``shift``, so the flow's SDC now
gives it the shift budget with a multicycle of 8. Sign-off's modes hold it by
case analysis.

S2 closed at WNS -10.1 ps and TNS -152 ps. Every remaining violation starts at
the ``rep_grant`` input (875 ps outside, 375 ps inside) and ends at a
``u_reply_out/rep_data`` flop::

    875.0  877.3 ^ rep_grant (in)
     39.7  916.9 ^ input178/Y (BUFx2_ASAP7_75t_L)
     ...
     33.5 1201.5 ^ u_reply_out/_10433_/Y (OA21x2_ASAP7_75t_SL)
   1191.5   data required time
    -10.1   slack (VIOLATED)

The grant passes an inverter, an AO31 and a NOR2 decode before its buffer
tree to 272 flops. The RTL is being changed so that the grant meets the data
in one gate after its tree.

Results
=======

The table compares the two runs.

==========================  ==========  ==========
Figure                      S1          S2
==========================  ==========  ==========
WNS, func, SS (ps)          -57.7       -10.1
TNS, func, SS (ps)          -163,000    -152
WNS, shift (ps)             not kept    met
Cells after placement       not kept    27,766
Utilization (cells, taps    not kept    55.5%
and banks over the core)
SLVT share                  not kept    13.2%
==========================  ==========  ==========

``scripts/check_floorplan.tcl`` passed on S2 (utilization, orientation,
keep-outs, pins, layers, eight chains of 1,075 flops) and fails on a copy with
bank 1 turned. Clock tree, routing, hold and IR drop were not run. The report
excerpt is ``rns_slice_place.txt`` and the picture ``rns_slice_place.png``.

After S2 the cell count set ``REPLY_DEPTH`` to 5, which comes nearest the
planned 24,000 cells a slice.
