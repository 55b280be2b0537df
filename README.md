# Merlot-VSU string-match unit

The string-match unit (`string_match_unit`) is the vector string-match unit of
a server core's vector cluster, on ASAP7 at 1.067 GHz (SS, 0.63 V, 100 C). It
holds 32 vector registers of 16,384 bits in 32 `fakeram7_64x256` macros and
runs STORE, CLASSIFY, MATCH and FIND operations on one 256-byte beat per
cycle (273 GB/s), across eight hardened `match_lane` partitions in one row
under the top's result and load strip. Each lane compares its 32 bytes
against four two-range character classes, advances a four-step pattern state
with a delimiter reset, and finds its first full match; the top carries the
state across lanes and beats and returns the first-match index.

![Routed top level](doc/images/string_match_unit.png)

![Clock distribution of the top: trunk along the south band, lane taps and risers](doc/images/string_match_unit_clock.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports,
operations, result layouts, ordering rules) and [doc/plan.rst](doc/plan.rst)
(pipeline, floorplan, clocks, power, test). The review findings are in
[doc/design_review.rst](doc/design_review.rst), the port budgets in
[doc/budgets.rst](doc/budgets.rst), the clock-domain crossings in
[doc/crossings.rst](doc/crossings.rst), and the runs in [runs/](runs/).

## Status

**Release 1.2 (commit d7f8d93) stays the released set.** The working
build is lane run L21 and top run T45, built at commit 6862b41; the lane
built again under the constraints of commit 9451706 gives the same routed
DEF and views. The figures below come from that build at commit 9451706, whose
sign-off runs and checks are recorded in `runs/ring_reset.rst`. Its RTL carries three repairs,
each with a directed test that fails on the RTL before it
(`doc/design_review.rst`, L5, L6 and L9):

- `issue_ready`, `result_valid` and `match_valid` are low from the edge at
  which the core enters reset, so no transfer takes place at the next
  edge, which clears the queues (interface datasheet, section 8.1);
- the core takes class tables during a core reset, so the first operation
  after it uses the newest table that the ring side holds (section 7.2;
  `doc/crossings.rst`, section 5.2);
- the ring side is not idle at the first `ring_clk` edge after a ring
  reset, so an acknowledge that was still in its synchronizer at the reset
  edge can no longer end a later request and lose a table update
  (`doc/crossings.rst`, section 5.1; crossing bench case
  `short_ring_reset`, which fails on commit c54a328 in seeds 1 to 4).

**Both levels read SIGNOFF PASS at both grades on this build**, in whole
runs of the sign-off command with the locked unit bench: the lane 30
checks at 0.937 ns and at 0.882 ns, the top 31 at each grade with
`--record`. The unit bench, its runs on both netlists, coverage (100% of
lines and branches) and the mutant check (30 of 30 and 20 of 20 at the
top, 30 of 30 and 19 of 20 at the lane) pass at both levels. The lane's
sign-off ran again at both grades after its `carry_in` hold budget went
from 74 to 66 ps (SIGNOFF PASS again, 30 checks at each grade). The unit is still not signed off in full,
for the two items of the plan in `signoff/pending`: design review R8 and
the clock trunk's 200 ps (below). Every other project check passes:
flat timing at both grades, the hold census, the lane's hold budgets,
the four-state reset check, scan shift through every chain, the crossing
bench, floorplan, SLVT share, channels and the hand-off set timed on its
own (24 slacks within 0.2 ps of the sign-off runs at each grade);
`make clock-skew` fails on R8 alone. CI (`.ci/run` with an empty HOME,
in a clean clone of commit 9451706) passed 11 of 11 steps in 27 minutes,
and in a clean clone of commit 3dbf40d, with the development bench's step
added, 12 of 12 in 15 minutes.

The table below gives this build beside runs L21 and T44, the previous
working build, and release 1.2 (slow corner for setup, fast for hold, TT
for power). Figures marked (est.) rest on the SRAMs' typical-only view,
derated 10% with its checks raised 10% (`doc/plan.rst` section 9), and are
estimates.

