package vxu_bench_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import vxu_model_pkg::*;

  // REGISTER OFFSETS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_INJ_CTRL = 12'h020;
  localparam logic [11:0] REG_INJ_DATA = 12'h024;
  localparam logic [11:0] REG_INJ_CHECK = 12'h028;
  localparam logic [11:0] REG_COUNTERS = 12'h040;
  localparam logic [11:0] REG_MISMATCHES = 12'h040;
  localparam logic [11:0] REG_RETRIES = 12'h044;
  localparam logic [11:0] REG_COMPLETIONS = 12'h05C;
  localparam logic [11:0] REG_LAST_ERROR = 12'h064;

  localparam logic [31:0] ID_VALUE = 32'h5658_0000 | (32'(LANES) << 8);
  localparam logic [31:0] CTRL_RESET = 32'h0000_0031;
  localparam logic [31:0] CTRL_CLEAR = 32'h0000_0100;

  // AHB
  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_BUSY = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ = 2'd3;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam int AHB_OKAY = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORTED = 2;
  localparam int AHB_TIMEOUT = 400;

  // RESETS
  localparam int RESET_CORE = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH = 3;
  localparam real RESET_NS = 100.0;
  localparam real HCLK_HALF_NS = 10.0;
  localparam real HCLK_PHASE_NS = 3.137;

  localparam int WATCHDOG_CYCLES = 4000;

  typedef struct packed {
    logic [63:0] word;
    int unsigned sequence_number;
    logic [SLOTS-1:0][127:0] beats;
  } bench_op_t;

  typedef struct packed {
    int unsigned sequence_number;
    logic [127:0] data;
  } beat_t;

  // PREDICTION FOR AN ARM UNDER TRAFFIC
  class arm_alternative;
    int point;                            // operations that issue before the arm arrives
    vxu_model model;
    logic [31:0] status[$];
    bit ambiguous;
    string note;
  endclass

  class vxu_bench;
    virtual vxu_tb_if bus;

    // RUN STATE
    string test_name = "workload";
    string step = "";
    int unsigned seed = 1;
    real period_ns = 7.299;
    real time_limit_ns = 3.0e6;
    int unsigned random_state = 32'h1;
    longint unsigned cycle = 0;
    bit engine_on = 0;
    bit ahb_monitor_on = 0;
    bit failed = 0;
    bit verbose = 0;
    bit reset_at_edge = 0;
    bit core_reset_flushed = 0;
    vxu_model model;

    // shadows of the AHB registers
    logic [31:0] shadow_ctrl = CTRL_RESET;
    logic [31:0] shadow_irq_enable = '0;
    logic [31:0] shadow_inj_ctrl = '0;
    logic [31:0] shadow_inj_data = '0;
    logic [31:0] shadow_inj_check = '0;

    // RANDOM NUMBERS
    function int unsigned random_u32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random_u32() % limit);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function logic [31:0] random_word();
      logic [31:0] corners[10];
      corners = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_8000, 32'h0000_7FFF, 32'hFFFF_8000,
                  32'h8000_0000, 32'h7FFF_FFFF, 32'h0000_0001, 32'h0000_4000, 32'hFFFF_C000};
      case (random_below(8))
        0: return corners[random_below(10)];
        1: return 32'(signed'(16'(random_u32())));
        default: return random_u32();
      endcase
    endfunction

    function logic [31:0] random_bits(int count, int width);
      logic [31:0] bits;
      int position;
      bits = '0;
      while ($countones(bits) < count) begin
        position = random_below(width);
        bits[position] = 1'b1;
      end
      return bits;
    endfunction

    // CLOCKS
    task run_clock();
      bus.clk_period_ps = int'(period_ns * 1000.0);
    endtask


    task count_cycles();
      forever begin
        @(posedge bus.clk);
        cycle++;
        reset_at_edge = bus.rst_n;
      end
    endtask

    // FAILURE
    task fail(string reason);
      if (!failed) begin
        failed = 1;
        $display("vxu_tb: %s%s: failed at cycle %0d, %0.3f ns", test_name, step == "" ? "" : {", ", step}, cycle,
                 $realtime);
        $display("BENCH FAIL: %s", reason);
        $finish;
      end

      // $finish ends the run at the end of this time step, so the caller
      // must not go on and print after the verdict.
      #(1.0);
    endtask

    // CORE PORT ENGINE


    bench_op_t op_queue[$];
    beat_t ld_queue[$];
    vxu_outcome expected[$];
    vxu_outcome stores[$];
    int store_seen[$];
    int load_taken[int unsigned];
    int unsigned next_sequence = 0;
    int unsigned accepted_count = 0;
    int unsigned completed_count = 0;
    int unsigned lost_count = 0;
    longint unsigned last_progress = 0;

    int op_gap_percent = 0;
    int ld_stall_percent = 0;
    int cpl_stall_percent = 0;
    int st_stall_percent = 0;
    bit op_hold = 0;
    bit ld_hold = 0;
    bit cpl_hold = 0;
    bit st_hold = 0;
    bit early_beats = 1;
    bit enable_off_check = 0;

    bit seen_op_ready = 0;
    bit seen_ld_ready = 0;
    bit seen_cpl_valid = 0;
    bit seen_st_valid = 0;
    logic [31:0] seen_cpl_status = '0;
    logic [127:0] seen_st_data = '0;
    bit hold_cpl = 0;
    bit hold_st = 0;
    logic [31:0] held_cpl_status = '0;
    logic [127:0] held_st_data = '0;

    // throughput window
    int unsigned window_first = 0;
    int unsigned window_last = 0;
    longint unsigned window_start_cycle = 0;
    longint unsigned window_end_cycle = 0;
    int unsigned window_done = 0;

    // outcomes allowed for an injection armed under traffic
    arm_alternative alternatives[$];
    int unsigned alternatives_first = 0;
    logic [31:0] alternatives_seen[$];

    function string describe_status(logic [31:0] status);
      return $sformatf("id %0d code %0d element %0d retries %0d beats %0d (0x%08h)", status[7:0],
                       status[10:8], status[15:11], status[19:16], status[23:20], status);
    endfunction

    task accept_op();
      bench_op_t op;
      logic [127:0] beats[SLOTS];
      vxu_outcome outcome;
      op = op_queue.pop_front();
      for (int s = 0; s < SLOTS; s++) beats[s] = op.beats[s];
      outcome = model.execute(op.word, beats);
      outcome.sequence_number = op.sequence_number;
      if (outcome.ambiguous) fail({"bench case outside the documents: ", outcome.note});
      if (verbose) $display("vxu_tb: cycle %0d accepted 0x%016h, expecting %s", cycle, op.word, describe_status(outcome.status));
      expected.push_back(outcome);
      if (outcome.store) begin
        stores.push_back(outcome);
        store_seen.push_back(0);
      end
      if (outcome.load && !early_beats) begin
        for (int s = 0; s < SLOTS; s++) ld_queue.push_back('{op.sequence_number, beats[s]});
      end
      bus.op_valid = 0;
      accepted_count++;
      last_progress = cycle;
    endtask

    task take_load_beat();
      beat_t beat;
      beat = ld_queue.pop_front();
      if (!load_taken.exists(beat.sequence_number)) load_taken[beat.sequence_number] = 0;
      load_taken[beat.sequence_number]++;
      bus.ld_valid = 0;
      last_progress = cycle;
    endtask

    function int alternative_index(int unsigned sequence_number);
      if (alternatives.size() == 0 || sequence_number < alternatives_first
          || sequence_number - alternatives_first >= alternatives[0].status.size())
        return -1;
      return int'(sequence_number - alternatives_first);
    endfunction

    function bit status_allowed(vxu_outcome outcome, logic [31:0] status);
      int index;
      if (status === outcome.status) return 1;
      index = alternative_index(outcome.sequence_number);
      if (index < 0) return 0;
      foreach (alternatives[i]) begin
        if (alternatives[i].status[index] === status) return 1;
      end
      return 0;
    endfunction

    task take_completion();
      vxu_outcome outcome;
      if (expected.size() == 0) fail($sformatf("completion %s with no operation pending", describe_status(seen_cpl_status)));
      outcome = expected.pop_front();
      if (!status_allowed(outcome, seen_cpl_status))
        fail($sformatf("completion %s, expected %s", describe_status(seen_cpl_status), describe_status(outcome.status)));
      if (alternative_index(outcome.sequence_number) >= 0) alternatives_seen.push_back(seen_cpl_status);
      if (outcome.store) begin
        if (stores.size() == 0 || stores[0] != outcome) fail("bench store queue out of order");
        if (store_seen[0] != outcome.beats)
          fail($sformatf("store id %0d completed after %0d beats, expected %0d", outcome.status[7:0], store_seen[0], outcome.beats));
        void'(stores.pop_front());
        void'(store_seen.pop_front());
      end
      if (outcome.load) begin
        if (!load_taken.exists(outcome.sequence_number) || load_taken[outcome.sequence_number] != SLOTS)
          fail($sformatf("load id %0d completed with %0d beats taken", outcome.status[7:0],
                         load_taken.exists(outcome.sequence_number) ? load_taken[outcome.sequence_number] : 0));
        load_taken.delete(outcome.sequence_number);
      end
      completed_count++;
      last_progress = cycle;
      if (outcome.sequence_number >= window_first && outcome.sequence_number <= window_last) begin
        if (outcome.sequence_number == window_first) window_start_cycle = cycle;
        if (outcome.sequence_number == window_last) window_end_cycle = cycle;
        window_done++;
      end
    endtask

    task take_store_beat();
      int index;
      int slot;
      index = -1;
      for (int i = 0; i < stores.size(); i++) begin
        if (index < 0 && store_seen[i] < stores[i].beats) index = i;
      end
      if (index < 0) fail($sformatf("store beat 0x%032h with no store waiting to send one", seen_st_data));
      for (int i = 0; i < index; i++) begin
        if (stores[i].beats < SLOTS)
          fail($sformatf("beat of store id %0d sent before the completion of store id %0d, which ended after %0d beats",
                         stores[index].status[7:0], stores[i].status[7:0], stores[i].beats));
      end
      slot = store_seen[index];
      for (int l = 0; l < LANES; l++) begin
        if (stores[index].beat_known[slot][l] && seen_st_data[32 * l +: 32] !== stores[index].beat_data[slot][32 * l +: 32])
          fail($sformatf("store id %0d beat %0d lane %0d: 0x%08h, expected 0x%08h", stores[index].status[7:0], slot, l,
                         seen_st_data[32 * l +: 32], stores[index].beat_data[slot][32 * l +: 32]));
      end
      store_seen[index]++;
      last_progress = cycle;
    endtask

    // Everything accepted and not completed is lost. The load beats still
    // queued all belong to accepted loads, because reset runs offer beats only
    // after their load is accepted.
    task flush_core();
      if (early_beats && (ld_queue.size() > 0 || expected.size() > 0))
        fail("bench: core reset while load beats are offered early");
      foreach (expected[i]) begin
        if (expected[i].writes) model.forget(expected[i].destination);
      end
      lost_count += expected.size();
      expected.delete();
      stores.delete();
      store_seen.delete();
      ld_queue.delete();
      load_taken.delete();
      bus.ld_valid = 0;
      model.core_reset();
      model.configure(shadow_ctrl);
      core_reset_flushed = 1;
    endtask

    task drive_core_inputs();
      if (!bus.op_valid) begin
        if (op_queue.size() > 0 && !op_hold && !chance(op_gap_percent)) begin
          bus.op_valid = 1;
          bus.op_data = op_queue[0].word;
        end else begin
          bus.op_data = {random_u32(), random_u32()};
        end
      end
      if (!bus.ld_valid) begin
        if (ld_queue.size() > 0 && !ld_hold && !chance(ld_stall_percent)) begin
          bus.ld_valid = 1;
          bus.ld_data = ld_queue[0].data;
        end else begin
          bus.ld_data = {random_u32(), random_u32(), random_u32(), random_u32()};
        end
      end
      bus.cpl_ready = !cpl_hold && !chance(cpl_stall_percent);
      bus.st_ready = !st_hold && !chance(st_stall_percent);
    endtask

    // Outputs are sampled at the falling edge, half a period before the rising
    // edge that acts on them, and inputs change there too, so no race with the
    // design's own edge exists in RTL or in zero-delay netlists.
    task core_step();
      if (reset_at_edge) begin
        if (bus.op_valid && seen_op_ready) accept_op();
        if (bus.ld_valid && seen_ld_ready) take_load_beat();
        if (seen_cpl_valid && bus.cpl_ready) take_completion();
        if (seen_st_valid && bus.st_ready) take_store_beat();
        hold_cpl = seen_cpl_valid && !bus.cpl_ready;
        held_cpl_status = seen_cpl_status;
        hold_st = seen_st_valid && !bus.st_ready;
        held_st_data = seen_st_data;
      end else begin
        hold_cpl = 0;
        hold_st = 0;
      end

      if (!bus.rst_n && !core_reset_flushed) flush_core();
      if (bus.rst_n) core_reset_flushed = 0;

      seen_op_ready = bus.op_ready;
      seen_ld_ready = bus.ld_ready;
      seen_cpl_valid = bus.cpl_valid;
      seen_st_valid = bus.st_valid;
      seen_cpl_status = bus.cpl_status;
      seen_st_data = bus.st_data;

      if (!bus.rst_n) begin
        if (seen_op_ready || seen_ld_ready || seen_cpl_valid || seen_st_valid)
          fail($sformatf("op_ready %0b ld_ready %0b cpl_valid %0b st_valid %0b while rst_n is low", seen_op_ready,
                         seen_ld_ready, seen_cpl_valid, seen_st_valid));
      end else begin
        if (hold_cpl && (!seen_cpl_valid || seen_cpl_status !== held_cpl_status))
          fail($sformatf("completion %s withdrawn or changed before it was taken", describe_status(held_cpl_status)));
        if (hold_st && (!seen_st_valid || seen_st_data !== held_st_data))
          fail("store beat withdrawn or changed before it was taken");
      end
      if (enable_off_check && seen_op_ready) fail("op_ready high while the core holds ENABLE 0");

      if ((op_queue.size() > 0 || expected.size() > 0 || ld_queue.size() > 0) && cycle - last_progress > longint'(WATCHDOG_CYCLES))
        fail($sformatf("no progress for %0d cycles: %0d operations queued, %0d completions and %0d load beats pending",
                       WATCHDOG_CYCLES, op_queue.size(), expected.size(), ld_queue.size()));

      drive_core_inputs();
    endtask

    task run_engine();
      forever begin
        @(negedge bus.clk);
        if (engine_on) core_step();
      end
    endtask

    // AHB-LITE MASTER
    int unsigned ahb_addresses = 0;        // address phases taken so far

    task ahb_idle();
      bus.ahb_hsel = 0;
      bus.ahb_htrans = TRANS_IDLE;
      bus.ahb_hwrite = 0;
      bus.ahb_hsize = SIZE_WORD;
      bus.ahb_hburst = '0;
      bus.ahb_haddr = {20'h0, 12'(random_u32())};
    endtask

    function bit is_core_register(logic [11:0] offset);
      return offset >= 12'h040 && offset <= 12'h064 && offset[1:0] == 2'b00;
    endfunction

    // One transfer with the bus idle before and after. result is AHB_OKAY,
    // AHB_ERROR or AHB_ABORTED (hresetn fell before it completed); waits counts
    // the cycles with ahb_hreadyout low.
    task ahb_transfer(input logic [11:0] offset, input bit write, input logic [2:0] size,
                                input logic [31:0] write_data, output logic [31:0] read_data, output int result,
                                output int waits);
      bit error_started;
      read_data = '0;
      result = AHB_ABORTED;
      waits = 0;
      @(negedge bus.hclk);
      if (!bus.hresetn) return;
      if (!bus.ahb_hreadyout) fail("ahb_hreadyout low on an idle bus");
      bus.ahb_hsel = 1;
      bus.ahb_haddr = {20'h0, offset};
      bus.ahb_htrans = TRANS_NONSEQ;
      bus.ahb_hwrite = write;
      bus.ahb_hsize = size;
      @(negedge bus.hclk);
      ahb_idle();
      bus.ahb_hwdata = write ? write_data : random_u32();
      if (!bus.hresetn) return;
      ahb_addresses++;
      error_started = 0;
      forever begin
        if (!bus.hresetn) begin
          bus.ahb_hwdata = random_u32();
          return;
        end
        if (bus.ahb_hreadyout) begin
          if (bus.ahb_hresp && !error_started) fail($sformatf("ERROR response at 0x%03h without its first cycle", offset));
          if (!bus.ahb_hresp && error_started) fail($sformatf("ERROR response at 0x%03h ended with ahb_hresp low", offset));
          read_data = bus.ahb_hrdata;
          break;
        end
        if (bus.ahb_hresp) error_started = 1;
        else if (error_started) fail($sformatf("ahb_hresp fell inside the ERROR response at 0x%03h", offset));
        waits++;
        if (waits > AHB_TIMEOUT) fail($sformatf("AHB transfer at 0x%03h never ended", offset));
        @(negedge bus.hclk);
      end
      @(posedge bus.hclk);
      if (!bus.hresetn) return;
      result = error_started ? AHB_ERROR : AHB_OKAY;
      if (verbose) $display("vxu_tb: %0.3f ns AHB %s 0x%03h size %0d data 0x%08h response %0d waits %0d", $realtime, write ? "write" : "read", offset, size, write ? write_data : read_data, result, waits);
    endtask

    task ahb_read(input logic [11:0] offset, output logic [31:0] data);
      int result;
      int waits;
      ahb_transfer(offset, 0, SIZE_WORD, '0, data, result, waits);
      if (result != AHB_OKAY) fail($sformatf("AHB read of 0x%03h got response %0d", offset, result));
      if (!is_core_register(offset) && waits != 0) fail($sformatf("AHB read of 0x%03h took %0d wait states", offset, waits));
    endtask

    task ahb_write(input logic [11:0] offset, input logic [31:0] data);
      logic [31:0] unused;
      int result;
      int waits;
      ahb_transfer(offset, 1, SIZE_WORD, data, unused, result, waits);
      if (result != AHB_OKAY) fail($sformatf("AHB write of 0x%03h got response %0d", offset, result));
      if (!is_core_register(offset) && waits != 0) fail($sformatf("AHB write of 0x%03h took %0d wait states", offset, waits));
    endtask

    task ahb_expect(input logic [11:0] offset, input logic [31:0] value, input string where);
      logic [31:0] data;
      ahb_read(offset, data);
      if (data !== value) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", where, offset, data, value));
    endtask

    // Back-to-back transfers, each address phase overlapping the previous data
    // phase. Every transfer must get OKAY.
    task ahb_sequence(input int count, input logic [11:0] offsets[8], input bit writes[8],
                                input logic [31:0] write_data[8], input logic [1:0] trans[8], input logic [2:0] burst,
                                output logic [31:0] read_data[8]);
      int waits;
      @(negedge bus.hclk);
      if (!bus.ahb_hreadyout) fail("ahb_hreadyout low on an idle bus");
      bus.ahb_hsel = 1;
      bus.ahb_haddr = {20'h0, offsets[0]};
      bus.ahb_htrans = trans[0];
      bus.ahb_hwrite = writes[0];
      bus.ahb_hsize = SIZE_WORD;
      bus.ahb_hburst = burst;
      for (int phase = 0; phase < count; phase++) begin
        @(negedge bus.hclk);
        bus.ahb_hwdata = writes[phase] ? write_data[phase] : random_u32();
        if (phase + 1 < count) begin
          bus.ahb_haddr = {20'h0, offsets[phase + 1]};
          bus.ahb_htrans = trans[phase + 1];
          bus.ahb_hwrite = writes[phase + 1];
        end else begin
          ahb_idle();
        end
        waits = 0;
        while (!bus.ahb_hreadyout) begin
          if (bus.ahb_hresp) fail($sformatf("ERROR response in a pipelined transfer at 0x%03h", offsets[phase]));
          waits++;
          if (waits > AHB_TIMEOUT) fail("pipelined AHB transfer never ended");
          @(negedge bus.hclk);
        end
        if (bus.ahb_hresp) fail($sformatf("ERROR response in a pipelined transfer at 0x%03h", offsets[phase]));
        if (!is_core_register(offsets[phase]) && waits != 0)
          fail($sformatf("pipelined transfer at 0x%03h took %0d wait states", offsets[phase], waits));
        read_data[phase] = bus.ahb_hrdata;
      end
      @(posedge bus.hclk);
    endtask

    // Only the fabric reset may touch the slave's outputs while it is low.
    task monitor_fabric_reset();
      forever begin
        @(negedge bus.hclk);
        if (ahb_monitor_on && !bus.hresetn) begin
          if (!bus.ahb_hreadyout || bus.ahb_hresp || bus.irq)
            fail($sformatf("ahb_hreadyout %0b ahb_hresp %0b irq %0b while hresetn is low", bus.ahb_hreadyout, bus.ahb_hresp, bus.irq));
        end
      end
    endtask

    // CONFIGURATION
    task wait_config();
      logic [31:0] status;
      for (int i = 0; i < 100; i++) begin
        ahb_read(REG_STATUS, status);
        if (status[31:2] != 0) fail($sformatf("STATUS reads 0x%08h, reserved bits set", status));
        if (status[1:0] == 2'b00) return;
      end
      fail($sformatf("STATUS stays 0x%08h, the configuration never reaches the core", status));
    endtask

    task set_control(logic [31:0] value);
      ahb_write(REG_CTRL, value);
      shadow_ctrl = value & 32'h0000_00F1;
      wait_config();
      model.configure(shadow_ctrl);
      if (value[8]) model.clear_counters();
    endtask

    task set_retry_limit(int limit);
      set_control((shadow_ctrl & ~32'hF0) | (32'(limit) << 4));
    endtask

    task arm_injection(bit repeat_mode, int target, int pass, int lane, int slot, logic [31:0] data,
                                 logic [6:0] check);
      logic [31:0] control;
      ahb_write(REG_INJ_DATA, data);
      ahb_write(REG_INJ_CHECK, {25'h0, check});
      control = 32'h1 | (32'(repeat_mode) << 1) | (32'(target) << 2) | (32'(pass) << 5) | (32'(lane) << 6)
                | (32'(slot) << 8);
      ahb_write(REG_INJ_CTRL, control);
      shadow_inj_data = data;
      shadow_inj_check = {25'h0, check};
      shadow_inj_ctrl = control;
      wait_config();
      model.arm(repeat_mode, target, pass, lane, slot, data, check);
      if (verbose) $display("vxu_tb: cycle %0d armed target %0d repeat %0b pass %0d lane %0d slot %0d data 0x%08h check 0x%02h, retry limit %0d", cycle, target, repeat_mode, pass, lane, slot, data, check, model.retry_limit);
    endtask

    task disarm_injection();
      ahb_write(REG_INJ_CTRL, '0);
      shadow_inj_ctrl = '0;
      wait_config();
      model.disarm();
    endtask

    task clear_events();
      set_control(shadow_ctrl | CTRL_CLEAR);
      ahb_write(REG_IRQ_STATUS, 32'h7);
      model.irq_events = '0;
    endtask

    // OPERATIONS
    function logic [15:0] random_scalar();
      case (random_below(6))
        0: return 16'h8000;
        1: return 16'h7FFF;
        2: return 16'(random_below(32));
        default: return 16'(random_u32());
      endcase
    endfunction

    // previous is the destination that the new operation reads, or -1.
    function logic [63:0] random_operation(int previous, bit allow_load, bit allow_store, bit allow_illegal);
      int pick;
      logic [3:0] opcode;
      int vd;
      int va;
      int vb;
      logic [63:0] word;
      do begin
        pick = random_below(16);
        if (pick < 12) opcode = 4'(pick);
        else if (pick < 14) opcode = OP_VLD;
        else opcode = OP_VST;
      end while ((opcode == OP_VLD && !allow_load) || (opcode == OP_VST && !allow_store));
      vd = random_below(REGISTERS);
      va = random_below(REGISTERS);
      vb = random_below(REGISTERS);
      if (previous >= 0) begin
        if (opcode == OP_VST || random_below(2) == 0) va = previous;
        else vb = previous;
      end
      word = encode(opcode, 1'(random_below(2)), vd, va, vb, random_scalar(), 8'h00);
      if (allow_illegal && chance(3)) begin
        if (random_below(2) == 0) word[3:0] = 4'(14 + random_below(2));
        else word[63:44] = 20'(random_bits(1, 20));
      end
      return word;
    endfunction

    function logic [127:0] random_beat();
      return {random_word(), random_word(), random_word(), random_word()};
    endfunction

    task push_op_with_beats(logic [63:0] word, logic [127:0] beats[SLOTS]);
      bench_op_t op;
      op.word = word;
      op.word[43:36] = next_sequence[7:0];
      op.sequence_number = next_sequence;
      next_sequence++;
      for (int s = 0; s < SLOTS; s++) op.beats[s] = beats[s];
      if (is_load(op.word) && early_beats) begin
        for (int s = 0; s < SLOTS; s++) ld_queue.push_back('{op.sequence_number, beats[s]});
      end
      op_queue.push_back(op);
    endtask

    task push_op(logic [63:0] word);
      logic [127:0] beats[SLOTS];
      for (int s = 0; s < SLOTS; s++) beats[s] = random_beat();
      push_op_with_beats(word, beats);
    endtask

    task push(logic [3:0] opcode, int vd, int va, int vb);
      push_op(encode(opcode, 1'b0, vd, va, vb, random_scalar(), 8'h00));
    endtask

    task push_random(int count, bit allow_load, bit allow_store, bit allow_illegal);
      int previous;
      logic [63:0] word;
      previous = -1;
      for (int i = 0; i < count; i++) begin
        word = random_operation(chance(50) ? previous : -1, allow_load, allow_store, allow_illegal);
        push_op(word);
        previous = writes_registers(word) ? int'(word[9:5]) : -1;
      end
    endtask

    function bit core_quiet();
      return op_queue.size() == 0 && !bus.op_valid && expected.size() == 0 && ld_queue.size() == 0;
    endfunction

    task wait_quiet();
      while (!core_quiet()) @(negedge bus.clk);
      repeat (2) @(negedge bus.clk);
    endtask

    task wait_cycles(int count);
      repeat (count) @(negedge bus.clk);
    endtask

    task init_registers();
      for (int r = 0; r < REGISTERS; r++) push(OP_VLD, r, 0, 0);
      wait_quiet();
    endtask

    task dump_registers();
      for (int r = 0; r < REGISTERS; r++) push(OP_VST, 0, r, 0);
      wait_quiet();
    endtask

    task set_traffic(int op_gap, int ld_stall, int cpl_stall, int st_stall);
      op_gap_percent = op_gap;
      ld_stall_percent = ld_stall;
      cpl_stall_percent = cpl_stall;
      st_stall_percent = st_stall;
    endtask

    // CHECKS
    function string counter_name(int index);
      string names[COUNTERS];
      names = '{"MISMATCHES", "RETRIES", "FAILURES", "RF_CORRECTED", "RF_UNCORRECTED", "RB_CORRECTED",
                "RB_UNCORRECTED", "COMPLETIONS", "INJECTIONS"};
      return names[index];
    endfunction

    task read_counters(output logic [31:0] values[COUNTERS], output logic [31:0] last_error);
      for (int i = 0; i < COUNTERS; i++) ahb_read(REG_COUNTERS + 12'(4 * i), values[i]);
      ahb_read(REG_LAST_ERROR, last_error);
    endtask

    // Empty when the readings agree with the prediction.
    function string counter_difference(vxu_model prediction, logic [31:0] values[COUNTERS], logic [31:0] last_error);
      for (int i = 0; i < COUNTERS; i++) begin
        if (values[i] !== 32'(prediction.count[i]))
          return $sformatf("%s reads %0d, expected %0d", counter_name(i), values[i], prediction.count[i]);
      end
      if (last_error !== prediction.last_error)
        return $sformatf("LAST_ERROR reads 0x%08h, expected 0x%08h", last_error, prediction.last_error);
      return "";
    endfunction

    task check_counters(string where);
      logic [31:0] values[COUNTERS];
      logic [31:0] last_error;
      string difference;
      read_counters(values, last_error);
      difference = counter_difference(model, values, last_error);
      if (difference != "") fail({where, ": ", difference});
    endtask

    task check_irq(string where);
      logic [31:0] status;
      for (int attempt = 0; attempt < 20; attempt++) begin
        ahb_read(REG_IRQ_STATUS, status);
        if (status[31:3] != 0 || (status[2:0] & ~model.irq_events) != 0)
          fail($sformatf("%s: IRQ_STATUS reads 0x%08h, expected 0x%01h", where, status, model.irq_events));
        if (status[2:0] == model.irq_events) break;
      end
      if (status[2:0] != model.irq_events)
        fail($sformatf("%s: IRQ_STATUS reads 0x%08h, expected 0x%01h", where, status, model.irq_events));
      @(negedge bus.hclk);
      if (bus.irq !== |(status[2:0] & shadow_irq_enable[2:0]))
        fail($sformatf("%s: irq %0b with IRQ_STATUS 0x%01h and IRQ_ENABLE 0x%01h", where, bus.irq, status[2:0],
                       shadow_irq_enable[2:0]));
    endtask

    task check_quiet_end(string where);
      wait_quiet();
      if (stores.size() != 0 || load_taken.size() != 0) fail($sformatf("%s: store or load bookkeeping left over", where));
      check_counters(where);
      check_irq(where);
    endtask

    // RESETS
    // Both resets fall shortly after time zero, so that asynchronous clears
    // see an edge even in netlists that start from random flop values.
    task start_up();
      #(0.5);
      bus.rst_n = 0;
      bus.hresetn = 0;
      #(20.0);
      engine_on = 1;
      ahb_monitor_on = 1;
      #(RESET_NS);
      @(posedge bus.hclk);
      #(1.0);
      bus.hresetn = 1;
      @(posedge bus.clk);
      #(period_ns * 0.4);
      bus.rst_n = 1;
      ahb_expect(REG_ID, ID_VALUE, "first read after reset");
      wait_config();
      model.configure(shadow_ctrl);
      model.irq_events = '0;
    endtask

    task fabric_reset_state();
      shadow_ctrl = CTRL_RESET;
      shadow_irq_enable = '0;
      shadow_inj_ctrl = '0;
      shadow_inj_data = '0;
      shadow_inj_check = '0;
      model.irq_events = '0;
    endtask

    // Reads a core register in the first cycle after a reset and checks it
    // against what the reset kind allows.
    task first_access(int kind, bit core_read);
      logic [31:0] data;
      int result;
      int waits;
      if (!core_read) begin
        ahb_transfer(REG_CTRL, 0, SIZE_WORD, '0, data, result, waits);
        if (result != AHB_OKAY || data !== shadow_ctrl)
          fail($sformatf("CTRL read in the first cycle after reset: response %0d, 0x%08h, expected 0x%08h", result, data,
                         shadow_ctrl));
        return;
      end
      ahb_transfer(REG_RETRIES, 0, SIZE_WORD, '0, data, result, waits);
      if (kind == RESET_FABRIC) begin
        if (result != AHB_OKAY || data !== 32'(model.count[COUNT_RETRIES]))
          fail($sformatf("RETRIES read in the first cycle after the fabric reset: response %0d, %0d, expected %0d", result,
                         data, model.count[COUNT_RETRIES]));
      end else begin
        if (result == AHB_ABORTED || (result == AHB_OKAY && data != 0))
          fail($sformatf("RETRIES read in the first cycle after a core reset: response %0d, %0d", result, data));
      end
    endtask

    // Asserts the chosen resets now for exactly the minimum length, offers an
    // operation while they are low, and accesses the slave in the first hclk
    // cycle after the release. The fabric reset is released just after an hclk
    // edge, so when it is asserted alone the caller aligns it to hclk.
    task pulse_reset(int kind, bit core_read, bit read_during);
      bit core;
      bit fabric;
      logic [31:0] data;
      int result;
      int waits;
      core = kind != RESET_FABRIC;
      fabric = kind != RESET_CORE;
      if (core) bus.rst_n = 0;
      if (fabric) bus.hresetn = 0;
      push_random(1, 1, 1, 0);
      if (fabric) begin
        fabric_reset_state();
        model.configure(shadow_ctrl);
        model.disarm();
      end
      fork
        begin
          #(RESET_NS);
          if (core) bus.rst_n = 1;
          if (fabric) begin
            if (core) begin
              @(posedge bus.hclk);
              #(0.7);
            end
            bus.hresetn = 1;
          end
        end
        begin
          if (kind == RESET_CORE && read_during) begin
            ahb_transfer(REG_COMPLETIONS, 0, SIZE_WORD, '0, data, result, waits);
            if (result != AHB_ERROR)
              fail($sformatf("core register read during core reset got response %0d, expected ERROR", result));
          end
        end
      join
      first_access(kind, core_read);
    endtask

    // Moves to a point of the transfer: kind-dependent alignment before the
    // pulse.
    task align_reset(int kind, int offset);
      if (kind == RESET_FABRIC) begin
        repeat (offset) @(posedge bus.hclk);
        @(posedge bus.hclk);
        #(0.5 + 0.1 * random_below(20));
      end else begin
        repeat (offset) @(posedge bus.clk);
        #(period_ns * (0.1 + 0.08 * random_below(10)));
      end
    endtask

    task after_reset(int kind);
      wait_config();
      model.configure(shadow_ctrl);
      if (!shadow_ctrl[0]) begin
        enable_off_check = 1;
        wait_cycles(40);
        enable_off_check = 0;
        set_control(shadow_ctrl | 32'h1);
      end
      wait_quiet();
    endtask

    // TESTS
    task run_workload();
      int count;
      real per_op;
      count = 600;
      init_registers();
      clear_events();

      window_first = next_sequence;
      window_last = next_sequence + count - 1;
      window_done = 0;
      push_random(count, 1, 1, 0);
      wait_quiet();
      if (window_done != count) fail("workload window incomplete");
      per_op = real'(window_end_cycle - window_start_cycle) / real'(count - 1);
      $display("FIGURE cycles_per_op %0.3f", per_op);

      push_random(60, 1, 1, 1);
      dump_registers();
      check_quiet_end("workload");
      if (per_op > 16.0) fail($sformatf("%0.3f cycles per operation, the specification's goal is 16", per_op));
    endtask

    task run_backpressure();
      logic [31:0] data;
      int accepted;
      early_beats = 1;
      init_registers();
      clear_events();

      // random stalls on every port
      set_traffic(20, 30, 30, 40);
      push_random(250, 1, 1, 1);
      wait_quiet();

      // long stalls of one port at a time
      st_hold = 1;
      push_random(60, 1, 1, 0);
      wait_cycles(1200);
      st_hold = 0;
      wait_quiet();
      cpl_hold = 1;
      push_random(30, 1, 1, 0);
      wait_cycles(600);
      cpl_hold = 0;
      wait_quiet();
      set_traffic(0, 90, 0, 0);
      for (int i = 0; i < 6; i++) push(OP_VLD, random_below(REGISTERS), 0, 0);
      push_random(20, 1, 1, 0);
      wait_quiet();

      // ENABLE cleared under traffic
      set_traffic(10, 20, 20, 20);
      push_random(40, 1, 1, 0);
      wait_cycles(100);
      ahb_write(REG_CTRL, shadow_ctrl & ~32'h1);
      shadow_ctrl = shadow_ctrl & ~32'h1;
      wait_config();
      accepted = accepted_count;
      enable_off_check = 1;
      wait_cycles(300);
      if (accepted_count != accepted) fail("operation accepted while ENABLE is 0");
      enable_off_check = 0;
      set_control(shadow_ctrl | 32'h1);
      wait_quiet();

      set_traffic(30, 30, 30, 30);
      dump_registers();
      check_quiet_end("backpressure");
    endtask

    // Target 0 one-shot faults, each followed by dependent traffic.
    task one_shot_result(int pass, int lane, int slot, logic [63:0] first);
      arm_injection(0, TARGET_RESULT, pass, lane, slot, random_bits(1 + random_below(3), 32), '0);
      push_op(first);
      push_random(4, 1, 1, 0);
      wait_quiet();
    endtask

    task run_mismatch();
      logic [127:0] beats[SLOTS];
      early_beats = 1;
      init_registers();
      clear_events();

      // first and last slots, every lane, both passes
      for (int pass = 0; pass < 2; pass++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          one_shot_result(pass, lane, 0, random_operation(-1, 0, 1, 0));
          one_shot_result(pass, lane, SLOTS - 1, random_operation(-1, 0, 1, 0));
        end
      end
      check_counters("first and last slots");

      // pass 1 of slots 6 and 7 commits after one retry
      for (int slot = 6; slot < SLOTS; slot++) begin
        for (int lane = 0; lane < LANES; lane++) one_shot_result(0, lane, slot, random_operation(-1, 0, 0, 0));
      end

      // in place, fault in a middle lane
      one_shot_result(0, 2, 3, encode(OP_VADD, 0, 1, 1, 2, 16'h0, 8'h0));
      push(OP_VST, 0, 1, 0);
      one_shot_result(1, 3, 3, encode(OP_VADD, 0, 1, 1, 2, 16'h0, 8'h0));
      push(OP_VST, 0, 1, 0);
      arm_injection(1, TARGET_RESULT, 0, 2, 3, random_bits(1, 32), '0);
      push(OP_VADD, 1, 1, 2);
      wait_quiet();
      disarm_injection();
      push(OP_VST, 0, 1, 0);
      wait_quiet();
      check_counters("in place");

      // retry limit reached
      set_retry_limit(0);
      one_shot_result(0, 1, 4, random_operation(-1, 0, 1, 0));
      arm_injection(1, TARGET_RESULT, 1, 0, 2, random_bits(2, 32), '0);
      push(OP_VMAC, 5, 6, 7);
      wait_quiet();
      disarm_injection();
      set_retry_limit(15);
      arm_injection(1, TARGET_RESULT, 0, 1, 5, random_bits(1, 32), '0);
      push(OP_VMULQ, 8, 9, 10);
      push(OP_VXOR, 11, 8, 12);
      push(OP_VST, 0, 8, 0);
      wait_quiet();
      disarm_injection();
      push(OP_VST, 0, 11, 0);
      set_retry_limit(3);
      arm_injection(1, TARGET_RESULT, 1, 2, 7, random_bits(1, 32), '0);
      push(OP_VSUB, 13, 14, 15);
      wait_quiet();
      disarm_injection();
      push(OP_VST, 0, 13, 0);
      wait_quiet();
      check_counters("retry limit");

      // a fault in the operation before a load, and one inside a load
      for (int s = 0; s < SLOTS; s++) beats[s] = random_beat();
      arm_injection(0, TARGET_RESULT, 1, 2, 5, random_bits(1, 32), '0);
      push(OP_VADD, 16, 17, 18);
      push_op_with_beats(encode(OP_VLD, 0, 19, 0, 0, 16'h0, 8'h0), beats);
      push(OP_VLD, 20, 0, 0);
      push(OP_VST, 0, 19, 0);
      push(OP_VST, 0, 20, 0);
      wait_quiet();
      arm_injection(0, TARGET_RESULT, 0, 3, 7, random_bits(1, 32), '0);
      push(OP_VOR, 21, 16, 19);
      push(OP_VLD, 22, 0, 0);
      push(OP_VST, 0, 22, 0);
      wait_quiet();
      arm_injection(0, TARGET_RESULT, 1, 0, 3, random_bits(1, 32), '0);
      push(OP_VLD, 23, 0, 0);
      push(OP_VLD, 24, 0, 0);
      push(OP_VST, 0, 23, 0);
      wait_quiet();
      arm_injection(1, TARGET_RESULT, 1, 1, 6, random_bits(1, 32), '0);
      push(OP_VLD, 25, 0, 0);
      wait_quiet();
      disarm_injection();
      push(OP_VLD, 26, 0, 0);
      push(OP_VST, 0, 25, 0);
      push(OP_VST, 0, 26, 0);
      wait_quiet();
      check_counters("loads");

      // a load that fails in pass 2 slot 0 while its beats trickle in
      set_retry_limit(1);
      set_traffic(0, 85, 0, 0);
      arm_injection(1, TARGET_RESULT, 1, 1, 0, random_bits(1, 32), '0);
      push(OP_VLD, 29, 0, 0);
      wait_quiet();
      disarm_injection();
      push(OP_VLD, 30, 0, 0);
      push(OP_VST, 0, 29, 0);
      push(OP_VST, 0, 30, 0);
      wait_quiet();
      set_traffic(0, 0, 0, 0);
      set_retry_limit(3);

      // a store reissues its failing slot
      arm_injection(0, TARGET_RESULT, 0, 2, 4, random_bits(1, 32), '0);
      push(OP_VST, 0, 27, 0);
      push(OP_VST, 0, 28, 0);
      wait_quiet();

      // retries kept in the completion queue
      // With st_ready low the reissued store has finished but cannot report,
      // and the three operations behind it fill the entries on both sides.
      st_hold = 1;
      arm_injection(0, TARGET_RESULT, 0, 1, 2, random_bits(1, 32), '0);
      push(OP_VST, 0, 3, 0);
      wait_cycles(150);
      for (int i = 0; i < 3; i++) push(OP_VAND, 6 + i, 9, 10);
      wait_cycles(150);
      st_hold = 0;
      wait_quiet();
      check_counters("retries held in the completion queue");

      // illegal operations behind a reissue
      // Each is offered after the first attempt has failed, so that it takes its
      // completion entry while the reissued operation holds a retry count.
      for (int entry = 0; entry < 4; entry++) begin
        while ((model.accepted + 1) % 4 != entry) begin
          push(OP_VMOV, 9, 10, 0);
          wait_quiet();
        end
        arm_injection(0, TARGET_RESULT, 0, 2, 0, random_bits(1, 32), '0);
        push(OP_VOR, 3, 4, 5);
        while (accepted_count != next_sequence) @(negedge bus.clk);
        wait_cycles(24);
        push_op(encode(4'(14 + entry % 2), 0, 0, 0, 0, 16'h0, 8'h0));
        wait_quiet();
      end
      check_counters("illegal operations behind a reissue");

      dump_registers();
      check_quiet_end("mismatch");
    endtask

    task run_ecc();
      early_beats = 1;
      init_registers();
      clear_events();

      // single errors in the register file, data and check bits
      arm_injection(0, TARGET_RF_WRITE, 0, 1, 2, random_bits(1, 32), '0);
      push(OP_VADD, 10, 3, 4);
      wait_quiet();
      push(OP_VST, 0, 10, 0);
      push(OP_VXOR, 11, 10, 5);
      push(OP_VST, 0, 11, 0);
      wait_quiet();
      arm_injection(0, TARGET_RF_WRITE, 0, 3, 7, '0, 7'(random_bits(1, 7)));
      push(OP_VMOV, 12, 6, 0);
      wait_quiet();
      push(OP_VST, 0, 12, 0);
      wait_quiet();
      check_counters("register file single errors");
      push(OP_VMOV, 10, 3, 0);
      push(OP_VMOV, 12, 3, 0);
      wait_quiet();

      // double errors in the register file
      arm_injection(0, TARGET_RF_WRITE, 0, 2, 4, random_bits(2, 32), '0);
      push(OP_VSUB, 13, 3, 4);
      wait_quiet();
      push(OP_VADD, 14, 13, 7);
      push(OP_VST, 0, 14, 0);
      wait_quiet();
      push(OP_VST, 0, 13, 0);
      wait_quiet();
      push(OP_VLD, 13, 0, 0);
      push(OP_VST, 0, 13, 0);
      wait_quiet();
      arm_injection(0, TARGET_RF_WRITE, 0, 0, 0, random_bits(1, 32), 7'(random_bits(1, 7)));
      push(OP_VMAC, 15, 3, 4);
      wait_quiet();
      push(OP_VMULQ, 16, 5, 15);
      push(OP_VST, 0, 16, 0);
      push(OP_VMOV, 15, 5, 0);
      wait_quiet();
      check_counters("register file double errors");

      // result buffer words written by a first pass and by a load beat
      arm_injection(0, TARGET_RB_WRITE, 0, 3, 1, random_bits(1, 32), '0);
      push(OP_VOR, 17, 3, 4);
      wait_quiet();
      arm_injection(0, TARGET_RB_WRITE, 0, 0, 5, '0, 7'(random_bits(1, 7)));
      push(OP_VST, 0, 5, 0);
      wait_quiet();
      arm_injection(0, TARGET_RB_WRITE, 0, 2, 6, random_bits(1, 32), '0);
      push(OP_VLD, 18, 0, 0);
      push(OP_VST, 0, 18, 0);
      wait_quiet();
      check_counters("result buffer single errors");
      arm_injection(0, TARGET_RB_WRITE, 0, 1, 4, random_bits(2, 32), '0);
      push(OP_VADD, 19, 3, 4);
      push(OP_VST, 0, 19, 0);
      wait_quiet();
      set_retry_limit(1);
      arm_injection(0, TARGET_RB_WRITE, 0, 1, 2, random_bits(1, 32), 7'(random_bits(1, 7)));
      push(OP_VLD, 20, 0, 0);
      push(OP_VST, 0, 20, 0);
      wait_quiet();
      set_retry_limit(3);
      check_counters("result buffer double errors");

      // store beats read for the port
      arm_injection(0, TARGET_STORE_READ, 0, 2, 3, random_bits(1, 32), '0);
      push(OP_VST, 0, 6, 0);
      wait_quiet();
      st_hold = 1;
      push(OP_VST, 0, 21, 0);
      while (accepted_count != next_sequence) @(negedge bus.clk);
      wait_cycles(40);
      arm_injection(0, TARGET_STORE_READ, 0, 1, 7, random_bits(2, 32), '0);
      if (stores.size() != 1) fail("bench: store not pending while st_ready is held low");
      model.late_store_read(stores[0]);
      if (stores[0].ambiguous) fail({"bench case outside the documents: ", stores[0].note});
      push(OP_VMOV, 21, 22, 0);
      wait_cycles(100);
      st_hold = 0;
      wait_quiet();
      push(OP_VST, 0, 21, 0);
      wait_quiet();
      check_counters("store beat errors");

      // the second load beat encoder
      arm_injection(0, TARGET_LOAD_ENCODER, 0, 3, 0, '0, 7'(random_bits(1, 7)));
      push(OP_VLD, 23, 0, 0);
      push(OP_VST, 0, 23, 0);
      wait_quiet();
      arm_injection(0, TARGET_LOAD_ENCODER, 0, 0, 5, '0, 7'(random_bits(2, 7)));
      push(OP_VLD, 24, 0, 0);
      push(OP_VST, 0, 24, 0);
      wait_quiet();

      dump_registers();
      check_quiet_end("ecc");
    endtask

    // One injection per bit position and lane, so that every decoder corrects
    // every single-error syndrome once.
    task run_ecc_sweep();
      logic [31:0] data;
      logic [6:0] check;
      early_beats = 1;
      init_registers();
      clear_events();

      // single errors, every bit and lane
      for (int lane = 0; lane < LANES; lane++) begin
        for (int position = 0; position < 39; position++) begin
          data = position < 32 ? 32'h1 << position : '0;
          check = position < 32 ? '0 : 7'(1 << (position - 32));
          arm_injection(0, TARGET_RF_WRITE, 0, lane, random_below(SLOTS), data, check);
          push(OP_VMOV, 1, 2 + random_below(REGISTERS - 2), 0);
          push(OP_VADD, 0, 1, 1);
          push(OP_VST, 0, 0, 0);
          wait_quiet();
          arm_injection(0, TARGET_RB_WRITE, 0, lane, random_below(SLOTS), data, check);
          push(OP_VLD, 1, 0, 0);
          wait_quiet();
        end
        check_counters($sformatf("single errors in lane %0d", lane));
      end

      // double errors in every lane
      set_retry_limit(1);
      for (int lane = 0; lane < LANES; lane++) begin
        arm_injection(0, TARGET_RF_WRITE, 0, lane, random_below(SLOTS), random_bits(2, 32), '0);
        push(OP_VMOV, 4, 5, 0);
        wait_quiet();
        push(OP_VADD, 6, 4, 7);
        push(OP_VSUB, 6, 7, 4);
        push(OP_VMOV, 4, 5, 0);
        wait_quiet();
        arm_injection(0, TARGET_RB_WRITE, 0, lane, random_below(SLOTS), random_bits(2, 32), '0);
        push(OP_VLD, 8, 0, 0);
        wait_quiet();
      end
      set_retry_limit(3);
      check_counters("double errors in every lane");

      // load beat injection waiting for its beat
      ld_hold = 1;
      arm_injection(0, TARGET_RB_WRITE, 0, 1, 0, random_bits(1, 32), '0);
      push(OP_VLD, 12, 0, 0);
      while (accepted_count != next_sequence) @(negedge bus.clk);
      wait_cycles(40);
      ld_hold = 0;
      wait_quiet();
      push(OP_VST, 0, 12, 0);
      wait_quiet();
      check_counters("result buffer injection on a load waiting for its beat");

      // encoder injection with no beat queued
      arm_injection(0, TARGET_LOAD_ENCODER, 0, 2, 0, '0, 7'(random_bits(1, 7)));
      push(OP_VADD, 13, 14, 15);
      push(OP_VST, 0, 13, 0);
      wait_quiet();
      wait_cycles(20);
      check_counters("encoder injection armed without a load");
      push(OP_VLD, 16, 0, 0);
      push(OP_VST, 0, 16, 0);
      wait_quiet();

      dump_registers();
      check_quiet_end("ecc_sweep");
    endtask

    // Result buffer injections whose load beat is taken and encoded well before
    // the beat is written, which happens when its slot issues.
    task run_inject_order();
      early_beats = 1;
      init_registers();
      clear_events();

      // first-pass write ahead of a load beat
      for (int slot = 0; slot < 2; slot++) begin
        arm_injection(0, TARGET_RB_WRITE, 0, 2, slot, random_bits(1, 32), '0);
        push(OP_VOR, 17, 18, 19);
        push(OP_VLD, 20, 0, 0);
        push(OP_VST, 0, 20, 0);
        wait_quiet();
        check_counters($sformatf("result buffer injection in slot %0d ahead of a load", slot));
      end

      // armed after the beat was encoded
      set_retry_limit(1);
      set_control(shadow_ctrl & ~32'h1);
      push(OP_VLD, 21, 0, 0);
      wait_cycles(40);
      arm_injection(0, TARGET_RB_WRITE, 0, 1, 0, random_bits(2, 32), '0);
      set_control(shadow_ctrl | 32'h1);
      wait_quiet();
      push(OP_VST, 0, 21, 0);
      wait_quiet();
      set_retry_limit(3);
      check_counters("result buffer injection armed with a beat encoded");

      dump_registers();
      check_quiet_end("inject_order");
    endtask

    // INJECTIONS NEXT TO A FAILURE
    // A = vadd v31, v5, v5 ends with RF_UNCORRECTABLE at the double error put into
    // lane 0 of v5 here, and B = vadd v29, v0, v1 follows it at once.
    task spoil_source(int slot);
      arm_injection(0, TARGET_RF_WRITE, 0, 0, slot, 32'h3, '0);
      push(OP_VMOV, 5, 5, 0);
      wait_quiet();
    endtask

    function void failing_pair(output logic [63:0] words[$]);
      words = '{encode(OP_VADD, 0, 31, 5, 5, 16'h0, 8'h0), encode(OP_VADD, 0, 29, 0, 1, 16'h0, 8'h0)};
    endfunction

    // One prediction for each point among the operations at which the arm may
    // arrive, up to last_point. Every one starts from the model as it stands now.
    function void predict_arming(logic [63:0] words[$], int target, int pass, int lane, int slot, logic [31:0] data,
                                 int last_point);
      arm_alternative alternative;
      vxu_outcome outcome;
      logic [127:0] beats[SLOTS];
      for (int s = 0; s < SLOTS; s++) beats[s] = '0;
      alternatives.delete();
      alternatives_seen.delete();
      alternatives_first = next_sequence;
      for (int point = 0; point <= last_point; point++) begin
        alternative = new();
        alternative.point = point;
        alternative.model = model.copy();
        foreach (words[i]) begin
          if (i == point) alternative.model.arm(0, target, pass, lane, slot, data, '0);
          words[i][43:36] = 8'(next_sequence + i);
          outcome = alternative.model.execute(words[i], beats);
          alternative.status.push_back(outcome.status);
          if (outcome.ambiguous) begin
            alternative.ambiguous = 1;
            alternative.note = outcome.note;
          end
        end
        if (point == words.size()) alternative.model.arm(0, target, pass, lane, slot, data, '0);
        alternatives.push_back(alternative);
      end
    endfunction

    function string operation_name(int index);
      return $sformatf("%c", 8'd65 + 8'(index));
    endfunction

    function string arrival_name(int point);
      int count;
      count = alternatives.size() > 0 ? alternatives[0].status.size() : 0;
      if (point == 0) return "before A";
      if (point >= count) return {"after ", operation_name(count - 1)};
      return {"between ", operation_name(point - 1), " and ", operation_name(point)};
    endfunction

    function string seen_completions();
      string text;
      text = "";
      foreach (alternatives_seen[i]) begin
        if (i > 0) text = {text, i == alternatives_seen.size() - 1 ? " and " : ", "};
        text = {text, describe_status(alternatives_seen[i])};
      end
      return text;
    endfunction

    // Takes as the model the prediction that fits the completions and counters.
    // When none fits the counters, the earliest arrival that fits the completions
    // is named.
    task choose_alternative(output int point);
      logic [31:0] values[COUNTERS];
      logic [31:0] last_error;
      arm_alternative fitting;
      string difference;
      string candidate;
      string refused;
      bit same;
      read_counters(values, last_error);
      fitting = null;
      difference = "";
      refused = "";
      foreach (alternatives[i]) begin
        same = alternatives[i].status.size() == alternatives_seen.size();
        foreach (alternatives_seen[j]) begin
          if (same && alternatives[i].status[j] !== alternatives_seen[j]) same = 0;
        end
        if (alternatives[i].ambiguous) begin
          refused = {refused, "; ", arrival_name(alternatives[i].point), ": ", alternatives[i].note};
        end else if (same && (fitting == null || difference != "")) begin
          candidate = counter_difference(alternatives[i].model, values, last_error);
          if (fitting == null || candidate == "") begin
            fitting = alternatives[i];
            difference = candidate;
          end
        end
      end
      if (fitting == null)
        fail($sformatf("completions %s fit no arrival of the injection that the model predicts%s", seen_completions(),
                       refused));
      if (difference != "")
        fail($sformatf("%s, with completions %s that fit the injection arriving %s", difference, seen_completions(),
                       arrival_name(fitting.point)));
      model = fitting.model;
      point = fitting.point;
    endtask

    // Writes INJ_CTRL a growing number of cycles after A is accepted. The arm
    // must reach B's restarted slot at least once.
    task sweep_arm(int failing_slot, int target, int pass, int lane, int slot, logic [31:0] data, int last_delay);
      logic [63:0] words[$];
      logic [31:0] control;
      int point;
      int landed;
      spoil_source(failing_slot);
      ahb_write(REG_INJ_DATA, data);
      ahb_write(REG_INJ_CHECK, '0);
      shadow_inj_data = data;
      shadow_inj_check = '0;
      control = 32'h1 | (32'(target) << 2) | (32'(pass) << 5) | (32'(lane) << 6) | (32'(slot) << 8);
      failing_pair(words);
      landed = 0;
      for (int delay = 0; delay <= last_delay; delay++) begin
        step = $sformatf("target %0d pass %0d lane %0d slot %0d, A failing in slot %0d, INJ_CTRL written %0d cycles after A was accepted",
                         target, pass, lane, slot, failing_slot, delay);
        predict_arming(words, target, pass, lane, slot, data, words.size());
        foreach (words[i]) push_op(words[i]);
        while (accepted_count <= alternatives_first) @(negedge bus.clk);
        wait_cycles(delay);
        ahb_write(REG_INJ_CTRL, control);
        shadow_inj_ctrl = control;
        wait_config();
        wait_quiet();
        choose_alternative(point);
        if (verbose) $display("vxu_tb: %s: injection arrived %s", step, arrival_name(point));
        if (point == 1) landed++;
        if (model.inject_armed) disarm_injection();
      end
      alternatives.delete();
      if (landed == 0) fail("no moment of the sweep armed the injection between A and B");
      step = "";
      push(OP_VMOV, 5, 6, 0);
      wait_quiet();
    endtask

    // REARMING BEHIND A ONE-SHOT INJECTION
    // A = vadd v20, v0, v1 mismatches once on a one-shot target 0 armed idle, and
    // INJ_CTRL is written again for target 2 while A runs. E and F are sent only
    // once that arm is in the core, so it always finds a matching event.
    task sweep_rearm(int last_delay);
      logic [63:0] words[$];
      logic [31:0] control;
      int point;
      int rearmed;
      words = '{encode(OP_VADD, 0, 20, 0, 1, 16'h0, 8'h0), encode(OP_VSUB, 0, 21, 2, 3, 16'h0, 8'h0),
                encode(OP_VXOR, 0, 22, 4, 6, 16'h0, 8'h0), encode(OP_VAND, 0, 23, 7, 8, 16'h0, 8'h0),
                encode(OP_VOR, 0, 24, 9, 10, 16'h0, 8'h0), encode(OP_VADD, 0, 25, 11, 12, 16'h0, 8'h0)};
      control = 32'h1 | (32'(TARGET_RB_WRITE) << 2) | (32'd2 << 6) | (32'd3 << 8);
      rearmed = 0;
      for (int delay = 0; delay <= last_delay; delay++) begin
        step = $sformatf("target 2 lane 2 slot 3 rearmed behind target 0 pass 1 lane 1 slot 0, INJ_CTRL written %0d cycles after A was accepted",
                         delay);

        // first arm, unit idle
        // INJ_DATA reaches the core only with the next INJ_CTRL write, so the
        // first arm keeps 0x1.
        arm_injection(0, TARGET_RESULT, 1, 1, 0, 32'h1, '0);
        ahb_write(REG_INJ_DATA, 32'h10);
        shadow_inj_data = 32'h10;

        // second arm while A runs
        // The arm may also land inside A. Between A's slot 3 write and its mismatch
        // it acts on B instead of A, and between the mismatch and the reissue it
        // acts on the reissue instead of B. A single result buffer error counts
        // alike in either place, so the points between the operations predict both.
        predict_arming(words, TARGET_RB_WRITE, 0, 2, 3, 32'h10, 4);
        for (int i = 0; i < 4; i++) push_op(words[i]);
        while (accepted_count <= alternatives_first) @(negedge bus.clk);
        wait_cycles(delay);
        ahb_write(REG_INJ_CTRL, control);
        shadow_inj_ctrl = control;
        wait_config();
        push_op(words[4]);
        push_op(words[5]);
        wait_quiet();

        // disarm and compare
        ahb_write(REG_INJ_CTRL, '0);
        shadow_inj_ctrl = '0;
        wait_config();
        choose_alternative(point);
        model.disarm();
        if (verbose) $display("vxu_tb: %s: injection arrived %s", step, arrival_name(point));
        if (point > 0) rearmed++;
      end
      alternatives.delete();
      if (rearmed == 0) fail("no moment of the sweep armed the injection again after A's mismatch");
      step = "";
    endtask

    task run_inject_squash();
      logic [63:0] words[$];
      int targets[4];
      int passes[4];
      int lanes[4];
      int slots[4];
      logic [31:0] flips[4];
      early_beats = 1;
      init_registers();
      clear_events();

      // armed idle, in A's failing slot 2 and the slot before it
      // The first three fail with RF_UNCORRECTABLE on a compare that mismatches as well, and the
      // fourth reissues A once before it fails.
      spoil_source(2);
      targets = '{TARGET_RESULT, TARGET_RESULT, TARGET_RB_WRITE, TARGET_RESULT};
      passes = '{1, 1, 0, 0};
      lanes = '{1, 2, 1, 1};
      slots = '{2, 2, 2, 1};
      flips = '{32'h1, 32'h1, 32'h3, 32'h1};
      foreach (targets[i]) begin
        step = $sformatf("target %0d pass %0d lane %0d slot %0d armed idle, A failing in slot 2", targets[i], passes[i],
                         lanes[i], slots[i]);
        arm_injection(0, targets[i], passes[i], lanes[i], slots[i], flips[i], '0);
        failing_pair(words);
        foreach (words[j]) push_op(words[j]);
        wait_quiet();
        check_counters("after A and B");
      end

      // armed idle, slots read one and two cycles after the failing one
      for (int slot = 3; slot < 5; slot++) begin
        step = $sformatf("target 0 pass 1 lane 1 slot %0d armed idle, A failing in slot 2", slot);
        arm_injection(0, TARGET_RESULT, 1, 1, slot, 32'h1, '0);
        failing_pair(words);
        foreach (words[i]) push_op(words[i]);
        wait_quiet();
        check_counters("after A and B");
      end
      step = "";
      push(OP_VMOV, 5, 6, 0);
      wait_quiet();

      // armed while A runs
      sweep_arm(5, TARGET_RB_WRITE, 0, 0, 0, 32'h3, 32);
      sweep_arm(7, TARGET_RB_WRITE, 0, 0, 0, 32'h3, 32);
      sweep_arm(7, TARGET_RB_WRITE, 0, 2, 1, 32'h3, 32);
      sweep_arm(7, TARGET_RESULT, 0, 1, 0, 32'h1, 32);
      sweep_arm(7, TARGET_RESULT, 0, 2, 1, 32'h1, 32);

      // armed again behind a one-shot
      sweep_rearm(31);

      dump_registers();
      check_quiet_end("inject_squash");
    endtask

    task run_store_fail();
      int sent;
      early_beats = 1;
      init_registers();
      clear_events();

      // a store ends after five beats while its completion is held back
      set_retry_limit(0);
      arm_injection(0, TARGET_RESULT, 0, 2, 5, random_bits(1, 32), '0);
      cpl_hold = 1;
      push(OP_VST, 0, 3, 0);
      push(OP_VST, 0, 4, 0);
      push(OP_VADD, 5, 3, 4);
      push(OP_VST, 0, 5, 0);
      wait_cycles(400);
      if (stores.size() == 0 || store_seen[0] != 5)
        fail($sformatf("store that failed in slot 5 sent %0d beats before its completion was taken",
                       stores.size() == 0 ? -1 : store_seen[0]));
      cpl_hold = 0;
      wait_quiet();

      // two stores in a row end early, with random stalls
      set_retry_limit(2);
      set_traffic(0, 0, 40, 40);
      arm_injection(1, TARGET_RESULT, 1, 1, 7, random_bits(1, 32), '0);
      push(OP_VST, 0, 6, 0);
      push(OP_VST, 0, 7, 0);
      wait_quiet();
      disarm_injection();
      arm_injection(1, TARGET_RESULT, 0, 0, 0, random_bits(1, 32), '0);
      push(OP_VST, 0, 8, 0);
      wait_quiet();
      disarm_injection();
      cpl_hold = 1;
      push(OP_VST, 0, 9, 0);
      push(OP_VST, 0, 10, 0);
      wait_cycles(200);
      cpl_hold = 0;
      wait_quiet();

      // three stores in a row fail in slot 0 and a tag is reused at once
      set_retry_limit(0);
      arm_injection(1, TARGET_RESULT, 0, 1, 0, random_bits(1, 32), '0);
      push(OP_VST, 0, 13, 0);
      push(OP_VST, 0, 14, 0);
      push(OP_VST, 0, 15, 0);
      wait_quiet();
      disarm_injection();
      push(OP_VST, 0, 16, 0);
      push_random(8, 1, 1, 0);
      wait_quiet();

      // an early end while st_ready is held low
      set_retry_limit(1);
      arm_injection(1, TARGET_RESULT, 0, 3, 2, random_bits(1, 32), '0);
      st_hold = 1;
      cpl_hold = 1;
      push(OP_VST, 0, 11, 0);
      wait_quiet_accepted();
      disarm_injection();
      push(OP_VST, 0, 12, 0);
      wait_cycles(150);
      st_hold = 0;
      wait_cycles(150);
      sent = stores.size() > 0 ? store_seen[0] : -1;
      if (sent != 2) fail($sformatf("store that failed in slot 2 sent %0d beats before its completion was taken", sent));
      cpl_hold = 0;
      wait_quiet();

      set_traffic(0, 0, 0, 0);
      dump_registers();
      check_quiet_end("store_fail");
    endtask

    task wait_quiet_accepted();
      while (op_queue.size() != 0 || bus.op_valid) @(negedge bus.clk);
      wait_cycles(60);
    endtask

    // Clock cycles from a CTRL write until STATUS shows the transfer done.
    task measure_transfer(output int cycles);
      longint unsigned start;
      logic [31:0] status;
      start = cycle;
      ahb_write(REG_CTRL, shadow_ctrl);
      do ahb_read(REG_STATUS, status); while (status[0]);
      cycles = int'(cycle - start);
    endtask

    // A count is polled instead of a named event, which Verilator let through
    // at once for a trigger of an earlier transfer.
    task wait_address(int unsigned start);
      while (ahb_addresses == start) #(0.5);
    endtask

    task config_sweep(int kind, int length);
      int unsigned addresses;
      logic [31:0] value;
      logic [31:0] unused;
      int result;
      int waits;
      for (int offset = 0; offset <= length; offset++) begin
        if (chance(50) != shadow_ctrl[0]) set_control(shadow_ctrl ^ 32'h1);
        value = (32'(random_below(16)) << 4) | 32'(random_below(2));
        addresses = ahb_addresses;
        fork
          begin
            ahb_transfer(REG_CTRL, 1, SIZE_WORD, value, unused, result, waits);
            if (kind == RESET_CORE && result != AHB_OKAY) fail($sformatf("CTRL write before a core reset got response %0d at offset %0d", result, offset));
          end
          begin
            wait_address(addresses);
            align_reset(kind, offset);
            if (kind == RESET_CORE) begin
              shadow_ctrl = value;
              if (!value[0]) enable_off_check = 1;
            end
            pulse_reset(kind, 0, 1);
          end
        join
        after_reset(kind);
        check_counters($sformatf("reset during a configuration transfer, offset %0d", offset));
      end
    endtask

    task read_sweep(int kind, int length);
      int unsigned addresses;
      logic [31:0] data;
      int result;
      int waits;
      int earlier;
      for (int offset = 0; offset <= length; offset++) begin
        earlier = model.count[COUNT_COMPLETIONS];
        addresses = ahb_addresses;
        fork
          ahb_transfer(REG_COMPLETIONS, 0, SIZE_WORD, '0, data, result, waits);
          begin
            wait_address(addresses);
            align_reset(kind, offset);
            pulse_reset(kind, 1, 0);
          end
        join
        if (result == AHB_OKAY && data != earlier)
          fail($sformatf("COMPLETIONS read cut by a reset returned %0d, expected %0d", data, earlier));
        if (kind == RESET_CORE && result == AHB_ABORTED) fail("core register read abandoned without a fabric reset");
        if (kind == RESET_FABRIC && result == AHB_ERROR) fail("core register read got ERROR without a core reset");
        after_reset(kind);
        check_counters($sformatf("reset during a counter read, offset %0d", offset));
      end
    endtask

    task mid_traffic_reset(int kind);
      set_traffic(10 * random_below(3), 10 * random_below(4), 10 * random_below(4), 10 * random_below(4));
      push_random(30, 1, 1, 1);
      wait_cycles(40 + random_below(300));
      if (kind == RESET_FABRIC) begin
        @(posedge bus.hclk);
        #(0.5 + 0.1 * random_below(20));
      end else begin
        @(posedge bus.clk);
        #(period_ns * (0.1 + 0.08 * random_below(10)));
      end
      pulse_reset(kind, 1'(random_below(2)), 1);
      push_random(10, 1, 1, 0);
      wait_quiet();
      wait_config();
      set_traffic(0, 0, 0, 0);
      check_counters("after a reset in traffic");
    endtask

    task run_reset(int kind);
      int transfer;
      int read_length;
      logic [31:0] data;
      int result;
      int waits;
      early_beats = 0;
      init_registers();
      set_control(32'h0000_0051 | CTRL_CLEAR);
      ahb_write(REG_IRQ_STATUS, 32'h7);
      model.irq_events = '0;

      // resets from random points of the traffic
      for (int round = 0; round < 3; round++) mid_traffic_reset(kind);

      // counters that differ from one another
      set_retry_limit(4);
      arm_injection(1, TARGET_RESULT, 0, 1, 3, random_bits(1, 32), '0);
      push(OP_VADD, 2, 3, 4);
      wait_quiet();
      disarm_injection();
      ahb_write(REG_IRQ_STATUS, 32'h7);
      model.irq_events = '0;

      // a fabric reset disarms the injector and restores CTRL
      if (kind != RESET_CORE) begin
        set_control(shadow_ctrl & ~32'h1);
        arm_injection(1, TARGET_RESULT, 1, 0, 0, random_bits(1, 32), '0);
        align_reset(kind, 0);
        pulse_reset(kind, 0, 1);
        after_reset(kind);
      end

      // every cycle of a configuration transfer and of a counter read
      measure_transfer(transfer);
      ahb_transfer(REG_COMPLETIONS, 0, SIZE_WORD, '0, data, result, waits);
      read_length = int'(real'(waits + 2) * 2.0 * HCLK_HALF_NS / period_ns) + 2;
      $display("vxu_tb: configuration transfer %0d cycles, counter read %0d wait states", transfer, waits);
      if (kind == RESET_FABRIC) begin
        config_sweep(kind, int'(real'(transfer) * period_ns / (2.0 * HCLK_HALF_NS)) + 2);
        read_sweep(kind, waits + 2);
      end else begin
        config_sweep(kind, transfer + 4);
        read_sweep(kind, read_length);
      end

      // retry limit held by the core after the last reset
      arm_injection(1, TARGET_RESULT, 0, 3, 1, random_bits(1, 32), '0);
      push(OP_VAND, 5, 6, 7);
      wait_quiet();
      disarm_injection();
      dump_registers();
      check_quiet_end("reset");
    endtask

    // AHB
    task ahb_expect_error(logic [11:0] offset, bit write, logic [2:0] size, string where);
      logic [31:0] data;
      int result;
      int waits;
      ahb_transfer(offset, write, size, random_u32(), data, result, waits);
      if (result != AHB_ERROR) fail($sformatf("%s: response %0d, expected ERROR", where, result));
    endtask

    task ahb_other_transfer(logic [1:0] trans, bit select);
      logic [31:0] earlier;
      ahb_read(REG_CTRL, earlier);
      @(negedge bus.hclk);
      bus.ahb_hsel = select;
      bus.ahb_haddr = {20'h0, REG_CTRL};
      bus.ahb_htrans = trans;
      bus.ahb_hwrite = 1;
      @(negedge bus.hclk);
      ahb_idle();
      bus.ahb_hwdata = 32'h0000_00F0;
      if (!bus.ahb_hreadyout || bus.ahb_hresp) fail($sformatf("transfer type %0d select %0b not answered with a zero-wait OKAY", trans, select));
      @(posedge bus.hclk);
      ahb_expect(REG_CTRL, earlier, "CTRL after an IDLE, BUSY or unselected write");
    endtask

    task run_ahb();
      logic [31:0] data;
      logic [11:0] offsets[8];
      bit writes[8];
      logic [31:0] values[8];
      logic [1:0] trans[8];
      logic [31:0] reads[8];
      logic [11:0] unused[8];
      int accepted;

      // reset values
      ahb_expect(REG_ID, ID_VALUE, "reset value");
      ahb_expect(REG_CTRL, CTRL_RESET, "reset value");
      ahb_expect(REG_STATUS, '0, "reset value");
      ahb_expect(REG_IRQ_ENABLE, '0, "reset value");
      ahb_expect(REG_IRQ_STATUS, '0, "reset value");
      ahb_expect(REG_INJ_CTRL, '0, "reset value");
      ahb_expect(REG_INJ_DATA, '0, "reset value");
      ahb_expect(REG_INJ_CHECK, '0, "reset value");
      for (int i = 0; i < COUNTERS; i++) ahb_expect(REG_COUNTERS + 12'(4 * i), '0, "counter reset value");
      ahb_expect(REG_LAST_ERROR, '0, "reset value");
      unused = '{12'h014, 12'h018, 12'h01C, 12'h02C, 12'h030, 12'h068, 12'h200, 12'hFFC};
      foreach (unused[i]) begin
        ahb_write(unused[i], 32'hFFFF_FFFF);
        ahb_expect(unused[i], '0, "unused offset");
      end

      // read and write, reserved bits, read-only registers
      ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFF8);
      ahb_expect(REG_IRQ_ENABLE, '0, "IRQ_ENABLE reserved bits");
      ahb_write(REG_INJ_DATA, 32'hA5C3_0F69);
      ahb_expect(REG_INJ_DATA, 32'hA5C3_0F69, "INJ_DATA");
      ahb_write(REG_INJ_CHECK, 32'hFFFF_FFFF);
      ahb_expect(REG_INJ_CHECK, 32'h0000_007F, "INJ_CHECK");
      ahb_write(REG_INJ_CTRL, 32'hFFFF_FFFE);
      ahb_expect(REG_INJ_CTRL, 32'h0000_07FE, "INJ_CTRL");
      ahb_write(REG_INJ_CTRL, '0);
      ahb_write(REG_INJ_DATA, '0);
      ahb_write(REG_INJ_CHECK, '0);
      ahb_write(REG_CTRL, 32'hFFFF_FEFF);
      ahb_expect(REG_CTRL, 32'h0000_00F1, "CTRL");
      wait_config();
      ahb_write(REG_CTRL, CTRL_RESET);
      wait_config();
      ahb_write(REG_ID, 32'h0);
      ahb_write(REG_STATUS, 32'hFFFF_FFFF);
      ahb_write(REG_COMPLETIONS, 32'h1234);
      ahb_write(REG_LAST_ERROR, 32'hFFFF_FFFF);
      ahb_expect(REG_ID, ID_VALUE, "ID after a write");
      ahb_expect(REG_STATUS, '0, "STATUS after a write");
      ahb_expect(REG_COMPLETIONS, '0, "COMPLETIONS after a write");
      ahb_expect(REG_LAST_ERROR, '0, "LAST_ERROR after a write");

      // illegal sizes
      for (int size = 0; size < 8; size++) begin
        if (size == 2) continue;
        ahb_expect_error(REG_IRQ_ENABLE, 1, 3'(size), $sformatf("write of size %0d", size));
        ahb_expect_error(REG_CTRL, 0, 3'(size), $sformatf("read of size %0d", size));
      end
      ahb_expect_error(REG_MISMATCHES, 0, 3'd1, "core register read of size 1");
      ahb_expect(REG_IRQ_ENABLE, '0, "IRQ_ENABLE after writes of illegal size");

      // IDLE, BUSY and unselected transfers
      ahb_other_transfer(TRANS_IDLE, 1);
      ahb_other_transfer(TRANS_BUSY, 1);
      ahb_other_transfer(TRANS_NONSEQ, 0);

      // pipelined transfers and a burst
      offsets = '{REG_IRQ_ENABLE, REG_IRQ_ENABLE, REG_COMPLETIONS, REG_INJ_DATA, REG_INJ_DATA, REG_ID, REG_CTRL, REG_ID};
      writes = '{1, 0, 0, 1, 0, 0, 0, 0};
      values = '{32'h5, 32'h0, 32'h0, 32'h1357_9BDF, 32'h0, 32'h0, 32'h0, 32'h0};
      trans = '{TRANS_NONSEQ, TRANS_NONSEQ, TRANS_NONSEQ, TRANS_NONSEQ, TRANS_NONSEQ, TRANS_NONSEQ, TRANS_NONSEQ,
                TRANS_NONSEQ};
      ahb_sequence(6, offsets, writes, values, trans, 3'd0, reads);
      if (reads[1] !== 32'h5 || reads[2] !== 32'h0 || reads[4] !== 32'h1357_9BDF || reads[5] !== ID_VALUE)
        fail($sformatf("pipelined reads 0x%08h 0x%08h 0x%08h 0x%08h", reads[1], reads[2], reads[4], reads[5]));
      shadow_irq_enable = 32'h5;
      offsets = '{REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_ENABLE, REG_ID, REG_ID, REG_ID, REG_ID};
      trans = '{TRANS_NONSEQ, TRANS_SEQ, TRANS_SEQ, TRANS_SEQ, TRANS_NONSEQ, TRANS_NONSEQ, TRANS_NONSEQ, TRANS_NONSEQ};
      writes = '{0, 0, 0, 0, 0, 0, 0, 0};
      ahb_sequence(4, offsets, writes, values, trans, 3'd3, reads);
      if (reads[0] !== ID_VALUE || reads[1] !== CTRL_RESET || reads[2] !== '0 || reads[3] !== 32'h5)
        fail("INCR4 burst read back wrong values");
      ahb_write(REG_INJ_DATA, '0);
      ahb_write(REG_IRQ_ENABLE, '0);
      shadow_irq_enable = '0;

      // CFG_BUSY follows a write, and the last of two quick writes wins
      offsets = '{REG_CTRL, REG_STATUS, REG_ID, REG_ID, REG_ID, REG_ID, REG_ID, REG_ID};
      writes = '{1, 0, 0, 0, 0, 0, 0, 0};
      values = '{CTRL_RESET, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      trans = '{TRANS_NONSEQ, TRANS_NONSEQ, TRANS_NONSEQ, TRANS_NONSEQ, TRANS_NONSEQ, TRANS_NONSEQ, TRANS_NONSEQ,
                TRANS_NONSEQ};
      ahb_sequence(2, offsets, writes, values, trans, 3'd0, reads);
      if (reads[1] !== 32'h1) fail($sformatf("STATUS right after a CTRL write reads 0x%08h, expected CFG_BUSY", reads[1]));
      wait_config();

      early_beats = 1;
      init_registers();
      clear_events();

      ahb_write(REG_CTRL, CTRL_RESET & ~32'h1);
      ahb_write(REG_CTRL, CTRL_RESET);
      shadow_ctrl = CTRL_RESET;
      wait_config();
      push_random(3, 1, 1, 0);
      wait_quiet();
      ahb_write(REG_CTRL, CTRL_RESET);
      ahb_write(REG_CTRL, CTRL_RESET & ~32'h1);
      shadow_ctrl = CTRL_RESET & ~32'h1;
      wait_config();
      accepted = accepted_count;
      push_random(2, 1, 1, 0);
      enable_off_check = 1;
      wait_cycles(200);
      enable_off_check = 0;
      if (accepted_count != accepted) fail("operation accepted with ENABLE 0");
      set_control(CTRL_RESET);
      wait_quiet();

      arm_injection(1, TARGET_RESULT, 0, 2, 6, random_bits(1, 32), '0);
      ahb_write(REG_CTRL, 32'h0000_00B1);
      ahb_write(REG_CTRL, 32'h0000_0021);
      shadow_ctrl = 32'h0000_0021;
      wait_config();
      model.configure(shadow_ctrl);
      push(OP_VSRA, 3, 4, 5);
      wait_quiet();
      disarm_injection();

      // interrupts
      check_irq("failure without enable");
      shadow_irq_enable = 32'h1;
      ahb_write(REG_IRQ_ENABLE, shadow_irq_enable);
      check_irq("failure enabled");
      if (!bus.irq) fail("irq low with FAIL set and enabled");
      ahb_write(REG_IRQ_STATUS, 32'h0);
      check_irq("IRQ_STATUS write of zero");
      ahb_write(REG_IRQ_STATUS, 32'h1);
      model.irq_events = '0;
      check_irq("FAIL cleared");
      shadow_irq_enable = 32'h6;
      ahb_write(REG_IRQ_ENABLE, shadow_irq_enable);
      arm_injection(0, TARGET_RB_WRITE, 0, 1, 1, random_bits(1, 32), '0);
      push(OP_VROL, 6, 7, 8);
      wait_quiet();
      check_irq("corrected word");
      ahb_write(REG_IRQ_STATUS, 32'h4);
      model.irq_events[IRQ_CORRECTED] = 0;
      check_irq("CORRECTED cleared");
      arm_injection(0, TARGET_STORE_READ, 0, 0, 4, random_bits(2, 32), '0);
      push(OP_VST, 0, 9, 0);
      wait_quiet();
      check_irq("uncorrectable store beat");
      ahb_write(REG_IRQ_STATUS, 32'h2);
      model.irq_events[IRQ_UNCORRECTABLE] = 0;
      check_irq("UNCORRECTABLE cleared, FAIL left");
      check_counters("interrupts");

      // CLEAR
      clear_events();
      ahb_expect(REG_CTRL, shadow_ctrl, "CTRL after CLEAR");
      check_counters("after CLEAR");
      push_random(20, 1, 1, 1);
      dump_registers();
      check_quiet_end("ahb");
    endtask

    function new(virtual vxu_tb_if bus_handle);
      bus = bus_handle;
    endfunction

    task run();
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      verbose = $test$plusargs("verbose");
      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.299;
      random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
      if (random_state == 0) random_state = 1;
      model = new();
      fork
        run_clock();
        count_cycles();
        run_engine();
        monitor_fabric_reset();
        begin
          #(time_limit_ns);
          fail($sformatf("time limit of %0.0f ns reached", time_limit_ns));
        end
      join_none

      start_up();
      case (test_name)
        "workload": run_workload();
        "backpressure": run_backpressure();
        "mismatch": run_mismatch();
        "ecc": run_ecc();
        "ecc_sweep": run_ecc_sweep();
        "inject_order": run_inject_order();
        "inject_squash": run_inject_squash();
        "store_fail": run_store_fail();
        "reset_core": run_reset(RESET_CORE);
        "reset_fabric": run_reset(RESET_FABRIC);
        "reset_both": run_reset(RESET_BOTH);
        "ahb": run_ahb();
        default: fail({"unknown test ", test_name});
      endcase
      $display("vxu_tb: %s seed %0d: %0d operations accepted, %0d completed, %0d lost to resets", test_name, seed,
               accepted_count, completed_count, lost_count);
      $display("FIGURE cycles %0d", cycle);
      if (!failed) $display("BENCH PASS");
      $finish;
    endtask

  endclass

endpackage
