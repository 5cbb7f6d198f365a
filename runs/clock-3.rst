Run clock-3: the tree's estimates against the extraction
=========================================================

Run ``release-6`` reported one port register 0.775 ns before the mean
arrival of ``clk`` at ss_100C_1v60, and a mean insertion of 4.13 ns where
the tree stage had estimated 6.0 ns. This run looked for the cause on that
run's ``final.odb``, and tried a tree balanced on the global routes' wires.

The naming fault
----------------

Reading ``final_slow.spef`` into ``final.odb`` gave over a thousand lines of::

    [WARNING STA-1652] build/lfr_engine/final_slow.spef line 672146, pin clk_tree_8_134:20 not found.

The 1,651 nets that ``new_buffer`` had named after their buffer (the clock
tree and the scan enable's tree) lost their wires' nodes, so the timer read
them with part of their parasitics. The 4.13 ns and the -0.775 ns came from
that reading, not from the layout. With the nets renamed with the ``_net``
suffix of commit ef588ba and extracted again with the same rules, the same
layout reads, from ``make final_report``'s session at ss_100C_1v60:

.. list-table:: ``final.odb`` of run ``release-6``, ss_100C_1v60, mode ``func``
   :header-rows: 1

   * - Figure
     - Clashing names
     - Renamed nets
     - Target
   * - Setup slack
     - +0.570 ns
     - +0.682 ns
     - Above 0
   * - ``clk`` mean arrival
     - 4.131 ns
     - 5.550 ns
     -
   * - Port registers, farthest from the mean
     - -0.775 ns
     - -0.395 ns
     - 0.5 ns (sign-off's)
   * - ``clk`` spread over register and SRAM clock pins
     - not reported
     - 0.670 ns (5.130 to 5.800)
     - 0.6 ns

The port registers are inside sign-off's window. The spread is not inside
the 0.6 ns target.

Estimates against the extraction
--------------------------------

The tree stage balanced the registers to 0.327 ns with wires estimated from
placement (``set_wire_rc -clock`` on met3, scaled for the slow corner). On
the renamed database, the same estimate and the extraction read these
arrivals at the 4,105 register clock pins of ``clk``:

.. list-table:: Register clock pins of ``clk``, ss_100C_1v60
   :header-rows: 1

   * - Parasitics
     - Mean (ns)
     - Spread (ns)
     - Extracted minus this, mean (ns)
     - Standard deviation (ns)
     - Range (ns)
   * - Estimate from placement
     - 6.048
     - 0.327
     - -0.498
     - 0.080
     - -0.895 to -0.348
   * - Estimate from global routes (``global_route.odb``)
     - 5.789
     - 0.507
     - -0.239
     - 0.052
     - -0.439 to -0.124
   * - Extraction, maximum rules
     - 5.550
     - 0.670
     -
     -
     -

The wire delays themselves are small (at most 0.05 ns on the longest
edge). The error is in the cells: a clkbuf_16 that drives a 400 to 800 um
trunk net was estimated up to 0.125 ns slower than extracted, with input
slews of about 0.30 ns against 0.20 ns. The estimate puts every clock wire
on met3 at 0.23 fF per um. Extracted, the 374 clock nets over 20 fF carry
0.75 times their estimated wire capacitance, and single trunk nets from 0.5
to 1.24 times, by the layers and detours that the router gave them. The 708
nets of 5 to 20 fF carry 1.10 times. No single wire RC fits both, and the
error differs from branch to branch, so the balance does not survive
routing. The global routes know each net's layers, and follow the
extraction about half as far off.

The fix: balance on global routes
---------------------------------

The tree stage now routes the design globally once the tree is built and
legalized, and balances on ``estimate_parasitics -global_routing``. Each
balancing round places its delay cells inside an incremental global route,
legalizes them and reads the routes again. The repair that follows the tree
returns to the placement estimate, and the global route stage routes from
scratch as before.

Trial g1
--------

The tree stage of commit 784641d ran on the detailed placement of run
``release-7`` at 3 threads, then the global route and detailed route
stages, and the kit's extraction of the routed database, without the timing
ECO. ``make final_report``'s sessions read:

.. list-table:: Routed and extracted, ``func``, before the timing ECO
   :header-rows: 1

   * - Figure
     - ``release-7`` (placement estimates)
     - Trial g1 (global routes)
     - Target
   * - ``clk`` spread at ss_100C_1v60
     - 0.667 ns (5.134 to 5.800)
     - 0.400 ns (5.103 to 5.503)
     - 0.6 ns
   * - ``clk`` mean arrival at ss_100C_1v60
     - 5.550 ns
     - 5.309 ns
     -
   * - Port registers, farthest from the mean, ss_100C_1v60
     - -0.395 ns
     - -0.192 ns
     - 0.5 ns
   * - ``clk`` spread at tt_025C_1v80
     - 0.379 ns
     - 0.251 ns
     -
   * - Worst clock pin slew at tt_025C_1v80
     - 0.115 ns
     - 0.114 ns
     - 0.135 ns
   * - Setup at ss_100C_1v60
     - +0.682 ns (after the ECO)
     - +0.635 ns
     - above 0
   * - Hold at ff_n40C_1v95
     - +0.054 ns (after the ECO)
     - +0.039 ns
     - 0.03 ns
   * - Slew misses at ss_100C_1v60
     - 1 (before the repeaters of 6951ab9)
     - 6
     - 0

The balanced tree held after routing: the spread read 0.318 ns on global
routes in the tree stage, 0.354 ns on the global route stage's own routes,
and 0.400 ns extracted. Setup at the global route stage lost 0.05 ns
against ``release-7`` (+0.060 ns against +0.111 ns after repair). The
balancing added 366 delay cells. The whole tree stage, its global routing
included, took about eight minutes at 3 threads.

The trial ran at 3 threads, and its routes differ from what ``make`` at 8
threads gives, so its figures stand for the method, not for a release.
The six slew misses are for the timing ECO's repeaters, which the trial
did not run.

.. figure:: clock-3-tree.png
   :width: 100%

   Trial g1's tree in its ``cts.odb`` by level (``make tree_picture``
   with ``BUILD`` set to the trial's folder). Delay cells are orange.

Trial g1 then ran the timing ECO of commit 6951ab9 (4 threads: 15 slew
repeaters, hold +0.070 ns at ff_n40C_1v95 in the flow's reading) and the
sign-off command with ``-D build`` on its folder. Every check that ended
passed but one::

    FAIL  electrical   17 of 19 items passed, 589 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst ring_clk_tree_0_0/A 0.5841 ns (at most 0.5)

The input of the ring clock's first trunk buffer reads 0.584 ns, against
0.48 ns in ``release-7``. It is a clock net, which the timing ECO leaves
alone, and the tree stage's 500 um repeater rule did not split it. DRC was
stopped unfinished at the end of the session. The ring trunk needs a
repeater, or a shorter first edge, before this tree stage can be signed
off.