| Figure | Runs L21 / T45, 0.937 ns | 0.882 ns | Runs L21 / T44 (0.937 / 0.882 ns) | Release 1.2 (0.937 / 0.882 ns) |
|---|---|---|---|---|
| Sign-off verdict, lane / top | PASS (30) / PASS (31) | PASS (30) / PASS (31) | OPEN / OPEN (locked bench) | PASS / PASS |
| Lane sign-off setup / hold (est.) | +34.9 / +7.3 ps | +32.6 / +7.3 ps | same lane | +50.0 / +4.9 ps; +20.0 / +4.9 ps |
| Top sign-off setup / hold, both modes | +47.6 / +6.9 ps | +19.6 / +6.9 ps | +58.5 / +6.8 ps; +17.3 / +6.8 ps | +50.3 / +6.5 ps; +12.3 / +6.5 ps |
| Flat setup / hold across the hierarchy, both modes (est.) | +40.5 / +7.0 ps | +15.5 / +7.0 ps | +38.3 / +6.6 ps; +10.3 / +6.6 ps | +27.8 / +5.5 ps; +1.6 / +5.5 ps |
| Hand-off set timed on its own | 24 slacks within 0.2 ps, PASS | 24 slacks within 0.2 ps, PASS | within 0.1 ps, failed on the OPEN verdicts | within 1.3 / 1.1 ps |
| Unit bench coverage, lines / branches | 100% / 100% | 100% / 100% | not measured | 100% / 100% |
| Mutants caught, top (all / control) | 30 of 30 / 20 of 20 | same | not judged | met both bars |
| Power, workload at TT (est.) | 254.6 mW (lane 30.11 mW) | 269.4 mW (lane 31.88 mW) | 254.2 mW; 269.0 mW | 257.3 mW; 272.2 mW |
| Static drop, lane / top (est.) | 0.47% / 1.09% | 0.50% / 1.15% | 0.47% / 1.09%; 0.50% / 1.15% | 0.40% / 1.10%; 0.42% / 1.16% |
| Hold cells, top plus eight lanes | 8,231 (top 4,335, lane 487 each) | same layout | 8,253 (4,357, 487 each) | 26,409 (9,169, 2,155 each) |
| SLVT cells, top / lane | 781 (2.1%) / 3 (0.0%) | same layout | 207 (0.6%) / 3 | 2,589 (6.3%) / 15 (0.1%) |
| Cell area, lane / top | 2,293.7 / 6,500.7 um2 | same layout | 2,293.7 / 6,478.5 um2 | 2,437 / 6,876 um2 |
| Placed cells, top / lane | 36,731 / 14,980, 156,571 in all, and 32 SRAMs | same layout | 36,387 / 14,980 | 195,465 in all |
| Lane utilization on its frozen outline | 52.7% | same | 52.7% | 53.6% |
| Port registers against the mean, slow / typ / fast | 26.3 / 24.4 / 26.5 ps | same clock network | 13.1 / 12.9 / 23.9 ps | 20.7 / 16.5 / 26.3 ps |
| Worst lane boundary pair (R8), slow / typ / fast | 30.5 / 38.6 / 51.6 ps (open) | same | 28.1 / 29.2 / 42.5 ps | 34.9 / 42.0 / 53.9 ps |
| Root to a lane's clock pin (plan: 200 ps) | 225 to 235 ps (open) | same | 226 to 231 ps | 226 to 235 ps |

The top was synthesized and laid out again for the one new register, and
no ECO script was written for it. Its worst setup path is the same as on
run T44 (`result_ready` to a slice read select), 10.9 ps shorter at
0.937 ns and 2.3 ps longer at 0.882 ns. The new placement brought the
port registers of the strip further from the mean and widened the R8
pairs by 2 to 9 ps; its Vt stage left 781 SLVT cells where run T44 had
207, and the cause was not traced. The lane's `carry_in` pins got 7.9 ps
less hold slack from the new top, which set their budget to 66 ps
(`doc/budgets.rst` section 8).

