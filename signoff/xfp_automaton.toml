# ----------------------------------------------------------------------------
# xfp_automaton.toml: sign-off of the VDD_PF partition
# ----------------------------------------------------------------------------
include = "signoff/xfp_automaton.limits.toml"
design  = "designs/xfp_automaton.json"

[files]
synth = "build/flow/xfp_automaton/results/asap7/xfp_automaton/base/1_2_yosys.v"
odb   = "build/flow/xfp_automaton/results/asap7/xfp_automaton/base/6_final.odb"
gds   = "build/flow/xfp_automaton/results/asap7/xfp_automaton/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xfp_automaton_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xfp_automaton_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# The flow context of the top level, for the bench that tests this block
# where it stands
[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the four chains are stitched to the scan ports after synthesis"

# ----------------------------------------------------------------------------
# Port budgets, the top level's share of each cycle
# ----------------------------------------------------------------------------
# Event record from the front end, and the reset from the power control
[[timing.port]]
name     = ["event_*", "rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.35]

# Stack exchange: the restore and sibling loops
[[timing.port]]
name     = ["stack_push", "stack_pop", "pop_state*"]
modes    = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = ["push_state*"]
modes     = ["func"]
output_ns = [0.0, 0.3]

# Match vector to the result record
[[timing.port]]
name      = ["match_*"]
modes     = ["func"]
output_ns = [0.0, 0.3]

# Table port and busy flag, to and from the register port and power control
[[timing.port]]
name      = ["table_*", "busy"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Test ports in the functional mode
[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Scan shift: a quarter of the shift period on every port
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads of the top level's cells
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
