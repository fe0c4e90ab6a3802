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

# Synthesis of the patched RTL, with the release's script and settings. The copy's stamp hashes the
# patches and the release's RTL, which decide the copy's content.
.PHONY: eco1-cones eco1-patch eco1-route eco1-timing eco1-antennas eco1-top eco1-diff-bad eco1-chains eco1-frozen

$(ECO1)/stamps/synth: $(ECO1_SOURCE)/done $(ECO1)/stamps/source flow/lib/synth.tcl flow/lib/abc.script flow/lib/kit.tcl \
		flow/hcm/setup.tcl FORCE
	$(stamp)

$(ECO1)/synth.v: $(ECO1)/stamps/synth
	$(call run,eco1-synth,$(ECO1)/synth.log,env LEVEL=hcm SYNTH_BUILD=$(ECO1) RTL="$$(echo $(ECO1_SOURCE)/rtl/*.v)" yosys -c flow/lib/synth.tcl)

eco1-synth: $(ECO1)/synth.v

# The ECO starts from the release's final top and its extraction. A trial may start from an earlier
# database (ECO1_START=build/hcm/5_route.odb ECO1_START_SPEF=), whose parasitics are then extracted,
# or from a placed one, which is neither extracted nor routed.
ECO1_START ?= $(TOP)/6_final.odb
ECO1_START_SPEF ?= $(TOP)/6_final_@.spef
ECO1_SPEF_FILES := $(if $(ECO1_START_SPEF),$(foreach corner,slow fast,$(subst @,$(corner),$(ECO1_START_SPEF))))
ECO1_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO1_MACRO_LIBERTY := $(TOP)/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib $(TOP)/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lib \
	$(PARTITION)/final/hcm_partition_slow.lib
ECO1_RUN := env LEVEL=hcm PARTITION_VIEWS=$(PARTITION)/final PARTITION_INSERTION= ECO1_BUILD=$(ECO1) \
	ECO1_START=$(ECO1_START) ECO1_START_SPEF=$(ECO1_START_SPEF) openroad -no_init -exit
ECO1_SCRIPTS := eco/eco1_lib.tcl flow/lib/load.tcl flow/lib/kit.tcl flow/lib/rc.tcl flow/lib/report.tcl flow/lib/guides.tcl \
	flow/lib/antennas.tcl flow/lib/antenna_round.tcl flow/lib/extract.tcl flow/lib/scan.tcl flow/hcm/setup.tcl \
	flow/hcm/backend.tcl flow/hcm/eco.tcl flow/hcm/clock.tcl $(TOP_SDC) $(FINAL_VIEWS)

# Runs one ECO step: its report lines (eco1:, antennas:) as they come, the whole log in a file. The
# start's parasitics name the cells and nets that the patch sweeps (STA-1648, STA-1650), which is no
# constraint naming nothing.
define eco_run
	@mkdir -p $(dir $(2))
	@echo "$(1): running, log in $(2)"
	@start=$$(date +%s); \
	{ $(3) 2>&1; echo "$(1): exit status $$?"; } | tee $(2) | grep --line-buffered -E '^(eco1|cone_changes|antennas):' || true; \
	if ! grep -q '^$(1): exit status 0$$' $(2); then tail -20 $(2); echo "$(1): failed, see $(2)"; exit 1; fi; \
	if grep -E 'STA-[0-9]+\] .* not found' $(2) | grep -vE 'STA-16(48|50)\]'; then \
		echo "$(1): a constraint names nothing, see $(2)"; exit 1; fi; \
	echo "eco1: $(1) done in $$(( $$(date +%s) - start )) s"
endef

# Changed, new and removed registers, by a functional comparison of the two netlists with registers
# matched by name, and the cones of the new netlist that the database takes
$(ECO1)/stamps/cones: $(TOP)/synth.v $(ECO1)/synth.v $(ECO1_START) $(ECO1_MACRO_LIBERTY) eco/cone_changes.py eco/eco1_nets.tcl FORCE
	$(call stamp,$(ECO1_START))

