// Clock-edge transport unit

module etu #(
  parameter  int WINDOW_DEPTH = 32,
  localparam int SCAN_CHAINS  = 16
) (
  input  logic                   tclk,
  input  logic                   pclk,
  input  logic                   tclk_rst_n,
  input  logic                   presetn,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic                   fab_tx_valid,
  output logic                   fab_tx_ready,
  input  logic                   fab_tx_frame,
  input  logic                   fab_tx_end,
  input  logic [255:0]           fab_tx_data,
  input  logic [1:0]             fab_tx_peer,
  input  logic [7:0]             fab_tx_target,

  output logic                   fab_rx_valid,
  input  logic                   fab_rx_ready,
  output logic                   fab_rx_frame,
  output logic                   fab_rx_end,
  output logic [255:0]           fab_rx_data,
  output logic [1:0]             fab_rx_peer,
  output logic [7:0]             fab_rx_target,
  output logic [7:0]             fab_rx_step,
  output logic [7:0]             fab_run_limit,

  output logic [63:0]            link0_tx_data,
  output logic                   link0_tx_valid,
  output logic                   link0_tx_ctrl,
  input  logic [63:0]            link0_rx_data,
  input  logic                   link0_rx_valid,
  input  logic                   link0_rx_ctrl,

  output logic [63:0]            link1_tx_data,
  output logic                   link1_tx_valid,
  output logic                   link1_tx_ctrl,
  input  logic [63:0]            link1_rx_data,
  input  logic                   link1_rx_valid,
  input  logic                   link1_rx_ctrl,

  output logic [63:0]            link2_tx_data,
  output logic                   link2_tx_valid,
  output logic                   link2_tx_ctrl,
  input  logic [63:0]            link2_rx_data,
  input  logic                   link2_rx_valid,
  input  logic                   link2_rx_ctrl,

  output logic [63:0]            link3_tx_data,
  output logic                   link3_tx_valid,
  output logic                   link3_tx_ctrl,
  input  logic [63:0]            link3_rx_data,
  input  logic                   link3_rx_valid,
  input  logic                   link3_rx_ctrl,

  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr
);

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // Resets
  logic tclk_rst;
  logic pclk_rst;
  logic tclk_hold;
  logic pclk_hold;

  etu_reset_sync u_tclk_reset (
    .clk       (tclk),
    .reset_n   (tclk_rst_n),
    .test_mode (test_mode),
    .rst       (tclk_rst),
    .hold      (tclk_hold)
  );

  etu_reset_sync u_pclk_reset (
    .clk       (pclk),
    .reset_n   (presetn),
    .test_mode (test_mode),
    .rst       (pclk_rst),
    .hold      (pclk_hold)
  );

  // Port handshakes: the internal reset is asserted one edge after the pin
  // falls, and a handshake register loaded at that edge offers nothing, so
  // that no port completes a transfer from the second edge after the pin
  // falls until the reset ends (see the resets' hold outputs).
  logic fab_tx_ready_q;
  logic fab_rx_valid_q;
  logic apb_pready_q;

  assign fab_tx_ready = fab_tx_ready_q && !tclk_hold;
  assign fab_rx_valid = fab_rx_valid_q && !tclk_hold;
  assign apb_pready   = apb_pready_q && !pclk_hold;

  // Link ports as arrays
  logic [63:0] link_tx_data  [4];
  logic        link_tx_valid [4];
  logic        link_tx_ctrl  [4];
  logic [63:0] link_rx_data  [4];
  logic        link_rx_valid [4];
  logic        link_rx_ctrl  [4];

  assign link0_tx_data  = link_tx_data[0];
  assign link0_tx_valid = link_tx_valid[0] && !tclk_hold;
  assign link0_tx_ctrl  = link_tx_ctrl[0];
  assign link1_tx_data  = link_tx_data[1];
  assign link1_tx_valid = link_tx_valid[1] && !tclk_hold;
  assign link1_tx_ctrl  = link_tx_ctrl[1];
  assign link2_tx_data  = link_tx_data[2];
  assign link2_tx_valid = link_tx_valid[2] && !tclk_hold;
  assign link2_tx_ctrl  = link_tx_ctrl[2];
  assign link3_tx_data  = link_tx_data[3];
  assign link3_tx_valid = link_tx_valid[3] && !tclk_hold;
  assign link3_tx_ctrl  = link_tx_ctrl[3];

  assign link_rx_data[0]  = link0_rx_data;
  assign link_rx_valid[0] = link0_rx_valid;
  assign link_rx_ctrl[0]  = link0_rx_ctrl;
  assign link_rx_data[1]  = link1_rx_data;
  assign link_rx_valid[1] = link1_rx_valid;
  assign link_rx_ctrl[1]  = link1_rx_ctrl;
  assign link_rx_data[2]  = link2_rx_data;
  assign link_rx_valid[2] = link2_rx_valid;
  assign link_rx_ctrl[2]  = link2_rx_ctrl;
  assign link_rx_data[3]  = link3_rx_data;
  assign link_rx_valid[3] = link3_rx_valid;
  assign link_rx_ctrl[3]  = link3_rx_ctrl;

  // Configuration and status
  logic [3:0]   config_peer_enable;
  logic [3:0]   peer_enable;
  logic [7:0]   tx_step;
  logic [7:0]   cur_step;
  logic [7:0]   delivered;
  logic         step_end;
  logic [7:0]   base;
  logic [7:0]   retire_step;

  // Tagger to retention and barrier
  logic         wr_valid;
  logic [1:0]   wr_peer;
  logic [7:0]   wr_seq;
  logic [255:0] wr_data;
  logic [7:0]   wr_step;
  logic [7:0]   wr_target;
  logic [31:0]  written;
  logic [7:0]   closed_step;
  logic         sb_inc_valid;
  logic [1:0]   sb_inc_peer;
  logic [7:0]   sb_inc_step;
  logic         err_step_overflow;
  logic         err_disabled_peer;

  // Retention read ports
  logic [3:0]   rd_req;
  logic [31:0]  rd_seq;
  logic [3:0]   rd_grant;
  logic [3:0]   rd_valid;
  logic [255:0] rd_data;
  logic [7:0]   rd_step;
  logic [7:0]   rd_target;

  // Barrier
  logic [31:0]  cnt;
  logic [3:0]   dec_valid;
  logic [3:0]   credit_valid;
  logic [31:0]  credit_count;
  logic [31:0]  free_seq;
  logic         err_scoreboard;

  // Per link
  logic [3:0]   seen;
  logic [3:0]   running;
  logic [3:0]   link_down;
  logic [3:0]   nak_req;
  logic [31:0]  nak_seq;
  logic [3:0]   peer_nak_valid;
  logic [31:0]  peer_nak_seq;
  logic [31:0]  peer_recv_ack;
  logic [31:0]  peer_deliv_ack;
  logic [31:0]  rx_closed;
  logic [31:0]  accepted;
  logic [31:0]  sent_seq;
  logic [3:0]   in_inc_valid;
  logic [31:0]  in_inc_step;
  logic [3:0]   err_frame;
  logic [3:0]   err_word;
  logic [3:0]   err_nak;

  // Reorder read ports
  logic [3:0]    reorder_rd_req;
  logic [31:0]   reorder_rd_slot;
  logic [3:0]    reorder_rd_grant;
  logic [1023:0] reorder_rd_data;
  logic [31:0]   reorder_rd_step;
  logic [31:0]   reorder_rd_target;

  // Registers
  logic         cdc_start;
  logic [9:0]   cdc_addr;
  logic         cdc_write;
  logic [6:0]   cdc_wdata;
  logic         cdc_done;
  logic [31:0]  cdc_rdata;
  logic         cdc_idle;
  logic         cdc_reset;

  etu_regs #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_regs (
    .clk         (pclk),
    .rst         (pclk_rst),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready_q),
    .pslverr     (apb_pslverr),
    .peer_enable (config_peer_enable),
    .cdc_start   (cdc_start),
    .cdc_addr    (cdc_addr),
    .cdc_write   (cdc_write),
    .cdc_wdata   (cdc_wdata),
    .cdc_done    (cdc_done),
    .cdc_rdata   (cdc_rdata),
    .cdc_idle    (cdc_idle),
    .cdc_reset   (cdc_reset)
  );

  etu_cdc u_cdc (
    .pclk               (pclk),
    .pclk_rst           (pclk_rst),
    .tclk               (tclk),
    .tclk_rst           (tclk_rst),
    .start              (cdc_start),
    .addr               (cdc_addr),
    .write              (cdc_write),
    .wdata              (cdc_wdata),
    .done               (cdc_done),
    .rdata              (cdc_rdata),
    .idle               (cdc_idle),
    .crossing_reset     (cdc_reset),
    .config_peer_enable (config_peer_enable),
    .peer_enable        (peer_enable),
    .tx_step            (tx_step),
    .cur_step           (cur_step),
    .base               (base),
    .seen               (seen),
    .running            (running),
    .sent_seq           (sent_seq),
    .accepted           (accepted),
    .rx_closed          (rx_closed),
    .peer_deliv_ack     (peer_deliv_ack),
    .link_down          (link_down),
    .err_step_overflow  (err_step_overflow),
    .err_disabled_peer  (err_disabled_peer),
    .err_scoreboard     (err_scoreboard),
    .err_frame          (err_frame),
    .err_word           (err_word),
    .err_nak            (err_nak)
  );

  // Outbound
  etu_tagger #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_tagger (
    .clk               (tclk),
    .rst               (tclk_rst),
    .fab_tx_valid      (fab_tx_valid),
    .fab_tx_ready      (fab_tx_ready_q),
    .fab_tx_frame      (fab_tx_frame),
    .fab_tx_end        (fab_tx_end),
    .fab_tx_data       (fab_tx_data),
    .fab_tx_peer       (fab_tx_peer),
    .fab_tx_target     (fab_tx_target),
    .peer_enable       (peer_enable),
    .retire_step       (retire_step),
    .free_seq          (free_seq),
    .wr_valid          (wr_valid),
    .wr_peer           (wr_peer),
    .wr_seq            (wr_seq),
    .wr_data           (wr_data),
    .wr_step           (wr_step),
    .wr_target         (wr_target),
    .written           (written),
    .closed_step       (closed_step),
    .tx_step           (tx_step),
    .sb_inc_valid      (sb_inc_valid),
    .sb_inc_peer       (sb_inc_peer),
    .sb_inc_step       (sb_inc_step),
    .err_step_overflow (err_step_overflow),
    .err_disabled_peer (err_disabled_peer)
  );

  etu_retention u_retention (
    .clk       (tclk),
    .rst       (tclk_rst),
    .wr_valid  (wr_valid),
    .wr_peer   (wr_peer),
    .wr_seq    (wr_seq),
    .wr_data   (wr_data),
    .wr_step   (wr_step),
    .wr_target (wr_target),
    .rd_req    (rd_req),
    .rd_seq    (rd_seq),
    .rd_grant  (rd_grant),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_step   (rd_step),
    .rd_target (rd_target)
  );

  // Links
  for (genvar n = 0; n < 4; n++) begin : g_link

    etu_link_tx u_link_tx (
      .clk            (tclk),
      .rst            (tclk_rst),
      .enable         (peer_enable[n]),
      .tx_data        (link_tx_data[n]),
      .tx_valid       (link_tx_valid[n]),
      .tx_ctrl        (link_tx_ctrl[n]),
      .written        (written[8*n +: 8]),
      .closed_step    (closed_step),
      .free_seq       (free_seq[8*n +: 8]),
      .rd_req         (rd_req[n]),
      .rd_seq         (rd_seq[8*n +: 8]),
      .rd_grant       (rd_grant[n]),
      .rd_valid       (rd_valid[n]),
      .rd_data        (rd_data),
      .rd_step        (rd_step),
      .rd_target      (rd_target),
      .seen           (seen[n]),
      .running        (running[n]),
      .link_down      (link_down[n]),
      .nak_req        (nak_req[n]),
      .nak_seq        (nak_seq[8*n +: 8]),
      .peer_nak_valid (peer_nak_valid[n]),
      .peer_nak_seq   (peer_nak_seq[8*n +: 8]),
      .peer_recv_ack  (peer_recv_ack[8*n +: 8]),
      .rx_closed      (rx_closed[8*n +: 8]),
      .delivered      (delivered),
      .credit_valid   (credit_valid[n]),
      .credit_count   (credit_count[8*n +: 8]),
      .sent_seq       (sent_seq[8*n +: 8]),
      .err_nak        (err_nak[n])
    );

    logic         rw_valid;
    logic [7:0]   rw_slot;
    logic [255:0] rw_data;
    logic [7:0]   rw_step;
    logic [7:0]   rw_target;

    etu_link_rx #(
      .WINDOW_DEPTH (WINDOW_DEPTH)
    ) u_link_rx (
      .clk            (tclk),
      .rst            (tclk_rst),
      .enable         (peer_enable[n]),
      .rx_data        (link_rx_data[n]),
      .rx_valid       (link_rx_valid[n]),
      .rx_ctrl        (link_rx_ctrl[n]),
      .cur_step       (cur_step),
      .rw_valid       (rw_valid),
      .rw_slot        (rw_slot),
      .rw_data        (rw_data),
      .rw_step        (rw_step),
      .rw_target      (rw_target),
      .inc_valid      (in_inc_valid[n]),
      .inc_step       (in_inc_step[8*n +: 8]),
      .seen           (seen[n]),
      .running        (running[n]),
      .link_down      (link_down[n]),
      .nak_req        (nak_req[n]),
      .nak_seq        (nak_seq[8*n +: 8]),
      .peer_nak_valid (peer_nak_valid[n]),
      .peer_nak_seq   (peer_nak_seq[8*n +: 8]),
      .peer_recv_ack  (peer_recv_ack[8*n +: 8]),
      .peer_deliv_ack (peer_deliv_ack[8*n +: 8]),
      .rx_closed      (rx_closed[8*n +: 8]),
      .accepted       (accepted[8*n +: 8]),
      .err_frame      (err_frame[n]),
      .err_word       (err_word[n])
    );

    etu_reorder u_reorder (
      .clk       (tclk),
      .rst       (tclk_rst),
      .wr_valid  (rw_valid),
      .wr_slot   (rw_slot),
      .wr_data   (rw_data),
      .wr_step   (rw_step),
      .wr_target (rw_target),
      .rd_req    (reorder_rd_req[n]),
      .rd_slot   (reorder_rd_slot[8*n +: 8]),
      .rd_grant  (reorder_rd_grant[n]),
      .rd_data   (reorder_rd_data[256*n +: 256]),
      .rd_step   (reorder_rd_step[8*n +: 8]),
      .rd_target (reorder_rd_target[8*n +: 8])
    );

  end

  // Inbound
  etu_merge u_merge (
    .clk           (tclk),
    .rst           (tclk_rst),
    .peer_enable   (peer_enable),
    .cnt           (cnt),
    .rx_closed     (rx_closed),
    .dec_valid     (dec_valid),
    .rd_req        (reorder_rd_req),
    .rd_slot       (reorder_rd_slot),
    .rd_grant      (reorder_rd_grant),
    .rd_data       (reorder_rd_data),
    .rd_step       (reorder_rd_step),
    .rd_target     (reorder_rd_target),
    .fab_rx_valid  (fab_rx_valid_q),
    .fab_rx_ready  (fab_rx_ready),
    .fab_rx_frame  (fab_rx_frame),
    .fab_rx_end    (fab_rx_end),
    .fab_rx_data   (fab_rx_data),
    .fab_rx_peer   (fab_rx_peer),
    .fab_rx_target (fab_rx_target),
    .fab_rx_step   (fab_rx_step),
    .cur_step      (cur_step),
    .delivered     (delivered),
    .step_end      (step_end)
  );

  // Window
  etu_barrier #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_barrier (
    .clk            (tclk),
    .rst            (tclk_rst),
    .peer_enable    (peer_enable),
    .sb_inc_valid   (sb_inc_valid),
    .sb_inc_peer    (sb_inc_peer),
    .sb_inc_step    (sb_inc_step),
    .in_inc_valid   (in_inc_valid),
    .in_inc_step    (in_inc_step),
    .dec_valid      (dec_valid),
    .cur_step       (cur_step),
    .step_end       (step_end),
    .delivered      (delivered),
    .cnt            (cnt),
    .peer_recv_ack  (peer_recv_ack),
    .peer_deliv_ack (peer_deliv_ack),
    .base           (base),
    .retire_step    (retire_step),
    .fab_run_limit  (fab_run_limit),
    .credit_valid   (credit_valid),
    .credit_count   (credit_count),
    .free_seq       (free_seq),
    .err_scoreboard (err_scoreboard)
  );

endmodule
