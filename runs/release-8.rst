Run release-8: both revisions from a clean checkout
===================================================

A clone of the repository with an empty build folder ran::

    make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--record

which builds and signs off the base and the ECO revision, each followed by
the project's own checks. The build folder was empty at the first start,
with commit d42b187. The run was restarted twice in the same checkout,
and took one more change while it ran, each time a change that only later
stages read; make reran only the stages whose inputs had changed in
content:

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
     - ``flow/eco.tcl`` again, pulled into the checkout while detailed
       routing ran, before the timing ECO stage read it; no restart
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

``make release_base`` then ran the sign-off command with ``--release``
on the same build, against the figures that the recorded run wrote::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lfr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults


ECO revision
------------

The ECO revision's stages ran on the base's final database of this run:
the patched sources and their synthesis (``build/eco/src``,
``build/eco/synth.v``), the functional ECO, the extraction of its routed
database at each corner and the base flow's timing ECO with the base's
cells held (``FROZEN_ODB``), then the GDS, the views and the final report.

The stages' own lines::

    [functional_eco] base, extracted: advance decision setup slack 0.635 ns at the slow corner
    [functional_eco] patched and sized: advance decision setup slack 0.528 ns at the slow corner
    [functional_eco] u_sequencer.tile_reserved\[1\]$_DFFE_PN0P_ on leaf clock_leaf_54 (sky130_fd_sc_hd__clkbuf_16, 9 registers before) of clk, 18.7 um away
    [functional_eco] u_ring.offer\[8\]$_DFFE_PP_ into chain 8 after u_ring.offer\[3\]$_DFFE_PP_, at position 12 of 25
    [functional_eco] cells added 109, moved 0, resized 0, removed 12
    [eco] routed: setup slow 0.276 ns (total 0.000), setup fast 3.857 ns, hold fast 0.052 ns (total 0.000), hold slow 0.389 ns
    [eco] 569526 cells of build/lfr_engine/final.odb held in size and place
    [eco] routed: 28 slew and 0 capacitance misses
    [eco] slew round 1: 6 drivers over the limit, 2 upsized
    [eco] 30 nets to route again
    [eco_timing] build/lfr_engine: advance decision setup slack 0.635 ns at the slow corner
    [eco_timing] build/eco: advance decision setup slack 0.258 ns at the slow corner

The timing ECO put 12 repeaters (a buf_2 beside each held driver, a
buf_8 elsewhere) and upsized two of the ECO's own cells; the revision's
final report reads no slew or capacitance miss at any corner.

.. list-table:: Both revisions, ``make final_report`` and ``flow/eco_timing.tcl``, routed and extracted
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Setup WNS, func, ss_100C_1v60
     - +0.501 ns, from ``out_credit``
     - +0.121 ns, from ``out_credit``
   * - Advance decision from registers, func, ss_100C_1v60
     - +0.635 ns
     - +0.258 ns
   * - Setup WNS, shift, ss_100C_1v60
     - +10.088 ns
     - +10.072 ns
   * - Hold WNS, ff_n40C_1v95, both modes
     - +0.051 ns
     - +0.052 ns
   * - Slew and capacitance misses, every corner
     - 0
     - 0
   * - ``clk`` spread, ss_100C_1v60
     - 0.499 ns over 4,125 pins
     - 0.499 ns over 4,129 pins
   * - Port registers against the mean, ss_100C_1v60
     - +0.268 ns
     - +0.273 ns
   * - Scan chains
     - 514, 7 x 513, 24
     - 518, 7 x 513, 26

The five worst setup paths of the revision at ss_100C_1v60 are the input
paths from ``out_credit`` to the four banks' start flags (+0.121, +0.121,
+0.322, +0.323 ns), which now pass the threshold compare, then
``view_valid`` to ``u_loader.fill_free`` (+0.663 ns). Its five worst hold
paths at ff_n40C_1v95 are the base's scan links, at +0.052 to +0.084 ns.

The sign-off command on ``signoff/lfr_engine_eco.toml`` (build
``build/eco``, base ``build/lfr_engine``) read::

    PASS  bench        16 of 16 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  frozen       7 of 7 items passed, 516 s
            note: placement: frozen.except allows 12 changes
            note: clock_tree: frozen.except allows 6 changes
    PASS  gatesim      24 of 24 items passed, 526 s
    PASS  electrical   19 of 19 items passed, 398 s
    PASS  lvs          11 of 11 items passed, 2111 s
    PASS  drc          3 of 3 items passed, 3805 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS lfr_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures: setup +0.1209 ns (func, ss_100C_1v60), +10.0722 ns (shift),
hold +0.0515 ns (ff_n40C_1v95, both modes), port registers 0.273 ns, clock
pins 116.3 ps at tt_025C_1v80, ``clk`` spread 0.499 ns, IR drop 0.95%
(17.2 mV), 135.5 mW on the workload, 79,803 placed cells; ``frozen``
counts 120 cells added, 0 moved, 0 resized, 12 removed and 243 nets routed
again (goal ``eco_cells_added_or_moved`` = 120, at most 150). The own
checks passed after it on the patched RTL and ``build/eco/final.odb``: the
four-state reset and ready edge checks, the scan shift simulation through
the nine chains with the new lengths (4,135 flip-flops) and the floorplan
check (``[make] signoff_eco passed``). The make ended with ``[make] signoff
passed for both revisions`` at 05:00 UTC.

``make release_eco`` then ran the sign-off command with ``--release`` on
the same build::

    PASS  drc          3 of 3 items passed, 3748 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lfr_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Pictures
--------

``release-8-units.png`` (cells by unit on ``final.odb``, without fill),
``release-8-clock-tree.png`` (the tree on ``cts.odb``) and
``release-8-layout.png`` (the filled layout) are the base's.