$(ECO1)/changes/cones.tcl: $(ECO1)/stamps/cones
	@mkdir -p $(ECO1)/changes
	$(call eco_run,eco1-nets,$(ECO1)/nets.log,env ECO1_START=$(ECO1_START) ECO1_NETS=$(ECO1)/changes/start_nets.txt \
		openroad -no_init -exit eco/eco1_nets.tcl)
	$(call eco_run,eco1-cones,$(ECO1)/cones.log,$(PYTHON_EXE) eco/cone_changes.py $(TOP)/synth.v $(ECO1)/synth.v \
		--liberty $(ECO1_LIBERTY) --macro-liberty $(ECO1_MACRO_LIBERTY) --nets $(ECO1)/changes/start_nets.txt \
		--out $(ECO1)/changes)

eco1-cones: $(ECO1)/changes/cones.tcl

# The netlist patch: new flops and cones, sweep, placement among locked release cells, the repair of
# the new logic, fill, and the global routes of the touched nets
$(ECO1)/stamps/patch: $(ECO1)/changes/cones.tcl $(ECO1_START) $(ECO1_SPEF_FILES) eco/hcm_eco1.tcl $(ECO1_SCRIPTS) FORCE
	$(call stamp,$(ECO1_START) $(ECO1_START_SPEF))

$(ECO1)/eco1_patch.odb: $(ECO1)/stamps/patch
	$(call eco_run,eco1-patch,$(ECO1)/patch.log,$(ECO1_RUN) eco/hcm_eco1.tcl)

eco1-patch: $(ECO1)/eco1_patch.odb

# Detailed routing of the touched nets, a second try in a session of its own after DRT-1231. Markers
# left are routed anew at the start of the timing step.
$(ECO1)/stamps/route: $(ECO1)/eco1_patch.odb eco/eco1_route.tcl $(ECO1_SCRIPTS) FORCE
	$(stamp)

$(ECO1)/eco1_route.odb: $(ECO1)/stamps/route
	$(call eco_run,eco1-route,$(ECO1)/route.log,$(ECO1_RUN) eco/eco1_route.tcl)

eco1-route: $(ECO1)/eco1_route.odb

# Extraction and timing of the routed patch, with repair rounds while the new logic misses the margins
$(ECO1)/stamps/timing: $(ECO1)/eco1_route.odb eco/eco1_timing.tcl eco/eco1_repair_round.tcl eco/eco1_route.tcl eco/eco1_clean.tcl eco/eco1_route_clean.tcl $(ECO1_SCRIPTS) FORCE
	$(stamp)

$(ECO1)/eco1_timing.odb: $(ECO1)/stamps/timing
	$(call eco_run,eco1-timing,$(ECO1)/timing.log,$(ECO1_RUN) eco/eco1_timing.tcl)

eco1-timing: $(ECO1)/eco1_timing.odb

# Antenna rounds, each in a session of its own
$(ECO1)/stamps/antennas: $(ECO1)/eco1_timing.odb eco/eco1_antennas.tcl eco/eco1_antenna_round.tcl eco/eco1_clean.tcl eco/eco1_route_clean.tcl $(ECO1_SCRIPTS) FORCE
	$(stamp)

$(ECO1)/eco1_antennas.odb: $(ECO1)/stamps/antennas
	$(call eco_run,eco1-antennas,$(ECO1)/antennas.log,$(ECO1_RUN) eco/eco1_antennas.tcl)

eco1-antennas: $(ECO1)/eco1_antennas.odb

# Final database, netlist, constraints, extraction of every corner, picture and GDS
$(ECO1)/stamps/final: $(ECO1)/eco1_antennas.odb eco/eco1_final.tcl flow/lib/stream_gds.py scripts/layout_picture.py \
		$(PARTITION)/6_final.gds $(ECO1_SCRIPTS) FORCE
	$(stamp)

