// Level stream input, burst framing and level buffer writes
//
// Words enter a skid pair (head and skid registers), so lvl_ready comes from a register. In idle the
// framer discards head words until a first flag, then stores 144 levels into the next ring region.
// A burst cut short by an early first or last flag is padded to 144 levels, and one whose 144th level
// lacks the last flag is closed there. The header is pushed with the 144th level, when its flags are final.
module eq_level_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         lvl_valid,
  output logic         lvl_ready,
  input  logic [143:0] lvl_data,

  output logic         write_enable,
  output logic [8:0]   write_address,
  output logic [135:0] write_data,

  output logic [23:0]  level_count,
  input  logic [2:0]   level_release,

  output logic         header_push,
  output logic [7:0]   header_data,

  output logic         seen_short,
  output logic         seen_long,
  output logic         seen_discard
);

  localparam logic [7:0] LAST_LEVEL = 8'(eq_pkg::LEVELS_PER_BURST - 1);

  typedef enum logic [1:0] {
    IDLE,
    BURST,
    PAD
  } state_t;

  // skid pair
  logic         head_valid;
  logic [143:0] head_data;
  logic         skid_valid;
  logic [143:0] skid_data;
  logic         accept;
  logic         head_take;
  logic         head_free;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid_next;
  logic         head_clk;
  logic         skid_clk;

  // framer
  state_t       state;
  state_t       state_next;
  logic [7:0]   level;
  logic [1:0]   region;
  logic [1:0]   region_next;
  logic [5:0]   tag;
  logic         first_flag;
  logic         last_flag;
  logic         region_free;
  logic         store;
  logic         pad;
  logic         at_last_level;
  logic         burst_done;
  logic         cut_short;
  logic         closed_long;
  logic         discard;
  logic         hold_next;
  logic [8:0]   region_base;
  logic [7:0]   count [3];

  assign first_flag = head_data[136];
  assign last_flag = head_data[137];
  assign region_free = (count[region] == 8'd0);
  assign at_last_level = (level == LAST_LEVEL);

  // framer decision on the head word
  always_comb begin
    store = 1'b0;
    pad = 1'b0;
    discard = 1'b0;
    head_take = 1'b0;
    case (state)
      IDLE: begin
        if (head_valid && !first_flag) begin
          discard = 1'b1;
          head_take = 1'b1;
        end else if (head_valid && region_free) begin
          store = 1'b1;
          head_take = 1'b1;
        end
      end
      BURST: begin
        // a first flag closes the burst but stays in the head for the next one
        if (head_valid && first_flag) begin
          pad = 1'b1;
        end else if (head_valid) begin
          store = 1'b1;
          head_take = 1'b1;
        end
      end
      default: begin
        pad = 1'b1;
      end
    endcase
  end

  assign burst_done = (store || pad) && at_last_level;
  assign cut_short = (state == BURST && head_valid && first_flag) || (store && last_flag && !at_last_level);
  assign closed_long = store && at_last_level && !last_flag;

  always_comb begin
    state_next = state;
    region_next = region;
    if (burst_done) begin
      state_next = IDLE;
      region_next = (region == 2'd2) ? 2'd0 : region + 2'd1;
    end else if (cut_short) begin
      state_next = PAD;
    end else if (store) begin
      state_next = BURST;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      level <= 8'd0;
      region <= 2'd0;
      tag <= 6'd0;
      seen_short <= 1'b0;
      seen_long <= 1'b0;
      seen_discard <= 1'b0;
    end else begin
      state <= state_next;
      region <= region_next;

      if (burst_done) begin
        level <= 8'd0;
      end else if (store || pad) begin
        level <= level + 8'd1;
      end

      if (state == IDLE && store) begin
        tag <= head_data[143:138];
      end

      if (cut_short) begin
        seen_short <= 1'b1;
      end
      if (closed_long) begin
        seen_long <= 1'b1;
      end
      if (discard) begin
        seen_discard <= 1'b1;
      end
    end
  end

  // level buffer write
  always_comb begin
    case (region)
      2'd1: region_base = 9'(eq_pkg::REGION_STRIDE);
      2'd2: region_base = 9'(2 * eq_pkg::REGION_STRIDE);
      default: region_base = 9'd0;
    endcase
  end

  assign write_enable = store || pad;
  assign write_address = region_base + {1'b0, level};
  assign write_data = pad ? 136'd0 : head_data[135:0];

  // header, pushed with the 144th level
  assign header_push = burst_done;
  assign header_data = {tag, pad, closed_long};

  // levels written per region; the tree frees a region after reading its last level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 3; r++) begin
        count[r] <= 8'd0;
      end
    end else begin
      for (int r = 0; r < 3; r++) begin
        if (level_release[r]) begin
          count[r] <= 8'd0;
        end else if (write_enable && region == 2'(r)) begin
          count[r] <= count[r] + 8'd1;
        end
      end
    end
  end

  assign level_count = {count[2], count[1], count[0]};

  // skid pair control
  assign accept = lvl_valid && lvl_ready;
  assign head_free = !head_valid || head_take;
  assign head_load = head_free && (skid_valid || accept);
  assign skid_load = accept && !head_free;
  assign skid_valid_next = skid_valid ? !head_free : skid_load;

  // Ready is held low while padding and while idle with the next region still taken. The skid
  // register alone keeps every accepted word, so these terms only shape the ready pattern.
  assign hold_next = (state_next == PAD) || (state_next == IDLE && count[region_next] != 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      lvl_ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
      skid_valid <= skid_valid_next;
      lvl_ready <= !skid_valid_next && !hold_next;
    end
  end

  // head and skid data
  eq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  eq_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : lvl_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= lvl_data;
  end

endmodule
