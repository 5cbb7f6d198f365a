Derivatives
===========

Two derivatives build the frozen base RTL of ``lfr_engine`` for uses beyond
its two revisions. A compact derivative, ``lfr_engine_compact``, builds the
same frozen base RTL into a die 23.1% smaller for a later chip. It is not a
deliverable of the statement of work, changes none of its targets, and has
its own build, sign-off and status (section Compact derivative). A speed
grade, ``lfr_engine_fast``, builds the same base RTL in the base's
floorplan at 100 MHz, with the same cycles. It too is no deliverable, and
has its own build, sign-off and status (section Speed grade).

Compact derivative
------------------

``lfr_engine_compact`` is the frozen base RTL and ``design.json``, without
the late change, with the base's constraints, modes, clocks, ports and
testbench, in an outline from the same utilization rule at 60%. The
specification derives its floorplan (section Compact derivative), and
``signoff/lfr_engine_compact.toml`` signs it off against its own locked
limits, which are the base's but for the outline, a die of at most
5,500,000 um2.

Outline
^^^^^^^

.. list-table:: Outline of the derivative and of the base
   :header-rows: 1

   * - Item
     - Derivative
     - Base
   * - Core
     - 3349.26 x 1604.80 um, 2.09:1
     - 3349.26 x 2094.40 um, 1.60:1
   * - Die
     - 3368.58 x 1626.56 um, 5,479,197 um2
     - 3368.58 x 2116.16 um, 7,128,454 um2
   * - Utilization by the rule
     - 60.0% (60.1% on the synthesized netlist)
     - 46.0%
   * - Keep-out
     - 316.48 x 1019.52 um, 6.00%
     - 316.48 x 1329.60 um, 6.00%
   * - Depth banks
     - side by side at the band's east end
     - stacked in front of the east column
   * - met5 straps
     - 8.0 um, 9 of ``vssd1`` and 8 of ``vccd1``
     - 5.0 um, 12 of each

The die is 1,649,257 um2 (23.1%) smaller than the base's.

Build
^^^^^

You build the
derivative with ``make signoff_compact``, which runs the base's flow with
``VARIANT=compact`` in ``build/lfr_engine_compact`` and then its sign-off
and the project's own checks, and ``make release_compact`` applies the
release bars. Any stage target takes ``VARIANT=compact`` as well.

Sign-off
^^^^^^^^

Release 1.3's first start (run ``release-11``, commit 6737435) built the
derivative beside the speed grade and read ``SIGNOFF PASS
lfr_engine_compact: 29 passed``, with +0.168 ns of setup (the view stream
into ``fill_free``), +0.089 ns of hold, 15.48 mW of clock power against the
goal of 18.0 mW, and the project's own checks passing. Its placement now
keeps the placer's own repair only below an overflow of 0.3, and it draws
126.1 mW on the workload against release 1.2's 136.8 mW, with 16.5% less
cell area (run ``compact-power``). Its tree came out worse: 5.965 ns of
mean insertion (4.876 ns before) and 486 delay cells (267), which
``signoff/pending`` records. Its bare tree spread over 2 ns because the
placement now puts 59 registers, most of them the sequencer's bank read
and next addresses, between the south bank row and the die's edge, which
the tree reaches under the banks with repeaters (two more levels): the
only two leaf drivers that the balancing left without a delay cell stand
there (run ``release-11``, ``scripts/tree_leaves.py``).

For release 1.4 the derivative's global placement runs with a blockage
over that strip, taken off right after it (``south_strip_blockage`` in
``flow/lfr_engine_compact.tcl``), and keeps the setting of 0.3. At the
tree stage the strip holds no register, the tree has 228 delay cells
(486 in release 1.3) and 5.158 ns of mean insertion at the stage (6.262),
and the clock power estimate with release 1.3's workload activity is
13.81 mW (16.04); global route reads +0.192 ns (run ``compact-5``, with
its tree picture). The derivative has not been routed since, so
``signoff/pending`` keeps release 1.3's figures until the release.

Run ``release-10`` built the derivative beside both revisions at commit
ac98985, and the sign-off command read ``SIGNOFF PASS lfr_engine_compact:
29 passed`` on ``signoff/lfr_engine_compact.toml``, with DRC, LVS, timing,
IR drop and the derivative's goals (die area and clock power) among them;
its release bars then read ``SIGNOFF PASS lfr_engine_compact: 30 passed``,
with the record's 16 figures within their bounds. The project's own checks
passed on it: the scan shift simulation through all nine chains and the
floorplan check (all 20 items) on its final database, and the four-state
reset and ready edge checks on its RTL, which is the base's. Its final
layout is that of run ``compact-3`` (``runs/compact-3.rst``, commit
18db20d, 7 threads), the development run that first routed it and read
``SIGNOFF FAIL`` only on the ``record`` check, since ``runs/signoff.csv``
then had no row for the derivative.

Floorplan and placement
^^^^^^^^^^^^^^^^^^^^^^^

.. image:: ../runs/compact-3-units.png
   :width: 80%

