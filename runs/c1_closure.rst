=====================================================
C1: Clean Rebuild, IR Split at the Workload, Bumps
=====================================================

C1 is the first ``make signoff`` from a fresh clone with an empty
``build/``, run at 8 flow threads on this 15-core, 48 GB machine. Beside it,
the IR split was moved to the workload's activity and sign-off's bump
sources to the specification's plan. Both were judged on S12's and T19's
final layouts.

Clean rebuild
=============

The slice flow ran alone first, at commit 72901bc, with ``make -C flow
slice-eco``; ``make signoff`` then started at commit 27a3080 and reused
every slice stage, whose inputs had kept their content. The Vt-swap stage
had stopped the slice before: it looked for the top's slice clock pins on
every level ("8 slice clock pins expected"), so 72901bc gave the top's
settings to the top alone (``flow/rns_top/final.mk``).

The table below gives each step that has ended.

.. list-table:: C1 steps
   :header-rows: 1

   * - Step
     - Started (UTC)
     - Wall time
     - Result
   * - slice synthesis to GDS
     - 18:59
     - 2,906 s
     - pass; 26 Vt swaps; ``6_final.v`` byte-identical to S12's
   * - slice views, three sessions
     - 19:57
     - 510 s
     - pass, views with the input-slew tables (run V1)
   * - slice sign-off, ``-j 4``, beside the top's flow
     - 20:05
     - 968 s
     - SIGNOFF PASS, 28 checks; setup +3.7 ps, hold +3.9 ps, power 17.54 mW,
       die area 19,600 um2 (goal met), every figure as in S12
   * - top synthesis, floorplan, placement
     - 20:06
     - 6 minutes
     - pass
   * - top clock tree
     - 20:12
     - 8 minutes
     - pass
   * - top global route and its repair
     - 20:19
     - 100 minutes
     - 0 overflow; setup repair from 42 endpoints; hold repair on 3,793
       endpoints at its 20 ps margin (T15: 3,801)
   * - top detailed route
     - 21:59
     - 23 minutes
     - 2 violations (finish stage: setup -40.7 ps, TNS -135 ps)
   * - top route ECO
     - 22:31
     - 17 minutes
     - 488 slice-input drivers made stronger, 33 cells resized against 5 ps
       on the slices' checks; new route with 2 violations; setup -9.8 ps
   * - top Vt-swap passes
     - 22:48
     - 20 minutes
     - pass 1 routed the 2 nets again (0 violations) and swapped 13 cells,
       pass 2 swapped 4 and pass 3 none (T19 still swapped 8 in its fourth)
   * - top final report, GDS, views
     - 23:08
     - 12 minutes
     - setup WNS 0 and TNS 0, no hold violation in the flow's report
   * - top flow in all (``top_flow`` step)
     - 20:06
     - 11,656 s
     - pass

The top's sign-off (``-j 6``, 2,717 s from 23:20, beside the own scripts)
ends in SIGNOFF FAIL on one check, ``ir``: the top's ``VDD`` drop is 1.83%
against 1.8%, 12.8 mV at ``clkbuf_3_4_0_clkregion_west_net`` in the west
margin, about 145 um south of the band's six ``VDD`` bumps. It is the first
sign-off with the specification's bump plan (below). Every other check
passes (excerpt ``rns_top_signoff_c1.txt``):

