Streaming test hub: specification
=================================

The streaming test hub (STH) carries scan data for the eight core clusters of a
64-core server processor. One packetized 32-bit test stream enters the hub at
the west edge of the die, passes through eight identical tiles in series and
leaves again at the west edge. Each tile takes its share of every payload word,
decompresses it into the 256 scan chains of its cluster, compacts the
responses, compares them on chip against streamed expected and mask bits and
keeps sticky pass and fail status. In unicast operation it also returns its
compacted responses in the outgoing stream.

The design has two levels. ``sth_tile`` is a hardened partition placed eight
times (``u_tile0`` to ``u_tile7``). ``sth_hub`` is the top. It owns the stream
spine, the slot table, the packet check, the status merge and the register
file. The kit is ASAP7, the stream clock runs at 1.0 GHz and the planned size
is about 204,000 placed cells (8 x 24,000 in the tiles and 12,000 in the top).
The design holds no memory macros.

The scheme follows the streaming scan network described in the XiangShan
Nanhu DFT design example, section 2.1 and section 4.2 (SSN integration), in
which a packet bus replaces pin-muxed scan channels and each block takes its
slot of the bus.

Stream
------

The stream is 32 bits wide with a valid and a start-of-packet flag
(``strm_in_data``, ``strm_in_valid``, ``strm_in_sop`` and the same on the
``strm_out_*`` side). It has no backpressure. A cycle with valid low is an
idle cycle and carries nothing. The stream runs through the units in the order
ingress, T0, T1, T2, T3, row-turn station, T4, T5, T6, T7, egress.

Packets
~~~~~~~

A packet is a header word (the only word with ``sop`` high), P payload words,
one CRC word and one status slot word, all with valid high. Idle cycles may
stand between any two words. A valid word with ``sop`` low outside a packet is
passed on and otherwise ignored. Every register stage of the spine passes
data, valid and sop in every cycle, idle cycles included, and only valid words
are interpreted or changed. Stream registers are cleared by stream reset.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - opcode
     - 1 SCAN, 2 DRAIN, 3 APPLY, 4 STATUS; other codes are passed on and
       treated as STATUS
   * - 27:16
     - reserved
     - sent as zero, not checked
   * - 15:0
     - P
     - payload length in words

APPLY and STATUS packets have P = 0. In a SCAN or DRAIN packet, P must be a
multiple of 128/k for the narrowest field k of any enabled tile (4 in
broadcast), so that no shift vector spans two packets.

The CRC word carries CRC-16 in bits 15:0. The polynomial is
x^16 + x^12 + x^5 + 1 (0x1021), the register starts at 0xFFFF, and each word is
fed most significant bit first, with no reflection and no final inversion. The
CRC covers the header and the payload words. The tester sends bits 31:16 of
the CRC word as zero. For the five words 0x10000004, 0x11111111, 0x22222222,
0x33333333 and 0x44444444 the CRC is 0x1F5B.

The ingress checks the CRC. It sets bit 16 of the CRC word when the check
fails and leaves the other bits. The egress replaces bits 15:0 with the CRC of
the header and payload words as they leave the hub, so that a tester can check
the returned data, and keeps bit 16.

The status slot is sent as zero by the tester and is overwritten by the egress:

.. list-table:: Status slot word (written by the egress)
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - sticky fail of status groups 3 to 0
   * - 4
     - sticky error, any tile
   * - 5
     - CRC error of this packet (bit 16 of its CRC word)
   * - 6
     - pending: some tile still holds vectors or responses
   * - 7
     - apply pending: a table is armed and not every tile has loaded it
   * - 15:8
     - sticky fail of tiles 7 to 0
   * - 23:16
     - sticky error of tiles 7 to 0
   * - 24
     - sticky CRC error since the last hub clear
   * - 31:25
     - zero

A status group fails when a tile that is enabled and assigned to that group
has its sticky fail flag set. The merge uses the hub's stream-domain copy of
the table, which takes the new table when it is armed.

A header that arrives before the current packet has ended starts the new
packet. The ingress then sets its sticky CRC error flag, and each tile that
discards a partly assembled vector sets its framing error cause.

Operation
~~~~~~~~~

Every cluster shift consumes one 128-bit shift vector. Bits 63:0 are stimulus
(I), bits 95:64 expected response (E) and bits 127:96 mask (M).

Broadcast compare (hub mode 0)
   Every enabled tile takes the whole of every payload word. Four words make
   one vector, in the order I[31:0], I[63:32], E, M, so each tile shifts once
   per four stream cycles. The payload passes through unchanged.

Unicast (hub mode 1)
   Tile j takes a field of k_j bits at bit offset o_j of every payload word,
   where k_j is 1, 2, 4, 8, 16 or 32 and o_j is a multiple of k_j. Payload word
   w of a vector (w counted from the header modulo 128/k_j) fills vector bits
   [w k_j + k_j - 1 : w k_j], with word bit o_j + i giving vector bit
   w k_j + i. The tile shifts once per 128/k_j stream cycles. It returns its
   compacted response of shift s in its own field of the E part of the vector
   that it assembles D = 8 vectors later, bit for bit in place of the E bits it
   would receive. All other bits pass through unchanged.

The tile counts its vectors from the last APPLY, DRAIN or stream reset. The
first D vectors of SCAN packets after that point carry no response. Each later
SCAN vector carries the response of the SCAN vector D before it. A SCAN packet
of P words makes P k_j / 128 shifts at tile j. Responses still in the tile
after the last SCAN vector are carried out by a DRAIN packet. Each vector of a
DRAIN packet takes the oldest waiting response, if any, into its E field and
makes no shift and no response. A DRAIN packet must carry at least D vectors
for the narrowest field, and its header must come at least 24 cycles after
the last payload word of the SCAN packet before it, so that the response of
the last shift has reached the response FIFO when the first DRAIN vector
needs it. When a DRAIN packet ends with responses still waiting,
the tile discards them and sets its drain error cause. A drain that ends while
the tile is still discarding an earlier drain's responses adds its own to
them, so each is discarded once. In broadcast, DRAIN
packets have no effect beyond passing through.

On-chip compare runs in both modes. For shift s the tile compares its 32-bit
compacted response R with E under M, and sets the bits of its sticky fail
vector given by (R xor E) and not M. A mask bit of 1 therefore ignores that
output. The tester sends M with all ones for shifts whose response is unknown,
such as the unload of the first pattern.

Patterns and capture
~~~~~~~~~~~~~~~~~~~~

A pattern is L shifts (tile register PATTERN). The tile counts shifts from the
last APPLY and starts a capture after every L-th shift, independent of packet
boundaries. The capture runs on clk_shift edges. Let E0 be the clk_shift edge
of the L-th shift and E_n the n-th edge after it, with w the capture window in
shift periods (tile register CAPTURE, 4 to 255):

- ``clus_scan_en`` falls at E1;
- ``clus_capture`` is high from E2 to E3;
- ``clus_scan_en`` rises at E_w;
- the next shift is at E_{w+1} or later.

