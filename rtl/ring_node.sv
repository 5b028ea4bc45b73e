module ring_node (
  input ring_clk,
  input rst_n,
  input ring_in,
  input ring_in_frame,
  output ring_out,
  output ring_out_frame,
  output req,
  output write,
  output [15:0] addr,
  output [31:0] wdata,
  input ack,
  input accepted,
  input [31:0] rdata
);

  // packet layout, bit index of each field
  localparam logic [7:0] OP_FIRST = 8'd8;
  localparam logic [7:0] ADDR_FIRST = 8'd10;
  localparam logic [7:0] DATA_FIRST = 8'd26;
  localparam logic [7:0] CRC_FIRST = 8'd58;
  localparam logic [7:0] STATUS_FIRST = 8'd66;
  localparam logic [7:0] PACKET_LAST = 8'd67;
  localparam logic [7:0] LINK_RESET_LAST = 8'd127;
  localparam logic [7:0] RUN_SATURATED = 8'd128;

  localparam logic [1:0] OP_NONE = 2'b00;
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_RESERVED = 2'b11;

  localparam logic [1:0] STATUS_DONE = 2'b01;
  localparam logic [1:0] STATUS_REFUSED = 2'b10;
  localparam logic [1:0] STATUS_ERROR = 2'b11;

  function automatic logic [7:0] crc_step(input logic [7:0] crc, input logic data_bit);
    logic feedback;
    feedback = crc[7] ^ data_bit;
    crc_step = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
  endfunction

  // forwarding path
  // ring_in sampled at edge n is in stage k after edge n + k, and ring_out loads at edge n + 16
  logic [15:0] data_line;
  logic [15:0] frame_line;
  logic out_q;
  logic out_frame_q;
  logic tx_bit;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_line <= '0;
      frame_line <= '0;
      out_q <= 1'b0;
      out_frame_q <= 1'b0;
    end else begin
      data_line <= {data_line[14:0], ring_in};
      frame_line <= {frame_line[14:0], ring_in_frame};
      out_q <= tx_bit;
      out_frame_q <= frame_line[15];
    end
  end

  assign ring_out = out_q;
  assign ring_out_frame = out_frame_q;

  // receive side bit count and link reset
  logic rx_bit;
  logic rx_frame;
  logic [7:0] rx_count;
  logic link_reset;

  assign rx_bit = data_line[0];
  assign rx_frame = frame_line[0];

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_count <= '0;
    end else if (!rx_frame) begin
      rx_count <= '0;
    end else if (rx_count != RUN_SATURATED) begin
      rx_count <= rx_count + 8'd1;
    end
  end

  assign link_reset = rx_frame && rx_count == LINK_RESET_LAST;

  // receive side fields
  logic rx_start;
  logic rx_in_node;
  logic rx_in_op;
  logic rx_in_addr;
  logic rx_in_data;
  logic rx_in_crc;
  logic rx_node_zero_q;
  logic [1:0] rx_op_q;
  logic [15:0] rx_addr_q;
  logic [31:0] rx_wdata_q;
  logic [7:0] rx_crc_q;
  logic [7:0] rx_syndrome_q;
  logic rx_read_issued_q;

  assign rx_start = rx_frame && rx_count == 8'd0;
  assign rx_in_node = rx_frame && rx_count < OP_FIRST;
  assign rx_in_op = rx_frame && rx_count >= OP_FIRST && rx_count < ADDR_FIRST;
  assign rx_in_addr = rx_frame && rx_count >= ADDR_FIRST && rx_count < DATA_FIRST;
  assign rx_in_data = rx_frame && rx_count >= DATA_FIRST && rx_count < CRC_FIRST;
  assign rx_in_crc = rx_frame && rx_count >= CRC_FIRST && rx_count < STATUS_FIRST;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_node_zero_q <= 1'b0;
      rx_op_q <= OP_NONE;
      rx_addr_q <= '0;
      rx_wdata_q <= '0;
      rx_crc_q <= '0;
      rx_syndrome_q <= '0;
    end else if (link_reset) begin
      rx_node_zero_q <= 1'b0;
      rx_op_q <= OP_NONE;
      rx_crc_q <= '0;
      rx_syndrome_q <= '0;
    end else begin
      if (rx_start) begin
        rx_node_zero_q <= !rx_bit;
      end else if (rx_in_node) begin
        rx_node_zero_q <= rx_node_zero_q && !rx_bit;
      end

      if (rx_in_op) begin
        rx_op_q <= {rx_bit, rx_op_q[1]};
      end

      if (rx_in_addr) begin
        rx_addr_q <= {rx_bit, rx_addr_q[15:1]};
      end

      if (rx_in_data) begin
        rx_wdata_q <= {rx_bit, rx_wdata_q[31:1]};
      end

      if (rx_start) begin
        rx_crc_q <= crc_step(8'h00, rx_bit);
      end else if (rx_frame && rx_count < CRC_FIRST) begin
        rx_crc_q <= crc_step(rx_crc_q, rx_bit);
      end else if (rx_in_crc) begin
        rx_crc_q <= {1'b0, rx_crc_q[7:1]};
      end

      // received crc against the computed one, bit 0 first
      if (rx_start) begin
        rx_syndrome_q <= '0;
      end else if (rx_in_crc) begin
        rx_syndrome_q <= {rx_bit ^ rx_crc_q[0], rx_syndrome_q[7:1]};
      end
    end
  end

  // handshake with reg_block
  // a link reset drops req at once, and a new req waits for ack to fall after reg_block has finished
  logic ack_sync;
  logic req_q;
  logic write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic handshake_idle;
  logic read_issue;
  logic write_issue;
  logic response_valid_q;
  logic response_accepted_q;
  logic [31:0] response_data_q;
  logic read_hit_q;
  logic tx_in_data;

  sync_bit u_ack_sync (
    .clk(ring_clk),
    .rst_n(rst_n),
    .d(ack),
    .q(ack_sync)
  );

  assign handshake_idle = !req_q && !ack_sync;

  // a read goes out as soon as its address is in, a write once the whole packet has arrived
  assign read_issue = rx_frame && rx_count == DATA_FIRST && rx_node_zero_q && rx_op_q == OP_READ && handshake_idle;
  assign write_issue = rx_frame && rx_count == PACKET_LAST && rx_node_zero_q && rx_op_q == OP_WRITE
                       && rx_syndrome_q == 8'h00 && handshake_idle;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
      response_valid_q <= 1'b0;
      response_accepted_q <= 1'b0;
      response_data_q <= '0;
    end else begin
      if (link_reset) begin
        req_q <= 1'b0;
        response_valid_q <= 1'b0;
      end else if (read_issue || write_issue) begin
        req_q <= 1'b1;
        write_q <= write_issue;
        addr_q <= rx_addr_q;
        wdata_q <= rx_wdata_q;
        response_valid_q <= 1'b0;
      end else if (req_q && ack_sync) begin
        req_q <= 1'b0;
        response_valid_q <= 1'b1;
        response_accepted_q <= accepted;
      end

      if (req_q && ack_sync) begin
        response_data_q <= rdata;
      end else if (tx_in_data && read_hit_q) begin
        response_data_q <= {1'b0, response_data_q[31:1]};
      end
    end
  end

  assign req = req_q;
  assign write = write_q;
  assign addr = addr_q;
  assign wdata = wdata_q;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_read_issued_q <= 1'b0;
    end else if (link_reset || rx_start) begin
      rx_read_issued_q <= 1'b0;
    end else if (read_issue) begin
      rx_read_issued_q <= 1'b1;
    end
  end

  // packet verdict
  // taken at the last packet bit and kept for the transmit side, which runs 15 bits behind
  logic verdict_load;
  logic verdict_taken_q;
  logic verdict_good_q;
  logic [1:0] verdict_op_q;
  logic verdict_write_issued_q;
  logic [7:0] verdict_syndrome_q;
  logic tx_verdict_q;
  logic tx_start;
  logic tx_in_crc;

  assign verdict_load = rx_frame && rx_count == PACKET_LAST;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_taken_q <= 1'b0;
      verdict_good_q <= 1'b0;
      verdict_op_q <= OP_NONE;
      verdict_write_issued_q <= 1'b0;
      verdict_syndrome_q <= '0;
    end else if (verdict_load) begin
      verdict_taken_q <= rx_node_zero_q;
      verdict_good_q <= rx_syndrome_q == 8'h00 && rx_op_q != OP_RESERVED;
      verdict_op_q <= rx_op_q;
      verdict_write_issued_q <= write_issue;
      verdict_syndrome_q <= rx_syndrome_q;
    end else if (tx_in_crc) begin
      verdict_syndrome_q <= {1'b0, verdict_syndrome_q[7:1]};
    end
  end

  // a frame shorter than a packet gets no verdict, and its crc and status bits pass unchanged
  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_verdict_q <= 1'b0;
    end else if (link_reset || tx_start) begin
      tx_verdict_q <= 1'b0;
    end else if (verdict_load) begin
      tx_verdict_q <= 1'b1;
    end
  end

  // transmit side bit count
  logic tx_frame;
  logic [6:0] tx_count;
  logic tx_in_node;
  logic tx_in_status;
  logic tx_crc_covered;
  logic tx_data_decision;
  logic tx_status_decision;

  assign tx_frame = frame_line[15];

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_count <= '0;
    end else if (!tx_frame) begin
      tx_count <= '0;
    end else if (tx_count != 7'd127) begin
      tx_count <= tx_count + 7'd1;
    end
  end

  assign tx_start = tx_frame && tx_count == 7'd0;
  assign tx_in_node = tx_frame && tx_count < OP_FIRST[6:0];
  assign tx_in_data = tx_frame && tx_count >= DATA_FIRST[6:0] && tx_count < CRC_FIRST[6:0];
  assign tx_in_crc = tx_frame && tx_count >= CRC_FIRST[6:0] && tx_count < STATUS_FIRST[6:0];
  assign tx_in_status = tx_frame && tx_count >= STATUS_FIRST[6:0] && tx_count <= PACKET_LAST[6:0];
  assign tx_crc_covered = tx_frame && tx_count < CRC_FIRST[6:0];
  assign tx_data_decision = tx_frame && tx_count == DATA_FIRST[6:0] - 7'd1;
  assign tx_status_decision = tx_frame && tx_count == STATUS_FIRST[6:0] - 7'd1;

  // read data and status, fixed one bit ahead of their fields
  logic read_mode_q;
  logic [1:0] status_q;
  logic status_apply_q;
  logic [1:0] status_next;

  always_comb begin
    if (!verdict_good_q) begin
      status_next = STATUS_ERROR;
    end else if (verdict_op_q == OP_READ) begin
      status_next = read_hit_q ? STATUS_DONE : STATUS_REFUSED;
    end else if (verdict_op_q == OP_WRITE) begin
      status_next = verdict_write_issued_q && response_valid_q && response_accepted_q ? STATUS_DONE : STATUS_REFUSED;
    end else begin
      status_next = STATUS_DONE;
    end
  end

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_mode_q <= 1'b0;
      read_hit_q <= 1'b0;
      status_q <= '0;
      status_apply_q <= 1'b0;
    end else if (link_reset) begin
      read_mode_q <= 1'b0;
      read_hit_q <= 1'b0;
      status_apply_q <= 1'b0;
    end else begin
      if (tx_data_decision) begin
        read_mode_q <= rx_node_zero_q && rx_op_q == OP_READ;
        read_hit_q <= rx_node_zero_q && rx_op_q == OP_READ && rx_read_issued_q && response_valid_q && response_accepted_q;
      end

      if (tx_status_decision) begin
        status_q <= status_next;
        status_apply_q <= tx_verdict_q && verdict_taken_q;
      end else if (tx_in_status) begin
        status_q <= {1'b0, status_q[1]};
      end
    end
  end

  // outgoing node count and crc
  logic borrow_q;
  logic node_borrow;
  logic [7:0] tx_crc_q;

  assign node_borrow = tx_start || borrow_q;

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      borrow_q <= 1'b0;
      tx_crc_q <= '0;
    end else begin
      if (tx_in_node) begin
        borrow_q <= node_borrow && !data_line[15];
      end

      if (tx_start) begin
        tx_crc_q <= crc_step(8'h00, tx_bit);
      end else if (tx_crc_covered) begin
        tx_crc_q <= crc_step(tx_crc_q, tx_bit);
      end else if (tx_in_crc) begin
        tx_crc_q <= {1'b0, tx_crc_q[7:1]};
      end
    end
  end

  always_comb begin
    tx_bit = data_line[15];
    if (tx_in_node) begin
      tx_bit = data_line[15] ^ node_borrow;
    end else if (tx_in_data && read_mode_q) begin
      tx_bit = read_hit_q && response_data_q[0];
    end else if (tx_in_crc && tx_verdict_q) begin
      tx_bit = tx_crc_q[0] ^ verdict_syndrome_q[0];
    end else if (tx_in_status && status_apply_q) begin
      tx_bit = status_q[0];
    end
  end

endmodule
