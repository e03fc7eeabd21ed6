kind = "block"
kit = "asap7"
cells = 96000                     # twice the planned 48,000 instances

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"                  # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x128 = 5.0

# CLOCKS

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_mesh"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = ["clk_link", "clk_mesh", "clk_ring"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]

# PORTS

[[timing.port]]
name = ["host_*", "walk_*"]       # west edge
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "link_*"                   # east edge
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "mesh_*"                   # pass-through bus
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "ring_*"                   # north corner
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT AND LATENCY

[[goal]]
figure = "bench_min_req_per_kcycle"
min = 1000

[[goal]]
figure = "bench_max_req_latency_cycles"
max = 7

# OUTLINE (fixed at RTL freeze: die 249.48 x 166.32 um, 3:2)

[[goal]]
figure = "die_area_um2"
min = 41493
max = 41494
