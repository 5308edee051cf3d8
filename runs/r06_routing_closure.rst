Run 06: global routing without overflow
=======================================

Runs 03 to 05 began detailed routing with 81 tracks over capacity on 22
gcell edges, against the reduced layer capacities of global routing.
Detailed routing cleared them, but a start with overflow hides where the
layout is short of room. The trials below ran the flow from synthesis to
global routing (``make global-route``, which stops after the first global
route and its timing report) in build folders of their own, on the RTL of
commit 38ef0bc and later, with one change or a set of changes each. Trials
A to A4 ran on 4 threads and V1 onwards on 8, whose synthesis differs
slightly, so rows compare within those two groups.

Where the overflow lay
----------------------

The congestion report of run 05 put every one of the 22 edges in the last
gcell column at the east die edge, between y = 893 and 1,037 um, which is
the 11.5 um strip between the lower LLR FIFO half and the die edge. All were
vertical (Metal2) edges, 24 tracks of capacity against 27 of demand. The
nets on them were the LLR output registers' data to their output buffers,
the FIFO's read registers, hold buffers and two gated clock nets. The
placement showed why: the 100 um channel between the FIFO halves, 60 um
once the halos are taken off, held only part of the LLR output logic, so
the placer put the rest (about 4,400 um2 of ``u_llr_out`` and the FIFO's
read registers) below the lower half, and their nets ran up the strip to the
pins in the channel.

.. image:: r06_congestion_before.png
   :width: 600
   :alt: congestion map of run 05

The map shows the usage of each gcell from cyan at 40% through yellow to red
at 100%, with the macros in grey and the edges that the flow's global route
left over capacity in white (the short white strip at the east edge beside
the lower LLR FIFO half). The heat map is drawn by OpenROAD's global router
on the DEF of the clock-tree stage with the flow's layer capacities
(``make congestion-map``), and the white marks come from the flow's own
congestion report. The densest logic is the register file and the lanes in
the west half.

Trials
------

Each row names what changed against the row it builds on, and gives the
global route's result before timing repair.

===== ===================================================== ================= ============
Trial Change                                                Overflow (tracks  Setup WNS
                                                            on edges)         (ns, slow)
===== ===================================================== ================= ============
05    run 05 (100 um channel, FIFO flush east, density      81 on 22          not read
      0.62, Metal2 0.65, Metal3 0.5)
A     140 um channel, FIFO 20 um off the east edge          18 on 16          +0.810
B     100 um channel, FIFO 20 um off the east edge          23 on 23          +0.378
C     140 um channel, FIFO flush east                       44 on 42          +0.574
A1    A, Metal2 capacity cut 0.6                            22 on 21          +0.814
A2    A, routability-driven placement                       18 on 16          +0.810
A3    A, placement density 0.55                             10 on 9           +0.699
A4    A, placement density 0.50                             40 on 37          +0.690
V1    A3, Metal2 0.6                                        1 on 1            +0.680
V2    A3, Metal2 0.55                                       1 on 1            +0.684
V3    A3, Metal2 0.6, Metal3 0.45                           0                 +0.712
V4    V3, a site of padding on each side of the register    0                 +0.799
      file's 3,328 flops and clock gates
===== ===================================================== ================= ============

A took the east strip out of the report. What remained lay over the register
file (x = 340 to 560 um, y = 360 to 720 um), one track over on each edge,
mostly on Metal2, where the flops' pins and the grid's vias leave 11 to 17
tracks a gcell. The routability mode of the placer changed nothing (A2),
because its estimate of congestion never reached its threshold. A lower
density target helped at 0.55 and hurt at 0.50, where the longer wires added
more demand than the spreading saved. V3 ended without overflow, but the
incremental route after timing repair, whose hold buffers land in the same
area, left one track over on one edge. A full second global route after the
repair ended with 7 tracks on 7 edges, so it was not kept. The padding of V4
spreads the register file, and both global routes then end without
overflow. The placer's routability mode stays off
(``PLACE_ROUTABILITY_DRIVEN`` = 0), and Metal2 stays at 0.6, because a
smaller cut added less than 1% of capacity (V2).

With the padding, timing repair left the ``scan_en`` tree as it was only
once the tree's cells were kept from repair (row 17 of the review table).
V4 still had a tree 26 buffers deep, which the repair steps had strung on the
balanced one. V5 then kept all 7,969 scan-enable pins exactly five buffers
below the port.

================================= =============== ===============
Figure                            Run 05          V5
================================= =============== ===============
global-route overflow, first      81 on 22 edges  0
global-route overflow, after      60 on 21 edges  0
repair
router violations                 0               0
setup WNS after extraction (flow, +0.383 a        +0.266
slow)
hold WNS after extraction (flow,  +0.050 a        +0.033
fast)
scan_en depth (buffers)           about 20        5
================================= =============== ===============

Note: (a) sign-off's figures; run 05's flow figures were not kept.

Run 07 rebuilt the layout of V5 from a clean checkout and signed it off, and
run 08 added the ECO that repairs to a margin and released it. The congestion
map after these changes is in ``r08_release.rst``.
