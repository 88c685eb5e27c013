# Terrapin-LAR back end: clock trees, routing, ECO, fill, GDS and pictures
#
# Included by the Makefile after the placement stage, whose variables and stamp macro it uses.

export FLOW_HOOKS := tools/hooks

CTS_DB := $(FLOW_DIR)/cts/$(TOP).odb
ROUTE_DB := $(FLOW_DIR)/route/$(TOP).odb
ECO_DB := $(FLOW_DIR)/eco/$(TOP).odb
FINAL_DB := $(FLOW_DIR)/final/$(TOP).odb
FINAL_DEF := $(FLOW_DIR)/final/$(TOP).def
FINAL_GDS := $(FLOW_DIR)/final/$(TOP).gds
PICTURES := $(FLOW_DIR)/pictures

CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

CTS_INPUTS = $(PLACE_DB) flow/settings.tcl flow/hooks.tcl flow/modes.tcl flow/cts.tcl flow/scan_reorder.tcl \
	constraints/func.sdc constraints/shift.sdc \
	$(wildcard tools/hooks/cts_*.tcl)
ROUTE_INPUTS = $(CTS_DB) flow/settings.tcl flow/hooks.tcl flow/modes.tcl flow/route.tcl constraints/func.sdc \
	constraints/shift.sdc \
	$(wildcard tools/hooks/route_*.tcl)
ECO_INPUTS = $(ROUTE_DB) flow/settings.tcl flow/hooks.tcl flow/modes.tcl flow/eco.tcl constraints/func.sdc \
	constraints/shift.sdc \
	$(wildcard tools/hooks/eco_*.tcl)
FINAL_INPUTS = $(ECO_DB) flow/settings.tcl flow/final.tcl constraints/func.sdc

$(eval $(call stamp,cts,$(CTS_INPUTS),$(ROUTER_VERSION) $(SLOW_LIBS) $(FAST_LIBS) $(FLOW_THREADS)))
$(eval $(call stamp,route,$(ROUTE_INPUTS),$(ROUTER_VERSION) $(FLOW_THREADS)))
$(eval $(call stamp,eco,$(ECO_INPUTS),$(ROUTER_VERSION) $(FLOW_THREADS)))
$(eval $(call stamp,final,$(FINAL_INPUTS),$(ROUTER_VERSION) $(FLOW_THREADS)))

.PHONY: cts route eco final gds ir pictures

# Clock trees, then setup and hold repair on the built trees
cts: $(CTS_DB)
$(CTS_DB): $(STAMPS)/cts
	@mkdir -p $(@D) $(LOGS)
	$(ROUTER) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log
	$(call check_constraints,$(LOGS)/cts.log,cts)

# Global route, which stops on overflow, repair and detailed route
route: $(ROUTE_DB)
$(ROUTE_DB): $(STAMPS)/route
	@mkdir -p $(@D) $(LOGS)
	$(ROUTER) flow/route.tcl 2>&1 | tee $(LOGS)/route.log
	$(call check_constraints,$(LOGS)/route.log,route)

# Repair of the last violations on the routed design
eco: $(ECO_DB)
$(ECO_DB): $(STAMPS)/eco
	@mkdir -p $(@D) $(LOGS)
	$(ROUTER) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log

# Fill, the sign-off DEF and netlist, and the GDS
final: $(FINAL_GDS)
gds: $(FINAL_GDS)
$(FINAL_DB) $(FINAL_DEF): $(STAMPS)/final
	@mkdir -p $(@D) $(LOGS)
	$(ROUTER) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

$(FINAL_GDS): $(FINAL_DEF) flow/merge_gds.py
	klayout -zz -r flow/merge_gds.py -rd design=$(FINAL_DEF) -rd out=$@ -rd tech=$(KLAYOUT_TECH) \
		-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)" -rd cells="$(CELL_GDS)" \
		-rd empty='fakeram_256x64' 2>&1 | tee $(LOGS)/gds.log

# Static IR drop estimate on the final database
ir: $(FINAL_DB)
	$(ROUTER) flow/ir.tcl 2>&1 | tee $(LOGS)/ir.log

# Pictures of the placed and routed layouts, 800 pixels wide in 64 colours
SHRINK = magick - -resize 800x800 -colors 64 -strip
pictures: $(PICTURES)/placed.png $(PICTURES)/routed.png
$(PICTURES)/placed.png: $(PLACE_DB) flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(FLOW_DIR)/place/$(TOP).def PICTURE_PNG=$(@D)/placed_large.png $(PICTURE) flow/picture.tcl
	$(SHRINK) PNG8:$@ < $(@D)/placed_large.png
$(PICTURES)/routed.png: $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(@D)/routed_large.png $(PICTURE) flow/picture.tcl
	$(SHRINK) PNG8:$@ < $(@D)/routed_large.png

# Trace every delay cell of a routed layout to the hold path that needs it
HOLD_FROM ?= $(FLOW_DIR)
.PHONY: hold-cells
hold-cells:
	@test -f $(HOLD_FROM)/final/$(TOP).odb || { echo "hold-cells: no $(HOLD_FROM)/final/$(TOP).odb"; exit 1; }
	@test -f $(HOLD_FROM)/eco/after.spef || { echo "hold-cells: no $(HOLD_FROM)/eco/after.spef"; exit 1; }
	HOLD_DB=$(HOLD_FROM)/final/$(TOP).odb HOLD_SPEF=$(HOLD_FROM)/eco/after.spef \
		HOLD_REPORT=$(HOLD_FROM)/final/hold_cells.csv $(ROUTER) flow/hold_cells.tcl
	python3 scripts/hold_classes.py $(HOLD_FROM)/final/hold_cells.csv

# Compare the ECO's extraction with a sign-off run's slack on the same endpoints
CORRELATE_FROM ?= $(FLOW_DIR)
CORRELATE_RUN ?= $(SIGNOFF_OUT)/full
.PHONY: correlation
correlation:
	python3 scripts/correlation.py $(CORRELATE_RUN) --flow-db $(CORRELATE_FROM)/final/$(TOP).odb \
		--flow-spef $(CORRELATE_FROM)/eco/after.spef --work build/correlation --router "$(ROUTER)" \
		$(if $(CORRELATE_OUT),--output $(CORRELATE_OUT))
