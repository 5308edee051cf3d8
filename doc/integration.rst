Demapper integration
====================

``sdm`` is delivered as a flat hard block of 1,795.20 x 1,281.42 um in IHP
SG13G2 for the top level of the demodulator, in two speed grades. It runs
``core_clk`` at 7.5 ns (the 133 MHz grade) or 6.666 ns (the 150 MHz grade)
and the register port's ``cfg_clk`` at 20 ns, takes its symbols from carrier
recovery on the west edge and gives its LLRs to the decoder on the east edge.
This guide tells you what your top level must provide and keep. The ports,
registers and their behaviour are in the interface document (Demapper
interface), and the implementation is in the design plan (Demapper design
plan).

This is the guide of release 1.7. Both grades have the same outline, pins,
straps, layers, resets, test access and register port, and the sections
below give the figures of the 133 MHz grade. The 150 MHz grade's own
figures are in The 150 MHz grade, and those of the smaller die in The
compact derivative. What a top level built for release 1.6 must change is in
Changes since release 1.6. Unless a figure names another run, it comes from
run 22 at commit 59de136, the derivative's from its ``make signoff`` at
commit 5faa795 and its release at commit 6c33355. These are
``make signoff``, ``make signoff GRADE=150`` and ``make signoff GRADE=compact``,
each from an empty build folder, with the sign-off report of each build, the
project's own checks on it and ``make handoff`` on its routed layout.
Figures marked as estimates rest on the SRAMs' abstracts or on their Liberty
tables at the typical corner.

Views
-----

``make handoff`` writes every view from the final routed database into
``build/handoff/`` (set ``HANDOFF_DIR`` to write elsewhere). A timing view
is written in a session that holds one corner alone.

======================================== =====================================================
File                                     Contents
======================================== =====================================================
``sdm.gds``                              the final layout, merged with the kit's cells and
                                         SRAMs
``sdm.lef``                              abstract with pins, antenna figures, obstructions
                                         and the supply straps as pins
``sdm_slow_1p08V_125C.lib``              timing model, 1.08 V, 125 C
``sdm_fast_1p32V_m40C.lib``              timing model, 1.32 V, -40 C
``sdm.v``                                routed netlist for timing, without supply pins
``sdm_lvs.v``                            routed netlist for your LVS, with ``VDD`` and ``VSS``
                                         on every cell and SRAM
``sdm_slow.spef``, ``sdm_fast.spef``     parasitics of the routed layout at each corner
``sdm_func.sdc``, ``sdm_shift.sdc``      the block's constraints for the ``func`` and
                                         ``shift`` modes
``boundary_timing.txt``                  the models' boundary figures against the routed
                                         block, port by port
======================================== =====================================================

``make handoff`` fails unless the abstract's pins and straps are those of the
routed database, its antenna figures equal the sums taken from the cells'
LEFs, Metal1 to Metal5 are closed apart from the pins, the supply pins lie
on TopMetal1 alone and nothing lies on TopMetal2. It also fails unless each
model's boundary timing agrees with the routed block (see Boundary timing
below).

Both netlists leave out the fill cells, which hold no devices. The kit has
no tap cells. Tie cells stay in, and so do the 819 spare cells (see
Changes since release 1.0). In ``sdm_lvs.v`` the SRAMs' ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins are on ``VDD`` and ``VSS``. The netlists
hold 46,353 cells, the five SRAMs included.

The two SDC files are written from the routed database. They name the
register that each port budget counts from, so they need no helper script.
The register is the one nearest the mean clock arrival at the slow corner,
so at the fast corner the budgets count from that register's arrival and
not from that corner's mean. Both files carry the transition limits of
their mode.

The models are written from the ``func`` constraints with the port drivers
taken out, so that your own drivers are the only ones counted.

Outline and pins
----------------

The origin is the lower left corner. Every signal pin is 0.20 x 0.72 um and
touches the die edge, and you reach it from outside the die on its own
layer.

====== ====== ===== ============================ ====================================
Edge   Layer  Pins  Span (um)                    Ports
====== ====== ===== ============================ ====================================
west   Metal3 27    y 1,072.26 to 1,125.18       ``sym_*`` and ``sym_ready``
east   Metal3 53    y 1,026.06 to 1,099.14       ``llr_*`` and ``llr_ready``
south  Metal2 185   x 714.72 to 973.92           clocks, resets, register port, BIST
                                                 and scan
====== ====== ===== ============================ ====================================

The spans run from the first pin's centre to the last one's. ``core_clk`` is
at x 844.32 and ``cfg_clk`` at x 912.48 on the south edge. The LEF gives
every pin's position. These figures are from ``sdm.lef`` of run 22, and
they are the same in both grades and in every release since 1.0.

Each input pin carries ``ANTENNAGATEAREA``, the sum of the gate areas of the
cell inputs on its net, and each output pin carries ``ANTENNADIFFAREA``,
that of its driver. A pin whose net holds an antenna diode would also carry
the diode's diffusion area as ``ANTENNADIFFAREA``, but no port net of this
layout has one. Most inputs have one cell at the pin, so 60 of the 139 give
0.1807 um2 (an ``sg13g2_buf_1``) and 68 give 0.1092 um2 (a delay cell).
Every output gives 0.7086 um2. The largest are ``cfg_clk`` (1.5210 um2, the
root buffer of its tree, an ``sg13g2_buf_8``, and two of the register port's
clock gates), ``core_clk`` (1.4508 um2, the root buffer of its tree) and
``llr_ready`` (1.4508 um2, an ``sg13g2_buf_16``). The pins also carry the
block's own metal on their nets (``ANTENNAPARTIALMETALAREA`` and
``ANTENNAMAXAREACAR``). Let your router's antenna repair read these figures,
and put any diode it needs on your side of the pin.

``make handoff`` writes these figures from the cells' LEFs in place of those
of the layout tool's own abstract, which can leave cells out. In run 22 it
gave the 150 MHz grade's ``cfg_clk`` 0.7254 um2, the root buffer's input
alone. Take the figures from ``sdm.lef`` and not from an abstract written
afresh from the database.

Supplies and layers
-------------------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. The
SRAMs' periphery and array supplies are joined to ``VDD`` inside.

====== ========== ====== ============== =========================================
Net    Layer      Straps Width (um)     Place
====== ========== ====== ============== =========================================
VDD    TopMetal1  24     2.2            vertical, x 29.32 to 1,768.12 every
                                        75.6 um, y 11.12 to 1,270.71
VSS    TopMetal1  23     2.2            vertical, x 67.12 to 1,730.32 every
                                        75.6 um, y 10.71 to 1,270.3
====== ========== ====== ============== =========================================

The straps are the block's supply pins. Join them from your TopMetal2 grid
with TopVia2, for example with a macro grid that holds only
``add_pdn_connect`` between TopMetal2 and TopMetal1.

============ ============================================ =======================
Layer        Use inside the block                         In the abstract
============ ============================================ =======================
Metal1       cell rails and signals                       closed
Metal2       signals, south pins                          closed apart from pins
Metal3       signals, west and east pins                  closed apart from pins
Metal4       signals, SRAM supply pins                    closed
Metal5       signals, grid straps                         closed
TopMetal1    supply straps only                           closed between straps
TopMetal2    nothing                                      free
============ ============================================ =======================

Each pin is opened by 0.21 um, its layer's minimum spacing. Route your
signals over the block on TopMetal2 only. The sign-off runs of run 22 found
no signal wire of the block above Metal5 in any of the three layouts.

Clocks and constraints
----------------------

Both clocks are asynchronous to each other. In the ``shift`` mode they come
from one tester clock.

============ ========== ============ ============ =================
Clock        Period     Setup        Hold         Shift mode
                        uncertainty  uncertainty
