# Retimer

The retimer is the motion-trajectory stage of an 8K frame-rate converter, one flat ASAP7 block (`retimer`) at
1.06 GHz. It takes 8x8-block motion vectors for three fields over a 128-bit AXI4-Stream, follows 12 candidate
trajectories per output block through the past, current and next fields in four trajectory lanes, labels the
surviving trajectory of each block foreground or background and sends 64-bit results in raster order over a
64-bit AXI4-Stream. Six 256x128 SRAM banks hold an eight-row band of each field, four 256x64 macros hold the
survivors of two block rows, and an 8-bit register ring carries configuration, status and the memory BIST.

![Layout](doc/layout.png)

The picture (drawn by `flow/picture.tcl` from `build/pnr/final.def`) is the routed layout of run `route-4` at
commit 5766492: the six field banks in the south tier, the four trajectory-buffer macros in the north-west, the
signal wires on M2 to M7 (supply nets hidden). The notch in the north-east holds the neighbouring interpolator.

The placement picture `doc/placement.png` (drawn by `flow/placement.py`, `make placement-picture`) shows the same
layout with the standard cells coloured by unit, the ten macros and the pins by interface. Registers keep their RTL
names, and the logic with generated names is assigned to the unit that most of the registers on its nets belong to.

**The block signs off.** `make signoff` on the layout of commit 5766492 (run `signoff-2`) ended in `SIGNOFF
PASS retimer: 28 passed` in every mode and corner, and every one of the project's own checks passed on the
final layout and netlist. No item is pending, so there is no `signoff/pending`. The earlier full run
(`signoff-1`, commit ce4f12a) failed on two routing faults, which the floorplan then removed; a clean
`make signoff` in a fresh clone of commit b41d778 (`signoff-3`, 52 minutes) passed again with the same recorded
figures (`runs/signoff.rst`). RTL freeze is declared below. What the sign-off and the checks leave out is listed under
Known weaknesses.

## Targets and results

Figures from run `signoff-2` (the full sign-off of `route-4`, commit 5766492) unless the row names another run.
Runs and their records are in `runs/`. Timing and power figures that involve the SRAM macros rest on their
typical-only Liberty and on the specification's power estimates, and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | `signoff-2`, 5766492 |
| Setup at SS, routed, every mode | no negative slack at 0.943 ns | `func` +24.9 ps, `bist` +24.9 ps, `shift` +1,342.5 ps | `signoff-2`, 5766492 |
| Setup at TT and FF | no negative slack | `func` and `bist` +235.8 (TT), +292.5 ps (FF) | `signoff-2`, 5766492 |
| Hold, every mode | no negative slack | +31.4 (SS), +22.3 (TT), +14.0 ps (FF) | `signoff-2`, 5766492 |
| Placed setup at SS, `func` and `bist` | no worse than -47 ps | +49.3 ps, TNS 0 | `place-3`, 5766492 |
| Block interval ratio (cycles x lanes / 36 x blocks) | at most 1.25 | 1.047 (37,686 cycles, 4,000 blocks, 4 lanes) | `signoff-2` bench, 5766492 |
| Lanes | 3 to 5, nearest 50,000 placed instances with a modelled ratio of at most 1.20 | 4 | `runs/trial_synthesis.rst` |
| Cells after synthesis | at most 100,000 | 50,982 | `signoff-2`, 5766492 |
| Placed instances | about 50,000 | 58,383 cells (the ten macros apart); 62,515 components with taps and macros | `signoff-2`, `place-3` |
| Utilization over the L at the start of placement | 53% | 53.05% | `place-3`, 5766492 |
| Outline | 3:2 rectangle less its north-east quarter | die 273.024 x 181.980 um (49,685 um^2), L of 37,264 um^2 | `signoff-2`, 5766492 |
| SLVT share of instances | at most 28% | 4.21% | `signoff-2` own check, 5766492 |
| Static IR drop at the workload's power, worst rail | 2.4% | 1.59% (VSS, 11.1 mV); VDD 0.99% (6.9 mV) | `signoff-2`, 5766492 |
| Static IR drop at 1.25 times that power, per rail | 3% | VDD 1.37%, VSS 2.21% of the slow corner's 0.63 V | `signoff-2` own check, 5766492 |
| Power at the workload | none | 69.5 mW (macros 39.8 mW), an estimate | `signoff-2`, 5766492 |
| Routing, DRC, LVS | clean | 0 router faults; DRC 0 in the judged rules; LVS pass | `signoff-2`, 5766492 |
| Bench coverage | 90% of lines and branches | 98.8% of lines, 98.8% of branches | `signoff-2`, 5766492 |
| Mutants | 26 of 30, 14 of 20 in control logic | 30 of 30, 17 of 20 | `signoff-2`, 5766492 |

