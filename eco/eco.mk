# Release 1.1: ring checks, a functional ECO on the routed database of release 1.0
#
# The frozen design's sources stay as they are. Each patch below changes a copy of them under
# build/eco1/src, from which the ECO is synthesized, simulated and signed off.

ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_FROZEN := rtl tb tests/unit tests/cases model design.json
ECO_STAMP := $(ECO_DIR)/stamps

$(eval $(call stamp,eco1_sources,$(shell find $(filter-out design.json,$(ECO_FROZEN)) -type f -not -name '*.pyc' | sort) \
	design.json $(ECO_PATCHES),eco1))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/.applied
$(ECO_SRC)/.applied: $(STAMPS)/eco1_sources
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/unit tests/cases $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
		echo "eco-sources: applying $$patch"; \
		patch --quiet --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@cd $(ECO_SRC) && find . -type f -not -name .applied -not -name '*.pyc' | sort | xargs sha256sum > .applied

# The patched RTL, synthesized by the flow's own script
ECO_SYNTH := $(ECO_DIR)/synth/$(TOP).v
ECO_NETLIST := $(ECO_DIR)/netlist/$(TOP).v
ECO_PATCH := $(ECO_DIR)/patch/patch.txt
ECO_DB := $(ECO_DIR)/eco/$(TOP).odb
ECO_FINAL_DEF := $(ECO_DIR)/final/$(TOP).def
ECO_FINAL_GDS := $(ECO_DIR)/final/$(TOP).gds
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs

$(eval $(call stamp,eco1_synth,$(ECO_SRC)/.applied tools/synth.tcl constraints/func.sdc,$(SYNTHESIS_VERSION) $(SYNTH_LIBS) $(FLOW_THREADS)))
$(eval $(call stamp,eco1_patch,$(ECO_SYNTH) $(FINAL_DEF) flow/eco1_patch.py,$(SLOW_LIBS)))
$(eval $(call stamp,eco1_layout,$(ECO_PATCH) $(FINAL_DB) flow/settings.tcl flow/hooks.tcl flow/modes.tcl flow/eco1.tcl \
	constraints/func.sdc constraints/shift.sdc,$(ROUTER_VERSION) $(FLOW_THREADS)))
$(eval $(call stamp,eco1_final,$(ECO_DB) flow/settings.tcl flow/final.tcl constraints/func.sdc,$(ROUTER_VERSION) $(FLOW_THREADS)))

.PHONY: eco1 eco1-synth eco1-patch eco1-release-check
eco1: $(ECO_FINAL_GDS) $(ECO_NETLIST)

# Check that the released layout is the one that release 1.0 signed off
eco1-release-check: $(FINAL_DEF)
	@sha256sum --check --status eco/release-1.0.def.sha256 || { \
		echo "eco1: $(FINAL_DEF) is not the release 1.0 layout (eco/release-1.0.def.sha256)"; exit 1; }
	@echo "eco1: the released layout matches release 1.0"

eco1-synth: $(ECO_SYNTH)
$(ECO_SYNTH): $(STAMPS)/eco1_synth
	@mkdir -p $(@D) $(ECO_LOGS)
	sed 's#^rtl/#$(ECO_SRC)/rtl/#' $(ECO_SRC)/rtl/files.f > $(ECO_DIR)/files.f
	$(SYNTHESIS) $(TOP) $(ECO_DIR)/files.f constraints/func.sdc $(@D) 2>&1 | tee $(ECO_LOGS)/synth.log
	$(call check_constraints,$(ECO_LOGS)/synth.log,eco1 synthesis)

# Plan the patch of the routed netlist from the synthesized one
# The solver proves the registers of the units that the change touches unchanged where simulation
# finds them alike, and the outputs that the layout adds or drives from a clock tree are not compared.
ECO_PLAN_OPTIONS := --liberty $(SLOW_LIBS) --prove 'u_config_regs.*' 'u_dispatch.g_port*.u_tags.*' \
	--skip-outputs 'scan_out*' 'tx?_clk'
