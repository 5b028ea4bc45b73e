source flow/settings.tcl
set_thread_count 4

set layout [expr {[info exists ::env(CLOCK_DEF)] ? $::env(CLOCK_DEF) : "$build/cts.def"}]
set constraints [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : $sdc_file}]
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set insertion_limit 3.5
set skew_limit 0.6

# slow corner only
foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach lib $liberty(slow) {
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

# sinks: register clock pins and both clock pins of every memory
set sinks [all_registers -clock_pins]
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
        lappend sinks $pin
    }
}

# a clock is known by its source port
set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_of [get_full_name $source] [get_name $clock]
    }
}

# insertion from the port to the rising edge at each sink, late arrivals with the constraints' derates
# sinks behind an inverter take the falling edge of the port, whose pad delay differs, so they are a group of their own
# the timer finds arrivals only when a report asks for them, and the path queries below are no report
sta::find_timing 1
set unclocked {}
set arrivals {}
foreach pin $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set start [$path start_path]
    set source [get_full_name [$start pin]]
    set clock [expr {[dict exists $clock_of $source] ? [dict get $clock_of $source] : $source}]
    if {[$start edge] eq "v"} {
        append clock " fall"
    }
    set insertion [expr {([$path arrival] - [$start arrival]) * 1e9}]
    dict lappend arrivals $clock [list $insertion [get_full_name $pin]]
}

puts ""
puts "clock insertion and skew at the slow corner, [llength $sinks] sinks, [expr {$parasitics eq "" ? "placement estimate" : $parasitics}]"
puts [format "%-14s %6s %9s %9s %9s %10s %8s  %s" clock sinks min_ns max_ns skew_ns limit_ns result latest]
set misses 0
foreach clock [lsort [dict keys $arrivals]] {
    set list [dict get $arrivals $clock]
    set sorted [lsort -real -index 0 $list]
    lassign [lindex $sorted 0] earliest
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set result pass
    if {$latest > $insertion_limit || $skew > $skew_limit} {
        set result FAIL
        incr misses
    }
    puts [format "%-14s %6d %9.3f %9.3f %9.3f %4.1f / %3.1f %8s  %s" \
        $clock [llength $list] $earliest $latest $skew $insertion_limit $skew_limit $result $latest_pin]
}
if {[llength $unclocked]} {
    incr misses
    puts "FAIL [llength $unclocked] sinks reached by no clock, such as [lindex $unclocked 0]"
}
if {[dict size $arrivals] == 0} {
    incr misses
    puts "FAIL no clocked sink found"
}
exit [expr {$misses > 0}]
