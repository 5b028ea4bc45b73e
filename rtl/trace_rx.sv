module trace_rx (
  input trace_clk,
  input rst_n,
  input [1:0] trace_ctl,
  input [31:0] trace_data,
  output logic wr_valid,
  output logic [48:0] wr_data,
  input wr_full
);

  localparam logic [1:0] CTL_IDLE = 2'b00;
  localparam logic [1:0] CTL_BEAT0 = 2'b01;
  localparam logic [1:0] CTL_BEAT1 = 2'b10;

  localparam logic [1:0] KIND_MESSAGE = 2'b00;
  localparam logic [1:0] KIND_FORMAT = 2'b01;
  localparam logic [1:0] KIND_FRAMING = 2'b10;
  localparam logic [1:0] KIND_LOST = 2'b11;

  // input capture bank
  logic [1:0] ctl_q;
  logic [31:0] data_q;

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_q <= CTL_IDLE;
      data_q <= '0;
    end else begin
      ctl_q <= trace_ctl;
      data_q <= trace_data;
    end
  end

  // waiting beat 0
  logic pending;
  logic [7:0] pending_task;
  logic [3:0] pending_event;
  logic [2:0] pending_core;
  logic pending_bad;

  logic beat0;
  logic beat1;
  logic ctl_error;
  logic code_reserved;

  assign beat0 = (ctl_q == CTL_BEAT0);
  assign beat1 = (ctl_q == CTL_BEAT1);
  assign ctl_error = (ctl_q == 2'b11);
  assign code_reserved = (pending_event == 4'd0) || (pending_event > 4'd6);

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_task <= '0;
      pending_event <= '0;
      pending_core <= '0;
      pending_bad <= 1'b0;
    end else begin
      if (beat0) begin
        pending <= 1'b1;
        pending_task <= data_q[7:0];
        pending_event <= data_q[11:8];
        pending_core <= data_q[14:12];
        pending_bad <= |data_q[31:15];
      end else if (beat1 || ctl_error) begin
        pending <= 1'b0;
      end
    end
  end

  // word to send this cycle
  logic word_valid;
  logic [48:0] word;

  always_comb begin
    word_valid = 1'b0;
    word = '0;
    if (beat1 && pending) begin
      word_valid = 1'b1;
      word[31:0] = data_q;
      word[39:32] = pending_task;
      word[43:40] = pending_event;
      word[46:44] = pending_core;
      word[48:47] = (pending_bad || code_reserved) ? KIND_FORMAT : KIND_MESSAGE;
    end else if (ctl_error || beat1 || (beat0 && pending)) begin
      word_valid = 1'b1;
      word[48:47] = KIND_FRAMING;
    end
  end

  // output register and lost marker
  // A word presented while the FIFO is full is lost. The marker is sent in the
  // first cycle with no new word, and is repeated until the FIFO takes it.
  logic lost;
  logic rejected;
  logic marker_taken;

  assign rejected = wr_valid && wr_full;
  assign marker_taken = wr_valid && !wr_full && (wr_data[48:47] == KIND_LOST);

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else if (rejected) begin
      lost <= 1'b1;
    end else if (marker_taken) begin
      lost <= 1'b0;
    end
  end

  always_ff @(posedge trace_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_data <= '0;
    end else if (word_valid) begin
      wr_valid <= 1'b1;
      wr_data <= word;
    end else if ((lost || rejected) && !marker_taken) begin
      wr_valid <= 1'b1;
      wr_data <= {KIND_LOST, 47'd0};
    end else begin
      wr_valid <= 1'b0;
    end
  end

endmodule
