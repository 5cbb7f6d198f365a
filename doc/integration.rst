Integrating the light-field refocus engine
==========================================

``lfr_engine`` is a hard block of 3368.58 x 2116.16 um in sky130hd, with its
origin at the lower left corner and its core at (9.66, 10.88). It takes view
tiles from the sub-aperture decoder on its west edge and sends refocused
pixels to the image encoder, which abuts its east edge. Its south-east corner
is left free for the chip's process monitor. You place it with the views that
``make views`` writes (section Hand-off views). The figures on this page
come from run ``release-11`` (release 1.3) of the base revision, unless a
row says otherwise.

Two revisions are delivered: the base ``lfr_engine``, and the functional
ECO revision ``lfr_engine_eco``, which adds the final-plane credit
threshold of the late change. They share the cell name, the outline, the
pins and the supply straps. Section Revisions says which one to use.

Pins
----

Signal pins sit on the die edge, 0.28 x 2.0 um on met2 along the south edge
and 2.0 x 0.30 um on met3 along the west and east edges. The north edge has
no pins. Positions are pin centres in the block's coordinates.

.. list-table:: Signal pins
   :header-rows: 1
   :widths: 36 9 8 47

   * - Ports
     - Edge
     - Layer
     - Position (um)
   * - ``view_valid``, ``view_first``, ``view_ready``, ``view_data[0]`` to
       ``view_data[63]``
     - west
     - met3
     - y = 757.86 to 1358.30 in that order, from south to north
   * - ``out_credit``, ``out_valid``, ``out_data[0]`` to ``out_data[23]``
     - east
     - met3
     - y = 1400.46 to 1700.34 in that order, from south to north, above
       the keep-out
   * - ``scan_en``, ``rst_n``, ``clk``, ``scan_mode``
     - south
     - met2
     - x = 1513.63, 1521.91, 1529.73, 1538.01
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_clk``,
       ``ring_rst_n``, ``ring_out``
     - south
     - met2
     - x = 762.91 to 802.93 in that order, from west to east
   * - ``scan_in[8]``, ``scan_out[8]``
     - south
     - met2
     - x = 806.61, 810.75
   * - ``scan_in[i]``, ``scan_out[i]`` for i = 0 to 7
     - south
     - met2
     - Pairs at x = 152.03 + 404.34 i and 4.14 um east of it, from
       152.03 and 156.17 to 2982.41 and 2986.55

Supplies
--------

The supplies are ``vccd1`` and ``vssd1``. The block's supply pins are its
met5 straps, 5 um wide, which cross the whole die from west to east at the
chip's strap pitch of 180 um. ``vssd1`` straps are centred at y = 100.88 +
180 k um for k = 0 to 11, and ``vccd1`` straps at y = 190.88 + 180 k um for
k = 0 to 10. Below them the block has met4 straps and met1 rails, and the
met5 straps also feed the SRAMs' met4 supply pins.

Feed every strap at both ends, at its west and east die edge, from your own
met5 straps at the same pitch and height. The block's drop figures assume
all 22 ``vccd1`` and 24 ``vssd1`` ends fed. The abstract also lists a few
shorter met5 pieces inside the block, which need no connection.

The static drop limit is 3% a rail (54 mV at 1.80 V), from your supply to
every cell of the block. The block's drop and the drop of your grid add, so
the limit is shared between them. With ideal supplies at the strap ends the
block drops 0.86% (15.6 mV), which leaves your grid
2.14% (38.4 mV) up to every strap end. That figure rests on the
SRAMs' typical-only power and is an estimate.

Power on the workload (the bench run ``test=workload``, mode ``func``) is
125.2 mW at tt_025C_1v80, 52.9 mW of it in the SRAMs and 14.85 mW in the
clock network, which is about 70 mA from ``vccd1``. The SRAMs' Liberty
gives only typical power, to which sign-off adds 3 mW a macro, so the
figure is an estimate.

Process monitor keep-out
------------------------

The keep-out takes the block's south-east corner. The block places no cell
from x = 3042.44 to 3358.92 um and y = 10.88 to 1340.48 um (316.48 x 1329.60
um, 6.00% of the core), and draws nothing on met1 to met3 from x = 3042.44 um
to the east die edge and from the south die edge to y = 1340.48 um. The
output pins start 60 um above it.

