#!/usr/bin/env bash
# Activity check on mutants of the sign-off's mutated netlist

cd "$(dirname "$0")/.."
build=build/rfe/activity_mutants
netlist=build/signoff/rfe/mutants/mutated.v
mutants=""
while [[ $# -gt 0 ]]; do
    case $1 in
        --build) build=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --mutants) mutants=$2; shift 2 ;;
        *) echo "unknown option $1"; exit 2 ;;
    esac
done
jobs=4
pdk_root=${PDK_ROOT:-/opt/pdk}
sram_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="tb/models/sg13g2_slgcp_1.v $sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
simulate=${SIMULATE_RUN:?the simulator command SIMULATE_RUN is not set}
if [[ ! -f $netlist ]]; then
    echo "no mutated netlist $netlist; run the sign-off's mutant check first"
    exit 1
fi
mkdir -p "$build"
rm -f "$build"/*.log

# Run the check without a mutant and with each mutant, a few at a time
# A run that ends without a verdict is an error, never a caught mutant.
echo "activity check on $netlist, mutants: ${mutants:-none}"
start=$SECONDS
export simulate models netlist logs=$build
for mutant in none $mutants; do
    echo "$mutant"
done | xargs -P $jobs -n 1 sh -c '
    log=$logs/$0.log
    select=""
    [ "$0" != none ] && select=+signoff_mutant=$0
    timeout 600 $simulate +define+FUNCTIONAL $select --top activity_tb $models $netlist tb/activity_tb.sv \
        > "$log" 2>&1
    if grep -q "^ACTIVITY PASS" "$log"; then
        echo "mutant $0: passes"
    elif grep -q "^ACTIVITY FAIL" "$log"; then
        first=$(grep -m1 -E "^ACTIVITY MISMATCH|watchdog" "$log" | sed "s/^ACTIVITY MISMATCH: //")
        echo "mutant $0: fails, $first"
    else
        echo "mutant $0: no verdict"
    fi'
echo "runs took $((SECONDS - start)) s"

# The run without a mutant must pass, and every run must reach a verdict
caught=0
total=0
status=0
grep -q "^ACTIVITY PASS" "$build/none.log" || { echo "the run without a mutant does not pass"; status=1; }
for mutant in $mutants; do
    total=$((total + 1))
    if grep -q "^ACTIVITY FAIL" "$build/$mutant.log"; then
        caught=$((caught + 1))
    elif ! grep -q "^ACTIVITY PASS" "$build/$mutant.log"; then
        status=1
    fi
done
echo "activity check caught $caught of $total mutants"
if [[ $status -ne 0 ]]; then
    echo "ACTIVITY MUTANTS ERROR"
    exit 1
fi
echo "ACTIVITY MUTANTS DONE"
