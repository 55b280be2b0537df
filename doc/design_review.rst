.. ===========================================================================
.. design_review.rst -- review findings and their coverage
.. ===========================================================================

=========================
Design Review of the Plan
=========================

1 Findings
==========

The plan was reviewed by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across the partition boundary,
the clock and reset plans, and the hazards of the load, read and table
paths. Every finding below was shown by a failing case, and the plan was
fixed before the RTL was written. No requirement was eased.

The table below lists each finding with its severity, the fix and the test
or run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A load accepted at edge a reached its bank at a+2, and a read command
       registered at a also reached the bank at a+2. The sequencer saw the
       load only after committing the read, so both hit one single-port
       bank on the load-and-compare workload.
     - serious
     - A second lane write register moves the write to a+3. The sequencer
       registers each load's tag at a and plans the macro edge a+3 together
       with the read it registers at a+1. Only the sequencer starts an SRAM
       access.
     - ``+test=offsets`` (load and read on one bank and one beat at offsets
       -3 to +3), the lane assertion that no bank sees a read and a write at
       one edge
   * - R2
     - With ``result_ready`` low for one cycle, a repeat read in the lane
       read the next beat, and the repeat fell on banks that loads were
       writing.
     - serious
     - No read is repeated in a lane. Beats whose edge-4 capture is blocked
       are cancelled and issued again by the sequencer through the bank
       check.
     - ``+test=backpressure`` (single-cycle, long and random stalls during
       a load stream, checked beat by beat)
   * - R3
     - A hold that froze the top one edge before the lanes made the running
       state skip one beat and apply the next twice, so a match straddling
       a beat boundary was lost.
     - serious
     - The sequencer takes the first copy of the hold. The lanes, the
       running state, the first-match tracking and the queue's write side
       take a copy registered one edge later.
     - ``+test=backpressure`` (a stall at each beat position of a MATCH
       that straddles a lane and a beat boundary)
   * - R4
     - ``result_ready`` reaching 2,048 output enables in its own cycle left
       about -100 ps with a clock gate at the slow corner.
     - serious
     - A small output queue whose writes use registered state only.
       ``result_ready`` reaches only the read pointer and the valid flags.
     - placed slow-corner timing report of the ``result_ready`` and read
       pointer paths in runs/
   * - R5
     - A toggle-flag crossing wiped the core table after an odd number of
       updates when the ring domain was reset alone, and a core reset
       sampled the shadow without a synchronized enable.
     - serious
     - A four-phase request and acknowledge handshake with a synchronizer
       each way. The shadow is stable while the handshake is busy. A core
       reset asks for a copy through a second request.
     - ``+test=resets``, the sign-off crossings check
   * - R6
     - With bank = beat[1:0], one-beat records loaded at beat 0 and read in
       register order all used bank 0 and waited behind the loads.
     - moderate
     - Bank = (beat + register) mod 4, word = {register, beat[2]}.
     - ``+test=records``
   * - R7
     - A bank select registered at edge 2 belonged to the next beat when
       the previous read was multiplexed at edge 4. The kit's macro models
       OR a write into the old word, so a reloaded register read back the
       OR of both loads.
     - minor
     - The bank select travels with its beat to edge 3. The project's macro
       model replaces the word and gives unknown data except in the cycle
       after a read.
     - every multi-beat run, the reload case of ``+test=offsets``
   * - R8
     - At the fast corner a lane result register clocked 30 ps early and a
       top register 30 ps late needed 90 ps of hold on each of 4,096 bus
       bits.
     - moderate
     - A lane's boundary registers and the top registers facing them are
       clocked within 10 ps of each other. Hold buffers are counted in the
       top's estimate.
     - flat timing across the hierarchy at the fast corner (met);
       ``make clock-skew`` (open: worst pair 49.2 ps on run T17 with the
       hand-off parasitics, 45.0 ps on the flow's own, listed in
       signoff/pending)
   * - R9
     - The carry budget left out lane-to-lane skew, clock OCV and scan-flop
       setup. The class operands ran 850 um from a table at the west end.
     - minor
     - Budgets recomputed with those terms. The core class table sits at
       the center of the south band.
     - placed slow-corner report of the carry path and class operands in
       runs/
   * - R10
     - A 16-bit lane summary, as planned, has 13 bits that no input can
       change: q0 is always active and every other state is entered only
       from the one below, so after three bytes the product's columns for
       q1 to q3 are zero. Synthesis removes those registers and leaves
       constant outputs on the hardened lane.
     - minor
     - The summary is the lane's end state (q1 to q3 after byte 31). The
       carry-in of lane i is the end state of lane i-1, lane 0 takes the
       running state, and the next running state is the end state of
       lane 7. The match function is unchanged.
     - ``+test=workload`` and ``+test=backpressure`` (matches across every
       lane boundary and across beats)

