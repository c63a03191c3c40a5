package vxu_model_pkg;

  // SIZES
`ifdef VXU_LANES
  localparam int LANES = `VXU_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam int SLOTS = 8;
  localparam int ELEMENTS = LANES * SLOTS;
  localparam int REGISTERS = 32;

  // OPCODES
  localparam logic [3:0] OP_VADD = 4'd0;
  localparam logic [3:0] OP_VSUB = 4'd1;
  localparam logic [3:0] OP_VAND = 4'd2;
  localparam logic [3:0] OP_VOR = 4'd3;
  localparam logic [3:0] OP_VXOR = 4'd4;
  localparam logic [3:0] OP_VSLL = 4'd5;
  localparam logic [3:0] OP_VSRL = 4'd6;
  localparam logic [3:0] OP_VSRA = 4'd7;
  localparam logic [3:0] OP_VROL = 4'd8;
  localparam logic [3:0] OP_VMOV = 4'd9;
  localparam logic [3:0] OP_VMULQ = 4'd10;
  localparam logic [3:0] OP_VMAC = 4'd11;
  localparam logic [3:0] OP_VLD = 4'd12;
  localparam logic [3:0] OP_VST = 4'd13;

  // COMPLETION CODES
  localparam logic [2:0] CODE_OK = 3'd0;
  localparam logic [2:0] CODE_RETRY_LIMIT = 3'd1;
  localparam logic [2:0] CODE_RF_UNCORRECTABLE = 3'd2;
  localparam logic [2:0] CODE_STORE_UNCORRECTABLE = 3'd3;
  localparam logic [2:0] CODE_ILLEGAL = 3'd4;

  // INJECTION TARGETS
  localparam int TARGET_RESULT = 0;
  localparam int TARGET_RF_WRITE = 1;
  localparam int TARGET_RB_WRITE = 2;
  localparam int TARGET_STORE_READ = 3;
  localparam int TARGET_LOAD_ENCODER = 4;

  // COUNTERS
  localparam int COUNT_MISMATCHES = 0;
  localparam int COUNT_RETRIES = 1;
  localparam int COUNT_FAILURES = 2;
  localparam int COUNT_RF_CORRECTED = 3;
  localparam int COUNT_RF_UNCORRECTED = 4;
  localparam int COUNT_RB_CORRECTED = 5;
  localparam int COUNT_RB_UNCORRECTED = 6;
  localparam int COUNT_COMPLETIONS = 7;
  localparam int COUNT_INJECTIONS = 8;
  localparam int COUNTERS = 9;

  // IRQ_STATUS BITS
  localparam int IRQ_FAIL = 0;
  localparam int IRQ_UNCORRECTABLE = 1;
  localparam int IRQ_CORRECTED = 2;

  // ENCODING
  function automatic logic [63:0] encode(logic [3:0] opcode, logic imm, int vd, int va, int vb,
                                         logic [15:0] scalar, logic [7:0] id);
    logic [63:0] word;
    word = '0;
    word[3:0] = opcode;
    word[4] = imm;
    word[9:5] = 5'(vd);
    word[14:10] = 5'(va);
    word[19:15] = 5'(vb);
    word[35:20] = scalar;
    word[43:36] = id;
    return word;
  endfunction

  function automatic bit is_legal(logic [63:0] word);
    return word[63:44] == '0 && word[3:0] <= OP_VST;
  endfunction

  function automatic bit is_load(logic [63:0] word);
    return is_legal(word) && word[3:0] == OP_VLD;
  endfunction

  function automatic bit writes_registers(logic [63:0] word);
    return is_legal(word) && word[3:0] != OP_VST;
  endfunction

  function automatic bit uses_a(logic [63:0] word);
    return is_legal(word) && word[3:0] != OP_VLD;
  endfunction

  function automatic bit uses_b(logic [63:0] word);
    logic [3:0] opcode;
    opcode = word[3:0];
    if (!is_legal(word)) return 0;
    if (opcode <= OP_VXOR) return 1;
    if (opcode >= OP_VSLL && opcode <= OP_VROL) return !word[4];
    return opcode == OP_VMULQ || opcode == OP_VMAC;
  endfunction

  function automatic logic [31:0] status_word(logic [7:0] id, logic [2:0] code, int element,
                                              int retries, int beats);
    logic [31:0] word;
    word = '0;
    word[7:0] = id;
    word[10:8] = code;
    word[15:11] = 5'(element);
    word[19:16] = 4'(retries);
    word[23:20] = 4'(beats);
    return word;
  endfunction

  // ARITHMETIC
  function automatic logic [31:0] q15(logic [31:0] accumulator, logic signed [31:0] product);
    longint rounded;
    longint total;
    rounded = (longint'(product) + 64'sd16384) >>> 15;
    total = longint'(signed'(accumulator)) + rounded;
    if (total > 32767) total = 32767;
    if (total < -32768) total = -32768;
    return 32'(total);
  endfunction

  function automatic logic signed [31:0] product16(logic [15:0] left, logic [15:0] right);
    return 32'(signed'(left)) * 32'(signed'(right));
  endfunction

  function automatic logic [31:0] element_result(logic [3:0] opcode, logic imm, logic [31:0] a,
                                                 logic [31:0] b, logic [15:0] scalar);
    logic [4:0] amount;
    amount = imm ? scalar[4:0] : b[4:0];
    case (opcode)
      OP_VADD: return a + b;
      OP_VSUB: return a - b;
      OP_VAND: return a & b;
      OP_VOR: return a | b;
      OP_VXOR: return a ^ b;
      OP_VSLL: return a << amount;
      OP_VSRL: return a >> amount;
      OP_VSRA: return 32'($signed(a) >>> amount);
      OP_VROL: return (a << amount) | (amount == 0 ? 32'd0 : a >> (6'd32 - 6'(amount)));
      OP_VMOV: return a;
      OP_VMULQ: return q15(32'd0, product16(a[15:0], b[15:0]));
      OP_VMAC: return q15(a, product16(b[15:0], scalar));
      default: return a;
    endcase
  endfunction

  function automatic int flip_weight(logic [31:0] data, logic [6:0] check);
    return $countones(data) + $countones(check);
  endfunction

  // OUTCOME OF ONE OPERATION
  class vxu_outcome;
    int unsigned sequence_number;
    logic [63:0] word;
    logic [31:0] status;
    bit load;
    bit store;
    bit writes;
    int destination;
    int tag;
    int beats;                              // store beats the port must carry
    logic [127:0] beat_data[SLOTS];
    logic [LANES-1:0] beat_known[SLOTS];    // lanes whose word is checked
    bit ambiguous;                          // the documents do not fix this case
    string note;
  endclass

  // ARCHITECTURAL STATE AND COUNTERS
  class vxu_model;
    logic [31:0] value[REGISTERS][ELEMENTS];
    bit known[REGISTERS][ELEMENTS];
    int flips[REGISTERS][ELEMENTS];         // inverted bits of the stored code word

    bit enable;
    int retry_limit;

    bit inject_armed;
    bit inject_repeat;
    int inject_target;
    int inject_pass;
    int inject_lane;
    int inject_slot;
    logic [31:0] inject_data;
    logic [6:0] inject_check;

    int count[COUNTERS];
    logic [31:0] last_error;
    logic [2:0] irq_events;
    int unsigned accepted;

    function new();
      for (int r = 0; r < REGISTERS; r++) begin
        for (int e = 0; e < ELEMENTS; e++) begin
          value[r][e] = '0;
          known[r][e] = 0;
          flips[r][e] = 0;
        end
      end
      enable = 1;
      retry_limit = 3;
      irq_events = '0;
      core_reset();
    endfunction

    // RESETS AND CONFIGURATION
    function void core_reset();
      disarm();
      clear_counters();
      accepted = 0;
    endfunction

    function void clear_counters();
      for (int i = 0; i < COUNTERS; i++) count[i] = 0;
      last_error = '0;
    endfunction

    function void configure(logic [31:0] control);
      enable = control[0];
      retry_limit = int'(control[7:4]);
    endfunction

    function void arm(bit repeat_mode, int target, int pass, int lane, int slot, logic [31:0] data,
                      logic [6:0] check);
      inject_armed = 1;
      inject_repeat = repeat_mode;
      inject_target = target;
      inject_pass = pass;
      inject_lane = lane;
      inject_slot = slot;
      inject_data = data;
      inject_check = check;
    endfunction

    function void disarm();
      inject_armed = 0;
      inject_repeat = 0;
      inject_target = 0;
      inject_pass = 0;
      inject_lane = 0;
      inject_slot = 0;
      inject_data = '0;
      inject_check = '0;
    endfunction

    // COPY
    // Every member is a value, so a shallow copy is a full one.
    function vxu_model copy();
      vxu_model other;
      other = new this;
      return other;
    endfunction

    // REGISTER ACCESS
    function void forget(int vreg);
      for (int e = 0; e < ELEMENTS; e++) known[vreg][e] = 0;
    endfunction

    // COUNTING
    function void add_count(int counter, int amount);
      count[counter] = count[counter] + amount > 65535 ? 65535 : count[counter] + amount;
    endfunction

    // EXECUTION
    // Runs one accepted operation in program order. The injector state must be
    // the core's at the time the operation issues.
    function vxu_outcome execute(logic [63:0] word, logic [127:0] load_beats[SLOTS]);
      vxu_outcome outcome;
      logic [3:0] opcode;
      int vd;
      int va;
      int vb;
      logic [31:0] result[ELEMENTS];
      bit result_known[ELEMENTS];
      int read_weight[ELEMENTS];
      bit slot_corrected[SLOTS];
      bit slot_uncorrectable[SLOTS];
      int rf_bad_element;
      int mismatch_element;
      bit mismatch_recurs;
      int failing_element;
      logic [2:0] code;
      int retries;
      int failed_attempts;
      int commit_limit;
      int injections;
      int rf_corrected;
      int rf_uncorrected;
      int rb_corrected;
      int rb_uncorrected;
      int store_bad_slot;
      int store_bad_lane;
      bit target_matches;
      int target_element;
      bit inject_live;
      bit event_here;
      bit spoiled;
      int first_element;
      int mismatches;

      outcome = new();
      outcome.word = word;
      outcome.beats = 0;
      for (int s = 0; s < SLOTS; s++) begin
        outcome.beat_data[s] = '0;
        outcome.beat_known[s] = '0;
      end
      opcode = word[3:0];
      vd = int'(word[9:5]);
      va = int'(word[14:10]);
      vb = int'(word[19:15]);
      outcome.destination = vd;
      outcome.tag = int'(accepted % 32);
      accepted++;
      add_count(COUNT_COMPLETIONS, 1);

      if (!is_legal(word)) begin
        outcome.status = status_word(word[43:36], CODE_ILLEGAL, 0, 0, 0);
        return outcome;
      end
      outcome.load = opcode == OP_VLD;
      outcome.store = opcode == OP_VST;
      outcome.writes = !outcome.store;

      // results and register file reads
      rf_bad_element = -1;
      for (int s = 0; s < SLOTS; s++) begin
        slot_corrected[s] = 0;
        slot_uncorrectable[s] = 0;
      end
      for (int e = 0; e < ELEMENTS; e++) begin
        read_weight[e] = 0;
        if (uses_a(word)) read_weight[e] = flips[va][e];
        if (uses_b(word) && flips[vb][e] > read_weight[e]) read_weight[e] = flips[vb][e];
        if (read_weight[e] == 1) slot_corrected[e / LANES] = 1;
        if (read_weight[e] >= 2) begin
          slot_uncorrectable[e / LANES] = 1;
          if (rf_bad_element < 0) rf_bad_element = e;
        end
        if (read_weight[e] >= 3) begin
          outcome.ambiguous = 1;
          outcome.note = "register file word with three or more inverted bits";
        end
        if (outcome.load) begin
          result[e] = load_beats[e / LANES][32 * (e % LANES) +: 32];
          result_known[e] = 1;
        end else begin
          result[e] = element_result(opcode, word[4], value[va][e], value[vb][e], word[35:20]);
          result_known[e] = known[va][e] && (!uses_b(word) || known[vb][e]);
        end
      end

      // injected fault
      mismatch_element = -1;
      mismatch_recurs = 0;
      injections = 0;
      rf_corrected = 0;
      rf_uncorrected = 0;
      rb_corrected = 0;
      rb_uncorrected = 0;
      store_bad_slot = -1;
      store_bad_lane = -1;
      target_matches = 0;
      mismatches = 0;
      inject_live = inject_armed && inject_lane < LANES;
      target_element = LANES * inject_slot + inject_lane;
      if (inject_live) begin
        case (inject_target)
          TARGET_RESULT: begin
            if (outcome.load && inject_pass == 0) begin
              outcome.ambiguous = 1;
              outcome.note = "first-pass result injection on a load";
            end else if (rf_bad_element >= 0 && inject_pass == 1 && inject_slot > rf_bad_element / LANES) begin
              // The failure squashes these slots, and a squashed slot is no event (interface note,
              // Error injection), so the injector stays armed for the next operation.
            end else begin
              target_matches = 1;
              if (inject_pass == 1) target_element = LANES * inject_slot + (inject_lane + LANES - 1) % LANES;
              if (inject_data != 0) begin
                mismatch_element = target_element;
                mismatch_recurs = inject_repeat;
              end
            end
          end
          TARGET_RB_WRITE: begin
            target_matches = 1;
            case (flip_weight(inject_data, inject_check))
              0: ;
              1: rb_corrected = outcome.load || outcome.store ? 2 : 1;
              2: begin
                mismatch_element = target_element;
                mismatch_recurs = inject_repeat || outcome.load;
              end
              default: begin
                outcome.ambiguous = 1;
                outcome.note = "result buffer word with three or more inverted bits";
              end
            endcase
          end
          TARGET_LOAD_ENCODER: begin
            if (outcome.load) begin
              target_matches = 1;
              if (inject_repeat) begin
                outcome.ambiguous = 1;
                outcome.note = "repeated load encoder injection stalls the load";
              end
            end
          end
          default: ;
        endcase
      end

      // attempts
      code = CODE_OK;
      retries = 0;
      failed_attempts = 0;
      failing_element = 0;
      commit_limit = ELEMENTS;
      if (rf_bad_element >= 0) begin
        if (rb_corrected > 0) begin
          outcome.ambiguous = 1;
          outcome.note = "corrected result buffer word in an operation with an uncorrectable operand";
        end

        // Each attempt ends at the uncorrectable operand unless an injected mismatch comes first. The
        // compare that fails on the operand counts in MISMATCHES only if an unmasked element of its
        // slot also mismatches.
        first_element = 0;
        while (code == CODE_OK) begin
          event_here = target_matches && (failed_attempts == 0 || inject_repeat) && target_element >= first_element;
          spoiled = event_here && mismatch_element >= 0;
          if (event_here && (inject_target == TARGET_RESULT || inject_target == TARGET_RB_WRITE)) injections++;
          failing_element = spoiled && mismatch_element < rf_bad_element ? mismatch_element : rf_bad_element;
          if (spoiled && mismatch_element / LANES == failing_element / LANES) begin
            mismatches++;
            if (inject_target == TARGET_RB_WRITE) rb_uncorrected++;
          end
          for (int s = 0; s < SLOTS; s++) begin
            if (slot_uncorrectable[s]) rf_uncorrected++;
            if (slot_uncorrectable[s] && s <= failing_element / LANES) rf_uncorrected++;
            if (slot_corrected[s] && s < rf_bad_element / LANES) rf_corrected += 2;
            if (slot_corrected[s] && s >= rf_bad_element / LANES) begin
              outcome.ambiguous = 1;
              outcome.note = "corrected operand at or after an uncorrectable one";
            end
          end
          failed_attempts++;
          if (failing_element == rf_bad_element) begin
            code = CODE_RF_UNCORRECTABLE;
          end else if (retries < retry_limit) begin
            retries++;
            first_element = outcome.store ? LANES * (failing_element / LANES) : failing_element;
          end else begin
            code = CODE_RETRY_LIMIT;
          end
        end
        if (failed_attempts > 1 && rf_corrected > 0) begin
          outcome.ambiguous = 1;
          outcome.note = "corrected operand in an operation that reissues";
        end
        commit_limit = failing_element;
        add_count(COUNT_MISMATCHES, mismatches);
        add_count(COUNT_RETRIES, retries);
      end else if (mismatch_element >= 0) begin
        failed_attempts = mismatch_recurs ? retry_limit + 1 : 1;
        if (mismatch_recurs || retry_limit == 0) begin
          code = CODE_RETRY_LIMIT;
          retries = retry_limit;
          failing_element = mismatch_element;
          commit_limit = mismatch_element;
        end else begin
          retries = 1;
        end
        add_count(COUNT_MISMATCHES, failed_attempts);
        add_count(COUNT_RETRIES, retries);
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_corrected[s]) begin
            outcome.ambiguous = 1;
            outcome.note = "corrected operand in an operation that reissues";
          end
        end
        injections = (inject_target == TARGET_RESULT && inject_repeat) ? failed_attempts : 1;
        if (inject_target == TARGET_RB_WRITE) begin
          if (outcome.load) begin
            injections = 1;
            rb_uncorrected = 2 * failed_attempts;
          end else begin
            injections = inject_repeat ? failed_attempts : 1;
            rb_uncorrected = failed_attempts;
          end
        end
      end else begin
        for (int s = 0; s < SLOTS; s++) begin
          if (slot_corrected[s]) rf_corrected += 2;
        end
        if (target_matches) injections = 1;
      end

      // stores commit whole beats
      if (outcome.store && commit_limit < ELEMENTS) begin
        commit_limit = LANES * (commit_limit / LANES);
        failing_element = commit_limit;
      end

      // register file write injection acts on a committed word
      if (inject_live && inject_target == TARGET_RF_WRITE && outcome.writes
          && target_element < commit_limit) begin
        target_matches = 1;
        injections = injections + 1;
      end

      // store read injection acts on a beat that is sent
      if (inject_live && inject_target == TARGET_STORE_READ && outcome.store
          && LANES * inject_slot < commit_limit) begin
        target_matches = 1;
        injections = injections + 1;
        case (flip_weight(inject_data, inject_check))
          0: ;
          1: rb_corrected = rb_corrected + 1;
          2: begin
            rb_uncorrected = rb_uncorrected + 1;
            store_bad_slot = inject_slot;
            store_bad_lane = inject_lane;
          end
          default: begin
            outcome.ambiguous = 1;
            outcome.note = "store beat word with three or more inverted bits";
          end
        endcase
      end
      if (store_bad_slot >= 0) begin
        if (code != CODE_OK) begin
          outcome.ambiguous = 1;
          outcome.note = "uncorrectable store beat in a store that failed";
        end
        code = CODE_STORE_UNCORRECTABLE;
        failing_element = LANES * store_bad_slot;
      end

      // register file update
      if (outcome.writes) begin
        for (int e = 0; e < commit_limit; e++) begin
          value[vd][e] = result[e];
          known[vd][e] = result_known[e];
          flips[vd][e] = 0;
        end
        if (inject_live && inject_target == TARGET_RF_WRITE && target_element < commit_limit)
          flips[vd][target_element] = flip_weight(inject_data, inject_check);
      end

      // store beats
      if (outcome.store) begin
        outcome.beats = commit_limit / LANES;
        for (int s = 0; s < SLOTS; s++) begin
          for (int l = 0; l < LANES; l++) begin
            outcome.beat_data[s][32 * l +: 32] = value[va][LANES * s + l];
            outcome.beat_known[s][l] = known[va][LANES * s + l] && !(s == store_bad_slot && l == store_bad_lane);
          end
        end
      end

      // counters and events
      add_count(COUNT_RF_CORRECTED, rf_corrected);
      add_count(COUNT_RF_UNCORRECTED, rf_uncorrected);
      add_count(COUNT_RB_CORRECTED, rb_corrected);
      add_count(COUNT_RB_UNCORRECTED, rb_uncorrected);
      add_count(COUNT_INJECTIONS, injections);
      if (code != CODE_OK) begin
        add_count(COUNT_FAILURES, 1);
        last_error = '0;
        last_error[31] = 1'b1;
        last_error[26:24] = code;
        last_error[20:16] = 5'(failing_element);
        last_error[12:8] = 5'(outcome.tag);
        last_error[7:0] = word[43:36];
        irq_events[IRQ_FAIL] = 1;
      end
      if (rf_uncorrected > 0 || rb_uncorrected > 0) irq_events[IRQ_UNCORRECTABLE] = 1;
      if (rf_corrected > 0 || rb_corrected > 0) irq_events[IRQ_CORRECTED] = 1;
      outcome.status = status_word(word[43:36], code, code == CODE_OK ? 0 : failing_element, retries,
                                   outcome.beats);

      // one-shot injections disarm after their event
      if (target_matches && !inject_repeat) disarm();
      return outcome;
    endfunction

    // A store read injection armed after the store was accepted, while its
    // beats wait in the result buffer.
    function void late_store_read(vxu_outcome outcome);
      int weight;
      if (!inject_armed || inject_lane >= LANES || inject_target != TARGET_STORE_READ || !outcome.store
          || inject_slot >= outcome.beats)
        return;
      weight = flip_weight(inject_data, inject_check);
      if (weight > 2 || outcome.status[10:8] != CODE_OK) begin
        outcome.ambiguous = 1;
        outcome.note = "store read injection outside a single or double error in a store that succeeds";
        return;
      end
      add_count(COUNT_INJECTIONS, 1);
      if (weight == 1) begin
        add_count(COUNT_RB_CORRECTED, 1);
        irq_events[IRQ_CORRECTED] = 1;
      end
      if (weight == 2) begin
        add_count(COUNT_RB_UNCORRECTED, 1);
        add_count(COUNT_FAILURES, 1);
        outcome.beat_known[inject_slot][inject_lane] = 0;
        outcome.status[10:8] = CODE_STORE_UNCORRECTABLE;
        outcome.status[15:11] = 5'(LANES * inject_slot);
        last_error = '0;
        last_error[31] = 1'b1;
        last_error[26:24] = CODE_STORE_UNCORRECTABLE;
        last_error[20:16] = 5'(LANES * inject_slot);
        last_error[12:8] = 5'(outcome.tag);
        last_error[7:0] = outcome.status[7:0];
        irq_events[IRQ_FAIL] = 1;
        irq_events[IRQ_UNCORRECTABLE] = 1;
      end
      if (!inject_repeat) disarm();
    endfunction
  endclass

endpackage
