# Functional ECOs on the released layouts
#
# The frozen design's sources stay as they are. Each release's patches, listed in order in
# eco/release-N/series, change a copy of the sources of the release before it, from which the
# release is synthesized, simulated and signed off. Its layout is the routed database of the release
# before it with the patch applied, and that base must first match its recorded DEF hash.

ECO_FROZEN := rtl tb tests/unit tests/cases model design.json
series = $(addprefix eco/release-$(1)/,$(shell grep -v -E '^[[:space:]]*(#|$$)' eco/release-$(1)/series))

# Release 1.1: ring checks, on the layout of release 1.0
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(call series,1.1)

# Release 1.2: one-tag rings, on the layout of release 1.1
ECO2_DIR := build/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCHES := $(call series,1.2)

# Release 1.3: four faults at the ports, on the layout of release 1.2
ECO3_DIR := build/eco3
ECO3_SRC := $(ECO3_DIR)/src
ECO3_PATCHES := $(call series,1.3)

$(eval $(call stamp,eco1_sources,$(shell find $(filter-out design.json,$(ECO_FROZEN)) -type f -not -name '*.pyc' | sort) \
	design.json $(ECO_PATCHES),eco1))
$(eval $(call stamp,eco2_sources,$(ECO_SRC)/.applied $(ECO2_PATCHES),eco2))
$(eval $(call stamp,eco3_sources,$(ECO2_SRC)/.applied $(ECO3_PATCHES),eco3))

# Apply a release's patches to a copy of its base sources
# $(1) the copy, $(2) the patches
define apply_patches
	@for patch in $(2); do \
		echo "eco-sources: applying $$patch"; \
		patch --quiet --no-backup-if-mismatch -p1 -d $(1) < $$patch || exit 1; done
	@cd $(1) && find . -type f -not -name .applied -not -name '*.pyc' | sort | xargs sha256sum > .applied
endef

.PHONY: eco-sources eco2-sources eco3-sources
eco-sources: $(ECO_SRC)/.applied
$(ECO_SRC)/.applied: $(STAMPS)/eco1_sources
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/unit tests/cases $(ECO_SRC)/tests/
	$(call apply_patches,$(ECO_SRC),$(ECO_PATCHES))

eco2-sources: $(ECO2_SRC)/.applied
$(ECO2_SRC)/.applied: $(STAMPS)/eco2_sources
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)
	cp -r $(ECO_SRC)/. $(ECO2_SRC)/
	@rm -f $(ECO2_SRC)/.applied
	$(call apply_patches,$(ECO2_SRC),$(ECO2_PATCHES))

eco3-sources: $(ECO3_SRC)/.applied
$(ECO3_SRC)/.applied: $(STAMPS)/eco3_sources
	@rm -rf $(ECO3_SRC)
	@mkdir -p $(ECO3_SRC)
	cp -r $(ECO2_SRC)/. $(ECO3_SRC)/
	@rm -f $(ECO3_SRC)/.applied
	$(call apply_patches,$(ECO3_SRC),$(ECO3_PATCHES))

# Steps that every release takes alike
# $(1) the release's name (eco1, eco2), $(2) its folder, $(3) its sources, $(4) the base layout's
# folder, $(5) the base's DEF hash file, $(6) the base's name, $(7) the unit that the change
# touches, beside which new cells start, $(8) further settings of the layout stage
define eco_release
$(1)_SYNTH := $(2)/synth/$$(TOP).v
$(1)_PATCH := $(2)/patch/patch.txt
$(1)_DB := $(2)/eco/$$(TOP).odb
$(1)_FINAL_DEF := $(2)/final/$$(TOP).def
$(1)_FINAL_GDS := $(2)/final/$$(TOP).gds
$(1)_NETLIST := $(2)/netlist/$$(TOP).v
$(1)_LOGS := $(2)/logs

$$(eval $$(call stamp,$(1)_synth,$(3)/.applied tools/synth.tcl constraints/func.sdc,$$(SYNTHESIS_VERSION) $$(SYNTH_LIBS) $$(FLOW_THREADS)))
$$(eval $$(call stamp,$(1)_layout,$$($(1)_PATCH) $(4)/final/$$(TOP).odb flow/settings.tcl flow/hooks.tcl flow/modes.tcl \
	flow/release_eco.tcl constraints/func.sdc constraints/shift.sdc,$$(ROUTER_VERSION) $$(FLOW_THREADS) $(1) $(4) $(7) $(8)))
