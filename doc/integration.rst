Integration notes
=================

``sdm`` is delivered as a hard block for the top level of the demodulator.
These notes give what you need to place it, connect it and time it. The
ports and registers are in the interface document (Demapper interface), and
the implementation in the design plan.

Views
-----

``make handoff`` builds every view from the routed database into
``build/handoff/``.

=============== ===================== =========================================
View            File                  Notes
=============== ===================== =========================================
layout          ``sdm.gds``           merged with the kit's cells and SRAMs
abstract        ``sdm.lef``           pins, obstructions on Metal1 to Metal5,
                                      supply pins on TopMetal1
timing, slow    ``sdm_slow.lib``      1.08 V, 125 C, written in a session with
                                      only that corner loaded
timing, fast    ``sdm_fast.lib``      1.32 V, -40 C, written alike
netlist         ``sdm.v``             the routed netlist, without supply pins
parasitics      ``sdm_slow.spef``,    extracted from the routed layout
                ``sdm_fast.spef``
constraints     ``sdm_func.sdc``,     the block's own constraints by mode
                ``sdm_shift.sdc``
=============== ===================== =========================================

Each timing view is written from constraints without a driving cell on the
clock ports, because such a cell would be counted into every arc and hide
hold misses at the top.

Placement and pins
------------------

The block is a rectangle of 1.4:1, wide from west to east. Its symbol input
faces carrier recovery on the west edge, its LLR output faces the decoder on
the east edge, in the channel between the two LLR FIFO macros, and every
other pin stands on the south edge between the two point memories, with
``core_clk`` at the centre of that group. The block draws nothing on
TopMetal2, which belongs to the chip. Its supplies ``VDD`` and ``VSS`` are
the vertical TopMetal1 straps, and the chip's TopMetal2 grid connects to
them from above.

Timing at the boundary
----------------------

================ ========== ===============================================
Interface        Clock      Budget at the pins
================ ========== ===============================================
symbol input     core_clk   inputs arrive 3.4 ns after the clock; every
                            input is registered at its pin
``sym_ready``    core_clk   registered at its pin
LLR output       core_clk   outputs must leave 3.75 ns before the clock;
                            every output is registered at its pin
``llr_ready``    core_clk   arrives 3.75 ns after the clock and drives the
                            output buffer's load enables directly, so it is
                            the one unregistered input
register port    cfg_clk    8 ns of the 20 ns period each way
BIST port        core_clk   3.75 ns each way, registered at the pins
scan             40 ns      10 ns each way in the shift mode
================ ========== ===============================================

Port delays count from the mean clock arrival at the block's own port
registers. Both neighbours balance their interface flops to the block's
``core_clk`` insertion delay, which the specification caps at 2.7 ns at the
slow corner. The measured figures from the routed database, per clock and
corner, are in the README and in ``runs/``.

``core_clk`` and ``cfg_clk`` are asynchronous. The block synchronizes
everything that crosses between them, so the top needs no exception between
them beyond those in the block's own constraints.

Resets
------

Both resets are active low, asserted asynchronously and released through
synchronizers inside the block. Hold each low for at least 32 ``cfg_clk``
cycles with both clocks running. After a core reset, program the
configuration, rewrite every point in use, and set ``CTRL.run``.

Test
----

Eight scan chains run from ``scan_in[n]`` to ``scan_out[n]`` and are
balanced within one flop. In the shift mode both clocks come from one tester
clock at 40 ns, ``scan_en`` is 1 and ``scan_mode`` is 1. ``scan_mode``
bypasses the reset synchronizers, so the resets are driven straight from
their pins in test. The SRAM BIST port runs the five memories at speed on
``core_clk``. Hold ``bist_en`` at 0 in the functional mode.

Power
-----

The specification allows 3% of static IR drop per rail for the block. The
chip's own grid adds its share above TopMetal1, so the two must be budgeted
together at the top.
