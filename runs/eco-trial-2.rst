Run eco-trial-2: the functional ECO misses the advance decision
================================================================

The functional ECO of commit 56e4abd ran on the routed database of run
``release-6``, copied with its clashing net names renamed. It copied the
new threshold term's cones from the synthesized netlist of the patched RTL,
upsized the copied gates on the advance decision until the estimate with
length loads read +0.221 ns, and routed the changed nets. After routing and
extraction with the kit's maximum rules, the advance decision missed by
6 ps at ss_100C_1v60.

The routed path, from ``build/eco/reports/advance_path.txt``::

    10  0.099  0.319  0.451  13.180 ^ place27431/X (sky130_fd_sc_hd__buf_6)
     2  0.004  0.094  0.240  13.421 v _121365_/Y (sky130_fd_sc_hd__nor2_1)
     4  0.025  0.128  0.342  13.762 v place23024/X (sky130_fd_sc_hd__buf_2)
     3  0.017  0.218  0.236  13.998 ^ _121430_/Y (sky130_fd_sc_hd__inv_1)
     1  0.011  0.147  0.229  14.227 v functional_eco_cell_156/Y (sky130_fd_sc_hd__o21ai_2)
     1  0.006  0.188  0.263  14.491 ^ functional_eco_cell_130/Y (sky130_fd_sc_hd__a31oi_4)
     1  0.012  0.161  0.204  14.694 v functional_eco_cell_102/Y (sky130_fd_sc_hd__o21ai_2)
     1  0.020  0.330  0.387  15.081 ^ functional_eco_cell_6/Y (sky130_fd_sc_hd__a31oi_4)
     1  0.018  0.200  0.178  15.259 v functional_eco_cell_1/Y (sky130_fd_sc_hd__a31oi_4)
    11  0.150  0.147  0.388  15.648 v place19363/X (sky130_fd_sc_hd__buf_12)
     4  0.048  0.133  0.398  16.045 v place19362/X (sky130_fd_sc_hd__buf_4)
                   -0.689   16.056   library setup time
                            -0.006   slack (VIOLATED)

Three causes show in it. The returned credit (``out_credit``, buffered
across the die) passed five copied gates after the base's inverter, where
the base path passed three, because the copied cones keep the structure
that synthesis gave the whole design without knowing which inputs arrive
late. The last copied gate (``functional_eco_cell_1``) sat 49 um below both
its driver and its only load, since the patch placed it at the middle of
all its connections, most of them early. The critical edge at the register
became the falling one, whose setup time on ``sdfrbp_1`` is 0.689 ns against
0.334 ns for the rising edge.

The stage took 4,469 s at 4 threads. One rerouted base net (``net19363``,
whose dead loads the stage swept) broke the antenna rule after the detailed
route. The stage then removed all fill to give its diodes free sites, and
routed in full a second time, each detailed route taking about 15 minutes
of which 10 went to pin access.

.. list-table:: Figures, functional mode
   :header-rows: 1

   * - Figure
     - Base (``release-6``)
     - ECO
   * - Advance decision setup, ss_100C_1v60, extracted (ns)
     - +0.685
     - -0.006
   * - Stage estimate before routing (ns)
     - not run
     - +0.173
   * - Cells added, moved, resized, removed
     - not run
     - 95, 0, 0, 12 (10 of the added are antenna diodes)
   * - Stage run time at 4 threads
     - not run
     - 4,469 s

The next trial maps the copied gates again by their inputs' arrival, moves
the new gates of the advance paths between their path neighbours, and
repairs antennas on the global routes before a single detailed route
(run ``eco-trial-3``).
