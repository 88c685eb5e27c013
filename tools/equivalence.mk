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

# Prove a netlist equal to the RTL in a folder of its own: $(1) folder name, $(2) netlist,
# $(3) synthesis stages where they are not those of the flow
# eqcheck refuses a path through a symbolic link (build is one) and inputs in its working folder,
# so it runs in the real folder with every input copied into inputs/ below it.
define run_equivalence
	@test -f $(2) || { echo "equivalence: no netlist $(2)"; exit 1; }
	@test -d $(or $(3),$(EQUIVALENCE_STAGES)) || { echo "equivalence: no synthesis stages in $(or $(3),$(EQUIVALENCE_STAGES))"; exit 1; }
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
	@cp -r $(or $(3),$(EQUIVALENCE_STAGES)) $(EQUIVALENCE_DIR)/$(1)/inputs/stages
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

# RTL mutants against the original RTL
# Each patch in tests/cases changes one line of a copy of rtl/. The mutated unit is synthesized alone
# and proved against the same unit of the RTL, and the whole mutated design is synthesized as the
# flow does it and proved against the whole RTL. Exit 0 at either level shows that no test can
# tell the mutant apart at the top. Exit 1 at the top gives a trace that a testbench can follow,
# while exit 1 of the unit alone can still be hidden at the top. Exit 2 shows nothing.
EQUIVALENCE_MUTANTS ?= $(basename $(notdir $(wildcard tests/cases/mutant_*.patch)))

# Unit of each mutant: module and parameters, clocks and resets
EQUIVALENCE_UNIT_mutant_095_lane_fifo := --top lane_fifo
EQUIVALENCE_UNIT_CLOCKS_mutant_095_lane_fifo := wr_clk rd_clk
EQUIVALENCE_UNIT_RESETS_mutant_095_lane_fifo := wr_rst_n rd_rst_n
EQUIVALENCE_UNIT_mutant_104_tag_allocator := --top tag_allocator -G PORT=1
EQUIVALENCE_UNIT_CLOCKS_mutant_104_tag_allocator := clk
EQUIVALENCE_UNIT_RESETS_mutant_104_tag_allocator := rst_n

# Print and keep the verdict of one proof: $(1) folder, $(2) label
define write_verdict
	@case $$(cat $(1)/exit_code) in \
		0) verdict="proved equivalent (exit 0)";; \
		1) verdict="different (exit 1), trace in $(1)/difference.vcd";; \
		2) verdict="undecided (exit 2), which is not a proof";; \
		*) verdict="not checked (exit $$(cat $(1)/exit_code))";; \
	esac; echo "$(2): $$verdict" | tee $(1)/verdict
endef

