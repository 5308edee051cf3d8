Run 16: the 150 MHz grade
=========================

Release 1.4 adds a grade that runs ``core_clk`` at 6.666 ns, built from the
same RTL, bench and flow as the 133 MHz grade, with the same outline, pins,
SRAM placement, TopMetal1 straps and spare groups. Every build here ran on 8
threads. The figures are the sign-off command's unless a source is named; the
project's own readings are ``make skew-report`` (clock arrivals and buffers
by use), ``make timing-profile`` (setup by stage) and ``make
insertion-delay``.

Control
-------

The control is release 1.3's RTL and flow with only the 150 MHz constraints:
``make layout GRADE=150`` on the files of commit 026b9ea, which changes the
constraints and the build variables and no flow script. It took 8 minutes
to the hand-off views, and the sign-off command ran on it in full.

Setup at each stage, ``make timing-profile`` (20,334 endpoints, one path
each, at the slow corner; placement with ideal clocks and estimated wires,
the clock tree stage with estimated wires, the global route afresh from the
clock tree stage's database, and the routed layout with the flow's
extraction):

================== ========= ========= ============ ======
Endpoints by slack Placement Tree      Global route Routed
================== ========= ========= ============ ======
WNS (ns)           +0.271    +0.202    +0.281       +0.245
TNS (ns)           0         0         0            0
failing endpoints  0         0         0            0
+0.1 to +0.2 ns    0         0         0            0
+0.2 to +0.3 ns    17        18        4            13
+0.3 to +0.5 ns    170       144       132          215
+0.5 to +1.0 ns    521       481       398          482
+1.0 ns and more   19,626    19,691    19,800       19,624
================== ========= ========= ============ ======

No endpoint failed at any stage, so there is no failing path to group by
unit. The routed WNS equals the sign-off command's (+0.245 ns). The reports
of each stage, with the 20 worst paths each split into clock, the derates'
share on the uncommon part, cells and wires, are in ``runs/r16_profiles/``
(``control_*.txt``, written by ``make timing-profile``), beside those of
both grades' release-candidate builds. ``llr_ready``, which had about
+0.06 ns on release 1.3's layout timed at 6.666 ns, met setup with +0.51 ns
on the control and +0.38 ns on the candidate, since the grade's own repair
sizes its path; it needed nothing more.

From the tree stage on, the worst paths are the reads of the point-state
SRAM's port B into ``u_point_sram.b_dout_q``; at placement the input FIFO's
port B read into ``u_sym_sram.b_dout_q`` leads. On the routed layout the
point-state macro's clock to output takes 5.61 ns with the late derate, the
capture flop's setup 0.30 ns and the wires 0.015 ns. Split as ``make timing-profile`` gives it
(ns, the worst path of each stage; the placement row is the input FIFO's):

============ ====== ===== ============== ====== ===== =====
Stage        Slack  Clock OCV, uncommon  Cells  Wires Setup
============ ====== ===== ============== ====== ===== =====
placement    +0.271 0     0              5.759  0.062 0.348
tree         +0.202 0.083 0.094          5.769  0.056 0.331
global route +0.281 0.088 0.093          5.738  0.018 0.317
routed       +0.245 0.120 0.094          5.757  0.015 0.304
============ ====== ===== ============== ====== ===== =====

The clock part is the launch latency less the capture latency less the
pessimism credit. On the routed layout the SRAM's port B clock pin arrives at
2.394 ns and the capture flop's at 2.141 ns; the derates' share on the two
trees' uncommon part is 0.094 ns of that. At placement the worst path was
the input FIFO's port B read, with the lane metrics next (34 cells,
+0.273 ns). The 20 worst routed paths are all SRAM reads.

Goals on the control:

====================== ================ ===========
Goal                   Bound            Control
====================== ================ ===========
setup, func, slow      at least +0.10   +0.245 ns
power at the workload  at most 53.0     47.97 mW
cell area              at most 920,000  876,506 um2
clock skew             at most 0.19     0.233 ns
port register skew     at most 0.08     0.123 ns
overflow after repair  none             none
====================== ================ ===========

The control missed both skew goals and nothing else. ``make skew-report`` on
its final SPEF: the latest flops were ``u_bist.test_mode`` (+0.108 ns from
the mean) and ``u_regs.llr_stalled`` (+0.081 ns), the two port registers that
the tree stage had given a delay buffer; at that stage they were 0.063 and
0.056 ns early, and each ``sg13g2_buf_1`` put them 0.077 and 0.070 ns late.
On ``cfg_clk``, ``u_cfg_port.reg_ack`` was 0.081 ns before its clock's mean.
Without the two delayed flops the ``core_clk`` flops spread over 0.180 ns.

