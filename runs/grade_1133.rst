.. ===========================================================================
.. grade_1133.rst -- runs of the 1.133 GHz grade
.. ===========================================================================

====================================
Runs of the 1.133 GHz Grade (882 ps)
====================================

1 Purpose
=========

The unit has a grade at 1.133 GHz (``core_clk`` at 882 ps), to be signed
off on the same layout as the main grade at 937 ps (doc/plan.rst section
13). This record holds each run that decided something on the way, the
failed ones too, in the order they were made.
Every figure is at the slow corner for setup and the fast corner for hold
unless said otherwise, in ps, with the hand-off parasitics (the vias'
resistance) where flat timing or ``make clock-skew`` is named, and the
sign-off command's own extraction where a sign-off run is named.

2 Baseline: release 1.1 at 882 ps
=================================

The release 1.1 layouts (lane L7, top T23) from the release build of
137d6e8 were timed with the grade's constraints and no layout change:
``signoff run`` of both levels' 1133 configurations with ``--only timing``,
flat timing in mode ``func`` at the slow corner, and the lane's hand-off
timing. The lane carried first budgets, the main grade's scaled by
882/937 and rounded to 10 ps (commit 74cba7d).

===============================  ==============================================
Check                            Result at 882 ps
===============================  ==============================================
Lane, sign-off timing            36 of 36 slack items pass; worst setup +32.9
                                 (``rst`` to the hold gate 9 enable), worst
                                 hold +4.9 (fast)
Top, sign-off timing             35 of 36; one endpoint of 25,792 misses setup
                                 by 1.3: ``u_sequencer.tag_kind_q[15]`` to
                                 the clock gate of result entry 3, slice 7;
                                 then +6.2 and +11.3 inside the sequencer
Flat, ``func`` slow              setup -1.5 (one endpoint), hold +13.6
===============================  ==============================================

Flat timing grouped every endpoint below +20 ps by launching block,
capturing block and the common point of the two clock paths
(``scripts/path_classes.tcl``):

=====  ======  ===============  ======================  ======================
Paths  Worst   Launch           Capture                 Common point
=====  ======  ===============  ======================  ======================
2      -1.5    ``u_sequencer``  ``u_results``           ``cdist_root``
72     +1.6    ``u_results``    ``result_data`` pins    ``cdist_root``
2      +2.8    ``u_results``    ``scan_out`` pins       ``cdist_root``
9      +5.8    ``u_sequencer``  ``u_sequencer``         centre branch head
=====  ======  ===============  ======================  ======================

The one failing class is the sequencer's tag to the clock gates of slice
7: the path crosses from the centre branch to the strip's gated branch
under lane 7 through a chain of four ``BUFx3`` and one ``BUFx4f``
at 80 to 95 ps slew, and a gate's enable is checked at the gate's clock
pin, about 200 ps ahead of the registers behind it. The port paths lose
only the difference of their budgets (22 to 30 ps) rather than the 55 ps
of the period, so flat timing stood at -1.5 ps, not the plan's estimate
of -27 ps; the lane and top estimates of about -5 ps came out +32.9 and
-1.3 ps.

The lane's port budgets of the grade were derived from these sessions
(doc/budgets.rst section 7), and the lane's sign-off timing with them
passes all 36 slack items (run record in section 3).

3 Lane
======

* L9: the lane synthesized and laid out to the grade's first budgets at
  882 ps (``LANE_FLOW_GRADE=1133``). Synthesis mapped 12,203 cells with the four
  SRAMs (L7: 12,295) at +55.2 ps on its estimate; the routed flow read setup +31.1 ps
  at the slow corner, against L7's +32.9 ps at sign-off under the same
  budgets. Not kept: it gains nothing on L7, and a new lane moves the
  lane's views and the top's clock constants (review finding G7).
* L7 with the derived budgets: ``signoff run signoff/match_lane_1133.toml
  --only timing``: 36 of 36 slack items pass. The lane is built to the
  main grade's constraints (``LANE_FLOW_GRADE=1067``) and rebuilds
  byte-equal to run L7 (DEF, netlist, SPEF); its views are unchanged.

4 Top
=====

* T24: the top synthesized (22,841 cells with the eight lanes, 21,923 for
  T23) and laid out
  to the grade's constraints with release 1.1's scripts and margins
  (``TOP_FLOW_GRADE=1133``). The flow's routed repair read +26.0 ps setup,
  but the south branch (tracking and carry, 28 registers) came 39.7 ps
  past its aim on the extracted routes with no balance cell left: its head
  stood 315 um from lane 7's riser, and the unbroken input broke the slew
  limit by 14% (``cdist_south7_free_head/A``). Routed hold before repair
  read -48.7 ps; the run went on to GDS, and its final report read setup
  +17.0 ps and hold -5.2 ps with 63 hold misses. Not kept.
