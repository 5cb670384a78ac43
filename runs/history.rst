History of the chip
===================

This page keeps what the README used to tell of the chip's path from RTL
freeze to release 1.1. Each run named here has its own record in this
folder and a row in the table of runs (``README.rst``).

RTL freeze
----------

The RTL was frozen at commit 88cbf40. The last changes before it came from
failing testbench runs: CORRECTED counts corrected sectors, as the
interface page gives it, and a frame whose first word finds the ingest FIFO
full is counted and not recorded (design review cases F4 and F5). One
change was made after the freeze. The crossings check of the first
sign-off run found the ingest deframer's recording enable decoded from the
stripe manager's three mode bits ahead of its synchroniser, which could
pulse between MODE_IDLE and MODE_START, so the enable now comes from a flop
(``ingest_enable``, commit 6f799cb, ``crossings.rst``).

The outline declared at freeze was a die of 2,840 um, which left 55.5%
utilization after the tree and repair. The outline now is a die of 2,900 um
and a core of 2,147.04 um square (4,609,781 um2 of core, 90,000 um2 of it
the keep-out), which gives 52.3% (``core_71.rst``). These stand as
``[[goal]]`` entries in ``signoff/lamphun.toml``, since the locked limits
file is not the project's to edit. From release 1.1 on, the RTL is locked
with the limits, and a change to it is an ECO patch in ``eco/``.

Release 1.0
-----------

Release 1.0 is the chip built and judged by one ``make signoff`` in a clean
clone of commit 0ab6340 with an empty build folder (``release_1_0.rst``).
Its records, figures and pending list were committed up to 358faf6, and the
hand-off folder was built from that run's database. The README of that
time named a tag ``v1.0`` that the repository never carried, so releases
are now named by the commit that built them.

The release was not signed off. Its sign-off run ended SIGNOFF OPEN with
25 checks passing. DRC and LVS were clean, every clock-domain crossing was
listed, no net was over the antenna ratio, and the test-mode constraints
passed the command's constraint checks. Open were setup in ``func`` at the
slow corner (-0.57 ns on 12 endpoints), hold at the fast corner (up to
-0.41 ns) and at the playback pins (-1.32 ns at the slow corner), slew on
54 pins, the bidirectional pads' load, clock slew at 3 pins, and the
recorded figures. Of the project's own checks, the group clock balance
(188 ps) and the detour figure failed.

From release 1.0 to the fifteenth run
-------------------------------------

The flow took back the fixes that release 1.0 had left out (the ``pb_clk``
pad buffer, SRAM clock buffers one level up the tree, a clock buffer beside
each register on a branch net, fast-corner hold on global-route
parasitics). The placement was legalized ahead of the first global route,
and the global-route resources no longer pushed nets round whole macro
stacks (``grt_layers.rst``). Setup at global route is repaired in
``repair_timing``'s WNS and TNS phases to a 0.8 ns margin held in the
clocks' uncertainty, since the default phase had stopped at -0.47 ns. The
design rules at global route are repaired with margins on slew and
capacitance, because long nets came 20 to 55% heavier routed than
estimated (``eighth_signoff.rst``; 55% of capacitance from 97f9262 and 60%
of slew from 8d991bc, ``thirteenth_signoff.rst``), and fast-corner hold is
repaired to 0.2 ns.

From the eleventh run the tree stage puts each SRAM clock buffer beside the
branch driver nearest its pin by a path round the macro and balances the
group clocks by the buffer counts that leave their means closest. The
global-route stage balances the groups once more on its own estimate and
repairs capture-mode hold at the fast corner on its routes
(``twelfth_signoff.rst``). From the twelfth run the global-route stage puts
a buffer in front of each SRAM input whose driver stands over 400 um away,
holds capacitance to 45% of the limit and keeps the capture session off the
nets near func's setup limit, and the tree stage buffers the ingest clock
pad's net at the pad (``thirteenth_signoff.rst``). From the thirteenth run
the detailed placement stage shares each tie cell among up to eight nearby
loads, the tree's leaves are ``sg13g2_buf_8``, and the design repairs at
global route leave out ``sg13g2_buf_8`` and ``buf_16``, which took
75,880 um2 off the cell area (``fourteenth_signoff.rst``).

From the fourteenth run the tree stage puts a buffer beside each
smallest-size gate or inverter that drives a tree root over 300 um away,
and the scan chains are stitched in row order, with the shift-mode hold
repair's buffer cap raised from 5% to 12% for the short scan steps (review
case G27, ``fifteenth_signoff.rst``).