The release 1.3 candidate (lane run L20, top run T43, flow at commit
d4a4fab) read SIGNOFF PASS at both levels and both grades, with
`--record` and `--release` (`runs/release_1_3.rst`), but its RTL has the
three faults above and it is not released. Its means, which the working
build keeps: delay cells (`HB1xp67` to `HB4xp67`, RVT) freed for the hold
repair alone under a 55 ps setup margin; the lane's hold repaired once, on
the extraction after the detailed route, and its setup repaired at both
grades' constraints; the lane's scan chains ordered along its built tree;
the lane's input hold budgets derived from the boundary as built
(`doc/budgets.rst` section 8); SLVT cells with slack to spare returned to
LVT by the top's Vt stage; and a last scripted timing ECO on the routed
top that reads the hand-off parasitics, since the router's own extraction
reads the strip's clock risers 10 to 15 ps early
(`runs/hold_recovery.rst` section 8). The top's `load_data` hold cells
remain: each bit needs about 55 ps at the fast corner against the
specification's 0 ps minimum input delay, two delay cells.

Release 1.2 is commit d7f8d93; release 1.1 is commit 137d6e8 and release
1.0 commit 4c9e96a ([doc/release.rst](doc/release.rst) says what each
holds and how to rebuild it). Release 1.2 signs off one layout at two
speed grades: the requirements' 1.067 GHz (0.937 ns), the unit's main
grade, and 1.133 GHz (0.882 ns) for cores paired with the DDR5-6800
fabric (doc/plan.rst section 13). Its layouts are lane run L7 and top run
T26, which is release 1.1's run T23 with 21 cells of logic swapped to SLVT
by a scripted stage after the detailed route. The figures below come from
the release build of commit d7f8d93 in a clean clone (runs/release_1_2.rst)
and from the runs named in each row (`runs/grade_1133.rst`,
`runs/README.rst`). Release 1.2's RTL has the three faults that commits
76b7123 and 6862b41 repair.

**Both levels have SIGNOFF PASS at both grades**, in the whole runs of the
release build: at 0.937 ns the lane 30 checks and the top 32 (with the
eight lanes as hardened macros, lock, die-area goals and record included),
and at 0.882 ns the same under the grade's configurations
(`signoff/*_1133.toml`, `make signoff-1133`). With the sign-off
command's release bars (`--release`) both grades read SIGNOFF PASS at the
lane (30 checks) and the top (32 checks). The hand-off
set, which carries both grades' constraints, stands on its own: timed in
OpenSTA from the set alone, its worst slacks lie within 1.3 ps of the
sign-off runs at each grade (`make handoff-sta`).

**The unit is not signed off in full, for two items of the plan**
(`signoff/pending`), in both grades, since release 1.2 keeps release 1.1's
clock network. A lane's boundary registers and the top registers facing
them should be within 10 ps (design review R8): the worst pair is 34.9 ps
at the slow corner, 42.0 ps typical and 53.9 ps fast, and
`make clock-skew` fails on it. The clock trunk should reach the lane pins
within 200 ps: it takes 226 to 235 ps at the slow corner after three
routed trunks. Every other project check passes at both grades: the
four-state reset check, scan shift through all 72 chains, flat timing
across the hierarchy (setup +27.8 ps at 0.937 ns and +1.6 ps at 0.882 ns,
hold +5.5 ps), port registers within 26.3 ps of the mean arrival,
floorplan, utilization, SLVT share and channels.

The table below gives the two grades on the release 1.2 layouts, with
release 1.1 where release 1.2 moved a figure (slow corner for setup,
fast for hold, TT for power).

| Figure | 1.067 GHz (0.937 ns), main grade | 1.133 GHz (0.882 ns) | Release 1.1 |
|---|---|---|---|
| Lane sign-off setup / hold | +50.0 / +4.9 ps, SIGNOFF PASS | +20.0 / +4.9 ps, SIGNOFF PASS | at 0.882 ns: +32.9 ps with first budgets |
| Top sign-off setup / hold, both modes | +50.3 / +6.5 ps, SIGNOFF PASS | +12.3 / +6.5 ps, SIGNOFF PASS | at 0.882 ns: -1.3 ps, one endpoint |
| Flat setup / hold across the hierarchy, both modes | +27.8 / +5.5 ps | +1.6 / +5.5 ps | at 0.882 ns: -1.5 ps |
| Throughput | 273.2 GB/s at 1.000 beat per cycle | 290.2 GB/s | 273.2 GB/s |
| Static drop, lane / top | 0.40% / 1.10% | 0.42% / 1.16% (2.66 mW a bank) | 0.40% / 1.10% |
| SLVT share, lane / top | 0.1% / 6.3% | same layout | 0.1% / 6.2% |
| Power, workload at TT | 257.3 mW | 272.2 mW | 257.3 mW |
| Hold cells at the top; mean insertion, slow | 9,169; 489.0 ps | same layout | 9,169; 489.0 ps |
| Worst lane boundary pair (R8), slow / typ / fast | 34.9 / 42.0 / 53.9 ps (open) | same clock network | same |
| Root to a lane's clock pin (plan: 200 ps) | 226 to 235 ps (open) | same | same |
| Placed standard cells with taps | 195,465 and 32 SRAMs | same layout | 195,465 |

