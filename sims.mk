# Four-state reset and scan shift simulations

SIM_OUT := build/simscripts

.PHONY: sim-reset sim-reset-bad sim-reset-eco1 sim-reset-bad-eco1 \
	sim-scan-placed sim-scan-placed-partition sim-scan-placed-top \
	sim-scan-final sim-scan-final-partition sim-scan-final-top sim-scan-eco1 \
	sim-scan-bad sim-scan-bad-partition sim-scan-bad-top sim-scan-bad-enable \
	sim-scan-bad-final sim-scan-bad-final-partition sim-scan-bad-final-top

# Reset simulation of the release's RTL and of the ECO's patched copy. The patched copy reads out
# revision 2 of the identification register.
ECO1_RESET_ENV = MODELS_DIR=$(ECO1_SOURCE)/tb/models IDENTIFICATION=48434D02

sim-reset:
	sh scripts/sim_reset.sh

sim-reset-eco1: eco1-source
	env RTL_DIR=$(ECO1_SOURCE)/rtl OUT_DIR=$(SIM_OUT)/reset_eco1 $(ECO1_RESET_ENV) sh scripts/sim_reset.sh

# The reset simulation must fail on RTL whose hit_ready flop has lost its reset, and say so.
# $(1) target, $(2) RTL folder, $(3) output folder, $(4) extra environment
define reset_bad
	@echo "$(1): simulating a copy of $(2) with tests/cases/sim_reset_bad.patch applied"
	@rm -rf $(3) && mkdir -p $(3) && cp -r $(2) $(3)/rtl
	@patch -s -p1 -d $(3) < tests/cases/sim_reset_bad.patch
	@if env RTL_DIR=$(3)/rtl OUT_DIR=$(3) $(4) sh scripts/sim_reset.sh > $(3).log 2>&1; then \
		cat $(3).log; echo "$(1): the simulation passed the patched RTL"; exit 1; fi
	@grep -q '^sim-reset: FAIL hit_ready is x at' $(3).log \
		|| { cat $(3).log; echo "$(1): the simulation failed for another reason"; exit 1; }
	@grep 'FAIL' $(3).log
	@echo "$(1): the simulation failed on the patched RTL, as it must"
endef

sim-reset-bad:
	$(call reset_bad,sim-reset-bad,rtl,$(SIM_OUT)/reset_bad,)

sim-reset-bad-eco1: eco1-source
	$(call reset_bad,sim-reset-bad-eco1,$(ECO1_SOURCE)/rtl,$(SIM_OUT)/reset_bad_eco1,$(ECO1_RESET_ENV))

# The scan simulation reads the databases and netlists of one stage and never builds them. CI builds
# both levels as far as placement, so its runs trace the chains in the placed databases and simulate
# netlists written from them. Sign-off simulates the final netlists, with the chains traced in the
# final databases that they were written with, so that every cell added after placement, and every
# flop that the ECO adds to a chain, is shifted through. The top's run reads the partition's chains
# from the partition's run at the same stage, so it waits for that.
SCAN_PLACED := python3 scripts/sim_scan.py --stage place
SCAN_FINAL := python3 scripts/sim_scan.py --stage final

sim-scan-placed: sim-scan-placed-partition sim-scan-placed-top

sim-scan-placed-partition:
	$(SCAN_PLACED) hcm_partition

sim-scan-placed-top: sim-scan-placed-partition
	$(SCAN_PLACED) hcm

sim-scan-final: sim-scan-final-partition sim-scan-final-top

sim-scan-final-partition:
	$(SCAN_FINAL) hcm_partition

sim-scan-final-top: sim-scan-final-partition
	$(SCAN_FINAL) hcm

# The ECO's top holds release 1.0's partitions, so it is simulated with their final netlist
sim-scan-eco1: sim-scan-final-partition
	$(SCAN_FINAL) hcm --build build/hcm_eco1 --design design_eco1.json

