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

<img src="runs/rns_top_c9_route.png" width="480" alt="routed top">

*The routed top of run C9 with the eight slices merged, metal layers only
(`flow/scripts/gds_image.py`): two rows of four slices, the 12 um channels
between them and the north band with the reply merge, the ring and the
sequencer.*

## Status

Both levels are signed off on the mended load window (562bf84). The slice
is unchanged and passes (**SIGNOFF PASS**, 29 checks); the top, run C9,
passes (**SIGNOFF PASS**, 29 checks, none pending; the project's own `view_timing` item
stays open, below). C9 is the top's last stage again on C7's route
(clone at 10b03c9): C8, the layout before it, met timing but failed sign-off
on two pins over the 320 ps slew limit and two M2 spacing violations at
`u_slice1`'s west routing strip, all left after the route ECO's new detailed
route. The route fix of the first Vt-swap pass (`flow/scripts/final_route_fix.tcl`)
now resizes or repeats the driver of each pin over 95% of the limit, guards
the strip side that a violation faces (M2 and M4 16 nm deep, and the M3
track next to it), widens the violators' guides by one cell and routes the
changed nets again; its extraction runs in a session of its own, since
`extract_parasitics` drops the router's patches from the database (run B of
C9 failed LVS and routing on that). Record:
[runs/c9_closure.rst](runs/c9_closure.rst), with C7 and C8 in
[runs/c7_c8_closure.rst](runs/c7_c8_closure.rst).

The cause of C7's work was placement: global placement left the register
of slice 3's returned load credit 365 um from the gates that it feeds, and
`load_valid` into `u_slice3` missed setup by 191.1 ps on the routed wires.
The route ECO moves such a register beside its loads
(`flow/scripts/final_path_fixes.tcl`, fix 4), which took that path from
-191.1 ps to within the margin.

- Slice `rns_slice`: **SIGNOFF PASS**, 29 checks, none pending, the locked
  limits compared (1,299 s, at 1c5e650, the slice's inputs unchanged
  since); its layout and every figure as in C6, C3, C2 and S12; the release
  run (`--release`) passed on C3. Setup +3.7 ps at SS, hold +3.9 ps at FF,
  IR `VDD` 0.26% and `VSS` 0.45%, DRC, LVS and routing clean, die area
  19,600 um2 (goal met). Excerpts:
  [runs/rns_slice_signoff_c9.txt](runs/rns_slice_signoff_c9.txt),
  [runs/rns_slice_release_c3.txt](runs/rns_slice_release_c3.txt).
- Top `rns_top` on C9: **SIGNOFF PASS** (1,879 s, `-j 10 --record`), 29
  checks, the locked limits compared. Setup +13.1 ps at SS, +194.6
  at TT and +274.5 at FF (`func` and `func_off`), `shift` +711.6 ps; hold
  +16.1 ps at SS, +9.8 at TT, +5.0 at FF; slew and
  capacitance within limits; IR `VDD` 1.59%, `VDDS` 1.35%, `VSS` 1.18%;
  LVS and routing clean, DRC clean on the tool's 422 windows; port skew up
  to 35.0 ps; power 154.6 mW. Excerpt:
  [runs/rns_top_signoff_c9.txt](runs/rns_top_signoff_c9.txt). C8:
  **SIGNOFF FAIL**, 25 of 28
  ([runs/rns_top_signoff_c8.txt](runs/rns_top_signoff_c8.txt)).
- The own scripts on C9: flat timing of both levels meets all 18 items
  (setup +13.1 ps at SS, hold +3.9 ps at FF, 1,047 s); clamps 2,288 of
  2,288, the UPF names and the cell counts pass, and the planted clamp and
  UPF faults fail. The
  others (scan shift of the nine top chains, four-state, targets, IR split,
  view timing) last ran on C8, whose top netlist differs from C9's by the
  route fix's three cells and the swaps: they passed there, view-timing
  excepted (23 of 240 rows).

