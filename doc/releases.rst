Releases
========

A release of ``lfr_engine`` is one run of the whole build and sign-off from
a clone of the repository with an empty build folder, followed by the
sign-off command's release bars against the figures that the run recorded
in ``runs/signoff.csv``. Every release delivers the base and the ECO
revision. Release 1.2 also built the compact derivative, and release 1.3
the compact derivative and the speed grade (the Derivatives document).
You can rebuild a release from its commit with the commands that its
section gives, and its record in ``runs/`` has the tool's own lines.

.. list-table:: Releases
   :header-rows: 1

   * - Release
     - Run
     - Commit
     - Starts
     - Record
   * - 1.3
     - ``release-11``
     - 6737435
     - Two, in consecutive sessions, from one clone
     - ``runs/release-11.rst``
   * - 1.2
     - ``release-10``
     - ac98985
     - One, from a clean checkout
     - ``runs/release-10.rst``
   * - 1.1
     - ``release-9``
     - 0c26a4b
     - One, from a clean checkout
     - ``runs/release-9.rst``
   * - 1.0
     - ``release-8``
     - 697442c
     - Three, in one checkout, from d42b187 to 697442c
     - ``runs/release-8.rst``

Release 1.3
-----------

Release 1.3 is run ``release-11`` at commit 6737435, built in two starts
at that commit, in consecutive sessions, from one clone with an empty build
folder (``runs/release-11.rst``). The first start (``make -j2 signoff_fast
signoff_compact THREADS=7 SIGNOFF_FLAGS=--record``, then ``make -j2
release_fast release_compact``) built and signed off the speed grade and
the compact derivative; the second (``make -j2 signoff THREADS=7
SIGNOFF_FLAGS=--record``, then ``make release_base`` and ``make
release_eco``) the base and the ECO revision. The sign-off command read
``SIGNOFF PASS lfr_engine: 29 passed``, ``SIGNOFF PASS lfr_engine_eco: 30
passed``, ``SIGNOFF PASS lfr_engine_compact: 29 passed`` and ``SIGNOFF
PASS lfr_engine_fast: 29 passed``, the project's own checks passed on each,
and all four passed the release bars against that record (``SIGNOFF PASS
lfr_engine: 30 passed``, ``SIGNOFF PASS lfr_engine_eco: 31 passed``,
``SIGNOFF PASS lfr_engine_compact: 30 passed`` and ``SIGNOFF PASS
lfr_engine_fast: 30 passed``, with every recorded figure within its
bounds). ``runs/signoff.csv`` holds the four configurations' figures from
the two starts. Two of the project's own clock tree targets are not met on
any configuration, the mean insertion delay of ``clk`` (4.668 ns in both
revisions, 5.965 ns in the derivative and 4.800 ns in the grade, against
3.5 ns) and the count of delay cells (265, 486 and 272 against 60):
``signoff/pending`` lists them as the project's own rows, and release 1.3
is not signed off on them, as releases 1.1 and 1.2 were not.

Since release 1.2 the timing ECO, the functional ECO and global route read
their constraints after the wires, so that their slack equals sign-off's.
On release 1.3's final databases the stages read +0.699 ns in the base and
+0.598 ns in the ECO revision where sign-off reads +0.699 and +0.597 ns
(run ``stage-order`` found +0.789 ns against +0.720 ns with the old order
on release 1.2's base). The flow's own mode no longer times the raw
``rst_n`` through the scan bypass, which sign-off times only in shift
(design review row R38), and the compact derivative's placement keeps its
own repair's changes only below an overflow of 0.3, which in release 1.2
had sized 23,639 cells up and drawn 10.8 of its 12.6 mW over the base (run
``compact-power``). The base's and the ECO revision's layouts differ from
release 1.2's through the first two changes, but their worst func setup
moved by at most 21 ps and their hold by 1 ps.

Release 1.2
-----------

Release 1.2 is run ``release-10`` at commit ac98985: one start from a clean
checkout with an empty build folder (``make -j3 signoff signoff_compact
THREADS=7 SIGNOFF_FLAGS=--record``, then ``make -j3 release
release_compact``), which signed off both revisions and the compact
derivative and passed their release bars (``runs/release-10.rst``).

Since release 1.1 the timing ECO and the detailed route check antennas
after every repair, up to four checks, and fail when the last check still
finds a net (``flow/antennas.tcl``, commits 339d44a and be35363). On
``release-9``'s base the timing ECO then checks three times (1, 2 and 0
nets) and writes the same layout. ``reports/advance_path.txt`` now agrees
with sign-off (the Known weaknesses document, section Port budget
reference). Release 1.2 rebuilt both revisions with these changes (run
``release-10``). The base's timing ECO checked 1, 2 and 0 nets, and both
final layouts came out as release 1.1's.

Release 1.1
-----------

Release 1.1 is run ``release-9`` at commit 0c26a4b, one start from a clean
checkout with an empty build folder (``make -j2 signoff THREADS=12
SIGNOFF_FLAGS=--record``, then ``make -j2 release``), which signed off both
revisions and passed their release bars (``runs/release-9.rst``).

Release 1.1 rebuilds the clock tree (run ``clock-5``, ``flow/cts.tcl``):
every clock cell is sized to its load from the roots down, the bottom
groups are wider, and the upper tree has 148 clkbuf_16 where release 1.0
had 760. The clock network takes 14.84 mW of the workload's power against
25.05 mW, the ``clk`` spread is 0.416 ns against 0.499 ns, and the mean
insertion delay 4.685 ns against 5.537 ns. Two of the release's own tree
targets are not met, after the attempts that ``runs/clock-5.rst``
describes: the mean insertion delay of ``clk`` (target 3.5 ns) and the
delay cells (target 60, 265 in the trees). ``signoff/pending`` lists both
as the project's own rows (``tree_insertion`` and ``tree_delay_cells``),
which the sign-off command does not judge, and release 1.3's figures
(4.668 ns, 265 delay cells) keep them open. No release is signed off on
these two targets.

Points from the review of release 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

What became of the points that release 1.0's review raised:

* The README, section Build and test, now names the kit's OpenRCX rules
  that ``flow/extract.tcl`` reads for each corner.
* The unit picture names the cells of no unit by kind: in run
  ``release-9``, 52,426 tap cells, 1,203 antenna diodes, 71 tie cells, 235
  scan-enable buffers, 4 reset synchronizer flip-flops, 84 repair buffers
  without a unit and 4 others.
* No placement guidance was added for the ring or the lanes. The tree's
  targets were pursued in the tree stage alone, on release 1.0's
  placement, and the ring's and the lanes' paths meet timing with margin.
  The Known weaknesses document keeps the point (section Placement
  guidance).
* Release 1.1 is one start from an empty build folder at one commit.
* The ``rtl`` check's compare points that rest on random runs, and why, are
  in the Known weaknesses document, section Compare points on random runs.
  With ``patience = 4`` they fall from 847 to 422.

Release 1.0
-----------

Release 1.0 is run ``release-8`` at commit 697442c (``runs/release-8.rst``).
A clone with an empty build folder started ``make -j2 signoff THREADS=12
SIGNOFF_FLAGS=--record`` at commit d42b187. The run was restarted twice in
the same checkout and took one more change while it ran, each time a change
that only later stages read, so every stage's inputs are those of commit
697442c. The base revision read ``SIGNOFF PASS lfr_engine: 29 passed`` and
the ECO revision ``SIGNOFF PASS lfr_engine_eco: 30 passed``, both with
``signoff/pending`` empty, and each passed the project's own checks. Both
also passed the release bars against that record (``make release_base`` and
``make release_eco``, 30 and 31 passed).
