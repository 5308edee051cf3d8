Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. A second review of the plan
added five more cases. Each row below is a fault
that a case showed, the fix that the plan and the specification now carry,
and the test or run that covers it. Bench runs are named by their plusargs
(``+test=NAME``). No requirement was eased.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A registered ``llr_ready`` loses a word at the first stall: word B is
       shown while ready falls, the stale registered ready advances to C,
       and B is never taken. Advancing only on a confirmed ready halves the
       rate.
     - high
     - ``llr_ready`` drives the load enables of a two-entry output buffer at
       the east pins directly. Its input delay is the stream's 3.75 ns.
     - ``backpressure`` (random ``llr_ready`` with single-cycle stalls,
       checked word by word) and ``workload`` (the throughput figure)
   * - 2
     - Flushing the commit queue at a register access breaks the update
       distance (symbol m+1 sees the updates of m-10 to m) and costs about
       27 issue cycles, so 128 readbacks in traffic stall the input for
       about 3,300 cycles.
     - high
     - No flush. Readbacks and point writes take one issue cycle.
       Configuration writes wait until the symbols ahead have finished
       their update.
     - ``slots`` (readbacks and point writes in gaps and in traffic with
       queue entries pending, and the throughput check with readbacks)
   * - 3
     - Forwarding keyed to the two previous symbols undoes a point write:
       m decides p, a write sets p to W and clears its count, m+1 decides p
       and takes m's forwarded mean, so W is lost in the memory and, 11
       symbols later, in the register file.
     - high
     - Forwarding registers age by cycles and carry a valid bit. A point
       write loads them like an update and discards the pending commit
       entries of that point from earlier symbols.
     - ``slots`` (directed cases: symbol, point write, symbol, all on one
       point, and a point write inside an unbroken burst of symbols on its
       own point)
   * - 4
     - A geometry or step write that lands while symbols are between the
       selector's stages lets one symbol mix old thresholds with a new ring
       base, and the switch point depends on the crossing's timing.
     - medium
     - Configuration writes hold issue until the symbols ahead have passed
       the update, so every symbol sees the old set or the new one, and the
       place is reported in ``PLACE``.
     - ``slots`` (geometry and step writes in traffic, checked at their
       place)
   * - 5
     - A ``cfg_clk`` reset during a pending access hands the core's late
       acknowledge, with the old access's data, to the first access after
       the reset.
     - high
     - The ``cfg_clk`` side raises a request only when the synchronized
       acknowledge and the synchronized core busy flag are both low. The
       minimum ``cfg_rst_n`` length covers the busy flag's return.
     - ``cfg_reset`` (reset at minimum length in each cycle of a
       handshake, then an access in the first cycle after it)
   * - 6
     - ``core_rst_n`` asserted while the acknowledge crosses lets
       ``reg_ack`` pulse with the core in reset, with read data of 0.
     - medium
     - The core reset reaches the ``cfg_clk`` side through a reset
       synchronizer that clears its acknowledge synchronizer and holds new
       requests. The read-data register has no reset.
     - ``ack_reset`` (core reset in each cycle of the acknowledge's
       crossing)
   * - 7
     - One clock gate per 16-flop register-file word drives about 65 fF, a
       0.27 ns clock slew at the typical corner against the 150 ps limit,
       and a fanout of 16 against the library's 8.
     - medium
     - At most 8 flops behind each clock gate. The I and Q halves and the
       label of a word have gates of their own.
     - sign-off checks ``electrical`` and ``clocks``
   * - 8
     - The plan's flop count (4,700) missed about 750 flops of its own
       units, and its area sum gave 53.5% utilization, or 56% with the real
       flops.
     - medium
     - Estimates corrected to about 5,600 flops and 650,000 um2 of cells.
       The outline is derived from the first synthesis.
     - first synthesis counts in ``runs/``, and the floorplan check in CI
   * - 9
     - The north-east clock tap falls inside the LLR FIFO low macro, and
       the channel between the LLR FIFO halves is reached only through its
       west mouth.
     - low
     - Taps in open regions, and the channel gets its own branch from the
       trunk at its mouth.
     - insertion-delay script at both corners, channel sinks included
   * - 10
     - A throughput figure that counts LLRs meets 1,000 per kcycle at one
       word every seven cycles.
     - low
     - ``FIGURE llr_per_kcycle`` counts output transfers with ``llr_valid``
       and ``llr_ready`` high.
     - ``workload``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - The divider takes its snapshot at symbol s, software writes new ring
       weights at s+100, and at s+512 the old snapshot's weights replace
       them and stay for another 1,024 tracked symbols.
     - medium
     - A ``RING_WEIGHT`` write cancels that ring's pending refresh, clears
       the ring's hit count so that its variance restarts, and restarts the
       count of 1,024 tracked symbols.
     - ``refresh`` (weight write while a refresh is pending)
   * - 12
     - An asynchronous core reset near a clock edge during a point-memory
       write can corrupt the word, and the reset also drops commit entries
       whose means are already in the memory. Software that restores only
       the configuration then tracks from a bad mean.
     - medium
     - A core reset leaves the means and hit counts undefined and clears
       ``CTRL.run``, so no symbol issues until software has rewritten the
       points and set ``run``.
     - ``core_reset`` (no symbol issues before ``run``; points rewritten
       first)
   * - 13
     - Changing from one constellation to another takes 128 point writes
       and the ring registers, over 2,700 symbol times, and the symbols in
       between are demapped against a mixed set.
     - medium
     - ``CTRL.hold`` stops issue in front of the next frame-start symbol
       while register accesses are still served. Software releases it once
       the whole set is written.
     - ``hold``
   * - 14
     - A ``cfg_clk`` reset asserted while the core captures a request's
       address and data clears them during the capture, so the core can
       write a mixture of old and cleared bits.
     - medium
     - The address, write data and ``reg_we`` are held in registers without
       reset, apart from the pin registers, and loaded only when a new
       request is raised.
     - ``cfg_reset`` (a point write cut by the reset lands whole or not at
       all)
   * - 15
     - With every SRAM clock pin tapped 0.5 ns early, the single-cycle
       update path that drives the point memories' write ports loses
       0.5 ns of its budget.
     - medium
     - The write-port clock pins of the point-state and hit-count memories
       are balanced with the flops. Only the read-port clock pins may be
       early, and hold into the write ports is fixed with delay cells.
     - placed and routed setup of the update path, and the insertion-delay
       script

