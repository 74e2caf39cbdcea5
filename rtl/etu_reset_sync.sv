// Reset synchronizer

module etu_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic rst,
  output logic hold
);

  logic stage1_q;
  logic stage2_q;

  // The raw pin feeds both stages as a synchronous reset, because no scan
  // flop has an asynchronous one. Assertion therefore takes one edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_q <= 1'b1;
      stage2_q <= 1'b1;
    end else begin
      stage1_q <= 1'b0;
      stage2_q <= stage1_q;
    end
  end

  // bypass in test mode
  assign rst = test_mode ? !reset_n : stage2_q;

  // rst as a flip-flop output, for the port handshakes: rst is asserted one
  // edge after the pin falls, so an output register loaded at that edge is
  // masked until the reset ends. In test mode rst follows the pin, every
  // register takes the reset at the edge that sees it, and nothing is masked.
  assign hold = !test_mode && stage2_q;

endmodule
