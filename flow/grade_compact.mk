# Settings of the compact derivative
# The 133 MHz block (SDM_GRADE 133, release 1.5's flow) in an outline of at most 1,660 x
# 1,190 um, 1.4:1 (doc/plan.rst, Compact derivative). Only the outline, the pins that it
# moves, the placement and the checks' view of that outline are its own.

# Outline: the largest core whose die keeps within 1,660 x 1,190 um
CORE_SITES := 3410
CORE_ROWS := 308
CORE_UTILIZATION := 62

# Pins: the block's, each on its own edge and in its order, with the west and east pins kept
# at their distance from the north edge and the east pins on the new east edge
PIN_TABLE := flow/pin_table_compact.txt
ABSTRACT_REFERENCE := flow/pin_table_compact.txt

# Floorplan check: the outline's own utilization, and the die within 1,660 x 1,190 um
CHECK_UTILIZATION := 62
CHECK_DIE_MAX := 1660 1190

# Placement: three sites of padding on either side of the register file's cells, a target
# density of 0.68, and the second placement driven by timing and by routability, aiming at
# 85% of the routing capacity (doc/plan.rst, Compact derivative; runs/r21_compact.rst). At 90%
# release 1.7's netlist left one gcell edge one track over at the LLR FIFO's south-west corner
# after the route stage's repair; at 85% none is over and the tightest area falls from 94% to
# 92% (runs/r22_release.rst).
PLACE_DENSITY := 0.68
PLACE_PADDING_SITES := 3
PLACE_SKIP_IO := 0
PLACE_ROUTABILITY_DRIVEN := 1
PLACE_ROUTABILITY_TARGET := 0.85

# Timing ECO: three rounds, as in the 150 MHz grade. With two, a clock leaf that the last
# round left alone reached 0.2028 ns at the slow corner against the clock-path limit of
# 0.2 ns; the second of three rounds strengthens it (runs/r22_release.rst).
ECO_ROUNDS := 3

# Hold buffers: the routed database's hold buffers are taken out where the extracted timing
# keeps each endpoint within the hold margins (flow/hold_trim.mk), and the finish stage
# reads the trimmed database
FINISH_FROM := hold_trim
GRADE_OWN_CHECKS := hold-trim-fault
