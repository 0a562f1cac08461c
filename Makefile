BUILD ?= build/elr
export THREADS ?= 8
export BUILD

include flow/config.mk
include tools/tools.mk

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL

.PHONY: synth floorplan place cts global_route detail_route finish eco gds pictures congestion unit check early equiv model signoff own-checks own-faults growth pin-plan clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
detail_route: $(BUILD)/detail_route.odb
finish: $(BUILD)/final.odb
eco: $(BUILD)/eco.odb
gds: $(BUILD)/eco.gds pictures

# a stage reruns only when the content of its inputs or the values of its settings change
define stamp
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(1); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk,$(TOP) $(LANES) $(LIBS_SLOW) $(DONT_USE) $(SYNTH_EFFORT))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@mkdir -p $(BUILD)/synth
	$(SYNTH_RUN) $(BUILD)/synth constraints/func.sdc $(RTL) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	python3 scripts/cell_counts.py $(BUILD)/synth/synth.v 2 $(LIBS_SLOW) > $(BUILD)/synth/modules.txt
	cp $(BUILD)/synth/synth.v $@

# floorplan: die, macros, taps, pins, power grid, scan flops
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/macros.tcl flow/pin_placement.tcl flow/grid.tcl flow/scan_swap.tcl
FLOORPLAN_SETTINGS = $(DIE_AREA) $(CORE_AREA) $(FABRIC_BAND) $(MACRO_HALO) $(PIN_CHANNEL) \
                     $(OUTPUT_STRIP) $(MIN_ROW_WIDTH) $(TAP_CELL) $(TAP_DISTANCE) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL)

$(BUILD)/floorplan.stamp: FORCE $(BUILD)/synth.v
	$(call stamp,$(BUILD)/synth.v constraints/func.sdc $(FLOORPLAN_SCRIPTS),$(FLOORPLAN_SETTINGS) $(LIBS_SLOW))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(PNR_RUN) -log $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(BUILD)/floorplan.log; exit 1; }

# placement: global placement, scan stitching, repair, legal placement
PLACE_SCRIPTS = flow/place.tcl flow/place_seed.tcl $(PLACE_SEEDS) flow/scan_stitch.tcl flow/timing_report.tcl
PLACE_SETTINGS = $(PLACE_DENSITY) $(PLACE_SEED_SPREAD) $(SCAN_CHAINS) $(SCAN_CTRL_CHAINS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_LAYER_ADJUSTMENT)

$(BUILD)/place.stamp: FORCE $(BUILD)/floorplan.odb
	$(call stamp,$(BUILD)/floorplan.odb constraints/func.sdc $(PLACE_SCRIPTS),$(PLACE_SETTINGS))

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(PNR_RUN) -log $(BUILD)/place.log flow/place.tcl > /dev/null || { tail -20 $(BUILD)/place.log; exit 1; }

