Run release-9: release 1.1, both revisions in one start
=======================================================

A clone of the repository at commit 0c26a4b, with an empty build folder,
ran in one start::

    make -j2 signoff THREADS=12 SIGNOFF_FLAGS=--record
    make -j2 release

The first builds and signs off the base and the ECO revision, each followed
by the project's own checks, and writes both configurations' figures to
``runs/signoff.csv``; the second applies the sign-off command's release bars
to both against that record. Every stage ran once, at 12 threads, from
10:52 UTC. Nothing in the checkout changed during the run.

The release's change is the clock tree (run ``clock-5``): every clock cell
sized to its load, bottom groups of up to 20 leaf drivers within 300 um,
repeaters every 600 um. Its tree stage is trial ``t15t`` of that run, to
the figure, since the stages before it are those of run ``release-8``.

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
     - 65,758 cells, 4,129 flip-flops, 99 s
   * - Placement and repair
     - +1.351
     -
     - placement 1,361 s
   * - Tree and its repair, global routes
     - +0.656
     - +0.095
     - ``clk`` spread 0.383 ns, worst clock-cell input 0.414 ns, 428 s
   * - Global route, after repair and antennas
     - +0.143
     - +0.098
     - no overflow, 926 s
   * - Detailed route, extracted
     - +0.787
     - +0.076
     - 0 routing violations, 0 antenna nets after one repair, 2,406 s
   * - Timing ECO
     - +0.787
     - +0.076
     - 7 slew misses: 6 drivers upsized, 27 repeaters, 67 nets routed
       again; 0 slew misses at every corner once extracted again, 989 s

The timing ECO's antenna checks after its routing read 1 net, then 2
nets; it put a diode on each and routed again, and its loop ends there
without a third check. Sign-off's antenna check on the final layout passed
(1 of 1), as did DRC.

The sign-off command on ``signoff/lfr_engine.toml`` read, with 2,887 s of
DRC::

    PASS  lvs          11 of 11 items passed, 1503 s
    PASS  drc          3 of 3 items passed, 2887 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lfr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed after it: the four-state reset check and
the ready edge check (``XCHECK PASS`` twice), the scan shift simulation
through all nine chains of ``final.odb`` (4,129 flip-flops, 262 s) and the
floorplan check (``[make] signoff_base passed``).

.. list-table:: Base, flow against sign-off (``make final_report`` and ``report.json``), with release 1.0
   :header-rows: 1

   * - Figure
     - Flow
     - Sign-off
     - Limit or target
     - ``release-8`` (1.0)
   * - Clock network power on the workload, tt_025C_1v80
     - 15.81 mW estimated on ``cts.odb`` (``flow/clock_power.tcl``)
     - 14.84 mW (``clock_power_mw``)
     - 18.0 mW
     - 25.05 mW
   * - Setup WNS, func, ss_100C_1v60
     - +0.720 ns
     - +0.7198 ns
     - 0
     - +0.501 ns
   * - Setup WNS, shift, ss_100C_1v60
     - +10.078 ns
     - +10.0775 ns
     - 0
     - +10.088 ns
   * - Hold WNS, ff_n40C_1v95, both modes
     - +0.076 ns
     - +0.0764 ns
     - 0.03 ns
     - +0.051 ns
   * - Slew misses, every corner
     - 0
     - 0 (electrical 19 of 19)
     - 0.5 ns
     - 0
   * - Worst clock pin slew, tt_025C_1v80
     - 0.114 ns
     - 114.1 ps
     - 150 ps (135 ps target)
     - 116.3 ps
   * - Worst clock-cell input slew, ss_100C_1v60
     - 0.335 ns (``u_gather.u_tap_gate.u_cell_copy_27/CLK``)
     - not a figure of sign-off
     - 0.4 ns target
     - 0.288 ns
   * - Port registers against the mean, ss_100C_1v60
     - -0.209 ns
     - 0.209 ns (``port_skew_ns``)
     - 0.5 ns
     - 0.268 ns
   * - ``clk`` spread over register and SRAM clock pins, ss_100C_1v60
     - 0.416 ns (4.475 to 4.891)
     - 0.416 ns (``clock_skew_ns``)
     - 0.5 ns target
     - 0.499 ns
   * - ``clk`` mean insertion, ss_100C_1v60
     - 4.685 ns
     - 4.685 ns (``clock_latency_ns``)
     - 3.5 ns target, not met
     - 5.537 ns
   * - Delay cells (clkdlybuf4s and balancing clkbuf_1)
     - 265
     - not a figure of sign-off
     - 60 target, not met
     - 508
   * - Clock cells in both trees
     - 1,398
     -
     -
     - 1,885
   * - ``ring_clk`` mean insertion and spread, ss_100C_1v60
     - 2.141 ns, 0.172 ns
     -
     -
     - 2.285 ns, 0.158 ns
   * - Placed cells, utilisation
     -
     - 79,009, 46.7%
     - 70,000 synthesized
     - 79,694, 46.9%
   * - IR drop, power on the workload
     -
     - 0.86% (15.6 mV), 125.2 mW (52.9 mW SRAMs)
     - 3%
     - 0.95%, 135.5 mW

