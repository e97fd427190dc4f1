Integration
===========

The retimer is delivered as one flat hard block, ``retimer``, for an L-shaped slot of the chip. The picture
interpolator stands in the notch of the L and takes the results from the notch's west edge, the motion
estimator feeds the west edge, and the register ring, the clock, the resets and the test ports enter on the
south edge. The block has no level below it. Its function, ports and registers are given in the Interface
document, and its structure, clocks and floorplan in the Specification.

The tree now holds the sources of release 2.0: release 1.3's function with ``REVISION`` at 0x20, for a faster
speed grade whose RTL changes, layout and sign-off are still to come. Release 2.0 has no layout yet, so this
document keeps release 1.3's figures until it has its own. Release 1.3 builds from commit c1104b4 (``make
eco-1.3`` there, after ``make layout`` and ``make eco-1.2``).

Every figure below comes from run ``signoff-13``, the full sign-off of the release 1.3 layout ``eco13-1`` with
the configuration ``signoff/retimer-1.3.toml`` of commit f544e2d, from run ``own-checks-1`` of the project's
own checks (views check, bump currents, IR maps, scan chains, BIST, clock gating, spare reach and metal change)
at commit bba8317, or from the files of that layout, unless its table names another run. Where a figure is said
to be unchanged from release 1.2, it was read from these runs and found equal to the figure of ``signoff-11`` or
``eco-4``. The figures of release 1.2 (``signoff-11``, layout ``eco-4``) are in that release's commit, 35e5ffe,
those of release 1.1 (``signoff-9``, layout ``route-16``) in 34ea0bd, and those of release 1.0 (``signoff-7``,
layout ``route-15``) in 2ba316b. The design rules and budgets (periods, port budgets, lattice, layers), the
outline and the pin order are inputs rather than run figures, and stay as they are when the layout is redone.

Release 1.3
-----------

Release 1.3 is the release 1.2 layout with a change of metal alone, as the run record Metal-only ECO (release
1.3) describes. The start is ``eco-4``, the signed-off layout of release 1.2, which ``make eco-1.2`` rebuilds
byte for byte. The metal-only stage connects a spare gate to the new logic and moves one bit of the revision to
its other tie cell, which gives the layout of run ``eco13-1``. No cell is added, removed, resized or moved, the
fill stays, and 6 nets are routed again. Run ``signoff-13`` checks the layout but leaves it open (see Open
items).

Release 1.2 was the release 1.1 layout ``route-16`` with a functional patch, as the run record Functional ECO
(release 1.2) describes. It added two registers of the ring, the tie cells of the revision and 612 spare cells,
kept the outline, the pins, the cells of the clock tree and every other placed cell of ``route-16``, and
removed two gates whose logic the new gates took over. For the chip, release 1.3 changes the following.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - Release 1.2 (``eco-4``)
     - Release 1.3 (``eco13-1``)
   * - foreground rule
     - with ``ignore_past_flags`` (release 1.2) at 1, the past field's occlusion flags never veto foreground
     - with the bit at 1 they leave the veto only in frames whose ``PHASE`` is 32 or more (release 1.3), and
       below 32 they veto whatever the bit (see Registers)
   * - ``REVISION`` (release 1.2)
     - 0x12
     - 0x13, with bit 0 moved to its high tie cell (see Revision by metal)
   * - spare cells
     - 612, all free
     - 612, of them 611 free and ``spare_39_5`` in use (see Spare cells)
   * - wiring
     - the wiring of ``eco-4``
     - 6 nets routed again on M1 to M6 and V1 to V5. M7, M8, M9 and the supply wiring are unchanged.
   * - standard cells in ``final.v``
     - 60,113, of them 612 spare cells and 16 tie cells of the revision
     - unchanged, no cell added, removed, resized or moved, and the fill unchanged
   * - flip-flops in the scan chains
     - 12,089
     - unchanged (see Test)
   * - ports, pins, pin order, outline, bumps and abstract obstructions on M1 to M9
     - 242 signal pins, die 273.024 x 181.980 um, 16 bumps
     - unchanged
   * - clock tree paths in the timing views
     - late path of ``clk`` 298.8 ps at SS
     - unchanged (see Clocks)
   * - power at the workload, IR drop, mean clock arrival of ``clk``
     - 58.1 mW, 1.36% on VSS, 264.8 ps at SS
     - unchanged
   * - sign-off
     - ``SIGNOFF PASS`` in ``signoff-11``
     - ``SIGNOFF OPEN`` in ``signoff-13``, with two goals open on the count of added and removed cells (see Open
       items)

Hand-off views
--------------

At commit c1104b4, ``make layouts`` builds the layouts of releases 1.1 to 1.3, each with its GDS and timing views.
``make layout`` builds the release 1.1 layout in ``build/pnr`` and checks it against the hash of ``route-16``.
``make eco-1.2`` patches that layout into release 1.2 in ``build/eco-1.2`` and checks it against the hash of
``eco-4``. ``make eco-1.3`` synthesizes the sources of release 1.3, to which the sign-off holds the layout, runs
the metal-only stage on the release 1.2 layout in ``build/eco-1.3`` and checks the result against the hash of
``eco13-1``. The finishing stage writes the DEF, netlist, abstract, constraints and parasitics of each layout, the
``gds`` target merges the cells' layouts into the DEF, and the ``views`` target writes one timing view for each
corner, each in a session with only that corner loaded. The hand-off views of release 1.3 are in
``build/eco-1.3/`` of that build. The pin order and the bump list are those that the floorplan and power grid
stages of ``route-16`` wrote, and each ECO stage copies them unchanged from its start. ``make check-views
VIEWS_DIR=build/eco-1.3`` then holds the abstract, the timing views and the pin order to the netlist and the
constraints (see Views check).

