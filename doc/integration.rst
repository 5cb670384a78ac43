Integration notes
=================

Lamphun-SSRC is a full chip in IHP SG13G2, a die of 2,900 um square with a
core of 2,147.04 um square inside a ring of 93 pads, 81 for signals and 12
for supplies. It runs from one board clock at 118 MHz, takes frames from
the instrument on a forwarded 100 MHz clock, and is controlled by the host
over SPI. These notes are for the board and chip-integration teams. What is
seen at each pin and register is specified on the interface page, and the
notes do not repeat it.

The timing and power figures quoted here come from the sign-off run of
release 1.6 (runs record *Release 1.6: the core ring's TopMetal2 lines
5.0 um apart*, ``make signoff`` in a clean clone), whose build folder also
made the hand-off views. Release 1.6 is laid out from the frozen RTL with
the patches of ECO 1, ECO 2 and ECO 3, as release 1.5, with the core
ring's TopMetal2 lines 5.0 um apart; every figure of its sign-off equals
release 1.5's. Its pads, pins, floorplan and outline are those of
releases 1.1 to 1.5.

Pads
----

Every pad is a cell of the kit's I/O library with a 70 x 70 um bond pad on
TopMetal2 outside it. The bond pads' centres lie 105 um from the die edge,
and the pads of each side are spread evenly along it, so the pitch differs
from side to side. The tables give the pads of each side in order, with the
die coordinate of each bond pad centre along that side. A bus occupies
consecutive pads in the bit order shown. The coordinates are read from the
routed layout of the release run, and they are the same in release 1.0. The floorplan places the pads by
rule, and changes inside the core do not move them.

West side, bond pads at x = 105 um, from south to north (24 signal and 3
supply pads):

=============== ========================= ====== ========================
pads            cell                      drive  bond pad y (um)
=============== ========================= ====== ========================
``fl_io1[0:7]`` ``sg13g2_IOPadInOut30mA`` 30 mA  366 to 947, pitch 83
``fl_ce_n[1]``  ``sg13g2_IOPadOut30mA``   30 mA  1,030
``fl_wp_n``     ``sg13g2_IOPadOut30mA``   30 mA  1,113
``fl_rb_n``     ``sg13g2_IOPadIn``        input  1,196
``fl_cle``      ``sg13g2_IOPadOut30mA``   30 mA  1,279
VDD             ``sg13g2_IOPadVdd``       supply 1,364
VSS             ``sg13g2_IOPadVss``       supply 1,449
``fl_ale``      ``sg13g2_IOPadOut30mA``   30 mA  1,534
``fl_we_n``     ``sg13g2_IOPadOut30mA``   30 mA  1,617
``fl_re_n``     ``sg13g2_IOPadOut30mA``   30 mA  1,700
IOVDD           ``sg13g2_IOPadIOVdd``     supply 1,785
``fl_ce_n[0]``  ``sg13g2_IOPadOut30mA``   30 mA  1,870
``fl_io0[0:7]`` ``sg13g2_IOPadInOut30mA`` 30 mA  1,953 to 2,534, pitch 83
=============== ========================= ====== ========================

South side, bond pads at y = 105 um, from west to east (18 signal and 3
supply pads):

=============== ========================= ====== =========================
pads            cell                      drive  bond pad x (um)
=============== ========================= ====== =========================
``fl_io2[0:7]`` ``sg13g2_IOPadInOut30mA`` 30 mA  386 to 1,128, pitch 106
``fl_ce_n[2]``  ``sg13g2_IOPadOut30mA``   30 mA  1,234
VDD             ``sg13g2_IOPadVdd``       supply 1,342
VSS             ``sg13g2_IOPadVss``       supply 1,450
IOVSS           ``sg13g2_IOPadIOVss``     supply 1,558
``fl_ce_n[3]``  ``sg13g2_IOPadOut30mA``   30 mA  1,666
``fl_io3[0:7]`` ``sg13g2_IOPadInOut30mA`` 30 mA  1,772 to 2,514, pitch 106
=============== ========================= ====== =========================

