# Retimer

The retimer is the motion-trajectory stage of an 8K frame-rate converter, one flat ASAP7 block (`retimer`) at
1.06 GHz. It takes 8x8-block motion vectors for three fields over a 128-bit AXI4-Stream and follows 12 candidate
trajectories per output block through the past, current and next fields in four trajectory lanes. It labels the
surviving trajectory of each block foreground or background and sends 64-bit results in raster order over a 64-bit
AXI4-Stream. Six 256x128 SRAM banks hold an eight-row band of each field, four 256x64 macros hold the survivors of
two block rows, and an 8-bit register ring carries configuration, status, the revision code and the memory BIST.

![Layout](doc/layout.png)

The picture, drawn by `flow/picture.tcl` from `build/eco-1.3/final.def`, is the routed layout of release 1.3 (run
`eco13-1`): the release 1.1 layout `route-16` with the functional patch and 612 spare cells of release 1.2 and
the metal change of release 1.3. The field banks stand in the south tier, the trajectory-buffer macros in the
north-west, and the notch in the north-east holds the neighbouring interpolator. `doc/placement.png` (`make
placement-picture`) shows the cells coloured by unit, the spare cells and the pins.

Release 1.3, the current release, is a metal-only ECO on the release 1.2 layout: with `ignore_past_flags` set,
the past field's occlusion flags leave the foreground veto only in frames whose `PHASE` is 32 or more, and
`REVISION` reads 0x13. **Release 1.3 is not signed off**: its sign-off (`signoff-13`) passes 28 checks and ends in
SIGNOFF OPEN on two goals that the sign-off miscounts (see Open). Releases 1.1 and 1.2, built again in the tree's
new form, give SIGNOFF PASS in the same run. The Releases document gives every release.

## Targets and results

Figures from `signoff-13` (commit f544e2d) unless the row names another run. Figures through the SRAM macros
are estimates, since they rest on typical-only Liberty and the Specification's power estimates.

| Target | Limit | Release 1.3 measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, goals open on two `tool:` rows | `signoff-13` |
| Setup at SS, routed, every mode | no negative slack at 0.943 ns | `func` and `bist` +41.8 ps, `shift` +1,236.7 ps | `signoff-13` |
| Setup at TT and FF | no negative slack | +222.2 ps at TT, +263.2 ps at FF | `signoff-13` |
| Hold, every mode | no negative slack | +28.2 ps at SS, +19.2 ps at TT, +10.1 ps at FF | `signoff-13` |
| Slew, capacitance, fanout | Liberty limits | no pin over a limit | `signoff-13` |
| Register clock slew | at most 60 ps at TT | 34.9 ps | `signoff-13` |
| Block interval ratio (cycles x lanes / 36 x blocks) | at most 1.25 | 1.047 | bench of `signoff-13` |
| Lanes | 3 to 6, nearest 50,000 placed instances | 4 | `runs/trial_synthesis.rst`, `runs/lookup_model.rst` |
| Cells after synthesis | at most 100,000 | 51,441 (12,089 registers) | `signoff-13` |
| Placed instances | about 50,000 | 60,113 (612 spare cells among them) | `signoff-13` |
| Cells against release 1.2 | none added, removed, resized or moved | 0 resized or moved, 1 added and 1 removed by the sign-off's count (the two tie cells of revision bit 0, `tool:` rows), 0 of each by the stage and `make metal-change`, 6 nets routed again | `frozen` of `signoff-13` |
| Spare cells | about 1% of the placed cells, within about 40 um of every row site | 612 (1.0%), one of them used, every row site within 32.9 um | `signoff-13` |
| Hold cells | none set | 399 named `hold*` and 436 delay cells on paths from input ports, as in release 1.1 | `eco13-1` |
| Clock gating | full | 200 gates, 10,382 of 12,089 functional flip-flops (85.9%) | `signoff-13` |
| Utilization over the L at the start of placement | 53%, within half a point | 53.42%, kept from release 1.1 | `route-16` |
| Outline | 3:2 rectangle less its north-east quarter, die at most 49,685 um^2 | die 273.024 x 181.980 um (49,685 um^2), unchanged (`frozen`) | goals of `signoff-13` |
| SLVT share of instances | at most 28% | 9.44% | `signoff-13` |
| Static IR drop at the workload's power, worst rail | 2.4% | 1.36% on VSS (9.54 mV), 0.80% on VDD | `signoff-13` |
| Static IR drop at 1.25 times that power, per rail | 3% of the slow corner's 0.63 V | VDD 1.11%, VSS 1.89% | `signoff-13` |
| Power at the workload | none in the Specification, 57.0 mW as the release 1.1 target | 58.1 mW, an estimate | `signoff-13` |
| Routing, DRC, LVS | clean | 0 router faults, DRC 0 in the judged rules, LVS passes, DRC windows 275 of 532 | `signoff-13` |
| Bench coverage | 90% of lines and branches | 98.8% of lines, 97.7% of branches | `signoff-13` |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 18 of 20 | `signoff-13` |

