Release 1.1
===========

Release 1.1 is the chip built and judged by one ``make signoff`` in a clean
clone of commit c7e2999 with an empty build folder, at 12 flow threads
(``FLOW_THREADS``) and 8 sign-off jobs (``THREADS``), the Makefile's
defaults, started at 17:17 UTC on 2026-12-23. Its flow is that of the
fifteenth run (``fifteenth_signoff.rst``, 59cf6ef). The commits between
them add the end-of-block regression to the own checks
(``end_of_block.rst``), the hand-off models' flash arcs
(``handoff.rst``), the labelled picture and the floorplan measurement
(``floorplan_distances.rst``), and change comments, records and documents.
No stage's script changed in what it does, and the chip came out the same:
every figure of the sign-off report but the two of the bench (the control
mutants and the simulation time, which follow the testbench) equals the
fifteenth run's, and the layout picture drawn from the release database is
the same file byte for byte as the one drawn from the fifteenth run's.

Run
---

=================================================== ========= =========
step                                                finished  minutes
=================================================== ========= =========
synthesis to the test-hold stage                    17:26      9
global route and its repairs                        17:37     10
detailed route and three antenna rounds             18:04     28
final database, GDS with seal ring and fill         18:15     11
sign-off command                                    18:49     34
own checks, the end-of-block regression among them  19:05     16
=================================================== ========= =========

``make signoff`` took 107 minutes in all and exited without an error. A CI
dry run (11 minutes, 8 jobs) shared the machine during synthesis and
global route, and the ``--release`` run below during the last sign-off
checks and the own checks, so the stage times are longer than the
fifteenth run's 80 minutes.

Sign-off command
----------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    6 of 6 items passed, 31 s
   PASS  bench        17 of 17 items passed, 98 s
   PASS  crossings    18 of 18 items passed, 156 s
   PASS  placement    3 of 3 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  antenna      1 of 1 items passed, 234 s
   PASS  parasitics   3 of 3 items passed, 246 s
   OPEN  electrical   19 of 28 items passed, 248 s
   PASS  slack        51 of 51 items passed, 256 s
   PASS  corners      15 of 15 items passed, 263 s
   PASS  coverage     16 of 16 items passed, 275 s
   PASS  grid         11 of 11 items passed, 310 s
   PASS  clocks       33 of 33 items passed, 702 s
   PASS  constrained  26 of 26 items passed, 702 s
   PASS  exceptions   3 of 3 items passed, 745 s
   PASS  sdc          31 of 31 items passed, 747 s
   PASS  gatesim      24 of 24 items passed, 749 s
   PASS  macros       15 of 15 items passed, 765 s
   PASS  power        5 of 5 items passed, 810 s
   OPEN  routing      6 of 7 items passed, 833 s
   PASS  ir           2 of 2 items passed, 939 s
   PASS  mutants      2 of 2 items passed, 1383 s
   PASS  rtl          6 of 6 items passed, 1407 s
   PASS  drc          3 of 3 items passed, 1716 s
   PASS  lvs          27 of 27 items passed, 2002 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN lamphun (not signed off): 28 passed; open: routing,
   electrical; not applicable: frozen, rebuilt, levels, faults

The verdict is the one the release was to reach. The two open checks are
the rows of ``signoff/pending``:

- ``electrical``: capacitance at the 48 bidirectional pads' outside pins,
  ``u_pad_fl_io0_0/pad 1.039e+04 fF (at most 1e+04)`` at the slow corner
  (1.037e+04 typical, 1.036e+04 fast), in every mode. The board's 10 pF
  stands, and the pad adds 0.37 pF of its own (design review case H1).
- ``routing``: ``top_layer``, ``81 nets above Metal5: clk on TopMetal2 at
  1174.000 2795.000 um ...``, the pads' own TopMetal2 pins. Tried again
  here with signoff 1.6d, with the same result, and
  ``make check-route-layers`` passes in its place.

``record`` passed, every figure within its tolerance of
``runs/signoff.csv``, so no ``--record`` run was needed.

=============================== ============ ============ ============
figure                          fifteenth    release 1.1  limit
=============================== ============ ============ ============
setup, func, slow (ns)          +0.490       +0.490       0
hold, shift, fast (ns)          +0.105       +0.105       0
hold, func, fast (ns)           +0.111       +0.111       0
routed wire (um)                5,641,918    5,641,918
vias                            492,175      492,175
cell area (um2)                 1,095,119    1,095,119
placed cells                    65,926       65,926
power, workload (mW)            134.4        134.4
IR drop, recording (mV)         4.26         4.26         19.2
clock slew (ps)                 93           93           150
control mutants                 85%          90%          70%
RTL simulation (s)              13.4         20.2         40
=============================== ============ ============ ============