============ ========== ============ ============ =================
``core_clk`` 7.5 ns     0.225 ns     0.05 ns      40 ns
``cfg_clk``  20 ns      0.6 ns       0.05 ns      40 ns
============ ========== ============ ============ =================

The block is signed off with a derate of 0.95 early and 1.05 late on cell
and net delays. Time the models with the same derates. The models' setup and
hold arcs already hold the block's derate, and their clock-to-output arcs
take it from your constraints. Without it, the models' clock-to-output
times read optimistic on both sides, too early for setup and too late for
hold. The error grows with the delay, so it is largest at ``bist_dout``,
whose latest clock to output is 3.798 ns at the slow corner
(``bist_dout[10]``).

The port budgets below count from the mean clock arrival over all the
block's flops of their clock (see Insertion delay), and every minimum delay
is 0. The block's constraints drive every input with ``sg13g2_buf_4`` and
load every output with 10 fF. ``scan_en`` is held constant in both modes,
and its budget in the ``shift`` mode is the time left for your own enable
tree (see Test).

=================================== =========== ========= ========= =======
Ports                               Clock       Input     Output    Mode
=================================== =========== ========= ========= =======
``sym_*`` inputs, ``sym_ready``     core_clk    3.4 ns    3.4 ns    both
``llr_*`` outputs, ``llr_ready``    core_clk    3.75 ns   3.75 ns   both
``reg_*``                           cfg_clk     8.0 ns    8.0 ns    both
``bist_*``                          core_clk    3.75 ns   3.75 ns   both
``scan_in[0]``                      cfg_clk     3.75 ns   none      func
``scan_in[7:1]``, ``scan_out``      core_clk    3.75 ns   3.75 ns   func
``scan_in[0]``                      cfg_clk     10 ns     none      shift
``scan_in[7:1]``, ``scan_out``      core_clk    10 ns     10 ns     shift
``scan_en``                         core_clk    20 ns     none      shift
=================================== =========== ========= ========= =======

An input or output delay is the neighbour's part of the cycle. Carrier
recovery keeps 3.4 ns of the symbol port and the decoder 3.75 ns of the LLR
port in both grades, which leaves the block 4.1 ns and 3.75 ns of them at
7.5 ns.

Both modes limit the transition on every data net to 0.64 ns and on every
pin of both clock trees, the clock pins included, to 0.2 ns. The models give
every input a ``max_transition`` of 0.59 to 0.64 ns, lowest at ``scan_en``,
and every output 0.64 ns. They carry no clock-path limit, so keep the
transition at ``core_clk`` and ``cfg_clk`` within 0.2 ns yourself.

Inside the block, every path that crosses between the clocks goes through a
synchronizer or is qualified by one. These paths, the lockup latch and the
resets are bounded to one ``core_clk`` period with the clock latency
ignored, and have no hold check. You need these bounds
only when you time the block flat from ``sdm.v``, the SPEF files and
``sdm_func.sdc``. The models already hold their effect, and none of their
arcs relates one clock to the other.

================================================= ======= =================================
Path                                              Bound   Reason
================================================= ======= =================================
``u_cfg_port.hold_*`` to ``core_clk``             7.5 ns  request address, data and write
                                                          flag, held while the request is
                                                          up and taken on its synchronized
                                                          copy
``core_clk`` to ``u_cfg_port.reg_rdata*``         7.5 ns  read data, held while the
                                                          acknowledge is up
to ``*sync.meta*/D``                              7.5 ns  first stage of each two-flop
                                                          synchronizer
from ``scan_lockup``                              7.5 ns  the lockup latch feeds only a
                                                          deselected scan input in ``func``
from ``core_rst_n`` and ``cfg_rst_n``             7.5 ns  asynchronous assertion, release
                                                          through synchronizers
================================================= ======= =================================

The bound is shorter than either synchronizer's latency, so the held values
are stable whenever they are taken.

Latency
-------

Into a running block whose FIFOs hold no word, a symbol accepted at
``core_clk`` edge a gives its LLR word at edge a + 15, in both grades and at
every lane count. This is L, the latency from the accepting edge to the
edge after which ``llr_valid`` shows the word (release 1.4: 21). A word
never comes earlier than L after its symbol, nor before the edge at which
the decoder takes the word ahead of it, and every symbol gives one word in
order.

A word comes later than L while ``CTRL.run`` is low or ``CTRL.hold`` holds
a frame start, by one cycle for each slot access and by the drain of each
configuration write, while the LLR FIFO is full, and by three cycles while
a FIFO has stored words. The input FIFO stores words after a backlog of
four or more symbols and goes on doing so until gaps in the input empty it.
Only the register port's crossings make the edge depend on the phase of
``cfg_clk``. The interface document (Demapper interface, Latency) gives the
rule edge by edge, and the bench checks every LLR word of every run
against it. In run 22 all 10,700 words of the workload run came exactly
15 cycles after their symbols in both grades and in the compact derivative.

If your top level carries side information beside the stream (frame or
ring flags, for example) in a delay line, set that line to 15 cycles. A
fixed delay is exact only while nothing above holds a word back. To align
the side information in every case, queue it at the accepting edge and
take it with the word at the decoder's handshake. A frame timer or watchdog that expects a word a fixed number
of cycles after its symbol must count from L = 15 and allow for the delays
above.

Boundary timing
---------------

