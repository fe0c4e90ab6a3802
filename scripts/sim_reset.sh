#!/bin/sh
# Four-state reset simulation of hcm

set -u
rtl_dir=${RTL_DIR:-rtl}
models=${MODELS_DIR:-tb/models}
out=${OUT_DIR:-build/simscripts/reset}
identification=${IDENTIFICATION:-}
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
start=$(date +%s)

fail() {
    echo "sim-reset: FAIL $*"
    exit 1
}

# Check the tools and inputs
for tool in iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "no $tool on the path"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v; do
    [ -f $file ] || fail "no cell models at $file"
done
ls $rtl_dir/*.v > /dev/null 2>&1 || fail "no RTL in $rtl_dir"
ls $models/*.v > /dev/null 2>&1 || fail "no SRAM models in $models"
mkdir -p $out || fail "cannot write $out"

# Expect another identification in a copy of the testbench. The testbench holds it in a
# localparam, which Icarus cannot override.
testbench=scripts/sim_reset.v
if [ -n "$identification" ]; then
    echo "$identification" | grep -q -x '[0-9A-Fa-f]\{8\}' || fail "IDENTIFICATION $identification is not 8 hex digits"
    testbench=$out/sim_reset.v
    sed "s/^\( *localparam \[31:0\] ID *= 32'h\)[0-9A-Fa-f]*;/\1$identification;/" scripts/sim_reset.v > $testbench
    [ "$(grep -c "localparam \[31:0\] ID *= 32'h$identification;" $testbench)" = 1 ] \
        || fail "no identification localparam to set in scripts/sim_reset.v"
    echo "sim-reset: expecting identification $identification"
fi

# Compile the RTL with the SRAM stand-ins and the kit's clock gate
echo "sim-reset: compiling $rtl_dir and $models with Icarus, log in $out/compile.log"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s hcm_reset_tb -o $out/hcm_reset.vvp \
    $testbench $rtl_dir/*.v $models/*.v $cells/primitives.v $cells/sky130_fd_sc_hd.v \
    > $out/compile.log 2>&1
status=$?
if [ $status -ne 0 ] || grep -q -i 'error' $out/compile.log; then
    tail -20 $out/compile.log
    fail "compile error, see $out/compile.log"
fi

# Run the simulation
echo "sim-reset: simulating, log in $out/sim.log"
timeout 600 vvp -n $out/hcm_reset.vvp > $out/sim.log 2>&1
status=$?
grep -E '^(sim-reset|SIM-RESET)' $out/sim.log

# An RTL assertion prints ERROR and lets the run go on
if grep -q '^ERROR' $out/sim.log; then
    grep -A1 '^ERROR' $out/sim.log | head -20
    fail "an RTL assertion failed, see $out/sim.log"
fi
[ $status -eq 124 ] && fail "the simulation timed out after 600 s"
[ $status -ne 0 ] && fail "vvp ended with status $status, see $out/sim.log"
[ "$(grep -E '^SIM-RESET (PASS|FAIL)' $out/sim.log | tail -1)" = "SIM-RESET PASS" ] \
    || fail "unknown control output or wrong response, see $out/sim.log"

echo "sim-reset: PASS in $(( $(date +%s) - start )) s"
