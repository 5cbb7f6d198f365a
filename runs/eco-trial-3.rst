Run eco-trial-3: the patch mapped again by arrival, one detailed route
======================================================================

The functional ECO of commit 900ecb9 ran on the same base as run
``eco-trial-2``: the routed database of run ``release-6`` with its clashing
net names renamed. Three changes followed from that run's path report.

The stage writes the latest arrival of every base net at ss_100C_1v60, and
``flow/eco_patch.py`` maps the copied gates again with ABC. ABC ignores the
arrival times in its input file, so the script maps with six command
sequences and keeps the result whose outputs settle first, counting each
input's arrival and 0.3 ns for each level of gates. The ``dc2`` sequence
won with the same 79 gates::

    [eco_patch] copied gates: outputs settle at 15.336 ns by levels, 79 gates
    [eco_patch] strash; map: outputs settle at 14.872 ns by levels, 86 gates
    [eco_patch] strash; dc2; map: outputs settle at 14.736 ns by levels, 79 gates

The stage then moves every new gate to the middle of its output's loads and
the nearest pin of each input net, and the gates of each endpoint's worst
advance path between their path neighbours. Finally, it adds antenna diodes
on the global routes of the changed nets, before the only detailed route,
with the fill beside their loads freed. At the flow's margin of 30% the
repair also flagged base nets whose loads had no free sites, and the placer
stopped (DPL-0036), so the check is made at the rule itself.

The routed path now passes two new gates after the base's own buffers::

     5  0.023  0.123  0.357  13.826 v place27430/X (sky130_fd_sc_hd__buf_2)
     3  0.015  0.460  0.460  14.286 ^ _121368_/Y (sky130_fd_sc_hd__nor2_1)
     1  0.006  0.223  0.373  14.659 v functional_eco_cell_288/Y (sky130_fd_sc_hd__nand3_1)
     1  0.011  0.326  0.491  15.150 ^ functional_eco_cell_294/Y (sky130_fd_sc_hd__a41oi_2)
     5  0.143  0.266  0.435  15.585 ^ place19363/X (sky130_fd_sc_hd__buf_12)
                   -0.334   16.418   library setup time
                             0.332   slack (MET)

.. list-table:: Advance decision and stage, ss_100C_1v60 setup, ff_n40C_1v95 hold
   :header-rows: 1

   * - Figure
     - Base (``release-6``)
     - ``eco-trial-2``
     - ``eco-trial-3``
   * - Estimate after sizing (ns)
     - not run
     - +0.221
     - +0.578
   * - Estimate after legalization (ns)
     - not run
     - +0.173
     - +0.551
   * - Routed and extracted (ns)
     - +0.685
     - -0.006
     - +0.332
   * - Hold on the touched registers, func and shift (ns)
     - +0.151 (func only)
     - not measured
     - +0.149
   * - Cells added, moved, resized, removed
     - not run
     - 95, 0, 0, 12
     - 85, 0, 0, 12
   * - Antenna diodes, detailed routes
     - not run
     - 10, 2
     - 0, 1
   * - Stage run time at 4 threads
     - not run
     - 4,469 s
     - 1,694 s

The detailed route took about 17.5 minutes of the 28 (pin access 10:01,
track assignment 0:41, routing 6:41), with no router violation and no
antenna net.

The ECO left 87 pins over the 0.5 ns slew limit at ss_100C_1v60 on 14 nets,
where the base has one (an SRAM data pin at 0.521 ns). Seven of the nets
are base nets that took the patch's loads, with up to 0.751 ns
(``_121436_/Y``), four are driven by the new flip-flops (up to 0.681 ns)
and three by new gates. The stage's estimate read all of them under its
limit, since a base net keeps its old extracted wires there. Run
``eco-trial-4`` buffers the new loads of base nets and sizes the new cells
to a lower limit. Hold was measured with a session of the routed database
and both extractions, at the D and scan inputs of the new flip-flops, the
advance registers and the flip-flops after the new ones in their chains.
