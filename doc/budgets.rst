.. ===========================================================================
.. budgets.rst -- port budgets of the match lane and their derivation
.. ===========================================================================

=================
Lane Port Budgets
=================

1 Scope
=======

Every functional path across the edge of ``match_lane`` runs from a register
on one side to a register on the other within one ``core_clk`` period of
937 ps. The budgets below split each such path between the lane and the top
level. A budget is the part of the period that lies outside the lane: for an
input, the latest arrival at the lane pin; for an output, the time that the
outside still needs after the pin. Both count from the mean clock arrival at
the lane's registers. The lane's sign-off configuration gives them in ns and
its constraints apply them in ps.

The ports and the pipeline edges are those of the String-Match Unit Design
Plan, sections 3 and 4.

2 Timing terms
==============

The terms used in the derivation are listed in the table below. Cell values
are taken at the slow corner.

==================================================  ==========  ========================================
Term                                                Value       Basis
==================================================  ==========  ========================================
Clock to output of a scan flop driving a buffer     85 ps       3 fF load, 50 ps clock slew
Setup of a scan flop                                40 ps       rounded up over RVT and LVT
Wire on M6 and M7 with LVT repeaters                40 ps       per 100 um
Gate level (mux, AND-OR), LVT                       25 ps       about 1 fF load
Range compare, eight levels of complex gates, LVT   300 ps      one class bound, 8 bits
Setup uncertainty                                   28 ps       sign-off limits
Skew, boundary registers to the top's registers     10 ps       Design Review of the Plan, section 1, R8
Clock variation on the top's branch, one side       8 ps        5% of about 150 ps
Derate on cells and wires                           5%          applied to every delay
==================================================  ==========  ========================================

The period less the setup uncertainty leaves 909 ps for each path.

3 Method
========

Each port group is given an outside share E, a lane share L and the margin
M = 909 - E - L, and the budget is E + M/2, rounded to 10 ps. The shares
are formed as shown in the table below.

==========  =====================================================================
Share       Sum
==========  =====================================================================
E, input    1.05 x (clock to output + top logic + wire) + skew + clock variation
E, output   1.05 x (wire + top logic + setup) + skew + clock variation
L, input    1.05 x (lane wire + lane logic + setup)
L, output   1.05 x (clock to output + gated clock + lane wire)
==========  =====================================================================

The lane's registers lie at most 150 um from its pins (60 ps of wire).
The lane registers ``class_table`` at its pins, so the range compare behind
the table copy is a path inside the lane and takes no share of the budget.
The lane's output registers are clocked behind the hold clock gates, which
adds about 30 ps to their clock. The hold copy and the reset reach the
enables of those gates, whose clock runs about 60 ps ahead of the mean
arrival and which need 40 ps of setup.

4 Functional budgets
====================

The far end of each path and the resulting shares are listed in the table
below, in ps. The budgets hold in mode ``func``.

=============================  ===============================================  ====  ====  ====  ======
Ports                          Far end                                          E     L     M     Budget
=============================  ===============================================  ====  ====  ====  ======
``rd_* ld_* push_* drain_*``   beat command register, center of the south       328   105   476   570
                               band, 450 um, one buffer level to eight lanes
``hold``                       hold copy register, 450 um, one buffer level     328   194   387   520
``rst``                        core reset synchronizer, inverter and three      380   194   335   550
                               buffer levels, 450 um
``wr_data``                    load register just north of the lane, 150 um     170   105   634   490
``class_table``                core class table, center of the south band,      328   105   476   570
                               450 um, one buffer level; in the lane the
                               table copy register
``carry_in``                   running state through the first-beat select,     323   105   481   560
                               450 um; or the previous lane's ``end_state``,
                               120 um
``end_state``                  running state register through its enable,       275   184   450   500
                               450 um; or the next lane's ``carry_in``
``result``                     result output queue just north of the lane,      149   184   576   440
                               150 um, one write select level
``first_found first_byte``     first-match tracking, center of the south        407   184   319   570
                               band, 450 um, six levels across the lanes
