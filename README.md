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

The specification is [doc/interface.rst](doc/interface.rst) (ports,
operations, result layouts, ordering rules) and [doc/plan.rst](doc/plan.rst)
(pipeline, floorplan, clocks, power, test). The review findings are in
[doc/design_review.rst](doc/design_review.rst), the port budgets in
[doc/budgets.rst](doc/budgets.rst), the clock-domain crossings in
[doc/crossings.rst](doc/crossings.rst), and the runs in [runs/](runs/).

## Status

Release 1.0 is commit 4c9e96a, tagged `v1.0`
([doc/release.rst](doc/release.rst)). The figures below come from the
layouts that `make signoff` rebuilt from that commit in a clean clone
(lane run L7, top run T17, with the same DEF, netlists and parasitics)
and from the runs named in each row (`runs/release.rst`,
`runs/README.rst`). Later commits change only documents and run records.

**Both levels have SIGNOFF PASS**, in the whole runs of the release build:
the lane 29 checks, the top 31 with the eight lanes as hardened macros, the
die-area goals and the record check included (lock reads N/A in a clone,
and `signoff lock` passes in the working tree). With the sign-off
command's release bars (`--release`) both levels read SIGNOFF PASS as
well. The hand-off set stands on its own: timed in OpenSTA from the set
alone, its 24 worst slacks lie within 0.6 ps of the sign-off runs
(`make handoff-sta`).

**The unit is not signed off in full, for one item alone**: the plan's
10 ps between a lane's boundary registers and the top registers facing
them (design review R8, `signoff/pending`), which `make clock-skew` fails.
The worst pair is 49.2 ps at the slow corner (34.6 ps typical, 27.5 ps
fast). Every other project check passes: the four-state reset check, scan
shift through all 72 chains, flat timing across the hierarchy (setup
+15.3 ps, hold +2.0 ps), floorplan, utilization, SLVT share and channels.
The skew costs hold cells: the top's hold repair placed 3,277 cells on the
2,048 result-bus bits that face the lanes, of the 24,215 hold cells at the
top on run T17 (15,326 on run T13, `runs/README.rst`).

- Closed: the specification, reference model and RTL of both levels
  (frozen, `doc/plan.rst` section 12); the self-checking bench (ten runs,
  1.000 beats per cycle, latency 10 cycles) with coverage and both mutant
  bars; both levels routed to GDS at 0.937 ns on the rebanked
  `fakeram7_64x256` memories; whole sign-off runs of both levels ending in
  SIGNOFF PASS, DRC and LVS included; the hand-off set (`make handoff`:
  GDS, LEF, Liberty per corner, netlist, parasitics with the vias'
  resistance, constraints of both modes with every reference register
  named, for both levels), with the lane's abstract and timing views and
  the north pin order committed under `views/` and compared with a fresh
  build by the top's sign-off; integration notes in
  `doc/integration.rst`; the lane's own bench at its ports
  (`make lane-unit`, in CI), which kills four of the five lane mutants
  that the unit's bench cannot reach (8, 93, 102 and 103) and is counted
  by the lane's sign-off mutant check, leaving mutant 104 the only
  survivor (`runs/signoff_lane.rst`, section 2). A sign-off run with
  `--release` counts the unit's bench alone (29 of 30 and 16 of 20, with
  all five surviving).
- Open: design review R8 as above. Three approaches, the last a skew
  bound on the lane's own tree (run L8, not kept), left it open, since
  each set of registers spreads over 19 to 29 ps by itself
  (`runs/top_closure.rst`). Flat hold meets at every boundary.
- Noticed and left alone: the router's own extraction leaves every via at
  zero ohms, so the hand-off parasitics and the views that sign-off reads
  come from OpenROAD's extraction (`tools/README.rst`); the top's flow
  still reads the lane views that run T17 was laid out against, and the
  next top layout should read the new ones. The lane summary reduces to a
  three-bit end state (`doc/design_review.rst`, R10), so the carry path is
  short; `scan_out` shows a data register in functional mode and is
  undefined after reset; one lane mutant (the write buffer's push enable
  coming out of reset set) survives every bench, since no stimulus that
  the lane's contract allows can show it; the DRC check reads a fifth of
  the top's 10 um windows, as the sign-off command does at this die size.

## Targets and measured results

The table below compares the specification's targets with the measured
figures. Sign-off figures come from the sign-off command's report of the
named run; the others from the project's own scripts on the same layouts.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Lane timing, 0.937 ns, SS and FF, 5% OCV, 28/8 ps uncertainty | slack >= 0 | setup +50.0 ps, hold +4.9 ps | lane sign-off, run L7 (PASS) |
| Top timing, same corners, lanes by their views | slack >= 0 | setup +15.3 ps, hold +2.2 ps, both modes | top sign-off, run T17 (PASS) |
| Flat timing across the hierarchy | slack >= 0 | func setup +15.3 ps, hold +2.0 ps; shift hold +2.0 ps | `make flat-timing`, runs L7 and T17 |
| Hand-off set timed on its own | within 2% of the period of sign-off | 24 slacks within 0.6 ps | `make handoff-sta` |
| Throughput | >= 273 GB/s | 1.000 beat per cycle, 273.2 GB/s | bench `+test=workload`, sign-off goals |
| Issue to first result | <= 12 cycles | 10 cycles | bench `+test=workload` |
| Load and compare on colliding banks | 1 beat per cycle | 1.000 | bench `+test=collide` |
| Partition utilization | 54% | 53.6% | sign-off placement, run L7 |
| Outline at RTL freeze | lane <= 16,810 um2, top <= 218,300 um2 | 16,801 um2, 218,240 um2 | sign-off goals, runs L7 and T17 |
| Channels between partitions | <= 12 um | 8.208 um | `scripts/check_channels.py`, run T17 |
| SLVT share of cells | <= 28% | lane 0.1%, top 6.1% | `scripts/check_vt_share.py`, runs L7 and T17 |
| Routing layers | lane M1-M6, top M1-M7, power M8-M9 | lane M2-M6, top M2-M7, supply to M9 | sign-off routing, `check_floorplan.py` |
| Static IR drop (3%: lane 1.0%, top 2.0%) | per level | lane 0.40%, top 1.10% with the lanes' current (VDD and VSS); 1.50% in all | sign-off ir, runs L7 and T17 |
| Port budgets, drivers, loads, uncertainty, OCV | locked limits | met | sign-off sdc, both levels |
| Port registers against the mean clock arrival | <= 30 ps | lane 15.3 ps, top 14.6 ps | `make clock-skew` |
| Lane boundary registers against the top's (plan) | <= 10 ps | 49.2 ps worst pair, slow | `make clock-skew`, open |
| Scan chains | <= 600 flops | 72 chains, at most 466 | `make scan-top`, all chains shift |
| Placed instances | about 210,000 | 210,780 standard cells with taps, and 32 SRAMs | runs L7 and T17 |
| Power, workload at TT | - | 257.4 mW (lanes 8 x 30.3 mW) | sign-off power, runs L7 and T17 |
| DRC and LVS | no class beyond a stock block's | pass at both levels | sign-off drc and lvs, runs L7 and T17 |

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
| `make flat-timing`, `make clock-skew` | flat timing across the hierarchy, clock skew and insertion |
| `make xcheck`, `make scan-lane`, `make scan-top` | four-state reset check, scan shift through every chain |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command, the hand-off set and its timing, and the scripts above |

`build/` holds every result and is never committed; each stage is redone
when the content of its inputs changes.
