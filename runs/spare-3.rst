Run spare-3: the base with spare islands, routed and signed off
===============================================================

The base with the spare islands as run ``spare-2`` left them, but with the
islands beyond the units' where the free-running registers of ``clk`` are
densest. Commit b181636, 7 threads, ``build/lfr_engine`` rebuilt from the
spare stage on, then routed; the timing ECO stage ran again at commit
b0b99b9 after its first run stopped (below). Its base layers are the
digest in ``eco/base_layers.txt``, and run ``metal-trial-1`` built the
metal-only change on it. This base is a trial: the island plan is not
fixed until the metal-only trial closes, and the release rebuilds it.

.. image:: spare-3-units.png
   :width: 80%

The picture shows the final database's cells by unit, with each of the 64
spare islands framed.

Islands and tree
----------------

::

    [spares] 64 islands, 1482 spare cells, 27 of them by units
    [cts] 1083 free registers on 226 leaf buffers
    [cts] 124 spare registers on the nearest of 226 clock_leaf buffers, the farthest 210 um away
    [cts] 4 spare registers on the nearest of 6 ring_clock_leaf buffers, the farthest 56 um away
    [cts] repaired clk at slow: register insertion delay mean 5.346 ns, from 5.171 to 5.543 ns (spread 0.372 ns)
    [cts] repaired clock pins: worst slew 0.167 ns, 0 over 0.3 ns

.. list-table:: Against run ``release-11``'s base
   :header-rows: 1

   * - Figure
     - ``release-11``
     - ``spare-3``
   * - Delay cells of ``clk`` at the tree stage
     - 264
     - 294
   * - Mean insertion of ``clk`` at the slow corner, tree stage (ns)
     - 5.299
     - 5.346
   * - Clock power at the tree stage, release-11's workload activity (mW)
     - 15.81
     - 15.90
   * - Design area after repair (um2)
     - 3,223,643
     - 3,235,431
   * - Global route wire (um), overflow
     - 3,556,846, 0
     - 3,581,010, 0
   * - Detailed route wire (um)
     - 2,734,734
     - 2,751,707
   * - Setup, hold after the timing ECO, the stage's own (ns)
     - +0.699, +0.075 (sign-off)
     - +0.778, +0.074

The clock power figures are ``make clock_power POWER_STAGE=cts`` on both
tree databases with the activity of release 1.3's sign-off, so the spares
add 0.09 mW at the tree stage; the spare registers' data inputs are tied,
so they switch only their clocks. The tree picture is
``spare-3-clock-tree.png``.

Path classes at global route
----------------------------

``make path_classes`` on both global route databases, one thread each,
``make class_table`` against release-11's. Worst slack with global route
parasitics: func setup +0.229 ns (release-11 +0.210), hold +0.101 ns
(+0.098); shift setup +10.039 ns (+10.041). The classes that moved by more
than 30 ps:

.. list-table:: Named classes, setup at ss_100C_1v60 and hold at ff_n40C_1v95 (ns)
   :header-rows: 1

   * - Class
     - Setup, ``release-11``
     - Setup, ``spare-3``
     - Hold, ``release-11``
     - Hold, ``spare-3``
   * - Advance decision from ``out_credit``
     - +0.604
     - +0.496
     - +1.024
     - +1.015
   * - ``out_credit`` into the sequencer's margin
     - +1.202
     - +1.092
     - +0.758
     - +0.718
   * - Sequencer registers to sequencer registers
     - +1.361
     - +1.214
     - +0.234
     - +0.244
   * - Lane registers to lane registers
     - +1.102
     - +1.015
     - +0.143
     - +0.137
   * - Input view_data
     - +3.090
     - +2.967
     - +0.163
     - +0.169
   * - Clock-gate enables
     - +7.070
     - +6.985
     - +0.233
     - +0.290
   * - SRAM read data into registers
     - +1.405
     - +1.543
     - +6.138
     - +6.090
   * - Input scan_in
     - +2.319
     - +2.476
     - +0.102
     - +0.137
   * - Depth select into the output FIFO (both classes)
     - +0.267, +0.560
     - +0.266, +0.536
     - +0.428, +0.670
     - +0.363, +0.600

The sequencer's classes lost 0.11 to 0.15 ns. The cause read from the
pictures is the 14 islands (332 cells) by the credit margin, which stand
among the sequencer's logic and push it apart in legalization; the lanes'
class lost 0.09 ns, where the islands placed by register density stand
among the lanes. The paths of release-11 and this run were not compared
cell by cell. Every class keeps its
sign, and the advance decision from ``out_credit`` keeps +0.496 ns at
global route (+0.979 ns at release 1.3's sign-off). The depth select's
hold classes lost 65 to 70 ps and keep over +0.36 ns.

Route and timing ECO
--------------------

Detailed route took 2,889 s with antenna checks of 51, 1 and 0 nets, as
in release 1.3. The timing ECO's detailed route then stopped with
``DRT-1231`` (no access point on ``u_sequencer.issue_tag[4]``'s reset
pin, a net that the ECO had not touched). ``flow/route_retry.tcl`` now
takes that net's wires off and routes again; one retry routed clean::

    [eco] route attempt 1: no access point on u_sequencer.issue_tag\[4\]$_DFFE_PN0P_/RESET_B, the wires of net23421 taken off
    [eco] antenna check 1 of 4: 0 nets break the rule
    [eco] after the ECO, with the new nets estimated: setup slow 0.778 ns (total 0.000), setup fast 3.927 ns, hold fast 0.074 ns (total 0.000), hold slow 0.422 ns

Sign-off
--------

``signoff run signoff/lfr_engine.toml`` with its own ``--out``, on the
final database and a GDS written by the flow's ``gds.py`` outside make.

::

    PASS  structure    6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    FAIL  record       15 of 16 items passed
            fail cell_area_um2: 5.6446e+05, recorded as 5.5248e+05 (within 1.1e+04)
    SIGNOFF FAIL lfr_engine (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the base passes with the spares in but ``record``, which
compares with release 1.3's row in ``runs/signoff.csv``: the spares add
11,981 um2 (2.2%) of cells, over the record's 2%. The release's recorded
run renews that row.

.. list-table:: Sign-off figures against release 1.3's base
   :header-rows: 1

   * - Figure
     - ``release-11``
     - ``spare-3``
   * - Setup, hold (ns)
     - +0.699, +0.075
     - +0.778, +0.074
   * - Mean insertion of ``clk`` (ns), skew (ns)
     - 4.668, 0.423
     - 4.760, 0.436
   * - Clock power (mW)
     - 14.85
     - 15.00
   * - Power on the workload (mW), IR drop
     - 125.18, 0.86%
     - 125.81, 0.87%
   * - Cell area (um2), placed cells
     - 552,480, 79,041
     - 564,461, 80,677
   * - Port skew (ns)
     - 0.219
     - 0.223

The spares cost 0.14 mW of clock power against the plan's 0.5 mW, 0.09 ns
of mean insertion and 1.1% more power on the workload, and the tree
targets stay missed as in release 1.3.

The functional ECO revision, built by ``make eco_change`` on this base,
adds or moves 118 cells before its timing repair and reads the advance
decision at +0.609 ns in its own timing (+0.597 ns at release 1.3's
sign-off); the patch leaves the spares alone (``--exclude "spare_*"``). It
was not signed off in this run.