* T25: T24 with repeaters every 125 um ahead of a south head
  (``CLOCK_HEAD_SPAN``). The south branch met its aim (-5.1 ps) and the
  routed repair read +26.6 ps setup and +8.1 ps hold. Flat timing: setup
  +17.5 at 882 ps and +45.5 at 937 ps (``func`` slow), but hold -4.5 ps at
  the fast corner in both modes and grades (``scan_in[59]`` to a strip 3
  register's scan input). ``make clock-skew``: port registers within 18.7
  (slow), 20.3 (typical) and 30.6 ps (fast), the last over the plan's 30 ps,
  with a mean insertion of 491.7 ps at the slow corner:
  the centre branch, 13 balance cells, ran 29 ps ahead of the mean at the
  fast corner (G1); worst lane boundary pairs 30.8 / 43.5 / 54.7 ps. Sign-off
  timing (``--only timing``) at both grades: setup passes, hold fails by
  4.6 ps on the same scan input at the fast corner in both modes. Not kept:
  it costs the main grade its hold and the fast corner's port-register
  window.
* T26, kept: run T23 rebuilt unchanged through the detailed route (the
  top built to the main grade's constraints; the netlist of synthesis and
  the lane views equal release 1.1's), then the scripted Vt swaps for the
  grade (``flow/string_match_unit/eco_grade.tcl``, margin 5 ps on the
  flow's extraction). Round 1: 6 endpoints below the margin, 21 cells of
  logic to SLVT (the sequencer's tag path to the slice 7 gates and two
  paths inside the sequencer), setup -7.3 to +10.5 ps at 882 ps on the
  flow's extraction, hold +8.3 ps at the fast corner unchanged. The DEF
  differs from T23's in those 21 cell masters alone, so the wires, the
  clock network and every clock figure are T23's. A trial at a 15 ps margin
  found 4 more endpoints and took a hold cell with them; the stage now
  leaves the hold repair's cells alone, and the release keeps 5 ps.

5 Run T26 across the grades
===========================

Flat timing (``make flat-timing``, both modes, slow and fast corners, hand-off
parasitics), all 8 sessions pass:

=====  ======================  =======================  ===============================
Grade  Setup (``func``, slow)  Hold (fast, both modes)  Worst setup class (flat)
=====  ======================  =======================  ===============================
1067   +27.8                   +5.5                     port paths, as release 1.1
1133   +1.6                    +5.5                     ``u_results`` to the
                                                        ``result_data`` pins, parting
                                                        at ``cdist_root`` (72 paths)
=====  ======================  =======================  ===============================

At 882 ps the sequencer's path to the slice 7 gates went from -1.5 to
+12.1 ps flat. The ``result_data`` port paths read +1.6 ps flat, where the
flow's extraction read them above +15 ps and left them unswapped: the flat
sessions count the budgets from the hand-off constraints' reference
register, picked with all corners loaded, the flow from the one that the
sign-off command's helper picks in its own session.

The clock network is run T23's, so ``make clock-skew`` reads T23's figures
at every corner (the clock report does not depend on the period): port
registers within 20.7, 16.5 and 26.3 ps of the mean at the slow, typical
and fast corners (limit 30); mean insertion of the top's registers 489.0,
376.7 and 311.9 ps; worst lane boundary pairs 34.9, 42.0 and 53.9 ps
(R8, open; review finding G1 forbids balance cells for the fast corner).
SLVT share: top 6.3% (2,589 of 41,391 cells, T23 6.2%), lane 0.1%.

6 The grade's record
====================

The grade's rows of runs/signoff.csv were written on the working build of
L7 and T26, whose layout inputs are those of commit 4e6faf4; the rows went
into commit 26298ff:

* ``signoff run signoff/match_lane_1133.toml --record``, a whole run:
  SIGNOFF PASS, 29 checks passed (not applicable: frozen, antenna,
  rebuilt, levels, record). Setup +20.0 ps (``first_match``'s budget
  leaves the least), hold +4.9 ps, power 32.1 mW on the workload run at
  882 ps (713.5 ns), static drop 0.42% at 2.66 mW a bank.
* ``signoff run signoff/string_match_unit_1133.toml --record --only``
  with the checks that give the recorded figures (bench, size, placement,
  routing, power, ir, corners, parasitics, slack, clocks, electrical, sdc,
  constrained, exceptions, goals). Power and ir stopped with an error, as
  they need the lane's run of the grade, which had not ended, so the run
  read SIGNOFF FAIL; every other check passed: setup +12.3 ps, worst hold
  +6.5 ps (fast corner) in both modes, 26 exceptions over 564 endpoints,
  every maximum delay at 0.882 ns, throughput 290.25 GB/s at 1.000 beat a
  cycle. Once the lane's run stood, ``--record --only power,ir`` passed
  both: 272.2 mW, 1.16%.

The whole runs of both grades are in runs/release_1_2.rst.
