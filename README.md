# Okanogan-STH: streaming scan test hub

The streaming test hub carries scan data from one packetized 32-bit test
stream to the eight core clusters of a 64-core server processor. Eight
identical hardened tiles (`sth_tile`), one per cluster, sit under a top
(`sth_hub`) that owns the stream spine. Each tile takes its slot of every
stream word, decompresses it into its cluster's 256 scan chains, compacts the
responses to 32 bits, compares them on chip against streamed expected and
mask bits, and keeps sticky pass and fail status and, from ECO 1, a record of
its first fail. The kit is ASAP7 and the stream clock runs at 1.0 GHz.

![routed hub: tiles T0 to T3 north, T7 to T4 south, the west column and the spine](runs/img/sth_hub_small.png)

The specification is [doc/plan.rst](doc/plan.rst), with the ports and
registers in [doc/interface.rst](doc/interface.rst), the reviews in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

## Releases

| Release | Commit | Design | Signed off |
|---|---|---|---|
| 1.0 | 8dcb311 | RTL frozen at a81e927 with the clock gating of 97940bb | run 031; flat timing missed hold, listed as pending |
| 1.1 | c7c56d5 | as 1.0, with the tile's hold margin between its two clocks (c3fba87) | run 035, both levels SIGNOFF PASS; `--release` PASS (tile run 035, hub run 037) |
| 1.2 | e70db03 | release 1.1 with ECO 1, the first-fail record in every tile (58f68f5) | run 040, both ECO levels SIGNOFF PASS and `--release` PASS, in two calls of `make signoff` |

Release 1.1 stays buildable as it is. Its RTL and layout scripts are not
edited (its make rules and sign-off configurations were rearranged around
the ECO, with the same steps and checks), `make` builds its databases, and
`make signoff-release-1.1` runs its sign-off. Run 040 rebuilt release 1.1's
tile and hub from a clean clone, and their final DEFs equal run 035's byte
for byte. Release 1.2 is made from those databases by ECO 1.

## State

Release 1.2 is commit e70db03, which builds the design of commit 58f68f5:
release 1.1 with ECO 1. The commits after it add only this line and the
records. Release 1.1 (commit c7c56d5) stays signed off as runs
035 and 037 give it.

Signed off: both levels of release 1.2. `make -j 3 signoff` ran from a
clean clone of 58f68f5 with an empty build folder (run 040). Its first call
built release 1.1's databases and the ECO, and the ECO tile's whole sign-off
(`signoff/sth_tile_eco1.toml`) ended in SIGNOFF PASS (29 checks, lock, frozen
table, goals and record compared). The hub's sign-off with the ECO tiles
passed 30 checks and failed the record check alone, because runs/signoff.csv
had no row for the hub's power, and make stopped after 95 minutes. The row
was recorded from that build, and a second call of `make -j 3 signoff` in the
same clone remade nothing before the hub's sign-off, which then ended in
SIGNOFF PASS (31 checks, lock, frozen table, levels and record compared), and
ran the shift windows and the integration figures. The `--release` runs of
both ECO levels on that build passed. Release 1.2 has therefore passed in two
calls of `make signoff`, not in one, and a single call from a clean clone of
the release commit is the next run to make.

The flat timing of both ECO levels passes in both modes at SS and FF, the
project's own checks pass on the final netlists, and nothing stands in
[signoff/pending](signoff/pending). CI (`make ci`) passed 15 of 15 steps in
24 minutes in a clean clone of 58f68f5, with 4 threads a run and run 040
beside it (run 039).

Changes since release 1.1:

- ECO 1, the first-fail record (below), at the tile's RTL, model and bench
  through `eco/first_fail.patch`, with the layout ECO of the tile and the
  hub's new GDS and views.
- The hub's sign-off counts each tile at the power of the tile's own
  sign-off, and make fails when its power files differ (run 037).
- Each level's sign-off configuration keeps its shared parts in files of its
  own, so that the ECO's configurations include them.
- `make signoff` runs the hub's sign-off before the shift windows, and
  release 1.1's sign-off is `make signoff-release-1.1`.

## Targets and results

Figures of release 1.2 as built, from run 040 (make signoff from a clean clone
of 58f68f5) unless the row names another run.

