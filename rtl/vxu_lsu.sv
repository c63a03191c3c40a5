// Load/store unit: load beat queue with double encoding, and the store beat queue.
module vxu_lsu #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                scan_en,

  // LOAD PORT
  input  logic                ld_valid,
  output logic                ld_ready,
  input  logic [127:0]        ld_data,

  // ENCODED BEAT
  output logic                beat_valid,
  output logic [LANES*32-1:0] beat_data,
  output logic [LANES*7-1:0]  beat_check,
  output logic [2:0]          beat_slot,
  output logic                beat_valid_next,
  input  logic                beat_take,

  // INJECTION
  input  logic                encoder_inject,
  input  logic                inj_rearm,
  input  logic                inj_repeat,
  input  logic [1:0]          inj_lane,
  input  logic [2:0]          inj_slot,
  input  logic [6:0]          inj_check,
  output logic                encoder_fired,

  // STORE DRAIN
  input  logic                drain_push,
  input  logic [LANES*32-1:0] drain_data,
  input  logic [LANES-1:0]    drain_uncorrectable,
  output logic [2:0]          store_count,
  output logic                store_sent,
  output logic                store_sent_uncorrectable,

  // STORE PORT
  output logic                st_valid,
  input  logic                st_ready,
  output logic [127:0]        st_data
);

  // LOAD QUEUE
  logic [1:0]          load_count;
  logic [1:0]          load_count_next;
  logic                load_push;
  logic                load_move;
  logic                load_head_enable;
  logic                load_tail_enable;
  logic                load_head_clk;
  logic                load_tail_clk;
  logic [LANES*32-1:0] load_head;
  logic [LANES*32-1:0] load_tail;
  logic [LANES*32-1:0] head_in;          // value that load_head takes when enabled

  // DOUBLE ENCODING
  logic [LANES*7-1:0]  entry_one;        // encodings of head_in
  logic [LANES*7-1:0]  entry_two;
  logic [LANES*7-1:0]  held_one;         // encodings of load_head
  logic [LANES*7-1:0]  held_two;
  logic [LANES*7-1:0]  check_one;
  logic [LANES*7-1:0]  check_two;
  logic [LANES*7-1:0]  check_one_next;
  logic [LANES*7-1:0]  check_two_next;
  logic [LANES*7-1:0]  check_flip;
  logic                encode_open;
  logic                encoder_armed;
  logic                encoder_earlier;  // encoder_armed taken before a new ARM request
  logic [1:0]          armed_lane;       // copies of the injection fields, beside the encoders
  logic [2:0]          armed_slot;
  logic [6:0]          armed_check;
  logic                encode_hit;
  logic                agree;
  logic [2:0]          encode_slot;      // slot of the beat at the queue head
  logic                beat_clk;

  // STORE QUEUE
  localparam int STORE_SLOTS = 5;        // beats held behind the output register
  logic                store_pop;
  logic                store_load;
  logic [2:0]          store_held;       // beats in the slots
  logic [2:0]          store_write_pointer;
  logic [2:0]          store_read_pointer;
  logic [STORE_SLOTS-1:0] store_slot_enable;
  logic [STORE_SLOTS-1:0] store_slot_clk;
  logic [LANES*32:0]   store_slot [STORE_SLOTS];  // uncorrectable flag above the data
  logic [LANES*32:0]   store_word;
  logic [LANES*32:0]   store_next;
  logic [LANES*32:0]   store_output;
  logic                store_output_clk;

  // LOAD QUEUE
  assign load_push = ld_valid & ld_ready;
  assign load_move = (load_count != 2'd0) & agree & encode_open;
  assign load_count_next = load_count + 2'(load_push) - 2'(load_move);
  assign load_head_enable = (load_move & (load_count == 2'd2)) | (load_push & ((load_count == 2'd0) | load_move));
  assign load_tail_enable = load_push & (load_count == 2'd1) & ~load_move;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_count <= 2'd0;
      ld_ready <= 1'b0;
    end else begin
      load_count <= load_count_next;
      ld_ready <= load_count_next != 2'd2;
    end
  end

  vxu_clock_gate u_load_head_gate (
    .clk       (clk),
    .enable    (load_head_enable),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (load_head_clk)
  );

  vxu_clock_gate u_load_tail_gate (
    .clk       (clk),
    .enable    (load_tail_enable),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (load_tail_clk)
  );

  assign head_in = (load_count == 2'd2) ? load_tail : ld_data[LANES*32-1:0];

  always_ff @(posedge load_head_clk) begin
    load_head <= head_in;
  end

  always_ff @(posedge load_tail_clk) begin
    load_tail <= ld_data[LANES*32-1:0];
  end

  // DOUBLE ENCODING
  // Two separate encoders per lane must agree before a beat is written, so a strike in one of them
  // never reaches the result buffer. The check registers load every cycle, from the encoders of
  // head_in when the head loads and from those of the held head otherwise. The agreement therefore
  // starts from flip-flops, and a strike in an encoder or check register is encoded again from the
  // held head in the next cycle.
  assign encode_open = ~beat_valid | beat_take;
  assign encode_hit = encoder_armed & (load_count != 2'd0) & encode_open & (encode_slot == armed_slot);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_encoder
    vxu_secded_encode u_one (
      .data  (head_in[32*lane +: 32]),
      .check (entry_one[7*lane +: 7])
    );

    // Flattening would let synthesis merge the two encoders of a pair into one, so every second
    // encoder keeps its own hierarchy.
    (* keep_hierarchy *)
    vxu_secded_encode u_two (
      .data  (head_in[32*lane +: 32]),
      .check (entry_two[7*lane +: 7])
    );

    vxu_secded_encode u_one_held (
      .data  (load_head[32*lane +: 32]),
      .check (held_one[7*lane +: 7])
    );

    (* keep_hierarchy *)
    vxu_secded_encode u_two_held (
      .data  (load_head[32*lane +: 32]),
      .check (held_two[7*lane +: 7])
    );

    assign check_flip[7*lane +: 7] = armed_check & {7{encode_hit & (armed_lane == 2'(lane))}};
  end

  // The select comes after the encoders, to keep beat_take off the encoder path. Each select keeps its
  // own hierarchy: flattened, synthesis took the entry encodings for early signals and folded the
  // enable's terms in behind them, five gates after the last XOR level of the load input paths.
  (* keep_hierarchy *)
  vxu_check_select #(
    .WIDTH (LANES*7)
  ) u_select_one (
    .load  (load_head_enable),
    .entry (entry_one),
    .held  (held_one),
    .check (check_one_next)
  );

  (* keep_hierarchy *)
  vxu_check_select #(
    .WIDTH (LANES*7)
  ) u_select_two (
    .load  (load_head_enable),
    .entry (entry_two),
    .held  (held_two),
    .check (check_two_next)
  );

  always_ff @(posedge clk) begin
    check_one <= check_one_next;
    check_two <= check_two_next;
  end

  assign agree = check_one == (check_two ^ check_flip);
  assign encoder_fired = encode_hit & (32'(armed_lane) < LANES);

  // The encoder injection enable and fields are registered here, off the agreement path, since the
  // configuration registers sit across the die. A one-shot injection is held off in the cycle
  // after it fired, until the sequencer has disarmed, unless it fired for an earlier arming.
  always_ff @(posedge clk) begin
    armed_lane <= inj_lane;
    armed_slot <= inj_slot;
    armed_check <= inj_check;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encoder_armed <= 1'b0;
      encoder_earlier <= 1'b0;
      encode_slot <= 3'd0;
      beat_valid <= 1'b0;
    end else begin
      encoder_armed <= encoder_inject & ~(encoder_fired & ~encoder_earlier & ~inj_repeat);
      encoder_earlier <= inj_rearm;
      encode_slot <= encode_slot + 3'(load_move);
      beat_valid <= beat_valid_next;
    end
  end

  // The sequencer registers the result buffer controls of the beat write from this.
  assign beat_valid_next = load_move | (beat_valid & ~beat_take);

  vxu_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (load_move),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= load_head;
    beat_check <= check_one;
    beat_slot <= encode_slot;
  end

  // STORE QUEUE
  // Beats are written into fixed slots and never move. The output register is loaded from the
  // oldest slot, or from the pushed beat when the slots are empty, so st_ready only enables the
  // output register and steps the read pointer and the counts.
  assign store_pop = st_valid & st_ready;
  assign store_word = {|drain_uncorrectable, drain_data};
  assign store_next = (store_held != 3'd0) ? store_slot[store_read_pointer] : store_word;
  assign store_load = (~st_valid | st_ready) & ((store_held != 3'd0) | drain_push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_count <= 3'd0;
      store_held <= 3'd0;
      store_write_pointer <= 3'd0;
      store_read_pointer <= 3'd0;
      st_valid <= 1'b0;
    end else begin
      store_count <= store_count + 3'(drain_push) - 3'(store_pop);
      store_held <= store_held + 3'(drain_push) - 3'(store_load);
      if (drain_push) begin
        store_write_pointer <= (store_write_pointer == 3'(STORE_SLOTS - 1)) ? 3'd0 : store_write_pointer + 3'd1;
      end
      if (store_load) begin
        store_read_pointer <= (store_read_pointer == 3'(STORE_SLOTS - 1)) ? 3'd0 : store_read_pointer + 3'd1;
      end
      st_valid <= store_load | (st_valid & ~st_ready);
    end
  end

  for (genvar index = 0; index < STORE_SLOTS; index++) begin : g_store_slot
    logic [LANES*32:0] beat;

    assign store_slot_enable[index] = drain_push & (store_write_pointer == 3'(index));

    vxu_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_slot_enable[index]),
      .test_mode (test_mode),
      .scan_en   (scan_en),
      .gated_clk (store_slot_clk[index])
    );

    always_ff @(posedge store_slot_clk[index]) begin
      beat <= store_word;
    end

    assign store_slot[index] = beat;
  end

  vxu_clock_gate u_store_output_gate (
    .clk       (clk),
    .enable    (store_load),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (store_output_clk)
  );

  always_ff @(posedge store_output_clk) begin
    store_output <= store_next;
  end

  assign store_sent = store_pop;
  assign store_sent_uncorrectable = store_output[LANES*32];

  always_comb begin
    st_data = '0;
    st_data[LANES*32-1:0] = store_output[LANES*32-1:0];
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(beat_take && !beat_valid))
        else $error("load beat taken from an empty beat register");
      assert (!(drain_push && store_count == 3'(STORE_SLOTS + 1) && !store_pop))
        else $error("store beat pushed into a full queue");
      assert (!(drain_push && store_held == 3'(STORE_SLOTS) && !store_load))
        else $error("store beat pushed into full slots");
    end
  end

endmodule