``scan_in``                    ``scan_in`` pin of the top (budget 470),         698   53    159   780
                               450 um and a port buffer
``scan_out``                   ``scan_out`` pin of the top (budget 515),        743   131   35    760
                               450 um and a port buffer
=============================  ===============================================  ====  ====  ====  ======

All minimum delays are 0, so that hold is checked against a change right at
the clock edge on the far side.

5 Carry between lanes
=====================

The carry path from the ``end_state`` register of one lane to the
``carry_in`` register of the next is the one boundary path with a lane at
both ends. Each lane meets its own budget, so the sending lane drives its pin
by 909 - 500 = 409 ps. The 120 um between the lanes, the skew and the clock
variation on both branches add 50 + 10 + 16 = 76 ps, and the pin of the next
lane is reached by 485 ps, within its ``carry_in`` budget of 560 ps.

6 Scan ports and shift mode
===========================

Each lane's scan chains run straight to the top's scan pins. In mode
``func`` the scan inputs reach only scan flops whose enable is held low, so
their budget has no path to bound. The functional constraints check no
setup from them and keep their hold check at 0, which the hold buffers
behind each input meet. The ``scan_out`` budget leaves the lane
131 ps of its own, which holds only when each chain ends on a flop placed at
its pin.

In mode ``shift`` the clock runs at 10 ns and the top gives every port
4.0 ns. Only the scan chains cross the lane's edge there. Every lane port is
given the top's 4.0 ns plus the top's wire and clock terms (228 ps),
rounded up to 4.25 ns, and the lane keeps 5.72 ns for its own part.

7 The 1.133 GHz grade
=====================

The faster grade (doc/plan.rst section 13) runs ``core_clk`` at 882 ps,
which leaves 854 ps for each path after the setup uncertainty. Its budgets
are derived from the boundary paths as built rather than from the planned
terms of section 2: the release 1.1 layouts
(lane run L7, top run T23) were timed at 882 ps with the hand-off
parasitics, flat across the hierarchy and the lane alone, and
``scripts/derive_budgets.py`` splits each path from the two slacks. For
each port group, with B the budget that the lane was timed with:

