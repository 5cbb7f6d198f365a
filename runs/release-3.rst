Run release-3: the reset changes after freeze, with the new clock tree and ECO
==============================================================================

``make eco`` and then ``make signoff SIGNOFF_FLAGS=--record`` ran in the
working build folder from synthesis on, with every stage's inputs as
committed in 2c45723: the RTL of 58f84bf (review rows R17 and R18), the
frozen outline, the clock tree's branch splits, gap splits and port
register moves, and the ECO that sizes data drivers on extracted wires.
The bench of this run is that of 2c45723; the bench fix of 23631bb came
after it (see Gate-level runs below).

.. image:: release-3-layout.png
   :width: 70%

Flow
----

.. code-block:: text

   [synth] cells 65758 logic_cells 63987 flops 4129
   [floorplan] core size fixed at 3349.26 x 2094.40
   [cts] slew pass 1: 36 clock nets over the limit, 0 drivers upsized, 35 split
   [cts] slew pass 4: 24 clock nets over the limit, 0 drivers upsized, 8 split
   [cts] 11 port registers moved to another leaf
   [cts] repaired clk at slow: register insertion delay mean 4.053 ns, from 3.292 to 4.658 ns (spread 1.367 ns)
   [cts] repaired clock cells: worst input slew 0.456 ns
   [cts] after repair: setup slow 0.121 ns (total 0.000), setup fast 3.841 ns, hold fast 0.098 ns (total 0.000), hold slow 0.441 ns
   [global_route] global routing finished without overflow
   [global_route] after antenna repair: setup slow 0.066 ns (total 0.000), setup fast 3.513 ns, hold fast 0.103 ns (total 0.000), hold slow 0.494 ns
   [detail_route] 0 routing violations
   [eco] routed: setup slow 0.384 ns (total 0.000), setup fast 3.441 ns, hold fast 0.051 ns (total 0.000), hold slow 0.408 ns
   [eco] 16 leaves with port registers more than 0.3 ns before the mean of 3.694 ns
   [eco] routed: 21 slew and 0 capacitance misses
   [eco] slew round 1: 9 drivers over the limit, 9 upsized
   [eco] 61 nets to route again

Clock tree 3 minutes, global route 10, detailed route 30 and the ECO 7 at
eight threads. The tree spreads ``clk`` over 1.37 ns at ss_100C_1v60 (2.11
ns in release-2), and its worst clock-cell input slew is 0.46 ns (0.94).

Sign-off
--------

.. code-block:: text

   FAIL  gatesim      0 of 20 items passed, 276 s
           fail synth/test=workload: fails from seed3, ones: BENCH FAIL, after: cycle 10000: 312 of 960 beats, 0 errors
   OPEN  electrical   17 of 19 items passed, 263 s
           fail slew/func/ss_100C_1v60: 11 pins over; worst gen_tile_bank[4].u_tile_bank.u_macro/din0[29] 0.5618 ns (at most 0.5), clock_split_buffer_32/A 0.5585 ns (at most 0.5)
   PASS  slack        48 of 48 items passed, 264 s
   OPEN  clocks       13 of 16 items passed, 406 s
           fail port_skew/func/ss_100C_1v60/clk: 0.51591 ns (at most 0.5), u_output.out_data[19]$_DFFE_PN0P_/CLK at 4.384, mean 3.868; 2 of 158 port registers over
           fail slew/func/tt_025C_1v80: 224.93 ps (at most 150), u_depth.new_sample[4]$_DFF_P_/CLK; 4 of 4129 pins over
   PASS  lvs          11 of 11 items passed, 1000 s
   PASS  drc          3 of 3 items passed, 1931 s
   SIGNOFF FAIL lfr_engine (not signed off): 26 passed; failed: gatesim; open: clocks, electrical
   [xcheck] PASS
   [xcheck] PASS      (--bench ready_edge)
   [scan_shift] PASS
   [check_floorplan] all PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-2``
     - ``release-3``
   * - Setup slack, func, ss_100C_1v60
     - +0.119 ns
     - +0.461 ns
   * - Setup slack, shift, ss_100C_1v60
     - +10.058 ns
     - +10.004 ns
   * - Hold and removal slack, worst mode, ff_n40C_1v95
     - +0.008 ns
     - +0.040 ns
   * - ``view_ready`` from the core reset synchronizer, output setup at ss_100C_1v60
     - not a timed path
     - +2.507 ns
   * - Registers on port paths, farthest from the mean
     - 0.537 ns
     - 0.516 ns
   * - Clock pins over 150 ps at tt_025C_1v80
     - 4 (289 ps)
     - 4 (225 ps)
   * - Pins over the slew limit at ss_100C_1v60
     - 75 (worst 1.342 ns)
     - 11 (worst 0.562 ns)
   * - Static IR drop
     - 0.88% (15.9 mV)
     - 0.90% (16.2 mV)
   * - Power, workload at tt_025C_1v80
     - 126.6 mW
     - 128.8 mW
   * - Placed cells, cell area, utilisation_pct
     - 79,571, 554,125 um2, 46.7
     - 79,001, 547,656 um2, 46.6
   * - DRC, LVS, antennas, router markers
     - clean
     - clean

Gate-level runs
---------------

The bench counted an ``out_valid`` high in the two cycles after ``rst_n``
first falls as a beat. With the core reset now asserted at the second
edge, those cycles show the power-up state, and the gate-level runs from
the random start seed3 and from all ones saw 962 beats for 960. Commit
23631bb counts beats only once the core has been in reset.
``signoff run --only bench,gatesim`` at 23631bb, on this run's netlists:
bench 14 of 14 and gatesim 20 of 20 passed.

What still fails
----------------

* Port skew: two output registers (``u_output.out_data[17]`` and ``[19]``)
  arrive 0.516 ns after the mean. At the tree they were 0.40 ns late, and
  no leaf of the free tree within 150 um was 0.1 ns earlier.
* Clock-pin slew at typical: four ``u_depth`` registers on one leaf, whose
  net took port registers moved onto it after its slew split.
* Slew at ss_100C_1v60: tile bank ``din0`` pins at the end of long
  write-data nets, which this flow's extraction read at 0.50 ns against
  sign-off's 0.56, and branch buffer inputs of the clock tree left over
  after the split passes (single loads on long wires).

Commit 47bf4d2 and 5e1f839 answer these: port register moves before a last
pair of split passes, a leaf with late port registers fed one buffer
higher, and the ECO judging data slews against 0.42 ns.