No signal of the block crosses the keep-out on any layer, but its grid does.
The met4 straps (1.6 um wide, ``vccd1`` and ``vssd1`` alternately every
27.14 um) run across it from the lowest met5 strap upwards, and the met5
straps up to y = 1270.88 um run across it to the east die edge. You may
therefore use met1 to met3 there, for the monitor and for its connections,
which reach it from the south and east die edges. met4 and met5 over the
keep-out belong to the block's grid, and the abstract covers them. The
straps there are not pins, so the monitor takes its supply from the chip.

The abstract is a rectangle whose obstructions are open over the keep-out on
the wells, li1 and met1 to met3. Place the monitor as a fixed instance. A
placement check that compares outlines will report it inside the block,
which is expected.

Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 12.0 ns
     - 50 ns
     - Everything but the ring segment
   * - ``ring_clk``
     - 50 ns
     - 50 ns
     - Ring segment, asynchronous to ``clk``

Each clock enters through a clkbuf_16 beside its pin, and the block's own
tree follows. The timing models give its insertion delay from the pin to the
registers. The table lists the rising edge at the register and SRAM clock
pins, from ``make final_report`` on the base's final database, one corner
a session with that corner's extraction.

.. list-table:: Clock insertion delay, rising edge, shortest to longest, and mean
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``ring_clk``
   * - ss_100C_1v60
     - 4.449 to 4.872 ns, mean 4.668 ns
     - 2.036 to 2.269 ns, mean 2.128 ns
   * - tt_025C_1v80
     - 2.467 to 2.707 ns, mean 2.596 ns
     - 1.131 to 1.278 ns, mean 1.190 ns
   * - ff_n40C_1v95
     - 1.635 to 1.806 ns, mean 1.725 ns
     - 0.748 to 0.846 ns, mean 0.789 ns

The port budgets count from the mean arrival of ``clk`` at the block's
registers, and the block holds every register on a port path within 0.5 ns
of that mean (0.219 ns at ss_100C_1v60). Balance the
clock of the decoder's and the encoder's port registers to that mean.

``rst_n`` resets the core and ``ring_rst_n`` the ring segment. Either can be
applied alone, and when you apply both you may release them in either order.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Minimum length
     - After release
   * - ``rst_n``
     - Low at three successive rising edges of ``clk``, which must run
       while ``rst_n`` is low
     - The encoder returns no credit before the eighth rising edge of
       ``clk``
   * - ``ring_rst_n``
     - Three cycles of ``ring_clk`` (150 ns) and at least five cycles of
       ``clk``
     - The ring's master raises neither ``ring_shift`` nor ``ring_update``
       before the eighth rising edge of ``ring_clk``
   * - Both
     - The longer of the two
     - Both rules

The encoder must reset its link state together with ``rst_n``, because a
core reset loses every tile not wholly sent. The decoder then starts a new
tile with ``view_first``, and the decoder and the encoder must agree outside
the link on which tile follows a reset. ``scan_en`` and ``scan_mode`` must
hold their mode's values before either reset is released. The cycle-level
rules are in the interface description, section Clocks and resets.

Port budgets
------------

The block assumes that its neighbours take at most the external delay below,
counted from the mean arrival of the port's clock at the block's registers,
and that no input changes before that arrival (0 ns of hold). Every input is
assumed to be driven through a ``sky130_fd_sc_hd__buf_4``, and every port is
loaded with 20 fF. These are the locked limits in
``signoff/lfr_engine.limits.toml``, set in ``flow/lfr_engine.sdc``.

.. list-table:: External delay budgets
   :header-rows: 1
   :widths: 38 18 14 30

   * - Ports
     - Neighbour
     - Mode
     - External delay
   * - ``view_data``, ``view_valid``, ``view_first`` in, ``view_ready`` out
     - Decoder
     - ``func``
     - 0 to 5.4 ns
   * - ``out_credit`` in, ``out_data``, ``out_valid`` out
     - Encoder
     - ``func``
     - 0 to 4.8 ns
   * - ``ring_in``, ``ring_shift``, ``ring_update`` in, ``ring_out`` out
     - Ring segments
     - Both
     - 0 to 25 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - Tester
     - Both
     - 0 to half the period (6 ns on ``clk`` in ``func``, 25 ns in
       ``shift``)
   * - Every other port
     - All
     - ``shift``
     - 0 to 25 ns

