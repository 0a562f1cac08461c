# hand-off views of the last stage
VIEWS = $(BUILD)/views
VIEWS_LAYOUT ?= $(BUILD)/eco
VIEWS_COMMITTED = elr.lef elr_ss.lib elr_ff.lib
VIEWS_RUN = VIEWS=$(VIEWS) VIEWS_LAYOUT=$(VIEWS_LAYOUT)

.PHONY: views views-update check-views check-views-fails check-frame

views: $(VIEWS)/elr.gds $(VIEWS)/elr_slow.spef $(VIEWS)/elr_fast.spef $(VIEWS)/elr.lef $(VIEWS)/elr.v $(VIEWS)/elr_pg.v \
       $(VIEWS)/elr_func.sdc $(VIEWS)/elr_shift.sdc $(VIEWS)/elr_ss.lib $(VIEWS)/elr_ff.lib

$(VIEWS)/elr.gds: $(VIEWS_LAYOUT).gds
	@mkdir -p $(@D)
	cp $< $@

# one extraction serves both corners
$(VIEWS)/elr_slow.spef $(VIEWS)/elr_fast.spef: $(VIEWS_LAYOUT).odb
	@mkdir -p $(@D)
	cp $(VIEWS_LAYOUT).spef $@

$(VIEWS)/elr.lef $(VIEWS)/elr.v $(VIEWS)/elr_pg.v $(VIEWS)/elr_func.sdc $(VIEWS)/elr_shift.sdc &: \
    $(VIEWS_LAYOUT).odb constraints/func.sdc constraints/shift.sdc flow/views.tcl flow/views_header.tcl flow/shift_mode.tcl
	@mkdir -p $(@D)
	$(VIEWS_RUN) $(PNR_RUN) -log $(VIEWS)/views.log flow/views.tcl > /dev/null || { tail -20 $(VIEWS)/views.log; exit 1; }

$(VIEWS)/elr_ss.lib $(VIEWS)/elr_ff.lib: $(VIEWS)/elr_%.lib: $(VIEWS_LAYOUT).odb constraints/func.sdc flow/views_model.tcl flow/views_header.tcl
	@mkdir -p $(@D)
	$(VIEWS_RUN) VIEWS_CORNER=$(if $(filter ss,$*),slow,fast) $(PNR_RUN) -log $(VIEWS)/model_$*.log flow/views_model.tcl > /dev/null \
	  || { tail -20 $(VIEWS)/model_$*.log; exit 1; }

# the sign-off compares the committed abstract and models with the built ones
signoff: views

# the committed abstract and models follow the build
views-update: views
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(VIEWS_COMMITTED)) views/

# the models against the flat layout, and the abstract in a small top; then each on its broken input
check-views: views
	$(VIEWS_RUN) PNR_RUN="$(PNR_RUN)" scripts/check_views.sh

check-views-fails: views
	$(VIEWS_RUN) PNR_RUN="$(PNR_RUN)" scripts/check_views.sh --fault

# The SoC integrates release 1.1's outline, pins and M8 and M9 straps, so every later abstract must
# keep them. views/elr_1.1.lef is release 1.1's abstract as its flow wrote it (commit bf0a247).
check-frame: $(VIEWS)/elr.lef scripts/lef_compare.py
	python3 scripts/lef_compare.py views/elr_1.1.lef $(VIEWS)/elr.lef
