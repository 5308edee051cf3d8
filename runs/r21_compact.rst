Run 21: the compact derivative (release 1.6)
=============================================

Release 1.6 adds ``sdm_compact``, the 133 MHz block in a die of at most
1,660 x 1,190 um against release 1.5's 1,795.20 x 1,281.42 um, and keeps
both grades' layouts of release 1.5. The derivative has the block's RTL,
bench, model, constraints and limits, with its own outline goal (at most
1,975,400 um2 of die), and the 133 MHz grade's goals. Every build ran on 8
threads. Figures are the sign-off command's unless a source is named.

Outline and floorplan
---------------------

The outline is the largest that keeps 1.4:1 in both limits: 3,410 sites by
308 rows, a core of 1,636.80 x 1,164.24 um and a die of 1,659.84 x 1,186.92
um (1,970,097 um2, 1.398:1). On release 1.5's synthesized netlist (33,812
cells, 741,455 um2 with scan flops counted, and 442,587 um2 of macros) the
core starts at 62.13% utilization (``make floorplan-figures GRADE=compact``).
The macros keep the block's arrangement, edges, gaps and orientations, and
every pin keeps its edge and order (``doc/plan.rst``, The compact
derivative). The plan's section was reviewed before the first placement
(``doc/design_review.rst``, rows 53 to 61).

The floorplan pictures of both layouts are ``runs/r21_maps/compact_floorplan.png``
and ``grade133_floorplan.png``. The pin table's supply straps first came from
the grid's rule, and the first abstract (trial T6) showed six VSS straps
ending 0.41 um further out where the grid's vias fall, as some of the
block's do; the table now takes the straps from that abstract, and the
signal pins were as placed.

Placement trials
----------------

Each trial ran from the same floorplan to global routing (``make
global-route GRADE=compact``), and was judged on the router's report, the
congestion map and the worst paths. The maps are in ``runs/r21_maps``
(``TRIAL_density.png``, ``TRIAL_congestion.png``, drawn by ``make maps``),
beside the 133 MHz grade's at the same stage (``grade133_*``). Setup is the
slow corner's WNS at placement and on the global routes; usage is the
router's share of Metal2 and of all layers; the tightest area is the
router's GRT-9011 line (its lower left corner), and edges are those over
the adjusted capacity. "Aims" is the placer's timing and routability aims.

===== =========================== ============ ============ ============ ======== =========== ==========
Trial Placement                   Setup placed Setup global Metal2 / all Tightest Where (um)  Edges over
===== =========================== ============ ============ ============ ======== =========== ==========
133   the block's: 0.55, 1 site   +0.730       +0.649       40.9 / 27.0% 87%      (1008, 677) 0
T1    0.72, 6 sites               +0.521       +0.669       46.0 / 31.2% 97%      (907, 446)  1
T3    0.72, 3 sites, aims         +0.921       +0.757       42.1 / 31.8% 95%      (907, 446)  1
T4    0.72, 6 sites, aims         +0.875       +0.789       44.2 / 32.7% 94%      (619, 418)  1
T5    T3, four-input cells padded +0.971       +0.626       44.2 / 33.8% 94%      (634, 202)  1
T6    0.68, 3 sites, aims         +0.898       +0.107       43.6 / 33.5% 95%      (648, 216)  0
T8    0.70, 3 sites, aims         +0.930       +0.732       44.9 / 33.6% 98%      (864, 864)  0
===== =========================== ============ ============ ============ ======== =========== ==========

- **T1** took the plan's first settings: a target density of 0.72, six sites
  of padding on either side of the register file's cells, and the block's
  placement. The register file landed in the west half, where its padded
  cells stand at 0.53. The tightest area lay in the anonymous logic of the
  update unit and the register file's read multiplexers (cell density 0.82
  over 120 x 120 um round it after the tree), and the edge over capacity at
  the LLR FIFO low half's south-west corner (Metal2, 19 of 18 tracks), with
  clock, scan-enable and hit-count nets passing the macro.
