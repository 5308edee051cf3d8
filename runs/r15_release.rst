Run 15: release 1.3
===================

``make signoff`` ran from an empty build folder at commit ff19484 on 8
threads: synthesis, the full layout of release 1.2's RTL with the clock tree
and ECO of run 14, the hand-off views, and the sign-off command in full. It
took 36 minutes to the end of the sign-off run. Every goal of release 1.3 was
met, and the only failure was the ``record`` check against release 1.2's
figures, which the recovery moves by design::

    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       12 of 16 items passed, 0 s
            fail cell_area_um2: 8.679e+05, recorded as 9.2201e+05 (within 1.84e+04)
            fail power_mw: 45.771, recorded as 50.461 (within 1.01)
            fail setup_slack_ns: 0.59411, recorded as 0.38142 (within 0.15)
            fail wire_length_um: 2.8596e+06, recorded as 3.095e+06 (within 6.19e+04)
    SIGNOFF FAIL sdm (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

That run's ``make`` still stopped at the sign-off command's failure, so the
own checks ran next on the same build with ``make -k own-checks`` (commit
b522dca, which makes ``make signoff`` go on to them), and all passed in 12
minutes, each fault target failing as it must::

    insertion-delay: PASS, every flop and SRAM clock pin within 2.7 ns at the slow corner
    scan_shift: PASS, every chain gives its pattern back after exactly its length
    scan-enable: PASS, 7970 pins reached, 63 spare flops tied, worst slack 15.316 ns, depth 5, worst fanout 8
    clock-gates: PASS, 516 gates with 7139 of 7517 flops behind them (95.0%)
    clock-slew: PASS, every clock tree pin within its clock-path limit at both corners in both modes
    equivalence-final: PASS, EQUIVALENT (exit 0)
    abstract: PASS, outline, pins and straps as in flow/pin_table.txt
    XCHECK PASS: 482 cycles, no unknown control output, STATUS and ID known
    goals: pass clock skew 0.162 ns, at most 0.19 (build/sdm/goals_skew.log)
    goals: pass port register skew 0.068 ns, at most 0.08 (build/sdm/goals_skew.log)
    goals: pass global-route overflow 0 tracks, at most 0 (build/sdm/goals_overflow.log)
    own-checks: every check passed

The equivalence fault target ended with "Verdict: INCONCLUSIVE (exit 2)"
naming the planted gate, as in runs 11 and 13.

The figures were then recorded with ``signoff run signoff/sdm.toml --record``
on the same build, and ``make release`` ran the release bars there (see
Record and release bars below).

Release 1.2 against release 1.3
-------------------------------

Sign-off figures unless a source is named.

=================================== ================ ================
Figure                              1.2 (run 13)     1.3 (run 15)
=================================== ================ ================
power at the workload (mW)          50.46            45.77
clock network (mW)                  14.38            9.96
sequential (mW)                     16.44            16.39
combinational (mW)                  7.40             7.18
SRAM (mW)                           12.25            12.24
cell area (um2)                     922,009          867,902
placed cells                        46,701           45,603
clock skew, slow (ns)               0.256            0.170
port register skew, slow (ns)       0.121            0.076
mean clock arrival, slow (ns)       2.038            2.267
clock slew, typical (ps)            77               117
setup, ``func``, slow (ns)          +0.381           +0.594
setup, ``shift``, slow (ns)         +1.276           +2.112
hold, fast (ns)                     +0.066           +0.063
hold, slow (ns)                     +0.288           +0.225
overflow after the route repair     15 on 13 edges   none
IR drop                             0.0895%          0.0663%
wire length (um)                    3,095,033        2,859,559
vias                                377,860          364,664
DRC markers, router violations      0, 0             0, 0
=================================== ================ ================

The own reading of the final SPEF (``make goals-check``) gives 0.162 and
0.068 ns for the two skews. Insertion delay at the slow corner runs from
2.137 to 2.300 ns at the flops, 2.185 to 2.233 ns at the SRAM write-port
clock pins and 1.816 to 1.843 ns at the read-port pins, all within 2.7 ns
(``make insertion-delay``). The mean rose by 0.23 ns because the gated trees
now use ``buf_4`` and smaller cells.

Cells of both clock trees, from the sign-off command's instance list:

==================== ======================================= =======================
Cells                Release 1.2                             Release 1.3
==================== ======================================= =======================
builder's cells      ``buf_16`` 1,277, ``inv_16`` 153,       ``buf_8`` 323, ``buf_4``
                     ``buf_8`` 89, ``buf_4`` 35, ``buf_2``   669, ``buf_2`` 178,
                     34, ``buf_1`` 47, 2 other inverters     ``buf_1`` 94
buffers beside gates ``buf_8`` 516                           ``buf_8`` 280, ``buf_4``
                                                             183, ``buf_2`` 30,
                                                             ``buf_1`` 23
trunk, H-tree, taps  ``buf_16`` 13                           ``buf_16`` 12, ``buf_8``
                                                             1
tap and port delay   ``buf_4`` 9                             14 tap and 2 port, most
buffers                                                      of them ``buf_1``
split buffers        ``buf_8`` 2, in front of some branches  ``buf_8`` 2, in front of
                                                             every branch of one tap
==================== ======================================= =======================

Flops sit 12 to 18 stages from the pin. Every tap's branches are now within
0.005 ns of the mean of all flops, and the spread inside a tap is 0.078 to
0.162 ns.

Buffers and inverters by use in the final netlist:

================== ============== ============== ==============
Use                Control        Release 1.3    Change
                   buf, dly, inv  buf, dly, inv
================== ============== ============== ==============
clock tree         2,269, 0, 271  1,811, 0, 0    -458, 0, -271
data repair        5,334, 21,     5,574, 33,     +240, +12,
                   4,535          4,381          -154
hold repair        411, 372, 0    815, 499, 0    +404, +127, 0
port buffers       253, 8, 0      198, 63, 0     -55, +55, 0
scan-enable tree   1,171          1,171          0
================== ============== ============== ==============

Hold repair grew rather than shrank: the two ECO rounds reroute some 2,000
nets and repair hold on the extracted wires each time, and the later clock
arrival moves the inputs' hold windows. The clock-tree savings outweigh it in
power and area.

Worst paths
-----------

Setup at the slow corner, ``func``, from the sign-off report: the worst is
``u_update.u2_match_b`` to ``u_update.forward_a_mean_i[15]`` at +0.594 ns,
then ``u_ring_stats.u2_same`` to ``g_ring[3].ring_variance[17]`` (+0.607)
and ``u_select.cand_index[18]`` to ``lane_cent_q[17]`` (+0.608). Hold at the
fast corner: the register port's pin registers from their inputs,
``reg_wdata[9]`` to ``u_cfg_port.wdata_pin[9]`` at +0.063 ns and
``reg_addr[0]`` to ``addr_pin[0]`` at +0.063 ns.

Congestion
----------

The route stage's global route left no edge over the reduced capacities,
before or after its repair, with the capacity adjustments of release 1.2
(Metal1 0.8, Metal2 0.6, Metal3 0.45, Metal4 and Metal5 0.15). The map of the
clock tree stage (``runs/r15_congestion.png``) shows the densest gcells over
the register file and the lanes west of the centre, none above capacity.

.. image:: r15_congestion.png
   :width: 480

Record and release bars
-----------------------

The four figures that failed the compare run moved with the recovery:

=================== ============ ============ ================================
Figure              1.2 record   1.3          Cause
=================== ============ ============ ================================
``cell_area_um2``   922,009      867,902      smaller clock tree
``power_mw``        50.461       45.771       smaller clock tree
``setup_slack_ns``  +0.381       +0.594       ECO balancing on routed wires
``wire_length_um``  3,095,033    2,859,559    fewer clock and repair cells
=================== ============ ============ ================================

``signoff run signoff/sdm.toml --record`` on the same build then wrote
``runs/signoff.csv`` and gave SIGNOFF PASS (29 checks), and ``make release``
ran the release bars there in 19 minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 728 s
            note: not a full proof: 70 of 23892 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1114 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make equivalence-final`` proved the final netlist equal to the RTL as a
whole, the 70 points included. The test command, ``.ci/run``, passed on a
fresh clone of commit b522dca with an empty home folder in 7 minutes 23
seconds.

Not run: the deck's extra DRC rules, as at every release (``[decks]``).
