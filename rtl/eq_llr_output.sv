// LLR stream output
//
// Bursts leave in arrival order, each as its header word and then its 144 LLR words. A word is read
// from the LLR buffer once the list path has written it and lands a cycle later in a small queue
// before the output register. Reads are issued only while the queue has room for every word in
// flight, so llr_ready has only to advance the output register.
module eq_llr_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [2:0]  llr_region_claim,
  output logic [2:0]  llr_region_free,
  input  logic        llr_word_written,
  input  logic [1:0]  llr_word_region,

  input  logic        header_empty,
  input  logic [7:0]  header_data,
  output logic        header_pop,

  output logic        llrbuf_read_enable,
  output logic [8:0]  llrbuf_read_address,
  input  logic [31:0] llrbuf_read_data,

  output logic        llr_valid,
  input  logic        llr_ready,
  output logic [31:0] llr_data,

  output logic [15:0] bursts_sent
);

  localparam logic [7:0] LAST_LEVEL = 8'(eq_pkg::LEVELS_PER_BURST - 1);
  localparam int DEPTH = 4;

  // region bookkeeping
  logic [2:0]  claimed;
  logic [7:0]  written [3];
  logic [1:0]  free_region;
  logic        burst_left;

  // read sequencing
  logic        sending_words;
  logic [1:0]  read_region;
  logic [7:0]  read_level;
  logic [8:0]  region_base;
  logic        room;
  logic        word_ready;
  logic        issue_header;
  logic        issue_word;

  // word in flight from the buffer
  logic        fetch_valid;
  logic        fetch_header;
  logic        fetch_last;
  logic [7:0]  fetch_header_data;
  logic [32:0] fetch_entry;

  // queue and output register
  logic [32:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_fill;
  logic        queue_pop;
  logic        output_last;
  logic        output_clk;

  // room counts queued words and the word in flight, both registered, to keep llr_ready off this path
  assign room = ({1'b0, queue_fill} + {3'd0, fetch_valid}) < 4'(DEPTH);
  assign word_ready = written[read_region] > read_level;
  assign issue_header = !sending_words && !header_empty && room;
  assign issue_word = sending_words && word_ready && room;

  assign header_pop = issue_header;

  always_comb begin
    case (read_region)
      2'd1: region_base = 9'(eq_pkg::REGION_STRIDE);
      2'd2: region_base = 9'(2 * eq_pkg::REGION_STRIDE);
      default: region_base = 9'd0;
    endcase
  end

  assign llrbuf_read_enable = issue_word;
  assign llrbuf_read_address = region_base + {1'b0, read_level};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending_words <= 1'b0;
      read_region <= 2'd0;
      read_level <= 8'd0;
      fetch_valid <= 1'b0;
      fetch_header <= 1'b0;
      fetch_last <= 1'b0;
      fetch_header_data <= 8'd0;
    end else begin
      if (issue_header) begin
        sending_words <= 1'b1;
        fetch_header_data <= header_data;
      end else if (issue_word && read_level == LAST_LEVEL) begin
        sending_words <= 1'b0;
        read_region <= (read_region == 2'd2) ? 2'd0 : read_region + 2'd1;
      end

      if (issue_word) begin
        read_level <= (read_level == LAST_LEVEL) ? 8'd0 : read_level + 8'd1;
      end

      fetch_valid <= issue_header || issue_word;
      fetch_header <= issue_header;
      fetch_last <= issue_word && read_level == LAST_LEVEL;
    end
  end

  // header word: mark, flags and tag
  assign fetch_entry = fetch_header ?
                       {1'b0, 1'b1, 23'd0, fetch_header_data[0], fetch_header_data[1], fetch_header_data[7:2]} :
                       {fetch_last, llrbuf_read_data};

  // queue
  assign queue_pop = (queue_fill != 3'd0) && (!llr_valid || llr_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_fill <= 3'd0;
    end else begin
      if (fetch_valid) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (fetch_valid && !queue_pop) begin
        queue_fill <= queue_fill + 3'd1;
      end else if (queue_pop && !fetch_valid) begin
        queue_fill <= queue_fill - 3'd1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    eq_clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_valid && queue_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [32:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= fetch_entry;
    end

    assign entry[i] = value;
  end

  // output register
  eq_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_data <= 32'd0;
      output_last <= 1'b0;
    end else begin
      llr_data <= entry[queue_read][31:0];
      output_last <= entry[queue_read][32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_valid <= 1'b0;
      burst_left <= 1'b0;
    end else begin
      if (queue_pop) begin
        llr_valid <= 1'b1;
      end else if (llr_ready) begin
        llr_valid <= 1'b0;
      end
      burst_left <= llr_valid && llr_ready && output_last;
    end
  end

  // region bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= 3'd0;
      free_region <= 2'd0;
      bursts_sent <= 16'd0;
      for (int r = 0; r < 3; r++) begin
        written[r] <= 8'd0;
      end
    end else begin
      for (int r = 0; r < 3; r++) begin
        if (burst_left && free_region == 2'(r)) begin
          claimed[r] <= 1'b0;
          written[r] <= 8'd0;
        end else begin
          if (llr_region_claim[r]) begin
            claimed[r] <= 1'b1;
          end
          if (llr_word_written && llr_word_region == 2'(r)) begin
            written[r] <= written[r] + 8'd1;
          end
        end
      end

      if (burst_left) begin
        free_region <= (free_region == 2'd2) ? 2'd0 : free_region + 2'd1;
        bursts_sent <= bursts_sent + 16'd1;
      end
    end
  end

  assign llr_region_free = ~claimed;

endmodule
