Run 20: release 1.5
===================

Release 1.5 signs off both speed grades from one commit, 23eb5f1, with the
stream FIFOs' bypass of run 19 on the bench whose lock now checks the
latency of every LLR word. No RTL, model, constraint or flow changed from
the candidate (run 19, commit bbd568a), so both layouts are run 19's. Every
build ran on 8 threads. The figures are the sign-off command's unless a
source is named.

The locked bench
----------------

The locked ``tb/sdm_tb.sv`` is run 19's bench change and nothing else: the
file in the lock equals the project's bench of commit 00ae194 with
``tb/changes/fifo_latency.patch`` applied, byte for byte. No other locked
file changed, and ``signoff lock`` passed on the copy (7 locked files, no
pending row off the locked list). The bench now checks every LLR word
against the interface's latency rule in two instances (every register
request taken at its first possible ``core_clk`` edge, and one edge later),
its workload sets ``run`` before the first symbol, and ``test=mixed`` ends
with 40 stored symbols (run 19, The bench change).

Commit a54fb98 copies the lock in and removes what served the patch only
(``tb/changes/``, the proof's targets and their CI steps). Both bypass
faults, ``tests/faults/no_sym_bypass.patch`` and ``no_llr_bypass.patch``,
are now ``[[fault]]`` entries of both sign-off configurations with ``fails
= "bench:run/test=workload,seed=1"``, beside ``bench_fixed_phase``.
``make bypass-faults`` (commit c84533e) plants each alone in a copy of the
committed project, builds the bench and runs the workload at 6.666 ns;
``tb/pending`` keeps only its header. Commit 5e57750 lets the SRAM power
table's clock rate check allow one clock edge either way, since the 150 MHz
grade's four-cycle window after the stream held seven edges where 7.98 were
due, and ``make power-windows GRADE=150`` had failed on it. Commit 23eb5f1
adds each SRAM port's enabled cycles to that table.

Test command
------------

``.ci/run`` passed on a fresh clone of commit 23eb5f1 with an empty home
folder in 408 s (6 minutes 48 seconds) on an idle machine (run 19's: 665
s), and on a fresh clone of commit 2d81236, which adds only documents, in
413 s. It runs the lock, design, bench, coverage and mutant checks of both
grades, the bench sections with their fault, the fixed-phase fault, both
bypass faults and their own fault, the bench at ``LANES`` 4 and 5, the flow
through placement with its checks, the placed netlist's equivalence, the
early sign-off run and the reset check. The lines of the new step::

    bypass-faults: no_sym_bypass: caught at 6.666 ns: BENCH FAIL: latency: LLR word 0 since the last core reset appeared 18 cycles after its symbol was accepted, the interface's rule gives 15 (test workload, at 50974.9 ns)
    bypass-faults: no_llr_bypass: caught at 6.666 ns: BENCH FAIL: latency: LLR word 0 since the last core reset appeared 18 cycles after its symbol was accepted, the interface's rule gives 15 (test workload, at 50974.9 ns)
    bypass-faults-fault: a comment-only patch was caught: bypass-faults: comment_only: the run passed at 6.666 ns

``make bench-phase-fault`` still fails first on the section check, on the
bench that checks the latency: "BENCH FAIL: phase section cfg_reset, reads
interrupted in traffic: no crossing event in third 1 of the core_clk period
(test cfg_reset, at 40822.6 ns)". The cfg_reset run's latency check does
not fail before it.

Reference builds
----------------

``make layout`` and ``make layout GRADE=150`` from an empty build folder
(the layout inputs of commit a54fb98, which the release keeps) gave run
19's files:

============= ========== ========== ========== ==========
File          133 MHz    run 19     150 MHz    run 19
============= ========== ========== ========== ==========
``synth.v``   fab255f3   fab255f3   7aae525e   7aae525e
``final.def`` 602c5923   602c5923   5cdd6149   5cdd6149
``final.v``   f5d74790   f5d74790   a43d5a51   a43d5a51
============= ========== ========== ========== ==========

Both pairs of sign-off builds (Verdicts) gave the same three digests in
each grade, so there is no difference to explain. Their hand-off views
(abstract, netlists, Liberty) equal run 19's sign-off builds' too (for
example ``sdm.lef`` b639a88d and a90478ce). The GDS streams differ only in
their header time stamps, as in run 18. The layout pictures did not change
and were not committed again.

Record
------

``signoff run signoff/NAME.toml --only power --record`` on the reference
builds, each with its own ``--out``, renewed ``power_mw`` in both grades
(commit 3f53490). No other figure moves with the bench.

============= ========== ======== ======== ======= ====================================
Configuration Figure     Old      New      Change  Reason
============= ========== ======== ======== ======= ====================================
sdm           power_mw   45.7714  36.3799  -20.5%  the bypass leaves both LLR SRAMs
                                                   idle in the stream (38.84 mW on
                                                   release 1.4's bench, run 19), and
                                                   the workload now enters an empty
                                                   block, so the input FIFO's SRAM is
                                                   idle too
sdm_150       power_mw   50.9418  38.839   -23.8%  the same (43.52 mW on release 1.4's
                                                   bench, run 19)
============= ========== ======== ======== ======= ====================================

The new figures equal run 19's proof (36.38 and 38.84 mW). The whole-run
goals stay at 46.0 and 53.0 mW.

Latency lines
-------------

The last line of every bench log of the sign-off runs (``make signoff`` at
both periods, ``build/signoff/NAME/bench/run.*.log``) counts the LLR words
that the latency check checked, those at one edge, those within a range
and the widest range in cycles, with the mean latency from the accepting
edge. The workload's line at both periods::

    latency: 10700 LLR words checked, 10700 at one edge and 0 within a range (widest 0 cycles), mean 15.00 cycles from accept to appear, first word 15

============  =============  ========  =====  ======  =======  ===============  ========  =====  ======  =======
Run           7.5 ns: words  one edge  range  widest  mean     6.666 ns: words  one edge  range  widest  mean
============  =============  ========  =====  ======  =======  ===============  ========  =====  ======  =======
workload      10,700         10,700    0      0       15.00    10,700           10,700    0      0       15.00
orders        2,700          2,663     37     1       15.14    2,700            2,633     67     2       15.17
backpressure  5,805          5,805     0      0       324.91   5,967            5,967     0      0       307.60
slots         5,339          5,120     219    15      26.59    5,370            4,811     559    16      26.48
freeze        2,900          2,503     397    15      20.12    2,900            2,649     251    15      20.22
refresh       6,290          6,289     1      15      15.02    6,314            6,313     1      15      15.02
core_reset    1,475          686       789    303     2861.25  1,491            1,038     453    317     3024.23
cfg_reset     880            867       13     1       15.31    820              814       6      1       15.34
ack_reset     0              0         0      0       0.00     0                0         0      0       0.00
both_resets   1,927          598       1,329  4       976.74   1,922            589       1,333  5       1046.23
hold          1,900          384       1,516  15      1311.06  1,900            408       1,492  15      1382.25
mixed         2,040          1,674     366    26      74.16    2,040            1,791     249    23      78.48
all           41,956         37,289    4,667  303              42,124           37,713    4,411  317
============  =============  ========  =====  ======  =======  ===============  ========  =====  ======  =======

The counts equal run 19's proof, word for word. Every word appeared at its
predicted edge or within its range, and every run passed. The workload
and the backpressure runs have no register access in their streams and are
exact in every word. The long means of ``backpressure``, ``core_reset``,
``both_resets`` and ``hold`` are the decoder's stalls and the held or
stopped frames, which the rule follows. The widest ranges come from a
``CTRL`` write in ``core_reset``, whose crossing decides whether one symbol
issues before ``run`` is cleared (run 19, The bench change). The bench
took 21.5 s and 22.8 s of simulation (``rtl_simulation_s``, limit 40 s).

Faults
------

Both configurations hold three ``[[fault]]`` entries, and the sign-off
command caught all three in each grade (``PASS faults 3 of 3``):

- ``no_sym_bypass`` and ``no_llr_bypass``, 7.5 ns: "caught by
  bench:run/test=workload,seed=1: BENCH FAIL: latency: LLR word 0 since the
  last core reset appeared 18 cycles after its symbol was accepted, the
  interface's rule gives 15 (test workload, at 55747.5 ns)"
- the same at 6.666 ns, "(test workload, at 51568.2 ns)"
- ``bench_fixed_phase``: "caught by bench:run/test=cfg_reset,seed=8: BENCH
  FAIL: phase section cfg_reset, reads interrupted in traffic: no crossing
  event in third 1 of the core_clk period", at 37950.0 and 36983.0 ns

``make bypass-faults`` in the test command, which builds the bench from the
committed project and runs it with the simulator directly, gave the same
line at 6.666 ns for both, at 50974.9 ns. The word and the cycle counts are
the same in both builds of the bench, and only the time of the failure
differs.

Mutants
-------

The sign-off command drew the same 30 mutants at both periods.

=================== ====================================== ===========
Bench               All                                    Control
=================== ====================================== ===========
release 1.4 (r18)   26 of 30                               20 of 20
release 1.5, 7.5 ns 27 of 30 (2 proved equivalent, 3 set   20 of 20
                    aside by rule and redrawn)
release 1.5, 6.666  27 of 30 (the same)                    20 of 20
ns
=================== ====================================== ===========

The survivors are the three that no port can see, argued in the review
(``doc/design_review.rst``, Mutants that no port can see):

- 2, ``sdm_update.sv:380``: the commit queue pops from the first symbol
  after a reset. The slots that it pops early can only be filled by the
  same symbol after it has left the pop stage, so nothing is committed.
- 29, ``sdm_select.sv:263``: lane 1 compares the ring's point count with 0
  instead of 2. The count is never 0, and for a two-point ring the general
  wrap gives the same index.
- 30, ``sdm_bist.sv:102``: port B of the point memory is enabled during a
  port-A test access. It repeats port A's access with the same address and
  data.

Release 1.4's fourth survivor, ``u_update.u2_match_a`` never reset
(``sdm_update.sv:126``), is set aside by the sign-off command's rule for
registers that are never reset (mutant 24), as in run 19. Run 19's survivor
on release 1.4's bench, mutant 102 (``u_bist.read_dout`` stuck at 1), is
killed by the locked bench's new end of ``test=mixed`` at both periods.

Hold buffers
------------

Run 19's 133 MHz layout holds 1,711 hold buffers against release 1.4's
1,314 (+397, +3,081 um2). ``make hold-buffers`` (commit 571eb4d, ``scripts/hold_buffers.tcl``
and ``hold_buffers.py``) times every hold buffer of both layouts, each
corner and mode in a run of its own, and groups the buffers by the
endpoint of the worst hold path through each (``runs/r20_hold_buffers.txt``,
generated from run 19's layout, which run 20 rebuilt byte for byte, and
release 1.4's). The stage logs' counts equal the buffers that first appear
in each stage's database, and none was removed later:

============== =========== ======== ======
Stage          Release 1.4 Run 19   Change
============== =========== ======== ======
placement      19          19       0
clock tree     552         605      +53
global routes  347         412      +65
ECO round 1    357         571      +214
ECO round 2    39          104      +65
total          1,314       1,711    +397
============== =========== ======== ======

The growth is in short paths: port to register (+176, ``u_bist`` alone
+118), scan data inputs (+155), register to register at the top level and
in ``u_regs`` (+49) and the shift-mode crossings into ``u_regs`` (+40),
while the paths into SRAM pins lost 23. Timed on the first ECO round's own
extraction, before its repair, run 19's routed database had 290 endpoints
within 0.05 ns above the flow's hold margin and 5 under it, with a mean
capture-to-launch clock skew of 0.093 ns; release 1.4's had 152 and 2, with
0.039 ns. The repair pads every such narrow endpoint, not only those that
fail: the round's log reports 4 failing endpoints and 571 buffers, and the
second round found no violation and still added 104.

So the cause is the clock tree built on the new placement, which gives
many short paths (scan neighbours, top-level pipeline registers and the
port registers) 0.1 to 0.15 ns of launch-to-capture skew, and the repair's
padding of every endpoint near its margin. Neither the via resistance of
the new extraction (release 1.4's routed database re-extracted with it gave
1 miss and 147 narrow endpoints) nor the re-hanging (5 of the grown paths
have a re-hung register or gate) nor the bypass paths explain it. The
clock-tree stage's extra 53 are mostly shift-mode crossings into
``u_regs``, whose ``core_clk`` capture arrives 0.088 ns later than in
release 1.4.

Most of the buffers could be taken back without another layout. By an
estimate that takes each buffer's own delay and the wire behind it off the
worst hold path through it, at both corners and in both modes with the
constraints' 50 ps hold uncertainty, and that sums the delays of buffers
removed together on every path they share, 1,042 buffers (7,996 um2) could
go with every hold path kept above the flow's margins (0.05 ns, 0.10 ns at
SRAM pins), and 1,235 (10,023 um2) with hold kept at or above 0 ns. Setup
sets no limit: the worst setup slack on any path through a hold buffer is
+0.746 ns. Release 1.4's layout shows the same padding (621 buffers
removable with the margins). A scripted ECO on the routed database would
reconnect each buffer's loads to its input net, delete the cell, route the
merged nets again and fill the freed sites, with no other cell moved. The
estimate leaves out the merged wire's RC and the slew change at the next
cell, detours after routing, the sign-off extraction, the typical corner
and changes in clock reconvergence pessimism, so such an ECO would have to
be timed and signed off in full. It was not run for this release.

Power
-----

Three figures for each grade. The whole run is ``power_mw`` of the sign-off
run; the full-rate window is the 2,000th to the 10,000th LLR word of the
workload run (8,000 cycles at one word per cycle), by the power check alone
and with each SRAM's clock energy counted from its enabled cycles
(``scripts/sram_power.py``), both from ``make goals-check`` in ``make
signoff``. Release 1.4's figures are run 18's (its sign-off run, ``make
power-stream`` and ``make power-windows``).

============================== ========= ========= ========= =========
mW                             133: r18  133: r20  150: r18  150: r20
============================== ========= ========= ========= =========
whole run, ``power_mw``        45.52     36.38     50.94     38.84
full rate, power check         82.88     62.23     94.56     65.88
full rate, SRAM clock energy   84.39     62.23     96.02     67.14
from the accesses
goal at full rate, both        -         66.0      -         75.0
IR drop at full rate           -         1.178 mV  -         1.073 mV
                                         (0.098%)            (0.089%)
static IR drop, whole run      0.066%    0.060%    0.086%    0.071%
============================== ========= ========= ========= =========

By part, against run 18 and run 19 (release 1.4's bench on the same
layouts). The folders are the sign-off builds of each run (``rNN/build``):

sdm: whole workload run

Generated by scripts/power_parts.py from r18 (r18/build/signoff/sdm), r19 (r19/build/signoff/sdm), r20 (r20/build/signoff/sdm).

============================  ========  ========  ========
mW                            r18       r19       r20
============================  ========  ========  ========
clock network                 9.93      9.28      9.24
sequential cells              16.36     16.00     16.09
combinational cells           7.13      7.00      7.01
SRAMs                         12.10     6.55      4.05
leakage (in the parts above)  0.01      0.01      0.01
total, power check            45.52     38.84     36.38
  u_hits_sram                 1.25      1.25      1.35
  u_llr_high_sram             2.80      0.03      0.03
  u_llr_low_sram              2.86      0.09      0.09
  u_point_sram                2.35      2.35      2.53
  u_sym_sram                  2.83      2.83      0.05
window (ns)                   136425.0  136402.5  136005.0
============================  ========  ========  ========

sdm_150: whole workload run

Generated by scripts/power_parts.py from r18 (r18/build/signoff/sdm_150), r19 (r19/build/signoff/sdm_150), r20 (r20/build/signoff/sdm_150).

============================  ========  ========  ========
mW                            r18       r19       r20
============================  ========  ========  ========
clock network                 11.23     10.56     10.48
sequential cells              18.32     17.86     17.17
combinational cells           8.06      7.82      7.64
SRAMs                         13.33     7.29      3.55
leakage (in the parts above)  0.01      0.01      0.01
total, power check            50.94     43.52     38.84
  u_hits_sram                 1.42      1.42      1.17
  u_llr_high_sram             3.05      0.03      0.03
  u_llr_low_sram              3.12      0.10      0.10
  u_point_sram                2.66      2.66      2.20
  u_sym_sram                  3.08      3.08      0.06
window (ns)                   123261.0  123241.0  122901.0
============================  ========  ========  ========

sdm: full-rate window, 8,000 cycles at one word per cycle

Generated by scripts/power_parts.py from r19 (r19/build/signoff/power-window-full_rate), r20 (r20/build/signoff/power-window-full_rate).

======================================  =======  =======
mW                                      r19      r20
======================================  =======  =======
clock network                           11.50    11.52
sequential cells                        24.88    26.01
combinational cells                     11.64    11.90
SRAMs                                   17.41    12.79
leakage (in the parts above)            0.01     0.01
total, power check                      65.43    62.23
  u_hits_sram                           3.21     4.38
  u_llr_high_sram                       0.05     0.05
  u_llr_low_sram                        0.15     0.15
  u_point_sram                          5.97     8.13
  u_sym_sram                            8.03     0.09
total, SRAM clock energy from accesses  66.94    62.23
window (ns)                             60000.0  60000.0
======================================  =======  =======

sdm_150: full-rate window, 8,000 cycles at one word per cycle

Generated by scripts/power_parts.py from r19 (r19/build/signoff/power-window-full_rate_150), r20 (r20/build/signoff/power-window-full_rate_150).

======================================  =======  =======
mW                                      r19      r20
======================================  =======  =======
clock network                           12.94    12.88
sequential cells                        28.22    28.09
combinational cells                     13.22    13.21
SRAMs                                   20.15    11.70
leakage (in the parts above)            0.01     0.01
total, power check                      74.53    65.88
  u_hits_sram                           3.81     3.98
  u_llr_high_sram                       0.06     0.06
  u_llr_low_sram                        0.16     0.16
  u_point_sram                          7.09     7.40
  u_sym_sram                            9.04     0.10
total, SRAM clock energy from accesses  75.99    67.14
window (ns)                             53328.0  53328.0
======================================  =======  =======

Run 18's full-rate windows were not kept, so their parts are given in run
19's record. ``make power-windows`` on the reference builds (the same
layouts and bench) gives the whole run summed over the set-up, the stream
and the four cycles after it as 38.65 and 40.80 mW (run 18: 53.25 and
59.80), and the whole run with the SRAM clock energy from the accesses as
39.37 and 42.23 mW (run 18: 54.2 and 60.8). The power check's whole-run
figure still counts the SRAMs short, by 3.0 and 3.4 mW. In this release's workload the input FIFO's SRAM is idle in
the stream (0.09 and 0.10 mW at full rate, from 8.03 and 9.04 mW in run
19), as both LLR SRAMs already were with the bypass. Only the point and hit
SRAMs draw power at full rate.

