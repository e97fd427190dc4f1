include tools/tools.mk

THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP := retimer
CONFIG := signoff/retimer.toml

# core clock period in ps: the design description's first clock, unless given. The constraints read it from
# this one variable in every stage (constraints/core_clock.tcl).
ifndef CORE_PERIOD_PS
CORE_PERIOD_PS := $(shell $(PYTHON) -c 'import json; print(round(1000 * json.load(open("design.json"))["clocks"][0]["period_ns"]))')
endif

SYNTH_DIR := build/synth
# the layout always takes the tree's own synthesis, also in the calls that an ECO makes with its copy's
# synthesis as SYNTH_DIR
BASE_SYNTH_DIR := build/synth
PNR_DIR := build/pnr
EQUIV_DIR := build/equiv

# A trial of the tree at another core period (TRIAL=833 gives 833 ps) builds its synthesis and layout in
# build/trial-PERIOD with the settings of flow/trial.tcl, or in build/trial-PERIOD-NAME with those of
# flow/trial_NAME.tcl (TRIAL_NAME=NAME); both read flow/settings.tcl first. CI runs no trial.
TRIAL ?=
TRIAL_NAME ?=
ifneq ($(TRIAL),)
CORE_PERIOD_PS := $(TRIAL)
TRIAL_DIR := build/trial-$(TRIAL)$(if $(TRIAL_NAME),-$(TRIAL_NAME))
SYNTH_DIR := build/trial-$(TRIAL)/synth
BASE_SYNTH_DIR := $(SYNTH_DIR)
PNR_DIR := $(TRIAL_DIR)/pnr
EQUIV_DIR := $(TRIAL_DIR)/equiv
SETTINGS := flow/trial$(if $(TRIAL_NAME),_$(TRIAL_NAME)).tcl
endif

# A later release made as an ECO on a signed-off layout (ECO=NAME) takes the patches in eco/NAME, applied in order
# to a copy of the tree's sources in build/eco-NAME/src, and builds its layout in build/eco-NAME from the layout
# ECO_START (the tree's own by default). ECO_KIND is patch, a functional patch with new cells where needed, or
# metal, a change of metal alone whose connection changes are the Tcl file ECO_CHANGES. A target of one layout
# given ECO=NAME works on that ECO's copy, synthesis and layout.
ECO ?=
ifneq ($(ECO),)
ECO_DIR := build/eco-$(ECO)
ECO_PATCHES ?= $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_KIND ?= patch
ECO_START ?= $(PNR_DIR)
ECO_CHANGES ?= eco/$(ECO)/metal.tcl
ifeq ($(filter $(ECO_KIND),patch metal),)
$(error ECO_KIND is patch or metal)
endif
START_LAYOUT := $(ECO_START)
SYNTH_DIR := $(ECO_DIR)/synth
DESIGN := $(ECO_DIR)/src/design.json
LAYOUT_DIR := $(ECO_DIR)
endif
EARLY_DIR := build/signoff/retimer.early
BENCH_DIR := build/signoff/retimer.bench

# the design's sources: the tree's, or an ECO's patched copy
DESIGN ?= design.json
RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SDC := constraints/func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
SIGNOFF_CONFIG := $(CONFIG) signoff/retimer.limits.toml $(DESIGN)
SETTINGS ?= flow/settings.tcl
FLOW_SETUP := flow/setup.tcl flow/settings.tcl $(if $(TRIAL),flow/trial.tcl) $(SETTINGS)

# the bench passes, so its mutants and coverage are checked with it; they repeat the runs many times and get
# most of the machine
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
BENCH_JOBS ?= 12

