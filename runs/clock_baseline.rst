.. ===========================================================================
.. clock_baseline.rst -- hold cells and clock insertion of run T17
.. ===========================================================================

===================================================
Run T17: Hold Cells and Clock Insertion (Baseline)
===================================================

1 Scope and Inputs
==================

Run T17 is the routed top of release 1.0. Its ``core_clk`` is one balanced
tree over every top register and the clock pins of the eight lanes. This
record counts the hold cells at the top, measures the insertion delay at
each group of clock sinks and splits the clock paths of the worst lane
boundary paths at their common point. It is the baseline against which the
clock distribution of release 1.1 is judged, and the same command is to be
run on its layouts.

The census read a copy of run T17 in ``/var/cache/smu-ref/T17``, which
``make`` had rebuilt from commit 64751e0 before any change of release 1.1,
and nothing else of the run; its hold cells, slacks and insertion match
release 1.0's records (sections 2 and 3). Its inputs are the following.

* The top's routed netlist, its hand-off parasitics (with the vias'
  resistance) and its hand-off constraints of mode ``func``.
* The lane's routed netlist and parasitics, read under each of the eight
  lane instances, and the lane's slow and fast timing views.
* The kit's cell libraries of each corner and the bank derates of
  ``constraints/match_lane.func.sdc``, which flat timing applies too.

Each corner ran in its own OpenSTA 3.1.0 session with four threads, the two
side by side, in about four minutes:

.. code-block:: text

   make hold-census CENSUS_TOP_RESULTS=/var/cache/smu-ref/T17/top \
     CENSUS_LANE_RESULTS=/var/cache/smu-ref/T17/lane \
     CENSUS_TOP_SPEF=/var/cache/smu-ref/T17/top/string_match_unit.spef \
     CENSUS_LANE_SPEF=/var/cache/smu-ref/T17/lane/match_lane.spef \
     CENSUS_SDC=/var/cache/smu-ref/T17/top/string_match_unit.func.sdc \
     CENSUS_LANE_VIEWS=/var/cache/smu-ref/T17/lane

   CENSUS PASS slow: 24215 hold cells (0 other), south band insertion 849.2 ps, lane pins 576.9 ps
   CENSUS PASS fast: 24215 hold cells (0 other), south band insertion 521.3 ps, lane pins 352.6 ps
   CENSUS PASS: 2 sessions

The logs are ``build/census/census_slow.log`` and ``census_fast.log``. The
same sessions read setup WNS +15.4 ps at the slow corner and hold WNS
+1.9 ps at the fast one.

2 Hold Cells
============

2.1 Counting rule
-----------------

A hold cell is a top-level instance named ``hold<N>``. Hold repair gives
that prefix to every cell it inserts, and no other step uses it: the
synthesized netlist of the current build holds no such instance. The rule
finds 24,215 hold cells among the 56,706 cells of the routed top, the count
of the run table (runs/README.rst, section 1). The repair's logs of run T17
report 24,386 insertions (20,988 after the clock tree, 978 at global
routing and 2,420 after routing), so 171 were removed again before the
final netlist.

The hold cells use the masters below.

======================  ======
Master                  Cells
======================  ======
BUFx2_ASAP7_75t_R       14,577
BUFx4_ASAP7_75t_R       7,209
HB1xp67_ASAP7_75t_R     2,380
BUFx2_ASAP7_75t_SL      28
HB2xp67_ASAP7_75t_R     19
BUFx2_ASAP7_75t_L       2
======================  ======

2.2 Ends served
---------------

Each hold cell is followed forward through buffers and inverters to the
register pins, lane input pins, output ports or clock-gate pins that it
feeds, and backward in the same way to what drives it. Logic met on either
side is resolved to the timing end or start points behind it. A cell goes
to the first group in the order of the table whose rule it meets, so every
cell is counted once. Scan links are the paths to a scan data or scan
enable pin, to a lane scan input or a ``scan_out`` port, or from a
``scan_in`` port or a lane scan output. Port paths have an input port as
source or an output port among their ends.

