Run release-11: release 1.3, four configurations in two starts at one commit
==============================================================================

Release 1.3 builds and signs off four configurations at commit 6737435:
the base, the ECO revision, the compact derivative and the speed grade
``lfr_engine_fast``. Every configuration changes from release 1.2, since
the routed stages and global route now read their constraints after the
wires (run ``stage-order``) and the flow's own mode drops the raw reset's
paths through the scan bypass (design review row R38); the derivative's
placement keeps its repair only below an overflow of 0.3 (run
``compact-power``), and the grade is new. The builds run in two starts at
that commit, in one clone of the repository under ``/var/cache`` with an
empty build folder: the first start built the speed grade and the
derivative on 2026-12-26 from 07:31 to 11:54 UTC, and the second start the
base and the ECO revision from 13:07 to 17:35 UTC on the same day, in the
next session (section Second start).

The first start ran from 07:31 UTC on 2026-12-26::

    make copies
    make -j2 signoff_fast signoff_compact THREADS=7 SIGNOFF_FLAGS=--record
    make -j2 release_fast release_compact

Both configurations' stages ran once, at 7 threads each, side by side. No
file of the clone changed during the run; the clone's ``runs/signoff.csv``
was copied into the repository afterwards. The clone's ``signoff/pending``
held the project's own four rows of release 1.2. The grade's two tree rows,
which the sign-off command does not judge either, were added to the
repository after the run.

Stage times
-----------

.. list-table:: Seconds a stage, 7 threads, two builds side by side
   :header-rows: 1

   * - Stage
     - Speed grade
     - Derivative
   * - Synthesis
     - 79
     - 80
   * - Placement
     - 857
     - 1,491
   * - Tree and its repair
     - 380
     - 308
   * - Global route
     - 917
     - 970
   * - Detailed route
     - 2,805
     - 3,846
   * - Timing ECO
     - 979
     - 1,218
   * - Sign-off with its own checks
     - 09:27 to 10:35 UTC
     - 09:58 to 10:57 UTC

The grade's global route read exactly what run ``fast-3`` read on the same
flow files (+0.122 ns, 3,600,551 um of wire, 3,282,467 um2 of cells).

Antenna checks, from the stages' logs: the grade's detailed route 50 nets,
2, then 0, and its timing ECO 1, then 0; the derivative's detailed route
57, 1, then 0, and its timing ECO 6, then 0.

The timing ECO's own slack now reads as sign-off does: the grade's stage
read +0.319 ns in the flow's mode with both corners loaded, and sign-off
+0.424 ns in ``func`` (the flow's mode also times the scan inputs at the
func period); hold +0.081 ns in the stage, +0.083 ns in sign-off.

Sign-off of the speed grade
---------------------------

``signoff/lfr_engine_fast.toml``, clock 10.0 ns in ``func``::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        14 of 14 items passed, 17 s
    PASS  coverage     3 of 3 items passed, 22 s
    PASS  mutants      2 of 2 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 124 s
    PASS  gatesim      20 of 20 items passed, 526 s
    PASS  rtl          7 of 7 items passed, 899 s
    PASS  lvs          11 of 11 items passed, 1475 s
    PASS  drc          3 of 3 items passed, 2930 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_cycles=144 synth_cells=65758 die_area_um2=7.1285e+06 core_area_um2=7.0147e+06 cell_area_um2=5.6007e+05 wire_length_um=2.7725e+06 power_mw=145.31 period_ns=10 setup_slack_ns=0.4243 hold_slack_ns=0.083303 timed_endpoints=19670 exceptions=13 excepted_endpoints=51 max_delays_ns=60
    SIGNOFF PASS lfr_engine_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check (size, structure, crossings, placement, grid, antenna,
parasitics, electrical, slack, corners, macros, routing, constrained,
clocks, sdc, exceptions, power, ir) passed too. The project's own checks
passed after it: ``XCHECK PASS`` for the four-state reset check and for the
ready edge check, ``SCAN PASS`` through all nine chains of the final
database, and the floorplan check (all items), then ``[make]
signoff_base passed``.

