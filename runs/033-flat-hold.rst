Run 033: flat hold inside the tiles
===================================

Run 031 left flat timing failing hold at FF inside every tile::

  flat func FF: setup +0.361 ns, hold -0.012 ns, failing 36
  flat shift FF: setup +1.734 ns, hold -0.009 ns, failing 33

The two modes had different causes, one in the check and one in the tile's
constraints.

Shift mode: parasitics missing from the check
---------------------------------------------

The tile alone passed the failing scan hops (``u_regs.chain_mask[229]`` into
``u_regs.gen_mask[3].setting[10]``) by 21 ps at its own sign-off, and the flat
check found -8.8 ps on the same cells. The flag's clock-to-output read 61.3 ps
alone and 39.0 ps flat, with a load of 1.0 fF flat against 16.5 fF alone::

     1.0   14.6   39.0 7751.3 v u_tile2/u_regs.chain_mask[229]$_SDFF_PP0_/QN (SDFHx2_ASAP7_75t_R)

``checks/flat_timing.tcl`` read the SPEF files before it defined its two
scenes. The first ``define_scene`` takes over the default scene and its
parasitics, so func was timed with wires and shift with pin loads alone. The
annotation report did not show it, since it counts the parasitics as read and
not for each scene.

The check now defines its scenes first, then reads the files, and asks each
scene's timer for the wire load of 360 sampled nets (40 from each tile and
from the top). With the old order it stops::

  wire loads at FF in func: 360 of 360 sampled nets
  wire loads at FF in shift: 0 of 360 sampled nets
  flat timing: the shift scene at FF times sampled nets without their wires

On run 031's layouts the mended check gives shift at FF +4 ps of hold and no
failing ends. Func is unchanged, since it had its wires all along.

Func mode: the trunks' variation at the tile's pins
---------------------------------------------------

The failing ends all capture on the shift tree from the stream tree. Within
60 ps of failing there were 37 such ends, heads from the ring (21) and
``u_seq.scan_en_held`` and ``u_seq.capture_held`` (8 each), and no path the
other way. At the pins of tile 0::

   clk_strm  234.9 ps early, 266.1 ps late
   clk_shift 233.4 ps early, 266.9 ps late

The ECO stage of the hub centres the two trunks (0.3 ps apart midway), but
each runs about 250 ps from the common port buffer, and the 5% derates part
the early stream edge from the late shift edge by 32 ps. The tile's
constraints declared both clocks ideal and in phase at the pins, so the tile's
own repairs and sign-off saw none of it and left 19 ps on the worst of these
paths.

The tile's func constraints now give paths between clk_strm and clk_shift, in
both directions, 45 ps of hold uncertainty, 35 ps above the rest. Repair then
put 144 more hold cells into the tile, and moved the stream input ports out of
their window at FF (sign-off hold -2.6 ps at ``strm_in_data[24]`` into
``u_slot.s0_data[24]``, 13 ends). Those paths carry the tree's variation from
the reference register to their own at both corners, so each repair breaks
the other corner. The ECO stage, which already sized the cells of setup near
misses for the better of setup and hold, now also takes hold near misses at FF
in both modes (5 ps margin), and walks back the hold path for them. It changed
74 cells, and brought the 13 ports from -1.0 to 4.5 ps or more in the layout's
own timer.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 031
     - Run 033
   * - flat func FF hold (inside the tiles)
     - -12 ps (36 failing)
     - +16 ps (+19 ps), 0 failing
   * - flat shift FF hold
     - -9 ps (33 failing, no wires in shift)
     - +5 ps, 0 failing
   * - flat func SS setup
     - +12 ps
     - +21 ps
   * - tile sign-off setup and hold
     - +2.0 ps, +2.1 ps
     - +2.3 ps, +2.8 ps
   * - tile hold cells, cell area (layout)
     - 2,275, 3,644 um2
     - 2,419, 3,639 um2
   * - hub setup and hold, final (layout)
     - +1.6 ps, +3.0 ps
     - +3.1 ps, +3.9 ps

Flat figures are from ``checks/flat_timing.tcl`` on this run's final
netlists of both levels; the sign-off figures from ``signoff run`` with
``--only slack,clocks,electrical,sdc,constrained,exceptions`` on the tile.
