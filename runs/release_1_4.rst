Release 1.4: ECO 3, laid out again
==================================

Release 1.4 repairs one fault of release 1.3 in playback's choice of a
stripe's header. The frozen RTL stays as it is: ECO 3 is
``eco/eco3.patch`` with its bench run in ``eco/eco3_tb.patch``, and
``make release-src`` applies them after the patches of ECO 1 and ECO 2.
The chip is laid out again from that copy by ``make signoff``.

The fault
---------

A failed page can pass its header check with wrong fields. Release 1.3
took a data column's header for a stripe only where another data column
held the same fields, or where it was the only data column with the
stripe number. With two data columns masked, the probe of the stripe after
a program failure holds two copies, the failed page's and one good one.
They differ and neither stands alone, so no header passed and playback
ended after the stripe before. With ``PB_ERASE_MASK`` 0x06, 0x0A or 0x0C
and column 0's program of stripe 1 failing, 8 of 40 frames left, although
two lost columns are erasures and the recording holds every page.

The repair
----------

Column 5 carries 0x0F times the header, so its header divided by 0x0F is a
fifth copy. Column 5's sequencer now reports its header that way (each
byte times 0x96), every probe reads column 5's spare area beside the data
columns', and the flash engine counts a data column's copy where another
copy, data or column 5, holds the same stripe number and fields, or where
it is the only copy that passed. A failed page therefore decides a
stripe's fields only where its copy is the only one that passed, which
takes three data columns and column 5 lost (interface, Start and stop
playback).

The first cut compared column 5's copy with the data columns' copies
combinationally into the navigator. At global route that path, from
column 5's sequencer across the core, missed setup on 147 endpoints::

   clk_core                 worst   -0.469  failing    147  total      -55.4
   -0.469   56   27  u_column_sequencer[5].u_sequencer -> u_playback_reconstructor.u_navigator

That flow was stopped there. The compare is now registered in
``flash_bus`` together with column 5's number match. Every header settles
two or more core cycles before ``op_done``, because the engine ends a read
only on a ``clk_flash`` edge after every selected sequencer has gone idle,
and an assertion checks at every read's ``op_done`` that the registered
compare equals the current one. The assertion was seen to fail on a bad
input: with the registers loaded at ``op_start`` instead, ``header_two_lost``
stops at ``flash_bus.sv:593: Assertion failed``.

The run
-------

``header_two_lost`` was written from the fault's description and the
documents (``doc/test_plan.rst``). It records 40 frames with column 0's
program of stripe 1 failing and its failed page keeping three header bits
inverted, and plays the recording back with each of the three masks.

