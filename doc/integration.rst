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

The sections below give the 133 MHz grade of release 1.4; the 150 MHz grade
has a section of its own (The 150 MHz grade), with every figure that differs,
and the release 1.5 candidate a last section (The release 1.5 candidate),
with what changes for the neighbours: the latency and the power.
Both grades have the same outline, pins, straps, layers, resets, test
access and register port. The 133 MHz grade's figures come from run 18 at
commit 40c4c26 (release 1.4), ``make signoff`` from an empty build folder:
the sign-off report of that build, the project's own checks on it and ``make
handoff`` on its routed layout. Its layout and views equal release 1.3's
(run 15, commit ff19484) byte for byte, the GDS time stamps aside, so only
the power and IR drop moved. Figures marked as
estimates rest on the SRAMs' abstracts or on their Liberty tables at the
typical corner.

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
hold 46,706 cells, the five SRAMs included.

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
every pin's position. These figures are from ``sdm.lef`` of run 11's
layout (commit 8fa1849).

Each input pin carries ``ANTENNAGATEAREA``, the sum of the gate areas of the
cell inputs on its net, and each output pin carries ``ANTENNADIFFAREA``,
that of its driver. A pin whose net holds an antenna diode would also carry
the diode's diffusion area as ``ANTENNADIFFAREA``, but no port net of this
build has one. Most inputs have one cell at the pin, so 83 of the 139 give
0.1807 um2 (an ``sg13g2_buf_1``) and 44 give 0.1092 um2 (a delay cell).
Every output gives 0.7086 um2. The largest are ``core_clk`` (1.4508 um2, the
root buffer of its tree) and ``cfg_clk`` (1.1232 um2, the root buffer of its
tree and one clock gate). The pins also carry the block's own metal on their
nets (``ANTENNAPARTIALMETALAREA`` and ``ANTENNAMAXAREACAR``). Let your
router's antenna repair read these figures, and put any diode it needs on
your side of the pin.