The views below are those of the final layout, written by the metal-only, finishing and views stages of
``eco13-1``.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - File
     - Holds
     - Leaves out
   * - ``final.gds``
     - the routed block with the standard cells' layouts, database unit 0.25 nm
     - the SRAM macros, which the kit has without layout. ``fakeram_256x128`` and ``fakeram_256x64`` are empty
       cells (black boxes), and DRC and LVS of the block treat them as such.
   * - ``final.lef``
     - abstract of the block: the 3:2 rectangle as its size and the L as two rectangles on the ``OVERLAP``
       layer, 242 signal pins, the VDD and VSS pins on M9 under the bump pads, M1 to M9 obstructed over the
       whole L but for the pins and their clearance, and the threshold-voltage implants
     - the notch, which is free on every layer, and the Pad layer, which carries no obstruction (see Outline
       and routing)
   * - ``retimer_ss.lib``, ``retimer_ff.lib``
     - extracted timing models at SS (0.63 V, 100 C, operating conditions ``PVT_0P63V_100C``) and FF (0.77 V,
       0 C, ``PVT_0P77V_0C``), as the kit's libraries of the corner state them: pin capacitances, setup and
       hold arcs of the inputs, clock to output arcs of the outputs, and on each clock the early and late clock
       tree paths, the minimum pulse width and the minimum period
     - power, the ``shift`` and ``bist`` modes, and the macros' own corners (their arcs come from the macros'
       typical Liberty with 10% derate in both views). Each output carries its arc twice, with the early times
       in the group that has an ``sdf_cond``.
   * - ``final.v``
     - flat netlist of 60,113 standard cells (12,089 flip-flops, 200 clock gates, 47,212 other cells and 612
       spare cells, one of them in use) and the ten macros, ports as in the Interface document
     - taps, fill and decap cells, and the supply nets
   * - ``final_ss.spef``, ``final_ff.spef``
     - parasitics of every signal net of the final layout, from the open extractor with the platform's via
       resistances. In release 1.2, but for its date line, ``final_ss.spef`` of ``eco-4`` equalled the
       extraction of ``signoff-11``. The files of ``eco13-1`` were not compared with that of ``signoff-13``.
     - corner-specific extraction: the kit has one set of rules, so the two files are the same but for their
       date line
   * - ``final.sdc``, ``final_shift.sdc``, ``final_bist.sdc``
     - constraints of the ``func``, ``shift`` and ``bist`` modes after the clock tree: propagated clocks, the
       port budgets against a reference register, the driving cell and load of every port, the case analysis,
       and in ``bist`` the multicycle paths from the BIST select
     - scan capture, which is no mode of its own. ``final_views.sdc`` is ``final.sdc`` without the driving
       cells, from which the timing views are written.
   * - ``final.def``
     - the placed and routed block with its blockages, the spare cells included
     - the cells' layouts, which the GDS adds
   * - ``pin_order.txt``
     - every signal pin with its edge, layer and centre, along each edge from its start, as the floorplan stage
       placed it from the pin order file
     - the supply pins, which are in ``bumps.txt`` and the abstract

Outline and routing
-------------------

The outline is a 3:2 rectangle less its north-east quarter. The notch belongs to the chip, which places the
picture interpolator there, and so do the lattice points of bumps over it. The block keeps out of the notch
entirely: it has no rows, cells, straps, pins or wires there, and the notch carries a placement blockage and a
routing obstruction on every layer. The outline is an input of the flow (the die and notch figures of the flow
settings), so it stays the same when the layout is redone. Both ECOs keep it. The sign-off's ``frozen`` check
found the outline, the pins and the pin order of ``eco-4`` equal to those of ``route-16`` in ``signoff-11``, and
those of ``eco13-1`` equal to those of ``eco-4`` in ``signoff-13``.
Inside the L the block keeps its cells 0.216 um from the west and east die edges and 0.27 um from the south and
north die edges, and its M8 and M9 straps clear of the notch and die edges.

.. list-table:: Outline of ``eco13-1`` (the floorplan of ``route-15``, ``route-16`` and ``eco-4``, unchanged)
   :header-rows: 1

   * - Figure
     - Value
   * - die (the rectangle)
     - 273.024 x 181.980 um, 49,685 um^2
   * - notch
     - x from 136.512 to 273.024 um, y from 90.990 to 181.980 um, 12,421 um^2
   * - L
     - 37,264 um^2

Signals of the block use M1 to M7, and M8 and M9 carry the supply mesh only. Both cover the whole L, so the
chip routes nothing across the L on M1 to M9, because the timing and the power grid were signed off without any
wire above the block. The abstract states this. M1 to M9 are obstructed over the whole L, and only the pins are
left open, each with the spacing that its layer asks of a wide shape around it (0.072 um on M4 and M5, 1 um
on M9), so that the chip's wire or via can land on the pin. Nothing of the abstract lies in the notch. Above M9
the block draws nothing, and the chip uses the Pad layer over the L for the block's bump pads.

The finishing stage writes the router's abstract first and then rewrites its obstructions
(``flow/abstract_lef.py``): the implant shapes are clipped to the L, each routing layer that the block uses is
closed over the L around its pins, and the L is given as two rectangles on the ``OVERLAP`` layer, as LEF
describes a block that is not a rectangle. The kit's technology LEF has its ``OVERLAP`` layer commented out.
A reader without that layer drops the outline with a warning and keeps every other obstruction, because the
outline is written last. The chip's technology LEF should define it.

.. list-table:: Abstract of ``eco-4`` (release 1.2) against the router's abstract
   :header-rows: 1

   * - Layer
     - Router's abstract
     - Hand-off abstract
   * - M1 to M3, M6 to M8
     - drawn shapes with gaps, and the notch obstructed
     - the L as two rectangles
   * - M4, M5
     - drawn shapes with gaps, and the notch obstructed
     - the L less 202 and 40 pin clearances (406 and 43 rectangles)
   * - M9
     - drawn straps with gaps, and the notch obstructed
     - the L less the 24 supply pin shapes and their clearance (37 rectangles)
   * - Pad
     - the notch
     - nothing
   * - implants
     - 34,211 shapes, all on the L (34,126 in ``route-16``, 34,734 in ``route-15``)
     - the same shapes; none reaches into the notch, so none is cut
   * - ``OVERLAP``
     - nothing
     - the L as two rectangles

