Integration notes
=================

``sth_hub`` is delivered as one hard macro for the chip top, with the eight
``sth_tile`` instances merged into its layout. The chip sees the hub's pins
only. The tile views are delivered as well, for flat timing and for
debugging.

Placement at the chip top
-------------------------

The hub is a strip of 519.1 x 141.4 um (frozen at RTL freeze). The stream and APB pins lie on its
west edge, which faces the die edge where the test port is, one retiming
stage away. The north edge carries the chain pins of clusters 0 to 3 and the
south edge those of clusters 4 to 7, each group directly outside its tile, so
each cluster's 256 heads and 256 tails should be placed against that stretch
of edge. Pin order along each stretch is chain order, head c beside tail c,
with ``clusN_shift_clk``, ``clusN_scan_en`` and ``clusN_capture`` at its
centre. Each chain pin has a buffer of the hub 1 to 2 um inside the edge
(BUFx2, and BUFx4 for ``clusN_shift_clk``), whose load is budgeted at 20 fF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Mode
     - Notes
   * - ``clk_strm``
     - 1.0 GHz
     - func
     - stream clock; its tree inside the hub is balanced to the tiles
   * - ``clk_apb``
     - 100 MHz
     - func
     - asynchronous to clk_strm
   * - ``clk_test``
     - 400 MHz
     - shift
     - divided into four phases inside the hub
   * - ``clusN_shift_clk``
     - 250 MHz, gated
     - func
     - forwarded clock of cluster N, one pulse a shift; chain ports are timed
       against it at the hub's pins
   * - ``test_ph0_out``
     - 100 MHz
     - shift
     - the phase that shifts ``test_si`` and ``test_so``

Resets
------

``rst_strm_n`` and ``rst_apb_n`` are asynchronous and active low, and each is
synchronized inside the hub. They may be asserted independently, with the
outcomes given in doc/plan.rst (Resets). ``rst_strm_n`` also resets the test
phase generator, so the tester should hold it low for at least four clk_test
cycles before a scan load.

Test modes
----------

``test_mode`` and ``test_scan_en`` are static: both 0 in func mode and both 1
in shift mode. The four scan channels run from ``test_si[p]`` to
``test_so[p]``.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Made by
   * - GDS
     - hub (tiles merged), tile
     - make
   * - LEF abstract
     - hub, tile
     - make
   * - Liberty at SS, TT and FF
     - hub, tile
     - make, one session a corner, from an SDC without driving cells
   * - Final netlist with the chain description
     - hub, tile
     - make
   * - SPEF
     - hub, tile
     - make
   * - SDC, func and shift
     - hub, tile
     - constraints/

``make handoff`` builds them and collects them, named by level, in
build/handoff/sth_tile and build/handoff/sth_hub, with the scan channel
description of the hub. The Liberty views hold the arcs of func mode alone.
In shift mode the tiles' registers take their test phase through the tile's
clock muxes, which a view cannot show, so shift-mode timing across the tile
boundary rests on the flat timing of both netlists (``make flat-timing``,
run 025 in runs/). The flow that builds these views, and their state, are
described in the README and runs/.
