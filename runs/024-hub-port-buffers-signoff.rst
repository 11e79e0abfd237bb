Run 024: chain port buffers at the hub, and its sign-off
========================================================

The hub of run 022 left the 4,120 chain ports without a buffer of its own
(``sth_hub:electrical:port_buffers``). The floorplan now keeps a band of
three rows between each tile's outer edge and the die edge, with one empty
row beside the tile, and takes the band's height from the edge space, so the
die stays 519.106 x 141.43 um and the tiles keep their places. Each chain
port gets a BUFx2 straight between its pin and the tile's pin (at most 5.5 um
off its x), and each forwarded clock a BUFx4. The build folder was empty at
the start, so the hub was built again from synthesis. Each layout below was
judged by ``--only slack,electrical,clocks`` (and power and drop once they
could be read) before the next, and by the flat timing of run 025.

Causes and fixes
----------------

1. The forwarded clocks first had a BUFx2 as their chain ports did, and the
   chain outputs then missed hold against them at FF::

     clus0_head[110] (output)              486.0  484.5   -1.5 (VIOLATED)

   The clock's buffer is now a BUFx4. The ECO also stopped at a port endpoint
   (``STA-0511``), which it now takes as a port.

2. Sign-off read the scan enable's long branches slower than the layout's
   own extraction::

     fail slew/func/SS: 5 pins over; worst rebuffer4290/A 0.3712 ns (at most 0.32)

   Slew is now repaired with 25% in hand on the global routes and again on
   the extracted wires.

3. After the ECO, the station's path to T4 missed by 78 ps. The station's
   output inverters had been put in the west column, 500 um from their
   registers (``_03700_ INVx1 ... REGION west_column`` at x = 8.1 um). Cells
   fed by the station's registers are now left free, as those fed by the
   tiles are.

4. The flat timing of run 025 found the scan input after the divider's flop
   on the shift clock's root net, which the repairs leave alone (-542 ps in
   the layout's own report), and the tiles' paths between clk_shift and
   clk_strm 1.4 ps short at FF. A buffer now takes that scan input off the
   clock net, and the ECO sets the two tile trunks within half a delay cell
   of each other at FF (-2.4 to -0.3 ps apart at the tiles, against -14.5 ps
   before).

5. Power and drop could not be read at first: a ``[vars]`` entry gives a
   string, where ``macro_mw`` needs a number::

     error run: power.macro_mw: sth_tile must be a macro of the layout, with a power above zero

   The tiles' power per workload now stands in signoff/sth_hub.func.toml and
   signoff/sth_hub.shift.toml, which the configuration includes by
   ``power_mode``. The drop then failed in the bands::

     fail drop/VSS: 16.818 % (at most 1.8), 118 mV at port_buffer2314 (513.027, 1.08)

   The bands' M5 reached no VSS strap (``PDN-0178 Remaining channel ... on
   M5 for nets: VSS`` in the floorplan log). Each band now takes a thin M8
   pair (0.3 um, fed by every M9 strap that crosses it), and the wide M8
   straps stop 3 um short of the south band and 8 um short of the north one,
   since a wide strap within about 1 um of a band left no room for its pair.

6. ``test_so[3]``'s buffer stood 100 um from its pin, between it and T7's
   scan output::

     fail slew/func/SS: 1 pins over; worst port_buffer4282/Y 0.4067 ns (at most 0.32)

   Every port buffer but the chain ports' now goes to the core's edge beside
   its pin after the first placement.

The two ``tool:`` rows were tried again with the four tile pins listed under
``[[inserted]] ports``, which the check refuses::

  error run: [[inserted]] ports: u_tile0/scan_in* matches no port of the final netlist

so they stay, with the scan shift simulation of the final netlists standing in.

Results
-------

The whole run (``signoff run signoff/sth_hub.toml -j 4 --record``, about 73 minutes, most of it in the DRC
deck's 156 windows and the mutants) ends::

  SIGNOFF OPEN sth_hub (not signed off): 27 passed; open: equiv, rtl; not applicable: frozen, antenna, rebuilt, faults, record

The levels check now passes on the tile's whole run of run 023, and its figures were written to
runs/signoff.csv. Power and drop on the shift workload were run again with ``-D power_mode=shift
-D power_run=test=shift --only power,ir``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 022
     - Run 024
   * - Setup: func SS, shift SS
     - +11.0 ps, +2,279 ps
     - +6.7 ps, +2,304 ps
   * - Hold: func FF, shift FF, func SS
     - +5.0 ps, +5.0 ps, +18.0 ps
     - +3.9 ps, +7.8 ps, +25.8 ps
   * - Clock slew at TT (limit 60 ps), port registers about their mean
     - 50.6 ps, 21.6 ps
     - 41.0 ps, 35.0 ps
   * - Power and drop, broadcast compare (limit 1.8%)
     - 89.4 mW, 1.65%
     - 88.4 mW (84.5 mW of tiles), 1.74% (12.2 mV)
   * - Power and drop, shift
     - 86.4 mW, 1.62%
     - 28.3 mW (27.0 mW of tiles), 0.56% (3.9 mV)
   * - Placed cells of the top (final), cell area
     - 8,513, 1,043 um2
     - 13,339, 1,312 um2
   * - Wire, vias
     - 222,727 um, 111,618
     - 204,538 um, 127,785
   * - Router markers, DRC (156 windows), LVS
     - 0, pass, pass
     - 0, pass (98,713 stock markers not judged), pass
   * - Coverage, lines and branches
     - 98.6%, 98.7%
     - 98.6%, 98.7%
   * - Mutants caught, all and control
     - 90%, 85%
     - 86.7%, 85%
   * - Open
     - electrical, equiv, rtl, levels
     - equiv, rtl (tool: rows)

The surviving mutants are listed in build/signoff-hub/mutants/mutants.csv. Four of the 30 survive:
``u_seq.window_active`` stuck at 1, which no output shows since the state is redundant, the stream clock
mux's ``test_mode`` select, and the phase generator's two outputs into the ph1 buffer and the ph2 inverter.
The last three only change which clock the tiles take in shift mode, where the RTL has no scan path and the
bench sees nothing move; run 022 had two such clock selections among its three. Of the 20 control mutants, the
expected FIFO's refill term and ``u_slot.fetched`` survive as before, and one more as for window_active.
The DRC deck judged 156 of the die's 780 windows of 10 um.
