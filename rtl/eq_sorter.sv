// Sort and prune: picks the best LIST_SIZE of the 4*LIST_SIZE children, in the order invalid last,
// metric, lane, child. S1 compares every pair of children of different lanes at once and counts, for
// each child, how many come before it (its rank). S2 decodes the registered ranks into one-hot selects
// for the new survivors. The child metrics are formed again in S2 from the same stable registers.
module eq_sorter #(
  parameter int LIST_SIZE = 6
) (
  input  logic                                    clk,
  input  logic                                    scan_en,
  input  logic                                    s1_enable,
  input  logic [LIST_SIZE-1:0][3:0][17:0]         child_branch,
  input  logic [LIST_SIZE-1:0][3:0][5:0]          child_point,
  input  logic [LIST_SIZE-1:0]                    parent_valid,
  input  logic [LIST_SIZE-1:0][17:0]              parent_metric,
  output logic [LIST_SIZE-1:0]                    next_valid,
  output logic [LIST_SIZE-1:0][17:0]              next_metric,
  output logic [LIST_SIZE-1:0][LIST_SIZE-1:0]     next_parent,
  output logic [LIST_SIZE-1:0][5:0]               next_point
);

  localparam int CANDIDATES = 4 * LIST_SIZE;
  localparam int RANK_WIDTH = $clog2(CANDIDATES);

  // child metrics and sort keys; an invalid lane gets the largest key
  logic [LIST_SIZE-1:0][3:0][17:0] metric;
  logic [LIST_SIZE-1:0][3:0][18:0] sort_key;

  always_comb begin
    logic [18:0] sum;
    for (int i = 0; i < LIST_SIZE; i++) begin
      for (int c = 0; c < 4; c++) begin
        sum = 19'(parent_metric[i]) + 19'(child_branch[i][c]);
        metric[i][c] = sum[18] ? 18'h3ffff : sum[17:0];
        sort_key[i][c] = parent_valid[i] ? {1'b0, metric[i][c]} : 19'h7ffff;
      end
    end
  end

  // S1: all-pairs comparison and rank count
  logic [LIST_SIZE-1:0][3:0][RANK_WIDTH-1:0] rank_next;

  always_comb begin
    logic [LIST_SIZE-1:0][3:0][LIST_SIZE-1:0][3:0] first;
    for (int i = 0; i < LIST_SIZE; i++)
      for (int c = 0; c < 4; c++)
        for (int j = 0; j < LIST_SIZE; j++)
          for (int k = 0; k < 4; k++)
            if (i < j)
              first[i][c][j][k] = sort_key[i][c] <= sort_key[j][k];
            else if (i == j)
              first[i][c][j][k] = c < k;
            else
              first[i][c][j][k] = 1'b0;
    for (int i = 0; i < LIST_SIZE; i++)
      for (int c = 0; c < 4; c++)
        for (int j = 0; j < i; j++)
          for (int k = 0; k < 4; k++)
            first[i][c][j][k] = !first[j][k][i][c];
    for (int i = 0; i < LIST_SIZE; i++) begin
      for (int c = 0; c < 4; c++) begin
        rank_next[i][c] = '0;
        for (int j = 0; j < LIST_SIZE; j++)
          for (int k = 0; k < 4; k++)
            rank_next[i][c] = rank_next[i][c] + RANK_WIDTH'(first[j][k][i][c]);
      end
    end
  end

  logic s1_clk;
  logic [LIST_SIZE-1:0][3:0][RANK_WIDTH-1:0] rank;

  eq_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_enable),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    rank <= rank_next;
  end

  // S2: one-hot select by rank
  always_comb begin
    next_valid = '0;
    next_metric = '0;
    next_parent = '0;
    next_point = '0;
    for (int s = 0; s < LIST_SIZE; s++) begin
      for (int i = 0; i < LIST_SIZE; i++) begin
        for (int c = 0; c < 4; c++) begin
          if (rank[i][c] == RANK_WIDTH'(s)) begin
            next_valid[s] = next_valid[s] | parent_valid[i];
            next_metric[s] = next_metric[s] | metric[i][c];
            next_parent[s][i] = 1'b1;
            next_point[s] = next_point[s] | child_point[i][c];
          end
        end
      end
    end
  end

endmodule
