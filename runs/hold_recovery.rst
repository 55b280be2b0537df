.. ===========================================================================
.. hold_recovery.rst -- runs of the hold-buffer recovery
.. ===========================================================================

==================================
Runs of the Hold-Buffer Recovery
==================================

1 Purpose
=========

Release 1.2 holds 26,409 hold buffers: 9,169 at the top (run T26) and 2,155
in each lane (run L7). The census of both levels (runs/hold_census.rst)
found their causes: the top's ``load_data`` bits, each needing about 55 ps
at the fast corner from buffers of 13 to 18 ps; and in the lane, 1,586
chains of which only 494 are needed against the lane's own constraints and
73 in the flat top. Section 14 of doc/plan.rst gives the means. This record
holds each run that decided something, the failed ones too, in the order
they were made. Hold cells are the ``hold<N>`` instances of the routed
netlist. Setup is at the slow corner and hold at the fast one, in ps, on
the flow's extraction unless "flat" (hand-off parasitics, ``make
flat-timing``) or "sign-off" is named. The logs are in
/var/cache/smu-logs/s6 of the machine that made them and were not kept
with the project.

2 Lane runs
===========

Each lane run is the whole lane flow from synthesis or from the stage that
changed. The table lists the hold cells in one lane.

=====  =================================================  =====  ==============
Run    Change                                             Hold   Setup / hold
=====  =================================================  =====  ==============
L7     release 1.2                                        2,155  +27.5 / +6.7
L10a   delay cells in the repair after the tree; buffers  1,792  n/k
       only on the global routes
L10b   delay cells in both repairs                        1,917  n/k
L10c   hold repaired on the global routes alone           1,726  n/k
L10d   L10c, chains ordered along the tree                1,088  +28.1 / +6.8
L11    L10d, first hold budgets (from run T27b)           948    n/k
L12    global-route margin 3 ps, routed repair 8 ps       939    +26.5 / +6.6
L13    hold repaired on the extraction alone, 8 ps        181    +27.6 / +4.0
L14    L13 with a 10 ps routed margin                     220    +27.6 / +5.8
L15    L14, settings tidied                               220    as L14
L16    budgets from run T29                               228    n/k
L17    budgets the least over runs T27b to T30            243    n/k
L18    budgets with the top's 12 ps margin                312    n/k
L19    hold input budget 30 ps                            312    as L18
=====  =================================================  =====  ==============

The delay cells alone (L10a to L10c) took each chain to one cell, 1.07
cells a chain against 1.36, but left the 1,600 chains. The hold repair on
the global routes padded three quarters of them with ``HB1xp67`` against
its 10 ps margin, and in run L10b the repair after the tree added 990
cells of which the global routes' repair padded 900 more ends again. With
the margin at 3 ps on the global routes (L12) the count did not move,
because the global routes read these ends several ps shorter than the
extraction. Repaired once, on the extraction after the detailed route
(L13), the lane needs 181 cells; the lane's sign-off then read hold
+3.9 ps (``signoff run signoff/match_lane.toml --only timing``, setup
+51.4 ps), so the routed margin went from 8 to 10 ps (L14: 220 cells).

Ordering the chains along the built tree (L10d) took the scan links from
666 hold cells on 638 links to 10 on 9; 2,675 of the 2,786 links now stay
within a leaf, 89 within a branch and 22 leave it. The hold budgets
(section 4) took the ``wr_data`` and ``carry_in`` chains down further
(L11), and lowering them to the least over several tops (L17, L18) put
some back. Run L17's sign-off timing (``--only timing``) read setup
+50.1 ps and hold +6.6 ps. The lane's final layout is run L18, which run
L19 repeats byte for byte with the ``hold`` input's budget at 30 ps.

3 Top runs
==========

Each top run is built over the lane of the row, from synthesis. The 1133
column gives the faster grade's Vt stage: SLVT cells returned to LVT,
cells swapped to SLVT, and its setup at 0.882 ns afterwards.

