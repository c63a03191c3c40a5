// Configuration, error counters, interrupt and error injection control.
module vxu_csr #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,         // bits 11:2 decoded
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [3:0]  cfg_retry_limit,
  output logic        inj_armed,
  output logic        inj_repeat,
  output logic [2:0]  inj_target,
  output logic        inj_pass,
  output logic [1:0]  inj_lane,
  output logic [2:0]  inj_slot,
  output logic [31:0] inj_data,
  output logic [6:0]  inj_check,
  output logic        inj_rearm,         // ARM request arriving in the core
  input  logic        inj_fired,
  input  logic        inj_spent,
  input  logic        ev_mismatch,
  input  logic        ev_retry,
  input  logic        ev_failure,
  input  logic        ev_completion,
  input  logic        ev_rf_corrected,
  input  logic        ev_rf_uncorrected,
  input  logic        ev_rb_corrected,
  input  logic        ev_rb_uncorrected,
  input  logic [2:0]  ev_failure_code,
  input  logic [4:0]  ev_failure_element,
  input  logic [4:0]  ev_failure_tag,
  input  logic [7:0]  ev_failure_id
);

  localparam int COUNTERS = 9;

  logic                      core_in_reset;
  logic                      core_in_reset_sync;
  logic                      config_start;
  logic                      config_busy;
  logic                      config_arrived;
  logic [56:0]               config_held;
  logic                      held_clear;
  logic                      held_arm_request;
  logic                      held_arm;
  logic                      held_enable;
  logic [3:0]                held_retry_limit;
  logic                      held_repeat;
  logic [2:0]                held_target;
  logic                      held_pass;
  logic [1:0]                held_lane;
  logic [2:0]                held_slot;
  logic [31:0]               held_data;
  logic [6:0]                held_check;
  logic                      armed_kept;
  logic                      clear;
  logic [COUNTERS-1:0]       count_event;
  logic [COUNTERS-1:0][15:0] counts;
  logic [21:0]               last_error;       // valid, element, code, tag, id
  logic                      read_start;
  logic                      read_busy;
  logic                      read_done;
  logic                      read_arrived;
  logic [3:0]                read_offset;
  logic [21:0]               read_word;
  logic [21:0]               read_value;
  logic [2:0]                irq_event;
  logic [2:0]                event_pending;
  logic                      event_start;
  logic                      event_busy;
  logic                      event_arrived;
  logic [2:0]                event_held;

  // FABRIC SIDE
  vxu_csr_ahb #(.LANES(LANES)) u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr[11:2]),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .core_in_reset  (core_in_reset_sync),
    .config_start   (config_start),
    .config_busy    (config_busy),
    .config_held    (config_held),
    .read_start     (read_start),
    .read_busy      (read_busy),
    .read_done      (read_done),
    .read_offset    (read_offset),
    .read_value     (read_value),
    .event_arrived  (event_arrived),
    .event_value    (event_held)
  );

  // CORE RESET SEEN ON HCLK
  // The flag is set in reset so that the synchronizer's zero reset value means the core runs.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= 1'b0;
    end
  end

  vxu_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_in_reset),
    .q     (core_in_reset_sync)
  );

  // CROSSINGS
  /* verilator lint_off PINCONNECTEMPTY */
  vxu_csr_handshake u_configuration (
    .source_clk        (hclk),
    .source_rst_n      (hresetn),
    .start             (config_start),
    .cancel            (1'b0),
    .busy              (config_busy),
    .done              (),
    .destination_clk   (clk),
    .destination_rst_n (core_rst_n),
    .arrived           (config_arrived)
  );

  vxu_csr_handshake u_event (
    .source_clk        (clk),
    .source_rst_n      (core_rst_n),
    .start             (event_start),
    .cancel            (1'b0),
    .busy              (event_busy),
    .done              (),
    .destination_clk   (hclk),
    .destination_rst_n (hresetn),
    .arrived           (event_arrived)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  vxu_csr_handshake u_read (
    .source_clk        (hclk),
    .source_rst_n      (hresetn),
    .start             (read_start),
    .cancel            (core_in_reset_sync),
    .busy              (read_busy),
    .done              (read_done),
    .destination_clk   (clk),
    .destination_rst_n (core_rst_n),
    .arrived           (read_arrived)
  );

  // CONFIGURATION
  assign {held_clear, held_arm_request, held_arm, held_enable, held_retry_limit,
          held_repeat, held_target, held_pass, held_lane, held_slot, held_data, held_check} = config_held;

  always_ff @(posedge clk) begin
    if (config_arrived) begin
      cfg_enable <= held_enable;
      cfg_retry_limit <= held_retry_limit;
      inj_repeat <= held_repeat;
      inj_target <= held_target;
      inj_pass <= held_pass;
      inj_lane <= held_lane;
      inj_slot <= held_slot;
      inj_data <= held_data;
      inj_check <= held_check;
    end
  end

  // Only a write with ARM set arms the injector, and a transfer with ARM clear disarms it. A one-shot
  // arming ends on inj_spent, which the injector raises only for its own events, never for a flip of
  // an earlier arming that is counted after a new ARM request.
  assign armed_kept = inj_armed & !(inj_spent & !inj_repeat);
  assign inj_rearm = config_arrived & held_arm & held_arm_request;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_valid <= 1'b0;
      inj_armed <= 1'b0;
    end else begin
      cfg_valid <= cfg_valid | config_arrived;
      inj_armed <= config_arrived ? held_arm & (held_arm_request | armed_kept) : armed_kept;
    end
  end

  // COUNTERS
  assign clear = config_arrived & held_clear;
  assign count_event = {inj_fired, ev_completion, ev_rb_uncorrected, ev_rb_corrected,
                        ev_rf_uncorrected, ev_rf_corrected, ev_failure, ev_retry, ev_mismatch};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      counts <= '0;
      last_error <= 22'd0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (clear) begin
          counts[index] <= 16'd0;
        end else if (count_event[index] && counts[index] != 16'hffff) begin
          counts[index] <= counts[index] + 16'd1;
        end
      end
      if (clear) begin
        last_error <= 22'd0;
      end else if (ev_failure) begin
        last_error <= {1'b1, ev_failure_element, ev_failure_code, ev_failure_tag, ev_failure_id};
      end
    end
  end

  // REGISTER READ
  always_comb begin
    read_word = last_error;
    if (read_offset < 4'(COUNTERS)) begin
      read_word = {6'd0, counts[read_offset]};
    end
  end

  always_ff @(posedge clk) begin
    if (read_arrived) begin
      read_value <= read_word;
    end
  end

  // INTERRUPT EVENTS
  assign irq_event = {ev_rf_corrected | ev_rb_corrected, ev_rf_uncorrected | ev_rb_uncorrected, ev_failure};
  assign event_start = |event_pending & !event_busy;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_pending <= 3'b000;
    end else begin
      event_pending <= (event_start ? 3'b000 : event_pending) | irq_event;
    end
  end

  always_ff @(posedge clk) begin
    if (event_start) begin
      event_held <= event_pending;
    end
  end

endmodule
