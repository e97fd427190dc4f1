Area and power recovery (release 1.1)
=====================================

The release 1.0 layout (``route-15``, run ``signoff-7``) carries many hold cells, a wide spread of register
clock arrivals and a large clock tree. This record measures where the hold cells come from, gives each idea that
was tried against that cause with its figures, kept or not, and sets the release 1.0 figures beside those of
release 1.1.

The figures of a trial are the flow's own: hold cells are the instances named ``hold<N>`` in ``final.v``; clock
arrivals come from the project's clock report (``reports/final_clocks.txt``: the registers of ``clk`` in
``func``, mean, least and greatest arrival at the register clock pins, macros apart); slacks are the finishing
stage's (``reports/final_slack.txt``) unless named as sign-off's.

1. Where the hold cells of release 1.0 come from
------------------------------------------------

The README gave "about 2,000" hold cells for the gated tree, a figure from before the closure runs. The release
layout (``route-15``, identical in ``signoff-7``, ``signoff-8`` and ``release-2``) holds **3,975**: 2,844
``HB1xp67``, 602 ``HB3xp67``, 238 ``HB4xp67`` and 225 ``HB2xp67``, and 66 plain buffers, 6.3% of the 63,170
placed cells. By stage: 1,350 in the tree stage (hold margin 15 ps on placement estimates), 2,621 in the routing
stage (margin 15 ps on global routes) and 17 in the ECO stage (margin 5 ps on extracted wires); a cell of an
earlier stage can be resized or removed later.

Each cell was classed by the worst hold path through its chain at FF, in the three modes, with the layout's
extracted parasitics (``flow/hold_classes.tcl``, summed by ``flow/hold_classes.py``; a cell is put in the first
class that fits, in the order of the table). Area is from the cells' LEF sizes; power is that of each cell at
the workload in the sign-off's instance power table of ``release-2`` (the same layout). The clock arrival
difference is the capture clock's arrival less the launch clock's, at the path's own clock pins.

.. code-block:: text

   class                             cells  ends  area um2  power uW   capture-launch at FF, ps   hold slack now, ps
   from input ports                    162   145      14.7       8.7                          - min  30.1, median  41.9
   into macros                        1563   806     111.1      28.3 mean   +8.4,  -12.6 to  +35.7 min  28.1, median  49.7
   scan links                          328   217      20.8      17.0 mean   +9.9,  -19.1 to  +36.8 min  18.0, median  36.0
   functional, gate to gate           1676   979     103.2      64.3 mean  +13.8,  -15.1 to  +38.3 min  22.4, median  51.4
   functional, gate and free tree      136    76       8.3      10.1 mean  +13.3,   -4.1 to  +33.1 min  29.7, median  50.3
   functional, one branch              110    93       6.6       0.6 mean   +1.3,   +0.0 to  +32.9 min  45.3, median  58.9
   all                                3975           264.7     129.0

No class has hold cells on output ports or on paths out of the macros. What the table shows:

- **Into macros** (1,563): 1,428 of them on the write data (``wd_in``) of the field banks, from each bank's
  ``write_data_held`` registers, and most of the rest on ``addr_in``. The macros' view asks 50 ps of hold at
  every corner, and four macros (banks 0 and 1, buffers 0 and 1) were clocked 24 to 27 ps after the registers'
  mean at FF (44 to 48 ps at SS).
- **Functional, gate to gate** (1,676) and **gate and free tree** (136): lane pipelines (``scored_chain`` to
  ``context_chain``, ``slot_*`` to ``score1_*``), ``u_ingest.write_data`` to the banks' ``write_data_held``,
  and ``u_sync.config_next`` to ``u_ingest.offered_config``, where the capture branch's gate came 14 ps later
  than the launch branch's on average at FF, and up to 38 ps.
- **Scan links** (328): links between registers of different gates, 10 ps apart on average.
- **From input ports** (162): the ports' paths into the lanes' and ingest's registers.

