Light-field refocus engine interface
====================================

``lfr_engine`` takes tiles of nine 8-bit luma views on a 64-bit valid and
ready stream, and sends the encoder two refocused pixels with their depths in
each beat of a 24-bit credit link. The plane step and the cost scale come from
a segment of the chip's register ring, which runs on its own clock. This
document gives what you see at each port, cycle by cycle, and the outcome
wherever two requests meet. The function, the schedule and the latency from
an issue to an output beat are in the specification, which is cited here by
section.

A cycle is the period of a clock between two of its rising edges. An input is
high in a cycle when it is high at the rising edge that ends the cycle, which
is where the engine samples it. Outputs change only after a rising edge of
their clock, except that a reset takes them to their reset values at once. No
output depends on an input of the same cycle.

Ports
-----

.. list-table:: Ports of ``lfr_engine``
   :header-rows: 1
   :widths: 14 9 6 14 10 47

   * - Port
     - Direction
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 12.0 ns in ``func`` and 50 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     -
     - Core reset, active low
   * - ``view_data``
     - in
     - 64
     - ``clk``
     -
     - Eight stored pixels of one view row (see View stream)
   * - ``view_valid``
     - in
     - 1
     - ``clk``
     -
     - A beat is offered
   * - ``view_first``
     - in
     - 1
     - ``clk``
     -
     - The beat offered is the first beat of a tile. Read only with
       ``view_valid``
   * - ``view_ready``
     - out
     - 1
     - ``clk``
     - 0
     - The engine takes the beat offered in this cycle
   * - ``out_data``
     - out
     - 24
     - ``clk``
     - 0
     - Two pixels of the output tile (see Output link). Holds the last beat
       sent while ``out_valid`` is low
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - 0
     - ``out_data`` carries a new beat in this cycle
   * - ``out_credit``
     - in
     - 1
     - ``clk``
     -
     - One credit returned for each cycle in which it is high
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Ring clock, 50 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     -
     - Ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     -
     - Serial data into R[8]
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     -
     - Shift the ring one place towards ``ring_out``
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     -
     - Offer the ring fields to the core
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - 0
     - R[0], serial data to the next segment of the ring
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     -
     - Scan shift enable, and test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static in ``func``
     -
     - Takes every register reset straight from ``rst_n`` or ``ring_rst_n``
   * - ``scan_in``
     - in
     - 9
     - bits 0 to 7 ``clk``, bit 8 ``ring_clk``
     -
     - Scan chain inputs. The RTL does not read them
   * - ``scan_out``
     - out
     - 9
     - as ``scan_in``
     - 0 in the RTL
     - Scan chain outputs. Tied to 0 in the RTL, and the last flip-flop of
       each chain in the netlist

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous to each other. The only path
between their domains is the update handshake of the register ring.

``rst_n`` resets the core and ``ring_rst_n`` resets the ring segment.
``rst_n`` is asserted and released through a two-flop synchronizer on
``clk``, which must run while ``rst_n`` is low: the core enters reset at the
second rising edge of ``clk`` at which ``rst_n`` is sampled low, so
``view_ready`` falls only just after a rising edge of ``clk``. In the two
cycles before, the core runs on, and a beat or credit that it takes then is
lost with the reset. ``ring_rst_n`` is asserted asynchronously and released
through a two-flop synchronizer on ``ring_clk``. While a domain is in reset,
its outputs are at their reset values and its inputs are ignored. A domain leaves reset in the cycle that
begins at the second rising edge of its clock at which its reset pin is
sampled high, and this document calls that cycle cycle 0 of the domain. A
release that falls inside the setup or hold window of the synchronizer can
move cycle 0 one cycle later, so release a reset away from the clock edge when
you need an exact cycle.

Each reset must stay low for at least three cycles of its own clock, and
``ring_rst_n`` also for at least five cycles of ``clk``, so that the core
has dropped its acknowledge before the ring can offer anew. Either
reset can be applied alone, and when you apply both, you may release them in
either order. What each reset clears is listed in the specification, section
Resets.

