// One bank of LLR unit entry registers: the labels of every entry and the scaled metric distance of entries 1 and up.
module eq_llr_bank
  import eq_pkg::*;
#(
  parameter int LIST_SIZE = 6
) (
  input  logic                                 clk,
  input  logic                                 scan_en,

  input  logic [LIST_SIZE-1:0]                 label_write,
  input  logic [LEVELS_PER_BLOCK*LABEL_WIDTH-1:0] label_data,
  input  logic [LIST_SIZE-2:0]                 distance_write,
  input  logic [4:0]                           distance_data,

  input  logic [2:0]                           position,
  output logic [LIST_SIZE*LABEL_WIDTH-1:0]     column,
  output logic [(LIST_SIZE-1)*5-1:0]           distance
);

  logic [LIST_SIZE-1:0][LEVELS_PER_BLOCK*LABEL_WIDTH-1:0] labels;
  logic [LIST_SIZE-1:0]                                   label_clock;
  logic [LIST_SIZE-2:0][4:0]                              distances;
  logic [LIST_SIZE-2:0]                                   distance_clock;

  for (genvar j = 0; j < LIST_SIZE; j++) begin : g_label
    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (label_write[j]),
      .test_enable (scan_en),
      .gated_clk   (label_clock[j])
    );

    always_ff @(posedge label_clock[j]) begin
      labels[j] <= label_data;
    end

    assign column[j*LABEL_WIDTH +: LABEL_WIDTH] = labels[j][position*LABEL_WIDTH +: LABEL_WIDTH];
  end

  for (genvar j = 0; j < LIST_SIZE - 1; j++) begin : g_distance
    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (distance_write[j]),
      .test_enable (scan_en),
      .gated_clk   (distance_clock[j])
    );

    always_ff @(posedge distance_clock[j]) begin
      distances[j] <= distance_data;
    end

    assign distance[j*5 +: 5] = distances[j];
  end

endmodule
