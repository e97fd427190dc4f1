# Retimer

The retimer is the motion-trajectory stage of an 8K frame-rate converter, one flat ASAP7 block (`retimer`) at
1.06 GHz. It takes 8x8-block motion vectors for three fields over a 128-bit AXI4-Stream, follows 12 candidate
trajectories per output block through the past, current and next fields in four trajectory lanes, labels the
surviving trajectory of each block foreground or background and sends 64-bit results in raster order over a
64-bit AXI4-Stream. Six 256x128 SRAM banks hold an eight-row band of each field, four 256x64 macros hold the
survivors of two block rows, and an 8-bit register ring carries configuration, status, the revision code and the
memory BIST.

![Layout](doc/layout.png)

The picture (drawn by `flow/picture.tcl` from `build/eco/final.def`) is the routed layout of release 1.2, run
`eco-4`: the release 1.1 layout `route-16` with the functional patch of release 1.2 and 612 spare cells. The six
field banks stand in the south tier, the four trajectory-buffer macros in the north-west, each lane's cells in
an area of its own (lanes 0, 2 and 3 west of the bank tier, lane 1 east of it under the notch), and the signal
wires run on M2 to M7 (supply nets hidden). The notch in the north-east holds the neighbouring interpolator.
`doc/placement.png` (drawn by `flow/placement.py`, `make placement-picture`) shows the same layout with the
standard cells coloured by unit, the spare cells' 51 groups on their grid, the ten macros and the pins by
interface.

**The block is signed off at release 1.2.** Release 1.2 adds the register `LAYER_CONTROL` (0x09), whose bit
`ignore_past_flags` takes the past field's occlusion flags out of the foreground rule from the next start of
frame, and the read-only `REVISION` (0x14, 0x12), whose bits come from tie cells that a change of metal can swap.
The change was made as a functional ECO on the signed-off release 1.1 layout: the layout was patched towards a
synthesis of the new RTL, 79 cells added and 2 removed, no start cell moved or resized, and 612 spare cells
added for later metal-only changes (`runs/eco.rst`). The full sign-off of the release 1.2 layout (run
`signoff-11`, layout `eco-4`, commit c34a422) ended in `SIGNOFF PASS retimer: 29 passed`, with `frozen`, `equiv`
and `rtl` run, and every one of the project's own checks passes on the final layout and netlist. A fresh clone
rebuilt the layout byte for byte from the release 1.1 commit and gave the same verdict and figures
(`signoff-12`), and the release run at the release bars gave `SIGNOFF PASS retimer: 30 passed` with no figure
differing from the record (`release-4`). Setup at SS is +41.8 ps and hold at FF +10.1 ps. The two recovery targets of release 1.1 that were missed stay open as the
project's own rows in `signoff/pending`; no sign-off item is open.

## Releases

| Release | Commit | What it changed | Runs that sign it off |
|---|---|---|---|
| 1.0 | 2ba316b | The first release: RTL of 59dc277, flow of 55ce9d8, layout `route-15` | `signoff-7` (working checkout, `--record`), `signoff-8` (fresh clone), `release-1` and `release-2` (`make release`), DRC over 288 of 532 windows (seeds 2 to 10) |
| 1.1 | 34ea0bd | Area and power recovery: hold mended on the routed wires alone, lane boxes released before the tree, leaves of 28 sinks (flow of 9b5baa4, layout `route-16`); the RTL, outline, pins, macros, grid and lane boxes of 1.0 | `signoff-9` (working checkout, `--record`), `signoff-10` (fresh clone), `release-3` (`make release`), DRC over 284 of 532 windows (seeds 2 to 9); see Release 1.1 |
| 1.2 | 35e5ffe | Functional ECO on the release 1.1 layout: `LAYER_CONTROL` and the foreground rule, `REVISION` on tie cell pairs, 612 spare cells (RTL of 7ea5a69, flow of c34a422, layout `eco-4` from `route-16`); outline, pins and start placement of 1.1 | `signoff-11` (working checkout, `--record`), `signoff-12` (fresh clone), `release-4` (`make release`), DRC over 284 of 532 windows (seeds 2 to 9); see Release 1.2 |

