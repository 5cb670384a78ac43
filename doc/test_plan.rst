Test plan
=========

Lamphun-SSRC is tested at the top level by one self-checking testbench,
written from the specification and the interface page by someone other than
the RTL's author, by two small Murphi models of the program-failure protocol,
by the Python reference model, and by the project's own scripts for the
targets that the ``signoff`` command does not measure. This page says what
each of them checks and whether it exists yet. "Exists" means committed to
the repository. The testbench's code is the record of exactly what each run
checks.

Testbench
---------

The testbench in ``tb/``, with the ECOs' patches applied as for the RTL
(``make release-src``), instantiates ``lamphun`` as ``dut`` and drives only
its pins. Around it are an instrument that sends frames on the ingest port, a
flash model for each of the six columns, a playback receiver and an SPI
master. ``signoff run --only design,bench`` builds it with Verilator and runs
it once for each ``+test=NAME``. A run passes when its last line is
``BENCH PASS``, and every run has a watchdog. The runs share a budget of
40 seconds together, since gate-level simulation and mutants repeat them.
The twelve runs below are the most the sign-off command allows.

Every run also checks, throughout:

- the flash model's limits at its pins (interface page, flash port): pulse
  widths, setup and hold of data, CLE, ALE and CE#, tADL, tWHR, tRHW, tRHZ,
  read data driven at tREA, no command or data to a busy column other than
  read status and reset, no page programmed twice between erases, and no
  bus contention between our drivers and the flash;
- every frame that playback returns against the frames the instrument sent,
  and every programmed page against pages the testbench computes itself
  (P, Q, the SEC-DED check words and the header);
- the register outcomes and interrupts that the interface page gives for
  what the run does.

The specification's goals are read from two figures: ``record_mbps`` (at
least 40) from the workload run and ``fail_response_cycles`` (at most 8) from
the data-column failure run.