Closure
-------

These findings came up after RTL freeze, while the block was closed for
release. Row 16 is the only RTL change since the freeze.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 16
     - The specification asks for clock gating throughout, but the BIST
       unit's two read-target registers loaded through an enable.
     - low
     - Both registers sit behind their own ``sg13g2_slgcp_1``, with
       ``scan_en`` on the test input.
     - the whole bench, coverage and mutants again, and ``make
       clock-gates`` (516 gates, 95.8% of the flops behind them, run 08)
   * - 17
     - ``scan_en`` is held constant in both timing modes, so its tree was
       never timed, and timing repair had strung it about 20 buffers deep.
     - low
     - The placement stage builds it as a tree of equal depth within the
       fanout limit and keeps repair off it.
     - ``make scan-enable``, which times every scan-enable pin against the
       shift period on the routed layout
   * - 18
     - The LLR output logic spilled below the lower LLR FIFO half, and its
       nets crowded the strip at the east die edge, 81 tracks over capacity
       at global route.
     - low
     - A 140 um channel, a 20 um corridor east of the FIFO, a placement
       density of 0.55 and padding for the register file's flops.
     - the flow's global route (no edge over capacity) and the congestion
       map of run 06

Release 1.1
-----------

These findings came from a review of release 1.0's constraints, layout and run
records. None of them needed an RTL change.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 19
     - Neither mode set a transition limit, so the flow repaired only to the
       library's 2.5 ns table edge. The worst path ran through an
       ``sg13g2_nand4_1`` at a 1.69 ns slew, which cost 0.52 ns of setup at
       its endpoint alone.
     - medium
     - Both modes limit data nets to 0.64 ns and clock paths to 0.2 ns at the
       slow corner (plan, Budgets), and every stage repairs to them.
     - the sign-off command's electrical check, which holds the SDC's
       limits, and run 10 (worst data slew 1.761 to 0.469 ns)
   * - 20
     - The clock gates' single weak size drove the first cell of their
       trees, which the builder placed among the sinks up to 135 um away,
       at up to 0.36 ns of slew at the slow corner.
     - medium
     - Every gate drives an ``sg13g2_buf_8`` placed beside it.
     - ``make clock-slew`` at both corners in both modes, with a fault
       target, and run 10's trials
   * - 21
     - The layout had no spare cells, so any logic fix after tape-out would
       need every mask again.
     - medium
     - 63 groups of 13 cells on a 150 um grid, inputs tied, outputs open,
       flops on ``core_clk`` outside the chains (plan, Spare cells).
     - the sign-off command's structure, equivalence and LVS checks with the
       spares in place, and the floorplan and scan-enable checks, which
       count the spare flops apart
   * - 22
     - The pin placer follows the netlist, so the resynthesized netlist moved
       250 of the 263 signal pins, by up to 111 um, which the top level and
       both neighbours already hold.
     - high
     - The floorplan places every pin from the extract of release 1.0's
       abstract.
     - ``make handoff-abstract``, which compares outline, pins and straps
       with release 1.0's, and its fault target
   * - 23
     - The sign-off RTL check left 71 compare points of four product
       registers to random cycles, while a hand-off needs every point
       proved.
     - medium
     - The final netlist is proved equal to the RTL as a whole by the
       equivalence checker, without the synthesis hints. No synthesis
       setting gives products a shape that the sign-off check can follow
       (run 09, attempt 3).
     - ``make equivalence-final`` and its fault target in every ``make
       signoff``, and run 09's cut-point proof of all 104 product bits
   * - 24
     - ``scan_en`` had no input delay in the shift constraints, so its check
       borrowed the scan inputs' 10 ns.
     - low
     - A 20 ns budget of its own in ``shift.sdc`` and
       ``signoff/sdm.toml``, and the check fails without one.
     - ``make scan-enable`` and its fault target
   * - 25
     - The abstract check's fault target planted no missing pin and no
       moved strap, and the straps were compared with the ports' pin boxes
       rather than the routed wires.
     - low
     - The check takes the straps from the routed TopMetal1 wires and
       compares every port's direction, use and shapes.
     - ``make handoff-lef-fault``, six faults each caught
   * - 26
     - The ``backpressure``, ``freeze`` and ``cfg_reset`` runs used the
       bench's default LLR shift, so nearly every LLR clipped, and a model
       built for 3 lanes passed them at ``LANES`` 4 and 5.
     - low
     - Shifts of 14 (64APSK) and 16 (16APSK) put 55 to 77% of their LLRs
       inside the clip with the same traffic.
     - ``make bench-lanes-fault``, which now fails all 24 runs

