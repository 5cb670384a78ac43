Interface
=========

Lamphun-SSRC is seen from outside through 81 signal pads and 12 supply pads.
The instrument sends frames into the ingest port, six NAND columns hang on the
flash port, the ground equipment reads recordings from the playback port, and
a host controls everything through 16-bit registers on the SPI port. This page
gives what is seen at those pins and registers, fully enough to verify from.
Inside the core, the microarchitecture page is binding.

Pads
----

Every output is specified into 10 pF, and times are at the pins. "Reset" is
the value while ``rst_n`` is low and until the logic behind the pad drives it
otherwise. The flash pins are timed against the strobes, as given under
`Flash port`_.

================ = ==== ===== ================== ==================== =========================== ===================================== ==========
pads             n side dir   cell               clock                function                    timing at the pin                     reset
================ = ==== ===== ================== ==================== =========================== ===================================== ==========
``fl_io0[7:0]``  8 W    inout ``IOPadInOut30mA`` WE#, RE#             data bus of column 0; scan  `Flash port`_                         not driven
                                                                      outputs in test mode
``fl_io1[7:0]``  8 W    inout ``IOPadInOut30mA`` WE#, RE#             data bus of column 1        `Flash port`_                         not driven
``fl_ce_n[1:0]`` 2 W    out   ``IOPadOut30mA``   WE#                  CE# of columns 0 and 1      `Flash port`_                         high
``fl_cle``       1 W    out   ``IOPadOut30mA``   WE#                  command latch, all columns  `Flash port`_                         low
``fl_ale``       1 W    out   ``IOPadOut30mA``   WE#                  address latch, all columns  `Flash port`_                         low
``fl_we_n``      1 W    out   ``IOPadOut30mA``   ``clk_flash_we``     write strobe, all columns   forwarded strobe, 25.42 ns cycle      high
``fl_re_n``      1 W    out   ``IOPadOut30mA``   ``clk_flash_re``     read strobe, all columns    forwarded strobe, 25.42 ns cycle      high
``fl_wp_n``      1 W    out   ``IOPadOut30mA``   ``clk_flash``        write protect, all columns  changes only between operations; low  low
                                                                                                  while the flash engine is in reset
``fl_rb_n``      1 W    in    ``IOPadIn``        none                 wired ready/busy of all     open drain, pulled up on the board
                                                                      six columns
``fl_io2[7:0]``  8 S    inout ``IOPadInOut30mA`` WE#, RE#             data bus of column 2        `Flash port`_                         not driven
``fl_io3[7:0]``  8 S    inout ``IOPadInOut30mA`` WE#, RE#             data bus of column 3        `Flash port`_                         not driven
``fl_ce_n[3:2]`` 2 S    out   ``IOPadOut30mA``   WE#                  CE# of columns 2 and 3      `Flash port`_                         high
``fl_io4[7:0]``  8 E    inout ``IOPadInOut30mA`` WE#, RE#             data bus of column 4; scan  `Flash port`_                         not driven
                                                                      inputs in test mode
``fl_io5[7:0]``  8 E    inout ``IOPadInOut30mA`` WE#, RE#             data bus of column 5        `Flash port`_                         not driven
``fl_ce_n[5:4]`` 2 E    out   ``IOPadOut30mA``   WE#                  CE# of columns 4 and 5      `Flash port`_                         high
``rst_n``        1 E    in    ``IOPadIn``        none                 chip reset, active low      asynchronous, low for 100 ns or more
``test_mode``    1 E    in    ``IOPadIn``        none                 selects shift and capture   static, low in function
``scan_en``      1 E    in    ``IOPadIn``        none                 shift (high) or capture     changes only while ``clk`` is stopped
                                                                      (low) in test mode          low; low in function
``irq``          1 E    out   ``IOPadOut16mA``   ``clk_core``         interrupt, active high      level, asynchronous to the host       low
``clk``          1 N    in    ``IOPadIn``        own                  core clock, test clock      118 MHz in function, 100 MHz in
                                                                                                  test, duty 45 to 55%
``in_clk``       1 N    in    ``IOPadIn``        own                  ingest clock                100 MHz, duty 40 to 60%
``in_data[3:0]`` 4 N    in    ``IOPadIn``        ``in_clk`` rise      ingest nibbles              changes 0 to 4.5 ns after a rise
``in_valid``     1 N    in    ``IOPadIn``        ``in_clk`` rise      ingest nibble qualifier     as ``in_data``
``pb_clk``       1 N    out   ``IOPadOut30mA``   ``clk_playback_out`` forwarded playback clock    16.948 ns, 50% duty                   low
``pb_data[3:0]`` 4 N    out   ``IOPadOut30mA``   ``pb_clk`` rise      playback nibbles            valid 7.5 ns before the next rise,    low
                                                                                                  changes no earlier than a rise