$$(eval $$(call stamp,$(1)_final,$$($(1)_DB) flow/settings.tcl flow/final.tcl constraints/func.sdc,$$(ROUTER_VERSION) $$(FLOW_THREADS)))

.PHONY: $(1) $(1)-synth $(1)-patch $(1)-base-check $(1)-netlist $(1)-picture handoff-$(1)
$(1): $$($(1)_FINAL_GDS) $$($(1)_NETLIST)

# Check that the base layout is the one that its release signed off
$(1)-base-check: $(4)/final/$$(TOP).def
	@sha256sum --check --status $(5) || { \
		echo "$(1): $(4)/final/$$(TOP).def is not the $(6) layout ($(5))"; exit 1; }
	@echo "$(1): the base layout matches $(6)"

# The patched RTL, synthesized by the flow's own script
$(1)-synth: $$($(1)_SYNTH)
$$($(1)_SYNTH): $$(STAMPS)/$(1)_synth
	@mkdir -p $$(@D) $$($(1)_LOGS)
	sed 's#^rtl/#$(3)/rtl/#' $(3)/rtl/files.f > $(2)/files.f
	$$(SYNTHESIS) $$(TOP) $(2)/files.f constraints/func.sdc $$(@D) 2>&1 | tee $$($(1)_LOGS)/synth.log
	$$(call check_constraints,$$($(1)_LOGS)/synth.log,$(1) synthesis)

# Apply the plan to the base database, place, route and repair the new cells
$(1)-patch: $$($(1)_PATCH)
$$($(1)_DB): $$(STAMPS)/$(1)_layout | $(1)-base-check
	@mkdir -p $$(@D) $$($(1)_LOGS)
	FLOW_DIR=$(4) ECO_DIR=$(2) ECO_PREFIX=$(1) ECO_HOST='$(7)' $(8) $$(ROUTER) flow/release_eco.tcl \
		2>&1 | tee $$($(1)_LOGS)/eco.log

# Fill, the sign-off DEF and netlist, and the GDS
$(2)/final/$$(TOP).odb $$($(1)_FINAL_DEF): $$(STAMPS)/$(1)_final
	@mkdir -p $$(@D) $$($(1)_LOGS)
	FLOW_DIR=$(2) $$(ROUTER) flow/final.tcl 2>&1 | tee $$($(1)_LOGS)/final.log

$$($(1)_FINAL_GDS): $$($(1)_FINAL_DEF) flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd design=$$($(1)_FINAL_DEF) -rd out=$$@ -rd tech=$$(KLAYOUT_TECH) \
		-rd lefs="$$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEF)" -rd cells="$$(CELL_GDS)" \
		-rd empty='fakeram_256x64' 2>&1 | tee $$($(1)_LOGS)/gds.log

# Hand-off views from the ECO layout, with the checks of release 1.0's views
handoff-$(1): $$($(1)_FINAL_GDS)
	$$(MAKE) --no-print-directory handoff HANDOFF_FROM=$(2) HANDOFF_DIR=build/handoff_$(1)

# Picture of the ECO layout, as for release 1.0
$(1)-picture: $(2)/pictures/routed.png
$(2)/pictures/routed.png: $$($(1)_FINAL_DEF) flow/picture.tcl
	@mkdir -p $$(@D)
	PICTURE_DEF=$$($(1)_FINAL_DEF) PICTURE_PNG=$$(@D)/routed_large.png $$(PICTURE) flow/picture.tcl
	$$(SHRINK) PNG8:$$@ < $$(@D)/routed_large.png
endef

$(eval $(call eco_release,eco1,$(ECO_DIR),$(ECO_SRC),$(FLOW_DIR),eco/release-1.0.def.sha256,release 1.0,u_config_regs.*,))
$(eval $(call eco_release,eco2,$(ECO2_DIR),$(ECO2_SRC),$(ECO_DIR),eco/release-1.1.def.sha256,release 1.1,u_backend.g_port*.u_arbiter.*,\
	ECO_PLACE_BY=release ECO_AVOID_LEAVES=clknet_leaf_43_core_clk_trunk_net_2 ECO_REPORT_PINS='u_backend.g_port*.u_arbiter.head_ready*/D' \
	ECO_REPORT_FROM='u_backend.g_port*.u_arbiter.refresh_tag*'))

