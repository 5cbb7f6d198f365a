Run compact-power: where the derivative's extra power goes
==========================================================

On the workload of run ``release-10`` (commit ac98985) the compact
derivative draws 136.76 mW at tt_025C_1v80 and the base 125.16 mW. The
derivative's clock network draws 0.97 mW less, so its signal nets and logic
draw 12.57 mW more. Larger cells cause most of it, and the longer wire little.
The derivative's global placement gave 21,290 of the synthesized logic cells
a larger drive, against 4,144 in the base. In run ``release-10`` the input
pins of the derivative's cells load its nets with 678.9 pF against 482.7 pF
in the base, while its 10% more wire adds 65.4 pF of wire capacitance.

Both designs ran the same workload. The sign-off simulated each final netlist
for 341,507 ns with ``clk`` at 12.0 ns and ``ring_clk`` at 50.0 ns, and of
the 217,135 pins that both netlists have, 211,941 toggle at the same rate and
duty. The other 5,194 are scan data inputs, which follow each placement's
chains, antenna diodes and slew repeaters on other nets, and the nine buffers
at the ends of the scan chains. The 30.00 mW that the sign-off configuration
adds for the ten SRAM macros is the same in both.

How the tables are made
-----------------------

You make the unit maps from each build's databases with
``scripts/unit_map.tcl``, which names every cell's unit by the rule of
``flow/picture.py`` and writes every net's driver, routed length and its wire
and pin capacitance from the sign-off's SPEF. You then give the two sign-off
folders and the maps to ``scripts/power_breakdown.py``. Run ``release-10``
was read as follows, the maps of ``scan``, ``place``, ``repair`` and ``cts``
being made in the same way with ``STAGE`` set and without ``SPEF``::

    BUILD_DIR=build/lfr_engine STAGE=final UNIT_MAP=build/units_base.tsv \
      SPEF=build/signoff/full/parasitics/tt_025C_1v80.spef \
      openroad -no_init -no_splash -exit -threads 1 scripts/unit_map.tcl
    FLOW_VARIANT=compact BUILD_DIR=build/lfr_engine_compact STAGE=final UNIT_MAP=build/units_compact.tsv \
      SPEF=build/signoff/compact/parasitics/tt_025C_1v80.spef \
      openroad -no_init -no_splash -exit -threads 1 scripts/unit_map.tcl
    python3 scripts/power_breakdown.py build/signoff/full build/signoff/compact --run release-10 \
      --maps build/units_base.tsv build/units_compact.tsv \
      --stage scan build/units_base_scan.tsv build/units_compact_scan.tsv \
      --stage place build/units_base_place.tsv build/units_compact_place.tsv \
      --stage repair build/units_base_repair.tsv build/units_compact_repair.tsv \
      --stage cts build/units_base_cts.tsv build/units_compact_cts.tsv

The script stops with ``FAIL`` when a table line cannot be read, when the
instances do not add up to the report's internal, switching and leakage
power, or when a cell has no unit. Its tables are at the end of this section.

Where the power goes
--------------------

Without the clock network, the 12.57 mW of run ``release-10`` split as
follows. The pins of the cells take 6.89 mW more switching power, the cells
themselves 3.94 mW more internal power, and the wires 1.74 mW more switching
power. Leakage does not change.

.. list-table:: Extra power of the derivative's signal nets and logic, run ``release-10``
   :header-rows: 1

   * - Part
     - mW
     - Follows
   * - Switching power on cell input pins
     - +6.89
     - Pin capacitance, 482.7 pF to 678.9 pF (+41%)
   * - Internal power of the cells
     - +3.94
     - Cell sizes
   * - Switching power on wires
     - +1.74
     - Wire capacitance, 457.3 pF to 522.7 pF (+14%)
   * - Together
     - +12.57
     -

The same-named cells of both layouts show the sizes at work. The 21,040 cells
that have a larger drive in the derivative draw 12.34 mW more, and the 2,231
with a smaller drive 3.54 mW less. The 41,888 unchanged cells draw 1.74 mW
more, because they drive the larger cells and the longer wires. The logic
cells of drive 4 rose from 1,319 to 10,469 and those of drive 2 from 5,816 to
12,260. The flip-flops draw 1.05 mW more, with 1,750 of drive 2 or 4 against
962. The repair buffers draw 2.39 mW more although there are 254 fewer of
them, since they drive the larger cells' pins.

