Run release-7: the designed tree with its nets named apart, signed off
======================================================================

``make signoff_base SIGNOFF_FLAGS=--record`` ran in the build folder of run
``release-6``. The repair stage's input had changed with commit ef588ba,
which names each net of ``new_buffer`` apart from its buffer, so every
stage from repair on ran again. The layout came out as ``release-6``'s, cell
for cell, since the stages and the thread count were the same.

First pass, commit 87eec5a
--------------------------

.. list-table:: Flow figures, mode ``flow``
   :header-rows: 1

   * - Stage
     - Setup, ss_100C_1v60 (ns)
     - Hold, ff_n40C_1v95 (ns)
     - Note
   * - Tree and its repair, estimated wires
     - +0.407
     - +0.091
     - ``clk`` spread 0.328 ns estimated
   * - Global route, after repair
     - +0.111
     - +0.099
     - No overflow, 992 s
   * - Detailed route, extracted
     - +0.463
     - +0.054
     - 0 routing violations, 0 antenna nets after two repairs, 4024 s
   * - Timing ECO
     - +0.463
     - +0.054
     - 30 drivers upsized for slew, 13 already at their largest size

With the nets named apart, the extraction reads into every net. The
routed hold of ``release-6`` (-0.093 ns) and its port register at -0.775 ns
came from the nets whose wires the timer had dropped (run ``clock-3``).