eco1-patch: $(ECO_PATCH)
$(ECO_PATCH): $(STAMPS)/eco1_patch | eco1-release-check
	@mkdir -p $(@D) $(ECO_LOGS)
	python3 flow/eco1_patch.py --released-synth $(FLOW_DIR)/final/$(TOP).v --routed $(FLOW_DIR)/final/$(TOP).v \
		--patched-synth $(ECO_SYNTH) --patch $@ --report $(@D)/report.json \
		$(ECO_PLAN_OPTIONS) \
		2>&1 | tee $(ECO_LOGS)/patch.log

# The ECO's synthesized netlist: release 1.0's synthesized netlist with the same change
# The change is planned again against that netlist, as against the routed one above, and applied to
# its text. Sign-off proves the ECO layout equal to this netlist, as it proved release 1.0's layout
# equal to release 1.0's synthesized netlist, and make equivalence-eco1-netlist proves it equal to the
# patched RTL.
$(eval $(call stamp,eco1_netlist,$(ECO_SYNTH) $(SYNTH_NETLIST) flow/eco1_patch.py flow/eco1_netlist.py,$(SLOW_LIBS)))

.PHONY: eco1-netlist
eco1-netlist: $(ECO_NETLIST)
$(ECO_NETLIST): $(STAMPS)/eco1_netlist
	@mkdir -p $(@D) $(ECO_LOGS)
	python3 flow/eco1_patch.py --released-synth $(SYNTH_NETLIST) --routed $(SYNTH_NETLIST) \
		--patched-synth $(ECO_SYNTH) --patch $(@D)/patch.txt --report $(@D)/patch.json \
		$(ECO_PLAN_OPTIONS) \
		2>&1 | tee $(ECO_LOGS)/netlist_patch.log
	python3 flow/eco1_netlist.py --netlist $(SYNTH_NETLIST) --patch $(@D)/patch.txt --patched-synth $(ECO_SYNTH) --liberty $(SLOW_LIBS) \
		--output $@ --report $(@D)/changes.json 2>&1 | tee $(ECO_LOGS)/netlist.log

# Apply the patch to the routed database, place, route and repair the new cells
$(ECO_DB): $(STAMPS)/eco1_layout | eco1-release-check
	@mkdir -p $(@D) $(ECO_LOGS)
	ECO1_DIR=$(ECO_DIR) $(ROUTER) flow/eco1.tcl 2>&1 | tee $(ECO_LOGS)/eco.log

# Fill, the sign-off DEF and netlist, and the GDS
$(ECO_DIR)/final/$(TOP).odb $(ECO_FINAL_DEF): $(STAMPS)/eco1_final
	@mkdir -p $(@D) $(ECO_LOGS)
	FLOW_DIR=$(ECO_DIR) $(ROUTER) flow/final.tcl 2>&1 | tee $(ECO_LOGS)/final.log

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd design=$(ECO_FINAL_DEF) -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)" -rd cells="$(CELL_GDS)" \
		-rd empty='fakeram_256x64' 2>&1 | tee $(ECO_LOGS)/gds.log

# Write the frozen table of the ECO's sign-off from the stage's list of changes
.PHONY: eco1-frozen
eco1-frozen: $(ECO_DB)
	python3 scripts/eco1_frozen.py $(ECO_DIR)/eco/changes.txt --output signoff/$(TOP)_eco1.frozen.toml

# The release 1.1 ring check must fail on the release 1.0 RTL, at its first wrapping write
.PHONY: eco1-frozen-bench
eco1-frozen-bench: eco-sources
	sh scripts/eco1_frozen_bench.sh

# Hand-off views of release 1.1, from the ECO layout, with the checks of release 1.0's views
.PHONY: handoff-eco1
handoff-eco1: $(ECO_FINAL_GDS)
	$(MAKE) --no-print-directory handoff HANDOFF_FROM=$(ECO_DIR) HANDOFF_DIR=build/handoff_eco1

# Picture of the ECO layout, as for release 1.0
.PHONY: eco1-picture
eco1-picture: $(ECO_DIR)/pictures/routed.png
$(ECO_DIR)/pictures/routed.png: $(ECO_FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_PNG=$(@D)/routed_large.png $(PICTURE) flow/picture.tcl
	$(SHRINK) PNG8:$@ < $(@D)/routed_large.png
