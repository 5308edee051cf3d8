Run 22: the weight floor and the reset of gated registers (release 1.7)
=======================================================================

Release 1.7 gives a ring whose snapshot variance lies above 2^20 the least
weight, 1, where the divider's quotient is 0, as the locked model and bench
now ask (the specification's metric lane multiplies each squared distance
by the ring's weight, and a weight of 0 made every candidate of the ring cost
0). Getting there also showed that registers behind closed clock gates could
keep their power-up state through the core reset in simulation, and release
1.7 opens those gates while the reset holds. All three configurations are
laid out anew and signed off from one commit. Every build ran on 8 threads.
Figures are the sign-off command's unless a source is named.

The locked bench and model
--------------------------

The lock's model refreshes a weight as ``255`` for ``v <= 4096``, ``1`` for
``v > 2^20`` and ``floor(2^20 / v)`` otherwise, and the bench's
``test=refresh`` ends with an 8PSK ring at radius 95, ``ring_step`` 0 and a
snapshot symbol at the origin (variance 128 x 8,978), then reads
``RING_WEIGHT(0)``. Commit d439054 copies the lock in, with the lock's
three pending rows for that run, its netlist runs and the mutants. On the
RTL of release 1.6, ``signoff run signoff/sdm.toml --only bench`` ended
``OPEN`` with 15 of 16 runs passing: ``test=refresh,seed=6`` failed on LLR
word 7825, where the model, with weight 1, gave ``-6 -31 5`` and the RTL,
with weight 0, did not.

The weight floor
----------------

Commit add5751 adds the floor to the divider's result in
``rtl/sdm_ring_stats.sv`` (``divisor > 24'd1048576`` gives ``8'd1``) and
states the rule in the interface's Weight refresh; a weight of 0 written by
software stays as written. All 16 bench runs then passed, the refresh run
among them, and its bench and netlist rows left ``tb/pending``.

A metal-only change was not taken: the reset change below touches 428 clock
gates, far beyond the 58 to 63 spare groups, and the databases of release
1.6 were not kept, so either way each configuration began with a full
layout run from committed files.

Registers that kept their power-up state
----------------------------------------

With the floor in place, the mutant check's run with no mutant on failed:
``test=both_resets,seed=10,verilator+rand+reset+2,verilator+seed+10`` on the
RTL as Yosys reads it read ``RING_VAR(6)`` as 0x00bbc85a after the reset,
where the model gives 0. That run starts every flop from a random value and
asserts both resets before the first clock edge. A simulator applies an
asynchronous reset at its falling edge or at a clock edge. Where the core
reset synchronizer's flops power up low, the synchronized reset has no
falling edge, and a register behind a clock gate that the reset keeps
closed sees no clock edge either, so it keeps its power-up value. Ring 6's
variance register is one of them; an unused ring never gets a hit to
overwrite it. Silicon applies the reset by level, and the four-state reset
check (``make xcheck``) starts from unknown values, whose fall to 0 counts
as an edge, so neither showed it.

The fault came and went with the random draw, which follows the names in
the netlist that Yosys writes. From 60 random starts of the same entry
(``+verilator+seed+1`` to ``60``):

=========================================== ================
Build                                       Starts failed
=========================================== ================
release 1.6, RTL as Yosys reads it          16 of 60
weight floor, RTL                           9 of 60
weight floor, RTL as Yosys reads it         16 of 60
reset-open gates, RTL                       0 of 60
reset-open gates, RTL as Yosys reads it     0 of 60
=========================================== ================

Every failure was one of two: ``RING_VAR(6)`` read nonzero after the
reset (9, 6 and 9 of the failing starts in the three failing rows), or an
LLR word came before ``CTRL.run`` was set, since ``CTRL`` had kept a
``run`` of 1 (7, 3 and 7). The release 1.6 sign-off passed because its draw
happened to start those registers at their reset values.

Commit 47c51ff gives the registers that have a reset and sit behind a gate
(``PLACE``, ``CTRL``, ``MODE``, ``RING_GEOM``, ``RING_RADIUS``, the read data
register, the register file's I, Q and label of each point, and each ring's
variance, hit count and weight: 428 of the 516 gates) the gate
``sdm_clock_gate_rst``, which also opens while ``rst_n`` is low. The other
gates load registers without a reset and stay as they were. Two wider
forms were tried and dropped, since each left three more mutants
surviving (24 of 30 against the bar of 26): every gate opened through its
test pin (``scan_en | ~rst_n``), and every gate opened through its enable.
With the test pin no longer held at 0 by the ``[[inserted]]`` table, and
with gates open in the reset whose registers have no reset, the command's
set-aside proofs for a lost reset of ``u_hits_sram.b_read_q``, a lost
reset of ``u_update.u2_match_a`` and ``u_update.u_u2_gate``'s enable stuck
at 1 found a difference or did not finish. With the narrow form the mutant
check gives release 1.6's result: 27 of 30 caught, the same three
survivors, the same three set aside.