The stream must leave room for the capture. Let C = 4 (w + 1) stream cycles.
After the payload word that completes the last vector of a pattern, the next
payload word for the tile must come at least C + 1 cycles later, so that at
least C cycles between them carry no payload word (idle cycles, headers, CRC
and status words may stand there). A payload word that comes sooner sets the
tile's gap error cause. The tile still takes that word. With unequal widths,
the tester allows for each tile's own pattern ends. An APPLY header that the
tile loads ends a capture window still open and the gap after it, so that from
12 stream cycles after the header enters S0 ``clus_scan_en`` is high (low if
the new entry disables the tile), and the payload words after the header set
no gap error cause for the patterns before it.

Table apply
~~~~~~~~~~~

The slot table and the tile settings are written over APB. Software then
writes APPLY in the hub. From that write until every tile has loaded the new
table, the hub shows apply pending and refuses writes to the table and to tile
settings. The hub's stream domain copies the table into the ``cfg_*`` signals
of each tile and raises ``cfg_update``. The tester then sends an APPLY packet.
Each tile that sees an APPLY header while ``cfg_update`` is high loads its
``cfg_*`` entry and the stream-domain working copies of its own settings
(pattern length, capture window, chain mask), clears its shift and vector
counters and its ring, and raises ``cfg_ack``. When every tile shows
``cfg_ack``, the hub lowers ``cfg_update``, each tile lowers ``cfg_ack`` in the
next cycle, and apply pending clears. An APPLY header seen while
``cfg_update`` is low is passed on and has no effect.

The change therefore reaches every tile with the same packet, and every packet
before the APPLY packet is decoded with the old table at every tile. Before
the APPLY packet the tester drains the tiles and waits for pending to clear.
A tile that sees the APPLY header while it still has vectors or responses sets
its apply error cause, discards them and loads all the same. A shift already
started at the load may still reach the cluster, with any head values. Its
compare is dropped unless it falls in the load's own cycle.

The final result is read from a STATUS packet sent at least 32 idle cycles
after the last SCAN or DRAIN packet. Its status slot shows pending clear.

Throughput
~~~~~~~~~~

In broadcast, every tile makes one shift per four stream cycles over a
sustained workload (the bench figure ``cycles_per_shift``, at most 4.0). In
unicast with k = 4 for every tile, one shift per 32 cycles
(``unicast_cycles_per_shift``, at most 32.0).

Tile
----

Units and pipeline
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Pipeline
   * - ``sth_slot``
     - packet framing, slot pointer, field extraction, gearbox to the 128-bit
       vector, response insertion
     - input register S0, stages S1 and S2, output register S3
   * - ``sth_fifo`` (4)
     - stimulus (64 bits), expected (32), mask (32), response (32),
       ``FIFO_DEPTH`` entries each
     - registered write, registered read
   * - ``sth_seq``
     - shift slots, pattern count, capture sequence, clock enable of the
       forwarded clock, response tokens, pending
     - clk_strm; ``clus_scan_en`` and ``clus_capture`` registered on clk_shift
   * - ``sth_decomp``
     - 64-bit ring, phase shifter to 256 heads
     - ring on clk_strm, heads on clk_shift
   * - ``sth_compact``
     - 256 tail registers, chain mask, XOR compactor to 32 outputs
     - tails on clk_shift, partial sums and response on clk_strm
   * - ``sth_compare``
     - compare under mask, sticky fail vector, error causes
     - one stage
   * - ``sth_tile_regs``
     - APB slave, settings, status, clear handshake, working copies
     - clk_apb; working copies on clk_strm

A word sampled into S0 at clk_strm edge n leaves S3 at edge n + 3 and is
sampled by the next tile (or the station) at edge n + 4. Every tile forwards
every word in exactly four cycles in every mode.

The slot pointer counts payload words from the header modulo 128/k. It is a
one-hot ring with no adder in its loop, so that it updates in every cycle. The
field is taken from the word in S1. In unicast the E bits of the tile's field
are replaced with the head of the response FIFO between S1 and S2. The
response FIFO is popped after the last E word of each vector that carries a
response.

Shift and compare
~~~~~~~~~~~~~~~~~

The hub's divider gives clk_shift (one quarter of clk_strm) and
``shift_slot``, which is high in the clk_strm cycle that ends with a rising
edge of clk_shift. When a complete vector waits in the stimulus FIFO, the
capture window is closed and the tile is enabled, the sequencer pops the
vector in the cycle before a shift slot. The ring takes the new value at the
start of the shift slot, the head registers load at the clk_shift edge H that
ends it, and the cluster shifts at the next clk_shift edge, H + 4 ns, when
``clus_shift_clk`` pulses. At that edge the cluster takes the head values and
the tail registers sample the values that the chains held before it.

The 64-bit ring is stepped and then loaded with the stimulus:

    ring' = ({ring[62:0], 0} xor (ring[63] ? 0x1B : 0)) xor I

which is the Galois form of x^64 + x^4 + x^3 + x + 1 with the 64 stimulus bits
injected. The ring is cleared by stream reset and by APPLY. Chain head c
(c = 64 q + a, 0 <= a < 64) takes

    head[c] = ring'[a] xor ring'[(a + d1(q)) mod 64] xor ring'[(a + d2(q)) mod 64]

with (d1, d2) = (5, 23), (13, 39), (21, 55) and (29, 7) for q = 0 to 3. No two
heads share the same three taps.