.. list-table:: Cycle 0 after each reset
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - What you can do in cycle 0
   * - ``rst_n``
     - ``view_ready`` is high, because both halves of the tile store are free.
       A beat with ``view_valid`` high moves at the end of cycle 0. With
       ``view_first`` it is the first beat of a tile and goes to half 0, and
       without it the beat is dropped. An ``out_credit`` high in cycle 0 is
       counted, so C is 1 in cycle 1. ``out_valid`` is low and ``out_data``
       is 0 until the first beat is sent.
   * - ``ring_rst_n``
     - ``ring_out`` is 0, which is R[0] of the reset fields. A
       ``ring_shift`` high in cycle 0 shifts the ring at the edge that ends
       cycle 0, and a ``ring_update`` high in cycle 0 records an update.

An ``out_credit`` pulse before cycle 0 of the core is ignored, and a beat
offered before it does not move. The table gives what the block does, and
its neighbours must leave a margin. The encoder must reset its link state with
``rst_n`` and return no credit before the eighth rising edge of ``clk``
after ``rst_n`` rises. The ring's master must raise neither ``ring_shift``
nor ``ring_update`` before the eighth rising edge of ``ring_clk`` after
``ring_rst_n`` rises. Cycle 0 can come one cycle late, and a credit or shift
before it is lost.

Either clock may stop, low, in ``func``, except ``clk`` while ``rst_n`` is
low. A reset's minimum length counts cycles of running clock, and the update
handshake waits while a clock is stopped.

View stream
-----------

A tile is 756 beats, sent in the order given in the specification, section
View stream and tile format. Each beat holds eight pixels of one stored row
of one view.

.. list-table:: View beat, beat b of a stored row
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - ``view_data[8i + 7:8i]``
     - Stored column 8b + i, for i from 0 to 7, so column 8b is in
       ``view_data[7:0]``
   * - ``view_first``
     - 1 for the first beat of a tile (view 0, stored row 0, beat 0), else 0

A beat moves at a rising edge of ``clk`` at which ``view_valid`` and
``view_ready`` are both high. ``view_data`` and ``view_first`` are read only
at that edge. ``view_ready`` does not depend on ``view_valid``,
``view_first`` or ``view_data``, so you can raise ``view_valid`` without
waiting for ``view_ready``. The engine takes only beats that move, so you may
also withdraw or change a beat that has not moved.

``view_ready`` is high when the core is out of reset and the half of the
tile store that the loader fills next is free. A half is free from reset, or
from the cycle after the last issue of its tile, until its beat 755 is
written. At the edge that takes beat 755 the loader turns to the other half,
so in the next cycle ``view_ready`` already shows whether that half is free.
At full rate a tile moves in 756 cycles and the sweep of a tile takes 4608,
so ``view_ready`` is low for most of each tile.

.. list-table:: What a beat that moves does
   :header-rows: 1
   :widths: 40 60

   * - Beat
     - Outcome
   * - ``view_first`` high
     - Beat 0 of a new tile in the half that the loader fills. A tile under
       way is abandoned, and the new tile is written from its start into the
       same half.
   * - ``view_first`` low, a tile under way
     - The next beat of that tile
   * - ``view_first`` low, no tile under way
     - Dropped. No tile is under way after a core reset or after beat 755.
   * - Beat 755 of a tile
     - The half is full, and its first issue can follow two cycles after
       the edge that takes the beat (specification, section Tile store)

After a core reset in mid-tile you can carry on with the rest of the
interrupted tile. The engine drops those beats and starts again at the next
beat with ``view_first``.

Output link
-----------

Every final-plane group sends five beats in pixel order, so a tile sends 160
beats in raster order. In the beat, k is the pixel pair within the group and
x0 the group's first column.

.. list-table:: Output beat
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - ``out_data[23:20]``
     - Depth of pixel x0 + 2k + 1
   * - ``out_data[19:12]``
     - Refocused sample of pixel x0 + 2k + 1
   * - ``out_data[11:8]``
     - Depth of pixel x0 + 2k
   * - ``out_data[7:0]``
     - Refocused sample of pixel x0 + 2k

The link is credit based and has no ready signal, so you must take every
beat for which ``out_valid`` is high. ``out_valid`` is high for one cycle for
each beat. While it is low, ``out_data`` keeps the last beat sent.

