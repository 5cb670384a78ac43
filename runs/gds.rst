GDS stage on the placed database
================================

The GDS stage turns a routed database into the signed-off layout in four
steps of ``make flow-gds`` (``flow/gds.mk``), each of which reruns only when
its inputs change:

================ ========================= ==================================================
step             script                    result in ``build/gds/VARIANT/``
================ ========================= ==================================================
DEF              ``flow/stream.tcl``       DEF, via count, obstructions and row grid
stream           ``flow/stream.py``        GDS with the kit's cell, pad, bond pad and SRAM layouts
seal ring        kit's ``sealring.py``,    the ring over the whole die, flattened into the
                 ``flow/seal_ring.py``     top cell once it clears the design by 4.9 um
fill             ``flow/fill.py``          fill in the top cell, written to
                                           ``FLOW_RESULTS/6_final.gds``, and a density table
================ ========================= ==================================================

The routed ``6_final.odb`` did not exist yet, so the stage was developed and
checked on the placed ``3_2_detail.odb`` of the base variant (written at
19:39), with fill cells placed on it in a scratch session
(``filler_placement`` with ``sg13g2_fill_8`` to ``sg13g2_fill_1``, 188,810
cells), so that the rows are covered as they will be after routing. The
scripts are those of commit 1c9b0d1. The command was::

   make -f Makefile -f flow/gds.mk flow-gds FLOW_VARIANT=dev GDS_STAGE=3_2_filled \
     GDS_ODB=build/gds/dev/3_2_filled.odb GDS_RESULTS=build/gds/dev/results

Stream
------

KLayout reads the DEF with the platform's LEFs given as absolute paths. The
platform's ``.lyt`` takes LEF paths relative to the DEF's folder, and a via
that it cannot find is dropped with only a warning. The stream therefore
compares the via instances in the GDS with the vias that OpenROAD counts in
the database, and stops on any difference. On this database both counts were
107,665 (supply vias only, since nothing is routed). Left without the
technology LEF, the same stream reported ``Invalid via name: TopVia2EWNS``
once and then stopped with ``840 vias of the database are missing in the
GDS``.

Each layout file is read on its own and copied over by cell mapping. The
one-port and two-port SRAM files hold leaf cells of the same name with
different contents (``RSC_IHPSG13_NAND2X2`` and 20 others), which a plain
read into one layout, as the stock ``def2stream.py`` does, would merge into
one. The copies of the second file get a ``$1`` suffix. The kit's SRAM files
also hold empty leaf cells of their own, so only the masters placed in the
top cell are held to having a layout.

Seal ring
---------

The kit's generator is run with the die's size from the DEF, 2,840 by 2,840
um, and its shapes are copied flat into ``lamphun``. Its EdgeSeal boundary
(39/4) covers the whole die, so that the density rules take the die as the
chip area. The metal ring lies 32.2 to 36.4 um from the die edge, and the
bond pads start at 70 um, which leaves 33.6 um between ring and design. A
ring generated 40 um inside the die was refused with ``ring within 4.9 um of
the design``.

Fill
----

Fill is drawn as boxes on datatype 22 in the top cell, inside the seal ring
less 4.9 um, in passes of KLayout's ``fill`` with a footprint that carries
half the fill-to-fill space on each side. Larger patterns go first, smaller
ones into what is left.

========== ================================== ========== ==================================
layer      patterns (um)                      space      distance to drawn shapes
========== ================================== ========== ==================================
Metal1     5 x 5, then 5 x 2, 2 x 2 and       0.6        0.5 um, outside pads, bond pads and
           1.2 x 2 centred on the rows,                  SRAMs
           then 1.2 x 1.2
Metal2-5   5 x 5, then 1.6 x 1.6              1.2, 0.8   1.2 um (1.0 for the small squares),
                                                         0.8 and 0.6 um under 40%
TopMetal   9 x 9, then 5 x 5                  3.1        3.15 um, 5 um to TRANS
Activ      4.6 x 4.6, each crossed by two     0.6        1.2 um, outside every cell outline
           GatPoly stripes of 5 x 1.4, then
           1.6 x 1.6 Activ squares
========== ================================== ========== ==================================