Release 1.1 added two bars, setup at SS of at least +20 ps in `func` and `bist` and hold at FF of at least +10 ps,
which release 1.3 meets. The Releases document gives the figures of each release.

## Releases

| Release | Commit | What it changed | Runs that sign it off |
|---|---|---|---|
| 1.0 | 2ba316b | The first release. RTL of 59dc277, flow of 55ce9d8, layout `route-15` | `signoff-7`, `signoff-8` (fresh clone), `release-1`, `release-2`, DRC over 288 of 532 windows |
| 1.1 | 34ea0bd | Area and power recovery. Hold mended on the routed wires alone, lane boxes released before the tree, leaves of 28 sinks (flow of 9b5baa4, layout `route-16`) | `signoff-9`, `signoff-10` (fresh clone), `release-3`, DRC over 284 of 532 windows |
| 1.2 | 35e5ffe, in the ECO form from 1f3012c | Functional ECO on `route-16`. `LAYER_CONTROL` and the foreground rule, `REVISION` on tie cell pairs, 612 spare cells (RTL of 7ea5a69, flow of c34a422, layout `eco-4`) | `signoff-11`, `signoff-12` (fresh clone), `release-4`, DRC over 284 of 532 windows |
| 1.3 | c1104b4 | Metal-only ECO on `eco-4`. `ignore_past_flags` only where `PHASE` is 32 or more, `REVISION` 0x13 (layout `eco13-1`) | not signed off: `signoff-13` (SIGNOFF OPEN), `release-5` (SIGNOFF FAIL at the release bars), both on the two `tool:` rows; DRC over 275 of 532 windows |

Releases 1.0 and 1.1 build from their own commits and give `route-15` and `route-16` byte for byte. Release 1.2 was
first commit 35e5ffe, whose `make` built release 1.1 from 34ea0bd and needed the history. From 1f3012c every
release from 1.1 on builds from the tree alone. The RTL freeze and the sources of each release are described in the
Specification, section RTL freeze and releases.

## Building and testing

The flow needs the tools that `tools/README.rst` names with the step each one runs, the ASAP7 platform of the open
flow under `$FLOW_HOME`, and the sign-off command `signoff`, a tool the project needs. `build/` holds every result
and is never committed. Runs use eight threads (`THREADS`), so that they repeat exactly.

The tree's `rtl/`, `tb/` and `design.json` hold release 1.1, the frozen design. `make layout` builds the release
1.1 layout in `build/pnr` and checks its final DEF against the hash of `route-16` in `flow/start_layout.sha256`.
Each later release is an ECO, a folder `eco/RELEASE/` of patches, `01_rtl.patch` and `02_bench.patch`.

`make eco-1.2` applies the patches of `eco/1.2` to a copy of the sources in `build/eco-1.2/src`
(`flow/eco_source.py`) and synthesizes it in `build/eco-1.2/synth`. It runs the functional patch stage
(`flow/eco_patch.tcl`, with `flow/eco_target.py`) on the release 1.1 layout and the finishing stage, and checks the
final DEF against `flow/layout_1.2.sha256`, which is `eco-4` byte for byte. `make eco-1.3` applies the patches of
`eco/1.2` and `eco/1.3` in `build/eco-1.3/src`, synthesizes it and runs the metal-only stage (`flow/eco_metal.tcl`)
on the release 1.2 layout. A spare NOR2 takes the new foreground condition, revision bit 0 takes its high tie cell,
and only the six changed nets are routed again. Targets of one layout take `RELEASE=1.2` or `RELEASE=1.3` for an
ECO's (`make picture RELEASE=1.3`).

