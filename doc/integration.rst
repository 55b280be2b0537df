.. ===========================================================================
.. integration.rst -- integration notes of the string-match unit
.. ===========================================================================

=================================
String-Match Unit Integration
=================================

1 Scope
=======

These notes list what the unit hands to chip integration and what the
integrator must provide around it. The ports and their behaviour are in the
String-Match Unit Interface (doc/interface.rst); the floorplan, clocks,
power and test are in the String-Match Unit Design Plan (doc/plan.rst).
The figures below come from lane run L7 and top run T26, the layouts of
release 1.2 (runs/README.rst), unless a row names another run. Run T26 is
run T23 of release 1.1 with 21 cells of logic swapped to SLVT for the
faster grade; its wires and clock network are T23's.

The unit is sold in two speed grades on one layout (doc/plan.rst section
13). Everything below holds for both unless a grade is named.

============  ==========  ===================================================
Grade         core_clk    Use
============  ==========  ===================================================
1067 (main)   0.937 ns    the requirements' grade
1133          0.882 ns    a third of the DDR5-6800 fabric's 3.4 GHz I/O clock
============  ==========  ===================================================

2 Hand-off set
==============

``make handoff`` builds the set below into ``build/handoff`` from a clean
checkout. The lane's abstract and timing views and the north pin order are
also committed under ``views/``, and the top's sign-off compares them with
the files just built.

==================================  ====================================================
File                                Content
==================================  ====================================================
``string_match_unit.gds``           routed top with the eight lanes' GDS merged
``string_match_unit.lef``           abstract of the top: outline, pins, obstructions
``string_match_unit_CORNER.lib``    timing view at slow, typical and fast, one session a
                                    corner, the lanes read from their view of that corner
``string_match_unit.v``             routed netlist of the top, lanes as instances
``string_match_unit.spef``          parasitics of the top's own nets, vias included
``string_match_unit.func.sdc``      functional-mode constraints, main grade, references
                                    named
``string_match_unit.shift.sdc``     scan-shift constraints, main grade, references named
``string_match_unit_1133.*.sdc``    the same two modes for the 1133 grade
``north_pin_order.txt``             position, port, layer and x of the 4,205 north pins
``match_lane/``                     the lane's GDS, LEF, three Liberty views, netlist,
                                    parasitics and both modes' constraints of each
                                    grade, made the same way
==================================  ====================================================

The parasitics are extracted from the routed DEF with the platform's
extraction rules and its resistance for each via layer; they equal the
parasitics of the sign-off runs. The layout flow's own final parasitics
leave the vias at zero ohms and are not handed off.

The timing views are written without the constraints' driving cells, which a
timing model would count into every arc. The timing model leaves out the
exceptions that name ``-through`` or ``-to`` points. In the top's
constraints those are the crossings into the synchronizers and the class
table, which start and end inside the unit; the reset exceptions name only
their ports and stay in the model. The lane's views are written once, from
its hand-off parasitics, and the top's layout, its sign-off, flat timing
and this set all read them. Figures that rest on the SRAMs' typical-only
view, with its 10% delay derate and its checks raised by 10%, are
estimates (doc/plan.rst, section 9).

The set was checked as follows.

* The top's sign-off compares the committed lane views and pin order with
  the files just built (five files, ``[[rebuilt]]``).
* ``make handoff-sta`` times each level in each mode and corner in OpenSTA
  from the set alone (netlist, parasitics, constraints, the lane's views at
  the top) and the kit's cell and SRAM libraries, and compares the worst
  setup and hold slacks with the level's sign-off report of the same
  grade (``make handoff-sta``, and ``GRADE=1133`` for the faster one). The
  24 slacks of a grade must lie within 2% of its period (18.7 ps and
  17.6 ps).
* ``make handoff-faults`` breaks six copies of the lane's set (the helper
  sourced, clocks left ideal, parasitics cut short, a file missing, the
  kit's clock-gate arc in shift mode, a budget moved by 30 ps), and each
  must be caught.

3 Outline and pins
==================

