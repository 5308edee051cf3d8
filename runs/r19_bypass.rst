Run 19: the stream FIFOs' bypass (release 1.5 candidate)
=========================================================

Both stream FIFOs now pass a word by their SRAMs while the SRAMs hold none,
which run 18's full-rate SRAM table asked for (``runs/r18_sram_power_133.txt``:
each FIFO SRAM written and read in every cycle of the stream, 475.6 nJ each
over 60 us). The latency is stated exactly in the interface document, the
bench change that checks it waits for the lock as
``tb/changes/fifo_latency.patch``, goals are set on the power at one symbol
per cycle, and both grades are laid out anew. Release 1.4 (commit 40c4c26)
stays the release; the candidate is commit 430b9cc. Every build ran on 8
threads. Figures are the sign-off command's unless a source is named.

The bypass
----------

Commit d8f3b2f changes ``rtl/sdm_sym_in.sv`` and ``rtl/sdm_llr_out.sv``
only. A word goes straight into the FIFO's prefetch buffer while three things
hold: the SRAM holds no word (``stored`` is 0), no read of it is under way
(neither ``read_sram`` nor ``read_dout``), and the buffer keeps a free place
after that edge's pop (input) or move to the output (LLR). The input FIFO
passes the word in its pin register, the LLR FIFO the word from the pipeline.
Otherwise the word is written as before, and words keep their order either
way, since a passed word lands behind every word already in the buffer and
none is still in the SRAM or on its way out of it. Each FIFO asserts that a
landing read and a bypass never meet.

- **No register is added.** The bypass is logic in front of the buffer's
  existing clock-gated entries: both synthesized netlists keep 7,454 flops,
  and the scan chains, reset values and clock gates are as before.
- **Capacities unchanged:** the input FIFO holds 260 words (256 in its SRAM,
  4 in the buffer), the LLR FIFO 261 (256, 3, the skid entry and the output
  register). ``sym_ready``'s rule (the SRAM's words, the pin register's word
  and the one the edge may take) and the LLR FIFO's reservation at issue
  count as before, so neither can shrink.
- **Empty flags:** ``fifo_empty`` and the LLR FIFO's ``empty`` still count
  the pin register, the SRAM, the reads under way and the buffer.
- **BIST** reaches every macro port through the wrappers as before; the
  bench's SRAM test in ``test=mixed`` passes on both benches.

The latency
-----------

``doc/interface.rst`` (Latency) states the rule as a recurrence over the
port events: the accepting edges, ``llr_ready`` at every edge, the register
accesses through the port's own handshake, and the resets. A word appears,
in an empty running block, 15 edges after its symbol's accepting edge; in
general at the later of that and the edge that takes the word before it,
plus what holds it back (``run``, ``hold``, a slot access's edge, a
configuration write's drain, a full LLR FIFO, and a FIFO that has stored
words). Only the register port's crossings give a range.

================================== ============ ==================
Figure                             Release 1.4  Candidate
================================== ============ ==================
accept to issue, empty input FIFO  5 edges      2 edges
issue to word at the LLR pins      16 edges     13 edges
L, empty running block             21 edges     15 edges
a word stored in a FIFO            (always)     3 edges later
================================== ============ ==================

Release 1.4's RTL on the changed bench fails every run that streams on the
first word: "BENCH FAIL: latency: LLR word 0 since the last core reset
appeared 21 cycles after its symbol was accepted, the interface's rule gives
15" (below).

A simpler rule, the later of accept plus 15 and the previous word's take
edge, was tried first: it held in every run of ``workload`` and
``backpressure`` but failed in ``freeze``, ``slots`` and ``mixed`` at 7.5 ns
(for example word 407 of ``freeze``, 18 cycles where it gives 17). Once a
backlog of four or more symbols has made the input FIFO store words, it goes
on storing while the stream runs at one symbol per cycle, since each cycle
writes one word and reads one, and words then issue three edges later than
from the pin register until input gaps empty it (review row 50). The rule in
the interface document follows the SRAMs' words and reads, and holds exactly.

The locked bench on the new RTL
-------------------------------

Before the bench change was written, ``signoff run --only design,bench`` ran
the locked bench and model on commit d8f3b2f at both periods, each with its
own ``--out``: 16 of 16 items passed at 7.5 ns and at 6.666 ns (every one of
the 12 runs, ``FIGURE llr_per_kcycle 1000``). No run failed, so no run
depended on the old latency. The later sign-off runs of both grades ran the
same bench on the candidate's layouts (Verdicts).

The bench change
----------------

``tb/changes/fifo_latency.patch`` changes ``tb/sdm_tb.sv`` only
(``tb/sdm_stimulus.sv`` is not touched):

- **The latency check.** Every run predicts the edge of every LLR word with
  the interface's recurrence, in two instances: one takes each register
  request into the core at the first ``core_clk`` edge that can take it, the
  other one edge later, with each end of a service seen one ``cfg_clk`` edge
  later. A word must appear between the two predictions; where they agree
  the check is exact, and a late word fails as an early one does. The bench
  reads only ports, and each log ends with a line that counts the words.
