Ports and registers
===================

This page gives what is seen at the ports and registers of ``sth_hub`` and
``sth_tile``. The packet format, the operation and the timing of shifts and
captures are specified in doc/plan.rst. Bit fields not listed read as zero and
are ignored on write.

Hub ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_strm``
     - in
     - 1
     -
     - stream clock, 1.0 GHz
   * - ``rst_strm_n``
     - in
     - 1
     - async
     - stream-domain reset, active low
   * - ``strm_in_data``, ``strm_in_valid``, ``strm_in_sop``
     - in
     - 32, 1, 1
     - clk_strm
     - incoming stream
   * - ``strm_out_data``, ``strm_out_valid``, ``strm_out_sop``
     - out
     - 32, 1, 1
     - clk_strm
     - outgoing stream, 37 registers after the input
   * - ``clk_apb``
     - in
     - 1
     -
     - register clock, 100 MHz, asynchronous to clk_strm
   * - ``rst_apb_n``
     - in
     - 1
     - async
     - APB-domain reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - clk_apb
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - clk_apb
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - clk_apb
     - write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - clk_apb
     - read data, ready, error
   * - ``clusN_head`` (N = 0 to 7)
     - out
     - 256
     - clusN_shift_clk
     - chain heads of cluster N; bit c feeds chain c
   * - ``clusN_tail``
     - in
     - 256
     - clusN_shift_clk
     - chain tails of cluster N
   * - ``clusN_shift_clk``
     - out
     - 1
     -
     - forwarded shift clock, one pulse a shift
   * - ``clusN_scan_en``
     - out
     - 1
     - clusN_shift_clk
     - cluster scan enable; 0 when idle
   * - ``clusN_capture``
     - out
     - 1
     - clusN_shift_clk
     - capture request, high for one shift period; 0 when idle
   * - ``clk_test``
     - in
     - 1
     -
     - test clock, 400 MHz, shift mode only
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift mode
   * - ``test_scan_en``
     - in
     - 1
     - static
     - 1 in shift mode
   * - ``test_si``
     - in
     - 4
     - test_ph1
     - scan channel inputs, taken by T0 on test_ph1
   * - ``test_so``
     - out
     - 4
     - test_ph0, falling edge
     - scan channel outputs, from the top's lockup latches
   * - ``test_ph0_out``
     - out
     - 1
     -
     - test_ph0, so the tester knows the shifting edge of clk_test

In the RTL, ``test_si[p]`` drives chain 2p of T0 and ``test_so[p]`` is driven
by chain 2p + 1 of T7. The layout inserts top chain p between T7 and
``test_so[p]``.

