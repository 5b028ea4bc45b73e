module mbist_ctrl (
  input clk,
  input rst_n,
  input start,
  output running,
  output done,
  output [13:0] fail,
  output bist_en,
  output bist_req,
  output bist_write,
  output [7:0] bist_addr,
  output bist_pattern,
  output bist_check,
  output bist_expect,
  output bist_clear,
  input [13:0] bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE
  } state_t;

  // functional requests stop two cycles after running rises, so bist_en waits three
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t state_q;
  logic [1:0] wait_q;
  logic running_q;
  logic done_q;
  logic [13:0] fail_q;

  // march c- position: element, address, second operation of a read-write pair
  logic [2:0] element_q;
  logic [7:0] addr_q;
  logic second_q;
  logic op_read;
  logic op_pattern;
  logic descending;
  logic last_address;
  logic advance;

  assign op_read = element_q == 3'd5 || (element_q != 3'd0 && !second_q);
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign last_address = descending ? addr_q == 8'd0 : addr_q == 8'd255;
  assign advance = element_q == 3'd0 || element_q == 3'd5 || second_q;

  // expected value of a read, or value written
  always_comb begin
    if (op_read) begin
      op_pattern = element_q == 3'd2 || element_q == 3'd4;
    end else begin
      op_pattern = element_q == 3'd1 || element_q == 3'd3;
    end
  end

  // sequencer
  logic bus_en_q;
  logic bus_req_q;
  logic bus_write_q;
  logic [7:0] bus_addr_q;
  logic bus_pattern_q;
  logic bus_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      wait_q <= '0;
      running_q <= 1'b0;
      done_q <= 1'b0;
      element_q <= '0;
      addr_q <= '0;
      second_q <= 1'b0;
      bus_en_q <= 1'b0;
      bus_req_q <= 1'b0;
      bus_write_q <= 1'b0;
      bus_addr_q <= '0;
      bus_pattern_q <= 1'b0;
      bus_clear_q <= 1'b0;
    end else begin
      bus_clear_q <= 1'b0;
      bus_req_q <= 1'b0;
      bus_write_q <= 1'b0;

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= SETTLE;
            wait_q <= SETTLE_CYCLES;
            running_q <= 1'b1;
            done_q <= 1'b0;
            bus_clear_q <= 1'b1;
          end
        end

        SETTLE: begin
          if (wait_q == 2'd1) begin
            state_q <= ENABLE;
            bus_en_q <= 1'b1;
          end
          wait_q <= wait_q - 2'd1;
        end

        // one cycle with bist_en high and no request
        ENABLE: begin
          state_q <= MARCH;
          element_q <= '0;
          addr_q <= '0;
          second_q <= 1'b0;
        end

        MARCH: begin
          bus_req_q <= 1'b1;
          bus_write_q <= !op_read;
          bus_addr_q <= addr_q;
          bus_pattern_q <= op_pattern;

          if (element_q != 3'd0 && element_q != LAST_ELEMENT) begin
            second_q <= !second_q;
          end

          if (advance && last_address) begin
            element_q <= element_q + 3'd1;
            addr_q <= element_q == 3'd2 || element_q == 3'd3 ? 8'd255 : 8'd0;
            if (element_q == LAST_ELEMENT) begin
              state_q <= DRAIN;
              wait_q <= DRAIN_CYCLES;
            end
          end else if (advance) begin
            addr_q <= descending ? addr_q - 8'd1 : addr_q + 8'd1;
          end
        end

        // the last read is compared two cycles after it, and its fail flag is taken a cycle later
        DRAIN: begin
          if (wait_q == 2'd1) begin
            state_q <= DISABLE;
            bus_en_q <= 1'b0;
          end
          wait_q <= wait_q - 2'd1;
        end

        // one cycle with bist_en low before the core leaves reset
        DISABLE: begin
          state_q <= IDLE;
          running_q <= 1'b0;
          done_q <= 1'b1;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // read compare, two cycles behind the request
  logic read_delay_q;
  logic expect_delay_q;
  logic check_q;
  logic expect_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay_q <= 1'b0;
      expect_delay_q <= 1'b0;
      check_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      read_delay_q <= bus_req_q && !bus_write_q;
      expect_delay_q <= bus_pattern_q;
      check_q <= read_delay_q;
      expect_q <= expect_delay_q;
    end
  end

  // fail bits follow the sticky flags from the clear on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= '0;
    end else if (state_q == IDLE && start) begin
      fail_q <= '0;
    end else if (state_q != IDLE && state_q != SETTLE) begin
      fail_q <= bist_fail;
    end
  end

  assign running = running_q;
  assign done = done_q;
  assign fail = fail_q;
  assign bist_en = bus_en_q;
  assign bist_req = bus_req_q;
  assign bist_write = bus_write_q;
  assign bist_addr = bus_addr_q;
  assign bist_pattern = bus_pattern_q;
  assign bist_check = check_q;
  assign bist_expect = expect_q;
  assign bist_clear = bus_clear_q;

endmodule