``pb_valid``     1 N    out   ``IOPadOut30mA``   ``pb_clk`` rise      playback nibble qualifier   as ``pb_data``                        low
``spi_sclk``     1 N    in    ``IOPadIn``        own                  SPI clock                   10 MHz at most, high and low 50 ns
                                                                                                  or more
``spi_cs_n``     1 N    in    ``IOPadIn``        ``spi_sclk``         SPI select, active low      `SPI port`_
``spi_mosi``     1 N    in    ``IOPadIn``        ``spi_sclk`` fall    SPI data in                 changes 0 to 40 ns after a fall
``spi_miso``     1 N    out   ``IOPadOut16mA``   ``spi_sclk`` fall    SPI data out                valid 40 ns before the next rise      low
================ = ==== ===== ================== ==================== =========================== ===================================== ==========

That is 24 signal pads on the west side, 18 on the south, 22 on the east and
17 on the north. The supply pads are a VDD and a VSS core pad near the middle
of every side, IOVDD on the west and east sides and IOVSS on the south and
north sides.

``fl_rb_n`` is the wired ready/busy of all six columns and needs a pull-up on
the board. It is synchronised inside and has no timing at the pin.
``spi_miso`` is always driven, so the chip must be the only device on its
MISO line.

Clocks and resets at the pins
-----------------------------

``clk`` is the core clock in function (8.474 ns) and the test clock in
``shift`` and ``capture`` (10 ns). ``test_mode`` selects between them and must
not change while the chip is in use. ``scan_en`` may change only while the
tester holds ``clk`` low and stopped, so that no clock multiplexer sees a
partial pulse.

``rst_n`` resets the whole chip asynchronously. Each clock domain leaves
reset on the second rising edge of its own clock after ``rst_n`` rises, so
the first transfer that a port takes is on the third edge. The SPI port is
the exception: it leaves reset on the first falling edge of ``spi_cs_n``
after ``rst_n`` rises, and a transfer that was under way when ``rst_n`` rose
is ignored. After ``rst_n`` the bad-block map is cleared first, then the
flash engine resets all six columns (FFh), and ``STATUS`` shows idle only
when both are done (see the register notes). The soft resets of single
domains are under ``SOFT_RESET`` and in `Where requests meet`_.

``in_clk`` may be absent, for example while the instrument is off. If it has
not run since ``rst_n``, the ingest domain stays in reset, a recording takes
no frames, and its stop writes one stripe with no frame data.

Ingest port
-----------

The instrument sends a nibble stream on ``in_data[3:0]``, qualified by
``in_valid`` and sampled on the rising edge of ``in_clk``. Bit 3 is the most
significant, and the high nibble of each byte comes first. A frame on the
stream is the 32-bit attached sync marker 0x1ACFFC1D followed by
``FRAME_LEN`` bytes. The marker is found at any nibble offset, and after a
frame the search starts again at the next nibble. Nibbles sampled with
``in_valid`` low are not part of the stream.

====================================== ====================================
parameter                              value at the pins
====================================== ====================================
``in_clk`` period                      10.0 ns
change of ``in_data`` and ``in_valid`` 0 to 4.5 ns after an ``in_clk`` rise
setup to the next rise                 5.5 ns, what remains of the period
====================================== ====================================

The deframer follows the frames on the stream at all times, with
``FRAME_LEN`` outside recordings and the recording's length during one.
Frames are taken only while recording: a frame is taken if its marker comes
while frames are taken, and a frame already under way when taking starts is
discarded whole, at every start. Frames that arrive at any other time,
stopping included, are discarded and not counted. ``FRAME_LEN`` must match
the stream, since a marker pattern inside the data of a frame of another
length can be taken for a marker. A frame that is cut after
its first word while recording is padded with zero words to its full length,
recorded, and counted in ``LOST_FRAMES``. That happens when the clock-crossing
FIFO fills during the frame, when the ingest domain is reset during the frame,
and to the frame in progress when recording stops. A frame whose first word
is not complete when recording stops is dropped and not counted. A frame
whose first word finds the FIFO full is not recorded at all and is counted
in ``LOST_FRAMES`` too. The port takes up to 50 MB/s, and sustained
recording is 40 MB/s for an input of 40 MB/s. Above that, frames beyond
what the flash can take are lost this way, and since padded frames take
flash time too, fewer than 40 MB/s of whole frames can be recorded.

