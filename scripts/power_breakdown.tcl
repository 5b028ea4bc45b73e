source flow/settings.tcl
set_thread_count 4

set layout $::env(BREAKDOWN_LAYOUT)
set out $::env(BREAKDOWN_OUT)
set run $::env(BREAKDOWN_RUN)
file mkdir $out

# typical corner and sign-off's parasitics
foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $macro_masters {
    read_liberty $platform/lib/${master}_typ_1p20V_25C.lib
}
read_db $layout/$design.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(BREAKDOWN_SPEF)

# activity of the run's steady window
# the activity file fills an array in the so namespace and calls OpenROAD's own setters, in transitions per second,
# which the router's timer lacks, so they are passed on to set_power_activity, which counts per ns
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $::env(BREAKDOWN_ACTIVITY)

# pins with an activity of their own
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated 0
foreach {line source count} [regexp -all -inline -line {^(\S+)\s+(\d+)$} $annotation] {
    if {$source eq "unannotated"} {
        incr unannotated $count
    } else {
        incr annotated $count
    }
}

# units by instance name
set unit_names {
    receiver   "receiver and FIFO"
    queues     "queues"
    demux      "demux"
    merge      "merge and head windows"
    tracker    "tracker"
    histogram  "histogram"
    trigger    "trigger unit"
    registers  "register block and ring"
    mbist      "MBIST"
    clocking   "clock and reset"
    pads       "pads"
    tree       "clock tree"
    other      "other"
}
set unit_patterns {
    u_core.u_trace_rx.*      receiver
    u_core.u_event_cdc.*     receiver
    u_core.g_queue*          queues
    u_core.u_event_demux.*   demux
    u_core.u_merge.*         merge
    u_core.u_task_tracker.*  tracker
    u_core.u_histogram.*     histogram
    u_core.u_trigger_unit.*  trigger
    u_core.u_reg_block.*     registers
    u_core.u_ring_node.*     registers
    u_core.u_mbist_ctrl.*    mbist
    u_core.u_clock_reset.*   clocking
    u_pad_*                  pads
}
set group_names {
    tree        "clock tree buffers and inverters"
    clock_pins  "register clock pins"
    registers   "register data and outputs"
    logic       "combinational logic"
    macros      "SRAM macros"
    pads        "pads"
    gates       "clock gates"
}

proc unit_of_name {name} {
    foreach {pattern unit} $::unit_patterns {
        if {[string match $pattern $name]} {
            return $unit
        }
    }
    return ""
}

# power and group of every instance
set scene [sta::cmd_scene]
set instances {}
foreach inst [get_cells *] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set sta_instance($name) $inst
    set master [get_property $inst ref_name]
    set physical [regexp {^(sg13g2_(decap|fill|Filler|Corner)|bondpad)} $master]
    if {[catch {sta::instance_power $inst $scene} power]} {
        set power {0 0 0 0}
    }
    if {[string match RM_* $master]} {
        set group macros
    } elseif {[string match sg13g2_IOPad* $master]} {
        set group pads
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
        set group gates
    } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $master]} {
        set group registers
    } elseif {$physical} {
        set group logic
    } else {
        set group logic
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            if {[get_property $pin clocks] ne ""} {
                set group tree
                break
            }
        }
    }
    dict set instances $name [list $group {*}[lrange $power 0 2] $physical]
}

# flat cells take the unit of the cells that they drive, or else of those that drive them
interp recursionlimit {} 100000
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set unit [unit_of_name $name]
    if {$unit eq "" && [dict exists $instances $name] && [lindex [dict get $instances $name] 0] eq "tree"} {
        set unit tree
    }
    if {$unit ne ""} {
        set sink_unit($inst) $unit
        set source_unit($inst) $unit
    }
}