Release 1.2
-----------

These cases were worked through the sticky LLR stall flag of release 1.2
(Demapper interface, Register map, LLR stall flag). Each row gives a case in
which a plain flag would fail, what the RTL does, and the bench run that tests
it. The register port gives no serving edge, so the model keeps the span of
edges from the request to ``reg_ack`` in which a read can be served, and
accepts a flag only if one serving edge in that span explains it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - What the design does
     - Covered by
   * - 27
     - A clearing read and a stall meet at one edge. If the clear wins, that
       stall is lost between two reads. If the read returns the flag after
       the edge, the stall is reported twice.
     - high
     - The flag is set at every edge with ``llr_valid`` high and
       ``llr_ready`` low, and held unless that edge takes a ``STATUS`` read
       into the read data, so the set term wins. The read data takes the flag
       as it stood before the edge.
     - ``backpressure``: one single-cycle stall moved over every edge from
       the request to ``reg_ack``, at each of the three phases of
       ``cfg_clk`` against ``core_clk``, with a second read after each. One
       of the two reads must show the stall, and the stall must cross the
       serving edge at each phase.
   * - 28
     - A core reset during a stall leaves the flag of the traffic before the
       reset, and a register port reset clears a flag that software has not
       read yet.
     - medium
     - The flag is a ``core_clk`` register on the core reset alone. Writes to
       ``STATUS`` and reads of other registers leave it.
     - ``core_reset`` (flag read as set in a stall, then the core reset with
       the stall going on), ``cfg_reset`` (a stall, a write to ``STATUS``,
       reads of ``ID``, ``MODE`` and ``PLACE``, and ``cfg_rst_n`` alone, then
       the flag read as set and cleared), and ``make xcheck``, which reads
       ``STATUS`` and ``ID`` after reset with four states
   * - 29
     - A read in the first cycle after a core reset returns a stale flag, or
       a flag set by ``llr_ready`` toggling while ``llr_valid`` is still low.
     - medium
     - The reset clears the flag at once, and the set term needs
       ``llr_valid``, which stays low until ``run`` is set.
     - ``core_reset``: the read is raised at the reset's release, with
       ``llr_ready`` toggling through the reset and the read
   * - 30
     - With ``scan_en`` high every clock gate is open, so a flag behind a gate
       would be set or cleared by whatever the gated registers load.
     - low
     - The flag's register is clocked by ``core_clk`` without a gate, and only
       a served ``STATUS`` read clears it. The read data register does reload
       in every cycle with ``scan_en`` high, so a read then returns the flag
       after its own clear and can miss a stall that ended before it. This is
       no functional mode, since the configuration registers and the LLR
       output word reload as well. In the laid-out netlist ``scan_en`` shifts
       the chains instead, which moves the flag like any other register.
     - ``both_resets``: 2,000 cycles of stall with ``scan_en`` high, a read in
       the stall, the end of the stall, a write to ``STATUS``, and reads
       after ``scan_en`` falls. A netlist whose ``scan_out`` shifts ones is
       only reset, because its chains hold no function.

Release 1.3
-----------