The engine keeps a credit count C of 8 bits, which is 0 after a core reset.
The engine sends the head beat of its FIFO in every cycle t in which the FIFO
is not empty and C is at least 1 at the start of the cycle. The beat is on
``out_data`` with ``out_valid`` high in cycle t + 1, and C falls by one at the
end of cycle t. Each cycle in which ``out_credit`` is high returns one credit
and raises C by one at the end of that cycle. A credit held high for n cycles
is n credits.

After a core reset, grant your whole pool of 4 to 255 credits, one cycle of
``out_credit`` per credit, from the earliest edge that section Clocks and
resets allows. Keep the number of credits granted and not yet
used at or below 255, because C cannot hold more. You may return a credit in
any cycle, including a cycle with ``out_valid`` high.

A credit in cycle t allows a final-plane group to start in cycle t + 1 at the
earliest, because the start is judged on the credit margin at the start of the
cycle (specification, section Sweep schedule). The latency from a group's
issue to its beats is in the specification, section Pipeline timing.

Register ring
-------------

The engine's segment of the register ring is nine flip-flops R[8:0] on
``ring_clk``. The controller sees only the ring, and the core sees only the
staged settings that the update handshake delivers from it.

.. list-table:: Ring fields
   :header-rows: 1
   :widths: 12 12 10 66

   * - Bits
     - Field
     - Reset
     - Meaning
   * - R[2:0]
     - step
     - 4
     - Plane step s. The ring reads back 5 to 7 as written, and the core
       stages them as 4.
   * - R[6:3]
     - scale
     - 0
     - Cost scale c
   * - R[8:7]
     - reserved
     - 0
     - Shifts and reads back, and drives nothing in the base design. The ECO
       revision uses it for the final-plane threshold (see Final-plane
       threshold in the ECO revision).

Shift
^^^^^

At a rising edge of ``ring_clk`` with ``ring_shift`` high, R[8] takes
``ring_in`` and R[i] takes R[i + 1]. To write a value, shift it in least
significant bit first over nine edges. ``ring_out`` is R[0], so after k of
those edges it shows bit k of the old value, and you read the old value back
in the same nine edges. A shift changes only the ring. The core keeps its
staged settings until an update delivers new ones.

Update
^^^^^^

At a rising edge with ``ring_update`` high and ``ring_shift`` low, the ring
records an update request. At an edge with both high the ring shifts and
ignores ``ring_update``.

A recorded update starts a transfer at the next edge of ``ring_clk`` when no
transfer is under way. The transfer offers the fields as they stand at the
edge that starts it, and holds that offer until the core has acknowledged it.
The core stages the offer at the third rising edge of ``clk`` after that
edge, which is two synchronizer stages and the edge that raises the
acknowledge. The register-level rules are in the specification, section
Update handshake.

With both clocks at their ``func`` periods, a transfer that starts at edge s
of ``ring_clk`` lets the next transfer start at edge s + 6 in simulation. In
silicon a synchronizer that resolves late can add one edge to each crossing
of the acknowledge, so allow for s + 8. An update recorded while a transfer
is under way therefore starts within seven edges. Until it starts, a shift
changes what it will offer, so keep ``ring_shift`` low for eight cycles of
``ring_clk`` after ``ring_update`` when the core must take exactly the value
that you wrote. End every shift sequence with ``ring_update``. The staged
settings then end equal to the ring fields, whatever updates and resets came
before.

.. list-table:: Updates that meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Update while no transfer is under way
     - Starts at the next edge
   * - Update while a transfer is under way
     - Recorded. The transfer under way keeps its offer, and a new transfer
       starts when it ends, with the fields as they stand then
   * - Two updates back to back, each after its own shift sequence
     - Two transfers in order, and the core stages both values in turn. A
       second update that is recorded before the first has started merges
       with it, and only the later fields are offered.
   * - Update at the edge that starts a transfer
     - That transfer carries the fields, and no further transfer follows
   * - ``ring_update`` held high for several edges
     - Each edge after a start records a new request, which offers the same
       fields again
   * - ``ring_update`` and ``ring_shift`` at one edge
     - The ring shifts, and the update is ignored

Settings in force
^^^^^^^^^^^^^^^^^

