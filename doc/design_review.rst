Design review
=============

The plan was reviewed twice against the requirements before the RTL was
written. Each row gives a case that the plan failed, how severe it was, the fix
that the specification (doc/plan.rst) now carries and the test or run that
covers it. Rows R1 to R10 come from the first review and S1 to S5 from the
second. Rows G1 to G7 come from a third review, of the clock gating added
after the RTL freeze, held before its RTL was written. Rows E1 to E13 come
from a review of ECO 1, the first-fail record, held on its specification
before its RTL was written. Rows B1 to B5 come from a review of the release
1.3 base plan (spare cells and decap) before its layout work, and rows C1 to
C25 from a second review of that section against the requirements and the
specification, held after the first trial layouts. Rows D1 to D8 come from a
review of ECO 2's RTL change against the specification, held after its first
version was written and before its layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``clus_scan_en`` and ``clus_capture`` were launched on clk_strm but
       timed against the forwarded 250 MHz clock with 1.8 ns outside, about
       -0.83 ns at SS. In shift mode the same flops shifted random data and
       raised capture requests.
     - high
     - Both are registered on clk_shift beside the heads, one shift ahead,
       and held low while ``test_mode`` is 1.
     - placed timing of the clus ports at both levels; bench run
       ``test=shift``
   * - R2
     - A clock divided inside the tile has no arcs in the tile's timing view,
       so the hub loses the clock of every chain port.
     - high
     - clk_shift is divided once in the hub and enters each tile on a port,
       with ``shift_slot`` marking the cycle before each shift edge.
     - hub timing of the chain ports through the tile views; flat timing
       across the levels (run 025)
   * - R3
     - A shift count in the header cannot frame a unicast packet with unequal
       widths, so the ingress and egress lose the packet boundary.
     - high
     - The header carries the payload length P in words, a multiple of 128/k
       for the narrowest field; tile j makes P k_j / 128 shifts.
     - bench run ``test=unequal``
   * - R4
     - The stream had no time for captures, so a 16-entry FIFO overflowed at
       pattern 8 in broadcast.
     - high
     - A gap of C = 4 (w + 1) cycles without payload follows each pattern's
       last vector; a shorter gap, an overflow or an underflow sets a sticky
       error cause.
     - bench run ``test=capgap``
   * - R5
     - The last compares at T7 finished after the final status slot had
       passed, so a late fail read as pass.
     - high
     - Each tile drives ``sts_pending``; the status slot carries it; the final
       STATUS packet follows at least 32 idle cycles and must show pending
       clear.
     - bench run ``test=lastfail``
   * - R6
     - An apply that reached all tiles at once split packets in flight
       between the old and the new table.
     - medium
     - The table travels with the stream: tiles load it at an APPLY packet
       (see S2).
     - bench run ``test=apply``
   * - R7
     - An APB reset alone cleared the chain mask and pattern settings of a
       running test.
     - medium
     - Stream-domain working copies, loaded at an APPLY header and reset only
       by ``rst_strm_n``.
     - bench runs ``test=apbreset`` and ``test=strmreset``
   * - R8
     - A 20 um west column runs the top's 12,000 cells at about 65%.
     - low
     - The column is sized from the top's synthesis at 52%. The top's own
       logic is 2,873 cells, so the column is 6.3 um wide.
     - floorplan check in CI (utilization of the top's own area)
   * - R9
     - ``FIFO_DEPTH`` was to be chosen only to reach a cell count.
     - low
     - The least depth (10, set by the response FIFO at D = 8) and the margin
       of the chosen depth are derived in the specification.
     - specification, FIFO depth; bench run ``test=capgap``
   * - R10
     - The top's IR share rested on an unstated power density and on bumps
       modelled as single points.
     - low
     - The density is derived from the first power figure; each bump is fed
       as points over a 16 um pad.
     - IR check of both workloads at the hub
   * - S1
     - After unicast traffic the last D responses could never leave the
       tile, so pending never cleared and no new table could load.
     - high
     - A DRAIN opcode whose vectors carry waiting responses and make no
       shift. A DRAIN packet of at least D vectors precedes the final status
       and any table change.
     - bench run ``test=unicast``
   * - S2
     - A table change strobed after a packet had passed the ingress reached
       T4 before that packet did, so T0 and T4 decoded it with different
       tables.
     - high
     - Tiles load only at an APPLY header while ``cfg_update`` is high, and
       the APPLY write completes only once ``cfg_update`` is high at every
       tile.
     - bench run ``test=apply``
   * - S3
     - Stream reset stopped clk_shift, so the clk_shift registers of
       ``clus_scan_en`` and ``clus_capture`` could not reset and both could
       stay high at every cluster throughout reset.
     - high
     - Both outputs are gated at the tile by a clk_shift reset synchronizer
       that asserts at once from ``rst_strm_n`` and releases only after
       clk_shift edges have reset the registers.
     - bench run ``test=strmreset`` (checked in every cycle of reset)
   * - S4
     - The tester could not tell which clk_test edge shifts the scan ports,
       because test_ph0 is divided inside the hub from a counter that may
       start in any state.
     - medium
     - ``test_ph0_out`` carries test_ph0 to a hub output, and the phase
       generator is reset from ``rst_strm_n`` through its own synchronizer.
     - bench run ``test=shift``; shift-mode timing of ``test_si`` and
       ``test_so``
   * - S5
     - Tile settings could be written over APB while the stream domain was
       copying them at a header, so the working chain mask could mix old and
       new words.
     - medium
     - Each tile returns ``cfg_ack``; from the APPLY write until every tile
       has acknowledged, the hub refuses writes to the table and to tile
       settings with PSLVERR.
     - bench run ``test=regs``; crossing check of the settings as static data
   * - G1
     - The shift constraints held the scan enable port at 1. A clock gate
       whose test enable is held at 1 passes no edge in the timer, so in
       shift mode about 4,400 gated flops of each tile and 250 of the top
       would have had no clock and no hold check on their chain hops.
     - high
     - The shift constraints hold the scan flops' scan enable pins at 1,
       found by query, and give the scan enable port an input delay on the
       level's test phase.
     - sign-off ``constrained`` and shift-mode slack at both levels
   * - G2
     - The hub's clock step builds trees only on the listed clock roots, so
       the stream-domain table copy would hang 89 flops on one ICGx1, about
       40 fF against 46 fF, with a clock slew far above the 60 ps limit.
     - high
     - The hub's clock step also lists every gate's output net.
     - sign-off ``clocks`` and ``electrical`` at the hub
   * - G3
     - Port budgets count from the mean arrival of all registers of a clock,
       78% of the tile's clk_strm registers are gated and the port registers
       are free, so a 6 ps offset between the two groups moves the reference
       by 4.7 ps against a 4.2 ps margin.
     - medium
     - The gated and free means must agree within 5 ps at SS and FF, and the
       clock step reports both.
     - tile clock step report; sign-off ``slack`` on the port paths
   * - G4
     - The hub's read data also clears in the response state. With its
       enable on completed reads alone, a refused read after a read of ID
       would return the old data with PSLVERR, where the interface requires 0.
     - medium
     - The enable covers every cycle in which the access sequence loads or
       clears the read data.
     - bench run ``test=regs``
   * - G5
     - A gate on the one-bit table mode costs more clock load (2.06 fF) than
       the flop it spares (0.45 fF).
     - low
     - The mode bit keeps its hold multiplexer.
     - none needed
   * - G6
     - The enable rule excluded the APB settings and the hub request capture,
       whose enables come from APB inputs.
     - low
     - An APB input with its 4.5 ns budget is allowed, with about 5 ns left
       at the gate.
     - sign-off gating checks at SS
   * - G7
     - Two flop counts were wrong (tile APB settings 280, hub request 46).
     - low
     - Corrected in the table.
     - none needed
   * - E1
     - The hub decodes only the release's tile offsets 0x40 to 0x48, so it
       passes a FIRST_AT read in the cycle after a stream reset ends, which
       the tile's own synchronizer has already released. The read completed
       with 0, where the specification asked for PSLVERR as for STATUS.
     - medium
     - FIRST_AT and FIRST_MISS are judged by the tile alone, by its own
       synchronizer of ``rst_strm_n``, and read 0 once it releases, since a
       stream reset empties the record. The hub's RTL stays as released.
     - bench run ``test=strmreset`` (ECO 1)
   * - E2
     - The chains hold 772 and 773 flops, so one may grow by 40 at most.
       Stitching each of the 100 new flops beside its nearest scan flop puts
       most of them into the chains over the compare stage, 6.3% apart.
     - medium
     - The new flops are shared evenly over the eight chains in the order of
       their strips, 12 or 13 each.
     - floorplan and scan check and scan shift simulation on the ECO tile
   * - E3
     - The record's gate, an ICGx1, drives 64 clock pins (about 31 fF) with a
       270 ps edge at TT, against a 60 ps limit, and timing repair leaves
       clock nets alone.
     - medium
     - The layout ECO sizes the new gates by their banks as the clock step
       does (ICGx8DC for 64 flops, ICGx5 for 32).
     - sign-off ``clocks`` and ``electrical`` of the ECO tile
   * - E4
     - From the ports a bench cannot tell in which clk_strm cycle a CLEAR
       acts, so a run that only checks the record after a CLEAR passes
       whether the same-cycle fail is taken or not.
     - medium
     - Consecutive compares fail on different single bits, so FAIL and the
       record show which compares came at or after the clear, and the
       CLEAR is swept over several clk_strm offsets.
     - bench run ``test=firstfail``
   * - E5
     - The pattern number reaches 65535 only after 65,535 patterns of at
       least 20 cycles, 1.31 ms, about 210 s of simulation, against 40 s for
       all runs together.
     - medium
     - The compare stage alone counts past 65535 in the simulator
       (``eco/saturation_tb.sv``, 0.3 s), and a copy whose count wraps
       fails it. The sign-off's bench does not reach the top of the count.
     - ``make eco-saturation`` (an own check of ``make signoff``)
   * - E6
     - A read cannot be made in every clk_apb cycle, since an access takes
       at least five, and in RTL simulation the fields change in no time,
       so no run can show a torn read.
     - low
     - The run sweeps the read's start around the take and expects 0 or the
       whole record. Tearing is excluded by the crossing scheme and the
       one-cycle bound on the record's wires.
     - bench run ``test=firstfail``; sign-off ``crossings`` and ``slack``
   * - E7
     - No run covered a compare in the cycle of an APPLY or a pattern length
       changed by an APPLY; a record of (0, 0) would pass.
     - low
     - Both cases are added to the run.
     - bench run ``test=firstfail``
   * - E8
     - The tile's crossing list names no scheme for the held flag and the
       record's fields, so ``crossings`` would fail.
     - low
     - The ECO tile's configuration lists the flag as a synchronizer and the
       fields as qualified by it.
     - sign-off ``crossings`` of the ECO tile
   * - E9
     - The take enable was said to reuse the OR of the sticky fail flag,
       which ORs the fail vector and not the mismatch alone.
     - low
     - Corrected: a new 32-input OR, about eight gates deep.
     - sign-off ``slack`` of the ECO tile
   * - E10
     - The clear's acknowledge was said to leave one cycle after the
       record empties; the released handshake raises it at the same edge.
     - low
     - The specification describes the handshake as built. The next access
       reaches the tile at least two clk_apb cycles after the CLEAR ends.
     - bench run ``test=firstfail``
   * - E11
     - A 30 ns minimum stream reset was asked for that the design does not
       need.
     - low
     - Dropped. After a stream reset no record can be taken for about 20
       cycles, since the tile is disabled until an APPLY.
     - bench run ``test=strmreset``
   * - E12
     - The hub and the tile release their APB resets through separate
       synchronizers, so the first access after ``rst_apb_n`` may find the
       tile's status synchronizer not yet refilled.
     - low
     - The first access after an APB reset may read STATUS, FAIL and the
       record as 0; every later access reads the held values.
     - bench run ``test=apbreset``
   * - E13
     - The shifts of pattern p unload the capture after pattern p - 1,
       which the specification did not say.
     - low
     - Stated with FIRST_AT.
     - none needed
   * - B1
     - The base ECO would start without release 1.2's threshold swaps,
       before which ``strm_in_data[4]`` missed setup by 1.8 ps at SS.
     - high
     - Start from release 1.2's final databases with their swaps, fill
       removed; ECO 1's clock branches and scan hops stay; the stream ports
       are reported before and after, and a near miss is met by the same
       swap step.
     - run 042 port slacks; sign-off ``slack`` of both levels
   * - B2
     - Decap and fill placed before the last repair leave no site for hold
       cells, and ``remove_fillers`` removes decap too.
     - high
     - Spares, tie routing, any repair, then decap, fill and swaps;
       ``DECAP*`` left out of netlists as fill is; the hub starts from its
       routed database before fill.
     - chain trace and scan shift on the final netlists; sign-off
       ``frozen``
   * - B3
     - Restitching ECO 1's flops by location would make chains of 823
       against 773 flops.
     - medium
     - ECO 1's scan order is kept; the specification says what was built
       (an even share).
     - chain balance check; scan shift
   * - B4
     - The spares could not serve a metal change: the nearest leaf in a
       tile's middle is a FIFO slot's gated clock, a spare gate with its
       test enable tied stops the chain, one buffer gives no hold cells.
     - high
     - Ungated leaves or the cluster's gate with its test enable on scan
       enable; two hold cells a cluster; the spare list gives each
       cluster's nearest ungated leaf of each clock.
     - spare check; views check of the spare list
   * - B5
     - The one clean call would stop on the hub's tile power and the record
       check.
     - medium
     - A whole sign-off of both levels on the working tree first,
       committing the tile's power and both record rows.
     - clean-clone run record
   * - C1
     - The first hub layout put clusters 42 um from registers and split
       clusters across 59 um: the west column is a placement region that
       kept the spares out, and it is packed.
     - high
     - Clusters inside a region join it and stand at the nearest free place
       where they fit whole. The top's reach is 36 um, a listed miss
       against the 20 um asked, since the column has no free run for a flop
       over most of its height and no release cell moves.
     - spare check of the hub
   * - C2
     - The tile met 20 um with 0.13 um to spare: the script laid clusters
       1.1 um west of their points, and the check took no bound on a
       cluster's spread.
     - high
     - Clusters are laid symmetrically, placed where they fit, and the
       check bounds each cluster's cells to 6 um of its centre.
     - spare check of the tile
   * - C3
     - The bad input removed an interior cluster, which a well-placed tile
       survives, and the hub had none.
     - high
     - The tile's bad input removes the corner cluster c00, and the hub's
       the station's cluster.
     - ``make r13-spares-bad-input``
   * - C4
     - Using a spare flop did not move its SE from the tie to the scan
       enable; the shift constraints and the chain trace would hide it.
     - high
     - Stated. Only the scan shift simulation shows it, which a metal
       change must rerun.
     - scan shift simulation (for a metal change)
   * - C5
     - Unused spare flops contradicted the Scan section's list of unscanned
       registers.
     - high
     - Added to that list.
     - none needed
   * - C6
     - Nearest-chain stitching can break the top's 5% balance with eight
       flops and adds to one hub channel.
     - medium
     - At most seven added flops a chain in the top; channel descriptions
       traced again.
     - chain balance check (for a metal change)
   * - C7
     - A crossing between clock trees was not defined for a stitched spare
       flop.
     - medium
     - A spare flop joins its chain beside flops of its own clock tree,
       with the cluster's buffers where the link needs hold.
     - hold at FF in shift mode (for a metal change)
   * - C8
     - The hold cells were not sized against the crossings a change meets.
     - medium
     - The budget counts hold and reset gates out of the 12; the next
       cluster's buffers serve a link that needs more.
     - none; a listed limit of the budget
   * - C9
     - A new bit of a gated bank was kept off that bank's gated net, and a
       spare gate at a leaf adds skew.
     - medium
     - A bank's gated net is allowed; the cluster's gate takes its enable
       from a register of the leaf's domain and the change holds the paths
       into it.
     - none needed
   * - C10
     - The flop budget held for one clock only, and the spare list offered
       the unscanned phase generator's and the divider's nets.
     - medium
     - Leaves must reach scan flops; the list gives each leaf's distance,
       and the specification says that clk_apb and clk_shift leaves lie
       farther.
     - views check of the spare list
   * - C11
     - How constant-clocked spares appear in timing was not stated.
     - medium
     - Judged by sign-off ``clocks``, ``constrained`` and ``electrical``,
       and by the flat timing's counts.
     - sign-off of both levels; flat timing
   * - C12
     - The text said no release cell changes while the last step swaps
       thresholds.
     - high
     - Stated, with a goal of at most 50 resized cells in the tile and none
       in the hub.
     - sign-off ``goals``
   * - C13
     - A later metal change could remove decap, a base-layer change.
     - high
     - A metal change reads the final database with decap and fill in place
       and never removes or re-places them.
     - none needed
   * - C14
     - Decap beside the clusters blocks the M1 that a metal change needs.
     - medium
     - No decap within 1 um of a spare.
     - run 042 decap counts
   * - C15
     - The decap area was no figure of the specification, and the
       unmodelled leakage and capacitance were not said.
     - high
     - Both levels' counts and areas are given, with what is not measured.
     - run 042
   * - C16
     - The hand-off netlist without decap is no LVS netlist.
     - medium
     - Stated: the hand-off netlist is logical and the decap stands in the
       DEF and GDS. A physical netlist is not written (listed weakness).
     - none
   * - C17
     - The mix had one XOR2 where the base plan has two.
     - medium
     - Two XOR2; 18 cells a cluster with the ties.
     - spare check (mix)
   * - C18
     - The check did not verify the mix that the budget promises.
     - medium
     - Every cluster must hold its whole mix, read from
       flow/spares/mix.tsv.
     - spare check
   * - C19
     - The top's 13 clusters came from the share over cells that no cluster
       serves and overfilled the column.
     - medium
     - With 18 cells a cluster the share gives 12 (11 in the column).
     - plan.py output
   * - C20
     - The budget did not say where no spare is in reach.
     - low
     - The spine and the chain port bands have none; a tile's long edges
       have one cluster.
     - none needed
   * - C21
     - A used spare flop needs its reset from spare gates.
     - low
     - Stated.
     - none needed
   * - C22
     - Code and text disagreed on the marker margin, the cluster placement
       and the tie names.
     - low
     - Aligned.
     - none needed
   * - C23
     - Release 1.2 was not defined in the specification, and this section
       cited no review rows.
     - low
     - Defined in ECO 1; rows B and C cited.
     - none needed
   * - C24
     - A timing ECO of the hub had no goals.
     - low
     - None in release 1.3; one would be a change of its own.
     - none needed
   * - C25
     - Which masks a metal change may alter was not said.
     - low
     - Every metal and via layer, no base layer.
     - none needed
   * - D1
     - The tile's record refusal fed an asynchronously asserted reset view
       into ``error`` and all 32 read data flops at once, so a read that met
       the fall could end with PSLVERR and record data, or with part of a
       record.
     - high
     - ``error`` alone samples the view, and the read data leave the port
       only without an error.
     - ``test=strmreset``
   * - D2
     - The hub's APPLY wait, as its CLEAR states already did, took
       ``strm_live``, which asserts without a clock, into the state and
       response flops at once.
     - medium
     - The three wait states see it through one flop.
     - ``test=strmreset``
   * - D3
     - No testbench run covered any of the five faults.
     - high
     - Checks in ``test=unicast``, ``test=strmreset`` and
       ``test=apbreset``, and the skew top, each failing on release 1.3.
     - doc/interface.rst, Testbench runs
   * - D4
     - The tile's earliest access after ``rst_apb_n`` rises was given for a
       synchronizer that releases on time only, and an earlier access hangs.
     - medium
     - Both edges stated, and that an earlier access is never answered.
     - ``make r14-skew``
   * - D5
     - "The tile never refuses an access that the hub passed" fails when
       ``rst_strm_n`` falls within the sampling window of the hub's edge.
     - low
     - Qualified.
     - none needed
   * - D6
     - The hub's extra edge leaves no edge to spare for the apply handshake's
       synchronizers.
     - low
     - Kept, since the stages and the extra edge release on the same reset
       and ``cfg_update`` cannot change late in a reset of 40 ns.
     - ``test=apbreset``
   * - D7
     - An access held back after an APB reset that rose a cycle before
       ``rst_strm_n`` is judged later, so the row for the first cycle after
       ``rst_strm_n`` rises did not hold unconditionally.
     - low
     - The row says that such an access is judged when the hub starts it.
     - none needed
   * - D8
     - The APB access paragraph said that an APPLY write waits until the
       table is armed, without the stream reset.
     - low
     - Added.
     - none needed
