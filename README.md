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

<img src="runs/rns_top_c6_route.png" width="480" alt="routed top">

*The routed top of run C6 with the eight slices merged, metal layers only
(`flow/scripts/gds_image.py`): two rows of four slices, the 12 um channels
between them and the north band with the reply merge, the ring and the
sequencer.*

## Status

Run C6 is the run of record. Both levels pass sign-off. C3 rebuilt both
levels after the top's RTL change at cc374dc (the chip number of the
replies and the request readies) in a fresh clone with an empty `build/`;
its slice passed, and its top missed setup on the scan hop into
`u_slice4` (-128.7 ps) and on `load_valid` into `u_slice3` (-6.9 ps) and
the slew limit at `scan_out[7]`. The cause was placement: the OR gate that
opens `u_clamp3`'s `scan_out` clamps stood 180 um from its ANDs, and two
long nets ran on single resistive runs. The top's route ECO now moves such
a gate beside its ANDs on its slice's `scan_en` net, puts repeaters on the
long `scan_out` nets and on the long wires of the paths within 60 ps of
setup, and the top's Vt-swap passes swap three cells a path
(`flow/scripts/final_path_fixes.tcl`, 2fce05f, fdc9fbc, 1b4cbf3). C4 and
C5 were the two runs on the way (C4 missed -7.7 ps and the slew at the
moved gate's `scan_en` pin, C5 the slew alone). C6 ran `make signoff` at
1b4cbf3 in a clone that kept C3's stages 1 to 5 of both levels (the stage
stamps found their inputs unchanged) and ran the last stage of both levels
again. The design is still not signed off on the slice timing views
against flat timing (`view_timing` in `signoff/pending`, after three
attempts), and release 1.0 is not made. Record:
[runs/c6_closure.rst](runs/c6_closure.rst), with C3 in
[runs/c3_closure.rst](runs/c3_closure.rst).

- Slice `rns_slice`: **SIGNOFF PASS**, 28 checks, none pending (C6; the
  layout and every figure as in C3, C2 and S12), and the release run
  (`--release`) passed on C3. Setup +3.7 ps at SS, hold +3.9 ps at FF, IR
  `VDD` 0.26% and `VSS` 0.45%, DRC, LVS and routing clean, die area
  19,600 um2 (goal met). Excerpts:
  [runs/rns_slice_signoff_c6.txt](runs/rns_slice_signoff_c6.txt),
  [runs/rns_slice_release_c3.txt](runs/rns_slice_release_c3.txt).
- Top `rns_top`: **SIGNOFF PASS** (C6, 2,883 s), 28 checks, none pending; `record`
  was not judged, since the run renewed the recorded figures (`--record`). Setup +17.0 ps at
  SS, +182.2 at TT and +263.6 at FF (`func` and `func_off`), hold +15.2 ps
  at SS and +7.5 ps at FF; slew and capacitance within limits; IR `VDD`
  1.57%, `VDDS` 1.35%, `VSS` 1.18% (limit 1.8%); LVS and routing clean, DRC
  clean on the tool's 422 windows; port skew 23.7, 15.1 and 23.9 ps at SS,
  TT and FF; power 154.4 mW; die area 210,800 um2 (goal met). Excerpt:
  [runs/rns_top_signoff_c6.txt](runs/rns_top_signoff_c6.txt).
- The slice timing views against flat timing: 13 of 240 rows optimistic
  by more than 5 ps on C6's layout (worst +18.3 ps, hold into `u_slice7`),
  against 14 on C3's and 19 on C2's. Flat timing of both levels meets all
  18 items (setup +16.2 ps at SS, hold +3.9 ps at FF).

