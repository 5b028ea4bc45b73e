run,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,note
synthesis-window-3,synthesis,-1.537,-69.994,,,,566019,WINDOW 3; cells only; slack on ideal clocks and fan-out wires
synthesis-window-4,synthesis,-1.524,-101.976,,,,597255,WINDOW 4; cells only; slack on ideal clocks and fan-out wires
synthesis-window-5,synthesis,-1.075,-103.360,,,,630609,WINDOW 5; cells only
synthesis-window-6,synthesis,-1.319,-78.610,,,,661819,WINDOW 6; cells only
placement-first,detailed placement,-1.769,-12.622,-0.623,,,766236,WINDOW 4; ideal clocks; no setup repair
placement-setup-repair,detailed placement,-0.727,-5.696,-0.611,,,761484,WINDOW 4; ideal clocks; worst path is trig_out on an unpropagated trig_clk
clock-tree-trial,clock tree,0.220,0.000,-0.660,,,,default tree outside the flow; propagated clocks on placement parasitics; no hold repair
clock-tree-one-call,clock tree,,,,,,,trunk of six buffers; gated trees in the same call; skew 1.089 ns with derates; not repaired
route-first,global route,-0.657,-3.530,0.102,1.7% of die above detailed-route capacity,,,reg_block spread along the channel; reset chain from the noise cure
route-channel,global route,-0.629,,0.101,0.9% of die above detailed-route capacity,,,channel at 30% density; noise cure still on
route-noise-cure-off,detailed route,0.257,0.000,0.082,0.8% of die above detailed-route capacity,0,,own extraction; sign-off setup -0.018 and scan hold -0.183 ns
signoff-lef-vias-scan-mode,sign-off,0.291,,0.046,,0,,sign-off figures; 2 pins over their capacitance limit
signoff-load-margin,sign-off,0.356,,0.006,,0,,sign-off figures; 2 SRAM inputs over their slew limit
signoff-repair-after-hold,sign-off,0.327,,0.030,,0,,sign-off figures; slack and electrical pass
clock-tree-trunk,clock tree,0.534,0.000,0.100,,,768790,three trunk buffers; gated trees first; insertion 2.656 ns and skew 0.491 ns with derates
route-final,detailed route,-0.015,-0.015,0.025,0.9% of die above detailed-route capacity; no edge beyond its tracks,0,780292,capacitance scaled per corner as at sign-off
eco-final,eco,0.356,0.000,0.140,,0,786141,sign-off setup 0.399 and hold 0.139 ns; slack and electrical pass; hold buffers 2.4% of cell area
gds-final,gds,,,,,,,bond pads; seal ring; fill densities in the kit's ranges with Metal2 at 39.6%
gds-drc-fixes,gds,0.399,,0.139,,943,786141,sign-off drc on the final GDS; only the recommended Pad.fR exit-metal markers of the flattened bond pads remain
clock-skew-before,route,-0.364,-1.186,0.039,,486,,placement of da9f31d with the previous clock stage; clk skew 1.067 ns routed; router markers are bond pad shorts
clock-skew-after,route,-0.023,-0.041,0.035,,486,,same placement with falling-edge sinks moved up the tree; clk skew 0.427 func and 0.453 scan routed; sign-off clock_skew_ns 0.450
bond-pads-route,detailed route,-0.707,,0.043,,0,,layout of a68a579; bond pads on their pads' nets; 0 router markers; two histogram write-data paths left to the ECO
bond-pads-eco,eco,0.280,0.000,0.144,,0,791140,scan_en tree repaired with its strap free; 0 limit violations
signoff-third,sign-off,0.347,,0.142,,0,791140,30 of 31 checks pass; record failed on the new power window and was renewed; DRC clean
release-1.0,sign-off,0.347,,0.142,,0,791140,clean checkout of 7291b4f; make signoff and --release both SIGNOFF PASS; own check view-lib open
release-1.0-rebuilt-route,detailed route,-0.707,-1.117,0.043,,0,,layout of 7291b4f rebuilt; global route after repair +0.272; the two histogram write-data paths lose 1 ns to Metal5 capacitance that the estimate halved
rule-estimates-route,detailed route,0.218,0.000,0.048,,0,,estimates from the extraction rules at the slow corner's capacitance; global route after repair +0.170
rule-estimates-eco,eco,0.218,0.000,0.133,,0,,no setup repair needed; 608 hold buffers to the 0.1 ns margin
rule-estimates-slack,sign-off slack,0.518,,0.121,,,,signoff run --only slack electrical clocks on the layout of 74ecccf; clock skew 0.488 ns
port-nets-route,detailed route,0.420,0.000,0.048,,0,,layout of b2ac399; port nets extracted as sign-off does with the bond pad plate at the pad pin; global route after repair +0.170
port-nets-eco,eco,0.416,0.000,0.133,,0,779481,no setup repair; 603 hold buffers to the 0.1 ns margin; 0 limit violations
signoff-fourth,sign-off,0.518,,0.122,,0,779481,SIGNOFF PASS 30 checks; record written with --record; every own check passes including view-lib
release-1.0.1,sign-off,0.518,,0.122,,0,779481,clean checkout of 4a71115; make signoff and --release both SIGNOFF PASS; every own check passes
gating-trees,global route,-0.254,,-0.013,549,,,gated RTL of 314bede with a clock tree behind each of the 171 gates; gate clock pins up to 1.7 ns ahead of their registers (runs/clock-gating-layout.rst)
gating-copies-6-60,eco,0.178,,0.123,91,0,,1737 gate copies of up to 6 registers within 60 um after a detached placement; skew 0.860 ns over registers and gate pins; workload 56.7 mW in sign-off's power check
gating-copies-4-40,eco,0.028,,0.106,,0,805904,layout of 8bda361; 2111 gate copies of up to 4 registers within 40 um; tree balances gate pins with registers; skew 0.577 ns func and 1.466 ns scan; workload 56.3 mW
gating-entry-registers,eco,-0.146,,0.090,30,0,,RTL of e6aacf4 on the flow of 451897b with the ring_clk mux moved too; the tracker's sums built as ripple chains missed setup (runs/clock-gating-layout.rst)
gating-synthesis-aim,eco,0.303,,0.107,12,0,,layout of 9b29815; synthesis aims at 90% of the period; skew 0.716 ns func and 0.764 ns scan (memory pins early and gated registers late); sign-off run passed every check but the record and two pending rows that no longer failed
gating-default-tree,eco,0.040,,0.111,7,0,,layout of dee64d9; the tree counts the time behind each gate and the eco buffers the test clock mux scan input; skew 0.535 ns func and mbist and 0.568 ns scan; hold buffers 2.56%
release-1.1,sign-off,0.147,,0.110,,0,813591,clean clone of 574c9b7; make signoff and --release both SIGNOFF PASS; every own check passes; workload 59.7 mW
route-capture-mode,eco,0.091,,0.111,6,0,,run A of runs/global-route.rst; the flow times the capture mode; 8286 gcell edges over the adjusted capacity by 23272 tracks; global route -0.218 ns repaired and +0.084 ns routed
route-sparse-channels,global route,,,,12,,,run E; channels under the macros at 40% density moved their logic into the side bands; 16526 edges over by 44959 tracks; stopped
route-repair-rounds,eco,-0.196,,0.044,0,0,,run H; clock channel 142 um and lower adjustments with three repair rounds at global route; +0.016 ns at global route and -1.033 ns routed
route-density-45,eco,0.106,,0.138,0,0,,run I; cells spread at 45%; global route +0.019 ns and routed +0.068 ns; 9145 edges over by 21215 tracks
route-channels,eco,0.746,,0.134,0,0,,run L; density 45%, clock channel 142 um, tables' channels 90 um, adjustments 0.3/0.2/0.1/0.1, spare groups; 20 edges over by one track each
route-release-1.2,eco,0.769,,0.116,0,0,,run R; L with the lockup latch ahead of its clock gate and scan_en free in the flow's capture mode; 15 edges over by one track each; skew 0.551 ns over every sink
release-1.2,sign-off,0.816,,0.117,0,0,823095,clean clone of 80edc28; make signoff and --release both SIGNOFF PASS (31 checks); every own check passes; workload 60.40 mW; capture mode judged
revision-1.3,revision,0.638,,0.116,0,0,823095,metal revision of release 1.2 by spare cells (6 groups 12 cells); base DEF sha256 equal to release 1.2's; 33 nets routed again; 0 cells added removed moved or resized
signoff-1.3,sign-off,0.705,,0.117,0,0,823095,whole sign-off run on the revision; SIGNOFF PASS (31 checks); frozen 68 nets rerouted; skew 0.559 ns over every sink; workload 60.43 mW
eco-1.3.1,revision,0.638,,0.116,0,0,823095,release 1.3 rebuilt as an ECO of the frozen release 1.2 (eco/drop_alert); final DEF and GDS equal release 1.3's; frozen DEF and GDS equal release 1.2's
signoff-1.3.1-frozen,sign-off,0.816,,0.117,0,0,823095,whole run of signoff/hinnoya.toml on the frozen design; SIGNOFF PASS (30 checks); figures equal release 1.2's
signoff-1.3.1-revision,sign-off,0.705,,0.117,0,0,823095,whole run of signoff/hinnoya_drop_alert.toml; SIGNOFF PASS (31 checks); frozen 5 of 5; goals 8 of 8 with cells added removed resized moved 0
release-1.3.1,sign-off,0.705,,0.117,0,0,823095,clean clone of 87fdca2; make signoff and --release SIGNOFF PASS for hinnoya (31 checks) and hinnoya_drop_alert (32 checks); every own check passes; masks equal release 1.3's
grade-156-1,eco,+0.096,,0.087,67,0,,156.25 MHz grade at 6.4 ns with the 137 MHz settings; 58 edges over after the repair; skew 0.692 ns over every sink
grade-156-T2,eco,+0.071,,0.087,4,0,,grade; rail-to-strap via stacks four cuts wide; skew 0.809 ns
grade-156-T3,eco,+0.192,,0.125,0,0,,grade; T2 with each macro's leaf moved up its own branch for a 0.15 ns A_CLK lead; skew 0.828 ns
grade-156-T5,eco,+0.216,,0.134,8,0,,grade; T3 with branch buffers sg13g2_buf_16 and the lead onto the A_DOUT registers' branch; 4 edges after the repair; skew 0.506 ns
grade-156-T6,eco,+0.101,,0.119,2,0,,grade; T5 with the TopMetal1 straps shifted by 60 um; 0 edges after the repair; skew 0.615 ns
grade-156-T7,eco,+0.162,,0.133,1,0,,grade; T5 with the straps shifted by 110 um; 1 edge after the repair; skew 0.516 ns
grade-156-T8,eco,+0.231,,0.132,0,0,,grade; T7 with table channels of 100 um; 0 edges after the repair; skew 0.580 ns; the settings of the grade's release layout (commit dcdd79f)
release-1.4,sign-off,0.227,,0.131,0,0,830874,clean clone of e2cbf4a; make signoff (the revision rerun by make signoff-eco after a memory kill) and --release SIGNOFF PASS for hinnoya (31) hinnoya_drop_alert (32) and hinnoya_156 (31); every own check passes; 137 MHz masks unchanged
relayout-1.5-137,sign-off,0.237,,0.114,9,0,817171,137 MHz chip laid out in full from rtl/ with the drop alert and the two mends (layout inputs of e9f1995); SIGNOFF PASS 30; 23 edges over at first global route and 9 after repair
relayout-1.5-grade,sign-off,0.098,,0.089,11,0,849654,grade from the same rtl/; SIGNOFF PASS 30; 11 edges at the east mouth of the jitter/response channel after repair (0 at release 1.4)
relayout-1.5-grade-channel-110,route,+0.192,,0.054,26,0,,grade trial with table channels of 110 um; 26 edges after repair at both mouths; not kept
relayout-1.5-log2k,sign-off,0.754,,0.096,1,0,831550,derivative from the same rtl/; SIGNOFF PASS 29
