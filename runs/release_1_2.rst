.. ===========================================================================
.. release_1_2.rst -- release build of release 1.2, both grades
.. ===========================================================================

===============================
Release 1.2: the Release Build
===============================

1 Build
=======

The release build was made in a clean clone of the repository with an
empty build folder (``/var/cache/r12-build``), beside the locked files:

1. ``git clone``, at commit 4e6faf4, which holds every input of synthesis,
   layout and the constraints of release 1.2; ``make lane-gds lane-views
   top-gds`` rebuilt both levels from the RTL in 616 s. Lane run L7 and top
   run T26 came out byte-equal to the working runs (DEF, netlist and SPEF of
   both levels; the lane's four committed views equal).
2. ``make signoff SIGNOFF_THREADS=10``: the main grade, as in release 1.1
   (sign-off command on the lane, then the top, the hand-off set and its
   timing, the project's scripts).
3. ``git pull`` to commit 26298ff, which adds the 1133 grade's rows of
   runs/signoff.csv and documents only, and ``make signoff-1133
   SIGNOFF_THREADS=15``.
4. ``git pull`` to commit d7f8d93, which mends two recipes of the grade's
   scripts (section 3), and ``make GRADE=1133 handoff-sta clock-skew``
   again. Commit d7f8d93 is release 1.2: no input of synthesis, layout or
   sign-off changed after 4e6faf4.
5. ``signoff run --release`` on both levels and grades, one at a time, each
   with its own output folder.

2 Main grade (1.067 GHz)
========================

``make signoff SIGNOFF_THREADS=10`` ran in 96 minutes 16 seconds. Both
whole runs ended in SIGNOFF PASS, with the lock check passing, the die-area
goals met (lane 16,801 um2, top 218,240 um2) and every figure of
runs/signoff.csv found again:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 795 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 44 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS match_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 4565 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 32 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS string_match_unit: 32 passed; not applicable: frozen, antenna

The top's figures are run T23's: setup +50.3 ps (``result_ready`` to a
slice 7 read select, the worst path on T23 too; the sequencer's path to
the slice 7 gates, T23's worst register path at +53.7 ps, reads +67.3 ps),
hold +6.5 ps, 257.3 mW, static drop 1.10%. The lane's are run L7's: setup +50.0 ps, hold +4.9 ps, 30.3 mW,
0.40%.

``make handoff-sta`` passed at both levels (24 slacks within 1.3 ps of the
sign-off runs; tolerance 18.7 ps); the top's lines equal release 1.1's:

.. code-block:: text

   session                                  check   hand-off  sign-off   diff
   string_match_unit func slow              setup       49.0      50.3   -1.3
   string_match_unit func slow              hold        13.6      14.7   -1.1
   string_match_unit func fast              hold         6.5       6.5   -0.0
   string_match_unit shift fast             hold         6.5       6.5   -0.0
   HANDOFF-STA PASS: 12 slacks within 18.7 ps of the sign-off run
   HANDOFF-STA PASS: 12 slacks within 18.7 ps of the sign-off run

The top's hand-off timing views carry release 1.1's insertion at the
``core_clk`` pin: ``max_clock_tree_path`` 512.9 to 550.7 ps slow, 403.5 to
429.6 ps typical, 340.5 to 358.4 ps fast.

The project's checks:

========================  =====================================================  =======
Check                     Result                                                 Verdict
========================  =====================================================  =======
``make xcheck``           RTL and netlist, 9 of 9 each                           pass
``make scan-lane``        6 chains, 2,792 of 2,792 registers                     pass
``make scan-top``         72 chains, 33,464 of 33,464 registers                  pass
``make flat-timing``      func setup +27.8 ps, hold +5.5 ps; shift hold +5.5 ps  pass
``make clock-skew``       port registers within 15.3 ps (lane), 20.7, 16.5 and   fail
                          26.3 ps (top, slow, typical, fast); lane boundary
                          pairs 34.9, 42.0 and 53.9 ps, against 10 ps
floorplan, utilization    lane                                                   pass
SLVT share                lane 0.1%, top 6.3%                                    pass
channels                  8.208 um                                               pass
========================  =====================================================  =======

``make clock-skew`` fails on plan item R8 alone (signoff/pending,
``lane_boundary_skew``), so ``make signoff`` ended with exit status 2, as
for release 1.1.

3 The 1.133 GHz grade
=====================

``make signoff-1133 SIGNOFF_THREADS=15`` ran in 67 minutes 57 seconds.
Both whole runs ended in SIGNOFF PASS under the grade's configurations,
lock, die-area goals, throughput goal and record included; the top's
levels check read the lane's run of the same grade:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 427 s
   PASS  power        3 of 3 items passed, 496 s
   PASS  ir           2 of 2 items passed, 546 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 44 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS match_lane_1133: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  lock         3 of 3 items passed, 2 s
   PASS  power        4 of 4 items passed, 567 s
   PASS  ir           2 of 2 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 3285 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 42 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS string_match_unit_1133: 32 passed; not applicable: frozen, antenna

=================================  ======================  ======================
Figure                             Lane (L7)               Top (T26)
=================================  ======================  ======================
Setup, slow                        +20.0 ps                +12.3 ps
Hold, fast, both modes             +4.9 ps                 +6.5 ps
Power, workload at 882 ps, TT      32.1 mW                 272.2 mW
Static drop (limit)                0.42% (1.0%)            1.16% (2.0%)
Throughput                         -                       290.2 GB/s
=================================  ======================  ======================

The workload ran at the grade's period (``workload_ns`` 713.5 against
739.3 at 937 ps), and each bank drew 2.66 mW in the drop analysis.

The grade's scripts in the same target:

* ``make flat-timing``: all 4 sessions pass, ``func`` setup +1.6 ps and
  hold +5.5 ps, ``shift`` hold +5.5 ps.
* ``make handoff-sta`` and ``make clock-skew`` did not run at first: in
  their recipes the grade's suffix followed a shell variable's name
  unbraced (``$level_1133``), so the hand-off check looked for
  ``build/signoff/report.json`` and the clock report for
  ``constraints/.func.sdc``, and both failed with those messages. Commit
  d7f8d93 braces the names; run again on the same build, the hand-off set
  passes at both levels (24 slacks within 1.1 ps; tolerance 17.6 ps) and
  the clock report reads T23's figures, failing on R8 alone as at the main
  grade.

.. code-block:: text

   session                                  check   hand-off  sign-off   diff
   match_lane func slow                     setup       20.2      20.0   +0.2
   string_match_unit func slow              setup       12.3      12.3   -0.0
   string_match_unit func slow              hold        13.6      14.7   -1.1
   string_match_unit func fast              hold         6.5       6.5   -0.0
   HANDOFF-STA PASS: 12 slacks within 17.6 ps of the sign-off run
   HANDOFF-STA PASS: 12 slacks within 17.6 ps of the sign-off run
   SKEW FAIL top fast: port registers within 26.3 ps of the mean (limit 30), lane boundary pairs within 53.9 ps (limit 10)

The SLVT share (0.1% and 6.3%) and channels (8.208 um) pass, as they do
for the same layout at the main grade.

4 Layout chosen
===============

Run T26 meets every condition set for replacing release 1.1's layout:
SIGNOFF PASS at both levels in whole runs at the main grade with every release 1.1 limit met, flat timing in both modes,
and port registers within 26.3 ps of the mean at every corner. At the
faster grade it adds SIGNOFF PASS at both levels, flat timing in both
modes, and the channels, layers, outlines, static drop and SLVT share
within their limits. Release 1.2 ships it at both grades.

5 Release bars
==============

On the same build (commit d7f8d93), ``signoff run signoff/NAME.toml
--release -j 12`` ran at each level and grade, each with its own output
folder, one at a time: the 1133 lane (11 minutes), the 1133 top
(73 minutes), then the main grade's lane and top. The 1133 grade's verdict
lines:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 496 s
   PASS  drc          3 of 3 items passed, 513 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS match_lane_1133: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  coverage     3 of 3 items passed, 176 s
   PASS  mutants      2 of 2 items passed, 807 s
   PASS  drc          3 of 3 items passed, 4338 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 33 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS string_match_unit_1133: 32 passed; not applicable: frozen, antenna

The main grade's, the lane in 12 minutes and the top in 65:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 293 s
   PASS  mutants      2 of 2 items passed, 534 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS match_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  coverage     3 of 3 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 600 s
   PASS  drc          3 of 3 items passed, 3861 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 39 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS string_match_unit: 32 passed; not applicable: frozen, antenna

At a release the lane's mutant and coverage checks count the unit's bench
alone (runs/lane_mutants.rst). The release bars do not judge plan item R8
or the trunk's delay, which are the project's own items.

6 Continuous integration
========================

``.ci/run`` in a fresh clone with an empty home folder passed 10 of 10
steps at commit 26298ff in 23 minutes 38 seconds, and at the release
commit d7f8d93 in 25 minutes 1 second (limit 180 minutes), each while a
sign-off run of the build above ran beside it. Its early sign-off runs
both grades' configurations at both levels (``ci-early-lane``,
``ci-early-top``), and ``ci-constraints`` checks that the committed
constraints are what their source writes.
