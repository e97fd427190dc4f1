# Retimer

The retimer is the motion-trajectory stage of an 8K frame-rate converter, one flat ASAP7 block (`retimer`) at
1.06 GHz. It takes 8x8-block motion vectors for three fields over a 128-bit AXI4-Stream, follows 12 candidate
trajectories per output block through the past, current and next fields in four trajectory lanes, labels the
surviving trajectory of each block foreground or background and sends 64-bit results in raster order over a
64-bit AXI4-Stream. Six 256x128 SRAM banks hold an eight-row band of each field, four 256x64 macros hold the
survivors of two block rows, and an 8-bit register ring carries configuration, status and the memory BIST.

![Layout](doc/layout.png)

The picture (drawn by `flow/picture.tcl`) is the layout after placement at commit 7b1cca1 (run `place-2`),
shaded by cell density. The notch in the northeast holds the neighbouring interpolator.

**The block is not signed off.** The design is at the stage of its first placed netlist. Routing, GDS and the
whole sign-off are open, as are the items in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, placed, `func` | 0.943 ns, WNS no worse than -47 ps at placement | +41.7 ps, TNS 0 | `place-2`, 7b1cca1 |
| Block interval ratio (cycles x lanes / 36 x blocks) | at most 1.25 | 1.047 (37,686 cycles, 4,000 blocks, 4 lanes) | bench `+test=workload`, 312374c |
| Lanes | 3 to 5, nearest 50,000 placed instances with a modelled ratio of at most 1.20 | 4 | `runs/trial_synthesis.rst` |
| Cells after synthesis | at most 150,000 (1.5 x 100,000) | 50,982 | `place-2` synthesis, 7b1cca1 |
| Utilization over the L at the start of placement | 53% | 52.8% | `place-2`, 7b1cca1 |
| Outline | 3:2 rectangle less its northeast quarter | 273.0 x 182.0 um die, L of 37,264 um^2 | `place-2`, 7b1cca1 |
| SLVT share of instances | at most 28% | 3.9% after synthesis | `place-2` synthesis, 7b1cca1 |
| Bench coverage | 90% of lines and branches | 98.8% lines, 98.8% branches | CI, 7b1cca1 |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 14 of 20 | CI, 7b1cca1 |
| Static IR drop per rail at 1.25 times the workload's power | 3% | not measured yet | |
| Setup and hold in every mode, SS and FF, routed | no negative slack | not measured yet | |
| DRC and LVS | clean | not run yet | |

The SRAM macros have a typical-only Liberty view, so every timing and power figure that rests on them is an
estimate.

## Status

Closed: the specification and interface, the reference and cycle models, the RTL at full size, the
self-checking testbench (12 runs, coverage and mutants at their bars), constraints for the `func`, `shift` and
`bist` modes, synthesis, floorplan, scan insertion and stitching, the power grid and placement, with the early
sign-off and the equivalence of the placed netlist with the RTL passing in CI.

Open: the clock tree, routing, GDS, hand-off views and the full sign-off; the project's own checks on the final
netlist (scan shift, BIST, IR map at 1.25 times); and the items in `signoff/pending`. RTL freeze has not been
declared. There is one level, so flat timing across a hierarchy does not apply.

## Building

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, floorplan, power
grid and placement, the early sign-off on the placed design, the equivalence check of the placed netlist
against the RTL and the floorplan check (`checks/floorplan_check.py`). It needs the tools listed in
`tools/README.rst`, the ASAP7 platform of the open flow under `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off. `build/` holds every result and is never committed.

| Target | Result |
|---|---|
| `make synth` | `build/synth/retimer.v` |
| `make floorplan pdn place` | `build/pnr/1_floorplan.odb`, `2_pdn.odb`, `3_place.odb`, `3_place.def` |
| `make early`, `make equiv`, `make check-floorplan` | constraint, equivalence and floorplan checks of the placed design |
| `make check-scan check-xprop check-slvt check-bist check-ir` | the project's own checks |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | testbench and its reference model |
| `model/` | cycle model of the lookup network |
| `constraints/` | SDC for each mode |
| `flow/` | layout stages, one script each |
| `checks/` | the project's own checks |
| `tools/` | everything that names a tool, and the tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records |
| `tests/cases/` | inputs on which the project's checks must fail |
