// Radix-4 Booth digits of a signed 16-bit multiplier.
module vxu_booth_encode (
  input  logic [15:0] multiplier,
  output logic [7:0]  negate,
  output logic [7:0]  times_one,
  output logic [7:0]  times_two
);

  logic [16:0] multiplier_bits;

  assign multiplier_bits = {multiplier, 1'b0};

  for (genvar index = 0; index < 8; index++) begin : g_digit
    logic [2:0] window;

    assign window = multiplier_bits[2*index+2 : 2*index];
    assign negate[index] = window[2];
    assign times_one[index] = window[1] ^ window[0];
    assign times_two[index] = (window == 3'b100) | (window == 3'b011);
  end

endmodule