==========  =====================================================================
Share       Derivation
==========  =====================================================================
L           854 - B - (the lane's worst slack through the group's ports)
E           854 - L - (the worst flat slack through the group's pins, all lanes)
M           854 - E - L, which is the flat slack
Budget      E + M/2, rounded to 10 ps
==========  =====================================================================

Flat timing counts the clock variation of the distribution as built
(String-Match Unit Design Plan, section 9): a path from a lane to a top
register parts at the lane's tap, one from the centre branch to a lane at
the root, so the derates act on the whole clock path from that point. E
therefore carries the clock OCV of each path, which the terms of section 2
took as 8 ps a side. The first budgets B were those of the main grade
scaled by 882/937 and rounded to 10 ps.

The figures below come from the flat timing and the lane's hand-off timing
in mode ``func`` at the slow corner, at 882 ps (run record
runs/grade_1133.rst, section 2), in ps.

=================  ======  ==========  ==========  ======  ======  ======  ======
Ports              B       Lane slack  Flat slack  E       L       M       Budget
=================  ======  ==========  ==========  ======  ======  ======  ======
``command``        540     95.2        79.9        555     219     80      600
``hold``           490     66.5        81.3        475     298     81      520
``rst``            520     32.7        68.5        484     301     68      520
``wr_data``        460     172.7       485.1       148     221     485     390
``class_table``    540     100.6       79.5        561     213     79      600
``carry_in``       530     106.6       110.1       526     217     110     580
``end_state``      470     230.2       148.2       552     154     148     630
``result``         410     261.9       559.4       112     182     559     390
``first_match``    540     180.2       41.0        679     134     41      700
``scan_out``       720     35.2        143.5       612     99      143     680
=================  ======  ==========  ==========  ======  ======  ======  ======

Where the margin is large, as on the load data and the result slice, the
lane's budget falls below the main grade's, since half of a margin of 485
or 559 ps goes to the lane. ``first_match`` leaves the least, 41 ps in all:
the top takes 679 ps of the path from lane 0, against the 407 ps planned
in section 4, because the path runs from lane 0 at the west end to the
tracking registers on the branch of lane 7's tap at the east end, where
section 4 placed them at the centre of the south band. The ``scan_out`` row is the chain end's
path to the top's ``scan_out`` pins under the top's catch-all output budget
of 485 ps, which holds in mode ``func`` in both grades; 143 ps are left
in all. The scan inputs keep the derivation of section 6 with the top's
443 ps: E = 443 + 228 = 671, L = 53, M = 130, budget 740 ps.

The budgets stand in ``constraints/grades.toml``, from which
``scripts/gen_constraints.py`` writes the lane's constraints and its
sign-off table for the grade (``constraints/match_lane_1133.func.sdc``,
``signoff/match_lane_1133.ports.toml``). The catch-all budgets of the lane's
other ports follow the top's limits of the grade, 443 ps in and 485 ps
out. Shift mode is the same in both grades.

8 Lane hold budgets
===================

Every lane input has a minimum input delay of 0 ps, so the lane's hold
repair pads its inputs as if a change could reach the pin right at the mean
clock arrival of its registers. The top's launching register adds its clock
to output and wire to the boundary skew, so part of that padding is not
needed. Each input group is therefore given a minimum input delay from the
boundary as built.

The budget must count only what the top brings to the pin beyond the lane's
own check. Flat hold slack alone also holds the slack of the path inside the
lane, which the lane would then spend a second time (the ``hold`` input has
no hold buffers and 161.7 ps of flat slack, of which the lane's own check
already holds 88.5 ps). For each lane input pin the figure is therefore a
difference of two hold slacks of the same paths:

  D = S\ :sub:`flat` - S\ :sub:`lane`

where S\ :sub:`flat` is the least flat hold slack from the pin and
S\ :sub:`lane` the least hold slack from the same pin with the lane timed
alone, each without the lane's own hold buffers. The flat side has the
routed top over the routed lanes, each level with its hand-off parasitics,
the top's hand-off constraints and the lane's bank derates. The lane side
has the lane's hand-off netlist and parasitics under its own constraints
(``constraints/match_lane.<mode>.sdc`` or
``constraints/match_lane_1133.<mode>.sdc``), whose input delays count from
the mean register arrival of the routed tree. Both sides use the same
corner and mode, with clock pessimism removal on, so the launch clock takes
the early derate only from the point where it parts from the lane's clock.

Both sides take one path to each endpoint reached from the pin, and the pin
is paired by name and by endpoint. The endpoints reached must be the same on
both sides. The delay of each of the lane's own hold buffers (instances
``hold<N>`` inside the lane) on a path, which is its cell delay and the
wire into its output net, is subtracted from the path's slack. The buffers
of a sending lane on a ``carry_in`` path and those of the top stay in. A
second pass on each side sets the lane's buffers to zero and takes the
least slack over every path from the pin. Where it lies more than 0.1 ps
below the enumerated figure it replaces it, because the path enumerated to
an endpoint is the worst with the buffers in and need not be the worst
without them. The flat pass also zeroes a sending lane's buffers, which can
only lower S\ :sub:`flat`.

The least D is taken over every pin of the group, the eight lanes, the
slow, typical and fast corners, modes ``func`` and ``shift`` and both
grades. The new minimum input delay is the old one plus that least D less
the top's routed hold margin M of 12 ps (``ROUTED_HOLD_MARGIN`` in the
top's layout settings), rounded down to a whole ps. The increase is used only
where it is positive. A minimum raised by B, no more than D\ :sub:`min` - M,
raises the lane's own slack by exactly B, so at every pin of the group the
lane's slack without its buffers becomes

  S\ :sub:`lane` + B <= S\ :sub:`lane` + D - M = S\ :sub:`flat` - M

The lane therefore never counts on slack that the flat path does not have,
and the top keeps its margin. A negative least D means that the lane's own
check at its present minimum is already more optimistic than the flat path
at that pin, which only flat timing covers.

