source flow/settings.tcl

read_views
read_verilog $build/synth/$design.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# die and core, with the core origin on the site and row grid
set site_width 0.48
set row_height 3.78
set core_left [expr {ceil($core_offset / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_offset / $row_height) * $row_height}]
initialize_floorplan \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_left $core_bottom [expr {$core_left + $core_side}] [expr {$core_bottom + $core_side}]] \
    -site $site
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# tracks on the cells' grid
set x_offset [expr {fmod($core_left, $site_width)}]
set y_offset [expr {fmod($core_bottom, 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset $x_offset -x_pitch $site_width -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name pad_corner_site -width $pad_depth -height $pad_depth
make_io_sites \
    -horizontal_site pad_site \
    -vertical_site pad_site \
    -corner_site pad_corner_site \
    -offset $seal_offset

# each list runs along its edge as the pad file states, and every entry takes an equal slot
source $pads_file
set row_start [expr {$seal_offset + $pad_depth}]
set row_length [expr {$die_side - 2 * $row_start}]
foreach {edge row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
    set names [set pads_$edge]
    set slot [expr {$row_length / [llength $names]}]
    # an edge given a share of its row takes its pads in equal slots of that share, from its start, and filler
    # in the rest
    if {[info exists pad_row_share($edge)]} {
        set names [lsearch -all -inline -exact -not $names FILL]
        set slot [expr {$row_length * $pad_row_share($edge) / [llength $names]}]
    }
    set index 0
    foreach name $names {
        set center [expr {$row_start + ($index + 0.5) * $slot}]
        if {$edge in $pads_descending} {
            set center [expr {$die_side - $center}]
        }
        if {$name ne "FILL"} {
            set width [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]
            set location [expr {round(($center - $width / 2.0) - $row_start) + $row_start}]
            place_pad -row $row -location $location $name
        }
        incr index
    }
}
place_corners $pad_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$pad_fillers
}
connect_supplies
connect_by_abutment
remove_io_rows

# ports on the pads' Metal5 pin shapes, since signals stay at or below Metal5
place_io_terminals u_pad_*/pad
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBPin_destroy $bpin
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $metal5 {*}$rect
        $pin setPlacementStatus FIRM
    }
}

# bond pads outside every pad, as the kit draws them
# the bond pad command also moves each port onto its bond pad on TopMetal2 and adds supply ports, so the ports are
# put back as they were; each bond pad stays on its pad's net, since the two abut on every metal
set ports {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]]
        }
    }
    dict set ports [$bterm getName] [list [$bterm getSigType] $shapes]
}
set io_pads {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend io_pads [$inst getName]
    }
}
place_bondpad -bond $bond_pad $io_pads -offset [list 5.0 [expr {-$bond_pad_size}]]
foreach bterm [$block getBTerms] {
    if {![dict exists $ports [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
        continue
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    lassign [dict get $ports [$bterm getName]] type shapes
    $bterm setSigType $type
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1 status
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
        $pin setPlacementStatus $status
    }
}
set bonds 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bond_pad} {
        incr bonds
    }
}
if {$bonds != [llength $io_pads]} {
    error "placed $bonds bond pads for [llength $io_pads] pads"
}

# macro stacks
proc snap {value pitch} {
    return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc place_stack {names left channel {bottom {}}} {
    if {$bottom eq ""} {
        set bottom $channel
    }
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
        set x [expr {$::core_left + [snap $left $::site_width]}]
        set y [expr {$::core_bottom + [snap $bottom $::row_height]}]
        place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
        set bottom [expr {$y - $::core_bottom + $height + $channel}]
    }
}

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return $found
}

proc queue_index {name} {
    regexp {(\d+)\D*u_macro} $name -> index
    return $index
}

proc table {pattern} {
    set found {}
    foreach name [concat [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist] [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist] \
        [instances_of RM_IHPSG13_1P_2048x64_c2_bm_bist]] {
        if {[string match $pattern $name]} {
            lappend found $name
        }
    }
    if {[llength $found] != 1} {
        error "table $pattern matches [llength $found] macros"
    }
    return [lindex $found 0]
}

# queues bottom to top, so core 0 sits next to the trace receiver in the north-west
set queues [lsort -decreasing -command {apply {{a b} {expr {[queue_index $a] - [queue_index $b]}}}} \
    [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist]]
if {[llength $queues] != 8} {
    error "expected 8 queue macros, found [llength $queues]"
}
place_stack $queues $queue_band_left $channel_height
set queue_width [ord::dbu_to_microns [[[$block findInst [lindex $queues 0]] getMaster] getWidth]]
set table_band_left [expr {$queue_band_left + $queue_width + $clock_channel_width}]
set tables [lmap pattern $table_order {table $pattern}]
place_stack $tables $table_band_left $table_channel_height $table_stack_bottom

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        $inst setPlacementStatus FIRM
    }
}

# north-east keep-out for the next revision's monitor
set keepout [list \
    [expr {round(($core_right - $keepout_side) * $dbu)}] \
    [expr {round(($core_top - $keepout_side) * $dbu)}] \
    [expr {round($core_right * $dbu)}] \
    [expr {round($core_top * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# rows stop short of the keep-out, so that no Metal1 rail runs into it
lassign $keepout keep_left keep_bottom
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $keep_bottom || [$box xMax] <= $keep_left} {
        continue
    }
    set site [$row getSite]
    set sites [expr {($keep_left - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites [$site getWidth]
    }
}

save_stage floorplan
