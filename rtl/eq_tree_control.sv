// Tree control: runs the five-cycle level loop for burst slots A and B, two cycles apart, and the
// registered stall. A phase counter names the stage of each slot in every cycle (A reads in phase 2 and
// is in E1 in phase 0, B two phases later). The stall is computed a cycle ahead from the read that
// the next cycle will issue, and while it is high no register behind its clock gates changes.
module eq_tree_control (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [3*8-1:0]    level_count,
  input  logic [2:0]        llr_region_free,
  input  logic [3:0]        cfg_scale,
  input  logic [4:0]        cfg_clip,
  input  logic              cfg_valid,
  output logic              stall,
  output logic              e1_enable,
  output logic              e2_enable,
  output logic              e3_enable,
  output logic              s1_enable,
  output logic              capture_enable,
  output logic              broadcast_enable,
  output logic [1:0]        bank_enable,
  output logic              history_enable,
  output logic              history_clear,
  output logic              e3_slot,
  output logic              e3_first,
  output logic              s_slot,
  output logic              s_burst_start,
  output logic [2:0]        s_position,
  output logic [2:0]        level_release,
  output logic [2:0]        llr_region_claim,
  output logic              lvlbuf_read_enable,
  output logic [8:0]        lvlbuf_read_address,
  output logic              block_valid,
  output logic              block_slot,
  output logic [1:0]        block_region,
  output logic [4:0]        block_index,
  output logic [3:0]        block_scale,
  output logic [4:0]        block_clip
);

  localparam logic [7:0] LAST_LEVEL = 8'd143;

  // phase (one-hot), reader and loop state of each slot, ring pointer, pulse flags
  logic [4:0]      phase;
  logic [1:0]      busy;
  logic [1:0][1:0] region;
  logic [1:0][7:0] read_level;
  logic [1:0][3:0] scale;
  logic [1:0][4:0] clip;
  logic [1:0]      fetch_valid;
  logic [1:0][7:0] fetch_level;
  logic [1:0]      loop_valid;
  logic [1:0][7:0] loop_level;
  logic [1:0][1:0] loop_region;
  logic [1:0][3:0] loop_scale;
  logic [1:0][4:0] loop_clip;
  logic [1:0]      ring;
  logic            read_issued;
  logic            release_pending;
  logic [1:0]      release_region;
  logic            claim_pending;
  logic [1:0]      claim_region;
  logic            block_pending;
  logic            block_slot_q;
  logic [1:0]      block_region_q;
  logic [4:0]      block_index_q;
  logic [3:0]      block_scale_q;
  logic [4:0]      block_clip_q;

  // slot of each stage in this cycle
  logic read_active;
  logic read_slot;
  logic entry_active;
  logic entry_slot;
  logic e1_active;
  logic e1_slot;
  logic s2_active;

  assign read_active = phase[2] | phase[4];
  assign read_slot = phase[4];
  assign entry_active = phase[1] | phase[3];
  assign entry_slot = phase[3];
  assign e1_active = phase[0] | phase[2];
  assign e1_slot = phase[2];
  assign e3_slot = phase[4];
  assign s_slot = phase[0] | phase[1];
  assign s2_active = phase[4] | phase[1];

  // burst entry into a free slot
  logic [7:0] ring_count;
  logic       entry;

  assign ring_count = level_count[8*ring+:8];
  assign entry = entry_active && !busy[entry_slot] && ring_count != 8'd0 && llr_region_free[ring]
                 && cfg_valid;

  // level reads
  logic read_due;
  logic last_read;

  assign read_due = read_active && busy[read_slot];
  assign last_read = read_level[read_slot] == LAST_LEVEL;
  assign lvlbuf_read_enable = read_due && !stall;
  assign lvlbuf_read_address = 9'(region[read_slot]) * 9'd160 + 9'(read_level[read_slot]);

  // stage positions
  assign history_clear = fetch_level[s_slot] == 8'd0;
  assign e3_first = loop_level[e3_slot][2:0] == 3'd0;
  assign s_burst_start = loop_level[s_slot] == 8'd0;
  assign s_position = loop_level[s_slot][2:0];

  // register enables; the stall reaches every group through its clock gate
  assign e1_enable = !stall && e1_active;
  assign e2_enable = !stall && (phase[1] | phase[3]);
  assign e3_enable = !stall && (phase[2] | phase[4]);
  assign s1_enable = !stall && (phase[3] | phase[0]);
  assign capture_enable = !stall && read_issued;
  assign broadcast_enable = !stall && (phase[4] | phase[1]);
  assign bank_enable[0] = !stall && phase[4] && loop_valid[0];
  assign bank_enable[1] = !stall && phase[1] && loop_valid[1];
  assign history_enable = !stall && s2_active;

  // next state of the control registers
  logic [4:0]      phase_next;
  logic [1:0]      busy_next;
  logic [1:0][1:0] region_next;
  logic [1:0][7:0] read_level_next;
  logic [1:0][3:0] scale_next;
  logic [1:0][4:0] clip_next;
  logic [1:0]      fetch_valid_next;
  logic [1:0][7:0] fetch_level_next;
  logic [1:0]      loop_valid_next;
  logic [1:0][7:0] loop_level_next;
  logic [1:0][1:0] loop_region_next;
  logic [1:0][3:0] loop_scale_next;
  logic [1:0][4:0] loop_clip_next;
  logic [1:0]      ring_next;

  always_comb begin
    phase_next = {phase[3:0], phase[4]};
    busy_next = busy;
    region_next = region;
    read_level_next = read_level;
    scale_next = scale;
    clip_next = clip;
    fetch_valid_next = fetch_valid;
    fetch_level_next = fetch_level;
    loop_valid_next = loop_valid;
    loop_level_next = loop_level;
    loop_region_next = loop_region;
    loop_scale_next = loop_scale;
    loop_clip_next = loop_clip;
    ring_next = ring;

    if (entry) begin
      busy_next[entry_slot] = 1'b1;
      region_next[entry_slot] = ring;
      read_level_next[entry_slot] = 8'd0;
      scale_next[entry_slot] = cfg_scale;
      clip_next[entry_slot] = cfg_clip;
      ring_next = (ring == 2'd2) ? 2'd0 : ring + 2'd1;
    end

    if (read_active) begin
      fetch_valid_next[read_slot] = busy[read_slot];
      fetch_level_next[read_slot] = read_level[read_slot];
      if (busy[read_slot]) begin
        read_level_next[read_slot] = read_level[read_slot] + 8'd1;
        if (last_read)
          busy_next[read_slot] = 1'b0;
      end
    end

    // the loop copy is taken in E1, before the slot's next burst can enter
    if (e1_active) begin
      loop_valid_next[e1_slot] = fetch_valid[e1_slot];
      loop_level_next[e1_slot] = fetch_level[e1_slot];
      loop_region_next[e1_slot] = region[e1_slot];
      loop_scale_next[e1_slot] = scale[e1_slot];
      loop_clip_next[e1_slot] = clip[e1_slot];
    end
  end

  // Stall for the next cycle: the read that the next cycle issues needs its level written. A stalled
  // cycle keeps the state, so its own read is checked again against the newer level count.
  logic            read_active_next;
  logic            read_slot_next;
  logic            busy_read_next;
  logic [1:0]      region_read_next;
  logic [7:0]      level_read_next;
  logic [7:0]      count_read_next;
  logic            stall_next;

  always_comb begin
    if (stall) begin
      read_active_next = read_active;
      read_slot_next = read_slot;
      busy_read_next = busy[read_slot];
      region_read_next = region[read_slot];
      level_read_next = read_level[read_slot];
    end
    else begin
      read_active_next = phase_next[2] | phase_next[4];
      read_slot_next = phase_next[4];
      busy_read_next = busy_next[read_slot_next];
      region_read_next = region_next[read_slot_next];
      level_read_next = read_level_next[read_slot_next];
    end
    count_read_next = level_count[8*region_read_next+:8];
    stall_next = read_active_next && busy_read_next && count_read_next <= level_read_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      stall <= 1'b0;
    else
      stall <= stall_next;
  end

  logic control_clk;

  eq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!stall),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 5'b00001;
      busy <= '0;
      region <= '0;
      read_level <= '0;
      scale <= '0;
      clip <= '0;
      fetch_valid <= '0;
      fetch_level <= '0;
      loop_valid <= '0;
      loop_level <= '0;
      loop_region <= '0;
      loop_scale <= '0;
      loop_clip <= '0;
      ring <= 2'd0;
      read_issued <= 1'b0;
      release_pending <= 1'b0;
      release_region <= 2'd0;
      claim_pending <= 1'b0;
      claim_region <= 2'd0;
      block_pending <= 1'b0;
      block_slot_q <= 1'b0;
      block_region_q <= 2'd0;
      block_index_q <= 5'd0;
      block_scale_q <= 4'd0;
      block_clip_q <= 5'd0;
    end
    else begin
      phase <= phase_next;
      busy <= busy_next;
      region <= region_next;
      read_level <= read_level_next;
      scale <= scale_next;
      clip <= clip_next;
      fetch_valid <= fetch_valid_next;
      fetch_level <= fetch_level_next;
      loop_valid <= loop_valid_next;
      loop_level <= loop_level_next;
      loop_region <= loop_region_next;
      loop_scale <= loop_scale_next;
      loop_clip <= loop_clip_next;
      ring <= ring_next;
      read_issued <= read_due;
      release_pending <= read_due && last_read;
      release_region <= region[read_slot];
      claim_pending <= entry;
      claim_region <= ring;
      block_pending <= s2_active && loop_valid[s_slot] && loop_level[s_slot][2:0] == 3'd7;
      block_slot_q <= s_slot;
      block_region_q <= loop_region[s_slot];
      block_index_q <= loop_level[s_slot][7:3];
      block_scale_q <= loop_scale[s_slot];
      block_clip_q <= loop_clip[s_slot];
    end
  end

  // Pulses are held by a stall like every other register, so they are masked while it is high.
  always_comb begin
    level_release = '0;
    llr_region_claim = '0;
    level_release[release_region] = release_pending && !stall;
    llr_region_claim[claim_region] = claim_pending && !stall;
  end

  assign block_valid = block_pending && !stall;
  assign block_slot = block_slot_q;
  assign block_region = block_region_q;
  assign block_index = block_index_q;
  assign block_scale = block_scale_q;
  assign block_clip = block_clip_q;

endmodule