- **The workload** sets ``run`` before it offers its first symbol, so its
  stream enters an empty block; its checks, STATUS polling and throughput
  measure stay, and it still gives ``FIGURE llr_per_kcycle 1000``.
- **test=mixed** ends with 40 symbols queued while ``run`` is 0, so that the
  input FIFO stores them and reads them through the port that the SRAM test
  read last: ``bist_dout`` must hold the test's word through them. This is
  the better test for the mutant that the bypass left alive (Mutants).
- No existing check, tolerance, expected value or cycle count changed, and
  the watchdog stays at 1,500 us.

A backlog in the input FIFO stays covered. Writes into the FIFO SRAMs,
counted at 7.5 ns in a debug copy of the patched bench that prints the
macros' write enables (not part of the patch), for each run:

============== ============= ===========
Run            Input SRAM    LLR SRAMs
============== ============= ===========
workload       0             0
orders         0             36
backpressure   1,439         2,968
slots          3,241         702
freeze         2,015         0
refresh        8             0
core_reset     1,238         743
cfg_reset      0             15
ack_reset      0             0
hold           1,653         0
mixed          681           1,791
============== ============= ===========

So ``backpressure`` (long stalls against a full input), ``slots`` and
``freeze`` (register accesses in a stream without gaps), ``hold`` (the held
frame queues), ``core_reset`` and ``mixed`` still build a backlog in the
input SRAM, and the workload's stream now passes both FIFOs' SRAMs by
entirely. (``both_resets`` was not counted.)

The latency line at the end of each bench log of the proof's runs (``make
fifo-latency`` at commit 647a592; words checked, at one edge, within a range
and the widest range in cycles):

============  =============  ======  =====  ======  ===============  ======  =====  ======
Run           7.5 ns: words  exact   range  widest  6.666 ns: words  exact   range  widest
============  =============  ======  =====  ======  ===============  ======  =====  ======
workload      10,700         10,700  0      0       10,700           10,700  0      0
orders        2,700          2,663   37     1       2,700            2,633   67     2
backpressure  5,805          5,805   0      0       5,967            5,967   0      0
slots         5,339          5,120   219    15      5,370            4,811   559    16
freeze        2,900          2,503   397    15      2,900            2,649   251    15
refresh       6,290          6,289   1      15      6,314            6,313   1      15
core_reset    1,475          686     789    303     1,491            1,038   453    317
cfg_reset     880            867     13     1       820              814     6      1
ack_reset     0              0       0      0       0                0       0      0
both_resets   1,927          598     1,329  4       1,922            589     1,333  5
hold          1,900          384     1,516  15      1,900            408     1,492  15
mixed         2,040          1,674   366    26      2,040            1,791   249    23
all           41,956         37,289  4,667  303     42,124           37,713  4,411  317
============  =============  ======  =====  ======  ===============  ======  =====  ======

The workload and the backpressure runs, which have no register access in
their streams, are exact in every word. The widest ranges come from a
``CTRL`` write: in ``core_reset`` a ``run`` cleared in a burst stops issue
one symbol earlier or later depending on the crossing, and that symbol then
waits some 300 cycles until ``run`` is set again; in ``hold``, ``slots`` and
``freeze`` a configuration write's drain starts one edge earlier or later.
Every run passed at both periods, and the bench took 26.7 s and 31.1 s of
simulation (``rtl_simulation_s``; the sign-off command allows 40 s), against
27.2 and 29.6 s on the locked bench in run 18.

Faults
------

Both patches open with 'deliberate test bug'.
``tests/faults/no_sym_bypass.patch`` stops the input FIFO's bypass and
``tests/faults/no_llr_bypass.patch`` the LLR FIFO's. In the proof they are
``[[fault]]`` entries of both configurations with ``fails =
"bench:run/test=workload,seed=1"``:

- ``no_sym_bypass``, 7.5 ns: "caught by bench:run/test=workload,seed=1:
  BENCH FAIL: latency: LLR word 0 since the last core reset appeared 18
  cycles after its symbol was accepted, the interface's rule gives 15 (test
  workload, at 55747.5 ns)"
- ``no_llr_bypass``, 7.5 ns: the same line.
- ``no_sym_bypass`` and ``no_llr_bypass``, 6.666 ns: the same, "(test
  workload, at 51568.2 ns)".
- ``bench_fixed_phase``, the configurations' own fault, was caught as in run
  18 ("BENCH FAIL: phase section cfg_reset, reads interrupted in traffic: no
  crossing event in third 1 of the core_clk period", at 37950.0 and
  36983.0 ns).

The same bench, built as ``tools/bench.mk`` builds it and run over all 12
runs at each period on each RTL (the simulator directly, run 19): each fault
fails 11 of 12 runs at both periods, every one first on the latency check,
and ``ack_reset``, which streams nothing, passes. Release 1.4's RTL (commit
40c4c26) fails the same 11 at both periods. The first failures of the runs
that the issue names:

