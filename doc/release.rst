.. ===========================================================================
.. release.rst -- releases of the string-match unit
.. ===========================================================================

==============================
String-Match Unit Releases
==============================

1 Releases
==========

Each release is named by its commit. A team may set a tag on that commit
in its own copy; the repository holds none. The table below lists the
releases.

=======  ========  =============  ======================================================
Release  Commit    Layouts        Change
=======  ========  =============  ======================================================
1.0      4c9e96a   L7, T17        first release: both levels signed off, hand-off set
1.1      137d6e8   L7, T23        the top's clock distribution designed from the
                                  floorplan; lane views with the vias' resistance read
                                  by the top's layout too
1.2      d7f8d93   L7, T26        the 1.133 GHz grade signed off on the same layout as
                                  the main grade; both grades' constraints from one
                                  source
=======  ========  =============  ======================================================

2 Release 1.3 candidate
=======================

Release 1.3 is not yet released, and release 1.2 stays the released set.
The candidate's flow is at commit d4a4fab and its layouts are lane run L20
and top run T43 (runs/hold_recovery.rst sections 7 and 8). It removes
three quarters of release 1.2's hold buffers (doc/plan.rst section 14)
with the RTL, bench, pins, outlines and clock distribution of release 1.2.
The earlier candidate, runs L18 and T40 (flow at commit 798ba1f), missed
the faster grade in the lane.

2.1 What changed
----------------

=================================  ==============================================================
Change                             Effect
=================================  ==============================================================
Delay cells in the hold repair     ``HB1xp67`` to ``HB4xp67`` (RVT) freed for hold repair alone,
                                   under a 55 ps setup margin; the routed repairs set the
                                   do-not-use list themselves
Lane hold repair                   once, on the extraction after the detailed route
Lane scan chains                   ordered along the built tree (``flow/common/scan_order.tcl``)
Lane hold budgets                  ``[lane_hold]`` in ``constraints/grades.toml``, derived flat
                                   against the lane alone (doc/budgets.rst section 8)
Top's Vt stage                     on a database of its own (``5_4_eco_grade.odb``); SLVT cells
                                   with slack to spare back to LVT, then the faster grade's swaps
                                   aimed 12 ps clear
Clock constants                    the lane's lead measured on the new lane (14.6 ps); the centre
                                   branch aimed 8 ps late at the slow corner
Port buffers                       a repair's lone buffer on an input's net kept as its port
                                   buffer
Vt stage corners                   the slow corner alone, as sign-off picks the port budgets'
                                   reference; hold at the fast corner checked after it
Census                             ``make hold-census`` counts both levels by end class, clock
                                   relation and need (runs/hold_census.rst)
Lane setup at both grades          the lane's setup repaired after the tree and on the global
                                   routes at the faster grade's constraints too
                                   (``flow/common/grade_repair.tcl``)
Top's last fixes                   the Vt stage and a new timing ECO stage
                                   (``flow/string_match_unit/eco_timing.tcl``) read the hand-off
                                   parasitics: a clock buffer for a register that misses setup,
                                   a hold cell at inputs below 5 ps, routed with the rest held
=================================  ==============================================================

2.2 Sign-off so far
-------------------

On the candidate's runs L20 and T43, one run at a time
(runs/release_1_3.rst):

.. code-block:: text

   SIGNOFF PASS match_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)
   SIGNOFF PASS match_lane_1133: 30 passed; not applicable: frozen, antenna, rebuilt, levels   (--release)
   SIGNOFF PASS string_match_unit: 31 passed; not applicable: frozen, antenna, record   (--record)
   SIGNOFF PASS string_match_unit_1133: 31 passed; not applicable: frozen, antenna, record   (--record)

The top's ``--release`` run at 0.937 ns failed its record check on the
unit's power alone (268.15 mW against 254.03 mW): its configuration named
no lane run, and the run took the faster grade's lane run; commit 41f0826
names it (runs/release_1_3.rst). At 0.882 ns the top's ``--release`` run
reads SIGNOFF PASS string_match_unit_1133, 32 passed, and the main grade's,
made again at commit 41f0826, SIGNOFF PASS string_match_unit, 32 passed.

