Integration notes
=================

``sth_hub`` is delivered as one hard macro for the chip top, with the eight
``sth_tile`` instances merged into its layout. The chip sees the hub's pins
only. The tile views are delivered as well, for flat timing and for
debugging.

Release 1.2 adds ECO 1, a first-fail record in every tile, read over APB at
tile offsets 0x4C and 0x50 (doc/interface.rst). It keeps the hub's pins,
outline, bumps, netlist, placement and routing, and changes the tiles'
timing views and GDS. The positions and insertion delays below hold for both
releases: run 040 measured the same pin table and the same insertion delays
as run 035, but for the ``clusN_shift_clk`` pins, which come 0.2 to 0.4 ps
later (797.7, 572.3 and 446.3 ps at SS, TT and FF). The power, the shift
windows and the channel lengths are release 1.2's (run 040). Release 1.3
adds spare cells and decap to both levels and changes nothing else that the
chip sees (Spare cells, below).

Placement at the chip top
-------------------------

The hub is a strip of 476.23 x 130.36 um (run 035). Its west edge faces the
die edge where the test port is, one retiming stage away, and carries the
stream, APB, clock, reset and test pins. The north edge carries the chain pins
of clusters 0 to 3 and the south edge those of clusters 7 to 4 from west to
east, each group straight outside its tile, so each cluster should be placed
against its own stretch of edge. Along each stretch head c and tail c stand
side by side in chain order, chain 0 at the west end, with
``clusN_scan_en``, ``clusN_shift_clk`` and ``clusN_capture`` at its centre.
Each chain pin has a buffer of the hub 1 to 2 um inside the edge (BUFx2, and
BUFx4 for ``clusN_shift_clk``).

The hub uses every layer up to M9, with signals on M1 to M7 and its grid on
M8 and M9, so no wire of the chip can cross it. Positions below are
taken from the abstract of run 035 (build/hub/views/sth_hub.lef), in um from
the die's south-west corner along the edge. ``make integration-figures``
writes them again to build/integration/pins.tsv from a new layout.

.. list-table:: West edge, all on M4, from south to north
   :header-rows: 1

   * - Pins
     - Position (um)
   * - ``test_ph0_out``
     - 4.0
   * - ``test_so[3:0]``, ``test_si[3:0]``
     - 8.5 to 21.9, 26.4 to 39.8
   * - ``test_scan_en``, ``test_mode``, ``clk_test``, ``rst_strm_n``
     - 44.3, 48.8, 53.2, 57.8
   * - ``strm_out_valid``, ``strm_out_sop``, ``strm_out_data``
     - 59.7 to 64.8
   * - ``clk_strm``
     - 65.2
   * - ``strm_in_valid``, ``strm_in_sop``, ``strm_in_data``
     - 65.6 to 70.6
   * - ``clk_apb``, ``rst_apb_n``
     - 72.6, 73.3
   * - ``apb_psel`` to ``apb_pslverr``
     - 73.9 to 126.4

.. list-table:: North and south edges: heads and controls on M5, tails on M3
   :header-rows: 1

   * - North edge
     - South edge
     - Chain pins (um)
     - Controls (um)
   * - cluster 0
     - cluster 7
     - 15.18 to 122.30
     - 68.2 to 69.4
   * - cluster 1
     - cluster 6
     - 131.53 to 238.65
     - 184.6 to 185.8
   * - cluster 2
     - cluster 5
     - 247.88 to 355.00
     - 300.9 to 302.1
   * - cluster 3
     - cluster 4
     - 364.24 to 471.36
     - 417.3 to 418.5

VDD and VSS reach the abstract's edges as straps: vertical on M9 and
horizontal on M8, 1.6 um wide, each net every 10 um with the two nets 5 um
apart, and a 0.3 um M8 pair along each chain buffer band. The chip feeds
them only through the bumps over the hub (see Power).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Mode
     - Notes
   * - ``clk_strm``
     - 1.0 GHz
     - func
     - stream clock; its tree inside the hub is balanced to the tiles
   * - ``clk_apb``
     - 100 MHz
     - func
     - asynchronous to clk_strm
   * - ``clk_test``
     - 400 MHz
     - shift
     - divided into four phases inside the hub
   * - ``clusN_shift_clk``
     - 250 MHz, gated
     - func
     - forwarded clock of cluster N, one pulse a shift; chain ports are timed
       against it at the hub's pins
   * - ``test_ph0_out``
     - 100 MHz
     - shift
     - test_ph0, against which the tester times ``test_si`` and ``test_so``

