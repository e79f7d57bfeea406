// Core side of the register handshakes: active settings, configured flag and status sender
module eq_core_settings (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        settings_req_async,
  input  logic [8:0]  settings_data_async,
  output logic        settings_ack,

  output logic        status_req,
  output logic [19:0] status_data,
  input  logic        status_ack_async,

  input  logic        seen_short,
  input  logic        seen_long,
  input  logic        seen_discard,
  input  logic [15:0] bursts_sent,

  output logic [3:0]  cfg_scale,
  output logic [4:0]  cfg_clip,
  output logic        cfg_valid
);

  logic       settings_received;
  logic [8:0] settings;

  eq_handshake_sink #(
    .WIDTH       (9),
    .RESET_VALUE ({5'd31, 4'd6})
  ) u_settings_sink (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .req_async  (settings_req_async),
    .data_async (settings_data_async),
    .ack        (settings_ack),
    .data       (settings),
    .received   (settings_received)
  );

  assign cfg_scale = settings[3:0];
  assign cfg_clip = settings[8:4];

  // no burst may enter the tree before the first settings transfer after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (settings_received) begin
      cfg_valid <= 1'b1;
    end
  end

  // The APB side can still take the old data up to three pclk cycles after req falls, so req stays
  // low for eight core cycles before new status is loaded.
  eq_handshake_source #(
    .WIDTH       (20),
    .HOLD_CYCLES (8)
  ) u_status_source (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .send_data ({bursts_sent, cfg_valid, seen_discard, seen_long, seen_short}),
    .req       (status_req),
    .data      (status_data),
    .ack_async (status_ack_async)
  );

endmodule
