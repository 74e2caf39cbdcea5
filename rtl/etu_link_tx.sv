// Link transmitter

module etu_link_tx
  import etu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,

  output logic [63:0]  tx_data,
  output logic         tx_valid,
  output logic         tx_ctrl,

  input  logic [7:0]   written,
  input  logic [7:0]   closed_step,
  input  logic [7:0]   free_seq,

  output logic         rd_req,
  output logic [7:0]   rd_seq,
  input  logic         rd_grant,
  input  logic         rd_valid,
  input  logic [255:0] rd_data,
  input  logic [7:0]   rd_step,
  input  logic [7:0]   rd_target,

  input  logic         seen,
  input  logic         running,
  input  logic         link_down,

  input  logic         nak_req,
  input  logic [7:0]   nak_seq,
  input  logic         peer_nak_valid,
  input  logic [7:0]   peer_nak_seq,
  input  logic [7:0]   peer_recv_ack,
  input  logic [7:0]   rx_closed,
  input  logic [7:0]   delivered,

  input  logic         credit_valid,
  input  logic [7:0]   credit_count,

  output logic [7:0]   sent_seq,
  output logic         err_nak
);

  // CRC as balanced XOR trees, from the package functions
  function automatic logic [31:0][31:0] state_masks(input int width);
    logic [31:0][31:0] masks;
    logic [31:0]       column;
    for (int k = 0; k < 32; k++) begin
      column = width == 64 ? crc32_64(32'd1 << k, 64'd0) : crc32_32(32'd1 << k, 32'd0);
      for (int j = 0; j < 32; j++) begin
        masks[j][k] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][63:0] data_masks(input int width);
    logic [31:0][63:0] masks;
    logic [31:0]       column;
    masks = '0;
    for (int i = 0; i < width; i++) begin
      column = width == 64 ? crc32_64(32'd0, 64'd1 << i) : crc32_32(32'd0, 32'd1 << i);
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] STATE_64 = state_masks(64);
  localparam logic [31:0][63:0] DATA_64  = data_masks(64);
  localparam logic [31:0][31:0] STATE_32 = state_masks(32);
  localparam logic [31:0][63:0] DATA_32  = data_masks(32);

  function automatic logic [31:0] crc_tree_64(input logic [31:0] crc, input logic [63:0] data);
    logic [31:0] next;
    for (int j = 0; j < 32; j++) begin
      next[j] = ^(crc & STATE_64[j]) ^ ^(data & DATA_64[j]);
    end
    return next;
  endfunction

  function automatic logic [31:0] crc_tree_32(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] next;
    for (int j = 0; j < 32; j++) begin
      next[j] = ^(crc & STATE_32[j]) ^ ^(data & DATA_32[j][31:0]);
    end
    return next;
  endfunction

  // Frame slots
  logic [255:0] slot_data   [2];
  logic [7:0]   slot_step   [2];
  logic [7:0]   slot_target [2];
  logic [1:0]   slot_full;
  logic         head;
  logic         land;
  logic [1:0]   reserved;

  // Pointers and credit
  logic [7:0] fetch_ptr;
  logic [7:0] send_ptr;
  logic [7:0] next_new;
  logic [8:0] in_use;

  // Serializer
  logic [2:0]  phase;
  logic        frame_slot;
  logic [7:0]  trailer_step;
  logic [7:0]  trailer_target;
  logic [31:0] crc_acc;

  // Control word requests
  logic       replay_pending;
  logic [7:0] replay_seq;
  logic       force_update;
  logic       nak_pending;
  logic [7:0] nak_pending_seq;
  logic [7:0] closed_report;
  logic [7:0] last_closed;
  logic [7:0] last_recv;
  logic [7:0] last_deliv;
  logic [5:0] update_timer;

  assign sent_seq = next_new;
  assign rd_seq   = fetch_ptr;

  // Peer NAK within the held frames
  logic [7:0] nak_offset;
  logic [7:0] held_offset;
  logic       nak_ok;

  assign nak_offset  = peer_nak_seq - free_seq;
  assign held_offset = next_new - free_seq;
  assign nak_ok      = peer_nak_valid && nak_offset <= held_offset;

  // Word boundary choice
  logic link_on;
  logic boundary;
  logic resend;
  logic frame_ready;
  logic update_due;
  logic send_replay;
  logic send_forced;
  logic send_nak;
  logic send_frame;
  logic send_update;

  // Send at least 64 INIT words after reset, even to a peer that already
  // runs, so that a peer never misses this end's reset.
  logic [6:0] init_count;
  logic       init_done;
  logic       started;

  assign init_done   = init_count[6];
  assign link_on     = enable && !link_down;
  assign started     = running && init_done;
  assign boundary    = link_on && started && phase == 3'd0;
  assign resend      = send_ptr != next_new;
  assign frame_ready = slot_full[head] && (resend || !in_use[8]);
  assign update_due  = closed_report != last_closed
                    || rx_closed != last_recv
                    || delivered != last_deliv
                    || update_timer == 6'd63;

  assign send_replay = boundary && replay_pending;
  assign send_forced = boundary && !replay_pending && force_update;
  assign send_nak    = boundary && !replay_pending && !force_update && nak_pending;
  assign send_frame  = boundary && !replay_pending && !force_update && !nak_pending && frame_ready;
  assign send_update = boundary && !replay_pending && !force_update && !nak_pending && !frame_ready
                    && update_due;

  // Control word
  logic        send_init;
  logic        send_control;
  logic [3:0]  control_type;
  logic [7:0]  control_argument;
  logic [31:0] control_low;

  assign send_init    = link_on && !started;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= 7'd0;
    end else if (send_init && !init_done) begin
      init_count <= init_count + 7'd1;
    end
  end
  assign send_control = send_init || send_replay || send_forced || send_nak || send_update;

  always_comb begin
    if (send_init) begin
      control_type     = WORD_INIT;
      control_argument = 8'd0;
    end else if (send_replay) begin
      control_type     = WORD_REPLAY;
      control_argument = replay_seq;
    end else if (send_nak) begin
      control_type     = WORD_NAK;
      control_argument = nak_pending_seq;
    end else begin
      control_type     = WORD_UPDATE;
      control_argument = closed_report;
    end
  end

  assign control_low = send_init ? {WORD_INIT, 3'd0, seen, 8'd0, 16'hFFFF}
                                 : {control_type, 4'd0, control_argument, rx_closed, delivered};

  // Frame word and trailer
  logic        word_slot;
  logic [1:0]  word_index;
  logic [63:0] frame_word;
  logic [31:0] trailer_low;
  logic        send_word;
  logic        send_trailer;

  assign word_slot    = phase == 3'd0 ? head : frame_slot;
  assign word_index   = phase[1:0];
  assign frame_word   = slot_data[word_slot][64*word_index +: 64];
  assign trailer_low  = {trailer_step, trailer_target, rx_closed, delivered};
  assign send_word    = link_on && phase != 3'd0 && phase != 3'd4;
  assign send_trailer = link_on && phase == 3'd4;

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_ctrl  <= 1'b0;
    end else begin
      tx_valid <= send_control || send_frame || send_word || send_trailer;
      tx_ctrl  <= send_control;
    end
  end

  always_ff @(posedge clk) begin
    if (send_control) begin
      tx_data <= {crc_tree_32(CRC_INIT, control_low), control_low};
    end else if (send_trailer) begin
      tx_data <= {crc_tree_32(crc_acc, trailer_low), trailer_low};
    end else if (send_frame || send_word) begin
      tx_data <= frame_word;
    end
  end

  // Serializer phase
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
    end else if (send_frame) begin
      phase <= 3'd1;
    end else if (send_trailer) begin
      phase <= 3'd0;
    end else if (send_word) begin
      phase <= phase + 3'd1;
    end
  end

  // Keep the trailer fields apart, because the slot may refill before the trailer goes out.
  always_ff @(posedge clk) begin
    if (send_frame) begin
      frame_slot     <= head;
      trailer_step   <= slot_step[head];
      trailer_target <= slot_target[head];
    end
  end

  always_ff @(posedge clk) begin
    if (send_frame) begin
      crc_acc <= crc_tree_64(CRC_INIT ^ {24'd0, send_ptr}, frame_word);
    end else if (send_word) begin
      crc_acc <= crc_tree_64(crc_acc, frame_word);
    end
  end

  // Retention reads
  logic       flush;
  logic       arrive;
  logic       read_live1;
  logic       read_live2;
  logic       read_live3;
  logic [7:0] fetch_next;
  logic [1:0] reserved_next;

  // A rewind drops the slots and every read still in flight.
  assign flush  = send_replay;
  assign arrive = rd_valid && read_live3;

  // A started frame frees its slot at once, because a new read lands no earlier than the edge after its last word.
  assign fetch_next    = fetch_ptr + {7'd0, rd_grant};
  assign reserved_next = reserved + {1'b0, rd_grant} - {1'b0, send_frame};

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req     <= 1'b0;
      fetch_ptr  <= 8'd0;
      reserved   <= 2'd0;
      read_live1 <= 1'b0;
      read_live2 <= 1'b0;
      read_live3 <= 1'b0;
    end else if (flush) begin
      rd_req     <= 1'b0;
      fetch_ptr  <= replay_seq;
      reserved   <= 2'd0;
      read_live1 <= 1'b0;
      read_live2 <= 1'b0;
      read_live3 <= 1'b0;
    end else begin
      rd_req     <= fetch_next != written && reserved_next != 2'd2;
      fetch_ptr  <= fetch_next;
      reserved   <= reserved_next;
      read_live1 <= rd_grant;
      read_live2 <= read_live1;
      read_live3 <= read_live2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= 2'b00;
      head      <= 1'b0;
      land      <= 1'b0;
    end else if (flush) begin
      slot_full <= 2'b00;
      land      <= head;
    end else begin
      if (send_frame) begin
        slot_full[head] <= 1'b0;
        head            <= !head;
      end
      if (arrive) begin
        slot_full[land] <= 1'b1;
        land            <= !land;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      slot_data[land]   <= rd_data;
      slot_step[land]   <= rd_step;
      slot_target[land] <= rd_target;
    end
  end

  // Sequence numbers and credit
  always_ff @(posedge clk) begin
    if (rst) begin
      send_ptr <= 8'd0;
      next_new <= 8'd0;
      in_use   <= 9'd0;
    end else begin
      if (flush) begin
        send_ptr <= replay_seq;
      end else if (send_frame) begin
        send_ptr <= send_ptr + 8'd1;
      end
      if (send_frame && !resend) begin
        next_new <= next_new + 8'd1;
      end
      in_use <= in_use + {8'd0, send_frame && !resend} - (credit_valid ? {1'b0, credit_count} : 9'd0);
    end
  end

  // NAK and REPLAY requests
  always_ff @(posedge clk) begin
    if (rst) begin
      replay_pending <= 1'b0;
      nak_pending    <= 1'b0;
      force_update   <= 1'b1;
      err_nak        <= 1'b0;
    end else begin
      replay_pending <= nak_ok || (replay_pending && !send_replay);
      nak_pending    <= nak_req || (nak_pending && !send_nak);
      force_update   <= send_replay || (force_update && !send_forced);
      err_nak        <= peer_nak_valid && !nak_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (nak_ok) begin
      replay_seq <= peer_nak_seq;
    end
    if (nak_req) begin
      nak_pending_seq <= nak_seq;
    end
  end

  // Closed step to report
  logic head_held;

  // A resent frame before the free sequence number may hold a newer frame's data, so its step is not used.
  assign head_held = step_at_or_after(send_ptr, free_seq);

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_report <= 8'hFF;
    end else if (flush) begin
      closed_report <= peer_recv_ack;
    end else if (send_ptr == written) begin
      closed_report <= closed_step;
    end else if (slot_full[head] && head_held) begin
      closed_report <= slot_step[head] - 8'd1;
    end
  end

  // Fields last sent
  logic send_acks;

  assign send_acks = send_replay || send_forced || send_nak || send_update || send_trailer;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_closed  <= 8'hFF;
      last_recv    <= 8'hFF;
      last_deliv   <= 8'hFF;
      update_timer <= 6'd0;
    end else begin
      if (send_forced || send_update) begin
        last_closed  <= closed_report;
        update_timer <= 6'd0;
      end else if (update_timer != 6'd63) begin
        update_timer <= update_timer + 6'd1;
      end
      if (send_acks) begin
        last_recv  <= rx_closed;
        last_deliv <= delivered;
      end
    end
  end

  // Check that credits come back only for frames sent
  always_ff @(posedge clk) begin
    if (!rst && credit_valid) begin
      assert (in_use >= {1'b0, credit_count});
    end
  end

endmodule
