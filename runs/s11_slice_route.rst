=====================================================
S11: Denser Slice Grid, Leaf Sinks and Vt-Swap ECO
=====================================================

S11 reran the slice from its floorplan with the two fixes that the S10
sign-off called for, and closed its last timing misses with a
threshold-voltage ECO on the routed layout. It is the first layout that
passes ``signoff run signoff/rns_slice.toml`` in full. The flow was built on
branch commits ea1933b (grid and tree) and d4d926b (ECO stage), merged into
main at cdfaf84.

Causes and fixes
================

S10 dropped 0.69% on ``VDD`` against the limit of 0.6%. The worst node was
``clkbuf_0_core_clk``, a BUFx24 at (48.3, 64.8) that shares its rail with a
second BUFx24 leaf at the end of a row beside bank 1. The nearest M5 strap
that reached the rail stood 3.4 um away, because the next one lies in the
bank's halo. The M5 straps now come every 2.7 um instead of 5.4 um, which
costs about 7% more of the M5 tracks.

Three S10 registers saw 167 ps of clock slew against the typical-corner
limit of 60 ps. The tree builder had left them on a level-2 net that also
drove 16 leaf buffers. The balance step now moves every register on such a
branch net to the nearest leaf buffer below it, before its trial route::

    cts_balance: u_reply_out/rep_data\[133\]$_DFF_P_ from clknet_4_5_0_core_clk_regs to clknet_leaf_163_core_clk_regs
    cts_balance: u_reply_out/rep_mask\[12\]$_DFF_P_ from clknet_4_3_0_core_clk_regs to clknet_leaf_152_core_clk_regs
    cts_balance: 2 registers moved from branch nets to leaf buffers

The routed layout then missed sign-off setup by 4.4 ps (``rep_grant`` to
``u_reply_out/rep_data[69]``) and hold by 1.4 ps (a load entry to
``u_bank2/u_ram/wd_in[95]`` at FF), one endpoint each. The new ``slice-eco``
stage (``final_eco.tcl``) reads the routed database with its SPEF, takes
every path within 8 ps of setup or 4 ps of hold from one timing query, and
moves one cell on each path one flavour faster or slower. The flavours share
footprint and pins, so the wires and the extraction stay valid, and the final
report and GDS are written again. It made 26 swaps, for example::

    final_eco: setup -3.9 ps at u_reply_out/rep_data[69]$_DFF_P_/D: u_reply_out/place4339 to BUFx5_ASAP7_75t_SL
    final_eco: hold -13.9 ps at u_bank2/u_ram/wd_in[121]: place3616 to BUFx3_ASAP7_75t_R
    final_eco: 26 cells swapped

Its own hold figures are more pessimistic than sign-off's, because it reads
one SPEF for both corners. OpenSTA in this build stops with a segmentation
fault on ``read_spef -corner`` and on a hold query after a swap, so the
swaps are planned from a single query and judged by the final report and
sign-off.

Results
=======

The figures below compare the S10 and S11 sign-off runs, both
``signoff run signoff/rns_slice.toml`` in full.

.. list-table:: S10 and S11 at sign-off
   :header-rows: 1

   * - Item
     - S10
     - S11
   * - Verdict
     - FAIL (clocks, ir), 25 passed
     - PASS, 27 passed
   * - Setup and hold
     - met, +3.4 ps and +3.1 ps
     - met after 26 swaps (-4.4 ps and -1.4 ps before)
   * - Clock-pin slew at TT
     - 167 ps on 3 of 7,422 pins
     - met
   * - ``VDD`` drop
     - 0.69%
     - 0.26%
   * - ``VSS`` drop
     - within 0.6%
     - 0.45%
   * - Hold buffers (tree step and global route)
     - 4,844 at global route
     - 1,510 and 1,496
   * - Routed standard cells
     - 32,497
     - 32,299
   * - Utilization, SLVT share of cells and area
     - 57.3%, 10.4%, 7.6%
     - 57.3%, 10.4%, 7.6%
   * - Detailed routing
     - 53 minutes, 0 violations
     - 55 minutes, 15 GB, 0 violations

The utilization and SLVT figures are from ``make targets-report`` on the S11
layout. Global routing had no overflow. ``make check-scan`` (8 of 8 chains)
and ``make check-four-state-slice`` pass on the S11 netlist, and each fails
on its planted fault.

What was not checked
====================

The ECO stage was run once on S11 and its output judged by sign-off; a run
with no path within its margins writes nothing, but that case has not been
seen. The top was built on the S10 views (run T4); the S11 views differ in
the clock tree paths (min 300 ps and max 419 ps at SS against 275 and 398),
so the top's tree targets are about 22 ps early against S11.

.. figure:: rns_slice_route.png

   The routed S11 slice, metal layers only.