=====  ======  =====  ============================  =====  =======================
Run    Lane    Hold   1133 Vt stage                 SLVT   Flat 0.937 / 0.882 ns
=====  ======  =====  ============================  =====  =======================
T26    L7      9,169  21 swapped                    2,589  +27.8 / +1.6, hold +5.5
T27a   L10c    4,131  211 swapped, +4.1             2,852  n/k
T27b   L10d    4,367  0 swapped, +21.4              n/k    n/k
T28    L11     4,143  91 swapped, +6.0              3,477  n/k
T29    L15     4,129  2,268 back, 63 swapped, +6.4  189    n/k
T30    L16     4,148  2,482 back, 0 swapped, +14.9  n/k    n/k
T31    L17     4,144  2,244 back, 16 swapped        n/k    +41.9 / +7.1, hold +2.3
T33    L18     4,343  1,623 back, 35 swapped, +5.1  161    +24.5 / -0.5, hold +6.2
T34    L18     4,343  1,623 back, 242 swapped       368    +36.8 / +11.8, hold +6.2
T35    L18     4,345  2,783 back, 0 swapped, +13.6  245    +32.1 / +4.1, hold +7.1
T36    L18     4,345  as T35                        n/k    n/k
T37    L18     4,343  1,693 back, 53 swapped        n/k    +17.2 / -7.8, hold +6.2
T38    L18     4,343  1,693 back, 396 swapped       n/k    +17.2 / -7.8, hold +4.6
T39    L18     4,343  1,693 back, 2,033 swapped     n/k    n/k / -7.8
T40    L18     4,338  1,684 back, 185 swapped       412    +40.2 / +10.3, hold +6.2
T41    L20     4,379  2,596 back, 0 swapped, +2.9   n/k    +22.5 / -5.5, hold +1.7
T43    L20     4,384  2,631 back, 0 swapped, -3.8   278    +37.7 / +9.7, hold +6.9
=====  ======  =====  ============================  =====  =======================

With the delay cells a ``load_data`` bit takes two cells (``HB3xp67`` twice
or ``HB3xp67`` and ``HB4xp67``), 4,096 of the top's cells; the longest
delay cell gives about 38 to 42 ps at the fast corner, short of the 50 to
58 ps that each bit needs, so one cell a bit is out of reach. The routed
repair of runs T27a and T27b, which set no do-not-use list, still took
buffers; from run T28 it takes the delay cells under the same setup margin
and adds 16 to 37 cells, 226 and 234 with the 12 ps margin of runs T33 to
T35.

The SLVT count moves by hundreds between builds (2,589 to 3,477 in runs
T26 to T28), because the repairs choose threshold voltages path by path.
From run T29 the Vt stage first returns SLVT cells with 40 ps of setup to
spare at 0.882 ns to LVT, undoing any swap whose path falls below 25 ps;
the count then stays between 161 and 368.

Flat timing of run T31 read hold +2.3 ps on a reset path into the result
strip (``u_core_reset`` to ``u_results.hold_issue``), against the routed
repair's 8 ps, so the top's routed hold margin went to 12 ps (run T33:
flat hold +6.2 ps). Run T33 then missed the faster grade flat by 0.5 ps on
the ``match_index`` port paths, which the flow's extraction read at
+5.1 ps; with the Vt stage aiming 12 ps clear (run T34, the stage alone
run again on its kept input) flat timing read +11.8 ps at 0.882 ns.

Run T34 put the port registers 30.3 ps from the mean at the fast corner
(limit 30, ``make clock-skew``): the centre branch, balanced to the mean at
the slow corner, runs 29 ps early at the fast one, and the strips came out
a few ps later than on run T26. Run T35 aims the centre 8 ps late at the
slow corner (``CLOCK_CENTRE_LAG``) and measures ``CLOCK_LANE_LEAD`` again
on the new lane (14.6 ps, 17.0 on run L7): the port registers stand within
20.1, 16.8 and 26.5 ps at the slow, typical and fast corners.

Sign-off's electrical check failed run T35 (``--record`` run of the top,
stopped there): ``issue_valid`` met logic with no buffer. At placement a
repair's buffer stood alone on its net, which the port buffering after the
tree took for a port buffer, and the setup repair then rebuilt that buffer
and its load into one gate on the port (``remap9081``). Run T36 counted an
input as buffered only where its net feeds buffers alone, which this case
passed, so nothing changed. From run T37 such a lone buffer is kept out of
the repairs (41 ports, logged as FLW-0973); the perturbed layout then
missed the faster grade flat on ``scan_out[56]`` and ``result_data`` (run
T37, -7.8 ps). Raising the Vt stage's aim (runs T38 and T39, 30 and 45 ps,
2,033 swaps) left ``scan_out[56]`` as it was: the stage timed the slow and
fast corners together, so the port budgets counted from a register picked
for both corners, while sign-off picks it at each corner alone. Timed by
itself at the slow corner, the path reads -12.5 ps with the flow's
extraction and -15.2 ps with the hand-off parasitics. Run T40's Vt stage
times the slow corner alone and a separate step checks hold at the fast
corner under both grades' constraints (+12.0 ps): 185 swaps, flat setup
+40.2 and +10.3 ps at the two grades, hold +6.2 ps, port registers within
25.7, 20.7 and 27.9 ps of the mean at the slow, typical and fast corners.
Run T40 is the top of release 1.3.