``make handoff`` writes these figures from the cells' LEFs in place of those
of the layout tool's own abstract, which gave ``cfg_clk`` only 0.7254 um2,
the root buffer's input. Take them from ``sdm.lef`` and not from an abstract
written afresh from the database.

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
signals over the block on TopMetal2 only. The sign-off run of run 11
(commit 8fa1849) found no signal wire of the block above Metal5.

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
whose latest clock to output is 3.260 ns at the slow corner
(``bist_dout[26]`` on run 11's layout, commit 8fa1849).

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

Both modes limit the transition on every data net to 0.64 ns and on every
pin of both clock trees, the clock pins included, to 0.2 ns. The models give
every input a ``max_transition`` of 0.61 to 0.64 ns, lowest at ``scan_en``,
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

Boundary timing
---------------

The table gives the block's own routed timing at its pins, at each corner,
under ``func.sdc``, from run 18 (commit 40c4c26). Times are
from the clock edge at the block's clock pin and include the clock
uncertainty. Setup is the time an input must arrive before the capturing
edge (negative where the block's clock latency gives room past it), hold the
time it must stay stable after the edge, and the clock-to-output times are
the latest and earliest arrival at the output pin. Each entry is the worst
port of its group.

==================== ======================= =========== ===========
Ports                Figure                  Slow (ns)   Fast (ns)
==================== ======================= =========== ===========
``sym_*`` inputs     setup                   -0.292      -0.002
``sym_*`` inputs     hold                    1.675       0.736
``llr_ready``        setup                   0.589       0.350
``llr_ready``        hold                    1.607       0.713
``reg_*`` inputs     setup                   0.894       0.711
``reg_*`` inputs     hold                    0.477       0.224
``sym_ready``        clock to output, late   3.536       1.394
``sym_ready``        clock to output, early  3.172       1.252
``llr_*`` outputs    clock to output, late   3.521       1.421
``llr_*`` outputs    clock to output, early  2.689       1.121
``reg_ack``,         clock to output, late   1.589       0.617
``reg_rdata``
``reg_ack``,         clock to output, early  1.176       0.474
``reg_rdata``
==================== ======================= =========== ===========

``make handoff`` times these figures from each Liberty model in a wrapper
and compares them, port by port, with the routed block under the same
constraints. It fails if one differs by more than 10 ps. In run 18
(commit 40c4c26) the worst differences, model less block, were
these.

==================== ======================= =========== ===========
Ports                Figure                  Slow (ps)   Fast (ps)
==================== ======================= =========== ===========
``sym_*`` inputs     setup, hold             -1.4, +1.5  -0.6, +0.7
``llr_ready``        setup, hold             -1.1, +1.2  -0.5, +0.6
``reg_*`` inputs     setup, hold             -1.3, +1.7  -0.5, +0.7
``bist_*`` inputs    setup, hold             -1.4, +1.5  -0.6, +0.7
``sym_ready``        late, early             +2.8, +1.4  +1.4, +0.6
``llr_*`` outputs    late, early             +3.3, +1.4  +1.2, +0.6
``reg_*`` outputs    late, early             +2.5, +1.6  +1.0, +0.7
``bist_dout``        late, early             +3.2, +1.4  +1.4, +0.6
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
its own. The specification caps every
``core_clk`` sink at 2.7 ns at the slow corner, SRAM clock pins included.
The figures below are in ns from the clock pin, each taken midway between
the early and late arrival.

Balance the flops at your side of each interface to the mean arrival at the
block's port flops of that interface (run 18, commit 40c4c26,
``make insertion-delay``).

============================== ========= ========= =========
Neighbour                      Clock     Slow (ns) Fast (ns)
============================== ========= ========= =========
carrier recovery (west)        core_clk  2.231     0.922
decoder (east)                 core_clk  2.230     0.934
register port master           cfg_clk   0.723     0.294
============================== ========= ========= =========

The port budgets count from the mean over all the block's flops of their
clock instead, which is 2.229 ns and 0.917 ns for ``core_clk`` and 0.734 ns
and 0.298 ns for ``cfg_clk``. The ``core_clk`` mean includes the 63 spare
flops. The interface means lie within 17 ps of it. The models' arcs hold the
block's real arrivals, so timing your top level with them accounts for the
difference. ``make insertion-delay`` traces no BIST port registers, so
balance your BIST controller to the ``core_clk`` mean over all flops, from
which its budgets count.

The table gives every group that the checks measure, all from run 18
(commit 40c4c26).

========== ============================ ====== ===== ===== ===== ===== ========================
Clock      Sinks                        Corner Count Min   Mean  Max   Source
========== ============================ ====== ===== ===== ===== ===== ========================
core_clk   symbol port flops            slow   27    2.228 2.231 2.276 ``make insertion-delay``
core_clk   symbol port flops            fast   27    0.915 0.922 0.934 ``make insertion-delay``
core_clk   symbol port clock gate       slow   1     1.564 1.564 1.564 ``make insertion-delay``
core_clk   symbol port clock gate       fast   1     0.653 0.653 0.653 ``make insertion-delay``
core_clk   LLR port flops               slow   64    2.214 2.230 2.297 ``make insertion-delay``
core_clk   LLR port flops               fast   64    0.903 0.934 0.941 ``make insertion-delay``
core_clk   LLR clock gates              slow   2     1.537 1.537 1.537 ``make insertion-delay``
core_clk   LLR clock gates              fast   2     0.657 0.657 0.657 ``make insertion-delay``
core_clk   all port registers           slow   185   \-    2.267 2.343 sign-off report
core_clk   all port registers           fast   185   \-    0.962 0.985 sign-off report
core_clk   all flops                    slow   7,373 2.137 2.229 2.300 ``make insertion-delay``
core_clk   all flops                    fast   7,373 0.859 0.917 0.960 ``make insertion-delay``
core_clk   SRAM read-port clock pins    slow   10    1.816 1.827 1.843 ``make insertion-delay``
core_clk   SRAM read-port clock pins    fast   10    0.748 0.765 0.772 ``make insertion-delay``
core_clk   SRAM write-port clock pins   slow   10    2.185 2.209 2.233 ``make insertion-delay``
core_clk   SRAM write-port clock pins   fast   10    0.895 0.913 0.930 ``make insertion-delay``
cfg_clk    register port flops          slow   83    0.701 0.723 0.731 ``make insertion-delay``
cfg_clk    register port flops          fast   83    0.288 0.294 0.298 ``make insertion-delay``
cfg_clk    register port clock gate     slow   1     0.033 0.033 0.033 ``make insertion-delay``
cfg_clk    register port clock gate     fast   1     0.014 0.014 0.014 ``make insertion-delay``
cfg_clk    register port flops          slow   83    0.695 0.731 \-    sign-off report
cfg_clk    register port flops          fast   83    0.289 0.301 \-    sign-off report
cfg_clk    all flops                    slow   144   0.701 0.734 0.762 ``make insertion-delay``
cfg_clk    all flops                    fast   144   0.288 0.298 0.309 ``make insertion-delay``
========== ============================ ====== ===== ===== ===== ===== ========================

The clock-gate rows are the gates whose enable comes from a port. Their
clock pins sit above the flops of their branch, so an input that reaches one
meets an earlier clock than at the port flops. The register port's gate sits
behind the root buffer of the ``cfg_clk`` tree, ahead of the rest of it.
The SRAM rows count the functional and the BIST clock pin of each SRAM port,
which share one net.

A dash marks a figure that the sign-off report does not give. It gives the
mean over the registers on the port paths and the one register farthest
from it, which is the latest for ``core_clk`` and the earliest for
``cfg_clk``. The sign-off report and the script extract the layout
separately.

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
40 ns. In run 18 (commit 40c4c26) the shift mode met setup and recovery
with at least 2.11 ns to spare at the slow corner, and hold with 0.063 ns at
the fast corner. The recovery figure is the slack against the
resets' 7.5 ns bound, which in this mode runs from the reset pins straight
to the flops.

``scan_en`` reaches all 7,970 scan-enable pins (7,454 flops and 516 clock
gates) through a buffer tree of equal depth, five buffers from the pin to
every one of them. ``sdm_shift.sdc`` gives it 20 ns of input delay, half
the tester period, for your own enable tree. From that budget it reaches
every pin with at least 15.316 ns to spare in the 40 ns shift period at the
slow corner (run 18, ``make scan-enable``). The 63 spare flops have their
scan pins tied low, so they are in no chain and off the tree.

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
synchronizer's first stage. The chain lengths are from run 18 (release
1.4), whose final netlist passed the scan shift simulation. Release 1.3 is
placed and stitched anew, and ``STATUS.llr_stalled`` is an ordinary
register of ``sdm_regs`` in its chains, so pattern sets of earlier releases
must be generated again from its netlist.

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

