Run release-6: the designed clock tree, routed
==============================================

The flow ran from synthesis to the timing ECO in an empty build folder,
with the stages of commit e50a2bc: the estimates scaled to each corner's
wire RC, the scan enable's buffer tree at repair, the designed clock tree
of run ``clock-2``, and the timing ECO without its former tree edits. The
routed database was extracted with the kit's maximum, minimum and nominal
rules, and the ECO read the first two by corner.

.. list-table:: Flow figures, mode ``flow``
   :header-rows: 1

   * - Stage
     - Setup, ss_100C_1v60 (ns)
     - Hold, ff_n40C_1v95 (ns)
     - Note
   * - Detailed placement, ideal clocks
     - +1.292
     - -0.060
     - Same as the trial build of commit 25cf8f6
   * - Tree and its repair, estimated wires
     - +0.407
     - +0.091
     - ``clk`` spread 0.328 ns, clock pins at most 0.168 ns
   * - Global route, after repair
     - +0.111
     - +0.099
     - No overflow
   * - Detailed route, extracted
     - +0.545
     - -0.093
     - 0 routing violations, 0 antenna nets after two repairs
   * - Timing ECO, new nets estimated
     - +0.545
     - +0.051
     - 30 drivers upsized for slew, 81 nets routed again

.. figure:: release-6-units.png
   :width: 100%

   The final database's cells by unit (``make unit_picture``).

.. figure:: release-6-clock-tree.png
   :width: 100%

   The tree of ``cts.odb`` by level (``make tree_picture``).

The lanes sit between the bank rows, depth select next to the depth banks
and the output at the east pins, as the data flow puts them. The loader's
cells are spread thinly from the west pins to both bank rows along its
write bus. The tree's upper levels reach every cell region, with delay
cells (orange) among the gates and leaf buffers of the lanes.

The tool's own lines::

    [global_route] after repair: setup slow 0.110 ns (total 0.000), setup fast 3.818 ns, hold fast 0.100 ns (total 0.000), hold slow 0.287 ns
    [detail_route] 0 routing violations
    [eco] routed: setup slow 0.545 ns (total 0.000), setup fast 3.613 ns, hold fast -0.093 ns (total -0.250), hold slow 0.086 ns
    [eco] routed: 6 slew and 0 capacitance misses
    [eco] slew round 1: 42 drivers over the limit, 30 upsized
    [eco] after the ECO, with the new nets estimated: setup slow 0.545 ns (total 0.000), setup fast 3.613 ns, hold fast 0.051 ns (total 0.000), hold slow 0.157 ns

Detailed routing took 3,629 s at 8 threads, about twice the time of run
``release-3``. The tree adds about 1,100 cells (597 gate copies, 231 free
leaves, about 650 delay cells and the upper tree), many of them at the
same places as the leaf drivers.

``make final_report``'s sessions, one corner and mode each with that
corner's extraction of ``final.odb``, read::

    func ss_100C_1v60: setup 0.570 ns (total 0.000), hold 0.157 ns (total 0.000)
    slew misses 1, capacitance misses 0
    clock pins: worst slew 0.199 ns at u_gather.top_taps[32]$_DFF_P_/CLK
    clk: mean arrival 4.131 ns, port registers farthest -0.775 ns from it
    func tt_025C_1v80: setup 2.720 ns (total 0.000), hold 0.086 ns (total 0.000)
    clock pins: worst slew 0.115 ns at u_gather.top_taps[32]$_DFF_P_/CLK
    func ff_n40C_1v95: setup 3.621 ns (total 0.000), hold 0.051 ns (total 0.000)
    shift ff_n40C_1v95: setup 11.447 ns (total 0.000), hold 0.051 ns (total 0.000)

Clock pins now meet 135 ps at typical (115 ps). The port registers do not:
one arrives 0.775 ns before the mean at ss_100C_1v60, against sign-off's
0.5 ns. The tree was balanced on estimated wires, which gave a mean
insertion of 6.0 ns where the extracted wires give 4.13 ns. The delay
cells keep their delay while the wire share shrinks, so leaves balanced by
wire against leaves balanced by delay cells part again. The clock wire
estimate (``set_wire_rc -clock`` on met3, scaled for the slow corner) must
be matched to the extraction before the balance can hold after routing.
That is the next fix, together with a spread figure over all clock pins
in this report.

The sign-off command was not run. Work on the ECO revision found that
every buffer added by ``new_buffer`` (the scan enable's tree and the clock
tree) drove a net of its own name, so the netlist written from the
database holds a net and an instance of one name, which Yosys refuses to
read. The command's equivalence, gate-level and frozen checks would fail on
it. Commit ef588ba names those nets with a ``_net`` suffix. The flow must
run again from the repair stage, so these figures stand for the structure,
not for a signed-off database.

Slew at the ECO stayed over its 0.45 ns bar on 13 drivers that are already
the largest of their kind. Their pins are left to sign-off's reading and to
repeaters at repair, which the next run has to show.

Later finding (run ``clock-3``): the SPEF reader dropped the wires' nodes of
the 1,651 nets that share their buffer's name. The mean insertion of
4.13 ns, the port register at -0.775 ns and the routed hold of -0.093 ns
above come from that reading. With the nets named apart the same layout
reads 5.550 ns, -0.395 ns and +0.054 ns (run ``release-7``).
