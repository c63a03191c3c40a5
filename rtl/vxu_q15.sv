// Final adder of the lane with Q15 rounding, accumulation and saturation.
module vxu_q15 (
  input  logic [32:0] row_x,
  input  logic [32:0] row_y,
  input  logic [16:0] accumulator,  // signed, zero unless vmac
  input  logic        round,        // adds 2^14
  input  logic        carry_in,
  output logic [31:0] sum,
  output logic [31:0] saturated
);

  logic [32:0] third_row;
  logic [32:0] compressed_sum;
  logic [32:0] compressed_carry;
  logic [32:0] bit_propagate;
  logic [31:0] bit_generate;
  logic [31:0] group_propagate;
  logic [31:0] group_generate;
  logic [32:0] total;
  logic        in_range;
  logic [15:0] q15;

  // ACCUMULATE AND ROUND
  // The accumulator joins at 2^15, so total = product + 2^14 + accumulator * 2^15.
  assign third_row = {accumulator[16], accumulator, round, 14'b0};
  assign compressed_sum = row_x ^ row_y ^ third_row;
  assign compressed_carry = {(row_x[31:0] & row_y[31:0]) | (row_x[31:0] & third_row[31:0]) | (row_y[31:0] & third_row[31:0]), carry_in};

  // SKLANSKY PREFIX ADDER
  // Five explicit prefix levels, because a 33-bit ripple chain would use up the whole X2 cycle.
  assign bit_propagate = compressed_sum ^ compressed_carry;
  assign bit_generate = compressed_sum[31:0] & compressed_carry[31:0];

  always_comb begin
    group_propagate = bit_propagate[31:0];
    group_generate = bit_generate;
    for (int level = 0; level < 5; level++) begin
      for (int index = 0; index < 32; index++) begin
        if (index[level]) begin
          group_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[((index >> level) << level) - 1]);
          group_propagate[index] = group_propagate[index] & group_propagate[((index >> level) << level) - 1];
        end
      end
    end
  end

  assign total = bit_propagate ^ {group_generate, 1'b0};
  assign sum = total[31:0];

  // SATURATE
  assign in_range = (total[32:30] == 3'b000) | (total[32:30] == 3'b111);
  assign q15 = in_range ? total[30:15] : {total[32], {15{~total[32]}}};
  assign saturated = {{16{q15[15]}}, q15};

endmodule
