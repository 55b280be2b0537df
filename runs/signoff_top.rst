.. ===========================================================================
.. signoff_top.rst -- sign-off runs of the top level
.. ===========================================================================

==========================
Sign-off of the Top Level
==========================

1 Result
========

The whole sign-off run of ``string_match_unit`` (``signoff run
signoff/string_match_unit.toml --record -j 14``) on run T17, with the lanes
of run L7, ended in SIGNOFF PASS in 68 minutes. The layouts were rebuilt by
make from commit 817ca49, after the lane views lost the tool's header line;
the rebuild wrote the same DEF, netlist, parasitics and pin order as run
T17, and a GDS that differs only in its date fields. The figures are
recorded in runs/signoff.csv. The lines below are the run's own.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 7 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 96 s
   PASS  design       14 of 14 items passed, 99 s
   PASS  crossings    7 of 7 items passed, 195 s
   PASS  placement    4 of 4 items passed, 196 s
   PASS  coverage     3 of 3 items passed, 214 s
   PASS  bench        14 of 14 items passed, 232 s
   PASS  rtl          6 of 6 items passed, 247 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  parasitics   3 of 3 items passed, 264 s
   PASS  electrical   13 of 13 items passed, 268 s
   PASS  corners      11 of 11 items passed, 272 s
   PASS  slack        36 of 36 items passed, 275 s
   PASS  grid         7 of 7 items passed, 452 s
   PASS  macros       7 of 7 items passed, 549 s
   PASS  gatesim      20 of 20 items passed, 552 s
   PASS  mutants      2 of 2 items passed, 603 s
   PASS  power        4 of 4 items passed, 633 s
   PASS  routing      6 of 6 items passed, 1137 s
   PASS  lvs          7 of 7 items passed, 1244 s
   PASS  ir           2 of 2 items passed, 1368 s
   PASS  exceptions   3 of 3 items passed, 2270 s
   PASS  clocks       16 of 16 items passed, 2271 s
   PASS  constrained  19 of 19 items passed, 2271 s
   PASS  sdc          21 of 21 items passed, 2279 s
   PASS  drc          3 of 3 items passed, 3671 s
           note: the deck ran on 440 of the die's 2200 windows; --seed draws others
           note: 599666 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 30 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS string_match_unit: 31 passed; not applicable: frozen, antenna, record

From a clean checkout
---------------------

``make signoff SIGNOFF_THREADS=14`` in a fresh clone of commit 1f6341b,
with a build folder of its own, rebuilt both levels from synthesis, ran
both whole sign-offs, the project's scripts and the hand-off set in about
95 minutes. Its last lines:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS match_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals
   PASS  rebuilt      5 of 5 items passed, 7 s
   PASS  drc          3 of 3 items passed, 4284 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS string_match_unit: 31 passed; not applicable: lock, frozen, antenna
   XCHECK PASS
   SCAN PASS: 72 chains on 72 scan ports, 5120 shifts
   FLAT PASS: 4 sessions
   SKEW FAIL top slow: port registers within 14.1 ps of the mean (limit 30), lane boundary pairs within 45.0 ps (limit 10)
   SKEW FAIL: 3 of 6 sessions
   PASS: floorplan and scan targets met
   PASS: SLVT share 6.1%, limit 28%

The clone lies outside the project's usual place, so the lock check found
no locked files to compare and reads N/A there; in the run above it passes.
Every figure equals the recorded one (record passes at both levels). The
make ends in an error for ``make clock-skew`` alone, on the plan's
lane-boundary item (runs/top_closure.rst, section 4).

Items of note from report.json:

.. code-block:: text

   setup/func/SS   0.011565 ns, u_sequencer.ld_bank[0]$_DFF_P_/QN to g_lane[7].u_lane/ld_bank[0]
   hold/func/FF    0.001044 ns, g_lane[6].u_lane/result[58] to
                   u_results.g_entry[0].g_slice[6].slice_q[58]$_DFF_P_/D
   port_skew/func/SS/core_clk  0.014634 ns (at most 0.04685), 0 of 10411 port registers over
   drop/VDD        1.0954 % (at most 2), 7.67 mV at g_lane[6].u_lane (797.04, 133.197)
   drop/VSS        1.0953 % (at most 2), 7.67 mV at g_lane[0].u_lane (73.872, 132.813)
   total power     257.4 mW on test=workload, mode func, corner TT (each lane 30.3 mW)
   size/cells      23752 cells (at most 54000), buffers and ties aside; 36000 planned
   levels          match_lane: build/signoff/match_lane/report.json says PASS
   lvs/opens       0 of 61122 nets open; ports: 0 of 4391 lack their label

