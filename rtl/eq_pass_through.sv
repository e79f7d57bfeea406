// Two-stage crossing of the front-end sample bus, kept apart from the equalizer
module eq_pass_through (
  input  logic         clk,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [127:0] out_data
);

  // No reset, no stall and no clock gate, so the bus is exactly two cycles whatever the core does.
  logic         stage1_valid;
  logic [127:0] stage1_data;

  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    stage1_data <= in_data;
    out_valid <= stage1_valid;
    out_data <= stage1_data;
  end

endmodule
