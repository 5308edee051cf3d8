Run 14: power and area recovery for release 1.3
================================================

Release 1.2 met every target of the specification but drew 50.5 mW at the
workload, held 922,009 um2 of cells, had 0.256 ns of clock skew and 0.121 ns
of port register skew, and left 15 tracks over capacity on 13 global-route
edges. Release 1.3 lays out the same RTL again with the goals below. This
record gives the analysis of a control build, each measure that was tried
with its gain and cost, and the runs that led to the release build
(run 15, ``runs/r15_release.rst``).

===================================== ============ ============
Goal                                  Release 1.2  Release 1.3
===================================== ============ ============
power at the workload                 50.5 mW      46.0 mW
cell area                             922,009 um2  900,000 um2
clock skew, slow                      0.256 ns     0.19 ns
port register skew, slow              0.121 ns     0.08 ns
global-route overflow after repair    15 tracks    none
setup slack, ``func``, slow           +0.381 ns    +0.30 ns
===================================== ============ ============

The first five are upper bounds and the last a lower one. Power, cell area,
setup and both skews are ``[[goal]]`` entries of ``signoff/sdm.toml``, judged
by the sign-off command. ``make goals-check`` holds both skews again from the
project's own reading of the final SPEF and the overflow from the route
stage's log (``scripts/goals_check.py``, ``tools/route_overflow.py``); its
fault target fails on a 1 ps skew bound and on a route log with an edge two
tracks over.

The control
-----------

The control is release 1.2's RTL through the flow of commit 1962f5d,
unchanged, built in full at 8 threads (``FINISH_FROM=eco``) and judged by
the sign-off command with the new goals. It differs from release 1.2's
layout, which was a metal-only change on release 1.1, but draws the same
power within 0.3 mW.

=============================== ============== ==============
Figure                          Release 1.2    Control
                                (run 13)       (run 14)
=============================== ============== ==============
power (mW)                      50.46          50.73
clock network (mW)              14.38          15.09
sequential (mW)                 16.44          16.46
combinational (mW)              7.40           6.95
SRAM (mW)                       12.25          12.24
cell area (um2)                 922,009        922,343
clock skew (ns)                 0.256          0.295
port register skew (ns)         0.121          0.119
mean clock arrival, slow (ns)   2.038          1.980
setup, ``func``, slow (ns)      +0.381         +0.380
hold, fast (ns)                 +0.066         +0.040
overflow after repair           15 on 13 edges 3 on 1 edge
=============================== ============== ==============

Power by part and unit
~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_analysis.py`` splits the sign-off command's power of each
instance (``power/instances.tsv``) by unit and kind. Logic cells carry no
module name after flat synthesis, so each takes the unit of the nearest
register that it feeds, and a clock buffer the unit of the gate above it.
Control, in mW:

================= ========= ===== ============ ============ ===== ===== =====
Unit              Registers Gates Tree behind  Tree above   Logic SRAM  Total
                                  the gates    the gates
================= ========= ===== ============ ============ ===== ===== =====
shared tree       \-        \-    \-           5.69         \-    \-    5.69
``u_llr``         2.11      \-    1.00         \-           1.53  \-    4.64
top level         3.02      \-    \-           \-           1.24  \-    4.26
``u_select``      1.59      \-    1.06         \-           1.24  \-    3.89
``u_regfile``     2.95      \-    0.08         \-           0.52  \-    3.56
four FIFO and     0.72      \-    0.49         0.61         0.08  11.02 12.92
point SRAMs
``g_lane``        1.15      \-    0.74         \-           0.73  \-    2.62
``u_update``      1.29      \-    0.44         \-           0.44  \-    2.17
``u_ring_stats``  1.24      \-    0.53         \-           0.28  \-    2.04
hit-count SRAM    0.07      \-    0.09         0.32         0.01  1.22  1.71
clock gates       \-        1.17  \-           \-           \-    \-    1.17
side and line     \-        \-    1.96         \-           \-    \-    1.96
registers' trees
other units       1.34      \-    0.91         \-           0.86  \-    3.11
all               16.46     1.17  7.31         6.61         6.95  12.24 50.73
================= ========= ===== ============ ============ ===== ===== =====

