Release 1.5: the clock tree's far registers and the scan steps' hold buffers
============================================================================

Release 1.5 is release 1.4's RTL (the frozen RTL with the patches of ECO
1, ECO 2 and ECO 3) laid out again, to mend the two misses of release
1.4's layout (``release_1_4.rst``). The clock tree left three flash output
registers over the clock-slew limit, and the core stood at 55.21%, outside
the own check's band of 53% +/- 2 points. No RTL, patch or constraint
changed; two flow stages did (314efde).

The clock tree's far registers
------------------------------

Release 1.4's tree left six registers of the flash clock, and a dummy
load, on a branch net with no leaf buffer,
``clknet_4_7_0_u_core.clk_flash``. Read on release 1.4's routed database,
the net's ``sg13g2_buf_16`` drove registers at 78, 156, 206, 763, 1,080
and 1,174 um from it, and the last three saw 199.1, 293.5 and 294.7 ps of
clock slew at the typical corner. The tree stage already gave each register
on a net that feeds leaf buffers a buffer of its own beside it, but passed
over nets with no leaf buffer.

The pass now also takes, on a clock net with no leaf buffer, each register
over 400 um from the net's driver: an ``sg13g2_buf_8`` stands beside it and
drives it alone, so its input takes the long wire's slew and the register
a short one (``flow/cts.tcl``). Rerun on release 1.4's detailed placement,
and again in this layout, the pass took 7 registers on three nets: the
three above, two more of the flash clock on ``clknet_4_8_0`` and two of
the playback clock on ``clknet_3_7_0``.

Hold buffers of the scan steps
------------------------------

With the chains stitched in row order, a scan step is a short wire from
one register's output to the next one's scan input, and the shift mode's
hold session at the fast corner gives nearly every one a buffer to reach
its 0.2 ns margin. On release 1.4's placement it found 3,770 endpoints
under the margin, the worst 0.051 ns short, and gave each an
``sg13g2_dlygate4sd3_1``: 16.33 um2 and about 0.4 ns at the fast corner,
61,560 um2 in all. ECO 3's logic and these cells took the core to 55.21%.

The shift sessions now repair with buffers alone, as the global-route hold
sessions of capture already did (``flow/repair_test_hold.tcl``). An
``sg13g2_buf_1`` is 7.26 um2. Tried first on release 1.4's hold-stage
database (the fast session alone, without the slow one that comes before
it in the flow), the shift session at the fast corner put 4,648 buffers
(+1.4% of design area) where release 1.4's flow had put 3,770 delay cells
(+2.6%), and both reached the margin.

The layout
----------

``make flow-final flow-gds`` in a clean clone of 314efde from an empty
build folder, at 12 flow threads, sharing the machine with a CI dry run
for its first 45 minutes: 121 minutes. Nothing before the tree stage
changed, and the detailed placement database is byte for byte release
1.4's. The shift sessions put 146
(slow) and 4,500 (fast) hold buffers, and the test hold stage ended at
2,423,093 um2 of design area against 2,451,752 um2 in release 1.4. At
global route the core clock had +0.365 ns on the estimate and the flash
read capture -0.758 ns (release 1.4: +0.220 and -0.790 ns). The detailed
route ended with no violation and no antenna net.

============================ ====================== ======================
figure                       release 1.4            release 1.5
============================ ====================== ======================
logic cells after synthesis  48,155                 48,155
placed cells (no fill)       70,005                 71,044
cell area                    1,150,803 um2          1,125,959 um2
utilization (own check)      55.21% (a miss)        54.66%
hold buffers                 7.17%                  4.86%
wire                         5,972,669 um           5,967,038 um
vias                         529,331                531,756
antenna diodes               475                    510
setup, func, slow            -0.072 ns (flash read  -0.307 ns (flash read
                             capture; core clock    capture; core clock
                             +0.084 ns)             +0.365 ns)
setup, shift / capture, slow +2.636 / +3.026 ns     +2.708 / +2.898 ns
hold, func / shift / capture +0.118 / +0.050 /      +0.116 / +0.118 /
fast                         +0.038 ns              +0.050 ns
clock slew, typical          294.7 ps (a miss)      146.0 ps
group means slow/typ/fast    30.9 / 25.1 / 21.9 ps  38.6 / 37.8 / 31.1 ps
power, recording             134.9 mW               134.9 mW
IR, recording                4.35 mV                4.35 mV
IR, shift VDD / VSS          3.39 / 3.52 mV         3.41 / 3.49 mV
scan chains                  939 to 949 flops       939 to 949 flops
============================ ====================== ======================

