Run 05: make signoff from a clean build
=======================================

``make signoff`` ran at commit 0a969c8 on an empty build folder: every stage
from synthesis to the GDS and the hand-off views, the sign-off command in
full with its figures held to ``runs/signoff.csv``, and then the project's
own checks. It took 30 minutes on 8 threads. The bench now holds the
directed point write inside a burst on its own point, which run 04 lacked.

::

    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS sdm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    insertion: PASS, every core_clk sink within 2.7 ns at the slow corner
    scan_shift: PASS, every chain gives its pattern back after exactly its length
    own-checks: every check passed

Every figure equals run 04's, since the layout repeats exactly at a fixed
thread count: setup slack +0.383 ns, hold slack +0.050 ns, clock latency
2.104 ns, IR drop 0.09%, power 51.6 mW, mutants 26 of 30 and 19 of 20 in
control, 100% of lines and 98.3% of branches. The extra rules of the DRC
deck were left out, as in run 04.