At 0.937 ns the lane reads setup +51.1 ps and hold +6.4 ps, 30.05 mW and a
static drop of 0.47%; the top setup +38.4 ps and hold +8.2 ps in both
modes, 254.0 mW for the unit and 1.09%. At 0.882 ns the lane reads setup
+39.4 ps and the top +10.4 ps, hold as at 0.937 ns, 268.8 mW and 1.15%.
Flat timing across the hierarchy reads setup +37.7 ps and +9.7 ps at the
two grades, hold +6.9 ps; the hand-off set, timed on its own, lies within
0.3 ps of the sign-off runs at both grades.

2.3 Open
--------

``make lane-hold-budgets`` fails on run T43: the ``carry_in`` budget of
88 ps is 9 ps above what the flat paths leave after the top's 12 ps
margin, though those paths hold +55.1 ps flat. The candidate has not been
signed off from a clean clone; a clean clone of commit 572eda6 built both
layouts byte-equal to the signed-off ones. The two items of the plan left open by
release 1.1 stay open in both grades: a lane's boundary registers and the
top registers facing them should be clocked within 10 ps (design review
R8; 22.5, 33.3 and 47.1 ps at the slow, typical and fast corners, against
34.9, 42.0 and 53.9 ps on release 1.2), and the trunk should reach the
lane pins within 200 ps (226 to 232 ps, 226 to 235 ps on release 1.2).

3 Release 1.2
=============

Release 1.2 of ``string_match_unit`` is commit d7f8d93. Its layouts are lane
run L7, unchanged, and top run T26: run T23 of release 1.1 with 21 cells
of logic swapped to their SLVT twins by a scripted stage after the
detailed route, so that the same GDS meets a second grade at 1.133 GHz
(doc/plan.rst section 13).
The RTL, pins, outlines, bench and latencies are those of release 1.1, and
the main grade keeps every figure of release 1.1 but the top's SLVT share,
which rose from 6.2% to 6.3%.

3.1 What changed
----------------

=================================  ==============================================================
Change                             Effect
=================================  ==============================================================
Constraints from one source        ``constraints/grades.toml`` and ``constraints/source``;
                                   ``make constraints`` writes both grades' constraints, the
                                   lane's port table and each grade's design description
