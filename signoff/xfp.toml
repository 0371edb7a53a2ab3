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
  ["M9", 26.520, 32.725], ["M9", 26.520, 35.375], ["M9", 26.520, 38.025], ["M9", 26.520, 40.675],
  ["M9", 66.520, 66.875], ["M9", 66.520, 68.625], ["M9", 66.520, 70.375], ["M9", 66.520, 72.125],
  ["M9", 106.520, 32.725], ["M9", 106.520, 35.375], ["M9", 106.520, 38.025], ["M9", 106.520, 40.675],
  ["M9", 146.520, 66.875], ["M9", 146.520, 68.625], ["M9", 146.520, 70.375], ["M9", 146.520, 72.125],
  ["M9", 186.520, 32.725], ["M9", 186.520, 35.375], ["M9", 186.520, 38.025], ["M9", 186.520, 40.675],
  ["M9", 226.520, 66.875], ["M9", 226.520, 68.625], ["M9", 226.520, 70.375], ["M9", 226.520, 72.125],
  ["M9", 266.520, 32.725], ["M9", 266.520, 35.375], ["M9", 266.520, 38.025], ["M9", 266.520, 40.675],
  ["M9", 306.520, 66.875], ["M9", 306.520, 68.625], ["M9", 306.520, 70.375], ["M9", 306.520, 72.125],
]
VSS = [
  ["M9", 30.120, 67.325], ["M9", 30.120, 69.975], ["M9", 30.120, 72.625], ["M9", 30.120, 75.275],
  ["M9", 70.120, 35.875], ["M9", 70.120, 37.625], ["M9", 70.120, 39.375], ["M9", 70.120, 41.125],
  ["M9", 110.120, 67.325], ["M9", 110.120, 69.975], ["M9", 110.120, 72.625], ["M9", 110.120, 75.275],
  ["M9", 150.120, 35.875], ["M9", 150.120, 37.625], ["M9", 150.120, 39.375], ["M9", 150.120, 41.125],
  ["M9", 190.120, 67.325], ["M9", 190.120, 69.975], ["M9", 190.120, 72.625], ["M9", 190.120, 75.275],
  ["M9", 230.120, 35.875], ["M9", 230.120, 37.625], ["M9", 230.120, 39.375], ["M9", 230.120, 41.125],
  ["M9", 270.120, 67.325], ["M9", 270.120, 69.975], ["M9", 270.120, 72.625], ["M9", 270.120, 75.275],
  ["M9", 310.120, 35.875], ["M9", 310.120, 37.625], ["M9", 310.120, 39.375], ["M9", 310.120, 41.125],
  ["M9", 350.120, 67.325], ["M9", 350.120, 69.975], ["M9", 350.120, 72.625], ["M9", 350.120, 75.275],
  ["M9", 390.120, 35.875], ["M9", 390.120, 37.625], ["M9", 390.120, 39.375], ["M9", 390.120, 41.125],
]
VDD_PF = [
  ["M9", 346.520, 32.725], ["M9", 346.520, 35.375], ["M9", 346.520, 38.025], ["M9", 346.520, 40.675],
  ["M9", 386.520, 66.875], ["M9", 386.520, 68.625], ["M9", 386.520, 70.375], ["M9", 386.520, 72.125],
]
