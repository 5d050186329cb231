# Own checks of the block

# Checks of every landing, as CI runs them
.PHONY: test
test:
	scripts/run_checks.sh

# Kit models for simulation, and the folder of the benches, which a change takes from its patched copy
PDK_ROOT ?= /opt/pdk
BENCH_DIR ?= tb

# Four-state simulation of the RTL: no control output is unknown after reset
SRAM_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS := $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_MODELS := tb/models/sg13g2_slgcp_1.v $(SRAM_MODELS)
FOUR_STATE_LOG ?= $(BUILD)/four_state.log
.PHONY: four-state four-state-fault
four-state:
	@mkdir -p $(dir $(FOUR_STATE_LOG))
	$(SIMULATE) +define+FUNCTIONAL --top four_state_tb $(SIM_MODELS) $(RTL) $(BENCH_DIR)/four_state_tb.sv | tee $(FOUR_STATE_LOG)
	@grep -q "^FOUR-STATE PASS" $(FOUR_STATE_LOG)

# See the four-state check fail once, with the resets never asserted
four-state-fault:
	@mkdir -p $(BUILD)
	$(SIMULATE) +define+FUNCTIONAL +no_reset --top four_state_tb $(SIM_MODELS) $(RTL) tb/four_state_tb.sv > $(BUILD)/four_state_fault.log || true
	@grep -q "^FOUR-STATE FAIL" $(BUILD)/four_state_fault.log
	@echo "Four-state check failed with the resets never asserted, as it should"

# Scan shift simulation of the stitched netlist through every chain, with the kit's cell models
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_NETLIST ?= $(BUILD)/place/rfe_placed.v
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
SCAN_LENGTHS = $(shell awk '/^chain/ {printf "+length%d=%d ", $$2, $$6 + $(SCAN_LENGTH_ERROR)}' $(SCAN_CHAINS))
SCAN_LENGTH_ERROR ?= 0
SCAN_LOG ?= $(BUILD)/scan_shift.log
.PHONY: scan-shift scan-shift-fault
scan-shift: $(SCAN_NETLIST)
	$(SIMULATE) +define+FUNCTIONAL -nospecify $(SCAN_LENGTHS) --top scan_shift_tb \
	    $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v $(SRAM_MODELS) \
	    $(SCAN_NETLIST) $(BENCH_DIR)/scan_shift_tb.sv > $(SCAN_LOG) 2>&1 || true
	@tail -3 $(SCAN_LOG)
	@grep -q "^SCAN SHIFT PASS" $(SCAN_LOG)

# See the scan shift check fail once, with every chain taken one flip-flop longer than it is
scan-shift-fault: $(SCAN_NETLIST)
	! $(MAKE) --no-print-directory scan-shift SCAN_LENGTH_ERROR=1 BUILD=$(BUILD)
	@echo "Scan shift check failed on the wrong chain lengths, as it should"

# Line-loop runs of the bench over 24 seeds that no sign-off run uses
# Only the misses that the row line-loop-seeds of signoff/pending names may stand open.
.PHONY: line-loop-seeds line-loop-seeds-fault line-loop-seeds-unlisted-fault
line-loop-seeds:
	SIMULATE_RUN="$(SIMULATE_RUN)" PDK_ROOT=$(PDK_ROOT) scripts/line_loop_seeds.sh --build $(BUILD)/line_loop \
	    --listed line-loop-seeds

# See the line-loop check fail once, with the back lead 4/64 line off every run's target
line-loop-seeds-fault:
	@mkdir -p $(BUILD)
	SIMULATE_RUN="$(SIMULATE_RUN)" PDK_ROOT=$(PDK_ROOT) scripts/line_loop_seeds.sh \
	    --build $(BUILD)/line_loop_fault --seeds "101 102" --plusargs +lag_error=4 \
	    | tee $(BUILD)/line_loop_fault.log
	@grep -q "^LINE LOOP SEEDS FAIL" $(BUILD)/line_loop_fault.log
	@echo "Line-loop check failed with the back lead off its target, as it should"

