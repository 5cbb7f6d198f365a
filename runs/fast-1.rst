Run fast-1: the base RTL at 10.0 ns through global route
========================================================

The first placed run of the speed grade ``lfr_engine_fast`` (specification,
section Speed grade). It measures the base RTL, unchanged, at 10.0 ns in the
base's floorplan before anything is changed for speed, and replaces the
plan's estimated table of paths. It changes no released layout.

The run was ``make VARIANT=fast global_route THREADS=8`` in an empty
``build/lfr_engine_fast``, on the flow's files of commit 38f3f8a (the stage
stamps hold the hashes of ``flow/lfr_engine.sdc``, ``flow/lfr_engine_fast.tcl``
and every stage script as committed there). ``VARIANT=fast`` reads
``flow/lfr_engine_fast.tcl``, which only sets ``CORE_PERIOD`` to 10.0 ns for
the constraints; every stage is the base's. Scan flip-flops, clock gates,
5% OCV and the 0.36 ns setup uncertainty were in from the start. Then
``make VARIANT=fast path_classes`` timed the global route database at
ss_100C_1v60 and ff_n40C_1v95 with the global routes' parasitics in
``func`` and ``shift``, and ``flow/path_classes.tcl`` timed run
``release-10``'s base global route database at 12.0 ns the same way (the
reference; that database is what ``make global_route THREADS=7`` builds at
commit ac98985). ``make VARIANT=fast class_table`` wrote the tables in
``fast-1-classes.rst`` from both.

.. code-block:: text

   [make] synth done in 61 s
   [make] place done in 854 s
   [make] repair done in 63 s
   [make] detail_place done in 62 s
   [make] cts done in 295 s
   [make] global_route done in 726 s
   [place] worst setup slack 0.496 ns, total 0.000 ns                 (release-10 at 12.0 ns: 1.351)
   [detail_place] worst setup slack 0.438 ns, total 0.000 ns, worst hold slack -0.063 ns
   [cts] after repair: setup slow 0.160 ns (total 0.000), setup fast 3.219 ns, hold fast -0.127 ns (total -0.127), hold slow -0.082 ns
   [global_route] after global routing: setup slow -0.731 ns (total -39.386), setup fast 3.030 ns, hold fast -0.065 ns (total -0.065), hold slow 0.107 ns
   [global_route] after repair: setup slow -0.021 ns (total -0.021), setup fast 3.021 ns, hold fast 0.100 ns (total 0.000), hold slow 0.444 ns
   [global_route] after antenna repair: setup slow -0.019 ns (total -0.019), setup fast 3.015 ns, hold fast 0.101 ns (total 0.000), hold slow 0.450 ns
   Design area 3277336 um^2 47% utilization.                          (release-10: 3274775 um^2)

The flow's own repair took up most of the 2 ns. Global route ends at
-0.019 ns at ss_100C_1v60 with one failing endpoint group and 0.08% more
cell area than the base at 12.0 ns (3,277,336 against 3,274,775 um2), and
hold at ff_n40C_1v95 is +0.101 ns. These are global route figures, not
sign-off: the flow repairs each run only to its 0.05 ns margin against its
own period, and detailed routing and extraction move them. The base's
+0.212 ns at global route (this timing) reads +0.720 ns at sign-off in run
``release-10``, routed and extracted, with no setup repair in its timing ECO.

.. image:: fast-1-units.png
   :width: 100%

The units stand where they stand in the base: the ten lanes in the band
between the bank rows, the gather unit by both bank rows, the sequencer
west of the lanes, the depth select by the depth banks, the output FIFO by
the ``out_`` pins at the east edge and the loader spread from the ``view_``
pins on the west edge to all eight tile banks.

Congestion
----------

Global route had no overflow, and its demand is the base's:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            647788        158151           24.41%             0 /  0 /  0
   met2            915295        130874           14.30%             0 /  0 /  0
   met3            731362         79918           10.93%             0 /  0 /  0
   met4            551889         13423            2.43%             0 /  0 /  0
   Total          2846334        382366           13.43%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3559309 um                       (release-10: 3558633 um, 13.43%)

The repair after global routing resized 3,585 cells and added 565 buffers
on 748 nets for slew, capacitance and long wires (3,529, 595 and 759 in the
base), then 24 buffers and 242 resizes for setup and 8 hold buffers.

Tree
----

