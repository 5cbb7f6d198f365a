Run eco-trial-5: every base net's new loads buffered, stopped
=============================================================

This trial changed the stage of commit 1140a78 in two ways, on the same base
as run ``eco-trial-4``. A base net with slack to spare buffered its new
loads at any distance from its own pins, and a new cell with under 1 ns of
slack kept the 0.4 ns slew limit instead of 0.3 ns. The changes were not
committed.

The stage added 131 cells (46 buffers), close to the specification's 150.
Its second slew pass, after the scan stitch, upsized 19 more gates, and the
estimated advance decision fell from +0.566 to +0.458 ns::

    [functional_eco] 131 cells added or moved, within the limit of 150
    [functional_eco] sized again for slew: advance decision setup slack 0.458 ns at the slow corner

After the detailed route, one net (``net17862``) broke the antenna rule,
which the check on the global routes had passed, and the stage began a
second detailed route. The run was stopped there, so it has no routed
figures. The trial shows that buffering by distance alone costs too many
cells, and that the slew repair of rerouted base nets needs their new
routes, not their old extraction.
