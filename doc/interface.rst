Demapper interface
==================

The demapper ``sdm`` takes one DVB-S2X symbol per ``core_clk`` cycle from
carrier recovery, and returns one word of seven 6-bit max-log LLRs per
symbol to the LDPC decoder, in input order. It keeps its own estimate of
every constellation point (the centroid) and of the noise on every ring,
and moves them with the symbols it decides. This page gives everything
that is seen at the ports and registers, exactly enough for you to build a
bit-exact model and to verify the block from it. Numbers that verification
needs are stated here once.

Ports
-----

Every port is registered at its pin, except ``llr_ready``. Times are at the
pins. The port budgets are the specification's.

Symbol input (west edge, ``core_clk``)
    Input delay 3.4 ns.

=================== === ===== ==============================================
Port                Dir Width Meaning
=================== === ===== ==============================================
``sym_valid``       in  1     a symbol is offered
``sym_ready``       out 1     the block accepts a symbol in this cycle
``sym_i``           in  8     in-phase sample, two's complement
``sym_q``           in  8     quadrature sample, two's complement
``sym_frame_start`` in  1     first symbol of a frame, passed through
``sym_modcod``      in  8     MODCOD of the frame, passed through
=================== === ===== ==============================================

LLR output (east edge, ``core_clk``)
    Output delay 3.75 ns. ``llr_ready`` gets the same 3.75 ns as its input
    delay.

=================== === ===== ==============================================
Port                Dir Width Meaning
=================== === ===== ==============================================
``llr_valid``       out 1     an LLR word is offered
``llr_ready``       in  1     the decoder takes the word in this cycle
``llr_data``        out 42    LLR of bit b in bits 6b+5 to 6b, b = 0 to 6
``llr_frame_start`` out 1     ``sym_frame_start`` of the symbol
``llr_modcod``      out 8     ``sym_modcod`` of the symbol
=================== === ===== ==============================================

Clocks, resets and register port (south edge)
    The register port has 8 ns of input and output delay on ``cfg_clk``.

=================== === ===== ==============================================
Port                Dir Width Meaning
=================== === ===== ==============================================
``core_clk``        in  1     133 MHz (7.5 ns), or 150 MHz (6.666 ns) in
                              the 150 MHz grade (see Speed grades),
                              everything but the register port's own side
``cfg_clk``         in  1     50 MHz (20 ns), asynchronous to ``core_clk``
``core_rst_n``      in  1     core reset, active low, asynchronous assertion
``cfg_rst_n``       in  1     register port reset, active low, asynchronous
                              assertion
``reg_req``         in  1     request, held with address and data until
                              ``reg_ack``
``reg_we``          in  1     1 for a write, 0 for a read
``reg_addr``        in  16    word address
``reg_wdata``       in  32    write data
``reg_ack``         out 1     one-cycle pulse that ends the access
``reg_rdata``       out 32    read data, valid while ``reg_ack`` is high
=================== === ===== ==============================================

Scan and SRAM test (south edge)
    The BIST port is timed on ``core_clk`` with 3.75 ns of input and output
    delay. The scan ports are timed in the ``shift`` mode with 10 ns of
    input and output delay at 40 ns.

=================== === ===== ==============================================
Port                Dir Width Meaning
=================== === ===== ==============================================
``scan_en``         in  1     shift enable, also the clock gates' test input
``scan_mode``       in  1     test mode: the reset synchronizers are bypassed
``scan_in``         in  8     chain inputs
``scan_out``        out 8     chain outputs
``bist_en``         in  1     every SRAM switches to its BIST pins
``bist_sel``        in  3     memory under test (table below)
``bist_port``       in  1     0 for port A, 1 for port B
``bist_men``        in  1     memory enable of the selected port
``bist_wen``        in  1     write enable
``bist_ren``        in  1     read enable
``bist_addr``       in  8     word address
``bist_din``        in  32    write data
``bist_dout``       out 32    read data
=================== === ===== ==============================================

