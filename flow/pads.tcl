# west edge, north to south
set pads_west {
  u_pad_trace_data_19
  u_pad_trace_data_18
  u_pad_trace_data_17
  u_pad_trace_data_16
  u_pad_trace_data_15
  u_pad_trace_data_14
  u_pad_trace_data_13
  u_pad_trace_data_12
  u_pad_trace_data_11
  u_pad_trace_data_10
  u_pad_vdd_west0
  u_pad_vss_west0
  u_pad_iovdd_west0
  u_pad_iovss_west0
  u_pad_trace_data_9
  u_pad_trace_data_8
  u_pad_trace_data_7
  u_pad_trace_data_6
  u_pad_trace_data_5
  u_pad_trace_data_4
  u_pad_trace_data_3
  u_pad_trace_data_2
  u_pad_trace_data_1
  u_pad_trace_data_0
}

# north edge, west to east
# FILL marks a slot left to I/O filler
set pads_north {
  u_pad_trace_clk
  u_pad_trace_ctl_0
  u_pad_trace_ctl_1
  u_pad_trace_data_20
  u_pad_trace_data_21
  u_pad_trace_data_22
  u_pad_trace_data_23
  u_pad_vdd_north0
  u_pad_vss_north0
  u_pad_trace_data_24
  u_pad_trace_data_25
  u_pad_trace_data_26
  u_pad_trace_data_27
  u_pad_trace_data_28
  u_pad_trace_data_29
  u_pad_trace_data_30
  u_pad_trace_data_31
  FILL
  FILL
  FILL
  FILL
  FILL
  FILL
}

# east edge, north to south
set pads_east {
  u_pad_vdd_east0
  u_pad_vss_east0
  u_pad_iovdd_east0
  u_pad_ring_in
  u_pad_ring_in_frame
  u_pad_ring_clk
  u_pad_ring_out
  u_pad_ring_out_frame
  u_pad_trig_out_7
  u_pad_trig_out_6
  u_pad_trig_out_5
  u_pad_trig_out_4
  u_pad_trig_clk
  u_pad_trig_out_3
  u_pad_trig_out_2
  u_pad_trig_out_1
  u_pad_trig_out_0
  u_pad_iovss_east0
  u_pad_vdd_east1
  u_pad_vss_east1
}

# south edge, west to east
set pads_south {
  u_pad_scan_in_0
  u_pad_scan_in_1
  u_pad_scan_in_2
  u_pad_scan_in_3
  u_pad_iovdd_south0
  u_pad_iovss_south0
  u_pad_rst_n
  u_pad_test_mode
  u_pad_vdd_south0
  u_pad_clk
  u_pad_vss_south0
  u_pad_scan_en
  u_pad_iovdd_south1
  u_pad_iovss_south1
  u_pad_vdd_south1
  u_pad_vss_south1
  u_pad_scan_out_0
  u_pad_scan_out_1
  u_pad_scan_out_2
  u_pad_scan_out_3
}