The sign-off command read::

    FAIL  electrical
            fail slew/func/ss_100C_1v60: 1 pins over; worst gen_tile_bank[1].u_tile_bank.u_macro/din0[17] 0.5154 ns (at most 0.5)
    FAIL  clocks       16 of 17 items passed, 1011 s
            fail pending/slew/*: nothing fails under the pending row lfr_engine:clocks:slew/*: remove the row
    PASS  drc          3 of 3 items passed, 4242 s
    SIGNOFF FAIL lfr_engine (not signed off): 27 passed; failed: clocks; open: electrical

Every other check passed, among them timing at every corner (setup
+0.682 ns, hold +0.054 ns), LVS, DRC, antennas and IR drop. The clock pins
now meet sign-off's slew limit at typical, so release-5's row in
``signoff/pending`` matched nothing.

The flow's ``make final_report`` (one session a corner and mode, with that
corner's extraction by the kit's rules) and the sign-off command read the
same database alike:

.. list-table:: Flow against sign-off, first pass
   :header-rows: 1

   * - Figure
     - Flow (``final_report.txt``)
     - Sign-off (``report.json``)
     - Limit
   * - Setup WNS, func, ss_100C_1v60
     - +0.682 ns
     - +0.682 ns (0.681768)
     - 0
   * - Hold WNS, ff_n40C_1v95, both modes
     - +0.054 ns
     - +0.054 ns (0.053927)
     - 0
   * - Worst data slew, ss_100C_1v60
     - 0.52 ns (``din0[17]``, two decimals in the report)
     - 0.5154 ns (``din0[17]``)
     - 0.5 ns
   * - Worst clock pin slew, tt_025C_1v80
     - 0.115 ns
     - 114.7 ps
     - 150 ps (135 ps target)
   * - Port registers against the mean, ss_100C_1v60
     - -0.395 ns
     - 0.395 ns (``port_skew_ns``)
     - 0.5 ns
   * - ``clk`` spread, ss_100C_1v60
     - 0.667 ns
     - 0.667 ns (``clock_skew_ns``)
     - 0.6 ns target

Both read the same SPEF rules and one corner a session, so the flow now
judges at sign-off's own limits, with the ECO's margin of 0.05 ns on slew.

The one slew miss is the end of a write-bus net of the loader: a buf_16 at
(1495, 570) drives 710 um to a tile bank's ``din0[17]`` and a buffer next
to it at (1284, 64), with 0.158 pF of wire. The driver's output slew is
0.267 ns, and the wire alone takes the far pins to 0.515 ns. A larger
driver cannot help. The net is shorter than the 800 um wire limit of
repair, so no stage split it.

The fix (commit 6951ab9): after upsizing, the timing ECO puts a buf_8
repeater halfway between the driver and the loads still over 0.45 ns, and
hangs on it those loads and every other load nearer to it than to the
driver. On a copy of the routed database it placed 13 repeaters, and the
kit's extraction then read no slew miss at any corner, with setup
+0.683 ns at ss_100C_1v60 and hold +0.055 ns at ff_n40C_1v95. The worst
data slew was 0.48 ns at the input of ``ring_clk_tree_0_0``, the first
buffer of the ring clock's trunk. The same commit empties
``signoff/pending``.

Second pass, commit 8562da2
---------------------------

``make signoff_base SIGNOFF_FLAGS=--record`` ran the ECO again from the
same routed database, then the GDS, the views, the final report and the
whole sign-off.

Its ``make final_report`` read, from each corner's extraction:

.. list-table:: Second pass, ``final_report.txt``
   :header-rows: 1

   * - Corner and mode
     - Setup (ns)
     - Hold (ns)
     - Slew misses
     - Worst clock pin
     - ``clk`` spread
     - Port registers
   * - ss_100C_1v60 func
     - +0.683
     - +0.247
     - 0
     - 0.199 ns
     - 0.665 ns
     - -0.393 ns
   * - ss_100C_1v60 shift
     - +10.087
     - +0.247
     - 0
     - 0.199 ns
     - 0.665 ns
     - -0.393 ns
   * - tt_025C_1v80 func
     - +3.019
     - +0.142
     - 0
     - 0.115 ns
     - 0.378 ns
     - -0.220 ns
   * - ff_n40C_1v95 func and shift
     - +3.794
     - +0.055
     - 0
     - 0.080 ns
     - 0.260 ns
     - -0.152 ns

.. list-table:: Five worst setup paths, func, ss_100C_1v60
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - What limits it
   * - +0.683
     - ``out_credit``
     - ``u_sequencer.gen_bank[1].bank_start_allowed``
     - The encoder's port budget on ``out_credit``, then the credit count
       and the advance decision in one cycle
   * - +0.684
     - ``out_credit``
     - ``u_sequencer.gen_bank[0].bank_start_allowed``
     - As above
   * - +0.700
     - ``view_first``
     - ``u_loader.fill_free``
     - The decoder's port budget on ``view_first``, then the loader's
       fill decision
   * - +0.731
     - ``out_credit``
     - ``u_sequencer.gen_bank[2].bank_start_allowed``
     - As the first
   * - +0.731
     - ``out_credit``
     - ``u_sequencer.gen_bank[3].bank_start_allowed``
     - As the first

.. list-table:: Five worst hold paths, func, ff_n40C_1v95
   :header-rows: 1

   * - Slack (ns)
     - Start
     - End
     - What limits it
   * - +0.055
     - ``gen_lane[4].u_lane.top_level[0]``
     - ``u_gather.bottom_taps[23]`` (scan data pin)
     - A scan link between units, whose capture register's leaf arrives
       later than the launch's
   * - +0.076
     - ``u_gather.read_fraction_x[3]``
     - ``u_sequencer.third_geometry[45]`` (scan data pin)
     - As above
   * - +0.088
     - ``gen_lane[6].u_lane.square_level[2]``
     - ``gen_lane[6].u_lane.sum[2]``
     - A short adder path inside a lane, across two leaves
   * - +0.090
     - ``u_depth.new_sample[8]``
     - ``u_depth.new_sample[10]`` (scan data pin)
     - A scan link
   * - +0.091
     - ``gen_lane[8].u_lane.level_square[21]``
     - ``gen_lane[8].u_lane.square_sum[21]``
     - As the third

Shift has the same hold paths at ff_n40C_1v95 (+0.055 ns). Setup in func
is +0.683 ns against +1.292 ns with the ideal clocks of detailed placement.
On the worst path the input delay of 4.8 ns counts from a register near the
mean arrival (5.828 ns), the capture register's leaf arrives at 5.103 ns,
0.72 ns earlier, and ``out_credit`` crosses six buffers (2.4 ns) on its way
from the pin to the sequencer. A tree with a smaller spread (run
``clock-3``) gives that margin back.

The sign-off command read::

    PASS  electrical   19 of 19 items passed, 781 s
    PASS  slack        48 of 48 items passed, 782 s
    PASS  clocks       16 of 16 items passed, 1004 s
    PASS  lvs          11 of 11 items passed, 2330 s
    PASS  drc          3 of 3 items passed, 3923 s
    figures: bench_lane_cycles=144 synth_cells=65758 die_area_um2=7.1285e+06 core_area_um2=7.0147e+06 cell_area_um2=5.6954e+05 wire_length_um=2.7492e+06 power_mw=135.63 period_ns=12 setup_slack_ns=0.68342 hold_slack_ns=0.054
    SIGNOFF PASS lfr_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and the project's own checks after it: the four-state reset check and the
ready edge test (``XCHECK PASS``), the scan shift simulation through all
nine chains of ``final.odb`` (``[scan_shift] PASS``, 4,129 flip-flops) and
the floorplan check (``all PASS``). ``SIGNOFF_FLAGS=--record`` wrote the
figures to ``runs/signoff.csv``.

The sign-off figures beside the flow's: setup +0.683 ns (both), hold
+0.055 ns (sign-off 0.05454), port registers 0.393 ns (both), ``clk``
spread 0.665 ns (both), clock pins 114.7 ps at tt (flow 0.115 ns).

The stages before repair came from the build of run ``release-6``, whose
folder was empty at its start and whose inputs to those stages have not
changed since. A ``make signoff`` from a clean checkout is still to be
run.
