Run 030: the hub around the clock-gated tiles
=============================================

The gated tile of run 028 is 112.32 x 57.24 um, so the hub's floorplan,
derived from the tile's abstract, gives a die of 476.23 x 130.36 um with the
spine at 11.88 um (44 rows), and a bump array of 10 by 3 whose source list the
floorplan step compared with the sign-off configuration and found changed.
The floorplan check passes 15 of 15 targets on the placed hub, among them the
spine at most 12 um, which failed on run 024's floorplan::

  FAIL spine channel: 12.15 um (at most 12 um)
  PASS spine channel: 11.88 um (at most 12 um)

The tiles' views now carry their shift arcs (``scan_in``, ``scan_out``,
``clk_scan`` and the cluster ports on ``clk_scan``), so the hub's shift mode
timed the tile boundary for the first time. Four layouts followed, each
started at the clock step.

1. The clock step stopped at ``ODB-0370``: the top's clock gates, kept from
   changes, refused to have their clock pin moved to the delayed top root.
   The clock step now lifts that for the move alone.
2. Every tile's cluster ports and ``scan_en`` were timed against test_ph0,
   whatever the tile's phase, and missed by up to 3.9 ns at SS
   (``u_tile4/scan_en``, ``clus2_head[209]``). Those setup misses kept hold
   repair off the cluster heads, which missed hold by 1.5 ps at FF in func
   mode. ``test_scan_en`` is now bounded by one phase period with no hold
   check, as the resets are, since it is held through the shift and reaches
   gates on all four phases.
3. With each tile's cluster ports on its own phase, the budgets counted from
   the ideal edge, because no top register stands on test_ph1 to test_ph3,
   and the tails missed hold by up to 393 ps; ``test_so``, timed against the
   fall of test_ph0 at which the top's lockup latch passes the bit on, missed
   hold by 110 ps. ``test_si`` now counts from the fall of test_ph1 at T0's
   clock pin with 2.5 ns outside, ``test_so`` is strobed at the rise of
   test_ph0 with 2.5 ns outside, and the cluster ports, which carry nothing in
   shift mode because each tile holds its cluster's shift clock low, are not
   timed at the hub in that mode. The scan shift simulation drives and
   strobes at the same edges.
4. The cluster heads beside each forwarded clock kept -1.5 ps of hold at FF,
   and their port buffers are already of the slowest threshold. The ECO now
   also tries each forwarded clock's port buffer in the other thresholds:
   SLVT for all eight, cluster ports from -1.5 to +6.0 ps at worst.

The flow ended at +4.5 ps setup and -0.1 ps hold (a stream input in shift mode
at FF, in the flow's estimate). Sign-off of that layout, in a separate work
tree without the lock comparison, then gave::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  FAIL  crossings    6 of 7 items passed
          fail unlisted/func: 4 crossings with no [[crossing]] entry: test_si[3] (asynchronous) to u_tile0.scan_in[6]
  FAIL  exceptions   2 of 3 items passed
          fail paths: 2 of 25 exceptions match no path in any mode: set_max_delay at constraints/sth_hub.func.sdc:86, ...

In func mode ``test_si`` now reaches only T0's scan inputs, which T0's func
view does not time, so its bounds matched nothing; they were removed and the
structural crossing is listed with that reason. ``equiv`` and ``rtl`` pass
with the channel order of run 027, so the two ``tool:`` rows are gone.
The ``record`` figures were written anew from this layout (setup +1.3 ps,
hold +5.7 ps, power 41.7 mW on broadcast compare).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024
     - This run
   * - die (um)
     - 519.106 x 141.43
     - 476.23 x 130.36
   * - spine (um)
     - 12.15
     - 11.88
   * - bumps
     - 11 by 3
     - 10 by 3
   * - cells, placed / final, with eight tiles
     - 206,788 / 223,203
     - 136,860 / 163,249
   * - power, broadcast compare (mW)
     - 88.4
     - 41.7
   * - static drop, broadcast compare (VDD / VSS)
     - 1.74%
     - 0.78% / 0.86%
   * - sign-off setup / hold slack
     - +6.7 ps / +3.9 ps
     - +1.3 ps / +5.7 ps
   * - ``equiv``, ``rtl``
     - open (``tool:`` rows)
     - pass

The whole sign-off of both levels ran next from a clean clone (run 031).
