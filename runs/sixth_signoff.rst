Sixth sign-off run: estimates fitted to sign-off's extraction
=============================================================

The fifth run (``runs/fifth_signoff.rst``) read setup at -0.61 ns on the
global route's estimate after repair and at -1.54 ns extracted. Its worst
path had a 940 um Metal5 net estimated at 0.10 pF and extracted at
0.236 pF. A least-squares fit of the fifth chip's wires against sign-off's
extraction (``runs/wire_rc.rst``) showed the platform's Metal5 capacitance
at less than half of the extracted figure and the clock wire 40% light at
the slow corner. This run is the first on the fitted figures:

- ``calibrated_rc`` in ``flow/setup.tcl`` sets the fitted resistance and
  capacitance at every stage, the capacitance scaled per corner as
  sign-off scales it;
- the second group balance at global route goes, since it read every group
  0.3 to 0.6 ns later before its first round than after it;
- hold in ``capture`` is repaired at the test-hold stage, at the slow and
  fast corners;
- antenna repair takes up to six rounds.

It was run as ``make signoff`` in a clean clone of commit 58ea4cd with an
empty build folder, at 12 flow threads, started at 01:04 UTC on
2026-12-22. Synthesis to the routed chip took 81 minutes. The ``make``
process was stopped by mistake 93 minutes in, while the sign-off command
ran; the command went on to its verdict, but the project's own checks did
not run, and ``make check-clock-spread`` (slow corner) and
``make check-detour`` were run on the database by hand afterwards.

Global route and route
----------------------

::

   before repair on global-route parasitics:
   worst slack max -3.77
   tns max -3911.87
   [INFO RSZ-0034] Found 694 slew violations.
   [INFO RSZ-0036] Found 795 capacitance violations.
   [INFO RSZ-0038] Inserted 1320 buffers in 1052 nets.
   after setup repair:
   worst slack max -0.63
   tns max -21.66
   after hold repair at the slow corner:
   worst slack min -1.65

The estimate before repair is now close to sign-off's picture: TNS read
-3,912 ns where the fifth run's estimate read -746 ns. The global route
ended with an overflow of 5, and the detailed route with no violation. The
first antenna check found 1,081 nets, and the rounds left none (the
router's own check). The slow-corner hold of -1.65 ns is the playback
data pins, below.

Sign-off
--------

::

   SIGNOFF FAIL lamphun (not signed off): 24 passed; failed: antenna, clocks,
   record; open: routing, slack, electrical; not applicable: frozen, rebuilt,
   levels, faults

======================================== =============== ===============
figure                                   fifth run       sixth run
======================================== =============== ===============
setup, func, slow                        -1.54 ns        -0.57 ns
setup TNS, func, slow                    -544 ns         -2.6 ns
setup endpoints missed                   1,030           12
hold, func, fast                         -0.16 ns        -0.32 ns
hold, shift, fast                        -0.16 ns        -0.41 ns
hold, capture, slow                      -0.30 ns        -0.05 ns
playback output hold, func, slow         met             -1.32 ns
slew pins over, slow                     220             54
capacitance pins over, slow              250             75 (pads only)
clock slew, typical                      109 ps          204 ps (3 pins)
antenna nets                             1               0
group clock spread, slow (scaled C)      189 ps          188 ps
detoured nets                            190             172
utilization                              54.16%          53.71%
DRC, LVS                                 clean           clean
======================================== =============== ===============

Antenna failed on its pending row, under which nothing failed any more.
Record failed, since the figures moved from those recorded for the fifth
run. The clock spread of the fifth run is given here with the capacitance
scaled by 1.12, as sign-off's slow corner has it (226 ps at the nominal
capacitance, the figure in ``runs/fifth_signoff.rst``).

Diagnosis
---------

- **Setup.** The worst path is parity accumulator 2's read: its SRAM was
  clocked 0.67 ns after its read register, since the SRAM's clock buffer
  hangs on a branch net of 466 fF beside the leaf buffer nearest the SRAM,
  and four wire buffers carry the data about 1 mm to the register. Eleven
  more endpoints miss by less.
- **Fast hold in func.** Group 1's tree has routed clock nets that run
  round the macros (347 fF on a net of one load, 448 fF on another), so
  registers of one group came 0.8 ns apart. The global route's estimate,
  read again at the fast corner, showed the same paths at -0.27 ns. The
  flow repairs fast-corner hold at placement only.
- **Shift hold.** The same trees, on chain steps into sequencer 2.
- **Playback outputs.** On the fitted wire the ``pb_clk`` clock gate
  (``sg13g2_slgcp_1``) at the centre drives the 1.6 mm to its north pad
  alone: 2.4 ns of slew and 6.5 ns through the pad at the slow corner,
  so the forwarded clock comes after the data. The fifth chip had a buffer
  on that net, which the tree stage's clock-net repair had put there on
  the platform's wire figures.
- **Clock slew.** A buffer that the tree stage put at the centre of two
  registers hung on a branch net drove 400 um to registers 400 um apart.

What followed (commits c893b17 and 98374e5): fast-corner hold repair in func and shift
on the global route's estimate (``flow/grt_hold_fast.tcl``; on this
chip's database it took func from -0.57 to -0.56 ns, the rest being the
playback pins, and shift from -0.40 to +0.10 ns without moving setup),
the SRAM clock buffers one level up the tree (0.15 ns ahead of the read
register at the tree stage, against 0.03 ns behind), a buffer beside the
``pb_clk`` gate, a buffer of its own for each register on a branch net,
a second design-rule repair at global route, a slow-corner hold margin of
0.1 ns, and the group balance on the route's extraction
(``flow/eco_clock_balance.tcl``).

The clock balance stage was tried first on the fifth chip's routed
database. Kept wires could not be routed around: the detailed router
routed every net again over them (1,882,743 violations after its first
pass) and stopped on 61 kept wires to SRAM pins whose ends carry a point
extension of 0 (DRT-1010). With every wire destroyed and the guides kept it
routed clean. It put 1, 2, 1 and 0 buffers after the group multiplexers
against means of 3,189, 3,129, 3,245 and 3,318 ps, and the rerouted chip
read 3,316, 3,200, 3,358 and 3,336 ps: 158 ps apart, against 56 ps
expected. Group 1's two buffers added 71 ps and group 3, which took none,
moved by 18 ps, so a full route again moves the group means by tens of
picoseconds of its own.

Slow-corner hold
----------------

The slow-corner hold miss of -0.05 ns, in func and in capture, ends at page
buffer 2's data pins, as the run's pending row gave it. It was not read
further. Hold passes in every mode at every corner from the thirteenth run
on (review case G3).