The RTL is frozen at commit f6fed17 and has changed four times since: at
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
cycles a request offered as `rst_n` rose was taken and then lost. At
562bf84 the load window is loaded from the copy's next value as well, so
`load_ready` falls on the edge at which the copy sets `serve_enable` and
is never high in the same cycle as a request ready (interface
specification, sections 4.1 and 5); before, it fell one edge later, and
with the slices turning idle on that edge all three readies were high
together for one cycle (bench test `load_exclusion`, 4d39f75). A later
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
| Coverage, lines and branches over the bench runs | at least 90% each | pass, no exclusion: top 98.63% and 97.39%, slice 98.50% and 96.67% | sign-off, C9 (top) and C9 (slice) |
| Mutants, both levels | the specification's counts | pass: top 28 of 30 (control 19 of 20), slice 29 of 30 (control 18 of 20) | sign-off, C9 (top) and C9 (slice) |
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
| Top setup, hold at sign-off | 0 | C9 met: setup +13.1 ps at SS, +194.6 at TT, +274.5 at FF (`func` and `func_off`), `shift` +711.6 ps; hold +16.1 ps at SS, +9.8 at TT, +5.0 at FF; TNS 0. C8 met (+16.8 ps, hold +5.0 ps at FF); C7's route missed -191.1 ps at `u_slice3/load_valid` before the route ECO | sign-off, C9 |
| Top slew, capacitance at sign-off | Liberty and SDC limits | C9 met in every mode and corner. C8 missed on 2 pins (`u_reply_merge/capture_data_q[1121]/SI` 369.8 ps, `u_reply_merge/g_column[1].u_link/_218_/B` 360.8 ps at SS), mended by the route fix (a halfway repeater and a BUFx16f driver) | sign-off, C9 |
| Top IR drop at sign-off, own share | 1.8% per rail | `VDD` 1.59%, `VDDS` 1.35%, `VSS` 1.18%, with the specification's bump plan; C8 1.59, 1.35 and 1.18%; C1 `VDD` 1.83% before the west margin's straps ([runs/rns_top_c6_ir_vdd.png](runs/rns_top_c6_ir_vdd.png), [runs/rns_top_c1_ir_vdd.png](runs/rns_top_c1_ir_vdd.png)) | sign-off, C9 |
| Top LVS, routing | clean | clean. C8: 2 M2 spacing violations at x = 164.01 um against `u_slice1`'s west strip (`net13843`, `net21170`), mended by the route fix's guards; C9's run B: 35,606 minimum-area and corner-spacing markers and 6 database shapes missing from the GDS, from writing the database after `extract_parasitics` | sign-off, C9 |
| Top DRC | clean | clean on 422 of 2,108 windows (the tool's sample) | sign-off, C9 |
| Top power at the workload | | 154.6 mW (C8: 154.6) | sign-off, C9 |
| Top SLVT share | at most 25% | 13.77% of cells, 12.43% of area | `make targets-report`, C8 |
| Top clock balanced to slice latency (R7) | within 62 ps of the mean | port skew up to 35.0 ps (C8: 35.0 ps) | sign-off, C9 |
| Scan shift, slice | every chain | 8 of 8 chains, 7,422 flops | `make checks`, S11 |
| Scan shift, nine top chains | every chain | 9 of 9, 63,890 flops, 8,302 cycles on the final netlists (1,778 s); the planted `iso_n`-only clamp fails (1,802 s) | `make check-scan-top`, C8 |
| Slice outputs clamped | every one | 2,288 of 2,288 on the final netlists; the bypassed clamp fails (2,287 of 2,288) | `make check-clamps`, C9 |
| Four-state, slice reset | control outputs known | pass on the routed slice | `make checks`, S11 |
| Four-state, top power cycle | top outputs known, served after | pass on the final netlists of both levels (7 reply beats correct); the open clamp fails | `make check-four-state`, C8 |
| Flat timing across both levels | met | 18 of 18 items met between registers and macros: setup +13.1 ps (slow), hold +3.9 ps (fast); port paths printed apart, not judged. C8 +18.2 and +3.9 ps; C3 violated 3 items, C4 2; the cut-period fault fails (C8) | `make flat-timing`, C9 |
| Slice views against flat timing | views within 5 ps of flat timing, or pessimistic | 23 of 240 rows optimistic by more than 5 ps, worst +11.1 ps (hold out of `u_slice0` at FF); C6 13 rows (worst +18.3 ps), C3 14, C2 19. The planted fault fails; open after three attempts (`view_timing`) | `make view-timing`, C8 (views of V1) |
| Die area | 19,600 um2 slice, 210,800 um2 top | 19,600 and 210,800 um2; both goals pass | sign-off, C9 |
| Cells by kind | 24,000 a slice and 16,000 in the top planned | slice 25,114 synthesized, 32,299 routed (6,006 hold buffers, 1,782 repair, 1,168 clock tree); top 21,256 and 34,074 (5,166 hold, 7,974 repair, 2,288 clamps, 617 clock tree, 252 delay chains, 29 other: the route ECO's 9 port and 18 path repeaters and the route fix's 2 slew repeaters); 292,466 in all | `make cell-kinds`, C9 |
| UPF names | every name in the final netlist, isolation instances equal to the clamps | pass, 2,288 isolation instances against 2,288 clamps; the misspelt clamp fails | `make check-upf`, C9 |
| IR drop split by level | 3% per rail at 1.25 times the workload; slice 0.75%, top 2.25% | `VDD` 1.989% (top cells), `VDDS` 1.922% (slice 0.301%, top pins 1.621%), `VSS` 2.001% (slice 0.568%, top pins 1.433%, top cells 1.373%): every rail and both shares met, with the whole bench run's activity on both final netlists | `make ir-split`, C8 |

## Closed and open

Closed: specification, interface and design review (findings R1 to R8, C1
to C5 and L1 fixed), Murphi models, the RTL of both levels and its freeze,
the self-checking testbench with coverage above 90%, constraints by mode,
the slice flow to GDS with its tree balance and ECO stages and its sign-off
(C9; C3 also with `--release`), the top's sign-off on the mended load
window (C9), the top's scan stitching, grid by domain,
clock tree balance and routing, the IR split at the workload run's
activity, the hand-off set (`make handoff`, on C6), the UPF name check, the
cell counts by kind, and the project's own checks, each with its failing
case. The chip number of the replies, the request readies after a ring
update or reset, the `rst_n` minimum (cc374dc) and the load window
(562bf84, test `load_exclusion`) are mended in the RTL, the documents and
the bench.

Open, with the runs that show them:

- The slice views against flat timing (`view_timing` in `signoff/pending`):
  23 of 240 rows optimistic by more than 5 ps on C8 (13 on C6, 14 on C3,
  19 on C2) after three attempts (runs V1 to V3); not run on C9. The design
  is not signed off on this item, and `make signoff` fails on it.
- Release 1.0 has not been made (see Release).
- No single `make signoff` has yet run from an empty `build/` to its
  summary without a stop: C9 kept C7's top stages 1 to 5 and C6's slice
  stages, and its sign-offs and own scripts ran by hand (runs/c9_closure.rst).
  Of the own scripts only flat timing and the light checks ran on C9; scan
  shift, four-state, targets, the IR split and view timing last ran on C8.
- `make handoff` has not run on C9's databases (its last run is on C6's).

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
  a violation names and those that its slew fixes change; a detailed route
  in a session of its own keeps every other net's wires (trial on C8's
  final database: 2 of 36,612 nets changed). Its guards come from one case,
  C8's two M2 spacings at `u_slice1`'s west strip: a violation on another
  layer or side gets the same rule untried, a guarded M3 track shorts any
  other net's wire on it (none in C9), and the guards stay in the database
  as routing obstructions. Its slews are read without the SDC, so a pin
  that no mode times is mended too. Without the M3 track guard and the
  widened guides the router rebuilt the violations on the same track
  (C9 run A and two trials).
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
- The route ECO moves a register beside its loads only after routing
  (fix 4); global placement still puts it where C7 had it. The moved
  register's clock pin joins its new neighbour's clock net, so its latency
  is that net's, and its scan-in and scan-out wires grow (C8: 425 to 915
  um, buffered by the repair). A long wire whose halfway points both lie
  inside a slice gets no repeater (C8: two).
