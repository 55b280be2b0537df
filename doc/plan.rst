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
inputs are registered in the lane at edge 2.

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

``first_found`` is low for STORE and CLASSIFY beats. The carry-in is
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
the request and its synchronized acknowledge are both low. The core captures
the shadow while the synchronized request is high and its acknowledge low,
once no beat is in flight, and then raises the acknowledge. After a core
reset, the core raises a copy request, which is synchronized into the ring
domain and makes the ring side raise the request again with the shadow
unchanged.