T0 takes ``test_si`` at each rising edge of test_ph1, one clk_test period
after test_ph0 rises. ``test_so`` changes after each falling edge of test_ph0,
when the top's lockup latches open, and holds until the next one. The port
budgets in doc/plan.rst (Timing budgets) count from these edges.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_strm``, ``rst_strm_n``
     - in
     - 1, 1
     -
     - stream clock and reset
   * - ``strm_in_data``, ``strm_in_valid``, ``strm_in_sop``
     - in
     - 32, 1, 1
     - clk_strm
     - stream from the previous unit
   * - ``strm_out_data``, ``strm_out_valid``, ``strm_out_sop``
     - out
     - 32, 1, 1
     - clk_strm
     - stream to the next unit, four cycles later
   * - ``clk_apb``, ``rst_apb_n``
     - in
     - 1, 1
     -
     - register clock and reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - clk_apb
     - APB3 control from the hub
   * - ``apb_paddr``
     - in
     - 8
     - clk_apb
     - offset in the tile window; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - clk_apb
     - write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - clk_apb
     - all zero while ``apb_psel`` is low (read OR bus)
   * - ``clk_shift``
     - in
     - 1
     -
     - divided shift clock from the hub
   * - ``shift_slot``
     - in
     - 1
     - clk_strm
     - high in the cycle that ends with a rising edge of clk_shift
   * - ``cfg_mode``
     - in
     - 1
     - clk_strm
     - 0 broadcast, 1 unicast
   * - ``cfg_enable``
     - in
     - 1
     - clk_strm
     - tile enabled
   * - ``cfg_width``
     - in
     - 3
     - clk_strm
     - log2 k, 0 to 5
   * - ``cfg_offset``
     - in
     - 5
     - clk_strm
     - field offset, a multiple of k
   * - ``cfg_update``
     - in
     - 1
     - clk_strm
     - high while a new entry is armed; an APPLY header loads when
       ``cfg_update`` is high at the clk_strm edge that samples the header
   * - ``cfg_ack``
     - out
     - 1
     - clk_strm
     - high from the load at an APPLY header until ``cfg_update`` falls
   * - ``sts_fail``, ``sts_error``, ``sts_pending``
     - out
     - 1 each
     - clk_strm
     - sticky fail, sticky error, pending
   * - ``clus_head``
     - out
     - 256
     - clus_shift_clk
     - chain heads
   * - ``clus_tail``
     - in
     - 256
     - clus_shift_clk
     - chain tails
   * - ``clus_shift_clk``
     - out
     - 1
     -
     - forwarded shift clock
   * - ``clus_scan_en``, ``clus_capture``
     - out
     - 1, 1
     - clus_shift_clk
     - cluster scan enable and capture request
   * - ``clk_scan``
     - in
     - 1
     -
     - the tile's test phase
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - shift mode controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - clk_scan
     - chain ends; ``scan_out`` is driven low before scan insertion

The tile's APB port takes an access whose setup phase ends on the third
clk_apb edge after ``rst_apb_n`` rises or later, the first edge after the
rise counted as the first, or on the fourth or later where the tile's
synchronizer releases an edge late. An access whose setup phase ends earlier
is never answered. The hub's first access after its own reset reaches a tile
with a setup phase that ends on the sixth edge or later. The tile refuses
FIRST_AT and FIRST_MISS reads while its reset synchronizer of ``rst_strm_n``
on clk_apb shows reset, which it does from the moment ``rst_strm_n`` falls,
and STATUS, FAIL and CLEAR accesses while its two-stage data synchronizer of
``rst_strm_n`` on clk_apb shows reset. The APB reset clears neither.

The hub connects ``cfg_*``, ``shift_slot``, ``clk_shift``, the APB request
signals, resets and test controls of every tile. Tile j gets ``clk_scan`` from
test_ph((j + 1) mod 4).

APB access
----------

The slave follows APB3. The hub registers every request before it decodes or
forwards it and registers every response before it returns it, so each access
has at least two wait states. A CLEAR write waits until the stream domain has
done the clear, and an APPLY write until the stream domain has armed the new
table or has entered reset. A bench should allow up to 32 clk_apb cycles for any access.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Target
   * - 0x000 to 0x0FF
     - hub registers
   * - 0x100 (j + 1) to 0x100 (j + 1) + 0xFF
     - tile j (j = 0 to 7), offset in ``apb_paddr[7:0]`` of the tile
   * - 0x900 to 0xFFF
     - none: PSLVERR, read data 0

An access to an address inside a window that names no register ends with
PSLVERR and read data 0. A refused write changes nothing.

Hub registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - MODE
     - RW, setting
     - 0
     - [0] hub mode: 0 broadcast, 1 unicast
   * - 0x004
     - APPLY
     - W, R
     - 0
     - write [0] = 1 requests an apply; read [0] apply pending
   * - 0x008
     - STATUS
     - R, stream
     - 0
     - as the status slot, with bit 5 zero
   * - 0x00C
     - CLEAR
     - W, stream
     -
     - [0] = 1 clears the sticky CRC error
   * - 0x010
     - ID
     - R
     - 0x53544801
     - constant
   * - 0x020 + 4j
     - SLOT_j
     - RW, setting
     - 0
     - [0] enable, [6:4] width code (log2 k), [12:8] offset, [17:16] status
       group

