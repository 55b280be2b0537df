.. ===========================================================================
.. plan.rst -- specification, floorplan and clocking
.. ===========================================================================

====================================
String-Match Unit Design Plan
====================================

1 Design
========

The string-match unit runs decoded string operations on 32 vector registers
of 16,384 bits, as the interface datasheet describes. Eight identical lane
partitions (``match_lane``) each hold 32 bytes of every beat, so one
256-byte beat is processed per cycle. At 1.067 GHz (period 0.937 ns) this is
273 GB/s. The lane count is the package parameter ``LANES`` (8).

The top (``string_match_unit``) holds the operation queue, the beat
sequencer, the load data register, the result output queue and its hold,
the ring, its table copy and the handshake, the core class table, the
running pattern state and the first-match index. A lane holds four SRAM
banks, the write buffer, the bank multiplexer, the class comparators, the
byte step bits, the lane end state, the carry application, the priority scan
and the result slice.

2 Pattern state across lanes
============================

Each byte is a 4x4 boolean transfer matrix on the state set, and a run of
bytes is their product. Because q0 is always active and every other state
can only be entered from the one below it, three bytes fix the state: after
any run of three or more bytes the product's columns for q1 to q3 are zero,
and its column for q0 depends on the run's last three bytes alone. The
summary of a 32-byte lane is therefore its end state, three bits (q1 to q3),
and it does not depend on the lane's carry-in.

The three levels of 4x4 composition across the eight lanes reduce to this:
the carry-in of lane ``i`` is the end state of lane ``i-1`` in the same
beat, the carry-in of lane 0 is the running state, and the next running
state is the end state of lane 7. The top forms every carry-in in one cycle
from the registered lane end states and the running state register. Inside a
lane, only bytes 0 to 2 depend on the carry-in.

3 Pipeline
==========

3.1 Read pipeline
-----------------

The table lists the registers that a beat passes, counted in clock edges
from the edge at which the operation is accepted on the issue link.

====  =====  ==============================================================
Edge  Level  Register
====  =====  ==============================================================
0     top    operation queue entry
1     top    beat command from the beat sequencer, with the lane plan
2     lane   lane command: read, load write, buffer push and drain
3     lane   SRAM array read (macro clock edge), bank select and beat tag
4     lane   read data after the 4:1 bank multiplexer
5     lane   class and delimiter bits of each byte, data
6     lane   step bits of each byte (t0 to t3 and d), data
7     lane   lane end state (output register), partial byte states, data
8     lane   carry-in (input register, formed by the top)
9     lane   byte states, match flags, result slice, lane first match
10    top    result output queue entry, first result beat valid
====  =====  ==============================================================

Issue to first result beat is 10 cycles against the limit of 12.
``match_valid`` is registered at the edge at which the operation's last beat
moves from the lanes' edge-9 registers into edge 10.

3.2 Load path
-------------

A load beat accepted at edge ``a`` is registered at the top at ``a`` (data,
register and beat). The data passes two lane write registers at ``a+1`` and
``a+2`` and reaches its bank at macro edge ``a+3``. The beat sequencer plans
every macro edge two edges ahead: at edge ``a+1`` it registers the beat
command together with the plan for the load accepted at ``a``, and the lane
command register holds both at ``a+2``.

3.3 Write buffer and bank check
-------------------------------

Each lane has a write buffer of two entries (slots 0 and 1). The lanes hold
the data and the beat sequencer holds the tags (valid, register, beat), so
every lane follows the same plan. For the macro edge that it plans, the
sequencer takes, in order:

1. The read candidate R, the next beat to read. R is not issued when a load
   to the same register beat is the current load L or sits in the buffer,
   when the hold is raised, or when a table update or reset stops reads.
2. The current load L, accepted at ``a``. If R is issued and uses L's bank,
   L is pushed into a free slot, and if no slot is free R is not issued.
   Otherwise L is written to its bank.
3. A valid buffer entry of the same register beat as L is dropped, since L
   is newer.
4. The oldest buffer entry whose bank neither R nor L uses is drained into
   its bank. A slot that is pushed at an edge can be drained from the next
   plan on.

At most one read, one load write and one drain reach the macros at one edge,
and each bank sees at most one of them.

3.4 Hold
--------