2 Second review
===============

A second reading of the plan gave the cases in the table below. Each held
for the plan as first written, and each was fixed in the specification
before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A hold that froze the first-match tracking kept ``match_valid``
       high, so the scalar pipeline, which has no ready signal, took one
       index many times.
     - serious
     - ``match_valid`` is set only at the edge at which the operation's
       last beat leaves the lanes, and cleared at every other edge.
     - ``+test=backpressure`` (exactly one ``match_valid`` cycle per MATCH
       and FIND under stalls at every beat position)
   * - S2
     - Loads to v0, v4, v8 and v12 against compares of v16 to v19 collided
       again at every new register, because the bank skew changes with the
       register: 8 beats in 9 cycles, 243 GB/s.
     - serious
     - A two-entry write buffer in each lane. On a collision the read goes
       ahead and the load waits in the buffer. A read waits only when the
       buffer is full or its beat has a load not yet written.
     - ``+test=collide`` (``FIGURE collide_beats_per_cycle``)
   * - S3
     - After a core reset, operations were accepted before the table copy
       had returned from the ring domain, and compared against no table.
     - serious
     - ``issue_ready`` stays low after a core reset until the copy is
       loaded, which also waits for the ring domain to leave reset.
     - ``+test=resets`` (issue in the first cycle after the reset)
   * - S4
     - A table update never took effect under back-to-back operations, or
       took effect in the middle of an operation whose beats waited on a
       bank.
     - serious
     - With an update waiting, the current operation finishes, no new one
       starts, the pipeline drains, the table is loaded and operations go
       on.
     - ``+test=ring`` (every operation matches one table; the update is
       not starved)
   * - S5
     - An update held behind a busy handshake copied the chain after the
       master had already shifted on.
     - moderate
     - ``ring_update`` copies the chain into a pending register, which
       moves to the shadow when the handshake is idle. The latest update
       wins.
     - ``+test=ring`` (update held while the chain shifts on)
   * - S6
     - A ring reset cleared the shadow, so a later core reset loaded a
       cleared table, and a ring reset during an update could let the core
       capture a changing shadow.
     - serious
     - A ring reset clears the chain, the pending register and the
       handshake, not the shadow. One ring load is required after
       power-up.
     - ``+test=resets`` (ring reset, then core reset, table kept)

3 Later findings
================

