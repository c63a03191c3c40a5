// Hsiao (39,32) single-error correction and double-error detection.
module vxu_secded_decode (
  input  logic [31:0] data,
  input  logic [6:0]  check,
  output logic [31:0] corrected_data,
  output logic [6:0]  corrected_check,
  output logic        corrected,
  output logic        uncorrectable
);

  // Data columns, which must equal the encoder's.
  localparam logic [6:0] COLUMN [32] = '{
    7'h0d, 7'h0e, 7'h13, 7'h15, 7'h16, 7'h19, 7'h1a, 7'h1c,
    7'h23, 7'h25, 7'h26, 7'h29, 7'h2a, 7'h2c, 7'h31, 7'h32,
    7'h34, 7'h38, 7'h43, 7'h45, 7'h46, 7'h49, 7'h4a, 7'h4c,
    7'h51, 7'h52, 7'h54, 7'h58, 7'h61, 7'h62, 7'h64, 7'h68
  };

  logic [6:0]  recomputed;
  logic [6:0]  syndrome;
  logic [31:0] data_flip;
  logic [6:0]  check_flip;

  // SYNDROME
  vxu_secded_encode u_encode (
    .data  (data),
    .check (recomputed)
  );

  // Stored check bits join the last XOR level, so the late check macros meet a short path.
  assign syndrome = recomputed ^ check;

  // SINGLE-BIT CORRECTION
  for (genvar data_index = 0; data_index < 32; data_index++) begin : g_data_flip
    assign data_flip[data_index] = syndrome == COLUMN[data_index];
  end

  for (genvar check_index = 0; check_index < 7; check_index++) begin : g_check_flip
    assign check_flip[check_index] = syndrome == 7'(1 << check_index);
  end

  assign corrected_data = data ^ data_flip;
  assign corrected_check = check ^ check_flip;

  // FLAGS
  assign corrected = |{data_flip, check_flip};
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
