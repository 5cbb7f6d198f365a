Run spare-2: spare registers on the nearest leaf, islands by cell density
=========================================================================

Run ``spare-1``'s fix, judged at the tree stage. The tree stage hangs
each spare register on the nearest leaf buffer of its clock, and the 37
islands beyond the units' stand where the placed cells are densest, 240 um
apart or as far apart as the count allows. Working tree after commit
e7ee86b (the changes to ``flow/cts.tcl``, ``flow/spares.tcl``,
``flow/place.tcl`` and the Makefile that run ``spare-3`` then committed,
with the cell-density sites in place of the register-density ones), 7
threads, ``build/lfr_engine`` rebuilt from synthesis.

What the tools read
-------------------

::

    [make] place done in 925 s
    [spares] 64 islands, 1482 spare cells, 27 of them by units
    [cts] 1083 free registers on 226 leaf buffers
    [cts] 124 spare registers on the nearest of 226 clock_leaf buffers, the farthest 995 um away
    [cts] 4 spare registers on the nearest of 6 ring_clock_leaf buffers, the farthest 56 um away
    [cts] clk balance round 1 at the bottom: leaf arrivals 4.099 to 5.108 ns, 133 delay cells
    [cts] repaired clk at slow: register insertion delay mean 5.342 ns, from 5.143 to 5.579 ns (spread 0.436 ns)
    [cts] repaired clock pins: worst slew 0.302 ns, 2 over 0.3 ns
    [cts] after repair: setup slow 0.332 ns (total 0.000), setup fast 4.082 ns, hold fast 0.096 ns (total 0.000), hold slow 0.396 ns

The tree came back to release 1.3's: 277 delay cells on ``clk`` against
264 in run ``release-11`` and 465 in run ``spare-1``, and 5.342 ns of mean
insertion at the stage against 5.299 and 5.726 ns.

Diagnosis
---------

Thirty spare registers hung more than 150 um from their leaf buffer, 16
of them more than 500 um (island 55 at (449, 2056) um, 990 um from
``clock_leaf_19``). Those islands stood in the strips above and below the
bank rows and at the west edge, among cells dense enough to draw an island
but clocked through clock gates, so no free-running leaf stood near. Two
clock pins broke the tree stage's 0.3 ns slew limit, against none in
release 1.3, and a change that used such a register would start its path
late.

What followed
-------------

The islands beyond the units' stand where the free-running registers of
``clk`` are densest, so that each finds a leaf nearby (run ``spare-3``).
This run's global route was stopped.
