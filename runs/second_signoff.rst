Second sign-off run
===================

The chip was rebuilt from the synthesized netlist to GDS with the changes
made after the first sign-off run (``first_signoff.rst``), and went through
the full sign-off command with every check, in ``func``, ``shift`` and
``capture``, at the slow, typical and fast corners::

   make flow-route FLOW_THREADS=12
   make flow-final flow-gds FLOW_THREADS=8 FLOW_ECO=0
   signoff run signoff/lamphun.toml --record -j 8 --out build/signoff/lamphun

The flow is that of commit d8c4c16 (no ECO round), from a build folder
emptied first. The run took 43 minutes, most of it in the DRC (33 minutes)
and LVS (43 minutes, beside it) decks, and ended with::

   SIGNOFF FAIL lamphun (not signed off): 21 passed; failed: crossings, routing,
   drc, lvs; open: antenna, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, faults, record

``--record`` wrote its 16 main figures to ``runs/signoff.csv``. The drc,
lvs and routing checks failed only on pending rows that no longer had a
miss under them, and crossings on those and one entry's stale name; the
rows are gone from ``signoff/pending`` and the entry is renamed (below).

Changes since the first run
---------------------------

- RTL: the ingest deframer's recording enable comes from a flop in the
  stripe manager (``ingest_enable``, commit 6f799cb, ``crossings.rst``).
- ``[[crossing]]`` entries for every clock-domain crossing and
  asynchronous pin (``crossings.rst``).
- Macro placement keeps an 80 um square free at the core centre, which the
  tree stage opens before it moves the clock generator there
  (``flow/macro_place.tcl``, ``flow/cts.tcl``).
- The fill step's second pass on Metal2 to Metal5 comes closer to the
  wires (``flow/fill.py``).

Stages
------

========================= ==================================================================
stage                     figures
========================= ==================================================================
tree                      every clock multiplexer 25 to 31 um from the centre before the
                          tree builder ran; group means 2.64 to 2.72 ns (placement
                          parasitics)
setup and hold repair     setup 0.00 ns, hold +0.05 ns at the fast corner (placement
                          parasitics); 2,373,790 um2, 51%
global route              overflow 1 (Metal5) after 20 iterations, 15 min 40 s; setup
                          -4.86 ns, TNS -1,500 ns on the global route's parasitics
detailed route            43,253 violations after the first pass, 0 after the sixth
                          (16 min 21 s on 12 threads); 1,226 nets over the antenna
                          ratio, 2,025 diodes, a second route to 0 violations
                          (16 min 37 s); 90 nets left over the ratio; 2,384,813 um2
GDS                       fill 547 s; density Activ 38.60%, GatPoly 19.00%, Metal1
                          44.40%, Metal2 36.14% (drawn 20.11, fill 16.03), Metal3 to
                          TopMetal2 50.00%
========================= ==================================================================

The run repeats the trial of the same commits made before the build folder
was lost (the same area, overflow, violation counts and antenna figures).

This run's ``6_final.odb`` with the units in colour was ``runs/routed.png``
at commit e37a831 (``make flow-image FLOW_IMAGE_STAGE=6_final
FLOW_IMAGE_VIEW=units``, scaled to 1,000 pixels); the picture now shows the
third run's chip.

Results
-------

============= ======= ====================================================================
check         result  figures and worst items
============= ======= ====================================================================
lock          pass
design        pass
bench         pass    17 of 17 items, 40.16 MB/s, failure response 3 cycles
coverage      pass    16 of 16 items
mutants       pass    survivors as in ``coverage.rst``
gatesim       pass    24 of 24 items, synthesized and final netlists
size          pass
equiv         pass
rtl           pass
structure     pass
crossings     fail    17 of 19: the ingest FIFO entry named ``write_bin[4]``, which the
                      new netlist no longer has (synthesis kept ``write_gray[4]`` for
                      the merged flop this time), and the stale pending row for unlisted
                      crossings; no crossing is unlisted
placement     pass
macros        pass
grid          pass
power         pass    146.7 mW on the bench workload (typical corner)
ir            pass    recording at the measured power: VDD 4.62 mV (0.39%), VSS 5.02 mV
                      (0.42%), limit 1.6%
parasitics    pass
corners       pass
sdc           pass
constrained   pass
exceptions    pass
slack         open    setup ``func`` slow -5.01 ns (3,473 of 16,197 endpoints, TNS
                      -5,458 ns), ``shift`` -3.56 ns; hold ``func`` -1.76 ns slow (into
                      the flash bus's ``d_data``) and -0.97 ns fast (bitmap SRAM 1's
                      address), ``shift`` -1.07 ns, ``capture`` -1.97 ns (``fl_io0[1]``
                      to ``rx_data``); ``pb_clk`` output setup -0.76 ns in ``capture``
electrical    open    slew 1,555 pins over (7.76 ns worst), capacitance 768 pins
                      (976 fF), fanout 16 at the SPI clock's root buffer, slow corner
clocks        open    clock slew 626 ps at 10 playback reconstructor flops (typical);
                      the port skew item of the first run passes
routing       fail    only the stale short rows; ``top_layer`` still counts the 81 pad
                      nets by their TopMetal2 pad pins (``tool:`` row)
