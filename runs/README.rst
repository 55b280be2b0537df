.. ===========================================================================
.. README.rst -- table of layout runs
.. ===========================================================================

====
Runs
====

1 Run table
===========

Every layout run that decided something is listed below, in order. Setup
figures are at the slow corner and hold figures the worst over the corners,
in ps, from the flow's own reports unless marked "sign-off". Overflow is the
global router's, in edges over the adjusted capacity. Area is the standard
cell area with taps, in um2. A dash means the stage was not reached, and
"n/k" that the figure was not kept. The record that names each run gives
its paths, cause and fix.

=====  =========  ================================  =========  ===============  ===========  ======  ========  ===  ========  ===================
Run    Level      Change                            Reached    WNS              TNS          Hold    Ovfl      DRC  Area      Record
=====  =========  ================================  =========  ===============  ===========  ======  ========  ===  ========  ===================
L1     lane       first floorplan, 110 x 136 core   place      +35.0            0            -7.8    -         -    2,255     lane_floorplan
L2     lane       class_table budget 570 ps         place      +28.0            0            -       -         -    2,259     lane_sram_clock
L3     lane       SRAM clocks 3 levels above leaf   GRT        -0.6             -1.0         -1.4    199       -    2,525     lane_sram_clock
L4     lane       no setup check from scan_in       GRT        +16.1            0            +10.3   169       -    2,513     lane_sram_clock
L5     lane       SRAM clock 1 level below source   route      +30.2            0            +10.0   269       4    -         lane_sram_clock
L6     lane       1.08 um gap between SRAMs         GDS        +53.8 sign-off   0            +7.7    256       0    2,497     lane_sram_clock
L7     lane       core 147.42 um tall (54%)         GDS        +50.0 sign-off   0            +4.9    164       0    2,485     lane_utilization
L8     lane       tree skew limit 8 ps, not kept    GDS        +25.7            0            +10.1   -         -    -         top_closure
T1     top        real lane views, default tree     CTS        -60.6            -214         -65.9   -         -    -         top_closure
T2     top        tree skew bound 10 ps             CTS        -60.4            -196         +9.8    -         -    7,886     top_closure
T3     top        clock gate copies, hold margin 3  GRT        -21.1            -442         +3.1    10        -    8,455     top_closure
T4     top        density 0.50, repair at GRT       GRT        -72.3            -3,238       +7.6    9         -    8,454     top_closure
T5     top        class table region                GDS        -7.9             -300         +1.3    2         26   8,323     top_closure
T6     top        extraction-rule estimates         GDS        -46.7            -1,323       +2.0    2         0    8,202     top_closure
T7     top        SDC re-read at GRT                GDS        -20.4            -305         +5.8    3         0    8,221     top_closure
T8     top        hold pads only on missed ends     GDS        -6.3 sign-off    -            +0.5    1         0    7,497     top_closure
T13    top        load_valid on M6 and M7           GDS        +18.9 sign-off   0            +1.3    3         0    7,472     top_closure
T14    top        lane of run L7 (147 um core)      GDS        -27.7            -54.0        -1.0    n/k [1]_  0    7,828     top_relaunch
T15    top        load register without gate        GDS        +14.3            0            -0.4    n/k [2]_  0    n/k [2]_  top_relaunch
T16    top        routed hold margin 5 ps           GDS        +15.7            0            -0.6    n/k [1]_  0    7,990     top_relaunch
T17    top        routed margins 25 ps and 8 ps     GDS        +11.6 sign-off   0            +1.0    4         0    8,121     signoff_top
T18    top        fixed trunk under the lanes       GDS        -6.7             -6.7         +8.1    n/k [4]_  0    7,457     top_clock
T19    top        trunk at the band's foot          GDS        +26.5            0            +8.1    n/k [4]_  0    7,354     top_clock
T20    top        riser drivers, routed balance     GDS        +25.5            0            +8.0    n/k [4]_  0    7,273     top_clock
T21    top        trunk of clock inverters          GDS        +25.4            0            +8.0    n/k [4]_  0    7,492     top_clock
T22    top        own riser for gated registers     GDS        +14.9            0            +6.7    n/k [4]_  0    7,411     top_clock
T23    top        gates over their registers        GDS        +50.3 sign-off   0            +6.5    n/k [4]_  0    7,099     top_clock
L9     lane       built at 882 ps, not kept         GDS        +31.1 at 882     0            +9.2    -         -    2,538     grade_1133
T24    top        built at 882 ps, not kept         GDS        +17.0 at 882     0            -5.2    n/k [4]_  0    7,242     grade_1133
T25    top        T24, south head repeaters         GDS        +26.6 at 882     0            +8.1    n/k [4]_  0    7,189     grade_1133
T26    top        T23, Vt swaps for 882 ps [6]_     GDS        +10.5 at 882     0            +8.3    n/k [4]_  0    7,099     grade_1133
=====  =========  ================================  =========  ===============  ===========  ======  ========  ===  ========  ===================

