# ----------------------------------------------------------------------------
# xfp.toml: sign-off of the top level
# ----------------------------------------------------------------------------
include = "signoff/xfp.limits.toml"
design  = "designs/xfp.json"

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
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n", "por_n"]
modes  = ["func", "pf_off"]
reason = "outside resets, each sampled by a two-stage reset synchronizer on its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n", "por_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers and the tester holds the resets static while it shifts"

[[crossing]]
scheme = "synchroniser"
from   = ["pf_power_ack"]
reason = "power acknowledge from the chip's power controller, a level held through the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.u_handshake.held_request"]
reason = "register request into the core clock, a level held until the acknowledge rises"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.u_handshake.held_write", "u_regport.u_handshake.held_address", "u_regport.u_handshake.held_data"]
reason = "loaded on reg_clk as the request rises and held until reg_ack, and sampled once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.acknowledge"]
reason = "the core's acknowledge into the register clock, a level held until the request falls"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regport.core_ready"]
reason = "the core's out-of-reset flag into the register clock, a level that changes only at a core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regport.read_data"]
reason = "read data that the core holds while its acknowledge is high, captured only once the synchronized acknowledge is seen"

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
# Bump feed points on the M9 straps, four under each 16 um pad, as the flow's
# pdn_xfp_finish.tcl writes them to power_sources.toml in its results. They
# follow the outline, so copy them again whenever the outline changes.
[power.sources]
VDD = [
  ["M9", 9.240, 33.805], ["M9", 9.240, 36.455], ["M9", 9.240, 39.105], ["M9", 9.240, 41.755],
  ["M9", 49.240, 67.955], ["M9", 49.240, 69.705], ["M9", 49.240, 71.455], ["M9", 49.240, 73.205],
  ["M9", 89.240, 33.805], ["M9", 89.240, 36.455], ["M9", 89.240, 39.105], ["M9", 89.240, 41.755],
  ["M9", 129.240, 67.955], ["M9", 129.240, 69.705], ["M9", 129.240, 71.455], ["M9", 129.240, 73.205],
  ["M9", 169.240, 33.805], ["M9", 169.240, 36.455], ["M9", 169.240, 39.105], ["M9", 169.240, 41.755],
  ["M9", 209.240, 67.955], ["M9", 209.240, 69.705], ["M9", 209.240, 71.455], ["M9", 209.240, 73.205],
  ["M9", 249.240, 33.805], ["M9", 249.240, 36.455], ["M9", 249.240, 39.105], ["M9", 249.240, 41.755],
  ["M9", 289.240, 67.955], ["M9", 289.240, 69.705], ["M9", 289.240, 71.455], ["M9", 289.240, 73.205],
]
VSS = [
  ["M9", 12.840, 68.405], ["M9", 12.840, 71.055], ["M9", 12.840, 73.705], ["M9", 12.840, 76.355],
  ["M9", 52.840, 36.955], ["M9", 52.840, 38.705], ["M9", 52.840, 40.455], ["M9", 52.840, 42.205],
  ["M9", 92.840, 68.405], ["M9", 92.840, 71.055], ["M9", 92.840, 73.705], ["M9", 92.840, 76.355],
  ["M9", 132.840, 36.955], ["M9", 132.840, 38.705], ["M9", 132.840, 40.455], ["M9", 132.840, 42.205],
  ["M9", 172.840, 68.405], ["M9", 172.840, 71.055], ["M9", 172.840, 73.705], ["M9", 172.840, 76.355],
  ["M9", 212.840, 36.955], ["M9", 212.840, 38.705], ["M9", 212.840, 40.455], ["M9", 212.840, 42.205],
  ["M9", 252.840, 68.405], ["M9", 252.840, 71.055], ["M9", 252.840, 73.705], ["M9", 252.840, 76.355],
  ["M9", 292.840, 36.955], ["M9", 292.840, 38.705], ["M9", 292.840, 40.455], ["M9", 292.840, 42.205],
  ["M9", 332.840, 68.405], ["M9", 332.840, 71.055], ["M9", 332.840, 73.705], ["M9", 332.840, 76.355],
  ["M9", 372.840, 36.955], ["M9", 372.840, 38.705], ["M9", 372.840, 40.455], ["M9", 372.840, 42.205],
  ["M9", 412.840, 68.405], ["M9", 412.840, 71.055], ["M9", 412.840, 73.705], ["M9", 412.840, 76.355],
]
VDD_PF = [
  ["M9", 329.240, 33.805], ["M9", 329.240, 36.455], ["M9", 329.240, 39.105], ["M9", 329.240, 41.755],
  ["M9", 369.240, 67.955], ["M9", 369.240, 69.705], ["M9", 369.240, 71.455], ["M9", 369.240, 73.205],
  ["M9", 409.240, 33.805], ["M9", 409.240, 36.455], ["M9", 409.240, 39.105], ["M9", 409.240, 41.755],
]