============================ ========= ==================================================
RTL                          Period    First failure (workload, backpressure, orders)
============================ ========= ==================================================
``no_sym_bypass``            7.5 ns    "LLR word 0 ... appeared 18 cycles after its symbol
                                       was accepted, the interface's rule gives 15" (all
                                       three, at 54630.0, 33570.0, 13477.5 ns)
``no_sym_bypass``            6.666 ns  the same, at 50974.9, 31596.8, 12945.4 ns
``no_llr_bypass``            7.5 ns    the same, at 54630.0, 33570.0, 13477.5 ns
``no_llr_bypass``            6.666 ns  the same, at 50974.9, 31596.8, 12945.4 ns
release 1.4 (40c4c26)        7.5 ns    "... appeared 21 cycles ..., the interface's rule
                                       gives 15", at 54652.5, 33592.5, 13500.0 ns
release 1.4 (40c4c26)        6.666 ns  the same, at 50994.9, 31616.8, 12965.4 ns
============================ ========= ==================================================

CI's ``make ci-fifo-latency-faults`` runs the workload run of each fault at
6.666 ns and requires the latency message first: "BENCH FAIL: latency: LLR
word 0 since the last core reset appeared 18 cycles after its symbol was
accepted, the interface's rule gives 15 (test workload, at 51568.2 ns)" for
both. With a comment-only patch in their place the target fails, as it
must ("the workload run did not fail at 6.666 ns").

Mutants
-------

The sign-off command draws 30 mutants from the RTL; the draw is the same on
both benches.

=================== ======================= =======================
Bench               All                     Control logic
=================== ======================= =======================
release 1.4, locked 26 of 30                20 of 20
candidate, locked   27 of 30 (2 proved      19 of 20
                    equivalent, 3 set
                    aside and redrawn)
candidate, patched  27 of 30 (2 proved      20 of 20
                    equivalent, 3 set
                    aside and redrawn)
=================== ======================= =======================