The tree stage built the base's tree on this placement: ``clk`` reaches the
registers at a mean of 5.407 ns at ss_100C_1v60 with placement estimates,
spread 0.447 ns (base 5.299 and 0.383 ns), and the 645 port registers lie
within +0.256 ns of the mean (base +0.197 ns). With the global routes'
parasitics at ss_100C_1v60 alone the mean is 5.108 ns.

Constraints of the three released configurations
-------------------------------------------------

The constraints take the func period from ``CORE_PERIOD`` since commit
4e4a96d. ``scripts/compare_constraints.sh d19a043`` (commit 12aaf31) on run
``release-10``'s final databases of the base, the compact derivative and
the ECO revision wrote the constraints of commit d19a043 and of the
checkout back through the timer, with the worst slacks that they give
without parasitics, and compared them:

.. code-block:: text

   lfr_engine func: identical to d19a043 (497 lines)
   lfr_engine shift: identical to d19a043 (494 lines)
   lfr_engine flow: identical to d19a043 (496 lines)
   lfr_engine_compact func: identical to d19a043 (497 lines)
   lfr_engine_compact shift: identical to d19a043 (494 lines)
   lfr_engine_compact flow: identical to d19a043 (496 lines)
   eco func: identical to d19a043 (497 lines)
   eco shift: identical to d19a043 (494 lines)
   eco flow: identical to d19a043 (496 lines)
   grade fast func: 116 lines differ from the base's, in build/compare_constraints/lfr_engine_func_grade_fast.diff
   grade fast shift: 3 lines differ from the base's, in build/compare_constraints/lfr_engine_shift_grade_fast.diff

With ``CORE_PERIOD=10.0`` on the base's database, ``func`` differs in the
clock's period, the view and output budgets and the three bounds, and
``shift`` only in the two bounds between the clocks and the worst slack
line. The settings files of
the three configurations (``flow/config.tcl``, ``flow/lfr_engine_compact.tcl``
and their sign-off configurations) did not change.

Bench at 10.0 ns
----------------

``make bench_fast`` (``signoff run signoff/lfr_engine_fast.toml --only
lock,design,bench``) on the base RTL with the cases in ``tests/cases_10ns``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        14 of 14 items passed, 11 s
   figures: bench_lane_cycles=144
   SIGNOFF PARTIAL lfr_engine_fast (not signed off): 3 passed; not run: coverage, mutants, gatesim, ...
   lfr_engine_tb: test transfer_core_even, clk 10.000 ns, ring_clk 50.000 ns, cases tests/cases_10ns/, 76568 cycles, 2240 beats

On the same bench at 12.0 ns, the base's lock, design, bench, coverage and
mutants checks read as in run ``release-10``: 413 of 413 lines and 144 of
145 branches, 30 of 30 and 19 of 20 mutants caught with the same mutants,
verdicts and survivor 97; the ECO revision's read 415 of 415 lines and the
same mutants as in ``release-10``; and gatesim passed on run
``release-10``'s netlists of the base (20 of 20), the ECO revision (24 of
24) and the compact derivative (20 of 20). The bench's own checks of the
periods were seen to fail on bad input: 10.0 ns with ``+cases=tests/cases/``,
12.0 ns with ``+cases=tests/cases_10ns/``, 10.05 ns, 11.0 ns (no folder),
``+ring_period_ns=40`` and ``+ring_period_ns=41.6`` each end with ``ERROR``
and ``BENCH FAIL`` before the first cycle. The project's other new checks
failed on bad input too, each in a copy of the checkout: ``make
check_cases`` with ``ring_clk``'s first edge moved by 1 ns in the model
(16 case files differ, exit 2), ``scripts/compare_constraints.sh`` with the
view budget at 44% (``func`` and ``flow`` differ, exit 1), and
``scripts/grade_design.py fast --check`` with ``design_fast.json`` at
10.5 ns (exit 1).

Slack by class
--------------

The full tables are in ``fast-1-classes.rst``: the worst slack in each mode
and corner, 34 named classes each timed from its own start points with
setup and hold at both periods and the shape of the worst path, every class
(start register group to end register group, each endpoint in the class of
its worst path) under +2.0 ns at 12.0 ns with its slack at 10.0 ns, slack
by unit, the port paths with their clock arrivals and the ten worst paths
with their cells. An excerpt, setup at ss_100C_1v60 in ``func``:

