SYNTH := gatesyn
PNR = laypnr -exit -no_init -threads $(THREADS)
# router-specific steps that the layout stages call by a neutral name
PNR_HOOKS := tools/pnr_hooks.tcl
EQUIV := eqcheck
SIM := poppy

# synthesis, whose run record turns a failed constraint into a failed run
SYNTH_VT ?= R L SL
SYNTH_DONT_USE ?= DFFHQx4_ASAP7_75t_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_SLVT_LIMIT ?= 0.28
SYNTH_EFFORT ?= high
SYNTH_AIM ?= 0.95
SYNTH_RUN = env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) TOP=$(TOP) \
	RTL="$(RTL)" SDC=$(SDC) CORE_PERIOD_PS=$(CORE_PERIOD_PS) SYNTH_VT="$(SYNTH_VT)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SLVT_LIMIT=$(SYNTH_SLVT_LIMIT) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_AIM=$(SYNTH_AIM) \
	$(SYNTH) --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl

# equivalence of a netlist against the RTL, run in a real folder with its inputs in in/
EQUIV_LIBS = $(foreach vt,$(SYNTH_VT),$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
EQUIV_WALL_S ?= 600
EQUIV_REF = $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL)
EQUIV_NETLIST = $(PYTHON) tools/drop_output.py $(2) $(TOP) scan_out $(1)/in/net.v
EQUIV_JOB = sed -e 's|@LIBERTY@|$(subst $(space),$(comma) ,$(patsubst %,"%",$(strip $(EQUIV_LIBS))))|' \
	-e 's|@TOP@|$(TOP)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' -e 's|@THREADS@|$(THREADS)|' tools/equiv.yaml > $(1)/job.yaml
EQUIV_RUN = (cd $(1) && $(EQUIV) --config job.yaml > equiv.log 2>&1)

# simulation of the project's checks, compiled and run at once in four states: $(1) top, $(2) files and plusargs
SIM_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --top $(1) $(2)
# netlists run with the kit's cell models, whose timing checks are left out
SIM_NETLIST_RUN = $(SIM) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top $(1) $(2)
SIM_INCLUDE = -I$(1)
SIM_DEFINE = -D$(1)

empty :=
space := $(empty) $(empty)
comma := ,
