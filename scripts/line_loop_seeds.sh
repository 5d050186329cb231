#!/usr/bin/env bash
# Line-loop runs over many scenes

cd "$(dirname "$0")/.."
build=build/rfe/line_loop
seeds=$(seq 101 124)
plusargs=""
listed_key=""
plant=""
while [[ $# -gt 0 ]]; do
    case $1 in
        --build) build=$2; shift 2 ;;
        --seeds) seeds=$2; shift 2 ;;
        --plusargs) plusargs=$2; shift 2 ;;
        --listed) listed_key=$2; shift 2 ;;
        --plant) plant=$2; shift 2 ;;
        *) echo "unknown option $1"; exit 2 ;;
    esac
done
runs="endlag converge silhouette residual"
jobs=2
pdk_root=${PDK_ROOT:-/opt/pdk}
sram_models=$pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="tb/models/sg13g2_slgcp_1.v $sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.v
    $sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# Read the misses that the row of signoff/pending names after its key
# The row reads "KEY run/seed ... end at D against T", and each listed run may miss only by ending with
# the line delay at D against the target T, its one mismatch.
listed=()
listed_end=""
if [[ -n $listed_key ]]; then
    rows=$(grep -cE "^$listed_key[[:space:]]" signoff/pending 2>/dev/null)
    if [[ $rows -ne 1 ]]; then
        echo "LINE LOOP SEEDS FAIL (signoff/pending has ${rows:-no} rows $listed_key, not one)"
        exit 1
    fi
    read -ra words <<< "$(grep -E "^$listed_key[[:space:]]" signoff/pending)"
    count=1
    while [[ ${words[count]} =~ ^[a-z_]+/[0-9]+$ ]]; do
        listed+=("${words[count]}")
        count=$((count + 1))
    done
    phrase="${words[*]:count:5}"
    if [[ ${#listed[@]} -eq 0 || ! $phrase =~ ^end\ at\ ([0-9]+)\ against\ ([0-9]+)[,\;]?$ ]]; then
        echo "LINE LOOP SEEDS FAIL (the row $listed_key does not read \"$listed_key run/seed ... end at D against T\")"
        exit 1
    fi
    listed_end="line: delay ${BASH_REMATCH[1]} not within one LSB of ${BASH_REMATCH[2]}"
    echo "misses listed under $listed_key: ${listed[*]}, each ending with \"$listed_end\""
fi

# Plant one bad input on one run, given as "run seed plusargs"
plant_run=""
plant_seed=""
plant_plusargs=""
if [[ -n $plant ]]; then
    read -r plant_run plant_seed plant_plusargs <<< "$plant"
    echo "planted on $plant_run seed $plant_seed: $plant_plusargs"
fi

# Bench sources
simulate=${SIMULATE_RUN:?the simulator command SIMULATE_RUN is not set}
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') || exit 1
mkdir -p "$build"
rm -f "$build"/*.log

# Run every seed of every run, a few at a time
# A run that crashes or hangs prints no BENCH PASS, so it counts as a miss.
echo "running $runs with the seeds" $seeds
start=$SECONDS
export simulate models files logs=$build plusargs plant_run plant_seed plant_plusargs
for run in $runs; do
    for seed in $seeds; do
        echo "$run $seed"
    done
done | xargs -P $jobs -n 2 sh -c '
    log=$logs/$0_$1.log
    extra=""
    [ "$0" = "$plant_run" ] && [ "$1" = "$plant_seed" ] && extra=$plant_plusargs
    timeout 600 $simulate +define+FUNCTIONAL --timescale 1ns/1ps --top rfe_tb $models $files \
        +test=$0 +seed=$1 $plusargs $extra > "$log" 2>&1
    if grep -q "^BENCH PASS" "$log"; then
        echo "pass $0 seed $1"
    else
        reason=$(grep -m1 -i -E "error|watchdog" "$log" | cut -c1-140)
        echo "MISS $0 seed $1: ${reason:-no verdict (crash or time-out)}"
    fi'
echo "runs took $((SECONDS - start)) s"

# Name the kind of a miss: the listed end as its one mismatch, another mismatch, or no verdict
miss_kind() {
    local log=$1
    local first
    if [[ ! -f $log ]] || ! grep -q "^BENCH FAIL" "$log"; then
        echo "no verdict (crash or time-out)"
    elif [[ -n $listed_end ]] && grep -q "^[0-9]* lines, [0-9]* pixels checked, 1 mismatches" "$log" &&
        grep -q "$listed_end (cycle" "$log"; then
        echo "$listed_end"
    else
        first=$(grep -m1 -E "ERROR|watchdog" "$log" | cut -c1-140)
        echo "${first:-BENCH FAIL}"
    fi
}

# Count the passes of each run and compare the misses with the listed ones
misses=0
unlisted=()
for run in $runs; do
    total=0
    passed=0
    for seed in $seeds; do
        total=$((total + 1))
        log=$build/${run}_$seed.log
        is_listed=0
        [[ " ${listed[*]} " == *" $run/$seed "* ]] && is_listed=1
        if grep -q "^BENCH PASS" "$log" 2>/dev/null; then
            passed=$((passed + 1))
            [[ $is_listed -eq 1 ]] && unlisted+=("$run/$seed passes but is listed")
            continue
        fi
        misses=$((misses + 1))
        kind=$(miss_kind "$log")
        if [[ $is_listed -eq 0 ]]; then
            unlisted+=("$run/$seed, $kind")
        elif [[ $kind != "$listed_end" ]]; then
            unlisted+=("$run/$seed is listed, but misses with $kind")
        else
            echo "listed miss $run/$seed: $listed_end"
        fi
    done
    echo "$run: $passed of $total seeds pass"
done
for word in "${listed[@]}"; do
    [[ " $runs " == *" ${word%/*} "* && " $(echo $seeds) " == *" ${word#*/} "* ]] ||
        unlisted+=("$word is listed but was not run")
done

# Fail on any difference from the row, and keep the listed misses open
if [[ ${#unlisted[@]} -ne 0 ]]; then
    for line in "${unlisted[@]}"; do
        echo "not as listed: $line"
    done
    echo "LINE LOOP SEEDS FAIL ($misses misses, ${#unlisted[@]} not as listed${listed_key:+ under $listed_key})"
    exit 1
fi
if [[ $misses -ne 0 ]]; then
    echo "LINE LOOP SEEDS OPEN ($misses misses, listed under $listed_key)"
    exit 1
fi
echo "LINE LOOP SEEDS PASS"
