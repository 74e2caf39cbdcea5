// Replay merge

module etu_merge
  import etu_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic [3:0]    peer_enable,

  input  logic [31:0]   cnt,
  input  logic [31:0]   rx_closed,
  output logic [3:0]    dec_valid,

  output logic [3:0]    rd_req,
  output logic [31:0]   rd_slot,
  input  logic [3:0]    rd_grant,
  input  logic [1023:0] rd_data,
  input  logic [31:0]   rd_step,
  input  logic [31:0]   rd_target,

  output logic          fab_rx_valid,
  input  logic          fab_rx_ready,
  output logic          fab_rx_frame,
  output logic          fab_rx_end,
  output logic [255:0]  fab_rx_data,
  output logic [1:0]    fab_rx_peer,
  output logic [7:0]    fab_rx_target,
  output logic [7:0]    fab_rx_step,

  output logic [7:0]    cur_step,
  output logic [7:0]    delivered,
  output logic          step_end
);

  // Egress room: the output register and the queue
  localparam int QUEUE_DEPTH = 5;
  localparam logic [2:0] ROOM = 3'(QUEUE_DEPTH + 1);

  // Frames left per link, less the one issued last cycle
  logic [3:0] has;
  logic [3:0] several;
  logic [3:0] closed;
  logic       closed_all;

  logic [7:0] next_step;

  assign next_step = step_end ? cur_step + 8'd1 : cur_step;

  for (genvar p = 0; p < 4; p++) begin : g_count
    logic [7:0] count;
    assign count      = cnt[8*p +: 8];
    assign has[p]     = count > {7'd0, dec_valid[p]};
    assign several[p] = count > {6'd0, dec_valid[p], !dec_valid[p]};

    // Register the closed flag for the step of the next cycle. It then lags
    // rx_closed by a cycle, which only delays an end, because cnt never lags.
    always_ff @(posedge clk) begin
      if (rst) begin
        closed[p] <= 1'b0;
      end else begin
        closed[p] <= !peer_enable[p] || step_at_or_after(rx_closed[8*p +: 8], next_step);
      end
    end
  end

  assign closed_all = &closed;

  // Round-robin within each band, then between the bands
  logic       rr_band;
  logic [1:0] rr_link;
  logic [1:0] band_has;
  logic [1:0] band_pick;
  logic       pick_band;
  logic [1:0] pick_link;

  for (genvar b = 0; b < 2; b++) begin : g_band_pick
    assign band_has[b]  = has[2*b] || has[2*b+1];
    assign band_pick[b] = has[2*b+1] && (!has[2*b] || rr_link[b]);
  end

  assign pick_band = band_has[1] && (!band_has[0] || rr_band);
  assign pick_link = {pick_band, band_pick[pick_band]};

  // Issue decision
  logic [2:0] credits;
  logic       stall;
  logic       can_issue;
  logic       issue_frame;
  logic       issue_end;
  logic       last_frame;
  logic [3:0] pick_onehot;

  assign stall       = |(rd_req & ~rd_grant);
  assign can_issue   = !stall && !step_end && credits != 3'd0;
  assign pick_onehot = 4'b0001 << pick_link;
  assign last_frame  = has == pick_onehot && !several[pick_link];
  assign issue_frame = can_issue && |has;

  // The end rides on the last frame when every peer has closed the step by then.
  assign issue_end = can_issue && closed_all && (!(|has) || last_frame);

  // Issue stage
  logic       issue_valid;
  logic       issue_is_frame;
  logic       issue_is_end;
  logic [1:0] issue_link;
  logic [7:0] issue_step;
  logic       advance;
  logic [7:0] read_ptr [4];

  assign advance = issue_valid && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      rd_req      <= 4'd0;
    end else if (issue_frame || issue_end) begin
      issue_valid <= 1'b1;
      rd_req      <= issue_frame ? pick_onehot : 4'd0;
    end else if (advance) begin
      issue_valid <= 1'b0;
      rd_req      <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_frame || issue_end) begin
      issue_is_frame <= issue_frame;
      issue_is_end   <= issue_end;
      issue_link     <= pick_link;
      issue_step     <= cur_step;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_read_ptr
    always_ff @(posedge clk) begin
      if (rst) begin
        read_ptr[p] <= 8'd0;
      end else if (rd_grant[p]) begin
        read_ptr[p] <= read_ptr[p] + 8'd1;
      end
    end
    assign rd_slot[8*p +: 8] = read_ptr[p];
  end

  // Arbiter, counts and step
  always_ff @(posedge clk) begin
    if (rst) begin
      rr_band   <= 1'b0;
      rr_link   <= 2'b00;
      dec_valid <= 4'd0;
      step_end  <= 1'b0;
      cur_step  <= 8'd0;
    end else begin
      if (issue_frame) begin
        rr_band            <= !pick_band;
        rr_link[pick_band] <= !pick_link[0];
      end
      dec_valid <= issue_frame ? pick_onehot : 4'd0;
      step_end  <= issue_end;
      if (step_end) begin
        cur_step <= cur_step + 8'd1;
      end
    end
  end

  // Read pipeline tags
  logic       r1_valid;
  logic       r2_valid;
  logic       r3_valid;
  logic       r1_frame;
  logic       r2_frame;
  logic       r3_frame;
  logic       r1_end;
  logic       r2_end;
  logic       r3_end;
  logic [1:0] r1_link;
  logic [1:0] r2_link;
  logic [1:0] r3_link;
  logic [7:0] r1_step;
  logic [7:0] r2_step;
  logic [7:0] r3_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r1_valid <= advance;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r1_frame <= issue_is_frame;
    r1_end   <= issue_is_end;
    r1_link  <= issue_link;
    r1_step  <= issue_step;
    r2_frame <= r1_frame;
    r2_end   <= r1_end;
    r2_link  <= r1_link;
    r2_step  <= r1_step;
    r3_frame <= r2_frame;
    r3_end   <= r2_end;
    r3_link  <= r2_link;
    r3_step  <= r2_step;
  end

  // Read registers beside each reorder buffer
  logic [255:0] read_data   [4];
  logic [7:0]   read_target [4];

  for (genvar p = 0; p < 4; p++) begin : g_read
    always_ff @(posedge clk) begin
      if (r1_valid && r1_frame && r1_link == 2'(p)) begin
        read_data[p]   <= rd_data[256*p +: 256];
        read_target[p] <= rd_target[8*p +: 8];
      end
    end
  end

  // Band-edge registers
  logic [255:0] band_data   [2];
  logic [7:0]   band_target [2];

  for (genvar b = 0; b < 2; b++) begin : g_band
    always_ff @(posedge clk) begin
      if (r2_valid && r2_frame && r2_link[1] == 1'(b)) begin
        band_data[b]   <= read_data[r2_link];
        band_target[b] <= read_target[r2_link];
      end
    end
  end

  // Final merge
  logic [255:0] in_data;
  logic [19:0]  in_tag;

  assign in_data = r3_frame ? band_data[r3_link[1]] : 256'd0;
  assign in_tag  = {r3_frame, r3_end, r3_frame ? r3_link : 2'd0, r3_step,
                    r3_frame ? band_target[r3_link[1]] : 8'd0};

  // Egress queue behind the output register
  logic [255:0] queue_data [QUEUE_DEPTH];
  logic [19:0]  queue_tag  [QUEUE_DEPTH];
  logic [2:0]   queue_count;
  logic [2:0]   queue_head;
  logic [2:0]   queue_tail;
  logic         pop;
  logic         out_free;
  logic         from_queue;
  logic         push;

  assign pop        = fab_rx_valid && fab_rx_ready;
  assign out_free   = !fab_rx_valid || pop;
  assign from_queue = out_free && queue_count != 3'd0;
  assign push       = r3_valid && !(out_free && queue_count == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, push} - {2'd0, from_queue};
      if (push) begin
        queue_tail <= queue_tail == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_tail + 3'd1;
      end
      if (from_queue) begin
        queue_head <= queue_head == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_head + 3'd1;
      end
    end
  end

  // Write the tail entry on every valid word, so that the write enables do
  // not wait for fab_rx_ready. Only the tail pointer follows push.
  always_ff @(posedge clk) begin
    if (r3_valid) begin
      queue_data[queue_tail] <= in_data;
      queue_tag[queue_tail]  <= in_tag;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rx_valid <= 1'b0;
    end else if (out_free) begin
      fab_rx_valid <= queue_count != 3'd0 || r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (from_queue) begin
      fab_rx_data <= queue_data[queue_head];
      {fab_rx_peer, fab_rx_step, fab_rx_target} <= queue_tag[queue_head][17:0];
    end else if (out_free) begin
      fab_rx_data <= in_data;
      {fab_rx_peer, fab_rx_step, fab_rx_target} <= in_tag[17:0];
    end
  end

  // Clear the flags with no transfer, so that they are never unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      fab_rx_frame <= 1'b0;
      fab_rx_end   <= 1'b0;
    end else if (from_queue) begin
      {fab_rx_frame, fab_rx_end} <= queue_tag[queue_head][19:18];
    end else if (out_free) begin
      {fab_rx_frame, fab_rx_end} <= r3_valid ? in_tag[19:18] : 2'b00;
    end
  end

  // Credits for every transfer issued and not yet taken by the fabric
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= ROOM;
    end else begin
      credits <= credits - {2'd0, issue_frame || issue_end} + {2'd0, pop};
    end
  end

  // Delivered step, at the fabric transfer of the end
  always_ff @(posedge clk) begin
    if (rst) begin
      delivered <= 8'hFF;
    end else if (pop && fab_rx_end) begin
      delivered <= fab_rx_step;
    end
  end

  // Check the tag of every frame read and the queue bound
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (r1_valid && r1_frame) begin
        assert (rd_step[8*r1_link +: 8] == r1_step);
      end
      assert (queue_count <= 3'(QUEUE_DEPTH));
    end
  end

endmodule