1133 grade configurations          ``signoff/*_1133.toml`` over the grade's locked limits;
                                   ``make signoff-1133`` on the same build; CI's early sign-off
                                   runs both grades
Lane budgets of the 1133 grade     derived from the boundary paths as built (doc/budgets.rst
                                   section 7)
Vt swaps for the 1133 grade        ``flow/string_match_unit/eco_grade.tcl`` after the detailed
                                   route: 21 cells, no wire changed
Hand-off set                       both grades' constraints in both modes; ``make handoff-sta``
                                   at both grades
=================================  ==============================================================

3.2 Signed off
--------------

Both levels have SIGNOFF PASS at both grades in the whole runs of the
release build (runs/release_1_2.rst): ``make signoff`` at 0.937 ns and
``make signoff-1133`` at 0.882 ns, on the same GDS, with the lock, the
die-area goals and every figure of runs/signoff.csv found again.
Run with ``--release`` on the same build, both grades read:

.. code-block:: text

   SIGNOFF PASS match_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS string_match_unit: 32 passed; not applicable: frozen, antenna
   SIGNOFF PASS match_lane_1133: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS string_match_unit_1133: 32 passed; not applicable: frozen, antenna

========================================  ==================  ==================  ==================
Figure                                    1.1 (T23), 0.937    1.2 (T26), 0.937    1.2 (T26), 0.882
========================================  ==================  ==================  ==================
Lane setup and hold slack                 +50.0, +4.9 ps      +50.0, +4.9 ps      +20.0, +4.9 ps
Top setup and hold slack, both modes      +50.3, +6.5 ps      +50.3, +6.5 ps      +12.3, +6.5 ps
Flat setup and hold across the hierarchy  +27.8, +5.5 ps      +27.8, +5.5 ps      +1.6, +5.5 ps
Throughput                                273.2 GB/s          273.2 GB/s          290.2 GB/s
Power, workload at TT                     257.3 mW            257.3 mW            272.2 mW
Static drop, lane and top                 0.40%, 1.10%        0.40%, 1.10%        0.42%, 1.16%
SLVT share of the top                     6.2%                6.3%                6.3%
Hold cells at the top                     9,169               9,169               9,169
Top registers' insertion, slow, mean      489.0 ps            489.0 ps            489.0 ps
========================================  ==================  ==================  ==================

The hand-off set, timed in OpenSTA from its own files, gives every worst
slack of both levels, modes and corners within 1.3 ps of the sign-off runs
at each grade.

3.3 Open
--------

The two items of the plan that release 1.1 left open stay open in both
grades, since release 1.2 keeps its clock network: a lane's boundary
registers and the top registers facing them should be clocked within
10 ps (design review R8; 34.9, 42.0 and 53.9 ps at the slow, typical and
fast corners), and the trunk should reach the lane pins within 200 ps
(226 to 235 ps). Review finding G1 rules out balance cells set for the
fast corner, and no balance element that tracks the lane's tree across
corners was found.

4 Release 1.1
=============

Release 1.1 of ``string_match_unit`` is commit 137d6e8. Its layouts are
lane run L7, unchanged, and top run T23 (runs/README.rst), which ``make``
rebuilt from that commit in a clean clone with an empty build folder, to
the same DEF, netlist and parasitics. The RTL, pins, outlines, limits and
bench are release 1.0's; the RTL is frozen at commit 9c7509e.

4.1 What changed
----------------

The table below lists the changes against release 1.0.

=================================  ==============================================================
Change                             Effect
=================================  ==============================================================
Top clock distribution from the    a fixed trunk, lane taps, risers and branch heads placed by
floorplan (plan, section 9)        query; balance cells set on the extracted routes; registers
                                   on branches by module and slice
Scan chains ordered by branch      10 changes of branch in 23 core chains (474 before)
One set of lane timing views       written with the vias' resistance and read by the top's
                                   layout, sign-off, flat timing and the hand-off
Lane's bench in the lane sign-off  mutant check 30 of 30 and 19 of 20 (29 and 16 before)
Hold-cell census                   ``make hold-census``; runs/clock_baseline.rst, runs/top_clock.rst
=================================  ==============================================================

The unit's clock latency is part of its interface: the top's registers
are clocked about 360 ps earlier at the slow corner than in release 1.0,
and the hand-off timing views carry the new insertion at the clock pin
(doc/integration.rst section 4).

4.2 Signed off
--------------

Both levels have SIGNOFF PASS in the whole runs of the release build
(runs/release_1_1.rst), with the lock, the die-area goals (lane 16,801 um2,
top 218,240 um2) and every figure of runs/signoff.csv found again. Run
with ``--release``, the sign-off command's release bars read:

.. code-block:: text

   SIGNOFF PASS match_lane: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS string_match_unit: 32 passed; not applicable: frozen, antenna

The main figures of the release build against release 1.0:

========================================  ======================  ======================
Figure                                    Release 1.0 (T17)       Release 1.1 (T23)
========================================  ======================  ======================
Top setup and hold slack, both modes      +15.3 ps, +2.2 ps       +50.3 ps, +6.5 ps
Flat setup and hold across the hierarchy  +15.3 ps, +2.0 ps       +27.8 ps, +5.5 ps
Top registers' insertion, slow, mean      856.6 ps                489.0 ps
Hold cells at the top                     24,215                  9,169
Placed standard cells with taps           210,780                 195,465
Power, workload at TT                     257.4 mW                257.3 mW
Static drop                               1.50% in all            1.50% in all
========================================  ======================  ======================

The lane's figures are release 1.0's: setup +50.0 ps, hold +4.9 ps,
0.40% static drop, 30.3 mW. The hand-off set, timed in OpenSTA from its
own files, gives every worst slack of both levels, modes and corners
within 1.3 ps of the sign-off runs.

4.3 Open
--------

Two items of the plan are open and listed in signoff/pending, so the unit
is not signed off in full. A lane's boundary registers and the top
registers facing them should be clocked within 10 ps (design review R8);
the worst pair is 34.9 ps at the slow corner, 42.0 ps typical and 53.9 ps
fast. A lane's 707 boundary registers spread over 24 ps (30 ps fast) by
themselves, and the branches are balanced at the slow corner only. The
trunk should reach the lane pins within 200 ps at the slow corner; it
takes 226 to 235 ps after three routed trunks, since each of its five
stages takes 30 to 40 ps and the router lays it at the default width
(runs/top_clock.rst).

5 Release 1.0
=============

5.1 Release
-----------

Release 1.0 of ``string_match_unit`` is commit 4c9e96a.
Its layouts are lane run L7 and top run T17 (runs/README.rst), which
``make`` rebuilt from that commit in a clean clone with an empty build
folder, to the same DEF, netlist and parasitics. Later commits change
only the documents and the run records. The RTL is frozen at commit
9c7509e.

5.2 Hand-off set
----------------

``make handoff`` builds the set into ``build/handoff``:

==================================  ====================================================
File                                Content
==================================  ====================================================
``string_match_unit.gds``           routed top, the eight lanes' GDS merged
``string_match_unit.lef``           abstract of the top
``string_match_unit_CORNER.lib``    timing views at slow, typical and fast
``string_match_unit.v``             routed netlist
``string_match_unit.spef``          parasitics with the vias' resistance
``string_match_unit.MODE.sdc``      constraints of modes ``func`` and ``shift``,
                                    every reference register named
``north_pin_order.txt``             place of each of the 4,205 north pins
``match_lane/``                     the lane's GDS, LEF, three timing views, netlist,
                                    parasitics and both modes' constraints
==================================  ====================================================

doc/integration.rst lists the files and how the set was checked.

5.3 Signed off
--------------

Both levels have SIGNOFF PASS in the whole runs of the release build,
with the die-area goals (lane 16,801 um2, top 218,240 um2) and every
figure of runs/signoff.csv found again. Run with ``--release``, the
sign-off command's release bars read:

.. code-block:: text

   SIGNOFF PASS match_lane: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS string_match_unit: 31 passed; not applicable: lock, frozen, antenna

The lock check reads N/A in the clone only, which has no locked files
beside it. The main figures of the release build:

========================================  ======================================
Figure                                    Release build
========================================  ======================================
Lane setup and hold slack                 +50.0 ps, +4.9 ps
Top setup and hold slack, both modes      +15.3 ps, +2.2 ps
Flat setup and hold across the hierarchy  +15.3 ps, +2.0 ps
Throughput and latency                    273.2 GB/s, 10 cycles
Static drop                               lane 0.40%, top 1.10%, 1.50% in all
Power, workload at TT                     257.4 mW
Placed instances                          210,780 standard cells and taps, 32 SRAMs
========================================  ======================================

The hand-off set, timed in OpenSTA from its own files, gives every worst
slack of both levels, modes and corners within 0.6 ps of the sign-off
runs. The reset check, scan shift through all 72 chains, flat timing and
the floorplan, utilization, SLVT and channel checks pass
(runs/release.rst).

5.4 Open
--------

One item of the plan is open. A lane's boundary registers and the top
registers facing them should be clocked within 10 ps of each other
(design review R8); the worst pair is 49.2 ps at the slow corner, 34.6 ps
typical and 27.5 ps fast, and ``make clock-skew`` fails on it. Each set
of registers spreads over 19 to 29 ps by itself, so aligning the mean
arrivals does not bring the pairs within 10 ps. Three approaches (a
10 ps bound on the top's tree, delay cells ahead of the lane clocks, an
8 ps bound on the lane's tree) left it open (runs/top_closure.rst). The
skew is paid for in hold cells: 3,277 on the top's side of the result bus
that faces the lanes, of 24,215 at the top. Flat timing meets hold at
every boundary, so the unit works at its clock with this skew.

The top's layout flow read lane views written from parasitics without the
vias' resistance, which the router's extraction leaves out. Sign-off and
the hand-off read views written with it; the next top layout should read
them too.

6 Rebuilding
============

Each release is rebuilt from its commit in a clean clone: ``git checkout
d7f8d93`` (release 1.2), ``137d6e8`` (release 1.1) or ``4c9e96a`` (release
1.0), then ``make signoff``, which builds both levels from the RTL to GDS,
runs the sign-off command on the lane and then on the top, builds and
times the hand-off set and runs the project's own checks at the main
grade. For release 1.2, ``make signoff-1133`` then signs off the 1.133 GHz
grade on the same build. The release 1.3 candidate's lane repeated byte
for byte at four and at eight threads (``make signoff THREADS=4``); the
top's flow is pinned to six threads in any case. It needs the sign-off command ``signoff``,
OpenROAD-flow-scripts with the ASAP7 platform in ``$FLOW_HOME``, OpenROAD
and OpenSTA, Verilator and Python 3; tools/README.rst lists the synthesis,
layout, simulation and equivalence tools and their versions. ``make ci``
is the test command.