Speed grades
------------

The block comes in two grades from one RTL, one bench and one layout flow,
with the same function, outline, pins, memories, modes and straps. They
differ only in the ``core_clk`` period that they are built and signed off
for.

=========================== ===================== =====================
Figure                      133 MHz grade         150 MHz grade
=========================== ===================== =====================
``core_clk`` period, func   7.5 ns                6.666 ns
``core_clk`` uncertainty    0.225 ns setup,       0.225 ns setup,
                            0.05 ns hold          0.05 ns hold
``cfg_clk`` period          20 ns                 20 ns
shift mode, both clocks     40 ns                 40 ns
``sym_*`` input delay       3.4 ns                3.4 ns
``sym_ready`` output delay  3.4 ns                3.4 ns
``llr_*`` output delay      3.75 ns               3.75 ns
``llr_ready`` input delay   3.75 ns               3.75 ns
register port, each way     8 ns on ``cfg_clk``   8 ns on ``cfg_clk``
clock insertion delay       2.7 ns at most        2.7 ns at most
on-chip variation           5% early and late     5% early and late
=========================== ===================== =====================

The neighbours' budgets stay in nanoseconds in the faster grade, because
carrier recovery abuts the block and the decoder registers across a channel.
Every cycle count on this page holds in both grades: the latency from symbol
to LLR, the centroid update's one cycle from the registered state to the
write-back and the forward, the update-to-lane count and the register
access's cycles. Throughput is one symbol per ``core_clk`` cycle in either
grade, so the 150 MHz grade moves 150 Msymbol/s.

Latency
-------

Cycle counts are in ``core_clk`` edges and hold in both grades and at every
lane count. A symbol is *accepted* at the edge at which ``sym_valid`` and
``sym_ready`` are high, and its LLR word *appears* at the edge after which
``llr_valid`` shows it; the decoder *takes* it at an edge at which
``llr_ready`` is high too.

The latency L is 15 cycles: into a running block whose FIFOs hold no word,
a symbol accepted at edge a gives its word at edge a + 15 (release 1.4: 21,
since both FIFOs wrote every word into their SRAMs and read it back). In
general a word appears at the later of

- its symbol's accepting edge plus 15, and
- the edge at which the decoder takes the word before it (one cycle after
  the cycle in which ``llr_valid`` and ``llr_ready`` were high for it),

whenever nothing below holds it back. The exact rule is the recurrence
that follows, run edge by edge over the port events: the accepting edges,
``llr_ready`` at every edge, the register accesses and the resets.

Input FIFO
    The pin register takes the symbol at its accepting edge a. At edge
    a + 1 the symbol is *passed* into the four-word prefetch buffer if the
    FIFO's SRAM holds no word, no read of it is under way and the buffer
    keeps fewer than four words after that edge's issue. Otherwise it is
    written into the SRAM. The SRAM is read in order, one word at an edge,
    while it holds a word and, with v the words in the buffer before the
    edge: v < 4, v < 3 if one read is under way, and v < 2 if two are. A
    word read at edge r enters the buffer at edge r + 2, behind the words
    already there, and words keep their order either way. So a passed
    symbol can issue from edge a + 2, and a stored one three edges later
    than it would have from the pin register. The FIFO stores words once
    its buffer is full (after issue stops, or while a backlog of four or
    more waits), and passes them again only once input gaps have let it
    empty its SRAM and finish its reads.

