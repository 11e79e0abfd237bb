Run 043: release 1.3's sign-off and own checks on the working tree
==================================================================

The whole sign-off of both release 1.3 levels on run 042's layouts, each run
with ``--record`` so that runs/signoff.csv holds both levels' rows before
the clean call (run 044), and power and drop on the shift workload; then the
hand-off, the own checks, the flat timing, the equivalence, the shift
windows and the integration figures by their make targets. 8 jobs a sign-off
run (4 for the shift power of the tile).

Sign-off::

  PASS  frozen       8 of 8 items passed, 116 s
          note: clock_tree: frozen.except allows 54 changes
          note: logic: frozen.except allows 36 changes
  SIGNOFF PASS sth_tile_r13: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
  PASS  frozen       8 of 8 items passed, 113 s
          note: clock_tree: frozen.except allows 36 changes
          note: logic: frozen.except allows 24 changes
  SIGNOFF PASS sth_hub_r13: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen tables kept logic as well as ports, pins, pin order, outline,
placement and clock tree: the sign-off accepts the spares under ``except``
(the spare flops and clock gates count as clock-tree changes, the tie nets
as logic changes). The record check had nothing to compare, as these runs
wrote the rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile, release 1.2 (run 041)
     - Tile, release 1.3
     - Hub, release 1.2 (run 041)
     - Hub, release 1.3
   * - setup, hold slack
     - +2.4 ps, +0.8 ps
     - +2.8 ps, +3.4 ps
     - +4.4 ps, +4.8 ps
     - +4.4 ps, +4.8 ps
   * - power, broadcast compare / shift
     - 4.687 / 1.562 mW
     - 4.687 / 1.563 mW
     - 41.58 / 13.33 mW
     - 41.58 / 13.34 mW
   * - static drop, func / shift
     - 0.19% / 0.04%
     - 0.19% / 0.04%
     - 0.86% / 0.32%
     - 0.86% / 0.32%
   * - placed cells (sign-off's count)
     - 19,607
     - 19,931
     - 13,869
     - 14,085
   * - utilization
     - 61.6%
     - 62.3%
     - 87.2%
     - 87.2%
   * - clock skew, latency at SS
     - 71.6 ps, 294.0 ps
     - 71.6 ps, 294.0 ps
     - 676.5 ps, 878.2 ps
     - 676.5 ps, 878.2 ps
   * - coverage, mutants
     - 99.6% / 98.9%, 93.3% / 90%
     - the same
     - 98.7% / 98.4%, 100% / 90%
     - the same
   * - cells added, removed, moved, resized; nets rerouted
     -
     - 324, 0, 0, 14; 81
     -
     - 216, 0, 0, 0; 60

Worst slack by mode and corner, sign-off's figures (ps), release 1.2 (run 041)
against release 1.3:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Tile setup
     - Tile hold
     - Hub setup
     - Hub hold
   * - func SS
     - +2.4 / +2.8
     - +10.5 / +13.6
     - +4.4 / +4.4
     - +11.2 / +11.2
   * - func FF
     - +77.4 / +79.2
     - +0.8 / +3.4
     - +153.5 / +153.4
     - +4.8 / +4.8
   * - shift SS
     - +769.8 / +769.8
     - +13.9 / +15.4
     - +476.1 / +476.1
     - +11.2 / +11.2
   * - shift FF
     - +867.5 / +867.5
     - +3.2 / +4.3
     - +1518.2 / +1518.1
     - +4.8 / +4.8

Mean clock arrival at the registers (ps, SS / FF), equal in both releases to
0.1 ps: tile clk_strm 269.9 / 141.6, clk_apb 287.1 / 153.7, clk_shift 294.0 /
157.7, clk_scan 282.2 / 147.7; hub clk_strm 661.9 / 357.2, clk_apb 703.2 /
365.1, test_ph0 878.2 / 450.7. The spares join no tree, so insertion delay
and skew are release 1.2's.

The spare cells draw no power in either workload (their clocks and inputs
are tied). The tile's shift power rose by 0.13 uW (1.56238 to 1.56251 mW),
from the 14 swapped cells, which moves its rounded figure from 1.562 to
1.563 mW. The hub's power files now carry the tile's 1.563 mW in shift, which
make checks against the tile's report before the hub's sign-off.

Own checks on the final netlists::

  views PASS: sth_tile, 700 ports in LEF and 3 corners, 689 clocked ports in func, 688 clocked ports in shift,
  unread inputs 2, 324 spare cells with the leaves of 3 clocks
  views PASS: sth_hub, 4285 ports in LEF and 3 corners, 4260 clocked ports in func, 156 clocked ports in shift,
  unread inputs 1, 216 spare cells with the leaves of 2 clocks
  scan-sim PASS: 4 channels, lengths 12732, 12732, 12707, 12699
  RESET PASS
  slvt PASS: build/tile/final.v: 0.8% of cells are SLVT, limit 35%
  slvt PASS: build/hub/final.v: 8.5% of cells are SLVT, limit 35%
  cell count: 13869 in the top + 8 x 19607 in the tiles = 170725 placed cells, 204000 planned, -16.3%; taps 0 and
  spare cells 216 + 8 x 324 = 2808 aside
  flat func SS: setup +0.020 ns, hold +0.033 ns, failing 0
  flat shift FF: setup +1.517 ns, hold +0.005 ns, failing 0
  flat-timing PASS

The chain descriptions below their header lines equal release 1.2's (run
041), since no spare is on a chain.
The flat timing's unconstrained endpoints are 19 in func and 976 in shift,
as in release 1.2 (run 041). Every bad input of the own checks failed as it
must.

Shift windows and integration figures::

  shift-windows PASS: peak test_ph0 30.533 mW, period mean 28.731 mW, peak over mean 1.063; on one phase 91.039 mW

The pin table equals release 1.2's. The clock insertion delays are within
0.1 to 0.3 ps of release 1.2's (``clusN_shift_clk`` 797.9, 572.5 and 446.4 ps
at SS, TT and FF).

The layout repeats run 042's, and CI (``make ci``) in a clean clone of
27eb826 with 4 threads a run passed 15 of 15 steps in 26 minutes, beside the
clean run 044.

``--release`` runs of both levels on this build, 4 jobs each, after the
shift power runs::

  SIGNOFF PASS sth_tile_r13: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS sth_hub_r13: 31 passed; not applicable: antenna, rebuilt, faults

With the rows of this run written, the record check compared them there (29
and 31 checks, against 28 and 30 above).
