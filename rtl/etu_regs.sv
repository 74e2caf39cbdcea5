// APB register slave

module etu_regs #(
  parameter int WINDOW_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic [3:0]  peer_enable,

  output logic        cdc_start,
  output logic [9:0]  cdc_addr,
  output logic        cdc_write,
  output logic [6:0]  cdc_wdata,
  input  logic        cdc_done,
  input  logic [31:0] cdc_rdata,
  input  logic        cdc_idle,
  input  logic        cdc_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4554_0001;

  // Word addresses
  localparam logic [9:0] ADDR_ID      = 10'h000;
  localparam logic [9:0] ADDR_CONFIG  = 10'h001;
  localparam logic [9:0] ADDR_SCRATCH = 10'h002;
  localparam logic [9:0] ADDR_PARAMS  = 10'h003;
  localparam logic [9:0] ADDR_STATUS  = 10'h040;
  localparam logic [9:0] ADDR_ERROR   = 10'h041;

  logic [9:0]  word;
  logic        access;
  logic        tclk_register;
  logic        tclk_writable;
  logic        local_register;
  logic [31:0] local_rdata;
  logic        local_error;

  logic [3:0]  config_q;
  logic [31:0] scratch_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        pending_q;
  logic        sent_q;
  logic        failed_q;
  logic [2:0]  wait_q;
  logic        refused;
  logic        aborted_q;
  logic        reset_access_q;
  logic        spanned;

  assign word   = paddr[11:2];
  assign access = psel && penable && !pready_q && !pending_q;

  // Note an access phase that runs through presetn, so that it completes
  // with an error once the reset ends. rst holds one edge past the first
  // edge that sees the pin high, so an access phase under way at only the
  // last edge of rst follows a setup phase sampled at that first edge and is
  // a normal access. One under way at two edges of rst or more is marked.
  always_ff @(posedge clk) begin
    reset_access_q <= rst && psel && penable;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aborted_q <= psel && penable && (aborted_q || reset_access_q);
    end else if (pready_q) begin
      aborted_q <= 1'b0;
    end
  end

  assign spanned = access && aborted_q;

  // Decode
  always_comb begin
    tclk_register = 1'b0;
    tclk_writable = 1'b0;
    if (word == ADDR_STATUS) begin
      tclk_register = 1'b1;
    end
    if (word == ADDR_ERROR) begin
      tclk_register = 1'b1;
      tclk_writable = 1'b1;
    end
    if (word[9:2] == 8'h11 || word[9:2] == 8'h12) begin
      tclk_register = 1'b1;
    end
  end

  always_comb begin
    local_register = 1'b1;
    local_rdata    = 32'd0;
    case (word)
      ADDR_ID:      local_rdata = ID_VALUE;
      ADDR_CONFIG:  local_rdata = {28'd0, config_q};
      ADDR_SCRATCH: local_rdata = scratch_q;
      ADDR_PARAMS:  local_rdata = 32'(WINDOW_DEPTH);
      default:      local_register = 1'b0;
    endcase
  end

  // Unmapped addresses and writes to read-only registers fail at once.
  assign local_error = (!local_register && !tclk_register)
                    || (pwrite && (word == ADDR_ID || word == ADDR_PARAMS))
                    || (pwrite && tclk_register && !tclk_writable);

  // Configuration registers
  always_ff @(posedge clk) begin
    if (rst) begin
      config_q  <= 4'hF;
      scratch_q <= 32'd0;
    end else if (access && pwrite && !local_error && !spanned) begin
      if (word == ADDR_CONFIG) begin
        config_q <= pwdata[3:0];
      end
      if (word == ADDR_SCRATCH) begin
        scratch_q <= pwdata;
      end
    end
  end

  assign peer_enable = config_q;

  // Crossing request
  assign cdc_start = pending_q && !sent_q && !failed_q && !cdc_reset && cdc_idle;

  // An access that finds the crossing in reset waits four cycles before it
  // is refused, because the end of a tclk reset reaches pclk only through a
  // synchronizer, and an access right after the reset must not fail.
  assign refused = cdc_reset && (sent_q || wait_q == 3'd4);

  always_ff @(posedge clk) begin
    if (access && tclk_register && !local_error && !spanned) begin
      cdc_addr  <= word;
      cdc_write <= pwrite;
      cdc_wdata <= pwdata[6:0];
    end
  end

  // Access state
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      sent_q    <= 1'b0;
      failed_q  <= 1'b0;
      wait_q    <= 3'd0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= 32'd0;
    end else begin
      pready_q <= 1'b0;
      if (spanned) begin
        pready_q  <= 1'b1;
        pslverr_q <= 1'b1;
        prdata_q  <= 32'd0;
      end else if (access) begin
        if (tclk_register && !local_error) begin
          pending_q <= 1'b1;
          sent_q    <= 1'b0;
          failed_q  <= 1'b0;
          wait_q    <= 3'd0;
        end else begin
          pready_q  <= 1'b1;
          pslverr_q <= local_error;
          prdata_q  <= (local_error || pwrite) ? 32'd0 : local_rdata;
        end
      end

      // An access that meets a reset of either domain completes with an
      // error, but only once the crossing is idle, so that no stale
      // acknowledgment can complete the next access.
      if (pending_q) begin
        if (cdc_start) begin
          sent_q <= 1'b1;
        end
        if (cdc_reset && !refused) begin
          wait_q <= wait_q + 3'd1;
        end
        if (refused) begin
          failed_q <= 1'b1;
        end
        if (sent_q && cdc_done && !cdc_reset && !failed_q) begin
          pending_q <= 1'b0;
          pready_q  <= 1'b1;
          pslverr_q <= 1'b0;
          prdata_q  <= cdc_write ? 32'd0 : cdc_rdata;
        end else if ((failed_q || refused) && cdc_idle) begin
          pending_q <= 1'b0;
          pready_q  <= 1'b1;
          pslverr_q <= 1'b1;
          prdata_q  <= 32'd0;
        end
      end
    end
  end

  assign pready  = pready_q;
  assign pslverr = pslverr_q;
  assign prdata  = prdata_q;

  // Single access in flight
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pending_q && pready_q));
    end
  end

endmodule