The table gives the block's own routed timing at its pins, at each corner,
under ``func.sdc`` (``build/handoff/boundary_timing.txt``). Times are from
the clock edge at the block's clock pin and include the clock uncertainty.
Setup is the time an input must arrive before the capturing edge (negative
where the block's clock latency gives room past it), hold the time it must
stay stable after the edge, and the clock-to-output times are the latest
and earliest arrival at the output pin. Each entry is the worst port of its
group.

==================== ======================= =========== ===========
Ports                Figure                  Slow (ns)   Fast (ns)
==================== ======================= =========== ===========
``sym_*`` inputs     setup                   -0.961      -0.310
``sym_*`` inputs     hold                    1.933       0.860
``llr_ready``        setup                   0.368       0.268
``llr_ready``        hold                    1.870       0.835
``reg_*`` inputs     setup                   0.924       0.720
``reg_*`` inputs     hold                    0.430       0.214
``bist_*`` inputs    setup                   -0.766      -0.260
``bist_*`` inputs    hold                    1.915       0.846
``sym_ready``        clock to output, late   3.426       1.408
``sym_ready``        clock to output, early  3.086       1.268
``llr_*`` outputs    clock to output, late   3.743       1.539
``llr_*`` outputs    clock to output, early  3.027       1.283
``reg_ack``,         clock to output, late   1.603       0.637
``reg_rdata``
``reg_ack``,         clock to output, early  1.250       0.506
``reg_rdata``
``bist_dout``        clock to output, late   3.798       1.561
``bist_dout``        clock to output, early  3.107       1.308
==================== ======================= =========== ===========

``make handoff`` times these figures from each Liberty model in a wrapper
and compares them, port by port, with the routed block under the same
constraints. It fails if one differs by more than 10 ps. The worst
differences, model less block, were these.

==================== ======================= =========== ===========
Ports                Figure                  Slow (ps)   Fast (ps)
==================== ======================= =========== ===========
``sym_*`` inputs     setup, hold             -2.1, +2.3  -1.2, +1.3
``llr_ready``        setup, hold             -0.8, +1.2  -0.7, +0.8
``reg_*`` inputs     setup, hold             -2.5, +3.6  -1.6, +2.2
``bist_*`` inputs    setup, hold             -2.1, +2.3  -1.2, +1.3
``sym_ready``        late, early             +4.1, +0.8  +1.9, +1.0
``llr_*`` outputs    late, early             +3.9, +2.0  +2.0, +1.1
``reg_*`` outputs    late, early             +4.5, +3.3  +2.7, +1.9
``bist_dout``        late, early             +4.3, +2.1  +2.0, +1.1
==================== ======================= =========== ===========

The remaining few picoseconds come from the port drivers, which see a
lumped pin capacitance in the model and the pin's routed net in the block.

The models also carry setup arcs on ``core_rst_n`` and ``cfg_rst_n``. Like
every arc they count from the clock at the block's clock pin, while the
block bounds its reset paths with the clock latency ignored, so the two
disagree, and the model lets either reset arrive later than the block's
own bound does. Because each reset is released through a synchronizer, cut
these arcs (for example with ``set_false_path -through`` the block's reset
pins) and bound the reset nets yourself.

Insertion delay
---------------

``core_clk`` runs from its pin on a buffered trunk and an H-tree to four
quadrant taps, and the tree builder completes the branches below them. The
trees behind the clock gates use small buffers, and the routed tree was
balanced once more on its extracted wires. ``cfg_clk`` has a small tree of
its own. The specification caps every ``core_clk`` sink at 2.7 ns at the
slow corner, SRAM clock pins included. The figures below are in ns from
the clock pin, each taken midway between the early and late arrival.

Balance the flops at your side of each interface to the mean arrival at the
block's port flops of that interface (``make insertion-delay``).

============================== ========= ========= =========
Neighbour                      Clock     Slow (ns) Fast (ns)
============================== ========= ========= =========
carrier recovery (west)        core_clk  2.488     1.046
decoder (east)                 core_clk  2.487     1.069
register port master           cfg_clk   0.753     0.311
============================== ========= ========= =========

The port budgets count from the mean over all the block's flops of their
clock instead, which is 2.498 ns and 1.054 ns for ``core_clk`` and 0.752 ns
and 0.309 ns for ``cfg_clk``. The ``core_clk`` mean includes the 63 spare
flops. The interface means lie within 15 ps of it. The models' arcs hold the
block's real arrivals, so timing your top level with them accounts for the
difference. ``make insertion-delay`` traces no BIST port registers, so
balance your BIST controller to the ``core_clk`` mean over all flops, from
which its budgets count.

The table gives every group that the checks measure
(``build/sdm/insertion_delay_slow.log`` and ``insertion_delay_fast.log``,
and the sign-off report).

========== ============================ ====== ===== ===== ===== ===== ========================
Clock      Sinks                        Corner Count Min   Mean  Max   Source
========== ============================ ====== ===== ===== ===== ===== ========================
core_clk   symbol port flops            slow   27    2.485 2.488 2.494 ``make insertion-delay``
core_clk   symbol port flops            fast   27    1.036 1.046 1.048 ``make insertion-delay``
core_clk   symbol port clock gate       slow   1     1.849 1.849 1.849 ``make insertion-delay``
core_clk   symbol port clock gate       fast   1     0.784 0.784 0.784 ``make insertion-delay``
core_clk   LLR port flops               slow   64    2.447 2.487 2.519 ``make insertion-delay``
core_clk   LLR port flops               fast   64    1.023 1.069 1.081 ``make insertion-delay``
core_clk   LLR clock gates              slow   2     1.862 1.862 1.863 ``make insertion-delay``
core_clk   LLR clock gates              fast   2     0.820 0.820 0.820 ``make insertion-delay``
core_clk   all port registers           slow   186   2.441 2.486 \-    sign-off report
core_clk   all port registers           fast   186   \-    1.050 1.093 sign-off report
core_clk   all flops                    slow   7,373 2.403 2.498 2.573 ``make insertion-delay``
core_clk   all flops                    fast   7,373 0.987 1.054 1.122 ``make insertion-delay``
core_clk   SRAM read-port clock pins    slow   10    1.989 2.087 2.136 ``make insertion-delay``
core_clk   SRAM read-port clock pins    fast   10    0.838 0.898 0.933 ``make insertion-delay``
core_clk   SRAM write-port clock pins   slow   10    2.425 2.455 2.502 ``make insertion-delay``
core_clk   SRAM write-port clock pins   fast   10    1.007 1.036 1.073 ``make insertion-delay``
cfg_clk    register port flops          slow   83    0.703 0.753 0.794 ``make insertion-delay``
cfg_clk    register port flops          fast   83    0.291 0.311 0.331 ``make insertion-delay``
cfg_clk    register port clock gate     slow   1     0.038 0.038 0.038 ``make insertion-delay``
cfg_clk    register port clock gate     fast   1     0.017 0.017 0.017 ``make insertion-delay``
cfg_clk    register port flops          slow   83    0.693 0.742 \-    sign-off report
cfg_clk    register port flops          fast   83    \-    0.306 0.329 sign-off report
cfg_clk    all flops                    slow   144   0.702 0.752 0.794 ``make insertion-delay``
cfg_clk    all flops                    fast   144   0.290 0.309 0.331 ``make insertion-delay``
========== ============================ ====== ===== ===== ===== ===== ========================

The clock-gate rows are the gates whose enable comes from a port. Their
clock pins sit above the flops of their branch, so an input that reaches one
meets an earlier clock than at the port flops. The register port's gate
hangs on the net of the ``cfg_clk`` pin itself, ahead of the root buffer.
The SRAM rows count the functional and the BIST clock pin of each SRAM port,
which share one net.

A dash marks a figure that the sign-off report does not give. It gives the
mean over the registers on the port paths and the one register farthest
from it, which in this grade is the earliest at the slow corner and the
latest at the fast corner, for both clocks. The sign-off report and the
script extract the layout separately. The sign-off report's clock skew over
all flops is 0.171 ns and its port register skew 0.045 ns (``core_clk``)
and 0.049 ns (``cfg_clk``).

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low. Each is asserted
asynchronously and released through a two-flop synchronizer in every clock
that it clears, so you may release it at any time. Hold each low for at
least 32 ``cfg_clk`` cycles (640 ns) with both clocks running. They may be
asserted together or apart, in any order. With ``scan_mode`` at 1 the
synchronizers are bypassed and the resets reach the flops straight from
their pins. After a core reset, program the configuration, rewrite every
point in use, and set ``CTRL.run``.

Test
----

Every flop is a scan flop. Eight chains run from ``scan_in[n]`` to
``scan_out[n]``. In the ``shift`` mode hold ``scan_en`` and ``scan_mode`` at
1 and clock both ``core_clk`` and ``cfg_clk`` from one tester clock at
40 ns. The shift mode met setup and recovery with at least 1.950 ns to
spare at the slow corner, and hold with 0.084 ns at the fast corner. The
recovery figure is the slack against the resets' 7.5 ns bound, which in
this mode runs from the reset pins straight to the flops.

``scan_en`` reaches all 7,970 scan-enable pins (7,454 flops and 516 clock
gates) through a buffer tree of equal depth, five buffers from the pin to
every one of them. ``sdm_shift.sdc`` gives it 20 ns of input delay, half
the tester period, for your own enable tree. From that budget it reaches
every pin with at least 15.043 ns to spare in the 40 ns shift period at the
slow corner (``make scan-enable``). The 63 spare flops have their scan pins
tied low, so they are in no chain and off the tree.

====== ====== ===================================================================
Chain  Flops  Order
====== ====== ===================================================================
0      932    144 ``cfg_clk`` flops (the register port and the two
              ``cfg_clk`` reset synchronizers), then the lockup latch
              ``scan_lockup``, then 788 ``core_clk`` flops
1 to 5 932    ``core_clk`` flops
6, 7   931    ``core_clk`` flops
====== ====== ===================================================================

``scan_lockup`` is an ``sg13g2_dllrq_1`` latch, transparent while
``cfg_clk`` is low, which holds the last ``cfg_clk`` flop's bit for the
first ``core_clk`` flop behind it. Because chain 0 begins with ``cfg_clk``
flops, ``scan_in[0]`` is timed on ``cfg_clk``. No chain ends on a
synchronizer's first stage. The chains are listed flop by flop in
``build/sdm/scan_chains.txt``, and ``make scan-shift`` found that every
chain of the final netlist gives its pattern back after exactly its length.
Release 1.7 is placed and stitched anew in all three configurations, so
generate your pattern sets from its netlists, each configuration from its
own.

The BIST port runs the five SRAMs at speed on ``core_clk`` with 3.75 ns of
input and output delay. Hold ``bist_en`` at 0 in function. The memory
select and the read latency are in the interface document.

============== === ===== ==============================================
Port           Dir Width Use
============== === ===== ==============================================
``bist_en``    in  1     every SRAM takes its BIST pins
``bist_sel``   in  3     memory under test
``bist_port``  in  1     0 for port A, 1 for port B
``bist_men``   in  1     memory enable
``bist_wen``   in  1     write enable
``bist_ren``   in  1     read enable
``bist_addr``  in  8     word address
``bist_din``   in  32    write data
``bist_dout``  out 32    read data
============== === ===== ==============================================

Power and IR drop
-----------------

Power was measured on the workload run of the bench (``test=workload``,
136.0 us of traffic) at the typical corner, 1.2 V and 25 C. It is an
estimate, because the activity comes from a run without cell delays, which
leaves glitches out, and the SRAMs' share rests on their typical Liberty
tables.

======================== =========
Part                     Power
======================== =========
clock network            9.01 mW
sequential cells         16.16 mW
combinational cells      7.06 mW
SRAMs                    4.05 mW
total                    36.28 mW
======================== =========

Leakage is 0.012 mW of the total. The workload's stream enters an empty
block, so both FIFOs pass their words by their SRAMs, which draw 0.17 mW
together, and the point and hit SRAMs draw the other 3.88 mW. The run is
not a stream of one symbol per cycle. Its register set-up comes first, and
59.0% of its cycles carry a symbol (10,700 symbols in 18,134 cycles).

The total is the figure on which the power goal is judged, but it can
count the SRAMs short. Their Liberty gives the energy of a clock edge under
conditions on ``MEN``, ``WEN`` and ``REN`` together, and the power check
multiplies each pin's own fraction of time as if the pins were independent.
A port's ``REN`` or ``WEN`` is high exactly when its ``MEN`` is, so where
the enables are high for only part of the time the check counts fewer reads
and writes than took place. The point and hit SRAMs are enabled only for
tracked frames, and how many frames the run draws as tracked also moves
their share.

For a block that streams one symbol per cycle, take the full-rate figures
below (``make full-rate-goals``). They cover 8,000 cycles of the workload's
stream, from the 2,000th to the 10,000th LLR word, in which every cycle
carries a symbol and STATUS is polled as in the rest of the run. The second
figure counts each SRAM's clock energy from its accesses (enabled cycles
times the Liberty energy of a read or a write) in place of the check's
product (``build/power/full_rate_sram.txt``). Both are estimates.

