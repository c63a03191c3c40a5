// Error injector: matches the armed event against the slots in flight and drives the bit flips.
module vxu_seq_injector #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // CONFIGURATION
  input  logic                inj_armed,
  input  logic                inj_rearm,
  input  logic                inj_repeat,
  input  logic [2:0]          inj_target,
  input  logic                inj_pass,
  input  logic [1:0]          inj_lane,
  input  logic [2:0]          inj_slot,
  input  logic [6:0]          inj_check,
  output logic                inj_fired,
  output logic                inj_spent,

  // SLOTS IN FLIGHT, ONE STAGE BEFORE THE FLIP
  input  logic                squash,
  input  logic                x1_valid,
  input  logic                x1_pass,
  input  logic [2:0]          x1_slot,
  input  logic [LANES-1:0]    x1_masked,
  input  logic                x2_valid,
  input  logic                x2_pass,
  input  logic [2:0]          x2_slot,
  input  logic [LANES-1:0]    x2_masked,
  input  logic                wb_valid,
  input  logic                wb_pass,
  input  logic                wb_store,
  input  logic [2:0]          wb_slot,
  input  logic [LANES-1:0]    wb_masked,
  input  logic                drain_access,
  input  logic [2:0]          drain_access_slot,
  output logic                encoder_inject,
  input  logic                encoder_fired,
  input  logic                port_a_write,   // registered result buffer port A controls
  input  logic                port_a_select,
  input  logic [2:0]          port_a_slot,

  // COMMIT IN THE FLIP CYCLE
  input  logic [LANES-1:0]    commit,

  // MATCHES FOR THE LANES
  output logic [LANES-1:0]    result_next,
  output logic [LANES-1:0]    rf_write_next,
  output logic [LANES-1:0]    rb_write_next,
  output logic [LANES-1:0]    rb_read_next,
  output logic [LANES-1:0]    beat_next,
  output logic [LANES*7-1:0]  flip_beat_check
);

  localparam logic [2:0] TARGET_RESULT = 3'd0;
  localparam logic [2:0] TARGET_RF_WRITE = 3'd1;
  localparam logic [2:0] TARGET_RB_WRITE = 3'd2;
  localparam logic [2:0] TARGET_STORE_READ = 3'd3;
  localparam logic [2:0] TARGET_LOAD_ENCODER = 3'd4;

  logic             enable;
  logic             early_enable;
  logic             rb_enable;
  logic [LANES-1:0] lane_select;
  logic [LANES-1:0] element_masked;
  logic [LANES-1:0] result_match;
  logic [LANES-1:0] rf_match;
  logic [LANES-1:0] rb_match;
  logic [LANES-1:0] read_match;
  logic [LANES-1:0] result_apply;
  logic [LANES-1:0] rf_apply;
  logic [LANES-1:0] rb_apply;
  logic             beat_enable;
  logic [2:0]       beat_slot;
  logic             beat_apply;
  logic [LANES-1:0] read_apply;
  logic             result_wb;     // flipped result slot in WB
  logic             result_cm;     // flipped result slot in CM
  logic             rb_cm;         // slot of a flipped result buffer write in CM
  logic             fire;
  logic             fire_own;      // an event of the current arming
  logic             rearmed;       // the last edge took a new ARM request
  logic             result_wb_earlier;
  logic             result_cm_earlier;
  logic             rb_cm_earlier;
  logic             pending_own;

  // A one-shot injection stays blocked until the configuration unit has seen inj_spent and disarmed.
  // Matches are registered one cycle ahead of their flip, and a result or result buffer flip counts
  // only when its slot reaches CM unsquashed, so a match on its way there blocks the next one too.
  // Events already under way when a new ARM request arrives are marked earlier: they still flip and
  // count, but they neither block nor end the new arming.
  assign enable = inj_armed & ~(inj_spent & ~inj_repeat);
  assign pending_own = (((|result_apply) | (|rf_apply) | (|rb_apply) | (|read_apply)) & ~rearmed)
                       | (result_wb & ~result_wb_earlier) | (result_cm & ~result_cm_earlier)
                       | (rb_cm & ~rb_cm_earlier);
  assign early_enable = enable & ~(pending_own & ~inj_repeat);

  // A load beat is flipped in its write cycle, so it blocks only its own target's next match.
  assign rb_enable = early_enable & ~(beat_apply & ~rearmed & ~inj_repeat);

  // In the second pass lane L computes the element of lane L-1.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_select[lane] = inj_lane == 2'(lane);
      element_masked[lane] = x1_pass ? x1_masked[(lane + LANES - 1) % LANES] : x1_masked[lane];
    end
  end

  // MATCHES FOR THE NEXT CYCLE
  // A lane result flips in X2, register file writes in CM, result buffer writes in WB or at the
  // beat's read edge, and store reads at the pin registers.
  assign result_match = {LANES{early_enable & (inj_target == TARGET_RESULT) & x1_valid & ~squash
                               & (x1_pass == inj_pass) & (x1_slot == inj_slot)}}
                        & lane_select & ~element_masked;
  assign rf_match = {LANES{early_enable & (inj_target == TARGET_RF_WRITE) & wb_valid & wb_pass & ~wb_store
                           & (wb_slot == inj_slot)}} & lane_select & ~wb_masked;
  assign rb_match = {LANES{rb_enable & (inj_target == TARGET_RB_WRITE) & x2_valid & ~x2_pass & ~squash
                           & (x2_slot == inj_slot)}} & lane_select & ~x2_masked;
  assign read_match = {LANES{early_enable & (inj_target == TARGET_STORE_READ) & drain_access
                             & (drain_access_slot == inj_slot)}} & lane_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_apply <= '0;
      rf_apply <= '0;
      rb_apply <= '0;
      beat_enable <= 1'b0;
      read_apply <= '0;
    end else begin
      result_apply <= result_match;
      rf_apply <= rf_match;
      rb_apply <= rb_match;
      beat_enable <= rb_enable & (inj_target == TARGET_RB_WRITE);
      read_apply <= read_match;
    end
  end

  // Each lane registers the matches itself and gates its own copy of the injection word, so no
  // flip mask crosses the die in the cycle of the flip.
  assign result_next = result_match;
  assign rf_write_next = rf_match;
  assign rb_write_next = rb_match;
  assign rb_read_next = read_match;
  // LOAD BEAT ENCODER
  assign encoder_inject = enable & (inj_target == TARGET_LOAD_ENCODER);

  // LOAD BEAT
  // A load beat write is known only late in the cycle before it, so the lanes register the armed
  // target instead and match it in the write cycle against their registered port A controls.
  // The sequencer's copy of those controls gives the same event here.
  assign beat_next = {LANES{rb_enable & (inj_target == TARGET_RB_WRITE)}} & lane_select;

  always_ff @(posedge clk) begin
    beat_slot <= inj_slot;
  end

  assign beat_apply = beat_enable & port_a_write & ~port_a_select & (port_a_slot == beat_slot)
                      & (32'(inj_lane) < LANES);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      flip_beat_check[7*lane +: 7] = inj_check & {7{beat_apply & lane_select[lane]}};
    end
  end

  // APPLIED INJECTIONS
  // A squash can still clear a flipped result or result buffer slot after its flip, so those targets
  // count in CM, and register file writes only where they commit. A squash never cancels a load beat.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_wb <= 1'b0;
      result_cm <= 1'b0;
      rb_cm <= 1'b0;
    end else begin
      result_wb <= (|result_apply) & ~squash;
      result_cm <= result_wb & ~squash;
      rb_cm <= (|rb_apply) & ~squash;
    end
  end

  assign fire = (result_cm & ~squash) | (|(rf_apply & commit)) | (rb_cm & ~squash)
                | beat_apply | (|read_apply) | encoder_fired;
  assign fire_own = (((|(rf_apply & commit)) | beat_apply | (|read_apply) | encoder_fired) & ~rearmed)
                    | (result_cm & ~result_cm_earlier & ~squash) | (rb_cm & ~rb_cm_earlier & ~squash);

  // EARLIER ARMING
  // Everything registered at the edge that takes a new ARM request was matched under the old one,
  // the encoder's enable in the load/store unit included.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rearmed <= 1'b0;
      result_wb_earlier <= 1'b0;
      result_cm_earlier <= 1'b0;
      rb_cm_earlier <= 1'b0;
    end else begin
      rearmed <= inj_rearm;
      result_wb_earlier <= inj_rearm | rearmed;
      result_cm_earlier <= inj_rearm | result_wb_earlier;
      rb_cm_earlier <= inj_rearm | rearmed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inj_fired <= 1'b0;
      inj_spent <= 1'b0;
    end else begin
      inj_fired <= fire;
      inj_spent <= fire_own & ~inj_rearm;
    end
  end

endmodule
