Run compact-5: the derivative's strip under the south bank row closed to global placement
=========================================================================================

Release 1.3's derivative (run ``release-11``) placed 59 registers in the
strip between the south bank row and the core's south edge, 62.28 um high:
27 ``bank_read_address`` and 24 ``next_address`` bits of the sequencer, two
``third_geometry`` bits, two of the loader's ``bank_write_enable`` and the
four stages of the two reset synchronizers. Its tree reached them by
repeated edges under the banks, and the balancing delayed every other leaf
to the two latest leaves there.

Cause
-----

The read port's address pins of a tile bank sit low on one side of the macro
(``addr1[2]`` to ``addr1[6]``, 68 to 97 um above its bottom edge) and on its
bottom edge (``addr1[7]`` and ``addr1[8]``). In the south row those sides
face the channels between columns 0 and 1 and between columns 2 and 3,
which soft blockages keep free of cells from the core's edge to 30 um into
the band. The nearest free sites to those pins are therefore in the strip,
70 to 100 um away, and not in the band, 320 um or more away. In release-11's
detailed placement, for example, ``bank_read_address[13]`` stood at (861, 61)
um and drove ``addr1[4]`` of tile bank 1 through one buffer, and
``bank_read_address[24]`` stood at (2153, 58) um and drove ``addr1[6]`` of
tile bank 2. The ``next_address`` registers and their logic (106 ``nand2``,
22 ``o21ai`` and others) followed the registers that they feed, and the
strip held 530 cells besides taps. Run ``release-10``, before the placement
setting of run ``compact-power`` (the placer's repair kept only below an
overflow of 0.3), had only the four synchronizer registers there. Why that
setting lets the registers reach the strip was not analysed further.

Fix
---

The derivative's global placement now runs with a placement blockage over
the whole strip, from the core's south edge to the lowest tile bank's
bottom edge, and removes it as soon as global placement ends
(``south_strip_blockage`` in ``flow/lfr_engine_compact.tcl``, a block in
``flow/place.tcl`` that no other configuration turns on). Global placement
fills the sites of a blockage with dummy cells, so no cell of its own lands
there. The cells that belong in the strip, the buffers of the south ports
and the tie cells of the banks' bottom-edge pins, are made by the repair
stage, after the blockage is gone, and legalization and repair may still
use the strip. The placement setting of 0.3 stays, so global placement's
area change is +13.15% against +13.21% in release-11.

The run was ``make VARIANT=compact cts THREADS=7`` and then ``make
VARIANT=compact global_route THREADS=7`` in an empty build folder, on the
flow files of commit c20c2d7 (a comment in ``flow/lfr_engine_compact.tcl``
was reworded before the commit), at 7 threads on a machine shared with other
work. Release-11's databases were read from copies in a folder of their own
(``make VARIANT=compact BUILD=FOLDER tree_picture clock_power path_classes``).

.. code-block:: text

   [place] strip under the south bank row blocked, 62.28 um high
   [INFO GPL-0009] Dummy instances:                  7585                     (release-11: 5188)
   [INFO GPL-1013] Total timing-driven delta area: 61699.03 (+13.15%)        (release-11: +13.21%)
   [place] worst setup slack 0.830 ns, total 0.000 ns                        (release-11: 0.922 ns)
   [cts] clk balance round 1 at the bottom: leaf arrivals 3.873 to 5.031 ns, 101 delay cells
   [cts] repaired clk at slow: register insertion delay mean 5.158 ns, from 4.967 to 5.346 ns (spread 0.379 ns)
   [cts] after repair: setup slow 0.141 ns (total 0.000), setup fast 4.201 ns, hold fast 0.094 ns (total 0.000), hold slow 0.310 ns

The strip of the new detailed placement holds 158 cells besides taps and
no register. They are 55 buffers of global placement's own repair, 53
repeaters of the repair stage, 24 port buffers, 16 tie cells and 10 other
buffers and inverters. ``bank_read_address[13]`` now stands at (866, 502) um and ``bank_read_address[24]`` at (2194, 518) um, at
the band's edge above the two read channels, and the core reset synchronizer
by the clock's channel at y = 768 um.

Tree stage
----------

The figures come from each build's tree stage log, from
``scripts/tree_leaves.py`` on the data of ``make VARIANT=compact
tree_picture`` (``--below 73.16``) and from ``make VARIANT=compact
clock_power`` with release-11's workload activity
(``ACTIVITY=build/signoff/compact/activity/activity.tcl`` of that start), at
tt_025C_1v80 with placement estimates. The clock power is an estimate for
comparison, and the insertion delay is the tree stage's own at
ss_100C_1v60, not sign-off's.

