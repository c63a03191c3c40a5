include = "signoff/vxu_eco.limits.toml"
# A 5.6 mm2 die with 44,000 cells: every tool gets three times its usual time.
patience = 3
design = "design.json"

# REVISION A
# The ECO starts from revision A's database and must prove equal to its synthesized netlist.
[vars]
revision_a = "build/flow/results/ihp-sg13g2/vxu/base"

[files]
synth = "$revision_a/1_2_yosys.v"
odb = "build/eco/results/ihp-sg13g2/vxu/eco/6_final.odb"
gds = "build/eco/results/ihp-sg13g2/vxu/eco/6_final.gds"

# FROZEN
# The placement key would hold every start cell in place, while the ECO may move and size the
# combinational cells of the load/store paths. The places of flops, clock gates and macros are held
# by the project's own count (make eco-count) instead.
[frozen]
start = "$revision_a/6_final.odb"
keep = ["logic", "clock_tree", "ports", "outline"]
reason = "the ECO moves the load/store pins and the cells on their nets, and may buffer, size and move combinational cells on the load/store paths; registers, clock gates, the clock tree and the macros stay as revision A has them"

# MODES
[[mode]]
name = "func"
sdc = ["build/eco/constraints/vxu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/constraints/vxu_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the synchronizer u_core_reset"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the scan muxes feed the synchronizer stages from their chain, so the reset path is no synchronizer there"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_configuration.request", "u_csr.u_read.request", "u_csr.u_event.request"]
reason = "handshake requests, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_configuration.acknowledge", "u_csr.u_read.acknowledge", "u_csr.u_event.acknowledge"]
reason = "handshake acknowledges, each back into a two-stage synchronizer of the requesting clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.core_in_reset"]
reason = "core reset state seen on hclk through u_csr.u_core_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_ahb.config_held", "u_csr.u_ahb.read_offset", "u_csr.read_value", "u_csr.event_held"]
reason = "send registers held from the start of a transfer until its acknowledge, captured only on the synchronized request"

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["cpl_status[24]", "cpl_status[25]", "cpl_status[26]", "cpl_status[27]", "cpl_status[28]", "cpl_status[29]", "cpl_status[30]", "cpl_status[31]"]
reason = "completion status bits 31 to 24 are reserved and read as zero"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the slave decodes address bits 11 to 2 of word transfers only; bits 1 and 0 of a legal word transfer are zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "NONSEQ and SEQ transfers are served alike and BUSY like IDLE, so only htrans[1] is read; burst type and protection are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the chains stitched after global placement"

# PORT BUDGETS BEYOND THE SPECIFICATION'S
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hclk"
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "st_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "hresetn"
modes = ["shift"]
input_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every other port in shift, after the scan ports, since the first matching entry binds
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_4"
load_ff = 20

