// Register crossing to tclk

module etu_cdc (
  input  logic        pclk,
  input  logic        pclk_rst,
  input  logic        tclk,
  input  logic        tclk_rst,

  input  logic        start,
  input  logic [9:0]  addr,
  input  logic        write,
  input  logic [6:0]  wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic        idle,
  output logic        crossing_reset,

  input  logic [3:0]  config_peer_enable,
  output logic [3:0]  peer_enable,

  input  logic [7:0]  tx_step,
  input  logic [7:0]  cur_step,
  input  logic [7:0]  base,
  input  logic [3:0]  seen,
  input  logic [3:0]  running,
  input  logic [31:0] sent_seq,
  input  logic [31:0] accepted,
  input  logic [31:0] rx_closed,
  input  logic [31:0] peer_deliv_ack,

  input  logic [3:0]  link_down,
  input  logic        err_step_overflow,
  input  logic        err_disabled_peer,
  input  logic        err_scoreboard,
  input  logic [3:0]  err_frame,
  input  logic [3:0]  err_word,
  input  logic [3:0]  err_nak
);

  // Reset of each half by either domain
  logic tclk_rst_in_pclk;
  logic pclk_rst_in_tclk;
  logic pclk_half_rst;
  logic tclk_half_rst;

  // Reset value 0, so that an access right after presetn is not refused.
  etu_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync_tclk_rst (
    .clk (pclk),
    .rst (pclk_rst),
    .d   (tclk_rst),
    .q   (tclk_rst_in_pclk)
  );

  etu_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_pclk_rst (
    .clk (tclk),
    .rst (tclk_rst),
    .d   (pclk_rst),
    .q   (pclk_rst_in_tclk)
  );

  assign pclk_half_rst = pclk_rst || tclk_rst_in_pclk;
  assign tclk_half_rst = tclk_rst || pclk_rst_in_tclk;

  logic        req_q;
  logic        ack_in_pclk;
  logic        req_in_tclk;
  logic        ack_q;
  logic        strobe;
  logic [31:0] rdata_q;

  // pclk half

  always_ff @(posedge pclk) begin
    if (pclk_half_rst) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (ack_in_pclk) begin
      req_q <= 1'b0;
    end
  end

  etu_sync u_sync_ack (
    .clk (pclk),
    .rst (pclk_half_rst),
    .d   (ack_q),
    .q   (ack_in_pclk)
  );

  assign done           = req_q && ack_in_pclk;
  assign idle           = !req_q && !ack_in_pclk;
  assign crossing_reset = tclk_rst_in_pclk;

  // tclk half
  etu_sync u_sync_req (
    .clk (tclk),
    .rst (tclk_half_rst),
    .d   (req_q),
    .q   (req_in_tclk)
  );

  always_ff @(posedge tclk) begin
    if (tclk_half_rst) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= req_in_tclk;
    end
  end

  assign strobe = req_in_tclk && !ack_q;

  // Configuration, sampled while tclk is in reset
  logic [3:0] config_in_tclk;
  logic [3:0] peer_enable_q;

  for (genvar i = 0; i < 4; i++) begin : g_config
    etu_sync #(
      .RESET_VALUE (1'b1)
    ) u_sync_config (
      .clk (tclk),
      .rst (1'b0),
      .d   (config_peer_enable[i]),
      .q   (config_in_tclk[i])
    );
  end

  always_ff @(posedge tclk) begin
    if (tclk_rst) begin
      peer_enable_q <= config_in_tclk;
    end
  end

  assign peer_enable = peer_enable_q;

  // Error events
  logic [3:0] link_down_q;
  logic [6:0] error_set;
  logic [6:0] error_clear;
  logic [6:0] error_q;

  always_ff @(posedge tclk) begin
    if (tclk_rst) begin
      link_down_q <= 4'd0;
    end else begin
      link_down_q <= link_down;
    end
  end

  assign error_set   = {err_scoreboard, err_disabled_peer, err_step_overflow, link_down & ~link_down_q};
  assign error_clear = (strobe && write && addr == 10'h041) ? wdata : 7'd0;

  // A set wins over a clear of the same bit.
  always_ff @(posedge tclk) begin
    if (tclk_rst) begin
      error_q <= 7'd0;
    end else begin
      error_q <= (error_q & ~error_clear) | error_set;
    end
  end

  // Link error counters
  logic [31:0] link_errors [4];

  for (genvar n = 0; n < 4; n++) begin : g_count
    logic [15:0] rejected_q;
    logic [15:0] dropped_q;
    logic [16:0] rejected_sum;
    logic [16:0] dropped_sum;

    assign rejected_sum = {1'b0, rejected_q} + 17'(err_frame[n]);
    assign dropped_sum  = {1'b0, dropped_q} + 17'(err_word[n]) + 17'(err_nak[n]);

    // saturate at 0xFFFF
    always_ff @(posedge tclk) begin
      if (tclk_rst) begin
        rejected_q <= 16'd0;
        dropped_q  <= 16'd0;
      end else begin
        rejected_q <= rejected_sum[16] ? 16'hFFFF : rejected_sum[15:0];
        dropped_q  <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
      end
    end

    assign link_errors[n] = {dropped_q, rejected_q};
  end

  // Read data, held while the acknowledgment crosses back
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (addr)
      10'h040: read_value = {running, seen, base, cur_step, tx_step};
      10'h041: read_value = {25'd0, error_q};
      10'h044: read_value = {peer_deliv_ack[7:0], rx_closed[7:0], accepted[7:0], sent_seq[7:0]};
      10'h045: read_value = {peer_deliv_ack[15:8], rx_closed[15:8], accepted[15:8], sent_seq[15:8]};
      10'h046: read_value = {peer_deliv_ack[23:16], rx_closed[23:16], accepted[23:16], sent_seq[23:16]};
      10'h047: read_value = {peer_deliv_ack[31:24], rx_closed[31:24], accepted[31:24], sent_seq[31:24]};
      10'h048: read_value = link_errors[0];
      10'h049: read_value = link_errors[1];
      10'h04A: read_value = link_errors[2];
      10'h04B: read_value = link_errors[3];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge tclk) begin
    if (strobe) begin
      rdata_q <= read_value;
    end
  end

  assign rdata = rdata_q;

endmodule
