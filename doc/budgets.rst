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
