Run 034: a full expected FIFO, and the ready check in APB reset
================================================================

A test for the last surviving mutant
------------------------------------

Run 029 left one hub mutant without a test or an argument::

  rtl/sth_fifo.sv:57: u_tile0.u_expected_fifo.accept stuck at 1 in 'accept & write_slot[i]'

With it, the slot under the write pointer loads from the FIFO's input in
every cycle. That slot is empty except when the FIFO is full, when the pointer
has wrapped onto the oldest stored vector, so the fault shows only with 24
entries (23 slots and the head) and no push. Run 029 took the capture gap rule
to hold the FIFO at five entries at most. The slot unit takes a payload word
inside the capture gap all the same and sets only the gap cause, and the
sequencer takes no vector and makes no compare during a capture window, so
vectors sent inside the window fill all three FIFOs at the same rate.

The new bench run ``test=expfull`` sends a broadcast pattern of 24 vectors
(window of 40 periods) and, 24 cycles after its last word, a second one of 24,
which is pushed whole before the first window ends. Every tile's FIFOs then
hold 24 vectors for about 55 cycles with no push (seen with a probe in the
simulator, not kept). The run expects the gap cause alone, no fail bit and no
overflow. It then repeats the timing with 25 vectors, which must set the
overflow cause, so that the first half is known to sit at the depth.

.. list-table::
   :header-rows: 1

   * - Design
     - ``test=expfull``
     - Other runs
   * - RTL
     - BENCH PASS
     - 11 of 11 pass
   * - RTL with the mutation in tile 0's expected FIFO alone (a scratch copy)
     - BENCH FAIL: tile 0 FAIL register ``7293f2b8``, STATUS ``0000040b``
     - 11 of 11 pass

The second vector's expected word is overwritten by the 24th, so its compare
fails. The kill rests on random data (one chance in 2^32 that the two words
match for seed 1). If the slot or sequencer latency grew by about 50 cycles,
the first half would no longer fill the FIFO and would still pass; the
overflow half would then fail and show it. The run is listed in
doc/interface.rst and given to both levels' sign-off benches. The sign-off's
own mutant turned out to change slot 0 alone, which this run does not reach
(run 035).

The ready check in APB reset
----------------------------

The hub's whole sign-off of run 033 failed gate-level simulation of the
synthesized netlist in one of its 22 items::

  fail synth/test=shift: fails from seed2: BENCH FAIL: 1 errors, after: ERROR at 1088.300 ns,
    stream cycle 1088: apb_pready not low during APB reset

The shift run ends by going back to func mode and pulsing ``rst_apb_n``. The
bench judged ``apb_pready`` at every falling clk_apb edge while
``rst_apb_n`` was low, counting clock edges from the start of the run, so it
also judged the falling edge 2 ns after the reset fell, before any clock edge
in reset. ``u_hub_regs.pready_q`` resets at a clock edge, as every register
outside the synchronizers does, so it keeps the value it had until then. From
a random start (seed 2 of six tried on the same binary) the synthesized
netlist reached that edge with ``pready_q`` high. The same check passed on run
031's synthesized netlist, whose mapping differed. A likely cause, read from
the RTL and not traced in the simulation: in shift mode the APB domain runs on
test_ph0, which stands still while the stream reset holds the phase
generator, and the bench releases ``rst_apb_n`` first, so the power-up reset
never reaches that domain in the shift run and its registers keep their
random start.

The bench now counts clk_apb edges from the fall of ``rst_apb_n``, and the
plan says that ``apb_pready`` is low from the first clk_apb edge after the
fall. No RTL changed.

Not checked here: the hub's whole gate-level simulation after the change is in
run 035.
