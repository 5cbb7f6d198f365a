Run ci-3: where CI's time goes
==============================

CI passed in 35 min at commit bce1c04 on an otherwise idle machine, against
an aim of 20 min. Its three jobs run side by side, and the longest was the
compact derivative's, whose placement took 1,870 s against 1,078 s for the
base's. This run timed each part of CI alone, to decide what CI can keep.

The jobs ran one at a time in one worktree on the files of commit c20c2d7
(``ci_compact`` with its new recipe, the lock and design checks only), at 7 threads,
on a machine that other work shared (another build's global route ran
during the base's placement). Each flow stage ran under a copy of
``openroad`` that stamps every output line with the time, given to make as
``OPENROAD``, so that the placement stage could be split into its steps.
The derivative's placement is that of run ``compact-5``, on the same flow
files. The commands were::

    make ci_base THREADS=7 OPENROAD=STAMPING_COPY
    make ci_function
    make ci_compact

Parts of CI
-----------

.. list-table:: Seconds a part, each job alone, 7 threads
   :header-rows: 1

   * - Job
     - Part
     - Seconds
   * - Base
     - Synthesis
     - 76
   * - 
     - Floorplan, macros, pins, grid and scan
     - 35
   * - 
     - Placement
     - 896
   * - 
     - Scan chains
     - 10
   * - 
     - Floorplan check
     - 6
   * - 
     - Early sign-off (``placement`` 134 s, the constraint checks 53 s beside it)
     - 138
   * - 
     - Together
     - 1,161
   * - Function checks
     - Cases at both periods, lock, design, bench, coverage and mutants, the speed grade's bench, four-state and ready edge checks
     - 250
   * - Derivative's configuration
     - Lock and design
     - 3
   * - Derivative's flow, as CI ran it before
     - Synthesis, floorplan to scan, placement (run ``compact-5``), chains, floorplan check and early sign-off
     - about 1,860 (placement 1,644, early sign-off 90)

The derivative's part alone is longer than the aim, so it left CI. Without
it, the base's job sets CI's time, and the function checks run beside it
on other cores. CI is therefore estimated at the base job's 1,161 s and
make's own few seconds, about 19.5 min, at its default of 7 threads. The
margin is small, and on a busy machine CI can exceed the aim.

Placement
---------

Placement is 77% of the base's job. The time stamps split it as follows.

.. list-table:: Placement by step, 7 threads (s)
   :header-rows: 1

   * - Step
     - Base
     - Derivative (run ``compact-5``)
   * - Reading, constraints, and the derivative's unit seeds
     - 4
     - 35
   * - Initial placement
     - 8
     - none (seeded start)
   * - Nesterov iterations
     - 194 (473 iterations)
     - 46 (298 iterations)
   * - Timing-driven pass 1
     - 588, at iteration 294
     - 699, at iteration 1, virtual
   * - Repair, no output, rebuffering and slack in it
     - 66, 150, 360, 12
     - 160, 140, 359, 40
   * - Timing-driven pass 2
     - 85, at iteration 416
     - 839, at iteration 258
   * - Repair, no output, rebuffering and slack in it
     - 34, 7, 35, 8
     - 93, 145, 589, 12
   * - Checks, slack estimate and writing ``place.odb``
     - 17
     - 21
   * - Together
     - 896
     - 1,644

The timing-driven passes take 75% of the base's placement and 94% of the
derivative's. The resizer's rebuffering, whose table counts pins and
removed and inserted buffers, used one core (100% to 120% in ``top``,
sampled during the derivative's second pass), and the derivative's whole
stage used 32 min of CPU time in its first 21 min. The derivative's second
pass is ten times the base's, since its first pass was virtual and undid
its repair, so the second resized 4,184 cells where the base's resized
1,261. The thread count therefore shortens mainly the Nesterov iterations,
and a higher ``CI_THREADS`` was not tried, since the run was held to 7
threads.

Not checked
-----------

``make ci`` was not run end to end after the change, so the 19.5 min is an
estimate from the parts, and the parts were timed on a machine that other
work shared, not an idle one. The steps named "no output" print nothing, so
what they do was not seen. Thread counts other than 7 were not timed.