The RTL is frozen at commit f6fed17 and has changed three times since: at
8d3b7bc (reply merge by column, for finding L1), at c5ece0e (the
sequencer's state register kept out of Yosys's FSM recoding, so that the
netlist can be compared with the RTL register by register; no change of
behaviour) and at cc374dc, for three failing bench tests. There the top
keeps the chip number of its replies (`serve_chip`) until no request is
held, and loads the request readies from the ring copy's next value, so
replies carry the chip their requests were accepted under and no request
is taken after the edge at which the copy clears `serve_enable`
(interface specification, sections 4.1 and 4.2). The slice's RTL is
unchanged. The minimum length of `rst_n` is now 5 `core_clk` cycles
(interface specification, section 8.1), the length at which the
synchronizer closes every port before `rst_n` rises; at the former 3
cycles a request offered as `rst_n` rose was taken and then lost. A later
RTL change needs a reason from a report, a review or a failing test.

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
| Coverage, lines and branches over the bench runs | at least 90% each | pass, no exclusion: top 98.63% and 97.39%, slice 98.50% and 96.67% | sign-off, C6 |
| Mutants, both levels | the specification's counts | pass: top 28 of 30 (control 19 of 20), slice 29 of 30 (control 18 of 20) | sign-off, C6 |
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
| Top setup, hold at sign-off | 0 | met: setup +17.0 ps at SS, +182.2 at TT, +263.6 at FF (`func` and `func_off`), `shift` +722.2 ps; hold +15.2 ps at SS, +14.7 at TT, +7.5 at FF (`func_off` +16.9 at SS); TNS 0. C3 missed -128.7 ps (scan hop into `u_slice4`) and -6.9 ps (`load_valid` into `u_slice3`), C4 -7.7 ps | sign-off, C6 |
| Top slew, capacitance at sign-off | Liberty and SDC limits | met in every mode and corner. C3 missed at `scan_out[7]` (357.3 ps at SS), C4 and C5 at the moved `u_clamp7/u_scan_open/B` (422.6 ps) | sign-off, C6 |
| Top IR drop at sign-off, own share | 1.8% per rail | `VDD` 1.57% (11.0 mV at `place10428`, west margin), `VDDS` 1.35%, `VSS` 1.18%, with the specification's bump plan; C1 `VDD` 1.83% before the west margin's straps ([runs/rns_top_c6_ir_vdd.png](runs/rns_top_c6_ir_vdd.png), [runs/rns_top_c1_ir_vdd.png](runs/rns_top_c1_ir_vdd.png)) | sign-off, C6 |
| Top LVS, routing | clean | LVS pass (0 of 36,011 nets open); 0 router violations | sign-off, C6 |
| Top DRC | clean | clean on 422 of 2,108 windows (the tool's sample) | sign-off, C6 |
| Top power at the workload | | 154.4 mW (C3: 154.4) | sign-off, C6 |
| Top SLVT share | at most 25% | 13.81% of cells, 12.28% of area | `make targets-report`, C6 |
| Top clock balanced to slice latency (R7) | within 62 ps of the mean | port skew 23.7 ps at SS, 15.1 ps at TT, 23.9 ps at FF (C3: 24.1, 14.0, 22.9) | sign-off, C6 |
| Scan shift, slice | every chain | 8 of 8 chains, 7,422 flops | `make checks`, S11 |
| Scan shift, nine top chains | every chain | 9 of 9, 63,890 flops, 8,302 cycles on the final netlists (1,713 s); the planted `iso_n`-only clamp fails (1,774 s) | `make check-scan-top`, C6 |
| Slice outputs clamped | every one | 2,288 of 2,288 on the final netlists; the bypassed clamp fails (2,287 of 2,288) | `make check-clamps`, C6 ([runs/c6_release_checks.txt](runs/c6_release_checks.txt)) |
| Four-state, slice reset | control outputs known | pass on the routed slice | `make checks`, S11 |
| Four-state, top power cycle | top outputs known, served after | pass on the final netlists of both levels (7 reply beats correct); the open clamp fails | `make check-four-state`, C6 ([runs/c6_release_checks.txt](runs/c6_release_checks.txt)) |
| Flat timing across both levels | met | 18 of 18 items met between registers and macros: setup +16.2 ps (slow), hold +3.9 ps (fast); port paths printed apart, not judged (worst -3.1 ps of hold in `shift` slow from `pwr_off_req`, where sign-off meets it). C3 violated 3 items, C4 2 (setup -8.4 ps slow); the cut-period fault fails | `make flat-timing`, C6 |
| Slice views against flat timing | views within 5 ps of flat timing, or pessimistic | 13 of 240 rows optimistic by more than 5 ps, worst +18.3 ps (hold into `u_slice7`); C3 14 rows, C2 19. The planted fault fails; open after three attempts (`view_timing`) | `make view-timing`, C6 (views of V1) |
| Die area | 19,600 um2 slice, 210,800 um2 top | 19,600 and 210,800 um2; both goals pass | sign-off, C6 |
| Cells by kind | 24,000 a slice and 16,000 in the top planned | slice 25,114 synthesized, 32,299 routed (6,006 hold buffers, 1,782 repair, 1,168 clock tree); top 21,256 and 33,468 (4,689 hold, 7,871 repair, 2,288 clamps, 609 clock tree, 242 delay chains, 21 other: the route ECO's 9 port and 12 path repeaters); 291,860 in all | `make cell-kinds`, C6 |
| UPF names | every name in the final netlist, isolation instances equal to the clamps | pass, 2,288 isolation instances against 2,288 clamps; the misspelt clamp fails | `make check-upf`, C6 |
| IR drop split by level | 3% per rail at 1.25 times the workload; slice 0.75%, top 2.25% | `VDD` 1.961% (top cells), `VDDS` 1.922% (slice 0.301%, top pins 1.621%), `VSS` 2.000% (slice 0.568%, top pins 1.432%, top cells 1.419%): every rail and both shares met, with the whole bench run's activity on both final netlists | `make ir-split`, C6 |

## Closed and open

Closed: specification, interface and design review (findings R1 to R8, C1
to C5 and L1 fixed), Murphi models, the RTL of both levels and its freeze,
the self-checking testbench with coverage above 90%, constraints by mode,
the slice flow to GDS with its tree balance and ECO stages and its sign-off
(C6; C3 also with `--release`), the top's scan stitching, grid by domain,
clock tree balance, routing, route ECO and sign-off (C6), the IR split at
the workload run's activity, the hand-off set (`make handoff`), the UPF
name check, the cell counts by kind, and the project's own checks, each
with its failing case. The chip number of the replies, the request readies
after a ring update or reset and the `rst_n` minimum (cc374dc, tests
`reply_chip`, `serve_refusal`, `reset_entry` and `chip_switch`) are mended
in the RTL, the documents and the bench, and both levels are signed off on
the mended RTL (C6).

Open, with the runs that show them:

- The slice views against flat timing (`view_timing` in `signoff/pending`):
  13 of 240 rows optimistic by more than 5 ps on C6 (14 on C3, 19 on C2)
  after three attempts (runs V1 to V3). The design is not signed
  off on this item, and `make signoff` fails on it.
- Release 1.0 has not been made (see Release).
- No single `make signoff` has yet run from an empty `build/` to its
  summary without a stop: C6 kept C3's stages 1 to 5 (Status).

## Cell budget

Routed, the block holds 292,148 cells in C2 (291,962 in T19) against the
specification's plan of 208,000 (its budget table gives the counts by kind).
Nothing is removed here. The first kind to remove would be the hold buffers,
53,175 in all in C2: on S12's slice and T19's top, 4,921 of each slice's
6,006 and 3,540 of the top's 5,003 lead only to scan inputs,
on the direct hops of the chains, most of them inserted by the repair after
global routing at its 15 ps (slice) and 20 ps (top) hold margins. Ordering
the chains by clock-tree leaf, or keeping the margin only for the paths that
lose hold in detailed routing, would remove most of the 42,908 on scan hops.
Without any hold buffer a slice would still hold about 26,300 cells, above
the planned 24,000. The top's 7,815 repair buffers in C2 (7,759 in T19,
3,600 of them from placement repair and 3,596 on long wires) follow from the
floorplan's long nets, and no saving was measured for them.

## Known weaknesses

- A pending row that a fix closes fails sign-off until it is removed, and
  `make signoff` has no step between the flow and sign-off that would show
  it: C2's top sign-off failed on the row of C1's `VDD` drop and was run
  again (3,530 s). The DRC probe of the new M9 straps before C2 covered only
  the kit's M7 to M9 rules on a 45 um strip of the floorplan; sign-off's DRC
  samples 422 of the top's 2,108 windows.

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
  lumped 29.6 fF load on the clock pin; 19 of 240 compared rows stay
  optimistic by more than 5 ps on C2 (runs V1 to V3). The top's ECO stages keep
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
  activity propagated from their gates. Like sign-off's power check it
  counts the whole bench run, tree loading included; the hot-node window
  alone draws 17.2 against 17.4 mW a slice, and less on the load path.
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
- `make flat-timing` printed violated items and exited 0 until 76a7ee8, so
  it could not fail on a timing miss; C1 and C2 printed every item met. It
  fails on C3's and C4's violated items, and since db6c057 its planted
  faults include a copy of the SDC with a 900 ps period (besides a missing
  and a wrong SPEF). It judges only paths between registers and macros: a
  port's budget refers to the register nearest the mean clock arrival,
  which the flat netlist takes over the slices' registers too, so a port
  path's flat slack is not the specification's (C3: -8.5 ps of hold from
  `pwr_off_req` where sign-off reads +24.0 ps). The worst port paths are
  printed apart and not judged; sign-off judges the ports.
- The final Vt-swap script is an input of the slice's last stage too, so
  a change to it runs the slice's Vt swaps again from its route (C4 to C6:
  the same single swap and the same layout each time).
