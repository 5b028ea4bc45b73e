source flow/settings.tcl

read_views
read_db $build/pdn.odb
set_wire_values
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

# the vertical channel between the stacks stays sparse for the clock trunk and north-south wiring
set block [ord::get_db_block]
set queue_right 0
set table_left [[$block getDieArea] xMax]
set table_top 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
        continue
    }
    set box [$inst getBBox]
    if {[$master getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
        set queue_right [expr {max($queue_right, [$box xMax])}]
    } else {
        set table_left [expr {min($table_left, [$box xMin])}]
        set table_top [expr {max($table_top, [$box yMax])}]
    }
}
set core [$block getCoreArea]
set channel [odb::dbBlockage_create $block $queue_right [$core yMin] $table_left $table_top]
$channel setMaxDensity $channel_density

run_hook place

# spare groups, fixed before the logic is placed
source flow/spares.tcl
set spare_groups [place_spares]
puts "spare groups: $spare_groups"

source flow/gate_split.tcl
set detached [detach_gated_registers]
global_placement -timing_driven -density $place_density
attach_gated_registers $detached

# chains by location, gates split by location, then repair so that scan_en and the enables get their buffer trees
source flow/scan_stitch.tcl
# the netlist before the gate copies, so that equivalence can take the copies in a step of its own
write_verilog -remove_cells $bond_pad $build/stitched.v
split_clock_gates
connect_supplies
estimate_parasitics -placement
repair_design
detailed_placement

# setup repair on ideal clocks, so that the tree starts from met register paths
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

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
write_verilog -remove_cells $bond_pad $build/place.v

# every endpoint timed
# scan data pins are checked only while scan_en is high, and a port that carries a generated clock is no data
# endpoint, so the scan mode and the clock definition cover these
set failures {}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
check_setup -verbose -unconstrained_endpoints > $build/reports/place_unconstrained.rpt
set report [open $build/reports/place_unconstrained.rpt]
set unconstrained {}
foreach line [split [read $report] "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint] && ![string match */SCD $endpoint] && $endpoint ni $clock_ports} {
        lappend unconstrained $endpoint
    }
}
close $report
if {[llength $unconstrained]} {
    lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lindex $unconstrained 0]"
}

# macros placed inside the core on the manufacturing grid, apart from each other
set core [$block getCoreArea]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] \
            || [$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro [$inst getName] is unplaced, off the grid or outside the core"
    }
    foreach other $macros {
        set second [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] \
                && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend failures "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

# every supply pin on a supply net, every supply net joined to the pads
foreach inst [$block getInsts] {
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
