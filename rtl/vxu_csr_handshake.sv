// Four-phase request and acknowledge between two clocks for data held by the source.
module vxu_csr_handshake (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic start,              // only while busy is low
  input  logic cancel,
  output logic busy,
  output logic done,
  input  logic destination_clk,
  input  logic destination_rst_n,
  output logic arrived
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;

  // SOURCE
  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (done || cancel) begin
      request <= 1'b0;
    end
  end

  vxu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign busy = request | acknowledge_sync;
  assign done = request & acknowledge_sync;

  // DESTINATION
  vxu_sync #(.WIDTH(1)) u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  assign arrived = request_sync & !acknowledge;

endmodule
