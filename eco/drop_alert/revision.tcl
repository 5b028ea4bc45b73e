source flow/settings.tcl

read_views
read_db $::env(REVISION_BASE)
set_wire_values
set_routing_layers -signal $signal_layers -clock $clock_layers
read_modes
run_hook eco
file mkdir $build/reports

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the base's cells, by name, master and place, for the check at the end
set before [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}
set wires_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wires_before [$net getName] [[$net getWire] getLength]
    }
}

# spare groups
set spare_cells {flop mux buf diode inv0 inv1 nand0 nand1 nor0 nor1 aoi21 aoi22}
set spare_ties {hi lo0 lo1}
set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_flop$} [$inst getName] -> group]} {
        set box [$inst getBBox]
        dict set groups $group [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
set taken {}

proc spare {group cell} {
    return [$::block findInst spare_${group}_$cell]
}

proc is_complete {group} {
    set ties [lmap tie $::spare_ties {format spare_%s_%s $group $tie}]
    foreach cell $::spare_cells {
        foreach iterm [[spare $group $cell] getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                return 0
            }
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getName] ni $ties} {
                return 0
            }
        }
    }
    return 1
}

# the nearest complete group to a point, taken once
proc nearest_group {x y} {
    set best ""
    set best_distance 1e9
    dict for {group place} $::groups {
        if {$group in $::taken || ![is_complete $group]} {
            continue
        }
        lassign $place gx gy
        set distance [expr {abs($gx - $x) + abs($gy - $y)}]
        if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no complete spare group is left"
    }
    lappend ::taken $best
    puts [format "spare group %s taken at %.1f um from (%.1f, %.1f)" $best $best_distance $x $y]
    return $best
}

proc place_of {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    dict set ::touched $name $net
    return $net
}

# a spare's pins are cut from their tie nets and joined to the given nets
set touched [dict create]
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

# a register's pin on a net of a driver within reach that has room for one more load
proc share_net {registers pin} {
    set best "NULL"
    set best_loads 99
    foreach name $registers {
        set net [[[$::block findInst $name] findITerm $pin] getNet]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads < 8 && $loads < $best_loads} {
            set best $net
            set best_loads $loads
        }
    }
    if {$best eq "NULL"} {
        error "no $pin net of [lindex $registers 0] and its neighbours has room for a load"
    }
    return $best
}

set ctrl_registers {
    u_core.u_reg_block.merge_enable_q$_DFFE_PN1P_
    u_core.u_reg_block.trigger_enable_q$_DFFE_PN1P_
    u_core.u_reg_block.core_reset_q$_DFFE_PN0P_
    u_core.u_reg_block.trace_reset_q$_DFFE_PN0P_
}
set drop_registers [lmap core {0 1 2 3 4 5 6 7} {format {u_core.u_event_demux.drop_pulse[%d]$_DFF_PN0_} $core}]

global_route -start_incremental

# CTRL bit 2, loaded with the other CTRL bits; its reset and clock are those of CTRL's registers
lassign [place_of {u_core.u_reg_block.merge_enable_q$_DFFE_PN1P_}] x y
set group [nearest_group $x $y]
set alert [new_net u_core.u_reg_block.drop_alert_q]
set alert_next [new_net u_core.u_reg_block.drop_alert_next]
connect [spare $group mux] A0 $alert
connect [spare $group mux] A1 [find_net {u_core.u_reg_block.cmd_wdata_q\[2\]}]
connect [spare $group mux] S [find_net _21360_]
connect [spare $group mux] X $alert_next
connect [spare $group flop] D $alert_next
connect [spare $group flop] RESET_B [share_net $ctrl_registers RESET_B]
connect [spare $group flop] CLK [share_net $ctrl_registers CLK]
connect [spare $group flop] Q $alert
set alert_flop [spare $group flop]

# read back: the CTRL decode takes bit 2 into the read data term that ends at rdata_q[2]
lassign [place_of _41373_] x y
set group [nearest_group $x $y]
set alert_read_n [new_net u_core.u_reg_block.drop_alert_read_n]
set read_term_n [new_net u_core.u_reg_block.read_ctrl_bit2_n]
set read_term [new_net u_core.u_reg_block.read_ctrl_bit2]
connect [spare $group nand0] A [find_net _19539_]
connect [spare $group nand0] B $alert
connect [spare $group nand0] Y $alert_read_n
connect [spare $group nand1] A [find_net _19782_]
connect [spare $group nand1] B $alert_read_n
connect [spare $group nand1] Y $read_term_n
connect [spare $group inv0] A $read_term_n
connect [spare $group inv0] Y $read_term
set read_gate [$block findInst _41373_]
[$read_gate findITerm A1] disconnect
[$read_gate findITerm A1] connect $read_term

