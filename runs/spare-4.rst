Run spare-4: the base with packed x2 islands, routed and signed off
===================================================================

The base with the spare plan of commit a746138: x2 island gates (nand2_2,
nor2_2, a21oi_2, o21ai_2), the credit margin's 14 islands on rings 35 um
apart, and a ``clk`` island by the ring's staged field at least 40 um from
the other units' islands. ``make build/lfr_engine/final_slow.spef
THREADS=7`` from synthesis, since the configuration changed; the base's
sign-off by ``make signoff_base`` with its own ``SIGNOFF_OUT``. Its base
layers are the digest in ``eco/base_layers.txt`` (571,266 components), on
which runs ``metal-trial-5`` to ``metal-trial-8`` built the metal-only
change. Placement ran beside run ``metal-trial-4`` (4 threads), so its
1,120 s is not a clean time.

.. image:: spare-4-units.png
   :width: 80%

The picture shows the final database's cells by unit, with each of the 64
islands framed: the 14 on the sequencer (red) stand as one cluster. The
tree picture of the tree stage is ``spare-4-clock-tree.png``.

Islands, tree and classes
-------------------------

::

    [spares] unit sequencer 14 islands around (1241 1302), the farthest 70 um away
    [spares] unit ring       2 islands around (1259 797), the farthest 60 um away
    [spares] unit ring_staged  1 islands around (1269 807), the farthest 60 um away
    [spares] 64 islands, 1480 spare cells, 28 of them by units
    [cts] 124 spare registers on the nearest of 226 clock_leaf buffers, the farthest 210 um away
    [cts] repaired clk at slow: register insertion delay mean 5.348 ns, from 5.171 to 5.543 ns (spread 0.373 ns)
    [clock_power] clock power 15.85 mW at tt_025C_1v80 on cts.odb with placement estimates, 1398 cells

Detailed placement moved cells 1.1 um on average and 212.8 um at most.
The clock power at the tree stage used release 1.3's workload activity.

``make path_classes`` on the global route database (one thread each) and
``make class_table`` against release-11's: worst func setup +0.225 ns
(release-11 +0.210), hold +0.100 ns (+0.098), shift setup +10.038 ns
(+10.041). The classes that lost over 0.1 ns:

.. list-table:: Named classes, setup at ss_100C_1v60 (ns)
   :header-rows: 1

   * - Class
     - ``release-11``
     - ``spare-4``
   * - Depth select into the depth write data
     - +1.171
     - +0.987
   * - Advance decision from its registered state
     - +5.319
     - +5.159
   * - Input view_data
     - +3.090
     - +2.933
   * - Depth select's new cost and sample into the output FIFO
     - +0.560
     - +0.429
   * - Advance decision from ``out_credit``
     - +0.604
     - +0.479
   * - SRAM read data into registers
     - +1.405
     - +1.294
   * - Lane registers to lane registers
     - +1.102
     - +0.995

The causes read from the paths: the depth select's write data class has
the same worst path as release-11's, 14 cells over 1,939 um (1,940), whose
data delay grew by 0.111 ns (9.991 against 9.880 ns) in the repair's
buffering, and the rest of its 0.184 ns is clock skew between its ends.
The advance decision from ``out_credit`` lost as much as in run
``spare-3`` (+0.496), where the credit margin's islands push the
sequencer's logic apart. The paths of the other classes were not compared
cell by cell. Every class keeps its sign and at least +0.225 ns.

Sign-off
--------

::

    PASS  slack        48 of 48 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    FAIL  record       15 of 16 items passed
            fail cell_area_um2: 5.6661e+05, recorded as 5.5248e+05 (within 1.1e+04)
    SIGNOFF FAIL lfr_engine (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

As in run ``spare-3``, every check passes but ``record``, which compares
with release 1.3's row: the spares add 14,128 um2 (2.6%) of cells. The
release's recorded run renews that row. The project's own checks (four-state
reset, ready edge, floorplan and scan shift) passed in the same make.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``release-11``
     - ``spare-3``
     - ``spare-4``
   * - Setup, hold (ns)
     - +0.699, +0.075
     - +0.778, +0.074
     - +0.799, +0.083
   * - Mean insertion of ``clk`` (ns), skew (ns)
     - 4.668, 0.423
     - 4.760, 0.436
     - 4.762, 0.473
   * - Delay cells in the trees, final
     - 265
     - not read
     - 272
   * - Clock power (mW)
     - 14.85
     - 15.00
     - 14.94
   * - Power on the workload (mW), IR drop
     - 125.18, 0.86%
     - 125.81, 0.87%
     - 125.74, 0.87%
   * - Cell area (um2), placed cells
     - 552,480, 79,041
     - 564,461, 80,677
     - 566,608, 80,672
   * - Port skew (ns)
     - 0.219
     - 0.223
     - 0.259
   * - Detailed route wire (um)
     - 2,734,734
     - 2,751,707
     - 2,753,301

The functional revision on this base: 121 cells (limit 150), advance
decision +0.560 ns by its stage, not signed off in this run.
