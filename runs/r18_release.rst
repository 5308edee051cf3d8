Run 18: release 1.4
===================

Release 1.4 signs off both speed grades from one commit, 40c4c26, on the
bench whose lock now sets the phase of ``cfg_clk`` against ``core_clk``. No
RTL, model, constraint or flow changed, so both layouts are run 16's. Both
grades were first signed off and released at commit e05c9b2, which holds the
power record. Commit 40c4c26 then changed ``scripts/sram_power.py`` and the
power windows' output folders, outside the sign-off, and the sign-off and
release runs were repeated there from empty build folders. Every
build ran on 8 threads. The figures are the sign-off command's unless a
source is named.

The locked bench
----------------

The locked ``tb/sdm_tb.sv`` is run 17's bench change with the point-write
cast on top (``tb/changes/cfg_clk_phase.patch``, then
``tests/phase/point_write_cast.patch``): the file in the lock equals the
project's bench of commit 42efd43 with both patches applied, byte for byte.
No other locked file changed. Commit 1679469 copies it in.

What served the patches only went out at commit f6baf15 (``tb/changes/``,
``tests/phase/``, the bench-change targets and their CI steps), and
``tb/pending`` keeps only its header. What came in:

- ``tests/faults/bench_fixed_phase.patch`` is a ``[[fault]]`` of both
  sign-off configurations, with ``fails = "bench:run/test=cfg_reset,seed=8"``.
  ``make bench-phase-fault`` plants the same patch in a copy for CI and runs
  that bench run at 6.666 ns.
- ``make phase-sections`` reads the bench logs of both grades' sign-off runs
  (``scripts/phase_sections.py``). ``make phase-sections-fault`` shows that
  it fails on a log with an unread section line and on one with no section.
- ``make power-stream`` gives the power at one symbol per cycle, and ``make
  power-windows`` the power over windows that cover the workload run
  (``scripts/power_windows.py``, ``scripts/sram_power.py``).
- CI runs the lock, design, bench, coverage and mutant checks for both
  grades.

Reference builds
----------------

