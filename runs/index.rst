Runs
====

Each row is one run of the flow or of the sign-off command. Slack is at the
slow corner on ``core_clk`` unless the row says otherwise, hold is the worst
over both corners, and area is the placed or routed area of cells and macros.
A dash marks a figure that the run did not produce. The record of each run
that decided something is linked in the last column.

=== ======= ============== ======== ======== ========= ======== ===== ========== ======================
Run Commit  Stage reached  WNS (ns) TNS (ns) Hold (ns) Overflow DRC   Area (um2) Record
=== ======= ============== ======== ======== ========= ======== ===== ========== ======================
01  85116d6 synthesis      +0.02 *  -        -         -        -     1,073,471  r01_trial_synthesis
02  (tree)  placement      +0.553   0        -0.624 ** -        -     1,278,944  r02_first_placement
=== ======= ============== ======== ======== ========= ======== ===== ========== ======================

\* the synthesis tool's layout estimate. \*\* ideal clocks, before the tree.
