// Turns each block's candidate list into eight LLR words and writes them into the LLR buffer.
// Lists arrive sorted by metric, so entry 0 holds the least metric and, for every label bit, the least
// metric of the other bit value is that of the first entry that differs there. While a list is read from
// its macro we keep entry 0's labels and, for the other entries, their labels and their metric distance
// to entry 0, already scaled and clipped. Two banks of these registers let a list be read while the
// previous one is turned into words, one position a cycle.
module eq_llr_unit
  import eq_pkg::*;
#(
  parameter int LIST_SIZE = 6
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [1:0]                      list_full,
  input  logic [1:0][15:0]                list_info,
  output logic [1:0]                      list_release,
  output logic [1:0]                      list_read_enable,
  output logic [5:0]                      list_read_address,
  input  logic [1:0][ENTRY_WIDTH-1:0]     list_read_data,

  output logic                            llrbuf_write_enable,
  output logic [8:0]                      llrbuf_write_address,
  output logic [31:0]                     llrbuf_write_data,
  output logic [1:0]                      llrbuf_write_region
);

  localparam logic [3:0] LAST_ENTRY = 4'(LIST_SIZE - 1);
  localparam logic [2*LEVELS_PER_BLOCK-1:0] FIRST_POSITION = 1;

  logic                            reading;
  logic [3:0]                      read_index;
  logic                            read_pointer;
  logic                            load_pointer;
  logic                            read_last;
  logic                            next_macro;
  logic                            next_bank;
  logic                            read_start;
  logic [15:0]                     next_info;

  logic [1:0]                      bank_busy;
  logic [1:0]                      bank_ready;
  logic [1:0][1:0]                 bank_region;
  logic [1:0][5:0]                 bank_base;
  logic [1:0][3:0]                 bank_scale;
  logic [1:0][4:0]                 bank_clip;

  logic                            capture_valid_next;
  logic [3:0]                      capture_index_next;
  logic                            capture_macro;
  logic                            capture_bank_next;
  logic                            capture_clock;
  logic [ENTRY_WIDTH-1:0]          capture;
  logic                            capture_valid;
  logic [3:0]                      capture_index;
  logic                            capture_bank;
  logic [METRIC_WIDTH-1:0]         capture_metric;

  logic                            least_load;
  logic                            least_clock;
  logic [METRIC_WIDTH-1:0]         least_metric;
  logic                            difference_load;
  logic                            difference_clock;
  logic [METRIC_WIDTH-1:0]         difference;
  logic                            difference_valid;
  logic [3:0]                      difference_index;
  logic                            difference_bank;

  logic [3:0]                      scale;
  logic [4:0]                      clip;
  logic [METRIC_WIDTH:0]           shifted;
  logic [5:0]                      rounded;
  logic                            saturated;
  logic [4:0]                      distance_data;

  logic [1:0][LIST_SIZE-1:0]       label_write;
  logic [1:0][LIST_SIZE-2:0]       distance_write;
  logic [1:0][LIST_SIZE*LABEL_WIDTH-1:0] bank_column;
  logic [1:0][(LIST_SIZE-1)*5-1:0] bank_distance;

  logic                            positioning;
  logic [2:0]                      position;
  logic                            position_pointer;
  logic                            position_last;
  logic                            next_position_bank;
  logic                            position_start;
  logic [1:0][LEVELS_PER_BLOCK-1:0] position_select;
  logic                            select_valid;
  logic [2:0]                      select_position;
  logic                            select_bank;
  logic                            select_clock;
  logic [LIST_SIZE*LABEL_WIDTH-1:0] column;
  logic [(LIST_SIZE-1)*5-1:0]      distance;
  logic [31:0]                     word;
  logic                            word_clock;

  // list reads
  assign read_last = reading & (read_index == LAST_ENTRY);
  assign next_macro = read_pointer ^ read_last;
  assign next_bank = load_pointer ^ read_last;
  assign read_start = (~reading | read_last) & list_full[next_macro] & ~bank_busy[next_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_index <= 4'd0;
      read_pointer <= 1'b0;
      load_pointer <= 1'b0;
    end else begin
      if (read_start) begin
        reading <= 1'b1;
        read_index <= 4'd0;
      end else if (read_last) begin
        reading <= 1'b0;
      end else if (reading) begin
        read_index <= read_index + 4'd1;
      end
      read_pointer <= next_macro;
      load_pointer <= next_bank;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign list_read_enable[m] = reading & (read_pointer == 1'(m));
    assign list_release[m] = read_last & (read_pointer == 1'(m));
  end

  assign list_read_address = {2'b00, read_index};

  // bank ownership and block settings
  assign next_info = list_info[next_macro];

  for (genvar b = 0; b < 2; b++) begin : g_bank_state
    logic       info_load;
    logic       busy;
    logic       ready;
    logic [1:0] region;
    logic [5:0] base;
    logic [3:0] block_scale;
    logic [4:0] block_clip;

    assign info_load = read_start & (next_bank == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy <= 1'b0;
      end else if (info_load) begin
        busy <= 1'b1;
      end else if (position_last && position_pointer == 1'(b)) begin
        busy <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready <= 1'b0;
      end else if (difference_valid && difference_bank == 1'(b) && difference_index == LAST_ENTRY) begin
        ready <= 1'b1;
      end else if (position_last && position_pointer == 1'(b)) begin
        ready <= 1'b0;
      end
    end

    // info is {region, block, scale, clip}; a word's address is region * 160 + block * 8 + position
    always_ff @(posedge clk) begin
      if (info_load) begin
        region <= next_info[15:14];
        base <= 6'(next_info[15:14] * (REGION_STRIDE / LEVELS_PER_BLOCK)) + {1'b0, next_info[13:9]};
        block_scale <= next_info[8:5];
        block_clip <= next_info[4:0];
      end
    end

    assign bank_busy[b] = busy;
    assign bank_ready[b] = ready;
    assign bank_region[b] = region;
    assign bank_base[b] = base;
    assign bank_scale[b] = block_scale;
    assign bank_clip[b] = block_clip;
  end

  // read pipeline: macro output, capture register, distance register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid_next <= 1'b0;
      capture_index_next <= 4'd0;
      capture_macro <= 1'b0;
      capture_bank_next <= 1'b0;
      capture_valid <= 1'b0;
      capture_index <= 4'd0;
      capture_bank <= 1'b0;
      difference_valid <= 1'b0;
      difference_index <= 4'd0;
      difference_bank <= 1'b0;
    end else begin
      capture_valid_next <= reading;
      capture_index_next <= read_index;
      capture_macro <= read_pointer;
      capture_bank_next <= load_pointer;
      capture_valid <= capture_valid_next;
      capture_index <= capture_index_next;
      capture_bank <= capture_bank_next;
      difference_valid <= capture_valid & (capture_index != 4'd0);
      difference_index <= capture_index;
      difference_bank <= capture_bank;
    end
  end

  eq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_valid_next),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= list_read_data[capture_macro];
  end

  assign capture_metric = capture[METRIC_WIDTH-1:0];
  assign least_load = capture_valid & (capture_index == 4'd0);
  assign difference_load = capture_valid & (capture_index != 4'd0);

  eq_clock_gate u_least_gate (
    .clk         (clk),
    .enable      (least_load),
    .test_enable (scan_en),
    .gated_clk   (least_clock)
  );

  always_ff @(posedge least_clock) begin
    least_metric <= capture_metric;
  end

  eq_clock_gate u_difference_gate (
    .clk         (clk),
    .enable      (difference_load),
    .test_enable (scan_en),
    .gated_clk   (difference_clock)
  );

  always_ff @(posedge difference_clock) begin
    difference <= capture_metric - least_metric;
  end

  // scale with rounding half away from zero, then clip
  assign scale = bank_scale[difference_bank];
  assign clip = bank_clip[difference_bank];
  assign shifted = {difference, 1'b0} >> scale;
  assign rounded = {1'b0, shifted[5:1]} + {5'd0, shifted[0]};
  assign saturated = (|shifted[METRIC_WIDTH:6]) | (rounded > {1'b0, clip});
  assign distance_data = saturated ? clip : rounded[4:0];

  // entry registers
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar j = 0; j < LIST_SIZE; j++) begin : g_write
      assign label_write[b][j] = capture_valid & (capture_bank == 1'(b)) & (capture_index == 4'(j));
    end

    for (genvar j = 1; j < LIST_SIZE; j++) begin : g_distance_write
      assign distance_write[b][j-1] = difference_valid & (difference_bank == 1'(b)) & (difference_index == 4'(j));
    end

    eq_llr_bank #(
      .LIST_SIZE (LIST_SIZE)
    ) u_bank (
      .clk             (clk),
      .scan_en         (scan_en),
      .label_write     (label_write[b]),
      .label_data      (capture[ENTRY_WIDTH-1:METRIC_WIDTH]),
      .distance_write  (distance_write[b]),
      .distance_data   (distance_data),
      .position_select (position_select[b]),
      .column          (bank_column[b]),
      .distance        (bank_distance[b])
    );
  end

  // words, one position a cycle
  assign position_last = positioning & (position == 3'd7);
  assign next_position_bank = position_pointer ^ position_last;
  assign position_start = (~positioning | position_last) & bank_ready[next_position_bank];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      positioning <= 1'b0;
      position <= 3'd0;
      position_pointer <= 1'b0;
    end else begin
      if (position_start) begin
        positioning <= 1'b1;
        position <= 3'd0;
      end else if (position_last) begin
        positioning <= 1'b0;
      end else if (positioning) begin
        position <= position + 3'd1;
      end
      position_pointer <= next_position_bank;
    end
  end

  // One select bit per bank and position keeps the fanout of each select flop to one column of one bank.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_select <= '0;
    end else if (position_start) begin
      position_select <= next_position_bank ? FIRST_POSITION << LEVELS_PER_BLOCK : FIRST_POSITION;
    end else if (position_last) begin
      position_select <= '0;
    end else if (positioning) begin
      position_select <= position_select << 1;
    end
  end

  // column select
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_position <= 3'd0;
      select_bank <= 1'b0;
    end else begin
      select_valid <= positioning;
      select_position <= position;
      select_bank <= position_pointer;
    end
  end

  eq_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (positioning),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    column <= bank_column[0] | bank_column[1];
  end

  // The bank is released once its last column is selected, but its distances, base and region are
  // still read in the next cycle. A new list reaches none of them before the end of that cycle.
  assign distance = bank_distance[select_bank];

  // Entry 0's bit gives the sign, the first entry that differs gives the magnitude, and with none the bit is absent.
  always_comb begin
    word = '0;
    for (int i = 0; i < LABEL_WIDTH; i++) begin
      logic       sign;
      logic [4:0] magnitude;
      sign = column[i];
      magnitude = 5'd31;
      for (int j = LIST_SIZE - 1; j >= 1; j--) begin
        if (column[j*LABEL_WIDTH + i] != sign) begin
          magnitude = distance[(j-1)*5 +: 5];
        end
      end
      word[6*i +: 6] = sign ? 6'd0 - {1'b0, magnitude} : {1'b0, magnitude};
    end
  end

  // LLR buffer write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llrbuf_write_enable <= 1'b0;
      llrbuf_write_address <= 9'd0;
      llrbuf_write_region <= 2'd0;
    end else begin
      llrbuf_write_enable <= select_valid;
      if (select_valid) begin
        llrbuf_write_address <= {bank_base[select_bank], select_position};
        llrbuf_write_region <= bank_region[select_bank];
      end
    end
  end

  eq_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    llrbuf_write_data <= word;
  end

endmodule