In the two abstracts of ``eco-4`` the pins, 266 shapes of 244 pins, are equal, and they equal the pins of the
hand-off abstract of ``route-16`` shape for shape. The size, the obstructions on M1 to M9 and the outline on
``OVERLAP`` are also those of ``route-16``, rectangle for rectangle. Only the implant shapes differ, because the
patch and the spare cells add cells. No obstruction of the hand-off abstract overlaps the notch, and on each of M1
to M9 the part of the L that it leaves open equals the pins with their clearance, clipped to the L. These figures
come from the rectangles of the LEF files of ``eco-4``. The abstract of ``eco13-1`` was not counted rectangle by
rectangle. The views check of ``own-checks-1`` read from it the size, the 242 signal pins, VDD and VSS with 8 ports
each and obstructions on the same layers as from the abstract of ``eco-4``. The abstracts of ``views-1`` (the
finishing and views stages of commit ad3a7bd on the layout of ``route-4``), which the same script wrote, were also
read with the kit's technology LEF, its ``OVERLAP`` layer enabled, into an empty OpenROAD database, with the same
result, and KLayout found no shape in the notch apart from the outline box that it draws from the size. The
abstracts of ``route-15``, ``route-16``, ``eco-4`` and ``eco13-1`` were not read into either.

Every signal pin stands where the pin order file (``flow/pins.txt``) puts it. The file is an input of the
flow, so the pins stay in place when the layout is redone. It lists five groups, each with its edge, layer,
start and pitch and then its pins in order, and a pin may carry a start of its own from which the next pins
follow. A start is measured along the edge from its south or west end: the west edge and the south edge from
the die's south-west corner, the notch's west edge from the notch's corner at y = 90.990 um. The floorplan stage
places the pins as listed and writes ``pin_order.txt`` with every pin's edge, layer and centre, and the
floorplan check holds the placed pins to it. In ``eco-4``, ``pin_order.txt`` is that of ``route-16``, byte for
byte, and holds the 242 pins of the file, each at its listed place. The metal-only stage copies it unchanged
into ``eco13-1``, and the views check found the 242 pins of the abstract of ``eco13-1`` at the places that it
gives.

Signal pins are 0.5 um long. The output pins face the interpolator across the notch's west edge, beside the
trajectory buffer, and the input pins face the motion estimator on the west edge, beside the ingest.

.. list-table:: Pin order of ``flow/pins.txt``, commit 55ce9d8
   :header-rows: 1
   :widths: 14 36 12 8 8 22

   * - Group
     - Pins, in order
     - Edge
     - Layer
     - Pitch
     - Centres
   * - ``input_stream``
     - ``in_tdata[0]`` to ``[127]``, ``in_tuser[0]`` to ``[2]``, ``in_tlast``, ``in_tready``, ``in_tvalid``
       (134)
     - west
     - M4
     - 0.192 um
     - y from 46.044 to 71.580 um
   * - ``output_stream``
     - ``out_tdata[0]`` to ``[63]``, ``out_tlast``, ``out_tready``, ``out_tuser``, ``out_tvalid`` (68)
     - notch, west edge
     - M4
     - 0.384 um
     - y from 123.564 to 149.292 um (start 32.574 um)
   * - ``ring``
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``, ``ring_out_data[0]`` to ``[7]``,
       ``ring_out_valid``, ``ring_clk``, ``ring_rst_n`` (20)
     - south, west of the bank tier
     - M5
     - 0.192 um
     - x from 59.676 to 63.132 um, ``ring_rst_n`` at 66.204 um
   * - ``clock``
     - ``clk``, ``rst_n`` (2)
     - south, at the middle bank channel
     - M5
     - 0.192 um
     - x 136.476 and 136.668 um
   * - ``test``
     - ``scan_out[0]`` to ``[7]``, ``scan_in[0]`` to ``[7]``, ``test_mode``, ``scan_en`` (18)
     - south, east of the bank tier
     - M5
     - 0.192 um
     - x from 206.748 to 210.012 um

The pins on the west edge and the notch's west edge have their centres at x = 0.250 um and x = 136.262 um, and
those on the south edge at y = 0.250 um.

Power
-----

Bumps stand on a 50 um lattice from (25, 25) um, and the block owns those whose centre lies over the L. VDD
takes the points whose lattice indices add up to an even number and VSS the others, so the rails alternate in
both directions. Each bump lands on a 16 um pad, under which the block's M9 mesh runs (1.6 um straps, a VDD
and a VSS strap every 12.5 um on M8 and M9). The abstract gives the parts of the straps of the bump's own net
under the pad as a supply pin. The supply is 0.7 V (0.63 V at SS).

The currents below are the static currents that leave each pad in the sign-off's IR analysis at the workload's
power. ``make bump-currents`` (``checks/bump_currents.py``) reads the branch currents of the analysis from the
sign-off folder (``BUMP_SIGNOFF``, ``build/signoff/retimer-1.3`` for release 1.3 at commit c1104b4), assigns each feed point of
``signoff/power_sources.toml`` to the bump whose strap under the pad holds it, and adds the currents of the grid
branches that leave the fed nodes. The bumps are numbered as in the power grid stage's bump list. It fails on a
line that it cannot read, on a feed point of no bump and on a rail whose bumps do not carry the analysis' power
over its supply to within 1%, and it fails on the inputs in ``tests/cases/bump_currents_bad``. The currents scale
with power, so 1.25 times the workload draws 1.25 times each.

.. list-table:: Bumps and their currents at the workload's power, ``signoff-13`` (``make bump-currents``)
   :header-rows: 1

   * - Bump
     - Rail
     - x (um)
     - y (um)
     - Current (mA)
   * - 1
     - VDD
     - 25
     - 25
     - 5.59
   * - 2
     - VSS
     - 25
     - 75
     - 6.58
   * - 3
     - VDD
     - 25
     - 125
     - 6.21
   * - 4
     - VSS
     - 25
     - 175
     - 4.09
   * - 5
     - VSS
     - 75
     - 25
     - 12.10
   * - 6
     - VDD
     - 75
     - 75
     - 14.47
   * - 7
     - VSS
     - 75
     - 125
     - 9.67
   * - 8
     - VDD
     - 75
     - 175
     - 5.88
   * - 9
     - VDD
     - 125
     - 25
     - 17.22
   * - 10
     - VSS
     - 125
     - 75
     - 17.86
   * - 11
     - VDD
     - 125
     - 125
     - 10.79
   * - 12
     - VSS
     - 125
     - 175
     - 7.80
   * - 13
     - VSS
     - 175
     - 25
     - 15.53
   * - 14
     - VDD
     - 175
     - 75
     - 14.68
   * - 15
     - VDD
     - 225
     - 25
     - 8.20
   * - 16
     - VSS
     - 225
     - 75
     - 9.40
   * - all 8
     - VDD
     -
     -
     - 83.03
   * - all 8
     - VSS
     -
     -
     - 83.03

