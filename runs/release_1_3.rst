.. ===========================================================================
.. release_1_3.rst -- release build and sign-off of release 1.3
.. ===========================================================================

=====================================
Release 1.3: Release Build and Checks
=====================================

1 Layouts
=========

Release 1.3's candidate layouts are lane run L20 and top run T43
(runs/hold_recovery.rst sections 7 and 8). They were built on a new
machine from an empty build folder: lane and top at commit 2d2bda1 (the
lane's DEF equals run L20, MD5 d39ea1ef...; the top reproduced run T41),
then the top's stages after the detailed route again at commit be3b463
(``make top-gds``), which adds the timing ECO on the hand-off parasitics.
The routed DEF of run T43 has the MD5 a42ae4aeba6d4729531a7ae270de5c6d.
A clean clone of commit 572eda6 (/work/r14, empty build folder,
``make THREADS=4 lane-gds lane-views top-gds``) built both levels again
with routed DEF files byte-equal to these (d39ea1ef... and a42ae4ae...);
the sign-off was not run in that clone.

The earlier candidate, lane run L18 and top run T40 (flow at commit
798ba1f), was built in a clean clone; its lane missed the faster grade
(``first_byte[4]``, -42.8 ps), which run L20 mends.

2 Project checks
================

The project's own checks ran on the working build of runs L20 and T43
(logs in /var/cache/smu-logs/s8 of the machine that made them):

=========================================  ==========================================================
Check                                      Result
=========================================  ==========================================================
``make xcheck``, ``make xcheck-netlist``   XCHECK PASS, both (9 passed)
``make scan-lane``                         SCAN PASS: 6 chains, 2,792 of 2,792 registers, 5,120 shifts
``make scan-top``                          SCAN PASS: 72 chains, 33,464 of 33,464 registers
``make flat-timing``                       FLAT PASS, 4 sessions: setup +37.7 ps, hold +6.9 ps (func)
``make flat-timing GRADE=1133``            FLAT PASS, 4 sessions: setup +9.7 ps, hold +6.9 ps (func)
``make clock-skew``                        SKEW FAIL on R8 alone: port registers within 29.1, 25.6 and
                                           24.8 ps (limit 30); boundary pairs 22.5, 33.3, 47.1 ps
``make handoff-sta``                       HANDOFF-STA PASS: 24 slacks, the largest difference 0.3 ps
``make handoff-sta GRADE=1133``            HANDOFF-STA PASS: 24 slacks, the largest difference 0.3 ps
``make lane-hold-budgets``                 HOLD BUDGET FAIL: 24 sessions pass, the combiner finds
                                           ``carry_in`` (88 ps) 9 ps above the flat paths
``make hold-census``                       CENSUS PASS, 5 sessions (runs/hold_recovery.rst section 8)
``scripts/check_floorplan.py`` (lane)      PASS: utilization 52.6%, chains of 464 to 466
``scripts/check_vt_share.py``              PASS: lane 0.0% (6 cells), top 0.8% (278 of 36,557)
``scripts/check_channels.py``              PASS: 8.208 um
=========================================  ==========================================================

3 Sign-off
==========

One run at a time on the working build, the lane's with 14 threads and
the top's with 11:

.. code-block:: text

   SIGNOFF PASS match_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release, run L20)
   SIGNOFF PASS string_match_unit: 31 passed; not applicable: frozen, antenna, record   (--record)
   SIGNOFF PASS match_lane_1133: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release, run L20)
   SIGNOFF PASS string_match_unit_1133: 31 passed; not applicable: frozen, antenna, record   (--record)

The top's ``--release`` run at 0.937 ns failed its record check alone:

.. code-block:: text

   SIGNOFF FAIL string_match_unit (not signed off): 31 passed; failed: record; not applicable: frozen, antenna
         fail power_mw: 268.15, recorded as 254.03 (within 5.08)

The main grade's configuration named no lane run for the ``match_lane``
macro, so the run took the newest lane run on the same GDS, the faster
grade's, and counted the lanes at their 0.882 ns power. Commit 41f0826
names the lane run of the grade, as the faster grade's configuration
already did. The top's ``--release`` run at 0.882 ns, made after it:

.. code-block:: text

   SIGNOFF PASS string_match_unit_1133: 32 passed; not applicable: frozen, antenna

The main grade's ``--release`` run, made again at commit 41f0826's
configuration after it:

.. code-block:: text

   SIGNOFF PASS string_match_unit: 32 passed; not applicable: frozen, antenna

Both levels therefore read SIGNOFF PASS at both grades with the release
bars on runs L20 and T43.

At 0.937 ns the lane reads setup +51.1 ps and hold +6.4 ps, 30.05 mW and a
static drop of 0.47%; the top setup +38.4 ps and hold +8.2 ps in both
modes, 254.0 mW for the unit and 1.09%. At 0.882 ns the lane reads setup
+39.4 ps, hold +6.4 ps, 31.8 mW and 0.50%; the top setup +10.4 ps
(``result_ready`` to ``u_results.fill_q[2]``, through the timing ECO's
buffer) and hold +8.2 ps, 268.8 mW and 1.15%. Flat timing across the
hierarchy reads setup +37.7 and +9.7 ps at the two grades, hold +6.9 ps.
The lane's ``--record`` runs of run L20 were made on the machine before
(runs/hold_recovery.rst section 7).

The rows of runs/signoff.csv are those of the ``--record`` runs: the
lane's of run L20 from commit 3cdc550, the top's of run T43 from commits
572eda6 and 6740a05.
