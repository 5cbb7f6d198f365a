Run compact-2: unit guidance on the first floorplan
===================================================

Run ``compact-1`` left the lanes in no order and overflowed at the mouth of
the strips beside the depth banks. This run kept that floorplan (commit
ff10877, 7 threads) and guided global placement to the places that the data
flow gives the units: the ten lanes in order along the band west of the
sequencer, the sequencer on the clock's channel (x 1450 to 1598 um), the
loader by the view pins, the ring by its pins and the output FIFO north of
the keep-out. Flat synthesis keeps a unit's name only on its registers and
clock gates, so the guidance acts on those.

Regions
-------

The first attempt put each unit's registers into an inclusive region
(``odb::dbRegion_create``, one group a unit). Global placement stopped at
once:

.. code-block:: text

   [INFO GPL-0014] Region name: ring.
   [INFO GPL-0015] Region area:                 20000.000 um^2
   [INFO GPL-0017] Fixed instances area:       508167.373 um^2
   [INFO GPL-0019] Utilization:                    -0.201 %
   [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Each region counted 508,167 um2 of fixed instances, more than its own area,
so its density target went negative. The placer's regions could not serve,
and no region was used after this.

Seeds
-----

The second attempt starts global placement from the units' places instead
(``flow/guidance.tcl``, ``unit_seeds``). Each unit's registers start spread
over their box, every other cell at the mean place of its neighbours on
nets of at most 16 pins, with macro pins as fixed points (65,747 cells
placed so in 9 passes, 11 at the band's centre), and ``global_placement
-skip_initial_place`` runs from there.

.. image:: compact-2-units.png
   :width: 100%

Lanes 0 to 7 stay in order from west to east, but lanes 8 and 9 wrap round
depth bank 0, and the sequencer moves into the channel between the depth
banks, next to the read-address pins of both depth banks and of columns 2
and 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``compact-1``, no guidance
     - ``compact-2``, seeds
   * - Setup after placement, flow mode, estimated
     - +1.321 ns
     - +1.550 ns
   * - Setup and hold after detailed placement
     - +1.296 ns, -0.107 ns
     - +1.469 ns, +0.084 ns
   * - Leaf clock gates (at most 7 registers each)
     - 657
     - 650
   * - Global route overflow in the tree stage
     - 51
     - 175 (met1 11, met2 119, met3 44, met4 1)

The overflow, read again with ``-allow_congestion`` on the tree, lies at x
1663 to 2084 um and y 476 to 1132 um: all round depth bank 0 and in the
channel between the depth banks, where lanes 8 and 9 and the sequencer
crowd the strips. Guidance improved the placed timing and the lanes' order
but not the strips, so the floorplan had to change (run ``compact-3``).
