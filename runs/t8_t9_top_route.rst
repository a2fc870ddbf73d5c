==========================================================
T8 to T10: Scan Tails, One Switched Grid, Region Trees
==========================================================

The build folder of the earlier runs was gone on a new machine, so the slice
was rebuilt first (run S12, below) and the top after it. T8 started from
commit 959e5b8 and was stopped during its global-route repair; T9 took
T8's placement (the same synthesis, floorplan and placement files, copied
into a build folder of its own) and ran from the clock tree with the flow
of commit df3b9bf, which changes only the clock tree balance script; it
did not reach detailed routing. T10 ran from synthesis with the fixes of
both and, from its clock tree on, with register trees built by region.

S12: the slice again
====================

``make -C flow slice-eco`` rebuilt the slice from its sources in about 90
minutes (detailed routing 0 violations, 26 threshold-voltage swaps, the
same as S11's). ``signoff run signoff/rns_slice.toml -j 6`` in full:
**SIGNOFF PASS**, 28 checks passed, setup +3.7 ps, hold +3.9 ps
(``rns_slice_signoff_s12.txt``). Since the slice's run reads the same RTL
files as the top's, this also brings the top's levels check up to date.

Changes against T7
==================

- Scan chains (``flow/scripts/global_place_top.tcl``). Chains 0 to 7 now
  run from ``scan_in[k]`` through the eight slices, as the RTL has them, and
  then through the top's own flops to ``scan_out[k]``. Each chain's last
  flop is the top flop nearest its port that is not a synchronizer; the
  rest of the serpentine is cut into eight bands, each run from the end
  nearer ``u_slice7``'s clamp. The port buffer that the flow put in before
  global placement goes, and a BUFx4 at the last flop drives the port. T7
  hung the top's flops ahead of ``u_slice0``, which rewired
  ``u_slice0/scan_in``: the rtl and equiv checks can take rewiring at top
  ports only. ``scan_in[8]``, unused in the RTL, gets a port buffer (T7's
  ``port_buffers`` miss). The specification's scan section gives the new
  order and its reason.
- Switched grid (``flow/rns_top/pdn_join.tcl``). The core grid's M9 pieces
  in the channel between the rows, their vias and their pin shapes are
  removed (21 each); they stood in line with the slices' ``VDDS`` straps,
  whose joins across the channel they blocked. With the joins back (21 on
  M9), a ``VDDS`` strap of mesh width on M8 runs along the channel midway
  between its ``VDD`` and ``VSS`` pair, with a via onto each join, so that
  the eight slices share one switched grid: ``check_power_grid -net VDDS``
  on a trial floorplan reported every shape connected (T7: 0 joins, seven
  slices' grids apart).
- Clock delay chains (``flow/scripts/cts_balance_top.tcl``). The delay
  buffers ahead of each slice pin and each capture trunk stand 2.16 um
  apart along the row, alternately east and west, instead of all at one
  spot (T7: eleven BUFx24 at one spot ahead of ``u_slice5``'s captures, the
  worst ``VDD`` drop, 13.4%).
- Repair after global routing keeps 40 ps of hold margin in the top (T7:
  10 ps, +10 ps at global route and -27 ps at sign-off, FF).

T8: BUFx4 delay chains, stopped
===============================

T8 made the delay buffers BUFx4 to draw less current. Its tree balanced at
SS as before (slice pins 345.6 to 371.4 ps, captures 2 to 13 ps after their
targets, nine BUFx4 each), but the hold repair after the tree found 2,570
endpoints and ended at -92.1 ps (from -161.8 ps), against T7's +5.0 ps.
The path report of that database shows why: the last BUFx4 ahead of a
delayed slice pin drives the slice pin and the capture trunk, 31 fF, at 107 ps of
slew, 67 ps of delay at SS against 32 ps at FF, which the register tree
of BUFx24 does not share:

::

    u_slice5_clkdelay_2/Y (BUFx4_ASAP7_75t_L)   cap 31.4 fF  slew 106.7 ps  delay 66.7 ps (SS)
    u_slice5_clkdelay_2/Y (BUFx4_ASAP7_75t_L)   cap 32.4 fF  slew  53.5 ps  delay 32.2 ps (FF)

A trial of the tree alone from T8's placement with BUFx24, still spread,
ended the hold repair at +5.0 ps with 2,270 buffers (2,439 endpoints
before). T8 was stopped in its global-route repair and T9 continued from
that trial's tree. A second trial with the tree builder's
``-distance_between_buffers 40 -balance_levels`` left the register tree's
spread where it was (top registers 656 to 824 ps late at SS, against 659
to 827 ps without) and was not taken further.

The same trial report shows the register tree's own spread: a level-6
buffer of the tree builder stands in the middle vertical channel at
(310.6, 210.1) and drives twelve leaf buffers in the band about 115 um
away; on placement parasitics that leaf net alone takes up to 289 ps. The
register tree spans the band, the channels and the margins, and its late
arrivals at SS run from 659 to 827 ps on T9's tree. This is the cause of the
port-register skew and of most hold repair, and it is not fixed here.

The nine-chain scan shift ran on T8's clock-tree netlist (T9 has the same
placement and stitching) with the routed S12 slice netlist beside it:
``SCAN PASS 9 chains, 63876 flops, 8300 cycles in 1577 s``; with the
clamp of ``u_slice4``'s ``scan_out[2]`` planted as enabled by ``iso_n``
only, chain 2 fails as it should (``SCAN FAIL 1 of 9 chains (2)``).

T9: clock tree
==============

::

    cts_balance_top: slice feeds of 37 buffers from the clock port, 15 macro tree buffers removed
    cts_balance_top: u_slice0 .. u_slice7 clock pins 346.7 to 374.0 ps (latest 353.3 ps, SS, placement parasitics)
    cts_balance_top: 2176 capture flops on their slices' clocks, 241 emptied tree buffers removed
    cts_balance_top: captures -7.7 to +19.9 ps from their targets (699.9 to 745.2 ps), 10 or 11 BUFx24 each
    cts_balance_top: register mean 712.5 ps against target 716.5 ps

Hold after the tree: +5.0 ps with 2,270 buffers (T7: +5.0 ps with 4,008).

T9: global route and its repair
===============================

Global routing ended at no overflow in 12 minutes (M7 4.49% used, M8 0).
repair_design added 2,256 buffers on 1,361 nets and resized 221 cells in
19 minutes (1,486 slew violations found). The setup repair started from
-194.8 ps on ``u_slice3/load_data[83]`` (88 endpoints, all load data into
``u_slice3``, the slice farthest from the load register at the west
margin) and ended at +4.5 ps in the flow's view. The hold repair then found
7,068 endpoints inside its 40 ps margin. It works one endpoint at a time:
after 50 minutes it had worked through 2,210 of them, with the worst,
``u_load_route/head_q[1]/SI`` at -10.7 ps, not moving. At that pace it would
have taken about two more hours before detailed routing could start, so T9
was not routed in this session, and the margin is now 20 ps (commit
d9b031f). T9's repair was left running in its own folder; it does not
enter any result here.

Grid checks on T9's tree database
=================================

On T9's clock-tree database, before routing:

- ``check_power_grid`` finds every shape of ``VDD``, ``VDDS`` and ``VSS``
  connected (T7's sign-off: ``VDDS`` in islands, macros and grid failed).
- The project's IR split (``scripts/ir_split.tcl``, activity 0.2, 1.25
  times the workload, no top SPEF) gives top-cell ``VDD`` 21.1%, ``VSS``
  9.9% and ``VDDS`` 7.3% (slice 1.0%, top pins 6.3%), against 41.2%, 21.7%
  and 8.4% on T5's final netlist; the worst ``VDD`` node is now a capture
  leaf buffer of ``u_slice5`` in the channel, not a delay chain.
- With ``VDD`` straps added on M9 over the slices, midway between the
  slices' pairs and tied to each ``VDD`` strap of M8 that they cross
  (``flow/rns_top/pdn_vdd_feed.tcl``, 24 straps and 72 vias, commit
  61417c2), the same IR split on the same database gives top-cell ``VDD``
  10.3%; ``check_power_grid`` again finds each net in one piece. These
  straps are in the flow from that commit on; a floorplan of it ran
  (``pdn_vdd_feed: 24 VDD straps on M9 over the slices, 72 vias``).

On T10's tree database, with the straps built by the flow and the register
trees by region, the same split gives top-cell ``VDD`` 9.8%, ``VSS`` 9.9%
(slice pins 8.7%) and ``VDDS`` 7.3% (slice pins 6.3%).

These are probes on a placed database with the project's own script, not
sign-off figures, and all three rails stay above the 3% limit; the drop
that the top's grid gives the slices' ``VSS`` and ``VDDS`` pins is now as
large as the top cells' ``VDD`` drop.

T10: register trees by region
=============================

T10 ran synthesis to placement from commit d9b031f (all of the above, with
the ``VDD`` feeds and the 20 ps hold margin) in the main build folder, and
its clock tree from commit 67e41d5, which builds the register tree by region
(``flow/scripts/cts_prepare_top.tcl`` and the register section of
``cts_balance_top.tcl``). Before the tree builder, the top's core_clk
registers in the band (1,887), the channel between the rows (230) and the
west margin (150) each move onto a root buffer of their own at their
centre; the 2,176 capture flops stay out, since they move to their slices'
feeds after the tree. The tree builder then grows a tree under each root.
After the tree, each root hangs on the slice feeds (the band's along the
band, the channel's along the channel, the west margin's along the band and
down the margin) and gets delay buffers until its registers' mean meets the
target.

Two first attempts of T10's tree were stopped and corrected: with the
captures counted in, the channel's tree held 1,318 sinks and arrived 253 ps
after the target; with the roots left on the tree builder's own net, they
came behind two long wires (114 and 96 ps) and ten delay buffers that it had
sized to the slices' view latency, 130 to 190 ps after the target. The
third:

::

    cts_balance_top: region band registers at 295.4 to 729.5 ps against target 731.8 ps with 16 buffers
    cts_balance_top: region row registers at 521.6 to 724.4 ps against target 731.8 ps with 8 buffers
    cts_balance_top: region west registers at 481.0 to 738.7 ps against target 731.8 ps with 10 buffers

.. list-table:: Register tree of T9 and T10 (``clock_report_top.tcl`` on the tree database, placement parasitics)
   :header-rows: 1

   * - Figure
     - T9
     - T10
   * - top registers, late arrival at SS
     - 659 to 827 ps
     - 749 to 822 ps
   * - top registers, late arrival at FF
     - 421 to 562 ps
     - 469 to 535 ps
   * - hold endpoints after the tree, worst
     - 2,439, -152.2 ps
     - 646, -78.6 ps
   * - hold buffers to +5.0 ps
     - 2,270
     - 1,326

Detailed routing of the top now stops after 24 iterations (T7 had 8
violations left from its 14th iteration to its 64th, 90 minutes in all).
T10's global route ended at no overflow in 15 minutes (M7 4.48% used, M8
0). repair_design added 2,228 buffers on 1,336 nets in 27 minutes. The hold
repair then found 4,236 endpoints inside its 20 ps margin, the worst
``u_load_route/credit_q[7]/D`` at -36.1 ps (setup had ended at +10.0 ps
in the flow's view, the load data into ``u_slice3`` last). It works one
endpoint at a time: after 45 minutes, 4,430 iterations, it had brought the
last of them to -0.6 ps and was still running when this record was
written, so T10 has not reached detailed routing either. With T7's 10 ps the
same repair had taken 456 buffers and a few minutes, and T7 reached
sign-off 27 ps short at FF: neither margin both fits the time and survives
routing. A hold ECO on the routed top (buffers, not only the Vt swaps of
``top-eco``) is the step that this calls for; it is not built.

What was not done
=================

- No top of runs T8 to T10 reached detailed routing, so the top has no new
  sign-off run: T7's remains the last (``rns_top_signoff_t7.txt``).
  The fixes above are judged by trials and probes only: the stitching by
  the nine-chain shift on T8's tree netlist, the grid by
  ``check_power_grid`` and the IR split, the delay chains by the hold
  repair after the tree.
- Top DRC did not run: the deck checks 422 windows of the top, about five
  hours at four jobs by the pace of an earlier probe (1.3 windows a
  minute).
- The register tree per region (T10) halves the spread on placement
  parasitics; whether the port-register skew meets 62.5 ps at sign-off is
  not known until a routed top is signed off.
- The load path into ``u_slice3`` (-194.8 ps before repair at global route,
  -130.7 ps at T7's sign-off) crosses the top from the west margin in one
  cycle; it is repaired by buffering only.