East side, bond pads at x = 2,795 um, from south to north (22 signal and 3
supply pads):

=============== ========================= ====== ========================
pads            cell                      drive  bond pad y (um)
=============== ========================= ====== ========================
``fl_io4[0:7]`` ``sg13g2_IOPadInOut30mA`` 30 mA  378 to 1,001, pitch 89
``fl_ce_n[4]``  ``sg13g2_IOPadOut30mA``   30 mA  1,090
``rst_n``       ``sg13g2_IOPadIn``        input  1,179
``test_mode``   ``sg13g2_IOPadIn``        input  1,268
VDD             ``sg13g2_IOPadVdd``       supply 1,359
VSS             ``sg13g2_IOPadVss``       supply 1,450
IOVDD           ``sg13g2_IOPadIOVdd``     supply 1,541
``scan_en``     ``sg13g2_IOPadIn``        input  1,632
``irq``         ``sg13g2_IOPadOut16mA``   16 mA  1,721
``fl_ce_n[5]``  ``sg13g2_IOPadOut30mA``   30 mA  1,810
``fl_io5[0:7]`` ``sg13g2_IOPadInOut30mA`` 30 mA  1,899 to 2,522, pitch 89
=============== ========================= ====== ========================

North side, bond pads at y = 2,795 um, from west to east (17 signal and 3
supply pads):

================ ======================= ====== =========================
pads             cell                    drive  bond pad x (um)
================ ======================= ====== =========================
``pb_valid``     ``sg13g2_IOPadOut30mA`` 30 mA  400
``pb_data[3:0]`` ``sg13g2_IOPadOut30mA`` 30 mA  510 to 840, pitch 110
``pb_clk``       ``sg13g2_IOPadOut30mA`` 30 mA  950
IOVSS            ``sg13g2_IOPadIOVss``   supply 1,062
``clk``          ``sg13g2_IOPadIn``      input  1,174
VDD              ``sg13g2_IOPadVdd``     supply 1,286
VSS              ``sg13g2_IOPadVss``     supply 1,398
``in_clk``       ``sg13g2_IOPadIn``      input  1,510
``in_data[0:3]`` ``sg13g2_IOPadIn``      input  1,620 to 1,950, pitch 110
``in_valid``     ``sg13g2_IOPadIn``      input  2,060
``spi_sclk``     ``sg13g2_IOPadIn``      input  2,170
``spi_cs_n``     ``sg13g2_IOPadIn``      input  2,280
``spi_mosi``     ``sg13g2_IOPadIn``      input  2,390
``spi_miso``     ``sg13g2_IOPadOut16mA`` 16 mA  2,500
================ ======================= ====== =========================

Drive and board load
~~~~~~~~~~~~~~~~~~~~

Every output and bidirectional pad is timed into a board load of 10 pF, and
every input with a 0.5 ns edge at its pin. The table gives the kit's Liberty
figures for the three cells that drive the board, at 10 pF with a 0.1 ns
edge at the core side. Delays are from the core pin to the pad, rise then
fall, and so are the edges.

========================= ===== ========== ========== ========== ========== ================ ===========
cell                      drive delay,     delay,     delay,     edge at    Liberty limit,   delay table
                                slow (ns)  typical    fast (ns)  the pad,   slow, typical,   reaches
                                           (ns)                  slow (ns)  fast (pF)
========================= ===== ========== ========== ========== ========== ================ ===========
``sg13g2_IOPadOut30mA``   30 mA 4.11, 3.91 2.54, 2.19 1.83, 1.46 2.44, 2.54 2.63, 4.53, 9.69 30 pF
``sg13g2_IOPadInOut30mA`` 30 mA 4.19, 4.03 2.59, 2.28 1.86, 1.52 2.44, 2.50 0.67, 4.83, 10.0 10 pF
``sg13g2_IOPadOut16mA``   16 mA 4.27, 4.05 2.60, 2.26 1.84, 1.50 3.75, 3.55 2.10, 4.21, 6.50 15 pF
========================= ===== ========== ========== ========== ========== ================ ===========