The hub's clock trees are built and balanced inside it, so the chip sees
each clock pin as one sink with the insertion delay below. Each figure is the
arrival midway between early and late, with the 5% derates, on the hand-off
netlist and parasitics of run 035. The port budgets count from the mean over
the top's registers, so the chip should clock the registers that meet the
hub's ports at that depth. The divider's three flops take clk_strm ahead of
the tree and are left out. The Liberty views also carry the minimum and
maximum clock tree paths of ``clk_strm`` and ``clk_apb`` for the chip's
timer. ``make integration-figures`` runs the same measurement on a new build,
one corner and mode a session in OpenROAD's ``sta``
(build/integration/insertion.tsv).

.. list-table:: Insertion delay in ps, mean (least to most)
   :header-rows: 1

   * - Pin
     - Sinks
     - SS
     - TT
     - FF
   * - ``clk_strm``
     - 376 registers of the top
     - 654.7 (614.0 to 746.3)
     - 459.6 (431.0 to 521.1)
     - 348.9 (326.7 to 394.0)
   * - ``clk_apb``
     - 241 registers of the top
     - 707.9 (618.1 to 759.5)
     - 489.6 (427.5 to 526.6)
     - 367.0 (319.9 to 395.3)
   * - ``clk_strm``
     - the eight ``clusN_shift_clk`` pins
     - 797.3 (794.5 to 800.1)
     - 572.1 (569.6 to 574.5)
     - 446.1 (443.8 to 448.3)
   * - ``clk_test``
     - 617 registers of the top on test_ph0 (shift mode)
     - 875.7 (815.9 to 957.2)
     - 601.4 (555.9 to 655.0)
     - 446.2 (409.0 to 485.0)
   * - ``clk_test``
     - the ``test_ph0_out`` pin
     - 299.6
     - 198.0
     - 141.2

The latest registers of the top on clk_strm and clk_apb are those behind its
clock gates (the table copy, the table entries and the APB request and read
data), whose trees start at their gate.

Port budgets
------------

Each budget is the delay outside the hub that its constraints allow, from the
reference clock edge to an input pin, or from an output pin to the capturing
edge. The chip's paths to these pins, with its clock skew to the reference,
must fit inside them. No hold time is asked of the outside (the minimum
outside delay is 0). The hub was timed with a BUFx2 driving every data input
and a BUFx4 every clock input, and with 20 fF on each cluster output and
10 fF on every other output.

.. list-table:: Func mode
   :header-rows: 1

   * - Ports
     - Reference
     - Outside the hub
   * - ``strm_in_*``, ``strm_out_*``
     - ``clk_strm`` at the top's registers (mean)
     - 650 ps of 1.0 ns
   * - ``clusN_head``, ``clusN_scan_en``, ``clusN_capture``, ``clusN_tail``
     - ``clusN_shift_clk`` at the hub's pin
     - 1.8 ns of 4.0 ns
   * - ``apb_*``
     - ``clk_apb`` at the top's registers (mean)
     - 4.5 ns of 10 ns
   * - ``rst_strm_n``, ``rst_apb_n``
     - asynchronous
     - none, each is synchronized inside the hub
   * - ``test_mode``, ``test_scan_en``
     - static
     - none, changed only as given under Mode changes

In shift mode ``clk_strm`` and ``clk_apb`` are held low. The stream and APB
ports then take 5.0 ns outside against test_ph0, the cluster data ports of
tile j take 5.0 ns against that tile's phase, test_ph((j + 1) mod 4), at
the tile's clock pin, and ``test_si`` and ``test_so`` are timed as given
under Test modes. The cluster's registers are stopped in shift mode, so the
hub does not time its cluster ports there.
``test_scan_en`` has no phase relation in shift mode. It must be raised before
clk_test starts and reaches every clock gate within 10 ns.

Power
-----

The hub's grid on M8 and M9 is fed from bumps straight above it, VDD and VSS
alternating along both axes. The chip must place its bumps over the hub as
below, with each pad landing on the M9 straps of its own net, or the drop
figures do not hold. Positions are from the floorplan of run 035
(build/hub/bumps.tsv), from the die's south-west corner.

.. list-table:: Bump array over the hub
   :header-rows: 1

   * - Bumps
     - Pitch
     - First bump
     - Pad
   * - 30 in 10 columns and 3 rows, 15 VDD and 15 VSS
     - 50 um
     - VDD at 13.115, 15.180 um
     - 16 um, fed at four points 4 um apart on each M9 strap of its net under
       it