Power was measured in run 18 (commit 40c4c26) on the workload run of
the bench (``test=workload``, 136.4 us of traffic) at the typical corner,
1.2 V and 25 C. It is an estimate, because the activity comes from a run
without cell delays, which leaves glitches out, and the SRAMs' share rests
on their Liberty tables.

======================== =========
Part                     Power
======================== =========
clock network            9.93 mW
sequential cells         16.36 mW
combinational cells      7.13 mW
SRAMs                    12.10 mW
total                    45.52 mW
======================== =========

Leakage is 0.012 mW of the total. Release 1.3 drew 45.77 mW on the bench
before its lock set the ``cfg_clk`` phase, and release 1.2 50.46 mW, of
which 14.38 mW in the clock network.

The total is the figure on which the power goal is judged, but it counts
the SRAMs short. Their Liberty gives the energy of a clock edge under
conditions on ``MEN``, ``WEN`` and ``REN`` together, and the power check
multiplies each pin's own fraction of time as if the pins were independent.
A port's ``REN`` or ``WEN`` is high exactly when its ``MEN`` is, and the
enables are high only while the stream runs, so over the whole run the
check counts about 0.59 of the SRAMs' reads and writes. Two more figures
stand beside it, both estimates (run 18, ``make power-windows``):

- **Workload, summed over windows: 53.3 mW.** The power check over the
  set-up, the stream and the four cycles after it, in each of which the
  FIFO SRAMs' enables are steady. With every SRAM's clock energy counted
  from its accesses (enabled cycles times the Liberty energy of a read or a
  write), the whole run gives 54.2 mW.
