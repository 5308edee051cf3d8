Demapper design plan
====================

The demapper ``sdm`` is the soft demapper of the DVB-S2X demodulator. It sits
between carrier recovery on its west side and the LDPC decoder on its east
side, and it is hardened as one flat block in IHP SG13G2. For every received
symbol it picks a few candidate constellation points, measures the weighted
squared distance to each, and gives seven 6-bit max-log LLRs. It also tracks
where every point really lands and how noisy every ring is, so that
amplifier compression and rotation of the outer rings cost little decoding
margin. The ports, registers and every bit-exact rule are in the
specification's interface document (Demapper interface). This page is the
implementation plan: units, pipeline, memories, clocks, floorplan, power and
the budgets behind them.

Units
-----

===================== ====================== ==========================================
Unit                  Module                 Work
===================== ====================== ==========================================
input                 ``sdm_sym_in``         pin registers, 256-word input FIFO in
                                             SRAM with a four-word prefetch buffer
                                             that takes a word straight from the
                                             pin register while the SRAM is empty,
                                             ``sym_ready`` from its fill level
issue and registers   ``sdm_regs``           core side of the register port, register
                                             bank, issue of symbols and register slots
register port         ``sdm_cfg_port``       the ``cfg_clk`` side and its four-phase
                                             handshake
selector              ``sdm_select``         squared amplitude, CORDIC angle, ring
                                             choice, position on the ring, candidates
register file         ``sdm_regfile``        128 centroids of 8-bit I and Q and 128
                                             labels in flops, ``LANES`` read ports,
                                             one write port
metric lanes          ``sdm_lane``           squared distance to one candidate, times
                                             the weight of its ring
LLR unit              ``sdm_llr``            least metric per bit and value, LLR,
                                             decision
update unit           ``sdm_update``         mean and hit-count read-modify-write in
                                             SRAM, forwarding, commit queue
ring statistics       ``sdm_ring_stats``     ring variance, weight refresh by a
                                             sequential divider, weight registers
output                ``sdm_llr_out``        256-word LLR FIFO in two SRAMs with a
                                             three-word prefetch buffer that takes
                                             a word straight from the pipeline
                                             while the SRAMs are empty, two-entry
                                             output buffer at the east pins
BIST access           ``sdm_bist``           registers the BIST port and steers it to
                                             one memory port
memory wrappers       ``sdm_sram_256x32``,   the macros, with their outputs registered
                      ``sdm_sram_256x16``
cell wrappers         ``sdm_clock_gate``,    the clock-gate cell, alone and open in
                      ``sdm_clock_gate_rst`` the reset for registers with a reset,
                      ``sdm_sync``,          the two-flop synchronizer and the
                      ``sdm_reset_sync``     reset synchronizer
===================== ====================== ==========================================

``LANES`` (3 to 5) sets the number of candidates and so the size. It is 3,
because the trial synthesis of every allowed count (run 01 in runs/) gave
33,481 cells at 3 lanes, 38,278 at 4 and 43,524 at 5, against the planned
32,500.

RTL freeze
----------

The RTL is frozen at commit 85116d6 with ``LANES`` = 3. Its synthesis at the
slow corner gives 33,574 cells (five macros included), 7,453 registers and
1,074,008 um2 (631,421 um2 of cells and 442,587 um2 of macros). The bench
covers 90% or more of its lines and branches and catches 26 of 30 drawn
mutants and 19 of 20 in control logic. A later change of the RTL must name,
in its commit, the report, review case or failing test that asks for it.

The stream FIFOs' bypass (commit d8f3b2f, release 1.5) is such
a change. Run 18's full-rate SRAM table (``runs/r18_sram_power_133.txt``)
asked for it: in the stream each FIFO SRAM was written and read in every
cycle, 475.6 nJ each over 60 us, for words that an empty FIFO could have
held in its prefetch buffer. The bypass adds no register; its proof is the
locked bench's latency check (Testbench, below; runs 19 and 20).

Pipeline
--------

One item enters the core pipeline in every cycle: a symbol, a register slot
or a bubble. The pipeline never stalls. A symbol issues only when the LLR
FIFO has a word reserved for it, so back-pressure stops at the issue stage
and the two FIFOs absorb it. Cycle numbers count from the cycle in which the
item leaves the issue register.

======= ========= ==========================================================
Cycle   Stage     Work
======= ========= ==========================================================
0       I         issue register: symbol from the FIFO head, or a slot
1 to 6  S1 to S6  selector: amplitude, ten CORDIC steps, ring choice,
                  position, candidate indices
6       R         register file and label read, ring weights; commit or
                  point write into the register file at the end of the cycle
7, 8    M1, M2    differences and squares; sum times weight
9       D1        least metrics per bit and overall, decided point
10      D2        LLR difference, shift, saturation; decided point addresses
                  the point memories
11      U1        point memories read
12      U2        forwarding, subtract, shift, add, write back
13      Q         rounded mean enters the commit queue
======= ========= ==========================================================

Data registers load only behind a valid bit, through clock gates. The
registers that have a reset and sit behind a gate (the register map, the
register file and the ring state) take ``sdm_clock_gate_rst``, whose gate
also opens while the core reset holds. They then see clock edges under the
reset and start from their reset values whatever state the flops powered up
in: a simulator applies an asynchronous reset at its falling edge or at a
clock edge, and a reset synchronizer that powers up low gives no falling
edge. The other gates load registers without a reset and stay closed.

