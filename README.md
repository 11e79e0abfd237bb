# Okanogan-STH: streaming scan test hub

The streaming test hub carries scan data from one packetized 32-bit test
stream to the eight core clusters of a 64-core server processor. Eight
identical hardened tiles (`sth_tile`), one per cluster, sit under a top
(`sth_hub`) that owns the stream spine. Each tile takes its slot of every
stream word, decompresses it into its cluster's 256 scan chains, compacts the
responses to 32 bits, compares them on chip against streamed expected and
mask bits, and keeps sticky pass and fail status. The kit is ASAP7 and the
stream clock runs at 1.0 GHz.

![routed hub: tiles T0 to T3 north, T7 to T4 south, the west column and the spine](runs/img/sth_hub_small.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## State

The RTL is frozen (see [RTL freeze](#rtl-freeze)), and both levels are built
from it to GDS and timing views by `make`. The tile's whole sign-off (run 023)
ends in SIGNOFF PASS. The hub's whole sign-off (run 024) ends in SIGNOFF
OPEN, with 27 checks passed and two open on `tool:` rows, so the hub is not
signed off. The flat timing of both levels passes in both modes at SS and FF
(run 025).
What stays open stands in [signoff/pending](signoff/pending) with its figures
and is listed below, and every run that decided something is recorded in
[runs/](runs/).

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Cycles per shift, broadcast compare | at most 4.0 | 4.000 | 023, 024, bench `test=workload` |
| Cycles per shift, unicast k = 4 | at most 32.0 | 32.000 | 023, 024, bench `test=unicast` |
| Bench runs, RTL and netlists | all pass | all pass at both levels | 023, 024 |
| Coverage, lines and branches | at least 90% | 99.5% and 99.4% (tile), 98.6% and 98.7% (hub) | 023, 024 |
| Mutants caught, all and control | 85% and 70% | 90% and 85% (tile), 86.7% and 85% (hub) | 023, 024 |
| Setup and hold slack, SS and FF, both modes, tile | not negative | +4.2 ps and +5.3 ps | 023 |
| Setup and hold slack, SS and FF, both modes, hub | not negative | +6.7 ps and +3.9 ps | 024 |
| Flat timing of both levels, setup and hold | not negative | +43 ps and +6 ps | 025 |
| Static IR drop, tile | at most 0.6% | 0.21% (func), 0.06% (shift) | 023 |
| Static IR drop, hub | at most 1.8% | 1.74% (func), 0.56% (shift) | 024 |
| Tile-to-tile hop slack in the top, SS | not negative (570 ps for the hop) | +337 ps at least (T5 to T6) | 024 |
| Placed cells, hub with eight tiles | about 204,000 | 206,788 placed, 223,203 final | 024 |
| SLVT share | at most 35% | 0.1% (tile), 8.9% (hub) | `make own-checks` on the final netlists |
| Chain balance, tile and top | within 5% | 0.1% and 0.6% | `make ci` |
| Scan shift through the four channels | 0 bits wrong | 0 of 50,070 cells | `make scan-sim` on the final netlists |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF PASS | 023 |
| Sign-off of the hub | SIGNOFF PASS | SIGNOFF OPEN, 27 passed, 2 pending (`tool:`) | 024 |

The figures come from the commit that added the run record named.

Open items:

- The hub's `equiv` and `rtl` checks stay open on two `tool:` rows. The
  top's scan chains drive four of T0's scan inputs where the RTL ties them,
  and the checks' `[[inserted]]` list takes ports alone (tried again in run
  024). The scan shift simulation of the final netlists stands in for them.
- The tile's timing views hold func arcs alone, so shift-mode timing across
  the tile boundary rests on the flat timing (run 025), not on the hub's own
  sign-off.
- The final layouts hold 9.4% more cells than the 204,000 planned, from the
  clock trees and hold repair; at placement the figure is 1.4% over.
- Mutants that survive at the hub: a redundant state bit of the sequencer,
  the expected FIFO's refill term, `u_slot.fetched`, and three faults on the
  shift-mode clocks (the stream clock mux's select, two phase outputs), which
  the RTL, having no scan path, cannot show (run 024).
- The hub's drop on broadcast compare is 1.74% against 1.8%, and the
  sign-off's DRC deck judges 156 of the die's 780 windows.
- `make signoff` was run here step by step (tile and hub flows, both whole
  sign-offs, the flat timing and the own checks on the final netlists), not
  in one call from an empty build folder.

## RTL freeze

The RTL is frozen at commit a81e927, the last change to `rtl/`. From here an
RTL change needs a reason from a sign-off report, a review or a failing test,
named in its commit and its run record. The outlines are frozen with it, and
the floorplan check (`flow/check_targets.py`, run in CI) holds each placed
level to them.

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| `sth_tile` | 123.12 x 62.64 | 120.96 x 60.48 | 54.7% placed, 57.2% final |
| `sth_hub` | 519.106 x 141.43 | 515.1 x 139.6 | west column 58.0% placed; top's cells 17.9% of its rows final |

## Building

A plain `make` builds both levels from the committed files into `build/`,
through GDS and timing views. The main targets:

| Target | What it does |
|---|---|
| `make lint` | lint of the RTL at both levels |
| `make bench` | every testbench run in the simulator |
| `make tile`, `make hub` | synthesis, floorplan, scan, placement |
| `make views`, `make hub-views`, `make hub-gds` | routed layouts, GDS and timing views |
| `make equivalence` | the placed tile proved equal to its RTL |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and chain descriptions of both levels, in `build/handoff/` |
| `make signoff-tile`, `make signoff-hub` | whole sign-off of a level, and power and drop on the shift workload |
| `make flat-timing` | both levels' final netlists timed flat, both modes at SS and FF |
| `make own-checks` | chain descriptions, scan shift simulation, reset simulation, SLVT share, cell count, each with its bad input |
| `make signoff` | all of the above from the sources, with the own checks on the final netlists |
| `make ci` | what CI runs |

The test command is `make ci` (CI runs it through `.ci/run`).

## Tools

The project needs the installed sign-off command `signoff`, which judges
every level (`signoff run signoff/sth_tile.toml`, `signoff run
signoff/sth_hub.toml`), OpenROAD and KLayout for pictures and the GDS merge,
Verilator, Python 3 and GNU make. Synthesis, layout, simulation and
equivalence run on the programs named in [tools/README.rst](tools/README.rst),
which also gives their versions and which one runs each step.
