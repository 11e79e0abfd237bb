Run 036: the full expected FIFO on every slot
=============================================

Run 035's hub sign-off left one mutant alive::

  survivor 6 (all): rtl/sth_fifo.sv:57: u_tile0.u_expected_fifo.accept stuck at 1
    in 'accept & write_slot[i]', in the logic of u_tile0.u_expected_fifo.slot_load

It holds the load enable of slot 0 alone. The fault shows only while the FIFO
is full, when the write pointer rests on the oldest stored vector, and
``test=expfull`` filled the FIFO once, 48 pushes after the APPLY, with the
pointer on slot 2.

The run now sends 23 pairs of patterns with the same timing. Each pair moves
the full FIFO's pointer on by 48 slots, 2 modulo the 23 slots, so the FIFO is
full once on every slot. The simulated run grew from about 6 to 19 us.

.. list-table::
   :header-rows: 1

   * - Design
     - One pair (run 034)
     - 23 pairs
   * - RTL
     - BENCH PASS
     - BENCH PASS
   * - scratch copy, slot 0 of tile 0's expected FIFO loading while the
       pointer is on it
     - BENCH PASS
     - BENCH FAIL, 4 errors: tile 0 FAIL ``d156cb6f`` and STATUS
       ``0000040b`` against ``00000402``

All 12 bench runs pass on the RTL in the simulator, and the sign-off's bench
check passes at both levels (17 of 17 items each, ``--only bench``).

The sign-off's mutant check of the hub, run alone on this bench
(``--only mutants -j 12``, 566 s), drew the same mutants as run 035 and caught
the survivor with this run::

  6,all,caught,test=expfull,"rtl/sth_fifo.sv:57: u_tile0.u_expected_fifo.accept stuck at 1 ...
  100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The two control survivors (92 and 98) are those argued equivalent in run 029.

This bench change came after run 035, whose whole sign-offs ran the one-pair
version.
