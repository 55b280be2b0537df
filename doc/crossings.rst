.. ===========================================================================
.. crossings.rst -- clock domains, crossings and reset cases
.. ===========================================================================

========================================
String-Match Unit Clock-Domain Crossings
========================================

1 Clock domains
===============

The unit has two clock domains, which are asynchronous to each other. They
are listed in the table below.

=========  ============  =========  ==============  ===================================
Domain     Clock         Period     Reset pin       Contents
=========  ============  =========  ==============  ===================================
core       ``core_clk``  0.937 ns   ``core_rst_n``  operations, lanes, ``table_port``
ring       ``ring_clk``  10 ns      ``ring_rst_n``  chain, pending table, ``ring_port``
=========  ============  =========  ==============  ===================================

In mode ``shift`` both clocks run at 10 ns and the registers shift scan
data. The crossing structures below are the same in both modes; the timing
arguments of section 5 are for mode ``func``.

2 Crossing signals
==================

Every signal that crosses between the domains, or enters one from an
asynchronous pin, is listed in the table below with its scheme.

================  ===========  =======  =====  ==============  =======================
Signal            From         To       Width  Scheme          Receiver
================  ===========  =======  =====  ==============  =======================
``table_req``     ring         core     1      synchronizer    ``u_table.u_req_sync``
``table_ack``     core         ring     1      synchronizer    ``u_ring.u_ack_sync``
``copy_req``      core         ring     1      synchronizer    ``u_ring.u_copy_sync``
``shadow``        ring         core     136    qualified       ``u_table.class_table``
``core_rst_n``    pin (async)  core     1      reset           ``u_core_reset.u_sync``
``ring_rst_n``    pin (async)  ring     1      reset           ``u_ring_reset.u_sync``
================  ===========  =======  =====  ==============  =======================

Each synchronizer is a ``sync_cell`` of two registers. The capture enable
of ``class_table`` is formed from the output of ``u_table.u_req_sync``.

3 Table handshake
=================

3.1 Ring side
-------------

The ring side is idle when ``table_req`` and its synchronized acknowledge
are both low and the previous edge was not in reset. Its rules are given in
the table below, first match first.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition at a ``ring_clk`` edge
     - Action
   * - ring domain in reset
     - request, pending flag and chain cleared; shadow kept
   * - idle, pending table
     - shadow takes the pending table; request set; pending flag cleared
   * - idle, synchronized ``copy_req`` high
     - request set; shadow unchanged
   * - request high, acknowledge seen high
     - request cleared

A ``ring_update`` sets the pending flag at every edge outside reset, also at
the edge that sends the previous pending table, so the latest update is
never lost. The shadow is written only at the edge that raises the request.

3.2 Core side
-------------

The core side has a table waiting when the synchronized request is high and
``table_ack`` is low. The core takes a waiting table when ``table_take`` is
high or the core domain is in reset. Its rules are given in the table
below. Every row whose condition holds at an edge acts at that edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Condition at a ``core_clk`` edge
     - Action
   * - table taken
     - ``class_table`` takes the shadow and ``table_ack`` is set
   * - synchronized request low
     - ``table_ack`` cleared
   * - core domain in reset
     - ``copy_req`` and ``loaded`` cleared
   * - out of reset, table taken
     - ``copy_req`` cleared and ``loaded`` set
   * - out of reset, ``loaded`` low, no table taken
     - ``copy_req`` set

``table_take`` comes from the beat sequencer once no beat is in flight.
During a core reset the core takes every table that is sent, so the
handshake runs on to the ring side's newest table, but a table taken in the
reset does not set ``loaded``. ``copy_req`` is held low in the reset and
rises at the first edge after it unless a table is taken at that edge. The
idle ring side answers it with its newest table (section 3.1), and the core
takes that table and sets ``loaded``. ``table_valid`` is ``loaded`` outside
a core reset, and ``issue_ready`` waits for it. The first operation accepted
after a core reset therefore uses the newest table that the ring side holds.

