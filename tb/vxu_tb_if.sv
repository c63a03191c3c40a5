interface vxu_tb_if;
  logic clk = 0;
  int clk_period_ps = 0;
  logic rst_n = 0;
  logic hclk = 0;
  logic hresetn = 0;
  logic op_valid = 0;
  wire op_ready;
  logic [63:0] op_data = '0;
  wire cpl_valid;
  logic cpl_ready = 0;
  wire [31:0] cpl_status;
  logic ld_valid = 0;
  wire ld_ready;
  logic [127:0] ld_data = '0;
  wire st_valid;
  logic st_ready = 0;
  wire [127:0] st_data;
  logic ahb_hsel = 0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  wire irq;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;


  assign ahb_hready = ahb_hreadyout;

endinterface