Runs T9 to T12 repaired the routed database and buffered ports that the
flow had left bare; they ended near -2 ps and are described in the top's
record. Run T17's sign-off figures are those of its first whole run; with
the lane views written from the parasitics with the vias' resistance the
same layout reads setup +15.3 ps and hold +2.2 ps (signoff_top, section
5).

Run T13's 15,326 hold cells are the last count in the top's record. The
table below gives the hold cells of the top runs from T13 on and of the
lane of run L7, with the insertion delay of ``core_clk`` at the slow corner.

=====  ==========  ===================  =========================
Run    Hold cells  Insertion mean (ps)  Insertion min to max (ps)
=====  ==========  ===================  =========================
L7     2,155       268.1                257.1 to 282.0
T13    15,326      589.9                580.3 to 605.7
T14    20,641      n/k [3]_             n/k [3]_
T15    n/k [2]_    n/k [2]_             n/k [2]_
T16    21,993      856.8                842.2 to 871.3
T17    24,215      856.8                842.3 to 871.4
T18    13,406      581.2                518.2 to 610.9
T19    11,962      530.8                504.4 to 567.3
T20    11,997      528.4                496.8 to 567.7
T21    14,246      513.4                468.6 to 564.9
T22    13,745      509.9                473.6 to 567.5
T23    9,169       489.0                468.3 to 504.0
T24    11,312      n/k [7]_             n/k [7]_
T25    11,152      491.7                n/k [7]_
T26    9,169       489.0                468.3 to 504.0
=====  ==========  ===================  =========================

The SLVT share of the top's cells (``scripts/check_vt_share.py`` on the
routed DEF) is 6.2% on run T23, 7.4% on run T24 (3,309 of 44,440 cells),
and 6.3% on run T26 (2,589 of 41,391); run T25's DEF was not kept. The
lane of run L7 has 0.1%.

Hold cells are the cells that the hold repair inserted (named ``hold*``)
and that remain in the routed layout, as the flow's final report counts
them. For run T13 the repair's logs give the same count. For run T17 they
give 24,386, of which 171 are no longer in the routed layout. The hold
cells of runs T14 and T16, and their areas in the run table, were counted
on the copies of their routed layouts that their sign-off runs kept.

The insertion delay is the latency of ``core_clk`` at each register's
clock pin, midway between its early and late arrival, from the sign-off
timing run at the slow corner (SS, mode func) on the sign-off extraction,
and for runs T18 to T26 from ``make clock-skew`` on the hand-off
parasitics, which equal the sign-off extraction. The hold cells of runs
T18 to T23 were counted in their routed netlists as above.
The table gives its mean and its range over the registers, 10,712 at the
top and 2,792 in the lane. The SRAMs and the lanes' clock pins are not
counted. ``make clock-skew`` on the flow's own parasitics, without the
vias' resistance, gave a mean of 837.3 ps (823.9 to 851.3) on run T17 and
269.3 ps (257.7 to 278.6) on the lane of run L7; since commit dd04b06 it
reads the hand-off parasitics.

.. [1] The global routing logs of runs T14 to T16 were overwritten by the
   next run in the same build folder. The copies that sign-off kept of
   runs T14 and T16 hold the routed layout, which does not give the
   router's overflow.
.. [2] No database, log or report of run T15 was kept. Its figures in the
   run table are those recorded at the time (runs/top_relaunch.rst).
.. [4] The global router's log of runs T18 to T23 gives overflow only for
   its passes, not a final figure in the form of the earlier runs'; each
   run's detailed route ended with no violation.