Each release builds from its own commit with `make`; release 1.0 stays buildable from 2ba316b, which gives the
layout `route-15` byte for byte, and release 1.1 from 34ea0bd, which gives `route-16` (the fresh clone of
`signoff-10`, and `make start` of release 1.2, which checks it by its hash). Release 1.2 builds the release 1.1
layout from 34ea0bd first and patches it, so its `make` needs the repository's history. The figures in this
README come from the runs named with them; the commits after 35e5ffe change only this README and the wording
of the ECO record (`runs/eco.rst`).

## Release 1.2

**Verdict: signed off.** The runs that sign it off:

| Run | What | Result |
|---|---|---|
| `release-4` | `make release` in the working checkout at 6d2766f (flow of c34a422, record of `signoff-11`) on `eco-4`: the full sign-off at its release bars, where nothing may be open, compared with `runs/signoff.csv`, then every own check, 50 minutes | `SIGNOFF PASS retimer: 30 passed`; `record` 22 of 22: no figure differs from `signoff-11`; every own check passes |
| `signoff-11` | `make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8` in the working checkout at c34a422 on the layout `eco-4`, which `make gds views picture placement-picture` had built from `make start` (release 1.1 from 34ea0bd, `route-16` by its hash) and the ECO stage; it wrote `runs/signoff.csv` | `SIGNOFF PASS retimer: 29 passed`, `frozen`, `equiv` and `rtl` among them; every own check passes |
| `signoff-12` | `make signoff` in a fresh clone of c169cb1 (flow of c34a422, record of `signoff-11`) beside the working checkout, empty `build/` and HOME, 64 minutes from `make start` | `SIGNOFF PASS retimer: 30 passed`; `lock` passes; `record` 22 of 22, no difference from `signoff-11`; `final.def` byte for byte the working checkout's; every own check passes |
| `so-part-1` | `signoff run --only logic,timing,layout` on the same layout, ahead of `signoff-11` | `SIGNOFF PARTIAL`: 20 passed, none failed |
| DRC windows | the sign-off's DRC of `eco-4` with seeds 2 to 9 (`signoff run --only drc --seed N`), with the default seed of `signoff-12`, counted by `make drc-windows` | 284 of the die's 532 windows judged (53.4%), no violation in any (`runs/drc_windows.rst`) |
| Views | `make views check-views` in `signoff-11`, `signoff-12` and `release-4` | `VIEWS CHECK PASS`: 242 pins; 153 setup, 151 hold and 85 clock-to-output arcs; the Integration document's figures are those of `signoff-11` and `eco-4` |
| CI | `.ci/run` in a fresh clone of 6d2766f, empty HOME, at the lowest priority beside `release-4` | 11 passed, 0 failed, 20 minutes |

Release 1.1 against 1.2 (`signoff-9` against `signoff-11`; the spare cells counted apart):

