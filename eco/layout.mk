# the metal-only change on release 1.1's timing ECO output: spare cells connected, touched nets routed
.PHONY: eco1 eco1-gds eco1-pictures

eco1: $(BUILD_ECO1)/eco1.odb
eco1-gds: $(BUILD_ECO1)/eco1.gds eco1-pictures

ECO1_SCRIPTS = flow/eco1.tcl flow/clock_arrival.tcl flow/shift_mode.tcl flow/timing_report.tcl $(ROUTE_CHECKS)

# insertion points and spares, derived from the base netlist and placement once the base is proved
$(BUILD_ECO1)/patch.tcl: $(ECO1_BASE_OK) $(BUILD)/eco.v $(BUILD)/eco.def scripts/eco1_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco1_patch.py $(BUILD)/eco.v $(BUILD)/eco.def $@ $(BUILD_ECO1)/patch.txt > $(BUILD_ECO1)/patch.log \
	  || { cat $(BUILD_ECO1)/patch.log; exit 1; }

$(BUILD_ECO1)/eco1.stamp: FORCE $(BUILD_ECO1)/patch.tcl
	$(call stamp,$(BUILD)/eco.odb $(BUILD)/eco.spef $(BUILD_ECO1)/patch.tcl constraints/func.sdc constraints/shift.sdc $(ECO1_SCRIPTS),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(FILL_CELLS))

$(BUILD_ECO1)/eco1.odb: $(BUILD_ECO1)/eco1.stamp
	BUILD_ECO1=$(BUILD_ECO1) $(PNR_RUN) -log $(BUILD_ECO1)/eco1.log flow/eco1.tcl > /dev/null || { tail -20 $(BUILD_ECO1)/eco1.log; exit 1; }

# the trial: the patch timed on wires estimated from the placement, with nothing routed
eco1-trial: $(BUILD_ECO1)/patch.tcl
	BUILD_ECO1=$(BUILD_ECO1) ECO1_TRIAL=1 $(PNR_RUN) -log $(BUILD_ECO1)/eco1_trial.log flow/eco1.tcl > /dev/null \
	  || { tail -20 $(BUILD_ECO1)/eco1_trial.log; exit 1; }
	grep -E '^eco1 (endpoint|path)' $(BUILD_ECO1)/eco1_trial.log

$(BUILD_ECO1)/eco1.gds: $(BUILD_ECO1)/eco1.odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py $(BUILD_ECO1)/eco1.def $@ > $(BUILD_ECO1)/gds.log 2>&1 || { tail -20 $(BUILD_ECO1)/gds.log; exit 1; }

# nets whose wires differ from release 1.1's
$(BUILD_ECO1)/rerouted.txt: $(BUILD_ECO1)/eco1.odb scripts/eco1_rerouted.py
	python3 scripts/eco1_rerouted.py $(BUILD)/eco.def $(BUILD_ECO1)/eco1.def $(BUILD_ECO1)/patch.tcl > $@

eco1-pictures: $(BUILD_ECO1)/patch.png $(BUILD_ECO1)/rerouted.txt

$(BUILD_ECO1)/patch.png: $(BUILD_ECO1)/eco1.odb $(PICTURE_SCRIPTS) flow/picture_patch.tcl
	BUILD=$(BUILD_ECO1) STAGE=eco1 PICTURE=patch PICTURE_PATCH=$(BUILD_ECO1)/patch.tcl PICTURE_OUT=$@ $(PICTURE_RUN)

# the sign-off of release 1.2 reads its views, and the committed models follow them under their own names
eco1-views-update: eco1-views
	cp $(BUILD_ECO1)/views/elr_ss.lib views/elr_eco1_ss.lib
	cp $(BUILD_ECO1)/views/elr_ff.lib views/elr_eco1_ff.lib

check-views-eco1: eco1-views
	VIEWS=$(BUILD_ECO1)/views VIEWS_LAYOUT=$(BUILD_ECO1)/eco1 PNR_RUN="$(PNR_RUN)" scripts/check_views.sh
