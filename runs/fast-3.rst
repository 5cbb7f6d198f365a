Run fast-3: every class of the speed grade above +0.12 ns at global route
=========================================================================

The speed grade ``lfr_engine_fast`` from synthesis with the flow files of
commit b812e4e: the 0.3 ns repair margin, the placement anchors
(``flow/anchors.tcl``), global route reading its constraints after the
routes' wires (run ``stage-order``), and the flow's mode without the raw
reset's paths through the scan bypass (design review row R38). The run was
``make VARIANT=fast global_route THREADS=8`` in an empty build folder,
beside run ``compact-4`` at 7 threads, then ``make VARIANT=fast
path_classes`` at 3 threads a session. ``fast-3-classes.rst``, which ``make
class_table`` wrote, holds every class against run ``fast-1``.

.. code-block:: text

   [make] synth done in 87 s
   [make] place done in 1028 s
   [make] repair done in 80 s
   [make] detail_place done in 76 s
   [make] cts done in 392 s
   [make] global_route done in 1002 s
   [anchors] anchor loader    28 registers held in (50 608) to (300 918)
   [anchors] anchor credit    17 registers held in (2091 1325) to (2341 1476)
   [place] worst setup slack 0.216 ns, total 0.000 ns
   [detail_place] worst setup slack 0.474 ns, total 0.000 ns, worst hold slack -0.086 ns
   [cts] after repair: setup slow 0.340 ns (total 0.000), setup fast 3.217 ns, hold fast 0.096 ns (total 0.000), hold slow 0.319 ns
   [global_route] after global routing: setup slow -0.889 ns (total -37.264), setup fast 3.085 ns, hold fast 0.082 ns (total 0.000), hold slow 0.404 ns
   [global_route] after antenna repair: setup slow 0.122 ns (total 0.000), setup fast 3.071 ns, hold fast 0.102 ns (total 0.000), hold slow 0.442 ns
   Design area 3282467 um^2 47% utilization.
   Total          2846241        387315           13.61%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3600551 um

The stage's own worst slack, +0.122 ns with both corners loaded, equals
``path_classes``'s in ``func`` at ss_100C_1v60 alone. Hold is +0.078 ns at
ff_n40C_1v95 in ``func`` and shift setup +7.852 ns. Global route had no
overflow; cell area is 0.16% above run ``fast-1``'s and the wire 1.2%
longer.

.. image:: fast-3-units.png
   :width: 100%

Slack by class
--------------

.. list-table:: Setup by path class at ss_100C_1v60 in ``func``, global route parasitics (ns)
   :header-rows: 1

   * - Class
     - fast-1
     - fast-3
     - Worst path in fast-3: logic + buffers, fan-out, distance
   * - Lane registers to lane registers
     - -0.019
     - +0.122
     - 28 + 5, 5, 619 um
   * - Depth select's stored words into the output FIFO
     - +0.300
     - +0.275
     - 10 + 18, 9, 2629 um
   * - Depth select into the depth write data
     - +0.580
     - +0.284
     - 10 + 20, 9, 2351 um
   * - Depth select's new cost and sample into the output FIFO
     - +0.111
     - +0.291
     - 14 + 13, 9, 2350 um
   * - Tap registers into the lanes
     - +0.074
     - +0.304
     - 23 + 5, 6, 460 um
   * - Sequencer registers to sequencer registers
     - +0.059
     - +0.323
     - 21 + 8, 6, 529 um
   * - View stream into the loader
     - +0.073
     - +0.328
     - 11 + 2, 5, 359 um
   * - Advance decision from ``out_credit``
     - +0.012
     - +0.374
     - 6 + 5, 9, 1760 um
   * - ``out_credit`` into the sequencer's margin
     - +0.595
     - +0.730
     - 6 + 5, 9, 1615 um
   * - Crossbar into the tap registers
     - +0.361
     - +0.823
     - 6 + 14, 21, 1777 um
   * - SRAM read data into registers
     - +0.841
     - +0.889
     - 1 + 8, 2, 1414 um
   * - Advance decision from its registered state
     - +3.351
     - +2.101
     - 5 + 9, 21, 2244 um

Every port's worst path (slack, the reference register's and the capturing
register's clock arrival in ns):

.. code-block:: text

   0.328   5.325   4.854   0.471  view_valid -> u_loader.beat_row[3]$_DFFE_PN0P_/D
   0.374   5.325   4.704   0.621  out_credit -> u_sequencer.gen_bank[4].bank_start_allowed$_DFF_PN0_/D
   1.467   5.325   4.745   0.580  scan_in[5] -> gen_lane[8].u_lane.sum[12]$_SDFF_PP0_/SCD
   1.644   5.276   5.325  -0.049  u_core_reset_sync.second_stage$_DFF_P_/Q -> view_ready
   1.973   5.325   4.884   0.441  view_data[32] -> u_loader.write_data[32]$_DFF_P_/D
   2.309       -       -       -  rst_n -> u_core_reset_sync.first_stage$_DFF_P_/D (delay bound)
   2.388   5.325   4.906   0.419  view_first -> u_loader.write_address[4]$_SDFF_PP0_/D
   3.554   5.303   5.325  -0.022  u_output.out_data[21]$_DFFE_PN0P_/Q -> out_data[21]

The tree is the base's stage on this placement: ``clk`` reaches its
registers at a mean of 5.071 ns with the global routes' parasitics at
ss_100C_1v60, and the balancing put 269 delay cells into the two trees
(131, 11, 38, 80 and 9 in the rounds of ``clk``). The project's own tree
targets (3.5 ns, 60 cells) are not met here, as in the base.

The flow's mode without the bypass paths
----------------------------------------

``scripts/compare_constraints.sh d449c9a`` on run ``release-10``'s base
database wrote the constraints of the commit before b812e4e and of b812e4e
through the timer:

.. code-block:: text

   lfr_engine func: identical to d449c9a (497 lines)
   lfr_engine shift: identical to d449c9a (494 lines)
   lfr_engine flow: DIFFERS from d449c9a

In the flow's mode the false path from ``rst_n`` now ends at
``view_ready`` and at every register's asynchronous reset pin, 439 pins.

What followed
-------------

Every class is at or above +0.12 ns at global route with no overflow, the
condition for detailed routing. The grade was built on to its sign-off in
release 1.3's first start (run ``release-11``), at commit 6737435, whose
flow files are b812e4e's.
