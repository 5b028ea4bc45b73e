run,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,note
synthesis-window-3,synthesis,-1.537,-69.994,,,,566019,WINDOW 3; cells only; slack on ideal clocks and fan-out wires
synthesis-window-4,synthesis,-1.524,-101.976,,,,597255,WINDOW 4; cells only; slack on ideal clocks and fan-out wires
synthesis-window-5,synthesis,-1.075,-103.360,,,,630609,WINDOW 5; cells only
synthesis-window-6,synthesis,-1.319,-78.610,,,,661819,WINDOW 6; cells only
placement-first,detailed placement,-1.769,-12.622,-0.623,,,766236,WINDOW 4; ideal clocks; no setup repair
placement-setup-repair,detailed placement,-0.727,-5.696,-0.611,,,761484,WINDOW 4; ideal clocks; worst path is trig_out on an unpropagated trig_clk
clock-tree-trial,clock tree,0.220,0.000,-0.660,,,,default tree outside the flow; propagated clocks on placement parasitics; no hold repair
