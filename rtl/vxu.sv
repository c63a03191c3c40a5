// Moshiro-VXU temporal-redundant vector execution unit.
module vxu #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // OPERATIONS AND COMPLETIONS
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [63:0]  op_data,
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [31:0]  cpl_status,

  // LOADS AND STORES
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [127:0] ld_data,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [127:0] st_data,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,             // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // CORE RESET
  logic                core_reset_synchronized_n;
  logic                csr_rst_n;
  logic                seq_rst_n;
  logic                lsu_rst_n;

  // CONFIGURATION AND EVENTS
  logic                cfg_valid;
  logic                cfg_enable;
  logic [3:0]          cfg_retry_limit;
  logic                inj_armed;
  logic                inj_repeat;
  logic [2:0]          inj_target;
  logic                inj_pass;
  logic [1:0]          inj_lane;
  logic [2:0]          inj_slot;
  logic [31:0]         inj_data;
  logic [6:0]          inj_check;
  logic                inj_fired;
  logic                inj_spent;
  logic                inj_rearm;
  logic                ev_mismatch;
  logic                ev_retry;
  logic                ev_failure;
  logic                ev_completion;
  logic                ev_rf_corrected;
  logic                ev_rf_uncorrected;
  logic                ev_rb_corrected;
  logic                ev_rb_uncorrected;
  logic [2:0]          ev_failure_code;
  logic [4:0]          ev_failure_element;
  logic [4:0]          ev_failure_tag;
  logic [7:0]          ev_failure_id;

  // ISSUE AND PIPELINE CONTROL
  logic                is_valid;
  logic                is_pass;
  logic [3:0]          is_op;
  logic                is_imm;
  logic [15:0]         is_scalar;
  logic                is_load_operand;
  logic                squash;
  logic [LANES-1:0]    inj_result_next;
  logic [LANES-1:0]    inj_rf_write_next;
  logic [LANES-1:0]    inj_rb_write_next;
  logic [LANES-1:0]    inj_rb_read_next;

  // LANE OUTPUTS
  logic [LANES*7-1:0]  rb_write_check;
  logic [LANES*32-1:0] rf_write_data;
  logic [LANES*7-1:0]  rf_write_check;
  logic [LANES-1:0]    compare_match;
  logic [LANES-1:0]    compare_operand_uncorrectable;
  logic [LANES-1:0]    ec_a_corrected;
  logic [LANES-1:0]    ec_a_uncorrectable;
  logic [LANES-1:0]    ec_b_corrected;
  logic [LANES-1:0]    ec_b_uncorrectable;
  logic [LANES-1:0]    rb_corrected;
  logic [LANES-1:0]    rb_uncorrectable;
  logic [LANES*32-1:0] drain_data;
  logic [LANES-1:0]    drain_uncorrectable;
  logic [LANES*32-1:0] rotate_a;
  logic [LANES*32-1:0] rotate_b;
  logic [LANES-1:0]    rotate_uncorrectable;
  logic [LANES*32-1:0] return_data;
  logic [LANES-1:0]    return_uncorrectable;

  // MACRO CONTROLS FOR THE NEXT CYCLE
  logic                rf_a_read_next;
  logic                rf_b_read_next;
  logic [7:0]          rf_a_address_next;
  logic [7:0]          rf_b_address_next;
  logic [7:0]          rf_write_address_next;
  logic [LANES-1:0]    rb_a_enable_next;
  logic                rb_a_write_next;
  logic                rb_a_select_next;
  logic [7:0]          rb_a_address_next;
  logic [LANES-1:0]    rb_b_enable_next;
  logic [7:0]          rb_b_address_next;

  // MACRO PORTS
  logic [LANES-1:0]    rf_a_read;
  logic [LANES-1:0]    rf_b_read;
  logic [LANES*8-1:0]  rf_a_address;
  logic [LANES*8-1:0]  rf_b_address;
  logic [LANES-1:0]    rf_write;
  logic [LANES*8-1:0]  rf_write_address;
  logic                rfc_a_read;
  logic                rfc_b_read;
  logic [7:0]          rfc_a_address;
  logic [7:0]          rfc_b_address;
  logic                rfc_write;
  logic [31:0]         rfc_write_mask;
  logic [31:0]         rfc_write_data;
  logic [7:0]          rfc_write_address;
  logic [LANES-1:0]    rb_a_enable;
  logic [LANES-1:0]    rb_a_write;
  logic [LANES*8-1:0]  rb_a_address;
  logic [LANES*32-1:0] rb_a_write_data;
  logic [LANES-1:0]    rb_b_enable;
  logic [LANES*8-1:0]  rb_b_address;
  logic                rbc_a_enable;
  logic                rbc_a_write;
  logic [7:0]          rbc_a_address;
  logic [31:0]         rbc_a_write_data;
  logic [31:0]         rbc_a_write_mask;
  logic                rbc_b_enable;
  logic [7:0]          rbc_b_address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]         rfc_a_read_data;     // bits 31..28 hold no lane
  logic [31:0]         rfc_b_read_data;
  logic [31:0]         rbc_a_read_data;
  logic [31:0]         rbc_b_read_data;
  logic [LANES*32-1:0] rf_a_write_port;     // port B of the register file only writes
  logic [LANES*32-1:0] rf_b_write_port;
  logic [31:0]         rfc_a_write_port;
  logic [31:0]         rfc_b_write_port;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES*32-1:0] rf_a_read_data;
  logic [LANES*32-1:0] rf_b_read_data;
  logic [LANES*32-1:0] rb_a_read_data;
  logic [LANES*32-1:0] rb_b_read_data;

  // LOAD/STORE UNIT
  logic                beat_valid;
  logic [LANES*32-1:0] beat_data;
  logic [LANES*7-1:0]  beat_check;
  logic [2:0]          beat_slot;
  logic                beat_valid_next;
  logic                beat_take;
  logic                encoder_inject;
  logic                encoder_fired;
  logic [LANES-1:0]    inj_beat_next;
  logic                drain_push;
  logic [2:0]          store_count;
  logic                store_sent;
  logic                store_sent_uncorrectable;

  // CORE RESET
  // The synchronizer drives only the regional release registers, one for each lane and one each for
  // the sequencer, the load/store unit and the core side of the configuration unit. Each region then
  // has a reset net of its own, at the cost of one more cycle from release to the first clocked state.
  vxu_sync #(.WIDTH(1)) u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_reset_synchronized_n)
  );

  vxu_reset_stage u_reset_csr (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .release_n    (core_reset_synchronized_n),
    .region_rst_n (csr_rst_n)
  );

  vxu_reset_stage u_reset_seq (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .release_n    (core_reset_synchronized_n),
    .region_rst_n (seq_rst_n)
  );

  vxu_reset_stage u_reset_lsu (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .release_n    (core_reset_synchronized_n),
    .region_rst_n (lsu_rst_n)
  );

  assign scan_out = 8'd0;

  // CONFIGURATION AND COUNTERS
  vxu_csr #(.LANES(LANES)) u_csr (
    .hclk               (hclk),
    .hresetn            (hresetn),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .irq                (irq),
    .clk                (clk),
    .core_rst_n         (csr_rst_n),
    .cfg_valid          (cfg_valid),
    .cfg_enable         (cfg_enable),
    .cfg_retry_limit    (cfg_retry_limit),
    .inj_armed          (inj_armed),
    .inj_repeat         (inj_repeat),
    .inj_target         (inj_target),
    .inj_pass           (inj_pass),
    .inj_lane           (inj_lane),
    .inj_slot           (inj_slot),
    .inj_data           (inj_data),
    .inj_check          (inj_check),
    .inj_rearm          (inj_rearm),
    .inj_fired          (inj_fired),
    .inj_spent          (inj_spent),
    .ev_mismatch        (ev_mismatch),
    .ev_retry           (ev_retry),
    .ev_failure         (ev_failure),
    .ev_completion      (ev_completion),
    .ev_rf_corrected    (ev_rf_corrected),
    .ev_rf_uncorrected  (ev_rf_uncorrected),
    .ev_rb_corrected    (ev_rb_corrected),
    .ev_rb_uncorrected  (ev_rb_uncorrected),
    .ev_failure_code    (ev_failure_code),
    .ev_failure_element (ev_failure_element),
    .ev_failure_tag     (ev_failure_tag),
    .ev_failure_id      (ev_failure_id)
  );

  // SEQUENCER
  vxu_seq #(.LANES(LANES)) u_seq (
    .clk                           (clk),
    .rst_n                         (seq_rst_n),
    .op_valid                      (op_valid),
    .op_ready                      (op_ready),
    .op_data                       (op_data),
    .cpl_valid                     (cpl_valid),
    .cpl_ready                     (cpl_ready),
    .cpl_status                    (cpl_status),
    .cfg_valid                     (cfg_valid),
    .cfg_enable                    (cfg_enable),
    .cfg_retry_limit               (cfg_retry_limit),
    .inj_armed                     (inj_armed),
    .inj_rearm                     (inj_rearm),
    .inj_repeat                    (inj_repeat),
    .inj_target                    (inj_target),
    .inj_pass                      (inj_pass),
    .inj_lane                      (inj_lane),
    .inj_slot                      (inj_slot),
    .inj_check                     (inj_check),
    .inj_fired                     (inj_fired),
    .inj_spent                     (inj_spent),
    .ev_mismatch                   (ev_mismatch),
    .ev_retry                      (ev_retry),
    .ev_failure                    (ev_failure),
    .ev_completion                 (ev_completion),
    .ev_rf_corrected               (ev_rf_corrected),
    .ev_rf_uncorrected             (ev_rf_uncorrected),
    .ev_rb_corrected               (ev_rb_corrected),
    .ev_rb_uncorrected             (ev_rb_uncorrected),
    .ev_failure_code               (ev_failure_code),
    .ev_failure_element            (ev_failure_element),
    .ev_failure_tag                (ev_failure_tag),
    .ev_failure_id                 (ev_failure_id),
    .is_valid                      (is_valid),
    .is_pass                       (is_pass),
    .is_op                         (is_op),
    .is_imm                        (is_imm),
    .is_scalar                     (is_scalar),
    .is_load_operand               (is_load_operand),
    .squash                        (squash),
    .inj_result_next               (inj_result_next),
    .inj_rf_write_next             (inj_rf_write_next),
    .inj_rb_write_next             (inj_rb_write_next),
    .inj_rb_read_next              (inj_rb_read_next),
    .rb_write_check                (rb_write_check),
    .compare_match                 (compare_match),
    .compare_operand_uncorrectable (compare_operand_uncorrectable),
    .ec_a_corrected                (ec_a_corrected),
    .ec_a_uncorrectable            (ec_a_uncorrectable),
    .ec_b_corrected                (ec_b_corrected),
    .ec_b_uncorrectable            (ec_b_uncorrectable),
    .rb_corrected                  (rb_corrected),
    .rb_uncorrectable              (rb_uncorrectable),
    .rf_a_read_next                (rf_a_read_next),
    .rf_b_read_next                (rf_b_read_next),
    .rf_a_address_next             (rf_a_address_next),
    .rf_b_address_next             (rf_b_address_next),
    .rf_write_address_next         (rf_write_address_next),
    .rb_a_enable_next              (rb_a_enable_next),
    .rb_a_write_next               (rb_a_write_next),
    .rb_a_select_next              (rb_a_select_next),
    .rb_a_address_next             (rb_a_address_next),
    .rb_b_enable_next              (rb_b_enable_next),
    .rb_b_address_next             (rb_b_address_next),
    .rf_write                      (rf_write),
    .rfc_a_read                    (rfc_a_read),
    .rfc_b_read                    (rfc_b_read),
    .rfc_a_address                 (rfc_a_address),
    .rfc_b_address                 (rfc_b_address),
    .rfc_write                     (rfc_write),
    .rfc_write_mask                (rfc_write_mask),
    .rfc_write_address             (rfc_write_address),
    .rbc_a_enable                  (rbc_a_enable),
    .rbc_a_write                   (rbc_a_write),
    .rbc_a_address                 (rbc_a_address),
    .rbc_a_write_data              (rbc_a_write_data),
    .rbc_a_write_mask              (rbc_a_write_mask),
    .rbc_b_enable                  (rbc_b_enable),
    .rbc_b_address                 (rbc_b_address),
    .beat_valid                    (beat_valid),
    .beat_check                    (beat_check),
    .beat_slot                     (beat_slot),
    .beat_valid_next               (beat_valid_next),
    .beat_take                     (beat_take),
    .encoder_inject                (encoder_inject),
    .encoder_fired                 (encoder_fired),
    .inj_beat_next                 (inj_beat_next),
    .drain_push                    (drain_push),
    .store_count                   (store_count),
    .store_sent                    (store_sent),
    .store_sent_uncorrectable      (store_sent_uncorrectable)
  );

  // LOAD/STORE UNIT
  vxu_lsu #(.LANES(LANES)) u_lsu (
    .clk                      (clk),
    .rst_n                    (lsu_rst_n),
    .test_mode                (test_mode),
    .scan_en                  (scan_en),
    .ld_valid                 (ld_valid),
    .ld_ready                 (ld_ready),
    .ld_data                  (ld_data),
    .beat_valid               (beat_valid),
    .beat_data                (beat_data),
    .beat_check               (beat_check),
    .beat_slot                (beat_slot),
    .beat_valid_next          (beat_valid_next),
    .beat_take                (beat_take),
    .encoder_inject           (encoder_inject),
    .inj_rearm                (inj_rearm),
    .inj_repeat               (inj_repeat),
    .inj_lane                 (inj_lane),
    .inj_slot                 (inj_slot),
    .inj_check                (inj_check),
    .encoder_fired            (encoder_fired),
    .drain_push               (drain_push),
    .drain_data               (drain_data),
    .drain_uncorrectable      (drain_uncorrectable),
    .store_count              (store_count),
    .store_sent               (store_sent),
    .store_sent_uncorrectable (store_sent_uncorrectable),
    .st_valid                 (st_valid),
    .st_ready                 (st_ready),
    .st_data                  (st_data)
  );

  // LANES AND THEIR MACROS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int PREVIOUS = (lane + LANES - 1) % LANES;
    localparam int NEXT = (lane + 1) % LANES;

    logic lane_rst_n;

    vxu_reset_stage u_reset (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .release_n    (core_reset_synchronized_n),
      .region_rst_n (lane_rst_n)
    );

    vxu_sram u_rf_a (
      .clk          (clk),
      .scan_en      (scan_en),
      .a_enable     (rf_a_read[lane]),
      .a_write      (1'b0),
      .a_address    (rf_a_address[8*lane +: 8]),
      .a_write_data (32'd0),
      .a_bit_mask   (32'd0),
      .a_read_data  (rf_a_read_data[32*lane +: 32]),
      .b_enable     (rf_write[lane]),
      .b_write      (1'b1),
      .b_address    (rf_write_address[8*lane +: 8]),
      .b_write_data (rf_write_data[32*lane +: 32]),
      .b_bit_mask   ('1),
      .b_read_data  (rf_a_write_port[32*lane +: 32])
    );

    vxu_sram u_rf_b (
      .clk          (clk),
      .scan_en      (scan_en),
      .a_enable     (rf_b_read[lane]),
      .a_write      (1'b0),
      .a_address    (rf_b_address[8*lane +: 8]),
      .a_write_data (32'd0),
      .a_bit_mask   (32'd0),
      .a_read_data  (rf_b_read_data[32*lane +: 32]),
      .b_enable     (rf_write[lane]),
      .b_write      (1'b1),
      .b_address    (rf_write_address[8*lane +: 8]),
      .b_write_data (rf_write_data[32*lane +: 32]),
      .b_bit_mask   ('1),
      .b_read_data  (rf_b_write_port[32*lane +: 32])
    );

    vxu_sram u_rb (
      .clk          (clk),
      .scan_en      (scan_en),
      .a_enable     (rb_a_enable[lane]),
      .a_write      (rb_a_write[lane]),
      .a_address    (rb_a_address[8*lane +: 8]),
      .a_write_data (rb_a_write_data[32*lane +: 32]),
      .a_bit_mask   ('1),
      .a_read_data  (rb_a_read_data[32*lane +: 32]),
      .b_enable     (rb_b_enable[lane]),
      .b_write      (1'b0),
      .b_address    (rb_b_address[8*lane +: 8]),
      .b_write_data (32'd0),
      .b_bit_mask   (32'd0),
      .b_read_data  (rb_b_read_data[32*lane +: 32])
    );

    vxu_lane #(.LANE(lane)) u_lane (
      .clk                           (clk),
      .rst_n                         (lane_rst_n),
      .test_mode                     (test_mode),
      .scan_en                       (scan_en),
      .is_valid                      (is_valid),
      .is_pass                       (is_pass),
      .is_op                         (is_op),
      .is_imm                        (is_imm),
      .is_scalar                     (is_scalar),
      .is_load_operand               (is_load_operand),
      .squash                        (squash),
      .rf_a_data                     (rf_a_read_data[32*lane +: 32]),
      .rf_a_check                    (rfc_a_read_data[7*lane +: 7]),
      .rf_b_data                     (rf_b_read_data[32*lane +: 32]),
      .rf_b_check                    (rfc_b_read_data[7*lane +: 7]),
      .rb_a_data                     (rb_a_read_data[32*lane +: 32]),
      .rb_a_check                    (rbc_a_read_data[7*lane +: 7]),
      .rb_b_data                     (rb_b_read_data[32*lane +: 32]),
      .rb_b_check                    (rbc_b_read_data[7*lane +: 7]),
      .rf_a_read_next                (rf_a_read_next),
      .rf_b_read_next                (rf_b_read_next),
      .rf_a_address_next             (rf_a_address_next),
      .rf_b_address_next             (rf_b_address_next),
      .rf_write_address_next         (rf_write_address_next),
      .rb_a_enable_next              (rb_a_enable_next[lane]),
      .rb_a_write_next               (rb_a_write_next),
      .rb_a_select_next              (rb_a_select_next),
      .rb_a_address_next             (rb_a_address_next),
      .rb_b_enable_next              (rb_b_enable_next[lane]),
      .rb_b_address_next             (rb_b_address_next),
      .beat_data                     (beat_data[32*lane +: 32]),
      .rf_a_read                     (rf_a_read[lane]),
      .rf_b_read                     (rf_b_read[lane]),
      .rf_a_address                  (rf_a_address[8*lane +: 8]),
      .rf_b_address                  (rf_b_address[8*lane +: 8]),
      .rf_write_address              (rf_write_address[8*lane +: 8]),
      .rb_a_enable                   (rb_a_enable[lane]),
      .rb_a_write                    (rb_a_write[lane]),
      .rb_a_address                  (rb_a_address[8*lane +: 8]),
      .rb_a_write_data               (rb_a_write_data[32*lane +: 32]),
      .rb_b_enable                   (rb_b_enable[lane]),
      .rb_b_address                  (rb_b_address[8*lane +: 8]),
      .rotate_a                      (rotate_a[32*lane +: 32]),
      .rotate_b                      (rotate_b[32*lane +: 32]),
      .rotate_uncorrectable          (rotate_uncorrectable[lane]),
      .rotate_in_a                   (rotate_a[32*PREVIOUS +: 32]),
      .rotate_in_b                   (rotate_b[32*PREVIOUS +: 32]),
      .rotate_in_uncorrectable       (rotate_uncorrectable[PREVIOUS]),
      .return_data                   (return_data[32*lane +: 32]),
      .return_uncorrectable          (return_uncorrectable[lane]),
      .return_in_data                (return_data[32*NEXT +: 32]),
      .return_in_uncorrectable       (return_uncorrectable[NEXT]),
      .inj_data                      (inj_data),
      .inj_check                     (inj_check),
      .inj_slot                      (inj_slot),
      .inj_result_next               (inj_result_next[lane]),
      .inj_rf_write_next             (inj_rf_write_next[lane]),
      .inj_rb_write_next             (inj_rb_write_next[lane]),
      .inj_rb_read_next              (inj_rb_read_next[lane]),
      .inj_beat_next                 (inj_beat_next[lane]),
      .rb_write_check                (rb_write_check[7*lane +: 7]),
      .rf_write_data                 (rf_write_data[32*lane +: 32]),
      .rf_write_check                (rf_write_check[7*lane +: 7]),
      .compare_match                 (compare_match[lane]),
      .compare_operand_uncorrectable (compare_operand_uncorrectable[lane]),
      .ec_a_corrected                (ec_a_corrected[lane]),
      .ec_a_uncorrectable            (ec_a_uncorrectable[lane]),
      .ec_b_corrected                (ec_b_corrected[lane]),
      .ec_b_uncorrectable            (ec_b_uncorrectable[lane]),
      .rb_corrected                  (rb_corrected[lane]),
      .rb_uncorrectable              (rb_uncorrectable[lane]),
      .drain_data                    (drain_data[32*lane +: 32]),
      .drain_uncorrectable           (drain_uncorrectable[lane])
    );
  end

  // CHECK BIT MACROS
  always_comb begin
    rfc_write_data = '0;
    rfc_write_data[LANES*7-1:0] = rf_write_check;
  end

  vxu_sram u_rfc_a (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_enable     (rfc_a_read),
    .a_write      (1'b0),
    .a_address    (rfc_a_address),
    .a_write_data (32'd0),
    .a_bit_mask   (32'd0),
    .a_read_data  (rfc_a_read_data),
    .b_enable     (rfc_write),
    .b_write      (1'b1),
    .b_address    (rfc_write_address),
    .b_write_data (rfc_write_data),
    .b_bit_mask   (rfc_write_mask),
    .b_read_data  (rfc_a_write_port)
  );

  vxu_sram u_rfc_b (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_enable     (rfc_b_read),
    .a_write      (1'b0),
    .a_address    (rfc_b_address),
    .a_write_data (32'd0),
    .a_bit_mask   (32'd0),
    .a_read_data  (rfc_b_read_data),
    .b_enable     (rfc_write),
    .b_write      (1'b1),
    .b_address    (rfc_write_address),
    .b_write_data (rfc_write_data),
    .b_bit_mask   (rfc_write_mask),
    .b_read_data  (rfc_b_write_port)
  );

  vxu_sram u_rbc (
    .clk          (clk),
    .scan_en      (scan_en),
    .a_enable     (rbc_a_enable),
    .a_write      (rbc_a_write),
    .a_address    (rbc_a_address),
    .a_write_data (rbc_a_write_data),
    .a_bit_mask   (rbc_a_write_mask),
    .a_read_data  (rbc_a_read_data),
    .b_enable     (rbc_b_enable),
    .b_write      (1'b0),
    .b_address    (rbc_b_address),
    .b_write_data (32'd0),
    .b_bit_mask   (32'd0),
    .b_read_data  (rbc_b_read_data)
  );

endmodule
