Run clock-5: a sized clock tree with fewer levels
===================================================

Release 1.0's clock network took 25.0 mW of the workload's 135.5 mW in
sign-off's power check (run ``release-8``). Its ``power/instances.tsv``,
summed by cell over the clock group that the check lists, reads:

.. list-table::
   :header-rows: 1

   * - Clock cells
     - Count
     - Internal
     - Switching
     - Total
   * - clkbuf_16 (leaves, bottom, upper tree, trunk repeaters)
     - 760
     - 10.82 mW
     - 6.54 mW
     - 17.36 mW
   * - sdlclkp_4 (gate copies)
     - 609
     - 3.08 mW
     - 1.65 mW
     - 4.74 mW
   * - clkdlybuf4s50, s25, s15 and clkbuf_1 (balancing)
     - 508
     - 1.99 mW
     - 0.89 mW
     - 2.88 mW
   * - clkbuf_8 (SRAM leaves)
     - 8
     - 0.06 mW
     - 0.02 mW
     - 0.07 mW

Internal power, which follows the cells' size and count rather than their
load, was 15.9 mW of the 25.0. The upper tree alone held 502 clkbuf_16
above 836 leaf drivers, since every level split in two, and the balancing
put 506 delay cells in to even out 1.6 ns of bare-tree arrivals.

