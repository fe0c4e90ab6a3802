# Own sign-off checks

OWN_OUT := build/ownscripts
OWN_THREADS ?= $(or $(THREADS),1)

.PHONY: own-checks flat-timing flat-timing-bad clock-levels clock-levels-bad clock-slew clock-slew-bad \
	hold-share hold-share-bad utilization utilization-bad flat-estimate gds-antennas gds-antennas-bad \
	gds-antennas-cases

# Final views: the flow's netlists, its extraction of each corner ({role} is slow, typical or
# fast) and the routed databases. The sign-off's extraction serves as well, named by the Liberty
# corner: FLAT_TOP_SPEF=build/signoff/hcm/parasitics/{corner}.spef and likewise for the partition.
FLAT_TOP_NETLIST ?= build/hcm/6_final.v
FLAT_PARTITION_NETLIST ?= build/hcm_partition/6_final.v
FLAT_TOP_SPEF ?= build/hcm/6_final_{role}.spef
FLAT_PARTITION_SPEF ?= build/hcm_partition/6_final_{role}.spef
FLAT_MACRO_LIBS ?= build/hcm/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lib build/hcm/sram/sky130_sram_1kbyte_1rw1r_8x1024_8.lib
OWN_TOP_DB ?= build/hcm/6_final.odb
OWN_PARTITION_DB ?= build/hcm_partition/6_final.odb

# Before routing, FLAT_ESTIMATE=1 times the latest database of each level with the flow's
# parasitics estimate instead, and every figure is marked as an estimate
FLAT_ESTIMATE ?= 0
ESTIMATE_TOP_DB ?= $(lastword $(wildcard build/hcm/3_place.odb build/hcm/4_cts.odb build/hcm/5_1_grt.odb))
ESTIMATE_PARTITION_DB ?= $(lastword $(wildcard build/hcm_partition/3_place.odb build/hcm_partition/4_cts.odb \
	build/hcm_partition/5_1_grt.odb))
ifeq ($(FLAT_ESTIMATE),1)
FLAT_TOP_NETLIST := $(OWN_OUT)/estimate/hcm.v
FLAT_PARTITION_NETLIST := $(OWN_OUT)/estimate/hcm_partition.v
FLAT_TOP_SPEF := $(OWN_OUT)/estimate/hcm_{role}.spef
FLAT_PARTITION_SPEF := $(OWN_OUT)/estimate/hcm_partition_{role}.spef
FLAT_INPUTS := $(OWN_OUT)/estimate/done
endif

# Limits
CLOCK_TAP_SPREAD_NS ?= 0.15
CLOCK_INSERTION_NS ?= 6.0
CLOCK_SKEW_NS ?= 0.7
HOLD_PREFIX ?= hold
HOLD_LIMIT_PCT ?= 8.0
UTIL_TARGET_PCT ?= 50
UTIL_TOLERANCE_PCT ?= 3
UTIL_CHANNEL_UM ?= 40

own-checks: flat-timing clock-levels clock-slew hold-share utilization gds-antennas \
	flat-timing-bad clock-levels-bad clock-slew-bad hold-share-bad utilization-bad gds-antennas-bad gds-antennas-cases

# Estimated parasitics and netlists of both levels at every corner
flat-estimate: $(OWN_OUT)/estimate/done