The static drop of 1.10% counts each lane's 30.3 mW from its own run; the
group run of section 4, without the power check, had read 0.39% and 0.32%
with no lane current. With the lane's own 0.40% the unit drops 1.50%,
within the 3% of the requirements. The DRC deck reads a fifth of the die's
10 um windows, as the command does for a die of this size; no marker
outside the rules that stock blocks break was found in them.

The top's hand-off views (``make handoff``) were written after this run
from the same layout. The fast corner's view session, whose constraints
have no driving cells, reads a hold slack of -1.2 ps on its own; the
sign-off run, with the drivers, reads +1.0 ps.

2 Group runs before the whole run
=================================

The top's checks were run in groups, since a whole run of the top takes
longer than the layout runs allowed between changes. The table below lists
each group, the layout it read and its verdict. The function group reads
the RTL and bench only.

=====================================================  ==========  ==================================
Checks                                                 Layout      Result
=====================================================  ==========  ==================================
lock, design, bench, coverage, mutants                 (RTL)       all pass (CI, commit 13617bc)
timing and layout                                      T13         14 pass, antenna N/A
timing and layout                                      T16         slack fails, 10 others pass
slack, electrical                                      T17         both pass
timing and layout                                      T17         14 pass, antenna N/A
size, structure, equiv, rtl                            T17         all pass
crossings                                              T17         7 of 8: an unused reset entry
crossings, after the fix                               T17         pass
gatesim                                                T17         20 of 20 pass
lvs, levels, faults, drc                               T17         stopped after lvs passed
levels, faults                                         T17         both pass
=====================================================  ==========  ==================================

The whole run of section 1 replaces these group runs.

3 Run T16
=========

Run T16 is the top on the resized lane. Sign-off read three slack misses
that the flow's own report, with its own parasitics, had passed:

.. code-block:: text

   FAIL  slack        33 of 36 items passed
     fail setup/func/SS: -0.003667 ns, u_table.class_table[54]/QN to
          g_lane[0].u_lane/class_table[54]; 1 of 25792 endpoints miss
     fail hold/func/FF: -0.001236 ns, g_lane[6].u_lane/result[113] to
          u_results.g_entry[0].g_slice[6].slice_q[113]/D; 5 of 25835 miss
     fail hold/shift/FF: the same five endpoints

The class table path runs 450 um to lane 0 through a chain of eight BUFx2
repeaters and read 19 ps slower in sign-off than in the routed repair. The
repair now aims 25 ps clear on setup and 8 ps on hold after routing.

4 Run T17 in groups
===================

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   setup_slack_func_SS_ns=0.011565  hold_slack_func_FF_ns=0.001044
   setup_slack_shift_SS_ns=0.717338 hold_slack_shift_FF_ns=0.001044

The timing and layout checks of run T17 then all passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed      (drop 0.39% VDD, 0.32% VSS)
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   figures: die_area_um2=2.1824e+05 cell_area_um2=7898.2 power_mw=15.034
            setup_slack_ns=0.011565 hold_slack_ns=0.001044 exceptions=26
   SIGNOFF PARTIAL string_match_unit (not signed off): 14 passed

5 Lane views with the vias' resistance
======================================

The router's final extraction leaves every via at zero ohms (see
tools/README.rst), and the lane's timing views had been written from it.
The same layout, extracted with the platform's via resistance, gives the
sign-off run's own parasitics, and views written from those clock the
lane's boundary registers a little later. The top's sign-off and the
hand-off now read these views (commit 4880996); the top's flow keeps the
views that run T17 was laid out against. A run of the checks that read
the views renewed the timing figures in runs/signoff.csv:

.. code-block:: text

   signoff run signoff/string_match_unit.toml --only timing,rebuilt,levels,macros --record -j 8
   PASS  rebuilt      5 of 5 items passed, 3 s
   PASS  slack        36 of 36 items passed, 276 s
   PASS  macros       7 of 7 items passed, 483 s
   PASS  clocks       16 of 16 items passed, 2108 s
   PASS  sdc          21 of 21 items passed, 2115 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: setup_slack_ns=0.015334 hold_slack_ns=0.00221 timed_endpoints=55878

===============  ==============  ==============
Top, run T17     Setup (ps)      Hold (ps)
===============  ==============  ==============
Flow's views     +11.6           +1.0
Via resistance   +15.3           +2.2
===============  ==============  ==============

The whole run of the release build (runs/release.rst) confirms both
figures.
