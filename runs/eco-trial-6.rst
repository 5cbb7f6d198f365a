Run eco-trial-6: the base flow's timing ECO after the functional ECO
====================================================================

Run ``eco-trial-4`` closed the advance decision at +0.241 ns but left 26
pins over the 0.5 ns slew limit on 7 nets that the change touched: the
functional ECO judged the changed base nets on their old extracted wires.
This run, with commit e4b384b, ends the functional ECO at a routed database
and gives it to the base flow's timing ECO (``flow/eco.tcl``), which
extracts it at each corner and repairs slew, capacitance, setup and hold on
the extracted wires, as it does for the base: it upsizes drivers, puts a
``buf_8`` repeater halfway to loads that still miss, and routes the changed
nets again.

It ran on the final database of run ``release-7`` (the base at commit
8562da2), at 4 threads, from the stage scripts rather than make, with the
ECO's synthesis of the patched RTL from the earlier trials (the patches are
unchanged since).

The stages' own lines::

    [functional_eco] base, extracted: advance decision setup slack 0.687 ns at the slow corner
    [functional_eco] cells added 108, moved 0, resized 0, removed 12
    [eco] routed: setup slow 0.242 ns (total 0.000), setup fast 3.797 ns, hold fast 0.057 ns (total 0.000), hold slow 0.247 ns
    [eco] routed: 25 slew and 0 capacitance misses
    [eco] slew round 1: 21 drivers over the limit, 15 upsized
    [eco] slew round 2: 6 drivers over the limit, 0 upsized
    [eco] slew repeater 14 on functional_eco_net_219 at (1259.6 1298.2) for 2 of its loads
    ...
    [eco] slew repeater 19 on functional_eco_net_231 at (1260.3 1288.4) for 2 of its loads
    [eco] 54 nets to route again
    [eco] antenna check 2: 0 nets break the rule

Six repeaters went on nets of the patch itself, whose new drivers the
functional ECO sizes on estimated wires; the 25 misses of the routed
database are the same kind of miss as trial 4's 26.

.. list-table:: Routed and extracted again after the timing ECO
   :header-rows: 1

   * - Figure
     - Base (``release-7``)
     - ``eco-trial-6``
   * - Advance decision setup, ss_100C_1v60, func (ns)
     - +0.687
     - +0.250
   * - Setup, ss_100C_1v60, flow constraints (ns)
     - +0.683 (sign-off, func)
     - +0.302
   * - Hold, ff_n40C_1v95, flow constraints (ns)
     - +0.055 (sign-off)
     - +0.057
   * - Pins over 0.5 ns slew at ss_100C_1v60 and ff_n40C_1v95
     - 0
     - 0
   * - Cells added / moved / resized / removed
     - 
     - 114 (108 + 6 repeaters) / 0 / 15 / 12
   * - Stage time at 4 threads
     - 
     - functional ECO 15 min, extraction 2 min, timing ECO 21 min

The routed figures after the timing ECO were read in a short OpenROAD
session, not committed, that loads the final database at one corner with
that corner's own extraction (``load_final_corner`` of
``flow/corner.tcl``), reads the flow's constraints and reports
``report_check_types -max_slew``; the advance decision's slack comes from
``flow/eco_timing.tcl``. Sign-off did not judge this trial: run
``release-8`` signs off the revision on its own base. The 15 resized cells
are drivers that the timing ECO upsized in place, base or new; the
specification's cell limit counts cells added and moved, and sign-off's
``frozen`` check reports resized cells as ``cells_resized``.
