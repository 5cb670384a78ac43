Third sign-off run
==================

The second sign-off run (``second_signoff.rst``) found the flash tree
about 1 ns late, since the tree builder had moved the flash and playback
clock multiplexers away from the centre, and bitmap SRAM 1's clock pin on
a 535 fF net. The tree stage was changed for both (commit 3706526), and the
chip was built again from the second run's detailed placement, in its own
flow variant, and taken through the full sign-off command in every mode
and corner::

   make flow-route FLOW_VARIANT=vd FLOW_THREADS=6
   make flow-final flow-gds FLOW_VARIANT=vd FLOW_ECO=0 FLOW_THREADS=8
   signoff run signoff/lamphun.toml -D variant=vd --record -j 8 --out build/signoff/lamphun3

Synthesis to detailed placement are the second run's (commit d8c4c16,
twelve threads); the tree stage on are those of commit 3706526, whose flow
scripts from the tree stage to the GDS are those of the later commits
(the ECO scripts aside, which ``FLOW_ECO=0`` leaves out). The run ended
with::

   SIGNOFF OPEN lamphun (not signed off): 24 passed; open: routing, antenna,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

Every check that does not pass is open under a row of ``signoff/pending``
(brought up to this run's figures after it). The run took 42 minutes on
eight jobs beside other work, most of it in the LVS (42 minutes) and DRC
(32 minutes) decks.

``--record`` wrote its 16 main figures to ``runs/signoff.csv``.

Changes to the tree stage
-------------------------

- The clock generator's cells are held (``FIRM``) while
  ``clock_tree_synthesis`` runs, and freed after it. A first trial held
  every cell of the generator: the SPI and ingest clocks, which come from
  their own pads at the chip's edge, then started their trees at the
  centre and came about 2 ns after their pads' data, and the hold stage
  ended at -0.63 ns (-1.09 ns before its repair, into the ingest
  deframer's ``nibble`` register and the SPI port's removal checks). The
  SPI and ingest multiplexers are left free, and the builder puts them
  beside their registers (1,300 and 690 um from the centre); the flash and
  playback multiplexers stay 25 and 30 um from it.
- Each of the 14 SRAM clock pins gets a ``sg13g2_buf_8`` of its own beside
  it (``sramclk_0`` to ``sramclk_13``), fed from the input net of the
  nearest leaf buffer of its tree.

Stages
------

========================= ==================================================================
stage                     figures
========================= ==================================================================
tree                      group means 2.77 to 2.81 ns after the balance (placement
                          parasitics)
setup and hold repair     setup 0.00 ns; hold -0.97 ns before repair, +0.05 ns after it
                          with 259 buffers; 2,375,485 um2, 52%
global route              overflow 1 (Metal5) after 20 iterations, 13 min 46 s on six
                          threads; setup -4.64 ns, TNS -1,212 ns on the global route's
                          parasitics (-4.86 ns and -1,454 ns in the second run);
                          ``clk_flash`` -0.34 ns (-2.27 ns)
detailed route            42,864 violations after the first pass, 0 after the fifth;
                          1,183 nets over the antenna ratio, 1,970 diodes, a second
                          route to 0 violations; 81 nets left over the ratio;
                          2,386,208 um2
GDS                       density Activ 38.60%, Metal1 44.40%, Metal2 36.11% (drawn
                          20.15, fill 15.97), Metal3 to TopMetal2 50.00%
========================= ==================================================================

``runs/routed.png`` is this run's ``6_final.odb`` with the units in colour
(``make flow-image FLOW_VARIANT=vd FLOW_IMAGE_STAGE=6_final
FLOW_IMAGE_VIEW=units``, scaled to 1,000 pixels).

Results
-------

============= ======= ====================================================================
check         result  figures and worst items
============= ======= ====================================================================
lock          pass
design        pass
bench         pass    17 of 17 items
coverage      pass    16 of 16 items
mutants       pass    survivors as in ``coverage.rst``
gatesim       pass    24 of 24 items, synthesized and final netlists
size          pass
equiv         pass
rtl           pass
structure     pass
crossings     pass    18 of 18 items; no crossing is unlisted
placement     pass
macros        pass
grid          pass
power         pass    146.6 mW on the bench workload (typical corner)
ir            pass    recording at the measured power: VDD 4.63 mV (0.39%), VSS 5.01 mV
                      (0.42%), limit 1.6%
parasitics    pass
corners       pass
sdc           pass
constrained   pass
exceptions    pass
slack         open    setup ``func`` slow -6.28 ns (2,628 of 16,172 endpoints, TNS
                      -3,036 ns; worst inside column sequencer 3, ``state[0]`` to
                      ``header[124]``), ``shift`` -4.46 ns, ``capture`` -0.76 ns
                      (``fl_io4[5]`` to a sequencer's ``SCD``); hold ``func`` -0.15 ns
                      slow and -0.37 ns fast (bitmap SRAM 0's address), ``shift``
                      -1.09 ns, ``capture`` -1.98 ns (``fl_io0[1]`` to ``rx_data``);
                      ``pb_clk`` output setup -1.04 ns in ``capture``
electrical    open    slew 1,523 pins over (7.38 ns worst), capacitance 763 pins
                      (1,049 fF), fanout 16 at the SPI clock's root buffer, slow corner
clocks        open    clock slew 422 ps at the clock generator's ``strobe_neg`` flop and
                      11 more pins (typical)
routing       open    only ``top_layer``, which counts the 81 pad nets by their
                      TopMetal2 pad pins (``tool:`` row)
antenna       open    81 nets over the ratio (cumulative area ratio up to 993, 200
                      allowed)
drc           pass    no marker of the kit's deck outside the pad cells
lvs           pass    27 of 27 items, layout and netlist match
goals         pass    10 of 10, die 2,900 um and core 2,147.04 um square among them
============= ======= ====================================================================

Against the second run: hold in ``func`` went from -1.76 to -0.15 ns at
the slow corner and from -0.97 to -0.37 ns at the fast one, the group
clocks from 280.7 to 51.5 ps apart, and setup TNS from -5,458 to
-3,036 ns on fewer endpoints (2,628 against 3,473), while the worst setup
path is 1.27 ns worse (-6.28 against -5.01 ns), in a column sequencer
rather than between the flash bus and the stripe manager.

Own checks on the same database
-------------------------------

======================== ======= ==============================================
check                    result  figure
======================== ======= ==============================================
``check-scan``           pass    8 chains of 936 to 946 flops, every flop holds
                                 the map's bits after each of 11 loads
``check-hold-share``     pass    0.44% of cell area (limit 8%)
``check-utilization``    pass    52.79% (target 53% +/- 2 points)
``check-shift-ir``       pass    VDD 3.49 mV, VSS 3.79 mV (0.32%, limit 2%);
                                 recording estimate VDD 8.61 mV, VSS 9.24 mV
``check-clock-spread``   pass    51.5 ps slow, 54.0 ps typical, 49.4 ps fast
``check-route-layers``   pass    61,895 routed nets, none above Metal5
======================== ======= ==============================================

``check-reset`` reads the synthesized netlist, which is the second run's,
and was not run again; it passed there.

Diagnosis
---------

The flash and playback trees now start at the centre with the core
groups', and the hold misses from the core clock into the flash bus are
gone; the group means are 51.5 ps apart on the routed chip without any
balance on the extracted parasitics.

Each SRAM clock pin has a clock slew of under 50 ps through its own
buffer, and the bitmap SRAMs' address hold time fell from 1.06 to
0.29 ns. But the buffer of bitmap SRAM 0 hangs at the end of the net of
``clkbuf_5_24__f``, 512 fF, and takes 0.55 ns with the slow input edge
that this net gives it, so the SRAM's clock comes 0.67 ns after the
launching flop's and hold misses by 0.37 ns at the fast corner. Feeding the
buffer from a leaf net nearer the pin, or repairing hold on the address
(which had 5 ns of setup to spare in the first runs), is left open.

The setup misses are the same kind as in the second run: long routed
nets round the macro pairs, seen only after routing. The worst path now
runs inside column sequencer 3 to its ``header`` register, whose fan-out
nets break the slew and capacitance limits too.

ECO rounds on this database
---------------------------

The two-session ECO (``make flow-eco FLOW_VARIANT=vd FLOW_ECO=1``, twelve
threads) was run on this routed chip before its final stage.

- The slow-corner round read -4.95 ns of setup and -0.19 ns of hold on its
  own extraction (the second chip's read -3.91 and -1.52 ns). The group
  means were within 33 ps, so the balance added no buffer.
  ``repair_design`` inserted 404 buffers, ``repair_timing`` resized 804
  cells and reached -1.41 ns on its estimate, and 22 hold buffers took slow
  hold to +0.05 ns; 2,108 nets changed, and the database was saved
  unrouted.
- The fast-corner round read -0.60 ns of hold and inserted 224 hold
  buffers (+0.04 ns on its estimate), removed the wires of all 60,217
  routed nets and routed the chip again: global route with overflow 1 in
  12 min 19 s, detailed route from 41,325 violations after the first pass
  to 0 after the eighth. Its antenna round then stopped on ``DRT-0352``
  ("input route guides are congested"): with the global router's routes
  loaded in the session, ``repair_antennas`` rerouted the diodes' nets
  globally and marked their guides congested.

The antenna round now runs in a session of its own, as in the route stage
(``flow/eco_antenna.tcl``, commit 2f5a1e9). The final stage and the sign-off
run above were made without the ECO (``FLOW_ECO=0``), from the route stage's
database.

With that commit the two rounds were run again in a variant of their own
(``vde``, six threads; the same repairs as above), and the antenna session
took the chip from 631 nets over the ratio to 25, with the router at 0
violations after its fifth pass. On its own extraction the result read
-4.23 ns of setup (TNS -746 ns) and -0.13 ns of hold at the slow corner.
Its final stage, the GDS, a part of the sign-off command and three own
checks were run on it::

   make flow-final flow-gds FLOW_VARIANT=vde FLOW_ECO=1
   signoff run signoff/lamphun.toml -D variant=vde --only slack,electrical,clocks,antenna,routing --out build/signoff/vde

============= ======= ====================================================================
check         result  figures against this run's
============= ======= ====================================================================
slack         open    setup ``func`` slow -5.16 ns (1,894 endpoints, TNS -1,767 ns),
                      against -6.28 ns (2,628, -3,036 ns); hold ``func`` -0.22 ns slow
                      and -0.14 ns fast (41 endpoints), against -0.15 and -0.37 ns
                      (138); ``capture`` hold -2.44 ns and setup -1.97 ns, against
                      -1.98 and -0.76 ns
electrical    open    slew 1,869 pins, capacitance 810 pins, against 1,523 and 763
clocks        open    clock slew 428 ps at 11 playback reconstructor flops
antenna       open    25 nets over the ratio (cumulative area ratio up to 584), against
                      81 (993)
routing       fail    17,506 Metal2 and 1,608 Metal3 minimum-area markers and 9 Metal2
                      spacing markers of the router's checker, where this run has none
============= ======= ====================================================================

``make check-clock-spread`` read 176.0 ps at the slow corner (135.2 typical,
110.1 fast) on it, against 51.5 ps here, ``check-hold-share`` 0.81% and
``check-utilization`` 53.18%. The round removes the clock nets' wires with
the rest, and the clock trees routed again came out less balanced; the
minimum-area markers, which the route stage does not leave, were not
traced to their cause. The ECO round therefore stays out of the default
flow (``FLOW_ECO=0``): it should keep the clock nets' wires, and its route
should leave the router's checker clean, before a full sign-off run of an
ECO'd chip.
