kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.9

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = "lk*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "mnt_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# TESTBENCH FIGURES
[[goal]]
figure = "bench_nested_hits_per_kcycle"
min = 4000

[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 15

[[goal]]
figure = "bench_hit_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_bank_pairs_measured"
min = 64

# OUTLINE
# 62% starting utilization of the area left free by macros and halos, at 1.4:1
[[goal]]
figure = "die_area_um2"
max = 84950

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.395
max = 1.405
