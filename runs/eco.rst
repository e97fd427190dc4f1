Functional ECO (release 1.2)
============================

Release 1.2 changes the function of the signed-off release 1.1 block: a new register ``LAYER_CONTROL``
(0x09) whose bit ``ignore_past_flags`` takes the past field's occlusion flags out of the foreground rule, and a
read-only ``REVISION`` (0x14) of 0x12 whose bits come from tie cells that a change of metal can swap. The change
reaches the layout as a patch on the release 1.1 layout (``route-16``), not as a new layout from synthesis.
This record gives the start, the patch cell by cell, the placement and routing of the change, the spare cells,
the revision's metal change and the figures of each run.

Start
-----

The start is the release 1.1 layout. At release 1.2 (commit 35e5ffe) ``make start`` unpacked 34ea0bd into
``build/start/src`` with ``git archive``, ran its own ``make finish`` there with eight threads, as in its
release, and checked the hash of the DEF against ``flow/start_layout.sha256``, the hash of ``route-16``. A
committed database would have put some 40 MB of binary into the repository for a layout that its commit
already rebuilds exactly: ``signoff-10`` rebuilt ``route-16`` byte for byte in a fresh clone. The rebuild took
12 minutes on eight threads, and it matched the hash on its first run here (run ``start-1``).

Since release 1.3 the tree holds release 1.1's sources again and ``make layout`` builds ``route-16`` in
``build/pnr`` with the same hash check (9 minutes on eight threads, run ``start-2``). The release 1.2 RTL and
bench changes are the patches of ``eco/1.2``, which ``make eco-1.2`` applies to a copy in
``build/eco-1.2/src`` before synthesis. The copy's synthesis, the target and the final DEF came out byte for
byte as those of ``eco-4`` (run ``eco-5``, checked against ``flow/layout_1.2.sha256``). Paths of this record that
name ``build/eco`` and ``build/synth`` are now under ``build/eco-1.2``.

Patch
-----

