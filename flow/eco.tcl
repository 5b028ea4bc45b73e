source flow/settings.tcl

read_stage route
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_modes
run_hook eco
file mkdir $build/reports

# routed parasitics
extract_corners $build/eco_before
report_timing_to $build/reports/eco_before_timing.rpt

# every standing cell is held, so that only new and resized cells move
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental
set design_margin $eco_design_margin
repair_loads
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
# a hold buffer can be a weak driver of a long wire, so load limits are repaired again and hold after them
repair_loads
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# useful skew for the last setup misses
# a register that still misses setup gets its clock pin behind a clock buffer of its own, where the paths that it
# launches and its own hold check have room for the buffer's delay
set skewed 0
foreach path_end [find_timing_paths -path_delay max -slack_max $skew_slack -group_path_count 200 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    set output_pin [get_pins -quiet [get_full_name $cell]/Q]
    set data_pin [get_property $path_end endpoint]
    if {$clock_pin eq "" || $output_pin eq ""} {
        continue
    }
    if {[get_property $output_pin slack_max] < $skew_room || [get_property $data_pin slack_min] < $skew_hold_room} {
        continue
    }
    set inst [$block findInst [get_full_name $cell]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $skew_buffer -load_pins [list $clock_pin] \
        -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
        -buffer_name clock_skew -net_name clock_skew
    incr skewed
}
puts "eco: $skewed registers clocked behind a buffer of their own"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# the wires of every net at a new, resized or moved cell are routed again
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: $changed cells changed, [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# antennas of the rerouted nets, then decap, filler and the detailed route
repair_antennas $antenna_diode -ratio_margin $antenna_margin
place_fillers
check_placement -verbose
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
check_antennas -report_file $build/reports/eco_antenna.rpt
puts "router markers after the eco route: $markers"

write_final eco
report_timing_to $build/reports/eco_timing.rpt
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set limits [limit_violations $build/reports/eco_limits.rpt]
puts [format "after the eco: setup %.3f ns, hold %.3f ns, %d limit violations" $setup_slack $hold_slack $limits]

if {$markers > 0} {
    error "$markers router markers remain, see $build/reports/eco_drc.rpt"
}
if {$setup_slack < 0 || $hold_slack < 0 || $limits > 0} {
    error [format "the eco leaves setup %.3f ns, hold %.3f ns and %d limit violations" $setup_slack $hold_slack $limits]
}