| Target | Limit | Result | Run |
|---|---|---|---|
| Cycles per shift, broadcast compare | at most 4.0 | 4.000 | 040, bench `test=workload` |
| Cycles per shift, unicast k = 4 | at most 32.0 | 32.000 | 040, bench `test=unicast` |
| Bench runs, RTL and netlists | all pass | all 12 runs pass at both levels, on RTL and on both netlists | 040 |
| Coverage, lines and branches | at least 90% | 99.6% and 98.9% (tile), 98.7% and 98.4% (hub) | 040 |
| Mutants caught, all and control | 85% and 70% | 93.3% and 90% (tile), 100% and 90% (hub) | 040 |
| Setup and hold slack, SS and FF, both modes, tile | not negative | +2.4 ps and +0.8 ps | 040 |
| Setup and hold slack, SS and FF, both modes, hub | not negative | +4.4 ps and +4.8 ps | 040 |
| Flat timing of both levels, setup and hold | not negative | setup +21 ps (func, SS), hold +5 ps (shift, FF) | 040 |
| Static IR drop, tile | at most 0.6% | 0.19% (func), 0.04% (shift) | 040 |
| Static IR drop, hub | at most 1.8% | 0.86% (func), 0.32% (shift) | 040 |
| Power, broadcast compare and shift | none | 4.69 and 1.56 mW (tile), 41.6 and 13.3 mW (hub) | 040 |
| Shift power, peak 2.5 ns window | none | 30.53 mW at test_ph0, 6.3% over the period's mean (91.0 mW if all tiles shared one phase) | 040 |
| Die area, tile and hub | at most 7,713 and 73,418 um2 | 6,429 and 62,081 um2 | 040 |
| Channels between and beside the tiles | at most 12 um | 11.88 um spine, 4.03 um beside | 039 (`make ci`) |
| Placed cells, hub with eight tiles | about 204,000 | 170,725 in the final netlists (16.3% under) | 040 |
| SLVT share | at most 35% | 0.8% (tile), 8.5% (hub) | 040 |
| Chain balance, tile and top | within 5% | 0.25% (785 to 787 flops) and 0.6% | 040 |
| Scan shift through the four channels | 0 bits wrong | 0 bits wrong in 4 channels of 12,732 to 12,699 shifts | 040 |
| ECO 1 size: cells added, removed, moved; nets rerouted | at most 1,500, 600, 0; 3,000 | 1,133, 216, 0; 2,107 (27 cells resized) | 040 |
| Frozen tables against release 1.1 | pass | tile: ports, pins, pin order, outline, placement, clock tree; hub: also netlist | 040 |
| Sign-off of the ECO tile | SIGNOFF PASS | SIGNOFF PASS, 29 checks; `--release` PASS | 040 |
| Sign-off of the hub with the ECO tiles | SIGNOFF PASS | SIGNOFF PASS, 31 checks, in the second call (see State); `--release` PASS | 040 |

Open items and known weaknesses:

- Release 1.2's `make signoff` passed in two calls in one clean clone (run
  040): the first stopped at the hub's record check, since runs/signoff.csv
  had no row for the hub's power. One call from a clean clone of the release
  commit has not been made.
- The hub holds 170,725 cells with its tiles in the final netlists, 16.3%
  under the 204,000 planned, since the clock gates removed every tile's hold
  multiplexers and storage resets. No logic is added to reach a size.
- The ECO tile's hold slack at FF in func mode is +0.8 ps, on the stream
  input ports, whose window between setup at SS and hold at FF is a few ps
  wide. The choice of the register at the mean clock arrival, from which the
  port budgets count, moved both by up to 6 ps when the ECO moved the mean
  (run 038). Flat timing keeps +5 ps of hold.
- The ECO doubled the tile's clock skew (35 to 72 ps, from the new flops
  behind their leaf buffers) and added 12.6 mm of wire, most of it in scan
  hops from the new flops to chains whose strips lie far from them. No limit
  bounds either.
- The sign-off's bench does not reach the top of the pattern count (it would
  take about 210 s of its 40 s), so the tile's branch of the saturation
  stays uncovered there. The own saturation run of the compare stage covers
  it, and the bench's `test=saturate`, outside its 12 runs, passes (run 039,
  by hand). No run has a compare in the cycle of an APPLY header's load.
- Surviving mutants with written arguments: the APB clock mux's select in
  test mode (no scan path in the RTL), the response FIFO's flush term and a
  bit of the sequencer's window edge (run 029), and at the tile of ECO 1
  `apb_psel` held at 1 in `error & apb_psel`, which APB's protocol makes
  equivalent (run 040).
- In shift mode the APB domains run on the test phases, which stand still
  while the stream reset holds the phase generator, so a power-up in shift
  mode does not reset them (read from the RTL, run 034). Scan loads every
  register of those domains, and func mode resets them again.
- The hub's timing views carry no arc on `test_ph0_out`, a clock made
  inside the hub; the chip top must declare it as a generated clock.
- The sign-off's DRC deck judges a sample of each die's windows.
- The bench repeats a seven-line block that frees the fail bits after an
  overflow in two runs. The ECO's last step walks a path as the release's
  near-miss step does, in 16 lines of its own, since release 1.1's script is
  not edited.

## ECO 1

ECO 1 adds a first-fail record to every tile: the pattern and shift of the
first failing compare since the last CLEAR or stream reset, with that
compare's masked mismatch vector, read over APB at tile offsets 0x4C and 0x50
behind STATUS bit 4 (doc/interface.rst; doc/plan.rst, First-fail record). It
was specified, reviewed (rows E1 to E13 of the design review) and then built
as an ECO of release 1.1:

