# release 1.2: INVALIDATE bit 4 (invalidate all), a metal-only change on release 1.1's layout
BUILD_ECO1 ?= build/elr_eco1
ECO1_SRC = $(BUILD_ECO1)/src
ECO1_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL))
ECO1_PROOF = $(BUILD_ECO1)/proof
ECO1_BASE_OK = $(BUILD_ECO1)/base.ok

.PHONY: eco1-src eco1-synth eco1-base eco1-base-fails eco1-proof eco1-equiv eco1-masks eco1-views

eco1-src: $(BUILD_ECO1)/design.json
eco1-synth: $(BUILD_ECO1)/synth.v
eco1-base: $(ECO1_BASE_OK)

# synthesis of a patched copy with the settings of release 1.1: OUT_DIR, RTL files
eco1_synth = mkdir -p $(1)/synth; \
  $(SYNTH_RUN) $(1)/synth constraints/func.sdc $(2) > $(1)/synth/synth.log 2>&1 || { tail -20 $(1)/synth/synth.log; exit 1; }; \
  python3 scripts/cell_counts.py $(1)/synth/synth.v 2 $(LIBS_SLOW) > $(1)/synth/modules.txt; \
  cp $(1)/synth/synth.v $(1)/synth.v

# patched copies of rtl/ and tb/, and the design file that points into them
$(BUILD_ECO1)/src.stamp: FORCE
	$(call stamp,$(sort $(shell find rtl tb -type f ! -path '*/__pycache__/*')) $(ECO1_PATCHES) design.json scripts/eco_design.py,$(ECO1_SRC))

$(BUILD_ECO1)/design.json: $(BUILD_ECO1)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) -i $(CURDIR)/$$patch || exit 1; done
	python3 scripts/eco_design.py design.json $(ECO1_SRC) > $@

# the patched RTL, resynthesized: the reference of the ECO's netlist
$(BUILD_ECO1)/synth.stamp: FORCE $(BUILD_ECO1)/design.json
	$(call stamp,$(ECO1_RTL) constraints/func.sdc tools/synth.tcl tools/tools.mk,$(TOP) $(LANES) $(LIBS_SLOW) $(DONT_USE) $(SYNTH_EFFORT))

$(BUILD_ECO1)/synth.v: $(BUILD_ECO1)/synth.stamp
	$(call eco1_synth,$(BUILD_ECO1),$(ECO1_RTL))

# release 1.1's base layers as signed off; the ECO stage starts only from an equal base
$(ECO1_BASE_OK): $(BUILD)/eco.gds eco/base_fingerprint.txt scripts/base_fingerprint.py
	@mkdir -p $(@D)
	@rm -f $@
	$(KLAYOUT_PYTHON) scripts/base_fingerprint.py check eco/base_fingerprint.txt $(BUILD)/eco.def $(BUILD)/eco.gds > $(BUILD_ECO1)/base.txt; \
	  status=$$?; cat $(BUILD_ECO1)/base.txt; [ $$status -eq 0 ] && cp $(BUILD_ECO1)/base.txt $@

# the fingerprint check on a moved cell, a swapped threshold flavour and an added base shape
eco1-base-fails: $(BUILD)/eco.gds
	scripts/base_fingerprint_fails.sh eco/base_fingerprint.txt $(BUILD)/eco.def $(BUILD)/eco.gds $(BUILD_ECO1)/base_fails

# The change is confined to the new bit: from reset, every run of release 1.1's netlist is a run of
# the patched RTL with the new flop's data input tied to 0. The bad copy is the tied copy with the ID
# register reading back another value, which a read right after reset shows, so the proof must find
# that it differs. ECO1_PROOF_BAD names another copy for the proof to judge in its place.
ECO1_PROOF_BAD ?= $(ECO1_PROOF)/bad

