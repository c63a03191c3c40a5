// Radix-4 Booth partial products of a signed 16x16 product, reduced to two rows.
module vxu_booth_tree (
  input  logic [15:0] multiplicand,
  input  logic [7:0]  negate,       // Booth digits of the multiplier
  input  logic [7:0]  times_one,
  input  logic [7:0]  times_two,
  output logic [32:0] sum_row,    // sum_row + carry_row is the product modulo 2^33
  output logic [32:0] carry_row
);

  // Each row carries its sign bit inverted, which adds 2^(16+2i), so the
  // constant row takes the sum of 2^(16+2i) over the eight rows back off.
  localparam logic [32:0] SIGN_CONSTANT = 33'h1_aaab_0000;

  logic [16:0] selected [8];
  logic [16:0] partial [8];
  logic [32:0] rows [9];

  // carries of a 3:2 compressor row, moved up one column
  function automatic logic [32:0] carries(input logic [32:0] first, input logic [32:0] second, input logic [32:0] third);
    carries = ((first & second) | (first & third) | (second & third)) << 1;
  endfunction

  // PARTIAL PRODUCTS
  for (genvar index = 0; index < 8; index++) begin : g_partial
    assign selected[index] = ({17{times_one[index]}} & {multiplicand[15], multiplicand}) | ({17{times_two[index]}} & {multiplicand, 1'b0});
    assign partial[index] = selected[index] ^ {17{negate[index]}};
  end

  // PARTIAL PRODUCT ROWS
  // The +1 of a negated row sits in the free column two places below the next row.
  assign rows[0] = 33'({~partial[0][16], partial[0][15:0]});

  for (genvar index = 1; index < 8; index++) begin : g_row
    assign rows[index] = (33'({~partial[index][16], partial[index][15:0]}) << (2 * index)) | (33'(negate[index-1]) << (2 * index - 2));
  end

  assign rows[8] = SIGN_CONSTANT | (33'(negate[7]) << 14);

  // CARRY-SAVE TREE
  logic [32:0] level1_sum [3];
  logic [32:0] level1_carry [3];
  logic [32:0] level2_sum [2];
  logic [32:0] level2_carry [2];
  logic [32:0] level3_sum;
  logic [32:0] level3_carry;

  for (genvar group = 0; group < 3; group++) begin : g_level1
    assign level1_sum[group] = rows[3*group] ^ rows[3*group+1] ^ rows[3*group+2];
    assign level1_carry[group] = carries(rows[3*group], rows[3*group+1], rows[3*group+2]);
  end

  assign level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
  assign level2_carry[0] = carries(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1] = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
  assign level2_carry[1] = carries(level1_carry[1], level1_sum[2], level1_carry[2]);

  assign level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
  assign level3_carry = carries(level2_sum[0], level2_carry[0], level2_sum[1]);

  assign sum_row = level3_sum ^ level3_carry ^ level2_carry[1];
  assign carry_row = carries(level3_sum, level3_carry, level2_carry[1]);

endmodule
