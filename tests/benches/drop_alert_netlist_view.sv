// The registers that the bench times and deposits, found by their flops' instance names in the flat netlist.
// The full core is 3, so its pulse is drop_pulse[3] and its counter g_counter[15]. The flop of
// CTRL.trigger_enable resets to 0 and holds the bit inverted, and CTRL.drop_alert is held by the drop_alert_q
// flop of reg_block.
module netlist_ctrl_view #(
  parameter int BIT = 1
) (
  input q
);

  initial begin
    drop_alert_view::source = "the netlist flops trigger_enable_q$_DFFE_PN1P_, drop_alert_q$_DFFE_PN0P_ and drop_pulse[3]$_DFF_PN0_";
    drop_alert_view::registers++;
  end

  always @(q)
    if (BIT == 1)
      drop_alert_view::trigger_enable_change = $realtime;
    else
      drop_alert_view::drop_alert_change = $realtime;

endmodule

module netlist_drop_view (
  input q
);

  initial
    drop_alert_view::registers++;

  always @(posedge q)
    drop_alert_view::drop_start = $realtime;

endmodule

// The state sits in the cell model's primitive, which a force on Q does not
// load, so the cell's own clock and data nets are forced for one rising edge.
module netlist_counter_view #(
  parameter int BIT = 0
) ();

  initial
    drop_alert_view::deposit_method = "loaded by a forced clock edge inside each netlist flop g_counter[4].count_q[i] and g_counter[15].count_q[i]";

  initial
    forever begin
      @(drop_alert_view::deposit);
      force sg13g2_sdfrbpq_1.int_fwire_d = drop_alert_view::deposit_value[BIT];
      force sg13g2_sdfrbpq_1.delayed_CLK = 1'b0;
      #0.01;
      force sg13g2_sdfrbpq_1.delayed_CLK = 1'b1;
      #0.01;
      release sg13g2_sdfrbpq_1.delayed_CLK;
      release sg13g2_sdfrbpq_1.int_fwire_d;
      drop_alert_view::deposited_bits++;
    end

endmodule

// CTRL bits 1 and 2 and the drop pulse
bind drop_alert_tb.dut.\u_core.u_reg_block.trigger_enable_q$_DFFE_PN1P_  netlist_ctrl_view #(.BIT(1)) u_drop_alert_view (.q(Q));
bind drop_alert_tb.dut.\u_core.u_reg_block.drop_alert_q$_DFFE_PN0P_  netlist_ctrl_view #(.BIT(2)) u_drop_alert_view (.q(Q));
bind drop_alert_tb.dut.\u_core.u_event_demux.drop_pulse[3]$_DFF_PN0_  netlist_drop_view u_drop_alert_view (.q(Q));

// DROPS
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[0]$_DFF_PN0_  netlist_counter_view #(.BIT(0)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[1]$_DFF_PN0_  netlist_counter_view #(.BIT(1)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[2]$_DFF_PN0_  netlist_counter_view #(.BIT(2)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[3]$_DFF_PN0_  netlist_counter_view #(.BIT(3)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[4]$_DFF_PN0_  netlist_counter_view #(.BIT(4)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[5]$_DFF_PN0_  netlist_counter_view #(.BIT(5)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[6]$_DFF_PN0_  netlist_counter_view #(.BIT(6)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[7]$_DFF_PN0_  netlist_counter_view #(.BIT(7)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[8]$_DFF_PN0_  netlist_counter_view #(.BIT(8)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[9]$_DFF_PN0_  netlist_counter_view #(.BIT(9)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[10]$_DFF_PN0_  netlist_counter_view #(.BIT(10)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[11]$_DFF_PN0_  netlist_counter_view #(.BIT(11)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[12]$_DFF_PN0_  netlist_counter_view #(.BIT(12)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[13]$_DFF_PN0_  netlist_counter_view #(.BIT(13)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[14]$_DFF_PN0_  netlist_counter_view #(.BIT(14)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[15]$_DFF_PN0_  netlist_counter_view #(.BIT(15)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[16]$_DFF_PN0_  netlist_counter_view #(.BIT(16)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[17]$_DFF_PN0_  netlist_counter_view #(.BIT(17)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[18]$_DFF_PN0_  netlist_counter_view #(.BIT(18)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[19]$_DFF_PN0_  netlist_counter_view #(.BIT(19)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[20]$_DFF_PN0_  netlist_counter_view #(.BIT(20)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[21]$_DFF_PN0_  netlist_counter_view #(.BIT(21)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[22]$_DFF_PN0_  netlist_counter_view #(.BIT(22)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[23]$_DFF_PN0_  netlist_counter_view #(.BIT(23)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[24]$_DFF_PN0_  netlist_counter_view #(.BIT(24)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[25]$_DFF_PN0_  netlist_counter_view #(.BIT(25)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[26]$_DFF_PN0_  netlist_counter_view #(.BIT(26)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[27]$_DFF_PN0_  netlist_counter_view #(.BIT(27)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[28]$_DFF_PN0_  netlist_counter_view #(.BIT(28)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[29]$_DFF_PN0_  netlist_counter_view #(.BIT(29)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[30]$_DFF_PN0_  netlist_counter_view #(.BIT(30)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[4].count_q[31]$_DFF_PN0_  netlist_counter_view #(.BIT(31)) u_drop_alert_view ();

