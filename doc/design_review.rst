Design review
=============

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it and had only the requirements and the plan.
They worked concrete cases through it and reported faults they could show,
each with its failing case. Nothing was built or simulated for either review.
A second review of the fixed plan, again by reading only, found five more
cases (S1 to S5). The fixes are in the specification, the interface page and
the microarchitecture page, and each case names the test or run that covers
it: bench runs as ``+test=NAME``, the Murphi models as ``make model``, and the
project's own checks by their scripts.

Status is given for commit 28f85d1, where every bench run passes
(``signoff run --only bench``) and ``make model`` passes, and updated where
a later run covers a case. A case marked "passes" has its covering runs
passing, and one marked "fails" has its covering run failing, with the miss
in ``signoff/pending``. The first full sign-off run is recorded in
``runs/first_signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A program failure at 40 MB/s. The replay held the bus, the next stripe
       waited behind it, and two stripes later every slot and accumulator was
       still busy, so the encoder had nowhere to write for tens of
       microseconds (7.4 KB after a parity failure), far more than the ingest
       FIFO holds. Frames were lost.
     - serious
     - Stripes stream to the flash from the start of their last share. The
       failed column replays at once with cache program, takes the next
       stripes into its cache and is filled last until it catches up. A busy
       parity accumulator is skipped and its page built from the held data
       pages. The specification derives the margins: 16.3 us for a data
       column, 5.5 us for a parity column.
     - ``make model`` (pipeline model); ``+test=fail_data``,
       ``+test=fail_parity``
     - passes: ``fail_data`` and ``fail_parity`` lose no frame; pipeline model passes
   * - R2
     - A scan step from group 0 to group 1 through the planned
       ``sg13g2_dllrq_1`` lockup latch. The latch is open before 10 ns on
       either clock, so group 1 takes the new bit and loses the old one,
       while timing passes. The plan also gave the step from group 3 to
       group 0 30 ns of setup where it has 10.
     - serious
     - Chains visit groups only in falling phase order (3, 2, 1, 0), which
       needs no latch. An unavoidable later-phase step gets an
       ``sg13g2_dlhq_1`` open only during the capturing pulse.
     - ``make check-scan``; ``scripts/check_floorplan.tcl`` in CI
     - passes: every chain shifts on the placed and hold-repaired netlists, each inside its slot
   * - R3
     - The status byte is sampled as RE# rises. A command driven within the
       8-cycle response fights the flash's status byte, which it may drive
       for tRHZ (100 ns), and WE# may not fall within tRHW (100 ns).
     - serious
     - The 8 cycles count to the start of the replay's command cycle (its CE#
       alone, CLE, 80h and the new row address loaded). ``flash_bus`` holds
       WE# and the data drivers until tRHW and tRHZ have passed, 12 core
       cycles after the capture.
     - the flash model's tRHW and tRHZ checks in every run;
       ``+test=fail_data`` prints ``FIGURE fail_response_cycles``
     - passes: response 3 core cycles, tRHW and tRHZ checked in every run
   * - R4
     - ``rst_n`` rises while ``spi_sclk`` is idle. A reset synchroniser on
       ``clk_spi`` would release only on the first two SCLK edges of the next
       transfer, so that word loses two bits, and the port takes a transfer
       while in reset.
     - serious
     - The SPI shift logic is held in reset while ``spi_cs_n`` is high or its
       domain reset is asserted, and released by the falling edge of
       ``spi_cs_n``.
     - ``+test=resets``, ``+test=spi``
     - passes
   * - R5
     - Stripe N's status reports column 1 failed after all six pages of N are
       programmed. Patching N's header changes only the replayed page, so a
       rebuild of another column's header from P comes out wrong.
     - serious
     - An open stripe is one whose headers have not crossed the bus. The
       replay is sent as first transferred, and the move is recorded in stripe
       N+1's headers, which playback follows.
     - ``+test=fail_data`` plays its recording back with one more column
       erased and compares the frames
     - passes
   * - R6
     - Stagger gates with a test enable (``sg13g2_slgcp_1``, ``scan_en`` on
       TE) pass every ``clk_test`` pulse during shift, so all four groups
       shift together at 100 MHz, about four times the planned shift power.
     - serious
     - The four stagger gates are ``sg13g2_lgcp_1`` with no test enable, and
       the counter is not scanned.
     - shift-mode timing in ``signoff run``; ``make check-scan``;
       ``make check-shift-ir``
     - shift simulation and shift IR pass (3.3 mV of 24 mV); shift timing not run on a routed layout
   * - R7
     - All macro signal pins are on one long edge, south in R0 and north in
       MX, so west and east macros face horizontal channels, and the far
       output bit of ``u_page_buf[0]`` was about 775 um from the west band.
     - minor
     - Macros go in pairs pin row to pin row across a shared channel (lower
       MX, upper R0), each channel sized for both pin rows and opening onto
       its band.
     - ``scripts/check_floorplan.tcl`` in CI; the global route
     - superseded by F1: the pairs stand along the south and north edges
   * - R8
     - 27 west pads of 80 um fill a 2,800 um die's pad row exactly, with no
       room for the fillers that supply pads need.
     - minor
     - The pad ring needs a die of at least 2,812 um; the die is 2,900 um,
       set by the core at 53% utilization, with every supply pad between
       I/O fillers.
     - the kit's DRC in ``signoff run``
     - passes for the pad ring: the DRC markers of the first sign-off run
       are density windows only (``runs/first_signoff.rst``)
   * - S1
     - WE# and RE# taken from the gated divide-by-three clock are high for
       one core period (4.24 ns), far shorter than the flash's 12 ns pulse.
     - serious
     - Both strobes are 50% duty from both edges of ``clk_core``, 12.71 ns
       low and high, with write data changing at WE#'s falling edge. The
       constraints declare them as forwarded clocks, and the flash model
       checks pulse widths, setup and hold at its pins.
     - the flash model in every run that uses the flash; func timing in
       ``signoff run`` (pulse width, forwarded clocks)
     - passes in the flash model; sign-off timing not run
   * - S2
     - Column 0 fails in stripe N, so N+2 fills in the order 1, 2, 3, 0.
       Playback cannot know the order and sends the shares as 0, 1, 2, 3.
     - serious
     - The last-filled column ``L`` is in the header, and playback sends the
       shares in the order it gives.
     - ``+test=fail_data`` plays its recording back and compares
     - passes
   * - S3
     - A page of the final stripe fails and is replayed, but no later header
       exists to record the move, so playback reads the failed page. It is
       rebuilt as an erasure, and the stripe loses one column of protection.
     - minor
     - On stop, the engine waits for the last statuses and, if a page of the
       final stripe moved, writes a closing stripe without frame data whose
       headers carry the move.
     - ``+test=stop_closing``
     - passes, with ``+test=closing_any_move`` for a held move record
   * - S4
     - The catching-up column's slot of N+1 is written by N+3's share before
       N+1's program status has returned, so the page is gone if that status
       fails.
     - serious as written
     - The catching-up column is filled last in N+3 and N+4 as well, and no
       share is written into a slot whose page has no program status yet.
     - ``make model`` (pipeline model); ``+test=fail_data`` checks ``L`` in
       the headers of N+2 to N+4
     - passes
   * - S5
     - After a data-column failure, N+2's transfer starts while the good
       columns still program N+1, so they receive data while busy.
     - serious
     - A stripe's transfer starts only after the good columns' previous
       status. N+2 then crosses from 598.1 to 652.1 us and is programmed by
       792.2 us, before N+4 needs its slots at 819.2 us. (The review's 596,
       650 and 790 us leave out the 2 us of cache busy time after the
       replay.)
     - the flash model rejects data sent to a busy column in every run;
       ``+test=fail_data``; ``make model``
     - passes