The result output queue holds four entries. ``result_ready`` reaches only
the read pointers and the valid flag. Each lane slice of the queue has its
own copy of the read pointer, so that no pointer drives more than 256
output bits. The write side takes a beat only into an entry that was free
at the previous edge.

The hold register is set at edge h from the fill level after edge h-1, and
the lanes' copy follows at h+1, so the beats at edges 8 and 9 still enter
the queue at h and h+1. The hold latency is therefore two beats. Two more
entries keep one beat per cycle with ``result_ready`` high, one shown on the
port while the next is written, which gives a depth of four. The hold is
raised when two or fewer entries are free and lasts at least two cycles, so
that the beats it cancels are always the two newest. The beat
sequencer takes the first copy of the hold and issues no read while it is
high. The lanes' edge-4 to edge-9 registers, the running state, the
first-match tracking and the output queue's write side take a copy
registered one edge later, so every stage freezes on the same beat.

The macros' read data is valid only in the cycle after a read, so a beat
whose edge-4 capture is blocked by the lane copy of the hold is cancelled.
The sequencer issues it again through the bank check when the hold ends. No
read is repeated inside a lane, and loads, buffer pushes and drains go on
during a hold.

4 Lane interface
================

The ports of ``match_lane`` are listed in the table below. The command
inputs are registered in the lane at edge 2, and the class table at every
edge, since it changes only while no beat is in flight.

=======================  ===  =====  ============================================
Port                     Dir  Width  Function
=======================  ===  =====  ============================================
``clk``                  in   1      ``core_clk``
``rst``                  in   1      synchronous reset, active high
``hold``                 in   1      lane copy of the hold
``wr_data``              in   256    load data, from the top load register
``rd_en``                in   1      read this edge's command
``rd_bank``              in   2      read bank
``rd_word``              in   6      read word
``rd_kind``              in   2      operation kind of the beat
``rd_steps``             in   8      step classes, step k in bits 2k+1:2k
``rd_delimit``           in   1      delimiter resets the state
``ld_en``                in   1      write the load in write register 2
``ld_bank``              in   2      its bank
``ld_word``              in   6      its word
``push_en``              in   1      push write register 2 into a slot
``push_slot``            in   1      slot to push
``drain_en``             in   1      drain a slot into its bank
``drain_slot``           in   1      slot to drain
``drain_bank``           in   2      its bank
``drain_word``           in   6      its word
``class_table``          in   136    17 table bytes, ``T<n>`` in bits 8n+7:8n
``carry_in``             in   3      q1 to q3 before byte 0 (bit 0 is q1)
``end_state``            out  3      q1 to q3 after byte 31 (edge 7)
``result``               out  256    result slice (edge 9)
``first_found``          out  1      the beat has a full match in the lane (edge 9)
``first_byte``           out  5      lowest byte with a full match (edge 9)
``scan_en``              in   1      scan shift enable
``scan_in``              in   6      scan chain inputs
``scan_out``             out  6      scan chain outputs
=======================  ===  =====  ============================================

``first_found`` is low for STORE and CLASSIFY beats. ``end_state`` is zero
and ``first_found`` low after any edge that registered no MATCH or FIND
beat. A reset clears every beat in flight from its second edge on, also
while ``hold`` is high; the top's reset synchronizer holds ``rst`` for two
edges at least. The carry-in is
registered at edge 8 from the end states registered at edge 7, so a beat's
``carry_in`` must be driven in the cycle after its ``end_state`` appears.
The top formats nothing: the lane forms the result byte layouts of the
interface datasheet.

5 Memories
==========

Each lane holds 32 registers of 2,048 bits in four ``fakeram7_64x256``
banks, each behind the wrapper ``sram_bank``. Beat ``b`` of register ``r``
is in bank ``(b + r) mod 4`` at word ``{r, b[2]}``. The project's model of
the macro replaces the word on a write, and its read data is valid only in
the cycle after a read and unknown otherwise.

6 Clocks, resets and modes
==========================

``core_clk`` runs at 0.937 ns with 28 ps setup and 8 ps hold uncertainty.
``ring_clk`` runs at 10 ns, asynchronous to it. Mode ``func`` is the main
mode. Mode ``shift`` runs both clocks at 10 ns with ``scan_en`` held at 1.
Each reset pin is synchronized in its own domain and used as a synchronous
reset, because no ASAP7 scan flop has an asynchronous reset. Clock gates and
synchronizers sit behind the wrappers ``clock_gate`` and ``sync_cell``.

