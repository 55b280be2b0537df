.. ===========================================================================
.. lane_mutants.rst -- lane bench in the sign-off mutant check
.. ===========================================================================

==========================================
Lane Bench in the Sign-Off Mutant Check
==========================================

1 Result
========

The lane's own bench (tests/lane/tb_match_lane.sv) is now listed as an
``[[extra_bench]]`` of signoff/match_lane.toml, so the sign-off coverage and
mutant checks count it beside the unit's bench. The run below was made on
the working tree at commit 64751e0 with this change in place:

.. code-block:: text

   signoff run signoff/match_lane.toml --only design,bench,coverage,mutants -j 4

   PASS  design       14 of 14 items passed, 32 s
   PASS  bench        13 of 13 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  mutants      2 of 2 items passed, 275 s
     all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
     control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
     note: survivor 104 (control): rtl/lane_write.sv:50: bit 0 of a constant
       inverted in 'if (rst) begin', in the logic of u_write.push_en2_q

The table below compares it with the committed configuration, in which
the unit's bench counts alone. That column is from the earlier run of the
same command with no ``[[extra_bench]]`` table.

=======================  =====================  =====================
Figure                   Unit bench alone       With the lane bench
=======================  =====================  =====================
All mutants caught       29 of 30 (96.7%)       30 of 30 (100%)
Control mutants caught   16 of 20 (80%)         19 of 20 (95%)
Survivors                8, 93, 102, 103, 104   104
Set aside by rule        9 and 105              9 and 105
Line coverage            130 of 130             130 of 130
Branch coverage          35 of 35               35 of 35
=======================  =====================  =====================

The lane bench's run is named ``tb_match_lane.default`` and catches the
four mutants that the unit's bench misses. These lines are from
mutants/mutants.csv of the run:

.. code-block:: text

   8,all,caught,tb_match_lane.default,"rtl/match_lane.sv:79: u_banks.rst stuck at 0 in '~hold | rst', ..."
   93,control,caught,tb_match_lane.default,rtl/lane_banks.sv:105: u_banks.valid4_q stuck at 1
   102,control,caught,tb_match_lane.default,"rtl/lane_result.sv:32: bit 0 of a constant inverted in 'valid8_q <= 1'b0;', ..."
   103,control,caught,tb_match_lane.default,"rtl/lane_banks.sv:107: bit 0 of a constant inverted in 'valid4_q <= 1'b0;', ..."
   104,control,survived,,"rtl/lane_write.sv:50: bit 0 of a constant inverted in 'if (rst) begin', ..."

With no mutant on, the lane bench passed with 6,254 checks in 0.11 s of
wall time.

Mutant 104 (``push_en2_q`` set by a reset) still survives. A reset empties
the sequencer's write-buffer plan, so the slot that the mutant rewrites is
always pushed again before it is drained, and no port shows it.

2 Cause and Fix
===============

The first attempt to list the bench failed the mutant check because the
bench's reset check read eight enable and valid registers of the lane by
hierarchical name (``dut.u_read.read_en2_q`` and seven more). The mutant
check builds every bench against the lane flattened into one netlist,
where those names do not exist:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 155 s
     error run: the bench does not build: %Error: tests/lane/tb_match_lane.sv:461:13:
       Can't find definition of 'u_read' in dotted scope/variable: 'dut.u_read'

The register reads of ``check_reset_state`` are now compiled only when
``LANE_INTERNAL_CHECKS`` is defined. tests/lane/Makefile defines it for the
bench builds of ``sim`` and ``survivors``, and the sign-off configuration
does not, so the sign-off build of the bench checks the lane at its ports
alone. The ``lint`` target reads only the RTL and is not affected. Every
other check of the bench is unchanged. The trial in a copy of the bench
without the reads had already shown that the port checks kill mutants 8,
93, 102 and 103, and this run gives the same verdicts.

3 Unit Bench Runs
=================

The recipe of ``make lane-unit`` (lint, sim and survivors of tests/lane)
was run with its build folder moved, as ``make lane-unit
CI_DIR=build/lane_unit_b THREADS=4``, and passed in 4 min 33 s. The bench
kept its register reads, with 6,258 checks passed, which is four more than
the sign-off build of the same bench. The four listed patches were killed,
two of them by the reset check:

.. code-block:: text

   stage_enable_reset_dropped: killed, FAIL first_found after clock edge 3, no MATCH or FIND beat at edge 9: got 1 expected 0
   valid4_stuck_high: killed, FAIL reset left an enable or valid bit set
   valid8_reset_high: killed, FAIL first_found after clock edge 5, no MATCH or FIND beat at edge 9: got 1 expected 0
   valid4_reset_high: killed, FAIL reset left an enable or valid bit set

4 Release
=========

An ``[[extra_bench]]`` does not count at a release (``--release``), where
the design's own bench binds. The notes of the run in section 1 give that
reading as 96.7% of all mutants (29 of 30) and 80% of control mutants
(16 of 20), with line and branch coverage at 100%. Both are above the bars
of 85% and 70%, but survivors 8, 93, 102 and 103 come back at a release.
No ``--release`` run was made.

5 Whole run
===========

A whole sign-off run of the lane with this configuration (``make
signoff-lane``, lock included) ended in SIGNOFF PASS with 30 checks, the
mutant check reading the same as above, and its record check found all 18
figures of runs/signoff.csv again (layout of run L7, unchanged):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 634 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS match_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