- The route ECO's new detailed route routes every net again, and C8's
  final report read -54.6 ps where the route ECO had estimated +27.6 ps;
  the Vt-swap passes closed it (C9: 30, 9 and 0 swaps). It leaves a few
  pins near the slew limit and a few violations, which the route fix then
  mends (C9: 3 pins, 2 spacings).
- `extract_parasitics` drops the router's patches from the database that
  it reads. A session that writes the database after it loses them: C9's
  run B then failed sign-off's routing (35,606 minimum-area and corner
  markers) and LVS (6 shapes missing from the GDS). The route fix extracts
  in a child session; no other stage writes after extracting.
- The bench's twelve runs are the most that sign-off's design check allows,
  so `+test` takes several names joined by commas, and `reply_chip`,
  `serve_refusal` and `reset_entry` run after `ring` and `resets` in the same
  simulation. The bench cannot see the core copy of the ring fields, so the
  tests judge each reply against the chip of the last two rounds, and the
  write of `serve_enable` = 0 with `chip_id` unchanged cannot show a late
  transfer (the late request is answered correctly); the same write with a
  new `chip_id` and the ring reset do. Requests for one node under two chip
  numbers meeting in one table entry are not driven.
- `load_exclusion` aims its sweep from two probe trials and relies on
  `ring_clk` being exactly 8 `core_clk` periods, so that every trial
  meets the copy edge at the same distance; it fails if the copy edge
  moves between trials. The every-edge check of `load_ready` against the
  request readies fires only in the trial whose slices turn idle on the
  copy edge, and the check that `load_ready` is low from the copy edge on
  catches every opened trial of the old RTL.