The extra power does not sit on long nets. Nets under 50 um take 5.72 mW of
it and nets of 50 to 200 um 2.09 mW, nearly all of it on pins. Nets over
200 um, which carry 1.28 m of the 3.02 m of wire, take 0.51 mW. By unit, the
ten lanes take 9.05 mW (36.83 mW to 45.90 mW), of which 5.38 mW is switching on pins,
2.97 mW internal power and 0.72 mW switching on wires. Their pin capacitance
rose by 43% and their wire by 15%. The gather crossbar takes 2.03 mW, again
mostly on pins. The depth select takes 1.02 mW, and it is the one unit where
the wire decides, 0.65 mW of it. Its nets are 264.9 mm long against
164.4 mm, because its read-modify-write loop runs round a depth bank in the
derivative's floor plan. The sequencer takes 0.40 mW.

Where the sizes come from
-------------------------

The sizes come from the repair that timing-driven global placement runs
inside itself. The placer keeps that repair's changes at every overflow
(``keep resizer changes at: 1``). The base's placement ran its first
timing-driven iteration at overflow 0.633, once Nesterov placement had
shortened its nets. The derivative places from the unit seeds of
``flow/guidance.tcl`` with ``-skip_initial_place``, and it starts at overflow
0.401, already below the overflow of the first timing-driven iteration. That
iteration therefore ran at iteration 1, on the seeded start, where the nets'
half-perimeter length was 8.19 m against the 2.52 m that the base had at its
first iteration. Repair found almost five times as many slew violations,
and it resized 23,639 cells. The lines from ``logs/place.log`` of both builds of run
``release-10``:

.. code-block:: text

   base
   [INFO GPL-0101]    Iter: 294, overflow: 0.633, keep resizer changes at: 1, HPWL: 2519064586
   [INFO RSZ-0034] Found 4919 slew violations.
   [INFO RSZ-0039] Resized 4850 instances.
   [INFO RSZ-0038] Inserted 4037 buffers in 4493 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 71954.914 um^2 (+15.33%)
   [INFO GPL-1013] Total timing-driven delta area: 70512.91 (+15.03%)

   derivative
   [INFO GPL-0101]    Iter: 1, overflow: 0.401, keep resizer changes at: 1, HPWL: 8192551986
   [INFO RSZ-0034] Found 23669 slew violations.
   [INFO RSZ-0039] Resized 23639 instances.
   [INFO RSZ-0038] Inserted 19028 buffers in 20027 nets.
   [INFO GPL-0107] Timing-driven: repair_design delta area: 351826.969 um^2 (+74.98%)
   [INFO GPL-0101]    Iter: 249, overflow: 0.195, keep resizer changes at: 1, HPWL: 2524011478
   [INFO GPL-0107] Timing-driven: repair_design delta area: -177985.250 um^2 (-21.68%)
   [INFO GPL-1013] Total timing-driven delta area: 173841.73 (+37.05%)

The second iteration took most of the buffers out again but left the sizes.
The stage table at the end shows that 21,290 of the derivative's 22,070
larger cells already have their size in ``place.odb``. The later stages,
which repair on a settled placement, add 780 in the derivative and 2,627 in
the base. Repair made the cells larger to meet the slew limits on the seeded
start's long nets. The timing repair that follows placement found no setup
violation in either build.

A cheap change
--------------

The cause is clear enough for one change to the derivative alone. Its first
timing-driven iteration should only weight nets and then undo its repair,
which ``global_placement -keep_resize_below_overflow`` does for every
iteration above the given overflow. A value of 0.3 lies between the
derivative's start (0.401) and its second iteration (0.195). It is a
placement setting, ``place_keep_resize_overflow``, that ``flow/place.tcl``
passes on: 1.0 in ``flow/config.tcl``, the placer's own default, so that the
base places as before, and 0.3 in ``flow/lfr_engine_compact.tcl``.

The change should remove most of the 10.83 mW that follows the sizes. The
wire's 1.74 mW stays, and so does the depth select's longer loop.

