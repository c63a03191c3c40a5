include = "signoff/vxu.limits.toml"
# A 5.6 mm2 die with 44,000 cells: every tool gets three times its usual time.
patience = 3
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/vxu/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/vxu/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/vxu/base/6_final.gds"

# DECKS
# The kit's extra rule groups are left out, as a release leaves them out above 10,000 cells. On this
# die they take 5 h 40 min on one thread (latch-up group), which is more than a release run leaves
# after its flow.
[decks]
extra_rules = false

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vxu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vxu_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the synchronizer u_core_reset, whose output reaches only the regional release registers (u_reset_seq, u_reset_lsu, u_reset_csr, g_lane[L].u_reset); rst_n clears those directly while their input is low"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the scan muxes feed the synchronizer and release register stages from their chain, so the reset path is no synchronizer there, and every region takes rst_n through its test mode bypass"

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
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "st_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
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
# The two source lists below are generated by scripts/power_sources.tcl from the floorplan database.
[power]
sources.VDD = [
  ["TopMetal1", 74.46, 100.0], ["TopMetal1", 74.46, 300.0], ["TopMetal1", 74.46, 500.0], ["TopMetal1", 74.46, 700.0], ["TopMetal1", 74.46, 900.0], ["TopMetal1", 74.46, 1100.0], ["TopMetal1", 74.46, 1300.0], ["TopMetal1", 74.46, 1500.0], ["TopMetal1", 74.46, 1700.0], ["TopMetal1", 74.46, 1900.0],
  ["TopMetal1", 150.06, 100.0], ["TopMetal1", 150.06, 300.0], ["TopMetal1", 150.06, 500.0], ["TopMetal1", 150.06, 700.0], ["TopMetal1", 150.06, 900.0], ["TopMetal1", 150.06, 1100.0], ["TopMetal1", 150.06, 1300.0], ["TopMetal1", 150.06, 1500.0], ["TopMetal1", 150.06, 1700.0], ["TopMetal1", 150.06, 1900.0],
  ["TopMetal1", 225.66, 100.0], ["TopMetal1", 225.66, 300.0], ["TopMetal1", 225.66, 500.0], ["TopMetal1", 225.66, 700.0], ["TopMetal1", 225.66, 900.0], ["TopMetal1", 225.66, 1100.0], ["TopMetal1", 225.66, 1300.0], ["TopMetal1", 225.66, 1500.0], ["TopMetal1", 225.66, 1700.0], ["TopMetal1", 225.66, 1900.0],
  ["TopMetal1", 301.26, 100.0], ["TopMetal1", 301.26, 300.0], ["TopMetal1", 301.26, 500.0], ["TopMetal1", 301.26, 700.0], ["TopMetal1", 301.26, 900.0], ["TopMetal1", 301.26, 1100.0], ["TopMetal1", 301.26, 1300.0], ["TopMetal1", 301.26, 1500.0], ["TopMetal1", 301.26, 1700.0], ["TopMetal1", 301.26, 1900.0],
  ["TopMetal1", 376.86, 100.0], ["TopMetal1", 376.86, 300.0], ["TopMetal1", 376.86, 500.0], ["TopMetal1", 376.86, 700.0], ["TopMetal1", 376.86, 900.0], ["TopMetal1", 376.86, 1100.0], ["TopMetal1", 376.86, 1300.0], ["TopMetal1", 376.86, 1500.0], ["TopMetal1", 376.86, 1700.0], ["TopMetal1", 376.86, 1900.0],
  ["TopMetal1", 452.46, 100.0], ["TopMetal1", 452.46, 300.0], ["TopMetal1", 452.46, 500.0], ["TopMetal1", 452.46, 700.0], ["TopMetal1", 452.46, 900.0], ["TopMetal1", 452.46, 1100.0], ["TopMetal1", 452.46, 1300.0], ["TopMetal1", 452.46, 1500.0], ["TopMetal1", 452.46, 1700.0], ["TopMetal1", 452.46, 1900.0],
  ["TopMetal1", 528.06, 100.0], ["TopMetal1", 528.06, 300.0], ["TopMetal1", 528.06, 500.0], ["TopMetal1", 528.06, 700.0], ["TopMetal1", 528.06, 900.0], ["TopMetal1", 528.06, 1100.0], ["TopMetal1", 528.06, 1300.0], ["TopMetal1", 528.06, 1500.0], ["TopMetal1", 528.06, 1700.0], ["TopMetal1", 528.06, 1900.0],
  ["TopMetal1", 603.66, 100.0], ["TopMetal1", 603.66, 300.0], ["TopMetal1", 603.66, 500.0], ["TopMetal1", 603.66, 700.0], ["TopMetal1", 603.66, 900.0], ["TopMetal1", 603.66, 1100.0], ["TopMetal1", 603.66, 1300.0], ["TopMetal1", 603.66, 1500.0], ["TopMetal1", 603.66, 1700.0], ["TopMetal1", 603.66, 1900.0],
  ["TopMetal1", 679.26, 100.0], ["TopMetal1", 679.26, 300.0], ["TopMetal1", 679.26, 500.0], ["TopMetal1", 679.26, 700.0], ["TopMetal1", 679.26, 900.0], ["TopMetal1", 679.26, 1100.0], ["TopMetal1", 679.26, 1300.0], ["TopMetal1", 679.26, 1500.0], ["TopMetal1", 679.26, 1700.0], ["TopMetal1", 679.26, 1900.0],
  ["TopMetal1", 754.86, 100.0], ["TopMetal1", 754.86, 300.0], ["TopMetal1", 754.86, 500.0], ["TopMetal1", 754.86, 700.0], ["TopMetal1", 754.86, 900.0], ["TopMetal1", 754.86, 1100.0], ["TopMetal1", 754.86, 1300.0], ["TopMetal1", 754.86, 1500.0], ["TopMetal1", 754.86, 1700.0], ["TopMetal1", 754.86, 1900.0],
  ["TopMetal1", 830.46, 100.0], ["TopMetal1", 830.46, 300.0], ["TopMetal1", 830.46, 500.0], ["TopMetal1", 830.46, 700.0], ["TopMetal1", 830.46, 900.0], ["TopMetal1", 830.46, 1100.0], ["TopMetal1", 830.46, 1300.0], ["TopMetal1", 830.46, 1500.0], ["TopMetal1", 830.46, 1700.0], ["TopMetal1", 830.46, 1900.0],
  ["TopMetal1", 906.06, 100.0], ["TopMetal1", 906.06, 300.0], ["TopMetal1", 906.06, 500.0], ["TopMetal1", 906.06, 700.0], ["TopMetal1", 906.06, 900.0], ["TopMetal1", 906.06, 1100.0], ["TopMetal1", 906.06, 1300.0], ["TopMetal1", 906.06, 1500.0], ["TopMetal1", 906.06, 1700.0], ["TopMetal1", 906.06, 1900.0],
  ["TopMetal1", 981.66, 100.0], ["TopMetal1", 981.66, 300.0], ["TopMetal1", 981.66, 500.0], ["TopMetal1", 981.66, 700.0], ["TopMetal1", 981.66, 900.0], ["TopMetal1", 981.66, 1100.0], ["TopMetal1", 981.66, 1300.0], ["TopMetal1", 981.66, 1500.0], ["TopMetal1", 981.66, 1700.0], ["TopMetal1", 981.66, 1900.0],
  ["TopMetal1", 1057.26, 100.0], ["TopMetal1", 1057.26, 300.0], ["TopMetal1", 1057.26, 500.0], ["TopMetal1", 1057.26, 700.0], ["TopMetal1", 1057.26, 900.0], ["TopMetal1", 1057.26, 1100.0], ["TopMetal1", 1057.26, 1300.0], ["TopMetal1", 1057.26, 1500.0], ["TopMetal1", 1057.26, 1700.0], ["TopMetal1", 1057.26, 1900.0],
  ["TopMetal1", 1132.86, 100.0], ["TopMetal1", 1132.86, 300.0], ["TopMetal1", 1132.86, 500.0], ["TopMetal1", 1132.86, 700.0], ["TopMetal1", 1132.86, 900.0], ["TopMetal1", 1132.86, 1100.0], ["TopMetal1", 1132.86, 1300.0], ["TopMetal1", 1132.86, 1500.0], ["TopMetal1", 1132.86, 1700.0], ["TopMetal1", 1132.86, 1900.0],
  ["TopMetal1", 1208.46, 100.0], ["TopMetal1", 1208.46, 300.0], ["TopMetal1", 1208.46, 500.0], ["TopMetal1", 1208.46, 700.0], ["TopMetal1", 1208.46, 900.0], ["TopMetal1", 1208.46, 1100.0], ["TopMetal1", 1208.46, 1300.0], ["TopMetal1", 1208.46, 1500.0], ["TopMetal1", 1208.46, 1700.0], ["TopMetal1", 1208.46, 1900.0],
  ["TopMetal1", 1284.06, 100.0], ["TopMetal1", 1284.06, 300.0], ["TopMetal1", 1284.06, 500.0], ["TopMetal1", 1284.06, 700.0], ["TopMetal1", 1284.06, 900.0], ["TopMetal1", 1284.06, 1100.0], ["TopMetal1", 1284.06, 1300.0], ["TopMetal1", 1284.06, 1500.0], ["TopMetal1", 1284.06, 1700.0], ["TopMetal1", 1284.06, 1900.0],
  ["TopMetal1", 1359.66, 100.0], ["TopMetal1", 1359.66, 300.0], ["TopMetal1", 1359.66, 500.0], ["TopMetal1", 1359.66, 700.0], ["TopMetal1", 1359.66, 900.0], ["TopMetal1", 1359.66, 1100.0], ["TopMetal1", 1359.66, 1300.0], ["TopMetal1", 1359.66, 1500.0], ["TopMetal1", 1359.66, 1700.0], ["TopMetal1", 1359.66, 1900.0],
  ["TopMetal1", 1435.26, 100.0], ["TopMetal1", 1435.26, 300.0], ["TopMetal1", 1435.26, 500.0], ["TopMetal1", 1435.26, 700.0], ["TopMetal1", 1435.26, 900.0], ["TopMetal1", 1435.26, 1100.0], ["TopMetal1", 1435.26, 1300.0], ["TopMetal1", 1435.26, 1500.0], ["TopMetal1", 1435.26, 1700.0], ["TopMetal1", 1435.26, 1900.0],
  ["TopMetal1", 1510.86, 100.0], ["TopMetal1", 1510.86, 300.0], ["TopMetal1", 1510.86, 500.0], ["TopMetal1", 1510.86, 700.0], ["TopMetal1", 1510.86, 900.0],
  ["TopMetal1", 1586.46, 100.0], ["TopMetal1", 1586.46, 300.0], ["TopMetal1", 1586.46, 500.0], ["TopMetal1", 1586.46, 700.0], ["TopMetal1", 1586.46, 900.0],
  ["TopMetal1", 1662.06, 100.0], ["TopMetal1", 1662.06, 300.0], ["TopMetal1", 1662.06, 500.0], ["TopMetal1", 1662.06, 700.0], ["TopMetal1", 1662.06, 900.0],
  ["TopMetal1", 1737.66, 100.0], ["TopMetal1", 1737.66, 300.0], ["TopMetal1", 1737.66, 500.0], ["TopMetal1", 1737.66, 700.0], ["TopMetal1", 1737.66, 900.0],
  ["TopMetal1", 1813.26, 100.0], ["TopMetal1", 1813.26, 300.0], ["TopMetal1", 1813.26, 500.0], ["TopMetal1", 1813.26, 700.0], ["TopMetal1", 1813.26, 900.0],
  ["TopMetal1", 1888.86, 100.0], ["TopMetal1", 1888.86, 300.0], ["TopMetal1", 1888.86, 500.0], ["TopMetal1", 1888.86, 700.0], ["TopMetal1", 1888.86, 900.0],
  ["TopMetal1", 1964.46, 100.0], ["TopMetal1", 1964.46, 300.0], ["TopMetal1", 1964.46, 500.0], ["TopMetal1", 1964.46, 700.0], ["TopMetal1", 1964.46, 900.0],
  ["TopMetal1", 2040.06, 100.0], ["TopMetal1", 2040.06, 300.0], ["TopMetal1", 2040.06, 500.0], ["TopMetal1", 2040.06, 700.0], ["TopMetal1", 2040.06, 900.0],
  ["TopMetal1", 2115.66, 100.0], ["TopMetal1", 2115.66, 300.0], ["TopMetal1", 2115.66, 500.0], ["TopMetal1", 2115.66, 700.0], ["TopMetal1", 2115.66, 900.0],
  ["TopMetal1", 2191.26, 100.0], ["TopMetal1", 2191.26, 300.0], ["TopMetal1", 2191.26, 500.0], ["TopMetal1", 2191.26, 700.0], ["TopMetal1", 2191.26, 900.0],
  ["TopMetal1", 2266.86, 100.0], ["TopMetal1", 2266.86, 300.0], ["TopMetal1", 2266.86, 500.0], ["TopMetal1", 2266.86, 700.0], ["TopMetal1", 2266.86, 900.0],
  ["TopMetal1", 2342.46, 100.0], ["TopMetal1", 2342.46, 300.0], ["TopMetal1", 2342.46, 500.0], ["TopMetal1", 2342.46, 700.0], ["TopMetal1", 2342.46, 900.0],
  ["TopMetal1", 2418.06, 100.0], ["TopMetal1", 2418.06, 300.0], ["TopMetal1", 2418.06, 500.0], ["TopMetal1", 2418.06, 700.0], ["TopMetal1", 2418.06, 900.0],
  ["TopMetal1", 2493.66, 100.0], ["TopMetal1", 2493.66, 300.0], ["TopMetal1", 2493.66, 500.0], ["TopMetal1", 2493.66, 700.0], ["TopMetal1", 2493.66, 900.0],
  ["TopMetal1", 2569.26, 100.0], ["TopMetal1", 2569.26, 300.0], ["TopMetal1", 2569.26, 500.0], ["TopMetal1", 2569.26, 700.0], ["TopMetal1", 2569.26, 900.0],
  ["TopMetal1", 2644.86, 100.0], ["TopMetal1", 2644.86, 300.0], ["TopMetal1", 2644.86, 500.0], ["TopMetal1", 2644.86, 700.0], ["TopMetal1", 2644.86, 900.0],
  ["TopMetal1", 2720.46, 100.0], ["TopMetal1", 2720.46, 300.0], ["TopMetal1", 2720.46, 500.0], ["TopMetal1", 2720.46, 700.0], ["TopMetal1", 2720.46, 900.0],
  ["TopMetal1", 2796.06, 100.0], ["TopMetal1", 2796.06, 300.0], ["TopMetal1", 2796.06, 500.0], ["TopMetal1", 2796.06, 700.0], ["TopMetal1", 2796.06, 900.0],
  ["TopMetal1", 2871.66, 100.0], ["TopMetal1", 2871.66, 300.0], ["TopMetal1", 2871.66, 500.0], ["TopMetal1", 2871.66, 700.0], ["TopMetal1", 2871.66, 900.0],
]
sources.VSS = [
  ["TopMetal1", 36.66, 200.0], ["TopMetal1", 36.66, 400.0], ["TopMetal1", 36.66, 600.0], ["TopMetal1", 36.66, 800.0], ["TopMetal1", 36.66, 1000.0], ["TopMetal1", 36.66, 1200.0], ["TopMetal1", 36.66, 1400.0], ["TopMetal1", 36.66, 1600.0], ["TopMetal1", 36.66, 1800.0],
  ["TopMetal1", 112.26, 200.0], ["TopMetal1", 112.26, 400.0], ["TopMetal1", 112.26, 600.0], ["TopMetal1", 112.26, 800.0], ["TopMetal1", 112.26, 1000.0], ["TopMetal1", 112.26, 1200.0], ["TopMetal1", 112.26, 1400.0], ["TopMetal1", 112.26, 1600.0], ["TopMetal1", 112.26, 1800.0],
  ["TopMetal1", 187.86, 200.0], ["TopMetal1", 187.86, 400.0], ["TopMetal1", 187.86, 600.0], ["TopMetal1", 187.86, 800.0], ["TopMetal1", 187.86, 1000.0], ["TopMetal1", 187.86, 1200.0], ["TopMetal1", 187.86, 1400.0], ["TopMetal1", 187.86, 1600.0], ["TopMetal1", 187.86, 1800.0],
  ["TopMetal1", 263.46, 200.0], ["TopMetal1", 263.46, 400.0], ["TopMetal1", 263.46, 600.0], ["TopMetal1", 263.46, 800.0], ["TopMetal1", 263.46, 1000.0], ["TopMetal1", 263.46, 1200.0], ["TopMetal1", 263.46, 1400.0], ["TopMetal1", 263.46, 1600.0], ["TopMetal1", 263.46, 1800.0],
  ["TopMetal1", 339.06, 200.0], ["TopMetal1", 339.06, 400.0], ["TopMetal1", 339.06, 600.0], ["TopMetal1", 339.06, 800.0], ["TopMetal1", 339.06, 1000.0], ["TopMetal1", 339.06, 1200.0], ["TopMetal1", 339.06, 1400.0], ["TopMetal1", 339.06, 1600.0], ["TopMetal1", 339.06, 1800.0],
  ["TopMetal1", 414.66, 200.0], ["TopMetal1", 414.66, 400.0], ["TopMetal1", 414.66, 600.0], ["TopMetal1", 414.66, 800.0], ["TopMetal1", 414.66, 1000.0], ["TopMetal1", 414.66, 1200.0], ["TopMetal1", 414.66, 1400.0], ["TopMetal1", 414.66, 1600.0], ["TopMetal1", 414.66, 1800.0],
  ["TopMetal1", 490.26, 200.0], ["TopMetal1", 490.26, 400.0], ["TopMetal1", 490.26, 600.0], ["TopMetal1", 490.26, 800.0], ["TopMetal1", 490.26, 1000.0], ["TopMetal1", 490.26, 1200.0], ["TopMetal1", 490.26, 1400.0], ["TopMetal1", 490.26, 1600.0], ["TopMetal1", 490.26, 1800.0],
  ["TopMetal1", 565.86, 200.0], ["TopMetal1", 565.86, 400.0], ["TopMetal1", 565.86, 600.0], ["TopMetal1", 565.86, 800.0], ["TopMetal1", 565.86, 1000.0], ["TopMetal1", 565.86, 1200.0], ["TopMetal1", 565.86, 1400.0], ["TopMetal1", 565.86, 1600.0], ["TopMetal1", 565.86, 1800.0],
  ["TopMetal1", 641.46, 200.0], ["TopMetal1", 641.46, 400.0], ["TopMetal1", 641.46, 600.0], ["TopMetal1", 641.46, 800.0], ["TopMetal1", 641.46, 1000.0], ["TopMetal1", 641.46, 1200.0], ["TopMetal1", 641.46, 1400.0], ["TopMetal1", 641.46, 1600.0], ["TopMetal1", 641.46, 1800.0],
  ["TopMetal1", 717.06, 200.0], ["TopMetal1", 717.06, 400.0], ["TopMetal1", 717.06, 600.0], ["TopMetal1", 717.06, 800.0], ["TopMetal1", 717.06, 1000.0], ["TopMetal1", 717.06, 1200.0], ["TopMetal1", 717.06, 1400.0], ["TopMetal1", 717.06, 1600.0], ["TopMetal1", 717.06, 1800.0],
  ["TopMetal1", 792.66, 200.0], ["TopMetal1", 792.66, 400.0], ["TopMetal1", 792.66, 600.0], ["TopMetal1", 792.66, 800.0], ["TopMetal1", 792.66, 1000.0], ["TopMetal1", 792.66, 1200.0], ["TopMetal1", 792.66, 1400.0], ["TopMetal1", 792.66, 1600.0], ["TopMetal1", 792.66, 1800.0],
  ["TopMetal1", 868.26, 200.0], ["TopMetal1", 868.26, 400.0], ["TopMetal1", 868.26, 600.0], ["TopMetal1", 868.26, 800.0], ["TopMetal1", 868.26, 1000.0], ["TopMetal1", 868.26, 1200.0], ["TopMetal1", 868.26, 1400.0], ["TopMetal1", 868.26, 1600.0], ["TopMetal1", 868.26, 1800.0],
  ["TopMetal1", 943.86, 200.0], ["TopMetal1", 943.86, 400.0], ["TopMetal1", 943.86, 600.0], ["TopMetal1", 943.86, 800.0], ["TopMetal1", 943.86, 1000.0], ["TopMetal1", 943.86, 1200.0], ["TopMetal1", 943.86, 1400.0], ["TopMetal1", 943.86, 1600.0], ["TopMetal1", 943.86, 1800.0],
  ["TopMetal1", 1019.46, 200.0], ["TopMetal1", 1019.46, 400.0], ["TopMetal1", 1019.46, 600.0], ["TopMetal1", 1019.46, 800.0], ["TopMetal1", 1019.46, 1000.0], ["TopMetal1", 1019.46, 1200.0], ["TopMetal1", 1019.46, 1400.0], ["TopMetal1", 1019.46, 1600.0], ["TopMetal1", 1019.46, 1800.0],
  ["TopMetal1", 1095.06, 200.0], ["TopMetal1", 1095.06, 400.0], ["TopMetal1", 1095.06, 600.0], ["TopMetal1", 1095.06, 800.0], ["TopMetal1", 1095.06, 1000.0], ["TopMetal1", 1095.06, 1200.0], ["TopMetal1", 1095.06, 1400.0], ["TopMetal1", 1095.06, 1600.0], ["TopMetal1", 1095.06, 1800.0],
  ["TopMetal1", 1170.66, 200.0], ["TopMetal1", 1170.66, 400.0], ["TopMetal1", 1170.66, 600.0], ["TopMetal1", 1170.66, 800.0], ["TopMetal1", 1170.66, 1000.0], ["TopMetal1", 1170.66, 1200.0], ["TopMetal1", 1170.66, 1400.0], ["TopMetal1", 1170.66, 1600.0], ["TopMetal1", 1170.66, 1800.0],
  ["TopMetal1", 1246.26, 200.0], ["TopMetal1", 1246.26, 400.0], ["TopMetal1", 1246.26, 600.0], ["TopMetal1", 1246.26, 800.0], ["TopMetal1", 1246.26, 1000.0], ["TopMetal1", 1246.26, 1200.0], ["TopMetal1", 1246.26, 1400.0], ["TopMetal1", 1246.26, 1600.0], ["TopMetal1", 1246.26, 1800.0],
  ["TopMetal1", 1321.86, 200.0], ["TopMetal1", 1321.86, 400.0], ["TopMetal1", 1321.86, 600.0], ["TopMetal1", 1321.86, 800.0], ["TopMetal1", 1321.86, 1000.0], ["TopMetal1", 1321.86, 1200.0], ["TopMetal1", 1321.86, 1400.0], ["TopMetal1", 1321.86, 1600.0], ["TopMetal1", 1321.86, 1800.0],
  ["TopMetal1", 1397.46, 200.0], ["TopMetal1", 1397.46, 400.0], ["TopMetal1", 1397.46, 600.0], ["TopMetal1", 1397.46, 800.0], ["TopMetal1", 1397.46, 1000.0], ["TopMetal1", 1397.46, 1200.0], ["TopMetal1", 1397.46, 1400.0], ["TopMetal1", 1397.46, 1600.0], ["TopMetal1", 1397.46, 1800.0],
  ["TopMetal1", 1473.06, 200.0], ["TopMetal1", 1473.06, 400.0], ["TopMetal1", 1473.06, 600.0], ["TopMetal1", 1473.06, 800.0],
  ["TopMetal1", 1548.66, 200.0], ["TopMetal1", 1548.66, 400.0], ["TopMetal1", 1548.66, 600.0], ["TopMetal1", 1548.66, 800.0],
  ["TopMetal1", 1624.26, 200.0], ["TopMetal1", 1624.26, 400.0], ["TopMetal1", 1624.26, 600.0], ["TopMetal1", 1624.26, 800.0],
  ["TopMetal1", 1699.86, 200.0], ["TopMetal1", 1699.86, 400.0], ["TopMetal1", 1699.86, 600.0], ["TopMetal1", 1699.86, 800.0],
  ["TopMetal1", 1775.46, 200.0], ["TopMetal1", 1775.46, 400.0], ["TopMetal1", 1775.46, 600.0], ["TopMetal1", 1775.46, 800.0],
  ["TopMetal1", 1851.06, 200.0], ["TopMetal1", 1851.06, 400.0], ["TopMetal1", 1851.06, 600.0], ["TopMetal1", 1851.06, 800.0],
  ["TopMetal1", 1926.66, 200.0], ["TopMetal1", 1926.66, 400.0], ["TopMetal1", 1926.66, 600.0], ["TopMetal1", 1926.66, 800.0],
  ["TopMetal1", 2002.26, 200.0], ["TopMetal1", 2002.26, 400.0], ["TopMetal1", 2002.26, 600.0], ["TopMetal1", 2002.26, 800.0],
  ["TopMetal1", 2077.86, 200.0], ["TopMetal1", 2077.86, 400.0], ["TopMetal1", 2077.86, 600.0], ["TopMetal1", 2077.86, 800.0],
  ["TopMetal1", 2153.46, 200.0], ["TopMetal1", 2153.46, 400.0], ["TopMetal1", 2153.46, 600.0], ["TopMetal1", 2153.46, 800.0],
  ["TopMetal1", 2229.06, 200.0], ["TopMetal1", 2229.06, 400.0], ["TopMetal1", 2229.06, 600.0], ["TopMetal1", 2229.06, 800.0],
  ["TopMetal1", 2304.66, 200.0], ["TopMetal1", 2304.66, 400.0], ["TopMetal1", 2304.66, 600.0], ["TopMetal1", 2304.66, 800.0],
  ["TopMetal1", 2380.26, 200.0], ["TopMetal1", 2380.26, 400.0], ["TopMetal1", 2380.26, 600.0], ["TopMetal1", 2380.26, 800.0],
  ["TopMetal1", 2455.86, 200.0], ["TopMetal1", 2455.86, 400.0], ["TopMetal1", 2455.86, 600.0], ["TopMetal1", 2455.86, 800.0],
  ["TopMetal1", 2531.46, 200.0], ["TopMetal1", 2531.46, 400.0], ["TopMetal1", 2531.46, 600.0], ["TopMetal1", 2531.46, 800.0],
  ["TopMetal1", 2607.06, 200.0], ["TopMetal1", 2607.06, 400.0], ["TopMetal1", 2607.06, 600.0], ["TopMetal1", 2607.06, 800.0],
  ["TopMetal1", 2682.66, 200.0], ["TopMetal1", 2682.66, 400.0], ["TopMetal1", 2682.66, 600.0], ["TopMetal1", 2682.66, 800.0],
  ["TopMetal1", 2758.26, 200.0], ["TopMetal1", 2758.26, 400.0], ["TopMetal1", 2758.26, 600.0], ["TopMetal1", 2758.26, 800.0],
  ["TopMetal1", 2833.86, 200.0], ["TopMetal1", 2833.86, 400.0], ["TopMetal1", 2833.86, 600.0], ["TopMetal1", 2833.86, 800.0],
]