The control draw rose with ``stop_closing``'s second stop (mutant 102,
``coverage.rst``), and the simulation time with the new walk and that stop.

Own checks
----------

::

   check-scan: PASS          8 chains of 936 to 946 flops, zeros, ones,
                             random and four-state starts
   check-reset: PASS
   hold buffer share 6.80%, limit 8.0%: PASS
   clock spread: PASS        group means 23.3 ps apart slow, 19.6 typical,
                             19.9 fast, limit 100 ps
   utilization 53.98%, target 53% +/- 2 points: PASS
   static IR, shift: PASS    VDD 3.08 mV, VSS 3.22 mV of 1.2 V at 1.25
                             times the shift power, limit 2.0%
   routing layers: PASS      65,127 routed signal and clock nets, none
                             above Metal5
   detour: PASS              6 nets over 2 x box + 300 um, 4.4 mm excess
                             of 5,319.2 mm routed, limit 40
   check-end-of-block: PASS  bench built in 44 s, +test=end_of_block ran
                             48 s, BENCH PASS

Release bars
------------

``signoff run signoff/lamphun.toml --release`` ran once on the release
database, from a second clean clone of c7e2999 whose build folder is the
release run's, with its own output folder, at 6 jobs, in 33 minutes. It
started at 18:43, while the release run's LVS and own checks were still
running. Every check that passed in the release run passed again, and the
two open checks failed under the release bars, on the same items:

::

   FAIL  electrical   19 of 28 items passed, 416 s
           fail capacitance/func/slow_1p08V_125C: 48 pins over; worst
           u_pad_fl_io0_0/pad 1.039e+04 fF (at most 1e+04)
   FAIL  routing      6 of 7 items passed, 901 s
           fail top_layer: 81 nets above Metal5: clk on TopMetal2 at
           1174.000 2795.000 um ...
   PASS  drc          3 of 3 items passed, 1805 s
           note: the kit's extra rules were not run: this is a release of
           over 10,000 cells
   PASS  lvs          27 of 27 items passed, 1972 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL lamphun (not signed off): 28 passed; failed: routing,
   electrical; not applicable: frozen, rebuilt, levels, faults

These two are the whole of ``signoff/pending`` at the release, so the
release leaves open the pads' load and the ``top_layer`` ``tool:`` row and
nothing else.

Hand-off
--------

``make handoff-views`` built the hand-off folder from the release database
in the release clone, at 6 flow threads, in 7 minutes (the flow stages that
``make handoff`` depends on were up to date). The manifest gives commit
c7e2999, the database written at 18:04 UTC and the release run's sign-off
folder and shift IR result, and records 12 reads back, none failed. The GDS
with seal ring and fill is 221.2 MB, the same size as the fifteenth run's.

::

   == abstract and Liberty, slow corner (OpenROAD)
   timing groups: 194 on 79 pins; pins without one: scan_en test_mode
   == netlist, SPEF slow, SDC func (OpenSTA)
   read_verilog lamphun.v, link_design lamphun: 66370 instances, 81 ports
   read_spef lamphun_slow.spef: Found 1088 unannotated drivers.
   tns max 0.000
   tns min 0.000

Every one of the nine timing reads has no negative slack. The models now
time 79 of the 81 signal pins (``handoff.rst``), and the read-back gives
the worst slack at the flash pins in each mode and corner, which the
integration notes quote (section Flash pins at the board load). The 1,088
drivers without parasitics are those named in ``release_1_0.rst``: the
tree builder's dummy loads, the accumulators' unused port B outputs, and
the pad nets, which join by overlap.

Not run
-------

The kit's extra DRC rules were not run, in the release run or under the
release bars, since the chip has over 10,000 cells. Capture mode has no
gate-level simulation, and the shift simulation has no
cell delays. The end-of-block regression runs on the RTL only, for one data
column's page-63 failure. Power is reported at the typical corner only and
not per supply. The IR analysis leaves out the pads, bond wires and
package. The flash pins' load of 10.39 pF lies 4% past the end of the
pad's delay tables, so their delays there are extrapolated.
