set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the clock tree of a flop: the clock mux or pad at the head of its clock net, and whether the clock is inverted
proc clock_tree {flop} {
    set net [[$flop findITerm CLK] getNet]
    set inverted 0
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list [$net getName] $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list [$inst getName] $inverted]
        }
    }
    error "clock of [$flop getName] has no head within 40 cells"
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# a reset that a tie cell holds off, through the repair buffers, is no reset
proc has_reset {flop} {
    set pin [$flop findITerm RESET_B]
    if {$pin eq "NULL"} {
        return 0
    }
    set net [$pin getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [expr {[llength [$net getBTerms]] > 0}]
        }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[string match sg13g2_tie* $name]} {
            return 0
        }
        if {![string match sg13g2_buf_* $name] && ![string match sg13g2_inv_* $name]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc chain_end_ok {flop} {
    return [expr {[has_reset $flop] && ![string match *stage1_q* [$flop getName]]}]
}

# collect flops by clock tree, each tree in a snake of 60 um bands
set band [expr {60 * [$block getDbUnitsPerMicron]}]
set trees {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    lassign [clock_tree $inst] tree inverted
    if {![dict exists $trees $tree]} {
        dict set trees $tree {}
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    dict lappend trees $tree [list $row $key $inst $inverted]
}

set order {}
foreach tree [lsort -command {apply {{a b} {
    expr {[llength [dict get $::trees $b]] - [llength [dict get $::trees $a]]}}}} [dict keys $trees]] {
    # flops on the inverted clock lead their tree, so that a lockup latch never follows one
    set flops [lsort -integer -index 1 [dict get $trees $tree]]
    set flops [lsort -integer -index 0 $flops]
    set flops [lsort -integer -decreasing -index 3 $flops]

    # a lockup latch follows the last flop of a tree, so that flop is never the first stage of a synchronizer
    set last [expr {[llength $flops] - 1}]
    for {set other [expr {$last - 1}]} {$other >= 0 && [string match *stage1_q* [[lindex $flops $last 2] getName]]} \
            {incr other -1} {
        if {![string match *stage1_q* [[lindex $flops $other 2] getName]] \
                && [lindex $flops $other 3] == [lindex $flops $last 3]} {
            set swap [lindex $flops $other]
            lset flops $other [lindex $flops $last]
            lset flops $last $swap
        }
    }
    foreach flop $flops {
        lappend order [list [lindex $flop 2] $tree]
    }
    puts "scan tree $tree: [llength [dict get $trees $tree]] flops"
}

# four chains in turn along the snake, sizes within one flop
set total [llength $order]
set start 0
set tie_net NULL
set latches 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set size [expr {($total - $start) / ($scan_chains - $chain)}]
    set members [lrange $order $start [expr {$start + $size - 1}]]
    incr start $size

    # the chain must end on a register with a reset, so that scan_out is known after reset in functional mode,
    # and never on the first stage of a synchronizer
    set last [expr {[llength $members] - 1}]
    lassign [lindex $members $last] last_flop last_tree
    if {![chain_end_ok $last_flop]} {
        for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
            lassign [lindex $members $other] flop tree
            if {$tree eq $last_tree && [chain_end_ok $flop]} {
                set swap [lindex $members $other]
                lset members $other [lindex $members $last]
                lset members $last $swap
                break
            }
        }
        if {![chain_end_ok [lindex $members $last 0]]} {
            error "scan chain $chain has no register with a reset to end on"
        }
    }

    set source [net_of [[$block findInst u_pad_scan_in_$chain] findITerm p2c] scan_in_$chain\_core]
    set previous_tree ""
    set previous_flop NULL
    foreach member $members {
        lassign $member flop tree
        if {$previous_flop ne "NULL" && $tree ne $previous_tree} {
            # lockup latch on the launching clock, open while it is low
            if {$tie_net eq "NULL"} {
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_high_master] scan_tie_high]
                set tie_net [odb::dbNet_create $block scan_tie_high_out]
                [$tie findITerm L_HI] connect $tie_net
                $tie setLocation [[$previous_flop getBBox] xMin] [[$previous_flop getBBox] yMin]
                $tie setPlacementStatus PLACED
            }
            # a latch behind a clock gate could not be moved up the tree for its falling edge, so it takes the
            # clock ahead of the gate, which is the same clock while scan_en holds every gate open
            set latch_clock [[$previous_flop findITerm CLK] getNet]
            set gate [driver_of $latch_clock]
            if {$gate ne "NULL" && [[[$gate getInst] getMaster] getName] eq $clock_gate_cell} {
                set latch_clock [[[$gate getInst] findITerm CLK] getNet]
            }
            set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_$latches]
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect $latch_clock
            [$latch findITerm RESET_B] connect $tie_net
            set source [odb::dbNet_create $block scan_lockup_$latches\_q]
            [$latch findITerm Q] connect $source
            $latch setLocation [[$previous_flop getBBox] xMin] [[$previous_flop getBBox] yMin]
            $latch setPlacementStatus PLACED
            incr latches
        }
        set scan_input [$flop findITerm SCD]
        $scan_input disconnect
        $scan_input connect $source
        set source [net_of [$flop findITerm Q] [$flop getName]_q]
        set previous_tree $tree
        set previous_flop $flop
    }

    # the chain output replaces the tie-off of scan_out
    set output [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
    set tied [$output getNet]
    $output disconnect
    $output connect $source
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
        set tie [[driver_of $tied] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
    puts "scan chain $chain: [llength $members] flops, last [[lindex $members end 0] getName]"
}
puts "scan lockup latches: $latches"
