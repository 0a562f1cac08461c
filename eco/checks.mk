# own checks of the metal-only change on release 1.1's spare cells
BUILD_ECO1 ?= build/elr_eco1
ECO1_CHECKS = $(BUILD_ECO1)/checks

# flops that the change adds to the chains, and inputs of used spares that are meant to stay low
ECO1_ADDED_FLOPS ?= 1
ECO1_TIED_PINS ?=
ECO1_LAYOUT_ARGS = --base $(BUILD)/eco.def --added-flops $(ECO1_ADDED_FLOPS) --tied $(ECO1_TIED_PINS)

.PHONY: check-eco1 own-checks-eco1 own-faults-eco1

# layout rules against the base layout, then the broken copies
check-eco1: $(BUILD_ECO1)/eco1.def $(BUILD)/eco.def
	@mkdir -p $(ECO1_CHECKS)
	openroad -exit -no_splash -python scripts/check_layout.py $(BUILD_ECO1)/eco1.def $(BUILD)/synth.v $(ECO1_LAYOUT_ARGS)
	scripts/check_layout_fails.sh $(BUILD_ECO1)/eco1.def $(BUILD)/synth.v $(ECO1_CHECKS) $(ECO1_LAYOUT_ARGS)
	python3 scripts/check_layout_eco_fails.py $(BUILD_ECO1)/eco1.def $(BUILD)/synth.v $(ECO1_CHECKS) $(ECO1_LAYOUT_ARGS)

# the simulations run on the patched copy of the RTL and benches
RTL_ECO1 ?= $(ECO1_RTL)
TB_ECO1 ?= $(ECO1_SRC)/tb

ECO1_OWN_CHECKS = LAYOUT_DIR=$(BUILD_ECO1) LAYOUT=eco1 CHECKS_OUT=$(ECO1_CHECKS) CHECKS_KEY=elr_eco1: \
                  LAYOUT_CHECK=check-eco1 RTL="$(RTL_ECO1)" TB_DIR=$(TB_ECO1) scripts/own_checks.sh

own-checks-eco1: $(BUILD_ECO1)/design.json
	$(ECO1_OWN_CHECKS)

own-faults-eco1: $(BUILD_ECO1)/design.json
	$(ECO1_OWN_CHECKS) --faults
