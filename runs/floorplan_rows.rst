Macro rows along the south and north edges
==========================================

The first floorplan stacked the four page buffers and the bitmap pair up the
west side and the four accumulators up the east side, leaving a column of
476 um between the stacks and bands of 70 um outside them. After the clock
tree and repair (commit 8a7805d) we ran a short global route on the placed
database to see where the wires go, with the layer adjustments of the flow
(Metal2 0.5, Metal3 0.4, Metal4 and Metal5 0.15) and three congestion
iterations (``build/flow/probe_cong/cong.tcl``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          515006        249829           48.51%             2 /  6 / 20193
   Metal3          837841        358414           42.78%             9 /  2 / 3829
   Metal4          892942        442012           49.50%             1 / 11 / 81149
   Metal5         1181858        229753           19.44%             7 /  2 / 3796
   Total          3427647       1280008           37.34%            19 / 21 / 108967

The full global route of that database was still in its rip-up iterations
after 30 minutes (13 of 50) and was stopped. Overall use is 37%, but the
overflow is vertical, on Metal4 and Metal2, and the congestion map puts it in
the column between the stacks. An SRAM's own metal fills Metal1 to Metal4
over it and Metal5 runs horizontally, so no vertical wire crosses a macro,
and every north-south wire of the chip had to pass through the column or the
two bands. That database also carried 3,286 antenna diodes beside the SRAM
pins, placed because we took the SRAM abstracts to have no antenna values.
They do have them (``ANTENNAGATEAREA`` on every input), so check_antennas
sees those nets, and the diodes are gone from the flow.

The macros now stand in pairs along the south and north edges (the
floorplan section of the specification), with the middle of the core open.
The same probe on the new floorplan at the old placement density of 0.5::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          515204        241941           46.96%             1 /  6 / 13085
   Metal3          837725        352037           42.02%            10 /  2 / 2403
   Metal4          890622        417320           46.86%             1 / 11 / 35326
   Metal5         1179104        281954           23.91%             9 /  1 / 1248
   Total          3422655       1293252           37.79%            21 / 20 / 52062

The overflow halved, and what remained sat in the middle of the core where
the placer had packed the logic to its target density of 0.5, while cells
take about a third of the free core. At 0.4 the probe gave nearly the same
(52,886), and its map showed the rest on the west side, under the bitmap
pair, which stood in the middle of the west side and stopped every vertical
wire across 600 um. The bitmap pair moved onto the east south pair, and the
global route's derating came down to 0.35, 0.3, 0.1 and 0.1 (commit
e89703d), since vertical tracks are what runs short.

================================== =============== ============== =================
floorplan                          Metal4 overflow total overflow full route
================================== =============== ============== =================
stacks west and east, 0.5          81,149          108,967        not converged
rows south and north, 0.5          35,326          52,062         not run to end
rows south and north, 0.4          33,630          52,886         not run to end
bitmap pair east, lighter derating 4,773           9,114          5,759 after 6 it.
pad ring closed to signals         not probed      not probed     5,911 after 6 it.
================================== =============== ============== =================

The probes ran three rip-up iterations, the full routes six. The full route
of e89703d's flow left about 3,300 of its overflow in the gaps between pads,
which ``runs/first_route.rst`` explains, and the route with the pad ring
closed has all of its 5,911 inside the core.