The slack column is the finding that decides the rest: the paths that carry hold cells meet hold at FF by 50
ps at the median, where the repair aimed at 15 ps, so most cells were never needed on the routed wires. A
path of each kind was followed through the stages (``u_layer.buffer_read_column[0]`` into
``u_buffer.macro[1]`` ``addr_in[0]``, and ``lane[1]`` ``scored_chain[43]`` to ``context_chain[9]``): the tree
stage put a delay cell on it against a placement estimate that clocked the macro 20 to 40 ps later at FF than
the routed wires do; on global routes the repair of slew resized that cell to a plain buffer, and the hold
repair then added two more; after routing the path met hold by 43 and 51 ps. Hold was mended three times over
on estimates that were each wrong in their own way.

Register clock arrival (``route-15``, ``reports/final_clocks.txt``): SS mean 302.6 ps, 266.0 to 357.8 ps
(spread 91.8 ps); FF mean 184.6 ps, 159.5 to 213.1 ps (53.6 ps). The tree stage's own report gives the cause:
the tree of ``clk`` has 82.5 ps of skew on placement estimates, 42.5 mm of clock wire and 945 leaf buffers,
and its leaves for the lanes stand outside the lane boxes, since the placer keeps every cell outside a box's
group out of the box.

Power at the workload by group, ``signoff-7`` (equal in ``release-2``): total 59.0 mW; macros 39.8 mW;
sequential 6.9 mW, clock tree 4.4 mW, combinational 8.0 mW, together 19.3 mW. Leakage is 1.41 mW, of which the
macros' views give 1.29 mW; the standard cells leak 0.12 mW at TT (SLVT cells 0.107 mW of it). The hold cells
take 0.13 mW.

2. Trials against the causes
----------------------------