Classification
--------------

- Nothing needs the RTL. Setup holds +0.245 ns at sign-off against the goal's
  +0.10 ns, and the worst paths are the SRAM's own read, which no logic
  change shortens.
- Setup measures of the flow, each left out because setup already meets its
  goal with 0.145 ns to spare and each would cost area or power: a tighter
  synthesis target (synthesis already maps to 6.666 ns, 34,045 cells against
  33,601 at 7.5 ns, met with 0.02 ns by its own estimate), timing-driven
  placement, more repair and sizing. An earlier port B clock on the
  point-state SRAM would give its reads the 0.25 ns by which that pin is
  late, but the update path writes through that port in one cycle.
- The tree: the derates on the uncommon part cost the worst paths 0.094 ns.
  A shorter tree would win part of that, at the power of release 1.2's larger
  cells (about 5 mW at 7.5 ns); setup does not need it, so the tree stays.
- The skew goals: the port delay buffers that overshoot, the ``cfg_clk``
  port registers that the tree stage does not balance, and the spread of the
  gated leaves (measures 2 and 3 below).
- Hold: the repair's count (measure 1).

Measures
--------

Each trial ran from the control's RTL with one measure more; the figures are
the sign-off command's (``--only slack,clocks,power,placement``) unless noted.

1. Hold repaired once. Release 1.3 repairs hold after the tree, on the global
   routes and in each of the two ECO rounds, and each repair also pads
   endpoints that meet hold narrowly. The control's hold cells by stage
   (``RSZ-0032`` counts in each log) against the trials that repair once, in
   the last ECO round on its extraction:

   ============================ ========= ==== ===== ======= ======= =====
   Build                        Placement Tree Route Round 1 Round 2 Final
   ============================ ========= ==== ===== ======= ======= =====
   133 MHz, run 15              19        552  347   357     39      1,314
   133 MHz, repaired once       19        9    11    0       1,227   1,266
   150 MHz control              26        542  384   475     57      1,494
   150 MHz, repaired once (T4)  26        0    11    1       1,236   1,284
   ============================ ========= ==== ===== ======= ======= =====

   The final column counts the hold buffers and delay cells in the final
   netlist (``make skew-report``). The first ECO round adds the most of any
   step after the tree: 357 cells for one endpoint under the margin in run
   15, 475 in the 150 MHz control. Repairing once in the 150 MHz grade saved
   210 cells and 3,070 um2 of layout area (with measure 2), and hold at the
   fast corner fell from +0.096 to +0.085 ns, within the specification with
   the flow's margin unchanged. In the 133 MHz grade it saved 48 cells but
   took 822 um2 more, since more of them are delay cells, and its own skew
   reading rose from 0.162 to 0.174 ns; the 133 MHz grade keeps its repairs.
2. No port delay buffer that moves a register further from the mean (with
   measure 1, trial T4): sign-off clock skew 0.178 ns, port register skew
   0.075 ns (now ``u_cfg_port.reg_ack`` on ``cfg_clk``, 0.051 ns on
   ``core_clk``), power 47.85 mW, cell area 873,436 um2, setup +0.259 ns,
   hold +0.085 ns. The 133 MHz grade's two delay buffers bring their
   registers nearer and stay, so its layout does not change.
3. ``cfg_clk`` port registers held to their clock's mean (with measures 1 and
   2, trial T5, ``CTS_PORT_CLOCKS = cfg_clk``): ``reg_ack`` and ``req_pin``
   each take an ``sg13g2_buf_1`` and sit within 4 ps of the ``cfg_clk`` mean
   at the tree stage. Clock skew 0.170 ns, port register skew 0.052 ns, power
   47.75 mW, cell area 873,692 um2 (+256 um2), setup +0.249 ns, hold
   +0.085 ns, and 1,326 hold cells (657 buffers and 669 delay cells, 42 more
   than T4 on its own layout).

The 150 MHz grade carries all three (``flow/grade_150.mk`` and the port rule
in ``flow/cts.tcl``). Trial T3, measure 1 alone from the control's database,
gave 1,339 hold cells, 824 um2 less and an estimated 0.13 mW less
(``make power-estimate``), and was superseded by T4.

Release build
-------------

