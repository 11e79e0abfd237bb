Run 037: the hub's release run, and the tiles' power taken from their sign-off
==============================================================================

Release 1.1's hub had passed its whole sign-off (run 035) but had never been
run at the release bars. The run was made on a clone of commit 8236d94 with
run 035's build folder, whose final DEFs equal those of every later build of
release 1.1::

  signoff run signoff/sth_hub.toml --release -j 6 --out build/signoff-hub-release

It ended in 47 minutes::

  PASS  coverage     3 of 3 items passed, 947 s
  PASS  gatesim      24 of 24 items passed, 1037 s
  PASS  mutants      2 of 2 items passed, 2530 s
  PASS  drc          3 of 3 items passed, 2809 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS sth_hub: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The mutant check, with the bench of run 036, caught 30 of 30 drawn over all
modules and 18 of 20 in control logic (one more of each proved equivalent).
The levels check read the tile's own release run of run 035.

The hub's sign-off counts each tile at a fixed power, which its power files
gave as 4.672 mW (broadcast compare) and 1.527 mW (shift), copied by hand
from tile run 028. The tile's run 035 measures 4.648 and 1.519 mW. The new
check (``flow/check_tile_power.py``, run by ``make tile-power`` before the
hub's sign-off) compares each file with the tile's sign-off report, rounded
to 3 decimals. On the old files it failed as it should::

  FAIL signoff/sth_hub.func.toml: sth_tile at 4.672 mW, its sign-off report .../signoff-tile/report.json gives 4.648 mW
  FAIL signoff/sth_hub.shift.toml: sth_tile at 1.527 mW, its sign-off report .../signoff-tile-shift/report.json gives 1.519 mW

The files now hold 4.648 and 1.519 mW, and make checks a copy with the old
figure for the failure on every call. The hub's power at sign-off falls by
eight times the difference, 0.19 mW in func (0.5%), within the record's 2%.
The --release run above still counted the old figures.
