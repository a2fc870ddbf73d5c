# Remote node server

The remote node server answers tree-node fetches from up to sixteen peer chips
of a tree-code accelerator. Requests arrive on two 64-bit valid/ready ports and
are routed to one of eight identical slices by the global pointer. Each slice
holds 1,024 node records of 128 bits in four `fakeram_256x128` banks, folds
requests for one node from many peers into one multicast reply in a 16-entry
combining table, and reads the node and, speculatively, its eight-record child
group. Replies leave on one 272-bit port (256 data bits and a 16-bit
destination mask) at one beat per cycle. The top also holds the configuration
register ring on its own clock, the slice output clamps and the power
sequencer of the switched slice supply.

The design is built in ASAP7 with OpenROAD-flow-scripts as eight hardened
`rns_slice` partitions (32 SRAM macros) under `rns_top`, for 800 MHz at SS,
0.63 V, 100 C. The specification is [doc/specification.rst](doc/specification.rst),
the ports and registers are in [doc/interface.rst](doc/interface.rst).

<img src="runs/rns_slice_route.png" width="300" alt="routed slice">

*The routed slice (run S11), metal layers only: four banks on the south edge,
the logic in the north band and between the facing bank pairs.*

## Status

The slice `rns_slice` is routed to GDS and passes `signoff run
signoff/rns_slice.toml` in full: **SIGNOFF PASS**, 28 checks passed, none
pending (run S12, the S11 flow rebuilt from its sources on a new machine;
excerpt [runs/rns_slice_signoff_s12.txt](runs/rns_slice_signoff_s12.txt)).
Its last timing misses after routing are closed by a threshold-voltage ECO
on the routed layout, a flow stage of its own.

The top `rns_top` is routed to GDS with the slice GDS merged (run T7, record
[runs/t7_top_route.rst](runs/t7_top_route.rst)): global routing ends at no
overflow, detailed routing at 6 violations on M6 at the north row's edges.
Its `signoff` run (every check but bench, coverage, mutants, drc and faults)
passes lock, design, size, placement, structure, parasitics, corners,
crossings, gatesim, power, constrained, exceptions, sdc and lvs, and fails
slack (setup -131 ps, hold -27 ps), electrical (124 slew pins), clocks
(port registers 118 ps), ir (`VDD` 13.4%, `VSS` 2.0%), routing, macros and
grid (the slices' `VDDS` grids are islands since T7's channel grid),
equiv and rtl (only `u_slice0`'s scan inputs), and levels (the slice's
sign-off predates a top RTL attribute). Each is listed in `signoff/pending`
with its figure and cause. The top's DRC has not run on T7. The top is
therefore not signed off.

Since T7 the flow stitches the top's flops at the tails of the scan chains
(for equiv, rtl and the `scan_out` paths), buffers `scan_in[8]`, joins the
slices' `VDDS` grids into one, feeds `VDD` to the channel between the rows
through M9 straps over the slices, spreads the clock delay chains and
keeps 20 ps of hold margin at global route. These were judged on trial and
placed databases only (runs T8 to T10, record
[runs/t8_t9_top_route.rst](runs/t8_t9_top_route.rst)): the nine-chain scan
shift passes, `check_power_grid` finds every rail in one piece, and the
project's IR split halves the top-cell `VDD` drop. No top of this series
has been routed yet: the hold repair at global route works one endpoint at
a time, and at 40 ps (T9, 7,068 endpoints) it was stopped after 50 minutes
at a third of them; at 20 ps (T10, 4,236) it took about 45 minutes, and T10,
whose tree was redone twice, was still in that stage when these results
were committed. The register tree's own spread was the cause of
the port-register skew and of most hold repair; T10 builds the register
trees by region, which halves their spread on its tree database. A hold
ECO with buffers on the routed top is the next step.

The RTL is frozen at commit f6fed17 and has changed twice since, at 8d3b7bc
(reply merge by column, for finding L1) and at c5ece0e (the sequencer's
state register kept out of Yosys's FSM recoding, so that the netlist can be
compared with the RTL register by register; no change of behaviour). A later RTL change needs a reason
from a report, a review or a failing test.

## Targets and results