=========================================== ==========
Full rate, 133 MHz                          Power
=========================================== ==========
power check                                 61.92 mW
SRAM clock energy from the accesses         61.92 mW
goal, each figure                           66.0 mW
=========================================== ==========

In every cycle of this window the point and hit SRAMs' ports are enabled
and the FIFOs' SRAMs are idle, so the two figures agree. The clock network
draws 11.12 mW of the total, the sequential cells 26.01 mW, the
combinational cells 12.00 mW and the SRAMs 12.80 mW.

Budget 61.9 mW for a block that streams one symbol per cycle into empty
FIFOs. A stream that keeps four or more symbols queued in the input
FIFO makes it write and read its SRAM in every cycle, and such a stream
drew 66.94 mW in run 19 with the SRAMs' clock energy from their accesses
(65.43 mW by the power check), on release 1.4's bench, whose workload
queued 107 words before it set ``run``. Budget that figure if your carrier
recovery can run ahead of a stalled block for long stretches.

The static IR drop was computed with an ideal source on each of the 24
``VDD`` and 23 ``VSS`` TopMetal1 straps. Over the whole workload run
``VDD`` drops 0.706 mV (0.059%) and ``VSS`` 0.729 mV (0.061%). At the
full-rate power ``VDD`` drops 1.04 mV (0.087%) and ``VSS`` 1.22 mV
(0.101%), against the specification's 3% for each rail.
This is an estimate too, because the SRAMs enter as abstracts that draw
their current at their pins. Your grid above TopMetal1 adds its own drop,
so budget the two together.

Changes since release 1.2
-------------------------

Release 1.3 has release 1.2's RTL, function, registers, outline, pins and
TopMetal1 straps (``make handoff-abstract``: 0 differences from release
1.0's abstract), but a new layout. Its clock tree uses small buffers, so the
clock arrives later: the ``core_clk`` mean over all flops rose from 2.038 to
2.267 ns at the slow corner (sign-off figures), and the symbol and LLR port
flops from about 2.00 to 2.23 ns. Balance your interface flops to the new
figures of Insertion delay. Every port budget counts from that mean, so the
budgets themselves are unchanged, and the clock-to-output and hold figures
below moved with the latency.

======================================== ======== ======== ======== ========
Boundary figure (ns)                     1.2 slow 1.3 slow 1.2 fast 1.3 fast
======================================== ======== ======== ======== ========
``sym_*`` inputs setup                   -0.402   -0.292   -0.069   -0.002
``sym_*`` inputs hold                    1.450    1.675    0.635    0.736
``llr_ready`` setup                      1.046    0.589    0.497    0.350
``llr_ready`` hold                       1.258    1.607    0.582    0.713
``reg_*`` inputs setup                   0.792    0.894    0.669    0.711
``reg_*`` inputs hold                    0.410    0.477    0.203    0.224
``sym_ready`` clock to output, late      2.866    3.536    1.162    1.394
``sym_ready`` clock to output, early     2.577    3.172    1.046    1.252
``llr_valid`` clock to output, late      3.281    3.521    1.319    1.421
``llr_valid`` clock to output, early     2.891    3.128    1.166    1.265
``llr_*`` outputs clock to output, late  3.281    3.521    1.319    1.421
``llr_*`` outputs clock to output, early 2.365    2.689    1.004    1.121
``reg_*`` outputs clock to output, late  1.642    1.589    0.654    0.617
``reg_*`` outputs clock to output, early 1.234    1.176    0.505    0.474
======================================== ======== ======== ======== ========

``llr_valid`` leaves 0.24 ns later than in release 1.2 at the slow corner,
all of it from the later clock: measured from the mean clock arrival it
leaves at 1.254 ns, against 1.243 ns in release 1.2. The metal-only wire of
release 1.2 on ``llr_valid`` is gone, since the layout is new.

Changes since release 1.1
-------------------------

Release 1.2 adds the sticky ``STATUS[4]``, ``llr_stalled``, which is set at
every ``core_clk`` edge at which ``llr_valid`` is high and ``llr_ready`` low
and cleared by a ``STATUS`` read, and ``ID[7:0]`` now reads 0x02
(``doc/interface.rst``, Register map). The change is in metal alone: every
cell, the fill, the clock tree, the pins, the outline and the TopMetal1
straps are release 1.1's, and new wiring on Metal1 to Metal5 connects 24 of
its spare cells (``runs/r13_release.rst``). A floorplan, grid and pin access
made for release 1.1 still fit, and ``make handoff-abstract`` finds no
difference from release 1.0's abstract.

The stall term taps ``llr_valid`` after its register and ``llr_ready``
after its input buffer, so only their boundary figures moved. Every other
figure of the models is unchanged.

======================================== ======== ======== ======== ========
Boundary figure (ns)                     1.1 slow 1.2 slow 1.1 fast 1.2 fast
======================================== ======== ======== ======== ========
``llr_valid`` clock to output, late      2.990    3.281    1.223    1.319
``llr_valid`` clock to output, early     2.668    2.891    1.094    1.166
``llr_ready`` setup                      0.929    1.046    0.460    0.497
``llr_ready`` hold                       1.356    1.258    0.610    0.582
======================================== ======== ======== ======== ========

The block still meets the 3.75 ns budgets of both ports in run 13. Time the
decoder's interface again with the
models of this release. Chain 5 is one flop longer (Test). The figures of
the other sections of the release 1.2 guide were from run 11 where they did
not name run 13, since the change moved none of them beyond the sign-off
command's 2% record bar.

Changes since release 1.0
-------------------------

The outline, the pins and the supply straps are exactly those of release
1.0, and the layout now places the pins from release 1.0's table.
``make handoff-abstract`` compares ``sdm.lef`` with that table
(``flow/pin_table.txt``) and found no difference in the outline, the 267
pins or their 312 shapes, the 47 straps included. A floorplan, pin access
and grid connection made for release 1.0 still fit.

Every clock gate now drives an ``sg13g2_buf_8`` placed beside it, which
keeps the gate's output within the clock-path limit. (In release 1.5 the
buffer is sized to its load, from ``sg13g2_buf_1`` to ``sg13g2_buf_8``.)
The clock arrivals rose with it, and the models changed with them, so
balance your flops and time your interfaces again with the figures and
models of this release.

