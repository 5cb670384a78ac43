Global-route resources and the detours
======================================

The detour check (``make check-detour``) counted 172 routed nets of
release 1.0 over twice their pin box plus 300 um, against its limit of 40.
The same script on that chip's saved global-route databases read 724 nets
on the guides of the first global route (``5_1_grt_plain.odb``) and 273
after the repairs (``5_1_grt.odb``): the detours are made by the global
router, before any repair.

Where the route goes round
--------------------------

The worst nets are two-pin nets of the repair buffers, about 965 um tall
and a few um wide. ``net29176`` runs from a wire buffer at (1,433, 1,203)
um to parity accumulator 3's read register at (1,418, 2,148) um, in the
logic column west of that macro; its guides leave the column on Metal5,
go east to x = 2,009 um, north past the macro and back down on Metal4 at
x = 2,290 um: 3,977 um of wire for a box of 963 um.

A global route of the same placement with no rip-up iterations (trial
``e0`` below) shows where the first pattern route overflows: vertical
overflow over every macro (its nets cross it straight) and along the
columns beside the macros, 15,980 of the 36,023 in all; after 20
iterations the overflow is gone and the wire has grown from 9.05 m to
11.49 m. No macro lets a vertical track through, so each net whose pins
stand on both sides of one goes round it on Metal2 or Metal4, and the
columns beside the macros carry all of them. The flow derated Metal2 by
0.35 and Metal4 by 0.1 there, so the rip-up found those columns full and
pushed nets round whole macro stacks.

The trials
----------

Each trial ran the global route of ``flow/global_route.tcl`` (pad ring
closed, legalization, 20 iterations) on the tree-and-repair database
(``4_4_test_hold.odb``) of commit c99d96e at 2 threads, and the detour
script measured the guides. Only the layer adjustments differ.

======= ====== ====== ====== ====== =========== ========== =================
trial   Metal2 Metal3 Metal4 Metal5 iterations  wire       detoured nets
======= ====== ====== ====== ====== =========== ========== =================
e0      0.35   0.3    0.1    0.1    0           9.05 m     (overflow 36,023)
e1      0.35   0.3    0.1    0.1    20          11.49 m    695 (1,095 mm)
e3      0.35   0.3    0.0    0.1    20          10.18 m    237 (268 mm)
e2      0.2    0.3    0.0    0.1    20          9.54 m     84 (71 mm)
e5      0.2    0.2    0.0    0.0    20          9.53 m     73 (62 mm)
======= ====== ====== ====== ====== =========== ========== =================

Trial e1 is the flow of c99d96e; e2 and e5 ended with no overflow. The
final usage of e2 was 50.6% of the derated Metal2 resource, 42.9% of
Metal3, 36.4% of Metal4 and 11.4% of Metal5.

Decision
--------

The flow takes e2's adjustments (commit 45269fd), set in one procedure
(``set_routing_resources`` in ``flow/setup.tcl``) that every global route
calls, the incremental ones of the fast hold stage and the group balance
too, which before ran with the tool's defaults. Metal2 keeps 0.2 for the
cells' pin access and the SRAM pin rows, since the detailed router has to
realise the guides there; Metal3 and Metal5 keep theirs, since e5 gained
little more. Whether the detailed route follows with no violation, and
what the repairs at global route add, is for the full run of 45269fd
(``runs/eighth_signoff.rst``).

The floorplan is not changed: the macros still close their area to
vertical tracks (finding F1). Each of the 84 nets that remain in trial e2
has a pin box that overlaps a macro (read from e2's guides and the macro
outlines).