One table, ``[lane_hold]`` in ``constraints/grades.toml``, holds the figures
for both grades, and ``scripts/gen_constraints.py`` writes them as the
``-min`` input delays of both modes and as the minimum of the lane's
sign-off port table. With every figure at 0 the generated files are
unchanged.

The least D of each group on release 1.2's build (lane run L7, top run
T26, every minimum at 0) is given below in ps, with the pin that sets it.
Modes ``func`` and ``shift`` and the two grades give the same figures,
since they share the layout and the hold constraints, and every least D
falls at the fast corner.

===============  =====  =====  =====  ====================  ====  ================================
Input group      D      Flat   Lane   Pin                   Lane  Endpoint in the lane
===============  =====  =====  =====  ====================  ====  ================================
``command``      16.8   12.1   -4.6   ``rd_en``             4     ``u_read.read_en2_q``
``hold``         73.2   161.7  88.5   ``hold``              4     ``g_hold_gate[4].u_gate.u_cell``
``rst``          15.7   32.8   17.1   ``rst``               4     ``u_write.push_en2_q``
``wr_data``      30.1   10.4   -19.7  ``wr_data[117]``      4     ``u_write.write_data1_q[117]``
``class_table``  -1.0   -17.0  -16.0  ``class_table[132]``  3     ``table_q[132]``
``carry_in``     104.5  69.5   -35.0  ``carry_in[2]``       6     ``u_result.carry8_q[2]``
``scan_in``      -11.4  -42.6  -31.2  ``scan_in[3]``        0     ``u_write.load_word2_q[0]``
===============  =====  =====  =====  ====================  ====  ================================

Flat and Lane are the slacks without buffers of the pin that sets the least
D. The class table and the scan inputs keep 0, because the flat path there
gives less than the lane's own check.

The top is synthesized again over each new lane view, so its launch into
the lanes moves from one build to the next, by up to 48 ps on ``rst``. The
budgets of release 1.3 are therefore the least D over every top that was
built on a lane of release 1.3's flow, taken back to a minimum of 0 (D at
a minimum B reads D at 0 less B), less the top's routed hold margin of
12 ps, and checked again on the final build. The least D of each build is
given below in ps (runs/release_1_3.rst; T44 in runs/reset_and_banks.rst,
T45 in runs/ring_reset.rst). Run T45's flat ``carry_in`` paths bring that
budget to 66 ps.

===============  =====  =====  =====  =====  =====  =====  =====  =====  ======
Input group      T27b   T29    T30    T31    T33    T35    T44    T45    Budget
===============  =====  =====  =====  =====  =====  =====  =====  =====  ======
``command``      12.0   14.9   5.4    12.1   20.3   21.6   8.6    15.1   0
``hold``         46.5   60.4   80.9   46.2   57.2   42.3   70.5   61.6   30
``rst``          29.1   6.3    54.1   36.6   34.8   37.4   30.5   30.0   0
``wr_data``      33.3   30.8   27.2   33.0   33.2   30.1   29.3   28.8   15
``class_table``  5.1    3.8    -0.9   4.1    -0.6   7.7    4.6    1.9    0
``carry_in``     110.8  100.0  116.4  117.3  109.9  110.5  86.3   78.6   66
``scan_in``      -6.9   -5.9   -6.2   -5.5   -5.0   -4.0   -9.4   -13.4  0
===============  =====  =====  =====  =====  =====  =====  =====  =====  ======

The derivation is rerun with ``make lane-hold-budgets``. It runs the
twenty-four sessions of ``scripts/derive_hold_budgets.tcl`` (flat and lane
alone for each grade, mode and corner), two side by side, into
``build/budget_hold`` and then ``scripts/derive_hold_budgets.py``, which
prints the figures. It fails when a session log is missing, stopped early
or failed, when it lacks a lane, a group or a pin's second pass, or when a
pin or an endpoint is timed on one side only.
``scripts/derive_hold_budgets.py --write`` writes the figures into
``[lane_hold]``, after which ``make constraints`` regenerates the lane's
constraints.
