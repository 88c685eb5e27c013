# Sign-off checks of the project's own

# The routed layout, or the placed one until routing has run
CHECK_STAGE ?= $(if $(wildcard build/flow/final/terrapin_lar.v),final,place)
CHECK_NETLIST ?= build/flow/$(CHECK_STAGE)/terrapin_lar.v
CHECK_DEF ?= build/flow/$(CHECK_STAGE)/terrapin_lar.def
CHECK_SPEF ?= build/checks/parasitics/terrapin_lar.spef
CHECK_SYNTH_NETLIST ?= build/flow/synth/terrapin_lar.v
CHECK_SOURCES ?= .

CHECK_ENV = SIMULATOR="$(SIMULATOR)" CHECK_THREADS=3 $(if $(CHECK_BUILD),CHECK_BUILD=$(CHECK_BUILD))
CHECK_TARGETS = check-scan check-reset-rtl check-reset-netlist check-clocks check-lanes check-usage

.PHONY: checks check-tests parasitics $(CHECK_TARGETS)

# Run every check, and fail at the end if any failed
checks:
	@echo "checks: $(CHECK_STAGE) layout"
	@failed=""; for target in $(CHECK_TARGETS); do \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; echo "checks passed"

check-scan:
	$(CHECK_ENV) python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST)

check-reset-rtl:
	$(CHECK_ENV) python3 scripts/reset_outputs.py --view rtl --sources $(CHECK_SOURCES)

# The final netlist; the synthesized one serves until a layout exists
check-reset-netlist:
	$(CHECK_ENV) python3 scripts/reset_outputs.py --view netlist \
		--netlist $(if $(wildcard $(CHECK_NETLIST)),$(CHECK_NETLIST),$(CHECK_SYNTH_NETLIST))

check-clocks: parasitics
	$(CHECK_ENV) python3 scripts/clock_tree.py --def $(CHECK_DEF) --spef $(CHECK_SPEF)

# LANE_RUN=NNN also writes the report of run NNN to runs/reports
check-lanes: parasitics
	$(CHECK_ENV) python3 scripts/lane_skew.py --def $(CHECK_DEF) --spef $(CHECK_SPEF) $(if $(LANE_RUN),--run $(LANE_RUN))

check-usage:
	$(CHECK_ENV) python3 scripts/cell_usage.py --def $(CHECK_DEF)

# Extract parasitics of the routed layout
parasitics: $(CHECK_SPEF)
$(CHECK_SPEF): $(CHECK_DEF)
	@test "$(CHECK_STAGE)" = final || { echo "parasitics: no routed layout yet"; exit 1; }
	@mkdir -p $(@D)
	CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$@ openroad -exit -no_splash -threads 3 scripts/extract.tcl \
		> $(@D)/extract.log 2>&1 || { tail -n 5 $(@D)/extract.log; rm -f $@; exit 1; }

# Each check must fail on its bad case
check-tests:
	$(CHECK_ENV) python3 scripts/check_cases.py

# The same checks on the layout of the release 1.1 ECO, from its patched sources
ECO_CHECKS = CHECK_BUILD=$(CURDIR)/build/checks_eco1 CHECK_STAGE=final \
	CHECK_NETLIST=build/eco1/final/terrapin_lar.v CHECK_DEF=build/eco1/final/terrapin_lar.def \
	CHECK_SPEF=build/checks_eco1/parasitics/terrapin_lar.spef CHECK_SYNTH_NETLIST=build/eco1/synth/terrapin_lar.v \
	CHECK_SOURCES=build/eco1/src

.PHONY: checks-eco1
checks-eco1: eco-sources
	$(MAKE) --no-print-directory checks $(ECO_CHECKS)

# The same checks on the layout of the release 1.2 ECO, from its patched sources
ECO2_CHECKS = CHECK_BUILD=$(CURDIR)/build/checks_eco2 CHECK_STAGE=final \
	CHECK_NETLIST=build/eco2/final/terrapin_lar.v CHECK_DEF=build/eco2/final/terrapin_lar.def \
	CHECK_SPEF=build/checks_eco2/parasitics/terrapin_lar.spef CHECK_SYNTH_NETLIST=build/eco2/synth/terrapin_lar.v \
	CHECK_SOURCES=build/eco2/src

