# xfp: top level of dhulikhel-xfp, from the specification

kind = "block"
kit  = "asap7"

# Size setting of the top level; synthesis may reach 1.5 times it
cells = 70000

[timing]
# Every clock-domain crossing and asynchronous input: one core period
max_delay_ns = 1.25

# Clocks
[[timing.clock]]
name           = "clk"
modes          = ["func", "pf_off"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "pf_off"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Ingress stream
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func", "pf_off"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Verdict stream
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func", "pf_off"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Register port, against reg_clk
[[timing.port]]
name      = ["reg_*"]
modes     = ["func", "pf_off"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Test ports in the functional modes
[[timing.port]]
name       = ["scan_*", "test_mode"]
modes      = ["func", "pf_off"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Scan shift: a quarter of the shift period on every port
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads of the neighbouring blocks
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
# 3% per rail at 1.25 times peak power is 2.4% at the workload's power;
# 2.1% of it is this level's grid, 0.3% the partition's
ir_drop_pct = 2.1

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_64x256 = 3.0 }

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Throughput at one tag event per beat, and verdict latency, from the workload run
[[goal]]
figure = "bench_bytes_per_cycle"
min    = 16.0

[[goal]]
figure = "bench_events_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_verdict_latency_cycles"
max    = 19

# Outline at RTL freeze: 432.0 x 108.0 um at 52% flat starting utilization
[[goal]]
figure = "die_area_um2"
max    = 46656
