module reg_block (
  input clk,
  input cfg_rst_n,
  input core_rst_n,
  input core_held,
  input scan_en,

  input req,
  input write,
  input [15:0] addr,
  input [31:0] wdata,
  output ack,
  output accepted,
  output [31:0] rdata,

  output merge_enable,
  output trigger_enable,
  output drop_alert,
  output core_reset,
  output trace_reset,
  output [31:0] holdoff,
  output [23:0] quiet_limit,
  output mbist_start,
  output [575:0] monitor,

  input clear_active,
  input quiet_active,
  input mbist_running,
  input mbist_done,
  input [13:0] mbist_fail,

  input msg_pulse,
  input format_error_pulse,
  input framing_error_pulse,
  input fifo_lost_pulse,
  input [7:0] drop_pulse,
  input late_pulse,
  input retired_pulse,
  input busy_pulse,
  input violation_pulse,
  input seq_error_pulse,
  input act_overrun_pulse,
  input parity_error_pulse,
  input [8:0] log_pointer,
  input [71:0] queue_level,

  output tbl_req,
  output [2:0] tbl_id,
  output [7:0] tbl_index,
  output tbl_write,
  output [63:0] tbl_wdata,
  input tbl_ack,
  input tbl_done,
  input [63:0] tbl_rdata
);

  // word addresses
  localparam logic [13:0] ADDR_ID = 14'h000;
  localparam logic [13:0] ADDR_CTRL = 14'h001;
  localparam logic [13:0] ADDR_STATUS = 14'h002;
  localparam logic [13:0] ADDR_HOLDOFF = 14'h003;
  localparam logic [13:0] ADDR_QUIET_LIMIT = 14'h004;
  localparam logic [13:0] ADDR_MBIST_CTRL = 14'h005;
  localparam logic [13:0] ADDR_MBIST_STATUS = 14'h006;
  localparam logic [13:0] ADDR_COUNTER_FIRST = 14'h008;
  localparam logic [13:0] ADDR_LOG_POINTER = 14'h014;
  localparam logic [13:0] ADDR_DROPS_CORE_FIRST = 14'h018;
  localparam logic [13:0] ADDR_QUEUE_LEVEL_FIRST = 14'h020;
  localparam logic [13:0] ADDR_MONITOR_FIRST = 14'h040;
  localparam logic [13:0] ADDR_TABLE_ADDR = 14'h080;
  localparam logic [13:0] ADDR_TABLE_WDATA_LO = 14'h081;
  localparam logic [13:0] ADDR_TABLE_WDATA_HI = 14'h082;
  localparam logic [13:0] ADDR_TABLE_CMD = 14'h083;
  localparam logic [13:0] ADDR_TABLE_RDATA_LO = 14'h084;
  localparam logic [13:0] ADDR_TABLE_RDATA_HI = 14'h085;

  localparam logic [31:0] CHIP_ID = 32'h4852_4131;
  localparam logic [31:0] HOLDOFF_RESET = 32'h0001_0000;
  localparam logic [23:0] QUIET_LIMIT_RESET = 24'h01_0000;
  localparam logic [2:0] TABLE_COUNT = 3'd6;
  localparam int COUNTERS = 20;
  localparam int MONITOR_SLOTS = 64;

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    TABLE_REQUEST,
    TABLE_WAIT,
    ANSWER
  } state_t;

  // ring request
  // addr, write and wdata stay still from req rising until ack rises, so they are taken without a synchronizer
  logic req_sync;
  state_t state_q;
  logic ack_q;
  logic accepted_q;
  logic [31:0] rdata_q;
  logic [13:0] cmd_addr_q;
  logic cmd_write_q;
  logic [31:0] cmd_wdata_q;

  sync_bit u_req_sync (
    .clk(clk),
    .rst_n(cfg_rst_n),
    .d(req),
    .q(req_sync)
  );

  // address bits 1:0 are ignored
  logic unused_byte_select;

  assign unused_byte_select = ^addr[1:0];

  // address decode
  logic core_part;
  logic core_blocked;
  logic refuse;
  logic access;
  logic write_access;
  logic table_start;
  logic in_counters;
  logic in_drops_core;
  logic in_queue_level;
  logic in_monitor;

  assign in_counters = cmd_addr_q >= ADDR_COUNTER_FIRST && cmd_addr_q <= ADDR_LOG_POINTER;
  assign in_drops_core = cmd_addr_q >= ADDR_DROPS_CORE_FIRST && cmd_addr_q < ADDR_QUEUE_LEVEL_FIRST;
  assign in_queue_level = cmd_addr_q >= ADDR_QUEUE_LEVEL_FIRST && cmd_addr_q < ADDR_QUEUE_LEVEL_FIRST + 14'd8;
  assign in_monitor = cmd_addr_q >= ADDR_MONITOR_FIRST && cmd_addr_q < ADDR_TABLE_ADDR;
  assign core_part = in_counters || in_drops_core || in_queue_level
                     || (cmd_addr_q >= ADDR_TABLE_ADDR && cmd_addr_q <= ADDR_TABLE_RDATA_HI);
  assign core_blocked = core_held || clear_active;
  assign refuse = core_part && core_blocked;
  assign access = state_q == ACCESS && !refuse;
  assign write_access = access && cmd_write_q;
  assign table_start = write_access && cmd_addr_q == ADDR_TABLE_CMD && tbl_id < TABLE_COUNT;

  // read multiplexer
  logic [31:0] read_value;
  logic [31:0] ctrl_value;
  logic [31:0] status_value;
  logic [31:0] mbist_status_value;
  logic [31:0] counter_value [COUNTERS];
  logic [31:0] table_addr_q;
  logic [31:0] table_wdata_lo_q;
  logic [31:0] table_wdata_hi_q;
  logic [63:0] table_rdata_q;
  logic [4:0] counter_select;

  assign counter_select = cmd_addr_q[4:0] - ADDR_COUNTER_FIRST[4:0];

  always_comb begin
    read_value = '0;
    if (cmd_addr_q == ADDR_ID) begin
      read_value = CHIP_ID;
    end else if (cmd_addr_q == ADDR_CTRL) begin
      read_value = ctrl_value;
    end else if (cmd_addr_q == ADDR_STATUS) begin
      read_value = status_value;
    end else if (cmd_addr_q == ADDR_HOLDOFF) begin
      read_value = holdoff;
    end else if (cmd_addr_q == ADDR_QUIET_LIMIT) begin
      read_value = {8'd0, quiet_limit};
    end else if (cmd_addr_q == ADDR_MBIST_STATUS) begin
      read_value = mbist_status_value;
    end else if (cmd_addr_q == ADDR_LOG_POINTER) begin
      read_value = {23'd0, log_pointer};
    end else if (in_counters) begin
      read_value = counter_value[counter_select];
    end else if (in_drops_core) begin
      read_value = counter_value[12 + int'(cmd_addr_q[2:0])];
    end else if (in_queue_level) begin
      read_value = {23'd0, queue_level[9 * cmd_addr_q[2:0] +: 9]};
    end else if (in_monitor) begin
      read_value = {23'd0, monitor[9 * cmd_addr_q[5:0] +: 9]};
    end else if (cmd_addr_q == ADDR_TABLE_ADDR) begin
      read_value = table_addr_q;
    end else if (cmd_addr_q == ADDR_TABLE_WDATA_LO) begin
      read_value = table_wdata_lo_q;
    end else if (cmd_addr_q == ADDR_TABLE_WDATA_HI) begin
      read_value = table_wdata_hi_q;
    end else if (cmd_addr_q == ADDR_TABLE_RDATA_LO) begin
      read_value = table_rdata_q[31:0];
    end else if (cmd_addr_q == ADDR_TABLE_RDATA_HI) begin
      read_value = table_rdata_q[63:32];
    end
  end

  // handshake sequence
  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      state_q <= IDLE;
      ack_q <= 1'b0;
      accepted_q <= 1'b0;
      rdata_q <= '0;
      cmd_addr_q <= '0;
      cmd_write_q <= 1'b0;
      cmd_wdata_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (req_sync) begin
            state_q <= ACCESS;
            cmd_addr_q <= addr[15:2];
            cmd_write_q <= write;
            cmd_wdata_q <= wdata;
          end
        end

        ACCESS: begin
          accepted_q <= !refuse;
          rdata_q <= refuse || cmd_write_q ? 32'd0 : read_value;
          if (table_start) begin
            state_q <= TABLE_REQUEST;
          end else begin
            state_q <= ANSWER;
            ack_q <= 1'b1;
          end
        end

        // a core reset cancels the table access, which is then refused
        TABLE_REQUEST: begin
          if (core_blocked) begin
            state_q <= ANSWER;
            ack_q <= 1'b1;
            accepted_q <= 1'b0;
          end else if (tbl_ack) begin
            state_q <= TABLE_WAIT;
          end
        end

        TABLE_WAIT: begin
          if (core_blocked) begin
            state_q <= ANSWER;
            ack_q <= 1'b1;
            accepted_q <= 1'b0;
          end else if (tbl_done) begin
            state_q <= ANSWER;
            ack_q <= 1'b1;
          end
        end

        ANSWER: begin
          if (!req_sync) begin
            state_q <= IDLE;
            ack_q <= 1'b0;
          end
        end

        default: begin
          state_q <= IDLE;
          ack_q <= 1'b0;
        end
      endcase
    end
  end

  assign ack = ack_q;
  assign accepted = accepted_q;
  assign rdata = rdata_q;

  // configuration registers
  logic merge_enable_q;
  logic trigger_enable_q;
  logic drop_alert_q;
  logic core_reset_q;
  logic trace_reset_q;
  logic [31:0] holdoff_q;
  logic [23:0] quiet_limit_q;
  logic mbist_start_q;

  always_ff @(posedge clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      merge_enable_q <= 1'b1;
      trigger_enable_q <= 1'b1;
      drop_alert_q <= 1'b0;
      core_reset_q <= 1'b0;
      trace_reset_q <= 1'b0;
      mbist_start_q <= 1'b0;
    end else begin
      mbist_start_q <= write_access && cmd_addr_q == ADDR_MBIST_CTRL && cmd_wdata_q[0];

      if (write_access && cmd_addr_q == ADDR_CTRL) begin
        merge_enable_q <= cmd_wdata_q[0];
        trigger_enable_q <= cmd_wdata_q[1];
        drop_alert_q <= cmd_wdata_q[2];
        core_reset_q <= cmd_wdata_q[8];
        trace_reset_q <= cmd_wdata_q[9];
      end
    end
  end

  // gated registers with a reset have their gate open while the reset is low, so that a simulation
  // that starts in reset still clocks the reset into them
  logic holdoff_clk;
  logic quiet_limit_clk;

  clock_gate u_holdoff_clock_gate (
    .clk(clk),
    .enable(!cfg_rst_n || write_access && cmd_addr_q == ADDR_HOLDOFF),
    .test_enable(scan_en),
    .gclk(holdoff_clk)
  );

  clock_gate u_quiet_limit_clock_gate (
    .clk(clk),
    .enable(!cfg_rst_n || write_access && cmd_addr_q == ADDR_QUIET_LIMIT),
    .test_enable(scan_en),
    .gclk(quiet_limit_clk)
  );

  always_ff @(posedge holdoff_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      holdoff_q <= HOLDOFF_RESET;
    end else begin
      holdoff_q <= cmd_wdata_q;
    end
  end

  always_ff @(posedge quiet_limit_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      quiet_limit_q <= QUIET_LIMIT_RESET;
    end else begin
      quiet_limit_q <= cmd_wdata_q[23:0];
    end
  end

  assign merge_enable = merge_enable_q;
  assign trigger_enable = trigger_enable_q;
  assign drop_alert = drop_alert_q;
  assign core_reset = core_reset_q;
  assign trace_reset = trace_reset_q;
  assign holdoff = holdoff_q;
  assign quiet_limit = quiet_limit_q;
  assign mbist_start = mbist_start_q;

  assign ctrl_value = {22'd0, trace_reset_q, core_reset_q, 5'd0, drop_alert_q, trigger_enable_q, merge_enable_q};
  assign status_value = {28'd0, quiet_active, mbist_running, clear_active, core_held};
  assign mbist_status_value = {2'd0, mbist_fail, 13'd0, |mbist_fail, mbist_done, mbist_running};

  // monitor table
  // each slot has its own clock gate, so a slot loads the shared data without a multiplexer
  logic monitor_clear;
  logic monitor_write;
  logic [8:0] monitor_data;

  assign monitor_clear = mbist_running;
  assign monitor_write = write_access && in_monitor;
  assign monitor_data = monitor_clear ? 9'd0 : cmd_wdata_q[8:0];

  for (genvar slot = 0; slot < MONITOR_SLOTS; slot++) begin : g_monitor
    logic slot_enable;
    logic slot_clk;
    logic [8:0] slot_q;

    assign slot_enable = !cfg_rst_n || monitor_clear || (monitor_write && cmd_addr_q[5:0] == slot);

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(slot_enable),
      .test_enable(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge cfg_rst_n) begin
      if (!cfg_rst_n) begin
        slot_q <= '0;
      end else begin
        slot_q <= monitor_data;
      end
    end

    assign monitor[9 * slot +: 9] = slot_q;
  end

  // event counters
  logic [COUNTERS-1:0] count_pulse;

  assign count_pulse = {drop_pulse, parity_error_pulse, act_overrun_pulse, seq_error_pulse, violation_pulse,
                        busy_pulse, retired_pulse, late_pulse, |drop_pulse, fifo_lost_pulse,
                        framing_error_pulse, format_error_pulse, msg_pulse};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic count_enable;
    logic count_clk;
    logic [31:0] count_q;

    assign count_enable = !core_rst_n || count_pulse[index] && count_q != 32'hFFFF_FFFF;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable(count_enable),
      .test_enable(scan_en),
      .gclk(count_clk)
    );

    always_ff @(posedge count_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count_q <= '0;
      end else begin
        count_q <= count_q + 32'd1;
      end
    end

    assign counter_value[index] = count_q;
  end

  // table access registers
  logic table_read_done;

  assign table_read_done = state_q == TABLE_WAIT && tbl_done && !tbl_write;

  logic table_addr_load;
  logic table_wdata_lo_load;
  logic table_wdata_hi_load;
  logic table_rdata_clear;
  logic table_addr_clk;
  logic table_wdata_lo_clk;
  logic table_wdata_hi_clk;
  logic table_rdata_clk;

  assign table_addr_load = write_access && cmd_addr_q == ADDR_TABLE_ADDR;
  assign table_wdata_lo_load = write_access && cmd_addr_q == ADDR_TABLE_WDATA_LO;
  assign table_wdata_hi_load = write_access && cmd_addr_q == ADDR_TABLE_WDATA_HI;
  assign table_rdata_clear = write_access && cmd_addr_q == ADDR_TABLE_CMD && !cmd_wdata_q[0] && tbl_id >= TABLE_COUNT;

  clock_gate u_table_addr_clock_gate (
    .clk(clk),
    .enable(!core_rst_n || table_addr_load),
    .test_enable(scan_en),
    .gclk(table_addr_clk)
  );

  clock_gate u_table_wdata_lo_clock_gate (
    .clk(clk),
    .enable(!core_rst_n || table_wdata_lo_load),
    .test_enable(scan_en),
    .gclk(table_wdata_lo_clk)
  );

  clock_gate u_table_wdata_hi_clock_gate (
    .clk(clk),
    .enable(!core_rst_n || table_wdata_hi_load),
    .test_enable(scan_en),
    .gclk(table_wdata_hi_clk)
  );

  clock_gate u_table_rdata_clock_gate (
    .clk(clk),
    .enable(!core_rst_n || table_rdata_clear || table_read_done),
    .test_enable(scan_en),
    .gclk(table_rdata_clk)
  );

  always_ff @(posedge table_addr_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_addr_q <= '0;
    end else begin
      table_addr_q <= {21'd0, cmd_wdata_q[10:0]};
    end
  end

  always_ff @(posedge table_wdata_lo_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_wdata_lo_q <= '0;
    end else begin
      table_wdata_lo_q <= cmd_wdata_q;
    end
  end

  always_ff @(posedge table_wdata_hi_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_wdata_hi_q <= '0;
    end else begin
      table_wdata_hi_q <= cmd_wdata_q;
    end
  end

  always_ff @(posedge table_rdata_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_rdata_q <= '0;
    end else if (table_rdata_clear) begin
      table_rdata_q <= '0;
    end else begin
      table_rdata_q <= tbl_rdata;
    end
  end

  // table request to the merge
  logic table_write_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_write_q <= 1'b0;
    end else if (table_start) begin
      table_write_q <= cmd_wdata_q[0];
    end
  end

  assign tbl_req = state_q == TABLE_REQUEST;
  assign tbl_id = table_addr_q[10:8];
  assign tbl_index = table_addr_q[7:0];
  assign tbl_write = table_write_q;
  assign tbl_wdata = {table_wdata_hi_q, table_wdata_lo_q};

endmodule