Playback port
-------------

The chip drives the forwarded clock ``pb_clk`` (the core clock divided by two,
50% duty) while the playback domain is out of reset, and holds it low while
the domain is in reset. ``pb_data[3:0]`` and ``pb_valid`` change just after a
rising edge of ``pb_clk`` and are sampled by the receiver on the next rising
edge. As the domain leaves reset with words held, ``pb_data`` can show the
marker's first nibble, with ``pb_valid`` low, from the edge before
``pb_clk``'s first rise. Each frame leaves as the sync marker 0x1ACFFC1D followed by its
``FRAME_LEN`` bytes, high nibble first, with ``pb_valid`` high on every
nibble of the marker and the frame. Frames may be separated by cycles with
``pb_valid`` low.

=============================== ======================================
parameter                       value at the pins
=============================== ======================================
``pb_clk`` period               16.948 ns, high and low 8.474 ns
data valid before the next rise 7.5 ns, so data settles within 9.45 ns
                                of the launching rise
data change after a rise        0 ns or later
=============================== ======================================

Flash port
----------

The six columns share the strobes: ``fl_cle``, ``fl_ale``, ``fl_we_n`` and
``fl_re_n`` go to all of them, ``fl_ce_n[k]`` selects column ``k`` and
``fl_io<k>[7:0]`` is its own data bus. A bus operation addresses any set of
columns together, and each selected column receives its own address and data
bytes in the same strobe cycles.

Every bus cycle lasts three core cycles (25.42 ns) and starts with a rising
edge of ``clk_flash``. CE#, CLE, ALE and write data change at the start of a
cycle. In a write cycle WE# is low for the first 12.71 ns and high for the
rest, and in a read cycle RE# does the same. Read data is captured at the
start of the next cycle, 25.42 ns after RE# falls.

Between cycles the engine keeps these rules:

- CE# falls at least one bus cycle before the first strobe of an operation and
  rises no earlier than the cycle after the last.
- Two idle cycles follow the last address cycle of a program, ahead of the
  first data cycle (tADL).
- Three idle cycles separate the 70h cycle from the status read cycle (tWHR).
- After a read cycle, WE# and our data drivers stay off for four idle cycles
  (tRHW and tRHZ).
- Our data drivers are off in every cycle in which the flash may drive.

The operations on the bus are:

================== ===================================================
operation          bus cycles
================== ===================================================
reset              FFh to all six columns, then wait for ``fl_rb_n``
program            80h, column address low and high, row address
                   three bytes ``{block, page}`` low first, two idle,
                   2,048 data bytes, one idle while the header is
                   loaded, 64 spare bytes, 10h, or 15h for cache
                   program, chosen per column
read page          00h, five address bytes, 30h, wait for ``fl_rb_n``,
                   one idle, 2,112 read cycles (64 for a header
                   probe at column 2,048)
change read column 05h, two column bytes, E0h, then read cycles
erase              60h, three row bytes, D0h
read status        70h, three idle, one read cycle
================== ===================================================

The status byte follows the usual NAND layout: bit 0 the last program or
erase failed, bit 1 the previous page of a cache program failed, bit 5 the
array is ready, bit 6 the column takes commands, bit 7 not write protected.
``fl_wp_n`` is ``CONFIG`` bit 0.

The flash part must meet the limits below with the bus cycles above. The
testbench's flash model checks every one of them at its pins and drives read
data ``tREA`` after RE# falls.

===== ============================================ ========= ====================
limit meaning                                      required  chip gives
===== ============================================ ========= ====================
tWC   WE# cycle                                    >= 25 ns  25.42 ns
tWP   WE# low                                      >= 12 ns  12.71 ns
tWH   WE# high                                     >= 10 ns  12.71 ns
tDS   data, CLE, ALE valid before WE# rises        >= 10 ns  12.71 ns
tDH   data, CLE, ALE held after WE# rises          >= 5 ns   12.71 ns
tCS   CE# low before WE# rises                     >= 20 ns  38.13 ns
tCH   CE# held after WE# rises                     >= 5 ns   12.71 ns
tRC   RE# cycle                                    >= 25 ns  25.42 ns
tRP   RE# low                                      >= 12 ns  12.71 ns
tREH  RE# high                                     >= 10 ns  12.71 ns
tREA  RE# fall to read data valid                  <= 16 ns  15.6 ns (see below)
tADL  last address WE# rise to first data WE# rise >= 70 ns  76.27 ns
tWHR  WE# rise to RE# fall (status)                >= 80 ns  88.98 ns
tRHW  RE# rise to WE# fall                         >= 100 ns 114.40 ns
tRHZ  RE# rise to our drivers on                   >= 100 ns 114.40 ns
tWB   confirm WE# rise to ``fl_rb_n`` valid        <= 100 ns status read later
===== ============================================ ========= ====================

