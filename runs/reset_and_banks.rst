.. ===========================================================================
.. reset_and_banks.rst -- reset faults, shift timing and bank checks
.. ===========================================================================

===================================================
Reset Entry, Table Order, Shift Timing, Bank Checks
===================================================

1 Reset entry of the core outputs
=================================

``issue_ready`` (``op_queue``), ``result_valid`` (``result_queue``) and
``match_valid`` (``match_tracker``) were registers cleared by the core
reset. The reset acts synchronously from the second stage of its
synchronizer, so with ``core_rst_n`` sampled low at edges e+1 and e+2 the
registers cleared only at e+3, one edge after the domain entered reset
(interface datasheet, section 8). A STORE offered in that cycle was
accepted at e+3, the edge that clears the queue, and lost. Each of the
three ports is now its register ANDed with the synchronized reset
(commit 76b7123), so all three are low from the entry edge on.

The top development bench (``tests/top/run.sh``) has two phases for it,
``reset_entry`` and ``reset_entry_match``. On the RTL of commit 0d0dcb0
they fail in seeds 1 to 4 (seed 1 shown):

.. code-block:: text

   BENCH FAIL cycle 4212: reset_entry: issue_ready 1, result_valid 1, match_valid 0 in the cycle after the entry edge
   BENCH FAIL cycle 4212: reset_entry: operation accepted at the edge after the entry edge
   BENCH FAIL cycle 4447: reset_entry_match: match_valid 1 0 in the cycles after the entry edge e+2 and e+3 (pulse due after e+2)

On the repaired RTL the bench passes in seeds 1 to 4. The bench's monitor
now checks the three outputs low from the entry edge.

The unit bench under ``tb/`` is locked. Its monitor holds ``result_valid``
high while ``result_ready`` is low up to e+3 and takes a result at that
edge, so the random test fails on the repaired RTL wherever a core reset
starts with a result beat held: seed 2 at 0.937 ns (1926.7 and 2553.6 ns)
and seed 1 at 0.882 ns (2508.6 ns). The same runs fail on the netlists,
and coverage and the mutant check, which need every run to pass, are not
measured. These items stand in ``signoff/pending``, since the bench
requires a transfer while the logic behind the port is in reset, which
the requirements forbid.

2 Table order after a core reset
================================

``table_port`` took a class table only outside the core reset. A request
raised before or during the reset therefore waited through it with the
older shadow, while the newer table waited in the ring side's pending
register. After the reset the core took the older table, raised
``issue_ready`` on it, and took the newer one a whole handshake later. The
core now also takes a waiting table in the reset, without setting
``loaded``, so the handshake runs on to the newest table, and the copy
request after the reset brings that table again (commit 76b7123;
crossings, sections 3.2 and 5.2).

The top development bench's phase ``reset_tables`` classifies a beat that
holds every byte value once, so its result names the whole table. On the
RTL of commit 0d0dcb0, in seeds 1 to 4 (seed 1 shown):

.. code-block:: text

   BENCH FAIL cycle 5462: reset_tables two_updates: first CLASSIFY after the release used table A, expected table B
   BENCH FAIL cycle 6531: reset_tables three_updates: first CLASSIFY after the release used table A, expected table C
   BENCH FAIL cycle 7588: reset_tables in_flight: first CLASSIFY after the release used table A, expected table B
   BENCH FAIL cycle 9373: reset_tables second_reset: first CLASSIFY after the release used table T2, expected table T4

On the repaired RTL every case uses the newest table, the CLASSIFY being
accepted 30 to 39 cycles after ``core_rst_n`` rose. Each repair applied
alone to commit 0d0dcb0 clears only its own phases.

The crossing bench (``make -C tests/ring run``) checked the old rule and
failed on the repaired RTL. Its checks now follow crossings sections 3.2,
5.2 and 5.3, with three cases for the reset (``update_in_core_reset``,
``updates_in_core_reset``, ``update_over_waiting_request``). It passes on
the repaired RTL in seeds 1 to 4 and fails on commit 0d0dcb0 in the same
seeds, for example "updates_in_core_reset N: first table after the core
reset A, expected B". Over seeds 1 to 1000 it passes 999. Seed 59 fails
in case ``both_resets`` ("class table is not the last update"), and the
same stimulus loses the update on commit 0d0dcb0 too: a one-cycle ring
reset clears a request that the core has just acknowledged, the ring side
answers the copy request while that acknowledge is still in its
synchronizer, and the stale acknowledge ends the next request before the
core takes it. That contradicts crossings section 5.1 and is not mended
here.

3 Shift timing behind the clock gates
=====================================

