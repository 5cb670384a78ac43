Release 1.3: ECO 2, laid out again
==================================

Release 1.3 repairs six faults of release 1.2 and constrains the flash port
at the interface's figures. The frozen RTL stays as it is: ECO 2 is
``eco/eco2.patch`` with its testbench runs in ``eco/eco2_tb.patch``, and
``make release-src`` applies them after ECO 1's patches to a copy in
``build/release/src``. The flow, the bench and sign-off read that copy, and
the chip is laid out again from it by ``make signoff``.

The repairs
-----------

Each repair has a bench run, written from the fault's description and the
documents, that fails on release 1.2's RTL for the reason the repair
removes and passes after it (``make check-eco2-fault`` and ``make
check-eco2``, both in CI; the runs are in ``doc/test_plan.rst``).

======================== =============================================== =========================
fault                    repair                                          run
======================== =============================================== =========================
a replay carries the     the stripe manager latches ``L`` at each        ``replay_header``
next stripe's fill order stripe's program load and the replay uses it;
                         every other header field was checked and comes
                         from state that no later stripe changes first
a failed page decides a  a data column's header counts only where        ``header_vote``
stripe's header fields   another data column holds the same stripe
                         number and fields, or where it stands alone
                         (``flash_bus``, ``playback_navigator``)
SOFT_RESET bit 1 loses   the playback FIFO and its read pointer are      ``playback_reset``
whole frames             reset by ``rst_n`` alone, and after the domain
                         reset the port drops only the words of the cut
                         frame
the deframer searches    the deframer follows frames at all times and    ``deframe_start``
inside the frame under   takes those whose marker comes while recording;
way at the start         the frame length follows ``FRAME_LEN`` outside
                         recordings, holding the deframer in reset while
                         it changes
SOFT_RESET bit 0 drops a the ingest FIFO and the deframer's output       ``ingest_reset_first``
frame uncounted          register keep their words through the reset,
                         and the encoder pads the cut frame once they
                         are taken
the phase assertion      the assertion holds in func only                ``test_mode_entry``
fires in the test modes
======================== =============================================== =========================

The repair of the ingest reset was first made by counting, at the reset,
the frames whose first word stood in the FIFO. That missed first words
written in the two or three core cycles before the reset, which had not yet
crossed, and ``ingest_reset_first`` failed on it at 15.8, 20.1 and 24.3 ns.
Keeping the FIFO through the reset needs no count and passes.

The flash port is now constrained at tREA 16 ns (read data against RE#
falling), tDS 10 ns and tDH 5 ns, in ``constraints/func.sdc``, where the
limits ask 4.2 ns and 3.8 ns. With 16 ns of input delay, the bound of one
bus cycle on the scan-in paths into ``SCD`` in func failed by up to 4.3 ns
at the first placement, so that bound is now one bus cycle after the input
delay (41.42 ns). A false path in its place left the crossing from
``clk_flash_re`` unbounded, which sign-off's early constraint check
rejected in CI's trial.

Why the chip was laid out again
-------------------------------

The repairs were first tried as an ECO on release 1.2's routed database,
with ECO 1's patch finder, placement and route (with the first cut of the
ingest-reset repair). The patch finder gained reset pins, since two of the
repairs move registers to another reset:

- the patch was 962 copied gates, 7 new registers, 90 registers with a new
  next state and 15 reset pins, and the placement added 998 cells and
  removed 414 that the patch left without loads, touching 1,795 nets;
- the copied gates keep their synthesised sizes and the tapped nets gain
  loads, and the ECO has no timing repair, so the placement estimate
  showed -12.17 ns in func at the slow corner, where release 1.2's database
  showed +0.545 ns with the same estimate.

A timing repair confined to the patch, a placement for a thousand cells
and goals for 414 removed cells were more than that ECO could carry in
good order, so the chip was laid out again from the patched copy, as
release 1.1 was from the frozen RTL. The ECO trial's route was stopped
unfinished. ECO 1's scripts stay in ``eco/`` as they ran at 9af4228.