.. [6] Run T26's figures are those of its Vt-swap stage on the flow's
   extraction at 882 ps. Flat timing reads +1.6 ps setup and +5.5 ps hold
   at 882 ps and +27.8 ps and +5.5 ps at 937 ps (runs/grade_1133.rst,
   section 5); its sign-off figures are in runs/release_1_2.rst.
.. [7] Run T24 was not timed with the hand-off parasitics. Run T25's mean
   is from ``make clock-skew`` (runs/grade_1133.rst, section 4); its range
   over the registers was not kept.
.. [3] The sign-off run on T14 ended during extraction, before any clock
   arrival was written, and the flow's own reports of the run were
   overwritten.

Release 1.3's runs (hold-buffer recovery) are recorded in
hold_recovery.rst. They are listed below with the hold cells of one lane or
of the top, the SLVT cells (``scripts/check_vt_share.py`` or the routed
netlist) and, for the kept layouts, the utilization of the sign-off
placement check. The layouts of release 1.3 are lane run L20 and top run
T43; runs L18 (repeated by L19) and T40 were the candidate before them.

=====  =====  ==================================================  =====  =====  ===========
Run    Level  Change                                              Hold   SLVT   Utilization
=====  =====  ==================================================  =====  =====  ===========
L7     lane   release 1.2                                         2,155  15     53.6%
L10a   lane   delay cells after the tree, buffers on the routes   1,792  n/k    n/k
L10b   lane   delay cells in both repairs                         1,917  19     n/k
L10c   lane   hold on the global routes alone                     1,726  n/k    n/k
L10d   lane   chains ordered along the tree                       1,088  6      n/k
L11    lane   first hold budgets                                  948    8      n/k
L12    lane   routed repair, 3 ps on the global routes            939    8      n/k
L13    lane   hold on the extraction alone, 8 ps                  181    8      n/k
L14    lane   routed margin 10 ps                                 220    8      n/k
L16    lane   budgets of run T29                                  228    9      n/k
L17    lane   budgets, least over the tops                        243    9      n/k
L18    lane   budgets with the top's 12 ps margin                 312    6      52.7%
L20    lane   setup repair at the faster grade too                281    6      52.6%
T26    top    release 1.2                                         9,169  2,589  65.7%
T27a   top    delay cells in every repair                         4,131  2,852  n/k
T27b   top    over lane L10d                                      4,367  n/k    n/k
T28    top    routed repair with delay cells                      4,143  3,477  n/k
T29    top    SLVT recovery in the Vt stage                       4,129  189    n/k
T30    top    over lane L16                                       4,148  n/k    n/k
T31    top    router's commands through the tools hook            4,144  n/k    n/k
T33    top    routed hold margin 12 ps                            4,343  161    n/k
T34    top    Vt stage aims 12 ps                                 4,343  368    n/k
T35    top    centre aimed 8 ps late, lane lead 14.6 ps           4,345  245    n/k
T36    top    input ports fed by buffers alone, not kept          4,345  n/k    n/k
T37    top    a repair's lone port buffer kept                    4,343  n/k    n/k
T38    top    Vt stage aims 30 ps, not kept                       4,343  n/k    n/k
T39    top    Vt stage aims 45 ps, not kept                       4,343  n/k    n/k
T40    top    Vt stage on the slow corner alone                   4,338  412    see below
T41    top    over lane L20                                       4,379  n/k    n/k
T42    top    setup repair at 0.882 ns on the routes, not kept    n/k    n/k    n/k
T43    top    Vt stage and timing ECO on the hand-off parasitics  4,384  278    see below
L21    lane   banks' checks raised 10%, RTL of 76b7123            487    3      52.7%
T44    top    reset repairs of the RTL, over lane L21             4,357  207    see below
T45    top    ring side held at the first edge after a reset      4,335  781    see below
=====  =====  ==================================================  =====  =====  ===========

The unit holds 6,834 hold cells on runs L18 and T40 (4,338 and 8 x 312)
against 26,409 on runs L7 and T26, and 460 SLVT cells (412 and 8 x 6)
against 2,709 (2,589 and 8 x 15): 1.1% of the top's cells and 0.04% of
the lane's (6.3% and 0.1% on release 1.2). Runs L20 and T43 hold 6,632
hold cells (4,384 and 8 x 281) and 326 SLVT cells (278 and 8 x 6): 0.8% of
the top's cells and 0.04% of the lane's. Runs L21 and T44
(reset_and_banks.rst) hold 8,253 hold cells (4,357 and 8 x 487) and 231
SLVT cells (207 and 8 x 3). Runs L21 and T45 (ring_reset.rst) hold 8,231
hold cells (4,335 and 8 x 487) and 805 SLVT cells (781 and 8 x 3).