The full-rate SRAM tables of both grades, by instance and port with the
enabled cycles, are ``runs/r20_full_rate_sram_133.txt`` and
``runs/r20_full_rate_sram_150.txt`` (``scripts/sram_power.py`` in ``make
full-rate-goals`` on the sign-off builds). Per port, in the 150 MHz grade:

=============== ==== ====== ======== ======= ========= ========== ==========
Instance        Port Access MEN high Enabled Access nJ Product nJ Difference
                                     cycles                       nJ
=============== ==== ====== ======== ======= ========= ========== ==========
u_hits_sram     A    read   0.8964   7,171   101.8     91.5       +10.3
u_hits_sram     B    write  0.8967   7,173   132.4     119.1      +13.3
u_point_sram    A    read   0.8964   7,171   186.5     167.4      +19.1
u_point_sram    B    write  0.8967   7,173   240.0     215.5      +24.4
u_sym_sram      A, B idle   0        0       0         0          0
u_llr_high_sram A, B idle   0        0       0         0          0
u_llr_low_sram  A, B idle   0        0       0         0          0
=============== ==== ====== ======== ======= ========= ========== ==========

In the 133 MHz grade every port of the point and hit SRAMs is enabled in
all 8,000 cycles (113.5, 147.6, 208.0 and 267.6 nJ by both rules), and the
three FIFO SRAMs in none.