.PHONY: checks-eco2
checks-eco2: eco2-sources
	$(MAKE) --no-print-directory checks $(ECO2_CHECKS)

# The same checks on the layout of the release 1.3 ECO, from its patched sources
ECO3_CHECKS = CHECK_BUILD=$(CURDIR)/build/checks_eco3 CHECK_STAGE=final \
	CHECK_NETLIST=build/eco3/final/terrapin_lar.v CHECK_DEF=build/eco3/final/terrapin_lar.def \
	CHECK_SPEF=build/checks_eco3/parasitics/terrapin_lar.spef CHECK_SYNTH_NETLIST=build/eco3/synth/terrapin_lar.v \
	CHECK_SOURCES=build/eco3/src

.PHONY: checks-eco3
checks-eco3: eco3-sources proof-open-channel-eco3
	$(MAKE) --no-print-directory checks $(ECO3_CHECKS)

# Clock arrival and slew at the engine crossbar's release 1.3 registers, at SS and TT (a report)
CLOCK_PINS ?= u_dispatch.u_crossbar.g_engine*.issue_wait_q*/CLK u_dispatch.u_crossbar.turn_q*/CLK
.PHONY: clock-pins
clock-pins:
	@for corner in SS TT; do \
		out=$$(CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CLOCK_PINS_CORNER=$$corner CLOCK_PINS='$(CLOCK_PINS)' \
			CLOCK_PINS_LIBS="$$(if [ $$corner = SS ]; then echo '$(HANDOFF_LIBS_SS)'; else echo '$(HANDOFF_LIBS_TT)'; fi)" \
			openroad -exit -no_splash -threads 3 scripts/clock_pins.tcl 2>&1) && ! echo "$$out" | grep -q '^Error' \
			|| { echo "$$out" | tail -n 5; echo "clock-pins: failed at $$corner"; exit 1; }; \
		echo "$$out" | grep '^clock_pins'; done

# Control mutant 105 of release 1.3's draw, port B's open_chan_q loaded in every cycle without a close
# It is the open_chan_q half of release 1.0's control mutant 104. The k-induction proof of depth 4 that
# release 1.1's sources hold (tests/unit/open_channel_check.sby) runs here on release 1.3's parser and
# allocator, whose wrapper leaves the allocator's dispatch and drained inputs unconnected; open_chan_q
# reads neither. Only SymbiYosys's "DONE (PASS, rc=0)" passes. OPEN_CHANNEL_SHADOW puts another
# expression, without quotes, in the shadow register's load; with ~u_unit.cmd_chan the proof fails.
OPEN_CHANNEL_DIR := build/proofs/open_channel_eco3
OPEN_CHANNEL_SHADOW ?=
.PHONY: proof-open-channel-eco3
proof-open-channel-eco3: eco3-sources
	@rm -rf $(OPEN_CHANNEL_DIR)
	@mkdir -p $(OPEN_CHANNEL_DIR)
	@cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tests $(OPEN_CHANNEL_DIR)/
	@if [ -n '$(OPEN_CHANNEL_SHADOW)' ]; then \
		sed -i 's/mutant_chan <= u_unit.cmd_chan;/mutant_chan <= $(OPEN_CHANNEL_SHADOW);/' \
			$(OPEN_CHANNEL_DIR)/tests/unit/open_channel_check.sv; fi
	@cd $(OPEN_CHANNEL_DIR)/tests/unit && { timeout 1200 sby -f open_channel_check.sby > sby.log 2>&1 || true; }
	@grep -q 'DONE (PASS, rc=0)' $(OPEN_CHANNEL_DIR)/tests/unit/sby.log \
		|| { tail -n 4 $(OPEN_CHANNEL_DIR)/tests/unit/sby.log; echo "proof-open-channel-eco3: FAIL"; exit 1; }
	@echo "proof-open-channel-eco3: PASS, open_chan_q of port B equals the mutant's wherever the rewind reads it"
