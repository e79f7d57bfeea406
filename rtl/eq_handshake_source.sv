// Sending side of a four-phase request/acknowledge transfer between clock domains
//
// A transfer loads the data register from send_data and raises req, and req falls once ack comes
// back. The next transfer starts when ack has fallen and req has been low for HOLD_CYCLES cycles.
// The data register has no reset and changes only at a transfer start, so a reset of either side
// never alters data that the other side may be sampling.
module eq_handshake_source #(
  parameter int WIDTH = 8,
  parameter int HOLD_CYCLES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] send_data,
  output logic             req,
  output logic [WIDTH-1:0] data,
  input  logic             ack_async
);

  localparam int HOLD_WIDTH = $clog2(HOLD_CYCLES + 1);

  logic                  ack;
  logic [HOLD_WIDTH-1:0] low_cycles;
  logic                  hold_done;
  logic                  start;
  logic                  data_clk;

  eq_sync u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack_async),
    .sync_out (ack)
  );

  // Req must stay low long enough for the receiver to see it low. Otherwise a receiver reset, which
  // drops ack early, lets req fall and rise unseen while the receiver is still taking the old data.
  assign hold_done = (low_cycles == HOLD_WIDTH'(HOLD_CYCLES));
  assign start = !req && !ack && hold_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
      low_cycles <= '0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (req && ack) begin
        req <= 1'b0;
      end

      if (req) begin
        low_cycles <= '0;
      end else if (!hold_done) begin
        low_cycles <= low_cycles + 1'b1;
      end
    end
  end

  // data register, loaded at a transfer start only
  eq_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= send_data;
  end

endmodule
