# Retimer

The retimer is the motion-trajectory stage of an 8K frame-rate converter, one flat ASAP7 block (`retimer`). It takes
8x8-block motion vectors for three fields over a 128-bit AXI4-Stream and follows 12 candidate trajectories per output
block through the past, current and next fields in four trajectory lanes. It labels the surviving trajectory of each
block foreground or background and sends 64-bit results in raster order over a 64-bit AXI4-Stream. Six 256x128 SRAM
banks hold an eight-row band of each field, four 256x64 macros hold the survivors of two block rows, and an 8-bit
register ring carries configuration, status, the revision code and the memory BIST.

![Layout](doc/layout.png)

The picture is the routed layout of release 1.3 (run `eco13-1`, drawn by `flow/picture.tcl`): the field banks in
the south tier, the trajectory-buffer macros in the north-west, and the notch in the north-east for the neighbouring
interpolator. `doc/placement.png` shows its cells coloured by unit.

## Main is between releases

**Release 1.3 is commit c1104b4** (its records end at 5b2cd74): a metal-only ECO on the release 1.2 layout, at
1.06 GHz (0.943 ns). It is not signed off: its sign-off ends in SIGNOFF OPEN on two `tool:` rows of its goals (see
Releases). The tree now holds the sources of **release 2.0**, a 1.2 GHz (0.833 ns) speed grade with release 1.3's
function, register map and cycles, and with four faults around a core reset mended that releases 1.0 to 1.3
have. Its RTL changes for speed, its layout and its sign-off at 0.833 ns are still to come. At release 1.3's
0.943 ns the tree's sources are laid out and signed off (`route-17`, `signoff-15`: SIGNOFF PASS, below); the
target figures further down are release 1.3's.

What the tree holds now (commits from daca02a on; figures from the runs named, the latest at 1d0ade0):

- Core reset faults mended (45c3c6d, record `runs/reset_faults.rst`): a BIST request now stays pending through a
  core reset; after a reset the core captures only a set that the ring sends and holds; the functional side keeps
  the 12 quiet cycles after the BIST select falls with a reset; the lane assertion `issue_to_score` leaves out
  candidates that a reset cut. The bench has a test of each (`bist_reset`, `commit_reset`, `bist_quiet`,
  `lane_reset`, chained behind four runs with `+then=`). Each fails on the sources before its mend (run
  `reset-before-1`, at 0.943 and 0.833 ns) and passes after (`reset-after-1`); the tests of the set's capture,
  the quiet interval and the lane rest on the RTL's own assertions. With the capture mend in, the quiet interval
  holds without its own mend too, so no test tells that mend apart (`reset-iso-quiet`).
- A `bist_start` written while the ring node still sees the acknowledgement of a test that a core reset has
  just cut is kept and runs once the acknowledgement falls (7f314b9, record `runs/reset_faults.rst`); it was lost
  before. The bench test `bist_write_reset` (behind `bist`) loses the request in 10 of 12 trials at 0.943 ns and
  12 of 12 at 0.833 ns on the sources before (`bist-write-before-1`) and in none after (`bist-write-after-1`).
  A test that started less than three ring cycles before a core reset may run again, as the Interface and
  Integration documents now state (probe `bist-rerun-probe`: up to 1.45 ring cycles).
- Power-up (164ae26, record `runs/reset_faults.rst`): the Integration document (Resets, step 3) now has the
  chip hold `rst_n` low until `ring_rst_n` has been low over three `ring_clk` edges. A core released earlier
  can take the ring node's power-up state as a BIST request and run the memory BIST with no `bist_start`
  written: 6 of 40 random power-up draws did so with the least holds allowed before, none with the new hold
  (probe `powerup-probe`, not kept in the bench). The block is unchanged, and the bench's 60 ns hold of both
  resets meets the sentence. The same probe found the RTL's assertions firing at the first `clk` edge from a
  random power-up state, before the core's reset has passed its synchronizer (not mended).
- Placement under the notch (f934746, record `runs/notch_strip.rst`): the strip of rows between the bank tier
  and the notch is kept clear by a soft placement blockage, and global placement is routability-driven. Cells in
  that strip had left the first global routes overfull there, and the detours moved the repaired slack by tens
  of ps with any change of the netlist. Over five draws (netlists of 631704d, 727fc95 and 7f314b9, placement
  seeds 1 to 3) the repaired global routes at 0.943 ns read -42.9 ps at worst and spread over 74.7 ps, against
  -172.4 ps and 213.7 ps with the flow before (runs `sens-G-*`, `sens-base-*`).