The clock cell figures come from ``flow/final_report.tcl`` of commit
23f03a6, which added them after this run's commit, run on this run's
``final.odb`` with the slow extraction (``REPORT_CORNER=ss_100C_1v60``); the
run's own final report has the rest. The same script on ``release-8``'s
database reads that run's 0.288 ns and 508 delay cells.

The clock power estimate on the tree stage's database read 15.81 mW, 6.5%
over sign-off's 14.84 mW on the routed layout (on release 1.0's tree it read
26.01 against 25.05 mW, 3.8% over). By cell, from sign-off's
``power/instances.tsv`` over its clock group:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Internal
     - Switching
     - Total
   * - clkbuf_16
     - 148
     - 2.18 mW
     - 3.51 mW
     - 5.69 mW
   * - sdlclkp_4, sdlclkp_2 (gate copies)
     - 355, 254
     - 2.74 mW
     - 1.66 mW
     - 4.40 mW
   * - clkbuf_8, clkbuf_4, clkbuf_2
     - 137, 78, 161
     - 1.65 mW
     - 2.01 mW
     - 3.66 mW
   * - clkdlybuf4s25, s15, s50 and clkbuf_1 (balancing)
     - 125, 140
     - 0.74 mW
     - 0.36 mW
     - 1.10 mW

Setup paths, func, ss_100C_1v60: the worst is now +0.720 ns from
``view_first`` to ``u_loader.fill_free``, the view stream's 5.4 ns budget
from the mean arrival. The path from ``out_credit`` to the start flags of
the banks, release 1.0's worst at +0.501 ns, no longer leads: the advance
decision reads +1.068 ns in ``reports/advance_path.txt``.

Hold, ff_n40C_1v95, both modes: +0.076 ns from ``u_depth.write_data[30]``
to the scan input of ``u_depth.write_data[31]``, a scan link between
neighbours, above the timing ECO's hold margin of 0.05 ns.

The ``rtl`` check, with ``patience = 4`` from this release on, left 422 of
13,187 compare points to its 64 random runs of 20,000 cycles (847 in
release 1.0), with no difference from the RTL; all are lane arithmetic
(README, Known weaknesses).

ECO revision
------------

The ECO revision's stages ran on the base's final database of this run: the
patched sources and their synthesis (65,048 cells, 4,135 flip-flops), the
functional ECO, the extraction of its routed database at each corner, the
base flow's timing ECO with the base's cells held (``FROZEN_ODB``), the
``[frozen]`` table from the stage's list of changed cells, the GDS, the
views and the final report.

