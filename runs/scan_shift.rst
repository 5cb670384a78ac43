Scan shift simulation
=====================

The chip has eight scan chains that the flow stitches at placement, two per
shift slot, entering on ``fl_io4[c]`` and leaving on ``fl_io0[c]``. The shift
simulation drives the pins of a netlist as a tester would and checks each
chain against the flow's chain map (``scan_chains.txt``). It is run with
``make check-scan NETLIST=... CHAIN_MAP=...``. The default netlist is the
routed ``6_final.v``, which did not exist yet, so earlier databases were
written out as netlists with ``make placed-netlist``.

Method
------

``test_mode`` and ``scan_en`` are held high. ``rst_n`` is pulsed low for
90 ns with ``clk`` stopped, which starts the stagger counter at 0, and then
held high, because in test mode every reset follows ``rst_n``. ``clk`` runs
at 100 MHz, so slot ``g`` pulses on every fourth edge. For each chain the
tester strobes ``fl_io0[c]`` 3 ns before the chain's pulse and changes
``fl_io4[c]`` 7 ns after it, once the falling edge has passed. All eight
chains shift at once.

Each chain gets a pseudo-random stream of its own. The first frames, 192
more than the longest chain, are random with a run of 64 zeros and a run of
64 ones, so the pattern is longer than any chain. Eleven loads follow, each
as long as the longest chain. After each load the
clock stops for 1 us and every flop of every chain is read by name and
compared with the bit that the map's order puts there. The loads give the
flop at position ``j`` the bits of ``j``, some loads inverted, so every flop
of a chain holds a code of its own and any two flops out of the map's order
show. A random unload ends the run. From the frame in which a chain's first
pattern bit is due, every strobe must equal the bit shifted in exactly
``length`` frames earlier, and the pads must have ``fl_io0`` enabled and
``fl_io4`` disabled.

Verilator builds the netlist with cell models that Yosys reads from the
kit's Liberty, our own models of the two clock gate cells (which Liberty
gives as state tables that Yosys leaves out) and of the pads, and the SRAMs
as black boxes with outputs at 0. It runs from three start states of every
flop: all zeros, all ones and random. Icarus runs the random pattern from X
with the kit's Verilog cell models, with 10 ps added to every flop and latch
output, because Icarus otherwise lets a flop behind a deeper clock path take
the new value of a flop on the same edge. A scan-out that is X in Icarus, or
differs between the Verilator starts, fails.

Results
-------

Scripts at commit 1030147 for the 22:49 database and bf7a954 for the two
older ones. The commits between add only the ``placed-netlist`` target and
models of the ring's cells. Three netlists of the base
variant were run, each with the chain map that its placement wrote:

===================== ======== ============ ======= ============ ======= ======= ======= ======= ==========
database              RTL      chain map    flops   instances    zeros   ones    random  from X  time
===================== ======== ============ ======= ============ ======= ======= ======= ======= ==========
3_2_detail, 22:49     0e2de76  22:48        7,527   58,857       pass    pass    pass    pass    3 min 0 s
3_2_detail, 19:39     57b8eaa  19:38        7,501   58,061       pass    pass    pass    pass    3 min 32 s
4_3_hold, 22:03       57b8eaa  19:38        7,501   60,874       pass    pass    pass    pass    3 min 39 s
===================== ======== ============ ======= ============ ======= ======= ======= ======= ==========

The chains of the 22:49 placement are 936, 937, 945, 945, 936, 937, 945 and
946 flops long, and those of 19:39 three or four shorter. The 22:49 database
also passed when written with its I/O fillers, corners and bond pads, as
``6_final.v`` will have them (3 min 35 s). The database after
hold repair has 1,836 clock tree buffers (``sg13g2_buf_16``) and 532 hold
cells (``sg13g2_dlygate4sd3_1``). In every run all eight chains returned
their own pattern after exactly the map's length, and in the Verilator runs
every flop held the map's bits after each of the eleven loads. Of the bits shifted out ahead of
the pattern, 3,169 were X in Icarus and the same number were 1 from the
all-ones start, which is the number of flops without a reset. None was X
once the first pattern bit was due.

The Verilator build takes about 2 minutes on one thread and each Verilator
run about a second. Icarus runs on the second thread at the same time and
takes 3 to 3.5 minutes for the random pattern alone, so it does not repeat
the loads.

The 22:48 chain map also agrees with the scan rules in a one-off reading of
it against the 22:49 netlist, which is not part of the check. Each chain is
clocked only from its own slot's multiplexers, chain 6 begins with the
16 falling-edge flops of its slot and no other chain has any, and each of
the 23 synchronisers on the chains has its first stage directly ahead of its
second, with no chain ending on a first stage.

A bad input is made by ``make check-function-faults`` (3 min 27 s for both
checks, on the 22:49 netlist). The middle flop of chain 3 (position 472,
``u_core.u_column_sequencer[2].u_sequencer.header[68]$_DFFE_PN0P_``) takes
its own output as scan data, and positions 100 and 101 of chain 5
(``u_core.u_stripe_manager.next_field[15]$_DFFE_PN0P_`` and
``u_core.u_playback_port.fifo_word[124]$_DFFE_PP_``) are swapped in the map.
The check failed in all four runs, on both faults and nowhere else. The cut
flop has a reset, so chain 3's output stayed at 0 from every start, and
chain 5's two flops held each other's bits in the first load. Cut at a flop
without a reset (19:39 placement), chain 3's output followed the start
state instead: 0, 1, and X in Icarus.

What it does not check
----------------------

Capture mode is not simulated, so the functional data inputs of the scan
flops and the clock multiplexers' capture paths are not exercised. Cells
have no delay, so shift timing is left to the shift-mode constraints. The
SRAMs and every output other than the scan pads are not judged. No chain
crosses a shift slot, so no lockup latch is in the netlist, although the
latch models would carry one. The routed netlist has not been run yet.
