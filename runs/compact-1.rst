Run compact-1: the derivative placed without guidance
=====================================================

The first placement of the compact derivative used the floorplan that the
specification first gave it (section Compact derivative): the base's core
width, the depth banks side by side in the band, each centred in front of
the read edge of column 2 (x 1657.52 um) and of column 3 (x 2400.62 um),
with strips of 120.00 and 128.56 um above and below them. Global placement
ran as in the base, with no guidance. The run used commit ff10877 with a
trial settings file that read ``flow/lfr_engine_compact.tcl`` and set
``unit_seeds`` to 0, at 7 threads, ``make global_route``.

.. image:: compact-1-units.png
   :width: 100%

The lanes landed in no order. Lane 5's cells lie on both sides of depth
bank 0, lanes 7 and 9 fill the strips around it and the channel between the
depth banks, and part of lane 8 sits in the 60 um channel north of the top
bank row.

.. code-block:: text

   [place] worst setup slack 1.321 ns, total 0.000 ns
   [detail_place] worst setup slack 1.296 ns, total 0.000 ns, worst hold slack -0.107 ns
   [cts] 79 register clock gates split into 657 leaf gates of at most 7 registers
   [cts] global routing for the balancing
   [ERROR GRT-0116] Global routing finished with congestion.

The tree stage's global route, which the balancing reads, overflowed. The
same route run again on the tree with ``-allow_congestion`` and a
congestion report gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            396704        143305           36.12%             3 /  0 / 21
   met2            557710        167702           30.07%             0 /  1 /  5
   met3            448936        109203           24.32%             3 /  0 / 24
   met4            345290         25511            7.39%             0 /  1 /  1
   Total          1748640        445721           25.49%             6 /  2 / 51

Usage is a quarter of the resources, so the design as a whole fits. All 37
congested GCells lie at x 1642 to 1684 um, on the west edge of depth bank
0, and 31 of them stack from y 1007 to 1145 um, the whole height of the
north strip at its mouth (horizontal capacity 13 to 18 tracks a GCell,
demand up to 3 more). Every route between the lanes, west of the depth
banks, and the band's east end enters the strips there: the read data of
the top row's columns 2 and 3 going west, the lanes' results going east to
the depth select, and the cells that the placer put in the mouth itself.

What followed: run ``compact-2`` tried guidance on the same floorplan, and
commit 18db20d moved the depth banks east (run ``compact-3``).

Not checked: timing after the tree and at global route, which the stage
never reached.
