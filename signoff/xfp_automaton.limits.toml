# xfp_automaton: VDD_PF partition of dhulikhel-xfp, from the specification

kind = "block"
kit  = "asap7"

# Size setting of the partition; synthesis may reach 1.5 times it
cells = 40000

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[limits]
# This level's share of the 2.4% that VDD_PF may drop at the workload's power
ir_drop_pct = 0.3

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 1.2 }

[routing]
top_layer = "M7"

# Outline at RTL freeze: 102.6 x 100.44 um, the east region of the top level
[[goal]]
figure = "die_area_um2"
max    = 10306
