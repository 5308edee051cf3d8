# Settings of the 150 MHz grade
# Only the constraints differ so far: core_clk at 6.666 ns through SDM_GRADE.
