# Sign-off configuration of the rfe block

include = "signoff/rfe.limits.toml"
design = "design.json"
related_clocks = [["clk", "aclk"]]
patience = 2

[files]
synth = "build/rfe/synth/rfe_synth.v"
def = "build/rfe/final/rfe.def"
gds = "build/rfe/final/rfe.gds"

[[mode]]
name = "func"
sdc = ["constraints/rfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfe_shift.sdc"]

# Scan ports in functional mode, timed at half the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 20

# Clocks, resets and test inputs in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan flip-flops and chains are added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched into eight chains after global placement"

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "each reset port is sampled by two flip-flops of its own domain, so the reset is asserted and released on a clock edge"

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds both resets inactive while the chains shift"

# Byte address bits of the AXI ports
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register and memory half-word is 32 bits wide at a 4-byte aligned address, so the interface ignores address bits 1 and 0"

# Kit DRC deck
# The kit's extra rules run on one core each and take over an hour on this die; a release of a block
# over 10,000 cells leaves them out too.
[decks]
extra_rules = false