No run of the sign-off set crosses a block boundary. A column changes
blocks after 64 stripes, which is 13 ms of recording at 40 MB/s and about
20 s of simulation, half the budget of all runs together. The next-block
fields are checked in every header, and moves to a new block are exercised
by the failure runs. The change at page 63 in recording and in playback is
simulated by one more run of the same testbench, ``+test=end_of_block``,
which ``make check-end-of-block`` builds and runs outside the sign-off
command (see the project's own checks below).

The status column gives the state at commit 3efa925 (``signoff run --only
lock,design,bench``). Two runs fail there on purpose: each holds a check
that the interface page asks for and the RTL does not meet, kept in as a
listed miss.

.. list-table::
   :header-rows: 1
   :widths: 14 66 10

   * - run
     - what it checks
     - status
   * - ``+test=workload``
     - Sustained recording at 40 MB/s of 50 whole frames (seven stripes),
       with ``STRIPES_LO`` and ``STRIPES_HI`` read while recording, then a
       playback of the first frames. No frame is lost, no page moves, every
       header has ``L`` = 3 and no page is cache programmed. Prints
       ``FIGURE record_mbps``, the rate of frames recorded with none lost.
       Its activity is the power workload for sign-off.
     - passes
   * - ``+test=fail_data``
     - Recording at 40 MB/s with a program failure on a data column other
       than column 3, so that the fill order changes, and a second failure on
       another column while the first catches up. Checks the replay (CE# of
       the column alone, the same page at the prefetched block, 15h), the
       schedule rules (the failed column filled last in stripe 2, 15h only
       from the catching-up column), the second failure left as an erasure
       (``LOST_PAGES`` 1, no replay), no frame lost, the move records and the
       interrupt. Then plays the recording back with one more column forced
       erased by ``PB_ERASE_MASK``. Prints ``FIGURE fail_response_cycles``,
       counted at the pins as the specification defines (3 or 6).
     - passes
   * - ``+test=fail_parity``
     - Recording at 40 MB/s with a program failure on P. Checks the replay
       from the accumulator, the deferred builds of stripes 2 to 4 (each
       stripe's operation starting only after its data is complete), no frame
       lost, and a playback with Q forced erased, so that the deferred P
       pages are used.
     - passes
   * - ``+test=playback``
     - Playback of a short recording with no, one and two erased columns
       (data and parity), a change of ``PB_ERASE_MASK`` while playing (taken
       from the next stripe), three erased columns (zero words,
       ``UNRECOVERABLE``, interrupt bit 5), all six columns forced erased (no
       header can be read, so stripe 0 is unrecoverable with six erased
       column pages and only zeros leave), stop playback at a frame boundary,
       the end after the last stripe, and start commands refused while
       playing. Checks the playback pins: ``pb_clk``, markers, nibble order,
       ``pb_valid``, and data changing only with a rising edge of ``pb_clk``.
     - passes
   * - ``+test=secded``
     - The flash model flips bits in data sectors of every data column and
       of P, in a check word of Q and in headers, single and double. Single
       errors are corrected, double errors make the column an erasure counted
       in ``ERASED_COLUMNS`` (2), and the frames still come back whole. One
       page has a single error in each of its four sectors, so
       ``CORRECTED``, which counts sectors, must rise by 8 to 10 (eight data
       sectors, and a check word and a header that may count).
     - fails: ``CORRECTED`` rises by 6, since the RTL counts column pages
       with a corrected sector
   * - ``+test=badblock``
     - ``BADMAP`` writes and reads, including a column of 6 or 7; a
       recording whose ``REC_BLOCK`` and block boundaries fall on bad blocks,
       with one column bad for eight blocks so that its search crosses a map
       word (``REC_FIRSTc`` and the next-block fields skip them); a host write
       to the map in the cycles around an allocator mark of the same word,
       with both kept; a start with no good block at or above ``REC_BLOCK`` on
       one column, which ends at once as a stop does (interrupt bit 0, no
       stripe, nothing programmed).
     - passes
   * - ``+test=erase``
     - Erase of a range with bad blocks left out, an erase failure (block
       marked bad, interrupt bit 6), ``ERASE_FIRST`` above ``ERASE_LAST``,
       start erase refused with ``CONFIG`` bit 0 clear, start recording
       refused while erasing, ``fl_wp_n`` held high while erasing after
       ``CONFIG`` bit 0 is cleared, and a recording of 16-byte frames into
       the erased block played back by ``PB_STRIPES``.
     - passes
   * - ``+test=resets``
     - Each reset alone in mid-traffic: ``rst_n`` while recording,
       ``SOFT_RESET`` bit 0 during a frame, bit 1 during playback output,
       bit 2 during a program transfer, bit 3, and ``rst_n`` during an SPI
       transfer. While each lasts, its port takes nothing and its pins hold
       their reset values. After each ends, an access in the first cycle:
       a sync marker starting on the first ``in_clk`` edge the deframer
       samples, a playback resuming at a whole frame, a start command as soon
       as idle is set (and one just before, refused), and an SPI read with
       ``spi_cs_n`` falling right after ``rst_n`` rises.
     - passes
   * - ``+test=spi``
     - Every register's reset value, type and field width; unlisted
       addresses; transfers cut short; transfers 200 ns apart; a write seen
       within 12 core cycles; ``COMMAND`` with two bits set; ``FRAME_LEN`` out
       of range; ``SOFT_RESET`` bit 3; an interrupt cleared by W1C;
       ``spi_miso`` low outside read data.
     - passes
   * - ``+test=stop_closing``
     - Stop recording during the last frame of a stripe (``FRAME_LEN``
       1,024): the frame is padded and counted, its padding ends the stripe,
       which is the only one and is marked last with 2,048 words, ``STATUS``
       shows stopping until every status is back, then interrupt bit 0. A
       second stop while the instrument holds back the frame's last word, so
       that a single zero word ends both the frame and the stripe: the stripe
       again has 2,048 words, and playback sends all eight frames, the last
       padded in its final four bytes only. A third stop in which a page of
       the final stripe fails: the closing stripe is written on all columns,
       and playback reads the moved page and ends after the last stripe.
     - passes
   * - ``+test=closing_any_move``
     - Columns 0 and 5 fail in stripe 0 and the stop comes while stripe 1
       fills, so column 5's move record falls on the header after the last
       stripe and a closing stripe carries it. The pipeline model found this
       case.
     - passes
   * - ``+test=overflow``
     - 40 frames back to back at the full rate of the ingest port (49.8 MB/s
       of payload), above what the flash takes. Frames are lost: the
       recorded frames come in order, each whole or padded with zero words,
       ``LOST_FRAMES`` equals the frames not recorded whole, and interrupt
       bit 4 is raised. ``FRAME_LEN`` written while recording is stored at
       once and not used by the recording. Every frame sent must be in the
       recording, whole or padded.
     - fails: 2 of 40 frames are missing, since the RTL records nothing
       of a frame lost from its first word

Two rows of the interface page's table of requests that meet need an event
in one exact core cycle: a W1C clear in the cycle an event sets the bit, and
a counter read in the cycle it counts. No run places them, since an SPI
access lands only somewhere within 12 core cycles.

Coverage is measured by ``signoff run --only coverage`` over all runs.
``signoff/coverage.toml`` leaves out, with a reason each, the code that no
input at the pins reaches in function: the test-mode arms, the allocator's
unused lookup port, unused state codes and operations that no requester
issues. The figures and what stays uncovered are in the runs record on
coverage.

Murphi models
-------------

The program-failure protocol is model-checked before its RTL is relied on,
at the smallest size at which requests collide. ``make model`` runs both
models with rumur, compiled with ``-O2 -mcx16``, outside CI. Idle fields are
left undefined so that states do not multiply, and a model that runs past
five minutes is cut down, with what it leaves out written here. What they
find, and what their writer had to decide, goes into the specification, and
each counterexample becomes a case in a bench run. The bench has no run
to spare, so such a case joins the run that is closest to it.

.. list-table::
   :header-rows: 1
   :widths: 14 66 10

   * - model
     - what it checks
     - status
   * - messages
     - Columns, flash parts, the bus engine and the stripe manager exchange
       messages (operation, status, failure, replay, move record, slot
       freed), and a message that a state does not expect is an error. Two
       data columns and one parity column, two slots each, stripes numbered
       modulo four. Checks that a slot and the bus have one owner at a time,
       that the page programmed is the page filled, that pages reach a column
       in stripe order and move records land in open headers, and that a
       recording can always stop and close (no deadlock).
     - exists, passes at 28f85d1
   * - pipeline
     - The stripe manager's schedule cycle by cycle with its tables (slots,
       accumulators, cache registers, open headers, move records, prefetched
       blocks), and only the stalls and bypasses the specification states.
       A timed variant fires events at their times and makes an encoder
       stall an error. Checks the rules of the recording schedule, including
       the replay condition, deferred builds and one record a header, and
       that a playback following the move records finds every kept page.
     - exists, passes at 28f85d1
   * - findings
     - None recorded yet. The writer's decisions and any counterexample will
       be entered in the specification's recording section.
     -

Reference model
---------------

The Python reference model in ``model/`` computes GF(2^8) parity, SEC-DED
check words, page and header layouts, the deframing of a nibble stream,
page-level recording with replay records and the closing stripe, and
playback navigation with the rebuilding of erased columns. It generated the inputs in
``tests/cases/`` (deframing, erasure, pages, SEC-DED). ``make check-model``
runs its tests in ``tests/model/``.

.. list-table::
   :header-rows: 1
   :widths: 30 60 10

   * - item
     - what it checks
     - status
   * - ``model/``
     - the formats of the microarchitecture page, as executable reference
     - exists
   * - ``tests/cases/``
     - generated vectors for the model's tests; the testbench computes its
       expected pages itself and does not read them
     - exists
   * - ``tests/model/``
     - the model against hand-worked cases (a known Q byte, a single-bit
       syndrome, an erased page reading as uncorrectable)
     - planned

The project's own checks
------------------------

``signoff`` covers function, equivalence, crossings, timing in every mode,
electrical rules, the layout, the power grid and static IR of the recording
case, DRC and LVS. These scripts cover the rest. Each is seen to fail once on
a bad input, and a check that cannot run fails.

.. list-table::
   :header-rows: 1
   :widths: 26 54 10 10

   * - script
     - what it checks
     - bad input it must reject
     - status
   * - ``scripts/check_floorplan.tcl`` (``make ci-floorplan``)
     - on the placed design in CI: die and core square, the 300 x 300 um
       keep-out as a hard blockage with nothing in it, pin sides as on the
       interface page, macros in R0 or MX in pin-to-pin pairs, channels of
       80 um or more, signals on Metal1 to Metal5, eight chains within 2% in
       falling phase order, none ending on a synchroniser's first stage
     - a tampered database (``build/flow/bad/tamper.tcl``)
     - passes in CI
   * - ``scripts/check_flow.tcl`` (``make ci-flow``)
     - in each mode on the placed design: no unconstrained endpoint, no
       constraint that matches nothing, no macro on a blockage, no
       unconnected supply
     - the keep-out overlap of page buffer 1 (F7) failed it
     - passes in CI
   * - ``make check-hold-share``
     - hold buffers (cells named ``hold*``) under 8% of the standard-cell
       area
     - 5,948 added hold buffers (``make check-layout-faults``)
     - 0.23% on the routed database (``runs/first_signoff.rst``)
   * - ``make check-clock-spread``
     - the four group trees' mean insertion delays within 100 ps of each
       other in ``func`` at every corner
     - four delay cells after group 2's multiplexer
     - fails on the routed database: 655, 550 and 469 ps, the group 3 tree
       late (``signoff/pending``); it passed on the hold-repaired database of
       the 69-step core (65, 59 and 81 ps)
   * - ``make check-scan``
     - gate-level shift of patterns through every chain on a netlist,
       against the chain map, with the four staggered clocks (Verilator from
       three starts, and Icarus from X for the pattern)
     - a cut chain, and two flops out of the map's order
       (``make check-function-faults``)
     - passes on the placed, hold-repaired and final netlists
       (``runs/scan_shift.rst``, ``runs/first_signoff.rst``)
   * - ``make check-reset``
     - a short four-state simulation (Icarus) of the synthesized netlist in
       which no control output (CE#, CLE, ALE, WE#, RE#, WP#, the data
       enables, ``pb_clk``, ``pb_valid``, ``spi_miso``, ``irq``) is unknown
       after reset
     - a CE# flop whose reset is tied off
     - passes (``runs/reset_check.rst``)
   * - ``make check-utilization``
     - 53% (within 2 points) of the core less the keep-out, square core,
       nothing in the keep-out
     - a cell in the keep-out, a shrunk core
     - passes: 52.62% on the routed database of the 71-step core (55.5% on
       the 69-step core, ``runs/core_71.rst``)
   * - ``make check-shift-ir``
     - static IR at 1.25 times the shift power (vectorless activity), fed at
       the eight core pads, against 2% per rail, with the recording case
       beside it as an estimate
     - the west pad pair's straps removed
     - passes: 3.87 mV of 24 mV on the routed database
       (``runs/first_signoff.rst``)
   * - ``make check-route-layers``
     - no routed signal or clock wire above Metal5; stands in for the
       sign-off routing check's ``top_layer`` item, which counts the pad
       nets by their TopMetal2 pins
     - one net's wire moved to TopMetal1 (``make check-layout-faults``)
     - passes on the routed database (61,274 nets)
   * - ``make check-end-of-block``
     - the testbench built with Verilator from the release's RTL and
       testbench (``build/release/src``), run
       with ``+test=end_of_block``: 1,050 frames of 1,020 bytes (131
       stripes) at 40 MB/s with column 0's program of page 63 failing. The
       replay fills block 17, so column 0 must enter block 18 at stripe 64
       and block 19 at stripe 128. Every page is checked against the
       walk of the recording, and a playback of the whole recording must
       give every frame back
     - control mutant 100 of the stripe manager, the ``entered`` flags kept
       at a block change (``make check-end-of-block-fault``)
     - passes (``runs/end_of_block.rst``), and fails on the mutant at
       stripe 128

   * - ``make check-fail-columns``
     - ``+test=fail_columns`` on the release's RTL: ``FAIL_COLUMNS`` after
       ``rst_n``, a failure on each column with bits 10:8 checked after
       each, W1C on bits 5:0 alone, a clearing write landing one cycle
       before, in and after the cycle of a failure (timed at the pins from
       ``irq``), columns 4 and 5 failing in one status read, and the soft
       resets
     - the frozen RTL without ECO 1's patch, where 0x13 reads 0 (shown at
       release 1.2, ``runs/eco1.rst``)
     - part of ``make signoff``
   * - ``make check-fail-columns-gates``
     - the same run on the routed netlist, with cell models from the kit's
       Liberty as ``make check-scan`` makes them, from one start
     - release 1.1's netlist (shown at release 1.2)
     - part of ``make signoff``
   * - ``make check-badmap-read``
     - ``+test=badmap_idle_read``: column 0 bad over its lowest 160 map
       words, a recording start that fails at once (``REC_BLOCK`` 4,095 with
       column 3's last block bad), then a new ``BADMAP_ADDR`` while idle:
       ``BADMAP_DATA`` must return the new bit, ``STATUS`` idle, only
       ``IRQ_STATUS`` bit 0 set and no page programmed. Sign-off counts it
       for coverage and mutants
     - mutant 13 of the sign-off draw, which starts the allocator's unused
       lookup at every recording start (checked by hand, not in a target)
     - part of ``make signoff``
   * - ``make check-eco2``
     - the six runs of ECO 2's repairs (below) on the release's RTL
     - release 1.2's RTL (``make check-eco2-fault``): each run must fail
       there, first with the message that its repair removes
     - part of ``make signoff`` and of CI
   * - ``make check-runs-gates``
     - the same six runs and ``badmap_idle_read`` on the routed netlist,
       three at a time, with cell models from the kit's Liberty as ``make
       check-fail-columns-gates`` has them, from one start;
       ``test_mode_entry`` checks the pins and the return to function
       there, since the netlist holds no assertion
     - release 1.2's RTL synthesised by the flow's synthesis
       (``make check-eco2-gates-fault``): each run but ``test_mode_entry``,
       whose repair changes no gate, must fail there first with the message
       that its repair removes
     - part of ``make signoff``
   * - ``make check-formal``
     - proofs by k-induction on the release's RTL (``formal/frame_len_start``):
       the stripe manager's recording status rises only in the cycle after
       a start command, and, with register writes two or more core cycles
       apart, the register file's latched frame length equals ``FRAME_LEN``
       wherever the status rises and the length is not being loaded anyway.
       Together they show that survivor 4 of the mutant draw changes
       nothing; the spacing of the SPI port's writes is assumed from the
       interface's SCLK limit
     - ``make check-formal-fault``: an erase command that also starts a
       recording, and writes in consecutive cycles, each give a
       counterexample
     - part of ``make signoff`` and, with its bad inputs, of CI

Flat timing across a hierarchy needs no script of its own, since the chip is
one level.

ECO runs
--------

The RTL in ``rtl/`` is locked, so each repair is a patch in ``eco/`` that
``make release-src`` applies with its testbench patch to a copy in
``build/release/src``, which the flow, the bench and sign-off read. ECO 1
added ``FAIL_COLUMNS`` (``eco/fail_columns.patch``), ECO 2 repairs six
faults of release 1.2 (``eco/eco2.patch``) and ECO 3 one of release 1.3
(``eco/eco3.patch``). The sign-off bench keeps the twelve runs above, so
``fail_columns`` and the ECO runs are given to the sign-off command as an
extra bench, which its coverage and mutants count but its bench and
gate-level checks do not run. ``make signoff`` runs them on the release's
RTL (``make check-fail-columns``, ``make check-eco2``, ``make
check-eco3``) and on the routed netlist (``make check-fail-columns-gates``, ``make
check-runs-gates``). ``end_of_block`` takes about half an hour at gate
level, so ``make check-end-of-block-gates`` runs it on the routed netlist
outside ``make signoff``. Each of ECO 2's runs fails on release 1.2's RTL, first
for the reason its repair removes (``make check-eco2-fault``, in CI), and
each that changes gates fails so on release 1.2's synthesised netlist too
(``make check-eco2-gates-fault``). ECO 3's run fails so on release 1.3's
RTL (``make check-eco3-fault``, in CI).

.. list-table::
   :header-rows: 1
   :widths: 14 66 10

   * - run
     - what it checks
     - fails on release 1.2 with
   * - ``+test=replay_header``
     - Parts program in 190 to 210 us and column 0's in 220 to 270 us; 41
       frames recorded at 40 MB/s from ``REC_BLOCK`` 16, with column 0's
       program of stripe 0 failing. Stripe 2 must start to fill before the
       failing status is read. The replay must be the failed page byte for
       byte, header included, equal to columns 1 to 3's header of stripe 0;
       every frame not recorded whole is counted in ``LOST_FRAMES``, and a
       playback from ``REC_FIRSTc`` returns exactly the recorded frames with
       ``CORRECTED``, ``ERASED_COLUMNS`` and ``UNRECOVERABLE`` unchanged.
     - the replay's header has ``L`` 0 where stripe 0 sent 3
   * - ``+test=header_vote``
     - Four stripes recorded; column 0's program of stripe 1 fails and is
       replayed, and the failed page keeps what was sent but for header bits
       28, 64 and 96. The move record in stripe 2 is checked, then the whole
       recording is played back: each stripe comes back as recorded, or as
       zero words counted once in ``UNRECOVERABLE``.
     - stripe 1 sent wrong from stream byte 8,192, nothing counted
   * - ``+test=test_mode_entry``
     - After bring-up, ``clk`` stopped low, ``test_mode`` and ``scan_en``
       high, ``rst_n`` low for 200 ns, then 200 shift edges and 40 capture
       edges at 10 ns. The design's assertions must hold and the flash
       control pins keep their reset values. Then back to function with a
       reset: ``ID``, a 9-frame recording and its playback.
     - the flash engine's phase assertion, 14 test clock edges in
   * - ``+test=playback_reset``
     - A one-stripe recording of 16-byte frames played back five times,
       with ``SOFT_RESET`` bit 1 set 60 to 200 us after the start (twice in a
       frame's marker, three times in its data) and cleared 5 to 40 us
       later. Only the cut frame is lost, output resumes with the marker of
       the next frame, every later frame is whole and in order, and
       ``pb_clk`` and the data pins stay low during the reset.
     - output resumes two frames later than it should
   * - ``+test=deframe_start``
     - Recording starts while the instrument already streams frames at
       40 MB/s whose data hold the pattern 1ACFFC1D: 1,020-byte frames with
       it at a byte offset (started, stopped and started again), and 44-byte
       frames with it at an odd nibble (six starts across a frame). By
       playback, the frame on the wire at the start is discarded whole,
       every later frame is recorded as sent, and ``LOST_FRAMES`` rises only
       for a frame padded at the stop.
     - the recording begins with a frame never sent
   * - ``+test=ingest_reset_first``
     - 16-byte frames at 40 MB/s while 13 writes of ``SOFT_RESET`` bit 0 land
       16 to 92 ns after a frame's first word came in, across the ingest
       FIFO's crossing, the cycle in which the FIFO hands the word over
       included. Each such frame is padded, recorded and counted in
       ``LOST_FRAMES``; the frames around the resets are whole or absent, and
       all others whole and in order.
     - a frame whose first word came in 15.8 ns before the reset is neither
       recorded nor counted

.. list-table::
   :header-rows: 1
   :widths: 14 66 10

   * - run
     - what it checks
     - fails on release 1.3 with
   * - ``+test=header_two_lost``
     - The recording of ``header_vote`` with 40 frames (five stripes),
       played back three times from ``REC_FIRSTc`` with ``PB_ERASE_MASK``
       0x06, 0x0A and 0x0C. Two data columns are then erasures, and the
       probe of stripe 1 finds only column 0's failed page and one good
       data copy, which differ. Each playback must return all 40 frames as
       recorded with ``UNRECOVERABLE`` unchanged and read column 0's
       replayed page.
     - 8 of 40 frames played with mask 0x06, playback ended
