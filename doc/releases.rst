Releases
========

This document describes each release of the retimer. For every release it gives the commit, the change, the runs
that sign it off, the figures, what the release closed and what it left open. The RTL freeze and the sources of
each release are described in the Specification, section RTL freeze and releases. The records of the runs are in
``runs/``, and ``runs/runs.rst`` holds the figures of every run. Timing, power and IR figures that involve the
SRAM macros rest on their typical-only Liberty and on the Specification's power estimates, so they are estimates.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layout
     - Made from
     - Sign-off run
     - Verdict
   * - 1.0
     - 2ba316b
     - ``route-15``
     - the full flow
     - ``signoff-7``
     - signed off
   * - 1.1
     - 34ea0bd
     - ``route-16``
     - the full flow
     - ``signoff-9``
     - signed off, with two recovery targets missed
   * - 1.2
     - 35e5ffe, and 1f3012c in the ECO form
     - ``eco-4``
     - a functional ECO on ``route-16``
     - ``signoff-11``
     - signed off
   * - 1.3
     - c1104b4
     - ``eco13-1``
     - a metal-only ECO on ``eco-4``
     - ``signoff-13``
     - not yet signed off
   * - 2.0
     - the tree, between releases
     - none yet
     - release 1.3's function with ``REVISION`` 0x20 and the core reset faults mended, for a core clock of
       0.833 ns
     - none yet
     - in preparation

Building the releases
---------------------

Each release builds from its own commit. The table gives the commit to check out and the make target to run;
none of them needs the repository's history.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - make target
     - Gives
   * - 1.0
     - 2ba316b
     - ``make signoff`` (``make release`` for the release bars)
     - ``route-15`` byte for byte, and its sign-off
   * - 1.1
     - 34ea0bd
     - ``make signoff``
     - ``route-16`` byte for byte (``signoff-10``), and its sign-off
   * - 1.2
     - c1104b4
     - ``make eco-1.2``, after ``make layout`` (``make signoff`` signs off all three)
     - ``eco-4`` byte for byte, checked against ``flow/layout_1.2.sha256`` of that commit (``release-5``)
   * - 1.3
     - c1104b4
     - ``make eco-1.3``, after ``make eco-1.2``
     - ``eco13-1`` byte for byte, checked against ``flow/layout_1.3.sha256`` (``release-5``)

On 2026-12-22, in a side clone at c1104b4 on the machine of the 0.833 ns trials (run ``retry13-1``), ``make
layouts`` rebuilt ``route-16``, ``eco-4`` and ``eco13-1`` and each hash check passed.

Release 1.2 was first made at commit 35e5ffe. Its ``make`` built the release 1.1 layout from 34ea0bd and patched
it, so it needed the repository's history. From commit 1f3012c to c1104b4 the tree held release 1.1 in
``rtl/``, ``tb/`` and ``design.json``, and each later release as a folder of patches under ``eco/``: ``make
layout`` built the release 1.1 layout in ``build/pnr`` and checked its final DEF against the hash of ``route-16``,
``make eco-1.2`` applied the patches of ``eco/1.2`` to a copy of the sources in ``build/eco-1.2/src``,
synthesized it and ran the functional patch stage and the finishing stage, and ``make eco-1.3`` applied the
patches of ``eco/1.2`` and ``eco/1.3`` and ran the metal-only stage on the release 1.2 layout. ``RELEASE=1.2``
or ``RELEASE=1.3`` pointed a target of one layout at that ECO's copy.

After c1104b4 the tree holds one design, the sources of release 2.0: release 1.3's function with ``REVISION``
at 0x20. ``eco/``, the configurations and layout hashes of releases 1.2 and 1.3 left it. Its ECO stages, now
written for any layout, were run from the tree on the layouts that ``retry13-1`` rebuilt: the functional patch
stage with a patch back to release 1.2's sources gave ``eco-4`` byte for byte (run ``check12-1``), and the
metal-only stage with release 1.3's connection changes gave ``eco13-1`` byte for byte (``check13-1``); see
``tests/cases/eco_patch_release12`` and ``tests/cases/eco_metal_release13``. The targets of the tree:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth``
     - ``build/synth/retimer.v``, or ``build/eco-NAME/synth/retimer.v`` for an ECO's copy
   * - ``make floorplan pdn place``
     - ``build/pnr/1_floorplan.odb``, ``2_pdn.odb``, ``3_place.odb`` and ``3_place.def``, the placement of the
       tree's design, which CI runs
   * - ``make cts route eco``, ``make layout``
     - ``build/pnr/4_cts.odb``, ``5_route.odb``, ``6_eco.odb`` and the final files of the tree's layout (no hash:
       the tree has no signed-off layout yet)
   * - ``make TRIAL=PERIOD ...``, ``make trial-report``, ``make trial-record``
     - a trial of the tree at another core period in ``build/trial-PERIOD`` (``TRIAL_NAME=slvt`` for the swap to
       SLVT by slack), its reports on the tree stage and the repaired global routes, and their record by path
       class (``runs/trial_classes.rst``)
   * - ``make release-eco ECO=NAME``
     - a later release as an ECO on a signed-off layout: the patches of ``eco/NAME`` on a copy of the sources,
       its synthesis and the ECO stage of ``ECO_KIND`` (``patch`` or ``metal``, whose connection changes are the
       Tcl file ``ECO_CHANGES``) on ``ECO_START``, checked against ``flow/layout_NAME.sha256`` where it exists
   * - ``make layouts``, ``make signoff``, ``make release``
     - the layout with its GDS and timing views, its sign-off (``signoff/retimer.toml``, or
       ``signoff/retimer-NAME.toml`` with ``ECO=NAME``) and the project's own checks
   * - ``make gds views picture``, ``make placement-picture``
     - the hand-off views of the layout, its ``final.png`` and ``placement.png``
   * - ``make check-*``, ``make clock-gating``, ``make spare-reach``, ``make metal-change``
     - the project's own checks, written to ``build/checks``
   * - ``make x-sites``
     - ``build/x_sites/x_sites.txt``, every place where the RTL can give x and the proof that none reaches a
       register, macro pin or output (``runs/equivalence_x.rst``)
   * - ``make power-sources``, ``make drc-windows``, ``make bump-currents``, ``make worst-paths``
     - the feed points from the grid's bump list, the DRC windows judged, the bump currents and the worst paths,
       after ``make signoff``

Release 2.0 (in preparation)
----------------------------