# Prove one unit, synthesized from a file list, against the same unit of the RTL: $(1) mutant,
# $(2) folder name, $(3) file list
# A unit may name a job of its own in EQUIVALENCE_UNIT_JOB_NAME, such as one that starts from a reset.
define run_unit_equivalence
	@rm -rf $(EQUIVALENCE_DIR)/$(1)/$(2)
	@mkdir -p $(EQUIVALENCE_DIR)/$(1)/$(2)/inputs
	@echo "equivalence: $(1), $(2), synthesis of $(EQUIVALENCE_UNIT_$(1)) from $(3)"
	@taskset -c $(EQUIVALENCE_CPUS) gatesyn $(EQUIVALENCE_UNIT_$(1)) $(addprefix --lib ,$(SYNTH_LIBS)) \
		--threads $(EQUIVALENCE_THREADS) --same-polarity --registers keep \
		$(addprefix --reset ,$(EQUIVALENCE_UNIT_RESETS_$(1))) --stages $(EQUIVALENCE_DIR)/$(1)/$(2)/inputs/stages \
		-o $(EQUIVALENCE_DIR)/$(1)/$(2)/inputs/netlist.v -f $(3) \
		> $(EQUIVALENCE_DIR)/$(1)/$(2)/synth.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/$(1)/$(2)/synth.log; exit 1; }
	@gatesyn ref $(EQUIVALENCE_UNIT_$(1)) $(addprefix --lib ,$(SYNTH_LIBS)) \
		--findings $(EQUIVALENCE_DIR)/$(1)/$(2)/inputs/findings.txt -o $(EQUIVALENCE_DIR)/$(1)/$(2)/inputs/reference.v \
		$(EQUIVALENCE_RTL_FILES) > $(EQUIVALENCE_DIR)/$(1)/$(2)/reference.log 2>&1 \
		|| { cat $(EQUIVALENCE_DIR)/$(1)/$(2)/reference.log; exit 1; }
	@sed -e 's|@TOP@|$(word 2,$(EQUIVALENCE_UNIT_$(1)))|g' -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' \
		-e 's|@WALL@|$(EQUIVALENCE_WALL)|' -e 's|@CLOCKS@|$(subst $(eval) ,$(comma) ,$(EQUIVALENCE_UNIT_CLOCKS_$(1)))|' \
		-e 's|@RESET@|$(firstword $(EQUIVALENCE_UNIT_RESETS_$(1)))|' \
		-e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
		$(or $(EQUIVALENCE_UNIT_JOB_$(1)),tools/equivalence_unit.yaml) > $(EQUIVALENCE_DIR)/$(1)/$(2)/job.yaml
	@echo "equivalence: $(1), $(2), proving, at most $(EQUIVALENCE_WALL) s on CPUs $(EQUIVALENCE_CPUS)"
	@cd $$(realpath $(EQUIVALENCE_DIR)/$(1)/$(2)) && \
		{ timeout $$(( $(EQUIVALENCE_WALL) + 300 )) taskset -c $(EQUIVALENCE_CPUS) eqcheck --config job.yaml \
		> run.log 2>&1; echo $$? > exit_code; }
	@python3 tools/equivalence_report.py $(EQUIVALENCE_DIR)/$(1)/$(2) || true
endef

define mutant_rules
$(EQUIVALENCE_DIR)/$(1)/source/files.f: tests/cases/$(1).patch rtl/files.f $(EQUIVALENCE_RTL_FILES)
	@rm -rf $(EQUIVALENCE_DIR)/$(1)/source
	@mkdir -p $(EQUIVALENCE_DIR)/$(1)/source
	@cp -r rtl $(EQUIVALENCE_DIR)/$(1)/source/rtl
	@echo "equivalence: $(1), patching a copy of rtl/"
	@patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(EQUIVALENCE_DIR)/$(1)/source < tests/cases/$(1).patch
	@sed 's|^rtl/|$(EQUIVALENCE_DIR)/$(1)/source/rtl/|' rtl/files.f > $$@

.PHONY: equivalence-$(1) equivalence-$(1)-unit equivalence-$(1)-top
equivalence-$(1): equivalence-$(1)-unit equivalence-$(1)-top

equivalence-$(1)-unit: $(EQUIVALENCE_DIR)/$(1)/source/files.f
	$$(call run_unit_equivalence,$(1),control,rtl/files.f)
	@test "$$$$(cat $(EQUIVALENCE_DIR)/$(1)/control/exit_code)" = 0 \
		|| { echo "equivalence: FAIL, the unit $(word 2,$(EQUIVALENCE_UNIT_$(1))) of the RTL does not prove against itself"; exit 1; }
	$$(call run_unit_equivalence,$(1),unit,$(EQUIVALENCE_DIR)/$(1)/source/files.f)
	$$(call write_verdict,$(EQUIVALENCE_DIR)/$(1)/unit,$(1)$$(comma) unit $(word 2,$(EQUIVALENCE_UNIT_$(1))) alone)

