Run 029: surviving mutants of the hub and the tile
==================================================

Run 024 left seven hub mutants alive (26 of 30 caught, 17 of 20 control): the
sequencer's ``window_active`` twice, the stream clock mux's ``test_mode``
select, two outputs of the phase generator, the expected FIFO's refill term and
``u_slot.fetched``. Each got a better test or the argument below. All figures
come from ``signoff run ... --only bench,mutants -j 4``.

Tests added
-----------

- ``test=shift`` now also runs the stream in test mode with scan enable low
  for 720 clk_test cycles and compares every ``strm_out`` word and
  ``test_ph0_out`` with a model in which the top is on phase 0 and tile j on
  phase (j + 1) mod 4. A stream reset pulsed from each state of the phase
  counter shows which tiles sit on which phase. This catches the clock mux
  select and both phase outputs, which the RTL cannot show through a scan
  path.
- ``test=apply`` sends an APPLY packet inside a capture window, which must
  end the window (caught: both ``window_active`` mutants).
- ``test=unicast`` puts one to three idle cycles before some payload words
  (caught: ``u_slot.fetched``, which shows only with an odd number of idle
  cycles inside a vector's expected part), and a packet of opcode 0 that no
  tile may take.
- ``test=capgap`` follows its one-cycle-short case with a pattern 16 cycles
  short, so that vectors wait in the stimulus FIFO through the later
  patterns (caught: a FIFO slot gate's test enable inverted).
- ``test=unequal`` has a third table with the same widths at other offsets.

.. list-table::
   :header-rows: 1

   * - RTL, level
     - Before
     - After
   * - before the clock gates, hub
     - 26 of 30, 17 of 20 control
     - 30 of 30, 19 of 20 control
   * - clock-gated, hub
     - 28 of 30, 18 of 20 control
     - 29 of 30, 18 of 20 control
   * - clock-gated, tile
     - 26 of 30, 18 of 20 control
     - 28 of 30, 18 of 20 control

The draw follows the RTL, so the clock-gated RTL drew other mutants.

Survivors
---------

Hub, ``pop`` stuck at 0 in ``~head_valid | pop`` of the expected FIFO
(equivalent). The expected FIFO is popped only by the sequencer's compare, eight
cycles after a stimulus take, and a take needs ``shift_slot`` three cycles
earlier, which is high one stream cycle in four. Two pops are therefore at
least four cycles apart. With the mutant a pop at cycle t leaves the head empty
at t + 1 and refills it at t + 2 instead of t + 1, ``holding`` and ``full`` are
the same in both designs, and the next compare at t + 4 or later finds the same
head.

Hub, ``~clear_wait`` stuck at 1 in a tile's setting write enable (equivalent).
The tile's only APB master is the hub's register block, which holds
``tile_psel`` and ``tile_penable`` until ``pready`` and drops both at that
edge. ``clear_wait`` rises at the edge that ends the setup phase and falls at
the edge where ``ready`` rises, so a setup phase (``psel & ~penable``) never
falls inside a clear wait.

Hub, ``accept`` stuck at 1 in a slot's load enable of the expected FIFO (not
shown, not equivalent). The slot under the write pointer then loads in every
cycle, but its filled flag is clear, and only an accepted push sets it, with a
fresh load. The fault shows only with all 23 slots and the head full and no
overflow. Under the capture gap rule the expected FIFO holds at most five
entries (specification, FIFO depth), and a gap violation fills it only through
an overflow, after which the specification does not say which expected word
meets which response. A test would need the FIFO held at exactly 24 entries
by a gap violation timed to the cycle. This survivor stays listed.

Tile, ``apb_psel`` stuck at 1 in ``error & apb_psel`` (equivalent). ``error``
is set only at an edge with ``psel`` high and cleared at the edge where
``psel & penable & ready``, at which the hub drops ``psel``, so ``error``
implies ``psel``.

Tile, ``~flush`` stuck at 1 in the response FIFO's ``accept`` (equivalent). It
differs only when a push and an APPLY flush fall in the same cycle. The flush
clears the filled flags and returns the pointer to slot 0, so the slot loaded
by the mutant is read only after a later accepted push has loaded it again.

Tile, ``window_edge[1]`` inverted at its output (equivalent). The inverted bit
feeds only bit 2 of the next state, in the shift and in the hold arm. Between
two shifts there are exactly three hold cycles, because ``before_slot`` is one
cycle in four, so the bit is inverted an odd number of times in both designs
and the value read at the next shift is the same.

Tile, ``test_mode`` stuck at 0 at the shift clock mux's select (not shown). In
test mode the shift domain then runs on clk_shift and clk_scan together, but
it drives only outputs that test mode forces low and the heads and tails, which
change only when an enabled tile takes SCAN vectors. The specification defines
no head or tail value in shift mode, and the RTL has no scan path, so this
fault belongs with the shift-mode clock faults that the netlist's scan shift
simulation covers.

The arguments for the expected FIFO's refill term, the clear wait and the
error flag rest on reading the RTL and on probes over all eleven bench runs,
not on a formal proof.

Bad inputs
----------

``make bench-bad-input`` applies seven RTL faults to copies (the phases of
the tiles rotated, the stream clock taken in test mode, the window kept by
APPLY, ``fetched`` flipped, opcode 0 taken as DRAIN, a spread bit dropped, a
stimulus slot loading without its enable) and requires each run to end in
BENCH FAIL with the error that its fault gives. It takes 17 s and runs with
the own checks.
