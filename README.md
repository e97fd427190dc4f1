# Retimer

The retimer is the motion-trajectory stage of an 8K frame-rate converter, one flat ASAP7 block (`retimer`) at
1.06 GHz. It takes 8x8-block motion vectors for three fields over a 128-bit AXI4-Stream, follows 12 candidate
trajectories per output block through the past, current and next fields in four trajectory lanes, labels the
surviving trajectory of each block foreground or background and sends 64-bit results in raster order over a
64-bit AXI4-Stream. Six 256x128 SRAM banks hold an eight-row band of each field, four 256x64 macros hold the
survivors of two block rows, and an 8-bit register ring carries configuration, status and the memory BIST.

![Layout](doc/layout.png)

The picture (drawn by `flow/picture.tcl` from `build/pnr/final.def`) is the routed release layout of run
`route-15`: the six field banks in the south tier, the four trajectory-buffer macros in the north-west, each
lane's cells in a box of its own (lanes 0, 2 and 3 west of the bank tier, lane 1 east of it under the notch),
the signal wires on M2 to M7 (supply nets hidden). The notch in the north-east holds the neighbouring
interpolator. `doc/placement.png` (drawn by `flow/placement.py`, `make placement-picture`) shows the same layout
with the standard cells coloured by unit, the ten macros and the pins by interface.

