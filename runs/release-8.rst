Run release-8: both revisions from a clean checkout
===================================================

A clone of the repository with an empty build folder ran::

    make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--record

which builds and signs off the base and the ECO revision, each followed by
the project's own checks. The build folder was empty at the first start,
with commit d42b187. The run was restarted three times in the same
checkout, each time after a change that only later stages read; make then
reran only the stages whose inputs had changed in content:

.. list-table:: Starts
   :header-rows: 1

   * - Commit
     - What changed
     - Stages that ran
   * - d42b187
     - first start, empty build folder
     - synthesis of both revisions to the repair stage
   * - 0f6ebed
     - the ECO revision's timing ECO holds the base's cells (run
       ``eco-trial-6``); only the Makefile and ``flow/eco.tcl``
     - detailed placement (the stage in progress at the stop, run
       again), clock tree, global route, detailed route
   * - 3949273
     - ``flow/eco.tcl`` again, pulled before the timing ECO stage
     - timing ECO, views, final report and the ECO revision's stages up
       to its functional ECO; the sign-off step stopped with ``SIGNOFF
       ERROR: CI and releases compare figures with the record; write it in
       a run of your own``, since ``--release`` had been given with
       ``--record``
   * - 697442c
     - ``flow/eco.tcl``: a driver within the slew target gets a repeater,
       not a larger size (below)
     - the base's timing ECO onwards, both revisions' sign-off and own
       checks

So every stage's inputs are those of commit 697442c. Every stage ran at 12
threads.

Base revision
-------------

.. list-table:: Flow figures, mode ``flow``, setup at ss_100C_1v60 and hold at ff_n40C_1v95
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Note
   * - Synthesis
     - not timed
     - not timed
     - 65,758 cells, 4,129 flip-flops, 83 s
   * - Placement and repair
     - +1.351
     -
     - placement 1,307 s
   * - Tree and its repair, global routes
     - +0.139
     - +0.080
     - ``clk`` spread 0.571 ns, worst clock-cell input 0.340 ns, 380 s
   * - Global route, after repair and antennas
     - +0.074
     - +0.099
     - no overflow, 971 s
   * - Detailed route, extracted
     - +0.500
     - +0.041
     - 0 routing violations, 0 antenna nets after two repairs, 3,038 s
   * - Timing ECO
     - +0.500
     - +0.051
     - 8 drivers upsized, 31 repeaters, hold buffers; 0 slew misses at
       every corner once extracted again

The timing ECO's first version in this run (commit 3949273) upsized a
buf_12 that drove a tile bank's ``din0[2]`` 458 um away: its own output was
0.337 ns and the pin 0.460 ns, over the step's margin of 0.45 ns.
Legalization moved the larger cell, the net was routed again, and the final
extraction read the pin at 0.563 ns (``make final_report``, one slew miss).
Commit 697442c leaves a driver whose own output is within the 0.35 ns
target for a repeater; the stage then upsized 8 drivers and put 31
repeaters, and the final report reads no slew miss at any corner.

The sign-off command on ``signoff/lfr_engine.toml`` read, in 3,462 s of
DRC and under half an hour for the rest::

    PASS  electrical   19 of 19 items passed, 683 s
    PASS  ir           2 of 2 items passed, 1175 s
    PASS  lvs          11 of 11 items passed, 1966 s
    PASS  drc          3 of 3 items passed, 3462 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lfr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed after it: the four-state reset check and
the ready edge check (``XCHECK PASS`` twice), the scan shift simulation
through all nine chains of ``final.odb`` (4,129 flip-flops) and the
floorplan check (``[make] signoff_base passed``; the Verilator build of the
shift bench took 331 s).