============================ ======== ======== ======== ========
Mean clock arrival (ns)      1.0 slow 1.1 slow 1.0 fast 1.1 fast
============================ ======== ======== ======== ========
``core_clk``, all flops      1.880    1.981    0.800    0.831
``cfg_clk``, all flops       0.680    0.732    0.295    0.306
symbol port flops (west)     1.921    2.000    0.814    0.822
LLR port flops (east)        1.844    1.997    0.795    0.855
register port flops          0.683    0.736    0.296    0.308
============================ ======== ======== ======== ========

The figures of the Boundary timing table moved by up to 0.18 ns, most at the
setup of the ``sym_*`` inputs at the slow corner (-0.581 ns in release 1.0,
-0.402 ns now). The BIST inputs moved further, and their worst setup at the
slow corner is now -0.445 ns against 0.162 ns. The models' pins carry the
data transition limit, where release 1.0's carried 2.47 to 2.50 ns. In the
abstract, 52 inputs have a new ``ANTENNAGATEAREA``, ``cfg_clk`` among them,
and ``scan_en`` no longer carries a diode's ``ANTENNADIFFAREA``. The
outputs' figures are unchanged. Let your router's antenna repair read the
new abstract. Power rose from 48.8 mW to 50.3 mW, 0.9 mW of it in the clock
network.

Release 1.0's constraints set no transition limit and gave ``scan_en`` no
budget. Both modes now set the transition limits, and the ``shift`` mode
the ``scan_en`` budget, given under Clocks and constraints.
``sdm_func.sdc`` and ``sdm_shift.sdc`` carry them.

The layout now carries 63 groups of spare cells for a fix that changes metal
masks only, 819 cells in all. Each is named ``spare_cCC_rRR_KIND_N`` after
the column and row of its group, so ``get_cells spare_*`` finds them. Each
group holds one ``sg13g2_sdfrbpq_1`` flop, whose clock pin is on
``core_clk``, so the 63 flops are sinks of its tree. They are in no scan
chain. The cells' outputs are left open. ``sdm.v`` and ``sdm_lvs.v`` contain
all 819 cells, so your LVS and your timing see them.

The 150 MHz grade
-----------------

The 150 MHz grade is the same block, with the same RTL, function, outline,
pins, TopMetal1 straps, SRAM placement and spare groups, laid out for
``core_clk`` at 6.666 ns. Its figures come from ``make signoff GRADE=150``
in run 22, and ``make handoff-abstract GRADE=150`` found no difference from
release 1.0's abstract.

Views
    ``make handoff GRADE=150`` writes the grade's views into
    ``build/handoff_150/``, with the same names as the 133 MHz grade's
    (``sdm.gds``, ``sdm.lef``, both Liberty models, both netlists, both
    SPEF files, ``sdm_func.sdc``, ``sdm_shift.sdc`` and
    ``boundary_timing.txt``). Use one grade's set together. The layouts
    differ, so the models, netlists and parasitics of one grade do not
    describe the other. ``sdm.lef`` has the same pins and straps in both,
    but the antenna figures differ: 33 inputs give 0.1807 um2 and 94 give
    0.1092 um2. ``scan_en`` also carries an ``ANTENNADIFFAREA`` of
    2.0154 um2, from the antenna diode (``sg13g2_antennanp``) that the
    router's antenna repair placed on its net. ``cfg_clk`` gives 1.5210 um2,
    as in the 133 MHz grade. The netlists hold 46,324 cells, the five SRAMs
    and the diode included.

Clocks
    ``core_clk`` 6.666 ns with 0.225 ns of setup and 0.05 ns of hold
    uncertainty, ``cfg_clk`` 20 ns, both clocks 40 ns in the ``shift``
    mode, and derates of 0.95 and 1.05 on cells and nets. ``sdm_func.sdc``
    carries the period.

Port budgets
    Unchanged in nanoseconds, and counted from the mean clock arrival as in
    the 133 MHz grade: ``sym_*`` and ``sym_ready`` 3.4 ns, ``llr_*`` and
    ``llr_ready`` 3.75 ns, the register port 8 ns each way, the BIST port
    3.75 ns, and the scan ports as in the table of Clocks and constraints.
    Carrier recovery keeps 3.4 ns of the symbol port and the decoder
    3.75 ns of the LLR port, which leaves the block 3.27 ns and 2.92 ns of
    them at 6.666 ns.

Latency
    L is 15 cycles, as in the 133 MHz grade, and the rule is the same (see
    Latency).

Crossing bounds
    The paths of the crossing table are bounded to one ``core_clk`` period,
    6.666 ns, with the clock latency ignored and no hold check. The bound is
    shorter than either synchronizer's latency. In the ``shift`` mode the
    reset bound stays 7.5 ns.

