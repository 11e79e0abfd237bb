Run 032: a hold margin for the tile's crossings between its clock trees
=======================================================================

The flat timing of the clock-gated levels (run 031) misses hold at FF inside
every tile, on paths that leave one of the tile's clock trees for another::

  flat func FF: setup +0.361 ns, hold -0.012 ns, failing 36
  flat shift FF: setup +1.734 ns, hold -0.009 ns, failing 33

Of the failing ends, all capture in the shift tree in func mode (the ring into
the chain heads, ``in_flight`` into ``shift_edge``, the held scan enable and
capture) or in the APB tree in shift mode (scan hops from the working chain
mask and the stimulus FIFO's head into the APB settings). The tile alone
passes them by 2 ps at its sign-off. At the hub the slews at the tile's clock
pins and the 5% derates on the separate trunks of clk_strm and clk_shift
(about 250 ps each) take about 14 ps more.

The attempt: the flow's repairs in the tile set a hold uncertainty of 30 ps,
20 ps above sign-off's, on the 923 register clock pins of the shift and APB
trees (found by tracing the trees from their clock muxes through buffers and
gates), so that only paths into those trees got hold cells. The tile was laid
out again from the clock step in a separate work tree and timed flat with the
hub of run 030:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 031 tile
     - With the margin
   * - flat func FF hold, failing ends
     - -12 ps, 36
     - -1 ps, 4 (ring into heads)
   * - flat shift FF hold, failing ends
     - -9 ps, 33
     - +1 ps, 0
   * - tile sign-off setup at SS
     - +2.0 ps
     - -1.6 ps (``strm_in_data[1]``)
   * - tile sign-off hold at FF
     - +2.1 ps
     - -5.6 ps (``strm_in_data[26]``)

The margin closed most of the flat misses but moved the layout enough that the
stream input ports, whose window between setup at SS and hold at FF is a few
ps wide, missed both at the tile's own sign-off. The change was therefore not
kept, and the flat hold miss stays listed. The next attempt must keep the
stream input registers and their port paths as they are (held placement and
cells for the port paths, as the ECO does) while the other crossings get their
margin, or bring clk_shift at each tile a few ps ahead of clk_strm at the hub
for the func crossings.
