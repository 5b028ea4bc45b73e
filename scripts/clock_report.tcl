source flow/settings.tcl
set_thread_count 4

set layout [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$build/cts.def"}]
set constraints [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : $sdc_file}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set sections [expr {[info exists ::env(CLOCK_SECTIONS)] ? $::env(CLOCK_SECTIONS) : "insertion memories"}]
set insertion_limit 3.5
set skew_limit 0.6
set bist_clock_limit 0.020

# one corner a run
foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach lib $liberty($corner) {
    read_liberty $lib
}
read_def $layout
read_sdc $constraints
set_propagated_clock [all_clocks]
if {$parasitics ne ""} {
    read_spef $parasitics
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# active edge of a clock pin, from its cell's clock-to-output arcs, else from the checks it clocks
# a latch opens at its active edge, so GATE_N counts at the fall
set edge_of {}
proc active_edge {pin} {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
        return ""
    }
    set port [get_name [$pin port]]
    set key "[$cell name]/$port"
    if {![dict exists $::edge_of $key]} {
        set edge ""
        foreach roles {{{Reg Clk to Q} {Latch En to Q}} {setup hold}} {
            foreach arc_set [$cell timing_arc_sets] {
                if {[[$arc_set from] name] ne $port || [$arc_set role] ni $roles} {
                    continue
                }
                set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
                break
            }
            if {$edge ne ""} {
                break
            }
        }
        dict set ::edge_of $key $edge
    }
    return [dict get $::edge_of $key]
}

# sinks: clock pins of registers and latches, and every clock pin of the memories
# the spare flops' clock pins are tied low until a metal-only change puts one on a leaf
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {![string match spare_* [get_full_name $pin]]} {
        dict set sinks [get_full_name $pin] $pin
    }
}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macro_masters [[$inst getMaster] getName] 1
    }
}
foreach master [dict keys $macro_masters] {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"]] {
        if {[active_edge $pin] ne ""} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
}

# clock pins of the clock gates: a cell whose clock pin clocks a check and has no clock-to-output arc of a
# register or latch, such as an integrated clock gate
set gate_pin_of {}
foreach master [dict keys [dict create {*}[concat {*}[lmap inst [[ord::get_db_block] getInsts] \
        {list [[$inst getMaster] getName] 1}]]]] {
    set cell [get_lib_cells -quiet */$master]
    if {$cell eq ""} {
        continue
    }
    set check_pin ""
    set stores 0
    foreach arc_set [[lindex $cell 0] timing_arc_sets] {
        if {[$arc_set role] in {{Reg Clk to Q} {Latch En to Q}}} {
            set stores 1
        } elseif {[$arc_set role] eq "setup"} {
            set check_pin [[$arc_set from] name]
        }
    }
    if {!$stores && $check_pin ne ""} {
        dict set gate_pin_of $master $check_pin
    }
}
set gate_sinks 0
foreach master [dict keys $gate_pin_of] {
    foreach pin [get_pins -quiet -of_objects [get_cells -filter "ref_name == $master"] \
            -filter "lib_pin_name == [dict get $gate_pin_of $master]"] {
        dict set sinks [get_full_name $pin] $pin
        incr gate_sinks
    }
}

# a clock is known by its source port
set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of [get_full_name $source] [get_name $clock]
    }
}

# insertion from the port to each sink at its active edge, midway between the early and the late arrival, so
# that the constraints' derates cancel
# the timer finds arrivals only when a report asks for them, and the path queries below are no report
sta::find_timing 1
set unclocked {}
set arrivals {}
set insertion_of {}
foreach pin [dict values $sinks] {
    set edge [active_edge $pin]
    if {$edge eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
        if {$path eq "NULL" || $path eq ""} {
            break
        }
        set start [$path start_path]
        lappend times [expr {([$path arrival] - [$start arrival]) * 1e9}]
    }
    if {[llength $times] < 2} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set source [get_full_name [$start pin]]
    set clock [expr {[dict exists $clock_of $source] ? [dict get $clock_of $source] : $source}]
    set pad_edge [expr {[$start edge] eq "v" ? "fall" : "rise"}]
    set insertion [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
    dict lappend arrivals $clock [list $insertion [get_full_name $pin] $pad_edge]
    dict set insertion_of [get_full_name $pin] $insertion
}

proc spread {list} {
    set sorted [lsort -real -index 0 $list]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    return [list [llength $list] $earliest $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
}

# one figure a clock over all its sinks, then the sinks of each pad edge as detail
set misses 0
if {"insertion" in $sections} {
    puts ""
    puts "clock insertion and skew at the $corner corner, [file tail $constraints], [dict size $sinks] sinks\
        ($gate_sinks of them clock gates),\
        [expr {$parasitics eq "" ? "placement estimate" : $parasitics}]"
    puts [format "%-16s %6s %8s %8s %8s %10s %7s  %s" \
        clock sinks min_ns max_ns skew_ns limit_ns result "earliest, latest"]
    foreach clock [lsort [dict keys $arrivals]] {
        set list [dict get $arrivals $clock]
        lassign [spread $list] count earliest latest skew earliest_pin latest_pin
        set result pass
        if {$latest > $insertion_limit || $skew > $skew_limit} {
            set result FAIL
            incr misses
        }
        puts [format "%-16s %6d %8.3f %8.3f %8.3f %4.1f / %3.1f %7s  %s, %s" \
            $clock $count $earliest $latest $skew $insertion_limit $skew_limit $result $earliest_pin $latest_pin]
        foreach pad_edge {rise fall} {
            set part [lsearch -all -inline -index 2 $list $pad_edge]
            if {[llength $part]} {
                lassign [spread $part] count earliest latest skew earliest_pin latest_pin
                puts [format "  %-14s %6d %8.3f %8.3f %8.3f %18s  %s, %s" \
                    "pad $pad_edge" $count $earliest $latest $skew "" $earliest_pin $latest_pin]
            }
        }
    }
    if {[llength $unclocked]} {
        incr misses
        puts "FAIL [llength $unclocked] sinks reached by no clock at their active edge, such as [lindex $unclocked 0]"
    }
    if {[dict size $arrivals] == 0} {
        incr misses
        puts "FAIL no clocked sink found"
    }
}

if {"memories" ni $sections} {
    exit [expr {$misses > 0}]
}

# memories: A_CLK, A_BIST_CLK and the registers that take A_DOUT
# the macro launches A_DOUT from A_BIST_CLK in self-test while its Liberty times every read from A_CLK, so the two
# pins must arrive together; the lead of A_CLK over the A_DOUT registers is shown for the read budget, not judged
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pin_of [get_full_name [$pin instance]] [get_full_name $pin]
}
set data_pins {}
foreach pin [all_registers -data_pins] {
    dict set data_pins [get_full_name $pin] 1
}
proc sink_insertion {name} {
    return [expr {[dict exists $::insertion_of $name] ? [dict get $::insertion_of $name] : ""}]
}
proc signed {value} {
    set text [format %+.3f $value]
    if {$text in {+0.000 -0.000}} {
        return 0.000
    }
    return $text
}

set memories {}
foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_*"] {
    dict set memories [get_full_name $cell] $cell
}
puts ""
puts "memory clock pins at the $corner corner, [file tail $constraints], [dict size $memories] macros,\
    [expr {$parasitics eq "" ? "placement estimate" : $parasitics}], lead = earliest A_DOUT register - A_CLK"
