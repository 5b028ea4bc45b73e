source flow/settings.tcl
set_thread_count 4

set final $::env(VIEW_FINAL)
set views $::env(VIEW_DIR)
file mkdir $views

# constraints of each mode, with the sourced files written in place
proc sdc_lines {path} {
    set file [open $path]
    set lines {}
    foreach line [split [read -nonewline $file] "\n"] {
        if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            lappend lines {*}[sdc_lines [file join [file dirname $path] $name]]
        } elseif {[string match "source *" $line]} {
            error "$path sources a file that is not beside it: $line"
        } else {
            lappend lines $line
        }
    }
    close $file
    return $lines
}

if {![info exists ::env(VIEW_CORNER)]} {
    foreach mode $::env(VIEW_MODES) {
        set out [open $views/${design}_$mode.sdc w]
        puts $out [join [sdc_lines constraints/$mode.sdc] "\n"]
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
puts $out [join [lsearch -all -inline -not [sdc_lines constraints/func.sdc] "set_driving_cell *"] "\n"]
close $out

set ::clock_tree_built 1
read_sdc $work/${design}_model.sdc
set_propagated_clock [all_clocks]
read_spef $final$spef_suffix.spef
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
