Run 13: release 1.2, a metal-only change
=========================================

Release 1.2 adds ``STATUS.llr_stalled`` and sets ``ID[7:0]`` to 0x02
(``doc/interface.rst``, Register map). Both reach the chip through new
metal alone, on the spare cells of release 1.1. ``make signoff`` ran from an
empty build at commit 8c11458 on 8 threads: it rebuilt release 1.1 from
commit 8fa1849, synthesized the changed RTL, ran the ECO stage and the
finish, wrote the views, ran the sign-off command in full and then every own
check. The compare run's only failure was the ``record`` check against
release 1.1's ``runs/signoff.csv`` (see Record below); every other check of
the sign-off command passed (31), and every own check of the commit passed
with each fault target failing as it must (``own-checks: every check
passed``). One of them, ``equivalence-base-fault``, proved weaker than
written and was tightened after the run (Equivalence below). The figures were then recorded in a run of the
sign-off command with ``--record`` on the same build, which gave SIGNOFF
PASS (31 checks), and ``make release`` on that build gave SIGNOFF PASS under
the release bars in 23 minutes::

    PASS  frozen       11 of 11 items passed, 505 s
    PASS  faults       2 of 2 items passed, 146 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdm: 32 passed; not applicable: rebuilt, levels

The base
--------

``make base`` extracts commit 8fa1849 into ``build/base/src`` and builds its
layout there at 8 threads, with none of this Makefile's settings in its
environment. The rebuilt ``final.def`` and ``final.v`` are byte for byte
those of run 11 (``md5sum`` against the run 11 build), so release 1.1 stays
buildable and the ECO starts from exactly the released layout. Its
``final.gds`` differs from run 11's only in the file header's date, and the
mask comparison below reads both as equal on every layer.

The ECO stage
-------------

``flow/eco_nets.py`` simulates 8,192 vectors through the 356 nets in front of
``rdata[0]``, ``rdata[1]`` and ``rdata[4]`` in release 1.1's netlist and
finds the decode nets by their function: ``~(is_status & ~access_we)`` is
``_21753_``, ``~is_id`` is ``_21730_`` and ``~access_we`` is ``_01847_``.
No existing net carries ``llr_valid & ~llr_ready``, so the stall is formed
from spares. ``flow/eco_metal.tcl`` then takes the read data gate's enable
(``done``), the port nets and the register pins by name, picks the spares,
connects them, and routes the touched nets alone. It adds, removes, moves
and resizes no cell, and stops with an error if one did.

The flag register is the free spare flop that needs the least new wire to
the read decode, the stall and ``rdata[4]``, with its stitch into a
931-flop chain counted in. That is ``spare_c08_r04_sdfrbpq_0``. Its reset is
``net6326``, a leaf of the core reset tree with 6 loads, 81 um away, and
its scan enable ``scan_en_tree_net_944``, a leaf with 7 loads, 28 um away,
which now drives 8, the library's limit. It joins chain 5 as its 54th flop,
between ``lane_weight[13]`` and ``lane_weight[14]``, for 15 um of extra
stitch, and chain 5 now holds 932 flops.

Any new wire longer than 150 um gets an inverter pair of the spares beside
its driver, and another every 300 um (``ECO_REPEATER_SPAN``). Seven pairs
were needed. The LLR port has no spare group within 380 um, so
``llr_valid`` and ``llr_ready`` reach the stall gate at ``c10_r04``
directly.

=================== ========================================== =================================
Group               Spares used                                Serves
=================== ========================================== =================================
``c08_r04``         ``sdfrbpq_0``, ``a21oi_0``, ``inv_1``      the flag, its next state
``c10_r04``         ``inv_1``, ``nor2_0``                      ``llr_valid`` inverted, the stall
``c08_r02``         ``inv_0``, ``nand2_0``                     the STATUS read and its clear
``c07_r01``         ``mux2_0``                                 ``rdata[0]``
``c08_r01``         ``mux2_0``, ``inv_0``, ``inv_1``           ``rdata[1]``; repeater of
                                                               ``rdata[0]``'s old value
``c09_r01``         ``mux2_0``, ``inv_0``, ``inv_1``           ``rdata[4]``; repeater to its
                                                               register
``c08_r03``         ``inv_0``, ``inv_1``                       repeater of ``~is_id``
``c07_r02``         ``inv_0``, ``inv_1``                       repeater of ``~access_we``
``c09_r02``         ``inv_0``, ``inv_1``                       repeater of the clear
``c09_r04``,        two ``inv`` each                           repeaters of the flag to
``c09_r03``                                                    ``rdata[4]``'s mux
=================== ========================================== =================================

``make metal-eco`` prints each spare's place and its farthest pin; the
longest are the ``rdata[4]`` mux (717 um to the decode net ``_21753_``) and
the stall gate (517 um to the ``llr_ready`` buffer).

