#!/usr/bin/env bash
# Whole sign-off of the routed block and of its trial change, with the project's own checks

cd "$(dirname "$0")/.."
source scripts/check_lib.sh
routed=build/rfe/eco
mkdir -p build/signoff

# Release layout
check "sign-off run of every check" \
    signoff_check build/signoff/rfe.log signoff/rfe.toml --out build/signoff/rfe ${SIGNOFF_ARGS:-}
check "four-state simulation of the RTL" make four-state
check "clock gate and SRAM activity of the RTL and of the final netlist" make activity activity-final
check "correlator sums against the model" make correlator-carry
check_listed line-loop-seeds "line-loop runs over 24 more seeds" make line-loop-seeds
check "scan shift through every chain of the routed netlist" \
    make scan-shift SCAN_NETLIST=$routed/rfe.v
check "pixel-path stage spread, routed with extracted parasitics" \
    make stage-report STAGE_DESIGN=$routed/rfe.odb STAGE_SPEF=$routed/rfe.spef
check "flip-flop fanout, routed" make fanout-report STAGE_DESIGN=$routed/rfe.odb
check "spare field of the routed layout against the placement stage's list" make spare-report SPARE_DESIGN=$routed/rfe.odb
check "floorplan, utilization, aspect, pin sides, macros and scan chains" make check-floorplan

# Trial change in spare cells on the routed layout
check "sign-off run of every check on the trial change" \
    signoff_check build/signoff/rfe_spare_trial.log signoff/rfe_spare_trial.toml --out build/signoff/rfe_spare_trial \
    ${SIGNOFF_ARGS:-}
check "load flag on the trial netlist" make spare-trial-sim
check "load flag check fails on the release netlist" make spare-trial-sim-fault
check "spare field of the trial against the placement stage's list and the trial's used cells" make spare-report-trial
check "spare field report fails with a used cell left out of the list" make spare-report-trial-fault
check "activity check fails with a closed spare gate named as opened" make activity-open-fault

summary
