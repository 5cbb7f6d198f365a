Run clock-4: trunk repeaters on paths off the macros
====================================================

Trial ``g1`` of run ``clock-3`` balanced the tree on global routes and
gave a ``clk`` spread of 0.400 ns routed and extracted, but sign-off failed
electrical on one pin::

    fail slew/func/ss_100C_1v60: 1 pins over; worst ring_clk_tree_0_0/A 0.5841 ns (at most 0.5)

This run found the cause on trial ``g1``'s final database and tried the
fix on the clock tree stage alone, from the detailed placement of run
``release-7`` (the same placement that run ``release-8`` builds again), at 4
threads.

Cause
-----

``ring_clk`` enters at the south edge at x = 787 um, between tile banks 0
and 1. The first trunk edge runs 892 um (Manhattan) from the root buffer
to ``ring_clk_tree_0_0`` at (1273, 500), just above tile bank 1. The stage
put its one repeater on the straight line, at (1030, 257), which is inside
tile bank 1; ``open_point`` moved it out below the bank, to (1031, 68).
From there the wire has no way north across the bank: the routed net
``ring_clk_tree_0_0_repeat_1_net`` runs 224 um west on met1, 470 um up the
channel on met2 and 466 um east on met1, about 1,160 um on the two thinnest
layers, with 0.209 pF of wire. At ss_100C_1v60 with trial ``g1``'s
extraction, the repeater's output slew is 0.293 ns and its load's input
0.576 ns (sign-off 0.5841 ns). The tree stage read it at 0.413 ns on its
global routes, and the repair after the tree at 0.340 ns.

Fix (commit ef188da)
--------------------

Each edge of the upper tree now takes a path: the straight line, the two
L-shaped paths, or a path up or down one of the three channels between
bank columns, whichever runs least over macros and the hard keep-out
(sampled every 10 um), then the shortest. The edge's length along that
path sets its repeaters, which stand evenly along it. The channels carry
soft blockages, which keep the placer's logic out; they are not counted
as obstacles here. The child's point is first moved clear of the macros,
as its buffer is.

Figures
-------

Tree stage of ``flow/cts.tcl``, on global routes, at ss_100C_1v60 unless
stated. Trial ``t5`` was a first try, which put repeaters on the straight
line or an L-shaped path and counted the channels' soft blockages as
obstacles: it chose the path along the south edge and then north across
tile bank 1, and left the repeater at (1232.8, 13.6), south of the bank
again. Trial ``t6`` is the stage of commit ef188da. Trial ``g1`` (commit
a86663a) read the same as ``t5`` at this stage, but for the ring trunk:
worst clock-cell input 0.413 ns at ``ring_clk_tree_0_0/A``, 4 over 0.4 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - t5 (first try)
     - t6 (ef188da)
   * - Ring trunk, level 0 edge
     - 892 um, 1 repeater at (1232.8, 13.6) after legalization
     - 967 um along the channel at x = 783, 1 repeater
   * - Ring trunk, level 1 edge
     - 379 um, no repeater
     - 926 um along the channel at x = 1526, 1 repeater
   * - ``clk`` longest edge at levels 5, 7 and 8
     - 545, 618, 550 um
     - 1291, 879, 740 um
   * - Delay cells put in by balancing (``clk``)
     - 364
     - 506
   * - Worst clock-cell input slew, tree
     - 0.406 ns (``ring_clk_tree_1_0/A``), 2 over 0.4 ns
     - 0.328 ns, none over 0.4 ns
   * - ``clk`` insertion, tree
     - 5.476 ns mean, spread 0.318 ns
     - 5.784 ns mean, spread 0.320 ns
   * - ``ring_clk`` insertion, tree
     - 2.471 ns mean, spread 0.114 ns
     - 2.351 ns mean, spread 0.090 ns
   * - ``clk`` after repair
     - 5.748 ns mean, spread 0.553 ns, port registers +0.345 ns
     - 6.040 ns mean, spread 0.571 ns, port registers +0.380 ns
   * - Setup after repair (slow)
     - +0.300 ns
     - +0.139 ns
   * - Hold after repair (fast)
     - +0.098 ns
     - +0.080 ns

The fix takes the ring trunk through the channels and keeps every clock
cell's input under 0.4 ns on the global routes. It costs 0.3 ns of
insertion delay and 142 more delay cells, and 0.16 ns of setup slack at
the tree stage; routed, trial ``g1`` gained 0.3 ns over this stage's
figure. Neither trial was routed; run ``release-8`` builds the fix from a
clean checkout.
