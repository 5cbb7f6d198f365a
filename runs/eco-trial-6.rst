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

That first pass upsized 13 cells of the base in place, and legalization
then moved all 13 (``u_sequencer.margin[0]``, a flip-flop, by 25 um), which
the revision's sign-off, keeping the base placement, would fail. Three more
passes of the timing ECO ran on the same routed ECO database, with the
base's final database given as ``FROZEN_ODB`` (commits 0f6ebed and
3949273), whose cells are then held in size and place:

.. list-table:: Passes of the timing ECO on the routed ECO database
   :header-rows: 1

   * - Pass, commit
     - Rule for a base cell
     - Repeaters
     - Pins over 0.5 ns at ss_100C_1v60, after extraction
     - Base cells resized / moved
   * - 1, e4b384b
     - upsized like any other
     - 6
     - 0
     - 13 / 13
   * - 2, 0f6ebed
     - held; a buf_8 halfway to the loads that miss
     - 19
     - 4 (``_121436_/Y``, an o31ai_1, 0.736 ns)
     - 0 / 0
   * - 3, uncommitted
     - held; a buf_8 beside a held driver for all its loads
     - 19
     - 4 (``_121436_/Y`` 0.708 ns: the buf_8's input is 6.9 fF)
     - 0 / 0
   * - 4, 3949273
     - held; a buf_2 (1.7 fF) beside a held driver; base nets without
       an ECO pin left as the base judged them
     - 13
     - 0
     - 0 / 0

In pass 2 six of the repeaters went on base nets without a pin of the ECO
(``net29385``, ``_054998_``, ``net29546``, ``net25982``, ``net29411``,
``net29356``), which the timing ECO reads over its own margin of 0.45 ns
and pass 1 had upsized; pass 4 leaves such nets as the base's timing ECO
left them, and sign-off passed them in run ``release-7``. Pass 3 ran from the working tree and was stopped after
its figures were read; its rule is the one pass 4 refines.

.. list-table:: Routed and extracted again after the timing ECO
   :header-rows: 1

   * - Figure
     - Base (``release-7``)
     - Pass 1
     - Pass 4
   * - Advance decision setup, ss_100C_1v60, func (ns)
     - +0.687
     - +0.250
     - +0.237
   * - Setup, ss_100C_1v60, flow constraints (ns)
     - +0.683 (sign-off, func)
     - +0.302
     - +0.289
   * - Hold, ff_n40C_1v95, flow constraints (ns)
     - +0.055 (sign-off)
     - +0.057
     - +0.057
   * - Pins over 0.5 ns slew at ss, tt and ff
     - 0
     - 0
     - 0
   * - Cells added / resized / removed
     -
     - 114 / 15 / 12
     - 121 / 2 (both the ECO's own) / 12
   * - Stage time at 4 threads
     -
     - functional ECO 15 min, extraction 2 min, timing ECO 21 min
     - timing ECO 20 min

The routed figures after the timing ECO were read in a short OpenROAD
session, not committed, that loads the final database at one corner with
that corner's own extraction (``load_final_corner`` of
``flow/corner.tcl``), reads the flow's constraints and reports
``report_check_types -max_slew``; the advance decision's slack comes from
``flow/eco_timing.tcl``. Sign-off did not judge this trial: run
``release-8`` signs off the revision on its own base. The base cells
were compared by name, master and place between the two final databases
in the same kind of session.
