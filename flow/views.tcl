source flow/settings.tcl

# one corner a session, so that each timing view keeps its own delays
set corner $::env(VIEW_CORNER)
set corner_names [list $corner]
read_views
read_db $build/final/hinnoya_chip.odb
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $build/final/hinnoya_chip[expr {$corner eq "fast" ? "_fast" : ""}].spef

file mkdir $build/views
if {$corner eq "slow"} {
    write_abstract_lef $build/views/hinnoya_chip.lef
}
write_timing_model -corner $corner $build/views/hinnoya_chip_$corner.lib
