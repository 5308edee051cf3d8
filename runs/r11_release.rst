Run 11: release 1.1
===================

``make signoff RECORD=--record`` ran at commit 8fa1849 from an empty build
folder: every stage from synthesis to the GDS and the hand-off views, the
sign-off command in full, and then the project's own checks, which now
include the clock-path slew check, the proof of the final netlist against
the RTL and the comparison of the abstract with release 1.0. ``make
release`` then ran the sign-off command's release bars on the same build.
``make signoff`` took 26 minutes on 8 threads. A candidate build of commit
88a2ddb, whose layout inputs are the same, had given a final DEF equal to
this one byte for byte; only its pin fault target had failed, because it
still looked for a placed pin (fixed in b55be0c).

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 71 of 23889 compare points rest on 20000 random cycles
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check: all floorplan and scan checks passed
    insertion-delay: PASS, every flop and SRAM clock pin within 2.7 ns at the slow corner
    scan_shift: PASS, every chain gives its pattern back after exactly its length
    scan-enable: PASS, 7969 pins reached, 63 spare flops tied, worst slack 15.635 ns, depth 5, worst fanout 8
    clock-gates: PASS, 516 gates with 7139 of 7516 flops behind them (95.0%)
    clock-slew: PASS, every clock tree pin within its clock-path limit at both corners in both modes
    equivalence-final: PASS, EQUIVALENT (exit 0)
    lef: PASS, every port a pin as in the database, antenna figures on every signal pin, ...
    boundary: PASS, every figure of the slow model within 10.0 ps of the block
    boundary: PASS, every figure of the fast model within 10.0 ps of the block
    abstract: 267 pins compared (2 supplies), 312 shapes compared (47 straps of VDD and VSS), 0 differences
    abstract: PASS, outline, pins and straps as in runs/r08_abstract.txt
    XCHECK PASS: 482 cycles, no unknown control output
    own-checks: every check passed

Every fault target failed as it must: the floorplan check on a flipped macro
and a moved pin, the insertion check on a 0.5 ns limit, the scan shift on a
cut chain, the scan-enable check on a short period, a cut pin, a missing
budget and an untied spare flop, the gate count on a cut netlist and one
without gates, the clock-slew check on a limit 1 ps under the worst pin and
on none, the proof of the final netlist on a swapped XOR before
``g_lane[1].u_lane.metric[15]`` (exit 2, naming the cell), the abstract
check on six planted faults, the boundary comparison on the fast model read
as the slow one, the abstract comparison on a moved pin, a missing pin, a
moved strap and an empty and a cut file, and the reset check on a lost
reset. The release run's lines are at the end of this record.

=============================== ============== ==============
Figure                          Run 08 (1.0)   Run 11 (1.1)
=============================== ============== ==============
setup slack, func, slow         +0.346 ns      +0.382 ns
setup slack, shift, slow        +1.318 ns      +1.276 ns
hold slack, fast                +0.086 ns      +0.066 ns
hold slack, slow                +0.304 ns      +0.288 ns
clock latency (sign-off mean)   1.936 ns       2.038 ns
clock skew                      0.190 ns       0.256 ns
port register skew              0.075 ns       0.121 ns
clock slew, typical             42 ps          77 ps
worst data slew, slow           1.761 ns       0.573 ns
worst clock-path slew, slow     0.363 ns       0.185 ns
synthesized cells               33,671         33,809
placed cells                    43,275         46,701
cell area                       877,371 um2    922,009 um2
buffers, inverters              6,557, 5,823   10,741, 4,298
spare cells                     none           819
unproved compare points         71             71 (all proved
                                               by ``make
                                               equivalence-final``)
power at the workload           48.8 mW        50.3 mW
IR drop                         0.09%          0.09%
global-route overflow           0              15 tracks on 13
                                               edges a
DRC markers, LVS                0, clean       0, clean
=============================== ============== ==============

(a) Over the reduced capacities that the route stage sets, after timing
repair; every such edge still has free tracks of its layer, and the router
ended with no violation.

The worst data and clock-path slews are from a short timer session on the
final database with its slow SPEF and from ``make clock-slew``, as in run 10.
Buffer and inverter counts include the clock trees and leave out the spare
cells. The lane-0 register-file read is no longer the worst path. The sign-off
command's slow-corner setup report now leads with ``slot_valid[6]`` to
``slot_result[5]``. The ECO stage took extracted setup from +0.188 ns to
the flow's +0.367 ns (sign-off +0.382 ns), resizing or adding 472 cells. Hold at the
fast corner is lower than release 1.0's, because this layout needed no hold
fix beyond the stages' 0.05 ns margin.

The sign-off command's RTL check still leaves 71 points to random cycles,
since it takes no outside proof. ``make equivalence-final`` proved this
build's final netlist equal to the RTL, the products included, and run 09
gives the method and its limits.

Not run: the deck's extra DRC rules, as at release 1.0 (``[decks]``).

Release bars
------------

``make release`` on the same build, 14 minutes::

    signoff run signoff/sdm.toml --release --out build/signoff/release
    PASS  lock         3 of 3 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed
    SIGNOFF PASS sdm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The test command, ``.ci/run`` (``make ci``), passed on a fresh clone of
b91a313 with an empty home folder in 5 minutes 35 seconds.
