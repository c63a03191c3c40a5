// Completion queue in program order, store drain scheduling and the completion port.
module vxu_seq_completion #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // ALLOCATION AT FIRST ISSUE
  input  logic        allocate,
  input  logic [4:0]  allocate_tag,
  input  logic [7:0]  allocate_id,
  input  logic        allocate_store,
  input  logic        allocate_illegal,
  output logic        room,

  // CM OUTCOMES
  input  logic        result_valid,
  input  logic [1:0]  result_index,
  input  logic [2:0]  result_code,
  input  logic [4:0]  result_element,
  input  logic [3:0]  result_retries,
  input  logic        beat_commit,
  input  logic [1:0]  beat_commit_index,

  // STORE DRAIN, DECIDED ONE CYCLE AHEAD OF THE READ
  input  logic        compare_read,
  output logic        drain_read,
  output logic [4:0]  drain_tag,
  output logic [2:0]  drain_slot,
  output logic        drain_push,
  input  logic [2:0]  store_count,
  input  logic        store_sent,
  input  logic        store_sent_uncorrectable,

  // COMPLETION PORT AND EVENTS
  output logic        cpl_valid,
  input  logic        cpl_ready,
  output logic [31:0] cpl_status,
  output logic        ev_completion,
  output logic        ev_failure,
  output logic [2:0]  ev_failure_code,
  output logic [4:0]  ev_failure_element,
  output logic [4:0]  ev_failure_tag,
  output logic [7:0]  ev_failure_id
);

  localparam logic [2:0] CODE_OK = 3'd0;
  localparam logic [2:0] CODE_STORE_UNCORRECTABLE = 3'd3;
  localparam logic [2:0] CODE_ILLEGAL = 3'd4;
  localparam logic [3:0] STORE_DEPTH = 4'd6;

  logic [4:0] head;                      // tag of the oldest entry
  logic [2:0] count;
  logic [1:0] head_index;
  logic [3:0] entry_store;
  logic [3:0] entry_finished;
  logic [3:0] entry_uncorrectable;
  logic [4:0] entry_tag [4];
  logic [7:0] entry_id [4];
  logic [2:0] entry_code [4];
  logic [4:0] entry_element [4];
  logic [3:0] entry_retries [4];
  logic [3:0] entry_committed [4];       // store beats committed
  logic [3:0] entry_read [4];            // store beats read for the drain
  logic [3:0] entry_sent [4];            // store beats taken on the store port
  logic [2:0] entry_bad_slot [4];        // first beat read uncorrectable

  logic [1:0] entry_rank;
  logic [3:0] live;
  logic [3:0] unsent;                    // beats read and not yet sent
  logic [4:0] drain_pointer;             // tag of the store being drained
  logic [1:0] drain_index;
  logic       drain_live;
  logic       drain_found;
  logic       drain_done;
  logic       sent_found;
  logic [1:0] sent_index;
  logic [2:0] in_flight;                 // drain reads not yet in the store queue
  logic       flight_0;
  logic       flight_1;
  logic       flight_2;
  logic       credit;
  logic       head_ready;
  logic       cpl_accept;
  logic [2:0] head_code;
  logic [4:0] head_element;
  logic [3:0] head_beats;
  logic [4:0] cpl_tag;

  assign head_index = head[1:0];
  assign room = ~count[2];
  assign cpl_accept = cpl_valid & cpl_ready;

  // DRAIN TARGET
  // Beats drain oldest store first. The drain pointer stays on a store until all its beats are read,
  // and on a store that failed until its completion is taken, so later stores wait and the receiver
  // can tell where the next store begins.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      entry_rank = 2'(index) - head_index;
      live[index] = {1'b0, entry_rank} < count;
      unsent[index] = live[index] & entry_store[index] & (entry_sent[index] != entry_read[index]);
    end
  end

  assign drain_index = drain_pointer[1:0];
  assign drain_live = 5'(drain_pointer - head) < 5'(count);
  assign drain_found = drain_live & entry_store[drain_index] & (entry_read[drain_index] != entry_committed[drain_index]);
  assign drain_done = (cpl_accept & (drain_pointer == head))
                      | (drain_live & ~entry_store[drain_index])
                      | (drain_live & entry_finished[drain_index] & entry_committed[drain_index][3]
                         & (entry_read[drain_index] == entry_committed[drain_index]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_pointer <= 5'd0;
    end else if (drain_done) begin
      drain_pointer <= drain_pointer + 5'd1;
    end
  end

  // A read is made only if the store queue has room for it and for the reads still in flight.
  // The read is decided here and made in the next cycle from the registered macro controls, and
  // its beat reaches the queue four cycles after the decision.
  assign in_flight = 3'(drain_push) + 3'(flight_0) + 3'(flight_1) + 3'(flight_2);
  assign credit = (4'(store_count) + 4'(in_flight)) < STORE_DEPTH;
  assign drain_read = drain_found & ~compare_read & credit;
  assign drain_tag = drain_pointer;
  assign drain_slot = entry_read[drain_index][2:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_0 <= 1'b0;
      flight_1 <= 1'b0;
      flight_2 <= 1'b0;
      drain_push <= 1'b0;
    end else begin
      flight_0 <= drain_read;
      flight_1 <= flight_0;
      flight_2 <= flight_1;
      drain_push <= flight_2;
    end
  end

  // SENT BEAT OWNER
  always_comb begin
    sent_found = 1'b0;
    sent_index = head_index;
    for (int rank = 0; rank < 4; rank++) begin
      if (!sent_found && unsent[head_index + 2'(rank)]) begin
        sent_found = 1'b1;
        sent_index = head_index + 2'(rank);
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 5'd0;
      count <= 3'd0;
      entry_store <= 4'd0;
      entry_finished <= 4'd0;
      entry_uncorrectable <= 4'd0;
      for (int index = 0; index < 4; index++) begin
        entry_committed[index] <= 4'd0;
        entry_read[index] <= 4'd0;
        entry_sent[index] <= 4'd0;
      end
    end else begin
      head <= head + 5'(cpl_accept);
      count <= count + 3'(allocate) - 3'(cpl_accept);
      for (int index = 0; index < 4; index++) begin
        if (allocate && allocate_tag[1:0] == 2'(index)) begin
          entry_store[index] <= allocate_store;
          entry_finished[index] <= allocate_illegal;
          entry_uncorrectable[index] <= 1'b0;
          entry_committed[index] <= 4'd0;
          entry_read[index] <= 4'd0;
          entry_sent[index] <= 4'd0;
        end else begin
          if (result_valid && result_index == 2'(index)) begin
            entry_finished[index] <= 1'b1;
          end
          if (beat_commit && beat_commit_index == 2'(index)) begin
            entry_committed[index] <= entry_committed[index] + 4'd1;
          end
          if (drain_read && drain_index == 2'(index)) begin
            entry_read[index] <= entry_read[index] + 4'd1;
          end
          if (store_sent && sent_index == 2'(index)) begin
            entry_sent[index] <= entry_sent[index] + 4'd1;
            if (store_sent_uncorrectable) begin
              entry_uncorrectable[index] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      if (allocate && allocate_tag[1:0] == 2'(index)) begin
        entry_tag[index] <= allocate_tag;
        entry_id[index] <= allocate_id;
        entry_code[index] <= allocate_illegal ? CODE_ILLEGAL : CODE_OK;
        entry_element[index] <= 5'd0;
        entry_retries[index] <= 4'd0;
      end else if (result_valid && result_index == 2'(index)) begin
        entry_code[index] <= result_code;
        entry_element[index] <= result_element;
        entry_retries[index] <= result_retries;
      end
      if (store_sent && sent_index == 2'(index) && store_sent_uncorrectable && !entry_uncorrectable[index]) begin
        entry_bad_slot[index] <= entry_sent[index][2:0];
      end
    end
  end

  // COMPLETION PORT
  // A store completes only after its last committed beat has been taken on the store port.
  assign head_ready = (count != 3'd0) & entry_finished[head_index]
                      & (~entry_store[head_index] | (entry_sent[head_index] == entry_committed[head_index]));

  always_comb begin
    head_code = entry_code[head_index];
    head_element = entry_element[head_index];
    if (entry_code[head_index] == CODE_OK && entry_uncorrectable[head_index]) begin
      head_code = CODE_STORE_UNCORRECTABLE;
      head_element = 5'(entry_bad_slot[head_index]) * 5'(LANES);
    end
    head_beats = entry_store[head_index] ? entry_sent[head_index] : 4'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_status <= 32'd0;
      cpl_tag <= 5'd0;
      ev_completion <= 1'b0;
      ev_failure <= 1'b0;
    end else begin
      if (cpl_accept) begin
        cpl_valid <= 1'b0;
      end else if (!cpl_valid && head_ready) begin
        cpl_valid <= 1'b1;
        cpl_status <= {8'd0, head_beats, entry_retries[head_index], head_element, head_code, entry_id[head_index]};
        cpl_tag <= entry_tag[head_index];
      end
      ev_completion <= cpl_accept;
      ev_failure <= cpl_accept & (cpl_status[10:8] != CODE_OK) & (cpl_status[10:8] != CODE_ILLEGAL);
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_accept) begin
      ev_failure_code <= cpl_status[10:8];
      ev_failure_element <= cpl_status[15:11];
      ev_failure_tag <= cpl_tag;
      ev_failure_id <= cpl_status[7:0];
    end
  end

  // CHECKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(allocate && (count[2] || allocate_tag != head + 5'(count))))
        else $error("completion entry allocated out of order or without room");
      assert (!(beat_commit && entry_committed[beat_commit_index][3]))
        else $error("store beat committed twice");
      assert (!(store_sent && !sent_found))
        else $error("store beat sent that was never read");
    end
  end

endmodule
