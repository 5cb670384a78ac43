Release 1.0
===========

Release 1.0 (tag ``v1.0``) is the chip of this record. It was built and
judged by one ``make signoff`` in a clean clone of commit 0ab6340 with an
empty build folder, at 12 flow threads (``FLOW_THREADS``) and 8 sign-off
jobs (``THREADS``), the Makefile's defaults, started at 03:59:48 UTC on
2026-12-22. The commits from 0ab6340 to the tag change only records,
documents, ``runs/signoff.csv`` and the pending list. The flow of 0ab6340
is that of the sixth run (``runs/sixth_signoff.rst``, commit 58ea4cd), and
every stage's database came out the same size as that run's, with the same
figures at global route; the final netlist and DEF are the same byte for
byte. The layout picture of the README was drawn from the sixth run's.

Run
---

====================================== ============= ==========
step                                   finished      minutes
====================================== ============= ==========
synthesis to the test-hold stage       04:09          10
global route and its repairs           04:56          46
detailed route and antenna rounds      05:22          27
final database, GDS with seal and fill 05:30          7
sign-off command                       05:57          27
own checks                             06:07          10
====================================== ============= ==========

``make signoff`` took 2 hours 7 minutes in all and exited with an error, since
two of the project's own checks fail.

Sign-off command
----------------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  structure    6 of 6 items passed, 24 s
   PASS  bench        17 of 17 items passed, 58 s
   PASS  crossings    18 of 18 items passed, 109 s
   PASS  placement    3 of 3 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  antenna      1 of 1 items passed, 162 s
   PASS  grid         11 of 11 items passed, 168 s
   PASS  parasitics   3 of 3 items passed, 173 s
   OPEN  electrical   10 of 28 items passed, 176 s
   OPEN  slack        38 of 51 items passed, 181 s
   PASS  corners      15 of 15 items passed, 182 s
   PASS  coverage     16 of 16 items passed, 186 s
   PASS  macros       15 of 15 items passed, 288 s
   OPEN  clocks       30 of 33 items passed, 320 s
   PASS  constrained  26 of 26 items passed, 320 s
   PASS  sdc          31 of 31 items passed, 321 s
   PASS  exceptions   3 of 3 items passed, 321 s
   PASS  gatesim      24 of 24 items passed, 514 s
   PASS  power        5 of 5 items passed, 521 s
   OPEN  routing      6 of 7 items passed, 531 s
   PASS  ir           2 of 2 items passed, 671 s
   PASS  rtl          6 of 6 items passed, 990 s
   PASS  mutants      2 of 2 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 1176 s
   PASS  lvs          27 of 27 items passed, 1636 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        12 of 12 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       14 of 18 items passed, 0 s
   SIGNOFF OPEN lamphun (not signed off): 25 passed; open: routing, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

::

   check-scan: PASS        8 chains of 936 to 946 flops shift at gate level
   check-reset: PASS       no control output unknown after reset
   hold buffer share 3.20%, limit 8.0%: PASS
   clock spread: FAIL      group means 187.8 ps apart slow, 134.5 typical,
                           103.3 fast, limit 100 ps
   utilization 54.78%, target 53% +/- 2 points: PASS
   static IR, shift: PASS  VDD 3.75 mV, VSS 3.90 mV of 1.2 V at 1.25 times
                           the shift power, limit 2.0%
   routing layers: PASS    no routed wire above Metal5
   detour: FAIL            172 nets over 2 x box + 300 um, 263.8 mm excess
                           of 8,986.5 mm routed, limit 40

Release bars
------------

The command refuses ``--release`` with ``--record`` ("CI and releases
compare figures with the record; write it in a run of your own"). So
``signoff run signoff/lamphun.toml --record`` ran first on the release
run's database, in a second clean clone of 0ab6340 whose build folder is
the release run's, with its own output folder. It wrote 16 figures to
``runs/signoff.csv`` and failed only on the pending list's ``record`` row,
under which nothing failed any more; the row went. Then
``signoff run signoff/lamphun.toml --release`` ran once, in that clone with
the row gone, in 32 minutes. The 25 checks that passed in the release run
passed again, ``record`` passed with every figure within 2% of the
recorded ones, and the four open checks failed under the release bars:

::

   FAIL  electrical   10 of 28 items passed, 168 s
   FAIL  slack        38 of 51 items passed, 175 s
   FAIL  clocks       30 of 33 items passed, 265 s
   FAIL  routing      6 of 7 items passed, 516 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL lamphun (not signed off): 26 passed; failed: routing, slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults

Hand-off
--------

``make handoff-views`` built the hand-off folder from the release run's
database, in the same clone, in 5 minutes 30 seconds (the flow stages
that ``make handoff`` depends on were up to date). The manifest gives
commit 0ab6340 and the release run's database, sign-off folder and shift
IR result, and records 12 reads back, none failed: the abstract with each
corner's Liberty into OpenROAD, and the netlist with each corner's SPEF and
each mode's SDC into OpenSTA. The GDS with seal ring and fill is 228.8 MB.
OpenSTA's worst slacks on the views (plain OpenSTA without sign-off's
derates, so up to a few tens of picoseconds off sign-off's):

=========== ============ ============ ============
corner      func         shift        capture
=========== ============ ============ ============
slow setup  -0.581 ns    met          met
slow hold   -1.360 ns    -0.179 ns    -0.111 ns
typ hold    -0.866 ns    -0.370 ns    -0.254 ns
fast hold   -0.433 ns    -0.432 ns    -0.347 ns
=========== ============ ============ ============

The Liberty models hold timing groups on 16 of the 81 signal pins, as in
the trial build of ``runs/handoff.rst``: OpenROAD's ``write_timing_model``
gives the flash pins, timed against the forwarded strobes' generated
clocks, and the test pins no arc.

Each SPEF read reports 1,088 drivers without parasitics. On the sixth
run's identical database, OpenSTA's ``report_parasitic_annotation`` named
them: 831 dummy loads that the tree builder inserts
(``clkload*``, whose outputs drive nothing), 128 SRAM output pins of the
accumulators' unused port B, and the pad and port nets, which join by
overlap with no routed wire.

Not run
-------

Capture mode has no gate-level simulation, and the shift simulation has no
cell delays. Power is reported at the typical corner only and not per
supply. The IR analysis leaves out the pads, bond wires and package.