# Release 1.3 changes the tag allocators, the engine crossbar, the reorder banks, the result
# crossbar and the ring node. Its new registers sit in the engine crossbar and in each of the four
# banks, far apart, and the back end's register of the tags in flight, so each group gets a scan
# chain beside its own unit and the clock leaf nearest
# to where the group is placed. Its new gates are placed by the placer's wire model, since they
# form chains between release nets that lie far apart. The engine crossbar's new registers drive the
# engine ports, so their leaf must arrive within 5% of the period of the port registers' mean clock
# arrival (288.5 ps at SS in release 1.3's first sign-off run): leaves whose latest sink arrives before
# 260 ps at the stage's SS timing are left out. The earliest leaf near them, which the first layout
# took, clocked them 52.6 ps before that mean and gave them a clock slew of 73.4 ps at TT (runs/018).
# The plan moves buffers of the banks' write row with the trees behind them, and one such tree held
# a scan input, which then read new logic, so the scan inputs that the patch moves are put back.
# Chains hold at most 2,000 flops (the specification, section Scan), and the nearest host register's
# chain cannot always take a group, so each group joins the nearest chain with room.
ECO3_HOSTS := u_dispatch.u_crossbar.* u_backend.g_bank?0?.u_bank.* u_backend.g_bank?1?.u_bank.* \
	u_backend.g_bank?2?.u_bank.* u_backend.g_bank?3?.u_bank.* u_backend.*
$(eval $(call eco_release,eco3,$(ECO3_DIR),$(ECO3_SRC),$(ECO2_DIR),eco/release-1.2.def.sha256,release 1.2,$(ECO3_HOSTS),\
	ECO_PLACE_BY=wire ECO_LEAF_BY=place ECO_FLOP_FANOUT=6 ECO_REPAIR_ROUNDS=3 ECO_LEAF_EARLIEST=260 ECO_KEEP_SCAN_INPUTS=1 \
	ECO_CHAIN_LIMIT=2000 ECO_AVOID_LEAVES=clknet_leaf_43_core_clk_trunk_net_2 ECO_BASE_HELD=1))

# Names that the release 1.1 rules have had
ECO_SYNTH := $(eco1_SYNTH)
ECO_NETLIST := $(eco1_NETLIST)
ECO_PATCH := $(eco1_PATCH)
ECO_DB := $(eco1_DB)
ECO_FINAL_DEF := $(eco1_FINAL_DEF)
ECO_FINAL_GDS := $(eco1_FINAL_GDS)
ECO_LOGS := $(eco1_LOGS)
.PHONY: eco1-release-check
eco1-release-check: eco1-base-check

# Release 1.1: plan the patch of the routed netlist from the synthesized one
# The solver proves the registers of the units that the change touches unchanged where simulation
# finds them alike, and the outputs that the layout adds or drives from a clock tree are not compared.
# Release 1.1 plans twice, against release 1.0's routed and synthesized netlists, since the cones that
# it copies name nets that differ between the two.
ECO_PLAN_OPTIONS := --liberty $(SLOW_LIBS) --prove 'u_config_regs.*' 'u_dispatch.g_port*.u_tags.*' \
	--skip-outputs 'scan_out*' 'tx?_clk'
$(eval $(call stamp,eco1_patch,$(ECO_SYNTH) $(FINAL_DEF) flow/eco1_patch.py,$(SLOW_LIBS)))
$(ECO_PATCH): $(STAMPS)/eco1_patch | eco1-base-check
	@mkdir -p $(@D) $(ECO_LOGS)
	python3 flow/eco1_patch.py --released-synth $(FLOW_DIR)/final/$(TOP).v --routed $(FLOW_DIR)/final/$(TOP).v \
		--patched-synth $(ECO_SYNTH) --patch $@ --report $(@D)/report.json \
		$(ECO_PLAN_OPTIONS) \
		2>&1 | tee $(ECO_LOGS)/patch.log

# Release 1.1's synthesized netlist: release 1.0's synthesized netlist with the same change
# The change is planned again against that netlist and applied to its text. Sign-off proves the ECO
# layout equal to this netlist, as it proved release 1.0's layout equal to release 1.0's synthesized
# netlist, and make equivalence-eco1-netlist proves it equal to the patched RTL.
$(eval $(call stamp,eco1_netlist,$(ECO_SYNTH) $(SYNTH_NETLIST) flow/eco1_patch.py flow/eco_netlist.py,$(SLOW_LIBS)))
$(ECO_NETLIST): $(STAMPS)/eco1_netlist
	@mkdir -p $(@D) $(ECO_LOGS)
	python3 flow/eco1_patch.py --released-synth $(SYNTH_NETLIST) --routed $(SYNTH_NETLIST) \
		--patched-synth $(ECO_SYNTH) --patch $(@D)/patch.txt --report $(@D)/patch.json \
		$(ECO_PLAN_OPTIONS) \
		2>&1 | tee $(ECO_LOGS)/netlist_patch.log
	python3 flow/eco_netlist.py --netlist $(SYNTH_NETLIST) --patch $(@D)/patch.txt --patched-synth $(ECO_SYNTH) \
		--liberty $(SLOW_LIBS) --prefix eco1 --title "ECO netlist of release 1.1, from release 1.0's synthesized netlist" \
		--output $@ --report $(@D)/changes.json 2>&1 | tee $(ECO_LOGS)/netlist.log

