.. ===========================================================================
.. top_closure.rst -- top level from the real lane views to sign-off
.. ===========================================================================

=====================================
Runs T1 to T13: Top Timing Closure
=====================================

1 Clock tree and hold (T1, T2)
==============================

On the lanes' own views the tree builder made a tree of about 570 ps with
the 5% derates on every stage, and hold repair stopped at its cell cap with
7,646 cells and -65.9 ps left. The skew between the lanes' clock pins and
the strip registers facing them was the cause. Run T2 built the tree with
a 10 ps skew bound and a higher repair cap: hold went to +9.8 ps, at the
cost of 21,894 hold cells, most of them on ``load_valid`` into the load
slice clock gates.

2 Clock gate copies and estimates (T3 to T6)
============================================

Run T3 copies the clock gates of the load and result slices, so each slice
enables its own gate near its lane, and lowers the hold margin to 3 ps: the
hold cells fell and setup reached -21.1 ps at global routing, with port
registers 44 ps late. Run T4 spread placement (density 0.50) and showed the
core class table drifting west toward the ring's shadow, which put lane 7's
table pins 72 ps short. Run T5 holds the table in a region at the centre of
the south band, as the plan places it, and reached GDS at -7.9 ps.

Run T5's global routing estimates were pessimistic, so ``load_data`` was
padded for hold it did not need. Run T6 takes the estimates from the
extraction rules (the plain layer values were 100 ps off on the clock tree)
and widens the power grid's halo, which removed 26 M6 spacing markers at
lane 4.

3 Port budgets (T7 to T13)
==========================

Run T6 showed ``match_index`` at -46.7 ps: the constraints had kept a mean
arrival computed before the tree. Run T7 reads them again at global routing.
Run T7's ``result_data`` outputs carried 60 to 145 ps of hold cells that no
check needed, and run T8 pads only the ends that miss hold. Sign-off of run
T8 then failed on ``load_valid`` and on two inputs with no buffer:

.. code-block:: text

   FAIL  slack        setup/func/SS -0.0063
   FAIL  electrical   port issue_valid has no buffer; port ring_rst_n has no buffer

Runs T9 to T12 buffered the ports that the flow had left bare and repaired
the routed database; ``load_valid`` still missed by 2.3 ps. Run T13 keeps
the ``load_valid`` nets on M6 and M7, and the sign-off of timing and layout
passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       (port skew 19.4 ps, clock slew 33 ps)
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  sdc          21 of 21 items passed
   figures: die_area_um2=2.1824e+05 cell_area_um2=7228.1 power_mw=12.38
            setup_slack_ns=0.018868 hold_slack_ns=0.001258 exceptions=26
   SIGNOFF PARTIAL string_match_unit (not signed off): 14 passed

The table below gives the main figures of the first and the last run.

=========================  ===============  ===============
Figure                     Run T1           Run T13
=========================  ===============  ===============
Setup WNS (ps)             -60.6 (CTS)      +18.9 sign-off
Hold WNS (ps)              -65.9            +1.3 sign-off
Standard cells, no taps    -                46,291
Hold cells                 7,646 (capped)   15,326
Router violations          -                0
IR drop                    -                0.34%
=========================  ===============  ===============

4 Open
======

The plan asks for a lane's boundary registers and the top registers facing
them to be clocked within 10 ps. Three approaches were run: a top tree
built with a 10 ps skew bound from the lanes' clock-tree delay in their
views (from run T2 on); delay cells ahead of a lane's clock pin at global
routing while each brings its facing registers nearer (runs T16 and T17);
and a lane tree built with an 8 ps skew bound (run L8, below). On run T17
``make clock-skew`` reads:

==========  ===============  ==============================  =================
Corner      Mean offset      Spread, lane / facing (ps)      Worst pair (ps)
==========  ===============  ==============================  =================
slow        -2.7 to +17.0    20.5 / 23.5 to 27.4             45.0 (lane 4)
typical     -3.7 to +12.0    17.3 / 23.3 to 23.4             33.2 (lane 3)
fast        -5.6 to +9.7     16.4 / 21.5                     26.3 (lane 3)
==========  ===============  ==============================  =================

A lane's 707 boundary registers spread over 20.5 ps by themselves at the
slow corner, and the top registers that face it over 23.5 to 27.4 ps; with
each lane's mean offset taken out, the two sets together still span 23.5
to 31.8 ps. Balancing the lane clocks against the top moves only the mean,
in steps of about 28 ps a delay cell, so it cannot meet 10 ps; that needs
both trees within about 5 ps over these registers, which neither tree
comes near (the lane's port registers alone spread over 20.5 ps). Flat
timing across the hierarchy on run T17 meets hold at every boundary (worst
+2.2 ps at the fast corner, ``make flat-timing``), so the cost is hold
cells, not a failure.

Run L8 rebuilt the lane in a folder of its own with the tree's skew bound
at 8 ps (the lane's tree has none), to narrow the lane's own spread. The
tree builder reported 6.2 ps of skew at the tree step (23.4 ps in run L7),
but after routing and extraction ``make clock-skew`` read:

=====================================  ================  ================
Lane registers, slow corner            L7                L8
=====================================  ================  ================
all 2,792, min to max                  257.7 to 278.6    226.6 to 248.8
707 on port paths, against the mean    -11.2 to +9.3     -10.0 to +6.4
707 on port paths, fast corner         -6.2 to +10.2     -7.3 to +6.3
=====================================  ================  ================

The boundary registers narrowed by about 4 ps and the whole tree not at
all: the spread comes back with legalizing and routing, which the bound at
the tree step does not see. Worth about 4 ps of the 45 ps, it would have
cost a new lane sign-off, new views and a new top, so run L8 was not kept.
With three approaches well short of 10 ps, the item stays in
signoff/pending with its best figure, 45.0 ps at the slow corner. These
figures were taken on the flow's own parasitics, which leave the vias at
zero ohms; on the hand-off parasitics the same layout of run T17 reads
49.2 ps at the slow corner, 34.6 ps typical and 27.5 ps fast
(runs/release.rst).