No tool computes the change from the RTL, so the stage takes the new synthesis (``build/synth/retimer.v``, the
sign-off's ``files.synth``) as the target and has the router change the routed start until every register,
macro and output port takes the target's signal, keeping the cells that still serve. ``flow/eco_target.py``
first makes the target fit the layout:

- Every register of the start keeps its scan cell (the start's ``SDFH`` kind and size), its scan enable and its
  place in its chain, and each chain's scan output takes the chain's last register in place of the tie that the
  synthesis left there. Without this the patch turned all 12,081 scan flip-flops back into the synthesis's
  plain flip-flops and dropped 697 scan and hold buffers (trial ``eco-0``).
- Each new register is a scan flip-flop (``SDFHx1_ASAP7_75t_R``) stitched into the chain behind a register of
  its own clock gate whose name it shares most, so the new registers stand in the chains of their neighbours.
- The revision's 16 tie cells are cut out of the target, and each tie output that drives logic becomes an
  input. Left in, the patch folds the constants into its gates and keeps no tie cell. The stage puts the cells
  back by their names, each used one on the net that stood for it, both of a bit side by side at the bit's load.

The router's report (``build/eco/6_eco.log``; its lines are quoted in ``tools/README.rst``, Netlist patch):
48 of the 50,175 inputs of registers, macros and output ports take another signal, 15 gates of the new netlist
come in, 8 signals are mended by a few gates and 8 gate inputs move, after its solver proved 7,367 nets equal
and gave up on none. The 8 new registers pair by name, no register changes its kind, 2 cells go and 63 come,
18 pins of cells that stay change nets, and 147 nets change their pins; 8 ports come.

The eight ports are the cut tie inputs, which the stage removes again. The patch by kind of cell (each cell
by name under The cells of the patch):

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - new registers, scan flip-flops in the chains
     - ``u_ring.ignore_past_flags`` (behind ``u_ring.conf_limit[0]``), ``u_ring.committed_config[46]``,
       ``u_sync.config_next[46]``, ``u_ingest.offered_config[46]``, ``u_ingest.frame_config[46]``,
       ``u_ingest.queue_config[0][46]`` and ``[1][46]`` (each behind bit 40 of its set),
       ``u_layer.ignore_past_flags`` (behind ``u_layer.buffer_read_pair``)
   * - revision tie cells, a ``TIEHIx1`` and a ``TIELOx1`` for each of the 8 bits
     - ``u_ring.revision_bit[0..7].u_tie.u_high`` and ``u_low``; the used one drives the read logic (high for
       bits 1 and 4, low for the rest), the other stands open beside it, 0.16 to 0.42 um away
   * - new gates of the register read, the write response and the foreground rule
     - 55: 14 ``INVx1``, 9 ``AO32x1``, 8 ``AND3x1``, 6 ``AND4x1``, 4 ``AND2x2``, 3 ``OR2x2``, 3 ``NOR2x1``, 2
       ``NOR3x1``, 2 ``AO21x1``, 2 ``TIEHIx1`` (on unused inputs of reshaped gates), 1 ``OR4x1``, 1 ``AND5x1``;
       15 of them take the names of start gates that they replace (``_054459__eco11914`` and so on)
   * - removed gates
     - ``_059552_`` (``AND4x1``) and ``_072905_`` (``AND5x1``), whose functions the new gates take over
   * - start cells resized or moved
     - none

Each new register takes the clock net of the register ahead of it in its chain, a leaf of the same gate's
branch, in place of whichever equal clock net the patch chose. ``flow/eco_patch.tcl`` lists every added cell
with its distance from the centre of its loads (``reports/eco_patch.txt``).

Placement and routing of the change
-----------------------------------

Fill is removed, the constant trees lose their ``dont_touch`` for the patch and get it back after it, and every
start cell is locked while the new cells are legalized, so no start cell moves. The patch puts its gates near
their inputs, up to 51 um from their loads (``eco-2``). Moved onto their loads, they left the start cells that
drive them with long nets, and the routed repair then resized 10 start cells and moved 7 (``eco-3``). Each
gate now stands at the centre of the cells that it connects, its drivers and its loads, over four rounds so
that a row of new gates spreads along its path. The gates then lie 6.0 um from their loads' centre on average
and 31.6 um at most (an ``OR2x2`` between its far inputs and its one load), the registers within 2.5 um and
the used tie cells within 0.9 um, and the repair changes nothing (``eco-4``).

The changed nets, 198 of them with the spare cells' tie nets, lose their wires and are routed again, the rest
keep theirs: the incremental global route, then detailed routing, which ended with no violation after six
rounds (310, 70, 31, 25, 10 and 0 violations) in 6 s. The routed repair of the release's ECO stage
follows with its margins (setup 25 ps, hold 12 ps, slew 15%), and found nothing to repair: on its own extraction setup slack was 32.2 ps, hold slack
12.2 ps and no pin stood at or over a limit. Fill goes back into the gaps.

Spare cells
-----------

612 spare cells (1.0% of the layout's placed cells) stand in 51 groups on a grid of 9 by 7 points over the
core, 30.3 um apart in x and 25.9 um in y, the points in the notch left out and the rest moved 3 um clear of
the macros. The grid covers the lane areas, the channels between them, the bank tier and the areas of the
ingest, ring node and BIST engine. Each group holds the netlist's most used cells of each kind that the
release 1.1 netlist has: two ``INVx1`` (11,595 in the netlist), two ``NAND2x1`` (630), two ``NOR2x1`` (1,663),
an ``OAI22x1`` (1,460, the most used AOI or OAI), two ``BUFx4`` (902) and two ``SDFHx1`` (12,050), all RVT as
most of the netlist, and a ``TIELOx1`` whose output holds every input of the group low. Outputs stay open.
The spares are placed with the new cells, with the start cells locked, on sites that fill held, and are joined
to the grid by the global connection. They are under ``dont_touch``, have no clock (their flip-flops' clock
pins are tied low like their other inputs) and stand in no scan chain.

The project's scan check required every scan register in a chain, so it now lets registers named ``spare*``
stand outside the chains if their clock, data, scan enable and scan input are on a tie-low cell's output and
their output is open, and fails otherwise (case ``tests/cases/scan_spare_clocked``). The sign-off's checks
took the spares without any entry: ``structure``, ``equiv``, ``rtl``, ``power`` and ``placement`` passed in
``so-part-1``, and ``frozen`` needed no ``except`` for them, since its placement item judges start cells
alone (a first run with ``except = ["spare*"]`` failed on the unused name).

The largest distance from any site of the core rows (1,672,788 sites) to the nearest spare of each kind
(``make spare-reach``, ``checks/spare_reach.py``, centre of the site to centre of the cell), at the points
east of the bank tier where the macros leave no place for a group:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Largest distance
   * - ``INVx1``
     - 102
     - 33.3 um
   * - ``NAND2x1``
     - 102
     - 33.1 um
   * - ``NOR2x1``
     - 102
     - 33.3 um
   * - ``OAI22x1``
     - 51
     - 33.9 um
   * - ``BUFx4``
     - 102
     - 33.1 um
   * - ``SDFHx1``
     - 102
     - 34.1 um
   * - ``TIELOx1``
     - 51
     - 33.3 um
   * - any spare
     - 612
     - 32.9 um

The check fails above 40 um (case ``tests/cases/spare_reach_far``).

Revision by metal
-----------------

``make revision-change`` (``flow/revision_change.tcl``) moves the net of a revision bit from its tie cell to
the other cell of its pair on the final layout and routes that net again. ``checks/metal_change.py`` then
compares the result with the final DEF. For bit 0 (0x12 to 0x13) every cell, place, fill cell and supply wire
is the same, and one net differs (``build/revision/comparison.txt``)::

   net u_ring.revision_bit\[0\].u_tie.value: pins and wiring differ on M1 M2 V1
   metal change: 161853 cells and the supply wiring unchanged; 1 nets rewired on M1 M2 V1

The via from M2 down to the tie pin moves from the low cell's pin to the high cell's pin, 0.16 um west, and the
M2 stub shortens. A revision change thus needs V1 and M2, with the via's M1 landing on the pin, and no base
layer. The check fails on a moved cell (case ``tests/cases/metal_change_moved``).

The cells of the patch
----------------------

Every cell that the stage added but the spares, with its distance from the centre of its loads before
routing (``reports/eco_patch.txt`` of ``eco-4``):

.. code-block:: text

   u_ingest.frame_config[46]$_DFFE_PP_              SDFHx1_ASAP7_75t_R       1.1 um from its 2 loads' centre
   u_ingest.offered_config[46]$_DFFE_PP_            SDFHx1_ASAP7_75t_R       0.7 um from its 2 loads' centre
   u_ingest.queue_config[0][46]$_DFFE_PP_           SDFHx1_ASAP7_75t_R       1.0 um from its 2 loads' centre
   u_ingest.queue_config[1][46]$_DFFE_PP_           SDFHx1_ASAP7_75t_R       1.8 um from its 2 loads' centre
   u_layer.ignore_past_flags$_DFFE_PP_              SDFHx1_ASAP7_75t_R       0.8 um from its 2 loads' centre
   u_ring.committed_config[46]$_DFFE_PP_            SDFHx1_ASAP7_75t_R       3.3 um from its 2 loads' centre
   u_ring.ignore_past_flags$_DFFE_PP_               SDFHx1_ASAP7_75t_R       2.7 um from its 3 loads' centre
   u_sync.config_next[46]$_DFFE_PP_                 SDFHx1_ASAP7_75t_R       1.7 um from its 2 loads' centre
   u_ring.revision_bit[0].u_tie.u_high              TIEHIx1_ASAP7_75t_R      with no load
   u_ring.revision_bit[0].u_tie.u_low               TIELOx1_ASAP7_75t_R      0.3 um from its 1 loads' centre
   u_ring.revision_bit[1].u_tie.u_high              TIEHIx1_ASAP7_75t_R      0.6 um from its 1 loads' centre
   u_ring.revision_bit[1].u_tie.u_low               TIELOx1_ASAP7_75t_R      with no load
   u_ring.revision_bit[2].u_tie.u_high              TIEHIx1_ASAP7_75t_R      with no load
   u_ring.revision_bit[2].u_tie.u_low               TIELOx1_ASAP7_75t_R      1.2 um from its 1 loads' centre
   u_ring.revision_bit[3].u_tie.u_high              TIEHIx1_ASAP7_75t_R      with no load
   u_ring.revision_bit[3].u_tie.u_low               TIELOx1_ASAP7_75t_R      0.2 um from its 1 loads' centre
   u_ring.revision_bit[4].u_tie.u_high              TIEHIx1_ASAP7_75t_R      0.6 um from its 1 loads' centre
   u_ring.revision_bit[4].u_tie.u_low               TIELOx1_ASAP7_75t_R      with no load
   u_ring.revision_bit[5].u_tie.u_high              TIEHIx1_ASAP7_75t_R      with no load
   u_ring.revision_bit[5].u_tie.u_low               TIELOx1_ASAP7_75t_R      0.7 um from its 1 loads' centre
   u_ring.revision_bit[6].u_tie.u_high              TIEHIx1_ASAP7_75t_R      with no load
   u_ring.revision_bit[6].u_tie.u_low               TIELOx1_ASAP7_75t_R      0.4 um from its 1 loads' centre
   u_ring.revision_bit[7].u_tie.u_high              TIEHIx1_ASAP7_75t_R      with no load
   u_ring.revision_bit[7].u_tie.u_low               TIELOx1_ASAP7_75t_R      0.3 um from its 1 loads' centre
   _053956__eco11935                                NOR2x1_ASAP7_75t_R       0.4 um from its 1 loads' centre
   _053957__eco11931                                AND4x1_ASAP7_75t_R       1.5 um from its 2 loads' centre
   _053959__eco11929                                AO21x1_ASAP7_75t_R       2.0 um from its 1 loads' centre
   _054199__eco11934                                AO21x1_ASAP7_75t_R       5.1 um from its 1 loads' centre
   _054286__eco11933                                AO32x1_ASAP7_75t_R       3.3 um from its 1 loads' centre
   _054459__eco11914                                AO32x1_ASAP7_75t_R       9.9 um from its 1 loads' centre
   _054621__eco11927                                AO32x1_ASAP7_75t_R       4.6 um from its 1 loads' centre
   _054629__eco11930                                AO32x1_ASAP7_75t_R       2.5 um from its 2 loads' centre
   _054675__eco11928                                AO32x1_ASAP7_75t_R       2.1 um from its 1 loads' centre
   _054692__eco11925                                AO32x1_ASAP7_75t_R       1.4 um from its 1 loads' centre
   _059127__eco11932                                AND5x1_ASAP7_75t_R       3.5 um from its 1 loads' centre
   _073205__eco11923                                AND4x1_ASAP7_75t_L       3.0 um from its 6 loads' centre
   _074309__eco11922                                AO32x1_ASAP7_75t_R       10.8 um from its 1 loads' centre
   _080118__eco11920                                AO32x1_ASAP7_75t_R       3.0 um from its 1 loads' centre
   _080185__eco11917                                AO32x1_ASAP7_75t_R       1.2 um from its 1 loads' centre
   eco11910                                         TIEHIx1_ASAP7_75t_L      0.3 um from its 1 loads' centre
   eco11911                                         TIEHIx1_ASAP7_75t_L      0.4 um from its 1 loads' centre
   eco11912                                         INVx1_ASAP7_75t_R        2.0 um from its 2 loads' centre
   eco11913                                         INVx1_ASAP7_75t_R        4.9 um from its 2 loads' centre
   eco11915                                         INVx1_ASAP7_75t_R        0.6 um from its 2 loads' centre
   eco11916                                         INVx1_ASAP7_75t_R        0.5 um from its 4 loads' centre
   eco11918                                         INVx1_ASAP7_75t_R        0.4 um from its 2 loads' centre
   eco11919                                         INVx1_ASAP7_75t_R        0.4 um from its 2 loads' centre
   eco11921                                         INVx1_ASAP7_75t_R        2.1 um from its 3 loads' centre
   eco11924                                         INVx1_ASAP7_75t_R        0.5 um from its 2 loads' centre
   eco11926                                         INVx1_ASAP7_75t_R        1.0 um from its 1 loads' centre
   eco11936                                         NOR3x1_ASAP7_75t_L       3.0 um from its 1 loads' centre
   eco11937                                         AND4x1_ASAP7_75t_R       1.7 um from its 1 loads' centre
   eco11938                                         AND3x1_ASAP7_75t_R       7.7 um from its 1 loads' centre
   eco11939                                         INVx1_ASAP7_75t_R        0.8 um from its 1 loads' centre
   eco11940                                         AND4x1_ASAP7_75t_R       2.4 um from its 8 loads' centre
   eco11941                                         AND4x1_ASAP7_75t_R       7.0 um from its 1 loads' centre
   eco11942                                         NOR3x1_ASAP7_75t_L       12.6 um from its 1 loads' centre
   eco11943                                         AND4x1_ASAP7_75t_R       5.6 um from its 1 loads' centre
   eco11944                                         OR4x1_ASAP7_75t_R        27.2 um from its 1 loads' centre
   eco11945                                         NOR2x1_ASAP7_75t_R       2.1 um from its 3 loads' centre
   eco11946                                         AND3x1_ASAP7_75t_R       5.0 um from its 1 loads' centre
   eco11947                                         OR2x2_ASAP7_75t_R        9.5 um from its 1 loads' centre
   eco11948                                         NOR2x1_ASAP7_75t_R       1.4 um from its 4 loads' centre
   eco11949                                         AND3x1_ASAP7_75t_R       5.5 um from its 1 loads' centre
   eco11950                                         INVx1_ASAP7_75t_R        5.8 um from its 1 loads' centre
   eco11951                                         AND2x2_ASAP7_75t_R       21.8 um from its 1 loads' centre
   eco11952                                         AND3x1_ASAP7_75t_R       6.8 um from its 1 loads' centre
   eco11953                                         OR2x2_ASAP7_75t_R        17.8 um from its 1 loads' centre
   eco11954                                         AND3x1_ASAP7_75t_R       5.6 um from its 1 loads' centre
   eco11955                                         INVx1_ASAP7_75t_R        5.6 um from its 1 loads' centre
   eco11956                                         AND2x2_ASAP7_75t_R       21.5 um from its 1 loads' centre
   eco11957                                         AND3x1_ASAP7_75t_R       2.8 um from its 1 loads' centre
   eco11958                                         INVx1_ASAP7_75t_R        3.2 um from its 1 loads' centre
   eco11959                                         AND2x2_ASAP7_75t_R       12.9 um from its 1 loads' centre
   eco11960                                         AND3x1_ASAP7_75t_R       4.2 um from its 1 loads' centre
   eco11961                                         INVx1_ASAP7_75t_R        4.5 um from its 1 loads' centre
   eco11962                                         AND2x2_ASAP7_75t_R       16.9 um from its 1 loads' centre
   eco11963                                         AND3x1_ASAP7_75t_R       10.9 um from its 1 loads' centre
   eco11964                                         OR2x2_ASAP7_75t_R        31.6 um from its 1 loads' centre
   removed _059552_ (AND4x1_ASAP7_75t_R)
   removed _072905_ (AND5x1_ASAP7_75t_R)

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``start-1``
     - ``make finish`` of 34ea0bd in ``build/start/src``, eight threads, 12 minutes
     - ``final.def`` equals ``route-16``'s hash
   * - ``eco-0``
     - the patch towards the plain synthesis netlist, on a copy of ``route-16``
     - refused, since a cell of a constant tree was under ``dont_touch``; with that lifted, 12,081
       registers changed kind and 12,778 cells went, so the target was made to fit the layout
   * - ``eco-1``
     - the stage with groups of 16 spare cells
     - 816 spares (1.4%), 99 of them legalized over 12 rows from their point; groups cut to 12
   * - ``eco-2``
     - groups of 12, the gates where the patch put them
     - 691 cells added, 2 removed, routed clean, repair changes nothing; gates up to 51 um from their loads
   * - ``eco-3``
     - gates on their loads' centre
     - repair resized 10 start cells and moved 7; not kept
   * - ``eco-4``
     - gates at the centre of their drivers and loads: the release 1.2 layout (``build/eco``)
     - as ``eco-2``, gates within 31.6 um of their loads; finishing stage: setup at SS +35.9 ps, hold at FF +10.2
       ps
   * - ``so-part-1``
     - ``signoff run --only logic,timing,layout`` on ``eco-4``
     - ``SIGNOFF PARTIAL``: 20 passed, none failed
   * - ``signoff-11``
     - ``make signoff SIGNOFF_ARGS=--record`` at c34a422 on ``eco-4`` (``signoff.rst``)
     - ``SIGNOFF PASS retimer: 29 passed``, every own check passing

Figures
-------

Release 1.1 (``signoff-9``) against release 1.2 (``signoff-11``), the spare cells counted apart:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - placed cells, sign-off's count
     - 59,424
     - 60,113 (59,501 and 612 spare cells)
   * - cells added, removed, resized, moved (sign-off's ``frozen``)
     -
     - 683, 2, 0, 0 (the stage counts 691 added: 79 of the patch and 612 spares)
   * - nets routed again (sign-off's ``frozen``)
     -
     - 387: the 198 nets whose pins the patch and the spares changed, and 189 whose wires the detailed router moved
       while it routed those (not looked at one by one)
   * - cell area
     - 9,121.7 um^2
     - 9,209.3 um^2
   * - power at the workload
     - 58.12 mW
     - 58.12 mW (leakage 1.38 mW)
   * - wire
     - 644.1 mm
     - 645.0 mm
   * - setup at SS, ``func`` and ``bist``
     - +41.96 ps
     - +41.84 ps
   * - hold at FF, every mode
     - +10.13 ps
     - +10.11 ps, the same scan link in lane 3
   * - registers
     - 12,081
     - 12,089 and 102 spare flip-flops

The power at the workload moved by less than 0.01 mW: the new logic toggles only on ring accesses and at
frame starts, and the spare cells hold still. Setup and hold keep their paths of release 1.1 (``bank[3]``'s
``output_count`` into its macro's address, and the scan link into ``lane[3]``'s ``older[7][1]``), which the
patch does not touch.

Not checked
-----------

- The sign-off's ``frozen`` count of added cells (683) is 8 under the stage's (691); which cells it leaves out
  was not traced.
- The new gates' places were judged by their distance to their loads and by the routed repair, not by a timing
  path through each; the sign-off's slack holds them all.
- The spare cells were not used in a trial metal change; only the revision bit was.
