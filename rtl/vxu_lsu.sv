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
  input  logic                beat_take,

  // ENCODER INJECTION
  input  logic                encoder_inject,
  input  logic [1:0]          inj_lane,
  input  logic [2:0]          inj_slot,
  input  logic [6:0]          inj_check,
  output logic                encoder_fired,

  // STORE DRAIN
  input  logic                drain_push,
  input  logic [LANES*32-1:0] drain_data,
  input  logic [LANES-1:0]    drain_uncorrectable,
  output logic [1:0]          store_count,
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

  // DOUBLE ENCODING
  logic [LANES*7-1:0]  check_one;
  logic [LANES*7-1:0]  check_two;
  logic [LANES*7-1:0]  check_flip;
  logic                encode_open;
  logic                encode_hit;
  logic                agree;
  logic [2:0]          encode_slot;      // slot of the beat at the queue head
  logic                beat_clk;

  // STORE QUEUE
  logic [1:0]          store_count_next;
  logic                store_pop;
  logic [1:0]          store_position;
  logic [2:0]          store_enable;
  logic [2:0]          store_clk;
  logic [LANES*32:0]   store_first;      // uncorrectable flag above the data
  logic [LANES*32:0]   store_second;
  logic [LANES*32:0]   store_third;
  logic [LANES*32:0]   store_word;

  // LOAD QUEUE
  // The head is a register of its own, so the encoders start from flip-flops.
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

  always_ff @(posedge load_head_clk) begin
    load_head <= (load_count == 2'd2) ? load_tail : ld_data[LANES*32-1:0];
  end

  always_ff @(posedge load_tail_clk) begin
    load_tail <= ld_data[LANES*32-1:0];
  end

  // DOUBLE ENCODING
  // Two separate encoders per lane must agree before a beat is written, so a strike in one of them
  // never reaches the result buffer; a disagreement encodes the same beat again next cycle.
  assign encode_open = ~beat_valid | beat_take;
  assign encode_hit = encoder_inject & (load_count != 2'd0) & encode_open & (encode_slot == inj_slot);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_encoder
    vxu_secded_encode u_one (
      .data  (load_head[32*lane +: 32]),
      .check (check_one[7*lane +: 7])
    );

    vxu_secded_encode u_two (
      .data  (load_head[32*lane +: 32]),
      .check (check_two[7*lane +: 7])
    );

    assign check_flip[7*lane +: 7] = inj_check & {7{encode_hit & (inj_lane == 2'(lane))}};
  end

  assign agree = check_one == (check_two ^ check_flip);
  assign encoder_fired = encode_hit & (32'(inj_lane) < LANES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      encode_slot <= 3'd0;
      beat_valid <= 1'b0;
    end else begin
      encode_slot <= encode_slot + 3'(load_move);
      beat_valid <= load_move | (beat_valid & ~beat_take);
    end
  end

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
  // Entry 0 drives the store port; a pushed beat goes to the first entry left free by the pop.
  assign store_pop = st_valid & st_ready;
  assign store_count_next = store_count + 2'(drain_push) - 2'(store_pop);
  assign store_position = store_count - 2'(store_pop);
  assign store_word = {|drain_uncorrectable, drain_data};

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      store_enable[index] = (store_pop & (2'(index + 1) < store_count))
                            | (drain_push & (store_position == 2'(index)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_count <= 2'd0;
      st_valid <= 1'b0;
    end else begin
      store_count <= store_count_next;
      st_valid <= store_count_next != 2'd0;
    end
  end

  vxu_clock_gate u_store_first_gate (
    .clk       (clk),
    .enable    (store_enable[0]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (store_clk[0])
  );

  vxu_clock_gate u_store_second_gate (
    .clk       (clk),
    .enable    (store_enable[1]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (store_clk[1])
  );

  vxu_clock_gate u_store_third_gate (
    .clk       (clk),
    .enable    (store_enable[2]),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .gated_clk (store_clk[2])
  );

  always_ff @(posedge store_clk[0]) begin
    store_first <= (drain_push && store_position == 2'd0) ? store_word : store_second;
  end

  always_ff @(posedge store_clk[1]) begin
    store_second <= (drain_push && store_position == 2'd1) ? store_word : store_third;
  end

  always_ff @(posedge store_clk[2]) begin
    store_third <= store_word;
  end

  assign store_sent = store_pop;
  assign store_sent_uncorrectable = store_first[LANES*32];

  always_comb begin
    st_data = '0;
    st_data[LANES*32-1:0] = store_first[LANES*32-1:0];
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(beat_take && !beat_valid))
        else $error("load beat taken from an empty beat register");
      assert (!(drain_push && store_count == 2'd3 && !store_pop))
        else $error("store beat pushed into a full queue");
    end
  end

endmodule