# See the line-loop check fail, not stand open, with one miss beside the listed ones
# The seeds are 105 and the three listed ones, and only converge on seed 105 has its back lead 4/64 line off.
line-loop-seeds-unlisted-fault:
	@mkdir -p $(BUILD)
	SIMULATE_RUN="$(SIMULATE_RUN)" PDK_ROOT=$(PDK_ROOT) scripts/line_loop_seeds.sh \
	    --build $(BUILD)/line_loop_unlisted --listed line-loop-seeds --seeds "105 112 117 121" \
	    --plant "converge 105 +lag_error=4" | tee $(BUILD)/line_loop_unlisted.log
	@grep -q "^LINE LOOP SEEDS FAIL" $(BUILD)/line_loop_unlisted.log
	@test "$$(grep "^not as listed: " $(BUILD)/line_loop_unlisted.log | cut -d, -f1)" = "not as listed: converge/105"
	@echo "Line-loop check failed on the one unlisted miss, as it should"

# Line estimate at the true line delay on belt scenes of dark product, with every delay held and then with
# the servos on. This is a measurement: it prints the estimates and fails only where a run fails, which
# includes a window whose estimate differs from the model's. It is not one of the sign-off's bench runs.
# Each case is a name and its plusargs, joined by commas.
LINE_BIAS_SEEDS ?= 201 202 203 204 205 206
LINE_BIAS_DIR ?= $(BUILD)/line_bias
LINE_BIAS_FILES = $(SIM_MODELS) $(RTL) $(addprefix $(BENCH_DIR)/,rfe_model.sv rfe_scene.sv rfe_tb.sv)
LINE_BIAS_HELD := +shortest=3,+tallest=15,+edge=1
LINE_BIAS_TALL := +shortest=12,+tallest=60,+edge=1
LINE_BIAS_SERVO := +line_servo=1,+windows=32
LINE_BIAS_CASES ?= \
    short-225:+lag_lines=2.25,+line_delay=144,$(LINE_BIAS_HELD) \
    short-175:+lag_lines=1.75,+line_delay=112,$(LINE_BIAS_HELD) \
    short-200:+lag_lines=2.0,+line_delay=128,$(LINE_BIAS_HELD) \
    tall-225:+lag_lines=2.25,+line_delay=144,$(LINE_BIAS_TALL) \
    tall-175:+lag_lines=1.75,+line_delay=112,$(LINE_BIAS_TALL) \
    short-dark-225:+lag_lines=2.25,+line_delay=144,$(LINE_BIAS_HELD),+lightest=300 \
    short-light-225:+lag_lines=2.25,+line_delay=144,$(LINE_BIAS_HELD),+darkest=1500 \
    soft-short-225:+lag_lines=2.25,+line_delay=144,+shortest=3,+tallest=15,+edge=24 \
    soft-short-175:+lag_lines=1.75,+line_delay=112,+shortest=3,+tallest=15,+edge=24 \
    soft-tall-225:+lag_lines=2.25,+line_delay=144,+shortest=12,+tallest=60,+edge=24 \
    soft-tall-175:+lag_lines=1.75,+line_delay=112,+shortest=12,+tallest=60,+edge=24 \
    servo-short-225:+lag_lines=2.25,+line_delay=144,$(LINE_BIAS_HELD),$(LINE_BIAS_SERVO) \
    servo-short-175:+lag_lines=1.75,+line_delay=112,$(LINE_BIAS_HELD),$(LINE_BIAS_SERVO) \
    servo-short-200:+lag_lines=2.0,+line_delay=128,$(LINE_BIAS_HELD),$(LINE_BIAS_SERVO) \
    servo-soft-tall-225:+lag_lines=2.25,+line_delay=144,+shortest=12,+tallest=60,+edge=24,$(LINE_BIAS_SERVO)
