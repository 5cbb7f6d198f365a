Run metal-trial-3: shields and repairs only with near buffers
=============================================================

The metal-only change on run ``spare-3``'s base with run
``metal-trial-2``'s limit: a shield or a slew repair takes only a spare
buffer within 30 um of its loads. Commit b18e9e2, 7 threads, outside make,
in ``build/eco_metal_c``; the stage ran to its end (exit 0). Judged by
``signoff run signoff/lfr_engine_eco_metal.toml -D build=build/eco_metal_c
--only frozen,slack,structure,crossings,clocks,electrical,antenna,equiv,parasitics,corners``
with its own ``--out``.

What the tools read
-------------------

::

    [metal_eco] 12 base nets shielded from the new loads: advance decision setup slack 1.337 ns
    [metal_eco] slew repair 1, 7 gates repaired: advance decision setup slack 1.337 ns
    [metal_eco] antenna check 1 of 4: 14 nets break the rule
    [metal_eco] antenna check 2 of 4: 0 nets break the rule
    [metal_eco] cells added 0, moved 0, resized 0, removed 0; fill cells 438307 before, 438307 after

    PASS  structure    6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 281 pins over; worst spare_2_nor2_1_1/A 2.338 ns (at most 0.5), spare_6_o21ai_0_1/Y 2.338 ns
            fail capacitance/func/ss_100C_1v60: 2 pins over; worst spare_6_o21ai_0_1/Y 43.23 fF (at most 26.56)
    FAIL  slack        47 of 48 items passed
            fail setup/func/ss_100C_1v60: -1.683 ns (at least 0), u_sequencer.margin[0]$_DFFE_PN0P_/Q to u_sequencer.gen_bank[0].bank_start_allowed$_DFF_PN0_/D; 8 of 9498 endpoints miss

Thirty-four base nets with far new loads and 62 slow new gates found no
spare buffer within 30 um, and the stage says so for each. The antenna
diodes by the violating inputs cleared all 14 nets in one round, against
three rounds in run ``metal-trial-1``. The 123 spares that the stage used
(110 cells, 12 shields and one slew buffer) stand a mean 60.2 um from the
middle of their connections, the farthest 173 um.

Diagnosis
---------

The routed advance decision is 0.15 ns worse than in run
``metal-trial-1``, and the stage's estimate still reads +1.337 ns. Three
causes remain, none of which the stage's repairs reach:

* The change's 104 gates stand on x1 and x0 spares of 14 islands up to
  220 um apart, so its own nets run up to 200 um (an o21ai_0 drives 43 fF).
* Each base connection is the equal base net nearest the cell's first
  place, not the one nearest the spare that the cell then takes, so base
  nets gain loads up to 434 um from their own pins.
* The estimate loads the new nets by their pin box but adds no wire to a
  base net that gains loads, so it misses the slow edges that sign-off
  reads from ``margin[0]`` through the base logic.

What followed
-------------

The trial does not close, so the island plan stays open. The changes to
judge next: the islands by the credit margin packed within about 60 um of
it, so that the change's cone stands on one cluster; each base connection
resolved again to the equal base net nearest its spare, from a patch that
lists every equal base net; the estimate loads a base net with its new
loads' wire; o21ai_0 replaced by o21ai_1 in the mix; and an island of
``clk`` registers by the ring's staged field.