The figures of every run are in `runs/runs.rst`; `runs/signoff.csv` holds the figures that the sign-off command
recorded for `signoff-2`.

## Sign-off

`make signoff` builds the design from the checkout to GDS (synthesis, floorplan, power grid, placement, clock
tree, routing, the ECO round, the final DEF, netlist and GDS), runs the sign-off command in full on it (modes
`func`, `shift`, `bist`; corners SS, TT, FF; configuration `signoff/retimer.toml`, which includes the locked
limits `signoff/retimer.limits.toml` and the bump feed points `signoff/power_sources.toml`), and then the
project's own checks on the final layout and netlist. It fails when either fails. Items that still fail stand in
`signoff/pending`, one row each with the figure and the run that measured it.

`signoff-2` (`runs/signoff.rst`) passed `lock`, `design`, `bench`, `coverage`, `mutants`, `gatesim`, `size`,
`equiv`, `rtl`, `structure`, `crossings`, `placement`, `macros`, `grid`, `routing`, `power`, `ir`, `drc`,
`lvs`, `corners`, `parasitics`, `slack`, `clocks`, `electrical`, `sdc`, `constrained`, `exceptions` and
`goals`; `frozen`, `antenna` (the kit has no antenna rules), `rebuilt`, `levels`, `faults` and `record` did
not apply. It took 44 minutes with eight jobs.

The project's own checks (`make check-*`, each seen to fail on the inputs in `tests/cases/`):

| Check | Target | Result in `signoff-2` |
|---|---|---|
| `check-scan`: shift through every chain of `final.v` | 8 chains, a pattern in and out | 8 chains, 12,081 registers, 256 bits each, 0 mismatches |
| `check-xprop`: four-state run after reset (R1) | no control output unknown | 1,927 samples of the core outputs, 178 of `ring_out_valid`, 0 unknown |
| `check-bist`: BIST through the ring on `final.v` (R5) | passes, and fails on a stuck bit | passes; fails on macro 9 and on macro 4 with bit 37 stuck |
| `check-ir`: IR map at 1.25 times the workload (R10) | 3% per rail | VDD 1.37%, VSS 2.21%; maps in `doc/ir_vdd.png`, `doc/ir_vss.png` |
| `check-slvt` | 28% of instances | 4.21% |
| `check-floorplan` | 53% start utilization, keep-outs, pin sides, macros, chains, layers | all pass |
| `check-power-sources` | feed points equal to a fresh generation from the bumps | equal (8 VDD, 8 VSS bumps, 216 points) |

There is one level, so flat timing across a hierarchy does not apply to this block.

## RTL freeze

RTL freeze is declared at commit 312374c, the last commit that changed `rtl/` or `sim/`. The layout runs
`route-1` to `route-4` and the sign-off runs `signoff-1` and `signoff-2` called for no RTL change: every change
since was to the floorplan, the power grid and the flow. The frozen outline is 273.024 x 181.980 um (die of
49,685 um^2), an L of 37,264 um^2, with 4 lanes. From now on an RTL change needs a reason from a report, a
review or a failing test. Commit c734345 adds only the assertions of the credit reads' range
(`runs/equivalence_x.rst`), and synthesis gives the same netlist.

## Known weaknesses

