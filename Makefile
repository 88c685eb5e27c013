# Terrapin-LAR build

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export TOP := terrapin_lar
export FLOW_DIR := build/flow
export FLOW_THREADS := 8

# ASAP7 kit, read where it is installed
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM := $(FLOW_HOME)/platforms/asap7
LIBERTY := $(PLATFORM)/lib/NLDM
VTS := LVT RVT SLVT

# Liberty of one corner for every threshold, the SRAM's typical view last
corner_libs = $(foreach vt,$(VTS), \
	$(LIBERTY)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIBERTY)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
	$(LIBERTY)/fakeram_256x64.lib
export SLOW_LIBS := $(strip $(call corner_libs,SS))
export FAST_LIBS := $(strip $(call corner_libs,FF))
export SYNTH_LIBS := $(SLOW_LIBS)
export TECH_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF := $(PLATFORM)/lef/fakeram_256x64.lef

RTL_FILES = $(shell grep -v -E '^[[:space:]]*(#|//|$$)' rtl/files.f)

SYNTH_NETLIST := $(FLOW_DIR)/synth/$(TOP).v
FLOORPLAN_DB := $(FLOW_DIR)/floorplan/$(TOP).odb
PLACE_DB := $(FLOW_DIR)/place/$(TOP).odb
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs

.PHONY: all synth floorplan place check-floorplan model bench lint clean-flow FORCE
all: place

# Content stamps
# A stage's stamp holds a hash of its inputs' contents and tool version, and is rewritten only when
# that hash changes, so a stage reruns on a real change and never on a touched date.
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo "$(3)"; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

SYNTH_INPUTS = rtl/files.f $(RTL_FILES) constraints/func.sdc tools/synth.tcl
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl constraints/func.sdc
PLACE_INPUTS = $(FLOORPLAN_DB) flow/settings.tcl flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl constraints/func.sdc