The table gives the groups in that order, with the most frequent source and
ends of each.

==========================  ======  ===============================================
Group                       Cells   Largest part (cells)
==========================  ======  ===============================================
Scan links                  5,935   ``u_results`` to ``u_results`` SI (3,592)
Clock-gate enables          0
Port paths                  15,001  ``load_data`` to ``u_load.data`` D (14,047)
Result bus into the strip   3,277   lane ``result`` to ``u_results`` D (3,277)
Carry and summary           2       lanes and top registers to ``u_tracker`` (2)
Load data into the lanes    0
Class operands              0
Sequencer controls          0
Other                       0
Total                       24,215
==========================  ======  ===============================================

The next largest scan links are steps between ``u_results`` and ``u_load``
(1,083 and 971 cells). The remaining 289 are other chain steps and the
chain heads and tails at the ports. After ``load_data``, the largest port
paths run from ``u_results`` to ``result_data`` (941 cells). The 3,277
cells of the result bus are the count that flat timing gives for the top's
side of that bus (runs/release.rst, section 4). No hold cell at the top
serves a lane input from ``u_load.data``, ``u_table``, ``u_sequencer`` or
``u_op_queue``.

3 Clock Insertion
=================

The insertion delay is the rising arrival of ``core_clk`` at each clock
pin, midway between its early and late arrival, with the clocks propagated
on the parasitics above. The lane clock pins are hierarchical and carry no
arrival in the timer, so each lane is read at the input of its root clock
buffer, which includes the wire from the pin. Strip registers are
``u_load.data`` and all of ``u_results``, and the south band holds every
other top register on ``core_clk``. The branches are those of
``flow/string_match_unit/clock_groups.tcl``. SRAM clock pins are left out.

The table gives the mean and the range in ps, and the count of sinks.

==============================  =====================  =====================  ======
Sinks                           Slow mean (min, max)   Fast mean (min, max)   Count
==============================  =====================  =====================  ======
Lane clock pins (root inputs)   576.9 (558.6, 592.8)   352.6 (344.7, 370.0)   8
Top core_clk registers          856.8 (842.3, 871.4)   524.6 (515.4, 534.7)   10,712
Strip registers                 857.1 (842.3, 871.4)   524.7 (515.4, 534.7)   10,282
South band registers            849.2 (846.1, 865.2)   521.3 (516.3, 533.0)   430
Branch strip0                   854.4 (850.2, 858.4)   523.5 (519.9, 526.4)   1,284
Branch strip1                   856.7 (851.5, 860.3)   525.9 (520.6, 529.6)   1,284
Branch strip2                   854.6 (851.1, 859.1)   521.8 (517.1, 527.7)   1,284
Branch strip3                   851.2 (845.9, 854.9)   522.4 (517.2, 526.2)   1,284
Branch strip4                   847.8 (842.3, 871.4)   521.0 (515.4, 533.6)   1,284
Branch strip5                   866.4 (861.3, 871.3)   529.6 (524.4, 533.4)   1,284
Branch strip6                   864.7 (855.9, 870.3)   528.5 (517.6, 534.7)   1,284
Branch strip7                   860.9 (856.3, 864.1)   525.1 (521.2, 528.1)   1,284
Branch south7                   851.2 (846.1, 865.2)   522.5 (516.3, 533.0)   28
Branch centre                   849.1 (846.2, 852.9)   521.3 (519.1, 524.4)   393
Branch centrestrip              848.7 (846.2, 852.6)   520.4 (519.0, 522.4)   19
ring_clk registers              350.3 (344.5, 352.9)   213.7 (212.3, 216.0)   416
==============================  =====================  =====================  ======

The top's registers read 856.8 ps (842.3 to 871.4) at the slow corner, the
figure of the run table. The lane clock pins lead them by about 280 ps,
which the lane's own tree takes up.