- **Cause found in the tool.** The placer's own help says that ``-skip_io``,
  which the block's second placement passes, turns off its timing and
  routability aims, so that the routability option had no effect: a trial
  with it gave T1's placement byte for byte. The flow now drops ``-skip_io``
  where a grade sets ``PLACE_SKIP_IO`` to 0 (the pins are fixed either way),
  and turns the placer's own repair off there, because the first such trial
  stopped in the scan-enable tree step ("only 2 loads on scan_en") after the
  placer had buffered ``scan_en``.
- **T3** adds the aims, aiming at 90% of the capacity, with three sites of
  padding, since T1's register file was not the limit. The register file
  went east as in the block, and the tightest area and the edge over
  capacity lay at its west edge, in its read multiplexers (a22oi and nand4
  cells at 0.75).
- **T4** (six sites with the aims) and **T5** (T3 with the 7,592 a22oi and
  1,542 nand4 and nor4 cells, the cells with the most pins for their area,
  padded by one site) moved the tightest area elsewhere at 94% and kept one
  edge over capacity (Metal2 at the LLR FIFO corner in T4, Metal3 in the
  register file in T5). The master padding was taken out of the flow again.
- **T6** lowers the target to 0.68 with T3's settings: no edge over capacity
  before the repair, the tightest area at 95% above the point-state memory's
  pins, and Metal2 at 43.6%. One path (``u_update.u2_match_b`` to
  ``forward_a_mean_q[12]``) stood at +0.107 ns on the global routes, 0.75 ns
  behind the next, and the route stage's repair took it to +0.801 ns.
- **T8** (0.70) also ended with no edge over capacity, at 98%.

The review had asked for 90% or less. No trial came under 94%, and the
variants moved the tightest area between the register file, the LLR FIFO's
mouth and the point-state memory's pins, so the derivative takes T6 (95%, no
edge over capacity, detailed routing clean), with these settings in
``flow/grade_compact.mk``.

Layout of T6
------------

The route stage's repair and incremental routing left no edge over capacity
(``overflow: 0 tracks on 0 gcell edges after the route stage's repair``),
and detailed routing ended with 0 violations. The sign-off command, run in
full on T6's layout without the hold trim (``signoff run
signoff/sdm_compact.toml -D build=...``), passed 30 checks and failed only
``record``, which has no row for the derivative until one is committed:
setup +0.785 ns, hold +0.062 ns, cell area 863,700 um2, wire length
2,932,800 um, power 36.698 mW.

Hold buffer trim
----------------

Run 20's table found that the repair pads every narrow endpoint, and
estimated that 1,042 of run 19's 1,711 hold buffers could go with the
flow's margins kept. The derivative runs a trim stage on its routed
database after the timing ECO (``flow/hold_trim.mk``). Each hold buffer is
tried in turn, widest hold surplus first: its loads move to its input net,
and every endpoint behind that net is timed in all four scenes with no wire
on the merged net. The removal stays where hold keeps the flow's margin
plus a guard (0.05 + 0.01 ns, at SRAM pins 0.10 + 0.015 ns) and setup 0.2
ns, and is undone otherwise. The trimmed database is routed, extracted and
timed again, each scene in a session of its own, and the removals behind any
endpoint left short are put back in another round. The guards cover the
error of the no-wire timing against the routed result, which was within
0.011 ns at flops and 0.053 ns at SRAM pins on a copy of run 20's layout.

On the derivative (``make hold-buffers``, ``runs/r21_hold_buffers.txt``):

========================= ======= ========== ==========
Figure                    Run 19  Derivative Change
========================= ======= ========== ==========
hold buffers inserted     1,711   1,395      -316
removed by the trim stage not run 757        5,759 um2
left in the final layout  1,711   638        -1,073
========================= ======= ========== ==========

Run 19 has no trim stage; run 20's estimate for it was 1,042 buffers
(7,996 um2) with the flow's margins kept.

The stage tried 1,395 buffers, kept 758 removals in 23 s, and put one back
after routing (``u_bist`` port path); it took 92 s in all. The worst hold and
setup of each scene moved by at most 0.003 and +0.023 ns. On a copy of run
20's 133 MHz layout the same stage removed 1,050 buffers (8,223 um2) and
put 3 back; that layout was not signed off and stays release 1.5's.

