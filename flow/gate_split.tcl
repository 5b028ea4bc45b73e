# clock gates within the fanout limit
# a gate whose registers exceed the fanout limit would need a buffer tree of its own behind it, which puts the gate
# a buffer level or more ahead of its registers and of every other sink of the clock. such a gate is copied, and
# each copy drives one cluster of registers, placed among them, with the same enable, test enable and clock as
# the original. global placement runs with the gated clock pins detached, so that a gate's net does not pull its
# registers away from their data

proc clock_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $::clock_gate_cell [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    return $gates
}

proc detach_gated_registers {} {
    set detached {}
    foreach gate [clock_gates] {
        set net [[$gate findITerm $::clock_gate_output] getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend detached [list $iterm $net]
                $iterm disconnect
            }
        }
    }
    return $detached
}

proc attach_gated_registers {detached} {
    foreach pair $detached {
        lassign $pair iterm net
        $iterm connect $net
    }
}

proc gate_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $sinks
}

proc span_of {sinks} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# halves along the longer side until each cluster is within the count and the span
proc split_sinks {sinks} {
    lassign [span_of $sinks] width height
    set count [llength $sinks]
    if {$count <= $::gate_cluster_size && $width + $height <= $::gate_cluster_span * [[ord::get_db_block] getDbUnitsPerMicron] || $count == 1} {
        return [list $sinks]
    }
    set parts [expr {max(2, ($count + $::gate_cluster_size - 1) / $::gate_cluster_size)}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set first_count [expr {max(1, int(round(double($count) * ($parts / 2) / $parts)))}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$first_count - 1}]]] \
        [split_sinks [lrange $sorted $first_count end]]]
}

proc centre_of {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    set count [llength $sinks]
    return [list [expr {round(double($x) / $count)}] [expr {round(double($y) / $count)}]]
}

proc place_gate {gate sinks} {
    lassign [centre_of $sinks] x y
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
}

proc split_clock_gates {} {
    set block [ord::get_db_block]
    set gates [clock_gates]

    set copies 0
    set split 0
    foreach gate $gates {
        set output [$gate findITerm $::clock_gate_output]
        set net [$output getNet]
        if {$net eq "NULL"} {
            continue
        }
        set sinks [gate_sinks $net]
        set clusters [split_sinks $sinks]
        if {[llength $clusters] <= 1} {
            place_gate $gate $sinks
            continue
        }
        incr split
        place_gate $gate [lindex $clusters 0]
        set index 0
        foreach cluster [lrange $clusters 1 end] {
            incr index
            while {[$block findInst "[$gate getName]_copy_$index"] ne "NULL"} {
                incr index
            }
            set name "[$gate getName]_copy_$index"
            set copy [odb::dbInst_create $block [$gate getMaster] $name]
            foreach iterm [$gate getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin ne $::clock_gate_output && [$iterm getNet] ne "NULL"} {
                    [$copy findITerm $pin] connect [$iterm getNet]
                }
            }
            set copy_net [odb::dbNet_create $block "[$gate getName]_clock_$index"]
            $copy_net setSigType CLOCK
            [$copy findITerm $::clock_gate_output] connect $copy_net
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            place_gate $copy $cluster
            incr copies
        }
    }
    puts "clock gates: [llength $gates], split $split of them by $copies copies, each within $::gate_cluster_size\
        registers and $::gate_cluster_span um"
}
