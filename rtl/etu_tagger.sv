// Outbound tagger

module etu_tagger #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,
  input  logic         fab_tx_frame,
  input  logic         fab_tx_end,
  input  logic [255:0] fab_tx_data,
  input  logic [1:0]   fab_tx_peer,
  input  logic [7:0]   fab_tx_target,

  input  logic [3:0]   peer_enable,
  input  logic [7:0]   retire_step,
  input  logic [31:0]  free_seq,

  output logic         wr_valid,
  output logic [1:0]   wr_peer,
  output logic [7:0]   wr_seq,
  output logic [255:0] wr_data,
  output logic [7:0]   wr_step,
  output logic [7:0]   wr_target,

  output logic [31:0]  written,
  output logic [7:0]   closed_step,
  output logic [7:0]   tx_step,

  output logic         sb_inc_valid,
  output logic [1:0]   sb_inc_peer,
  output logic [7:0]   sb_inc_step,

  output logic         err_step_overflow,
  output logic         err_disabled_peer
);

  localparam logic [7:0] DEPTH = 8'(WINDOW_DEPTH);

  // Transfer payload
  typedef struct packed {
    logic         frame;
    logic         last;
    logic [1:0]   peer;
    logic [7:0]   target;
    logic [255:0] data;
  } transfer_t;

  transfer_t port_transfer;
  transfer_t head_q;
  transfer_t skid_q;
  logic      head_valid_q;
  logic      skid_valid_q;
  logic      ready_q;

  assign port_transfer = {fab_tx_frame, fab_tx_end, fab_tx_peer, fab_tx_target, fab_tx_data};

  // Stamping state
  logic [7:0] step_q;
  logic [31:0] seq;
  logic [3:0]  full;
  logic [3:0] room_q;
  logic       window_q;

  // Head decision
  logic head_enabled;
  logic head_full;
  logic keep;
  logic stall;
  logic accept;
  logic step_done;
  logic head_free;
  logic incoming;

  assign head_enabled = peer_enable[head_q.peer];
  assign head_full    = full[head_q.peer];
  assign keep         = head_q.frame && head_enabled && !head_full;
  assign stall        = !window_q || (keep && !room_q[head_q.peer]);
  assign accept       = head_valid_q && !stall;
  assign step_done    = accept && head_q.last;

  // Ingress skid register
  assign incoming  = fab_tx_valid && ready_q;
  assign head_free = !head_valid_q || accept;

  // Step of the next transfer at the port. The port takes a transfer only
  // while that step lies in the window, so that neither the skid register
  // nor the head holds a transfer beyond fab_run_limit. Both outcomes of
  // the end bit are compared ahead, because fab_tx_end arrives late.
  logic [7:0] port_step_q;
  logic [7:0] port_distance;
  logic [7:0] port_distance_next;
  logic       port_window;

  assign port_distance      = port_step_q - retire_step;
  assign port_distance_next = port_step_q + 8'd1 - retire_step;
  assign port_window        = (incoming && fab_tx_end) ? port_distance_next < DEPTH : port_distance < DEPTH;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_step_q <= 8'd0;
    end else if (incoming && fab_tx_end) begin
      port_step_q <= port_step_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid_q <= skid_valid_q || incoming;
        skid_valid_q <= 1'b0;
        ready_q      <= port_window;
      end else begin
        skid_valid_q <= skid_valid_q || incoming;
        ready_q      <= !(skid_valid_q || incoming) && port_window;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_q <= skid_valid_q ? skid_q : port_transfer;
    end
    if (ready_q) begin
      skid_q <= port_transfer;
    end
  end

  assign fab_tx_ready = ready_q;

  // Step, sequence and step count per peer
  logic [3:0] take;

  for (genvar p = 0; p < 4; p++) begin : g_peer
    logic [7:0] seq_q;
    logic [7:0] count_q;
    logic [7:0] held_now;
    logic [7:0] held_next;

    assign take[p]   = accept && keep && head_q.peer == 2'(p);
    assign held_now  = seq_q - free_seq[8*p +: 8];
    assign held_next = seq_q + 8'd1 - free_seq[8*p +: 8];

    // The room flag is one cycle behind the free pointer, which only
    // delays a write and never lets one overrun the region.
    always_ff @(posedge clk) begin
      if (rst) begin
        seq_q     <= 8'd0;
        count_q   <= 8'd0;
        room_q[p] <= 1'b1;
      end else begin
        seq_q     <= seq_q + 8'(take[p]);
        room_q[p] <= take[p] ? !held_next[7] : !held_now[7];
        if (step_done) begin
          count_q <= 8'd0;
        end else begin
          count_q <= count_q + 8'(take[p]);
        end
      end
    end

    // A peer's step is full at 128 frames, where the count stops.
    assign seq[8*p +: 8] = seq_q;
    assign full[p]       = count_q[7];
  end

  // Window gate, one cycle behind the retirement pointer
  logic [7:0] distance_now;
  logic [7:0] distance_next;

  assign distance_now  = step_q - retire_step;
  assign distance_next = step_q + 8'd1 - retire_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q   <= 8'd0;
      window_q <= 1'b1;
    end else begin
      step_q   <= step_q + 8'(step_done);
      window_q <= step_done ? (distance_next < DEPTH) : (distance_now < DEPTH);
    end
  end

  assign tx_step = step_q;

  // Retention write queue
  logic         wr_valid_q;
  logic         wr_last_q;
  logic [1:0]   wr_peer_q;
  logic [7:0]   wr_seq_q;
  logic [7:0]   wr_step_q;
  logic [7:0]   wr_target_q;
  logic [255:0] wr_data_q;
  logic         overflow_q;
  logic         disabled_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid_q <= 1'b0;
      wr_last_q  <= 1'b0;
      overflow_q <= 1'b0;
      disabled_q <= 1'b0;
    end else begin
      wr_valid_q <= accept && keep;
      wr_last_q  <= step_done;
      overflow_q <= accept && head_q.frame && head_enabled && head_full;
      disabled_q <= accept && head_q.frame && !head_enabled;
    end
  end

  always_ff @(posedge clk) begin
    wr_peer_q   <= head_q.peer;
    wr_seq_q    <= seq[8*head_q.peer +: 8];
    wr_step_q   <= step_q;
    wr_target_q <= head_q.target;
    wr_data_q   <= head_q.data;
  end

  assign wr_valid  = wr_valid_q;
  assign wr_peer   = wr_peer_q;
  assign wr_seq    = wr_seq_q;
  assign wr_step   = wr_step_q;
  assign wr_target = wr_target_q;
  assign wr_data   = wr_data_q;

  assign sb_inc_valid = wr_valid_q;
  assign sb_inc_peer  = wr_peer_q;
  assign sb_inc_step  = wr_step_q;

  assign err_step_overflow = overflow_q;
  assign err_disabled_peer = disabled_q;

  // Written count and closed step, after the write
  logic [7:0] closed_q;

  for (genvar p = 0; p < 4; p++) begin : g_written
    logic [7:0] count_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q <= 8'd0;
      end else if (wr_valid_q && wr_peer_q == 2'(p)) begin
        count_q <= count_q + 8'd1;
      end
    end

    assign written[8*p +: 8] = count_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_q <= 8'hFF;
    end else if (wr_last_q) begin
      closed_q <= wr_step_q;
    end
  end

  assign closed_step = closed_q;

  // Stamping rules
  always_ff @(posedge clk) begin
    if (!rst && accept) begin
      assert (8'(step_q - retire_step) < DEPTH);
      assert (!keep || 8'(seq[8*head_q.peer +: 8] - free_seq[8*head_q.peer +: 8]) < 8'd128);
    end
  end

endmodule
