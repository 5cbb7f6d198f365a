Run compact-3: depth banks against the east column, to sign-off
================================================================

Runs ``compact-1`` and ``compact-2`` overflowed at global route round
depth bank 0, whose west edge is where every route between the lanes and
the band's east end enters the strips above and below the depth banks.
Commit 18db20d moved the depth banks east: bank 1 (MY) flush with the east
column's east edge at x = 2502.28 um, bank 0 (R0) one 60 um channel west of
it at x = 1962.50 um, and soft blockages 30 um either side of the strips'
west mouths. Column 2's read edge west of x = 1962.50 um now faces the open
band, and the strips are 920 um long instead of 1,223 um. Placement starts
each unit where the data flow puts it, as in ``compact-2``.

The run is ``make signoff_compact`` at 7 threads from an empty
``build/lfr_engine_compact`` at commit 18db20d, the flow through global
route first and the rest in a second make call on the same folder.

.. image:: compact-3-placed-units.png
   :width: 100%

The lanes lie in order from west to east in the band west of the depth
banks, none in the strips. The sequencer settled just west of depth bank 0,
between the lanes and the strips' south mouth, rather than on the clock's
channel where it started.

Placement and tree
------------------

.. code-block:: text

   [place] worst setup slack 1.720 ns, total 0.000 ns
   [detail_place] worst setup slack 1.668 ns, total 0.000 ns, worst hold slack -0.076 ns
   [cts] 79 register clock gates split into 618 leaf gates of at most 7 registers
   [cts] tree clk at slow: register insertion delay mean 5.057 ns, from 4.913 to 5.182 ns (spread 0.269 ns)
   [cts] tree clock cells: worst input slew 0.445 ns, 2 over 0.4 ns
   [cts] after repair: setup slow 0.430 ns (total 0.000), setup fast 4.181 ns, hold fast 0.097 ns (total 0.000), hold slow 0.366 ns

Global route
------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            393628        147729           37.53%             0 /  0 /  0
   met2            557317        152245           27.32%             0 /  0 /  0
   met3            448493        100112           22.32%             0 /  0 /  0
   met4            345179         20958            6.07%             0 /  0 /  0
   Total          1744617        421044           24.13%             0 /  0 /  0
   [global_route] after antenna repair: setup slow 0.099 ns (total 0.000), setup fast 3.959 ns, hold fast 0.102 ns (total 0.000), hold slow 0.354 ns

``make VARIANT=compact strip_demand`` counts the nets whose global routes
cross the middle of depth bank 0 in each strip:

.. list-table::
   :header-rows: 1

   * - Strip
     - met1 tracks
     - met3 tracks
     - ``compact-2`` (met1 + met3)
     - ``compact-3`` (met1 + met3)
   * - South, 120.00 um
     - 352
     - 176
     - 149 + 127
     - 76 + 39
   * - North, 128.56 um
     - 378
     - 189
     - 173 + 147
     - 114 + 61

The routes are 4.02 m long against the base's 3.56 m in run
``release-9``: the lanes now spread along 1.9 mm of band where the base
clumps them, and the strips add detours.

Detailed route and timing ECO
-----------------------------

.. code-block:: text

   [detail_route] antenna check 1 of 4: 77 nets break the rule
   [detail_route] antenna check 2 of 4: 2 nets break the rule
   [detail_route] antenna check 3 of 4: 0 nets break the rule
   [detail_route] 0 routing violations
   [make] detail_route done in 3621 s
   [eco] routed: 19 slew and 0 capacitance misses
   [eco] antenna check 1 of 4: 3 nets break the rule
   [eco] antenna check 2 of 4: 0 nets break the rule
   [make] eco done in 1225 s

The stage times at 7 threads were 927 s for placement, 368 s for the tree,
529 s for global route, 3,621 s for detailed route and 1,225 s for the
timing ECO.

.. image:: compact-3-units.png
   :width: 100%

.. image:: compact-3-clock-tree.png
   :width: 100%

.. image:: compact-3-layout.png
   :width: 100%

Routed figures
--------------

``flow/final_report.tcl`` on the final database, one corner a session with
the kit's extraction of that corner:

.. code-block:: text

   func ss_100C_1v60: setup 0.256 ns (total 0.000), hold 0.336 ns (total 0.000)
   setup 1: 0.256 ns from out_credit to u_sequencer.gen_bank[2].bank_start_allowed$_DFF_PN0_/D
   func ff_n40C_1v95: setup 3.982 ns (total 0.000), hold 0.084 ns (total 0.000)
   shift ss_100C_1v60: setup 10.043 ns (total 0.000), hold 0.336 ns (total 0.000)
   clock cells: 1342, worst input slew 0.367 ns at clk_tree_2_3/A, 0 over 0.4 ns
   delay cells (clkdlybuf4s and balancing clkbuf_1): 267
   clk: mean arrival 4.876 ns, port registers farthest -0.174 ns from it
   clk: 4125 register and SRAM clock pins from 4.701 to 5.046 ns, spread 0.344 ns
   clock pins: worst slew 0.110 ns at gen_lane[3].u_lane.low_square[14]$_DFF_P_/CLK (tt_025C_1v80)

The worst paths into each unit at ss_100C_1v60, from a session with that
corner's extraction:

.. list-table::
   :header-rows: 1

   * - Into
     - Slack
     - From
   * - Sequencer (advance decision)
     - +0.256 ns
     - ``out_credit``
   * - Output FIFO
     - +1.053 ns
     - the depth select's stored words
   * - Depth select
     - +1.171 ns
     - its own stored words
   * - Lanes
     - +1.659 ns
     - their own registers
   * - Read registers
     - +1.799 ns
     - bank 4's ``dout1``

The advance decision is the worst path, at +0.256 ns against +0.999 ns in
the base's run ``release-9``. Depth bank 0 covers the band's end of the
read-address channel between columns 2 and 3, so that path now runs
through the strips, and the sequencer settled just west of depth bank 0.

Sign-off
--------

``signoff run signoff/lfr_engine_compact.toml`` on the final database,
started once the GDS was written (20:16 to 21:04 UTC), beside the views and
reports of the same make call:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 807 s
   PASS  rtl          7 of 7 items passed, 1178 s
   PASS  lvs          11 of 11 items passed, 1527 s
   PASS  drc          3 of 3 items passed, 2391 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lfr_engine_compact: run once with --record, and commit it
   SIGNOFF FAIL lfr_engine_compact (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The make call's own sign-off run (``build/signoff/compact``, 20:27 to
21:08 UTC) read the same verdict, and its project's checks all passed
(four-state reset, ready edge, scan shift, floorplan), so it ended with
``[make] signoff_base failed: signoff``.

Every design check passed. The ``record`` check fails because the
derivative has no row in ``runs/signoff.csv`` yet, which a run with
``--record`` writes. That is left to the release run, so the derivative is
not signed off by this run. Run ``release-10`` (commit ac98985) rebuilt
the same layout, file for file, wrote the derivative's row and read
``SIGNOFF PASS lfr_engine_compact`` on it, release bars included.

.. list-table:: Sign-off figures against the base's run ``release-9``
   :header-rows: 1

   * - Figure
     - ``compact-3``
     - ``release-9`` base
   * - Die area
     - 5,479,197 um2
     - 7,128,454 um2
   * - Setup, func, ss_100C_1v60
     - +0.256 ns
     - +0.720 ns
   * - Hold, ff_n40C_1v95
     - +0.084 ns
     - +0.076 ns
   * - ``clk`` mean insertion, ss_100C_1v60
     - 4.876 ns
     - 4.685 ns
   * - ``clk`` spread
     - 0.344 ns
     - 0.416 ns
   * - Port registers from the mean arrival
     - 0.174 ns
     - 0.209 ns
   * - Clock power, tt_025C_1v80
     - 13.87 mW
     - 14.84 mW
   * - Power on the workload
     - 136.8 mW
     - 125.2 mW
   * - IR drop
     - 0.90%
     - 0.86%
   * - Routed wire length
     - 3.02 m
     - 2.73 m
   * - Placed cells
     - 79,880
     - 79,009

Power rises with the wire: the lanes spread along 1.9 mm of band, and the
strips add detours. The project's own checks on the final database passed:
the scan shift simulation through all nine chains and the floorplan check's
20 items.

Not checked in this run: the release bars, which need the record, and the
derivative's hand-off views beyond their manifest.