Tile registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - PATTERN
     - RW, setting
     - 16
     - [15:0] L, shifts per pattern, 1 to 65535
   * - 0x04
     - CAPTURE
     - RW, setting
     - 4
     - [7:0] w, capture window in shift periods, 4 to 255
   * - 0x10 + 4i
     - MASK_i (i = 0 to 7)
     - RW, setting
     - 0
     - bit b masks chain 32 i + b
   * - 0x40
     - STATUS
     - R, stream
     - 0
     - [0] fail, [1] error, [2] pending, [3] the tile has loaded the table
       last armed (cleared when a new table is armed and by stream reset),
       [4] first-fail record held (ECO 1), [13:8] error causes
       (doc/plan.rst)
   * - 0x44
     - FAIL
     - R, stream
     - 0
     - sticky fail vector, bit i for compactor output i
   * - 0x48
     - CLEAR
     - W, stream
     -
     - [0] = 1 clears the fail vector and the error causes, and from ECO 1
       the first-fail record
   * - 0x4C
     - FIRST_AT (ECO 1)
     - R, stream
     - 0
     - [15:0] pattern number p and [31:16] shift number s of the first fail;
       0 while no record is held
   * - 0x50
     - FIRST_MISS (ECO 1)
     - R, stream
     - 0
     - masked mismatch vector of the first fail, bit i for compactor output i;
       0 while no record is held

Settings (access "setting") are APB-domain registers that reach the stream
domain only at an APPLY header. Stream-domain values (access "stream") other
than FIRST_AT and FIRST_MISS are read through a two-stage synchronizer for
each bit, so a read shows the
stream domain as it was up to three clk_apb cycles earlier. Each sticky bit
only rises between clears, so every bit read is one that the stream domain
held. A write to a read-only register (STATUS, FAIL, FIRST_AT, FIRST_MISS)
completes normally and changes nothing. So do writes of ID and the hub's
STATUS and writes of 0 to APPLY and CLEAR. Reads of CLEAR return 0.

FIRST_AT and FIRST_MISS (ECO 1) are read behind the synchronized held flag
of STATUS bit 4 and never return part of a record (doc/plan.rst, First-fail
record). Software reads STATUS first and, when bit 4 is 1, reads FIRST_AT
and FIRST_MISS, which stay unchanged until the next CLEAR or stream reset.
The pattern number p counts patterns of L shifts since the last APPLY or
stream reset from 0 and stops at 65535. The shift number s counts from 0 to
L - 1 within the pattern. Both belong to the response that was compared.

Refusals
~~~~~~~~

Each of these ends with PSLVERR and changes nothing:

- a write of PATTERN with L = 0, or of CAPTURE with w below 4;
- a write of SLOT_j with a width code above 5, or an offset that is not a
  multiple of 2 to the width code;
- a write of APPLY in unicast mode while two enabled entries' fields overlap;
- a write of APPLY, MODE, SLOT_j or a tile setting (tile offsets 0x00 to 0x3F)
  while apply is pending;
- an access to a stream-domain register while the hub's two-stage
  synchronizer of ``rst_strm_n`` on clk_apb shows reset at the edge that ends
  the setup phase;
- a CLEAR write still waiting for the stream domain when that domain enters
  reset.