Release 1.2 closes the faster grade on release 1.1's layout: timed at
0.882 ns unchanged, the top missed by 1.3 ps on one path (the sequencer's
tag to the clock gates of strip slice 7), and a scripted stage after the
detailed route swaps the 21 cells of logic on the paths below 5 ps to
their SLVT twins (`flow/string_match_unit/eco_grade.tcl`). Both levels
were first built again to 0.882 ns: the lane (run L9) gained nothing on
run L7, and the top (runs T24 and T25) met setup at 0.882 ns but missed
hold, and run T25 put the port registers 30.6 ps from the mean at the fast
corner, so neither was kept (`runs/grade_1133.rst`). The lane's port budgets of the grade
are derived from the flat boundary paths (`doc/budgets.rst` section 7),
and both grades' constraints come from one source (`make constraints`).

Release 1.1 redesigned the top's clock distribution from the floorplan
(`doc/plan.rst` section 9) on the frozen RTL. The table below gives what
it moved, at the slow corner unless stated.

| Figure | Release 1.0 (run T17) | Release 1.1 (run T23) | Plan |
|---|---|---|---|
| Root to a lane's clock pin | 577 ps | 226 to 235 ps (open) | at most 200 ps |
| Top registers' insertion, mean | 856.6 ps | 489.0 ps | at most 500 ps |
| Hold cells at the top | 24,215 | 9,169 | at most 12,107 |
| Worst lane boundary pair, slow / typical / fast | 49.2 / 34.6 / 27.5 ps | 34.9 / 42.0 / 53.9 ps (open); 247 to 380 of a lane's pins over 10 ps, slow | 10 ps |
| Worst setup path | +15.3 ps, `ld_bank` to lane 7 | +50.3 ps, `result_ready` to a slice 7 read select; the worst register path, sequencer to a slice 7 gate, +53.7 ps, its clock paths parting at the root `cdist_root` | met |
| Power, workload at TT | 257.4 mW | 257.3 mW | recorded |
| Placed standard cells with taps | 210,780 | 195,465 | about 210,000, recorded |

The hold cells left are almost all (9,130) on the `load_data` inputs: a
port path is timed from the reference register's early arrival to the
capture register's late one, so with 5% derates it pays a tenth of the
insertion at the fast corner, 31 ps on run T23 against 52 ps on run T17
(`runs/top_clock.rst`, section 4). The unit's clock latency is part of its
interface and fell by about 360 ps; `doc/integration.rst` section 4 gives
both releases' insertion at each corner for balancing the core's tree.

- Closed after runs L21 and T45, in the benches alone: the beat
  sequencer's same-beat load check. A one-line fault that makes reads wait
  on loads to the other beats of their register passed every run of the
  locked unit bench; phase `other_banks` of the development bench holds an
  operation under such loads to 10 cycles and fails on it, in CI
  (`make top-dev-bench`, `runs/top_mutants.rst`). The RTL is unchanged.
- Closed on runs L21 and T45: the three repairs of the RTL above, each
  with its directed test (the crossing bench now in CI); the locked unit
  bench, its netlist runs, coverage and mutants at both levels and
  grades; SIGNOFF PASS at both levels and grades; the lane's `carry_in`
  hold budget taken to what run T45's flat paths give.
- Closed in release 1.2: the 1.133 GHz grade on the same layout, both
  levels SIGNOFF PASS in whole runs under the grade's own configurations
  and locked limits, flat timing at 0.882 ns in both modes, the grade's
  static drop at 2.66 mW a bank, throughput 290.2 GB/s; both grades'
  constraints from one source, every one-period bound from the grade;
  the lane's budgets of the grade derived from the boundary paths as
  built; the grade's constraints in the hand-off set, timed on their own;
  CI's early sign-off at both grades; the clock groups script takes the
  strip's slices from the lane count; review findings G1 to G8
  (`doc/design_review.rst` section 5).
