Run spare-1: spare islands in the base, first placement and tree
================================================================

This run builds the base with spare islands for the first time, to judge
them at the tree stage and at global route against run ``release-11``'s
base. It ran at commit 794edb7 with 7 threads in ``build/lfr_engine``,
from an empty build folder, with the islands placed inside the placement
stage after global placement (``flow/spares.tcl``), and stopped after the
tree stage.

What the tools read
-------------------

::

    [spares] 74063 cells placed, 64 islands of 23 spare cells
    [spares] unit sequencer 14 islands around (1241 1302), the farthest 220 um away
    [spares] unit ring       2 islands around (1259 797), the farthest 60 um away
    [spares] unit output     5 islands around (3003 1444), the farthest 120 um away
    [spares] unit loader     3 islands around (780 1020), the farthest 100 um away
    [spares] unit depth      3 islands around (2474 1068), the farthest 120 um away
    [spares] 64 islands, 1482 spare cells, 27 of them by units
    [scan_chains] 4229 scan flip-flops on clk and 28 on ring_clk, none on a falling edge
    [cts] 1207 free registers on 297 leaf buffers
    [cts] clk balance round 1 at the bottom: leaf arrivals 4.064 to 5.488 ns, 159 delay cells
    [cts] repaired clk at slow: register insertion delay mean 5.726 ns, from 5.542 to 5.964 ns (spread 0.422 ns)
    [cts] after repair: setup slow 0.777 ns (total 0.000), setup fast 4.080 ns, hold fast 0.094 ns (total 0.000), hold slow 0.362 ns

Islands within 300 um of the credit margin held 42 each of nand2,
nor2, a21oi and inverters and 28 o21ai. The early sign-off on the
chains' database (``signoff run --early``) passed its five groups with the
spares in.

.. list-table:: Tree stage against run ``release-11``'s base
   :header-rows: 1

   * - Figure
     - ``release-11``
     - ``spare-1``
   * - Free registers on leaf buffers
     - 1,083 on 231
     - 1,207 on 297
   * - Leaf arrivals before balancing (ns)
     - 4.022 to 5.046
     - 4.064 to 5.488
   * - Delay cells of ``clk``
     - 264
     - 465
   * - Mean insertion delay of ``clk`` at the slow corner, after repair (ns)
     - 5.299
     - 5.726

Diagnosis
---------

The tree stage grouped the spare registers with the other free registers,
so the 124 on ``clk`` made 66 leaves more. The 37 islands on a regular
grid stood in the west half and other regions with hardly a register,
and their leaves' branches set the latest leaf 0.44 ns later, which the
balancing then brought every other leaf up to: 201 delay cells more and
0.43 ns more of mean insertion at the stage, where the tree targets were
already missed.

What followed
-------------

The tree stage hangs each spare register on the nearest leaf buffer of its
clock once the leaves stand, which is what the plan asks (each spare
register takes the nearest free-running leaf when the tree is built), so
spares make no leaf of their own. The islands beyond the units' left the
grid for the places where the placed cells are densest (run ``spare-2``).
The islands also became a stage of their own after placement (``make
spares``), so that a change to them no longer reruns global placement.
The global route of this run was stopped.