==================================== =========================================================
check                                result
==================================== =========================================================
``make check-eco3`` (release's RTL)  ``header_two_lost`` passes in 8 s
``make check-eco3-fault`` (release   fails first with "header_two_lost playback mask 0x06: 8
1.3's RTL)                           of 40 frames played, the first 8 as recorded,
                                     UNRECOVERABLE rose by 0"
release 1.3's routed netlist         the same first failure (``make bench-gates`` with
                                     ``GATES_NETLIST`` set to that build's ``6_final.v``, run
                                     once, not a target)
==================================== =========================================================

Why the chip was laid out again
-------------------------------

ECO 3 adds five registers and their scan cells, column 5's decoder and
four 103-bit compares between column 5's sequencer and the flash engine,
and its first cut showed that the path needs the flow's timing repair.
ECO 1's route on a routed database has none, and ECO 2's trial on release
1.2's database ended at -12.17 ns, so the chip was laid out again from the
patched copy with the same flow, as release 1.3 was.

The layout
----------

``make flow-final flow-gds`` in a clean clone of 2eade05 from an empty
build folder, at 12 flow threads, sharing the machine with a CI dry run
for part of its 141 minutes. At global route the core clock had +0.220 ns
on the estimate and the flash read capture -0.790 ns (release 1.3: +0.476
and -1.251 ns); no other group failed. The detailed route ended with no
violation and no antenna net.

============================ ================== ======================
figure                       release 1.3        release 1.4
============================ ================== ======================
logic cells after synthesis  46,919             48,155
placed cells (no fill)       68,048             70,005
cell area                    1,124,500 um2      1,150,803 um2
utilization (own check)      54.63%             55.21% (a miss)
wire                         5,759,014 um       5,972,669 um
vias                         508,435            529,331
setup, func, slow            -0.448 ns (flash   -0.072 ns (flash read
                             read capture; core capture; core clock
                             clock +0.472 ns)   +0.084 ns)
setup, shift / capture, slow +2.808 / +3.361 ns +2.636 / +3.026 ns
hold, func / shift / capture +0.072 / +0.081 /  +0.118 / +0.050 /
fast                         +0.100 ns          +0.038 ns
clock slew, typical          112 ps             294.7 ps (a miss)
group means slow/typ/fast    66.6 / 60.5 /      30.9 / 25.1 / 21.9 ps
                             61.5 ps
hold buffers                 6.94%              7.17%
power, recording             133.8 mW           134.9 mW
IR, recording                4.30 mV            4.35 mV
IR, shift VDD / VSS          3.13 / 3.26 mV     3.39 / 3.52 mV
scan chains                  939 to 948 flops   939 to 949 flops
============================ ================== ======================

The core clock's margin is smaller than release 1.3's. Its worst path
now runs from column 0's header register through the header agreement
into the navigator's block register (+0.084 ns), the path that ECO 2
added and ECO 3 widened by the fifth copy. The flash read capture misses
by less than in release 1.3 (3 endpoints, 0.179 ns in all, worst
``fl_io4[6]`` into ``rx_data[38]``), so the chip reads parts with tREA up
to 15.9 ns at the slow corner.

Two results are new misses of this layout, and neither comes from ECO 3's
logic itself:

- Clock slew. The tree stage left six registers of the flash clock on a
  branch net, ``clknet_4_7_0_u_core.clk_flash``, with no leaf buffer. The
  output registers of ``fl_io4[6]`` and ``fl_io4[7]`` stand 1.0 mm from
  its driver and see 294.7 and 293.5 ps of clock slew at the typical
  corner, and that of ``fl_io3[0]`` 199.1 ps, against 150 ps. Every path
  through them meets setup and hold. The tree stage gives a register its
  own buffer only on a net that also feeds leaf buffers
  (``flow/cts.tcl``), so it let this net pass; release 1.3's tree had no
  such net. The repair is that pass taking far registers on any clock
  net, in the next layout.
- Utilization. 1,957 more placed cells (ECO 3's decoder, compares and
  registers, and more hold buffers) bring the core to 55.21%, 0.21 points
  over the own check's band of 53% +/- 2 points.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the build's clone at c37e7d7
(57 minutes of sign-off)::

   FAIL  clocks       30 of 33 items passed
   OPEN  electrical   19 of 28 items passed
   OPEN  slack        50 of 51 items passed
   OPEN  routing      6 of 7 items passed
   PASS  crossings    19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL lamphun (not signed off): 25 passed; failed: clocks; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The clock slew is now a row of ``signoff/pending`` as a plain miss, with
the flash read capture, the pads' load and routing's ``top_layer`` item (a
``tool:`` row, tried again with the same 81 pad nets). The mutant check
caught 27 of 30 and 18 of 20, the same survivors as release 1.3
(``coverage.rst``), and coverage stands at 98.3% of lines and 96.1% of
branches.

A first sign-off on the same build, stopped at the crossing check, found
two crossings unlisted: the merged flop of the ingest FIFO's Gray and
binary top bits now carries the binary name (``read_bin[4]``,
``write_bin[4]``). The crossing's entry in ``signoff/lamphun.toml`` lists
both names since c37e7d7, and the crossing check passed on the run above.

Own checks
----------

Every own check of ``make signoff`` passed on this build but utilization
(55.21%, above): scan (8 chains of 939 to 949 flops shift at gate level),
reset, hold buffers (7.17%), group balance (30.9, 25.1 and 21.9 ps), shift
IR (3.39 and 3.52 mV), routing layers, detours (6), the end of a block,
``fail_columns`` on the RTL and on the routed netlist, ECO 2's six runs and
ECO 3's run on the RTL, the same seven runs and the idle map read on the
routed netlist (``make check-runs-gates``), the idle map read on the RTL
and both proofs.

Hand-off
--------

``make handoff-views`` wrote the views from this build folder after its
sign-off, with its own shift IR run: all 12 reads back passed, and the
Liberty models time 79 of the 81 signal pins. The flash pins' slacks in
func are in ``doc/integration.rst``.

Open and unchecked
------------------

- The clock slew at three flash output registers, the flash read capture
  at tREA 16 ns, the pads' load and routing's ``top_layer`` item are open
  (``signoff/pending``), and utilization fails its own check. The next
  layout must mend the first and the last.
- ``header_two_lost`` was run on release 1.3's routed netlist once by
  hand; no target repeats it, and release 1.3's RTL was not synthesised
  for it as ``make check-eco2-gates-fault`` does for release 1.2.
- The run tries column 0's failed page with data columns 1 and 2, 1 and 3
  or 2 and 3 lost. Other pairs of lost columns, a failed page in column 5,
  and two failed pages in one stripe were not run.
- Where a failed page's copy is the only one that passed its check (three
  data columns and column 5 lost), it still decides the stripe's fields.
- The end of a block ran on the RTL only at this release
  (``make check-end-of-block-gates`` was not run).