- Closed before: the specification, reference model and RTL of both levels
  (frozen, `doc/plan.rst` section 12); the self-checking bench (ten runs,
  1.000 beats per cycle, latency 10 cycles) with coverage and both mutant
  bars; both levels routed to GDS at 0.937 ns on the rebanked
  `fakeram7_64x256` memories; whole sign-off runs of both levels ending in
  SIGNOFF PASS, DRC and LVS included; the top's clock distribution of
  release 1.1: a fixed trunk, lane taps, risers and branch heads placed by
  query, registers assigned to branches by module and slice, balance cells
  set on the extracted routes, scan chains ordered by branch
  (`runs/top_clock.rst`, `doc/design_review.rst` K1 to K6); one set of lane
  timing views, written with the vias' resistance, read by the top's
  layout, sign-off, flat timing and the hand-off; the hand-off set
  (`make handoff`: GDS, LEF, Liberty per corner carrying the new clock
  insertion, netlist, parasitics with the vias' resistance, constraints of
  both modes with every reference register named, for both levels), with
  the lane's abstract and timing views and the north pin order committed
  under `views/` and compared with a fresh build by the top's sign-off;
  integration notes in `doc/integration.rst`; the lane's own bench at its
  ports (`make lane-unit`, in CI), which kills four of the five lane
  mutants that the unit's bench cannot reach (8, 93, 102 and 103) and is
  counted by the lane's sign-off mutant check, leaving mutant 104 the only
  survivor (`runs/lane_mutants.rst`). A sign-off run with `--release`
  counts the unit's bench alone (29 of 30 and 16 of 20, with all five
  surviving).
- Open: design review R8 and the trunk's 200 ps, as above. R8 has had four
  approaches: a skew bound on the top's tree, delay cells ahead of the lane
  clocks, a skew bound on the lane's own tree (run L8), and the
  distribution of release 1.1. A lane's boundary registers spread over
  24 ps (30 ps fast) by themselves and the branches are balanced at the
  slow corner only. The trunk's five stages take 30 to 40 ps each, and the
  router lays it at the default width (`runs/top_clock.rst`, section 5).
- Not run on runs L21 and T45: sign-off with `--release`, and a whole
  sign-off in a clean clone; release 1.3 is not cut.
- Noticed and left alone with the development bench's phase
  `other_banks`: the ordering table of the interface datasheet (section
  9.1) names no row for a load accepted at the same edge as the operation
  that reads its beat; the unit bench takes it as order free, the plan
  (section 3.3) has the read wait for the load; the sign-off mutant check
  does not run the development bench.
- Noticed and left alone on runs L21 and T45: the interface datasheet's
  latency of at most 12 cycles under a load stream (section 9.3) was seen
  at 12 to 17 cycles, in a scratch bench outside the project's benches,
  when loads fall on the first beat that an operation reads;
  `make lane-hold-budgets` proposes raising the `command`, `hold`, `rst`
  and `wr_data` minimums to 3, 49, 18 and 16 ps, and they stay at 0, 30, 0
  and 15; the lane's hold cells rose from 281 (run L20) to 487 for a
  reason not traced; the top's Vt stage left 781 SLVT cells on run T45
  against 207 on run T44, not traced; the crossing bench's case
  `short_ring_reset` brings the update 92 to 94 ns after it where the copy
  request's handshake runs first, 3.5 ns inside the bound of 97.5 ns.
- Noticed and left alone in the release 1.3 candidate: the routed branch
  balance and the routed repair inside the detailed-route step still read
  the router's own extraction, so the strip's centre branch stands 22 ps
  after the mean arrival at the slow corner and its registers set the
  port-register figure (29.1 ps against the limit of 30); the timing ECO
  then reads the hand-off parasitics and mends what is left
  (`runs/hold_recovery.rst` section 8). `make hold-census` counts the
  `hold<N>` cells only, not the ECO's five `holdeco<N>` cells. The ECO's
  cell for the `u_results.fill_q[2]` hold end took 30 ps of setup at
  0.882 ns, which makes it the worst setup path of that grade (+10.4 ps).
