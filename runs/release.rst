.. ===========================================================================
.. release.rst -- the release 1.0 build and its sign-off
.. ===========================================================================

==================
Release 1.0 Build
==================

1 Build
=======

Commit 4c9e96a was cloned into an empty folder, with no build folder, and
``make signoff SIGNOFF_THREADS=14`` was run once. It rebuilt both levels
from the RTL, ran the sign-off command on the lane and then on the top,
built the hand-off set and timed it, and ran the project's own checks, in
89 minutes 45 seconds. The lane's DEF and netlist and the top's DEF,
netlist and parasitics came out equal, byte for byte, to those of runs L7
and T17 in the working build.

2 Sign-off command
==================

Both whole runs ended in SIGNOFF PASS. The lock check reads N/A in the
clone, which has no locked files beside it; ``signoff lock`` in the
working tree passes. The die-area goals pass at both levels (lane 16,801
um2 against at most 16,810; top 218,240 um2 against at most 218,300), and
the record check finds every figure of runs/signoff.csv again (18 of 18 at
the lane, 20 of 20 at the top). The verdict lines read:

.. code-block:: text

   PASS  goals        1 of 1 items passed, 0 s
   PASS  faults       4 of 4 items passed, 37 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS match_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   PASS  drc          3 of 3 items passed, 3968 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 35 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS string_match_unit: 31 passed; not applicable: lock, frozen, antenna

3 Hand-off timing
=================

``make handoff-sta`` timed each level, mode and corner from the hand-off
set alone and compared the worst slacks with the whole runs above. The
top's lines:

.. code-block:: text

   session                                  check   hand-off  sign-off   diff
   string_match_unit func fast              setup      155.6     155.3   +0.3
   string_match_unit func fast              hold         2.2       2.2   -0.0
   string_match_unit func slow              setup       15.3      15.3   -0.0
   string_match_unit func slow              hold        19.7      19.7   +0.0
   string_match_unit func typical           setup      108.7     109.3   -0.6
   string_match_unit func typical           hold        12.0      12.0   +0.0
   string_match_unit shift fast             setup      829.9     829.9   +0.0
   string_match_unit shift fast             hold         2.2       2.2   -0.0
   string_match_unit shift slow             setup      717.3     717.3   -0.0
   string_match_unit shift slow             hold        19.7      19.7   +0.0
   string_match_unit shift typical          setup      789.8     789.8   +0.0
   string_match_unit shift typical          hold        12.0      12.0   +0.0
   HANDOFF-STA PASS: 12 slacks within 18.7 ps of the sign-off run

The lane's twelve slacks lie within 0.6 ps too (``HANDOFF-STA PASS``).

4 Project checks
================

The project's own checks gave these verdicts:

========================  =====================================================  =======
Check                     Result                                                 Verdict
========================  =====================================================  =======
``make xcheck``           RTL and netlist, 9 of 9 each                           pass
``make scan-lane``        6 chains, 2,792 of 2,792 registers                     pass
``make scan-top``         72 chains, 33,464 of 33,464 registers                  pass
``make flat-timing``      func setup +15.3 ps, hold +2.0 ps; shift hold +2.0 ps  pass
``make clock-skew``       port registers within 15.3 ps (lane), 14.6 ps (top);   fail
                          lane boundary pairs 49.2 ps slow, 34.6 ps typical,
                          27.5 ps fast, against 10 ps
floorplan, utilization    lane                                                   pass
SLVT share                lane 0.1%, top 6.1%                                    pass
channels                  8.208 um                                               pass
========================  =====================================================  =======

``make clock-skew`` fails on plan item R8 alone (signoff/pending,
``lane_boundary_skew``), so ``make signoff`` ended with exit status 2:

.. code-block:: text

   SKEW FAIL top slow: port registers within 14.6 ps of the mean (limit 30), lane boundary pairs within 49.2 ps (limit 10)
   SKEW FAIL top typical: port registers within 11.0 ps of the mean (limit 30), lane boundary pairs within 34.6 ps (limit 10)
   SKEW FAIL top fast: port registers within 10.1 ps of the mean (limit 30), lane boundary pairs within 27.5 ps (limit 10)
   SKEW FAIL: 3 of 6 sessions

The boundary skew is paid for in hold cells. Flat timing counts 3,277
cells of hold repair on the top's side of the 2,048 result-bus bits, which
run from lane registers to the top registers that face them, out of
24,215 hold cells at the top on run T17 (runs/README.rst).

5 Release bars
==============

On the same build, ``signoff run signoff/NAME.toml --release -j 14`` was
run at each level, the lane first (10 minutes) and then the top (62
minutes). Both reports carry the release flag and leave no check unrun.
The verdict lines read as follows, with nothing open:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS match_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

   PASS  drc          3 of 3 items passed, 3653 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 32 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS string_match_unit: 31 passed; not applicable: lock, frozen, antenna

The release bars do not judge plan item R8, which is the project's own
check (section 4).

6 Continuous integration
========================

``.ci/run`` in a fresh clone of commit 4c9e96a, with an empty home
folder, passed 9 of 9 steps in 19 minutes 56 seconds, while the build
above ran beside it. In a fresh clone of commit 276e13a, which adds the
release note and these records, it passed 9 of 9 in 18 minutes 41
seconds.
