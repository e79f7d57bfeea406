// Expansion lane: expands one survivor into its four nearest children, with branch metrics.
// E1 cancels the path's last four symbols from the sample by adding selected multiples of the factor
// row. E2 ranks the six levels of each axis by distance and forms the clipped error magnitudes in rank
// order. E3 squares them, forms the candidate branch metrics and finds each candidate's place in key
// order. The first four are picked from the E3 registers during the sorter's cycles.
module eq_lane (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   e1_enable,
  input  logic                   e2_enable,
  input  logic                   e3_enable,
  input  logic signed [13:0]     sample_re,
  input  logic signed [13:0]     sample_im,
  input  logic [7:0][14:0]       row_times1,
  input  logic [7:0][14:0]       row_times3,
  input  logic [7:0][14:0]       row_times5,
  input  logic [11:0]            diagonal,
  input  logic [13:0]            diagonal_times3,
  input  logic [14:0]            diagonal_times5,
  input  logic signed [15:0]     threshold_minus2,
  input  logic signed [15:0]     threshold_minus4,
  input  logic                   diagonal_zero,
  input  logic [3:0][5:0]        history,
  output logic [3:0][17:0]       child_branch,
  output logic [3:0][5:0]        child_point
);

  // candidate points as (re rank, im rank): row (m,0), column (0,n), then (1,1)
  localparam int CANDIDATES = 10;
  localparam int RANK_RE [CANDIDATES] = '{0, 1, 2, 3, 4, 0, 0, 0, 0, 1};
  localparam int RANK_IM [CANDIDATES] = '{0, 0, 0, 0, 0, 1, 2, 3, 4, 1};

  // Least place of each candidate: the fewest valid points that dominate it, over every pair of regions.
  // (0,0) dominates all others, so it is only ever child 0.
  localparam int LEAST_PLACE [CANDIDATES] = '{0, 0, 1, 2, 3, 0, 1, 2, 3, 2};
  localparam int MOST_PLACE [CANDIDATES] = '{0, 3, 3, 3, 3, 3, 3, 3, 3, 3};

  // level index of each distance rank, by the region of the error among the thresholds k*d
  function automatic logic [2:0] level_of_rank(input logic [3:0] region, input int rank);
    logic [17:0] order;
    case (region)
      4'd0: order = {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
      4'd1: order = {3'd5, 3'd4, 3'd3, 3'd2, 3'd0, 3'd1};
      4'd2: order = {3'd5, 3'd4, 3'd3, 3'd0, 3'd2, 3'd1};
      4'd3: order = {3'd5, 3'd4, 3'd0, 3'd3, 3'd1, 3'd2};
      4'd4: order = {3'd5, 3'd0, 3'd4, 3'd1, 3'd3, 3'd2};
      4'd5: order = {3'd0, 3'd5, 3'd1, 3'd4, 3'd2, 3'd3};
      4'd6: order = {3'd0, 3'd1, 3'd5, 3'd2, 3'd4, 3'd3};
      4'd7: order = {3'd0, 3'd1, 3'd2, 3'd5, 3'd3, 3'd4};
      4'd8: order = {3'd0, 3'd1, 3'd2, 3'd3, 3'd5, 3'd4};
      default: order = {3'd0, 3'd1, 3'd2, 3'd3, 3'd4, 3'd5};
    endcase
    return order[3*rank+:3];
  endfunction

  // One cancellation term, inverted when negative, with its sign bit flipped. The caller adds the
  // carry-in, and the sample operand carries the -2^14 that each flipped sign bit leaves over.
  function automatic logic [17:0] cancel_term(input logic [1:0] select, input logic invert,
                                              input logic [14:0] times1, input logic [14:0] times3,
                                              input logic [14:0] times5);
    logic [14:0] multiple;
    case (select)
      2'd1: multiple = times1;
      2'd2: multiple = times3;
      2'd3: multiple = times5;
      default: multiple = 15'd0;
    endcase
    multiple = multiple ^ {15{invert}};
    return {3'b000, ~multiple[14], multiple[13:0]};
  endfunction

  // |error| >> 3 of a negative error is (~error >> 3) + 1 exactly when the three low bits are zero
  function automatic logic [9:0] clipped_magnitude(input logic signed [18:0] error);
    logic [15:0] eighth;
    if (error[18])
      eighth = ~error[18:3] + 16'(error[2:0] == 3'b000);
    else
      eighth = error[18:3];
    return (eighth[15:10] != 6'd0) ? 10'd1023 : eighth[9:0];
  endfunction

  // E1: cancellation
  logic [17:0] cancel_re [8];
  logic [17:0] cancel_im [8];
  logic [7:0]  invert_re;
  logic [7:0]  invert_im;
  logic [17:0] error_re_full;
  logic [17:0] error_im_full;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      // symbol code {negative, magnitude select}, re in [5:3], im in [2:0]
      invert_re[2*j] = ~history[j][5];
      cancel_re[2*j] = cancel_term(history[j][4:3], invert_re[2*j],
                                   row_times1[2*j], row_times3[2*j], row_times5[2*j]);
      invert_re[2*j+1] = history[j][2];
      cancel_re[2*j+1] = cancel_term(history[j][1:0], invert_re[2*j+1],
                                     row_times1[2*j+1], row_times3[2*j+1], row_times5[2*j+1]);
      invert_im[2*j] = ~history[j][2];
      cancel_im[2*j] = cancel_term(history[j][1:0], invert_im[2*j],
                                   row_times1[2*j], row_times3[2*j], row_times5[2*j]);
      invert_im[2*j+1] = ~history[j][5];
      cancel_im[2*j+1] = cancel_term(history[j][4:3], invert_im[2*j+1],
                                     row_times1[2*j+1], row_times3[2*j+1], row_times5[2*j+1]);
    end
  end

  // Carry-save tree of the nine terms, with the eight inverted terms' carry-ins in the free low bits
  function automatic logic [35:0] compress(input logic [17:0] a, input logic [17:0] b, input logic [17:0] c,
                                           input logic carry_in);
    logic [16:0] majority;
    majority = (a[16:0] & b[16:0]) | (a[16:0] & c[16:0]) | (b[16:0] & c[16:0]);
    return {a ^ b ^ c, majority[16:0], carry_in};
  endfunction

  function automatic logic [17:0] cancel_sum(input logic [17:0] sample, input logic [17:0] term [8],
                                             input logic [7:0] carry_in);
    logic [35:0] level1a;
    logic [35:0] level1b;
    logic [35:0] level1c;
    logic [35:0] level2a;
    logic [35:0] level2b;
    logic [35:0] level3;
    logic [35:0] level4;
    level1a = compress(sample, term[0], term[1], carry_in[0]);
    level1b = compress(term[2], term[3], term[4], carry_in[1]);
    level1c = compress(term[5], term[6], term[7], carry_in[2]);
    level2a = compress(level1a[35:18], level1a[17:0], level1b[35:18], carry_in[3]);
    level2b = compress(level1b[17:0], level1c[35:18], level1c[17:0], carry_in[4]);
    level3 = compress(level2a[35:18], level2a[17:0], level2b[35:18], carry_in[5]);
    level4 = compress(level3[35:18], level3[17:0], level2b[17:0], carry_in[6]);
    return level4[35:18] + level4[17:0] + 18'(carry_in[7]);
  endfunction

  // the eight terms' -2^14 add up to 2^17 modulo 2^18
  assign error_re_full = cancel_sum({~sample_re[13], {3{sample_re[13]}}, sample_re}, cancel_re, invert_re);
  assign error_im_full = cancel_sum({~sample_im[13], {3{sample_im[13]}}, sample_im}, cancel_im, invert_im);

  logic e1_clk;
  logic signed [17:0] error_re;
  logic signed [17:0] error_im;

  eq_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (e1_enable),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    error_re <= error_re_full;
    error_im <= error_im_full;
  end

  // E2: level errors, ranks and magnitudes by rank
  logic [1:0][4:0][9:0] magnitude_next;
  logic [1:0][3:0]      region_next;

  always_comb begin
    logic signed [17:0] error;
    logic signed [18:0] level_error [6];
    logic [9:0]         level_magnitude [6];
    logic [8:0]         above;
    logic [2:0]         level;
    for (int axis = 0; axis < 2; axis++) begin
      error = (axis == 0) ? error_re : error_im;
      level_error[0] = 19'(error) + 19'(diagonal_times5);
      level_error[1] = 19'(error) + 19'(diagonal_times3);
      level_error[2] = 19'(error) + 19'(diagonal);
      level_error[3] = 19'(error) - 19'(diagonal);
      level_error[4] = 19'(error) - 19'(diagonal_times3);
      level_error[5] = 19'(error) - 19'(diagonal_times5);
      for (int a = 0; a < 6; a++)
        level_magnitude[a] = clipped_magnitude(level_error[a]);

      // above[k+4] is error > k*d, all clear for d = 0, where every level ties and the lower wins. The odd
      // thresholds are levels, so their flags are the signs of the level errors.
      above[0] = error > 18'(threshold_minus4);
      above[1] = !level_error[1][18] && level_error[1] != 19'd0;
      above[2] = error > 18'(threshold_minus2);
      above[3] = !level_error[2][18] && level_error[2] != 19'd0;
      above[4] = !error[17] && error != 18'd0;
      above[5] = !level_error[3][18] && level_error[3] != 19'd0;
      above[6] = error > $signed({5'b00000, diagonal, 1'b0});
      above[7] = !level_error[4][18] && level_error[4] != 19'd0;
      above[8] = error > $signed({4'b0000, diagonal, 2'b00});
      if (diagonal_zero)
        above = 9'd0;
      region_next[axis] = 4'd0;
      for (int k = 0; k < 9; k++)
        region_next[axis] = region_next[axis] + 4'(above[k]);

      for (int m = 0; m < 5; m++) begin
        level = level_of_rank(region_next[axis], m);
        magnitude_next[axis][m] = level_magnitude[level];
      end
    end
  end

  logic e2_clk;
  logic [1:0][4:0][9:0] magnitude;
  logic [1:0][3:0]      region;

  eq_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e2_enable),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge e2_clk) begin
    magnitude <= magnitude_next;
    region <= region_next;
  end

  // Quarter of a square from its 55 partial products: row i is x[i] * (2^(2i) + the higher bits at
  // 2i+2). A square is 0 or 1 modulo 4, so the quarters of two squares add up to the quarter of their
  // sum, and the two low bits are never formed.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [17:0] square_quarter(input logic [9:0] x);
    logic [17:0] row [10];
    logic [19:0] full;
    for (int i = 0; i < 10; i++) begin
      full = x[i] ? ((20'(x >> (i + 1)) << (2 * i + 2)) | (20'd1 << (2 * i))) : 20'd0;
      row[i] = full[19:2];
    end
    return row[0] + row[1] + row[2] + row[3] + row[4] + row[5] + row[6] + row[7] + row[8] + row[9];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // E3: squares, candidate branch metrics and their order
  logic [1:0][4:0][17:0]       square;
  logic [CANDIDATES-1:0][17:0] branch_next;

  always_comb begin
    logic [18:0] sum;
    for (int axis = 0; axis < 2; axis++)
      for (int m = 0; m < 5; m++)
        square[axis][m] = square_quarter(magnitude[axis][m]);
    for (int c = 0; c < CANDIDATES; c++) begin
      sum = 19'(square[0][RANK_RE[c]]) + 19'(square[1][RANK_IM[c]]);
      branch_next[c] = sum[18] ? 18'h3ffff : sum[17:0];
    end
  end

  // Order by key (branch, m+n, n). A point that is no further on either axis always comes first, so
  // only the pairs that neither dominates need a comparator.
  logic [CANDIDATES-1:0][CANDIDATES-1:0] precedes_next;

  always_comb begin
    for (int x = 0; x < CANDIDATES; x++) begin
      for (int y = 0; y < CANDIDATES; y++) begin
        if (x == y)
          precedes_next[x][y] = 1'b0;
        else if (RANK_RE[x] <= RANK_RE[y] && RANK_IM[x] <= RANK_IM[y])
          precedes_next[x][y] = 1'b1;
        else if (RANK_RE[y] <= RANK_RE[x] && RANK_IM[y] <= RANK_IM[x])
          precedes_next[x][y] = 1'b0;
        else if (x < y) begin
          if (RANK_RE[x] + RANK_IM[x] < RANK_RE[y] + RANK_IM[y]
              || (RANK_RE[x] + RANK_IM[x] == RANK_RE[y] + RANK_IM[y] && RANK_IM[x] < RANK_IM[y]))
            precedes_next[x][y] = branch_next[x] <= branch_next[y];
          else
            precedes_next[x][y] = branch_next[x] < branch_next[y];
        end
        else
          precedes_next[x][y] = 1'b0;
      end
    end
    for (int x = 0; x < CANDIDATES; x++)
      for (int y = 0; y < x; y++)
        if (!(RANK_RE[x] <= RANK_RE[y] && RANK_IM[x] <= RANK_IM[y])
            && !(RANK_RE[y] <= RANK_RE[x] && RANK_IM[y] <= RANK_IM[x]))
          precedes_next[x][y] = !precedes_next[y][x];
  end

  // place of each candidate among the valid ones
  logic [CANDIDATES-1:0]      valid_next;
  logic [CANDIDATES-1:0][3:0] place_next;

  always_comb begin
    logic [2:0] level_re;
    logic [2:0] level_im;
    for (int c = 0; c < CANDIDATES; c++) begin
      level_re = level_of_rank(region[0], RANK_RE[c]);
      level_im = level_of_rank(region[1], RANK_IM[c]);
      // the cross constellation has no corner points
      valid_next[c] = !((level_re == 3'd0 || level_re == 3'd5) && (level_im == 3'd0 || level_im == 3'd5));
    end
    for (int y = 0; y < CANDIDATES; y++) begin
      place_next[y] = 4'd0;
      for (int x = 0; x < CANDIDATES; x++)
        place_next[y] = place_next[y] + 4'(valid_next[x] && precedes_next[x][y]);
    end
  end

  logic e3_clk;
  logic [CANDIDATES-1:0][17:0] branch;
  logic [CANDIDATES-1:0][3:0]  place;
  logic [CANDIDATES-1:0]       point_valid;
  logic [1:0][3:0]             candidate_region;

  eq_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (e3_enable),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge e3_clk) begin
    branch <= branch_next;
    place <= place_next;
    point_valid <= valid_next;
    candidate_region <= region;
  end

  // The E3 registers hold through the slot's S1 and S2, so the first four in key order are picked
  // here, in the sorter's cycles.
  logic [CANDIDATES-1:0][5:0] point;

  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      point[c][5:3] = level_of_rank(candidate_region[0], RANK_RE[c]);
      point[c][2:0] = level_of_rank(candidate_region[1], RANK_IM[c]);
    end
  end

  always_comb begin
    child_branch = '0;
    child_point = '0;
    for (int y = 0; y < CANDIDATES; y++) begin
      for (int c = 0; c < 4; c++) begin
        if (c >= LEAST_PLACE[y] && c <= MOST_PLACE[y] && point_valid[y] && place[y] == 4'(c)) begin
          child_branch[c] = child_branch[c] | branch[y];
          child_point[c] = child_point[c] | point[y];
        end
      end
    end
  end

endmodule