- Three control mutants survive the bench (17 of 20 are killed, against a bar of 14), and no test kills them
  yet. `rtl/field_bank.sv:164` (`queue_count[l] == 2'd2` stuck at 1) also writes the second queue entry when
  the queue holds one record and is served, where that entry is unused, so by this reading it changes no
  output. `rtl/trajectory_buffer.sv:99` (macro 2's write enable stuck at 1) turns each read of that macro
  into a read and a write of the same word; it shows only with a macro model whose read data is not valid after
  a write, which is not the model that the sign-off bench uses. `rtl/field_bank.sv:107` (the round-robin
  priority update stuck off) leaves fixed priority, which the interface does not see, since it leaves the
  order of two lanes on one bank free; the bench may not look inside the design, so the test that would
  catch it is an RTL assertion of the round-robin order in `field_bank`, which is not written.
- Sign-off's `rtl` check rests 89 of 37,464 compare points on 20,000 random cycles rather than on a proof, and
  the equivalence checks compare only with `scan_en` and `test_mode` at 0.
- The `bist` mode's multicycle paths from the BIST select (`constraints/bist.sdc`) are not proved by the
  sign-off command; they rest on the RTL assertions `enable_after_select` in `field_bank` and
  `trajectory_buffer`, which the bench runs.
- The SRAM macros have typical-only Liberty, no layout and the specification's power estimates: their timing,
  power and IR figures are estimates, and GDS and LVS hold them as black boxes. One set of extraction rules
  serves all corners. Glitch power is left out.
- The DRC deck ran on 107 of the die's 532 windows; 161,850 markers in 14 rules that stock blocks break too are
  not judged.
- The project's IR check takes 3% of the slow corner's supply (0.63 V) as its bar, a stricter reading than 3% of
  the nominal 0.7 V; it scales the static sign-off drop, with ideal supplies at the bump points.

## Hand-off views

`make gds views` writes, in `build/pnr/`: `final.gds` (the cells' layouts merged in by KLayout, the SRAM macros
as their LEF abstracts, since the kit has no layout of them), `final.def`, `final.v` (netlist without taps and
fill), `final.lef` (abstract, obstructed on M1 to M9 over the L but for the pins, the notch free, the L on the
`OVERLAP` layer), `final.sdc`, `final_shift.sdc` and `final_bist.sdc` (the `func`, `shift` and `bist`
constraints after the clock tree), `final_ss.spef` and `final_ff.spef` (one set of extraction rules serves both
corners), `retimer_ss.lib` and `retimer_ff.lib` (timing views of the `func` mode at the corner's own operating
conditions, each written in a session with only its own corner loaded, from constraints without the driving
cells), and `pin_order.txt` (every signal pin with its edge, layer and position). The Integration document
describes them.

## Building

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the x-sites proof of the RTL
(`checks/x_sites.py`), synthesis, floorplan, power
grid and placement, the early sign-off on the placed design, the equivalence check of the placed netlist
against the RTL and the floorplan check (`checks/floorplan_check.py`), in 12.6 minutes at commit 70d64ba
(fresh clone, empty HOME). It needs the tools
listed in `tools/README.rst`, the ASAP7 platform of the open flow under `$FLOW_HOME`, and the installed
`signoff` command, which is the project's sign-off. `build/` holds every result and is never committed. Runs use
eight threads (`THREADS`), so that they repeat exactly.

The outline and the place of every signal pin are inputs of the flow: the die and notch figures in
`flow/settings.tcl` and the pin order in `flow/pins.txt`, both described in the Floorplan section of the
specification. The floorplan stage builds them as given and fails when the utilization at the start of
placement leaves its band, and `make check-floorplan` holds the placed pins to the pin order.

| Target | Result |
|---|---|
| `make synth` | `build/synth/retimer.v` |
| `make floorplan pdn place` | `build/pnr/1_floorplan.odb`, `2_pdn.odb`, `3_place.odb`, `3_place.def` |
| `make cts route eco finish` | `4_cts.odb`, `5_route.odb`, `6_eco.odb`, `final.odb` and the final files |
| `make gds views picture` | the hand-off views above and `final.png` |
| `make placement-picture` | `build/pnr/placement.png`, the cells coloured by unit |
| `make early`, `make equiv`, `make check-floorplan` | constraint, equivalence and floorplan checks of the placed design |
| `make x-sites` | `build/x_sites/x_sites.txt`: every place where the RTL can give x, and the proof that none reaches a register, macro pin or output (`runs/equivalence_x.rst`) |
| `make signoff` | the full sign-off and the project's own checks on the final layout |
| `make power-sources` | `signoff/power_sources.toml` from the power grid's bump list |
| `make bump-currents` | `build/checks/bump_currents.rst`, the current of each bump in the sign-off's IR run, after `make signoff` |
| `make worst-paths WORST_PATHS_RUN=... WORST_PATHS_COMMIT=...` | `runs/worst_paths.rst`, the worst setup and hold paths of the final layout by unit, depth and wire share, after `make signoff` |

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, layout picture and IR maps |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | testbench and its reference model |
| `model/` | cycle model of the lookup network |
| `constraints/` | SDC for each mode |
| `flow/` | layout stages, one script each |
| `checks/` | the project's own checks |
| `tools/` | everything that names a tool, and the tool notes |
| `signoff/` | sign-off configuration, locked limits, feed points, open items |
| `runs/` | run table and records, sign-off figures (`signoff.csv`) |
| `tests/cases/` | inputs on which the project's checks must fail |
