# Tests: model, generated cases, testbench, coverage and mutants through the sign-off

SHELL := /bin/bash
SIGNOFF_OUT := build/signoff

.PHONY: test model-test cases-check bench bench-partition mutants coverage bench-coverage-mutants eco1-test

# Check the reference model on its hand-worked examples
model-test:
	python3 tests/test_model.py

# Regenerate the cases and require them to equal the committed ones
cases-check:
	rm -rf build/cases.check && python3 model/gen_cases.py --out build/cases.check
	diff -q <(cd build/cases.check && ls *.hex) <(cd tests/cases && ls *.hex)
	for file in build/cases.check/*.hex; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
	@echo "cases-check: the committed cases equal the generated ones"

# Run the testbench through the sign-off at both levels, on THREADS cores
bench:
	signoff run signoff/hcm.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/bench_hcm

bench-partition:
	signoff run signoff/hcm_partition.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/bench_hcm_partition

mutants:
	signoff run signoff/hcm.toml --only mutants -j $(THREADS) --out $(SIGNOFF_OUT)/mutants_hcm

coverage:
	signoff run signoff/hcm.toml --only coverage -j $(THREADS) --out $(SIGNOFF_OUT)/coverage_hcm

# The top's testbench, coverage and mutants in one run, which shares its cores among them
bench-coverage-mutants:
	signoff run signoff/hcm.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/test_hcm

test: model-test cases-check bench-coverage-mutants bench-partition

# The ECO's patched testbench, coverage and mutants on the patched copy of the RTL
eco1-test: eco1-source
	signoff run signoff/hcm_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/test_hcm_eco1
