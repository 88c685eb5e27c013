# Equivalence of a netlist and the RTL

EQUIVALENCE_NETLIST ?= $(FLOW_DIR)/place/$(TOP).v
EQUIVALENCE_RTL_FILES ?= $(RTL_FILES)
EQUIVALENCE_STAGES ?= $(FLOW_DIR)/synth/stages
EQUIVALENCE_DIR := build/equivalence
EQUIVALENCE_SCAN_OUTPUTS := scan_out
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_CPUS ?= 0-3
EQUIVALENCE_WALL ?= 1200
EQUIVALENCE_JOB := tools/equivalence.yaml

# Prove a netlist equal to the RTL in a folder of its own: $(1) folder name, $(2) netlist
# eqcheck refuses a path through a symbolic link (build is one) and inputs in its working folder,
# so it runs in the real folder with every input copied into inputs/ below it.
define run_equivalence
	@test -f $(2) || { echo "equivalence: no netlist $(2)"; exit 1; }
	@test -d $(EQUIVALENCE_STAGES) || { echo "equivalence: no synthesis stages in $(EQUIVALENCE_STAGES)"; exit 1; }
	@rm -rf $(EQUIVALENCE_DIR)/$(1)
	@mkdir -p $(EQUIVALENCE_DIR)/$(1)/inputs

	@echo "equivalence: reference from the RTL, without $(EQUIVALENCE_SCAN_OUTPUTS)"
	@gatesyn ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port $(EQUIVALENCE_SCAN_OUTPUTS) \
		--findings $(EQUIVALENCE_DIR)/$(1)/inputs/findings.txt -o $(EQUIVALENCE_DIR)/$(1)/inputs/reference.v \
		$(EQUIVALENCE_RTL_FILES) > $(EQUIVALENCE_DIR)/$(1)/reference.log 2>&1 \
		|| { cat $(EQUIVALENCE_DIR)/$(1)/reference.log; exit 1; }

	@echo "equivalence: netlist $(2), without $(EQUIVALENCE_SCAN_OUTPUTS)"
	@python3 tools/remove_ports.py $(2) $(EQUIVALENCE_DIR)/$(1)/inputs/netlist.v \
		$(addprefix --port ,$(EQUIVALENCE_SCAN_OUTPUTS))
	@cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_DIR)/$(1)/inputs/stages
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e 's|@WALL@|$(EQUIVALENCE_WALL)|' \
		-e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
		$(EQUIVALENCE_JOB) > $(EQUIVALENCE_DIR)/$(1)/job.yaml

	@echo "equivalence: proving, at most $(EQUIVALENCE_WALL) s on CPUs $(EQUIVALENCE_CPUS)"
	@cd $$(realpath $(EQUIVALENCE_DIR)/$(1)) && \
		{ timeout $$(( $(EQUIVALENCE_WALL) + 300 )) taskset -c $(EQUIVALENCE_CPUS) eqcheck --config job.yaml \
		> run.log 2>&1; echo $$? > exit_code; }
endef

# Only exit 0 is a proof. A difference, no answer within the budget, a refused input, a crash
# and the backstop timeout (124) all fail.
.PHONY: equivalence equivalence-test

equivalence:
	$(call run_equivalence,netlist,$(EQUIVALENCE_NETLIST))
	@python3 tools/equivalence_report.py $(EQUIVALENCE_DIR)/netlist \
		|| { echo "equivalence: FAIL, see $(EQUIVALENCE_DIR)/netlist/run.log"; exit 1; }
	@echo "equivalence: PASS, $(EQUIVALENCE_NETLIST) equals the RTL"

# Check that a netlist with one gate changed fails where the netlist itself passes
# The changed gate drives an output from a flop that a reset input clears, because eqcheck decides
# such a change in the first frame. A change behind unmatched registers mostly ends as exit 2,
# which is no answer and does not count here. The difference takes about 120 s.
EQUIVALENCE_BREAK ?= python3 scripts/break_netlist.py

equivalence-test: EQUIVALENCE_WALL = 300
equivalence-test: equivalence
	@$(EQUIVALENCE_BREAK) $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/broken_netlist.v
	$(call run_equivalence,broken,$(EQUIVALENCE_DIR)/broken_netlist.v)
	@python3 tools/equivalence_report.py $(EQUIVALENCE_DIR)/broken --expect-difference \
		|| { echo "equivalence-test: FAIL, the checker gave no trace of a difference for the changed netlist"; exit 1; }
	@echo "equivalence-test: PASS, the netlist passes and its changed copy differs with a trace"