.PHONY: line-bias-probe line-bias-probe-fault
line-bias-probe:
	@rm -rf $(LINE_BIAS_DIR)
	@mkdir -p $(LINE_BIAS_DIR)
	@echo "Running $(words $(LINE_BIAS_CASES)) cases with the seeds $(LINE_BIAS_SEEDS)"
	@for case in $(LINE_BIAS_CASES); do for seed in $(LINE_BIAS_SEEDS); do echo "$$case $$seed"; done; done | \
	    xargs -P 2 -n 2 sh -c 'name=$${0%%:*}; args=$$(echo "$${0#*:}" | tr , " "); \
	        timeout 600 $(SIMULATE_RUN) +define+FUNCTIONAL --timescale 1ns/1ps --top rfe_tb $(LINE_BIAS_FILES) \
	            +test=line_bias +seed=$$1 $$args > $(LINE_BIAS_DIR)/$${name}_$$1.log 2>&1; \
	        log=$(LINE_BIAS_DIR)/$${name}_$$1.log; \
	        result=$$(grep -m1 -E "^BENCH (PASS|FAIL)" $$log || echo "no result"); \
	        echo "$$name seed $$1: $$(grep -c "^LINE BIAS window" $$log) windows, $$result"'
	@misses=0; \
	for case in $(LINE_BIAS_CASES); do \
	    name=$${case%%:*}; \
	    logs=""; \
	    for seed in $(LINE_BIAS_SEEDS); do \
	        log=$(LINE_BIAS_DIR)/$${name}_$$seed.log; \
	        logs="$$logs $$log"; \
	        if ! grep -q "^BENCH PASS" $$log; then \
	            misses=$$((misses + 1)); \
	            echo "MISS $$name seed $$seed: $$(grep -m1 -i -E "error|watchdog" $$log | cut -c1-140)"; \
	        fi; \
	    done; \
	    awk -v name=$$name ' \
	        /^LINE BIAS scene/ { \
	            seed++; scene = $$0; sub(/^LINE BIAS scene: /, "", scene); trace[seed] = ""; \
	            match(scene, /line delay [0-9]+/); truth = substr(scene, RSTART + 11, RLENGTH - 11); \
	            label[seed] = FILENAME; sub(/.*_/, "", label[seed]); sub(/\.log$$/, "", label[seed]) } \
	        /^LINE BIAS window/ { \
	            window = $$4 + 0; estimate = $$6; sub(/,$$/, "", estimate); value = estimate + 0; \
	            trace[seed] = trace[seed] " " estimate ($$7 == "(end" ? "e" : ""); \
	            if (estimate == "rejected") rejected++; \
	            else { count++; sum += value; if (count == 1 || value < low) low = value; \
	                   if (count == 1 || value > high) high = value } \
	            if (scene ~ /servos on/ && window > 16) { \
	                match($$0, /line delay [0-9]+/); delay = substr($$0, RSTART + 11, RLENGTH - 11) - truth; \
	                settled++; delay_sum += delay; if (settled == 1 || delay < delay_low) delay_low = delay; \
	                if (settled == 1 || delay > delay_high) delay_high = delay; \
	                match($$0, /strip-B delays -?[0-9]+ -?[0-9]+/); \
	                split(substr($$0, RSTART + 15, RLENGTH - 15), strip, " "); \
	                if (settled == 1 || strip[1] + 0 < front_low) front_low = strip[1] + 0; \
	                if (settled == 1 || strip[1] + 0 > front_high) front_high = strip[1] + 0; \
	                if (settled == 1 || strip[2] + 0 < back_low) back_low = strip[2] + 0; \
	                if (settled == 1 || strip[2] + 0 > back_high) back_high = strip[2] + 0 } } \
	        END { \
	            printf "%s: %s\n", name, scene; \
	            printf "  %d estimates, %d rejected, mean %+.2f, %+d to %+d (1/64 line)\n", \
	                count, rejected, count ? sum / count : 0, low, high; \
	            if (settled) printf "  line delay from window 17 on, off its start: mean %+.2f, %+d to %+d\n", \
	                delay_sum / settled, delay_low, delay_high; \
	            if (settled) printf "  strip-B delays from window 17 on: %d to %d and %d to %d\n", \
	                front_low, front_high, back_low, back_high; \
	            for (s = 1; s <= seed; s++) printf "  seed %s:%s\n", label[s], trace[s] }' $$logs; \
	done; \
	if [ $$misses -ne 0 ]; then echo "LINE BIAS PROBE FAIL: $$misses runs without BENCH PASS"; exit 1; fi; \
	echo "LINE BIAS PROBE DONE"