The routed chip of release 1.6 meets tREA of 16 ns at the typical and fast
corners, but at the slow corner only up to 15.6 ns: its sign-off misses the
16 ns by 0.307 ns, into the read and status registers. Sustained recording
at 40 MB/s needs tPROG of at most 150 us, since a stripe fills in 204.8 us
and its bus operation and status read take 54.26 us. Slower parts lose
frames, counted in ``LOST_FRAMES``.

The testbench's flash model supports cache program and uses tPROG 140 us,
tR 25 us, tBERS 2 ms, tRST 5 us and a cache busy time (tCBSY) of 2 us after
15h. It also requires that a page is programmed at most once between erases. A replay writes page ``p`` of a fresh
block while its lower pages stay erased, so the part must allow the pages of
a block to be programmed out of order.

In test mode ``fl_io4[7:0]`` are the scan inputs of chains 0 to 7 and
``fl_io0[7:0]`` their outputs, and the other flash pins hold their reset
values.

SPI port
--------

The SPI port is a mode 0 slave (SCLK idle low, data sampled on the rising
edge and changed on the falling edge), most significant bit first. Each
transfer is exactly 32 bits with ``spi_cs_n`` low throughout:

===== =======================================================
bits  contents
===== =======================================================
31    1 write, 0 read
30:24 register address
23:16 don't care (turnaround, during which a read is fetched)
15:0  write data, or read data on ``spi_miso``
===== =======================================================

``spi_miso`` is low outside bits 15:0 of a read. A transfer cut short by
``spi_cs_n`` rising is discarded: nothing is written. A write takes effect
in the core after its 32nd SCLK rise and at most 12 core cycles after
``spi_cs_n`` rises. ``spi_cs_n`` must stay high for at least 200 ns between
transfers.

A read takes the register's value in one core cycle between the 8th and the
16th rising edge of SCLK. A register that changes in that window may be read
before or after the change.

======================================== ==============================================
parameter                                value at the pins
======================================== ==============================================
SCLK period                              100 ns or more, high and low 50 ns or more
``spi_cs_n`` fall to the first SCLK rise 50 ns or more
last SCLK fall to ``spi_cs_n`` rise      50 ns or more
``spi_cs_n`` high between transfers      200 ns or more
``spi_mosi`` change                      0 to 40 ns after SCLK falls
``spi_miso`` valid                       within 10 ns of SCLK falling, so 40 ns
                                         before the next rise, held until the next fall
======================================== ==============================================

Registers
---------

All registers are 16 bits on a 7-bit address. Unlisted addresses and bits
read 0 and ignore writes. Access: RW read and write, RO read only, W1 write 1
to act (reads 0), W1C write 1 to clear. The reset value is the one after
``rst_n``. No soft reset changes a register or a counter.

======= ================== ===== ====== ======== =====================================
address name               bits  access reset    function
======= ================== ===== ====== ======== =====================================
0x00    ``ID``             15:0  RO     0x55C1   chip identity
0x01    ``COMMAND``        0     W1     0        start recording
\                          1     W1     0        stop recording
\                          2     W1     0        start playback
\                          3     W1     0        stop playback
\                          4     W1     0        start erase
0x02    ``STATUS``         0     RO     0        recording, including the block
                                                 search of the start
\                          1     RO     0        stopping, waiting for the last
                                                 program statuses
\                          2     RO     0        playing
\                          3     RO     0        erasing
\                          4     RO     0        idle
\                          5     RO     1        bad-block map clear in progress
0x03    ``SOFT_RESET``     0     RW     0        holds the ingest domain in reset
\                          1     RW     0        holds the playback port in reset
\                          2     RW     0        holds the flash engine in reset
\                          3     W1     0        resets the SPI shift logic once
0x04    ``FRAME_LEN``      11:2  RW     0x03FC   frame length in bytes after the sync
                                                 marker, 16 to 4,092; bits 1:0 read 0