# clock trees, SRAM clocks, repair at both corners, spare cells
CTS_SCRIPTS = flow/cts.tcl flow/clock_arrival.tcl flow/scan_stitch.tcl flow/shift_mode.tcl flow/timing_report.tcl flow/spares.tcl
CTS_SETTINGS = $(CLOCK_TRUNK_LAYERS) $(SCAN_CHAINS) $(SCAN_CTRL_CHAINS) $(CTS_MAX_SKEW) $(CLOCK_BALANCE_MARGIN) $(CLOCK_ROOT_BUFFER) $(SRAM_CLOCK_LEAD) $(SRAM_CLOCK_GATE) \
               $(SRAM_GATE_DELAY) $(SRAM_CLOCK_TOLERANCE) $(SRAM_TAP_TRIALS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(LIBS_FAST) \
               $(SPARE_GRID) $(SPARE_ROOM) $(SPARE_CELLS) $(SPARE_TIE) $(SPARE_PITCH)

$(BUILD)/cts.stamp: FORCE $(BUILD)/place.odb $(RC_RULES)
	$(call stamp,$(BUILD)/place.odb $(RC_RULES) constraints/func.sdc constraints/shift.sdc $(CTS_SCRIPTS) $(ESTIMATE_RULES),$(CTS_SETTINGS))

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(PNR_RUN) -log $(BUILD)/cts.log flow/cts.tcl > /dev/null || { tail -20 $(BUILD)/cts.log; exit 1; }

# global routing and repair on its wires
GLOBAL_ROUTE_SCRIPTS = flow/global_route.tcl flow/clock_arrival.tcl flow/shift_mode.tcl flow/timing_report.tcl

$(BUILD)/global_route.stamp: FORCE $(BUILD)/cts.odb $(RC_RULES)
	$(call stamp,$(BUILD)/cts.odb $(RC_RULES) constraints/func.sdc constraints/shift.sdc $(GLOBAL_ROUTE_SCRIPTS) $(ESTIMATE_RULES),$(ROUTE_SETUP_MARGIN) $(HOLD_MARGIN) $(PORT_BUFFER) $(CLOCK_TRUNK_LAYERS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(ROUTING_LAYER_ADJUSTMENT) $(GLOBAL_ROUTE_ADJUSTMENT))

$(BUILD)/global_route.odb: $(BUILD)/global_route.stamp
	$(PNR_RUN) -log $(BUILD)/global_route.log flow/global_route.tcl > /dev/null || { tail -20 $(BUILD)/global_route.log; exit 1; }

# detailed routing
$(BUILD)/detail_route.stamp: FORCE $(BUILD)/global_route.odb
	$(call stamp,$(BUILD)/global_route.odb constraints/func.sdc flow/detail_route.tcl,$(CLOCK_TRUNK_LAYERS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(BUILD)/detail_route.odb: $(BUILD)/detail_route.stamp
	$(PNR_RUN) -log $(BUILD)/detail_route.log flow/detail_route.tcl > /dev/null || { tail -20 $(BUILD)/detail_route.log; exit 1; }

# extraction rules of the finishing and timing ECO stages, scaled by layer from the platform's
$(BUILD)/rcx_calibrated.stamp: FORCE
	$(call stamp,$(PLATFORM_DIR)/rcx_patterns.rules scripts/rc_rules.py,$(RC_CAPACITANCE_FACTORS))

$(RC_RULES): $(BUILD)/rcx_calibrated.stamp
	python3 scripts/rc_rules.py $(PLATFORM_DIR)/rcx_patterns.rules $@ $(RC_CAPACITANCE_FACTORS)

# fillers, checks of the wiring, final database, netlist and parasitics
FINISH_SCRIPTS = flow/finish.tcl flow/extract.tcl flow/clock_arrival.tcl flow/shift_mode.tcl flow/timing_report.tcl $(ROUTE_CHECKS)

$(BUILD)/final.stamp: FORCE $(BUILD)/detail_route.odb $(RC_RULES)
	$(call stamp,$(BUILD)/detail_route.odb $(RC_RULES) constraints/func.sdc constraints/shift.sdc $(FINISH_SCRIPTS),$(FILL_CELLS) $(RC_VIA_RESISTANCE))

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(PNR_RUN) -log $(BUILD)/finish.log flow/finish.tcl > /dev/null || { tail -20 $(BUILD)/finish.log; exit 1; }

# timing ECO on the routed database: repair on extracted wires, touched nets routed again
ECO_SCRIPTS = flow/eco.tcl flow/extract.tcl flow/clock_arrival.tcl flow/shift_mode.tcl flow/timing_report.tcl $(ROUTE_CHECKS)

$(BUILD)/eco.stamp: FORCE $(BUILD)/final.odb $(RC_RULES)
	$(call stamp,$(BUILD)/final.odb $(RC_RULES) constraints/func.sdc constraints/shift.sdc $(ECO_SCRIPTS),$(CLOCK_TRUNK_LAYERS) $(RC_VIA_RESISTANCE) $(SRAM_CLOCK_LEAD) $(SRAM_ECO_TOLERANCE) $(CLOCK_SKEW_AIM) $(CLOCK_SKEW_STEPS) $(CLOCK_SKEW_DEPTH) $(CLOCK_SKEW_ROUNDS) $(CLOCK_SKEW_GAIN) $(CLOCK_SKEW_SETTLED) $(CLOCK_GATE_MOVE) $(ECO_SETUP_MARGIN) $(HOLD_MARGIN) $(FILL_CELLS))

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(PNR_RUN) -log $(BUILD)/eco.log flow/eco.tcl > /dev/null || { tail -20 $(BUILD)/eco.log; exit 1; }

# layout with the kit's cell layouts
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(BUILD)/eco.gds: $(BUILD)/eco.odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py $(BUILD)/eco.def $@ > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }

# pictures of the placement, the routing and the clock trees, drawn from the DEFs into PICTURE_DIR
PICTURE_DIR ?= $(BUILD)
PICTURE_SCRIPTS = flow/picture.tcl flow/picture_image.tcl
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(basename $@)_picture.log 2>&1 || { tail -20 $(basename $@)_picture.log; exit 1; }

pictures: $(PICTURE_DIR)/place.png $(PICTURE_DIR)/routing.png $(PICTURE_DIR)/clock.png

# the placement picture is drawn after the clock trees, the first stage that holds the spare cells
$(PICTURE_DIR)/place.png: $(BUILD)/cts.odb $(PICTURE_SCRIPTS) flow/picture_place.tcl
	@mkdir -p $(@D)
	STAGE=cts PICTURE=place PICTURE_OUT=$@ $(PICTURE_RUN)

$(PICTURE_DIR)/routing.png: $(BUILD)/eco.odb $(PICTURE_SCRIPTS) flow/picture_routing.tcl
	@mkdir -p $(@D)
	STAGE=eco PICTURE=routing PICTURE_OUT=$@ $(PICTURE_RUN)

$(PICTURE_DIR)/clock.png: $(BUILD)/eco.odb $(PICTURE_SCRIPTS) flow/picture_clock.tcl
	@mkdir -p $(@D)
	STAGE=eco PICTURE=clock PICTURE_OUT=$@ $(PICTURE_RUN)

# routing demand after placement, from the global router's guides
congestion: $(BUILD)/place.odb flow/congestion.tcl scripts/congestion_map.py
	$(PNR_RUN) -log $(BUILD)/congestion.log flow/congestion.tcl > /dev/null || { tail -20 $(BUILD)/congestion.log; exit 1; }
	python3 scripts/congestion_map.py $(BUILD)/place_guides.txt $(BUILD)/place.def $(BUILD)/congestion.png $(MACRO_LEFS) | tee $(BUILD)/congestion.txt

# unit benches of the RTL
unit:
	tools/unit_benches.sh

# own checks of the placed design against the floorplan and scan targets, on the layout after the
# clock trees, which is the first to hold the spare cells
check: $(BUILD)/cts.odb
	openroad -exit -no_splash -python scripts/check_layout.py $(BUILD)/cts.def $(BUILD)/synth.v
	scripts/check_layout_fails.sh $(BUILD)/cts.def $(BUILD)/synth.v

# constraints and taps before routing
early: $(BUILD)/place.odb
	signoff run signoff/elr.toml --early $(BUILD)/place.def

# last netlist against the RTL
# cells and area that each stage adds to the synthesized netlist
growth: $(BUILD)/eco.odb
	python3 scripts/repair_growth.py $(BUILD)

# the frozen pin placement, from the ports of the RTL
pin-plan:
	python3 scripts/pin_plan.py rtl/elr.sv > flow/pin_placement.tcl

equiv: $(BUILD)/eco.odb
	$(EQUIV_RUN) $(BUILD) $(BUILD)/eco.v

model:
	model/murphi/run.sh

# sign-off, then the project's own checks, the hand-written mutants, the views check and the frame check, which run
# whatever the verdict; the exit status of the whole is printed and kept beside the build
# six cores keep the whole run within the machine's memory; SIGNOFF_ARGS=--release adds the release bars
SIGNOFF_JOBS ?= 6

signoff: gds
	signoff run signoff/elr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS); status=$$?; scripts/own_checks.sh || status=1; \
	  $(MAKE) mutants || status=1; $(MAKE) check-views || status=1; $(MAKE) check-frame || status=1; \
	  echo "make signoff: exit status $$status" | tee $(BUILD)/signoff_status.txt; exit $$status

# scan shift, unknowns after reset, lane counts, clock trees; and each on its broken input
own-checks:
	scripts/own_checks.sh

own-faults:
	scripts/own_checks.sh --faults

clean:
	rm -rf $(BUILD)
include flow/views.mk
include tb/mutants.mk
