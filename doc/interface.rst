.. ===========================================================================
.. interface.rst -- ports, operations and ordering rules
.. ===========================================================================

=====================================
String-Match Unit Interface Datasheet
=====================================

1 Overview
==========

The string-match unit (``string_match_unit``) holds 32 vector registers of
16,384 bits and runs decoded string operations on them, one 256-byte beat per
``core_clk`` cycle. A register is eight beats. Each beat is split into eight
lane slices of 32 bytes, and byte ``j`` of a beat is carried on bits
``8j+7:8j`` of every 2,048-bit bus.

The unit has two clock domains. The core domain (``core_clk``, 1.067 GHz)
runs the operations. The ring domain (``ring_clk``, 100 MHz, asynchronous to
the core) loads the class table. Each domain has its own reset. Either
clock may be stopped and restarted. ``core_clk`` must be running from the
``ring_clk`` edge at which ``ring_rst_n`` is first sampled low until three
``ring_clk`` cycles later, or a table update may be lost. While
``ring_clk`` is stopped, no table update is sent to the core (section 7.2).

2 Ports
=======

The ports are listed in the table below. Every port is sampled or driven at
the rising edge of its clock. All resets are active low.

=========================  =====  =====  ==========  =================================
Port                       Dir    Width  Clock       Function
=========================  =====  =====  ==========  =================================
``core_clk``               in     1                  core clock
``core_rst_n``             in     1      async       core reset
``issue_valid``            in     1      core        operation offered
``issue_op``               in     96     core        decoded operation (section 4)
``issue_ready``            out    1      core        operation accepted when high
``load_valid``             in     1      core        load beat present
``load_reg``               in     5      core        destination register
``load_beat``              in     3      core        destination beat
``load_data``              in     2048   core        beat data, byte 0 in bits 7:0
``result_valid``           out    1      core        result beat present
``result_data``            out    2048   core        result beat (section 5)
``result_ready``           in     1      core        result beat taken when high
``match_valid``            out    1      core        first-match index present
``match_index``            out    16     core        first-match index (section 6)
``ring_clk``               in     1                  ring clock
``ring_rst_n``             in     1      async       ring reset
``ring_in``                in     8      ring        chain input byte
``ring_shift``             in     1      ring        shift the chain by one byte
``ring_update``            in     1      ring        copy the chain to the table
``ring_out``               out    8      ring        chain output byte
``scan_en``                in     1      both        scan shift enable
``scan_in``                in     72     both        scan chain inputs
``scan_out``               out    72     both        scan chain outputs
=========================  =====  =====  ==========  =================================

``scan_en`` must be low in functional operation. Scan ports are described in
the plan and carry no function. While ``scan_en`` is low, each ``scan_out``
bit shows the last register of its chain, which may be a data register
without reset, so its value is undefined after a reset.

3 Links
=======

3.1 Issue link
--------------

An operation is accepted at a rising edge of ``core_clk`` at which both
``issue_valid`` and ``issue_ready`` are high. ``issue_ready`` comes from a
register and never depends on ``issue_valid`` in the same cycle. An
operation that has not been accepted may be withdrawn or changed. The
operation queue holds four operations. Operations are executed in the order
in which they are accepted.

3.2 Load link
-------------

The load link has no ready signal. A beat is accepted at every edge at which
``load_valid`` is high and the core domain is out of reset (section 8). The
beat is written to beat ``load_beat`` of register ``load_reg``. Loads are
never delayed and never refused. Two loads to one beat are written in the
order in which they were accepted.

3.3 Result link
---------------

A result beat is transferred at an edge at which ``result_valid`` and
``result_ready`` are both high. While ``result_valid`` is high and
``result_ready`` is low, ``result_valid`` and ``result_data`` hold their
values. Result beats leave in the order of their operations, and within an
operation in the order of its beats. ``result_ready`` may stay low for any
number of cycles. The unit then stops reading and no beat is lost or
repeated.

3.4 First-match output
----------------------

``match_valid`` is high for exactly one cycle for every MATCH and every FIND
operation, and never for STORE or CLASSIFY. It has no ready signal. The
cycles follow the order of the operations. ``match_index`` is valid in that
cycle and holds its value until the next ``match_valid`` cycle or core
reset. After a core reset it is undefined until the next ``match_valid``
cycle. The ``match_valid`` cycle of an operation comes after the operation's
last beat has passed the lanes, and is not held up by ``result_ready`` once
that beat has been read.

4 Operations
============

4.1 Operation format
--------------------

The 96-bit operation is decoded as shown in the table below.