0x05    ``CONFIG``         0     RW     0        write enable, ``fl_wp_n`` high
0x06    ``REC_BLOCK``      11:0  RW     0        first block of a recording
0x07    ``ERASE_FIRST``    11:0  RW     0        first block to erase
0x08    ``ERASE_LAST``     11:0  RW     0        last block to erase
0x09    ``IRQ_ENABLE``     6:0   RW     0        enables of the ``IRQ_STATUS`` bits
0x0A    ``IRQ_STATUS``     0     W1C    0        recording ended
\                          1     W1C    0        playback ended
\                          2     W1C    0        erase ended
\                          3     W1C    0        program failure
\                          4     W1C    0        frame lost or padded at ingest
\                          5     W1C    0        stripe unrecoverable in playback
\                          6     W1C    0        erase failure
0x0B    ``PROGRAM_FAILS``  15:0  RO     0        failed program statuses, one per
                                                 column and page
0x0C    ``LOST_PAGES``     15:0  RO     0        pages left as erasures in recording
0x0D    ``LOST_FRAMES``    15:0  RO     0        frames lost or padded at ingest
0x0E    ``CORRECTED``      15:0  RO     0        512-byte sectors of the columns
                                                 used whose single error, in data
                                                 or check word, was corrected in
                                                 playback; headers not counted
0x0F    ``ERASED_COLUMNS`` 15:0  RO     0        column pages erased in playback
0x10    ``UNRECOVERABLE``  15:0  RO     0        stripes with more than two erasures
0x11    ``STRIPES_LO``     15:0  RO     0        stripes written by the last
                                                 recording, bits 15:0
0x12    ``STRIPES_HI``     7:0   RO     0        bits 23:16, as held by the last read
                                                 of ``STRIPES_LO``
0x13    ``FAIL_COLUMNS``   5:0   W1C    0        bit ``c`` is set by every failed
                                                 program status of column ``c``
\                          10:8  RO     0        column of the latest failed program
                                                 status
0x18 +c ``REC_FIRSTc``     11:0  RO     0        first block of column ``c`` (0 to 5)
                                                 in the last recording
0x20 +c ``PB_BLOCKc``      11:0  RW     0        first block of column ``c`` (0 to 5)
                                                 for playback
0x26    ``PB_STRIPES``     15:0  RW     0        stripes to play back, 0 for all up
                                                 to the one marked last
0x27    ``PB_ERASE_MASK``  5:0   RW     0        columns treated as erased in
                                                 playback
0x30    ``BADMAP_ADDR``    11:0  RW     0        block
\                          14:12 RW     0        column
0x31    ``BADMAP_DATA``    0     RW     0        the block at ``BADMAP_ADDR`` is bad;
                                                 a write sets or clears it
======= ================== ===== ====== ======== =====================================

After ``rst_n``, ``STATUS`` reads 0x0020 while the map is cleared (256 core
cycles), 0 while the columns are reset, and 0x0010 from then on. ``irq`` is
high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, one core cycle after
the bit changes.

``FAIL_COLUMNS`` came with release 1.2, and release 1.1 reads 0 at 0x13.

The counters (0x0B to 0x10) count from ``rst_n``, stop at 0xFFFF and are
cleared by ``rst_n`` alone. The stripe count is cleared when a recording
starts and then counts the stripes whose statuses have all returned.
``REC_FIRST0`` to ``REC_FIRST5`` are loaded when every column has found its
first block, and a column that found none shows ``REC_BLOCK``. A read of
``STRIPES_LO`` copies bits 23:16 of the count into ``STRIPES_HI``, so the
pair is read low first, and ``STRIPES_HI`` changes at no other time.

``STATUS`` bit 4 (idle) is set when the flash engine is out of reset, has
finished its column reset, and no recording, stop, playback, erase or map
clear is in progress. The start bits of ``COMMAND`` act only while it is set.
The soft resets of the ingest domain and the playback port do not clear it.

A ``FRAME_LEN`` write outside 16 to 4,092 is ignored, and a legal one drops
bits 1:0 (a write of 1,022 stores 1,020). A recording uses the value at its
start, and so does a playback. A ``BADMAP_ADDR`` column of 6 or 7 makes
``BADMAP_DATA`` read 0 and ignore writes. A ``COMMAND`` write with more than
one bit set, unlisted bits included, is ignored.

``BADMAP_DATA`` reads a copy that the allocator fetches from the map after
every change of ``BADMAP_ADDR`` and after every write to the map. The fetch
waits behind the allocator's block searches and erase queries, so the copy
is current within a few core cycles while ``STATUS`` shows idle. During a
recording or erase it may still show the bit before the last address change
or map write (see `Where requests meet`_).

Operations
----------