This run changed the tree stage of ``flow/cts.tcl`` and judged each change
on the stage alone, from run ``release-8``'s detailed placement, at 4
threads, on global routes, with ``TREE_TRIAL=1`` (the stage stops after
the tree's report and saves ``cts_tree.odb``). Each trial's clock power is
``flow/clock_power.tcl`` on that database at tt_025C_1v80, with placement
estimates and the workload's activity from run ``release-8``'s sign-off.
On release 1.0's own tree database it reads 26.01 mW, against sign-off's
25.05 mW on the routed, extracted layout: the estimate reads about 4% high.

What changed
------------

* Every clock cell is sized to its load, from the roots down: the smallest
  clkbuf (2, 4, 8, 16) or sdlclkp (2, 4) whose loads see at most 0.20 ns of
  slew at the slow corner (0.15 ns at register and SRAM clock pins).
* A level of the upper tree splits in four where every node's four wires
  add up to at most ``star_limit`` um, and in two elsewhere.
* Bottom groups hold up to 20 leaf drivers within 300 um (8 within 200
  before), repeaters stand every 600 um (500 before), and the trunk's every
  700 um.
* ``make clock_power`` gives the estimate on any stage's database.

Trials
------

Figures at ss_100C_1v60 on global routes unless stated. "Bare" is the
spread of leaf arrivals before the first delay cell.

.. list-table::
   :header-rows: 1

   * - Trial
     - What it tried
     - Bare tree
     - Delay cells
     - ``clk`` insertion, spread
     - Worst clock-cell input
     - Clock power estimate
   * - ``release-8``
     - release 1.0's tree (all levels in two, no sizing)
     - 4.253 to 5.868 ns
     - 506
     - 5.784 ns, 0.320 ns
     - 0.328 ns
     - 26.01 mW (sign-off 25.05 mW routed)
   * - ``t15a``
     - sizing from the leaves up to 0.3 ns on global routes
     - 8.889 to 13.845 ns once rerouted
     - 126
     - 10.165 ns, 4.341 ns
     - 1.494 ns, 762 over 0.4 ns
     - not run
   * - ``t15b``
     - the same on placement estimates, before global routing
     - 8.520 to 13.607 ns
     - stopped
     - stopped
     - stopped
     - not run
   * - ``t15c``
     - sizing from the roots down to 0.2 ns; levels in four below 1.2 mm
     - 4.387 to 5.560 ns
     - 103
     - 5.445 ns, 0.905 ns
     - 0.376 ns
     - 15.77 mW
   * - ``t15d``
     - bottom groups of 20 within 400 um, repeaters every 700 um
     - 4.159 to 5.039 ns
     - 278
     - 4.988 ns, 0.293 ns
     - 0.436 ns, 17 over 0.4 ns
     - 14.54 mW
   * - ``t15e``
     - levels in four below 2.5 mm
     - 3.659 to 4.681 ns
     - 369
     - 4.657 ns, 0.617 ns
     - 0.582 ns, 29 over 0.4 ns
     - 13.72 mW
   * - ``t15i``, ``t15j``
     - each node in four where its own wires allow (600, 900 um)
     - 4.207 to 5.521 ns
     - stopped after 59
     - stopped
     - stopped
     - not run
   * - ``t15k``, ``t15l``
     - sizing each height to the latest arrival of its largest sizes
     - 4.222 to 5.409 ns (``t15l``)
     - 167 (``t15k``)
     - 5.303 ns, 0.707 ns (``t15l``)
     - not read
     - not run
   * - ``t15m``
     - each node in four where its wires allow (600 um), release 1.0's balancing
     - 4.016 to 5.923 ns
     - 523
     - 5.849 ns, 0.292 ns
     - 0.370 ns
     - 17.48 mW
   * - ``t15o``
     - as ``t15d``, repeaters every 600 um, 0.15 ns at the pins, release 1.0's balancing
     - 4.155 to 5.019 ns
     - 249
     - 4.980 ns, 0.233 ns
     - 0.430 ns, 17 over 0.4 ns
     - 15.38 mW
   * - ``t15s``
     - as ``t15o``, bottom groups of 16 within 350 um
     - 4.236 to 5.680 ns
     - stopped after 437
     - stopped
     - stopped
     - not run
   * - ``t15t``
     - as ``t15o``, bottom groups of 20 within 300 um (chosen)
     - 4.022 to 5.046 ns
     - 264
     - 5.012 ns, 0.277 ns
     - 0.412 ns, 2 over 0.4 ns
     - 15.97 mW

Pictures
--------

The trees of trials ``t15t`` (chosen), ``t15e`` (levels in four over wide
spans) and ``t15m`` (each node by its own wires), drawn from their
``cts_tree.odb`` with ``make tree_picture TREE_STAGE=cts_tree``. Every trial
starts from run ``release-8``'s detailed placement, so the cells by unit are
those of ``runs/release-8-units.png`` but for the clock cells.

.. image:: clock-5-t15t-clock-tree.png
   :width: 80%

.. image:: clock-5-t15e-clock-tree.png
   :width: 80%

.. image:: clock-5-t15m-clock-tree.png
   :width: 80%

What the trials showed
----------------------

* Sizing is where the power goes: every sized tree read 13.7 to 17.5 mW
  against 26.0 mW, whatever its shape. The upper tree's clkbuf_16 fell from
  502 to about 140, and 60% of the gate copies take sdlclkp_2.
* Sizing from the leaves up (``t15a``, ``t15b``) chose each cell before the
  cell above it, so each input slew grew as its driver shrank, and the tree
  of mostly clkbuf_2 reached 8.5 to 13.6 ns. From the roots down each cell
  sees its own input slew.
* Shallow trees are slow trees here. Splitting in four over wide spans
  (``t15e``) drove up to 900 um of wire from one clkbuf_16, at 0.5 to 0.7 ns
  a stage and 0.58 ns of slew. Splitting each node by its own wires
  (``t15i`` to ``t15m``) left many parts of one group, whose buffers drive a
  single cell close by: the tree kept 9 levels, with about 140 such buffers
  at each of the last two, and spread 1.9 ns bare.
* A light cell arrives early even at clkbuf_1, so sizing cannot even out a
  tree whose nodes differ in load (``t15k``, ``t15l`` chose the same sizes
  as the slew alone). Delay cells are what balance it.
* Two balancing schemes of this run placed delay cells higher in the tree,
  to serve whole branches with one cell. Both left the latest leaf moving
  later round by round and needed as many cells as release 1.0's scheme
  (``t15k``, ``t15l``); release 1.0's scheme stays.

Targets not met by the tree stage
---------------------------------

* ``clk`` mean insertion: the shallowest trees that kept their slews read
  4.98 to 5.01 ns at this stage (``t15o``, ``t15t``) against the target of
  3.5 ns, and the chosen tree reads 4.685 ns routed and extracted (run
  ``release-9``). The clock enters at the south edge, 1.25 mm from the
  registers' centre, and the sinks near the bank rows lie up to 1 mm
  further out; at 0.35 to 0.45 ns a stage, the 11 stages from the port to
  the latest leaf take about 5 ns. Splitting in four over wider spans
  (``t15e``) saved 0.3 ns but drove too much wire from one buffer.
* Delay cells: 264 in ``t15t`` (265 routed) against the target of 60. The
  bare tree spreads about 1 ns, from nodes that differ in load, and neither
  sizing (``t15k``, ``t15l``) nor cells placed higher in the tree
  (``t15g`` to ``t15l``) evened it out with fewer cells.

The release run built the tree of trial ``t15t``; its figures on the
routed, extracted layout are in ``runs/release-9.rst``.
