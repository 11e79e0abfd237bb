Run 044: release 1.3's make signoff in one call from a clean clone
===================================================================

``make -j 3 signoff`` ran once in a fresh clone of commit 27eb826, a sibling
of the project's tree so that the lock was compared, with an empty build
folder and 8 threads for each layout step and sign-off run. It ended by
itself after 2 h 24 min with exit 0 (20:14 to 22:39, beside CI and the
``--release`` runs of run 043 on the same machine). No step was started by
hand.

It built release 1.1's tile and hub, ECO 1 (release 1.2's tile), the base
ECO of both levels with their GDS and views, then ran the tile's whole
sign-off beside the hand-off with the spare lists, the own checks with the
spare check and its bad inputs, the flat timing and the equivalence, then
the hub's whole sign-off, the shift windows and the integration figures.

Sign-off::

  PASS  lock         1 of 1 items passed, 0 s
  SIGNOFF PASS sth_tile_r13: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  PASS  lock         1 of 1 items passed, 0 s
  SIGNOFF PASS sth_hub_r13: 31 passed; not applicable: antenna, rebuilt, faults

Both runs compared the frozen tables against release 1.2, the goals and the
record (the rows written in run 043). The final DEFs of release 1.1's tile
and hub, ECO 1's tile (whose last step now sources the threshold swap from
its own file) and both release 1.3 levels, and both spare lists, equal the
working tree's (runs 041 to 043) byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Hub
   * - setup, hold slack
     - +2.8 ps, +3.4 ps
     - +4.4 ps, +4.8 ps
   * - power, broadcast compare / shift
     - 4.687 / 1.563 mW
     - 41.58 / 13.34 mW
   * - static drop, func / shift
     - 0.19% / 0.04%
     - 0.86% / 0.32%
   * - coverage, lines / branches
     - 99.6% / 98.9%
     - 98.7% / 98.4%
   * - mutants caught, all / control
     - 93.3% / 90%
     - 100% / 90%
   * - cells added, removed, moved, resized; nets rerouted
     - 324, 0, 0, 14; 81
     - 216, 0, 0, 0; 60
   * - placed cells, utilization
     - 19,931, 62.3%
     - 14,085, 87.2%

Own checks and figures::

  spares: 6405 registers; the farthest, u_compact.partial\[63\]$_SDFF_PP0_, lies 18.64 um from cluster c17
  (limit 20.0 um); cells lie up to 3.36 um from their cluster's centre
  spares: PASS
  spares: 639 registers; the farthest, u_slot_table.gen_entry\[5\].entry_group\[1\]$_SDFF_PP0_, lies 30.99 um
  from cluster c02 (limit 36.0 um); cells lie up to 5.11 um from their cluster's centre
  spares: PASS
  spares: FAIL u_seq.drops\[47\]$_SDFFE_PP0P_ lies 29.35 um from the nearest usable cluster, over 20.0 um
  spares: FAIL u_station.strm_out_data\[17\]$_SDFF_PP0_ lies 456.34 um from the nearest usable cluster, over 36.0 um
  views PASS: sth_tile, ... 324 spare cells with the leaves of 3 clocks
  views PASS: sth_hub, ... 216 spare cells with the leaves of 2 clocks
  flat func SS: setup +0.020 ns, hold +0.033 ns, failing 0
  flat shift FF: setup +1.517 ns, hold +0.005 ns, failing 0
  scan-sim PASS: 4 channels, lengths 12732, 12732, 12707, 12699
  RESET PASS
  slvt PASS: build/tile/final.v: 0.8% of cells are SLVT, limit 35%
  slvt PASS: build/hub/final.v: 8.5% of cells are SLVT, limit 35%
  cell count: 13869 in the top + 8 x 19607 in the tiles = 170725 placed cells, 204000 planned, -16.3%; taps 0 and
  spare cells 216 + 8 x 324 = 2808 aside
  shift-windows PASS: peak test_ph0 30.533 mW, period mean 28.731 mW, peak over mean 1.063; on one phase 91.039 mW

The placed tile with its spares was proved equal to release 1.2's final
netlist (``make r13-equivalence``; excerpts in tools/README.rst). The two
``spares: FAIL`` lines are the bad inputs (the tile without cluster
c00, the hub without the station's cluster), which must fail and did.

The integration figures (pin table and clock insertion delays) equal run
043's. The peak resident memory of any one step was 5.6 GB.

Release 1.3 is signed off at both levels by this run.
