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

<img src="runs/rns_top_t19_route.png" width="480" alt="routed top">

*The routed top (run T19) with the eight slices merged, metal layers only:
two rows of four slices, the 12 um channels between them and the north
band with the reply merge, the ring and the sequencer.*

## Status

The design is not signed off yet. The run of record, one `make signoff` from
a clean checkout that rebuilds both levels (run C1), has signed off the slice
and rebuilt the top, whose sign-off misses the `VDD` IR limit by 0.03
points with the specification's bump plan, and one own check stays open (the
slice views against flat timing).

- Slice `rns_slice`: **SIGNOFF PASS**, 28 checks, none pending, in the clean
  rebuild of commit 27a3080 (a fresh clone with an empty `build/`; the
  rebuilt netlist is identical to run S12's, and every sign-off figure
  equals S12's). The die-area goal of 19,600 um2 passes. The lock check is
  not applicable in a clone outside the project's folder; `signoff lock`
  passes in the project at the same commit.
- Top `rns_top`: **SIGNOFF PASS**, 29 checks, none pending, in run T19
  (T15's routed top with its last stage run again, `--record`; record
  [runs/t16_t19_top.rst](runs/t16_t19_top.rst), excerpt
  [runs/rns_top_signoff_t19.txt](runs/rns_top_signoff_t19.txt)). T19 was
  built on the earlier slice views with 60 and 70 ps of extra setup
  uncertainty on the slices' checks. The clean rebuild of the top (run C1,
  on the new views with 5 ps) ran its flow to GDS in 11,656 s and meets flat
  timing in every mode and corner (+15.2 ps setup, +3.9 ps hold). Its
  sign-off, the first with the specification's bump plan, finds `VDD` at
  1.83% against 1.8% (12.8 mV in the west margin, far from the band's six
  `VDD` bumps); the item stands in `signoff/pending` and needs a change of
  the top's grid at its floorplan stage. Every other check of the top
  passes: setup +13.7 ps at SS (T19 +26.7), +190.4 ps at TT and +282.4 ps
  at FF; hold +12.3 ps at SS and +9.6 ps at FF; port skew 18.0 ps at SS
  (T19 39.0); LVS, routing and DRC on the tool's 422 windows clean; the
  die-area goal met; power 154.4 mW.
- The slice timing views now carry the slice's OCV and the input slew
  (runs V1 to V3, [runs/v1_v3_slice_views.rst](runs/v1_v3_slice_views.rst)).
  On T19's layout, top timing on the views agrees with flat timing within
  2.0 ps on every setup path into a slice; 12 of 240 rows, each with more
  than 100 ps of slack, are optimistic by more than 5 ps (worst +18.7 ps).
  With the earlier views 148 rows were, by up to 72.2 ps. On C1's layout 19
  rows are, worst +18.4 ps, with setup into the slices within 2.3 ps. The
  check stands in `signoff/pending` after three attempts.

`make signoff` is the run of record. It fails unless both levels give
SIGNOFF PASS and every own script passes, and it writes one summary with
each step's wall time. The steps of C1, at 8 threads for the flow and beside
each other where the table says so, are given below.

| Step | Wall time | Beside | Result |
|---|---|---|---|
| slice flow, synthesis to GDS (`make -C flow slice-eco`, run alone first, at commit 72901bc) | 2,906 s | | pass, 26 Vt swaps as in S12 |
| `make signoff` at 27a3080: slice stages reused, slice views in three sessions | 510 s | | pass |
| slice sign-off, `-j 4` | 968 s | top flow | SIGNOFF PASS, 28 checks |
| top synthesis to placement | 6 minutes | slice sign-off | pass |
| top clock tree | 8 minutes | slice sign-off | pass |
| top global route and repair, detailed route | 123 minutes | | 0 overflow, 2 router violations |
| top finish, route ECO, Vt-swap passes, GDS, views | 58 minutes | | route fix to 0 violations; 13, 4 and 0 swaps; flow setup WNS 0 |
| top flow in all | 11,656 s | | pass |
| top sign-off, `-j 6` | 2,717 s | own scripts | SIGNOFF FAIL on `ir` alone (`VDD` 1.83% against 1.8%), 28 checks passed ([runs/rns_top_signoff_c1.txt](runs/rns_top_signoff_c1.txt)) |
| own scripts, three chains | 1,952 s for the longest (IR split), to 00:19 | top sign-off | all pass but the view check (open) and the UPF check (fixed after, see [runs/c1_closure.rst](runs/c1_closure.rst)); MAKE SIGNOFF FAIL ([runs/c1_make_signoff_summary.txt](runs/c1_make_signoff_summary.txt)) |