| Figure | 1.1 | 1.2 |
|---|---|---|
| Placed cells, sign-off's count | 59,424 | 60,113: 59,501 and 612 spare cells |
| Cells of the patch | | 79 added (8 registers, 16 tie cells, 55 gates), 2 removed, 0 resized, 0 moved |
| Nets routed again (sign-off's `frozen` count) | | 387 |
| Cell area | 9,121.7 um^2 | 9,209.3 um^2 |
| Power at the workload | 58.12 mW (macros 39.77 mW) | 58.12 mW (macros 39.77 mW, leakage 1.38 mW) |
| Wire | 644.1 mm | 645.0 mm |
| Setup at SS, `func` and `bist` | +42.0 ps | +41.8 ps (target at least +20 ps) |
| Hold at FF, every mode | +10.1 ps | +10.1 ps (target at least +10 ps) |
| Cells after synthesis | 51,943 | 51,623 (a new synthesis, which the patch takes as its target) |
| Registers | 12,081 | 12,089 and 102 spare flip-flops |

The ECO (`runs/eco.rst`): the start is the release 1.1 layout rebuilt from its own commit (`make start`, checked
against the hash of `route-16`); `flow/eco_target.py` turns the new synthesis into the patch's target with the
start's scan registers and chains; the router's netlist update patches the routed start, keeping every cell
that still serves; the stage puts back the revision's tie cells by name, legalizes the new cells with every
start cell locked, adds the spare cells, routes the changed nets and runs the routed repair and fill of the
release's ECO stage, which changed nothing. The sign-off's `frozen` check holds the pins, the pin order, the
outline and the placement of every start cell to the release 1.1 layout, but for the two gates that the patch
removes (`_059552_`, `_072905_`), and found no other change.

`REVISION` reads 0x12 (the bench's layer part of the `commit` run) and can be changed by metal alone: `make
revision-change` swaps a bit to the other tie cell of its pair and compares the result with the final layout,
which needs V1 and M2 with the via's M1 landing on the pin, every cell and fill cell in place
(`build/revision/comparison.txt`).

Closed for the release: the functional change in RTL, bench, model and documents (the Interface document's
register table and foreground rule, the Specification's register set); the ECO from the signed-off layout with
its `frozen`, `equiv` and `rtl` proofs; spare cells within 32.9 um of every row site; the revision by metal;
and the hold difference of release 1.1, traced to the extraction (`runs/hold_difference.rst`): the router's
extractor gives the routed wires 8.8% more capacitance than the sign-off's, and the finishing stage now takes
the open extractor's parasitics, so the flow reads hold at FF as +10.2 ps where the sign-off reads +10.1 ps.

Open, each with its reason:

- The register clock spread at FF and the power at the workload miss their release 1.1 targets as before
  (33.2 ps against 30 ps, 58.1 mW against 57.0 mW): the ECO leaves the tree and the start cells as they were.
- The routing stage's delay cells on paths from input ports still go in three to an end (436 cells on 146
  ends); the mend changes the layout from placement on, which the ECO keeps.
- Hold at FF is +10.1 ps by the sign-off, 0.1 ps over the bar. The ECO stage's routed repair still times with
  the router's extraction, which reads up to 2.9 ps better than the sign-off's, so its 12 ps margin is what
  keeps hold over 10 ps.
- The new test has no run of its own: the sign-off allows twelve runs, so it follows the `commit` run's checks.
- The open items of releases 1.0 and 1.1 below stand.

## Release 1.1

**Verdict: signed off**, with two recovery targets missed (below). The runs that sign it off:

| Run | What | Result |
|---|---|---|
| `release-3` | `make release` in the working checkout at 70940c5 (flow of 9b5baa4, record of `signoff-9`) on `route-16`: the full sign-off at its release bars, where nothing may be open, compared with `runs/signoff.csv`, then every own check, 50 minutes | `SIGNOFF PASS retimer: 29 passed`; `record` 22 of 22: no figure differs from `signoff-9`; every own check passes |
| `signoff-9` | `make signoff SIGNOFF_ARGS=--record` in the working checkout at 9b5baa4, after `make gds picture views placement-picture` had built `route-16`, 60 minutes; it wrote `runs/signoff.csv` | `SIGNOFF PASS retimer: 28 passed`, every own check passes |
| `signoff-10` | `make signoff` in a fresh clone of 07769d0 (flow of 9b5baa4, record of `signoff-9`), empty `build/` and HOME, 68 minutes from synthesis | `SIGNOFF PASS retimer: 28 passed`; `record` 22 of 22, no difference from `signoff-9`; `final.def` byte for byte the working checkout's; every own check passes |
| DRC windows | the sign-off's DRC of `route-16` with seeds 2 to 9 (`signoff run --only drc --seed N`), with the default seed of `signoff-10`, counted by `make drc-windows` | 284 of the die's 532 windows judged (53.4%; 284 of the 406 that touch the L), no violation in any (`runs/drc_windows.rst`) |

Release 1.0 against 1.1 (`signoff-7` against `signoff-9`; clock figures from each layout's clock report):

| Figure | 1.0 | 1.1 target | 1.1 |
|---|---|---|---|
| Hold cells (instances `hold*` in `final.v`) | 3,975 | at most 1,000 | 399; beside them 436 delay cells on paths from input ports (`port_hold_*`, none in 1.0) |
| Register clock spread, SS | 91.8 ps | at most 50 ps | 39.2 ps |
| Register clock spread, FF | 53.6 ps | at most 30 ps | 33.2 ps: missed, one gate group 12 ps late |
| Mean register clock arrival at SS | 302.6 ps | lower | 268.8 ps |
| Placed cells | 63,170 | down by at least the 3,576 hold cells recovered | 59,424 (3,746 fewer) |
| Power at the workload | 59.0 mW (19.25 mW without the macros) | at most 57.0 mW | 58.1 mW (18.35 mW): missed |
| Setup at SS, `func` and `bist` | +24.2 ps | at least +20 ps | +42.0 ps |
| Hold at FF, every mode | +13.7 ps | at least +10 ps | +10.1 ps |

Closed for the release: the hold cells at their cause (they were put in three times over against estimates of
the tree and global routing; they are now put in once on the extracted routed wires, each miss padded to the
margin and no further), the lane boxes that kept clock buffers away from their registers, the register clock
spread at SS, and the clock tree's size (1,014 buffers on 29.7 mm of wire, against 1,117 on 42.5 mm).

Open, each with its reason:

- The register clock spread at FF is 33.2 ps against the target of 30 ps: one gate group of a field bank's
  queue (28 registers) arrives 12 ps after the 99th percentile. Released boxes, larger leaves, the router's tree
  balancing and no skew on purpose were tried (`runs/recovery.rst`).
- Power at the workload is 58.1 mW against the target of 57.0 mW: the logic, clock and leakage part fell by
  4.7%, not a tenth. The flip-flops' 6.95 mW (their clock pins behind the gates) does not move with the layout,
  and the threshold-voltage swap and the router's power recovery gained almost nothing (`runs/recovery.rst`).
- Hold at FF is +10.1 ps by the sign-off, 0.1 ps over the release's bar; the flow's own timer reads +12.2 ps.
- The routing stage's delay cells on paths from input ports go in about three to an end, by the count once for
  each of the three modes at FF: 436 cells on 146 ends, where one to an end would serve (290 more than needed, 25 um^2 and 0.02 mW in all). The
  mend changes the layout and is left to the next release.
- The open items of release 1.0 below stand, but for the hold cells and the lane boxes' leaf buffers.

## Release 1.0

Release 1.0 is commit 2ba316b. Its RTL is that of 59dc277 and its flow that of 55ce9d8, so `make` builds from
it the layout of run `route-15`, byte for byte the same DEF in a fresh clone. The paragraphs below are those of
the release (its hold cells are given here as counted since: 3,975 in `route-15`).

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
- The gated clock tree costs 3,975 hold cells in `route-15` (`runs/recovery.rst`; "about 2,000" before).
- Some compare points of the sign-off's `rtl` check rest on 20,000 random cycles, not on a proof (44 of
  37,464 in `signoff-7`, 92 in `release-2` on the same netlist), and the equivalence checks compare only with
  `scan_en` and `test_mode` at 0.
- The `bist` mode's multicycle paths rest on RTL assertions that the bench runs, not on a proof.
- Three mutants survive (see Known weaknesses); the bars are met.
- IR drop is static, with ideal supplies at the bump points; one set of extraction rules serves every corner;
  glitch power is left out.

## Targets and results

Figures from run `signoff-11` (the full sign-off of `eco-4`, release 1.2, commit c34a422) unless the row names
another run; `signoff-9` gives those of release 1.1 and `signoff-7` those of release 1.0. Runs and their
records are in `runs/`. Timing and power figures that involve the SRAM macros rest on their typical-only Liberty
and on the specification's power estimates, and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 passed, `frozen` among them | `signoff-11` |
| Setup at SS, routed, every mode | no negative slack at 0.943 ns; at least +20 ps in `func` and `bist` for release 1.2 | `func` and `bist` +41.8 ps, `shift` +1,236.7 ps | `signoff-11` |
| Setup at TT and FF | no negative slack | `func` and `bist` +222.2 (TT), +263.2 ps (FF) | `signoff-11` |
| Hold, every mode | no negative slack; at least +10 ps at FF for release 1.2 | +28.2 (SS), +19.2 (TT), +10.1 ps (FF) | `signoff-11` |
| Slew, capacitance, fanout | Liberty's limits | no pin over a limit in any mode or corner | `signoff-11` |
| Register clock slew | at most 60 ps at TT | 34.9 ps | `signoff-11` |
| Block interval ratio (cycles x lanes / 36 x blocks) | at most 1.25 | 1.047 (37,686 cycles, 4,000 blocks, 4 lanes) | `signoff-11` bench |
| Lanes | 3 to 6, nearest 50,000 placed instances | 4 (the lookup model gives 1.153 at six lanes) | `runs/trial_synthesis.rst`, `runs/lookup_model.rst` |
| Cells after synthesis | at most 100,000 | 51,623 (12,089 registers) | `signoff-11` |
| Placed instances | about 50,000 | 60,113 placed cells by the sign-off's count, 612 of them spare cells (59,424 in release 1.1, 63,170 in release 1.0) | `signoff-11` |
| Spare cells | about 1% of the placed cells, within about 40 um of every row site | 612 (1.0%) in 51 groups, every row site within 32.9 um | `signoff-11` own check |
| Hold cells | none set | 399 named `hold*` (3,975 in release 1.0), and 436 delay cells on paths from input ports, as in release 1.1 | `route-16` |
| Clock gating | full | 200 gates, 10,382 of 12,089 functional flip-flops behind a gate (85.9%) | `signoff-11` own check |
| Utilization over the L at the start of placement | 53%, within half a point | 53.42% | `route-16` |
| Outline | 3:2 rectangle less its north-east quarter; die at most 49,685 um^2 | die 273.024 x 181.980 um (49,685 um^2), L of 37,264 um^2, unchanged from release 1.1 (`frozen`) | `signoff-11` goals |
| SLVT share of instances | at most 28% | 9.44% | `signoff-11` own check |
| Static IR drop at the workload's power, worst rail | 2.4% | 1.36% (VSS, 9.54 mV); VDD 0.80% (5.62 mV) | `signoff-11` |
| Static IR drop at 1.25 times that power, per rail | 3% | VDD 1.11%, VSS 1.89% of the slow corner's 0.63 V | `signoff-11` own check |
| Power at the workload | none in the specification; 57.0 mW as the release 1.1 target | 58.1 mW (macros 39.8 mW), an estimate; 58.1 mW in release 1.1, 59.0 mW in release 1.0, 69.5 mW before the gating | `signoff-11`, `signoff-9`, `signoff-7`, `signoff-2` |
| Routing, DRC, LVS | clean | 0 router faults; DRC 0 in the judged rules (107 of 532 windows in the run; 284 of 532 over nine runs, the default seed and seeds 2 to 9); LVS pass | `signoff-11`; `signoff-12` and `drc_seed2` to `drc_seed9` (`runs/drc_windows.rst`) |
| Bench coverage | 90% of lines and branches | 98.8% of lines, 97.7% of branches | `signoff-11` |
| Mutants | 26 of 30, 14 of 20 in control logic | 29 of 30, 18 of 20 | `signoff-11` |

The figures of every run are in `runs/runs.rst`; `runs/signoff.csv` holds the figures that the sign-off command
recorded for `signoff-11`.

## Sign-off

`make signoff` builds the release layout from the checkout to GDS and runs the sign-off command in full on it.
The layout of release 1.2 is the functional ECO on release 1.1: `make start` builds the release 1.1 layout from
its commit (34ea0bd, which runs synthesis, floorplan, power grid, placement, clock tree, routing and its ECO
stage) and checks it against the hash of `route-16`, synthesis takes the new RTL, `make patch` runs the
functional ECO stage on the start, and the finishing stage writes the final DEF, netlist, abstract, SDC and
SPEF, then the GDS and the timing views. The sign-off runs (modes `func`, `shift`, `bist`; corners SS, TT, FF; configuration `signoff/retimer.toml`, which includes the
locked limits `signoff/retimer.limits.toml` and the bump feed points `signoff/power_sources.toml`), and then the
project's own checks on the final layout and netlist. It fails when either fails. `make release` does the same
with the sign-off command's release bars, where nothing may be open. Items that still fail stand in
`signoff/pending`, one row each with the figure and the run that measured it.

The project's own checks (`make check-*` and the others below, each seen to fail on the inputs in
`tests/cases/`):

| Check | Target | Result in `signoff-11` |
|---|---|---|
| `check-scan`: shift through every chain of `final.v` | 8 chains, a pattern in and out; spare registers tied and outside | 8 chains, 12,089 registers, 256 bits each, 0 mismatches; 102 tied spare registers |
| `check-xprop`: four-state run after reset (R1) | no control output unknown | 1,927 samples of the core outputs, 178 of `ring_out_valid`, 0 unknown |
| `check-bist`: BIST through the ring on `final.v` (R5) | passes, and fails on a stuck bit | passes; fails on macro 9 and on macro 4 with bit 37 stuck |
| `check-ir`: IR map at 1.25 times the workload (R10) | 3% per rail | VDD 1.11%, VSS 1.89%; maps in `doc/ir_vdd.png`, `doc/ir_vss.png` |
| `check-slvt` | 28% of instances | 9.44% |
| `check-floorplan`: outline, keep-outs, pins held to `flow/pins.txt`, macros, chains, layers, on the start's placement | 53% start utilization within half a point | all pass, 53.42% |
| `check-power-sources` | feed points equal to a fresh generation from the bumps | equal (8 VDD, 8 VSS bumps, 216 points) |
| `check-views`: LEF, both Liberty views, netlist, pin order, constraints | every port and pin matches | 242 pins match; 153 setup, 151 hold and 85 clock-to-output arcs |
| `clock-gating` | count of gates and gated flip-flops | 200 gates, 10,382 of 12,089 flip-flops (the 102 spare flip-flops counted apart) |
| `spare-reach`: distance from every row site to the nearest spare cell, by kind | within 40 um | 32.9 um to any spare, 33.1 to 34.1 um by kind |
| `revision-change` (after `make signoff`, not part of it): a REVISION bit swapped by metal | cells, places and supply wires unchanged | 1 net rewired on M1, V1 and M2, 161,853 cells unchanged |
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
the ECO stage, runs `route-13` to `route-15`) changed only the flow; the RTL is that of 59dc277. Release 1.1
(hold mended on the routed wires, lane boxes released before the tree, leaves of 28 sinks) changed only the
flow too, and needed no RTL change.

Release 1.2 changes the RTL at commit 7ea5a69, for a functional change of the Interface document: the register
`LAYER_CONTROL` with `ignore_past_flags` in the register set, which lets the past field's occlusion flags,
which say least about an instant near the next field, be left out of the foreground rule, and the register
`REVISION`, whose bits come from tie cell pairs so that a later revision can be set by metal alone
(`rtl/ring_node.sv`, `rtl/layer_unit.sv`, `rtl/retimer_pkg.sv`, `rtl/revision_tie.sv`). The change reached
the frozen layout as a functional ECO, and the freeze stands at 7ea5a69: the outline, the pin order and the
placement of release 1.1 are held by the sign-off's `frozen` check.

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
- The lane boxes hold whole lanes through global placement and are released at the start of the tree stage, so
  that clock and repair buffers may stand inside them; in release 1.0 they stayed to the end and kept the tree's
  leaf buffers out (485 more than 10 um from their loads' centre). One leaf buffer of `route-16` still stands
  more than 45 um from its loads' centre and takes the strongest clock buffer in the ECO stage.
- The routed repair of the ECO stage sees no slew on nets that case analysis holds, such as the scan enable's
  tree, which the tree and routing stages repair with the case analysis lifted; on the earlier layout it left
  four scan-enable pins at 370 ps (run `route-12r`). On the release layout sign-off finds none.
- Timing on repaired global routes moves by about 20 ps with small changes ahead of it (`route-13` against
  `route-14`), so the routing stage's bar of 5% of the period can stop a run that would have closed.
- Hold is mended only on the routed wires, by the ECO stage's routed repair (399 cells in `route-16`, 350 of
  them for the macros' 50 ps of hold). A layout whose routed wires missed hold by much more would load the
  routed repair with far more cells than the 386 of this one; the routing stage does not mend hold first.
- The sign-off's hold at FF came 2.1 ps under the flow's own in release 1.1 (+10.1 against +12.2 ps). The
  difference is the extraction: the router's extractor gives the routed wires 8.8% more capacitance than the
  sign-off's from the same rules (`runs/hold_difference.rst`). The finishing stage now takes the open
  extractor's parasitics and reads the sign-off's figure, but the routed repair of both ECO stages still times
  with the router's own, so its 12 ps margin is what keeps hold at FF over 10 ps. On the same wires the two
  timers also differ by up to 12 ps on some paths through the kit's AO and OA cells and from input ports, and
  by 6 ps of setup at SS (+36.0 against +41.8 ps on one path); these were not traced.
- The layer part of the bench has no run of its own, since the sign-off allows twelve runs: it follows the
  `commit` run's checks (`+test=commit +then=layer`), so a failure of it fails that run. None of the sign-off's
  drawn mutants lies in the new logic; eight mutants of it written by hand were all caught. The committed set
  after a ring reset and then a core reset with no commit between is not tested, for the new bit or the rest of
  the set. One check of the layer part, that a frame may start while the last rows of the one before are held
  at the output, relies on this RTL's timing, which the specification allows but does not require.
- The functional ECO's new gates stand between their drivers and their loads, up to 31.6 um from their loads;
  placed on their loads, the routed repair moved seven start cells (`runs/eco.rst`, `eco-3`). The sign-off's
  `frozen` check counts 683 added cells where the stage counts 691, and the difference was not traced.
- The spare cells stand on a fixed grid, moved off the macros; the sites farthest from them (32.9 um) lie east
  of the bank tier. Their flip-flops have their clock pins tied low, so a metal change that uses one must also
  reach a clock leaf and the scan chain if the register is to be tested.
- Sign-off's `rtl` check rests some compare points on random simulation rather than on a proof: 44 of 37,464
  in `signoff-7` and 92 in `release-2`, on the same netlist, the next states of 96 of 12,091 registers in
  `signoff-9`, and 40 and 99 of 37,488 compare points in `so-part-1` and `signoff-11` on the netlist of
  release 1.2, so the count varies from run to run (`release-2`
  ran beside two DRC runs; whether the load made the difference was not tested). The equivalence checks
  compare only with `scan_en` and `test_mode` at 0.
- The `bist` mode's multicycle paths from the BIST select (`constraints/bist.sdc`) are not proved by the
  sign-off command; they rest on the RTL assertions `enable_after_select` in `field_bank` and
  `trajectory_buffer`, which the bench runs.
- The SRAM macros have typical-only Liberty, no layout and the specification's power estimates: their timing,
  power and IR figures are estimates, and GDS and LVS hold them as black boxes. One set of extraction rules
  serves all corners. Glitch power is left out.
- The DRC deck judges a sample of the die's 532 windows in each run (107); on `eco-4` nine runs with
  different seeds judged 284 windows without a violation, and the other 248 (126 of them wholly in the notch)
  are not judged (284 on `route-16` over nine runs, 288 on `route-15` over ten).
  In each run some 155,000 to 168,000 markers in 14 or 15 rules that stock blocks break too are not judged
  (161,755 in 14 rules in `signoff-7`, 160,632 in `signoff-9`).
- The project's IR check takes 3% of the slow corner's supply (0.63 V) as its bar, a stricter reading than 3% of
  the nominal 0.7 V; it scales the static sign-off drop, with ideal supplies at the bump points.
- The flow times the ports against a clock reference that it takes with both corners loaded, which at FF came
  22 ps later than the sign-off's behind the gated tree; paths from input ports get a delay cell while their
  hold slack in the flow is under 25 ps to cover it. Its search gives an end three cells, by the count one for each
  mode at FF: 436 on 146 ends in `route-16` (`runs/recovery.rst`).

## Hand-off views

`make gds views` writes, in the layout folder `build/eco/` (`LAYOUT_DIR`): `final.gds` (the cells' layouts merged in by KLayout; the SRAM macros
are empty cells, since the kit has no layout of them), `final.def`, `final.v` (netlist without taps and fill),
`final.lef` (abstract, obstructed on M1 to M9 over the L but for the pins, the notch free, the L on the
`OVERLAP` layer), `final.sdc`, `final_shift.sdc` and `final_bist.sdc` (the `func`, `shift` and `bist`
constraints after the clock tree), `final_ss.spef` and `final_ff.spef` (the open extractor's, as the sign-off
extracts; one set of extraction rules serves both corners), `retimer_ss.lib` and `retimer_ff.lib` (timing views of the `func` mode at the corner's own operating
conditions, each written in a session with only its own corner loaded, from constraints without the driving
cells), and `pin_order.txt` (every signal pin with its edge, layer and position, as placed from
`flow/pins.txt`). `make check-views` holds them to each other; the Integration document describes them.


## Building

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the x-sites proof of the RTL
(`checks/x_sites.py`), synthesis, floorplan, power
grid and placement, the early sign-off on the placed design, the equivalence check of the placed netlist
against the RTL and the floorplan check (`checks/floorplan_check.py`). The placement there is one of the RTL
from scratch, not the release layout, which needs the release 1.1 layout built from its commit. At commit
6d2766f (fresh clone, empty HOME, at the lowest priority beside the release run and two DRC runs) 11 steps
passed and none failed, in 20 minutes; 14 minutes at b03e17d with the machine to itself. At 4510e65 it had
failed at x-sites, whose RTL front end did not yet read the tie cells' library. The commits after 6d2766f
change only records and documents. It needs the tools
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
| `make floorplan pdn place` | `build/pnr/1_floorplan.odb`, `2_pdn.odb`, `3_place.odb`, `3_place.def`: a placement of the RTL from scratch, which CI runs |
| `make cts route eco` | `build/pnr/4_cts.odb`, `5_route.odb`, `6_eco.odb`, a layout from scratch (`make finish LAYOUT_DIR=build/pnr` finishes it) |
| `make start` | the release 1.1 layout, built from 34ea0bd in `build/start/src` and checked against the hash of `route-16` |
| `make patch` | `build/eco/6_eco.odb`: the functional ECO on the start, with `target.v`, `cuts.txt`, `scan_chains.txt` and `reports/eco_patch.txt` |
| `make finish` | `build/eco/final.odb` and the final files |
| `make gds views picture` | the hand-off views above and `final.png` |
| `make placement-picture` | `build/eco/placement.png`, the cells coloured by unit |
| `make spare-reach` | `build/checks/spare_reach.txt`, the largest distance from a row site to a spare cell of each kind |
| `make revision-change REVISION_BITS=...` | `build/revision/final.def` with the named REVISION bits swapped by metal, and its comparison with the final layout |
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
