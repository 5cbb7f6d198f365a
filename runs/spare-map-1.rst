Run spare-map-1: the late change mapped onto spare types
=========================================================

This run decides the spare island's mix. It maps the late change onto a
short list of spare types, without a layout, and counts what the change
needs of each type and where the mapping puts it.

You repeat it with ``flow/eco_patch.py`` at commit 794edb7 on the files
that run ``release-11``'s functional ECO stage wrote for release 1.3's
base: the base netlist, the resynthesized patched netlist, the base nets
with their places and the base's slow-corner arrivals::

    python3 flow/eco_patch.py --base base.v --new synth.v \
      --liberty sky130_fd_sc_hd__ss_100C_1v60.lib SRAM_LIBS \
      --nets base_nets.txt --arrivals base_arrivals.txt --out patch.txt \
      --inserted "scan_out*" --exclude "spare_*" \
      --only-cells nand2_1 nor2_1 a21oi_1 o21ai_0 xor2_1 xnor2_1 mux2_1 inv_2 buf_4 \
      --inverter inv_2 --select out_credit

The cell names carry the ``sky130_fd_sc_hd__`` prefix in the command. The
dont-use list is the flow's.

What the tool read
------------------

::

    [eco_patch] 6 new state instances, 8 changed inputs of existing ones
    [eco_patch] 1 base nets get a new driver, 0 pins are connected again
    [eco_patch] 72 nets of the new netlist depend on out_credit
    [eco_patch] 84 gates with 52 inputs and 7 outputs to map again, latest input at 12.106 ns
    [eco_patch] out_credit selects at 1 of 7 outputs
    [eco_patch] strash; dc2; map: outputs settle at 12.406 ns by levels, 104 gates
    [eco_patch] mapped again by strash; dc2; map to 104 gates, from 84
    [eco_patch] patched base equals the new netlist at every register input and output port on 4096 fresh patterns
    [eco_patch] 6 flip-flops, 104 copied gates and 0 inverters in patch.txt

The select keeps ``out_credit`` out of the compares. The patch copies
every net that ``out_credit`` reaches down to the port's buffered copy,
maps each output that it reaches twice, with ``out_credit`` at 0 and at 1,
and joins the two in one ``mux2_1``. The other inputs are registers and
logic of registered state, the latest at 12.106 ns of arrival with the
clock's insertion delay. Without the select the patch reused four base
nets that ``out_credit`` drives, at up to 12.941 ns.

Counts
------

.. list-table:: Cells of the change by type, and how many the mapping puts within 300 um of the credit margin
   :header-rows: 1

   * - Type
     - All
     - Within 300 um
   * - nand2_1
     - 24
     - 21
   * - nor2_1
     - 22
     - 19
   * - a21oi_1
     - 22
     - 19
   * - inv_2
     - 22
     - 20
   * - o21ai_0
     - 9
     - 9
   * - xor2_1
     - 2
     - 2
   * - xnor2_1
     - 2
     - 2
   * - mux2_1
     - 1
     - 1
   * - registers with reset (sdfrtp_1)
     - 4
     - 3
   * - registers without reset (sdfxtp_1, on ``ring_clk``)
     - 2
     - 0

The places are the patch's own, the middle of each cell's connections in
release 1.3's layout. The credit margin's registers centre at (1241, 1302)
um. The ten cells and three registers beyond 300 um belong to the ring's
offer and staged fields, about 400 to 500 um south.

What followed
-------------

The island's mix in ``flow/config.tcl`` follows these counts: per 23
cells, 3 nand2, 3 nor2, 3 a21oi, 2 o21ai, 3 inverters, one each of xor2,
xnor2, mux2 and buf_4, one register of each kind, two diodes and the tie
cell. Fourteen islands by the credit margin then hold 42 nand2, nor2,
a21oi and inverters, 28 o21ai, 14 of each other gate and 14 registers
with reset, at least twice the need within 300 um, and the placement
stage fails if a rebuilt base holds less. The plan's mix had 4 nand2, 2
a21oi, 2 inverters and 2 registers with reset: a21oi and the inverters
were short against the change, and nand2 long. The first island also
holds nand2_2, nor2_2, a21oi_2, inv_4 (two each), mux2_2 and another
buf_4 for the change's last stages.
