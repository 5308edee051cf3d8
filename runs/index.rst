Runs
====

Each row is one run of the flow or of the sign-off command. Slack is at the
slow corner on ``core_clk`` unless the row says otherwise, hold is the worst
over both corners, and area is the placed or routed area of cells and macros.
A dash marks a figure that the run did not produce. The record of each run
that decided something is linked in the last column.

=== ======= ============== ======== ======== ========= ======== ===== ========== ======================
Run Commit  Stage reached  WNS (ns) TNS (ns) Hold (ns) Overflow DRC   Area (um2) Record
=== ======= ============== ======== ======== ========= ======== ===== ========== ======================
01  85116d6 synthesis      +0.02 a  -        -         -        -     1,073,471  r01_trial_synthesis
02  (tree)  placement      +0.553   0        -0.624 b  -        -     1,278,944  r02_first_placement
03  ad4a407 sign-off       +0.393 c 0        +0.055    79 d     -     1,322,758  r03_first_signoff
04  8e897ee sign-off pass  +0.383   0        +0.050    81 d     0     1,326,485  r04_signoff_pass
05  0a969c8 make signoff   +0.383   0        +0.050    81 d     0     1,326,485  r05_make_signoff
06  38ef0bc global route   +0.799 e 0        -         0 f      -     -          r06_routing_closure
07  ec1d504 make signoff   +0.241   0        +0.044    0        0     1,317,400  r07_make_signoff
08  a6e741f release        +0.346   0        +0.086    0        0     1,319,958  r08_release
09  0ceab5a RTL proof      -        -        -         -        -     -          r09_rtl_proof
10  339fd2d layout trials  +0.530 g 0        +0.050 g  -        -     1,367,401  r10_transition_spares
11  8fa1849 release        +0.382   0        +0.066    15 h     0     1,364,596  r11_release
12  8fa1849 skew analysis  -        -        -         -        -     -          r12_clock_skew
13  8c11458 metal-only ECO +0.381   0        +0.066    15 h     0     1,364,596  r13_release
14  1962f5d control        +0.380   0        +0.040    3 i      0     1,364,930  r14_power_recovery
14  (trial) trial U        +0.611   0        +0.055    0        0     1,307,116  r14_power_recovery
15  ff19484 release        +0.594   0        +0.063    0        0     1,310,489  r15_release
16  026b9ea 150 control    +0.245   0        +0.096    0 j      0     1,319,093  r16_speed_grade
16  (trial) 150 trial T5   +0.249   0        +0.085    0 j      -     1,316,279  r16_speed_grade
16  4c93fbe 150 candidate  +0.249   0        +0.085    0 j      0     1,316,279  r16_speed_grade
16  41b6587 133 rebuild    +0.594   0        +0.063    0        0     1,310,489  r16_speed_grade
17  197b034 bench change k -        -        -         -        -     -          r17_bench_change
18  40c4c26 133 release l   +0.594   0        +0.063    0        0     1,310,489  r18_release
18  40c4c26 150 release l   +0.249   0        +0.085    0 j      0     1,316,279  r18_release
19  430b9cc 133 cand. m    +0.482   0        +0.058    0        0     1,313,510  r19_bypass
19  430b9cc 150 cand. m    +0.211   0        +0.094    0 j      0     1,314,486  r19_bypass
19  bbd568a 133 cand. m    +0.482   0        +0.058    0        0     1,313,510  r19_bypass
19  bbd568a 150 cand. m    +0.254   0        +0.093    0 j      0     1,313,797  r19_bypass
20  23eb5f1 133 release n  +0.482   0        +0.058    0        0     1,313,510  r20_release
20  23eb5f1 150 release n  +0.254   0        +0.093    0 j      0     1,313,797  r20_release
21  (trial) compact T1 o   +0.669   0        -         1        -     -          r21_compact
21  (trial) compact T3 o   +0.757   0        -         1        -     -          r21_compact
21  (trial) compact T4 o   +0.789   0        -         1        -     -          r21_compact
21  (trial) compact T5 o   +0.626   0        -         1        -     -          r21_compact
21  (trial) compact T8 o   +0.732   0        -         0        -     -          r21_compact
21  (trial) compact T6 o   +0.785   0        +0.062    0        0     1,306,287  r21_compact
21  283f8a8 compact rec. o +0.808   0        +0.055    0        0     1,300,524  r21_compact
21  88314ec 133 release o  +0.482   0        +0.058    0        0     1,313,510  r21_compact
21  88314ec 150 release o  +0.254   0        +0.093    0 j      0     1,313,797  r21_compact
21  88314ec compact rel. o +0.808   0        +0.055    0        0     1,300,524  r21_compact
22  81a28ee 133 first p    +0.349   0        +0.084    0        0     1,315,961  r22_release
22  81a28ee 150 first p    +0.243   0        +0.096    0 j      0     1,317,012  r22_release
22  81a28ee compact 1st p  +0.433   0        +0.052    0        0     1,299,824  r22_release
22  59de136 133 release p  +0.384   0        +0.084    0        0     1,316,222  r22_release
22  59de136 150 release p  +0.243   0        +0.096    0 j      0     1,317,012  r22_release
22  6aa175e compact p      +0.436   0        +0.051    1        0     1,299,820  r22_release
22  59de136 compact p      +0.680   0        +0.056    0        0     1,301,959  r22_release
22  6c33355 compact rel. p +0.680   0        +0.056    0        0     1,301,756  r22_release
=== ======= ============== ======== ======== ========= ======== ===== ========== ======================

