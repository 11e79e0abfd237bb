Run 038: the layout ECO of the first-fail record
================================================

ECO 1 was built on the main build, whose release 1.1 databases are
byte-identical to run 035's, in eight runs of the layout ECO. Each round
below ended in a finding from the layout's own timer or from sign-off runs
of single checks, and the fix went into the next round. The figures at the
end are those of the last round, from ``signoff run
signoff/sth_tile_eco1.toml`` with the groups logic, layout, decks, timing and
goals (22 checks, all PASS) and the bench alone.

What the change brings
----------------------

Synthesis of the patched RTL gives 14,900 cells against 14,189. The cone
comparison (``flow/eco_cones.py``) finds 102 new registers (100 flops and
two clock gates) and 33 changed ones (the read data register and the error
flag of the APB slave), whose cones hold 912 gates::

  cones: 102 registers added, 33 changed, 912 gates to copy

A first comparison by structure alone also flagged the APB read data
outputs, which the new synthesis built as an AND of the inverted register
where the release had a NOR. Logic whose structure differs is now taken as
unchanged when it reads the same ports and registers and gives the same
values over 16,384 random patterns. The equivalence proof of the result
(below) is what makes that safe.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Finding
     - Fix
   * - 1
     - The release's own near-miss step, run on the patched database,
       resized old cells and its legalizer moved 36 of them and a leaf clock
       buffer (frozen placement and clock_tree failed).
     - A repair step of the ECO's own that changes only the new cells, with
       every old cell untouched.
   * - 2
     - Repair padded 308, then 177, narrow hold paths of the release with
       buffers, although none failed.
     - A hold margin just under zero.
   * - 3
     - Sign-off's electrical check: 24 ports met logic with no buffer,
       because the copied cones read the ports ahead of their buffers.
     - Cone inputs from ports are taken behind the port's buffers.
   * - 4
     - Setup -1.8 ps at SS on ``strm_in_data[4]``: the new registers and the
       rerouted clock wires moved the stream clock's mean arrival, from which
       the port budgets count, and sign-off took another register as the
       reference, 5.8 ps later.
     - Threshold swaps at the same size on the near misses, as the last
       step on the final database, so that no cell moves.
   * - 5
     - The hub's timing with the new views failed in shift mode, -54.8 ps
       at ``u_tile4/apb_paddr[3]``: the new read select took up to 1.01 ns
       at SS, against 0.76 ns in the release, and in shift mode the hub
       leaves a tile's APB inputs about 1 ns.
     - The new cones are repaired against 0.8 ns in shift mode. The inputs'
       setup arcs are now 0.31 to 0.52 ns.
   * - 6
     - Five old cells moved by up to 0.1 um in the repairs, whose own
       legalization moves cells that are only untouchable.
     - Old cells are locked through every repair.
   * - 7
     - Clock slew 63.7 ps at TT on 76 new flops (limit 60), where an ICGx5
       drove 32 flops spread over several rows.
     - A BUFx8 leaf buffer behind each new gate for each group of up to 16
       of its flops, as the tree builder put behind the release's gates.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 035)
     - ECO 1 (this run)
   * - cells added, removed, resized, moved
     -
     - 1,133, 216, 27, 0
   * - nets rerouted
     -
     - 2,107
   * - setup slack, func SS / FF
     - +2.3 / +78.3 ps
     - +2.4 / +77.4 ps
   * - setup slack, shift SS / FF
     - +767 / +861 ps
     - +770 / +867 ps
   * - hold slack, func SS / FF
     - +13.3 / +2.8 ps
     - +10.5 / +0.8 ps
   * - hold slack, shift SS / FF
     - +15.3 / +4.4 ps
     - +13.9 / +3.2 ps
   * - clock skew, slew
     - 35 ps, 30.5 ps
     - 72 ps, 31.1 ps
   * - cell area, wire length
     - 3,614.9 um2, 129.2 mm
     - 3,711.2 um2, 141.8 mm
   * - power, broadcast compare / shift
     - 4.648 / 1.519 mW
     - 4.687 / 1.562 mW
   * - static drop
     - 0.19%
     - 0.19%
   * - scan chains
     - 774 (5) and 773 (3) flops
     - 787 (4), 786 (1) and 785 (3) flops, 0.25% apart

The 100 new flops went 13 to each of chains 0 to 3 and 12 to each of chains
4 to 7. The goals set before the first round held: 1,133 cells added of at
most 1,500, 216 removed of at most 600, none moved, 2,107 nets rerouted of
at most 3,000. The frozen table (``signoff/sth_tile_eco1.frozen.toml``,
written from the removed gates) passes, with ports, pins, pin order,
outline, placement and clock tree kept.

The placed ECO netlist is proved equal to the patched RTL
(``make eco-equivalence``: EQUIVALENT, scan held off), and sign-off's equiv
and rtl checks pass. The hub with the ECO tile's views passes slack and
electrical in both modes without a timing ECO, and its frozen table (its
routed database against the release's before fill) passes. Flat timing of
the two ECO levels passes: setup +21 ps (func SS) and hold +5 ps (shift FF),
as in release 1.1. The own checks pass on the ECO's final netlists: chain
trace, scan shift through the four channels (0 bits wrong), reset
simulation, SLVT share (0.8% in the tile), and the saturation run of the
pattern count.

Weaknesses: the tile's hold at FF in func mode is +0.8 ps, on the stream
input ports, where the window between setup at SS and hold at FF is a few
ps wide and the choice of reference register moves both by up to 6 ps. The
clock skew doubled, from the new flops behind their leaf buffers, and no
limit bounds it. The wires grew by 12.6 mm, most of it from scan hops of
new flops to chains whose strips are far from the compare stage.

The routed ECO tile (runs/img/sth_tile_eco1_routed.png) looks as release
1.1's, since every old cell and most wires stay.
