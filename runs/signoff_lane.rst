.. ===========================================================================
.. signoff_lane.rst -- whole sign-off run of the lane partition
.. ===========================================================================

=================================
Sign-off of the Lane Partition
=================================

1 Result
========

The whole sign-off run of ``match_lane`` (``signoff run
signoff/match_lane.toml -j 6 --record``) on run L7's routed lane, at commit
9c7509e, ended in SIGNOFF PASS in 21 minutes. Its figures are recorded in
runs/signoff.csv. The lines below are the run's own.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 28 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  lvs          7 of 7 items passed, 170 s
   PASS  electrical   13 of 13 items passed, 209 s
   PASS  parasitics   3 of 3 items passed, 210 s
   PASS  slack        36 of 36 items passed, 210 s
   PASS  corners      11 of 11 items passed, 210 s
   PASS  crossings    2 of 2 items passed, 286 s
   PASS  routing      6 of 6 items passed, 369 s
   PASS  rtl          6 of 6 items passed, 407 s
   PASS  macros       7 of 7 items passed, 469 s
   PASS  exceptions   3 of 3 items passed, 660 s
   PASS  clocks       10 of 10 items passed, 660 s
   PASS  constrained  19 of 19 items passed, 660 s
   PASS  sdc          20 of 20 items passed, 665 s
   PASS  equiv        6 of 6 items passed, 675 s
   PASS  bench        13 of 13 items passed, 797 s
   PASS  coverage     3 of 3 items passed, 806 s
   PASS  power        3 of 3 items passed, 980 s
   PASS  gatesim      20 of 20 items passed, 998 s
   PASS  ir           2 of 2 items passed, 1070 s
   PASS  drc          3 of 3 items passed, 1208 s
   PASS  mutants      2 of 2 items passed, 1212 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   PASS  faults       4 of 4 items passed, 34 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_beats_per_cycle=1 bench_latency_cycles=10 
   bench_records_beats_per_cycle=1 bench_collide_beats_per_cycle=1 
   synth_cells=12291 die_area_um2=16801 core_area_um2=16240 
   cell_area_um2=2436.9 wire_length_um=2.4881e+05 power_mw=30.298 
   period_ns=0.937 setup_slack_ns=0.050015 hold_slack_ns=0.004921 
   timed_endpoints=13832 exceptions=3 excepted_endpoints=6
   SIGNOFF PASS match_lane: 28 passed; not applicable: frozen, antenna, 
   rebuilt, levels, goals, record

2 Earlier run
=============

The run before it, on the same layout, failed two checks. Gate simulation
failed in every run and from every start, at the first edge:

.. code-block:: text

   FAIL  gatesim      0 of 20 items passed
     fail synth/test=workload: fails from seed1, ones: %Error: op_queue.sv:73:
       Assertion failed in smu_tb.dut.u_op_queue

The RTL assertions and the bench judged the arbitrary power-up state before
the reset synchronizer had flushed it. The assertions now wait for the
first reset through a register that synthesis drops, and the bench judges
no handshake before then. The record check failed because runs/signoff.csv
did not exist yet; this run wrote it.
