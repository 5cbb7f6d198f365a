Run metal-trial-2: base nets shielded with spare buffers, stopped
=================================================================

Run ``metal-trial-1``'s fixes on the same base (run ``spare-3``), at commit
4247c2a with 7 threads, outside make, in ``build/eco_metal_b``. It was
stopped in its slew repair, before routing, on what its log read.

What the tool read
------------------

::

    [metal_eco] path spare 1: metal_eco_cell_314 on spare_1_nor2_2_1 (sky130_fd_sc_hd__nor2_2): advance decision setup slack 1.337 ns
    [metal_eco] shield: _054699_ keeps 4 new loads 434 um from its own pins behind spare_51_buf_4_1
    [metal_eco] shield: net23503 keeps 3 new loads 305 um from its own pins behind spare_38_buf_4_1
    [metal_eco] 46 base nets shielded from the new loads: advance decision setup slack 0.126 ns
    [metal_eco] slew: metal_eco_cell_176 from 0.932 ns on spare_1_nand2_1_1 to 0.497 ns on spare_1_nand2_2_2
    [metal_eco] slew: metal_eco_cell_180 at 0.662 ns drives spare_54_buf_4_1, 1238 um away, now 6.967 and 1.176 ns
    [metal_eco] slew: metal_eco_cell_242 at 0.476 ns drives spare_19_buf_4_1, 2122 um away, now 22.110 and 1.875 ns

Diagnosis
---------

Forty-six base nets carried new loads more than 20 um from their own
pins, some over 400 um: the patch resolves each base connection to the
equal base net nearest the cell's first place, and the stage then moves
the cell to a spare. The shields took the buffers of the islands by the
sequencer and beyond, so the slew repair that followed took buffers 1.2
to 2.1 mm away, which made the slews far worse. Seven gates took the
first island's stronger spares and improved as planned.

What followed
-------------

A shield or a repair now takes only a spare buffer within 30 um of the
loads that it is to drive, and otherwise leaves the net and says so (run
``metal-trial-3``). Resolving each base connection again, to the equal
base net nearest the spare that the cell takes, is the next change to
the stage: it needs the patch to list every equal base net of a
connection, not only the nearest to the first place.
