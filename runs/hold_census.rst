.. ===========================================================================
.. hold_census.rst -- hold cells of release 1.2, top and lane
.. ===========================================================================

======================================
Release 1.2: Hold Cells of Both Levels
======================================

1 Layouts and Method
====================

The census reads the release 1.2 layouts (lane run L7, top run T26,
release commit d7f8d93) from the release build, with the hand-off
parasitics of each level. Hold repair names every cell it inserts
``hold<N>``. A chain is a run of such cells that drive one another, and it
is counted once, at its first cell. Its end class comes from the cells next
to it, its clock relation from the worst hold path through its first cell,
and it is counted as needed when the hold slack at the pins it feeds, less
the chain's own cell and wire delay on the same edge, falls below 0 ps.
The wire from the driver to the first cell is left in, since the load
keeps a wire of about that length without the chain.

The sources of each figure are given below.

======================  ==================================================
Figure                  Source
======================  ==================================================
Top cells, classes      flat top, hand-off constraints of the mode
Top relation and need   flat top, fast corner, hand-off constraints
Lane cells, classes     lane alone (identical in the flat view)
Lane relation and need  lane alone under constraints/match_lane.MODE.sdc
Lane boundary class     flat top, first lane instance (``g_lane[0]``)
Lane need, flat         flat top, worst of the eight lane instances
======================  ==================================================

All eight lanes carry the same layout, and the flat session confirms 2,155
hold cells in each, so the lane's own cells are counted once.

