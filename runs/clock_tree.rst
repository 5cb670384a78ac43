Clock trees and repair by corner
================================

The flow builds the trees with OpenROAD's tree builder from each clock
multiplexer, clusters of eight leaves at most (Liberty's fanout limit) and a
buffer every 200 um. Three choices were decided by runs on the placed chip.

Repair one corner at a time
---------------------------

The first tree (stacked floorplan, commit 8a7805d's predecessor in the
working tree) was repaired for setup and hold in one session with the slow
and fast corners loaded. Hold repair inserted 1,573 buffers and setup fell
from -0.35 to -3.6 ns. The worst path, from the playback navigator to
column sequencer 3, carried seven ``sg13g2_dlygate4sd3_1`` hold cells, and
``u_stripe_manager -> u_flash_bus`` 19 buffers. With both corners loaded,
the divided flash clock takes the slow corner's latency up to its divider
at the fast corner too, so paths from clk_core to clk_flash showed hold
misses that neither corner has. Setup is now repaired in a session with the
slow corner alone (``flow/repair_setup.tcl``) and hold in one with the fast
corner alone (``flow/repair_hold.tcl``). On the same database that gave
-0.56 ns of setup and +0.08 ns of hold, with 517 hold buffers.

SRAM clock pins
---------------

The tree builder put the SRAM clock pins on a short tree of their own, two
buffers deep, against 14 to 15 for the registers, so the SRAMs were clocked
about 3 ns before the registers that take their data. The flow takes the
SRAM clock pins off before the tree is built and joins each to the input of
the nearest leaf buffer of its own group's tree afterwards, one buffer ahead
of the registers, which gives the read path a little more time.

Group balance
-------------

Each of the four core groups has its own tree from its own multiplexer, and
their insertion delays differ with the size of their trees. Measured on a
sample of each group's registers (slow corner, placement parasitics), before
and after the balance buffers that ``flow/cts.tcl`` inserts after the
earlier groups' multiplexers:

============================ ======= ======= ======= ======= ==========
database                     group 0 group 1 group 2 group 3 spread
============================ ======= ======= ======= ======= ==========
multiplexers at their groups 2.676   2.680   2.625   2.203   0.477 ns
 after two balance rounds    2.679   2.681   2.713   2.739   0.060 ns
clock generator at centre    2.652   2.688   2.863   2.444   0.419 ns
 after two balance rounds    2.842   2.873   2.871   2.871   0.031 ns
============================ ======= ======= ======= ======= ==========

A second reading of the floorplan change (case V3 of the design review)
showed that with each group's multiplexer at the centre of its registers
the capture pulse reaches them over different lengths, so a balance made in
func would not hold in capture. The clock generator and every multiplexer
now stand together at the core centre, and the balance holds in every mode.
The flow's final run (``make flow-final``, commit 1a2e28a onward) gave
2.950, 2.893, 2.877 and 2.899 ns, a spread of 73 ps, against the 100 ps of
the specification, which ``make check-clock-spread`` judges at every corner.
