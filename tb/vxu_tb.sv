module vxu_tb;
  import vxu_bench_pkg::*;

  vxu_tb_if bus();

  vxu_bench bench;

  // PORT SIGNALS
  logic op_valid;
  logic [63:0] op_data;
  logic cpl_ready;
  logic ld_valid;
  logic [127:0] ld_data;
  logic st_ready;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;

`ifdef VXU_LANES
  vxu #(.LANES(`VXU_LANES)) dut (
`else
  vxu dut (
`endif
    .clk(bus.clk),
    .rst_n(bus.rst_n),
    .hclk(bus.hclk),
    .hresetn(bus.hresetn),
    .op_valid(op_valid),
    .op_ready(bus.op_ready),
    .op_data(op_data),
    .cpl_valid(bus.cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_status(bus.cpl_status),
    .ld_valid(ld_valid),
    .ld_ready(bus.ld_ready),
    .ld_data(ld_data),
    .st_valid(bus.st_valid),
    .st_ready(st_ready),
    .st_data(bus.st_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(bus.ahb_hready),
    .ahb_hreadyout(bus.ahb_hreadyout),
    .ahb_hrdata(bus.ahb_hrdata),
    .ahb_hresp(bus.ahb_hresp),
    .irq(bus.irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(bus.scan_out)
  );

  // CLOCKS AND PORT DRIVERS
  // Clocks toggle and inputs change in this module, not in the bench class. Written through the interface
  // from the class, they did not wake the logic behind them: registers behind clock gates were clocked after
  // the same edge had updated their inputs, and combinational decode of op_data kept a stale value.
  // The bench class sets inputs at the falling edge; they are copied here a quarter period later.
  initial begin
    #(HCLK_PHASE_NS * 1ns);
    forever begin
      bus.hclk = 1;
      #(HCLK_HALF_NS * 1ns);
      bus.hclk = 0;
      #(HCLK_HALF_NS * 1ns);
    end
  end

  task automatic copy_core_inputs();
    op_valid = bus.op_valid;
    op_data = bus.op_data;
    cpl_ready = bus.cpl_ready;
    ld_valid = bus.ld_valid;
    ld_data = bus.ld_data;
    st_ready = bus.st_ready;
    scan_en = bus.scan_en;
    test_mode = bus.test_mode;
    scan_in = bus.scan_in;
  endtask

  task automatic copy_fabric_inputs();
    ahb_hsel = bus.ahb_hsel;
    ahb_haddr = bus.ahb_haddr;
    ahb_htrans = bus.ahb_htrans;
    ahb_hwrite = bus.ahb_hwrite;
    ahb_hsize = bus.ahb_hsize;
    ahb_hburst = bus.ahb_hburst;
    ahb_hprot = bus.ahb_hprot;
    ahb_hwdata = bus.ahb_hwdata;
  endtask

  always @(negedge bus.clk) begin
    #((bus.clk_period_ps / 4) * 1ps);
    copy_core_inputs();
  end

  always @(negedge bus.hclk) begin
    #((HCLK_HALF_NS / 2.0) * 1ns);
    copy_fabric_inputs();
  end

  initial begin
    copy_core_inputs();
    copy_fabric_inputs();
  end

  initial begin
    wait (bus.clk_period_ps != 0);
    forever begin
      #((bus.clk_period_ps - bus.clk_period_ps / 2) * 1ps);
      bus.clk = 1;
      #((bus.clk_period_ps / 2) * 1ps);
      bus.clk = 0;
    end
  end

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