Release 2.0 is a faster speed grade of the block: the core clock at 1.2 GHz (0.833 ns) at SS, 0.63 V, 100 C, hold
at FF, with the same 28 ps and 8 ps of uncertainty. Its function and register map are release 1.3's and
``REVISION`` reads 0x20. Ring and shift clocks, modes, port delays in ns, outline, pin edges, layers, bumps, the
IR limit and the SLVT cap are unchanged, and so are the cycles: four a lookup, at most 16 from issue to score, 36
a lane a block, four lanes.

The tree holds its sources: the content that the patches of releases 1.2 and 1.3 gave, with ``REVISION`` at
0x20, the mends of the four core reset faults below (commit 45c3c6d), and a testbench that takes the expected
revision from the bench defines of ``design.json`` and has a test of each fault. The RTL changes for speed, the
layout and the sign-off are still to come; until then the tree's layout is built at 0.943 ns, which CI runs through placement. The core period is one
flow variable, ``CORE_PERIOD_PS``.

The trial of the unchanged RTL at 0.833 ns (``runs/trial_833.rst``, with every class's tables in
``runs/trial_classes.rst``) read -62.5 ps on the routing stage's repaired global routes, 173 endpoints under +20
ps, and -67.8 ps with 34 endpoints under +20 ps after the swap to SLVT by slack, which added 46.6 uW of leakage at
SS. The requests from the lanes to the banks' macros, in-flight registers and clock gates bind; cycle 3 of the
lookup passes. The same measure at 0.943 ns reads -78.7 ps, so these figures rank the classes rather than give the
routed miss. The start of placement at 0.833 ns fills 53.52% of the L, over the floorplan's bar.

Core reset faults of releases 1.0 to 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.3 have four faults around a core reset alone (``rst_n``), which the tree's sources mend. No
ECO on a released layout mends them; the next layout of the tree is built with the mends. The record
``runs/reset_faults.rst`` gives the causes, the mends and the runs of the tests.

1. A ``bist_start`` written during a core reset, or pending behind a frame when one comes, is lost: ``STATUS``
   reads neither pending nor done, and the test never runs. Requesting it again once the core is out of reset
   runs it.
2. After a core reset shorter than a ring clock period, with the request toggle at 1, the core captures the
   committed set a few cycles after the reset without a toggle from the ring, and a commit in the ring may load
   that set within a core period before the capture. The capture can then take bits of two sets, and a frame
   that starts before the ring's own transfer runs with them.
3. A core reset during the BIST lowers the select at once, and a frame offered right after can enable a macro
   within the 12 quiet cycles that the ``bist`` mode's timing of the select rests on.
4. The lane assertion ``issue_to_score`` fires after a core reset of two to six edges with candidates in
   flight. Results are right, so only simulations with assertions see it.

Release 1.3
-----------

Release 1.3 is commit c1104b4, its last commit that changes a source, a script or a configuration; the commits after it up to 5b2cd74 change only documents and run records. It is a metal-only ECO on the release 1.2 layout ``eco-4`` and gives the
layout of run ``eco13-1``. Its sign-off, run ``signoff-13``, ends in ``SIGNOFF OPEN`` with 28 checks passed.
The goals ``cells_added`` and ``cells_removed`` read 1 each, where the target is 0, and stand open as ``tool:``
rows of ``signoff/pending``. Release 1.3 is therefore not signed off.

Change
~~~~~~

With ``ignore_past_flags`` at 1, the past field's occlusion flags now leave the foreground veto only in frames
whose ``PHASE`` is 32 or more, that is with bit 5 set. In frames with a lower phase they veto as before. Release
1.2 left the flags out because they say least about an instant near the next field, and that reason holds only
where the instant does lie nearer the next field. The Interface document, section Function, gives the rule. The
Specification, section Unit interfaces, gives the bit that the ingest queues with each finished row, which already
holds the phase condition of the row's own set.

``REVISION`` reads 0x13. The Interface document, section Resets, now also states the core's set after a ring reset
followed by a core reset with no commit between. The core then holds the ring's reset values, with
``ignore_past_flags`` at 0.

Layout
~~~~~~

At commit c1104b4, ``make eco-1.3`` applies the patches of ``eco/1.2`` and then those of ``eco/1.3`` to a copy of the sources in
``build/eco-1.3/src`` (``flow/eco_source.py``) and synthesizes the copy in ``build/eco-1.3/synth``. The metal-only
stage (``flow/eco_metal.tcl``) then changes the release 1.2 layout. A spare ``NOR2`` takes the new foreground
condition, and revision bit 0 takes its high tie cell in place of the low one. No cell is added, removed, moved or
resized, the fill stays, and only the six nets whose pins change are routed again. The stage does not read the
synthesis of the copy. The sign-off proves the layout equal to it.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/retimer-1.3.toml`` of commit c1104b4 reads the patched copy and the layout in ``build/eco-1.3``, with the same locked
limits as every release. Its ``frozen`` table holds the base layers, the pins, the pin order, the outline and the
layers M8, V8 and M9 to the release 1.2 layout, so that every cell and fill cell stays in its place and the supply
layers stay as they are. Its own goals allow no cell to be added, removed, resized or moved. ``make signoff`` runs
the project's own checks on the layout, with ``spare-reach`` and ``metal-change`` beside the checks of every
release.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``eco13-1``
     - ``make eco-1.3``, the metal-only stage on ``eco-4``
     - 6 nets routed again
   * - ``signoff-13``
     - ``make signoff`` at f544e2d, the three configurations side by side
     - SIGNOFF OPEN, 28 passed, goals open on two ``tool:`` rows
   * - ``release-5``
     - ``make release`` in a fresh clone of ec5f4bb
     - releases 1.1 and 1.2 ``SIGNOFF PASS`` (29 and 30 passed, record 22 of 22); release 1.3 ``SIGNOFF FAIL``, 29 passed, goals failed on its two ``tool:`` rows, record 22 of 22; own checks pass
   * - DRC windows
     - the sign-off's DRC of ``eco13-1`` over several seeds, counted by ``make drc-windows``
     - 275 of 532
   * - CI
     - ``.ci/run`` in a fresh clone of c1104b4, with an empty HOME
     - 12 passed, 0 failed, 20 minutes (``eco-bench`` 120 s)

Figures
~~~~~~~