Boundary timing (``build/handoff_150/boundary_timing.txt``, same terms as
the 133 MHz grade's table, worst port of each group):

==================== ======================= =========== ===========
Ports                Figure                  Slow (ns)   Fast (ns)
==================== ======================= =========== ===========
``sym_*`` inputs     setup                   -0.629      -0.170
``sym_*`` inputs     hold                    1.646       0.744
``llr_ready``        setup                   0.274       0.225
``llr_ready``        hold                    1.636       0.743
``reg_*`` inputs     setup                   0.813       0.678
``reg_*`` inputs     hold                    0.399       0.192
``bist_*`` inputs    setup                   -0.411      -0.118
``bist_*`` inputs    hold                    1.734       0.783
``sym_ready``        clock to output, late   3.140       1.289
``sym_ready``        clock to output, early  2.824       1.160
``llr_*`` outputs    clock to output, late   3.174       1.317
``llr_*`` outputs    clock to output, early  2.710       1.138
``reg_ack``,         clock to output, late   1.605       0.625
``reg_rdata``
``reg_ack``,         clock to output, early  1.279       0.509
``reg_rdata``
``bist_dout``        clock to output, late   3.520       1.443
``bist_dout``        clock to output, early  2.908       1.206
==================== ======================= =========== ===========

The worst differences of the models from the routed block, model less
block (``make handoff GRADE=150``, limit 10 ps):

==================== ======================= =========== ===========
Ports                Figure                  Slow (ps)   Fast (ps)
==================== ======================= =========== ===========
``sym_*`` inputs     setup, hold             -2.9, +3.2  -1.8, +2.0
``llr_ready``        setup, hold             -1.7, +1.8  -1.3, +1.5
``reg_*`` inputs     setup, hold             -3.0, +3.3  -1.8, +2.0
``bist_*`` inputs    setup, hold             -2.9, +3.2  -1.8, +2.0
``sym_ready``        late, early             +4.4, +1.6  +2.6, +1.6
``llr_*`` outputs    late, early             +4.7, +2.7  +2.5, +1.6
``reg_*`` outputs    late, early             +4.1, +3.0  +2.3, +1.7
``bist_dout``        late, early             +5.0, +2.8  +2.8, +1.6
==================== ======================= =========== ===========

Insertion delay (``make insertion-delay GRADE=150``, ns from the clock pin,
midway between the early and late arrival). Balance the flops at your side
of each interface to these means:

============================== ========= ========= =========
Neighbour                      Clock     Slow (ns) Fast (ns)
============================== ========= ========= =========
carrier recovery (west)        core_clk  2.170     0.924
decoder (east)                 core_clk  2.190     0.934
register port master           cfg_clk   0.792     0.326
============================== ========= ========= =========

========== ============================ ====== ===== ===== ===== =====
Clock      Sinks                        Corner Count Min   Mean  Max
========== ============================ ====== ===== ===== ===== =====
core_clk   all flops                    slow   7,373 2.106 2.177 2.243
core_clk   all flops                    fast   7,373 0.884 0.923 0.956
core_clk   symbol port flops            slow   27    2.161 2.170 2.176
core_clk   symbol port clock gate       slow   1     1.505 1.505 1.505
core_clk   LLR port flops               slow   64    2.166 2.190 2.198
core_clk   LLR clock gates              slow   2     1.516 1.517 1.517
core_clk   SRAM read-port clock pins    slow   10    1.720 1.762 1.791
core_clk   SRAM write-port clock pins   slow   10    2.067 2.141 2.186
cfg_clk    all flops                    slow   144   0.715 0.773 0.845
cfg_clk    all flops                    fast   144   0.295 0.318 0.346
cfg_clk    register port flops          slow   83    0.748 0.792 0.845
cfg_clk    register port flops          fast   83    0.303 0.326 0.346
cfg_clk    register port clock gate     slow   1     0.159 0.159 0.159
========== ============================ ====== ===== ===== ===== =====

The sign-off report's means over the port registers are 2.170 ns
(``core_clk``) and 0.764 ns (``cfg_clk``) at the slow corner. Every
``core_clk`` port register lies within 0.050 ns of its mean, and every
``cfg_clk`` one within 0.071 ns, the latest being
``u_cfg_port.req_pin``. The clock skew over all flops is 0.142 ns, and
every sink lies within the 2.7 ns cap.

Power and IR drop (workload run at 6.666 ns, typical corner, an estimate as
for the 133 MHz grade):

======================== =========
Part                     Power
======================== =========
clock network            11.30 mW
sequential cells         17.31 mW
combinational cells      7.68 mW
SRAMs                    3.55 mW
total                    39.84 mW
======================== =========

The FIFOs' SRAMs draw 0.19 mW of the SRAMs' share, and the point and hit
SRAMs 3.37 mW. 58.0% of the run's cycles carry a symbol (10,700 in 18,437
cycles). As in the 133 MHz grade, the total can count the SRAMs short.

Full-rate power over the same 8,000-cycle window as in the 133 MHz grade
(``make full-rate-goals GRADE=150``, ``build/power_150/full_rate_sram.txt``):

=========================================== ==========
Full rate, 150 MHz                          Power
=========================================== ==========
power check                                 66.92 mW
SRAM clock energy from the accesses         68.18 mW
goal, each figure                           75.0 mW
=========================================== ==========

Here the point and hit SRAMs are enabled in 89.6% of the window's cycles,
only for tracked frames, so the power check counts them short. Budget
68.2 mW for a block that streams one symbol per cycle into empty FIFOs. The
clock network draws 13.79 mW of the power check's total, the sequential
cells 28.15 mW, the combinational cells 13.28 mW and the SRAMs 11.70 mW.
For a stream that keeps a backlog in the input FIFO, run 19
gave 75.99 mW (74.53 mW by the power check) on release 1.4's bench.

The static IR drop over the whole run is 0.826 mV on ``VDD`` (0.069%) and
1.01 mV on ``VSS`` (0.084%). At the full-rate power it is 1.08 mV on
``VDD`` (0.090%) and 1.45 mV on ``VSS`` (0.121%), against 3% for each
rail.

Test
    The ``shift`` mode is the 133 MHz grade's. It met setup and recovery
    with at least 2.428 ns to spare at the slow corner and hold with
    0.096 ns at the fast corner, and ``scan_en`` reaches every pin with at
    least 15.467 ns to spare (``make scan-enable GRADE=150``). The chains
    are stitched for this layout (8 chains of 931 or 932 flops, listed in
    ``build/sdm_150/scan_chains.txt`` and checked by ``make scan-shift
    GRADE=150``), so pattern sets must come from this grade's netlist.

The compact derivative
----------------------

The compact derivative ``sdm_compact`` is the 133 MHz block in a smaller
die: the same RTL, function, registers, register port, clocks, port budgets,
resets, test access, layers and pin edges, with its own outline, pin places,
straps and layout. Build it with ``make GRADE=compact``; ``make handoff
GRADE=compact`` writes its views into ``build/handoff_compact/`` with the
same names as the block's. Use one layout's set together, because the
models, netlists and parasitics of one do not describe the other. Its
figures come from run 22's ``make signoff GRADE=compact``, and ``make
handoff-abstract GRADE=compact`` compares its ``sdm.lef`` with its own pin
table (``flow/pin_table_compact.txt``).