# Release 1.2: one plan for the layout and the netlist
# Each port's read of the scoreboard's done bit is found by simulation at the same driver pin in
# release 1.1's routed and synthesized netlists, and its loads move to the masked read. The plan names
# only release 1.1 registers and that pin, so the layout stage applies it to the routed database and
# flow/eco_netlist.py to release 1.1's synthesized netlist.
ECO2_PLAN_OPTIONS := --liberty $(SLOW_LIBS) --masks eco/release-1.2/mask.json
$(eval $(call stamp,eco2_patch,$(eco2_SYNTH) $(ECO_FINAL_DEF) $(ECO_NETLIST) flow/eco_mask.py flow/eco1_patch.py \
	eco/release-1.2/mask.json,$(SLOW_LIBS)))
$(eco2_PATCH): $(STAMPS)/eco2_patch | eco2-base-check
	@mkdir -p $(@D) $(eco2_LOGS)
	python3 flow/eco_mask.py --routed $(ECO_DIR)/final/$(TOP).v --base-synth $(ECO_NETLIST) \
		--patched-synth $(eco2_SYNTH) --patch $@ --report $(@D)/report.json $(ECO2_PLAN_OPTIONS) \
		2>&1 | tee $(eco2_LOGS)/patch.log

$(eval $(call stamp,eco2_netlist,$(eco2_PATCH) $(ECO_NETLIST) $(eco2_SYNTH) flow/eco_netlist.py,$(SLOW_LIBS)))
$(eco2_NETLIST): $(STAMPS)/eco2_netlist
	@mkdir -p $(@D) $(eco2_LOGS)
	python3 flow/eco_netlist.py --netlist $(ECO_NETLIST) --patch $(eco2_PATCH) --patched-synth $(eco2_SYNTH) \
		--liberty $(SLOW_LIBS) --prefix eco2 --title "ECO netlist of release 1.2, from release 1.1's synthesized netlist" \
		--output $@ --report $(@D)/changes.json 2>&1 | tee $(eco2_LOGS)/netlist.log

# Release 1.3: plan the patch of release 1.2's routed netlist, and of its synthesized netlist
# As for release 1.1, the plan is made twice, since the copied cones name nets that differ between
# the two netlists. The solver proves unchanged, where simulation finds them alike, the registers
# whose function could change in a corner that random values seldom reach. The equivalence proofs of
# both netlists against the patched RTL cover every register. The banks' write take and write row
# reach some 2,600 registers of the result crossbar, the banks and the scoreboard, so their loads
# move to new nets rather than those cones being copied. eco/release-1.3/hints.json names these nets
# by their function of registers, which the planner's own search cannot find behind the
# scoreboard's 256-to-1 issued read.
ECO3_PLAN_OPTIONS := --liberty $(SLOW_LIBS) --prove 'u_dispatch.g_port*.u_tags.*' \
	'u_dispatch.u_crossbar.g_engine*.out_valid_q*' 'u_dispatch.u_crossbar.g_engine*.last_q*' \
	'u_dispatch.u_crossbar.g_engine*.slot_*_q*' 'u_backend.g_bank*.u_bank.mem_[cw]e*' 'u_backend.u_crossbar.ready_q*' \
	'u_backend.u_scoreboard.stale*' 'u_ring_node.*' --skip-outputs 'scan_out*' 'tx?_clk' \
	--hints eco/release-1.3/hints.json --prefix eco3
$(eval $(call stamp,eco3_patch,$(eco3_SYNTH) $(eco2_FINAL_DEF) flow/eco1_patch.py eco/release-1.3/hints.json,$(SLOW_LIBS) \
	$(ECO3_PLAN_OPTIONS)))
