Run 041: release 1.2's sign-off in one call from a clean clone
==============================================================

``make -j 3 signoff`` ran once in a fresh clone of commit 9887e42 (release
1.2 with its records), a sibling of the project's tree so that the lock was
compared, with an empty build folder and 8 threads for each layout step and
sign-off run. It ended by itself after 2 h 12 min with exit 0 (17:27 to
19:38, beside the release 1.3 layout work of runs 042 and 043 on the same
machine, which slowed it). No
step was started by hand. At that commit ``make signoff`` was release 1.2's
sign-off; it is ``make signoff-release-1.2`` from release 1.3 on.

It built release 1.1's tile and hub, ECO 1 and the hub's new GDS and views,
then ran the ECO tile's whole sign-off beside the hand-off, the own checks
and the flat timing, then the hub's whole sign-off, the shift windows and the
integration figures.

Sign-off::

  PASS  lock         1 of 1 items passed, 0 s
  SIGNOFF PASS sth_tile_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  PASS  lock         1 of 1 items passed, 0 s
  SIGNOFF PASS sth_hub_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The final DEFs of release 1.1's tile and hub and of both ECO levels equal run
040's byte for byte. The tile's GDS differs from run 040's only as a new
file does (the stream's header), since the merge is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO tile
     - ECO hub
   * - setup, hold slack
     - +2.4 ps, +0.8 ps
     - +4.4 ps, +4.8 ps
   * - power, broadcast compare / shift
     - 4.687 / 1.562 mW
     - 41.58 / 13.33 mW
   * - static drop, func / shift
     - 0.19% / 0.04%
     - 0.86% / 0.32%
   * - coverage, lines / branches
     - 99.6% / 98.9%
     - 98.7% / 98.4%
   * - mutants caught, all / control
     - 93.3% / 90%
     - 100% / 90%

Own checks and figures::

  flat func SS: setup +0.021 ns, hold +0.033 ns, failing 0
  flat shift FF: setup +1.518 ns, hold +0.005 ns, failing 0
  scan-sim PASS: 4 channels, lengths 12732, 12732, 12707, 12699
  cell count: 13869 in the top + 8 x 19607 in the tiles = 170725 placed cells, 204000 planned, -16.3%
  shift-windows PASS: peak test_ph0 30.530 mW, period mean 28.729 mW, peak over mean 1.063; on one phase 91.030 mW

Every figure equals run 040's and the README's. Release 1.2 therefore passes
in one call of ``make signoff``, and the listed miss of run 040 (two calls)
is closed. The peak resident memory of any one step was 5.6 GB.
