Run ci-4: CI within 20 minutes on a faster machine
==================================================

CI ran twice on clean clones with an empty home folder, after the machine
had been replaced by another of the same kind. At commit 879c10b it ran
beside the rebuild of run ``release-11-figures`` and passed in 1,379 s. At
commit bd339c6 it ran on an otherwise idle machine and passed in 1,113 s
(18.5 min)::

    [make] synth done in 71 s
    [make] place done in 820 s
    [make] spares done in 11 s
    [make] scan_chains done in 9 s
    [make] check_floorplan done in 6 s
    PASS  placement    2 of 2 items passed, 153 s
    [make] ci passed

The flow files and ``CI_THREADS`` (7) are those that took 1,919 s at commit
1ef3582 on the previous machine, where synthesis, which the thread count
does not touch, took 140 s. Both stages ran about 1.7 to 2 times faster
here, so the previous slow CI was the machine's speed, not the flow.

.. list-table:: CI's longest steps, 7 threads (s)
   :header-rows: 1

   * - Step
     - ``ci-3`` (c20c2d7, each job alone, shared machine)
     - 1ef3582, previous machine
     - ``ci-4`` (bd339c6)
   * - Synthesis
     - 76
     - 140
     - 71
   * - The base's placement
     - 896
     - 1,401
     - 820
   * - Whole CI
     - not run whole
     - 1,919
     - 1,113

Not checked: only one idle run was timed on this machine, so the margin
under 20 minutes is a single reading, and a slower machine of the same kind
can still take over 30 minutes.