The derivative keeps the base's bank rows, channels, pins and clock entry.
Two depth banks cannot stack in a band 646 um high, so they stand side by
side at its east end, against the east column's east edge. Two floorplan
trials came first. With the depth banks centred in front of columns 2 and 3
(runs ``compact-1`` and ``compact-2``), global route overflowed at the
mouths of the strips above and below them, where every route between the
lanes and the band's east end enters (51 and 175 GCells). Moved east, they
leave column 2's read edge open to the band, and global route had no
overflow. Placement starts each unit where the data flow puts it
(``flow/guidance.tcl``): the lanes in order along the band, the sequencer by
the clock's channel, the loader by the view pins, the ring by its pins and
the output FIFO by the output pins. The placer's own regions stopped global
placement (GPL-0304, run ``compact-2``), so the guidance only seeds it.
Registers behind one clock-gate enable were not placed together. ``make
gate_groups`` weighed it on run ``compact-3``'s detailed placement (commit
e8f486d): the tree stage splits the 79 clock gates' 3,022 registers into 618
leaf gates of at most 7 registers within 70 um, and would split them into
566 if each gate's registers stood side by side (597 on the base's placement
of run ``release-9``). In the derivative's sign-off power check a gate copy
takes 5.8 uW (sdlclkp_2) to 7.8 uW (sdlclkp_4), mostly for the registers
that it drives, which a grouping keeps, so the 52 copies are worth at most
about 0.35 mW of the clock network's 13.87 mW. Grouping them would pull
registers away from the logic that they serve in the lanes and the gather
unit, whose gates' registers span up to 718 um, so it was left out. The tree
stage's halving of each gate's registers costs more than the placement does:
one gate for each 7 registers would take 476.

Results
^^^^^^^

The derivative meets every target that the base meets, with its own figures
in the README's table of targets and measured results. In release 1.2 its
worst setup path was the advance decision from ``out_credit`` at +0.256 ns,
since depth bank 0 covers the band's end of the read-address channel between
columns 2 and 3; in release 1.3 that path reads +0.855 ns, and the view
stream into ``fill_free`` leads at +0.168 ns. The met5 straps are 8.0 um
wide, and the drop is 0.81% against the base's 0.86%. Two of release 1.1's
own tree targets are missed on the derivative as on the base, by the same
tree stage: the mean insertion delay of ``clk`` (5.965 ns against 3.5 ns)
and the delay cells (486 against 60). ``signoff/pending`` lists them as the
project's own rows ``compact_tree_insertion`` and
``compact_tree_delay_cells``. The fix of run ``compact-5`` brings the
derivative's tree back to about release 1.2's, not to the targets.

Speed grade
-----------

``lfr_engine_fast`` is the frozen base RTL at 10.0 ns in the base's
floorplan, with the same cycles, so 20% more pixels a second. It is not a
deliverable of the statement of work and changes none of its targets. The
specification gives its clocks, budgets and closure (section Speed grade),
and its locked limits are in ``signoff/lfr_engine_fast.limits.toml``.

Build
^^^^^

You build it with ``make signoff_fast``, which runs the base's flow with
``VARIANT=fast`` in ``build/lfr_engine_fast``, then its sign-off on
``signoff/lfr_engine_fast.toml`` and the project's own checks, and ``make
release_fast`` applies the release bars. Any stage target takes
``VARIANT=fast``. ``flow/lfr_engine_fast.tcl`` holds what differs from the
base: ``clk`` at 10.0 ns in ``func`` (``CORE_PERIOD``, which
``flow/lfr_engine.sdc`` reads), a repair margin of 0.3 ns in every repair
stage, and the placement anchors of ``flow/anchors.tcl``, which hold the
loader's beat counters and fill flags by the ``view_valid`` and
``view_first`` pins and the sequencer's credit margin and bank start flags
towards ``out_credit`` through global placement. Synthesis, the tree and
every stage script are the base's.

Sign-off
^^^^^^^^

Run ``release-11`` (release 1.3's first start, commit 6737435) signed it
off: ``SIGNOFF PASS lfr_engine_fast: 29 passed``, with +0.424 ns of setup
at ss_100C_1v60 in ``func`` (the view stream into the loader), +0.083 ns of
hold at ff_n40C_1v95, ``FIGURE lane_cycles`` 144 and every output beat in
the reference model's cycle on the RTL and both netlists at 10.0 ns,
18.26 mW of clock power against the goal of 21.6 mW, and 145.3 mW on the
workload against the base's 125.2 mW, nearly the same energy a cycle. The
project's own checks passed on it, and its release bars read ``SIGNOFF
PASS lfr_engine_fast: 30 passed`` with 16 of 16 figures within their
bounds (``runs/release-11.rst``).

Closure
^^^^^^^

How it closed, each step judged at global route with ``make
path_classes``:

.. list-table:: Closure runs of the speed grade, worst setup at ss_100C_1v60 in ``func`` with global route parasitics
   :header-rows: 1

   * - Run
     - Change
     - Worst class
   * - ``fast-1``
     - The base's flow at 10.0 ns
     - -0.019 ns, the lanes; the advance decision +0.012 ns
   * - ``fast-2a``
     - Repair margin 0.3 ns, on ``fast-1``'s placement
     - -0.157 ns, the advance decision from ``out_credit`` (3.5 mm of wire)
   * - ``fast-2b``
     - The margin and the placement anchors
     - +0.029 ns, the lanes; the stage's own repair spent on the reset bypass
       in the flow's mode
   * - ``fast-3``
     - The flow's mode without the raw reset's bypass paths
     - +0.122 ns, the lanes; every class at or above it
   * - ``release-11``
     - Routed, the timing ECO, sign-off
     - +0.424 ns, the view stream into the loader

Open points
^^^^^^^^^^^

What remains open on the grade: the project's own tree targets, as on the
other configurations (``fast_tree_insertion``, 4.800 ns against 3.5 ns,
and ``fast_tree_delay_cells``, 272 against 60, in ``signoff/pending``); no
tree change was tried for the grade, since its classes closed without one.
CI runs the grade's lock, design and bench checks (``make bench_fast``)
but not its flow, whose placement alone takes 15 min at 8 threads, beside
the two flows that CI already runs within its 20-minute aim.
