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

The top `rns_top` is routed to GDS with the slice GDS merged. The
reference layout is now run T13 (record [runs/t13_top.rst](runs/t13_top.rst),
excerpt [runs/rns_top_signoff_t13.txt](runs/rns_top_signoff_t13.txt)),
built from synthesis with `make -C flow top-eco` at commit 56ef43f: the
320 ps slew limit in the project's SDC, the top grid's M6 pairs off the
slice rows' edges, routing obstructions over the slices' edge strips from
the outline and on M7, a second `VDD` M7 strap in the west margin and
wider route ECO margins. Its final layout was signed off in full
(`--record`): 23 checks passed, LVS included, hold met at every corner,
and the router's violations fell from 19 (T12) to 3, all M2 spacings
against the undrawn obstructions. Open: setup -64.2 ps (16 endpoints into
`u_slice3`, made worse by the route ECO's buffering), 7 slew pins (3 on
the clock trunk, judged for the first time now that the SDC limits every
pin), clocks (port skew 99.7 ps and 271.5 ps clock pin slew on one leaf
whose registers lie 150 um apart behind a wire buffer of the tree
builder) and IR (`VDD` 2.67%, `VSS` 2.37% at a clock wire buffer in a
channel). DRC is clean on the tool's 422 of 2,108 windows, and the run's
figures are the top's row in `runs/signoff.csv`. Each open item is in
`signoff/pending` with its figure and cause. The top is therefore not
signed off. T12 had setup -11.1 ps, 7 slew pins (clock trunk not judged),
clocks met, `VDD` 2.33% and 19 router violations.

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
| Top global route | no overflow | 0 in 12 minutes (T12: 0 in 16; T12's first try with a south edge strip: 1 on M6) | T13 |
| Top hold after the tree | 0 | +5.0 ps with 1,326 buffers (flow, placement parasitics; T9 2,270, T7 4,008; T8 with BUFx4 delay chains -92.1 ps) | T10 |
| Top setup, hold at sign-off | 0 | setup -64.2 ps (SS, 16 endpoints, `u_load_route/head_q[56]` to `u_slice3/load_data[56]`), hold met at every corner; before the route ECO -35.7 ps and hold -13.6 ps; T12 -11.1 ps; open | sign-off, T13 final and before the route ECO |
| Top slew, capacitance at sign-off | Liberty and SDC limits | 7 pins over 320 ps at SS (worst 1,162 ps at the clock trunk's `wire12299/A`, then `clkbuf_0_core_clk/A` 709 ps), 4 at TT and FF; before the route ECO 51; T12 7 (clock trunk not judged then); capacitance met; open | sign-off, T13 final |
| Top IR drop at sign-off, own share | 1.8% per rail | `VDD` 2.67% and `VSS` 2.37% at the clock wire buffer `wire12299` in the north row's east channel, `VDDS` met (T12 `VDD` 2.33% in the west margin, now fed by a second M7 strap); open | sign-off, T13 final |
| Top LVS, routing | clean | LVS pass; 3 router violations, M2 spacings of 13 nm to the undrawn routing obstructions at the slice outlines (T12: 19); open | sign-off, T13 final |
| Top DRC | clean | clean on 422 of 2,108 windows (the tool's sample) in 51 minutes at 7 jobs, and on the layout before the route ECO; T12: 10 markers of M6.S.1 at the `VDD` strap on the row edge | sign-off, T13 final and before the route ECO |
| Top power at the workload | | 159.9 mW | sign-off, T13 final |
| Top SLVT share | at most 25% | 12.96% of cells, 11.62% of area | `make targets-report`, T13 |
| Top clock balanced to slice latency (R7) | within 62 ps of the mean | port skew 99.7 ps at SS (16 of 690 port registers), 100.1 ps at FF (119), at `u_pwr_seq/pwr_off_ack` behind a wire buffer of the tree builder (T12 met); clock pin slew at TT 271.5 ps on 11 of 4,500 pins against 60 ps; top registers 731.1 to 941.1 ps at SS; open | sign-off and `make targets-report`, T13 |
| Scan shift, slice | every chain | 8 of 8 chains, 7,422 flops | `make checks`, S11 |
| Scan shift, nine top chains | every chain | 9 of 9, 63,876 flops, 8,300 cycles on T13's final netlist with the routed S12 slice netlist (1,731 s); the planted `iso_n`-only clamp fails chain 2 (T8) | `make check-scan-top`, T13 |
| Slice outputs clamped | every one | 2,288 of 2,288 on the final T13 netlist; the bypassed clamp fails | `make check-clamps`, T13 |
| Four-state, slice reset | control outputs known | pass on the routed slice | `make checks`, S11 |
| Four-state, top power cycle | top outputs known, served after | pass on the final T13 netlist with the routed S12 slice netlist (7 reply beats correct); the open clamp fails | `make check-four-state`, T13 |
| Flat timing across both levels | met | on T13's final netlist: setup -122.4 ps (func and func_off, slow, `u_load_route/head_q[56]` into `u_slice3/u_load_in/entry[194]`, 222 endpoints) and hold -3.1 ps (shift, fast, `pwr_off_req` into `u_pwr_seq/slices_up`); 3 of 12 items violated (T12: 2 of 12, setup -46.7 ps, hold met); open | `make flat-timing`, T13 |
| IR drop split by level | 3% per rail at 1.25 times the workload | on T13's final layout with its SPEF: `VDD` 4.05% (top cells, worst at the clock wire buffer `wire12264`), `VSS` 4.21% (slice 1.16%, top pins 3.04%, top cells 2.28%), `VDDS` 4.44% (slice 1.01%, top pins 3.43%), at a 0.2 toggle rate (T10: 12.1%, 9.9%, 7.3%); open | `make ir-split`, T13 |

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

- Top clock tree (T13): the tree builder's `-repair_clock_nets` cuts long
  clock nets with wire buffers. One leaf's registers (up to 150 um apart)
  ended behind such a buffer, where the stray-sink regrouping, which looks
  only at region-tree nets, did not see them: port skew 99.7 ps at
  `pwr_off_ack`, 271.5 ps clock pin slew, and the hold miss after global
  routing at `credit_q[7]/SI`. The root net and a trunk net run 80 to
  145 um between wire buffers, at up to 1,162 ps of slew. Next: regroup
  behind the wire buffers, a root buffer at the port, slew-limited trunk
  nets.
- Top timing (T13 final): setup -64.2 ps on 16 endpoints into `u_slice3`;
  the route ECO's buffering on wire-load estimates made it worse than
  before the ECO (-35.7 ps); hold met.
- Top slew (T13 final): 7 pins over 320 ps, 3 on the clock trunk.
- Top IR (T13): `VDD` 2.67% and `VSS` 2.37% against the top's 1.8%, at a
  clock wire buffer in the north row's east channel. By the project's
  split, `VDDS` and `VSS` can't meet their 3% totals through the top
  alone, since the slice's own shares (1.0% and 1.16%) exceed their 0.75%
  budget.
- Top routing (T13): 3 router spacings on M2 against the undrawn routing
  obstructions at the slice outlines.
- Own checks on T13's final netlist: scan shift (9 of 9 chains), clamps,
  four-state and targets pass; flat timing (3 of 12 items violated) and
  IR split (every rail over 3%) are open. The planted faults of clamps
  and four-state ran with them and failed as they must; the scan check's
  planted fault was not rerun on T13.
- Top views: LEF and one Liberty a corner were written from T5 by `make -C
  flow top-views`. Views of a top that fails sign-off are not a release.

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
- The top's route ECO (`top-route-eco`) repairs with new buffers, but a
  detailed route started from a saved database routes every net again
  (about 30 minutes at the top), and a second detailed route in one session
  stopped with a segmentation fault (T10 record), so it runs one round, and
  its new route moves some wires that the repair did not touch (T12: one
  setup endpoint at -11.1 ps, 7 slew pins). Its repair sees the new
  buffers' wires only by wire-load models (the build has no estimated
  parasitics there): in T13, at a 30% slew margin, it buffered 310 nets
  with weak buffers and setup went from -35.7 to -64.2 ps after the new
  route. The slice's ECO still swaps threshold-voltage flavours only.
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
