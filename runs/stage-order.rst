Run stage-order: the routed stages read their constraints after the wires
==========================================================================

The timing ECO (``flow/eco.tcl``) and the functional ECO
(``flow/functional_eco.tcl``) read the constraints before the extracted
parasitics, with both corners loaded. The port budgets count from the
register nearest the mean clock arrival, which the constraints choose when
they are read, so both stages chose it from arrivals without wires and
judged every port path against it. The global route stage
(``flow/global_route.tcl``) did the same on the tree's database before
routing, and its repair judged the port paths against that register.

What changed
------------

* ``flow/open.tcl`` has ``read_extracted_timing``, which reads a routed
  stage's extraction at both corners and then the constraints.
  ``flow/eco.tcl`` calls it on the routed database's extraction and
  ``flow/functional_eco.tcl`` on the final database's.
* ``flow/global_route.tcl`` reads the constraints after the first estimate
  from the global routes, and again before its timing repair.

Every configuration runs these stages, so every layout changes: the base,
the ECO revision and the compact derivative are rebuilt and signed off in
the release run.

Slack on the same database
--------------------------

``scripts/stage_slack.tcl`` loaded each final database of run
``release-10`` with ``load_stage final``, the estimates' settings and then
either the new ``read_extracted_timing final`` (``ORDER=after``) or the old
order (``ORDER=before``: constraints, then ``read_spef`` at each corner),
and printed the stages' ``slack_line``, at 2 threads. The
first column is sign-off's figure on that database from run
``release-10`` (``runs/signoff.csv``), at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold.

.. list-table:: Worst slack (ns) on run ``release-10``'s final databases
   :header-rows: 1

   * - Configuration
     - Sign-off setup
     - New order setup
     - Old order setup
     - Sign-off hold
     - New order hold
     - Old order hold
   * - Base
     - +0.720
     - +0.720
     - +0.789
     - +0.076
     - +0.076
     - +0.076
   * - ECO revision
     - +0.588
     - +0.588
     - +0.657
     - +0.076
     - +0.076
     - +0.076
   * - Compact derivative
     - +0.256
     - +0.256
     - +0.195
     - +0.084
     - +0.084
     - +0.084

In the new order each stage's own slack equals sign-off's to the
millisecond on all three databases. The old order read the base and the ECO
revision 0.069 ns high and the compact derivative 0.061 ns low; the stages'
logs of run ``release-10`` show the same figures (``[eco] routed`` +0.787 ns
on the base's routed database, ``[functional_eco] base`` +0.789 ns).

The registers chosen differ. Without wires the base took
``u_sequencer.bank_read_address[61]`` for ``clk`` and
``u_ring.fields[2]`` for ``ring_clk``, and the compact derivative took the
first stage of the ring's reset synchronizer. With wires and both corners
loaded the base takes ``u_gather.fraction_y[2]``, while sign-off, with
ss_100C_1v60 alone, takes ``u_sequencer.lookahead_view_base[1]``: each is
the register nearest the mean at the corners loaded, and their slacks agree
to the millisecond here. A database on which the two registers' arrivals
differ more would show it as a difference between the stage and sign-off.