The kit's clock-gate cells carry the condition ``(ENA) + (!ENA * SE)`` on
their clock arc. OpenSTA reads it as no clock edge while ``scan_en`` is
held at 1, so in mode shift it leaves every register behind a gate
untimed. The router's timer ignores the condition. Flat timing ran in the
router's timer and so timed those registers, which is why it passed with
the lane's ``carry_in`` and ``result`` pins timed. The hold census runs in
OpenSTA, and its shift session of run T43 showed 1,137 chains behind the
gates without a hold path. The hand-off timing alone read edited copies.

On the layout of this record (section 5), with the top's shift
constraints at the fast corner:

====================================  ==============  ====================  ===================
Session                               Timed setup     ``carry_in`` paths    Registers untimed
                                      endpoints       (``result`` paths)
====================================  ==============  ====================  ===================
router's timer, kit libraries         77,755          24 (8,192)            0
OpenSTA, kit libraries                23,668          0 (0)                 24,916
OpenSTA, copies without the condition 77,755          24 (8,192)            0
====================================  ==============  ====================  ===================

Every project STA session now reads copies of the sequential libraries
without the condition (``build/sta_libs``, ``STA_LIB_DIR``): flat timing,
the clock report, the hold census of both levels, the lane hold budgets,
the hand-off timing and the top's timing ECO. Each fails on a register
none of whose data inputs has a setup slack
(``flow/common/check_clocked.tcl``). Flat timing, run in OpenSTA with the
kit's libraries on this layout, fails as it should:

.. code-block:: text

   FAIL: 24916 registers untimed in mode shift, first {g_lane[0].u_lane/u_banks.data4_q[0]$_SDFF_PP0_} ...
   FLAT FAIL shift fast: registers untimed

and with the copies it passes (hold +6.9 ps). The shift sessions of flat
timing read hold +6.6 ps at both grades, the same as before the mend, and
the census's shift session now finds every chain timed (0 untimed).

4 Bank checks
=============

The lane's constraints derated the banks' typical view by 10% with
``-cell_delay``, which acts on delay arcs only, so setup and hold at the
SRAM inputs stood at the view's 50 ps at both corners. Both modes and both
grades now add ``-cell_check`` derates of 1.10 early and late (commit
2f036e3). The lane's worst SRAM input, timed alone on its hand-off
parasitics:

==============  ==========================  ==========================
Check           0d0dcb0 constraints         2f036e3 constraints
==============  ==========================  ==========================
hold, fast      50.0 ps required, +69.0 ps  55.0 ps required, +64.0 ps
setup, slow     50.0 ps required, +174.7    55.0 ps required, +169.7
==============  ==========================  ==========================

Figures that rest on the banks remain estimates, since the view is
typical only (doc/plan.rst section 9).

5 Layout
========

Lane run L21 and top run T44 were built from an empty build folder at
commit 2f036e3, with ``make THREADS=8 lane-gds``, then
``make THREADS=8 lane-views top-gds``. The lane took 2 minutes, the top 9.
The lane built again with the ``carry_in`` minimum at 79 ps (commit
0cb4be9) and at 74 ps (commit eae4b1b) gave the same routed DEF (MD5
3959c5cebbf3415c85a84193aa2b1bd4) and views, so the top was not rebuilt.
The top's timing ECO ran again at commit 58a91c9 on the new library
copies and changed nothing. The top's routed DEF has the MD5
d1244695c70cf575c0c6cb52254c1c87.

The timing ECO's check on the hand-off parasitics read setup +39.7 ps at
0.937 ns and +14.7 ps at 0.882 ns, hold +6.7 ps in both modes of both
grades, and made no edit (run T43 took one clock buffer and five hold
cells).

6 Project checks
================

The project's checks on runs L21 and T44 (logs in /var/cache/smu-logs/s9
of the machine that made them):

=========================================  ==========================================================
Check                                      Result
=========================================  ==========================================================
``make flat-timing``                       FLAT PASS, 4 sessions: setup +38.3 ps, hold +6.6 ps
``make flat-timing GRADE=1133``            FLAT PASS, 4 sessions: setup +10.3 ps, hold +6.6 ps
``make clock-skew`` (both grades)          SKEW FAIL on R8 alone: port registers within 13.1, 12.9 and
                                           23.9 ps (limit 30); boundary pairs 28.1, 29.2, 42.5 ps;
                                           lane clock pins 225.7 to 230.6 ps
``make hold-census``                       CENSUS PASS, 5 sessions: top 4,357 hold cells, lane 487
``make lane-hold-budgets``                 HOLD BUDGET FAIL at 79 ps (``carry_in`` 5 ps above the flat
                                           paths); PASS, 24 sessions, at 74 ps
