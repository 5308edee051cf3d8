Run 12: clock skew of release 1.1
==================================

Release 1.1 (run 11, commit 8fa1849) signed off with a ``core_clk`` skew of
0.256 ns and a port register skew of 0.121 ns, against 0.190 ns and
0.075 ns at release 1.0 (run 08, commit a6e741f). This run reads both trees
again, sink by sink, to find which groups moved and why. Trial T5 of run 10
(commit 339fd2d) is read as well, because it carries every flow change of
release 1.1 but the pin table of commit 88a2ddb. Nothing in the flow, the
constraints or the design was changed, and the tree of release 1.1 stays as
it was released.

Each final database was timed with the slow Liberty views, its own
``final_slow.spef`` and ``constraints/func.sdc`` by
``scripts/skew_report.tcl``. A sink's arrival is the rising edge midway
between its early and late derated times, as the sign-off command takes it.
Sign-off defines the clock skew as the spread of the flops' arrivals (SRAM
clock pins and clock gates left out) and the port register skew as the
largest distance of a port register from the mean of all flops
(``signoff help timing``, clocks). The port registers are those that capture
from an input with an input delay or launch to an output with an output
delay. Because the functional mode times the scan ports too, the first and
last flop of each scan chain count among them. The script finds the same 185
(run 08) and 183 (run 11) ``core_clk`` port registers as sign-off.

Sign-off extracts its own parasitics, and its arrivals are 0.024 to 0.101 ns
later per sink than those on the flow's SPEF (mean +0.057 ns in run 11). The
spreads agree to 18 ps, so the groups below use the flow's SPEF and the
sign-off figures are quoted beside them.

Skew by group
-------------

Slow corner, arrivals in ns on the flow's SPEF.

================================ ================== ================== ==================
Group                            Run 08 (a6e741f)   T5 (339fd2d)       Run 11 (8fa1849)
================================ ================== ================== ==================
all flops, min to max            1.773 to 1.962     1.731 to 1.940     1.871 to 2.139
all flops, mean                  1.880              1.849              1.981
clock skew (script)              0.189              0.209              0.269
clock skew (sign-off)            0.190              0.191              0.256
port register skew (script)      0.077              0.077              0.144
port register skew (sign-off)    0.075              0.072              0.121
gated flops (count, mean)        7,009, 1.881       7,009, 1.850       7,009, 1.982
ungated flops (count, mean)      300, 1.859         300, 1.834         300, 1.961
spare flops (count, range)       none               63, 1.757 to 1.940 63, 1.874 to 2.096
SRAM port B, write (range)       1.712 to 1.815     1.705 to 1.789     1.817 to 1.919
SRAM port A, read (range)        1.400 to 1.546     1.439 to 1.479     1.563 to 1.619
================================ ================== ================== ==================

At the fast corner the script reads 0.078 ns (run 08) and 0.114 ns (run 11),
where sign-off gives 0.099 and 0.121 ns.

The taps split the flops into five branches. Each tap may have tree-balancing
buffers ahead of it (``cts_tap_*_delay``), and in run 11 two taps also have a
fanout split buffer (``cts_tap_*_split``) in front of some of their branches.

============ ============================= ============================= =============================
Tap          Run 08: delays, flops, mean   T5: delays, flops, mean       Run 11: delays, flops, mean
============ ============================= ============================= =============================
south_east   0, 1,897, 1.820               0, 1,968, 1.826               1, 2,768, 1.934
south_west   1, 1,798, 1.929               0, 2,051, 1.844               2, 1,918, 2.000
north_west   1, 1,981, 1.899               1, 1,681, 1.889               0, 1,634, 2.027
north_east   1, 1,214, 1.894               0, 1,262, 1.839               2, 557, 1.966
north_east,  none                          none                          2, 85, 2.124 (2.095 to 2.139)
behind split
channel      2, 419, 1.824                 3, 410, 1.856                 4, 314, 1.977
channel,     none                          none                          4, 96, 2.107 (2.098 to 2.113)
behind split
============ ============================= ============================= =============================

