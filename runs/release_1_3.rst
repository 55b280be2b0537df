.. ===========================================================================
.. release_1_3.rst -- release build and sign-off of release 1.3
.. ===========================================================================

=====================================
Release 1.3: Release Build and Checks
=====================================

1 Layouts
=========

Release 1.3's layouts are lane run L18 and top run T40 (runs/hold_recovery.rst).
They were built in a clean clone of the project, /work/r13, with an empty
build folder: the lane at commit 6b91fc9 (``make signoff THREADS=4``, whose
layout stage took 9 minutes) and the top again at commit 798ba1f, which
changed only the top's flow after the tree (``make top-gds``). The routed
DEF files of both levels are byte-equal to those of the working build
(MD5 18eb2b8a94498b7d35658d15b92fc335 and
1b1b516d05d07ce58a55ea172223f179).

2 Project checks
================

The project's own checks were run on the working build of the same
layouts (``make handoff-sta`` was not run on the candidate). Their verdicts are listed below.

=========================================  ==========================================================
Check                                      Result
=========================================  ==========================================================
``make xcheck``, ``make xcheck-netlist``   XCHECK PASS, both
``make scan-lane``                         SCAN PASS: 6 chains, 2,792 of 2,792 registers, 5,120 shifts
``make scan-top``                          SCAN PASS: 72 chains, 33,464 of 33,464 registers
``make flat-timing``                       FLAT PASS, 4 sessions: setup +40.2 ps, hold +6.2 ps (func)
``make flat-timing GRADE=1133``            FLAT PASS, 4 sessions: setup +10.3 ps, hold +6.2 ps (func)
``make clock-skew``                        SKEW FAIL on R8 alone: port registers within 25.7, 20.7 and
                                           27.9 ps (limit 30); boundary pairs 27.5, 36.4, 50.9 ps
``make lane-hold-budgets``                 HOLD BUDGET PASS: 24 sessions (runs T35 and T40)
``scripts/check_floorplan.py`` (lane)      PASS: utilization 52.7%, chains of 464 to 466
``scripts/check_vt_share.py``              PASS: lane 0.0% (6 cells), top 1.1% (412 of 37,399)
``scripts/check_channels.py``              PASS: 8.208 um
=========================================  ==========================================================

The census of both levels (``make hold-census``) ran on runs L18 and T35
(runs/hold_recovery.rst section 5).

3 Sign-off
==========

The sign-off runs were made in the clean clone, one at a time, with 14
threads (logs under /var/cache/smu-logs/s6/r13 of the machine that made
them):

The whole sign-off runs of the candidate were made in a clean clone
(runs/release_1_3.rst) with ``--record``, which writes the figures that a
later run's record check compares with:

.. code-block:: text

   SIGNOFF PASS match_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS string_match_unit: 31 passed; not applicable: frozen, antenna, record
   SIGNOFF FAIL match_lane_1133 (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF FAIL string_match_unit_1133 (not signed off): 18 passed; failed: levels (the lane's 1133 run)
   SIGNOFF PASS match_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)

At 0.937 ns the lane reads setup +49.7 ps and hold +6.1 ps, 30.1 mW and a
static drop of 0.40%; the top setup +43.8 ps and hold +9.6 ps in both
modes, 254.0 mW for the unit and 1.09%. Flat timing across the hierarchy
reads setup +40.2 ps and +10.3 ps at the two grades, hold +6.2 ps.

The top's run at 0.882 ns was limited to the checks that give recorded
figures (``--only``); every one of them passed (setup +10.4 ps, hold
+9.6 ps, 268.8 mW, static drop 1.15%) but the levels check, which fails
because the lane's run of the grade failed. The top's ``--release`` runs
and the grade's lane and top ``--release`` runs were not made.

The lane's run at 0.882 ns fails on one path, ``first_byte[4]``:
``u_result.first_byte_q[4]`` through an inverter that drives its output
buffer and a repair's inverter (17 fF) to the port, 209 ps against the
182 ps that the grade's 700 ps budget leaves. The lane is laid out and
repaired to the main grade's constraints, where the same path has 367 ps,
and release 1.2's lane met it at +20.0 ps.

The figures of the two main-grade runs are in runs/signoff.csv; the 1133
grade's rows stay those of release 1.2 until that grade passes.

From commit 1e39efa the lane is repaired at the faster grade's
constraints too (run L20), which mends ``first_byte[4]``; the top built on
that lane (run T41) misses flat timing at 0.882 ns by 5.5 ps, so the
candidate's layouts above are no longer what the committed flow builds
(runs/hold_recovery.rst section 7).
