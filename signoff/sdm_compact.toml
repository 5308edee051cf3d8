# Compact derivative: the 133 MHz grade's block in an outline of at most 1,660 x 1,190 um
include = "signoff/sdm_compact.limits.toml"
design = "design.json"

# The RTL check's second proof round needs about 2.5 minutes on the lane products, over
# its default limit of 2.
patience = 2

# A trial layout built elsewhere is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/sdm_compact/synth.v"
def = "$build/sdm_compact/final.def"
gds = "$build/sdm_compact/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SDM_GRADE = "133" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after the first global placement"

# Port budgets beyond the specification's
# The specification budgets the two streams and the register port in function. These
# entries give sym_ready, llr_ready, the test ports and the shift mode the figures that
# constraints/func.sdc and constraints/shift.sdc use, and every port its driver and load.
# Transition limit of the data paths, as constraints/func.sdc and shift.sdc set it
[timing]
max_slew_ns = 0.64

[[timing.port]]
name = "sym_ready"
output_ns = [0.0, 3.4]

[[timing.port]]
name = "llr_ready"
input_ns = [0.0, 3.75]

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.75]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.req", "u_regs.ack", "u_regs.busy"]
reason = "four-phase handshake flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage", "u_core_reset_cfg.stage"]
reason = "asynchronous core reset, released through a synchronizer in each clock"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.stage"]
reason = "asynchronous register port reset, released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_we", "u_cfg_port.hold_addr", "u_cfg_port.hold_wdata"]
to = ["u_regs.access_we", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "held stable while the request is up; captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata"]
to = ["u_cfg_port.reg_rdata"]
reason = "held stable while the acknowledge is up; captured on the synchronized acknowledge"

# Scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the cfg_clk segment and the core_clk flops of scan chain 0"

# Faults of the bench
# The bench with cfg_clk held at one phase against core_clk must fail. The cfg_reset run
# fails on the section check of a reset loop; the backpressure run would fail on its stall
# sweep whatever the section check did, so it does not show this check.
[[fault]]
patch = "tests/faults/bench_fixed_phase.patch"
fails = "bench:run/test=cfg_reset,seed=8"

# Without either stream FIFO's bypass every word passes through its SRAM and reaches the
# output three cycles late, and the workload run's latency check must fail.
[[fault]]
patch = "tests/faults/no_sym_bypass.patch"
fails = "bench:run/test=workload,seed=1"

[[fault]]
patch = "tests/faults/no_llr_bypass.patch"
fails = "bench:run/test=workload,seed=1"

# Rule decks
# The block has over 10,000 cells, so the deck's extra rules are left out as at a release;
# they run on one core and take over half an hour on this die.
[decks]
extra_rules = false

# Goals of the compact derivative
# The 133 MHz grade's goals as they stand (release 1.3's: power and area recovery against
# release 1.2, with setup margin kept for later metal-only changes).
[[goal]]
figure = "power_mw"
max = 46.0

[[goal]]
figure = "cell_area_um2"
max = 900000

[[goal]]
figure = "setup_slack_ns"
min = 0.30

[[goal]]
figure = "clock_skew_ns"
max = 0.19

[[goal]]
figure = "port_skew_ns"
max = 0.08
