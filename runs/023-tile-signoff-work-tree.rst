Run 023: the tile signed off again in the work tree
===================================================

The build folder was empty at the start of this run, so the tile was built
again from the committed files (``make views``, synthesis to timing views in
3 minutes 53 seconds at eight threads). The final DEF came out byte for byte
as before, and again after the layout steps that take the program's own
options had moved behind the hooks in tools/ (MD5 7669585e of
build/tile/final.def both times). ``make signoff-tile`` then ran the whole
sign-off on broadcast compare and power and drop on the shift workload, at
four cores, in 59 minutes.

::

  SIGNOFF PASS sth_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

This is the whole run under build/signoff-tile that the hub's levels check
reads, on the GDS that the hub merges, and the lock check passed in it. Its
figures equal run 017's, so runs/signoff.csv was not rewritten.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack: func SS, shift SS
     - +4.2 ps, +746 ps
   * - Hold slack: func FF, shift FF
     - +5.3 ps, +5.9 ps
   * - Clock slew at TT, port register spread
     - 28.8 ps, 13.5 ps
   * - Power and drop, broadcast compare
     - 10.565 mW, 0.21% (1.47 mV)
   * - Power and drop, shift
     - 3.375 mW, 0.06% (0.41 mV)
   * - Coverage, lines and branches
     - 99.5%, 99.4%
   * - Mutants caught, all and control
     - 90%, 85%
   * - Placed cells (final), cell area, utilization
     - 26,233, 4,156.7 um2, 57.2% of the core
   * - DRC, LVS, equivalence, router markers
     - pass, pass, pass, 0

The hub's power now counts each tile at these two figures, one a workload
(run 024), where it had counted 10.61 mW in both.
