# Settings of the 150 MHz grade
# The grade runs release 1.3's flow with core_clk at 6.666 ns (SDM_GRADE in the
# constraints), with two settings of its own (runs/r16_speed_grade.rst):
# - Hold is repaired once, in the last ECO round on that round's extraction, and not
#   after the tree, on the global routes or in the first round. The grade's control placed
#   1,494 hold cells over five repairs; one repair placed 1,284 (trial T4), for 3,070 um2
#   less area and the same setup, and the candidate build 1,326. The 133 MHz grade keeps
#   its repairs: there the same change saved 48 cells but took 822 um2 more and 12 ps more
#   skew.
# - The timing ECO runs three rounds, not two: its first round strengthens the split
#   buffer of the south-east tap, whose five branch buffers up to 480 um away had edges
#   of 0.2025 ns at the slow corner against the clock path limit of 0.2 ns (run 19), and
#   that moves the branches below it. With two rounds, the sinks that the first round
#   re-hung on estimated wires got no second look before the last balancing, and
#   u_bist.test_mode was left 0.084 ns early, over the port skew goal of 0.08 ns.
# - The cfg_clk port registers are brought to their clock's mean too. In the control the
#   tree left u_cfg_port.reg_ack 0.081 ns early, over the port skew goal of 0.08 ns.
HOLD_REPAIR_CTS := 0
HOLD_REPAIR_ROUTE := 0
ECO_HOLD_ROUNDS := last
ECO_ROUNDS := 3
CTS_PORT_CLOCKS := cfg_clk
