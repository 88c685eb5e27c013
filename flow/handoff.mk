# Terrapin-LAR hand-off views
#
# Included by the Makefile after the back end. HANDOFF_FROM names the folder whose final stage is
# handed off, so that a saved copy of the flow's results can be used (make handoff HANDOFF_FROM=build/snap/007).

HANDOFF_FROM ?= $(FLOW_DIR)
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS := SS TT FF
HANDOFF_WORK = $(HANDOFF_DIR)/work

HANDOFF_DEF = $(HANDOFF_FROM)/final/$(TOP).def
HANDOFF_LIBS_SS = $(SLOW_LIBS)
HANDOFF_LIBS_FF = $(FAST_LIBS)
HANDOFF_LIBS_TT = $(strip $(call corner_libs,TT))

HANDOFF_MODES := func shift
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP), .gds .v .lef .spef \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) $(HANDOFF_SDCS)

# Every figure of the fresh session must match the writing session within this many ps
HANDOFF_SDC_TOLERANCE ?= 0.1
TIMER = sta -no_init -no_splash -exit

HANDOFF_ENV = TOP=$(TOP) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DEF=$(HANDOFF_DEF) \
	HANDOFF_THREADS=$(HANDOFF_THREADS)
HANDOFF_TIME = TIMEFORMAT="handoff: $$step took %0R s"; time

.PHONY: handoff handoff-check handoff-check-sdc handoff-check-test handoff-check-sdc-test handoff-check-lef-test \
	handoff-tables

# The timer sessions of the SDC views are single-threaded, so they run HANDOFF_THREADS at a time.
handoff:
	@$(MAKE) --no-print-directory -j$(HANDOFF_THREADS) $(HANDOFF_SDCS)
	@$(MAKE) --no-print-directory $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_DIR)

# Layout, netlist and constraints as they are
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_FROM)/final/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_FROM)/final/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@

# Plain constraints of each mode and corner
# The open timer writes them, with the sign-off helper's reference pins resolved into plain port
# delays. The router's timer read a core_clk path of runs/009 5.2 ps apart from the open timer,
# which would hide a wrongly resolved delay, so the writer and its check use the same timer.
define handoff_sdc
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).sdc: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef constraints/$(1).sdc \
		flow/handoff_sdc.tcl flow/handoff_slack.tcl
	@mkdir -p $(HANDOFF_WORK)
	@step="$(1) SDC at $(2)"; $$(HANDOFF_TIME) $(HANDOFF_ENV) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
		HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" $(TIMER) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/sdc_$(1)_$(2).log; exit 1; }
	@grep '^handoff:' $(HANDOFF_WORK)/sdc_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# Abstract and parasitics of the routed layout
$(HANDOFF_WORK)/abstract_raw.lef $(HANDOFF_DIR)/$(TOP).spef &: $(HANDOFF_DEF) flow/handoff_layout.tcl
	@mkdir -p $(HANDOFF_WORK)
	@step=abstract; $(HANDOFF_TIME) $(HANDOFF_ENV) $(ROUTER) flow/handoff_layout.tcl 2>&1 | tee $(HANDOFF_WORK)/layout.log

# Obstructions over the L alone, with the notch and a channel to each lane pin left open
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/abstract_raw.lef flow/handoff_abstract.py
	python3 flow/handoff_abstract.py $(TECH_LEF) $< $@

# Functional constraints for the timing models
# The driving cell names a slow-corner buffer and would be counted into every arc of the model.
$(HANDOFF_WORK)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	grep -v -E '^[[:space:]]*set_driving_cell' $< > $@