The compactor masks each tail with the chain mask (a mask bit of 1 forces the
chain's tail to 0) and computes output i (0 to 31) as the XOR of chains 8i to
8i + 7. The first level, two XORs of four chains for each output, is
registered on clk_strm one cycle after the tail registers load. The response
register takes the XOR of each pair in the next cycle. The compare stage pops
E and M, updates the sticky fail vector and, in unicast, pushes the response
into the response FIFO. E and M are popped in the same order as the stimulus,
so each vector's E and M meet the response of its own shift.

Sticky status and errors
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Error causes (tile STATUS bits 13:8)
   :header-rows: 1

   * - Bit
     - Cause
   * - 8
     - overflow: a push into a full FIFO; the entry is lost
   * - 9
     - underflow: a response was due in unicast and the response FIFO was
       empty; zeros are inserted
   * - 10
     - gap: a payload word came within C cycles after a pattern's last vector
   * - 11
     - apply: an APPLY header found vectors or responses in the tile (a
       partly assembled vector and a shift or compare in the pipeline count;
       a header that cuts a vector also sets framing)
   * - 12
     - framing: a header or the end of a packet cut a partly assembled vector
   * - 13
     - drain: a DRAIN packet ended with responses still waiting

``sts_fail`` is the OR of the 32-bit sticky fail vector and ``sts_error`` the
OR of the error causes. Both stay set until a CLEAR write or a stream reset. A
fail or error that arrives in the same clk_strm cycle as a clear stays set.
``sts_pending`` is high while any FIFO holds an entry, a vector is partly
assembled, or a shift or compare is in the pipeline. Disabled tiles take no
fields, make no shifts, keep ``clus_shift_clk`` low and ``clus_scan_en`` and
``clus_capture`` low, and set no error cause.

First-fail record (ECO 1)
~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 1 adds a first-fail record to every tile, so that a failing die can be
located from the tile registers and not only from the sticky fail vector.
Release 1.1 has no record, and reads of its offsets end with PSLVERR.

The compare stage keeps the position of the response that it compares: a
shift number s, from 0 to L - 1, and a pattern number p, both 0 after a
stream reset and after each accepted APPLY header. Every shift advances the
position when its response reaches the compare stage, whether or not a fail
is found. After s = L - 1, s returns to 0 and p rises by one. p stops at
65535 and stays there until the next APPLY or stream reset. The position is
therefore that of the compared response, counted in shifts since the last
APPLY, and not that of a later shift that may be in flight at the time of the
compare. A compare in the cycle of an APPLY header's load is taken at its
position before the APPLY.

The record holds p, s and the compare's masked mismatch vector, (R xor E) and
not M, which is the set of bits that the compare adds to the fail vector.
The shifts of pattern p unload the capture that follows pattern p - 1, so a
fault that shows in the capture after pattern n is recorded with p = n + 1.

- The record is taken at the first compare whose masked mismatch is not
  zero while the record is empty. A mismatch on masked outputs alone takes
  no record.
- Once taken, the record stays unchanged through later fails, APPLY and
  DRAIN packets and errors, until a CLEAR or a stream reset empties it.
- A CLEAR empties the record before the compare of its own clk_strm cycle
  is judged, so a compare that fails in the cycle of a CLEAR is taken as the
  new record. This is the rule of the fail vector, where a new fail in the
  cycle of a clear stays set.
- A fail in the first cycle after a CLEAR, or in the first compare after the
  stream domain leaves reset, is taken like any other first fail.
- A stream reset empties the record and restarts the position. An APB reset
  leaves both as they are.

STATUS bit 4 is 1 while a record is held. FIRST_AT gives p and s, and
FIRST_MISS the mismatch vector (doc/interface.rst). Both read 0 while no
record is held.

The held flag reaches clk_apb through a two-stage synchronizer of its own,
as each other status bit does, and STATUS bit 4 and the read select both
take its output. The record's 64 bits are not synchronized. The APB read data register
takes them through the read select only while the synchronized held flag is
1, and takes 0 otherwise. The record's fields change only at the edge that
takes a record, and a flag raised at that edge reaches the read select no
earlier than one whole clk_apb cycle later, so a read samples settled fields.
A CLEAR changes the fields only while its CLEAR write is still waiting for the
stream domain, when the APB slave takes no other access. The clear's
acknowledge leaves the stream domain at the edge that empties the record or
takes it again, through a synchronizer of its own, so the held flag's
synchronizer can show the change one clk_apb cycle after the CLEAR write
completes. The hub's request and response registers put at least two more
clk_apb cycles between that completion and the next access at the tile. A stream reset clears the held flag but leaves the
fields as they are. A read therefore returns either no record (0) or the
whole of one record, never a mix of two records or of a record being
written. A read whose setup phase ends while a record is being taken
returns either 0, with STATUS bit 4 still 0, or the new record. After a
stream reset no new record can be taken for about 20 clk_strm cycles, since
the tile is disabled until an APPLY header loads its entry and a vector then
needs the slot unit, the FIFO and the shift pipeline before its compare, so
the held flag stays low for long enough to be sampled on clk_apb, however
short the reset.

Timing. The take enable is a new 32-input OR of the masked mismatch, in the
compare cycle, gated by the held flag and the CLEAR. It is about eight gates
deep, as the OR of the sticky fail flag beside it. The record's fields are loaded through their own clock
gate, whose enable is this take. The shift number is compared with L - 1 one
cycle ahead of the next compare, as the sequencer does with its own shift
count, since compares come at most once every four clk_strm cycles. The
wires from the record to the APB read data register are bounded to one
stream cycle, as the other stream-to-APB crossings are.

Scan. Every new register is a scan flop in one of the tile's eight chains,
and the chains stay within 5% of each other. The layout ECO (run 038) shares
the 100 new flops evenly over the eight chains, 12 or 13 each, taken west to
east in the order of the chains' strips, and stitches each ahead of the
nearest flop of the chain that it is given. Each chain then grows by 12 or 13
flops (785 to 787 flops, 0.25% apart) and each scan channel by the same
count, where stitching every flop into the chain of its nearest scan flop
would have put most of the record's flops, which lie together, into one or
two chains. The price is scan wire from the record to the farther chains:
ECO 1 added 12.6 mm of wire, scan wire among it, and that stays a listed
weakness with the doubled clock skew of ECO 1 (35 to 72 ps). The record's fields have no reset, as they are read only
behind the held flag. The held flag, the position and the synchronizer stages
reset with their domains.

FIFO depth
~~~~~~~~~~

``FIFO_DEPTH`` sets all four FIFOs. The least depth follows from what each
FIFO holds at the fastest rate, one vector per four cycles. A vector waits in
the stimulus FIFO for at most one shift slot plus the FIFO's own two cycles, so
the stimulus FIFO holds at most two entries, and the capture gap rule keeps
vectors from piling up during a capture. E and M wait from the push until the
compare of their shift, at most 16 cycles (two for the FIFO, four for the
shift slot, one ring cycle, four to the cluster edge, two compaction stages,
one compare, and two for the pop), which is at most five vectors. In unicast
the response FIFO holds the responses of the last D shifts plus the one being
inserted and the one arriving, D + 2 = 10 entries. The least depth is
therefore 10.

The depth is set to 24, the top of the accepted range, because the tile is
smaller than its planned 24,000 cells at every depth. Synthesis at SS gives
12,625 cells at depth 10, 15,536 at 16 and 19,409 at 24, and the placed count
of depth 24 comes nearest the plan. At 24 the response FIFO has a margin of 14
entries and the expected and mask FIFOs one of 19. The planned size of the
tile is corrected to the placed count in runs/.

Tile clocks
~~~~~~~~~~~

``clk_strm``, ``clk_shift`` and ``clk_apb`` each pass a clock mux
(``sth_clk_mux``) at the tile's clock root that selects ``clk_scan`` when
``test_mode`` is 1. ``clus_shift_clk`` is clk_shift through a clock gate
(``sth_icg``) whose enable is the sequencer's shift enable, and then through
an AND with not ``test_mode``. The enable alone is not enough in shift mode,
because clk_scan rests high while the phase generator is in reset and the
gate's latch may hold a one from power-up.

Clock gating
~~~~~~~~~~~~

A register bank that loads on one enable and holds its value otherwise is
clocked through its own clock gate (``sth_icg``) and loads at every edge of
the gated clock, so it needs no hold multiplexer. The gate's test enable is
the level's scan enable (``scan_en`` in the tile, ``test_scan_en`` in the
hub). In shift mode that is 1, so every gate passes its level's test phase,
every gated flop shifts, and the gated flops stay in the chains in the same
order as the others.

.. list-table::
   :header-rows: 1

   * - Level and bank
     - Clock
     - Gates
     - Flops
     - Enable
   * - tile, FIFO storage slot (23 per FIFO)
     - clk_strm
     - 92
     - 3,680
     - the FIFO accepts a push and the write pointer selects the slot
   * - tile, FIFO head register
     - clk_strm
     - 4
     - 160
     - the FIFO advances, or stream reset
   * - tile, working copies (pattern, capture, chain mask)
     - clk_strm
     - 1
     - 280
     - an accepted APPLY header, or stream reset
   * - tile, compare position (ECO 1)
     - clk_strm
     - 1
     - 32
     - a shift reaches the compare stage, an accepted APPLY header, or stream
       reset
   * - tile, first-fail record fields (ECO 1)
     - clk_strm
     - 1
     - 64
     - a record is taken
   * - tile, APB settings (pattern, capture, eight mask words)
     - clk_apb
     - 10
     - 280
     - a write accepted to that word at the end of its setup phase, or APB
       reset
   * - hub, slot table entry (eight entries)
     - clk_apb
     - 8
     - 88
     - a write to that entry, or APB reset
   * - hub, stream-domain copy of the table (``cfg_*``)
     - clk_strm
     - 1
     - 89
     - the copy is armed, or stream reset
   * - hub, captured APB request (write, address, data, stream state)
     - clk_apb
     - 1
     - 46
     - an access starts in the idle state, or APB reset
   * - hub, read data
     - clk_apb
     - 1
     - 32
     - every cycle in which the access sequence loads or clears the read
       data, or APB reset

