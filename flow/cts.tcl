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

# gate copies again, since the repairs of placement moved some registers away from their copy
source flow/gate_split.tcl
split_clock_gates
estimate_parasitics -placement
repair_design
detailed_placement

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

# the trees behind the muxes come first. the main tree counts the time behind each gate, so a gate's registers
# arrive with the free-running ones and the gate's pin leads them by its delay. with the gates balanced against the
# registers instead, their registers trailed and set the late end of the spread, while the memory pins, which the
# builder places early for their read paths, set the early end (0.72 ns over every sink)
set tree_options [list \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew]
clock_tree_synthesis -clk_nets [lrange $tree_nets 1 end] {*}$tree_options
clock_tree_synthesis -clk_nets [list $tap_net] {*}$tree_options
set_propagated_clock [all_clocks]

# branch buffers
# where the settings name a cell, every tree buffer that drives other tree buffers takes it: the tree builder may
# pick a weak buffer for a long branch near the root, which puts a whole subtree behind the rest
if {$clock_branch_buffer ne ""} {
    set branch_master [[ord::get_db] findMaster $clock_branch_buffer]
    set resized 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] eq $clock_branch_buffer} {
            continue
        }
        set net [output_net $inst]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
                $inst swapMaster $branch_master
                incr resized
                break
            }
        }
    }
    puts "clock branch buffers resized to $clock_branch_buffer: $resized"
    detailed_placement
}

# falling-edge sinks
# the clk pad falls about 0.8 ns slower than it rises at the slow corner, and the tree builder balances the rising
# edge alone, so the divider behind its inverter and the lockup latches would trail the other sinks by that much.
# each is moved up its own branch, no further than the nearest mux or gate, to the net that brings it closest to
# the middle of the other sinks of its clock
set edge_of {}
proc active_edge {pin} {
    set cell [[$pin instance] liberty_cell]
    set port [get_name [$pin port]]
    set key "[$cell name]/$port"
    if {![dict exists $::edge_of $key]} {
        dict set ::edge_of $key ""
        foreach roles {{{Reg Clk to Q} {Latch En to Q}} {setup hold}} {
            foreach arc_set [$cell timing_arc_sets] {
                if {[[$arc_set from] name] eq $port && [$arc_set role] in $roles} {
                    dict set ::edge_of $key [[lindex [$arc_set timing_arcs] 0] from_edge_name]
                    break
                }
            }
            if {[dict get $::edge_of $key] ne ""} {
                break
            }
        }
    }
    return [dict get $::edge_of $key]
}

# late arrival at the slow corner, with the clock and the port edge it comes from
proc clock_arrival {pin edge} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
    if {$path eq "NULL" || $path eq ""} {
        return {}
    }
    set start [$path start_path]
    set pad_edge [expr {[$start edge] eq "v" ? "fall" : "rise"}]
    return [list [expr {([$path arrival] - [$start arrival]) * 1e9}] [get_full_name [$start pin]] $pad_edge]
}

# arrival at a pin of the clock network for the edge that a given edge of the port brings there
proc edge_arrival {pin pad_edge} {
    foreach edge {rise fall} {
        lassign [clock_arrival $pin $edge] time from edge_at_pad
        if {$time ne "" && $edge_at_pad eq $pad_edge} {
            return $time
        }
    }
    return ""
}

# arrival at the driver of each net up a branch
proc branch_arrivals {branch pad_edge} {
    set arrivals {}
    foreach candidate $branch {
        lassign $candidate net driver
        set time [edge_arrival $driver $pad_edge]
        if {$time ne ""} {
            dict set arrivals $net $time
        }
    }
    return $arrivals
}

# nets up a branch from a pin that have room for one more load, the pin's own net first, and the cell at its head
proc branch_of {pin} {
    set branch {}
    set net [$pin net]
    while {1} {
        set driver [net_pins $net output]
        if {[llength $driver] != 1} {
            return [list $branch ""]
        }
        if {[llength [net_pins $net input]] < $::fanout_limit || $net eq [$pin net]} {
            lappend branch [list $net $driver]
        }
        set input [single_input [$driver instance]]
        if {[llength $input] != 1} {
            return [list $branch $driver]
        }
        set net [$input net]
    }
}

