// Drains the two holding registers into the candidate-list macros, one entry a cycle.
// Lists go into the two macros in turn, and a macro is written only while the LLR unit does not own it.
// A macro stays full from its last write until the LLR unit has issued its last read (list_release).
module eq_list_writer
  import eq_pkg::*;
#(
  parameter int LIST_SIZE = 6
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [1:0]                         hold_load,
  input  logic [1:0][LIST_SIZE*ENTRY_WIDTH-1:0] hold_list,
  input  logic [1:0][15:0]                   hold_info,

  output logic [1:0]                         list_full,
  output logic [1:0][15:0]                   list_info,
  input  logic [1:0]                         list_release,
  output logic [1:0]                         list_write_enable,
  output logic [5:0]                         list_write_address,
  output logic [63:0]                        list_write_data
);

  localparam logic [3:0] LAST_ENTRY = 4'(LIST_SIZE - 1);
  localparam logic [2*LIST_SIZE-1:0] FIRST_ENTRY = 1;

  logic [1:0]             pending;
  logic                   writing;
  logic                   write_slot;
  logic [3:0]             write_index;
  logic                   write_pointer;

  logic                   write_last;
  logic [1:0]             waiting;
  logic                   next_pointer;
  logic                   start;
  logic                   start_slot;
  logic [1:0]             info_load;
  logic [1:0]             info_clock;
  logic [2*LIST_SIZE-1:0] write_select;
  logic [2*LIST_SIZE*ENTRY_WIDTH-1:0] all_entries;
  logic [ENTRY_WIDTH-1:0] entry;

  // slot selection
  assign write_last = writing & (write_index == LAST_ENTRY);
  assign waiting[0] = pending[0] & ~(writing & ~write_slot);
  assign waiting[1] = pending[1] & ~(writing & write_slot);
  assign next_pointer = write_pointer ^ write_last;
  assign start = (~writing | write_last) & (|waiting) & ~list_full[next_pointer];

  // Both slots wait at once only if a list macro is still full at a block end, which the timing rules
  // out, so a fixed order is enough.
  assign start_slot = ~waiting[0];

  // holding register state
  for (genvar s = 0; s < 2; s++) begin : g_pending
    logic pending_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_q <= 1'b0;
      end else if (hold_load[s]) begin
        pending_q <= 1'b1;
      end else if (write_last && write_slot == 1'(s)) begin
        pending_q <= 1'b0;
      end
    end

    assign pending[s] = pending_q;
  end

  // write sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writing <= 1'b0;
      write_slot <= 1'b0;
      write_index <= 4'd0;
      write_pointer <= 1'b0;
    end else begin
      if (start) begin
        writing <= 1'b1;
        write_slot <= start_slot;
        write_index <= 4'd0;
      end else if (write_last) begin
        writing <= 1'b0;
      end else if (writing) begin
        write_index <= write_index + 4'd1;
      end
      write_pointer <= next_pointer;
    end
  end

  // One select bit per holding register entry, slot 0 first, so that no flop drives the whole mux.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
    end else if (start) begin
      write_select <= start_slot ? FIRST_ENTRY << LIST_SIZE : FIRST_ENTRY;
    end else if (write_last) begin
      write_select <= '0;
    end else if (writing) begin
      write_select <= write_select << 1;
    end
  end

  assign all_entries = hold_list;

  always_comb begin
    entry = '0;
    for (int i = 0; i < 2 * LIST_SIZE; i++) begin
      entry = entry | ({ENTRY_WIDTH{write_select[i]}} & all_entries[i*ENTRY_WIDTH +: ENTRY_WIDTH]);
    end
  end

  assign list_write_address = {2'b00, write_index};
  assign list_write_data = {{(64 - ENTRY_WIDTH){1'b0}}, entry};

  // list macro state
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        full_q;
    logic [15:0] info_q;

    assign list_write_enable[m] = writing & (write_pointer == 1'(m));
    assign info_load[m] = write_last & (write_pointer == 1'(m));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        full_q <= 1'b0;
      end else if (info_load[m]) begin
        full_q <= 1'b1;
      end else if (list_release[m]) begin
        full_q <= 1'b0;
      end
    end

    assign list_full[m] = full_q;

    eq_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (info_load[m]),
      .test_enable (scan_en),
      .gated_clk   (info_clock[m])
    );

    always_ff @(posedge info_clock[m]) begin
      info_q <= hold_info[write_slot];
    end

    assign list_info[m] = info_q;
  end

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

  // A slot's block end may meet the last write of its previous list, because that entry leaves the
  // register in the same edge as the load.
  for (genvar s = 0; s < 2; s++) begin : g_hold_overflow
    hold_overflow : assert property (@(posedge clk) disable iff (!rst_n || scan_en || scan_state)
      !hold_load[s] || !pending[s] || (write_last && write_slot == 1'(s)));
  end
`endif

endmodule
