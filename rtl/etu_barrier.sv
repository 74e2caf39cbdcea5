// Window barrier

module etu_barrier #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  peer_enable,

  input  logic        sb_inc_valid,
  input  logic [1:0]  sb_inc_peer,
  input  logic [7:0]  sb_inc_step,

  input  logic [3:0]  in_inc_valid,
  input  logic [31:0] in_inc_step,

  input  logic [3:0]  dec_valid,
  input  logic [7:0]  cur_step,
  input  logic        step_end,
  input  logic [7:0]  delivered,
  output logic [31:0] cnt,

  input  logic [31:0] peer_recv_ack,
  input  logic [31:0] peer_deliv_ack,

  output logic [7:0]  base,
  output logic [7:0]  retire_step,
  output logic [7:0]  fab_run_limit,

  output logic [3:0]  credit_valid,
  output logic [31:0] credit_count,
  output logic [31:0] free_seq,

  output logic        err_scoreboard
);

  localparam int         D         = WINDOW_DEPTH;
  localparam logic [7:0] DEPTH     = 8'(WINDOW_DEPTH);
  localparam logic [D-1:0] FIRST_ROW = D'(1);

  // Window base
  logic [7:0] last_q;
  logic [7:0] base_q;
  logic [7:0] limit_q;
  logic [7:0] distance [4];
  logic [3:0] lowest;
  logic [7:0] next_last;
  logic [7:0] next_base;

  // Measure every acknowledgment from the last one so that the minimum is
  // taken in step order across the wrap at 255.
  for (genvar p = 0; p < 4; p++) begin : g_distance
    assign distance[p] = peer_enable[p] ? peer_deliv_ack[8*p +: 8] - last_q : 8'hFF;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lowest[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          lowest[i] = lowest[i] & (distance[i] < distance[j]);
        end else if (j > i) begin
          lowest[i] = lowest[i] & (distance[i] <= distance[j]);
        end
      end
    end
  end

  always_comb begin
    next_last = 8'd0;
    next_base = 8'd0;
    for (int p = 0; p < 4; p++) begin
      next_last = next_last | ({8{lowest[p]}} & peer_deliv_ack[8*p +: 8]);
      next_base = next_base | ({8{lowest[p]}} & 8'(peer_deliv_ack[8*p +: 8] + 8'd1));
    end
    if (peer_enable == 4'd0) begin
      next_last = delivered;
      next_base = delivered + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q  <= 8'hFF;
      base_q  <= 8'd0;
      limit_q <= DEPTH - 8'd1;
    end else begin
      last_q  <= next_last;
      base_q  <= next_base;
      limit_q <= base_q + DEPTH - 8'd1;
    end
  end

  assign base          = base_q;
  assign fab_run_limit = limit_q;

  // Outbound ring, first step at the retirement pointer
  logic [32*D-1:0] out_cells;
  logic [7:0]   retire_q;
  logic [D-1:0] retire_row_q;
  logic [7:0]   out_offset_q;
  logic [7:0]   out_offset_low_q;
  logic         retire_go;
  logic [3:0]   passed;

  // A step's row is the step plus an offset that changes only when the
  // ring's first row wraps. The second sum is the same less the depth, and
  // its sign bit chooses between the two.
  logic [7:0] sb_sum;
  logic [7:0] sb_sum_low;
  logic       inc_valid_q;
  logic [1:0] inc_peer_q;
  logic [7:0] inc_row_q;

  assign sb_sum     = sb_inc_step + out_offset_q;
  assign sb_sum_low = sb_inc_step + out_offset_low_q;

  // Register the outbound increment's row
  always_ff @(posedge clk) begin
    if (rst) begin
      inc_valid_q <= 1'b0;
    end else begin
      inc_valid_q <= sb_inc_valid;
    end
  end

  always_ff @(posedge clk) begin
    inc_peer_q <= sb_inc_peer;
    inc_row_q  <= sb_sum_low[7] ? sb_sum : sb_sum_low;
  end

  // Retire one row per cycle behind the base
  assign retire_go = retire_q != base_q && passed == 4'hF;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_q         <= 8'd0;
      retire_row_q     <= FIRST_ROW;
      out_offset_q     <= 8'd0;
      out_offset_low_q <= 8'd0 - DEPTH;
    end else if (retire_go) begin
      retire_q     <= retire_q + 8'd1;
      retire_row_q <= {retire_row_q[D-2:0], retire_row_q[D-1]};
      if (retire_row_q[D-1]) begin
        out_offset_q     <= out_offset_q - DEPTH;
        out_offset_low_q <= out_offset_low_q - DEPTH;
      end
    end
  end

  assign retire_step = retire_q;

  for (genvar r = 0; r < D; r++) begin : g_out_row
    for (genvar p = 0; p < 4; p++) begin : g_out_cell
      logic       hit;
      logic [7:0] count_q;

      assign hit = inc_valid_q && inc_peer_q == 2'(p) && inc_row_q == 8'(r);

      always_ff @(posedge clk) begin
        if (rst) begin
          count_q <= 8'd0;
        end else if (retire_go && retire_row_q[r]) begin
          count_q <= 8'd0;
        end else if (hit) begin
          count_q <= count_q + 8'd1;
        end
      end

      assign out_cells[32*r+8*p +: 8] = count_q;
    end
  end

  // Credits of the retired row
  logic [3:0]  credit_valid_q;
  logic [7:0]  retire_count   [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      retire_count[p] = 8'd0;
      for (int r = 0; r < D; r++) begin
        retire_count[p] = retire_count[p] | ({8{retire_row_q[r]}} & out_cells[32*r+8*p +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_valid_q <= 4'd0;
    end else begin
      credit_valid_q <= {4{retire_go}};
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_credit
    logic [7:0] count_q;

    always_ff @(posedge clk) begin
      if (retire_go) begin
        count_q <= retire_count[p];
      end
    end

    assign credit_count[8*p +: 8] = count_q;
  end

  assign credit_valid = credit_valid_q;

  // Free pointers, one per peer, following the received acknowledgment
  for (genvar p = 0; p < 4; p++) begin : g_free
    logic [7:0]   step_q;
    logic [D-1:0] row_q;
    logic [7:0]   seq_q;
    logic [7:0]   count;
    logic         go;

    assign go = peer_enable[p] && etu_pkg::step_at_or_after(peer_recv_ack[8*p +: 8], step_q);

    always_comb begin
      count = 8'd0;
      for (int r = 0; r < D; r++) begin
        count = count | ({8{row_q[r]}} & out_cells[32*r+8*p +: 8]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        step_q <= 8'd0;
        row_q  <= FIRST_ROW;
        seq_q  <= 8'd0;
      end else if (go) begin
        step_q <= step_q + 8'd1;
        row_q  <= {row_q[D-2:0], row_q[D-1]};
        seq_q  <= seq_q + count;
      end
    end

    // A disabled peer counts as passed.
    assign passed[p]          = !peer_enable[p] || step_q != retire_q;
    assign free_seq[8*p +: 8] = seq_q;
  end

  // Inbound ring, first step at the merge's current step
  logic [32*D-1:0] in_cells;
  logic [D-1:0] cur_row_q;
  logic [D-1:0] next_row;
  logic [7:0]   in_offset_q;
  logic [7:0]   in_offset_low_q;

  assign next_row = {cur_row_q[D-2:0], cur_row_q[D-1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_row_q       <= FIRST_ROW;
      in_offset_q     <= 8'd0;
      in_offset_low_q <= 8'd0 - DEPTH;
    end else if (step_end) begin
      cur_row_q <= next_row;
      if (cur_row_q[D-1]) begin
        in_offset_q     <= in_offset_q - DEPTH;
        in_offset_low_q <= in_offset_low_q - DEPTH;
      end
    end
  end

  logic [7:0] in_row [4];

  for (genvar p = 0; p < 4; p++) begin : g_in_row
    logic [7:0] sum;
    logic [7:0] sum_low;

    assign sum       = in_inc_step[8*p +: 8] + in_offset_q;
    assign sum_low   = in_inc_step[8*p +: 8] + in_offset_low_q;
    assign in_row[p] = sum_low[7] ? sum : sum_low;
  end

  // Drop an increment for a step that has already ended.
  // A peer that breaks the protocol can land one in the cycle after the step end, and the row then belongs to a later step.
  logic [3:0] in_late;

  for (genvar p = 0; p < 4; p++) begin : g_in_late
    assign in_late[p] = in_inc_valid[p] && 8'(in_inc_step[8*p +: 8] - cur_step) >= 8'(DEPTH);
  end

  // An increment and a decrement of one cell in one cycle cancel.
  for (genvar r = 0; r < D; r++) begin : g_in_row_cells
    for (genvar p = 0; p < 4; p++) begin : g_in_cell
      logic       up;
      logic       down;
      logic [7:0] count_q;

      assign up   = in_inc_valid[p] && !in_late[p] && in_row[p] == 8'(r);
      assign down = dec_valid[p] && cur_row_q[r];

      always_ff @(posedge clk) begin
        if (rst) begin
          count_q <= 8'd0;
        end else if (up && !down) begin
          count_q <= count_q + 8'd1;
        end else if (down && !up) begin
          count_q <= count_q - 8'd1;
        end
      end

      assign in_cells[32*r+8*p +: 8] = count_q;
    end
  end

  // Counts of the current step, kept in a register beside the ring so
  // that the merge sees them without the row multiplexer.
  logic [7:0] cnt_after [4];
  logic [7:0] next_count [4];
  logic [7:0] next_step;
  logic [3:0] left;
  logic       error_q;

  assign next_step = cur_step + 8'd1;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      next_count[p] = 8'd0;
      for (int r = 0; r < D; r++) begin
        next_count[p] = next_count[p] | ({8{next_row[r]}} & in_cells[32*r+8*p +: 8]);
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_count
    logic       inc_current;
    logic       inc_next;
    logic [7:0] count_q;

    assign inc_current  = in_inc_valid[p] && in_inc_step[8*p +: 8] == cur_step;
    assign inc_next     = in_inc_valid[p] && in_inc_step[8*p +: 8] == next_step;
    assign cnt_after[p] = count_q + 8'(inc_current) - 8'(dec_valid[p]);
    assign left[p]      = cnt_after[p] != 8'd0;

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= 8'd0;
      end else if (step_end) begin
        count_q <= next_count[p] + 8'(inc_next);
      end else begin
        count_q <= cnt_after[p];
      end
    end

    assign cnt[8*p +: 8] = count_q;
  end

  // Check the row at each step end
  always_ff @(posedge clk) begin
    if (rst) begin
      error_q <= 1'b0;
    end else begin
      error_q <= (step_end && left != 4'd0) || in_late != 4'd0;
    end
  end

  assign err_scoreboard = error_q;

  // Ring rules
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int r = 0; r < D; r++) begin
        if (inc_valid_q && retire_go && retire_row_q[r]) begin
          assert (inc_row_q != 8'(r));
        end
      end
      for (int p = 0; p < 4; p++) begin
        if (dec_valid[p]) begin
          assert (cnt[8*p +: 8] != 8'd0);
        end
      end
      if (sb_inc_valid) begin
        assert (8'(sb_inc_step - retire_q) < DEPTH);
      end
    end
  end

endmodule