The bumps carry 83.03 mA on VDD and 83.03 mA on VSS, against 58.1 mW over 0.7 V (83.00 mA) in the analysis'
own report, which gives the power to three digits. Every bump and both totals are unchanged from release 1.2
(``signoff-11``).

The lattice points (175, 125), (175, 175), (225, 125) and (225, 175) lie over the notch and are the chip's.

The sign-off solves the grid statically at the workload's power with ideal supplies at the bump pads. Static
drop is proportional to current, so the drop at 1.25 times the power is the sign-off drop times 1.25. The limit
is 3% per rail at that point, taken of the slow corner's 0.63 V (18.9 mV), which is stricter than 3% of 0.7 V.
The drops of the levels add, so the package, the bumps and whatever the chip puts between them and the block's
pads must stay within what the block leaves of the limit, per rail, at 1.25 times the block's workload power.

.. list-table:: Static IR drop, ``signoff-13`` (unchanged from release 1.2)
   :header-rows: 1

   * - Rail
     - At the workload
     - At 1.25 times
     - Left to the chip's levels
   * - VDD
     - 5.62 mV (0.80% of 0.7 V)
     - 7.02 mV (1.11% of 0.63 V)
     - 11.88 mV (1.89% of 0.63 V)
   * - VSS
     - 9.54 mV (1.36% of 0.7 V)
     - 11.93 mV (1.89% of 0.63 V)
     - 6.97 mV (1.11% of 0.63 V)

The worst drop on VSS lies in the east part of the L just below the notch, at (164.7, 86.1) um. The worst on
VDD lies at field bank 3's macro, at (150.8, 42.2) um. Both places are those of releases 1.1 and 1.2.

The block draws 58.1 mW at the workload (4,000 blocks of the testbench's workload run, activity counted over
its steady 35.5 us) at the typical corner. Of this the macros take 39.8 mW, the combinational cells 7.5, the
sequential cells 6.9 and the clock tree 3.9, and 1.4 mW of the total is leakage. Glitch power is left out.
At the precision given here, each of these figures is unchanged from release 1.2, and the total is 58.12 mW in
both ``signoff-11`` and ``signoff-13``. The 612 spare cells drew about 0.08 uW in ``signoff-11`` (release 1.2),
all of it leakage. The macros' figures are estimates, each the specification's power of the macro plus what its
Liberty gives, mostly clock energy.

.. list-table:: Macro power, ``signoff-11`` (release 1.2, equal to ``signoff-9``)
   :header-rows: 1

   * - Macro
     - Count
     - Estimate each
     - From the Liberty, each
     - Total
   * - ``fakeram_256x128``
     - 6
     - 3.0 mW
     - 2.00 mW
     - 30.03 mW
   * - ``fakeram_256x64``
     - 4
     - 2.0 mW
     - 0.44 mW
     - 9.74 mW

The split by macro was not read again for release 1.3. The macros' total in ``signoff-13``, 39.77 mW, is
unchanged from release 1.2.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``bist``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 0.943 ns
     - 0.943 ns
     - 10 ns
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - 10 ns
     - 10 ns

The two clocks are asynchronous. Every crossing between them is a synchronizer or data held stable under a
synchronized request. Setup is timed with 28 ps of uncertainty and hold with 8 ps, with 5% derate early and late
(10% on the macros).

Register groups that load under one enable are clocked through their own clock gate (``ICGx1_ASAP7_75t_R``),
and so is each macro, as the Specification gives under Clocks, resets and modes. Every gate is open while its
domain's reset is asserted and takes ``scan_en`` as its test enable.

.. list-table:: Clock gating in ``final.v`` of ``eco13-1``, counted by ``make clock-gating``
   :header-rows: 1

   * - Figure
     - Value
   * - clock gates
     - 200 (190 on register groups, 10 on the macro clocks), as in releases 1.1 and 1.2
   * - flip-flops behind a gate
     - 10,382 of 12,089 (85.9%). The eight registers of release 1.2 all stand behind the gates of their
       neighbours.
   * - flip-flops on the free clock
     - 1,707 (state machines, valid bits, counters, synchronizers and registers that load in every cycle), as
       in releases 1.1 and 1.2
   * - spare flip-flops
     - 102, with the clock pin tied low (see Spare cells). ``make clock-gating`` counts them as flip-flops of
       the top level on no gate, so its total reads 10,382 of 12,191 (85.2%).

The gating matters to the chip in three ways:

- In shift ``scan_en`` opens every gate, so every shift edge clocks all 12,089 flip-flops, as in a block
  without gates. The chip's test power must allow for this.
- In capture (``test_mode`` high, ``scan_en`` low) each gate follows its functional enable, so a gated
  flip-flop captures only when its gate is enabled. A pattern generator must model the gate cell.
- In functional use the gates cut the power at the workload to 58.1 mW, against 69.5 mW for the ungated
  block in ``signoff-2`` (commit 5766492). The sequential cells take 6.9 mW instead of 16.6 mW and the clock
  tree 3.9 mW instead of 6.3 mW (see Power). Because the gates are open in reset, the clocks must run while a
  reset is asserted (see Resets).

The gates add levels to the clock tree, so its paths are longer than in the ungated layout of ``route-4``: the
late path of ``clk`` in ``retimer_ss`` below is 298.8 ps, as in release 1.2, against 232.6 ps in those of
``views-1`` (303.2 ps in release 1.1, and 341.1 ps in release 1.0, whose tree was built with the lane boxes in
place).

The timing views model the clock tree from the clock port to the registers as an early and a late clock tree
path, each a table against the transition at the port. Their setup, hold and output arcs count from the clock
port, so a chip timed with the views needs no reference register for the ports.