Changes made while writing the specification
--------------------------------------------

Working the timelines and the pin timing through in detail changed the
architecture in the places below. The requirements ask that such changes get
the same independent review as the plan, which they have not had yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - A parity failure leaves the schedule 56.3 us late for three stripes. A
       failure on another column in that time, replayed, makes the bus later
       still, and the encoder stalls for want of a free slot.
     - serious
     - A failure is replayed only if no column is catching up and the failed
       stripe's operation started at most 12 us late. Any other failure
       leaves its page as an erasure (rule 7). This keeps at least 4.3 us of
       margin in any sequence of failures.
     - ``make model`` (pipeline model, timed); ``+test=fail_data`` adds a
       second failure on another column while the first catches up
     - specified; awaiting review
   * - C2
     - A parity page built later cannot stream behind the encoder, since
       every column's byte ``i`` crosses on the same strobe.
     - serious
     - The stripe's bus operation waits for the deferred build, which must
       finish within 600 core cycles of the stripe's fill end. The closest
       parity-failure margin is then 5.5 us.
     - ``+test=fail_parity``; ``make model``
     - specified; awaiting review
   * - C3
     - With CE# changing at WE#'s falling edge, CE# leads WE#'s rise by
       12.71 ns against tCS of 20 ns. A read captured one bus cycle after RE#
       falls needs a part with tREA of 16 ns or less; at 20 ns it fails by
       about 0.6 ns at the slow corner (estimate from the pad Liberty).
     - serious
     - CE# falls a bus cycle before the first strobe. Two idle cycles cover
       tADL and three cover tWHR. The flash part must have tREA of at most
       16 ns.
     - the flash model's limits in every run; func timing of the flash
       inputs in ``signoff run``
     - specified; awaiting review
   * - C4
     - ``SOFT_RESET`` bit 3 held the SPI shift logic in reset, so the port
       could never take the write that clears it, and only ``rst_n`` could
       recover.
     - serious
     - Bit 3 clears itself and reads 0.
     - ``+test=resets``, ``+test=spi``
     - specified; awaiting review
   * - C5
     - The failure response confirms the good columns' pages with 10h and
       the catching-up column's with 15h in one bus operation, but the
       engine's operation carries a single cache flag.
     - serious as written
     - The confirm is chosen per column.
     - ``+test=fail_data`` (the flash model sees 15h only from the
       catching-up column)
     - specified; awaiting review
   * - C6
     - Two moves can fall on one header, for instance a move without a
       replay and a later replay that both point at the same open stripe,
       and a header holds one record.
     - minor
     - A replay whose record would fall on a taken header is not made, and a
       move without a replay waits one stripe.
     - ``make model`` (pipeline model asserts one record a header)
     - specified; awaiting review

Changes made in the first full pass
-----------------------------------