``make layout`` and ``make layout GRADE=150`` at commit 1679469 (6 and 7
minutes), the first builds, and ``make signoff`` of both grades at e05c9b2
and at 40c4c26, each from an empty build folder, gave the same files as run
16's builds,
which are the builds of commit 41b6587 (133 MHz, release 1.3's layout) and
4c93fbe (150 MHz). Those builds were still on the machine, and their
SHA-256 digests equal the ones in run 16's release reports:

============= ================================ ================================
File          133 MHz (md5)                    150 MHz (md5)
============= ================================ ================================
``synth.v``   a85a8f712047fd900df68b0c5482a117 70c697a948c2b49fa52ed9413a02623c
``final.def`` e116f079c99f6574e6bef6344f7ecbec 691da4fe420b5eaf03c0464c4af0eae9
``final.v``   5ae596a6a5a209ec17c56e7356150db7 820a751bcb6f3b6fb58b71e392919f52
============= ================================ ================================

Each digest is the same in run 16's build, run 18's first build and both of
run 18's sign-off builds, so there is no difference to explain. The hand-off
views of the sign-off builds (LEF, netlists, Liberty, SDC, abstract and
boundary reports) equal run 16's too. The GDS streams, final and hand-off,
differ only in the time stamps of their library and structure headers: with
those records blanked, run 16's and run 18's streams have the same digest in
each grade. The layout pictures did not change and were not committed
again.

Record
------

The workload run's activity changed with the bench. ``signoff run
signoff/NAME.toml --only power`` on the first builds (``--record`` for the
150 MHz grade, each with its own ``--out``) gave:

========= ============== ========= ============ =================================
Grade     ``power_mw``   Run 18    Change       Recorded
          recorded
========= ============== ========= ============ =================================
133 MHz   45.7714        45.521    -0.5%        no, within the record's 2%
150 MHz   47.748         50.9418   +6.7%        yes, commit e05c9b2
========= ============== ========= ============ =================================

The 150 MHz figure equals run 17's with the bench change alone, so the cast
does not move it. The reason is run 17's. The stimulus marks whole frames
untracked with a chance of 10%, and the bench hands out its random numbers
in another order, so the workload run tracks 9,715 symbols where run 16's
tracked 7,345, and the point and hit SRAMs, the register file and the update
draw more. Both grades meet their power goals (46.0 and 53.0 mW). No other
figure moved.

SRAM power
----------

Run 17 found that the power check gives the SRAMs 33.28 mW over the
8,000-cycle stream window and 12.10 mW over the whole 18,190-cycle run, so
that the window's SRAM energy exceeds the run's. ``make power-windows`` runs
the power check over three windows that cover the run without a gap (from 0
to the first LLR word, over the 10,700-word stream, and the four cycles after
the last word) and over the full-rate window (the 2,000th to the 10,000th
word). The window times come from the log of the workload run that the
sign-off run's power check made. Energy in nJ, from ``make power-windows``
on the sign-off builds (tables in ``runs/r18_sram_power_133.txt`` and
``runs/r18_sram_power_150.txt``, generated by ``scripts/sram_power.py``):

===================== ========== ========== ========== ==========
Figure                133 whole  133 sum of 150 whole  150 sum of
                                 windows               windows
===================== ========== ========== ========== ==========
energy                6,210.2    7,264.7    6,279.1    7,370.7
SRAMs                 1,650.1    2,723.2    1,643.5    2,754.6
everything else       4,560.1    4,541.5    4,635.6    4,616.1
power                 45.52 mW   53.25 mW   50.94 mW   59.80 mW
===================== ========== ========== ========== ==========

The windows do not add up. Their sum exceeds the whole run by 17.0% (133
MHz) and 17.4% (150 MHz), all of it in the SRAMs (+65% and +68%); the rest of
the block adds up to within 0.42%.

The cause is in the whole-run figure. The SRAM Liberty gives the energy of
a clock edge under conditions on ``MEN``, ``WEN`` and ``REN`` together, for
example 26.0 pJ for a read (``A_MEN & !A_WEN & A_REN``) and 33.4 pJ for a
write (``A_MEN & A_WEN & !A_REN``) of the 256x32 macro, and none with
``MEN`` low. In this design each port's ``REN`` or ``WEN`` is high exactly
when its ``MEN`` is (same fraction of time and transitions), and the other
is low. The power check takes each pin's fraction of time over the window
and multiplies them as if they were independent. With the enables high for
a fraction d of the run, that gives a read the probability d x d where the
port really reads in a fraction d of the cycles. In the whole run d is 0.59
for the FIFO SRAMs and 0.52 for the point and hit SRAMs, so their clock
energy comes out at little more than half.

``scripts/sram_power.py`` shows it for each instance. For each port it
counts the enabled cycles (cycles x the fraction of time ``MEN`` is high)
and multiplies them by the Liberty energy of that access; it also evaluates
the product rule. Whole run, 133 MHz grade, nJ:

=================== ========== =========== ============ =============
Instance            The check  Product     Accesses x   Sum of the
                                rule        energy       windows, check
=================== ========== =========== ============ =============
``u_sym_sram``      385.8      377.8       636.2        634.9
``u_llr_low_sram``  390.7      377.8       636.2        648.5
``u_llr_high_sram`` 382.4      377.8       636.2        640.2
``u_point_sram``    320.3      304.8       570.7        520.2
``u_hits_sram``     170.8      169.0       313.4        279.4
all five            1,650.1    1,607.1     2,792.6      2,723.2
=================== ========== =========== ============ =============

The check follows the product rule within 2.6% (the rest is the other pins'
energy) and falls 41% short of the accesses. In the stream window the FIFO
SRAMs' enables are steady (high in 98.8% to 99.96% of the cycles), and the
check's energy there lies within 2% of the accesses'. The point and hit
SRAMs are enabled only for tracked frames, 89% of the stream, so even the
sum of the windows leaves them 9% and 11% short. With the clock pins'
energy taken from the accesses instead, the whole run gives 54.21 mW (133
MHz) and 60.76 mW (150 MHz), and the full-rate window 84.39 and 96.02 mW.

So the whole-run ``power_mw`` is the wrong figure, low by about 8.7 and
9.8 mW, and the window sum is right but for the tracking SRAMs' residual.
As the goals require, nothing is re-based: ``power_mw`` over the whole run,
as the sign-off command gives it, is the figure on which release 1.3's goal
and every record were set, and it is judged as before. The README's targets
tables and ``doc/integration.rst`` give the window sum and the power at one
symbol per cycle beside it, as estimates, and review row 45 gives the
failing case.

=================================== ========= =========
Figure (mW)                         133 MHz   150 MHz
=================================== ========= =========
``power_mw``, whole run (judged)    45.52     50.94
sum of the windows (estimate)       53.25     59.80
one symbol per cycle (estimate)     82.88     94.56
the same, SRAM clock energy from    84.39     96.02
the accesses
=================================== ========= =========

Sign-off and release
--------------------

``make signoff`` and ``make signoff GRADE=150`` ran side by side, each from
an empty build folder, first at e05c9b2 (44 and 46 minutes) and then at the
release commit 40c4c26 (41 and 43 minutes). Both times they ended the same
way, at 40c4c26::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 92 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdm: 31 passed; not applicable: frozen, rebuilt, levels
    ...
    own-checks: every check passed

    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       1 of 1 items passed, 102 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdm_150: 31 passed; not applicable: frozen, rebuilt, levels
    ...
    own-checks: every check passed

The two sign-off runs of each grade gave the same figures but the
simulation times.

Every own check passed and every fault target failed as it must, in both
grades. The new ``[[fault]]`` was caught in both::

    caught by bench:run/test=cfg_reset,seed=8: BENCH FAIL: phase section
    cfg_reset, reads interrupted in traffic: no crossing event in third 1 of
    the core_clk period (test cfg_reset, at 37950.0 ns)

(at 36983.0 ns at 6.666 ns). ``make bench-phase-fault`` gives the same line
at 6.666 ns at 40822.6 ns, since its bench is built apart from the sign-off
command's and draws its random numbers in another order.

``make release`` and ``make release GRADE=150`` on the builds of 40c4c26,
with no row in ``tb/pending`` (33 and 32 minutes; at e05c9b2 30 and 29
minutes, also SIGNOFF PASS)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1122 s
    PASS  drc          3 of 3 items passed, 1856 s
    PASS  faults       1 of 1 items passed, 90 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdm: 31 passed; not applicable: frozen, rebuilt, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1219 s
    PASS  drc          3 of 3 items passed, 1834 s
    PASS  faults       1 of 1 items passed, 83 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sdm_150: 31 passed; not applicable: frozen, rebuilt, levels

The hand-off views were written by ``make layout`` within ``make signoff``,
and ``make handoff`` at the release commit found nothing to redo.

=================================== ============ ============
Figure                              133 MHz      150 MHz
=================================== ============ ============
setup slack, ``func``, slow         +0.594 ns    +0.249 ns
hold slack, fast                    +0.063 ns    +0.085 ns
cell area                           867,902 um2  873,692 um2
clock skew / port register skew     0.170 /      0.170 /
                                    0.076 ns     0.052 ns
``power_mw`` (workload)             45.52 mW     50.94 mW
static IR drop                      0.066%       0.086%
bench runs, gate-level runs         12, 24 pass  12, 24 pass
coverage, lines / branches          100% /       100% /
                                    98.33%       98.33%
mutants, all / control              26 of 30 /   26 of 30 /
                                    20 of 20     20 of 20
bench time (``rtl_simulation_s``)   27.2 s       29.6 s
=================================== ============ ============

The survivors are run 16's four (``sdm_update.sv:380``,
``sdm_update.sv:126``, ``sdm_select.sv:263``, ``sdm_bist.sv:102``). Every
figure of both reports equals run 16's but the power and its parts, the IR
drop that follows it (0.085% in run 16 at 6.666 ns), the workload's length
and the simulation times. The 150 MHz grade's coverage and mutant figures
are new, since run 16's bench could not pass every run at 6.666 ns.

