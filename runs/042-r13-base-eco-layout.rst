Run 042: release 1.3's base ECO, spare clusters and decap
=========================================================

``make r13`` on the working tree, from run 040's build of releases 1.1 and
1.2 (whose final DEFs run 041 rebuilt byte for byte), 8 threads a layout
step.

Trials
------

Four trial layouts came before this one. Each was read against the spare
check, and each fix went into the next. The goals in the sign-off
configurations were written from the plan after trial 1 and before any
sign-off run; trial 1's frozen figures (306 cells added, 72 nets rerouted)
were in hand then.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tile: farthest register, cluster spread
     - Hub: farthest register, cluster spread
     - Cause found
   * - 1: 6 x 3 grid, cells laid from 2.2 um west of each point
     - 19.87 um, 7.2 um
     - 41.85 um, 59 um
     - the block's offset moved each cluster 1.1 um west; the hub's column
       is a placement region that the legalizer keeps other cells out of
   * - 2: clusters moved to the nearest run with room
     - 21.10 um (20 clusters), 2.9 um
     - 50.69 um, 15 um
     - the nearest room lay away from the registers that the point serves,
       and the hub's clusters were still kept out of the column
   * - 3: symmetric blocks; a point moves only where the cluster does not
       fit, to the fitting place nearest the registers it serves
     - 18.61 um, 4.0 um
     - 43.69 um, 58.5 um
     - the region, as in 1
   * - 4: clusters inside a region join it
     - (as 3)
     - 34.12 um, 5.0 um
     - the column has no run for a flop between y = 9 and 59 um and between
       71 and 104 um
   * - 042: 18 cells a cluster (a second XOR2), so 12 clusters in the hub
     - 18.64 um, 3.4 um
     - 30.99 um, 5.1 um
     -

Before trial 1 a version placed decap with ``filler_placement`` and DECAP
masters alone, which stops at the first gap narrower than the narrowest decap
(``DPL-0002``, 3 sites); decap and filler masters now go in one call.

Spares
------

The tile holds 18 clusters (6 x 3) and the hub 12 (11 in the west column,
1 at the row-turn station), each of 18 cells from flow/spares/mix.tsv. The
spare check::

  spares: 18 clusters, 18 with a spare flop and at least 8 spare gates; 324 spare cells: AOI22x1_ASAP7_75t_R 18,
  BUFx2_ASAP7_75t_R 36, BUFx4_ASAP7_75t_R 18, ICGx1_ASAP7_75t_R 18, INVx1_ASAP7_75t_R 36, NAND2x1_ASAP7_75t_R 36,
  NOR2x1_ASAP7_75t_R 36, OAI22x1_ASAP7_75t_R 18, SDFHx1_ASAP7_75t_R 36, TIEHIx1_ASAP7_75t_R 18, TIELOx1_ASAP7_75t_R 18,
  XOR2x2_ASAP7_75t_R 36
  spares: 6405 registers; the farthest, u_compact.partial\[63\]$_SDFF_PP0_, lies 18.64 um from cluster c17 (limit 20.0 um);
  cells lie up to 3.36 um from their cluster's centre
  spares: PASS
  spares: 12 clusters, 12 with a spare flop and at least 8 spare gates; 216 spare cells: ...
  spares: 639 registers; the farthest, u_slot_table.gen_entry\[5\].entry_group\[1\]$_SDFF_PP0_, lies 30.99 um from
  cluster c02 (limit 36.0 um); cells lie up to 5.11 um from their cluster's centre
  spares: PASS

The copy of the tile without cluster c00 fails at 29.35 um, and the copy of
the hub without the station's cluster c11 at 456.34 um (a station register).

Each cluster has a TIELOx1 and a TIEHIx1 and their two nets, 36 tie nets in
the tile and 24 in the hub. The legalizer moved 2 tile cells more than 12
rows (up to 4.6 um) and 10 hub cells (up to 6.6 um).

Decap
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Decap taken out beside spares
     - Decap taken out at markers
     - Decap cells
     - Decap area
   * - sth_tile
     - 211
     - 0 (the checker found no marker)
     - 11,829
     - 2,035.1 um2
   * - sth_hub
     - 103
     - 0
     - 19,214
     - 5,223.7 um2

Timing and change
-----------------

The stream input ports by the layout's timer (worst endpoint, ps):

.. list-table::
   :header-rows: 1

   * - Scene
     - Release 1.2
     - After tie routing
     - After swaps
   * - SS func setup
     - +4.3
     - +6.6
     - +4.4
   * - FF func hold
     - +2.8
     - +2.8
     - +3.4
   * - FF shift hold
     - +4.2
     - +4.3
     - +4.9

The swap step changed 14 cells: ten on stream-port paths (AND2x2 from LVT to
RVT, port buffers BUFx4 from LVT to SLVT) and four hold buffers (SLVT to
LVT), and moved the ports' worst
endpoints as shown; sign-off then read setup +2.8 ps and hold +3.4 ps
against release 1.2's +2.4 and +0.8 (run 043). The trees did not change:
sign-off's clock figures are release 1.2's (skew 71.6 ps, latency 294.0 ps
at SS). The hub's timer read +3.1 ps setup and +3.9 ps hold before and after.

The tile's frozen figures: 324 cells added, 0 removed, 0 moved, 14 resized,
81 nets rerouted (36 tie nets and 45 that the router moved aside).
Utilization rose from 61.6% to 62.3% and wire from 141,778 to 142,042 um.

The project's equivalence proof of the placed tile against the RTL ended
undecided, as it does on release 1.2's final tile (tried for comparison),
and counts as a fail. The placed tile with its spares against release 1.2's
final netlist: equal in about a minute; the same job with one inverter
(``_13983_``) turned into a buffer: not equal. See tools/README.rst for the
excerpts.

.. image:: img/sth_tile_r13_routed.png

.. image:: img/sth_hub_r13_routed.png
