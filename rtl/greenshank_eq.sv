// Greenshank-EQ, K-best list equalizer with soft output for EGPRS2-B 32QAM bursts
module greenshank_eq #(
  parameter int LIST_SIZE = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         lvl_valid,
  output logic         lvl_ready,
  input  logic [143:0] lvl_data,

  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [31:0]  llr_data,

  input  logic         pass_in_valid,
  input  logic [127:0] pass_in_data,
  output logic         pass_out_valid,
  output logic [127:0] pass_out_data,

  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [7:0]   paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  // level input to level buffer and tree
  logic         lvlbuf_write_enable;
  logic [8:0]   lvlbuf_write_address;
  logic [135:0] lvlbuf_write_data;
  logic         lvlbuf_read_enable;
  logic [8:0]   lvlbuf_read_address;
  logic [135:0] lvlbuf_read_data;
  logic [23:0]  level_count;
  logic [2:0]   level_release;

  // header queue
  logic         header_push;
  logic [7:0]   header_push_data;
  logic         header_pop;
  logic [7:0]   header_pop_data;
  logic         header_empty;

  // tree to list path
  logic                    block_valid;
  logic                    block_slot;
  logic [1:0]              block_region;
  logic [4:0]              block_index;
  logic [3:0]              block_scale;
  logic [4:0]              block_clip;
  logic [LIST_SIZE*eq_pkg::ENTRY_WIDTH-1:0] block_list;

  // LLR buffer and regions
  logic [2:0]   llr_region_free;
  logic [2:0]   llr_region_claim;
  logic         llrbuf_read_enable;
  logic [8:0]   llrbuf_read_address;
  logic [31:0]  llrbuf_read_data;
  logic         llr_word_written;
  logic [1:0]   llr_word_region;

  // settings and status
  logic [3:0]   cfg_scale;
  logic [4:0]   cfg_clip;
  logic         cfg_valid;
  logic         seen_short;
  logic         seen_long;
  logic         seen_discard;
  logic [15:0]  bursts_sent;
  logic         settings_req;
  logic [8:0]   settings_data;
  logic         settings_ack;
  logic         status_req;
  logic [19:0]  status_data;
  logic         status_ack;

  // Chains are stitched after synthesis, which also gates their tails with test_mode.
  assign scan_out = 8'd0;

  eq_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  eq_reset_sync u_apb_reset (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // crossing bus, outside the core reset
  eq_pass_through u_pass_through (
    .clk       (clk),
    .in_valid  (pass_in_valid),
    .in_data   (pass_in_data),
    .out_valid (pass_out_valid),
    .out_data  (pass_out_data)
  );

  eq_level_input u_level_input (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .lvl_valid     (lvl_valid),
    .lvl_ready     (lvl_ready),
    .lvl_data      (lvl_data),
    .write_enable  (lvlbuf_write_enable),
    .write_address (lvlbuf_write_address),
    .write_data    (lvlbuf_write_data),
    .level_count   (level_count),
    .level_release (level_release),
    .header_push   (header_push),
    .header_data   (header_push_data),
    .seen_short    (seen_short),
    .seen_long     (seen_long),
    .seen_discard  (seen_discard)
  );

  eq_level_buffer u_level_buffer (
    .clk           (clk),
    .write_enable  (lvlbuf_write_enable),
    .write_address (lvlbuf_write_address),
    .write_data    (lvlbuf_write_data),
    .read_enable   (lvlbuf_read_enable),
    .read_address  (lvlbuf_read_address),
    .read_data     (lvlbuf_read_data)
  );

  eq_header_fifo #(
    .WIDTH (8),
    .DEPTH (8)
  ) u_header_fifo (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .push      (header_push),
    .push_data (header_push_data),
    .pop       (header_pop),
    .pop_data  (header_pop_data),
    .empty     (header_empty)
  );

  eq_tree #(
    .LIST_SIZE (LIST_SIZE)
  ) u_tree (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .level_count         (level_count),
    .level_release       (level_release),
    .llr_region_free     (llr_region_free),
    .llr_region_claim    (llr_region_claim),
    .cfg_scale           (cfg_scale),
    .cfg_clip            (cfg_clip),
    .cfg_valid           (cfg_valid),
    .lvlbuf_read_enable  (lvlbuf_read_enable),
    .lvlbuf_read_address (lvlbuf_read_address),
    .lvlbuf_read_data    (lvlbuf_read_data),
    .block_valid         (block_valid),
    .block_slot          (block_slot),
    .block_region        (block_region),
    .block_index         (block_index),
    .block_scale         (block_scale),
    .block_clip          (block_clip),
    .block_list          (block_list)
  );

  eq_list_path #(
    .LIST_SIZE (LIST_SIZE)
  ) u_list_path (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .block_valid         (block_valid),
    .block_slot          (block_slot),
    .block_region        (block_region),
    .block_index         (block_index),
    .block_scale         (block_scale),
    .block_clip          (block_clip),
    .block_list          (block_list),
    .llrbuf_read_enable  (llrbuf_read_enable),
    .llrbuf_read_address (llrbuf_read_address),
    .llrbuf_read_data    (llrbuf_read_data),
    .llr_word_written    (llr_word_written),
    .llr_word_region     (llr_word_region)
  );

  eq_llr_output u_llr_output (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .llr_region_claim    (llr_region_claim),
    .llr_region_free     (llr_region_free),
    .llr_word_written    (llr_word_written),
    .llr_word_region     (llr_word_region),
    .header_empty        (header_empty),
    .header_data         (header_pop_data),
    .header_pop          (header_pop),
    .llrbuf_read_enable  (llrbuf_read_enable),
    .llrbuf_read_address (llrbuf_read_address),
    .llrbuf_read_data    (llrbuf_read_data),
    .llr_valid           (llr_valid),
    .llr_ready           (llr_ready),
    .llr_data            (llr_data),
    .bursts_sent         (bursts_sent)
  );

  eq_core_settings u_core_settings (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .settings_req_async  (settings_req),
    .settings_data_async (settings_data),
    .settings_ack        (settings_ack),
    .status_req          (status_req),
    .status_data         (status_data),
    .status_ack_async    (status_ack),
    .seen_short          (seen_short),
    .seen_long           (seen_long),
    .seen_discard        (seen_discard),
    .bursts_sent         (bursts_sent),
    .cfg_scale           (cfg_scale),
    .cfg_clip            (cfg_clip),
    .cfg_valid           (cfg_valid)
  );

  eq_apb_regs u_apb_regs (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .scan_en            (scan_en),
    .psel               (psel),
    .penable            (penable),
    .pwrite             (pwrite),
    .paddr              (paddr),
    .pwdata             (pwdata),
    .prdata             (prdata),
    .pready             (pready),
    .pslverr            (pslverr),
    .settings_req       (settings_req),
    .settings_data      (settings_data),
    .settings_ack_async (settings_ack),
    .status_req_async   (status_req),
    .status_data_async  (status_data),
    .status_ack         (status_ack)
  );

endmodule