=========  ==============  =================================================
Bits       Field           Meaning
=========  ==============  =================================================
1:0        ``kind``        0 STORE, 1 CLASSIFY, 2 MATCH, 3 FIND
6:2        ``register``    source register
9:7        ``first``       first beat
12:10      ``count``       number of beats minus one
13         ``continue``    1: start from the running state, 0: from {q0}
15:14      ``step0``       class of pattern step 0
17:16      ``step1``       class of pattern step 1
19:18      ``step2``       class of pattern step 2
21:20      ``step3``       class of pattern step 3
22         ``delimit``     1: the delimiter byte resets the pattern state
95:23      reserved        ignored by the unit, written as zero
=========  ==============  =================================================

An operation reads ``count`` + 1 beats of its register, starting at beat
``first`` and going up modulo 8, so ``first`` = 6 with ``count`` = 3 reads
beats 6, 7, 0 and 1 in that order. Every combination of fields is legal.
The fields ``continue``, ``step0`` to ``step3`` and ``delimit`` are used by
MATCH and FIND and ignored by STORE and CLASSIFY.

4.2 Operation kinds
-------------------

The kinds are listed in the table below.

============  ====================================  ==================
Kind          Result beats                          ``match_valid``
============  ====================================  ==================
STORE         ``count`` + 1, the register bytes     no
CLASSIFY      ``count`` + 1, class bits per byte    no
MATCH         ``count`` + 1, match state per byte   yes
FIND          none                                  yes
============  ====================================  ==================

4.3 Class table
---------------

The class table holds four classes and a delimiter byte. Class ``k`` is the
union of two inclusive byte ranges, range 0 from ``lo[k][0]`` to
``hi[k][0]`` and range 1 from ``lo[k][1]`` to ``hi[k][1]``. A byte ``x`` is
in class ``k`` when ``lo[k][0] <= x <= hi[k][0]`` or
``lo[k][1] <= x <= hi[k][1]``, compared as unsigned numbers. A range whose
low byte is above its high byte is empty. A byte is a delimiter when it
equals the delimiter byte.

4.4 Pattern scan
----------------

MATCH and FIND scan the bytes of their beats in order against a four-step
pattern. The pattern state is a set of the four states q0 to q3. State q0 is
always in the set. For byte ``x`` with state set ``S`` before it, let
``t[k]`` be true when ``x`` is in the class that ``step<k>`` selects, and let
``d`` be true when ``delimit`` is 1 and ``x`` is a delimiter. Then:

* the byte is a full match when q3 is in ``S``, ``t[3]`` is true and ``d``
  is false;
* if ``d`` is true, the state after the byte is {q0};
* otherwise the state after the byte holds q0, q1 if q0 is in ``S`` and
  ``t[0]``, q2 if q1 is in ``S`` and ``t[1]``, and q3 if q2 is in ``S`` and
  ``t[2]``.

The state before the operation's first byte is {q0} when ``continue`` is 0.
When ``continue`` is 1, it is the running state, which is the state after
the last byte of the most recent MATCH or FIND. STORE and CLASSIFY leave the
running state unchanged. A core reset sets the running state to {q0}.

With these rules, a full match at byte ``i`` means that bytes ``i-3`` to
``i`` satisfy steps 0 to 3 and none of them is a delimiter, where bytes
before the operation's first byte come from the running state.

5 Result beats
==============

Byte ``j`` of a result beat describes byte ``j`` of the beat that was read.
The layouts are given in the table below. Bits that the table does not name
are zero.

============  =============================================================
Kind          Byte ``j`` of the result beat
============  =============================================================
STORE         the byte as stored in the register
CLASSIFY      bit ``k`` (0 to 3): the byte is in class ``k``;
              bit 4: the byte equals the delimiter byte (whatever
              ``delimit`` is)
MATCH         bits 3:0: the state after the byte, bit ``k`` set when qk is
              in the set (bit 0 is always 1); bit 4: the byte is a full
              match
============  =============================================================

6 First-match index
===================

``match_index`` gives the first full match of the operation, in the order in
which its bytes are scanned. It is the byte address in the register,
``256 * beat + j``, in bits 10:0, with bits 15:11 zero. When the operation
has no full match, ``match_index`` is 16'hFFFF.

7 Class table loading
=====================

7.1 Ring chain
--------------

The ring is a chain of 17 bytes, ``chain[0]`` to ``chain[16]``. At a rising
edge of ``ring_clk`` with ``ring_shift`` high, ``chain[0]`` takes
``ring_in`` and every other byte takes the one before it. ``ring_out`` is
``chain[16]``. The master shifts in the 17 table bytes ``T0`` to ``T16`` in
that order, so that ``T0`` ends in ``chain[16]``. Their meaning is given in
the table below.

===============  ==============================
Byte             Table entry
===============  ==============================
``T(4k+2r)``     ``lo[k][r]``, k = 0..3, r = 0, 1
``T(4k+2r+1)``   ``hi[k][r]``
``T16``          delimiter byte
===============  ==============================

7.2 Update
----------