Notes: (a) the synthesis tool's layout estimate; (b) ideal clocks, before the
tree; (c) the flow's final report, since the sign-off run was cut short before
its figures were written; (d) global-route tracks over the reduced capacities on
20 and 22 gcell edges; detailed routing ended with no violation; (e) the global
route's estimate in trial V4 of run 06, whose trials ran on commits 38ef0bc to
300d657; (f) trials V3 to V5. Run 02 was at ``LANES`` = 4, the others at 3.
Runs 07 and 08 give the sign-off command's figures, and run 08 also passed
the release bars. (g) The flow's figures of trial T5; (h) tracks over the
reduced capacities on 13 gcell edges, each with free tracks, and detailed
routing ended with no violation. Run 11 gives the sign-off command's figures
and passed the release bars of release 1.1. Run 12 reads run 08's and run
11's trees and changes nothing. Run 13 is release 1.2, the metal-only change
on run 11's layout, whose global route it keeps; its figures are the sign-off
command's. (i) Tracks over the reduced capacities on one gcell edge. Run 14
is the control of release 1.3 (release 1.2's RTL through the flow of commit
1962f5d), its clock-tree trials and trial U, routed from the control's
placement; run 15 is release 1.3. Their figures are the sign-off command's,
and their areas are cells and SRAMs. (j) Run 16 is the 150 MHz grade: its slacks are
at 6.666 ns. Its route stage's first global route left one edge one track
over the reduced capacity and its repair none. The candidate's sign-off
verdict is SIGNOFF OPEN on the locked bench's one run; the 133 MHz rebuild
equals run 15. (k) Run 17 changes no layout: it runs the sign-off command's
function and power checks with a bench change, on run 16's layouts of both
grades (SIGNOFF PARTIAL with every check passing in each), and the bench's
section and fault runs at both periods. (l) Run 18 is release 1.4: both grades
from one commit, on the locked bench that sets the ``cfg_clk`` phase, with
layouts equal to run 16's; its figures are the sign-off command's, and it
passed the release bars in both grades. (m) Run 19 is the release 1.5
candidate: both stream FIFOs pass words by their SRAMs, both grades laid out
anew with the ECO's extraction at the tech LEF's via resistance and its
re-hanging of the tree's outermost sinks; ``make signoff`` ended SIGNOFF OPEN
in each grade on rows that waited for the bench's latency check, which the
lock now holds; its proof in a copy of the project gave SIGNOFF PARTIAL with
every check passing.
At 430b9cc the 150 MHz grade's own clock-slew check failed by 2.5 ps; at
bbd568a the ECO strengthens clock buffers over its slew aim and that grade
runs three ECO rounds, and every own check passed in both grades (the 133 MHz
layout is 430b9cc's, byte for byte). (n) Run 20 is release 1.5: both grades from
one commit on the locked bench that checks the latency, with layouts equal
to run 19's; ``make signoff`` ended SIGNOFF PASS with every own check
passing, and ``make release`` passed the release bars, in both grades. (o) Run 21 is
release 1.6: the compact derivative in a die of 1,659.84 x 1,186.92 um. Its
placement trials stopped at global routing, where the WNS and the edges over
capacity are the router's before its repair; T6, whose settings the
derivative keeps, was also routed and signed off without the hold buffer
trim (SIGNOFF FAIL on the record check alone, as no row existed), and the
record run on the final layout inputs, with the trim, passed. At 88314ec
``make signoff`` and ``make release`` passed in all three configurations. (p) Run 22 is
release 1.7: the weight floor and the reset-open clock gates, all three
configurations laid out anew. The first layouts (81a28ee) failed the clock
skew goal in the 133 MHz grade and the derivative (0.202 and 0.205 ns) and
passed in the 150 MHz grade; the timing ECO's delay fallback and the 133 MHz
grade's narrower band brought them to 0.171 and 0.128 ns, and the 150 MHz
layout did not change. At 6aa175e the derivative failed its own overflow
goal (one edge one track over after the route stage's repair), at 59de136,
with the routability aim of 0.85, its own clock-path slew check (0.2028 ns
against 0.2 ns), and at 6c33355, with three ECO rounds, it passed. The
figures are the sign-off command's; ``make signoff`` and ``make release``
passed at 59de136 for the grades and at 5faa795 and 6c33355 for the
derivative.
