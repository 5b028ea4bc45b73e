source flow/settings.tcl
source $pads_file

set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/place.def"}]
foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
read_def $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failed 0
set passed 0

proc verdict {ok name detail} {
    if {$ok} {
        incr ::passed
        puts "pass  $name: $detail"
    } else {
        incr ::failed
        puts "FAIL  $name: $detail"
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# core shape and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
verdict [expr {abs($core_width - $core_height) < 1.0}] "square core" \
    [format "%.2f x %.2f um" $core_width $core_height]

set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
    switch -glob [$master getType] {
        BLOCK {set macro_area [expr {$macro_area + $area}]}
        CORE {
            if {![$master isFiller]} {
                set cell_area [expr {$cell_area + $area}]
            }
        }
        CORE_* {set cell_area [expr {$cell_area + $area}]}
    }
}
set core_area [expr {$core_width * $core_height}]
set reserved [expr {$keepout_side * $keepout_side}]
set plan [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $reserved)}]
set whole [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# A placed design lacks the clock tree, hold and repair buffers, which added
# 1.9 points up to routing, so its band reaches that much further below.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set low [expr {$routed ? $utilization_target - 2.0 : $utilization_target - 4.0}]
set high [expr {$utilization_target + 2.0}]
set bare [expr {100.0 * ($cell_area - $spare_area + $macro_area) / ($core_area - $reserved)}]
verdict [expr {$plan >= $low && $plan <= $high}] "utilization" [format \
    "%.1f%% of the core less the reserved corner (target %.0f, band %.0f to %.0f), %.1f%% of the whole core, %.1f%% without the spares; cells %.0f um2 with %.0f um2 of spares, macros %.0f um2" \
    $plan $utilization_target $low $high $whole $bare $cell_area $spare_area $macro_area]

# north-east keep-out
set keep_x0 [expr {[$core xMax] - round($keepout_side * $dbu)}]
set keep_y0 [expr {[$core yMax] - round($keepout_side * $dbu)}]
set keep_x1 [$core xMax]
set keep_y1 [$core yMax]
set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        lappend intruders [$inst getName]
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        lappend intruders "row [$row getName]"
    }
}
set low_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set bottom [[$via getBottomLayer] getName]
                if {$bottom in $low_layers && [overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
                    lappend intruders "[$net getName] via on $bottom"
                }
            } elseif {[$layer getName] in $low_layers && [overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
                lappend intruders "[$net getName] on [$layer getName]"
            }
        }
    }
}
verdict [expr {[llength $intruders] == 0}] "keep-out clear" \
    "[llength $intruders] objects in the reserved corner [lrange $intruders 0 4]"

set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
        set placement_blocked 1
    }
}
set missing {}
foreach layer $low_layers {
    if {$layer ni $blocked} {
        lappend missing $layer
    }
}
verdict [expr {$placement_blocked && [llength $missing] == 0}] "keep-out blockages" \
    "placement blockage [expr {$placement_blocked ? "present" : "missing"}], routing blockage missing on {$missing}"

# pads on their edges, in the listed order, and only filler in the east quarter of the north edge
set die [$block getDieArea]
proc edge_of {inst} {
    set box [$inst getBBox]
    set die [[ord::get_db_block] getDieArea]
    set gaps [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}
set wrong {}
foreach edge {west north east south} {
    set previous ""
    foreach name [set pads_$edge] {
        if {$name eq "FILL"} {
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend wrong "$name missing"
            continue
        }
        if {[edge_of $inst] ne $edge} {
            lappend wrong "$name on [edge_of $inst]"
        }
        set box [$inst getBBox]
        set position [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
        if {$previous ne ""} {
            set descending [expr {$edge in $pads_descending}]
            if {($descending && $position >= $previous) || (!$descending && $position <= $previous)} {
                lappend wrong "$name out of order"
            }
        }
        set previous $position
    }
}
set row_start [expr {[$die xMin] + round(($seal_offset + $pad_depth) * $dbu)}]
set row_end [expr {[$die xMax] - round(($seal_offset + $pad_depth) * $dbu)}]
set quarter [expr {$row_end - ($row_end - $row_start) / 4}]
set pad_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
        incr pad_count
        if {[edge_of $inst] eq "north" && [[$inst getBBox] xMax] > $quarter} {
            lappend wrong "[$inst getName] in the north-east quarter"
        }
    }
}
verdict [expr {[llength $wrong] == 0 && $pad_count == 81}] "pad sides" \
    "$pad_count pads, [llength $wrong] misplaced [lrange $wrong 0 4]"

# macros upright or flipped about the x axis, pins toward the logic below or above
set turned {}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        incr macros
        set orient [$inst getOrient]
        if {$orient ni {R0 MX}} {
            lappend turned "[$inst getName] $orient"
        }
    }
}
verdict [expr {[llength $turned] == 0 && $macros == 14}] "macro orientation" \
    "$macros macros, [llength $turned] not N or FS [lrange $turned 0 3]"

# scan chains, traced from scan_in to scan_out through buffers, delay cells, inverters and lockup latches
proc loads_of {net} {
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend queue [list [[$inst findITerm X] getNet] $inverted]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            } elseif {$pin eq "SCD" || ($master eq $::lockup_master && $pin eq "D")} {
                lappend found [list $iterm $inverted]
            } elseif {$pin eq "c2p" && [string match u_pad_scan_out_* [$inst getName]]} {
                lappend found [list $iterm $inverted]
            }
        }
    }
    return $found
}
set lengths {}
set problems {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
    set flops 0
    set last ""
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
        set loads [loads_of $net]
        if {[llength $loads] != 1} {
            lappend problems "chain $chain splits or stops after $flops flops"
            break
        }
        lassign [lindex $loads 0] iterm inverted
        set inst [$iterm getInst]
        if {$inverted} {
            lappend problems "chain $chain inverts ahead of [$inst getName]"
        }
        if {[[$iterm getMTerm] getName] eq "c2p"} {
            set end [$inst getName]
            break
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            incr flops
            set last [$inst getName]
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {$end ne "u_pad_scan_out_$chain"} {
        lappend problems "chain $chain ends at '$end'"
    }
    if {[string match *stage1_q* $last]} {
        lappend problems "chain $chain ends on $last"
    }
    lappend lengths $flops
    incr chained $flops
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
if {$chained != $scan_flops} {
    lappend problems "$chained of $scan_flops scan flops on chains"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
verdict [expr {[llength $problems] == 0 && $spread <= 1}] "scan chains" \
    "lengths {$lengths}, [llength $problems] problems [lrange $problems 0 3]"

# signals on Metal1 to Metal5 only
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set high {}
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] lowest highest
    if {$lowest ni $allowed || $highest ni $allowed} {
        lappend high "setting $range"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ni $allowed} {
                lappend high "port [$bterm getName]"
            }
        }
    }
}
verdict [expr {[llength $high] == 0}] "signal layers" \
    "signals on $signal_layers, clocks on $clock_layers, [llength $high] above Metal5 [lrange $high 0 3]"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
