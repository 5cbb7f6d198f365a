Runs metal-trial-6 and metal-trial-7: repeaters from free inverters
===================================================================

Two runs of the metal-only stage on run ``spare-4``'s base, 7 threads,
outside make in their own folders, with the fixes that run
``metal-trial-5`` asked for. Neither reached sign-off; both are recorded
for what their estimates showed.

Run metal-trial-6
-----------------

The stage with one slew repair for all nets, worst first: a base net with
new loads, or a new cell's output, whose slew estimate is over 0.4 ns gets
a repeater, a spare buffer within 30 um or else two free spare inverters
there; the shields of base nets whose new loads lay over 20 um away but
whose slew was low were dropped, since they gained no estimated slack in
run ``metal-trial-5`` and used the buffers up. Its first round repaired 18
nets and left 10 over 0.4 ns (the worst 0.658 ns), for want of a repeater
within 30 um. The stage file was edited while the run routed, and
OpenROAD, which reads its script as it runs, stopped with ``STA-0341``
(incomplete command at end of file) after detailed routing, before it
wrote a database.

Run metal-trial-7
-----------------

The same with a nor2_2, its B input left tied low, as a third kind of
inverter, and a base net whose new loads lie over 60 um from its own pins
repeated where the net would reach them. It was stopped before routing:
its estimate showed the nor2_2 as the second inverter of a pair, the one
that drives the loads, at 1.2 to 2.0 ns, and repeaters put on repeaters'
outputs, which only added wire.

What followed
-------------

Run ``metal-trial-8``: a pair's driving inverter is always a true
inverter and a nor2_2 serves only as its first; a repeater's output is not
repaired again; a repeater where the net would reach far loads is only a
buffer; the first round takes repeaters within 30 um and the later rounds
within 45 um.
