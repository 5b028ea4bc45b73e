source scripts/view_settings.tcl
set_thread_count 4

set final $::env(VIEW_FINAL)
set corner $::env(VIEW_CORNER)

# the view's own parasitics, and in sign-off's timer also those that sign-off's timing reads
# sign-off's are read first, because they hold no port nets and would leave the view's port nets in place
set parasitics {}
if {[info exists ::env(VIEW_SIGNOFF_SPEF)]} {
    lappend parasitics signoff $::env(VIEW_SIGNOFF_SPEF)
}
lappend parasitics view $::env(VIEW_SPEF)
set result [open $::env(VIEW_TIMES) w]

# the sign-off corner's cell, pad and memory views
set corner_views {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_corner pad_corner memory_corner
foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$pad_corner.lib
foreach master $macro_masters {
    read_liberty $platform/lib/${master}_$memory_corner.lib
}
read_def $final.def

# the functional view's constraints without the board's driving cells, as the view was written
set source [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not [split [read $source] "\n"] "set_driving_cell *"]
close $source
set sdc [file rootname $::env(VIEW_TIMES)].sdc
set target [open $sdc w]
puts $target [join $lines "\n"]
close $target
set ::clock_tree_built 1
forget_product_settings
read_sdc $sdc

# the checks that sign-off's timing turns on
if {[info exists ::env(VIEW_SIGNOFF_SPEF)]} {
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

# a view carries no clock uncertainty, which its user adds
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# a delay bound on an input is no clock relation, and a view gives the clocked check in its place
# the view writer leaves out exceptions that end at a port, so they are taken out here too
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] eq "input"} {
        unset_path_exceptions -setup -from $port
    } else {
        unset_path_exceptions -to $port
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set clocks {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated] == 0} {
        lappend clocks [get_name $clock]
    }
}
puts $result "clock_ports $clock_ports"

# worst path of each port against each clock, with the port's delay at that clock's edge
proc worst_ends {ends clock} {
    set worst ""
    foreach end $ends {
        set start_clock [get_property $end startpoint_clock]
        set end_clock [get_property $end endpoint_clock]
        if {$start_clock eq "" || $end_clock eq ""} {
            continue
        }
        if {[get_name $start_clock] ne $clock || [get_name $end_clock] ne $clock} {
            continue
        }
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc measure {source spef condition slew load direction} {
    set_input_transition $slew [all_inputs]
    set_load [expr {$load + [dict get $::plate $source]}] [all_outputs]
    # loads set after the parasitics are timed wrongly until these are read again
    read_spef $spef
    puts $::result "parasitics $source"
    puts $::result "condition $condition $slew $load"

    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {$name in $::clock_ports || [get_property $port direction] ne $direction} {
            continue
        }
        foreach clock $::clocks {
            set period [get_property [get_clocks $clock] period]
            if {$direction eq "input"} {
                set_input_delay 0 -clock $clock $port
                foreach {kind delay} {setup max hold min} {
                    foreach edge {rise fall} {
                        set ends [find_timing_paths -${edge}_from $port -path_delay $delay \
                            -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
                        set end [worst_ends $ends $clock]
                        if {$end eq ""} {
                            continue
                        }
                        # each port path is single-cycle on one clock, so a setup is the period less the slack
                        set slack [get_property $end slack]
                        set value [expr {$kind eq "setup" ? $period - $slack : -$slack}]
                        puts $::result [format "value %s %s %s %s %.5f" $kind $name $clock $edge $value]
                    }
                }
            } else {
                set_output_delay 0 -clock $clock $port
                foreach {kind delay} {delay_max max delay_min min} {
                    foreach edge {rise fall} {
                        set ends [find_timing_paths -${edge}_to $port -path_delay $delay \
                            -group_path_count 1000 -endpoint_path_count 100]
                        set end [worst_ends $ends $clock]
                        if {$end eq ""} {
                            continue
                        }
                        set arrival [get_property [lindex [get_property $end points] end] arrival]
                        puts $::result [format "value %s %s %s %s %.5f" $kind $name $clock $edge $arrival]
                    }
                }
            }
        }
    }
}

# sign-off's extraction writes no port nets, so with its parasitics the bond pad's plate, which the view puts into
# each output pin, is added to the board's load
set scale 1.0
foreach side {slow fast} {
    if {[string match $side* $corner]} {
        set scale $capacitance_scale($side)
    }
}
set plate [dict create view 0.0 signoff [expr {$bond_pad_capacitance * $scale}]]

# the board's conditions, then a driven slew and a lighter load between the table points
# the view's checks hold the derates, and its delays are left for the user's derates, so they are timed without
set slew $::env(VIEW_SLEW)
foreach {source spef} $parasitics {
    measure $source $spef board 0.0 10.0 input
    measure $source $spef driven $slew 4.0 input
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    measure $source $spef board 0.0 10.0 output
    measure $source $spef driven $slew 4.0 output
    foreach line [lsearch -all -inline $lines "set_timing_derate *"] {
        eval $line
    }
}
close $result