The die is 992 x 220 um, core inset 1.08 um, with routing on M1 to M7 and
the supply mesh on M8 and M9. The 4,205 north pins (``load_*``,
``result_*``, ``issue_*``) are on M5 and M7 in the load-store unit's byte
order over each lane; ``ring_*`` are on the west edge and ``match_*`` on
the east edge, both on M4; the clocks, resets and scan pins are on the
south edge. ``north_pin_order.txt`` gives every north pin's place.

4 Clocks
========

``core_clk`` (0.937 ns, or 0.882 ns in the 1133 grade) and ``ring_clk``
(10 ns in both) are asynchronous; the unit
synchronizes everything that crosses between them (doc/crossings.rst).
Each enters on the south edge through the unit's own distribution
(doc/plan.rst section 9). The unit's clock latency is part of its
interface: release 1.1 clocks its registers about 360 ps earlier than
release 1.0 at the slow corner, so the core's tree must be balanced to the
new figures. Release 1.2 keeps release 1.1's clock network, so its
latency is release 1.1's, in both grades: the insertion does not depend on
the period. The working build, lane run L21 and top run T45, keeps the same
distribution, with the centre branch aimed 8 ps late at the slow corner and
a new lane tree. At the slow corner its ``core_clk`` insertion is 12 to
14 ps earlier than release 1.2's, and its ``ring_clk`` tree, built anew,
about 34 ps later. The table below gives the insertion delay from the pin
to the registers, midway between the early and late arrivals, from ``make
clock-skew`` with the hand-off parasitics (release 1.0 on run T17, release
1.1 on run T23, release 1.2 on run T26, the working build on runs L21 and
T45).

==============  =====================  =======  ==========  ==========  ==========
Clock           Sinks                  Build    Slow (ps)   Typ. (ps)   Fast (ps)
==============  =====================  =======  ==========  ==========  ==========
``core_clk``    top registers, mean    1.0      856.6       646.4       524.6
``core_clk``    top registers, mean    1.1      489.0       376.7       311.9
``core_clk``    top registers, mean    1.2      489.0       376.7       311.9
``core_clk``    top registers, mean    T45      477.2       368.0       305.1
``core_clk``    lane registers, mean   1.0      845.6       638.0       518.3
``core_clk``    lane registers, mean   1.1      494.9       383.1       319.4
``core_clk``    lane registers, mean   1.2      494.9       383.1       319.4
``core_clk``    lane registers, mean   T45      481.2       375.7       315.2
``ring_clk``    registers, mean        1.0      350.3       264.0       213.7
``ring_clk``    registers, mean        1.1      277.7       214.7       177.7
``ring_clk``    registers, mean        1.2      277.7       214.7       177.7
``ring_clk``    registers, mean        T45      311.7       239.4       197.2
==============  =====================  =======  ==========  ==========  ==========

The hand-off timing views (``string_match_unit_CORNER.lib``) carry the
insertion at the ``core_clk`` pin as its clock-tree arcs. The port budgets
of the constraints count from the mean arrival at the top's own registers,
so the core's registers that face the unit's ports should be clocked in
line with that mean. On release 1.2 (run T26) the top registers on port
paths stand within 26.3 ps of it at every corner. On the working build (run
T45) the 10,400 ``core_clk`` registers on port paths stand within 26.3,
24.4 and 26.5 ps of it at the slow, typical and fast corners, and the 275
``ring_clk`` registers on port paths within 7.5, 7.3 and 7.2 ps, against
the limit of 30 ps.

5 Budgets at the ports
======================

In mode ``func`` every ``core_clk`` port has a budget outside the unit,
each with a minimum delay of 0. The table gives them for both grades in
ps, as doc/plan.rst section 13 sets them.

=================================  ==========  ==========
Ports                              1067 grade  1133 grade
=================================  ==========  ==========
issue link (``issue_*``)           375         353
load link (``load_*``)             470         443
result link (``result_*``)         470         443
first match (``match_*``)          515         485
core scan inputs                   470         443
core scan outputs                  515         485
ring ports, ring scan chain        4,000       4,000
=================================  ==========  ==========