- **One symbol per cycle: 82.9 mW**, and 84.4 mW with the SRAMs' clock
  energy counted from their accesses. The power check over 8,000 cycles of
  the stream, from the 2,000th to the 10,000th LLR word (``make
  power-stream``), in which every cycle carries a symbol and STATUS is
  polled as in the rest of the run. The point and hit SRAMs are enabled
  only for tracked frames, 85% of this window, so the check counts them
  short here too.

Budget 84.4 mW for a block that streams one symbol per cycle. The workload
run is not such a stream: its register set-up comes first, and 58.8% of its
cycles carry a symbol (10,700 symbols in 18,190 cycles). Every figure also
depends on how many of the frames the run draws as tracked, since tracking
accounts for most of the point and hit SRAMs' power.

The static IR drop of run 18 (commit 40c4c26) was computed at the power
check's figure with an ideal source on each of the 24 ``VDD`` and 23
``VSS`` TopMetal1 straps. ``VDD`` drops 0.72 mV (0.0598%) and ``VSS``
0.80 mV (0.0663%), against the specification's 3% for each rail. This is an estimate
too, because the SRAMs enter as abstracts that draw their current at their
pins. Your grid above TopMetal1 adds its own drop, so budget the two
together.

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
the other sections are from run 11 where they do not name run 13; the change
moved none of them beyond the sign-off command's 2% record bar.

Changes since release 1.0
-------------------------

The outline, the pins and the supply straps are exactly those of release
1.0, and the layout now places the pins from release 1.0's table.
``make handoff-abstract`` compares ``sdm.lef`` with that table
(``flow/pin_table.txt``) and found no difference in the outline, the 267
pins or their 312 shapes, the 47 straps included. A floorplan, pin access
and grid connection made for release 1.0 still fit.

Every clock gate now drives an ``sg13g2_buf_8`` placed beside it, which
keeps the gate's output within the clock-path limit. The clock arrivals rose
with it, and the models changed with them, so balance your flops and time
your interfaces again with the figures and models of this release.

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
pins, TopMetal1 straps, SRAM placement and spare groups
(``make handoff-abstract GRADE=150``: no difference from release 1.0's
abstract), laid out for ``core_clk`` at 6.666 ns. Its figures come from run 18
(``runs/r18_release.rst``), ``make signoff GRADE=150`` at commit 40c4c26
from an empty build folder, whose layout and views equal run 16's
(``runs/r16_speed_grade.rst``) byte for byte, the GDS time stamps aside. It
is signed off in release 1.4 with the 133 MHz grade.

Views
    ``make handoff GRADE=150`` writes the grade's views into
    ``build/handoff_150/``, with the same names as the 133 MHz grade's
    (``sdm.gds``, ``sdm.lef``, both Liberty models, both netlists, both
    SPEF files, ``sdm_func.sdc``, ``sdm_shift.sdc`` and
    ``boundary_timing.txt``). Use one grade's set together: the layouts
    differ, so the models, netlists and parasitics of one grade do not
    describe the other. ``sdm.lef`` has the same pins and straps in both.

Clocks
    ``core_clk`` 6.666 ns with 0.225 ns of setup and 0.05 ns of hold
    uncertainty; ``cfg_clk`` 20 ns; both clocks 40 ns in the ``shift``
    mode; derates 0.95 and 1.05 on cells and nets. ``sdm_func.sdc`` carries
    the period.

