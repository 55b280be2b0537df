.. ===========================================================================
.. top_clock.rst -- runs T18 to T23, the top's clock distribution
.. ===========================================================================

==================================
Top Runs T18 to T23: Clock Network
==================================

1 Cause
=======

On run T17 the top's registers were clocked 856.8 ps after ``core_clk`` at
the slow corner, a lane pin 577 ps after it, and hold repair placed 24,215
cells at the top, 15,001 of them on port paths and 5,935 on scan links
(runs/clock_baseline.rst). A port path is timed from the reference
register's early arrival to the capture register's late one, so the
derates cost it a tenth of the whole insertion, 52 ps at the fast corner.
Runs T18 to T23 build the distribution of doc/plan.rst section 9 and judge
it on ``make clock-skew`` with the hand-off parasitics and on the hold
cells left in the routed layout.

2 Runs
======

Each run below was routed to GDS on lane L7's views with the vias'
resistance. Two ideas were judged at the clock-tree stage alone and not
routed: a trunk of clock inverters with no repeaters, whose first level
saw a 383 ps slew, and repeaters every 80 um, which added 50 ps on the
placement estimates. Scan chains ordered by branch and entry (commit
7b9f4f1) are in every run from T18 on; between two tree-stage trials before
T18 that differed mainly in the chains (by location, then by branch and
entry), the tree step's hold cells fell from 17,771 to 11,639.

* T18: trunk of ``BUFx16f`` 3 um under the lanes' south edge, no
  repeaters, taps driving the lane pin, riser and south head, balance cells
  set on the placement estimates and the global routes. The router laid the
  trunk at the default width, with jogs between M6 and M7 under the lanes'
  south pins: the root's 241 um edge took 78 ps with a 238 ps slew at the
  first level. The strips came out 20 to 50 ps after the lanes.
* T19: trunk at the foot of the south band, 6 um above the core's edge,
  taps under the lane pins, one repeater halving each of the root's edges.
  The lane pins moved to 235 ps. The strips were still 20 to 35 ps late:
  the extraction puts the risers and gated trees later than the global
  routes foretell.
* T20: taps drive the lane pin and a riser driver, a ``BUFx24`` trunk, and
  the balance cells set a third time on the extracted detailed routes, with
  the changed nets routed again. ``BUFx24`` stages were slower (240 ps to
  the pins), and gated branches left late had no balance cell to take out.
* T21: trunk of clock inverters (``CKINVDCx16``) with the repeaters. The
  pins came to 226 ps, but the hold cells rose to 14,246.
* T22: the slice's gated registers on a riser of their own. Slice 0 stayed
  43 ps late: the placer had put its four gates in slice 1, and slice 6's
  in slice 7, up to 110 um from their registers.
* T23: gates moved over their registers before the tree, the aim taken as
  the lane's boundary registers (its view's latest register less 17 ps)
  rather than its latest register, and the ``BUFx16f`` trunk again.

The table below gives the figures of ``make clock-skew`` (slow corner,
midway between early and late arrival) and the hold cells and cells left
in each routed layout. R8 is the worst pair of a lane's boundary registers
and the top registers that face it, at the slow, typical and fast corners.

=====  ==========  =========  ===============  ==================  =========  ========
Run    Lane pins   Top mean   Port registers   R8 slow/typ/fast    Hold cells  Cells
=====  ==========  =========  ===============  ==================  =========  ========
T17    577         856.6      within 14.6      49.2/34.6/27.5      24,215     56,706
T18    272-297     581.2      -63.0 to +29.8   61.1/77.3/87.5      13,406     45,890
T19    229-238     530.8      -26.4 to +36.5   61.0/49.3/48.2      11,962     44,127
T20    240-249     528.4      -31.6 to +39.3   59.3/46.8/49.5      11,997     44,128
T21    221-233     513.4      -44.8 to +51.5   74.9/60.4/61.5      14,246     46,395
T22    224-229     509.9      -36.2 to +57.7   71.3/57.2/55.6      13,745     45,844
T23    226-235     489.0      -20.7 to +15.0   34.9/42.0/53.9      9,169      41,391
=====  ==========  =========  ===============  ==================  =========  ========

Cells are the top's routed standard cells without taps, counted in the
routed netlist as the run table counts them; hold cells are those named
``hold*``. The plan's limit for port registers is 30 ps.

3 Run T23
=========

On run T23 the branches stand within 11 ps of the lanes they face at the
slow corner (``make clock-skew``, insertion by branch):