Taking the chip through the clock tree and routing, and the testbench's new
runs, changed the design in the places below. The floorplan and clock change
(F1, F3) was reviewed again by reading only, against the requirements and
the changed specification, and that review's cases are V1 to V6.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - The macro stacks up the west and east sides left no vertical track
       over 70% of the core's width, and a short global route overflowed by
       81,149 on Metal4 in the column between them.
     - serious
     - Macro pairs along the south and north edges, the bitmap pair on the
       east south pair, placement at density 0.4.
     - the global route of the flow; ``runs/floorplan_rows.rst``; routing
       and drc in ``signoff run``
     - passes: routed with 1 of global-route overflow; DRC and LVS clean
       and no short in the second and third sign-off runs, whose routing
       check has only its ``top_layer`` item open, a ``tool:`` row
       (``runs/third_signoff.rst``)
   * - F2
     - Hold repair with the slow and fast corners in one session buffered
       clk_core to clk_flash paths that have no real miss, since the divided
       clock took the slow latency at the fast corner, and setup fell to
       -3.6 ns.
     - serious
     - Setup is repaired at the slow corner and hold at the fast one, each
       in a session of its own.
     - slack in every mode and corner in ``signoff run``
     - fails: setup -6.28 ns in ``func``, hold -0.15 ns at the slow corner
       and -0.37 ns at the fast one in the third sign-off run
       (``runs/third_signoff.rst``); no ECO round has finished on the
       routed parasitics
   * - F3
     - Each group's tree is built alone from its own multiplexer, and the
       four insertion delays came out up to 0.47 ns apart. With the
       multiplexers at their registers' centres, the capture pulse reached
       them over different lengths, so a balance made in func would not hold
       in capture (V3).
     - serious
     - The clock generator and every multiplexer stand together at the core
       centre, and buffers after the earlier groups' multiplexers bring the
       four means together.
     - ``make check-clock-spread`` at every corner; capture-mode hold in
       ``signoff run``
     - passes: 51.5 ps at the slow corner, 54.0 ps typical and 49.4 ps
       fast on the routed chip of the third sign-off run
       (``runs/third_signoff.rst``); 280.7 ps in the second
   * - F4
     - ``+test=secded``: CORRECTED rose by 6 for eight corrected sectors,
       since the RTL counted column pages.
     - serious
     - Each sequencer reports its corrected sectors, three bits a column.
     - ``+test=secded``
     - passes at 0e2de76
   * - F5
     - ``+test=overflow``: the interface page asked for every frame lost at a
       full FIFO to be recorded as zeros. Under overload that takes flash
       time from the frames behind, so the backlog grows without bound.
     - serious (specification)
     - A frame whose first word finds the FIFO full is counted and not
       recorded. A frame cut part way is padded and recorded.
     - ``+test=overflow`` (LOST_FRAMES equals the frames not recorded whole)
     - passes at 0e2de76
   * - F6
     - The tree builder gave the SRAM clock pins a short tree of their own,
       about 3 ns ahead of the registers that take their data.
     - serious
     - The SRAM clock pins join the tree one level above their nearest leaf
       buffer.
     - hold in ``signoff run``
     - fails: hold -0.37 ns at the fast corner into bitmap SRAM 0's
       address in the third sign-off run (see F11)
   * - F7
     - ``place_macro`` snapped page buffer 1's pins to the tracks 0.42 um
       east, 0.10 um into the keep-out.
     - minor
     - The east north pair ends one site short of the keep-out.
     - ``scripts/check_flow.tcl`` in CI
     - passes in CI
   * - F8
     - The crossings check of the first sign-off run found the ingest
       deframer's recording enable decoded from the stripe manager's three
       mode bits just ahead of its synchroniser. Going from MODE_IDLE (001)
       to MODE_START (010) the decode can pulse through MODE_RECORD (011),
       and ``in_clk`` can take the pulse.
     - serious
     - The enable crosses from a flop, ``ingest_enable`` in the stripe
       manager (commit 6f799cb).
     - crossings in ``signoff run``; ``+test`` runs of the bench
     - passes: crossings in the second sign-off run, once the ingest
       FIFO entry named the Gray pointers, and in the third
       (``runs/third_signoff.rst``)
   * - F9
     - The legalizer put the group 3 clock multiplexer 480 um from the core
       centre, where ``flow/cts.tcl`` had moved the clock generator, since
       the centre was full of cells.
     - serious
     - Macro placement keeps an 80 um square at the centre free of cells,
       and the tree stage opens it before it moves the clock generator in.
     - ``make check-clock-spread``; hold and clocks in ``signoff run``
     - passes: the group multiplexers stand 26 to 29 um from the centre
       after the trees in the third sign-off run, with F10's hold
       (``runs/third_signoff.rst``)
   * - F10
     - The tree builder moved the flash and playback clock multiplexers 400
       and 460 um from the core centre, towards their registers, and left
       their stagger gates (``sg13g2_slgcp_1``) at the centre driving
       308 fF of wire; the flash tree came about 1 ns after the core
       groups' (second sign-off run).
     - serious
     - The clock generator's cells are held while the tree builder runs,
       but for the SPI and ingest multiplexers, whose clocks come from
       their own pads: held at the centre, those two trees came about 2 ns
       after their pads' data (hold -1.09 ns at the hold stage).
     - hold in ``signoff run``; the tree stage's report of each
       multiplexer's place after the trees
     - passes in part: the flash and playback multiplexers stay 25 and
       30 um from the centre, and hold in ``func`` went from -1.76 to
       -0.15 ns at the slow corner, whose worst path now ends at bitmap
       SRAM 0 (third sign-off run)
   * - F11
     - Bitmap SRAM 1's clock pin hung on the input net of the nearest leaf
       buffer, which came to 535 fF; its clock slew was 1.04 ns and its
       address hold time 1.06 ns at the fast corner (second sign-off run).
     - serious
     - Each SRAM clock pin gets a buffer of its own beside it, fed from
       that net.
     - clocks and hold in ``signoff run``
     - fails in part: the SRAM clock slew is 48 ps and the address hold
       time 0.29 ns, but the buffer hangs at the end of a 512 fF net and
       the SRAM's clock comes 0.67 ns after the launching flop's: hold
       -0.37 ns at the fast corner (third sign-off run)
   * - F12
     - The group trees, balanced within 82 ps on placement parasitics,
       were 280 ps apart on the routed chip (second sign-off run).
     - serious
     - The ECO's slow-corner round balances the four groups again on the
       extracted parasitics.
     - ``make check-clock-spread`` at every corner
     - open: the third chip's trees came within 51.5 ps without it; the
       ECO rounds, which route the clock nets again, left them 176 ps
       apart in their one finished run (``runs/third_signoff.rst``)
   * - V1
     - The north-east pair's channel ends against the keep-out, so its
       224 nets leave through a 16 um opening or the pocket below the
       shorter accumulator.
     - serious
     - The accumulator stands at the pair's west end, so the channel opens
       down into the corner under the keep-out through a 99 um pocket.
     - routing and drc in ``signoff run``
     - routed with DRC and LVS clean in the second and third sign-off
       runs; the third run's 81 antenna misses were not located
       (``runs/third_signoff.rst``)
   * - V2
     - The floorplan change had no global route run to completion.
     - serious
     - The flow's global route and the detailed route of the first full
       pass.
     - ``runs/floorplan_rows.rst``; routing in ``signoff run``
     - global and detailed route complete on the 71-step core
       (``runs/core_71.rst``)
   * - V3
     - Balance buffers after multiplexers placed at each group's centre
       would hold in func only.
     - serious
     - As F3.
     - as F3
     - as F3
   * - V4
     - The specification's band and gap figures do not add up.
     - minor
     - The floorplan section gives the placed figures.
     - reading
     - fixed in the specification
   * - V5
     - Pad flops cannot all sit beside their pads, since most south and
       north pads face a macro or the keep-out, up to about 400 um away.
     - minor
     - The text says so, and the port budgets are judged on the layout.
     - port budgets in ``signoff run``
     - fails in part: the port skew item passes in the second and third
       sign-off runs, but ``pb_clk`` misses its output setup by 1.04 ns in
       ``capture`` in the third (``runs/third_signoff.rst``)
   * - V6
     - The bitmap pair was described as back to back and as pin to pin.
     - minor
     - It is a pin-to-pin pair standing on the accumulator's back.
     - reading
     - fixed in the specification

