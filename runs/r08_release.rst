Run 08: release 1.0
===================

``make signoff RECORD=--record`` ran at commit a6e741f from an empty build
folder: every stage from synthesis to the GDS and the hand-off views, the
sign-off command in full, and then the project's own checks. ``make
release`` then ran the sign-off command's release bars on the same build.
The layout equals run 07's up to the routed database, and the ECO stage of
commit 0c2864d then resized or added 383 cells, most of them hold buffers,
and routed 733 nets again with the router clean. ``make signoff`` took about
40 minutes on 8 threads.

::

    PASS  slack        39 of 39 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 71 of 23889 compare points rest on 20000 random cycles
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    insertion-delay: PASS, every flop and SRAM clock pin within 2.7 ns at the slow corner
    scan_shift: PASS, every chain gives its pattern back after exactly its length
    scan-enable: PASS, 7969 pins reached, worst slack 25.667 ns, depth 5, worst fanout 8
    clock-gates: PASS, 516 gates with 7139 of 7453 flops behind them (95.8%)
    lef: PASS, antenna figures on every signal pin, Metal1 to Metal5 closed apart from the pins, supplies on TopMetal1, nothing above it
    boundary: PASS, every figure of the slow model within 10.0 ps of the block
    boundary: PASS, every figure of the fast model within 10.0 ps of the block
    own-checks: every check passed

The release run's lines are at the end of this record. Every fault target of
the own checks failed as it must.

================================= ========== ========== ==========
Figure                            Run 05     Run 07     Run 08
================================= ========== ========== ==========
setup slack, func, slow           +0.383 ns  +0.241 ns  +0.346 ns
setup slack, shift, slow          +1.224 ns  +1.388 ns  +1.318 ns
hold slack, fast                  +0.050 ns  +0.044 ns  +0.086 ns
hold slack, slow                  +0.218 ns  +0.212 ns  +0.304 ns
clock latency (sign-off mean)     2.104 ns   1.936 ns   1.936 ns
clock skew                        0.307 ns   0.190 ns   0.190 ns
port register skew                0.158 ns   0.075 ns   0.075 ns
global-route overflow             81 tracks  0          0
router violations, DRC markers    0, 0       0, 0       0, 0
synthesized cells                 33,569     33,671     33,671
cell area                         883,898    874,813    877,371
                                  um2        um2        um2
unproved compare points           160        71         71
power at the workload             51.6 mW    48.7 mW    48.8 mW
IR drop                           0.09%      0.09%      0.09%
================================= ========== ========== ==========

Global routing
--------------

Both global routes of the route stage, before and after timing repair, end
with no gcell edge over capacity (run 06 gives the causes and the trials).
The map below is drawn like run 05's in ``r06_congestion_before.png``. No
edge is marked, and the LLR FIFO's channel and its corridor at the east edge
carry the output logic's nets without a hot spot.

.. image:: r08_congestion_after.png
   :width: 600
   :alt: congestion map of run 08

Worst paths
-----------

**Setup, func, slow corner: +0.346 ns.** From ``u_select.cand_index[7]`` to
``lane_cent_i[13]``, the read of lane 0's centroid from the register file.
The index register's output is decoded (``nor2b``, ``nand2_2`` into 170 fF),
fanned out through five buffers, and then selects one of 128 words through
an ``a22oi``, ``nand4``, ``or4`` and two ``o21ai`` levels. The
``sg13g2_nand4_1`` there drives 94 fF of wire across the padded register
file with a 1.69 ns slew, which costs 1.44 ns in itself and, further on, a
0.64 ns slew and 0.52 ns of setup time at the endpoint. The read of
``lane_cent_q[13]`` follows at +0.390 ns. An upsized or buffered gate at
that point of the selection tree would buy about 1 ns, and so would a read
mux placed inside the register file's region.

**Setup, shift, slow corner: +1.318 ns.** The reset bypass from
``core_rst_n`` to the register file's reset pins, under the 7.5 ns bound
that the crossing table sets, arrives at 5.89 ns against 7.21 ns. The shift
paths themselves (the chains and the lockup latch) have over 18 ns, since
shift runs at 40 ns. Margin here is bought by a shorter reset tree, which
nothing needs.

**Hold, fast corner: +0.086 ns.** A scan stitch from ``u_llr.llr_word[18]``
to the scan input of ``u_llr.any_clear_q[3]``, a direct connection behind
one hold buffer, which the repair brought to its margin. The ports ``bist_din``
and ``bist_addr`` into the BIST pin registers follow within 1 ps. The flow
repairs hold to 0.05 ns, and to 0.10 ns at the SRAM pins, in its own timing
at global route and again on the extracted wires in the ECO stage. The
ECO's own timing read +0.094 ns after repair, and sign-off reads +0.086 ns,
8 ps less, which the flow's margin covers. Hold at the slow corner is +0.304
ns.

