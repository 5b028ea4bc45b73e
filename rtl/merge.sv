module merge #(
  parameter int WINDOW = 3
) (
  input clk,
  input rst_n,
  input scan_en,
  input merge_enable,
  input clear_active,
  input [31:0] holdoff,
  input [23:0] quiet_limit,
  input [7:0] fill_valid,
  input [383:0] fill_entry,
  input [7:0] hidden,
  output logic [7:0] pop,
  input [255:0] last_seen,
  input [7:0] seen,
  input [31:0] newest,
  input newest_valid,
  input msg_pulse,
  output logic clear_seen,
  output logic quiet_active,
  input tbl_req,
  input [2:0] tbl_id,
  input [7:0] tbl_index,
  input tbl_write,
  input [63:0] tbl_wdata,
  output logic tbl_ack,
  output logic ev_valid,
  output logic ev_pseudo,
  output logic [31:0] ev_ts,
  output logic [7:0] ev_task,
  output logic [3:0] ev_event,
  output logic [2:0] ev_core,
  output logic ev_late,
  output logic ev_drop_before,
  output logic ev_parity_error,
  output logic [2:0] ev_tbl_id,
  output logic [7:0] ev_tbl_index,
  output logic ev_tbl_write,
  output logic [63:0] ev_tbl_wdata,
  output logic retired_pulse,
  output logic late_pulse,
  output logic parity_error_pulse,
  output logic busy_pulse
);

  function automatic logic older(input logic [31:0] a, input logic [31:0] b);
    return 1'((a - b) >> 31);
  endfunction

  function automatic logic behind_quarter(input logic [31:0] distance);
    return distance > 32'h4000_0000;
  endfunction

  // head windows
  logic [7:0] head_valid;
  logic [47:0] head_entry [8];

  for (genvar c = 0; c < 8; c++) begin : gen_core
    head_window #(.WINDOW(WINDOW)) u_window (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .fill_valid(fill_valid[c]),
      .fill_entry(fill_entry[48 * c +: 48]),
      .pop(pop[c]),
      .head_valid(head_valid[c]),
      .head_entry(head_entry[c])
    );
  end

  logic [7:0] blocked;
  logic any_blocked;
  logic all_empty;

  assign blocked = ~head_valid & hidden;
  assign any_blocked = |blocked;
  assign all_empty = (head_valid == 8'd0) && (hidden == 8'd0);

  // timestamp state, one cycle old
  // The rules below read copies registered one cycle after the demux. Every
  // event accepted since then is still hidden, so it blocks on its own.
  logic [7:0] stale;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      stale[c] = behind_quarter(newest - last_seen[32 * c +: 32]);
    end
  end

  logic [31:0] last_seen_q [8];
  logic [7:0] seen_q;
  logic [7:0] stale_q;
  logic [31:0] newest_q;
  logic [31:0] hold_limit_q;
  logic hold_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        last_seen_q[c] <= '0;
      end
      seen_q <= '0;
      stale_q <= '0;
      newest_q <= '0;
      hold_limit_q <= '0;
      hold_enable_q <= 1'b0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        last_seen_q[c] <= last_seen[32 * c +: 32];
      end
      seen_q <= seen;
      stale_q <= stale;
      newest_q <= newest;
      hold_limit_q <= newest - holdoff;
      hold_enable_q <= newest_valid && !holdoff[31];
    end
  end

  // slot phase
  logic pop_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_cycle <= 1'b0;
    end else begin
      pop_cycle <= !pop_cycle;
    end
  end

  // select: oldest head, lower core on a tie
  // Each pair of cores shares one subtraction. A core wins when it beats every
  // other valid head. If the heads span more than half the timestamp range no
  // core may win, and the lowest valid core is taken so the merge never stalls.
  logic [7:0] beats [8];
  logic [7:0] candidate;
  logic [7:0] winner;
  logic [7:0] winner_fallback;
  logic [2:0] winner_index;
  logic [47:0] winner_entry;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beats[i] = '0;
    end
    for (int low = 0; low < 8; low++) begin
      for (int high = low + 1; high < 8; high++) begin
        beats[high][low] = older(head_entry[high][31:0], head_entry[low][31:0]);
        beats[low][high] = !beats[high][low];
      end
    end
    for (int i = 0; i < 8; i++) begin
      candidate[i] = head_valid[i] && ((beats[i] | ~head_valid | (8'd1 << i)) == 8'hff);
    end
  end

  always_comb begin
    winner = '0;
    winner_fallback = '0;
    for (int i = 7; i >= 0; i--) begin
      if (candidate[i]) begin
        winner = 8'd1 << i;
      end
      if (head_valid[i]) begin
        winner_fallback = 8'd1 << i;
      end
    end
    if (candidate == 8'd0) begin
      winner = winner_fallback;
    end
  end

  always_comb begin
    winner_index = '0;
    winner_entry = '0;
    for (int i = 0; i < 8; i++) begin
      winner_index = winner_index | (winner[i] ? 3'(i) : 3'd0);
      winner_entry = winner_entry | (winner[i] ? head_entry[i] : 48'd0);
    end
  end

  logic [7:0] winner_q;
  logic winner_valid_q;
  logic [2:0] winner_index_q;
  logic [47:0] winner_entry_q;
  logic blocked_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      winner_q <= '0;
      winner_valid_q <= 1'b0;
      winner_index_q <= '0;
      blocked_q <= 1'b0;
    end else if (!pop_cycle) begin
      winner_q <= winner;
      winner_valid_q <= (head_valid != 8'd0);
      winner_index_q <= winner_index;
      blocked_q <= any_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (!pop_cycle) begin
      winner_entry_q <= winner_entry;
    end
  end

  // pop: safe rules on the registered winner
  // blocked_q covers a core that was empty at the select and is filled at the
  // same edge, whose new head was never compared with the winner.
  logic [31:0] winner_ts;
  logic [7:0] core_allows;
  logic min_ok;
  logic hold_ok;
  logic safe;

  assign winner_ts = winner_entry_q[31:0];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      core_allows[c] = seen_q[c] && !stale_q[c] && !older(last_seen_q[c], winner_ts);
    end
  end

  assign min_ok = (core_allows == 8'hff);
  assign hold_ok = hold_enable_q && !older(newest_q, winner_ts) && older(winner_ts, hold_limit_q);
  assign safe = !any_blocked && !blocked_q && (min_ok || hold_ok || quiet_active);

  // table requests take the slot
  logic tbl_busy;
  logic take_table;
  logic release_event;

  assign take_table = pop_cycle && tbl_req && !tbl_busy && !clear_active;
  assign release_event = pop_cycle && winner_valid_q && merge_enable && !clear_active && !take_table && safe;
  assign pop = release_event ? winner_q : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_busy <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      tbl_ack <= take_table;
      if (take_table) begin
        tbl_busy <= 1'b1;
      end else if (!tbl_req) begin
        tbl_busy <= 1'b0;
      end
    end
  end

  // late and parity checks
  logic [31:0] last_retired;
  logic last_retired_valid;
  logic late;
  logic parity_error;
  logic flush_end;

  logic retired_aged;

  assign late = last_retired_valid && older(winner_ts, last_retired);

  // last_retired is dropped once newest is a quarter range past it, because
  // no event that far behind can have arrived within the holdoff
  assign retired_aged = behind_quarter(newest_q - last_retired);
  assign parity_error = ^winner_entry_q;
  // a message accepted in the cycle before stops the flush from ending with the clear, and
  // one accepted in the cycle of the clear is applied after it (event_demux)
  assign flush_end = quiet_active && all_empty && !msg_pulse;
  assign clear_seen = flush_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_retired <= '0;
      last_retired_valid <= 1'b0;
    end else if (flush_end) begin
      last_retired_valid <= 1'b0;
    end else if (release_event && !late) begin
      last_retired <= winner_ts;
      last_retired_valid <= 1'b1;
    end else if (retired_aged) begin
      last_retired_valid <= 1'b0;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_pseudo <= 1'b0;
      ev_ts <= '0;
      ev_task <= '0;
      ev_event <= '0;
      ev_core <= '0;
      ev_late <= 1'b0;
      ev_drop_before <= 1'b0;
      ev_parity_error <= 1'b0;
      retired_pulse <= 1'b0;
      late_pulse <= 1'b0;
      parity_error_pulse <= 1'b0;
    end else begin
      ev_valid <= release_event || take_table;
      ev_pseudo <= take_table;
      retired_pulse <= release_event;
      late_pulse <= release_event && late;
      parity_error_pulse <= release_event && parity_error;
      if (release_event) begin
        ev_ts <= winner_ts;
        ev_task <= winner_entry_q[39:32];
        ev_event <= winner_entry_q[43:40];
        ev_core <= winner_index_q;
        ev_late <= late;
        ev_drop_before <= winner_entry_q[44];
        ev_parity_error <= parity_error;
      end
    end
  end

  // table access fields, with the write data on a gate of its own
  // the gates are open while the reset is low, so that a simulation that starts in reset still
  // clocks the reset into these registers
  logic table_clk;
  logic table_data_clk;

  clock_gate u_table_clock_gate (
    .clk(clk),
    .enable(!rst_n || take_table),
    .test_enable(scan_en),
    .gclk(table_clk)
  );

  clock_gate u_table_data_clock_gate (
    .clk(clk),
    .enable(!rst_n || take_table),
    .test_enable(scan_en),
    .gclk(table_data_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_tbl_id <= '0;
      ev_tbl_index <= '0;
      ev_tbl_write <= 1'b0;
    end else begin
      ev_tbl_id <= tbl_id;
      ev_tbl_index <= tbl_index;
      ev_tbl_write <= tbl_write;
    end
  end

  always_ff @(posedge table_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_tbl_wdata <= '0;
    end else begin
      ev_tbl_wdata <= tbl_wdata;
    end
  end

  // quiet flush
  // After a flush has emptied every queue, seen, newest_valid and the last
  // retired timestamp are cleared, so a silent period longer than half the
  // timestamp range cannot make old values look newer than new events.
  logic [23:0] quiet_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
      quiet_active <= 1'b0;
    end else begin
      if (msg_pulse || flush_end) begin
        quiet_count <= '0;
        quiet_active <= 1'b0;
      end else begin
        if (quiet_count != 24'hff_ffff) begin
          quiet_count <= quiet_count + 24'd1;
        end
        quiet_active <= (quiet_limit != 24'd0) && (quiet_count >= quiet_limit);
      end
    end
  end

  // busy cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_pulse <= 1'b0;
    end else begin
      busy_pulse <= merge_enable && ((head_valid != 8'd0) || (hidden != 8'd0));
    end
  end

endmodule
