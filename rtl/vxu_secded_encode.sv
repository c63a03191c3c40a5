// Hsiao (39,32) check bits of a 32-bit word.
module vxu_secded_encode (
  input  logic [31:0] data,
  output logic [6:0]  check
);

  // DATA COLUMNS
  localparam logic [6:0] COLUMN [32] = '{
    7'h0d, 7'h0e, 7'h13, 7'h15, 7'h16, 7'h19, 7'h1a, 7'h1c,
    7'h23, 7'h25, 7'h26, 7'h29, 7'h2a, 7'h2c, 7'h31, 7'h32,
    7'h34, 7'h38, 7'h43, 7'h45, 7'h46, 7'h49, 7'h4a, 7'h4c,
    7'h51, 7'h52, 7'h54, 7'h58, 7'h61, 7'h62, 7'h64, 7'h68
  };

  // data bits covered by one check bit
  function automatic logic [31:0] row(input logic [2:0] check_index);
    for (int data_index = 0; data_index < 32; data_index++) begin
      row[data_index] = COLUMN[data_index][check_index];
    end
  endfunction

  // PARITY TREES
  for (genvar check_index = 0; check_index < 7; check_index++) begin : g_check
    assign check[check_index] = ^(data & row(3'(check_index)));
  end

endmodule
