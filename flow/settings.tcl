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
set bond_pad bondpad_70x70
set bond_pad_size 70.0
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/$bond_pad.lef]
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
# the memories' views give DOUT a capacitance limit of 6.4e-14 pF, which is their 64 fF load range written in farads,
# so the flow reads copies with the limit in pF to keep repairs from buffering every DOUT pin
set memory_views $build/lib
foreach master $macro_masters {
    lappend liberty(slow) $memory_views/${master}_slow_1p08V_125C.lib
    lappend liberty(fast) $memory_views/${master}_fast_1p32V_m55C.lib
}
set sdc_file constraints/func.sdc
# from the clock tree on, the MBIST mode times the functional paths and the macros' BIST ports together, the
# scan mode the shift paths and the tester's pins, whose clocks pass the test clock muxes, and the capture mode
# the capture cycle behind the same muxes
set mode_sdc constraints/mbist.sdc
set scan_sdc constraints/scan.sdc
# the capture cycle times the functional paths of every domain on clk, the former crossings included
set capture_sdc constraints/capture.sdc
# the tester changes scan_en 2 to 16 ns after the rising edge of clk, as every other pin
set scan_en_strobe {2.0 16.0}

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
# the tables' channels carry 350 pins a macro out at their ends, and at 80 um their ends overflowed
set table_channel_height 90.0
set merge_band_right 230.0
# the table stack from the bottom of the core; the lowest table stands one channel up unless a height is given
set table_order {*u_bounds* *u_log* *u_jitter* *u_response* *u_table_b* *u_table_a*}
set table_stack_bottom {}
set queue_band_left [expr {$merge_band_right + $macro_halo}]
# the stacks block Metal2 to Metal4, so every north-south wire between them passes the clock channel or the
# east band, and the channel takes half of the room east of the queues
set clock_channel_width 142.0
set keepout_side 300.0
set utilization_target 53.0

# power grid
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 8.0
set strap_width 10.0
set strap_pitch 150.0
set merge_strap_pitch 50.0
# options of the via stacks from the rails to the TopMetal1 straps
set rail_via_options {}
# shift of the TopMetal1 straps east of the merge band
set main_strap_shift 0.0
set sram_strap_width 2.8
set sram_strap_pitch 20.0

# placement
# signals may use Metal1 to Metal5, and the router starts at Metal2 because Metal1 holds the rails and the pins
set signal_layers Metal2-Metal5
set clock_layers Metal4-Metal5
# the cells take 31% of the free rows, and at 62% they left the south and east bands empty while the rest
# overflowed at global route
set place_density 0.45
set channel_density 30
set scan_chains 4
set scan_swap {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
# spare groups on a grid, and regions in core coordinates where the grid gets no group
set spare_pitch_x 192.0
set spare_pitch_y 189.0
set spare_free_regions {}
set dont_use_cells {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# clock tree
set trunk_spacing 350.0
set trunk_buffer sg13g2_buf_16
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# the kit's fanout limit binds clock nets too
set fanout_limit 8
set clock_cluster_size $fanout_limit
set clock_cluster_diameter 60
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_output GCLK
# a gate drives its registers directly, so its lead on them and the clock slew at them stay small
set gate_cluster_size 4
set gate_cluster_span 40
set clock_max_skew 0.2
# the cell of every tree buffer that drives other tree buffers, where one is set
set clock_branch_buffer {}
# lead of each macro's A_CLK over the registers that take its A_DOUT, where one is set; with a lead, or where
# the join is asked for alone, A_BIST_CLK is put on A_CLK's leaf wherever the tree builder split them
set macro_clock_lead {}
set macro_clock_join 0
# hold into the SRAM inputs needs a margin at sign-off
set hold_margin 0.1
set hold_buffer_percent 10

# parasitics
# the slow corner is extracted with 12% more wire capacitance and the fast corner with 12% less
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
# the bond pad's stack of plates to the substrate, in pF, which the port nets carry at the pad's pin
set bond_pad_capacitance 0.165

# routing
# routed wires come out longer than their global routes, so load limits keep a margin
set design_margin 15
# global routing keeps room on Metal2 and Metal3 for pin access, sized for cells spread at 45%
set route_adjustments {Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1}
set route_slack_limit 1.0
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# eco
set eco_setup_margin 0.05
# the wires that the eco routes again read up to 3% slower in slew than its estimate from the routed ones
set eco_design_margin 25
# a last setup miss may move its register behind a clock buffer when its launches and hold keep this room
set skew_buffer sg13g2_buf_4
set skew_room 0.3
# the routed wires of the eco read up to 0.06 ns slower than its estimate, so the near misses count too
set skew_slack 0.1
# the buffer adds about 0.07 ns at the fast corner, where hold is checked
set skew_hold_room 0.15
# the buffer's delay at the slow corner, where the spread over every sink bounds these moves
set skew_buffer_delay {}
# the scan input of a test clock mux takes buffers of about this delay
set clock_mux_buffer sg13g2_buf_2
set clock_mux_step 0.09
# bound of clk's spread from any clock gate to the latest register, past which the eco delays the gate, where one
# is set
set clock_spread_limit {}

# a speed grade's differences from the 137 MHz chip stand in its own settings file, named by FLOW_GRADE, which
# sets them over the values above
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
    source $::env(FLOW_GRADE)
}

# tool settings that OpenROAD lacks are sourced from the hook of a stage, where the tool has one
proc run_hook {stage} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$stage.tcl]
    }
}