- The tree's layout at 0.943 ns (record `runs/tree_layout.rst`, commit c4113ef's sources with the placement
  under the notch): `route-17` routed with 0 router violations and finished at +30.4 ps setup at SS and +10.0 ps
  hold at FF; the sign-off `signoff-15` (working checkout, `make signoff SIGNOFF_ARGS=--record`) reads **SIGNOFF
  PASS**, 28 passed, setup +36.5 ps, hold +9.9 ps at FF, 57.86 mW, worst static IR drop 1.32% (VSS), DRC 0.
  It wrote the figures of `retimer` in `runs/signoff.csv` anew; in a clean clone before that (`signoff-14`) the
  old record (release 1.1's) failed on the excepted endpoints alone. A fresh clone of dd89c96 then rebuilt the
  same final DEF and signed it off with the new record (`signoff-16`: SIGNOFF PASS, 29 passed). The register
  clock spread at FF is 38.8 ps.
  Pictures: `doc/tree_layout.png`, `doc/tree_placement.png`.
- `rtl/`, `tb/` and `design.json` hold release 1.3's content with `REVISION` at 0x20 and those mends. The bench
  takes the expected revision from the bench defines of `design.json` (`RETIMER_REVISION`) and does not build
  without it (commit 341a914); with the define set to 0x13 in a copy, the bench fails.
- One design: `eco/`, the sign-off configurations and layout hashes of releases 1.2 and 1.3 left the tree. The ECO
  stages stay, written for any layout (`make release-eco ECO=NAME`). Run from the tree on the layouts of c1104b4,
  they rebuilt both releases' layouts byte for byte: the functional patch stage `eco-4` from `route-16` (run
  `check12-1`) and the metal-only stage, with release 1.3's connection changes, `eco13-1` from `eco-4`
  (`check13-1`); `tests/cases/eco_patch_release12` and `eco_metal_release13` hold their inputs and say how. They
  run on layouts built at c1104b4, outside CI and the tree's own build.
- The core period is one flow variable, `CORE_PERIOD_PS` (`constraints/core_clock.tcl`), 943 ps from
  `design.json` unless given; the sign-off's `func` and `bist` modes give it the same.