puts [format "%8s %8s %8s %8s %6s %8s %8s %8s %7s  %s" \
    a_clk_ns bist_ns diff_ns limit_ns dout min_ns max_ns lead_ns result macro]
set far_bist {}
set without_registers {}
set worst_difference {}
set worst_lead {}
foreach memory [lsort [dict keys $memories]] {
    set outputs {}
    foreach pin [get_pins -of_objects [dict get $memories $memory]] {
        if {[string match A_DOUT* [get_name [$pin port]]]} {
            lappend outputs $pin
        }
    }

    # every register whose data pin the outputs reach, through any buffers and whatever the case analysis holds
    set registers {}
    if {[llength $outputs]} {
        foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all] {
            set instance [get_full_name [$pin instance]]
            if {[dict exists $data_pins [get_full_name $pin]] && [dict exists $clock_pin_of $instance]} {
                set insertion [sink_insertion [dict get $clock_pin_of $instance]]
                if {$insertion ne ""} {
                    dict set registers $instance $insertion
                }
            }
        }
    }

    set clock [sink_insertion $memory/A_CLK]
    set bist [sink_insertion $memory/A_BIST_CLK]
    set row [dict create clock - bist - difference - limit [format %.3f $bist_clock_limit] \
        count [dict size $registers] earliest - latest - lead - result pass]
    if {$clock ne ""} {
        dict set row clock [format %.3f $clock]
    }
    if {$bist ne ""} {
        dict set row bist [format %.3f $bist]
    }
    if {$clock eq "" || $bist eq ""} {
        dict set row result FAIL
        lappend far_bist $memory
    } else {
        set difference [expr {$bist - $clock}]
        dict set row difference [signed $difference]
        if {abs($difference) > $bist_clock_limit} {
            dict set row result FAIL
            lappend far_bist $memory
        }
        if {$worst_difference eq "" || abs($difference) > abs([lindex $worst_difference 0])} {
            set worst_difference [list $difference $memory]
        }
    }
    if {[dict size $registers] == 0} {
        dict set row result FAIL
        lappend without_registers $memory
    } else {
        set times [lsort -real [dict values $registers]]
        dict set row earliest [format %.3f [lindex $times 0]]
        dict set row latest [format %.3f [lindex $times end]]
        if {$clock ne ""} {
            set lead [expr {[lindex $times 0] - $clock}]
            dict set row lead [signed $lead]
            if {$worst_lead eq "" || $lead < [lindex $worst_lead 0]} {
                set worst_lead [list $lead $memory]
            }
        }
    }
    puts [format "%8s %8s %8s %8s %6d %8s %8s %8s %7s  %s" {*}[dict values $row] $memory]
}

if {[llength $worst_difference]} {
    lassign $worst_difference difference memory
    set summary [format "largest |A_BIST_CLK - A_CLK| %.3f ns at %s" [expr {abs($difference)}] $memory]
} else {
    set summary "no A_BIST_CLK and A_CLK pair timed"
}
if {[llength $worst_lead]} {
    lassign $worst_lead lead memory
    append summary ", smallest A_CLK lead [signed $lead] ns at $memory"
} else {
    append summary ", no A_CLK lead timed"
}
puts "memories at the $corner corner: $summary"
if {[dict size $memories] == 0} {
    incr misses
    puts "FAIL no memory macro found"
}
if {[llength $far_bist]} {
    incr misses
    puts [format "FAIL %d macros with A_BIST_CLK unclocked or more than %.3f ns from A_CLK, such as %s" \
        [llength $far_bist] $bist_clock_limit [lindex $far_bist 0]]
}
if {[llength $without_registers]} {
    incr misses
    puts "FAIL [llength $without_registers] macros with no clocked register on A_DOUT, such as\
        [lindex $without_registers 0]"
}
exit [expr {$misses > 0}]