The core takes its staged settings into force at the first issue of each
tile, and every group of the tile uses them (specification, sections Cost and
refocused sample and Update handshake). The first issue takes the staged
settings as they stand in its own cycle, so settings staged at the edge that
begins that cycle are already used. Settings staged in mid-tile take effect
at the next tile, and a tile never uses a mix of old and new fields.

Because ``clk`` and ``ring_clk`` are asynchronous, the cycle of the staging
edge depends on the phase between the clocks. A testbench that does not
model the synchronizers should keep ring updates clear of tile starts, or
accept the settings of either tile.

Resets and the handshake
^^^^^^^^^^^^^^^^^^^^^^^^

After a ring reset alone the fields are at their reset values, and the ring
offers them by itself once it has seen the core's acknowledge low. A
transfer that the core is taking when the ring reset comes ends with the
fields that it offered, never a mixture, because the offer register has no
reset. The core
takes them at its next tile start and runs on without a break. If you shift
right after a ring reset, the offer can carry partly shifted fields, and your
closing ``ring_update`` corrects them.

After a core reset alone the staged settings are at their reset values, and
the core requests a reload until it takes an offer. The ring offers its
fields as they stand. With both clocks running at their ``func`` periods and
the ring out of reset, the reload lands within 30 cycles of ``clk``,
long before the 757 cycles that the first tile needs to load. The first tile
after a core reset therefore uses the ring's fields.

The handshake moves only while both domains are out of reset and both clocks
run. While the core is held in reset, a transfer waits, and the core takes
it after release.

Final-plane threshold in the ECO revision
-----------------------------------------

In the ECO revision the reserved field sets the final-plane threshold
N = R[8:7] + 1, from 1 to 4. A final-plane group starts only while the credit
margin A, the credits in hand less the beats already committed, is at least
N (specification, sections Sweep schedule and The late change). With the
reset value 0 the ports behave exactly as in the base design.

Each tile takes its N when it takes its step and scale, so N follows the
update handshake and the rules of Settings in force. The table gives the
cycle of each step for an update that finds no transfer under way.

.. list-table:: When a new N takes effect
   :header-rows: 1
   :widths: 38 62

   * - Step
     - Cycle
   * - Update recorded
     - Edge u of ``ring_clk``, with ``ring_update`` high and ``ring_shift``
       low
   * - Transfer starts
     - Edge u + 1 of ``ring_clk``
   * - Staged N changes
     - The third rising edge of ``clk`` after edge u + 1. Call the cycle
       that this edge begins cycle c
   * - Tile's first issue, cycle F
     - The tile takes the N staged in cycle F, which is the new N when
       F >= c and no later update has been staged by F
   * - Final-plane group starts of that tile
     - Each judged against that N, from F + 4320 at the earliest to the
       tile's last issue

A final-plane group of the tile starts in cycle t exactly when its turn has
come and A(t) >= N, with A(t) judged at the start of the cycle. A credit in
cycle t raises A for cycle t + 1, so the credit that brings A up to N allows
the start in cycle t + 1, not earlier.

When N rises above the margin, the next final-plane group waits, and
nothing else issues while it waits, because the sweep order is fixed. The
beats already committed are sent one a cycle, in order, while C is at least
1, and no beat is dropped, repeated or reordered. A returns to your pool
size once every committed beat has been sent and credited, so the wait ends
whenever the pool holds at least N credits. The minimum pool of 4 covers
N = 4, but a credit lost with N equal to the pool stops the final plane for
good (design review, row R15).

A ring write in mid-tile changes only the staged settings, when its
transfer lands. The tile under way keeps its N, step and scale to its last beat, and
the next tile takes the staged value at its first issue, unless a later
update replaces it first. A ring write always carries all nine bits, so
write the current step and scale with a new N.

After a core reset the staged N is 1 until the reload lands, which is long
before the first tile can issue, so that tile takes the ring's N. After a
ring reset alone the ring offers N = 1, and the next tile to start takes
it.

Scan and modes
--------------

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

Only these two combinations are used. In ``shift`` every clock gate passes its
clock, and every register reset comes straight from its pin, bypassing the
synchronizers. The chains are inserted by the flow. Chains 0 to 7 run on
``clk`` and chain 8 on ``ring_clk``, from ``scan_in[i]`` to ``scan_out[i]``,
and no chain ends on the first stage of a synchronizer.

Port timing
-----------

