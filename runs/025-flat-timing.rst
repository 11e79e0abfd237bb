Run 025: flat timing across the hierarchy
=========================================

``make flat-timing`` links the hub's final netlist with the tile's final
netlist as the module of all eight tiles, reads each level's parasitics (the
tile's once a copy, under ``read_spef -path``), and times both modes at SS and
then at FF, one corner a session. Each session took about a minute and 2.7 GB.
Every driver with a load has parasitics (595 drivers without any have no load,
such as unused adder outputs).

First runs
----------

The first run, on the hub before run 024's last layout, failed in every mode
and corner::

  flat func SS: setup -0.010 ns, hold -0.000 ns, failing 6
  flat shift SS: setup -2.854 ns, hold -0.321 ns, failing 2244
  flat func FF: setup +0.125 ns, hold -0.023 ns, failing 169
  flat shift FF: setup -2.689 ns, hold -0.164 ns, failing 2276

Three causes lay in the check itself. The kit's scan flop checks SI only with
SE high and D only with SE low (its ``when`` conditions), which the timer does
not apply, while each mode holds ``test_scan_en`` by case analysis. Shift mode
thus timed the cluster tails into the compactor (-2.85 ns) and the last stream
register of T7 into the egress (-189 ps) through D inputs that no shift reads.
The check now sets false, in each mode, the checks on the pin that the held
enable deselects. The port budgets count from the register nearest the mean
clock arrival, which the flat view takes from the tiles' registers as well
(test_ph0's mean fell from 672 to 421 ps), so the ports whose budgets count
from a register's clock are left to the hub's sign-off. The cluster ports,
which count from their own forwarded clock, stay in func mode.

Two causes lay in the layout. On the hub of run 024 before its last fix::

  flat shift SS: setup +2.314 ns, hold -0.339 ns, failing 1
  flat func FF: setup +0.397 ns, hold -0.001 ns, failing 9

The scan input after the divider's flop hung on the shift clock's root net,
which the repairs leave alone (the hub's own report had it at -542 ps). Inside
the tiles, the tail registers on clk_shift feed the compactor on clk_strm with
a few ps of hold, and the hub delivered clk_shift 14.5 ps ahead of clk_strm
at FF, on top of the variation of the two trunks. Run 024 buffers the scan
input and centres the trunks at FF.

Result
------

On the final layouts of runs 023 and 024::

  flat func SS crossing: setup +0.043 ns, hold +0.064 ns; inside tiles: setup +0.082 ns, hold +0.038 ns; unconstrained 19
  flat func SS: setup +0.043 ns, hold +0.038 ns, failing 0
  flat shift SS crossing: setup +4.410 ns, hold +2.590 ns; inside tiles: setup +4.645 ns, hold +0.026 ns; unconstrained 47
  flat shift SS: setup +2.314 ns, hold +0.024 ns, failing 0
  flat func FF crossing: setup +0.418 ns, hold +0.017 ns; inside tiles: setup +0.398 ns, hold +0.008 ns; unconstrained 19
  flat func FF: setup +0.383 ns, hold +0.008 ns, failing 0
  flat shift FF crossing: setup +4.722 ns, hold +2.529 ns; inside tiles: setup +4.832 ns, hold +0.006 ns; unconstrained 47
  flat shift FF: setup +2.397 ns, hold +0.006 ns, failing 0
  flat-timing PASS

A stream clock at half its period fails the check as it must
(``make flat-timing-bad-input``: func SS setup -0.457 ns, 46,740 failing ends).

Not checked here: the unconstrained endpoints (func: the eight forwarded
clock outputs, ``test_so``, and the SI pins that ``test_si`` feeds, the
phase generator's D pins under case analysis; shift: ``test_ph0_out`` and the
inputs whose port paths are left to the hub's sign-off), and the TT corner.
The port budgets are judged by each level's own sign-off.