The table mode bit keeps its hold multiplexer, since a gate's clock pin
loads the clock more than one flop does. Each enable is a register output,
a few gates behind registers of the gate's own clock, or an APB input with
its budget, because the gate's clock pin lies ahead of the tree below it and
its latch must see the enable before that earlier edge. A bank with a reset
value keeps its synchronous reset, and its enable includes the synchronized
reset of its domain, so that the reset is taken at the first gated edge. The
FIFO storage slots have no reset. A slot is read only while its filled flag
is set, and the read select is one-hot, so an unwritten slot never reaches
the head register. The four-state reset simulation shows that no control
output is unknown after reset without it.

Registers that load in most stream cycles, such as the slot unit's gearbox,
the ring, and the head and tail registers, are not gated. The control flops
of each FIFO (filled flags and pointers) are not gated either, since they
change on most pushes and pops.

A gate whose test enable is held at 1 by case analysis passes no clock edge
in the timer, which would leave every gated flop unclocked in shift mode.
The shift constraints of each level therefore hold the scan flops' scan
enable pins at 1, found by query, rather than the scan enable port, and
give the port an input delay on the level's test phase. The clock tree
balances the gated branches against the free ones. Port budgets count from
the mean arrival of all registers of a clock, most of which are gated in the
tile, while the port registers are free, so the mean arrivals of the gated
and free registers must agree within 5 ps at SS and FF. The clock step
reports both. In the hub, the clock step builds a tree on every gate's
output net as well as on the clock roots.

Hub
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Latency
   * - ``sth_ingress``
     - input register at the west pins, packet framing, CRC check, sticky CRC
       error
     - 2 cycles
   * - ``sth_station``
     - one register stage at the east end of the spine
     - 1 cycle
   * - ``sth_egress``
     - packet framing, CRC of the outgoing packet, status slot, output
       register at the west pins
     - 2 cycles
   * - ``sth_slot_table``
     - table registers on clk_apb, overlap check, stream-domain copy,
       apply handshake
     -
   * - ``sth_status_merge``
     - tile flags to group status and pending
     - 1 cycle
   * - ``sth_hub_regs``
     - APB slave, address decode, forwarding to the tiles, read OR bus
     -
   * - ``sth_shift_div``
     - divide by four: clk_shift and ``shift_slot``
     -
   * - ``sth_phase_gen``
     - four test phases from clk_test
     -

A word sampled at ``strm_in_*`` at clk_strm edge n is driven on
``strm_out_*`` from edge n + 36, through 37 registers: 2 in the ingress, 4 in
each tile, 1 in the station and 2 in the egress. No logic stands between the
stream pins and the ingress and egress registers.

The divider is a two-bit counter on clk_strm. ``clk_shift`` is its upper bit
through a buffer, so it is high for two cycles and low for two, and rises when
the count goes from 1 to 2. ``shift_slot`` is high while the count is 1. The
counter is held at zero in stream reset, so clk_shift stops. A stream reset
that falls while clk_shift is high ends that high phase at the next clk_strm
edge, so the last cluster pulse before the reset can be one stream cycle
long.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Mode
   * - ``clk_strm``
     - port
     - 1.0 ns
     - func
   * - ``clk_shift``
     - divider in the hub, tile port
     - 4.0 ns
     - func
   * - ``clus_shift_clk`` (tile), ``clusN_shift_clk`` (hub)
     - clk_shift through the tile's clock gate, forwarded on an output
     - 4.0 ns
     - func
   * - ``clk_apb``
     - port, asynchronous to the others
     - 10 ns
     - func
   * - ``clk_test``
     - port
     - 2.5 ns
     - shift
   * - ``test_ph0`` to ``test_ph3``
     - phase generator on clk_test
     - 10 ns
     - shift
   * - ``clk_scan``
     - tile port, one test phase
     - 10 ns
     - shift

The phase generator is a two-flop Johnson counter on clk_test (q0 takes not
q1, q1 takes q0). ``test_ph0`` is q0, ``test_ph1`` q1, ``test_ph2`` not q0
and ``test_ph3`` not q1, so the phases rise 2.5 ns apart with 50% duty. The
counter is reset through its own reset synchronizer on clk_test while
``rst_strm_n`` is low. ``test_ph0`` also leaves the hub on ``test_ph0_out``,
so that a tester sees which clk_test edge shifts ``test_si`` and
``test_so``. The top uses test_ph0 and tile j test_ph((j + 1) mod 4) on its
``clk_scan``.

Resets
~~~~~~

``rst_strm_n`` and ``rst_apb_n`` are asynchronous, active low. Each level
synchronizes each one in each clock domain that uses it (``sth_rst_sync``, two
stages, asserting at once and releasing on the second edge). Every other
register has a synchronous reset, except the tile's two-stage data
synchronizer of ``rst_strm_n`` on clk_apb, which no reset clears. In shift
mode the synchronizers are bypassed.

Stream reset alone
   Clears all stream-domain state of the hub and tiles: framing, FIFOs,
   counters, ring, sticky status, working copies (tiles return to disabled),
   ``cfg_*`` and the apply handshake. The divider stops, so clk_shift stops.
   ``clus_scan_en`` and ``clus_capture`` are forced low at the tile's outputs
   from the moment ``rst_strm_n`` falls until a clk_shift edge after the
   release has reset their registers. Stream words are ignored while the
   stream domain is in reset. A word presented in the first two clk_strm
   cycles after ``rst_strm_n`` rises is ignored; from the third cycle words are
   taken. The APB settings of the tiles and the hub are kept. An apply that was
   pending starts again after the release, because the request is a level.
   From ECO 1 it also empties each tile's first-fail record and restarts its
   compare position.

APB reset alone
   Clears the APB-domain registers: the slot table, hub mode, tile settings
   and the APB side of the handshakes. The stream keeps running with the last
   applied table and working copies. A table already copied to ``cfg_*``
   stays armed and is loaded by the next APPLY packet. From ECO 1 the
   first-fail records are kept. The tiles' status synchronizers restart from
   0, and the hub and each tile release their APB resets through
   synchronizers of their own, so the first access after ``rst_apb_n`` rises
   may read STATUS, FAIL, FIRST_AT and FIRST_MISS as 0. Every later access
   reads the values that the stream domain holds. The hub starts its first
   access one clk_apb edge after its synchronizer releases, when the apply
   handshake's synchronizers show the stream domain again, so a table left
   armed counts as pending from the first access on. A tile whose
   synchronizer releases an edge after the hub's still has an edge to spare
   before the first forwarded access.