``make reset-starts`` now runs the entry from 100 random starts in the test
command; all 100 pass, and its fault (``tests/faults/reset_gate_closed.patch``,
the reset-open gates kept closed) fails from 9 of them.

The locked bench's expectation of the reset and the gates' behaviour in it
are recorded in the review (``doc/design_review.rst``, Release 1.7).

Layouts
-------

The first layouts of all three configurations at commit 81a28ee gave
SIGNOFF PASS for the 150 MHz grade and failed the clock skew goal of 0.19
ns in the other two: 0.202 ns (133 MHz) and 0.205 ns (derivative). The
skew report of the 133 MHz layout (``make skew-report SKEW_STAGE=final``)
put the earliest flops on ``u_regfile.g_word[14].u_i_gate`` (0.108 ns before
the mean of 2.495 ns) and the latest on ``u_regfile.g_word[27].u_label_gate``
(0.097 ns after it). The timing ECO's first round had found a leaf for the
early gate, but that leaf's edge would have passed the clock slew aim, and
the sink was left where it was; the late gate had been inside the 0.07 ns
band in the first round and drifted in the last round's resizing and
routing. Trials from the same routed databases, each measured with the
skew report on the final extraction:

============================================== ========= =========== =========
Timing ECO                                     133 MHz   Derivative  150 MHz
============================================== ========= =========== =========
release 1.6's                                  0.205     0.222       -
three rounds                                   0.201     0.152       -
early sinks refused by the slew aim take a     0.187     0.131       0.138
delay buffer
the same, band 0.05 ns                         0.170     0.149       -
the same, band 0.05 ns, three rounds           0.206     0.164       -
============================================== ========= =========== =========

Commit cbd347f takes the delay fallback for every grade and the 0.05 ns
band for the 133 MHz grade alone (``flow/grade_133.mk``). The 150 MHz
grade's ECO never met the case, and its layout is byte for byte the first
one's.

``make signoff`` at commit 6aa175e then passed the sign-off command in all
three configurations, and every own check passed in the grades. The
derivative's goals check failed on its own overflow goal::

    overflow: 1 tracks on 1 gcell edges after the route stage's repair
    goals: FAIL global-route overflow 1 tracks, at most 0 (build/sdm_compact/goals_overflow.log)

The route stage's first global route and its repair each left one edge one
track over the adjusted capacity, with free tracks, at the south-west corner
of the LLR FIFO's lower SRAM (``make maps``), where run 21's first trial
had its edge over too; detailed routing ended clean. The first layouts at
81a28ee had the same global route, since the ECO change comes after it.
Three placements were judged at global routing from the same floorplan:

=========================== ============== ============ ======================
Derivative placement        Edges over     Tightest     Setup at global route
=========================== ============== ============ ======================
release 1.6's (aim 0.90)    1 (1 track)    94%          -
target density 0.66         2 (2 tracks)   90%          -
four sites of padding       1 (2 tracks)   100%         -
routability aim 0.85        0              92%          +0.673 ns
=========================== ============== ============ ======================

Commit f7216ff takes the routability aim of 0.85. Its finished layout had
+0.607 ns of setup in the flow and 0.169 ns of skew in the skew report.

``make signoff GRADE=compact`` at 59de136, with that placement, passed the
sign-off command (31 passed) and every own check but the clock-path slew::

    clock-slew: slot_valid[7]$_DFF_PP0_/CLK (flop) at 0.2028 ns is over the core_clk limit by 0.0028 ns
    clock-slew: FAIL at the slow corner in the func mode, 5 pins over the limit, 0 sinks not reached, 0 pins without a slew

The five pins hang on ``clkbuf_leaf_43_cts_tap_south_west_clk``. The ECO
strengthens a clock buffer over its slew aim of 0.18 ns in every round but
the last, so a leaf that the last round's resizing and routing pushed over
stays there; this is why the 150 MHz grade runs three rounds (run 19).
Commit 5faa795 gives the derivative three rounds too. A trial from the same
placement passed the clock-path slew check at 0.1909 ns, with 0.117 ns of
skew in the skew report and +0.612 ns of setup in the flow.

Record
------

``signoff run signoff/NAME.toml --record``, each with its own ``--out``, on
builds of the grades' layout inputs (at cbd347f and 81a28ee, whose layouts
equal 6aa175e's) wrote the grades' figures that moved (commit 6aa175e). The
derivative's rows were written twice more as its layout changed: by the
same command on a build of f7216ff (commit 59de136), and by ``make signoff
GRADE=compact RECORD=--record`` at 5faa795 (commit 6c33355), which is the
record that stands.

============= ==================== ========== ========== ========
Configuration Figure               Release    Release    Change
                                   1.6        1.7
