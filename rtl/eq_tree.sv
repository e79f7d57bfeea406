// Tree pipeline: level reader, LIST_SIZE expansion lanes, sorter and survivor banks under the tree
// control. Two bursts share the pipeline, each advancing one level every five cycles through E1, E2,
// E3, S1 and S2. The registered stall gates the clock of every register group here, so a stalled
// cycle leaves the whole tree as it was.
module eq_tree #(
  parameter int LIST_SIZE = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [3*8-1:0]              level_count,
  output logic [2:0]                  level_release,
  input  logic [2:0]                  llr_region_free,
  output logic [2:0]                  llr_region_claim,
  input  logic [3:0]                  cfg_scale,
  input  logic [4:0]                  cfg_clip,
  input  logic                        cfg_valid,
  output logic                        lvlbuf_read_enable,
  output logic [8:0]                  lvlbuf_read_address,
  input  logic [135:0]                lvlbuf_read_data,
  output logic                        block_valid,
  output logic                        block_slot,
  output logic [1:0]                  block_region,
  output logic [4:0]                  block_index,
  output logic [3:0]                  block_scale,
  output logic [4:0]                  block_clip,
  output logic [LIST_SIZE*58-1:0]     block_list
);

  // control
  logic       stall;
  logic       e1_enable;
  logic       e2_enable;
  logic       e3_enable;
  logic       s1_enable;
  logic       capture_enable;
  logic       broadcast_enable;
  logic [1:0] bank_enable;
  logic       history_enable;
  logic       history_clear;
  logic       e3_slot;
  logic       e3_first;
  logic       s_slot;
  logic       s_burst_start;
  logic [2:0] s_position;

  eq_tree_control u_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .level_count         (level_count),
    .llr_region_free     (llr_region_free),
    .cfg_scale           (cfg_scale),
    .cfg_clip            (cfg_clip),
    .cfg_valid           (cfg_valid),
    .stall               (stall),
    .e1_enable           (e1_enable),
    .e2_enable           (e2_enable),
    .e3_enable           (e3_enable),
    .s1_enable           (s1_enable),
    .capture_enable      (capture_enable),
    .broadcast_enable    (broadcast_enable),
    .bank_enable         (bank_enable),
    .history_enable      (history_enable),
    .history_clear       (history_clear),
    .e3_slot             (e3_slot),
    .e3_first            (e3_first),
    .s_slot              (s_slot),
    .s_burst_start       (s_burst_start),
    .s_position          (s_position),
    .level_release       (level_release),
    .llr_region_claim    (llr_region_claim),
    .lvlbuf_read_enable  (lvlbuf_read_enable),
    .lvlbuf_read_address (lvlbuf_read_address),
    .block_valid         (block_valid),
    .block_slot          (block_slot),
    .block_region        (block_region),
    .block_index         (block_index),
    .block_scale         (block_scale),
    .block_clip          (block_clip)
  );

  // level reader and broadcast
  logic signed [13:0] sample_re;
  logic signed [13:0] sample_im;
  logic [7:0][14:0]   row_times1;
  logic [7:0][14:0]   row_times3;
  logic [7:0][14:0]   row_times5;
  logic [11:0]        diagonal;
  logic [13:0]        diagonal_times3;
  logic [14:0]        diagonal_times5;
  logic signed [15:0] threshold_minus2;
  logic signed [15:0] threshold_minus4;
  logic               diagonal_zero;

  eq_level_reader u_reader (
    .clk              (clk),
    .scan_en          (scan_en),
    .capture_enable   (capture_enable),
    .lvlbuf_read_data (lvlbuf_read_data),
    .sample_re        (sample_re),
    .sample_im        (sample_im),
    .row_times1       (row_times1),
    .row_times3       (row_times3),
    .row_times5       (row_times5),
    .diagonal         (diagonal),
    .diagonal_times3  (diagonal_times3),
    .diagonal_times5  (diagonal_times5),
    .threshold_minus2 (threshold_minus2),
    .threshold_minus4 (threshold_minus4),
    .diagonal_zero    (diagonal_zero)
  );

  // lanes
  logic [LIST_SIZE-1:0][3:0][5:0]  history;
  logic [LIST_SIZE-1:0][3:0][17:0] child_branch;
  logic [LIST_SIZE-1:0][3:0][5:0]  child_point;

  for (genvar i = 0; i < LIST_SIZE; i++) begin : gen_lane
    eq_lane u_lane (
      .clk              (clk),
      .scan_en          (scan_en),
      .e1_enable        (e1_enable),
      .e2_enable        (e2_enable),
      .broadcast_enable (broadcast_enable),
      .sample_re        (sample_re),
      .sample_im        (sample_im),
      .row_times1       (row_times1),
      .row_times3       (row_times3),
      .row_times5       (row_times5),
      .diagonal         (diagonal),
      .diagonal_times3  (diagonal_times3),
      .diagonal_times5  (diagonal_times5),
      .threshold_minus2 (threshold_minus2),
      .threshold_minus4 (threshold_minus4),
      .diagonal_zero    (diagonal_zero),
      .history          (history[i]),
      .child_branch     (child_branch[i]),
      .child_point      (child_point[i])
    );
  end

  // sorter and survivors
  logic [LIST_SIZE-1:0]                parent_valid;
  logic [LIST_SIZE-1:0][17:0]          parent_metric;
  logic [LIST_SIZE-1:0]                next_valid;
  logic [LIST_SIZE-1:0][17:0]          next_metric;
  logic [LIST_SIZE-1:0][LIST_SIZE-1:0] next_parent;
  logic [LIST_SIZE-1:0][5:0]           next_point;

  eq_sorter #(
    .LIST_SIZE (LIST_SIZE)
  ) u_sorter (
    .clk           (clk),
    .scan_en       (scan_en),
    .s1_enable     (s1_enable),
    .child_branch  (child_branch),
    .child_point   (child_point),
    .parent_valid  (parent_valid),
    .parent_metric (parent_metric),
    .next_valid    (next_valid),
    .next_metric   (next_metric),
    .next_parent   (next_parent),
    .next_point    (next_point)
  );

  eq_survivors #(
    .LIST_SIZE (LIST_SIZE)
  ) u_survivors (
    .clk            (clk),
    .scan_en        (scan_en),
    .bank_enable    (bank_enable),
    .parent_enable  (e3_enable),
    .history_enable (history_enable),
    .history_clear  (history_clear),
    .e1_history     (history),
    .e3_slot        (e3_slot),
    .e3_first       (e3_first),
    .s_slot         (s_slot),
    .s_burst_start  (s_burst_start),
    .s_position     (s_position),
    .s_valid        (parent_valid),
    .s_metric       (parent_metric),
    .next_valid     (next_valid),
    .next_metric    (next_metric),
    .next_parent    (next_parent),
    .next_point     (next_point),
    .list_slot      (block_slot),
    .block_list     (block_list)
  );