**The block is signed off.** The full sign-off of the final layout (run `signoff-7`, layout `route-15`, commit
55ce9d8) ended in `SIGNOFF PASS retimer: 28 passed`, and every one of the project's own checks passes on the
final layout and netlist. `signoff/pending` is empty. The slew misses of the earlier final layout were closed
at their cause: each lane's cells now stand in a compact box of their own (`runs/lane_areas.rst`), the ECO stage
repairs the routed database with the router's own routed repair, and it gives the strongest clock buffer to a
leaf buffer that legalizing left far from its registers (`runs/closure.rst`). A fresh clone of commit b8609d5,
with empty `build/` and HOME, rebuilt the layout byte for byte and gave the same verdict and the same figures
(`signoff-8`: its record check found no difference from `runs/signoff.csv`). The release runs at the release bars, `release-1` and, after the machine
was replaced and the layout rebuilt from the checkout, `release-2`, gave `SIGNOFF PASS retimer: 29 passed`
with no figure differing from the record.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`, which carries this README. Its RTL is that of 59dc277 and its flow that
of 55ce9d8, so `make` builds from it the layout of run `route-15`, byte for byte the same DEF in a fresh clone.

**Verdict: signed off.** The runs that sign it off:

| Run | What | Result |
|---|---|---|
| `release-2` | `make release` in the working checkout at e3133ac (same flow and RTL) on a replaced machine, after `make gds picture views` had rebuilt the layout from the checkout (the same `final.png` byte for byte): the full sign-off at its release bars, where nothing may be open, compared with `runs/signoff.csv`, then every own check, 53 minutes | `SIGNOFF PASS retimer: 29 passed`; `record` 22 of 22: no figure differs from `signoff-7`; every own check passes |
| `release-1` | the same `make release` at e3133ac on the machine that ran `signoff-7` and `signoff-8`, 43 minutes (its output folder was lost with that machine) | `SIGNOFF PASS retimer: 29 passed`; `record` 22 of 22; every own check passes |
| `signoff-7` | `make signoff SIGNOFF_ARGS=--record` in the working checkout at 55ce9d8, which wrote `runs/signoff.csv` | `SIGNOFF PASS retimer: 28 passed`, every own check passes |
| `signoff-8` | `make signoff` in a fresh clone of b8609d5, empty `build/` and HOME, 62 minutes from synthesis | `SIGNOFF PASS retimer: 28 passed`; `record` 22 of 22, no difference; every own check passes |
| DRC windows | the sign-off's DRC of the rebuilt layout with seeds 2 to 10 (`signoff run --only drc --seed N`), with `release-2`'s default seed, counted by `make drc-windows` | 288 of the die's 532 windows judged (54.1%; 288 of the 406 that touch the L), no violation in any (`runs/drc_windows.rst`) |

The figures are those of the table below (`signoff-7`, equal in `signoff-8`, `release-1` and `release-2`):
setup +24.2 ps at SS in every timed mode, hold +13.7 ps at FF, no pin over a slew, capacitance or fanout limit, register
clock slew 46.5 ps at TT, 59.0 mW at the workload, IR drop 1.50% on VSS, 63,170 placed cells.

Closed for the release: the slew misses of the earlier layout (lane boxes, routed repair), the one register's
clock slew of `signoff-6` (leaf-buffer resizing), the clean rebuild and its comparison with the record, the
hand-off views and their check (`make views check-views`: 242 pins, 153 setup, 151 hold and 85
clock-to-output arcs), and the Integration document's figures (`signoff-7`).

Open, each with its reason:

- DRC has judged 288 of the die's 532 windows over ten runs (54.1%; the 126 windows wholly in the notch hold no
  layout, and 118 windows of the L are left): the deck runs on a sample of windows in each run, and further
  seeds add ever fewer new windows (4 for seed 10). The windows never judged are not known to be clean.
- The SRAM macros are estimates: typical-only Liberty with a 10% derate, no layout (black boxes in GDS, DRC and
  LVS), and the specification's power figures, so timing, power and IR through them are estimates.
- The gated clock tree costs about 2,000 hold cells (`runs/gating.rst`).
- Some compare points of the sign-off's `rtl` check rest on 20,000 random cycles, not on a proof (44 of
  37,464 in `signoff-7`, 92 in `release-2` on the same netlist), and the equivalence checks compare only with
  `scan_en` and `test_mode` at 0.
- The `bist` mode's multicycle paths rest on RTL assertions that the bench runs, not on a proof.
- Three mutants survive (see Known weaknesses); the bars are met.
- IR drop is static, with ideal supplies at the bump points; one set of extraction rules serves every corner;
  glitch power is left out.

## Targets and results

Figures from run `signoff-7` (the full sign-off of `route-15`, commit 55ce9d8) unless the row names another
run. Runs and their records are in `runs/`. Timing and power figures that involve the SRAM macros rest on their
typical-only Liberty and on the specification's power estimates, and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 28 passed | `signoff-7` |
| Setup at SS, routed, every mode | no negative slack at 0.943 ns | `func` and `bist` +24.2 ps, `shift` +1,280.7 ps | `signoff-7` |
| Setup at TT and FF | no negative slack | `func` and `bist` +201.9 (TT), +254.2 ps (FF) | `signoff-7` |
| Hold, every mode | no negative slack | +36.1 (SS), +24.5 (TT), +13.7 ps (FF) | `signoff-7` |
| Slew, capacitance, fanout | Liberty's limits | no pin over a limit in any mode or corner | `signoff-7` |
| Register clock slew | at most 60 ps at TT | 46.5 ps | `signoff-7` |
| Block interval ratio (cycles x lanes / 36 x blocks) | at most 1.25 | 1.047 (37,686 cycles, 4,000 blocks, 4 lanes) | `signoff-7` bench |
| Lanes | 3 to 6, nearest 50,000 placed instances | 4 (the lookup model gives 1.153 at six lanes) | `runs/trial_synthesis.rst`, `runs/lookup_model.rst` |
| Cells after synthesis | at most 100,000 | 51,943 (12,081 registers) | `signoff-7` |
| Placed instances | about 50,000 | 63,170 placed cells by the sign-off's count | `signoff-7` |
| Clock gating | full | 200 gates, 10,374 of 12,081 flip-flops behind a gate (85.9%) | `signoff-7` own check |
| Utilization over the L at the start of placement | 53%, within half a point | 53.42% | `route-15` |
| Outline | 3:2 rectangle less its north-east quarter; die at most 49,685 um^2 | die 273.024 x 181.980 um (49,685 um^2), L of 37,264 um^2 | `signoff-7` goals |
| SLVT share of instances | at most 28% | 12.65% | `signoff-7` own check |
| Static IR drop at the workload's power, worst rail | 2.4% | 1.50% (VSS, 10.5 mV); VDD 0.85% (5.95 mV) | `signoff-7` |
| Static IR drop at 1.25 times that power, per rail | 3% | VDD 1.18%, VSS 2.08% of the slow corner's 0.63 V | `signoff-7` own check |
| Power at the workload | none | 59.0 mW (macros 39.8 mW), an estimate; 69.5 mW before the gating | `signoff-7`, `signoff-2` |
| Routing, DRC, LVS | clean | 0 router faults; DRC 0 in the judged rules (107 of 532 windows in the run; 288 of 532 over ten runs, the default seed and seeds 2 to 10); LVS pass | `signoff-7`; `release-2` and `drc_seed2` to `drc_seed10` (`runs/drc_windows.rst`) |
| Bench coverage | 90% of lines and branches | 98.8% of lines, 97.7% of branches | `signoff-7` |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | `signoff-7` |

The figures of every run are in `runs/runs.rst`; `runs/signoff.csv` holds the figures that the sign-off command
recorded for `signoff-7`.

## Sign-off

`make signoff` builds the design from the checkout to GDS (synthesis, floorplan, power grid, placement, clock
tree, routing, the ECO stage, the final DEF, netlist, GDS and timing views), runs the sign-off command in full on
it (modes `func`, `shift`, `bist`; corners SS, TT, FF; configuration `signoff/retimer.toml`, which includes the
locked limits `signoff/retimer.limits.toml` and the bump feed points `signoff/power_sources.toml`), and then the
project's own checks on the final layout and netlist. It fails when either fails. `make release` does the same
with the sign-off command's release bars, where nothing may be open. Items that still fail stand in
`signoff/pending`, one row each with the figure and the run that measured it.

The project's own checks (`make check-*` and the others below, each seen to fail on the inputs in
`tests/cases/`):

| Check | Target | Result in `signoff-7` |
|---|---|---|
| `check-scan`: shift through every chain of `final.v` | 8 chains, a pattern in and out | 8 chains, 12,081 registers, 256 bits each, 0 mismatches |
| `check-xprop`: four-state run after reset (R1) | no control output unknown | 1,927 samples of the core outputs, 178 of `ring_out_valid`, 0 unknown |
| `check-bist`: BIST through the ring on `final.v` (R5) | passes, and fails on a stuck bit | passes; fails on macro 9 and on macro 4 with bit 37 stuck |
| `check-ir`: IR map at 1.25 times the workload (R10) | 3% per rail | VDD 1.18%, VSS 2.08%; maps in `doc/ir_vdd.png`, `doc/ir_vss.png` |
| `check-slvt` | 28% of instances | 12.65% |
| `check-floorplan`: outline, keep-outs, pins held to `flow/pins.txt`, macros, chains, layers | 53% start utilization within half a point | all pass, 53.42% |
| `check-power-sources` | feed points equal to a fresh generation from the bumps | equal (8 VDD, 8 VSS bumps, 216 points) |
| `check-views`: LEF, both Liberty views, netlist, pin order, constraints | every port and pin matches | 242 pins match; 153 setup, 151 hold and 85 clock-to-output arcs |
| `clock-gating` | count of gates and gated flip-flops | 200 gates, 10,374 of 12,081 flip-flops |
| `x-sites` (in CI): x of the RTL at a compare point | none | 0 compare point bits (CI at the landing commit) |

There is one level, so flat timing across a hierarchy does not apply to this block.

## RTL freeze

RTL freeze was declared at commit 312374c. After the first full pass, the register clock gating changed the RTL
again, for the reason given in the design review (G1 to G4) and with the same kind of review of the change:
commits 3bd7503 and e35081b (the gates), the assertions of 1151e2e and c734345, and 59dc277 (packed arrays for
the gated registers, which the sign-off's reading of the RTL needs, and the credit-read assertions with their
antecedents). 59dc277 is the last commit that changed `rtl/` or `sim/`, and the freeze stands there. The frozen
outline is 273.024 x 181.980 um (die of 49,685 um^2, the locked goal's bound), an L of 37,264 um^2, with 4
lanes, and the pin order is `flow/pins.txt`. From now on an RTL change needs a reason from a report, a review
or a failing test. The closure after `signoff-5` (lane boxes, the routed repair and the leaf-buffer resizing of
the ECO stage, runs `route-13` to `route-15`) changed only the flow; the RTL is that of 59dc277.

## Known weaknesses

- One mutant over all modules survives, and two in control logic (29 of 30 and 18 of 20 caught, run
  `mutants-2` at commit d8ce783, where the bars are 26 and 14). `rtl/ingest.sv:419` inverts `next_pair` where
  it is read, the register's own update included, so the pointer toggles in every cycle without a row start and
  holds when a row starts. Every row still goes to a pair that `pair_busy` shows free, and the pair travels with
  the row, so every result keeps its value and its order; only a row that waits for a pair can start a cycle
  later (37,738 cycles against 37,686 in the workload run). The bench checks values, order and the block
  interval ratio, not the cycle of each result. The two control survivors, `rtl/field_bank.sv:175` (the write
  of the second queue entry with two queued stuck off) and `rtl/field_bank.sv:174` (its count compare stuck at
  1), cannot change an output: a lane holds two credits for each bank and a credit returns only after the bank
  has granted the request, so a request never arrives while its queue holds two, and the second entry is read
  only after a write that fills it. The sign-off's mutant check runs the RTL without its assertions, so the
  assertions that state these rules (`round_robin`, `queue_room`, `write_source`) are not counted there, though
  the bench runs them on every change.
- The lane boxes hold whole lanes, and the placer keeps every other cell out of a box, the tree's buffers
  included: at the tree stage 485 leaf buffers stand more than 10 um from their loads' centre, and the two
  farther than 45 um take the strongest clock buffer in the ECO stage (`runs/closure.rst`). Joining the leaf
  buffers to their lanes' groups together with resizing 211 of them in the tree stage took the tree stage's
  setup to -373.5 ps, so neither was kept; which of the two did it was not separated.
- The routed repair of the ECO stage sees no slew on nets that case analysis holds, such as the scan enable's
  tree, which the tree and routing stages repair with the case analysis lifted; on the earlier layout it left
  four scan-enable pins at 370 ps (run `route-12r`). On the release layout sign-off finds none.
- Timing on repaired global routes moves by about 20 ps with small changes ahead of it (`route-13` against
  `route-14`), so the routing stage's bar of 5% of the period can stop a run that would have closed.
- The gating costs about 2,000 hold cells: gated branches reach their registers earlier at FF, and the scan
  links and port paths that cross between branches need delay (`runs/gating.rst`).
- Sign-off's `rtl` check rests some compare points on random simulation rather than on a proof: 44 of 37,464
  in `signoff-7` and 92 in `release-2`, on the same netlist, so the count varies from run to run (`release-2`
  ran beside two DRC runs; whether the load made the difference was not tested). The equivalence checks
  compare only with `scan_en` and `test_mode` at 0.
- The `bist` mode's multicycle paths from the BIST select (`constraints/bist.sdc`) are not proved by the
  sign-off command; they rest on the RTL assertions `enable_after_select` in `field_bank` and
  `trajectory_buffer`, which the bench runs.
- The SRAM macros have typical-only Liberty, no layout and the specification's power estimates: their timing,
  power and IR figures are estimates, and GDS and LVS hold them as black boxes. One set of extraction rules
  serves all corners. Glitch power is left out.
- The DRC deck judges a sample of the die's 532 windows in each run (107); ten runs with different seeds
  judged 288 windows without a violation, and the other 244 (126 of them wholly in the notch) are not judged.
  In each run some 155,000 to 168,000 markers in 14 or 15 rules that stock blocks break too are not judged
  (161,755 in 14 rules in `signoff-7`).
- The project's IR check takes 3% of the slow corner's supply (0.63 V) as its bar, a stricter reading than 3% of
  the nominal 0.7 V; it scales the static sign-off drop, with ideal supplies at the bump points.
- The flow times the ports against a clock reference that it takes with both corners loaded, which at FF came
  22 ps later than the sign-off's behind the gated tree; paths from input ports get a delay cell while their
  hold slack in the flow is under 25 ps to cover it.

## Hand-off views

`make gds views` writes, in `build/pnr/`: `final.gds` (the cells' layouts merged in by KLayout; the SRAM macros
are empty cells, since the kit has no layout of them), `final.def`, `final.v` (netlist without taps and fill),
`final.lef` (abstract, obstructed on M1 to M9 over the L but for the pins, the notch free, the L on the
`OVERLAP` layer), `final.sdc`, `final_shift.sdc` and `final_bist.sdc` (the `func`, `shift` and `bist`
constraints after the clock tree), `final_ss.spef` and `final_ff.spef` (one set of extraction rules serves both
corners), `retimer_ss.lib` and `retimer_ff.lib` (timing views of the `func` mode at the corner's own operating
conditions, each written in a session with only its own corner loaded, from constraints without the driving
cells), and `pin_order.txt` (every signal pin with its edge, layer and position, as placed from
`flow/pins.txt`). `make check-views` holds them to each other; the Integration document describes them.


## Building

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the x-sites proof of the RTL
(`checks/x_sites.py`), synthesis, floorplan, power
grid and placement, the early sign-off on the placed design, the equivalence check of the placed netlist
against the RTL and the floorplan check (`checks/floorplan_check.py`): 11 steps passed, 0 failed, in 14 minutes
at commit b03e17d (fresh clone, empty HOME, the machine to itself; 19 minutes at e3133ac beside three DRC runs).
The commits after b03e17d change only this README. It needs the tools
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