The static drop limit is 3% of the supply at 1.25 times the workload power,
which is 2.4% at the workload power, shared as 0.6% inside a tile and 1.8% in
the top's grid. The drop is measured from ideal sources at the bumps, so the
package, the bumps and their own resistance lie outside it and are the
chip's to budget. Power is taken at TT, from activity without cell delays,
and the hub counts each tile at the power of the tile's own sign-off in the
same workload.

.. list-table:: Power and static drop by workload (release 1.2, run 040)
   :header-rows: 1

   * - Workload
     - Hub
     - Eight tiles
     - Top
     - Drop, top's grid
     - Drop, in a tile
   * - broadcast compare, random data (func)
     - 41.6 mW
     - 37.5 mW
     - 4.1 mW
     - 0.86% (6.0 mV)
     - 0.19% (1.34 mV)
   * - shift, random scan data on every chain
     - 13.3 mW
     - 12.5 mW
     - 0.8 mW
     - 0.32% (2.2 mV)
     - 0.04% (0.31 mV)

Broadcast compare thus takes 1.05% of the 2.4% from bump to cell. The shift
workload ran with clk_strm and clk_apb running, which the chip stops in shift
mode, so its figure is an upper bound. Both figures will move with the layout
(``make signoff-eco-tile`` and ``make signoff-eco-hub`` give them again).

Shift current by phase
~~~~~~~~~~~~~~~~~~~~~~

The top shifts on test_ph0 and tile j on test_ph((j + 1) mod 4), so two
tiles share each phase and the shift current of the eight tiles is spread
over the four edges of a shift period. The table gives the power in each
2.5 ns window of one 10 ns shift period (run 040). Each window is centred on
the rising clk_test edge that raises one phase, and since the activity has
no cell delays, it holds every transition of that edge. The period starts at
the test_ph0 rise at 558.75 ns, in the middle of the workload's scan shift.

The sign-off's power takes a window of the workload (``power.from_ns`` and
``power.to_ns``), but at the hub each tile counts at a fixed power. The top's
power is therefore that of the hub's run less the tiles' fixed part, and the
tile's is from the tile's own run, in which it stands as T0 on test_ph1.
Every tile is taken at T0's power at the same distance from its own phase
edge, so each window holds two tiles at their own edge. ``make
shift-windows`` repeats the measurement (build/shift-windows).

.. list-table:: Shift power by phase window, release 1.2, run 040
   :header-rows: 1

   * - Window
     - Top
     - One tile (T0)
     - Hub
   * - test_ph0
     - 3.09 mW
     - 0.04 mW
     - 30.53 mW
   * - test_ph1
     - 0.56 mW
     - 11.31 mW
     - 28.00 mW
   * - test_ph2
     - 0.95 mW
     - 0.02 mW
     - 28.39 mW
   * - test_ph3
     - 0.55 mW
     - 2.36 mW
     - 28.00 mW

The peak is the test_ph0 window at 30.53 mW, 6.3% above the period's mean
of 28.73 mW, where the top's own registers shift. With all eight tiles on
one phase the peak window would take 91.0 mW. Release 1.1 had a peak of
29.60 mW (run 035), and run 026 measured the layouts before the clock gates,
with a peak of 31.65 mW. A tile's power two windows
after its own edge is that of its lockup latches, which open as its phase
falls. The figures come from one period of random scan data, with clk_strm
and clk_apb running as in the shift workload.

Resets
------

``rst_strm_n`` and ``rst_apb_n`` are asynchronous and active low, and each is
synchronized inside the hub in every domain that uses it. They may be
asserted independently, with the outcomes given in doc/plan.rst (Resets).
Assertion acts at once, but every register behind the synchronizers has a
synchronous reset, so the clocks must run while the resets are low. The
testbench holds both low for 40 ns (four clk_apb cycles) with clk_strm and
clk_apb running, and the chip should hold them at least as long. In shift
mode every domain runs on a test phase, and the phases stand still while
``rst_strm_n`` is low, so a reset in shift mode does not reach the registers.
Reset the hub in func mode.

Either reset may be released first. After ``rst_apb_n`` rises, an APB access
waits with ``apb_pready`` low until the synchronizer releases and one clk_apb
cycle more. After
``rst_strm_n`` rises, stream words in the first two clk_strm cycles are
ignored, and an access to a stream-domain register whose setup phase is the
first clk_apb cycle after the release ends with PSLVERR. Software then writes
the slot table and the tile settings and applies them.

