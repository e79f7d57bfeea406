// At each block end the tree's final list is copied into the holding register of its burst slot.
// The list writer drains the holding registers into the two list macros in turn, while the LLR unit
// reads the other macro and writes the block's eight LLR words into the LLR buffer. Nothing here is
// stalled, and a slot's holding register is always empty again before the slot's next block end.
module eq_list_path
  import eq_pkg::*;
#(
  parameter int LIST_SIZE = 6
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              block_valid,
  input  logic                              block_slot,
  input  logic [1:0]                        block_region,
  input  logic [4:0]                        block_index,
  input  logic [3:0]                        block_scale,
  input  logic [4:0]                        block_clip,
  input  logic [LIST_SIZE*ENTRY_WIDTH-1:0]  block_list,

  input  logic                              llrbuf_read_enable,
  input  logic [8:0]                        llrbuf_read_address,
  output logic [31:0]                       llrbuf_read_data,

  output logic                              llr_word_written,
  output logic [1:0]                        llr_word_region
);

  logic [1:0]                                  hold_load;
  logic [1:0]                                  hold_clock;
  logic [1:0][LIST_SIZE*ENTRY_WIDTH-1:0]       hold_list;
  logic [1:0][15:0]                            hold_info;

  logic [1:0]                                  list_full;
  logic [1:0][15:0]                            list_info;
  logic [1:0]                                  list_release;
  logic [1:0]                                  list_write_enable;
  logic [5:0]                                  list_write_address;
  logic [63:0]                                 list_write_data;
  logic [1:0]                                  list_read_enable;
  logic [5:0]                                  list_read_address;
  logic [1:0][63:0]                            list_macro_data;
  logic [1:0][ENTRY_WIDTH-1:0]                 list_read_data;
  logic [11:0]                                 unused_list_bits;

  logic                                        llrbuf_write_enable;
  logic [8:0]                                  llrbuf_write_address;
  logic [31:0]                                 llrbuf_write_data;

  // holding registers, one per burst slot
  for (genvar s = 0; s < 2; s++) begin : g_hold
    assign hold_load[s] = block_valid & (block_slot == 1'(s));

    eq_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_load[s]),
      .test_enable (scan_en),
      .gated_clk   (hold_clock[s])
    );

    logic [LIST_SIZE*ENTRY_WIDTH-1:0] list_q;
    logic [15:0]                      info_q;

    always_ff @(posedge hold_clock[s]) begin
      list_q <= block_list;
      info_q <= {block_region, block_index, block_scale, block_clip};
    end

    assign hold_list[s] = list_q;
    assign hold_info[s] = info_q;
  end

  eq_list_writer #(
    .LIST_SIZE (LIST_SIZE)
  ) u_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .hold_load          (hold_load),
    .hold_list          (hold_list),
    .hold_info          (hold_info),
    .list_full          (list_full),
    .list_info          (list_info),
    .list_release       (list_release),
    .list_write_enable  (list_write_enable),
    .list_write_address (list_write_address),
    .list_write_data    (list_write_data)
  );

  // candidate-list buffer; a full macro belongs to the LLR unit, an empty one to the writer
  for (genvar m = 0; m < 2; m++) begin : g_list
    logic       macro_enable;
    logic [5:0] macro_address;

    assign macro_enable = list_write_enable[m] | list_read_enable[m];
    assign macro_address = list_full[m] ? list_read_address : list_write_address;

    eq_sram_1p_64x64 u_list_buffer (
      .clk          (clk),
      .enable       (macro_enable),
      .write_enable (list_write_enable[m]),
      .address      (macro_address),
      .write_data   (list_write_data),
      .read_data    (list_macro_data[m])
    );

    assign list_read_data[m] = list_macro_data[m][ENTRY_WIDTH-1:0];
  end

  assign unused_list_bits = {list_macro_data[1][63:ENTRY_WIDTH], list_macro_data[0][63:ENTRY_WIDTH]};

  eq_llr_unit #(
    .LIST_SIZE (LIST_SIZE)
  ) u_llr_unit (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .list_full            (list_full),
    .list_info            (list_info),
    .list_release         (list_release),
    .list_read_enable     (list_read_enable),
    .list_read_address    (list_read_address),
    .list_read_data       (list_read_data),
    .llrbuf_write_enable  (llrbuf_write_enable),
    .llrbuf_write_address (llrbuf_write_address),
    .llrbuf_write_data    (llrbuf_write_data),
    .llrbuf_write_region  (llr_word_region)
  );

  eq_sram_2p_512x32 u_llr_buffer (
    .clk           (clk),
    .write_enable  (llrbuf_write_enable),
    .write_address (llrbuf_write_address),
    .write_data    (llrbuf_write_data),
    .read_enable   (llrbuf_read_enable),
    .read_address  (llrbuf_read_address),
    .read_data     (llrbuf_read_data)
  );

  assign llr_word_written = llrbuf_write_enable;

`ifndef SYNTHESIS
  // Scan state, as in eq_tree: from the first shift edge until the next reset the registers hold
  // their functional inputs taken out of turn, so the assertion rests then, as it does in reset.
  logic scan_state;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_state <= 1'b0;
    end else if (scan_en) begin
      scan_state <= 1'b1;
    end
  end

  // The LLR unit takes the first entry of each list as the least metric, so lists must come sorted.
  for (genvar j = 1; j < LIST_SIZE; j++) begin : g_order
    list_sorted : assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_state)
      !block_valid || block_list[j*ENTRY_WIDTH +: METRIC_WIDTH] >= block_list[(j-1)*ENTRY_WIDTH +: METRIC_WIDTH]);
  end
`endif

endmodule