In mode ``shift`` every port has 4,000 ps in both grades. The inputs are timed
from a ``BUFx2`` driver, the clocks from a ``BUFx4``, and each output into
5 fF. The budgets of the lane's ports, for each grade, are in doc/budgets.rst
(sections 4 and 7).

Each budget counts from the unit's mean clock arrival, which the
constraints give as a reference register (``-reference_pin``). The
committed constraints find that register through the sign-off command's
SDC helper (``at_mean_arrival``). The hand-off constraints are the same
text with the register written out, picked with the slow, typical and fast
corners loaded at once, and with ``set_propagated_clock`` in place of the
helper's call. They source nothing:

==================  ==========  =============================================================
Level               Clock       Reference register (clock pin), both modes and grades
==================  ==========  =============================================================
top                 core_clk    ``u_results.g_entry[1].g_slice[4].slice_q[179]$_DFF_P_/CLK``
top                 ring_clk    ``u_ring.shadow[118]$_DFFE_PP_/CLK``
lane                core_clk    ``table_q[80]$_DFF_P_/CLK``
==================  ==========  =============================================================

The sign-off command picks its reference at each corner alone, so its
registers may differ from these; the slacks agree within 1.3 ps (section
2). In the kit's Liberty, the clock-gate cell's clock arc carries a
condition that OpenSTA reads as no rising edge while the test enable is
held at 1. In mode ``shift`` that leaves every gated register untimed, so
the STA must read the sequential libraries with that condition dropped, as
``make handoff-sta`` does at run time.

6 Power
=======

The supplies are ``VDD`` and ``VSS``. The top's M9 straps are meant for
bumps on a 50 um grid for each rail, the VSS grid half a pitch off the VDD
grid. The static drop analysis of the top's sign-off feeds them so, with
each lane drawing the current of its run, at the power of the workload run
at the grade's period; in the 1133 grade each bank draws 2.66 mW (2.5 mW
scaled by the clock). Other bump pitches need a new drop analysis. The
table gives the sign-off figures (TT, workload ``+test=workload``).

=====================  ==================  ==================
Figure                 1067 grade          1133 grade
=====================  ==================  ==================
Power, unit            257.3 mW            272.2 mW
Power, each lane       30.3 mW             32.1 mW
Static drop, top       1.10% (2.0%)        1.16% (2.0%)
Static drop, lane      0.40% (1.0%)        0.42% (1.0%)
Static drop, in all    1.50%               1.58%
=====================  ==================  ==================

The table gives release 1.2. The working build (runs L21 and T45,
runs/ring_reset.rst) draws 254.56 mW at the 1067 grade and 269.39 mW at the
1133 grade, each lane 30.11 and 31.88 mW, with a static drop of 1.09% and
1.15% at the top and 0.47% and 0.50% in the lane.

Both stay within the 3% of the requirements.

7 Resets and test
=================

``core_rst_n`` and ``ring_rst_n`` are each synchronized in their own domain;
they may be asserted and released in any order. After power-up one ring
load is required before the first CLASSIFY, MATCH or FIND
(doc/interface.rst). In mode ``shift`` both clocks run at 10 ns with
``scan_en`` at 1; the 72 chains of at most 466 flops run from
``scan_in[N]`` to ``scan_out[N]``. The scan flop has only an inverted
output, so the stored polarity alternates along a chain. Every chain holds
an even number of flops and does not invert from end to end
(``make scan-top``).

8 Status
========

Release 1.2 (doc/release.rst) is the set that this document describes:
one layout, signed off at both grades. Both levels have SIGNOFF PASS at
both grades in the whole runs of the release build (runs/release_1_2.rst).
Two items of the plan are open (signoff/pending) in both grades, since the
clock network is release 1.1's: the 10 ps between a lane's boundary
registers and the top registers facing them (34.9 ps worst pair at the
slow corner, 53.9 ps at the fast one) and the trunk's 200 ps to the lane
pins (226 to 235 ps). Flat timing across the hierarchy meets setup and
hold at every boundary in both grades (setup +27.8 ps at 0.937 ns and
+1.6 ps at 0.882 ns, hold +5.5 ps). The unit's clock latency is release
1.1's (section 4).
