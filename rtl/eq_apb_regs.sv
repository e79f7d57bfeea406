// APB register file on pclk, with the settings sender and the status receiver
//
// The read data and the error response are registered in the setup phase and in every wait state,
// so they are ready when pready is high. Pready is low only while the APB side is in reset, and a
// CONFIG write lands when the access completes. CONFIG is sent to the core and STATUS copied back by
// free-running four-phase handshakes.
module eq_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  paddr,
  input  logic [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        settings_req,
  output logic [8:0]  settings_data,
  input  logic        settings_ack_async,

  input  logic        status_req_async,
  input  logic [19:0] status_data_async,
  output logic        status_ack
);

  localparam logic [3:0] SCALE_RESET = 4'd6;
  localparam logic [4:0] CLIP_RESET = 5'd31;

  logic [3:0]  scale;
  logic [4:0]  clip;
  logic [19:0] status;
  logic        response_load;
  logic        write_done;
  logic        config_selected;
  logic        status_selected;
  logic        access_error;
  logic [31:0] read_value;
  // verilator lint_off UNUSEDSIGNAL
  logic        status_received;
  // verilator lint_on UNUSEDSIGNAL
  logic        read_clk;

  assign response_load = psel && (!penable || !pready);
  assign write_done = psel && penable && pready && pwrite;
  assign config_selected = (paddr[7:2] == 6'd0);
  assign status_selected = (paddr[7:2] == 6'd1);
  assign access_error = !(config_selected || status_selected) || (pwrite && status_selected);

  always_comb begin
    read_value = 32'd0;
    if (!pwrite && config_selected) begin
      read_value = {19'd0, clip, 4'd0, scale};
    end else if (!pwrite && status_selected) begin
      read_value = {status[19:4], 12'd0, status[3:0]};
    end
  end

  // response registers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      pready <= 1'b1;
      pslverr <= response_load && access_error;
    end
  end

  eq_clock_gate u_read_gate (
    .clk         (pclk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      prdata <= 32'd0;
    end else begin
      prdata <= read_value;
    end
  end

  // CONFIG
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= SCALE_RESET;
      clip <= CLIP_RESET;
    end else if (write_done && config_selected) begin
      scale <= pwdata[3:0];
      clip <= pwdata[12:8];
    end
  end

  // settings to the core; two pclk cycles of low req cover the core's three-cycle sampling delay
  eq_handshake_source #(
    .WIDTH       (9),
    .HOLD_CYCLES (2)
  ) u_settings_source (
    .clk       (pclk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .send_data ({clip, scale}),
    .req       (settings_req),
    .data      (settings_data),
    .ack_async (settings_ack_async)
  );

  // status from the core
  eq_handshake_sink #(
    .WIDTH       (20),
    .RESET_VALUE (20'd0)
  ) u_status_sink (
    .clk        (pclk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req_async  (status_req_async),
    .data_async (status_data_async),
    .ack        (status_ack),
    .data       (status),
    .received   (status_received)
  );

endmodule
