Register clock gating
=====================

Before the gating only the ten macro clocks were gated. Every one of the 12,081 flip-flops ran on the free
clock, and each load enable was a recirculation multiplexer. The change puts every register group that loads
under one enable behind a ``clock_gate`` (the groups and their enables are listed in the Specification, under
Clocks, resets and modes). The enable is the group's load condition, or a registered condition that includes
every load where the exact one comes late, ORed with the domain's reset, and ``scan_en`` is the test enable.
The change had a review of its own (Design review, G1 to G4).

Runs
----

- ``gating-1``: the lanes and field banks gated, flow through the clock tree (build folder ``pnr_g1``). The
  macro gates were hung on register gates' branches, which would have clocked a macro only while that group
  loads; leaves behind a gate are now left out of the search (commit ba2e786). Location-only scan chains
  crossed clock branches in 1,820 of 11,872 links and took 3,265 hold cells (G1).
- ``gating-2``: every unit gated, flow to GDS (``pnr_g2``): final setup +18.5 ps at SS, hold +12.8 ps at FF,
  4,441 hold cells.
- ``route-5`` and ``signoff-4``: scan chains kept together by gate, macro gates beside their macros
  (commit 898c3b2). The sign-off failed on four items, recorded in ``signoff.rst``.
- ``route-6a`` to ``route-6d``: after the arrays were made packed, the placement of the same logic came out
  with lane 2 spread along the top of the banks and global routing 121 to 236 ps short. The serpentine inside
  each gate's group had taken the scan chains from 40 to 65 mm of wire; with nearest-neighbour order inside a
  group they take 39 mm (``route-6d``), and detailed routing then recovered 42 ps of the global routes'
  estimate.

Before and after
----------------

Before is run ``signoff-2`` (commit 5766492); after is run ``signoff-4`` on the layout of ``route-5`` (commit
898c3b2). Clock figures are the tree stage's at SS (``reports/cts_clocks.txt``; before, read from the tree
stage of ``route-4``). The flip-flop counts come from ``make clock-gating`` on the final netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Clock gates
     - 10 (the macros')
     - 200 (190 on register groups)
   * - Flip-flops behind a gate
     - 0 of 12,081
     - 10,374 of 12,081 (85.9%)
   * - Cells after synthesis
     - 50,982 (7,464 um^2)
     - 51,943 (7,601 um^2)
   * - Placed cells, macros apart
     - 58,383
     - 61,905
   * - Hold cells, all stages
     - 897
     - 2,959
   * - Clock buffers
     - 622
     - 1,129
   * - Register clock arrival at SS, mean (spread)
     - 224 ps (42 ps)
     - 276 ps (40 ps)
   * - Power at the workload
     - 69.5 mW
     - 57.9 mW
   * - of which sequential
     - 16.6 mW
     - 6.9 mW
   * - of which clock tree
     - 6.3 mW
     - 4.1 mW
   * - of which combinational
     - 6.8 mW
     - 7.1 mW
   * - of which macros
     - 39.8 mW
     - 39.8 mW
   * - of which leakage
     - 1.3 mW
     - 1.4 mW
   * - Setup at SS, ``func`` / ``bist`` / ``shift``
     - +24.9 / +24.9 / +1,342.5 ps
     - +41.8 / +41.8 / +1,404 ps
   * - Hold at FF, every mode
     - +14.0 ps
     - -0.2 fs, one path from ``scan_in[3]`` (fixed in the ECO round)

The gates save 11.6 mW, a sixth of the block's power, nearly all of it in the flip-flops' clock pins. They
cost 961 cells in synthesis, where superset enables keep the multiplexers, and about 2,000 hold cells: a
gated branch reaches its registers earlier at FF than the free tree, and the scan links and port paths that
cross between branches need delay. The tree grew from four to seven or eight levels, and its insertion delay
by about 50 ps.

On the final layout (``route-12``, run ``signoff-5``, commit 2880877) the gating count is the same (200 gates,
10,374 flip-flops behind a gate), power at the workload is 58.3 mW (sequential 6.9, clock tree 4.1,
combinational 7.5, macros 39.8, leakage 1.4 mW), setup at SS +20.2 ps and hold at FF +14.7 ps in every mode,
and the register clocks arrive at 271.8 ps on average at SS.
