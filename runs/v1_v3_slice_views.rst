=====================================
Runs V1 to V3: slice timing views
=====================================

The top is built and signed off on the slice's Liberty views. Until this
work, top timing on the views was up to 57 ps kinder than flat timing
across both levels (run T15), and the top's last stage repaired the paths
into the slices against 60 and 70 ps of extra setup uncertainty to make up
for it. Runs V1 to V3 found the causes and rebuilt the views. Each was
judged by ``make view-timing`` on T19's final layout: the worst
register-to-register path into and out of every slice copy, setup and hold,
in ``func``, ``func_off`` and ``shift`` at SS, TT and FF, on the views
against flat timing with both levels' netlists and SPEF (240 rows with a
path; with the slices off, ``func_off`` has no path out of them). A row is
optimistic when the view's slack exceeds the flat slack by more than 5 ps.

Causes
======

A trial session on S12's layout showed two causes. First,
``write_timing_model`` leaves the SDC's timing derates out: the view and the
model written with every derate set to 1.0 were identical, and at
``load_data[38]`` the derated setup constraint is -137.2 ps against the
model's -159.8 ps. Second, every input gets one scalar constraint at zero
input slew, while the top drives the slice pins with up to 274 ps at SS
(T19, 233 pins at 140 ps or more). At 120 ps the hold buffers behind
``load_data[38]`` are 33 ps slower than at zero slew.

Runs
====

The table below gives the result of each attempt.

.. list-table:: View attempts on T19's layout
   :header-rows: 1

   * - Run
     - Views
     - Rows optimistic by more than 5 ps
     - Worst setup
     - Worst hold
     - Kept
   * - before
     - ``write_timing_model`` alone (S12's views)
     - 148 of 240
     - +72.2 ps (out of ``u_slice4``, SS)
     - +16.6 ps
     - no
   * - V1
     - every constraint timed again with the derates, as a table over the
       input slew (0 to 320 ps)
     - 12 of 240
     - +10.1 ps (out of ``u_slice7`` into ``u_reply_merge/capture_mask_q[36]``, SS)
     - +18.7 ps (scan hop ``u_slice2`` to ``u_slice3``, 244 ps slack, SS)
     - yes
   * - V2
     - V1 with the clock pin driven at the top's 41, 30 and 24 ps of slew
     - 103 of 240
     - +10.6 ps
     - +14.8 ps
     - no
   * - V3
     - V1 with the clock pin's 29.6 fF lumped load cut to 12 fF
     - 78 of 240
     - +6.4 ps
     - +19.7 ps
     - no

In V1 every path into a slice agrees with flat timing within 2.0 ps in
setup, and every path out of a slice within 1.9 ps in hold. V2 made every
latency inside the slice about 8 ps longer at SS, which moved the hold rows
out of the slices and the setup rows into them past the limit, so the
slew at the clock pin in flat timing is well below the view session's 41
ps. V3 tested whether the view's lumped clock-pin load slows the top's
clock buffers that drive a slice pin (in flat timing ``clkfeed_11`` takes
22.7 ps at SS, on the views 31.1 ps). With the lighter pin the slice
clocks arrived earlier and the paths into the slices became optimistic in
hold, so the lumped load is not the main cause.

What is left
============

The 12 rows left in V1 are three paths, each in several modes:

- Hold into ``u_slice1``, ``u_slice3`` and ``u_slice6`` through
  ``rep_grant`` at SS, +5.1 to +5.7 ps, with 124 ps or more of slack.
- Hold on the scan hop from ``u_slice2`` to ``u_slice3`` at SS, +18.7 ps,
  with 244 ps of slack. The view's clock-to-``scan_out[0]`` arc is 8.6 ps
  longer than the flat path from the pin: a Liberty arc holds one delay,
  which the top uses for setup and hold alike.
- Setup out of ``u_slice7`` into ``u_reply_merge/capture_mask_q`` at SS, TT
  and FF, +10.1, +8.1 and +5.7 ps, with 335 ps or more of slack. The capture
  register's clock branch also feeds a slice pin.

Every one of these paths has more than 100 ps of slack, and the paths that
set the top's timing agree within 2 ps. The check stays open in the
pending list with V1's figures. V1's views are the flow's
(``flow/scripts/slice_views.tcl``), and the top's last stage now plans
against 5 ps of extra setup uncertainty on the checks that the slices
capture, in place of 60 and 70 ps.