Release 1.3 lays the block out again from the same RTL to draw less power and
hold fewer cells. These cases come from the clock tree of releases 1.1 and 1.2
and from the trials of run 14 (runs, Run 14). No RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - A tap with more than eight branches puts the nearest ones behind one
       more buffer, and the tap is then balanced on its mean, so those
       branches arrive about 0.13 ns after the rest (181 flops, 0.256 ns of
       skew in release 1.1).
     - high
     - Every branch of such a tap goes behind one of a few equal buffers at
       the tap, grouped by direction, so all its branches keep one number of
       stages.
     - the sign-off command's ``clocks`` check and ``clock_skew_ns`` goal,
       ``make goals-check``
   * - 32
     - The tap balancing kept its first round's target, and one delay buffer
       adds 0.13 to 0.15 ns. With the target read again every round, a tap
       that passes it becomes the new target and the others chase it (in
       one trial the tap means rose to 2.61 ns).
     - medium
     - The target is read each round, each early tap tries four delay cells,
       and none is kept that passes the target by more than 0.02 ns.
     - ``make insertion-delay`` (2.7 ns limit at every sink)
   * - 33
     - The tree builder sizes its cells by load and gives a leaf of eight
       flops a ``buf_16`` with a 46 ps edge. The control layout held 1,475
       of them and drew 15.1 mW in its clock network, 30% of the block.
     - high
     - A gate with up to eight flops drives them from the buffer beside it.
       Larger gated trees are sized down to a 0.16 ns slew aim and held
       while the taps' trees are built and balanced against them.
     - ``make clock-slew``, the sign-off command's ``electrical`` check and
       ``power_mw`` goal
   * - 34
     - Sizing the trees down after the taps' trees are built takes the
       balance that the builder made: 0.36 to 0.46 ns of skew at the tree
       stage in two trials.
     - medium
     - Only the gated trees are sized, before the taps' trees exist; the
       taps' trees keep the builder's sizes.
     - run 14, the trials that sized every tree after the taps' trees
   * - 35
     - A tree balanced on placement estimates misses the routed delay of a
       gated group by up to 0.1 ns either way, so 0.20 ns of estimated skew
       became 0.245 ns after routing.
     - high
     - Each round of the timing ECO resizes clock buffers towards the mean
       arrival on extracted wires, from the taps down to the leaves, and the
       next round starts from a fresh extraction of the rerouted nets.
     - ``make goals-check``, the sign-off command's ``clocks`` check
   * - 36
     - A clock buffer made larger in that loop loads the net that drives it:
       46 clock pins over the 0.2 ns clock-path limit in one trial.
     - high
     - A size is kept only if the slew on the buffer's input and output nets
       stays within 0.18 ns.
     - ``make clock-slew`` at both corners in both modes
   * - 37
     - Bypassing the FIFO SRAMs for a word that is written and read at
       consecutive edges saves their access energy at the same port timing,
       but a mutant that stops the bypass changes no port, and the mutant
       bar fell to 25 of 30.
     - medium
     - Not adopted. It needs a bench run that observes the SRAMs' accesses,
       and the bench is fixed for this release.
     - run 14, the FIFO bypass trial

Release 1.4
-----------

Release 1.4 adds the 150 MHz grade from the same RTL, bench and flow. These
cases come from its control layout, release 1.3's flow with only the grade's
constraints (runs, Run 16). No RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 38
     - An early port register gets a delay buffer of the size nearest the
       mean even where every size leaves it further away than it was: in
       the 150 MHz control ``u_bist.test_mode`` went from 0.063 ns early to
       0.077 ns late, and the sign-off port skew was 0.123 ns.
     - high
     - The buffer is kept only where a size brings the register nearer the
       mean, and taken out again otherwise. The 133 MHz grade's two buffers
       bring their registers nearer and stay.
     - the sign-off command's ``clocks`` check and ``port_skew_ns`` goal
   * - 39
     - The tree stage brings only ``core_clk``'s port registers to the mean,
       and the 150 MHz control left ``u_cfg_port.reg_ack`` 0.081 ns before
       the ``cfg_clk`` mean, over the 0.08 ns goal.
     - medium
     - ``CTS_PORT_CLOCKS`` gives further clocks the same delay buffers; the
       150 MHz grade sets ``cfg_clk``.
     - the sign-off command's ``port_skew_ns`` goal, and ``make goals-check``,
       which now reads the ``cfg_clk`` port registers too (0.089 ns on the
       control, a failure; 0.046 ns on the candidate)
   * - 40
     - Hold is repaired after the tree, on the global routes and in each ECO
       round, and every repair also pads endpoints that meet hold narrowly:
       the first ECO round of release 1.3 placed 357 cells for one endpoint
       under the margin, the 150 MHz control's 475.
     - medium
     - The 150 MHz grade repairs hold once, in the last ECO round on its
       extraction: 1,326 hold cells in its candidate build against the
       control's 1,494 (1,284 in trial T4). The 133 MHz
       grade keeps its five repairs, since one repair saved it 48 cells for
       822 um2 more area and 12 ps more skew.
     - the sign-off command's ``slack`` check at the fast corner
   * - 41
     - The locked bench's STATUS-read stall sweep waits at most six
       ``cfg_clk`` edges for each of three phases of ``cfg_clk`` against
       ``core_clk``. At 6.666 ns against its 20 ns ``cfg_clk`` the phase
       moves 2 ps a cycle, so ``test=backpressure`` stops with "phase 0
       never reached" whatever the RTL.
     - high
     - None in the project while the bench was locked so. Run 16 listed the
       run and the checks that need it (coverage, mutants, gate-level runs)
       in ``tb/pending`` for the 150 MHz grade. The locked bench of release
       1.4 sets the ``cfg_clk`` phase itself (row 43), and the grade is
       signed off.
     - the sign-off command's ``bench`` check, which passes on it at
       6.666 ns from release 1.4 (runs, Run 18)
   * - 42
     - ``scripts/record_compare.py`` read every row of ``runs/signoff.csv``
       whatever its configuration, so with both grades recorded it would
       compare one grade's figures with the other's.
     - low
     - It compares only the rows of the report's own configuration, and
       fails where the report has no name or the table no row of it.
     - ``make record-compare-fault``

