========================================================================
T15: Top with Grouped Register Trees and Low-Power Clock Cells, from CTS
========================================================================

T15 is T14's top flow with the clock tree changes that T14's sign-off
called for (port skew and ``VDD`` drop, both at clock buffers), run from
the tree stage on T14's placed database (synthesis, floorplan and
placement kept their inputs, so the stage stamps reused them) with the
slice views of S12, by ``make -C flow top-eco`` at commit 67e7490. Each
change and the report line behind it:

.. list-table:: Changes for T15
   :header-rows: 1

   * - Change
     - Cause, with the run that showed it
   * - Each region of top registers (band, channel between the rows,
       west margin) is split where its registers leave a gap of more
       than 40 um, and each group gets a root buffer of its own
       (``cts_prepare_top.tcl``): the channel's registers became four
       groups (134, 30, 60 and 4 registers), the band's three (1, 1,886
       and 1).
     - T14's port skew, 74.6 ps at SS against 62.5 ps, at
       ``u_pwr_seq/pwr_off_ack``: the channel's one root stood at the
       centre of its registers (x = 126 um), between a group at x = 0 to
       60 um and groups at 140 to 390 um; the clock ran from the
       channel's middle west past the eastern groups and back, and a leaf
       reached 150 um from its buffer. Probe on T14's tree: the channel's
       registers at 719 to 900 ps at SS.
   * - Registers behind a wire buffer of the tree builder count as
       strays and move to a leaf or get a new one (``cts_balance_top.tcl``).
     - T14: ``pwr_off_ack`` and 3 other registers hung behind
       ``wire12301``, one stage more than the other leaves.
   * - Clock cells: the tree builder's leaves are BUFx6f and its tree
       picks from BUFx6f, BUFx12f and BUFx24 (all BUFx24 before); the
       capture trees' leaves and branches are BUFx6f and their trunks
       BUFx12f; the delay chains (slice pins, captures, regions) are
       BUFx4.
     - T14's sign-off power of the top's ``VDD`` cells: 18.2 mW, of which
       about 8.6 mW in BUFx24 clock buffers (13 to 15 uW each against
       1.1 uW a flop); the worst ``VDD`` node (2.04% against 1.8%) was a
       BUFx24 leaf in the west margin among 25 BUFx24 of the tree and 10
       of the balance chain. In the SS library at 800 MHz a BUFx4 that
       drives another draws 1.55 against a BUFx24's 8.64 (same units)
       for 28.7 against 28.1 ps of delay (FF: 14.6 against 15.0 ps).
   * - The chain ahead of a slice pin stands ahead of its tap buffer, so
       that the tap (BUFx12f) drives the pin and the capture trunk.
     - T8: a BUFx4 that drove the pin and the trunk, 31 fF, slewed at
       107 ps.
   * - A region's balance chain grows from its input towards the feed,
       and the feed's last buffer moves with its head.
     - Trial on T14's placement: each new buffer went in next to the
       root but one step further out, so the last drove the whole line
       back; with BUFx4, 39 um at 79 ps at the channel's west group.
   * - Delay chains stop within half a step of their target (8 ps short
       before).
     - Trial on T14's placement: every slice's captures 20 to 21 ps past
       their target, and the hold repair after the tree inserted 1,028
       buffers (T14: 651).

Flow
====

Synthesis, floorplan and placement were kept from T14 (their inputs had
not changed); the flow ran from the tree stage at 8 threads, 185 minutes
to the GDS (log lines below are the flow's own).

- Tree stage (6.9 minutes): regions ``row0`` to ``row3`` (134, 30, 60 and
  4 registers), ``band0`` to ``band2`` (1, 1,886 and 1), ``west`` (148)
  and ``other`` (3). The tree builder's cells: 189 leaves BUFx6f, 77
  BUFx12f and 30 BUFx24 above them (T14: 278 BUFx24). Slice feeds of 82
  buffers; slice pins 352.8 to 378.0 ps against the latest 366.5 ps;
  captures 13 ps short of their targets with 9 BUFx4 each; 4 registers
  regrouped (3 moved, 1 new leaf); every region's mean within 13 ps of the
  target (``cts_balance_top: register mean 714.2 ps against target 718.1
  ps``). Hold repair after the tree: +5.0 ps with 1,082 buffers on 392
  endpoints (T14: 651 on 869).
- Global route: 0 overflow in 8 minutes. Its setup repair ended at
  -69.3 ps on ``u_slice0/scan_in[4]`` (T14: +9.3 ps), a path from the
  ``scan_in[4]`` port whose input delay is taken from a register at the
  mean arrival; hold repair +18.9 ps with 15 buffers.
- Detailed route: 29.5 minutes, 2 violations.
- Route ECO: ``final_route_eco: routed: setup -42.7 ps, hold -13.8 ps, 30
  slew violations``; after repair on estimates ``setup 20.1 ps, hold 8.0
  ps, 1 slew violations``, 156 cells added; its new route 2 violations.
- Vt-swap passes: 2, 12, 7 and 0 cells swapped; from pass 3 on, the
  drivers of the 11 slew pins had no faster flavour left.

Probes on the tree-stage database (placement parasitics, not sign-off)
----------------------------------------------------------------------

Register clock arrival by region at SS (mean of early and late), captures
left out: all 2,267 top registers between 713 and 774 ps (T14's tree: the
channel's region alone 719 to 900 ps, the band 745 to 897 ps); at FF 426
to 500 ps. The west margin and the channel's west group come last (772
and 768 ps at SS, 498 and 491 ps at FF against means of 738 and 453 ps):
their feeds run 300 um and more.

The project's IR split (``scripts/ir_split.tcl``, toggle rate 0.2) on the
tree-stage database: top cells' ``VDD`` 2.011% against 2.629% on T14's,
top power of its own 17.68 mW against 21.78 mW.

Sign-off of the final layout
============================

``signoff run signoff/rns_top.toml -j 6 --record --out
build/signoff/rns_top_t15`` on ``build/``'s final results (57.7
minutes; excerpt ``rns_top_signoff_t15.txt``): **SIGNOFF FAIL**, 25 checks
passed; failed: ``ir`` and ``clocks`` (only for their pending rows, which
nothing fails any more), ``electrical``; open: ``routing``.

