.. ===========================================================================
.. signoff_top.rst -- sign-off runs of the top level
.. ===========================================================================

==========================
Sign-off of the Top Level
==========================

1 What was run
==============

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
lvs, levels, faults, drc                               T17         started, not finished
record                                                 -           not run at the top
=====================================================  ==========  ==================================

The run of lvs, levels, faults and drc was started on run T17 and had not
finished when this record was written, so those checks are not judged. The
top has therefore no whole sign-off report yet, and it is not signed off. The lane partition is (runs/signoff_lane.rst).

2 Run T16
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

3 Run T17
=========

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
