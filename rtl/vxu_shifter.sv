// Logarithmic shifter for left and right shifts and left rotation.
module vxu_shifter (
  input  logic [31:0] data,
  input  logic [4:0]  amount,
  input  logic        right,       // srl, sra
  input  logic        arithmetic,  // sra
  input  logic        rotate,      // rol
  output logic [31:0] result
);

  logic [4:0]  rotate_amount;
  logic [31:0] stage16;
  logic [31:0] stage8;
  logic [31:0] stage4;
  logic [31:0] stage2;
  logic [31:0] stage1;
  logic [31:0] below_amount;
  logic [31:0] vacated;
  logic        fill;

  // A right shift by s is a left rotation by 32 - s whose top s bits are then refilled.
  assign rotate_amount = right ? -amount : amount;

  // ROTATION STAGES
  assign stage16 = rotate_amount[4] ? {data[15:0], data[31:16]} : data;
  assign stage8 = rotate_amount[3] ? {stage16[23:0], stage16[31:24]} : stage16;
  assign stage4 = rotate_amount[2] ? {stage8[27:0], stage8[31:28]} : stage8;
  assign stage2 = rotate_amount[1] ? {stage4[29:0], stage4[31:30]} : stage4;
  assign stage1 = rotate_amount[0] ? {stage2[30:0], stage2[31]} : stage2;

  // FILL
  // Left shifts refill the bits below the amount, right shifts the same bits mirrored.
  assign below_amount = ~(32'hffff_ffff << amount);
  assign vacated = rotate ? '0 : right ? {<<{below_amount}} : below_amount;
  assign fill = arithmetic & data[31];
  assign result = (stage1 & ~vacated) | ({32{fill}} & vacated);

endmodule
