# Settings of the 150 MHz grade
# The grade runs release 1.3's flow with core_clk at 6.666 ns (SDM_GRADE in the
# constraints). Hold is repaired once, in the last ECO round on that round's extraction,
# and not after the tree, on the global routes or in the first round: the control of the
# grade placed 1,494 hold cells over five repairs, this 1,284 in one, for 3,070 um2 less
# area and the same setup (runs/r16_speed_grade.rst). The 133 MHz grade keeps its repairs,
# since the same change gave it no gain there.
HOLD_REPAIR_CTS := 0
HOLD_REPAIR_ROUTE := 0
ECO_HOLD_ROUNDS := last
