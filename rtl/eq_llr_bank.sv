// One bank of LLR unit entry registers: the labels of every entry and the scaled metric distance of entries 1 and up.
// The column of the selected position reads as zero while the bank is not selected.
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

  input  logic [LEVELS_PER_BLOCK-1:0]          position_select,
  output logic [LIST_SIZE*LABEL_WIDTH-1:0]     column,
  output logic [(LIST_SIZE-1)*5-1:0]           distance
);

  logic [LIST_SIZE-1:0] label_clock;
  logic [LIST_SIZE-2:0] distance_clock;

  for (genvar j = 0; j < LIST_SIZE; j++) begin : g_label
    logic [LEVELS_PER_BLOCK*LABEL_WIDTH-1:0] labels;
    logic [LABEL_WIDTH-1:0]                  selected;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (label_write[j]),
      .test_enable (scan_en),
      .gated_clk   (label_clock[j])
    );

    always_ff @(posedge label_clock[j]) begin
      labels <= label_data;
    end

    always_comb begin
      selected = '0;
      for (int p = 0; p < LEVELS_PER_BLOCK; p++) begin
        selected = selected | ({LABEL_WIDTH{position_select[p]}} & labels[p*LABEL_WIDTH +: LABEL_WIDTH]);
      end
    end

    assign column[j*LABEL_WIDTH +: LABEL_WIDTH] = selected;
  end

  for (genvar j = 0; j < LIST_SIZE - 1; j++) begin : g_distance
    logic [4:0] distance_q;

    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (distance_write[j]),
      .test_enable (scan_en),
      .gated_clk   (distance_clock[j])
    );

    always_ff @(posedge distance_clock[j]) begin
      distance_q <= distance_data;
    end

    assign distance[j*5 +: 5] = distance_q;
  end

endmodule
