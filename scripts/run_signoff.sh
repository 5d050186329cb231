#!/usr/bin/env bash
# Whole sign-off of the routed block and of its early-start change, with the project's own checks

cd "$(dirname "$0")/.."
source scripts/check_lib.sh
routed=build/rfe/eco
change=build/rfe-start-early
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

# Early-start change on the routed layout
check "sign-off run of every check on the early-start change" \
    signoff_check build/signoff/rfe_start_early.log signoff/rfe_start_early.toml --out build/signoff/rfe_start_early \
    ${SIGNOFF_ARGS:-}
check "four-state simulation of the change's RTL" make four-state-start-early
check "scan shift through every chain of the change's netlist" make scan-shift-start-early
check "pixel-path stage spread of the change, with extracted parasitics" \
    make stage-report STAGE_DESIGN=$change/rfe.odb STAGE_SPEF=$change/rfe.spef
check "flip-flop fanout of the change" make fanout-report STAGE_DESIGN=$change/rfe.odb
check "spare field of the change against the placement stage's list and the change's used cells" \
    make spare-report-start-early
check "clock gate and SRAM activity of the change's final netlist, with the gates that it opened" \
    make activity-start-early

summary