- CI run `ci-38d` (`.ci/run` in a fresh clone of 1d0ade0, the last commit before this README's, empty HOME): 11
  passed, 0 failed, 7 minutes. Its bench: 16 of 16 runs pass, coverage 98.84% of lines and 97.67% of
  branches, mutants 30 of 30 and 18 of 20 in control logic (the two survivors are the bank queue's third-entry
  condition, `rtl/field_bank.sv` lines 174 and 175, as in release 1.3). The start of placement fills 53.49% of
  the L.
- The trial at 0.833 ns (`runs/trial_833.rst`, tables by path class in `runs/trial_classes.rst`, runs
  `trial-833`, `trial-833-slvt` and `trial-943` at 60e0788).

| Trial figure | `trial-833` | `trial-833-slvt` (swap to SLVT by slack) | `trial-943` (0.943 ns) |
|---|---|---|---|
| Setup at SS on the tree stage's placement estimates | +24.9 ps | +24.9 ps | +28.5 ps |
| Setup at SS on repaired global routes (`func`) | -62.5 ps | -67.8 ps | -78.7 ps |
| Endpoints under +20 ps / under 0 ps | 173 / 53 | 34 / 18 | 132 / 67 |
| Worst class | lane request to bank SRAM, -63.3 ps | the same, -68.6 ps | the same, -78.7 ps |
| Cycle 3 of the lookup (bank read to lane return) | +15.9 ps | no end under +20 ps | +14.4 ps |
| SLVT share of instances | 10.71% | 11.79% | 8.72% |
| Leakage of the cells at SS | 613.9 uW | 660.5 uW (+46.6 uW) | 541.3 uW |
| Clock spread, lane request registers to bank clock pins | 23.7 ps at SS, 23.3 ps at FF | the same | 83.5 ps at SS, 67.3 ps at FF |
| Start of placement | 53.52% of the L (bar 52.5% to 53.5%) | the same | 53.27% |

The global-route figures rank the classes: at 0.943 ns, where this function closed routed at +41.8 ps, the same
measure reads -78.7 ps, though with a far wider clock spread. The record names the RTL change that each class
still failing after the swap needs. These trials ran the flow before the placement mends. With them, the tree
at 0.943 ns reads +41.5 ps on the tree stage's placement estimates and +10.8 ps with no negative slack on
repaired global routes (`trial-943-2`, `make trial-report TRIAL=943` in a clean clone of f934746), where the
worst end lies inside lane 2, and its start of placement is 53.49% of the L. At 0.833 ns with the mends
(`trial-833-2`, clean clone of dd89c96, table in `runs/trial_classes_2.rst`) the tree stage reads +23.1 ps and
the repaired global routes -14.8 ps with one end under 0 ps, `in_tvalid` into the ingest, and six under +20 ps;
the lane to bank classes have none under +20 ps.

## Targets and results of release 1.3

Figures from `signoff-13` (commit f544e2d, layout `eco13-1`) unless the row names another run. Figures through the
SRAM macros are estimates, since they rest on typical-only Liberty and the Specification's power estimates.

| Target | Limit | Release 1.3 measured |
|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, goals open on two `tool:` rows |
| Setup at SS, routed, every mode | no negative slack at 0.943 ns | `func` and `bist` +41.8 ps, `shift` +1,236.7 ps |
| Setup at TT and FF | no negative slack | +222.2 ps at TT, +263.2 ps at FF |
| Hold, every mode | no negative slack | +28.2 ps at SS, +19.2 ps at TT, +10.1 ps at FF |
| Slew, capacitance, fanout | Liberty limits | no pin over a limit |
| Register clock slew | at most 60 ps at TT | 34.9 ps |
| Block interval ratio | at most 1.25 | 1.047 |
| Cells after synthesis | at most 100,000 | 51,441 (12,089 registers) |
| Placed instances | about 50,000 | 60,113 (612 spare cells among them) |
| Clock gating | full | 200 gates, 10,382 of 12,089 functional flip-flops (85.9%) |
| Outline | 3:2 rectangle less its north-east quarter, die at most 49,685 um^2 | 273.024 x 181.980 um |
| SLVT share of instances | at most 28% | 9.44% |
| Static IR drop at the workload's power, worst rail | 2.4% | 1.36% on VSS, 0.80% on VDD |
| Static IR drop at 1.25 times that power | 3% of 0.63 V | VDD 1.11%, VSS 1.89% |
| Power at the workload | 57.0 mW as the release 1.1 target | 58.1 mW, an estimate |
| Routing, DRC, LVS | clean | 0 router faults, DRC 0 in the judged rules, LVS passes, DRC windows 275 of 532 |
| Bench coverage | 90% of lines and branches | 98.8% of lines, 97.7% of branches |
| Mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, and 18 of 20 |

The block interval ratio is cycles x lanes / (36 x blocks). The ratio counts the cycles from the first result of
row 1 to the first result of row H-1 of the workload frame, against the (H-2) W blocks between them.

## Releases

Each release builds from its own commit; the tree does not rebuild them. Targets and what each writes are in the
Releases document (`doc/releases.rst`), section Building the releases.

| Release | Commit to check out | make target | What it changed | Sign-off |
|---|---|---|---|---|
| 1.0 | 2ba316b | `make signoff` (`route-15`) | the first release | `signoff-7`, `signoff-8`, `release-1`, `release-2`: PASS |
| 1.1 | 34ea0bd | `make signoff` (`route-16`) | area and power recovery | `signoff-9`, `signoff-10`, `release-3`: PASS |
| 1.2 | c1104b4 | `make eco-1.2` after `make layout` (`eco-4`, hash-checked) | `LAYER_CONTROL`, the foreground rule, `REVISION` on tie cells, spare cells | `signoff-11`, `signoff-12`, `release-4`: PASS |
| 1.3 | c1104b4 | `make eco-1.3` after `make eco-1.2` (`eco13-1`, hash-checked) | `ignore_past_flags` only where `PHASE` is 32 or more, `REVISION` 0x13, metal only | `signoff-13`: OPEN, `release-5`: FAIL at the release bars, both on two `tool:` rows |
| 2.0 | the tree | none yet | 1.2 GHz speed grade, `REVISION` 0x20 | none yet at 0.833 ns; at 0.943 ns `signoff-15`, `signoff-16`: PASS (not a release) |

## Building and testing

The flow needs the tools that `tools/README.rst` names with the step each one runs, the ASAP7 platform of the open
flow under `$FLOW_HOME`, and the sign-off command `signoff`, a tool the project needs. `build/` holds every result
and is never committed. Runs use eight threads (`THREADS`), so that they repeat exactly.

The test command is `make ci`, which `.ci/run` calls after installing its packages: the bench with coverage and
mutants, x-sites, synthesis, floorplan, grid, placement, the early sign-off of constraints and taps, equivalence of
the placed netlist and the floorplan check, all at 0.943 ns. Run `ci-38d` passed every step.

| Target | What it does |
|---|---|
| `make synth`, `make floorplan pdn place` | synthesis and placement of the tree's design |
| `make layout` | the tree's layout, through routing and finishing |
| `make layouts`, `make signoff`, `make release` | the layout with its GDS and views, its sign-off (`signoff/retimer.toml`), then the own checks; `release` at the release bars |
| `make TRIAL=833 trial-report`, `make trial-record` | a trial at another core period in `build/trial-833` (`TRIAL_NAME=slvt` swaps to SLVT by slack), and its record by path class |
| `make release-eco ECO=NAME ECO_KIND=patch/metal` | a later release as an ECO on a signed-off layout, from the patches in `eco/NAME` |
| `make early`, `make equiv`, `make check-floorplan` | constraint, equivalence and floorplan checks of the placement |
| `make x-sites` | the places where the RTL can give x, and the proof that none reaches a register, macro pin or output |
| `make drc-windows`, `make bump-currents`, `make worst-paths` | DRC windows judged, bump currents and worst paths, after `make signoff` |

The own checks of a layout are `check-power-sources`, `check-floorplan`, `check-xprop`, `check-slvt`,
`check-scan`, `check-bist`, `check-ir`, `check-views` and `clock-gating`; an ECO's layout adds `spare-reach`, and a
metal-only one `metal-change`. Each, and the trial record, was seen to fail on the inputs in `tests/cases/`.

## Open

- **Release 2.0 is not built.** Its RTL changes for speed, layout and sign-off at 0.833 ns come next. With the
  placement under the notch, one end fails on repaired global routes at 0.833 ns: `in_tvalid` into the ingest
  behind its hold padding, -14.8 ps (`trial-833-2`); `runs/trial_833.rst` names a change within the same cycles
  for it and for the classes that failed in `trial-833` before the mends. The start of placement at 0.833 ns is
  over the floorplan's bar (53.51%), and the lane-to-bank clock spread (33.3 ps on those global routes, 23.5 ps
  on the tree stage's estimates) over the plan's 20 ps. Detailed routing and hold repair at 0.833 ns are
  untried.
- **The tree's layout is signed off at 0.943 ns only** (`signoff-15`, `signoff-16`). It misses release 1.1's targets of
  register clock spread at FF (38.8 ps against 30 ps) and power (57.86 mW against 57.0 mW), as the releases
  do. CI stops at placement.
- The start of placement with the tree's netlist is 53.49% of the L, 0.01 points inside the floorplan's bar:
  synthesis of the BIST request mend gave 52,682 cells against 51,161 before (`runs/notch_strip.rst`).
- **Release 1.3 is not signed off**: the goals `cells_added` and `cells_removed` read 1 each against 0 because
  the sign-off counts a tie cell with an open output as absent. They stay `tool:` rows of `signoff/pending` at
  c1104b4; `make metal-change` and the stage's own count stand in. Tried again in run `retry13-1`: a side clone
  at c1104b4 rebuilt `route-16`, `eco-4` and `eco13-1` byte for byte on this machine (`make layouts`, the hash
  checks pass), and `signoff run signoff/retimer-1.3.toml --only frozen,goals` (sign-off 1.6d) passed `frozen`
  and read the two goals at 1 again.
- The release 1.1 targets of register clock spread at FF (33.2 ps against 30 ps) and power (58.1 mW against 57.0
  mW) stay missed, rows of `signoff/pending` (Release 1.1).
- **Releases 1.0 to 1.3 have the four core reset faults** that the tree's sources mend: a BIST request lost at a
  core reset, the set captured while the ring may load a new one after a short core reset, no quiet interval
  after the BIST select falls with a core reset, and `issue_to_score` firing after resets of two to six edges
  (the Releases document, section Core reset faults of releases 1.0 to 1.3). No ECO mends their layouts; the
  tree's next layout is built with the mends.
- Two mutants survive in the bank queue's control (`rtl/field_bank.sv` lines 174 and 175); the bench has no
  better test for them yet.
- From a random power-up state, the RTL's assertions in `config_sync`, `field_bank` and `trajectory_buffer`
  fire at the first `clk` edge, before the core's reset has passed its synchronizer (15 of 40 draws of
  `powerup-probe`); the bench starts from the simulator's default state and does not see it.
- The Releases document lists the older open items of each release (surviving mutants, DRC windows judged,
  the hold and extraction notes).