============= ==================== ========== ========== ========
sdm           setup_slack_ns       0.4819     0.3843     -20.2%
sdm           hold_slack_ns        0.0579     0.0842     +45.5%
sdm           power_mw             36.380     36.279     -0.3%
sdm           cell_area_um2        870,923    873,635    +0.3%
sdm           synth_cells          33,812     33,996     +0.5%
sdm           wire_length_um       2.832e6    2.880e6    +1.7%
sdm_150       setup_slack_ns       0.2541     0.2433     -4.3%
sdm_150       hold_slack_ns        0.0927     0.0963     +3.9%
sdm_150       power_mw             38.839     39.838     +2.6%
sdm_150       cell_area_um2        871,210    874,425    +0.4%
sdm_150       synth_cells          34,381     34,449     +0.2%
sdm_150       wire_length_um       2.906e6    2.930e6    +0.8%
all three     excepted_endpoints   8,560      9,416      +10.0%
============= ==================== ========== ========== ========

============= ==================== ========== ========== ========
Configuration Figure               Release    Release    Change
                                   1.6        1.7
============= ==================== ========== ========== ========
sdm_compact   setup_slack_ns       0.8085     0.6799     -15.9%
sdm_compact   hold_slack_ns        0.0546     0.0557     +2.1%
sdm_compact   power_mw             36.584     35.931     -1.8%
sdm_compact   cell_area_um2        857,937    859,169    +0.1%
sdm_compact   synth_cells          33,812     33,996     +0.5%
sdm_compact   wire_length_um       2.922e6    2.929e6    +0.2%
============= ==================== ========== ========== ========


With the weight floor and the reset term of the 428 reset-open gates'
enables, the synthesized netlist has 184 more cells at 133 MHz. The
excepted endpoints rise by 856, two for each of the 428 reset-open gates:
in the ``shift`` mode ``core_rst_n`` reaches their enables (944 gate
enables timed there against 516 in ``func``), under both of the reset
ports' exceptions, the ``set_max_delay`` bound and the hold false path.

Sign-off
--------

``make signoff`` and ``make signoff GRADE=150`` at commit 59de136, each from
an empty build folder, took 50 minutes side by side with the derivative's
run, and ended ``SIGNOFF PASS sdm: 31 passed`` and ``SIGNOFF PASS sdm_150:
31 passed`` (lock, goals 7 of 7, faults 3 of 3, record 16 of 16), with
"full-rate goals: PASS" and "own-checks: every check passed". Their
``synth.v``, ``final.def`` and ``final.v`` equal those of the builds on which
their records were written (133 MHz 8103bdd7, 1b77526b, 52577700; 150 MHz
4ad04781, 3c343387, eab0cb29). ``make signoff GRADE=compact RECORD=--record``
at 5faa795, from an empty build folder, ended ``SIGNOFF PASS sdm_compact:
30 passed`` with the record written, "full-rate goals: PASS" and
"own-checks: every check passed" (8103bdd7, 8767d7f0, b1084f5a, as in the
trial).

============================== ========= ========= ==========
Figure                         133 MHz   150 MHz   Derivative
============================== ========= ========= ==========
setup, ``func``, slow (ns)     +0.384    +0.243    +0.680
setup, ``shift``, slow (ns)    +1.950    +2.428    +2.046
hold, worst (ns)               +0.084    +0.096    +0.056
clock skew, sign-off (ns)      0.171     0.142     0.122
clock skew, goals check (ns)   0.170     0.138     0.117
port register skew (ns)        0.049     0.071     0.058
power, workload (mW)           36.28     39.84     35.93
power, full rate (mW)          61.92     66.92     61.78
full rate, SRAM accesses (mW)  61.92     68.18     61.78
IR drop, workload (mV)         0.73      1.01      1.16
IR drop, full rate (mV)        1.22      1.45      1.89
cell area (um2)                873,635   874,425   859,169
hold buffers                   2,101     1,227     709
mutants caught of 30           27        26        27
============================== ========= ========= ==========

The 150 MHz grade's fourth survivor is ``CTRL.freeze`` without its reset
(``doc/design_review.rst``, Mutants that no port can see); ``make
reset-starts-fault`` catches it. The derivative's hold trim removed 634 of
1,343 hold buffers (4,828 um2).

``make release`` passed the release bars in all three: the grades at
59de136, side by side (``rtl`` with 162 and 160 of 23,892 compare points on
random cycles, ``lvs`` and ``drc`` clean, the deck's extra rules left out at
a release of over 10,000 cells, ``faults`` 3 of 3, ``record`` 16 of 16), and
the derivative at 6c33355, alone (70 points, the rest the same). The later
commits change none of the grades' inputs. ``make handoff`` for each found
its views up to date, and ``make handoff-abstract`` found no difference from
the pin tables (267 pins, 312 shapes in the grades and 308 in the
derivative).

The test command, ``.ci/run``, passed on a fresh clone of commit 1a80b66
(the release's documents) with an empty home folder in 489 s on an idle
machine, on commit 59de136 in 966 s beside the three sign-off runs, and on
commit
328587c, before the second fault of ``make reset-starts-fault``, it passed in
844 s beside two record runs.

Not run: the grades' ``make signoff`` and ``make release`` at 6c33355,
whose extra commits over 59de136 touch only the derivative's settings and
record rows and the test command's faults.