In run 11 the earliest flops are the ``modcod`` and ``frame_start`` registers
behind ``g_side[11].u_gate`` on the south-east tap (1.871 ns, 12 stages).
The south-east tap carries the most flops and was balanced to 2.098 ns on the
placement estimate, inside the loop's 0.05 ns of its target but 0.09 ns under
the north-west tap on the routed tree. The latest are the 181 flops behind
the two split buffers, at 2.095 to 2.139 ns and 15 stages, where all other
flops have 12 to 14. The latest flop is ``g_lane[1].u_lane.weight_q[5]``
behind ``g_lane[1].u_lane.g_gate[1]``. The split branches hold 152 gated
flops (the registers behind three gates of the LLR SRAM wrappers, one gate
of ``g_lane[1]`` and two ``u_ring_stats`` weight results), 28 ungated flops of ``u_llr_out`` and one
spare flop. They form the whole tail of the distribution:

================ ======= ===== =====
Arrival (ns)     Ungated Gated Spare
================ ======= ===== =====
1.850 to 1.900   56      82    9
1.900 to 1.950   101     2,004 13
1.950 to 2.000   90      2,151 29
2.000 to 2.050   25      2,566 11
2.050 to 2.075   0       54    0
2.075 to 2.150   28      152   1
================ ======= ===== =====

Without those 181 flops, run 11's flops span 1.871 to 2.060 ns, a skew of
0.189 ns as in run 08, and sign-off's own arrivals give 1.928 to 2.122 ns
(0.195 ns). The port register skew is set by the split branches too. The
worst port register is ``u_ring_stats.g_weight[6].result[7]``, the first flop
of scan chain 5 (+0.144 ns on the flow's SPEF, +0.121 ns in sign-off), and
the LLR interface's ``u_llr_out.has_room`` and ``reserved[8:0]`` follow at
+0.136 ns. Leaving the split branches out, the worst is ``u_bist.men_q``
at 0.073 ns, and in sign-off the first flop of scan chain 6
(``u_regfile.g_word[25].value_i[5]``) at 0.074 ns. In run 08 the worst port
registers were early, not late. The flow's SPEF puts the SRAM test flops
behind ``u_bist.u_pin_gate`` on the south-east tap at -0.077 ns, and
sign-off puts ``g_lane[0].u_lane.weight_q[5]``, the last flop of scan
chain 2, at -0.075 ns.

Port registers of ``core_clk`` by interface, slow corner (ns):

=============== ============================= =============================
Interface       Run 08: count, range          Run 11: count, range
=============== ============================= =============================
symbol          27, 1.911 to 1.923            27, 1.985 to 2.002
LLR             63, 1.822 to 1.915            61, 1.973 to 2.117
SRAM test       80, 1.804 to 1.917            80, 1.908 to 2.002
scan chain end  15, 1.808 to 1.949            15, 1.927 to 2.125
=============== ============================= =============================

Cause
-----

The skew rose because of the fanout split in the tree stage. When the
builder hangs more than eight branches on a tap net, ``flow/cts.tcl`` moves
the nearest of them behind one more ``sg13g2_buf_8`` at the tap. This added
0.158 ns on the north-east tap (2 branches) and 0.145 ns on the channel tap
(3 branches). The tap balancing that follows works on each tap's mean, so it
shifts the whole tap and leaves the split branches about 0.13 ns behind the
rest. The code is the same at both releases. Only run 11's layout made the
builder put 9 and 10 branches on those two taps, and run 08 and T5 had no
split.

The tap means also ended further apart in run 11, because the balancing
target stays at the first round's latest estimate (north-west, 2.130 ns,
against 2.083 ns in run 08). Later rounds ended with north-east at 2.155 ns,
over that target, and south-east at 2.098 ns. On the routed tree the means
of the tap groups outside the splits run from 1.934 to 2.027 ns (0.093 ns),
against 1.820 to 1.929 ns (0.109 ns) in run 08, so this did not widen the
skew. It did
raise the mean by 0.10 ns: run 11 has 9 tap delay buffers against 5, and the
time from the pin to the gates' clock pins rose from 1.287 to 1.420 ns
(mean).