From the slice's synthesis to the last script, C1 took about 5 hours 10
minutes (`make signoff` itself 4 hours 22 minutes, the slice flow having run
first), so it fits a six-hour window on this 15-core machine with little to
spare. A stopped run resumes from its saved stages: `make signoff` again
reuses every flow stage whose inputs kept their content
(`scripts/stage_stamps.py`) and runs the views, sign-off and scripts again.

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
| Top global route | no overflow | 0 in 8 minutes (T14: 0 in 9) | T15 |
| Top hold after the tree | 0 | +5.0 ps with 1,082 buffers on 392 endpoints (flow, placement parasitics; T14 651 on 869) | T15 |
| Top setup, hold at sign-off | 0 | met at every corner in every mode (setup +26.7 ps, hold +8.1 ps, TNS 0); T18 +11.6 and +8.1 ps; T15 +12.5 and +3.2 ps | sign-off, T19 final |
| Top slew, capacitance at sign-off | Liberty and SDC limits | met at every corner, worst slew 291.5 ps at SS (`wire12018/A`), worst capacitance 15.9 fF at FF (T15: 11 pins over, worst 692.8 ps, after the route ECO had moved the north-row crossings off M7) | sign-off, T19 final |
| Top IR drop at sign-off, own share | 1.8% per rail | with the specification's bump plan (40 `VDDS`, 38 `VSS`, 6 `VDD` bumps): `VDD` 1.75% (12.2 mV at `clkbuf_3_4_0_clkregion_west_net`), `VDDS` 1.35%, `VSS` 1.18%; with the earlier sources, whose plan differed, 1.66%, 1.31% and 1.37% | sign-off `--only ir` on T19 final ([runs/c1_closure.rst](runs/c1_closure.rst)) |
| Top LVS, routing | clean | LVS pass; 0 router violations (T17: 1 and T15: 2, spacings to the undrawn routing obstructions at the slices' west outlines; the first Vt-swap pass now routes such nets again) | sign-off, T19 final |
| Top DRC | clean | clean on 422 of 2,108 windows (the tool's sample); SIGNOFF PASS, 29 checks passed in the same run | sign-off, T19 final |
| Top power at the workload | | 154.3 mW (T15: 154.2, T14: 158.6) | sign-off, T19 final |
| Top SLVT share | at most 25% | 13.63% of cells, 12.03% of area (T18: 13.52%, 11.95%) | `make targets-report`, T19 |
| Top clock balanced to slice latency (R7) | within 62 ps of the mean | port skew 39.0 ps at SS, 25.7 ps at TT, 29.8 ps at FF (T14: 74.6 ps at SS); clock pin slew 24.8 ps at TT; top registers 712.8 to 782.4 ps at SS (T14: 715.5 to 826.7 ps) | sign-off and `make targets-report`, T19 |
| Scan shift, slice | every chain | 8 of 8 chains, 7,422 flops | `make checks`, S11 |
| Scan shift, nine top chains | every chain | C1: 9 of 9, 63,876 flops, 8,300 cycles on the clean final netlists (1,422 s); the planted `iso_n`-only clamp fails (1,524 s); T19 the same | `make check-scan-top`, C1 and T19 |
| Slice outputs clamped | every one | 2,288 of 2,288 on C1's and T19's final netlists; the bypassed clamp fails (2,287 of 2,288) | `make check-clamps`, C1 ([runs/c1_release_checks.txt](runs/c1_release_checks.txt)) and T19 |
| Four-state, slice reset | control outputs known | pass on the routed slice | `make checks`, S11 |
| Four-state, top power cycle | top outputs known, served after | pass on C1's and T19's final netlists with the routed slice netlist (7 reply beats correct); the open clamp fails | `make check-four-state`, C1 ([runs/c1_release_checks.txt](runs/c1_release_checks.txt)) and T19 |
| Flat timing across both levels | met | C1 (the clean top, 5 ps margins): met in every mode and corner, setup +15.2 ps (SS, `u_load_route/head_q[8]` into `u_slice3`), hold +3.9 ps (FF); T19: setup +10.9 ps, hold +3.9 ps; the planted faults fail | `make flat-timing`, C1 and T19 |
| Slice views against flat timing | views within 5 ps of flat timing, or pessimistic | C1: 19 of 240 rows optimistic by more than 5 ps, worst +18.4 ps hold (292 ps slack) and +10.1 ps setup (373 ps slack); setup into the slices within 2.3 ps. T19 with the views written again: 12 rows, +18.7 ps; with the earlier views 148 rows, +72.2 ps. The planted fault fails; open | `make view-timing`, C1 and T19 (V1) |
| Die area | 19,600 um2 slice, 210,800 um2 top | slice 19,600 um2, goal passed in the clean slice sign-off; top 210,800 um2 by T19's sign-off figure, whose run came before the goal | sign-off, clean slice rebuild and T19 |
| Cells by kind | 24,000 a slice and 16,000 in the top planned | slice 25,114 synthesized, 32,299 routed (6,006 hold buffers, 1,782 repair, 1,168 clock tree); top 21,139 and 33,570 (5,003 hold, 7,759 repair, 2,288 clamps); 291,962 in all | `make cell-kinds`, clean slice rebuild and T19 |
| UPF names | every name in the final netlist, isolation instances equal to the clamps | pass, 2,288 isolation instances against 2,288 clamps; the misspelt clamp fails | `make check-upf`, T19 |
| IR drop split by level | 3% per rail at 1.25 times the workload; slice 0.75%, top 2.25% | C1: `VDD` 1.899% (top cells), `VDDS` 1.886% (slice 0.287%, top pins 1.599%), `VSS` 1.971% (slice 0.569%, top pins 1.402%, top cells 1.332%), all met, with the workload's window activity on both final netlists; each copy 17.10 to 17.22 mW. Its `VDD` at the workload (1.52%) reads below sign-off's 1.83%, since its 16 um pads hold more grid nodes at the supply than sign-off's five points a bump. T19 the same within 0.07 points; at a 0.2 toggle rate T19 read `VDDS` 4.44%, `VSS` 4.20%; the three planted faults fail | `make ir-split`, C1 and T19 |

## Closed and open

Closed: specification, interface and design review (findings R1 to R8, C1
to C5 and L1 fixed), Murphi models, the RTL of both levels and its freeze,
the self-checking testbench with coverage above 90%, constraints by mode,
the slice flow to GDS with its tree balance and ECO stages and its sign-off
(again in the clean rebuild), the top's scan stitching, grid by domain,
clock tree balance, routing, route ECO and sign-off (T19), flat timing
across both levels (T19), the IR split at the workload's activity (every
rail and share met), the hand-off set (`make handoff`), the UPF name check,
the cell counts by kind, and the project's own checks, each with its failing
case.

Open, with the runs that show them:

- The top's `VDD` IR drop at sign-off with the specification's bump plan,
  1.83% against 1.8% in run C1 (`rns_top:ir:drop/VDD` in `signoff/pending`).
  The next attempt is a denser `VDD` grid in the west margin at the top's
  floorplan stage, then the run of record again. Until it passes, the top of
  C1 is not signed off, and T19 (signed off with the earlier bump sources and
  slice views) stays the last top that passed.
- The slice views against flat timing (`view_timing` in `signoff/pending`),
  12 of 240 rows optimistic by more than 5 ps after three attempts (runs V1
  to V3). The design is not signed off on this item.
- Release 1.0 has not been made (see Release).
- The UPF check failed in C1's own run for a missing Python module and was
  fixed after it (5ee4f8a); it passes on C1's netlists when run again.

## Cell budget

Routed, the block holds 291,962 cells against the specification's plan of
208,000 (its budget table gives the counts by kind). Nothing is removed here.
The first kind to remove would be the hold buffers, 53,051 in all: 4,921 of
each slice's 6,006 and 3,540 of the top's 5,003 lead only to scan inputs,
on the direct hops of the chains, most of them inserted by the repair after
global routing at its 15 ps (slice) and 20 ps (top) hold margins. Ordering
the chains by clock-tree leaf, or keeping the margin only for the paths that
lose hold in detailed routing, would remove most of the 42,908 on scan hops.
Without any hold buffer a slice would still hold about 26,300 cells, above
the planned 24,000. The top's 7,759 repair buffers
(3,600 from placement repair and 3,596 on long wires) follow from the
floorplan's long nets, and no saving was measured for them.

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
- The slice's 15 ps hold margin after global routing is costly: the routed
  S12 slice holds 6,006 hold buffers, 1,510 of them from the tree stage
  (`make cell-kinds`), while the global route's log reports 1,496 inserted
  there; the two counts have not been reconciled. A margin only on the paths
  that lose hold in detailed routing would save most of them.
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
  gave -12.2 ps, which the Vt-swap passes closed; in T17 it estimated over
  +80 ps on the paths into the slices (against 60 ps more uncertainty),
  and sign-off read +17.5 ps.
- The route stage stores the detailed router's layer range (M2 to M7) in
  the database, and a later session's global router takes it: with M7 as
  its top layer it counts M7 over the slices as blocked. The route ECO
  therefore sets the global range again first (T15's ECO had moved 8 nets
  that cross the north row off M7; T16 onwards).
- The route fix in the first Vt-swap pass routes again only the nets that
  a violation names, but the router reworks their neighbourhood over all
  its iterations (14 minutes in T18). In a trial on T16's layout it
  rebuilt one of two violations at the same place.
- The slice views hold one delay per output arc for setup and hold, and a
  lumped 29.6 fF load on the clock pin; 12 of 240 compared rows stay
  optimistic by more than 5 ps (runs V1 to V3). The top's ECO stages keep
  5 ps of extra setup uncertainty on the slices' checks, from the 2.0 ps
  measured on the paths into the slices.
- The top's own Liberty views are timed again like the slice's, but there is
  no flat reference above the top to measure their accuracy.
- In T19 the fourth and last Vt-swap pass still swapped 8 cells, so the
  stage ended at its pass limit rather than when no swap was left;
  sign-off and flat timing of the result pass.
- In this OpenROAD build, `read_spef -corner` and a hold query after a cell
  swap stop with a segmentation fault, so the ECO reads one SPEF for both
  corners and plans its swaps from a single query; sign-off judges the result.
- The IR split's activity run builds both final netlists with the kit's
  cell models in Verilator, which takes about 24 minutes and 5 GB. The timer
  gives no activity to pins behind the clock-to-output arcs of macros (the
  banks' read data, the slice outputs in the top), so their power is left
  out, and the slices' clock buffers whose names hold a slash take the
  activity propagated from their gates. Sign-off's own activity covers the
  whole bench run rather than the window (17.4 against 17.2 mW a slice).
- The top's GDS holds the shapes of every cell shared with the slice layout
  twice after the flow's merge; the geometry is unchanged and DRC and LVS
  passed (T19).
- Each level has one SPEF for all corners, because the kit's extraction
  rules hold a single model.
- `scan_out` is unknown after reset in functional operation, because each
  chain ends on a data flop without reset; the four-state check requires it
  known only while the slices are forced unknown.
- The nine-chain scan shift takes about 38 minutes in Icarus and runs only
  outside CI, since CI doesn't place the top.
- The flow's own mode leaves `scan_en` free, so repair works on the path from
  `scan_en` to the ring flops' scan enables (about -480 ps in flow mode),
  which sign-off's modes don't have.
- No UPF tool is installed, so no UPF tool has read the UPF. `make check-upf`
  stands in: it reads the file as Tcl and checks every name against the final
  top netlists and the isolation instances against the clamps.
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
each with its failing case. A run of commit e92073f from a clean clone with
an empty HOME passed in 659 s on this machine; the nine-chain top scan is
left out there with a notice, since CI does not place the top.

`make signoff` rebuilds both levels from a clean checkout to GDS: the slice
flow, then the top's flow beside the slice's sign-off, then the top's
sign-off beside the own scripts (scan shift of every chain, clamps,
four-state, flat timing, the slice views against flat timing, the IR split
at the workload, the targets, the cell counts and the UPF check, each with
its failing case). It fails unless both levels give SIGNOFF PASS and every
script passes, and `build/signoff_run/summary.txt` holds the verdicts and
each step's wall time. It runs outside CI and takes several hours.
`make handoff` then collects the hand-off set into `build/handoff/` with its
manifest (Remote Node Server Integration Notes).

Other targets: `make bench`, `make mutants`, `make model`,
`make -C flow slice-place`, `slice-cts`, `slice-route`, `slice-finish`,
`slice-eco`, `slice-views`, `top-place`, `top-cts`, `top-route`, `top-finish`,
`top-eco`, `top-views`, `make early`, `make checks`, `make flat-timing`,
`make view-timing`, `make workload-activity`, `make ir-split`,
`make targets-report`, `make cell-kinds` and `make check-upf`. Builds go to
`build/`.

## Release

Release 1.0 has not been made. `signoff run --release` needs nothing open,
and the top's `VDD` IR item and the slice views' check are open. The clean
slice of run C1 is signed off; the last top that passed sign-off is T19, at
the commit its record names.
