# spare groups for metal-only changes, on the grid of the settings

# each group is two abutted rows, cells from west to east, with the tie net of every input
set spare_lower_row {
    flop sg13g2_dfrbp_1 {D lo1 RESET_B lo1 CLK lo1}
    mux sg13g2_mux2_1 {A0 lo1 A1 lo1 S lo1}
    buf sg13g2_buf_2 {A lo1}
    tielo1 sg13g2_tielo {}
    diode sg13g2_antennanp {}
}
set spare_upper_row {
    inv0 sg13g2_inv_1 {A lo0}
    inv1 sg13g2_inv_1 {A lo0}
    nand0 sg13g2_nand2_1 {A hi B hi}
    nand1 sg13g2_nand2_1 {A hi B hi}
    nor0 sg13g2_nor2_1 {A lo0 B lo0}
    nor1 sg13g2_nor2_1 {A lo0 B lo0}
    aoi21 sg13g2_a21oi_1 {A1 lo0 A2 lo0 B1 lo1}
    aoi22 sg13g2_a22oi_1 {A1 hi A2 hi B1 hi B2 hi}
    tiehi sg13g2_tiehi {}
    tielo0 sg13g2_tielo {}
}
# tie net, its cell and output pin; every tie net carries at most the fanout limit
set spare_ties {
    hi {tiehi L_HI}
    lo0 {tielo0 L_LO}
    lo1 {tielo1 L_LO}
}

proc spare_overlaps {box obstacles} {
    lassign $box x0 y0 x1 y1
    foreach obstacle $obstacles {
        lassign $obstacle a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

# a group goes on the grid point, or else on the nearest free spot within half a pitch of it, so that groups
# also land in the channels between the macros; a point with no free spot gets no group
proc place_spares {{pitch_x ""} {pitch_y ""}} {
    if {$pitch_x eq ""} {
        set pitch_x $::spare_pitch_x
    }
    if {$pitch_y eq ""} {
        set pitch_y $::spare_pitch_y
    }
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # rows of the core by their bottom edge
    set segments [dict create]
    foreach row [$block getRows] {
        set site [$row getSite]
        if {[$site getName] ne $::site} {
            continue
        }
        set box [$row getBBox]
        dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
        set site_width [$site getWidth]
        set row_height [$site getHeight]
    }

    # group size
    set widths {}
    foreach cells [list $::spare_lower_row $::spare_upper_row] {
        set width 0
        foreach {name master pins} $cells {
            incr width [[$db findMaster $master] getWidth]
        }
        lappend widths $width
    }
    set group_width [tcl::mathfunc::max {*}$widths]
    set group_height [expr {2 * $row_height}]

    # macros with their halos, blockages, placed cells and the clock channel between the stacks
    set halo [expr {round($::macro_halo * $dbu)}]
    set obstacles {}
    set queue_right [$core xMin]
    set table_left [$core xMax]
    set table_top [$core yMin]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK"} {
            lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            continue
        }
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        if {[$master getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
            set queue_right [expr {max($queue_right, [$box xMax])}]
        } else {
            set table_left [expr {min($table_left, [$box xMin])}]
            set table_top [expr {max($table_top, [$box yMax])}]
        }
    }
    if {$queue_right < $table_left} {
        lappend obstacles [list $queue_right [$core yMin] $table_left $table_top]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # spots around a grid point, nearest first, in steps of eight sites and one row
    set step_x [expr {8 * $site_width}]
    set reach_x [expr {int($pitch_x * $dbu / 2 / $step_x)}]
    set reach_y [expr {int($pitch_y * $dbu / 2 / $row_height)}]
    set offsets {}
    for {set i -$reach_x} {$i <= $reach_x} {incr i} {
        for {set j -$reach_y} {$j <= $reach_y} {incr j} {
            set dx [expr {$i * $step_x}]
            set dy [expr {$j * $row_height}]
            lappend offsets [list [expr {hypot($dx, $dy)}] $dx $dy]
        }
    }
    set offsets [lsort -real -index 0 $offsets]

    set groups 0
    set cells 0
    set area 0
    set step_x [expr {round($pitch_x * $dbu)}]
    set step_y [expr {round($pitch_y * $dbu)}]
    for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
        for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
            set inside 0
            foreach region $::spare_free_regions {
                lassign $region x0 y0 x1 y1
                set core_x [expr {double($x - [$core xMin]) / $dbu}]
                set core_y [expr {double($y - [$core yMin]) / $dbu}]
                if {$core_x >= $x0 && $core_x < $x1 && $core_y >= $y0 && $core_y < $y1} {
                    set inside 1
                }
            }
            if {$inside} {
                continue
            }
            set left [expr {[$core xMin] + round(($x - $group_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
            set bottom [expr {[$core yMin] + round(($y - $row_height - [$core yMin]) / double($row_height)) * $row_height}]

            # first free spot that two rows cover
            set spot {}
            foreach offset $offsets {
                lassign $offset distance dx dy
                set x0 [expr {$left + $dx}]
                set y0 [expr {$bottom + $dy}]
                set box [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]
                if {[spare_overlaps $box $obstacles]} {
                    continue
                }
                set orients {}
                foreach row_y [list $y0 [expr {$y0 + $row_height}]] {
                    if {![dict exists $segments $row_y]} {
                        break
                    }
                    foreach segment [dict get $segments $row_y] {
                        lassign $segment row_left row_right orient
                        if {$row_left <= $x0 && $x0 + $group_width <= $row_right} {
                            lappend orients $orient
                            break
                        }
                    }
                }
                if {[llength $orients] == 2} {
                    set spot [list $x0 $y0 $orients]
                    break
                }
            }
            if {$spot eq ""} {
                continue
            }
            lassign $spot x0 y0 orients
            lappend obstacles [list $x0 $y0 [expr {$x0 + $group_width}] [expr {$y0 + $group_height}]]

            # cells
            set prefix spare_$groups
            foreach cells_of_row [list $::spare_lower_row $::spare_upper_row] row_y [list $y0 [expr {$y0 + $row_height}]] \
                    orient $orients {
                set cell_x $x0
                foreach {name master pins} $cells_of_row {
                    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$name]
                    $inst setOrient $orient
                    $inst setLocation $cell_x $row_y
                    $inst setPlacementStatus FIRM
                    incr cell_x [[$inst getMaster] getWidth]
                    incr cells
                    set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
                }
            }

            # tie nets
            foreach {tie driver} $::spare_ties {
                lassign $driver name pin
                set net [odb::dbNet_create $block ${prefix}_$tie]
                [[$block findInst ${prefix}_$name] findITerm $pin] connect $net
            }
            foreach cells_of_row [list $::spare_lower_row $::spare_upper_row] {
                foreach {name master pins} $cells_of_row {
                    set inst [$block findInst ${prefix}_$name]
                    foreach {pin tie} $pins {
                        [$inst findITerm $pin] connect [$block findNet ${prefix}_$tie]
                    }
                }
            }
            incr groups
        }
    }

    # supplies, then dont-touch for the repairs
    connect_supplies
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
    set_dont_touch [get_cells spare_*]
    set_dont_touch [get_nets spare_*]

    puts [format "spare groups: %d, %d cells, %.1f um2" $groups $cells [expr {$area / double($dbu) / $dbu}]]
    return $groups
}
