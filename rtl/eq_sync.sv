// Two-flop synchronizer for a one-bit level from another clock domain
//
// With RESETTABLE cleared the two stages have no reset: they go on sampling the input while their
// domain is held in reset, so the first value that the domain sees after its release is the input's
// own and never a reset value.
module eq_sync #(
  parameter bit RESETTABLE = 1'b1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic async_in,
  output logic sync_out
);

  logic stage_rst_n;
  logic stage1;
  logic stage2;

  assign stage_rst_n = RESETTABLE ? rst_n : 1'b1;

  always_ff @(posedge clk or negedge stage_rst_n) begin
    if (!stage_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  assign sync_out = stage2;

endmodule
