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
# Structure
# ----------------------------------------------------------------------------
# The match field has the width of the verdict word's match vector, 96 bits,
# and the bits from FILTER_COUNT (32) up are always zero
[[allow]]
what   = "constant_output"
names  = [
  "match_vector[32]", "match_vector[33]", "match_vector[34]", "match_vector[35]", "match_vector[36]", "match_vector[37]", "match_vector[38]", "match_vector[39]",
  "match_vector[40]", "match_vector[41]", "match_vector[42]", "match_vector[43]", "match_vector[44]", "match_vector[45]", "match_vector[46]", "match_vector[47]",
  "match_vector[48]", "match_vector[49]", "match_vector[50]", "match_vector[51]", "match_vector[52]", "match_vector[53]", "match_vector[54]", "match_vector[55]",
  "match_vector[56]", "match_vector[57]", "match_vector[58]", "match_vector[59]", "match_vector[60]", "match_vector[61]", "match_vector[62]", "match_vector[63]",
  "match_vector[64]", "match_vector[65]", "match_vector[66]", "match_vector[67]", "match_vector[68]", "match_vector[69]", "match_vector[70]", "match_vector[71]",
  "match_vector[72]", "match_vector[73]", "match_vector[74]", "match_vector[75]", "match_vector[76]", "match_vector[77]", "match_vector[78]", "match_vector[79]",
  "match_vector[80]", "match_vector[81]", "match_vector[82]", "match_vector[83]", "match_vector[84]", "match_vector[85]", "match_vector[86]", "match_vector[87]",
  "match_vector[88]", "match_vector[89]", "match_vector[90]", "match_vector[91]", "match_vector[92]", "match_vector[93]", "match_vector[94]", "match_vector[95]",
]
reason = "match bits above FILTER_COUNT = 32 in the 96-bit match field, zero by design"

[[allow]]
what   = "unread_input"
names  = ["table_address[0]", "table_address[1]"]
reason = "table accesses are whole 32-bit words, so the byte address bits are not decoded"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the five chains are stitched to the scan ports after synthesis"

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
