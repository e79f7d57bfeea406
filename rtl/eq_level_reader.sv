// Level reader: captures each level-buffer row beside the macros, forms the multiples of the factor
// row and of the diagonal that the lanes select from, and holds them in the broadcast registers for the
// slot's E1 and E2 cycles.
module eq_level_reader (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                capture_enable,
  input  logic                broadcast_enable,
  input  logic [135:0]        lvlbuf_read_data,
  output logic signed [13:0]  sample_re,
  output logic signed [13:0]  sample_im,
  output logic [7:0][14:0]    row_times1,
  output logic [7:0][14:0]    row_times3,
  output logic [7:0][14:0]    row_times5,
  output logic [11:0]         diagonal,
  output logic [13:0]         diagonal_times3,
  output logic [14:0]         diagonal_times5,
  output logic signed [15:0]  threshold_minus2,
  output logic signed [15:0]  threshold_minus4,
  output logic                diagonal_zero
);

  // capture
  logic capture_clk;
  logic [135:0] row;

  eq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    row <= lvlbuf_read_data;
  end

  // multiples; term j of the row at [40+12j], re then im of r1 to r4
  logic [7:0][14:0] times1_next;
  logic [7:0][14:0] times3_next;
  logic [7:0][14:0] times5_next;
  logic [11:0]      diagonal_next;

  assign diagonal_next = row[39:28];

  always_comb begin
    logic [14:0] term;
    for (int j = 0; j < 8; j++) begin
      term = {{3{row[40+12*j+11]}}, row[40+12*j+:12]};
      times1_next[j] = term;
      times3_next[j] = term + {term[13:0], 1'b0};
      times5_next[j] = term + {term[12:0], 2'b00};
    end
  end

  // broadcast
  logic broadcast_clk;

  eq_clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (broadcast_enable),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    sample_re <= row[13:0];
    sample_im <= row[27:14];
    row_times1 <= times1_next;
    row_times3 <= times3_next;
    row_times5 <= times5_next;
    diagonal <= diagonal_next;
    diagonal_times3 <= 14'(diagonal_next) + {1'b0, diagonal_next, 1'b0};
    diagonal_times5 <= 15'(diagonal_next) + {1'b0, diagonal_next, 2'b00};
    threshold_minus2 <= -$signed({3'b000, diagonal_next, 1'b0});
    threshold_minus4 <= -$signed({2'b00, diagonal_next, 2'b00});
    diagonal_zero <= diagonal_next == 12'd0;
  end

endmodule