.. list-table:: Base, flow against sign-off (``make final_report`` and ``report.json``)
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
     - Limit or target
     - ``release-7``
   * - Setup WNS, func, ss_100C_1v60
     - +0.501 ns
     - +0.5007 ns
     - 0
     - +0.683 ns
   * - Setup WNS, shift, ss_100C_1v60
     - +10.088 ns
     - +10.0883 ns
     - 0
     - +10.087 ns
   * - Hold WNS, ff_n40C_1v95, both modes
     - +0.051 ns
     - +0.0507 ns
     - 0 (flow target 0.03)
     - +0.055 ns
   * - Slew misses, every corner
     - 0
     - 0 (electrical 19 of 19)
     - 0.5 ns
     - 0
   * - Worst clock pin slew, tt_025C_1v80
     - 0.116 ns
     - 116.3 ps
     - 150 ps (135 ps target)
     - 114.7 ps
   * - Worst clock-cell input slew, ss_100C_1v60
     - 0.288 ns (``clk_tree_1_0/A``)
     - not a figure of sign-off
     - 0.4 ns target
     - 0.48 ns (``ring_clk_tree_0_0/A``)
   * - Port registers against the mean, ss_100C_1v60
     - +0.268 ns
     - 0.268 ns (``port_skew_ns``)
     - 0.5 ns
     - 0.393 ns
   * - ``clk`` spread over register and SRAM clock pins, ss_100C_1v60
     - 0.499 ns (5.306 to 5.805)
     - 0.499 ns (``clock_skew_ns``)
     - 0.6 ns target
     - 0.665 ns
   * - ``clk`` mean insertion, ss_100C_1v60
     - 5.537 ns
     - 5.537 ns (``clock_latency_ns``)
     -
     - 5.550 ns
   * - ``ring_clk`` spread, ss_100C_1v60
     - 0.158 ns
     - 
     -
     -
   * - Placed cells, utilisation
     -
     - 79,694, 46.9%
     - 70,000 synthesized
     - 79,857, 46.9%
   * - IR drop, power on the workload
     -
     - 0.95% (17.2 mV), 135.5 mW (52.9 mW SRAMs)
     - 3%
     - 0.96%, 135.6 mW

The worst clock-cell input was read on ``final.odb`` with the slow
extraction in an OpenROAD session that was not committed, over the 1,885
clock buffers, delay cells and clock gates of both trees, as the tree
stage's own report does on estimates.

Setup paths, func, ss_100C_1v60 (``make final_report``):

.. list-table::
   :header-rows: 1

   * - Slack
     - Start
     - End
     - What limits it
   * - +0.501
     - ``out_credit``
     - ``u_sequencer.gen_bank[2].bank_start_allowed``
     - The output link's 4.8 ns budget counts from the mean arrival of
       ``clk``; the capture leaves of banks 2 and 3 arrive 0.2 ns earlier
       than those of banks 0 and 1 (required 16.40 against 16.60 ns)
   * - +0.501
     - ``out_credit``
     - ``u_sequencer.gen_bank[3].bank_start_allowed``
     - the same
   * - +0.675
     - ``view_valid``
     - ``u_loader.fill_free``
     - The view stream's 5.4 ns budget, from the mean
   * - +0.702
     - ``out_credit``
     - ``u_sequencer.gen_bank[1].bank_start_allowed``
     - the output link's budget
   * - +0.702
     - ``out_credit``
     - ``u_sequencer.gen_bank[0].bank_start_allowed``
     - the output link's budget

The new tree costs 0.18 ns of setup against ``release-7`` (+0.683 ns),
on the same kind of path, from ``out_credit`` to the start flags of the
banks. The mean insertion of ``clk`` is the same (5.537 against 5.550 ns),
so the budget's origin hardly moved; the capture leaves of banks 2 and 3
now arrive 0.2 ns before those of banks 0 and 1. The split of the loss
between the capture clock and the data path was not analysed further.

Hold paths, ff_n40C_1v95, both modes: +0.051 ns from
``u_gather.bottom_taps[12]`` to the scan input of
``u_gather.read_fraction_y[0]``, +0.053 ns from
``gen_lane[0].u_lane.top_level[4]`` to the scan input of
``gen_lane[1].u_lane.bottom_level[9]``, then +0.081 and +0.082 ns on scan
links in the lanes and +0.082 ns from ``u_gather.select_first`` to the
scan input of ``u_sequencer.issue_tag[11]``: scan links between
neighbours on leaves of different delay, which the timing ECO buffers to
its hold margin of 0.05 ns.

TBD_RELEASE_BASE

ECO revision
------------

TBD_ECO

Pictures
--------

``release-8-units.png`` (cells by unit on ``final.odb``, without fill),
``release-8-clock-tree.png`` (the tree on ``cts.odb``) and
``release-8-layout.png`` (the filled layout) are the base's.