PIN_ORDER ?= flow/pins.txt
PNR_ENV = BUILD_DIR=$(PNR_DIR) THREADS=$(THREADS) CORE_PERIOD_PS=$(CORE_PERIOD_PS) NETLIST=$(BASE_SYNTH_DIR)/$(TOP).v SDC=$(SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(SETTINGS) PIN_ORDER=$(PIN_ORDER) PNR_HOOKS=$(PNR_HOOKS)
# the layout that a target works on: release 1.1's by default, or an ECO's folder
LAYOUT_DIR ?= $(PNR_DIR)
layout_env = BUILD_DIR=$(1) THREADS=$(THREADS) CORE_PERIOD_PS=$(CORE_PERIOD_PS) NETLIST=$(SYNTH_DIR)/$(TOP).v SDC=$(SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(SETTINGS) PIN_ORDER=$(PIN_ORDER) PNR_HOOKS=$(PNR_HOOKS)
LAYOUT_ENV = $(call layout_env,$(LAYOUT_DIR))

.PHONY: all synth floorplan pdn place early equiv check-floorplan bench ci clean FORCE
.DELETE_ON_ERROR:

all: place

# content stamps
# A stage's stamp is the hash of its inputs' content and of its command, and is replaced only when that hash
# changes, so a stage is remade when what it reads changes and not when a file is merely touched. Each make
# writes its own temporary copy, so that two makes sharing a stage (two trials of one synthesis) do not clash.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(subst ','\'',$(1))'; } | sha256sum > $@.new.$$$$; \
		if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
endef

# synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: $(RTL) $(CONSTRAINTS) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_RUN))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/area.txt

# layout
floorplan: $(PNR_DIR)/1_floorplan.odb

$(PNR_DIR)/1_floorplan.sha: $(BASE_SYNTH_DIR)/$(TOP).v $(CONSTRAINTS) $(FLOW_SETUP) flow/floorplan.tcl flow/scan_insert.tcl \
		$(PIN_ORDER) FORCE
	$(call stamp,$(PNR_ENV) $(PNR))

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha
	$(PNR_ENV) $(PNR) flow/floorplan.tcl > $(PNR_DIR)/1_floorplan.log 2>&1 || { tail -n 40 $(PNR_DIR)/1_floorplan.log; exit 1; }

pdn: $(PNR_DIR)/2_pdn.odb

$(PNR_DIR)/2_pdn.sha: $(PNR_DIR)/1_floorplan.odb $(CONSTRAINTS) $(FLOW_SETUP) flow/pdn.tcl FORCE
	$(call stamp,$(PNR_ENV) $(PNR))

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/2_pdn.sha
	$(PNR_ENV) $(PNR) flow/pdn.tcl > $(PNR_DIR)/2_pdn.log 2>&1 || { tail -n 40 $(PNR_DIR)/2_pdn.log; exit 1; }

place: $(PNR_DIR)/3_place.odb

$(PNR_DIR)/3_place.sha: $(PNR_DIR)/2_pdn.odb $(CONSTRAINTS) $(FLOW_SETUP) flow/place.tcl flow/scan_stitch.tcl FORCE
	$(call stamp,$(PNR_ENV) $(PNR))

$(PNR_DIR)/3_place.odb: $(PNR_DIR)/3_place.sha
	$(PNR_ENV) $(PNR) flow/place.tcl > $(PNR_DIR)/3_place.log 2>&1 || { tail -n 40 $(PNR_DIR)/3_place.log; exit 1; }

$(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb
	@test -s $@ || { echo "$@ was not written by the placement stage"; exit 1; }

# A trial is judged on the tree stage's placement estimates and on the routing stage's repaired global routes:
# the routing stage stops after global routing (STOP_AFTER), writes 5_global_route.odb and its reports on those
# routes (flow/trial_reports.tcl). make trial-report TRIAL=833 adds those of the tree stage
# (flow/trial_paths.tcl), and make trial-record writes their tables by path class (flow/trial_classes.py).
TRIAL_REPORTS = $(PNR_DIR)/trial

$(PNR_DIR)/5_global_route.sha: $(PNR_DIR)/4_cts.odb $(CONSTRAINTS) $(FLOW_SETUP) flow/route.tcl flow/trial_reports.tcl \
		$(BACK_END) FORCE
	$(call stamp,STOP_AFTER=global_route TRIAL_REPORTS=$(TRIAL_REPORTS) $(PNR_ENV) $(PNR))

$(PNR_DIR)/5_global_route.odb: $(PNR_DIR)/5_global_route.sha
	STOP_AFTER=global_route TRIAL_REPORTS=$(TRIAL_REPORTS) $(PNR_ENV) $(PNR) flow/route.tcl \
		> $(PNR_DIR)/5_global_route.log 2>&1 || { tail -n 40 $(PNR_DIR)/5_global_route.log; exit 1; }

.PHONY: trial-report trial-record

trial-report: $(PNR_DIR)/5_global_route.odb
	@test -n "$(TRIAL)" || { echo "trial-report: give TRIAL, the core period in ps"; exit 1; }
	$(PNR_ENV) TRIAL_REPORTS=$(TRIAL_REPORTS) $(PNR) flow/trial_paths.tcl > $(PNR_DIR)/trial_4_cts.log 2>&1 \
		|| { tail -n 40 $(PNR_DIR)/trial_4_cts.log; exit 1; }

# the record of trials whose reports are built: TRIAL_RECORD_RUNS lists FOLDER:LABEL, and the record names the
# commit of the flow and sources
TRIAL_RECORD_RUNS ?=
TRIAL_RECORD ?= runs/trial_classes.rst
TRIAL_RECORD_COMMIT ?=

trial-record:
	@test -n "$(TRIAL_RECORD_RUNS)" -a -n "$(TRIAL_RECORD_COMMIT)" || \
		{ echo "trial-record: give TRIAL_RECORD_RUNS and TRIAL_RECORD_COMMIT"; exit 1; }
	$(PYTHON) flow/trial_classes.py $(addprefix --trial ,$(TRIAL_RECORD_RUNS)) --commit $(TRIAL_RECORD_COMMIT) \
		--out $(TRIAL_RECORD)

# constraints and taps on the placed design
early: $(EARLY_DIR)/passed

$(EARLY_DIR).sha: $(PNR_DIR)/3_place.def $(CONSTRAINTS) $(SIGNOFF_CONFIG) FORCE
	$(call stamp,$(SIGNOFF) run $(CONFIG) --early)

$(EARLY_DIR)/passed: $(EARLY_DIR).sha
	rm -f $@
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) --out $(EARLY_DIR) --early $(PNR_DIR)/3_place.def
	touch $@

# equivalence of the placed netlist with the RTL
equiv: $(EQUIV_DIR)/passed

$(EQUIV_DIR).sha: $(PNR_DIR)/3_place.v $(SYNTH_DIR)/$(TOP).v $(RTL) tools/equiv.yaml tools/drop_output.py FORCE
	$(call stamp,$(EQUIV_REF) $(EQUIV_NETLIST) $(EQUIV_JOB))

$(EQUIV_DIR)/passed: $(EQUIV_DIR).sha
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call EQUIV_REF,$(realpath build)/equiv) > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	$(call EQUIV_NETLIST,$(realpath build)/equiv,$(PNR_DIR)/3_place.v)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call EQUIV_JOB,$(EQUIV_DIR))
	$(call EQUIV_RUN,$(realpath build)/equiv) || { tail -n 20 $(EQUIV_DIR)/equiv.log; exit 1; }
	@tail -n 1 $(EQUIV_DIR)/equiv.log
	touch $@

