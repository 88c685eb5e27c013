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

# The release 1.2 models: the retire pipeline at the RTL's timing, with and without the refresh mask
.PHONY: model-eco2
model-eco2: eco2-sources
	$(MAKE) -C $(ECO2_SRC)/model BUILD=$(CURDIR)/build/eco2/model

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
SIGNOFF_ECO2_RUN = signoff run signoff/$(TOP)_eco2.toml
SIGNOFF_ECO3_RUN = signoff run signoff/$(TOP)_eco3.toml
SIGNOFF = $(SIGNOFF_RUN) -j $(SIGNOFF_CORES)
SIGNOFF_ECO = $(SIGNOFF_ECO_RUN) -j $(SIGNOFF_CORES)
SIGNOFF_ECO2 = $(SIGNOFF_ECO2_RUN) -j $(SIGNOFF_CORES)
SIGNOFF_ECO3 = $(SIGNOFF_ECO3_RUN) -j $(SIGNOFF_CORES)
SIGNOFF_OUT = build/signoff_runs

.PHONY: ci ci-bench ci-early ci-equivalence ci-eco1 ci-eco2 ci-eco3 signoff signoff-releases unit unit-eco1 unit-eco2 \
	unit-eco3

# Continuous integration: the frozen design's bench, coverage and mutants, the flow through placement,
# its early sign-off and equivalence; release 1.1's lock and design checks; release 1.2's unit benches,
# model self-test and its fault on release 1.1; release 1.3's unit benches, bench, coverage and
# mutants, and its faults on release 1.2
ci: lint unit ci-bench ci-eco1 ci-eco2 ci-eco3 place check-floorplan ci-early ci-equivalence check-tests \
	check-reset-rtl

# Unit testbenches of the lane, dispatch, retire and ring units
unit:
	sh tests/unit/run_lane_tb.sh
	sh tests/unit/run_dispatch.sh
	sh tests/unit/run_retire.sh
	sh tests/unit/run_ring.sh

ci-bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

# Release 1.1: the ring unit bench and the model's self-test, then its lock and design checks. Its
# bench, coverage and mutant checks left CI with release 1.2, whose bench holds every run and phase of
# release 1.1's and whose RTL differs from release 1.1's only in the retire arbiter's refresh mask. Its
# fault on release 1.0 (make eco1-frozen-bench, runs/013) left too, to keep CI near 20 minutes, since
# the release 1.1 bench and the release 1.0 RTL that it reads no longer change.
unit-eco1: eco-sources
	cd $(ECO_SRC) && sh tests/unit/run_ring.sh
	cd $(ECO_SRC) && python3 -m model.selftest

ci-eco1: unit-eco1
	$(SIGNOFF_ECO) --only lock,design --out $(SIGNOFF_OUT)/eco1_design

# Release 1.2: the retire and ring unit benches, the model's self-test and its fault on release 1.1,
# then its lock and design checks. Its bench, coverage and mutant checks left CI with release 1.3,
# whose bench holds every run and phase of release 1.2's.
unit-eco2: eco2-sources
	cd $(ECO2_SRC) && sh tests/unit/run_retire.sh
	cd $(ECO2_SRC) && sh tests/unit/run_ring.sh
	cd $(ECO2_SRC) && python3 -m model.selftest
	$(MAKE) --no-print-directory eco2-frozen-bench

ci-eco2: unit-eco2
	$(SIGNOFF_ECO2) --only lock,design --out $(SIGNOFF_OUT)/eco2_design

# Release 1.3: the dispatch, retire and ring unit benches and its faults on release 1.2, then the
# sign-off bench checks
unit-eco3: eco3-sources
	cd $(ECO3_SRC) && sh tests/unit/run_dispatch.sh
	cd $(ECO3_SRC) && sh tests/unit/run_retire.sh
	cd $(ECO3_SRC) && sh tests/unit/run_ring.sh
	$(MAKE) --no-print-directory eco3-frozen-bench

ci-eco3: unit-eco3
	$(SIGNOFF_ECO3) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/eco3_bench

ci-early: $(PLACE_DB)
	$(SIGNOFF) --early $(FLOW_DIR)/place/$(TOP).def --out $(SIGNOFF_OUT)/early

ci-equivalence: $(PLACE_DB)
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(FLOW_DIR)/place/$(TOP).v

# Full sign-off from a clean checkout
# Every release is rebuilt to GDS, each from the release before it, whose DEF must first match its
# recorded hash. The command then runs with --record on the newest release alone, followed by the
# project's own checks on its layout, its faults on the release before it and the equivalence
# checker's proofs of its netlists. One sign-off process at a time keeps the run inside the machine's
# memory: two side by side peaked at 47.0 GB of 47.0 (runs/015). Releases 1.0 to 1.2 keep their
# recorded runs (runs/012, runs/015, runs/016); make signoff-releases runs every configuration, one
# after the other.
signoff: final eco1 eco2 eco3
	@$(MAKE) --no-print-directory eco1-base-check eco2-base-check eco3-base-check eco3-release-check
	@mkdir -p $(SIGNOFF_OUT)
	$(SIGNOFF_ECO3) --record --out $(SIGNOFF_OUT)/eco3 2>&1 | tee $(SIGNOFF_OUT)/eco3.log
	@grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/eco3.log \
		|| { echo "signoff: release 1.3 is not signed off, see $(SIGNOFF_OUT)/eco3.log"; exit 1; }
	$(MAKE) --no-print-directory checks-eco3
	$(MAKE) --no-print-directory eco3-frozen-bench
	$(MAKE) --no-print-directory equivalence-eco3 EQUIVALENCE_CPUS=0-3

# Every release's configuration, one after the other, each with its figures recorded
signoff-releases: final eco1 eco2 eco3
	@$(MAKE) --no-print-directory eco1-base-check eco2-base-check eco3-base-check eco3-release-check
	@mkdir -p $(SIGNOFF_OUT)
	@failed=""; for config in $(TOP) $(TOP)_eco1 $(TOP)_eco2 $(TOP)_eco3; do \
		signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/$$config \
			2>&1 | tee $(SIGNOFF_OUT)/$$config.log; \
		grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$$config.log || failed="$$failed $$config"; done; \
	if [ -n "$$failed" ]; then echo "signoff-releases: not signed off:$$failed"; exit 1; fi