Every figure names the run that produced it; runs are listed in
[runs/runs.rst](runs/runs.rst). "Sign-off" is `signoff run
signoff/rns_slice.toml -j 5 --record` on the S11 layout (commit cdfaf84);
its lines are in [runs/rns_slice_signoff_s11.txt](runs/rns_slice_signoff_s11.txt). The rebuilt slice, S12
(commit 3713311), passed the same run in full with the same figures
([runs/rns_slice_signoff_s12.txt](runs/rns_slice_signoff_s12.txt)).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Reply throughput, hot-node workload | at least 0.98 beat/cycle | 1.00 | sign-off bench |
| Uncontended latency, request to first beat | at most 12 cycles | 11 | sign-off bench |
| Coverage, lines and branches over the bench runs | at least 90% each | pass, no exclusion (98.6% and 97.3% at 8be2f7a) | `signoff --only coverage`, CI of e88bed2 |
| Mutants, both levels | the specification's counts | pass | CI of e88bed2 |
| Slice setup, SS, 5% OCV, 30 ps, both modes | WNS 0 | +3.7 ps (func), +2.6 ns (shift) | sign-off, S11 and S12 |
| Slice hold, every corner | 0 | +3.9 ps (FF) | sign-off, S11 and S12 |
| Slice port-register skew | within 62.5 ps of the mean | met | sign-off, S11 |
| Slice clock-pin slew at TT | at most 60 ps | met (S10: 167 ps on 3 pins) | sign-off, S11 |
| Slice slew, capacitance | Liberty and SDC limits | met | sign-off, S11 |
| Slice DRC, LVS, routing | clean | pass (DRC on 40 of 196 windows, as the tool samples) | sign-off, S11 |
| Slice equivalence, RTL match, gate-level bench | pass | pass | sign-off, S11 |
| Slice power at the workload | | 17.5 mW | sign-off, S11 |
| Slice static IR drop, own share | 0.6% per rail | `VDD` 0.26%, `VSS` 0.45% (S10: `VDD` 0.69%) | sign-off, S11 |
| Slice utilization (cells, taps, banks over core) | 56% | 57.3% | `make targets-report`, S11 |
| SLVT share, slice | at most 25% | 10.4% of cells, 7.6% of area | `make targets-report`, S11 |
| Slice clock latency at SS | | 361 to 456 ps, mean 404 ps | `make targets-report`, S11 |
| Slice cells | nearest 24,000 after synthesis | 25,114 synthesized; 32,299 routed (8,820 buffers, 7,426 registers) | S11 |
| Top's own cells after synthesis | 16,000 planned | 18,063 | T1 |
| Top global route | no overflow | 0 in 12 minutes (T7: 0, T5: 0 after 19 passes, T4: 31) | T9 |
| Top hold after the tree | 0 | +5.0 ps with 2,270 buffers (flow, placement parasitics; T7: 4,008; T8 with BUFx4 delay chains -92.1 ps) | T9 |
| Top setup, hold at sign-off | 0 | setup -130.7 ps (SS, 33 endpoints), `scan_out` -43.5 ps, hold -27.4 ps (FF, 307 endpoints); T5 -485 and -169 ps; open | sign-off, T7 |
| Top slew, capacitance at sign-off | Liberty and SDC limits | 124 pins over the slew limit (worst 599 ps; T5 1,233 and 1.9 ns); open | sign-off, T7 |
| Top IR drop at sign-off, own share | 1.8% per rail | `VDD` 13.4%, `VSS` 2.01%, `VDDS` not judged (grid in pieces); T5 23.0%, 10.1%, 2.07%; open | sign-off, T7 |
| Top LVS, routing | clean | LVS pass (traced); 6 router violations on M6, no M8 (T5: 0 and 86 nets on M8); open | sign-off, T7 |
| Top DRC | clean | not run on T7; on a copy of T5's GDS 113 of 422 windows finished, with grid via-stack markers since removed and markers at SDFHx1 flops ([runs/rns_top_t5_drc_probe.txt](runs/rns_top_t5_drc_probe.txt)); open | sign-off `--only drc`, T5 copy |
| Top power at the workload | | 160.1 mW | sign-off, T7 |
| Top SLVT share | at most 25% | 14.6% of cells, 12.9% of area | `make targets-report`, T7 |
| Top clock balanced to slice latency (R7) | within 62 ps of the mean | port registers spread 118 ps at SS (sign-off; T5 215 ps); all top registers 623 to 831 ps at SS on the routed layout (T5 771 to 1,179 ps); open | sign-off and `make targets-report`, T7 |
| Scan shift, slice | every chain | 8 of 8 chains, 7,422 flops | `make checks`, S11 |
| Scan shift, nine top chains | every chain | 9 of 9, 63,876 flops, 8,300 cycles, top flops at the chain tails, on T8's clock-tree netlist with the routed S12 slice netlist (T5's final netlist: 9 of 9 with the old order); the planted `iso_n`-only clamp fails chain 2 | `make check-scan-top`, T8 |
| Slice outputs clamped | every one | 2,288 of 2,288 on the final T5 netlist | `scripts/check_clamps.py`, T5 |
| Four-state, slice reset | control outputs known | pass on the routed slice | `make checks`, S11 |
| Four-state, top power cycle | top outputs known, served after | pass on the final T5 netlist with the routed S11 slice netlist (7 reply beats correct) | `make check-four-state`, T5 |
| Flat timing across both levels | met | setup -561 ps (func, slow), hold -185 ps (fast, inside u_slice5 from a top register); 10 of 12 items violated | `make flat-timing`, T5 |
| IR drop split by level | 3% per rail at 1.25 times the workload | `VDD` 41.2% (top cells), `VSS` 21.7%, `VDDS` 8.4% (slice 1.0%, top pins 7.4%), at a 0.2 toggle rate; on T9's clock-tree database (no top SPEF, a probe): `VDD` 21.1%, and 10.3% with the M9 `VDD` straps of commit 61417c2; on T10's: `VDD` 9.8%, `VSS` 9.9% (slice pins 8.7%), `VDDS` 7.3% (slice pins 6.3%); open | `make ir-split`, T5; `scripts/ir_split.tcl`, T9 and T10 |