The next two rows come from the bench's ``cfg_clk`` phase moves for the
150 MHz grade (runs, Run 17), which the locked bench holds from release 1.4
(runs, Run 18). They change no check, tolerance, expected value, cycle count
or data-path stimulus.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 43
     - Run 16's ``test=backpressure`` stopped at 6.666 ns with "clear and
       stall at one edge: phase 0 never reached". The stall sweep waits for
       ``cfg_clk`` to drift against ``core_clk``, and at 6.666 ns 20 ns is
       three periods less 2 ps. The same cause narrows every short section:
       with the locked clocks at 6.666 ns the three reset loops of
       ``cfg_reset`` and the one of ``ack_reset`` each meet two thirds of
       the ``core_clk`` period only, and at 7.5 ns one phase step of the
       sweep meets two.
     - high
     - The ``cfg_clk`` generator lengthens one high phase once per
       handshake, so that the phase walks through the ``core_clk`` period as
       between free-running clocks. The stall sweep places ``cfg_clk`` in
       the phase that it tests at every step, so that it needs no drift.
       The bench counts every request, acknowledge and reset change by the
       third of the period in which it meets ``cfg_clk``, and fails a
       section that misses a third, so that the spread is checked and not
       assumed. ``finish`` prints the moves and the run's counts.
     - the sign-off bench runs of both grades, at 7.5 and 6.666 ns, whose
       sections ``make phase-sections`` tabulates (runs, Run 18), and the
       ``[[fault]]`` ``tests/faults/bench_fixed_phase.patch`` of both
       sign-off configurations: with ``cfg_clk`` held at one phase,
       ``test=cfg_reset`` must fail, and fails on the section check of its
       first reset loop (also ``make bench-phase-fault`` in CI). Run 17
       compared the sections with the earlier clocks at both periods.
   * - 44
     - The bench's random point write passes an integer sum to ``clip8``,
       whose argument is real, and the sign-off command's simulator converts
       it wrongly: most of these writes give 127 in both coordinates instead
       of the point moved by at most 2. ``test=slots`` then checks that a
       symbol at the centroid of a random ring-1 point decides that point,
       and fails where that point was so written. This was seen while the
       change was developed, once at 6.666 ns and once at 7.5 ns with two
       earlier move rules, with every LLR word equal to the model's.
     - medium
     - A ``real'`` cast on both arguments, which gives the intended moves
       on that simulator. The locked bench holds it from release 1.4. No
       run of record before it picked an overwritten point, so no figure of
       an earlier release rests on one.
     - the sign-off bench runs of both grades with the locked bench (runs,
       Run 18); before the lock took it, run 17's development runs of the
       design, bench, coverage and mutant checks with the cast passed every
       run at both periods, with run 16's coverage and mutant scores

The next row comes from the power windows of release 1.4 (runs, Run 18).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 45
     - The power check gave the SRAMs 33.28 mW over 8,000 cycles of the
       stream and 12.10 mW over the whole workload run, so that the window's
       SRAM energy exceeded the run's. Over windows that cover the run
       (set-up, stream, the four cycles after it), the energy adds up to
       17% more than the whole run's, all of it in the SRAMs. The SRAM
       Liberty gives a clock edge's energy under conditions on ``MEN``,
       ``WEN`` and ``REN`` together, and the check multiplies each pin's
       own fraction of time. A port's ``REN`` or ``WEN`` is high exactly
       when its ``MEN`` is, and only during the stream, so over the whole
       run each access counts at the enables' duty (0.52 to 0.59). The
       whole-run figure is low by 8.7 mW (133 MHz) and 9.8 mW (150 MHz)
       in release 1.4, and by 3.0 and 3.4 mW in release 1.5 (run 20).
     - medium
     - None in the design or the goals: ``power_mw`` over the whole run, as
       the sign-off command gives it, is the figure on which release 1.3's
       goal and every record were set, and it is judged as before. The
       README and the integration guide give beside it the sum over the
       windows and the power at one symbol per cycle, with and without the
       SRAMs' clock energy counted from their accesses, and say which to
       budget.
     - ``make power-windows`` and ``make power-stream`` for each grade:
       ``scripts/sram_power.py`` compares each SRAM instance's energy with
       its enabled cycles times the Liberty energy of an access, and with
       the product rule, which the check follows within 2.7%

Release 1.5
-----------