Sections
--------

Crossing events by third 0 / 1 / 2 of the ``core_clk`` period, from the
bench logs of both sign-off runs (``make phase-sections``; every section in
``runs/r18_phase_sections.txt``, generated by ``scripts/phase_sections.py``):

==================================================== ============== ==============
Section                                              7.5 ns         6.666 ns
==================================================== ============== ==============
stall sweep, phase 0                                 34 / 32 / 14   14 / 60 / 14
stall sweep, phase 1                                 16 / 34 / 30   30 / 12 / 46
stall sweep, phase 2                                 33 / 14 / 33   43 / 23 / 22
cfg_reset, reads interrupted in traffic              21 / 32 / 35   30 / 21 / 32
cfg_reset, point writes interrupted in idle          53 / 57 / 98   59 / 57 / 74
cfg_reset, configuration writes interrupted in idle  30 / 35 / 46   34 / 36 / 33
ack_reset, core reset in each cycle of a pending     31 / 55 / 96   62 / 54 / 64
access
register traffic of test slots                       308 / 492 /    533 / 518 /
                                                     787            523
==================================================== ============== ==============

All 19 sections of the 12 runs meet every third at both periods. Only
``test=slots`` differs from run 17's runs with the change alone, since the
cast changes its random point writes.

Checks that were tried on bad input
-----------------------------------

