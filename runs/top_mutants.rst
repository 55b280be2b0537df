.. ===========================================================================
.. top_mutants.rst -- top-level faults that the unit bench lets pass
.. ===========================================================================

================================================
Top-Level Faults that the Unit Bench Lets Pass
================================================

1 The fault
===========

One line of the beat sequencer, changed as below, passes all ten runs of
the unit bench (tb/smu_tb.sv, as designs/string_match_unit.json lists
them) and every phase that the development bench had at commit f66b505
(section 4):

.. code-block:: text

   rtl/beat_sequencer.sv, line 127
   assign load_hit  = load_valid & (load_reg == op_reg) & (load_beat == read_beat);   as written
   assign load_hit  = load_valid & (load_reg == op_reg) & (load_beat != read_beat);   fault

The patch is tests/top/mutants/load_hit_beat_inverted.patch. ``load_hit``
holds the read candidate for one plan while the current load goes to the
same register beat (plan, section 3.3, item 1). With the fault the read
waits instead while the current load goes to any other beat of the same
register, and it goes ahead while the load goes to its own beat.

2 What the ports can show
=========================

The read that the fault lets go ahead belongs to an operation already in
the queue, so the load that meets it was accepted at the edge that accepted
the operation or later. For a later load the interface datasheet (section
9.1) leaves the order free: the read may return the old or the new data.
For a load at the same edge the datasheet's table names no row; the unit
bench takes it as order free (its ``accept_load`` runs after
``accept_op`` at one edge), while the plan (section 3.3, item 1) has the
read wait for the load. The data that the fault returns is therefore
allowed by the datasheet as the unit bench reads it, and no data check can
show it.

The timing can. Section 9.2 of the datasheet lets a read wait only for a
load on its own bank while both buffer slots are full, or for a load to its
own beat. With the fault, every load to another beat of the register being
read stops the read for that plan, so a load stream to that register's
other banks stalls the read for as long as it lasts. The unit bench has no
such stream: its collide run loads other registers than it reads, its
offsets run puts one load around each of its operations, and its other latency check
holds an operation into the empty unit to 12 cycles, which the loads of
its runs did not push past on the fault.

3 The added test
================

Phase ``other_banks`` of the development bench (tests/top/top_tb.sv) runs
eight operations (STORE, CLASSIFY or MATCH, one or two beats, registers
16 to 30), each accepted into the empty unit while a stream of 16 loads,
one at every edge from three edges before the operation, goes to beats of
the same register whose banks the operation does not read. The phase
checks every result beat against the reference and the latency from
acceptance to the first result beat against the 10 cycles of section 9.3.
The unit bench (tb/smu_tb.sv) is locked, so the phase is in the development
bench, which CI now runs (``make top-dev-bench``: the bench on the RTL,
then on each patch in tests/top/mutants, where a run that does not end in
the bench's own BENCH FAIL line stops the step).

4 Runs
======

On the working tree of commit f66b505 with the bench and Makefile changes
that commit 273f210 holds:

.. code-block:: text

   make CI_THREADS=4 THREADS=4 ci-top-dev-bench            (42 s)
     phase other_banks: 12 beats, 0.099 beats per cycle, worst latency 10, 2 match cycles
     BENCH PASS
     load_hit_beat_inverted: killed, BENCH FAIL cycle 1852: phase other_banks latency 23 above 10

On the fault, every other phase of the development bench passes; the only
failure lines are the one above and the bench's closing BENCH FAIL.
``tests/top/run.sh`` with seeds 2, 3 and 4 on the RTL gives worst latency
10 in phase ``other_banks`` and BENCH PASS.

The unit bench was also built against the faulted RTL outside the sign-off
command (Verilator, with the bench's files and the macro and clock-gate
models of sim/), and its ten runs, with the plusargs of
designs/string_match_unit.json, all ended in BENCH PASS, which confirms
the gap. The sign-off command's mutant check counts only the unit bench
and its extra benches; the development bench is not one of them, so the
check's figures (30 of 30 and 20 of 20 at the top, from the runs of commit
9451706) are not changed by this record, and the check was not run again.

CI (``.ci/run`` with an empty HOME, in a clean clone of commit 3dbf40d)
passed 12 of 12 steps in 15 min 30 s, ``ci-top-dev-bench`` among them
(52 s, with the same kill line as above).

5 Not done
==========

- The datasheet's table in section 9.1 does not say which row a load
  accepted at the same edge as the operation falls in. It is left as it
  is; the unit bench and this record read it as order free.
- The development bench is not listed as an ``[[extra_bench]]`` of the
  top's sign-off configuration, so the sign-off mutant check does not run
  it.