## Closed and open

Closed: specification, interface and design review (findings R1 to R8, C1
to C5 and L1 fixed), Murphi models, the RTL of both levels and its freeze,
the self-checking testbench with coverage above 90%, constraints by mode,
the slice flow to GDS with its tree balance and ECO stages and its sign-off,
the slice's views (LEF and one Liberty a corner, each from its own session,
from the routed slice), the top's scan stitching, grid by domain, clock tree
balance and global route, and the project's own checks, each with its
failing case.

Open, with the runs that show them:

- Top timing (T7 sign-off): setup -131 ps on load data into `u_slice3`
  (T9: -195 ps before repair at global route, repaired by buffering only)
  and -44 ps on `scan_out` (now driven by a top flop at each port), hold
  -27 ps at FF inside the reply merge, 124 slew pins. The hold margin at
  global route is 20 ps (T10: 4,236 endpoints inside it, about 45 minutes;
  T9's 40 ps: 7,068), and a Vt-swap stage (`make -C flow top-eco`) follows
  the routed top; a hold ECO with buffers on the routed top is needed and
  not built.
- Top clock: port registers spread 118 ps at SS against 62.5 ps (T7). The
  cause, found on T8's tree: the tree builder's upper buffers stood in the
  channels and drove leaf buffers in the band about 115 um away (T9's top
  registers 659 to 827 ps late at SS). The register trees are now built by
  region: 749 to 822 ps at SS on T10's tree database, and hold after the
  tree needs 1,326 buffers instead of 2,270; not yet judged at sign-off.
- Top power grid: `VDD` 13.4% at T7's sign-off; the `VDDS` islands of T7
  and the `VDD` feed of the channel are fixed in the flow and judged only
  on T9's placed database (every rail in one piece; top-cell `VDD` 10.3% by
  the project's IR split, still above 3%).
- Top routing (T7): 6 router violations on M6 at the north row's edges.
- Top: equiv and rtl failed only on `u_slice0`'s rewired scan inputs (T7);
  the top's flops now stand at the chain tails, not yet judged at sign-off.
- Top: levels failed on T7 while the slice's report predated an RTL
  attribute; the slice is signed off again (S12), the top's check has not
  run since.
- Top views: LEF and one Liberty a corner were written from T5 by `make -C
  flow top-views`; views of a top that fails sign-off are not a release.
- Top DRC: not run on T7 or later (see the Top DRC row above).
- Runs T8 and T9 were not routed; run T10, with all of the fixes above,
  had not reached detailed routing when this README was written.

## Known weaknesses

- The slice's load starvation rule (a load that has waited 16 cycles wins its
  bank) can't be reached from the top's ports, because loads and requests never
  overlap, and the load router's spare skid entry is never used. Both stay
  uncovered (coverage 98.6% of lines, 97.3% of branches) and their mutants
  survive.