- The route ECO's fixes act after placement and routing: global placement
  still leaves a clamp's scan-open gate between `iso_n` and the `scan_en`
  port, and the repair after global routing works on the detour, which the
  route ECO then undoes. A moved gate takes its slice's `scan_en` net only
  when both nets come from the port through buffers. The repeaters go
  halfway along an L-shaped path, not along the routed wire.
- The route ECO estimates the wires of the nets that it changes, and its
  new detailed route can miss the estimate by tens of picoseconds: C4's
  route ECO estimated `load_valid` into `u_slice3` above +20 ps and routed
  it at -42.3 ps; the Vt-swap passes, three cells a path at the top,
  closed C6's -11.4 ps in their first pass.
- The bench's twelve runs are the most that sign-off's design check allows,
  so `+test` takes several names joined by commas, and `reply_chip`,
  `serve_refusal` and `reset_entry` run after `ring` and `resets` in the same
  simulation. The bench cannot see the core copy of the ring fields, so the
  tests judge each reply against the chip of the last two rounds, and the
  write of `serve_enable` = 0 with `chip_id` unchanged cannot show a late
  transfer (the late request is answered correctly); the same write with a
  new `chip_id` and the ring reset do. Requests for one node under two chip
  numbers meeting in one table entry are not driven.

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
each with its failing case. A run of commit 28ebc16 from a clean clone with
an empty HOME passed in 658 s on this machine; the nine-chain top scan is
left out there with a notice, since CI does not place the top.