``table_ack`` has no reset: it falls only when the request is seen low
(section 5.2). ``class_table`` has no reset.

3.3 Sequence
------------

A table update runs through the steps below.

1. The ring side is idle with a pending table. At one ``ring_clk`` edge the
   shadow takes the pending table and ``table_req`` rises.
2. Two or three ``core_clk`` edges later the synchronized request is high.
   At the first edge with ``table_take`` the core captures the shadow and
   raises ``table_ack``.
3. Two or three ``ring_clk`` edges later the ring side sees the acknowledge
   and lowers ``table_req``.
4. The core sees the request low and lowers ``table_ack``.
5. The ring side sees the acknowledge low and is idle again.

4 Safety of each crossing
=========================

4.1 Request, acknowledge and copy request
-----------------------------------------

``table_req``, ``table_ack`` and ``copy_req`` are levels, each driven
straight from a register of its own domain with no logic between that
register and the first ``sync_cell`` stage. Each level holds until the
other side has answered it through its own synchronizer: the request until
the acknowledge is seen, the acknowledge until the request is seen low, and
the copy request until a table is taken. So no level is missed, and a
metastable first stage only delays the answer by one receiving cycle. A
level cut short by a reset is covered in section 5.

4.2 Table data
--------------

``shadow`` is held data. The core captures it only while the synchronized
request is high and ``table_ack`` low. The shadow changes only at the edge
that raises the request, and only while the ring side is idle, which needs
the acknowledge of the previous update to have been seen low. The shadow
therefore changes together with the rising request and then holds until the
ring side is idle again, by which time the core has seen the request low
and no longer captures. The earliest capture comes two ``core_clk`` edges
after the request is first sampled.

The shadow paths into ``class_table`` need a maximum delay of one
``core_clk`` period in the constraints. With that bound every shadow bit
has settled for at least one ``core_clk`` period before the earliest
capture, and all 136 bits are taken at one edge from one table.

4.3 Reset pins
--------------

Each reset pin reaches only the first stage of the ``sync_cell`` in its
``reset_sync``. The synchronized reset is active high and acts
synchronously, as the String-Match Unit Interface Datasheet, section 8,
requires. A domain enters reset at the second edge at which its pin is
sampled low and leaves it at the second edge at which the pin is sampled
high. A pin pulse that is sampled low once still gives one full cycle of
reset, and one that is not sampled at all leaves the domain as it was.

Registers that have no reset (``shadow``, the pending table, ``class_table``
and ``table_ack``) take no part in the reset scheme. ``table_ack`` is
cleared by the handshake itself, two ``core_clk`` edges after the request is
sampled low; after power-up that follows from the ring reset.

5 Reset cases
=============

5.1 Ring reset
--------------

The cases of a ring reset are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Sequence
     - Outcome
   * - Request high, core has not taken the table
     - The reset clears the request. The core either takes the table at an
       edge where its synchronized request is still high, or sees the
       request low and takes nothing. The shadow cannot change before the
       second ``ring_clk`` edge outside reset, since the pending flag is
       cleared and a new ``ring_update`` is needed first.
     - Table completed or dropped, never partly written
   * - Core has acknowledged
     - ``table_ack`` stays high until the core sees the request low, and
       the ring side is not idle until the acknowledge is seen low. An
       acknowledge that the first synchronizer stage samples at the reset
       edge reaches the ring side at the second edge after it, so the ring
       side is not idle at the first. The handshake ends by its normal four
       phases.
     - Table completed
   * - ``ring_update`` or ``ring_shift`` during the reset
     - Ignored. ``ring_out`` reads zero while the domain is in reset.
     - No table sent
   * - Ring reset, then a core reset
     - The shadow is kept, and the copy request loads it again.
     - Core gets the last table sent