A port takes no transfer while the logic behind it is in reset. The stream
input is ignored during stream reset. From the first clk_apb edge after
``rst_apb_n`` falls until the APB domain's synchronizer releases,
``apb_pready`` is low, since its register resets at a clock edge. An APB access that
starts in the first cycle after ``rst_apb_n`` rises therefore waits and then
completes normally. The hub judges every access to stream-domain state (hub STATUS,
CLEAR and APPLY, tile STATUS, FAIL and CLEAR) at the clk_apb edge that ends
its setup phase, by its own two-stage synchronizer of ``rst_strm_n`` on
clk_apb. While that synchronizer shows reset, the access ends with PSLVERR.
The hub does not decode the record offsets of ECO 1 (FIRST_AT and
FIRST_MISS), so the tile alone judges them, by its own reset synchronizer of
``rst_strm_n`` on clk_apb, which shows reset from the moment ``rst_strm_n``
falls. A record read can therefore complete in a cycle in which the hub would
refuse STATUS, and then reads 0, because a stream reset empties the record.
The tile judges STATUS, FAIL and CLEAR again by a two-stage data synchronizer
of ``rst_strm_n`` that the APB reset does not clear. Its two edges of delay
equal the hub's forwarding delay, so the tile refuses no access that the hub
passed, unless ``rst_strm_n`` falls within the sampling window of the edge
at which the hub judged it.
An access whose setup phase is the first clk_apb cycle after ``rst_strm_n``
rises therefore ends with PSLVERR, and one that starts a cycle later or after
ends normally. A CLEAR write that is still waiting for the stream domain when
that domain enters reset ends with PSLVERR. An APPLY write that is still
waiting for the table to be armed completes once the hub's synchronizer shows
the reset, and its request stays pending and arms the table after the
release.

Modes
~~~~~

In func mode ``test_mode`` and ``test_scan_en`` are 0. In shift mode both are
1: the clock muxes select each level's phase, the reset synchronizers are
bypassed, ``clus_shift_clk`` is held low and ``clus_scan_en`` and
``clus_capture`` are held low, so the hub's own scan data never starts a
cluster shift or capture.

Scan
----

Every register of a level is scanned except the reset synchronizer stages,
the phase generator's two flops and the unused spare flops of release 1.3
(Spare cells and decap). The tile has eight chains and the top four,
balanced within 5% in each level. All flops of a level are on that level's
phase, so each chain has one phase. Every chain ends in a lockup latch
(DLLx1, transparent while its phase is low). At the hub, scan channel p
(``test_si[p]`` to ``test_so[p]``, p = 0 to 3) runs through chains 2p and
2p + 1 of T0, T1 and so on to T7, in stream order, and then through top chain
p. ``test_si[p]`` reaches T0 as in the RTL, and the lockup latch of top chain
p drives ``test_so[p]``. Every tile boundary is a crossing into the next
phase, 2.5 ns later, which the lockup turns into a hold check with 2.5 ns of
margin. At the two crossings from phase 3 to phase 0 (T2 to T3 and T6 to T7)
the lockup holds one extra bit. T7 and the top both shift on test_ph0, so the
step from T7 into the top chain is no crossing and holds no extra bit, and a
channel is two shifts longer than its count of flops. T0 takes ``test_si`` on
test_ph1, and ``test_so`` changes when test_ph0 falls. The chain description
lists, for each channel, the scan cells from scan in to scan out with the
inversion of each segment (the ASAP7 scan flop has only an inverted output)
and the extra lockup bits.

Floorplan
---------

Tile. The plan estimated 24,000 cells at an average of 0.14 um2, a sixth of
them scan flops of 0.36 um2, or about 3,400 um2, and a core of 114 x 57 um at
52% and 2:1. The outline is computed by the floorplan script from the
synthesized netlist, each plain flop counted at the area of its scan twin.
Synthesis at ``FIFO_DEPTH`` 24 with the clock gates gives 14,189 cells and
3,150 um2 with scan flops, so the core is 204 rows of 2,040 sites and the die
112.32 x 57.24 um. Placement adds port buffers, taps and repairs, to 15,812
cells at 54.7% of the core, and the final layout holds 18,565 cells at 60%
(run 028). Before the clock gates the tile was 123.12 x 62.64 um.

The outer long edge carries the 512 chain pins in chain order, head c beside
tail c, heads on M5 and tails on M3, at a pitch of about 0.23 um each, with
``clus_shift_clk``, ``clus_scan_en`` and ``clus_capture`` at its centre. The
spine edge carries the stream pins in its middle third and the clock pins at
its centre, then APB, configuration, status and scan. Head and tail registers
are placed under their own pins, and the phase shifter and first compactor
level are kept in a band along the outer edge (the top 25 rows), with the
ring along the middle of the band. The FIFOs lie in the middle, the slot
unit, sequencer and registers near the centre of the spine edge.

Hub. The north row holds T0 to T3 (R0), outer edges 2 um inside the die's
north edge. The south row holds T7 to T4 from west to east, mirrored (MX),
outer edges 2 um inside the south edge. Between each tile's outer edge and the
die edge lie three rows for the chain port buffers and one empty row beside
the tile, so each chain port has a buffer of the top straight between its pin
and the tile's pin. The spine channel between the rows is 11.88 um wide, the
44 whole rows that fit in 12 um, and holds the spine wiring, repeaters, the APB
read bus and the row-turn station at its east end. Channels between tiles in a row are 4 um
wide and hold no cells. The west column holds ingress and egress close to the
west pins, the CRC, slot table, status merge, registers and phase generator.
Its width follows from the top's synthesis at 52%: the top's own logic is
2,764 cells (434 um2 with scan flops), well below the 12,000 estimated, so the
column is 6.5 um wide rather than the 25 um first planned. The die is
476.23 x 130.36 um. Placement adds 4,282 port buffers, 4,120 of them in the
edge bands, and the spine repeaters, to 10,364 cells for the top. With eight
tiles of 15,812 placed cells the hub holds 136,860 placed cells, 33% under the
204,000 planned, because the clock gates removed the hold multiplexers and the
storage resets of every tile (run 028). Clock trees and hold repair take the
final layouts to about 14,700 cells in the top and 18,565 in each tile,
163,000 in all (run 030).

The spine has 432 horizontal tracks on M4 and M6 (247 at a 0.048 um pitch and
185 at 0.064 um). Its densest section, at the west column's edge, carries
about 270 signals (63%).

Layers: tiles route on M1 to M6 with supply pins on M6 straps. The top routes
signals on M1 to M7 and carries its grid on M8 and M9.

Power
-----

The top's grid on M8 and M9 is fed from VDD and VSS bumps alternating on a
50 um array, each bump modelled as source points spread over a 16 um pad. The
static drop limit of 3% at 1.25 times the workload power is 2.4% at the
workload power, shared as 0.6% inside a tile and 1.8% in the top. Both
workloads are signed off: broadcast compare with random data (func) and shift
with random scan data on every chain (shift). The power density of broadcast
compare is derived here once the first power figure exists.

Timing budgets
--------------

The SS corner (0.63 V, 100 C) sets setup and both SS and FF set hold, with 30
ps of setup and 10 ps of hold uncertainty and 5% OCV.