At a rising edge of ``ring_clk`` with ``ring_update`` high, the chain as it
stood before that edge is copied into a pending register, so that shifting
may go on at once. If ``ring_shift`` is high at the same edge, the chain
still shifts. A later ``ring_update`` replaces a pending table that has not
yet been sent. The ring side sends the pending table to the core domain by
a four-phase request and acknowledge handshake, and the core takes it into
its class table.

The core takes a new table only between operations. When a table is
waiting, the operation being executed finishes with the old table, no
further operation starts, and the new table is loaded once no beat is in
flight. Operations then go on. An operation therefore always uses one table
for all of its beats. ``issue_ready`` is not affected.

An operation accepted before a table update takes effect may use the old or
the new table, depending on whether it started before the update was seen.
An operation accepted 40 ``core_clk`` cycles plus 6 ``ring_clk`` cycles
after the ``ring_clk`` edge that samples a table's ``ring_update`` uses that
table or a later one, if from that edge on the ring domain was not reset,
``core_clk`` was kept to the limit of section 1 around every ring reset, and
either no beat was in flight or ``result_ready`` stayed high with no read
starved (section 9.3). Operations that read classes or the delimiter should
therefore not be issued during that window when the outcome matters.

After power-up the class table is undefined until the first ring update.

8 Resets
========

Each reset pin is synchronized in its own domain by two registers and
acts synchronously. A domain enters reset at the second edge of its clock
at which its reset pin is sampled low, and leaves it at the second edge at
which the pin is sampled high. The domains' resets may be applied alone or
together, in any order.

8.1 Core reset alone
--------------------

A core reset clears the operation queue, the pipeline, the running state,
the result queue and the first-match tracking. ``issue_ready``,
``result_valid`` and ``match_valid`` are low from the edge at which the core
enters reset, and load beats are dropped up to and including the edge at
which it leaves. Operations that were accepted and whose results have not
left are lost.

The register file is not cleared. A load accepted at one of the five edges
up to and including the one at which the core enters reset, or waiting in a
write buffer (section 9.2), may be lost, and each beat that it would have
written then holds either its old or its new data.

The table handshake (section 7.2) goes on during a core reset, and the core
takes every table that the ring side sends in that time. After the core
leaves reset, it asks the ring side to send its newest table again.
``issue_ready`` stays low until a table has been taken after the reset, so
the first operation accepted after a core reset uses the newest table that
the ring side holds, including one updated during the reset. The ring side
answers only while the ring domain is out of reset and ``ring_clk`` runs.
At power-up, until the ring domain's reset has acted, ``issue_ready`` may
rise with the table undefined (section 7.2).

8.2 Ring reset alone
--------------------

A ring reset clears the chain, the pending register and the ring side of the
handshake. It does not clear the table copy that the ring side holds for the
core, nor the core's class table, so a core reset later still returns the
last table that was sent. ``ring_out`` reads zero while the ring domain is
in reset and ``ring_shift`` and ``ring_update`` are ignored.

A table update under way when the ring reset starts is either completed
with the table that was sent or dropped. The core's table is never left
partly written.

9 Ordering rules
================

9.1 Loads and reads
-------------------

An operation reads each beat once, at a time that the unit chooses after
the operation is accepted. The outcome where a load and a read meet on one
register beat is given in the table below.

==========================================================  =================
Case                                                        Outcome
==========================================================  =================
load accepted before the operation is accepted              read returns it
load accepted after the operation's result beat for that    not seen
beat has left, or after its ``match_valid`` cycle
load accepted in between                                    order free: the
                                                            read returns the
                                                            old or the new
                                                            data, never a mix
==========================================================  =================

A read never returns a beat that mixes two loads, and a beat is never read
while it is half written.

9.2 Banks
---------

Each lane stores its slice of the register file in four single-port banks.
Beat ``b`` of register ``r`` is in bank ``(b + r) mod 4`` at word
``{r, b[2]}``. A load and a read that fall on the same bank in the same
cycle are served together by a two-entry write buffer in each lane: the read
goes ahead and the load waits in the buffer until its bank is free. A read
waits only when a load meets it on its bank while both buffer slots are
full, or when a load to the same beat has not yet been written. The bank
rules affect timing only, never the data that a read returns.

9.3 Throughput and latency
--------------------------

With ``result_ready`` high and no reset, the unit reads one beat per cycle
with no bubble between operations. A table update (section 7.2) leaves a
gap of 11 cycles between the two operations around it. A MATCH, CLASSIFY or
STORE accepted at edge 0 into an empty unit shows its first result beat with
``result_valid`` high after edge 10, and at most 12 cycles after acceptance
under a load stream.

A load stream that writes one bank in every cycle starves reads of that bank
until it stops. Other load streams slow a read only by the waits of section
9.2.