$(ECO1)/6_final.odb: $(ECO1)/stamps/final
	$(call eco_run,eco1-final,$(ECO1)/final.log,$(ECO1_RUN) eco/eco1_final.tcl)

eco1-top: $(ECO1)/6_final.odb

# The comparison must find one register whose next state is inverted in a copy of the new netlist,
# besides the patch's own changes
eco1-diff-bad: $(ECO1)/changes/cones.tcl
	@rm -rf $(ECO1)/diff_bad && mkdir -p $(ECO1)/diff_bad
	@$(PYTHON_EXE) eco/alter_cone.py $(ECO1)/synth.v $(ECO1)/diff_bad/synth_bad.v "u_registers.points_sent[5]"
	@$(PYTHON_EXE) eco/cone_changes.py $(TOP)/synth.v $(ECO1)/diff_bad/synth_bad.v --liberty $(ECO1_LIBERTY) \
		--macro-liberty $(ECO1_MACRO_LIBERTY) --out $(ECO1)/diff_bad > $(ECO1)/diff_bad.log 2>&1 \
		|| { tail -5 $(ECO1)/diff_bad.log; echo "eco1-diff-bad: the comparison did not run"; exit 1; }
	@grep '^changed_register' $(ECO1)/changes/changes.txt | sort > $(ECO1)/diff_bad/expected.txt
	@grep '^changed_register' $(ECO1)/diff_bad/changes.txt | sort > $(ECO1)/diff_bad/found.txt
	@if ! diff $(ECO1)/diff_bad/expected.txt $(ECO1)/diff_bad/found.txt > $(ECO1)/diff_bad/diff.txt; then \
		if [ "$$(grep -c '^>' $(ECO1)/diff_bad/diff.txt)" = 1 ] && ! grep -q '^<' $(ECO1)/diff_bad/diff.txt \
			&& grep -q '^> changed_register u_registers.points_sent\[5\]$$' $(ECO1)/diff_bad/diff.txt; then \
			echo "eco1-diff-bad: the comparison found u_registers.points_sent[5] besides the patch's changes, as it must"; \
		else cat $(ECO1)/diff_bad/diff.txt; echo "eco1-diff-bad: the comparison found other changes"; exit 1; fi; \
	else echo "eco1-diff-bad: the comparison missed the inverted register"; exit 1; fi

# Scan chains of the start and of the ECO's top, traced by the scan simulation's own script; the new
# flops lengthen the chains that they join
eco1-chains: $(ECO1)/6_final.odb
	@for stage in start:$(ECO1_START) final:$(ECO1)/6_final.odb; do \
		mkdir -p $(ECO1)/chains_$${stage%%:*}; \
		env LEVEL=hcm SCAN_DB=$${stage#*:} SCAN_OUT=$(ECO1)/chains_$${stage%%:*} openroad -no_init -exit scripts/sim_scan.tcl \
			> $(ECO1)/chains_$${stage%%:*}.log 2>&1 || { tail -5 $(ECO1)/chains_$${stage%%:*}.log; exit 1; }; \
	done
	@awk 'FNR == 1 { file++ } /^chain/ { length_of[file, $$2] = $$6; clock[$$2] = $$4 } \
		END { for (chain in clock) printf "eco1-chains: chain %s on %s, %d flops at the top before, %d after\n", \
			chain, clock[chain], length_of[1, chain], length_of[2, chain] }' \
		$(ECO1)/chains_start/chains.txt $(ECO1)/chains_final/chains.txt | sort -k3n
	@grep -h '^flops' $(ECO1)/chains_start/chains.txt $(ECO1)/chains_final/chains.txt

# The except list of signoff/hcm_eco1.toml, written from the final step's removed cells and new clock
# sinks; ECO1_FROZEN_CHECK=--check only says whether the committed list is current
eco1-frozen: $(ECO1)/6_final.odb
	$(PYTHON_EXE) eco/frozen_except.py signoff/hcm_eco1.toml $(ECO1)/eco1_removed.txt $(ECO1)/eco1_clock_sinks.txt $(ECO1_FROZEN_CHECK)