# the platform's wire values, with the cut layers at the technology LEF's resistance, which the platform's
# values undercut tenfold and extraction would inherit
proc set_wire_values {} {
    source $::platform/setRC.tcl
    set lef [open $::tech_lef]
    set layer ""
    set cut 0
    foreach line [split [read $lef] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {[regexp {^\s*TYPE\s+CUT} $line]} {
            set cut 1
        } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            set cut 0
        }
    }
    close $lef

    # a copy of the extraction rules with the slow corner's capacitance, from which the estimates of every stage
    # are drawn: the platform's layer values put Metal5, which carries the long nets over the SRAM strips, at half
    # of what extraction finds there
    set ::estimate_rules $::build/lib/rcx_patterns_slow.rules
    set source [open $::platform/rcx_patterns.rules]
    set target [open $::estimate_rules w]
    set section ""
    foreach line [split [read $source] "\n"] {
        if {[regexp {^Metal\s+\d+\s+(\S+)} $line -> kind]} {
            set section $kind
        }
        if {$section ne "RESOVER" && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
            lassign $line distance coupling total resistance
            set scale $::capacitance_scale(slow)
            set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$total * $scale}] $resistance]
        }
        puts $target $line
    }
    close $source
    close $target
}

# every test mode timed after the clock tree, each at the slow and the fast corner
proc read_modes {} {
    set ::clock_tree_built 1
    set_mode mbist
    read_sdc $::mode_sdc
    set_propagated_clock [all_clocks]
    set_mode scan
    read_sdc $::scan_sdc
    set_propagated_clock [all_clocks]
    set_mode capture
    read_sdc $::capture_sdc
    set_propagated_clock [all_clocks]
    # every sign-off mode holds scan_en, so here it is free with the tester's strobes, and the repairs see its
    # tree reach the falling-edge trig_clk divider half a cycle after the tester may change it
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock clk -min [lindex $::scan_en_strobe 0] [get_ports scan_en]
    set_input_delay -clock clk -max [lindex $::scan_en_strobe 1] [get_ports scan_en]
    foreach corner $::corner_names {
        define_scene scan_$corner -mode scan -liberty $::liberty($corner)
        define_scene capture_$corner -mode capture -liberty $::liberty($corner)
    }
    set_mode mbist
}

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

proc report_timing_to {file} {
    report_worst_slack -max -digits 3 > $file
    report_tns -max -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_clock_latency -clock clk -corner slow -digits 3 >> $file
    report_clock_skew -corner slow -digits 3 >> $file
    report_checks -path_delay max -corner slow -group_path_count 3 -format end >> $file
    report_checks -path_delay min -corner fast -group_path_count 3 -format end >> $file
    report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_design_area >> $file
}

# slew, load and fanout violations other than at the pads' board pins and the ports, whose loads lie beyond
# their own limits; a port's slew is the board driver's edge into its pad and bond pad, and takes no wire of ours
proc limit_violations {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set ports [lmap port [get_ports *] {get_full_name $port}]
    set report [open $file]
    set count 0
    foreach line [split [read $report] "\n"] {
        set pin [lindex [string trim $line] 0]
        if {[string match *VIOLATED* $line] && ![string match u_pad_* $pin] && $pin ni $ports} {
            incr count
        }
    }
    close $report
    return $count
}

