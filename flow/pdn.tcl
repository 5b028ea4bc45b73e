source flow/settings.tcl

read_stage scan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# supply ports on the bond side of each core and I/O supply pad
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set inset [expr {round(5 * [$block getDbUnitsPerMicron])}]
set depth [expr {round(3 * [$block getDbUnitsPerMicron])}]
foreach {net master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss} {
    set supply [$block findNet $net]
    set port [odb::dbBTerm_create $supply $net]
    $port setIoType INOUT
    $port setSigType [$supply getSigType]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set gaps [list \
            west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}] \
            south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        switch $edge {
            west {set rect [list $x0 [expr {$y0 + $inset}] [expr {$x0 + $depth}] [expr {$y1 - $inset}]]}
            east {set rect [list [expr {$x1 - $depth}] [expr {$y0 + $inset}] $x1 [expr {$y1 - $inset}]]}
            south {set rect [list [expr {$x0 + $inset}] $y0 [expr {$x1 - $inset}] [expr {$y0 + $depth}]]}
            north {set rect [list [expr {$x0 + $inset}] [expr {$y1 - $depth}] [expr {$x1 - $inset}] $y1]}
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $top_layer {*}$rect
        $pin setPlacementStatus FIRM
    }
}

# core grid fed from the supply pads through the ring
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
    -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring

# the merge band has one supply pair on its edge, so its straps stand three times as close
set merge_straps [expr {int($merge_band_right / $merge_strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
    -pitch $merge_strap_pitch -offset 10 -number_of_straps $merge_straps -extend_to_core_ring
set main_offset [expr {$merge_straps * $merge_strap_pitch + 10 + $main_strap_shift}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width \
    -pitch $strap_pitch -offset $main_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width \
    -pitch $strap_pitch -offset 40 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1} {*}$rail_via_options
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macro grid: Metal5 across the Metal4 supply pins of each SRAM
# the first strap sits 8 um up so that the short array supply at the top of the 64x64 macro is crossed
define_pdn_grid -name sram -macro -cells $macro_masters -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width \
    -pitch $sram_strap_pitch -offset 8 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage pdn
