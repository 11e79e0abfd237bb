Run 039: the bench of ECO 1, and the ECO levels' checks before the release run
=============================================================================

The bench changes of ECO 1 were written from the specification, apart from
the RTL, and run against the patched RTL in the simulator and under the
sign-off's bench check. The RTL patch was then joined with them into
``eco/first_fail.patch``.

Bench
-----

``test=firstfail`` runs in place of ``test=lastfail`` and starts with all of
its checks (T7's record is then p 13, s 15, FIRST_MISS 0x200). The further
cases:

- masked mismatches alone take no record; T5 then fails at p 6, s 7 on
  outputs 31, 18, 5 and 9 with 9 masked (FIRST_MISS 0x8004_0020), and a second
  fail at p 7, s 2 sets FAIL bit 1 and leaves the record;
- records stay through an APPLY, an APPLY packet with nothing armed, DRAIN
  packets in broadcast and unicast, and a cut packet (framing cause set), and
  the position restarts at the APPLY (T1 1, 2; T3 2, 2 at L = 5);
- eight CLEAR trials at T4, which fails at every compare of a 40-vector
  packet on bit v mod 32 of vector v, so that both FAIL and the record name
  each compare. The CLEAR's setup edge falls on all four stream cycles of a
  shift period. The record and FAIL follow the rule in every trial, and the
  lead from the CLEAR's setup edge to the recorded compare's shift takes four
  consecutive values; trials 1 and 3 had the compare in the CLEAR's own cycle
  and trials 5 and 7 in the cycle after;
- 15 trials at T6 with one read (STATUS, FIRST_AT or FIRST_MISS) whose setup
  phase ends at each clk_apb edge from two before the take to three after:
  each read is 0 or the whole record, and all three show the record from the
  first clk_apb edge after the take at the hub's port.

``test=strmreset`` checks that a record is gone after a stream reset, that a
FIRST_AT read in the first clk_apb cycle after the release completes with 0
(review row E1: the hub does not judge the record offsets), and the first
fail after the re-APPLY. ``test=apbreset`` reads a record before and after an
APB reset alone, and ``test=regs`` the reset values, ignored writes and
refusals in stream reset.

The first version of ``test=strmreset`` followed the specification before
row E1 and expected PSLVERR there. The RTL completed the read with 0, as the
corrected specification says, and the check was changed to it.

All 12 runs pass in the simulator and under the sign-off's bench check
(``--only lock,design,bench``, 17 of 17 items at both ECO levels), whose
simulation took 29.1 s of its 40 s.

Not covered by the sign-off's runs:

- the top of the pattern count. The bench's ``test=saturate``, outside the
  12 runs, counts 2,103,075 stream cycles at T0 past 65535 (BENCH PASS, 28 s
  in the simulator, run by hand on this patch; 277 s under the sign-off's
  simulator), and ``make eco-saturation`` counts past it in the compare stage
  alone as an own check, which fails on a copy whose count wraps;
- a compare in the cycle of an APPLY header's load (review row E7), since the
  tester drains before an APPLY;
- the restart of the position by a stream reset, which the runs cannot tell
  from the restart by the APPLY that a tile needs after a stream reset.

Checks of the ECO levels on the main build
------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - tile, logic, layout, decks, timing and goals
     - 22 PASS, macros and antenna N/A
   * - tile, bench and lock, design
     - PASS; record of 15 figures written
   * - tile, shift workload power and drop
     - PASS, 1.562 mW
   * - hub, slack and electrical with the ECO tile's views
     - PASS, setup +4.4 ps, hold +4.8 ps
   * - hub, frozen against the release's routed hub before fill
     - PASS
   * - hub, bench and lock, design; placement, size, routing, slack,
       exceptions and constrained
     - PASS; record of 14 figures written (the hub's power needs the tile's
       whole run first, so it is not recorded)
   * - flat timing of both ECO levels, own checks, hand-off views
     - PASS (run 038)
   * - ``make eco-equivalence``
     - EQUIVALENT

CI in a clean clone of commit 58f68f5, with 4 threads a run and the release
run 040 beside it, passed 15 of 15 steps in 23.7 minutes (1,419 s), the three
new ones included (the copy's lint and both ECO levels' bench).