Both stream FIFOs pass a word by their SRAMs while the SRAMs hold none (the
plan's RTL freeze, Pipeline and Memories sections). These cases were worked
through the bypass and the latency rule of the interface document; the bench
runs are those of the locked bench, which checks the latency (runs, Runs 19
and 20).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 46
     - A word that enters an empty FIFO is written into its SRAM and read
       back three cycles later, so that at one symbol per cycle each of the
       three FIFO SRAMs is written and read in every cycle (475.6 nJ each
       over 60 us in run 18) for words that the prefetch buffer could hold.
     - medium
     - The word goes straight into the prefetch buffer while the SRAM holds
       no word, no read of it is under way and the buffer has a free place
       after that edge's pop or move.
     - ``make goals-check`` in ``make signoff``, with both full-rate goals
       met and no row of ``tb/pending`` under them; the latency lines of
       the sign-off bench runs
   * - 47
     - A word passed into the buffer while an older word is still being read
       from the SRAM would land ahead of it.
     - high
     - The bypass waits until no read is under way as well as until the
       SRAM is empty, so every older word is already in the buffer.
     - every run's word-by-word comparison with the model, and the FIFOs'
       assertion that a landing read and a bypass never meet
   * - 48
     - A word passed into a full buffer, or into a buffer that a read under
       way will fill, is lost.
     - high
     - The bypass counts the buffer after the edge's pop (input) or move to
       the output (LLR), and the SRAM read that could meet it is excluded
       by the condition of case 47. The capacities and the ``sym_ready``
       and issue-reservation counts are unchanged.
     - ``backpressure`` (long stalls against a full input), ``slots`` and
       ``mixed``, with the FIFOs' assertion that a landing read finds room
   * - 49
     - A stopped bypass changes no word and no handshake, only the cycle in
       which each word appears, so the locked bench passes with it (row 37,
       where the mutant bar fell to 25 of 30 for the same reason).
     - high
     - The interface document states the latency exactly, and the bench
       checks the edge of every LLR word against it.
     - the ``[[fault]]`` entries ``no_sym_bypass`` and ``no_llr_bypass`` of
       both sign-off configurations, and ``make bypass-faults`` in the test
       command, all failing on the latency check; release 1.4's RTL failed
       the same check (run 19)
   * - 50
     - Once the input FIFO has stored words, it goes on storing while the
       stream runs at one symbol per cycle: each cycle writes one word and
       reads one, so the SRAM never empties. The locked workload queues
       107 words before it sets ``run`` and keeps its input SRAM busy for
       the whole stream; a run whose issue pauses for a register access
       shows words three cycles later than the simpler rule (the later of
       accept plus 15 and the previous word's take) gives.
     - medium
     - The bypass keeps the conditions asked for; the interface document's
       rule follows the SRAM's words and reads, so the latency check holds
       exactly. A stream that enters an empty block keeps its SRAMs idle,
       and the input FIFO returns to bypass after input gaps.
     - the latency lines of the sign-off bench runs (found in ``freeze``,
       ``slots`` and ``mixed`` with the simpler rule); ``make goals-check``
       with both full-rate goals met under no row, on a workload that
       enters an empty block
   * - 51
     - The cycle in which a register access holds issue depends on the
       ``cfg_clk`` phase through the synchronizers, so one predicted edge
       per word is not a rule the block can keep.
     - medium
     - The rule gives the earliest and the latest edge: with every request
       captured at the first edge that can take it, and one edge later
       with the end of each service seen one ``cfg_clk`` edge later.
     - the latency lines of the sign-off bench runs, which count the
       words checked within a range
   * - 52
     - ``STATUS`` and the other units read the FIFOs' empty flags, which a
       word that bypasses the SRAM could leave set while it is in the
       buffer.
     - medium
     - Both flags still count the pin register, the SRAM, the reads under
       way and the buffer (and the output registers of the LLR FIFO).
     - ``core_reset`` (``STATUS`` with symbols waiting and when idle) and
       ``mixed`` (``STATUS`` before the SRAM test)

The compact derivative
----------------------

The derivative's section of the plan was reviewed before its first
placement, from the requirements, the derivative's requirements and the plan
alone, by working concrete cases through it: macro and halo fit, pin counts
against edge length, the register file's Metal2 demand at the new density,
strap pitch against IR, the tree's reach and spares against the macros.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 53
     - The plan's Metal2 estimate over the register file (95% of capacity)
       scales only the register file's own density. The lanes and the
       update unit beside it stand at 0.70 against 0.55, the buses that
       cross it pass over a region 0.76 of the block's, and the routing
       area is the area outside the macros (81.8% of the block's, not
       85.6%). Redone, the tightest area stands at 98 to 106%.
     - high
     - The plan redoes the estimate (98%) and asks for no edge over
       capacity and a tightest area of 90% or less at global routing. The
       trials found the hot spots in the multiplexers beside the register
       file and at the SRAMs' pins. The derivative places with timing and
       routability aims at a target density of 0.68 and ends with no edge
       over capacity, but at 95%, since no trial came under 94%. This
       stays a listed open point.
     - global routing of each trial (runs, Run 21), and ``make
       goals-check`` in ``make signoff GRADE=compact`` (no overflow after
       the route stage's repair)
   * - 54
     - The spare grid's 10 x 7 points leave strips of 136.8 um at the east
       edge and 114.2 um at the north, so the farthest points are 224 um
       from a group (the east edge) and 221 um (the east end of the LLR
       FIFO channel), and 8.4% of the standard-cell area lies over 106 um
       from one.
     - medium
     - The derivative keeps the grid's rule, as its requirements ask, and
       the plan states the distances and the need for a repeater pair
       there. The block's own grid leaves a 122.2 um strip at the east.
       The group area is 9,471 um2, and the group at (1,425, 75) um clears
       the hit counts' halo by 0.62 um.
     - the place stage's spare count (58 groups) and the floorplan check's
       count of spare flops out of the chains
   * - 55
     - An outline derived from 62% rounds to 309 rows and a die 1,190.70 um
       high, over the limit, and the floorplan check held every run but the
       150 MHz grade's to 53%.
     - medium
     - ``CORE_SITES`` 3,410 and ``CORE_ROWS`` 308 in
       ``flow/grade_compact.mk`` fix the outline. The check reads the
       utilization (62) and the largest die (1,660 x 1,190 um) from the
       grade's settings, and measures utilization on the floorplan after
       the scan swap.
     - ``make check-floorplan GRADE=compact``, and
       ``check-floorplan-fault`` with a die 1,700 um wide at 1.4:1 and a
       macro moved into another's halo
   * - 56
     - A pin table with no supply straps would not match the derivative's
       abstract, and the block's straps run past the new core (k = 43) and
       off the die (k = 44 to 46).
     - medium
     - ``scripts/pin_table_derive.py`` draws the straps from the grid's
       rule (43 straps, 22 VDD and 21 VSS) from the first floorplan, and
       takes them from the derivative's abstract where that differs.
     - ``make handoff-abstract GRADE=compact``
   * - 57
     - The grade's settings are read after the floorplan rule, so a pin
       table named there would never rebuild the floorplan.
     - medium
     - The floorplan depends on a stamp of the pin table that make writes
       when its recipe runs, and the table's name is one of the
       floorplan's settings.
     - ``make floorplan GRADE=compact``, which ran the floorplan again
       when the table took its straps from the abstract and did nothing
       on a second call (runs, Run 21)
   * - 58
     - The plan leaves out the lock's limits, run 20's digests of both
       grades, ``SDM_GRADE`` 133, the derivative's goals and its own checks.
     - medium
     - The plan's Build and checks paragraph gives them.
     - sign-off's lock check, the digests in the run record (runs, Run 21)
       and ``make signoff GRADE=compact``
   * - 59
     - The north-east tap moves below the LLR FIFO low half and reaches the
       top of the north gap 409 x 434 um away, not 409 x 291 um, and the
       plan quotes no measured insertion delay.
     - low
     - The plan gives the moved tap's reach, its shorter arm and release
       1.5's latest flop arrival (2.421 ns at the slow corner).
     - ``make insertion-delay GRADE=compact`` at both corners
   * - 60
     - The IR argument scales only the TopMetal1 drop, while the same
       current comes from 81% of the rows at a higher density, and the
       limit is 3% of 1.08 V (32.4 mV), not 36 mV.
     - low
     - The plan estimates about 1.5 mV at full rate against 32.4 mV.
     - sign-off's IR check and the full-rate IR figure of ``make
       goals-check``
   * - 61
     - Figure slips: 2,943 flops for 2,944, the east area counted without
       the south gap, and the north gap treated as a through path.
     - low
     - The plan's figures are corrected.
     - none needed

Release 1.7
-----------

These cases came from the locked bench's new end of ``test=refresh`` and
from the sign-off command's mutant check, and were worked through the RTL,
the model and bench runs from random start states (runs, Run 22).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 62
     - A snapshot variance above 2^20 gave the ring the weight
       ``floor(2^20 / v)`` = 0, so every candidate of the ring cost 0
       whatever its distance, its lowest lane was decided, and the LLR of
       every bit on which those candidates differ was 0.
     - high
     - The refresh gives 1, the least weight, above 2^20
       (``sdm_ring_stats``), as the interface's Weight refresh now states.
     - the locked bench's ``test=refresh``, which ends with a snapshot
       variance of about 1,149,000 and reads ``RING_WEIGHT(0)``
   * - 63
     - From a random start state, a register with a reset behind a clock
       gate that the reset keeps closed kept its power-up value where the
       core reset synchronizer powered up low: a simulator applies an
       asynchronous reset at its falling edge or at a clock edge, and the
       synchronized reset then has no falling edge. ``RING_VAR`` of an
       unused ring read nonzero, or ``CTRL.run`` started at 1, in 9 to 16
       of 60 starts.
     - medium
     - The gates of the registers with a reset (the register map, the
       register file and the ring state) also open while the core reset
       holds (``sdm_clock_gate_rst``). Silicon applies the reset by level,
       and both clocks run during the reset, as the interface's minimum
       lengths require.
     - ``make reset-starts`` (100 random starts, and its fault with the
       gates kept closed), and the locked bench's ``both_resets`` run in
       the bench, mutant and gate-level checks
   * - 64
     - The new layouts spread the flops' clock arrivals by 0.202 ns (133
       MHz) and 0.205 ns (derivative) against the goal of 0.19 ns: the
       timing ECO left an early sink in place when its best leaf would pass
       the clock slew aim, and sinks inside its 0.07 ns band drifted in the
       last round.
     - medium
     - An early sink that the slew aim refuses a leaf takes a delay buffer,
       and the 133 MHz grade re-hangs flops from 0.05 ns off the target.
     - the sign-off command's goals check and ``make goals-check`` in each
       configuration
   * - 65
     - On release 1.7's netlist the derivative's placement (aim 0.90) left
       one gcell edge one track over at the LLR FIFO's south-west corner
       after the route stage's repair, against the goal of none.
     - medium
     - The derivative's routability aim is 0.85: no edge over, and the
       tightest area at 92%.
     - ``make goals-check GRADE=compact``, which counts the route stage's
       edges over capacity after its repair
   * - 66
     - With two ECO rounds the derivative's clock leaf
       ``clkbuf_leaf_43_cts_tap_south_west_clk`` drove five sinks at 0.2028
       ns at the slow corner against the clock-path limit of 0.2 ns, since
       the last round strengthens no clock buffer.
     - medium
     - The derivative's ECO runs three rounds, as the 150 MHz grade's does.
     - ``make clock-slew GRADE=compact``

Mutants that no port can see
----------------------------

Three of the 30 mutants that the sign-off command draws survive every bench
run of release 1.5 at both periods (runs, Run 20) and of release 1.7 at 7.5
ns (runs, Run 22), and a fourth survived in release 1.4. Each was analysed,
and none of them changes what the block's ports show. The rows give the
argument and the test that was tried. The second row, the forwarding-match
flag that is never reset, is now set aside by the sign-off command's rule
for registers that are never reset, so it no longer counts as a survivor.
The last row survives release 1.7's runs at 6.666 ns alone, and it does
change a port from some start states.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Mutant
     - Why no port sees it
     - Test tried
   * - ``sdm_update``: the commit queue pops from the first symbol after a
       reset, not from the twelfth
     - The reset clears head, tail and every valid flag. Symbol n pops slot
       n mod 11 in both versions from symbol 11 on. Before that the mutant
       pops slots that only the same symbol can fill, and it fills them
       after it has left the pop stage, so nothing is committed.
     - ``core_reset``: a reset with the queue full, a stop of the run bit
       in a 200-symbol burst on one point, and a reset in a burst followed
       by 30 symbols that issue back to back once run is set
   * - ``sdm_update``: the forwarding-match flag keeps its value through a
       core reset
     - Its next value depends on two reset registers, so the first clock
       edge inside the reset clears it. Even without one, the stale value
       lasts one cycle in which nothing is stored, forwarded or read.
     - ``core_reset``: a reset in a burst on one point, then a burst on the
       same point through both forwarding registers
   * - ``sdm_select``: lane 1 compares the ring's point count with 0
       instead of 2
     - The count is never 0 (0 stands for 64), and for a two-point ring the
       general wrap gives lane 1 the same index as the pair case in every
       case, so that case is redundant.
     - ``orders`` (2PSK and rings of two points) and ``mixed`` (eight
       rings, two of two points)
   * - ``sdm_bist``: port B of the point memory is enabled during a port-A
       test access
     - Port B repeats port A's access with the same address and data, so a
       write stores the same word, and ``bist_dout`` takes port B's
       register only one edge after port B's own read. A real macro may
       flag the double write as a port collision, which the kit's model
       does not show.
     - ``mixed``: port-A writes read back through both ports, back to back
       and with gaps of 1 to 6 cycles
   * - ``sdm_regs``: ``CTRL.freeze`` keeps its value through a core reset
     - Its clock gate opens in the reset, so the register loads bit 2 of
       the last write data that the port captured, which has no reset. A
       ``CTRL`` read after the reset then returns ``freeze`` as 1 where that
       bit was 1. In the locked bench's ``both_resets`` run the last write
       before the second reset differs with the period, and the run shows
       it at 7.5 ns and not at 6.666 ns.
     - ``make reset-starts-fault``: ``both_resets`` from 100 random starts
       fails from 46 of them (``CTRL`` read as 0x00000004 after the second
       reset)

Checked and found sound in the first review: the memory word widths, the
update-distance margin (an entry is ready 7 cycles after its register-file
read and needed 11 cycles after it), two forwarding registers for the
read-to-write distance, the pin counts (27 west, 53 east, 185 south), the
macro rows' widths, the SRAM read path at the slow corner, the insertion
delay estimate, the power grid against the 3% limit, and the scan segment
with its lockup latch.