The fifteenth run, ``make signoff`` from an empty build folder on commit
59cf6ef, was the first to close setup, hold, slew and the group balance.
Its own sign-off command, against the fourteenth run's pending list and
recorded figures, failed only on the record check. ``signoff run --record``
on the same build folder ended SIGNOFF OPEN with 27 checks passing, open
only on the bidirectional pads' load and routing's ``top_layer`` item (a
``tool:`` row). Release 1.1 is built from that flow
(``release_1_1.rst``).

ECO rounds on the routed database
---------------------------------

No timing ECO stage has yet left the chip cleaner than it found it. The
detailed router did not take kept wires as routed while they had guides,
so an ECO round routed the whole chip again on its guides
(``sixth_signoff.rst``). ``make signoff`` takes the
final stage straight from the route (``FLOW_ECO=0``), and the group balance
on the route's extraction is an optional stage
(``FLOW_FINAL_FROM=5_3_clock_balance``).

ECO 1 on release 1.1 first routed the whole chip again as well (af599be):
a route that held the untouched wires as special wires did not come out
clean, and one on the release's guides left shorts to an SRAM's macro grid.
The router keeps the wires of nets that have no guides, though, and checks
them under its usual rules. With the kept nets' guides set aside and the
nets over or beside the new cells given back to it, the ECO's route
touched 256 nets, kept every other wire, and came out clean with the
verdict of release 1.1. Release 1.2 is that ECO's database, built by
``make signoff`` from an empty build folder on 9af4228 (``eco1.rst``).

Release 1.3
-----------

Release 1.2 had six RTL faults (a replay's header, the choice of a
stripe's header in playback, both FIFOs' soft resets, the deframer at the
start of frame taking, and an assertion in the test modes), and its flash
read constraint was weaker than the interface's tREA. The repairs are
ECO 2, a patch of the frozen RTL with a bench run for each fault. On
release 1.2's routed database the patch came to about a thousand unsized
cells and 414 removed ones, -12.2 ns on the placement estimate, so the
chip was laid out again from the patched RTL with the same flow. Setup and
hold closed everywhere but at the flash read capture, which misses tREA of
16 ns by 0.448 ns at the slow corner and stays a listed miss
(``release_1_3.rst``).

A rebuild of release 1.3 from an empty build folder gave the same
recorded figures (record 18 of 18). ECO 2's runs, the idle map read and
the end of a block then ran at gate level on its routed netlist, and a
proof by k-induction showed that survivor 4 of the mutant draw changes
nothing where register writes land two or more cycles apart
(``release_1_3.rst``, ``coverage.rst``).

Release 1.4
-----------

With two data columns lost, a failed page whose header passed its check
with wrong fields met one good data copy, neither passed the header
agreement, and playback ended early. ECO 3 makes column 5's header,
divided by 0x0F, a fifth copy in that agreement. Its compare first ran
unregistered from column 5's sequencer into the navigator and missed
setup by 0.469 ns at global route, so it is registered, with an assertion
that the headers have settled by the end of every read. The chip was laid
out again from the patched RTL. The core clock and hold closed and the
flash read capture misses by less than before, but the clock tree left
three flash output registers over the clock-slew limit and the core's
utilization rose to 55.21%, both listed misses for the next layout
(``release_1_4.rst``).

Release 1.5
-----------

Release 1.4's RTL was laid out again with two changes of the flow. The
tree stage now gives a register far down a clock net with no leaf buffer
a buffer of its own, which brought every register clock pin under the
clock-slew limit, and the shift mode's hold sessions repair the scan
steps with buffers instead of delay cells, which brought the core from
55.21% to 54.66%. The flash read capture still misses tREA of 16 ns at the
slow corner, by 0.307 ns (``release_1_5.rst``).

Release 1.6
-----------

The core ring's two 18 um TopMetal2 lines ran 4.0 um apart along the south
and north edges, against the 5.0 um that the kit's recommended rule TM2.bR
asks beside a line wider than 5.0 um. The sign-off DRC runs the kit's
deck, whose form of the rule never flags two wide lines side by side, so
the project's own check now holds the GDS to it. With both ring layers at
5.0 um the west and east via stacks moved and the pad wires routed anew,
and the flash read capture fell to -0.431 ns; with the TopMetal2 lines
alone at 5.0 um the route is release 1.5's (``release_1_6.rst``).