Closure of the routed chip
--------------------------

Reading the third sign-off run's reports and layout gave the cases G1 to
G10, the fifth and sixth runs' reports gave G11 to G17, the eighth and
ninth runs' G18 and G19, the eleventh run's G20, the twelfth run's G21
and G22, the thirteenth run's G23 to G26, and the fourteenth run's G27.
A trial floorplan with the macros turned by 90 degrees (G1) was
reviewed before its run by reading only, against the requirements and the
proposal, and that review's cases are T1 to T12.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - A macro leaves no vertical track. The north pairs cover the core's
       width but for the 70 um west band and a 208 um gap, and 649 nets of
       the third chip's global route run more than twice their pin box plus
       300 um (1,011 mm of excess wire).
     - serious
     - Tried: the macros turned in two mid-core tiers. It lost at global
       route on every figure (overflow 124,145 against 1, 1,689 detoured
       nets), since a turned macro closes Metal3 and about half of Metal5
       (``runs/floorplan_turned.rst``). The rows stay, and the flow repairs
       on global-route parasitics (G2).
     - ``make check-detour`` at global route and on the routed chip
     - passes: 32 routed nets in the ninth run (172 in the sixth, 190
       in the fifth) against the limit of 40, after the global routes
       took Metal4 free of derating and Metal2 at 0.2
       (``runs/grt_layers.rst``, ``runs/eighth_signoff.rst``); the
       macros still close their area to vertical tracks
   * - G2
     - Nothing repaired on routed parasitics: setup read 0.00 ns after the
       tree, -4.64 ns at global route and -6.28 ns extracted (third
       sign-off run).
     - serious
     - ``flow/global_route.tcl`` repairs design rules, setup and slow-corner
       hold on global-route parasitics, with incremental global routes.
     - slack in ``signoff run``
     - passes: the slack check passes in the thirteenth run (44e1194,
       ``runs/thirteenth_signoff.rst``), setup +0.34 ns in func at the slow
       corner; +0.38 ns in the twelfth, whose slack check failed only on
       one capture hold path (G21); -0.13 ns on 1 endpoint
       in the eleventh (G20), -0.80 ns on 396 in the ninth, where the
       repair at global route stopped in its default phase (G18) and long
       nets came heavier routed than estimated (G19); -0.57 on 12 in the
       sixth, -6.28 in the third
   * - G3
     - Test-mode input hold: -1.98 ns in capture (``fl_io0[1]`` to the
       flash bus's ``rx_data``), -1.09 ns in shift (``fl_io4[6]`` to the
       SPI port's scan data pin).
     - serious
     - Capture: the tester applies the inputs after the fall of a capture
       pulse, so they count from that edge. Shift: a hold stage with
       ``shift.sdc`` loaded repairs the chain steps and scan inputs
       (``flow/repair_test_hold.tcl``).
     - hold in ``shift`` and ``capture`` in ``signoff run``
     - passes for the inputs in the fourth to sixth sign-off runs; the
       test-hold stage repairs capture as well, and the SPI-port paths
       that missed by 0.30 ns in the fifth pass in the sixth (see G12);
       capture misses 0.05 ns at the slow corner into page buffer 2's
       data pins, as func does
   * - G4
     - Bounds that fail without a requirement: 8 ns to the scan data pins
       in capture (-0.76 ns), 10 ns to the data pins in shift (-4.46 ns),
       ``pb_clk`` strobed in capture (-1.04 ns), 30 ns on masked shift
       outputs.
     - serious
     - Full false paths with the case-analysis proof (scan_en held) on the
       pins that the mode does not select; ``pb_clk`` a forwarded clock in
       the test modes as in func; masked outputs false paths.
     - sdc, constrained and exceptions in ``signoff run``
     - passes: sdc, constrained and exceptions in the fourth sign-off
       run
   * - G5
     - Each SRAM clock buffer stood at its pin, so its input wire ran back
       to the leaf net, which drove 512 fF; bitmap SRAM 0 was clocked
       0.67 ns after its address flops (hold -0.37 ns fast).
     - serious
     - The buffer stands beside the leaf buffer whose input net feeds it
       and drives the wire to the pin.
     - hold in ``signoff run``
     - passes: no SRAM misses hold in the twelfth run; parity
       accumulator 2's address pins missed by up to 0.19 ns at the fast
       corner in the eleventh, whose clock buffers stood on the far side
       of the macro (G20)
   * - G6
     - 1,523 slew and 763 capacitance pins at the slow corner; fanout 16
       at the SPI clock's root buffer.
     - serious
     - Repair at global route (G2); clock nets over a fanout of 8 are
       split behind one buffer per eight loads at the tree stage.
     - electrical in ``signoff run``
     - fails in part: no fanout item; no slew pin over in the fourteenth
       and fifteenth runs, with design rules repaired to 40% of the slew
       limit (G25),
       against one net (3 pins) in the thirteenth at 60% of it, 5 pins in
       the twelfth (G22),
       2 in the eleventh (G20), and 39 in the ninth (54 in the sixth, 220
       in the fifth) before design rules were repaired to a margin (G19);
       capacitance over at the bidirectional pads' outside pins, whose
       tables end at 10 pF under the specification's 10 pF board load and
       the pad's own 0.37 pF; no other pin over its capacitance limit in
       the fifteenth run (G27; the fourteenth run had two outputs over by
       3 to 5%, the twelfth three register outputs, G23)
   * - G7
     - Clock slew 422 ps at the clock generator's ``strobe_neg`` flop: an
       inverter outside the generator's hierarchy drove 530 um of wire.
     - serious
     - Inverters and buffers that drive the generator's clock pins move
       to the core centre with it.
     - clocks in ``signoff run``
     - fails in part: the worst clock pin read 109 ps in the fifth
       sign-off run, after the registers on branch nets moved behind
       buffers of their own (620 ps in the fourth), and 204 ps at 3 pins
       in the sixth (G17)
   * - G8
     - 81 nets over the antenna ratio after one round of diodes.
     - serious
     - Rounds while any net is over, up to four, with a 20% margin.
     - antenna in ``signoff run``
     - passes: no net over the ratio in the sixth and ninth runs, with
       up to six rounds (940, 65, 3, 1 and 1 nets before the ninth run's
       five rounds; one net after four rounds in the fifth)
   * - G9
     - The layout picture had no legend.
     - minor
     - The README gives the colour of each unit beside the picture.
     - reading
     - fixed
   * - G10
     - The specification planned about 33,000 cells; the chip has 45,492
       logic cells at two reconstructor lanes.
     - minor
     - The specification gives the measured size with a table by unit.
     - reading
     - fixed in the specification
   * - G11
     - The estimates used the platform's wire figures, which give Metal5
       0.086 fF/um and the clock wire 0.145 fF/um. A 940 um Metal5 net was
       estimated at 0.10 pF and extracted at 0.236 pF, and setup read
       -0.61 ns at global route and -1.54 ns at sign-off (fifth run).
     - serious
     - Resistance and capacitance fitted to the fifth chip's extraction
       (``flow/fit_wire_rc.py``, ``runs/wire_rc.rst``) are set at every
       stage, scaled per corner as sign-off scales them.
     - slack and electrical in ``signoff run``
     - passes in part: a fit on the ninth chip gave the same averages
       to within 7% per layer, so the figures stay; what the estimate
       misses now are single long nets (G19) (``runs/wire_rc.rst``,
       ``runs/eighth_signoff.rst``)
   * - G12
     - The second group balance, at global route, read every group 0.3 to
       0.6 ns later before its first round than after it, the group that
       took no buffer too; the routed groups came 226 ps apart (167 ps
       without it), and its buffers after the test-hold stage cost capture
       0.30 ns of hold.
     - serious
     - The tree stage's balance takes the buffer counts that leave the
       means closest, over every register, legalized each round; the
       global-route stage balances again on its own estimate after its
       design and setup repairs, its means taken over every flop as the
       clock spread check takes them (``flow/global_route.tcl``,
       ``flow/clock_groups.tcl``). The balance on the route's extraction
       stays an optional stage (``FLOW_FINAL_FROM=5_3_clock_balance``).
     - ``make check-clock-spread``; hold in ``capture`` in ``signoff run``
     - passes: the twelfth run's routed groups stood 66.3, 42.7 and
       33.4 ps apart at the slow, typical and fast corners (58.9 ps
       after the tree, 80.4 ps on the global route's estimate and 49.5 ps
       after its balance); the eleventh's 120.1, 82.2 and 56.4 ps, the
       ninth's 86.6, 54.4 and 37.8 ps (``runs/twelfth_signoff.rst``)
   * - G13
     - An ECO route that keeps the untouched wires does not finish: the
       router routes every net again over the kept wires (1,882,743
       violations after its first pass on the fifth chip) and stops on
       kept wires to SRAM pins whose ends carry a point extension of 0
       (DRT-1010).
     - serious
     - The balance stage destroys every signal and clock wire and routes
       again on the kept guides.
     - routing and drc in ``signoff run``
     - open: tried on the fifth chip, where the route on the kept
       guides finished clean; not in the release flow
   * - G14
     - On the fitted wire the ``pb_clk`` clock gate at the centre drove the
       1.6 mm to its pad alone, and the playback data missed hold at their
       pins by 1.32 ns at the slow corner (sixth run).
     - serious
     - A buffer beside the gate drives the wire (``flow/cts.tcl``).
     - output hold in ``signoff run``
     - passes: no output hold item fails in the ninth run (the fix of
       commit 98374e5, in the flow again from c99d96e)
   * - G15
     - Group 1's routed clock nets ran round the macros (347 fF on a net of
       one load), so its registers came up to 0.8 ns apart: hold -0.32 ns
       in func and -0.41 ns in shift at the fast corner (sixth run), which
       the flow repaired at placement only.
     - serious
     - Fast-corner hold is repaired again on the global route's estimate,
       in func, in shift and, from 10808f7, in capture
       (``flow/grt_hold_fast.tcl``).
     - hold in every mode in ``signoff run``
     - passes: hold passes in every mode at every corner in the
       thirteenth run (+0.084 ns in capture at the fast corner). In the
       twelfth one capture path missed by 0.065 ns at the fast corner,
       cut from the session (G21). In the eleventh every func and shift miss was at
       parity accumulator 2 (G20), and capture missed 0.12 ns from the
       clock generator's ``flash_phase[1]`` into sequencers 2 and 3
   * - G16
     - Parity accumulator 2's SRAM was clocked 0.67 ns after its read
       register, over a 466 fF branch net, and its read path missed setup
       by 0.57 ns (sixth run).
     - serious
     - SRAM clock buffers hang one level up the tree, beside the buffer
       that drives the leaf's input net.
     - setup in ``signoff run``
     - passes: no SRAM read register is among the ninth run's worst
       setup paths (in the flow from c99d96e)
   * - G17
     - One clock buffer at the centre of two registers on a branch net
       drove 400 um to registers 400 um apart: clock slew 204 ps at the
       typical corner (sixth run).
     - serious
     - Each such register gets a buffer of its own beside it.
     - clocks in ``signoff run``
     - passes: every clock item passes in the ninth run (in the flow
       from c99d96e)
   * - G18
     - The setup repair at global route stopped at -0.47 ns on 283
       endpoints (ninth run): ``repair_timing``'s default phase made 8
       buffers and 12 resized cells in 1,200 iterations and exited on no
       progress of the total negative slack.
     - serious
     - The WNS and TNS phases, which take only negative slack, with the
       margin held in the clocks' setup uncertainty during the repair
       (``repair_setup_to_margin`` in ``flow/setup.tcl``): +0.43 ns on the
       same database with 253 buffers.
     - ``scripts/trials/grt_repair.tcl``; slack in ``signoff run``
     - passes: the tenth and eleventh runs' estimates read +0.41 ns
       after it (-0.47 ns before); extracted, the eleventh run read
       -0.13 ns on one endpoint (G20), and the twelfth +0.38 ns
   * - G19
     - Long nets were extracted 20 to 55% heavier than the global route's
       estimate (routed longer than their guides, or in denser
       surroundings), and small cells drove them: an ``o21ai_1`` passed
       at 1.4 ns of slew and drove 2.87 ns routed, and setup read -0.80 ns
       extracted, with 39 slew pins at the slow corner and 9 SRAM address
       pins at the typical and fast corners (ninth run). A new fit of the
       wire figures gave the old averages.
     - serious
     - Design rules at global route to 40% of slew and 30% of capacitance
       (10% before), setup to a 0.8 ns margin (G18), fast-corner hold to
       0.2 ns (``runs/eighth_signoff.rst``).
     - slack and electrical in ``signoff run``
     - passes in part: setup +0.38 ns in the twelfth run; slew over on 5
       pins at the slow corner, four of them SRAM address pins at the
       end of long nets (G22); -0.13 ns and 2 pins in the eleventh,
       -0.80 ns on 396 and 39 pins in the ninth
       (``runs/twelfth_signoff.rst``)
   * - G20
     - Parity accumulator 2's clock pins face north, and their two buffers
       stand about 320 um south of them, beside the tree buffer one level
       up, so each clock wire runs round the macro (0.31 pF, 0.77 ns of
       slew at the slow corner): its read data miss setup by 0.13 ns, its
       address pins miss hold by up to 0.19 ns at the fast corner, and
       its clock and one address pin break the SRAM's slew limit at every
       corner (eleventh run). The tree stage takes the leaf nearest the
       pin in Manhattan distance, which does not see the macro between.
     - serious
     - The buffer stands beside the branch driver nearest the pin by a
       path that goes round the macro (``around_macro_distance`` in
       ``flow/cts.tcl``): 557 and 586 um from parity accumulator 2's pins,
       on their side, and 606 um at most for any SRAM, against 1,001 um.
     - slack and electrical in ``signoff run``
     - passes in part: in the twelfth run (661dee0) no setup or hold
       path at any SRAM fails, and parity accumulator 2's clock pins are
       within their slew limit (240 ps on the global route's estimate,
       389 ps in the eleventh); four of its address pins, on long nets
       behind ``sg13g2_buf_8`` wire buffers, are over it by up to 0.05 ns
       (G22) (``runs/twelfth_signoff.rst``); in the thirteenth run no SRAM
       pin is over its slew limit
   * - G21
     - Added at global route after the eleventh run, the capture-mode
       hold session put 1.3 ns of delay cells on the ingest FIFO's path
       from its memory into its word register, which the read pointer's
       path in ``clk_core`` shares: setup in func on the estimate fell from
       +0.34 to -0.10 ns (twelfth run, first route, read before its
       detailed route was stopped).
     - serious
     - The session cuts hold from the ingest and SPI domains' registers
       (``flow/grt_hold_fast.tcl``), and from d9e73e4 spares the 92 pins
       of the synchronisers' first stages, which share nothing with func.
     - slack in ``signoff run``
     - passes: in the thirteenth run (44e1194) hold passes in capture at
       every corner, the ``write_gray`` paths into their synchronisers
       among them, and func setup is +0.34 ns; in the twelfth the cut
       left ``write_gray[4]`` at -0.065 ns
   * - G22
     - Slew over the limit on four address pins of parity accumulator
       2's SRAM (0.646 ns against 0.595 at the slow corner), each at the
       end of a long net behind an ``sg13g2_buf_8`` wire buffer, and at
       the ingest clock pad's core pin (1.274 ns against 1.2 ns), which
       drives the ingest clock multiplexer that the tree builder moved
       600 um from the centre (twelfth run).
     - serious
     - At global route each SRAM input whose driver stands over 400 um
       away gets a buffer in front of the pin, outside the halo (331 in
       the thirteenth run); at the tree stage a buffer at the ingest clock
       pad's core pin drives the wire to the multiplexer
       (``flow/global_route.tcl``, ``flow/cts.tcl``, d9e73e4).
     - electrical in ``signoff run``
     - passes: in the thirteenth run (44e1194) no SRAM pin and no pad
       core pin is over its slew limit (``runs/thirteenth_signoff.rst``)
   * - G23
     - The twelfth run's capacitance item counted three register outputs
       besides the 48 pads: scan steps to registers 560 to 790 um away,
       0.30 to 0.33 pF extracted against 0.3 pF, 0.14 to 0.20 pF on the
       global route's estimate (one routed 1,292 um on a 580 um pin box).
       The run's record had named only the pads; its reports were read
       again after it.
     - serious
     - Design rules at global route are repaired to 45% of the
       capacitance limit (55% margin, 97f9262): the routed load of the
       238 size-1 outputs extracted over 0.2 pF was up to 2.14 times the
       estimate.
     - electrical in ``signoff run``
     - passes: no register output over its limit in the thirteenth and
       fifteenth runs; in the fourteenth one scan step's output was over
       again, 0.309 pF against 0.3 pF, until the chains were stitched in
       row order (G27); the cost in cell area is G26
   * - G24
     - On the thirteenth run's first global route the capture session put
       three ``sg13g2_dlygate4sd3_1`` (2.6 ns at the slow corner) on paths
       from the clock generator's ``flash_phase[0]`` into the column
       sequencers, for capture misses of at most 0.09 ns; func setup on
       the estimate fell from +0.32 to -0.55 ns on 118 endpoints. Capture's
       pulse comes once in four test clock periods, so that session sees
       some 30 ns of setup slack on every path.
     - serious
     - A session before it lists the nets whose driver has under 1.0 ns
       of func setup slack at the slow corner
       (``flow/func_setup_guard.tcl``); the capture session keeps them
       untouched and repairs with buffers alone (44e1194).
     - slack in ``signoff run``
     - passes: 2,535 nets held, 57 buffers; func setup +0.318 ns on the
       estimate after the session and +0.34 ns extracted, capture hold
       +0.084 ns (thirteenth run)
   * - G25
     - Slew over the limit on one net at the slow corner: an
       ``sg13g2_nand3_1`` driving 472 um, 0.107 pF and 1.49 ns on the global
       route's estimate (inside the 1.5 ns of a 40% margin) and 0.203 pF and
       2.78 ns extracted against 2.507 ns (thirteenth run).
     - serious
     - Design rules at global route are repaired to 40% of the slew limit
       (60% margin, 8d991bc); on the thirteenth run's global-route database
       that put 528 buffers on 592 nets and took the pin to 0.09 ns.
     - electrical in ``signoff run``
     - passes: no pin over its slew limit in any mode or corner in the
       fourteenth and fifteenth runs (``runs/fourteenth_signoff.rst``,
       ``runs/fifteenth_signoff.rst``)
   * - G26
     - Utilization 55.95% of the core less the keep-out against 53% and
       the project's 2 points (thirteenth run; 54.76% in the twelfth). The
       design repair at global route, to the wider capacitance margin
       (G23), put 3,407 buffers in its first pass against 1,301, mostly
       ``sg13g2_buf_8`` (1,979 more than in the twelfth run, 46,679 um2).
     - serious
     - The three largest costs without function, read by cell on that
       run's databases and each tried there first (1e260b7): ties shared
       by up to eight loads in a 60 um square after legalization
       (``flow/tie_share.tcl``; 3,862 of 4,881 ties removed, 28,029 um2);
       the tree's leaves set to ``sg13g2_buf_8``, where the builder had
       made them ``buf_16`` (27,952 um2 less at the tree stage, the same
       insertion delay); and the design repairs at global route without
       ``sg13g2_buf_8`` and ``buf_16`` (62,203 against 94,224 um2 in the
       trial).
     - ``make check-utilization``
     - passes: 54.28% in the fourteenth run, with the 60% slew margin of
       G25 (``runs/fourteenth_signoff.rst``), and 53.98% in the fifteenth
       (``runs/fifteenth_signoff.rst``)
   * - G27
     - Two outputs over their 0.3 pF at the slow corner in the fourteenth
       run: the ``sg13g2_inv_1`` that turns the SPI chip select into the
       chip-select clock drives a tree root 1,286 um away (0.314 pF), a
       clock net that the design repairs leave alone; and flash bus
       ``row[35]`` drives a scan step to a register 489 um away
       (0.309 pF), as in G23.
     - serious
     - For the first, the tree stage puts an ``sg13g2_buf_16`` beside
       each gate or inverter of the smallest size that drives a tree root
       over 300 um away; on the fourteenth run's placement that took the
       chip-select inverter alone, with the group means and the stage's
       slack unchanged (``runs/fourteenth_signoff.rst``). For the second
       (59cf6ef): the scan stitching's serpentine had its two sorts the
       wrong way round, so that the chains ran across the rows (2,609 mm
       of distance between consecutive flops, 340 mm in row order on the
       same placement); with row order the shift session's hold repair
       at the fast corner stopped at its 5% buffer cap (2,992 buffers for
       3,666 endpoints under its margin). With a 12% cap, the global
       route read 6,918 mm of wire against 9,541 mm, setup +0.51 ns
       against +0.41 ns, utilization 53.92% against 54.14% and hold
       buffers 6.81% of cell area against 3.42%; the flow takes row order
       with that cap.
     - electrical in ``signoff run``
     - passes: in the fifteenth run (59cf6ef, ``runs/fifteenth_signoff.rst``)
       the chip-select inverter drives only the new buffer beside it
       (0.021 pF) and no pin but the bidirectional pads' is over its
       capacitance limit; routed wire 5,642 mm against 8,335 mm, setup
       +0.490 ns, hold buffers 6.80% of cell area (limit 8%)
   * - T1
     - Turned, every buffer read still passes the arbiter, which the
       placer puts near the hub, so a column 2 read runs up its channel and
       back (about 1.3 mm on average against 0.5 mm straight out).
     - serious
     - None in the floorplan: the arbiter's structure is the RTL's. The
       turned floorplan was dropped (G1).
     - the trial's global route
     - closed with the trial
   * - T2
     - The hub's east-west cut (244 um, about 830 usable Metal3 and Metal5
       tracks) carries about 866 nets.
     - serious
     - None; the trial's global route showed the overflow.
     - the trial's global route
     - closed with the trial: overflow 124,145
   * - T3
     - The macro grid's TopMetal1 straps at 25.2 um are not in phase with
       the core grid's, so straps of different nets could overlap.
     - serious
     - None needed: pdngen took the core grid's TopMetal1 off the macros,
       and no two straps of different nets stand closer than 1.64 um.
     - reading the grid database
     - no fault
   * - T4
     - Via stacks on the turned macros' supply bars close 56 to 61% of the
       Metal5 tracks across a macro.
     - minor
     - None; this is the cause of the trial's loss (G1).
     - the trial's global route
     - closed with the trial
   * - T5
     - The channel widths leave out the core grid's via stacks (about 96
       of 684 tracks in a page channel).
     - minor
     - None; the trial was dropped.
     - the trial's global route
     - closed with the trial
   * - T6
     - Nothing held the sequencers in their bands; the placer would draw
       them toward the macros.
     - serious
     - None; the trial showed it (sequencers 4 and 5 in the north band).
     - the trial's placement
     - closed with the trial
   * - T7
     - The reconstructor had no place of its own.
     - minor
     - None; the trial was dropped.
     - the trial's placement
     - closed with the trial
   * - T8
     - The pin counts leave out the tied BIST pins, which still need pin
       access.
     - minor
     - Tie cells go beside the pins that they hold (macro placement);
       from 1e260b7 each is shared by up to eight loads in a 60 um square
       after legalization (G26).
     - routing in ``signoff run``
     - as F1
   * - T9
     - The track pitches of the platform swap Metal2/Metal4 and
       Metal3/Metal5.
     - minor
     - None needed: the floorplan stage makes its own tracks (0.48 um in x,
       0.42 um in y on Metal1 to Metal5).
     - reading ``flow/floorplan.tcl`` and the router's log
     - no fault
   * - T10
     - The ingest and SPI clock multiplexers at the core centre would make
       the ingest capture clock late.
     - minor
     - None needed: those two multiplexers are not held at the centre; in
       the trial they stood 1,048 and 1,615 um from it, by their pads.
     - the tree stage's report
     - no fault
   * - T11
     - Scan group 3 has no flash pads on its side.
     - minor
     - None needed: chains take their pads from the flash data pads by
       number, not by side.
     - ``make check-scan``
     - no fault
   * - T12
     - Figures of the proposal that did not add up (north band 233 um, not
       230; four pads unnamed).
     - minor
     - None; the trial was dropped.
     - reading
     - closed with the trial