So an input from the decoder must be valid at the pin 5.4 ns after the mean
arrival of ``clk``, and ``view_ready`` leaves the decoder 5.4 ns of the
period before its own register. ``rst_n`` and ``ring_rst_n`` are
asynchronous. Each reaches only its synchronizer in ``func``, within 12 ns
and 50 ns.

Register ring
-------------

The block is a nine-bit segment R[8:0] of the chip's register ring on
``ring_clk``. ``ring_in`` feeds R[8] and ``ring_out`` is R[0], which goes to
the next segment.

.. list-table:: Ring fields
   :header-rows: 1
   :widths: 12 14 10 64

   * - Bits
     - Field
     - Reset
     - Meaning
   * - R[2:0]
     - step
     - 4
     - Plane step, 0 to 4. Values 5 to 7 read back as written and act as 4
   * - R[6:3]
     - scale
     - 0
     - Cost scale
   * - R[8:7]
     - reserved
     - 0
     - Base revision: shifts and reads back, and drives nothing. ECO
       revision: the final-plane credit threshold N = reserved + 1, from 1
       to 4

To program the segment, shift its nine bits in least significant bit first,
with ``ring_shift`` high for nine rising edges of ``ring_clk``. ``ring_out``
shows the old value in the same edges. End every shift sequence with one
edge of ``ring_update`` high and ``ring_shift`` low, and keep ``ring_shift``
low for eight cycles of ``ring_clk`` after it, so that the core takes exactly
the value that you wrote. The core takes new settings into force at the
first issue of a tile, so a tile never mixes old and new fields. N of the
ECO revision is taken in the same way, at a tile's first issue. The cycle
rules are in the interface description, sections Update and Settings in
force.

Credit link
-----------

``out_data`` carries two pixels a beat, and ``out_valid`` is high for one
cycle a beat. The link has no ready signal, so the encoder must take every
beat. The engine sends only while it holds a credit, and it holds none after
a core reset.

* After each core reset the encoder grants its whole pool, from 4 to 255
  credits, one cycle of ``out_credit`` high for each credit, from the edge
  that section Clocks and resets gives.
* The credits granted and not yet used must never exceed 255.
* A credit may be returned in any cycle, including one with ``out_valid``
  high.
* A group of the final plane starts only while at least N credits remain
  after every beat already committed, and each group commits five beats. N
  is 1 in the base revision and reserved + 1 in the ECO revision. A pool of
  4 therefore serves every N, but a larger N makes groups wait for credits
  that a small pool returns late, which lowers the throughput.

The beat format and the cycle of each beat are in the interface description,
section Output link.

Scan
----

Every flip-flop is on one of nine chains, from ``scan_in[i]`` to
``scan_out[i]``. The flow stitches the chains by placement and lists them, in
order from ``scan_in``, in ``scan_chains.txt`` in the build folder.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops, base
     - Flip-flops, ECO revision
   * - 0
     - ``clk``
     - 514
     - 518
   * - 1 to 7
     - ``clk``
     - 513 each
     - 513 each
   * - 8
     - ``ring_clk``
     - 24
     - 26

The ECO revision's four new ``clk`` flip-flops join chain 0 and its two
new ring flip-flops chain 8, each after a flip-flop on its own clock leaf;
``build/eco/scan_chains.txt`` lists its chains.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 12.0 ns, ``ring_clk`` 50 ns
   * - ``shift``
     - 1
     - 1
     - Both 50 ns

In ``shift`` every clock gate passes its clock and every register reset
comes straight from ``rst_n`` or ``ring_rst_n``, so hold both resets high
while you shift. Time scan at the chip on the netlist with the SPEF and
``lfr_engine_shift.sdc``, because the timing models cover ``func`` only.
The shift simulation through all nine chains passed for both revisions.
It is two-state and uses SRAM stubs, and capture and ATPG are not covered.

Revisions
---------

Which revision you take depends on whether and when the encoder team
approves its next-stepping credit scheme.

