source flow/settings.tcl

read_stage place
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
read_sdc $mode_sdc
run_hook cts
file mkdir $build/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# channel between the stacks, from the macro positions
set queue_right 0
set table_left [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
        set queue_right [expr {max($queue_right, [$box xMax])}]
    } else {
        set table_left [expr {min($table_left, [$box xMin])}]
    }
}
if {$table_left - $queue_right < 2 * $macro_halo * $dbu} {
    error "no clock channel between the queue and table stacks"
}
set core [$block getCoreArea]
set channel_x [expr {($queue_right + $table_left) / 2}]
set tap_y [expr {([$core yMin] + [$core yMax]) / 2}]
puts [format "clock channel %.2f to %.2f um, tap at %.2f %.2f um" \
    [microns $queue_right] [microns $table_left] [microns $channel_x] [microns $tap_y]]

# trunk of evenly spaced buffers from the clk pad up the channel
set pad_pin [[$block findInst u_pad_clk] findITerm p2c]
set pad_y [[$pad_pin getBBox] yMax]
set segments [expr {int(ceil(($tap_y - $pad_y) / ($trunk_spacing * $dbu)))}]
set step [expr {($tap_y - $pad_y) / $segments}]
set net_name [[$pad_pin getNet] getName]
for {set index 1} {$index <= $segments} {incr index} {
    set x [microns $channel_x]
    set y [microns [expr {round($pad_y + $index * $step)}]]
    set buffer [insert_buffer -net $net_name -buffer_cell $trunk_buffer -location [list $x $y] \
        -buffer_name clk_trunk_$index -net_name clk_trunk_$index]
    set net_name [[output_net [$block findInst [get_name $buffer]]] getName]
}
set tap_net $net_name
puts "clock trunk: $segments buffers, tap net $tap_net"
detailed_placement

# clock nets behind the trunk and the test muxes, gates and the divider inverter
set clock_nets [list $tap_net]
set pending [list [$block findNet $tap_net]]
foreach port {trace_clk ring_clk} {
    lappend pending [[[$block findInst u_pad_$port] findITerm p2c] getNet]
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_slgcp_* $master] && ![string match sg13g2_mux2_* $master] \
                && ![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master]} {
            continue
        }
        set next [output_net $inst]
        if {$next ne "NULL" && [$next getName] ni $clock_nets} {
            lappend clock_nets [$next getName]
            lappend pending $next
        }
    }
}

# a net within the fanout limit keeps its own driver, so that the divider flop behind its inverter gets no
# buffer that would push its falling-edge insertion past the limit
set tree_nets [list $tap_net]
foreach name [lrange $clock_nets 1 end] {
    if {[llength [[$block findNet $name] getITerms]] - 1 > $fanout_limit} {
        lappend tree_nets $name
    }
}
puts "clock nets: [llength $clock_nets], with a tree of their own: [llength $tree_nets]"

# the trees behind the gates and muxes come first, so that the main tree sees their delay
set tree_options [list \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew]
clock_tree_synthesis -clk_nets [lrange $tree_nets 1 end] {*}$tree_options
clock_tree_synthesis -clk_nets [list $tap_net] {*}$tree_options
set_propagated_clock [all_clocks]
report_cts -out_file $build/reports/cts_tree.rpt

# port budgets follow the tree once the constraints are read again
read_modes
detailed_placement
estimate_parasitics -placement
report_timing_to $build/reports/cts_tree_timing.rpt

# setup, then hold with a margin that covers the SRAM inputs
set area_before_hold [rsz::design_area]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
estimate_parasitics -placement
set hold_area [expr {[rsz::design_area] - $area_before_hold}]
check_placement -verbose

# scan_en reaches every scan enable pin through a tree of buffers and inverters within the fanout limit
set pending [list [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]]
set enable_reached 0
set enable_cells 0
set enable_fanout 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            incr enable_cells
            lappend pending [output_net $inst]
        } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
            incr enable_reached
        }
    }
    set enable_fanout [expr {max($enable_fanout, $loads)}]
}
set enable_pins 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL"} {
        incr enable_pins
    }
}
set enable_summary "scan_en tree: $enable_cells buffers and inverters, largest fanout $enable_fanout,\
    $enable_reached of $enable_pins enable pins"
puts $enable_summary
if {$enable_cells == 0 || $enable_fanout > $fanout_limit || $enable_reached != $enable_pins} {
    error "scan_en has no buffer tree within the fanout limit: $enable_summary"
}

report_timing_to $build/reports/cts_timing.rpt
set report [open $build/reports/cts_timing.rpt a]
puts $report [format "hold repair area %.0f um2" [expr {$hold_area * 1e12}]]
puts $report $enable_summary
close $report

save_stage cts
write_verilog $build/cts.v
