#!/usr/bin/env bash
# Checks of every landing

cd "$(dirname "$0")/.."
source scripts/check_lib.sh
mkdir -p build/ci

check "sign-off lock, design, bench, coverage and mutants" \
    signoff_check build/ci/function.log signoff/rfe.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff/ci-function
check "four-state simulation of the RTL" make four-state
check "four-state check fails without a reset" make four-state-fault
check "clock gate and SRAM activity of the RTL" make activity
check "activity check fails with a memory always enabled" make activity-fault
check "correlator sums against the model" make correlator-carry
check "correlator check fails with the sum gates closed on the last product" make correlator-carry-fault
check "estimate commits at LAGS 9, 7 and 5" make lags-commit
check "commit check fails with the estimates at line cycle 2,130" make lags-commit-fault
check "flow through placement, floorplan, scan and spare field checks, equivalence, early sign-off" make ci
check "scan shift through every chain" make scan-shift
check "scan shift check fails on wrong chain lengths" make scan-shift-fault
check "pixel-path stage spread" make stage-report
check "stage check fails on a planted pattern" make stage-report-fault
check "flip-flop fanout" make fanout-report
check "fanout check fails at a limit of 5" make fanout-report-fault
check "spare field report fails on a removed and a resized spare cell" make spare-report-fault

summary