# See the probe fail once, on a copy of the bench whose model counts pixels against THRESHOLD + 64
LINE_BIAS_FAULT_DIR = $(BUILD)/line_bias_fault
line-bias-probe-fault:
	@rm -rf $(LINE_BIAS_FAULT_DIR)
	@mkdir -p $(LINE_BIAS_FAULT_DIR)/tb
	cp tb/rfe_model.sv tb/rfe_scene.sv tb/rfe_tb.sv $(LINE_BIAS_FAULT_DIR)/tb/
	sed -i 's/^\( *line_threshold = int.(threshold)\);$$/\1 + 64;/' $(LINE_BIAS_FAULT_DIR)/tb/rfe_model.sv
	@diff tb/rfe_model.sv $(LINE_BIAS_FAULT_DIR)/tb/rfe_model.sv | grep -c "^>" | grep -qx 1 || \
	    { echo "the edit does not match tb/rfe_model.sv"; exit 1; }
	@if $(MAKE) --no-print-directory line-bias-probe BUILD=$(BUILD) BENCH_DIR=$(LINE_BIAS_FAULT_DIR)/tb \
	    LINE_BIAS_DIR=$(LINE_BIAS_FAULT_DIR)/runs LINE_BIAS_SEEDS=201 \
	    LINE_BIAS_CASES=short-225:+lag_lines=2.25,+line_delay=144 > $(LINE_BIAS_FAULT_DIR)/probe.log 2>&1; then \
	    echo "Probe passed with the model's threshold moved"; exit 1; fi
	@grep -m2 "LINE_ESTIMATE" $(LINE_BIAS_FAULT_DIR)/runs/short-225_201.log
	@grep -q "^LINE BIAS PROBE FAIL" $(LINE_BIAS_FAULT_DIR)/probe.log
	@grep -q "read 0x0058 LINE_ESTIMATE" $(LINE_BIAS_FAULT_DIR)/runs/short-225_201.log
	@echo "Line bias probe failed with the model's estimate off the block's, as it should"

# Whole sign-off: every stage to GDS and the trial change, both sign-off runs and the own checks
.PHONY: signoff
signoff: final spare-trial spare-trial-synth spare-trial-design
	scripts/run_signoff.sh

# Small picture of the routed layout for the README, reduced from the routed picture
.PHONY: readme-picture
readme-picture: $(BUILD)/final/rfe_routed.png
	convert $< -resize 640x -strip -colors 128 doc/rfe_layout.png

# Clock gate and SRAM activity against the specification's counts, on the RTL or on a flat netlist
# ACTIVITY_DESIGN takes a netlist (the sign-off's mutated netlist with ACTIVITY_ARGS=+signoff_mutant=N);
# activity-final runs the final netlist with the kit's cell models. ACTIVITY_OPEN_GATES names the spare
# clock gates that a change has opened for good, each with its clock (NAME:clk or NAME:aclk, with commas
# between them).
ACTIVITY_DESIGN ?= $(RTL)
ACTIVITY_MODELS ?= $(SIM_MODELS)
ACTIVITY_ARGS ?=
ACTIVITY_LOG ?= $(BUILD)/activity.log
FINAL_NETLIST ?= $(BUILD)/final/rfe.v
ACTIVITY_FINAL_LOG ?= $(BUILD)/activity_final.log
ACTIVITY_OPEN_GATES ?=
.PHONY: activity activity-final activity-fault activity-open-fault
activity:
	@mkdir -p $(dir $(ACTIVITY_LOG))
	$(SIMULATE) +define+FUNCTIONAL $(ACTIVITY_ARGS) --top activity_tb $(ACTIVITY_MODELS) $(ACTIVITY_DESIGN) \
	    $(BENCH_DIR)/activity_tb.sv 2>&1 | tee $(ACTIVITY_LOG)
	@grep -q "^ACTIVITY PASS" $(ACTIVITY_LOG)

