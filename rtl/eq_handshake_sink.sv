// Receiving side of a four-phase request/acknowledge transfer between clock domains
//
// The receiver copies only a request that it has seen rise. A request that is already high when the
// receiver leaves reset was raised before or during that reset, with data that a later write may
// have overtaken, so it is acknowledged without a copy, and the sender's next transfer brings the
// current value. The request synchronizer has no reset, so that the receiver sees such a request at
// once and never takes the synchronizer's reset value for a low request.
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
  logic armed;
  logic data_clk;

  eq_sync #(
    .RESETTABLE (1'b0)
  ) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req_async),
    .sync_out (req)
  );

  // armed once req has been seen low after the reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!req) begin
      armed <= 1'b1;
    end
  end

  assign received = req && !ack && armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      if (req && !ack) begin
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