$(eval $(call stamp,synth,$(SYNTH_INPUTS),$(SYNTHESIS_VERSION) $(SYNTH_LIBS) $(FLOW_THREADS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(ROUTER_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(FLOW_THREADS)))
$(eval $(call stamp,place,$(PLACE_INPUTS),$(ROUTER_VERSION) $(FLOW_THREADS)))

# Fail a stage whose constraints name an object that is not in the design
define check_constraints
	@if grep -n -E '$(CONSTRAINT_MISSES)' $(1); then \
		echo "$(2): the constraints name objects that the design does not have"; exit 1; fi
endef

# Synthesis
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D) $(LOGS)
	$(SYNTHESIS) $(TOP) rtl/files.f constraints/func.sdc $(@D) 2>&1 | tee $(LOGS)/synth.log
	$(call check_constraints,$(LOGS)/synth.log,synth)

# Floorplan: outline, macros, pins, taps and power grid
floorplan: $(FLOORPLAN_DB)
$(FLOORPLAN_DB): $(STAMPS)/floorplan
	@mkdir -p $(@D) $(LOGS)
	$(ROUTER) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log
	$(call check_constraints,$(LOGS)/floorplan.log,floorplan)

# Placement: global placement, repair, detailed placement and the first timing
place: $(PLACE_DB)
$(PLACE_DB): $(STAMPS)/place
	@mkdir -p $(@D) $(LOGS)
	$(ROUTER) flow/place.tcl 2>&1 | tee $(LOGS)/place.log
	$(call check_constraints,$(LOGS)/place.log,place)
	python3 flow/check_floorplan.py $(FLOW_DIR)/place/$(TOP).def

check-floorplan: $(PLACE_DB)
	python3 flow/check_floorplan.py $(FLOW_DIR)/place/$(TOP).def

clean-flow:
	rm -rf $(FLOW_DIR)

# Reference model, testbench and lint
model:
	$(MAKE) -C model

bench:
	tb/run.sh

# The kit's cell models are read for the instantiated buffer and clock gate only.
LINT_CELLS := $(PLATFORM)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
lint:
	@mkdir -p build/lint
	@{ echo '`verilator_config'; \
	   for rule in SPECIFYIGN TIMESCALEMOD UNUSEDSIGNAL DECLFILENAME BLKSEQ UNDRIVEN; do \
	     echo "lint_off -rule $$rule -file \"$(PLATFORM)/verilog/stdcell/*\""; done; \
	   echo 'lint_off -rule DECLFILENAME -file "*/fakeram_256x64_model.sv"'; \
	   echo 'lint_off -rule UNUSEDPARAM -file "*/terrapin_pkg.sv"'; } > build/lint/kit.vlt
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module $(TOP) build/lint/kit.vlt -f rtl/files.f \
		tb/fakeram_256x64_model.sv $(LINT_CELLS)

FORCE:

# Clock trees, routing, ECO and GDS; the project's own sign-off checks
include flow/backend.mk
include flow/handoff.mk
include scripts/checks.mk
include tools/equivalence.mk
include eco/eco.mk

# Sign-off runs, each in its own folder
SIGNOFF_CORES ?= 8
SIGNOFF_RUN = signoff run signoff/$(TOP).toml
SIGNOFF_ECO_RUN = signoff run signoff/$(TOP)_eco1.toml
SIGNOFF = $(SIGNOFF_RUN) -j $(SIGNOFF_CORES)
SIGNOFF_ECO = $(SIGNOFF_ECO_RUN) -j $(SIGNOFF_CORES)
SIGNOFF_OUT = build/signoff_runs

.PHONY: ci ci-bench ci-early ci-equivalence ci-eco1 signoff unit unit-eco1

# Continuous integration: bench, coverage and mutants, the flow through placement, its early sign-off and
# equivalence, and the release 1.1 sources' unit benches, model self-test, bench, coverage and mutants
ci: lint unit ci-bench ci-eco1 place check-floorplan ci-early ci-equivalence check-tests check-reset-rtl

# Unit testbenches of the lane, dispatch, retire and ring units
unit:
	sh tests/unit/run_lane_tb.sh
	sh tests/unit/run_dispatch.sh
	sh tests/unit/run_retire.sh
	sh tests/unit/run_ring.sh

ci-bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

# The release 1.1 sources: the ring unit bench, the model's self-test, and the sign-off bench checks
unit-eco1: eco-sources
	cd $(ECO_SRC) && sh tests/unit/run_ring.sh
	cd $(ECO_SRC) && python3 -m model.selftest
	$(MAKE) --no-print-directory eco1-frozen-bench

ci-eco1: unit-eco1
	$(SIGNOFF_ECO) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco1_bench

ci-early: $(PLACE_DB)
	$(SIGNOFF) --early $(FLOW_DIR)/place/$(TOP).def --out $(SIGNOFF_OUT)/early

ci-equivalence: $(PLACE_DB)
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(FLOW_DIR)/place/$(TOP).v

# Full sign-off from a clean checkout: every stage to GDS for release 1.0 and its ECO, the command on
# each configuration with its figures recorded in runs/signoff.csv, then the project's own checks on
# both layouts and the equivalence checker's proofs of the ECO's netlists. The two runs go side by
# side, each pinned to its own 7 cores with SIGNOFF_SIDE_JOBS tools at a time. Memory binds: at 3 jobs
# each they peaked at 47.0 GB of the machine's 47.0, with both routing checks' tile sessions (9.0 and
# 7.6 GB) beside the two sign-off processes (13.8 and 10.1 GB), and passed (runs/015). Set
# SIGNOFF_SIDE = 0 on a smaller machine or with other work beside them: the runs then go one after the
# other on SIGNOFF_CORES jobs. Each run's log and exit status lie beside its folder, which the run
# empties first, and the target fails unless both end in SIGNOFF PASS.
SIGNOFF_SIDE ?= 1
SIGNOFF_SIDE_JOBS ?= 3
SIGNOFF_ECO_CPUS ?= 0-6
SIGNOFF_FULL_CPUS ?= 7-13
signoff: final eco1
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/eco1.rc $(SIGNOFF_OUT)/full.rc
ifeq ($(SIGNOFF_SIDE),1)
	@echo "signoff: both configurations side by side, $(SIGNOFF_SIDE_JOBS) jobs each, on CPUs $(SIGNOFF_ECO_CPUS) and $(SIGNOFF_FULL_CPUS)"
	{ taskset -c $(SIGNOFF_ECO_CPUS) $(SIGNOFF_ECO_RUN) -j $(SIGNOFF_SIDE_JOBS) --record \
		--out $(SIGNOFF_OUT)/eco1 > $(SIGNOFF_OUT)/eco1.log 2>&1; echo $$? > $(SIGNOFF_OUT)/eco1.rc; } & \
	{ taskset -c $(SIGNOFF_FULL_CPUS) $(SIGNOFF_RUN) -j $(SIGNOFF_SIDE_JOBS) --record \
		--out $(SIGNOFF_OUT)/full > $(SIGNOFF_OUT)/full.log 2>&1; echo $$? > $(SIGNOFF_OUT)/full.rc; } & \
	wait
	@tail -n 3 $(SIGNOFF_OUT)/eco1.log $(SIGNOFF_OUT)/full.log
else
	$(SIGNOFF_ECO) --record --out $(SIGNOFF_OUT)/eco1 2>&1 | tee $(SIGNOFF_OUT)/eco1.log
	$(SIGNOFF) --record --out $(SIGNOFF_OUT)/full 2>&1 | tee $(SIGNOFF_OUT)/full.log
endif
	@grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/eco1.log && grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/full.log \
		|| { echo "signoff: not signed off, see $(SIGNOFF_OUT)/eco1.log and full.log"; exit 1; }
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory checks-eco1
	$(MAKE) --no-print-directory equivalence-eco1 EQUIVALENCE_CPUS=0-3
	$(MAKE) --no-print-directory equivalence-eco1-netlist EQUIVALENCE_CPUS=0-3
