Run 04: sign-off pass
=====================

The layout was rebuilt from an empty build folder with ``make layout`` at
commit 8e897ee (sign-off configuration of 23328bc), after the clock-tap split and the ``[[allow]]`` entry for the
lockup latch of run 03, and the sign-off command ran in full with
``--record``. It passed every check in both modes and wrote
``runs/signoff.csv``. The run took 17 minutes, most of it in LVS and DRC.

::

    PASS  structure    7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS sdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=================================== =========== ===========
Figure                              Run 03      Run 04
=================================== =========== ===========
setup slack, func, slow             not read    +0.383 ns
hold slack, func, fast              not read    +0.050 ns
setup slack, shift, slow            not read    +1.224 ns
fanout over 8 (pins)                1           0
latches not listed                  1           0
clock latency, core_clk, slow       not read    2.104 ns
clock skew                          not read    0.307 ns
port register skew                  not read    0.158 ns
clock slew, typical                 not read    48 ps
IR drop                             not read    0.09% (1.1 mV)
power at the workload, typical      not read    51.6 mW
router violations, DRC markers      0, not run  0, 0
=================================== =========== ===========

The project's own checks ran on the same build with ``make -k own-checks``
and passed: the floorplan and scan check, the insertion delay (core_clk at
most 2.225 ns at flops and 2.086 ns at SRAM clock pins at the slow corner),
the scan shift through all eight chains (932 or 931 flops each), and the
four-state reset check. Each of their fault targets failed as it must.

Not covered by this run: the deck's extra rules, left out as a release of a
block of over 10,000 cells leaves them out. The ``rtl`` check proved all but
159 of 23,889 compare points, which rest on 20,000 random cycles. IR drop is
fed over all the TopMetal1 supply pins, so it is the block's own share only.
The bench gained one directed case (a point write inside a burst on its own
point) after this run. It passes, as do the coverage and mutant checks that
CI runs on it.