The outside of the block may take up to the delay in the table, measured
against the mean clock arrival, and the engine meets its clock with the rest
of the period. Every port is driven through a ``sky130_fd_sc_hd__buf_4`` and
loaded with 20 fF.

.. list-table:: External delay budgets
   :header-rows: 1

   * - Ports
     - Mode
     - External delay
   * - ``view_data``, ``view_valid``, ``view_first``, ``view_ready``
     - ``func``
     - 0 to 5.4 ns
   * - ``out_data``, ``out_valid``, ``out_credit``
     - ``func``
     - 0 to 4.8 ns
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - ``func`` and ``shift``
     - 0 to 25 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``func`` and ``shift``
     - 0 to half the period
   * - Every other port
     - ``shift``
     - 0 to half the period

``rst_n`` and ``ring_rst_n`` are asynchronous and enter through their
synchronizers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Resource
     - Requests in one cycle
     - Outcome
   * - Tile bank
     - Loader write on port 0 and gather read on port 1
     - Both act. They always address different halves (see below).
   * - Tile half
     - Write of beat 755 and the first issue of its tile
     - Cannot meet. With beat 755 moving in cycle a, the write is at the pins
       in cycle a + 1 and the first issue in a + 2 at the earliest, so the
       read returns the new word.
   * - Tile half
     - Last issue of a tile and the first write of the next tile into its
       half
     - Cannot meet. With the last issue in cycle L, the half is free from
       L + 1, and the first write reaches the pins in L + 2 at the earliest.
   * - Depth bank
     - Read of pixel pair k + 3 and write of pair k of one group
     - Both act, at different addresses (specification, section Depth
       select). Groups are at least nine cycles apart, so the pairs of two
       groups never meet.
   * - Credit count C
     - ``out_credit`` and a sent beat
     - Both count, and C is unchanged
   * - Credit margin A
     - ``out_credit`` and a final-plane group start
     - Both count, so A rises by one and falls by five. The start was judged
       on A at the start of the cycle, without this credit.
   * - Output FIFO
     - A beat written and the head beat sent
     - Both act. A beat written at the end of cycle t can be sent in
       t + 1 at the earliest.
   * - View stream
     - ``view_first`` in mid-tile
     - The tile under way is abandoned and the new one starts in the same
       half
   * - View stream
     - A beat offered while the core is in reset
     - Does not move, because ``view_ready`` is low
   * - Credit link
     - ``out_credit`` while the core is in reset
     - Ignored
   * - Ring fields
     - ``ring_shift`` and ``ring_update``
     - The ring shifts, and the update is ignored
   * - Ring offer
     - ``ring_update`` during a transfer
     - Recorded, and offered by the next transfer (see Update)
   * - Staged settings
     - Staging and the first issue of a tile
     - The tile uses the settings staged by the edge that begins its first
       issue cycle, else those before
   * - Settings in force
     - Ring update during a tile
     - Takes effect at the next tile
   * - Final-plane start, ECO revision
     - A final-plane group's turn while A is below the tile's N
     - The group waits, and starts in the cycle after the credit that
       raises A to N. Committed beats are sent as C allows
   * - Ring and core
     - Core reset alone during a transfer
     - The staged settings end equal to the ring fields
   * - Ring and core
     - Ring reset alone during a transfer
     - The core takes the offered fields whole, or not at all if it had not
       seen ``req`` yet. The staged settings then end at the reset fields,
       and the core runs on
   * - Any port
     - An access in cycle 0 after its domain's reset
     - The block acts as in any later cycle. The encoder and the ring's
       master wait for the eighth rising edge after the release (see Clocks
       and resets)

The order is free for the rest. You can return credits ahead of the beats
that use them as long as the pool stays at or below 255. You can pause the
view stream at any beat, and you can shift and update the ring in any phase
of a tile.

A tile half is never written while it is swept. The loader writes only the
half that it fills, and only while that half is free. The sequencer sweeps a
half only once it is full, and the half stays in use until the cycle after
its last issue. A half is therefore never free and swept at once, and in any
cycle the two ports of a bank address different halves, which differ in
address bit 8. The macro allows a write and a read at different addresses in
one cycle. At each change of owner a cycle lies between the last access of
one port and the first of the other, as the table shows.