A symbol accepted at edge a into an empty input FIFO is passed from the pin
register into the prefetch buffer at edge a + 1 and can issue at a + 2. Its
word leaves D2 at cycle 11, reaches the LLR FIFO at the next edge, passes
into its prefetch buffer there while the SRAMs are empty, and is loaded into
the output register at the edge after, 13 edges after issue: the latency is
15 cycles (21 in release 1.4, which wrote every word into both FIFOs' SRAMs).
A word that finds its FIFO's SRAM holding words, or a read of it under way,
or the prefetch buffer full, is written and read as before, three cycles
later. The interface document's Latency section gives the rule in full.

The update loop
---------------

The decided point's mean and hit count are read in U1 and written at the end
of U2, by the memories' two ports, which have no collision handling. The
next symbol's read was taken a cycle before that write, and the read of the
symbol after it in the same edge as the write. Two forwarding registers
therefore hold the results written in the last two cycles, and U2 uses the
newest one that matches its point. They age by cycles, and a bubble shifts
in an empty entry.

The update distance is K = 12 symbols. Each issued symbol puts one entry in
the commit queue (the published centroid, or an empty entry). When a symbol
is in R and 11 older symbols have passed R with their entries not yet
written, the oldest entry is written into the register file at the end of
that cycle. The symbol in R therefore does not see it, and the next symbol
does. An entry is ready 7 cycles after its own R cycle and is needed no
sooner than 11 cycles after it, which leaves 4 cycles of margin. While the
input is idle the entries wait, so the distance counts symbols whatever the
gaps.

A register slot passes the pipeline like a symbol but is not counted. A
point write writes the register file in its R cycle, when no symbol is in R
and the write port is free. It clears the queued entries of its point,
remembers the point, and marks every item between R and U2, so that an
entry of that point from an earlier symbol is emptied when it reaches Q. In
U2 it writes the memories and loads the forwarding register like an update.
Because the core captures a register access only after the service of the
one before has ended, and a slot access's service ends 15 edges after its
capture, two point writes are always more than 12 cycles apart, and one
register for the last point is enough. A configuration write
stops symbol issue until no symbol is left between issue and U2, then lands.

The weight refresh is counted in symbols at R: the 1,024th tracked symbol to
pass R marks the snapshot, its variance update in U2 starts the divider, and
the weights change at the end of the R cycle of the 511th symbol after it.
The divider needs 72 steps, far fewer than the 505 symbols that follow the
snapshot before the change.

Memories
--------

=============== ============================================ ========== =========
Memory          Macro                                        Port A     Port B
=============== ============================================ ========== =========
point state     ``RM_IHPSG13_2P_256x32_c2_bm_bist``          read       write
hit counts      ``RM_IHPSG13_2P_256x16_c2_bm_bist``          read       write
input FIFO      ``RM_IHPSG13_2P_256x32_c2_bm_bist``          read       write
LLR FIFO low    ``RM_IHPSG13_2P_256x32_c2_bm_bist``          read       write
LLR FIFO high   ``RM_IHPSG13_2P_256x32_c2_bm_bist``          read       write
=============== ============================================ ========== =========

The FIFO memories are accessed only while words wait. A word that enters a
FIFO whose SRAM holds no word, with no read of it under way and a free place
in the prefetch buffer after that edge, goes straight into the buffer and is
neither written nor read, so a stream that the block keeps up with leaves the
FIFO SRAMs idle. Otherwise it is written, and words keep their order either
way. Once an SRAM holds words it is read ahead into the buffer as before, and
it is passed by again only once it is empty and its reads have ended. The
capacities stay 260 words (input, 256 + 4) and 261 (LLR, 256 + 3 + skid +
output), and ``sym_ready`` and the issue reservation count as before.

Words 128 to 255 of the point memories are unused, because the kit has no
128-word two-port macro of these widths. ``A_DLY`` and ``B_DLY`` are tied to
1 and the bit masks to all ones. Every output is registered at the macro
before any logic. The BIST clock pins share the functional clock net, so
BIST runs at speed.

Clocks and resets
-----------------

``core_clk`` clocks everything but the ``cfg_clk`` side of the register
port. The two clocks are asynchronous. The handshake is four-phase with
two-flop synchronizers both ways. The request's address, data and direction
are held in registers without reset that load only when a new request is
raised, so a ``cfg_clk`` reset never changes them while the core captures
them. The core raises a busy flag while it serves a request, and the
``cfg_clk`` side raises a new request only when the synchronized
acknowledge and busy flag are both low.

Each reset is asserted asynchronously and released through a two-flop
reset synchronizer. ``core_rst_n`` also reaches the ``cfg_clk`` side through
a synchronizer of its own there, which clears the acknowledge synchronizer
and holds new requests. ``scan_mode`` bypasses every reset synchronizer.

The longest service of a register access is a configuration write behind a
full pipeline: 14 cycles to drain to U2, 3 to synchronize the request and 2
to answer, about 19 ``core_clk`` cycles (143 ns, or 8 ``cfg_clk`` cycles).
The busy flag then needs 3 ``cfg_clk`` cycles to cross back. The minimum
reset length of 32 ``cfg_clk`` cycles (640 ns) covers both with a margin of
more than two.

Test
----

Every flop is a scan flop, in eight chains balanced within one flop and
stitched by location after the first global placement. The ``cfg_clk``
flops form one segment of one chain, behind a lockup latch. No chain ends on
a synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` with
``scan_en`` on their test input. In the ``shift`` mode both clocks run at
40 ns from one tester clock.

``scan_en`` reaches about 8,000 pins. Because both modes hold it constant,
timing repair would only string buffers for fanout, so the placement stage
builds it as a tree of equal depth instead. The pins are split by location
into groups of at most eight under ``sg13g2_buf_4`` leaves, and each level
above joins up to eight branches under an ``sg13g2_buf_8``, so that every
pin sits five buffers below the port. The shift constraints give
``scan_en`` 20 ns of input delay, half of the 40 ns tester period for the top
level's own enable tree, and its arrival at every pin is checked from that
budget against the shift period on the routed layout (``make scan-enable``).

Testbench
---------

The testbench (``tb/sdm_tb.sv``) checks every LLR word and every register
read against the reference model (``model/sdm_model.sv``). It drives
``core_clk`` at the period that the sign-off command passes and ``cfg_clk``
at 20 ns. Two free-running clocks meet in every phase relation, but 20 ns is
2.667 periods of 7.5 ns and three periods of 6.666 ns less 2 ps. At 7.5 ns
the phase of ``cfg_clk`` against ``core_clk`` therefore steps by two thirds
of a period each cycle, and at 6.666 ns it stays in one third of the period
for over 1,100 cycles, so that a short test section meets one phase relation
only. The bench therefore moves the phase itself, in both grades, and counts
where the crossings fall:

Phase moves
    A move lengthens one high phase of ``cfg_clk``, once per handshake: the
    one after a rising edge at which ``reg_req`` was low, while ``reg_ack``
    is low, both resets are high and neither has changed for three rising
    edges. No phase is ever shortened, so ``cfg_clk`` never runs faster than
    50 MHz and every other cycle stays at 20 ns. The k-th move makes the lag
    of ``cfg_clk`` behind a plain 20 ns clock k times 0.118 of a
    ``core_clk`` period, modulo the period. The step, (sqrt(5) - 2) / 2,
    spreads the lags evenly over the period at a cost of 0.8 to 0.9 ns a
    handshake. A move that would put a rising edge within 2% of a period of
    a ``core_clk`` edge lengthens the phase by another 4%.

Stall sweep
    The STATUS-read sweep of ``test=backpressure`` places the falling edge
    that raises its first read a quarter of the way into the third of the
    ``core_clk`` period that the sweep step tests, at every offset of the
    step. It still fails when the phase is not reached.

Crossing events
    A request, an acknowledge and the assertion or release of either reset
    each count once, in the third of the ``core_clk`` period (from its
    rising edge) in which the rising edge of ``cfg_clk`` that meets the
    event falls. That is the edge that first samples a request or a reset
    change, and the edge that raised an acknowledge.

At the end of each section below, the bench prints its events by third,
and a section with no event in one of the thirds fails the run. ``make
phase-sections`` tabulates them from the bench logs of both grades' sign-off
runs and fails on a log whose sections it cannot read; the fault
``tests/faults/bench_fixed_phase.patch`` (a ``[[fault]]`` of both sign-off
configurations, and ``make bench-phase-fault``) holds ``cfg_clk`` at one
phase and must fail ``test=cfg_reset`` on this check.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Section
     - Extent
   * - ``stall sweep, phase N`` (``test=backpressure``)
     - one phase step of the sweep, over all its offsets
   * - ``cfg_reset, reads interrupted in traffic``, ``cfg_reset, point writes
       interrupted in idle`` and ``cfg_reset, configuration writes
       interrupted in idle``
     - each loop of ``test=cfg_reset`` over the reset's delay
   * - ``ack_reset, core reset in each cycle of a pending access``
     - the loop of ``test=ack_reset`` over the reset's delay
   * - ``register traffic of test NAME``
     - the whole run of every test

The bench checks the latency of every LLR word in every run
(``doc/interface.rst``, Latency). It runs the interface's latency rule over
the port events (the edges that accept symbols, ``llr_ready`` at every edge,
the edges of both clocks and the register accesses that the port carries)
in two instances: instance 0 takes every register request into the core at
the first ``core_clk`` edge that can take it, and instance 1 one edge later,
with the end of each service seen one ``cfg_clk`` edge later, as the
synchronizers may. Each instance predicts the edge at which every word
appears. Where no register access is near, both give the same edge and the
word must appear at it; where a crossing lies between, they give a range,
and the word must appear within it (a word outside fails the run with
"latency: LLR word N since the last core reset appeared C cycles after its
symbol was accepted, the interface's rule gives ..."). Each log ends with a
line that counts the words checked, those at one edge and those within a
range, with the widest range, the mean latency and the first word's::

    latency: 10700 LLR words checked, 10700 at one edge and 0 within a range (widest 0 cycles), mean 15.00 cycles from accept to appear, first word 15

The workload sets ``run`` before its first symbol, so that the stream
enters an empty block, and ``test=mixed`` ends with symbols that the input
FIFO stores after the SRAM test, so that ``bist_dout`` must hold while they
are read through the port that the test read last. Both bypass faults
(``tests/faults/no_sym_bypass.patch`` and ``no_llr_bypass.patch``, each a
``[[fault]]`` of both sign-off configurations, and ``make bypass-faults`` in
the test command) delay every word by three cycles and must fail the
workload run on this check.

Floorplan
---------

The outline is a rectangle of 1.4:1, wide from west to east, sized for 53%
utilization (standard cells and macros over the core). The floorplan script
derives it from the synthesized netlist: the cell area, with every flop
counted at the area of its scan twin, plus the macros' area, over 0.53, gives
the core area, and the core is 1.4 times as wide as high inside an 11.5 um
margin, snapped to the 0.48 um site and the 3.78 um row. The RTL-freeze
netlist gives 739,881 um2 of cells (scan flops counted) and 442,587 um2 of
macros, so the core needs 2,230,000 um2.

============= =========================== ==========================
Outline       Core                        Die
============= =========================== ==========================
fixed         1,772.16 x 1,258.74 um      1,795.20 x 1,281.42 um
              (3,692 sites, 333 rows)     (1.401:1)
============= =========================== ==========================

Since RTL freeze the script prints the derived outline and builds the fixed
one (``CORE_SITES`` and ``CORE_ROWS`` in the Makefile).

============== ============================= =========== =====================
Macro          Place                         Orientation Pins face
============== ============================= =========== =====================
input FIFO     north edge, west end          R0          south, to the
                                                         selector
LLR FIFO high  north edge, 20 um from the    R0          south
               east edge
LLR FIFO low   below LLR FIFO high, 140 um   MX          north, into the
               channel                                   channel
point state    south edge, west end          MX          north, to the update
                                                         unit
hit counts     south edge, east of a 260 um  MX          north
               gap
============== ============================= =========== =====================

Two 256x32 macros and the 256x16 one are 1,826 um wide together, so no edge
holds three. The data flow runs from west to east through the middle: the
input registers at the west pins, the selector, the register file with the
lanes beside it, the LLR unit, and the LLR FIFO with the east pins in the
channel between its two halves. The update unit lies between the register
file and the two point memories. The south pins stand in the gap between the
point-state and hit-count macros, with ``core_clk`` at its centre, and the
register bank and the ``cfg_clk`` side sit just north of that gap. Macros
keep a 20 um halo.

The LLR FIFO halves stand 20 um off the east core edge, and their channel is
140 um high. With a 100 um channel against the edge, the LLR output registers
and the FIFO's read registers spilled below the lower half, and their nets
ran up the 11.5 um strip between the macro and the die edge, where global
routing was 81 tracks over capacity on 21 gcell edges. The wider channel
keeps that logic beside its pins, and the 20 um corridor carries the nets
that still pass the macro. The last few overflowing edges lay over the
register file, an array of 2,944 flops and 384 clock gates whose pins crowd
Metal2. Placement aims at a density of 0.55 and gives each of those cells a
site of padding on either side. Release 1.0's global routing then ended
with no edge over capacity. In release 1.1 the repair to the transition
limits and the spare cells add cells, and 13 gcell edges end 15 tracks over
the reduced capacities in all, each with free tracks left, while detailed
routing stays clean (run 11).

Signals route on Metal1 to Metal5, and only Metal5 crosses a macro. The grid
is Metal1 followpins, Metal5 horizontal straps and TopMetal1 vertical
straps, which are also the block's supply pins for the chip's TopMetal2.
Each macro gets Metal5 straps across its Metal4 supply pins. Nothing is
drawn on TopMetal2.

Clock tree
----------

``core_clk`` runs from its pin north on a buffered trunk to the core centre,
then as an H-tree to four quadrant taps placed in open regions, and the tree
builder completes the branches below them. The channel between the LLR FIFO
halves gets its own branch from the trunk, tapped at its west mouth. The
write-port clock pins of the point-state and hit-count memories are balanced
with the flops, because the single-cycle update path drives those write
ports. The read-port clock pins may be tapped up to 0.5 ns early, which
helps the read path and the read address's hold. Insertion delay stays at or
under 2.7 ns at the slow corner for every sink, SRAM clock pins included.
``cfg_clk`` has its own small tree.

Every clock gate drives a buffer beside it, so that the gate's output stays
within the clock-path transition limit. A gate with up to eight flops has no
tree of its own, and that buffer drives them directly. Larger gated trees are
built first and sized down, leaves first, to the smallest buffer that keeps
the slow corner's slew at its loads within 0.16 ns, since the builder sizes
by load and would give a leaf of eight flops the largest buffer. These trees
are then held while the taps' trees are built and balanced against them.
Where a tap has more than eight branches, every branch goes behind one of a
few equal buffers, so that all branches of a tap keep one number of stages.
The taps are balanced with delay buffers ahead of them, and an early port
register moves to a nearby leaf whose flops arrive near the mean.

The tree is balanced on placement estimates, which miss the routed delay of a
gated group by up to 0.1 ns. Each of the two rounds of the timing ECO
therefore extracts the routed layout and resizes the tree's buffers, from the
taps down to the leaves, towards the mean arrival of all flops, keeping the
slew on each buffer's input and output nets within 0.18 ns. Run 14 gives the
figures (runs, Run 14).

Spare cells
-----------

A logic fix after tape-out should need new metal masks only, so the layout
carries spare cells. They stand in groups on a square grid of 150 um pitch,
offset by half a pitch from the core edge, so that no point of the
standard-cell area lies more than about 106 um from a group. A grid point
whose group would touch a macro or its halo gets none, which leaves 63
groups.

==================== ===== ===============================================
Cell                 Count Use in a fix
==================== ===== ===============================================
``sg13g2_inv_2``     2     inversion, or a buffer as a pair
``sg13g2_nand2_1``   2     any function, with the inverters
``sg13g2_nor2_1``    2     any function, with the inverters
``sg13g2_a21oi_1``   1     an enable or a set term in one cell
``sg13g2_mux2_1``    1     a select, or a hold loop round the flop
``sg13g2_sdfrbpq_1`` 1     a register with reset
``sg13g2_tielo``     3     holds the inputs low, eight at most each
``sg13g2_tiehi``     1     holds the flop's ``RESET_B`` high
==================== ===== ===============================================

Each group thus holds 13 cells and 163 um2, and all 63 hold 819 cells and
10,288 um2, 1.3% of the standard-cell area. The outputs are left open. A tie
cell drives at most eight inputs, the library's fanout limit. The gates, the
tie cells and their nets are marked don't-touch so that timing repair
leaves them alone. The flop is not, because the tree builder must move its
clock pin.

The flop's clock pin is on ``core_clk`` from placement on, so the tree
balances it with the other sinks and a fix that uses it changes no clock
wiring. Its scan data and scan enable pins are tied low, so it stays out of
the chains, whose lengths stay as they were, and the floorplan and
scan-enable checks count it apart. A fix that needs it under scan has to
stitch it into a chain. Every cell is named
``spare_cCC_rRR_KIND_N`` after the column and row of its grid point, so
``get_cells spare_*`` finds them all and ``get_cells spare_*_mux2_*`` the
muxes alone.

Metal-only change
-----------------

This section describes release 1.2, a metal-only change on release 1.1. The
procedure stays for the next such change (``tools/README.rst``, Metal-only
change). Release 1.3 is a full layout of the same RTL, and ``make signoff``
no longer runs these steps.

Release 1.2 adds ``STATUS.llr_stalled`` and sets ``ID[7:0]`` to 0x02
(doc/interface.rst, Register map). Both reach the chip in metal alone, so the
base layers of release 1.1 stay as they are and only new wiring connects its
spare cells. The RTL change is the one after freeze, and this change is its
reason. In ``sdm_regs`` the flag is one register on the core reset:

* set term: ``llr_valid & ~llr_ready``, the LLR stall of this edge;
* hold term: the flag itself, unless ``done & ~access_we & is_status``, the
  edge at which a ``STATUS`` read is taken into ``rdata``;
* read: bit 4 of the ``STATUS`` word.

The set term wins over the clear, so a stall at the edge of the clearing read
sets the flag again. The change takes one spare flop, a few spare gates to
form the two terms, and spare muxes in front of the read data bits that
change (``rdata`` 0, 1 and 4). The flop goes into a chain of 931 flops, so
that the eight chains stay within one flop of each other. Its scan enable
comes from a ``scan_en`` leaf with fewer than eight loads and its reset from
the core reset tree.

The layout of release 1.2 starts from release 1.1's final database, which
make rebuilds from its commit (8fa1849), and one scripted stage
(``flow/eco_metal.tcl``) finds the nets and the nearest free spares by
query, connects them and routes the touched nets alone. It takes 24 spares
from 12 groups: the flop, 17 inverters, one each of nand2, nor2 and a21oi,
and three muxes. Seven of the inverter pairs are repeaters, because every
new wire longer than 150 um gets a pair near its driver and another every
300 um, which keeps the slew under the 0.64 ns limit at the slow corner.
That leaves 543 spares for later changes: 109 inverters, 125 nand2, 125
nor2, 62 a21oi, 60 muxes and 62 flops (``runs/r13_release.rst``).

Budgets
-------

Stage
    7.5 ns less 225 ps of uncertainty leaves 7.275 ns. The flop's clock to
    output (about 0.4 ns at the slow corner) and setup (about 0.15 ns) leave
    6.7 ns, and the 5% late derate on the data path about 6.4 ns, or 15 to
    20 gate levels. Scan flops cost each path about 0.18 ns more.

SRAM read
    The macro's read takes 5.25 to 5.5 ns from the clock at the slow corner
    (5.8 ns with the derate). With 0.225 ns of uncertainty, 0.15 ns of setup
    and 0.1 ns of wire, the read path to the capture flop at the macro needs
    about 6.3 ns, which fits the period without an early clock.

Update path (U2)
    The forwarding choice, a 17-bit subtract, a shift by up to 15 and a
    16-bit add drive the write port, whose setup is taken before a clock
    balanced with the flops. The shift amount is found from the hit count
    in parallel with the subtract.

Ports
    Symbols arrive 3.4 ns after the clock and LLRs must leave 3.75 ns before
    it, so both streams are registered at their pins. ``llr_ready`` has
    3.75 ns of input delay and drives about 100 load enables in the
    remaining 3.5 ns. The register port has 8 ns of its 20 ns each way.

Transitions
    Both modes limit every data net to 0.64 ns at the slow corner, the
    0.6408 ns step of the cells' delay tables and 8.5% of the period. Below
    it every delay is read from the tables' finer steps, and a scan flop's
    setup grows by at most 0.19 ns over that of a sharp edge (0.51 against
    0.32 ns), against 0.29 ns at 1.26 ns and 0.42 ns at the library's
    2.5 ns table edge. The flow repairs to the limit at every stage, with a
    10% margin at placement, where the wires are estimates.

Clock transitions
    Every pin of both clock trees is limited to 0.2 ns at the slow corner.
    Sign-off holds clock pins to 150 ps at the typical corner, and the tree
    buffers' output slew is 1.53 times as large at the slow corner
    (``sg13g2_buf_16``: 0.259 against 0.169 ns at 0.624 pF), which gives
    0.23 ns. It is rounded down to 0.2 ns because the slow corner's wire RC
    is larger too. The clock gate, ``sg13g2_slgcp_1``, is the weakest
    driver in the tree and reaches 0.2 ns at about 29 fF, while the tree
    builder put the first cell behind it among the gate's sinks, up to
    135 um away. Every gate therefore drives an ``sg13g2_buf_8`` (8 fF of
    input) placed beside it, which takes the wire. ``make clock-slew`` reads
    every pin of the trees at both corners in both modes.

Insertion delay
    2.7 ns at most at the slow corner: trunk and H-tree about 1.2 ns,
    branches and clock gates about 1.2 ns.

IR drop
    3% of each rail at most for the block alone, static, at the workload's
    power.

The 150 MHz grade
-----------------

The 150 MHz grade is the same design built for ``core_clk`` at 6.666 ns:
one RTL, one bench and one flow, with the outline, pins, SRAM placement,
TopMetal1 straps and the 63 spare groups of release 1.3. ``make GRADE=150``
selects its constraints (``SDM_GRADE`` in ``constraints/func.sdc``), its
design description (``design_150.json``), its sign-off configuration
(``signoff/sdm_150.toml``), its build folders (``build/sdm_150``,
``build/handoff_150``) and its settings (``flow/grade_150.mk``).

Clocks
    ``core_clk`` is 6.666 ns in ``func``, with 225 ps of setup and 50 ps of
    hold uncertainty and 5% on-chip variation, as in the 133 MHz grade.
    ``cfg_clk`` (20 ns), the ``shift`` mode (40 ns on both clocks) and the
    register port are unchanged. The crossings' bounds follow the period
    (6.666 ns), and still lie below either synchronizer's latency.

Stage
    6.666 ns less 225 ps of uncertainty leaves 6.441 ns. The flop's clock to
    output and setup leave about 5.9 ns, and the 5% late derate on the data
    path about 5.6 ns, or 13 to 17 gate levels, against 15 to 20 at 7.5 ns.
    Synthesis maps to the grade's period from the same constraints, and
    with 34,045 cells against 33,601 reaches it with 0.02 ns to spare by
    its own estimate.

SRAM read
    5.8 ns of derated read, 0.225 ns of uncertainty, about 0.3 ns of the
    capture flop's setup and 0.02 ns of wire need about 6.35 ns, so the
    read path still fits without an early clock, with about 0.3 ns to
    spare. The port B reads into ``b_dout_q`` are the grade's worst paths
    (0.245 ns on the routed control, where the SRAM's clock pin arrived
    0.25 ns after the capture flop's); port A's early clock gives its reads
    0.4 ns more.

Ports
    The budgets stay in nanoseconds: ``sym_*`` 3.4 ns, ``llr_*`` and
    ``llr_ready`` 3.75 ns, the register port 8 ns. Both streams stay
    registered at their pins. ``llr_ready`` leaves 2.9 ns inside the block
    for its load enables, against 3.5 ns at 7.5 ns; on the grade's control
    layout it met setup with 0.51 ns to spare, the symbol inputs with 1.59 ns.

Transitions
    The 0.64 ns limit on data nets still holds at 6.666 ns. It rests on the
    0.6408 ns step of the cells' delay tables, below which every delay is
    read from the finer steps, and on the scan flop's setup growing by at
    most 0.19 ns over that of a sharp edge; neither depends on the period.
    At 6.666 ns it is 9.6% of the period, and a net at the limit costs its
    path at most 0.19 ns of the stage's 5.6 ns. The setup-critical paths,
    which repair sizes, run far below it. The clock-path limit of 0.2 ns
    and the insertion-delay cap of 2.7 ns are unchanged.

Clock tree and hold
    The tree is release 1.3's, with two settings of the grade's own. The
    ``cfg_clk`` port registers are held to their clock's mean arrival like
    ``core_clk``'s, by a delay buffer kept only where it brings the
    register nearer. Hold is repaired once, in the last ECO round on its
    extraction, instead of after the tree, on the global routes and in each
    round. On the trees' uncommon part the 5% derates cost the worst paths
    about 0.09 ns; the tree is left as it is, because setup already meets
    its goal and a larger tree draws more power (runs, Run 16).

Utilization
    The 53% of the floorplan belongs to the 133 MHz grade's RTL freeze,
    where the outline was derived. The 150 MHz grade keeps that outline,
    and its utilization is a figure, which the cell-area goal bounds.

The compact derivative
----------------------

The compact derivative ``sdm_compact`` is the 133 MHz block in a smaller
outline: the same RTL at ``LANES`` = 3, bench, model, constraints, modes,
clocks, port budgets, scan, clock gating, limits and pin edges, with a die of
at most 1,660 x 1,190 um. ``make GRADE=compact`` builds it with its own
sign-off configuration (``signoff/sdm_compact.toml``), build folders
(``build/sdm_compact``, ``build/handoff_compact``) and settings
(``flow/grade_compact.mk``). Its outline is its own specification, so the
block's 53% utilization does not apply to it, and the floorplan check holds
its die to 1,660 x 1,190 um in each dimension and its utilization to the
figure below.

Outline
    The die is the largest that keeps 1.4:1 within the site and row snap
    and both limits. The floorplan script keeps the 11.5 um margin as
    11.52 um (24 sites) and 11.34 um (3 rows), so a height of 1,190 um
    allows (1,190 - 22.68) / 3.78 = 308 rows and a width of 1,660 um
    allows (1,660 - 23.04) / 0.48 = 3,410 sites.

    ============= =========================== ==========================
    Outline       Core                        Die
    ============= =========================== ==========================
    compact       1,636.80 x 1,164.24 um      1,659.84 x 1,186.92 um
                  (3,410 sites, 308 rows)     (1,970,097 um2, 1.398:1)
    ============= =========================== ==========================

    Release 1.5's synthesized netlist (33,812 cells) gives 741,455 um2 of
    cells with every flop counted at its scan twin, and the macros 442,587
    um2, so this core (1,905,628 um2) starts at 62.13% utilization. The
    block's core starts at 53.08% on the same netlist. ``CORE_SITES`` and
    ``CORE_ROWS`` in ``flow/grade_compact.mk`` fix the outline, because an
    outline derived from 62% would round to 309 rows and a die 1,190.70 um
    high. The floorplan check reads the derivative's utilization (62) and
    largest die (1,660 x 1,190 um) from the same file, and measures
    utilization on the floorplan after the scan swap, with the synthesized
    cells and macros alone. Placement then adds its buffers and spares.

Macros
    The macros keep the block's arrangement, because the data flow is the
    same. The input FIFO stands at the west end of the north edge beside
    the symbol pins. The LLR FIFO halves stand 20 um off the east core edge,
    the high half on the north edge and the low half 140 um below it, with
    the LLR pins and output registers in the channel between them. The
    point-state and hit-count memories stand on the south edge, west end and
    east of the 260 um gap, under the update unit. Every macro keeps its
    orientation, so that its pins face the logic, and a 20 um halo.

    ============== ======================== =========== ===================
    Macro          Place (um)               Orientation Room to its
                                                        neighbour
    ============== ======================== =========== ===================
    input FIFO     (11.52, 1,038.61)        R0          211.14 to LLR FIFO
                                                        high
    LLR FIFO high  (925.49, 1,038.61)       R0          140 channel
    LLR FIFO low   (925.49, 761.64)         MX          613.33 to hit counts
    point state    (11.52, 11.34)           MX          260 gap
    hit counts     (974.35, 11.34)          MX          254.02 to the east
                                                        core edge
    ============== ======================== =========== ===================

    The narrower core takes 135.36 um out of the gap between the north
    macros (346.50 um in the block) and the lower core takes 94.50 um out of
    the room between the LLR FIFO low half and the hit counts (707.83 um in
    the block). Every pair of macros stays at least 140 um apart, so no halo
    touches another macro, and the floorplan check holds every pair 20 um
    apart. The north gap is a notch that the die edge closes, so nets from
    the west to the LLR unit cross over the input FIFO on Metal5 or pass
    below it, and the narrower gap holds fewer cells rather than fewer
    through nets.

Pins
    Every pin keeps its edge and its order. The west and east pins keep
    their distance from the north edge, since they sit beside the input FIFO
    and in the LLR FIFO channel, and the east pins move to the new east
    edge. The south pins keep their places in the 260 um gap, with
    ``core_clk`` at its centre. ``scripts/pin_table_derive.py`` writes
    ``flow/pin_table_compact.txt`` from the block's table, with the supply
    straps drawn from the grid's rule below (43 straps, 30.42 + 37.8k um
    for k = 0 to 42). The rule gives the block's 47 straps at their places.
    Some of the block's straps end 0.41 um further out where the grid's
    vias fall, so the table is compared with the derivative's first
    abstract and takes its straps from it if they differ.

    ======= ===== =========================== ============================
    Edge    Pins  Span (um)                   Between
    ======= ===== =========================== ============================
    west    27    977.66 to 1,030.58          point state and input FIFO
    east    53    931.46 to 1,004.54          the LLR FIFO halves
    south   185   714.62 to 973.82            point state and hit counts
    ======= ===== =========================== ============================

    The west pins need 52.9 um of the 890 um between the west macros and
    the east pins 73.1 um of the 140 um channel, as in the block.

Power grid
    The grid is the block's: Metal1 followpins, Metal5 straps 1.2 um wide
    at a 75.6 um pitch along the middle of a row, TopMetal1 straps 2.2 um
    wide at a 75.6 um pitch starting a quarter pitch into the core, and
    Metal5 straps 2.0 um wide at a 20 um pitch over the macros. The
    TopMetal1 straps are the supply pins, alternating VDD and VSS every
    37.8 um: 22 VDD and 21 VSS against the block's 24 and 23. The core
    draws the block's current over 91% of the straps, each 92% as long, so
    the TopMetal1 drop stays about the same. The same current is drawn from
    81% of the rows at a higher density, so the Metal1 and Metal5 drop
    between the unchanged 75.6 um straps grows by about 1.25, to about
    1.5 mV at full rate against the block's 1.18 mV. The limit is 3% of the
    slow corner's 1.08 V (32.4 mV), over 20 times that.

Clock tree
    The tree is the block's. The trunk runs from ``core_clk`` at the centre
    of the south gap (844 um) north to the core centre (829.9, 593.5), and
    the H-tree ends in four quadrant taps a quarter of the core from it, at
    x = 420.7 and 1,239.1 um and y = 302.4 and 884.5 um. The north-east tap
    falls on the LLR FIFO low half and moves towards the centre to the
    first open point below its halo (about y = 741.6 um), as it does in the
    block. Its arm is then 557 um long against 700 um for the other taps,
    which the delay buffers ahead of the taps make up. The LLR FIFO channel
    keeps its own branch from the trunk, tapped at its west mouth. Three
    quadrants reach 409 x 291 um from their taps against the block's 443 x
    315 um. The north-east tap reaches the top of the north gap, 409 x 434
    um away, against 443 x 434 um in the block. From the pin to the
    farthest sink every quadrant measures about 1,994 um against 2,156 um.
    In release 1.5 the latest flop's clock arrived 2.421 ns after the pin
    at the slow corner (run 20), and the shorter tree keeps that under the
    cap of 2.7 ns.

Spare cells
    The spare grid keeps its rule: a 150 um pitch from half a pitch inside
    the core, as many whole pitches as the core holds, with no group that
    touches a macro or its halo. The smaller core holds 10 x 7 grid points
    against 11 x 8, of which 58 take a group (63 in the block): 754 cells
    and 9,471 um2. The grid leaves a strip of 136.8 um at the east edge and
    114.2 um at the north (122.2 and 58.7 um in the block), so the farthest
    points from a group are 224 um away at the east edge and 221 um at the
    east end of the LLR FIFO channel, and 8.4% of the standard-cell area
    lies over 106 um from one. A fix there needs a pair of spare inverters
    as a repeater. The group at (1,425, 75) um clears the hit counts' halo
    by 0.62 um.

Placement
    The macros, their halos and the cut rows leave 1,350,237 um2 of rows,
    which the synthesized cells fill to 0.549 (0.443 in the block, 1,675,297
    um2 of rows). Placement adds about 80,000 um2 of buffers, spares and
    port buffers (821,324 um2 placed in the block), which brings the fill
    to about 0.61. The register file's 2,944 flops and 384 clock gates
    (198,802 um2, 15.8 um wide on average) get three sites of padding on
    either side instead of one, 36,300 um2 of footprint in all. The target
    density is 0.68, 1.07 times the padded footprint of about 857,000 um2
    (the block placed at 0.55, 1.105 times its own). The second placement
    is timing-driven and routability-driven, aiming at 85% of the routing
    capacity, with the placer's own repair left out, since the flow's
    repair follows it and the placer would buffer ``scan_en`` ahead of the
    scan enable tree. The block's placement passes ``-skip_io``, which
    leaves out both aims, and keeps it.

    These choices come from six trials judged at global routing (runs, Run
    21). The review's estimate put the tightest area at 98% with the block's
    placement, and the first trial (six sites, 0.72, no aims) stood at 97%
    with one Metal2 edge over capacity, in the read multiplexers beside the
    register file. The aims, three sites and a target of 0.68 left no edge
    over capacity, with the tightest area at 95%. No trial came under 94%:
    padding the four-input cells, six sites of padding and a target of 0.70
    moved the tightest area elsewhere at 94 to 98%, so the derivative takes
    95% with no edge over capacity, and detailed routing clean, as its
    acceptance. On release 1.7's netlist the aim of 90% left one edge one
    track over at the LLR FIFO's south-west corner, and an aim of 85%
    leaves none, with the tightest area at 92% (runs, Run 22).

Routing
    Signals route on Metal1 to Metal5 with the block's layer adjustments.
    In the block, global routing used 40.9% of Metal2 and 27.0% of all
    layers, and its tightest area, at the west side of the register file
    where the lanes meet it, stood at 87% of what detailed routing can fill.
    The register file's cells stood at 0.55 x 15.8 / 16.76 = 0.52 at
    placement, and the cell density over its extent (957 to 1,704 um by 189
    to 805 um) was 0.60 in the final layout once the tree, the repairs and
    the hold buffers had added their cells. Only Metal5 crosses a macro, so
    the routing area is the area outside the macros: 1,463,041 um2 against
    1,788,110 um2, or 81.8%. About the same wire length then takes 50% of
    Metal2 and 33% of all layers.

    Over the register file, Metal2 demand follows the pin density, which
    follows the cell density. The estimate was made for the first trial,
    at a target of 0.72 with six sites of padding. A flop then takes 15.8 + 12 x 0.48 = 21.56 um, so the register file's cells stand at
    0.72 x 15.8 / 21.56 = 0.53 at placement, as in the block. Three effects
    still raise the demand at the tightest area: the lanes, update unit and
    register bank beside it stand at 0.72 against 0.55 (1.31 times the
    pins), the buses that cross the register file pass over a region about
    0.76 of the block's (1.15 times), and the spare groups and late cells
    take the same area from a smaller region. Weighting the register file's
    own pins at half the demand gives about 87% x (0.5 x 1.02 + 0.25 x 1.31
    + 0.25 x 1.15) = 98%, at capacity. The register file then needs about
    377,000 um2 at placement, of the 524,000 um2 between the LLR FIFO low
    half and the hit counts, which include the south gap where the register
    bank, the ``cfg_clk`` side and the trunk sit. The first trial placed
    the register file in the west half instead, and its tightest area (97%)
    lay in the read multiplexers at the register file's edge.

    The review asked that a trial be accepted only with its tightest area
    at 90% or less at global routing and no edge over capacity after the
    route stage's repair. A trial above that was to take routability-driven
    placement, which spreads the cells of congested areas, or more padding,
    before detailed routing (Placement above gives the outcome).

    The LLR FIFO channel keeps the block's height, length and east
    corridor, and holds the same pins and output logic, so its demand and
    capacity are the block's, where global routing ended with no edge over
    capacity.

    These are estimates. Each trial is judged at placement and global
    routing on its congestion map and worst paths before detailed routing.

Build and checks
    The derivative's limits (``signoff/sdm_compact.limits.toml``) are the
    block's with the outline goal changed to at most 1,975,400 um2 of die.
    Its goals are the 133 MHz grade's: 46.0 mW at the workload, 900,000 um2
    of cells, +0.30 ns of setup slack, 0.19 ns of clock skew, 0.08 ns of
    port register skew, no global-route overflow after the route stage's
    repair and 66.0 mW at full rate by both methods. It runs the block's
    own checks (insertion delay at both corners, clock slew, utilization,
    scan shift, the reset run and the floorplan check), with ``SDM_GRADE``
    at 133. A change to a script that the grades share is checked by the
    digests of their ``synth.v``, ``final.def`` and ``final.v`` against the
    released builds' (run 22 for release 1.7). The floorplan tracks
    the pin table that a grade's settings name by a stamp that make writes
    when the recipe runs, because the grade's settings are read after the
    floorplan rule.
