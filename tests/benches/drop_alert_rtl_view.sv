// CTRL bits 1 and 2, the full core's drop pulse, and the counters DROPS and DROPS_CORE3 in the RTL
module rtl_ctrl_view (
  input [31:0] ctrl_value
);

  localparam int DROPS = 4;
  localparam int DROPS_CORE = 12 + drop_alert_view::FULL_CORE;

  initial begin
    drop_alert_view::source = "the RTL signals reg_block.ctrl_value and event_demux.drop_pulse";
    drop_alert_view::deposit_method = "forced and released on the RTL registers g_counter[4].count_q and g_counter[15].count_q";
    drop_alert_view::registers += 2;
  end

  always @(ctrl_value[1])
    drop_alert_view::trigger_enable_change = $realtime;

  always @(ctrl_value[2])
    drop_alert_view::drop_alert_change = $realtime;

  // forced and released at once in the low phase, after which each register keeps the value until it next counts
  initial
    forever begin
      @(drop_alert_view::deposit);
      force reg_block.g_counter[DROPS].count_q = drop_alert_view::deposit_value;
      release reg_block.g_counter[DROPS].count_q;
      force reg_block.g_counter[DROPS_CORE].count_q = drop_alert_view::deposit_value;
      release reg_block.g_counter[DROPS_CORE].count_q;
      drop_alert_view::deposited_bits += 64;
    end

endmodule

module rtl_drop_view (
  input drop_pulse
);

  initial
    drop_alert_view::registers++;

  always @(posedge drop_pulse)
    drop_alert_view::drop_start = $realtime;

endmodule

bind reg_block rtl_ctrl_view u_drop_alert_view (.ctrl_value(ctrl_value));
bind event_demux rtl_drop_view u_drop_alert_view (.drop_pulse(drop_pulse[drop_alert_view::FULL_CORE]));