The lane's tree is given two ways in the next table: the view's
``max_clock_tree_path`` at the slew measured at each lane's root, and the
routed lane registers (2,792 a lane) less their lane's root arrival. All
figures are in ps.

======  ==========  ==========  ==========  ==========  =====================  =====================
Lane    Root slow   Root fast   View slow   View fast   Routed slow            Routed fast
======  ==========  ==========  ==========  ==========  =====================  =====================
0       574.6       350.3       287.3       183.8       268.5 (257.4, 282.3)   165.9 (159.6, 181.2)
1       575.6       350.6       287.6       183.7       268.8 (257.7, 282.6)   165.9 (159.6, 181.1)
2       586.2       359.7       284.7       182.0       265.8 (254.8, 279.7)   164.1 (157.8, 179.4)
3       558.6       345.1       291.0       185.0       272.2 (261.1, 286.0)   167.1 (160.8, 182.4)
4       566.3       349.2       284.6       181.9       265.8 (254.7, 279.6)   164.0 (157.8, 179.3)
5       592.8       370.0       284.5       181.9       265.7 (254.6, 279.5)   164.0 (157.8, 179.3)
6       583.5       351.2       290.5       185.0       271.6 (260.5, 285.4)   167.2 (160.9, 182.4)
7       577.6       344.7       290.9       185.0       272.1 (261.0, 285.9)   167.1 (160.8, 182.4)
======  ==========  ==========  ==========  ==========  =====================  =====================

The view's tree is about 18 ps longer than the routed registers' mean at
both corners, and 3 to 5 ps longer than their latest.

4 Clock Paths at the Lane Boundary
==================================

For each path the launch and capture clock paths are traced from the
register clock pins back to ``core_clk``. The common point is the last cell
that both share. Its arrival (At) and each side's own delay past it are
taken late for the launch and early for the capture of a setup check, and
the other way round for hold. Skew is the capture side's delay less the
launch side's. Only paths with a register at both ends, one inside a lane
and one at the top, are listed, with the lane's net at the crossing.

The ten worst setup paths at the slow corner are listed below, in ps. The
first is also the worst setup path of the design.

=====  ========================  =============================  ================  =====================  =====  ======  =======  ======
Slack  Launch                    Capture                        Lane net          Common point           At     Launch  Capture  Skew
=====  ========================  =============================  ================  =====================  =====  ======  =======  ======
15.4   u_sequencer.ld_bank[0]    lane7/u_write.load_bank2_q[0]  ld_bank[0]        clkbuf_0_core_clk      73.5   824.2   730.1    -94.1
25.3   u_table.class_table[71]   lane0/table_q[71]              class_table[71]   clkbuf_3_0_0_core_clk  204.4  695.6   608.3    -87.3
46.6   u_sequencer.rd_word[5]    lane0/u_read.read_word2_q[5]   rd_word[5]        clkbuf_3_0_0_core_clk  204.4  692.3   608.5    -83.8
50.4   u_table.class_table[54]   lane0/table_q[54]              class_table[54]   clkbuf_3_0_0_core_clk  204.4  699.6   608.0    -91.5
51.0   u_table.class_table[86]   lane7/table_q[86]              class_table[86]   clkbuf_0_core_clk      73.5   829.1   733.0    -96.1
56.7   u_table.class_table[9]    lane7/table_q[9]               class_table[9]    clkbuf_0_core_clk      73.5   829.5   729.2    -100.3
62.4   u_table.class_table[101]  lane7/table_q[101]             class_table[101]  clkbuf_0_core_clk      73.5   830.0   732.9    -97.1
63.7   u_table.class_table[5]    lane0/table_q[5]               class_table[5]    clkbuf_3_0_0_core_clk  204.4  698.6   606.2    -92.4
65.8   u_table.class_table[128]  lane7/table_q[128]             class_table[128]  clkbuf_0_core_clk      73.5   827.4   732.3    -95.1
69.4   u_table.class_table[45]   lane7/table_q[45]              class_table[45]   clkbuf_0_core_clk      73.5   828.6   731.7    -96.9
=====  ========================  =============================  ================  =====================  =====  ======  =======  ======