The class table crosses from the ring domain by a four-phase request and
acknowledge handshake with a ``sync_cell`` in each direction. The ring side
copies the pending table into its shadow and raises the request only while
the request and its synchronized acknowledge are both low, and not at the
first edge after a ring reset. The core captures
the shadow while the synchronized request is high and its acknowledge low,
once no beat is in flight or while the core is in reset, and then raises the
acknowledge. After a core reset, the core raises a copy request, which is
synchronized into the ring domain and makes the idle ring side raise the
request again, with its pending table if it holds one and with the shadow
unchanged otherwise.

7 Sizes
=======

The lane count is eight, the only value that gives 16,384-bit registers,
2,048-bit buses and 32 macros. The first synthesis came out well under the
requirements' estimates, so the planned sizes below are corrected to the
synthesized counts. Nothing was added to reach the estimate. The lane is
smaller than planned because its summary is the three-bit end state
(section 2) and because one payload register per stage carries data, class
bits or byte states, whichever the beat's kind needs.

The table below compares the estimate with the synthesized and routed
counts (standard cells, without taps, fill and decap; synthesized counts
as the sign-off command's size check reads them) of release 1.1 (lane run
L7, top run T23), with release 1.0's top (run T17) beside them. The top's
synthesis reads the lane's timing views, which since release 1.1 carry the
vias' resistance; it maps the top to 21,915 cells against 24,075.

=============================  ==========  ============  ==============
Level                          Estimate    Synthesized   Routed
=============================  ==========  ============  ==============
``match_lane``                 24,000      12,291        16,652
``string_match_unit``          18,000      21,915        41,391
``string_match_unit``, 1.0     18,000      24,075        56,706
Unit, all levels               210,000     120,243       174,607
Unit, all levels, 1.0          210,000     122,403       189,922
=============================  ==========  ============  ==============

A lane holds 2,792 registers, of which 2,560 sit in ten 256-bit stages
(two write registers, two buffer slots and the edge-4 to edge-9 payloads)
and 136 in the class table copy. The top holds 11,128 registers, of which
8,192 are the result queue and 2,048 the load register. With taps, the unit
places 195,465 standard-cell instances and 32 SRAMs (lane run L7, top run
T23), against 210,780 in release 1.0 (top run T17) and the requirements'
estimate of about 210,000; no cell was added to reach the estimate. Most of
the top's growth from synthesis to routing is hold cells on the port paths,
bus bits and scan links: 9,169 on run T23 against 24,215 on run T17
(runs/top_clock.rst), which the requirements' estimate counted in the top.
After the hold-buffer recovery of section 14 the working build (lane run
L21, top run T45) places 156,571 standard-cell instances, 36,731 at the top
and 14,980 in each lane as the sign-off command's placement figures count
them, and 32 SRAMs.

8 Floorplan
===========

8.1 Lane
--------

The lane's core is 110.16 x 147.42 um inside a die of 112.32 x 149.58 um.
Its width is set by the SRAM columns (2 x 33.25 um) and a centre column of
43.66 um, which holds 2.16 um of pin keep-out and a 4.32 um band for hold
buffers beside each column. The height gives 54% utilization on the routed
lane: 2,485 um2 of standard cells and taps and 6,224 um2 of SRAM in a core
of 16,240 um2 is 53.6%. A first core of 136.08 um height, sized from the
synthesized cells, came out at 58.2% once scan flops, taps, clock tree and
hold buffers were in.

The SRAMs stand in two columns flush with the west and east core edges,
the west pair mirrored (MY) so that every pin edge faces the centre. The
two macros of a column are 1.08 um apart, because the lowest read-data pin
of the upper macro otherwise lies 48 nm from the obstruction of the lower
one. The north region (26.46 um) holds the two write registers and the
result register under the bus pins, the centre of the SRAM band holds the
read data register, and the south region holds the end-state, carry-in and
first-match registers. Each group is fenced at half density.

The north edge carries ``wr_data`` and ``result`` interleaved by byte in
byte order on M5, which crosses the SRAM columns above their M1 to M4
obstruction. Every other pin is on the south edge. Signals route on M2 to
M6.

8.2 Top
-------