Each trial ran the layout stages from the release placement (``3_place.odb`` of ``route-15``; the floorplan,
pins, macros, grid and lane boxes unchanged) in a build folder of its own, four threads each, up to four side by
side, with a settings file that sources ``flow/settings.tcl`` and changes the settings named. Each went to the
final layout unless the routing stage's bar stopped it (global routes more than 5% of the period short). The
figures are the flow's own (hold cells in ``final.v``, the clock report, the finishing stage's slack, placed
cells without fill, taps and macros). ``route-15`` is given in the same terms: its flow reads +19.4 ps at SS
where sign-off reads +24.2.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Hold cells
     - Placed cells
     - Clock spread SS / FF (mean at SS), ps
     - Setup SS ``func`` / ``bist``, hold FF, ps
     - Kept
   * - ``route-15``
     - release 1.0
     - 3,975
     - 63,170
     - 91.8 / 53.6 (302.6)
     - +19.4 / +19.4, +14.2
     - 
   * - ``xA``
     - no hold repair in the tree stage; 10 ps on global routes, 11 ps in the ECO stage
     - 2,921 on global routes
     - 
     - 
     - stopped: -55.3 ps on repaired global routes
     - no
   * - ``xB``
     - as ``xA``, and the tree evened out by the router's tree balancing (limit 20 ps) before repair
     - 
     - 
     - tree stage: 77.6 / 49.9 (304.8), against 79.4 / 48.0
     - tree stage: -98.3 ps against -88.1 ps
     - no, stopped after the tree stage
   * - ``xC``
     - as ``xA``, hold repair with ``HB3xp67`` and ``HB4xp67`` alone
     - 3,137 (733 in the ECO stage)
     - 62,561
     - 88.2 / 59.7 (307.1)
     - +0.6 / +0.6, +11.1
     - no
   * - ``xD``
     - as ``xA``, the tree builder allowed no skew on purpose
     - 
     - 
     - the same tree as ``xA``, skew 82.5 ps
     - 
     - no, stopped after the tree stage
   * - ``xE``
     - as ``xA``, the lane boxes released ahead of the tree
     - 2,658
     - 61,707
     - 81.1 / 64.4 (286.6); tree stage 41.9 / 33.8 (283.7)
     - +5.3 / +5.3, +14.8
     - the boxes: yes
   * - ``xF``
     - as ``xE``, power recovery on global routes (setup margin 30 ps)
     - 
     - 
     - 
     - recovery changed no cell; stopped at -70.4 ps
     - no
   * - ``xG``
     - as ``xE``, no hold repair before routing, the ECO stage's routed repair padding each miss to 11 ps and
       no further
     - 645
     - 59,982
     - 77.3 / 61.3 (285.7)
     - +3.4 / +3.4, +11.2
     - yes
   * - ``xH``
     - as ``xG``, but hold mended on global routes too, where it missed by more than 10 ps
     - 1,014
     - 60,342
     - 80.7 / 63.9 (285.7)
     - +2.8 / +2.8, +11.1
     - no
   * - ``yA``
     - as ``xG``, the ECO stage aiming at 25 ps of setup
     - 651
     - 59,988
     - 77.3 / 61.3 (285.7)
     - +25.7 / +25.5, +11.2
     - yes
   * - ``yB``
     - as ``yA``, tree skew limit 0 (no skew on purpose, and repair keeps the tree)
     - 45
     - 59,374
     - 57.8 / 35.2 (265.2)
     - +27.3 / +26.3, +11.1
     - no (``yD`` is better on spread)
   * - ``yD``
     - as ``yA``, leaf clusters of 28 sinks in place of 20
     - 375
     - 59,400
     - 39.2 / 33.2 (268.8)
     - +32.2 / +32.2, +11.2
     - yes
   * - ``zA``
     - as ``yD``, with the tree skew limit of ``yB``
     - 375
     - 59,400
     - identical to ``yD``
     - identical to ``yD``
     - no (no effect)
   * - ``zB``
     - as ``zA``, and the threshold-voltage swap after the routed repair (ECO stage alone, from ``zA``'s routing)
     - 375
     - 59,400
     - as ``zA``
     - +25.3 ps at SS after the swap, hold +11.0 ps
     - no (see Power)
   * - ``zC``
     - as ``zA``, the tree evened out by the router's tree balancing (20 ps), hold margin 12 ps
     - 443
     - 59,412
     - 69.2 / 60.6 (283.3)
     - +27.7 / +27.7, +12.1
     - no
   * - ``route-16``
     - the flow as committed (9b5baa4): ``yD`` with a hold margin of 12 ps in the ECO stage, built by ``make``
       with 8 threads in ``build/pnr``
     - 399
     - 59,424
     - 39.2 / 33.2 (268.8)
     - +32.3 / +32.3, +12.2
     - release 1.1

What the trials found:

- **Hold once, on routed wires** (``xG``): with no hold repair before routing, the routed layout missed hold at
  FF by up to 27.1 ps, and the ECO stage's routed repair, padding each miss to the margin and no further, mended
  it with 635 cells: 645 hold cells in all against 2,658 with the repairs of the earlier stages (``xE``). The
  repair on global routes, even where it was held to misses over 10 ps (``xH``), added cells that the routed
  wires did not need.
- **Setup**: the cells that mend hold into the macros sit on the paths into the macros, which also set the
  clock (lane 1's requests into the banks). With the ECO stage's setup margin at 0 they left +3.4 ps at SS
  (``xG``); aimed at 25 ps the routed repair held +25.7 ps (``yA``) for six more cells.
- **Lane boxes** (``xE``): released at the start of the tree stage, the tree's skew on placement estimates fell
  from 82.5 to 30.2 ps and its wire from 42.5 to 29.6 mm, with leaves among their registers. The boxes have done
  their work once global placement has put each lane's cells together; the placement is unchanged, byte for
  byte.
- **Leaf clusters** (``yD``): 28 sinks a leaf in place of 20 took the tree from 1,147 to 1,014 buffers and 968
  to 856 leaves, its largest slew at a register from 47.0 to 53.0 ps on estimates (the limit at the tree
  stage is 60 ps), and the routed spread at SS from 77.3 to 39.2 ps. With 20 sinks the latest registers were
  one gate group (``u_bist.u_gate_march``, whose gate hangs behind three cascaded leaf buffers), at 336.4 ps on
  the routed wires against 305.0 ps for the latest register on the tree stage's estimates (``xG``).
- **What did not serve**: the router's tree balancing widened the spread in both trees (``xB``, ``zC``); the
  tree builder's skew on purpose at 0 left the tree as it was (``xD``, and ``zA`` against ``yD``); a tree skew
  limit of 0 gave the fewest hold cells (45, ``yB``) but a spread of 57.8 ps at SS; delay cells of the two
  largest sizes alone took more cells, not fewer, and lost setup (``xC``).

On ``route-16`` the hold cells, by the classification of section 1 (power from ``signoff-9`` below):

.. code-block:: text

   class                             cells  ends  area um2  power uW   capture-launch at FF, ps   hold slack now, ps
   into macros                         350   337      22.2       5.1 mean   -1.8,   -9.4 to  +19.4 min  15.5, median  26.0
   scan links                           46    46       2.8       1.3 mean   +5.5,   -1.8 to  +14.9 min  14.4, median  23.2
   functional, gate and free tree        1     1       0.1       0.0 mean  +16.2,  +16.2 to  +16.2 min  23.6, median  23.6
   functional, one branch                2     2       0.1       0.0 mean  +12.9,  +12.4 to  +13.4 min  18.8, median  20.6
   all                                 399            25.2       6.5

Beside these, the routing stage puts a delay cell (``port_hold_<N>``, ``HB1xp67``) at the end of each path from
an input port whose hold slack there is under 25 ps, to cover the sign-off's clock reference for the ports
(README, Known weaknesses). In release 1.0 the earlier hold repairs had left no such path; in ``route-16`` the
stage put in 436 of them, and classed in the same way (``HOLD_CELLS=port``) they sit on 146 ends:

.. code-block:: text

   class                             cells  ends  area um2  power uW   capture-launch at FF, ps   hold slack now, ps
   from input ports                    436   146      25.4      20.9                          - min  23.0, median  25.6

Three cells to an end (145 ends have three, one has one): by the count, the stage's search returns each end
once for each of the three modes at FF, and each return adds a cell; that was not traced further. One cell to an end would have served; the mend (one cell to an end) changes the layout and
is left to the next release, so ``route-16`` carries 290 delay cells more than it needs. Counted with these,
the layout holds 835 delay cells for hold, against 3,975 in release 1.0 (where the routing stage added none).

All but three cells named ``hold<N>`` now mend a real need at the fast corner: 350 the macros' 50 ps of hold, where the data's
clock comes 1.8 ps after the macro's on average; 46 scan links between gate groups. The hold slack of their
paths is 26 ps at the median against 50 ps in release 1.0.

3. Power and leakage
--------------------

Power at the workload by group, by the sign-off (``signoff-7`` for 1.0, ``signoff-9`` for 1.1), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0
     - 1.1
   * - total
     - 59.02
     - 58.12
   * - macros (estimate: typical-only views and the specification's figures)
     - 39.77
     - 39.77
   * - sequential
     - 6.95
     - 6.95
   * - clock tree
     - 4.35
     - 3.92
   * - combinational
     - 7.95
     - 7.48
   * - logic, clock and leakage part (total less macros)
     - 19.25
     - 18.35
   * - leakage, in the groups above
     - 1.41
     - 1.38

By cell kind, from the sign-off's instance power tables of the same two layouts (``release-2`` for 1.0, which
equals ``signoff-7``; ``signoff-9`` for 1.1): clock buffers 4.14 -> 3.75 mW (1,153 -> 1,052 cells), clock gates
0.22 -> 0.17 mW, hold cells 0.13 -> 0.01 mW, other logic 7.82 -> 7.48 mW, flip-flops 6.95 -> 6.95 mW. Leakage
of the standard cells 0.117 -> 0.092 mW at TT (the macros' views give 1.29 mW in both); the SLVT share of
instances fell from 12.65% to 9.54% (the sign-off's own check); which repair made the difference was not
looked into.

What was tried for power, beside the hold and tree work above:

- **The router's power recovery** (``repair_timing -recover_power 100``) on global routes, keeping 30 ps of
  setup (``xF``), and on the routed layout with cells of the same footprint only (``yC``): neither changed a
  cell, since on global routes the worst slack was under the margin, and on the routed layout the repair found
  nothing to give (and removed the wires of 166 nets that the stage then could not extract, so ``yC`` stopped).
- **Threshold-voltage swap** of the project's own (``swap_threshold_voltage``, ECO stage, ``zB``): 9,884 logic
  cells in SLVT or LVT had 40 ps of setup slack or more; in batches, most slack first, 1,625 went to RVT before
  the rest broke the ECO stage's setup margin of 25 ps, since many of them share paths. The router's leakage
  of the standard cells at SS fell from 534 to 490 uW (8%), about 6 uW at TT, and setup at SS from +32.3 to +25.3
  ps; the stage took 18 minutes more. It is left off (``eco_power_recovery 0``).
- **Clock tree trim**: the lane boxes released (clock wire 42.5 -> 29.7 mm) and leaves of 28 sinks (1,147 ->
  1,014 buffers) are what took the clock tree's power down by 0.43 mW. Only one leaf buffer of the new tree
  stands more than 45 um from its loads' centre and takes ``BUFx12`` in the ECO stage (two in release 1.0). The
  register clock slew at TT is 34.9 ps against the limit of 60 ps, so larger clusters may be open; they were
  not tried.

The target of 57.0 mW is missed by 1.1 mW. The flip-flops' 6.95 mW is the clock pins' power behind the gates,
which the layout does not change; the macros' 39.77 mW is the specification's estimate. The logic, clock and
leakage part fell by 4.7%, not the tenth the target asks; the row stands in ``signoff/pending``.

4. Targets
----------

Release 1.0 is run ``signoff-7`` (layout ``route-15``); release 1.1 is run ``signoff-9`` (layout ``route-16``).
The clock figures are the project's clock report of each layout (``reports/final_clocks.txt``), the hold cells
the instances named ``hold<N>`` in ``final.v``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 target
     - 1.1
     - Met
   * - hold cells
     - 3,975
     - at most 1,000
     - 399, and 436 delay cells on paths from input ports (``port_hold_<N>``, none in 1.0)
     - yes
   * - register clock spread, SS
     - 91.8 ps
     - at most 50 ps
     - 39.2 ps (255.6 to 294.8)
     - yes
   * - register clock spread, FF
     - 53.6 ps
     - at most 30 ps
     - 33.2 ps (159.4 to 192.6)
     - no: one gate group 12 ps late (``signoff/pending``)
   * - mean register clock arrival at SS
     - 302.6 ps
     - lower
     - 268.8 ps
     - yes
   * - placed cells
     - 63,170
     - down by at least the 3,576 hold cells recovered
     - 59,424 (3,746 fewer)
     - yes
   * - power at the workload
     - 59.02 mW (19.25 mW without the macros)
     - at most 57.0 mW
     - 58.12 mW (18.35 mW without the macros)
     - no (``signoff/pending``)
   * - setup at SS, ``func`` and ``bist``
     - +24.2 ps
     - at least +20 ps
     - +42.0 ps
     - yes
   * - hold at FF, every mode
     - +13.7 ps
     - at least +10 ps
     - +10.1 ps
     - yes

Every other figure stays inside its limit in ``signoff-9``: no slew, capacitance or fanout violator; IR at the
workload VSS 1.36% and VDD 0.80% (limit 2.4%), at 1.25 times VSS 1.89% and VDD 1.11% of 0.63 V (limit 3%);
SLVT 9.54% of instances (28%); block interval ratio 1.047 (1.25); register clock slew 34.9 ps at TT (60 ps).
The sign-off's hold at FF came 2.1 ps under the flow's own (+12.2 ps), where in release 1.0 it came 0.5 ps under;
the ECO stage's hold margin of 12 ps leaves that much.