`ifndef SYNTHESIS
  // Scan state: shift opens every clock gate and, with scan_in unused in the RTL, each register then
  // loads its functional input out of turn. From the first shift edge until the next reset the state
  // is one that function never reaches, in capture cycles too, so the assertions rest from that edge
  // to the reset, as they do in reset.
  logic scan_state;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= 1'b0;
    end else if (scan_en) begin
      scan_state <= 1'b1;
    end
  end

  // Every tree register holds in the cycle after a stall (the stall register itself aside).
  hold_control : assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_state)
    stall |=> $stable({u_control.phase, u_control.busy, u_control.region, u_control.read_level,
                       u_control.scale, u_control.clip, u_control.fetch_valid, u_control.fetch_level,
                       u_control.loop_valid, u_control.loop_level, u_control.loop_region,
                       u_control.loop_scale, u_control.loop_clip, u_control.ring, u_control.read_issued,
                       u_control.release_pending, u_control.release_region, u_control.claim_pending,
                       u_control.claim_region, u_control.block_pending, u_control.block_slot_q,
                       u_control.block_region_q, u_control.block_index_q, u_control.block_scale_q,
                       u_control.block_clip_q}));

  hold_reader : assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_state)
    stall |=> $stable(u_reader.row));

  for (genvar i = 0; i < LIST_SIZE; i++) begin : gen_hold_lane
    hold_broadcast : assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_state)
      stall |=> $stable({gen_lane[i].u_lane.level_sample_re, gen_lane[i].u_lane.level_sample_im,
                         gen_lane[i].u_lane.level_times1, gen_lane[i].u_lane.level_times3,
                         gen_lane[i].u_lane.level_times5, gen_lane[i].u_lane.level_diagonal,
                         gen_lane[i].u_lane.level_diagonal_times3, gen_lane[i].u_lane.level_diagonal_times5,
                         gen_lane[i].u_lane.level_threshold_minus2, gen_lane[i].u_lane.level_threshold_minus4,
                         gen_lane[i].u_lane.level_diagonal_zero}));

    hold_lane : assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_state)
      stall |=> $stable({gen_lane[i].u_lane.error_re, gen_lane[i].u_lane.error_im,
                         gen_lane[i].u_lane.magnitude, gen_lane[i].u_lane.region}));
  end

  // The paths from the lanes' E2 registers to the sorter's S1 registers have two cycles in the
  // constraints. That holds only while the S1 registers never load in the cycle after an E2 load.
  e2_to_s1_two_cycles : assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_state)
    e2_enable |=> !s1_enable);

  // The sorter gives an invalid child the largest metric, which is exact only while the invalid lanes
  // follow every valid one.
  valid_lanes_first : assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_state)
    |bank_enable |-> (parent_valid & (parent_valid + 1'b1)) == '0);

  hold_sorter : assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_state)
    stall |=> $stable({u_sorter.no_greater, u_sorter.child_largest, u_sorter.child_metric,
                       u_sorter.child_label}));

  hold_survivors : assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_state)
    stall |=> $stable({u_survivors.valid, u_survivors.metric, u_survivors.path, u_survivors.history,
                       history, parent_valid, parent_metric}));
`endif

endmodule
