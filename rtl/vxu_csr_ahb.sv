// AHB-Lite slave and fabric clock registers of the configuration unit.
module vxu_csr_ahb #(
  parameter int LANES = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,
  input  logic        core_in_reset,     // synchronized
  output logic        config_start,
  input  logic        config_busy,
  output logic [56:0] config_held,
  output logic        read_start,
  input  logic        read_busy,
  input  logic        read_done,
  output logic [3:0]  read_offset,
  input  logic [21:0] read_value,        // core clock, held
  input  logic        event_arrived,
  input  logic [2:0]  event_value        // core clock, held
);

  localparam logic [1:0] NONSEQUENTIAL = 2'b10;
  localparam logic [1:0] SEQUENTIAL = 2'b11;
  localparam logic [3:0] ID_INDEX = 4'd0;
  localparam logic [3:0] CTRL_INDEX = 4'd1;
  localparam logic [3:0] STATUS_INDEX = 4'd2;
  localparam logic [3:0] IRQ_ENABLE_INDEX = 4'd3;
  localparam logic [3:0] IRQ_STATUS_INDEX = 4'd4;
  localparam logic [3:0] INJ_CTRL_INDEX = 4'd8;
  localparam logic [3:0] INJ_DATA_INDEX = 4'd9;
  localparam logic [3:0] INJ_CHECK_INDEX = 4'd10;
  localparam logic [3:0] LAST_ERROR_INDEX = 4'd9;

  logic        accept;
  logic        size_legal;
  logic        local_hit;
  logic        core_hit;
  logic        core_read;
  logic        read_pending;
  logic        phase_write;
  logic        phase_read;
  logic        read_wait;
  logic        read_complete;
  logic        error_first;
  logic        error_second;
  logic [3:0]  phase_index;
  logic [21:0] read_data;
  logic        write_ctrl;
  logic        write_irq_enable;
  logic        write_irq_status;
  logic        write_inj_ctrl;
  logic        write_inj_data;
  logic        write_inj_check;
  logic [2:0]  irq_clear;
  logic [2:0]  irq_set;
  logic        enable;
  logic [3:0]  retry_limit;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic        inj_arm;
  logic        inj_repeat;
  logic [2:0]  inj_target;
  logic        inj_pass;
  logic [1:0]  inj_lane;
  logic [2:0]  inj_slot;
  logic [31:0] inj_data;
  logic [6:0]  inj_check;
  logic        clear_request;
  logic        arm_request;
  logic        config_pending;
  logic        last_error_read;
  logic [31:0] local_value;
  logic [31:0] core_value;

  // ADDRESS PHASE
  assign accept = ahb_hsel && ahb_hready && (ahb_htrans == NONSEQUENTIAL || ahb_htrans == SEQUENTIAL);
  assign size_legal = ahb_hsize == 3'd2;
  assign local_hit = ahb_haddr[11:6] == 6'd0;
  assign core_hit = ahb_haddr[11:6] == 6'd1 && ahb_haddr[5:2] <= LAST_ERROR_INDEX;
  assign core_read = accept & size_legal & !ahb_hwrite & core_hit;
  assign read_pending = core_read | (read_wait & !read_done);

  // DATA PHASE
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      phase_write <= 1'b0;
      phase_read <= 1'b0;
      read_wait <= 1'b0;
      read_complete <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      phase_write <= accept & size_legal & ahb_hwrite & local_hit;
      phase_read <= accept & size_legal & !ahb_hwrite & local_hit;
      read_wait <= read_pending & !core_in_reset;
      read_complete <= read_done;
      error_first <= (accept & !size_legal) | (read_pending & core_in_reset);
      error_second <= error_first;
    end
  end

  always_ff @(posedge hclk) begin
    if (accept) begin
      phase_index <= ahb_haddr[5:2];
    end
  end

  assign ahb_hreadyout = !(read_wait | error_first);
  assign ahb_hresp = error_first | error_second;

  // CORE REGISTER READ
  assign read_start = read_wait & !core_in_reset & !read_busy;
  assign read_offset = phase_index;

  always_ff @(posedge hclk) begin
    if (read_done) begin
      read_data <= read_value;
    end
  end

  // REGISTER WRITES
  assign write_ctrl = phase_write && phase_index == CTRL_INDEX;
  assign write_irq_enable = phase_write && phase_index == IRQ_ENABLE_INDEX;
  assign write_irq_status = phase_write && phase_index == IRQ_STATUS_INDEX;
  assign write_inj_ctrl = phase_write && phase_index == INJ_CTRL_INDEX;
  assign write_inj_data = phase_write && phase_index == INJ_DATA_INDEX;
  assign write_inj_check = phase_write && phase_index == INJ_CHECK_INDEX;
  assign irq_clear = write_irq_status ? ahb_hwdata[2:0] : 3'b000;
  assign irq_set = event_arrived ? event_value : 3'b000;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      enable <= 1'b1;
      retry_limit <= 4'd3;
      irq_enable <= 3'b000;
      irq_status <= 3'b000;
      inj_arm <= 1'b0;
      inj_repeat <= 1'b0;
      inj_target <= 3'd0;
      inj_pass <= 1'b0;
      inj_lane <= 2'd0;
      inj_slot <= 3'd0;
      inj_data <= 32'd0;
      inj_check <= 7'd0;
    end else begin
      if (write_ctrl) begin
        enable <= ahb_hwdata[0];
        retry_limit <= ahb_hwdata[7:4];
      end
      if (write_irq_enable) begin
        irq_enable <= ahb_hwdata[2:0];
      end
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_inj_ctrl) begin
        inj_arm <= ahb_hwdata[0];
        inj_repeat <= ahb_hwdata[1];
        inj_target <= ahb_hwdata[4:2];
        inj_pass <= ahb_hwdata[5];
        inj_lane <= ahb_hwdata[7:6];
        inj_slot <= ahb_hwdata[10:8];
      end
      if (write_inj_data) begin
        inj_data <= ahb_hwdata;
      end
      if (write_inj_check) begin
        inj_check <= ahb_hwdata[6:0];
      end
    end
  end

  assign irq = |(irq_status & irq_enable);

  // CONFIGURATION TRANSFER
  // A write in the cycle that starts a transfer stays pending for the next one.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      clear_request <= 1'b0;
      arm_request <= 1'b0;
      config_pending <= 1'b1;
    end else begin
      clear_request <= (clear_request & !config_start) | (write_ctrl & ahb_hwdata[8]);
      arm_request <= (arm_request & !config_start) | (write_inj_ctrl & ahb_hwdata[0]);
      config_pending <= (config_pending & !config_start) | write_ctrl | write_inj_ctrl | core_in_reset;
    end
  end

  assign config_start = config_pending & !core_in_reset & !config_busy;

  always_ff @(posedge hclk) begin
    if (config_start) begin
      config_held <= {clear_request, arm_request, inj_arm, enable, retry_limit,
                      inj_repeat, inj_target, inj_pass, inj_lane, inj_slot, inj_data, inj_check};
    end
  end

  // READ DATA
  always_comb begin
    case (phase_index)
      ID_INDEX: local_value = {16'h5658, 8'(LANES), 8'h00};
      CTRL_INDEX: local_value = {24'd0, retry_limit, 3'b000, enable};
      STATUS_INDEX: local_value = {30'd0, core_in_reset, config_pending | config_busy};
      IRQ_ENABLE_INDEX: local_value = {29'd0, irq_enable};
      IRQ_STATUS_INDEX: local_value = {29'd0, irq_status};
      INJ_CTRL_INDEX: local_value = {21'd0, inj_slot, inj_lane, inj_pass, inj_target, inj_repeat, inj_arm};
      INJ_DATA_INDEX: local_value = inj_data;
      INJ_CHECK_INDEX: local_value = {25'd0, inj_check};
      default: local_value = 32'd0;
    endcase
  end

  // The code field of LAST_ERROR arrives in bits 15:13, which counters use for their count.
  assign last_error_read = phase_index == LAST_ERROR_INDEX;
  assign core_value = {read_data[21], 4'b0000, last_error_read ? read_data[15:13] : 3'b000,
                       3'b000, read_data[20:16],
                       last_error_read ? 3'b000 : read_data[15:13], read_data[12:0]};

  assign ahb_hrdata = phase_read ? local_value : (read_complete ? core_value : 32'd0);

endmodule