On the locked bench the survivors are 2 (``sdm_update.sv:380``), 29
(``sdm_select.sv:263``), 30 (``sdm_bist.sv:102``), argued in the review
(Mutants that no port can see), and 102 (control, ``sdm_bist.sv:113``,
``u_bist.read_dout`` stuck at 1). Mutant 102 loads ``bist_dout`` in every
cycle. The locked bench's last SRAM-test read is of the input FIFO's port
A, and every later symbol used to read that port, so ``bist_dout`` changed
and the mutant died; with the bypass, the symbols of ``mixed`` after the
test enter an empty FIFO and never read the SRAM. The patch's new end of
``mixed`` stores 40 symbols and kills it at both periods ("bist_dout changed
to 0021c756 with no test read, expected 38ca5254" at 6.666 ns). On the
patched bench the survivors are 2, 29 and 30, the three that no port can see, at both periods. The mutants check
passes on both benches (its bars are 85% and 70%), so no row stands for it.

Power
-----

Full-rate window: from the 2,000th to the 10,000th LLR word of the workload
run, 8,000 cycles at one word per cycle (``make full-rate-goals``, which
checks the window from the workload log of the same build). "Access" counts
the SRAM clock pins' energy from the enabled cycles
(``scripts/sram_power.py``). Before is run 18 (release 1.4), after is this
run's builds on the locked bench and, in the proof's copy, on the patched
bench. Tables by ``scripts/power_parts.py``:

sdm: full-rate window, 8,000 cycles at one word per cycle

Generated by scripts/power_parts.py from r18 (run 18: build/signoff/power-window-full_rate), locked (make signoff at 647a592: build/signoff/power-window-full_rate), patched (the proof: build/fifo-latency/copy_133/build/signoff/power-window-full_rate).

======================================  =======  =======  =======
mW                                      r18      locked   patched
======================================  =======  =======  =======
clock network                           12.24    11.50    11.52
sequential cells                        25.51    24.88    26.01
combinational cells                     11.85    11.64    11.90
SRAMs                                   33.28    17.41    12.79
leakage (in the parts above)            0.01     0.01     0.01
total, power check                      82.88    65.43    62.23
  u_hits_sram                           3.21     3.21     4.38
  u_llr_high_sram                       7.98     0.05     0.05
  u_llr_low_sram                        8.09     0.15     0.15
  u_point_sram                          5.98     5.97     8.13
  u_sym_sram                            8.03     8.03     0.09
total, SRAM clock energy from accesses  84.39    66.94    62.23
window (ns)                             60000.0  60000.0  60000.0
======================================  =======  =======  =======

sdm_150: full-rate window, 8,000 cycles at one word per cycle

Generated by scripts/power_parts.py from r18 (run 18: build/signoff/power-window-full_rate_150), locked (make signoff at 647a592: build/signoff/power-window-full_rate_150), patched (the proof: build/fifo-latency/copy_150/build/signoff/power-window-full_rate_150).

======================================  =======  =======  =======
mW                                      r18      locked   patched
======================================  =======  =======  =======
clock network                           13.89    13.51    13.45
sequential cells                        29.03    28.24    28.10
combinational cells                     13.62    13.22    13.20
SRAMs                                   38.02    20.15    11.70
leakage (in the parts above)            0.01     0.01     0.01
total, power check                      94.56    75.11    66.45
  u_hits_sram                           3.80     3.81     3.98
  u_llr_high_sram                       8.98     0.06     0.06
  u_llr_low_sram                        9.10     0.16     0.16
  u_point_sram                          7.09     7.09     7.40
  u_sym_sram                            9.04     9.04     0.10
total, SRAM clock energy from accesses  96.02    76.58    67.71
window (ns)                             53328.0  53328.0  53328.0
======================================  =======  =======  =======

sdm: whole workload run

Generated by scripts/power_parts.py from r18 (run 18: build/signoff/sdm), locked (make signoff at 647a592: build/signoff/sdm), patched (the proof: build/fifo-latency/signoff_133).

============================  ========  ========  ========
mW                            r18       locked    patched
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

Generated by scripts/power_parts.py from r18 (run 18: build/signoff/sdm_150), locked (make signoff at 647a592: build/signoff/sdm_150), patched (the proof: build/fifo-latency/signoff_150).

============================  ========  ========  ========
mW                            r18       locked    patched
============================  ========  ========  ========
clock network                 11.23     11.00     10.91
sequential cells              18.32     17.87     17.18
combinational cells           8.06      7.82      7.64
SRAMs                         13.33     7.29      3.55
leakage (in the parts above)  0.01      0.01      0.01
total, power check            50.94     43.97     39.28
  u_hits_sram                 1.42      1.42      1.17
  u_llr_high_sram             3.05      0.03      0.03
  u_llr_low_sram              3.12      0.10      0.10
  u_point_sram                2.66      2.66      2.20
  u_sym_sram                  3.08      3.08      0.06
window (ns)                   123261.0  123241.0  122901.0
============================  ========  ========  ========

In the patched workload the input SRAM is idle in the stream (0.09 and
0.10 mW at full rate, from 8.03 and 9.04 mW), as both LLR SRAMs already are on the locked bench.
The point and hit SRAMs draw more in the 133 MHz grade's full-rate window
(12.51 against 9.18 mW): setting ``run`` before ``send`` hands the random
numbers out in another order, and that window holds more tracked symbols;
over the whole run they draw less (3.37 against 4.08 mW at 150 MHz).

============================ ======== ======== ======== ======== ======== ========
mW                           133: r18 locked   patched  150: r18 locked   patched
============================ ======== ======== ======== ======== ======== ========
full rate, power check       82.88    65.43    62.23    94.56    75.11    66.45
full rate, access            84.39    66.94    62.23    96.02    76.58    67.71
goal, both figures           -        66.0     66.0     -        75.0     75.0
whole run, ``power_mw``      45.52    38.84    36.38    50.94    43.97    39.28
IR drop at full rate         -        1.161 mV 1.178 mV -        1.205 mV 1.206 mV
============================ ======== ======== ======== ======== ======== ========

The full-rate goals are met on the patched bench in both grades. On the
locked bench, whose workload queues 107 words before it sets ``run`` and
keeps the input SRAM written and read in every cycle, the access figures
miss them (66.94 and 76.58 mW) and so does the 150 MHz grade's power-check
figure (75.11 mW); the 133 MHz grade's meets it (65.43 mW). Those three stand
in ``tb/pending`` as rows of the project's own (``sdm.full_rate_access_mw``,
``sdm_150.full_rate_power_mw``, ``sdm_150.full_rate_access_mw``), naming the
patch. The IR drop at full rate is at most 0.101% of the supply, against 3%.

The locked-bench column comes from ``make signoff``'s own full-rate goals at
commit 647a592. The first builds' full-rate windows, run with ``BUILD`` set
to another folder, had read the earlier layouts through the default build
folder (65.33, 66.84, 74.86 and 76.33 mW), and ``make signoff GRADE=150`` at
647a592 then failed its own goals check on 75.11 mW with no row for it.
Commit ec0fa9e adds that row and takes the sign-off build's figures; commit
430b9cc makes the power windows judge the build folder that make was given.

Layouts
-------

The outline, pins, TopMetal1 straps, SRAM placement and spare groups are
release 1.4's: the floorplan check reads them from the layouts, and ``make
handoff-abstract`` finds no difference in the abstract against release 1.0.
Release 1.4's layout still rebuilds from its commit (``git checkout 40c4c26 &&
make layout``, ``GRADE=150`` for the faster grade; run 18 gives its digests).