- Noticed and left alone in release 1.2: flat timing at 0.882 ns reads the
  `result_data` port paths at +1.6 ps from the hand-off constraints'
  reference register, where the flow's extraction read them above +15 ps
  with the sign-off helper's, so the Vt swaps left them; a top laid out
  again to 0.882 ns (run T24) put the south branch's head 315 um from its
  riser and missed its aim by 40 ps until repeaters were set ahead of it
  (run T25; kept as the unset option `CLOCK_HEAD_SPAN`); the lane's budgets
  of the faster grade fall below the main grade's on the load data and the
  result slice, where half of a wide margin goes to the lane; a top run
  of the timing checks alone (`--only timing`) takes about 36 minutes, most of
  it in the exceptions audit.
- Noticed and left alone before: the router's own extraction leaves every via at
  zero ohms, and its detailed router lays nets at the default width where
  a non-default rule asks for double (`tools/README.rst`); the top's
  synthesis maps 21,915 cells with the lane views that carry the vias'
  resistance, against 24,075 before; at the fast corner the worst lane
  boundary pair grew from 27.5 to 53.9 ps, since the centre's balance
  chain runs 30 ps early there; the lane summary reduces to a three-bit end
  state (`doc/design_review.rst`, R10), so the carry path is short;
  `scan_out` shows a data register in functional mode and is undefined
  after reset; one lane mutant (the write buffer's push enable coming out
  of reset set) survives every bench, since no stimulus that the lane's
  contract allows can show it; the DRC check reads a fifth of the top's
  10 um windows, as the sign-off command does at this die size.

## Targets and measured results

