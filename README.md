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
reference layout is now run T15 (record [runs/t15_top.rst](runs/t15_top.rst),
excerpt [runs/rns_top_signoff_t15.txt](runs/rns_top_signoff_t15.txt)), T14's
top rebuilt from the tree stage with `make -C flow top-eco` at commit
67e7490: each group of top registers along the band, the channel between
the slice rows and the west margin gets a tree root of its own, registers
behind the tree builder's wire buffers are regrouped, the tree's leaves
are BUFx6f and the delay chains BUFx4 (all BUFx24 before), and each
region's chain grows from its input towards the feed. Its final layout was
signed off in full (`--record`): setup (+12.5 ps) and hold (+3.2 ps) met
at every corner in every mode, port skew met (T14: 74.6 ps against
62.5 ps), `VDD` drop 1.66% against the top's 1.8% (T14: 2.04%), LVS pass,
DRC clean on the tool's 422 of 2,108 windows, power 154.2 mW, 25 checks
passed. Two checks stay open, each in `signoff/pending` with its figure
and cause: electrical (11 pins over the 320 ps slew limit, worst 692.8 ps,
on long nets from the channel to the band, new in T15) and routing (2 M2
spacings against an undrawn routing obstruction at u_slice1's outline).
The recorded run also failed clocks and ir, only because their pending
rows had no miss under them; the rows are removed (the `--only` run after
that is in the record). The top is therefore not signed off. The run's
figures are the top's row in `runs/signoff.csv`.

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
| Top global route | no overflow | 0 in 8 minutes (T14: 0 in 9) | T15 |
| Top hold after the tree | 0 | +5.0 ps with 1,082 buffers on 392 endpoints (flow, placement parasitics; T14 651 on 869) | T15 |
| Top setup, hold at sign-off | 0 | met at every corner in every mode (setup +12.5 ps, hold +3.2 ps); before the route ECO setup -42.7 ps, hold -13.8 ps (flow); T14 +9.2 and +10.2 ps | sign-off, T15 final |
| Top slew, capacitance at sign-off | Liberty and SDC limits | 11 pins over 320 ps at every corner, worst 692.8 ps at SS on `u_reply_merge/g_column[2].u_link/_230_/B`, a BUFx3-driven net from the channel to the band (before the route ECO 30; T14 met); capacitance met; open | sign-off, T15 final |
| Top IR drop at sign-off, own share | 1.8% per rail | `VDD` 1.66% (11.6 mV at `clkbuf_3_4_0_clkregion_west_net`), `VDDS` 1.31%, `VSS` 1.37% (T14 `VDD` 2.04%) | sign-off, T15 final |
| Top LVS, routing | clean | LVS pass; 2 router violations, M2 spacings to the undrawn routing obstruction at u_slice1's west outline (T14: 1); open | sign-off, T15 final |
| Top DRC | clean | clean on 422 of 2,108 windows (the tool's sample), 25 checks passed in the same run; T14 clean | sign-off, T15 final |
| Top power at the workload | | 154.2 mW (T14: 158.6) | sign-off, T15 final |
| Top SLVT share | at most 25% | 13.47% of cells, 11.95% of area | `make targets-report`, T15 |
| Top clock balanced to slice latency (R7) | within 62 ps of the mean | port skew met at SS, TT and FF (T14: 74.6 ps at SS, 78.6 ps at FF); clock pin slew met; top registers 715.4 to 782.6 ps at SS, 414.6 to 462.8 ps at FF (T14: 715.5 to 826.7 ps at SS) | sign-off and `make targets-report`, T15 |
| Scan shift, slice | every chain | 8 of 8 chains, 7,422 flops | `make checks`, S11 |
| Scan shift, nine top chains | every chain | 9 of 9, 63,876 flops, 8,300 cycles on T15's final netlist with the routed S12 slice netlist (1,907 s); the planted `iso_n`-only clamp fails chain 2 (T15, 2,037 s) | `make check-scan-top`, T15 |
| Slice outputs clamped | every one | 2,288 of 2,288 on the final T15 netlist; the bypassed clamp fails (2,287 of 2,288) | `make check-clamps`, T15 |
| Four-state, slice reset | control outputs known | pass on the routed slice | `make checks`, S11 |
| Four-state, top power cycle | top outputs known, served after | pass on the final T15 netlist with the routed S12 slice netlist (7 reply beats correct); the open clamp fails | `make check-four-state`, T15 |
| Flat timing across both levels | met | on T15's final netlist: setup -44.9 ps (func and func_off, slow, `u_load_route/head_q[47]` into `u_slice3/u_load_in/entry[185]`, 112 endpoints); hold met; 2 of 12 items violated (T14: 3, setup -52.4 ps, hold -3.2 ps); open | `make flat-timing`, T15 |
| IR drop split by level | 3% per rail at 1.25 times the workload | on T15's final layout with its SPEF: `VDD` 2.55% (top cells), met; `VSS` 4.20% (slice 1.16%, top pins 3.04%, top cells 2.08%), `VDDS` 4.44% (slice 1.01%, top pins 3.43%), at a 0.2 toggle rate (T14: 3.03%, 4.20%, 4.44%); open | `make ir-split`, T15 |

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

- Top slew (T15): 11 pins over the 320 ps limit, worst 692.8 ps, at the
  loads of long nets from the channel between the slice rows to the band
  (reply merge links, two slice `load_data` pins). The route ECO saw 30
  on the routed parasitics and 1 after its repair, which it judged on
  placement estimates of the nets that it changed; after its new route 11
  were over, and the Vt swaps had no faster flavour for their drivers.
  Seven of the 11 drivers are already BUFx16f, and the nets cross the north
  slice row, where no repeater can stand (48.0 fF of wire on the worst).
  Next: repeaters in the vertical channels or the drivers placed by their
  loads, judged on the extracted parasitics of the new route.
- Top routing (T15): 2 router spacings on M2 against the undrawn routing
  obstruction at u_slice1's west outline (T14: 1).
- By the project's IR split, `VDDS` and `VSS` can't meet their 3% totals
  through the top alone, since the slice's own shares (1.01% and 1.16%)
  exceed their 0.75% budget; `VDD` now meets it (2.55%).
- Own checks on T15's final netlist: scan shift, clamps, four-state and
  targets pass; flat timing (2 of 12 items violated: setup -44.9 ps into
  `u_slice3`'s load entries from the west margin's registers, which the
  slice view's single setup value does not show) and IR split (`VSS`,
  `VDDS` over 3%) are open. The planted faults of scan shift, clamps and
  four-state ran with them and failed as they must; those of flat timing,
  IR split and targets were not rerun on T15.
- Top views: LEF and one Liberty a corner were written from T15 by `make -C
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
  (about 20 minutes at the top), and a second detailed route in one session
  stopped with a segmentation fault (T10 record), so it runs one round.
  Its setup repair only sizes cells and swaps their threshold voltage: with
  estimated wires, a repair that buffered stopped with GRT-0703 when it
  took back a buffer it had just inserted, and a full global route after
  the repair left pins of 43 nets unvisited for the detailed router
  (trials on T13's routed database). Estimated wires are still shorter
  than routed ones: in T14 it estimated setup +20.9 ps and the new route
  gave -12.2 ps, which the Vt-swap passes closed.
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