Outline and pins
    The die is 1,659.84 x 1,186.92 um (1.398:1), with the origin at the lower
    left corner, against the block's 1,795.20 x 1,281.42 um. Every pin keeps
    its edge, layer, shape and order.

    ====== ====== ===== ============================ ============================
    Edge   Layer  Pins  Span (um)                    Against the block
    ====== ====== ===== ============================ ============================
    west   Metal3 27    y 977.76 to 1,030.68         94.5 um lower
    east   Metal3 53    y 931.56 to 1,004.64         94.5 um lower, on the new
                                                     east edge (x 1,659.84)
    south  Metal2 185   x 714.72 to 973.92           unchanged
    ====== ====== ===== ============================ ============================

    The west and east pins keep their distance from the north edge, so that
    they stay beside the input FIFO and in the LLR FIFO's channel.
    ``core_clk`` is at x 844.32 and ``cfg_clk`` at x 912.48, as in the
    block. Of the 139 inputs, 67 give ``ANTENNAGATEAREA`` 0.1807 um2 and 54
    give 0.1092 um2. ``core_clk`` gives 1.4508 um2, as in the block, and
    ``cfg_clk`` 1.5080 um2 (the root buffer, an ``sg13g2_buf_4``, and the
    register port's three clock gates). Unlike in the 150 MHz grade, no port
    net holds an antenna diode.

Supplies
    ============ ========== ====== =========== ===================================
    Net          Layer      Straps Width (um)  Place
    ============ ========== ====== =========== ===================================
    VDD          TopMetal1  22     2.2         vertical, x 29.32 to 1,616.92
                                               every 75.6 um, y 11.12 to 1,175.8
    VSS          TopMetal1  21     2.2         vertical, x 67.12 to 1,579.12
                                               every 75.6 um, y 10.71 to 1,176.21
    ============ ========== ====== =========== ===================================

    The straps stand where the block's first 43 stand, and end 94.5 um
    lower. The block's last four straps (x from 1,654.72) have no
    counterpart.

Clocks, budgets, latency and crossings
    As in the 133 MHz block: ``core_clk`` 7.5 ns, ``cfg_clk`` 20 ns, the
    ``shift`` mode, the port budgets counted from the mean clock arrival,
    L of 15 cycles with the same rule, and the crossing bounds of one
    ``core_clk`` period. ``sdm_func.sdc`` and ``sdm_shift.sdc`` are the
    block's.

Boundary timing (``build/handoff_compact/boundary_timing.txt``, same terms as
the block's table, worst port of each group; every model lies within 10 ps of
the routed block):

==================== ======================= =========== ===========
Ports                Figure                  Slow (ns)   Fast (ns)
==================== ======================= =========== ===========
``sym_*`` inputs     setup                   -0.617      -0.156
``sym_*`` inputs     hold                    1.858       0.820
``llr_ready``        setup                   0.606       0.327
``llr_ready``        hold                    1.814       0.797
``reg_*`` inputs     setup                   0.871       0.704
``reg_*`` inputs     hold                    0.475       0.226
``bist_*`` inputs    setup                   -0.577      -0.173
``bist_*`` inputs    hold                    1.794       0.805
``sym_ready``        clock to output, late   3.266       1.322
``sym_ready``        clock to output, early  2.925       1.186
``llr_*`` outputs    clock to output, late   3.315       1.351
``llr_*`` outputs    clock to output, early  2.572       1.072
``reg_ack``,         clock to output, late   1.568       0.619
``reg_rdata``
``reg_ack``,         clock to output, early  1.202       0.485
``reg_rdata``
``bist_dout``        clock to output, late   3.530       1.421
``bist_dout``        clock to output, early  2.889       1.193
==================== ======================= =========== ===========

Insertion delay (``make insertion-delay GRADE=compact``, ns from the clock
pin, midway between the early and late arrival). Balance the flops at your
side of each interface to these means:

============================== ========= ========= =========
Neighbour                      Clock     Slow (ns) Fast (ns)
============================== ========= ========= =========
carrier recovery (west)        core_clk  2.230     0.931
decoder (east)                 core_clk  2.195     0.923
register port master           cfg_clk   0.725     0.298
============================== ========= ========= =========

========== ============================ ====== ===== ===== ===== =====
Clock      Sinks                        Corner Count Min   Mean  Max
========== ============================ ====== ===== ===== ===== =====
core_clk   all flops                    slow   7,368 2.150 2.211 2.267
core_clk   all flops                    fast   7,368 0.902 0.933 0.965
core_clk   symbol port flops            slow   27    2.196 2.230 2.237
core_clk   symbol port clock gate       slow   1     1.432 1.432 1.432
core_clk   LLR port flops               slow   64    2.190 2.195 2.219
core_clk   LLR clock gates              slow   2     1.364 1.432 1.499
core_clk   SRAM read-port clock pins    slow   10    1.751 1.764 1.787
core_clk   SRAM write-port clock pins   slow   10    2.148 2.169 2.196
cfg_clk    all flops                    slow   144   0.713 0.726 0.733
cfg_clk    all flops                    fast   144   0.296 0.299 0.303
cfg_clk    register port flops          slow   83    0.713 0.725 0.730
cfg_clk    register port flops          fast   83    0.296 0.298 0.300
cfg_clk    register port clock gate     slow   1     0.041 0.041 0.041
========== ============================ ====== ===== ===== ===== =====

The flops count the 58 spare flops. The sign-off report's mean over all
``core_clk`` flops is 2.204 ns at the slow corner, its clock skew 0.122 ns
and its port register skew 0.058 ns, and every sink lies within the 2.7 ns
cap.

Power and IR drop (the workload run at the typical corner, an estimate as for
the block):

======================== =========
Part                     Power
======================== =========
clock network            8.83 mW
sequential cells         16.32 mW
combinational cells      6.73 mW
SRAMs                    4.05 mW
total                    35.93 mW
======================== =========

=========================================== ==========
Full rate, 133 MHz                          Power
=========================================== ==========
power check                                 61.78 mW
SRAM clock energy from the accesses         61.78 mW
goal, each figure                           66.0 mW
=========================================== ==========

As in the block, the point and hit SRAMs' ports are enabled in every cycle
of the full-rate window and the FIFOs' SRAMs are idle, so the two figures
agree. Of the full-rate total the clock network draws 11.24 mW, the
sequential cells 26.31 mW, the combinational cells 11.42 mW and the SRAMs
12.80 mW. The static IR drop over the whole run is 1.155 mV on ``VDD``
(0.096%) and 0.840 mV on ``VSS`` (0.070%). At the full-rate power it is
1.89 mV on ``VDD`` (0.158%) and 1.23 mV on ``VSS`` (0.102%), against 3% for
each rail.

Test
    The ``shift`` mode is the block's. The chains are stitched for this
    layout (8 chains of 931 or 932 flops, listed in
    ``build/sdm_compact/scan_chains.txt`` and checked by ``make scan-shift
    GRADE=compact``), so pattern sets must come from its netlist. The
    layout carries 58 spare groups (754 cells) on the block's 150 um grid,
    against the block's 63.

What a chip that used the block must change
    - Make the block's place 1,659.84 x 1,186.92 um, and move the nets to
      the west and east pins 94.5 um down and those to the east pins to the
      new east edge. The south pins and every pin's order stay.
    - Connect your TopMetal2 grid to the 43 straps, which end 94.5 um lower
      than the block's, and drop the four eastern ones.
    - Balance your side of each interface to the means above. At the slow
      corner ``core_clk`` arrives 258 ps earlier than in the block at the
      west interface and 292 ps earlier at the east, and ``cfg_clk`` 28 ps
      earlier at the register port.
    - Take the Liberty models, netlists and parasitics of this layout. The
      netlists hold 44,953 cells, the five SRAMs included (the block's:
      46,353), with 709 hold buffers against the block's 2,101.
    - Scan patterns, the spare cells' places and names, and the antenna
      figures come from this layout. The registers, ``ID`` and the
      software interface are the block's.

Changes since release 1.6
-------------------------

Release 1.7 keeps release 1.6's outline, pins, TopMetal1 straps, layers,
SRAM placement and spare groups in all three configurations, and its
register map. ``make handoff-abstract`` compared each ``sdm.lef`` with its
pin table and found no difference (267 pins, with 312 shapes in both grades
and 308 in the derivative, the straps included), so a floorplan, pin access
and grid connection made for release 1.6 still fit. ``ID[7:0]`` still reads
0x02. The figures of release 1.6 below are those of run 20 (commit
23eb5f1) for the grades, whose layouts release 1.6 kept, and of run 21
(commit 88314ec) for the derivative.

Views and scan patterns
    The RTL changed, and all three configurations are laid out anew, with a
    new netlist, placement, clock tree and scan stitching. Replace every
    view of release 1.6 with the views of this release (GDS, LEF, both
    models, both netlists, both SPEF files and both SDC files), and time
    your interfaces again with the new models. The chains keep their
    lengths, but their order is new, so generate your scan patterns again
    from each configuration's new netlist. The antenna figures changed too,
    among them ``cfg_clk`` in the 133 MHz grade and the derivative (1.5210
    and 1.5080 um2, against 1.4066 um2 in both) and ``scan_en`` in the
    150 MHz grade, which now carries an antenna diode. Let your router's
    antenna repair read the new ``sdm.lef``.

Insertion delay and boundary timing
    In the 133 MHz grade ``core_clk`` arrives about 0.16 ns later at the port
    flops of both stream interfaces, and ``cfg_clk`` 42 ps later at the
    register port. In the 150 MHz grade the interface means moved by 28 ps
    at most. In the derivative ``core_clk`` arrives 48 ps earlier at the
    symbol port flops and 100 ps earlier at the LLR port flops, and
    ``cfg_clk`` 27 ps earlier at the register port. Balance your interface
    flops to the new means of Insertion delay, The 150 MHz grade and The
    compact derivative. The port budgets are unchanged. The boundary figures
    moved by up to 0.61 ns, most at the latest clock to output of
    ``bist_dout`` in the derivative. At the slow corner, with the largest
    moves of each configuration:

    ============================== ======= ======= ======= ======= ======= =======
    Slow corner (ns)               133 MHz         150 MHz         Derivative
    ------------------------------ --------------- --------------- ---------------
    Release                        1.6     1.7     1.6     1.7     1.6     1.7
    ============================== ======= ======= ======= ======= ======= =======
    carrier recovery (west) mean   2.327   2.488   2.198   2.170   2.278   2.230
    decoder (east) mean            2.336   2.487   2.201   2.190   2.295   2.195
    register port master mean      0.711   0.753   0.766   0.792   0.752   0.725
    ``sym_*`` inputs, setup        -0.886  -0.961  -0.766  -0.629  -0.806  -0.617
    ``sym_*`` inputs, hold         1.843   1.933   1.822   1.646   1.897   1.858
    ``llr_ready``, setup           0.565   0.368   0.155   0.274   0.264   0.606
    ``llr_ready``, hold            1.683   1.870   1.619   1.636   1.480   1.814
    ``llr_*`` outputs, late        3.376   3.743   3.205   3.174   3.178   3.315
    ``bist_dout``, late            3.594   3.798   3.538   3.520   4.144   3.530
    ``bist_dout``, early           2.916   3.107   2.759   2.908   2.970   2.889
    ============================== ======= ======= ======= ======= ======= =======

Power
    The 150 MHz grade draws 39.84 mW over the workload run and 68.18 mW at
    full rate with the SRAMs' clock energy from their accesses, against
    38.84 and 67.14 mW. The 133 MHz grade and the derivative draw less
    than in release 1.6 (36.28 and 35.93 mW over the run, 61.92 and
    61.78 mW at full rate). Take the new figures for your power budget.

Weight refresh
    A ring whose snapshot variance lies above 2^20 now gets the weight 1 at
    a refresh, where release 1.6 gave it 0 (Demapper interface, Weight
    refresh). Software that relied on reading a weight of 0 after a refresh
    sees 1. A weight of 0 written by software stays as written.

Reset
    The clock gates of the registers that have a reset (the register map,
    the register file and the ring state, 428 of the 516 gates) now also
    open while the core reset holds. Keep both clocks running through every
    reset, as the minimum lengths in Resets already require, so that these
    registers start from their reset values in simulation. A simulator
    applies an asynchronous reset at an edge of the reset or of the clock,
    and a register behind a closed gate could keep the value that it
    powered up with. In silicon the reset acts by level.

Changes since release 1.4
-------------------------

Release 1.5 keeps release 1.4's outline, pins, TopMetal1 straps, layers,
SRAM placement, spare groups, resets, test access, registers and register
port in both grades. ``make handoff-abstract`` compares each grade's
``sdm.lef`` with release 1.0's pin table and found no difference (267 pins
and 312 shapes, the 47 straps included), so a floorplan, pin access and
grid connection made for release 1.4 still fit. ``ID[7:0]`` still reads
0x02, so software cannot tell the two releases apart by it. The figures of
release 1.4 below are those of run 18 (commit 40c4c26).

