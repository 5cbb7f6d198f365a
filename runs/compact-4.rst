Run compact-4: the derivative with the placer's repair kept below 0.3 overflow
=============================================================================

The compact derivative ``lfr_engine_compact`` through global route with the
change that run ``compact-power`` proposed: timing-driven global placement
keeps its own repair's changes only below an overflow of 0.3
(``place_keep_resize_overflow`` in ``flow/lfr_engine_compact.tcl``), so that
its first repair, on the seeded start at overflow 0.401, only weights nets.
The run also has global route reading its constraints after the routes'
wires (run ``stage-order``). It was ``make VARIANT=compact global_route
THREADS=7`` in an empty build folder on the flow files of commit 0103687,
beside run ``fast-2b`` and then ``fast-3`` at 8 threads, which is why
placement took 1,835 s against 965 s in run ``release-10``. Then ``make
VARIANT=compact path_classes`` timed it and, the same way, run
``release-10``'s derivative at global route.

.. code-block:: text

   [INFO GPL-0101]    Iter: 1, overflow: 0.401, keep resizer changes at: 0.3, HPWL: 8192551986
   [INFO GPL-0101]    Iter: 257, overflow: 0.195, keep resizer changes at: 0.3, HPWL: 1915426454
   [INFO GPL-1013] Total timing-driven delta area: 61969.43 (+13.21%)      (release-10: +37.05%)
   [place] worst setup slack 0.922 ns, total 0.000 ns
   [cts] after repair: setup slow 0.239 ns (total 0.000), setup fast 4.206 ns, hold fast 0.091 ns (total 0.000), hold slow 0.349 ns
   [global_route] after antenna repair: setup slow 0.042 ns (total 0.000), setup fast 4.022 ns, hold fast 0.101 ns (total 0.000), hold slow 0.427 ns
   Design area 3254351 um^2 61% utilization.                               (release-10: 3363944 um^2, 63%)
   Total          1747594        394045           22.55%             0 /  0 /  0      (release-10: 24.13%)
   [INFO GRT-0018] Total wirelength: 3804742 um                            (release-10: 4020561 um)

Cell area fell by 3.3% and global route's wire by 5.4%, with no overflow.

.. list-table:: Setup by path class at ss_100C_1v60 in ``func``, global route parasitics (ns)
   :header-rows: 1

   * - Class
     - release-10
     - compact-4
     - Worst path in compact-4: logic + buffers, fan-out, distance
   * - View stream into the loader
     - +0.456
     - +0.061
     - 9 + 6, 12, 2489 um
   * - Advance decision from ``out_credit``
     - +0.070
     - +0.595
     - 5 + 8, 8, 2215 um
   * - ``out_credit`` into the sequencer's margin
     - +0.036
     - +1.896
     - 5 + 5, 8, 1634 um
   * - Lane registers to lane registers
     - +0.894
     - +0.647
     - 28 + 5, 9, 715 um
   * - Depth select's stored words into the output FIFO
     - +0.802
     - +0.679
     - 16 + 14, 22, 2956 um
   * - Sequencer registers to sequencer registers
     - +1.535
     - +1.170
     - 22 + 11, 5, 1276 um
   * - Tap registers into the lanes
     - +2.642
     - +1.768
     - 22 + 7, 4, 380 um
   * - Depth select into the depth write data
     - +1.110
     - +1.797
     - 14 + 11, 10, 2528 um

Worst setup in ``func`` is +0.061 ns (release-10: +0.036 ns), hold at
ff_n40C_1v95 +0.101 ns (+0.102 ns). The classes that lean on wire moved
both ways: the view stream lost 0.40 ns over 2.5 mm from the ``view_``
pins, and the advance decision and the margin gained 0.5 and 1.9 ns. In run
``release-10`` the derivative's worst class rose from +0.070 ns here to
+0.256 ns at sign-off.

The derivative's power on the workload is not estimated here; its
sign-off in release 1.3 (run ``release-11``) reads it on the routed layout.