4 Lane hold budgets
===================

``make lane-hold-budgets`` ran on runs T27b, T29, T30, T31, T33 and T35
(doc/budgets.rst section 8 gives each run's least D). The top's launch
into the lanes moved by up to 48 ps (``rst``) from one build to the next,
so budgets taken from one top failed the check on the next: those of run
T29 exceeded run T30's flat paths by 6 ps (``command``) and 3 ps
(``wr_data``). The budgets are therefore the least over every top built
so far, less the top's routed hold margin, and the check passes on runs
T35 and T40 (``HOLD BUDGET PASS: 24 sessions``) with ``hold`` at 30 ps,
``wr_data`` 15 ps and ``carry_in`` 88 ps.

5 Census of the result
======================

``make hold-census`` on runs L18 and T35 (``CENSUS_DIR=build/census_T35``,
grade 1067, five sessions, all ``CENSUS PASS``) is set against release
1.2's baseline below, in cells (chains), at the fast corner in mode func.
Run T40 keeps run T35's layout up to placement; its routed netlist holds
4,338 hold cells (3,384 ``HB3xp67``, 538 ``HB4xp67``, 179 ``HB2xp67``,
231 ``HB1xp67``, 6 ``BUFx2``), 2,048 chains of them on ``load_data`` and
about 220 on scan links, counted in the netlist; the census itself was not run
on run T40.

=============================  ================  ================
End class                      Release 1.2       Release 1.3
=============================  ================  ================
Top, ``load_data``             9,130 (2,052)     4,096 (2,048)
Top, other port paths          10 (7)            10 (10)
Top, scan links                27 (23)           234 (234)
Top, lane-facing classes       0 (0)             1 (1)
Top, other                     2 (1)             4 (4)
Top, total                     9,169 (2,083)     4,345 (2,297)
Lane, scan links               666 (638)         8 (8)
Lane, ``wr_data``              579 (259)         93 (93)
Lane, ``class_table``          280 (136)         131 (131)
Lane, commands                 87 (37)           34 (34)
Lane, ``carry_in``             12 (3)            0 (0)
Lane, ``scan_in``              20 (6)            8 (6)
Lane, data after logic         511 (507)         38 (38)
Lane, total                    2,155 (1,586)     312 (310)
Unit (top and eight lanes)     26,409            6,841 (T40: 6,834)
=============================  ================  ================

In the lane, 268 of the 310 chains are needed against the lane's own
constraints and 19 in the flat top (494 and 73 on release 1.2). By clock
relation the lane's chains are 267 port paths and 43 behind a gated stage
clock; no chain is left on a same-leaf or same-branch pair. The top's
masters are 3,382 ``HB3xp67``, 537 ``HB4xp67``, 184 ``HB2xp67``, 240
``HB1xp67`` and 2 ``BUFx2``; the lane's 136 ``HB1xp67``, 35 ``HB2xp67``,
133 ``HB3xp67``, 5 ``HB4xp67`` and 3 ``BUFx2``.

The top's scan links rose from 27 to 234 cells, all single ``HB1xp67``
cells that the routed repair sets at its 12 ps margin (7 needed in mode
func, 6 chains of the top in mode shift). One chain (``carry and
summary``, a lane's end state through the tracker's logic into
``u_tracker``) sits on a path from the lanes where release 1.2 had none;
the classes of the top's nets into the lanes (load data, class operands,
sequencer controls, result bus) hold none, as on release 1.2.

6 Not done
==========

The top's 4,096 ``load_data`` cells are left: the specification's 0 ps
minimum at those ports stays, and no longer delay cell is in the kit's
RVT library. ``class_table`` keeps a budget of 0, because the flat path
gives less than the lane's own check (H1), so each lane pads its 136 bits
itself. Runs T32 (stopped once the hold budgets had to follow the new
margin) and the lane's sign-off at runs L14 to L16 were not run to the
end.