.. code-block:: text

   Insertion by branch (slow), ps: mean (min max) count
     centre              494.4 ( 492.5  496.7)   393
     centrestrip         496.9 ( 492.8  503.8)    19
     g_lane[0].u_lane    501.9 ( 490.8  515.8)  2792
     g_lane[2].u_lane    493.3 ( 482.2  507.1)  2792
     south7              482.5 ( 480.5  489.1)    28
     strip0              498.6 ( 490.8  504.0)  1284
     strip2              480.5 ( 468.3  492.7)  1284
     strip7              481.4 ( 473.2  489.2)  1284
   Port registers against the mean arrival (slow), ps
     core_clk  mean  489.0 over 10712 registers, 10399 on port paths from  -20.7 to  +15.0 (limit 30)

The last setting of the balance cells, on the extracted routes, left each
branch within 12.4 ps of its aim (route log, FLW 957). The top's routed
standard-cell area with taps is 7,099 um2 (8,122 on run T17).

The sign-off command's timing, layout and logic checks on run T23 (22
checks with ``--only`` and ``--record``, all passing but the goals, which
need the bench's figures) and its power check, run again once the lane's
whole run was there for the lanes' power, gave the figures below, now in
runs/signoff.csv:

.. code-block:: text

   figures: synth_cells=21915 die_area_um2=2.1824e+05 core_area_um2=2.154e+05 cell_area_um2=6875.8
     wire_length_um=5.993e+05 period_ns=0.937 setup_slack_ns=0.050312 hold_slack_ns=0.006518
     timed_endpoints=55878 exceptions=26 excepted_endpoints=564 max_delays_ns=0.937
   figures: power_mw=257.29

4 Census of run T23
===================

``make hold-census`` on run T23 (the hand-off set of the layout, slow and
fast corners, each in a session of its own) counts the hold cells by the
ends they serve, beside run T17's (runs/clock_baseline.rst):

==========================  =========  =========
Group                       Run T17    Run T23
==========================  =========  =========
Port paths                  15,001     9,140
Scan links                  5,935      27
Result bus into the strip   3,277      0
Carry and summary           2          0
Other                       0          2
Total                       24,215     9,169
==========================  =========  =========

Of the 9,140 cells on port paths, 9,130 sit between ``load_data`` and the
load register: a port path pays a tenth of the insertion at the fast
corner (31 ps on run T23, 52 ps on run T17), and the input has no other
delay to spend it on. The clock insertion at the fast corner is 154.7 ps
at the lane pins (352.6 on run T17), 312.8 ps at the strip registers
(524.7) and 290.1 ps in the south band (521.3).

The worst setup path at the slow corner runs from the sequencer's
``tag_kind_q[15]`` to the enable of a result-queue gate in slice 7, at
+53.7 ps in the census session (+50.3 ps in the sign-off run). Its launch
and capture clock paths part at the root buffer ``cdist_root``. The path of
release 1.0, ``u_sequencer.ld_bank`` to lane 7 (+15.4 ps, parting at the
root of the old tree), is no longer among the ten worst between a lane and
the top, whose least slack is +104.3 ps (lane 0's first-match flag into the
tracker, also parting at ``cdist_root``). The least hold slack between a
lane and the top is +16.6 ps at the fast corner, from the class table into
lane 3.

5 Open
======

* Root to a lane pin is 226 to 235 ps against the plan's 200 ps. Three
  trunks were routed: ``BUFx16f`` with a repeater (T19, T23), ``BUFx24``
  (T20, 240 to 249 ps) and clock inverters (T21, 221 to 233 ps, with 2,300
  more hold cells). Each of the five stages takes 30 to 40 ps at the slow
  corner, and the router lays the trunk at the default width, which keeps
  the 241 um edges at 15 to 25 ps of wire each. The trunk's figure stays in
  signoff/pending.
* The plan's 10 ps between a lane's boundary registers and the top
  registers facing them (R8) is 34.9 ps slow, 42.0 ps typical and 53.9 ps
  fast; at the slow corner 247 to 380 of a lane's pins have a pair over
  10 ps (384 to 434 at the fast corner). The boundary registers of a lane spread over 24 ps at the slow
  corner and 30 ps at the fast one by themselves, and the branches are
  balanced at the slow corner only; the centre's chain of 14 balance cells
  runs 30 ps early of the lanes at the fast corner. This structure is the
  fourth approach to R8 and it stays in signoff/pending.
* Not measured here: the typical corner's hold, the shift mode, and the
  power, which the sign-off runs give.
