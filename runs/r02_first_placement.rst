Run 02: first placement
=======================

The first run of the floorplan, scan and placement stages on the full RTL
(then at ``LANES = 4``, 38,278 cells) placed every instance legally on the
planned floorplan, with the five macros at their edges and orientations and
the pins on their sides.

Without timing repair in the placement stage, the slow corner missed badly:

::

    core_clk setup WNS -3.964 ns, TNS -289.2 ns
    worst path u_regs.access_addr[5] -> slot_result[15]

The captured register address fans out to 145 data and enable pins across
the block (the slot decode in every unit), and synthesis leaves such buffering
to layout. ``flow/place.tcl`` now runs ``repair_design`` and then
``repair_timing -setup`` after global placement, before detailed placement.

========================== ============== ==============
Figure                     Before repair  After repair
========================== ============== ==============
core_clk setup WNS         -3.964 ns      +0.553 ns
core_clk setup TNS         -289.2 ns      0
cfg_clk setup WNS          not read       +6.495 ns
hold WNS (ideal clocks)    not read       -0.624 ns
utilization at floorplan   53.02%         53.02%
utilization after place    not read       54.69%
========================== ============== ==============

The remaining hold miss is the SRAM's hold on its input pins with ideal
clocks, which the clock-tree stage repairs. ``scan_en`` got a buffer tree of
1,359 buffers, 20 levels deep, for 8,105 sinks: legal but deep.