A tile-to-tile hop runs from an output register, through a pin, about 115 um
of spine wire with repeaters and a pin, to an input register. Each tile stream
port gets at most 200 ps inside the tile, which leaves the top at least
570 ps for the hop after uncertainty. The hub's stream ports have 650 ps
outside and so 350 ps inside, and the ingress and egress registers sit at the
pins.

.. list-table:: Tile port budgets (delay outside the tile)
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``strm_in_*``, ``strm_out_*``
     - clk_strm
     - 0.80 ns
     - 0.80 ns
   * - ``cfg_*``, ``shift_slot``, ``sts_*``, ``cfg_ack``
     - clk_strm
     - 0.50 ns
     - 0.50 ns
   * - ``clus_head``, ``clus_tail``, ``clus_scan_en``, ``clus_capture``
     - clus_shift_clk
     - 1.80 ns
     - 1.80 ns
   * - ``apb_*``
     - clk_apb
     - 4.50 ns
     - 4.50 ns
   * - ``scan_in``, ``scan_out``
     - clk_scan
     - 5.00 ns
     - 5.00 ns (2.50 ns in shift)

In shift mode the other data ports are timed against clk_scan with 5.0 ns
outside, and the APB ports keep 4.5 ns, so that the read OR bus gate between
``apb_psel`` and ``apb_prdata`` has 1 ns of the phase. ``scan_out`` is
launched by a lockup latch at the falling edge of the tile's phase, and the
next tile samples it on its own phase 7.5 ns later, so its budget keeps 2.5 ns
of that outside.

.. list-table:: Hub port budgets (delay outside the hub)
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``strm_in_*``, ``strm_out_*``
     - clk_strm
     - 0.65 ns
     - 0.65 ns
   * - ``clusN_head``, ``clusN_tail``, ``clusN_scan_en``, ``clusN_capture``
     - clusN_shift_clk
     - 1.80 ns
     - 1.80 ns
   * - ``apb_*``
     - clk_apb
     - 4.50 ns
     - 4.50 ns
   * - ``test_si``
     - falling edge of test_ph1 at T0's clock pin
     - 2.50 ns
     -
   * - ``test_so``
     - rising edge of test_ph0 (``test_ph0_out``)
     -
     - 2.50 ns
   * - ``test_scan_en`` (shift mode)
     - none, held through the shift
     - 10.0 ns at most to every gate
     -

Inside each tile, paths cross between clk_strm and clk_shift in both
directions within one stream cycle, timed with the two clocks in phase at the
tile's pins. The hub brings them down separate trunks of about 250 ps at FF,
clk_shift behind its divider, so the ECO stage sets the two within half a
delay cell of each other at the tiles at FF. The 5% OCV of the two trunks
still parts them by about 32 ps at FF, which ideal clocks at the tile's pins
do not show, so the tile's constraints give every path between the two clocks
45 ps of hold uncertainty, 35 ps above the rest. The flat timing of both
levels checks the two trunks and the tile together (run 033: at least 19 ps of
hold at FF on these paths).

The ``cfg_*`` and ``sts_*`` signals are single-cycle paths on clk_strm and are
timed as such. The configuration path to the farthest tile is about 0.49 ns.
Chain ports are timed against the forwarded clock at the tile's pins. Heads,
``clus_scan_en`` and ``clus_capture`` launch on a rising edge of clk_shift and
the cluster captures them on the next one.

RTL freeze
----------

The RTL was frozen at commit a81e927, and both levels were built and signed
off from it (runs 023 to 025). After the freeze an RTL change needs a reason
from a sign-off report, a review or a failing test, which its commit and its
run record name. The one change since is the clock gating (commit 97940bb,
run 028), which the requirements ask for and which was reviewed before it was
written (rows G1 to G7 of the design review). ECO 1 changes the tile's RTL
through its patch alone (see ECO 1), reviewed before it was written (rows E1
to E13). ECO 2 changes both levels' RTL through a second patch (see ECO 2),
for five faults that failing testbench runs show. The outlines were derived again
from the gated netlist and frozen with it, and the floorplan check
(``flow/check_targets.py``) holds every placed layout to them.

.. list-table:: Frozen outlines
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization
   * - ``sth_tile``
     - 112.32 x 57.24
     - 110.16 x 55.08
     - 54.7% of the core placed, 60% final
   * - ``sth_hub``
     - 476.23 x 130.36
     - 472.23 x 128.52
     - 55.7% of the west column placed

ECO 1
-----

Release 1.1 (both levels signed off in run 035) is frozen. ECO 1 adds the
first-fail record to the tile as a functional change of that release, and
leaves release 1.1 buildable as it stands.

- The RTL, model and testbench changes are one patch, eco/first_fail.patch,
  which make applies to a copy of the sources under build/eco/src. Every
  check of the ECO reads the copy.
- The tile's layout ECO is a script on release 1.1's routed tile database
  before fill. It synthesizes the patched RTL, finds the registers whose
  logic is new or changed (by structure, and where synthesis built a
  function another way, by the ports and registers it reads and by value
  over random patterns), copies their fan-in cones into the database by
  register name, and removes the gates that no longer drive anything.
- The new cells are placed with every other cell locked. Each new gate
  hangs beside the nearest old gate of its clock, with a leaf buffer for
  each group of up to 16 of its flops, and each new ungated flop on the leaf
  of the nearest old flop of its clock. The new scan flops are shared evenly
  over the eight chains, each ahead of the nearest flop of its chain.
- The new paths are repaired with every old cell untouched. In shift mode
  the hub gives a tile's APB inputs about 1 ns (the tile's phase follows the
  hub's by 2.5 ns), where the tile's own budget leaves 5.5 ns, so the new
  read select is repaired against 0.8 ns, below the 0.76 ns that release
  1.1's took. The changed nets are routed incrementally, and the tile is
  filled and checked by the release's own step.
- The last step swaps thresholds, at the same size and footprint, on the
  cells of the near misses of the final database. The new registers move the
  stream clock's mean arrival, from which the port budgets count, by a few
  ps, and the stream input ports keep a window of a few ps between setup at
  SS and hold at FF.
- The tile's pins and outline do not change, so the hub keeps its netlist,
  placement and routing. It takes the ECO tile's views and GDS and is timed
  again with them.
- The tile of ECO 1 with the hub around it, both signed off in run 040, is
  release 1.2.
- Each changed level has its own sign-off configuration with the same
  limits, a frozen table that compares its layout with release 1.1's, and
  goals for the size of the change.


Spare cells and decap (release 1.3)
-----------------------------------

Release 1.2 has plain filler in its gaps, no spare cell and no decap. A block
that has been handed over is next mended in metal alone, which needs spare
cells already standing in the base layers. Release 1.3 adds that base to both
levels as a placement ECO of release 1.2's routed databases, as ECO 1 was made
from release 1.1's, and changes nothing else: its function is ECO 1's.
Releases 1.1 and 1.2 stay buildable with sign-off targets of their own. The
rows B1 to B5 and C1 to C25 of doc/design_review.rst cover this section.

Starts
~~~~~~

The tile starts from release 1.2's final tile database, with its threshold
swaps, fill taken out. That state, written as a DEF before any change, is the
start of its frozen table. The hub starts from release 1.2's routed hub
before fill (release 1.1's, which ECO 1 kept, and the start of ECO 1's frozen
table), with release 1.3's tile views. The tiles' pins and outline do not
change.