Start recording
   Needs ``CONFIG`` bit 0 set. Each column starts at its first good block at
   or above ``REC_BLOCK``, page 0, and ``REC_FIRSTc`` reports it. The blocks
   used must have been erased. ``STATUS`` shows recording from the command
   on, but frames are taken only once every column has found its first and
   its next good block. The search reads one map word for every 16 blocks
   it passes, so it is short on a clean map and longest where a column has
   long runs of bad blocks. If a column has no good
   block at or above ``REC_BLOCK``, nothing is recorded, and the recording
   ends at once with ``IRQ_STATUS`` bit 0. If a column has a first good
   block but no good block after it, the recording ends at once as a stop
   does: one stripe with no frame data, marked last, is written, and
   ``IRQ_STATUS`` bit 0 is set. Otherwise the recording runs until stop
   recording or the end of a column's blocks. A column must always hold a
   good block after its current one, for a replay, so when a column enters
   a block after which no good block is left, at a block change or by a
   replay, the recording ends there as a stop does, and a column's last
   good block holds one stripe, or, when a replay entered it, the replayed
   stripe and the last one.

Stop recording
   Acts only once frames are being taken, so a stop written during the
   block search of the start is ignored. It takes effect at once at the
   ingest port, where the frame in progress is
   padded and counted. The current stripe is padded with zero words and
   marked last. If it is exactly full, it is marked last while its header
   has not yet crossed the bus, and otherwise one more stripe of padding,
   with valid words 0, is written and marked last. ``STATUS`` shows
   stopping until every program status has returned and any closing stripe
   is written. Then ``IRQ_STATUS`` bit 0 is set.

Start and stop playback
   Playback starts at page 0 of ``PB_BLOCK0`` to ``PB_BLOCK5`` and is meant
   to start at a recording's first stripe (``REC_FIRSTc``), because frame
   boundaries are counted from the first stripe played. It ends after the
   stripe marked last, after ``PB_STRIPES`` stripes, or when no header of the
   next stripe can be read, and then sets ``IRQ_STATUS`` bit 1. The copies
   of a stripe's header are the four data columns' and column 5's, which
   holds 0x0F times the header. A data column's header counts as read when
   its check passes and another copy read in the same operation holds the
   same stripe number and fields, or when it is the only copy with that
   stripe number whose check passed. A data column whose copy is
   contradicted counts as erased. A failed page therefore decides a
   stripe's fields only where its copy is the only one that passed, which
   takes three data columns and column 5 lost. When
   ``PB_STRIPES`` ends inside a frame, the marker and the words of that
   frame that the played stripes hold are sent, so the last frame is shorter
   than ``FRAME_LEN``. If no header of stripe 0 can be read, no word is
   sent, stripe 0 is counted in ``UNRECOVERABLE`` with its unreadable
   columns in ``ERASED_COLUMNS``, and ``IRQ_STATUS`` bits 5 and 1 are set.
   A stripe with more than two erasures is sent as zero words, so that
   frames keep their places, and is counted in ``UNRECOVERABLE`` with
   ``IRQ_STATUS`` bit 5.

   Stop playback ends the output at the end of the frame whose first word is
   already on its way to the pins. The port holds up to eight words and the
   reconstructor stops at its own next frame start, so a stop that lands
   within the last few words of a frame at the pins still lets the next
   frame leave whole.

Start erase
   Needs ``CONFIG`` bit 0 set. Erases blocks ``ERASE_FIRST`` to
   ``ERASE_LAST`` on all six columns, skipping blocks marked bad. A failed
   erase marks the block bad and sets ``IRQ_STATUS`` bit 6. ``ERASE_FIRST``
   is read at the start, but ``ERASE_LAST`` is compared before every block,
   so a write during an erase moves its end: the erase stops at the first
   block that is above ``ERASE_LAST`` when its turn comes. With ``ERASE_FIRST`` above ``ERASE_LAST`` nothing is erased.
   The end sets ``IRQ_STATUS`` bit 2.

Program failure
   Every failed program status counts in ``PROGRAM_FAILS``, sets
   ``IRQ_STATUS`` bit 3 and sets the column's bit in ``FAIL_COLUMNS``, whose
   bits 10:8 then give that column. A page that is not replayed counts in
   ``LOST_PAGES``. ``FAIL_COLUMNS`` is set in the same core cycle as
   ``IRQ_STATUS`` bit 3, and like the counters it is cleared by ``rst_n``
   alone. Bits 10:8 read 0 until the first failure, so bits 5:0 tell whether
   there has been one. A write of 1 to bit ``c`` clears only that bit, and
   bits 10:8 are left as they are.