2 Sign-off runs
===============

=====  ===================================  ==========================================  ======================
Level  Layout                               Result                                      Record
=====  ===================================  ==========================================  ======================
lane   L7                                   SIGNOFF PASS, 28 checks                     signoff_lane
top    T17, lanes of L7                     SIGNOFF PASS, 31 checks                     signoff_top
top    T17, lane views with via resistance  PARTIAL, --only of 11 checks, recorded       signoff_top, section 5
lane   L7, release build of 4c9e96a         SIGNOFF PASS, 29 checks                     release
top    T17, release build of 4c9e96a        SIGNOFF PASS, 31 checks                     release
lane   L7, release build, --release         SIGNOFF PASS, 29 checks                     release
top    T17, release build, --release        SIGNOFF PASS, 31 checks                     release
lane   L7, lane bench as extra bench        SIGNOFF PASS, 30 checks                     lane_mutants
top    T23, lanes of L7                     PARTIAL, --only of 22 checks, recorded      top_clock
top    T23, power with the lanes            PARTIAL, --only power, recorded             top_clock
lane   L7, release build of 137d6e8         SIGNOFF PASS, 30 checks                     release_1_1
top    T23, release build of 137d6e8        SIGNOFF PASS, 32 checks                     release_1_1
lane   L7, release build, --release         SIGNOFF PASS, 30 checks                     release_1_1
top    T23, release build, --release        SIGNOFF PASS, 32 checks                     release_1_1
lane   L7, 1133 grade, recorded             SIGNOFF PASS, 29 checks                     grade_1133, section 6
top    T26, 1133 grade, --only, recorded    FAIL: power and ir before the lane's run    grade_1133, section 6
top    T26, 1133 grade, --only power,ir     PARTIAL, 2 checks, recorded                 grade_1133, section 6
lane   L7, release build of d7f8d93         SIGNOFF PASS, 30 checks                     release_1_2
top    T26, release build of d7f8d93        SIGNOFF PASS, 32 checks                     release_1_2
lane   L7, 1133 grade, release build        SIGNOFF PASS, 30 checks                     release_1_2
top    T26, 1133 grade, release build       SIGNOFF PASS, 32 checks                     release_1_2
lane   L7, 1133 grade, --release            SIGNOFF PASS, 30 checks                     release_1_2
top    T26, 1133 grade, --release           SIGNOFF PASS, 32 checks                     release_1_2
lane   L7, release build, --release         SIGNOFF PASS, 30 checks                     release_1_2
top    T26, release build, --release        SIGNOFF PASS, 32 checks                     release_1_2
lane   L18, clean clone, --record           SIGNOFF PASS, 29 checks                     release_1_3 (earlier)
top    T40, clean clone, --record           SIGNOFF PASS, 31 checks                     release_1_3 (earlier)
lane   L20, --record, both grades           SIGNOFF PASS, 29 checks each                hold_recovery, s. 7
lane   L20, --release, both grades          SIGNOFF PASS, 30 checks each                release_1_3
top    T43, --record, both grades           SIGNOFF PASS, 31 checks each                release_1_3
top    T43, --release, 0.937 ns             FAIL: record, the lanes' 0.882 ns power     release_1_3
top    T43, --release, 0.882 ns             SIGNOFF PASS, 32 checks                     release_1_3
top    T43, --release, 0.937 ns, again      SIGNOFF PASS, 32 checks                     release_1_3
lane   L21, --record, both grades           FAIL: bench, gatesim, coverage, mutants     reset_and_banks
lane   L21, both grades                     OPEN, 26 checks passed each                 reset_and_banks
top    T44, --record, both grades           OPEN, 26 checks passed each                 reset_and_banks
lane   L21, both grades, new unit bench     SIGNOFF PASS, 30 checks each                ring_reset
top    T45, --record, both grades           SIGNOFF PASS, 31 checks each                ring_reset
lane   L21, carry_in budget 66 ps, both     SIGNOFF PASS, 30 checks each                ring_reset
=====  ===================================  ==========================================  ======================

The figures of both runs are in signoff.csv, which the record check of the
next run compares with.