Metal1 carries no signal wires here, so its fill keeps only 0.5 um from
drawn metal and fits between the rails of the standard cells' fill cells. A
free grid missed those 2.9 um strips almost entirely: the first fill left
two 800 um windows north-east of the centre at 23.4% and 21.2% Metal1, below
the kit's 25% (``M1Fil.h``). The row patterns now sit on the rows' pitch of
3.78 um. The routing layers keep 1.2 um to drawn metal, to hold
fill capacitance off the signal wires. Where fill would take a metal layer
above 50% of the die it is thinned evenly, which keeps margin to the kit's
60%. A layer of Metal2 to Metal5 that stays under 40% is filled again with
0.8 um to drawn metal for the large squares and 0.6 um for the small ones.
Metal2 took this path here, from 39.81% to 41.17%, and on a routed database,
where the 1.2 um distance leaves little room between wires, the others may
too. The GatPoly stripes over the Activ squares follow the kit's own fill
scheme (end cap ``GFil.j`` 0.18 um). The fill stays out of every obstruction
of the database on its layer, and front-end fill out of the keep-out, which is
obstructed on every layer. The script stops if any shape on an obstructed
layer, or any fill, lies in an obstruction. An obstruction of 100 by 100 um
over the Metal5 grid was refused in this way.

Densities from the fill's table, the same to the hundredth as the kit's
density deck printed in the DRC run below:

========== ======= ====== ======= ============= ===========
layer      drawn   fill   total   kit's limits  fill shapes
========== ======= ====== ======= ============= ===========
Activ      29.71%  8.61%  38.32%  35 to 55%     52,065
GatPoly    13.47%  5.24%  18.70%  15% or more   120,696
Metal1     25.73%  18.50% 44.23%  35 to 60%     161,318
Metal2     15.08%  26.09% 41.17%  35 to 60%     205,616
Metal3     30.96%  19.04% 50.00%  35 to 60%     153,813
Metal4     31.64%  18.36% 50.00%  35 to 60%     146,985
Metal5     29.52%  20.48% 50.00%  35 to 60%     188,215
TopMetal1  32.56%  17.43% 50.00%  25 to 70%     19,321
TopMetal2  26.94%  23.06% 50.00%  25 to 70%     23,622
========== ======= ====== ======= ============= ===========

Runtimes
--------

On the shared machine with two threads, ``make flow-gds`` took 6 min 17 s:
45 s for the DEF, the stream and the seal ring together, 5 min 6 s for the
fill (Metal1 alone 3 min 20 s, the second Metal2 fill 14 s) and 26 s for the
density table. The GDS is 140 MB, with
about 1.07 million fill boxes.

DRC
---

``signoff run build/gds/dev-run3.toml -j 2 --only drc --out
build/gds/signoff-drc-run3``, with a copy of ``signoff/lamphun.toml`` whose
``[files]`` name the scratch database and this GDS and whose ``[decks]`` add
``density = true``, ran 47 minutes and failed:

============================ ======= ==============================================
item                         result  where
============================ ======= ==============================================
``gds/wires``                pass    no shape of the database missing from the GDS
``gds/cells``                pass    no cell differs between the GDS and the database
``deck``                     pass    591 KLayout rules and the density rules ran
``rule/TV2.a``               18      TopVia2 at (329.5 to 346.1, 1304) and
                                     (2494.1 to 2510.7, 1304)
``rule/TV2.b``               9       TopVia2 at (2494.1 to 2510.7, 1305)
density rules                0       every global and 800 um window rule
============================ ======= ==============================================

The TopVia2 markers come from the database. On the west and east sides of
the core ring at y = 1,304 um, a ``via6_7_18000_3200_1_9_1960_1960`` array
and single ``TopVia2EWNS`` vias of the grid sit on the same spot, and their
cuts merge. The same 18
merged cuts are in the current ``4_3_hold.odb`` (00:12), streamed the same
way. Pad.fR, 1,290 markers where the bond pads meet their I/O cells, is
noted and not counted by signoff. No marker lies on fill or on the seal
ring. The run before the second Metal2 fill (one thread, 69 minutes) gave
the same items.

The kit's extra rules, which hold the fill's widths and spaces (AFil.a/b,
GFil.a/b/c/j, MFil.a1/b, TM1Fil.a/b), are left out by ``[decks]
extra_rules = false``. An earlier run with them (the first fill, ``-j 2``,
``build/gds/signoff-drc``) stopped when the extra deck had not finished
after 180 minutes, so they are not checked. That run also passed
``gds/wires`` and ``gds/cells`` and gave the same TopVia2 markers.

Not checked
-----------

- The stage has not run on a routed database. Routing adds metal on Metal2
  to Metal5 and takes area from the fill, so the densities above will move.
  Metal2 (41.2% after its second fill) is the one nearest its lower limit.
- LVS was not run on the filled GDS. Magic reads the fill as its own fill
  types, so the GatPoly stripes over Activ squares should not extract as
  devices, but this has not been seen in a run.
- The fill's capacitance is not in the flow's parasitics, so timing after fill
  was not checked.
