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

# test clock muxes on the routed layout
# in scan mode clk reaches the subtree behind each test clock mux through its scan input, which the tree moved up
# the clk tree in steps of a whole buffer level. buffers at that input bring the subtree's sinks, gate pins
# included, closest to the rest of clk. arrivals are the latest over the loaded modes, which for these sinks is
# the scan mode's
proc clock_cone {net} {
    set sinks {}
    set nets {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets [$current getName]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            set passes [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]}]
            if {!$passes} {
                lappend sinks $iterm
            }
            if {$passes || $name eq $::clock_gate_cell} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return [list $sinks $nets]
}

proc late_arrival {iterm} {
    set pin [sta::db_to_sta_pin $iterm]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
}

sta::find_timing 1
set tail_nets {}
lassign [clock_cone [[[$block findInst u_pad_clk] findITerm p2c] getNet]] root_sinks root_nets
set mux_inputs {}
set behind_mux {}
foreach iterm $root_sinks {
    set inst [$iterm getInst]
    if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "S"} {
        lassign [clock_cone [[$inst findITerm X] getNet]] cone
        dict set mux_inputs [$inst getName] [list $iterm $cone]
        foreach sink $cone {
            dict set behind_mux [$sink getInst] 1
        }
    }
}
set rest {}
foreach iterm $root_sinks {
    set inst [$iterm getInst]
    if {![dict exists $mux_inputs [$inst getName]] && ![dict exists $behind_mux $inst] \
            && [set time [late_arrival $iterm]] ne ""} {
        lappend rest $time
    }
}
set rest [lsort -real $rest]
dict for {name pair} $mux_inputs {
    lassign $pair scan_input cone
    set behind {}
    foreach sink $cone {
        set time [late_arrival $sink]
        if {$time ne ""} {
            lappend behind $time
        }
    }
    set behind [lsort -real $behind]
    if {![llength $behind] || ![llength $rest]} {
        continue
    }
    set best 0
    set best_spread ""
    for {set count 0} {$count <= 3} {incr count} {
        set shift [expr {$count * $clock_mux_step}]
        set spread [expr {max([lindex $rest end], [lindex $behind end] + $shift) \
            - min([lindex $rest 0], [lindex $behind 0] + $shift)}]
        if {$best_spread eq "" || $spread < $best_spread - 0.01} {
            set best $count
            set best_spread $spread
        }
    }
    puts [format "eco: test clock mux %s, %d sinks behind it at %.3f to %.3f ns, the rest of clk %.3f to %.3f, %d buffers" \
        $name [llength $behind] [lindex $behind 0] [lindex $behind end] [lindex $rest 0] [lindex $rest end] $best]
    lassign [[$scan_input getInst] getLocation] x y
    set net_name [[$scan_input getNet] getName]
    for {set index 0} {$index < $best} {incr index} {
        insert_buffer -buffer_cell $clock_mux_buffer -load_pins [list [sta::db_to_sta_pin $scan_input]] \
            -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
            -buffer_name clock_mux -net_name clock_mux
    }
    if {$best > 0} {
        lappend tail_nets $net_name
    }
}

# early clock gates
# where the settings bound the spread of clk, a clock gate of clk that arrives more than that bound ahead of the
# latest register gets buffers at its clock pin, which delay the gate and its registers together. arrivals are
# the late ones, which carry the derate
if {$clock_spread_limit ne ""} {
    sta::find_timing 1
    set latest_register 0.0
    foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ni {"" INF} && $arrival < 1e6 && ![string match spare_* [get_full_name $pin]]} {
            set latest_register [expr {max($latest_register, $arrival)}]
        }
    }
    set delayed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $clock_gate_cell} {
            continue
        }
        set clock_pin [get_pins [$inst getName]/CLK]
        set arrival [get_property $clock_pin arrival_max_rise]
        if {"clk" ni [lmap clock [get_property $clock_pin clocks] {get_name $clock}] || $arrival in {"" INF}
            || $arrival > 1e6} {
            continue
        }
        set count [expr {int(ceil(($latest_register - $clock_spread_limit - $arrival) / $clock_mux_step))}]
        if {$count <= 0} {
            continue
        }
        lassign [$inst getLocation] x y
        set net_name [[[$inst findITerm CLK] getNet] getName]
        for {set index 0} {$index < $count} {incr index} {
            insert_buffer -buffer_cell $clock_mux_buffer -load_pins [list $clock_pin] \
                -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
                -buffer_name clock_gate_delay -net_name clock_gate_delay
        }
        lappend tail_nets $net_name
        puts [format "eco: clock gate %s at %.3f ns, latest register %.3f, %d buffers" [$inst getName] $arrival \
            $latest_register $count]
        incr delayed
    }
    puts "eco: $delayed clock gates delayed"
}

set design_margin $eco_design_margin
repair_loads
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
# a hold buffer can be a weak driver of a long wire, so load limits are repaired again and hold after them, and the
# load limits once more for the buffers of that last pass
repair_loads
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_loads

# useful skew for the last setup misses
# a register that still misses setup gets its clock pin behind a clock buffer of its own, where the paths that it
# launches and its own hold check have room for the buffer's delay
# where the settings give the buffer's delay, a register moves only if it then stays ahead of the latest sink, so
# that the spread over every sink does not grow
set latest_sink ""
if {$skew_buffer_delay ne ""} {
    set latest_sink 0.0
    foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival < 1e6} {
            set latest_sink [expr {max($latest_sink, $arrival)}]
        }
    }
    puts [format "eco: latest register clock arrival %.3f ns" $latest_sink]
}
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
    if {$latest_sink ne "" && [get_property $clock_pin arrival_max_rise] + $skew_buffer_delay > $latest_sink} {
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
foreach name $tail_nets {
    dict set touched $name [$block findNet $name]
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