activity-final: $(FINAL_NETLIST)
	$(MAKE) --no-print-directory activity BUILD=$(BUILD) BENCH_DIR=$(BENCH_DIR) ACTIVITY_DESIGN=$(FINAL_NETLIST) \
	    ACTIVITY_LOG=$(ACTIVITY_FINAL_LOG) \
	    ACTIVITY_ARGS="-nospecify $(SIM_RANDOM_START)$(if $(ACTIVITY_OPEN_GATES), +open_gates=$(ACTIVITY_OPEN_GATES))" \
	    ACTIVITY_MODELS="$(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v $(SRAM_MODELS)"

# See the activity check fail once, with the front correction memory enabled in every cycle
activity-fault:
	! $(MAKE) --no-print-directory activity BUILD=$(BUILD) ACTIVITY_ARGS=+define+ACTIVITY_FAULT \
	    ACTIVITY_LOG=$(BUILD)/activity_fault.log > /dev/null
	@grep "^ACTIVITY MISMATCH" $(BUILD)/activity_fault.log | head -3
	@grep -q "^ACTIVITY MISMATCH: .*u_front_correction.u_sram [0-9]* enables" $(BUILD)/activity_fault.log
	@echo "Activity check failed with the front correction memory always enabled, as it should"

# See the activity check fail once on the final netlist, with a spare clock gate that stays closed named
# as opened for good, with its cluster's clock from the placement stage's list
OPEN_FAULT_GATE := spare_open00_slgcp_0
activity-open-fault: $(FINAL_NETLIST)
	@clock=$$(awk '$$1 == "cluster" && $$2 == "spare_open00" { print $$7 }' $(BUILD)/place/spare_field.txt); \
	    echo "Named as opened: $(OPEN_FAULT_GATE):$$clock"; \
	    $(MAKE) --no-print-directory activity-final ACTIVITY_FINAL_LOG=$(BUILD)/activity_open_fault.log \
	        ACTIVITY_OPEN_GATES=$(OPEN_FAULT_GATE):$$clock > /dev/null 2>&1; \
	    status=$$?; grep "^ACTIVITY MISMATCH" $(BUILD)/activity_open_fault.log | head -3; \
	    test $$status -ne 0 && grep -q "^ACTIVITY MISMATCH: .*: $(OPEN_FAULT_GATE)[. ].*opened 0 times, expected [1-9]" \
	        $(BUILD)/activity_open_fault.log
	@echo "Activity check failed on a closed spare gate named as opened, as it should"

# Correlator sums after every line and window against the model's line functions, on the three units alone
CARRY_RTL ?= $(filter %/clock_gate.sv %/overlap_correlator.sv %/silhouette_correlator.sv,$(RTL))
CARRY_LOG ?= $(BUILD)/correlator_carry.log
CARRY_ARGS ?=
.PHONY: correlator-carry correlator-carry-fault
correlator-carry:
	@mkdir -p $(dir $(CARRY_LOG))
	$(SIMULATE) +define+FUNCTIONAL $(CARRY_ARGS) --top correlator_carry_tb tb/models/sg13g2_slgcp_1.v $(CARRY_RTL) \
	    tb/rfe_model.sv tb/correlator_carry_tb.sv 2>&1 | tee $(CARRY_LOG)
	@grep -q "^CORRELATOR CARRY PASS" $(CARRY_LOG)

