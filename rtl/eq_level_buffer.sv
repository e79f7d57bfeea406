// Level buffer: five two-port macros side by side, one 160-bit row per level
module eq_level_buffer (
  input  logic         clk,

  input  logic         write_enable,
  input  logic [8:0]   write_address,
  input  logic [135:0] write_data,

  input  logic         read_enable,
  input  logic [8:0]   read_address,
  output logic [135:0] read_data
);

  localparam int MACROS = 5;

  logic [MACROS*32-1:0] write_row;
  // verilator lint_off UNUSEDSIGNAL
  logic [MACROS*32-1:0] read_row;
  // verilator lint_on UNUSEDSIGNAL

  // row bits above the level word are written as zero
  assign write_row = {24'd0, write_data};

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    eq_sram_2p_512x32 u_sram (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_row[32*m +: 32]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_row[32*m +: 32])
    );
  end

  assign read_data = read_row[135:0];

endmodule
