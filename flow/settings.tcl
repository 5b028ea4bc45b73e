set design hinnoya_chip
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads 8
set_thread_count $threads

# views
set tech_lef $platform/lef/sg13g2_tech.lef
set macro_masters {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef]
foreach master $macro_masters {
    lappend cell_lefs $platform/lef/$master.lef
}

set corner_names {slow fast}
set liberty(slow) [list \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set liberty(fast) [list \
    $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach master $macro_masters {
    lappend liberty(slow) $platform/lib/${master}_slow_1p08V_125C.lib
    lappend liberty(fast) $platform/lib/${master}_fast_1p32V_m55C.lib
}
set sdc_file constraints/func.sdc

# floorplan
set site CoreSite
# the core side is a whole number of 30.24 um, the least common multiple of site width and row height
set core_side 1905.12
set seal_offset 140.0
set pad_depth 180.0
set ring_gap 50.0
set core_offset [expr {$seal_offset + $pad_depth + $ring_gap}]
set die_side [expr {$core_side + 2 * $core_offset}]
set pads_file flow/pads.tcl
# edges whose pad list runs north to south
set pads_descending {west east}
set pad_corner sg13g2_Corner
set pad_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}

# macro bands, in core coordinates
set macro_halo 10.0
set channel_height 80.0
set merge_band_right 230.0
set queue_band_left [expr {$merge_band_right + $macro_halo}]
set clock_channel_width 90.0
set keepout_side 300.0
set utilization_target 53.0

# power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 8.0
set strap_width 10.0
set strap_pitch 150.0
set merge_strap_pitch 50.0
set sram_strap_width 2.8
set sram_strap_pitch 20.0

# placement
# signals may use Metal1 to Metal5, and the router starts at Metal2 because Metal1 holds the rails and the pins
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
set place_density 0.62
set scan_chains 4
set scan_swap {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

proc read_views {} {
    foreach lef [concat [list $::tech_lef] $::cell_lefs] {
        read_lef $lef
    }
    define_corners {*}$::corner_names
    foreach corner $::corner_names {
        foreach lib $::liberty($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_stage {name} {
    read_views
    read_db $::build/$name.odb
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VDD -pin_pattern {^vdd$}
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    add_global_connection -net VSS -pin_pattern {^vss$}
    add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
    add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
    global_connect
}
