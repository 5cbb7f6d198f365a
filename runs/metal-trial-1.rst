Run metal-trial-1: the late change routed on the base's spares
==============================================================

The first routed trial of the metal-only revision (design review R39), on
run ``spare-3``'s base (commit b181636 with the detailed-route retry of
commit b0b99b9). It ran ``flow/metal_eco.tcl`` outside make, with 7
threads, on the base's final database and the functional revision's
resynthesized netlist::

    python3 scripts/base_digest.py check --def build/lfr_engine/final.def --digest eco/base_layers.txt
    ECO_DIR=build/eco_metal NEW_NETLIST=build/eco/synth.v openroad -exit -threads 7 flow/metal_eco.tcl

It was judged by ``signoff run signoff/lfr_engine_eco_metal.toml --only
frozen,slack,structure,crossings,clocks,electrical,antenna,goals,equiv,rtl,parasitics,corners``
with its own ``--out``. The script file was edited while the stage ran its
last antenna round, and the stage ended with an error naming a line of the
edited text (``invalid command name``), after it had printed ``saved
build/eco_metal/final.odb and final.def``. The checks below judge that
database; a clean run of the stage is run ``metal-trial-2``.

What the tools read
-------------------

::

    base_digest: base layers match eco/base_layers.txt (571420 components, sha256 573064ce1e8d70a4)
    [eco_patch] 84 gates with 52 inputs and 7 outputs to map again, latest input at 12.314 ns
    [eco_patch] mapped again by strash; dc2; map to 104 gates, from 84
    [metal_eco] 110 new cells on spares
    [metal_eco] 12 base cells left idle with their inputs tied
    [metal_eco] patched on spares, new wires loaded by length: advance decision setup slack -0.874 ns
    [metal_eco] spare placement 3, 9 gates moved to nearer spares: advance decision setup slack 1.069 ns
    [metal_eco] path spare 1: metal_eco_cell_314 on spare_1_nor2_2_1 (sky130_fd_sc_hd__nor2_2): advance decision setup slack 1.337 ns
    [metal_eco] antenna check 1 of 4: 9 nets break the rule
    [metal_eco] antenna check 4 of 4: 0 nets break the rule
    [metal_eco] cells added 0, moved 0, resized 0, removed 0; fill cells 438307 before, 438307 after

    PASS  structure    6 of 6 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  antenna      1 of 1 items passed
    FAIL  electrical   11 of 19 items passed
            fail slew/func/ss_100C_1v60: 284 pins over; worst spare_2_nor2_1_1/A 2.441 ns (at most 0.5), spare_6_o21ai_0_1/Y 2.441 ns
            fail capacitance/func/ss_100C_1v60: 4 pins over; worst spare_6_o21ai_0_1/Y 45.21 fF (at most 26.56)
    FAIL  slack        47 of 48 items passed
            fail setup/func/ss_100C_1v60: -1.5317 ns, u_sequencer.margin[0]$_DFFE_PN0P_/Q to u_sequencer.gen_bank[0].bank_start_allowed$_DFF_PN0_/D; 8 of 9498 endpoints miss
    PASS  corners      12 of 12 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=12 setup_slack_ns=-1.5317 hold_slack_ns=0.073753 metal_cells_changed=0

``goals`` failed only because this partial run measured no clock power.
``frozen`` passed on ``base_layers``, ``clock_tree``, ``pins`` and
``outline`` against the base's final database, and ``equiv`` proved the
netlist equal to the functional revision's resynthesized one.

Spares used
-----------

.. list-table:: Spares that the stage used, from ``reports/metal_eco_spares.txt``
   :header-rows: 1

   * - Type
     - Used
   * - nand2_1
     - 24
   * - nor2_1, nor2_2
     - 21, 1
   * - a21oi_1
     - 22
   * - inv_2
     - 22
   * - o21ai_0
     - 9
   * - xor2_1, xnor2_1, mux2_1
     - 2, 2, 1
   * - sdfrtp_1 (clk)
     - 4
   * - sdfxtp_1, sdfxtp_4 (``ring_clk``)
     - 1, 1
   * - diode_2
     - 11

The 110 cells stand a mean 64.8 um from the middle of their connections
(47 within 50 um, 60 from 50 to 150 um, 3 beyond, the farthest 173 um).
The registers: ``tile_reserved[0]`` and ``[1]`` on ``spare_1`` and
``spare_7`` (59 and 96 um), ``staged_reserved[1]`` on ``spare_14`` (65 um),
``staged_reserved[0]`` on ``spare_46`` (170 um), and the offer bits on
``spare_15`` and ``spare_16`` by the ring (141 and 64 um). The base
flow's repair had sized one of the two ring registers without reset to
sdfxtp_4, so the stage takes a spare register of any drive of its kind.

Diagnosis
---------

The advance decision's worst path runs from ``margin[0]`` through five
base gates into the change's spares. The patch taps the credit margin's
outputs and base compare nets for its spares up to 150 um away, so
``margin[0]``'s output carried 46 fF at 0.62 ns of slew and the base gates
after it 53 to 67 fF at up to 1.07 ns; the stage's estimate loads only the
new nets, and read +1.34 ns where sign-off read -1.53 ns. Separately an
o21ai_0 drove a spare 200 um away (45 fF, 2.44 ns of slew), and the
``staged_reserved[0]`` register took a spare 170 um from its logic,
because both ring islands hold their registers on ``ring_clk`` and the
staged field is on ``clk``.

What followed
-------------

The stage now gives the new loads of a base net a spare buffer of their
own by those loads when they lie over 20 um from the net's own pins, and
repairs a new gate whose output slew is over 0.3 ns by a stronger spare of
the same function within 30 um or else by the nearest spare buffer, which
then drives its loads (run ``metal-trial-2``). A diode now goes by the
gate input that the antenna report finds in violation, since in this run
diodes by the middle of a net's loads, 34 and 50 um from that input, left
one net in violation for two rounds. The island plan is not fixed: a
``clk`` island by the ring's staged field is the next change to judge.