=========================== ====== ==== ====== ======
Spares                      Before Used Left   Groups
=========================== ====== ==== ====== ======
``sg13g2_inv_2``            126    17   109
``sg13g2_nand2_1``          126    1    125
``sg13g2_nor2_1``           126    1    125
``sg13g2_a21oi_1``          63     1    62
``sg13g2_mux2_1``           63     3    60
``sg13g2_sdfrbpq_1``        63     1    62
all                         567    24   543    12 of 63
=========================== ====== ==== ====== ======

The tie cells stay in place; those whose inputs all moved now drive fewer
pins.

Routing
~~~~~~~

The stage starts an incremental global route, makes the connections, takes
the wires off the 52 nets whose pins changed, ends the global route and
routes in detail. The detailed router ended with 0 violations and
``check_antennas`` with 0. The sign-off command's ``frozen`` check counts
60 nets rerouted against the start, since the router also moved
a few neighbours.

Checks of the change
--------------------

Frozen
~~~~~~

The sign-off command's ``frozen`` check (``signoff help logic``) compares the
final layout with release 1.1's rebuilt ``final.def``. It keeps ports,
placement, base layers (every cell and fill cell in its place), the clock
tree, pin shapes, pin order and the outline, and holds the wires of TopVia1,
TopMetal1, TopVia2 and TopMetal2. It lists no exception. In the compare run
all 11 items passed, with 0 cells added, 0 removed, 0 resized, 0 moved and
60 nets rerouted. Two faults of the configuration plant a moved and a
resized cell in a copy of ``final.def`` (``tests/faults/frozen_cell.py``),
and the check failed on each::

    pass frozen_moved_cell: caught by frozen:placement: 1 changes: _26640_ (was 1577.28 1039.5 R0, is 1577.76 1039.5 R0)
    pass frozen_resized_cell: caught by frozen:base_layers: 2 changes: _26640_ (sg13g2_inv_2 gone from 1577.28 1039.5 R0), _26640_ (sg13g2_inv_4 new at 1577.28 1039.5 R0)

``make eco-paths`` (``scripts/eco_paths.tcl``) times every path through each
of the 24 spares in use, one session for each corner and mode, on the final
SPEF, and takes the worst slew on every pin of the net each one drives.
``repair_timing`` and resizing were off in the ECO stage; the repeaters
alone hold the slew.

============ ================ =============== =============== ==========
Corner, mode Worst setup (ns) Worst hold (ns) Worst slew (ns) Limit (ns)
============ ================ =============== =============== ==========
slow, func   +1.658           +0.566          0.509           0.64
fast, func   +2.978           +0.174          0.173           0.64
slow, shift  +34.158          +0.566          0.509           0.64
fast, shift  +35.478          +0.174          0.173           0.64
============ ================ =============== =============== ==========

The worst setup runs through the repeater in front of ``rdata[4]``
(``spare_c09_r01_inv_0``), the worst hold into the flag register, and the
worst slew is the stall gate's ``nor2_1`` driving about 300 um to
``c08_r04``. The stall path from ``llr_ready`` reaches the flag with
+2.025 ns at the slow corner. ``make clock-slew`` reads all 12,925 tree
pins within the 0.2 ns clock-path limit, the flag's clock pin among them.
``make eco-paths-fault`` moves the ``llr_ready`` budget to 7 ns, and the
check fails on the three cells of the stall path (setup -1.225 ns).

``make mask-list`` (``scripts/mask_diff.py``) compares release 1.1's GDS with
release 1.2's layer by layer. It found the placed instances the same and 9
layers changed, the masks that the fab must make:

==================== ======= ============ ============
Layer                GDS     XOR polygons XOR area um2
==================== ======= ============ ============
Metal1               8/0     113          47.6
Via1                 19/0    92           3.3
Metal2               10/0    236          155.6
Via2                 29/0    245          8.8
Metal3               30/0    146          447.1
Via3                 49/0    84           3.0
Metal4               50/0    70           630.4
Via4                 66/0    60           2.2
Metal5               67/0    29           411.4
==================== ======= ============ ============

No layer below Metal1, no TopVia and no TopMetal changed. Metal1 and Via1
change because every new connection reaches a spare's pin on Metal1.
``make mask-list-fault`` shows the comparison passing the layout against
itself and with a wire added, and failing on a cell moved by one site.

The sign-off command's ``equiv`` compared the final netlist with the
synthesis of the changed RTL (``files.synth``) and passed 6 of 6 items;
``rtl`` compared it with the RTL and passed, with 71 of 23,892 points left to
random cycles as in release 1.1. ``make equivalence-final`` proved the final
netlist EQUIVALENT to the changed RTL as a whole.

