.. ===========================================================================
.. bench_coverage_build.rst -- bench failing only in the coverage build
.. ===========================================================================

=========================================
Bench Failure in the Line-Coverage Build
=========================================

The sign-off coverage check builds the bench with line coverage, and there
run ``+test=random +seed=1`` failed while the same run passed in the bench
and mutant checks:

.. code-block:: text

   ERROR coverage     1 of 2 items passed
     BENCH FAIL 3022.059 ns: CLASSIFY v11 first=3 count=0 continue=0
       steps=0130 delimit=0 (tag 412, accepted at edge 3201): with table
       version 7: result beat 0 (register beat 3): byte 0 is 00, expected 02

The failure did not depend on the random start state, and a coverage build
with the bench left uninstrumented passed, so the bench's own code behaved
differently under instrumentation. Without coverage, the simulator merged an
if/else whose branches called the same function and made the random draws
of the else branch's arguments on both paths. The two builds therefore ran
different stimulus from the first class table on.

The coverage build's stimulus exposed an error in the bench's table rule.
Table versions 6 and 7 were sent 10 ns apart while ``result_ready`` held
beats in flight, and a ring reset cleared version 7's request before the
core could take it. The datasheet allows this (an update waits for an empty
pipeline, and a ring reset may drop an update under way), but the bench
took version 7 as loaded once its window had passed.

The bench now makes every random draw in a statement of its own, runs its
falling-edge generators in a fixed order, and drops every table version not
known to be in use at a ring reset. Every check stays as strict. All ten
runs give identical logs in both builds, and random seeds 1 to 40 pass in
both. With the old rule put back, ``+test=random +seed=16`` fails the same
way.