.. code-block:: text

   class                                           12.0 ns  10.0 ns  worst path at 10.0 ns: logic + buffers, fan-out, distance
   Lane registers to lane registers                 +1.102   -0.019  25 + 5, 9, 673 um     level -> level_square
   Advance decision from out_credit                 +0.605   +0.012   6 + 8, 7, 3449 um    out_credit -> bank_start_allowed
   Sequencer registers to sequencer registers       +1.357   +0.059  22 + 7, 5, 566 um     lookahead_view -> third_geometry
   View stream into the loader                      +0.212   +0.073  11 + 2, 4, 1400 um    view_valid -> beat_view
   Tap registers into the lanes                     +1.915   +0.074  18 + 9, 4, 488 um     bottom_taps -> bottom_level
   Depth select's new cost and sample into FIFO     +0.611   +0.111  13 + 11, 8, 2117 um   new_cost -> fifo
   Depth select's stored words into the FIFO        +0.314   +0.300  17 + 10, 8, 1884 um   stored_words -> fifo
   Crossbar into the tap registers                  +2.865   +0.361   9 + 14, 47, 2088 um  select_rotate -> top_taps
   Depth select into the depth write data           +1.110   +0.580  11 + 12, 21, 2026 um  new_cost -> write_data
   out_credit into the sequencer's margin           +1.203   +0.595   5 + 7, 8, 2625 um
   SRAM read data into registers (tile bank dout1) +1.189   +0.841   1 + 7, 9, 1501 um
   Raw rst_n into its synchronizer (bound)          +4.319   +1.936
   Advance decision from its registered state       +5.319   +3.351  12 + 4, 8, 935 um     margin -> bank_start_allowed
   SRAM address, data, mask and select pins         +5.167   +4.180
   Clock-gate enables                               +7.060   +4.922
   Ring into the core (bound of one period)        +10.041   +8.003   4 + 0, 3, 29 um
   Core into the ring (bound of one period)        +10.379   +8.298
   worst setup, shift, ss_100C_1v60                +10.041   +8.003  (ring into the core)
   worst hold, func, ff_n40C_1v95                   +0.098   +0.101

Every port: ``view_valid`` +0.073, ``view_first`` +0.084, ``view_data``
+1.592, ``out_credit`` +0.012, ``view_ready`` +1.852, ``out_data`` +3.548,
``out_valid`` +4.109, ``scan_in`` +1.363, ``scan_out`` +1.507, ``ring_*``
above +20.9 ns, and the raw resets' bounds +1.936 and +21.200 ns.

The plan's estimates did not hold. They took 2.0 ns from each path's slack
at 12.0 ns, but the flow repairs every run only to its margin, so paths with
slack at 12.0 ns were left with small cells that the repair at 10.0 ns sized
up. The depth select's paths into the output FIFO read +0.111 and +0.300 ns,
not -0.95 ns; the advance decision from its registered state and the
crossbar, which had no figure, read +3.351 and +0.361 ns.

Insertion delay in the port paths
---------------------------------

Each port budget counts from the register nearest the mean arrival, here
``gen_lane[3].u_lane.nine_square_sum[8]`` at 5.108 ns, derated late, and the
capturing register's clock is derated early:

.. code-block:: text

   slack  reference  capture  difference  path
   +0.012   5.364     4.844     0.520     out_credit -> u_sequencer.gen_bank[0].bank_start_allowed/D
   +0.073   5.364     4.782     0.582     view_valid -> u_loader.beat_view[3]/D
   +1.592   5.364     4.906     0.458     view_data[45] -> u_loader.write_data[45]/D

The difference is 0.10 ns for each nanosecond of insertion (0.05 of 5.108
ns late and 0.05 early, 0.511 ns) plus the two registers' own skew. A tree
at the project's 3.5 ns would give the port paths about 0.16 ns back.

Causes and the fix to try, by class
-----------------------------------

