Run 026: shift power by phase window
====================================

The four test phases stagger the shift current. This run measures the hub's
shift power in each 2.5 ns window of one 10 ns shift period, on the layouts of
run 024 (before the clock gates) and the shift workload of the testbench
(``test=shift``, random scan data on every chain). It was made by::

  make -j 2 shift-windows WINDOWS=build/shift-windows

which finds the phase edges from the simulator (``checks/phase_probe.sv``),
writes one sign-off configuration per level and window with ``[power]``
``from_ns`` and ``to_ns`` (557.5 to 567.5 ns, in the middle of the scan shift),
and runs ``signoff run ... --only power`` on each. Each hub window took about
4.5 minutes and each tile window about 15.

At the hub the tiles count at their fixed power (``macro_mw``) in every
window, so the table is built from the top's own power in each window and the
tile's own power, measured at T0 (on test_ph1), with each tile j taken at T0's
power at the same distance from its own phase edge.

.. list-table::
   :header-rows: 1

   * - Window
     - Top (mW)
     - One tile, T0 (mW)
     - Hub (mW)
   * - test_ph0
     - 3.397
     - 0.032
     - 31.651
   * - test_ph1
     - 0.775
     - 12.126
     - 29.029
   * - test_ph2
     - 1.006
     - 0.013
     - 29.260
   * - test_ph3
     - 0.752
     - 1.956
     - 29.006

The peak window is test_ph0, at 31.65 mW, 6.4% above the period's mean of
29.74 mW. With all eight tiles on one phase the peak window would be 97.8 mW.
Two tiles share each phase, so the tiles' share is equal in every window and
the windows differ only by the top's power.

The figures rest on one period of random scan data and on every tile behaving
as T0. The stream and APB clocks run during the shift workload, so the figures
are an upper bound for a chip that stops them. The table step fails when a
window run counted the whole workload (``shift-windows-bad-input``, seen to
fail). The run was not repeated on the clock-gated layouts here; ``make
signoff`` regenerates it.