The tile refuses these PATTERN and CAPTURE values and the unnamed offsets of
its window at its own port. The hub passes them on.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A CLEAR and a new fail or error in the same clk_strm cycle
     - The new fail or error stays set.
   * - A CLEAR while the tile keeps failing
     - Bits are cleared once, and every later miscompare sets them again.
   * - APPLY write while packets are in flight
     - The write completes once ``cfg_update`` is high at every tile. Packets
       keep their old decoding until the APPLY packet reaches each tile.
   * - APPLY packet while ``cfg_update`` is low
     - Passed on, no effect.
   * - APPLY packet that finds vectors or responses in a tile
     - The tile discards them, loads the new entry and sets its apply error
       cause.
   * - Write of a setting while apply is pending
     - PSLVERR, no change.
   * - Stream-domain access whose setup phase is the first clk_apb cycle
       after ``rst_strm_n`` rises
     - PSLVERR, no effect. An access that the hub holds back after an APB
       reset is judged at the edge at which the hub starts it.
   * - Stream-domain access whose setup phase starts one clk_apb cycle later
       or after
     - Completes normally.
   * - Any access that starts in the first clk_apb cycle after
       ``rst_apb_n`` rises
     - Waits (PREADY low) until the APB synchronizer releases and one
       clk_apb cycle more, then completes normally.
   * - Write of APPLY, MODE, SLOT_j or a tile setting as the first access
       after ``rst_apb_n`` rises, with a table armed
     - PSLVERR, no change. APPLY reads 1 until the APPLY packet loads the
       armed table.
   * - APPLY write still waiting for the table to be armed when
       ``rst_strm_n`` falls
     - Completes normally. The request stays pending (APPLY reads 1) and
       arms the table after the release.
   * - Stream word in the first two clk_strm cycles after ``rst_strm_n``
       rises
     - Ignored; words from the third cycle on are taken.
   * - Push into a full FIFO
     - The entry is lost and the overflow cause is set.
   * - Stimulus FIFO empty at a shift slot
     - No shift; the cluster clock stays low.
   * - Response due in unicast with the response FIFO empty
     - Zeros are inserted and the underflow cause is set.
   * - Payload word inside the capture gap
     - The word is taken and the gap cause is set.
   * - ``rst_strm_n`` falls
     - ``clus_scan_en`` and ``clus_capture`` go low at once and stay low
       until a clk_shift edge after the release.
   * - A CLEAR and a first fail in the same clk_strm cycle (ECO 1)
     - The record is emptied and takes that fail, so after the CLEAR it
       holds the fail of the CLEAR's cycle.
   * - A CLEAR while a record is held and no fail in its cycle (ECO 1)
     - The record is emptied. The next failing compare is taken.
   * - A fail in the first clk_strm cycle after a CLEAR, or the first
       failing compare after ``rst_strm_n`` rises (ECO 1)
     - Taken as a first fail.
   * - Later fails while a record is held (ECO 1)
     - Set fail vector bits as before; the record is unchanged.
   * - APPLY packet or DRAIN packet while a record is held (ECO 1)
     - The record is unchanged. An APPLY restarts the position at p = 0,
       s = 0; a compare in the APPLY's own cycle keeps its old position.
   * - ``rst_strm_n`` alone while a record is held (ECO 1)
     - The record is emptied and the position restarts. Record reads end
       with PSLVERR while the tile's own synchronizer of ``rst_strm_n`` shows
       reset, and read 0 once it does not (doc/plan.rst, Resets).
   * - ``rst_apb_n`` alone while a record is held (ECO 1)
     - The record is kept. The first access after the reset may read
       STATUS bit 4, FIRST_AT and FIRST_MISS as 0; every later one reads the
       record.
   * - A read of FIRST_AT or FIRST_MISS while a record is being taken
       (ECO 1)
     - Returns 0 (STATUS bit 4 still 0) or the new record, never part of
       one.
   * - Pattern number reaches 65535 (ECO 1)
     - It stays at 65535; s still counts 0 to L - 1.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=workload``
     - broadcast compare with random data on all tiles; every head vector,
       scan enable and capture against the model; final status pass; prints
       ``FIGURE cycles_per_shift``
   * - ``test=unicast``
     - k = 4 for every tile, responses in the out stream against the model,
       drain with idle cycles inside its vectors, final status; a packet of
       opcode 0 with a payload that no tile takes; from ECO 2 a DRAIN with no
       payload 0 and 1 idle cycles after a short DRAIN that leaves responses,
       whose drops must all be made (status slot, STATUS and the next
       packet's responses); prints ``FIGURE unicast_cycles_per_shift``
   * - ``test=unequal``
     - unicast with unequal widths at two sets of offsets, checked shift by
       shift at every cluster and at the status slot
   * - ``test=capgap``
     - back-to-back patterns at the least capture gap with no error, then one
       cycle short, which sets the gap cause, then sixteen cycles short, so
       that vectors wait in the stimulus FIFO through the patterns after it
   * - ``test=expfull``
     - 23 pairs of patterns, each second one pushed whole inside the
       capture window of the first, so that every FIFO holds 24 vectors for
       some cycles with no push, once with its write pointer on each slot;
       the run must end with the gap cause and no fail, and then the same
       timing with one vector more sets the overflow cause
   * - ``test=lastfail``
     - a miscompare only in the last shift of the last pattern at T7, seen in
       the final status with pending clear
   * - ``test=firstfail`` (ECO 1, in place of ``test=lastfail``)
     - the checks of ``test=lastfail``, with T7's record at the last shift of
       the last pattern; a first fail at a chosen pattern and shift, after
       mismatches on masked outputs that take no record; a second fail that
       leaves the record unchanged; an APPLY and a DRAIN with a record held;
       a CLEAR in the cycle of a fail, and a fail in the first cycle after a
       CLEAR; the pattern number at 65535; reads of FIRST_AT and FIRST_MISS
       in every clk_apb cycle while a record is taken, each 0 or the whole
       record
   * - ``test=apply``
     - a table apply while packets are in flight, with fields swapped between
       a north and a south tile; every cluster checked; an APPLY packet inside
       a capture window, which ends the window
   * - ``test=strmreset``
     - stream reset in mid-traffic; cluster controls low during reset; an
       access and a packet in the first cycles after it ends; from ECO 1 a
       held record is emptied, and the first fail after the release is taken
       at p = 0; from ECO 2 FIRST_MISS and STATUS reads of T3 with
       ``rst_strm_n`` falling at set times around the hub's setup edge
       (record reads refused with data 0 once the fall precedes the tile's
       edge, STATUS as the hub's synchronizer judges it), and APPLY writes
       caught by a 600 ns stream reset, which end within 32 cycles with the
       request pending
   * - ``test=apbreset``
     - APB reset in mid-traffic; the stream goes on; an access in the first
       cycle after it ends; from ECO 1 a held record is kept through the APB
       reset and read after it; from ECO 2 writes of a tile setting, SLOT_0,
       MODE and APPLY as the first access after an APB reset with a table
       armed, refused with APPLY reading 1 until the APPLY packet loads the
       armed table, and first accesses of T3's STATUS, FAIL, FIRST_MISS and
       CLEAR, which complete
   * - ``test=crc``
     - a CRC error and a truncated packet, seen in the status slot and STATUS
   * - ``test=regs``
     - register map, reset values, refusals and the read OR bus; CAPTURE
       kept in tile 0 with each bit of w alone set, and refused with w of 3;
       from ECO 1 FIRST_AT and FIRST_MISS read 0 after reset and ignore writes
   * - ``test=shift``
     - shift mode with 400 MHz clk_test and random ``test_si``; cluster
       clocks low and controls idle; ``test_ph0_out`` at 100 MHz; the stream
       in test mode with scan enable low, each level on its own phase, with a
       stream reset from each phase state

From ECO 2 a second top, ``sth_hub_skew_tb``, runs ``test=apbreset`` with
T3's APB reset synchronizer held one clk_apb edge behind the hub's, so that
the first accesses of T3 after the APB reset meet a tile that releases late.
It forces a stage inside the design, which the signed-off testbench must not
do, so it runs beside it (``make r14-skew``), and it must fail on release
1.3's RTL.