.. list-table:: Clock tree in the timing views, rising edge at 0 ps input transition, views of ``eco13-1``
   :header-rows: 1

   * - View
     - Clock
     - Early path
     - Late path
     - Skew (late less early)
     - Minimum period
   * - ``retimer_ss``
     - ``clk``
     - 239.7 ps
     - 298.8 ps
     - 59.1 ps
     - 907.1 ps
   * - ``retimer_ss``
     - ``ring_clk``
     - 173.6 ps
     - 191.6 ps
     - 17.9 ps
     - 1,003.5 ps
   * - ``retimer_ff``
     - ``clk``
     - 151.7 ps
     - 190.1 ps
     - 38.4 ps
     - 594.7 ps
   * - ``retimer_ff``
     - ``ring_clk``
     - 111.5 ps
     - 121.3 ps
     - 9.9 ps
     - 490.5 ps

The early and late paths are those that the views check of ``own-checks-1`` read from the views of
``eco13-1``, and each is unchanged from release 1.2. The skews and the minimum periods are those of the views of
``eco-4`` (release 1.2), and were not read again from the views of ``eco13-1``.

The paths are 0.8 to 4.4 ps shorter than in the views of ``route-16``. Neither ECO moves or resizes a cell of
the tree, and the sign-off's mean clock arrival of ``clk`` is that of release 1.1 (below). From release 1.2 on
the views are written from the open extractor's parasitics, which give the wires less capacitance than the
router's extractor, from which the views of release 1.1 were written (see the run record Hold difference at FF
(release 1.1)). The minimum period of ``ring_clk`` grew in release 1.2 by 22.7 ps at SS and 11.2 ps at FF, and
stays far below its 10 ns period.

The port budgets (see Ports) count from the mean clock arrival at the block's registers rather than from the
clock port. In ``final.sdc`` each budget names as its reference the clock pin of a register that arrives at that
mean. Sign-off holds every port register within 5% of the period or 30 ps, whichever is more, of the mean. Its
figures include the driving cell that the constraints put on the clock port.

.. list-table:: Mean clock arrival at the registers, ``signoff-13``
   :header-rows: 1

   * - Clock
     - SS
     - FF
     - Farthest port register from the mean (SS, ``func``)
   * - ``clk``
     - 264.8 ps
     - 167.8 ps
     - 11.4 ps, against 47.2 ps
   * - ``ring_clk``
     - 191.6 ps
     - 120.0 ps
     - 7.8 ps, against 500 ps

Every figure is unchanged from release 1.2 (``signoff-11``). Those of ``clk`` equal those of release 1.1
(``signoff-9``). Those of ``ring_clk``, whose domain gained two registers in release 1.2, are 0.1 ps later than
in ``signoff-9`` (191.5 ps, 119.9 ps and 7.7 ps).

Ports
-----

Each budget is the time outside the block: for an input the delay from the clock edge to the port, for an
output the time that the receiver needs after the port. Minimum delays are 0 everywhere, so hold is checked
against a receiver or driver with no delay of its own. The budgets in ps are the same in every mode, except
those of the scan chains, which follow the period, and of the resets.

.. list-table::
   :header-rows: 1
   :widths: 18 40 12 30

   * - Interface
     - Ports
     - Clock
     - Budget
   * - ingest
     - ``in_tdata``, ``in_tvalid``, ``in_tlast``, ``in_tuser`` in, ``in_tready`` out
     - ``clk``
     - 470 ps in and out
   * - output
     - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tuser`` out, ``out_tready`` in
     - ``clk``
     - 330 ps in and out
   * - ring
     - ``ring_in_valid``, ``ring_in_data`` in, ``ring_out_valid``, ``ring_out_data`` out
     - ``ring_clk``
     - 4 ns in and out
   * - scan chains 0 to 6
     - ``scan_in[6:0]`` in, ``scan_out[6:0]`` out
     - ``clk``
     - 40% of the period (4 ns in ``shift``)
   * - scan chain 7
     - ``scan_in[7]`` in, ``scan_out[7]`` out
     - ``ring_clk``
     - 40% of the period (4 ns)
   * - resets
     - ``rst_n``, ``ring_rst_n`` in
     - ``clk``, ``ring_clk``
     - at most 943 ps to its synchronizer, with no hold check, and 4 ns in ``shift``
   * - test controls
     - ``scan_en``, ``test_mode`` in
     - 
     - held at 0 in ``func`` and ``bist`` and at 1 in ``shift``

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving every input, the clock ports included, and a load of 5 fF on
every output. The timing views are written without the driving cells, so that the chip's own drivers take
their place.

Resets
------

Each clock domain has its own active-low reset port, taken into the domain by two flip-flops. A domain's ready
and valid outputs are low from the second rising edge of its clock after the port falls, its logic is reset from
the third, and it leaves reset on the third rising edge after the port rises.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n`` (core)
     - clears the band, the lanes, the trajectory buffer, the output stream and the error flags, and drops the
       core's register set and the frame in progress. ``in_tready`` and ``out_tvalid`` are low. Afterwards the
       ring node sends its committed set again, ``in_tready`` rises once that set has arrived, and results
       start again with the next frame.
   * - ``ring_rst_n`` (ring)
     - sets the ring registers to their reset values and holds ``ring_out_valid`` low, so no packet passes to
       the next node of the ring. The core keeps its register set and finishes the frame in progress. Status is
       sent again afterwards.

The chip must follow this sequence:

1. Run ``clk`` and ``ring_clk`` at their periods whenever the block is in use. The resets are synchronous
   and act only on clock edges.
2. Hold ``scan_en`` and ``test_mode`` low in functional use. ``test_mode`` high bypasses both reset
   synchronizers.
3. At power-up assert both resets and hold each low over at least two rising edges of its own clock, so that the
   first flip-flop of its synchronizer takes it even when the port changes near an edge. Hold ``rst_n`` low until
   ``ring_rst_n`` has been low over three ``ring_clk`` edges, so that the core never takes the ring node's
   power-up state. The resets may be released in either order. The testbench holds both for 60 ns and releases
   the ring reset first.
4. Configure the block over the ring before the first frame: write the registers 0x02 to 0x09, then
   ``commit`` (bit 0 of ``CONTROL``), and wait until ``STATUS`` bit 1 (set in transit) reads 0. The core
   adopts the set at the next start of frame. ``LAYER_CONTROL`` (0x09, release 1.2) may be left at its reset
   value of 0.
