// Survivor registers, one bank per burst slot. Each survivor holds its metric, its labels for the
// block's eight positions and its last four symbols in the lanes' select code. Every slot's E1 comes
// one cycle after its own S2, so one shared copy of the new histories, cleared when that E1 starts a
// burst, feeds the lanes straight from flip-flops. The parent metrics for S1 and S2 are copied from the
// slot's bank in its E3 cycle.
module eq_survivors #(
  parameter int LIST_SIZE = 6
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic [1:0]                          bank_enable,
  input  logic                                parent_enable,
  input  logic                                history_enable,
  input  logic                                history_clear,
  output logic [LIST_SIZE-1:0][3:0][5:0]      e1_history,
  input  logic                                e3_slot,
  input  logic                                e3_first,
  input  logic                                s_slot,
  input  logic                                s_burst_start,
  input  logic [2:0]                          s_position,
  output logic [LIST_SIZE-1:0]                s_valid,
  output logic [LIST_SIZE-1:0][17:0]          s_metric,
  input  logic [LIST_SIZE-1:0]                next_valid,
  input  logic [LIST_SIZE-1:0][17:0]          next_metric,
  input  logic [LIST_SIZE-1:0][LIST_SIZE-1:0] next_parent,
  input  logic [LIST_SIZE-1:0][5:0]           next_point,
  input  logic                                list_slot,
  output logic [LIST_SIZE*58-1:0]             block_list
);

  import eq_pkg::*;

  // lane code of one axis: {negative, select 1/3/5}
  function automatic logic [2:0] axis_code(input logic [2:0] index);
    logic [2:0] code;
    case (index)
      3'd0: code = 3'b111;
      3'd1: code = 3'b110;
      3'd2: code = 3'b101;
      3'd3: code = 3'b001;
      3'd4: code = 3'b010;
      default: code = 3'b011;
    endcase
    return code;
  endfunction

  logic [1:0][LIST_SIZE-1:0]            valid;
  logic [1:0][LIST_SIZE-1:0][17:0]      metric;
  logic [1:0][LIST_SIZE-1:0][7:0][4:0]  path;
  logic [1:0][LIST_SIZE-1:0][3:0][5:0]  history;

  // parents for S1 and S2; at a block's first level only lane 0 expands, from metric 0
  logic [LIST_SIZE-1:0]       parent_valid_next;
  logic [LIST_SIZE-1:0][17:0] parent_metric_next;

  always_comb begin
    for (int i = 0; i < LIST_SIZE; i++) begin
      parent_valid_next[i] = e3_first ? (i == 0) : valid[e3_slot][i];
      parent_metric_next[i] = e3_first ? 18'd0 : metric[e3_slot][i];
    end
  end

  logic parent_clk;

  eq_clock_gate u_parent_gate (
    .clk         (clk),
    .enable      (parent_enable),
    .test_enable (scan_en),
    .gated_clk   (parent_clk)
  );

  always_ff @(posedge parent_clk) begin
    s_valid <= parent_valid_next;
    s_metric <= parent_metric_next;
  end

  // paths and histories of the slot in S2; a burst starts with no symbols
  logic [LIST_SIZE-1:0][7:0][4:0] s_path;
  logic [LIST_SIZE-1:0][3:0][5:0] s_history;

  always_comb begin
    for (int i = 0; i < LIST_SIZE; i++) begin
      s_path[i] = path[s_slot][i];
      s_history[i] = s_burst_start ? '0 : history[s_slot][i];
    end
  end

  // S2: each new survivor takes its parent's path and history and adds the child's symbol
  logic [LIST_SIZE-1:0][7:0][4:0] path_next;
  logic [LIST_SIZE-1:0][3:0][5:0] history_next;

  always_comb begin
    logic [7:0][4:0] parent_path;
    logic [3:0][5:0] parent_history;
    for (int s = 0; s < LIST_SIZE; s++) begin
      parent_path = '0;
      parent_history = '0;
      for (int i = 0; i < LIST_SIZE; i++) begin
        if (next_parent[s][i]) begin
          parent_path = parent_path | s_path[i];
          parent_history = parent_history | s_history[i];
        end
      end
      path_next[s] = parent_path;
      path_next[s][s_position] = label_of(next_point[s][5:3], next_point[s][2:0]);
      history_next[s] = {parent_history[2:0], axis_code(next_point[s][5:3]), axis_code(next_point[s][2:0])};
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic bank_clk;

    eq_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    logic [LIST_SIZE-1:0]           bank_valid;
    logic [LIST_SIZE-1:0][17:0]     bank_metric;
    logic [LIST_SIZE-1:0][7:0][4:0] bank_path;
    logic [LIST_SIZE-1:0][3:0][5:0] bank_history;

    always_ff @(posedge bank_clk) begin
      bank_valid <= next_valid;
      bank_metric <= next_metric;
      bank_path <= path_next;
      bank_history <= history_next;
    end

    assign valid[b] = bank_valid;
    assign metric[b] = bank_metric;
    assign path[b] = bank_path;
    assign history[b] = bank_history;
  end

  // histories for the next E1; at a block's first level lane 0 expands the previous best path
  logic history_clk;

  eq_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_enable),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (history_clear)
      e1_history <= '0;
    else
      e1_history <= history_next;
  end

  // block list, entry i = {labels of positions 7 to 0, metric}
  always_comb begin
    for (int i = 0; i < LIST_SIZE; i++)
      block_list[58*i+:58] = {path[list_slot][i], metric[list_slot][i]};
  end

endmodule
