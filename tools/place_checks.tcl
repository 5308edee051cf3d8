# Placement run checks

# Name the end-of-run checks that decide the exit code
# Setup, hold and limits are left out, because the clocks are still ideal here.
check_run {placement power_grid clocked timed}
