Run 028: clock gates in the tile
================================

The requirements ask for full scan and clock gating, and until now only the
cluster clock was gated. The tile's power on broadcast compare (run 023,
10.565 mW) was first split by register bank from the sign-off's power per
instance: each cell counts with the bank that its output drives, and the clock
cells apart. The FIFO storage, 3,680 flops that load a few times per shift,
took 41% through their clocks and hold multiplexers, and the clock tree that
fed them most of another 27%.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 023 (mW)
     - This run (mW)
   * - clock tree and gates
     - 2.878
     - 1.270
   * - FIFO storage (four FIFOs)
     - 4.304
     - 0.635
   * - FIFO heads and control
     - 0.577
     - 0.410
   * - slot unit
     - 0.988
     - 1.048
   * - decompressor and compactor
     - 0.576
     - 0.586
   * - registers (APB settings, working copies)
     - 0.393
     - 0.024
   * - sequencer, compare and the rest
     - 0.849
     - 0.699
   * - total
     - 10.565
     - 4.672

The plan (doc/plan.rst, Clock gating) gives each bank that loads on one enable
its own ``sth_icg``, with the level's scan enable as the test enable: one gate
per FIFO storage slot (92), one per FIFO head (4), one for the working copies
and ten for the APB settings, 108 in all. The storage slots lost their reset.
A review of the plan before the RTL found seven faults (rows G1 to G7 of
doc/design_review.rst). Lint, every bench run, the four-state reset simulation
(no control output unknown after reset) and the equivalence of the placed
tile pass on the new RTL.

Layout
------

The first layout of the gated tile put a buffer behind every gate, which made
every branch of the tree a stage deeper once the builder balanced them: the
stream clock's mean arrival rose from 233 to 313 ps at SS. Sign-off then found
the stream input ports 4.8 ps short of setup at SS and 1.0 ps short of hold at
FF (``strm_in_data[3]`` to ``u_slot.s0_data[3]``), because the derates act on
the deeper tree twice in every port budget. It also found test_mode's clock
muxes and bypasses 48 ps over the slew limit, and ``scan_en`` at the gates'
test enables without a port buffer::

  fail setup/func/SS: -0.0048 ns, strm_in_data[3] to u_slot.s0_data[3]$_SDFF_PP0_/D
  fail hold/func/FF: -0.001049 ns, strm_in_data[12] to u_slot.s0_data[12]$_SDFF_PP0_/D
  fail slew/func/SS: 13 pins over; worst u_shift_reset_sync.u_bypass/B2 0.3448 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Three changes followed. Each gate now takes the size that drives its bank alone
(ICGx3, x5 or x8DC by its flop count), which brought the mean arrival to 273 ps.
Each scene of the flow is a mode of its own, so that the port budgets count
from each corner's own mean arrival, as sign-off's do; with both corners in one
mode the flow had seen the fast corner's hold on those ports 14 ps better than
sign-off. scan_en and test_mode each get a port buffer. A second layout with
the gate sizes alone passed setup but missed hold by 7 ps at one stream input.
The third passed every sign-off timing and electrical check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 023
     - This run
   * - clock gates
     - 1
     - 108
   * - cells, synthesis / placed / final
     - 22,376 / 24,476 / 26,233
     - 14,189 / 15,812 / 18,565
   * - cell area placed / final (um2)
     - 4,005 / 4,183
     - 3,335 / 3,644
   * - outline (um)
     - 123.12 x 62.64
     - 112.32 x 57.24
   * - power, broadcast compare / shift (mW)
     - 10.565 / 3.375
     - 4.672 / 1.527
   * - static drop, broadcast compare / shift
     - 0.21% / 0.06%
     - 0.18% / 0.05%
   * - clk_strm insertion at SS, flow (ps)
     - 205 to 258
     - 237 to 304
   * - clk_strm skew, SS / FF, flow (ps)
     - 53.7 / 27.9
     - 67.3 / 33.5
   * - gated and free stream registers' mean arrival, SS / FF
     - no gates
     - 1.8 / 0.6 ps apart
   * - worst gating check, setup at SS / hold at FF
     - no gates
     - +181 ps (stimulus FIFO slot 17) / +70 ps (pattern setting)
   * - sign-off setup / hold slack
     - +4.2 ps / +5.3 ps
     - +2.0 ps / +2.1 ps

The gating checks were taken with OpenSTA on the flow's final netlist and
parasitics under the func constraints, one corner a session. The outline is
re-derived at 52% from the gated netlist and frozen again (locked goal 7,713
um2 at most; 6,429 um2 now). The hub's die shrinks with it (run 030).

The whole sign-off of this layout (in a separate work tree, without the lock
comparison) passed every check but two: ``crossings``, whose entries still
named the settings by their old register names, fixed and passed alone, and
``record``, whose figures were those of run 023 and were recorded anew. The
placed count of the hub, 136,860 cells with eight tiles, is now 33% under the
204,000 planned: the gates removed about 4,000 hold multiplexers and 3,700 reset
gates from every tile, and the FIFO depth is already at the top of its accepted
range, so no logic is added to reach a size.
