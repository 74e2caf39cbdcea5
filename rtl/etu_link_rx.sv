// Link receiver

module etu_link_rx
  import etu_pkg::*;
#(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,

  input  logic [63:0]  rx_data,
  input  logic         rx_valid,
  input  logic         rx_ctrl,

  input  logic [7:0]   cur_step,

  output logic         rw_valid,
  output logic [7:0]   rw_slot,
  output logic [255:0] rw_data,
  output logic [7:0]   rw_step,
  output logic [7:0]   rw_target,
  output logic         inc_valid,
  output logic [7:0]   inc_step,

  output logic         seen,
  output logic         running,
  output logic         link_down,

  output logic         nak_req,
  output logic [7:0]   nak_seq,
  output logic         peer_nak_valid,
  output logic [7:0]   peer_nak_seq,

  output logic [7:0]   peer_recv_ack,
  output logic [7:0]   peer_deliv_ack,
  output logic [7:0]   rx_closed,
  output logic [7:0]   accepted,

  output logic         err_frame,
  output logic         err_word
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

  // Port register
  logic        port_valid;
  logic        port_ctrl;
  logic [63:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
      port_ctrl  <= 1'b0;
    end else begin
      port_valid <= rx_valid;
      port_ctrl  <= rx_ctrl;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= rx_data;
  end

  // Word fields
  logic       frame_word;
  logic       control_word;
  logic [3:0] word_type;
  logic [7:0] word_step;
  logic [7:0] word_target;
  logic [7:0] word_argument;
  logic [7:0] word_recv_ack;
  logic [7:0] word_deliv_ack;
  logic       word_seen;

  assign frame_word     = port_valid && !port_ctrl;
  assign control_word   = port_valid && port_ctrl;
  assign word_type      = port_data[31:28];
  assign word_seen      = port_data[24];
  assign word_step      = port_data[31:24];
  assign word_target    = port_data[23:16];
  assign word_argument  = port_data[23:16];
  assign word_recv_ack  = port_data[15:8];
  assign word_deliv_ack = port_data[7:0];

  // Frame word position and deserializer
  logic [7:0]   expect_seq;
  logic [2:0]   position;
  logic [31:0]  crc_acc;
  logic [31:0]  crc_base;
  logic         trailer;

  assign trailer  = frame_word && position == 3'd4;
  // Seed the frame CRC with the sequence number expected next, so that a frame out of order fails.
  assign crc_base = position == 3'd0 ? CRC_INIT ^ {24'd0, expect_seq} : crc_acc;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 3'd0;
    end else if (!frame_word || trailer) begin
      position <= 3'd0;
    end else begin
      position <= position + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_word && !trailer) begin
      crc_acc <= crc_tree_64(crc_base, port_data);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_word
    always_ff @(posedge clk) begin
      if (frame_word && position == 3'(k)) begin
        rw_data[64*k +: 64] <= port_data;
      end
    end
  end

  // CRC and window checks
  logic       frame_crc_ok;
  logic       control_crc_ok;
  logic       type_listed;
  logic [7:0] step_offset;
  logic       in_window;

  assign frame_crc_ok   = crc_tree_32(crc_acc, port_data[31:0]) == port_data[63:32];
  assign control_crc_ok = crc_tree_32(CRC_INIT, port_data[31:0]) == port_data[63:32];
  assign type_listed    = word_type >= WORD_INIT && word_type <= WORD_REPLAY;
  assign step_offset    = word_step - cur_step;
  assign in_window      = step_offset < 8'(WINDOW_DEPTH);

  // Link state
  logic       heard;
  logic       nak_state;
  logic [5:0] nak_timer;

  logic active;
  logic frames_open;
  logic abort;
  logic trailer_ok;
  logic reject;
  logic accept;
  logic control_good;
  logic take_init;
  logic take_control;
  logic take_update;
  logic take_nak;
  logic take_replay;
  logic nak_repeat;

  assign active       = enable && !link_down;
  assign frames_open  = active && seen && !nak_state;
  assign control_good = control_word && control_crc_ok && type_listed;

  // A frame ends early when valid falls or a control word cuts in.
  // A bad control word rejects too, because it may be a frame word whose
  // ctrl bit flipped, and a frame lost that way would otherwise go unseen.
  logic frame_reject;
  logic control_reject;

  assign abort          = frames_open && position != 3'd0 && !frame_word;
  // Duplicates skip the window check, because their steps may already be
  // delivered, and a rejection would cost another replay.
  logic duplicate;

  assign duplicate      = expect_seq != accepted;
  assign trailer_ok     = frames_open && trailer && frame_crc_ok && (in_window || duplicate);
  assign frame_reject   = abort || (frames_open && trailer && !(frame_crc_ok && (in_window || duplicate)));
  assign control_reject = active && seen && control_word && !control_good;
  assign reject         = frame_reject || control_reject;
  assign accept     = trailer_ok && expect_seq == accepted;

  assign take_init    = active && control_good && word_type == WORD_INIT;
  assign take_control = active && seen && control_good && word_type != WORD_INIT;
  assign take_update  = take_control && word_type == WORD_UPDATE && !nak_state && !abort;
  assign take_nak     = take_control && word_type == WORD_NAK;

  // Take a REPLAY at or before the accepted count, up to 128 frames back
  logic [7:0] replay_distance;

  assign replay_distance = accepted - word_argument;
  assign take_replay     = take_control && word_type == WORD_REPLAY
                        && (!replay_distance[7] || replay_distance == 8'd128);

  assign nak_repeat = nak_state && nak_timer == 6'd63 && !take_replay;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen      <= 1'b0;
      running   <= 1'b0;
      heard     <= 1'b0;
      link_down <= 1'b0;
    end else begin
      if (take_init) begin
        seen <= 1'b1;
      end
      if ((take_init && word_seen) || take_control || trailer_ok) begin
        running <= 1'b1;
      end
      if (take_control || trailer_ok) begin
        heard <= 1'b1;
      end
      // An INIT after the peer's first non-INIT word, or one that has lost
      // its seen bit, means that the peer was reset.
      if (take_init && (heard || (running && !word_seen))) begin
        link_down <= 1'b1;
      end
    end
  end

  // NAK state and the sequence number of the next frame
  always_ff @(posedge clk) begin
    if (rst) begin
      nak_state  <= 1'b0;
      nak_timer  <= 6'd0;
      expect_seq <= 8'd0;
    end else begin
      if (take_replay) begin
        nak_state <= 1'b0;
      end else if (reject) begin
        nak_state <= 1'b1;
      end

      if (reject) begin
        nak_timer <= 6'd0;
      end else if (nak_state) begin
        nak_timer <= nak_timer + 6'd1;
      end

      if (take_replay) begin
        expect_seq <= word_argument;
      end else if (reject) begin
        expect_seq <= accepted;
      end else if (trailer_ok) begin
        expect_seq <= expect_seq + 8'd1;
      end
    end
  end

  // Accepted count and reorder write
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 8'd0;
      rw_valid <= 1'b0;
    end else begin
      rw_valid <= accept;
      if (accept) begin
        accepted <= accepted + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      rw_slot   <= accepted;
      rw_step   <= word_step;
      rw_target <= word_target;
    end
  end

  assign inc_valid = rw_valid;
  assign inc_step  = rw_step;

  // Acknowledgments, taken only forward
  logic       take_acks;
  logic [7:0] closed_candidate;

  assign take_acks        = take_control || trailer_ok;
  assign closed_candidate = control_word ? word_argument : word_step - 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_recv_ack  <= 8'hFF;
      peer_deliv_ack <= 8'hFF;
      rx_closed      <= 8'hFF;
    end else begin
      if (take_acks && step_at_or_after(word_recv_ack, peer_recv_ack)) begin
        peer_recv_ack <= word_recv_ack;
      end
      if (take_acks && step_at_or_after(word_deliv_ack, peer_deliv_ack)) begin
        peer_deliv_ack <= word_deliv_ack;
      end
      if ((accept || take_update) && step_at_or_after(closed_candidate, rx_closed)) begin
        rx_closed <= closed_candidate;
      end
    end
  end

  // Requests to the transmitter and error events
  always_ff @(posedge clk) begin
    if (rst) begin
      nak_req        <= 1'b0;
      peer_nak_valid <= 1'b0;
      err_frame      <= 1'b0;
      err_word       <= 1'b0;
    end else begin
      nak_req        <= reject || nak_repeat;
      peer_nak_valid <= take_nak;
      err_frame      <= reject;
      err_word       <= active && control_word && !control_good;
    end
  end

  always_ff @(posedge clk) begin
    if (take_nak) begin
      peer_nak_seq <= word_argument;
    end
  end

  assign nak_seq = accepted;

  // Check that writes are at least five words apart
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(rw_valid && accept));
    end
  end

endmodule
