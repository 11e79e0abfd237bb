Run 047: release 1.4's make signoff in one call from a clean clone
===================================================================

``make -j 3 signoff`` ran once in a fresh clone of commit 357b756, a sibling
of the project's tree, with an empty build folder and 8 threads for each
layout step and sign-off run. It ended by itself after 4,335 s (1 h 12 min)
with exit 0, beside CI and the hub's ``--release`` run of run 046.

It built release 1.1's levels, ECO 1, release 1.3's base ECO and ECO 2 at
both levels, then ran the tile's sign-off with the hand-off, own checks,
flat timing, equivalence and the skew top, the hub's sign-off, the shift
windows and the integration figures::

  SIGNOFF PASS sth_tile_r14: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
  SIGNOFF PASS sth_hub_r14: 31 passed; not applicable: antenna, rebuilt, faults
  flat func SS: setup +0.020 ns, hold +0.034 ns, failing 0
  flat shift FF: setup +1.506 ns, hold +0.005 ns, failing 0
  scan-sim PASS: 4 channels, lengths 12732, 12732, 12708, 12700
  cell count: 13892 in the top + 8 x 19637 in the tiles = 170988 placed cells, 204000 planned, -16.2%; taps 0 and
  spare cells 216 + 8 x 324 = 2808 aside
  shift-windows PASS: peak test_ph0 30.558 mW
  eqcheck Verdict: EQUIVALENT (the placed release 1.4 tile against the RTL of both patches)

Both runs compared the lock, the frozen tables against release 1.3, the goals
and the record (run 046's rows). The hub's power on the shift workload is
13.35 mW with 0.32% drop. The final DEFs of release 1.4's tile and hub, of
ECO 1's tile and of release 1.3's tile equal the working tree's byte for
byte.

CI, ``.ci/run`` in a fresh clone of 357b756 with an empty HOME and 4 threads a
run: ``ci: 16 passed, 0 failed`` after 1,727 s, with coverage in every
function step and mutants, lint and the skew top on release 1.4's RTL.
