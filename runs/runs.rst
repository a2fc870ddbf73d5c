============
Run Register
============

Every flow run that decided something is listed below, failed ones too. WNS
and TNS are setup at SS in ``func`` with 5% OCV and 30 ps uncertainty; before
the clock tree the clocks are ideal. Hold, overflow and DRC are given once the
stage that produces them has run. Area is the standard-cell area without the
banks.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - rns_slice
     - RTL 077715b, flow ec9ff31 (first version)
     - placement
     - -57.7
     - -163,000
     - not run
     - not run
     - not run
     - not recorded
     - ``s1_s2_slice_place.rst``
   * - S2
     - rns_slice
     - RTL 077715b, flow ec9ff31
     - placement
     - -10.1
     - -152
     - not run
     - not run
     - not run
     - 4,752
     - ``s1_s2_slice_place.rst``
   * - S3
     - rns_slice
     - d6f6f54 (CI run from a clean clone)
     - placement
     - +31.8
     - 0
     - not run
     - not run
     - not run
     - 4,180
     - ``s3_slice_place.rst``
   * - S4
     - rns_slice
     - 101c4bb (CI run from a clean clone)
     - placement
     - -11.8
     - -11.8
     - not run
     - not run
     - not run
     - 4,197
     - ``s4_slice_place.rst``
   * - S5
     - rns_slice
     - d6f6f54 (the S3 build)
     - clock tree, failed (RSZ-0060)
     - -35.6
     - not kept
     - -148.1
     - not run
     - not run
     - not kept
     - ``s5_s6_slice_cts.rst``
   * - S6
     - rns_slice
     - 75eee76 (separate build)
     - clock tree
     - +1.4
     - 0
     - +5.0
     - not run
     - not run
     - 10,435 (with taps, tree and hold buffers)
     - ``s5_s6_slice_cts.rst``
   * - S7
     - rns_slice
     - 75eee76 (separate build, same as S6)
     - global route, repair not finished
     - -181.0
     - -84,000
     - -252 before repair
     - 0
     - not run
     - not kept
     - ``s7_slice_global_route.rst``
   * - S8
     - rns_slice
     - 664813d (placement of 75eee76)
     - GDS
     - -35.7 (sign-off -25.0)
     - -768
     - -17.4 (sign-off -17.3)
     - 0
     - 0 router violations
     - 10,487 with banks (56%)
     - ``s8_slice_route.rst``
   * - S9
     - rns_slice
     - bf7456a (placement of 75eee76)
     - global route, then stopped in detailed routing
     - 0 at global route
     - 0
     - +5.0 with 526 buffers
     - 0
     - not run
     - not kept
     - ``s9_s10_slice_route.rst``
   * - S10
     - rns_slice
     - bf7456a (placement of 75eee76)
     - GDS, full sign-off
     - +3.4 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0 router violations, DRC pass
     - 10,795 with banks (57.3%)
     - ``s9_s10_slice_route.rst``
   * - T1
     - rns_top
     - RTL 077715b, flow ec9ff31
     - placement (slice abstract from S2)
     - -198.7
     - -2,827
     - not run
     - not run
     - not run
     - not recorded
     - ``t1_top_place.rst``
   * - T2
     - rns_top
     - RTL f6fed17, slice views from S3, 4 threads
     - placement
     - -30.8
     - -84
     - not run
     - not run
     - not run
     - not recorded
     - ``t2_top_place.rst``
   * - T3
     - rns_top
     - 54eb574 (65fe11d on its branch)
     - global route, stopped
     - -61.0 at placement
     - -230
     - not meaningful (placed slice views)
     - 129,830
     - not run
     - 3,697
     - ``t3_top_route.rst``
   * - S11
     - rns_slice
     - ea1933b and d4d926b (merged at cdfaf84)
     - GDS, ECO, full sign-off (PASS)
     - met (sign-off; -4.4 before the ECO)
     - 0
     - met (sign-off; -1.4 before the ECO)
     - 0
     - 0 router violations, DRC pass
     - 10,785 with banks (57.3%)
     - ``s11_slice_route.rst``
   * - S12
     - rns_slice
     - 3713311 (S11's flow; rebuilt on a new machine)
     - GDS, ECO, full sign-off (PASS)
     - +3.7 (sign-off)
     - 0
     - +3.9 (sign-off)
     - 0
     - 0 router violations, DRC pass
     - as S11
     - ``t8_t9_top_route.rst``, ``rns_slice_signoff_s12.txt``
   * - T4
     - rns_top
     - 8d3b7bc to c370b07, S10 slice views
     - global route, stopped at 31 overflow
     - +33.3 at placement (register paths)
     - not meaningful (ideal clocks at the slice ports)
     - +5.0 after the tree (flow, placement parasitics)
     - 31
     - not run
     - not recorded
     - ``t4_top_route.rst``
   * - T5
     - rns_top
     - 3236758, S11 slice views
     - final report and GDS, signed off but for DRC
     - -484.6 (sign-off)
     - -22,770 (sign-off)
     - -169.0 at FF (sign-off)
     - 0
     - 0 router violations
     - 4,141
     - ``t5_top_route.rst``
   * - T6
     - rns_top
     - T5's tree database, the global-route stage with its repair (flow at the next commit)
     - global route with repair, trial
     - not judged (flow mode)
     - not judged
     - +10.0 (flow, global-route parasitics)
     - 0
     - not run
     - not recorded
     - ``t5_top_route.rst``
   * - T7
     - rns_top
     - c5ece0e (synthesis), 776a066 (floorplan to global route), 20a8e5a (detailed route on), S11 slice views
     - final report and GDS; sign-off in ``t7_top_route.rst``
     - -61.8 (func, SS, placement parasitics on the global-route database; only scan paths fail, functional paths +59.8)
     - -198 (same)
     - +10.0 (flow, global-route parasitics)
     - 0
     - 6 router violations left after 64 iterations (M6, north row's edges)
     - not recorded
     - ``t7_top_route.rst``
   * - T8
     - rns_top
     - 959e5b8, S12 slice views
     - global route, stopped in its repair
     - 0 at placement (ideal clocks)
     - 0 (same)
     - -92.1 after the tree (flow, placement parasitics; 2,570 endpoints before repair)
     - not reached
     - not run
     - not recorded
     - ``t8_t9_top_route.rst``
   * - T9
     - rns_top
     - T8's placement, df3b9bf from the clock tree, S12 slice views
     - global route; its hold repair at 40 ps margin still running when the session landed
     - +4.5 after setup repair at global route (flow)
     - not recorded
     - +5.0 after the tree (flow, 2,270 buffers); at global route the hold repair held at -10.7 (u_load_route/head_q[1]/SI)
     - 0
     - not run
     - not recorded
     - ``t8_t9_top_route.rst``
   * - T10
     - rns_top
     - d9b031f to placement, 67e41d5 from the clock tree, S12 slice views
     - GDS, Vt swaps on the routed top, sign-off (every check)
     - -17.9 (sign-off, 2 endpoints)
     - -21.4 (sign-off)
     - -3.1 at FF (sign-off, 2 endpoints); +19.4 in the flow after the global-route repair at 20 ps margin
     - 0 (13 minutes)
     - 2 markers (M6.S.1); 3 router violations
     - 4,924
     - ``t10_t11_top.rst``
   * - T11
     - rns_top
     - 591b06e (T10's flow with the grid on the bump rows), S12 slice views
     - GDS, Vt swaps on the routed top, sign-off (every check; lvs, power, ir, drc on the GDS merged again)
     - -3.8 (sign-off, 1 endpoint)
     - -3.8 (sign-off)
     - met (sign-off)
     - 0
     - 10 markers (M6.S.1, M6.AUX.3); 13 router violations, 1 LVS short
     - not recorded
     - ``t10_t11_top.rst``
   * - T12
     - rns_top
     - 500f684 to ffe439b (edge strips, slew limits, stray clock sinks, delay-buffer lines, channel feeds), 616b38b route ECO, S12 slice views
     - GDS, route ECO and Vt swaps; full sign-off before the route ECO, six checks after it
     - -11.1 (sign-off, 1 endpoint; -52.8 before the route ECO)
     - -11.1 (sign-off)
     - met at every corner (sign-off)
     - 0 (16 minutes; the first try with a south strip: 1)
     - 10 markers (M6.S.1) before the route ECO; 19 router violations after it, 14 of them at routing obstructions
     - not recorded
     - ``t12_top.rst``
   * - T13
     - rns_top
     - 56ef43f (SDC slew limit, M6 grid off the row edges, edge strips from the outline and on M7, west margin M7 strap, route ECO margins), S12 slice views
     - GDS, route ECO and Vt swaps; full sign-off before the route ECO and of the final layout (recorded)
     - -64.2 (sign-off, 16 endpoints; -35.7 before the route ECO)
     - -358.7 (sign-off)
     - +4.5 (sign-off; -13.6 before the route ECO)
     - 0 (12 minutes)
     - clean (422 windows), before and after the route ECO; 3 router violations at routing obstructions
     - 5,328
     - ``t13_top.rst``
   * - T14
     - rns_top
     - 3800376 (tree stage without dead branches, strays behind wire buffers regrouped; route ECO on placement estimates, sizing-only setup repair), 1fa7e65 (Vt swaps in up to four passes, slew swaps); run from the tree stage on T13's placement, S12 slice views
     - GDS, route ECO and Vt swaps; --only checks before the route ECO; full sign-off of the final layout (recorded)
     - +9.2 (sign-off; -43.0 before the route ECO, -6.2 after one Vt pass)
     - 0 (sign-off; -141 before the route ECO)
     - +10.2 (sign-off; +2.8 before the route ECO)
     - 0 (9 minutes)
     - clean (422 windows); 1 router violation at a routing obstruction
     - 5,325
     - ``t14_top.rst``
   * - T15
     - rns_top
     - 67e7490 (region groups with roots of their own, strays behind wire buffers regrouped, BUFx6f leaves and BUFx4 delay chains grown from their input); run from the tree stage on T14's placement, S12 slice views
     - GDS, route ECO and Vt swaps; full sign-off of the final layout (recorded)
     - +12.5 (sign-off)
     - 0 (sign-off)
     - +3.2 (sign-off)
     - 0 (8 minutes)
     - clean (422 windows); 2 router violations at a routing obstruction
     - 5,022
     - ``t15_top.rst``
   * - T16
     - rns_top
     - 201007b (route ECO: the global router's layer range set again before its incremental route); run from the finish stage on T15's routed database
     - GDS, route ECO and Vt swaps; --only electrical,routing of the final layout
     - not signed off in full (flow: setup +20.1 estimated after the route ECO)
     - not signed off in full
     - not signed off in full
     - 0 (T15's global route)
     - 2 router violations at routing obstructions; slew met (T15: 11 pins)
     - not measured
     - ``t16_t19_top.rst``
   * - T17
     - rns_top
     - af95d1a (route ECO: stronger drivers on slice input pins over 120 ps, setup repair with 60 ps more on the slices' checks); run from the finish stage on T15's routed database
     - GDS, route ECO and Vt swaps; full sign-off of the final layout (recorded)
     - +17.5 (sign-off)
     - 0 (sign-off)
     - +8.1 (sign-off)
     - 0 (T15's global route)
     - clean (422 windows); 1 router violation at a routing obstruction
     - 5,056
     - ``t16_t19_top.rst``
   * - T18
     - rns_top
     - 8076aa4 (the first Vt-swap pass routes again the nets that the route ECO left in violation); run from the finish stage on T15's routed database
     - GDS, route ECO, route fix and Vt swaps; full sign-off of the final layout (recorded)
     - +11.6 (sign-off)
     - 0 (sign-off)
     - +8.1 (sign-off)
     - 0 (T15's global route)
     - clean (422 windows); 0 router violations; SIGNOFF PASS
     - 5,056
     - ``t16_t19_top.rst``
   * - T19
     - rns_top
     - 3e7b6bd (Vt-swap passes planned against 70 ps more on the slices' checks, on the routed parasitics); run from the finish stage on T15's routed database
     - GDS, route ECO, route fix and Vt swaps; full sign-off of the final layout (recorded)
     - +26.7 (sign-off)
     - 0 (sign-off)
     - +8.1 (sign-off)
     - 0 (T15's global route)
     - clean (422 windows); 0 router violations; SIGNOFF PASS; flat timing met
     - 5,056
     - ``t16_t19_top.rst``
   * - C1 slice
     - rns_slice
     - 72901bc to 27a3080, clean clone with an empty ``build/`` (``make signoff``)
     - GDS; full sign-off
     - +3.7 (sign-off)
     - 0 (sign-off)
     - +3.9 (sign-off)
     - 0
     - clean (40 windows); 0 router violations; SIGNOFF PASS; netlist identical to S12
     - 5,095
     - ``c1_closure.rst``
   * - C1 top
     - rns_top
     - 27a3080 (slice views with OCV and slew tables, 5 ps margins), clean clone (``make signoff``)
     - GDS; full sign-off
     - +13.7 (sign-off)
     - 0 (sign-off)
     - +9.6 (sign-off)
     - 0
     - clean (422 windows); 0 router violations; SIGNOFF FAIL on ``ir`` only (``VDD`` 1.83% against 1.8%); flat timing met
     - 5,091
     - ``c1_closure.rst``
   * - C2 slice
     - rns_slice
     - C1's clean clone at 5cb8a53 (``make signoff``; every slice stage reused)
     - GDS; full sign-off
     - +3.7 (sign-off)
     - 0 (sign-off)
     - +3.9 (sign-off)
     - 0
     - clean (40 windows); 0 router violations; SIGNOFF PASS; every figure as C1
     - 5,095
     - ``c2_closure.rst``
   * - C2 top
     - rns_top
     - C1's clean clone at 5cb8a53 (west margin's VDD straps on M9), rebuilt from the floorplan (``make signoff``); sign-off again at 23d603c (stale pending row removed)
     - GDS; full sign-off, twice
     - +13.7 (sign-off)
     - 0 (sign-off)
     - +9.6 (sign-off)
     - 0
     - clean (422 windows); 0 router violations; IR ``VDD`` 1.55%; SIGNOFF FAIL inside ``make signoff`` on the stale pending row alone, then SIGNOFF PASS (29 checks) run again; flat timing met
     - 5,091
     - ``c2_closure.rst``
   * - C3 slice
     - rns_slice
     - fresh clone, empty ``build/``: slice flow at b889f94, ``make signoff`` at 6621d56 (slice inputs unchanged, every stage reused); top RTL change at cc374dc
     - GDS; full sign-off; release run
     - +3.7 (sign-off)
     - 0 (sign-off)
     - +3.9 (sign-off)
     - 0
     - clean (40 windows); 0 router violations; SIGNOFF PASS, and SIGNOFF PASS with ``--release``; views equal C2's
     - 5,095
     - ``c3_closure.rst``
   * - C3 top
     - rns_top
     - same clone; top from synthesis with the RTL of cc374dc; Vt-swap pass 2 stopped on a port in the slew report, passes 2 to 4 run again with 4b36696's mend
     - GDS; full sign-off
     - -128.7 (sign-off)
     - -529.8 (sign-off, ``func`` SS)
     - +8.5 (sign-off)
     - 0
     - clean (422 windows); 0 router violations; IR ``VDD`` 1.57%; SIGNOFF FAIL on setup (scan hop into ``u_slice4``, ``load_valid`` into ``u_slice3`` in ``func_off``) and on the slew at ``scan_out[7]``; flat timing 3 of 18 items violated
     - 5,084
     - ``c3_closure.rst``
   * - C4 top
     - rns_top
     - C3's clone at 2fce05f: the top's last stage again on C3's routed top (route ECO with the scan-open gates moved, ``scan_out`` repeaters)
     - GDS; full sign-off (``--record``)
     - -7.7 (sign-off)
     - -7.7 (sign-off)
     - +7.2 (sign-off)
     - 0
     - SIGNOFF FAIL on setup (``load_valid`` into ``u_slice3``) and on the slew at the moved ``u_clamp7/u_scan_open/B`` (422.6 ps); scan hop +130.9 ps; flat timing 2 of 18 items violated
     - 5,081
     - ``c6_closure.rst``
   * - C5 top
     - rns_top
     - clone at fdc9fbc with C4's build: Vt-swap passes with three swaps a path
     - GDS; sign-off stopped after ``slack`` and ``electrical``
     - +14.9 (sign-off)
     - 0
     -
     - 0
     - ``slack`` passes; ``electrical`` fails as in C4; stopped once C6 had started
     -
     - ``c6_closure.rst``
   * - C6 slice
     - rns_slice
     - clone at 1b4cbf3 with C5's build: every slice stage kept (the last one had run again in C4 and C5 with the same layout)
     - GDS; full sign-off
     - +3.7 (sign-off)
     - 0 (sign-off)
     - +3.9 (sign-off)
     - 0
     - SIGNOFF PASS, 28 checks, every figure as C3
     - 5,095
     - ``c6_closure.rst``
   * - C6 top
     - rns_top
     - same clone: the top's last stage again on C3's routed top (route ECO with the moved gates on their slice's ``scan_en`` net, repeaters within 60 ps)
     - GDS; full sign-off (``--record``)
     - +17.0 (sign-off)
     - 0 (sign-off)
     - +7.5 (sign-off)
     - 0
     - clean (422 windows); 0 router violations; IR ``VDD`` 1.57%; SIGNOFF PASS, 28 checks (``record`` renewed, not judged); flat timing 18 of 18 items met
     - 5,086
     - ``c6_closure.rst``
   * - C7 slice
     - rns_slice
     - clone at 4d39f75 with C6's build: every slice stage kept, views equal C6's
     - GDS; full sign-off (bench with ``load_exclusion``)
     - +3.7 (sign-off)
     - 0 (sign-off)
     - +3.9 (sign-off)
     - 0
     - SIGNOFF PASS, 28 checks, every figure as C6
     - 5,095
     - ``c7_c8_closure.rst``
   * - C7 top
     - rns_top
     - same clone, top from synthesis on 562bf84's RTL; last stage with the route ECO of 0c3dcc3 (fix 4)
     - final report after the route ECO; stopped in the first Vt-swap pass
     - -164.6 (after the repair at global route), -191.1 (routed), -100.1 (final report after the route ECO)
     - -479 (final report)
     - not judged
     - 0
     - not run; 5 pins over the slew limit at the final report
     - not recorded
     - ``c7_c8_closure.rst``
   * - C8 top
     - rns_top
     - same clone at bd768a0: the last stage again on C7's route (halfway repeaters at clear points, moved registers on their neighbour's ``scan_en`` net)
     - GDS; full sign-off (``--record``)
     - +16.8 (sign-off)
     - 0 (sign-off)
     - +5.0 (sign-off)
     - 0
     - clean (422 windows); 2 M2 spacing violations (``routing``); 2 pins over the slew limit; SIGNOFF FAIL (``electrical``, ``routing``, ``crossings``); flat timing 18 of 18 items met
     - 5,161
     - ``c7_c8_closure.rst``
   * - C9 slice
     - rns_slice
     - clone of C7 and C8 at 1c5e650: every slice stage kept, views equal C6's
     - full sign-off, the locked limits compared
     - +3.7 (sign-off)
     - 0 (sign-off)
     - +3.9 (sign-off)
     - 0
     - SIGNOFF PASS, 29 checks, every figure as C6
     - 5,095
     - ``c9_closure.rst``
   * - C9 top, runs A and B
     - rns_top
     - same clone at 1c5e650 (A, stopped after its first pass) and 90806f5 (B): the last stage again on C7's route with the extended route fix
     - A: first Vt-swap pass, 4 violations left; B: GDS, sign-off stopped after 1,111 s
     - +13.1 (final report, B)
     - 0
     - not judged
     - 0
     - B: router 0 violations, slews fixed; sign-off FAIL in ``routing`` (35,606 markers, no router patch), ``lvs`` (6 shapes missing from the GDS) and ``electrical`` (stale pending row)
     - not recorded
     - ``c9_closure.rst``
   * - C9 top, run C
     - rns_top
     - fresh clone at 10b03c9 with the C7/C8 clone's build copied in: the last stage again on C7's route (route fix with guards, widened guides and a child extraction)
     - GDS; full sign-off (``--record``)
     - +13.1 (sign-off)
     - 0 (sign-off)
     - +5.0 (sign-off)
     - 0
     - clean (422 windows); router 0 violations; LVS pass; no pin over the slew limit; SIGNOFF PASS, 29 checks (``record`` renewed, not judged); flat timing 18 of 18 items met
     - 5,162
     - ``c9_closure.rst``
