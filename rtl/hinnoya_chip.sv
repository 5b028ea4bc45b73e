module hinnoya_chip #(
  parameter int WINDOW = 3
) (
  input clk,
  input rst_n,
  input test_mode,
  input scan_en,
  input [3:0] scan_in,
  output [3:0] scan_out,
  input trace_clk,
  input [1:0] trace_ctl,
  input [31:0] trace_data,
  input ring_clk,
  input ring_in,
  input ring_in_frame,
  output ring_out,
  output ring_out_frame,
  output trig_clk,
  output [7:0] trig_out
);

  // core side of the pads
  logic core_clk;
  logic core_rst_n;
  logic core_test_mode;
  logic core_scan_en;
  logic [3:0] core_scan_in;
  logic [3:0] core_scan_out;
  logic core_trace_clk;
  logic [1:0] core_trace_ctl;
  logic [31:0] core_trace_data;
  logic core_ring_clk;
  logic core_ring_in;
  logic core_ring_in_frame;
  logic core_ring_out;
  logic core_ring_out_frame;
  logic core_trig_clk;
  logic [7:0] core_trig_out;

  hinnoya_core #(
    .WINDOW(WINDOW)
  ) u_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in),
    .scan_out(core_scan_out),
    .trace_clk(core_trace_clk),
    .trace_ctl(core_trace_ctl),
    .trace_data(core_trace_data),
    .ring_clk(core_ring_clk),
    .ring_in(core_ring_in),
    .ring_in_frame(core_ring_in_frame),
    .ring_out(core_ring_out),
    .ring_out_frame(core_ring_out_frame),
    .trig_clk(core_trig_clk),
    .trig_out(core_trig_out)
  );

  // supply pads, and scan inputs that nothing reads before stitching, are kept

  // west edge, north to south
  sg13g2_IOPadIn u_pad_trace_data_19 (
    .pad(trace_data[19]),
    .p2c(core_trace_data[19])
  );

  sg13g2_IOPadIn u_pad_trace_data_18 (
    .pad(trace_data[18]),
    .p2c(core_trace_data[18])
  );

  sg13g2_IOPadIn u_pad_trace_data_17 (
    .pad(trace_data[17]),
    .p2c(core_trace_data[17])
  );

  sg13g2_IOPadIn u_pad_trace_data_16 (
    .pad(trace_data[16]),
    .p2c(core_trace_data[16])
  );

  sg13g2_IOPadIn u_pad_trace_data_15 (
    .pad(trace_data[15]),
    .p2c(core_trace_data[15])
  );

  sg13g2_IOPadIn u_pad_trace_data_14 (
    .pad(trace_data[14]),
    .p2c(core_trace_data[14])
  );

  sg13g2_IOPadIn u_pad_trace_data_13 (
    .pad(trace_data[13]),
    .p2c(core_trace_data[13])
  );

  sg13g2_IOPadIn u_pad_trace_data_12 (
    .pad(trace_data[12]),
    .p2c(core_trace_data[12])
  );

  sg13g2_IOPadIn u_pad_trace_data_11 (
    .pad(trace_data[11]),
    .p2c(core_trace_data[11])
  );

  sg13g2_IOPadIn u_pad_trace_data_10 (
    .pad(trace_data[10]),
    .p2c(core_trace_data[10])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west0 ();

  sg13g2_IOPadIn u_pad_trace_data_9 (
    .pad(trace_data[9]),
    .p2c(core_trace_data[9])
  );

  sg13g2_IOPadIn u_pad_trace_data_8 (
    .pad(trace_data[8]),
    .p2c(core_trace_data[8])
  );

  sg13g2_IOPadIn u_pad_trace_data_7 (
    .pad(trace_data[7]),
    .p2c(core_trace_data[7])
  );

  sg13g2_IOPadIn u_pad_trace_data_6 (
    .pad(trace_data[6]),
    .p2c(core_trace_data[6])
  );

  sg13g2_IOPadIn u_pad_trace_data_5 (
    .pad(trace_data[5]),
    .p2c(core_trace_data[5])
  );

  sg13g2_IOPadIn u_pad_trace_data_4 (
    .pad(trace_data[4]),
    .p2c(core_trace_data[4])
  );

  sg13g2_IOPadIn u_pad_trace_data_3 (
    .pad(trace_data[3]),
    .p2c(core_trace_data[3])
  );

  sg13g2_IOPadIn u_pad_trace_data_2 (
    .pad(trace_data[2]),
    .p2c(core_trace_data[2])
  );

  sg13g2_IOPadIn u_pad_trace_data_1 (
    .pad(trace_data[1]),
    .p2c(core_trace_data[1])
  );

  sg13g2_IOPadIn u_pad_trace_data_0 (
    .pad(trace_data[0]),
    .p2c(core_trace_data[0])
  );

  // north edge, west to east
  sg13g2_IOPadIn u_pad_trace_clk (
    .pad(trace_clk),
    .p2c(core_trace_clk)
  );

  sg13g2_IOPadIn u_pad_trace_ctl_0 (
    .pad(trace_ctl[0]),
    .p2c(core_trace_ctl[0])
  );

  sg13g2_IOPadIn u_pad_trace_ctl_1 (
    .pad(trace_ctl[1]),
    .p2c(core_trace_ctl[1])
  );

  sg13g2_IOPadIn u_pad_trace_data_20 (
    .pad(trace_data[20]),
    .p2c(core_trace_data[20])
  );

  sg13g2_IOPadIn u_pad_trace_data_21 (
    .pad(trace_data[21]),
    .p2c(core_trace_data[21])
  );

  sg13g2_IOPadIn u_pad_trace_data_22 (
    .pad(trace_data[22]),
    .p2c(core_trace_data[22])
  );

  sg13g2_IOPadIn u_pad_trace_data_23 (
    .pad(trace_data[23]),
    .p2c(core_trace_data[23])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north0 ();

  sg13g2_IOPadIn u_pad_trace_data_24 (
    .pad(trace_data[24]),
    .p2c(core_trace_data[24])
  );

  sg13g2_IOPadIn u_pad_trace_data_25 (
    .pad(trace_data[25]),
    .p2c(core_trace_data[25])
  );

  sg13g2_IOPadIn u_pad_trace_data_26 (
    .pad(trace_data[26]),
    .p2c(core_trace_data[26])
  );

  sg13g2_IOPadIn u_pad_trace_data_27 (
    .pad(trace_data[27]),
    .p2c(core_trace_data[27])
  );

  sg13g2_IOPadIn u_pad_trace_data_28 (
    .pad(trace_data[28]),
    .p2c(core_trace_data[28])
  );

  sg13g2_IOPadIn u_pad_trace_data_29 (
    .pad(trace_data[29]),
    .p2c(core_trace_data[29])
  );

  sg13g2_IOPadIn u_pad_trace_data_30 (
    .pad(trace_data[30]),
    .p2c(core_trace_data[30])
  );

  sg13g2_IOPadIn u_pad_trace_data_31 (
    .pad(trace_data[31]),
    .p2c(core_trace_data[31])
  );

  // east edge, north to south
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();

  sg13g2_IOPadIn u_pad_ring_in (
    .pad(ring_in),
    .p2c(core_ring_in)
  );

  sg13g2_IOPadIn u_pad_ring_in_frame (
    .pad(ring_in_frame),
    .p2c(core_ring_in_frame)
  );

  sg13g2_IOPadIn u_pad_ring_clk (
    .pad(ring_clk),
    .p2c(core_ring_clk)
  );

  sg13g2_IOPadOut16mA u_pad_ring_out (
    .pad(ring_out),
    .c2p(core_ring_out)
  );

  sg13g2_IOPadOut16mA u_pad_ring_out_frame (
    .pad(ring_out_frame),
    .c2p(core_ring_out_frame)
  );

  sg13g2_IOPadOut16mA u_pad_trig_out_7 (
    .pad(trig_out[7]),
    .c2p(core_trig_out[7])
  );

  sg13g2_IOPadOut16mA u_pad_trig_out_6 (
    .pad(trig_out[6]),
    .c2p(core_trig_out[6])
  );

  sg13g2_IOPadOut16mA u_pad_trig_out_5 (
    .pad(trig_out[5]),
    .c2p(core_trig_out[5])
  );

  sg13g2_IOPadOut16mA u_pad_trig_out_4 (
    .pad(trig_out[4]),
    .c2p(core_trig_out[4])
  );

  sg13g2_IOPadOut16mA u_pad_trig_clk (
    .pad(trig_clk),
    .c2p(core_trig_clk)
  );

  sg13g2_IOPadOut16mA u_pad_trig_out_3 (
    .pad(trig_out[3]),
    .c2p(core_trig_out[3])
  );

  sg13g2_IOPadOut16mA u_pad_trig_out_2 (
    .pad(trig_out[2]),
    .c2p(core_trig_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_trig_out_1 (
    .pad(trig_out[1]),
    .c2p(core_trig_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_trig_out_0 (
    .pad(trig_out[0]),
    .c2p(core_trig_out[0])
  );

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east1 ();

  // south edge, west to east
  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(scan_in[0]),
    .p2c(core_scan_in[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad(scan_in[1]),
    .p2c(core_scan_in[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad(scan_in[2]),
    .p2c(core_scan_in[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad(scan_in[3]),
    .p2c(core_scan_in[3])
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south0 ();

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(core_rst_n)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(core_test_mode)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south0 ();

  sg13g2_IOPadIn u_pad_clk (
    .pad(clk),
    .p2c(core_clk)
  );

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south0 ();

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(core_scan_en)
  );

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south1 ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south1 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south1 ();

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(core_scan_out[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(core_scan_out[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad(scan_out[2]),
    .c2p(core_scan_out[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad(scan_out[3]),
    .c2p(core_scan_out[3])
  );

endmodule
