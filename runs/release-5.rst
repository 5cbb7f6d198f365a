Run release-5: the ECO mends port skew and the slow leaf on extracted wires
===========================================================================

Commit 1d8253d, whose tree stage is that of release-3: ``make eco`` reran
extraction and the ECO on release-3's routed database (every earlier
stage's inputs unchanged), and ``make signoff SIGNOFF_FLAGS=--record``
built the GDS, the views and the whole sign-off, with ``signoff/pending``
as committed in the following commit. ``runs/signoff.csv`` is this run's
record. A first sign-off of the same layout was stopped after its clock
check failed on the port skew row of ``signoff/pending``, which nothing
failed under any more.

.. image:: release-5-layout.png
   :width: 70%

ECO
---

.. code-block:: text

   [eco] routed: setup slow 0.384 ns (total 0.000), setup fast 3.441 ns, hold fast 0.051 ns (total 0.000), hold slow 0.408 ns
   [eco] 16 leaves with port registers more than 0.3 ns before the mean of 3.694 ns
   [eco] u_output.out_data[19]$_DFFE_PN0P_ +0.551 ns from the mean, to move to leaf net clknet_leaf_88_clk_root_regs at +0.412 ns
   [eco] u_output.out_data[17]$_DFFE_PN0P_ +0.551 ns from the mean, to move to leaf net clknet_leaf_87_clk_root_regs at +0.384 ns
   [eco] 6 late port registers to move, 2 leaves over 0.2 ns to split
   [eco] routed: 21 slew and 0 capacitance misses
   [eco] slew round 1: 118 drivers over the limit, 104 upsized
   [eco] slew round 3: 19 drivers over the limit, 0 upsized
   [eco] leaf net clknet_leaf_130_clk_root_regs at 0.216 ns: 4 of 7 loads to a twin driver
   [eco] leaf net clknet_leaf_126_clk_root_regs at 0.318 ns: 3 of 5 loads to a twin driver
   [eco] 298 nets to route again
   [eco] antenna check 2: 0 nets break the rule
   [eco] after the ECO, with the new nets estimated: setup slow 0.348 ns (total 0.000), setup fast 3.628 ns, hold fast 0.051 ns (total 0.000), hold slow 0.392 ns

The ECO took 12 minutes at eight threads, most of it in detailed routing.

Sign-off
--------

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 285 s
           fail slew/func/ss_100C_1v60: 7 pins over; worst clock_split_buffer_32/A 0.5585 ns (at most 0.5), clkbuf_leaf_142_clk_root_regs/A 0.5432 ns (at most 0.5)
   PASS  slack        48 of 48 items passed, 286 s
   PASS  gatesim      20 of 20 items passed, 282 s
   OPEN  clocks       14 of 16 items passed, 427 s
           fail slew/func/tt_025C_1v80: 171.73 ps (at most 150), u_depth.new_sample[4]$_DFF_P_/CLK; 3 of 4129 pins over
   PASS  lvs          11 of 11 items passed, 955 s
   PASS  drc          3 of 3 items passed, 1648 s
   SIGNOFF OPEN lfr_engine (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   [xcheck] PASS
   [xcheck] PASS      (--bench ready_edge)
   [scan_shift] PASS
   [check_floorplan] all PASS
   [make] signoff passed

The port skew item reads ``0.4156 ns (at most 0.5),
u_core_reset_sync.second_stage$_DFF_P_/CLK at 4.284, mean 3.868; 0 of 158
port registers over``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-3``
     - ``release-5``
   * - Setup slack, func, ss_100C_1v60
     - +0.461 ns
     - +0.457 ns
   * - Setup slack, shift, ss_100C_1v60
     - +10.004 ns
     - +10.004 ns
   * - Hold and removal slack, worst mode, ff_n40C_1v95
     - +0.040 ns
     - +0.041 ns
   * - Registers on port paths, farthest from the mean (clk)
     - 0.516 ns, missed
     - 0.416 ns
   * - Clock pins over 150 ps at tt_025C_1v80
     - 4 (225 ps)
     - 3 (172 ps)
   * - Pins over the slew limit at ss_100C_1v60
     - 11 (worst 0.562 ns)
     - 7 (worst 0.559 ns)
   * - Static IR drop
     - 0.90% (16.2 mV)
     - 0.90% (16.2 mV)
   * - Power, workload at tt_025C_1v80
     - 128.8 mW
     - 128.9 mW
   * - Placed cells, cell area, utilisation_pct
     - 79,001, 547,656 um2, 46.6
     - 79,007, 548,133 um2, 46.6
   * - DRC, LVS, antennas, router markers
     - clean
     - clean

What still fails
----------------

* Clock-pin slew at typical: the twin driver of the slow ``u_depth`` leaf
  brought its three far registers from 0.32 to 0.26 ns at ss_100C_1v60 on
  this flow's extraction, and sign-off reads 172 ps at tt_025C_1v80.
* Slew at ss_100C_1v60: the inputs of two clock buffers on long branch nets
  (0.559 and 0.543 ns), which the tree stage's twins cannot halve, and data
  pins at the end of long nets, tile bank ``din0`` among them, which this
  flow's extraction reads at 0.46 to 0.47 ns.
