Demapper integration
====================

``sdm`` is delivered as a flat hard block of 1,795.20 x 1,281.42 um in IHP
SG13G2 for the top level of the demodulator. It runs ``core_clk`` at 7.5 ns
and the register port's ``cfg_clk`` at 20 ns, takes its symbols from carrier
recovery on the west edge and gives its LLRs to the decoder on the east edge.
This guide tells you what your top level must provide and keep. The ports,
registers and their behaviour are in the interface document (Demapper
interface), and the implementation is in the design plan (Demapper design
plan).

The figures come from run 08 at commit a6e741f, ``make signoff`` from a
clean checkout: the sign-off report of that build, the project's own checks
on it, ``make handoff`` on its routed layout, and timing runs of the routed
block and of the models under changed constraints. Figures marked as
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

``make handoff`` fails unless the abstract's antenna figures equal the sums
taken from the cells' LEFs, Metal1 to Metal5 are closed apart from the pins,
the supply pins lie on TopMetal1 alone and nothing lies on TopMetal2. It
also fails unless each model's boundary timing agrees with the routed block
(see Boundary timing below).

Both netlists leave out the fill cells, which hold no devices. The kit has
no tap cells. Tie cells stay in, and so does the antenna diode on the
``scan_en`` net. In ``sdm_lvs.v`` the SRAMs' ``VDD!``, ``VDDARRAY!`` and
``VSS!`` pins are on ``VDD`` and ``VSS``. The netlists hold 43,280 cells, the
five SRAMs included.

The two SDC files are written from the routed database. They name the
register that each port budget counts from, so they need no helper script.
On run 08's layout (commit a6e741f) each gave the same worst setup and hold
slack as the block's own constraints of its mode at the slow corner, and
``sdm_shift.sdc`` the same worst setup slack at the fast corner. Both files
name the register chosen at the slow corner, so their port budgets move by
a few picoseconds at the fast corner. There ``sdm_func.sdc`` gives a worst
setup slack 3 ps larger (2.481 ns against 2.478 ns, at ``llr_ready``), and
both files give a worst hold slack 1.4 ps smaller (0.0934 ns against
0.0948 ns, at ``reg_addr[6]``).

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
every pin's position. These figures are from ``sdm.lef`` of run 08's layout
(commit a6e741f).

Each input pin carries ``ANTENNAGATEAREA``, the sum of the gate areas of the
cell inputs on its net, and each output pin carries ``ANTENNADIFFAREA``, that
of its driver. A pin whose net holds an antenna diode also carries the
diode's diffusion area as ``ANTENNADIFFAREA``. Only ``scan_en`` has one
(2.0154 um2). Most ports have one ``sg13g2_buf_1`` at the pin, so 111 of the
139 inputs give 0.1807 um2 and every output gives 0.7086 um2. The largest
are ``core_clk`` (1.4508 um2, the root buffer of its tree) and ``cfg_clk``
(1.4066 um2, the root buffer of its tree and three clock gates). The pins
also carry the block's own metal on their nets (``ANTENNAPARTIALMETALAREA``
and ``ANTENNAMAXAREACAR``). Let your router's antenna repair read these
figures, and put any diode it needs on your side of the pin.

``make handoff`` writes these figures from the cells' LEFs in place of those
of the layout tool's own abstract, which gave ``cfg_clk`` only 0.3978 um2,
one clock gate's input. Take them from ``sdm.lef`` and not from an abstract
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
signals over the block on TopMetal2 only. The sign-off run of run 08
(commit a6e741f) found no signal wire of the block above Metal5.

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
and net delays. Time the models with the same derates. The models' setup
and hold arcs already hold the block's derate, and their clock-to-output
arcs take it from your constraints. Without it, the slow model's
clock-to-output reads optimistic on both sides, 161 ps too early for setup
and 157 ps too late for hold at ``bist_dout[12]`` (run 08's layout, commit
a6e741f).

