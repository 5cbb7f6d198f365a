Run fast-2: the grade's repair margin and placement anchors, at global route
==========================================================================

Two runs of the speed grade ``lfr_engine_fast`` tried the first two steps of
its closure on the base RTL at 10.0 ns, each judged at global route with
``make VARIANT=fast path_classes`` (ss_100C_1v60 setup, ff_n40C_1v95 hold,
global routes' parasitics, one corner a session).

* ``fast-2a``: the repair stages of run ``fast-1``'s placement and scan
  chains again, with the grade's repair margin of 0.3 ns
  (``flow/lfr_engine_fast.tcl``) and the global route stage reading its
  constraints after the routes' wires (run ``stage-order``). Repair, detailed
  placement, the tree and global route ran from ``fast-1``'s ``chains.odb``
  at 7 threads.
* ``fast-2b``: everything from synthesis with ``make VARIANT=fast
  global_route THREADS=8``, with the same margin and the placement anchors of
  ``flow/anchors.tcl``.

Both ran on the flow files of commit 0103687 before it was made: the
anchors' script then had its own copies of ``pin_box`` and the band query,
which the commit moved to ``flow/queries.tcl`` with the same boxes (loader
(50 608) to (300 918) um, credit (2091 1325) to (2341 1476) um in both).

The stages' own lines
---------------------

.. code-block:: text

   fast-2a
   [cts] after repair: setup slow 0.362 ns (total 0.000), setup fast 3.219 ns, hold fast 0.099 ns (total 0.000), hold slow 0.374 ns
   [global_route] after global routing: setup slow -0.732 ns (total -31.766), setup fast 3.019 ns, hold fast 0.090 ns
       final |       1 |     660 |       84 |      3 |    39 |    +0.1% |   -0.172 |       -0.2 |       -0.6 |     14 | u_sequencer.gen_bank\[2\].bank_start_allowed$_DFF_PN0_/D
   [global_route] after antenna repair: setup slow -0.180 ns (total -0.716), setup fast 2.953 ns, hold fast 0.100 ns (total 0.000), hold slow 0.347 ns
   Design area 3279089 um^2 47% utilization.
   [INFO GRT-0018] Total wirelength: 3560786 um                       (13.44%, no overflow)

   fast-2b
   [anchors] anchor loader    28 registers held in (50 608) to (300 918)
   [anchors] anchor credit    17 registers held in (2091 1325) to (2341 1476)
   [place] worst setup slack -0.174 ns, total -0.921 ns
   [cts] after repair: setup slow 0.124 ns (total 0.000), setup fast 3.270 ns, hold fast 0.094 ns (total 0.000), hold slow 0.381 ns
   [global_route] after global routing: setup slow -1.150 ns (total -84.552), setup fast 3.090 ns, hold fast 0.083 ns
       final |       1 |     749 |       94 |      4 |    35 |    +0.1% |   -0.539 |       -0.5 |      -30.0 |    250 | u_output.read_pointer\[2\]$_DFFE_PN0P_/RESET_B
   [global_route] after antenna repair: setup slow -0.540 ns (total -30.427), setup fast 3.066 ns, hold fast 0.097 ns (total 0.000), hold slow 0.315 ns
   Design area 3284963 um^2 47% utilization.
   [INFO GRT-0018] Total wirelength: 3600178 um                       (13.62%, no overflow)

Stage times of ``fast-2b`` at 8 threads, beside run ``compact-4`` at 7:
synthesis 74 s, placement 934, repair 69, detailed placement 67, tree 664,
global route 1,247.

.. image:: fast-2b-units.png
   :width: 100%

The loader's anchored registers stand at the west edge by ``view_valid``
and ``view_first``; the credit margin and the eight bank start flags stand
west of the upper depth bank, 1.1 mm from ``out_credit``, where the lanes'
east end leaves room. The other units stand where they stood in run
``fast-1``.

Slack by class
--------------

Each named class timed from its own start points, setup at ss_100C_1v60 in
``func`` (ns), from ``tables.rst`` of each run's ``make class_table``:

.. list-table:: Setup by path class with global route parasitics, runs ``fast-1``, ``fast-2a`` and ``fast-2b``
   :header-rows: 1

   * - Class
     - fast-1
     - fast-2a
     - fast-2b
     - Worst path in fast-2b: logic + buffers, fan-out, distance
   * - Lane registers to lane registers
     - -0.019
     - +0.133
     - +0.029
     - 20 + 7, 10, 396 um
   * - Advance decision from ``out_credit``
     - +0.012
     - -0.157
     - +0.728
     - 6 + 5, 7, 1630 um
   * - ``out_credit`` into the sequencer's margin
     - +0.595
     - -0.053
     - +1.147
     - 4 + 6, 6, 1671 um
   * - Sequencer registers to sequencer registers
     - +0.059
     - +0.322
     - +0.285
     - 21 + 9, 4, 505 um
   * - View stream into the loader
     - +0.073
     - +0.288
     - +0.370
     - 9 + 4, 5, 956 um
   * - Tap registers into the lanes
     - +0.074
     - +0.358
     - +0.180
     - 21 + 6, 6, 616 um
   * - Depth select's new cost and sample into the output FIFO
     - +0.111
     - +0.322
     - +0.441
     - 13 + 10, 12, 2053 um
   * - Depth select's stored words into the output FIFO
     - +0.300
     - +0.333
     - +0.245
     - 10 + 20, 5, 3175 um
   * - Depth select into the depth write data
     - +0.580
     - +0.629
     - +0.212
     - 16 + 9, 12, 2113 um
   * - Crossbar into the tap registers
     - +0.361
     - +0.358
     - +0.698
     - 11 + 11, 21, 1561 um
   * - Advance decision from its registered state
     - +3.351
     - +3.384
     - +1.523
     - 6 + 12, 16, 2536 um

Hold at ff_n40C_1v95 in ``func``: +0.100 ns in ``fast-2a`` and +0.068 ns in
``fast-2b`` (``view_first`` into ``u_loader.fill_free``, now 956 um from the
pin instead of 2 mm).

What the runs showed
--------------------

* The margin alone (``fast-2a``) lifted every class of logic depth: the
  lanes by 0.15 ns, the sequencer by 0.26, the taps by 0.28, and the view
  stream by 0.22 ns. It could not help the advance decision, which is wire:
  3,475 um from ``out_credit`` to the bank start flags, which placement had
  put with the sequencer 2 mm west of the pin. Timed against the register
  that global route's wires make the mean (run ``stage-order``), the
  decision read -0.157 ns and the margin -0.053 ns, and repair left 14
  endpoints short.
* The anchors (``fast-2b``) took 1.8 mm off the advance decision and lifted
  it to +0.728 ns, the margin to +1.147 ns and the view stream to
  +0.370 ns. The bank start flags' own outputs, now 2.5 mm from the bank
  address registers, have +1.523 ns left.
* ``fast-2b``'s repair at global route failed on a path that sign-off never
  times: with ``scan_mode`` free in the flow's mode the scan bypass of the
  core reset is open, and the bound of one func period on the raw ``rst_n``
  then holds the whole reset tree, 250 register resets, to 10.0 ns. The
  stage's log reads -0.540 ns at ``u_output.read_pointer[2]``'s reset.
  ``path_classes`` in ``func`` reads +0.029 ns worst (the lanes), and in
  ``shift`` the bypass is timed against 50 ns. The repair's effort went to
  the reset tree, and the lanes, the taps and the depth select's write
  data came out 0.10 to 0.42 ns below ``fast-2a``. Commit b812e4e drops
  those paths in the flow's mode only; ``func`` and ``shift`` are
  unchanged.
* Placement before the tree read -0.174 ns in ``fast-2b`` against +0.496 ns
  in ``fast-1``, on the depth select's stored words into the output FIFO
  (``u_depth.stored_words[49]`` to ``u_output.fifo[93]``, 15 logic cells
  and 8 buffers with ideal clocks; the reset paths read +4.14 ns there).
  Repair after placement lifted it to +0.516 ns, and global route left the
  class at +0.245 ns over 3,175 um: the anchors, which hold nothing of the
  depth select or the FIFO, moved them apart.

Next: run ``fast-3``, the commit with the flow mode's reset exception, from
synthesis, with the margin and the anchors.