``make xcheck``, ``make xcheck-netlist``   XCHECK PASS, both
``make scan-lane``, ``make scan-top``      SCAN PASS: 6 chains, 2,792 registers; 72 chains, 33,464
``scripts/check_floorplan.py`` (lane)      PASS: utilization 52.7%, chains of 464 to 466
``scripts/check_vt_share.py``              PASS: lane 0.0% (3 cells), top 0.6% (207 of 36,387)
``scripts/check_channels.py``              PASS: 8.208 um
=========================================  ==========================================================

The lane took 487 hold cells where run L20 had 281, none of them on the
SRAM inputs: 256 on ``wr_data`` (65 on run L20), 130 on ``class_table``,
35 on commands, 46 after logic, 10 on scan links and 10 on ``scan_in``.
The ``wr_data`` budget did not change, and the cause of the rise was not
traced beyond the new synthesis (12,294 cells against 12,291) and its new
placement. The unit holds 8,253 hold cells (4,357 and 8 times 487),
against 6,632 on runs L20 and T43.

7 Sign-off
==========

One whole run at a time on the working build, the lanes with 14 threads
and the tops with 14 and 11:

.. code-block:: text

   SIGNOFF OPEN match_lane (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF OPEN match_lane_1133 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF OPEN string_match_unit (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, record   (--record)
   SIGNOFF OPEN string_match_unit_1133 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, record   (--record)

The lanes' ``--record`` runs, made before the bench's rows were listed
and before the ``carry_in`` minimum went to 74 ps, ended SIGNOFF FAIL on
the same four checks, and their figures equal those above.

The open items all come from the unit bench under ``tb/``, which is
locked. Its monitor holds ``result_valid`` high while ``result_ready`` is
low up to the third edge at which ``core_rst_n`` is sampled low and takes
a result there; the repaired RTL drops it at the second, where the core
enters reset (section 1):

.. code-block:: text

   fail run/test=random,seed=2: BENCH FAIL 1926.706 ns: result_valid fell while result_ready was low
   error run: with no mutant on, run test=random,seed=2 of smu_tb does not pass on the RTL as Yosys reads it

The same runs fail on both netlists (gatesim), coverage and the mutant
check are not measured, and the top's levels check reads the lanes' OPEN
verdict. ``signoff/pending`` lists each item. Every other check passes.

At 0.937 ns the lane reads setup +34.9 ps and hold +7.3 ps, 30.11 mW and a
static drop of 0.47%; the top setup +58.5 ps (``result_ready`` to
``u_results.slice_read_sel_q[4][2]``) and hold +6.8 ps in both modes,
254.22 mW for the unit and 1.09%. At 0.882 ns the lane reads setup
+32.6 ps, hold +7.3 ps, 31.88 mW and 0.50%; the top setup +17.3 ps
(``u_table.class_table[74]`` into lane 0) and hold +6.8 ps, 269.03 mW and
1.15%. The top's runs took 49 and 62 minutes.

CI (``.ci/run`` with an empty HOME, in a clean clone of commit fffcc24)
passed 10 of 10 steps in 16 minutes 42 seconds; its early sign-off of the
unit bench reads the same open items.

8 Before and after
==================

The table below compares runs L20 and T43 with runs L21 and T44 at
0.937 ns (slow corner for setup, fast for hold).

=================================  ==================  ==================
Figure                             L20 / T43           L21 / T44
=================================  ==================  ==================
SRAM input setup and hold checks   50 ps               55 ps
Lane setup / hold (sign-off)       +51.1 / +6.4 ps     +34.9 / +7.3 ps
Top setup / hold (sign-off)        +38.4 / +8.2 ps     +58.5 / +6.8 ps
Flat setup / hold                  +37.7 / +6.9 ps     +38.3 / +6.6 ps
Hold cells, unit                   6,632               8,253
Port registers, slow/typ/fast      29.1/25.6/24.8 ps   13.1/12.9/23.9 ps
R8 worst pair, slow/typ/fast       22.5/33.3/47.1 ps   28.1/29.2/42.5 ps
Power, unit                        254.0 mW            254.2 mW
Sign-off verdicts                  PASS                OPEN (locked bench)
=================================  ==================  ==================

``make handoff-sta`` timed the hand-off set on its own at both grades: its
24 slacks lie within 0.1 ps of the sign-off runs at each grade, and the
target fails, because it compares only with a run whose verdict is PASS
(``verdict OPEN, not PASS``). Its first run after the library copies moved
failed before timing anything, since nothing made its log folder any more
(mended at commit 626954f).

Not run on this build: ``--release`` runs, which cannot pass with items
open, and a sign-off from a clean clone.