The two power methods
~~~~~~~~~~~~~~~~~~~~~

The power check takes a clock edge's energy from the SRAM Liberty under
conditions on ``MEN``, ``WEN`` and ``REN`` together, and weights each
condition by the product of the pins' own fractions of time high. A port's
``REN`` (read) or ``WEN`` (write) is high exactly when its ``MEN`` is, so a
port enabled in a fraction f of the window counts f x f of its accesses
where the access count gives f. The two methods therefore agree exactly
for a port that is enabled in every cycle of the window or in none, and
differ by (f - f x f) of its access energy otherwise.

- Run 19, 133 MHz (release 1.4's bench): the point and hit SRAMs' four
  ports were enabled in 85.3% of the window (four ``MEN`` transitions,
  the frames that the workload leaves untracked), and made the whole
  difference of 1.51 mW (90.6 nJ: 58.7 nJ in the point SRAM, 31.9 nJ in
  the hit SRAM). The input FIFO's SRAM, written and read in every cycle
  there, counted the same by both rules.
- Run 19, 150 MHz: the same four ports at 87.7%, 1.46 mW.
- Run 20, 150 MHz: the same four ports at 89.6%, 67.1 nJ or 1.26 mW.
- Run 20, 133 MHz, and run 19's proof at 133 MHz, which ran the same bench:
  the window holds only tracked frames, so every port of the point and hit
  SRAMs is enabled in every cycle and every FIFO SRAM port in none. Both
  methods give 62.23 mW.

Which frames the workload leaves untracked follows the order in which the
bench draws its random numbers, which depends on the register traffic's
timing, so it differs between the two periods and between the two benches.
The difference vanished at 133 MHz because no untracked frame fell into the
window, not because the power check changed.

Verdicts
--------

``make signoff`` and ``make signoff GRADE=150`` at commit 23eb5f1, each
from an empty build folder, side by side (44 and 48 minutes). The
sign-off command ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 714 s
            note: not a full proof: 72 of 23892 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 82 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdm: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 738 s
            note: not a full proof: 69 of 23892 compare points rest on 20000 random cycles
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       3 of 3 items passed, 86 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdm_150: 31 passed; not applicable: frozen, rebuilt, levels

and the own checks of both grades ended "own-checks: every check passed",
including::

    clock-slew: worst slew 0.1836 ns at sample_i[77]$_DFF_P_/CLK (core_clk, flop)
    abstract: 267 pins compared (2 supplies), 312 shapes compared (47 straps of VDD and VSS), 0 differences
    full-rate goals: IR drop at this power 0.098% (1.178 mV), from the same window run
    full-rate goals: pass full_rate_power_mw 62.23 mW, at most 66.0 mW
    full-rate goals: pass full_rate_access_mw 62.23 mW, at most 66.0 mW
    goals: pass clock skew 0.186 ns, at most 0.19 (build/sdm/goals_skew.log)
    goals: pass port register skew 0.056 ns, at most 0.08 (build/sdm/goals_skew.log)

    clock-slew: worst slew 0.1920 ns at u_sym_sram.b_dout_q[6]$_DFF_P_/CLK (core_clk, flop)
    abstract: 267 pins compared (2 supplies), 312 shapes compared (47 straps of VDD and VSS), 0 differences
    full-rate goals: IR drop at this power 0.089% (1.073 mV), from the same window run
    full-rate goals: pass full_rate_power_mw 65.88 mW, at most 75.0 mW
    full-rate goals: pass full_rate_access_mw 67.14 mW, at most 75.0 mW
    goals: pass clock skew 0.156 ns, at most 0.19 (build/sdm_150/goals_skew.log)
    goals: pass port register skew 0.036 ns, at most 0.08 (build/sdm_150/goals_skew.log)

Both full-rate goals are met with ``tb/pending`` holding no row, and all
three faults of each configuration were caught (Faults). A first pair of
the same runs at the same commit, in a checkout where the sign-off command
found no lock to compare with, had ended SIGNOFF PASS with the lock check
not applicable (30 passed) and every own check passing; its netlists, DEF
and every figure equal the pair above, so it was repeated only for the
lock check. Its RTL check also left 72 and 69 compare points to random
cycles.

``make release`` and ``make release GRADE=150`` then ran the release bars
on the second pair's builds, one after the other finished its own checks::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 646 s
            note: not a full proof: 72 of 23892 compare points rest on 20000 random cycles
    PASS  lvs          11 of 11 items passed, 1004 s
    PASS  drc          3 of 3 items passed, 1018 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  faults       3 of 3 items passed, 72 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdm: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 674 s
            note: not a full proof: 69 of 23892 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 949 s
    PASS  lvs          11 of 11 items passed, 959 s
    PASS  faults       3 of 3 items passed, 70 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdm_150: 31 passed; not applicable: frozen, rebuilt, levels

The release runs took 20 and 19 minutes. Commits after 23eb5f1 change only
documents and the run records, so 23eb5f1 is the release commit.

Hand-off
--------

``make handoff handoff-abstract`` and the same with ``GRADE=150``, from the
release commit on the second pair's builds, rewrote nothing (every view was
current) and compared each abstract with the pin table::

    abstract: 267 pins compared (2 supplies), 312 shapes compared (47 straps of VDD and VSS), 0 differences
    abstract: PASS, outline, pins and straps as in flow/pin_table.txt

``doc/integration.rst`` now gives release 1.5's figures for both grades
from these builds: the port budgets, the latency (L = 15) and what release
1.4's integration must change for it, the insertion delays, the boundary
figures against the models (within 5.4 ps, limit 10 ps), the crossing
bounds, power by part and at full rate by both methods, and the IR drop.