# drop request, registered beside the drop pulses on the core reset
lassign [place_of _28819_] x1 y1
lassign [place_of _28818_] x2 y2
set group [nearest_group [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
set enables_n [new_net u_core.u_trigger_unit.drop_enables_n]
set request_next [new_net u_core.u_trigger_unit.drop_request]
set request [new_net u_core.u_trigger_unit.drop_request_q]
connect [spare $group nand0] A [find_net _19707_]
connect [spare $group nand0] B $alert
connect [spare $group nand0] Y $enables_n
connect [spare $group aoi21] A1 [find_net _07246_]
connect [spare $group aoi21] A2 [find_net _07245_]
connect [spare $group aoi21] B1 $enables_n
connect [spare $group aoi21] Y $request_next
connect [spare $group flop] D $request_next
connect [spare $group flop] RESET_B [share_net $drop_registers RESET_B]
connect [spare $group flop] CLK [share_net $drop_registers CLK]
connect [spare $group flop] Q $request
set request_flop [spare $group flop]
lassign [place_of [$request_flop getName]] request_x request_y

# pin 7's request register takes the drop request as one more term
set target u_core.u_trigger_unit.trigger_request\[7\]\$_DFF_PN0_
lassign [place_of $target] target_x target_y
set group [nearest_group $target_x $target_y]
set request_far [new_net u_core.u_trigger_unit.drop_request_far]
set pin7_n [new_net u_core.u_trigger_unit.trigger_request_next_n\[7\]]
set pin7 [new_net u_core.u_trigger_unit.trigger_request_next\[7\]]
set pin7_before [find_net _16036_]
[[$block findInst $target] findITerm D] disconnect
connect [spare $group nor0] A $pin7_before
connect [spare $group nor0] B $request_far
connect [spare $group nor0] Y $pin7_n
connect [spare $group inv0] A $pin7_n
connect [spare $group inv0] Y $pin7
[[$block findInst $target] findITerm D] connect $pin7

# the wire from the queues to the trigger unit, with a buffer every third of the way
set stages [list $request]
foreach step {1 2} {
    set x [expr {$request_x + ($target_x - $request_x) * $step / 3.0}]
    set y [expr {$request_y + ($target_y - $request_y) * $step / 3.0}]
    set group [nearest_group $x $y]
    set net [expr {$step == 2 ? $request_far : [new_net u_core.u_trigger_unit.drop_request_wire$step]}]
    connect [spare $group buf] A [lindex $stages end]
    connect [spare $group buf] X $net
    lappend stages $net
}

# timing on the base's extraction before the route
puts "spare groups used: [lsort -integer $taken]"
report_checks -path_delay max -corner slow -through $request -format full_clock_expanded -fields {slew cap fanout} -digits 3
report_checks -path_delay max -corner slow -through $alert -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -through $request_next -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -through $alert_next -format full_clock_expanded -digits 3

# every touched net is routed again
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "revision: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
global_route -end_incremental -congestion_report_file $build/reports/revision_congestion.rpt
check_antennas -report_file $build/reports/revision_antenna_global.rpt
detailed_route -output_drc $build/reports/revision_drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
set antennas [check_antennas -report_file $build/reports/revision_antenna.rpt]
puts "router markers after the revision route: $markers, antenna violations: $antennas"

# no cell may be added, removed, moved or resized
set changes {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    if {![dict exists $before [$inst getName]]} {
        lappend changes "added [$inst getName]"
    } elseif {[dict get $before [$inst getName]] ne $now} {
        lappend changes "changed [$inst getName]"
    }
    dict unset before [$inst getName]
}
foreach name [dict keys $before] {
    lappend changes "removed $name"
}
if {[llength $changes]} {
    error "the revision changes cells: [lrange $changes 0 9]"
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set length [expr {[$net getWire] eq "NULL" ? -1 : [[$net getWire] getLength]}]
    if {![dict exists $wires_before [$net getName]] || [dict get $wires_before [$net getName]] != $length} {
        incr rerouted
    }
}
puts "revision: cells added 0, removed 0, moved 0, resized 0; nets whose wire changed: $rerouted"

write_final revision
report_timing_to $build/reports/revision_timing.rpt
report_checks -path_delay max -corner slow -through $request -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $build/reports/revision_paths.rpt
report_checks -path_delay max -corner slow -through $alert -format full_clock_expanded -digits 3 >> $build/reports/revision_paths.rpt
report_checks -path_delay min -corner fast -through $request_next -format full_clock_expanded -digits 3 \
    >> $build/reports/revision_paths.rpt
report_checks -path_delay min -corner fast -through $alert_next -format full_clock_expanded -digits 3 \
    >> $build/reports/revision_paths.rpt
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set limits [limit_violations $build/reports/revision_limits.rpt]
puts [format "after the revision: setup %.3f ns, hold %.3f ns, %d limit violations" $setup_slack $hold_slack $limits]

if {$markers > 0} {
    error "$markers router markers remain, see $build/reports/revision_drc.rpt"
}
if {$antennas > 0} {
    error "$antennas antenna violations remain, see $build/reports/revision_antenna.rpt"
}
if {$setup_slack < 0 || $hold_slack < 0 || $limits > 0} {
    error [format "the revision leaves setup %.3f ns, hold %.3f ns and %d limit violations" $setup_slack $hold_slack $limits]
}
