include = "signoff/uakari_rpn.limits.toml"
name = "uakari_rpn_clip"
design = "eco/clip_status.json"

# The list run is the longest start of gatesim on the routed netlist (run record, Gate-level
# run time), and the ECO adds no cycle to it.
patience = 6

# The four scan clocks are phases of one tester clock, a quarter period apart.
related_clocks = [["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]]

[vars]
variant = "kg2"
eco_variant = "kg2_clip"

# The netlist of the patched RTL, and the ECO's database and GDS.
[files]
synth = "build/eco/clip_status/synth/1_2_yosys.v"
odb = "build/flow/results/asap7/uakari_rpn/$eco_variant/6_final.odb"
gds = "build/flow/results/asap7/uakari_rpn/$eco_variant/6_final.gds"

# The routed database of the release keeps its pins, outline, placement and clock tree. The
# ECO adds cells in free sites, and its new flops join the trees of their groups.
[frozen]
start = "build/flow/results/asap7/uakari_rpn/$variant/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the old D logic of irq, csr_rdata[5] and csr_rdata[6], which its cone copy replaces, and its 12 new flops are added sinks of the existing leaf nets"
except = [
  # Removed: the gates and hold buffers that fed only the old D inputs of the three changed
  # registers, as the cone copy's sweep lists them (build/flow/eco/kg2_clip/swept.txt).
  "hold7416", "hold7426", "hold7601",
  "u_csr._2170_", "u_csr._2171_", "u_csr._2172_",
  "u_csr._2173_", "u_csr._2174_", "u_csr._2175_",
  "u_csr._2176_", "u_csr._2177_", "u_csr._2178_",
  "u_csr._2179_", "u_csr._2180_", "u_csr._2181_",
  "u_csr._2182_", "u_csr._2183_", "u_csr._2184_",
  "u_csr._2185_", "u_csr._2186_", "u_csr._2282_",
  "u_csr._2283_", "u_csr._2284_", "u_csr._2285_",
  "u_csr._2286_", "u_csr.hold7413", "u_csr.hold7414",
  "u_csr.hold7415", "u_csr.hold7423", "u_csr.hold7424",
  "u_csr.hold7425", "u_csr.hold9581", "u_csr.hold9584",
  "u_csr.hold9585", "u_mbist._274_", "u_mbist._275_",
  "u_sequencer._0706_", "u_sequencer._0707_", "u_sequencer.hold7412",
  "u_sequencer.hold7422", "u_sequencer.hold9579", "u_sequencer.hold9580",
  "u_sequencer.hold9582", "u_sequencer.hold9583",
  # Added clock sinks: the new flops of the patch, on the leaf nets of their units.
  "u_csr.clip_ack$_SDFF_PP0_", "u_csr.irq_enable[5]$_DFF_P_",
  "u_csr.irq_enable[6]$_DFF_P_", "u_csr.irq_status[5]$_DFF_P_",
  "u_csr.irq_status[6]$_DFF_P_", "u_kg_requant.kernel_clip$_SDFF_PP0_",
  "u_kg_requant.word_clip_q$_DFF_P_", "u_out_requant.result_clip$_SDFF_PP0_",
  "u_sequencer.clip_req[0]$_SDFFE_PP0P_", "u_sequencer.clip_req[1]$_SDFFE_PP0P_",
  "u_sequencer.pend_clip[0]$_SDFF_PP0_", "u_sequencer.pend_clip[1]$_SDFF_PP0_",
]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/operation.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/test.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc", "constraints/test.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc", "constraints/operation.sdc"]

# MACROS

# The Liberty views are run-time copies without internal and leakage power, made by
# scripts/macro_liberty.py, so that each macro counts at the figure of the specification.

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]
lib = "build/power/fakeram7_64x256.lib"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
lib = "build/power/fakeram_256x128.lib"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
lib = "build/power/fakeram_256x64.lib"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func", "bist"]
reason = "reset pins, asserted and released through a two-flop synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset pins bypass their synchronizers and are tester inputs timed against the scan clocks"

# PORTS HELD BY THE PROTOCOL

[[allow]]
what = "constant_output"
names = ["csr_bresp[0]", "csr_rresp[0]", "res_tkeep[0]", "res_tkeep[1]", "res_tkeep[2]", "res_tkeep[3]", "res_tkeep[4]", "res_tkeep[5]"]
reason = "the register port answers only OKAY or SLVERR, whose low bit is 0, and every result beat carries at least six valid bytes (res_tkeep is 8'h3F or 8'hFF)"

[[allow]]
what = "unread_input"
names = ["csr_araddr[0]", "csr_araddr[1]", "csr_awaddr[0]", "csr_awaddr[1]"]
reason = "the registers are 32-bit words on word addresses, so the two byte-offset bits of each address are not decoded"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, and scan_out is tied low in the RTL until then"

# POWER

[power]
workload = "test=workload,seed=1"
from_ns = "corr_start_ns"
to_ns = "corr_end_ns"

# The bumps stand on a 50 um grid over the die, a VDD and VSS checkerboard.
# Generated by scripts/bumps.py from 3_place.odb: a 50 um bump grid centred on the die, from (16.048, 18.960) um, VDD at the lower left,
# each bump fed on the centre line of every M9 strap of its net within 12.5 um.
sources.VDD = [
  ["M9", 19.161, 18.960],
  ["M9", 11.161, 18.960],
  ["M9", 27.161, 18.960],
  ["M9", 19.161, 118.960],
  ["M9", 11.161, 118.960],
  ["M9", 27.161, 118.960],
  ["M9", 67.161, 68.960],
  ["M9", 59.161, 68.960],
  ["M9", 75.161, 68.960],
  ["M9", 67.161, 168.960],
  ["M9", 59.161, 168.960],
  ["M9", 75.161, 168.960],
  ["M9", 115.161, 18.960],
  ["M9", 123.161, 18.960],
  ["M9", 107.161, 18.960],
  ["M9", 115.161, 118.960],
  ["M9", 123.161, 118.960],
  ["M9", 107.161, 118.960],
  ["M9", 163.161, 68.960],
  ["M9", 171.161, 68.960],
  ["M9", 155.161, 68.960],
  ["M9", 163.161, 168.960],
  ["M9", 171.161, 168.960],
  ["M9", 155.161, 168.960],
  ["M9", 219.161, 18.960],
  ["M9", 211.161, 18.960],
  ["M9", 227.161, 18.960],
  ["M9", 219.161, 118.960],
  ["M9", 211.161, 118.960],
  ["M9", 227.161, 118.960],
  ["M9", 267.161, 68.960],
  ["M9", 259.161, 68.960],
  ["M9", 275.161, 68.960],
  ["M9", 267.161, 168.960],
  ["M9", 259.161, 168.960],
  ["M9", 275.161, 168.960],
]
sources.VSS = [
  ["M9", 14.961, 68.960],
  ["M9", 22.961, 68.960],
  ["M9", 6.961, 68.960],
  ["M9", 14.961, 168.960],
  ["M9", 22.961, 168.960],
  ["M9", 6.961, 168.960],
  ["M9", 62.961, 18.960],
  ["M9", 70.961, 18.960],
  ["M9", 54.961, 18.960],
  ["M9", 62.961, 118.960],
  ["M9", 70.961, 118.960],
  ["M9", 54.961, 118.960],
  ["M9", 118.961, 68.960],
  ["M9", 110.961, 68.960],
  ["M9", 126.961, 68.960],
  ["M9", 118.961, 168.960],
  ["M9", 110.961, 168.960],
  ["M9", 126.961, 168.960],
  ["M9", 166.961, 18.960],
  ["M9", 158.961, 18.960],
  ["M9", 174.961, 18.960],
  ["M9", 166.961, 118.960],
  ["M9", 158.961, 118.960],
  ["M9", 174.961, 118.960],
  ["M9", 214.961, 68.960],
  ["M9", 222.961, 68.960],
  ["M9", 206.961, 68.960],
  ["M9", 214.961, 168.960],
  ["M9", 222.961, 168.960],
  ["M9", 206.961, 168.960],
  ["M9", 262.961, 18.960],
  ["M9", 270.961, 18.960],
  ["M9", 254.961, 18.960],
  ["M9", 262.961, 118.960],
  ["M9", 270.961, 118.960],
  ["M9", 254.961, 118.960],
]