# POWER
# The chip's TopMetal2 straps, one per net every 200 um, feed the block's TopMetal1 straps where they cross.
[power]
sources.VDD = [
  ["TopMetal1", 130.68, 100.0], ["TopMetal1", 130.68, 300.0], ["TopMetal1", 130.68, 500.0], ["TopMetal1", 130.68, 700.0], ["TopMetal1", 130.68, 900.0], ["TopMetal1", 130.68, 1100.0], ["TopMetal1", 130.68, 1300.0], ["TopMetal1", 130.68, 1500.0], ["TopMetal1", 130.68, 1700.0], ["TopMetal1", 130.68, 1900.0],
  ["TopMetal1", 243.60, 100.0], ["TopMetal1", 243.60, 300.0], ["TopMetal1", 243.60, 500.0], ["TopMetal1", 243.60, 700.0], ["TopMetal1", 243.60, 900.0], ["TopMetal1", 243.60, 1100.0], ["TopMetal1", 243.60, 1300.0], ["TopMetal1", 243.60, 1500.0], ["TopMetal1", 243.60, 1700.0], ["TopMetal1", 243.60, 1900.0],
  ["TopMetal1", 470.40, 100.0], ["TopMetal1", 470.40, 300.0], ["TopMetal1", 470.40, 500.0], ["TopMetal1", 470.40, 700.0], ["TopMetal1", 470.40, 900.0], ["TopMetal1", 470.40, 1100.0], ["TopMetal1", 470.40, 1300.0], ["TopMetal1", 470.40, 1500.0], ["TopMetal1", 470.40, 1700.0], ["TopMetal1", 470.40, 1900.0],
  ["TopMetal1", 697.20, 100.0], ["TopMetal1", 697.20, 300.0], ["TopMetal1", 697.20, 500.0], ["TopMetal1", 697.20, 700.0], ["TopMetal1", 697.20, 900.0], ["TopMetal1", 697.20, 1100.0], ["TopMetal1", 697.20, 1300.0], ["TopMetal1", 697.20, 1500.0], ["TopMetal1", 697.20, 1700.0], ["TopMetal1", 697.20, 1900.0],
  ["TopMetal1", 946.43, 100.0], ["TopMetal1", 946.43, 300.0], ["TopMetal1", 946.43, 500.0], ["TopMetal1", 946.43, 700.0], ["TopMetal1", 946.43, 900.0], ["TopMetal1", 946.43, 1100.0], ["TopMetal1", 946.43, 1300.0], ["TopMetal1", 946.43, 1500.0], ["TopMetal1", 946.43, 1700.0], ["TopMetal1", 946.43, 1900.0],
  ["TopMetal1", 1022.03, 100.0], ["TopMetal1", 1022.03, 300.0], ["TopMetal1", 1022.03, 500.0], ["TopMetal1", 1022.03, 700.0], ["TopMetal1", 1022.03, 900.0], ["TopMetal1", 1022.03, 1100.0], ["TopMetal1", 1022.03, 1300.0], ["TopMetal1", 1022.03, 1500.0], ["TopMetal1", 1022.03, 1700.0], ["TopMetal1", 1022.03, 1900.0],
  ["TopMetal1", 1097.63, 100.0], ["TopMetal1", 1097.63, 300.0], ["TopMetal1", 1097.63, 500.0], ["TopMetal1", 1097.63, 700.0], ["TopMetal1", 1097.63, 900.0], ["TopMetal1", 1097.63, 1100.0], ["TopMetal1", 1097.63, 1300.0], ["TopMetal1", 1097.63, 1500.0], ["TopMetal1", 1097.63, 1700.0], ["TopMetal1", 1097.63, 1900.0],
  ["TopMetal1", 1173.23, 100.0], ["TopMetal1", 1173.23, 300.0], ["TopMetal1", 1173.23, 500.0], ["TopMetal1", 1173.23, 700.0], ["TopMetal1", 1173.23, 900.0], ["TopMetal1", 1173.23, 1100.0], ["TopMetal1", 1173.23, 1300.0], ["TopMetal1", 1173.23, 1500.0], ["TopMetal1", 1173.23, 1700.0], ["TopMetal1", 1173.23, 1900.0],
  ["TopMetal1", 1248.83, 100.0], ["TopMetal1", 1248.83, 300.0], ["TopMetal1", 1248.83, 500.0], ["TopMetal1", 1248.83, 700.0], ["TopMetal1", 1248.83, 900.0], ["TopMetal1", 1248.83, 1100.0], ["TopMetal1", 1248.83, 1300.0], ["TopMetal1", 1248.83, 1500.0], ["TopMetal1", 1248.83, 1700.0], ["TopMetal1", 1248.83, 1900.0],
  ["TopMetal1", 1324.43, 100.0], ["TopMetal1", 1324.43, 300.0], ["TopMetal1", 1324.43, 500.0], ["TopMetal1", 1324.43, 700.0], ["TopMetal1", 1324.43, 900.0], ["TopMetal1", 1324.43, 1100.0], ["TopMetal1", 1324.43, 1300.0], ["TopMetal1", 1324.43, 1500.0], ["TopMetal1", 1324.43, 1700.0], ["TopMetal1", 1324.43, 1900.0],
  ["TopMetal1", 1400.03, 100.0], ["TopMetal1", 1400.03, 300.0], ["TopMetal1", 1400.03, 500.0], ["TopMetal1", 1400.03, 700.0], ["TopMetal1", 1400.03, 900.0], ["TopMetal1", 1400.03, 1100.0], ["TopMetal1", 1400.03, 1300.0], ["TopMetal1", 1400.03, 1500.0], ["TopMetal1", 1400.03, 1700.0], ["TopMetal1", 1400.03, 1900.0],
  ["TopMetal1", 1475.63, 100.0], ["TopMetal1", 1475.63, 300.0], ["TopMetal1", 1475.63, 500.0], ["TopMetal1", 1475.63, 700.0], ["TopMetal1", 1475.63, 900.0],
  ["TopMetal1", 1551.23, 100.0], ["TopMetal1", 1551.23, 300.0], ["TopMetal1", 1551.23, 500.0], ["TopMetal1", 1551.23, 700.0], ["TopMetal1", 1551.23, 900.0],
  ["TopMetal1", 1626.83, 100.0], ["TopMetal1", 1626.83, 300.0], ["TopMetal1", 1626.83, 500.0], ["TopMetal1", 1626.83, 700.0], ["TopMetal1", 1626.83, 900.0],
  ["TopMetal1", 1702.43, 100.0], ["TopMetal1", 1702.43, 300.0], ["TopMetal1", 1702.43, 500.0], ["TopMetal1", 1702.43, 700.0], ["TopMetal1", 1702.43, 900.0],
  ["TopMetal1", 1778.03, 100.0], ["TopMetal1", 1778.03, 300.0], ["TopMetal1", 1778.03, 500.0], ["TopMetal1", 1778.03, 700.0], ["TopMetal1", 1778.03, 900.0],
  ["TopMetal1", 1853.63, 100.0], ["TopMetal1", 1853.63, 300.0], ["TopMetal1", 1853.63, 500.0], ["TopMetal1", 1853.63, 700.0], ["TopMetal1", 1853.63, 900.0],
  ["TopMetal1", 1929.23, 100.0], ["TopMetal1", 1929.23, 300.0], ["TopMetal1", 1929.23, 500.0], ["TopMetal1", 1929.23, 700.0], ["TopMetal1", 1929.23, 900.0],
  ["TopMetal1", 2004.83, 100.0], ["TopMetal1", 2004.83, 300.0], ["TopMetal1", 2004.83, 500.0], ["TopMetal1", 2004.83, 700.0], ["TopMetal1", 2004.83, 900.0],
  ["TopMetal1", 2080.43, 100.0], ["TopMetal1", 2080.43, 300.0], ["TopMetal1", 2080.43, 500.0], ["TopMetal1", 2080.43, 700.0], ["TopMetal1", 2080.43, 900.0],
  ["TopMetal1", 2156.03, 100.0], ["TopMetal1", 2156.03, 300.0], ["TopMetal1", 2156.03, 500.0], ["TopMetal1", 2156.03, 700.0], ["TopMetal1", 2156.03, 900.0],
  ["TopMetal1", 2231.63, 100.0], ["TopMetal1", 2231.63, 300.0], ["TopMetal1", 2231.63, 500.0], ["TopMetal1", 2231.63, 700.0], ["TopMetal1", 2231.63, 900.0],
  ["TopMetal1", 2307.23, 100.0], ["TopMetal1", 2307.23, 300.0], ["TopMetal1", 2307.23, 500.0], ["TopMetal1", 2307.23, 700.0], ["TopMetal1", 2307.23, 900.0],
  ["TopMetal1", 2382.83, 100.0], ["TopMetal1", 2382.83, 300.0], ["TopMetal1", 2382.83, 500.0], ["TopMetal1", 2382.83, 700.0], ["TopMetal1", 2382.83, 900.0],
  ["TopMetal1", 2458.43, 100.0], ["TopMetal1", 2458.43, 300.0], ["TopMetal1", 2458.43, 500.0], ["TopMetal1", 2458.43, 700.0], ["TopMetal1", 2458.43, 900.0],
  ["TopMetal1", 2534.03, 100.0], ["TopMetal1", 2534.03, 300.0], ["TopMetal1", 2534.03, 500.0], ["TopMetal1", 2534.03, 700.0], ["TopMetal1", 2534.03, 900.0],
  ["TopMetal1", 2609.63, 100.0], ["TopMetal1", 2609.63, 300.0], ["TopMetal1", 2609.63, 500.0], ["TopMetal1", 2609.63, 700.0], ["TopMetal1", 2609.63, 900.0],
  ["TopMetal1", 2685.23, 100.0], ["TopMetal1", 2685.23, 300.0], ["TopMetal1", 2685.23, 500.0], ["TopMetal1", 2685.23, 700.0], ["TopMetal1", 2685.23, 900.0],
  ["TopMetal1", 2760.83, 100.0], ["TopMetal1", 2760.83, 300.0], ["TopMetal1", 2760.83, 500.0], ["TopMetal1", 2760.83, 700.0], ["TopMetal1", 2760.83, 900.0],
  ["TopMetal1", 2836.43, 100.0], ["TopMetal1", 2836.43, 300.0], ["TopMetal1", 2836.43, 500.0], ["TopMetal1", 2836.43, 700.0], ["TopMetal1", 2836.43, 900.0],
]
sources.VSS = [
  ["TopMetal1", 92.88, 200.0], ["TopMetal1", 92.88, 400.0], ["TopMetal1", 92.88, 600.0], ["TopMetal1", 92.88, 800.0], ["TopMetal1", 92.88, 1000.0], ["TopMetal1", 92.88, 1200.0], ["TopMetal1", 92.88, 1400.0], ["TopMetal1", 92.88, 1600.0], ["TopMetal1", 92.88, 1800.0],
  ["TopMetal1", 205.80, 200.0], ["TopMetal1", 205.80, 400.0], ["TopMetal1", 205.80, 600.0], ["TopMetal1", 205.80, 800.0], ["TopMetal1", 205.80, 1000.0], ["TopMetal1", 205.80, 1200.0], ["TopMetal1", 205.80, 1400.0], ["TopMetal1", 205.80, 1600.0], ["TopMetal1", 205.80, 1800.0],
  ["TopMetal1", 432.60, 200.0], ["TopMetal1", 432.60, 400.0], ["TopMetal1", 432.60, 600.0], ["TopMetal1", 432.60, 800.0], ["TopMetal1", 432.60, 1000.0], ["TopMetal1", 432.60, 1200.0], ["TopMetal1", 432.60, 1400.0], ["TopMetal1", 432.60, 1600.0], ["TopMetal1", 432.60, 1800.0],
  ["TopMetal1", 659.40, 200.0], ["TopMetal1", 659.40, 400.0], ["TopMetal1", 659.40, 600.0], ["TopMetal1", 659.40, 800.0], ["TopMetal1", 659.40, 1000.0], ["TopMetal1", 659.40, 1200.0], ["TopMetal1", 659.40, 1400.0], ["TopMetal1", 659.40, 1600.0], ["TopMetal1", 659.40, 1800.0],
  ["TopMetal1", 908.63, 200.0], ["TopMetal1", 908.63, 400.0], ["TopMetal1", 908.63, 600.0], ["TopMetal1", 908.63, 800.0], ["TopMetal1", 908.63, 1000.0], ["TopMetal1", 908.63, 1200.0], ["TopMetal1", 908.63, 1400.0], ["TopMetal1", 908.63, 1600.0], ["TopMetal1", 908.63, 1800.0],
  ["TopMetal1", 984.23, 200.0], ["TopMetal1", 984.23, 400.0], ["TopMetal1", 984.23, 600.0], ["TopMetal1", 984.23, 800.0], ["TopMetal1", 984.23, 1000.0], ["TopMetal1", 984.23, 1200.0], ["TopMetal1", 984.23, 1400.0], ["TopMetal1", 984.23, 1600.0], ["TopMetal1", 984.23, 1800.0],
  ["TopMetal1", 1059.83, 200.0], ["TopMetal1", 1059.83, 400.0], ["TopMetal1", 1059.83, 600.0], ["TopMetal1", 1059.83, 800.0], ["TopMetal1", 1059.83, 1000.0], ["TopMetal1", 1059.83, 1200.0], ["TopMetal1", 1059.83, 1400.0], ["TopMetal1", 1059.83, 1600.0], ["TopMetal1", 1059.83, 1800.0],
  ["TopMetal1", 1135.43, 200.0], ["TopMetal1", 1135.43, 400.0], ["TopMetal1", 1135.43, 600.0], ["TopMetal1", 1135.43, 800.0], ["TopMetal1", 1135.43, 1000.0], ["TopMetal1", 1135.43, 1200.0], ["TopMetal1", 1135.43, 1400.0], ["TopMetal1", 1135.43, 1600.0], ["TopMetal1", 1135.43, 1800.0],
  ["TopMetal1", 1211.03, 200.0], ["TopMetal1", 1211.03, 400.0], ["TopMetal1", 1211.03, 600.0], ["TopMetal1", 1211.03, 800.0], ["TopMetal1", 1211.03, 1000.0], ["TopMetal1", 1211.03, 1200.0], ["TopMetal1", 1211.03, 1400.0], ["TopMetal1", 1211.03, 1600.0], ["TopMetal1", 1211.03, 1800.0],
  ["TopMetal1", 1286.63, 200.0], ["TopMetal1", 1286.63, 400.0], ["TopMetal1", 1286.63, 600.0], ["TopMetal1", 1286.63, 800.0], ["TopMetal1", 1286.63, 1000.0], ["TopMetal1", 1286.63, 1200.0], ["TopMetal1", 1286.63, 1400.0], ["TopMetal1", 1286.63, 1600.0], ["TopMetal1", 1286.63, 1800.0],
  ["TopMetal1", 1362.23, 200.0], ["TopMetal1", 1362.23, 400.0], ["TopMetal1", 1362.23, 600.0], ["TopMetal1", 1362.23, 800.0], ["TopMetal1", 1362.23, 1000.0], ["TopMetal1", 1362.23, 1200.0], ["TopMetal1", 1362.23, 1400.0], ["TopMetal1", 1362.23, 1600.0], ["TopMetal1", 1362.23, 1800.0],
  ["TopMetal1", 1437.83, 200.0], ["TopMetal1", 1437.83, 400.0], ["TopMetal1", 1437.83, 600.0], ["TopMetal1", 1437.83, 800.0], ["TopMetal1", 1437.83, 1000.0], ["TopMetal1", 1437.83, 1200.0], ["TopMetal1", 1437.83, 1400.0], ["TopMetal1", 1437.83, 1600.0], ["TopMetal1", 1437.83, 1800.0],
  ["TopMetal1", 1513.43, 200.0], ["TopMetal1", 1513.43, 400.0], ["TopMetal1", 1513.43, 600.0], ["TopMetal1", 1513.43, 800.0],
  ["TopMetal1", 1589.03, 200.0], ["TopMetal1", 1589.03, 400.0], ["TopMetal1", 1589.03, 600.0], ["TopMetal1", 1589.03, 800.0],
  ["TopMetal1", 1664.63, 200.0], ["TopMetal1", 1664.63, 400.0], ["TopMetal1", 1664.63, 600.0], ["TopMetal1", 1664.63, 800.0],
  ["TopMetal1", 1740.23, 200.0], ["TopMetal1", 1740.23, 400.0], ["TopMetal1", 1740.23, 600.0], ["TopMetal1", 1740.23, 800.0],
  ["TopMetal1", 1815.83, 200.0], ["TopMetal1", 1815.83, 400.0], ["TopMetal1", 1815.83, 600.0], ["TopMetal1", 1815.83, 800.0],
  ["TopMetal1", 1891.43, 200.0], ["TopMetal1", 1891.43, 400.0], ["TopMetal1", 1891.43, 600.0], ["TopMetal1", 1891.43, 800.0],
  ["TopMetal1", 1967.03, 200.0], ["TopMetal1", 1967.03, 400.0], ["TopMetal1", 1967.03, 600.0], ["TopMetal1", 1967.03, 800.0],
  ["TopMetal1", 2042.63, 200.0], ["TopMetal1", 2042.63, 400.0], ["TopMetal1", 2042.63, 600.0], ["TopMetal1", 2042.63, 800.0],
  ["TopMetal1", 2118.23, 200.0], ["TopMetal1", 2118.23, 400.0], ["TopMetal1", 2118.23, 600.0], ["TopMetal1", 2118.23, 800.0],
  ["TopMetal1", 2193.83, 200.0], ["TopMetal1", 2193.83, 400.0], ["TopMetal1", 2193.83, 600.0], ["TopMetal1", 2193.83, 800.0],
  ["TopMetal1", 2269.43, 200.0], ["TopMetal1", 2269.43, 400.0], ["TopMetal1", 2269.43, 600.0], ["TopMetal1", 2269.43, 800.0],
  ["TopMetal1", 2345.03, 200.0], ["TopMetal1", 2345.03, 400.0], ["TopMetal1", 2345.03, 600.0], ["TopMetal1", 2345.03, 800.0],
  ["TopMetal1", 2420.63, 200.0], ["TopMetal1", 2420.63, 400.0], ["TopMetal1", 2420.63, 600.0], ["TopMetal1", 2420.63, 800.0],
  ["TopMetal1", 2496.23, 200.0], ["TopMetal1", 2496.23, 400.0], ["TopMetal1", 2496.23, 600.0], ["TopMetal1", 2496.23, 800.0],
  ["TopMetal1", 2571.83, 200.0], ["TopMetal1", 2571.83, 400.0], ["TopMetal1", 2571.83, 600.0], ["TopMetal1", 2571.83, 800.0],
  ["TopMetal1", 2647.43, 200.0], ["TopMetal1", 2647.43, 400.0], ["TopMetal1", 2647.43, 600.0], ["TopMetal1", 2647.43, 800.0],
  ["TopMetal1", 2723.03, 200.0], ["TopMetal1", 2723.03, 400.0], ["TopMetal1", 2723.03, 600.0], ["TopMetal1", 2723.03, 800.0],
  ["TopMetal1", 2798.63, 200.0], ["TopMetal1", 2798.63, 400.0], ["TopMetal1", 2798.63, 600.0], ["TopMetal1", 2798.63, 800.0],
  ["TopMetal1", 2874.23, 200.0], ["TopMetal1", 2874.23, 400.0], ["TopMetal1", 2874.23, 600.0], ["TopMetal1", 2874.23, 800.0],
]