// DROPS_CORE3
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[0]$_DFF_PN0_  netlist_counter_view #(.BIT(0)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[1]$_DFF_PN0_  netlist_counter_view #(.BIT(1)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[2]$_DFF_PN0_  netlist_counter_view #(.BIT(2)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[3]$_DFF_PN0_  netlist_counter_view #(.BIT(3)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[4]$_DFF_PN0_  netlist_counter_view #(.BIT(4)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[5]$_DFF_PN0_  netlist_counter_view #(.BIT(5)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[6]$_DFF_PN0_  netlist_counter_view #(.BIT(6)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[7]$_DFF_PN0_  netlist_counter_view #(.BIT(7)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[8]$_DFF_PN0_  netlist_counter_view #(.BIT(8)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[9]$_DFF_PN0_  netlist_counter_view #(.BIT(9)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[10]$_DFF_PN0_  netlist_counter_view #(.BIT(10)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[11]$_DFF_PN0_  netlist_counter_view #(.BIT(11)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[12]$_DFF_PN0_  netlist_counter_view #(.BIT(12)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[13]$_DFF_PN0_  netlist_counter_view #(.BIT(13)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[14]$_DFF_PN0_  netlist_counter_view #(.BIT(14)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[15]$_DFF_PN0_  netlist_counter_view #(.BIT(15)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[16]$_DFF_PN0_  netlist_counter_view #(.BIT(16)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[17]$_DFF_PN0_  netlist_counter_view #(.BIT(17)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[18]$_DFF_PN0_  netlist_counter_view #(.BIT(18)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[19]$_DFF_PN0_  netlist_counter_view #(.BIT(19)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[20]$_DFF_PN0_  netlist_counter_view #(.BIT(20)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[21]$_DFF_PN0_  netlist_counter_view #(.BIT(21)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[22]$_DFF_PN0_  netlist_counter_view #(.BIT(22)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[23]$_DFF_PN0_  netlist_counter_view #(.BIT(23)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[24]$_DFF_PN0_  netlist_counter_view #(.BIT(24)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[25]$_DFF_PN0_  netlist_counter_view #(.BIT(25)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[26]$_DFF_PN0_  netlist_counter_view #(.BIT(26)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[27]$_DFF_PN0_  netlist_counter_view #(.BIT(27)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[28]$_DFF_PN0_  netlist_counter_view #(.BIT(28)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[29]$_DFF_PN0_  netlist_counter_view #(.BIT(29)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[30]$_DFF_PN0_  netlist_counter_view #(.BIT(30)) u_drop_alert_view ();
bind drop_alert_tb.dut.\u_core.u_reg_block.g_counter[15].count_q[31]$_DFF_PN0_  netlist_counter_view #(.BIT(31)) u_drop_alert_view ();
