# Tool commands of the flow

# Synthesis: a Tcl script run with its settings in the environment
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# Place and route: one OpenROAD Tcl script a stage, with the tool's own settings sourced by each
LAYOUT_SETTINGS = tools/layout_settings.tcl
LAYOUT = LAYOUT_SETTINGS=$(LAYOUT_SETTINGS) laypnr -exit
LAYOUT_VERSION = laypnr -version

# Timing models: the layout tool's own settings for the sessions that write them
MODEL_SETTINGS = tools/model_settings.tcl

# Equivalence: a flat reference of the RTL, then a job file
EQUIV_REFERENCE = gatesyn ref --threads $(THREADS)
EQUIV_CHECK = eqcheck --config
EQUIV_VERSION = eqcheck --version

# Simulation
SIMULATE = poppy sim
SIM_VERSION = poppy --version

# Simulation of one bench run on one thread, for runs side by side
SIMULATE_RUN = poppy sim --threads 1 --build-threads 1

# Netlist simulation from a random start of every flip-flop, as a chip powers up
SIM_RANDOM_START = -initreg random:1

# Write the equivalence job for a reference, a netlist and the synthesis stages
# $(1) reference, $(2) netlist, $(3) stages folder, $(4) job file
define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['$(1)', '$(1).boxes']"; \
	  echo "  - ['$(2)', '$(1).boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: ['$(CELL_LIB_SLOW)', '$(SRAM_LIB_SLOW)']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'aclk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['$(3)']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(4)
endef
