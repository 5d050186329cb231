# Pixel-path stage bounds for synthesis and layout

# Capture registers of the pixel-path stages
# The stores are left out, because their paths are storage. Only paths that start at a register are
# bounded, so the input registers' paths from the ports are not.
set stage_inputs [get_pins {
    u_*_input.*/D
    u_*_correction.level*/D
    u_*_correction.gain\[*/D
    u_*_correction.gain_copy*/D
    u_*_correction.product_*/D
    u_*_correction.partial*/D
    u_*_correction.round_*/D
    u_*_correction.data_out*/D
    u_*_resampler.operand*/D
    u_*_resampler.tap\[*/D
    u_*_resampler.product*/D
    u_*_resampler.data_out*/D
    u_line_delay.bank_pixel*/D
    u_line_delay.difference*/D
    u_line_delay.offset*/D
    u_line_delay.sum\[*/D
    u_line_delay.carry*/D
    u_line_delay.data_out*/D
    u_*_stitcher.difference*/D
    u_*_stitcher.offset*/D
    u_*_stitcher.weight*/D
    u_*_stitcher.sum\[*/D
    u_*_stitcher.carry*/D
    u_*_stitcher.out_*/D
}]

# Bound every pixel-path stage to its planned 3.5 ns
# The stages must lie within 2 ns of each other, and synthesis would otherwise spend the slack of the
# 6.944 ns clock on area and stretch some stages to over 6 ns. Synthesis reads this file, and the layout
# flow adds it only while it places and repairs, so sign-off times these paths at the clock period.
set_max_delay 3.5 -from [all_registers] -to $stage_inputs