# floorplan rules on the placed design
FLOORPLAN_DIR ?= $(PNR_DIR)

check-floorplan: $(FLOORPLAN_DIR)/3_place.def
	$(PYTHON) checks/floorplan_check.py $(FLOORPLAN_DIR) --pins $(PIN_ORDER)

# project checks, written to build/checks
CHECK_DIR := build/checks
CHECK_NETLIST ?= $(PNR_DIR)/3_place.v
CHECK_CHAINS ?= $(dir $(CHECK_NETLIST))scan_chains.txt
CHECK_DEF ?= $(PNR_DIR)/3_place.def
BUMPS ?= $(PNR_DIR)/bumps.txt
POWER_SOURCES ?= signoff/power_sources.toml
IR_DIR ?= build/signoff/$(TOP)/ir
SIM_TIMEOUT_S ?= 600
MACRO_MODELS := sim/fakeram_256x128.sv sim/fakeram_256x64.sv
CELL_MODELS := $(CHECK_DIR)/models/cells.v
CHECK_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
NETLIST_MODELS = $(PYTHON) checks/cell_models.py --platform $(PLATFORM_DIR) --netlist $(CHECK_NETLIST) --also $(MACRO_MODELS)

# a simulation passes on exit 0 with its pass line: $(1) command, $(2) log, $(3) pass line
define sim_check
	timeout $(SIM_TIMEOUT_S) $(1) > $(2) 2>&1; status=$$?; tail -n 12 $(2); test $$status -eq 0 && grep -q '^$(3)' $(2)
endef

.PHONY: check-scan check-xprop check-slvt check-ir check-bist power-sources check-power-sources

$(CELL_MODELS): checks/cell_models.py
	$(PYTHON) checks/cell_models.py --platform $(PLATFORM_DIR) --out $@

SCAN_SIM = $(call SIM_NETLIST_RUN,scan_shift_tb,$(call SIM_INCLUDE,$(CHECK_DIR)/scan) $(CELL_MODELS) $(MACRO_MODELS) \
	$(CHECK_NETLIST) checks/scan_shift_tb.sv)

check-scan: $(CHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/scan
	$(NETLIST_MODELS)
	$(PYTHON) checks/scan_chains.py $(CHECK_CHAINS) $(CHECK_NETLIST) --spares 'spare_*' --out $(CHECK_DIR)/scan/scan_chains.svh
	$(call sim_check,$(SCAN_SIM),$(CHECK_DIR)/scan/shift.log,SCAN SHIFT PASS)

# files named in XPROP_REPLACE stand in for the RTL files of the same name
XPROP_REPLACE ?=
XPROP_RTL = $(filter-out $(addprefix rtl/,$(notdir $(XPROP_REPLACE))),$(RTL)) $(XPROP_REPLACE)
XPROP_SIM = $(call SIM_RUN,xprop_tb,$(CELL_MODELS) $(MACRO_MODELS) $(XPROP_RTL) checks/xprop_tb.sv)

check-xprop: $(XPROP_RTL) $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/xprop
	$(call sim_check,$(XPROP_SIM),$(CHECK_DIR)/xprop/xprop.log,XPROP PASS)

check-slvt: $(CHECK_DEF)
	$(PYTHON) checks/slvt_share.py $(CHECK_DEF) --lef $(CHECK_LEFS) --limit 28

# The sign-off solves the grid at its typical corner's supply, and the limit is 3% of the slow corner's.
IR_SOLVED_LIB = $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*))
IR_LIMIT_LIB = $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*))