5. After a core reset alone, the estimator drops the frame in progress and starts the next one with
   ``in_tuser[2]``. Beats without a start of frame are taken and dropped, and set ``bad_beat``.
6. Reset the ring of every node together, or send no packet through the block while its ring reset is
   asserted and for two ``ring_clk`` edges after, because those packets are dropped.

Registers
---------

The register ring and its registers are given in the Interface document under Register ring, and the
foreground rule under Function. Release 1.2 added two registers to the ring. Release 1.3 narrows the effect of
the one and changes the value of the other.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 8 52

   * - Address
     - Name
     - Access
     - Reset
     - Use
   * - 0x09
     - ``LAYER_CONTROL``
     - read, write
     - 0
     - bit 0 ``ignore_past_flags`` (release 1.2). When it is set, the occlusion flags of the past field no
       longer veto foreground in frames whose ``PHASE`` is 32 or more (release 1.3). In frames with a lower
       phase they veto whatever the bit. It is a shadow register like 0x02 to 0x08, so it takes effect with a
       ``commit`` at the next start of frame, together with the ``PHASE`` of the same set.
   * - 0x14
     - ``REVISION``
     - read
     - 0x20
     - revision of the block (release 1.2), 0x20 in the sources of release 2.0, 0x13 in release 1.3 and 0x12
       in release 1.2, set by tie cells (see Revision by metal)

With ``LAYER_CONTROL`` at 0 the block labels foreground as release 1.1 does, and so do blocks of releases 1.2 and
1.3. With it at 1, releases 1.2 and 1.3 differ only in frames whose ``PHASE`` is below 32. A block of release 1.1
reads 0x00 at both addresses, as at every unused address, and ignores writes to them, so software can tell the
releases apart by ``REVISION``. ``ID`` stays 0x5A, and the ports, the ring's packets and the BIST are those of
release 1.1.

Revision by metal
-----------------

Each bit of ``REVISION`` (release 1.2) is taken from one of a pair of tie cells, a ``TIEHIx1`` and a
``TIELOx1`` placed side by side, 0.16 to 0.42 um apart, next to the bit's load. The cell in use drives the
register read, and the other stands beside it with its output open. In release 1.3 bits 0, 1 and 4 take the
high cell and the other five bits the low cell, which gives 0x13. In release 1.2 bits 1 and 4 took the high
cell, which gave 0x12.

.. list-table::
   :header-rows: 1

   * - Cells
     - Names
   * - high cells
     - ``u_ring.revision_bit[0].u_tie.u_high`` to ``u_ring.revision_bit[7].u_tie.u_high``
   * - low cells
     - ``u_ring.revision_bit[0].u_tie.u_low`` to ``u_ring.revision_bit[7].u_tie.u_low``
   * - net of bit k
     - ``u_ring.revision_bit[k].u_tie.value``

A later revision moves the net of a bit from one cell of its pair to the other. The metal-only stage
(``flow/eco_metal.tcl``) makes this change along with the rest of a change of metal alone. In release 1.3 it
moves bit 0 to ``u_ring.revision_bit[0].u_tie.u_high`` and leaves ``u_ring.revision_bit[0].u_tie.u_low`` open.

