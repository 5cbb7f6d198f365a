Run eco-trial-4: slew repair of the patch's nets
================================================

Run ``eco-trial-3`` closed the advance decision but left 87 new pins over
the 0.5 ns slew limit at ss_100C_1v60. This run, on the same base, adds two
repairs before legalization and one after the scan stitch.

A base net that took the patch's loads gives them a ``buf_4`` of their own
beside its driver, when the estimate reads its slew over 0.4 ns or its new
loads lie over 20 um in all from its own pins, and its driver has 1 ns of
slack to spare. Every new cell, the new flip-flops included, is upsized
until its output nets read 0.3 ns. After the stitch the upsizing runs again,
since a flip-flop's scan link adds a load, and the cells that grew are
legalized with the rest held. A first start with the slew test alone was
stopped before routing, as it buffered one net and its slew did not fall.

The stage's own lines::

    [functional_eco] slew: _057680_ at 0.298 ns, its 3 new loads moved behind functional_eco_buffer_12, now 0.184 ns
    [functional_eco] slew: _057420_ at 0.242 ns and 23 um from its own pins keeps its loads, with 0.702 ns of slack
    [functional_eco] slew: u_sequencer.tile_reserved\[0\]$_DFFE_PN0P_ from sky130_fd_sc_hd__sdfrtp_1 to sky130_fd_sc_hd__sdfrtp_4, 0.285 ns
    [functional_eco] sized again for slew: advance decision setup slack 0.553 ns at the slow corner

.. list-table:: Routed and extracted, ss_100C_1v60 setup, ff_n40C_1v95 hold
   :header-rows: 1

   * - Figure
     - Base (``release-6``)
     - ``eco-trial-3``
     - ``eco-trial-4``
   * - Advance decision setup (ns)
     - +0.685
     - +0.332
     - +0.241
   * - Hold on the touched registers, func and shift (ns)
     - +0.151 (func only)
     - +0.149
     - +0.150
   * - Pins over 0.5 ns slew (nets)
     - 1 (1)
     - 88 (15)
     - 27 (7)
   * - Cells added, moved, resized, removed
     - not run
     - 85, 0, 0, 12
     - 108, 0, 0, 12 (23 buffers)
   * - Antenna diodes, detailed routes
     - not run
     - 0, 1
     - 0, 1
   * - Stage run time at 4 threads
     - not run
     - 1,694 s
     - 1,697 s

The advance decision lost 0.09 ns to the slew sizing. The last new gate
grew from ``a41oi_2`` to ``a41oi_4``, and its larger input slowed the gate
before it from 0.373 to 0.439 ns::

     3  0.014  0.435  0.444  14.326 ^ _121368_/Y (sky130_fd_sc_hd__nor2_1)
     1  0.010  0.296  0.439  14.765 v functional_eco_cell_288/Y (sky130_fd_sc_hd__nand3_1)
     1  0.011  0.277  0.492  15.257 ^ functional_eco_cell_294/Y (sky130_fd_sc_hd__a41oi_4)
                             0.241   slack (MET)

Six nets still break the slew limit, up to 0.625 ns at ``_121396_/Y``.
Four are base nets whose new loads lie close to their own pins, so neither
test flagged them, but their new routes came out longer than the old ones
that the estimate keeps. One is a new gate at its largest size
(``functional_eco_cell_292``, 0.546 ns) and one a buffered base net whose
driver is slow on its own (``_121436_/Y``, 0.565 ns). These are not
repaired. Detailed routing again took 19 minutes of the 28, 12 of them pin
access, so the stage is not yet well under 30 minutes.