$(eco3_PATCH): $(STAMPS)/eco3_patch | eco3-base-check
	@mkdir -p $(@D) $(eco3_LOGS)
	python3 flow/eco1_patch.py --released-synth $(ECO2_DIR)/final/$(TOP).v --routed $(ECO2_DIR)/final/$(TOP).v \
		--patched-synth $(eco3_SYNTH) --patch $@ --report $(@D)/report.json $(ECO3_PLAN_OPTIONS) \
		2>&1 | tee $(eco3_LOGS)/patch.log

$(eval $(call stamp,eco3_netlist,$(eco3_SYNTH) $(eco2_NETLIST) flow/eco1_patch.py flow/eco_netlist.py \
	eco/release-1.3/hints.json,$(SLOW_LIBS) $(ECO3_PLAN_OPTIONS)))
$(eco3_NETLIST): $(STAMPS)/eco3_netlist
	@mkdir -p $(@D) $(eco3_LOGS)
	python3 flow/eco1_patch.py --released-synth $(eco2_NETLIST) --routed $(eco2_NETLIST) \
		--patched-synth $(eco3_SYNTH) --patch $(@D)/patch.txt --report $(@D)/patch.json $(ECO3_PLAN_OPTIONS) \
		2>&1 | tee $(eco3_LOGS)/netlist_patch.log
	python3 flow/eco_netlist.py --netlist $(eco2_NETLIST) --patch $(@D)/patch.txt --patched-synth $(eco3_SYNTH) \
		--liberty $(SLOW_LIBS) --prefix eco3 --title "ECO netlist of release 1.3, from release 1.2's synthesized netlist" \
		--output $@ --report $(@D)/changes.json 2>&1 | tee $(eco3_LOGS)/netlist.log

# Write the frozen tables of the ECOs' sign-off from each stage's list of changes
.PHONY: eco1-frozen eco2-frozen eco3-frozen
eco1-frozen: $(ECO_DB)
	python3 scripts/eco_frozen.py $(ECO_DIR)/eco/changes.txt --release 1.1 --start $(FLOW_DIR)/final/$(TOP).def \
		--registers --reason "release cells that the patch leaves without loads are removed, and the new registers of \
	the ring check and CFG_REJECTS are added sinks of one core_clk leaf" --output signoff/$(TOP)_eco1.frozen.toml
eco2-frozen: $(eco2_DB)
	python3 scripts/eco_frozen.py $(ECO2_DIR)/eco/changes.txt --release 1.2 --start $(ECO_FINAL_DEF) \
		--reason "the patch removes no release 1.1 cell and adds no register, so nothing is excepted" \
		--output signoff/$(TOP)_eco2.frozen.toml
eco3-frozen: $(eco3_DB)
	python3 scripts/eco_frozen.py $(ECO3_DIR)/eco/changes.txt --release 1.3 --start $(eco2_FINAL_DEF) \
		--registers --reason "release cells that the patch leaves without loads are removed, and the new registers \
	of the dispatch tag lanes and the bank retries are added sinks of core_clk leaves near them" \
		--output signoff/$(TOP)_eco3.frozen.toml

# Each release's fault must show on the release before it
.PHONY: eco1-frozen-bench eco2-frozen-bench eco3-frozen-bench
eco1-frozen-bench: eco-sources
	sh scripts/eco1_frozen_bench.sh
eco2-frozen-bench: eco2-sources
	sh scripts/eco2_frozen_bench.sh
eco3-frozen-bench: eco3-sources
	sh scripts/eco3_frozen_bench.sh

# Release 1.2's bench must catch every mutant of the refresh mask in tests/cases
.PHONY: eco2-mask-mutants
eco2-mask-mutants: eco2-sources
	sh scripts/eco2_mask_mutants.sh

# Check that release 1.2's layout is the one that it signed off (runs/016), as the next release's base
.PHONY: eco2-release-check
eco2-release-check: $(eco2_FINAL_DEF)
	@sha256sum --check --status eco/release-1.2.def.sha256 || { \
		echo "eco2: $(eco2_FINAL_DEF) is not the release 1.2 layout (eco/release-1.2.def.sha256)"; exit 1; }
	@echo "eco2: the layout matches release 1.2"

# Check that release 1.3's layout is the one that it signed off, as the next release's base
.PHONY: eco3-release-check
eco3-release-check: $(eco3_FINAL_DEF)
	@sha256sum --check --status eco/release-1.3.def.sha256 || { \
		echo "eco3: $(eco3_FINAL_DEF) is not the release 1.3 layout (eco/release-1.3.def.sha256)"; exit 1; }
	@echo "eco3: the layout matches release 1.3"
