Run 01: trial synthesis and the lane count
==========================================

The whole RTL was synthesized at the slow corner with the flow's synthesis
script for each allowed lane count, to set ``LANES`` nearest the
specification's planned 32,500 cells. The netlists were built from the working
tree of the commit that added the issue unit and the top (85116d6, before its
commit-queue read fix), with ``read_rtl -parameter LANES=N`` in a scratch copy
of ``tools/synth.tcl``.

===== ====== ========= ============ ===========================
LANES Cells  Registers Area (um2)   Estimated slack at 7.5 ns
===== ====== ========= ============ ===========================
3     33,481 7,453     1,073,471    +0.02 ns
4     38,278 7,620     1,129,086    +0.02 ns
5     43,524 7,797     1,188,857    +0.06 ns
===== ====== ========= ============ ===========================

Three lanes come nearest the plan (3% over it), so ``LANES`` is 3. Each lane
costs about 5,000 cells: the lane itself (about 1,000), a 128-word read port
of 23 bits on the register file, and a wider minimum tree in the LLR unit.
The areas include the five macros (442,587 um2).

The register count is 7,453, against the plan's corrected estimate of about
5,600. The difference lies in the sideband delay lines that carry each item
down the 13-stage pipeline, the registered SRAM outputs of both ports of
every macro (port B's serve the BIST reads), and the LLR unit's registered
per-bit minima. The outline follows the synthesized area, so this moves the
die but no margin.

The committed RTL with ``LANES = 3`` gives 33,574 cells and 7,453 registers
(``make synth`` at 85116d6).
