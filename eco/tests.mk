# the patched copy's own tests: unit benches, and mutants of the change's logic
ECO1_COPY = $(BUILD_ECO1)/copy

.PHONY: eco1-unit eco1-mutants

# a tree laid out as the repository, with the patched RTL and benches
$(ECO1_COPY)/design.json: $(BUILD_ECO1)/design.json
	rm -rf $(ECO1_COPY)
	mkdir -p $(ECO1_COPY)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_COPY)/
	ln -s $(CURDIR)/tests $(CURDIR)/model $(ECO1_COPY)/
	cp design.json $@

eco1-unit: $(ECO1_COPY)/design.json
	cd $(ECO1_COPY) && BUILD=build $(CURDIR)/$(ECO1_UNIT_RUN)

eco1-mutants: $(ECO1_COPY)/design.json
	BUILD=$(BUILD_ECO1) scripts/eco_mutants.sh $(ECO1_COPY) eco/mutants
