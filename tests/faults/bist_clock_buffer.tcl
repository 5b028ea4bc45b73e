source flow/settings.tcl
set_thread_count 1

set layout $::env(FAULT_DEF)
set damaged $::env(FAULT_OUT)
set pattern [expr {[info exists ::env(FAULT_MACRO)] ? $::env(FAULT_MACRO) : "*"}]
set buffer [expr {[info exists ::env(FAULT_BUFFER)] ? $::env(FAULT_BUFFER) : "sg13g2_buf_1"}]

foreach lef [concat [list $tech_lef] $cell_lefs] {
    read_lef $lef
}
foreach lib $liberty(slow) {
    read_liberty $lib
}
read_def $layout

# first matching memory in name order
set target ""
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*"] \
        -filter "lib_pin_name == A_BIST_CLK"] {
    set name [get_full_name $pin]
    if {[string match $pattern $name] && ($target eq "" || [string compare $name [get_full_name $target]] < 0)} {
        set target $pin
    }
}
if {$target eq ""} {
    error "no memory's A_BIST_CLK matches $pattern"
}

# A_BIST_CLK alone moves behind the buffer, which stands at the pin; A_CLK stays on the leaf net
set net [get_nets -of_objects $target]
lassign [[sta::sta_to_db_pin $target] getAvgXY] found x y
insert_buffer -buffer_cell $buffer -load_pins $target \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clock_fault_buffer -net_name clock_fault_net
puts "[get_full_name $target] moved from [get_full_name $net] to [get_full_name [get_nets -of_objects $target]]\
    behind a $buffer"

file mkdir [file dirname $damaged]
write_def $damaged
