# Thunderbird-RFE block

include tools/tools.mk

TOP := rfe_top
RTL ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/rfe_func.sdc
STAGES_SDC := constraints/rfe_synth_stages.sdc
SHIFT_SDC := constraints/rfe_shift.sdc
THREADS := 8
BUILD := build/rfe
FLOW := flow/settings.tcl

# Views of the kit as the sign-off command reads them
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
export FLOW_HOME
export BUILD_DIR := $(BUILD)

.PHONY: all synth floorplan pdn place cts route eco final views picture picture-routed signoff-layout congestion check-floorplan check-floorplan-fault early ci ci-logs equiv equiv-place report versions FORCE
.PHONY: stage-report stage-report-fault fanout-report fanout-report-fault
.PHONY: spare-report spare-report-place spare-report-fault
all: place

# Renew a stamp only when the hash of its inputs changes, so that a stage reruns on new content alone
# $(1) words of the command, $(2) input files
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Stage inputs changed: $@"; fi
endef

# Synthesis
synth: $(BUILD)/synth/rfe_synth.v

# Synthesize RTL files into the target's folder with the functional and stage constraints
# $(1) RTL files
define synthesize
	@echo "Synthesis of $(TOP) in $(@D)"
	@rm -rf $(@D)/stages
	TOP=$(TOP) SYNTH_DIR=$(@D) THREADS=$(THREADS) RTL_FILES="$(1)" SDC_FUNC=$(FUNC_SDC) SDC_STAGES=$(STAGES_SDC) \
	CELL_LIB_SLOW=$(CELL_LIB_SLOW) SRAM_LIB_SLOW=$(SRAM_LIB_SLOW) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
	$(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack)" $(@D)/synth.log
endef

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(SYNTHESIZE) $(THREADS),tools/synth.tcl $(FUNC_SDC) $(STAGES_SDC) $(RTL))

$(BUILD)/synth/rfe_synth.v: $(BUILD)/synth/inputs.sha
	$(call synthesize,$(RTL))

# Layout stages, each from the saved database of the one before
floorplan: $(BUILD)/floorplan/rfe.odb
pdn: $(BUILD)/pdn/rfe.odb
place: $(BUILD)/place/rfe.odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/rfe_synth.v FORCE
	$(call stamp,$(LAYOUT) $(THREADS),flow/floorplan.tcl flow/input_registers.tcl flow/scan.tcl $(FLOW) $(FUNC_SDC) $<)

$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/rfe.odb FORCE
	$(call stamp,$(LAYOUT) $(THREADS),flow/pdn.tcl $(FLOW) $<)

$(BUILD)/place/inputs.sha: $(BUILD)/pdn/rfe.odb FORCE
	$(call stamp,$(LAYOUT) $(THREADS),flow/place.tcl flow/pin_places.tcl flow/scan.tcl flow/spares.tcl flow/report.tcl $(FLOW) $(LAYOUT_SETTINGS) $(FUNC_SDC) $(STAGES_SDC) $<)

# Clock tree, routing and ECO, each from the saved database of the one before
cts: $(BUILD)/cts/rfe.odb
route: $(BUILD)/route/rfe.odb
eco: $(BUILD)/eco/rfe.odb

$(BUILD)/cts/inputs.sha: $(BUILD)/place/rfe.odb FORCE
	$(call stamp,$(LAYOUT) $(THREADS),flow/cts.tcl flow/spares.tcl flow/read_stage.tcl flow/report.tcl $(FLOW) $(LAYOUT_SETTINGS) $(FUNC_SDC) $(STAGES_SDC) $(SHIFT_SDC) $<)

$(BUILD)/route/inputs.sha: $(BUILD)/cts/rfe.odb FORCE
	$(call stamp,$(LAYOUT) $(THREADS),flow/route.tcl flow/read_stage.tcl flow/report.tcl $(FLOW) $(LAYOUT_SETTINGS) $(FUNC_SDC) $(STAGES_SDC) $(SHIFT_SDC) $<)

$(BUILD)/eco/inputs.sha: $(BUILD)/route/rfe.odb FORCE
	$(call stamp,$(LAYOUT) $(THREADS),flow/eco.tcl flow/read_stage.tcl flow/report.tcl $(FLOW) $(LAYOUT_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) $<)

$(BUILD)/%/rfe.odb: $(BUILD)/%/inputs.sha
	@echo "Layout stage $*"
	@mkdir -p $(@D)
	$(LAYOUT) flow/$*.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@grep -E "^(Floorplan|Scan|worst slack|tns|stage|Clock balance|Global route|Detailed route|ECO)" $(@D)/$*.log || true

# Final layout: the DEF, netlist and parasitics after the ECO stage, and the GDS
PYTHON_EXE ?= python3
final: $(BUILD)/final/rfe.def $(BUILD)/final/rfe.gds

$(BUILD)/final/rfe.def: $(BUILD)/eco/rfe.odb
	@mkdir -p $(@D)
	cp $(BUILD)/eco/rfe.v $(BUILD)/eco/rfe.spef $(@D)
	cp $(BUILD)/eco/rfe.def $@

