Sign-off runs
=============

Each run is ``make signoff``: the sign-off command on the final layout in every mode (``func``, ``shift``,
``bist``) and corner (SS, TT, FF), then the project's own checks. Figures that rest on the SRAM macros' timing
and power (typical-only Liberty, power from the specification's estimates) are estimates.

``signoff-1``: FAIL on routing alone
------------------------------------

Layout of run ``route-2`` (commit ce4f12a), sign-off 1.6d with ``-j 4``, 78 minutes. Verdict::

   SIGNOFF FAIL retimer (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The one failing item::

   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 2 in routing/violations.txt: _012082_ and
         inst:u_buffer.macro[0].u_sram.u_macro at 97.762 136.488 um, _012978_ and
         inst:u_buffer.macro[1].u_sram.u_macro at 109.786 136.488 um

These are the two faults that the router had left at the abutted buffer macros (``runs/routing.rst``); the gap
between the stacked pairs (commit 499cc54) removes them.

Figures (``report.json``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - ``func``
     - +25.0 ps
     - +34.9 ps
     - +178.6 ps
     - +23.9 ps
     - +229.5 ps
     - +11.6 ps
   * - ``bist``
     - +25.0 ps
     - +34.9 ps
     - +178.6 ps
     - +23.9 ps
     - +229.5 ps
     - +11.6 ps
   * - ``shift``
     - +897.5 ps
     - +34.9 ps
     - +1,239.1 ps
     - +23.9 ps
     - +1,433.5 ps
     - +11.6 ps

- Power at the workload: 69.9 mW (macros 39.8, sequential 16.6, combinational 7.2, clock 6.3, leakage 1.3).
- Static IR drop at the workload's power: worst 2.22% (15.51 mV, VSS) against 2.4%; the sign-off passed.
- DRC: 0 violations judged on 107 of 532 windows; 136,183 markers in the 14 rules that stock blocks break too.
  LVS: pass, with the macros as black boxes.
- 58,099 placed cells (the ten macros apart), cell area 8,904 um^2, utilization 41.1% of the core, 561 mm of
  wire, 689,963 vias.
- Bench: 37,686 cycles for 4,000 blocks at 4 lanes (``block_interval_ratio`` 1.047); coverage 98.8% of lines
  and of branches; mutants 100%, control mutants 85% (17 of 20).
- Notes of the run: the ``bist`` mode's multicycle paths (``constraints/bist.sdc`` lines 28 and 29) are not
  proved by the command and rest on the RTL assertions of the select's quiet interval; 88 of 37,464 compare
  points of the ``rtl`` check rest on 20,000 random cycles, not on a proof.

The project's checks then ran; the make of the floorplan check rebuilt the placed design from scripts that had
changed in the meantime, so those results are not of this layout and are not recorded. The IR map check, run
by hand on this run's ``ir/`` folder, gave at 1.25 times the workload's power::

   VDD: worst 15.07 mV (2.15% of 0.7 V) at the workload's power, 18.83 mV (2.99% of 0.63 V) at 1.25 times,
        within the limit
   VSS: worst 15.51 mV (2.22% of 0.7 V) at the workload's power, 19.39 mV (3.08% of 0.63 V) at 1.25 times,
        over the limit

The worst spot lies in the south leg just under the notch's south edge (186, 81 um), between bumps, where the
east lanes' and the crossbar's current flows sideways through the M8 and M9 mesh. The mesh then had one VDD and
VSS pair every 25 um; it now has one every 12.5 um (commit 5766492).

``signoff-2``: PASS
-------------------

Layout of run ``route-4`` (commit 5766492), ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``, sign-off
1.6d, 44 minutes, then the project's checks. Verdict::

   SIGNOFF PASS retimer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Excerpt of the console::

   PASS  routing      6 of 6 items passed, 1378 s
   PASS  slack        54 of 54 items passed, 1323 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 146 points of power.sources; VSS at the 70 points of
           power.sources
   PASS  drc          3 of 3 items passed, 2529 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 161850 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2635 s
   PASS  goals        1 of 1 items passed, 0 s

Figures (``report.json``; ``runs/signoff.csv`` holds the ones that the command records):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup TT
     - Hold TT
     - Setup FF
     - Hold FF
   * - ``func``
     - +24.9 ps
     - +31.4 ps
     - +235.8 ps
     - +22.3 ps
     - +292.5 ps
     - +14.0 ps
   * - ``bist``
     - +24.9 ps
     - +31.4 ps
     - +235.8 ps
     - +22.3 ps
     - +292.5 ps
     - +14.0 ps
   * - ``shift``
     - +1,342.5 ps
     - +31.4 ps
     - +1,545.7 ps
     - +22.3 ps
     - +1,660.5 ps
     - +14.0 ps

- Power at the workload: 69.5 mW (macros 39.8, sequential 16.6, combinational 6.8, clock 6.3, leakage 1.3),
  over the bench's steady window of 35.5 us.
- Static IR drop at the workload's power: worst 1.59% (11.12 mV, VSS) against 2.4% (2.22% in ``signoff-1``).
- Routing: 0 router faults. DRC: 0 in the judged rules. LVS: pass, with the macros as black boxes.
- 58,383 placed cells (the ten macros apart), cell area 8,936 um^2, utilization 41.2% of the core, 530 mm of
  wire, 672,064 vias; 50,982 cells and 12,081 registers after synthesis; 70 crossings.
- Bench: 37,686 cycles for 4,000 blocks at 4 lanes (``block_interval_ratio`` 1.047); coverage 98.8% of lines
  and of branches; mutants 30 of 30, control mutants 17 of 20. The three survivors: ``rtl/field_bank.sv:164``
  (``queue_count[l] == 2'd2`` stuck at 1), ``rtl/trajectory_buffer.sv:99`` (macro 2's ``we`` stuck at 1) and
  ``rtl/field_bank.sv:107`` (``grant_lane != '0`` stuck at 0 in the priority update).

The project's checks on the final layout and netlist, all passing::

   power sources: signoff/power_sources.toml equals a fresh generation from build/pnr/bumps.txt (8 VDD, 8 VSS
     bumps, 216 points)
   floorplan check passed
   core outputs sampled 1927 times, ring_out_valid 178 times, 0 unknown
   XPROP PASS
   SLVT share 4.21% of instances, within the 28% limit
   scan chains: 12081 registers, every scan register of the netlist in one chain
   chain 0 on clk: 1703 registers, inverting, 256 bits compared, 0 mismatches   (chains 1 to 5 alike)
   chain 6 on clk: 1704 registers, not inverting, 256 bits compared, 0 mismatches
   chain 7 on ring_clk: 159 registers, inverting, 256 bits compared, 0 mismatches
   SCAN SHIFT PASS
   BIST CHECK PASS: passed
   BIST CHECK PASS: failed on macro 9      (u_buffer.macro[3], bit 37 stuck at 0)
   BIST CHECK PASS: failed on macro 4      (bank[4], bit 37 stuck at 0)
   VDD: worst 6.92 mV (0.99% of 0.7 V) at the workload's power, 8.65 mV (1.37% of 0.63 V) at 1.25 times,
        within the limit
   VSS: worst 11.12 mV (1.59% of 0.7 V) at the workload's power, 13.89 mV (2.21% of 0.63 V) at 1.25 times,
        within the limit

The IR maps at 1.25 times the workload's power are ``doc/ir_vdd.png`` and ``doc/ir_vss.png`` (drawn by
``checks/ir_map.py`` from this run's ``ir/`` folder).

``signoff-3``: PASS from a clean checkout
-----------------------------------------

A fresh clone of commit b41d778 (no ``build/``), ``make signoff SIGNOFF_JOBS=8``: synthesis to GDS, the full
sign-off and the project's checks, 52 minutes in all. Verdict::

   SIGNOFF PASS retimer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` passed 22 of 22 items: every figure that ``signoff-2`` recorded in ``runs/signoff.csv`` came out the
same, so the layout rebuilds exactly from the committed files. (``lock`` did not apply in that clone, which sat
outside the folder that holds the locked limits; ``signoff-2`` compared them and passed.) The project's checks
all passed with the figures of ``signoff-2`` (IR at 1.25 times: VDD 1.37%, VSS 2.21% of 0.63 V).

``signoff-4``: FAIL after the register clock gating
---------------------------------------------------

Layout of run ``route-5`` (commit 898c3b2: every register group gated, scan chains kept together by clock
gate, macro gates beside their macros), ``make signoff SIGNOFF_JOBS=8``, 40 minutes. Verdict::

   SIGNOFF FAIL retimer (not signed off): 25 passed; failed: rtl, slack, clocks, record; not applicable:
   frozen, antenna, rebuilt, levels, faults

The failing items::

   ERROR rtl          0 of 1 items passed
         error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
   FAIL  slack        51 of 54 items passed
         fail hold/func/FF: -0.000153 ns (at least 0), scan_in[3] to lane[1].u_lane.slot_x[6][2]$_DFFE_PP_/SI
         (alike in shift and bist)
   FAIL  clocks       21 of 24 items passed
         fail slew/func/TT: 92.675 ps (at most 60), lane[1].u_lane.score1_partial[1][10]$_DFF_P_/CLK;
         10 of 12081 pins over (alike in shift and bist)
   FAIL  record       18 of 22 items passed
         fail cell_area_um2: 9299.2, recorded as 8936 (within 179)
         fail excepted_endpoints: 2704, recorded as 2700 (within 0.02)
         fail power_mw: 57.873, recorded as 69.535 (within 1.39)
         fail wire_length_um: 6.1404e+05, recorded as 5.3047e+05 (within 1.06e+04)

Causes and fixes:

- ``rtl``: each element of the lanes' per-slot, per-port and per-block arrays and of the banks' queue entries
  is now clocked by its own gate. The sign-off's reading of the RTL keeps an unpacked array written under
  several clocks as a memory that it cannot map (the list of the 48 arrays came from the same reading with
  ``select -list t:$mem_v2``). The arrays are now packed, which reads as plain registers; synthesis gives the
  same netlist and the bench the same 37,686 cycles (commit 59dc277).
- ``slack``: sign-off takes the ports' clock reference, the register nearest the mean arrival, with one corner
  loaded. At FF that reference arrived at 162 ps, while the flow's session, with both corners loaded, took
  184 ps, so the flow saw +21.2 ps on this path. Paths from input ports now get a delay cell in the ECO round
  while their hold slack in the flow is under 25 ps (commit 6f252ef).
- ``clocks``: the leaf net behind the gate of lane 1's scorer stage (port 1) drove ten registers spread over
  41 x 21 um with 166 um of wire, near the tightest spot of global routing (128.8, 84.4 um).
- ``record``: the figures moved with the gating (power 57.9 against 69.5 mW, more cells and wire); the next
  passing run records them again.
- The project's four-state check failed on the new credit-read assertions, whose pending bank is unknown until
  a slot's first lookup returns; they now hold only while the read is used (commit 59dc277). Every other own
  check passed: scan shift through all 8 chains, BIST passes and fails on macro 9 and macro 4, floorplan,
  power sources, SLVT, IR, the views check, and the gating count (200 gates, 10,374 of 12,081 flip-flops
  behind a gate).

Figures that passed: setup at SS +41.8 ps in every mode, power 57.9 mW at the workload, 51,943 cells after
synthesis, block interval ratio 1.047, DRC 0 in the judged rules, LVS pass, crossings, equivalence, gatesim,
coverage and mutants.

``signoff-5``: FAIL on slew alone
---------------------------------

Layout of run ``route-12`` (commit 2880877), ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``, 53
minutes (three DRC runs with other seeds beside it). Verdict::

   SIGNOFF FAIL retimer (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The failing item::

   FAIL  electrical   10 of 19 items passed
         fail slew/func/SS: 6 pins over; worst load_slew15127/A 0.4223 ns (at most 0.32),
         lane[2].u_lane.scored_chain[40]$_DFF_P_/D 0.4089 ns (at most 0.32)
         fail slew/func/TT: 3 pins over; worst load_slew15127/A 0.3566 ns (at most 0.32)
         fail slew/func/FF: 1 pins over; worst load_slew15127/A 0.3266 ns (at most 0.32)
         (alike in shift and bist)

It stands in ``signoff/pending``. The three items that failed in ``signoff-4`` pass: ``rtl`` (97 of 37,464
compare points on random cycles, the rest proved), ``slack`` (54 of 54) and ``clocks`` (worst register clock
slew 45.5 ps against 60 ps at TT). The run wrote its figures to ``runs/signoff.csv`` (``--record``); a release
run compares with them. Figures (``report.json``):

- Setup at SS +20.2 ps in ``func`` and ``bist``, +4,967.5 ps in ``shift``; at TT +244.6 ps and at FF +291.4 ps.
  Hold +38.1 ps at SS, +21.7 ps at TT, +14.7 ps at FF, in every mode.
- Power at the workload 58.3 mW (macros 39.8, sequential 6.9, combinational 7.5, clock 4.1, leakage 1.4).
- Static IR drop at the workload: VDD 0.85% (5.94 mV), VSS 1.41% (9.88 mV) against 2.4%.
- 62,777 placed cells, cell area 9,357 um^2, 644 mm of wire, 760,578 vias, 0 router faults, DRC 0 in the
  judged rules (107 of 532 windows), LVS pass; 51,943 cells and 12,081 registers after synthesis.
- Bench 37,686 cycles (``block_interval_ratio`` 1.047); coverage 98.8% of lines and 97.7% of branches;
  mutants 29 of 30 and 18 of 20.

The project's checks on the final layout and netlist, all passing: power sources equal a fresh generation,
floorplan (start utilization 53.42%), four-state reset (0 unknown), SLVT 9.57%, scan shift through all 8 chains
(0 mismatches), BIST passes and fails on macro 9 and macro 4, IR at 1.25 times VDD 1.18% and VSS 1.96% of
0.63 V, the views check, and the gating count (200 gates, 10,374 of 12,081 flip-flops).

``signoff-6``: FAIL on one register's clock slew
-----------------------------------------------

Layout of run ``route-13`` (commit 2aa972f, lane areas and the routed repair), ``make signoff
SIGNOFF_ARGS=--record SIGNOFF_JOBS=8``, 40 minutes (two DRC runs with other seeds beside it). Verdict::

   SIGNOFF FAIL retimer (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The failing item::

   FAIL  clocks       21 of 24 items passed
         fail slew/func/TT: 64.625 ps (at most 60), u_sync.u_core_reset_sync.stage[0]$_DFF_P_/CLK;
         1 of 12081 pins over
         (alike in shift and bist)

``electrical`` now passes all 19 items: no pin is over a slew or capacitance limit in any mode or corner. The
one register over the clock slew limit is the first stage of the core reset's synchronizer, clocked by
``clkbuf_leaf_7_ring_clk``, a BUFx4 that legalizing left 51.9 um from its one load (``route-14`` in
``closure.rst``). Figures (``report.json``): setup at SS +24.3 ps in ``func`` and ``bist``, +1,280.7 ps in
``shift``; hold +36.1 (SS), +24.5 (TT), +13.7 ps (FF); power 59.0 mW; IR drop 1.50% (10.5 mV, VSS); 63,170
placed cells, 676 mm of wire, 767,302 vias; DRC 0 in 107 windows; mutants 29 of 30 and 18 of 20. The project's
own checks all passed. Its record in ``runs/signoff.csv`` was replaced by that of the next full run.

``signoff-7``: PASS
-------------------

Layout of run ``route-15`` (commit 55ce9d8: lane areas, the routed repair and the leaf-buffer resizing in the
ECO stage), ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in the working checkout, 41 minutes (two DRC
runs with other seeds beside it). Verdict::

   SIGNOFF PASS retimer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv`` (commit b8609d5). Figures (``report.json``):

- Setup at SS +24.2 ps in ``func`` and ``bist``, +1,280.7 ps in ``shift``; at TT +201.9 ps and at FF +254.2
  ps. Hold +36.1 ps at SS, +24.5 ps at TT, +13.7 ps at FF, in every mode.
- Electrical: no pin over a slew, capacitance or fanout limit in any mode or corner. Register clock slew
  46.5 ps at TT (limit 60 ps).
- Power at the workload 59.0 mW (macros 39.8, sequential 6.9, combinational 8.0, clock 4.4, leakage 1.4).
- Static IR drop at the workload: VDD 0.85% (5.95 mV), VSS 1.50% (10.50 mV) against 2.4%.
- 63,170 placed cells, cell area 9,422 um^2, 676 mm of wire, 767,289 vias, 0 router faults, DRC 0 in the
  judged rules (107 of 532 windows), LVS pass; 51,943 cells and 12,081 registers after synthesis.
- ``rtl``: 44 of 37,464 compare points rest on 20,000 random cycles, the rest proved.
- Bench 37,686 cycles (``block_interval_ratio`` 1.047); coverage 98.8% of lines and 97.7% of branches;
  mutants 29 of 30 and 18 of 20 (the same three survivors as ``signoff-5``).

The project's checks on the final layout and netlist, all passing: power sources equal a fresh generation
(216 points), floorplan (start utilization 53.42%), four-state reset (0 unknown in 1,927 and 178 samples), SLVT
12.65%, scan shift through all 8 chains (0 mismatches), BIST passes and fails on macro 9 and macro 4, IR at
1.25 times VDD 1.18% and VSS 2.08% of 0.63 V, the views check (242 pins; 153 setup, 151 hold and 85
clock-to-output arcs), and the gating count (200 gates, 10,374 of 12,081 flip-flops).

``signoff-8``: PASS from a fresh clone
--------------------------------------

A fresh clone of commit b8609d5 (which holds the figures of ``signoff-7`` in ``runs/signoff.csv``), with an
empty ``build/`` and an empty HOME, ran ``make signoff SIGNOFF_JOBS=8`` from synthesis to the own checks in 62
minutes (three DRC runs with other seeds beside it). Verdict::

   SIGNOFF PASS retimer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run's figures with ``runs/signoff.csv`` and passed all 22 items: there is
no difference between this run and ``signoff-7`` (setup +24.247 ps, hold +13.651 ps, 59.021 mW, 676 mm
of wire, 9,422.3 um^2 of cells, 51,943 cells after synthesis). The ``final.def`` it built is byte for byte the
working checkout's, and every own check passed with the same figures. ``lock`` is not applicable in the
clone, which holds no locked copy of the limits to compare with; in the working checkout it passes.

``release-1``: PASS at the release bars
---------------------------------------

After ``signoff-8``, ``make release SIGNOFF_JOBS=8`` (``signoff run --release``, then the project's checks) in
the working checkout at commit e3133ac, which has the flow and RTL of 55ce9d8 and the record of ``signoff-7``,
43 minutes. Verdict::

   SIGNOFF PASS retimer: 29 passed

At the release bars nothing may stand open, and the ``record`` check compared the run's figures with
``runs/signoff.csv``: 22 of 22 equal, no difference from ``signoff-7``. Every own check passed. The machine that
ran it was replaced before its output folder was kept; the verdict and the record check above were read off the
run at its end.

``release-2``: PASS at the release bars on a rebuilt layout
-----------------------------------------------------------

The machine was replaced after ``release-1``, and ``build/`` started empty. ``make gds picture views`` rebuilt
the layout from the checkout at e3133ac (12 minutes; its ``final.png`` equals ``doc/layout.png`` byte for byte),
then ``make release SIGNOFF_JOBS=8`` ran in 53 minutes, with the DRC runs of seeds 2 to 5 beside it
(``drc_windows.rst``). Verdict::

   SIGNOFF PASS retimer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed, and the ``record`` check found all 22 recorded figures equal to those of ``signoff-7``. The
``rtl`` check proved all but 92 of the 37,464 compare points and ran the rest through 20,000 random cycles,
where ``signoff-7`` left 44 to simulation on the same netlist; the count is not among the recorded figures.
The DRC judged the same 107 windows as ``signoff-7`` with no violation, beside 161,755 markers in 14 rules
that are not judged. Every own check passed with the figures of ``signoff-7``: 216 feed points equal to a
fresh generation, start utilization 53.42%, 0 unknown in 1,927 and 178 samples, SLVT 12.65%, 8 chains with 0
mismatches, BIST passing and failing on macro 9 and macro 4, IR at 1.25 times VDD 1.18% and VSS 2.08% of
0.63 V, the views check passing (242 pins; 153 setup, 151 hold and 85 clock-to-output arcs), 200 gates over
10,374 of 12,081 flip-flops.

The checks of ``release-2`` as the sign-off command printed them (its notes left out)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 78 s
   PASS  design       14 of 14 items passed, 85 s
   PASS  size         2 of 2 items passed, 96 s
   PASS  structure    6 of 6 items passed, 116 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 589 s
   PASS  lvs          7 of 7 items passed, 607 s
   PASS  macros       11 of 11 items passed, 1006 s
   PASS  electrical   19 of 19 items passed, 1137 s
   PASS  parasitics   3 of 3 items passed, 1142 s
   PASS  slack        54 of 54 items passed, 1154 s
   PASS  corners      14 of 14 items passed, 1159 s
   PASS  crossings    9 of 9 items passed, 1381 s
   PASS  bench        16 of 16 items passed, 1403 s
   PASS  coverage     3 of 3 items passed, 1431 s
   PASS  rtl          7 of 7 items passed, 1763 s
   PASS  routing      6 of 6 items passed, 2068 s
   PASS  power        4 of 4 items passed, 2715 s
   PASS  gatesim      24 of 24 items passed, 2800 s
   PASS  exceptions   3 of 3 items passed, 2900 s
   PASS  constrained  26 of 26 items passed, 2902 s
   PASS  clocks       24 of 24 items passed, 2903 s
   PASS  sdc          30 of 30 items passed, 2904 s
   PASS  ir           2 of 2 items passed, 2959 s
   PASS  drc          3 of 3 items passed, 3125 s
   PASS  mutants      2 of 2 items passed, 3166 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS retimer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff-9``: PASS on the release 1.1 layout
---------------------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in the working checkout at commit 9b5baa4 (flow of release
1.1: hold mended on the routed wires alone, lane boxes released before the tree, leaves of 28 sinks), after
``make gds picture views placement-picture`` had built the layout ``route-16`` (its placement byte for byte that
of ``route-15``), with the DRC runs of seeds 2 and 3 beside it (``drc_windows.rst``), 60 minutes. It wrote
``runs/signoff.csv``. Verdict::

   SIGNOFF PASS retimer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures against ``signoff-7``: setup at SS +41.96 ps in ``func`` and ``bist`` (+24.25), ``shift`` +1,240.7 ps;
setup at TT +222.2 ps, at FF +263.4 ps; hold +28.1 ps at SS, +19.2 ps at TT, +10.13 ps at FF (+13.65) in every
mode; no pin over a slew, capacitance or fanout limit; register clock slew 34.9 ps at TT (46.5); power at the
workload 58.12 mW (59.02), of which macros 39.77, sequential 6.95, combinational 7.48 and clock tree 3.92 mW,
leakage 1.38 mW; IR at the workload VDD 0.80%, VSS 1.36% (9.54 mV); 59,424 placed cells (63,170); 644 mm of
wire (676); cell area 9,121.7 um^2 (9,422.3). The ``rtl`` check proved the next states of 11,995 of 12,091
registers and ran the rest through 64 random runs of 20,000 cycles without a difference. The DRC judged its 107
windows with no violation (160,632 markers in the rules that are not judged). Every own check passed: 216 feed
points equal to a fresh generation, start utilization 53.42%, 0 unknown in 1,927 and 178 samples, SLVT 9.54%, 8
chains with 0 mismatches, BIST passing and failing on macro 9 and macro 4, IR at 1.25 times VDD 1.11% and VSS
1.89% of 0.63 V, the views check passing (242 pins; 153 setup, 151 hold and 85 clock-to-output arcs; clock tree
paths of ``clk`` 243.0 to 303.2 ps in the SS view, 153.4 to 192.1 ps in the FF view), 200 gates over 10,374 of
12,081 flip-flops.

The checks as the sign-off command printed them (its notes left out)::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 88 s
   PASS  design       14 of 14 items passed, 100 s
   PASS  size         2 of 2 items passed, 108 s
   PASS  structure    6 of 6 items passed, 121 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 682 s
   PASS  lvs          7 of 7 items passed, 774 s
   PASS  crossings    9 of 9 items passed, 866 s
   PASS  bench        16 of 16 items passed, 1103 s
   PASS  coverage     3 of 3 items passed, 1108 s
   PASS  rtl          7 of 7 items passed, 1326 s
   PASS  electrical   19 of 19 items passed, 1449 s
   PASS  parasitics   3 of 3 items passed, 1457 s
   PASS  slack        54 of 54 items passed, 1468 s
   PASS  corners      14 of 14 items passed, 1470 s
   PASS  power        4 of 4 items passed, 1903 s
   PASS  macros       11 of 11 items passed, 2329 s
   PASS  ir           2 of 2 items passed, 2737 s
   PASS  gatesim      24 of 24 items passed, 2891 s
   PASS  exceptions   3 of 3 items passed, 2966 s
   PASS  constrained  26 of 26 items passed, 2968 s
   PASS  clocks       24 of 24 items passed, 2968 s
   PASS  sdc          30 of 30 items passed, 2969 s
   PASS  routing      6 of 6 items passed, 2987 s
   PASS  drc          3 of 3 items passed, 3474 s
   PASS  mutants      2 of 2 items passed, 3516 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS retimer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff-10``: PASS from a fresh clone of release 1.1
------------------------------------------------------

``make signoff SIGNOFF_JOBS=8 THREADS=8`` in a fresh clone of commit 07769d0 (the flow of 9b5baa4 and the record
of ``signoff-9``), with an empty ``build/`` and an empty HOME, 68 minutes from synthesis, with the DRC runs of
seeds 4 to 7 beside it. Its ``final.def`` is byte for byte that of the working checkout (``route-16``).
Verdict::

   SIGNOFF PASS retimer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``record`` check compared the run's figures with ``runs/signoff.csv`` and passed all 22 items: no
difference from ``signoff-9`` (setup +41.96 ps, hold +10.126 ps, 58.119 mW, 644 mm of wire, 9,121.7 um^2 of
cells). Every own check passed with the figures of ``signoff-9``. ``lock`` is not applicable in the clone, which
holds no locked copy of the limits to compare with; in the working checkout it passes.

``release-3``: PASS at the release bars on the release 1.1 layout
-----------------------------------------------------------------

``make release SIGNOFF_JOBS=8`` (``signoff run --release``, then the project's checks) in the working checkout
at commit 70940c5 (the flow of 9b5baa4 and the record of ``signoff-9``) on the layout ``route-16``, 50 minutes,
with the DRC runs of seeds 8 and 9 and a CI run beside it. ``signoff/pending`` held the project's own two rows
for the missed recovery targets, which are no sign-off items. Verdict::

   SIGNOFF PASS retimer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed, and the ``record`` check found all 22 recorded figures equal to those of ``signoff-9``. The
``rtl`` check again proved the next states of 11,995 of 12,091 registers and ran the rest through random cycles
without a difference. Every own check passed with the figures of ``signoff-9`` (SLVT 9.54%, IR at 1.25 times
VDD 1.11% and VSS 1.89% of 0.63 V, the views check passing with the same clock tree paths, 8 chains with 0
mismatches, BIST passing and failing on macro 9 and macro 4), and ``make bump-currents`` on its folder gave 83.03
mA a rail, as in the Integration document.

The checks as the sign-off command printed them (its notes left out)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 76 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 103 s
   PASS  structure    6 of 6 items passed, 116 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 534 s
   PASS  lvs          7 of 7 items passed, 676 s
   PASS  crossings    9 of 9 items passed, 874 s
   PASS  bench        16 of 16 items passed, 1166 s
   PASS  coverage     3 of 3 items passed, 1481 s
   PASS  macros       11 of 11 items passed, 1488 s
   PASS  electrical   19 of 19 items passed, 1535 s
   PASS  parasitics   3 of 3 items passed, 1535 s
   PASS  slack        54 of 54 items passed, 1545 s
   PASS  corners      14 of 14 items passed, 1547 s
   PASS  rtl          7 of 7 items passed, 1706 s
   PASS  routing      6 of 6 items passed, 2080 s
   PASS  gatesim      24 of 24 items passed, 2470 s
   PASS  power        4 of 4 items passed, 2568 s
   PASS  ir           2 of 2 items passed, 2782 s
   PASS  exceptions   3 of 3 items passed, 2886 s
   PASS  constrained  26 of 26 items passed, 2887 s
   PASS  clocks       24 of 24 items passed, 2887 s
   PASS  sdc          30 of 30 items passed, 2888 s
   PASS  drc          3 of 3 items passed, 2910 s
   PASS  mutants      2 of 2 items passed, 2965 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS retimer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``so-part-1`` and ``signoff-11``: PASS on the release 1.2 layout
---------------------------------------------------------------

``signoff run signoff/retimer.toml --only logic,timing,layout -j 6`` (``so-part-1``) ran first on the layout
``eco-4``, the functional ECO of release 1.2 on ``route-16`` (``eco.rst``), and passed all 20 of its checks,
``frozen`` and ``equiv`` among them. ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in the working
checkout at commit c34a422 (``signoff-11``) then ran on the same layout, with the DRC runs of seeds 2 and 3
beside it (``drc_windows.rst``), 55 minutes. It wrote ``runs/signoff.csv``. Verdict::

   SIGNOFF PASS retimer: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed its five items (pins, pin order, outline and placement with no change, and both names under
``except`` used) and counted 683 cells added, 2 removed, none resized or moved, and 387 nets routed again. The
ECO stage counts 691 added (``reports/eco_patch.txt``: 8 registers, 16 tie cells, 55 gates and 612 spare
cells); where the sign-off's count of 8 fewer comes from was not traced.
Figures against ``signoff-9``: setup at SS +41.84 ps in ``func`` and ``bist`` (+41.96), ``shift`` +1,236.7 ps;
setup at TT +222.2 ps, at FF +263.2 ps; hold +28.2 ps at SS, +19.2 ps at TT and +10.11 ps at FF (+10.13) in every
mode, on the same scan link in lane 3; no pin over a slew, capacitance or fanout limit; register clock slew 34.9
ps at TT; power at the workload 58.12 mW (58.12), of which macros 39.77, sequential 6.95, combinational 7.49 and
clock tree 3.92 mW, leakage 1.38 mW; IR at the workload VDD 0.80%, VSS 1.36% (9.54 mV); 60,113 placed cells
(59,424), of which 612 spare cells; 645.0 mm of wire (644.1); cell area 9,209.3 um^2 (9,121.7). The ``rtl`` check
proved all but 99 of 37,488 compare points and ran those through 64 random runs of 20,000 cycles without a
difference (40 in ``so-part-1`` on the same netlist). The DRC judged its 107 windows with no violation (160,958
markers in the rules that are not judged). The bench's twelve runs passed, coverage and the mutants met their
bars with the three survivors of release 1.1. Every own check passed: 216 feed points equal to a fresh generation,
the floorplan check on the start's placement (53.42%), 0 unknown in 1,927 and 178 samples, SLVT 9.44%, 8 chains
of 12,089 registers with 0 mismatches and 102 tied spare registers apart, BIST passing and failing on macro 9 and
macro 4, IR at 1.25 times VDD 1.11% and VSS 1.89% of 0.63 V, the views check passing (242 pins; 153 setup, 151
hold and 85 clock-to-output arcs; clock tree paths of ``clk`` 239.7 to 298.8 ps in the SS view, 151.7 to 190.1
ps in the FF view), 200 gates over 10,382 of 12,191 flip-flops (the 102 spare flip-flops among the ungated),
and every row site within 32.9 um of a spare cell.

During the run, other make calls with four threads ran stages again, since the stages' stamps hold the thread
count: a check target (``make clock-gating``) reran synthesis, the ECO stage and the finishing stage in its
first minutes (23:25 to 23:29), a placement of the new RTL from scratch reran synthesis, and the sign-off's own
check targets, with eight threads, reran synthesis once more. Each wrote the same files: the netlist of
synthesis is byte for byte the one that the ECO took (the ECO target's stamp, which hashes it, is unchanged),
and ``final.def`` and ``final.gds`` have the hashes that ``report.json`` records as the run's inputs
(``cd5077f4...`` and ``28af8b73...``). The netlist ``final.v`` was rewritten from the same database and was not
hashed before.

The checks as the sign-off command printed them (its notes left out)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 78 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  size         2 of 2 items passed, 97 s
   PASS  grid         7 of 7 items passed, 97 s
   PASS  structure    6 of 6 items passed, 108 s
   PASS  frozen       5 of 5 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 421 s
   PASS  crossings    9 of 9 items passed, 638 s
   PASS  lvs          7 of 7 items passed, 700 s
   PASS  electrical   19 of 19 items passed, 956 s
   PASS  parasitics   3 of 3 items passed, 959 s
   PASS  slack        54 of 54 items passed, 970 s
   PASS  corners      14 of 14 items passed, 970 s
   PASS  bench        16 of 16 items passed, 1186 s
   PASS  macros       11 of 11 items passed, 1339 s
   PASS  coverage     3 of 3 items passed, 1378 s
   PASS  rtl          7 of 7 items passed, 1539 s
   PASS  power        4 of 4 items passed, 1689 s
   PASS  routing      6 of 6 items passed, 1902 s
   PASS  ir           2 of 2 items passed, 2199 s
   PASS  exceptions   3 of 3 items passed, 2379 s
   PASS  constrained  26 of 26 items passed, 2379 s
   PASS  clocks       24 of 24 items passed, 2379 s
   PASS  sdc          30 of 30 items passed, 2380 s
   PASS  gatesim      24 of 24 items passed, 2469 s
   PASS  drc          3 of 3 items passed, 2814 s
   PASS  mutants      2 of 2 items passed, 2853 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS retimer: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff-12``: PASS from a fresh clone of release 1.2
------------------------------------------------------

``make signoff SIGNOFF_JOBS=8 THREADS=8`` in a fresh clone of commit c169cb1 (the flow of c34a422 and the record
of ``signoff-11``) beside the working checkout, so that the locked limits are there to compare with, with an
empty ``build/`` and an empty HOME, 64 minutes: 13 minutes to build the release 1.1 layout from 34ea0bd (its
DEF matched the hash of ``route-16``), synthesize the new RTL, run the ECO stage, finish and write the GDS and
views, and 51 minutes of sign-off and own checks, with the DRC runs of seeds 4 to 7 beside it. Its
``final.def`` is byte for byte that of ``eco-4`` in the working checkout (``cd5077f4...``). Verdict::

   SIGNOFF PASS retimer: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` passed, and ``record`` compared the run's figures with ``runs/signoff.csv`` and passed all 22 items: no
difference from ``signoff-11``. ``rtl`` rested 40 of 37,488 compare points on random runs. Every own check
passed with the figures of ``signoff-11``.

The checks as the sign-off command printed them (its notes left out)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 71 s
   PASS  size         2 of 2 items passed, 86 s
   PASS  grid         7 of 7 items passed, 94 s
   PASS  structure    6 of 6 items passed, 104 s
   PASS  design       14 of 14 items passed, 134 s
   PASS  equiv        6 of 6 items passed, 396 s
   PASS  frozen       5 of 5 items passed, 444 s
   PASS  crossings    9 of 9 items passed, 579 s
   PASS  lvs          7 of 7 items passed, 671 s
   PASS  bench        16 of 16 items passed, 1032 s
   PASS  macros       11 of 11 items passed, 1113 s
   PASS  parasitics   3 of 3 items passed, 1151 s
   PASS  electrical   19 of 19 items passed, 1151 s
   PASS  slack        54 of 54 items passed, 1157 s
   PASS  corners      14 of 14 items passed, 1157 s
   PASS  coverage     3 of 3 items passed, 1504 s
   PASS  routing      6 of 6 items passed, 1614 s
   PASS  power        4 of 4 items passed, 1622 s
   PASS  ir           2 of 2 items passed, 2031 s
   PASS  rtl          7 of 7 items passed, 2196 s
   PASS  gatesim      24 of 24 items passed, 2306 s
   PASS  exceptions   3 of 3 items passed, 2858 s
   PASS  constrained  26 of 26 items passed, 2859 s
   PASS  clocks       24 of 24 items passed, 2860 s
   PASS  sdc          30 of 30 items passed, 2860 s
   PASS  drc          3 of 3 items passed, 2886 s
   PASS  mutants      2 of 2 items passed, 2896 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS retimer: 30 passed; not applicable: antenna, rebuilt, levels, faults

``release-4``: PASS at the release bars on the release 1.2 layout
-----------------------------------------------------------------

``make release SIGNOFF_JOBS=8 THREADS=8`` (``signoff run --release``, then the project's checks) in the working
checkout at commit 6d2766f (the flow of c34a422, a comment of the ECO stage aside, and the record of
``signoff-11``) on the layout ``eco-4``, 50 minutes, with the DRC runs of seeds 8 and 9 and a CI run beside it.
The ECO stage ran again for its changed comment and wrote the same database, so nothing after it was redone.
``signoff/pending`` held the project's own two rows for the missed recovery targets of release 1.1, which are no
sign-off items. Verdict::

   SIGNOFF PASS retimer: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed all 22 items, with no difference from ``signoff-11``, and every own check passed with the
figures of ``signoff-11``.

The checks as the sign-off command printed them (its notes left out)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 83 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  structure    6 of 6 items passed, 125 s
   PASS  frozen       5 of 5 items passed, 365 s
   PASS  equiv        6 of 6 items passed, 365 s
   PASS  lvs          7 of 7 items passed, 571 s
   PASS  crossings    9 of 9 items passed, 634 s
   PASS  macros       11 of 11 items passed, 1020 s
   PASS  bench        16 of 16 items passed, 1039 s
   PASS  coverage     3 of 3 items passed, 1234 s
   PASS  parasitics   3 of 3 items passed, 1279 s
   PASS  electrical   19 of 19 items passed, 1279 s
   PASS  slack        54 of 54 items passed, 1288 s
   PASS  corners      14 of 14 items passed, 1289 s
   PASS  rtl          7 of 7 items passed, 1475 s
   PASS  routing      6 of 6 items passed, 1759 s
   PASS  power        4 of 4 items passed, 1986 s
   PASS  gatesim      24 of 24 items passed, 2269 s
   PASS  ir           2 of 2 items passed, 2331 s
   PASS  constrained  26 of 26 items passed, 2460 s
   PASS  exceptions   3 of 3 items passed, 2460 s
   PASS  clocks       24 of 24 items passed, 2461 s
   PASS  sdc          30 of 30 items passed, 2462 s
   PASS  drc          3 of 3 items passed, 2726 s
   PASS  mutants      2 of 2 items passed, 2791 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS retimer: 30 passed; not applicable: antenna, rebuilt, levels, faults


signoff-13
----------

The first sign-off of the three configurations, release 1.1 (``signoff/retimer.toml``), release 1.2
(``signoff/retimer-1.2.toml``) and release 1.3 (``signoff/retimer-1.3.toml``), in the working checkout at
commit f544e2d, with ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4``: the three runs side by side, 94
minutes, with the DRC runs of seeds 2 and 3 of release 1.3 beside them. The layouts were ``start-2`` (``route-16``
by hash), ``eco-5`` (``eco-4`` by hash) and ``eco13-1``. Verdicts::

   SIGNOFF PASS retimer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS retimer-1.2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN retimer-1.3 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The open goals of release 1.3 are the two ``tool:`` rows of ``signoff/pending``::

   cells_added fail 1 (at most 0)
   cells_removed fail 1 (at most 0)
   cells_resized pass 0 (at most 0)
   cells_moved pass 0 (at most 0)

``frozen`` itself passed with ``base_layers``, pins, pin order, outline and the layers M8, V8 and M9 unchanged.
Its netlist writes revision bit 0's high tie cell, open in release 1.2, with a connection and its low tie cell
with an empty pin list, and counts the first as added and the second as removed. The same count explains the
difference of release 1.2 (683 added against the stage's 691): the eight revision tie cells with an open
output are left out of it. ``make metal-change`` (every cell, place, fill cell and supply wire of release 1.2
unchanged, 6 nets rewired on M1 to M6) and the stage's own count stand in.

The record was written for each configuration (20 figures each in ``runs/signoff.csv``). Release 1.1's figures
equal those of ``signoff-9`` (setup SS +41.96 ps, hold FF +10.13 ps, 58.12 mW), and release 1.2's those of
``signoff-11``. Release 1.3's equal release 1.2's but for the synthesis of its copy (51,441 cells against
51,623) and the wire, 645,066 um against 645,010.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - setup at SS (ps)
     - +41.96
     - +41.84
     - +41.84
   * - hold at FF (ps)
     - +10.13
     - +10.11
     - +10.11
   * - power (mW)
     - 58.12
     - 58.12
     - 58.12
   * - cells after synthesis
     - 51,943
     - 51,623
     - 51,441
   * - cell area (um^2)
     - 9,121.7
     - 9,209.3
     - 9,209.3
   * - wire (mm)
     - 644.1
     - 645.0
     - 645.1
   * - ``rtl`` points on random cycles
     - 96 of 37,464
     - 99 of 37,488
     - 97 of 37,488

The project's own checks failed at first. After the release 1.1 checks passed, the checks of release 1.2 were
made with the ECO's variables, in which the release 1.1 placement stages took the ECO's synthesis as their
netlist. ``check-floorplan`` of release 1.2, whose input is the release 1.1 placement, placed the 1.2 netlist
again in ``build/pnr``, the next checks' rebuild of the ECO target failed on its scan chains (12,089 registers
against 12,081), and ``check-slvt``, ``check-scan``, ``check-bist``, ``clock-gating`` and ``spare-reach`` of
release 1.2 failed. Release 1.3's floorplan check placed the 1.3 netlist there again. The sign-off runs had
ended before, so their verdicts stand. The fix keeps the release 1.1 stages on the tree's own synthesis
(``BASE_SYNTH_DIR``) in every call. ``make layout`` then placed the tree's netlist again in 31 seconds, the clock
tree stage's stamp did not change (the placement equal to ``route-16``'s) and the final DEF matched its hash.
``make own-checks`` for releases 1.2 and 1.3 (run ``own-checks-1``, 4 minutes, nothing rebuilt) passed every
check, ``metal-change`` of release 1.3 included.

release-5
---------

``make release`` (the sign-off at its release bars, where nothing may be open, and the project's own checks) in a
fresh clone at ``/work/fresh13``, with an empty ``build/`` and an empty HOME. The clone was made at f544e2d and
``make layouts`` built the three layouts there in 16 minutes: the final DEFs of release 1.1, 1.2 and 1.3 matched
``route-16``, ``eco-4`` and ``eco13-1`` byte for byte (``flow/start_layout.sha256``, ``flow/layout_1.2.sha256``,
and the hash that ec5f4bb then committed as ``flow/layout_1.3.sha256``). The clone was then moved forward to
ec5f4bb, which adds the record of ``signoff-13``, the fix of the own checks' variables and that hash and changes no
stage's input, and ``make release SIGNOFF_JOBS=5`` ran there (65 minutes, the DRC runs of seeds 6 and 7 beside
it). It serves as the fresh clone's sign-off and as the release run.

Releases 1.1 and 1.2 passed at the release bars, with the record unchanged::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS retimer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS retimer-1.2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run of release 1.3 was killed by the kernel's out-of-memory killer 171 seconds in, after ``design``, with no
verdict (``Out of memory: Killed process 32200 (python3) ... anon-rss:6781956kB``). The three sign-off runs, two
DRC runs and an early sign-off of the working checkout (``make early``, started beside them) had filled the 47 GB.
Its own ``check-ir`` then failed for want of the IR run, and every other own check of the three releases
passed, ``spare-reach`` and ``metal-change`` included. Release 1.3's sign-off was then run alone in the clone,
``signoff run signoff/retimer-1.3.toml -j 10 --release`` and ``make own-checks OWN_CHECK_NAMES=retimer-1.3``
(run ``release-5b``)::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL retimer-1.3 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

It took 35 minutes. At the release bars an open row is a failure, so the two ``tool:`` rows of the goals
(``cells_added`` and ``cells_removed``, 1 each) fail it, and nothing else failed. The own checks of release 1.3
passed in 3 minutes, ``check-ir``, ``spare-reach`` and ``metal-change`` included. The record of every
configuration was unchanged (22 of 22 items each), and so release 1.3 cannot pass ``make release`` while the
sign-off counts its tie cells so.