The die is 992 x 220 um (4.5:1) with a core inset of 1.08 um. The eight
lanes stand in one row, lane 0 west, all R0, 8.208 um apart (the 8 um of
the plan on the placement grid, under the 12 um limit), with their row
hanging from a north strip of 12 um. The channels are blocked and hold no
rows. Side columns of about 16.6 um keep taps at both row ends.

The strip holds the load register and the result queue, each lane's slice
above its lane: 2,048 and 8,192 scan flops with the output multiplexers and
the port buffers, 5,205 um2 or 51% of its rows after global placement. The
south band holds the operation queue, the beat sequencer and the core class
table at the centre (the table in a region, so that it reaches lanes 0 and
7 alike), the ring and its table copy, the carry logic along the lane row
and the first-match tracking. Its height follows from the die ratio, which
the requirements fix, rather than from its contents.

The 4,205 north pins run west to east in the load-store unit's byte order:
over each lane, load byte j and then result byte j, bit 0 west, on M5. The
issue link and the load and result control pins stand over the channel
between lanes 3 and 4, on M5 and M7. ``ring_*`` enter the west edge and
``match_*`` leave the east edge on M4; clocks, resets and scan pins are on
the south edge, each lane's scan pins under the lane. The pin order is
written by the pin script into ``north_pin_order.txt`` beside the layout.

9 Clocks
========

The lane's tree is built from LVT buffers with its wires estimated on M5.
Every SRAM clock pin has its own buffer, fed one level below the clock
source, so that the banks are clocked 63 to 82 ps ahead of the registers
that drive their inputs. The SRAMs have a typical view only (0.7 V, 25 C).
It stands in for the slow and fast corners with its delays derated by 10%
each way and its setup and hold checks raised by 10%, so each macro input
needs 55 ps of setup and 55 ps of hold at every corner, and every figure
that rests on the SRAMs is an estimate. Hung on the register
tree's leaves, the macros took 2,864 hold buffers and still missed hold by
1.5 ps. Clocked early, they took none, and the macro inputs keep more than
120 ps of setup slack.

9.1 Top distribution
--------------------

From release 1.1 the top's ``core_clk`` is distributed by a fixed
structure built from the floorplan, and the tree builder grows only the
local trees at its ends. Every part is placed by a script that finds the
lanes, their clock pins, the strip slices and the registers by query
(flow/string_match_unit/clock_distribution.tcl). The parts are listed in
the table below.

============  ========================================  ================================================
Part          Placement                                 Drives
============  ========================================  ================================================
Root          ``BUFx16f`` at the ``core_clk`` pin,      the south trunk and the centre branch
              6 um above the core's south edge
Trunk         three levels of ``BUFx16f`` along the     eight lane taps at equal delay
              foot of the south band, each at the
              midpoint of the two it drives; a
              repeater halves each of the root's two
              241 um edges
Lane tap      ``BUFx16f`` 3 um under the lane's         the lane's clock pin and two riser drivers
              clock pin
Riser         ``BUFx16f`` beside the tap, on M7         the strip slice's free registers (through a
              straight over the lane                    strip driver) and the lane's south branch;
                                                        a second riser the slice's gated registers
Strip head    in the slice, balance cells first         256 load register bits and 4 read-select
                                                        copies; or the slice's 4 result-queue gates
                                                        (each over its own 256 registers)
South branch  south band, balance cells first           first-match tracker and carry (tap 7 only)
Centre        from the root, balance cells first        queue, sequencer, class table, synchronizers,
                                                        and through a riser over the channel between
                                                        lanes 3 and 4 the strip's centre registers
============  ========================================  ================================================

Registers join a branch by module and slice (clock_groups.tcl), never by
the nearest tap. The ring clock keeps its own tree at the west end and its
own scan chain, and each top core chain runs through one branch, and in a
strip slice through one result-queue entry, before the next, so that a
chain changes branch only at the end of a run (10 changes in 23 chains).