Clock skew by group
-------------------

``make insertion-delay`` gives each group's clock arrival (ns) on the routed
layout.

========== ================== ===== ====== ====== ====== ======
Corner     Group              Count Min    Mean   Max    Skew
========== ================== ===== ====== ====== ====== ======
slow       all flops          7,309 1.773  1.880  1.962  0.189
slow       SRAM write ports   10    1.712  1.754  1.815  0.103
slow       SRAM read ports    10    1.400  1.464  1.546  0.145
slow       symbol input flops 27    1.911  1.921  1.923  0.012
slow       LLR output flops   63    1.822  1.844  1.915  0.093
slow       register port      83    0.669  0.683  0.705  0.036
fast       all flops          7,309 0.752  0.800  0.830  0.078
fast       SRAM write ports   10    0.714  0.737  0.755  0.041
fast       SRAM read ports    10    0.602  0.620  0.648  0.046
fast       symbol input flops 27    0.794  0.814  0.816  0.022
fast       LLR output flops   63    0.777  0.795  0.800  0.024
fast       register port      83    0.292  0.296  0.303  0.011
========== ================== ===== ====== ====== ====== ======

The first five groups are ``core_clk``'s, the register port ``cfg_clk``'s.
The sign-off command's clock skew of 0.190 ns is the spread of the
``core_clk`` flops, 1.773 to 1.962 ns at the slow corner. The latest is a
register-file flop (``u_regfile.g_word[109].value_i[4]``), which, like all
2,944 of them, sits behind one of the register file's 384 clock gates and
the small tree below it. The SRAM read ports are early by design (the plan
taps them 0.4 ns early, and they arrive 0.33 to 0.48 ns before the flops'
mean), so they are not part of that figure. The port register skew of 0.075 ns covers the
registers at the symbol, LLR and register ports, each interface within
0.012 to 0.093 ns. In run 05 the script measured the flops at 1.902 to 2.225 ns
(0.323 ns), against the sign-off's 0.307 ns, before the channel and the taps
moved.

Compare points that are not proved
----------------------------------

The RTL check proves 23,818 of 23,889 compare points. The other 71 rest on
20,000 random cycles.

================================ ================== ====== ==========================
Unit                             Register           Points Logic
================================ ================== ====== ==========================
``g_lane[0].u_lane``             ``metric[23:7]``   17     17 x 8 product, distance
                                                           times ring weight
``g_lane[1].u_lane``             ``metric[23:6]``   18     the same
``g_lane[2].u_lane``             ``metric[23:6]``   18     the same
``u_select``                     ``amplitude2_q``   9      sum of the squares of the
                                 ``[15:7]``                symbol's I and Q
``u_select``                     ``point_q``        8      upper bits of the angle
                                 ``[9:6], [3:0]``          offset times the ring's
                                                           point count
``u_select``                     ``upper_q[1]``     1      one bit of the same
                                                           product
================================ ================== ====== ==========================

Synthesis kept every one of the 7,453 registers under its RTL name and
polarity, so each point pairs by name and compares two next-state
functions. The RTL side builds each product or sum of squares as its own
adder tree, while synthesis builds its own full-adder trees in another
shape, so the solver finds few equal internal signals and has to reason over
whole column sums. The low bits of each product are proved, and its middle
columns run out of effort. Run 07 doubled the sign-off time-outs
(``patience = 2``), which let the second proof round finish and took the
count from 160 to 71. The equivalence step of the flow (``make
equivalence``) proves the synthesized netlist equal to the RTL as a whole,
and the sign-off's ``equiv`` check proves the final netlist equal to the
synthesized one, register for register.

Liberty models
--------------

``make handoff`` times the block's boundary from each Liberty model and from
the routed block with its SPEF, under the same constraints, and fails on a
difference over 10 ps. The largest difference is +2.8 ps at the slow corner
(``reg_ack`` clock to output) and +1.2 ps at the fast corner. The summary
tables are in ``r08_boundary_timing.txt``. No model needed a fix.

Release bars
------------

``make release`` ran the sign-off command with ``--release`` on the same
build, with ``signoff/pending`` and ``tb/pending`` absent, in 16 minutes.

::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed
    SIGNOFF PASS sdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make ci`` in a fresh clone of commit 068652c, with an empty home folder,
passed every step in 5 minutes 9 seconds, the bench at ``LANES`` 4 and 5
among them (24 of 24 runs).

What was not run
----------------

The DRC deck's extra rules were left out, as the release of a block of over
10,000 cells leaves them out. Power and IR drop rest on the SRAMs'
typical-only models and are estimates. The worst setup path's nand4 was not
resized by hand, because the slack is positive and the ECO's margin of 0.3
ns was met in the flow's timing.
