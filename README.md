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

Release 1.0 is the commit that carries this README. It builds the design of
commit f879cc4, on which run 031 ran; the commits after it mend the hand-off
view check and the documents. Both levels are built from the clock-gated RTL
(see [RTL freeze](#rtl-freeze)) to GDS, abstracts and timing views by `make`,
and `make signoff` was run in one call from a clean clone with an empty build
folder (run 031).

Signed off: the tile. Its whole sign-off in run 031 ended in SIGNOFF PASS
(28 checks), and its `--release` run on the same build passed as well.

Not signed off: the hub. Its whole sign-off in run 031 passed 29 checks and
failed `record` alone, because its recorded figures came from a placement
made before the last shift constraints (cell area 2.1% and excepted ends 0.5%
off). The figures were recorded again from run 031's layout, and no whole run
has confirmed them since. The project's own flat timing of both levels also
misses hold by 12 ps at FF inside the tiles, which stands in
[signoff/pending](signoff/pending) with its figures. Every run that decided
something is recorded in [runs/](runs/).

## Targets and results

Figures from run 031 (commit f879cc4) unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Cycles per shift, broadcast compare | at most 4.0 | 4.000 | 031, bench `test=workload` |
| Cycles per shift, unicast k = 4 | at most 32.0 | 32.000 | 031, bench `test=unicast` |
| Bench runs, RTL and netlists | all pass | all pass at both levels, on RTL and on both netlists | 031 |
| Coverage, lines and branches | at least 90% | 99.5% and 99.4% (tile), 98.6% and 98.7% (hub) | 031 |
| Mutants caught, all and control | 85% and 70% | 93.3% and 90% (tile), 96.7% and 90% (hub) | 031 |
| Setup and hold slack, SS and FF, both modes, tile | not negative | +2.0 ps and +2.1 ps | 031 |
| Setup and hold slack, SS and FF, both modes, hub | not negative | +0.5 ps and +4.0 ps | 031 |
| Flat timing of both levels, setup and hold | not negative | setup +12 ps; hold -12 ps at FF inside the tiles (miss) | 031 |
| Static IR drop, tile | at most 0.6% | 0.18% (func), 0.05% (shift) | 031 |
| Static IR drop, hub | at most 1.8% | 0.86% (func), 0.37% (shift) | 031 |
| Power, broadcast compare and shift | none | 4.67 and 1.53 mW (tile), 41.5 and 13.0 mW (hub) | 031 |
| Shift power, peak 2.5 ns window | none | 29.85 mW at test_ph0, 6.9% over the period's mean (88.0 mW if all tiles shared one phase) | 031 |
| Die area, tile and hub | at most 7,713 and 73,418 um2 | 6,429 and 62,081 um2 | 031 |
| Channels between and beside the tiles | at most 12 um | 11.88 um spine, 4.03 um beside | 031 (`make ci`) |
| Placed cells, hub with eight tiles | about 204,000 | 136,870 placed, 162,887 final (33% under, see below) | 031 |
| SLVT share | at most 35% | 0.9% (tile), 8.9% (hub) | 031 |
| Chain balance, tile and top | within 5% | 0.1% and 0.6% | 031 |
| Scan shift through the four channels | 0 bits wrong | 0 bits wrong in 4 channels of 12,524 to 12,507 shifts | 031 |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks; `--release` PASS | 031 |
| Sign-off of the hub | SIGNOFF PASS | SIGNOFF FAIL, 29 checks passed, `record` failed | 031 |

Open items and known weaknesses:

- Flat timing misses hold at FF inside every tile, by 12 ps in func mode (36
  ends) and 9 ps in shift mode (33 ends), on paths that leave the tile's
  stream clock tree for its shift tree (func) or its APB tree (shift). The
  tile alone passes them by 2 ps, and at the hub the slews at the tile's clock
  pins and the derates on the separate trunks take about 14 ps more. A flow
  hold margin on those paths (run 032) brought the misses to 1 ps but broke
  the tile's stream input ports, so it was not kept.
- The placed hub holds 136,870 cells, 33% under the 204,000 planned, since
  the clock gates removed every tile's hold multiplexers and storage resets;
  the FIFO depth is already at the top of its accepted range, and no logic is
  added to reach a size.
- Surviving mutants with written arguments (run 029): the expected FIFO's
  refill term, a tile's clear wait term, the error flag's select term, the
  response FIFO's flush term and a bit of the sequencer's window edge
  (argued equivalent), the shift clock mux's select in test mode (no scan path
  in the RTL), and a slot load enable that shows only with a full expected
  FIFO and no overflow, which the bench does not reach.
- The tile's and hub's setup slack at sign-off is 2.0 ps and 0.5 ps, and
  the stream input ports of the tile have a window of a few ps between setup
  at SS and hold at FF.
- The hub's timing views carry no arc on `test_ph0_out`, a clock made
  inside the hub; the chip top must declare it as a generated clock.
- The sign-off's DRC deck judges a sample of each die's windows.
- CI took 34 minutes in a clean clone, over the 20 minutes aimed at.

## RTL freeze

The RTL was frozen at commit a81e927. The one change since is the clock
gating (commit 97940bb), which the requirements ask for, reviewed before it
was written (rows G1 to G7 of the design review) and recorded in run 028. The
outlines were derived again from the gated netlist and frozen with it, and the
floorplan check (`flow/check_targets.py`, run in CI) holds each placed level
to them.

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| `sth_tile` | 112.32 x 57.24 | 110.16 x 55.08 | 54.7% placed, 60% final |
| `sth_hub` | 476.23 x 130.36 | 472.23 x 128.52 | west column 55.7% placed |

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
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF with func and shift arcs, netlist, SPEF, SDC and chain descriptions of both levels, in `build/handoff/`, read back by `make handoff-views` |
| `make signoff-tile`, `make signoff-hub` | whole sign-off of a level, and power and drop on the shift workload |
| `make flat-timing` | both levels' final netlists timed flat, both modes at SS and FF |
| `make own-checks` | chain descriptions, scan shift simulation, reset simulation, SLVT share, cell count, the bench's bad inputs, each with its bad input |
| `make shift-windows` | the hub's shift power in each 2.5 ns window of a shift period |
| `make integration-figures` | pin table and clock insertion delays for doc/integration.rst |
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
