# Layout tool settings of its own

# Stop the repairs that buffer nets against crosstalk
# No limit of the specification asks for them, and their buffers take room from the crowded
# line-bank channels.
set_signoff_parts -noise_cures 0

# Bound the skew of the clock trees and build the SRAM clock latency as skew
# Unbounded, the tree builder spends skew on timing, also at the port registers.
set clock_tree_options [list -max_skew $cts_max_skew -latency_as_skew]

# Keep the setup repair from rebuilding cones of logic
# Rebuilt cones read a register's output in more gates than synthesis gave it: in one layout the
# repair after the tree took u_front_resampler.column[0] from 17 to 25 loads, over the
# specification's 24 for a flip-flop.
set setup_repair_options [list -skip_remap]
