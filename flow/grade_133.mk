# Settings of the 133 MHz grade
# The grade takes the defaults of the Makefile and flow/backend.mk (release 1.3's settings),
# with one of its own (runs/r22_release.rst):
# - The timing ECO re-hangs every flop more than 0.05 ns from the target in its first round,
#   not 0.07 ns. With 0.07 ns, sinks inside the band drifted in the last round's resizing
#   and routing, and the layout of release 1.7 ended at 0.187 ns of skew against the goal of
#   0.19 ns; with 0.05 ns it ended at 0.170 ns.
ECO_SKEW_BAND := 0.05