proc majority {tally} {
    set best ""
    set most 0
    dict for {unit count} $tally {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    return $best
}

proc unit_by_sinks {inst} {
    if {[info exists ::sink_unit($inst)]} {
        return $::sink_unit($inst)
    }
    set ::sink_unit($inst) ""
    set tally {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach sink [$net getITerms] {
            if {[$sink getIoType] eq "INPUT"} {
                set unit [unit_by_sinks [$sink getInst]]
                if {$unit ni {"" pads tree}} {
                    dict incr tally $unit
                }
            }
        }
    }
    set ::sink_unit($inst) [majority $tally]
    return $::sink_unit($inst)
}

proc unit_by_sources {inst} {
    if {[info exists ::source_unit($inst)]} {
        return $::source_unit($inst)
    }
    set ::source_unit($inst) ""
    set tally {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach source [$net getITerms] {
            if {[$source getIoType] eq "OUTPUT"} {
                set unit [unit_by_sinks [$source getInst]]
                if {$unit eq ""} {
                    set unit [unit_by_sources [$source getInst]]
                }
                if {$unit ni {"" tree}} {
                    dict incr tally $unit
                }
            }
        }
    }
    set ::source_unit($inst) [majority $tally]
    return $::source_unit($inst)
}

set units {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set unit [unit_by_sinks $inst]
    if {$unit eq ""} {
        set unit [unit_by_sources $inst]
    }
    if {$unit eq ""} {
        set unit other
    }
    dict set units $name $unit
}

# sram pins and the nets that feed only sram pins
# their activity is then cleared, keeping each duty, so that what remains of a macro is its clock and access power
set macro_cells [get_cells -filter "ref_name =~ RM_*" *]
set macro_pins {}
set feeders {}
foreach macro $macro_cells {
    foreach pin [get_pins -of_objects $macro] {
        if {[regexp {/A_(BIST_)?CLK$} [get_full_name $pin]] || [get_property $pin direction] ni {input output}} {
            continue
        }
        lappend macro_pins $pin
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set only_macros 1
        foreach load $loads {
            if {![string match RM_* [get_property [get_cells -of_objects $load] ref_name]]} {
                set only_macros 0
                break
            }
        }
        if {$only_macros} {
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set feeders [get_full_name $driver] $driver
            }
        }
    }
}

# sram access, address and data rates per cycle of clk
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
set macro_rows {}
foreach macro $macro_cells {
    set name [string map {\\ {}} [get_full_name $macro]]
    set rates {}
    foreach {kind pattern} {enable A_MEN write A_WEN address A_ADDR* data A_DIN* output A_DOUT*} {
        set toggles 0.0
        set duty 0.0
        foreach pin [get_pins -of_objects $macro -filter "lib_pin_name =~ $pattern"] {
            lassign [get_property $pin activity] density duty
            set toggles [expr {$toggles + $density * $period}]
        }
        dict set rates $kind [list $toggles $duty]
    }
    dict set macro_rows $name $rates
}

# every duty is read before any activity is cleared, because a read after a change propagates the whole design again
proc duties {pins} {
    lmap pin $pins {list $pin [lindex [get_property $pin activity] 1]}
}

proc activity_cleared {pins} {
    foreach pair $pins {
        lassign $pair pin duty
        set_power_activity -pins $pin -density 0 -duty $duty
    }
}

proc power_of {names} {
    set sum {0.0 0.0 0.0}
    foreach name $names {
        set power [sta::instance_power $::sta_instance($name) $::scene]
        set sum [lmap a $sum b [lrange $power 0 2] {expr {$a + $b}}]
    }
    return $sum
}

# register pins and their rates
set register_names {}
dict for {name row} $instances {
    if {[lindex $row 0] eq "registers"} {
        lappend register_names $name
    }
}
set register_rows {}
set register_pins {}
foreach name $register_names {
    set clock_density 0.0
    set output_density 0.0
    foreach pin [get_pins -of_objects $sta_instance($name)] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && [get_property $pin is_register_clock]} {
            set clock_density [lindex [get_property $pin activity] 0]
        } elseif {$direction in {input output}} {
            if {$direction eq "output"} {
                set output_density [lindex [get_property $pin activity] 0]
            }
            lappend register_pins $pin
        }
    }
    dict set register_rows $name [list $clock_density $output_density]
}
set register_pins [duties $register_pins]
set held_pins [duties [concat $macro_pins [dict values $feeders]]]

