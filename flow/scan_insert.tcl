source flow/settings.tcl

read_stage floorplan

set block [ord::get_db_block]
set enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$enable eq "NULL"} {
    error "scan_en pad drives no net"
}

# swap every plain flop for its scan twin, keeping name and connections
foreach {plain scan} $scan_swap {
    set twin($plain) [[ord::get_db] findMaster $scan]
}
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin($master) $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SCE] connect $enable
    incr swapped
}
puts "scan flops: $swapped"

save_stage scan