The layout
----------

Two builds from empty build folders, at 12 flow threads: the first on
75ac70a, where the scan-in paths into ``SCD`` were false in func, and
``make signoff`` in a clone of 82795ad, where they have their 41.42 ns
bound. The bound has slack either way, so the flow does the same: the two
``6_final.def`` and ``6_final.v`` are the same files byte for byte. The
first build was restarted once from the floorplan on 612183b, where the
old 25 ns bound failed at the first placement. No input of the flow
changes from 82795ad to daa7d80. The second build's clone was brought to
daa7d80 (sign-off configuration, testbench patch and pending list) before
its sign-off, which then ran as ``make signoff SIGNOFF_ARGS=--record`` on
the built folder, with the project's own checks after it.

The flow needed no change for the new RTL. At global route the core clock
had +0.48 ns on the estimate (release 1.1 had +0.51 ns there), and only
the flash read capture missed.

============================ ================== ======================
figure                       release 1.2        release 1.3
============================ ================== ======================
logic cells after synthesis  45,216             46,919
placed cells (no fill)       66,006             68,048
cell area                    1,096,398 um2      1,124,500 um2
utilization (own check)      54.01%             54.63%
wire                         5,656,229 um       5,759,014 um
vias                         493,069            508,435
setup, func, slow            +0.490 ns          -0.448 ns (flash read
                                                capture; core clock
                                                +0.472 ns)
setup, shift / capture, slow +2.713 / +2.613 ns +2.808 / +3.361 ns
hold, func / shift / capture +0.059 / +0.107 /  +0.072 / +0.081 /
fast                         +0.043 ns          +0.100 ns
flash write data, slow       (3.8 ns budget)    +1.623 ns at tDS 10 ns
clock slew                   93 ps              112 ps
group means slow/typ/fast    22.1 / 18.9 /      66.6 / 60.5 / 61.5 ps
                             19.5 ps
hold buffers                 6.79%              6.94%
power, recording             134.6 mW           133.8 mW
IR, recording                4.27 mV            4.30 mV
IR, shift VDD / VSS          3.08 / 3.23 mV     3.13 / 3.26 mV
scan chains                  936 to 946 flops   939 to 948 flops
detours                      6                  6
============================ ================== ======================

Every register of the patched RTL is on a scan chain now, ECO 1's fifteen
among them. The group means are wider than release 1.2's, which had a
balance pass on the extracted route that the flow does not run; they stay
inside the 100 ps of the specification.