A trial ran the placement, chain and repair stages at 2 threads on the
derivative's ``scan.odb`` of run ``release-10``, with a copy of
``flow/place.tcl`` (``place_trial``) that only adds
``-keep_resize_below_overflow 0.3`` to the ``global_placement`` command.
The first iteration became virtual, and the second ran at overflow 0.195:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: true.
   [INFO GPL-0101]    Iter: 1, overflow: 0.401, keep resizer changes at: 0.3, HPWL: 8192551986
   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0101]    Iter: 257, overflow: 0.195, keep resizer changes at: 0.3, HPWL: 1915426454
   [INFO RSZ-0039] Resized 4175 instances.
   [INFO RSZ-0038] Inserted 3902 buffers in 3970 nets.
   [INFO GPL-1013] Total timing-driven delta area: 61969.43 (+13.21%)
   [place_trial] worst setup slack 0.922 ns, total 0.000 ns
   [repair] before timing repair: worst setup slack 0.554 ns, total 0.000 ns
   [INFO RSZ-0098] No setup violations found
   Design area 3189100 um^2 59% utilization.

The power of the three ``repair.odb`` was estimated at tt_025C_1v80 with
placement parasitics, before the clock tree, with the workload activity of
run ``release-10`` by pin name (the base's for the base, the derivative's for
the derivative and the trial). These are estimates for comparison only.

.. list-table:: Placement and repair stages, run ``release-10`` and the trial
   :header-rows: 1

   * - Figure
     - Base
     - Derivative
     - Trial
   * - Synthesized logic cells larger than in ``scan.odb``, at placement
     - 4,144
     - 21,290
     - 2,480
   * - Timing-driven area added by placement
     - +15.03%
     - +37.05%
     - +13.21%
   * - Design area after repair
     - 3,223,643 um2
     - 3,313,252 um2
     - 3,189,100 um2
   * - Setup slack after repair, slow corner, placement parasitics
     - +1.351 ns
     - +1.720 ns
     - +0.554 ns
   * - Estimated power of the cells after repair
     - 71.37 mW
     - 83.77 mW
     - 71.62 mW

The trial takes 12.15 mW of the 12.40 mW that the repair stage's estimate
puts between the derivative and the base. Its worst path after repair is
the loader's ``fill_free`` register at +0.554 ns, against +1.72 ns on the
same register in the derivative of run ``release-10``, so the trial's
timing is tighter before the tree, but it has no setup violation.

Not checked: the change on a full derivative run. Such a run must read the
setup slack again after the tree and routing, on the advance decision
(+0.256 ns in run ``release-10``) and on the loader's input paths, since the
larger cells of run ``release-10`` may have helped both. The split of each driver's
switching power between its wire and its pins is in proportion to their
capacitance, and a cell that drives two nets shares its power between them
in the same way. Glitch power is left out, as in the sign-off, and the SRAM
figures rest on typical-only models, so they are estimates.

Outcome
-------

The change went into the flow at commit 0103687 (run ``compact-4`` took it
to global route). Release 1.3's derivative (run ``release-11``, commit
6737435) draws 126.1 mW on the workload, 10.7 mW less than release 1.2's
136.8 mW and 0.9 mW above release 1.2's base, with 558,197 um2 of cells
against 668,118 um2. Its clock tree came out worse (5.965 ns of mean
insertion against 4.876 ns, 486 delay cells against 267, 15.48 mW against
13.87 mW of clock power), and its worst setup path reads +0.168 ns against
+0.256 ns; ``runs/release-11.rst`` gives the figures.

Tables
------

Generated by ``scripts/power_breakdown.py`` from the sign-off power reports (run ``release-10``).

.. list-table:: Workload and clocks (run ``release-10``)
   :header-rows: 1

   * - Item
     - Base
     - Derivative
   * - ``clk`` period
     - 12.000 ns
     - 12.000 ns
   * - ``ring_clk`` period
     - 50.000 ns
     - 50.000 ns
   * - Workload
     - 341507 ns
     - 341507 ns
   * - Pins with an activity
     - 242,019
     - 242,600

.. list-table:: Activity of the pins that both netlists have (run ``release-10``)
   :header-rows: 1

   * - Pins
     - Count
   * - In both netlists
     - 217,135
   * - Same toggle rate and duty
     - 211,941
   * - Other rate, on scan data inputs
     - 3,922
   * - Other rate, on physical cells
     - 1,191
   * - Other rate, on repair buffers
     - 54
   * - Other rate, on logic
     - 18
   * - Other rate, on ports
     - 9

