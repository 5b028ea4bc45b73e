set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(SYNTH_OUT)
set window $::env(WINDOW)
set top hinnoya_chip
file mkdir $out

set_thread_count 8

# slow corner views, memories last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
# the memories' sizes from the make include; a derivative adds its own
set memories [expr {[info exists ::env(MEMORY_SIZES)] ? $::env(MEMORY_SIZES) : {256x48 256x64 64x64}}]
foreach memory $memories {
    read_liberty $platform/lib/RM_IHPSG13_1P_${memory}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# pads only where the RTL places them; the rest as the platform bars them
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# registers pair by name with the RTL, as sign-off compares them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
# the RTL file list: rtl/files.f, or the list of a patched copy
set rtl_list [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "rtl/files.f"}]
set list [open $rtl_list]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
        lappend sources $line
    }
}
close $list
read_rtl -top $top -parameter WINDOW=$window {*}$sources
link_design

# a speed grade's settings file, which the constraints read for its period, lies in a folder of its own
set sdc_dirs [list -read_dir /opt/signoff]
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    lappend sdc_dirs -read_dir [file dirname $::env(FLOW_GRADE)]
}
read_sdc {*}$sdc_dirs constraints/func.sdc

# the chip's own clock gates stay even where a mode holds them open
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

set_layout_estimate -figures {aim 0.9}
synthesize -stages $out/stages
write_netlist $out/$top.v

report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_estimate > $out/estimate.rpt

# counts for the window choice: logic leaves out buffers and ties
set counts [dict create cells 0 standard 0 logic 0 registers 0 macros 0 pads 0]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    dict incr counts cells
    if {[string match RM_IHPSG13_* $ref]} {
        dict incr counts macros
    } elseif {[string match sg13g2_IOPad* $ref]} {
        dict incr counts pads
    } else {
        dict incr counts standard
        if {[string match sg13g2_*df* $ref]} {
            dict incr counts registers
        }
        if {![string match sg13g2_buf_* $ref] && ![string match sg13g2_tie* $ref]} {
            dict incr counts logic
        }
    }
}
set report [open $out/counts.rpt w]
puts $report "window $window"
dict for {name count} $counts {
    puts $report "$name $count"
}
close $report
