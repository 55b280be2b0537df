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

Figures below come from the layouts of commit 4f4349e (RTL frozen at
9c7509e; lane run L7, top run T17), rebuilt unchanged by make at commit
817ca49, and the runs named in each row; `runs/README.rst` lists every
layout run.

**Both levels have SIGNOFF PASS.** The lane's whole sign-off run passed 28
checks (`runs/signoff_lane.rst`), and the top's whole run, with the eight
lanes as hardened macros, passed 31 checks with frozen, antenna and record
not applicable (`runs/signoff_top.rst`). `make signoff` in a fresh clone
of commit 1f6341b rebuilt both levels and gave SIGNOFF PASS at both again,
with every recorded figure equal. Of the project's own scripts
(`make signoff-scripts`), the four-state reset check, the scan shift
through all 72 chains, flat timing across the hierarchy and the floorplan,
utilization, SLVT and channel checks pass; `make clock-skew` fails on the
plan's lane-boundary item below, so the unit is not yet signed off in
full.

- Closed: the specification, reference model and RTL of both levels
  (frozen, `doc/plan.rst` section 12); the self-checking bench (ten runs,
  1.000 beats per cycle, latency 10 cycles) with coverage and both mutant
  bars; both levels routed to GDS at 0.937 ns on the rebanked
  `fakeram7_64x256` memories; whole sign-off runs of both levels ending in
  SIGNOFF PASS, DRC and LVS included; the hand-off set (`make handoff`:
  GDS, LEF, Liberty per corner, netlist, parasitics, constraints of both
  levels), with the lane's abstract and timing views and the north pin
  order committed under `views/` and compared with a fresh build by the
  top's sign-off; integration notes in `doc/integration.rst`; the lane's
  own bench at its ports (`make lane-unit`, in CI), which kills four of
  the five lane mutants that the unit's bench cannot reach
  (`runs/signoff_lane.rst`, section 2).
- Open: the plan's 10 ps between a lane's boundary registers and the top
  registers facing them (design review R8). The worst pair is 45.0 ps
  slow, 33.2 ps typical, 26.3 ps fast on run T17; each set of registers
  spreads over 16 to 27 ps by itself, so balancing the lane clocks against
  the top cannot reach 10 ps; three approaches, the last a skew bound on
  the lane's own tree (run L8, not kept), left it open
  (`runs/top_closure.rst`, `signoff/pending`). Flat hold meets at every
  boundary.
- Noticed and left alone: the lane
  summary reduces to a three-bit end state (`doc/design_review.rst`, R10),
  so the carry path is short; `scan_out` shows a data register in
  functional mode and is undefined after reset; one lane mutant (the
  write buffer's push enable coming out of reset set) survives every bench,
  since no stimulus that the lane's contract allows can show it; the DRC
  check reads a
  fifth of the top's 10 um windows, as the sign-off command does at this
  die size.

## Targets and measured results

The table below compares the specification's targets with the measured
figures. Sign-off figures come from the sign-off command's report of the
named run; the others from the project's own scripts on the same layouts.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Lane timing, 0.937 ns, SS and FF, 5% OCV, 28/8 ps uncertainty | slack >= 0 | setup +50.0 ps, hold +4.9 ps | lane sign-off, run L7 (PASS) |
| Top timing, same corners, lanes by their views | slack >= 0 | setup +11.6 ps, hold +1.0 ps, both modes | top sign-off, run T17 (PASS) |
| Flat timing across the hierarchy | slack >= 0 | func setup +21.1 ps, hold +2.2 ps; shift hold +2.2 ps | `make flat-timing`, runs L7 and T17 |
| Throughput | >= 273 GB/s | 1.000 beat per cycle, 273.2 GB/s | bench `+test=workload`, sign-off goals |
| Issue to first result | <= 12 cycles | 10 cycles | bench `+test=workload` |
| Load and compare on colliding banks | 1 beat per cycle | 1.000 | bench `+test=collide` |
| Partition utilization | 54% | 53.6% | sign-off placement, run L7 |
| Channels between partitions | <= 12 um | 8.208 um | `scripts/check_channels.py`, run T17 |
| SLVT share of cells | <= 28% | lane 0.1%, top 6.1% | `scripts/check_vt_share.py`, runs L7 and T17 |
| Routing layers | lane M1-M6, top M1-M7, power M8-M9 | lane M2-M6, top M2-M7, supply to M9 | sign-off routing, `check_floorplan.py` |
| Static IR drop (3%: lane 1.0%, top 2.0%) | per level | lane 0.40%, top 1.10% with the lanes' current (VDD and VSS); 1.50% in all | sign-off ir, runs L7 and T17 |
| Port budgets, drivers, loads, uncertainty, OCV | locked limits | met | sign-off sdc, both levels |
| Port registers against the mean clock arrival | <= 30 ps | lane 11.2 ps, top 14.1 ps | `make clock-skew` |
| Lane boundary registers against the top's (plan) | <= 10 ps | 45.0 ps worst pair, slow | `make clock-skew`, open |
| Scan chains | <= 600 flops | 72 chains, at most 466 | `make scan-top`, all chains shift |
| Placed instances | about 210,000 | 210,780 standard cells with taps, and 32 SRAMs | runs L7 and T17 |
| Power, workload at TT | - | 257.4 mW (lanes 8 x 30.3 mW) | sign-off power, runs L7 and T17 |
| DRC and LVS | no class beyond a stock block's | pass at both levels | sign-off drc and lvs, runs L7 and T17 |

## Building

The tools are the installed sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS signs a level off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, Verilator and Python 3. The synthesis,
place-and-route, simulation and equivalence tools, their versions and the
step each runs are listed in [tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | the test command: bench, lane flow through placement, equivalence, early sign-off of both levels, floorplan and scan checks |
| `make lane-gds`, `make lane-views` | the routed lane, its GDS, LEF and per-corner Liberty |
| `make handoff`, `make views` | the hand-off set in `build/handoff`; the committed copies under `views/` |
| `make top-gds` | the routed top with the lane GDS merged |
| `make flat-timing`, `make clock-skew` | flat timing across the hierarchy, clock skew and insertion |
| `make xcheck`, `make scan-lane`, `make scan-top` | four-state reset check, scan shift through every chain |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command, the scripts above and the hand-off set |

`build/` holds every result and is never committed; each stage is redone
when the content of its inputs changes.
