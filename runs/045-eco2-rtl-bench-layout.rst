Run 045: ECO 2, the five faults, their bench checks and the layout ECO
======================================================================

The working tree, 8 threads a layout step, with ECO 1's patched copy as the
base. Five faults of release 1.3's registers around drains and resets were
taken from their failing inputs, each with its cause in the RTL:

1. A DRAIN that ends while an earlier drain's responses are still being
   dropped reloaded the tile's drop count (``pour``) with the tokens left,
   which were 0, so the rest stayed at the head of the response FIFO and
   ``sts_pending`` stuck high.
2. A record read that reached the tile in the first two clk_apb cycles of a
   stream reset returned the old record, because the tile judged it by a data
   synchronizer that shows the reset two edges late.
3. After an APB reset with a table armed, the hub decided the first write's
   refusal on the edge at which ``update_seen`` was only being set again, so
   the write was taken, and a first APPLY write was lost.
4. The tile's view of the stream reset was cleared by its own APB reset, so a
   tile that released its APB reset an edge after the hub refused the hub's
   first forwarded STATUS, FAIL or CLEAR.
5. An APPLY write that was waiting when the stream domain entered reset waited
   for the whole reset.

RTL and review
--------------

The mends are in eco/reset_drain.patch (doc/plan.rst, ECO 2). A review of the
first version against the specification, by a reviewer with no part in it,
gave rows D1 to D8 of doc/design_review.rst. Two changed the RTL: the tile's
record refusal had fed the at-once reset view into ``error`` and all 32 read
data flops at once (D1), and the hub's wait states took ``strm_live``, which
asserts without a clock, into several flops (D2). ``error`` alone now samples
the record's view and masks the read data at the port, and the three wait
states read ``live_q``. A first try at D1 that delayed every record read's
response by an edge made ``test=strmreset`` fail on timing that the bench
relies on, and was dropped.

Bench
-----

The checks were written from the specification by a verification engineer who
had not written the RTL. Sign-off allows 12 bench runs, which the bench
already has, so the checks went into three of them, and case 4, which must
force a stage inside the design, into a second top that runs beside the
bench (``make r14-skew``)::

  release 1.3 RTL   unicast     ERROR at 9273.000 ns, stream cycle 9273: strm_out data of input cycle 9237
                                (WORD_PAYLOAD): 93b4bbf8, expected 4918bf13 under care ffffffff
                    strmreset   ... tile 3 read at 50 with rst_strm_n falling 0.5 ns after the hub's setup
                                phase ends: PSLVERR 0, data 00000004, expected PSLVERR
                                ... APB write of 004 not done in 32 cycles
                    apbreset    ERROR at 10768.300 ns, stream cycle 10768: APB write 00000007 to 300: PSLVERR 0,
                                expected 1
                    skew top    ERROR at 7158.300 ns, stream cycle 7158: first access after APB reset, tile 3
                                read at 40 with setup ending at clk_apb edge 1: PSLVERR 1, data 00000000
  ECO 2 RTL         all 12 runs BENCH PASS, skew top BENCH PASS

Case 2 is checked for 12 FIRST_MISS reads and 7 STATUS reads with the fall
from -4.5 to +29.5 ns around the hub's setup edge. Between one edge after the
hub's setup edge and one edge before its completion either outcome is
accepted, since the specification does not fix the hub's forwarding delay to
the cycle. ``test=strmreset`` at ``+seed=3`` fails on both the old and the new
RTL (``bench: tile 5 model record 0 ...``), a fault of the bench's plan that
predates ECO 2; CI and sign-off run seed 1.

Layout
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Cones or patch
     - Result
   * - tile, first RTL
     - 2 added, 55 changed, 732 gates
     - 766 added, 738 removed, 492 nets; clean
   * - tile, RTL after the review
     - 2 added, 26 changed, 460 gates, 32 outputs driven again
     - 497 added, 376 removed, 346 nets; clean, but sign-off's ``equiv``
       failed 17 read data bits
   * - tile, a million patterns
     - 2 added, 43 changed, 752 gates, 32 outputs
     - 790 added, 760 removed, 514 nets; clean
   * - hub, whole cones
     - 1 added, 6 changed, 479 gates
     - stopped: a dont_touch clock gate (``ODB-0370``)
   * - hub, whole cones, dont_touch kept
     - 2 added, 8 changed, 488 gates
     - 5,380 violations after 7 rounds
   * - hub, old nets read by name
     - 152 gates, 150 old nets read
     - overflow 406; 3,244 violations
   * - hub, a free site beside each new cell
     - (as above)
     - 3,430 violations
   * - hub, new cells kept in the column off the spine
     - (as above)
     - the legalizer moved 154 cells up to 35.8 um back to the spine's west
       end, the only free sites; 4,003 violations
   * - hub, hand-written patch
     - 2 registers, 4 gates, 4 inputs moved
     - 23 added, 0 removed, 7 nets; clean

The 17 read data bits of the second tile trial change only for a record read
while the stream domain is in reset. At ECO 1's 16,384 random patterns the
compare by value met that case too seldom and took them as unchanged; at
262,144 and at 1,048,576 patterns all 43 registers show as changed.

The hub's violations all lay within x = 5 to 20 um and y = 55 to 75 um, where
the west column meets the spine, and involved release nets as much as new
ones. Synthesis builds the access sequence's next-state logic anew from the
changed RTL, so even the part of the cones that the release's netlist lacked
held 152 gates. The hand-written patch (eco/reset_drain_hub.tcl) holds
``awake`` and ``live_q``, an AND gate on ``apb_psel`` at the access
sequence's start gate, an inverter for each register and an OR gate on the
APPLY wait's ``apply_armed``, and moves four inputs of release gates onto them.
The trial scripts for whole cones, old nets read by name, padding and the
column placement were not kept.

Final layouts by the layout's own timer::

  tile   stream ports final at SS_func max: u_slot.s0_data[22]$_SDFF_PP0_/D ...    4.2 (MET)
         stream ports final at FF_func min: u_slot.s0_data[8]$_SDFF_PP0_/D ...     3.6 (MET)
         spares: 11771 decap cells, 2028.02 um2
         eco: 5 cells swapped
  hub    worst slack max 1.8, min 4.3 (ps)
         spares: 19201 decap cells, 5221.45 um2

Route and final DRC reports of both levels are empty. Rebuilt with the shared
ECO steps, ECO 1's routed and final DEFs and release 1.3's final tile equal
the earlier scripts' byte for byte (commit 2b02137).

Not done here: the hub's hand-written patch is proved only by sign-off's
equivalence of the final netlist with the RTL (run 046), and the skew top
needs a name inside the design, so it runs on the RTL only.