# sram access power, with the sram inputs and outputs and their feeding nets held
set feeder_cells [lsort -unique [lmap driver [dict values $feeders] {
    string map {\\ {}} [get_full_name [get_cells -of_objects $driver]]
}]]
set feeders_before [power_of $feeder_cells]
activity_cleared $held_pins
set feeders_after [power_of $feeder_cells]
foreach macro $macro_cells {
    set name [string map {\\ {}} [get_full_name $macro]]
    dict set macro_access $name [lindex [sta::instance_power $macro $scene] 0]
}

# register clock pins, with every other pin of a register cleared
activity_cleared $register_pins
foreach name $register_names {
    set clock_internal [lindex [sta::instance_power $sta_instance($name) $scene] 0]
    dict set register_rows $name [linsert [dict get $register_rows $name] 0 $clock_internal]
}

# sign-off's own power of each instance, to place the difference between the two timers
set signoff_power {}
if {[info exists ::env(BREAKDOWN_SIGNOFF)]} {
    set file [open $::env(BREAKDOWN_SIGNOFF)/report.json]
    regexp {"power_mw":\s*([0-9.eE+-]+)} [read $file] -> signoff_mw
    close $file
    set file [open $::env(BREAKDOWN_SIGNOFF)/power/instances.tsv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line \t] name - internal switching leakage
        dict set signoff_power $name [expr {$internal + $switching + $leakage}]
    }
    close $file
}
set compared [expr {[dict size $signoff_power] > 0}]

# totals by group and by unit
proc add {table key values} {
    upvar $table sums
    if {![info exists sums($key)]} {
        set sums($key) {0.0 0.0 0.0}
    }
    set sums($key) [lmap a $sums($key) b $values {expr {$a + $b}}]
}

proc accumulate {table key value} {
    upvar $table sums
    if {![info exists sums($key)]} {
        set sums($key) 0.0
    }
    set sums($key) [expr {$sums($key) + $value}]
}

set total {0.0 0.0 0.0}
dict for {name row} $instances {
    lassign $row group internal switching leakage physical
    set unit [dict get $units $name]
    set power [list $internal $switching $leakage]
    set total [lmap a $total b $power {expr {$a + $b}}]
    set parts [list $group $power]
    if {$group eq "registers"} {
        set clock_internal [lindex [dict get $register_rows $name] 0]
        set parts [list clock_pins [list $clock_internal 0.0 0.0] \
            registers [list [expr {$internal - $clock_internal}] $switching $leakage]]
        incr register_count($unit)
    }
    foreach {part values} $parts {
        add by_group $part $values
        add matrix $unit,$part $values
    }
    add by_unit $unit $power
    if {!$physical} {
        incr cell_count($unit)
    }

    # the difference in a register is put on its clock pin, where it arises
    if {$compared} {
        set difference [expr {[dict get $signoff_power $name] - $internal - $switching - $leakage}]
        accumulate group_difference [expr {$group eq "registers" ? "clock_pins" : $group}] $difference
        accumulate unit_difference $unit $difference
    }
}
set total_mw [expr {[tcl::mathop::+ {*}$total] * 1e3}]

# leaf cells of the clock tree and the clock pins that they drive
set leaf {0 0 0.0}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[lindex [dict get $instances $name] 0] ne "tree"} {
        continue
    }
    set sinks 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {[$term getIoType] ne "OUTPUT" || $net eq "NULL"} {
            continue
        }
        foreach sink [$net getITerms] {
            set sink_name [string map {\\ {}} [[$sink getInst] getName]]
            if {[$sink getIoType] eq "INPUT" && [lindex [dict get $instances $sink_name] 0] in {registers gates}} {
                incr sinks
            }
        }
    }
    if {$sinks > 0} {
        lassign $leaf cells pins power
        set power [expr {$power + [tcl::mathop::+ {*}[lrange [dict get $instances $name] 1 3]]}]
        set leaf [list [incr cells] [incr pins $sinks] $power]
    }
}

