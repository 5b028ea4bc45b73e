source flow/settings.tcl
set_thread_count 4

set layout $::env(BUDGET_DEF)
set constraints [expr {[info exists ::env(BUDGET_SDC)] && $::env(BUDGET_SDC) ne "" ? $::env(BUDGET_SDC) : $sdc_file}]
set parasitics [expr {[info exists ::env(BUDGET_SPEF)] ? $::env(BUDGET_SPEF) : ""}]

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach lib $liberty(slow) {
    read_liberty $lib
}
read_def $layout
read_sdc $constraints

# clock tree
# before the tree a clock's register pins share a few large nets, and each leaf of a built tree holds one cluster, so
# a net on more than four clusters of clock pins means that the layout has no tree yet and the clocks stay ideal
set loads {}
foreach pin [all_registers -clock_pins] {
    set net [$pin net]
    if {$net ne "NULL"} {
        dict incr loads [get_full_name $net]
    }
}
set largest_load [tcl::mathfunc::max 0 {*}[dict values $loads]]
set clock_tree [expr {$largest_load > 0 && $largest_load <= 4 * $clock_cluster_size}]
if {$clock_tree} {
    set_propagated_clock [all_clocks]
}

if {$parasitics ne ""} {
    read_spef $parasitics
} else {
    # the platform's per-length wire values, not the extraction rules of the flow's own estimates, so a long wire
    # such as scan_out's reads slower here than in the flow's placement report
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# path sets
set register_of {}
foreach cell [all_registers -cells] {
    dict set register_of [get_full_name $cell] $cell
}
proc registers {pattern} {
    set cells {}
    dict for {name cell} $::register_of {
        if {[string match $pattern $name]} {
            lappend cells $cell
        }
    }
    return $cells
}
proc data_pins {pattern} {
    set cells [registers $pattern]
    if {![llength $cells]} {
        return {}
    }
    return [get_pins -quiet -of_objects $cells -filter "lib_pin_name == D"]
}

# each row: its name, its path options and what it needs; an option whose set came back empty fails the row, so
# that a missing clock or register never widens the row to every path
set rows {}
proc add_row {name options missing} {
    lappend ::rows [dict create name $name options $options missing $missing]
}

# memories
set register_data [all_registers -data_pins]
set memories {}
foreach cell [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_1P_*"] {
    dict set memories [get_full_name $cell] $cell
}
set inputs_of {}
foreach name [lsort [dict keys $memories]] {
    set cell [dict get $memories $name]
    regexp {RM_IHPSG13_1P_(\d+x\d+)} [get_property $cell ref_name] -> size
    set outputs {}
    foreach pin [get_pins -of_objects $cell] {
        set port [get_name [$pin port]]
        if {[string match A_DOUT* $port]} {
            lappend outputs $pin
        } elseif {[regexp {^A_(BIST_)?(ADDR|DIN|MEN|WEN|REN|BM)(\[\d+\])?$} $port] && [$pin liberty_port] ne "NULL"} {
            dict lappend inputs_of $size $pin
        }
    }
    add_row "sram read $size" [list -through $outputs -to $register_data] "registers on $name/A_DOUT"
}
foreach size [lsort [dict keys $inputs_of]] {
    add_row "sram input $size" [list -to [dict get $inputs_of $size]] "timed $size inputs"
}
if {![dict size $memories]} {
    add_row "sram read" [list -to {}] "RM_IHPSG13_1P_* macros"
}

# register read, tracker to trigger, merge select
add_row "register read" [list -from [registers u_core.u_reg_block.cmd_addr_q*] \
    -to [data_pins u_core.u_reg_block.rdata_q*]] "u_core.u_reg_block cmd_addr_q and rdata_q registers"
add_row "tracker to trigger" [list -from [registers u_core.u_task_tracker.offset_s4*] \
    -to [data_pins u_core.u_trigger_unit.trigger_fire_s5*]] "offset_s4 and trigger_fire_s5 registers"
add_row "merge slot to winner" [list -from [registers u_core.u_merge.gen_core*.u_window.g_slot*.slot_q*] \
    -to [data_pins u_core.u_merge.winner_entry_q*]] "head window slot and winner_entry_q registers"

# ports
add_row "scan_out" [list -to [get_ports -quiet {scan_out[*]}]] "scan_out ports"
add_row "trig_out" [list -to [get_ports -quiet {trig_out[*]}]] "trig_out ports"

# crossings and the chip reset
foreach {from to} {trace_clk clk clk trace_clk ring_clk clk clk ring_clk} {
    add_row "crossing $from to $to" [list -from [get_clocks -quiet $from] -to [get_clocks -quiet $to]] \
        "clocks $from and $to"
}
add_row "reset rst_n" [list -from [get_ports -quiet rst_n]] "rst_n port"

proc point_name {pin} {
    if {[$pin is_top_level_port]} {
        return [get_full_name $pin]
    }
    return [get_full_name [$pin instance]]
}

set core_clock [get_clocks -quiet clk]
set period [expr {$core_clock eq "" ? "no clk" : [format "%.3f ns (clk)" [get_property $core_clock period]]}]
puts ""
puts [format "timing budgets at %s, %s, slow corner, %s, %s, %s" $period [file tail $constraints] $layout \
    [expr {$parasitics eq "" ? "placement estimate" : $parasitics}] \
    [expr {$clock_tree ? "propagated clocks" : "ideal clocks (no clock tree in the layout)"}]]
puts [format "%-26s %9s %9s %8s  %s" row endpoints slack_ns result "worst path (start -> end)"]
set failures 0
set measured {}
foreach row $rows {
    set name [dict get $row name]
    set options [dict get $row options]
    set ends {}
    if {[lsearch -exact [dict values $options] {}] < 0} {
        set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 {*}$options]
    }
    if {![llength $ends]} {
        incr failures
        puts [format "%-26s %9d %9s %8s  no path found for %s" $name 0 - FAIL [dict get $row missing]]
        continue
    }

    set endpoints {}
    set worst ""
    foreach end $ends {
        dict set endpoints [get_full_name [$end pin]] 1
        if {$worst eq "" || [$end slack] < [$worst slack]} {
            set worst $end
        }
    }
    set slack [expr {[$worst slack] * 1e9}]
    set start [get_property $worst startpoint]
    set finish [$worst pin]
    puts [format "%-26s %9d %9.3f %8s  %s -> %s" $name [dict size $endpoints] $slack \
        [expr {$slack < 0 ? "violated" : "met"}] [point_name $start] [get_full_name $finish]]
    set through [expr {[dict exists $options -through] ? [list -through [dict get $options -through]] : {}}]
    lappend measured [list $slack $name $start $through $finish]
}
if {!$clock_tree} {
    puts "trig_out is timed against trig_clk's latency through the divider and its pad, which ideal clocks leave out"
}

set worst [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
if {$worst ne ""} {
    puts [format "worst setup slack of %s: %.3f ns, %s -> %s" [file tail $constraints] [expr {[$worst slack] * 1e9}] \
        [point_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
}

# the rows with least slack in full
# a register start is given as its instance, since the timer takes a path from a cell's clock pin, not its output
set full_paths 3
foreach entry [lrange [lsort -real -index 0 $measured] 0 [expr {$full_paths - 1}]] {
    lassign $entry slack name start through finish
    set from [expr {[$start is_top_level_port] ? [get_ports [get_full_name $start]] : [$start instance]}]
    puts ""
    puts [format "worst path of %s (%.3f ns)" $name $slack]
    report_checks -path_delay max -from $from {*}$through -to $finish \
        -format full_clock_expanded -fields {slew cap} -digits 3
}

if {$failures} {
    puts "budgets FAIL: $failures rows found no path"
}
exit [expr {$failures > 0}]