The clock network, the gates and the trees on either side of them take 15.1
mW, 30% of the block, and the registers 16.5 mW. The register file's 2,944
flops draw 1.0 uW each with their gates shut 99.7% of the time, from their
data and scan inputs, which the write data and the chain move at the symbol
rate. A clocked register draws about 5 uW.

Clock gates
~~~~~~~~~~~

The duty is the share of ``core_clk`` edges that a gate passes, read from the
toggle rate of its output in the workload run, and the flops are those below
each gate.

================================= ===== ===== ====== ==================
Gates                             Count Flops Open   Flops and trees
                                                     behind them (mW)
================================= ===== ===== ====== ==================
register file words               384   2,944 0.3%   3.82
side registers (``g_side``)       13    316   59.6%  3.17
LLR unit                          2     433   59.6%  3.11
selector                          6     301   59.6%  2.65
lanes                             6     246   59.6%  1.90
line registers, ``u_r_gate``      3     225   59.6%  2.04
update unit                       17    409   4 to 39% 1.54
ring statistics                   36    760   0 to 20% 1.43
FIFOs and SRAM read registers     20    571   15 to 30% 2.41
register port, BIST, registers    29    837   0 to 14% 0.35
================================= ===== ===== ====== ==================

446 gates with 4,543 flops are open under 5% of the time, 24 with 542 flops
between 5 and 50%, and 46 with 2,054 flops at 59.6%, which is the share of
cycles with a symbol in the workload run. No gate is open 95% of the time or
more, and each of the busy ones closes with its symbol stream, so no finer
gating of them was found.

SRAM accesses
~~~~~~~~~~~~~

Each port's access rate is its enables' duty in the workload run, against
0.593 accepted symbols per cycle.

=============== ================= ================= ============================
SRAM            Port A reads per  Port B writes per Need of the function
                symbol            symbol
=============== ================= ================= ============================
input FIFO      1.00              1.00              one write and one read
LLR FIFO low    1.00              1.00              one write and one read
LLR FIFO high   1.00              1.00              one write and one read
point state     0.87              0.88              one read and one write per
                                                    tracked symbol
hit counts      0.87              0.88              the same
=============== ================= ================= ============================

No port is enabled while idle: a port's clock pin draws nothing without its
memory enable in the SRAM model. The only accesses that the function does not
need are those of a FIFO word that is written at one edge and read at the
next while the FIFO is otherwise empty, which is the usual case in the
workload (measure 8).

Clock tree
~~~~~~~~~~

On the control's routed tree, slow corner, on the flow's SPEF
(``scripts/skew_report.tcl``):

================== ============ ========= ======== =============================
Tap                Delay        Split     Flops    Mean, spread (ns)
                   buffers      branches
================== ============ ========= ======== =============================
channel            4            1 of 2    419      1.969 and 2.063, 0.039 and
                                                   0.063
north east         0            1 of 2    1,255    1.858 and 2.011, 0.074 and
                                                   0.065
north west         1            none      3,078    1.952, 0.095
south east         0            1 of 2    2,037    1.850 and 1.987, 0.121 and
                                                   0.110
south west         0            none      584      1.893, 0.078
================== ============ ========= ======== =============================

Three taps split, and their split branches arrive 0.09 to 0.15 ns after the
rest of the tap, as run 12 found for release 1.1. Flops sit 12 to 16 stages
from the pin. The tree holds 2,540 cells: 1,475 ``buf_16``, 655 ``buf_8``,
271 ``inv_16`` and a few smaller ones, with 513 ``buf_8`` beside the gates.
The builder gave a leaf of eight flops a ``buf_16`` with a 46 ps edge, where
the clock-path limit is 200 ps.