Mode changes
------------

The clock muxes of both levels are plain AND-OR gates, so ``test_mode`` and
``test_scan_en`` are changed only while both resets are low and the clocks
that the muxes choose between are stopped. In shift mode the clusters see no
shift pulse: ``clusN_shift_clk``, ``clusN_scan_en`` and ``clusN_capture``
stay low.

To enter shift mode:

1. Read the results that are still wanted, because the scan load overwrites
   every register.
2. Stop ``clk_strm`` and ``clk_apb`` low, and assert ``rst_strm_n`` and
   ``rst_apb_n``.
3. Set ``test_mode`` and ``test_scan_en`` to 1.
4. Start ``clk_test`` at 400 MHz and keep ``rst_strm_n`` low for at least four
   clk_test cycles. The phase generator takes its reset at clk_test edges,
   since its synchronizer is bypassed in shift mode.
5. Release both resets. The first rising clk_test edge after ``rst_strm_n``
   rises raises test_ph0 and ``test_ph0_out``, and test_ph1 to test_ph3
   follow at the next three edges. A release close to a clk_test edge can
   start the phases one edge later, so the tester takes the first shift from
   ``test_ph0_out``.

To leave shift mode:

1. Stop ``clk_test`` low after the last ``test_so`` strobe.
2. Assert both resets, and set ``test_scan_en`` and ``test_mode`` to 0.
3. Start ``clk_strm`` and ``clk_apb`` and release the resets as above. Both
   resets are needed, since the scan load leaves data in the APB settings as
   well as in the stream domain, and the slot table must then be written and
   applied again.

Test modes
----------

``test_mode`` and ``test_scan_en`` are static: both 0 in func mode and both 1
in shift mode. The four scan channels run from ``test_si[p]`` through the
tiles T0 to T7 and then the top's own chain to ``test_so[p]``.

``test_ph0_out`` rises once a shift. T0 takes ``test_si`` on its own phase,
test_ph1, which rises one clk_test period after ``test_ph0_out`` rises, and
the top's lockup latches pass ``test_so`` on when ``test_ph0_out`` falls. The
tester changes ``test_si`` and strobes ``test_so`` half a phase period away
from the edge at which the bit is taken or changes, and times the two ports as
follows.

.. list-table::
   :header-rows: 1

   * - Port
     - Tester's edge
     - Outside the hub
   * - ``test_si``
     - launched at the rising clk_test edge that lowers test_ph1, three
       periods (7.5 ns) after ``test_ph0_out`` rises
     - at the pin within 2.5 ns, and held until the same edge of the next
       shift
   * - ``test_so``
     - strobed at the rising edge of ``test_ph0_out``, for the bit passed on
       when ``test_ph0_out`` fell before it
     - valid at the pin 2.5 ns before the strobe, and held until the next
       fall of ``test_ph0_out``

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Made by
   * - GDS
     - hub (tiles merged), tile
     - make
   * - LEF abstract
     - hub, tile
     - make
   * - Liberty at SS, TT and FF
     - hub, tile
     - make, one session a corner, from an SDC without driving cells
   * - Final netlist with the chain description
     - hub, tile
     - make
   * - SPEF
     - hub, tile
     - make
   * - SDC, func and shift
     - hub, tile
     - constraints/
   * - Spare list (release 1.3)
     - hub, tile
     - make, from the final DEF (Spare cells, below)

``make handoff`` builds them and collects them, named by level, in
build/handoff/sth_tile and build/handoff/sth_hub, with the scan channel
description of the hub. Each Liberty view is written in two sessions a
corner, one a mode, and holds the func arcs and, merged into them, the arcs
of the test clock (the tile's ``clk_scan``, the hub's ``clk_test``), so the
chip's timer sees the scan ports of both modes. ``test_ph0_out`` has no arc,
since the timer writes none for a clock made inside the hub: the chip declares
it as a generated clock of ``clk_test``, divided by four. ``make
handoff-views`` reads every view back against the final netlist and the
constraints of both modes (runs 035 and 040). The flow that builds these views, and
their state, are described in the README and runs/.


Spare cells (release 1.3)
-------------------------

