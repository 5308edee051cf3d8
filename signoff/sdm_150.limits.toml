# APSK soft demapper, 150 MHz speed grade: limits of the specification
# The block, its outline, memories, modes and interfaces are those of the 133 MHz grade.
# core_clk runs at 150 MHz. The neighbours' budgets stay as the specification gives them
# in ns, because carrier recovery abuts and the decoder registers across a channel.
kind = "block"
kit = "ihp-sg13g2"
cells = 65000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core_clk at 150 MHz and cfg_clk in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# both clocks in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# symbol stream from carrier recovery
[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 3.4]

# LLR stream to the decoder
[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 3.75]

# register port on cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# sustained throughput of the workload run
[[goal]]
figure = "bench_llr_per_kcycle"
min = 1000

# outline of the 133 MHz grade, fixed at its RTL freeze: 1,795.20 x 1,281.42 um
[[goal]]
figure = "die_area_um2"
max = 2300410
