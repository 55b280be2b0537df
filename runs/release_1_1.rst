.. ===========================================================================
.. release_1_1.rst -- the release 1.1 build and its sign-off
.. ===========================================================================

==================
Release 1.1 Build
==================

1 Build
=======

Commit 137d6e8 was cloned into an empty folder beside the locked files,
with an empty build folder, and ``make signoff SIGNOFF_THREADS=14`` was run
once, with the default thread count of the flows. It rebuilt both levels
from the RTL, ran the sign-off command on the lane and then on the top,
built the hand-off set and timed it, and ran the project's own checks, in
102 minutes 24 seconds. The lane's DEF and the top's DEF and netlist came out equal,
byte for byte, to those of runs L7 and T23 in the working build.

2 Sign-off command
==================

Both whole runs ended in SIGNOFF PASS, with the lock check passing. The
die-area goals pass at both levels (lane 16,801 um2 against at most
16,810; top 218,240 um2 against at most 218,300), and the record check
finds every figure of runs/signoff.csv again. The verdict lines read:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 594 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 47 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS match_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  lock         3 of 3 items passed, 1 s
   PASS  drc          3 of 3 items passed, 4340 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 32 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS string_match_unit: 32 passed; not applicable: frozen, antenna

3 Hand-off timing
=================

``make handoff-sta`` timed each level, mode and corner from the hand-off
set alone and compared the worst slacks with the whole runs above. The
top's lines:

.. code-block:: text

   session                                  check   hand-off  sign-off   diff
   string_match_unit func fast              setup      176.7     176.6   +0.1
   string_match_unit func fast              hold         6.5       6.5   -0.0
   string_match_unit func slow              setup       49.0      50.3   -1.3
   string_match_unit func slow              hold        13.6      14.7   -1.1
   string_match_unit func typical           setup      128.8     128.7   +0.1
   string_match_unit func typical           hold        13.7      13.7   -0.0
   string_match_unit shift fast             setup      822.0     822.0   -0.0
   string_match_unit shift fast             hold         6.5       6.5   -0.0
   string_match_unit shift slow             setup      701.1     701.1   +0.0
   string_match_unit shift slow             hold        13.6      14.7   -1.1
   string_match_unit shift typical          setup      778.9     778.9   -0.0
   string_match_unit shift typical          hold        13.7      13.7   -0.0
   HANDOFF-STA PASS: 12 slacks within 18.7 ps of the sign-off run

The lane's twelve slacks lie within 0.6 ps (``HANDOFF-STA PASS``). The
top's slow-corner hold and setup differ by up to 1.3 ps, as the sign-off
command picks its reference register at each corner alone and the set
names one for all three (doc/integration.rst section 5).

The hand-off timing view of the top gives the new insertion at the
``core_clk`` pin as its clock-tree arcs:

.. code-block:: text

   string_match_unit_slow.lib     max_clock_tree_path  512.88 ... 550.74 ps
                                  min_clock_tree_path  355.73 ... 393.66 ps
   string_match_unit_typical.lib  max_clock_tree_path  403.49 ... 429.63 ps
                                  min_clock_tree_path  279.29 ... 305.55 ps
   string_match_unit_fast.lib     max_clock_tree_path  340.53 ... 358.42 ps
                                  min_clock_tree_path  235.00 ... 252.99 ps

The tables run over the pin's input slew. The latest sinks are top and lane
registers and the earliest the lanes' SRAMs, which are clocked early on
purpose (doc/plan.rst section 9).

4 Project checks
================

The project's own checks gave these verdicts:

========================  =====================================================  =======
Check                     Result                                                 Verdict
========================  =====================================================  =======
``make xcheck``           RTL and netlist, 9 of 9 each                           pass
``make scan-lane``        6 chains, 2,792 of 2,792 registers                     pass
``make scan-top``         72 chains, 33,464 of 33,464 registers                  pass
``make flat-timing``      func setup +27.8 ps, hold +5.5 ps; shift hold +5.5 ps  pass
``make clock-skew``       port registers within 15.3 ps (lane), 26.3 ps (top);   fail
                          lane boundary pairs 34.9 ps slow, 42.0 ps typical,
                          53.9 ps fast, against 10 ps
floorplan, utilization    lane                                                   pass
SLVT share                lane 0.1%, top 6.2%                                    pass
channels                  8.208 um                                               pass
========================  =====================================================  =======

``make clock-skew`` fails on plan item R8 alone (signoff/pending,
``lane_boundary_skew``), so ``make signoff`` ended with exit status 2:

.. code-block:: text

   SKEW FAIL top slow: port registers within 20.7 ps of the mean (limit 30), lane boundary pairs within 34.9 ps (limit 10)
   SKEW FAIL top typical: port registers within 16.5 ps of the mean (limit 30), lane boundary pairs within 42.0 ps (limit 10)
   SKEW FAIL top fast: port registers within 26.3 ps of the mean (limit 30), lane boundary pairs within 53.9 ps (limit 10)
   SKEW FAIL: 3 of 6 sessions

No script checks the trunk's 200 ps to the lane pins; ``make clock-skew``
gives the pin arrivals (226 to 235 ps at the slow corner), and the item is
listed in signoff/pending (``clock_trunk_delay``).

5 Release bars
==============

On the same build, ``signoff run signoff/NAME.toml --release -j 14`` was
run at each level, each with its own output folder, the lane first
(12 minutes) and then the top (63 minutes), after the whole
runs above. The verdict lines read:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 149 s
   PASS  mutants      2 of 2 items passed, 541 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS match_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  coverage     3 of 3 items passed, 166 s
   PASS  mutants      2 of 2 items passed, 653 s
   PASS  drc          3 of 3 items passed, 3778 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 35 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS string_match_unit: 32 passed; not applicable: frozen, antenna

At a release the lane's mutant and coverage checks count the unit's bench
alone (runs/lane_mutants.rst). The release bars do not judge plan item R8
or the trunk's delay, which are the project's own items (section 4).

6 Continuous integration
========================

``.ci/run`` in a fresh clone of commit 137d6e8, with an empty home
folder, passed 9 of 9 steps in 25 minutes 26 seconds (limit 180 minutes),
while the build above ran beside it.
