Run 031: make signoff in one call from a clean clone
====================================================

``make -k -j 3 signoff`` ran once from a fresh clone of commit f879cc4, with
an empty build folder, beside the folder that holds the locked limits, so the
lock was compared. It rebuilt both levels from the sources to GDS and views,
ran both whole sign-offs, the tile's and the hub's power and drop on the
shift workload, the shift power by window, the flat timing and the bad
inputs. It started at 21:52 and the hub's last sign-off run ended at 00:09, after 132 minutes for the make call.

The tile's layout is byte for byte that of run 028 (same placement and final
DEF). The hub's differs from run 030's, whose placement was made before the
last shift constraints.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile and hub flows to GDS and views
     - done, 0 DRC and 0 antenna faults at both levels
   * - whole sign-off, ``sth_tile``
     - SIGNOFF PASS, 28 passed, lock compared
   * - whole sign-off, ``sth_hub``
     - SIGNOFF FAIL, 29 passed, ``record`` failed (cell area 1,486.7 against 1,518.5 recorded, excepted ends 5,874 against 5,842); the figures had been recorded from run 030's layout, whose placement preceded the last shift constraints
   * - power and drop on the shift workload, tile and hub
     - done by hand after the run for the hub, since the make rule stops after a failed whole run: tile 1.53 mW and 0.05% drop, hub 13.0 mW and 0.33% VDD, 0.37% VSS
   * - shift power by window
     - PASS, peak test_ph0 29.85 mW, mean 27.92 mW, on one phase 88.0 mW
   * - flat timing
     - FAIL, hold at FF -12 ps in func mode (36 ends) and -9 ps in shift mode
       (33 ends), all inside the tiles
   * - hand-off views read back
     - FAIL in the run, on a command of the shift constraints that the check
       did not read; PASS with the check mended (commit after this run)
   * - own checks on the final netlists
     - not run by the make call, since the hand-off had failed; run by hand
       on the same build afterwards: all pass
   * - integration figures
     - not run by the make call; run by hand afterwards: pass

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Hub
   * - setup and hold slack at sign-off
     - +2.0 ps, +2.1 ps
     - +0.5 ps, +4.0 ps
   * - coverage, lines and branches
     - 99.5%, 99.4%
     - 98.6%, 98.7%
   * - mutants caught, all and control
     - 93.3% (28 of 30), 90% (18 of 20)
     - 96.7% (29 of 30), 90% (18 of 20)
   * - power, broadcast compare and shift
     - 4.67 mW, 1.53 mW
     - 41.5 mW, 13.0 mW
   * - static drop, broadcast compare and shift
     - 0.18%, 0.05%
     - 0.69% VDD and 0.86% VSS, 0.33% VDD, 0.37% VSS
   * - cells placed and final
     - 15,812 and 18,565
     - 10,374 and 14,367 in the top; 136,870 and 162,887 with the tiles
   * - SLVT share
     - 0.9%
     - 8.9%
   * - scan shift simulation
     - 4 channels of 12,524, 12,524, 12,515 and 12,507 shifts, 0 bits wrong
     -

The flat timing misses are those that run 032 tried to close. Their cause lies
in the tile, whose crossings between its clock trees keep 2 ps of hold alone
and about 14 ps less under the hub's slews and trunk derates.

Failures and what followed
--------------------------

A first attempt of this run, from commit 9524ae4, stopped at the flat
timing: the shift constraints named ``u_tile0/clk_scan`` as a reference pin,
which is no leaf pin when the tiles are flat (``STA-3437``). The constraints
now take the tiles' own registers when the tiles are modules, and the run was
started again from a fresh clone. In this run the hand-off view check stopped
on ``get_property``, which those constraints use and which the check did not
read; ``make -k`` went on with every other target, but the own checks and the
integration figures, which follow the hand-off in the make rule, did not run
and were run by hand on the same build. Both fixes landed after this run.

The tile's ``--release`` run on this build: SIGNOFF PASS, 28 checks, with the release bars.