Buffers by cause (control's final netlist):

================== ===== ======== ==== ====
Use                buf   dlygate  inv  tie
================== ===== ======== ==== ====
clock tree         2,269 0        271  0
data repair        5,334 21       4,535 0
hold repair        411   372      0    0
port buffers       253   8        0    0
scan-enable tree   1,171 0        0    0
spare cells        0     0        126  252
tie cells          0     0        0    1,184
================== ===== ======== ==== ====

Measures and their estimated gains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the analysis, in order of expected gain:

1. Smaller clock buffers: the clock network is 15.1 mW, most of it buffers
   that are three to four sizes larger than the clock-path limit needs;
   estimated 3 to 5 mW and 40,000 to 60,000 um2.
2. No tree of its own for a gate of eight flops or fewer: 410 gates have a
   ``buf_8`` and a ``buf_16`` for at most eight flops; about 19,000 um2.
3. Equal splits at the taps and a tap target read every round: 0.06 to
   0.10 ns of skew (run 12).
4. Less hold repair with a balanced tree: a few hundred cells.
5. Power recovery off the critical paths: part of the 6.95 mW of logic.
6. Resizing before buffering in the transition repair: part of the 5,334
   data buffers. The repair has no option that orders its moves, so this was
   not tried.
7. Area recovery in synthesis: the synthesis already maps for area under a
   loose clock (1.53 ns to spare by its estimate), so this was not tried.
8. A FIFO bypass for a word written and read at consecutive edges: about
   2.9 mW per FIFO SRAM at the workload, 8.7 mW for the three, less the
   registers that carry the word.

Trials
------

Each trial starts from the control's placement (``3_place.odb``) and runs the
clock tree stage at 8 threads unless noted. Power is the open timer's at the
typical corner on placement estimates, with the activity of every pin that
the layout shares with the control's sign-off run (``make power-estimate``);
on the control it reads 51.72 mW against the sign-off command's 50.73 mW on
the routed layout. Skew is ``scripts/skew_report.tcl`` on the same
estimates, and area is the design area of the stage less the SRAMs'
442,587 um2.

=== =========================================== ====== ====== ====== ====== ========
#   Change                                      Power  Clock  Skew   Port   Cell
                                                (mW)   (mW)   (ns)   skew   area
                                                                     (ns)   (um2)
=== =========================================== ====== ====== ====== ====== ========
C   control                                     51.72  15.74  0.259  0.109  917,974
T1  equal splits, tap target read each round    52.00  15.90  0.183  0.072  920,061
    (one delay cell)
T2  T1 with a choice of four delay cells, no    50.25  14.20  0.229  0.073  875,642
    tree for gates of eight flops, smaller
    buffer lists for the builder
T3  T2 with a builder skew bound of 0.08 ns     50.92  14.88  0.226  0.100  880,541
T4  T2 with a builder skew bound of 0.05 ns     52.17  16.11  0.170  0.096  887,530
T5  T3 with ``buf_4`` leaves named              51.70  15.69  0.210  0.115  888,250
T6  every tree sized down after the taps'       44.23  8.25   0.462  0.219  847,423
    trees are built, ``buf_2`` to ``buf_8``
T7  T6 with ``buf_4`` and ``buf_8`` only        45.67  9.65   0.364  0.168  855,263
T8  gated trees sized before the taps' trees,   46.78  10.85  0.183  0.091  854,893
    held while these are built
T9  T8 with early port registers moved or       46.83  10.81  0.195  0.080  857,594
    delayed
=== =========================================== ====== ====== ====== ====== ========

T1 ran at 8 threads with a single ``buf_4`` delay cell. Each delay buffer
added 0.13 to 0.15 ns, taps overshot the target and the others chased them,
so the tap means rose from 2.16 to 2.61 ns before the loop's ten rounds ran
out. From T2 on, a tap keeps a delay cell only if it passes the target by no
more than 0.02 ns.

T2 has no tree for the 406 gates of eight flops or fewer: the buffer beside
the gate drives them. The builder was given ``buf_2``, ``buf_4`` and
``buf_8`` alone, but still built the gated trees' leaves as ``buf_16``.
Naming a leaf cell (T5, and ``buf_2`` in another trial at 53.77 mW) did not
change that either. A trial that sized the gated trees down before the taps'
trees were built found them sized up again by the builder, which resizes the
trees behind the gates to balance them.

T6 and T7 size every tree after it is built and show what the clock network
can save (6.1 to 7.5 mW), but the builder's balance is lost. T8 sizes only
the gated trees, marks them don't-touch and then builds the taps' trees,
which the builder balances against them. T8 is the structure kept. A trial
that also sized the taps' trees at the tree stage and left the balance to
the ECO ended with 0.343 ns of skew after routing, and is not kept.

Power recovery (measure 5) was tried at the tree stage on T9's layout.
``repair_timing -recover_power 100`` with a setup margin of 0.3 or 0.5 ns
resized no cell. Without a margin it sized 1,900 cells down (320 up) for
0.4% of design area and took the setup WNS from +0.562 to +0.155 ns, which
the later stages would have to win back. It was not kept.

Measure 8 was written as RTL and run through the locked bench: every run
passed and coverage held at 100% of lines, but the mutant check caught 25 of
30, under its bar of 26, because a mutant that stops the bypass
(``stored_next != 0`` inverted in ``sdm_sym_in``) changes no port. It needs a
bench run that sees the SRAMs' accesses, so it stays out of release 1.3
(review row 37), and the RTL is unchanged.

Routed trials
-------------

T9's flow was routed (trial U, from the control's placement). The route stage
left no edge over capacity, before or after its repair, and the sign-off
command judged it in full:

======================= =========== ============
Figure                  Control     Trial U
======================= =========== ============
power (mW)              50.73       45.89
clock network (mW)      15.09       10.12
cell area (um2)         922,343     864,529
clock skew (ns)         0.295       0.251
port register skew (ns) 0.119       0.073
setup, slow (ns)        +0.380      +0.611
hold, fast (ns)         +0.040      +0.055
overflow                3 tracks    none
======================= =========== ============

Every goal but the clock skew was met. The skew grew from 0.195 ns at the
tree stage to 0.251 ns after routing, because the placement estimates miss
each gated group's routed delay by up to 0.1 ns either way (review row 35).

The ECO stage was then taught to balance the tree on extracted wires, and
each version was run on trial U's routed database:

===================================================== ========= ====== ======
ECO version                                           Own skew  Port   Hold,
                                                      (ns)      skew   fast
                                                                (ns)   (ns)
===================================================== ========= ====== ======
none (trial U)                                        0.245     0.067  +0.051
gate buffers, one round                               0.204     0.070  +0.019
+ leaves of both trees                                0.179     0.071  +0.025
+ taps, tolerance 0.02 ns                             0.204     0.098  +0.038
two rounds, re-extracted between them                 0.191     0.050  +0.102
+ slew held on the input net too                      0.197     0.070  +0.075
+ one buffer at a time                                0.191     0.051  +0.104
+ branches of both trees                              0.156     0.058  +0.060
===================================================== ========= ====== ======

"Own skew" is ``scripts/skew_report.tcl`` on the finished SPEF; on trial U it
read 0.245 ns where the sign-off command read 0.251 ns. Each round reroutes
the nets of the resized buffers, which moves their arrivals again, so one
round that touched a thousand cells could end worse than it started; the
second round starts from a fresh extraction and touches about a third as
many. A version that resized a larger buffer without reading the net that
drives it left 46 clock pins over the 0.2 ns limit (review row 36). A
version that also inserted delay cells ahead of early groups judged them on
nets without parasitics and ended with 0.24 ns; it is not kept.

Release builds
--------------

The first ``make signoff`` from an empty build (run 15, attempt 1) met the
area, setup and clock skew goals (0.179 ns) but missed two:

::

    FAIL  goals        5 of 7 items passed, 0 s
            fail power_mw: 46.746 (at most 46)
            fail port_skew_ns: 0.087621 (at most 0.08)

The ECO's balance had sized 174 clock buffers up to ``buf_16`` (13 in trial
U), which cost 1.9 mW at the workload, and ``u_sym_in.in_valid``, an ungated
port register on a tap leaf that was already the slowest size, stayed
0.088 ns early. Two changes followed:

* the ECO takes the smallest size that brings a group within the tolerance,
  holds its target for the whole round, and no longer offers ``buf_16``;
* an early port register that finds no leaf near the mean gets a delay
  buffer of its own at the tree stage, and the ECO sizes that buffer, with
  the other buffers that drive port registers, towards the mean.

A version that aimed the groups at a late share of the arrivals, so that most
of them would be made slower and smaller, let that target climb with every
pass (2.36 to 2.54 ns) and ended with 0.197 ns of skew; it is not kept.

The second ``make signoff`` (run 15, ``runs/r15_release.rst``) met every
goal: 45.77 mW, 867,902 um2, 0.170 ns of clock skew, 0.076 ns of port
register skew, no overflow and +0.594 ns of setup slack.

What was not tried
------------------

Resizing before buffering in the transition repair and area recovery in
synthesis (measures 6 and 7) were not tried, for the reasons given with
them. Hold repair was not reduced (run 15). The trial power figures rest on
the open timer's estimate on placement wires; only the sign-off command's
routed figures judge the goals.