check-ir:
	$(PYTHON) checks/ir_map.py $(IR_DIR) --solved-lib $(IR_SOLVED_LIB) --limit-lib $(IR_LIMIT_LIB) --scale 1.25 \
		--limit-pct 3 --out $(CHECK_DIR)/ir

# a clean run, then one stuck bit in a trajectory buffer macro and one in a field bank macro
BIST_MACROS ?= $(MACRO_MODELS)
BIST_ARGS ?=
BIST_STUCK_MODELS := tests/cases/bist_stuck_bit/fakeram_256x128.sv tests/cases/bist_stuck_bit/fakeram_256x64.sv
BIST_SIM = $(call SIM_NETLIST_RUN,bist_tb,$(call SIM_DEFINE,STUCK_BIT=37) $(CELL_MODELS) $(1) $(CHECK_NETLIST) \
	checks/bist_tb.sv $(2))

check-bist: $(CHECK_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)/bist
	$(NETLIST_MODELS)
	$(call sim_check,$(call BIST_SIM,$(BIST_MACROS),$(BIST_ARGS)),$(CHECK_DIR)/bist/clean.log,BIST CHECK PASS)
	$(call sim_check,$(call BIST_SIM,$(BIST_STUCK_MODELS),'+stuck_macro=u_buffer.macro[3]' \
		'+expect_fail=u_buffer.macro[3]'),$(CHECK_DIR)/bist/stuck_buffer.log,BIST CHECK PASS)
	$(call sim_check,$(call BIST_SIM,$(BIST_STUCK_MODELS),'+stuck_macro=bank[4]' '+expect_fail=bank[4]'),$(CHECK_DIR)/bist/stuck_bank.log,BIST CHECK PASS)

# distance from the core rows to the nearest spare cells, by kind
SPARE_LIMIT_UM ?= 40

.PHONY: spare-reach

spare-reach: $(CHECK_DEF)
	$(PYTHON) checks/spare_reach.py $(CHECK_DEF) --lef $(CHECK_LEFS) --limit $(SPARE_LIMIT_UM) \
		--out $(CHECK_DIR)/spare_reach.txt

# clock gates and the flip-flops behind them, by unit
.PHONY: clock-gating

clock-gating: $(CHECK_NETLIST)
	$(PYTHON) checks/clock_gating.py $(CHECK_NETLIST)

# DRC windows judged by the sign-off's runs, with the seeds of extra runs in their own folders
DRC_RUNS ?= $(SIGNOFF_DIR)
.PHONY: drc-windows

drc-windows:
	@mkdir -p $(CHECK_DIR)
	$(GDS_PYTHON) checks/drc_windows.py $(DRC_RUNS) --def $(LAYOUT_DIR)/final.def --out $(CHECK_DIR)/drc_windows.txt

# sign-off feed points from the bump list of the power grid stage
power-sources:
	$(PYTHON) checks/power_sources.py $(BUMPS) --out $(POWER_SOURCES)

check-power-sources:
	$(PYTHON) checks/power_sources.py $(BUMPS) --check $(POWER_SOURCES)

# current of each bump in the sign-off's IR run
BUMP_SIGNOFF ?= build/signoff/$(TOP)

.PHONY: bump-currents

bump-currents:
	$(PYTHON) checks/bump_currents.py $(BUMP_SIGNOFF) --sources $(POWER_SOURCES) --bumps $(BUMPS) \
		--out $(CHECK_DIR)/bump_currents.rst

# places where the RTL can give x, and a proof that none reaches a register, macro pin or output. Arrays stay
# registers, since the solver takes no memories, and registers and boxes are cut into ports, so that each query
# covers every state.
# Registers that write slices of one variable from processes of their own (a gated group each) drive one net
# from several flip-flops; splitnets gives each its own net, so that each is cut into a port of its own rather
# than leaving bits without a driver, which the solver reads as x.
YOSYS ?= yosys
X_SITES_DIR ?= build/x_sites
X_SITES_LIBS = $(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib*)) \
	$(firstword $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_*.lib*)) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
X_SITES_READ = read_liberty -lib $(X_SITES_LIBS); \
	read_slang --no-implicit-memories --ignore-assertions --top $(TOP) $(RTL); hierarchy -top $(TOP); \
	proc; flatten; memory_map; async2sync; dffunmap; opt_clean; splitnets -driver; \
	expose -evert-dff t:$$dff; delete t:$$dff; expose -evert c:* t:$$* %d; opt_clean; \
	write_json $(X_SITES_DIR)/design.json