The flash read capture is the one timing miss. RE# reaches the pin 9.62 ns
after its clock edge at the slow corner; with 16 ns of tREA, 0.92 ns of
input pad and a hold delay cell of 0.76 ns that the hold repair put on the
path for the fast corner, the worst read (``fl_io4[6]`` into
``op_status[19]``) arrives 0.448 ns late, and 24 endpoints miss by
4.884 ns in all. A capture a core cycle later would fail hold against the
next RE#, which falls on the capture edge, so the repair is a design
change: a delayed capture clock, or read cycles of two bus cycles. The
interface page states the 15.5 ns that the chip meets, and the item is in
``signoff/pending``.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on the second build (36 minutes of
sign-off)::

   OPEN  routing      6 of 7 items passed
   OPEN  slack        50 of 51 items passed
   OPEN  electrical   19 of 28 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN lamphun (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The three open checks are the rows of ``signoff/pending``: the flash read
capture, the pads' load and routing's ``top_layer`` item (a ``tool:``
row). The mutant check caught 27 of 30 and 18 of 20 (``coverage.rst``).
The first build's sign-off, before the last changes to the configuration
and testbench, had failed on three more checks, each mended before the
second:

- crossings: the frame length's crossing into the deframer was of the
  scheme "qualified", but the deframer now loads it at every marker with
  no synchronised enable; it is now of the scheme "other" with its reason;
- gatesim: every gate-level run at seed 1 and with all flops at one failed
  at 0 ns, where the pin monitors saw the flops' random power-on values
  before the asynchronous reset had settled; the monitors now start at the
  second clock edge;
- record: against release 1.1's figures; the second run recorded its own.

Own checks
----------

Every own check of ``make signoff`` passed on the second build: scan (8
chains of 939 to 948 flops shift at gate level), reset, hold buffers
(6.94%), group balance (66.6, 60.5 and 61.5 ps), utilization (54.63%),
shift IR (3.13 and 3.26 mV), routing layers, detours (6), the end of a
block, ``fail_columns`` on the RTL and on the routed netlist, ECO 2's six
runs and the idle map read. The whole ``make signoff`` from the built
folder took 62 minutes.

Hand-off
--------

``make handoff-views`` wrote the views from the first build's folder, whose
layout is the release's byte for byte, with its sign-off run and shift IR:
all 12 reads back passed, and the Liberty models time 79 of the 81 signal
pins. The flash pins' slacks in func are in ``doc/integration.rst``.

Rebuild and checks after the release
------------------------------------

``make signoff`` of 34528a1 (the release's sources and records) from an
empty build folder in a clean clone, at 12 flow threads beside a CI dry run
and the runs below: SIGNOFF OPEN with 27 checks passing, the record check
among them (18 of 18 figures equal to the ones recorded above), open only
the three rows of ``signoff/pending``. Routing's ``top_layer`` item, tried
again, names the same 81 pad nets on TopMetal2, and the command's own
figures give 0 um of wire on TopMetal1 and TopMetal2. Every own check of
that ``make signoff`` passed. The whole target took 238 minutes, sharing
the machine with the runs below.

Checks added after the release, each run on this rebuild's netlists and
seen to fail on a bad input:

======================================= =========================================================
check                                   result
======================================= =========================================================
``make check-runs-gates`` (routed       ECO 2's six runs and ``badmap_idle_read`` pass, three at a
netlist)                                time, in 15 minutes with the build (the longest run,
                                        ``badmap_idle_read``, 508 s)
``make check-eco2-gates-fault``         release 1.2's RTL synthesised by the flow: the five runs
                                        whose repairs change gates each fail first with the
                                        message of the RTL runs; on this release's synthesised
                                        netlist the same runs pass and the fault check fails
``make check-end-of-block-gates``       ``end_of_block`` passes on the routed netlist in 1,770 s
``make check-formal``                   both proofs by k-induction pass (a few seconds);
                                        ``make check-formal-fault`` gives a counterexample for
                                        each bad input
======================================= =========================================================

Open and unchecked
------------------

- The flash read capture at tREA 16 ns, the pads' load and routing's
  ``top_layer`` item are open (``signoff/pending``).
- The ECO route on release 1.2's database was stopped unfinished; its
  figures above are from the placement estimate.
- ECO 2's runs, the idle map read and the end of a block ran on the RTL
  only at this release's sign-off; they ran at gate level on the rebuild
  (above).
- Survivor 4 of the general draw (the start-of-recording load of the frame
  length) is not seen at the pins: the load is redundant with the length
  that follows ``FRAME_LEN`` outside recordings, unless two register writes
  land in consecutive core cycles, which one SPI write every 3.2 us or
  more cannot do. ``make check-formal`` proves the redundancy on the RTL
  given that spacing (``coverage.rst``); the spacing itself is not proved.
- Parts with tPROG over 150 us cannot sustain 40 MB/s (interface page);
  the run ``replay_header`` uses 190 to 270 us and counts the frames lost.
- The bench's pin monitors now start at the second clock edge, since the
  gate-level netlists showed random power-on values at the pins in the
  first time step (sign-off's gate-level runs at seed 1 and all ones).
  Release 1.2's netlists passed those runs without it.
