Run release-11-figures: release 1.3 rebuilt for the integration notes
======================================================================

The integration notes still gave the figures of run ``release-9`` (release
1.1), and release 1.3 is a different layout. Run ``release-11`` recorded
only its sign-off figures, and its build folders did not survive, so the
base and the ECO revision were rebuilt at release 1.3's commit 6737435, at
the same 7 threads, in a clone under ``/var/cache`` with an empty build
folder, on 2026-12-27 from 12:46 UTC::

    make copies
    make -j2 views final_report eco_views eco_final_report THREADS=7

The rebuild reads the figures that run ``release-11`` recorded, to every
digit that the record holds, so the integration notes now take their
figures from it as release 1.3's.

.. list-table:: The rebuild against run ``release-11``
   :header-rows: 1

   * - Figure
     - ``release-11``
     - Rebuild
   * - Global route, setup after repair
     - +0.143 ns, no overflow
     - +0.143 ns, no overflow
   * - Antenna checks, detailed route and timing ECO
     - 51, 1, 0 and 1, 0
     - 51, 1, 0 and 1, 0
   * - Setup, func, ss_100C_1v60 (``setup_slack_ns``)
     - 0.69879 ns
     - 0.69879 ns
   * - Hold, ff_n40C_1v95 (``hold_slack_ns``)
     - 0.075277 ns
     - 0.075277 ns
   * - Power on the workload (``power_mw``)
     - 125.181 mW
     - 125.181 mW
   * - ``clk`` mean insertion and spread, ss_100C_1v60
     - 4.668 ns, 0.423 ns
     - 4.668 ns, 0.423 ns
   * - Port registers against the mean
     - 0.219 ns
     - 0.219 ns
   * - Delay cells, worst clock-cell input slew
     - 265, 0.331 ns
     - 265, 0.331 ns

The sign-off figures come from ``signoff run signoff/lfr_engine.toml
--only power,ir,clocks,slack`` in the clone, with its own ``--out``, which
ended in ``SIGNOFF PARTIAL`` with those four checks passed::

    PASS  slack        48 of 48 items passed, 290 s
    PASS  power        4 of 4 items passed, 298 s
    PASS  clocks       16 of 16 items passed, 422 s
    PASS  ir           2 of 2 items passed, 473 s
    figures: power_mw=125.18 period_ns=12 setup_slack_ns=0.69879 hold_slack_ns=0.075277

Its ``report.json`` gives 52.90 mW of the power to the SRAMs and 14.85 mW
to the clock network, and a drop of 0.865% (15.6 mV) on ``vccd1``.

The insertion delays come from ``reports/final_report.txt`` of the
rebuilt base, one corner a session::

    clk: 4125 register and SRAM clock pins from 4.449 to 4.872 ns, spread 0.423 ns
    ring_clk: 24 register and SRAM clock pins from 2.036 to 2.269 ns, spread 0.234 ns
    clk: 4125 register and SRAM clock pins from 2.467 to 2.707 ns, spread 0.240 ns
    ring_clk: 24 register and SRAM clock pins from 1.131 to 1.278 ns, spread 0.147 ns
    clk: 4125 register and SRAM clock pins from 1.635 to 1.806 ns, spread 0.171 ns
    ring_clk: 24 register and SRAM clock pins from 0.748 to 0.846 ns, spread 0.098 ns

at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with means of 4.668,
2.596 and 1.725 ns for ``clk`` and 2.128, 1.190 and 0.789 ns for
``ring_clk``.

The views were timed by OpenSTA alone, one session a mode and corner, with
the kit's Liberty of that corner and the SRAMs' run-time Liberty copies::

    read_liberty .../sky130_fd_sc_hd__$corner.lib
    read_liberty build/flow/lib/*.lib
    read_verilog build/lfr_engine/views/lfr_engine.v
    link_design lfr_engine
    read_spef build/lfr_engine/views/lfr_engine_{max,min}.spef
    read_sdc build/lfr_engine/views/lfr_engine_{func,shift}.sdc
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3

.. list-table:: Worst slack on the base's views (ns)
   :header-rows: 1

   * - Corner and parasitics
     - ``func`` setup
     - ``func`` hold
     - ``shift`` setup
     - ``shift`` hold
   * - ss_100C_1v60, ``lfr_engine_max.spef``
     - +0.699
     - +0.394
     - +10.088
     - +0.394
   * - ff_n40C_1v95, ``lfr_engine_min.spef``
     - +3.864
     - +0.075
     - +11.444
     - +0.075

The views' SDC carries the flow's derates, and adding them again in the
session changed no figure.

The ECO revision reads the same as in run ``release-11``: ``signoff run
signoff/lfr_engine_eco.toml --only frozen,slack`` passed both checks with
120 cells added and 12 removed (``frozen``), setup +0.59725 ns and hold
+0.075277 ns (recorded: 0.597248 and 0.075277 ns). Its functional ECO
added 110 cells, as in run ``release-11``.

The scan chains, from ``scan_chains.txt`` of each revision, hold 514, 7 x
513 and 24 flip-flops in the base and 518, 7 x 513 and 26 in the ECO
revision. The pins, the met5 straps and the keep-out were read from the
rebuilt ``pdn.odb`` and match the integration notes' positions.

Not checked: the rebuilt files were not compared file for file with run
``release-11``'s, whose folders are gone, so the rebuild's identity rests on
the figures above. DRC, LVS and the rest of the sign-off were not run on either
rebuilt revision.
