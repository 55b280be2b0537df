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

Release 1.1 is commit 137d6e8; release 1.0 is commit 4c9e96a
([doc/release.rst](doc/release.rst) says what each holds and how to
rebuild it). The figures below come from the layouts that `make signoff`
rebuilt from commit 137d6e8 in a clean clone (lane run L7, top run T23,
byte-equal to the working runs) and from the runs named in each row
(`runs/release_1_1.rst`, `runs/top_clock.rst`, `runs/README.rst`). Later
commits change only documents and run records.

**Both levels have SIGNOFF PASS**, in the whole runs of the release build:
the lane 30 checks, the top 32 with the eight lanes as
hardened macros, lock, die-area goals and record included. With the
sign-off command's release bars (`--release`) the lane reads SIGNOFF PASS (30 checks) and the top SIGNOFF PASS (32 checks). The hand-off
set stands on its own: timed in OpenSTA from the set alone, its 24 worst
slacks lie within 1.3 ps of the sign-off runs (`make handoff-sta`).

**The unit is not signed off in full, for two items of the plan**
(`signoff/pending`). A lane's boundary registers and the top registers
facing them should be within 10 ps (design review R8): the worst pair is
34.9 ps at the slow corner, 42.0 ps typical and 53.9 ps fast, and
`make clock-skew` fails on it. The clock trunk should reach the lane pins
within 200 ps: it takes 226 to 235 ps at the slow corner after three
routed trunks. Every other project check passes: the four-state reset
check, scan shift through all 72 chains, flat timing across the hierarchy
(setup +27.8 ps, hold +5.5 ps), port registers within
26.3 ps of the mean arrival, floorplan, utilization, SLVT share and
channels.

Release 1.1 redesigned the top's clock distribution from the floorplan
(`doc/plan.rst` section 9) on the frozen RTL. The table below gives what
it moved, at the slow corner unless stated.

| Figure | Release 1.0 (run T17) | Release 1.1 (run T23) | Plan |
|---|---|---|---|
| Root to a lane's clock pin | 577 ps | 226 to 235 ps (open) | at most 200 ps |
| Top registers' insertion, mean | 856.6 ps | 489.0 ps | at most 500 ps |
| Hold cells at the top | 24,215 | 9,169 | at most 12,107 |
| Worst lane boundary pair, slow / typical / fast | 49.2 / 34.6 / 27.5 ps | 34.9 / 42.0 / 53.9 ps (open); 247 to 380 of a lane's pins over 10 ps, slow | 10 ps |
| Worst setup path | +15.3 ps, `ld_bank` to lane 7 | +50.3 ps, sequencer to a slice 7 gate; clock paths part at the root `cdist_root` | met |
| Power, workload at TT | 257.4 mW | 257.3 mW | recorded |
| Placed standard cells with taps | 210,780 | 195,465 | about 210,000, recorded |

The hold cells left are almost all (9,130) on the `load_data` inputs: a
port path is timed from the reference register's early arrival to the
capture register's late one, so with 5% derates it pays a tenth of the
insertion at the fast corner, 31 ps on run T23 against 52 ps on run T17
(`runs/top_clock.rst`, section 4). The unit's clock latency is part of its
interface and fell by about 360 ps; `doc/integration.rst` section 4 gives
both releases' insertion at each corner for balancing the core's tree.

- Closed: the specification, reference model and RTL of both levels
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
- Noticed and left alone: the router's own extraction leaves every via at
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
figures. Sign-off figures come from the sign-off command's report of the
named run; the others from the project's own scripts on the same layouts.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Lane timing, 0.937 ns, SS and FF, 5% OCV, 28/8 ps uncertainty | slack >= 0 | setup +50.0 ps, hold +4.9 ps | lane sign-off, run L7 (PASS) |
| Top timing, same corners, lanes by their views | slack >= 0 | setup +50.3 ps, hold +6.5 ps, both modes (1.0: +15.3, +2.2) | top sign-off, run T23 (PASS) |
| Flat timing across the hierarchy | slack >= 0 | func setup +27.8 ps, hold +5.5 ps; shift hold +5.5 ps | `make flat-timing`, runs L7 and T23 |
| Hand-off set timed on its own | within 2% of the period of sign-off | 24 slacks within 1.3 ps | `make handoff-sta` |
| Throughput | >= 273 GB/s | 1.000 beat per cycle, 273.2 GB/s | bench `+test=workload`, sign-off goals |
| Issue to first result | <= 12 cycles | 10 cycles | bench `+test=workload` |
| Load and compare on colliding banks | 1 beat per cycle | 1.000 | bench `+test=collide` |
| Partition utilization | 54% | 53.6% | sign-off placement, run L7 |
| Outline at RTL freeze | lane <= 16,810 um2, top <= 218,300 um2 | 16,801 um2, 218,240 um2 | sign-off goals, runs L7 and T23 |
| Channels between partitions | <= 12 um | 8.208 um | `scripts/check_channels.py`, run T23 |
| SLVT share of cells | <= 28% | lane 0.1%, top 6.2% (1.0: 6.1%) | `scripts/check_vt_share.py`, runs L7 and T23 |
| Routing layers | lane M1-M6, top M1-M7, power M8-M9 | lane M2-M6, top M2-M7, supply to M9 | sign-off routing, `check_floorplan.py` |
| Static IR drop (3%: lane 1.0%, top 2.0%) | per level | lane 0.40%, top 1.10% with the lanes' current (VDD and VSS); 1.50% in all | sign-off ir, runs L7 and T23 |
| Port budgets, drivers, loads, uncertainty, OCV | locked limits | met | sign-off sdc, both levels |
| Port registers against the mean clock arrival | <= 30 ps | lane 15.3 ps, top 26.3 ps (1.0: 14.6 ps) | `make clock-skew`, run T23 |
| Lane boundary registers against the top's (plan) | <= 10 ps | 34.9 ps worst pair, slow (1.0: 49.2 ps) | `make clock-skew`, open |
| Scan chains | <= 600 flops | 72 chains, at most 466 | `make scan-top`, all chains shift |
| Placed instances | about 210,000 | 195,465 standard cells with taps (1.0: 210,780), and 32 SRAMs | runs L7 and T23 |
| Power, workload at TT | - | 257.3 mW (lanes 8 x 30.3 mW; 1.0: 257.4 mW) | sign-off power, runs L7 and T23 |
| DRC and LVS | no class beyond a stock block's | pass at both levels | sign-off drc and lvs, runs L7 and T23 |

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
| `make ci` | the test command: bench, lane flow through placement, equivalence, early sign-off of both levels, floorplan and scan checks |
| `make lane-gds`, `make lane-views` | the routed lane, its GDS, LEF and per-corner Liberty |
| `make handoff`, `make views` | the hand-off set in `build/handoff`; the committed copies under `views/` |
| `make handoff-sta`, `make handoff-faults` | the hand-off set timed on its own against the sign-off runs; six broken copies that it must catch |
| `make top-gds` | the routed top with the lane GDS merged |
| `make flat-timing`, `make clock-skew` | flat timing across the hierarchy, clock skew and insertion (by branch at the top) |
| `make hold-census` | the top's hold cells by the ends they serve, clock insertion by group, common points of the worst boundary paths |
| `make images` | the layout pictures of both levels and of the top's clock distribution in `doc/images` |
| `make xcheck`, `make scan-lane`, `make scan-top` | four-state reset check, scan shift through every chain |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command, the hand-off set and its timing, and the scripts above |

`build/` holds every result and is never committed; each stage is redone
when the content of its inputs changes.
