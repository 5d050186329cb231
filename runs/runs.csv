run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-1,2026-12-20,synthesis,-1.508,-98.0,,,,1558536,"first synthesis, LAGS = 7, 33,256 cells; slack is the synthesis estimate (record: first synthesis and the choice of LAGS)"
synth-2,2026-12-20,synthesis,-1.297,,,,,1534379,"LAGS = 5, 31,669 cells, nearest the planned 32,000; LAGS set to 5"
synth-3,2026-12-20,synthesis,-1.625,,,,,1587967,"LAGS = 9, 35,503 cells"
place-1,2026-12-20,placement,0.300,0.000,-0.670,,,,"LAGS = 7, ideal clocks, slow corner; hold before the clock tree"
place-2,2026-12-20,placement,0.210,0.000,-0.660,,,1547501,"stage bounds in synthesis and operand registers a stage earlier; stage spread 4.07 to 1.99 ns"
place-3,2026-12-20,placement,0.450,0.000,-0.660,,,,"duplicated registers; worst flip-flop fanout 454 to 23 loads; stage spread 1.51 ns"
place-4,2026-12-20,placement,0.510,0.000,-0.650,,,,"stage spread 2.28 ns on a clean build, then 1.55 ns after the ready, tap and product-half changes"
layout-cts-1,2026-12-20,cts,-0.824,-9.864,-0.702,,,1722155,"first tree before repair: SRAM read data buffered 280 um away, SRAM input hold, aclk tree 0.66 ns early (record: clock tree)"
layout-cts-2,2026-12-20,cts,1.078,0.000,0.100,,,1724789,"SRAM read nets unbuffered, SRAM clocks 0.85 ns early as skew, aclk root buffers; after repair"
layout-groute-1,2026-12-20,global route,,,,9723,,,"tie cells of the SRAM test pins outside the capture fences crowd the line-bank channels (record: global route, the line-bank channels)"
layout-groute-2,2026-12-20,global route,,,,972,,,tie cells moved into the capture fences
layout-groute-3,2026-12-20,global route,,,,4,,,layer adjustments 0.8/0.4/0.3/0.05/0.05 on Metal1 to Metal5
layout-route-1,2026-12-20,route,1.474,0.000,0.074,0,0,1732831,first GDS; layout sign-off fails scan_en port buffer and shift hold -0.014 ns (record: first routed layouts)
layout-route-2,2026-12-20,eco,0.737,0.000,0.081,4,0,1744733,"both modes repaired, scan_en buffered, ECO took one aclk root buffer out; layout sign-off 8 of 8 checks pass (setup +0.753, hold +0.083)"
layout-groute-4,2026-12-20,global route,,,,21,,,"33,318-cell netlist, 21 tracks on 12 gcell edges: reset pins of the capture flip-flops fed through buffer trees from outside the fences; stage stopped before detailed routing"
layout-groute-5,2026-12-20,global route,,,,0,,,"constant pins of fenced flip-flops tied inside the fences (372 ties, 53 buffers removed)"
layout-route-3,2026-12-20,eco,0.926,0.000,0.083,0,0,1748411,"constant pins of capture flip-flops tied in the fences; ECO took one aclk root buffer out; layout sign-off 8 of 8 checks pass (setup +0.943, hold +0.081)"
layout-route-4,2026-12-20,eco,0.812,0.000,0.075,2,0,1759747,"RTL of b62809b (33,608 cells); ECO took one aclk root buffer out; layout sign-off 8 of 8 checks pass (setup +0.773, hold +0.071)"
signoff-1,2026-12-20,sign-off,,,,,,,"commit e960f84: structure (unread AXI address bits), gatesim and power on the final netlist (scan_out toggling); stopped in the extra DRC rules (record: first whole sign-off run)"
signoff-2,2026-12-20,sign-off,0.781,0.000,0.066,0,0,,"commit 603bad5: 24 passed; electrical failed on the scan_out port buffers (record: second whole sign-off run)"
signoff-3,2026-12-20,sign-off,1.054,0.000,0.088,0,0,3128080,"commit d9be6a1: SIGNOFF OPEN, 25 passed; open bench, coverage, mutants, gatesim; stage spread 1.961 ns, fanout 23 (record: third whole sign-off run)"
synth-4,2026-12-20,synthesis,-1.453,,,,,1578370,"frozen RTL of d2bf649 (silhouette pairs and three-line differences), 34,008 cells, 8,923 flip-flops; the outline is derived from this run (record: line-loop estimator)"
signoff-4,2026-12-20,sign-off,1.090,0.000,0.078,0,0,3134370,"commit 34797b9, frozen outline: SIGNOFF PASS, 29 passed; stage spread 1.717 ns, fanout 23 (record: fourth whole sign-off run)"
signoff-5,2026-12-20,sign-off,1.090,0.000,0.078,0,0,3134370,"commit 0e2f7d8, after the clock tree, routing and ECO stages were given one script to read a saved stage: the same final DEF to the bit, SIGNOFF PASS, 29 passed (record: fourth whole sign-off run)"
layout-trial-5,2026-12-21,eco,1.101,0.000,0.072,0,0,,"trial make final of commit 6767845 (pipeline balance in the correction unit and resampler, 34,453 cells): stage spread 2.024 ns routed, 1.512 ns placed (record: pixel-path stage spread)"
layout-trial-6,2026-12-21,eco,0.303,0.000,0.070,2,0,,"trial make final of commit 4db36f0, stage bounds during placement and setup repair (34,498 cells): stage spread 0.656 ns routed (record: pixel-path stage spread)"
signoff-6,2026-12-21,sign-off,0.242,0.000,0.079,0,0,3134367,"commit af5fd00 (sign-off part on 0cb9459, documents only), make signoff --record from an empty build folder: SIGNOFF PASS, 29 passed; stage spread 0.666 ns, fanout 23; line-loop seeds open, endlag 21 of 24 (record: release 1.0)"
signoff-7,2026-12-21,sign-off,0.242,0.000,0.079,0,0,3134367,"release 1.0, commit ed37bc7 (layout of af5fd00), make signoff --release from an empty build folder: the same final DEF to the bit, SIGNOFF PASS, 30 passed with record; line-loop seeds open, endlag 21 of 24 (record: release 1.0)"
layout-trial-7,2026-12-21,eco,0.490,0.000,0.085,0,0,,"trial make final of the first clock-gating RTL before commit 8391026 (with an SRAM read-enable change later dropped, unpacked stores): power check 27.6 mW, of which the SRAMs 2.55 mW, an error of the power analysis on the read enable (record: power recovery); electrical failed on two line-bank mask inputs, 0.639 ns against 0.595 ns"
layout-trial-8,2026-12-21,sign-off,0.619,0.000,0.084,0,0,,"trial make final of commit 8391026 with the slew margin of fc7fe7c, 36,421 cells: a sign-off run of every check passed but record, whose figures were release 1.0's; 32.3 mW on the workload, IR 0.055% with the TopMetal2 straps; mutants 29 of 30 and 17 of 20; own checks: fanout 41 on an overlap gradient copy and synthesized cells at 54.3% of the core failed (record: power recovery)"
layout-trial-9,2026-12-21,eco,0.622,0.000,0.082,0,0,,"trial make final of commit aac36f1 (gated blocks of seven stages in the stitcher, a gradient copy for each lag), 34,476 cells at 53.5% of the core: stage spread 0.445 ns; fanout 26 on a line-begin copy and a resampler column bit (record: power recovery)"
signoff-8,2026-12-21,sign-off,0.639,0.000,0.079,0,0,3134367,"commit d928377, make signoff --record from an empty build folder: SIGNOFF PASS, 29 passed; 31.0 mW on the workload (48.1 mW in release 1.0), IR 0.049% with the chip's TopMetal2 straps, 34,705 cells, stage spread 0.428 ns, fanout 24; line-loop seeds open, endlag 21 of 24 (record: power recovery)"
signoff-9,2026-12-21,sign-off,0.639,0.000,0.079,0,0,3134367,"release 1.1, commit e8e72bc, make signoff --release from an empty build folder: the same final DEF to the bit as signoff-8, SIGNOFF PASS, 30 passed with record and the power goal; 31.0 mW; line-loop seeds open, endlag 21 of 24 (record: release 1.1)"
ir-feed-1,2026-12-21,power and IR,,,,,,,"power and ir checks only, on the final layout of release 1.0 (commit af5fd00), fed at the crossings with the chip's TopMetal2 straps (10 um, 160 um pitch for each net, 396 points a net): 48.1 mW, drop 0.048% on VDD and VSS"
ir-feed-2,2026-12-21,power and IR,,,,,,,"as ir-feed-1, fed at the ends of the TopMetal1 stripes and ring sides only (88 points a net): drop 0.160% on VDD, 0.169% on VSS"
ir-feed-3,2026-12-21,power and IR,,,,,,,"as ir-feed-1, fed over every TopMetal1 stripe (no feed points, the setting of release 1.0): drop 0.048% on VDD, 0.047% on VSS"
ir-ends-1,2026-12-21,power and IR,,,,,,,"power and ir checks only, on the final layout of release 1.1 (signoff-9, commit e8e72bc), fed at the stripe ends only: 31.0 mW, drop 0.128% on VDD, 0.145% on VSS, at the west edge of the line-delay SRAMs"
gate-reset-1,2026-12-21,sign-off,0.494,0.000,0.076,0,,3134367,"commit 791bcce, the clock gates without their reset term, make signoff from an empty build folder, stopped in drc: gatesim 0 of 22 (front line 0 pixel 0 from random starts), electrical fails on A_DOUT[49] of the back correction SRAM at 66.69 fF (capture flip-flop 586 um away); bench 11 of 11; 31.32 mW (record: reset term of the clock gates)"
place-capture-1,2026-12-21,sign-off,0.444,0.000,0.099,0,,3134367,"commit 0a12807 with a placement step that puts each capture flip-flop under its SRAM pin (not committed), make signoff stopped after the power check: electrical passes, worst pin to flip-flop 45 um, but 31.30 mW over the power goal of 31.1; not taken (record: reset term of the clock gates)"
bench-time-before,2026-12-21,bench,,,,,,,"commit 791bcce, --only design,bench,coverage,mutants on 4 cores: the eleven runs took 65.8 s, 179.6 G instructions; 28 of 30 and 17 of 20 mutants (record: bench run time)"
bench-time-after,2026-12-21,bench,,,,,,,"as bench-time-before with the faster scene generator and AXI lock: 58.0 s, 166.5 G instructions, the same logs, coverage and mutant verdicts (record: bench run time)"
drc-extra-1,2026-12-21,sign-off DRC,,,,,0,,"signoff/rfe_extra.toml --only drc on the GDS of release 1.1, whose shapes release 1.2 rebuilt: 862 rules with the kit's extra set, no marker, 5,378 s (record: extra DRC rules of the kit)"
signoff-10,2026-12-21,sign-off,0.639,0.000,0.079,0,0,3134367,"release 1.2 candidate, commit 7f3cbfe, make signoff --record from an empty build folder: the same final DEF to the bit as release 1.1, SIGNOFF PASS, 29 passed; 31.0 mW; bench 66 s; activity check of the RTL and the final netlist passes; line-loop seeds open, endlag 21 of 24 (record: release 1.2)"
signoff-11,2026-12-21,sign-off,0.639,0.000,0.079,0,0,3134367,"release 1.2, commit 680e245, make signoff --release from an empty build folder: the same final DEF to the bit as signoff-10 and release 1.1, SIGNOFF PASS, 30 passed with record and the power goal; 31.0 mW; bench 61 s; activity check passes; line-loop seeds open, endlag 21 of 24 (record: release 1.2)"
signoff-12,2026-12-21,sign-off,0.639,0.000,0.079,0,0,3134367,"repeat of the release run on commit 680e245 from a clean clone and an empty build folder on another machine of 15 cores: the same final DEF to the bit as release 1.1, SIGNOFF PASS, 29 passed (lock not applicable outside the project's folder); 31.0 mW; bench 43 s; line-loop seeds open, endlag 21 of 24 (record: release 1.2)"
drc-extra-2,2026-12-21,sign-off DRC,,,,,0,,"signoff/rfe_extra.toml --only drc on the GDS of signoff-12: 862 rules with the kit's extra set, no marker, 1,835 s (record: extra DRC rules of the kit)"
bench-time-repeat-1,2026-12-21,bench,,,,,,,"--only lock,design,bench on commit 680e245 beside drc-extra-2 on the machine of signoff-12: 11 of 11 runs pass, 29.7 s of Verilator CPU time together (record: release 1.2)"
bench-time-repeat-2,2026-12-21,bench,,,,,,,"as bench-time-repeat-1, run again: 36.9 s (record: release 1.2)"
timing-144-1,2026-12-21,sign-off timing,-0.750,-45.08,0.079,,,,"--only timing on the final DEF of release 1.2 (signoff-12) with the 144 MHz constraints (commit 1354590): 128 of 19,132 endpoints miss, all in the estimators: overlap sums -0.750 and -0.665, peak servo remainder -0.642 and best -0.562, silhouette sums -0.391; ports and SRAM reads met (record: 144 MHz speed grade)"
layout-trial-10,2026-12-21,sign-off timing,0.029,0.000,0.078,0,,,"make final on commit e4ce0c4 (split correlator sums, two-cycle adder steps), --only slack,clocks,electrical: all pass at 144 MHz; worst setup at the back pixel inputs, the estimators +0.69 ns at worst (record: 144 MHz speed grade)"
signoff-13,2026-12-21,sign-off,0.029,0.000,0.078,0,0,3134367,"make signoff on the layout of layout-trial-10: every check passes but record, whose figures are still release 1.2's (period, power, setup); 37.15 mW against the goal of 38.0; 34,506 synthesized cells; bench 44 s; line-loop seeds open, endlag 21 of 24 (record: 144 MHz speed grade)"
timing-120-1,2026-12-21,sign-off timing,1.418,0.000,0.078,,,,"--only slack,power on the layout of layout-trial-10 with the 120 MHz constraints in a scratch copy: setup +1.418 ns, 30.96 mW at 120 MHz (record: 144 MHz speed grade)"
flow-trial-1,2026-12-21,sign-off timing,0.050,0.000,0.077,,,,"make final on commit 1354590 (release 1.2 RTL, 144 MHz constraints) with the flow of release 1.2, --only slack,clocks,electrical and --only power: 37.40 mW; pixel outputs +0.89 ns routed; farthest capture flip-flop 245 um, worst SRAM output load 27.3 fF; the layout tool flags all 372 SRAM read data nets over 6.4e-14 pF (record: 144 MHz speed grade)"
flow-trial-2,2026-12-21,sign-off timing,,,,,,,"as flow-trial-1 with the output registers asked 0.2 ns early by pin latency before the tree: the tree builder reached -0.235 to -0.199 ns but built the whole clk tree with larger buffers, clock buffers 6.62 to 7.73 mW, 38.24 mW in all; not taken (record: 144 MHz speed grade)"
flow-trial-3,2026-12-21,sign-off timing,0.060,0.000,0.087,,,,"as flow-trial-1 with the output registers moved after the tree, the SRAM view copy and the capture flip-flops pulled to 100 um after global placement: 37.32 mW; farthest capture flip-flop 134 um, worst load 19.5 fF (record: 144 MHz speed grade)"
layout-trial-11,2026-12-21,sign-off timing,0.210,0.000,0.083,,,,"make final on commit e4ce0c4 with the flow of flow-trial-3: timing passes but 38.74 mW, over the goal; the tree builder made 1,951 clock buffers instead of about 1,800 (clock 8.32 mW against 6.94) (record: 144 MHz speed grade)"
layout-trial-11a,2026-12-21,global route,,,,34,,,"as layout-trial-11 with the kit's SRAM views in every stage: 1,766 clock buffers, but global route overflowed on 34 gcell edges; stopped (record: 144 MHz speed grade)"
layout-trial-11b,2026-12-21,sign-off power,,,,0,,,"as layout-trial-11 without the capture flip-flop move: 1,821 clock buffers, 37.44 mW (record: 144 MHz speed grade)"
layout-trial-12,2026-12-21,sign-off timing,0.206,0.000,0.088,0,,,"make final on commit e4ce0c4 with the flow of commit f7de6c5 (capture flip-flops moved after the tree): 1,821 clock buffers, 37.35 mW; farthest capture flip-flop 115 um, worst SRAM output load 15.2 fF; output registers -0.244 to -0.208 ns from the mean (record: 144 MHz speed grade)"
timing-120-2,2026-12-21,sign-off timing,1.596,0.000,0.088,,,,"--only slack,power on the final DEF of signoff-14 (release 2.0 layout) with the 120 MHz constraints in a scratch copy: setup +1.596 ns, 31.12 mW at 120 MHz (record: 144 MHz speed grade)"
signoff-14,2026-12-21,sign-off,0.206,0.000,0.088,0,0,3134367,"SIGNOFF_ARGS=--record make signoff on commit f7de6c5 from an empty build folder: the same final DEF to the bit as layout-trial-12, SIGNOFF PASS, 29 passed (record not applicable); 144 MHz; 37.35 mW against the goal of 38.0; 34,506 synthesized cells; bench 42 s; mutants 28 of 30 and 16 of 20; stage spread 0.466 ns; fanout 24; IR 0.040%; line-loop seeds open, endlag 21 of 24 (record: 144 MHz speed grade)"
activity-mutants-2,2026-12-21,activity check,,,,,,,"make activity-mutants on the mutated netlist of signoff-14 with its six survivors 10, 11, 91, 96, 104 and 110: 5 of 6 fail the activity check, 110 passes (record: 144 MHz speed grade)"
views-1,2026-12-21,hand-off views,,,,,,,"make views and make views-check on the layout of signoff-14 (same final DEF): View check passed, models within 7.1 ps of the netlist (record: 144 MHz speed grade)"
mutant-91-rtl,2026-12-21,correlator carry check,,,,,,,"make correlator-carry on a copy of the RTL with survivor 91 of signoff-14 made by hand (the front overlap sum gate enable with add_enable[0] inverted): fails, 103 mismatches, the 20 printed all in C[-2] (record: 144 MHz speed grade)"
drc-extra-3,2026-12-21,sign-off DRC,,,,,0,,"signoff/rfe_extra.toml --only drc on the GDS of layout-trial-12 (same DEF as signoff-14 and signoff-15, same shapes as signoff-15's GDS by KLayout's comparison): 862 rules with the kit's extra set, no marker, 2,073 s (record: extra DRC rules of the kit)"
signoff-15,2026-12-21,sign-off,0.206,0.000,0.088,0,0,3134367,"release 2.0, commit 065d638, SIGNOFF_ARGS=--release make signoff from an empty build folder: the same final DEF to the bit as signoff-14, SIGNOFF PASS, 30 passed with record 18 of 18 and the power goal; 144 MHz; 37.35 mW; bench 47 s; mutants 28 of 30 and 16 of 20; line-loop seeds open, endlag 21 of 24 (record: 144 MHz speed grade)"
spare-trial-1,2026-12-21,sign-off layout,0.163,0.000,0.069,,0,,"signoff/rfe_spare_trial.toml --only frozen,slack,clocks,electrical,routing on make spare-trial (load flag from spare cluster spare_open39, metal only on the ECO database of the spare-field layout): 5 passed; 0 cells added, removed, resized or moved, 11 nets rerouted; flag paths setup +5.226 ns, hold +0.169 ns (record: trial change in spare cells)"
spare-trial-2,2026-12-21,sign-off DRC,,,,,0,,"signoff/rfe_spare_trial.toml --only drc,lvs on the GDS of spare-trial-1, before the configuration left out the extra rules: LVS 10 of 10, 862 rules, no marker, 1,711 s (record: trial change in spare cells)"
spare-trial-3,2026-12-21,sign-off frozen,,,,,,,"signoff/rfe_spare_trial.toml -D trial=build/rfe-spare-trial-moved --only frozen on make spare-trial-moved (spare_open39_nand2_1 one site east): fails base_layers and placement, as it should (record: trial change in spare cells)"
spare-trial-4,2026-12-21,sign-off layout,0.163,0.000,0.069,,,,"signoff/rfe_spare_trial.toml -D trial=build/rfe/final --only frozen,slack,clocks,electrical on the start layout of spare-trial-1: slack, clocks and electrical pass with the figures of spare-trial-1 within 0.1 ps; frozen cannot run on the start itself (record: trial change in spare cells)"
load-flag-1,2026-12-21,load flag check,,,,,,,"make spare-trial-sim-rtl and make spare-trial-sim: the patched RTL and the netlist of spare-trial-1 pass, 76 lines, flag high in 72; make spare-trial-sim-fault fails on the start netlist, as it should (record: trial change in spare cells)"
mutant-91-bench,2026-12-21,bench,,,,,,,"axi_reset with seed 6 and the striped scene on the mutated netlist of signoff-15, built with Verilator as the sign-off builds it: passes without a mutant; fails with 91 (FRONT_ESTIMATE 0x80000fe0 against 0x80000fda, the other ten runs pass with 91), 7, 23, 93, 4 and 16; 10, 11, 96, 104 and 110 pass; without a mutant and with 91 also under the simulator, with the same result (verification: Results)"
bench-stripe-1,2026-12-21,bench,,,,,,,"--only lock,design,bench with the striped scene of axi_reset: 11 of 11 runs pass, line_cycles 2,400, latency_cycles 18, update_cycles 211, 30.8 s (verification: Results)"
bench-stripe-time,2026-12-21,bench,,,,,,,"--only lock,design,bench three times each, before and after the striped scene in turn: 35.8, 46.0 and 43.4 s before, 36.4, 40.4 and 39.7 s after; 178.068 G and 178.071 G instructions over the eleven runs, the same logs but axi_reset's estimates (verification: Results)"
line-loop-stripe,2026-12-21,line-loop seeds,,,,,,,"make line-loop-seeds with the striped scene of axi_reset: endlag 21 of 24 (seeds 112, 117 and 121 end at 178), converge, silhouette and residual 24 of 24, as before (verification: Results)"
input-base-1,2026-12-21,cts,0.177,0.000,0.100,,,,"make cts THREADS=4 on the release 2.0 sources from a copy of its build: the release's clock tree stage to the figure, 1,821 and 105 clock buffers, inputs +0.177 ns setup and +0.105 ns hold (record: pixel input registers)"
input-trial-1,2026-12-21,cts,0.059,0.000,0.100,,,,"input flip-flops in bands 250 um from their pins behind the port buffers (sg13g2_buf_1): inputs +0.248 / +0.100 ns, the hold repair chained a second buffer on 23 inputs; 1,850 and 102 clock buffers (record: pixel input registers)"
input-trial-2,2026-12-21,cts,,,,,,,"as input-trial-1 at 350 um: inputs +0.144 / +0.101 ns, buffers resized and chained by the hold repair; 1,761 and 108 clock buffers (record: pixel input registers)"
input-trial-3,2026-12-21,sign-off timing,0.2063,0.000,0.0868,1,,,"as input-trial-1 at 300 um, make final and slack-input-1 (--only slack): inputs +0.2662 / +0.1149 ns, 27 single buffers after the tree but 23 chains after routing; 1,779 and 86 clock buffers (record: pixel input registers)"
input-trial-4,2026-12-21,sign-off timing,0.3319,0.000,0.0549,1,,,"buffer sg13g2_buf_1 inserted at each pin in the floorplan and marked untouchable, flip-flops 300 um away, slack-input-2: inputs +0.4625 / +0.0549 ns (flow after the ECO +0.454 / +0.102), one cell each, farthest 323 um; 1,839 and 83 clock buffers (record: pixel input registers)"
input-trial-5,2026-12-21,cts,0.210,0.000,0.100,,,,"as input-trial-4 at 390 um: inputs +0.210 / +0.128 ns, registers 0.031 to 0.012 ns before the mean at the fast corner; 1,923 and 98 clock buffers (record: pixel input registers)"
input-trial-6,2026-12-21,cts,0.218,0.000,0.093,,,,"as input-trial-4 at 330 um: inputs +0.316 / +0.093 ns; 1,788 and 106 clock buffers (record: pixel input registers)"
input-trial-7,2026-12-21,cts,0.192,0.000,0.100,,,,"as input-trial-4 at 360 um: inputs +0.192 / +0.137 ns, registers 0.047 to 0.031 ns before the mean at the fast corner; 1,790 and 89 clock buffers (record: pixel input registers)"
input-trial-8,2026-12-21,sign-off timing,0.1163,0.000,0.0758,1,,,"as input-trial-4 at 640 um, slack-input-3: inputs +0.1163 / +0.0847 ns, 0.55 ns edge at the flip-flop; inputs -0.053 ns at the clock tree stage; dropped (record: pixel input registers)"
input-trial-9,2026-12-21,sign-off timing,0.2958,0.000,0.0916,3,,,"as input-trial-4 with sg13g2_dlygate4sd1_1 at 300 um, slack-input-4: inputs +0.3216 / +0.0971 ns; 1,892 and 93 clock buffers (record: pixel input registers)"
input-trial-10,2026-12-21,sign-off timing,0.3208,0.000,0.0904,1,,,"kept: sg13g2_dlygate4sd2_1 at each pin, flip-flops 150 um away (143 to 180 um), slack-input-5: inputs +0.3256 / +0.1044 ns, setup + 2.5 x hold 0.5866 ns against the release's 0.5165; one cell on every input path; 1,826 and 89 clock buffers; power not measured (record: pixel input registers)"
mutants-stripe-1,2026-12-21,sign-off mutants,,,,,,,"signoff run signoff/rfe.toml --only mutants on commit 7805ef5's testbench with the striped axi_reset scene: 28 of 30 and 17 of 20 caught, mutant 91 caught; survivors 10, 11, 96, 104 and 110 (verification: results)"
layout-trial-13a,2026-12-21,global route,,,,27,,,"spare field first inserted, a cluster at the west mouth of the upper line-bank channel: 27 gcell edges over the reserve, flow stopped (record: spare cell field)"
layout-trial-13,2026-12-21,sign-off layout,0.163,0.000,0.069,5,0,,"spare field clear of the channel mouths, 53 + 6 clusters, spare gates balanced by the tree builder as sinks: 1,770 + 125 clock buffers, 38.42 mW (clock tree and gates 8.08 mW), over the goal; partial sign-off so-t1 (record: spare cell field)"
layout-trial-14,2026-12-21,sign-off layout,0.011,0.000,0.079,,0,,"spare gates joined after the tree to the nearest leaf: two on the back correction SRAM's clock leaf, setup at its capture flip-flops +0.011 ns; 1,792 + 95 clock buffers, 37.95 mW, clock tree and gates 7.66 mW; so-t2 (record: spare cell field)"
layout-trial-15,2026-12-21,sign-off layout,0.006,0.000,0.079,,0,,"spare gates joined to the nearest tree net without a macro load, a leaf unless a higher net is 50 um nearer: 38.23 mW, clock tree and gates 7.67 mW, worst setup at the back pixel inputs; so-t3 (record: spare cell field)"
layout-trial-16,2026-12-21,sign-off layout,0.246,0.000,0.087,1,0,,"trial-15 with the pixel input registers held 150 um from their pins: 1,764 + 99 clock buffers, 37.64 mW, clock tree and gates 7.21 mW, inputs +0.309/+0.107 ns; so-t4, and so-t5 (19 checks pass, constrained fails: 71 scan inputs behind the spare flip-flops untimed, the tied gate enable making the gated clock constant) (record: spare cell field)"
spare-trial-5,2026-12-21,sign-off layout,0.246,0.000,0.087,,0,,"make spare-trial on layout-trial-16 and signoff/rfe_spare_trial.toml --only frozen,slack,clocks,electrical,routing: 5 passed, slack unchanged (record: trial change in spare cells)"
layout-trial-17,2026-12-21,sign-off layout,-2.406,-4.813,0.078,1,0,,"spare gate enable from the cluster's first flip-flop: constrained passes, but spare_open47's gate joined the root's first inverter output, its flip-flops clocked on the falling edge 1.3 ns early: shift setup from scan_en -2.406 ns, shift port skew 1.294 ns over 1.2; 37.59 mW; so-t6 (record: spare cell field)"
layout-trial-18,2026-12-21,sign-off layout,0.289,0.000,0.086,1,0,,"spare gates joined to leaves of their clock's own sense only: 1,784 + 99 clock buffers, 37.61 mW, clock tree and gates 7.36 mW, inputs +0.289/+0.116 ns, clock slew 136 ps; slack, clocks, electrical, power and constrained pass (so-t7) (record: spare cell field)"
layout-trial-19,2026-12-21,sign-off layout,0.284,0.000,0.082,1,0,,"trial-18 with the setup repair kept from rebuilding cones of logic: no rebuilt cell (4,204 in trial-18), 24 loads on a flip-flop at most (25 in trial-18), 1,784 + 99 clock buffers, 37.33 mW, clock tree and gates 7.38 mW, other cells 3.72 mW, inputs +0.290/+0.105 ns; so-t8 (record: spare cell field)"
spare-trial-6,2026-12-21,sign-off layout,0.284,0.000,0.082,,0,,"make spare-trial on layout-trial-19 (the release layout, same final DEF as signoff-16) and signoff/rfe_spare_trial.toml --only frozen,slack,clocks,electrical,routing: 5 passed, frozen 7 of 7 with 0 cells added, removed, resized or moved, 11 nets rerouted, block slack unchanged; flag paths +5.517 ns setup, +0.173 ns hold (record: trial change in spare cells)"
spare-trial-7,2026-12-21,sign-off DRC,,,,,0,,"signoff/rfe_spare_trial.toml --only drc,lvs on the GDS of spare-trial-6: LVS 10 of 10, DRC 3 of 3 without the extra rules (record: trial change in spare cells)"
load-flag-2,2026-12-21,load flag check,,,,,,,"make spare-trial-sim-rtl, spare-trial-sim and spare-trial-sim-fault on spare-trial-6: the patched RTL and the trial netlist pass, the start netlist fails, as it should (record: trial change in spare cells)"
views-2,2026-12-21,hand-off views,,,,,,,"make views and make views-check on layout-trial-19 (same final DEF as signoff-16): View check passed; spare-field report among the views (record: spare cell field)"
signoff-16,2026-12-21,sign-off,0.284,0.000,0.082,1,0,3134367,"release 2.1 record run, commit c9ca177, SIGNOFF_ARGS=--record make signoff from an empty build folder: SIGNOFF PASS, 29 passed, record not applicable; the final DEF of layout-trial-19 to the bit; 144 MHz; 37.33 mW; bench 23 s; mutants 28 of 30 and 17 of 20; own checks 9 passed, line-loop seeds open (record: spare cell field)"
drc-extra-4,2026-12-21,sign-off DRC,,,,,0,,"signoff/rfe_extra.toml --only drc on the GDS of layout-trial-19 (same DEF as signoff-16 and signoff-17, same cells and shapes as signoff-16's GDS by KLayout's comparison): 862 rules with the kit's extra set, no marker, 1,536 s (record: release 2.1)"
signoff-17,2026-12-21,sign-off,0.284,0.000,0.082,1,0,3134367,"release 2.1, commit b0b80b0, SIGNOFF_ARGS=--release make signoff from an empty build folder: the same final DEF to the bit as signoff-16, SIGNOFF PASS, 30 passed with record 18 of 18 and goals 7 of 7; 144 MHz; 37.33 mW; bench 30 s; mutants 28 of 30 and 17 of 20; own checks 9 passed, line-loop seeds open (record: release 2.1)"
activity-spare-fault,2026-12-21,activity check,,,,,,,"activity check on signoff-16's final netlist with spare_open00's gate enable forced high once the checks start, by a module given to the simulator beside the bench (not committed): fails, spare_open00_slgcp_0 opened in every span where it must stay closed (verification: activity check)"
start-early-1,2026-12-21,change in spares,0.269,0.000,0.080,,0,,"eco/start_early.tcl on the release 2.1 ECO database: 21 spare cells, 41 nets routed again, no router violation, block slack unchanged at the script's extraction; the line start taken from a buffer with 9 loads, 2 fanout misses against the kit's 8 (record: early-start change in spare cells)"
start-early-2,2026-12-21,change in spares,0.269,0.000,0.080,,0,,"the line start from the inverter before that buffer, no fanout miss; equiv and rtl fail: s_axi_rdata[0] and [1] differ where the copies of the register index differ, status[3] and the five used flip-flops unpaired (record: early-start change in spare cells)"
start-early-3,2026-12-21,change in spares,0.269,0.000,0.080,,0,,"version term moved into the local registers' read value (a tie-low on the ID input of bit 0, a spare mux2 on bit 1), flip-flops renamed with their register before the spare name: frozen passes, equiv leaves status[3] unpaired (record: early-start change in spare cells)"
start-early-4,2026-12-21,change in spares,0.269,0.000,0.080,,0,,"idle taken from the inverter on its register, which synthesis keeps inverted, flip-flops named as synthesis names their registers: frozen, equiv and rtl pass; the frozen figures count 5 cells removed and 5 added against goals of 0 (record: early-start change in spare cells)"
start-early-5,2026-12-21,change in spares,0.269,0.000,0.080,,0,,"spare names kept: 17 spare cells, 33 nets routed again, no router violation, 0 cells changed; frozen, equiv and rtl pass with no cell added or removed; final DEF 52c27c72..., the same on a second run (record: early-start change in spare cells)"
bench-start-early-1,2026-12-21,bench,,,,,,,"the release 2.2 bench (eco/start_early.patch) with signoff --only design,bench: 11 of 11 runs pass on the patched RTL (28.5 s alone); on release 2.1's RTL ordering and axi_reset fail at the ID read, extremes and core_reset at STATUS[3] (verification plan: early-start change)"
mutants-start-early-1,2026-12-21,mutants,,,,,,,"signoff --only mutants on the patched RTL and bench: 27 of 30 and 17 of 20 (3 proved equivalent); survivors 10, 11, 12, 96, 104, 110, of which 11 (start_early_toggle never reset) is new (verification plan: early-start change)"
drc-extra-5,2026-12-22,sign-off DRC,,,,,0,,"signoff/rfe_extra.toml --only drc on a build folder holding the DEF and GDS of start-early-5: 862 rules with the kit's extra set, no marker, 1,261 s (record: early-start change in spare cells)"
change-signoff-1,2026-12-22,sign-off,0.284,0.000,0.082,,0,3134367,"signoff run signoff/rfe_start_early.toml on start-early-5 in a working build: 30 passed, record missing; frozen 5 of 5, goals 11 of 11 with 0 cells added, removed, resized or moved, 37 nets rerouted; 37.37 mW, clock tree and gates 7.48 mW; bench 36 s under load; mutants 27 of 30 and 17 of 20 (record: early-start change in spare cells)"
activity-mutants-3,2026-12-22,activity check,,,,,,,"make activity-mutants on the mutated netlist of change-signoff-1, mutants 10 11 12 96 104 110: fails on 10, 12, 96 and 104, passes on 11 and 110 (record: early-start change in spare cells)"
views-3,2026-12-22,hand-off views,,,,,,,"make views-start-early and make views-check-start-early on start-early-5: View check passed; the LEF equals release 2.1's byte for byte (record: early-start change in spare cells)"
start-early-faults-1,2026-12-22,own checks,,,,,,,"make base-check-fault, spare-report-start-early-fault and activity-start-early-fault on start-early-5: the base check fails on a DEF copy with spare_open00_nand2_0 moved by one site, the spare field report fails 3 times on spare_open22_mux2_0 left out of the used list, the activity check fails on spare_open23_slgcp_0 left out of the opened gates (verification plan: early-start change)"
signoff-18,2026-12-22,sign-off,0.284,0.000,0.082,1,0,3134367,"SIGNOFF_ARGS=--record make signoff on commit bf23025 from an empty build folder: SIGNOFF PASS rfe (29 passed, the final DEF of release 2.1 to the bit) and SIGNOFF PASS rfe_start_early (30 passed, the final DEF of start-early-5); own checks 16 passed, line-loop seeds open; superseded by signoff-19 after the ECO scripts' shared steps moved into eco/metal_only.tcl (record: release 2.2)"
ci-start-early-1,2026-12-22,CI,,,,,,,".ci/run with an empty HOME on a clean clone of commit 4c29b7c: 17 passed, among them the bench on the early-start change's copy, in 9 min 44 s (record: release 2.2)"
signoff-19,2026-12-22,sign-off,0.284,0.000,0.082,1,0,3134367,"release 2.2 record run, commit 4c29b7c, SIGNOFF_ARGS=--record make signoff from an empty build folder: SIGNOFF PASS rfe (29 passed, release 2.1's final DEF to the bit) and SIGNOFF PASS rfe_start_early (30 passed, the final DEF of start-early-5); 37.37 mW; bench 30 s; mutants 27 of 30 and 17 of 20; own checks 16 passed, line-loop seeds open (record: release 2.2)"
signoff-20,2026-12-22,sign-off,0.284,0.000,0.082,1,0,3134367,"release 2.2, commit 3288a5d, SIGNOFF_ARGS=--release make signoff from an empty build folder: SIGNOFF PASS rfe (30 passed, record 18 of 18, goals 7 of 7) and SIGNOFF PASS rfe_start_early (31 passed, record 18 of 18, goals 11 of 11); both final DEFs as in signoff-19 to the bit; 37.37 mW; bench 39 s beside other runs; own checks 16 passed, line-loop seeds open (record: release 2.2)"
drc-extra-6,2026-12-22,sign-off DRC,,,,,0,,"signoff/rfe_start_early_extra.toml --only drc on the change's GDS of start-early-5: 862 rules with the kit's extra set, no marker, 1,619 s (record: release 2.2)"
ci-start-early-2,2026-12-22,CI,,,,,,,".ci/run with an empty HOME on a clean clone of commit 3288a5d: 17 passed in 10 min 7 s (record: release 2.2)"
layout-base,2026-12-22,global route,,,,40,,,"release 2.2's flow on the release 3.0 RTL (commit 0b62c15), 1,737 + 83 clock buffers: spare gates joined to leaves up to 623 um away, 7 on clknet_leaf_6_clk (0.18 ns of slew at the slow corner), inputs +0.229/+0.112 ns at the tree stage; 40 gcell edges over the reserve at the upper channel's west mouth, flow stopped (record: spare clocks and input hold)"
layout-trial-20,2026-12-22,clock tree,0.217,0.000,0.100,,,,"each spare gate on a branch of its own from the nearest tree net whose assumed arrival fits: 8,135 um of new wire, up to 434 um in 3 hops, spare flip-flops -0.232 to +0.352 ns from the mean; input registers aimed 0.04 ns early at the fast corner, -0.031 to +0.001 ns (record: spare clocks and input hold)"
layout-trial-21,2026-12-22,sign-off layout,0.152,0.000,0.078,7,0,,"branch from the net with the least new wire, the last buffer a delay cell where that brings the spare flip-flops nearer the mean: 5,596 um, 66 cells, clock slew at typical 80.0 ps, clock tree and gates 6.85 mW + 0.25 mW in the branches, 37.27 mW; inputs +0.265/+0.098 ns (hold missed); spare field report failed on the delay cells until the clock trace passed them; so-t21 (record: spare clocks and input hold)"
layout-trial-22,2026-12-22,global route,,,,18,,,"spare branches before the port register leaves, three stages to a leaf: output leaf clknet_leaf_122_clk 0.22 ns after its target, 18 gcell edges over the reserve after repair, flow stopped (record: spare clocks and input hold)"
layout-trial-23,2026-12-22,global route,,,,27,,,"port register leaves first, spare branches kept off the nets that feed them: 27 gcell edges over the reserve at the channel mouth, flow stopped (record: spare clocks and input hold)"
layout-trial-24,2026-12-22,global route,,,,35,,,"trial-23 with leaves sharing lead buffers: inputs 0.034 to 0.057 ns early at the tree stage, 35 gcell edges over the reserve, flow stopped (record: spare clocks and input hold)"
layout-trial-24b,2026-12-22,sign-off layout,0.222,0.000,0.084,39,0,,"trial-24 routed with a limit of 40 edges over the reserve: detailed route and ECO without a violation, clock slew 79.6 ps, clock tree and gates 6.85 mW + 0.26 mW branches, 37.29 mW, inputs +0.222/+0.1225 ns; a clean 8-thread build gave the same final DEF; so-t24b (record: spare clocks and input hold)"
layout-trial-25,2026-12-22,sign-off layout,0.220,0.000,0.083,31,0,,"first lead cell chosen too, inputs aimed 0.04 ns early, limit 60 edges: inputs +0.229/+0.118 ns (hold missed), registers 0.019 to 0.045 ns early, 37.33 mW; so-t25 (record: spare clocks and input hold)"
layout-trial-26,2026-12-22,sign-off layout,0.154,0.000,0.083,8,0,,"leaves sized again after the spare branches, aim 0.03 ns, hops at 140 um: inputs +0.267/+0.100 ns (hold missed), branches on the input registers' nets had delayed them by 0.02 to 0.03 ns, 37.38 mW; so-t26 (record: spare clocks and input hold)"
layout-trial-27,2026-12-22,sign-off layout,0.204,0.000,0.081,35,0,,"spare branches kept off every net on the path to a port register leaf, first lead cell in the search: clock slew 78.6 ps, 37.39 mW, inputs +0.246/+0.121 ns; so-t27 (record: spare clocks and input hold)"
layout-trial-28,2026-12-22,detailed route,,,,28,0,,"trial-27 preferring a shared lead buffer within the tolerance: no input leaf took one; not signed off (record: spare clocks and input hold)"
layout-trial-29,2026-12-22,detailed route,,,,29,0,,"every port register leaf fitted twice, without shared leads: one front input leaf 0.026 ns late at the tree stage for want of room on the nets above; not signed off (record: spare clocks and input hold)"
layout-trial-30,2026-12-22,sign-off layout,0.212,0.000,0.079,39,0,,"every port register leaf fitted twice, the group's lead buffers among its sources: 71 branch cells, 5,721 um of new wire, longest hop 137 um, spare gate clock nets 12 um at most, clock slew 81.1 ps, clock tree and gates 6.84 mW + 0.26 mW branches + 0.20 mW port leaves, 37.36 mW; inputs +0.213/+0.130 ns (ECO stage +0.218/+0.138); spare field, fanout (24) and stage (0.678 ns) reports pass; so-t30 (record: spare clocks and input hold)"
layout-trial-31,2026-12-22,sign-off layout,0.215,0.000,0.083,4,0,,"trial-30 with a soft blockage 60 um deep at the west mouth of the upper line-bank channel: global route 9 edges over (4 after repair, trial-30 31 and 39); inputs +0.215/+0.148 ns, clock slew 79 ps, but clock tree and gates 7.23 mW (sign-off 7.70 mW), 37.65 mW, over the clock power target; not kept (record: spare clocks and input hold)"
layout-trial-31b,2026-12-22,sign-off layout,0.253,0.000,0.086,1,0,,"signal pins held at release 2.2's places at the floorplan: placement moved, 2,019 clk tree buffers, clock tree and gates 8.76 mW, 39.22 mW over the goal; input leaves with shared leads left one leaf 0.064 ns late; not kept (record: spare clocks and input hold)"
layout-trial-32,2026-12-22,sign-off layout,0.228,0.000,0.072,39,0,,"signal pins moved to release 2.2's places after global placement, spare gate takes the net nearest the arrival window: 1,729/83 tree buffers, clock tree and gates 6.72 mW (sign-off 7.31), slew 84.7 ps, 37.47 mW; inputs +0.228/+0.159 ns; fanout 21, spread 0.639 ns; the release flow (record: spare clocks and input hold)"
bench-short-reset-1,2026-12-22,sign-off bench,,,,,,,"core_reset run with the short-reset scene on release 2.2's RTL (patched copy of 3288a5d): fails in its first two pulses (SLVERR for a written word; STATUS 0x6 and irq after a reset alone); on release 3.0's RTL every run passes, 99.86% lines, 98.88% branches, mutants 27/30 and 17/20 (sb-mut-2) (record: release 3.0)"
pre-1,2026-12-22,sign-off,0.212,0.000,0.079,39,0,3134367,"SIGNOFF_ARGS-less make signoff in a scratch build of layout-trial-30: rfe 29 passed, record failed (excepted endpoints 12 against 10 recorded), trial 30 passed, record failed (no rows yet); own checks pass but the line-loop seeds; views-check then failed by 1.4 ps against its 1 ps tolerance and the clock report's fault no longer failed (record: release 3.0)"
signoff-21,2026-12-22,sign-off,0.228,0.000,0.072,39,0,3134367,"release 3.0 record run, commit a12194d, SIGNOFF_ARGS=--record make signoff from an empty build folder: SIGNOFF PASS rfe (29 passed), 37.47 mW, inputs +0.228/+0.159 ns, slew 84.7 ps, bench 28 s, final DEF 07401ecb...; trial change FAIL electrical (fanout 9 on the flag's reset net); own checks pass but the line-loop seeds; 36 min 47 s (record: release 3.0)"
trial-check-1,2026-12-22,sign-off,,,,,0,,"the trial with its reset taken from a net of the reset tree with room, on the layout of signoff-21: electrical, equiv, rtl, frozen, slack, routing and placement pass; load-flag bench passes (record: release 3.0)"
views-4,2026-12-22,hand-off views,,,,,,,"make views and make views-check on the build of signoff-21: View check passed (constraints within 0.3 ps, models within 8.2 ps); LEF equals release 2.2's but for the antenna figures of 162 pins (record: release 3.0)"
drc-extra-7,2026-12-22,sign-off DRC,,,,,0,,"signoff/rfe_extra.toml --only drc on the GDS of signoff-21: 862 rules with the kit's extra set, no marker, 1,502 s (record: release 3.0)"
timing-120-3,2026-12-22,sign-off timing,1.617,0.000,0.072,,,,"--only slack,power on the final DEF of signoff-21 with the 120 MHz constraints in a scratch copy: setup +1.617 ns, 31.22 mW at 120 MHz (record: release 3.0)"
ci-rel30-1,2026-12-22,CI,,,,,,,".ci/run with an empty HOME on a clean clone of commit 3c63e7f: 15 passed in 11 min 22 s (record: release 3.0)"
signoff-22,2026-12-22,sign-off,0.228,0.000,0.072,39,0,3134367,"release 3.0, commit 641247a, SIGNOFF_ARGS=--release make signoff from an empty build folder: SIGNOFF PASS rfe (30 passed, record 18 of 18, goals 7 of 7) and SIGNOFF PASS rfe_spare_trial (31 passed, record 18 of 18, goals 7 of 7); own checks pass but the line-loop seeds; log lost with its machine, time not written down (record: release 3.0)"
ci-rel30-2,2026-12-22,CI,,,,,,,".ci/run with an empty HOME on a clean clone of commit 641247a: 15 passed in 10 min 39 s (record: release 3.0)"
signoff-23,2026-12-22,sign-off,0.228,0.000,0.072,39,0,3134367,"release 3.0 again on a new machine, commit 641247a, SIGNOFF_ARGS=--release make signoff from an empty build folder: SIGNOFF PASS rfe (30 passed, record 18 of 18, goals 7 of 7) and SIGNOFF PASS rfe_spare_trial (31 passed, record 18 of 18, goals 7 of 7); final DEF 07401ecb... as signoff-21; 37.47 mW; bench 31.7 s; own checks 15 passed, 1 open (line-loop seeds); 34 min 58 s (record: release 3.0)"
views-5,2026-12-23,hand-off views,,,,,,,"make final from an empty build folder (8 threads, 4 min 21 s; final DEF 07401ecb... as signoff-21) and make views, views-check and views-check-fault on commit ba8676b with the clock report failing below 100 ps: aclk may reach its pin 474/402 ps after/before clk at the slow corner and 174/140 ps at the fast one, all at least 100 ps (the old report gave 2,263 and 898 ps after, from the reset view synchronizer's removal checks); View check passed (constraints within 0.3 ps, models within 8.2 ps); both clock faults (a window moved to 50 ps) and the other faults failed (record: hand-off views)"
line-loop-seeds-1,2026-12-23,line-loop seeds,,,,,,,"make line-loop-seeds on ba8676b with the misses read from the row line-loop-seeds of signoff/pending: endlag 21 of 24, exactly the listed seeds 112, 117 and 121 at 178 against 176, converge, silhouette and residual 24 of 24, LINE LOOP SEEDS OPEN; 96 runs in 63 s (record: line-loop estimator attempts)"
line-loop-seeds-2,2026-12-23,line-loop seeds,,,,,,,"make line-loop-seeds-unlisted-fault: seeds 105, 112, 117 and 121 with converge on seed 105 alone 4/64 line off (+lag_error=4); the three listed endlag misses as listed, converge 105 at 124 against 120, LINE LOOP SEEDS FAIL on that one miss and not open (record: line-loop estimator attempts)"
line-loop-seeds-3,2026-12-23,line-loop probe,,,,,,,"scratch model probe with the bench's scene generator, not part of the repository: endlag's final line delay equals the bench's on seeds 101 to 124; line delay held at lags 2.0, 2.25, 2.5 and 2.75, 264 windows each: fit at the correct delay 0.00/0.14, -0.18/1.17, -0.06/1.63 and +0.13/1.11 LSB (mean/sd); endlag with the quotient rounded misses seed 116 alone against 112, 117 and 121 truncated (record: line-loop estimator attempts)"
lags-commit-before,2026-12-23,bench,,,,,,,"lags_commit, converge and silhouette with the schedule check on the RTL of ba8676b: LAGS 9 fails all three (start 2130, overlaps done 2173 and 2216, silhouette done 2253 after the commit at 2250; first LINE_ESTIMATE 0x80000xxx against 0x80000040, then the window before's); LAGS 7 (silhouette done 2245) and 5 pass (record: estimate schedule at every LAGS)"
lags-commit-1,2026-12-23,bench,,,,,,,"make lags-commit on the mended RTL: lags_commit, converge and silhouette at LAGS 9, 7 and 5, 9 of 9 pass in 12 s; start/front/back/silhouette/commit 2114/2157/2200/2237/2250 at 9, 2122/2161/2200/2237/2250 at 7, 2130/2165/2200/2237/2250 at 5 (record: estimate schedule at every LAGS)"
lags-commit-fault-1,2026-12-23,bench,,,,,,,"make lags-commit-fault: the estimate start put back to 2130 in a copy (one line edited); lags_commit at LAGS 9 fails on LINE_ESTIMATE 0x80000xxx against 0x80000040 and on the schedule check (silhouette done 2253 after the commit at 2250), as it should (record: estimate schedule at every LAGS)"
equiv-lags-1,2026-12-23,synthesis,,,,,,,"make synth (4 threads) of the mended RTL at LAGS 5: netlist byte for byte that of release 3.0's RTL (sha256 2b56b321...); make equiv: EQUIVALENT, so no layout run (record: estimate schedule at every LAGS)"
line-bias-1,2026-12-23,line-loop probe,,,,,,,"make line-bias-probe on commit ba8676b with the probe added: 15 cases over seeds 201 to 206, 90 runs BENCH PASS, so the block's LINE_ESTIMATE equalled the model's in all 1,296 windows, none rejected; mean estimate at the correct delay in 1/64 line, 2.25 lines: +8.75 (product 3 to 15 lines, edges 1 pixel), +8.54 (12 to 60 lines), +3.60 and +1.00 (edges 24 pixels), +12.71 (all at 300), -14.73 (all at 1,500); 1.75 lines: -9.04, -8.73, -4.15, -1.04; 2.0 lines: 0 in every window; line servo on: settled +8.26, -7.95, +1.33 and 0 off the truth; 2 min 18 s (record: line-loop accuracy)"
bench-line-bias-1,2026-12-23,sign-off bench,,,,,,,"the eleven sign-off bench runs with the probe added, in the simulator: 11 BENCH PASS, logs equal to those of commit ba8676b but for file paths; Verilator lints the bench with the same warnings (record: line-loop accuracy)"
line-bias-fault-1,2026-12-23,line-loop probe,,,,,,,"make line-bias-probe-fault: with the model's THRESHOLD moved by 64 in a copy of the bench the probe fails, LINE_ESTIMATE 0x80000006 against 0x8000000c in window 2 (record: line-loop accuracy)"
line-bias-vl-1,2026-12-23,line-loop probe,,,,,,,"Verilator build of the bench with the probe added (24 min to build): short-225 seed 201 and servo-short-175 seed 203 print the estimates and delays of line-bias-1 in every window, BENCH PASS (record: line-loop accuracy)"
pre-2,2026-12-23,sign-off,0.228,0.000,0.072,39,0,3134367,"make signoff on commit 206e4b7 in a clean clone: SIGNOFF PASS rfe (29 passed; lock not applicable outside the work tree) and rfe_spare_trial (30 passed); final DEF 07401ecb... as signoff-21; own checks 15 passed, 1 open (the named line-loop misses) (record: release 3.0)"
signoff-24,2026-12-23,sign-off,0.228,0.000,0.072,39,0,3134367,"commit f52f4d5, SIGNOFF_ARGS=--release make signoff in a clean clone from an empty build folder: SIGNOFF PASS rfe (29 passed, record 18 of 18, goals 7 of 7; lock not applicable, no lock folder beside the clone) and rfe_spare_trial (30 passed); final DEF 07401ecb...; bench 45 s against the 40 s budget (a note); own checks 15 passed, 1 open; 38 min 45 s (record: release 3.0)"
bench-time-1,2026-12-23,sign-off bench,,,,,,,"signoff run --only bench on the build of signoff-24 (commit f52f4d5), machine idle: 15 of 15, runs 35.5 s (record: release 3.0)"
bench-time-2,2026-12-23,sign-off bench,,,,,,,"signoff run --only bench on the build of pre-2 (commit 206e4b7), machine idle: 15 of 15, runs 47.3 s (record: release 3.0)"
signoff-25,2026-12-23,sign-off,0.228,0.000,0.072,39,0,3134367,"commit f52f4d5, SIGNOFF_ARGS=--release make signoff in the work tree from an empty build folder: SIGNOFF PASS rfe (30 passed with the lock, record 18 of 18, goals 7 of 7) and rfe_spare_trial (31 passed, record 18 of 18, goals 7 of 7); final DEF 07401ecb... as signoff-21; 37.47 mW; coverage 99.86/98.88; mutants 27/30 and 17/20; bench 31.5 s; own checks 15 passed, 1 open (the named line-loop misses), 0 failed; 34 min 31 s (record: release 3.0)"
ci-after30-1,2026-12-23,CI,,,,,,,".ci/run with an empty HOME on a clean clone of commit f52f4d5: 17 passed, 0 open, 0 failed in 9 min 21 s, the LAGS runs and their fault among them (record: release 3.0)"