.. list-table:: Power on the workload at tt_025C_1v80 in mW (run ``release-10``)
   :header-rows: 1

   * - Power
     - Base
     - Derivative
     - Difference
   * - Internal
     - 55.77
     - 59.04
     - +3.27
   * - Switching
     - 39.23
     - 47.56
     - +8.33
   * - Leakage
     - 0.16
     - 0.16
     - +0.00
   * - Cells together
     - 95.16
     - 106.76
     - +11.60
   * - SRAM allowance of the sign-off configuration
     - 30.00
     - 30.00
     - +0.00
   * - Sign-off total
     - 125.16
     - 136.76
     - +11.60
   * - Of it, clock network
     - 14.84
     - 13.87
     - -0.97

.. list-table:: Power by kind of cell in mW (run ``release-10``)
   :header-rows: 1

   * - Kind
     - Base cells
     - Base
     - Derivative cells
     - Derivative
     - Difference
     - Of it internal
     - Of it switching
   * - SRAM macros
     - 10
     - 22.90
     - 10
     - 22.94
     - +0.04
     - +0.00
     - +0.04
   * - Flip-flops
     - 4,129
     - 13.50
     - 4,129
     - 14.55
     - +1.05
     - +0.18
     - +0.88
   * - Clock gates
     - 609
     - 4.40
     - 630
     - 4.39
     - -0.01
     - +0.03
     - -0.04
   * - Clock buffers and delay cells
     - 789
     - 10.44
     - 712
     - 9.48
     - -0.96
     - -0.70
     - -0.26
   * - Repair buffers
     - 12,173
     - 21.23
     - 11,919
     - 23.62
     - +2.39
     - +0.10
     - +2.29
   * - Scan-enable buffers
     - 235
     - 0.00
     - 213
     - 0.00
     - -0.00
     - +0.00
     - +0.00
   * - Logic
     - 59,800
     - 22.69
     - 59,800
     - 31.77
     - +9.08
     - +3.66
     - +5.42
   * - Physical cells
     - 493,204
     - 0.00
     - 269,891
     - 0.00
     - +0.00
     - +0.00
     - +0.00

.. list-table:: Cells of the same name in both, by the change of their size, in mW (run ``release-10``)
   :header-rows: 1

   * - Cell in the derivative
     - Cells
     - Base
     - Derivative
     - Difference
     - Of it internal
     - Of it switching
   * - Same cell
     - 41,888
     - 28.03
     - 29.77
     - +1.74
     - +0.01
     - +1.73
   * - Larger drive
     - 21,040
     - 13.30
     - 25.64
     - +12.34
     - +5.20
     - +7.13
   * - Smaller drive
     - 2,231
     - 7.37
     - 3.83
     - -3.54
     - -1.39
     - -2.15
   * - Other function
     - 204
     - 0.43
     - 0.47
     - +0.03
     - -0.07
     - +0.10

.. list-table:: Logic cells by drive strength (run ``release-10``)
   :header-rows: 1

   * - Drive
     - Base
     - Derivative
   * - 0
     - 1,534
     - 780
   * - 1
     - 51,087
     - 36,119
   * - 2
     - 5,816
     - 12,260
   * - 4
     - 1,319
     - 10,469
   * - 6
     - 8
     - 19
   * - 8
     - 36
     - 153

.. list-table:: Repair buffers by origin, power in mW (run ``release-10``)
   :header-rows: 1

   * - Origin
     - Base cells
     - Base
     - Derivative cells
     - Derivative
     - Difference
   * - Global placement, timing-driven repair
     - 9,979
     - 15.02
     - 9,758
     - 17.23
     - +2.20
   * - Design repair, long wires
     - 1,807
     - 5.89
     - 1,755
     - 6.11
     - +0.22
   * - Design repair, slew
     - 99
     - 0.13
     - 78
     - 0.10
     - -0.03
   * - Design repair, capacitance
     - 13
     - 0.01
     - 15
     - 0.02
     - +0.01
   * - Design repair, wire length
     - 8
     - 0.02
     - 15
     - 0.02
     - +0.00
   * - Port buffers
     - 81
     - 0.02
     - 111
     - 0.03
     - +0.00
   * - Hold repair
     - 159
     - 0.08
     - 144
     - 0.06
     - -0.02
   * - Timing ECO, slew
     - 27
     - 0.06
     - 43
     - 0.06
     - -0.00