# scan_en is held constant in the scan and MBIST modes, which hides its buffer tree from the load repair, so
# the repair runs with it free
proc repair_loads {} {
    foreach mode {scan mbist} {
        set_mode $mode
        unset_case_analysis [get_ports scan_en]
    }
    repair_design -cap_margin $::design_margin -slew_margin $::design_margin
    foreach {mode value} {scan 1 mbist 0} {
        set_mode $mode
        set_case_analysis $value [get_ports scan_en]
    }
}

# decap away from row ends, then plain filler; the narrow fill cells close the gaps that no decap fits exactly
proc place_fillers {} {
    filler_placement -prefix DECAP_ [concat $::decap_masters {sg13g2_fill_2 sg13g2_fill_1}]
    set block [ord::get_db_block]
    set row_ends [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_ends [$box yMin] [$box xMin] [$box xMax]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::decap_masters} {
            continue
        }
        set box [$inst getBBox]
        set ends [dict get $row_ends [$box yMin]]
        if {[$box xMin] in $ends || [$box xMax] in $ends} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "decap cells taken from row ends: $removed"
    filler_placement -prefix FILLER_ $::filler_masters
    connect_supplies
}

# the routed stage and the final views, then timing on extracted wires; extraction comes last because it drops
# the router's patches
proc write_final {stage} {
    set final $::build/final/$::design
    file mkdir $::build/final
    save_stage $stage
    write_db $final.odb
    write_def $final.def
    write_verilog -remove_cells $::bond_pad $final.v
    write_sdc $final.sdc

    # a port net needs no wire, since its pin lies on the pad's own pin shape, and every other net must have one
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getBTerms]] == 0} {
            lappend unrouted [$net getName]
        }
    }
    if {[llength $unrouted]} {
        error "[llength $unrouted] nets have no wire, such as [lindex $unrouted 0]"
    }
    extract_corners $final
}

# extracted wires, with the capacitance of each corner scaled as sign-off scales it
proc extract_corners {stem} {
    foreach net [[ord::get_db_block] getNets] {
        if {[llength [$net getBTerms]] && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            error "port net [$net getName] has a wire, which its parasitics would leave out"
        }
    }
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -allow_connection_faults
    write_spef $stem.spef
    set file [open $stem.spef]
    set parasitics [read $file]
    close $file

    # the extractor prices each of the bond pad's six stacked pin plates as a wide wire and joins them to the
    # port's pin through 60 ohms, so a port net is written again as sign-off extracts it, with no wire and its
    # pins joined, and the bond pad's plate is put at the pad's pin
    set nets {}
    foreach net [split [string map [list "\n\n*D_NET " "\n\n\x00*D_NET "] $parasitics] "\x00"] {
        if {[string first "\n*P " $net] < 0} {
            lappend nets $net
            continue
        }
        regexp {^\*D_NET (\S+)} $net -> name
        set connections [lsearch -all -inline -regexp [split $net "\n"] {^\*[PI] }]
        set pins {}
        set pad ""
        set plate 0
        foreach line $connections {
            regexp {^(\S+) (\S+) \S+(?: \*D (\S+))?} $line -> kind pin master
            lappend pins $pin
            if {$kind eq "*I" && $master eq $::bond_pad} {
                set plate $::bond_pad_capacitance
            } elseif {$kind eq "*I"} {
                if {$pad ne ""} {
                    error "port net $name reaches more than one cell"
                }
                set pad $pin
            }
        }
        if {$pad eq ""} {
            error "port net $name reaches no pad"
        }
        set lines [list "*D_NET $name $plate" *CONN {*}$connections *CAP "1 $pad $plate" *RES]
        set count 0
        foreach pin $pins {
            if {$pin ne $pad} {
                lappend lines "[incr count] $pin $pad 0.001"
            }
        }
        lappend nets "[join $lines "\n"]\n*END\n\n"
    }
    set parasitics [join $nets ""]
    set file [open $stem.spef w]
    puts -nonewline $file $parasitics
    close $file

    foreach corner $::corner_names {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $parasitics "*C_UNIT $::capacitance_scale($corner) PF"]
        set file [open ${stem}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner ${stem}_$corner.spef
        read_spef -corner scan_$corner ${stem}_$corner.spef
        read_spef -corner capture_$corner ${stem}_$corner.spef
    }
}