$(ECO1_PROOF)/src.stamp: FORCE
	$(call stamp,$(RTL) eco/rtl.patch eco/proof.patch eco/proof_bad.patch,$(ECO1_PROOF)/src)

$(ECO1_PROOF)/src/patched: $(ECO1_PROOF)/src.stamp
	rm -rf $(ECO1_PROOF)/src $(ECO1_PROOF)/bad
	mkdir -p $(ECO1_PROOF)/src $(ECO1_PROOF)/bad
	cp -r rtl $(ECO1_PROOF)/src/
	for patch in eco/rtl.patch eco/proof.patch; do patch -p1 -s -d $(ECO1_PROOF)/src -i $(CURDIR)/$$patch || exit 1; done
	cp -r $(ECO1_PROOF)/src/rtl $(ECO1_PROOF)/bad/
	patch -p1 -s -d $(ECO1_PROOF)/bad -i $(CURDIR)/eco/proof_bad.patch
	touch $@

# the bad copy goes first, so that a proof that cannot fail stops before the long run of the tied copy
eco1-proof: $(ECO1_PROOF)/src/patched $(BUILD)/synth.v
	@rm -f $(ECO1_PROOF)/tied/verdict.txt; \
	bad=0; tied=2; \
	$(ECO1_PROOF_RUN) $(ECO1_PROOF)/bad_run $(ECO1_PROOF_BAD) $(BUILD)/synth.v $(BUILD)/synth/stages || bad=$$?; \
	if [ $$bad -eq 1 ]; then \
	  tied=0; $(ECO1_PROOF_RUN) $(ECO1_PROOF)/tied $(ECO1_PROOF)/src $(BUILD)/synth.v $(BUILD)/synth/stages || tied=$$?; \
	fi; \
	{ echo "bad copy ($(ECO1_PROOF_BAD)), expected to differ:"; cat $(ECO1_PROOF)/bad_run/verdict.txt; \
	  echo "tied copy, expected equal:"; cat $(ECO1_PROOF)/tied/verdict.txt 2>/dev/null || echo "not run"; } > $(ECO1_PROOF)/verdict.txt; \
	cat $(ECO1_PROOF)/verdict.txt; \
	if [ $$bad -eq 1 ] && [ $$tied -eq 0 ]; then \
	  echo "PASS eco1-proof: from reset, every run of release 1.1 is one of the patched RTL with bit 4 tied off, and the bad copy differs"; \
	else \
	  echo "FAIL eco1-proof: bad $$bad (1 expected), tied $$tied (0 expected); 0 equal, 1 differs, 2 no answer or not run"; exit 1; \
	fi

# the ECO's netlist against the patched RTL; the flag register stands on the spare that the patch chose
eco1-equiv: $(BUILD_ECO1)/eco1.odb $(BUILD_ECO1)/synth.v
	flop=$$(awk '$$1 == "flag" && $$2 == "register" { print $$3 }' $(BUILD_ECO1)/patch.txt); \
	  RTL="$(ECO1_RTL)" $(ECO1_EQUIV_RUN) $(BUILD_ECO1) $(BUILD_ECO1)/eco1.v u_ctrl_regs/inval_all=$$flop

# release 1.1's masks against 1.2's; a base layer that differs fails
eco1-masks: $(BUILD)/eco.gds $(BUILD_ECO1)/eco1.gds scripts/mask_compare.py
	$(KLAYOUT_PYTHON) scripts/mask_compare.py $(BUILD)/eco.gds $(BUILD_ECO1)/eco1.gds --threads $(THREADS) > $(BUILD_ECO1)/masks.txt; \
	  status=$$?; cat $(BUILD_ECO1)/masks.txt; exit $$status

# hand-off views of release 1.2, built from the ECO's layout beside its own folder
eco1-views: $(BUILD_ECO1)/eco1.odb
	$(MAKE) views VIEWS=$(BUILD_ECO1)/views VIEWS_LAYOUT=$(BUILD_ECO1)/eco1