# The scan simulation must fail on a partition netlist with one chain broken, and say which: at the
# partition, and at the top in exactly the chains that enter chain 1 of a partition. The top's run
# reads the broken netlist, and the partition's chains from the partition's own run.
# $(1) target, $(2) scan command, $(3) output folder, $(4) partition netlist to break
define scan_bad_partition
	@echo "$(1): simulating $(4) with chain 1 broken by tests/cases/sim_scan_bad.py"
	@rm -rf $(3) && mkdir -p $(3)
	@$(2) hcm_partition --out $(3) --export-only
	@python3 tests/cases/sim_scan_bad.py $(3)/chains.txt $(4) $(3)/hcm_partition_bad.v 1
	@if $(2) hcm_partition --out $(3) --netlist $(3)/hcm_partition_bad.v > $(3).log 2>&1; then \
		cat $(3).log; echo "$(1): the simulation passed a broken chain"; exit 1; fi
	@grep -q 'chain 1 on clk: .* FAIL' $(3).log && grep -q '^sim-scan: FAIL hcm_partition: 1 of 4 chains wrong' $(3).log \
		|| { cat $(3).log; echo "$(1): the simulation failed for another reason"; exit 1; }
	@grep 'FAIL' $(3).log
endef

# $(1) target, $(2) scan command, $(3) output folder, $(4) broken partition netlist
define scan_bad_top
	@echo "$(1): simulating the top with $(4) in all four partitions"
	@if $(2) hcm --out $(3) --block-netlist $(4) > $(3).log 2>&1; then \
		cat $(3).log; echo "$(1): the top simulation passed a broken partition chain"; exit 1; fi
	@grep -q '^sim-scan: FAIL hcm: [0-9] of 8 chains wrong' $(3).log \
		&& ! grep 'on clk: .* FAIL' $(3).log | grep -qv 'u_partition_[0-3]/1[ ,]' \
		&& ! grep 'on clk: .* pass' $(3).log | grep -q 'u_partition_[0-3]/1[ ,]' \
		|| { cat $(3).log; echo "$(1): the top simulation failed for another reason"; exit 1; }
	@grep 'FAIL' $(3).log
endef

sim-scan-bad: sim-scan-bad-partition sim-scan-bad-top
	@echo "sim-scan-bad: the simulation failed on the broken chain at both placed levels, as it must"

sim-scan-bad-partition:
	$(call scan_bad_partition,sim-scan-bad,$(SCAN_PLACED),$(SIM_OUT)/scan_bad,$(SIM_OUT)/scan_bad/hcm_partition.v)

sim-scan-bad-top: sim-scan-bad-partition sim-scan-placed-partition
	$(call scan_bad_top,sim-scan-bad,$(SCAN_PLACED),$(SIM_OUT)/scan_bad_top,$(SIM_OUT)/scan_bad/hcm_partition_bad.v)

sim-scan-bad-final: sim-scan-bad-final-partition sim-scan-bad-final-top
	@echo "sim-scan-bad-final: the simulation failed on the broken chain at both final levels, as it must"

sim-scan-bad-final-partition:
	$(call scan_bad_partition,sim-scan-bad-final,$(SCAN_FINAL),$(SIM_OUT)/scan_bad_final,build/hcm_partition/6_final.v)

sim-scan-bad-final-top: sim-scan-bad-final-partition sim-scan-final-partition
	$(call scan_bad_top,sim-scan-bad-final,$(SCAN_FINAL),$(SIM_OUT)/scan_bad_final_top,$(SIM_OUT)/scan_bad_final/hcm_partition_bad.v)

# The scan simulation must fail when scan_en rises fewer than four clk periods of mode func before the
# first shift edge, which the rule of scan_en forbids, and say so
sim-scan-bad-enable:
	@echo "sim-scan-bad-enable: simulating the placed partition with the scan_en timing of tests/cases/sim_scan_bad_enable.txt"
	@rm -rf $(SIM_OUT)/scan_bad_enable && mkdir -p $(SIM_OUT)/scan_bad_enable
	@if $(SCAN_PLACED) hcm_partition --out $(SIM_OUT)/scan_bad_enable \
		--enable-timing tests/cases/sim_scan_bad_enable.txt > $(SIM_OUT)/scan_bad_enable.log 2>&1; then \
		cat $(SIM_OUT)/scan_bad_enable.log; echo "sim-scan-bad-enable: the simulation passed scan_en 25 ns before a shift edge"; exit 1; fi
	@grep -q '^sim-scan: FAIL hcm_partition: scan_en changed at 10.0 ns, 25.0 ns before a rising edge of clk, fewer than 4 clk periods of mode func (50.0 ns)$$' \
		$(SIM_OUT)/scan_bad_enable.log \
		|| { cat $(SIM_OUT)/scan_bad_enable.log; echo "sim-scan-bad-enable: the simulation failed for another reason"; exit 1; }
	@grep 'FAIL' $(SIM_OUT)/scan_bad_enable.log
	@echo "sim-scan-bad-enable: the simulation failed on scan_en changed too close to a clk edge, as it must"