Release 1.3 adds spare cells and decap to both levels and keeps release
1.2's function, pins, outline, bumps, cells, placement and clock trees
(doc/plan.rst, Spare cells and decap). Each level has spare clusters of 18
cells: two SDFHx1 flops, an ICGx1 clock gate, two each of
NAND2x1, NOR2x1, XOR2x2 and INVx1, an AOI22x1, an OAI22x1, a BUFx4, two BUFx2
and a TIELOx1 and TIEHIx1 that hold every input. No output is connected and
every spare cell is dont_touch.

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spare cells
     - Farthest register from a cluster
     - Decap cells and area
   * - sth_tile
     - 18
     - 324
     - 18.6 um
     - 11,829, 2,035 um2
   * - sth_hub
     - 12 (11 in the west column, 1 at the row-turn station)
     - 216
     - 31.0 um
     - 19,214, 5,224 um2

The figures are run 042's. The top's 31.0 um misses the 20 um asked for
release 1.3, since its column is packed, so its clusters stand at the
column's ends and at the spine channel's west end.

``make r13-handoff`` (part of ``make signoff``) writes each level's spare
list beside its views (sth_tile_spares.tsv and sth_hub_spares.tsv), and the
views check reads it
back against the hand-off netlist. A row is one spare cell: its instance,
master, place (lower-left corner, um), cluster, tie net and dont_touch flag,
and for each clock the cluster's nearest ungated leaf net with the distance
from the cluster's centre to that net's nearest scan flop. A clock is named
by the roots that its leaf reaches through the clock muxes (for the tile,
``clk_scan+clk_strm``, ``clk_scan+clk_shift`` and ``clk_apb+clk_scan``; for
the top, its two clocks with the test phase ``u_phase_gen.q0``). In the tile
the nearest clk_strm leaf lies within 11 um of every cluster, the nearest
clk_shift leaf within 44 um and the nearest clk_apb leaf within 67 um.

A metal change uses a spare as doc/plan.rst (Using a spare) describes. It
alters metal and via layers only, reads the final database with decap and
fill in place, cuts the spare's inputs from the tie, clocks a spare flop
from a listed leaf, from a gated bank's own net or from the cluster's clock
gate with its test enable on the level's scan enable, and puts every used
flop into a chain with its SE on the scan enable. The chain and channel
descriptions must then be traced again. The hand-off netlists leave out
decap and fill, which stand in the DEF and GDS only.

Chain descriptions
------------------

``make handoff`` traces three descriptions from the final netlists
(dft/chains.py): tile_chains.txt for the tile's eight chains, hub_chains.txt
for the top's four, and hub_channels.txt for the four scan channels of the
hub from ``test_si[p]`` to ``test_so[p]``, which is the one a tester program
is generated from. Each is a tab-separated table after a header of ``#``
lines, which names the netlists it was traced from and repeats the meaning of
every column. A row is one scan element, in shift order. The order of the
top's and the tiles' chains along a channel is taken from the rows, never
assumed, because it belongs to the build the file came from.

.. list-table:: Columns of hub_channels.txt
   :header-rows: 1

   * - Column
     - Meaning
   * - ``channel``
     - p, for ``test_si[p]`` to ``test_so[p]``
   * - ``bit``
     - the shift stage that holds the bit, 0 next to ``test_si``; ``-`` for a
       lockup latch that only holds its chain's last bit through its phase's
       high half
   * - ``instance``
     - the cell, tile cells under their tile instance (``u_tile3/...``), or
       ``test_so[p]`` in the end row
   * - ``master``
     - the kit cell, or ``port``
   * - ``kind``
     - ``flop``, ``lockup`` or ``end``
   * - ``phase``
     - the test phase that clocks the element (0 in the end row, the
       tester's)
   * - ``inversion``
     - 1 when the segment from the previous row's output, through buffers,
       inverters, tile pins and the cell itself, inverts
   * - ``parity``
     - the inversion from ``test_si[p]`` to this row's output

The end row's ``bit`` is the channel's length in shifts, L (12,732, 12,732,
12,707 and 12,699 in release 1.2, run 040; 12,524, 12,524, 12,515 and 12,507
in release 1.1), and its ``parity`` that of the whole channel.
A lockup of phase 3 that feeds a flop of phase 0 holds a bit of its own and
has a bit number. To leave value v at the output of the row with bit b, the
tester sends v, inverted when that row's parity is 1, as shift L - 1 - b of
the load, counting from 0. A bit sent at ``test_si[p]`` leaves at
``test_so[p]`` L shifts later, inverted when the end row's parity is 1. The
two chain files have the same form per chain, with ``position`` in place of
``bit`` and no phase column.