Note that 10 pF is at or above the maximum capacitance that the Liberty
states for these pad pins at every corner, although it lies inside their
delay tables (at the last point for ``sg13g2_IOPadInOut30mA``). Sign-off
holds the pads to their tables' range instead, with that reason written in
its configuration. An input pad loads the board with 0.22 pF
(``sg13g2_IOPadIn``) or 0.37 pF (``sg13g2_IOPadInOut30mA``, slow corner),
and ``sg13g2_IOPadIn`` accepts an edge of up to 3.5 ns at its pad.

Flash pins at the board load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flash pins were timed with 10 pF on every output and bidirectional pin,
the specification's board load outside the pad. At a bidirectional pin the
pad's own 0.37 pF comes on top, so ``sg13g2_IOPadInOut30mA`` drives
10.39 pF at the slow corner (10.37 pF typical, 10.36 pF fast), 4% past the
last point of its delay tables. The delays of ``fl_io0`` to ``fl_io5`` at
that load are therefore extrapolated by the timer, and sign-off lists the
48 pins as over their capacitance limit. The output pads of the strobes,
selects, CLE, ALE and WP# stay inside their tables, which reach 30 pF. A
board that keeps the load at each ``fl_io`` pin to 9.6 pF, the pad
included, is inside the tables.

The worst slacks at the flash pins in func in release 1.6 are given below,
at 10 pF, with the release's netlist, SPEF and SDC as ``make
handoff-views`` reads them back (OpenSTA with the constraints' 5% on-chip
variation; sign-off's own figures differ from these by up to 0.07 ns).
Each is the worst over the three corners, and the corner is given in
parentheses. The constraints hold read data to tREA of 16 ns and write
data to tDS of 10 ns and tDH of 5 ns (interface page, Flash port).

============================ ============================ ============================ ============================
setup, pins to chip          hold, pins to chip           setup, chip to pins          hold, chip to pins
============================ ============================ ============================ ============================
-0.366 (slow), ``fl_io1[2]`` +2.049 (fast), ``fl_io3[2]`` +1.245 (slow), ``fl_io4[0]`` +2.833 (slow), ``fl_io2[5]``
============================ ============================ ============================ ============================

Slacks are in ns. The read capture misses tREA of 16 ns at the slow corner
(sign-off: -0.307 ns into the bus engine's read register), so at that
corner the chip reads parts with tREA up to 15.6 ns, and the board's and
the parts' read timing must leave that. In shift and capture the flash
pins carry the tester's budgets and meet setup and hold in sign-off.

On the board ``fl_rb_n`` needs a pull-up, the chip must be the only device
on its MISO line, and ``test_mode`` and ``scan_en`` are held low (interface
page, Pads). The flash parts must meet the limits of the interface page's
flash port with the bus cycles given there.

Supplies
--------

The twelve supply pads feed two separate supplies. The core supply (VDD and
VSS) has four pairs, one near the middle of each side, with VDD and VSS on
neighbouring pads. Each of these eight pads joins the core's power ring by a
strap of its own, and the core grid is fed only through them. The pad ring's
I/O supply (IOVDD and IOVSS) has four single pads, IOVDD on the west and
east sides and IOVSS on the south and north sides. The I/O rails run round
the whole ring through every pad, filler and corner cell, so each I/O supply
pad serves all 81 signal pads. VSS and IOVSS are separate nets on the chip.

====== ========================================== ===================== =============================
supply bond pad centres (x, y in um)              cell                  voltage (slow, typical, fast)
====== ========================================== ===================== =============================
VDD    west (105, 1,364), south (1,342, 105),     ``sg13g2_IOPadVdd``   1.08, 1.20, 1.32 V
       east (2,795, 1,359), north (1,286, 2,795)
VSS    west (105, 1,449), south (1,450, 105),     ``sg13g2_IOPadVss``   0 V
       east (2,795, 1,450), north (1,398, 2,795)
IOVDD  west (105, 1,785), east (2,795, 1,541)     ``sg13g2_IOPadIOVdd`` 3.0, 3.3, 3.6 V
IOVSS  south (1,558, 105), north (1,062, 2,795)   ``sg13g2_IOPadIOVss`` 0 V
====== ========================================== ===================== =============================

The voltages are those of the sign-off corners, slow at 125 C, typical at
25 C and fast at -40 C. The static IR drop of the core grid is analysed with
the pads' supply pins as ideal sources, and the whole budget of the
specification is spent inside the chip. The board, the package and the bond
wires must therefore hold the supply at the pads themselves.

Clocks
------

================================== ====================== ========= =========== ================================================
clock                              source                 modes     period (ns) notes
================================== ====================== ========= =========== ================================================
``clk_core``                       pad ``clk``            func      8.474       the board's core clock, 118 MHz, duty 45 to 55%
``clk_ingest``                     pad ``in_clk``         func      10.0        forwarded by the instrument with ``in_data``,
                                                                                asynchronous to ``clk``, duty 40 to 60%
``clk_spi``                        pad ``spi_sclk``       func      100 or more from the host, runs only during transfers
``clk_spi_cs``                     pad ``spi_cs_n``       all three 100         its falling edge releases the SPI shift logic
``clk_flash``                      ``clk_core``, one edge func      25.422      flash bus and sequencers
                                   in three
``clk_flash_we``, ``clk_flash_re`` flops on both edges of func      25.422      forwarded at ``fl_we_n`` and ``fl_re_n``, low
                                   ``clk_core``                                 for 12.71 ns of each bus cycle
``clk_playback``                   ``clk_core``, one edge func      16.948      playback port
                                   in two
``clk_playback_out``               ``clk_core`` divided   func      16.948      forwarded at ``pb_clk``, 50% duty
                                   by two
``clk_test``                       pad ``clk``            shift,    10.0        the tester's clock, 100 MHz, duty 45 to 55%
                                                          capture
``clk_shift0`` to ``clk_shift3``   ``clk_test``, stagger  shift     40.0        5 ns pulses, one in each 10 ns slot of a 40 ns
                                   generator                                    frame
``clk_capture``                    ``clk_test``, the      capture   40.0        to every group and domain
                                   slot-0 pulse
================================== ====================== ========= =========== ================================================

The board supplies ``clk``, the instrument supplies ``in_clk``, and the host
supplies ``spi_sclk`` and ``spi_cs_n``. Every other clock is made inside.
The constraints carry 250 ps of setup and 50 ps of hold uncertainty on every
clock for jitter and margin, and 5% on-chip variation. In the test modes the
strobe and playback dividers keep running from ``clk_test``
(``clk_test_strobe`` at 30 ns and ``clk_test_toggle`` at 20 ns), while
``fl_we_n`` and ``fl_re_n`` are held high.

Test modes
----------

The core is split into four groups by location, group 0 west, 1 south,
2 east and 3 north. Each group and each other clock domain has its own pair
of clock multiplexers, which ``test_mode`` and ``scan_en`` select:

======= ============= =========== ===================== ======================================
mode    ``test_mode`` ``scan_en`` ``rst_n``             clock at every flop
======= ============= =========== ===================== ======================================
func    low           low         pulsed low, then high its functional clock
shift   high          high        high                  the pulse of its group's slot
capture high          low         high                  the slot-0 pulse, once in four ``clk``
                                                        edges
======= ============= =========== ===================== ======================================

``scan_en`` and ``test_mode`` may change only while the tester holds ``clk``
stopped low. Both select clock multiplexers, and a change with ``clk`` high
would give some flops a partial pulse. While ``test_mode`` is high every
reset bypasses its synchroniser and follows ``rst_n``, and the soft resets
are masked. ``rst_n`` must therefore stay high from the first shift of a
load to the last shift of its unload, since a pulse would clear every flop
that has a reset.

To enter the test modes, stop ``clk`` low, set ``test_mode`` high, and pulse
``rst_n`` low for at least 100 ns. The pulse starts the stagger generator's
counter at 0. The counter is not scanned and counts every ``clk`` edge in
both test modes, so the first edge after ``rst_n`` rises pulses slot 1 and
the fourth pulses slot 0. The tester keeps its own count of edges, modulo
four, through shift and capture alike. Within a 40 ns frame of four ``clk``
periods, the slot-``g`` pulse starts at ``10g`` ns and lasts 5 ns.

In shift all eight chains shift at once, two in each slot. Chains ``2g`` and
``2g + 1`` shift on slot ``g``, and no chain crosses to another slot. Slot 0
also carries the flash domain, and slot 3 the playback, ingest and SPI
domains. Chain ``c`` enters on ``fl_io4[c]`` and leaves on ``fl_io0[c]``.
In test mode ``fl_io4`` is an input and ``fl_io0`` is driven, the other
flash pins hold their reset values (CE# high, strobes high, data not
driven), and the playback, SPI and ``irq`` outputs may change, so the tester
masks them. In the table the frame starts with the slot-0 pulse.

===== ==== ============================== ======== ============= ============= ============= =============
chain slot group and domains              length   scan in       scan out      drive scan-in strobe
                                          (release                             (ns)          scan-out (ns)
                                          run)
===== ==== ============================== ======== ============= ============= ============= =============
0     0    group 0, flash domain          936      ``fl_io4[0]`` ``fl_io0[0]`` 5.0 to 9.2    36.2 to 40.0
1     0    group 0, flash domain          937      ``fl_io4[1]`` ``fl_io0[1]`` 5.0 to 9.2    36.2 to 40.0
2     1    group 1                        945      ``fl_io4[2]`` ``fl_io0[2]`` 15.0 to 19.2  6.2 to 10.0
3     1    group 1                        946      ``fl_io4[3]`` ``fl_io0[3]`` 15.0 to 19.2  6.2 to 10.0
4     2    group 2                        936      ``fl_io4[4]`` ``fl_io0[4]`` 25.0 to 29.2  16.2 to 20.0
5     2    group 2                        937      ``fl_io4[5]`` ``fl_io0[5]`` 25.0 to 29.2  16.2 to 20.0
6     3    group 3, playback, ingest, SPI 945      ``fl_io4[6]`` ``fl_io0[6]`` 35.0 to 39.2  26.2 to 30.0
7     3    group 3, playback, ingest, SPI 946      ``fl_io4[7]`` ``fl_io0[7]`` 35.0 to 39.2  26.2 to 30.0
===== ==== ============================== ======== ============= ============= ============= =============

The shift constraints let each scan input change 0 to 4.2 ns after the
falling edge of its chain's pulse, and give each scan output 3.8 ns of setup
before the rising edge of the chain's next pulse. The scan input changes
after the falling edge because a chain may begin with falling-edge flops
(chain 6 begins with the 16 flops of the SPI port's MISO register). Note
that the constraints place these windows against the pulse as it leaves the
stagger generator's gate. In release 1.0's slow-corner shift report
(not measured again for release 1.1) that is about 1.2 to 1.3 ns after the ``clk`` pin (the ``clk`` pad, two
buffers and the gate), so a tester that times its edges from the ``clk``
pin moves both windows later by that delay. A load takes as many frames as
the longest chain, 946 frames or 37.84 us in release 1.1. The chain lengths and their
flops change with every placement, so a tester program is made from the
chain map of the hand-off and not from this table. The project's shift
simulation, which has no cell delays, drives each scan input 7 ns after its
pulse rises and strobes each scan output 3 ns before it.

For capture, stop ``clk`` low once every slot has had the last shift pulse
of the load, set ``scan_en`` low and run ``clk`` again. The capture pulse
comes on the next slot-0 edge, and the edges of slots 1 to 3 reach no flop.
The capture constraints let the inputs change 0 to 4.2 ns after the
capture pulse falls and give the outputs 3.8 ns of setup before the next one
rises, 40 ns later, against the same internal pulse as in shift. ``pb_clk``
may toggle from ``clk_test`` in both test modes and is not strobed. Then
stop ``clk`` low again, set ``scan_en`` high and unload.

To return to func, stop ``clk``, set ``scan_en`` and ``test_mode`` low,
start ``clk`` at the functional rate and reset the chip as below, because
its flops hold whatever the last test left in them.

Resets
------

``rst_n`` resets the whole chip asynchronously and must be low for at least
100 ns. While it is low every pad holds its reset value (interface page,
Pads). Each domain's reset is released by a two-flop synchroniser on its own
clock, so the domain leaves reset on the second rising edge of that clock
after ``rst_n`` rises, and its port takes its first transfer on the third.
The ingest domain therefore needs ``in_clk`` running to leave reset. The SPI
shift logic is the exception. It leaves reset on the first falling edge of
``spi_cs_n`` after ``rst_n`` rises, and a transfer under way when ``rst_n``
rose is ignored.

After ``rst_n`` the bad-block map is cleared first, in 256 core cycles
(2.2 us, ``STATUS`` 0x0020). The flash engine then sends a reset (FFh) to
all six columns and waits for ``fl_rb_n`` (``STATUS`` 0). Only then does
``STATUS`` bit 4 (idle) rise, and start commands are ignored until it does.

One domain alone is held in reset while the host keeps its bit of
``SOFT_RESET`` set, and released when the host clears the bit (bit 3 clears
itself). The release takes the same two edges of the domain's clock,
counted from the write's arrival in the core, which comes within 12 core
cycles of ``spi_cs_n`` rising. The specification (Resets) gives the full
behaviour.

=================== ========================== ============================== ====================================
domain alone        resets, released on        pins while it lasts            after the release
=================== ========================== ============================== ====================================
ingest, bit 0       ``rst_ingest_n`` on        ``in_data`` and ``in_valid``   the deframer samples from the third
                    ``in_clk`` (the deframer;  ignored; the words in the FIFO ``in_clk`` edge and finds the first
                    the FIFO keeps its words)  are taken, then the frame in   marker that starts there
                                               progress is padded and counted
playback, bit 1     ``rst_playback_n`` on      ``pb_clk``, ``pb_data`` and    ``pb_clk`` runs again, the rest of
                    ``clk_playback`` (the      ``pb_valid`` low               the cut frame is dropped, and output
                    port's output side; the                                   resumes with the marker of the next
                    FIFO keeps its words)                                     frame
flash engine, bit 2 ``rst_engine_n`` on        CE# high, data not driven,     the engine resets the columns (FFh),
                    ``clk_core``,              ``fl_wp_n`` low; the operation then sets idle
                    ``rst_flash_n`` on         is cut at the start of a bus
                    ``clk_flash``              cycle, a WE# or RE# pulse
                                               already enabled for that cycle
                                               still occurs with every CE#
                                               high, and the strobes then
                                               stay high
SPI, bit 3          ``rst_spi_n`` for one      nothing beyond what            the next transfer is served normally
                    cycle                      ``spi_cs_n`` high does
=================== ========================== ============================== ====================================

No port takes a transfer while the logic behind it is in reset, so a device
on the board sees an idle port until the release.

Power
-----

========== ================================== ======================================== ========================
case       power                              conditions                               source
========== ================================== ======================================== ========================
recording  134.9 mW: clock network 41.7,      the testbench's sustained workload       sign-off power check,
           sequential 33.4, combinational     (40.16 MB/s), typical corner (1.2 V,     release run
           1.7, SRAMs 3.2 and pad cells       25 C), routed chip, 10 pF on every
           54.9 mW                            output
scan shift 51.4 mW in cells and SRAMs, pads   vectorless, every scan flop and scan     ``make check-shift-ir``
           left out                           input changing 0.5 times a 40 ns frame,  on the release run's
                                              typical corner                           routed chip
========== ================================== ======================================== ========================

Both figures are at the typical corner only, and the shift figure rests on
vectorless activity rather than a simulated pattern. The static IR drop of
the core grid in both cases is given below.

============================= ====== ======= ======== ============== ================================================
case                          supply drop    of 1.2 V limit          source
============================= ====== ======= ======== ============== ================================================
recording at its power        VDD    4.13 mV 0.34%    1.6% (19.2 mV) sign-off IR check, release run
recording at its power        VSS    4.35 mV 0.36%    1.6% (19.2 mV) sign-off IR check, release run
shift at 1.25 times its power VDD    3.41 mV 0.28%    2% (24 mV)     ``make check-shift-ir``, release run's routed chip
shift at 1.25 times its power VSS    3.49 mV 0.29%    2% (24 mV)     ``make check-shift-ir``, release run's routed chip
============================= ====== ======= ======== ============== ================================================

The two limits are the specification's 2% at 1.25 times the power. For a
static drop, which scales with current, that is 1.6% at the measured power.

Keep-out for the process monitor
--------------------------------

The wafer-sort process monitor goes in a 300 x 300 um square in the
north-east corner of the core. In die coordinates it spans 2,223.36 to
2,523.36 um in x and 2,225.04 to 2,525.04 um in y (core coordinates 1,847.04
to 2,147.04 in both). We leave it empty of every shape of ours, with no
cell, no signal wire, no power grid and no fill on any layer. The flow puts a
hard placement blockage over it and an obstruction on every metal layer
from Metal1 to TopMetal2, and the fill step keeps both metal fill and
front-end fill out of an area that is obstructed on every metal layer. The
project's utilization check fails if any cell lies in the square.

The monitor itself is not part of our layout. The square meets the core's
north and east edges, and outside them run our core power ring (two 18 um
lines from 8 um outside the core: TopMetal2 along the north edge, 5.0 um
apart, out to 49 um, and TopMetal1 along the east edge, 4.0 um apart, out
to 48 um) and then the pad ring.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff`` from one routed
database and its GDS. Release 1.6's views were written by ``make
handoff-views`` from its build folder, after its sign-off. All 12 reads
back passed, and the Liberty models time 79 of the 81 signal pins.

====================================================================== ============================================================
file                                                                   contents
====================================================================== ============================================================
``lamphun.gds``                                                        layout of the whole chip with the kit's seal ring and fill
``lamphun.lef``                                                        abstract with the outline and the pins on the bond pads
``lamphun_slow.lib``, ``lamphun_typ.lib``, ``lamphun_fast.lib``        timing models of 79 of the chip's 81 signal pins in func at
                                                                       the slow, typical and fast corners, from the extracted
                                                                       routed chip
``lamphun.v``                                                          scan-inserted gate-level netlist with the pad ring, without
                                                                       filler cells
``lamphun_slow.spef``, ``lamphun_typ.spef``, ``lamphun_fast.spef``     parasitics of the routed chip, one file per corner,
                                                                       extracted with the kit's rules
``constraints/func.sdc``, ``shift.sdc``, ``capture.sdc``, ``chip.sdc`` constraints of the three modes, and in ``chip.sdc`` the
                                                                       board load, input edge, uncertainty and on-chip variation
                                                                       that they share
``scan_chains.txt``                                                    chain map, giving for each chain its shift slot, length,
                                                                       scan-in and scan-out pad, then its flops from scan-in to
                                                                       scan-out
recording IR result (``ir/record``)                                    the sign-off run's power and static IR drop with the
                                                                       recording workload
shift IR result (``ir/shift``)                                         the power and static IR drop in shift from
                                                                       ``make check-shift-ir``
manifest                                                               the run and commit that made each file
read-back report                                                       the result of reading the views back into OpenROAD and
                                                                       OpenSTA, at every corner and in every mode
====================================================================== ============================================================

The manifest records which run and commit made each view, so keep it with
the views. The SDC files keep their place under ``constraints/``, because
each mode's file reads the common settings with ``source
constraints/chip.sdc``, and they are read from the hand-off folder as the
working directory. The SDC names instances by their flat netlist names
(``u_core.u_clock_reset.u_gate_flash``, for example).

The Liberty models time every flash pin and every playback pin against
``clk``. ``fl_ale``, ``fl_cle``, ``fl_ce_n[5:0]``, ``fl_wp_n`` and the
``fl_io`` pins have clock-to-output arcs from the rising edge of ``clk``,
and ``fl_we_n`` and ``fl_re_n`` from both edges, because each strobe is
made from a rising-edge and a falling-edge flop. The 48 ``fl_io`` pins also
have setup and hold arcs to the rising edge of ``clk``, and ``fl_rb_n`` a
setup arc. These arcs come from a model-only constraint file
(``constraints/handoff/func_model.sdc`` in the repository), in which the
flash clocks are ``clk_core`` passing through their clock gates. The model
cannot say that the flash domain uses one core edge in three and holds each
bus value for three core cycles, so it times these pins in one 8.474 ns
cycle and over-constrains them by two core periods. It gives only the late
clock-to-output, so output hold at the flash cannot be read from it, and it
carries no on-chip variation. For sign-off accuracy use
``constraints/func.sdc`` with the netlist and SPEF, which stay the full
timing view of these pins. ``test_mode`` and ``scan_en`` have no arcs,
because func holds them constant. They are timed by ``shift.sdc`` and
``capture.sdc``.
Sign-off covers the modes func, shift and capture at three corners, slow
(1.08 V, 125 C, I/O at 3.0 V), typical (1.2 V, 25 C, I/O at 3.3 V) and fast
(1.32 V, -40 C, I/O at 3.6 V).

What is open
------------

The chip is not signed off. The sign-off run of release 1.6 (runs record
*Release 1.6: the core ring's TopMetal2 lines 5.0 um apart*) ended SIGNOFF
OPEN
with 26 checks passing. DRC and LVS are clean, no net
is over the antenna ratio, no register clock pin is over the clock-slew
limit, and hold is met in every mode at every corner. Setup is met
everywhere but at the flash read capture in func at the slow corner,
which misses the interface's tREA of 16 ns by 0.307 ns (section Flash
pins at the board load). Its worst slacks, with
extracted parasitics and 5% on-chip variation, are:

======= ======== ======== ======== ======== ======== ========
mode    setup,   setup,   setup,   hold,    hold,    hold,
        slow     typical  fast     slow     typical  fast
        (ns)     (ns)     (ns)     (ns)     (ns)     (ns)
======= ======== ======== ======== ======== ======== ========
func    -0.307   +1.652   +1.862   +0.337   +0.220   +0.116
shift   +2.708   +4.778   +4.927   +0.337   +0.220   +0.118
capture +2.898   +4.146   +4.496   +0.337   +0.167   +0.050
======= ======== ======== ======== ======== ======== ========

- The bidirectional pads' outside pins carry the 10 pF board load and the
  pad's own 0.37 pF, 10.39 pF in all, beyond the end of the kit's tables at
  10 pF (section Flash pins at the board load).
- The routing check counts the 81 pad nets as above Metal5 because of the
  pads' own TopMetal2 pins, which is a fault of the check. No routed wire is
  above Metal5.
- The core clock's worst setup in func at the slow corner is +0.365 ns;
  the -0.307 ns above is the flash read capture alone.
- Capture mode has not been simulated at gate level, and the shift
  simulation has no cell delays.
- Power has not been reported per supply, so the split between VDD and
  IOVDD is not known, nor the power at the slow and fast corners. The IR
  analysis leaves out the pads, bond wires and package, and current density
  is not checked.
- The Liberty models time 79 of the 81 signal pins, the flash pins as
  one-cycle bounds without on-chip variation (section Hand-off views).
