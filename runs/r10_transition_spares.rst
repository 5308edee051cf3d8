Run 10: transition limits and spare cells
=========================================

Release 1.0 set no transition limit in either mode, so the flow repaired only
to the library's 2.5 ns table edge. Its worst ``core_clk`` path ran through
an ``sg13g2_nand4_1`` that drove 94 fF at a 1.69 ns slew. The constraints
now set 0.64 ns on every data net and 0.2 ns on every clock path in both
modes (doc/plan.rst, Budgets), and placement adds 63 spare-cell groups
(doc/plan.rst, Spare cells). Each trial below ran the whole layout on
8 threads from its own build folder, and the clock-path figures are from
``make clock-slew`` on the trial's final database. The data-path figures
were read with a short timer session on the final database and its
slow-corner SPEF (worst slew of any pin that is not a clock pin).

Trials
------

T1, commit e17dc15 without the gate roots
    The limits, the repair at every stage and the spare cells. Routing and
    the ECO stage were clean, and the sign-off command passed every check
    but ``record``, whose setup slack, cell area and power moved more than
    2% from release 1.0's (0.778 ns, 910,650 um2 and 50.6 mW). The tree
    stage's own report listed 1,022 clock pins over 0.2 ns: 511 clock gate
    outputs and the large inverters that they drive.

T2, commit e17dc15
    Each gated tree is started on ``sg13g2_buf_8`` (``-root_buf``). The
    builder still sized most of these roots up to ``sg13g2_buf_16`` and
    placed them among the sinks, up to 135 um from the gate, so the routed
    layout had 82 pins over the limit (worst 0.242 ns, gate outputs and the
    roots' inputs).

T3
    A buffer beside the gate only where the gate's estimated slew was over
    0.16 ns (27 gates), and a slew aim of 0.75 times the limit for the tree
    builder. The estimates ran about 15% under the extracted slews, and 52
    pins stayed over (worst 0.229 ns), all at gate outputs.

T4
    A limit of 160 um between tree cells. The stage was stopped at the tap
    balancing, because the tap means had risen to 3.3 ns, over the 2.7 ns
    insertion limit.

T5, commit 339fd2d
    An ``sg13g2_buf_8`` beside every one of the 516 gates, and no slew aim or
    distance limit. ``make clock-slew`` passes at both corners in both
    modes, with 14 ps to spare at the slow corner.

::

    slow   func  core_clk  1  3148  2324  1026  0  7372  0  20  0   0.1858  0.200  clkbuf_leaf_27_cts_tap_south_east_clk/A
    clock-slew: PASS at the slow corner in the func mode, 14123 pins within the limit
    fast   func  core_clk  1  3148  2324  1026  0  7372  0  20  0   0.1084  0.200  clkbuf_3_5__f__00619_/A
    clock-slew: PASS, every clock tree pin within its clock-path limit at both corners in both modes

Before and after
----------------

Release 1.0's figures are from run 08 (commit a6e741f), T5's from its
layout stages. Buffer and inverter counts are those of the final netlist,
clock tree included, spare cells excluded.

================================ ============== ===================
Figure                           Run 08         T5
================================ ============== ===================
worst data-path slew, slow       1.761 ns       0.469 ns
data pins over 0.64 ns, slow     2,389          0
worst clock-path slew, slow      0.363 ns       0.186 ns
clock pins over 0.2 ns, slow     1,024          0
setup slack, func, slow (flow)   +0.379 ns      +0.530 ns
hold slack, fast (flow)          +0.094 ns      +0.050 ns
cell and macro area              1,319,958 um2  1,367,401 um2
buffers, inverters               6,557, 5,823   8,526, 5,968
spare cells                      none           819 (10,288 um2)
================================ ============== ===================

Area grew by 47,443 um2 (3.6%): 10,288 um2 of spare cells, 516 buffers
beside the gates, and the buffers and larger drivers that repair added to
meet the data limit. The worst path of release 1.0 lost its slow gate, and
setup slack rose by 0.15 ns in the flow's own figure; T1's sign-off run
read 0.778 ns. Hold at the fast corner came out of the routed stage at the
repair margin, so the ECO stage had nothing to do.

Not checked in these trials: the sign-off command ran in full on T1 only,
and ``make clock-slew`` on T2, T3 and T5. The release run (run 11) repeats
every check on the committed flow.