=================  =====================  =====================
Figure             C1                     T19
=================  =====================  =====================
setup, SS          +13.7 ps               +26.7 ps
setup, TT / FF     +190.4 / +282.4 ps     +195.4 / +277.3 ps
hold, SS / FF      +12.3 / +9.6 ps        +8.1 / +10.1 ps
port skew, SS      18.0 ps                39.0 ps
IR ``VDD``         1.83% (plan's bumps)   1.66% (earlier bumps)
IR ``VDDS``        1.35%                  1.31%
IR ``VSS``         1.18%                  1.37%
power              154.4 mW               154.3 mW
DRC, LVS, routing  clean                  clean
=================  =====================  =====================

Sign-off's lock check is not applicable in the clone, which lies outside
the project's folder; ``signoff lock`` passes in the project at the same
commit. The ``VDD`` item now stands in the pending list. The next attempt
is a change of the top's ``VDD`` grid in the west margin at the
floorplan stage. ``make signoff`` resumes from the saved stages.

Own scripts on the clean netlists
=================================

The own scripts ran beside the top's sign-off, three chains at a time. The
table below gives each result.

.. list-table:: C1 own scripts
   :header-rows: 1

   * - Script
     - Wall time
     - Result
   * - ``check-scan``, ``check-scan-top``, ``check-scan-top-fault``
     - 63 s, 1,422 s, 1,524 s
     - slice 8 chains; top 9 of 9 chains, 63,876 flops, 8,300 cycles; the
       planted fault fails
   * - ``check-clamps``, ``check-four-state``, ``check-four-state-slice``
     - 21 s, 194 s, 16 s
     - 2,288 of 2,288 clamped; power cycle with 7 reply beats correct; slice
       reset; the planted faults fail (excerpt ``c1_release_checks.txt``)
   * - ``flat-timing``, ``flat-timing-fault``
     - 726 s, 75 s
     - 18 of 18 items met: setup +15.2 ps at SS (``u_load_route/head_q[8]``
       into ``u_slice3/u_load_in/entry[284]``), hold +3.9 ps at FF; faults fail
   * - ``view-timing``, ``view-timing-fault``
     - 90 s, 70 s
     - 19 of 240 rows optimistic by more than 5 ps, worst +18.4 ps (hold,
       scan hop from ``u_slice6`` to ``u_slice7``, 292 ps slack) and +10.1 ps
       (setup out of ``u_slice7``, 373 ps slack); setup into the slices within
       2.3 ps; the fault fails
   * - ``targets-report``, ``targets-fault``
     - 84 s, 82 s
     - met: top SLVT 13.67% of cells and 12.06% of area; faults fail
   * - ``cell-kinds``
     - 4 s
     - top 21,139 cells after synthesis and 33,756 routed (5,127 hold
       buffers, 7,815 repair buffers)
   * - ``ir-split``
     - 1,952 s
     - all rails met at 1.25 times the workload: ``VDD`` 1.899% (top cells),
       ``VDDS`` 1.886% (slice 0.287%, top pins 1.599%), ``VSS`` 1.971%
       (slice 0.569%, top pins 1.402%); at the workload itself its ``VDD``
       reads 1.52% where sign-off reads 1.83%, which this record put on the
       16 um pads; measured later (record ``c2_closure.rst``), the cause is
       the activity's window, not the pads
   * - ``check-upf``, ``check-upf-fault``
     - 2 s each
     - failed: the check used Python's tkinter, which the system Python of
       the clean environment lacks. Fixed at 5ee4f8a (the UPF is read by
       ``tclsh``); run again in the clone with the fix, the check passes
       (2,288 isolation instances against 2,288 clamps) and its fault fails

With 5 ps in place of 60 and 70 ps on the slices' checks, flat timing meets
every item, with more setup margin than T19 (+10.9 ps) and the same hold.

IR split at the workload
========================

``make ir-split`` took its power from a 0.2 toggle rate, which gave each
slice 39.6 mW against sign-off's 17.5 mW. ``make workload-activity`` now
runs the testbench's hot-node workload on both final netlists with the
kit's cell models and writes the activity of the workload window (4,903.1
to 8,028.1 ns) as SAIF, and the split reads it per slice copy and for the
top. M8 and M9 take M7's sheet resistance, as sign-off's analysis does.

.. list-table:: IR split at 1.25 times the workload (S12 and T19)
   :header-rows: 1

   * - Rail
     - Slice
     - Top pins
     - Top cells
     - Total
     - At a 0.2 toggle rate
   * - ``VDD``
     - none
     - none
     - 1.965%
     - 1.965%
     - 2.554%
   * - ``VDDS``
     - 0.287%
     - 1.599%
     - none
     - 1.886%
     - 4.437%
   * - ``VSS``
     - 0.569%
     - 1.402%
     - 1.295%
     - 1.971%
     - 4.199%

Every rail meets 3%, the slice share (0.569%) its 0.75% and the top share
(1.965%) its 2.25%. The copies draw 17.10 to 17.22 mW in the window (17.39
to 17.44 mW over the whole run, against sign-off's 17.54 mW), and the top
151.71 mW in all. At the workload itself the split reads the slice at 0.230%
(``VDD``) and 0.455% (``VSS``) against sign-off's 0.26% and 0.45%. The split
prints the remaining differences. Sign-off counts activity over the whole
bench run rather than the window, and the timer gives no activity to the
pins behind the macros' clock-to-output arcs (6,204 pins a slice, 4,576 in
the top), whose power is left out. The three planted faults (open slice
grid, no ``VDD`` bump, a SAIF whose scope names nothing) fail. The split
took 39 minutes, 24 of them to build the activity run.

Bump plan
=========

Sign-off's bump sources did not follow the specification's plan: they
started at y = 20 um and ran one checkerboard over the whole die, so four
slices had four ``VDDS`` bumps instead of five and the south row stood 8 um
inside the slices. ``flow/scripts/bump_sources.tcl`` now gives the plan of
the specification (from (35, 32) um, ``VDDS`` at each slice's corners and
centre; 40 ``VDDS``, 38 ``VSS`` and 6 ``VDD`` bumps) and fails on a bump
that lands on no strap of its net. Sign-off's IR check on T19 with the new
sources (``--only ir``) passes:

======  ===============  ===============
Rail    Earlier sources  Plan's sources
======  ===============  ===============
VDD     1.66%            1.75%
VDDS    1.31%            1.35%
VSS     1.37%            1.18%
======  ===============  ===============

The ``VDD`` drop rose because the band's bump row moved from y = 320 um to
332 um, further from the top cells in the west margin (worst node
``clkbuf_3_4_0_clkregion_west_net``). It is 0.05 points under the limit.