# See the correlator check fail once, on a copy of the correlators whose sum gates close with the last product
# Each gate's enable is masked with the product window (add_enable, add_product), which removes the cycle
# that adds the carry of the last product.
CARRY_FAULT_DIR = $(BUILD)/correlator_carry_fault
CARRY_FAULT_RTL = $(addprefix $(CARRY_FAULT_DIR)/,$(notdir $(CARRY_RTL)))
carry_tail_edit = /clock_gate u_sum_gate/,/);/ s/^\( *\.enable *\)(\(.*\)),$$/\1((\2) \&\& ($(1) || clear[0])),/
correlator-carry-fault:
	@rm -rf $(CARRY_FAULT_DIR)
	@mkdir -p $(CARRY_FAULT_DIR)
	cp $(CARRY_RTL) $(CARRY_FAULT_DIR)/
	sed -i '$(call carry_tail_edit,add_enable)' $(CARRY_FAULT_DIR)/overlap_correlator.sv
	sed -i '$(call carry_tail_edit,add_product)' $(CARRY_FAULT_DIR)/silhouette_correlator.sv
	@for file in $(filter %/overlap_correlator.sv %/silhouette_correlator.sv,$(CARRY_RTL)); do \
	    edits=$$(diff $$file $(CARRY_FAULT_DIR)/$$(basename $$file) | grep -c "^>"); \
	    echo "$$(basename $$file): lines edited $$edits"; \
	    [ $$edits -eq 1 ] || { echo "the edit does not match $$file"; exit 1; }; \
	done
	@echo "Running the correlator check on the edited copy"
	@if $(MAKE) --no-print-directory correlator-carry BUILD=$(BUILD) CARRY_RTL="$(CARRY_FAULT_RTL)" \
	    CARRY_LOG=$(CARRY_FAULT_DIR)/correlator_carry.log > /dev/null 2>&1; then \
	    echo "Correlator check passed on the edited copy"; exit 1; fi
	@grep "^CORRELATOR CARRY MISMATCH" $(CARRY_FAULT_DIR)/correlator_carry.log | head -4
	@grep "^correlator carry: " $(CARRY_FAULT_DIR)/correlator_carry.log | tail -1
	@grep -q "^CORRELATOR CARRY MISMATCH: .*difference -32768$$" $(CARRY_FAULT_DIR)/correlator_carry.log
	@echo "Correlator check failed with the last carry of a line lost, as it should"

# The activity check on mutants of the sign-off's mutated netlist, given by number
MUTATED ?= build/signoff/rfe/mutants/mutated.v
MUTANTS ?=
.PHONY: activity-mutants
activity-mutants:
	SIMULATE_RUN="$(SIMULATE_RUN)" PDK_ROOT=$(PDK_ROOT) scripts/activity_mutants.sh \
	    --build $(BUILD)/activity_mutants --netlist $(MUTATED) --mutants "$(MUTANTS)"

# Estimate commits at LAGS 9, 7 and 5, with the schedule check bound into the peak servo
# A run is LAGS:test:seed. LAGS 5 is the default build, which instantiates the top without a parameter
# as the netlists have it; the other two build the bench and the model with RFE_LAGS. Each run must end
# with the bench's pass line and the schedule check's pass line for its LAGS within its time limit.
LAGS_RUNS ?= 9:lags_commit:12 9:converge:2 9:silhouette:10 7:lags_commit:12 7:converge:2 7:silhouette:10 \
    5:lags_commit:12 5:converge:2 5:silhouette:10