7 The faster grade's lane outputs and the top on the new lane
==============================================================

Logs of these runs are in /var/cache/smu-logs/s7 of the machine that made
them. The lane and top flows were first repeated on that machine from an
empty build folder at commit 6d1ce41: the routed DEF files equal runs L18
and T40 byte for byte.

Run L20 (commit 1e39efa) repairs the lane's setup after the tree and on
the global routes at the faster grade's functional constraints too
(flow/common/grade_repair.tcl): worst setup at 0.882 ns went from -65.9 to
+32.5 ps after the tree and stayed at +14.8 ps on the global routes. It
holds 281 hold cells (312 on run L18), 6 SLVT cells and 52.9%
utilization; cell area 2,269.9 um2. Sign-off of the lane, whole runs in a
clean clone with 7 threads each (not ``--record``):

.. code-block:: text

   SIGNOFF PASS match_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL match_lane_1133 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
         fail cell_area_um2: 2269.9, recorded as 2436.9 (within 48.7)
         fail setup_slack_ns: 0.039378, recorded as 0.019958 (within 0.0176)

At 0.937 ns: setup +51.1 ps, hold +6.4 ps, 30.05 mW. At 0.882 ns: setup
+39.4 ps, hold +6.4 ps, 31.8 mW. The 1133 record check compares with
release 1.2's recorded figures, which this layout improves on. The
``--record`` runs of run L20 then passed at both grades (SIGNOFF PASS
match_lane and match_lane_1133, 29 checks each, record not applicable),
and their rows replace the lane's in runs/signoff.csv.

Run T41 is the top built from synthesis on run L20's views with the
committed flow (commit 1e39efa): 4,379 hold cells (4,111 in an earlier
count of this record was wrong; counted again on the rebuild of section 8), the Vt stage returned
2,596 SLVT cells to LVT and swapped none, setup at 0.882 ns +2.9 ps on the
flow's extraction with one end below the stage's 12 ps aim. Flat timing
(``make flat-timing``): at 0.937 ns FLAT PASS, setup +22.5 ps, hold
+1.7 ps; at 0.882 ns FLAT FAIL, setup -5.5 ps on ``result_ready`` into
``u_results.slice_read_sel_q[0][0]`` (a chain of nine SLVT ``BUFx12f``
cells across the die, captured 72 ps ahead of the mean arrival), hold
+1.7 ps. The Vt stage cannot mend it, since its cells are SLVT already.

Run T42 added the same setup repair at the faster grade to the top's
global-route stage: it raised the top's worst setup there from +4.6 to
+6.6 ps only (the repair aims 15 ps clear, ``SETUP_SLACK_MARGIN``), and
the layout moved: flat timing at 0.882 ns read setup -3.3 ps on the same
path and hold -5.0 ps at the fast corner on the reset path
``u_core_reset.u_sync.stage2_q`` to ``u_results.hold_issue`` (launched
75 ps ahead of the capture; the flow's extraction read it +6.0 ps). The
change was not committed. The top on the new lane therefore stays open:
the input path from ``result_ready`` needs its capture register moved or
clocked later, and the reset path into the result strip needs hold margin
against the hand-off parasitics that the flow's extraction does not give.

8 The top's last fixes on the hand-off parasitics
================================================

Logs of these runs are in /var/cache/smu-logs/s8 of the machine that made
them. The machine was replaced again; lane and top were rebuilt from an
empty build folder at commit 2d2bda1. The lane's DEF equals run L20 (MD5
d39ea1ef...), and the top reproduced run T41: Vt stage returning 2,596
SLVT cells, setup +2.9 ps at 0.882 ns on the flow's extraction, flat
timing at 0.882 ns -5.5 ps, hold +1.7 ps.

Timed in the place-and-route tool on run T41's routed top with the lanes'
views, the router's extraction and the hand-off parasitics disagree where
flat timing and the flow did: worst hold at the fast corner +12.1 against
+1.7 ps, worst setup at 0.882 ns +2.9 against -3.8 ps. The worst hold
ends are reset and fill paths from the centre branch into the strip's
centre (``u_core_reset.u_sync.stage2_q`` to ``u_results.fill_q[1]``,
``fill_q[2]``, ``hold_issue``, ``u_load.tag_reg[0]``), and the whole
difference sits in the strip's clock riser: its two long stages take
44.3 and 46.1 ps on the router's extraction and 53.2 and 51.9 ps with the
vias' resistance (tools/README.rst). The branch balance and the routed
repair, which read the router's extraction, therefore leave the strip's
centre about 15 ps later than they aim.

