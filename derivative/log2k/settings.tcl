# hinnoya_log2k, the derivative with a 2,048-word violation log: its differences from the 137 MHz chip's settings
# (flow/settings.tcl), which the flow and the constraints read when FLOW_GRADE names this file. Every value here
# sets over the 137 MHz value; a value derived from another one there is set again here. The constraints source
# this file without the flow's settings, so the layout's values stand in a block that only the flow reads.

# constraints
# the log's A_DOUT is taken two edges after each read, so the constraints give that path two cycles
set log_read_multicycle 1

if {[info exists ::core_offset]} {
    # views
    set log_master RM_IHPSG13_1P_2048x64_c2_bm_bist
    lappend macro_masters $log_master
    lappend cell_lefs $platform/lef/$log_master.lef
    lappend liberty(slow) $memory_views/${log_master}_slow_1p08V_125C.lib
    lappend liberty(fast) $memory_views/${log_master}_fast_1p32V_m55C.lib

    # floorplan
    # macros 1.482 mm2 and about 0.79 mm2 of cells: (1.482 + 0.79) / 0.53 + 0.09 = 4.377 mm2, a side of 2,092 um,
    # rounded up to 70 times 30.24 um
    set core_side 2116.8
    set die_side [expr {$core_side + 2 * $core_offset}]
    # the north pads stay clear of the reserved corner, in the west three quarters of their row
    set pad_row_share(north) 0.75
    # the log, read only by software, at the bottom of the table stack and the tracker pair right above it; a
    # first channel of 61 um leaves about one table channel between the stack's top and the reserved corner,
    # since at 23 um the wires from the north band to the east band overflowed there
    set table_order {*u_log* *u_table_b* *u_table_a* *u_bounds* *u_jitter* *u_response*}
    set table_stack_bottom 61.0
    # at 90 um the east end of the channel under the jitter table took one track more than it had on up to 12
    # gcell edges, as the grade's channels did
    set table_channel_height 100.0

    # clock tree
    # the tree builder put the log's A_BIST_CLK on another leaf than its A_CLK, 0.038 ns later at the slow corner,
    # and the macro launches A_DOUT from A_BIST_CLK in self-test while it is timed from A_CLK
    set macro_clock_join 1

    # the larger core puts the latest registers near 2.99 ns while some clock gates near the root take the clock
    # at 2.30 ns, a spread of 0.684 ns over every sink against the 0.6 ns limit, so the eco delays those gates;
    # 0.58 ns of late arrival, with its 5% derate, is 0.55 ns in the clock report
    set clock_spread_limit 0.58

    # placement
    # the spare grid of the 137 MHz chip put 112 groups on the larger core, 2.27% of the logic, and left a trace
    # receiver register 160 um from the nearest group. ten columns and eleven rows over the core keep every
    # register within 142 um on the placed layout. grid points inside the log and inside table_b, whose groups
    # would land in channels that the next rows serve already, and the east band beside the log's upper half,
    # where no register sits, get no group: 96 groups. the log's rdata registers stand beside its lower half
    set spare_pitch_x 211.68
    set spare_pitch_y 192.44
    set spare_free_regions {{1000 400 1900 600} {900 800 1700 900}}

    # power grid
    # full-width via stacks from the rails under the merge band's straps block its vertical tracks, as on the
    # 156.25 MHz grade
    set rail_via_options {-max_columns 4}
    # the table band spans the same x as on the 137 MHz chip, where a TopMetal1 strap stands 53 um inside the
    # tables' east end across the channels' mouths; shifted by 110 um, as on the grade, every strap stands at least
    # 57 um from either end
    set main_strap_shift 110.0
}
