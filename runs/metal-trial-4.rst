Run metal-trial-4: the stage's new taps and estimate on the old base
====================================================================

The metal-only stage with two of the changes that run ``metal-trial-3``
asked for, on run ``spare-3``'s base (x1 and o21ai_0 spares, the credit
margin's islands on rings 110 um apart), so that the stage's estimate
could be compared with sign-off before the new base was routed:

* each base input of a new cell takes, of the base nets equal to it in the
  patched base, the one with a pin nearest its spare (the patch now lists
  up to eight equal nets after the chosen one);
* each base net that gains loads is timed with its extracted wire and
  0.2 fF per um from each new load to the nearest of its own pins.

The stage files were those of commit a746138, except that the base nets'
wire was the sum of the distances from each new load to the net's nearest
own pin; commit a746138 replaced the sum with a tree that joins the loads
one by one. The island mix and the spare types were those of commit
00b78a7. It ran outside make in its own folder, 4 threads, beside the base
build of run ``spare-4``, on a copy of run ``spare-3``'s final database and
parasitics. Judged by ``signoff run signoff/lfr_engine_eco_metal.toml
--only slack,electrical,frozen,equiv`` with its own ``--out``.

What the tools read
-------------------

::

    [eco_patch] 57 equal base nets listed on 25 pins, 0 dropped as unequal in the patched base
    [metal_eco] 7 base inputs of new cells moved to an equal base net nearer their spare
    [metal_eco] patched on spares, new wires loaded by length: advance decision setup slack -4.843 ns
    [metal_eco] spare placement 3, 4 gates moved to nearer spares, 0 base inputs moved: ... -2.965 ns
    [metal_eco] path spare 13: metal_eco_cell_272 on spare_2_a21oi_1_1 (sky130_fd_sc_hd__a21oi_1): ... 0.742 ns
    [metal_eco] 11 base nets shielded from the new loads: advance decision setup slack 0.742 ns
    [metal_eco] cells added 0, moved 0, resized 0, removed 0; fill cells 438307 before, 438307 after

    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    FAIL  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 250 pins over; worst spare_2_nor2_1_1/A 2.135 ns (at most 0.5)
            fail capacitance/func/ss_100C_1v60: 7 pins over; worst spare_6_o21ai_0_1/Y 39.34 fF (at most 26.56)
    FAIL  slack        47 of 48 items passed
            fail setup/func/ss_100C_1v60: -0.013566 ns, u_sequencer.margin[0]$_DFFE_PN0P_/Q to
                 u_sequencer.gen_bank[0].bank_start_allowed$_DFF_PN0_/D; 2 of 9498 endpoints miss

What it decided
---------------

* The advance decision went from -1.683 ns (run ``metal-trial-3``) to
  -0.014 ns at sign-off on the same base. With base nets loaded, the
  stage's estimate read -2.97 ns before its path swaps, and its path swaps
  then had the real cause to work on: 13 swaps took it to +0.742 ns.
* The stage's estimate is still 0.76 ns above sign-off (it was 3.0 ns
  above in run ``metal-trial-3``).
* The slew failures stay where x1 and o21ai_0 spares drive nets of 100 to
  200 um (the worst, an o21ai_0 into a nor2 200 um away, 2.135 ns). The
  stage found no stronger spare and no spare buffer within 30 um for 31
  base nets and most slow gates. The 123 spares used stand a mean 57.8 um
  from the middle of their connections, the farthest 173 um.

Both remaining causes are in the island plan, which run ``spare-4``
changes: x2 gates and o21ai_2 in every island, and the credit margin's 14
islands within 70 um of its registers. The trial on that base is run
``metal-trial-5``.