Only the lane class fails at global route. In the base, the worst setup
slack rose from +0.212 ns at global route (this timing) to +0.787 ns on the
extracted routes (the timing ECO's log) and +0.720 ns at sign-off, so the
global routes' parasitics read pessimistic on this floorplan, and whether a
class within about 0.1 ns fails after routing is not known until the grade
is routed. The table gives, for each class at or near zero, the cause read
from its worst path and the fix to try first if it fails. Nothing was
changed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 30 10

   * - Class
     - Cause, from the worst path
     - Fix to try
     - Kind
   * - Lanes: ``level`` to ``level_square`` (-0.019), ``bottom_level`` to
       ``level`` (+0.016), ``sum`` to ``low_square`` and ``cross_product``
       (+0.047, +0.057), ``lane_fraction_y`` to ``level`` (+0.057)
     - Logic depth: 25 logic cells and 5 buffers inside one lane (673 um),
       mostly nand2_1 and a21oi_1 of the squarer and the interpolation, and
       0.52 ns of setup at the capturing scan flip-flop (sdfxtp_1). The
       repair stopped at its 0.05 ns margin.
     - Repair the grade to a setup margin that leaves detailed routing room
       (about 0.3 ns), with larger cells on the squarers; if that is not
       enough, map the grade's logic with a delay target in synthesis
     - sizing
   * - Advance decision from ``out_credit`` (+0.012)
     - Wire: 6 logic cells and 8 buffers over 3449 um, from the pin on the
       east edge to the bank start flags in the sequencer west of the lanes;
       0.520 ns of insertion charge
     - Seed the sequencer's credit compare and bank start flags towards the
       band's east end (the same flags from registered state have +3.351 ns
       to give); a shorter tree gives about 0.10 ns a nanosecond
     - placement, tree
   * - Sequencer: ``lookahead_view`` to ``third_geometry`` (+0.059)
     - Logic depth: 22 logic cells and 7 buffers over 566 um in the
       address geometry
     - Sizing with the margin above; else a cycle-exact restructuring of the
       geometry sum inside its cycle
     - sizing, then cycle-exact RTL
   * - View stream into the loader (+0.073)
     - Logic depth and wire: 11 logic cells over 1400 um from the ``view_``
       pins on the west edge to the loader's beat counters among the lanes;
       0.582 ns of insertion charge
     - Seed the loader's beat counters and fill flags by the ``view_`` pins,
       as the compact derivative's guidance does
     - placement
   * - Tap registers into the lanes (+0.074)
     - Logic depth: 18 logic cells and 9 buffers over 488 um, the
       interpolation's first products from taps that sit by the bank rows
     - Sizing with the margin above, and the taps seeded between the bank
       rows and their lanes
     - sizing, placement
   * - Depth select into the output FIFO (+0.111, +0.300)
     - Wire: 13 to 17 logic cells and 10 to 11 buffers over 1.9 to 2.1 mm,
       from the depth select by the depth banks to the FIFO by the ``out_``
       pins
     - Place the compare and the FIFO's write side together between the
       depth banks and the output pins, as the plan says (its cycles are
       fixed)
     - placement
   * - Crossbar into the tap registers (+0.361)
     - Fan-out and wire: one ``select_rotate`` register drives the tap
       multiplexers of both bank rows (fan-out 47, 14 buffers, 2088 um)
     - A copy of the select registers for each bank row, which is
       cycle-exact; or cloning in repair
     - cycle-exact RTL or sizing

Every other class has at least +0.5 ns at 10.0 ns and needs no fix yet. The
port budgets are not loosened by any of these.

Findings from the release 1.2 review
------------------------------------

1. The order of constraints and parasitics matters as the finding says.
   ``flow/path_classes.tcl`` first read the constraints before the global
   routes' parasitics, as ``flow/eco.tcl`` and ``flow/functional_eco.tcl``
   do with the extraction. The port budgets' reference register, which
   ``at_mean_arrival`` chooses when the constraints are read, then came
   from arrivals without wires, and port slacks moved by up to 0.08 ns
   (``view_first`` at 12.0 ns +0.161 against +0.241 ns, ``out_credit`` at
   10.0 ns +0.048 against +0.012 ns). The script now reads the parasitics
   first, and every figure here is from that order. The two ECO scripts
   were not changed, since they are stage inputs of the released layouts.
2. The derivative's power difference was not looked at in this run.

Not done
--------

- No stage beyond global route, and no sign-off check besides lock, design
  and bench on the grade; its clock power against the 21.6 mW goal was not
  estimated, since no workload activity at 10.0 ns exists yet.
- Coverage, mutants and gatesim were not run at 10.0 ns.
- The reference figures at 12.0 ns are the base's global route database,
  repaired against 12.0 ns, so a class's difference between the columns
  mixes the period with the repair that each run made.
- The classes by start and end group count each endpoint once, in the class
  of its worst path's start, so a group pair that is nowhere the worst is
  missing from that table; the named classes are timed on their own and
  have no such gap.