The port budgets below count from the mean clock arrival over all the
block's flops of their clock (see Insertion delay), and every minimum delay
is 0. The block's constraints drive every input with ``sg13g2_buf_4`` and
load every output with 10 fF.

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
=================================== =========== ========= ========= =======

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
under ``func.sdc``, from run 08's layout (commit a6e741f). Times are from
the clock edge at the block's clock pin and include the clock uncertainty.
Setup is the time an input must arrive before the capturing edge (negative
where the block's clock latency gives room past it), hold the time it must
stay stable after the edge, and the clock-to-output times are the latest
and earliest arrival at the output pin. Each entry is the worst port of its
group.

==================== ======================= =========== ===========
Ports                Figure                  Slow (ns)   Fast (ns)
==================== ======================= =========== ===========
``sym_*`` inputs     setup                   -0.581      -0.142
``sym_*`` inputs     hold                    1.454       0.653
``llr_ready``        setup                   0.816       0.428
``llr_ready``        hold                    1.319       0.610
``reg_*`` inputs     setup                   0.891       0.710
``reg_*`` inputs     hold                    0.340       0.188
``sym_ready``        clock to output, late   2.902       1.171
``sym_ready``        clock to output, early  2.579       1.042
``llr_*`` outputs    clock to output, late   2.875       1.179
``llr_*`` outputs    clock to output, early  2.398       1.011
``reg_ack``,         clock to output, late   1.721       0.678
``reg_rdata``
``reg_ack``,         clock to output, early  1.216       0.501
``reg_rdata``
==================== ======================= =========== ===========

``make handoff`` times these figures from each Liberty model in a wrapper
and compares them, port by port, with the routed block under the same
constraints. It fails if one differs by more than 10 ps. On run 08's layout
(commit a6e741f) the worst differences, model less block, were these.

==================== ======================= =========== ===========
Ports                Figure                  Slow (ps)   Fast (ps)
==================== ======================= =========== ===========
``sym_*`` inputs     setup, hold             -1.2, +1.4  -0.5, +0.6
``llr_ready``        setup, hold             -1.1, +1.2  -0.5, +0.5
``reg_*`` inputs     setup, hold             -1.5, +2.0  -0.7, +0.9
``bist_*`` inputs    setup, hold             -1.2, +1.4  -0.5, +0.6
``sym_ready``        late, early             +1.7, +1.2  +0.9, +0.5
``llr_*`` outputs    late, early             +2.5, +1.2  +1.1, +0.5
``reg_*`` outputs    late, early             +2.8, +1.9  +1.2, +0.8
``bist_dout``        late, early             +1.5, +1.2  +0.8, +0.5
==================== ======================= =========== ===========

The remaining few picoseconds come from the port drivers, which see a
lumped pin capacitance in the model and the pin's routed net in the block.
With ideal port slews, or with 0.4 ns on every input, the two agree within
1.5 ps.

The models also carry setup arcs on ``core_rst_n`` and ``cfg_rst_n``. Like
every arc they count from the clock at the block's clock pin, while the
block bounds its reset paths with the clock latency ignored, so the two
disagree. At the slow corner the model lets either reset arrive 0.63 ns
later than the block's own bound does. Because each reset is released
through a synchronizer, cut these arcs (for example with ``set_false_path
-through`` the block's reset pins) and bound the reset nets yourself. Of the
7.5 ns bound the block uses 0.35 ns inside for ``core_rst_n`` and 0.43 ns for
``cfg_rst_n`` at the slow corner (run 08, commit a6e741f).

Insertion delay
---------------

``core_clk`` runs from its pin on a buffered trunk and an H-tree to four
quadrant taps, and the tree builder completes the branches below them.
``cfg_clk`` has a small tree of its own. The specification caps every
``core_clk`` sink at 2.7 ns at the slow corner, SRAM clock pins included.
The figures below are in ns from the clock pin, each taken midway between
the early and late arrival.

Balance the flops at your side of each interface to the mean arrival at the
block's port flops of that interface (run 08, commit a6e741f,
``make insertion-delay``).

============================== ========= ========= =========
Neighbour                      Clock     Slow (ns) Fast (ns)
============================== ========= ========= =========
carrier recovery (west)        core_clk  1.921     0.814
decoder (east)                 core_clk  1.844     0.795
register port master           cfg_clk   0.683     0.296
============================== ========= ========= =========

The port budgets count from the mean over all the block's flops of their
clock instead, which is 1.880 ns and 0.800 ns for ``core_clk`` and 0.680 ns
and 0.295 ns for ``cfg_clk``. The interface means lie within 41 ps of it.
The models' arcs hold the block's real arrivals, so timing your top level
with them accounts for the difference. ``make insertion-delay`` traces no
BIST port registers, so balance your BIST controller to the ``core_clk``
mean over all flops, from which its budgets count.

The table gives every group that the checks measure, all from run 08 (commit
a6e741f).

========== ============================ ====== ===== ===== ===== ===== ========================
Clock      Sinks                        Corner Count Min   Mean  Max   Source
========== ============================ ====== ===== ===== ===== ===== ========================
core_clk   symbol port flops            slow   27    1.911 1.921 1.923 ``make insertion-delay``
core_clk   symbol port flops            fast   27    0.794 0.814 0.816 ``make insertion-delay``
core_clk   symbol port clock gate       slow   1     1.407 1.407 1.407 ``make insertion-delay``
core_clk   symbol port clock gate       fast   1     0.594 0.594 0.594 ``make insertion-delay``
core_clk   LLR port flops               slow   63    1.822 1.844 1.915 ``make insertion-delay``
core_clk   LLR port flops               fast   63    0.777 0.795 0.800 ``make insertion-delay``
core_clk   LLR clock gates              slow   2     1.143 1.192 1.241 ``make insertion-delay``
core_clk   LLR clock gates              fast   2     0.496 0.517 0.538 ``make insertion-delay``
core_clk   all port registers           slow   185   1.861 1.936 \-    sign-off report
core_clk   all port registers           fast   185   0.817 0.861 \-    sign-off report
core_clk   all flops                    slow   7,309 1.773 1.880 1.962 ``make insertion-delay``
core_clk   all flops                    fast   7,309 0.752 0.800 0.830 ``make insertion-delay``
core_clk   SRAM read-port clock pins    slow   10    1.400 1.464 1.546 ``make insertion-delay``
core_clk   SRAM read-port clock pins    fast   10    0.602 0.620 0.648 ``make insertion-delay``
core_clk   SRAM write-port clock pins   slow   10    1.712 1.754 1.815 ``make insertion-delay``
core_clk   SRAM write-port clock pins   fast   10    0.714 0.737 0.755 ``make insertion-delay``
cfg_clk    register port flops          slow   83    0.669 0.683 0.705 ``make insertion-delay``
cfg_clk    register port flops          fast   83    0.292 0.296 0.303 ``make insertion-delay``
cfg_clk    register port clock gate     slow   1     0.037 0.037 0.037 ``make insertion-delay``
cfg_clk    register port clock gate     fast   1     0.016 0.016 0.016 ``make insertion-delay``
cfg_clk    register port flops          slow   83    \-    0.692 0.720 sign-off report
cfg_clk    register port flops          fast   83    0.294 0.310 \-    sign-off report
cfg_clk    all flops                    slow   144   0.663 0.680 0.705 ``make insertion-delay``
cfg_clk    all flops                    fast   144   0.292 0.295 0.303 ``make insertion-delay``
========== ============================ ====== ===== ===== ===== ===== ========================

The clock-gate rows are the gates whose enable comes from a port. Their
clock pins sit above the flops of their branch, so an input that reaches one
meets an earlier clock than at the port flops. The register port's gate sits
on the ``cfg_clk`` net at the pin, ahead of the tree. The SRAM rows count the
functional and the BIST clock pin of each SRAM port, which share one net.

A dash marks a figure that the sign-off report does not give. It gives the
mean over the registers on the port paths and the one register farthest
from it, which is the earliest except for ``cfg_clk`` at the slow corner.
The sign-off report and the script extract the layout separately.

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
40 ns. In run 08 (commit a6e741f) the shift mode met setup with 6.50 ns to
spare and recovery with 1.32 ns at the slow corner, and hold with 0.086 ns
at the fast corner. The recovery figure is the slack against the resets'
7.5 ns bound, which in this mode runs from the reset pins straight to the
flops.

``scan_en`` reaches all 7,969 scan-enable pins (7,453 flops and 516 clock
gates) through a buffer tree of equal depth, five buffers from the pin to
every one of them. Timed with the budget of ``scan_in[1]``, it reaches them
with at least 25.67 ns to spare in the 40 ns shift period at the slow corner
(run 08, ``make scan-enable``).

====== ====== ===================================================================
Chain  Flops  Order
====== ====== ===================================================================
0      932    144 ``cfg_clk`` flops (the register port and the two
              ``cfg_clk`` reset synchronizers), then the lockup latch
              ``scan_lockup``, then 788 ``core_clk`` flops
1 to 4 932    ``core_clk`` flops
5 to 7 931    ``core_clk`` flops
====== ====== ===================================================================

``scan_lockup`` is an ``sg13g2_dllrq_1`` latch, transparent while
``cfg_clk`` is low, which holds the last ``cfg_clk`` flop's bit for the
first ``core_clk`` flop behind it. Because chain 0 begins with ``cfg_clk``
flops, ``scan_in[0]`` is timed on ``cfg_clk``. No chain ends on a
synchronizer's first stage. The chain lengths are from run 08 (commit
a6e741f), whose netlist passed the scan shift simulation.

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

Power was measured in run 08 (commit a6e741f) on the workload run of the
bench (``test=workload``, 134.6 us of traffic) at the typical corner, 1.2 V
and 25 C. It is an estimate, because the activity comes from a run without
cell delays, which leaves glitches out, and the SRAMs' share rests on their
Liberty tables.

======================== =========
Part                     Power
======================== =========
clock network            13.4 mW
sequential cells         16.1 mW
combinational cells      6.9 mW
SRAMs                    12.2 mW
total                    48.8 mW
======================== =========

Leakage is 0.013 mW of the total.

The static IR drop of run 08 (commit a6e741f) was computed at that power
with an ideal source on each of the 24 ``VDD`` and 23 ``VSS`` TopMetal1
straps. ``VDD`` drops 1.10 mV (0.092%) and ``VSS`` 0.91 mV (0.076%), against
the specification's 3% for each rail. This is an estimate too, because the
SRAMs enter as abstracts that draw their current at their pins. Your grid
above TopMetal1 adds its own drop, so budget the two together.