The first layouts of the bypass RTL, through release 1.4's flow, missed the
skew goals: clock skew 0.198 ns (133 MHz) and 0.223 ns (150 MHz) against
0.19, port register skew 0.084 and 0.108 ns against 0.08. The sinks at
either end were gated groups and ungated flops that the ECO's resizing
could not bring in, and at 150 MHz the tree stage had given 80 early port
registers a delay buffer each on placement estimates, which the routed wires
made late. Reading those layouts with sign-off's own parasitics showed the
cause of the mismatch between the flow's view and sign-off's: the flow's
database held the cut layers at the platform's 2 ohm (0.4 and 0.22 ohm on
the top vias), a tenth of the tech LEF's RESISTANCE, which sign-off uses.
With sign-off's SPEF the flow's own skew script read 0.211 ns where the
flow's SPEF gave 0.192 ns, each sink 0.041 ns later on the mean and -0.034 to
+0.022 ns apart. Commit 5cb93cb makes every extraction of the flow take the
LEF's values (``flow/via_resistance.tcl``), and lets the ECO's first round
take out a port delay where the routed wires leave its register further from
the target than its leaf does, and re-hang a flop beyond 0.07 ns of the
target (0.05 ns for a port register) onto a leaf within 80 um whose loads
arrive nearer it, moving the gate above a one-leaf group instead, or give an
early one a delay buffer, within the clock slew aim. Trials from the same
routed databases then gave sign-off's clock skew 0.179 and 0.162 ns and port
register skew 0.054 and 0.062 ns.

Sign-off figures of the candidate's layouts against release 1.4's:

=============================== ============ ============ ============ ============
Figure                          133: r18     133: run 19  150: r18     150: run 19
=============================== ============ ============ ============ ============
setup slack, func, slow         +0.594 ns    +0.482 ns    +0.249 ns    +0.211 ns
hold slack, worst corner        +0.063 ns    +0.058 ns    +0.085 ns    +0.094 ns
clock skew (goal 0.19)          0.170 ns     0.179 ns     0.170 ns     0.162 ns
port register skew (goal 0.08)  0.076 ns     0.054 ns     0.052 ns     0.062 ns
clock slew                      117 ps       116 ps       118 ps       113 ps
mean clock arrival, flops       2.267 ns     2.315 ns     2.338 ns     2.197 ns
cell area                       867,902 um2  870,923 um2  873,692 um2  871,899 um2
synthesized cells               33,601       33,812       34,045       34,381
wire length                     2.860 m      2.832 m      2.957 m      2.905 m
IR drop, whole run              0.066%       0.060%       0.086%       0.066%
=============================== ============ ============ ============ ============