- ``make phase-sections-fault``: a section line with a word added, and a
  log with no section, each fail (in CI).
- ``make bench-phase-fault`` with a patch that adds only a comment line
  failed, as it must ("the run passed at 6.666 ns with cfg_clk at one
  phase").
- ``scripts/power_windows.py`` failed on the log of another test ("is not
  the log of a workload run") and on a workload log without its
  10,000th-word line.
- ``scripts/sram_power.py`` failed on windows that cover 60,000 of
  136,425 ns.

Weaknesses and open points
--------------------------

- ``scripts/sram_power.py`` held the windows' cover to 0.1% of the run at
  e05c9b2, so windows that left out the four cycles after the stream (30 ns)
  still passed, and it labelled a port with no enable as a read port with
  no access. Commit 40c4c26 holds the cover to half a cycle and names such a
  port idle; the same windows without the last four cycles then fail ("the
  windows cover 136395.000 ns, the whole run 136425.000 ns"). No figure
  changed.
- The RTL check left 159 (133 MHz) and 154 (150 MHz) of the 23,892 compare
  points to 20,000 random cycles in the sign-off and release runs at
  40c4c26, which shared the machine, and 159 and 71 in the release runs at
  e05c9b2, against run 16's 70 and 71,
  on the same netlists. Its proof is bounded in time. ``signoff run
  signoff/sdm.toml --only rtl`` alone on the machine, with its own
  ``--out``, left 70, as in run 16. The check passed every time, and ``make
  equivalence-final`` proved both final netlists equal to the RTL as a
  whole.
- The power check's whole-run figure counts the SRAMs' clock energy by the
  product rule above, and so do the windows for the point and hit SRAMs.

CI
--

``.ci/run`` passed on a fresh clone of commit a4c2fad with an empty home
folder in 539 s, and of e05c9b2 in 549 s. It ran the lock, design, bench, coverage and mutant checks
of both grades, so coverage and mutants stay at both periods::

    phase-sections: PASS, 19 sections of 12 runs in 2 sign-off runs, every third met
    bench-phase-fault: first failure at 6.666 ns: BENCH FAIL: phase section cfg_reset,
      reads interrupted in traffic: no crossing event in third 1 of the core_clk period
    bench-phase-fault: failed as expected, on the section check
    ci: every step passed
