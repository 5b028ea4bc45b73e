source flow/settings.tcl

read_views
read_db $build/pdn.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
file mkdir $build/reports

# constraints, every name matched
sta::redirect_file_begin $build/reports/place_sdc.log
read_sdc $sdc_file
sta::redirect_file_end
set sdc_log [open $build/reports/place_sdc.log]
set unmatched [regexp -all -line {not found|does nothing} [read $sdc_log]]
close $sdc_log
if {$unmatched} {
    error "$unmatched constraints match nothing, see $build/reports/place_sdc.log"
}
hook place_read

global_placement -timing_driven -density $place_density
hook global_place_done

# chains by location, then repair so that scan_en gets its buffer tree
source flow/scan_stitch.tcl
connect_supplies
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
hook place_done

# timing at the slow corner, ideal clocks
estimate_parasitics -placement
set timing $build/reports/place_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_checks -path_delay max -corner slow -group_path_count 3 -format end >> $timing
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 >> $timing
report_design_area >> $timing

save_stage place
write_verilog $build/place.v

# every endpoint timed
set failures {}
check_setup -verbose -unconstrained_endpoints > $build/reports/place_unconstrained.rpt
set report [open $build/reports/place_unconstrained.rpt]
set unconstrained [regexp -all -line {^\s+\S} [read $report]]
close $report
if {$unconstrained} {
    lappend failures "$unconstrained unconstrained endpoints, see $build/reports/place_unconstrained.rpt"
}

# every supply pin on a supply net, every supply net joined to the pads
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid $net: $message"
    }
}

if {[llength $failures]} {
    error [join $failures "\n"]
}