The synthesized netlists grew by 211 and 336 cells, the bypass multiplexers
in front of the buffer entries and their selects; the flop count is
unchanged. Cell area by unit (``scripts/unit_area.py``; synthesis flattens the
logic, so only the registers and clock gates keep their unit's name):

sdm: cell area by unit, release 1.4 (run 18) against the release 1.5 candidate (run 19)

Generated by scripts/unit_area.py from release 1.4 (build/sdm/final.def of release 1.4's build), run 19 (build/sdm/final.def of run 19's build).

========================================  =======================  ==================  ==========
unit                                      release 1.4 um2 (cells)  run 19 um2 (cells)  change um2
========================================  =======================  ==================  ==========
clock tree                                30099 (1811)             29254 (1753)        -846
hold buffers                              13893 (1314)             16974 (1711)        +3081
logic (flat, no unit)                     238663 (24011)           241716 (24488)      +3053
pipeline registers and other named cells  56861 (992)              56720 (995)         -142
port buffers                              2509 (261)               2366 (261)          -143
repair buffers                            55377 (7063)             53371 (6647)        -2007
scan enable tree                          18331 (1171)             18331 (1171)        +0
spare cells                               10288 (819)              10288 (819)         +0
u_bist, named cells                       5935 (106)               5940 (103)          +5
u_cfg_port, named cells                   9117 (159)               9344 (159)          +227
u_cfg_reset, named cells                  127 (2)                  127 (2)             +0
u_core_reset, named cells                 127 (2)                  127 (2)             +0
u_core_reset_cfg, named cells             127 (2)                  127 (2)             +0
u_hits_sram, named cells                  2977 (129)               2963 (127)          -15
u_llr, named cells                        28533 (490)              28397 (490)         -136
u_llr_high_sram, named cells              5670 (252)               5599 (251)          -71
u_llr_low_sram, named cells               5608 (241)               5509 (241)          -100
u_llr_out, named cells                    19445 (335)              19303 (338)         -142
u_point_sram, named cells                 5862 (241)               5558 (239)          -305
u_r_gate, named cells                     31 (1)                   31 (1)              +0
u_regfile, named cells                    198855 (3328)            198809 (3328)       -45
u_regs, named cells                       40889 (657)              41132 (658)         +243
u_result_gate, named cells                31 (1)                   31 (1)              +0
u_ring_stats, named cells                 54731 (921)              54706 (920)         -25
u_select, named cells                     20153 (347)              20069 (353)         -83
u_sym_in, named cells                     10304 (179)              10395 (179)         +91
u_sym_sram, named cells                   5804 (248)               5616 (247)          -189
u_update, named cells                     29569 (520)              29627 (518)         +58
SRAM macros                               442587 (5)               442587 (5)          +0
fill, tap and antenna                     807395 (77583)           804374 (78296)      -3021
cells without fill and macros             869918                   872429              +2511
========================================  =======================  ==================  ==========

sdm_150: cell area by unit, release 1.4 (run 18) against the release 1.5 candidate (run 19)

Generated by scripts/unit_area.py from release 1.4 (build/sdm_150/final.def of release 1.4's build), run 19 (build/sdm_150/final.def of run 19's build).

========================================  =======================  ==================  ==========
unit                                      release 1.4 um2 (cells)  run 19 um2 (cells)  change um2
========================================  =======================  ==================  ==========
clock tree                                29092 (1814)             29299 (1837)        +207
hold buffers                              15515 (1326)             13715 (1215)        -1800
logic (flat, no unit)                     233766 (23764)           238227 (24262)      +4461
pipeline registers and other named cells  67109 (2252)             62729 (1726)        -4380
port buffers                              2448 (261)               2446 (261)          -2
repair buffers                            55267 (6921)             54860 (7001)        -406
scan enable tree                          18331 (1171)             18331 (1171)        +0
spare cells                               10288 (819)              10288 (819)         +0
u_bist, named cells                       5928 (105)               5911 (104)          -16
u_cfg_port, named cells                   9117 (159)               9337 (158)          +220
u_cfg_reset, named cells                  127 (2)                  127 (2)             +0
u_core_reset, named cells                 134 (3)                  127 (2)             -7
u_core_reset_cfg, named cells             127 (2)                  127 (2)             +0
u_hits_sram, named cells                  2903 (125)               2936 (127)          +33
u_llr, named cells                        28100 (489)              28112 (492)         +13
u_llr_high_sram, named cells              5612 (254)               5603 (254)          -9
u_llr_low_sram, named cells               5519 (240)               5530 (244)          +11
u_llr_out, named cells                    19481 (335)              19273 (335)         -209
u_point_sram, named cells                 5759 (243)               5554 (241)          -205
u_r_gate, named cells                     31 (1)                   31 (1)              +0
u_regfile, named cells                    198818 (3328)            198809 (3328)       -9
u_regs, named cells                       40938 (655)              41051 (658)         +112
u_result_gate, named cells                31 (1)                   31 (1)              +0
u_ring_stats, named cells                 54682 (923)              54720 (922)         +38
u_select, named cells                     20065 (350)              19989 (352)         -76
u_sym_in, named cells                     10413 (179)              10407 (177)         -5
u_sym_sram, named cells                   5670 (247)               5617 (246)          -53
u_update, named cells                     29553 (519)              29671 (519)         +118
SRAM macros                               442587 (5)               442587 (5)          +0
fill, tap and antenna                     801606 (78128)           803398 (79245)      +1793
cells without fill and macros             874824                   872858              -1966
========================================  =======================  ==================  ==========

Clock arrivals by unit (``scripts/skew_by_unit.py``, on each layout's own
final SPEF, so release 1.4's with the platform's via resistance):

sdm: core_clk arrivals of the flops by unit at the slow corner, on each layout's own final SPEF (ns)

Generated by scripts/skew_by_unit.py from release 1.4 (make skew-report on release 1.4's build, final stage), run 19 (make skew-report on run 19's build, final stage).

==============================  =============================  ========================  ===========
unit (flops)                    release 1.4: min / mean / max  run 19: min / mean / max  mean change
==============================  =============================  ========================  ===========
pipeline registers (top) (861)  2.159 / 2.223 / 2.273          2.272 / 2.322 / 2.376     +0.099
spare flops (63)                2.138 / 2.217 / 2.253          2.235 / 2.309 / 2.360     +0.092
u_bist (90)                     2.215 / 2.229 / 2.256          2.240 / 2.331 / 2.382     +0.102
u_core_reset (2)                2.229 / 2.229 / 2.229          2.254 / 2.254 / 2.254     +0.025
u_hits_sram (34)                2.226 / 2.237 / 2.242          2.241 / 2.317 / 2.330     +0.080
u_llr (435)                     2.137 / 2.241 / 2.269          2.257 / 2.328 / 2.385     +0.086
u_llr_high_sram (66)            2.206 / 2.218 / 2.238          2.300 / 2.338 / 2.345     +0.120
u_llr_low_sram (66)             2.221 / 2.231 / 2.240          2.259 / 2.311 / 2.336     +0.080
u_llr_out (297)                 2.199 / 2.230 / 2.277          2.300 / 2.341 / 2.369     +0.111
u_point_sram (66)               2.197 / 2.233 / 2.255          2.272 / 2.327 / 2.340     +0.094
u_regfile (2944)                2.186 / 2.231 / 2.300          2.249 / 2.327 / 2.421     +0.096
u_regs (630)                    2.165 / 2.227 / 2.297          2.281 / 2.322 / 2.390     +0.095
u_ring_stats (838)              2.197 / 2.224 / 2.253          2.272 / 2.326 / 2.374     +0.103
u_select (306)                  2.201 / 2.224 / 2.256          2.287 / 2.322 / 2.382     +0.098
u_sym_in (158)                  2.207 / 2.228 / 2.276          2.306 / 2.326 / 2.360     +0.098
u_sym_sram (66)                 2.207 / 2.223 / 2.228          2.256 / 2.332 / 2.342     +0.110
u_update (451)                  2.198 / 2.229 / 2.286          2.297 / 2.320 / 2.366     +0.091
all flops (7373)                2.137 / 2.229 / 2.300          2.235 / 2.326 / 2.421     +0.097
==============================  =============================  ========================  ===========

sdm_150: core_clk arrivals of the flops by unit at the slow corner, on each layout's own final SPEF (ns)

Generated by scripts/skew_by_unit.py from release 1.4 (make skew-report on release 1.4's build, final stage), run 19 (make skew-report on run 19's build, final stage).

==============================  =============================  ========================  ===========
unit (flops)                    release 1.4: min / mean / max  run 19: min / mean / max  mean change
==============================  =============================  ========================  ===========
pipeline registers (top) (861)  2.281 / 2.304 / 2.345          2.134 / 2.208 / 2.266     -0.096
spare flops (63)                2.189 / 2.293 / 2.345          2.130 / 2.192 / 2.251     -0.101
u_bist (90)                     2.243 / 2.312 / 2.340          2.151 / 2.206 / 2.251     -0.106
u_core_reset (2)                2.283 / 2.283 / 2.283          2.150 / 2.151 / 2.151     -0.133
u_hits_sram (34)                2.263 / 2.289 / 2.318          2.185 / 2.196 / 2.212     -0.093
u_llr (435)                     2.280 / 2.314 / 2.347          2.171 / 2.204 / 2.271     -0.111
u_llr_high_sram (66)            2.292 / 2.306 / 2.318          2.174 / 2.200 / 2.214     -0.106
u_llr_low_sram (66)             2.292 / 2.309 / 2.326          2.204 / 2.214 / 2.224     -0.095
u_llr_out (297)                 2.286 / 2.305 / 2.346          2.184 / 2.221 / 2.260     -0.084
u_point_sram (66)               2.269 / 2.296 / 2.313          2.186 / 2.206 / 2.222     -0.090
u_regfile (2944)                2.195 / 2.298 / 2.363          2.114 / 2.202 / 2.259     -0.097
u_regs (630)                    2.268 / 2.296 / 2.355          2.169 / 2.208 / 2.272     -0.087
u_ring_stats (838)              2.282 / 2.308 / 2.358          2.186 / 2.212 / 2.260     -0.096
u_select (306)                  2.269 / 2.300 / 2.327          2.149 / 2.198 / 2.221     -0.102
u_sym_in (158)                  2.254 / 2.286 / 2.302          2.201 / 2.211 / 2.234     -0.075
u_sym_sram (66)                 2.254 / 2.286 / 2.300          2.209 / 2.228 / 2.267     -0.058
u_update (451)                  2.264 / 2.292 / 2.318          2.150 / 2.202 / 2.223     -0.090
all flops (7373)                2.189 / 2.301 / 2.363          2.114 / 2.206 / 2.272     -0.095
==============================  =============================  ========================  ===========

Worst setup paths (``make timing-profile PROFILE_STAGE=final`` on the flow's
SPEF):

- **133 MHz:** +0.413 ns, ``u_llr.least_set_q[76]`` to ``u_llr.llr_word[22]``
  (42 stages, the LLR difference and shift), where release 1.4's were the
  update loop's at +0.530 ns. Sign-off's slack is +0.482 ns (goal +0.30).
- **150 MHz:** +0.196 ns, the input FIFO SRAM's port B output into its
  registers ``u_sym_sram.b_dout_q[*]`` (3 stages, the macro's slow-corner
  access of 5.76 ns), where release 1.4's were the point-state SRAM's port B
  reads at +0.249 ns. They are the same kind of path: a write port's clock
  pin is balanced with the flops, not timed early as the read ports are, and
  here the input SRAM's B clock pin arrives 0.229 ns after the registers
  that take its data (the point SRAM's 0.233 ns in release 1.4), with 0.109
  ns of derate on the trees' uncommon part against 0.095 ns. The tree, rebuilt
  on the new placement, put the input SRAM's port B branch further from its
  output registers than the point SRAM's. Sign-off's slack is +0.211 ns
  (goal +0.10).

Pictures: ``doc/layout.png`` (133 MHz) and ``runs/r19_layout_150.png``.

Record
------

``runs/signoff.csv`` takes the figures that the new layouts move, written by
``signoff run --record`` on this run's first builds (the layout inputs of
commit 5cb93cb, which the candidate keeps; the sign-off builds' netlists and
DEF equal them byte for byte):

============== ================ ============== ============== =======================================
Configuration  Figure           Old            New            Reason
============== ================ ============== ============== =======================================
sdm            cell_area_um2    867,902        870,923        bypass logic, a new tree and ECO
sdm            synth_cells      33,601         33,812         the bypass multiplexers
sdm            setup_slack_ns   0.59411        0.481906       new placement; LLR paths now worst
sdm            hold_slack_ns    0.062707       0.057879       new tree and hold repair
sdm            wire_length_um   2.85956e+06    2.83185e+06    new placement
sdm_150        cell_area_um2    873,692        871,899        bypass logic, a new tree and ECO
sdm_150        synth_cells      34,045         34,381         the bypass multiplexers
sdm_150        setup_slack_ns   0.249353       0.210733       input SRAM port B paths now worst
sdm_150        hold_slack_ns    0.085487       0.094283       new tree and hold repair
sdm_150        wire_length_um   2.95732e+06    2.90509e+06    new placement
============== ================ ============== ============== =======================================

``power_mw`` is not recorded: it moves with the bypass on the locked bench
(38.84 and 43.97 mW against 45.77 and 50.94) and again with the patched
workload (36.38 and 39.28 mW), so it stands in ``tb/pending`` until the
release job records it.

Verdicts
--------

``make signoff`` and ``make signoff GRADE=150`` at commit 430b9cc, each from
an empty build folder, side by side with the test command (60 and 61
minutes). Their synthesized netlists, final DEF and final netlists equal the
first builds' byte for byte (md5 ``fab255f3``, ``602c5923``, ``f5d74790``
at 133 MHz; ``7aae525e``, ``5d034b51``, ``c4b87185`` at 150 MHz), and so do
those of ``make signoff`` at commit 647a592. The sign-off command ended::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 95 s
    OPEN  record       15 of 16 items passed, 0 s
            fail power_mw: 38.839, recorded as 45.771 (within 0.915) [open: waits for tb/changes/fifo_latency.patch: ...]
    SIGNOFF OPEN sdm (not signed off): 30 passed; open: record; not applicable: frozen, rebuilt, levels

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 100 s
    OPEN  record       15 of 16 items passed, 0 s
            fail power_mw: 43.975, recorded as 50.942 (within 1.02) [open: waits for tb/changes/fifo_latency.patch: ...]
    SIGNOFF OPEN sdm_150 (not signed off): 30 passed; open: record; not applicable: frozen, rebuilt, levels

