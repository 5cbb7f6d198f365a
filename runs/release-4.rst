Run release-4: late port leaves fed one buffer higher
=====================================================

Commit 5e1f839, from the clock tree stage on, in a second build folder
that held release-3's placed database. The tree stage split slow clock
nets, then moved port registers and fed each leaf whose port registers
arrived more than 0.25 ns after the mean one buffer higher, then split
again. The ECO judged data slews against 0.42 ns. The sign-off run was
stopped in DRC, once the timing, clock and electrical checks had run,
since the run was worse than release-3 on what it set out to mend.

.. image:: release-4-layout.png
   :width: 70%

.. code-block:: text

   [cts] 11 port registers moved to another leaf
   [cts] 31 late leaves hung one level higher
   [cts] slew pass 2: 24 clock nets over the limit, 0 drivers upsized, 7 split
   [cts] repaired clk at slow: register insertion delay mean 4.042 ns, from 3.292 to 4.658 ns (spread 1.367 ns)
   [eco] routed: 13 slew and 0 capacitance misses
   [eco] slew round 1: 106 drivers over the limit, 96 upsized
   [eco] slew round 3: 17 drivers over the limit, 0 upsized
   OPEN  electrical   17 of 19 items passed, 261 s
           fail slew/func/ss_100C_1v60: 13 pins over; worst clkbuf_leaf_98_clk_root_regs/A 0.6814 ns (at most 0.5), clkbuf_leaf_82_clk_root_regs/A 0.6791 ns (at most 0.5)
   PASS  slack        48 of 48 items passed, 266 s
   PASS  gatesim      20 of 20 items passed, 284 s
   OPEN  clocks       13 of 16 items passed, 359 s
           fail port_skew/func/ss_100C_1v60/clk: 0.54163 ns (at most 0.5), u_core_reset_sync.second_stage$_DFF_P_/CLK at 4.407, mean 3.865; 3 of 158 port registers over
           fail slew/func/tt_025C_1v80: 225.37 ps (at most 150), u_depth.new_sample[4]$_DFF_P_/CLK; 4 of 4129 pins over

What it showed:

* A hoisted leaf buffer takes its input from a net that already spans
  its parent's loads and now its own too: the two worst inputs reached
  0.68 ns, against 0.56 ns for the worst pin of release-3.
* The core reset synchronizer's second stage is now a port register, since
  it drives ``view_ready`` through one gate, and it sits by ``rst_n`` on a
  late leaf: 0.542 ns after the mean.
* The leaf at 225 ps is the same as in release-3, whose port register moves
  came after its split, so the moves did not cause it: the tree stage's
  estimate of that leaf is below 0.2 ns and the extracted wires are not.
* The gate-level runs pass with the bench fix of 23631bb.

Commit 1d8253d returns the tree stage to that of release-3 and mends the
port skew and the slow leaf in the ECO, on the extracted wires.
