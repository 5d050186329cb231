run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
layout-cts-1,2026-12-20,cts,-0.824,-9.864,-0.702,,,1722155,"first tree before repair: SRAM read data buffered 280 um away, SRAM input hold, aclk tree 0.66 ns early (see layout_clock_tree.rst)"
layout-cts-2,2026-12-20,cts,1.078,0.000,0.100,,,1724789,"SRAM read nets unbuffered, SRAM clocks 0.85 ns early as skew, aclk root buffers; after repair"
layout-groute-1,2026-12-20,global route,,,,9723,,,tie cells of the SRAM test pins outside the capture fences crowd the line-bank channels (see layout_channel_congestion.rst)
layout-groute-2,2026-12-20,global route,,,,972,,,tie cells moved into the capture fences
layout-groute-3,2026-12-20,global route,,,,4,,,layer adjustments 0.8/0.4/0.3/0.05/0.05 on Metal1 to Metal5
layout-route-1,2026-12-20,route,1.474,0.000,0.074,0,0,1732831,first GDS; layout sign-off fails scan_en port buffer and shift hold -0.014 ns (see layout_first_signoff.rst)
layout-route-2,2026-12-20,eco,0.737,0.000,0.081,4,0,1744733,"both modes repaired, scan_en buffered, ECO took one aclk root buffer out; layout sign-off 8 of 8 checks pass (setup +0.753, hold +0.083)"