.. list-table:: Sign-off figures of the speed grade (``report.json``)
   :header-rows: 1

   * - Figure
     - Speed grade, 10.0 ns
     - Base in release 1.2, 12.0 ns
     - Limit, goal or target
   * - Setup WNS, func, ss_100C_1v60
     - +0.424 ns
     - +0.720 ns
     - 0
   * - Setup WNS, shift, ss_100C_1v60
     - +7.976 ns
     - +10.078 ns
     - 0
   * - Hold WNS, ff_n40C_1v95, both modes
     - +0.083 ns
     - +0.076 ns
     - 0
   * - ``FIGURE lane_cycles``
     - 144
     - 144
     - at most 144
   * - Clock network power on the workload, tt_025C_1v80
     - 18.26 mW
     - 14.84 mW
     - 21.6 mW (the grade's goal)
   * - Power on the workload, tt_025C_1v80
     - 145.3 mW (57.5 mW SRAMs)
     - 125.2 mW
     - none set
   * - Workload energy
     - 41.4 uJ over 284,629 ns
     - 
     - 
   * - ``clk`` mean insertion, ss_100C_1v60
     - 4.800 ns, not met
     - 4.685 ns, not met
     - 3.5 ns (the project's own)
   * - ``clk`` spread over register and SRAM clock pins
     - 0.441 ns
     - 0.416 ns
     - 0.5 ns (the project's own)
   * - Port registers against the mean arrival (``port_skew_ns``)
     - 0.265 ns
     - 0.209 ns
     - 0.5 ns
   * - Delay cells in the clock trees
     - 272, not met
     - 265, not met
     - 60 (the project's own)
   * - Clock-pin slew at tt_025C_1v80
     - 112.6 ps
     - 114.1 ps
     - 150 ps (135 ps the project's own)
   * - IR drop
     - 1.03% (18.5 mV)
     - 0.86% (15.6 mV)
     - 3%
   * - Coverage
     - 100% of lines, 99.3% of branches
     - the same
     - 90%
   * - Mutants caught
     - 100%, 95% of control mutants
     - the same
     - 
   * - Placed cells, ``utilisation_pct``
     - 79,640, 46.8
     - 79,009, 46.7
     - 70,000 synthesized (65,758)
   * - Cell area
     - 560,075 um2
     - 552,270 um2
     - 
   * - Die area
     - 7,128,454 um2
     - 7,128,454 um2
     - the base's
   * - Routed wire
     - 2.77 m
     - 2.73 m
     - 

The grade's worst setup paths are the view stream into the loader's beat
counters, from ``view_valid`` (+0.424, +0.472 and +0.479 ns into
``beat_row[4]``, ``beat_view[3]`` and ``fill_free``), then the depth
select's stored words into its write data (+0.598 ns), from
``reports/final_report.txt``. Clock power rose by 23% for 20% more cycles a
second, and total power by 16%: the energy a cycle of the workload is
nearly the base's.

The tree is the base's stage on the grade's placement, and the project's
own tree targets are missed as in the base: ``signoff/pending`` lists
``fast_tree_insertion`` (4.800 ns against 3.5 ns) and
``fast_tree_delay_cells`` (272 against 60) as the project's own rows. No
tree change was tried for the grade, since every class closed without one.

Sign-off of the compact derivative
----------------------------------

``signoff/lfr_engine_compact.toml``::

    PASS  drc          3 of 3 items passed, 2488 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_cycles=144 synth_cells=65758 die_area_um2=5.4792e+06 core_area_um2=5.3749e+06 cell_area_um2=5.582e+05 wire_length_um=2.8456e+06 power_mw=126.11 period_ns=12 setup_slack_ns=0.16826 hold_slack_ns=0.089281 timed_endpoints=19674 exceptions=13 excepted_endpoints=51 max_delays_ns=62
    SIGNOFF PASS lfr_engine_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed, none failed in the start's log, and the project's own
checks passed after it (``XCHECK PASS`` twice, ``SCAN PASS``, the floorplan
check), then ``[make] signoff_base passed``.

.. list-table:: Sign-off figures of the derivative, release 1.2 and release 1.3 (``report.json``)
   :header-rows: 1

   * - Figure
     - release-10
     - release-11
     - Limit, goal or target
   * - Setup WNS, func, ss_100C_1v60
     - +0.256 ns (``out_credit``)
     - +0.168 ns (``view_valid`` into ``fill_free``)
     - 0
   * - Setup WNS, shift, ss_100C_1v60
     - +10.043 ns
     - +9.793 ns
     - 0
   * - Hold WNS, ff_n40C_1v95
     - +0.084 ns
     - +0.089 ns
     - 0
   * - Power on the workload, tt_025C_1v80
     - 136.8 mW
     - 126.1 mW
     - none set (base in release 1.2: 125.2 mW)
   * - Of it, combinational
     - 55.4 mW
     - 44.0 mW
     - 
   * - Clock network power
     - 13.87 mW
     - 15.48 mW
     - 18.0 mW
   * - Cell area
     - 668,118 um2
     - 558,197 um2
     - 
   * - Routed wire
     - 3.02 m
     - 2.85 m
     - 
   * - ``clk`` mean insertion, ss_100C_1v60
     - 4.876 ns, not met
     - 5.965 ns, not met
     - 3.5 ns (the project's own)
   * - ``clk`` spread
     - 0.344 ns
     - 0.432 ns
     - 0.5 ns (the project's own)
   * - Delay cells in the clock trees
     - 267, not met
     - 486, not met
     - 60 (the project's own)
   * - Port registers against the mean arrival
     - 0.174 ns
     - 0.240 ns
     - 0.5 ns
   * - Clock-pin slew at tt_025C_1v80
     - 110.1 ps
     - 125.1 ps
     - 150 ps (135 ps the project's own)
   * - IR drop
     - 0.90%
     - 0.81%
     - 3%
   * - Utilization (``utilisation_pct``)
     - 62.6
     - 60.6
     - 60% target

The placement change did what run ``compact-power`` found: the derivative
draws 10.7 mW less on the same workload, 0.9 mW above release 1.2's base,
and its cells take 16.5% less area. Its tree is worse. The bare tree of
``clk`` spread its leaves from 4.199 to 6.174 ns (4.161 to 5.091 ns in
release 1.2), so the balancing added 486 delay cells and the mean insertion
rose by 1.09 ns, which costs 1.6 mW of clock power and, at 0.10 ns a
nanosecond of insertion, about 0.1 ns on the port paths; the worst path is
now the view stream at +0.168 ns. The tree stage's log shows longer edges in the
upper tree, 954, 1,131 and 1,053 um at levels 4 to 6 (526, 529 and 882 um
in release 1.2), and the tree has 15 levels of clock cells from the port
where release 1.2's had 13 (the pictures below).

The pictures were drawn after the start, by ``make VARIANT=compact
tree_picture THREADS=1`` on copies of the two releases' ``cts.odb`` in a
folder of their own, and ``scripts/tree_leaves.py`` read their data files
(``tree_picture.txt``)::

    scripts/tree_leaves.py BUILD/tree_picture.txt --below 73.16

It walks the tree down from ``clk_root_buffer``, counts the balancing cells
above each leaf driver, names the leaf drivers that have none, and lists the
registers whose centre lies below the south bank row (y = 73.16 um).

.. list-table:: The derivative's tree at the tree stage (``scripts/tree_leaves.py``)
   :header-rows: 1

   * - Figure
     - release-10
     - release-11
   * - Leaf drivers with registers
     - 803
     - 816
   * - Leaf drivers with no balancing cell above them
     - 98: 25 leaf buffers of the output FIFO east of the banks, 71 clock
       gates of the lanes and 2 of the gather
     - 2: ``clock_leaf_134`` at (2156, 53) um and ``clock_leaf_86`` at
       (1656, 64) um, both in the strip under the south bank row
   * - Leaf drivers with 2 or more balancing cells above them
     - 34
     - 810
   * - Registers between the south bank row and the die's edge
     - 4, the two reset synchronisers
     - 59: 27 ``bank_read_address`` and 24 ``next_address`` bits of the
       sequencer, the two reset synchronisers, two of the loader's
       ``bank_write_enable`` and two ``third_geometry`` bits

The balancing leaves the latest leaves without a delay cell and delays the
rest up to them, so the latest leaves of release 1.3's bare tree are the two
in the strip, which clock sequencer registers. The tree reaches the strip by
edges that run under the bank row, with repeaters, and every other leaf is
then delayed to match. The bare tree's arrivals themselves were not timed
leaf by leaf, and the balancing also spares leaves within its tolerance of
the latest.

Run ``compact-4`` (commit 0103687, before the flow mode's reset
exception) built the same tree in its tree stage's log, level for level,
with the same bare-tree arrivals of 4.199 to 6.174 ns, so the exception did
not move it. The stages from detailed placement to the tree's repair are
unchanged since release 1.2 (``git diff ac98985 6737435`` on their
scripts), and the guidance's rewrite gives the same seeds as release 1.2's
log: the placement setting (the placer's repair kept only below an overflow
of 0.3) is the change that put the address registers beside the banks'
pins. No tree or placement change was tried for it in this release.
``signoff/pending`` carries the derivative's two tree rows with these
figures.

.. image:: release-10-compact-clock-tree.png
   :width: 100%

The derivative's tree in release 1.2 (run ``release-10``, ``cts.odb``).

.. image:: release-11-compact-clock-tree.png
   :width: 100%

The derivative's tree in release 1.3 (run ``release-11``, ``cts.odb``).

Pictures
--------

The grade's cells by unit on its final database, its clock tree on the tree
stage's database, and its final layout (``make image_final``).

.. image:: release-11-fast-units.png
   :width: 100%

.. image:: release-11-fast-clock-tree.png
   :width: 100%

.. image:: release-11-fast-layout.png
   :width: 80%

Release bars
------------

``make -j2 release_fast release_compact`` ran from 10:44 to 11:54 UTC in
the same clone, on the same builds, against the figures that the recorded
start wrote::

    PASS  drc          3 of 3 items passed, 3280 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lfr_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 4170 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lfr_engine_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

Second start
------------

The second start ran in the same clone, still at commit 6737435 with the
first start's builds in place, from 13:07 UTC on 2026-12-26::

    make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--record
    make release_base
    make release_eco

``make release_base`` ran beside the ECO revision's sign-off, from 16:01
UTC, once the base's sign-off had written its figures, and ``make
release_eco`` after the ECO revision's sign-off had ended; the two targets
are what ``make release`` runs one after the other. No file of the clone
changed during the start; its ``runs/signoff.csv`` was copied into the
repository afterwards.

.. list-table:: Seconds a stage, 7 threads
   :header-rows: 1

   * - Stage
     - Base
     - ECO revision
   * - Synthesis
     - 86
     - 84
   * - Placement
     - 954
     - the base's
   * - Tree and its repair
     - 338
     - the base's
   * - Global route
     - 813
     - the base's
   * - Detailed route
     - 2,932
     - the base's
   * - Timing ECO
     - 1,006
     - 673, after 1,375 of functional ECO
   * - Sign-off with its own checks
     - 15:01 to 16:00 UTC
     - 15:48 to 16:48 UTC

The base's global route read +0.143 ns of setup after its repair, at no
overflow. Antenna checks, from the stages' logs: the base's detailed route
51 nets, 1, then 0, and its timing ECO 1, then 0; the ECO revision's
functional ECO 1, then 0, and its timing ECO 0.

Sign-off of the base
~~~~~~~~~~~~~~~~~~~~

``signoff/lfr_engine.toml``::

    PASS  lvs          11 of 11 items passed, 1586 s
    PASS  drc          3 of 3 items passed, 2998 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_lane_cycles=144 synth_cells=65758 die_area_um2=7.1285e+06 core_area_um2=7.0147e+06 cell_area_um2=5.5248e+05 wire_length_um=2.7347e+06 power_mw=125.18 period_ns=12 setup_slack_ns=0.69879 hold_slack_ns=0.075277 timed_endpoints=19674 exceptions=13 excepted_endpoints=51 max_delays_ns=62
    SIGNOFF PASS lfr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/lfr_engine_eco.toml``::

    PASS  frozen       7 of 7 items passed, 462 s
    PASS  lvs          11 of 11 items passed, 1672 s
    PASS  drc          3 of 3 items passed, 3084 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lfr_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its ``frozen`` figures: 120 cells added, 0 moved, 0 resized, 12 removed
(release 1.2: 119 added). The functional ECO added 110 of them and the
timing ECO 10.

Every other check of both (size, structure, crossings, placement, grid,
antenna, parasitics, electrical, slack, corners, macros, routing,
constrained, clocks, sdc, exceptions, power, ir, bench, coverage, mutants,
equiv, gatesim, rtl) passed, and none failed in the start's log. The
project's own checks passed on each: ``XCHECK PASS`` for the four-state
reset check and for the ready edge check on its RTL, ``SCAN PASS`` through
all nine chains of its final database, and the floorplan check; make
printed ``[make] signoff_base passed``, ``[make] signoff_eco passed`` and
``[make] signoff passed for both revisions``.

.. list-table:: Sign-off figures of both revisions, release 1.2 and release 1.3 (``report.json``)
   :header-rows: 1

   * - Figure
     - Base, release-10
     - Base, release-11
     - ECO revision, release-10
     - ECO revision, release-11
     - Limit or target
   * - Setup WNS, func, ss_100C_1v60
     - +0.720 ns
     - +0.699 ns (``view_first`` into ``fill_free``)
     - +0.588 ns
     - +0.597 ns (``out_credit``)
     - 0
   * - Setup WNS, shift, ss_100C_1v60
     - +10.078 ns
     - +10.088 ns
     - +10.031 ns
     - +10.053 ns
     - 0
   * - Hold WNS, ff_n40C_1v95, both modes
     - +0.076 ns
     - +0.075 ns
     - +0.076 ns
     - +0.075 ns
     - 0
   * - Advance decision (``reports/advance_path.txt``)
     - +0.999 ns
     - +0.979 ns
     - +0.588 ns
     - +0.597 ns
     - 0
   * - Port registers against the mean arrival (``port_skew_ns``)
     - 0.209 ns
     - 0.219 ns
     - 0.209 ns
     - 0.219 ns
     - 0.5 ns
   * - Clock network power on the workload, tt_025C_1v80
     - 14.84 mW
     - 14.85 mW
     - 14.85 mW
     - 14.86 mW
     - 18.0 mW
   * - ``clk`` mean insertion, ss_100C_1v60
     - 4.685 ns, not met
     - 4.668 ns, not met
     - 4.685 ns, not met
     - 4.668 ns, not met
     - 3.5 ns (the project's own)
   * - ``clk`` spread over register and SRAM clock pins
     - 0.416 ns
     - 0.423 ns
     - 0.416 ns
     - 0.423 ns
     - 0.5 ns (the project's own)
   * - Delay cells in the clock trees
     - 265, not met
     - 265, not met
     - 265, not met
     - 265, not met
     - 60 (the project's own)
   * - Worst clock-cell input slew, ss_100C_1v60
     - 0.335 ns
     - 0.331 ns
     - 0.335 ns
     - 0.331 ns
     - 0.4 ns (the project's own)
   * - Clock-pin slew at tt_025C_1v80
     - 114.1 ps
     - 114.0 ps
     - 114.1 ps
     - 114.0 ps
     - 150 ps (135 ps the project's own)
   * - IR drop
     - 0.86% (15.6 mV)
     - 0.86% (15.6 mV)
     - 0.87% (15.6 mV)
     - 0.87% (15.6 mV)
     - 3%
   * - Power on the workload, tt_025C_1v80
     - 125.2 mW
     - 125.2 mW
     - 125.2 mW
     - 125.2 mW
     - none set
   * - Synthesized and placed cells, ``utilisation_pct``
     - 65,758, 79,009, 46.7
     - 65,758, 79,041, 46.7
     - 65,048, 79,117, 46.7
     - 65,048, 79,151, 46.7
     - 70,000 synthesized
   * - Cell area
     - 552,270 um2
     - 552,480 um2
     - 553,367 um2
     - 553,585 um2
     - 
   * - Routed wire
     - 2.73 m
     - 2.73 m
     - 2.74 m
     - 2.74 m
     - 

The clock figures come from ``report.json`` (insertion, spread, port
registers, clock-pin slew) and from ``reports/final_report.txt`` (delay
cells, clock-cell input slew). The layouts differ from release 1.2's, as
the routed stages now read their constraints after the wires and the
flow's mode drops the raw reset's bypass paths, but the figures move by a
few picoseconds and a few dozen cells: the base's worst setup path is now
the view stream at +0.699 ns, and the advance decision from ``out_credit``
reads +0.979 ns.

The stages' own slack now reads as sign-off does on all four final
databases. ``scripts/stage_slack.tcl`` with ``ORDER=after``, 2 threads,
after the start, prints the slack line of the flow's mode with the
constraints read after the extraction, as the timing ECO and the
functional ECO now do:

.. list-table:: Stage slack against sign-off on run ``release-11``'s final databases (ns)
   :header-rows: 1

   * - Configuration
     - Stage setup, ss_100C_1v60
     - Sign-off setup, func
     - Stage hold, ff_n40C_1v95
     - Sign-off hold
   * - Base
     - +0.699
     - +0.699
     - +0.075
     - +0.075
   * - ECO revision
     - +0.598
     - +0.597
     - +0.075
     - +0.075
   * - Compact derivative
     - +0.171
     - +0.168
     - +0.089
     - +0.089
   * - Speed grade
     - +0.316
     - +0.424
     - +0.081
     - +0.083

The grade's stage reads lower since the flow's mode also times the scan
inputs at the func period, which sign-off times in ``shift`` at 50 ns; the
others agree within 3 ps.

The base's cells by unit on its final database (``make unit_picture
STAGE=final THREADS=1`` on a copy of ``final.odb`` in a folder of its own,
after the start) and its final layout (``make image_final`` in the start):

.. image:: release-11-base-units.png
   :width: 100%

.. image:: release-11-base-layout.png
   :width: 80%

Release bars of the second start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release_base`` ran from 16:01 to 16:48 UTC and ``make
release_eco`` from 16:48 to 17:35 UTC, on the same builds, against the
figures that the recorded start wrote::

    PASS  drc          3 of 3 items passed, 2801 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lfr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2812 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lfr_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

Records
-------

``runs/signoff.csv`` holds the figures of all four configurations from
release 1.3: 14 of ``lfr_engine`` and 15 of ``lfr_engine_eco`` from the
second start, and 14 of ``lfr_engine_fast`` (new) and 14 of
``lfr_engine_compact`` (renewed) from the first. The clone's
``signoff/pending`` held the project's own four rows of release 1.2 in both
starts; the grade's two tree rows were added to the repository after the
first start, and the base's two rows now cite this run. The sign-off
command does not judge rows under keys without a colon, and the release
bars, which allow nothing open, passed with them in place.