Issue
    The word at the head of the prefetch buffer issues at edge e, and only
    one a cycle, when all of these hold:

    - ``CTRL.run`` is 1 (reset value 0);
    - ``CTRL.hold`` is 0, or the word does not start a frame;
    - the LLR FIFO has room: with W the issued symbols whose words had not
      been taken before edge e - 1, W < 261; W < 260 where a symbol issued
      at edge e - 1 and no word was taken there; and always where a word
      was taken at edge e - 1 and no symbol issued;
    - no slot access (a readback or a point write) takes edge e: a slot
      takes the edge after the one at which the core captures its request;
    - no configuration write waits: from the edge after its capture up to
      and including the edge at which it lands, the first edge at least 15
      edges after the last issued symbol, so that the pipeline has drained.
      The written ``CTRL`` fields hold from the edge after it lands;
    - ``bist_en`` is low.

LLR FIFO
    An issued symbol's word reaches the LLR FIFO 12 edges after its issue
    edge. It is passed into the three-word prefetch buffer if the FIFO's
    SRAMs hold no word, no read of them is under way and the buffer keeps
    fewer than three words after that edge's move to the output; otherwise
    it is written into the SRAMs. The SRAMs are read in order while they
    hold a word and, with k the words that the buffer keeps after the
    edge's move: k < 3, k < 2 if one read is under way, and k < 1 if two
    are. A word read at edge r enters the buffer at edge r + 2. The head of
    the buffer moves out while the skid entry is empty: into the output
    register if ``llr_valid`` is low or ``llr_ready`` is high at that edge,
    else into the skid entry. The skid entry's word moves into the output
    register at the first edge with ``llr_ready`` high. A word appears at
    the edge that loads it into the output register.

Register accesses
    The core captures a request through synchronizers, so its edge depends
    on the phase of ``cfg_clk``. The block raises its request to the core at
    a rising edge of ``cfg_clk``: the third one at which it sees ``reg_req``
    high, and not before the fourth after the one that raised the previous
    access's ``reg_ack``, nor before the third after the first one that
    follows the end of the previous service. The core captures the request
    at the second ``core_clk`` edge after the first one at or after that
    rising edge. A service ends at the second ``core_clk`` edge after the
    first one at or after the rising edge of ``cfg_clk`` that follows the
    one that raised ``reg_ack``. The block raises ``reg_ack`` at the fourth
    rising edge of ``cfg_clk`` after the ``core_clk`` edge that ends the
    access in the core: the edge after the capture for a direct read or an
    ignored write, the 15th edge after it for a slot access, and the landing
    edge for a configuration write. Only edges from the third after a rise
    of ``core_rst_n`` count. A ``cfg_rst_n`` that cuts an access off keeps
    it where the core had captured the request by the edge after the first
    one at or after the fall of ``cfg_rst_n``, and drops it otherwise; the
    service of a kept direct read then ends at the edge after its capture, a
    slot access's 15 edges after it, and a configuration write's when it
    lands. Direct reads and writes that are ignored take no issue edge.

    Both crossings pass synchronizers, and where the two clocks' edges lie
    close together a synchronizer takes one edge more. This is the one
    place where the rule gives a range: its earliest edge is the
    recurrence as written, and its latest the recurrence with every
    capture one ``core_clk`` edge later and every end of a service seen
    one ``cfg_clk`` edge later. A word appears between the two.

Resets
    ``core_rst_n`` empties both FIFOs and the pipeline, so the words that
    had not appeared are lost, and ``run`` is 0 again. After ``core_rst_n``
    rises, a request that the block had raised before the reset is
    captured at the fourth ``core_clk`` edge after the first one at or
    after the rise, and for any other request the rise counts as the end of
    the previous service. After ``cfg_rst_n`` rises, the block sees
    ``reg_req`` from the third rising edge of ``cfg_clk`` on. ``sym_ready``
    rises at the second ``core_clk`` edge after the first one after
    ``core_rst_n`` rises.

What holds a word back, as cycles that the ports show
    ``run`` low holds every symbol for as long as it lasts, and ``hold``
    holds the next frame start. A slot access costs one issue edge and a
    configuration write the edges from its capture to its landing, at
    least 15 after the last symbol issued before it; a symbol delayed by
    either delays the symbols queued behind it, until gaps in the input
    make the cycles up. A full LLR FIFO delays issue until the decoder
    takes words. A backlog of four or more symbols makes the input FIFO
    store words, each three cycles later than from the pin register, until
    input gaps empty it. Only the register port's crossings depend on the
    ``cfg_clk`` phase; everything else gives one edge.

