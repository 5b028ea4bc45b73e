source flow/settings.tcl
set_thread_count 4

set layout [expr {[info exists ::env(HOLD_DEF)] ? $::env(HOLD_DEF) : "$build/cts.def"}]
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : "hold*"}]
set limit_pct 10.0

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
read_def $layout

# standard cells with logic, fill and decap aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set total_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match CORE* [$master getType]] || [$master isFiller] || [string match sg13g2_decap* $name]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set total_area [expr {$total_area + $area}]
    if {[string match $pattern [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr masters $name
    }
}

set share [expr {$total_area > 0 ? 100.0 * $hold_area / $total_area : 0.0}]
set result [expr {$hold_count > 0 && $share <= $limit_pct ? "pass" : "FAIL"}]
puts ""
puts "hold buffers in $layout, instances matching $pattern"
puts [format "%-10s %14s %16s %9s %9s %8s" cells hold_area_um2 cell_area_um2 share_pct limit_pct result]
puts [format "%-10d %14.1f %16.1f %9.2f %9.1f %8s" $hold_count $hold_area $total_area $share $limit_pct $result]
foreach {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    puts [format "  %-24s %6d" $name $count]
}

# no match at all means the repair step names its cells otherwise, so the share is not known
if {$hold_count == 0} {
    puts "FAIL no instance matches $pattern"
}
exit [expr {$result ne "pass"}]