Where requests meet
-------------------

The tables give the outcome wherever two requests can meet on one register,
operation or resource. A register write lands in one core cycle, and the
other side is then either before or after it, as the rows say.

Registers and commands
~~~~~~~~~~~~~~~~~~~~~~

============================================== ============================================
requests that meet                             outcome
============================================== ============================================
an event sets an ``IRQ_STATUS`` bit in the     the bit stays set, and ``irq`` follows it
cycle a W1C write clears it
events that set several ``IRQ_STATUS`` bits    all are taken; their order is free
or counters in one cycle
failed program statuses of several columns in  each counts once in ``PROGRAM_FAILS``, and
one cycle                                      ``IRQ_STATUS`` bit 3 is set once
failed program statuses of several columns in  each sets its own ``FAIL_COLUMNS`` bit, and
one cycle                                      bits 10:8 give the highest-numbered of them
a failed program status of column ``c`` in the bit ``c`` stays set; the write clears the
cycle a write to ``FAIL_COLUMNS`` clears bit   other bits that it names, and bits 10:8 give
``c``                                          column ``c``
a counter increments in the cycle it is        the read returns the value before or after;
read                                           no increment is lost
a recording starts between reads of            ``STRIPES_HI`` keeps the bits copied by the
``STRIPES_LO`` and ``STRIPES_HI``              ``STRIPES_LO`` read, so the pair belongs to
                                               one instant
an SPI write to a register in the same cycle   only ``IRQ_STATUS``, ``FAIL_COLUMNS`` and the
as a hardware update of it                     bad-block map (``BADMAP_DATA``) are written
                                               by both, as in the rows above and below; the
                                               other RW registers have no hardware update
two SPI transfers                              cannot meet in the core: a write lands within
                                               12 core cycles (102 ns) of ``spi_cs_n``
                                               rising, and the next read is fetched after
                                               200 ns of ``spi_cs_n`` high and 8 SCLK
                                               periods
start recording while recording, stopping,     ignored, with no interrupt
erasing or playing
start playback or start erase while            ignored, with no interrupt
recording, stopping, erasing or playing
stop recording during the block search of the  ignored, and the recording goes on; the
start (``STATUS`` bit 0 already set)           host repeats the stop to end it
stop recording in the cycle that a column      one stop, one ``IRQ_STATUS`` bit 0
runs out of good blocks
stop recording when not recording, or a        ignored
second stop while stopping
stop playback when not playing, or in the      ignored; a playback ends once and sets
cycle that playback ends by itself             ``IRQ_STATUS`` bit 1 once
any start while ``SOFT_RESET`` bit 2 is set,   ignored, since idle is clear
or before the column reset that follows a
reset has finished
start recording while ``SOFT_RESET`` bit 0 is  the recording starts and takes frames from
set                                            the first marker after the ingest domain
                                               leaves reset
start playback while ``SOFT_RESET`` bit 1 is   the playback starts and waits, with no word
set                                            lost, until the port leaves reset
start recording or erase with ``CONFIG``       ignored
bit 0 clear
``CONFIG`` bit 0 cleared while recording,      ``fl_wp_n`` stays high until the operation
stopping or erasing                            ends, then follows the register
``CONFIG`` bit 0 written while a bus           ``fl_wp_n`` changes after the operation, and
operation runs in playback or idle             the next operation waits three bus cycles
``BADMAP_DATA`` written while the allocator    both take effect; the host write goes ahead
marks a block bad                              of a mark still queued, so a clear of the
                                               block being marked leaves it bad, and a
                                               clear after the mark is written leaves it
                                               good; which of the two happens is free
``BADMAP_DATA`` read after a change of         while idle, the read returns the new bit; in
``BADMAP_ADDR`` or a map write                 recording or erase it may return the bit
                                               from before, since the fetch waits behind
                                               the block searches and erase queries
``BADMAP_DATA`` access while the map clear     a read returns 0, the map's value after the
runs                                           clear; a write waits until the clear ends,
                                               but cannot meet it, since the clear runs
                                               only after ``rst_n`` and takes 256 core
                                               cycles (2.2 us), less than one SPI transfer
                                               (3.2 us)
``BADMAP_DATA`` access while ``SOFT_RESET``    a write is lost and a read returns 0, since
bit 2 is set                                   the allocator is held in reset; the map
                                               keeps its contents
