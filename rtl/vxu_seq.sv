// Sequencer: operation queue, issue, slot control pipeline, compare, commit and reissue.
module vxu_seq #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,

  // OPERATIONS AND COMPLETIONS
  input  logic                op_valid,
  output logic                op_ready,
  input  logic [63:0]         op_data,
  output logic                cpl_valid,
  input  logic                cpl_ready,
  output logic [31:0]         cpl_status,

  // CONFIGURATION AND EVENTS
  input  logic                cfg_valid,
  input  logic                cfg_enable,
  input  logic [3:0]          cfg_retry_limit,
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
  output logic                ev_mismatch,
  output logic                ev_retry,
  output logic                ev_failure,
  output logic                ev_completion,
  output logic                ev_rf_corrected,
  output logic                ev_rf_uncorrected,
  output logic                ev_rb_corrected,
  output logic                ev_rb_uncorrected,
  output logic [2:0]          ev_failure_code,
  output logic [4:0]          ev_failure_element,
  output logic [4:0]          ev_failure_tag,
  output logic [7:0]          ev_failure_id,

  // LANES
  output logic                is_valid,
  output logic                is_pass,
  output logic [3:0]          is_op,
  output logic                is_imm,
  output logic [15:0]         is_scalar,
  output logic                is_load_operand,
  output logic                squash,
  output logic [LANES-1:0]    inj_result_next,
  output logic [LANES-1:0]    inj_rf_write_next,
  output logic [LANES-1:0]    inj_rb_write_next,
  output logic [LANES-1:0]    inj_rb_read_next,
  output logic [LANES-1:0]    inj_beat_next,
  input  logic [LANES*7-1:0]  rb_write_check,
  input  logic [LANES-1:0]    compare_match,
  input  logic [LANES-1:0]    compare_operand_uncorrectable,
  input  logic [LANES-1:0]    ec_a_corrected,
  input  logic [LANES-1:0]    ec_a_uncorrectable,
  input  logic [LANES-1:0]    ec_b_corrected,
  input  logic [LANES-1:0]    ec_b_uncorrectable,
  input  logic [LANES-1:0]    rb_corrected,
  input  logic [LANES-1:0]    rb_uncorrectable,

  // LANE MACRO CONTROLS FOR THE NEXT CYCLE
  // Each lane registers these beside its macros.
  output logic                rf_a_read_next,
  output logic                rf_b_read_next,
  output logic [7:0]          rf_a_address_next,
  output logic [7:0]          rf_b_address_next,
  output logic [7:0]          rf_write_address_next,
  output logic [LANES-1:0]    rb_a_enable_next,
  output logic                rb_a_write_next,
  output logic                rb_a_select_next,
  output logic [7:0]          rb_a_address_next,
  output logic [LANES-1:0]    rb_b_enable_next,
  output logic [7:0]          rb_b_address_next,
  output logic [LANES-1:0]    rf_write,

  // CHECK BIT MACROS
  output logic                rfc_a_read,
  output logic                rfc_b_read,
  output logic [7:0]          rfc_a_address,
  output logic [7:0]          rfc_b_address,
  output logic                rfc_write,
  output logic [31:0]         rfc_write_mask,
  output logic [7:0]          rfc_write_address,
  output logic                rbc_a_enable,
  output logic                rbc_a_write,
  output logic [7:0]          rbc_a_address,
  output logic [31:0]         rbc_a_write_data,
  output logic [31:0]         rbc_a_write_mask,
  output logic                rbc_b_enable,
  output logic [7:0]          rbc_b_address,

  // LOAD/STORE UNIT
  input  logic                beat_valid,
  input  logic [LANES*7-1:0]  beat_check,
  input  logic [2:0]          beat_slot,
  input  logic                beat_valid_next,
  output logic                beat_take,
  output logic                encoder_inject,
  input  logic                encoder_fired,
  output logic                drain_push,
  input  logic [2:0]          store_count,
  input  logic                store_sent,
  input  logic                store_sent_uncorrectable
);

  localparam logic [3:0] OPCODE_LOAD = 4'd12;
  localparam logic [3:0] OPCODE_STORE = 4'd13;
  localparam logic [2:0] CODE_OK = 3'd0;
  localparam logic [2:0] CODE_RETRY_LIMIT = 3'd1;
  localparam logic [2:0] CODE_RF_UNCORRECTABLE = 3'd2;

  typedef struct packed {
    logic             pass;
    logic [2:0]       slot;
    logic [4:0]       tag;
    logic [4:0]       vd;
    logic             load;
    logic             store;
    logic             use_b;
    logic [LANES-1:0] masked;
  } stage_t;

  typedef struct packed {
    logic rf_corrected;
    logic rf_uncorrectable;
  } flags_t;

  // OPERATION QUEUE
  logic [4:0]       accept_tag;
  logic             accept;
  logic             accept_index;
  logic             op_illegal;
  logic             op_use_b;
  logic [1:0]       entry_valid;
  logic [1:0]       entry_valid_next;
  logic [3:0]       entry_opcode [2];
  logic             entry_imm [2];
  logic [4:0]       entry_vd [2];
  logic [4:0]       entry_va [2];
  logic [4:0]       entry_vb [2];
  logic [15:0]      entry_scalar [2];
  logic [7:0]       entry_id [2];
  logic [4:0]       entry_tag [2];
  logic             entry_illegal [2];
  logic             entry_load [2];
  logic             entry_store [2];
  logic             entry_use_b [2];
  logic             entry_allocated [2];
  logic [4:0]       entry_position [2];    // next slot to issue, 16 when all are issued
  logic [4:0]       entry_start [2];       // first unmasked element
  logic [3:0]       entry_retries [2];
  logic [7:0]       entry_present [2];     // load beats held in the result buffer

  // ISSUE
  logic             oldest;
  logic             oldest_open;
  logic             youngest_open;
  logic             candidate;
  logic             candidate_open;
  logic             completion_room;
  logic             candidate_go;
  logic             allocate;
  logic             retire_illegal;
  logic             issue_load;
  logic [2:0]       candidate_slot;
  logic             candidate_pass;
  logic [LANES-1:0] candidate_masked;
  logic             issue_fire;
  logic             issue_free;
  logic             issue_valid;
  logic             issue_take;
  logic [4:0]       issue_va;
  logic [4:0]       issue_vb;
  stage_t           issue;
  logic             issue_valid_next;
  logic             issue_take_next;
  logic [4:0]       issue_va_next;
  logic [4:0]       issue_vb_next;
  stage_t           issue_next;

  // SLOT PIPELINE, RD TO CM
  logic [7:1]       stage_valid;
  stage_t [7:1]     stage;
  flags_t [7:4]     flags;
  flags_t           ec_flags;
  logic             operand_rb_counted;
  logic             operand_rb_corrected;
  logic             operand_rb_uncorrectable;
  /* verilator lint_off UNUSEDSIGNAL */
  stage_t           cm;                  // operand use is needed up to EC only
  /* verilator lint_on UNUSEDSIGNAL */
  logic             cm_retry_allowed;
  logic [LANES-1:0] cm_masked;

  // COMPARE AND COMMIT
  logic             cm_active;
  logic [LANES-1:0] lane_pass;
  logic [LANES-1:0] lane_ok;
  logic             lower_pass;
  logic [LANES-1:0] first_fail;
  logic [LANES-1:0] commit;
  logic             slot_pass;
  logic             failure;
  logic             operand_failure;
  logic             retry;
  logic             finish;
  logic             store_commit;
  logic [1:0]       fail_lane;
  logic [4:0]       fail_element;
  logic             mismatch_found;

  // CM OUTCOME, APPLIED ONE CYCLE LATER
  logic             result_valid;
  logic [1:0]       result_index;
  logic [2:0]       result_code;
  logic [4:0]       result_element;
  logic [3:0]       result_retries;
  logic             beat_commit;
  logic [1:0]       beat_commit_index;

  // RESULT BUFFER PORTS
  logic             operand_read;
  logic             wb_write;
  logic             compare_read;
  logic             drain_read;
  logic [4:0]       drain_tag;
  logic [2:0]       drain_slot;
  logic [LANES-1:0] drain_lanes;
  logic             drain_access;
  logic [2:0]       drain_access_slot;

  // MACRO CONTROLS FOR THE NEXT CYCLE
  logic             operand_read_next;
  logic [LANES*7-1:0] beat_flip_check;
  logic             beat_write_next;
  logic             wb_write_next;
  logic             compare_slot_next;
  logic             compare_read_next;
  logic             rfc_write_next;
  logic             rbc_a_select;
  logic [LANES-1:0] rbc_a_lane_mask;

  // DECODE
  assign accept = op_valid & op_ready;
  assign accept_index = accept_tag[0];
  assign op_illegal = (op_data[3:1] == 3'b111) | (|op_data[63:44]);

  always_comb begin
    case (op_data[3:0])
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd10, 4'd11: op_use_b = 1'b1;
      4'd5, 4'd6, 4'd7, 4'd8: op_use_b = ~op_data[4];
      default: op_use_b = 1'b0;
    endcase
  end

  // ISSUE CANDIDATE
  // With both entries valid, the entry that the next accept would fill holds the older operation.
  assign oldest = entry_valid[accept_index] ? accept_index : ~accept_index;
  assign oldest_open = entry_valid[oldest] & ~entry_position[oldest][4];
  assign youngest_open = entry_valid[~oldest] & ~entry_position[~oldest][4];
  assign candidate = oldest_open ? oldest : ~oldest;
  assign candidate_open = oldest_open | youngest_open;
  assign candidate_slot = entry_position[candidate][2:0];
  assign candidate_pass = entry_position[candidate][3];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      candidate_masked[lane] = (6'(candidate_slot) * 6'(LANES) + 6'(lane)) < 6'(entry_start[candidate]);
    end
  end

  // A load slot without its beat waits in the issue register.
  assign issue_fire = issue_valid & ~(issue_take & ~beat_valid);
  assign issue_free = ~issue_valid | issue_fire;
  assign candidate_go = issue_free & candidate_open & (entry_allocated[candidate] | completion_room);
  assign allocate = candidate_go & ~entry_allocated[candidate];
  assign retire_illegal = candidate_go & entry_illegal[candidate];
  assign issue_load = candidate_go & ~entry_illegal[candidate];

  // OPERATION QUEUE STATE
  always_comb begin
    entry_valid_next = entry_valid;
    if (result_valid) begin
      entry_valid_next[result_index[0]] = 1'b0;
    end
    if (retire_illegal) begin
      entry_valid_next[candidate] = 1'b0;
    end
    if (accept) begin
      entry_valid_next[accept_index] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_tag <= 5'd0;
      op_ready <= 1'b0;
      entry_valid <= 2'b00;
    end else begin
      accept_tag <= accept_tag + 5'(accept);
      op_ready <= cfg_valid & cfg_enable & ~entry_valid_next[accept_tag[0] ^ accept];
      entry_valid <= entry_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_opcode[accept_index] <= op_data[3:0];
      entry_imm[accept_index] <= op_data[4];
      entry_vd[accept_index] <= op_data[9:5];
      entry_va[accept_index] <= op_data[14:10];
      entry_vb[accept_index] <= op_data[19:15];
      entry_scalar[accept_index] <= op_data[35:20];
      entry_id[accept_index] <= op_data[43:36];
      entry_tag[accept_index] <= accept_tag;
      entry_illegal[accept_index] <= op_illegal;
      entry_load[accept_index] <= ~op_illegal & (op_data[3:0] == OPCODE_LOAD);
      entry_store[accept_index] <= ~op_illegal & (op_data[3:0] == OPCODE_STORE);
      entry_use_b[accept_index] <= op_use_b;
    end
  end

  // A failure restarts both entries in the cycle the compare resolves, so the reissue reads at t+9.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 2; index++) begin
        entry_allocated[index] <= 1'b0;
        entry_position[index] <= 5'd0;
        entry_start[index] <= 5'd0;
        entry_retries[index] <= 4'd0;
        entry_present[index] <= 8'd0;
      end
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (accept && accept_index == 1'(index)) begin
          entry_allocated[index] <= 1'b0;
          entry_position[index] <= 5'd0;
          entry_start[index] <= 5'd0;
          entry_retries[index] <= 4'd0;
          entry_present[index] <= 8'd0;
        end else begin
          if (allocate && candidate == 1'(index)) begin
            entry_allocated[index] <= 1'b1;
          end
          if (failure && cm.tag[0] == 1'(index)) begin
            entry_position[index] <= retry ? 5'd0 : 5'd16;
          end else if (failure) begin
            entry_position[index] <= 5'd0;
          end else if (issue_load && candidate == 1'(index)) begin
            entry_position[index] <= entry_position[index] + 5'd1;
          end
          if (retry && cm.tag[0] == 1'(index)) begin
            entry_start[index] <= fail_element;
            entry_retries[index] <= entry_retries[index] + 4'd1;
          end
          if (beat_take && issue.tag[0] == 1'(index)) begin
            entry_present[index][issue.slot] <= 1'b1;
          end
        end
      end
    end
  end

  // ISSUE REGISTER (IS)
  // The next state is spelled out, because the macro controls of IS are registered from it.
  assign issue_valid_next = ~failure & (issue_free ? issue_load : issue_valid);

  always_comb begin
    issue_next = issue;
    issue_take_next = issue_take;
    issue_va_next = issue_va;
    issue_vb_next = issue_vb;
    if (issue_free) begin
      issue_next.pass = candidate_pass;
      issue_next.slot = candidate_slot;
      issue_next.tag = entry_tag[candidate];
      issue_next.vd = entry_vd[candidate];
      issue_next.load = entry_load[candidate];
      issue_next.store = entry_store[candidate];
      issue_next.use_b = entry_use_b[candidate];
      issue_next.masked = candidate_masked;
      issue_take_next = entry_load[candidate] & ~candidate_pass & ~entry_present[candidate][candidate_slot];
      issue_va_next = entry_va[candidate];
      issue_vb_next = entry_vb[candidate];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    issue <= issue_next;
    issue_take <= issue_take_next;
    issue_va <= issue_va_next;
    issue_vb <= issue_vb_next;
    if (issue_free) begin
      is_op <= entry_opcode[candidate];
      is_imm <= entry_imm[candidate];
      is_scalar <= entry_scalar[candidate];
    end
  end

  // A load's first pass only writes its beat, so the lanes see no slot then.
  assign is_valid = issue_valid & ~(issue.load & ~issue.pass);
  assign is_pass = issue.pass;
  assign is_load_operand = issue.load;

  assign beat_take = issue_fire & issue_take;
  assign operand_read = issue_valid & issue.load & issue.pass;

  // SLOT PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 7'd0;
    end else begin
      stage_valid[1] <= is_valid & ~squash;
      for (int index = 2; index <= 7; index++) begin
        stage_valid[index] <= stage_valid[index-1] & ~squash;
      end
    end
  end

  always_ff @(posedge clk) begin
    stage[1] <= issue;
    for (int index = 2; index <= 7; index++) begin
      stage[index] <= stage[index-1];
    end
  end

  // DECODER FLAGS OF THE OPERANDS
  // The lanes register their EC decoder flags, so the flags arrive here in RT. Register file flags
  // travel with the slot and count at CM, so reads of squashed slots are not counted. A load
  // operand is qualified in EC and counts one cycle later, apart from its compare read, which
  // counts at CM.
  assign ec_flags.rf_corrected = ~stage[3].load & (|(ec_a_corrected | (ec_b_corrected & {LANES{stage[3].use_b}})));
  assign ec_flags.rf_uncorrectable = ~stage[3].load & (|(ec_a_uncorrectable | (ec_b_uncorrectable & {LANES{stage[3].use_b}})));
  assign operand_rb_corrected = operand_rb_counted & (|ec_a_corrected);
  assign operand_rb_uncorrectable = operand_rb_counted & (|ec_a_uncorrectable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_rb_counted <= 1'b0;
    end else begin
      operand_rb_counted <= stage_valid[2] & stage[2].load & ~squash;
    end
  end

  always_ff @(posedge clk) begin
    flags[4] <= ec_flags;
    for (int index = 5; index <= 7; index++) begin
      flags[index] <= flags[index-1];
    end
    cm_retry_allowed <= entry_retries[stage[6].tag[0]] < cfg_retry_limit;
  end

  // COMPARE AND COMMIT (CM)
  assign cm = stage[7];
  assign cm_masked = cm.masked;
  assign cm_active = stage_valid[7] & cm.pass & ~squash;

  // Lane L commits only when lanes 0 to L all pass, so nothing after the first failing element is written.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pass[lane] = cm_masked[lane] | (compare_match[lane] & ~compare_operand_uncorrectable[lane]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lower_pass = 1'b1;
      for (int lower = 0; lower < lane; lower++) begin
        lower_pass = lower_pass & lane_pass[lower];
      end
      lane_ok[lane] = lower_pass & lane_pass[lane];
      first_fail[lane] = lower_pass & ~lane_pass[lane];
    end
  end

  assign commit = {LANES{cm_active & ~cm.store}} & lane_ok & ~cm.masked;
  assign slot_pass = lane_ok[LANES-1];
  assign failure = cm_active & ~slot_pass;
  assign store_commit = cm_active & cm.store & slot_pass & ~cm.masked[0];
  assign finish = cm_active & slot_pass & (cm.slot == 3'd7);
  assign operand_failure = ~cm.load & (|(first_fail & compare_operand_uncorrectable));
  assign retry = failure & cm_retry_allowed & ~operand_failure;
  assign mismatch_found = cm_active & (|(~cm.masked & (~compare_match | (compare_operand_uncorrectable & {LANES{cm.load}}))));

  always_comb begin
    fail_lane = 2'd0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (first_fail[lane]) begin
        fail_lane = 2'(lane);
      end
    end
  end

  // A store reissues its whole failing slot, because its unit is the beat.
  assign fail_element = 5'(cm.slot) * 5'(LANES) + (cm.store ? 5'd0 : 5'(fail_lane));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      squash <= 1'b0;
      result_valid <= 1'b0;
      beat_commit <= 1'b0;
    end else begin
      squash <= failure;
      result_valid <= finish | (failure & ~retry);
      beat_commit <= store_commit;
    end
  end

  always_ff @(posedge clk) begin
    result_index <= cm.tag[1:0];
    result_code <= ~failure ? CODE_OK : operand_failure ? CODE_RF_UNCORRECTABLE : CODE_RETRY_LIMIT;
    result_element <= failure ? fail_element : 5'd0;
    result_retries <= entry_retries[cm.tag[0]];
    beat_commit_index <= cm.tag[1:0];
  end

  // REGISTER FILE WRITE AT t+7
  // The lane enables and the check bit masks stay on the compare path, every other control is
  // registered.
  assign rf_write = commit;

  always_comb begin
    rfc_write_mask = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      rfc_write_mask[7*lane +: 7] = {7{commit[lane]}};
    end
  end

  // RESULT BUFFER PORT A
  // First-pass results write at WB; a load's beat writes and operand reads use IS of its own slots.
  // The write of a slot that a failure squashes still takes place (see the port A controls).
  assign wb_write = stage_valid[6] & ~stage[6].pass & ~(&stage[6].masked);

  // RESULT BUFFER PORT B
  // Compare reads are latched at t+4; the store drain takes the free cycles.
  assign compare_read = stage_valid[4] & stage[4].pass & ~(&stage[4].masked);

  // MACRO CONTROLS, ONE CYCLE AHEAD
  // Each control is computed from the slot one stage before its access. A failure in CM squashes
  // the next cycle, so it clears the issue and commit enables here. The drain is told of every slot
  // that may compare, squashed or not, to keep the compare path out of the drain.
  assign rf_a_read_next = issue_valid_next & ~issue_next.load;
  assign rf_b_read_next = issue_valid_next & issue_next.use_b;
  assign rf_a_address_next = {issue_va_next, issue_next.slot};
  assign rf_b_address_next = {issue_vb_next, issue_next.slot};
  assign rf_write_address_next = {stage[6].vd, stage[6].slot};
  assign operand_read_next = issue_valid_next & issue_next.load & issue_next.pass;
  assign beat_write_next = issue_valid_next & issue_take_next & beat_valid_next;
  // Nor does it cancel the next first-pass write. That slot belongs to a younger operation, which
  // the failure restarts and whose first pass writes the word again before any read of it, and a
  // younger operation holds no committed store beat.
  assign wb_write_next = stage_valid[5] & ~stage[5].pass & ~squash & ~(&stage[5].masked);
  assign compare_slot_next = stage_valid[3] & stage[3].pass & ~(&stage[3].masked);
  // A failing compare does not cancel the next compare read: the slot read is squashed in the
  // next cycle, its result is never used, and the drain keeps off port B in that cycle anyway.
  // This keeps the compare off the path to every lane's port B enable.
  assign compare_read_next = compare_slot_next & ~squash;
  assign rfc_write_next = stage_valid[6] & stage[6].pass & ~stage[6].store & ~squash & ~failure;
  assign rb_a_enable_next = wb_write_next ? ~stage[5].masked : {LANES{beat_write_next | operand_read_next}};
  assign rb_a_write_next = wb_write_next | beat_write_next;
  assign rb_a_select_next = wb_write_next;
  assign rb_a_address_next = wb_write_next ? {stage[5].tag, stage[5].slot} : {issue_next.tag, issue_next.slot};
  assign rb_b_enable_next = compare_read_next ? ~stage[3].masked : {LANES{drain_read}};
  assign rb_b_address_next = compare_read_next ? {stage[3].tag, stage[3].slot} : {drain_tag, drain_slot};

  // CHECK BIT MACRO CONTROLS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rfc_a_read <= 1'b0;
      rfc_b_read <= 1'b0;
      rfc_write <= 1'b0;
      rbc_a_enable <= 1'b0;
      rbc_a_write <= 1'b0;
      rbc_b_enable <= 1'b0;
      drain_access <= 1'b0;
    end else begin
      rfc_a_read <= rf_a_read_next;
      rfc_b_read <= rf_b_read_next;
      rfc_write <= rfc_write_next;
      rbc_a_enable <= wb_write_next | beat_write_next | operand_read_next;
      rbc_a_write <= rb_a_write_next;
      rbc_b_enable <= compare_read_next | drain_read;
      drain_access <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    rfc_a_address <= rf_a_address_next;
    rfc_b_address <= rf_b_address_next;
    rfc_write_address <= rf_write_address_next;
    rbc_a_address <= rb_a_address_next;
    rbc_a_select <= rb_a_select_next;
    rbc_a_lane_mask <= wb_write_next ? ~stage[5].masked : '1;
    rbc_b_address <= rb_b_address_next;
    drain_access_slot <= drain_slot;
  end

  always_comb begin
    rbc_a_write_data = '0;
    rbc_a_write_mask = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      rbc_a_write_data[7*lane +: 7] = rbc_a_select ? rb_write_check[7*lane +: 7]
                                                   : beat_check[7*lane +: 7] ^ beat_flip_check[7*lane +: 7];
      rbc_a_write_mask[7*lane +: 7] = {7{rbc_a_lane_mask[lane]}};
    end
  end

  // EVENTS
  assign drain_lanes = {LANES{drain_push}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_mismatch <= 1'b0;
      ev_retry <= 1'b0;
      ev_rf_corrected <= 1'b0;
      ev_rf_uncorrected <= 1'b0;
      ev_rb_corrected <= 1'b0;
      ev_rb_uncorrected <= 1'b0;
    end else begin
      ev_mismatch <= mismatch_found;
      ev_retry <= retry;
      ev_rf_corrected <= stage_valid[7] & ~squash & flags[7].rf_corrected;
      ev_rf_uncorrected <= stage_valid[7] & ~squash & flags[7].rf_uncorrectable;
      ev_rb_corrected <= operand_rb_corrected
                         | (cm_active & (|(~cm.masked & rb_corrected)))
                         | (|(drain_lanes & rb_corrected));
      ev_rb_uncorrected <= operand_rb_uncorrectable
                           | (cm_active & (|(~cm.masked & rb_uncorrectable)))
                           | (|(drain_lanes & rb_uncorrectable));
    end
  end

  // COMPLETION QUEUE AND STORE DRAIN
  vxu_seq_completion #(.LANES(LANES)) u_completion (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .allocate                 (allocate),
    .allocate_tag             (entry_tag[candidate]),
    .allocate_id              (entry_id[candidate]),
    .allocate_store           (entry_store[candidate]),
    .allocate_illegal         (entry_illegal[candidate]),
    .room                     (completion_room),
    .result_valid             (result_valid),
    .result_index             (result_index),
    .result_code              (result_code),
    .result_element           (result_element),
    .result_retries           (result_retries),
    .beat_commit              (beat_commit),
    .beat_commit_index        (beat_commit_index),
    .compare_read             (compare_slot_next),
    .drain_read               (drain_read),
    .drain_tag                (drain_tag),
    .drain_slot               (drain_slot),
    .drain_push               (drain_push),
    .store_count              (store_count),
    .store_sent               (store_sent),
    .store_sent_uncorrectable (store_sent_uncorrectable),
    .cpl_valid                (cpl_valid),
    .cpl_ready                (cpl_ready),
    .cpl_status               (cpl_status),
    .ev_completion            (ev_completion),
    .ev_failure               (ev_failure),
    .ev_failure_code          (ev_failure_code),
    .ev_failure_element       (ev_failure_element),
    .ev_failure_tag           (ev_failure_tag),
    .ev_failure_id            (ev_failure_id)
  );

  // ERROR INJECTION
  vxu_seq_injector #(.LANES(LANES)) u_injector (
    .clk               (clk),
    .rst_n             (rst_n),
    .inj_armed         (inj_armed),
    .inj_rearm         (inj_rearm),
    .inj_repeat        (inj_repeat),
    .inj_target        (inj_target),
    .inj_pass          (inj_pass),
    .inj_lane          (inj_lane),
    .inj_slot          (inj_slot),
    .inj_check         (inj_check),
    .inj_fired         (inj_fired),
    .inj_spent         (inj_spent),
    .squash            (squash),
    .x1_valid          (stage_valid[4]),
    .x1_pass           (stage[4].pass),
    .x1_slot           (stage[4].slot),
    .x1_masked         (stage[4].masked),
    .x2_valid          (stage_valid[5]),
    .x2_pass           (stage[5].pass),
    .x2_slot           (stage[5].slot),
    .x2_masked         (stage[5].masked),
    .wb_valid          (stage_valid[6]),
    .wb_pass           (stage[6].pass),
    .wb_store          (stage[6].store),
    .wb_slot           (stage[6].slot),
    .wb_masked         (stage[6].masked),
    .drain_access      (drain_access),
    .drain_access_slot (drain_access_slot),
    .encoder_inject    (encoder_inject),
    .encoder_fired     (encoder_fired),
    .port_a_write      (rbc_a_write),
    .port_a_select     (rbc_a_select),
    .port_a_slot       (rbc_a_address[2:0]),
    .commit            (commit),
    .result_next       (inj_result_next),
    .rf_write_next     (inj_rf_write_next),
    .rb_write_next     (inj_rb_write_next),
    .rb_read_next      (inj_rb_read_next),
    .beat_next         (inj_beat_next),
    .flip_beat_check   (beat_flip_check)
  );

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(wb_write && (beat_take || operand_read)))
        else $error("two accesses on result buffer port A");
      assert (!(compare_read && drain_access))
        else $error("two accesses on result buffer port B");
      assert (!(rbc_a_write && rbc_a_enable && rbc_b_enable && rbc_a_address == rbc_b_address))
        else $error("write and read of one result buffer word in one cycle");
      assert (rbc_a_enable == (wb_write | beat_take | operand_read) && rbc_a_select == wb_write)
        else $error("registered result buffer port A control differs from its slot");
      assert (rbc_b_enable == (compare_read | drain_access))
        else $error("registered result buffer port B control differs from its slot");
      assert (rfc_a_read == (issue_valid & ~issue.load) && rfc_write == (cm_active & ~cm.store))
        else $error("registered register file control differs from its slot");
      assert (!(beat_take && (entry_present[issue.tag[0]][issue.slot] || beat_slot != issue.slot)))
        else $error("load beat taken twice or out of order");
      assert (!(squash && ((|rf_write) || store_commit)))
        else $error("squashed slot committed");
    end
  end

endmodule