Each suspected cause was checked against these figures:

- The buffer beside each gate adds 0.131 ns (mean) to every gated branch,
  but the gate itself became faster (0.325 to 0.171 ns), because it now
  drives one buffer beside it instead of the wire to the tree's first cell.
  Gate, buffer and tree below it together take 0.561 ns, against 0.594 ns in
  run 08. The builder balances the ungated branches against that time, and
  gated and ungated flops sit at +0.001 and -0.019 ns from the mean, as in
  run 08 (+0.001 and -0.022 ns). This change moved no group against another.
- The 63 spare flops arrive at 1.874 to 2.096 ns, inside the other flops'
  range at both ends, and only one of them is behind a split. In T5 they
  reached the latest arrival (1.940 ns, tied with ``symbol_valid[10]``),
  without widening the skew.
- The repair after the tree added no cell to the ``core_clk`` tree. Every
  cell on it is a cell of the tree stage (trunk, taps, delay and split
  buffers, builder buffers, the gates and the 513 buffers beside them).
- T5 has the transition limits, the gate buffers, the repair after the tree,
  the spare flops and the resynthesized netlist (33,809 cells), and it signed
  off at 0.191 and 0.072 ns. None of these changes raises the skew on its
  own.

What could not be attributed is why run 11's placement, with release 1.0's
pin positions (commit 88a2ddb), led the builder to the wider taps. The tree
was not rebuilt to show that the skew falls without the split, so the 0.189
and 0.195 ns figures above come from leaving those sinks out, not from a
tree.

Proposal for a later tree
-------------------------

These are proposals for a later release. None was tried.

1. Split every branch of a tap or none. Put all branches of a tap net with
   more than eight loads behind two or more equal buffers, so that every
   branch of the tap gets the same stage. On run 11's layout this should
   take the 181 late flops down by about 0.13 ns, to a skew near 0.19 ns
   (sign-off 0.195 ns) and a port register skew near 0.074 ns.
2. Balance the taps on the routed figure of each tap, not only on the first
   round's target. Recompute the target every round and stop before a delay
   buffer overshoots it. The spread of the tap means (0.093 ns in run 11)
   could then drop to about 0.05 ns, and the skew would approach the widest
   tap's own spread (0.119 ns on the south-west tap), so about 0.15 ns. This
   is an estimate from the groups above.
3. Balancing gated against ungated branches with the gate buffers counted is
   not needed. The two groups differ by 0.02 ns in both releases.

Buffer counts
-------------

The sign-off command writes no buffer figure into its report. The 10,741 of
run 11 is the number of ``sg13g2_buf_*`` cells in its timing session's cell
list (``buf_1`` 5,689, ``buf_2`` 1,541, ``buf_4`` 1,408, ``buf_8`` 800,
``buf_16`` 1,303). T5's 8,526 counts the same cells in T5's final netlist,
and so does run 08's 6,557. The script splits them by use as follows.

================== ================ ================ ================
Use                Run 08 (a6e741f) T5 (339fd2d)     Run 11 (8fa1849)
                   buf, inv         buf, inv         buf, inv
================== ================ ================ ================
clock trees        494, 1,572       1,592, 1,184     2,022, 155
data repair        3,928, 4,251     5,157, 4,658     6,496, 4,017
hold repair        721, 0           384, 0           835, 0
port buffers       243, 0           222, 0           217, 0
scan enable tree   1,171, 0         1,171, 0         1,171, 0
spare cells        none             0, 126           0, 126
total              6,557, 5,823     8,526, 5,968     10,741, 4,298
delay cells        405              437              513
tie cells (a)      1,186            1,436            1,437
================== ================ ================ ================

(a) With the 252 tie cells of the spare groups in T5 and run 11.