``make signoff GRADE=150 RECORD=--record`` ran from an empty build at commit
4c93fbe in 42 minutes, beside the 133 MHz grade's run; its layout equals
trial T5 (the same cell area, power and slacks). The sign-off command gave SIGNOFF OPEN: 25 checks passed, and the only
items not passed are the bench run that the locked bench cannot pass at
6.666 ns and the checks that need it (``tb/pending``)::

    OPEN  bench        15 of 16 items passed, 107 s
            fail run/test=backpressure,seed=3: BENCH FAIL: clear and stall at one edge: phase 0 never reached
    OPEN  coverage     1 of 2 items passed, 110 s
    OPEN  mutants      0 of 1 items passed, 119 s
    OPEN  gatesim      22 of 24 items passed, 548 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sdm_150 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim

The own checks then ran on the same build and all passed, each fault target
failing as it must (the equivalence fault ended "INCONCLUSIVE (exit 2)"
naming the planted gate, as before)::

    check: note utilization at the floorplan 53.23% (150 MHz grade: a figure, not judged)
    insertion-delay: PASS, every flop and SRAM clock pin within 2.7 ns at the slow corner
    scan_shift: PASS, every chain gives its pattern back after exactly its length
    scan-enable: PASS, 7970 pins reached, 63 spare flops tied, worst slack 15.334 ns, depth 5, worst fanout 8
    clock-gates: PASS, 516 gates with 7139 of 7517 flops behind them (95.0%)
    clock-slew: PASS, every clock tree pin within its clock-path limit at both corners in both modes
    equivalence-final: PASS, EQUIVALENT (exit 0)
    boundary: PASS, every figure of the slow model within 10.0 ps of the block
    boundary: PASS, every figure of the fast model within 10.0 ps of the block
    abstract: PASS, outline, pins and straps as in flow/pin_table.txt
    XCHECK PASS: 482 cycles, no unknown control output, STATUS and ID known
    goals: pass clock skew 0.173 ns, at most 0.19 (build/sdm_150/goals_skew.log)
    goals: pass port register skew 0.045 ns, at most 0.08 (build/sdm_150/goals_skew.log)
    goals: pass global-route overflow 0 tracks, at most 0 (build/sdm_150/goals_overflow.log)
    own-checks: every check passed

``make goals-check`` read ``core_clk``'s port registers only in this run.
It now reads the ``cfg_clk`` port registers as well, against their own mean
as the sign-off command does: 0.046 ns on this build, 0.022 ns on the 133 MHz
build, and 0.089 ns on the control, which it fails (the sign-off command gave
0.052, 0.036 and 0.081 ns).

The figures of ``sdm_150`` were recorded in ``runs/signoff.csv`` by this run
(``RECORD=--record``); the ``sdm`` rows are unchanged.

The bench's stall sweep waits at most six ``cfg_clk`` edges for each of
three phases of ``cfg_clk`` against ``core_clk``. With ``cfg_clk`` at 20 ns
and ``core_clk`` at 6.666 ns the phase moves 2 ps a cycle, so it stays in
one bucket for over 1,100 cycles and the sweep fails at its first phase,
whatever the RTL. The same RTL passes the run at 7.5 ns. The other 15 runs
pass at 6.666 ns, on the RTL and on both netlists from four starts.

Control against release
-----------------------

=================================== ============ ============
Figure                              Control      150 MHz
                                                 release
=================================== ============ ============
setup, ``func``, slow (ns)          +0.245       +0.249
setup, ``shift``, slow (ns)         +2.284 a     +2.346
hold, fast (ns)                     +0.096       +0.085
hold, slow (ns)                     +0.311       +0.297
power at the workload (mW)          47.97        47.75
clock network (mW)                  11.27        11.12
sequential (mW)                     17.03        17.03
combinational (mW)                  7.79         7.72
SRAM (mW)                           11.88        11.88
cell area (um2)                     876,506      873,692
placed cells                        46,808       46,488
utilization (%)                     59.1         59.0
clock skew, slow (ns)               0.233        0.170
port register skew, slow (ns)       0.123        0.052
mean clock arrival, slow (ns)       2.329        2.338
clock slew, typical (ps)            116          118
overflow after the route repair     none         none
IR drop                             0.079%       0.085%
wire length (um)                    2,954,550    2,957,324
vias                                370,097      370,276
DRC markers, router violations      0, 0         0, 0
=================================== ============ ============

(a) The flow's final report; the sign-off command gives the worst setup
over both modes as one figure.

Buffers and inverters by use in the final netlist (``make skew-report``):

================== ============== ==============
Use                Control        150 MHz release
                   buf, dly, inv  buf, dly, inv
================== ============== ==============
clock tree         1,814, 0, 0    1,814, 0, 0
data repair        5,544, 21,     5,554, 7,
                   4,559          4,443
hold repair        967, 527, 0    657, 669, 0
port buffers       197, 64, 0     200, 61, 0
scan-enable tree   1,171          1,171
================== ============== ==============