Each branch head aims at the arrival of the lane registers it faces: the
lane pin's arrival plus the lane's own tree, which the lane's view gives as
its latest register (``max_clock_tree_path``, 282 to 287 ps at the slow
corner) less 17 ps, the lead of the lane's 707 boundary registers on run L7.
Branches of the centre aim at the mean of the eight lanes. Balance cells
(``BUFx4``, 20 to 26 ps each at the slow corner) go in ahead of the head,
never at a leaf, and the last of them takes the size that brings the branch
nearest its aim. They are set three times: on the placement estimates after
the tree, on the global routes, and on the extracted detailed routes, where
the changed nets are routed again. Extraction put the trunk, risers and
gated trees 15 to 40 ps later than the global routes had foretold, so the
last setting is the one that counts. The router keeps the trunk on M6 and
M7 but lays it at the default width: the double-width rule that the script
gives these nets is not kept (runs/top_clock.rst).

9.2 Insertion and budgets
-------------------------

The table below gives the insertion on run T23 with the hand-off
parasitics (``make clock-skew``), midway between the early and late
arrivals, against run T17 of release 1.0.

=========================================  =========  =========  =========  =========
Figure                                     T17 slow   T23 slow   T23 typ.   T23 fast
=========================================  =========  =========  =========  =========
Root to a lane's clock pin (ps)            577        226-235    179-188    152-160
Lane boundary registers behind the pin     268        266        202        165
Top registers, mean (ps)                   856.6      489.0      376.7      311.9
Port registers from the mean (ps)          14.6       20.7       16.5       26.3
=========================================  =========  =========  =========  =========

The derates take 5% of the unshared clock path on each side of a check.
A lane-to-strip path is unshared below its tap: the lane's own tree
(266 ps) on one side and the riser, strip driver, balance cells and local
tree (about 255 ps) on the other, about 520 ps together against about
1,000 ps on run T17, or about 16 ps of hold pessimism at the fast corner.
A path from the sequencer to the far lane is unshared below the root, about
985 ps together (about 1,400 ps before). A port path is timed from the
reference register's early arrival to the capture register's late one, so
its pessimism is a tenth of the insertion: about 31 ps at the fast corner
on run T23 against 52 ps on run T17. That term, on the 2,048 ``load_data``
inputs, took most of release 1.0's hold cells (runs/clock_baseline.rst).

The plan asks for a lane's boundary registers and the top registers that
face them to be within 10 ps. On run T23 the mean offsets of the facing
registers are within 10.9 ps at the slow corner, but the worst single pair
is 34.9 ps slow, 42.0 ps typical and 53.9 ps fast, because a lane's
boundary registers spread over 24 to 30 ps by themselves and the branches
are balanced at the slow corner only, so this stays open
(signoff/pending). Flat timing across the hierarchy meets hold at every
boundary in both modes.

10 Power
========

The lane has M1 and M2 rails and M5 and M6 straps. Its supply pins are the
M6 straps, and M5 straps land on the SRAMs' M4 supply pins. The top adds M7
straps and an M8 and M9 mesh over the die, drops vias onto the lanes' M6
pins and is fed on its M9 straps from points on a 50 um grid for each rail.
The 3% static drop of the requirements is shared out as 1.0% in a lane and
2.0% at the top, since the drops add.

11 Test
=======

Flops are replaced by scan flops after the floorplan and stitched by
location after global placement. ASAP7's scan flop has only an inverted
output, so the stored polarity alternates along a chain; every chain holds
an even number of flops and does not invert from end to end. A lane has six chains of 462 to 466 flops on
its own scan ports, which the top carries straight to its ports 0 to 47.
The top's own registers form chains on ports 48 to 71, with the ring-domain
registers on a chain of their own. No chain holds more than 600 flops, and
none ends on the first stage of a synchronizer. The clock gates take
``scan_en`` on their test pin.

12 RTL freeze
=============

The RTL is frozen from commit 9c7509e on. A later change to rtl/ needs a
reason from a timing or sign-off report, a review finding or a failing
test, and the run record or review entry that gives it. The two changes
made after the first full pass and before the freeze had such reasons: the
load register lost its clock gate because ``load_valid`` missed its budget
at the slow corner (run T14), and the assertions wait for the first reset
because gate simulation from an all-ones start fired them before the reset
synchronizer had flushed the power-up state. Two faults found after the
freeze changed the RTL, each with a directed test of the top development
bench that fails on commit 0d0dcb0 (doc/design_review.rst, L5 and L6;
runs/reset_and_banks.rst): the core's three output handshakes now fall at
the edge at which the core enters reset, and the core takes class tables
during a core reset. A third fault, a table update lost after a ring reset
of one cycle (doc/design_review.rst, L9), changed ``ring_port``, with a
directed case of the crossing bench that fails on commit c54a328
(runs/ring_reset.rst).

