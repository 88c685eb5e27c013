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

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP), .gds .v _func.sdc _shift.sdc .lef .spef \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib))

HANDOFF_ENV = TOP=$(TOP) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_THREADS=$(HANDOFF_THREADS)
HANDOFF_TIME = TIMEFORMAT="handoff: $$step took %0R s"; time

.PHONY: handoff handoff-check handoff-check-test

handoff: $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory handoff-check HANDOFF_DIR=$(HANDOFF_DIR)

# Layout, netlist and constraints as they are
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_FROM)/final/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_FROM)/final/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Abstract and parasitics of the routed layout
$(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).spef &: $(HANDOFF_DEF) flow/handoff_layout.tcl
	@mkdir -p $(HANDOFF_WORK)
	@step=abstract; $(HANDOFF_TIME) $(HANDOFF_ENV) $(ROUTER) flow/handoff_layout.tcl 2>&1 | tee $(HANDOFF_WORK)/layout.log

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
	@echo "handoff: every view passed"

# Show that the check fails on an emptied view
# The views are linked into a scratch folder with the fast model emptied, and the check must fail.
HANDOFF_SCRATCH = build/handoff_check_test
handoff-check-test:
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
