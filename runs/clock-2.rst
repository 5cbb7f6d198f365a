Run clock-2: a designed clock tree
==================================

The stock tree builder left ``clk`` with a spread of 1.37 ns at
ss_100C_1v60 (run ``release-3``), its clock gates on a tree of their own,
and twin drivers and register moves added after routing. This run replaced
it with a tree stage of the flow's own (``flow/cts.tcl``), and tried its
structure on one placement: the detailed placement of commit 25cf8f6, which
that commit and e50a2bc build the same way. Each trial ran the tree stage
up to its first clock report, with estimated wires at the slow corner. The
first trial, on the placement of commit fb797ae, is from an earlier build
whose database is gone.

.. list-table:: Tree trials, estimated wires, ss_100C_1v60
   :header-rows: 1

   * - Trial
     - ``clk`` insertion, mean (ns)
     - Spread (ns)
     - Clock-cell input slew (ns)
     - Clock-pin slew (ns)
     - Port registers from the mean (ns)
   * - Stock builder (``release-3``)
     - 4.05
     - 1.37
     - 0.46
     - not measured
     - not measured
   * - Leaf drivers split top down by count, repeaters on every edge of a
       level with a long edge (first trial)
     - 5.50
     - 1.15
     - 0.78
     - 0.285
     - +0.86
   * - Bottom groups first, then delay cells with the library's delays
       (``t1``)
     - 6.14
     - 0.26
     - 0.35
     - 0.273
     - +0.15
   * - Gate copies of 7 registers, free leaves of 16 on clkbuf_16, bottom
       groups of one kind (``t2``)
     - 6.59
     - 0.29
     - 0.34
     - 0.169
     - -0.17
   * - Repeaters on long edges only (``t3``)
     - 6.35
     - 0.25
     - 0.34
     - 0.169
     - -0.19
   * - Fixed target, delays measured between rounds (``t4``, chosen)
     - 6.04
     - 0.30
     - 0.34
     - 0.169
     - +0.18

The first trial split the leaf drivers themselves, top down. At the deepest
levels its halves held a few drivers spread over up to 1.2 mm, so that the
tree stage wrote::

    [cts] clk_tree level 7: 127 buffers, longest edge 1162 um, 2 repeaters an edge
    [cts] clk_tree level 8: 139 buffers, longest edge 609 um, 1 repeaters an edge

Every edge of those levels took the repeaters of the longest, which made
14 stages. Gathering the leaf drivers into bottom groups first and
splitting the groups' centres left one long edge at a level, and with
repeaters on the long edges alone the bottom level had two repeaters where
it had 247.

The bare tree still spread its leaves over 1.6 ns, because clock gates
and clock buffers differ in delay and the leaves in load. The balancing
step puts delay cells ahead of bottom buffers and leaf drivers. With the
library's delays it overshot, since a delay cell's slow output edge also
slows the driver behind it, and the latest leaf moved later each round::

    [cts_tree] clk balance round 4 at the leaf: leaf arrivals 5.947 to 6.239 ns, 326 delay cells
    [cts_tree] clk balance round 5 at the leaf: leaf arrivals 6.009 to 6.326 ns, 433 delay cells
    [cts_tree] clk balance round 6 at the leaf: leaf arrivals 6.145 to 6.404 ns, 253 delay cells

With the target fixed at the bare tree's latest leaf and each kind of
cell judged by what it added in the round before, the rounds converged::

    [cts_tree] clk balance round 5 at the leaf: leaf arrivals 5.858 to 6.158 ns, 24 delay cells
    [cts_tree] clk balance round 6 at the leaf: leaf arrivals 5.914 to 6.164 ns, 0 delay cells
    [cts_tree] clk delay cells: clkdlybuf4s50_1 0.873 ns, clkdlybuf4s25_1 0.548 ns, clkdlybuf4s15_1 0.397 ns, clkbuf_1 0.210 ns

The clock gates with 11 or 12 registers gave 0.273 ns at their clock pins
at the slow corner, about 0.16 ns at typical by the usual ratio, against
sign-off's 150 ps. Groups of 7 on the strongest gate, and free leaves of 16
on clkbuf_16, brought that to 0.169 ns.

The balancing costs about 650 delay cells and raises the mean insertion
from about 5.5 to 6.0 ns. A few clock nets still have one leaf's worth of
tolerance, 0.12 ns, so the spread over register pins stays near 0.3 ns
with estimated wires. The routed figures are in run ``release-6``.