# The SRAM layout holds empty placeholder cells of its own, which the kit lists
SRAM_GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Write the GDS of the DEF that comes first among the prerequisites, with the kit's cell and macro layouts
define write_gds
	$(PYTHON_EXE) flow/gds.py --def $< --lef $(TECH_LEF) --lef $(CELL_LEF) --lef $(SRAM_LEF) \
	    --gds $(PLATFORM)/gds/sg13g2_stdcell.gds --gds $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
	    --map $(PLATFORM)/sg13g2.map --allow-empty '$(SRAM_GDS_EMPTY)' --out $@ > $(@D)/gds.log 2>&1 \
	    || { tail -20 $(@D)/gds.log; exit 1; }
	@grep "^GDS" $(@D)/gds.log
endef

$(BUILD)/final/rfe.gds: $(BUILD)/final/rfe.def flow/gds.py
	$(call write_gds)

# Trial change in spare cells, metal only on the routed layout and outside the release flow
# The patch adds the load flag to a copy of the RTL and its check to a copy of the bench.
TRIAL := build/rfe-spare-trial
TRIAL_THREADS := 4
TRIAL_SOURCE := $(TRIAL)/source
.PHONY: spare-trial spare-trial-moved spare-trial-source spare-trial-sim spare-trial-sim-rtl spare-trial-sim-fault
spare-trial: $(TRIAL)/rfe.def $(TRIAL)/rfe.gds

$(TRIAL)/rfe.def: $(BUILD)/eco/rfe.odb eco/spare_trial.tcl eco/metal_only.tcl flow/read_stage.tcl flow/report.tcl $(FLOW)
	@mkdir -p $(@D)
	TRIAL_DIR=$(@D) TRIAL_THREADS=$(TRIAL_THREADS) $(LAYOUT) eco/spare_trial.tcl > $(@D)/spare_trial.log 2>&1 \
	    || { tail -20 $(@D)/spare_trial.log; exit 1; }
	@grep -E "^(ECO|Detailed route|stage spare_trial|load flag)" $(@D)/spare_trial.log

$(TRIAL)/rfe.v $(TRIAL)/rfe.spef: $(TRIAL)/rfe.def ;

$(TRIAL)/rfe.gds: $(TRIAL)/rfe.def flow/gds.py
	$(call write_gds)

# The trial layout with one unused spare cell moved by one site, which the frozen check must refuse
spare-trial-moved: $(TRIAL)-moved/rfe.def

$(TRIAL)-moved/rfe.def: $(TRIAL)/rfe.def eco/spare_trial_moved.tcl
	@mkdir -p $(@D)
	TRIAL_DIR=$(TRIAL) TRIAL_MOVED_DIR=$(@D) $(LAYOUT) eco/spare_trial_moved.tcl > $(@D)/spare_trial_moved.log 2>&1 \
	    || { tail -20 $(@D)/spare_trial_moved.log; exit 1; }
	@grep "^ECO" $(@D)/spare_trial_moved.log

# Patched copies of the RTL and the bench
spare-trial-source: $(TRIAL_SOURCE)/patched