An acknowledge can be high at the reset edge in two ways. If the core
raised it before that edge, the first stage of ``u_ack_sync`` samples it
high there and ``ack_sync`` shows it from the second edge after the reset
until the first stage has sampled it low. The ring side is not idle at the
first edge after the reset, which would otherwise raise a new request that
this acknowledge would end. If the core takes the dropped request after the
reset edge, its synchronized request falls at most three ``core_clk``
edges after the reset edge, and an acknowledge raised at the last of them
falls at the next. That acknowledge is low again within four ``core_clk``
cycles (3.7 ns) of the reset edge, before the first edge after the reset
samples it. In both cases the ring side never takes the acknowledge for
the answer to a later request. This relies on the ``ring_clk`` period being
more than four ``core_clk`` periods, and on the limit of interface
datasheet section 1: ``core_clk`` runs from the ``ring_clk`` edge at which
``ring_rst_n`` is first sampled low until three ``ring_clk`` cycles later.
A ``core_clk`` stopped in those cycles can hold an acknowledge raised after
the reset edge high until the first edge after the reset samples it; the
ring side then counts itself idle at the second edge, sends a pending
table, and takes that acknowledge as the answer to it, so the table never
reaches the core.

The first edge after a reset cannot send a pending table, because the
reset clears the pending flag and an update sampled at that edge sets it
only from then on. Holding the ring side back at that edge therefore delays
no table update (interface datasheet, section 7.2), only the answer to a
copy request.

5.2 Core reset
--------------

The cases of a core reset are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Case
     - Sequence
     - Outcome
   * - Ring side idle
     - No table is taken in the reset. ``copy_req`` rises once the reset
       ends, the ring side raises the request with the shadow unchanged,
       and the core takes it. ``issue_ready`` stays low until then.
     - Core gets the last table sent
   * - Request high, core has not taken the table
     - The core takes the table in the reset, the handshake ends by its
       four phases, and the ring side answers the copy request after the
       reset with the same table. If the synchronized request rises only
       at the end of the reset, the core takes the table after the reset
       instead. That answers the copy request, which is low again before
       the ring side is next idle, so no second handshake starts.
     - Table completed
   * - Core has acknowledged
     - ``table_ack`` is not cleared. The ring side lowers the request, the
       core lowers the acknowledge, and the ring side, now idle, answers
       the copy request.
     - Table completed, then copied again
   * - ``ring_update`` during the reset
     - The ring side sends the table once it is idle, and the core takes it
       in the reset. Further updates in the reset follow in the same way.
       After the reset the copy request brings the newest table again.
     - Core gets the newest table
   * - Ring domain in reset too
     - The copy request rises once the core reset ends and stays high
       until the ring side is out of reset and answers it.
     - Core gets the last table sent

The acknowledge is kept through a core reset because clearing it breaks
the four phases. Take a core reset just after the core has acknowledged,
with a second table pending on the ring side. The ring side sees the first
acknowledge and lowers the request. If the reset has cleared the
acknowledge, the core, out of reset and still seeing the old request, takes
the same table again and raises a second acknowledge. The ring side has
meanwhile seen the acknowledge low, sent the pending table and raised the
request, and it takes the second acknowledge as the answer to it. The
request then falls before the core, busy with an operation, has taken the
table, and the pending table is lost. With the acknowledge kept, the core
does not take the same request twice.

5.3 Updates during a handshake
------------------------------

Updates while a handshake runs replace the pending table. The last one is
sent as soon as the ring side is idle again, and one that falls on the edge
that sends the previous table stays pending. A core reset does not hold up
these handshakes, because the core takes every table sent during the reset.
The copy request after the reset brings the newest table to the core again
(section 5.2).

6 Liveness
==========

No combination of resets leaves the handshake stuck. A ring reset forces the
request low, which makes the core lower its acknowledge, which makes the
ring side idle. A core reset leaves the handshake running. Once the reset
ends, the copy request is high until a table is taken, and the idle ring
side always answers it. The pending flag stays set until its table is
sent. Once both domains are out of reset and the beat sequencer takes a
waiting table, every update has reached the core within a bounded time,
provided ``core_clk`` keeps to the limit of interface datasheet section 1
around each ring reset (section 5.1).