Both figures count every ``sg13g2_buf_*`` cell of the final netlist, clock
trees included and delay, tie, inverter and spare cells left out, so run 11
has 2,215 more buffers than T5 on a layout whose pins were moved back to
release 1.0's: 430 more in the clock trees (where the builder chose
``buf_16`` over pairs of ``inv_16``, with 1,029 fewer tree inverters), 1,339
more from data repair, 451 more from hold repair and 5 fewer port buffers.

Runs 10 and 11 say that their counts leave the spare cells out. That holds
for the buffers, since the spare groups hold none. The inverter counts
(5,968 and 4,298) include the 126 ``sg13g2_inv_2`` of the spare groups. Why
data and hold repair added more buffers on run 11's layout was not
examined.

Running the script
------------------

The script runs in the layout tool with the Makefile's library variables.
With no make target of its own, you can run it through the ``$(LAYOUT)``
command line of ``tools/tools.mk``::

    make --eval 'skew-report: ; $(LAYOUT) scripts/skew_report.tcl' skew-report NUM_THREADS=4 \
        SKEW_DB=build/sdm/final.odb SKEW_SPEF=build/sdm/final_slow.spef SKEW_SINKS=build/sinks.tsv

``SKEW_CORNER=fast`` with ``final_fast.spef`` times the fast corner, and
``SKEW_SDC`` names other constraints. ``SKEW_SINKS`` writes every sink with its
arrival, tap, stages and gate. ``SKEW_BEFORE`` names such a file from an
earlier layout and prints how each group moved. Each run takes about six
seconds. It ends with an error where the database cannot be read, where a
sink has no clock arrival, or where the earlier file holds no sink.

Lines from the reports
----------------------

Run 11's tree stage (``4_cts.log``)::

    cts: 2 branches of cts_tap_north_east_clk moved behind cts_tap_north_east_split
    cts: 3 branches of cts_tap_channel_clk moved behind cts_tap_channel_split
    cts: round 0, tap means south_east=1.958 north_east=1.885 south_west=1.840 channel=1.601 north_west=2.130
    cts: round 4, tap means south_east=2.098 north_east=2.155 south_west=2.114 channel=2.133 north_west=2.124

Sign-off's clocks check, run 08 and run 11::

    port_skew/func/slow_1p08V_125C/core_clk: 0.074913 ns (at most 0.5), g_lane[0].u_lane.weight_q[5]$_DFF_P_/CLK at 1.861, mean 1.936; 0 of 185 port registers over
    port_skew/func/slow_1p08V_125C/core_clk: 0.12109 ns (at most 0.5), u_ring_stats.g_weight[6].result[7]$_DFF_P_/CLK at 2.159, mean 2.038; 0 of 183 port registers over

``scripts/skew_report.tcl`` on run 11::

    skew: 7372 flops of core_clk, 1.871 to 2.139 ns, mean 1.981 ns, skew 0.269 ns
    skew: port register skew 0.144 ns, u_ring_stats.g_weight[6].result[7]$_DFF_P_/CLK at +0.144 ns from the mean
      north_east 2 delay, split     85   2.095   2.124   2.139   0.044  +0.144
      channel    4 delay, split     96   2.098   2.107   2.113   0.015  +0.126

The timer's ``report_clock_skew`` gives 1.187 ns (run 08) and 1.414 ns
(run 11), both on the path from ``symbol_valid[9]`` to the clock pin of the
gate ``u_llr.g_gate[1]``. Its ``report_clock_latency`` spans from an SRAM
read port (1.330 and 1.485 ns) to the latest flop. Because both include the
gates' clock pins and the early read ports, neither is comparable with the
sign-off figures, and the groups above are used instead.

What was not checked
--------------------

No tree was rebuilt, so the proposals' effects are estimates. The cause of
the extra data and hold buffers of run 11 was not traced. The fast corner
was read for the totals only. The cfg_clk tree was not grouped, because its
skew (0.057 ns in sign-off, run 11) is not the one that rose.