Release 1.2 (``signoff-11``) against release 1.3 (``signoff-13``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - placed cells, sign-off's count
     - 60,113, of them 612 spare cells
     - 60,113 (612 spare cells among them)
   * - cells added, removed, resized and moved (sign-off's ``frozen``)
     - 683, 2, 0 and 0
     - 0 resized or moved, 1 added and 1 removed by the sign-off's count (the two tie cells of revision bit 0, ``tool:`` rows), 0 of each by the stage and ``make metal-change``
   * - nets routed again (sign-off's ``frozen``)
     - 387
     - 6
   * - cell area
     - 9,209.3 um^2
     - 9,209.3 um^2
   * - power at the workload
     - 58.12 mW
     - 58.1 mW, an estimate
   * - wire
     - 645.0 mm
     - 645.1 mm
   * - setup at SS, ``func`` and ``bist``
     - +41.8 ps
     - +41.8 ps
   * - hold at FF, every mode
     - +10.1 ps
     - +10.1 ps
   * - cells after synthesis
     - 51,623
     - 51,441
   * - registers
     - 12,089 and 102 spare flip-flops
     - 12,089 and 102 spare flip-flops
   * - metal change against ``eco-4`` (``metal-change``)
     -
     - every cell, place, fill cell and supply wire of release 1.2 unchanged, 6 nets rewired on M1 to M6 and V1 to V5

Open
~~~~

The sign-off's ``frozen`` check counts a cell only where the netlist that it writes gives the cell a connected
pin, so a tie cell with an open output counts as absent. Revision bit 0's high tie cell, open in release 1.2,
drives the bit in release 1.3 and counts as added, and its low tie cell, now open, counts as removed, while the
same check's ``base_layers`` item finds the same cells in the same places. The two goals stand open as ``tool:``
rows, and ``make metal-change`` and the stage's own count (0 of each) stand in. Run ``retry13-1`` tried them
again on 2026-12-22 with the same sign-off, 1.6d, on ``eco13-1`` rebuilt byte for byte (``signoff run
signoff/retimer-1.3.toml --only frozen,goals``): ``frozen`` passed and both goals read 1 again. The same count explains the
difference of release 1.2 (683 added against the stage's 691): its eight revision tie cells with an open
output are left out.

No spare flip-flop was needed, so the scan chains are those of release 1.2, and no hold fix was needed. The
open items of release 1.2 stand, and so do the known weaknesses below.

Release 1.2
-----------

Release 1.2 was first made at commit 35e5ffe and is built in the ECO form from commit 1f3012c. Its RTL is
that of 7ea5a69, its flow that of c34a422, and its layout ``eco-4`` is the release 1.1 layout ``route-16`` with a
functional patch. It keeps the outline, the pins and the start placement of release 1.1. The release is signed
off.

Change
~~~~~~

Release 1.2 adds the register ``LAYER_CONTROL`` at 0x09. Its bit ``ignore_past_flags`` takes the past field's
occlusion flags out of the foreground rule from the next start of frame. Those flags say least about an instant
near the next field. The release also adds the read-only register ``REVISION`` at 0x14, which reads 0x12. Its bits
come from pairs of tie cells, so that a later revision can be set by a change of metal alone. The RTL change is in
``rtl/ring_node.sv``, ``rtl/layer_unit.sv``, ``rtl/retimer_pkg.sv`` and ``rtl/revision_tie.sv`` at commit 7ea5a69.
From commit 3863d0a it is kept as ``eco/1.2/01_rtl.patch``, and the bench's change as
``eco/1.2/02_bench.patch``.

Layout
~~~~~~

The change was made as a functional ECO on the signed-off release 1.1 layout. The layout was patched towards a
synthesis of the new RTL. The patch added 79 cells and removed 2, moved or resized no start cell, and added 612
spare cells for later metal-only changes. The ECO record (``runs/eco.rst``) gives the patch cell by cell.

The start is the release 1.1 layout rebuilt from its own commit and checked against the hash of ``route-16``.
``flow/eco_target.py`` turns the new synthesis into the patch's target, with the start's scan registers and
chains. The router's netlist update patches the routed start and keeps every cell that still serves. The stage
then puts back the revision's tie cells by name and legalizes the new cells with every start cell locked. It adds
the spare cells, routes the changed nets and runs the routed repair and the fill of the release's ECO stage. The
repair changed nothing.

The sign-off's ``frozen`` check holds the pins, the pin order, the outline and the placement of every start cell
to the release 1.1 layout. Only the two gates that the patch removes (``_059552_`` and ``_072905_``) are excepted,
and the check found no other change.

The ``frozen`` check counts 683 added cells where the ECO stage counts 691, that is 79 cells of the patch and 612
spare cells. The eight cells not counted are most likely the revision's tie cells whose output is open. These are
``u_ring.revision_bit[0].u_tie.u_high``, ``[1].u_low``, ``[2].u_high``, ``[3].u_high``, ``[4].u_low``,
``[5].u_high``, ``[6].u_high`` and ``[7].u_high``. The sign-off's netlist writes them with an empty pin list, as
it writes fill cells. The eight new registers would give the same count, and the figures of release 1.2 alone
could not separate the two explanations. Release 1.3 decides it: its ``frozen`` check (``signoff-13``) counts
revision bit 0's high tie cell as added once it drives the bit and its low cell as removed once its output is
open, and adds no register. The eight cells are the open tie cells.

Build and sign-off at commit 35e5ffe
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At commit 35e5ffe, ``make signoff`` built the release layout from the checkout to GDS and ran the sign-off command
in full on it. ``make start`` built the release 1.1 layout from commit 34ea0bd, which runs synthesis, floorplan,
power grid, placement, clock tree, routing and its ECO stage, and checked it against the hash of ``route-16``.
Synthesis took the new RTL, ``make patch`` ran the functional ECO stage on the start, and the finishing stage
(``make finish``, ``build/eco/final.odb``) wrote the final DEF, netlist, abstract, SDC and SPEF, then the GDS and
the timing views. The layout folder was ``build/eco/``. The layout picture was drawn from ``build/eco/final.def``,
and ``make placement-picture`` wrote ``build/eco/placement.png``.

The sign-off ran in the modes ``func``, ``shift`` and ``bist`` at the corners SS, TT and FF. Its configuration was
``signoff/retimer.toml``, which included the locked limits ``signoff/retimer.limits.toml`` and the bump feed
points ``signoff/power_sources.toml``. The project's own checks followed on the final layout and netlist, and the
target failed when either failed. ``make release`` did the same at the sign-off command's release bars, where
nothing may be open. Items that still fail stand in ``signoff/pending``, one row each with the figure and the run
that measured it. The block has one level, so flat timing across a hierarchy does not apply to it.

The table below gives the targets of that commit that the ECO form no longer has.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make start``
     - the release 1.1 layout, built from 34ea0bd in ``build/start/src`` and checked against the hash of
       ``route-16``
   * - ``make patch``
     - ``build/eco/6_eco.odb``, the functional ECO on the start, with ``target.v``, ``cuts.txt``,
       ``scan_chains.txt`` and ``reports/eco_patch.txt``
   * - ``make revision-change REVISION_BITS=...``
     - ``build/revision/final.def`` with the named ``REVISION`` bits swapped by metal, and its comparison with
       the final layout

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``release-4``
     - ``make release`` in the working checkout at 6d2766f (flow of c34a422, record of ``signoff-11``) on
       ``eco-4``. The full sign-off at its release bars, compared with ``runs/signoff.csv``, then every own
       check, in 50 minutes.
     - ``SIGNOFF PASS retimer: 30 passed``. ``record`` 22 of 22, no figure differs from ``signoff-11``. Every
       own check passes.
   * - ``signoff-11``
     - ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in the working checkout at c34a422 on ``eco-4``.
       ``make gds views picture placement-picture`` had built the layout from ``make start`` (release 1.1 from
       34ea0bd, ``route-16`` by its hash) and the ECO stage. The run wrote ``runs/signoff.csv``.
     - ``SIGNOFF PASS retimer: 29 passed``, with ``frozen``, ``equiv`` and ``rtl`` among them. Every own check
       passes.
   * - ``signoff-12``
     - ``make signoff`` in a fresh clone of c169cb1 (flow of c34a422, record of ``signoff-11``) beside the
       working checkout, with empty ``build/`` and HOME, 64 minutes from ``make start``
     - ``SIGNOFF PASS retimer: 30 passed``. ``lock`` passes. ``record`` 22 of 22, no difference from
       ``signoff-11``. ``final.def`` is byte for byte the working checkout's. Every own check passes.
   * - ``so-part-1``
     - ``signoff run --only logic,timing,layout`` on the same layout, ahead of ``signoff-11``
     - ``SIGNOFF PARTIAL``, 20 passed and none failed
   * - DRC windows
     - the sign-off's DRC of ``eco-4`` with seeds 2 to 9 (``signoff run --only drc --seed N``) and with the
       default seed of ``signoff-12``, counted by ``make drc-windows``
     - 284 of the die's 532 windows judged (53.4%), no violation in any (``runs/drc_windows.rst``)
   * - Views
     - ``make views check-views`` in ``signoff-11``, ``signoff-12`` and ``release-4``
     - ``VIEWS CHECK PASS`` with 242 pins, 153 setup, 151 hold and 85 clock-to-output arcs. The Integration
       document's figures are those of ``signoff-11`` and ``eco-4``.
   * - CI
     - ``.ci/run`` in a fresh clone of 6d2766f with empty HOME, at the lowest priority beside ``release-4``
     - 11 passed, 0 failed, in 20 minutes

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

At the release, ``make ci`` ran the sign-off command's lock, design, bench, coverage and mutant checks, the
x-sites proof of the RTL (``checks/x_sites.py``), synthesis, floorplan, power grid and placement, the early
sign-off on the placed design, the equivalence check of the placed netlist against the RTL and the floorplan check
(``checks/floorplan_check.py``). Its placement was one of the RTL from scratch, not the release layout, which
needed the release 1.1 layout built from its commit.

At commit 6d2766f, in a fresh clone with empty HOME at the lowest priority beside the release run and two DRC
runs, 11 steps passed and none failed in 20 minutes. At b03e17d, with the machine to itself, CI took 14 minutes.
At 4510e65 it had failed at x-sites, whose RTL front end did not yet read the tie cells' library. The commits
after 6d2766f changed only records and documents.

Figures against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 (``signoff-9``) against release 1.2 (``signoff-11``), with the spare cells counted apart.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - placed cells, sign-off's count
     - 59,424
     - 60,113, that is 59,501 and 612 spare cells
   * - cells of the patch
     -
     - 79 added (8 registers, 16 tie cells and 55 gates), 2 removed, 0 resized, 0 moved
   * - nets routed again (sign-off's ``frozen`` count)
     -
     - 387
   * - cell area
     - 9,121.7 um^2
     - 9,209.3 um^2
   * - power at the workload
     - 58.12 mW (macros 39.77 mW)
     - 58.12 mW (macros 39.77 mW, leakage 1.38 mW)
   * - wire
     - 644.1 mm
     - 645.0 mm
   * - setup at SS, ``func`` and ``bist``
     - +42.0 ps
     - +41.8 ps (target at least +20 ps)
   * - hold at FF, every mode
     - +10.1 ps
     - +10.1 ps (target at least +10 ps)
   * - cells after synthesis
     - 51,943
     - 51,623, a new synthesis that the patch takes as its target
   * - registers
     - 12,081
     - 12,089 and 102 spare flip-flops

Targets and results
~~~~~~~~~~~~~~~~~~~

The figures come from run ``signoff-11``, the full sign-off of ``eco-4`` at commit c34a422, unless the row names
another run. ``signoff-9`` gives those of release 1.1 and ``signoff-7`` those of release 1.0. ``runs/signoff.csv``
holds the figures that the sign-off command recorded for ``signoff-11``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - sign-off
     - ``SIGNOFF PASS``
     - ``SIGNOFF PASS``, 29 passed, with ``frozen`` among them
     - ``signoff-11``
   * - setup at SS, routed, every mode
     - no negative slack at 0.943 ns, and at least +20 ps in ``func`` and ``bist`` for release 1.2
     - ``func`` and ``bist`` +41.8 ps, ``shift`` +1,236.7 ps
     - ``signoff-11``
   * - setup at TT and FF
     - no negative slack
     - ``func`` and ``bist`` +222.2 ps at TT and +263.2 ps at FF
     - ``signoff-11``
   * - hold, every mode
     - no negative slack, and at least +10 ps at FF for release 1.2
     - +28.2 ps at SS, +19.2 ps at TT, +10.1 ps at FF
     - ``signoff-11``
   * - slew, capacitance and fanout
     - the Liberty's limits
     - no pin over a limit in any mode or corner
     - ``signoff-11``
   * - register clock slew
     - at most 60 ps at TT
     - 34.9 ps
     - ``signoff-11``
   * - block interval ratio (cycles x lanes / 36 x blocks)
     - at most 1.25
     - 1.047 (37,686 cycles, 4,000 blocks, 4 lanes)
     - bench of ``signoff-11``
   * - lanes
     - 3 to 6, the count nearest 50,000 placed instances
     - 4 (the lookup model gives 1.153 at six lanes)
     - ``runs/trial_synthesis.rst``, ``runs/lookup_model.rst``
   * - cells after synthesis
     - at most 100,000
     - 51,623 (12,089 registers)
     - ``signoff-11``
   * - placed instances
     - about 50,000
     - 60,113 placed cells by the sign-off's count, 612 of them spare cells (59,424 in release 1.1, 63,170 in
       release 1.0)
     - ``signoff-11``
   * - spare cells
     - about 1% of the placed cells, within about 40 um of every row site
     - 612 (1.0%) in 51 groups, every row site within 32.9 um
     - own check of ``signoff-11``
   * - hold cells
     - none set
     - 399 named ``hold*`` (3,975 in release 1.0) and 436 delay cells on paths from input ports, as in release
       1.1
     - ``route-16``
   * - clock gating
     - full
     - 200 gates, 10,382 of 12,089 functional flip-flops behind a gate (85.9%)
     - own check of ``signoff-11``
   * - utilization over the L at the start of placement
     - 53%, within half a point
     - 53.42%
     - ``route-16``
   * - outline
     - a 3:2 rectangle less its north-east quarter, die at most 49,685 um^2
     - die 273.024 x 181.980 um (49,685 um^2) and an L of 37,264 um^2, unchanged from release 1.1
       (``frozen``)
     - goals of ``signoff-11``
   * - SLVT share of instances
     - at most 28%
     - 9.44%
     - own check of ``signoff-11``
   * - static IR drop at the workload's power, worst rail
     - 2.4%
     - 1.36% on VSS (9.54 mV), 0.80% on VDD (5.62 mV)
     - ``signoff-11``
   * - static IR drop at 1.25 times that power, per rail
     - 3%
     - VDD 1.11% and VSS 1.89% of the slow corner's 0.63 V
     - own check of ``signoff-11``
   * - power at the workload
     - none in the Specification, 57.0 mW as the release 1.1 target
     - 58.1 mW (macros 39.8 mW), an estimate. 58.1 mW in release 1.1, 59.0 mW in release 1.0 and 69.5 mW
       before the gating.
     - ``signoff-11``, ``signoff-9``, ``signoff-7``, ``signoff-2``
   * - routing, DRC and LVS
     - clean
     - 0 router faults. DRC 0 in the judged rules, 107 of 532 windows in the run and 284 of 532 over nine runs
       (the default seed and seeds 2 to 9). LVS passes.
     - ``signoff-11``, ``signoff-12`` and ``drc_seed2`` to ``drc_seed9`` (``runs/drc_windows.rst``)
   * - bench coverage
     - 90% of lines and branches
     - 98.8% of lines, 97.7% of branches
     - ``signoff-11``
   * - mutants
     - 26 of 30, and 14 of 20 in control logic
     - 29 of 30, and 18 of 20
     - ``signoff-11``

Own checks
~~~~~~~~~~

Each of the project's own checks was seen to fail on the inputs in ``tests/cases/``. The table gives their results
in ``signoff-11``.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - ``check-scan``, shift through every chain of ``final.v``
     - 8 chains, a pattern in and out, spare registers tied and outside the chains
     - 8 chains, 12,089 registers, 256 bits each, 0 mismatches, 102 tied spare registers
   * - ``check-xprop``, four-state run after reset (R1)
     - no control output unknown
     - 1,927 samples of the core outputs and 178 of ``ring_out_valid``, 0 unknown
   * - ``check-bist``, BIST through the ring on ``final.v`` (R5)
     - passes, and fails on a stuck bit
     - passes, and fails on macro 9 and on macro 4 with bit 37 stuck
   * - ``check-ir``, IR map at 1.25 times the workload (R10)
     - 3% per rail
     - VDD 1.11%, VSS 1.89%, with maps in ``doc/ir_vdd.png`` and ``doc/ir_vss.png``
   * - ``check-slvt``
     - 28% of instances
     - 9.44%
   * - ``check-floorplan``, on the start's placement, of the outline, keep-outs, pins held to
       ``flow/pins.txt``, macros, chains and layers
     - 53% start utilization within half a point
     - all pass, 53.42%
   * - ``check-power-sources``
     - feed points equal to a fresh generation from the bumps
     - equal (8 VDD and 8 VSS bumps, 216 points)
   * - ``check-views``, of the LEF, both Liberty views, netlist, pin order and constraints
     - every port and pin matches
     - 242 pins match, with 153 setup, 151 hold and 85 clock-to-output arcs
   * - ``clock-gating``
     - count of gates and gated flip-flops
     - 200 gates, 10,382 of 12,089 flip-flops, the 102 spare flip-flops counted apart
   * - ``spare-reach``, distance from every row site to the nearest spare cell of each kind
     - within 40 um
     - 32.9 um to any spare, 33.1 to 34.1 um by kind
   * - ``revision-change``, a ``REVISION`` bit swapped by metal, run after ``make signoff`` and not part of it
     - cells, places and supply wires unchanged
     - 1 net rewired on M1, V1 and M2, 161,853 cells unchanged
   * - ``x-sites``, in CI, x of the RTL at a compare point
     - none
     - 0 compare point bits, in CI at the commit that brought the check

Revision by metal
~~~~~~~~~~~~~~~~~

``REVISION`` reads 0x12 in the bench's layer part of the ``commit`` run. At commit 35e5ffe, ``make
revision-change`` swapped a bit to the other tie cell of its pair and compared the result with the final layout
(``build/revision/comparison.txt``). The swap needs V1 and M2, with the via's M1 landing on the pin, and leaves
every cell and fill cell in place. From commit 870b3f9 such a change is a release of its own, made by the
metal-only stage, as in release 1.3.

Closed
~~~~~~

The release closed the functional change in RTL, bench, model and documents, namely the Interface document's
register table and foreground rule and the Specification's register set. It closed the ECO from the signed-off
layout with its ``frozen``, ``equiv`` and ``rtl`` proofs, spare cells within 32.9 um of every row site, and the
revision by metal.

It also closed the hold difference of release 1.1, which was traced to the extraction
(``runs/hold_difference.rst``). The router's extractor gives the routed wires 8.8% more capacitance than the
sign-off's. The finishing stage now takes the open extractor's parasitics, so the flow reads hold at FF as
+10.2 ps where the sign-off reads +10.1 ps.

Open
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - The register clock spread at FF and the power at the workload miss their release 1.1 targets as before,
       33.2 ps against 30 ps and 58.1 mW against 57.0 mW. Both stay as the project's own rows in
       ``signoff/pending``. No sign-off item is open.
     - The ECO leaves the tree and the start cells as they were.
   * - The routing stage's delay cells on paths from input ports still go in three to an end, 436 cells on 146
       ends.
     - The mend changes the layout from placement on, which the ECO keeps.
   * - Hold at FF is +10.1 ps by the sign-off, 0.1 ps over the bar.
     - The ECO stage's routed repair still times with the router's extraction, which reads up to 2.9 ps better
       than the sign-off's, so its 12 ps margin is what keeps hold over 10 ps.
   * - The new test has no run of its own.
     - The sign-off allows twelve runs, so it follows the ``commit`` run's checks.
   * - The open items of releases 1.0 and 1.1 stand.
     -

Release 1.1
-----------

Release 1.1 is commit 34ea0bd. It recovered area and power. Hold is mended on the routed wires alone, the lane
boxes are released before the clock tree, and the tree's leaves take 28 sinks. Its flow is that of 9b5baa4 and its
layout is ``route-16``. The RTL, outline, pins, macros, grid and lane boxes are those of release 1.0. The release
is signed off, with two recovery targets missed.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``release-3``
     - ``make release`` in the working checkout at 70940c5 (flow of 9b5baa4, record of ``signoff-9``) on
       ``route-16``. The full sign-off at its release bars, compared with ``runs/signoff.csv``, then every own
       check, in 50 minutes.
     - ``SIGNOFF PASS retimer: 29 passed``. ``record`` 22 of 22, no figure differs from ``signoff-9``. Every
       own check passes.
   * - ``signoff-9``
     - ``make signoff SIGNOFF_ARGS=--record`` in the working checkout at 9b5baa4, after ``make gds picture views
       placement-picture`` had built ``route-16``, in 60 minutes. The run wrote ``runs/signoff.csv``.
     - ``SIGNOFF PASS retimer: 28 passed``. Every own check passes.
   * - ``signoff-10``
     - ``make signoff`` in a fresh clone of 07769d0 (flow of 9b5baa4, record of ``signoff-9``) with empty
       ``build/`` and HOME, 68 minutes from synthesis
     - ``SIGNOFF PASS retimer: 28 passed``. ``record`` 22 of 22, no difference from ``signoff-9``.
       ``final.def`` is byte for byte the working checkout's. Every own check passes.
   * - DRC windows
     - the sign-off's DRC of ``route-16`` with seeds 2 to 9 (``signoff run --only drc --seed N``) and with the
       default seed of ``signoff-10``, counted by ``make drc-windows``
     - 284 of the die's 532 windows judged (53.4%, and 284 of the 406 that touch the L), no violation in any
       (``runs/drc_windows.rst``)

Figures against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 (``signoff-7``) against release 1.1 (``signoff-9``). The clock figures come from each layout's clock
report.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 target
     - 1.1
   * - hold cells (instances ``hold*`` in ``final.v``)
     - 3,975
     - at most 1,000
     - 399, and beside them 436 delay cells on paths from input ports (``port_hold_*``, none in 1.0)
   * - register clock spread at SS
     - 91.8 ps
     - at most 50 ps
     - 39.2 ps
   * - register clock spread at FF
     - 53.6 ps
     - at most 30 ps
     - 33.2 ps, missed, with one gate group 12 ps late
   * - mean register clock arrival at SS
     - 302.6 ps
     - lower
     - 268.8 ps
   * - placed cells
     - 63,170
     - down by at least the 3,576 hold cells recovered
     - 59,424 (3,746 fewer)
   * - power at the workload
     - 59.0 mW (19.25 mW without the macros)
     - at most 57.0 mW
     - 58.1 mW (18.35 mW), missed
   * - setup at SS, ``func`` and ``bist``
     - +24.2 ps
     - at least +20 ps
     - +42.0 ps
   * - hold at FF, every mode
     - +13.7 ps
     - at least +10 ps
     - +10.1 ps

Closed
~~~~~~

The release closed the hold cells at their cause. They had been put in three times over, against estimates of the
tree and of global routing. They are now put in once on the extracted routed wires, each miss padded to the margin
and no further. The release also closed the lane boxes that kept clock buffers away from their registers, the
register clock spread at SS, and the clock tree's size, now 1,014 buffers on 29.7 mm of wire against 1,117 on
42.5 mm.

Open
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - The register clock spread at FF is 33.2 ps against the target of 30 ps.
     - One gate group of a field bank's queue (28 registers) arrives 12 ps after the 99th percentile. Released
       boxes, larger leaves, the router's tree balancing and no skew on purpose were tried
       (``runs/recovery.rst``).
   * - Power at the workload is 58.1 mW against the target of 57.0 mW.
     - The logic, clock and leakage part fell by 4.7%, not by a tenth. The flip-flops' 6.95 mW, with their clock
       pins behind the gates, does not move with the layout. The threshold-voltage swap and the router's power
       recovery gained almost nothing (``runs/recovery.rst``).
   * - Hold at FF is +10.1 ps by the sign-off, 0.1 ps over the release's bar.
     - The flow's own timer reads +12.2 ps.
   * - The routing stage's delay cells on paths from input ports go in about three to an end, 436 cells on 146
       ends, where one to an end would serve. That is 290 more than needed, 25 um^2 and 0.02 mW in all.
     - The count runs once for each of the three modes at FF. The mend changes the layout and was left to the
       next release.
   * - The open items of release 1.0 stand, but for the hold cells and the lane boxes' leaf buffers.
     -

Release 1.0
-----------

Release 1.0 is commit 2ba316b. Its RTL is that of 59dc277 and its flow that of 55ce9d8, so ``make`` builds from it
the layout of run ``route-15``, the same DEF byte for byte in a fresh clone. This chapter keeps the account of the
release, but for its hold cells, which are given as counted since, 3,975 in ``route-15``. The release is signed
off.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - ``release-2``
     - ``make release`` in the working checkout at e3133ac (same flow and RTL) on a replaced machine, after
       ``make gds picture views`` had rebuilt the layout from the checkout with the same ``final.png`` byte for
       byte. The full sign-off at its release bars, compared with ``runs/signoff.csv``, then every own check,
       in 53 minutes.
     - ``SIGNOFF PASS retimer: 29 passed``. ``record`` 22 of 22, no figure differs from ``signoff-7``. Every
       own check passes.
   * - ``release-1``
     - the same ``make release`` at e3133ac on the machine that ran ``signoff-7`` and ``signoff-8``, in 43
       minutes. Its output folder was lost with that machine.
     - ``SIGNOFF PASS retimer: 29 passed``. ``record`` 22 of 22. Every own check passes.
   * - ``signoff-7``
     - ``make signoff SIGNOFF_ARGS=--record`` in the working checkout at 55ce9d8, which wrote
       ``runs/signoff.csv``
     - ``SIGNOFF PASS retimer: 28 passed``. Every own check passes.
   * - ``signoff-8``
     - ``make signoff`` in a fresh clone of b8609d5 with empty ``build/`` and HOME, 62 minutes from synthesis
     - ``SIGNOFF PASS retimer: 28 passed``. ``record`` 22 of 22, no difference. Every own check passes.
   * - DRC windows
     - the sign-off's DRC of the rebuilt layout with seeds 2 to 10 (``signoff run --only drc --seed N``) and
       with the default seed of ``release-2``, counted by ``make drc-windows``
     - 288 of the die's 532 windows judged (54.1%, and 288 of the 406 that touch the L), no violation in any
       (``runs/drc_windows.rst``)

Figures
~~~~~~~

The figures are those of ``signoff-7``, equal in ``signoff-8``, ``release-1`` and ``release-2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - setup at SS, every timed mode
     - +24.2 ps
   * - hold at FF
     - +13.7 ps
   * - pins over a slew, capacitance or fanout limit
     - none
   * - register clock slew at TT
     - 46.5 ps
   * - power at the workload
     - 59.0 mW
   * - IR drop on VSS
     - 1.50%
   * - placed cells
     - 63,170

Closed
~~~~~~

The release closed the slew misses of the earlier layout with the lane boxes and the routed repair, and the one
register's clock slew of ``signoff-6`` with the leaf-buffer resizing. It also closed the clean rebuild and its
comparison with the record, the hand-off views and their check (``make views check-views``, with 242 pins and 153
setup, 151 hold and 85 clock-to-output arcs), and the Integration document's figures (``signoff-7``).

Open
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - DRC has judged 288 of the die's 532 windows over ten runs (54.1%). The 126 windows wholly in the notch
       hold no layout, and 118 windows of the L are left. The windows never judged are not known to be clean.
     - The deck runs on a sample of windows in each run, and further seeds add ever fewer new windows, 4 for
       seed 10.
   * - The SRAM macros are estimates, so timing, power and IR through them are estimates.
     - They have typical-only Liberty with a 10% derate, no layout (black boxes in GDS, DRC and LVS), and the
       Specification's power figures.
   * - The gated clock tree costs 3,975 hold cells in ``route-15`` (``runs/recovery.rst``), where "about
       2,000" had been given before.
     -
   * - Some compare points of the sign-off's ``rtl`` check rest on 20,000 random cycles, not on a proof (44 of
       37,464 in ``signoff-7``, 92 in ``release-2`` on the same netlist). The equivalence checks compare only
       with ``scan_en`` and ``test_mode`` at 0.
     -
   * - The ``bist`` mode's multicycle paths rest on RTL assertions that the bench runs, not on a proof.
     -
   * - Three mutants survive (see Known weaknesses). The bars are met.
     -
   * - IR drop is static, with ideal supplies at the bump points. One set of extraction rules serves every
       corner, and glitch power is left out.
     -

Hand-off views
--------------

``make gds views`` writes the hand-off views into the folder of the layout (``LAYOUT_DIR``). That folder is
``build/pnr`` for release 1.1, ``build/eco-1.2`` and ``build/eco-1.3`` for the ECO releases, and it was
``build/eco/`` at commit 35e5ffe. The Integration document describes the views, and ``make check-views`` holds
them to each other.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``final.gds``
     - the layout with the cells' layouts merged in by ``flow/gds.py``. The SRAM macros are empty cells, since
       the kit has no layout of them.
   * - ``final.def``
     - the final layout
   * - ``final.v``
     - the netlist without taps and fill
   * - ``final.lef``
     - the abstract, obstructed on M1 to M9 over the L but for the pins, the notch free, and the L on the
       ``OVERLAP`` layer
   * - ``final.sdc``, ``final_shift.sdc``, ``final_bist.sdc``
     - the ``func``, ``shift`` and ``bist`` constraints after the clock tree
   * - ``final_ss.spef``, ``final_ff.spef``
     - the open extractor's parasitics, as the sign-off extracts. One set of extraction rules serves both
       corners.
   * - ``retimer_ss.lib``, ``retimer_ff.lib``
     - timing views of the ``func`` mode at the corner's own operating conditions, each written in a session
       with only its own corner loaded, from constraints without the driving cells
   * - ``pin_order.txt``
     - every signal pin with its edge, layer and position, as placed from ``flow/pins.txt``

Known weaknesses
----------------

Surviving mutants
~~~~~~~~~~~~~~~~~

One mutant over all modules survives, and two in control logic. Run ``mutants-2`` at commit d8ce783 caught 29 of
30 and 18 of 20, where the bars are 26 and 14. ``signoff-13`` gave the same on releases 1.1 and 1.2. On release
1.3 it caught 30 of 30 and 18 of 20. The same ``next_pair`` mutant, drawn at ``ingest.sv:428`` of the 1.3 copy,
was caught by the layer part of the ``commit`` run, whose frames of release 1.3 start while the last rows of the
frame before are held at the output. The two control survivors stay.

The survivor at ``rtl/ingest.sv:419`` inverts ``next_pair`` where it is read, the register's own update included.
The pointer then toggles in every cycle without a row start and holds when a row starts. Every row still goes to a
pair that ``pair_busy`` shows free, and the pair travels with the row, so every result keeps its value and its
order. Only a row that waits for a pair can start a cycle later, and the workload run takes 37,738 cycles against
37,686. The bench checks values, order and the block interval ratio, not the cycle of each result.

The two control survivors cannot change an output. They are ``rtl/field_bank.sv:175``, the write of the second
queue entry with two queued stuck off, and ``rtl/field_bank.sv:174``, its count compare stuck at 1. A lane holds
two credits for each bank, and a credit returns only after the bank has granted the request. A request therefore
never arrives while its queue holds two, and the second entry is read only after a write that fills it.

The sign-off's mutant check runs the RTL without its assertions, so the assertions that state these rules
(``round_robin``, ``queue_room`` and ``write_source``) are not counted there. The bench runs them on every change.

Lane boxes
~~~~~~~~~~

The lane boxes hold whole lanes through global placement and are released at the start of the tree stage, so that
clock and repair buffers may stand inside them. In release 1.0 they stayed to the end and kept the tree's leaf
buffers out, 485 of them more than 10 um from their loads' centre. One leaf buffer of ``route-16`` still stands
more than 45 um from its loads' centre and takes the strongest clock buffer in the ECO stage.

Slew on nets held by case analysis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed repair of the ECO stage sees no slew on nets that case analysis holds, such as the scan enable's tree.
The tree and routing stages repair those nets with the case analysis lifted. On the earlier layout the repair left
four scan-enable pins at 370 ps (run ``route-12r``). On the release layout the sign-off finds none.

Timing on repaired global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Timing on repaired global routes moves by about 20 ps with small changes ahead of it (``route-13`` against
``route-14``). The routing stage's bar of 5% of the period can therefore stop a run that would have closed.

Hold mended on routed wires only
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is mended only on the routed wires, by the ECO stage's routed repair. ``route-16`` has 399 such cells, 350 of
them for the macros' 50 ps of hold. A layout whose routed wires missed hold by much more would load the routed
repair with far more cells than the 386 of this one, since the routing stage does not mend hold first.

Extraction and the two timers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's hold at FF came 2.1 ps under the flow's own in release 1.1, +10.1 against +12.2 ps. The difference
is the extraction. The router's extractor gives the routed wires 8.8% more capacitance than the sign-off's from
the same rules (``runs/hold_difference.rst``). The finishing stage now takes the open extractor's parasitics and
reads the sign-off's figure. The routed repair of both ECO stages still times with the router's own extraction, so
its 12 ps margin is what keeps hold at FF over 10 ps.

On the same wires the two timers also differ by up to 12 ps on some paths through the kit's AO and OA cells and
from input ports, and by 6 ps of setup at SS, +36.0 against +41.8 ps on one path. These differences were not
traced.

Layer part of the bench
~~~~~~~~~~~~~~~~~~~~~~~

The layer part of the bench has no run of its own, since the sign-off allows twelve runs. It follows the
``commit`` run's checks (``+test=commit +then=layer``), so a failure of it fails that run. None of the sign-off's
drawn mutants lies in the new logic, and eight mutants of it written by hand were all caught.

In release 1.2 the committed set after a ring reset and then a core reset, with no commit between, is not tested,
neither for the new bit nor for the rest of the set. Release 1.3 states that set in the Interface document,
section Resets.

One check of the layer part, that a frame may start while the last rows of the one before are held at the output,
relies on this RTL's timing. The Specification allows that timing but does not require it.

Placement of the ECO's new cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional ECO's new gates stand between their drivers and their loads, up to 31.6 um from their loads. When
they stood on their loads, the routed repair moved seven start cells (``runs/eco.rst``, ``eco-3``). The sign-off's
``frozen`` check counts 683 added cells where the stage counts 691. The difference is the eight open revision tie
cells, which the sign-off's netlist writes with an empty pin list, as release 1.3 showed (see Release 1.2, Layout,
and Release 1.3, Open).

Spare cells
~~~~~~~~~~~

The spare cells stand on a fixed grid, moved off the macros. The sites farthest from them, at 32.9 um, lie east of
the bank tier. The spare flip-flops have their clock pins tied low, so a metal change that uses one must also
reach a clock leaf and the scan chain if the register is to be tested.

Random compare points in the RTL check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's ``rtl`` check rests some compare points on random simulation rather than on a proof, and the count
varies from run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Compare points by simulation
   * - ``signoff-7``
     - release 1.0
     - 44 of 37,464
   * - ``release-2``
     - release 1.0, the same netlist
     - 92 of 37,464
   * - ``signoff-9``
     - release 1.1
     - the next states of 96 of 12,091 registers
   * - ``so-part-1``
     - release 1.2
     - 40 of 37,488
   * - ``signoff-11``
     - release 1.2
     - 99 of 37,488

``release-2`` ran beside two DRC runs, and whether the load made the difference was not tested. The equivalence
checks compare only with ``scan_en`` and ``test_mode`` at 0.

Multicycle paths of the bist mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``bist`` mode's multicycle paths from the BIST select (``constraints/bist.sdc``) are not proved by the
sign-off command. They rest on the RTL assertions ``enable_after_select`` in ``field_bank`` and
``trajectory_buffer``, which the bench runs.

SRAM macros, corners and glitch power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM macros have typical-only Liberty, no layout and the Specification's power estimates. Their timing, power
and IR figures are estimates, and GDS and LVS hold them as black boxes. One set of extraction rules serves all
corners. Glitch power is left out.

DRC windows
~~~~~~~~~~~

The DRC deck judges a sample of 107 of the die's 532 windows in each run. On ``eco-4`` nine runs with different
seeds judged 284 windows without a violation, and the other 248, 126 of them wholly in the notch, are not judged.
Nine runs judged 284 windows on ``route-16`` and ten runs 288 on ``route-15``.

In each run some 155,000 to 168,000 markers in 14 or 15 rules that stock blocks break too are not judged, 161,755
in 14 rules in ``signoff-7`` and 160,632 in ``signoff-9``.

IR bar
~~~~~~

The project's IR check takes 3% of the slow corner's supply (0.63 V) as its bar, a stricter reading than 3% of the
nominal 0.7 V. It scales the static sign-off drop, with ideal supplies at the bump points.

Port clock reference
~~~~~~~~~~~~~~~~~~~~

The flow times the ports against a clock reference that it takes with both corners loaded. At FF that reference
came 22 ps later than the sign-off's behind the gated tree. Paths from input ports therefore get a delay cell
while their hold slack in the flow is under 25 ps. The search gives an end three cells, by the count one for each
mode at FF, 436 on 146 ends in ``route-16`` (``runs/recovery.rst``).
