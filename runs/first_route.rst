First route
===========

The chip went through the clock tree, repair and global route with the
macro pairs along the south and north edges (commit d5a2972 and the working
tree just after it, which dropped repair and antenna repair from the global
route stage; see below). After hold repair, setup at the slow corner was
+0.062 ns and hold at the fast corner +0.03 ns, both with placement
parasitics. Global route with six rip-up iterations ended with::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          670194        285978           42.67%             1 /  6 / 477
   Metal3          949363        379906           40.02%             8 /  1 / 3371
   Metal4          955556        340318           35.61%             1 /  8 / 1051
   Metal5         1264050        200729           15.88%             3 /  1 / 376
   Total          3839393       1208124           31.47%             9 / 10 / 5759

Setup on the global-route parasitics read -2.668 ns at the slow corner, with
1,048 failing endpoints (worst from the stripe encoder into
``u_parity_acc[2]``), against +0.062 ns at placement.

Two stage settings were dropped on the way, each after a run that did not
finish: ``repair_design`` on the global-route parasitics ran for over 20
minutes without ending its first pass, and ``repair_antennas`` rerouted
about 19,000 nets one at a time after each round of diodes and jumpers
(1,197 antenna violations found in the first round). Timing and antennas are
now left to the routed database (``flow/eco.tcl`` and one antenna round in
``flow/detail_route.tcl``).

Detailed routing, first attempt
-------------------------------

The detailed router's violations over its first iterations::

   iteration        0        1        2        3        4        5
   violations  48,418   19,671   19,333    6,536    6,193    5,898

In the report of iteration 5, 5,678 of the 5,898 were shorts, 4,080 on
Metal3, and they lay in the west and east pad rows, between signal nets of
the core (FIFO words of the playback port, sequencer check bits) and
``IOVSS``. The pad cells carry obstructions on Metal1 to TopMetal1, but the
I/O fillers and corners between them carry only the ring buses, as pins.
The global router took the gaps between pads as a road around the congested
core, and the overflow that we had read as pin access at the pads (3,300 of
the 5,759, in tiles of zero capacity outside the core) was that road. The
run was stopped after iteration 6.

The global route stage now closes every I/O filler and corner (229 cells)
on Metal2 to Metal5 before routing.

Detailed routing, second attempt
--------------------------------

With the pad ring closed (commit c0e7a28), global route ended with 5,911 of
overflow, now inside the core (Metal3 2,791, Metal2 1,438, Metal4 1,359,
Metal5 323), most of it at the gaps between the macro pairs and at the
channel ends of the north and south pairs. Setup on the global-route
parasitics read -2.79 ns. The detailed router, on ten threads::

   iteration        0        1        2        3
   violations  48,880   20,433   20,238    7,350

That run was still in its fourth iteration, about two hours after the start
of the stage, when this record was written, so the routed database, the
antenna round, the GDS and the sign-off run were not reached in this pass.
The violations are congestion in the core rather than in the pad ring, and
the next pass has to bring the global route's core overflow down before
detailed routing: wider gaps between the macro pairs, where the vertical
overflow sits, and a lower density in the channel ends.