proc move_load {pin net} {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $net]
}

proc net_pins {net direction} {
    return [get_pins -quiet -of_objects $net -filter "direction == $direction"]
}

proc single_input {inst} {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
        return ""
    }
    return [get_pins -of_objects $inst -filter "direction == input"]
}

proc clock_sinks {} {
    set sinks [all_registers -clock_pins]
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set masters [[$inst getMaster] getName] 1
        }
    }
    foreach master [dict keys $masters] {
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
            if {[active_edge $pin] ne "" && $pin ni $sinks} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

proc sink_arrivals {} {
    set arrivals {}
    foreach pin [clock_sinks] {
        set edge [active_edge $pin]
        set arrival [clock_arrival $pin $edge]
        if {[llength $arrival]} {
            lappend arrivals [list $pin $edge {*}$arrival]
        }
    }
    return $arrivals
}

estimate_parasitics -placement
sta::find_timing 1
set rising {}
set falling {}
foreach sink [sink_arrivals] {
    lassign $sink pin edge arrival source pad_edge
    if {$pad_edge eq "rise"} {
        dict lappend rising $source $arrival
    } else {
        lappend falling [list $pin $edge $source]
    }
}
set targets {}
dict for {source times} $rising {
    set times [lsort -real $times]
    dict set targets $source [expr {([lindex $times 0] + [lindex $times end]) / 2}]
}

# the pin that moves heads the sink's own chain of single-load buffers and inverters, and the candidate nets
# are those up the branch that have room for one more load
set moves {}
foreach sink $falling {
    lassign $sink pin edge source
    if {![dict exists $targets $source]} {
        continue
    }
    set load $pin
    while {[llength [net_pins [$load net] input]] == 1} {
        set driver [net_pins [$load net] output]
        if {[llength $driver] != 1 || [llength [single_input [$driver instance]]] != 1} {
            break
        }
        set load [single_input [$driver instance]]
    }
    lassign [branch_of $load] branch head
    lappend moves [list $pin $edge $source $load $branch $head]
}

# two passes, the second with the wire to the new driver in the estimate
for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    sta::find_timing 1
    foreach move $moves {
        lassign $move pin edge source load branch
        lassign [clock_arrival $pin $edge] arrival
        set target [dict get $targets $source]
        set current [$load net]
        set candidates [branch_arrivals $branch fall]
        if {$arrival eq "" || ![dict exists $candidates $current]} {
            continue
        }
        set here [dict get $candidates $current]
        set best $current
        set best_error [expr {abs($arrival - $target)}]
        dict for {net there} $candidates {
            set error [expr {abs($arrival - $here + $there - $target)}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        puts [format "falling-edge sink %s: %.3f ns against %.3f, %s from %s to %s" [get_full_name $pin] \
            $arrival $target [get_full_name $load] [get_full_name $current] [get_full_name $best]]
        if {$best ne $current} {
            move_load $load $best
        }
    }
}

# test clock muxes
# in scan mode clk reaches the sinks behind a test clock mux through its other input, which the main tree takes for
# a sink of its own, so the subtree behind the mux trails the rest of clk by its own delay. the scan input of each
# mux on the clock network is moved up the clk tree to the net that gives clk the least spread in scan mode,
# predicted from the delays behind the mux in this mode because only one mode is loaded here. the eco evens out
# the rest on the routed layout
estimate_parasitics -placement
sta::find_timing 1
set arrivals [sink_arrivals]
set muxes {}
foreach name $clock_nets {
    set driver [[$block findNet $name] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
        lappend muxes [[$driver getInst] getName]
    }
}
puts "test clock muxes on the clock network: [llength $muxes]"
foreach mux_name $muxes {
    set mux_inst [get_cells $mux_name]
    # the mux's active input in this mode carries the clock of the sinks behind it
    set output [get_pins -of_objects $mux_inst -filter "direction == output"]
    lassign [clock_arrival $output rise] time source
    if {$source eq ""} {
        continue
    }
    set active ""
    set scan_input ""
    foreach input [get_pins -of_objects $mux_inst -filter "direction == input"] {
        lassign [clock_arrival $input rise] time from
        if {$from eq $source} {
            set active $input
        } elseif {[dict exists $targets $from]} {
            set scan_input $input
            set scan_source $from
        }
    }
    if {$active eq "" || $scan_input eq ""} {
        continue
    }

    # sinks behind the mux relative to its input, and the rest of the scan clock
    set behind {}
    set rest {}
    set entry [dict create rise [edge_arrival $active rise] fall [edge_arrival $active fall]]
    foreach sink $arrivals {
        lassign $sink sink_pin sink_edge arrival from pad_edge
        if {$from eq $source && [dict get $entry $pad_edge] ne ""} {
            dict lappend behind $pad_edge [expr {$arrival - [dict get $entry $pad_edge]}]
        } elseif {$from eq $scan_source} {
            lappend rest $arrival
        }
    }
    set rest [lsort -real $rest]
    lassign [branch_of $scan_input] branch
    set current [$scan_input net]
    set best $current
    set best_spread ""
    foreach candidate $branch {
        lassign $candidate net driver
        set times [list [lindex $rest 0] [lindex $rest end]]
        dict for {pad_edge delays} $behind {
            set known [list [edge_arrival $scan_input $pad_edge] [edge_arrival $driver $pad_edge] \
                [edge_arrival [net_pins $current output] $pad_edge]]
            if {"" in $known} {
                continue
            }
            set shift [expr {[lindex $known 0] + [lindex $known 1] - [lindex $known 2]}]
            foreach delay $delays {
                lappend times [expr {$delay + $shift}]
            }
        }
        set times [lsort -real $times]
        set spread [expr {[lindex $times end] - [lindex $times 0]}]
        if {$best_spread eq "" || $spread < $best_spread - 0.005} {
            set best $net
            set best_spread $spread
        }
    }
    puts [format "test clock mux %s: %s from %s to %s, predicted scan spread %.3f ns" \
        $mux_name [get_full_name $scan_input] [get_full_name $current] \
        [get_full_name $best] $best_spread]
    if {$best ne $current} {
        move_load $scan_input $best
    }
}

estimate_parasitics -placement
foreach move $moves {
    lassign $move pin edge source
    puts [format "falling-edge sink %s: %.3f ns" [get_full_name $pin] [lindex [clock_arrival $pin $edge] 0]]
}

# memory clocks
# where the settings ask for a lead, a macro whose A_CLK trails that lead over the registers that take A_DOUT has
# its own leaf buffer, which drives A_CLK and A_BIST_CLK, moved onto a net up the branch of one of those
# registers: the one that brings A_CLK closest to the lead. such a net lies beside the macro, so the move adds
# little wire to the tree
proc dout_registers {inst} {
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pending [list [$iterm getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set other [$load getInst]
                set clock [$other findITerm CLK]
                if {$clock ne "NULL" && [[$load getMTerm] getName] in {D SCD}} {
                    lappend registers [sta::db_to_sta_pin $clock]
                } elseif {[string match sg13g2_buf_* [[$other getMaster] getName]]} {
                    lappend pending [output_net $other]
                }
            }
        }
    }
    return [lsort -unique $registers]
}

proc macro_lead {inst} {
    set clock_pin [sta::db_to_sta_pin [$inst findITerm A_CLK]]
    set arrival [lindex [clock_arrival $clock_pin rise] 0]
    set earliest [tcl::mathfunc::min {*}[lmap pin [dout_registers $inst] {lindex [clock_arrival $pin rise] 0}]]
    return [list $arrival $earliest]
}

if {$macro_clock_lead ne "" || $macro_clock_join} {
    estimate_parasitics -placement
    sta::find_timing 1
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        # the macro launches A_DOUT from A_BIST_CLK in self-test while its timing is read from A_CLK, so the two
        # pins share one leaf; the tree builder may have split them
        set clock_pin [sta::db_to_sta_pin [$inst findITerm A_CLK]]
        set bist_pin [sta::db_to_sta_pin [$inst findITerm A_BIST_CLK]]
        set leaf [$clock_pin net]
        if {[get_full_name [$bist_pin net]] ne [get_full_name $leaf]} {
            if {[llength [net_pins $leaf input]] < $fanout_limit} {
                move_load $bist_pin $leaf
            } elseif {[llength [net_pins [$bist_pin net] input]] < $fanout_limit} {
                move_load $clock_pin [$bist_pin net]
            } else {
                error "[$inst getName]: A_CLK and A_BIST_CLK are on different full leaves"
            }
            puts "memory clock [$inst getName]: A_CLK and A_BIST_CLK joined on [get_full_name [$clock_pin net]]"
            set leaf [$clock_pin net]
            estimate_parasitics -placement
            sta::find_timing 1
        }
        if {$macro_clock_lead eq ""} {
            continue
        }
        set registers [dout_registers $inst]
        if {![llength $registers]} {
            error "[$inst getName]: no register takes A_DOUT"
        }
        lassign [macro_lead $inst] arrival earliest
        set target [expr {$earliest - $macro_clock_lead}]
        if {$arrival <= $target} {
            puts [format "memory clock %s: A_CLK %.3f ns, A_DOUT registers from %.3f, kept" [$inst getName] \
                $arrival $earliest]
            continue
        }

        # the leaf's own buffer moves, so that both clock pins keep their leaf
        set driver [net_pins $leaf output]
        set loads [net_pins $leaf input]
        if {[llength $driver] != 1 || [llength [single_input [$driver instance]]] != 1 \
                || [llength [lsearch -all -inline -not [lmap pin $loads {get_full_name [$pin instance]}] [$inst getName]]]} {
            puts [format "memory clock %s: A_CLK %.3f ns, A_DOUT registers from %.3f, kept on a shared leaf" \
                [$inst getName] $arrival $earliest]
            continue
        }
        set load [single_input [$driver instance]]
        set current [$load net]
        set here [edge_arrival [net_pins $current output] rise]
        set candidates {}
        foreach register $registers {
            lassign [branch_of $register] branch
            set candidates [dict merge $candidates [branch_arrivals [lrange $branch 1 end] rise]]
        }
        set best $current
        set best_error [expr {abs($arrival - $target)}]
        dict for {net there} $candidates {
            set predicted [expr {$arrival - $here + $there}]
            if {abs($predicted - $target) < $best_error} {
                set best $net
                set best_error [expr {abs($predicted - $target)}]
            }
        }
        puts [format "memory clock %s: A_CLK %.3f ns, A_DOUT registers from %.3f, target %.3f, %s from %s to %s" \
            [$inst getName] $arrival $earliest $target [get_full_name $load] [get_full_name $current] \
            [get_full_name $best]]
        if {$best ne $current} {
            move_load $load $best
        }
    }
    estimate_parasitics -placement
    sta::find_timing 1
    foreach inst [$block getInsts] {
        if {$macro_clock_lead ne "" && [[$inst getMaster] isBlock]} {
            lassign [macro_lead $inst] arrival earliest
            puts [format "memory clock %s: A_CLK leads its A_DOUT registers by %.3f ns" [$inst getName] \
                [expr {$earliest - $arrival}]]
        }
    }
}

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

# scan_en reaches every scan enable pin through a tree of buffers and inverters within the fanout limit; hold
# repair may put a delay cell into it where the tree starts later than the tester changes scan_en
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
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
            || [string match sg13g2_dlygate* $master]} {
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
write_verilog -remove_cells $bond_pad $build/cts.v