``make equivalence-base-fault`` runs the same proof on release 1.1's final
netlist against the changed RTL. In the run of ``make signoff`` it ended
INCONCLUSIVE (exit 2) after about 13 minutes, with no relation found
between the registers. Its diagnosis named bits 0 and 1 of the reference's
``u_regs.rdata`` (the ID bits) and ``u_regs.llr_stalled`` as a register
without a partner, but the target then looked for the names in its whole
work folder, netlist copies included, so it could not have failed on a
missing name. It now reads the diagnosis lines alone
(``tools/equivalence_points.py``) and names both resets to the checker.
Rerun on run 13's build after the release run, it ended NOT-EQUIVALENT
(exit 1) in one minute::

    Verdict: NOT-EQUIVALENT (exit 1)
    diagnosis: points that differ, with registers paired by name or behaviour (2): _6166_[0]:data, _6166_[1]:data
    equivalence-base-fault: points named: u_regs.llr_stalled u_select.base_up_q[0] u_select.base_up_q[1] u_select.base_up_q[2] u_regs.rdata[0] u_regs.rdata[1]
    equivalence-base-fault: failed as expected, exit 1, naming u_regs.rdata[0] u_regs.rdata[1] u_regs.llr_stalled

``_6166_`` is the reference's ``u_regs.rdata`` register. The checker names
``rdata[4]`` only as one of two points that rest on a register without a
partner and were not compared in full. The ``u_select.base_up_q`` bits are
other registers that it left unpaired when the proof stopped at the first
difference. The
sign-off command's ``equiv`` on release 1.1's layout against the new
synthesis, run while the stage was written, named all of them: 3 of 7,453
registers differ (``u_regs.rdata[0]``, ``[1]`` and ``[4]``), and
``u_regs.llr_stalled`` has no partner.

``make scan-shift`` simulates the final netlist's eight chains: 932 flops in
chains 0 to 5 and 931 in chains 6 and 7, every chain giving its pattern back
after exactly its length. ``make scan-enable`` reaches 7,970 pins five
buffers deep with 15.631 ns of slack, the worst fanout 8, and counts the 62
free spare flops apart. The floorplan and scan check, run on the final
layout with release 1.1's floorplan, passes and finds 7,454 scan flops in
balanced chains of 931 to 932.

Release 1.1 against 1.2
-----------------------

The sign-off command's figures of run 11 (``8fa1849``) and of run 13's
compare run.

================================ ============== ==============
Figure                           1.1 (run 11)   1.2 (run 13)
================================ ============== ==============
setup, func, slow (ns)           +0.382         +0.381
setup, shift, slow (ns)          +1.276         +1.276
hold, fast (ns)                  +0.066         +0.066
hold, slow (ns)                  +0.288         +0.288
clock skew (ns)                  0.256          0.256
port register skew (ns)          0.121          0.121
core_clk mean arrival, slow (ns) 2.038          2.038
clock slew, typical (ps)         77             77
power (mW)                       50.31          50.46
IR drop                          0.0895%        0.0895%
cell area (um2)                  922,009        922,009
placed cells                     46,701         46,701
registers                        7,453          7,454
synthesized cells                33,809         33,601
wire length (um)                 3,090,636      3,095,033
vias                             377,655        377,860
timed endpoints                  40,659         40,665
excepted endpoints               8,558          8,560
DRC markers, router violations   0, 0           0, 0
coverage, lines / branches       100% / 98.3%   100% / 98.3%
mutants, all / control           26/30, 20/20   26/30, 20/20
bench time (s)                   18.7           32.4
================================ ============== ==============

The synthesized cell count is the new synthesis of the changed RTL, which
``equiv`` compares the final netlist with; the layout keeps release 1.1's
46,701 cells. The count fell although logic was added because synthesis maps
the whole changed text afresh: the two netlists of ``synth.log`` differ in 45
cell types, with 141 fewer ``buf_4``, 118 fewer ``or2_1`` and 103 fewer
``xnor2_1`` against 179 more ``buf_2`` and 137 more ``a22oi_1``, 208 cells
fewer in all for one more register. The flag register's data, scan and reset pins were tied before
the change and are driven now, which is where the six new timed endpoints
and two new excepted endpoints are expected; they were not listed one by
one.

Notes
-----

- Clock skew is analysed in run 12 (``runs/r12_clock_skew.rst``). The tree
  is unchanged in this release, and ``frozen`` shows it (``clock_tree``, 0
  changes).
- Buffer counts: run 10's 8,526 (trial T5) and run 11's 10,741 both count
  every ``sg13g2_buf_*`` cell of the final netlist, clock trees included and
  delay, tie, inverter and spare cells left out, so the 2,215 more are a real
  difference of two layouts: 430 in the clock trees, 1,339 from data
  repair, 451 from hold repair and 5 fewer at the ports (run 12). The
  inverter counts of runs 10 and 11 (5,968 and 4,298) include the 126 spare
  inverters.
- Record: the compare run's ``record`` check passed 15 of 16 items and failed
  ``excepted_endpoints: 8560, recorded as 8558 (within 0.02)``. The command
  holds that count to an absolute 0.02, where ``signoff help project`` states
  2% of the recorded figure. ``make record-compare`` holds all 14 recorded
  figures to 2% of release 1.1's values (a slack to 2% of the period) and
  passed every one, the largest change being the synthesized cell count
  (-0.6%). Only after that run were the figures re-recorded with
  ``signoff run signoff/sdm.toml --record``, which wrote 14 figures to
  ``runs/signoff.csv``.