Both trees put the flops 13 to 18 stages from the pin. Insertion delay at the
slow corner (``make insertion-delay``):

============================ ===== ========= ========= =========
Sinks, slow corner           Count Control   Release   Release
                                   mean (ns) mean (ns) max (ns)
============================ ===== ========= ========= =========
``core_clk`` flops           7,373 2.291     2.301     2.363
symbol port flops            27    2.286     2.290     2.302
LLR port flops               64    2.333     2.315     2.346
SRAM write-port clock pins   10    2.283     2.286     2.311
SRAM read-port clock pins    10    1.881     1.885     1.932
``cfg_clk`` flops            144   0.749     0.752     0.803
register port flops          83    0.754     0.757     0.803
============================ ===== ========= ========= =========

Both columns are ``make insertion-delay``. The sign-off command's mean
over the port registers is 2.329 ns in the control and 2.338 ns in the
release. The control's latest flop, 2.399 ns, was ``u_bist.test_mode``
behind its delay buffer.

The 133 MHz grade at this commit
--------------------------------

``make signoff`` ran from an empty build at commit 41b6587 in 36 minutes
(the two commits that landed during the run, 73688c7 and 4c93fbe, add a
fault target and a CI target that it does not run) and gave SIGNOFF PASS, 30 checks, the ``record`` check 16 of 16 against run 15's
rows, and every own check passed with every fault target failing. Its
synthesized netlist, final DEF and final netlist equal run 15's byte for
byte, and every figure of its sign-off report equals run 15's but the RTL
check's simulation time (27.6 s against 33.6 s). The inputs that changed
since run 15, ``constraints/func.sdc`` (the period now read from
``SDM_GRADE``) and the flow scripts (the 150 MHz grade's settings, off by
default), leave the 133 MHz grade's layout as it was.

``runs/r16_profiles/grade_133_final.txt`` profiles the 133 MHz build on the
flow's own extraction, which reads its WNS as +0.530 ns against the sign-off
command's +0.594 ns; on the 150 MHz builds the two agree within 1 ps.

Worst paths
-----------

Setup at the slow corner, ``func``:

- 150 MHz: ``u_point_sram.u_macro`` to ``u_point_sram.b_dout_q[6]`` at
  +0.249 ns, then ``b_dout_q[1]`` (+0.250) and ``b_dout_q[4]`` (+0.252),
  the SRAM's port B read.
- 133 MHz: ``u_update.u2_match_b`` to ``u_update.forward_a_mean_i[15]`` at
  +0.594 ns, then ``u_ring_stats.u2_same`` to ``g_ring[3].ring_variance[17]``
  (+0.607) and ``u_select.cand_index[18]`` to ``lane_cent_q[17]`` (+0.608).

Hold at the fast corner, ``func``:

- 150 MHz: ``reg_wdata[30]`` to ``u_cfg_port.wdata_pin[30]`` at +0.085 ns,
  then ``bist_din[8]`` to ``u_bist.test_din[8]`` (+0.099) and
  ``u_update.g_entry[6].value_q[5]`` to ``g_entry[7].value_q[5]`` (+0.100).
- 133 MHz: ``reg_wdata[9]`` to ``u_cfg_port.wdata_pin[9]`` at +0.063 ns, then
  ``reg_addr[0]`` to ``addr_pin[0]`` (+0.063) and ``reg_wdata[18]`` to
  ``wdata_pin[18]`` (+0.066).

Congestion and layout
---------------------

The route stage's first global route left one gcell edge one track over the
reduced capacity, with release 1.2's capacity adjustments (Metal1 0.8,
Metal2 0.6, Metal3 0.45, Metal4 and Metal5 0.15), over the register file
west of the centre, as in the control; after the route stage's repair none
is over. The map of the clock tree stage with that edge:

.. image:: r16_congestion_150.png
   :width: 480

The routed layout of the 150 MHz grade:

.. image:: r16_layout_150.png
   :width: 480

Release bars
------------

``make release`` on the 133 MHz build gave SIGNOFF PASS in 25 minutes: 30
checks, ``record`` 16 of 16, ``lock`` passing with the ``sdm_150`` rows of
``tb/pending`` standing, since no row names ``sdm``. ``make release
GRADE=150`` on the 150 MHz build gave SIGNOFF FAIL in 22 minutes, with 26
checks passed and ``record`` 16 of 16 against the rows that its ``make
signoff`` recorded: under the release bars the open rows count as failures,
and ``bench``, ``coverage``, ``mutants`` and ``gatesim`` fail on the locked
bench's one run. The 150 MHz grade is therefore a release candidate, and
release 1.3 stays the release.