- A core reset that comes while the ring's transfer request and the
  core's acknowledge are both high can leave the handshake one phase
  behind: the ring then toggles its request on every `ring_clk` edge
  against the acknowledge of the phase before, and a round takes 16
  `core_clk` edges instead of 48. A probe bound into `rns_ring` in a
  scratch build of the bench showed it in the `random` runs with seeds 3,
  4 and 7 at 562bf84 (in seed 7 the first such reset was followed by
  48-edge rounds again, the second was not). Every value still
  arrives, and the capture stays safe because the core captures within
  5 ns of the request, before the next `ring_clk` edge (interface
  specification, section 7.4), but the stability of the transfer data then
  rests on that clock ratio and not on the acknowledge. The RTL is not
  changed for it here.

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
each with its failing case. A run of commit bf162b4 from a clean clone with
an empty HOME passed in 667 s on this machine; the nine-chain top scan is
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
committed (C9, the top's first sign-off on the mended load window).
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

Release 1.0 is not made: the design is not signed off on the slice views
against flat timing (`view_timing`, open after three attempts), and the
top's release run (`--release`) has not been made on C9. Both levels pass
sign-off on C9's layout (Status). The slice's release run passes on C3,
whose slice layout C6 to C9 keep
([runs/rns_slice_release_c3.txt](runs/rns_slice_release_c3.txt)).
`make handoff` on C6's databases built the 22 files of the hand-off set
(HANDOFF PASS, sizes and hashes in
[runs/c6_handoff_manifest.txt](runs/c6_handoff_manifest.txt)); it has not
run on C9's.
