Run 027: the hub's scan channels end in the top's chains
========================================================

Run 024 left ``sth_hub:equiv:macros`` and ``sth_hub:rtl:macros`` open. The
top's chains were stitched ahead of T0, so ``u_tile0/scan_in[2p]`` was driven
by top chain p through its lockup latch, where the RTL ties it to
``test_si[p]``. The checks' ``[[inserted]]`` list takes ports only, so those
four pins counted as changed::

  fail equiv/macros: 4 of 2888 macro inputs differ (u_tile0/scan_in[0], ...)

The cause was the channel order of the plan, not the check. Channel p now runs
from ``test_si[p]`` through chains 2p and 2p + 1 of T0 to T7 and then through
top chain p, whose lockup latch drives ``test_so[p]``. T7 (phase (7 + 1) mod 4
= 0) and the top are both on test_ph0, so the new step adds no extra lockup
bit, and the two phase 3 to phase 0 crossings (T2 to T3, T6 to T7) keep theirs.
``test_si`` is timed against test_ph1, on which T0 samples it, and ``test_so``
against the falling edge of test_ph0, when the top's lockup latch opens.

The hub was built with the changed stitching and constraints from commit
b02abd1 (before the clock gates) and its own folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 024
     - This run
   * - Top chains (flops)
     - 155, 155, 154, 154
     - 154, 154, 153, 153
   * - Channel lengths (shifts)
     - 12,524 to 12,507
     - 12,524, 12,524, 12,515, 12,507
   * - Scan shift simulation, placed and final netlists
     - 0 bits wrong
     - 0 bits wrong, 50,070 cells
   * - Flow setup and hold at the final stage
     - +6.7 ps, +3.9 ps
     - +9.0 ps, +4.2 ps
   * - ``equiv``
     - 4 of 2,888 macro inputs differ
     - PASS, 2,888 of 2,888 proved equal
   * - ``rtl``
     - 4 of 2,888 macro inputs differ
     - PASS, 2,888 of 2,888 proved equal

Both checks note that they compared only with ``test_scan_en`` = 0 and left
``test_so`` out, as ``[[inserted]]`` asks. The two pending rows were removed.
The chain trace fails on a netlist with two channel inputs swapped
(``tests/cases/hub_channel_inputs_swapped.sed``) and on the old order, and the
scan shift simulation fails on a tile with one chain cut.

Only ``equiv`` and ``rtl`` were run on this build. The hub's timing with the
new constraints was judged in the whole sign-off of the clock-gated hub
(run 030).