equivalence-$(1)-top: $(EQUIVALENCE_DIR)/$(1)/source/files.f
	@rm -rf $(EQUIVALENCE_DIR)/$(1)/synth
	@echo "equivalence: $(1), synthesis of the whole design on CPUs $(EQUIVALENCE_CPUS)"
	@FLOW_THREADS=$(EQUIVALENCE_THREADS) taskset -c $(EQUIVALENCE_CPUS) $(SYNTHESIS) $(TOP) \
		$(EQUIVALENCE_DIR)/$(1)/source/files.f constraints/func.sdc $(EQUIVALENCE_DIR)/$(1)/synth \
		> $(EQUIVALENCE_DIR)/$(1)/synth.log 2>&1 \
		|| { tail -20 $(EQUIVALENCE_DIR)/$(1)/synth.log; exit 1; }
	@grep "^synthesis: .* cells" $(EQUIVALENCE_DIR)/$(1)/synth.log
	$$(call run_equivalence,$(1)/top,$(EQUIVALENCE_DIR)/$(1)/synth/$(TOP).v,$(EQUIVALENCE_DIR)/$(1)/synth/stages)
	@python3 tools/equivalence_report.py $(EQUIVALENCE_DIR)/$(1)/top || true
	$$(call write_verdict,$(EQUIVALENCE_DIR)/$(1)/top,$(1)$$(comma) whole design)
endef
comma := ,
$(foreach mutant,$(EQUIVALENCE_MUTANTS),$(eval $(call mutant_rules,$(mutant))))

# List every verdict, and fail where a mutant has no answer: neither a proof at either level nor a
# trace at the top
.PHONY: equivalence-mutants
equivalence-mutants: EQUIVALENCE_WALL = 600
equivalence-mutants: $(addprefix equivalence-,$(EQUIVALENCE_MUTANTS))
	@echo "equivalence-mutants:"
	@cat $(foreach mutant,$(EQUIVALENCE_MUTANTS),$(EQUIVALENCE_DIR)/$(mutant)/unit/verdict \
		$(EQUIVALENCE_DIR)/$(mutant)/top/verdict) | sed 's/^/  /'
	@status=0; for mutant in $(EQUIVALENCE_MUTANTS); do \
		unit=$$(cat $(EQUIVALENCE_DIR)/$$mutant/unit/exit_code); top=$$(cat $(EQUIVALENCE_DIR)/$$mutant/top/exit_code); \
		case "$$unit $$top" in 0\ *|*\ 0|*\ 1) ;; \
		*) echo "equivalence-mutants: FAIL, $$mutant has no answer for the whole design"; status=1;; esac; \
	done; exit $$status

# Mutant 104 behind the burst parser
# The allocator alone differs from mutant 104 only where the burst channel changes inside a burst or
# a command is accepted in the cycle of a close, and the parser never does either. The wrapper from
# the release 1.1 sources holds the parser and the allocator of port B, with every other input free,
# and both start from a reset, because the proof rests on the parser's burst state. Set
# EQUIVALENCE_FRONT_MUTANT to another patch of rtl/ to check the target against a real change.
EQUIVALENCE_FRONT_DIR := $(EQUIVALENCE_DIR)/parser_allocator
EQUIVALENCE_FRONT_SOURCES := rtl/terrapin_pkg.sv rtl/burst_parser.sv rtl/tag_allocator.sv tests/unit/parser_allocator.sv
EQUIVALENCE_FRONT_MUTANT ?= $(ECO_SRC)/tests/unit/mutant_104_open_chan.patch
EQUIVALENCE_UNIT_parser_allocator := --top parser_allocator -G PORT=1
EQUIVALENCE_UNIT_CLOCKS_parser_allocator := clk
EQUIVALENCE_UNIT_RESETS_parser_allocator := rst_n
EQUIVALENCE_UNIT_JOB_parser_allocator := tools/equivalence_reset.yaml