Both misses of release 1.4 are mended. The worst clock slew at a register
is now 146.0 ps, at the output-enable register ``fl_io_oe[4]``, 206 um
from the driver of the net that held the three far registers, which stays
on that net. The hold buffers are 4.86% of the cell area: 4,695
``sg13g2_buf_1``, 1,265 ``sg13g2_dlygate4sd3_1`` (the other modes'
sessions) and 2 ``sg13g2_buf_2``. Shift hold at the fast corner rose from
+0.050 to +0.118 ns.

The flash read capture misses by more than in release 1.4: 5 endpoints,
0.892 ns in all, worst ``fl_io1[2]`` into ``rx_data[10]`` at -0.307 ns,
so the chip reads parts with tREA up to 15.6 ns at the slow corner. Read
side by side with release 1.4's report, that path is the same cells:
RE# reaches its pin 0.157 ns later (9.482 against 9.325 ns of clock
network) and the data path from the pad takes 0.098 ns more, while the
capture clock arrives 0.018 ns later. The core clock's worst path runs
from column 2's header register into the navigator's block register
(+0.365 ns). Every own check passes on this build.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the build's clone at 314efde
(62 minutes of sign-off) failed only on the pending list's clock-slew
row, since nothing failed under it::

   FAIL  clocks       33 of 34 items passed
           fail pending/slew/*: nothing fails under the pending row lamphun:clocks:slew/*: remove the row
   SIGNOFF FAIL lamphun (not signed off): 25 passed; failed: clocks; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The row went (284015f), and the flash read capture's row took this
release's figures. ``signoff run --record`` at 284015f on the same build
folder, from a second clean clone with its own output folder (73 minutes,
beside the own checks and the hand-off views)::

   OPEN  electrical   19 of 28 items passed
   OPEN  slack        50 of 51 items passed
   OPEN  routing      6 of 7 items passed
   PASS  clocks       33 of 33 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN lamphun (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Both runs gave the same figures. Open are the flash read capture, the
pads' load and routing's ``top_layer`` item, which was tried again and
names the same 81 pad nets (a ``tool:`` row). The mutant check caught 27
of 30 and 18 of 20, the same survivors as before (``coverage.rst``), and
coverage stands at 98.3% of lines and 96.1% of branches. DRC and LVS are
clean.

Own checks
----------

Every own check of ``make signoff`` passed on this build: scan (8 chains
of 939 to 949 flops, the same map as release 1.4's, shift at gate level),
reset, hold buffers (4.86%), group balance (38.6, 37.8 and 31.1 ps),
utilization (54.66%), shift IR (3.41 and 3.49 mV), routing layers, detours
(8 nets, against 40), the end of a block, ``fail_columns`` on the RTL and
on the routed netlist, ECO 2's six runs and ECO 3's run on the RTL, the
same seven runs and the idle map read on the routed netlist (``make
check-runs-gates``), the idle map read on the RTL and both proofs.

``make check-end-of-block-gates``, outside ``make signoff``, passed on
this release's routed netlist (``+test=end_of_block`` in 1,667 s).

Hand-off
--------

``make handoff-views`` wrote the views from this build folder after its
first sign-off, with its own shift IR run (27 minutes beside the own
checks): all 12 reads back passed, and the Liberty models time 79 of the
81 signal pins. The flash pins' slacks in func are in
``doc/integration.rst``.

Open and unchecked
------------------

- The flash read capture at tREA 16 ns, the pads' load and routing's
  ``top_layer`` item are open (``signoff/pending``).
- The run ``header_two_lost`` tries column 0's failed page with data
  columns 1 and 2, 1 and 3 or 2 and 3 lost. Other pairs of lost columns,
  a failed page in column 5, and two failed pages in one stripe were not
  run. Where a failed page's copy is the only one that passed its check
  (three data columns and column 5 lost), it still decides the stripe's
  fields.
- ``header_two_lost`` ran on release 1.3's routed netlist once by hand
  (``release_1_4.rst``); no target repeats it.
- The far-register pass takes registers over 400 um from the driver; a
  register nearer than that on a long net with no leaf buffer is left as it
  is, as ``fl_io_oe[4]`` at 206 um and 146.0 ps shows.
