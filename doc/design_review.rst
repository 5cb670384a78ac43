Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show, and the plan was
fixed. Later changes and the runs' reports added cases, each named by where
it was found:

- R1 to R8, the review of the plan, and S1 to S5, a second review of the
  fixed plan, both by reading only
- C1 to C6, changes made while writing the specification, which have not
  yet had the independent review that the requirements ask for
- F1 to F12, changes made in the first pass through the clock tree and
  routing, and V1 to V6, a review by reading only of F1 and F3
- G1 to G27, faults read from the reports and layouts of the third to
  fourteenth runs, G28 and G29 from release 1.4's and G30 from a check of
  release 1.5's GDS against the kit's recommended rule TM2.bR, and T1 to
  T12, a review by reading only of the trial with turned macros (G1)
  before its run
- H1 to H8, faults of the chip, its hand-off views and the repository's
  documents as they stood after the fifteenth run

The fixes are in the specification, the interface page and the
microarchitecture page. Bench runs are named ``+test=NAME``, the Murphi
models ``make model``, and the checks by their make target, script or
sign-off check. A status says whether the covering test or check passes,
fails or is open, and names the run that judged it. The numbered runs are
the ``make signoff`` runs of ``runs/README.rst``, the latest being the
fifteenth (59cf6ef, ``runs/fifteenth_signoff.rst``), whose figures
release 1.1 (c7e2999, ``runs/release_1_1.rst``) gave again, so a status
judged on the fifteenth run holds for the release. "Bench" is the sign-off
bench check, which passed in both. The bench and
``make model`` were first judged at 28f85d1, where both passed. In the
fifteenth run the electrical check fails only on the pads' load (H1) and
routing only on its ``top_layer`` item, a ``tool:`` row, so a case covered
by either passes when its own items do. A failing case has its miss in
``signoff/pending``, and the run records that a case cites hold its history.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 15 14

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A program failure at 40 MB/s. The replay held the bus, two stripes
       later every slot and accumulator was still busy, and frames were lost
       (7.4 KB after a parity failure).
     - serious
     - Stripes stream from the start of their last share. The failed column
       replays at once with cache program and is filled last until it
       catches up, and a busy parity accumulator is skipped.
     - ``make model`` (pipeline model); ``+test=fail_data``,
       ``+test=fail_parity``
     - passes (bench, no frame lost; ``make model``)
   * - R2
     - A scan step from group 0 to group 1 through the planned
       ``sg13g2_dllrq_1`` lockup latch loses a bit while timing passes. The
       plan also gave the step from group 3 to 0 30 ns of setup where it has
       10.
     - serious
     - Chains visit groups only in falling phase order (3, 2, 1, 0). An
       unavoidable later-phase step gets an ``sg13g2_dlhq_1`` open only
       during the capturing pulse.
     - ``make check-scan``; ``scripts/check_floorplan.tcl`` in CI
     - passes, fifteenth run
   * - R3
     - A command driven within the 8-cycle response fights the flash's status
       byte for tRHZ (100 ns), and WE# may not fall within tRHW (100 ns).
     - serious
     - The 8 cycles count to the start of the replay's command cycle.
       ``flash_bus`` holds WE# and the data drivers until tRHW and tRHZ end.
     - the flash model's tRHW and tRHZ checks; ``+test=fail_data`` prints
       ``FIGURE fail_response_cycles``
     - passes (bench, 3 core cycles)
   * - R4
     - ``rst_n`` rises while ``spi_sclk`` is idle. A synchroniser on
       ``clk_spi`` would release on the next transfer's first two edges, so
       that word loses two bits and the port takes a transfer in reset.
     - serious
     - The SPI shift logic is held in reset while ``spi_cs_n`` is high or its
       domain reset is asserted, and released as ``spi_cs_n`` falls.
     - ``+test=resets``, ``+test=spi``
     - passes (bench)
   * - R5
     - Column 1 fails after all six pages of stripe N are programmed.
       Patching N's header changes only the replayed page, so a header
       rebuilt from P comes out wrong.
     - serious
     - The replay is sent as first transferred, and the move is recorded in
       stripe N+1's headers, which playback follows.
     - ``+test=fail_data``, played back with one more column erased
     - passes (bench)
   * - R6
     - Stagger gates with a test enable (``sg13g2_slgcp_1``) pass every
       ``clk_test`` pulse in shift, so all four groups shift at 100 MHz,
       about four times the planned shift power.
     - serious
     - The stagger gates are ``sg13g2_lgcp_1`` with no test enable, and the
       counter is not scanned.
     - shift timing in ``signoff run``; ``make check-scan``;
       ``make check-shift-ir``
     - passes, fifteenth run (3.22 mV of 24 mV)
   * - R7
     - Macro signal pins are on one long edge, so west and east macros faced
       horizontal channels, the far one 775 um from the west band.
     - minor
     - Macros go in pairs pin row to pin row across a shared channel.
     - ``scripts/check_floorplan.tcl`` in CI; the global route
     - superseded by F1
   * - R8
     - 27 west pads of 80 um fill a 2,800 um die's pad row, with no room for
       the supply pads' fillers.
     - minor
     - The pad ring needs 2,812 um. The die is 2,900 um, set by the core,
       with every supply pad between I/O fillers.
     - the kit's DRC in ``signoff run``
     - passes, fifteenth run
   * - S1
     - WE# and RE# taken from the gated divide-by-three clock are high for
       one core period (4.24 ns), against the flash's 12 ns.
     - serious
     - Both strobes are 50% duty from both edges of ``clk_core`` (12.71 ns),
       declared as forwarded clocks.
     - the flash model; func timing in ``signoff run`` (pulse width,
       forwarded clocks)
     - passes (bench; fifteenth run)
   * - S2
     - Column 0 fails in stripe N, so N+2 fills in the order 1, 2, 3, 0,
       which playback cannot know.
     - serious
     - The last-filled column ``L`` is in the header, and playback follows
       it.
     - ``+test=fail_data``, played back and compared
     - passes (bench)
   * - S3
     - A page of the final stripe is replayed but no later header records
       the move, so the stripe loses one column of protection.
     - minor
     - On stop, the engine writes a closing stripe without frame data whose
       headers carry the move.
     - ``+test=stop_closing``; ``+test=closing_any_move`` for a held
       record
     - passes (bench)
   * - S4
     - N+3's share is written into the catching-up column's slot of N+1
       before N+1's program status has returned.
     - serious as written
     - The catching-up column is filled last in N+3 and N+4 as well, and no
       slot is written before its page's status.
     - ``make model`` (pipeline model); ``+test=fail_data`` checks ``L`` in
       N+2 to N+4
     - passes (bench, ``make model``)
   * - S5
     - After a data-column failure, N+2's transfer starts while the good
       columns still program N+1.
     - serious
     - A transfer starts only after the good columns' previous status, so
       N+2 is programmed by 792.2 us, before N+4 needs its slots at
       819.2 us. The review's 596, 650 and 790 us left out 2 us of cache
       busy time.
     - the flash model's busy check; ``+test=fail_data``; ``make model``
     - passes (bench, ``make model``)
   * - C1
     - A parity failure leaves the schedule 56.3 us late, and a failure on
       another column in that time, replayed, stalls the encoder.
     - serious
     - A failure is replayed only if no column is catching up and its stripe
       started at most 12 us late. Any other failure leaves an erasure
       (rule 7).
     - ``make model`` (pipeline model, timed); ``+test=fail_data`` with a
       second failure
     - open, specified and awaiting review
   * - C2
     - A parity page built later cannot stream behind the encoder, since
       every column's byte ``i`` crosses on the same strobe.
     - serious
     - The bus operation waits for the deferred build, at most 600 core
       cycles, which leaves 5.4 us of margin.
     - ``+test=fail_parity``; ``make model``
     - open, specified and awaiting review
   * - C3
     - CE# leads WE#'s rise by 12.71 ns against tCS of 20 ns, and a read one
       bus cycle after RE# falls fails by 0.6 ns with tREA of 20 ns
       (estimate from the pad Liberty).
     - serious
     - CE# falls a bus cycle before the first strobe, idle cycles cover tADL
       and tWHR, and the part must have tREA of 16 ns or less.
     - the flash model's limits; func timing of the flash inputs in
       ``signoff run``
     - fails: with tREA of 16 ns in the constraints, release 1.6's
       sign-off misses the read capture by 0.307 ns at the slow corner, so
       tREA of 15.6 ns is met there (``runs/release_1_6.rst``)
   * - C4
     - ``SOFT_RESET`` bit 3 held the SPI shift logic in reset, so the port
       could never take the write that clears it.
     - serious
     - Bit 3 clears itself and reads 0.
     - ``+test=resets``, ``+test=spi``
     - open, specified and awaiting review
   * - C5
     - One bus operation confirms with 10h on the good columns and 15h on
       the catching-up one, but carries a single cache flag.
     - serious as written
     - The confirm is chosen per column.
     - ``+test=fail_data`` (15h only from the catching-up column)
     - open, specified and awaiting review
   * - C6
     - Two moves can fall on one header (a move without a replay and a
       later replay, both pointing at one open stripe), which holds one
       record.
     - minor
     - A replay whose record would fall on a taken header is not made, and a
       move without a replay waits one stripe.
     - ``make model`` (one record a header)
     - open, specified and awaiting review
   * - F1
     - The macro stacks on the west and east sides left no vertical track,
       and a short global route overflowed by 81,149 on Metal4.
     - serious
     - Macro pairs along the south and north edges, placement density 0.4.
     - the flow's global route; ``runs/floorplan_rows.rst``; routing and
       drc in ``signoff run``
     - passes, fifteenth run
   * - F2
     - Hold repair at both corners in one session buffered paths with no
       real miss, and setup fell to -3.6 ns (``runs/clock_tree.rst``).
     - serious
     - Setup is repaired at the slow corner and hold at the fast one, each
       in a session of its own.
     - slack in every mode and corner in ``signoff run``
     - passes, fifteenth run (failed in the third)
   * - F3
     - Group trees built from their own multiplexers were 0.47 ns apart
       (``runs/clock_tree.rst``), and a balance made in func would not hold
       in capture (V3).
     - serious
     - The clock generator and every multiplexer stand at the core centre,
       with balance buffers after the earlier groups' multiplexers.
     - ``make check-clock-spread`` at every corner; capture hold in
       ``signoff run``
     - passes, fifteenth run (23.3 ps)
   * - F4
     - ``+test=secded``: CORRECTED rose by 6 for eight corrected sectors,
       since the RTL counted column pages (``runs/coverage.rst``).
     - serious
     - Each sequencer reports its corrected sectors.
     - ``+test=secded``
     - passes (bench, from 0e2de76)
   * - F5
     - ``+test=overflow``: frames lost at a full FIFO were to be recorded as
       zeros, so under overload the backlog grows without bound.
     - serious (specification)
     - Such a frame is counted and not recorded, and a frame cut part way is
       padded and recorded.
     - ``+test=overflow`` (``LOST_FRAMES`` equals the frames not recorded
       whole)
     - passes (bench, from 0e2de76)
   * - F6
     - The tree builder gave the SRAM clock pins a short tree of their own,
       about 3 ns ahead of the registers (``runs/clock_tree.rst``).
     - serious
     - The SRAM clock pins join the tree one level above their nearest leaf
       buffer.
     - hold in ``signoff run``
     - passes, fifteenth run, with G5 and G20
   * - F7
     - ``place_macro`` snapped page buffer 1's pins to the tracks 0.42 um
       east, 0.10 um into the keep-out.
     - minor
     - The east north pair ends one site short of the keep-out.
     - ``scripts/check_flow.tcl`` in CI
     - passes in CI
   * - F8
     - The ingest enable was decoded from the stripe manager's mode bits
       ahead of its synchroniser and could pulse through MODE_RECORD (first
       run, ``runs/crossings.rst``).
     - serious
     - The enable crosses from a flop, ``ingest_enable`` (6f799cb).
     - crossings in ``signoff run``; the bench runs
     - passes, fifteenth run
   * - F9
     - The legalizer put the group 3 multiplexer 480 um from the core
       centre, since the centre was full of cells (first run).
     - serious
     - An 80 um square at the centre is kept free, and the tree stage opens
       it for the clock generator.
     - ``make check-clock-spread``; hold and clocks in ``signoff run``
     - passes, third run (26 to 29 um) and fifteenth
   * - F10
     - The tree builder moved the flash and playback multiplexers 400 and
       460 um from the centre, and the flash tree came 1 ns late (second
       run).
     - serious
     - The clock generator's cells are held during the tree builder, but for
       the SPI and ingest multiplexers (``runs/third_signoff.rst``).
     - hold in ``signoff run``; the tree stage's report
     - passes, fifteenth run (25 and 30 um in the third)
   * - F11
     - Bitmap SRAM 1's clock pin hung on a 535 fF leaf net, with 1.04 ns of
       clock slew and 1.06 ns of address hold time (second run).
     - serious
     - Each SRAM clock pin gets a buffer of its own, fed from that net.
     - clocks and hold in ``signoff run``
     - passes, fifteenth run, with G5 and G20
   * - F12
     - The group trees, within 82 ps on placement parasitics, were 280 ps
       apart on the routed chip (second run).
     - serious
     - The ECO's slow-corner round balances the groups on the extraction.
     - ``make check-clock-spread`` at every corner
     - open, the ECO is not in the flow (G13). The groups stand 23.3 ps
       apart without it (G12).
   * - V1
     - The north-east pair's channel ends against the keep-out, so its 224
       nets leave through a 16 um opening.
     - serious
     - The accumulator stands at the pair's west end, so the channel opens
       through a 99 um pocket under the keep-out.
     - routing and drc in ``signoff run``
     - passes, fifteenth run
   * - V2
     - The floorplan change had no global route run to completion.
     - serious
     - The flow's global route and the first full pass's detailed route.
     - ``runs/floorplan_rows.rst``; routing in ``signoff run``
     - passes (``runs/core_71.rst``)
   * - V3
     - Balance buffers after multiplexers at each group's centre would hold
       in func only.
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
     - Most south and north pad flops cannot sit beside their pads, which
       face a macro or the keep-out, up to about 400 um away.
     - minor
     - The text says so, and the port budgets are judged on the layout.
     - port budgets in ``signoff run``
     - passes, fifteenth run (failed in the third, G4)
   * - V6
     - The bitmap pair was described as back to back and as pin to pin.
     - minor
     - It is a pin-to-pin pair standing on the accumulator's back.
     - reading
     - fixed in the specification
   * - G1
     - A macro leaves no vertical track, so 649 nets of the third chip's
       global route ran over twice their pin box plus 300 um.
     - serious
     - Turned macros lost on every figure (``runs/floorplan_turned.rst``).
       The rows stay, with Metal4 free of derating (``runs/grt_layers.rst``).
     - ``make check-detour`` at global route and on the routed chip
     - passes, fifteenth run (6 nets, limit 40)
   * - G2
     - Nothing repaired on routed parasitics, so setup read -6.28 ns
       extracted (third run).
     - serious
     - Design rules, setup and slow-corner hold are repaired on global-route
       parasitics (``flow/global_route.tcl``).
     - slack in ``signoff run``
     - passes, fifteenth run (+0.490 ns)
   * - G3
     - Test-mode input hold missed by 1.98 ns in capture (``fl_io0[1]``) and
       by 1.09 ns in shift (``fl_io4[6]`` to the SPI port) in the third run.
     - serious
     - Capture inputs count from the fall of a capture pulse, and a hold
       stage with ``shift.sdc`` loaded repairs shift.
     - hold in shift and capture in ``signoff run``
     - passes, fifteenth run
   * - G4
     - Bounds without a requirement failed in the test modes: 8 ns to the
       scan data pins, 10 ns to the data pins, ``pb_clk`` strobed in
       capture, 30 ns on masked outputs (third run).
     - serious
     - Full false paths with the case-analysis proof on the pins that the
       mode deselects, and ``pb_clk`` a forwarded clock in every mode.
     - sdc, constrained and exceptions in ``signoff run``
     - passes, fourth and fifteenth runs
   * - G5
     - Each SRAM clock buffer stood at its pin, on a 512 fF leaf net, and
       bitmap SRAM 0 was clocked 0.67 ns late (third run).
     - serious
     - The buffer stands beside the leaf buffer that feeds it and drives the
       wire to the pin.
     - hold in ``signoff run``
     - passes, fifteenth run
   * - G6
     - 1,523 slew and 763 capacitance pins over, and fanout 16 at the SPI
       clock's root buffer (third run).
     - serious
     - Repair at global route (G2), and clock nets split behind one buffer
       per eight loads.
     - electrical in ``signoff run``
     - fails in part, fifteenth run, on the pads' load alone (H1)
   * - G7
     - Clock slew 422 ps at the clock generator's ``strobe_neg`` flop, where
       an inverter drove 530 um of wire (third run).
     - serious
     - The generator's clock inverters and buffers move to the centre with
       it.
     - clocks in ``signoff run``
     - passes, fifteenth run (93 ps)
   * - G8
     - 81 nets over the antenna ratio after one round of diodes (third run).
     - serious
     - Rounds while any net is over, with a 20% margin, up to six.
     - antenna in ``signoff run``
     - passes, fifteenth run
   * - G9
     - The layout picture had no legend.
     - minor
     - The README gives the colour of each unit beside the picture.
     - reading
     - fixed
   * - G10
     - The specification planned about 33,000 cells, and the chip has 45,492
       logic cells at two reconstructor lanes.
     - minor
     - The specification gives the measured size by unit.
     - reading
     - fixed in the specification
   * - G11
     - The platform's wire figures put a 940 um Metal5 net at 0.10 pF, which
       extracted at 0.236 pF, and setup read -1.54 ns (fifth run).
     - serious
     - Wire figures fitted to the extraction are set at every stage
       (``runs/wire_rc.rst``).
     - slack and electrical in ``signoff run``
     - passes, fifteenth run
   * - G12
     - The second group balance, at global route, read every group 0.3 to
       0.6 ns late before its first round, the routed groups came 226 ps
       apart, and its buffers cost capture 0.30 ns of hold (fifth run).
     - serious
     - The tree stage takes the buffer counts that leave the means closest,
       and global route balances again (``runs/twelfth_signoff.rst``).
     - ``make check-clock-spread``; capture hold in ``signoff run``
     - passes, fifteenth run (23.3 ps)
   * - G13
     - An ECO route that keeps the untouched wires does not finish, since
       the router stops on kept wires to SRAM pins (DRT-1010, fifth chip).
     - serious
     - The balance stage destroys every wire and routes again on the kept
       guides. ECO 1's route keeps the wires of every net that it does not
       give guides to, and routes only the touched nets and the kept nets
       over or beside the new cells (``eco/route.tcl``).
     - routing, drc, frozen and goals (``nets_rerouted``) in ``signoff run``
       on the ECO level; the router's rule check of the whole chip in the
       route
     - passes for ECO 1: 256 nets rerouted, every other wire kept
       (``runs/eco1.rst``); the balance stage was not tried again
   * - G14
     - The ``pb_clk`` clock gate drove the 1.6 mm to its pad alone, and the
       playback data missed hold by 1.32 ns (sixth run).
     - serious
     - A buffer beside the gate drives the wire.
     - output hold in ``signoff run``
     - passes, fifteenth run
   * - G15
     - Group 1's clock nets were routed round the macros, and fast-corner
       hold missed by 0.32 ns in func and 0.41 ns in shift (sixth run).
     - serious
     - Fast-corner hold is repaired again on the global route's estimate in
       every mode (``flow/grt_hold_fast.tcl``).
     - hold in every mode in ``signoff run``
     - passes, fifteenth run (+0.105 ns)
   * - G16
     - Parity accumulator 2's SRAM was clocked 0.67 ns after its read
       register, and the read missed setup by 0.57 ns (sixth run).
     - serious
     - SRAM clock buffers hang one level up the tree.
     - setup in ``signoff run``
     - passes, fifteenth run (+0.490 ns)
   * - G17
     - One clock buffer at the centre of two branch registers 400 um apart
       gave 204 ps of clock slew (sixth run).
     - serious
     - Each such register gets a buffer of its own.
     - clocks in ``signoff run``
     - passes, fifteenth run
   * - G18
     - The setup repair at global route stopped at -0.47 ns on 283
       endpoints in ``repair_timing``'s default phase (ninth run).
     - serious
     - The WNS and TNS phases, with the margin held in the setup uncertainty
       (``runs/eighth_signoff.rst``).
     - ``scripts/trials/grt_repair.tcl``; slack in ``signoff run``
     - passes, fifteenth run (+0.506 ns estimated)
   * - G19
     - Long nets driven by small cells were extracted 20 to 55% heavier than
       estimated, and setup read -0.80 ns (ninth run).
     - serious
     - Design-rule margins at global route of 40% on slew and 30% on
       capacitance, and a 0.8 ns setup margin (G18).
     - slack and electrical in ``signoff run``
     - passes, fifteenth run
   * - G20
     - Parity accumulator 2's clock buffers stood 320 um south of its north
       pins, so the clock wires ran round the macro, and its read missed
       setup and its address hold (eleventh run).
     - serious
     - The buffer stands beside the branch driver nearest the pin by a path
       round the macro (``flow/cts.tcl``).
     - slack and electrical in ``signoff run``
     - passes, fifteenth run
   * - G21
     - The capture hold session put 1.3 ns of delay cells on the ingest
       FIFO's memory-to-word path, which func shares, and func setup fell
       from +0.34 to -0.10 ns (twelfth run's first route).
     - serious
     - The session cuts hold from the ingest and SPI domains' registers but
       spares the synchronisers' first stages.
     - slack in ``signoff run``
     - passes, fifteenth run
   * - G22
     - Slew over at four address pins of parity accumulator 2 at the ends of
       long nets, and at the ingest clock pad's core pin (twelfth run).
     - serious
     - A buffer in front of each SRAM input over 400 um from its driver, and
       one at the pad (``runs/thirteenth_signoff.rst``).
     - electrical in ``signoff run``
     - passes, fifteenth run
   * - G23
     - Three register outputs over their 0.3 pF at long scan steps, which
       global route had estimated at 0.14 to 0.20 pF (twelfth run).
     - serious
     - A 55% capacitance margin at global route, whose area cost is G26
       (``runs/thirteenth_signoff.rst``).
     - electrical in ``signoff run``
     - passes, fifteenth run
   * - G24
     - The capture session put 2.6 ns of delay cells on func paths for
       misses of 0.09 ns, and func setup fell to -0.55 ns (thirteenth run).
     - serious
     - A session first lists the nets under 1.0 ns of func setup slack,
       which the capture session leaves untouched, repairing with buffers.
     - slack in ``signoff run``
     - passes, fifteenth run
   * - G25
     - One weak-cell net over the slew limit, 2.78 ns against 2.507 ns,
       estimated inside the 40% margin (thirteenth run).
     - serious
     - A 60% slew margin at global route (``runs/thirteenth_signoff.rst``).
     - electrical in ``signoff run``
     - passes, fourteenth and fifteenth runs
   * - G26
     - Utilization 55.95% against 53% with the project's 2 points, mostly
       ``sg13g2_buf_8`` of the design repair at global route (thirteenth
       run).
     - serious
     - Shared ties, tree leaves on ``sg13g2_buf_8``, and repairs without the
       two largest buffers (``runs/fourteenth_signoff.rst``).
     - ``make check-utilization``
     - passes, fifteenth run (53.98%)
   * - G27
     - The chip-select clock's inverter and a scan step's flop drove over
       0.3 pF, the latter since the chains ran across the rows (fourteenth
       run).
     - serious
     - A buffer beside the inverter, and chains stitched in row order with
       a 12% hold buffer cap (``runs/fourteenth_signoff.rst``).
     - electrical in ``signoff run``
     - passes, fifteenth run
   * - G28
     - The tree left three flash output registers 763 to 1,174 um down a
       clock branch net with no leaf buffer, with up to 294.7 ps of clock
       slew at the typical corner against 150 ps (release 1.4).
     - serious
     - On a clock net with no leaf buffer, each register over 400 um from
       the driver gets a buffer of its own beside it (``flow/cts.tcl``,
       ``runs/release_1_5.rst``).
     - clocks in ``signoff run``
     - passes, release 1.5 (146.0 ps at most)
   * - G29
     - Utilization 55.21% against 53% with the project's 2 points, after
       ECO 3's logic and one delay cell on each of 3,770 scan steps
       (release 1.4).
     - serious
     - The shift mode's hold sessions repair with buffers alone
       (``flow/repair_test_hold.tcl``, ``runs/release_1_5.rst``).
     - ``make check-utilization``, ``make check-hold-share``
     - passes, release 1.5 (54.66%, hold buffers 4.86%)
   * - G30
     - The core ring's two 18 um TopMetal2 lines ran 4.0 um apart along the
       south and north edges, against the kit's recommended 5.0 um beside
       a line wider than 5.0 um over a run of more than 50 um (TM2.bR), a
       rule the sign-off DRC does not flag between two wide lines
       (release 1.5).
     - serious
     - The ring's TopMetal2 lines lie 5.0 um apart (``flow/pdn.tcl``,
       ``runs/release_1_6.rst``).
     - ``make check-tm2-wide-space``, and its bad input in
       ``make check-tm2-wide-space-fault``
     - passes, release 1.6 (no marker; on the power-grid stage's GDS the
       check fails on release 1.5's ring with the two markers)
   * - T1
     - Turned, every buffer read still passes the arbiter near the hub, so a
       column 2 read runs about 1.3 mm against 0.5 mm straight out.
     - serious
     - None in the floorplan, since the arbiter is the RTL's. The trial was
       dropped (G1).
     - the trial's global route
     - closed with the trial
   * - T2
     - The hub's east-west cut (244 um, about 830 usable Metal3 and Metal5
       tracks) carries about 866 nets.
     - serious
     - None. The trial's global route showed the overflow.
     - the trial's global route
     - closed with the trial (124,145)
   * - T3
     - The macro grid's TopMetal1 straps at 25.2 um are not in phase with
       the core grid's, so straps of different nets could overlap.
     - serious
     - None needed. No two straps of different nets stand within 1.64 um.
     - reading the grid database
     - no fault
   * - T4
     - Via stacks on the turned macros' supply bars close 56 to 61% of the
       Metal5 tracks across a macro.
     - minor
     - None. This is the cause of the trial's loss (G1).
     - the trial's global route
     - closed with the trial
   * - T5
     - The channel widths leave out the core grid's via stacks (about 96 of
       684 tracks in a page channel).
     - minor
     - None, since the trial was dropped.
     - the trial's global route
     - closed with the trial
   * - T6
     - Nothing held the sequencers in their bands.
     - serious
     - None. The trial showed it (sequencers 4 and 5 in the north band).
     - the trial's placement
     - closed with the trial
   * - T7
     - The reconstructor had no place of its own.
     - minor
     - None, since the trial was dropped.
     - the trial's placement
     - closed with the trial
   * - T8
     - The pin counts leave out the tied BIST pins, which need pin access.
     - minor
     - Ties go beside the pins they hold, shared from 1e260b7 (G26).
     - routing in ``signoff run``
     - as F1
   * - T9
     - The platform's track pitches swap Metal2/Metal4 and Metal3/Metal5.
     - minor
     - None needed. The floorplan stage makes its own tracks (0.48 um in x,
       0.42 um in y on Metal1 to Metal5).
     - reading ``flow/floorplan.tcl`` and the router's log
     - no fault
   * - T10
     - The ingest and SPI clock multiplexers at the centre would make the
       ingest capture clock late.
     - minor
     - None needed. They are not held there, and stood 1,048 and 1,615 um
       from it, by their pads.
     - the tree stage's report
     - no fault
   * - T11
     - Scan group 3 has no flash pads on its side.
     - minor
     - None needed. Chains take the flash data pads by number.
     - ``make check-scan``
     - no fault
   * - T12
     - Figures of the proposal did not add up (north band 233 um, not 230,
       and four pads unnamed).
     - minor
     - None, since the trial was dropped.
     - reading
     - closed with the trial
   * - H1
     - The specification's 10 pF board load stands (``load_ff`` in the
       locked limits). The delay tables of ``sg13g2_IOPadInOut30mA`` end at
       10 pF and the pad's own 0.37 pF comes on top, so sign-off reads
       10.39 pF.
     - serious
     - None in the layout. The miss is in ``signoff/pending``, and the
       integration notes give the board designer the load at which the
       flash pins were timed and their worst slack.
     - electrical in ``signoff run``; ``make handoff`` read-back
     - fails as listed in release 1.1 (10.39 pF at the slow corner), the
       only electrical item open; flash-pin slack given in the integration
       notes
   * - H2
     - The release could not be found by its tag, since the README named tag
       v1.0 and the repository has no tag.
     - minor
     - Releases are named by commit in the README and the run record.
     - reading the README and the release's run record
     - passes: release 1.0 is 0ab6340 and release 1.1 is c7e2999 in the
       README, ``runs/release_1_0.rst`` and ``runs/release_1_1.rst``
   * - H3
     - The README was a history.
     - minor
     - It holds what the chip is, the picture, targets against the
       release's figures with their commit, what is open and the commands.
       The history is in ``runs/``.
     - reading the README
     - passes: the history is in ``runs/history.rst``
   * - H4
     - The picture named no SRAM, and ``flow/macro_place.tcl``'s account of
       the sequencer bands did not match the layout.
     - minor
     - The macros are labelled, and the distances from units' flops to pads
       and SRAMs are given in the specification's floorplan section. No
       sequencer stands beside its pads (889 to 2,370 um), but every pad
       path keeps 1.32 ns or more, so the floorplan stays.
     - ``make flow-image``; ``make floorplan-distances``
       (``runs/floorplan_distances.rst``)
     - passes on the fifteenth run: every macro labelled, worst pad path
       +1.32 ns (``spi_miso``), worst setup +0.49 ns at an SRAM read
   * - H5
     - The design review was no longer a short table.
     - minor
     - Cases cut to a few lines, with the narratives in the run records.
     - reading this page
     - passes: 959 lines to about 730, every case and covering test kept
   * - H6
     - The end-of-block move was never simulated, since no run went past
       stripe 63 and the bench's walk lacked the page-63 move rule
       (``runs/coverage.rst``).
     - serious
     - A regression past the end of a block with a page-63 program failure,
       outside the sign-off bench, run by ``make signoff``. The walk gains
       the rule, and control mutant 100 is applied once.
     - ``make check-end-of-block`` (``+test=end_of_block``, in
       ``make signoff``); ``make check-end-of-block-fault``
       (``runs/end_of_block.rst``)
     - passes on the RTL: 131 stripes, 1 move, 0 lost pages, 1,050 frames
       played back; fails on control mutant 100 at stripe 128 as it
       must; passes on release 1.3's routed netlist too (``make
       check-end-of-block-gates``, 1,770 s, ``runs/release_1_3.rst``)
   * - H7
     - The hand-off Liberty timed 16 of the 81 signal pins, and the flash
       pins had no arcs.
     - serious
     - A model-only SDC (``constraints/handoff/func_model.sdc``) times the
       flash and playback pins against ``clk``, and the bidirectional pins
       are written in two sessions and merged. The models are one-cycle
       bounds, and ``func.sdc`` with the netlist and SPEF stays the full
       timing view (``runs/handoff.rst``).
     - the read-back of ``make handoff-views``
     - passes on the fifteenth run's database: 79 of 81 signal pins timed,
       ``test_mode`` and ``scan_en`` held by case analysis in func
   * - H8
     - The release run must repeat the fifteenth run's figures.
     - serious
     - The release comes from a full ``make signoff``, whose record check
       holds it to the fifteenth run's figures.
     - record in ``signoff run``
     - passes in release 1.1 (``runs/release_1_1.rst``): record 18 of 18,
       every layout figure equal to the fifteenth run's