# Timing model of each corner, in a session of its own
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP).spef $(HANDOFF_WORK)/func_model.sdc flow/handoff_timing.tcl
	@step="$* model"; $(HANDOFF_TIME) $(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" \
		HANDOFF_SDC=$(HANDOFF_WORK)/func_model.sdc $(ROUTER) flow/handoff_timing.tcl 2>&1 | tee $(HANDOFF_WORK)/model_$*.log

# Check every view: present and not empty, the abstract read back, the models loaded and probed
handoff-check:
	@missing=0; for view in $(HANDOFF_VIEWS); do \
		if [ -s $$view ]; then printf 'handoff: %-44s %8s kB\n' $$view $$(( $$(stat -c %s $$view) / 1024 )); \
		else echo "handoff: $$view is missing or empty"; missing=1; fi; done; \
	test $$missing = 0
	@mkdir -p $(HANDOFF_WORK)
	TECH_LEF=$(TECH_LEF) HANDOFF_LEF=$(HANDOFF_DIR)/$(TOP).lef TOP=$(TOP) \
		openroad -no_init -no_splash -exit flow/handoff_check_lef.tcl 2>&1 | tee $(HANDOFF_WORK)/check_lef.log
	TOP=$(TOP) HANDOFF_WORK=$(HANDOFF_WORK) \
		HANDOFF_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner):$(HANDOFF_DIR)/$(TOP)_$(corner).lib)" \
		sta -no_init -no_splash -exit flow/handoff_check_lib.tcl 2>&1 | tee $(HANDOFF_WORK)/check_lib.log
	@$(MAKE) --no-print-directory -j$(HANDOFF_THREADS) handoff-check-sdc HANDOFF_DIR=$(HANDOFF_DIR)
	@echo "handoff: every view passed"

# Read each SDC in a fresh timer session on the netlist, parasitics and Liberty alone
HANDOFF_SDC_CHECKS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),handoff-check-sdc-$(mode)-$(corner)))
handoff-check-sdc: $(HANDOFF_SDC_CHECKS)

# Check one SDC against the figures of the session that wrote it
# Arguments: SDC file, figures file, corner, log file
check_sdc = TOP=$(TOP) HANDOFF_SDC=$(1) HANDOFF_SDC_FIGURES=$(2) HANDOFF_LIBS="$(HANDOFF_LIBS_$(3))" \
	HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP).spef \
	HANDOFF_SDC_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) $(TIMER) flow/handoff_check_sdc.tcl > $(4) 2>&1

define handoff_check_sdc
.PHONY: handoff-check-sdc-$(1)-$(2)
handoff-check-sdc-$(1)-$(2):
	@mkdir -p $(HANDOFF_WORK)
	@$(call check_sdc,$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).sdc,$(HANDOFF_WORK)/sdc_$(1)_$(2).slack,$(2),$(HANDOFF_WORK)/check_sdc_$(1)_$(2).log) \
		|| { grep -E '^(handoff|Error)' $(HANDOFF_WORK)/check_sdc_$(1)_$(2).log; exit 1; }
	@grep -E '^handoff: SDC: .*(passed|read)' $(HANDOFF_WORK)/check_sdc_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_check_sdc,$(mode),$(corner)))))

# Show that the check fails on an emptied view
# The views are linked into a scratch folder with the fast model emptied, and the check must fail.
HANDOFF_SCRATCH = $(HANDOFF_DIR)/check_test
handoff-check-test: handoff-check-sdc-test handoff-check-lef-test
	@rm -rf $(HANDOFF_SCRATCH) && mkdir -p $(HANDOFF_SCRATCH)
	@for view in $(HANDOFF_VIEWS); do ln -s $(abspath $$view) $(HANDOFF_SCRATCH)/; done
	@rm $(HANDOFF_SCRATCH)/$(TOP)_FF.lib && touch $(HANDOFF_SCRATCH)/$(TOP)_FF.lib
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_SCRATCH); then \
		echo "handoff-check-test: the check passed an empty model"; exit 1; fi
	@echo "handoff-check-test: the check failed on the empty model, as it must"
	@if TOP=$(TOP) HANDOFF_WORK=$(HANDOFF_SCRATCH)/work HANDOFF_LIBS="SS:$(HANDOFF_DIR)/$(TOP)_SS.lib FF:$(HANDOFF_SCRATCH)/$(TOP)_FF.lib" \
		sta -no_init -no_splash -exit flow/handoff_check_lib.tcl > $(HANDOFF_SCRATCH)/check_lib.log 2>&1; then \
		echo "handoff-check-test: the model check alone passed an empty model"; exit 1; fi
	@tail -n 1 $(HANDOFF_SCRATCH)/check_lib.log
	@echo "handoff-check-test: the model check alone failed too"
	@rm -rf $(HANDOFF_SCRATCH)