.. list-table:: Which revision to take
   :header-rows: 1
   :widths: 30 30 40

   * - Approval
     - Take
     - Why
   * - not given
     - the base revision, ``build/lfr_engine/views`` from ``make views``
     - It has no final-plane threshold, and the reserved field drives
       nothing.
   * - given before the base layers go to the mask shop
     - the functional ECO revision, ``build/eco/views`` from ``make
       eco_views``
     - It adds or moves at most 150 cells of its own and keeps the base's
       placement, clock tree, outline, pins, supply straps and cell name.
       Every mask may differ from the base's.

The metal-only revision is not built, because it needs a base built with
spare cells and no release has one. An approval after the base layers have
gone to the mask shop therefore needs new base masks.

Write 0 into the reserved field in any revision. The base revision
ignores it, and in the ECO revision it gives N = 1, which behaves exactly as
the base. To switch, replace the views of the base revision with those of
the ECO revision, run your timing and LVS again on them, and then write N - 1 into the
reserved field once the encoder uses the new scheme.

Hand-off views
--------------

``make views`` writes the views of the base revision's finished layout into
``build/lfr_engine/views``, and ``make eco_views`` those of the ECO
revision into ``build/eco/views``. Each ends by listing the views, with
their sizes, in ``manifest.txt``, and fails on a view that is missing or
empty. Each mode's SDC and each corner's timing model comes from an
OpenROAD session of its own, with only that corner's Liberty loaded.

.. list-table:: Views in ``build/lfr_engine/views`` and ``build/eco/views``
   :header-rows: 1
   :widths: 22 34 14 30

   * - View
     - File
     - Target
     - Made from
   * - Layout
     - ``lfr_engine.gds``
     - ``make gds``
     - ``final.gds``, the final DEF merged with the kit's cell and SRAM
       layouts, held as a hard link
   * - Abstract
     - ``lfr_engine.lef``
     - ``make views``
     - The final database. The met5 straps are the supply pins. The
       obstructions cover the block on every layer, except the keep-out
       on the wells, li1 and met1 to met3
   * - Logical netlist
     - ``lfr_engine.v``
     - ``make views``
     - No supplies, no fill or tap cells
   * - Netlist for LVS
     - ``lfr_engine_powered.v``
     - ``make views``
     - ``vccd1`` and ``vssd1`` on every cell and SRAM, with the fill, tap
       and antenna diode cells
   * - Parasitics
     - ``lfr_engine_max.spef``, ``lfr_engine_min.spef``,
       ``lfr_engine_nom.spef``
     - ``make views``
     - The kit's maximum, minimum and nominal RC rules, for ss_100C_1v60,
       ff_n40C_1v95 and tt_025C_1v80, held as hard links to
       ``final_slow.spef``, ``final_fast.spef`` and ``final_typical.spef``
   * - Constraints
     - ``lfr_engine_func.sdc``, ``lfr_engine_shift.sdc``
     - ``make views``
     - ``flow/lfr_engine.sdc`` read in each mode on the built tree, at
       ss_100C_1v60 with the maximum RC, with propagated clocks
   * - Timing models
     - ``lfr_engine_ss_100C_1v60.lib``, ``lfr_engine_tt_025C_1v80.lib``,
       ``lfr_engine_ff_n40C_1v95.lib``
     - ``make views``
     - Mode ``func`` with that corner's parasitics, ports undriven

The timing models give arcs from the pins in mode ``func`` only, so scan
shift must be timed on the netlist with the SPEF and
``lfr_engine_shift.sdc``. Their clock arcs include the block's clock tree,
and their inputs carry no driving cell, so your own driver is counted once.
The SRAMs have only a typical view, which every corner loads with a 10%
derate, so timing through them is an estimate. No path from a port reaches
an SRAM without a register between them, so the arcs of the models rest on
the kit's cells alone. The port budgets in the SDC count from the clock
arrival at a register near the mean, which was picked at ss_100C_1v60.
``flow/lfr_engine.sdc`` picks it again at each corner, as sign-off does.

From the base's views, OpenSTA alone (``sta``, one session a mode and
corner) reads the logical netlist with ``lfr_engine_max.spef`` and
``lfr_engine_func.sdc`` at +0.699 ns of setup slack at ss_100C_1v60, with
``lfr_engine_shift.sdc`` at +10.088 ns, and with ``lfr_engine_min.spef`` at
+0.075 ns of hold slack at ff_n40C_1v95, the figures of the release's
sign-off.
