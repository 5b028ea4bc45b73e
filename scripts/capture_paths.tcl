source flow/settings.tcl
set_thread_count 4

set layout $::env(CAPTURE_DEF)
set corner $::env(CAPTURE_CORNER)
set domains_file $::env(CAPTURE_DOMAINS)

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach lib $liberty($corner) {
    read_liberty $lib
}
read_def $layout

# functional domain of each register, from the functional constraints
if {$::env(CAPTURE_STEP) eq "domains"} {
    read_sdc $sdc_file
    set file [open $domains_file w]
    foreach clock {trace_clk ring_clk} {
        foreach inst [all_registers -clock $clock -cells] {
            puts $file "[get_full_name $inst] $clock"
        }
    }
    close $file
    exit
}

read_sdc $capture_sdc
set_propagated_clock [all_clocks]
read_spef $::env(CAPTURE_SPEF)

set domain_of [dict create]
set file [open $domains_file]
foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
        dict set domain_of {*}$line
    }
}
close $file

proc domain {pin} {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $::domain_of $inst]} {
        return [dict get $::domain_of $inst]
    }
    return clk
}

# worst hold paths of the capture cycle by kind
# a path to a scan data pin is a shift path, which the capture cycle also times because the cells' checks on
# SCD do not depend on SCE
set paths [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 1.0]
set worst [dict create]
foreach path $paths {
    set end [$path pin]
    set start [[[$path path] start_path] pin]
    set end_name [get_full_name $end]
    set end_master [[[$end instance] liberty_cell] name]
    set start_master ""
    if {![$start is_top_level_port]} {
        set start_master [[[$start instance] liberty_cell] name]
    }
    if {[string match */SCD $end_name] || [string match */SCE $end_name]} {
        set kind "shift path (SCD)"
    } elseif {[string match RM_IHPSG13_* $start_master]} {
        set kind "from a macro output"
    } elseif {[string match RM_IHPSG13_* $end_master]} {
        set kind "into a macro input"
    } elseif {[string match sg13g2_dllrq* $start_master] || [string match sg13g2_dllrq* $end_master]} {
        set kind "through a lockup latch"
    } elseif {$end_master eq $clock_gate_cell} {
        set kind "clock gate enable"
    } elseif {$start_master eq ""} {
        set kind "from a port"
    } elseif {[domain $start] ne [domain $end]} {
        set kind "[domain $start] to [domain $end] register"
    } else {
        set kind "[domain $end] register to register"
    }
    dict lappend worst $kind [list [$path slack] [get_full_name $start] $end_name]
}

puts "capture hold at $corner, paths within 1 ns of slack: [llength $paths]"
foreach kind [lsort [dict keys $worst]] {
    set list [lsort -real -index 0 [dict get $worst $kind]]
    puts [format "%-34s %6d paths, worst %.3f ns" $kind [llength $list] [expr {[lindex $list 0 0] * 1e9}]]
    foreach entry [lrange $list 0 2] {
        lassign $entry slack start end
        puts [format "    %7.3f  %s -> %s" [expr {$slack * 1e9}] $start $end]
    }
}

# scan_en between the last shift and the capture edge
# every mode holds scan_en, so its tree to the scan selects and the clock gates' test enables is timed here with
# the tester's strobes
set strobe [expr {[info exists ::env(CAPTURE_SCAN_EN_DELAYS)] ? $::env(CAPTURE_SCAN_EN_DELAYS) : "2.0 16.0"}]
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -min [lindex $strobe 0] [get_ports scan_en]
set_input_delay -clock clk -max [lindex $strobe 1] [get_ports scan_en]
set misses {}
foreach {side word} {max setup min hold} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
    set worst ""
    foreach path $paths {
        if {$worst eq "" || [$path slack] < [$worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "no $word path from scan_en"
    }
    puts [format "scan_en %-5s %6d paths, worst %.3f ns at %s" $word [llength $paths] \
        [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
    if {[$worst slack] < 0} {
        lappend misses [format "%s %.3f ns at %s" $word [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
    }
}
if {[llength $misses]} {
    puts "capture_paths FAIL: scan_en [join $misses {, }]"
    exit 1
}
