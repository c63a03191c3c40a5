`timescale 1ns/10ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam integer CHAINS = 8;
  localparam integer EXTRA  = 64;     // bits shifted beyond the chain length
  localparam integer MARKER = 8'b1110_1000;
  localparam real    PERIOD = 40.0;   // shift clock, both domains

  // PORTS
  reg          clk = 1'b0;
  reg          rst_n = 1'b1;
  reg          hclk = 1'b0;
  reg          hresetn = 1'b1;
  reg          scan_en = 1'b1;
  reg          test_mode = 1'b1;
  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;
  wire         op_ready;
  wire         cpl_valid;
  wire [31:0]  cpl_status;
  wire         ld_ready;
  wire         st_valid;
  wire [127:0] st_data;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;
  wire         irq;

  vxu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .op_valid      (1'b0),
    .op_ready      (op_ready),
    .op_data       (64'd0),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (1'b0),
    .cpl_status    (cpl_status),
    .ld_valid      (1'b0),
    .ld_ready      (ld_ready),
    .ld_data       (128'd0),
    .st_valid      (st_valid),
    .st_ready      (1'b0),
    .st_data       (st_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // PATTERN
  // Each chain sees 0011 repeated with the marker placed after a lead of its own length, so that a
  // chain shorter or longer than traced, or an output taken from another chain, cannot match.
  function automatic integer pattern_bit(input integer chain, input integer index);
    integer lead;
    begin
      lead = 4 + 3 * chain;
      if (index >= lead && index < lead + 8)
        pattern_bit = (MARKER >> (7 - (index - lead))) & 1;
      else
        pattern_bit = (index % 4) >= 2;
    end
  endfunction

  integer chain;
  integer cycle;
  integer cycles;
  integer length;
  integer expected;
  integer errors;
  integer chain_errors [0:CHAINS-1];
  integer pattern_length;

  initial begin
    cycles = 0;
    errors = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      chain_errors[chain] = 0;
      if (2 * chain_length(chain) + EXTRA > cycles)
        cycles = 2 * chain_length(chain) + EXTRA;
    end
    $display("shifting %0d cycles at %.1f ns", cycles, PERIOD);

    // SHIFT
    // scan_out is sampled and scan_in set in the low phase, so the value sampled before edge k is
    // the input of edge k - length.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      #(PERIOD / 4);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = chain_length(chain);
        pattern_length = length + EXTRA;
        if (cycle >= length && cycle < length + pattern_length) begin
          expected = pattern_bit(chain, cycle - length) ^ chain_inversion(chain);
          if (scan_out[chain] !== expected[0]) begin
            if (chain_errors[chain] < 5)
              $display("chain %0d cycle %0d: scan_out %b, expected %0d (bit %0d of the pattern)",
                       chain, cycle, scan_out[chain], expected, cycle - length);
            chain_errors[chain] = chain_errors[chain] + 1;
            errors = errors + 1;
          end
        end
        scan_in[chain] = cycle < pattern_length ? pattern_bit(chain, cycle) : 1'b0;
      end
      #(PERIOD / 4);
      clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      hclk = 1'b0;
    end

    // VERDICT
    $display("chain  length  compared  mismatches");
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      $display("%5d  %6d  %8d  %10d", chain, chain_length(chain), chain_length(chain) + EXTRA, chain_errors[chain]);
    if (errors == 0)
      $display("SCAN SHIFT PASS: every chain returned its pattern after its own length");
    else
      $display("SCAN SHIFT FAIL: %0d mismatching bits", errors);
    $finish;
  end

endmodule