.. list-table:: T15 against T14 at sign-off
   :header-rows: 1

   * - Item
     - T14
     - T15
   * - Setup, every corner and mode
     - +9.2 ps
     - +12.5 ps (``slack`` 45 of 45)
   * - Hold, every corner and mode
     - +10.2 ps
     - +3.2 ps
   * - Port skew, ``core_clk`` (at most 62.5 ps)
     - 74.6 ps at SS, 78.6 ps at FF, at ``pwr_off_ack``
     - met at SS, TT and FF (``clocks``: its only miss is the stale
       pending row)
   * - ``VDD`` drop, top (at most 1.8%)
     - 2.04% (14.3 mV), west margin clock leaf
     - 1.66% (11.6 mV) at ``clkbuf_3_4_0_clkregion_west_net``,
       (4.54, 186.84) um; ``VDDS`` 1.31%, ``VSS`` 1.37%
   * - Slew (320 ps)
     - met
     - 11 pins over, worst 692.8 ps at SS (below)
   * - Router violations
     - 1 (M2 at a slice outline)
     - 2 (M2 at u_slice1's west outline, x = 164.010 um)
   * - DRC (422 of 2,108 windows), LVS
     - clean, pass
     - clean, pass
   * - Power at the workload
     - 158.6 mW
     - 154.2 mW
   * - Top register latency at SS (``make targets-report``)
     - 715.5 to 826.7 ps
     - 715.4 to 782.6 ps (FF 414.6 to 462.8 ps)

The new miss, slew: the 11 pins are the loads of long nets of the reply
merge's links and of two slice ``load_data`` pins, for example
``u_reply_merge/g_column[2].u_link/net9547``, driven by the BUFx3
``place9548`` at (392.4, 162.3) um in the channel between the slice rows
to its load at (389.6, 307.3) um in the band, across the north row. T14
had nets of the same kind (``place9310``, a BUFx4, from the channel to the
band) and met the limit. The route ECO read 30 slew pins on the routed
parasitics and 1 after its repair, judged on placement estimates of the
nets that it changed; after its new route 11 were over, and the Vt-swap
passes named the same 11 drivers and found no faster flavour for them.
Seven of the 11 drivers are already BUFx16f wire buffers of the repair
(``wire20652``, ``wire20622``, ``wire20570``, ``wire20613``, ``wire20608``,
``wire20634``, ``wire20610``); ``net9547`` carries
48.0 fF of routed wire for its 145 um (``report_net`` on the final SPEF),
and no cell can stand on the north slice row that it crosses, so a larger
driver does not reach the limit. Next: repeaters where cells can stand
(the vertical channels between the slices) or the links' drivers placed
by their loads, judged on the extracted parasitics of the new route, as a
scripted stage after the Vt swaps.

The rows ``clocks`` and ``ir`` were removed from ``signoff/pending``, the
``routing`` row updated and an ``electrical`` row added; the run of
``--only ir,clocks,electrical,routing`` after that is below.

Own checks on T15's final netlist
=================================

- ``make flat-timing``: 2 of 12 items violated (T14: 3): setup -44.9 ps
  in ``func`` and ``func_off`` at SS, ``u_load_route/head_q[47]`` into
  ``u_slice3/u_load_in/entry[185]`` (T14: -52.4 ps, 115 endpoints; now
  112); hold met everywhere (T14: -3.2 ps in ``shift``). The launching
  registers lie in the west margin, whose clock comes last of the top's
  registers, and the slice view's single setup value for ``load_data``
  does not show the internal paths.
- ``make ir-split``: ``VDD`` 2.548% (T14: 3.03%), met; ``VSS`` 4.199% and
  ``VDDS`` 4.437%, over 3% through the top's pin share (3.04% and 3.43%)
  and the slice's own (1.16% and 1.01%), as in T14.
- ``make checks``: scan shift 9 of 9 top chains, 63,876 flops, 8,300
  cycles (1,907 s); clamps 2,288 of 2,288 (the bypassed clamp fails);
  four-state pass, 7 reply beats correct (the open clamp fails).
- ``make targets-report``: TARGETS MET; SLVT 13.47% of cells and 11.95%
  of area; 33,570 standard cells, 4,508 registers, 13,568 buffers.

After the rows were changed, ``signoff run signoff/rns_top.toml -j 4
--only ir,clocks,electrical,routing --out build/signoff/rns_top_t15_only``
(12.8 minutes): ``clocks`` 24 of 24 and ``ir`` 3 of 3 pass,
``electrical`` and ``routing`` open under their rows (SIGNOFF PARTIAL).

What stays open
===============

- ``electrical``: the 11 slew pins above.
- ``routing``: 2 M2 spacings to the routing obstruction at u_slice1's
  outline (T14: 1, T13: 3).
- Own: flat timing (setup -44.9 ps into u_slice3's load entries) and the
  IR split's ``VSS`` and ``VDDS`` (the slice's own shares exceed their
  budget).
- The planted faults of the scan (``iso_n``-only clamp: ``SCAN FAIL 1 of
  9 chains (2), 2037 s``), clamp and four-state checks ran on T15 and
  failed as they must; those of flat timing, IR split and targets were not
  rerun on T15.
