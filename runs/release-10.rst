Run release-10: release 1.2, both revisions and the compact derivative in one start
===================================================================================

A clone of the repository at commit ac98985, with an empty build folder,
ran in one start from 21:36 UTC::

    make -j3 signoff signoff_compact THREADS=7 SIGNOFF_FLAGS=--record
    make -j3 release release_compact

The first builds and signs off the base, the ECO revision and the compact
derivative, each followed by the project's own checks, and writes the three
configurations' figures to ``runs/signoff.csv``; the second applies the
sign-off command's release bars to all three against that record. Every
stage ran once, at 7 threads. Nothing in the checkout changed during the
run; the clone's ``runs/signoff.csv`` was copied into the repository
afterwards.

The release's changes to the base and the ECO revision since release 1.1
(commit 0c26a4b) are the antenna loop of the timing ECO and the detailed
route (``flow/antennas.tcl``), the timing ECO's advance path report read
at one corner with its extraction ahead of the constraints, and the
settings that the derivative overrides, which the base's stages read at
their base values. The
three final layouts are the same as before, file for file: ``final.def``
of the base and of the ECO revision equals run ``release-9``'s (12
threads), and the derivative's equals run ``compact-3``'s (7 threads,
commit 18db20d). The unit and tree pictures of those runs
(``runs/release-9-units.png``, ``runs/release-9-clock-tree.png``,
``runs/compact-3-units.png``, ``runs/compact-3-clock-tree.png``) therefore
show this run's layouts too.

Stage times
-----------

.. list-table:: Seconds a stage, 7 threads, three builds side by side
   :header-rows: 1

   * - Stage
     - Base
     - Derivative
   * - Synthesis
     - 82
     - 82 (the same netlist)
   * - Placement
     - 1,080
     - 965
   * - Tree and its repair
     - 354
     - 394
   * - Global route
     - 822
     - 583
   * - Detailed route
     - 2,740
     - 3,570
   * - Timing ECO
     - 1,442
     - 1,142
   * - Sign-off with its own checks
     - 23:36 to 00:36 UTC
     - 23:40 to 00:26 UTC

The ECO revision's functional ECO took 1,581 s on the base's final
database and its timing ECO about 9 minutes; its sign-off and own checks
ran from 00:23 to 01:17 UTC.

Antenna checks, from the stages' logs:

* Base: detailed route 49 nets, then 0; timing ECO 1, 2, then 0 nets
  (release 1.1's loop stopped after the repair of the 2 without a third
  check).
* Derivative: detailed route 77, 2, then 0; timing ECO 3, then 0.
* ECO revision: timing ECO 0.

Sign-off
--------

Base, ``signoff/lfr_engine.toml``, with 3,138 s of DRC::

    PASS  lvs          11 of 11 items passed, 1778 s
    PASS  drc          3 of 3 items passed, 3138 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lfr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

ECO revision, ``signoff/lfr_engine_eco.toml``::

    PASS  frozen       7 of 7 items passed, 409 s
    PASS  lvs          11 of 11 items passed, 1499 s
    PASS  drc          3 of 3 items passed, 2604 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lfr_engine_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Its ``frozen`` figures: 119 cells added, 0 moved, 0 resized, 12 removed.

Derivative, ``signoff/lfr_engine_compact.toml``, with 2,514 s of DRC::

    PASS  lvs          11 of 11 items passed, 1598 s
    PASS  drc          3 of 3 items passed, 2514 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lfr_engine_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks passed on each: the four-state reset check and the
ready edge check on its RTL (``XCHECK PASS`` twice each), the scan shift
simulation through all nine chains of its final database, and the
floorplan check (20 of 20 items on the derivative against its own
settings). Make printed ``[make] signoff_base passed`` for the base and
the derivative, ``[make] signoff_eco passed`` for the ECO revision, and
``[make] signoff passed for both revisions``.

.. list-table:: Sign-off figures (``report.json``)
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
     - Derivative
     - Limit or target
   * - Setup WNS, func, ss_100C_1v60
     - +0.720 ns
     - +0.588 ns
     - +0.256 ns
     - 0
   * - Setup WNS, shift, ss_100C_1v60
     - +10.078 ns
     - +10.031 ns
     - +10.043 ns
     - 0
   * - Hold WNS, ff_n40C_1v95, both modes
     - +0.076 ns
     - +0.076 ns
     - +0.084 ns
     - 0.03 ns
   * - Port registers against the mean arrival (``port_skew_ns``)
     - 0.209 ns
     - 0.209 ns
     - 0.174 ns
     - 0.5 ns
   * - Clock network power on the workload, tt_025C_1v80
     - 14.84 mW
     - 14.85 mW
     - 13.87 mW
     - 18.0 mW
   * - ``clk`` mean insertion, ss_100C_1v60
     - 4.685 ns, not met
     - 4.685 ns, not met
     - 4.876 ns, not met
     - 3.5 ns (the project's own)
   * - ``clk`` spread
     - 0.416 ns
     - 0.416 ns
     - 0.344 ns
     - 0.5 ns (the project's own)
   * - Clock-pin slew at tt_025C_1v80
     - 114.1 ps
     - 114.1 ps
     - 110.1 ps
     - 150 ps (135 ps the project's own)
   * - IR drop
     - 0.86% (15.6 mV)
     - 0.87% (15.6 mV)
     - 0.90% (16.2 mV)
     - 3%
   * - Power on the workload, tt_025C_1v80
     - 125.2 mW
     - 125.2 mW
     - 136.8 mW
     - none set
   * - Placed cells, ``utilisation_pct``
     - 79,009, 46.7
     - 79,117, 46.7
     - 79,880, 62.6
     - 70,000 synthesized
   * - Die area
     - 7,128,454 um2
     - 7,128,454 um2
     - 5,479,197 um2
     - 5,500,000 um2 (derivative)
   * - Routed wire
     - 2.73 m
     - 2.74 m
     - 3.02 m
     -

The advance decision's report (``reports/advance_path.txt``) reads +0.999
ns in the base and +0.588 ns in the ECO revision, the figures that
sign-off reads on the same path; its input budget's clock reference reads
4.919 ns.

Pictures
--------

The final layouts of the base (the ECO revision differs only by its 119
cells) and of the derivative, from ``make image_final`` in this run's
build folders; each file equals that of run ``release-9`` and
``compact-3``. ``flow/image.py`` draws the outlines of cells and macros,
the placement blockages (the keep-out at the south-east corner, and those
in the channels), the met5 straps and the pins.

.. image:: release-10-layout.png
   :width: 80%

.. image:: release-10-compact-layout.png
   :width: 80%

Records
-------

``runs/signoff.csv`` now holds 14 figures of ``lfr_engine``, 15 of
``lfr_engine_eco`` and 14 of ``lfr_engine_compact`` from this run. The base's
and the ECO revision's rows equal release 1.1's, since their layouts
do; the derivative's rows are new.

Release bars
------------

``make -j3 release release_compact`` ran from 01:17 to 02:01 UTC in the
same checkout, on the same builds, against the figures that the recorded
run wrote::

    PASS  drc          3 of 3 items passed, 2983 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lfr_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 3047 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lfr_engine_eco: 31 passed; not applicable: rebuilt, levels, faults

    PASS  drc          3 of 3 items passed, 2510 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lfr_engine_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clone's ``signoff/pending`` held the project's own four rows,
``tree_insertion``, ``tree_delay_cells``, ``compact_tree_insertion`` and
``compact_tree_delay_cells``, under keys without a colon. The sign-off
command does not judge rows with such keys, and the release bars, which
allow nothing open, passed with them in place.
