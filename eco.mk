# ECO 1: the point charge cut, on release 1.0's routed top

ECO1 := build/hcm_eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_PATCHES := eco/charge_cut_rtl.patch eco/charge_cut_model.patch eco/charge_cut_bench.patch
ECO1_RTL = $(sort $(wildcard $(ECO1_SOURCE)/rtl/*.v))

.PHONY: eco1-source eco1-synth

# Copy the release's RTL, model, testbench and cases, and apply the ECO's patches to the copy
$(ECO1)/stamps/source: $(ECO1_PATCHES) $(RTL) $(wildcard model/*.py tb/*.sv tb/models/* tests/*.py tests/cases/*) FORCE
	$(stamp)

$(ECO1_SOURCE)/done: $(ECO1)/stamps/source
	@echo "eco1-source: copying rtl, model, tb and tests to $(ECO1_SOURCE)"
	@rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	@cp -r rtl model tb tests $(ECO1_SOURCE)/
	@for patch in $(ECO1_PATCHES); do \
		echo "eco1-source: applying $$patch"; \
		patch -s -p1 -d $(ECO1_SOURCE) < $$patch || exit 1; \
	done
	@touch $@

eco1-source: $(ECO1_SOURCE)/done