The RTL and layout work gave the findings in the table below, each with a
failing case from a bench run or a timing report. Each changed the plan or
the RTL as stated.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The class table drove each lane's 512 range compares straight from
       the top, 450 um away: the lane's synthesis estimate met by a few ps
       and its pessimistic report missed by about 200 ps.
     - moderate
     - Each lane registers the table at its pins. The table changes only
       with no beat in flight, so the register adds no latency.
     - lane sign-off slack; class_table budget of 570 ps in the budget
       sheet
   * - L2
     - A ring update made during a core reset was sent after the old
       shadow that the core's copy request had already fetched, so the
       first operations after the reset used a stale table.
     - serious
     - The copy request rises only once the core is out of reset, so a
       pending update goes first (completed by L6).
     - ``+test=resets`` (ring update during the core reset)
   * - L3
     - Clearing the core's acknowledge in a core reset let a second capture
       of one request acknowledge the ring side's next request, and that
       table was lost (11 of 12 seeds of the crossing bench).
     - serious
     - The acknowledge has no reset and falls only when the request is
       seen low.
     - the crossing bench, ``+test=resets``, ``+test=ring``
   * - L4
     - ``load_valid`` enabling the load register's eight slice clock gates
       across 900 um missed its 470 ps budget by 27.7 ps at the slow corner
       on the resized lane.
     - moderate
     - The load register takes every edge, with no clock gate, as the
       lanes' write registers already do.
     - top sign-off slack, run T17
   * - L5
     - ``issue_ready``, ``result_valid`` and ``match_valid`` were registers
       cleared by the synchronous core reset, so they fell one edge after
       the domain entered reset, and a STORE offered then was accepted at
       the edge that cleared the queue and lost.
     - serious
     - Each of the three ports is its register ANDed with the synchronized
       reset, low from the entry edge on.
     - top development bench, phases ``reset_entry`` and
       ``reset_entry_match``
   * - L6
     - A table request raised before or during a core reset waited through
       it with the older shadow, so the first operations after the reset
       used a table that a later ring update had replaced (two updates in
       one reset: the first was used).
     - serious
     - The core also takes a waiting table in a core reset, without setting
       ``loaded``, and the copy request after the reset brings the newest
       table again (completes L2).
     - top development bench, phase ``reset_tables``; the crossing bench
   * - L7
     - In mode shift the kit's clock-gate cells stop the clock in OpenSTA,
       so the project's OpenSTA sessions left every register behind a gate
       untimed (the hold census: 1,137 chains without a hold path).
     - moderate
     - Every project STA session reads library copies without the
       condition and fails on a register that it leaves untimed.
     - ``make flat-timing``, ``make hold-census``,
       ``make lane-hold-budgets`` (runs/reset_and_banks.rst)
   * - L8
     - The banks' 10% derate acted on their delay arcs only, so the timing
       checks stood at the typical view's 50 ps of setup and hold at every
       corner.
     - moderate
     - The lane's constraints raise both checks by 10% (``-cell_check``), to
       55 ps.
     - lane sign-off slack, run L21
   * - L9
     - After a ring reset sampled at one edge, an acknowledge held only in
       the first synchronizer stage at the reset edge reached the ring side
       one edge after it counted itself idle. The ring side took it for the
       answer to its next request, and a table update sent that way was
       dropped before the core had taken it.
     - serious
     - The ring side is not idle at the first edge after a ring reset.
     - the crossing bench, case ``short_ring_reset``
       (runs/ring_reset.rst)

4 Release 1.1 review
====================

The clock distribution of release 1.1 (doc/plan.rst section 9) was reviewed
against the requirements and the plan before the first script, by working
cases through it. The table below lists the findings. K2 and K4 were
rejected with the reasons given.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - With the top registers about 360 ps earlier than on run T17, a core
       tree still balanced to release 1.0 clocks the unit ahead of its
       neighbours, so ``result_data`` and ``match_index`` change earlier
       and take that from the neighbours' hold margin.
     - serious
     - The latency is an interface change. The hand-off timing views carry
       the new insertion at the clock pin, and the integration notes give
       it beside release 1.0's. Port budgets stay referenced to the mean
       register arrival.
     - ``make handoff-sta`` on the release build; doc/integration.rst
       section 4 (both releases, three corners)
   * - K2
     - Halving the hold cells was said to raise the top's SLVT share from
       22.1% to 28.1%.
     - rejected
     - No fix: the share was 6.1% on run T17, and fewer hold cells move it
       by under two points. It is measured on every layout.
     - ``check_vt_share.py`` in ``make signoff`` (run T23)
   * - K3
     - Assigned to the nearest tap, a queue pointer and its successor
       12 um apart meet only at the root, with about 47 ps of setup and
       26 ps of hold pessimism, and the strip's centre registers reach no
       tap.
     - moderate
     - A centre branch from the root clocks the queue, sequencer, class
       table and synchronizers, and through a riser over the centre
       channel the strip's centre registers. Registers join a branch by
       module and slice.
     - ``make clock-skew`` by branch (centre 494.4 ps, 492.5 to 496.7, run
       T23); top sign-off slack
   * - K4
     - A scan step from a ring register to a core register would be
       untimed in mode ``shift``.
     - rejected
     - No fix: the ring domain has its own chain (port 48) and no chain
       mixes the clocks, as before.
     - the top's scan-chain log (FLW 927), ``make scan-top``
   * - K5
     - About 170 um of M7 gives the riser 15 to 35 ps, far from the lane's
       268 ps, and a strip tree spans 60 um at most.
     - minor
     - Balance cells ahead of each head make up the rest, counted in the
       top's cells; never at a leaf.
     - ``make clock-skew`` by branch; balance-cell counts in the route log
       (FLW 957, run T23)
   * - K6
     - A scan step from slice 3 to slice 4 meets at the root, with about
       26 ps of hold pessimism at the fast corner.
     - minor
     - Each core chain runs through one branch, and in a strip slice
       through one result-queue entry, before the next; 10 changes of
       branch in 23 chains.
     - shift-mode hold of the top's sign-off, ``make scan-top`` (run T23)