The paths into lane 7 part from their launch register at the root buffer,
and those into lane 0 at ``clkbuf_3_0_0_core_clk`` on the third level, so
600 to 830 ps of each clock path is unshared. The late and early derates
(1.05 and 0.95) on that length cost 84 to 100 ps of setup, although the midway
arrivals of the lane registers (about 846 ps) and the top's registers
(856.8 ps) differ by only some 10 ps.

The ten worst hold paths at the fast corner all run from lane 6's result
registers to the strip's slice 6, in ps.

=====  ============================  ============================================  ===========  =====================  =====  ======  =======  =====
Slack  Launch                        Capture                                       Lane net     Common point           At     Launch  Capture  Skew
=====  ============================  ============================================  ===========  =====================  =====  ======  =======  =====
1.9    lane6/u_result.result_q[58]   u_results.g_entry[0].g_slice[6].slice_q[58]   result[58]   clkbuf_6_2_0_core_clk  184.8  309.3   357.6    +48.3
2.0    lane6/u_result.result_q[36]   u_results.g_entry[0].g_slice[6].slice_q[36]   result[36]   clkbuf_6_2_0_core_clk  184.8  309.2   358.3    +49.1
2.3    lane6/u_result.result_q[176]  u_results.g_entry[0].g_slice[6].slice_q[176]  result[176]  clkbuf_6_2_0_core_clk  184.8  308.5   356.7    +48.3
2.4    lane6/u_result.result_q[181]  u_results.g_entry[2].g_slice[6].slice_q[181]  result[181]  clkbuf_6_2_0_core_clk  184.8  309.1   355.5    +46.4
2.5    lane6/u_result.result_q[181]  u_results.g_entry[3].g_slice[6].slice_q[181]  result[181]  clkbuf_6_2_0_core_clk  184.8  309.1   355.4    +46.2
2.5    lane6/u_result.result_q[167]  u_results.g_entry[2].g_slice[6].slice_q[167]  result[167]  clkbuf_6_2_0_core_clk  184.8  309.4   355.4    +46.0
2.6    lane6/u_result.result_q[148]  u_results.g_entry[0].g_slice[6].slice_q[148]  result[148]  clkbuf_6_2_0_core_clk  184.8  307.1   355.0    +47.9
2.7    lane6/u_result.result_q[120]  u_results.g_entry[0].g_slice[6].slice_q[120]  result[120]  clkbuf_6_2_0_core_clk  184.8  307.1   352.3    +45.1
2.7    lane6/u_result.result_q[60]   u_results.g_entry[3].g_slice[6].slice_q[60]   result[60]   clkbuf_6_2_0_core_clk  184.8  309.0   356.2    +47.1
2.7    lane6/u_result.result_q[189]  u_results.g_entry[0].g_slice[6].slice_q[189]  result[189]  clkbuf_6_2_0_core_clk  184.8  309.3   356.6    +47.3
=====  ============================  ============================================  ===========  =====================  =====  ======  =======  =====

Past their common buffer on the sixth level, the strip's registers are
clocked 45 to 49 ps after the lane's result registers. This is the skew
that the 3,277 hold cells on the result bus make up for.

5 Not Measured
==============

* Mode ``shift`` and the typical corner were not run. The boundary paths
  are those of mode ``func``, where ``scan_en`` is held at 0.
* Hold cells inside the lanes (the lane's own repair) are not counted, nor
  are the delay and area of the top's hold cells.
* The lane clock pins are read at the lane's root buffer input, not at the
  pin itself. ``ring_clk`` has no branch map and is given as one group.
* The slack figures are OpenSTA's on the hand-off set and were not compared
  path by path with the sign-off timing run.
* Paths from or to ports and paths between two lanes are left out of the
  boundary tables.
