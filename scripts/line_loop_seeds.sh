#!/usr/bin/env bash
# Line-loop runs over many scenes

cd "$(dirname "$0")/.."
build=build/rfe/line_loop
seeds=$(seq 101 124)
plusargs=""
while [[ $# -gt 0 ]]; do
    case $1 in
        --build) build=$2; shift 2 ;;
        --seeds) seeds=$2; shift 2 ;;
        --plusargs) plusargs=$2; shift 2 ;;
        *) echo "unknown option $1"; exit 2 ;;
    esac
done
runs="endlag converge silhouette residual"
jobs=2
pdk_root=${PDK_ROOT:-/opt/pdk}
sram_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="tb/models/sg13g2_slgcp_1.v $sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Bench sources
simulate=${SIMULATE_RUN:?the simulator command SIMULATE_RUN is not set}
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') || exit 1
mkdir -p "$build"
rm -f "$build"/*.log

# Run every seed of every run, a few at a time
# A run that crashes or hangs prints no BENCH PASS, so it counts as a miss.
echo "running $runs with the seeds" $seeds
start=$SECONDS
export simulate models files logs=$build plusargs
for run in $runs; do
    for seed in $seeds; do
        echo "$run $seed"
    done
done | xargs -P $jobs -n 2 sh -c '
    log=$logs/$0_$1.log
    timeout 600 $simulate +define+FUNCTIONAL --timescale 1ns/1ps --top rfe_tb $models $files \
        +test=$0 +seed=$1 $plusargs > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log"; then
        echo "pass $0 seed $1"
    else
        echo "MISS $0 seed $1: $(grep -m1 -i -E "error|watchdog" "$log" | cut -c1-140)"
    fi'
echo "runs took $((SECONDS - start)) s"

# Count the passes of each run
misses=0
for run in $runs; do
    total=0
    passed=0
    for seed in $seeds; do
        total=$((total + 1))
        grep -q "^BENCH PASS" "$build/${run}_$seed.log" 2>/dev/null && passed=$((passed + 1))
    done
    misses=$((misses + total - passed))
    echo "$run: $passed of $total seeds pass"
done
if [[ $misses -ne 0 ]]; then
    echo "LINE LOOP SEEDS FAIL ($misses misses)"
    exit 1
fi
echo "LINE LOOP SEEDS PASS"