The rows that stand are the five of ``tb/pending``: ``record:power_mw`` of
both configurations (the only items open in the sign-off command), and the
project's own ``sdm.full_rate_access_mw`` (66.94 mW), ``sdm_150.full_rate_power_mw``
(75.11 mW) and ``sdm_150.full_rate_access_mw`` (76.58 mW), which ``make
goals-check`` reports as OPEN under their rows. The mutants check passes on
the locked bench (27 of 30, 19 of 20 in control), so no row stands for it.
Both configurations' fault (``bench_fixed_phase``) was caught.

The own checks:

- **133 MHz:** every check passed ("own-checks: every check passed"),
  including the full-rate goals (65.43 mW passes, 66.94 mW open under its
  row) and every fault target.
- **150 MHz:** every check passed but one. ``make clock-slew`` fails by
  2.5 ps: "clkbuf_leaf_0_cts_tap_south_east_clk/A (buffer) at 0.2025 ns is
  over the core_clk limit by 0.0025 ns" at the slow corner in both modes,
  against the plan's 0.2 ns clock-path limit (sign-off's own slew check, at
  the typical corner against 150 ps, passes at 113 ps). The pin is one of
  five ``sg13g2_buf_8`` loads of the tree stage's fanout-split net
  ``cts_tap_south_east_split_19968``. It failed the same way in the builds
  of 647a592. The ECO's slew aim (0.18 ns) is read on its own extraction,
  which now carries the tech LEF's via resistance, and the final SPEF puts
  that split net 2.5 ps over the limit. This is open: it needs an ECO on the
  routed database (a stronger split driver, or one load fewer on that net)
  and a new ``make signoff GRADE=150``, which did not fit in this run.