`signoff/retimer.toml` configures the sign-off of release 1.1, the base. `signoff/retimer-1.2.toml` and
`signoff/retimer-1.3.toml` include the same `signoff/retimer.limits.toml`, point at their patched copy and layout,
and hold a `frozen` table with their own goals on the frozen figures. The shared parts are in `signoff/block.toml`
and `signoff/power_sources.toml`. Items that still fail stand in `signoff/pending`.

| Target | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`). The bench with coverage and mutants on the base, `eco-bench` (each ECO's design and bench on its own configuration), x-sites, synthesis, floorplan, grid, placement, early sign-off, equivalence of the placed netlist, floorplan check |
| `make synth`, `make floorplan pdn place` | synthesis and placement of the tree's design, the start of the release 1.1 layout |
| `make layouts` | every layout with its GDS and views |
| `make signoff` | `make layouts`, the sign-off command on the three configurations side by side, then `make own-checks` on each layout |
| `make release` | the same at the release bars, where nothing may be open |
| `make early`, `make equiv`, `make check-floorplan` | constraint, equivalence and floorplan checks of the placement |
| `make x-sites` | the places where the RTL can give x, and the proof that none reaches a register, macro pin or output |
| `make drc-windows`, `make bump-currents`, `make worst-paths` | DRC windows judged, bump currents and worst paths, after `make signoff` |
| `make power-sources` | the feed points from the power grid's bump list |

The own checks of every layout are `check-power-sources`, `check-floorplan`, `check-xprop`, `check-slvt`,
`check-scan`, `check-bist`, `check-ir`, `check-views` and `clock-gating`. The ECO layouts add `spare-reach`, and
release 1.3 adds `metal-change`. Each was seen to fail on the inputs in `tests/cases/`.

## Open

The Releases document gives each item's reason in the section named.

- **Release 1.3 is not signed off.** Its sign-off ends in SIGNOFF OPEN: the goals `cells_added` and
  `cells_removed` read 1 each against 0, because the sign-off counts a tie cell with an open output as absent and
  revision bit 0 moved from one tie cell of its pair to the other. They are `tool:` rows of `signoff/pending`, and
  `make metal-change` and the stage's own count, 0 cells added, removed, resized or moved, stand in (Release 1.3).
- The register clock spread at FF (33.2 ps against 30 ps) and the power at the workload (58.1 mW against
  57.0 mW) miss their release 1.1 targets, rows of `signoff/pending` (Release 1.1).
- Delay cells on paths from input ports go in three to an end, 436 on 146 ends (Port clock reference).
- In release 1.2, hold at FF over 10 ps rests on the routed repair's 12 ps margin, with the router's extraction.
  The 1.3 stage times on the open extractor's parasitics (Extraction and the two timers).
- Three mutants survive on the 1.1 and 1.2 benches, two on the 1.3 bench (Surviving mutants).
- One leaf buffer of `route-16` stands more than 45 um from its loads' centre (Lane boxes).
- The routed repair sees no slew on nets that case analysis holds (Slew on nets held by case analysis).
- Timing on repaired global routes moves by about 20 ps (Timing on repaired global routes).
- Hold is mended only on the routed wires (Hold mended on routed wires only).
- The layer part and the reset sequence of the bench ride on other runs (Layer part of the bench).
- The 1.2 ECO's gates stand up to 31.6 um from their loads. `frozen` counts 683 added cells against the
  stage's 691, since it leaves out the eight open revision tie cells (Placement of the ECO's new cells).
- Spare flip-flops have their clock pins tied low (Spare cells).
- Some compare points of the `rtl` check rest on random simulation (Random compare points in the RTL check).
- The `bist` mode's multicycle paths rest on RTL assertions (Multicycle paths of the bist mode).
- SRAM figures are estimates, one set of extraction rules serves all corners, and glitch power is left out
  (SRAM macros, corners and glitch power).
- DRC has judged 275 of the 532 windows of `eco13-1` (DRC windows).
- The IR check scales the static drop with ideal supplies at the bumps (IR bar).