proc table_line {file label values total_mw difference extra} {
    lassign [lmap value $values {expr {$value * 1e3}}] internal switching leakage
    set sum [expr {$internal + $switching + $leakage}]
    set line [format "%-34s %9.3f %9.3f %9.3f %9.3f %6.1f%%" $label $internal $switching $leakage $sum \
        [expr {100.0 * $sum / $total_mw}]]
    if {$difference ne ""} {
        append line [format " %9.3f" [expr {$sum + $difference * 1e3}]]
    }
    puts $file $line$extra
}

set report [open $out/breakdown.txt w]
puts $report "power of the $run run, typical corner, [file tail $::env(BREAKDOWN_SPEF)], activity of [file tail $::env(BREAKDOWN_ACTIVITY)]"
puts $report [format "pins annotated: %d of %d" $annotated [expr {$annotated + $unannotated}]]
puts $report ""
puts $report [format "%-34s %9s %9s %9s %9s %7s%s" group internal switching leakage total share \
    [expr {$compared ? [format " %9s" sign-off] : ""}]]
foreach {group label} $group_names {
    if {![info exists by_group($group)]} {
        set by_group($group) {0.0 0.0 0.0}
    }
    set difference [expr {$compared ? ([info exists group_difference($group)] ? $group_difference($group) : 0.0) : ""}]
    table_line $report $label $by_group($group) $total_mw $difference ""
}
table_line $report total $total $total_mw [expr {$compared ? ($signoff_mw - $total_mw) * 1e-3 : ""}] ""
puts $report ""
puts $report [format "%-34s %9s %9s %9s %9s %7s%s %9s %6s" unit internal switching leakage total share \
    [expr {$compared ? [format " %9s" sign-off] : ""}] registers cells]
foreach {unit label} $unit_names {
    if {![info exists by_unit($unit)]} {
        continue
    }
    set registers [expr {[info exists register_count($unit)] ? $register_count($unit) : 0}]
    set cells [expr {[info exists cell_count($unit)] ? $cell_count($unit) : 0}]
    set difference [expr {$compared ? $unit_difference($unit) : ""}]
    table_line $report $label $by_unit($unit) $total_mw $difference [format " %9d %6d" $registers $cells]
}
table_line $report total $total $total_mw [expr {$compared ? ($signoff_mw - $total_mw) * 1e-3 : ""}] ""

if {$compared} {
    puts $report ""
    puts $report [format "sign-off power_mw %.3f, breakdown %.3f, difference %+.3f mW (%+.2f%%)" $signoff_mw $total_mw \
        [expr {$total_mw - $signoff_mw}] [expr {100.0 * ($total_mw - $signoff_mw) / $signoff_mw}]]
    set instances_mw [expr {[tcl::mathop::+ {*}[dict values $signoff_power]] * 1e3}]
    puts $report [format "sign-off's instance powers add up to %.3f mW" $instances_mw]
}

# clock leaves and srams
puts $report ""
lassign $leaf cells pins power
puts $report [format "leaf clock cells: %d, %.3f mW, driving %d clock pins of registers and clock gates" $cells \
    [expr {$power * 1e3}] $pins]
puts $report [format "cells that feed only sram pins: %d, %.3f mW, %.3f mW with those nets held" [llength $feeder_cells] \
    [expr {[tcl::mathop::+ {*}$feeders_before] * 1e3}] [expr {[tcl::mathop::+ {*}$feeders_after] * 1e3}]]
close $report

