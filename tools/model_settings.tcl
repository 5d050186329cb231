# Timing model settings of the layout tool

# Time the inputs of a gate one at a time
# By default the tool speeds up the early edges of a gate whose inputs carry one signal, such as the
# enable and its inverse at a register's load mux, and the early slew at the gate's output then
# reaches the paths through its other inputs too. OpenSTA does neither, so the model would ask up to
# 10 ps more hold at the AXI data ports than the netlist needs.
set_joint_inputs 0
