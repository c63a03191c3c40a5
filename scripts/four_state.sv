`timescale 1ns/1ps

module four_state_tb;

  localparam real    CLK_HALF   = 3.6495;   // 137 MHz
  localparam real    HCLK_HALF  = 10.0;     // 50 MHz
  localparam real    HCLK_PHASE = 3.137;
  localparam real    RESET_NS   = 100.0;
  localparam integer RUN_CYCLES = 400;      // clk cycles after both resets
  localparam integer OUTPUTS    = 15;

  // PORTS
  reg          clk = 1'b0;
  reg          rst_n = 1'b1;
  reg          hclk = 1'b0;
  reg          hresetn = 1'b1;
  reg          op_valid = 1'b0;
  wire         op_ready;
  reg  [63:0]  op_data = 64'd0;
  wire         cpl_valid;
  reg          cpl_ready = 1'b0;
  wire [31:0]  cpl_status;
  reg          ld_valid = 1'b0;
  wire         ld_ready;
  reg  [127:0] ld_data = 128'd0;
  wire         st_valid;
  reg          st_ready = 1'b0;
  wire [127:0] st_data;
  reg          ahb_hsel = 1'b0;
  reg  [31:0]  ahb_haddr = 32'd0;
  reg  [1:0]   ahb_htrans = 2'd0;
  reg          ahb_hwrite = 1'b0;
  reg  [2:0]   ahb_hsize = 3'd2;
  reg  [31:0]  ahb_hwdata = 32'd0;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire         irq;
  wire [7:0]   scan_out;

  // The unit is the only slave, so the bus ready is its own ready.
  vxu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_data       (op_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_status    (cpl_status),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_data       (ld_data),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st_data       (st_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CLK_HALF) clk = ~clk;

  initial begin
    #(HCLK_PHASE);
    forever begin
      #(HCLK_HALF) hclk = 1'b1;
      #(HCLK_HALF) hclk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  wire [OUTPUTS-1:0] controls = {scan_out, irq, ahb_hresp, ahb_hreadyout, st_valid, ld_ready, cpl_valid, op_ready};

  function automatic string control_name(input integer index);
    case (index)
      0: control_name = "op_ready";
      1: control_name = "cpl_valid";
      2: control_name = "ld_ready";
      3: control_name = "st_valid";
      4: control_name = "ahb_hreadyout";
      5: control_name = "ahb_hresp";
      6: control_name = "irq";
      default: control_name = $sformatf("scan_out[%0d]", index - 7);
    endcase
  endfunction

  // X AND Z MONITOR
  // Outputs are sampled in the middle of every clk and hclk cycle from the release of the later reset on.
  reg     checking = 1'b0;
  integer unknown_count [0:OUTPUTS-1];
  real    first_unknown [0:OUTPUTS-1];
  integer samples = 0;
  integer index;

  initial
    for (index = 0; index < OUTPUTS; index = index + 1)
      unknown_count[index] = 0;

  task sample_controls;
    integer bit_index;
    begin
      samples = samples + 1;
      for (bit_index = 0; bit_index < OUTPUTS; bit_index = bit_index + 1)
        if (controls[bit_index] !== 1'b0 && controls[bit_index] !== 1'b1) begin
          if (unknown_count[bit_index] == 0)
            first_unknown[bit_index] = $realtime;
          unknown_count[bit_index] = unknown_count[bit_index] + 1;
        end
    end
  endtask

  always @(negedge clk) if (checking) sample_controls;
  always @(negedge hclk) if (checking) sample_controls;

  // AHB-LITE MASTER
  reg  [31:0] read_data;
  reg         read_error;
  integer     waits;

  task ahb_transfer(input write, input [11:0] offset, input [31:0] write_data);
    begin
      waits = 0;
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = {20'd0, offset};
      ahb_htrans = 2'd2;
      ahb_hwrite = write;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd0;
      ahb_hwdata = write_data;
      while (ahb_hreadyout !== 1'b1 && waits < 200) begin
        waits = waits + 1;
        @(negedge hclk);
      end
      read_data = ahb_hrdata;
      read_error = ahb_hresp;
      @(posedge hclk);
      $display("%10.3f ns AHB %s 0x%03h: data 0x%08h resp %b after %0d waits", $realtime,
               write ? "write" : "read ", offset, write ? write_data : read_data, read_error, waits);
    end
  endtask

  // STIMULUS
  reg     saw_op_ready = 1'b0;
  reg     saw_completion = 1'b0;
  reg     saw_load_beat = 1'b0;
  reg     stimulus_error = 1'b0;
  integer cycle;
  integer unknown_outputs;

  always @(posedge clk) begin
    if (op_ready === 1'b1) saw_op_ready <= 1'b1;
    if (cpl_valid === 1'b1 && cpl_ready) saw_completion <= 1'b1;
    if (ld_valid && ld_ready === 1'b1) saw_load_beat <= 1'b1;
  end

  initial begin
    // RESETS
    // Both resets fall just after time zero so that every asynchronous clear sees an edge, and
    // hresetn is released 1 ns after an hclk edge as an AMBA bus releases it.
    #(0.5);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS + 20.0);
    @(posedge clk);
    #(CLK_HALF * 0.8);
    rst_n = 1'b1;
    @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
    checking = 1'b1;
    $display("%10.3f ns both resets released", $realtime);
    sample_controls;

    // FABRIC TRAFFIC
    ahb_transfer(1'b0, 12'h000, 32'd0);
    if (read_data !== 32'h5658_0400 || read_error !== 1'b0) stimulus_error = 1'b1;
    ahb_transfer(1'b1, 12'h004, 32'h0000_0031);
    ahb_transfer(1'b0, 12'h05C, 32'd0);
    ahb_transfer(1'b0, 12'h008, 32'd0);

    // CORE TRAFFIC
    // An illegal operation completes without touching the memories, whose contents are unknown here.
    wait (op_ready === 1'b1);
    @(negedge clk);
    op_valid = 1'b1;
    op_data = {20'd0, 8'h5a, 32'd0, 4'd14};
    while (op_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    op_valid = 1'b0;
    op_data = 64'd0;
    cpl_ready = 1'b1;
    @(negedge clk);
    ld_valid = 1'b1;
    ld_data = {4{32'h0123_4567}};
    repeat (4) @(negedge clk);
    ld_valid = 1'b0;

    for (cycle = 0; cycle < RUN_CYCLES; cycle = cycle + 1)
      @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    // VERDICT
    unknown_outputs = 0;
    $display("output           unknown samples  first unknown (ns)");
    for (index = 0; index < OUTPUTS; index = index + 1)
      if (unknown_count[index] != 0) begin
        $display("%-16s %15d  %18.3f", control_name(index), unknown_count[index], first_unknown[index]);
        unknown_outputs = unknown_outputs + 1;
      end
    $display("%0d samples of %0d control outputs, unknown outputs: %0d", samples, OUTPUTS, unknown_outputs);
    $display("op_ready seen %b, completion taken %b (status 0x%08h), load beat taken %b, ID read %s",
             saw_op_ready, saw_completion, cpl_status, saw_load_beat, stimulus_error ? "wrong" : "right");
    if (unknown_outputs != 0) begin
      $write("FOUR STATE FAIL: unknown outputs");
      for (index = 0; index < OUTPUTS; index = index + 1)
        if (unknown_count[index] != 0)
          $write(" %0s", control_name(index));
      $write("\n");
    end else if (!saw_op_ready || !saw_completion || !saw_load_beat || stimulus_error)
      $display("FOUR STATE FAIL: the traffic did not run, so the outputs were not exercised");
    else
      $display("FOUR STATE PASS: no control output was X or Z after reset");
    $finish;
  end

endmodule
