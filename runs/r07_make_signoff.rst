Run 07: make signoff with the new floorplan
===========================================

``make signoff RECORD=--record`` ran at commit ec1d504 from an empty build
folder, with the floorplan, placement and routing settings of run 06, the
``scan_en`` tree kept from repair, the gated BIST registers and the hand-off
views with their checks. A first start at 3f66a7e stopped in
the hand-off stage: the abstract's check failed on ``scan_en``, whose net
now carries an antenna diode, which the script took for a cell input
without gate area, and on ``cfg_clk``, whose figure it wrote twice. Commit
ec1d504 counts a diode as diffusion area and replaces the abstract's own
antenna lines, and the run was started again from an empty folder.

::

    PASS  slack        39 of 39 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 71 of 23889 compare points rest on 20000 random cycles
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS sdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks then failed in one place: ``scan-enable-fault`` could not cut
a scan-enable pin off its net, because the tree's nets are now kept
(ODB-0372). Commit 7c35d91 releases the net before the cut, and ``make -k
own-checks`` on the same build then passed every check and every fault
target. ``make release`` on the same build gave SIGNOFF PASS with 30 checks
and the record 16 of 16 against the figures just written.

================================= ========== ==========
Figure                            Run 05     Run 07
================================= ========== ==========
setup slack, func, slow           +0.383 ns  +0.241 ns
setup slack, shift, slow          +1.224 ns  +1.388 ns
hold slack, fast                  +0.050 ns  +0.044 ns
hold slack, slow                  +0.218 ns  +0.212 ns
clock latency (sign-off mean)     2.104 ns   1.936 ns
clock skew                        0.307 ns   0.190 ns
port register skew                0.158 ns   0.075 ns
global-route overflow             81 tracks  0
unproved compare points           160        71
power at the workload             51.6 mW    48.7 mW
IR drop                           0.09%      0.09%
================================= ========== ==========

The setup margin fell because the worst path, the lane-0 read of the
register file (``u_select.cand_index[10]`` to ``lane_cent_i[13]``), passes
an ``sg13g2_nand4_1`` that drives 94 fF of wire with a 1.69 ns slew and
1.45 ns of delay. Global routing foretold that wire as shorter, so the route
stage's repair did not reach it, and the ECO stage repaired only negative
slack. Hold at the fast corner after extraction was +0.033 ns in the flow's
own timing, under the 0.05 ns that the route stage had repaired to. Commit
0c2864d extracts the routed database in a session of its own and has the ECO
repair wherever the extracted setup slack is under 0.3 ns or hold slack
under 0.05 ns. Run 08 is the release run with that ECO.

The 160 to 71 fall of unproved points comes from ``patience = 2`` in
``signoff/sdm.toml``, which lets the RTL check's second proof round finish.
