# APSK soft demapper, compact derivative: limits of the specification
# Function, memories, modes, clocks and interfaces are those of the 133 MHz block. Only the
# outline is smaller: 1.4:1, wide from west to east, at most 1,660 x 1,190 um.
kind = "block"
kit = "ihp-sg13g2"
cells = 65000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core_clk and cfg_clk in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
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

# outline of the derivative: at most 1,660 x 1,190 um (1,975,400 um2)
[[goal]]
figure = "die_area_um2"
max = 1975400
