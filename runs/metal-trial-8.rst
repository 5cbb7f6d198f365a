Run metal-trial-8: worst-first slew repair with repeaters
=========================================================

The metal-only change on run ``spare-4``'s base with the stage's slew
repair of this record's commit: worst net first, every net whose estimate
is over 0.4 ns gets a stronger spare of its function within 30 um or a
repeater (a spare buffer, or two free spare inverters whose driving one is
a true inverter), within 30 um in the first round and 45 um in the later
ones, and a base net whose new loads lie over 60 um away a buffer where it
would reach them. 6 threads, outside make in its own folder, on a copy of
the flow files that equals ``flow/metal_eco.tcl`` as committed with this
record, beside CI's run on a clean clone. Judged by ``signoff run
signoff/lfr_engine_eco_metal.toml --only
frozen,slack,structure,crossings,clocks,electrical,antenna,equiv,parasitics,corners``
with its own ``--out``.

What the tools read
-------------------

::

    [metal_eco] 102 new cells on spares
    [metal_eco] slew repair 1, 21 nets repaired, 5 over 0.4 ns: advance decision setup slack 1.469 ns
    [metal_eco] slew repair 2, 2 nets repaired, 3 over 0.4 ns: advance decision setup slack 1.469 ns
    [metal_eco] antenna check 2 of 4: 0 nets break the rule
    [metal_eco] cells added 0, moved 0, resized 0, removed 0; fill cells 438158 before, 438158 after

    PASS  structure    6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 49 pins over; worst spare_8_buf_4_1/A 0.7125 ns (at most 0.5), _121722_/A 0.7125 ns (at most 0.5)
            fail slew/shift/ss_100C_1v60: 49 pins over; worst spare_8_buf_4_1/A 0.7125 ns (at most 0.5)
    PASS  slack        48 of 48 items passed
    PASS  corners      12 of 12 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=12 setup_slack_ns=0.79813 hold_slack_ns=0.083041

What it decided
---------------

* Setup and hold close as in run ``metal-trial-5`` (+0.798 and +0.083 ns)
  with no cell changed, and the slew misses only at ss_100C_1v60 now
  (74 pins at three corners before): 49 pins on 9 nets, 0.501 to 0.712 ns.
* Every net the stage repaired reads under the limit at sign-off: the
  spare registers of the reserved bits (1.43 ns before), the staged
  bits' long nets and the new gates.
* The 9 nets left are the base's own: the credit margin's registers
  ``margin[0]`` and ``margin[2]`` (0.553 and 0.645 ns) and seven x1 gates
  of its compare logic (0.501 to 0.712 ns), which already drive base loads
  and now also a spare's input or a repeater's. Four of them have a
  repeater that the stage placed by their new loads, 20 to 30 um from the
  gate, and the stage's estimate read them 0.10 to 0.15 ns lower than
  sign-off (``_121389_`` 0.399 against 0.537 ns), so the 0.4 ns repair
  threshold let the two margin registers pass.

Spares used
-----------

.. list-table:: Spares that the stage used, from ``reports/metal_eco_spares.txt``, with their distance from the middle of their connections (um)
   :header-rows: 1

   * - Type
     - Used
     - Mean
     - Farthest
   * - nand2_2
     - 22
     - 28.0
     - 156.8
   * - nor2_2 (the change's and repeaters' first inverters)
     - 21
     - 17.7
     - 43.7
   * - a21oi_2
     - 14
     - 15.9
     - 30.0
   * - o21ai_2
     - 13
     - 20.4
     - 44.4
   * - inv_2, inv_4
     - 30, 2
     - 25.9, 16.6
     - 170.4, 19.1
   * - xor2_1, xnor2_1
     - 2, 2
     - 8.2, 6.8
     - 10.6, 7.7
   * - mux2_1, mux2_2
     - 5, 1
     - 68.2, 37.3
     - 129.3, 37.3
   * - buf_4
     - 15
     - 53.1
     - 181.8
   * - sdfrtp_1 (``clk``)
     - 4
     - 76.5
     - 152.2
   * - sdfxtp_1, sdfxtp_4 (``ring_clk``)
     - 1, 1
     - 29.4, 23.2
     - 29.4, 23.2

All 133 stand a mean 28.9 um from the middle of their connections.

What follows
------------

The trial does not close on slew, so the island plan stays open and no
release build was started. The causes left are in how the change taps the
margin's weak base nets, which the next trial is to change: a repeater
beside the base driver rather than by the loads, a lower repair threshold
for base nets to cover the estimate's 0.15 ns, or the patch's logic copied
from the margin's registers rather than tapped from its x1 compare gates.