- Six mutants survive in the CI run of e88bed2, each at a site worked
  through before and found invisible at the ports under the specification:
  the load FIFO's fill term and the urgent-load register (the load FIFO never
  waits), the table-empty term of `idle` (a one-cycle glitch that the top's
  four-edge rule ignores), the load skid's hold case (credits never run out
  at one record a cycle), the ring transfer register's reset (the first
  capture after a core reset is never trusted) and the held head entry in the
  cycle after an offer (no grant can come then). The row-1 write enable that
  survived before was not drawn in this run, since the top's RTL change
  changed the draw.
- The slice's 15 ps hold margin after global routing cost 1,496 hold buffers
  in S11 (4,844 in S10, 526 in S9 at 5 ps); a margin only on the paths that
  lose hold in detailed routing would save most of them.
- Detailed routing of the slice takes about 53 minutes and 15 to 19 GB at 8
  threads.
- The routed-layout ECO swaps threshold-voltage flavours only. A repair with
  new buffers on the routed slice was tried and stopped: its incremental
  detailed route reached over a million violations (S8 record).
- In this OpenROAD build, `read_spef -corner` and a hold query after a cell
  swap stop with a segmentation fault, so the ECO reads one SPEF for both
  corners and plans its swaps from a single query; sign-off judges the result.
- The IR split script takes its power from a 0.2 toggle rate, not from the
  workload's activity.
- `scan_out` is unknown after reset in functional operation, because each
  chain ends on a data flop without reset; the four-state check requires it
  known only while the slices are forced unknown.
- The nine-chain scan shift takes about 38 minutes in Icarus and runs only
  outside CI, since CI doesn't place the top.
- The top's own logic maps to 18,063 cells against the planned 16,000, most of
  it the reply merge (T1); 28,894 placed cells in T5 with the tree and repair.
- The flow's own mode leaves `scan_en` free, so repair works on the path from
  `scan_en` to the ring flops' scan enables (about -480 ps in flow mode),
  which sign-off's modes don't have.
- The UPF has been read as Tcl but not by a UPF tool, since none is installed.
- Verilator 5.046 reuses a class field read before a method call that changes
  it; the testbench avoids that pattern, and the comments say where.

## Tools

The project needs these installed tools; none of them is copied here.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command: every level is signed off only by its `SIGNOFF PASS` |
| OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`) | synthesis to GDS of both levels |
| Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout | used by the flow, by `signoff` and by the own checks |
| rumur (Debian package) | the Murphi models, `make model`, outside CI |

## Commands

The test command, which CI runs, is

    make test

It runs `.ci/run`: `signoff run --only lock,design,bench,coverage,mutants` on
both levels, the slice flow through placement with its placed checks, the
floorplan and scan check and the placed-fault case, early sign-off of the
placed slice and of the top's synthesized netlist, and the project's own
checks (slice scan shift, clamps, four-state power cycle and slice reset),
each with its failing case. A run of commit c37b42f from a clean clone with
an empty HOME passed in 1,272 s on this machine; the nine-chain top scan is
left out there with a notice, since CI does not place the top.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs
`signoff run` on each, then the own checks, flat timing, the IR split and the
targets report with their failing cases; it runs outside CI and takes several
hours. Other targets: `make bench`, `make mutants`, `make model`,
`make -C flow slice-place`, `slice-cts`, `slice-route`, `slice-finish`,
`slice-eco`, `slice-views`, `top-place`, `top-cts`, `top-route`, `top-finish`,
`top-views`, `make early`, `make checks`, `make flat-timing`, `make ir-split`
and `make targets-report`. Builds go to `build/`.
