source scripts/view_settings.tcl
set_thread_count 4

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach master $macro_masters {
    read_liberty $platform/lib/${master}_slow_1p08V_125C.lib
}
read_db $::env(VIEW_FINAL).odb

# the constraints as the timer takes them, with the routed clocks propagated as at sign-off
set ::clock_tree_built 1
# the signed constraints in the flow's environment, a view as its user reads it
if {$::env(VIEW_SDC_SIDE) eq "signed"} {
    restore_product_environment
} else {
    forget_product_settings
}
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_WRITTEN)