The stages' own lines::

    [functional_eco] base, extracted: advance decision setup slack 1.068 ns at the slow corner, to u_sequencer.gen_bank[0].bank_start_allowed$_DFF_PN0_/D
    [functional_eco] patched and sized for slew: advance decision setup slack 0.802 ns at the slow corner, to u_sequencer.gen_bank[0].bank_start_allowed$_DFF_PN0_/D
    [functional_eco] u_sequencer.tile_reserved\[0\]$_DFFE_PN0P_ on leaf clock_leaf_55 (sky130_fd_sc_hd__clkbuf_4, 4 registers before) of clk, 37.1 um away
    [functional_eco] cells added 109, moved 0, resized 0, removed 12; fill cells 439504 before, 439391 after (see build/eco/reports/functional_eco_cells.txt)
    [frozen_exceptions] wrote build/eco/frozen.toml: 4 registers of the patch and 12 removed cells excepted
    [eco] 570949 cells of build/lfr_engine/final.odb held in size and place
    [eco] routed: 30 slew and 0 capacitance misses
    [eco] slew round 1: 3 drivers over the limit, 1 upsized
    [eco] 25 nets to route again
    [eco] antenna check 1: 0 nets break the rule
    [eco_timing] build/eco: advance decision setup slack 0.657 ns at the slow corner, to u_sequencer.gen_bank[0].bank_start_allowed$_DFF_PN0_/D

The new flip-flops hang on leaves that the tree now sizes to their loads
(clkbuf_4, clkbuf_8 and clkbuf_16 here); each adds one clock pin's load,
and the clock pins' worst slew stays 0.197 ns at ss_100C_1v60.

The sign-off command on ``signoff/lfr_engine_eco.toml`` read, with 3,028 s
of DRC::

    PASS  frozen       7 of 7 items passed, 478 s
    PASS  lvs          11 of 11 items passed, 1624 s
    PASS  drc          3 of 3 items passed, 3028 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS lfr_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its ``frozen`` items read 0 changes to ports, pins, pin order, outline,
placement and clock tree beyond the generated exceptions, and 0 exceptions
that match no change; its figures: 119 cells added, 0 moved, 0 resized,
12 removed, 246 nets rerouted. The project's own checks passed on the
patched RTL and the ECO database: ``XCHECK PASS`` twice, the scan shift
simulation through all nine chains (4,135 flip-flops, chains 0 and 8 at
518 and 26) and the floorplan check (``[make] signoff_eco passed``, then
``[make] signoff passed for both revisions`` at 14:18 UTC).

.. list-table:: ECO revision, sign-off, with release 1.0
   :header-rows: 1

   * - Figure
     - ``release-9``
     - ``release-8`` (1.0)
   * - Setup WNS, func, ss_100C_1v60
     - +0.588 ns, from ``out_credit`` to the start flags of banks 0 and 1
     - +0.121 ns, the same path
   * - Setup WNS, shift, ss_100C_1v60
     - +10.031 ns
     - +10.072 ns
   * - Hold WNS, ff_n40C_1v95
     - +0.076 ns
     - +0.052 ns
   * - Clock network power on the workload
     - 14.85 mW
     - not read
   * - ``clk`` mean insertion and spread
     - 4.685 ns, 0.416 ns
     - 5.537 ns, 0.499 ns
   * - Cells added or moved (``eco_cells_added_or_moved``)
     - 119
     - 120
   * - IR drop, power on the workload
     - 0.87% (15.6 mV), 125.2 mW
     - 0.95%, 135.5 mW

The ``rtl`` check left 427 of 13,205 compare points of the ECO revision to
its random runs (847 in release 1.0), with no difference from the RTL.

Release bars
------------

``make -j2 release`` ran from 14:18 to 15:11 UTC in the same checkout,
on the same builds, against the figures that the recorded run wrote::

    PASS  drc          3 of 3 items passed, 3117 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lfr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 3090 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lfr_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

The clone's ``signoff/pending`` was empty, as at commit 0c26a4b. The two
rows that this release adds there afterwards, ``tree:insertion`` and
``tree:delay_cells``, are the project's own, which the sign-off command
does not judge.