The relation of a chain is the first of these that fits: boundary (launch
and capture in different levels), port (the path starts at an input port
or ends at an output port of the level), same leaf (both register clock
pins on one clock net), gated (either clock path passes an ICG), same
branch (the clock paths share a buffer below the level's clock root),
across branches, and untimed (no hold path through the chain in the mode).

2 Commands and Logs
===================

The census was run on the release build with the following command,
whose ``make -n`` listing showed only the census sessions::

  make hold-census GRADE=1067 CENSUS_DIR=/var/cache/r12-build/census \
    CENSUS_TOP_RESULTS=/var/cache/r12-build/string_match_unit/results/asap7/string_match_unit/base \
    CENSUS_LANE_RESULTS=/var/cache/r12-build/match_lane/results/asap7/match_lane/base \
    CENSUS_TOP_SPEF=/var/cache/r12-build/handoff/string_match_unit.spef \
    CENSUS_LANE_SPEF=/var/cache/r12-build/handoff/match_lane/match_lane.spef \
    CENSUS_SDC_DIR=/var/cache/r12-build/handoff \
    CENSUS_LANE_VIEWS=/var/cache/r12-build/handoff/match_lane

Five sessions ran, two at a time on four threads each, in 1,037 s.

=======================  =======  ==========================================
Session                  Time, s  Log (under /var/cache/r12-build/census)
=======================  =======  ==========================================
top slow func            188      census_top_slow_func.log
top fast func            563      census_top_fast_func.log
top fast shift           422      census_top_fast_shift.log
lane fast func           68       census_lane_fast_func.log
lane fast shift          52       census_lane_fast_shift.log
=======================  =======  ==========================================

The top's shift session printed its tables and then stopped in the clock
insertion part, where some clock pins carry no arrival in shift mode, so
the target ended ``CENSUS FAIL: 1 of 5 sessions``. The insertion and
boundary paths are now read in mode func only. Both shift sessions were
run again with ``CENSUS_CORNERS=fast CENSUS_MODES=shift`` into
/var/cache/r12-build/census_rerun (427 s and 56 s), which ended
``CENSUS PASS: 2 sessions`` with the same tables as the first run::

  CENSUS PASS top fast shift: 9169 hold cells (2 other), chains needed: top 3 of 2083, lane 11 of 1586
  CENSUS PASS lane fast shift: 2155 hold cells in 1586 chains, 436 needed in mode shift (match_lane.shift.sdc), hold WNS 1.6 ps

3 Hold Cells by Master
======================

The cells named ``hold<N>`` at each level are listed below.

===================  =======  =======
Master               Top      Lane
===================  =======  =======
BUFx2_ASAP7_75t_R    5,796    1,347
BUFx4_ASAP7_75t_R    3,192    808
HB2xp67_ASAP7_75t_R  105      0
HB1xp67_ASAP7_75t_R  76       0
Total                9,169    2,155
Chains               2,083    1,586
===================  =======  =======

The top's netlist holds 286 ``HB1xp67`` and ``HB2xp67`` instances in all.
181 of them are hold cells. The other 105 (97 ``HB2xp67``, 8 ``HB1xp67``)
are input buffers (100) and slew buffers (5), not hold cells. Global
routing (``5_1_grt.odb``) holds no HB cell at all, and the routed layout
(``5_route.odb``) holds all 286, counted by master and name in the
database. The routed stage's repair in flow/string_match_unit/post_route.tcl
(``repair_routed_timing``) logs this in 5_2_route.log::

  [INFO RSZ-0046] Found 285 endpoints with hold violations.
  [INFO RSZ-0132] Resized 210 instances.
  [INFO RSZ-0032] Inserted 76 hold buffers.

The 76 inserted cells are the 76 ``HB1xp67`` hold cells, and the 210
resized ones are the 105 ``HB2xp67`` hold cells plus the 105 other HB
buffers. The stock detailed-route step script of the flow sets no
do-not-use list (the placement, tree and global-route steps each call
``set_dont_use`` with the platform's list, the detailed-route step does
not), and post_route.tcl set none either, so the routed repair could
choose every ``xp`` cell. Release 1.3's routed repairs set the list
themselves (doc/plan.rst section 14).

4 Top
=====

The top's chains at the fast corner, mode func, grade 1067, are listed
below by end class, with the chains that miss hold without their cells.

==========================  =======  =======  =======  =======
End class                   Cells    Chains   Needed   Needed
                                              func     shift
==========================  =======  =======  =======  =======
scan links                  27       23       5        2
port paths                  9,140    2,059    2,052    0
other                       2        1        1        1
total                       9,169    2,083    2,058    3
==========================  =======  =======  =======  =======

Of the port paths, 2,052 chains (9,130 cells) sit on ``load_data`` into
``u_load`` D pins. The other groups hold no cell. By clock relation in
mode func, 2,060 chains are port paths (2,053 needed, worst margin
-56.0 ps), 17 gated (3 needed), 4 same branch (1), 1 across branches (1)
and 1 boundary (0). In mode shift 23 chains, 18 of them scan links, have
no hold path through them.

5 Lane
======

The lane's chains, lane alone at the fast corner under its own
constraints of grade 1067, are listed below by end class.

==========================  =======  =======  ======  ======  ======  ======
End class                   Cells    Chains   Alone   Alone   Flat    Flat
                                              func    shift   func    shift
==========================  =======  =======  ======  ======  ======  ======
scan links                  666      638      56      0       56      0
input wr_data               579      259      256     256     0       0
input class_table           280      136      136     136     11      11
input commands              87       37       34      35      0       0
input carry_in              12       3        3       0       0       0
input scan_in, scan_en      20       6        6       6       6       0
data after logic            511      507      3       3       0       0
total                       2,155    1,586    494     436     73      11
==========================  =======  =======  ======  ======  ======  ======

No chain serves an SRAM input, an output, a clock-gate enable or
``hold`` and ``rst``. Of the chains after logic, 219 follow ``INVx1``, 197
``AO221x1`` and 67 ``NOR2x1``. In the lane alone, mode func, the 445 port
chains are all port relations (438 needed), the 631 gated scan links and
503 gated chains after logic are gated stage clocks (56 and 0 needed), and
7 scan links share a branch (none needed). In the flat view the 445 port
chains become boundary chains, and only 17 of them are needed in one of
the eight lanes.

The lane's budgets (input delay 0 ps at the mean clock arrival) are far
stricter than the top's real launch times: 256 ``wr_data`` chains are
needed against the budget and none in the flat top.

In mode shift 1,137 chains behind the clock gates show no hold path, both
alone and flat. Their registers are clocked through the lane's clock gates,
whose test enable is ``scan_en``, held at 1 in shift; the census reads the
kit's Liberty, whose clock-gate clock arc carries a condition that passes
no edge with the enable held at 1 (doc/integration.rst section 5), so these
registers are not timed in its shift sessions. Sign-off and the hand-off
timing time them.

6 Comparison with the Earlier Reading
=====================================

The earlier reading is set against this census below.

=================================  =========  ==============  ========
Figure                             Earlier    This census     Agrees
=================================  =========  ==============  ========
Top hold cells                     9,169      9,169           yes
Top BUFx2, BUFx4                   5,796      5,796 / 3,192   yes
                                   / 3,192
Top HB2xp67, HB1xp67               105 / 76   105 / 76        yes
HB instances at the top, all       286        286, 181 hold   yes
Top cells on load_data             9,130      9,130           yes
Lane hold cells                    2,155      2,155           yes
Lane BUFx2, BUFx4                  1,347      1,347 / 808     yes
                                   / 808
Lane scan links                    630        638 chains,     near
                                              666 cells
Lane wr_data                       ~256       259 chains,     near
                                              579 cells
Lane class_table                   136        136 chains,     yes
                                              280 cells
Lane data after short logic        ~480       507 chains,     near
                                              511 cells
=================================  =========  ==============  ========

The earlier lane figures match this census counted in chains, not cells.
Scan links are 618 chains from QN straight to SI and 20 more through a
``NOR2x1`` or ``INVx1`` beside the SI pin. The 256 needed ``wr_data``
chains match the "about 256" of the earlier reading.

7 Check and What Was Not Run
============================

Each session prints ``CENSUS PASS`` or ``CENSUS FAIL``, and the sums of
cells and chains over the end classes, over the relations and over the
class-by-relation table must equal the totals. The check was seen to fail
on an empty lane SPEF::

  make hold-census ... CENSUS_CORNERS= CENSUS_MODES=func \
    CENSUS_LANE_SPEF=/var/cache/r12-build/census_fail/empty.spef
  FAIL: LANE_SPEF: /var/cache/r12-build/census_fail/empty.spef is missing or empty
  CENSUS FAIL lane fast func: inputs missing
  CENSUS FAIL: 1 of 1 sessions

The top shift session also failed once for want of a verdict (section 2).

8 Grade 1133
============

The same five sessions were run under the 1133 grade's constraints
(``GRADE=1133``, the hand-off set's ``string_match_unit_1133`` files and
release 1.2's ``match_lane_1133`` constraints) into
/var/cache/r12-build/census_1133, from a clone of fa86ada with the census
scripts above. Every table equals grade 1067's, as the grades differ only
in periods and maximum delays::

  CENSUS PASS top fast func: 9169 hold cells (2 other), south band insertion 290.1 ps, lane pins 154.7 ps, chains needed: top 2058 of 2083, lane 73 of 1586
  CENSUS PASS top fast shift: 9169 hold cells (2 other), chains needed: top 3 of 2083, lane 11 of 1586
  CENSUS PASS lane fast func: 2155 hold cells in 1586 chains, 494 needed in mode func (match_lane_1133.func.sdc), hold WNS 4.6 ps
  CENSUS PASS lane fast shift: 2155 hold cells in 1586 chains, 436 needed in mode shift (match_lane_1133.shift.sdc), hold WNS 1.6 ps
