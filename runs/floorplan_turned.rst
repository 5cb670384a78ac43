Turned macros in two mid-core tiers
===================================

On the rows floorplan (pairs along the south and north edges) a macro
leaves no vertical track, so the north pairs wall off all but 278 um of
the core's width and the detour check (``make check-detour``) counts 649
nets on the third chip's global route that run more than twice their pin
box plus 300 um. The kit's SRAM abstracts allow R90, and turned, a macro
blocks the vertical tracks over 119 to 220 um instead of 596 to 784 um. We
tried that arrangement at global route before any detailed route (variant
``t1``, commit d923337, 7 threads, the synthesized netlist of the third
chip).

The trial
---------

All ten macros stood turned, in pairs pin row to pin row across vertical
channels: the page buffers and the bitmap in a south tier (784 um tall,
channels of 164 and 125 um, gaps of 145 um), the accumulators in a north
tier (685 um, channels of 120 um), and a hub of 244 um between the tiers
for the arbiter, the encoder and the clock site. The macros' Metal4 supply
pins run east-west when turned, so a macro grid of TopMetal1 straps at
25.2 um crossed them through stacked vias. pdngen took the core grid's
TopMetal1 off the macros, and no two straps of different nets came closer
than the 1.64 um spacing (checked on the grid database). A reviewer with
only the requirements and the proposal worked twelve cases through it
(``doc/design_review.rst``, cases T1 to T12) before the run.

Placement and the tree went through: setup 0.00 ns after the tree and
repair, hold -0.06 ns at the fast corner after repair, on placement
parasitics. The placer drew sequencers 4 and 5 into the north band beside
the accumulators (their flops' centres at y 2,123 and 2,118 um, 600 um from
the east pads) and sequencers 0 to 3 into the page buffers' channels.

Global route::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          528665        431029           81.53%             1 /  9 / 28609
   Metal3          787569        637578           80.96%            15 /  2 / 33992
   Metal4          766888        550694           71.81%             1 / 12 / 46397
   Metal5         1077878        447397           41.51%            15 /  2 / 15147
   Total          3161000       2066698           65.38%            32 / 25 / 124145
   [INFO GRT-0018] Total wirelength: 18477424 um
   [INFO GRT-0303] Global routing runtime = 00:44:36
   before repair on global-route parasitics:
   worst slack max -17.02
   tns max -13822.98

   detour: 1689 nets over 2 x box + 300 um, 2910.5 mm excess of 14343.2 mm routed

The run was stopped in the repair that follows global route.

============================== ================= ===================
figure at global route         rows (third chip) turned tiers (t1)
============================== ================= ===================
overflow after 20 iterations   1                 124,145
wire                           11.22 m           18.48 m
setup before repair            -4.64 ns          -17.02 ns
TNS before repair              -1,213 ns         -13,823 ns
detoured nets                  649               1,689
excess wire of those nets      1,011 mm          2,911 mm
============================== ================= ===================

Diagnosis
---------

Turning a macro trades its vertical blockage for a horizontal one. Metal3 is
closed over a turned macro as over any other, and the stacked vias that join
each Metal4 supply bar to the TopMetal1 straps land on Metal5 in every bar
row, so a Metal5 track inside a bar row is closed over the whole macro. The
reviewer counted 40 to 44% of the Metal5 tracks left across a turned macro
(case T4). Two tiers spanning the core's width then leave east-west wires
the hub and the bands alone, and every unit that the placer put beside a
macro's channel (the sequencers, the flash bus in the hub) crossed a tier to
reach its pads. Usage went from 42% to 65% and the wire grew by 65%.

Decision
--------

The rows floorplan stays (commit eda005c). What it still lacks is repair on
global-route parasitics, which the flow now does (``flow/global_route.tcl``),
and the detour figure stays listed as open against the rows floorplan's 649
nets.