.PHONY: equivalence-parser-allocator
equivalence-parser-allocator: EQUIVALENCE_WALL = 600
equivalence-parser-allocator: EQUIVALENCE_RTL_FILES = $(addprefix $(ECO_SRC)/,$(EQUIVALENCE_FRONT_SOURCES))
equivalence-parser-allocator: eco-sources
	@rm -rf $(EQUIVALENCE_FRONT_DIR)
	@mkdir -p $(EQUIVALENCE_FRONT_DIR)/source
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tests $(EQUIVALENCE_FRONT_DIR)/source/
	@echo "equivalence: parser_allocator, patching a copy with $(EQUIVALENCE_FRONT_MUTANT)"
	@patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(EQUIVALENCE_FRONT_DIR)/source < $(EQUIVALENCE_FRONT_MUTANT)
	@printf '%s\n' $(EQUIVALENCE_RTL_FILES) > $(EQUIVALENCE_FRONT_DIR)/release.f
	@printf '%s\n' $(addprefix $(EQUIVALENCE_FRONT_DIR)/source/,$(EQUIVALENCE_FRONT_SOURCES)) > $(EQUIVALENCE_FRONT_DIR)/mutant.f
	$(call run_unit_equivalence,parser_allocator,control,$(EQUIVALENCE_FRONT_DIR)/release.f)
	@test "$$(cat $(EQUIVALENCE_FRONT_DIR)/control/exit_code)" = 0 \
		|| { echo "equivalence: FAIL, the wrapper of the release sources does not prove against itself"; exit 1; }
	$(call run_unit_equivalence,parser_allocator,mutant,$(EQUIVALENCE_FRONT_DIR)/mutant.f)
	$(call write_verdict,$(EQUIVALENCE_FRONT_DIR)/mutant,parser_allocator with $(notdir $(EQUIVALENCE_FRONT_MUTANT)))
	@test "$$(cat $(EQUIVALENCE_FRONT_DIR)/mutant/exit_code)" = 0 \
		|| { echo "equivalence-parser-allocator: FAIL, no proof"; exit 1; }
	@echo "equivalence-parser-allocator: PASS, the mutant changes no output of the parser and allocator"

# The release 1.1 ECO layout against the patched RTL
# The sign-off command proves the ECO layout equal to the ECO's synthesized netlist; this proof
# takes the final netlist to the patched RTL in one step.
ECO_EQUIVALENCE_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: equivalence-eco1
equivalence-eco1: eco-sources
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO_DIR)/final/$(TOP).v \
		EQUIVALENCE_RTL_FILES="$(ECO_EQUIVALENCE_FILES)" EQUIVALENCE_STAGES=$(ECO_DIR)/synth/stages

# The ECO's synthesized netlist (make eco1-netlist) against the patched RTL
.PHONY: equivalence-eco1-netlist
equivalence-eco1-netlist: eco-sources
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO_DIR)/netlist/$(TOP).v \
		EQUIVALENCE_RTL_FILES="$(ECO_EQUIVALENCE_FILES)" EQUIVALENCE_STAGES=$(ECO_DIR)/synth/stages

# The release 1.2 ECO layout and its synthesized netlist against the patched RTL
ECO2_EQUIVALENCE_FILES = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: equivalence-eco2 equivalence-eco2-netlist
equivalence-eco2: eco2-sources
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO2_DIR)/final/$(TOP).v \
		EQUIVALENCE_RTL_FILES="$(ECO2_EQUIVALENCE_FILES)" EQUIVALENCE_STAGES=$(ECO2_DIR)/synth/stages

equivalence-eco2-netlist: eco2-sources
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO2_DIR)/netlist/$(TOP).v \
		EQUIVALENCE_RTL_FILES="$(ECO2_EQUIVALENCE_FILES)" EQUIVALENCE_STAGES=$(ECO2_DIR)/synth/stages

# The release 1.3 ECO layout and its synthesized netlist against the patched RTL
# The proof of the final netlist straight against the patched RTL (equivalence-eco3-direct) ends with
# no answer (exit 2): the search finds no relation between the registers within its budget. That
# target stays, and fails. The layout is proved in two steps instead: its final netlist against the
# ECO's synthesized netlist, register by register (equivalence-eco3-layout), and that netlist against
# the patched RTL (equivalence-eco3-netlist). Both must end in exit 0.
ECO3_EQUIVALENCE_FILES = $(addprefix $(ECO3_SRC)/,$(RTL_FILES))
EQUIVALENCE_LAYOUT_JOB := tools/equivalence_paired.yaml