$(OWN_OUT)/estimate/done: $(ESTIMATE_TOP_DB) $(ESTIMATE_PARTITION_DB) scripts/flat_estimate.tcl
	@mkdir -p $(OWN_OUT)/estimate
	@for level in hcm_partition:$(ESTIMATE_PARTITION_DB) hcm:$(ESTIMATE_TOP_DB); do \
		for corner in slow typical fast; do \
			log=$(OWN_OUT)/estimate/$${level%%:*}_$$corner.log; \
			env LEVEL=$${level%%:*} THREADS=$(OWN_THREADS) ESTIMATE_DB=$${level#*:} ESTIMATE_CORNER=$$corner \
				ESTIMATE_OUT=$(OWN_OUT)/estimate openroad -no_init -exit scripts/flat_estimate.tcl > $$log 2>&1 \
				|| { tail -5 $$log; echo "flat-estimate: FAIL, see $$log"; exit 1; }; \
			grep '^flat-estimate:' $$log; \
		done; \
	done
	@touch $@

# One flat session of a script in sta, for the shell's $$mode and $$corner: $(1) reports, $(2) extra
# constraints or none
flat_env = env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_ESTIMATE=$(FLAT_ESTIMATE) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	FLAT_TOP_SPEF='$(FLAT_TOP_SPEF)' FLAT_PARTITION_SPEF='$(FLAT_PARTITION_SPEF)' \
	FLAT_MACRO_LIBS='$(FLAT_MACRO_LIBS)' FLAT_REPORTS=$(1) FLAT_EXTRA=$(2) \
	CLOCK_TAP_SPREAD_NS=$(CLOCK_TAP_SPREAD_NS) CLOCK_INSERTION_NS=$(CLOCK_INSERTION_NS) CLOCK_SKEW_NS=$(CLOCK_SKEW_NS)

# Runs $(3) in every session of $(4) (mode/corner), prints the tagged lines and fails if any
# session fails or ends without a verdict: $(1) tag, $(2) reports
define flat_sessions
	@mkdir -p $(2)
	@status=0; for session in $(4); do \
		mode=$${session%/*}; corner=$${session#*/}; log=$(2)/$${mode}_$$corner.log; \
		echo "$(1): $$mode $$corner, log in $$log"; \
		$(call flat_env,$(2),none) sta -no_init -threads $(OWN_THREADS) -exit $(3) > $$log 2>&1 || status=1; \
		grep '^$(1): ' $$log; \
		grep -qE '^$(1): (passed|[0-9]+ findings|FAIL)' $$log \
			|| { tail -5 $$log; echo "$(1): FAIL no verdict at $$mode $$corner"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "$(1): FAIL, see $(2)"; exit 1; fi; \
	echo "$(1): passed in every session"
endef

# Runs $(3) once at $(4) with the bad case $(5) in place of $(6) (a variable of flat_env), and
# requires the failure line $(7): $(1) tag, $(2) reports
define flat_bad
	@mkdir -p $(2)
	@mode=$(firstword $(subst /, ,$(4))); corner=$(lastword $(subst /, ,$(4))); log=$(2)/$(notdir $(5)).log; \
	echo "$(1)-bad: $(5) at $$mode $$corner, log in $$log"; \
	if $(call flat_env,$(2),none) $(6)=$(5) sta -no_init -threads $(OWN_THREADS) -exit $(3) > $$log 2>&1; then \
		grep '^$(1): ' $$log; echo "$(1)-bad: the script passed $(5)"; exit 1; fi; \
	grep -qE '^$(1): FAIL $(7)' $$log \
		|| { tail -20 $$log; echo "$(1)-bad: the script failed for another reason than $(5)"; exit 1; }; \
	grep -E '^$(1): FAIL $(7)' $$log | head -3; \
	echo "$(1)-bad: the script failed on $(5), as it must"
endef

# Flat setup and hold at the slow and fast corners, in both modes
flat-timing: $(FLAT_INPUTS)
	$(call flat_sessions,flat-timing,$(OWN_OUT)/flat_timing,scripts/flat_timing.tcl,func/slow func/fast shift/slow shift/fast)

# The flat timing must fail when the partition's netlist does not define the partition, and on a
# link that is far too slow, for setup at both corners
flat-timing-bad: $(FLAT_INPUTS)
	$(call flat_bad,flat-timing,$(OWN_OUT)/flat_timing_bad,scripts/flat_timing.tcl,func/slow,tests/cases/flat_bad_partition.v,FLAT_PARTITION_NETLIST,u_partition_0 is a black box)
	$(call flat_bad,flat-timing,$(OWN_OUT)/flat_timing_bad,scripts/flat_timing.tcl,func/slow,tests/cases/flat_bad_link_delay.tcl,FLAT_EXTRA,links. partition to partition: worst setup slack -)
	$(call flat_bad,flat-timing,$(OWN_OUT)/flat_timing_bad_fast,scripts/flat_timing.tcl,func/fast,tests/cases/flat_bad_link_delay.tcl,FLAT_EXTRA,func fast setup: WNS -)

# Tap arrivals, insertion delay and skew across both levels
clock-levels: $(FLAT_INPUTS)
	$(call flat_sessions,clock-levels,$(OWN_OUT)/clock_levels,scripts/clock_levels.tcl,func/slow func/fast)

clock-levels-bad: $(FLAT_INPUTS)
	$(call flat_bad,clock-levels,$(OWN_OUT)/clock_levels_bad,scripts/clock_levels.tcl,func/slow,tests/cases/clock_bad_late_tap.tcl,FLAT_EXTRA,tap arrivals spread by)

# Slew on the clock network at every corner and mode
clock-slew: $(FLAT_INPUTS)
	$(call flat_sessions,clock-slew,$(OWN_OUT)/clock_slew,scripts/clock_slew.tcl,\
		func/slow func/typical func/fast shift/slow shift/typical shift/fast)

clock-slew-bad: $(FLAT_INPUTS)
	$(call flat_bad,clock-slew,$(OWN_OUT)/clock_slew_bad,scripts/clock_slew.tcl,func/slow,tests/cases/clock_bad_slew_limit.sdc,FLAT_EXTRA,clk: [0-9]+ clock pins over the clock-path limit of 0.050 ns)

# Hold-buffer area of each level's routed database
hold_env = env HOLD_PREFIX=$(HOLD_PREFIX) HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT)

hold-share:
	@mkdir -p $(OWN_OUT)/hold_share
	@status=0; for level in partition:$(OWN_PARTITION_DB) top:$(OWN_TOP_DB); do \
		log=$(OWN_OUT)/hold_share/$${level%%:*}.log; \
		$(hold_env) HOLD_DATABASE=$${level#*:} openroad -no_init -exit scripts/hold_share.tcl > $$log 2>&1 || status=1; \
		grep '^hold-share:' $$log || { tail -5 $$log; status=1; }; \
	done; exit $$status

hold-share-bad:
	@mkdir -p $(OWN_OUT)/hold_share_bad
	@echo "hold-share-bad: tests/cases/hold_bad_cells.tcl on a copy of $(OWN_PARTITION_DB)"
	@env CASE_SOURCE=$(OWN_PARTITION_DB) CASE_OUTPUT=$(OWN_OUT)/hold_share_bad/hold_bad.odb \
		openroad -no_init -exit tests/cases/hold_bad_cells.tcl > $(OWN_OUT)/hold_share_bad/case.log 2>&1 \
		|| { tail -5 $(OWN_OUT)/hold_share_bad/case.log; exit 1; }
	@if $(hold_env) HOLD_DATABASE=$(OWN_OUT)/hold_share_bad/hold_bad.odb openroad -no_init -exit scripts/hold_share.tcl \
		> $(OWN_OUT)/hold_share_bad/check.log 2>&1; then \
		cat $(OWN_OUT)/hold_share_bad/check.log; echo "hold-share-bad: the script passed 2,000 added hold cells"; exit 1; fi
	@grep -q '^hold-share: FAIL hcm_partition: hold cells take' $(OWN_OUT)/hold_share_bad/check.log \
		|| { cat $(OWN_OUT)/hold_share_bad/check.log; echo "hold-share-bad: the script failed for another reason"; exit 1; }
	@grep '^hold-share:' $(OWN_OUT)/hold_share_bad/check.log
	@echo "hold-share-bad: the script failed on the added hold cells, as it must"

# Partition utilization and the channels between partitions
util_env = env UTIL_TARGET_PCT=$(UTIL_TARGET_PCT) UTIL_TOLERANCE_PCT=$(UTIL_TOLERANCE_PCT) \
	UTIL_CHANNEL_UM=$(UTIL_CHANNEL_UM) UTIL_PARTITION_MASTER=hcm_partition

utilization:
	@mkdir -p $(OWN_OUT)/utilization
	@status=0; \
	$(util_env) UTIL_CHECK=partition UTIL_DATABASE=$(OWN_PARTITION_DB) openroad -no_init -exit scripts/utilization.tcl \
		> $(OWN_OUT)/utilization/partition.log 2>&1 || status=1; \
	grep '^utilization:' $(OWN_OUT)/utilization/partition.log || { tail -5 $(OWN_OUT)/utilization/partition.log; status=1; }; \
	$(util_env) UTIL_CHECK=channels UTIL_DATABASE=$(OWN_TOP_DB) openroad -no_init -exit scripts/utilization.tcl \
		> $(OWN_OUT)/utilization/channels.log 2>&1 || status=1; \
	grep '^utilization:' $(OWN_OUT)/utilization/channels.log || { tail -5 $(OWN_OUT)/utilization/channels.log; status=1; }; \
	exit $$status

# The antenna rule on each level's GDS, read through every cell and macro that it holds, which
# check_antennas and sign-off read only through their LEF abstracts (scripts/gds_antennas.py)
GDS_ANTENNA_TLEF ?= $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
GDS_ANTENNA_OUT := $(OWN_OUT)/gds_antennas
OWN_PARTITION_GDS ?= build/hcm_partition/6_final.gds
OWN_TOP_GDS ?= build/hcm/6_final.gds
# The report lists every net above this share of its limit, so that nets far below it are seen too
GDS_ANTENNA_ABOVE ?= 0.1

# Runs the check on $(1) (cell $(2)) into $(3).tsv and .log; $(4), if given, names the DEF beside it,
# whose placed blocks and macros then name the pins, and $(5) the share of the limit above which the
# report lists a net
gds_antenna_run = $(PYTHON_EXE) $(CURDIR)/scripts/gds_antennas.py --gds $(1) --top $(2) --tlef $(GDS_ANTENNA_TLEF) \
	--threads $(OWN_THREADS) --report $(3).tsv $(if $(4),--def $(4)) $(if $(5),--report-above $(5)) > $(3).log 2>&1

gds-antennas:
	@mkdir -p $(GDS_ANTENNA_OUT)
	@status=0; \
	for level in hcm_partition:$(OWN_PARTITION_GDS:.gds=) hcm:$(OWN_TOP_GDS:.gds=); do \
		out=$(GDS_ANTENNA_OUT)/$${level%%:*}; \
		echo "gds-antennas: $${level#*:}.gds, log in $$out.log"; \
		$(call gds_antenna_run,$${level#*:}.gds,$${level%%:*},$$out,$${level#*:}.def,$(GDS_ANTENNA_ABOVE)) \
			|| status=1; \
		grep '^gds-antennas: \(over\|met[1-5]: highest\|passed\|FAIL\)' $$out.log || { tail -5 $$out.log; status=1; }; \
	done; \
	exit $$status

# The check must fail on the partition's GDS with a 3 mm met2 wire from high_in[20], and name it; the limit
# is the one at the net's diffusion, which the input diode beside the pin raises above 400
gds-antennas-bad:
	@mkdir -p $(GDS_ANTENNA_OUT)
	@$(PYTHON_EXE) tests/cases/gds_antenna_bad.py --gds $(OWN_PARTITION_GDS) --top hcm_partition \
		--out $(GDS_ANTENNA_OUT)/partition_bad.gds
	@if $(call gds_antenna_run,$(GDS_ANTENNA_OUT)/partition_bad.gds,hcm_partition,$(GDS_ANTENNA_OUT)/partition_bad); then \
		echo "gds-antennas-bad: the check passed a 3 mm wire"; exit 1; fi
	@grep -q '^gds-antennas: over: met2 ratio [0-9.]* against [0-9.]*, hcm_partition net high_in\[20\] ' \
		$(GDS_ANTENNA_OUT)/partition_bad.log \
		|| { echo "gds-antennas-bad: the check failed for another reason"; tail -5 $(GDS_ANTENNA_OUT)/partition_bad.log; exit 1; }
	@grep '^gds-antennas: \(over: met2 .* high_in\[20\]\|FAIL\)' $(GDS_ANTENNA_OUT)/partition_bad.log
	@echo "gds-antennas-bad: the check failed on the bad copy, as it must"

# The check on small cases of its own (tests/cases/gds_antenna_cases.py): a gate inside a block
# and the top's wire to its pin, with and without a diode, and with a diode that only a higher
# metal joins. Two must pass, and two fail at a ratio of 469.5 on met2.
gds-antennas-cases:
	@rm -rf $(GDS_ANTENNA_OUT)/cases && mkdir -p $(GDS_ANTENNA_OUT)/cases
	@$(PYTHON_EXE) tests/cases/gds_antenna_cases.py --out $(GDS_ANTENNA_OUT)/cases
	@cd $(GDS_ANTENNA_OUT)/cases; for case in short:0 diode:0 long:1 high_diode:1; do \
		name=$${case%%:*}; expect=$${case#*:}; \
		$(call gds_antenna_run,$$name.gds,TOP,$$name); status=$$?; \
		if [ $$status -ne $$expect ]; then echo "gds-antennas-cases: $$name gave $$status, not $$expect"; cat $$name.log; exit 1; fi; \
		if [ $$expect -eq 1 ] && ! grep -q '^gds-antennas: over: met2 ratio 469.5 against 400.0, TOP net ' $$name.log; then \
			echo "gds-antennas-cases: $$name failed for another reason"; cat $$name.log; exit 1; fi; \
		echo "gds-antennas-cases: $$name: $$(tail -1 $$name.log)"; \
	done
	@echo "gds-antennas-cases: two cases passed and two failed, as they must"

# Builds the bad copy with $(1) from $(2), checks it as $(3) and requires the failure line $(4)
define util_bad
	@echo "utilization-bad: $(1) on a copy of $(2)"
	@env CASE_SOURCE=$(2) CASE_OUTPUT=$(OWN_OUT)/utilization_bad/$(3).odb openroad -no_init -exit $(1) \
		> $(OWN_OUT)/utilization_bad/$(3)_case.log 2>&1 || { tail -5 $(OWN_OUT)/utilization_bad/$(3)_case.log; exit 1; }
	@if $(util_env) UTIL_CHECK=$(3) UTIL_DATABASE=$(OWN_OUT)/utilization_bad/$(3).odb \
		openroad -no_init -exit scripts/utilization.tcl > $(OWN_OUT)/utilization_bad/$(3).log 2>&1; then \
		cat $(OWN_OUT)/utilization_bad/$(3).log; echo "utilization-bad: the script passed $(1)"; exit 1; fi
	@grep -qE '^utilization: FAIL $(4)' $(OWN_OUT)/utilization_bad/$(3).log \
		|| { cat $(OWN_OUT)/utilization_bad/$(3).log; echo "utilization-bad: the script failed for another reason"; exit 1; }
	@grep '^utilization: FAIL' $(OWN_OUT)/utilization_bad/$(3).log
endef

utilization-bad:
	@mkdir -p $(OWN_OUT)/utilization_bad
	$(call util_bad,tests/cases/util_bad_channel.tcl,$(OWN_TOP_DB),channels,channel u_partition_2 to u_partition_3: channel 65.00 um)
	$(call util_bad,tests/cases/util_bad_crowded.tcl,$(OWN_PARTITION_DB),partition,hcm_partition utilization [0-9.]+% is outside)
	@echo "utilization-bad: the script failed on both bad cases, as it must"

# Sign-off: both levels built to GDS and their routed views, the hand-off views of both final
# databases, the command in full on the partition and then on the top (whose levels check reads the
# partition's run), the own checks and the simulations. Every part runs even when an earlier one
# fails; the target fails if any did.
SIGNOFF_CORES ?= 8

.PHONY: signoff signoff-partition signoff-top signoff-release

signoff-partition: final-partition views-final-partition
	signoff run signoff/hcm_partition.toml -j $(SIGNOFF_CORES) --record

signoff-top: final-top
	signoff run signoff/hcm.toml -j $(SIGNOFF_CORES) --record

# The ECO's top: the command in full, and the own checks with its netlist, extraction and database
# in place of release 1.0's top
.PHONY: signoff-eco1 own-checks-eco1

signoff-eco1: eco1-top
	signoff run signoff/hcm_eco1.toml -j $(SIGNOFF_CORES) --record

ECO1_OWN := FLAT_TOP_NETLIST=build/hcm_eco1/6_final.v FLAT_TOP_SPEF='build/hcm_eco1/6_final_{role}.spef' \
	OWN_TOP_DB=build/hcm_eco1/6_final.odb OWN_OUT=build/ownscripts_eco1

own-checks-eco1: eco1-top
	$(MAKE) --no-print-directory $(ECO1_OWN) flat-timing clock-levels clock-slew hold-share utilization

signoff: final-partition views-final-partition final-top
	@status=0; \
	for target in handoff signoff-partition signoff-top own-checks sim-scan-final sim-scan-bad sim-scan-bad-enable \
			sim-scan-bad-final sim-reset sim-reset-bad; do \
		echo "signoff: $$target"; \
		$(MAKE) --no-print-directory -k $$target || { echo "signoff: $$target FAILED"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "signoff: one or more parts failed"; exit 1; fi; \
	echo "signoff: every part passed"

# The release bars on both levels, each into a folder of its own
signoff-release:
	signoff run signoff/hcm_partition.toml -j $(SIGNOFF_CORES) --release --out build/signoff_release/hcm_partition
	signoff run signoff/hcm.toml -j $(SIGNOFF_CORES) --release --out build/signoff_release/hcm