.PHONY: x-sites

x-sites: $(RTL)
	rm -rf $(X_SITES_DIR)
	@mkdir -p $(X_SITES_DIR)
	$(YOSYS) -q -l $(X_SITES_DIR)/read.log -p '$(X_SITES_READ)'
	$(PYTHON) checks/x_sites.py $(X_SITES_DIR)/design.json --top $(TOP) --yosys $(YOSYS) --out $(X_SITES_DIR)

# bench and the checks of the sources
bench:
	$(SIGNOFF) run $(CONFIG) -j $(BENCH_JOBS) --out $(BENCH_DIR) --only $(BENCH_CHECKS)

# continuous integration, stopping at the first failure
CI_STEPS := bench x-sites synth floorplan pdn place early equiv check-floorplan

ci:
	@passed=0; \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
		else \
			echo "ci: $$step failed in $$(( $$(date +%s) - start )) s"; echo "$$passed passed, 1 failed"; exit 1; \
		fi; \
	done; \
	echo "$$passed passed, 0 failed"

clean:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(wildcard build/eco-* build/trial-*) $(EQUIV_DIR) $(EARLY_DIR) $(EARLY_DIR).sha \
		$(BENCH_DIR)

FORCE:

# clock tree, routing, final layout and its views
BACK_END := flow/timing.tcl
MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
GDS_PYTHON ?= $(PYTHON_EXE)
OPENROAD ?= openroad
FINAL_FILES := $(addprefix $(LAYOUT_DIR)/final,.def .v .sdc _shift.sdc _bist.sdc .lef _views.sdc _ss.spef _ff.spef)

.PHONY: cts route finish gds views eco picture

cts: $(PNR_DIR)/4_cts.odb

$(PNR_DIR)/4_cts.sha: $(PNR_DIR)/3_place.odb $(CONSTRAINTS) $(FLOW_SETUP) flow/cts.tcl $(BACK_END) FORCE
	$(call stamp,$(PNR_ENV) $(PNR))

$(PNR_DIR)/4_cts.odb: $(PNR_DIR)/4_cts.sha
	$(PNR_ENV) $(PNR) flow/cts.tcl > $(PNR_DIR)/4_cts.log 2>&1 || { tail -n 40 $(PNR_DIR)/4_cts.log; exit 1; }

route: $(PNR_DIR)/5_route.odb

$(PNR_DIR)/5_route.sha: $(PNR_DIR)/4_cts.odb $(CONSTRAINTS) $(FLOW_SETUP) flow/route.tcl $(BACK_END) FORCE
	$(call stamp,$(PNR_ENV) $(PNR))

$(PNR_DIR)/5_route.odb: $(PNR_DIR)/5_route.sha
	$(PNR_ENV) $(PNR) flow/route.tcl > $(PNR_DIR)/5_route.log 2>&1 || { tail -n 40 $(PNR_DIR)/5_route.log; exit 1; }

finish: $(LAYOUT_DIR)/final.odb

$(LAYOUT_DIR)/final.sha: $(LAYOUT_DIR)/6_eco.odb $(CONSTRAINTS) $(FLOW_SETUP) flow/finish.tcl flow/abstract_lef.py \
		flow/extract.tcl $(BACK_END) FORCE
	$(call stamp,OPENROAD=$(OPENROAD) $(LAYOUT_ENV) $(PNR))

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.sha
	OPENROAD=$(OPENROAD) $(LAYOUT_ENV) $(PNR) flow/finish.tcl > $(LAYOUT_DIR)/final.log 2>&1 \
		|| { tail -n 40 $(LAYOUT_DIR)/final.log; exit 1; }

$(FINAL_FILES): $(LAYOUT_DIR)/final.odb
	@test -s $@ || { echo "$@ was not written by the finishing stage"; exit 1; }

# GDS of the final layout, the macros without a layout of their own left as black boxes
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
PLATFORM_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(wildcard $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds))
BLACK_BOXES = $(foreach macro,$(MACROS),$(if $(wildcard $(PLATFORM_DIR)/gds/$(macro).gds),,$(macro)))
GDS_RUN = $(GDS_PYTHON) flow/gds.py --def $(LAYOUT_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(addprefix --lef ,$(PLATFORM_LEFS)) $(addprefix --gds ,$(PLATFORM_GDS)) $(addprefix --black-box ,$(BLACK_BOXES)) \
	--top $(TOP) --out $(LAYOUT_DIR)/final.gds

gds: $(LAYOUT_DIR)/final.gds

$(LAYOUT_DIR)/final.gds.sha: $(LAYOUT_DIR)/final.def flow/gds.py FORCE
	$(call stamp,$(GDS_RUN))

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.gds.sha
	$(GDS_RUN) > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }

# timing views, one session a corner
views: $(LAYOUT_DIR)/$(TOP)_ss.lib $(LAYOUT_DIR)/$(TOP)_ff.lib $(LAYOUT_DIR)/final.lef

$(LAYOUT_DIR)/views.sha: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final_views.sdc $(FLOW_SETUP) flow/views.tcl $(BACK_END) FORCE
	$(call stamp,$(LAYOUT_ENV) $(PNR))

$(LAYOUT_DIR)/$(TOP)_%.lib: $(LAYOUT_DIR)/views.sha
	CORNER=$* $(LAYOUT_ENV) $(PNR) flow/views.tcl > $(LAYOUT_DIR)/views_$*.log 2>&1 || { tail -n 40 $(LAYOUT_DIR)/views_$*.log; exit 1; }

# hand-off views against the netlist, the pin order and the constraints, after make gds views
VIEWS_DIR ?= $(LAYOUT_DIR)
# the pin order as the floorplan placed it, which the floorplan check holds to flow/pins.txt
VIEWS_PIN_ORDER ?= $(VIEWS_DIR)/pin_order.txt

.PHONY: check-views

check-views:
	$(PYTHON) checks/views_check.py $(VIEWS_DIR) --pin-order $(VIEWS_PIN_ORDER) --top $(TOP)

# a scripted ECO round on the routed database for the last violations
eco: $(PNR_DIR)/6_eco.odb

$(PNR_DIR)/6_eco.sha: $(PNR_DIR)/5_route.odb $(CONSTRAINTS) $(FLOW_SETUP) flow/eco.tcl $(PNR_HOOKS) $(BACK_END) FORCE
	$(call stamp,$(PNR_ENV) $(PNR))

$(PNR_DIR)/6_eco.odb: $(PNR_DIR)/6_eco.sha
	$(PNR_ENV) $(PNR) flow/eco.tcl > $(PNR_DIR)/6_eco.log 2>&1 || { tail -n 40 $(PNR_DIR)/6_eco.log; exit 1; }

# the tree's layout
.PHONY: layout

layout: $(PNR_DIR)/final.odb

# ECOs
# make release-eco ECO=NAME builds an ECO's layout: the patched copy of the sources, its synthesis, the ECO stage
# of its kind on the start layout and the finishing stage. Where flow/layout_NAME.sha256 holds the hash of the
# layout that was signed off, the final DEF must come out as that layout.
TREE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv)) design.json
ECO_SOURCE_RUN = $(PYTHON) flow/eco_source.py --out $(ECO_DIR)/src --patch $(ECO_PATCHES)

.PHONY: release-eco eco-source

ifneq ($(ECO_DIR),)
$(ECO_DIR)/src.sha: $(ECO_PATCHES) $(TREE_SOURCES) flow/eco_source.py FORCE
	$(call stamp,$(ECO_SOURCE_RUN))

$(ECO_DIR)/src/design.json: $(ECO_DIR)/src.sha
	$(ECO_SOURCE_RUN) > $(ECO_DIR)/src.log 2>&1 || { cat $(ECO_DIR)/src.log; exit 1; }

eco-source: $(ECO_DIR)/src/design.json

release-eco: $(ECO_DIR)/src/design.json
	@test -s $(START_LAYOUT)/final.odb || { echo "release-eco: the start layout $(START_LAYOUT) is not built"; exit 1; }
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory finish
	$(if $(wildcard flow/layout_$(ECO).sha256),cd $(ECO_DIR) && sha256sum --check --strict $(abspath flow/layout_$(ECO).sha256))
else
eco-source release-eco:
	@echo "$@: give ECO=NAME, with eco/NAME holding its patches"; exit 1
endif

# the ECO stages, for the ECO that ECO names
ifneq ($(ECO_DIR),)
ifeq ($(ECO_KIND),patch)
# functional patch
# The new synthesis, with the start's scan registers and chains and each new register stitched in, is the target
# that the router patches the start layout towards. The revision's tie cells are cut out of the target, so that
# the patch keeps them, and are put back by the stage.
ECO_KEPT_CELLS := u_ring.revision_bit*
ECO_TARGET_RUN = $(PYTHON) flow/eco_target.py $(SYNTH_DIR)/$(TOP).v --layout $(START_LAYOUT)/final.v \
	--chains $(START_LAYOUT)/scan_chains.txt --cut '$(ECO_KEPT_CELLS)' --cuts-out $(ECO_DIR)/cuts.txt \
	--out $(ECO_DIR)/target.v --chains-out $(ECO_DIR)/scan_chains.txt