Latency
    Both stream FIFOs now pass a word by their SRAMs while the SRAMs hold
    none, so L falls from 21 to 15 ``core_clk`` cycles in both grades (see
    Latency). Change everything on your top level that assumed 21 cycles
    from a symbol to its LLR word, for example a delay line that aligns
    frame or ring flags with the LLR words, a frame timer of the decoder
    or a watchdog. A word can still come later than L, and the interface
    document (Demapper interface, Latency) gives the rule edge by edge.
    Nothing else at the stream ports changes: ``sym_ready``'s rule, the LLR
    handshake, the capacities (260 symbols in, 261 words out) and one
    symbol per cycle.

Views and scan patterns
    Both grades are laid out anew, with a new placement, clock tree and
    scan stitching. Replace every view of release 1.4 with the views of
    this release (GDS, LEF, both models, both netlists, both SPEF files and
    both SDC files), and time your interfaces again with the new models.
    The chain lengths are unchanged (932 and 931 flops), but the chains
    are stitched anew on the new placement, so generate your pattern sets
    again from each grade's new netlist. The antenna figures of the inputs changed, among
    them ``cfg_clk`` (1.4066 um2 at 133 MHz and 1.5210 um2 at 150 MHz,
    against 1.1232 um2), so let your router's antenna repair read the new
    ``sdm.lef``.

Insertion delay
    The mean ``core_clk`` arrival at the port flops rose by about 0.1 ns in
    the 133 MHz grade and fell by about 0.1 ns in the 150 MHz grade.
    Balance your interface flops to the new means:

    ============================ ========= ======= ======= ======= =======
    Interface, slow corner (ns)  Clock     133 1.4 133 1.5 150 1.4 150 1.5
    ============================ ========= ======= ======= ======= =======
    carrier recovery (west)      core_clk  2.231   2.327   2.290   2.198
    decoder (east)               core_clk  2.230   2.336   2.315   2.201
    register port master         cfg_clk   0.723   0.711   0.757   0.766
    all flops                    core_clk  2.229   2.326   2.301   2.207
    ============================ ========= ======= ======= ======= =======

    In the 150 MHz grade the register port flops spread further (0.712 to
    0.821 ns against 0.725 to 0.803 ns), and ``reg_ack`` and ``req_pin``
    no longer have a delay buffer on their clock pin.

Boundary timing
    The boundary figures moved with the new layouts by up to 0.59 ns, most
    at the setup of the ``sym_*`` inputs at 133 MHz and at the clock to
    output of ``sym_ready`` at 150 MHz. The port budgets are unchanged. At
    the slow corner:

    ========================================== ======= ======= ======= =======
    Boundary figure, slow corner (ns)          133 1.4 133 1.5 150 1.4 150 1.5
    ========================================== ======= ======= ======= =======
    ``sym_*`` inputs, setup                    -0.292  -0.886  -0.837  -0.766
    ``sym_*`` inputs, hold                     1.675   1.843   1.823   1.822
    ``llr_ready``, setup                       0.589   0.565   0.097   0.155
    ``llr_ready``, hold                        1.607   1.683   1.588   1.619
    ``reg_*`` inputs, setup                    0.894   0.878   0.884   0.871
    ``reg_*`` inputs, hold                     0.477   0.481   0.423   0.320
    ``sym_ready``, clock to output, late       3.536   3.331   3.435   3.055
    ``sym_ready``, clock to output, early      3.172   2.996   3.034   2.749
    ``llr_*`` outputs, clock to output, late   3.521   3.376   3.389   3.205
    ``llr_*`` outputs, clock to output, early  2.689   2.822   2.758   2.751
    ``reg_*`` outputs, clock to output, late   1.589   1.538   1.661   1.656
    ``reg_*`` outputs, clock to output, early  1.176   1.249   1.250   1.230
    ========================================== ======= ======= ======= =======

Power
    With the SRAMs' clock energy counted from their accesses, the block
    draws 62.23 mW at 133 MHz and 67.14 mW at 150 MHz at one symbol per
    cycle, against 84.39 and 96.02 mW in release 1.4 (by the power check
    62.23 and 65.88 mW, against 82.88 and 94.56 mW). Over the whole
    workload run the power check gives 36.38 and 38.84 mW, against 45.52
    and 50.94 mW. The FIFOs' SRAMs are no longer written and read for every
    word of a stream that enters an empty block. Lower your power budget to
    the figures of Power and IR drop and of The 150 MHz grade, and keep the
    higher figure for a stream that builds a backlog. The IR drop at full
    rate is at most 0.098% of the supply. All are estimates.