13 The 1.133 GHz grade
======================

The unit has a second speed grade, at 1.133 GHz, signed off on the same
layout as the main grade. The function, pins, outlines, bench and latencies
are those of the main grade. The grades are listed in the table below, with
times in ps unless a unit is given. A link's figure is the budget outside
the unit, set as the port delay of the link's pins in the top's constraints.

===========  ========  ==========  =========  ===========  ===========  ==========  ==========
Grade        core_clk  Issue link  Load link  Result link  First match  ring_clk    Throughput
===========  ========  ==========  =========  ===========  ===========  ==========  ==========
1067 (main)  937       375         470        470          515          10 ns       273 GB/s
1133         882       353         443        443          485          10 ns       290 GB/s
===========  ========  ==========  =========  ===========  ===========  ==========  ==========

The faster grade's port delays are the neighbours' share of the main
grade's period, scaled by 0.882/0.937 and rounded against the unit.
The uncertainty (28 ps setup, 8 ps hold), the 5% derates, the corners, the
input drivers and the output loads are the same in both grades. Scan shift
stays at 10 ns with 4 ns budgets at the ports, and the ring clock at
100 MHz. In the faster grade's static drop analysis each SRAM draws
2.66 mW, the main grade's 2.5 mW scaled by the clock.

13.1 Constraints
----------------