$(ECO_DIR)/target.sha: $(SYNTH_DIR)/$(TOP).v $(START_LAYOUT)/final.v $(START_LAYOUT)/scan_chains.txt flow/eco_target.py FORCE
	$(call stamp,$(ECO_TARGET_RUN))

$(ECO_DIR)/target.v: $(ECO_DIR)/target.sha
	$(ECO_TARGET_RUN) > $(ECO_DIR)/target.log 2>&1 || { cat $(ECO_DIR)/target.log; exit 1; }

$(ECO_DIR)/6_eco.sha: $(ECO_DIR)/target.v $(START_LAYOUT)/final.odb $(START_LAYOUT)/bumps.txt $(CONSTRAINTS) $(FLOW_SETUP) \
		flow/eco_patch.tcl $(PNR_HOOKS) $(BACK_END) FORCE
	$(call stamp,$(call layout_env,$(ECO_DIR)) $(PNR))

$(ECO_DIR)/6_eco.odb: $(ECO_DIR)/6_eco.sha
	cp $(START_LAYOUT)/final.odb $(ECO_DIR)/0_start.odb
	cp $(START_LAYOUT)/bumps.txt $(START_LAYOUT)/pin_order.txt $(ECO_DIR)/
	$(call layout_env,$(ECO_DIR)) $(PNR) flow/eco_patch.tcl > $(ECO_DIR)/6_eco.log 2>&1 \
		|| { tail -n 40 $(ECO_DIR)/6_eco.log; exit 1; }
else
# change of metal alone
# Spare cells of the start take the new logic, and only the nets whose pins change are routed again. The
# synthesis of the copy is not read by the stage, and the sign-off proves the layout equal to it.
$(ECO_DIR)/6_eco.sha: $(START_LAYOUT)/final.odb $(START_LAYOUT)/bumps.txt $(START_LAYOUT)/scan_chains.txt $(CONSTRAINTS) \
		$(FLOW_SETUP) flow/eco_metal.tcl flow/extract.tcl $(ECO_CHANGES) $(BACK_END) FORCE
	$(call stamp,ECO_CHANGES=$(ECO_CHANGES) $(call layout_env,$(ECO_DIR)) $(PNR))

$(ECO_DIR)/6_eco.odb: $(ECO_DIR)/6_eco.sha
	cp $(START_LAYOUT)/final.odb $(ECO_DIR)/0_start.odb
	cp $(START_LAYOUT)/final.def $(ECO_DIR)/0_start.def
	cp $(START_LAYOUT)/bumps.txt $(START_LAYOUT)/pin_order.txt $(START_LAYOUT)/scan_chains.txt $(ECO_DIR)/
	ECO_CHANGES=$(ECO_CHANGES) OPENROAD=$(OPENROAD) $(call layout_env,$(ECO_DIR)) $(PNR) flow/eco_metal.tcl \
		> $(ECO_DIR)/6_eco.log 2>&1 \
		|| { tail -n 40 $(ECO_DIR)/6_eco.log; exit 1; }
endif
endif

# a change of metal alone against its start: every cell, fill cell and supply wire the same, and the layers on
# which the changed nets' wiring differs
METAL_CHANGE_START ?= $(START_LAYOUT)
METAL_CHANGE_LAYOUT ?= $(ECO_DIR)

.PHONY: metal-change

metal-change:
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) checks/metal_change.py $(METAL_CHANGE_START)/final.def $(METAL_CHANGE_LAYOUT)/final.def \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $(CHECK_DIR)/metal_change.txt 2>&1; \
		status=$$?; cat $(CHECK_DIR)/metal_change.txt; exit $$status

# picture of the final layout
PICTURE_RUN = QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/final.def IMAGE=$(LAYOUT_DIR)/final.png \
	PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -gui -no_splash flow/picture.tcl

picture: $(LAYOUT_DIR)/final.png

$(LAYOUT_DIR)/final.png.sha: $(LAYOUT_DIR)/final.def flow/picture.tcl FORCE
	$(call stamp,$(PICTURE_RUN))

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.png.sha
	$(PICTURE_RUN) > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }

# worst paths of the final layout
# The sign-off ranks the paths and the router times them again for depth and wire delay. The record names the
# run and commit of the layout, so both must be given.
WORST_PATHS_SIGNOFF ?= build/signoff/$(TOP)
WORST_PATHS_DIR ?= build/paths
WORST_PATHS_RECORD ?= runs/worst_paths.rst
WORST_PATHS_MODES ?= func bist
WORST_PATHS_RUN ?=
WORST_PATHS_COMMIT ?=
WORST_PATHS_SELECT = $(PYTHON) flow/worst_paths.py $(1) --signoff $(WORST_PATHS_SIGNOFF) --modes $(WORST_PATHS_MODES)
WORST_PATHS_TIMER = CORNER=$(1) PATH_DELAY=$(2) CORE_PERIOD_PS=$(CORE_PERIOD_PS) MODES="$(WORST_PATHS_MODES)" BUILD_DIR=$(WORST_PATHS_DIR) \
	LAYOUT_DIR=$(LAYOUT_DIR) THREADS=$(THREADS) SDC=$(SDC) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) flow/worst_paths.tcl \
	> $(WORST_PATHS_DIR)/timer_$(1).log 2>&1 || { tail -n 40 $(WORST_PATHS_DIR)/timer_$(1).log; exit 1; }

