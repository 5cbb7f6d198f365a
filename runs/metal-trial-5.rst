Run metal-trial-5: the metal-only change on the packed x2 islands
=================================================================

The metal-only change on run ``spare-4``'s base (x2 island gates, the
credit margin's 14 islands within 70 um), with the stage of commit
a746138: base inputs taken from the equal base net nearest each spare, and
base nets timed with the wire to their new loads. ``make -j3 metal_change
eco_change signoff_base THREADS=7`` at commit a746138 with the base's
digest written by ``make base_digest`` (the digest check passed, 571,266
components). Judged by ``signoff run signoff/lfr_engine_eco_metal.toml
--only frozen,slack,structure,crossings,clocks,electrical,antenna,equiv,rtl,parasitics,corners,power,goals``
with its own ``--out``; the GDS, DRC and LVS were left to the release.

What the tools read
-------------------

::

    [eco_patch] mapped again by strash; dc2; map to 96 gates, from 84
    [eco_patch] 53 equal base nets listed on 21 pins, 0 dropped as unequal in the patched base
    [metal_eco] 102 new cells on spares
    [metal_eco] 6 base inputs of new cells moved to an equal base net nearer their spare
    [metal_eco] patched on spares, new wires loaded by length: advance decision setup slack 1.390 ns
    [metal_eco] path spare 1: metal_eco_cell_358 on spare_1_mux2_2_1 (sky130_fd_sc_hd__mux2_2): ... 1.469 ns
    [metal_eco] 14 base nets shielded from the new loads: advance decision setup slack 1.469 ns
    [metal_eco] antenna check 4 of 4: 0 nets break the rule
    [metal_eco] cells added 0, moved 0, resized 0, removed 0; fill cells 438158 before, 438158 after

    PASS  structure    6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   13 of 19 items passed
            fail slew/func/ss_100C_1v60: 74 pins over; worst spare_17_diode_2_1/DIODE 1.432 ns (at most 0.5)
    PASS  slack        48 of 48 items passed
    PASS  corners      12 of 12 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  rtl          7 of 7 items passed
    figures: power_mw=125.74 period_ns=12 setup_slack_ns=0.79629 hold_slack_ns=0.08304 metal_cells_changed=0

``goals`` failed only because a partial run measures neither the bench's
lane cycles nor the die area.

What it decided
---------------

* The advance decision closes: setup +0.796 ns and hold +0.083 ns over
  every mode and corner, with no cell changed. The stage's estimate
  (+1.469 ns) is 0.67 ns above sign-off's.
* The slew limit is the one miss. The 74 pins lie on 16 nets, in two
  kinds. Three spare registers (the reserved bits of the tile counter and
  the ring's staged field, sdfrtp_1) and a few x1 and x2 gates drive nets
  of 100 to 250 um, the worst the staged field's bit 0 at 1.432 ns. Ten
  base nets of the margin's compare logic drive their new loads at 0.52 to
  0.89 ns. The stage had flagged 13 base nets and 3 registers with no spare
  buffer within 30 um: each island holds one buffer, and the 14 shields
  and one repair used those by the credit margin, while the islands there
  kept free inverters.
* A routed trial took 52 min at 7 threads beside the functional revision
  and the base's sign-off; the antenna repair needed all four of its checks
  on the staged bit's long scan net.

Spares used
-----------

.. list-table:: Spares that the stage used, from ``reports/metal_eco_spares.txt``, with their distance from the middle of their connections (um)
   :header-rows: 1

   * - Type
     - Used
     - Mean
     - Farthest
   * - nand2_2, nand2_4
     - 21, 1
     - 28.5, 11.0
     - 167.7, 11.0
   * - nor2_2
     - 18
     - 19.0
     - 43.7
   * - a21oi_2
     - 14
     - 15.7
     - 30.0
   * - o21ai_2
     - 13
     - 19.5
     - 37.7
   * - inv_2
     - 19
     - 13.9
     - 24.3
   * - xor2_1, xnor2_1
     - 2, 2
     - 8.7, 7.0
     - 10.6, 7.7
   * - mux2_1, mux2_2
     - 5, 1
     - 62.4, 37.3
     - 135.2, 37.3
   * - buf_4 (shields and repairs)
     - 16
     - 43.2
     - 172.5
   * - sdfrtp_1 (``clk``)
     - 4
     - 70.8
     - 159.9
   * - sdfxtp_1, sdfxtp_4 (``ring_clk``)
     - 1, 1
     - 29.4, 23.2
     - 29.4, 23.2

All 118 stand a mean 26.2 um from the middle of their connections
(57.8 um in run ``metal-trial-4``).

What followed
-------------

The fix stays in the stage, since the islands by the credit margin keep
free inverters: a repeater is a spare buffer within 30 um or else two free
spare inverters there, one after the other, and a base net gets one also
when its slew estimate is over 0.3 ns. Run ``metal-trial-6``.
