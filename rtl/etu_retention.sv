// Retention buffer

module etu_retention (
  input  logic         clk,
  input  logic         rst,

  input  logic         wr_valid,
  input  logic [1:0]   wr_peer,
  input  logic [7:0]   wr_seq,
  input  logic [255:0] wr_data,
  input  logic [7:0]   wr_step,
  input  logic [7:0]   wr_target,

  input  logic [3:0]   rd_req,
  input  logic [31:0]  rd_seq,
  output logic [3:0]   rd_grant,
  output logic [3:0]   rd_valid,
  output logic [255:0] rd_data,
  output logic [7:0]   rd_step,
  output logic [7:0]   rd_target
);

  logic [7:0] write_row;
  logic       write_bank;

  assign write_row  = {wr_peer, wr_seq[6:1]};
  assign write_bank = wr_seq[0];

  // Requests in the bank that the write leaves free
  logic [3:0] eligible;

  for (genvar n = 0; n < 4; n++) begin : g_request
    assign eligible[n] = rd_req[n] && !(wr_valid && rd_seq[8*n] == write_bank);
  end

  // Round-robin scheduler, starting after the last grant
  logic [1:0] last_q;
  logic [3:0] grant;

  always_comb begin
    logic [1:0] candidate;
    logic       found;
    grant = 4'd0;
    found = 1'b0;
    for (int k = 1; k <= 4; k++) begin
      candidate = last_q + 2'(k);
      if (!found && eligible[candidate]) begin
        grant[candidate] = 1'b1;
        found            = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= 2'd3;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (grant[n]) begin
          last_q <= 2'(n);
        end
      end
    end
  end

  assign rd_grant = grant;

  // Granted row
  logic       read_any;
  logic       read_bank;
  logic [7:0] read_row;

  always_comb begin
    read_bank = 1'b0;
    read_row  = 8'd0;
    for (int n = 0; n < 4; n++) begin
      read_bank = read_bank | (grant[n] & rd_seq[8*n]);
      read_row  = read_row | ({8{grant[n]}} & {2'(n), rd_seq[8*n+1 +: 6]});
    end
  end

  assign read_any = |grant;

  // Macro input register: the write and the granted read reach the macros one cycle later, together,
  // so that no path runs from the scheduler into a macro pin in the same cycle.
  logic         write_q;
  logic         write_bank_q;
  logic [7:0]   write_row_q;
  logic [255:0] write_data_q;
  logic [15:0]  write_header_q;
  logic         read_q;
  logic         read_bank_m;
  logic [7:0]   read_row_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      write_q <= wr_valid;
      read_q  <= read_any;
    end
  end

  always_ff @(posedge clk) begin
    write_bank_q   <= write_bank;
    write_row_q    <= write_row;
    read_bank_m    <= read_bank;
    read_row_q     <= read_row;
  end

  // Load the write data only with a write, so that the register holds still otherwise.
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      write_data_q   <= wr_data;
      write_header_q <= {wr_target, wr_step};
    end
  end

  // Banks
  logic [255:0] bank_data   [2];
  logic [33:0]  bank_header [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       write_here;
    logic       read_here;
    logic       ce;
    logic [7:0] addr;

    assign write_here = write_q && write_bank_q == 1'(b);
    assign read_here  = read_q && read_bank_m == 1'(b);
    assign ce         = write_here || read_here;
    assign addr       = write_here ? write_row_q : read_row_q;

    etu_sram_256x128 u_data_lo (
      .clk   (clk),
      .ce    (ce),
      .we    (write_here),
      .addr  (addr),
      .wdata (write_data_q[127:0]),
      .rdata (bank_data[b][127:0])
    );

    etu_sram_256x128 u_data_hi (
      .clk   (clk),
      .ce    (ce),
      .we    (write_here),
      .addr  (addr),
      .wdata (write_data_q[255:128]),
      .rdata (bank_data[b][255:128])
    );

    etu_sram_256x34 u_header (
      .clk   (clk),
      .ce    (ce),
      .we    (write_here),
      .addr  (addr),
      .wdata ({18'd0, write_header_q}),
      .rdata (bank_header[b])
    );
  end

  // Read register, three cycles after the grant: input register, macro, output register
  logic [3:0]   grant_q;
  logic [3:0]   grant_qq;
  logic         read_bank_qq;
  logic [3:0]   valid_q;
  logic [255:0] data_q;
  logic [15:0]  header_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q  <= 4'd0;
      grant_qq <= 4'd0;
      valid_q  <= 4'd0;
    end else begin
      grant_q  <= grant;
      grant_qq <= grant_q;
      valid_q  <= grant_qq;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_qq <= read_bank_m;
  end

  // Load only after a read, because the macro outputs are undefined otherwise.
  always_ff @(posedge clk) begin
    if (grant_qq != 4'd0) begin
      data_q   <= bank_data[read_bank_qq];
      header_q <= bank_header[read_bank_qq][15:0];
    end
  end

  assign rd_valid  = valid_q;
  assign rd_data   = data_q;
  assign rd_step   = header_q[7:0];
  assign rd_target = header_q[15:8];

  // One write and one read, in different banks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((grant & (grant - 4'd1)) == 4'd0);
      assert (!(read_any && wr_valid && read_bank == write_bank));
      assert (!(read_q && write_q && read_bank_m == write_bank_q));
    end
  end

endmodule
