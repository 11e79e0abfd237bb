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

Release 1.1 is the commit that carries this README. It builds the design of
commit c3fba87, on which run 035 ran; the commits after it add the run
records, layout pictures and documents, and extend the bench run
`test=expfull` (run 036), which run 035's whole sign-offs ran in its shorter
form. Both levels are built from the clock-gated RTL (see [RTL
freeze](#rtl-freeze)) to GDS, abstracts and timing views by `make`, and `make
signoff` was run in one call from a clean clone with an empty build folder
(run 035). In that run the hub's whole sign-off, which waited behind the shift
power runs, was started by hand with its rule's own commands on the same
build, and the own checks that follow it in the rule were run by hand in the
same way.

Signed off: both levels. In run 035 the tile's whole sign-off ended in
SIGNOFF PASS (28 checks) and the hub's in SIGNOFF PASS (30 checks), each with
the lock and the recorded figures compared. The tile's `--release` run on the
same build passed too. The hub's was not run.

The flat timing of both levels passes in both modes at SS and FF, and the
project's own checks pass on the final netlists. Every run that decided
something is recorded in [runs/](runs/), and nothing stands in
[signoff/pending](signoff/pending). CI (`make ci`) passed 12 of 12 steps in
18 minutes in a clean clone of commit 8f1c0ae, with 4 threads a run (19
minutes on c3fba87, with sign-off runs beside it).

## Targets and results

Figures from run 035 (commit c3fba87) unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Cycles per shift, broadcast compare | at most 4.0 | 4.000 | 035, bench `test=workload` |
| Cycles per shift, unicast k = 4 | at most 32.0 | 32.000 | 035, bench `test=unicast` |
| Bench runs, RTL and netlists | all pass | all 12 runs pass at both levels, on RTL and on both netlists | 035 |
| Coverage, lines and branches | at least 90% | 99.5% and 99.4% (tile), 98.6% and 98.7% (hub) | 035 |
| Mutants caught, all and control | 85% and 70% | 93.3% and 90% (tile), 96.7% and 90% (hub); hub 100% and 90% with the bench of run 036 | 035, 036 |
| Setup and hold slack, SS and FF, both modes, tile | not negative | +2.3 ps and +2.8 ps | 035 |
| Setup and hold slack, SS and FF, both modes, hub | not negative | +4.4 ps and +4.6 ps | 035 |
| Flat timing of both levels, setup and hold | not negative | setup +21 ps (func, SS), hold +5 ps (shift, FF) | 035 |
| Static IR drop, tile | at most 0.6% | 0.19% (func), 0.04% (shift) | 035 |
| Static IR drop, hub | at most 1.8% | 0.86% (func), 0.32% (shift) | 035 |
| Power, broadcast compare and shift | none | 4.65 and 1.52 mW (tile), 41.5 and 13.1 mW (hub) | 035 |
| Shift power, peak 2.5 ns window | none | 29.60 mW at test_ph0, 6.5% over the period's mean (87.6 mW if all tiles shared one phase) | 035 |
| Die area, tile and hub | at most 7,713 and 73,418 um2 | 6,429 and 62,081 um2 | 035 |
| Channels between and beside the tiles | at most 12 um | 11.88 um spine, 4.03 um beside | 035 (`make ci`) |
| Placed cells, hub with eight tiles | about 204,000 | 163,389 in the final netlists (20% under, see below) | 035 |
| SLVT share | at most 35% | 0.6% (tile), 8.5% (hub) | 035 |
| Chain balance, tile and top | within 5% | 0.1% and 0.6% | 035 (`make ci`) |
| Scan shift through the four channels | 0 bits wrong | 0 bits wrong in 4 channels of 12,524 to 12,507 shifts | 035 |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF PASS, 28 checks; `--release` PASS | 035 |
| Sign-off of the hub | SIGNOFF PASS | SIGNOFF PASS, 30 checks | 035 |

Open items and known weaknesses:

- The hub holds 163,389 cells with its tiles in the final netlists, 20% under
  the 204,000 planned, since the clock gates removed every tile's hold
  multiplexers and storage resets. The FIFO depth is already at the top of its
  accepted range, and no logic is added to reach a size.
- Surviving mutants with written arguments (run 029): the expected FIFO's
  refill term, a tile's clear wait term, the error flag's select term, the
  response FIFO's flush term and a bit of the sequencer's window edge
  (argued equivalent), and the shift clock mux's select in test mode (no scan
  path in the RTL).
- The hub mutant that survived run 035 without a test (the load enable of
  slot 0 of tile 0's expected FIFO held at 1) is caught by the extended
  bench run `test=expfull`, which fills that FIFO with its write pointer on
  every slot. The hub's mutant check run alone on it catches 30 of 30 (run
  036); no whole sign-off has run it yet.
- The tile's setup and hold slack at sign-off are 2.3 ps and 2.8 ps. The
  tile's stream input ports have a window of a few ps between setup at SS and
  hold at FF, which the ECO stage sizes for (run 033).
- In shift mode the APB domains run on the test phases, which stand still
  while the stream reset holds the phase generator, so a power-up in shift
  mode does not reset them (read from the RTL, run 034). Scan loads every
  register of those domains, and func mode resets them again.
- The hub's timing views carry no arc on `test_ph0_out`, a clock made
  inside the hub; the chip top must declare it as a generated clock.
- The sign-off's DRC deck judges a sample of each die's windows.
- The bench repeats a seven-line block that frees the fail bits after an
  overflow in two runs.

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