The bench (``tb/sdm_tb.sv``, the plan's Testbench section) checks every LLR
word of every run against this rule, in two instances: one with every
register request captured at the first ``core_clk`` edge that can take it,
and one with every capture one edge later and every end of a service seen
one ``cfg_clk`` edge later. The word must appear at the predicted edge where
the two agree, and between the earliest and the latest prediction where a
crossing gives a range. Each log ends with a line that counts the words
checked, at one edge and within a range, with the widest range and the mean
latency.

Phase of ``cfg_clk`` in verification
------------------------------------

``cfg_clk`` and ``core_clk`` are asynchronous, so the register port's
synchronizers must work at every phase between them. The bench
(``tb/sdm_tb.sv``, the plan's Testbench section) runs ``cfg_clk`` at 20 ns
and sets its phase against ``core_clk`` itself, the same way in both
grades, since a plain 20 ns clock meets one phase only for long stretches at
6.666 ns:

- **Phase moves.** Between handshakes (``reg_req`` low at the last rising
  edge, ``reg_ack`` low, both resets high and steady for three rising
  edges) it lengthens one high phase of ``cfg_clk``. The k-th move sets the
  lag behind a plain 20 ns clock to k times 0.118 of a ``core_clk`` period,
  modulo the period. No phase is shortened, so ``cfg_clk`` never runs faster
  than 50 MHz.
- **Keep-away.** A move that would put the next rising edge of ``cfg_clk``
  within 2% of a ``core_clk`` period of a ``core_clk`` edge lengthens the
  phase by another 4% of the period, so that no rising edge of ``cfg_clk``
  that a move places lands next to a ``core_clk`` edge.
- **Stall sweep.** The STATUS-read sweep of ``test=backpressure`` places the
  falling edge that raises its first read a quarter of the way into the
  third of the ``core_clk`` period that the step tests, and fails if the
  phase is not reached.
- **Sections.** Every request, acknowledge and reset change counts in the
  third of the ``core_clk`` period in which the ``cfg_clk`` edge that meets
  it falls. Each sweep step, each reset loop of ``test=cfg_reset`` and
  ``test=ack_reset``, and each test as a whole must have events in all
  three thirds, or the run fails.

Handshakes
----------

Symbol and LLR streams
    A word moves at a ``core_clk`` edge at which both valid and ready are
    high. ``sym_ready`` is a register that falls while the input FIFO still
    has room for every word already offered, so you may keep ``sym_valid``
    high and rely on ``sym_ready`` alone. ``llr_valid`` stays high, with the
    word unchanged, until the decoder takes it. ``llr_ready`` may change in
    any cycle, and a single-cycle stall loses nothing. The block emits one
    LLR word for every accepted symbol, in order. With ``llr_ready`` held
    high and the input full, the block sustains one symbol per cycle for
    every constellation and lane count.

Capacity
    The input FIFO holds 260 words: 256 in its SRAM and 4 in its prefetch
    buffer. At every edge ``sym_ready`` is set when the words in the SRAM,
    the word in the pin register and ``sym_ready`` itself, as they stood
    before that edge, are fewer than 256, so the SRAM never overflows. A
    word leaves the SRAM's count at the edge that starts its read. The LLR
    FIFO holds 261 words: 256 in its SRAMs, 3 in its prefetch buffer, the
    skid entry and the output register. A symbol issues only while fewer
    than 261 issued symbols' words have not been taken, so every issued
    symbol has a place for its word.

Register port
    You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``,
    and hold all four until ``reg_ack`` is high at a ``cfg_clk`` edge.
    ``reg_ack`` is high for exactly one cycle, and ``reg_rdata`` carries the
    read data in that cycle (zero after a write). After the edge at which
    you see ``reg_ack`` you lower ``reg_req``, or keep it high with the next
    request's address and data. Addresses that the map below does not name
    read as zero and ignore writes, and are acknowledged like any other.
    ``cfg_clk`` may stop between accesses, with ``reg_req`` low.

Function
--------

Constellation layout
    The constellation has ``rings`` rings (1 to 8), numbered from the
    inside. Ring r holds ``count(r)`` points (1 to 64) at indices
    ``base(r)`` to ``base(r) + count(r) - 1`` of the 128-entry point table,
    in angular order, so that point k of the ring sits at the angle
    ``phase(r) + 1024 k / count(r)`` in units of 1/1024 turn. Each index has
    an 8-bit centroid (I, Q) and a 7-bit bit label. Index arithmetic is
    modulo 128. You keep the rings' index ranges apart.

Squared amplitude and ring choice
    For a symbol y = (i, q), ``a2 = i*i + q*q`` (0 to 32768). The nearest
    ring n is the number of rings r from 0 to ``rings - 2`` with
    ``a2 >= threshold(r)``. You normally program the thresholds in ascending
    order, but the count holds for any order.
    The second ring m is:

    * n itself when ``rings`` is 1;
    * ring 1 when n is 0, and ring ``rings - 2`` when n is the outer ring;
    * otherwise n + 1 when ``a2 >= radius2(n)``, else n - 1.

Angle
    The angle theta (0 to 1023, in 1/1024 turn) comes from this integer
    CORDIC, with z counted in 1/16384 turn and every value two's complement:

    #. If i < 0: x = -8i, y = -8q, z = 8192. Otherwise x = 8i, y = 8q,
       z = 0.
    #. For k = 0 to 9, with A = (2048, 1209, 639, 324, 163, 81, 41, 20, 10,
       5): if y >= 0, then x, y, z become x + (y >>> k), y - (x >>> k),
       z + A(k); otherwise x - (y >>> k), y + (x >>> k), z - A(k). The three
       new values are computed from the old ones. ``>>>`` is an arithmetic
       shift right.
    #. theta = ((z + 8) mod 16384) >> 4.

    x and y stay within 13 bits signed. The symbol (0, 0) takes the first
    branch at every step and gives theta = 284.

Candidates
    On ring r the position is ``u = ((theta - phase(r)) mod 1024) *
    count(r)``, the point p = u >> 10 and the fraction f = u mod 1024. The
    ring's candidates, as offsets from p taken modulo ``count(r)``, are:

    ===== ============================================
    Taken Offsets
    ===== ============================================
    1     0 if f < 512, else +1
    2     0, +1
    3     0, +1, then -1 if f < 512, else +2
    4     -1, 0, +1, +2
    5     -1, 0, +1, +2, then -2 if f < 512, else +3
    ===== ============================================

    Candidate index = ``(base(r) + ((p + offset) mod count(r))) mod 128``.
    With several rings, the lanes take their candidates from the nearest
    ring n and the second ring m as below. With one ring, every candidate
    comes from ring 0.

    ===== ============ =========== =========================
    LANES Nearest ring Second ring Lane order
    ===== ============ =========== =========================
    3     2            1           n:0, n:+1, m
    4     2            2           n:0, n:+1, m:0, m:+1
    5     3            2           n:0, n:+1, n:third, m:0, m:+1
    ===== ============ =========== =========================

    A one-ring constellation takes the row of ``LANES`` in the first table,
    in the order written there. Duplicate candidates are allowed.

Metric
    Each lane reads its candidate's centroid c = (ci, cq) and label, and the
    weight w of the candidate's ring (8 bits, unsigned). It computes
    ``d2 = (i - ci)^2 + (q - cq)^2`` (0 to 130050) and the metric
    ``m = d2 * w`` (25 bits, unsigned).

LLRs
    For bit b, M1 is the least metric among candidates whose label has bit b
    set and M0 the least among the others. The LLR is
    ``sat((M1 - M0) >>> llr_shift)`` with ``sat`` clipping to -31 to +31.
    A positive LLR favours a 0. When no candidate has bit b set the LLR is
    +31, and when every candidate has it set the LLR is -31. LLRs of bits b
    >= ``bits`` are 0, so a ``bits`` of 0 gives an all-zero word.

Decision
    The decided candidate is the lane with the least metric, the lowest lane
    on a tie. Its index is the decided point, its ring the decided ring, and
    its d2 the decided distance.

Tracking
--------

A symbol is tracked when ``freeze`` is 0 and its MODCOD equals
``track_modcod``. A tracked symbol updates its decided point and ring as
follows. Means are 16-bit two's complement in units of 1/256 (8.8 fixed
point). Hit counts are 16 bits and stop at 65535.

