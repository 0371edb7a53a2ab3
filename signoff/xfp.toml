# ----------------------------------------------------------------------------
# xfp.toml: sign-off of the top level
# ----------------------------------------------------------------------------
include = "signoff/xfp.limits.toml"
design  = "designs/xfp.json"

# About 92,000 cells and the partition's abstract: every tool gets three times
# its usual time-out
patience = 3

[files]
synth = "build/flow/xfp/results/asap7/xfp/base/1_2_yosys.v"
odb   = "build/flow/xfp/results/asap7/xfp/base/6_final.odb"
gds   = "build/flow/xfp/results/asap7/xfp/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xfp_func.sdc"]

[[mode]]
name = "pf_off"
sdc  = ["constraints/xfp_pf_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xfp_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# Inside the partition
[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

[[macro]]
name = "xfp_automaton"
lef  = "build/flow/abstract/xfp_automaton.lef"
gds  = "build/flow/xfp_automaton/results/asap7/xfp_automaton/base/6_final.gds"

[macro.lib]
slow    = "build/flow/abstract/xfp_automaton_slow.lib"
typical = "build/flow/abstract/xfp_automaton_typical.lib"
fast    = "build/flow/abstract/xfp_automaton_fast.lib"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# The verdict word's match field is 96 bits wide, and the bits from
# FILTER_COUNT (32) up are always zero, as are the unassigned bits 111:108
[[allow]]
what   = "constant_output"
names  = [
  "m_axis_tdata[32]", "m_axis_tdata[33]", "m_axis_tdata[34]", "m_axis_tdata[35]", "m_axis_tdata[36]", "m_axis_tdata[37]", "m_axis_tdata[38]", "m_axis_tdata[39]",
  "m_axis_tdata[40]", "m_axis_tdata[41]", "m_axis_tdata[42]", "m_axis_tdata[43]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]",
  "m_axis_tdata[48]", "m_axis_tdata[49]", "m_axis_tdata[50]", "m_axis_tdata[51]", "m_axis_tdata[52]", "m_axis_tdata[53]", "m_axis_tdata[54]", "m_axis_tdata[55]",
  "m_axis_tdata[56]", "m_axis_tdata[57]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]",
  "m_axis_tdata[64]", "m_axis_tdata[65]", "m_axis_tdata[66]", "m_axis_tdata[67]", "m_axis_tdata[68]", "m_axis_tdata[69]", "m_axis_tdata[70]", "m_axis_tdata[71]",
  "m_axis_tdata[72]", "m_axis_tdata[73]", "m_axis_tdata[74]", "m_axis_tdata[75]", "m_axis_tdata[76]", "m_axis_tdata[77]", "m_axis_tdata[78]", "m_axis_tdata[79]",
  "m_axis_tdata[80]", "m_axis_tdata[81]", "m_axis_tdata[82]", "m_axis_tdata[83]", "m_axis_tdata[84]", "m_axis_tdata[85]", "m_axis_tdata[86]", "m_axis_tdata[87]",
  "m_axis_tdata[88]", "m_axis_tdata[89]", "m_axis_tdata[90]", "m_axis_tdata[91]", "m_axis_tdata[92]", "m_axis_tdata[93]", "m_axis_tdata[94]", "m_axis_tdata[95]",
  "m_axis_tdata[108]", "m_axis_tdata[109]", "m_axis_tdata[110]", "m_axis_tdata[111]",
]
reason = "match bits above FILTER_COUNT = 32 and the unassigned bits 111:108 of the verdict word, zero by design"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[0]", "reg_addr[1]"]
reason = "register accesses are whole 32-bit words, so the byte address bits are not decoded"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n", "por_n"]
modes  = ["func", "pf_off"]
reason = "outside resets, each sampled by a two-stage reset synchronizer on its own clock"

[[crossing]]
scheme = "synchroniser"
from   = ["pf_power_ack"]
reason = "power acknowledge from the chip's power controller, a level held through the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.u_handshake.held_request"]
reason = "register request into the core clock, a level that rises only while reg_ack is low and falls only after reg_ack has risen or at a register port reset, and which a core reset does not clear from the synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.u_handshake.held_write", "u_regport.u_handshake.held_address", "u_regport.u_handshake.held_data"]
reason = "loaded on reg_clk as the request rises and held until the next request or a register port reset, and sampled while the synchronized request is high and the core has not acknowledged it, also when the core starts the access again after a core reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.acknowledge"]
reason = "the core's acknowledge into the register clock, a level that rises once for each request and is held until the synchronized request falls, through a core reset too"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.core_ready"]
reason = "the core's out-of-reset flag into the register clock, a level that changes only at a core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.read_data"]
reason = "read data loaded at the core edge that raises the acknowledge and held with it until the synchronized request falls, through a core reset too, and captured only once the synchronized acknowledge is seen"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the sixteen chains are stitched to the scan ports after synthesis"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Bump feed points, four on each M9 strap under a 16 um pad, as the flow's
# pdn_xfp_finish.tcl writes them to power_sources.toml in its results. They
# follow the outline and the grid, so copy them again whenever either changes.
[power.sources]
VDD = [
  ["M9", 26.520, 28.000], ["M9", 26.520, 32.000], ["M9", 26.520, 36.000], ["M9", 26.520, 40.000],
  ["M9", 34.520, 28.000], ["M9", 34.520, 32.000], ["M9", 34.520, 36.000], ["M9", 34.520, 40.000],
  ["M9", 66.520, 68.000], ["M9", 66.520, 72.000], ["M9", 66.520, 76.000], ["M9", 66.520, 80.000],
  ["M9", 74.520, 68.000], ["M9", 74.520, 72.000], ["M9", 74.520, 76.000], ["M9", 74.520, 80.000],
  ["M9", 106.520, 28.000], ["M9", 106.520, 32.000], ["M9", 106.520, 36.000], ["M9", 106.520, 40.000],
  ["M9", 114.520, 28.000], ["M9", 114.520, 32.000], ["M9", 114.520, 36.000], ["M9", 114.520, 40.000],
  ["M9", 146.520, 68.000], ["M9", 146.520, 72.000], ["M9", 146.520, 76.000], ["M9", 146.520, 80.000],
  ["M9", 154.520, 68.000], ["M9", 154.520, 72.000], ["M9", 154.520, 76.000], ["M9", 154.520, 80.000],
  ["M9", 186.520, 28.000], ["M9", 186.520, 32.000], ["M9", 186.520, 36.000], ["M9", 186.520, 40.000],
  ["M9", 194.520, 28.000], ["M9", 194.520, 32.000], ["M9", 194.520, 36.000], ["M9", 194.520, 40.000],
  ["M9", 226.520, 68.000], ["M9", 226.520, 72.000], ["M9", 226.520, 76.000], ["M9", 226.520, 80.000],
  ["M9", 234.520, 68.000], ["M9", 234.520, 72.000], ["M9", 234.520, 76.000], ["M9", 234.520, 80.000],
  ["M9", 266.520, 28.000], ["M9", 266.520, 32.000], ["M9", 266.520, 36.000], ["M9", 266.520, 40.000],
  ["M9", 274.520, 28.000], ["M9", 274.520, 32.000], ["M9", 274.520, 36.000], ["M9", 274.520, 40.000],
  ["M9", 306.520, 68.000], ["M9", 306.520, 72.000], ["M9", 306.520, 76.000], ["M9", 306.520, 80.000],
  ["M9", 314.520, 68.000], ["M9", 314.520, 72.000], ["M9", 314.520, 76.000], ["M9", 314.520, 80.000],
]
VSS = [
  ["M9", 22.120, 68.000], ["M9", 22.120, 72.000], ["M9", 22.120, 76.000], ["M9", 22.120, 80.000],
  ["M9", 30.120, 68.000], ["M9", 30.120, 72.000], ["M9", 30.120, 76.000], ["M9", 30.120, 80.000],
  ["M9", 62.120, 28.000], ["M9", 62.120, 32.000], ["M9", 62.120, 36.000], ["M9", 62.120, 40.000],
  ["M9", 70.120, 28.000], ["M9", 70.120, 32.000], ["M9", 70.120, 36.000], ["M9", 70.120, 40.000],
  ["M9", 102.120, 68.000], ["M9", 102.120, 72.000], ["M9", 102.120, 76.000], ["M9", 102.120, 80.000],
  ["M9", 110.120, 68.000], ["M9", 110.120, 72.000], ["M9", 110.120, 76.000], ["M9", 110.120, 80.000],
  ["M9", 142.120, 28.000], ["M9", 142.120, 32.000], ["M9", 142.120, 36.000], ["M9", 142.120, 40.000],
  ["M9", 150.120, 28.000], ["M9", 150.120, 32.000], ["M9", 150.120, 36.000], ["M9", 150.120, 40.000],
  ["M9", 182.120, 68.000], ["M9", 182.120, 72.000], ["M9", 182.120, 76.000], ["M9", 182.120, 80.000],
  ["M9", 190.120, 68.000], ["M9", 190.120, 72.000], ["M9", 190.120, 76.000], ["M9", 190.120, 80.000],
  ["M9", 222.120, 28.000], ["M9", 222.120, 32.000], ["M9", 222.120, 36.000], ["M9", 222.120, 40.000],
  ["M9", 230.120, 28.000], ["M9", 230.120, 32.000], ["M9", 230.120, 36.000], ["M9", 230.120, 40.000],
  ["M9", 262.120, 68.000], ["M9", 262.120, 72.000], ["M9", 262.120, 76.000], ["M9", 262.120, 80.000],
  ["M9", 270.120, 68.000], ["M9", 270.120, 72.000], ["M9", 270.120, 76.000], ["M9", 270.120, 80.000],
  ["M9", 302.120, 28.000], ["M9", 302.120, 32.000], ["M9", 302.120, 36.000], ["M9", 302.120, 40.000],
  ["M9", 310.120, 28.000], ["M9", 310.120, 32.000], ["M9", 310.120, 36.000], ["M9", 310.120, 40.000],
  ["M9", 350.120, 68.000], ["M9", 350.120, 72.000], ["M9", 350.120, 76.000], ["M9", 350.120, 80.000],
  ["M9", 390.120, 28.000], ["M9", 390.120, 32.000], ["M9", 390.120, 36.000], ["M9", 390.120, 40.000],
]
VDD_PF = [
  ["M9", 346.520, 28.000], ["M9", 346.520, 32.000], ["M9", 346.520, 36.000], ["M9", 346.520, 40.000],
  ["M9", 386.520, 68.000], ["M9", 386.520, 72.000], ["M9", 386.520, 76.000], ["M9", 386.520, 80.000],
]