The derivative against the 133 MHz grade
----------------------------------------

The 133 MHz grade's figures are release 1.5's (run 20, whose layout run 21's
``make signoff`` rebuilt byte for byte), the derivative's those of run 21's
``make signoff GRADE=compact``; both are the sign-off command's unless a
source is named. Power and IR drop rest on the SRAMs' typical-only Liberty
and on a run without cell delays, so they are estimates; the full-rate
figures are ``make goals-check``'s over the workload's 8,000-cycle window.

================================== =============== =============== =========
Figure                             133 MHz grade   Derivative      Change
================================== =============== =============== =========
die (um)                           1,795.20 x      1,659.84 x
                                   1,281.42        1,186.92
die area (um2)                     2,300,410       1,970,097       -14.4%
core area (um2)                    2,230,690       1,905,628       -14.6%
utilization at the floorplan       53.08%          62.13%
(``make check-floorplan``)
utilization after placement        56.66%          66.06%
(``make check-floorplan``)
utilization, final (sign-off)      58.88%          68.25%
cell area (um2)                    870,923         857,937         -1.5%
cells placed (sign-off)            46,004          44,552          -1,452
synthesized cells                  33,812          33,812
hold buffers in the final layout   1,711           638             -1,073
wire length (um)                   2,831,850       2,922,368       +3.2%
- Metal1                           61,697          47,708
- Metal2                           720,131         627,089         -12.9%
- Metal3                           914,220         1,046,043       +14.4%
- Metal4                           658,668         628,288
- Metal5                           477,135         573,239         +20.1%
vias                               366,427         378,837
setup slack, ``func``, slow (ns)   +0.482          +0.808
hold slack, worst (ns)             +0.058          +0.055
clock skew / port register skew    0.179 / 0.054   0.171 / 0.046
(ns, sign-off)
insertion, mean / latest flop      2.315 / 2.421   2.275 / 2.364
(ns, slow)
global-route overflow before and   0 / 0           0 / 0
after the route stage's repair
power at the workload (mW)         36.38           36.58           +0.6%
full-rate power, both methods (mW) 62.23           62.47           +0.4%
IR drop, workload / full rate (mV) 0.721 / 1.18    0.864 / 1.16
================================== =============== =============== =========

The derivative's wires are 3.2% longer on 14.4% less area, and they moved
up from Metal2 to Metal3 and Metal5, where the routability aim spread the
register file's multiplexers. Its cell area is smaller than the block's,
mostly by the trim stage's 5,759 um2. Setup gained 0.33 ns because the
timing aim of its second placement weighted the critical nets, which the
block's flow leaves out with ``-skip_io``; the block was not rebuilt with
it, since its layout stays release 1.5's.

Fill cells in the first sign-off runs
-------------------------------------

The first ``make signoff`` of the three configurations, at commit bcfd87a,
was stopped in the sign-off command's checks when the derivative's
``final.def`` came out with 44,557 components against the record build's
97,338: it held no fill cells. ``make signoff`` builds the layout in a make
of its own, which takes ``FINISH_FROM`` (``hold_trim`` in the derivative's
settings) from the environment before ``flow/backend.mk`` reads it, and
``FINISH_FILL`` was computed there as "fill only when finishing the ECO's
database", so it came out 0. The record build, made by ``make layout``
directly, had its fill. Commit 88314ec reads ``FINISH_FILL`` when it is
used and fills every finish but a metal-only change's. Both grades' digests
had equalled run 20's in that run too, since they finish the ECO's database.
All three runs were then repeated from empty build folders.

Sign-off and release
--------------------

``make signoff`` for the three configurations at commit 88314ec, each from
an empty build folder and side by side (57, 60 and 61 minutes), ended
``SIGNOFF PASS`` with 31 checks passed (``lock`` 3 of 3, ``goals`` 7 of 7,
``faults`` 3 of 3, ``record`` 16 of 16) and "own-checks: every check
passed" in each. The digests:

============= ======== ========= ========
Configuration synth.v  final.def final.v
============= ======== ========= ========
sdm           fab255f3 602c5923  f5d74790
sdm_150       7aae525e 5cdd6149  a43d5a51
sdm_compact   fab255f3 d512affb  0fb11a0d
============= ======== ========= ========

The grades' equal run 20's, and the derivative's DEF and netlist equal those
of the build on which its record was written (commit a17ea98 holds the
rows). The grades' digests were also compared after the changes to the
scripts that they share: on ``make layout`` of both grades in a build of
their own after the pin-table stamp and the floorplan check, again after the
placement options (both before commit 5b05a60), and in both ``make signoff``
runs of the three configurations (at bcfd87a and 88314ec). Every comparison
gave run 20's digests.

The derivative's own checks, beside the sign-off command's: the floorplan
check (62.13% at the floorplan, die within 1,660 x 1,190 um, macros out of
each other's halos, pins on their edges, 8 chains of 931 or 932 flops) with
its four faults caught; insertion delay within 2.7 ns (latest flop 2.364
ns); clock-path slew within its limits at both corners in both modes; scan
shift through every chain; ``scan_en`` within its budget; 516 clock gates
with 95.0% of the flops behind them; the final netlist equivalent to the
RTL; the hand-off abstract equal to its pin table (267 pins, 308 shapes);
the four-state reset run; the goals (clock skew 0.169 ns, port register
skew 0.051 and 0.024 ns, no overflow, full rate 62.47 mW by both methods,
1.160 mV of IR drop at that power); and the trim stage's check with its
three faults caught.

``make release`` for each configuration then ran the sign-off command's
release bars on those builds: ``SIGNOFF PASS`` with 31 checks passed in all
three (``rtl`` with 160, 69 and 73 of 23,892 compare points on random
cycles; ``lvs`` and ``drc`` clean, the deck's extra rules left out at a
release of over 10,000 cells; ``faults`` 3 of 3; ``record`` 16 of 16). The
first release runs of the 150 MHz grade and the derivative ended ``SIGNOFF
FAIL`` on ``faults`` alone, because the machine's disk had filled with
earlier build folders and each fault's copy of the project stopped
compiling its bench ("fatal error: error writing to /tmp/...: No space left
on device"); both were repeated on the same builds after the folders were
removed. ``make handoff`` for each configuration found its views up to date,
and ``make handoff-abstract GRADE=compact`` found no difference from
``flow/pin_table_compact.txt`` (267 pins, 308 shapes, 43 straps).

The test command, ``.ci/run``, passed on a fresh clone of commit 283f8a8
with an empty home folder in 510 s (8 minutes 30 seconds), and on a fresh
clone of commit 34c6d4a (the release's documents) in 520 s on an idle
machine; the derivative's part (``make ci-compact``) takes about 90 s of
it. Its first run, on commit
68e64e3, failed in ``check-floorplan-fault``: the die fault of 1,700 um at
1.4:1 narrowed the 133 MHz grade's die, which no check held, and passed.
Commit 283f8a8 holds every grade's die to its largest and makes the fault
40 um wider than that.

Attempts
--------

The outline closed on the first routed attempt that was judged ready for
detailed routing (T6); the earlier trials stopped at global routing on
their own evidence:

======= ========================================= ===========================================
Trial   What limited it                           What the next one changed
======= ========================================= ===========================================
T1      97%, one Metal2 edge over at the LLR      the placer's timing and routability aims
        FIFO corner; read multiplexers at 0.82    (``-skip_io`` dropped), three sites
T3, T4  95% and 94%, one edge over each, at the   pin-dense cells padded (T5), or a
        register file's west edge and the LLR     lower target density (T6, T8)
        FIFO corner
T5      94%, one Metal3 edge over in the          the padding of cells by master left out
        register file
T8      98%, no edge over                         none: T6 was taken
T6      95%, no edge over; detailed routing       taken, with the hold trim
        clean
======= ========================================= ===========================================