.. list-table:: Power by unit in mW, largest increase first (run ``release-10``)
   :header-rows: 1

   * - Unit
     - Base
     - Derivative
     - Difference
     - Of it internal
     - Switching on wire
     - Switching on pins
   * - Gather
     - 12.37
     - 14.40
     - +2.03
     - +0.62
     - +0.13
     - +1.28
   * - Lane 3
     - 3.55
     - 4.59
     - +1.04
     - +0.35
     - +0.12
     - +0.57
   * - Depth select
     - 2.13
     - 3.16
     - +1.02
     - +0.24
     - +0.65
     - +0.13
   * - Lane 0
     - 3.59
     - 4.57
     - +0.98
     - +0.32
     - +0.11
     - +0.56
   * - Lane 6
     - 3.69
     - 4.66
     - +0.97
     - +0.33
     - +0.07
     - +0.57
   * - Lane 1
     - 3.73
     - 4.70
     - +0.96
     - +0.33
     - +0.03
     - +0.60
   * - Lane 4
     - 3.73
     - 4.64
     - +0.91
     - +0.29
     - +0.09
     - +0.53
   * - Lane 2
     - 3.76
     - 4.64
     - +0.88
     - +0.29
     - +0.07
     - +0.52
   * - Lane 8
     - 3.71
     - 4.56
     - +0.85
     - +0.27
     - +0.06
     - +0.53
   * - Lane 9
     - 3.67
     - 4.52
     - +0.85
     - +0.29
     - +0.01
     - +0.54
   * - Lane 5
     - 3.68
     - 4.52
     - +0.83
     - +0.26
     - +0.09
     - +0.49
   * - Lane 7
     - 3.72
     - 4.50
     - +0.78
     - +0.24
     - +0.07
     - +0.47
   * - Sequencer
     - 3.20
     - 3.60
     - +0.40
     - +0.14
     - +0.15
     - +0.12
   * - SRAM macros
     - 22.90
     - 22.94
     - +0.04
     - +0.00
     - +0.04
     - +0.00
   * - Loader
     - 1.79
     - 1.81
     - +0.01
     - -0.03
     - +0.05
     - -0.00
   * - Reset synchronizers
     - 0.01
     - 0.01
     - +0.00
     - +0.00
     - -0.00
     - +0.00
   * - Physical cells
     - 0.00
     - 0.00
     - +0.00
     - +0.00
     - +0.00
     - +0.00
   * - Ports
     - 0.00
     - 0.00
     - +0.00
     - +0.00
     - +0.00
     - +0.00
   * - Scan-enable buffers
     - 0.00
     - 0.00
     - -0.00
     - +0.00
     - +0.00
     - +0.00
   * - Other
     - 0.00
     - 0.00
     - -0.00
     - -0.00
     - -0.00
     - -0.00
   * - Repair buffers without a unit
     - 0.00
     - 0.00
     - -0.00
     - -0.00
     - -0.00
     - -0.00
   * - Ring
     - 0.06
     - 0.06
     - -0.00
     - -0.00
     - +0.00
     - -0.00
   * - Output
     - 1.01
     - 1.01
     - -0.00
     - -0.01
     - +0.01
     - +0.00
   * - Clock tree
     - 14.84
     - 13.87
     - -0.97
     - -0.67
     - -0.24
     - -0.06
   * - All
     - 95.16
     - 106.76
     - +11.60
     - +3.27
     - +1.50
     - +6.83