antenna       open    90 nets over the ratio (cumulative area ratio up to 840, 200 allowed)
drc           fail    only the four stale density rows: no marker of the kit's deck
                      outside the pad cells
lvs           fail    only the stale short row: 27 of 28 items pass, layout and netlist
                      match
goals         pass    die 2,900 um and core 2,147.04 um square among them
============= ======= ====================================================================

Against the first run: DRC and LVS are clean, the Metal5 short is gone,
every crossing is listed, setup in ``func`` went from -6.09 to -5.01 ns and
the electrical misses are about as many.

The crossings entry now names ``write_gray`` and ``read_gray`` with the
dropped-frame toggle. ``signoff run --only crossings,antenna,clocks`` on the
same database, with the pending rows brought up to date, is recorded below.

Own checks on the same database
-------------------------------

======================== ======= ==============================================
check                    result  figure
======================== ======= ==============================================
``check-scan``           pass    8 chains of 936 to 946 flops, every flop holds
                                 the map's bits after each of 11 loads
``check-reset``          pass    no control output unknown after reset
``check-hold-share``     pass    0.29% of cell area (limit 8%)
``check-utilization``    pass    52.76% (target 53% +/- 2 points)
``check-shift-ir``       pass    VDD 3.58 mV, VSS 3.81 mV (0.32%, limit 2%);
                                 recording estimate VDD 8.63 mV, VSS 9.27 mV
``check-clock-spread``   fail    280.7 ps slow, 263.4 ps typical, 239.1 ps fast
``check-route-layers``   pass    61,793 routed nets, none above Metal5
======================== ======= ==============================================

Diagnosis
---------

The clock generator's multiplexers stood 25 to 31 um from the centre after
its legalization, but the tree builder then moved the flash and playback
multiplexers to the middle of their registers, 400 and 460 um away (a
probe of ``flow/cts.tcl`` printed their places before and after
``clock_tree_synthesis``). Their stagger gates (``sg13g2_slgcp_1``) stayed
at the centre and drove the 308 fF wire to them: the flash clock's gate
took 0.51 ns and its multiplexer 0.48 ns at the fast corner, where the
core groups' multiplexers take 0.08 ns. The flash tree comes about 1 ns
after the core's, which is the hold miss from ``clk_core`` into the flash
bus's ``d_data`` (-1.76 ns slow). A probe run with the generator's cells
held (``FIRM``) during the tree builder kept both multiplexers at the
centre.

Bitmap SRAM 1's clock pin hangs on ``clknet_5_24__leaf``, the input net of
the nearest leaf buffer, 48 um from it, which came to 535 fF with eight
leaf buffers and the pin's branch. The pin's clock slew is 1.04 ns at the
fast corner against 0.38, and the SRAM's address hold time grows to
1.06 ns with it, which is the hold miss into its address (-0.97 ns fast).

The four group trees, balanced within 82 ps at the tree stage on
placement parasitics, are 280 ps apart on the routed database; group 1 is
the late one. A balance on the extracted parasitics (the tree stage's
balance procedure on the routed database with this run's extraction)
brought the four means within 50 ps in one round of eight buffers.

Setup, slew and capacitance still come from long routed nets round the
macro pairs, as in the first run, which only an ECO round on the routed
database repairs.

ECO rounds on this database
---------------------------

Three ECO rounds at the slow corner were started on the routed database of
this run (``flow/eco.tcl``) and did not finish. Each read -3.91 ns of setup
and -1.52 ns of hold at the slow corner on its own extraction, inserted
411 buffers in ``repair_design`` (432 slew, 664 capacitance and 59 fanout
misses), resized 850 cells in ``repair_timing`` (-2.23 ns on its estimate)
and inserted 434 hold buffers, with 63,510 unchanged cells held in place.

- The first kept the wires of every unchanged net and removed those of the
  2,213 nets whose cells had moved, changed or flipped. The detailed router
  stopped at the start of its first pass on ``DRT-1010`` ("unsupported
  non-orthogonal wire") on 74 nets. A decoder of every kept wire found no
  diagonal segment; all 74 nets were among the 2,978 with a wire extension,
  and the router misreads a turn onto an extended point (a known fault of
  its database reader).
- The second also removed the wires of the 2,952 nets with an extension. Its
  first pass had 793,317 violations at 60% after 22 minutes, against 43,253
  at the end of the route stage's first pass, and it was stopped.

- The third removed every wire, kept the unchanged nets' guides and gave
  the changed nets new ones from an incremental global route with five
  rip-up iterations, which ended with congestion (``GRT-0115``). The
  detailed router's passes went 47,252, 15,958, 13,740, 1,736, 1,525,
  1,435, 1,387 and 1,370 violations (992 of them Metal4 shorts) in
  50 minutes on six threads, where the route stage reaches 0 after six, and
  it was stopped.

The ECO rounds now repair at the slow corner in one session, saved
unrouted, and then at the fast corner in a second session that routes the
whole chip again, a full global route with the route stage's settings
first (commit ea0e6fe). A test of the first session on this run's routed
database balanced the group trees from 245 to 63 ps apart with nine
buffers, then inserted 411 buffers in ``repair_design`` and 374 hold
buffers, and saved its database.