Port budgets
    Unchanged in nanoseconds, and counted from the mean clock arrival as in
    the 133 MHz grade: ``sym_*`` and ``sym_ready`` 3.4 ns, ``llr_*`` and
    ``llr_ready`` 3.75 ns, the register port 8 ns each way, the BIST port
    3.75 ns, and the scan ports as in the table of Clocks and constraints.
    At 6.666 ns, carrier recovery keeps 3.27 ns of the cycle for its own
    side, and the decoder 2.92 ns.

Crossing bounds
    The paths of the crossing table are bounded to one ``core_clk`` period,
    6.666 ns, with the clock latency ignored and no hold check. The bound is
    shorter than either synchronizer's latency.

Boundary timing (run 18, ``build/handoff_150/boundary_timing.txt``; same
terms as the 133 MHz grade's table, worst port of each group):

==================== ======================= =========== ===========
Ports                Figure                  Slow (ns)   Fast (ns)
==================== ======================= =========== ===========
``sym_*`` inputs     setup                   -0.837      -0.227
``sym_*`` inputs     hold                    1.823       0.776
``llr_ready``        setup                   0.097       0.135
``llr_ready``        hold                    1.588       0.727
``reg_*`` inputs     setup                   0.884       0.708
``reg_*`` inputs     hold                    0.423       0.209
``bist_*`` inputs    setup                   -0.415      -0.104
``bist_*`` inputs    hold                    1.879       0.802
``sym_ready``        clock to output, late   3.435       1.375
``sym_ready``        clock to output, early  3.034       1.215
``llr_*`` outputs    clock to output, late   3.389       1.364
``llr_*`` outputs    clock to output, early  2.758       1.153
``reg_ack``,         clock to output, late   1.661       0.652
``reg_rdata``
``reg_ack``,         clock to output, early  1.250       0.508
``reg_rdata``
``bist_dout``        clock to output, late   3.860       1.514
``bist_dout``        clock to output, early  2.950       1.204
==================== ======================= =========== ===========

Every figure of both models lies within 3.7 ps of the routed block (``make
handoff GRADE=150``, limit 10 ps).

Insertion delay (run 18, ``make insertion-delay``; ns from the clock pin,
midway between the early and late arrival). Balance the flops at your side of
each interface to these means:

============================== ========= ========= =========
Neighbour                      Clock     Slow (ns) Fast (ns)
============================== ========= ========= =========
carrier recovery (west)        core_clk  2.290     0.940
decoder (east)                 core_clk  2.315     0.967
register port master           cfg_clk   0.757     0.310
============================== ========= ========= =========

========== ============================ ====== ===== ===== ===== =====
Clock      Sinks                        Corner Count Min   Mean  Max
========== ============================ ====== ===== ===== ===== =====
core_clk   all flops                    slow   7,373 2.190 2.301 2.363
core_clk   all flops                    fast   7,373 0.889 0.942 0.973
core_clk   symbol port flops            slow   27    2.257 2.290 2.302
core_clk   LLR port flops               slow   64    2.295 2.315 2.346
core_clk   SRAM read-port clock pins    slow   10    1.816 1.885 1.932
core_clk   SRAM write-port clock pins   slow   10    2.257 2.286 2.311
cfg_clk    all flops                    slow   144   0.665 0.752 0.803
cfg_clk    register port flops          slow   83    0.725 0.757 0.803
cfg_clk    register port flops          fast   83    0.296 0.310 0.330
========== ============================ ====== ===== ===== ===== =====

The sign-off command's means over the port registers are 2.338 ns
(``core_clk``) and 0.750 ns (``cfg_clk``) at the slow corner, with every
port register within 0.052 ns of its mean, and its clock skew over all flops
is 0.170 ns. Every sink lies within the 2.7 ns cap. The register port's
``reg_ack`` and ``req_pin`` each have a delay buffer on their clock pin,
which holds them at the ``cfg_clk`` mean.

Power and IR drop (run 18, workload run at 6.666 ns, typical corner; an
estimate, as for the 133 MHz grade):

======================== =========
Part                     Power
======================== =========
clock network            11.23 mW
sequential cells         18.32 mW
combinational cells      8.06 mW
SRAMs                    13.33 mW
total                    50.94 mW
======================== =========

The total is 6.7% above run 16's 47.75 mW, because the locked bench now
draws the workload's untracked frames in another order, and the run tracks
9,715 symbols where run 16's tracked 7,345. 57.9% of the run's cycles carry
a symbol (10,700 in 18,491 cycles). As in the 133 MHz grade, the total
counts the SRAMs short. Summed over the set-up, the stream and what
follows, the workload draws 59.8 mW (60.8 mW with the SRAMs' clock energy
from their accesses). For a stream of one symbol per cycle, budget 96.0 mW:
the power check gives 94.6 mW over 8,000 cycles of the stream, and 96.0 mW
with the SRAMs' clock energy from their accesses.

The static IR drop at the power check's figure, with an ideal source on
every TopMetal1 strap, is 0.96 mV on ``VDD`` (0.080%) and 1.04 mV on
``VSS`` (0.086%), against 3% for each rail.

Test
    The ``shift`` mode is the 133 MHz grade's. In run 18 it met setup with
    2.346 ns to spare at the slow corner and hold with 0.085 ns at the fast
    corner. The scan chains are stitched anew for this layout (8 chains of
    931 or 932 flops, ``make scan-shift GRADE=150``), so pattern sets must
    come from this grade's netlist.


The release 1.5 candidate
-------------------------

The candidate (run 19) keeps release 1.4's outline, pins, straps, layers,
SRAM placement, resets, test access and register port, in both grades. Its
views come from ``make handoff`` on the new layouts like release 1.4's.
What changes for the neighbours:

Latency
    Both stream FIFOs pass a word by their SRAMs while the SRAMs hold none,
    so a symbol accepted into an empty, running block gives its LLR word
    15 ``core_clk`` cycles later, in both grades and at every lane count
    (release 1.4: 21). A word never comes earlier than that, or earlier
    than the cycle after the decoder takes the word before it. It comes
    later while ``run`` is low or ``hold`` stops the frame, by one cycle for
    each slot access and by the drain of each configuration write, while
    the LLR FIFO is full, and by three cycles while a FIFO has stored words
    (after a backlog of four or more symbols, until input gaps empty it).
    The interface document (Latency) gives the rule edge by edge. Nothing
    else at the stream ports changes: ``sym_ready``'s rule, the LLR
    handshake, the capacities (260 symbols in, 261 words out) and one
    symbol per cycle.

Power
    At one symbol per cycle, over 8,000 cycles of the workload's stream
    entering an empty block (the bench's workload), the block draws 62.2 mW at 133 MHz
    (62.2 mW with the SRAMs' clock energy counted from their accesses) and
    65.9 mW at 150 MHz (67.1 mW), against 84.4 and 96.0 mW in release 1.4.
    Budget 66.0 mW and 75.0 mW, the candidate's goals. A stream that keeps
    a backlog in the input FIFO keeps its SRAM busy, as release 1.4's
    bench workload did: 66.9 and 76.0 mW (65.4 and 74.5 mW from the power
    check alone). Over the whole workload run the power
    check gives 36.4 and 38.8 mW. The IR drop at the full-rate power is
    1.18 mV (0.098%) and 1.07 mV (0.089%). All are estimates, on the SRAMs'
    typical Liberty tables and a run without cell delays (run 19).

Timing
    Setup slack at the slow corner is +0.482 ns at 7.5 ns and +0.254 ns at
    6.666 ns, hold +0.058 and +0.093 ns; the clock skew is 0.179 and
    0.157 ns and the port register skew 0.054 and 0.063 ns, and the mean
    ``core_clk`` arrival at the flops 2.315 and 2.198 ns (run 19). Take the
    boundary timing and insertion delays from the candidate's own hand-off
    views (``make handoff``), not from the tables above, which are release
    1.4's.
