// Receiving side of a four-phase request/acknowledge transfer between clock domains
module eq_handshake_sink #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             req_async,
  input  logic [WIDTH-1:0] data_async,
  output logic             ack,
  output logic [WIDTH-1:0] data,
  output logic             received
);

  logic req;
  logic data_clk;

  eq_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_async),
    .sync_out (req)
  );

  assign received = req && !ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      if (received) begin
        ack <= 1'b1;
      end else if (!req) begin
        ack <= 1'b0;
      end
    end
  end

  // received data
  eq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (received),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      data <= RESET_VALUE;
    end else begin
      data <= data_async;
    end
  end

endmodule