``make metal-change`` (``checks/metal_change.py``) compares a metal-only layout with its start (at commit c1104b4,
``build/eco-1.3`` with ``build/eco-1.2``; on the tree, an ECO's folder with its start). It fails when a cell, its master or its place, or the supply wiring
differs, and when no net differs, and it fails on the moved cell in ``tests/cases/metal_change_moved``. Every
net whose wiring differs is listed with the layers on which it differs. For ``eco13-1`` against ``eco-4``, in
``own-checks-1``, every cell, place, fill cell and supply wire stayed the same, and six nets changed::

   net _001597_: pins and wiring differ on M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
   net eco_ignore_past_flags_late: new net, wiring on M1 M2 M3 M4 V1 V2 V3
   net eco_net10936: pins and wiring differ on M1 M2 M3 M4 M5 V1 V2 V3 V4
   net eco_net10964: pins and wiring differ on M1 M2 M3 M4 V1 V2 V3
   net spare_39_low: pins and wiring differ on M1 M2 M3 M4 V1 V2 V3
   net u_ring.revision_bit\[0\].u_tie.value: pins and wiring differ on M1 M2 V1
   metal change: 161853 cells and the supply wiring unchanged; 6 nets rewired on M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5

The revision bit's net differs on M1, M2 and V1 alone. Its via from M2 down to the tie pin moves from the low
cell's pin to the high cell's, 0.16 um west in the trial of this change on ``eco-4`` in release 1.2, and the M2
stub gets shorter. A change of revision thus needs V1 and M2, with the via's landing on M1, and no base layer.
The other five are the ``QN`` nets of the two registers that feed the spare gate, the output of the inverter
that the queued sets' loads leave, the gate's new output net and the tie net of its group (see Spare cells). M7,
M8, M9 and the supply wiring are unchanged.

Spare cells
-----------

The layout holds 612 spare cells (release 1.2) for changes of metal alone, 1.0% of its placed cells. They stand in
51 groups of 12 on a grid of 9 by 7 points over the core, 30.3 um apart in x and 25.9 um in y. The points in the
notch are left out, and the others stand 3 um clear of the macros. A spare is named ``spare_<group>_<index>``
(index 0 to 10), and the tie cell of its group ``spare_<group>_tie``. All are RVT cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a group
     - In all
     - Free in release 1.3
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 102
     - 102
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 102
     - 102
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 102
     - 101
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - 51
     - 51
   * - ``BUFx4_ASAP7_75t_R``
     - 2
     - 102
     - 102
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - 102
     - 102
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - 51
     - 51

The group's ``TIELOx1`` holds every input of a free spare low, the flip-flops' clock, data, scan enable and
scan input included, and every output of a free spare is open. The spares are under ``dont_touch``. They stand in
no scan chain and have no clock, so they are outside the clock tree, and the timing views do not see the free
ones. All spares are in ``final.v`` and ``final.def``. The scan check lets registers named ``spare_*`` stand
outside the chains only when they are tied in this way.

Release 1.3 uses one spare, so 611 of the 612 remain free. ``spare_39_5`` (``NOR2x1_ASAP7_75t_R``), 7.6 um from
the centre of its three loads, takes the ``QN`` outputs of the frame set's bit 46 (``ignore_past_flags``) and
bit 29 (bit 5 of ``PHASE``) registers, which gives the AND of the two bits, and drives the queued sets' loads of
``ignore_past_flags``. Its inputs leave the tie net of group 39, and it is timed as any other gate. No spare
flip-flop or buffer is used, so the scan chains are those of release 1.2.

.. list-table:: Largest distance from a site of the core rows to the nearest spare, ``eco13-1``
   (``make spare-reach``)
   :header-rows: 1

   * - Cell
     - Largest distance
   * - ``INVx1``
     - 33.3 um
   * - ``NAND2x1``
     - 33.1 um
   * - ``NOR2x1``
     - 33.3 um
   * - ``OAI22x1``
     - 33.9 um
   * - ``BUFx4``
     - 33.1 um
   * - ``SDFHx1``
     - 34.1 um
   * - ``TIELOx1``
     - 33.3 um
   * - any spare
     - 32.9 um

Distances run from the centre of a site to the centre of a cell, over all 1,672,788 sites of the core rows. The
largest lie at x = 177 um, east of the bank tier, where the macros leave no room for a group. The check fails
above 40 um. It counts every spare cell, used or not, so ``spare_39_5`` still counts, and every figure is
unchanged from release 1.2.

Test
----

The block has eight scan chains of the kit's scan flip-flops, stitched in layout, and a memory BIST of all ten
macros, started over the register ring. The macros and the spare flip-flops are in no chain.

For shift, ``scan_en`` and ``test_mode`` are held high, and both clocks run at 100 MHz. Chains 0 to 6 shift on
``clk`` and chain 7 on ``ring_clk``, so no chain crosses a domain. A bit entered on ``scan_in[k]`` at one rising
edge appears on ``scan_out[k]`` after the chain's length in edges, inverted where the chain has an odd length,
since each flip-flop passes its complement. ``scan_en`` opens every clock gate, so gated and free flip-flops
shift alike (see Clocks). With ``test_mode`` high the reset ports act directly and the tester drives them on
the chains' clocks.

.. list-table:: Scan chains of the netlist of ``eco13-1`` (``scan_chains.txt``), unchanged from release 1.2
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
     - In, out
     - Output
   * - 0, 1, 2 and 5
     - ``clk``
     - 1,703 each
     - ``scan_in[k]``, ``scan_out[k]``
     - inverted
   * - 3
     - ``clk``
     - 1,704
     - ``scan_in[3]``, ``scan_out[3]``
     - not inverted
   * - 4
     - ``clk``
     - 1,708
     - ``scan_in[4]``, ``scan_out[4]``
     - not inverted
   * - 6
     - ``clk``
     - 1,704
     - ``scan_in[6]``, ``scan_out[6]``
     - not inverted
   * - 7
     - ``ring_clk``
     - 161
     - ``scan_in[7]``, ``scan_out[7]``
     - inverted

The eight registers of release 1.2 are stitched into the chains of their neighbours, each behind a register of
its own clock gate. Chain 3 takes ``u_sync.config_next[46]``. Chain 4 takes five, ``u_ingest.offered_config[46]``,
``u_ingest.frame_config[46]``, ``u_ingest.queue_config[0][46]``, ``u_ingest.queue_config[1][46]`` and
``u_layer.ignore_past_flags``. Chain 7 takes ``u_ring.ignore_past_flags`` and ``u_ring.committed_config[46]``.
Chains 3 and 4 now have an even length, so their outputs are no longer inverted, where in release 1.1 both
were. Chains 0, 1, 2, 5 and 6 keep their lengths. The chains hold 12,089 registers, against 12,081 in release
1.1. Release 1.3 adds no register and uses no spare flip-flop, and the metal-only stage copies the chains of
``eco-4`` unchanged.

The scan shift check shifted 256 random bits through every chain of ``final.v`` in ``own-checks-1`` with no
mismatch.

The BIST runs March C- (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0) on every word of all ten
macros at once, at the core clock, in 2,560 cycles of operations and about 40 cycles of quiet time and settling
around the BIST select. It is run over the ring as follows:

1. Write ``CONTROL`` with ``bist_start`` (bit 1): the packet 0x41, 0x01, 0x02.
2. The test waits until the core is idle: the ingest waits for a start of frame, every row of the last frame
   has been sent and the output stream is empty. Until then ``STATUS`` bit 2 reads as pending, and
   ``in_tready`` stays low at the next start of frame. Results of the frame in progress are all delivered.
3. Read ``STATUS`` (packet 0x81, 0x10, 0x00) until bit 3 (done) is set. Bit 4 is set when a macro failed.
   A core reset during the test ends it with bits 2 and 3 low, and the test is requested again. Within three
   ``ring_clk`` cycles of the start it may run again instead, with bit 2 high.
4. Only then read ``BIST_FAIL_LOW`` (0x11, macros 0 to 7) and ``BIST_FAIL_HIGH`` (0x12, bits 1 and 0 for
   macros 9 and 8). Macros 0 to 5 are the field banks (past 0 and 1, current 2 and 3, next 4 and 5) and 6 to 9
   the trajectory buffer (pair 0 low and high, pair 1 low and high).

After the test the band is empty and the ingest waits for a start of frame. The BIST check ran the test on
``final.v`` through the ring with these results:

.. list-table:: BIST on the netlist of ``eco13-1`` in ``own-checks-1``, unchanged from release 1.2
   :header-rows: 1

   * - Macros
     - ``STATUS``
     - ``BIST_FAIL_LOW``
     - ``BIST_FAIL_HIGH``
   * - all good
     - 0x08
     - 0x00
     - 0x00
   * - bit 37 of macro 4 (``bank[4]``) stuck at 0
     - 0x18
     - 0x10
     - 0x00
   * - bit 37 of macro 9 (``u_buffer.macro[3]``) stuck at 0
     - 0x18
     - 0x00
     - 0x02

Views check
-----------

``make check-views`` reads ``final.v``, ``final.lef``, ``retimer_ss.lib``, ``retimer_ff.lib`` and ``final.sdc``
from the folder that ``VIEWS_DIR`` names (``build/eco-1.3`` for release 1.3, ``build/pnr`` unless given) and the
pin order beside them (``VIEWS_PIN_ORDER``). It fails on any mismatch and on any input that it cannot read, and
it fails on the small faulty block in ``tests/cases/views_mismatch``.

.. list-table:: Views check on the views of ``eco13-1`` in ``own-checks-1``, commit bba8317, unchanged from
   release 1.2
   :header-rows: 1
   :widths: 32 34 34

   * - Comparison
     - Read
     - Result
   * - ports of the netlist against the abstract
     - 22 ports, 242 bits (157 in, 85 out) in ``final.v``, 242 signal pins and VDD and VSS with 8 ports each
       in ``final.lef``
     - names, directions and bus widths match
   * - ports of the netlist against each timing view
     - 242 pins and 7 buses in each view, VDD and VSS as supply pins
     - names, directions and bus widths match in both
   * - pins of the abstract against the pin order
     - 242 pins in ``pin_order.txt``
     - edge, layer and centre match within 1 nm: west M4 134, notch west edge M4 68, south M5 40
   * - clocks and arcs of the constrained ports against each timing view
     - clocks ``clk`` and ``ring_clk``, 153 inputs and 85 outputs with delays, ``scan_en`` and ``test_mode``
       held by case analysis
     - both clocks are clock pins, and in both views every constrained port has its arcs from its clock's port:
       153 setup, 151 hold (the resets have no hold check), 85 clock to output

The check compares no timing values, GDS, DEF or SPEF, and does not judge the abstract's obstructions. It reads the
``func`` constraints unless ``--sdc`` names others. With ``final_bist.sdc`` of ``eco-4`` (release 1.2) it passes as
well. With ``final_shift.sdc`` of ``eco-4`` it reports the hold arcs of ``rst_n`` and ``ring_rst_n`` as missing in
both views, because the ``shift`` mode times the resets for hold and the views model the ``func`` mode, where they
have none.

Open items
----------

``signoff-13`` does not sign release 1.3 off. It ends in ``SIGNOFF OPEN`` with 28 checks passed, none failed
and one, ``goals``, open. The 28 are the checks that passed for release 1.2 but ``goals``. Its goals
``cells_added`` and ``cells_removed`` read 1 each, where at most 0 is allowed, and stand as ``tool:`` rows in
``signoff/pending`` of commit c1104b4 (they left the tree's list with the release's configuration). The sign-off's ``frozen`` check counts a cell only where the netlist that it writes gives
the cell a connected pin. The high tie cell of revision bit 0 (``u_ring.revision_bit[0].u_tie.u_high``), open in
release 1.2, drives the bit in release 1.3 and so counts as added. Its low cell, which drove the bit and is now
open, counts as removed. The same check's ``base_layers`` item finds the same cells in the same places. ``make
metal-change`` (see Revision by metal) and the metal-only stage's own count, 0 cells added and 0 removed, stand
in for the two goals. Apart from them, ``frozen`` held the base layers, the pins, the pin order, the outline and
the layers M8, V8 and M9 of ``eco13-1`` to those of ``eco-4`` and found no change, the goals on resized and
moved cells read 0, and the project's own checks of ``own-checks-1`` all passed. No pin is over a transition or
capacitance limit in any mode or corner. The other two rows of ``signoff/pending`` are the project's own
recovery targets of release 1.1, power and the register clock spread at FF, which are not sign-off limits. The
spread reads 33.2 ps (157.4 to 190.6 ps) in the finishing stage's clock report of ``eco13-1``.
``make release``, where nothing may be open, cannot pass on release 1.3 while the two ``tool:`` rows stand.

Release 1.2 was signed off by ``signoff-11`` (``SIGNOFF PASS``, 29 checks passed), whose ``frozen`` check held the
pins, the pin order, the outline and the placement of ``eco-4`` to those of ``route-16`` and found no change in
them but the two gates that the patch removes, which the configuration excepts. The fresh clone of ``signoff-12``
rebuilt ``eco-4`` byte for byte, and the release run ``release-4`` gave ``SIGNOFF PASS`` with 30 checks passed, the
29 and ``record``, with no figure differing from the record of ``signoff-11``. Release 1.1 was signed off by
``signoff-9``, the fresh clone of ``signoff-10`` and the release run ``release-3``, and release 1.0 by
``signoff-7`` and its release runs ``release-1`` and ``release-2``. What stays open:

- The goals ``cells_added`` and ``cells_removed`` of release 1.3 stand open, as given above.
- The SRAM macros have a typical-only Liberty, no layout and the specification's power estimates. The timing
  views' arcs through them, the power and the IR drop are estimates, and GDS and LVS hold the macros as black
  boxes.
- The abstract gives the L on the ``OVERLAP`` layer, which the kit's technology LEF leaves undefined. The
  chip's technology LEF must define it, or its tools take the outline as the 3:2 rectangle. The notch is free
  of obstructions either way.
- The timing views cover the ``func`` mode only. The ``shift`` and ``bist`` modes are handed off as constraints
  (``final_shift.sdc``, ``final_bist.sdc``), with which a chip times the block from ``final.v`` and its
  parasitics.
- Scan capture (``test_mode`` high, ``scan_en`` low) is not timed as a mode of its own, and the equivalence
  checks compare the netlist with ``scan_en`` and ``test_mode`` at 0 only.
- DRC is judged on a sample of windows. The deck ran on 107 of the die's 532 windows in ``signoff-13`` with no
  violation in the judged rules, and 160,959 markers in the rules that stock blocks break too were not judged
  (160,958 in ``signoff-11``, 160,632 in ``signoff-9``). Over nine runs with different seeds, 284 of the 532
  windows of ``eco-4`` (release 1.2) were judged without a violation, as the run record DRC windows counts, and
  the other 248 (126 of them wholly in the notch) were not. For ``eco13-1`` this document has only the 107
  windows of ``signoff-13``. The kit has no antenna rules.
- A change of revision has been made for bit 0 alone, and of the spare cells only one ``NOR2x1`` has been
  used. No spare flip-flop, buffer, inverter, ``NAND2x1`` or ``OAI22x1`` has yet been connected in a layout.
- One set of extraction rules serves both corners.
- The IR drop is static with ideal supplies at the pads. Dynamic drop and electromigration are not judged.
