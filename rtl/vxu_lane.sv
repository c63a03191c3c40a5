// One lane of the vector unit, from the macro read pins to the compare.
// The top wires the rotator ring, so LANE only tells the instances apart.
/* verilator lint_off UNUSEDPARAM */
module vxu_lane #(parameter int LANE = 0) (
/* verilator lint_on UNUSEDPARAM */
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // issue
  input  logic        is_valid,
  input  logic        is_pass,          // 0 first, 1 second
  input  logic [3:0]  is_op,
  input  logic        is_imm,
  input  logic [15:0] is_scalar,
  input  logic        is_load_operand,  // operand a from rb port A
  input  logic        squash,

  // macro read words
  input  logic [31:0] rf_a_data,
  input  logic [6:0]  rf_a_check,
  input  logic [31:0] rf_b_data,
  input  logic [6:0]  rf_b_check,
  input  logic [31:0] rb_a_data,
  input  logic [6:0]  rb_a_check,
  input  logic [31:0] rb_b_data,
  input  logic [6:0]  rb_b_check,
  input  logic [31:0] beat_data,

  // macro controls for the next cycle
  input  logic        rf_a_read_next,
  input  logic        rf_b_read_next,
  input  logic [7:0]  rf_a_address_next,
  input  logic [7:0]  rf_b_address_next,
  input  logic [7:0]  rf_write_address_next,
  input  logic        rb_a_enable_next,
  input  logic        rb_a_write_next,
  input  logic        rb_a_select_next,    // pass-1 result, else the load beat
  input  logic [7:0]  rb_a_address_next,
  input  logic        rb_b_enable_next,
  input  logic [7:0]  rb_b_address_next,

  // macro controls
  output logic        rf_a_read,
  output logic        rf_b_read,
  output logic [7:0]  rf_a_address,
  output logic [7:0]  rf_b_address,
  output logic [7:0]  rf_write_address,
  output logic        rb_a_enable,
  output logic        rb_a_write,
  output logic [7:0]  rb_a_address,
  output logic [31:0] rb_a_write_data,
  output logic        rb_b_enable,
  output logic [7:0]  rb_b_address,

  // rotator
  output logic [31:0] rotate_a,
  output logic [31:0] rotate_b,
  output logic        rotate_uncorrectable,
  input  logic [31:0] rotate_in_a,
  input  logic [31:0] rotate_in_b,
  input  logic        rotate_in_uncorrectable,

  // return
  output logic [31:0] return_data,
  output logic        return_uncorrectable,
  input  logic [31:0] return_in_data,
  input  logic        return_in_uncorrectable,

  // injection
  input  logic [31:0] inj_data,
  input  logic [6:0]  inj_check,
  input  logic [2:0]  inj_slot,
  input  logic        inj_result_next,
  input  logic        inj_rf_write_next,
  input  logic        inj_rb_write_next,
  input  logic        inj_rb_read_next,
  input  logic        inj_beat_next,

  // writes
  output logic [6:0]  rb_write_check,
  output logic [31:0] rf_write_data,
  output logic [6:0]  rf_write_check,

  // compare
  output logic        compare_match,
  output logic        compare_operand_uncorrectable,

  // decoder flags
  output logic        ec_a_corrected,
  output logic        ec_a_uncorrectable,
  output logic        ec_b_corrected,
  output logic        ec_b_uncorrectable,
  output logic        rb_corrected,
  output logic        rb_uncorrectable,

  // drain
  output logic [31:0] drain_data,
  output logic        drain_uncorrectable
);

  // OPERATION CODES
  // vmov, vld and vst pass operand a through.
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SUB = 4'd1;
  localparam logic [3:0] OP_AND = 4'd2;
  localparam logic [3:0] OP_OR = 4'd3;
  localparam logic [3:0] OP_XOR = 4'd4;
  localparam logic [3:0] OP_SLL = 4'd5;
  localparam logic [3:0] OP_SRL = 4'd6;
  localparam logic [3:0] OP_SRA = 4'd7;
  localparam logic [3:0] OP_ROL = 4'd8;
  localparam logic [3:0] OP_MULQ = 4'd10;
  localparam logic [3:0] OP_MAC = 4'd11;

  // Register names carry the stage that reads them.

  // MACRO CONTROL REGISTERS
  // Every control pin of the lane's macros apart from the commit enable comes from these registers,
  // which the sequencer loads one cycle ahead. Each lane holds its own copy beside its macros.
  logic rb_a_select;
  logic rb_b_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_a_read <= 1'b0;
      rf_b_read <= 1'b0;
      rb_a_enable <= 1'b0;
      rb_a_write <= 1'b0;
      rb_b_enable <= 1'b0;
      rb_b_valid <= 1'b0;
    end else begin
      rf_a_read <= rf_a_read_next;
      rf_b_read <= rf_b_read_next;
      rb_a_enable <= rb_a_enable_next;
      rb_a_write <= rb_a_write_next;
      rb_b_enable <= rb_b_enable_next;
      rb_b_valid <= rb_b_enable;
    end
  end

  always_ff @(posedge clk) begin
    rf_a_address <= rf_a_address_next;
    rf_b_address <= rf_b_address_next;
    rf_write_address <= rf_write_address_next;
    rb_a_select <= rb_a_select_next;
    rb_a_address <= rb_a_address_next;
    rb_b_address <= rb_b_address_next;
  end

  // VALID BITS
  logic rd_valid;
  logic ec_valid;
  logic rt_valid;
  logic x1_valid;
  logic x2_valid;
  logic wb_valid;
  logic wb_rb_valid;

  // Drain reads are not slots, so squash leaves the rb port-B valid alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      ec_valid <= 1'b0;
      rt_valid <= 1'b0;
      x1_valid <= 1'b0;
      x2_valid <= 1'b0;
      wb_valid <= 1'b0;
      wb_rb_valid <= 1'b0;
    end else begin
      rd_valid <= is_valid & ~squash;
      ec_valid <= rd_valid & ~squash;
      rt_valid <= ec_valid & ~squash;
      x1_valid <= rt_valid & ~squash;
      x2_valid <= x1_valid & ~squash;
      wb_valid <= x2_valid & ~squash;
      wb_rb_valid <= rb_b_valid;
    end
  end

  // INJECTION
  // The lane keeps its own copy of the injection word and registers the sequencer's matches, so
  // each flip mask is gated beside the pins it reaches.
  logic [38:0] inj_word;
  logic        result_apply;
  logic        rf_write_apply;
  logic        rb_write_apply;
  logic        rb_read_apply;
  logic        beat_enable;
  logic [2:0]  beat_slot;
  logic        beat_apply;
  logic [31:0] flip_result;
  logic [38:0] flip_rb_write;
  logic [38:0] flip_rf_write;
  logic [38:0] flip_rb_read;
  logic [31:0] flip_beat_data;

  always_ff @(posedge clk) begin
    inj_word <= {inj_check, inj_data};
    beat_slot <= inj_slot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_apply <= 1'b0;
      rf_write_apply <= 1'b0;
      rb_write_apply <= 1'b0;
      rb_read_apply <= 1'b0;
      beat_enable <= 1'b0;
    end else begin
      result_apply <= inj_result_next;
      rf_write_apply <= inj_rf_write_next;
      rb_write_apply <= inj_rb_write_next;
      rb_read_apply <= inj_rb_read_next;
      beat_enable <= inj_beat_next;
    end
  end

  assign flip_result = inj_word[31:0] & {32{result_apply}};
  assign flip_rb_write = inj_word & {39{rb_write_apply}};
  assign flip_rf_write = inj_word & {39{rf_write_apply}};
  assign flip_rb_read = inj_word & {39{rb_read_apply}};

  // A load beat is matched in its write cycle from the registered port A controls.
  assign beat_apply = beat_enable & rb_a_write & ~rb_a_select & (rb_a_address[2:0] == beat_slot);
  assign flip_beat_data = inj_word[31:0] & {32{beat_apply}};

  // ISSUE TO RD
  logic        rd_clock;
  logic        rd_pass;
  logic [3:0]  rd_op;
  logic        rd_imm;
  logic [15:0] rd_scalar;
  logic        rd_load_operand;

  vxu_clock_gate u_rd_gate (
    .clk       (clk),
    .enable    (is_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (rd_clock)
  );

  always_ff @(posedge rd_clock) begin
    rd_pass <= is_pass;
    rd_op <= is_op;
    rd_imm <= is_imm;
    rd_scalar <= is_scalar;
    rd_load_operand <= is_load_operand;
  end

  // RD: PIN REGISTERS
  logic        ec_clock;
  logic        ec_pass;
  logic [3:0]  ec_op;
  logic        ec_imm;
  logic [15:0] ec_scalar;
  logic        ec_load_operand;
  logic [38:0] ec_rf_a_word;
  logic [38:0] ec_rf_b_word;
  logic [38:0] ec_rb_a_word;

  vxu_clock_gate u_ec_gate (
    .clk       (clk),
    .enable    (rd_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (ec_clock)
  );

  always_ff @(posedge ec_clock) begin
    ec_pass <= rd_pass;
    ec_op <= rd_op;
    ec_imm <= rd_imm;
    ec_scalar <= rd_scalar;
    ec_load_operand <= rd_load_operand;
    ec_rf_a_word <= {rf_a_check, rf_a_data};
    ec_rf_b_word <= {rf_b_check, rf_b_data};
    ec_rb_a_word <= {rb_a_check, rb_a_data};
  end

  // EC: CORRECT OPERANDS
  // A load operand has its own decoder, so the select comes after the correction and the
  // register file words reach their decoders without a mux.
  logic [31:0] rf_operand_a;
  logic [31:0] load_operand;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [6:0]  unused_rf_operand_a_check;
  logic [6:0]  unused_load_operand_check;
  logic [6:0]  unused_operand_b_check;
  logic        rf_operand_a_corrected;
  logic        rf_operand_a_uncorrectable;
  logic        load_operand_corrected;
  logic        load_operand_uncorrectable;
  logic        operand_a_corrected;
  logic        operand_a_uncorrectable;
  logic        operand_b_corrected;
  logic        operand_b_uncorrectable;
  logic        ec_shift;
  logic        ec_uses_b;
  logic [31:0] packed_b;

  vxu_secded_decode u_decode_a (
    .data            (ec_rf_a_word[31:0]),
    .check           (ec_rf_a_word[38:32]),
    .corrected_data  (rf_operand_a),
    .corrected_check (unused_rf_operand_a_check),
    .corrected       (rf_operand_a_corrected),
    .uncorrectable   (rf_operand_a_uncorrectable)
  );

  vxu_secded_decode u_decode_load (
    .data            (ec_rb_a_word[31:0]),
    .check           (ec_rb_a_word[38:32]),
    .corrected_data  (load_operand),
    .corrected_check (unused_load_operand_check),
    .corrected       (load_operand_corrected),
    .uncorrectable   (load_operand_uncorrectable)
  );

  vxu_secded_decode u_decode_b (
    .data            (ec_rf_b_word[31:0]),
    .check           (ec_rf_b_word[38:32]),
    .corrected_data  (operand_b),
    .corrected_check (unused_operand_b_check),
    .corrected       (operand_b_corrected),
    .uncorrectable   (operand_b_uncorrectable)
  );

  assign operand_a = ec_load_operand ? load_operand : rf_operand_a;
  assign operand_a_corrected = ec_load_operand ? load_operand_corrected : rf_operand_a_corrected;
  assign operand_a_uncorrectable = ec_load_operand ? load_operand_uncorrectable : rf_operand_a_uncorrectable;

  // An uncorrectable b counts only where the operation reads b.
  assign ec_shift = (ec_op >= OP_SLL) & (ec_op <= OP_ROL);
  assign ec_uses_b = (ec_op <= OP_XOR) | (ec_shift & ~ec_imm) | (ec_op == OP_MULQ) | (ec_op == OP_MAC);

  // Multiplier operands are packed into b here, off the X1 path: multiplicand
  // in bits 15..0, multiplier in bits 31..16. An immediate shift amount
  // replaces b[4:0].
  always_comb begin
    packed_b = operand_b;
    if (ec_op == OP_MULQ) begin
      packed_b = {operand_b[15:0], operand_a[15:0]};
    end else if (ec_op == OP_MAC) begin
      packed_b[31:16] = ec_scalar;
    end else if (ec_shift & ec_imm) begin
      packed_b[4:0] = ec_scalar[4:0];
    end
  end

  // EC REGISTERS
  logic        rt_clock;
  logic        rt_pass;
  logic [3:0]  rt_op;
  logic [31:0] rt_a;
  logic [31:0] rt_b;
  logic        rt_uncorrectable;
  logic        rt_a_corrected;
  logic        rt_a_uncorrectable;
  logic        rt_b_corrected;
  logic        rt_b_uncorrectable;

  vxu_clock_gate u_rt_gate (
    .clk       (clk),
    .enable    (ec_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (rt_clock)
  );

  always_ff @(posedge rt_clock) begin
    rt_pass <= ec_pass;
    rt_op <= ec_op;
    rt_a <= operand_a;
    rt_b <= packed_b;
    rt_uncorrectable <= operand_a_uncorrectable | (ec_uses_b & operand_b_uncorrectable);
    rt_a_corrected <= operand_a_corrected;
    rt_a_uncorrectable <= operand_a_uncorrectable;
    rt_b_corrected <= operand_b_corrected;
    rt_b_uncorrectable <= operand_b_uncorrectable;
  end

  // The sequencer takes the decoder flags from these registers, one cycle after EC,
  // so no path runs from a decoder across the die.
  assign ec_a_corrected = rt_a_corrected;
  assign ec_a_uncorrectable = rt_a_uncorrectable;
  assign ec_b_corrected = rt_b_corrected;
  assign ec_b_uncorrectable = rt_b_uncorrectable;

  assign rotate_a = rt_a;
  assign rotate_b = rt_b;
  assign rotate_uncorrectable = rt_uncorrectable;

  // RT: ROTATOR RECEIVE
  // The multiplier's Booth digits are formed here, where the transport stage has time to spare,
  // to take them off the X1 path.
  logic [15:0] rt_multiplier;
  logic [7:0]  rt_negate;
  logic [7:0]  rt_times_one;
  logic [7:0]  rt_times_two;
  logic        x1_clock;
  logic [3:0]  x1_op;
  logic [31:0] x1_a;
  logic [31:0] x1_b;
  logic [7:0]  x1_negate;
  logic [7:0]  x1_times_one;
  logic [7:0]  x1_times_two;
  logic        x1_uncorrectable;

  assign rt_multiplier = rt_pass ? rotate_in_b[31:16] : rt_b[31:16];

  vxu_booth_encode u_booth_encode (
    .multiplier (rt_multiplier),
    .negate     (rt_negate),
    .times_one  (rt_times_one),
    .times_two  (rt_times_two)
  );

  vxu_clock_gate u_x1_gate (
    .clk       (clk),
    .enable    (rt_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (x1_clock)
  );

  always_ff @(posedge x1_clock) begin
    x1_op <= rt_op;
    x1_a <= rt_pass ? rotate_in_a : rt_a;
    x1_b <= rt_pass ? rotate_in_b : rt_b;
    x1_negate <= rt_negate;
    x1_times_one <= rt_times_one;
    x1_times_two <= rt_times_two;
    x1_uncorrectable <= rt_pass ? rotate_in_uncorrectable : rt_uncorrectable;
  end

  // X1: EXECUTE
  logic [31:0] shift_result;
  logic [32:0] tree_sum;
  logic [32:0] tree_carry;
  logic        accumulator_fits;
  logic [16:0] clamped_accumulator;
  logic [32:0] row_x;
  logic [32:0] row_y;

  vxu_shifter u_shifter (
    .data       (x1_a),
    .amount     (x1_b[4:0]),
    .right      ((x1_op == OP_SRL) | (x1_op == OP_SRA)),
    .arithmetic (x1_op == OP_SRA),
    .rotate     (x1_op == OP_ROL),
    .result     (shift_result)
  );

  vxu_booth_tree u_booth_tree (
    .multiplicand (x1_b[15:0]),
    .negate       (x1_negate),
    .times_one    (x1_times_one),
    .times_two    (x1_times_two),
    .sum_row      (tree_sum),
    .carry_row    (tree_carry)
  );

  // The rounded product lies within +-2^15, so an accumulator outside 17 bits
  // saturates exactly as its clamped value does, and the X2 adder stays at 33 bits.
  assign accumulator_fits = x1_a[31:16] == {16{x1_a[16]}};
  assign clamped_accumulator = accumulator_fits ? x1_a[16:0] : {x1_a[31], {16{~x1_a[31]}}};

  // Every result but the logic and shift results goes through the X2 adder.
  always_comb begin
    case (x1_op)
      OP_AND: row_x = {1'b0, x1_a & x1_b};
      OP_OR: row_x = {1'b0, x1_a | x1_b};
      OP_XOR: row_x = {1'b0, x1_a ^ x1_b};
      OP_SLL, OP_SRL, OP_SRA, OP_ROL: row_x = {1'b0, shift_result};
      OP_MULQ, OP_MAC: row_x = tree_sum;
      default: row_x = {1'b0, x1_a};
    endcase
  end

  always_comb begin
    case (x1_op)
      OP_ADD: row_y = {1'b0, x1_b};
      OP_SUB: row_y = {1'b0, ~x1_b};
      OP_MULQ, OP_MAC: row_y = tree_carry;
      default: row_y = '0;
    endcase
  end

  // X1 REGISTERS
  logic        x2_clock;
  logic        x2_multiply;
  logic        x2_carry_in;
  logic [32:0] x2_row_x;
  logic [32:0] x2_row_y;
  logic [16:0] x2_accumulator;
  logic        x2_uncorrectable;

  vxu_clock_gate u_x2_gate (
    .clk       (clk),
    .enable    (x1_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (x2_clock)
  );

  always_ff @(posedge x2_clock) begin
    x2_multiply <= (x1_op == OP_MULQ) | (x1_op == OP_MAC);
    x2_carry_in <= x1_op == OP_SUB;
    x2_row_x <= row_x;
    x2_row_y <= row_y;
    x2_accumulator <= (x1_op == OP_MAC) ? clamped_accumulator : '0;
    x2_uncorrectable <= x1_uncorrectable;
  end

  // X2: FINAL ADD AND RESULT
  logic [31:0] add_result;
  logic [31:0] q15_result;

  vxu_q15 u_q15 (
    .row_x       (x2_row_x),
    .row_y       (x2_row_y),
    .accumulator (x2_accumulator),
    .round       (x2_multiply),
    .carry_in    (x2_carry_in),
    .sum         (add_result),
    .saturated   (q15_result)
  );

  // X2 REGISTER
  logic        wb_clock;
  logic [31:0] wb_result;
  logic        wb_uncorrectable;

  vxu_clock_gate u_wb_gate (
    .clk       (clk),
    .enable    (x2_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (wb_clock)
  );

  always_ff @(posedge wb_clock) begin
    wb_result <= (x2_multiply ? q15_result : add_result) ^ flip_result;
    wb_uncorrectable <= x2_uncorrectable;
  end

  assign return_data = wb_result;
  assign return_uncorrectable = wb_uncorrectable;

  // WB: ENCODE
  // The first-pass encoder takes the lane's own result for the result buffer, and the second-pass
  // encoder takes the returned result for the compare, so the return wire never reaches the
  // result buffer pins.
  logic [6:0]  first_check;
  logic [6:0]  second_check;

  vxu_secded_encode u_first_encode (
    .data  (wb_result),
    .check (first_check)
  );

  vxu_secded_encode u_second_encode (
    .data  (return_in_data),
    .check (second_check)
  );

  assign rb_a_write_data = rb_a_select ? wb_result ^ flip_rb_write[31:0] : beat_data ^ flip_beat_data;
  assign rb_write_check = first_check ^ flip_rb_write[38:32];

  // WB REGISTERS
  // Only the second pass is compared, so the returned word and flag are taken in both passes.
  logic        cm_clock;
  logic [38:0] cm_code;
  logic        cm_operand_uncorrectable;

  vxu_clock_gate u_cm_gate (
    .clk       (clk),
    .enable    (wb_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (cm_clock)
  );

  always_ff @(posedge cm_clock) begin
    cm_code <= {second_check, return_in_data};
    cm_operand_uncorrectable <= return_in_uncorrectable;
  end

  // RB PORT B PIN REGISTERS
  // The read flip mask is registered beside the word, to keep logic off the macro pins.
  logic        wb_rb_clock;
  logic [38:0] wb_rb_word;
  logic [38:0] wb_rb_flip;

  vxu_clock_gate u_wb_rb_gate (
    .clk       (clk),
    .enable    (rb_b_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (wb_rb_clock)
  );

  always_ff @(posedge wb_rb_clock) begin
    wb_rb_word <= {rb_b_check, rb_b_data};
    wb_rb_flip <= flip_rb_read;
  end

  // WB: RB PORT B CORRECTION
  logic [38:0] rb_word;
  logic [31:0] rb_corrected_data;
  logic [6:0]  rb_corrected_check;
  logic        rb_word_corrected;
  logic        rb_word_uncorrectable;

  assign rb_word = wb_rb_word ^ wb_rb_flip;

  vxu_secded_decode u_decode_rb (
    .data            (rb_word[31:0]),
    .check           (rb_word[38:32]),
    .corrected_data  (rb_corrected_data),
    .corrected_check (rb_corrected_check),
    .corrected       (rb_word_corrected),
    .uncorrectable   (rb_word_uncorrectable)
  );

  logic        cm_rb_clock;
  logic [38:0] cm_rb_code;
  logic        cm_rb_corrected;
  logic        cm_rb_uncorrectable;

  vxu_clock_gate u_cm_rb_gate (
    .clk       (clk),
    .enable    (wb_rb_valid),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (cm_rb_clock)
  );

  always_ff @(posedge cm_rb_clock) begin
    cm_rb_code <= {rb_corrected_check, rb_corrected_data};
    cm_rb_corrected <= rb_word_corrected;
    cm_rb_uncorrectable <= rb_word_uncorrectable;
  end

  assign rb_corrected = cm_rb_corrected;
  assign rb_uncorrectable = cm_rb_uncorrectable;
  assign drain_data = cm_rb_code[31:0];
  assign drain_uncorrectable = cm_rb_uncorrectable;

  // CM: COMPARE AND COMMIT DATA
  assign compare_match = (cm_code == cm_rb_code) & ~cm_rb_uncorrectable;
  assign compare_operand_uncorrectable = cm_operand_uncorrectable;
  assign rf_write_data = cm_code[31:0] ^ flip_rf_write[31:0];
  assign rf_write_check = cm_code[38:32] ^ flip_rf_write[38:32];

endmodule