`make signoff` rebuilds both levels from a clean checkout to GDS: the slice
flow, then the top's flow beside the slice's sign-off, then the top's
sign-off beside the own scripts (scan shift of every chain, clamps,
four-state, flat timing, the slice views against flat timing, the IR split
at the workload, the targets, the cell counts and the UPF check, each with
its failing case). It fails unless both levels give SIGNOFF PASS and every
script passes, and `build/signoff_run/summary.txt` holds the verdicts and
each step's wall time. It runs outside CI and takes several hours.
`TOP_RECORD=1 make signoff` runs the top's sign-off with `--record`, after
a change that moves the top's main figures; `runs/signoff.csv` is then
committed (C6, after the RTL change and the route ECO).
`make handoff` then collects the hand-off set into `build/handoff/` with its
manifest (Remote Node Server Integration Notes).

Other targets: `make bench`, `make mutants`, `make model`,
`make -C flow slice-place`, `slice-cts`, `slice-route`, `slice-finish`,
`slice-eco`, `slice-views`, `top-place`, `top-cts`, `top-route`, `top-finish`,
`top-eco`, `top-views`, `make early`, `make checks`, `make flat-timing`,
`make view-timing`, `make workload-activity`, `make ir-split`, `make ir-maps`,
`make targets-report`, `make cell-kinds` and `make check-upf`. Builds go to
`build/`.

## Release

Release 1.0 is not made: it is not signed off on the slice views against
flat timing (`view_timing`, open after three attempts). Both levels pass
sign-off on C6's layout (Status). The slice's release run passes on C3,
whose slice layout C6 keeps
([runs/rns_slice_release_c3.txt](runs/rns_slice_release_c3.txt)).
`make handoff` on C6's databases built the 22 files of the hand-off set
(HANDOFF PASS, sizes and hashes in
[runs/c6_handoff_manifest.txt](runs/c6_handoff_manifest.txt)).