``BADMAP_DATA`` written while recording or     later searches use the new map; a block
erasing                                        already in use or prefetched stays in use
``PB_ERASE_MASK`` changed while playing        applies from the next stripe whose read
                                               starts after the write
``FRAME_LEN``, ``REC_BLOCK``, ``ERASE_FIRST``, stored at once, used at the next start of
``PB_BLOCKc`` or ``PB_STRIPES`` changed while  the operation that reads them
an operation runs
``FRAME_LEN`` changed outside a recording      the deframer is reset for a few core cycles
                                               and follows the stream with the new
                                               length from the first marker after that,
                                               as when ``SOFT_RESET`` bit 0 is released
``ERASE_LAST`` changed during an erase         the erase ends at the first block above the
                                               new value, as under `Operations`_
============================================== ============================================

Resets in mid-transfer
~~~~~~~~~~~~~~~~~~~~~~

The soft resets act on their own domain only. Registers and counters keep
their values through every one of them.

============================================== ============================================
reset                                          outcome
============================================== ============================================
``SOFT_RESET`` bit 0 set during a frame        the words of the frame in progress that
                                               reached the ingest FIFO are recorded, and
                                               the frame is then padded and counted as
                                               under `Ingest port`_, whether its first
                                               word had reached the core or not;
                                               ``in_data`` is ignored until the domain
                                               leaves reset, and the first marker that
                                               starts on or after that edge is found
``SOFT_RESET`` bit 1 set during output         ``pb_valid`` falls at once and ``pb_clk``
                                               stops low, so the frame is cut at the pins;
                                               the playback waits while the port is held,
                                               and the port keeps the words it holds; the
                                               rest of the cut frame is lost, a frame
                                               whose marker had begun at the pins counts
                                               as cut, and output resumes with the marker
                                               of the next frame
``SOFT_RESET`` bit 2 set during a flash        the operation is cut at the start of a bus
operation                                      cycle, where every CE# rises; the WE# or RE#
                                               pulse already enabled for that cycle still
                                               occurs, with every CE# high, and the strobes
                                               then stay idle; ``fl_wp_n`` is low from the
                                               cut on and follows ``CONFIG`` bit 0 again
                                               once the engine has left reset; the
                                               recording, playback or erase ends with no
                                               interrupt and its last stripe is not
                                               marked; after the reset the engine resets
                                               the columns (FFh) before idle is set; the
                                               bad-block map keeps its contents, but a mark
                                               or host write still queued is lost
``SOFT_RESET`` bit 2 set while playing         the words already in the playback port (up
                                               to eight) are still sent, and the frame at
                                               the pins ends after them
``SOFT_RESET`` bit 2 set while recording       the frame in progress at ingest is
                                               discarded and not counted
``SOFT_RESET`` bit 3 and an SPI transfer       cannot meet: the write lands within 12 core
                                               cycles (102 ns) of ``spi_cs_n`` rising,
                                               before the next transfer may start (200 ns);
                                               the bit resets the SPI shift logic, which
                                               ``spi_cs_n`` high holds in reset anyway, so
                                               the next transfer is served normally
``rst_n`` during an SPI transfer               the transfer is ignored, and the port serves
                                               the first transfer that starts after
                                               ``rst_n`` rises
============================================== ============================================

Shared resources inside the core
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These meetings are not seen at the pins except as the timing of the
operations. They are listed because a testbench that drives the units
directly meets them.

============================================== ============================================
requests that meet                             outcome
============================================== ============================================
the encoder and a column sequencer on one      the encoder is served and the sequencer
page buffer or accumulator port                waits a cycle; the encoder is never refused
two column sequencers                          cannot meet: data column ``k`` has its own
                                               page buffer, column 4 the P and column 5 the
                                               Q accumulators
the parity builder and any other requester     the builder's read waits until no other
                                               requester uses any page buffer, and its
                                               write until the accumulator port it needs
                                               is free
the reconstructor and any other requester      the reconstructor is served last, only when
                                               no page buffer is taken, the builder is not
                                               asking and its accumulator ports are free
the allocator and any other requester          cannot meet: the allocator alone uses the
                                               two bad-block maps and is served in every
                                               cycle that it asks
map writes in one cycle                        the clear sweep first, then a host write,
                                               then the queued marks, lowest column first
allocator searches                             the current blocks of a recording first,
                                               then the next blocks, then an erase query,
                                               and the ``BADMAP_DATA`` fetch last
the stripe manager and the reconstructor on    cannot meet: the reconstructor owns the
the flash engine                               port while playing and the stripe manager
                                               at every other time, and the two operations
                                               exclude each other
============================================== ============================================