.. list-table:: The derivative's tree at the tree stage
   :header-rows: 1

   * - Figure
     - release-11
     - compact-5
   * - Registers between the south bank row and the core's edge
     - 59
     - 0
   * - Bare tree's leaf arrivals of ``clk``, slow corner
     - 4.199 to 6.174 ns
     - 3.873 to 5.031 ns
   * - Delay cells in the clock trees
     - 486 (483 on ``clk``)
     - 228 (all on ``clk``)
   * - ``clk`` mean insertion after the tree's repair, slow corner
     - 6.262 ns, spread 0.359 ns
     - 5.158 ns, spread 0.379 ns
   * - Levels of clock cells from the port
     - 15
     - 13
   * - Longest edges at the tree's levels 4 to 6
     - 954, 1,131 and 1,053 um
     - 355, 726 and 691 um
   * - Leaf drivers, and those with no balancing cell above them
     - 816, 2 (both in the strip)
     - 796, 9 (gates of lane 8 in the band)
   * - Clock power estimate, tt_025C_1v80
     - 16.04 mW, 1,592 clock cells
     - 13.81 mW, 1,254 clock cells
   * - Setup and hold after the tree's repair
     - +0.239 ns, +0.091 ns
     - +0.141 ns, +0.094 ns

The delay cells fall below release-10's 267, and the tree has the 13 levels
that release-10's had. Release-11's sign-off read 5.965 ns of insertion and
15.48 mW of clock power on the routed layout. No sign-off was run on this
placement.

.. image:: compact-5-clock-tree.png
   :width: 100%

The derivative's tree at the tree stage (run ``compact-5``, ``cts.odb``).

Global route
------------

``make VARIANT=compact path_classes`` timed both global routes, and
``make class_table`` compared the classes. Timing and routability hold.

.. list-table:: Global route of the derivative
   :header-rows: 1

   * - Figure
     - release-11
     - compact-5
   * - Setup in ``func``, ss_100C_1v60, global route parasitics
     - +0.039 ns
     - +0.192 ns (``view_first`` into ``fill_free``)
   * - Setup, the stage's own after antenna repair
     - +0.024 ns
     - +0.098 ns
   * - Hold, ff_n40C_1v95
     - +0.101 ns
     - +0.098 ns
   * - Setup in ``shift``, ss_100C_1v60
     - +9.724 ns
     - +10.047 ns
   * - Overflow
     - 0 GCells
     - 0 GCells
   * - Wire
     - 3,804,542 um
     - 3,777,094 um
   * - Design area
     - 3,254,348 um2
     - 3,248,821 um2

.. list-table:: Setup by path class at ss_100C_1v60 in ``func``, global route parasitics (ns)
   :header-rows: 1

   * - Class
     - release-11
     - compact-5
   * - View stream into the loader
     - +0.039
     - +0.192
   * - Lane registers to lane registers
     - +0.657
     - +0.398
   * - Depth select's stored words into the output FIFO
     - +0.761
     - +0.772
   * - Advance decision from ``out_credit``
     - +0.597
     - +0.973
   * - Tap registers into the lanes
     - +1.767
     - +1.568
   * - SRAM read data into registers
     - +1.868
     - +2.133
   * - Sequencer registers to sequencer registers
     - +1.169
     - +2.649
   * - SRAM address, data, mask and select pins
     - +3.320
     - +3.394

The lanes lost 0.26 ns and remain the second class. Their paths were not
analysed further. The sequencer's own class gained 1.48 ns, and its worst path
in both runs ends on ``third_geometry[16]``, which stood in the strip in
release-11, 1,276 um from its start point, and now stands 518 um from it.

Placement time
--------------

The placement stage took 1,644 s, against 1,491 s in release-11 beside the
speed grade's flow. A copy of ``openroad`` that stamps each line of its output
with the time, given to make as ``OPENROAD``, showed where it goes. Global
placement's two timing-driven passes take 94% of the stage, and within each
the resizer's rebuffering, which runs on one thread (100% of one core
throughout), takes the most. The Nesterov iterations take 46 s.

.. list-table:: The derivative's placement stage by step, 7 threads (s)
   :header-rows: 1

   * - Step
     - Seconds
   * - Reading, constraints and the unit seeds of ``flow/guidance.tcl``
     - 35
   * - Timing-driven pass 1 (virtual) at iteration 1, with repair 160, no output 140, rebuffering 359 and slack 40
     - 699
   * - Nesterov iterations 1 to 257
     - 38
   * - Timing-driven pass 2 at iteration 258, with repair 93, no output 145, rebuffering 589 and slack 12
     - 839
   * - Nesterov iterations 258 to 298
     - 8
   * - Checks, slack estimate and writing ``place.odb``
     - 21
   * - Together
     - 1,644 (32 min of CPU time in the first 21 min)

Not checked
-----------

Detailed routing, the timing ECO and the sign-off of the derivative were not
run on this placement, so the sign-off's insertion delay, clock power,
workload power, DRC, LVS and IR drop are not measured, and the project's own
rows ``compact_tree_insertion`` and ``compact_tree_delay_cells`` in
``signoff/pending`` keep release-11's figures until they are. The delay cells
(228) and the insertion delay still miss the project's own targets of 60 and
3.5 ns. The base and the speed grade do not turn the setting on, and were
not rebuilt.