Point update
    With the point's mean (mi, mq), count h and ``point_step``:
    ``h' = min(h + 1, 65535)``, ``s = min(floor(log2(h')), point_step)``,
    ``mi' = mi + ((256 i - mi) >>> s)``, ``mq'`` alike. The difference is
    taken in 17 bits, the shift truncates towards minus infinity, and the
    result always fits 16 bits.

Published centroid
    The register file receives ``ci = clip((mi' + 128) >>> 8)``, with
    ``clip`` to -128 to 127, and cq alike. This is the commit entry of the
    symbol. An untracked symbol's entry is empty.

Update distance
    Count issued symbols 0, 1, 2 and so on. The commit entry of symbol n is
    seen by symbol n + 12 and by every later one, never by symbol n + 11,
    whatever gaps the input has. Register accesses do not count as symbols.

Ring variance
    Each ring has a variance v (24 bits, unsigned, units of 1/128) and a hit
    count g (16 bits, stops at 65535). A tracked symbol with decided ring r
    and decided distance d2 sets ``g' = min(g + 1, 65535)``,
    ``s = min(floor(log2(g')), ring_step)`` and
    ``v' = v + ((128 d2 - v) >>> s)``, with the difference in 25 bits.

Weight refresh
    Tracked symbols are counted from reset. After the update of every
    1,024th one (the snapshot symbol), each ring's variance is copied, and
    its new weight is ``255`` when ``v <= 4096``, ``1`` when ``v > 2^20``
    (the least weight, so that distance still counts among the ring's
    candidates), else ``floor(2^20 / v)``. A weight of 0 written by software
    stays as written. A ring whose hit count is 0 at the snapshot keeps its
    weight. The new weights are used from the 512th symbol after the
    snapshot symbol on (snapshot symbol n, first user n + 512), counted in
    issued symbols of any kind. Until then the old weights stay in use. A
    ``RING_WEIGHT`` read returns the weight in use. A write to
    ``RING_WEIGHT(r)`` takes effect at once, cancels ring r's pending
    refresh, clears g of ring r (so that its variance restarts on the next
    hit), and restarts the count of 1,024 tracked symbols.

Register access in the symbol stream
------------------------------------

Every register access takes a place between two issued symbols, the place
at which the block serves it. Symbols before that place are seen by the
access, and symbols after it see its effect. Three kinds exist.

Direct read
    Reads of ``ID``, ``CTRL``, ``STATUS``, ``PLACE``, ``MODE``,
    ``RING_GEOM`` and ``RING_RADIUS`` return the register's value at once
    and do not enter the stream. Reads of addresses that the map does not
    name are direct reads. A direct read, and a write that is ignored, is
    served at the edge after its capture.

Slot access
    Readbacks of state (``POINT``, ``POINT_HITS``, ``POINT_PUB``,
    ``RING_WEIGHT``, ``RING_VAR``, ``RING_HITS``) and point writes take one
    issue cycle. A readback returns the state after every symbol before its
    place and none after it. ``POINT_PUB`` returns what the next symbol
    would read from the register file.

    A point write to index k sets the register file's centroid and label at
    once, so that every later symbol reads them. It sets the point's mean to
    256 times the written centroid and its hit count to 0. It also discards
    the commit entries for point k of every symbol before it that have not
    yet reached the register file. A symbol after the write that decides k
    updates from the written mean.

Configuration write
    Writes of ``CTRL``, ``MODE``, ``RING_GEOM``, ``RING_RADIUS`` and
    ``RING_WEIGHT`` wait until every symbol before them has finished its
    update, then take effect between two symbols: each symbol sees either
    all earlier configuration writes or none of a later one.

``PLACE`` gives the place of the last slot access or configuration write as
the number of symbols issued before it since the core reset, so that you can
tell which symbols saw a change. The order of two register accesses is the
order in which the register port carries them. An access meets no other access, because the port carries one
at a time.

Issue control
    Symbols issue while ``run`` is 1. When ``hold`` is 1, issue stops in
    front of the next symbol with ``sym_frame_start`` set, and
    ``STATUS.held`` rises. ``STATUS.held`` is 1 while ``hold`` is 1 and the
    word at the head of the prefetch buffer starts a frame, whatever
    ``run`` is. That symbol and the symbols behind it wait in the
    input FIFO, and register accesses are still served. Clearing ``hold``
    lets it go. This lets you rewrite a whole constellation between two
    frames. A symbol also waits until the LLR FIFO has room for its word.

Register map
------------

Addresses are word addresses. Fields not named read as zero. "Slot" marks a
slot access and "config" a configuration write. Reset values are after
``core_rst_n``.

=========== ================ ===== ============================================
Address     Name             Kind  Fields
=========== ================ ===== ============================================
0x0000      ``ID``           read  [31:16] 0x5344, [15:8] LANES, [7:0] 0x02,
                                   the revision
0x0001      ``CTRL``         rw    [0] run, [1] hold, [2] freeze; reset 0;
                                   writes are config
0x0002      ``STATUS``       read  [0] held, [1] input FIFO empty, [2] no
                                   symbol in flight and the LLR FIFO empty,
                                   [3] a ring's refresh pending, [4]
                                   ``llr_stalled``; a read clears [4]
0x0003      ``MODE``         rw    [2:0] bits, [6:4] rings - 1, [12:8]
                                   llr_shift, [19:16] point_step, [23:20]
                                   ring_step, [31:24] track_modcod; reset 0;
                                   writes are config
0x0004      ``PLACE``        read  [31:0] symbols issued before the last slot
                                   access or configuration write; reset 0
0x0010 + r  ``RING_GEOM``    rw    [6:0] base, [14:8] count (0 reads as 64),
                                   [25:16] phase; reset 0; config
0x0018 + r  ``RING_RADIUS``  rw    [15:0] radius2, [31:16] threshold; reset
                                   0; config
0x0020 + r  ``RING_WEIGHT``  rw    [7:0] weight; reset 0; write config, read
                                   slot
0x0028 + r  ``RING_VAR``     slot  [23:0] variance; reset 0
0x0030 + r  ``RING_HITS``    slot  [15:0] hit count; reset 0
0x0100 + k  ``POINT``        rw    write slot: [7:0] I, [15:8] Q, [22:16]
                                   label; read slot: [15:0] mean I, [31:16]
                                   mean Q
0x0200 + k  ``POINT_HITS``   slot  [15:0] hit count
0x0300 + k  ``POINT_PUB``    slot  [7:0] I, [15:8] Q, [22:16] label in the
                                   register file; reset 0
=========== ================ ===== ============================================

r is 0 to 7 and k is 0 to 127. Writes to read-only registers are
acknowledged and ignored. ``count`` 0 stands for 64.

Idle and refresh flags
    ``STATUS`` [1] is 1 when every accepted symbol has issued, [2] when the
    decoder has taken the word of every issued symbol. [3] is set at the
    14th edge after the snapshot symbol's issue edge and cleared at the 7th
    edge after the issue edge of the 511th symbol after it, or at the
    landing of a ``RING_WEIGHT`` write that cancels the last pending ring.
    A read returns bits 0 to 3 as they stood before the edge that serves it.

LLR stall flag
    ``STATUS.llr_stalled`` tells you that the decoder held the LLR stream
    back. It is set at every ``core_clk`` edge at which ``llr_valid`` is high
    and ``llr_ready`` is low. A read of ``STATUS`` returns the flag as it
    stood before the edge at which the block serves the read, and clears it
    at that edge. A stall at that same edge sets it again, so no stall is
    lost between two reads. ``core_rst_n`` clears the flag, and
    ``cfg_rst_n`` leaves it as it is. A write to ``STATUS`` is acknowledged
    and changes nothing, the flag included.

Revision
    ``ID[7:0]`` gives the revision of the register map: 0x01 for the first
    release and 0x02 from the one that added ``STATUS.llr_stalled``.

Resets
------

=============== ============================================ ================
Reset           Effect                                       Minimum length
=============== ============================================ ================
``core_rst_n``  Clears every ``core_clk`` register: both     32 ``cfg_clk``
                FIFOs, the pipeline, the commit queue, the   cycles, with
                register file, labels, ring state and every  both clocks
                register in the map. ``run`` is 0, so no     running
                symbol issues until you set it. The means
                and hit counts in the point memories are
                undefined afterwards, because a reset that
                falls during a write can corrupt the word
                being written. Rewrite every point in use
                before you set ``run``. A register access
                that is pending at the register port stays
                pending and is served after the reset.
``cfg_rst_n``   Clears the register port's ``cfg_clk`` side. 32 ``cfg_clk``
                An access in progress ends without           cycles, with
                ``reg_ack``; if the core had already taken   both clocks
                it, it is carried out. The symbol streams    running
                and the core's registers are unaffected.
=============== ============================================ ================

While ``core_rst_n`` is low, ``sym_ready`` and ``llr_valid`` are 0, and the
register port accepts no request and starts no ``reg_ack`` pulse (a pulse
that began at the edge before the reset may finish its one cycle). While
``cfg_rst_n`` is low, ``reg_ack`` is 0. The minimum lengths cover the
two-flop synchronizers of both clocks and the longest service of a
register access already taken by the core, whose busy flag must have
crossed back before a new request is raised. Both resets may be asserted
together or apart, in any order. Release is synchronized inside the block,
so an access or a symbol may be offered in the first cycle after a reset
ends. Accepted symbols whose LLR words had not left the block are lost at a
core reset.

SRAM test
---------

With ``bist_en`` high, every SRAM takes its BIST pins and runs on
``core_clk``. ``bist_sel`` selects the memory, ``bist_port`` its port, and
the strobes, address and data go to that port. The other ports see no
access. ``bist_dout`` carries the selected port's read data from the third
``core_clk`` edge after the edge that takes the read's address at the pins,
and holds it until the data of the next read replaces it.
Set ``run`` to 0, stop the symbol input and let the pipeline and the LLR
FIFO empty before you raise ``bist_en``, because symbols accepted during a
test are lost. Make no slot access during a test either, since its readback
would return whatever the memories' functional ports give. The memories' contents are
undefined after a test, and the rules for the cycles around a change of
``bist_en`` are those of the SRAM datasheet.

======== ==================== ========================
bist_sel Memory               Width used
======== ==================== ========================
0        point state          32 (mean I and Q)
1        hit counts           16 (the upper 16 read 0)
2        input FIFO           32
3        LLR FIFO, low word   32
4        LLR FIFO, high word  32
5 to 7   none                 read 0
======== ==================== ========================
