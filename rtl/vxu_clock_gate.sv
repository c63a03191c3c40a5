// Clock gate with a latched enable and a test override.
module vxu_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  input  logic scan_en,
  output logic gated_clk
);

  logic test_enable;

  assign test_enable = test_mode | scan_en;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