- `eco/first_fail.patch` changes the tile's RTL, the reference model and the
  bench. make applies it to a copy in `build/eco/src`, and every check of the
  ECO reads the copy.
- The layout ECO (`flow/eco_cones.py`, `flow/sth_tile/eco1_*.tcl`, rules in
  `eco/eco1.mk`) works on release 1.1's routed tile. It synthesizes the
  patched RTL, copies the cones of the new and changed registers into the
  database by register name, removes the gates that drive nothing after that,
  places the new cells with every old cell locked, clocks the new flops from
  the existing tree behind their own clock gates and leaf buffers, stitches
  them into the eight chains, repairs the new paths, routes incrementally,
  fills, and ends with threshold swaps on near misses, which move no cell.
- The hub keeps its netlist, placement and routing, and takes the ECO tile's
  views and GDS. Its timing with them needed no ECO.
- `signoff/sth_tile_eco1.toml` and `signoff/sth_hub_eco1.toml` include the
  locked limits unchanged, with frozen tables against release 1.1 and goals
  for the size of the change set before the layout ECO ran.

## RTL freeze

The RTL was frozen at commit a81e927. The one change to release 1.1's RTL is
the clock gating (commit 97940bb), which the requirements ask for, reviewed
before it was written (rows G1 to G7 of the design review) and recorded in
run 028. ECO 1 changes the tile's RTL only through its patch. The outlines
were derived again from the gated netlist and frozen with it, and the
floorplan check (`flow/check_targets.py`, run in CI) holds each placed level
to them.

| Level | Die (um) | Core (um) | Utilization |
|---|---|---|---|
| `sth_tile` | 112.32 x 57.24 | 110.16 x 55.08 | 54.7% placed, 60% final |
| `sth_hub` | 476.23 x 130.36 | 472.23 x 128.52 | west column 55.7% placed |

## Building

A plain `make` builds release 1.1's levels from the committed files into
`build/`, through GDS and timing views. The main targets:

| Target | What it does |
|---|---|
| `make lint` | lint of the RTL at both levels |
| `make bench` | every testbench run in the simulator |
| `make tile`, `make hub` | synthesis, floorplan, scan, placement |
| `make views`, `make hub-views`, `make hub-gds` | routed layouts, GDS and timing views |
| `make equivalence` | the placed tile proved equal to its RTL |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF with func and shift arcs, netlist, SPEF, SDC and chain descriptions of both levels, in `build/handoff/`, read back by `make handoff-views` |
| `make signoff-tile`, `make signoff-hub` | whole sign-off of a level of release 1.1, and power and drop on the shift workload; the hub's first checks that its power files hold the tile's measured power |
| `make flat-timing` | both levels' final netlists timed flat, both modes at SS and FF |
| `make own-checks` | chain descriptions, scan shift simulation, reset simulation, SLVT share, cell count, the bench's bad inputs, each with its bad input |
| `make shift-windows` | the hub's shift power in each 2.5 ns window of a shift period |
| `make integration-figures` | pin table and clock insertion delays for doc/integration.rst |
| `make signoff-release-1.1` | all of the above for release 1.1 |
| `make eco-src`, `make eco-lint`, `make eco-bench` | the patched copy of ECO 1, its lint and bench |
| `make eco` | ECO 1 from release 1.1's databases, which make builds when they are missing: the ECO tile to GDS and views, and the hub's GDS and views with it |
| `make eco-equivalence` | the ECO tile's placed netlist proved equal to the patched RTL |
| `make signoff-eco-tile`, `make signoff-eco-hub` | whole sign-off of each ECO level |
| `make eco-handoff`, `make eco-own-checks`, `make eco-flat-timing`, `make eco-shift-windows`, `make eco-integration` | the release's checks and hand-off on the ECO levels, with the pattern-count saturation run |
| `make signoff` | every level that ships (release 1.2), from the sources, in one call: release 1.1's databases, ECO 1, the tile's sign-off beside the hand-off and own checks, the hub's sign-off, then the shift windows |
| `make ci` | what CI runs |

The release run is `make -j 3 signoff` in a clean clone with an empty build
folder; each sign-off run and each layout step takes 8 threads.
The test command is `make ci` (CI runs it through `.ci/run`).

## Tools

The project needs the installed sign-off command `signoff`, which judges
every level (`signoff run signoff/sth_tile_eco1.toml`, `signoff run
signoff/sth_hub_eco1.toml` for release 1.2), OpenROAD and KLayout for
pictures and the GDS merge, Verilator, Python 3, patch and GNU make.
Synthesis, layout, simulation and equivalence run on the programs named in
[tools/README.rst](tools/README.rst), which also gives their versions and
which one runs each step.
