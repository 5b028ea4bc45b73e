source flow/settings.tcl

read_stage cts
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_modes
run_hook route
file mkdir $build/reports $build/final

# global route
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_to $build/reports/route_global_timing.rpt

# repair on global routes
global_route -start_incremental
repair_loads
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
# a hold buffer can be a weak driver of a long wire, so load limits are repaired again and hold after them
repair_loads
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repaired.rpt
estimate_parasitics -global_routing
report_timing_to $build/reports/route_repaired_timing.rpt

# detailed routing only from timing that is nearly met
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set limits [limit_violations $build/reports/route_repaired_limits.rpt]
puts [format "global route: setup %.3f ns, hold %.3f ns, %d limit violations" $setup_slack $hold_slack $limits]
if {$setup_slack < -$route_slack_limit || $hold_slack < -$route_slack_limit} {
    error [format "timing at global route is %.3f ns setup and %.3f ns hold, beyond %.3f ns" \
        $setup_slack $hold_slack $route_slack_limit]
}

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $build/reports/route_antenna_global.rpt

# decap and filler before the detailed route
place_fillers
check_placement -verbose

# detailed route
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
check_antennas -report_file $build/reports/route_antenna.rpt
puts "router markers after detailed route: $markers"

write_final route
report_timing_to $build/reports/route_timing.rpt
set limits [limit_violations $build/reports/route_limits.rpt]
puts [format "routed: setup %.3f ns, hold %.3f ns, %d limit violations" [worst_slack -max] [worst_slack -min] $limits]

if {$markers > 0} {
    error "$markers router markers remain, see $build/reports/route_drc.rpt"
}
