Run 035: make signoff from a clean clone, with both levels closed
=================================================================

``make -k -j 3 signoff`` ran once from a fresh clone of commit c3fba87, with
an empty build folder, beside the folder that holds the locked limits, so the
lock was compared. It started at 03:12 and ended after 86 minutes with every
target made but ``signoff-hub``.

The shift-window power runs held two of the three job slots until the tile's
sign-off was nearly done, so the hub's whole sign-off had not started after an
hour. To finish within the session, its rule's two commands were started by
hand at 04:15 on the same build, with the same options and output folders.
When make reached the rule, its own run stopped at once because that folder
was in use, so make did not run the own checks and integration figures that
follow; they were run by hand on the same build after make ended, with the
rule's own commands.

Both levels' final DEFs are byte for byte those of run 033, from which the
sign-off figures in runs/signoff.csv were recorded.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - tile and hub flows to GDS and views
     - done, 0 DRC and 0 antenna faults at both levels
   * - whole sign-off, ``sth_tile``
     - SIGNOFF PASS, 28 passed, lock and record compared
   * - whole sign-off, ``sth_hub`` (started by hand, see above)
     - SIGNOFF PASS, 30 passed, lock, levels and record compared
   * - power and drop on the shift workload
     - tile 1.52 mW and 0.04% drop; hub 13.05 mW and 0.28% VDD, 0.32% VSS
   * - shift power by window
     - PASS, peak test_ph0 29.60 mW, period mean 27.80 mW, on one phase 87.6 mW
   * - flat timing
     - PASS, worst setup +21 ps (func, SS), worst hold +5 ps (shift, FF); its
       bad input (stream clock at half its period) fails with setup -479 ps
   * - hand-off views read back
     - PASS at both levels, and both bad inputs fail
   * - own checks on the final netlists (by hand)
     - all pass, each bad input fails
   * - integration figures (by hand)
     - pass, bad input fails
   * - ``signoff run --release`` on the tile (same build)
     - SIGNOFF PASS, 28 passed, with the release bars

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Hub
   * - setup and hold slack at sign-off
     - +2.3 ps, +2.8 ps
     - +4.4 ps, +4.6 ps
   * - coverage, lines and branches
     - 99.5%, 99.4%
     - 98.6%, 98.7%
   * - mutants caught, all and control
     - 93.3% (28 of 30), 90% (18 of 20)
     - 96.7% (29 of 30), 90% (18 of 20)
   * - power, broadcast compare and shift
     - 4.65 mW, 1.52 mW
     - 41.46 mW, 13.05 mW
   * - static drop, broadcast compare and shift
     - 0.19%, 0.04%
     - 0.72% VDD and 0.86% VSS, 0.28% VDD and 0.32% VSS
   * - cells in the final netlist
     - 18,690
     - 13,869 in the top; 163,389 with the tiles
   * - SLVT share
     - 0.6%
     - 8.5%
   * - scan shift simulation
     - 4 channels of 12,524, 12,524, 12,515 and 12,507 shifts, 0 bits wrong
     -

From the whole runs::

  tile: PASS  slack        36 of 36 items passed, 1491 s
  tile: PASS  record       17 of 17 items passed, 0 s
  tile: SIGNOFF PASS sth_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  hub:  PASS  slack        42 of 42 items passed, 350 s
  hub:  PASS  levels       1 of 1 items passed, 0 s
  hub:  PASS  record       17 of 17 items passed, 0 s
  hub:  SIGNOFF PASS sth_hub: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat timing::

  flat func SS: setup +0.021 ns, hold +0.049 ns, failing 0
  flat shift SS: setup +0.455 ns, hold +0.009 ns, failing 0
  flat func FF: setup +0.401 ns, hold +0.016 ns, failing 0
  flat shift FF: setup +1.517 ns, hold +0.005 ns, failing 0
  flat-timing PASS

The mutant that run 034 set out to catch survived here::

  survivor 6 (all): rtl/sth_fifo.sv:57: u_tile0.u_expected_fifo.accept stuck at 1
    in 'accept & write_slot[i]', in the logic of u_tile0.u_expected_fifo.slot_load

In the sign-off's mutated netlist the held term feeds the load enable of slot
0 alone (``_29271_ & _23595_[0]``), while run 034 had put the fault into every
slot. ``test=expfull`` fills the FIFO after 48 pushes since the APPLY, and
since each push takes the next of the 23 slots, its full FIFO has the write
pointer on slot 2 (derived from the push count, not observed). A test that
fills the FIFO at every pointer position would reach slot 0; it is not
written yet, and the survivor stays listed.

Not run: the hub's ``--release`` run, which would take another 75 minutes.