Both grades' constraints come from one source: ``constraints/source``
holds each level's constraints in both modes with the grade's figures as
fields, and ``constraints/grades.toml`` the figures (period, link budgets,
lane port budgets). ``scripts/gen_constraints.py`` writes them, with the
lane's sign-off port table and each grade's design description, whose
first clock sets the period at which the workload runs (``make
constraints``; CI checks that the committed files are what it writes).
Every bound written as one core period (the reset pins and the
synchronizers' ``set_max_delay``) takes the grade's period. The lane's
budgets of the grade are derived from the boundary paths as built
(doc/budgets.rst section 7).

13.2 Layout
-----------

Timed at 882 ps with no change, the release 1.1 layouts missed by one
path: the sequencer's tag to the clock gates of strip slice 7, -1.3 ps at
the top's sign-off and -1.5 ps flat; the lane met with its derived
budgets (runs/grade_1133.rst section 2). The cheapest means were tried in
order:

1. Both levels synthesized and laid out to the grade's constraints, with
   release 1.1's scripts and margins. The lane (run L9) came out no better
   than run L7, so the lane stays L7 and its views and the top's clock
   constants with it. The top (runs T24, T25) met setup at 0.882 ns but
   missed hold: run T24 by 5.2 ps on the flow's report, its south branch
   40 ps past its aim, and run T25, with that branch mended, by 4.6 ps at
   the fast corner at both grades, with the port registers 30.6 ps from the
   mean there. Either would have cost the main grade figures.
2. SLVT cells on the failing paths of run T23: the top is built to the main
   grade's constraints as before, and a scripted stage after the detailed
   route (``flow/string_match_unit/eco_grade.tcl``) times the routed top
   with the faster grade's constraints on the flow's extraction and swaps
   each cell of logic on a path below 5 ps of setup to its SLVT twin, one
   round at a time. Twins share footprint and pins, so no wire changes;
   registers, clock gates and the clock network are not touched, and the
   stage stops if hold at the fast corner falls below zero. On run T26 it
   swapped 21 cells in one round (-7.3 to +10.5 ps on the flow's
   extraction, hold unchanged at +8.3 ps).

No register was duplicated (the third means): none was needed.

14 Hold-buffer recovery
=======================

Release 1.2 held 26,409 hold buffers in 195,465 placed cells: 9,169 at the
top and 2,155 in each lane, all ``BUFx2`` and ``BUFx4`` but 181
``HB1xp67``/``HB2xp67`` at the top. Release 1.3 removes the causes of most
of them with no change to the RTL, the bench, the pins, the outlines or the
clock distribution of section 9, and is signed off at both grades of
section 13. The baseline and the end classes are counted by ``make
hold-census`` (runs/hold_census.rst).

14.1 Delay cells
----------------

The platform's do-not-use list bars every ``xp`` cell, the delay cells
among them, so the hold repair had only buffers of 13 to 18 ps at the fast
corner. The RVT delay cells ``HB1xp67`` to ``HB4xp67`` (13 to 42 ps there)
are freed for the hold repair alone: the router reserves them for it, so
that no setup repair or sizing chooses them, and they are barred again
after it. Synthesis never sees them. A delay cell goes only where the setup
slack at the slow corner stays 55 ps clear after it, the difference of the
two grades' periods, so that a path which takes one still meets the faster
grade; the flat timing at both grades lists the delay cells by the setup
slack through them. The stock detailed-route step sets no do-not-use list,
which is how release 1.2's routed repair took 181 ``xp`` cells; the routed
repair now sets the list itself.

14.2 Where the hold repair runs
-------------------------------

At the top, ``load_data`` carries 2,048 of the top's hold chains: its
minimum input delay of 0 ps is the specification's, and each bit needs
about 55 ps at the fast corner, two delay cells. The top repairs hold after
the tree, on the global routes and on the extracted routes, as before, with
the delay cells at each of the three.

In the lane, the global routes read most ends several ps shorter than the
extraction does: a repair there padded about 900 ends that the routed lane
meets with no cell. The lane therefore repairs setup alone before the
detailed route, and hold once, on the extraction after it, with a margin of
10 ps (``ROUTED_HOLD_MARGIN``), which the lane's sign-off reads about 4 ps
lower.

14.3 Scan chains of the lane
----------------------------

The lane's chains were stitched by placement before its clock tree was
built, so most links joined registers on different leaf buffers or behind
different clock gates. After the tree is built they are ordered again
(``flow/common/scan_order.tcl``): depth first through the tree, nearest
subtree first, a short tour within each leaf, cut into six chains of even
length at most 600 long. The ports, the chain count and the first and last
registers' rules stay.

14.4 Lane hold budgets
----------------------

Each lane input group's minimum input delay is raised by what the top side
brings to the pin beyond the lane's own check, less the top's routed hold
margin, measured flat against the lane alone on a top built on the new lane
(doc/budgets.rst section 8). The top is synthesized again over each new
lane view, so its launch into the lane moves by up to 20 ps from one build
to the next; the budgets are the least over the builds that they were
derived on, and checked again on the final one.

14.5 SLVT cells
---------------

The SLVT cell count may not rise above release 1.2's. The routed top's
scripted stage first returns SLVT cells of logic with 40 ps or more of
setup slack at the faster grade to their LVT twins, undoing any swap on a
path that then falls below 25 ps, and then swaps the cells of the paths
that miss the faster grade to SLVT as before. Both are footprint swaps with
no wire changed. The stage times the slow corner alone, because the port
budgets count from the register nearest the mean arrival at the corners
loaded and sign-off picks it at each corner alone; hold at the fast corner
is checked after it under both grades' constraints.

14.6 Port buffers
-----------------

An input port whose net feeds a single buffer that a repair placed, in
place of the port buffer, keeps that buffer out of the later repairs: the
setup repair after the tree had otherwise rebuilt it with its load into one
gate on the port, which leaves the port without a buffer.

14.7 Setup of the lane at both grades
-------------------------------------

The lane is laid out to the main grade's constraints. Its outputs whose
budget the faster grade shortens most (``first_byte``) then missed
0.882 ns by 42.8 ps, so the lane's setup is repaired after the tree and on
the global routes under the faster grade's functional constraints too
(``flow/common/grade_repair.tcl``).

14.8 The top's last fixes on the hand-off parasitics
-----------------------------------------------------

The router's own extraction leaves the vias at zero ohms, and reads the
long clock risers from the south band to the strip 10 to 15 ps early, so
the routed branch balance and the routed repair aim the strip's registers
early. The routed top's Vt stage therefore reads OpenROAD's extraction of
the routed DEF (the hand-off parasitics), and a scripted stage after it
(``flow/string_match_unit/eco_timing.tcl``), timing each corner alone under
both modes of both grades, gives a register whose data input misses 8 ps
of setup one clock buffer ahead of its clock pin, where what it launches
keeps 38 ps and its input 25 ps of hold, and gives each input below 5 ps
of hold at the fast corner a delay cell, or a small buffer where the setup
slack at 0.882 ns allows no more. The changed nets are routed again with
every other cell held, and the stage ends with a check of both grades on
new hand-off parasitics.