# Prove a layout's final netlist equal to a gate netlist, register by register: $(1) folder name,
# $(2) golden netlist, $(3) candidate netlist
define run_paired_equivalence
	@test -f $(2) || { echo "equivalence: no netlist $(2)"; exit 1; }
	@test -f $(3) || { echo "equivalence: no netlist $(3)"; exit 1; }
	@rm -rf $(EQUIVALENCE_DIR)/$(1)
	@mkdir -p $(EQUIVALENCE_DIR)/$(1)/inputs
	@echo "equivalence: golden $(2) and candidate $(3), both without $(EQUIVALENCE_SCAN_OUTPUTS)"
	@python3 tools/remove_ports.py $(2) $(EQUIVALENCE_DIR)/$(1)/inputs/golden.v \
		$(addprefix --port ,$(EQUIVALENCE_SCAN_OUTPUTS))
	@python3 tools/remove_ports.py $(3) $(EQUIVALENCE_DIR)/$(1)/inputs/candidate.v \
		$(addprefix --port ,$(EQUIVALENCE_SCAN_OUTPUTS))
	@sed -e 's|@TOP@|$(TOP)|g' -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e 's|@WALL@|$(EQUIVALENCE_WALL)|' \
		-e "s|@LIBERTY@|$(foreach lib,$(SYNTH_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
		$(EQUIVALENCE_LAYOUT_JOB) > $(EQUIVALENCE_DIR)/$(1)/job.yaml
	@echo "equivalence: proving register by register, at most $(EQUIVALENCE_WALL) s on CPUs $(EQUIVALENCE_CPUS)"
	@cd $$(realpath $(EQUIVALENCE_DIR)/$(1)) && \
		{ timeout $$(( $(EQUIVALENCE_WALL) + 300 )) taskset -c $(EQUIVALENCE_CPUS) eqcheck --config job.yaml \
		> run.log 2>&1; echo $$? > exit_code; }
endef

.PHONY: equivalence-eco3 equivalence-eco3-layout equivalence-eco3-netlist equivalence-eco3-direct \
	equivalence-eco3-layout-test
equivalence-eco3: equivalence-eco3-layout equivalence-eco3-netlist
	@echo "equivalence-eco3: PASS, the final netlist of release 1.3 equals its synthesized netlist, which equals the patched RTL"

EQUIVALENCE_LAYOUT_CANDIDATE ?= $(ECO3_DIR)/final/$(TOP).v
equivalence-eco3-layout:
	$(call run_paired_equivalence,eco3_layout,$(ECO3_DIR)/netlist/$(TOP).v,$(EQUIVALENCE_LAYOUT_CANDIDATE))
	@python3 tools/equivalence_report.py $(EQUIVALENCE_DIR)/eco3_layout \
		|| { echo "equivalence: FAIL, see $(EQUIVALENCE_DIR)/eco3_layout/run.log"; exit 1; }
	@echo "equivalence: PASS, $(EQUIVALENCE_LAYOUT_CANDIDATE) equals $(ECO3_DIR)/netlist/$(TOP).v register by register"

# The paired proof fails on a copy of the final netlist with one output gate inverted
equivalence-eco3-layout-test:
	@$(EQUIVALENCE_BREAK) $(ECO3_DIR)/final/$(TOP).v $(EQUIVALENCE_DIR)/eco3_broken_netlist.v
	$(call run_paired_equivalence,eco3_layout_broken,$(ECO3_DIR)/netlist/$(TOP).v,$(EQUIVALENCE_DIR)/eco3_broken_netlist.v)
	@python3 tools/equivalence_report.py $(EQUIVALENCE_DIR)/eco3_layout_broken --expect-difference \
		|| { echo "equivalence-eco3-layout-test: FAIL, the checker gave no trace of a difference for the changed netlist"; exit 1; }
	@echo "equivalence-eco3-layout-test: PASS, the changed copy of the final netlist differs with a trace"

equivalence-eco3-netlist: eco3-sources
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO3_DIR)/netlist/$(TOP).v \
		EQUIVALENCE_RTL_FILES="$(ECO3_EQUIVALENCE_FILES)" EQUIVALENCE_STAGES=$(ECO3_DIR)/synth/stages

equivalence-eco3-direct: eco3-sources
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO3_DIR)/final/$(TOP).v \
		EQUIVALENCE_RTL_FILES="$(ECO3_EQUIVALENCE_FILES)" EQUIVALENCE_STAGES=$(ECO3_DIR)/synth/stages
