First sign-off run
=================

The routed chip of ``runs/core_71.rst`` went through the final stage and
the GDS stage (stream, seal ring, fill) and then through the full sign-off
command with every check, in ``func``, ``shift`` and ``capture``, at the
slow, typical and fast corners::

   signoff run signoff/lamphun.toml --record -j 12 --out build/signoff/lamphun

The database is commit 43a530d's flow (detailed route with one antenna
round, no ECO round). The run does not pass, and every miss has a row in
``signoff/pending``. It took 54 minutes on twelve jobs, most of it in the
DRC deck (52 minutes), and ended with::

   SIGNOFF FAIL lamphun (not signed off): 21 passed; failed: crossings, routing,
   antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt,
   levels, faults, record

``--record`` wrote its 16 main figures to ``runs/signoff.csv``.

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
equiv         pass    compared with ``scan_en`` and ``test_mode`` at 0
rtl           pass
structure     pass
crossings     fail    699 crossings in ``func`` with no ``[[crossing]]`` entry
placement     pass
macros        pass
grid          pass
power         pass    146 mW on the bench workload
ir            pass    recording at the measured power: VDD 4.74 mV (0.39%), VSS 4.98 mV
                      (0.41%), limit 1.6%
parasitics    pass
corners       pass
sdc           pass
constrained   pass
exceptions    pass
slack         fail    setup ``func`` slow -6.09 ns (3,718 of 16,178 endpoints), ``shift``
                      -4.09 ns, ``capture`` -1.55 ns; hold ``func`` -1.03 ns into the
                      bitmap SRAM's address, ``shift`` -1.59 ns, ``capture`` -2.72 ns;
                      recovery -0.32 ns
electrical    fail    slew 1,465 pins over (8.3 ns worst), capacitance 847 pins (1,023 fF),
                      fanout 9 at one clock buffer, slow corner
clocks        fail    clock slew 387 ps at the clock generator's ``strobe_neg`` flop
                      (typical corner), port skew 1.63 ns on ``clk_shift3`` in ``shift``
routing       fail    one net shorted to the SRAM grid's Metal5 straps; 81 pad nets counted
                      above Metal5 by their TopMetal2 pad pins
antenna       fail    86 nets over the ratio (279 worst, 200 allowed)
drc           fail    density only: global Metal2 29.99% against 35% (M2.j), and 800 um
                      windows under 25% on Metal2 (10), Metal3 (7) and Metal5 (3)
lvs           fail    VDD, VSS and the shorted net are one net; 26 of 27 items pass
goals         pass    die 2,900 um and core 2,147.04 um square among them
============= ======= ====================================================================

Diagnosis
---------

Setup, slew and capacitance fail together. The worst paths run from the
stripe encoder in the middle of the core to the SRAM pins in the channels
of the four corner pairs, and their routes go round the macros to the
channel ends. Placement parasitics, on which every repair of the flow ran,
do not see those detours: setup was -0.10 ns after setup repair and -4.39 ns
on the global-route parasitics of the same database (``core_71.rst``).
The ECO stage (``make flow-eco``: ``repair_design`` and ``repair_timing`` on
the extracted routed database, then an incremental route) is meant for
this and has not been run.

The group clock trees are 655 ps apart at the slow corner on the routed
database (``make check-clock-spread``). The legalizer put the group 3
multiplexer 480 um from the core centre, beside the bitmap pair, after
``flow/cts.tcl`` had moved the clock generator there, so the group 3 tree
climbs from there to the north pairs. The hold misses into the bitmap
SRAM's address, whose clock hangs on that tree, are of the same size.

The DRC deck found no marker of the TopVia2 kind that the placed database
had at the pad links (``gds.rst``), and none outside the density rules; the
Metal5 short is one net's wire overlapping the straps, which LVS sees as a
VDD to VSS short.

The ``top_layer`` item of the routing check names the pad nets: each joins
a bond pad and an I/O cell by their TopMetal2 pins, with no routed wire. It
stands as a ``tool:`` row in the pending list, and ``make
check-route-layers`` stands in for it. That check fails on a copy of the
database with one net's wire moved to TopMetal1.

Own checks on the same database
-------------------------------

======================== ======= ==============================================
check                    result  figure
======================== ======= ==============================================
``check-scan``           pass    every chain shifts on the final netlist
``check-reset``          pass    no control output unknown after reset
``check-hold-share``     pass    0.23% of cell area (limit 8%)
``check-utilization``    pass    52.62% (cells 1,033,660 um2, macros
                                 1,344,710 um2, core less keep-out 4,519,781 um2)
``check-shift-ir``       pass    VDD 3.63 mV, VSS 3.87 mV (0.32%, limit 2%);
                                 recording estimate VDD 8.76 mV, VSS 9.24 mV
``check-clock-spread``   fail    655 ps slow, 550 ps typical, 469 ps fast
``check-route-layers``   pass    61,274 routed nets, none above Metal5
======================== ======= ==============================================

On this database the clock-spread check fails without a fault, so its
fault case in ``make check-layout-faults`` (four delay cells after one
group's multiplexer) shows nothing here; it was seen to fail alone on the
hold-repaired database of the 69-step core.

Two of the own checks needed a change on the routed database. The shift
power check stopped on the antenna diodes, whose Liberty gives a negative
rise energy (a diode sums to about -0.06 pW), and the clock-spread check
crashed in OpenSTA (``Graph::pinVertices``) when it asked for arrivals
before the first full timing update on the extracted parasitics.

ECO round, first attempt
------------------------

The ECO stage's setup round (``flow/eco.tcl``, ``ECO_CORNER=slow``) was
started on the routed database beside the sign-off run. Its first attempt
read +0.91 ns of setup after ``extract_parasitics`` and found nothing to
repair: the timer does not see extracted parasitics until they are written
as SPEF and read back, so it timed ideal wires. The hand-off views of
``flow/handoff.tcl`` had the same fault in their Liberty models. Both
scripts now read the SPEF back.

The second attempt read -4.89 ns (TNS -2,392 ns) on its own extraction,
against sign-off's -6.09 ns with its corner RC and OCV. ``repair_design``
found 396 slew, 768 capacitance and 85 fanout violations and inserted 494
buffers; ``repair_timing`` then went from -3.44 to -2.59 ns on 2,627
failing endpoints, resizing 913 cells, and could not repair the rest
(``RSZ-0062``). Both figures rest on placement estimates for the nets they
changed. 3,072 nets were then handed to the router, which started again
from its first pass over the whole chip, as it had for the antenna round.
The run was stopped in that first pass after 40 minutes, so the ECO round
has no routed result yet.