LAGS_RTL ?= $(RTL)
LAGS_DIR ?= $(BUILD)/lags_commit
LAGS_BENCH = $(addprefix $(BENCH_DIR)/,rfe_model.sv rfe_scene.sv rfe_tb.sv estimate_schedule_check.sv)
.PHONY: lags-commit lags-commit-fault
lags-commit:
	@mkdir -p $(LAGS_DIR)
	@failed=0; \
	for run in $(LAGS_RUNS); do \
	    lags=$$(echo $$run | cut -d: -f1); test=$$(echo $$run | cut -d: -f2); seed=$$(echo $$run | cut -d: -f3); \
	    log=$(LAGS_DIR)/lags$${lags}_$$test.log; \
	    define=$$([ $$lags = 5 ] || echo +define+RFE_LAGS=$$lags); \
	    timeout 300 $(SIMULATE_RUN) +define+FUNCTIONAL $$define --timescale 1ns/1ps --top rfe_tb $(SIM_MODELS) \
	        $(LAGS_RTL) $(LAGS_BENCH) +test=$$test +seed=$$seed > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log && grep -q "^ESTIMATE SCHEDULE PASS: LAGS $$lags," $$log; then \
	        echo "LAGS $$lags $$test seed $$seed: PASS"; \
	    else \
	        echo "LAGS $$lags $$test seed $$seed: FAIL, see $$log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	    grep -m1 "^ESTIMATE SCHEDULE: LAGS" $$log; \
	done; \
	if [ $$failed -ne 0 ]; then echo "LAGS COMMIT FAIL ($$failed runs)"; exit 1; fi; \
	echo "LAGS COMMIT PASS"

# See the commit check fail once at LAGS 9, on a copy of the RTL whose line timer starts the estimates
# at line cycle 2,130 at every LAGS
LAGS_FAULT_DIR = $(BUILD)/lags_commit_fault
LAGS_FAULT_RTL = $(addprefix $(LAGS_FAULT_DIR)/rtl/,$(notdir $(RTL)))
LAGS_FAULT_LOG = $(LAGS_FAULT_DIR)/lags9_lags_commit.log
lags-commit-fault:
	@rm -rf $(LAGS_FAULT_DIR)
	@mkdir -p $(LAGS_FAULT_DIR)/rtl
	cp $(RTL) $(LAGS_FAULT_DIR)/rtl/
	sed -i 's/^\( *localparam logic \[11:0\] ESTIMATE_CYCLE = 12.\)(.*);$$/\1(2129);/' $(LAGS_FAULT_DIR)/rtl/line_timer.sv
	@edits=$$(diff $(filter %/line_timer.sv,$(RTL)) $(LAGS_FAULT_DIR)/rtl/line_timer.sv | grep -c "^>"); \
	    echo "line_timer.sv: lines edited $$edits"; \
	    [ $$edits -eq 1 ] || { echo "the edit does not match line_timer.sv"; exit 1; }
	@echo "Running lags_commit at LAGS 9 on the edited copy"
	@if $(MAKE) --no-print-directory lags-commit BUILD=$(BUILD) BENCH_DIR=$(BENCH_DIR) LAGS_RUNS=9:lags_commit:12 \
	    LAGS_RTL="$(LAGS_FAULT_RTL)" LAGS_DIR=$(LAGS_FAULT_DIR) > $(LAGS_FAULT_DIR)/make.log 2>&1; then \
	    echo "Commit check passed on the edited copy"; exit 1; fi
	@grep "LINE_ESTIMATE:" $(LAGS_FAULT_LOG) | head -3
	@grep "ESTIMATE SCHEDULE" $(LAGS_FAULT_LOG) | head -3
	@grep -q "^ESTIMATE SCHEDULE: LAGS 9 window 1: estimate start 2130," $(LAGS_FAULT_LOG)
	@grep -q "ESTIMATE SCHEDULE MISS: window 1 .* before the silhouette estimate" $(LAGS_FAULT_LOG)
	@grep -q "LINE_ESTIMATE: 0x[0-9a-fx]*, expected 0x80000040 " $(LAGS_FAULT_LOG)
	@grep -q "LINE_ESTIMATE: 0x80000040, expected 0x80000000 " $(LAGS_FAULT_LOG)
	@echo "Commit check failed with the estimates started at line cycle 2,130, as it should"
