BUILD ?= build/elr
export THREADS ?= 8
export BUILD

include flow/config.mk
include tools/tools.mk

RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL

.PHONY: synth floorplan place check early equiv model signoff own-checks own-faults clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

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
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl flow/scan_swap.tcl
FLOORPLAN_SETTINGS = $(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(FABRIC_BAND) $(MACRO_HALO) $(PIN_CHANNEL) \
                     $(OUTPUT_STRIP) $(MIN_ROW_WIDTH) $(TAP_CELL) $(TAP_DISTANCE) $(PIN_LAYER_HORIZONTAL) $(PIN_LAYER_VERTICAL)

$(BUILD)/floorplan.stamp: FORCE $(BUILD)/synth.v
	$(call stamp,$(BUILD)/synth.v constraints/func.sdc $(FLOORPLAN_SCRIPTS),$(FLOORPLAN_SETTINGS) $(LIBS_SLOW))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(PNR_RUN) -log $(BUILD)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(BUILD)/floorplan.log; exit 1; }

# placement: global placement, scan stitching, repair, legal placement
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl flow/timing_report.tcl
PLACE_SETTINGS = $(PLACE_DENSITY) $(SCAN_CHAINS) $(SCAN_CTRL_CHAINS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

$(BUILD)/place.stamp: FORCE $(BUILD)/floorplan.odb
	$(call stamp,$(BUILD)/floorplan.odb constraints/func.sdc $(PLACE_SCRIPTS),$(PLACE_SETTINGS))

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(PNR_RUN) -log $(BUILD)/place.log flow/place.tcl > /dev/null || { tail -20 $(BUILD)/place.log; exit 1; }
	QT_QPA_PLATFORM=offscreen STAGE=place openroad -exit -no_splash flow/picture.tcl > $(BUILD)/place_picture.log 2>&1

# own checks of the placed design against the floorplan and scan targets
check: $(BUILD)/place.odb
	openroad -exit -no_splash -python scripts/check_layout.py $(BUILD)/place.def $(BUILD)/synth.v
	scripts/check_layout_fails.sh $(BUILD)/place.def $(BUILD)/synth.v

# constraints and taps before routing
early: $(BUILD)/place.odb
	signoff run signoff/elr.toml --early $(BUILD)/place.def

# last netlist against the RTL
equiv: $(BUILD)/place.odb
	$(EQUIV_RUN) $(BUILD) $(BUILD)/place.v

model:
	model/murphi/run.sh

# sign-off, then the project's own checks, which run whatever the verdict
signoff: place
	signoff run signoff/elr.toml; status=$$?; scripts/own_checks.sh || status=1; exit $$status

# scan shift, unknowns after reset, lane counts, clock trees; and each on its broken input
own-checks:
	scripts/own_checks.sh

own-faults:
	scripts/own_checks.sh --faults

clean:
	rm -rf $(BUILD)