.PHONY: worst-paths

worst-paths:
	@test -n "$(WORST_PATHS_RUN)" -a -n "$(WORST_PATHS_COMMIT)" || \
		{ echo "worst-paths: give WORST_PATHS_RUN and WORST_PATHS_COMMIT of the layout"; exit 1; }
	rm -rf $(WORST_PATHS_DIR)
	mkdir -p $(WORST_PATHS_DIR)
	$(call WORST_PATHS_SELECT,select) --out $(WORST_PATHS_DIR)
	$(call WORST_PATHS_TIMER,SS,max)
	$(call WORST_PATHS_TIMER,FF,min)
	$(call WORST_PATHS_SELECT,record) --paths $(WORST_PATHS_DIR) --run $(WORST_PATHS_RUN) \
		--commit $(WORST_PATHS_COMMIT) --out $(WORST_PATHS_RECORD)

# placement picture, standard cells coloured by unit
PLACEMENT_PICTURE_RUN = $(GDS_PYTHON) flow/placement.py --def $(LAYOUT_DIR)/final.def \
	$(addprefix --lef ,$(PLATFORM_LEFS)) --out $(LAYOUT_DIR)/placement.png

.PHONY: placement-picture

placement-picture: $(LAYOUT_DIR)/placement.png

$(LAYOUT_DIR)/placement.png.sha: $(LAYOUT_DIR)/final.def flow/placement.py FORCE
	$(call stamp,$(PLACEMENT_PICTURE_RUN))

$(LAYOUT_DIR)/placement.png: $(LAYOUT_DIR)/placement.png.sha
	$(PLACEMENT_PICTURE_RUN) > $(LAYOUT_DIR)/placement.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/placement.log; exit 1; }

# sign-off, then the project's own checks on the layout; every step runs and the target fails if any of them
# failed. With ECO=NAME the layout is the ECO's and the configuration signoff/retimer-NAME.toml.
SIGNOFF_NAME := $(TOP)$(if $(ECO),-$(ECO))
SIGNOFF_DIR ?= build/signoff/$(SIGNOFF_NAME)
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=
FINAL_CHECKS := check-power-sources check-floorplan check-xprop check-slvt check-scan check-bist check-ir check-views \
	clock-gating
# checks of an ECO's layout, and of one made by metal alone
ECO_CHECKS := spare-reach
METAL_CHECKS := metal-change
OWN_CHECKS := $(FINAL_CHECKS) $(if $(ECO),$(ECO_CHECKS)) $(if $(filter metal,$(ECO_KIND)),$(METAL_CHECKS))
CHECK_VARS := LAYOUT_DIR=$(LAYOUT_DIR) CHECK_DIR=build/checks/$(SIGNOFF_NAME) CHECK_NETLIST=$(LAYOUT_DIR)/final.v \
	CHECK_DEF=$(LAYOUT_DIR)/final.def CHECK_CHAINS=$(LAYOUT_DIR)/scan_chains.txt BUMPS=$(LAYOUT_DIR)/bumps.txt \
	IR_DIR=$(SIGNOFF_DIR)/ir FLOORPLAN_DIR=$(PNR_DIR)

.PHONY: layouts signoff release own-checks

# the layout with its GDS and timing views
layouts: $(if $(ECO),release-eco,layout)
	@$(MAKE) --no-print-directory gds views

signoff: layouts
	@mkdir -p build/signoff; \
	failed=0; \
	$(SIGNOFF) run signoff/$(SIGNOFF_NAME).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) \
		> build/signoff/$(SIGNOFF_NAME).log 2>&1 || failed=1; \
	tail -n 3 build/signoff/$(SIGNOFF_NAME).log; \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	exit $$failed

# the project's own checks on the layout, after its sign-off run
own-checks:
	@failed=0; \
	$(foreach check,$(OWN_CHECKS),$(MAKE) --no-print-directory $(check) $(CHECK_VARS) \
		|| { failed=1; echo "own checks: $(SIGNOFF_NAME) $(check) failed"; };) \
	exit $$failed

# the release: the sign-off at its release bars, where nothing may be open, and the project's own checks
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS="--release $(RELEASE_ARGS)"