.. list-table:: Routed wire and loads of the nets that each unit drives, at tt_025C_1v80 (run ``release-10``)
   :header-rows: 1

   * - Unit
     - Base wire (mm)
     - Derivative wire (mm)
     - Base wire (pF)
     - Derivative wire (pF)
     - Base pins (pF)
     - Derivative pins (pF)
   * - Gather
     - 414.7
     - 449.4
     - 72.7
     - 81.1
     - 28.6
     - 53.7
   * - Lane 3
     - 109.5
     - 126.2
     - 18.8
     - 21.3
     - 37.0
     - 53.0
   * - Depth select
     - 164.4
     - 264.9
     - 26.3
     - 48.8
     - 11.3
     - 15.8
   * - Lane 0
     - 105.5
     - 130.1
     - 17.7
     - 21.7
     - 36.1
     - 53.3
   * - Lane 6
     - 109.1
     - 126.5
     - 18.4
     - 21.6
     - 37.0
     - 53.2
   * - Lane 1
     - 113.9
     - 128.0
     - 19.8
     - 21.8
     - 36.9
     - 54.2
   * - Lane 4
     - 114.9
     - 134.4
     - 19.9
     - 23.0
     - 37.9
     - 54.3
   * - Lane 2
     - 115.0
     - 134.9
     - 20.0
     - 22.7
     - 37.7
     - 52.8
   * - Lane 8
     - 123.9
     - 131.5
     - 20.4
     - 22.8
     - 38.1
     - 53.2
   * - Lane 9
     - 111.7
     - 123.2
     - 18.9
     - 20.9
     - 37.3
     - 53.8
   * - Lane 5
     - 107.5
     - 128.9
     - 18.4
     - 22.6
     - 37.7
     - 52.6
   * - Lane 7
     - 113.9
     - 125.7
     - 19.2
     - 22.2
     - 37.6
     - 52.6
   * - Sequencer
     - 141.4
     - 152.2
     - 23.2
     - 25.7
     - 12.7
     - 16.9
   * - SRAM macros
     - 12.5
     - 14.0
     - 2.2
     - 2.5
     - 0.8
     - 0.8
   * - Loader
     - 548.6
     - 548.8
     - 91.2
     - 95.2
     - 14.6
     - 14.6
   * - Reset synchronizers
     - 0.1
     - 0.1
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - Physical cells
     - 0.4
     - 0.4
     - 0.1
     - 0.1
     - 0.3
     - 0.3
   * - Ports
     - 5.4
     - 1.6
     - 0.6
     - 0.2
     - 0.3
     - 0.2
   * - Scan-enable buffers
     - 69.6
     - 64.5
     - 10.8
     - 10.5
     - 16.3
     - 16.4
   * - Other
     - 0.8
     - 11.6
     - 0.1
     - 2.0
     - 0.0
     - 0.7
   * - Repair buffers without a unit
     - 48.8
     - 37.3
     - 7.8
     - 6.3
     - 2.5
     - 1.8
   * - Ring
     - 16.9
     - 11.8
     - 2.7
     - 2.0
     - 1.0
     - 0.9
   * - Output
     - 60.4
     - 56.9
     - 9.1
     - 9.3
     - 7.4
     - 10.5
   * - Clock tree
     - 126.1
     - 114.4
     - 19.1
     - 18.6
     - 13.5
     - 13.3
   * - All
     - 2735.0
     - 3017.3
     - 457.3
     - 522.7
     - 482.7
     - 678.9

.. list-table:: Switching power in mW by the load it drives, with the loads (run ``release-10``)
   :header-rows: 1

   * - Item
     - Base
     - Derivative
     - Difference
   * - On wire
     - 20.26
     - 21.76
     - +1.50
   * - On pins
     - 18.97
     - 25.80
     - +6.83
   * - Wire capacitance (pF)
     - 457.35
     - 522.71
     - +65.37
   * - Pin capacitance (pF)
     - 482.73
     - 678.94
     - +196.21
   * - Routed wire (m)
     - 2.73
     - 3.02
     - +0.28

.. list-table:: Switching power by routed net length, in mW (run ``release-10``)
   :header-rows: 1

   * - Nets
     - Base nets
     - Derivative nets
     - Base wire (m)
     - Derivative wire (m)
     - Base
     - Derivative
     - Difference on wire
     - Difference on pins
   * - Under 50 um
     - 67,163
     - 65,894
     - 0.70
     - 0.88
     - 17.02
     - 22.75
     - +1.07
     - +4.65
   * - 50 to 200 um
     - 7,931
     - 8,614
     - 0.82
     - 0.85
     - 13.07
     - 15.16
     - -0.06
     - +2.15
   * - 200 to 1,000 um
     - 3,116
     - 3,369
     - 1.21
     - 1.28
     - 9.08
     - 9.53
     - +0.43
     - +0.02
   * - Over 1,000 um
     - 1
     - 2
     - 0.00
     - 0.00
     - 0.05
     - 0.12
     - +0.06
     - +0.00

.. list-table:: Synthesized logic cells with a larger drive than in scan.odb, and with a drive of 4 or more (run ``release-10``)
   :header-rows: 1

   * - Stage
     - Base larger
     - Base 4 or more
     - Derivative larger
     - Derivative 4 or more
   * - ``scan.odb``
     - 0
     - 501
     - 0
     - 501
   * - ``place.odb``
     - 4,144
     - 886
     - 21,290
     - 10,361
   * - ``repair.odb``
     - 4,498
     - 967
     - 21,308
     - 10,363
   * - ``cts.odb``
     - 4,549
     - 975
     - 21,332
     - 10,368
   * - ``final.odb``
     - 6,771
     - 1,363
     - 22,070
     - 10,641
