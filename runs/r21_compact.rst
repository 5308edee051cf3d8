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
