Run 040: make signoff from a clean clone, ECO 1
===============================================

``make -j 3 signoff`` ran in one call in a fresh clone of commit 58f68f5,
with an empty build folder and 8 threads for each layout step and sign-off
run, and ended by itself after 95 minutes (exit 2). It built release 1.1's tile
and hub, the ECO tile and the hub's new GDS and views, then ran the ECO
tile's whole sign-off beside the hand-off, the own checks and flat timing,
then the hub's whole sign-off, which failed its record check, so make
stopped before the hub's shift power, the shift windows and the integration
figures. No step was started by hand.

The clean build repeated the main build's: the cone comparison found the
same 102 new and 33 changed registers, the layout ECO removed the same 216
gates (the committed frozen table matched the one written), and the ECO
tile's figures equal run 038's.

Sign-off::

  SIGNOFF PASS sth_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  FAIL  record       15 of 16 items passed, 0 s
  SIGNOFF FAIL sth_hub_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The record check failed on one figure::

  listed 1 figures are not in runs/signoff.csv (--record writes them): power_mw

The ECO levels' rows had been written on the main build from runs of single
checks (run 039), so that the clean run would find rows at all. At the hub
the power check reads the tile's whole run, which did not exist there, so
the hub's row had no power. Every other check of the hub passed: the lock,
the frozen table, the levels (the ECO tile's run above), the bench on RTL
and both netlists, coverage, mutants, timing, power, drop, DRC and LVS.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO tile
     - ECO hub
   * - setup, hold slack
     - +2.4 ps, +0.8 ps
     - +4.4 ps, +4.8 ps
   * - power, broadcast compare / shift
     - 4.687 / 1.562 mW
     - 41.58 mW / not run
   * - static drop, func / shift
     - 0.19% / 0.04%
     - 0.86% / not run
   * - coverage, lines / branches
     - 99.6% / 98.9%
     - 98.7% / 98.4%
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - frozen table
     - PASS: ports, pins, pin order, outline, placement, clock tree
     - PASS: ports, netlist, clock tree, placement, pins, pin order, outline
   * - goals
     - 1,133 added, 216 removed, 0 moved, 2,107 nets rerouted
     - the release's (die area)

Own checks on the final netlists: flat timing PASS (func SS setup +21 ps,
shift FF hold +5 ps; the half-period clock fails it at -479 ps), chain trace
and scan shift through the four channels (0 bits wrong in 12,732 to 12,699
shifts), reset simulation PASS, SLVT share 0.8% in the tile and 8.5% in the
hub, cell count 13,869 in the top and 8 x 19,607 in the tiles, 170,725
placed cells (16.3% under the 204,000 planned), the pattern-count saturation
run, the hand-off views read back at both levels, and every bad input failing
as it should. The shift windows and the integration figures did not run.

The mutants that survived at the tile: the APB clock mux's select in test
mode and the response FIFO's flush term and a bit of the sequencer's window
edge, which run 029 argued, and, new to this draw, ``apb_psel`` held at 1 in
``error & apb_psel``. The error flag is set only at the end of a setup
phase and cleared at the end of that access, and APB keeps ``apb_psel`` high
over the whole access, so the term changes no output under the protocol.
The uncovered branch of the tile is the saturation of the pattern count,
which the own saturation run covers.

Second call
-----------

The hub's power row was recorded from this build (``--only power --record``,
41.576 mW) and copied into runs/signoff.csv (commit 6f8455f). The clone's
checkout then differed from 58f68f5 in that row alone. A second call of
``make -j 3 signoff`` in the same clone remade nothing up to the hub's
sign-off (``Nothing to be done for 'eco'``, ``... for 'signoff-eco-tile'``),
ran the hand-off, own checks and flat timing again, then the hub's sign-off,
its shift power, the shift windows and the integration figures, and ended by
itself after 77 minutes (exit 0)::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sth_hub_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The hub's shift workload gave 13.33 mW and 0.32% of drop in the top's grid.
The shift windows::

  test_ph0   3.087   0.040   30.530    3.408
  test_ph1   0.555  11.309   27.998   91.030
  test_ph2   0.948   0.016   28.391    1.072
  test_ph3   0.554   2.356   27.997   19.405
  shift-windows PASS: peak test_ph0 30.530 mW, period mean 28.729 mW, peak over mean 1.063; on one phase 91.030 mW

The integration step measured the same pin table and the same insertion
delays as run 035, apart from the ``clusN_shift_clk`` pins, 0.2 to 0.4 ps
later, and its bad input failed as it should.

The ``--release`` runs on this build both ended in SIGNOFF PASS: the ECO
tile's (29 checks, 35 minutes, started after the tile's sign-off) and the
hub's (31 checks, started beside the hub's sign-off of the second call,
after the power row was recorded).

Release 1.2 has therefore passed both levels' whole sign-offs, their
release runs and every own check on one clean build, but in two calls of
``make signoff`` rather than one. One call from a clean clone of the release
commit is the next run to make.