Clusters
~~~~~~~~

Every register of a level (scan flop, flop, latch, clock gate) must lie
within a reach, Manhattan, of the centre of a usable cluster, one that holds
its whole mix. A cluster's centre is the mean of its cells' centres, and its
cells must lie within 6 um of it. The reach is 20 um in the tile and 36 um in
the top (see below).

The clusters stand on a regular grid over each region of registers (regions
part where the registers' x positions leave a gap of over 50 um), the grid
with the fewest points that puts every register within 19 um of a point. While
the clusters come to less than 1.5% of the level's cells (fill, taps and the
tiles aside; the ties count), the region with the most registers a cluster
takes the next larger grid. Each cluster then stands at its grid point if it
fits there, with 10 um of free row width within 6 um and four rows, three
runs of 1.4 um among it for the flops and the clock gate, and none taken by
another cluster. Otherwise it takes, of the 40 nearest free runs where it
fits, the one nearest in the worst case to the registers that its grid point
serves. Free sites are read from the fill of the level's final DEF. A
cluster inside a placement region (the top's west column) joins the region,
since the legalizer keeps other cells out of it. flow/spares/plan.py
measures it:

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Cells
     - Clusters
     - Farthest register from a cluster's place
     - Spare cells
   * - sth_tile
     - 6,405 over the whole core
     - 19,607
     - 18 (6 x 3)
     - 18.18 um
     - 324 (1.65%)
   * - sth_hub
     - 605 in the west column, 34 in the row-turn station
     - 13,869
     - 11 in the column (5 for reach alone), 1 in the station
     - 32.27 um
     - 216 (1.56%)

The top misses the 20 um that release 1.3 set out to give. Its west column
(x below 12.7 um) holds the top's registers and is packed: between y = 9 um
and the spine channel at 59.4 um, and between the channel's north edge at
71.3 um and y = 104 um, it has no free run long enough for a spare flop, and
release 1.3 moves no release cell. The column's clusters therefore stand at
its two ends and at the west end of the spine channel, and the top's reach
is 36 um. The chain port bands and the spine's other rows take no cluster.

Each cluster holds 18 cells of the masters that this design is made of, all
RVT, the threshold of 97.9% of the tile's cells (flow/spares/mix.tsv):

.. list-table::
   :header-rows: 1

   * - Cells
     - Master
     - Input tie
   * - 2 scan flops
     - SDFHx1 (the design's flop)
     - low
   * - 1 clock gate
     - ICGx1 (the cell of sth_icg)
     - low
   * - 2 NAND2, 2 NOR2, 2 XOR2, 2 inverters
     - NAND2x1, NOR2x1, XOR2x2, INVx1
     - high for NAND2, low for the rest
   * - 1 AOI22, 1 OAI22
     - AOI22x1, OAI22x1
     - high
   * - 1 buffer
     - BUFx4
     - high
   * - 2 hold cells
     - BUFx2
     - low
   * - 1 tie-low, 1 tie-high
     - TIELOx1, TIEHIx1
     - (drivers)

BUFx2 and BUFx4 are the cells that the hold repair uses (2,042 and 427 of the
tile's hold buffers). The kit's xp cells stay out, as the flow bars them.
Every input is on its cluster's tie, the flops' D, SI, SE and CLK and the
clock gate's CLK, ENA and SE among them, no output is connected, and every
cell is dont_touch. Since the flops' clock and scan pins are tied, the clock
trees, the clock power and the scan chains do not change. Cells are named
``spare_<cluster>_<kind><n>``, the ties ``spare_<cluster>_tielo`` and
``spare_<cluster>_tiehi``, and the tie nets ``spare_<cluster>_lo`` and
``spare_<cluster>_hi``.

Using a spare
~~~~~~~~~~~~~

A metal change may alter every metal and via layer (M1 to M6 in the tile, M1
to M7 in the top) and no base layer. It reads the final database with decap
and fill in place and never removes or re-places them. Its routing rules are
closed by the router's checker and the kit's deck.

A change disconnects a spare's inputs from the tie and wires them and its
output. A spare flop that holds state is clocked in one of three ways:

- from an ungated leaf net of its own clock, a net that reaches scan flops
  from the clock's port through buffers, inverters and clock muxes only (the
  spare list gives the nearest for each cluster and clock, with its distance);
- as a new bit of an existing gated bank, from that bank's own gated net,
  whose gate takes ``scan_en`` as its test enable;
- from the cluster's clock gate fed from an ungated leaf, with its enable from
  a register of that leaf's domain and its test enable moved from the tie to
  the level's scan enable. The gate puts its flops about one gate delay behind
  the leaf's other sinks, and the change must hold the paths into them.

A FIFO slot's gated clock serves none of these, as it pulses only at that
slot's write, and a clock gate whose test enable stays tied stops its flops
in shift mode. Every spare flop that is put to use joins a chain: its SI from
the chain's flop ahead, its QN to the next, and its SE moved from the tie to
the level's scan enable (with SE left low the flop loads D in shift, which
only the scan shift simulation shows). It joins beside flops of its own clock
tree, since the trees of shift mode share no cells, and takes the cluster's
BUFx2 and BUFx4 where the link needs hold. In the top, a chain takes at most
seven added flops (8 of the 153 would break the 5% balance) and more go to
the next chain. Each tile flop adds one shift to its hub channel, and the
chain and channel descriptions are traced again. A used flop needs its
synchronous reset from a spare gate (SDFHx1 has no reset pin).

Near any register a change can take one cluster: 12 gates and buffers (2
NAND2, 2 NOR2, 2 XOR2, 2 inverters, an AOI22, an OAI22, 3 buffers), 2 flops
and a clock gate, less the gates that its reset and hold need. Along a tile's
long edges only one cluster is in reach, and in the interior the neighbours'
clusters are often within 30 um. A whole tile holds 216 spare gates, 36
flops and 18 clock gates, the top 144 gates, 24 flops and 12 clock gates. The
spine and the chain port bands have no spare within reach. The ungated leaf
nets of clk_apb and clk_shift are fewer than those of clk_strm, so a spare
flop of those domains may need more clock wire than the reach; the spare list
gives each distance.

Layout
~~~~~~

The spare cells go onto free sites at their cluster's place with every
release cell and the tiles locked, and their tie nets are routed
incrementally. Nothing is repaired, since the spares are dont_touch and no
other cell changes. The stream input ports are the tile's thinnest margins
(setup +2.4 ps at SS and hold +0.8 ps at FF in release 1.2's sign-off), and
the base ECO reports their slack, by the layout's own timer at SS and FF,
before and after. The tile's last step is ECO 1's threshold swap on every
endpoint under 10 ps of the final database. It may swap release cells of
those paths to another threshold at the same size and footprint, which
changes no wire, and the sign-off counts them as resized. The hub takes the
new tile views and is timed again. Release 1.3 makes no timing ECO of the
hub, whose frozen table keeps its placement and trees; one would be a change
of its own.

Decap
~~~~~

In each gap the decap cells DECAPx10, x6, x4, x2 and x1 go in, the widest
first, and plain filler takes what is left (the narrowest decap is four sites
wide). Decap within 1 um of a spare cell is taken out again, so that a metal
change can reach the spares' M1 pins. The router's checker then runs on the
whole level, and any decap cell within 100 nm of a marker is taken out, round
by round until no marker is left; a marker that no decap touches stops the
stage, as do markers after six rounds. Every gap left is filled with plain
filler of its neighbours' threshold (the filler step takes the left
neighbour's where the two differ).

ASAP7's decap cells are CLASS CORE SPACER, so the tools take them for fill:
remove_fillers removes them, and every netlist written for the own checks and
the hand-off leaves ``DECAP*`` out, as it leaves out fill. The hand-off
netlist is therefore a logical netlist; the decap cells stand in the DEF and
the GDS. The kit has no Liberty view of them, so neither their leakage nor
their capacitance is modelled. No dynamic drop analysis runs here, so what the
decap gives against dynamic drop is not measured, and the static drop is as
before.

.. list-table::
   :header-rows: 1

   * - Level
     - Decap cells
     - Decap area
   * - sth_tile
     - 11,829 (run 042)
     - 2,035 um2, 34% of the core
   * - sth_hub
     - 19,214 (run 042)
     - 5,224 um2, 8.6% of the core

Sign-off and checks
~~~~~~~~~~~~~~~~~~~

Each level has its own configuration (signoff/sth_tile_r13.toml,
signoff/sth_hub_r13.toml) with the locked limits unchanged and a frozen table
against its start that keeps ports, pins, pin order, outline, placement,
clock tree and logic, with ``spare_*`` (the spares and their ties) under
``except``. Decap and filler are fill to the sign-off. Goals for the size of
the change, from this plan:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Removed, moved
     - Resized
     - Nets rerouted
   * - sth_tile
     - at most 400 (324 spares)
     - 0
     - at most 50
     - at most 300 (36 tie nets and nets moved aside)
   * - sth_hub
     - at most 300 (216 spares)
     - 0
     - 0
     - at most 300 (24 tie nets and nets moved aside)

checks/spares.py judges each level's final DEF and spare list: every spare of
the DEF is listed with its master and place and is dont_touch, every cluster
holds its whole mix within 6 um of its centre, every spare input is on a tie
net of its own cluster that only that cluster's tie drives, every spare
output is open, and the farthest register from a usable cluster's centre is
within the level's reach. A copy of the tile without its south-west cluster
(c00) and a copy of the top without the station's cluster (c11) must fail
it. The cell count gives the spares apart from the function's cells, so that
they pad nothing. The equivalence of the placed tile with the patched RTL,
the reset simulation, the chain trace, the scan shift through all four
channels, the flat timing of both levels, the SLVT share and the views check,
which reads the spare list back against the hand-off netlist, run on release
1.3 as on release 1.2.

ECO 2 (release 1.4)
-------------------

ECO 2 mends five faults of release 1.3's registers around drains and resets,
each found by a testbench run that fails on release 1.3 and passes after the
change (doc/interface.rst, Testbench runs):

- The tile's count of responses to discard is loaded at a drain end with the
  sum of the drops still being counted and the responses left, so a drain
  that ends while an earlier one is still being discarded loses none.
- The tile judges FIRST_AT and FIRST_MISS reads by a reset synchronizer of
  ``rst_strm_n`` on clk_apb that asserts at once (Resets). Its error flop
  alone samples that view, and the read data leave the port only without an
  error, so a read that meets the fall of the reset is refused whole or
  answered whole.
- The tile's data synchronizer of ``rst_strm_n`` on clk_apb, which judges
  STATUS, FAIL and CLEAR, is no longer cleared by the APB reset.
- The hub starts its first access after an APB reset one clk_apb edge later,
  when the apply handshake's synchronizers show the stream domain again.
- The hub ends an APPLY write that waits for the table to be armed when the
  stream domain enters reset, with the request left pending. Its wait states
  see the stream reset through one flop, since its synchronizer asserts
  without a clock.

The RTL and testbench changes are one patch, eco/reset_drain.patch, which
make applies after ECO 1's to a copy of the sources under build/r14/src. Every check of release 1.4 reads that copy.

Both levels change, and each takes a layout ECO on release 1.3's final
database with its fill and decap taken out. The spare cells stay where they
are, locked, and are never swept as dead. ECO 2 is made in all layers and
uses no spare.

The tile's ECO is made as ECO 1's was (flow/eco/patch.tcl serves both):
synthesis of the patched RTL, the registers whose logic is new or changed
against ECO 1's netlist, their fan-in cones copied into the database by
register name, and the gates that drive nothing afterwards removed. Where
the logic of an output changes (the read data, which the error flop now
masks), the copied driver takes the net that the port's buffers read. The
tile's change copies 752 gates, more than its 324 spares hold. The compare by
value runs a million random patterns here: at ECO 1's 16,384 it took 17 bits
of the read data as unchanged, whose change shows only for a record read
while the stream domain is in reset, and sign-off's equivalence found them.

The hub's change is two registers and four gates, but synthesis builds the
access sequence's next-state logic anew from the changed RTL, so its cones
held 488 gates, and even the part of them that the release's netlist lacked
held 152. Placed at their anchors, where the west column meets the spine and
its densest wiring, they left the router over 3,000 shorts in every trial.
The hub's patch is therefore written by hand in the same format
(eco/reset_drain_hub.tcl), against the release's own netlist, whose names
the hub's database carries: the two registers, an AND gate that holds
``apb_psel`` off the access sequence until ``awake`` is set, an inverter and
an OR gate that give the wait states ``live_q`` in place of ``strm_live``,
and four inputs of release gates moved onto them. Sign-off's equivalence of
the final netlist with the patched RTL proves the hand-written patch.

New cells are placed with every old cell locked, the new paths are repaired
with every old cell untouched, and the changed nets are routed
incrementally. The tile's last repairs run on extracted wires as in ECO 1.
Decap and filler then go in again as in release 1.3, and the tile's last
step is ECO 1's threshold swap on the near misses. The hub takes release
1.4's tile views and GDS.

The tile's two new reset synchronizer stages are not scanned, as no reset
synchronizer stage is (Scan). The hub's two new registers are scan flops,
each stitched ahead of the nearest flop of its chain, so two channels grow
by one bit.

Each level has its own sign-off configuration (signoff/sth_tile_r14.toml,
signoff/sth_hub_r14.toml) with the locked limits unchanged, and a frozen
table against its start that keeps ports, pins, pin order, outline,
placement and clock tree, with the new registers and the removed gates
under ``except``. Goals for the size of the change come from the cones and
the hand-written patch before the layout ECO:

.. list-table::
   :header-rows: 1

   * - Level
     - Cones
     - Cells added, removed
     - Moved, resized
     - Nets rerouted
   * - sth_tile
     - 2 registers added, 43 changed, 752 gates, 32 outputs
     - at most 1,200 and 800
     - 0, at most 50
     - at most 3,000
   * - sth_hub
     - 2 registers and 4 gates added, 4 inputs moved (by hand)
     - at most 30 and 0
     - 0, 0
     - at most 600 (first 100, which left out the release nets that the
       router moves aside; run 046 counted 457)

Releases 1.1 to 1.3 stay buildable with sign-off targets of their own.

Verification
------------

The testbench of ``sth_hub`` is self-checking against the reference model in
model/ and holds a behavioural model of each cluster (256 chains of a short
length with a capture function). Its runs are listed in doc/interface.rst
with the outcomes that they check.
