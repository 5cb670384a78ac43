Core of 71 steps
================

The second detailed route (``first_route.rst``) was stopped at 7,350
violations, with 5,911 of global-route overflow behind it. Binning the
congestion report of that run by location showed two causes.

* 2,807 of the overflow lay outside the core, in tiles of zero capacity
  across the west and east pad rows. About 60 core nets (sequencer check
  bits, FIFO words, page-buffer read data) left the core there, ran round the
  die in the free band between the pads and the die edge, and came back,
  about 50 tiles of overflow each.
* Most of the rest was vertical, over the accumulators of the north pairs
  and the west south pair and over the bitmap pair, from nets between the
  middle of the core and the channels. The north-east channel opens only to
  the west, since its east end meets the keep-out, so its wires and those of
  the north-west channel's east end shared a gap of 146 um.

The global route stage now closes the band between the die edge and the
pads' outer edge on Metal2 to Metal5. On the same placed database
(commit c0e7a28, 6 iterations) the overflow fell from 5,911 to 4,455, now
all in the core (Metal4 2,447, Metal2 1,649).

Utilization after the tree and repair was 55.5% against the specification's
53%, so the core was too small anyway. At 2,366,000 um2 of cells and macros
53% needs a core of 2,134 um. The core is now 71 steps of 30.24 um
(2,147.04 um) in a die of 2,900 um, with the same 56 um between the pads and
the core. The gap between the north pairs grows from 146 to 207 um and the
gap between the south pairs from 377 to 438 um.

Results
-------

All runs below are on the 71-step core (commit 878db25 and the working
tree just before it), from the same database after hold repair.

=============================== ========== ============ ======================
global route                    overflow   setup (ns)   runtime
=============================== ========== ============ ======================
6 iterations                    1,740      -2.96        6 min
10 iterations                   714        -3.84        12 min
20 iterations                   89         -4.39        29 min
=============================== ========== ============ ======================

Setup is at the slow corner on the global-route parasitics. It was -0.10 ns
after setup repair and +0.07 ns hold at the fast corner after hold repair,
on placement parasitics. The further the router spreads the wires, the
longer the detours round the macros, and the worst paths are the stripe
encoder's writes into the page buffers and accumulators at the four
corners of the core (-4.39 ns into ``u_page_buf[2]``), which the placement
parasitics do not see.

``repair_design`` on the global-route parasitics of the 10-iteration route
took 9 minutes and inserted 605 buffers in 552 nets (241 slew and 469
capacitance violations found). The incremental global route after its
detailed placement had not ended 18 minutes later, and the run was stopped,
so repair stays with the ECO stage on the routed database.

The utilization after the tree and repair is 52.3% (2,363,505 um2 of cells
and macros over 4,519,781 um2); after detailed placement it was 50.1%
(``scripts/check_floorplan.tcl``).

Detailed route
--------------

The 20-iteration global route went to the detailed router on seven
threads (``flow/detail_route.tcl``: fill cells first, then one antenna
round). Violations by iteration::

   iteration       0        1        2        3     4   ...   57
   first route  45,708   13,517   12,867     189     6          2
   antenna round 47,726    5,904    4,862     456   305

The first route ended with 2 violations after 64 iterations (1 hour 2
minutes). ``check_antennas`` then found 1,304 nets over the ratio, and
``repair_antennas`` inserted 2,299 diodes. The router's second run started
again from its first pass over the whole chip and took 1 hour 52 minutes in
all, its iterations 8 to 11 about 10 minutes each, before it settled at 4
violations. The stage ended at 07:48 with::

   [INFO ANT-0002] Found 86 net violations.
   [INFO ANT-0001] Found 90 pin violations.
   Design area 2378370 um^2 52% utilization.

The 4 violations are shorts of one net, ``u_core.builder_read_rdata[160]``,
to the Metal5 straps of the SRAM grid over ``u_parity_acc[0]`` (x = 906.7 to
993.5 um, y = 925 to 931 um), where the router jogged across two straps on
Metal5. A second detailed route on eight threads without the antenna round
was started as a fallback and stopped once this one had ended.
