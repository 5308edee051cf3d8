Run 09: proof of the compare points left to random cycles
==========================================================

The sign-off RTL check of run 08 proves 23,818 of the 23,889 compare points
and leaves 71 register next states to 64 random runs of 20,000 cycles. All 71
sit in four products: ``metric[23:6]`` of the three lanes (``metric[23:7]``
in lane 0, 53 bits in all, distance times ``weight_q``, 17 x 8),
``u_select.amplitude2_q[15:7]`` (the sum of the squares of ``in_i`` and
``in_q``, 9 bits), ``u_select.point_q`` bits 0 to 3 and 6 to 9 (the offset
angle times the ring's point count, 10 x 7, 8 bits) and
``u_select.upper_q[1]`` (1 bit of that product). The synthesis report of the
operators built whole lists the three 17 x 8 products, the two 10 x 7
products and the sum of squares as built from digits of radix 4, while the
check's reading of the RTL adds rows of AND gates in a carry-save tree. The
solver's sweep therefore finds few equal internal signals and runs out of
effort on the middle columns.

Three ways of proving them were tried at commit 0ceab5a. Its RTL is the RTL
of run 08, file for file (the SHA-256 sums equal those in run 08's
``report.json``). Attempt 1 proves the netlist that the sign-off command
wrote from run 08's ``build/sdm/final.def`` (SHA-256 ``8be82e3e...``).
Attempt 2 proves both that netlist and ``build/sdm/final.v``, which the
layout flow wrote from the same database. Attempt 3 synthesizes again.

================================================ ============ ==============
Netlist and method                               Points open  Wall time
================================================ ============ ==============
Run 08, sign-off RTL check (before)              71           11 min
Own synthesis at 0ceab5a, sign-off RTL check     72           5.8 min
The same, synthesized for provable netlists      69           5.3 min
Run 08, attempt 1: own proof of the products     0 of 104     13 min
Run 08, attempt 2: equivalence checker           none         22 s
================================================ ============ ==============

Attempt 1: the products in units of their own
---------------------------------------------

Each register of the four products was cut out of both designs and its next
state proved as a function of the other registers' outputs, the way the
sign-off check pairs them, with Yosys and ABC. The RTL was read with
slang, flattened, and every flip-flop split into an input for its output and
an output for its next state (``expose -evert-dff``). The netlist's
flip-flops were cut the same way, by name, with ``scan_en`` held at 0 and the
cells read from the slow Liberty. The miter compares all 104 bits of the
four registers (the 71 open points among them) over 7,611 shared inputs in
13,409 AND nodes.

A next state whose cone reads 20 inputs or fewer was proved by evaluating
it for every input value. This covers ``amplitude2_q`` (16 inputs),
``point_q`` and ``upper_q[1]`` (17 inputs) and ``metric[5:0]``, 47 bits in
all. For ``metric[24:6]`` of each lane (40 inputs) the eight ``weight_q``
bits were fixed in turn, which turns the product into a sum of shifted
copies of the distance, and ABC proved each of the 256 cases
(``read_aiger CASE.aig; strash; iprove``, with the differences of a lane
joined into one output).

::

    prove: 9 next states over 16 inputs, all 65536 values enumerated
    prove: 7 next states over 17 inputs, all 131072 values enumerated
    prove: g_lane[0].u_lane: 19 next states over 40 inputs, 256 of 256 weight cases proved, 0 not, in 749 s
    prove: g_lane[1].u_lane: 19 next states over 40 inputs, 256 of 256 weight cases proved, 0 not, in 767 s
    prove: g_lane[2].u_lane: 19 next states over 40 inputs, 256 of 256 weight cases proved, 0 not, in 760 s
    prove: PASS, all 104 next states proved equal to the RTL

The three lanes ran side by side, 770 s in all. On a copy of the netlist in
which an XOR gate four cells before ``g_lane[1].u_lane.metric[15]`` was
changed to an XNOR (cell ``_35424_``), every one of lane 1's 256 cases gave
a counterexample within 9 s, and the proof failed.

::

    prove: g_lane[1].u_lane: 19 next states over 40 inputs, 0 of 256 weight cases proved, 256 not, in 9 s
    prove: FAIL, 1 not proved: g_lane[1].u_lane

The scripts of this attempt ran from the build folder and are not part of
the repository.

Attempt 2: the equivalence checker on the final netlist
-------------------------------------------------------

``make equivalence`` proves the placed netlist, with the synthesis stage
files as hints. Run on the final netlist instead, with no hints, the
equivalence checker proved it equal to the RTL as a whole, products
included, in 22 s on 4 threads (27 s for the sign-off command's netlist).
Its report compares 3,078 points of the reference (the 118 outputs, the
1,412 macro inputs and the registers' next states, by word) with 40,347 of
the netlist, and leaves none open. The verdict is equivalent (exit 0), with
the proof's certificate checked, registers free rather than paired one to
one, ``scan_en`` held at 0 and glitches on clocks and resets not looked for,
as in ``make equivalence``.

With the stage files as hints the proof also passed, in 41 s, but the hints
did not serve. They describe synthesis alone and ran out of budget with 903
points undecided, after which the checker proved the netlist from the data. A
stricter job that pairs registers by name ended without an answer (exit 2),
because the clock gates' latches and ``u_select.base_up_q[6:0]``, which
synthesis removed, have no partner, so the project's job, with registers
free, is kept.

The same swapped gate as in attempt 1, planted by the fault target, made the
check fail with exit 2 after about 9 minutes (534 and 557 s in two runs).
The checker listed ten next states of lane 1's ``metric`` from bit 15 up as
different and named ``_35424_`` as the suspect cell, but found no run from
power-up that shows the difference, because the job names no reset.

The flow now has this proof as ``make equivalence-final`` and its fault
target ``make equivalence-final-fault`` (``tools/equivalence.mk``). Both take
the netlist from ``$(CHECKED_DIR)/final.v``, as the own checks of the
layout do, and the equivalence script runs without hints when its stages
argument is a dash. The runs above set ``CHECKED_DIR`` to the release
build's layout folder and ``NUM_THREADS`` to 4.

Attempt 3: a product shape that the sign-off check can follow
-------------------------------------------------------------

The synthesis tool's manual says that no option picks the form of a
product, since the choice between rows of AND gates and digits of radix 4
follows from the clock, the price of time and the library. Its setting for
provable netlists leaves out the rewrites that are hardest to prove, so a
netlist built with it was written to an unplaced DEF and given to the
sign-off RTL check (``signoff run TRIAL.toml --only rtl``, where the trial
configuration is a copy of ``signoff/sdm.toml`` with its files pointed at
the trial netlist and DEF). The committed synthesis went through the same check
as the reference. The products stayed in digits of radix 4, and the check
left the same four registers open.

=========================================== ============== ==============
Synthesis at 0ceab5a                        As committed   For provable
                                                           netlists
=========================================== ============== ==============
cells                                       33,814         33,998
cell area (um2)                             1,076,482.3    1,077,186.1
slack by the tool's layout estimate         +0.06 ns       +0.002 ns
worst slack, ideal clock                    -1.235 ns      -1.238 ns
open points, sign-off RTL check             72             69
=========================================== ============== ==============

The three points that moved (``metric[6]`` of lanes 0 and 1, and
``amplitude2_q[15]``) lie at the edge of the open columns, where the
solver's effort decides either way. ``tools/synth.tcl`` is unchanged.

What was not checked
--------------------

Attempt 2 pairs registers by behaviour rather than by name. It proves that
the netlist, from any power-up, acts at its outputs and macro inputs as the
RTL does from some power-up, and not each register's next state on its
own. Attempt 1 is the proof by name, for the four product registers only.
Neither was run on a new layout, since the layout was not rebuilt. The
sign-off RTL check itself still reports the 71 points as resting on random
cycles, because it has no setting that takes an own proof.
