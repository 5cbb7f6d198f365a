Design review
=============

The architecture of the engine was reviewed before any design work against
the statement of work and the locked limits. Each reviewer took one class of
fault through the whole design (ordinary operation, limits and mode changes,
budgets) and reported only faults shown by a failing case. Every finding of
that review (R1 to R14) led to a change in the plan, and each has a test or
run that covers it. For every such finding that a simulation can show, the
case generator replays the reference model with the fix taken out and
confirms that the named run's outputs change.

The review is repeated for any later change to the architecture. Rows R15
to R18 come from a second review of the plan, made by reading it after RTL
freeze. R15 and R16 are settled in the specification, and R17 and R18 by
RTL changes made after freeze for that reason.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The crossbar had no word rotation. Group 0, centre view, needs
       stored columns 4 to 14 (words 1 to 4). Word 4 comes from bank column
       0, so in bank order lane 0's pair sits at offset 4, outside the
       planned 0 to 3. Every view whose first word is not a multiple of four
       got wrong pixels.
     - serious
     - Each row selector rotates its four words by W mod 4 before the pixel
       offset. Bank column j reads the base address plus one where
       j < W mod 4.
     - Bench run ``test=workload`` (every plane, view and group of
       textured tiles against the model, which covers the first-word phases
       0, 1 and 3, the only ones that occur)
   * - R2
     - Only ten lanes meet one pixel per 144 cycles. Twelve lanes give
       172.8, and a single lost cycle a tile (4609 cycles) fails the limit.
     - serious
     - ``LANES`` is 10. Tile changes and new settings add no cycle.
     - ``FIGURE lane_cycles`` of run ``test=workload``, and the beat-by-beat
       cycle comparison with the model
   * - R3
     - A toggle handshake made the outcome of a reset alone depend on the
       number of updates. After two updates a ring reset gave the core no
       edge, and it kept the old step while the ring read back 4.
     - serious
     - Four-phase request and acknowledge, the offer held until
       acknowledged, a reload request from the core out of reset and a fresh
       offer from the ring out of its reset.
     - Bench runs ``test=reset_ring``, ``test=reset_core`` and the four
       ``test=transfer_*`` runs, which sweep each reset at its minimum length
       over every cycle of a transfer
   * - R4
     - A core reset alone in mid-traffic broke the view framing and shrank
       the credit pool. The loader counted from 0 after release and stayed
       misaligned, and credits returned during reset were lost.
     - serious
     - ``view_first`` marks each tile. The loader drops beats until a first
       beat, and a first beat in mid-tile restarts the tile. The credit
       count restarts at 0 and the encoder grants its pool anew.
     - Bench runs ``test=reset_core`` (resets after view beats 0, 399 and
       755 and after an output beat, credits during reset, an access in the
       first cycle out of reset) and ``test=traffic`` (``view_first`` in
       mid-tile)
   * - R5
     - Settings taken at a tile start reached the previous tile's last
       group. A cost scale change from 0 to 3 turned a plane-15 cost of
       16000 into 2000 against bests stored with the old scale.
     - serious
     - Step and cost scale are taken at a group's first issue and travel
       with it.
     - Bench runs ``test=workload`` (a cost scale change in mid-tile) and
       ``test=boundary`` (staged settings changing one cycle before, at and
       after a tile's first issue)
   * - R6
     - Step values above 4 read outside the stored margin. Step 5 needs
       stored row -1 at plane 15.
     - moderate
     - Values 5 to 7 are taken as 4 when the core stages them.
     - Bench run ``test=settings`` (steps 0, 1, 3, 4, 5 and 7)
   * - R7
     - The refocused sample had the wrong units. Nine views at level 200
       gave 128.
     - moderate
     - Sample = (S + 72) / 144, at most 255.
     - Bench run ``test=settings`` (flat field at 200, 0 and 255
       checkerboard, binary noise)
   * - R8
     - A valid bit behind its own clock gate would repeat a sample in a
       stall, adding view 8 about 20 more times.
     - moderate
     - Valid bits and tags run on the free clock, only data registers are
       gated.
     - Bench run ``test=traffic`` (a pool of 4 and credits held back for
       60 and 25 cycles in the final plane)
   * - R9
     - The east bank column's write-port pins faced the keep-out, where met1
       to met3 are blocked.
     - serious
     - A 60 um channel east of the last column and a keep-out of about
       330 x 1290 um.
     - Floorplan check in CI (keep-out, channels, orientation, pin sides),
       global route without overflow at the macro pins (run ``route-1``)
   * - R10
     - SRAM power with free-running clocks took the whole 3% drop budget
       on a met5 strap before met4, vias and rails.
     - serious
     - Port-0 clocks of the tile banks gated by writes, depth bank clocks by
       their valids, met5 straps at least 4 um wide.
     - Sign-off power and ir checks with feed points at the strap ends
       (run ``route-1``: 0.88% drop at 125.6 mW)
   * - R11
     - The cost step does not fit one stage at the slow corner (11.9 ns with
       derate against 11.64 ns).
     - moderate
     - The cost takes three stages.
     - Placed timing at ss_100C_1v60 with the lane paths listed
   * - R12
     - The plan's utilization divides by the core less the keep-out and
       sign-off's by the whole core, so two different numbers could be
       compared.
     - moderate
     - The plan's formula is the target. The floorplan check computes it
       and prints sign-off's figure beside it.
     - Floorplan check in CI, seen to fail once on an outline that is too
       large
   * - R13
     - The depth banks had no drawn place. A depth bank does not fit the
       330 um strip north of the keep-out.
     - moderate
     - Both depth banks stand in the band in front of the east column, with
       60 um gaps to both bank rows.
     - Floorplan check (macro positions and channels), read-register paths
       in placed timing
   * - R14
     - The SRAM address pins' 0.04 ns slew limit is met by no cell at the
       slow corner, so 216 pins fail it.
     - moderate
     - The flow reads a run-time copy of the SRAM view without that limit,
       the SDC sets a max transition, and the pins are listed as macro pins
       with the reason. The drivers' load is budgeted on the advance path.
     - Electrical check of a whole sign-off run (run ``route-1``, which
       still fails on clock and long-net pins)
   * - R15
     - A credit returned as the encoder leaves reset can reach the engine
       one cycle before its own synchronizer releases it, and is lost. With
       a pool of 4 and the late change at N = 4, no final plane ever starts.
     - serious
     - The specification makes the encoder wait eight ``clk`` edges after
       ``rst_n`` rises before its first credit, and the ring's master eight
       ``ring_clk`` edges before ``ring_shift`` or ``ring_update``.
     - Bench run ``test=reset_core`` (an access in the first cycle after
       each reset ends, stricter than the rule). The synchronizers' skew is
       not simulated.
   * - R16
     - A core reset with one tile swept and the next one buffered loses
       both, and an encoder that expects to lose one misplaces every later
       tile.
     - serious
     - The specification states that both are lost and that decoder and
       encoder agree outside the link on the tile that follows a reset.
     - Bench run ``test=reset_core`` (a reset in the cycle after the last
       beat of a tile is accepted, after which only the two later tiles
       complete)
   * - R17
     - A ring reset alone, asserted as the core takes an offer, changes the
       offer register within the core's capture window, which can store a
       mixture of old and reset fields, such as step 0.
     - serious
     - The offer register has no reset and is loaded only where ``req`` is
       low and the ring sees ``ack`` low. The minimum ring reset covers the
       four ``clk`` edges in which the core sees ``req`` fall and drops
       ``ack``.
     - Assertion ``a_offer_held`` in the ring segment (the offer is stable
       in every ``clk`` cycle with the synchronized ``req`` or ``ack``
       high), active in every bench run. Bench run ``test=reset_ring``
       resets the ring at each ``clk`` cycle of a transfer; with the
       offer register's old reset put back, the assertion fails in
       ``test=reset_ring``, ``test=transfer_both_even`` and
       ``test=transfer_both_odd``.
   * - R18
     - The core reset asserts asynchronously through the synchronizer's
       flops, so ``view_ready`` can fall at any time, outside the 5.4 ns
       budget that the decoder's logic is timed against.
     - serious
     - The core's reset synchronizer samples ``rst_n`` in both directions,
       so the core enters reset at the second rising edge of ``clk`` that
       samples ``rst_n`` low, and ``view_ready``, the loader and every
       other core register change together just after that edge.
       ``view_ready`` is then a timed output like any other.
     - ``scripts/xcheck.sh --bench ready_edge`` (``make ready_edge``, in
       CI and ``make signoff``) asserts ``rst_n`` 5 ns after an edge and
       checks that ``view_ready`` falls at an edge of ``clk``. It failed
       on the design before the change (``view_ready`` fell 5.0 ns after
       the edge) and passes after it. The bench's check of the outputs in
       reset follows the two-cycle lag. The path from the synchronizer to
       ``view_ready`` is now timed: +2.507 ns of output setup at
       ss_100C_1v60 in run ``release-3``.