# Show that the SDC check fails on broken copies of the functional SS file
# One copy names a port that the block does not have. The other takes the engine outputs' -max
# delay back to the source's 445 ps, as if its reference pin had been dropped unresolved.
HANDOFF_SDC_SCRATCH = $(HANDOFF_DIR)/check_sdc_test
HANDOFF_SDC_BROKEN = $(HANDOFF_SDC_SCRATCH)/unknown_port.sdc $(HANDOFF_SDC_SCRATCH)/unresolved.sdc
handoff-check-sdc-test:
	@rm -rf $(HANDOFF_SDC_SCRATCH) && mkdir -p $(HANDOFF_SDC_SCRATCH)
	@{ cat $(HANDOFF_DIR)/$(TOP)_func_SS.sdc; echo 'set_input_delay 100 -clock core_clk [get_ports {eng_retry[0]}]'; } \
		> $(HANDOFF_SDC_SCRATCH)/unknown_port.sdc
	@sed -E 's/^set_output_delay [-0-9.]+ (.* -max .*get_ports \{eng_(valid|key|profile|tag)\[)/set_output_delay 445 \1/' \
		$(HANDOFF_DIR)/$(TOP)_func_SS.sdc > $(HANDOFF_SDC_SCRATCH)/unresolved.sdc
	@if cmp -s $(HANDOFF_DIR)/$(TOP)_func_SS.sdc $(HANDOFF_SDC_SCRATCH)/unresolved.sdc; then \
		echo "handoff-check-sdc-test: the engine output delays were not changed"; exit 1; fi
	@for sdc in $(HANDOFF_SDC_BROKEN); do \
		($(call check_sdc,$$sdc,$(HANDOFF_WORK)/sdc_func_SS.slack,SS,$$sdc.log); echo $$? > $$sdc.status) & done; wait
	@status=0; for sdc in $(HANDOFF_SDC_BROKEN); do \
		grep -E '^handoff: SDC: .*(warned|differs|failures)' $$sdc.log | head -n 3; \
		if [ "$$(cat $$sdc.status)" = 0 ]; then echo "handoff-check-sdc-test: the check passed $$sdc"; status=1; \
		else echo "handoff-check-sdc-test: the check failed on $$(basename $$sdc), as it must"; fi; done; \
	test $$status = 0
	@rm -rf $(HANDOFF_SDC_SCRATCH)

# Show that the abstract check fails on broken copies
# One copy leaves part of the L open on M3, one puts an obstruction in the notch, and one blocks
# the channel to the lane pin rxa_valid.
HANDOFF_LEF_SCRATCH = $(HANDOFF_DIR)/check_lef_test
handoff-check-lef-test:
	@rm -rf $(HANDOFF_LEF_SCRATCH) && mkdir -p $(HANDOFF_LEF_SCRATCH)
	@status=0; for fault in uncovered notch approach; do \
		lef=$(HANDOFF_LEF_SCRATCH)/$$fault.lef; \
		python3 flow/handoff_break_lef.py $$fault $(HANDOFF_DIR)/$(TOP).lef $$lef || exit 1; \
		if TECH_LEF=$(TECH_LEF) HANDOFF_LEF=$$lef TOP=$(TOP) openroad -no_init -no_splash -exit flow/handoff_check_lef.tcl \
			> $$lef.log 2>&1; then echo "handoff-check-lef-test: the check passed the $$fault copy"; status=1; \
		else grep -E '^handoff: LEF: .*(notch,|blocked|not covered)' $$lef.log | head -n 2; \
			echo "handoff-check-lef-test: the check failed on the $$fault copy, as it must"; fi; done; \
	test $$status = 0
	@rm -rf $(HANDOFF_LEF_SCRATCH)

# Tables of the timing models' port arcs, in reStructuredText
# HANDOFF_SOURCE names the layout in the tables' first line.
HANDOFF_SOURCE ?= $(HANDOFF_FROM)
handoff-tables: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
	@mkdir -p $(HANDOFF_WORK)
	TOP=$(TOP) HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_WORK=$(HANDOFF_WORK) \
		HANDOFF_LIBS="$(foreach corner,$(HANDOFF_CORNERS),$(corner):$(HANDOFF_DIR)/$(TOP)_$(corner).lib)" \
		$(TIMER) flow/handoff_tables.tcl > $(HANDOFF_DIR)/model_tables.rst
	@echo "handoff: wrote $(HANDOFF_DIR)/model_tables.rst"
