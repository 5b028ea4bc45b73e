source flow/settings.tcl
set_thread_count 4

set layout $::env(POWER_DEF)
set windows_file $::env(POWER_WINDOWS)
set parasitics [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
set scope power_compare/bench/dut

# typical corner
foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach master $macro_masters {
    read_liberty $platform/lib/${master}_typ_1p20V_25C.lib
}
read_def $layout
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {$parasitics ne ""} {
    read_spef $parasitics
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# one dump a window: run, kind, start and end in ns, file
set list [open $windows_file]
set windows {}
foreach line [split [read $list] "\n"] {
    if {[llength $line] == 5} {
        lappend windows $line
    }
}
close $list

set results {}
set spans {}
set coverage {}
set failures {}
foreach window $windows {
    lassign $window run kind from to dump
    read_vcd -scope $scope $dump

    # a dump that names few pins leaves the power to default activities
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
    set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
    if {$share < 95.0} {
        lappend failures [format "the $run $kind dump gives the activity of %.1f%% of the pins" $share]
    }

    set total [lindex [sta::design_power [sta::cmd_scene]] 3]
    dict set results $run $kind [expr {$total * 1e3}]
    dict set spans $run $kind [list $from $to]
    dict set coverage $run $kind $share
    puts "power of $run $kind, $from to $to ns: [format %.2f [expr {$total * 1e3}]] mW"
    report_power
}

# the virus's steady window against every window of the workload
# its whole stretch at the port's peak, merge held or not, must also pass the workload's steady window
puts ""
puts "power at the typical corner, [expr {$parasitics eq "" ? "placement estimate" : $parasitics}]"
puts [format "%-10s %-10s %10s %10s %13s %10s" run window from_us to_us annotated_pct power_mw]
foreach run [dict keys $results] {
    dict for {kind power} [dict get $results $run] {
        lassign [dict get $spans $run $kind] from to
        puts [format "%-10s %-10s %10.2f %10.2f %13.1f %10.2f" $run $kind [expr {$from / 1e3}] [expr {$to / 1e3}] \
            [dict get $coverage $run $kind] $power]
    }
}
foreach {virus_kind workload_kind} {steady steady steady port steady drain port steady} {
    if {![dict exists $results virus $virus_kind] || ![dict exists $results workload $workload_kind]} {
        lappend failures "no $virus_kind window of the virus run or no $workload_kind window of the workload run"
        continue
    }
    set virus [dict get $results virus $virus_kind]
    set power [dict get $results workload $workload_kind]
    set margin [expr {100.0 * ($virus - $power) / $power}]
    set result [expr {$virus > $power ? "pass" : "FAIL"}]
    puts [format "virus %s %.2f mW against workload %s %.2f mW: %+.1f%% %s" $virus_kind $virus $workload_kind $power $margin $result]
    if {$result ne "pass"} {
        lappend failures "the workload's $workload_kind window draws more than the virus's $virus_kind window"
    }
}
foreach failure $failures {
    puts "FAIL $failure"
}
exit [expr {[llength $failures] > 0}]
