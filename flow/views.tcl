source flow/settings.tcl
set_thread_count 4

set final $::env(VIEW_FINAL)
set views $::env(VIEW_DIR)
file mkdir $views

# constraints of each mode, with the sourced files written in place
# the constraints source a grade's or derivative's settings file by FLOW_GRADE, which a user of a view lacks, so the
# view gets the values of that file which the constraints read, and any other source, or a view that still reads
# the environment, stops the run
proc product_values {folder} {
    if {![info exists ::env(FLOW_GRADE)] || $::env(FLOW_GRADE) eq ""} {
        return {}
    }
    set text ""
    foreach path [glob $folder/*.sdc] {
        set file [open $path]
        append text [read $file]
        close $file
    }
    set child [interp create]
    set before [$child eval {info globals}]
    $child eval [list source $::env(FLOW_GRADE)]
    set lines {}
    foreach name [lsort [$child eval {info globals}]] {
        if {$name in $before || [$child eval [list array exists ::$name]]} {
            continue
        }
        if {[regexp "\\\$$name\\M|info exists $name\\M" $text]} {
            lappend lines [list set $name [$child eval [list set ::$name]]]
        }
    }
    interp delete $child
    return $lines
}

proc sdc_lines {path} {
    set file [open $path]
    set source_lines [split [read -nonewline $file] "\n"]
    close $file
    set lines {}
    for {set index 0} {$index < [llength $source_lines]} {incr index} {
        set line [lindex $source_lines $index]
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            lappend lines {*}[sdc_lines [file join [file dirname $path] $name]]
        } elseif {[regexp {^if \{.*::env\(FLOW_GRADE\).*\} \{$} $line]
                && [regexp {^\s*source \$::env\(FLOW_GRADE\)$} [lindex $source_lines $index+1]]
                && [lindex $source_lines $index+2] eq "\}"} {
            set values [product_values [file dirname $path]]
            if {[llength $values] > 0} {
                lappend lines "# grade or derivative settings" {*}$values
            }
            incr index 2
        } elseif {[regexp {^\s*source\M} $line]} {
            error "$path sources a file that cannot be written in place: $line"
        } else {
            lappend lines $line
        }
    }
    return $lines
}

proc view_sdc {path} {
    set lines [sdc_lines $path]
    foreach line $lines {
        if {[regexp {^\s*source\M|::env\(} $line]} {
            error "the view of $path does not stand alone: $line"
        }
    }
    return $lines
}

if {![info exists ::env(VIEW_CORNER)]} {
    foreach mode $::env(VIEW_MODES) {
        set out [open $views/${design}_$mode.sdc w]
        puts $out [join [view_sdc constraints/$mode.sdc] "\n"]
        puts $out ""
        puts $out "# routed clock trees"
        puts $out "set_propagated_clock \[all_clocks\]"
        close $out
    }

    foreach lef [concat [list $tech_lef] $cell_lefs] {
        read_lef $lef
    }
    read_db $final.odb
    write_abstract_lef $views/$design.lef
    exit
}

# sign-off corners: cell, pad and memory views, and the extracted wires at that corner's scale
set corner_views {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C _slow}
    typ_1p20V_25C {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C {}}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C _fast}
}
set corner $::env(VIEW_CORNER)
lassign [dict get $corner_views $corner] cell_corner pad_corner memory_corner spef_suffix

# one corner a session, so that each timing view keeps its own delays
foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $platform/lib/sg13g2_io_$pad_corner.lib
foreach master $macro_masters {
    read_liberty $platform/lib/${master}_$memory_corner.lib
}
read_db $final.odb

# functional constraints without the board's driving cell
# a driving cell at the clock port would be counted into every arc, and the user adds its own drivers to the view
set work $::env(VIEW_WORK)
file mkdir $work
set out [open $work/${design}_model.sdc w]
puts $out [join [lsearch -all -inline -not [view_sdc constraints/func.sdc] "set_driving_cell *"] "\n"]
close $out

set ::clock_tree_built 1
read_sdc $work/${design}_model.sdc
set_propagated_clock [all_clocks]
read_spef $final$spef_suffix.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
