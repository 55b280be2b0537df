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

2 Mutants that the unit's bench cannot reach
============================================

In the run above the mutant check drove lane 0 through the unit's bench
alone and passed both bars (all 29 of 30 caught, control 16 of 20), but
five mutants survived it (8, 93, 102, 103 and 104). Each is invisible at the
unit's ports, since the top reads a lane's outputs only for beats it has in
flight and never holds a lane through a reset. The lane's own bench is now
an ``[[extra_bench]]`` of signoff/match_lane.toml and catches 8, 93, 102 and
103 at the lane's ports. With both benches the check reads all 30 of 30 and
control 19 of 20 (``--only design,bench,coverage,mutants``,
runs/lane_mutants.rst), and one survivor is left, for the reason given below:

.. code-block:: text

   survivor 104 (control): rtl/lane_write.sv:50: reset value of push_en2_q inverted

An extra bench does not count at a release (``--release``), where the
unit's bench binds alone and the reading is again 29 of 30 and 16 of 20.

The lane's contract (String-Match Unit Design Plan, section 4) now states
what its ports show without a beat and across a reset under hold, and the
lane's own bench (tests/lane, ``make lane-unit``, in CI) checks it: idle
edges, bubbles that keep a MATCH command's inputs, and a reset of two and
three cycles under hold. Each mutant is a patch in tests/lane/mutants,
applied to a copy of the RTL by ``make -C tests/lane survivors``:

.. code-block:: text

   stage_enable_reset_dropped: killed, FAIL first_found after clock edge 3, no MATCH or FIND beat at edge 9: got 1 expected 0
   valid4_stuck_high: killed, FAIL reset left an enable or valid bit set
   valid8_reset_high: killed, FAIL first_found after clock edge 5, no MATCH or FIND beat at edge 9: got 1 expected 0
   valid4_reset_high: killed, FAIL reset left an enable or valid bit set

Mutant 104 stays a listed survivor. It rewrites the write-buffer slot that
the last ``push_slot`` names at the first edge after a reset. The lane keeps
no valid bit for its slots: the sequencer keeps them, clears them on the
same reset, and drains only a slot pushed since, and the datasheet lets a
load waiting in the buffer at a core reset be lost (String-Match Unit
Interface Datasheet, section 8.1). No stimulus that the contract allows
shows the rewritten slot; the patch stays in tests/lane/mutants outside the
kill list.

A one-cycle reset under hold leaves the beat of the reset edge on
``end_state`` and ``first_found`` until hold falls (3 of 5 seeds of a
trial bench). The top's reset synchronizer never gives the lane a reset
shorter than two edges, and the contract says so; the lane bench checks
resets of two and three cycles.
