// Two-port 256x32 SRAM macro with bit mask, BIST port tied off.
module vxu_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_address,
  input  logic [31:0] a_write_data,
  input  logic [31:0] a_bit_mask,
  output logic [31:0] a_read_data,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_address,
  input  logic [31:0] b_write_data,
  input  logic [31:0] b_bit_mask,
  output logic [31:0] b_read_data
);

  logic a_memory_enable;
  logic a_read_enable;
  logic b_memory_enable;
  logic b_read_enable;

  // The array is idle during scan shift, so random shift data never writes it.
  assign a_memory_enable = a_enable & ~scan_en;
  assign a_read_enable   = a_enable & ~a_write;
  assign b_memory_enable = b_enable & ~scan_en;
  assign b_read_enable   = b_enable & ~b_write;

  // A_DLY and B_DLY must be tied high, as the macro's datasheet requires.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_memory_enable),
    .A_WEN       (a_write),
    .A_REN       (a_read_enable),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_read_data),
    .A_BM        (a_bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'b0),
    .A_BIST_DIN  (32'b0),
    .A_BIST_BM   (32'b0),
    .B_CLK       (clk),
    .B_MEN       (b_memory_enable),
    .B_WEN       (b_write),
    .B_REN       (b_read_enable),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_read_data),
    .B_BM        (b_bit_mask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'b0),
    .B_BIST_DIN  (32'b0),
    .B_BIST_BM   (32'b0)
  );

endmodule