Run T43 (commit be3b463) keeps run T41's layout up to the detailed route.
The Vt stage now reads the hand-off parasitics of the routed top (it
returned 2,631 SLVT cells to LVT, after undoing 13, and swapped none, since the one
end below its 12 ps aim, ``slice_read_sel_q[0][0]`` at -3.8 ps, is SLVT
already), and a new scripted stage after it (``5_5_eco_timing``,
flow/string_match_unit/eco_timing.tcl) times the hand-off parasitics one
corner a session under both modes of both grades:

- one register below 8 ps of setup, ``u_results.slice_read_sel_q[0][0]``
  (-3.8 ps; what it launches has 54.7 ps, its input over 45 ps of hold),
  gets a ``BUFx4`` ahead of its clock pin;
- the five inputs below 5 ps of hold get a cell each: ``HB1xp67`` at
  ``u_load.tag_beat[2]``, ``u_load.tag_reg[0]``, ``u_results.fill_q[1]``
  and ``u_results.hold_issue``, and a ``BUFx2`` at ``u_results.fill_q[2]``,
  whose 39.2 ps of setup at 0.882 ns do not allow the delay cell (it took
  33 ps of setup there in a first trial; the ``BUFx2`` takes 30);
- 12 nets are routed again with every other cell held in place, and the
  stage's check on the new parasitics reads setup +37.6 and +9.6 ps at the
  two grades and hold +8.4 ps in both modes.

``make flat-timing`` on run T43: FLAT PASS at 0.937 ns (setup +37.7 ps,
hold +6.9 ps) and at 0.882 ns (setup +9.7 ps, hold +6.9 ps), four
sessions each. ``make clock-skew``: port registers within 29.1, 25.6 and
24.8 ps of the mean at the slow, typical and fast corners (limit 30; the
latest is in the strip's centre, whose branch stands 22 ps after the mean
at the slow corner for the riser's sake); worst lane boundary pair 22.5,
33.3 and 47.1 ps (R8, still open); root to a lane's clock pin 226 to
232 ps at the slow corner. Hold cells: 4,384 at the top (3,673
``HB3xp67``, 343 ``HB4xp67``, 66 ``HB2xp67``, 295 ``HB1xp67``, 7
``BUFx2``) and 281 a lane, 6,632 in the unit. SLVT cells: 278 at the top
(0.8%), 6 a lane; channels 8.208 um.

``make hold-census`` on runs L20 and T43 (``CENSUS_DIR=build/census_T43``,
grade 1067, five sessions, ``CENSUS PASS``): 4,379 ``hold<N>`` cells at
the top in 2,329 chains, 2,116 of them port paths (2,048 on ``load_data``,
66 from the result strip to ``result_data``), 210 on scan links and 3
others; 281 a lane in 279 chains (65 on ``wr_data``, 131 on
``class_table``, 34 on commands, 8 on scan links, 6 on ``scan_in``). The
census counts ``hold<N>`` instances only, so the timing ECO's five cells
(``holdeco<N>``) are not in its figures; with them the top holds 4,384.

``make lane-hold-budgets`` on run T43 (24 sessions, 2 threads each): HOLD
BUDGET FAIL. Every session passed, but the combiner found the ``carry_in``
budget of 88 ps 9 ps above what the flat paths of run T43 leave after the
top's 12 ps margin. The flat hold slack of the ``carry_in`` paths is
+55.1 ps at the fast corner (``make flat-timing``), so no path misses; the
flat paths of run T43 allow at most 79 ps, and a budget lowered to that
needs a new lane and top. That rebuild was not made, and the check stays
failed on run T43.

Delay cells by the worst setup slack through them at the slow corner, from
``make flat-timing`` on runs L20 and T43 (all eight lanes counted):

=============  ===============  ===============
Band (ps)      0.937 ns         0.882 ns
=============  ===============  ===============
lane 25-50     0                62
lane 50-100    49               134
lane 100-200   369              387
lane >= 200    3,414            3,249
top 25-50      0                55
top 50-100     66               522
top 100-200    4,185            3,677
top >= 200     212              209
=============  ===============  ===============

No delay cell lies on a path with less than 25 ps of setup slack at either
grade.