$(TRIAL_SOURCE)/patched: eco/spare_trial.patch $(RTL) $(wildcard tb/*.sv tb/models/*.v)
	rm -rf $(TRIAL_SOURCE) && mkdir -p $(TRIAL_SOURCE)
	cp -r rtl tb $(TRIAL_SOURCE)/
	patch -d $(TRIAL_SOURCE) -p1 --no-backup-if-mismatch < eco/spare_trial.patch
	@touch $@

# Load flag check on the patched RTL, on the trial netlist, and on the start netlist, where it must fail
TRIAL_NETLIST ?= $(TRIAL)/rfe.v
TRIAL_SIM_LOG ?= $(TRIAL)/load_flag.log
spare-trial-sim-rtl: $(TRIAL_SOURCE)/patched
	$(SIMULATE) +define+FUNCTIONAL --top load_flag_tb $(SIM_MODELS) $(sort $(wildcard $(TRIAL_SOURCE)/rtl/*.sv)) \
	    $(TRIAL_SOURCE)/tb/load_flag_tb.sv > $(TRIAL)/load_flag_rtl.log 2>&1 || true
	@tail -3 $(TRIAL)/load_flag_rtl.log
	@grep -q "^LOAD FLAG PASS" $(TRIAL)/load_flag_rtl.log

spare-trial-sim: $(TRIAL_SOURCE)/patched $(TRIAL_NETLIST)
	$(SIMULATE) +define+FUNCTIONAL +define+NETLIST -nospecify $(SIM_RANDOM_START) --top load_flag_tb \
	    $(CELL_MODEL_DIR)/sg13g2_stdcell.v $(CELL_MODEL_DIR)/sg13g2_udp.v $(SRAM_MODELS) \
	    $(TRIAL_NETLIST) $(TRIAL_SOURCE)/tb/load_flag_tb.sv > $(TRIAL_SIM_LOG) 2>&1 || true
	@tail -3 $(TRIAL_SIM_LOG)
	@grep -q "^LOAD FLAG PASS" $(TRIAL_SIM_LOG)

spare-trial-sim-fault: $(TRIAL_SOURCE)/patched
	! $(MAKE) --no-print-directory spare-trial-sim TRIAL_NETLIST=$(BUILD)/final/rfe.v \
	    TRIAL_SIM_LOG=$(TRIAL)/load_flag_fault.log
	@grep "^LOAD FLAG MISMATCH" $(TRIAL)/load_flag_fault.log | head -3
	@echo "Load flag check failed on the start netlist, as it should"

# Synthesis and design description of the trial's patched copy, for the trial's sign-off
# The design description is generated from design.json with every RTL and bench path moved into the copy.
TRIAL_RTL := $(patsubst rtl/%,$(TRIAL_SOURCE)/rtl/%,$(RTL))
.PHONY: spare-trial-synth spare-trial-design spare-report-trial spare-report-trial-fault
spare-trial-synth: $(TRIAL)/synth/rfe_synth.v

$(TRIAL)/synth/inputs.sha: $(TRIAL_SOURCE)/patched FORCE
	$(call stamp,$(SYNTHESIZE) $(THREADS),tools/synth.tcl $(FUNC_SDC) $(STAGES_SDC) $(TRIAL_RTL))

$(TRIAL)/synth/rfe_synth.v: $(TRIAL)/synth/inputs.sha
	$(call synthesize,$(TRIAL_RTL))

spare-trial-design: $(TRIAL_SOURCE)/design.json

$(TRIAL_SOURCE)/design.json: design.json $(TRIAL_SOURCE)/patched
	sed -E 's#"(rtl|tb)/#"$(TRIAL_SOURCE)/\1/#' $< > $@
	@grep -c '"$(TRIAL_SOURCE)/' $@ | sed 's/$$/ paths in the copy/'

$(TRIAL)/rfe.odb $(TRIAL)/used_spares.txt: $(TRIAL)/rfe.def ;

# Spare field of the trial layout, whose used cells may be wired to functional nets
spare-report-trial: $(TRIAL)/rfe.odb $(TRIAL)/used_spares.txt flow/spare_report.tcl
	$(call spare_report,$(TRIAL)/rfe.odb,eco,$(TRIAL)/spare_field.rpt,$(TRIAL)/used_spares.txt)

# See the spare field report fail once on the trial layout, with the last used cell left out of the list
# Every failure must name that cell.
SPARE_USED_FAULT := $(TRIAL)/spare_fault
spare-report-trial-fault: $(TRIAL)/rfe.odb $(TRIAL)/used_spares.txt flow/spare_report.tcl
	@rm -rf $(SPARE_USED_FAULT) && mkdir -p $(SPARE_USED_FAULT)
	head -n -1 $(TRIAL)/used_spares.txt > $(SPARE_USED_FAULT)/used_spares.txt
	@left_out=$$(tail -n 1 $(TRIAL)/used_spares.txt | cut -d ' ' -f 1); echo "Left out of the used list: $$left_out"; \
	    SPARE_DESIGN=$(TRIAL)/rfe.odb SPARE_STAGE=eco SPARE_LIST=$(SPARE_LIST) SPARE_USED=$(SPARE_USED_FAULT)/used_spares.txt \
	    SPARE_REPORT=$(SPARE_USED_FAULT)/spare_field.rpt $(LAYOUT) flow/spare_report.tcl > $(SPARE_USED_FAULT)/report.log 2>&1; \
	    status=$$?; grep -E "^([0-9]+ spare cells used|check|Spare field)" $(SPARE_USED_FAULT)/report.log; \
	    test $$status -ne 0 && grep -q "^Spare field: FAIL $$left_out " $(SPARE_USED_FAULT)/report.log \
	    && ! grep "^Spare field: FAIL " $(SPARE_USED_FAULT)/report.log | grep -v -e "FAIL $$left_out " -e "^Spare field: FAIL, "
	@echo "Spare field report failed on the used cell left out of the list, as it should"

# Hand-off views for chip integration, from the routed database
# Each view is a plain file of its format. Logs and the files that only build or check the views stay
# in a folder of their own.
VIEWS := $(BUILD)/views
VIEW_WORK := $(BUILD)/views-work
VIEW_THREADS := 4
CELL_LIB_FAST := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_FAST := $(PLATFORM)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
VIEW_LIBRARIES_slow := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
VIEW_LIBRARIES_fast := $(CELL_LIB_FAST) $(SRAM_LIB_FAST)
STA := sta -no_init -exit
VIEW_MODEL_slow := $(VIEWS)/rfe_slow_1p08V_125C.lib
VIEW_MODEL_fast := $(VIEWS)/rfe_fast_1p32V_m40C.lib
VIEW_MODELS := $(VIEW_MODEL_slow) $(VIEW_MODEL_fast)
VIEW_CONSTRAINTS := $(addprefix $(VIEWS)/rfe,_func.sdc _shift.sdc)
VIEW_REPORTS := $(addprefix $(VIEWS)/rfe,_stages.rpt _fanout.rpt _clocks.rpt _spares.rpt)
views: $(addprefix $(VIEWS)/rfe,.gds .lef .v .spef) $(VIEW_CONSTRAINTS) $(VIEW_MODELS) $(VIEW_REPORTS)

$(VIEWS)/rfe.gds: $(BUILD)/final/rfe.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/rfe.v $(VIEWS)/rfe.spef: $(VIEWS)/rfe.%: $(BUILD)/final/rfe.def
	@mkdir -p $(@D)
	cp $(BUILD)/final/rfe.$* $@

$(VIEWS)/rfe.lef: $(BUILD)/final/rfe.def flow/views.tcl
	@mkdir -p $(@D) $(VIEW_WORK)
	VIEW=abstract VIEW_FILE=$@ VIEW_THREADS=$(VIEW_THREADS) $(LAYOUT) flow/views.tcl > $(VIEW_WORK)/abstract.log 2>&1 \
	    || { tail -20 $(VIEW_WORK)/abstract.log; exit 1; }
	@grep "^Views" $(VIEW_WORK)/abstract.log

# Write each mode's constraints as the timer reads them on the routed database
$(VIEWS)/rfe_%.sdc: constraints/rfe_%.sdc $(BUILD)/final/rfe.def flow/views.tcl
	@mkdir -p $(@D) $(VIEW_WORK)
	VIEW=constraints VIEW_FILE=$@ VIEW_SDC=$< VIEW_THREADS=$(VIEW_THREADS) $(LAYOUT) flow/views.tcl \
	    > $(VIEW_WORK)/$*_sdc.log 2>&1 || { tail -20 $(VIEW_WORK)/$*_sdc.log; exit 1; }
	@grep "^Views" $(VIEW_WORK)/$*_sdc.log

# Write the timing models from the functional constraints without their port drivers
$(VIEW_WORK)/rfe_model.sdc: $(VIEWS)/rfe_func.sdc
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@
	@! grep -q "set_driving_cell" $@

$(VIEWS)/rfe_%.lib: $(BUILD)/final/rfe.def $(VIEW_WORK)/rfe_model.sdc flow/views.tcl $(MODEL_SETTINGS)
	VIEW=$(firstword $(subst _, ,$*)) VIEW_FILE=$@ VIEW_SDC=$(VIEW_WORK)/rfe_model.sdc VIEW_THREADS=$(VIEW_THREADS) \
	MODEL_SETTINGS=$(MODEL_SETTINGS) $(LAYOUT) flow/views.tcl > $(VIEW_WORK)/$*.log 2>&1 || { tail -20 $(VIEW_WORK)/$*.log; exit 1; }
	@grep "^Views" $(VIEW_WORK)/$*.log

# Pixel-path stage delays on the extracted wires and flip-flop fanout of the routed design
# Only the report itself goes into the view, without the tool's messages.
$(VIEWS)/rfe_stages.rpt: $(BUILD)/final/rfe.def scripts/stage_report.tcl $(FUNC_SDC) $(FLOW)
	@mkdir -p $(@D) $(VIEW_WORK)
	STAGE_DESIGN=$(BUILD)/eco/rfe.odb STAGE_SPEF=$(BUILD)/final/rfe.spef $(LAYOUT) scripts/stage_report.tcl \
	    > $(VIEW_WORK)/stages.log 2>&1 || { tail -20 $(VIEW_WORK)/stages.log; exit 1; }
	sed -n '/^Pixel-path stages/,$$p' $(VIEW_WORK)/stages.log | grep -v '^\[' > $@
	@tail -2 $@

$(VIEWS)/rfe_fanout.rpt: $(BUILD)/final/rfe.def scripts/fanout_report.tcl $(FLOW)
	@mkdir -p $(@D) $(VIEW_WORK)
	FANOUT_DESIGN=$(BUILD)/eco/rfe.odb $(LAYOUT) scripts/fanout_report.tcl > $(VIEW_WORK)/fanout.log 2>&1 \
	    || { tail -20 $(VIEW_WORK)/fanout.log; exit 1; }
	sed -n '/^Flip-flop fanout/,$$p' $(VIEW_WORK)/fanout.log | grep -v '^\[' > $@
	@tail -1 $@

# Spare cells of the routed design, each cluster with its place, clock and cells
$(VIEWS)/rfe_spares.rpt: $(BUILD)/final/rfe.def flow/spare_report.tcl flow/spares.tcl $(FLOW)
	@mkdir -p $(@D) $(VIEW_WORK)
	SPARE_DESIGN=$(BUILD)/eco/rfe.odb SPARE_STAGE=eco SPARE_LIST=$(SPARE_LIST) SPARE_USED=$(SPARE_USED) SPARE_REPORT=$@ \
	    $(LAYOUT) flow/spare_report.tcl \
	    > $(VIEW_WORK)/spares.log 2>&1 || { tail -20 $(VIEW_WORK)/spares.log; exit 1; }
	@tail -1 $@

# Clock insertion delays and the skew between the clock pins, on the views at both corners
$(VIEWS)/rfe_clocks.rpt: $(VIEW_WORK)/clocks_slow.log $(VIEW_WORK)/clocks_fast.log
	for log in $^; do sed -n '/^Clock insertion delays/,$$p' $$log; done > $@
	@grep "^aclk may" $@

# Run the clock report on the view netlist and SPEF
# $(1) corner, $(2) constraints
clock_report = CLOCK_CORNER=$(1) CLOCK_LIBRARIES="$(VIEW_LIBRARIES_$(1))" CLOCK_SDC=$(2) \
    CLOCK_NETLIST=$(VIEWS)/rfe.v CLOCK_SPEF=$(VIEWS)/rfe.spef $(STA) scripts/clock_report.tcl

$(VIEW_WORK)/clocks_%.log: $(VIEWS)/rfe.v $(VIEWS)/rfe.spef $(VIEWS)/rfe_func.sdc scripts/clock_report.tcl
	@mkdir -p $(@D)
	$(call clock_report,$*,$(VIEWS)/rfe_func.sdc) > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

# Checks of the views in the open timer, with nothing but the views and the kit's Liberty
# The hand-off constraints must give the same worst slack as the project's, the models the same port
# timing as the netlist, and the abstract its pins on their edges.
VIEW_CHECK := $(VIEW_WORK)/check
VIEW_SLACKS := $(foreach source,project handoff,$(foreach mode,func shift,$(foreach corner,slow fast,\
    $(VIEW_CHECK)/slack_$(source)_$(mode)_$(corner).txt)))
VIEW_PORTS := $(foreach design,netlist model,$(foreach corner,slow fast,$(VIEW_CHECK)/ports_$(design)_$(corner).txt))

.PHONY: views-check views-check-fault
views-check: $(VIEW_SLACKS) $(VIEW_PORTS) $(VIEWS)/rfe.lef scripts/check_views.py
	@status=0; \
	for mode in func shift; do for corner in slow fast; do \
	    $(PYTHON_EXE) scripts/check_views.py sdc "$$mode $$corner" $(VIEWS)/rfe_$$mode.sdc \
	        $(VIEW_CHECK)/slack_project_$${mode}_$$corner.txt \
	        $(VIEW_CHECK)/slack_handoff_$${mode}_$$corner.txt || status=1; \
	done; done; \
	for corner in slow fast; do \
	    $(PYTHON_EXE) scripts/check_views.py models $$corner $(VIEW_CHECK)/ports_netlist_$$corner.txt \
	        $(VIEW_CHECK)/ports_model_$$corner.txt || status=1; \
	done; \
	$(PYTHON_EXE) scripts/check_views.py abstract $(VIEWS)/rfe.lef || status=1; \
	exit $$status

# Worst slack of the view netlist under the project's and the hand-off constraints
# $(1) project or handoff, $(2) constraints, $(3) corner, $(4) table
define view_slack
	@mkdir -p $(@D)
	SLACK_SOURCE=$(1) SLACK_SDC=$(2) SLACK_CORNER=$(3) SLACK_TABLE=$(4) SLACK_LIBRARIES="$(VIEW_LIBRARIES_$(3))" \
	SLACK_NETLIST=$(VIEWS)/rfe.v SLACK_SPEF=$(VIEWS)/rfe.spef \
	    $(STA) scripts/sdc_slack.tcl > $(basename $(4)).log 2>&1 || { tail -20 $(basename $(4)).log; rm -f $(4); exit 1; }
endef
slack_mode = $(word 1,$(subst _, ,$*))
slack_corner = $(word 2,$(subst _, ,$*))

$(VIEW_CHECK)/slack_project_%.txt: $(VIEWS)/rfe.v $(VIEWS)/rfe.spef $(FUNC_SDC) $(SHIFT_SDC) scripts/sdc_slack.tcl
	$(call view_slack,project,constraints/rfe_$(slack_mode).sdc,$(slack_corner),$@)

$(VIEW_CHECK)/slack_handoff_%.txt: $(VIEWS)/rfe.v $(VIEWS)/rfe.spef $(VIEW_CONSTRAINTS) scripts/sdc_slack.tcl
	$(call view_slack,handoff,$(VIEWS)/rfe_$(slack_mode).sdc,$(slack_corner),$@)

# Setup, hold and clock-to-output times of each port in the view netlist and in the model
# $(1) netlist or model, $(2) corner, $(3) model, $(4) table
define view_ports
	@mkdir -p $(@D)
	PORT_DESIGN=$(1) PORT_CORNER=$(2) PORT_MODEL=$(3) PORT_TABLE=$(4) PORT_LIBRARIES="$(VIEW_LIBRARIES_$(2))" \
	PORT_NETLIST=$(VIEWS)/rfe.v PORT_SPEF=$(VIEWS)/rfe.spef \
	    $(STA) scripts/port_timing.tcl > $(basename $(4)).log 2>&1 || { tail -20 $(basename $(4)).log; rm -f $(4); exit 1; }
endef

$(VIEW_CHECK)/ports_netlist_%.txt: $(VIEWS)/rfe.v $(VIEWS)/rfe.spef scripts/port_timing.tcl
	$(call view_ports,netlist,$*,,$@)

$(VIEW_CHECK)/ports_model_%.txt: $(VIEW_MODELS) scripts/port_timing.tcl
	$(call view_ports,model,$*,$(VIEW_MODEL_$*),$@)

# Run a check that must fail, show its result and look for the line that names the fault
# $(1) command, $(2) output, $(3) pattern of the failure line, $(4) pattern of the lines shown
define expect_failure
	@$(1) > $(2) 2>&1; status=$$?; grep -E '$(4)' $(2); test $$status -ne 0 && grep -q -E '$(3)' $(2)
endef

# Write the hand-off constraints with one clock's arrival moved later by a source latency, which leaves
# 50 ps of one skew window of the views' clock report
# $(1) clock, $(2) corner, $(3) field of that window in the report's line of both windows
define clock_shift
	awk '/^aclk may reach/ { printf "set_clock_latency -source %.4f [get_clocks $(1)]\n", $$$(3) - 0.05 }' \
	    $(VIEW_WORK)/clocks_$(2).log | cat $(VIEWS)/rfe_func.sdc - > $(VIEW_FAULT)/rfe_func_$(1)_$(2).sdc
	@tail -1 $(VIEW_FAULT)/rfe_func_$(1)_$(2).sdc | grep -E "^set_clock_latency -source [0-9]+\.[0-9]{4} \[get_clocks $(1)\]$$"
endef

# See each check fail once: on a model with one clock-to-output arc 50 ps late, an abstract with one
# input pin on the east edge, constraints with 100 ps more setup uncertainty on clk, constraints that
# source a file, and two clock arrivals moved by a source latency, which leave a skew window of 50 ps
# for the clock report to refuse (aclk later at the fast corner, clk later at the slow one)
VIEW_FAULT := $(VIEW_WORK)/fault
views-check-fault: $(VIEW_PORTS) $(VIEW_SLACKS) $(VIEWS)/rfe.lef scripts/check_views.py scripts/clock_report.tcl \
    $(VIEW_WORK)/clocks_slow.log $(VIEW_WORK)/clocks_fast.log
	@rm -rf $(VIEW_FAULT) && mkdir -p $(VIEW_FAULT)
	$(PYTHON_EXE) scripts/check_views.py alter-model $(VIEW_MODEL_slow) 'out_front_data[0]' 0.05 $(VIEW_FAULT)/model.lib
	$(call view_ports,model,slow,$(VIEW_FAULT)/model.lib,$(VIEW_FAULT)/ports_model.txt)
	$(call expect_failure,$(PYTHON_EXE) scripts/check_views.py models "slow with the altered model" \
	    $(VIEW_CHECK)/ports_netlist_slow.txt $(VIEW_FAULT)/ports_model.txt,$(VIEW_FAULT)/models.out,\
	    out_front_data.0.  FAIL: outside,.)
	@echo "Model check failed on the altered arc, as it should"
	sed '/PIN in_front_valid/,/END in_front_valid/s/RECT  0 \([0-9.]*\) 0.72 /RECT  2153.04 \1 2153.76 /' \
	    $(VIEWS)/rfe.lef > $(VIEW_FAULT)/rfe.lef
	$(call expect_failure,$(PYTHON_EXE) scripts/check_views.py abstract $(VIEW_FAULT)/rfe.lef,\
	    $(VIEW_FAULT)/abstract.out,^FAIL: pin in_front_valid is not on the west edge,.)
	@echo "Abstract check failed on the moved pin, as it should"
	sed 's/^set_clock_uncertainty -setup 0.2500 clk$$/set_clock_uncertainty -setup 0.3500 clk/' \
	    $(VIEWS)/rfe_func.sdc > $(VIEW_FAULT)/rfe_func.sdc
	$(call view_slack,handoff,$(VIEW_FAULT)/rfe_func.sdc,slow,$(VIEW_FAULT)/slack.txt)
	$(call expect_failure,$(PYTHON_EXE) scripts/check_views.py sdc "func slow with larger setup uncertainty" \
	    $(VIEW_FAULT)/rfe_func.sdc $(VIEW_CHECK)/slack_project_func_slow.txt $(VIEW_FAULT)/slack.txt,\
	    $(VIEW_FAULT)/uncertainty.out,setup: .*FAIL: outside,.)
	@echo "Constraints check failed on the larger setup uncertainty, as it should"
	{ echo "source /opt/signoff/sdc.tcl"; cat $(VIEWS)/rfe_func.sdc; } > $(VIEW_FAULT)/rfe_func_source.sdc
	$(call expect_failure,$(PYTHON_EXE) scripts/check_views.py sdc "func slow with a sourced file" \
	    $(VIEW_FAULT)/rfe_func_source.sdc $(VIEW_CHECK)/slack_project_func_slow.txt \
	    $(VIEW_CHECK)/slack_handoff_func_slow.txt,$(VIEW_FAULT)/source.out,line 1 sources a file,.)
	@echo "Constraints check failed on the sourced file, as it should"
	$(call clock_shift,aclk,fast,8)
	$(call expect_failure,$(call clock_report,fast,$(VIEW_FAULT)/rfe_func_aclk_fast.sdc),\
	    $(VIEW_FAULT)/clocks_late.out,^FAIL: aclk may reach its pin only 0.0[0-9]* ns after clk at the fast corner,^(aclk may|FAIL))
	@echo "Clock report failed on aclk moved later at the fast corner, as it should"
	$(call clock_shift,clk,slow,12)
	$(call expect_failure,$(call clock_report,slow,$(VIEW_FAULT)/rfe_func_clk_slow.sdc),\
	    $(VIEW_FAULT)/clocks_early.out,^FAIL: aclk may reach its pin only 0.0[0-9]* ns before clk at the slow corner,^(aclk may|FAIL))
	@echo "Clock report failed on clk moved later at the slow corner, as it should"

# Picture of the routed layout
picture-routed: $(BUILD)/final/rfe_routed.png

$(BUILD)/final/rfe_routed.png: $(BUILD)/final/rfe.def flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture_routed.tcl > $(@D)/picture.log 2>&1

# Layout checks of the sign-off command on the final layout, in a folder of their own
SIGNOFF_LAYOUT_OUT ?= /var/cache/rfe-signoff/partial
signoff-layout: final
	signoff run signoff/rfe.toml --only slack,electrical,clocks,routing,antenna,placement,macros,grid \
	    --out $(SIGNOFF_LAYOUT_OUT)

# Picture of the placed layout
picture: $(BUILD)/place/rfe_placed.png

$(BUILD)/place/rfe_placed.png: $(BUILD)/place/rfe.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(@D)/picture.log 2>&1

# Global routing of the placed design, to judge the floorplan's congestion
congestion: $(BUILD)/place/rfe.odb
	$(LAYOUT) flow/congestion.tcl > $(BUILD)/place/congestion.log 2>&1 || { tail -20 $(BUILD)/place/congestion.log; exit 1; }
	@grep -E "GRT-9010|overflow" $(BUILD)/place/congestion.log || true

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/place/rfe.odb
	openroad -exit -no_init scripts/check_floorplan.tcl

# See the check fail once on a rotated SRAM
check-floorplan-fault: $(BUILD)/place/rfe.odb
	@! CHECK_FAULT=rotate openroad -exit -no_init scripts/check_floorplan.tcl
	@echo "Floorplan check failed on the rotated SRAM, as it should"
	@! CHECK_FAULT=pin openroad -exit -no_init scripts/check_floorplan.tcl
	@echo "Floorplan check failed on the moved pin place, as it should"

# Pixel-path stage delays and flip-flop fanout, on the placed layout or on STAGE_DESIGN with STAGE_SPEF
STAGE_DESIGN ?= $(BUILD)/place/rfe.odb
stage-report: $(STAGE_DESIGN)
	STAGE_DESIGN=$(STAGE_DESIGN) STAGE_SPEF=$(STAGE_SPEF) $(LAYOUT) scripts/stage_report.tcl

fanout-report: $(STAGE_DESIGN)
	FANOUT_DESIGN=$(STAGE_DESIGN) $(LAYOUT) scripts/fanout_report.tcl

# See both checks fail once, on a stage pattern that matches nothing and on a limit of 5 loads
stage-report-fault: $(STAGE_DESIGN)
	@! STAGE_DESIGN=$(STAGE_DESIGN) STAGE_FAULT='^u_front_correction\.no_such_register' $(LAYOUT) scripts/stage_report.tcl
	@echo "Stage check failed on the planted pattern, as it should"

fanout-report-fault: $(STAGE_DESIGN)
	@! FANOUT_DESIGN=$(STAGE_DESIGN) FANOUT_LIMIT=5 $(LAYOUT) scripts/fanout_report.tcl
	@echo "Fanout check failed at a limit of 5 loads, as it should"

# Spare field of the ECO database, or of the placed one, against the placement stage's list
SPARE_LIST ?= $(BUILD)/place/spare_field.txt
SPARE_DESIGN ?= $(BUILD)/eco/rfe.odb
SPARE_PLACED ?= $(BUILD)/place/rfe.odb

# Run the spare field report and show its figures and verdict
# $(1) database, $(2) stage, $(3) report, $(4) list of the spare cells that a change uses, if any
define spare_report
	@mkdir -p $(dir $(3)) && rm -f $(3)
	@SPARE_DESIGN=$(1) SPARE_STAGE=$(2) SPARE_LIST=$(SPARE_LIST) SPARE_USED=$(4) SPARE_REPORT=$(3) $(LAYOUT) flow/spare_report.tcl \
	    > $(basename $(3)).log 2>&1; status=$$?; \
	    grep -E "^(farthest|total|clusters|estimate|[0-9]+ spare cells used|check|Spare field)" $(3) 2>/dev/null \
	    || tail -20 $(basename $(3)).log; exit $$status
endef

spare-report: $(SPARE_DESIGN) flow/spare_report.tcl
	$(call spare_report,$(SPARE_DESIGN),eco,$(BUILD)/final/spare_field.rpt)

spare-report-place: $(SPARE_PLACED) flow/spare_report.tcl
	$(call spare_report,$(SPARE_PLACED),place,$(BUILD)/place/spare_field.rpt)

# See the spare field report fail once, on a copy with one spare cell removed and another resized
# A session of its own writes the copy into the build folder. SPARE_FAULT_EDIT names the cell to remove,
# the cell to resize and its new master.
SPARE_FAULT := $(BUILD)/spare_fault
SPARE_FAULT_DESIGN ?= $(SPARE_PLACED)
SPARE_FAULT_STAGE ?= place
SPARE_FAULT_EDIT := spare_open01_xor2_0 spare_channel01_buf_0 sg13g2_buf_8
spare-report-fault: $(SPARE_FAULT_DESIGN) flow/spare_report.tcl
	@rm -rf $(SPARE_FAULT) && mkdir -p $(SPARE_FAULT)
	SPARE_DESIGN=$(SPARE_FAULT_DESIGN) SPARE_FAULT_COPY=$(SPARE_FAULT)/rfe.odb SPARE_FAULT_EDIT="$(SPARE_FAULT_EDIT)" \
	    $(LAYOUT) flow/spare_report.tcl > $(SPARE_FAULT)/edit.log 2>&1 || { tail -20 $(SPARE_FAULT)/edit.log; exit 1; }
	@grep "^Spare field" $(SPARE_FAULT)/edit.log
	$(call expect_failure,SPARE_DESIGN=$(SPARE_FAULT)/rfe.odb SPARE_STAGE=$(SPARE_FAULT_STAGE) SPARE_LIST=$(SPARE_LIST) \
	    SPARE_REPORT=$(SPARE_FAULT)/spare_field.rpt $(LAYOUT) flow/spare_report.tcl,$(SPARE_FAULT)/report.log,^Spare field: FAIL $(word 1,$(SPARE_FAULT_EDIT)) is missing,^(check|Spare field))
	@grep -q "^Spare field: FAIL $(word 2,$(SPARE_FAULT_EDIT)) is $(word 3,$(SPARE_FAULT_EDIT))," $(SPARE_FAULT)/report.log
	@echo "Spare field report failed on the removed and the resized cell, as it should"

# Constraints and taps by the sign-off command, on the placed layout
early: $(BUILD)/place/rfe.odb
	signoff run signoff/rfe.toml --early $(BUILD)/place/rfe.def

# What CI runs of the flow: through placement, its own checks, equivalence and the early sign-off
ci: place check-floorplan check-floorplan-fault spare-report-place ci-logs equiv-place early

ci-logs: place
	@echo "Checking the stage logs for constraints that match nothing"
	@! grep -HE "WARNING STA-.*(not found|does nothing)" $(BUILD)/floorplan/floorplan.log $(BUILD)/place/place.log
	@echo "Checking for unconstrained endpoints"
	@test ! -s $(BUILD)/place/unconstrained.rpt || { cat $(BUILD)/place/unconstrained.rpt; exit 1; }
	@echo "Checking the supply nets"
	@grep -q "All shapes on net VDD are connected" $(BUILD)/pdn/pdn.log
	@grep -q "All shapes on net VSS are connected" $(BUILD)/pdn/pdn.log
	@echo "Stage logs are clean"

# Equivalence of the synthesized and the placed netlist with the RTL
# The equivalence checker refuses paths through links and inputs in its own folder, so it runs in the real build
# folder with its inputs one folder below. The placed netlist is compared without its scan outputs.
EQUIV_DIR = $(realpath build)/rfe/equiv-$(1)
define equiv_run
	@rm -rf $(call EQUIV_DIR,$(1)) && mkdir -p $(call EQUIV_DIR,$(1))/inputs
	cp -r $(BUILD)/synth/stages $(call EQUIV_DIR,$(1))/inputs/stages
	cp $(2) $(call EQUIV_DIR,$(1))/inputs/net.v
	$(EQUIV_REFERENCE) --top $(TOP) --lib $(CELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) $(3) \
	    --findings $(call EQUIV_DIR,$(1))/inputs/findings.txt -o $(call EQUIV_DIR,$(1))/inputs/ref.v $(RTL)
	$(call equiv_job,inputs/ref.v,inputs/net.v,inputs/stages,$(call EQUIV_DIR,$(1))/job.yaml)
	cd $(call EQUIV_DIR,$(1)) && $(EQUIV_CHECK) job.yaml
endef

equiv: $(BUILD)/synth/rfe_synth.v
	$(call equiv_run,synth,$(BUILD)/synth/rfe_synth.v,)

equiv-place: $(BUILD)/place/rfe.odb
	$(call equiv_run,place,$(BUILD)/place/rfe_placed_equiv.v,--remove-port scan_out)

# Worst slack of each stage
report:
	@printf "%-10s %-12s %-12s %-12s\n" stage setup_ns hold_ns tns_ns
	@printf "%-10s %-12s %-12s %-12s\n" synth $$(awk '/^worst slack/ {print $$3}' $(BUILD)/synth/synth.log) - \
	    $$(awk '/^total negative slack/ {print $$4}' $(BUILD)/synth/synth.log)
	@for stage in place; do \
	    log=$(BUILD)/$$stage/$$stage.log; \
	    printf "%-10s %-12s %-12s %-12s\n" $$stage $$(awk '/^worst slack max/ {print $$4}' $$log) \
	        $$(awk '/^worst slack min/ {print $$4}' $$log) $$(awk '/^tns max/ {print $$3}' $$log); \
	done
	@for stage in cts route eco; do \
	    test -f $(BUILD)/$$stage/$$stage.log && grep -E "^stage $$stage scene .* setup_wns" $(BUILD)/$$stage/$$stage.log; \
	done; true

# Versions of the tools
versions:
	@$(SYNTH_VERSION) | head -1
	@$(LAYOUT_VERSION) | head -1
	@$(EQUIV_VERSION) | head -1
	@$(SIM_VERSION) | head -1

FORCE:

# Own checks of the block and the test command of CI
include checks.mk