The proof, ``make fifo-latency`` at commit 647a592 on the first builds (whose
layouts equal the sign-off builds'), ended in both grades::

    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  faults       3 of 3 items passed
    SIGNOFF PARTIAL sdm (not signed off): 7 passed; ...
    full-rate goals: PASS, both full-rate power goals met
    fifo-latency: the change holds at 7.5 ns

    SIGNOFF PARTIAL sdm_150 (not signed off): 7 passed; ...
    full-rate goals: PASS, both full-rate power goals met
    fifo-latency: the change holds at 6.666 ns

The commits after 647a592 change the rows of ``tb/pending`` (which the copy
drops), the power windows' build folder (which the copy sets to its own) and
scripts for this record, so the proof was not repeated at 430b9cc.

CI
--

``.ci/run`` passed on a fresh clone of commit 430b9cc with an empty home
folder in 1,009 s (16 minutes 49 seconds), while both grades' ``make
signoff`` ran beside it; run 18's took 8 minutes 59 seconds on an idle
machine. It adds the bench change's design and bench checks at 7.5 ns and
the workload run of each bypass fault at 6.666 ns, which both failed first
on the latency check: "BENCH FAIL: latency: LLR word 0 since the last core
reset appeared 18 cycles after its symbol was accepted, the interface's rule
gives 15 (test workload, at 51568.2 ns)". On a fresh clone of commit
a441f6d, which changes only documents, it passed in 695 s (11 minutes 35
seconds) on an idle machine.