5 Release 1.2 review
====================

The 1.133 GHz grade (doc/plan.rst section 13) was reviewed against the
requirements, the grade's plan and its limits before
the first script, by working cases through them. The table below lists the
findings and where each is covered; G6 needed no change, for the reason
given.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The centre branch runs 30 ps early at the fast corner on run T23.
       Buffers are about 2.3 times faster there, so balance cells that
       close 30 ps at the fast corner add 60 to 78 ps at the slow one: the
       centre's port registers move out to +65 ps of the mean arrival
       (limit 30 ps), and the worst top path goes negative.
     - serious
     - Balance cells are no setup means: the branches stay balanced at the
       slow corner, as in release 1.1, and no cell is added for the fast
       corner. R8 at the fast corner is measured again and stays open.
     - ``make clock-skew`` at all three corners and the port registers at
       every corner on the new layout (runs/grade_1133.rst section 5)
   * - G2
     - A sequencer register copied for lane 7 but left in ``u_sequencer``
       goes to the centre branch by module, 430 um from its loads, and its
       path to slice 7 still parts at the root; synthesis also merges equal
       registers unless they are kept.
     - serious
     - A copy is instantiated in its slice's hierarchy and kept, so that it
       joins that slice's branch, and the path into it is budgeted. No
       copy was needed: the means before it closed the grade.
     - runs/grade_1133.rst sections 2 and 4: the failing classes at 882 ps
       and the means that closed them
   * - G3
     - With the means used up, flat timing at 0.882 ns could stay negative;
       signed off as one, both grades would then fail, and the main grade
       would ship on a layout changed for nothing.
     - serious
     - The faster grade has configurations and a make target of its own
       (``signoff/*_1133.toml``, ``make signoff-1133``). The new layout
       replaces release 1.1's only if it meets every 1.067 GHz figure;
       a grade figure that three attempts miss stays open for that grade.
     - runs/release_1_2.rst: both grades' verdicts and the layout chosen
   * - G4
     - The static drop and power at the faster grade taken with 2.5 mW a
       bank and a workload run at 0.937 ns give the slower grade's figures.
     - moderate
     - The grade's lane limits give 2.66 mW a bank; the grade's design
       description (``designs/*_1133.json``, generated) sets the period at
       which the workload runs to 0.882 ns.
     - the grade's power and ir checks, with ``workload_ns`` from the run
       at 0.882 ns (runs/release_1_2.rst)
   * - G5
     - The reset and synchronizer ``set_max_delay 937`` bounds are 1.06
       periods at 0.882 ns, so their written reason is false there.
     - moderate
     - Every bound written as one core period takes the grade's period:
       the constraints of both grades are written from one source
       (``constraints/source``, ``constraints/grades.toml``,
       ``scripts/gen_constraints.py``).
     - the grade's exceptions check in its sign-off; ``make
       constraints-check`` in CI, with a fault case
   * - G6
     - In mode ``func`` the top's catch-all port entry holds ``scan_out``
       to 485 ps in the faster grade, which leaves about 10 ps in the
       lane's chain-end budget.
     - minor
     - No change to the limits, which apply the catch-all in both grades.
       The chain ends stand at their ports, and the lane's ``scan_out``
       budget is derived again at 0.882 ns from the flat path (680 ps,
       143 ps of margin in all on release 1.1's layouts).
     - doc/budgets.rst section 7; the grade's sign-off slack on the scan
       outputs
   * - G7
     - The lead of a lane's boundary registers (17 ps) and the branch aims
       were read from run L7's view; a lane built again at 0.882 ns has
       another tree.
     - minor
     - The lane stays run L7, which meets the faster grade as built (run
       L9, the lane built at 0.882 ns, was no better), so the constants
       hold; a new lane would have them measured again from its view.
     - runs/grade_1133.rst sections 2 and 3; the branch insertion of the
       new layout
   * - G8
     - The carry path parts at the root under the release 1.1 structure,
       so its clock OCV is about 50 ps, and the ``result_data`` port path
       pays about 49 ps; planned slack at 0.882 ns falls to about +39 ps
       and +27 ps.
     - minor
     - The lane budgets of the grade are derived from the flat boundary
       paths, which carry the clock OCV of the structure as built.
     - doc/budgets.rst section 7 against the first slow-corner paths at
       0.882 ns (runs/grade_1133.rst section 2)

6 Release 1.3 review
====================

The hold-buffer recovery (doc/plan.rst section 14) was checked against the
requirements, the rest of the plan and both grades' limits before the first
script, by working cases through it. The table below lists the findings
and where each is covered.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``class_table`` is launched on the centre branch, which parts from
       the lane's clock at the root, so flat hold derates about 940 ps of
       unshared clock path at the slow corner (47 ps) where the lane's own
       check derates its 268 ps (13.4 ps). A budget of clock to output and
       wire less the boundary skew is up to 34 ps too kind, and the top's
       repair would put the buffers back on up to 3,136 nets.
     - serious
     - Each lane input group's budget is the difference of flat and
       lane-alone hold slack at the pin, both without the lane's own hold
       buffers and with clock pessimism removal from the parting point,
       less the top's routed hold margin; the least over lanes, corners,
       modes, grades and the tops it was derived on, and only where
       positive. ``class_table`` keeps 0.
     - doc/budgets.rst section 8; ``make lane-hold-budgets`` on the final
       build; flat hold at every corner in both modes; the census of both
       levels against the baseline (runs/release_1_3.rst)
   * - H2
     - "Twice the fast delay" admits an ``HB4xp67`` on a path with 67.6 ps
       of slack, which ends at -2.5 ps with the late derate; and a path at
       +65 ps at 0.937 ns that takes an ``HB3xp67`` ends at -43 ps in the
       faster grade.
     - moderate
     - A delay cell goes only where the setup slack at the slow corner
       stays 55 ps clear after it, the difference of the grades' periods,
       in every hold repair that may take one (after the tree, on the
       global routes, on the extraction).
     - setup at the slow corner of both grades, flat and at each level;
       the delay cells by setup slack band in flat timing
       (runs/release_1_3.rst)
   * - H3
     - No SLVT cell is removed while the unit falls from 195,465 cells to
       about 179,000, so the SLVT share rises by about 9% of its value;
       the lane loses about 120 um2 of hold buffers on its frozen outline,
       and its utilization falls below the 54% at which it was sized.
     - moderate
     - Both moves are stated and accepted. The SLVT count may not rise:
       the routed top's scripted stage returns SLVT cells with slack to
       spare to LVT before the faster grade's swaps. The share stays
       within 10% and the 28% limit; the lane's utilization is recorded.
     - the SLVT check of both levels and the floorplan check's
       utilization, in the run table against release 1.2
