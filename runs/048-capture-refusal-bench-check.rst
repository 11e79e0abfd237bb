Run 048: a bench check for CAPTURE's refusal, and release 1.4's sign-off with it
================================================================================

A fault of the tile's register block, the CAPTURE refusal comparing data
bits [6:2] with zero in place of [7:2], passed all 12 bench runs and CI at
8102b84: every CAPTURE value the bench wrote had bit 2 set, so no write had
w of 128 to 131, which the fault refuses. Commit bb38fef adds to
``test=regs`` writes of tile 0's CAPTURE with each bit of w alone, with the
data bits outside w clear and then set, each read back, and a write of w = 3
that must be refused. No RTL changed.

Bench runs, ``--seed 1``, by hand::

  test=regs, RTL of release 1.1 (rtl/)            BENCH PASS
  test=regs, RTL of ECO 1 (build/eco/src)         BENCH PASS
  test=regs, RTL of release 1.4 (build/r14/src)   BENCH PASS
  test=regs, release 1.1 with the fault           BENCH FAIL: 5 errors
    ERROR at 20638.300 ns, stream cycle 20638: APB write 00000080 to 104: PSLVERR 1, expected 0
  test=regs, release 1.4 with the fault           BENCH FAIL: 5 errors
    ERROR at 21898.300 ns, stream cycle 21898: APB write 00000080 to 104: PSLVERR 1, expected 0
  before bb38fef, test=regs with the fault        BENCH PASS

The fault is a bad input of ``make bench-bad-input``
(tests/cases/regs_capture_bit7_ignored.sed). A run with fewer than 20
errors prints the simulator's error report after its BENCH FAIL line, so
the rule now reads the bench's last verdict line. Given a copy whose fault
the bench misses (the PATTERN probe below), the rule failed with ``BENCH
PASS`` as the verdict.

A probe of the same kind on the PATTERN refusal, comparing data bits [14:0]
with zero in place of [15:0] (it refuses L = 0x8000), ran all 12 bench runs
at seed 1 on release 1.1's RTL: all 12 print BENCH PASS. Every PATTERN value
the bench writes sets a bit of L below bit 12. No check was added for it; the
README lists it.

``make -j 3 signoff`` in a fresh clone of bb38fef with an empty build folder,
8 threads a layout step and a sign-off run, ended by itself after 5,030 s
with exit 0, beside CI::

  SIGNOFF PASS sth_tile_r14: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS sth_hub_r14: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  bench        18 of 18 items passed (tile), 17 of 17 (hub)
  mutants: 90 % all, 90 % control (tile); 100 % and 90 % (hub)
  coverage: lines 99.582 %, branches 98.876 % (tile); 98.679 % and 98.408 % (hub)
  setup +3.163 ps, hold +3.092 ps (tile); setup +4.088 ps, hold +4.793 ps (hub)
  power 4.690 mW func, 1.5645 mW shift (tile); 41.606 and 13.348 mW (hub)
  flat func SS: setup +0.020 ns, hold +0.034 ns, failing 0
  flat shift SS: setup +0.431 ns, hold +0.009 ns, failing 0
  flat func FF: setup +0.401 ns, hold +0.013 ns, failing 0
  flat shift FF: setup +1.506 ns, hold +0.005 ns, failing 0
  flat-timing PASS
  scan-sim PASS: 4 channels, lengths 12732, 12732, 12708, 12700
  cell count: ... = 170988 placed cells, 204000 planned, -16.2%; ... spare cells 216 + 8 x 324 = 2808 aside
  shift-windows PASS: peak test_ph0 30.558 mW
  equivalence of the placed release 1.4 tile with the RTL of both patches: EQUIVALENT
  bench-bad-input: regs_capture_bit7_ignored  BENCH FAIL: 5 errors

Every figure equals run 047's. The routed tile picture drawn from this run's
final DEF (flow/lib/picture.tcl, 900 pixels wide) equals
runs/img/sth_tile_r14_routed.png byte for byte; the hub's was not redrawn.

CI, ``.ci/run`` in a fresh clone of bb38fef with an empty HOME and 4 threads
a run, beside the sign-off: ``ci: 16 passed, 0 failed`` after 2,398 s. The
own-checks step ran the new bad input to BENCH FAIL.