# unit by group
set file [open $out/units.tsv w]
puts $file [join [list unit group internal_mw switching_mw leakage_mw total_mw] \t]
foreach {unit -} $unit_names {
    foreach {group -} $group_names {
        if {[info exists matrix($unit,$group)]} {
            set values [lmap value $matrix($unit,$group) {format %.4f [expr {$value * 1e3}]}]
            puts $file [join [list $unit $group {*}$values [format %.4f [expr {[tcl::mathop::+ {*}$matrix($unit,$group)] * 1e3}]]] \t]
        }
    }
}
close $file

# registers by name, the bits of a bus and the copies of a generate loop taken together
# a bus loads a new value in at least as many cycles as its busiest bit toggles
set groups {}
dict for {name row} $register_rows {
    lassign $row clock_internal clock_density output_density
    regsub {\$.*$} $name "" bus
    regsub {\[\d+\]$} $bus "" bus
    regsub -all {\[\d+\]} $bus {[*]} register
    set toggles [expr {$clock_density > 0 ? 2.0 * $output_density / $clock_density : 0.0}]
    lassign [lrange [dict get $instances $name] 1 3] internal switching leakage
    set rest [expr {$internal - $clock_internal + $switching + $leakage}]
    set theirs [expr {$compared ? [dict get $signoff_power $name] - $rest : 0.0}]
    set enable [expr {[string match {*$_DFFE_*} $name] ? "yes" : "no"}]
    set key [list [dict get $units $name] $register $enable]
    accumulate bits $key 1
    accumulate clock_sum $key $clock_internal
    accumulate signoff_sum $key $theirs
    accumulate rest_sum $key $rest
    accumulate toggle_sum $key $toggles
    accumulate bus_bits $key,$bus 1
    if {![info exists busiest($key,$bus)] || $toggles > $busiest($key,$bus)} {
        set busiest($key,$bus) $toggles
    }
    dict set groups $key $bus 1
}
set lines {}
dict for {key buses} $groups {
    set load 0.0
    set highest 0.0
    foreach bus [dict keys $buses] {
        set load [expr {$load + $bus_bits($key,$bus) * $busiest($key,$bus)}]
        set highest [expr {max($highest, $busiest($key,$bus))}]
    }
    set count [expr {int($bits($key))}]
    lappend lines [list {*}$key $count [dict size $buses] [expr {$clock_sum($key) * 1e3}] [expr {$signoff_sum($key) * 1e3}] \
        [expr {$rest_sum($key) * 1e3}] [expr {$toggle_sum($key) / $count}] [expr {$load / $count}] $highest]
}
set file [open $out/registers.tsv w]
puts $file [join [list unit register enable bits buses clock_pin_mw clock_pin_signoff_mw data_output_mw \
    toggles_per_bit busiest_bit busiest_bit_highest] \t]
foreach line [lsort -real -decreasing -index 5 $lines] {
    puts $file [join [concat [lrange $line 0 4] [lmap value [lrange $line 5 end] {format %.4f $value}]] \t]
}
close $file

# srams
set file [open $out/macros.tsv w]
puts $file [join [list macro unit enable_duty write_duty address_toggles data_toggles output_toggles \
    internal_mw access_mw pins_mw] \t]
foreach macro $macro_cells {
    set name [string map {\\ {}} [get_full_name $macro]]
    set rates [dict get $macro_rows $name]
    set internal [lindex [dict get $instances $name] 1]
    set access [dict get $macro_access $name]
    set values [list [lindex [dict get $rates enable] 1] [lindex [dict get $rates write] 1] \
        [lindex [dict get $rates address] 0] [lindex [dict get $rates data] 0] [lindex [dict get $rates output] 0] \
        [expr {$internal * 1e3}] [expr {$access * 1e3}] [expr {($internal - $access) * 1e3}]]
    puts $file [join [list $name [dict get $units $name] {*}[lmap value $values {format %.4f $value}]] \t]
}
close $file

set file [open $out/breakdown.txt]
puts -nonewline [read $file]
close $file