The table below compares the specification's targets with the measured
figures of release 1.2 (runs L7 and T26; the working build's are in the
Status table). Sign-off figures come from the sign-off command's report of
the named run; the others from the project's own scripts on the same
layouts. Figures marked (est.) rest on the SRAMs' typical-only view and are
estimates; release 1.2 checked the SRAM inputs against the view's 50 ps of
setup and hold, not the 55 ps that the lane's constraints now ask.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Lane timing, 0.937 ns, SS and FF, 5% OCV, 28/8 ps uncertainty | slack >= 0 | setup +50.0 ps, hold +4.9 ps (est.) | lane sign-off, run L7 (PASS) |
| Top timing, same corners, lanes by their views | slack >= 0 | setup +50.3 ps, hold +6.5 ps, both modes (1.0: +15.3, +2.2) | top sign-off, run T26 (PASS) |
| Flat timing across the hierarchy | slack >= 0 | func setup +27.8 ps, hold +5.5 ps; shift hold +5.5 ps (est.) | `make flat-timing`, runs L7 and T26 |
| Hand-off set timed on its own | within 2% of the period of sign-off | 24 slacks within 1.3 ps | `make handoff-sta` |
| Throughput | >= 273 GB/s | 1.000 beat per cycle, 273.2 GB/s | bench `+test=workload`, sign-off goals |
| 1133 grade: lane timing at 0.882 ns, same corners and margins | slack >= 0 | setup +20.0 ps, hold +4.9 ps (est.) | lane sign-off `match_lane_1133`, run L7 (PASS) |
| 1133 grade: top timing at 0.882 ns, both modes | slack >= 0 | setup +12.3 ps, hold +6.5 ps | top sign-off `string_match_unit_1133`, run T26 (PASS) |
| 1133 grade: flat timing at 0.882 ns | slack >= 0 | func setup +1.6 ps, hold +5.5 ps; shift hold +5.5 ps (est.) | `make flat-timing GRADE=1133` |
| 1133 grade: hand-off set timed on its own | within 2% of 0.882 ns | 24 slacks within 1.1 ps | `make handoff-sta GRADE=1133` |
| 1133 grade: throughput | >= 290 GB/s | 1.000 beat per cycle, 290.2 GB/s | sign-off goals at 0.882 ns |
| 1133 grade: static drop at 2.66 mW a bank | lane 1.0%, top 2.0% | lane 0.42%, top 1.16% (est.) | sign-off ir, 1133 configurations |
| Issue to first result | <= 12 cycles | 10 cycles | bench `+test=workload` |
| Load and compare on colliding banks | 1 beat per cycle | 1.000 | bench `+test=collide` |
| Partition utilization | 54% | 53.6% | sign-off placement, run L7 |
| Outline at RTL freeze | lane <= 16,810 um2, top <= 218,300 um2 | 16,801 um2, 218,240 um2 | sign-off goals, runs L7 and T26 |
| Channels between partitions | <= 12 um | 8.208 um | `scripts/check_channels.py`, run T26 |
| SLVT share of cells | <= 28% (1133 grade's means: 10%) | lane 0.1%, top 6.3% (1.1: 6.2%) | `scripts/check_vt_share.py`, runs L7 and T26 |
| Routing layers | lane M1-M6, top M1-M7, power M8-M9 | lane M2-M6, top M2-M7, supply to M9 | sign-off routing, `check_floorplan.py` |
| Static IR drop (3%: lane 1.0%, top 2.0%) | per level | lane 0.40%, top 1.10% with the lanes' current (VDD and VSS); 1.50% in all (est.) | sign-off ir, runs L7 and T26 |
| Port budgets, drivers, loads, uncertainty, OCV | locked limits | met | sign-off sdc, both levels |
| Port registers against the mean clock arrival | <= 30 ps | lane 15.3 ps, top 26.3 ps (1.0: 14.6 ps) | `make clock-skew`, run T26 |
| Lane boundary registers against the top's (plan) | <= 10 ps | 34.9 ps worst pair, slow (1.0: 49.2 ps) | `make clock-skew`, open |
| Scan chains | <= 600 flops | 72 chains, at most 466 | `make scan-top`, all chains shift |
| Placed instances | about 210,000 | 195,465 standard cells with taps (1.0: 210,780), and 32 SRAMs | runs L7 and T26 |
| Power, workload at TT | - | (est.) 257.3 mW at 0.937 ns (lanes 8 x 30.3 mW; 1.0: 257.4 mW); 272.2 mW at 0.882 ns (lanes 8 x 32.1 mW) | sign-off power, runs L7 and T26, both grades |
| DRC and LVS | no class beyond a stock block's | pass at both levels, both grades | sign-off drc and lvs, runs L7 and T26 |

## Building

The tools are the installed sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS signs a level off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD (`openroad`, for the
hand-off parasitics and the pictures), OpenSTA (`sta`, for the hand-off
timing), Verilator and Python 3. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs
are listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | the test command: the constraints' source check, bench, lane flow through placement, equivalence, early sign-off of both levels at both grades, floorplan and scan checks, the lane's own bench, the top's development bench on the RTL and on its listed faults, the crossing bench |
| `make lane-gds`, `make lane-views` | the routed lane, its GDS, LEF and per-corner Liberty |
| `make handoff`, `make views` | the hand-off set in `build/handoff`; the committed copies under `views/` |
| `make handoff-sta`, `make handoff-faults` | the hand-off set timed on its own against the sign-off runs; six broken copies that it must catch |
| `make top-gds` | the routed top with the lane GDS merged |
| `make flat-timing`, `make clock-skew` | flat timing across the hierarchy, clock skew and insertion (by branch at the top) |
| `make hold-census` | the hold cells of both levels by the ends they serve, the clock relation of launch and capture and whether they are needed; the top's clock insertion by group and the common points of its worst boundary paths |
| `make lane-hold-budgets` | the lane's input hold budgets, flat timing against the lane alone at every grade, mode and corner, and the check that the budgets in `constraints/grades.toml` stay within the flat paths |
| `make images` | the layout pictures of both levels and of the top's clock distribution in `doc/images` |
| `make xcheck`, `make scan-lane`, `make scan-top` | four-state reset check, scan shift through every chain |
| `make crossing`, `make top-dev-bench` | the class-table crossing bench (seeds 1 to 4, in CI); the top's development bench on the RTL and on each fault in `tests/top/mutants`, which it must fail (in CI; `tests/top/run.sh` runs it alone) |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command, the hand-off set and its timing, and the scripts above (main grade) |
| `make signoff-1133` | the 1.133 GHz grade on the same build: both levels' sign-off under `signoff/*_1133.toml`, the hand-off timing, flat timing and the clock report at that grade |
| `make constraints`, `make constraints-check` | both grades' constraints, the lane's port table and the grade's design description from `constraints/grades.toml` and `constraints/source`; the check that the committed files are what they write |

`build/` holds every result and is never committed; each stage is redone
when the content of its inputs changes.
