Specification
=============

Lamphun-SSRC is the bad-block-aware striping controller of a small-satellite
solid-state recorder, a full chip in IHP SG13G2. It takes CCSDS transfer
frames from the payload instrument and records them across six columns of
asynchronous SLC NAND, and it plays recordings back to the ground equipment.
Every stripe of a recording holds four 2 KB data pages and two Reed-Solomon
parity pages (P and Q over GF(2^8)), so any two lost columns of a stripe can
be rebuilt at playback. The core runs at 118 MHz at the slow corner (1.08 V,
125 C, period 8.474 ns). The chip holds 45,492 logic cells after synthesis,
ten SRAM macros and a ring of 93 pads (see `Size`_).

The pins and registers are specified on the interface page, and the unit
interfaces, formats and recording rules on the microarchitecture page. This
page explains the design and derives its sizes, schedules and margins.

Data flow
---------

In recording, the instrument's 4-bit port runs at 100 MHz on its own clock.
The ingest deframer finds the sync marker of each frame, packs the frame's
bytes into 32-bit words and crosses them into the core through an
asynchronous FIFO. The stripe encoder takes one word a cycle, writes it into
the page buffer of its data column and updates P and Q of the open stripe in
the parity accumulators. As soon as the last share of a stripe starts to
fill, the six column sequencers stream the stripe to the flash behind the
encoder, adding SEC-DED check words and the stripe header in each page's
spare area. The flash bus engine drives the shared strobes, and each column
has its own data bus and CE#. The block allocator keeps the bad-block map and
the next good block of every column, and the stripe manager runs the
schedule, including the response to a failed program.

::

   in_* --> ingest_deframer --> ingest_fifo --> stripe_encoder --> u_page_buf[0:3]
                                                      |            u_parity_acc[0:3]
                                                      v                  |
             stripe_manager, block_allocator (u_bad_map) --> column_sequencer[0:5]
                                                                         |
                                                    flash_bus --> fl_* --> NAND x 6

   NAND --> column_sequencer (SEC-DED) --> buffers --> playback_reconstructor
        --> playback_port --> pb_*

   spi_* --> spi_port --> register_file --> every unit

In playback the same sequencers read a stripe from all six columns and
correct each sector. The reconstructor treats every column that cannot be
read as an erasure, solves up to two erasures and passes the words in their
recorded order to the playback port, which inserts the sync markers and sends
nibbles at half the core clock. The host controls everything through the SPI
register port.

The rates and sizes that matter are derived where they arise: recording
under `Recording`_, playback under `Playback`_, and the die and core under
`Floorplan`_.

Units
-----

==================== ================================ ================ ================================================
unit                 modules                          clock            job
==================== ================================ ================ ================================================
ingest deframer      ``ingest_deframer``,             ``clk_ingest``,  captures nibbles at the pads, finds the sync
                     ``ingest_fifo``                  ``clk_core``     marker at any nibble offset, packs each frame's
                                                                       bytes into 32-bit words and crosses them into
                                                                       the core through a FIFO with Gray pointers
stripe encoder       ``stripe_encoder``               ``clk_core``     one word (four byte lanes) a cycle: writes it
                                                                       into its column's page buffer and updates P and
                                                                       Q of the open stripe by read, multiply and write
column sequencers    ``column_sequencer`` x 6,        ``clk_core``,    one per column: page transfer, SEC-DED on
                     ``secded_sector``                ``clk_flash``    write and correction on read, status capture,
                                                                       the program-failure response
flash bus engine     ``flash_bus``                    ``clk_flash``    owns the shared strobes and runs one bus
                                                                       operation at a time for a set of columns
allocator and        ``block_allocator``,             ``clk_core``     bad-block map, next good block of every column,
stripe manager       ``stripe_manager``                                stripe schedule and fill order, the headers of
                                                                       open stripes with their P and Q in flops
playback             ``playback_reconstructor``,      ``clk_core``     reads a stripe from all six columns, solves up
reconstructor        ``recon_lane`` x ``RECON_LANES``                  to two erased columns, ``RECON_LANES`` bytes a
                                                                       cycle
playback port        ``playback_port``                ``clk_core``,    frame FIFO, sync marker insertion, nibble output
                                                      ``clk_playback`` with ``pb_clk`` forwarded
SPI register port    ``spi_port``,                    ``clk_spi``,     mode 0 slave, word transfers crossed to the
                     ``register_file``                ``clk_core``     register file by a synchronised handshake
clocks, resets, test ``clock_reset``                  all              dividers, strobe clock, stagger generator, clock
                                                                       multiplexers, reset synchronisers
==================== ================================ ================ ================================================

``RECON_LANES`` (2 to 4, planned 4) is the one sizing parameter. The
reconstructor's rate is far above what playback needs (see `Playback`_), so
two lanes lose nothing but area, and the chip is built with two.

Size
~~~~

The requirements plan about 33,000 cells. The synthesized chip holds 45,492
logic cells at two lanes, the lowest setting, which is under the locked
ceiling of 66,000. The table counts the flat netlist of the first synthesis
step of the frozen RTL (commit 6f799cb), with cell areas from the kit's
slow-corner Liberty. Only flip-flops keep their hierarchical names in that
netlist, so a gate is counted with the unit of the flip-flop or SRAM input
that it drives, and the gates that drive SRAM inputs count as the buffer
arbiter's.

=================================== ======= ========== ===========
unit                                cells   flip-flops area (um2)
=================================== ======= ========== ===========
ingest deframer and FIFO              3,109        706      54,930
stripe encoder                        1,778        359      30,238
column sequencers (six)              17,383      2,543     254,926
flash bus engine                      1,707        335      28,618
block allocator                       2,611        418      39,853
stripe manager with parity builder    7,151      1,113     110,151
buffer arbiter                        1,699         28      15,206
SRAM output registers                   549        480      24,032
playback reconstructor, two lanes     6,519        897      93,917
playback port                         1,381        312      24,288
SPI port and register file            1,490        322      25,751
clocks, resets and core glue            115         23       2,246
logic cells                          45,492      7,536     704,155
buffers and delay cells              53,019                472,214
tie cells                                 2                     15
SRAM macros                              10              1,344,710
pads                                     93              1,339,200
=================================== ======= ========== ===========

The floorplan stage removes all but one of the buffers (RSZ-0026 reports
53,018), so the logic cells are what gets placed. Most of the growth over the
plan is in two places. The column sequencers were planned at 12,000 cells
and hold 128 header bits and 120 check-word bits per column. The allocator
and stripe manager were planned at 4,000 together, and the failure
bookkeeping took them to 9,762. Every cell serves the function, so the count
stands as measured.

Memories
--------

===================== =================================== =============== ============ ==================================
instances             macro                               size (um)       area (um2)   role
===================== =================================== =============== ============ ==================================
``u_page_buf[0:3]``   ``RM_IHPSG13_1P_512x64_c2_bm_bist`` 784.48 x 191.34 150,102 each data column ``k``: two 2 KB page
                                                                                       slots, each held until its program
                                                                                       status returns
``u_parity_acc[0:3]`` ``RM_IHPSG13_2P_512x32_c2_bm_bist`` 685.49 x 219.77 150,650 each P and Q pages of the even and the
                                                                                       odd stripe; the read and write
                                                                                       ports serve the encoder's
                                                                                       read-modify-write
``u_bad_map[0:1]``    ``RM_IHPSG13_1P_256x48_c2_bm_bist`` 596.48 x 118.78 70,850 each  bad-block bitmap of three columns
all ten                                                                   1,344,710
===================== =================================== =============== ============ ==================================

A data column's page buffer holds two page slots, one for stripe ``N`` with
``N`` even and one for odd. The four accumulators are P and Q of the even
and of the odd stripe. The bitmap keeps three columns in a macro and 16
blocks of each of them in a 48-bit word, so its 256 words cover 4,096 blocks
a column. In playback the buffers and accumulators hold the pages of the
stripe being solved and of the one being read, so recording and playback are
exclusive.

The slow-corner read access in the kit's Liberty is 6.42 to 6.73 ns for the
512x64 macro, 6.56 to 6.86 ns for the two-port 512x32 and 5.26 to 5.57 ns
for the 256x48, depending on load and slew. Every SRAM output therefore goes
straight into a flop at the macro's pins, and the SRAM clock pins are
scheduled early (see `Timing budgets`_). ``A_DLY`` and ``B_DLY`` are tied
high.

Floorplan
---------

Die and pad rows
   The west side is the longest pad row, with 27 pads of 80 um. Its three
   supply pads each need an I/O filler of at least 2 um on both sides where
   they meet other pads, since the kit's supply pads break its rules when they
   abut. The west row is therefore at least 27 x 80 + 6 x 2 = 2,172 um. With
   the 180 um corner cells and 140 um of bond pad and seal-ring offset at
   each end, the pad ring needs a die of at least 2,172 + 2 x 180 + 2 x 140 =
   2,812 um square. The core sets the die instead (below), at 2,900 um, and
   the pads of each row are spread evenly along it (west 27 pads, east 25,
   south 21, north 20).

Core
   The core side is a whole number of 30.24 um steps, the least common
   multiple of the 0.48 um site and the 3.78 um row. After the clock tree and
   repair, the cells and macros of the synthesized netlist cover about
   2,366,000 um2 (1,344,710 um2 of it macros), which at 53% utilization of
   the core less the keep-out needs a core of 2,134 um. The core is 71 steps,
   2,147.04 um square, which gives 52.4%. The core ring, its links to the
   supply pads and the pads' wires take about 56 um between the pads and the
   core on each side, so the die is 2,147 + 2 x (56 + 180 + 140) = 2,900 um.
   The planned die of 2,840 um left a core of
   69 steps at 55.5% (``runs/first_route.rst``).

Keep-out
   A 300 x 300 um square in the north-east corner of the core (core
   coordinates 1,847.04 to 2,147.04 in x and y) is a hard placement and
   routing blockage for the wafer-sort process monitor.

Macro pairs and channels
   Macros stay in R0 or MX, so their Metal4 supply pins run north-south under
   the Metal5 straps. Every signal pin is on Metal2 along one long edge, which
   faces south in R0 and north in MX. Macros therefore go in pairs, pin row to
   pin row across a shared horizontal channel, with the lower macro in MX and
   the upper in R0. A channel carries both pin rows, the SRAM output flops and
   the write registers, and opens at its ends and through the gaps between
   pairs. Each is at least 80 um and sized from its nets, with soft blockages
   where it must stay free. A page buffer and an accumulator have
   206 + 149 = 355 signal pins. Over two horizontal layers (Metal3, Metal5) at
   0.42 um pitch with 60% of the tracks usable, that needs 355 x 0.42 /
   (2 x 0.6) = 124 um.

An SRAM leaves no vertical track over it: Metal1 to Metal4 are its own, and
Metal5 runs horizontally. The pairs therefore stand along the south and north
edges of the core, and the middle of the core is open in both directions for
the logic. A first floorplan stacked the page buffers up the west side and
the accumulators up the east side, and its global route overflowed on Metal4
in the column between the stacks, through which every north-south wire had
to pass (``runs/floorplan_rows.rst``). A later trial turned every macro by
90 degrees, so that each blocked vertical tracks over its width alone, and
stood them in two tiers mid-core. Metal3 is closed over a turned macro too,
and the via stacks on its east-west supply bars close about half of Metal5,
so the tiers walled off east-west routing instead: the global route
overflowed by 124,145 with 65% more wire (``runs/floorplan_turned.rst``).

============================================== ========== =========== ===================================================
pair (lower in MX, upper in R0)                channel    signal pins place
============================================== ========== =========== ===================================================
``u_page_buf[2]``, ``u_parity_acc[0]``         124.7 um   206 + 149   south edge, west
``u_page_buf[3]``, ``u_parity_acc[1]``         124.7 um   206 + 149   south edge, east
``u_parity_acc[2]``, ``u_page_buf[0]``         124.7 um   149 + 206   north edge, west
``u_parity_acc[3]``, ``u_page_buf[1]``         124.7 um   149 + 206   north edge, against the keep-out
``u_bad_map[0]``, ``u_bad_map[1]``             109.6 um   2 x 156     on the east south pair
============================================== ========== =========== ===================================================

The page buffers of columns 2 and 3 lie along the south edge near their
pads, and those of columns 0 and 1 along the north edge, with the
accumulators between them and the middle. Column 1's pads are in the south
half of the west side, so its buffer stands across the core from them, and
of each parity column's two accumulators one stands at the west end of its
row, far from the east pads. The east north pair ends at
the keep-out, since a narrow strip of rows there would leave the power grid
a rail that no strap reaches. West and east bands of 70 um keep the macros
off the pad edges, and nothing holds a unit in them. The gaps between the
south pairs (438 um) and the north pairs (207 um), and the corner under the
keep-out, carry the south and north pads' wires into the core. The bitmap pair, pin row to pin row across its own
channel, stands 8 um above the back of the east south pair's accumulator.
In the middle of the west
side, where it stood first, it stopped every vertical wire across 600 um of
the core, and a short global route overflowed most there. The placer spreads the logic at a target density of 0.4 over
the middle of the core, since cells take about a third of the core outside
the macros and the keep-out.

Each SRAM output flop is meant to sit at its pins, and a 64-bit word that
crosses to a sequencer is registered again next to it. The port budgets are
judged on the routed layout.

Units against their pads and SRAMs
   Every flash data pad has one register between it and the core, and
   that register is in the bus engine, not in the sequencer. A written byte
   leaves the sequencer's ``tx_data`` on the core clock, passes the bus
   engine's ``d_data`` and ``fl_io_out`` on ``clk_flash``, and
   ``fl_io_out`` drives the pad. A read byte is captured from the pad in the
   bus engine's ``rx_data`` on ``clk_flash`` and taken by the sequencer on
   the core clock. The bus value is held three core cycles at the pad, and
   the pad registers are timed against the forwarded strobes: write data
   from the ``clk_flash`` edge to the rising edge of WE#, read data from the
   falling edge of RE# to the next ``clk_flash`` edge. The step between a
   sequencer and the bus engine's registers is an ordinary path of one core
   cycle (8.47 ns), because ``clk_flash`` rises with ``clk_core``. The ingest pads go
   straight to the deframer's nibble register on ``in_clk``, ``pb_data``
   comes from the playback port's shifter and ``spi_miso`` from the SPI
   port's shift register.

   A data sequencer has 206 port bits to its buffer (64-bit write data and
   mask, 64-bit read data, address and handshake), 171 from the shared
   operation port (a 128-bit header among them) and 134 of results, but
   only 20 to the bus engine. The placer therefore draws each sequencer
   toward its buffer and the middle of the core, and the bus engine's pad
   registers of a column follow the sequencer rather than the pads, since
   their paths to the pads have far more time than the core cycle. The table gives the fifteenth run's
   chip (commit 59cf6ef) as measured by ``make floorplan-distances`` with
   sign-off's slow-corner parasitics (``runs/floorplan_distances.rst``).
   Centres are the mean position of a unit's flops in die coordinates,
   distances are Manhattan, and an SRAM's distance is to the middle of its
   signal pin row, and ingest counts the deframer and its FIFO. The
   sequencers' flops lie on average 236 to 792 um from their own centre,
   so no sequencer is a compact block.

   ================= ====== ============ ======== ==================== =========
   unit              flops  centre (um)  to pads  SRAM                 to SRAM
                                         (um)                          (um)
   ================= ====== ============ ======== ==================== =========
   sequencer 0          467 751, 1834         889 ``u_page_buf[0]``    586
   sequencer 1          466 1303, 1994      2,370 ``u_page_buf[1]``    866
   sequencer 2          467 834, 1103         897 ``u_page_buf[2]``    516
   sequencer 3          466 1615, 878       1,123 ``u_page_buf[3]``    733
   sequencer 4          275 1437, 936       1,435 ``u_parity_acc[0]``, 866,
                                                  ``u_parity_acc[1]``  792
   sequencer 5          402 928, 1689       2,219 ``u_parity_acc[2]``, 654,
                                                  ``u_parity_acc[3]``  1,368
   ingest               706 2408, 1743      1,549 none
   playback port        312 486, 1356       1,503 none
   SPI port             121 2272, 1905        828 none
   ================= ====== ============ ======== ==================== =========

   The pad registers of a column stand 47 to 547 um from its sequencer's
   centre and 821 to 2,219 um from its pads. The table gives the worst setup
   slack of each column's paths in ``func`` at the slow corner.

   ======== ================ ================ ============= ===============
   column   pad registers    sequencer and    pad registers sequencer to
            to pads (um)     pad registers    and pads (ns) SRAM (ns)
                             (ns)
   ======== ================ ================ ============= ===============
   0                     908             3.02          9.56            2.31
   1                   1,822             3.01         10.03            2.24
   2                     821             2.59          9.93            2.78
   3                   1,112             2.86          9.94            2.41
   4                   1,368             2.94         10.14            2.37
   5                   2,219             3.08          9.36            2.00
   ======== ================ ================ ============= ===============

   The data from the SRAM output registers reaches the sequencers with 4.87
   to 5.68 ns to spare. None of these paths is near the chip's worst slack
   (+0.49 ns), so the long flash pad wires cost nothing in timing. A
   floorplan that kept the sequencers at their pads would send 64-bit
   buffer reads across the die instead. Here the wide buses stay short and
   the 8-bit pad paths, which have far more time, cross the die. The closest
   pad paths are ``spi_miso`` (+1.32 ns, its register 1,008 um from the pad)
   and ``in_data`` (+1.88 ns, 654 um), where the pad itself takes most of
   the budget.

   The SRAM output registers are where the placement costs slack. In
   ``func`` at the slow corner the 254 worst setup endpoints of the chip
   are all SRAM reads into these registers, and the macros whose registers
   lie farthest from their pins read slowest. On the worst path the
   register of ``u_parity_acc[2]``'s ``A_DOUT[15]`` stands below the macro,
   242 um from the pin row on its north edge, and the wire and two buffers
   between them take 0.43 ns.

   ==================== ======= ============ =========== =============
   macro                output  mean to pin  max to pin  read slack
                        flops   (um)         (um)        (ns)
   ==================== ======= ============ =========== =============
   ``u_page_buf[0]``         64           95         264          0.96
   ``u_page_buf[1]``         64          108         265          0.81
   ``u_page_buf[2]``         64          145         309          0.63
   ``u_page_buf[3]``         64          113         295          0.87
   ``u_parity_acc[0]``       32          179         503          0.61
   ``u_parity_acc[1]``       32          149         372          0.61
   ``u_parity_acc[2]``       32          180         515          0.49
   ``u_parity_acc[3]``       32           64         167          0.74
   ``u_bad_map[0]``          48          124         273          1.77
   ``u_bad_map[1]``          48          166         410          2.01
   ==================== ======= ============ =========== =============

Clocks and modes
----------------

============== ==================== ==================================================== ===========
mode           clock                source                                               period (ns)
============== ==================== ==================================================== ===========
func           ``clk_core``         pad ``clk``                                          8.474
func           ``clk_flash``        ``clk_core`` gated once in three (``u_gate_flash``), 25.422
                                    high 4.24 ns
func           ``clk_flash_strobe`` flops on both edges of ``clk_core``, 50% duty        25.422
func           ``clk_flash_we``,    strobe gates, forwarded inverted at ``fl_we_n``      25.422
               ``clk_flash_re``     and ``fl_re_n``
func           ``clk_playback``     ``clk_core`` gated once in two                       16.948
                                    (``u_gate_playback``), high 4.24 ns
func           ``clk_playback_out`` divide-by-two toggle through ``u_gate_pb``,          16.948
                                    forwarded at ``pb_clk``, 50% duty
func           ``clk_ingest``       pad ``in_clk``, asynchronous                         10.0
func           ``clk_spi``          pad ``spi_sclk``, asynchronous, runs only            100.0
                                    during transfers
shift, capture ``clk_test``         pad ``clk``                                          10.0
shift          ``clk_shift0`` to    ``clk_test`` by the stagger generator, 5 ns          40.0
               ``clk_shift3``       pulses at 0, 10, 20 and 30 ns
capture        ``clk_capture``      the slot-0 pulse, to every group and domain          40.0
============== ==================== ==================================================== ===========

All the functional clocks except ``clk_ingest`` and ``clk_spi`` come from
``clk_core``. ``clk_flash`` and ``clk_playback`` are clock gates on
``clk_core`` that pass one edge in three or in two, so their logic is
synchronous to the core and crossings into them are ordinary timed paths.
Each is declared as a generated clock on its gate's output.

The strobes WE# and RE# would be too short if they were taken from
``clk_flash``, which is high for only one core period (4.24 ns). Instead two
flops, one on each edge of ``clk_core``, form ``clk_strobe``, a
divide-by-three clock with 50% duty that is high for 1.5 core periods
(12.71 ns) and low for 1.5, rising with ``clk_flash``. The gates
``u_gate_we`` and ``u_gate_re`` pass it in the cycles that ``flash_bus``
enables one bus cycle ahead, and ``fl_we_n`` and ``fl_re_n`` are their
inverted outputs. WE# thus falls with ``clk_flash`` and rises 12.71 ns later,
and write data, CLE, ALE and CE# change at WE#'s falling edge. Because the
strobe's high time ends on a falling edge of ``clk``, the pulse widths depend
on the duty of ``clk``: at 45% duty WE# is low for 8.474 + 0.45 x 8.474 =
12.29 ns, which still meets the flash's 12 ns. ``pb_clk`` is the 50% duty
divide-by-two toggle through ``u_gate_pb``, so it rises with
``clk_playback``. These three forwarded clocks are declared on their output
ports as ``clk_flash_we``, ``clk_flash_re`` and ``clk_playback_out``, and the
flash and playback pins are timed against them. The strobe clock inside is
named ``clk_flash_strobe`` in the constraints, so that the specification's
limit for ``clk_flash*`` covers it.

Stagger generator
   In ``shift`` the pad clock is the 100 MHz test clock. A two-bit counter on
   ``clk_test`` and four ``sg13g2_lgcp_1`` gates make ``clk_shift0`` to
   ``clk_shift3``, each a 5 ns pulse in its own 10 ns slot of a 40 ns shift
   cycle (slots at 0, 10, 20 and 30 ns). The gates have no test enable, so
   ``scan_en`` cannot open them all at once, and the counter is not scanned.
   All four pulses are low while the tester stops ``clk`` low.

Clock multiplexers
   Every core group and every other domain has its own pair of
   ``clock_mux`` cells. The first picks the shift pulse (``scan_en`` high) or
   the capture pulse (``scan_en`` low), the second the functional clock
   (``test_mode`` low) or that test clock. Group ``g`` shifts on slot ``g``.
   The flash domain shifts on slot 0 (it lies west, with group 0), and the
   playback, ingest and SPI domains on slot 3 (north, with group 3). In
   ``capture`` every group and domain takes the slot-0 pulse.

Why the groups are balanced in function
   The multiplexers sit in every group's clock path in every mode, so each
   group has its own tree from its own multiplexer. In ``func`` all four
   groups carry ``clk_core``, and a path from one group to another is an
   ordinary single-cycle path of 8.474 ns. Any difference between the group
   trees adds to the skew of those paths, so the four trees are balanced
   against each other in ``func``, and the project's clock balance check
   holds their mean insertion delays within 100 ps of each other at every
   corner. The clock generator and every multiplexer stand together at the
   centre of the core, so the pad clock, the shift pulses and the capture
   pulse reach the four group multiplexers over the same short wires, and
   buffers right after the multiplexers of the groups whose trees arrive
   first bring the four mean arrivals together after the trees are built.
   The balance therefore holds in capture as in func. In ``shift`` the 10 ns slots dwarf that skew.
   The buffers are set on placement parasitics after the trees, and again
   at global route on its estimate of the routed clock wires, since the
   route moves the groups: some routed clock nets run round the macros.
   On the routed chip of release 1.0 the group means came 188 ps apart at
   the slow corner (runs record *Release 1.0*), on the ninth and eleventh
   runs' 86.6 and 120.1 ps with the tree stage's balance alone (runs
   record *Eighth to eleventh runs*), and on the twelfth to fifteenth
   runs', with both, 66.3, 40.7, 53.9 and 23.3 ps (runs records
   *Twelfth run*, *Thirteenth run*, *Fourteenth run* and *Fifteenth
   run*).

The mode is set by ``test_mode`` and ``scan_en`` as case analysis in each
mode's constraints: ``func`` with ``test_mode`` low, ``shift`` with both high,
``capture`` with ``test_mode`` high and ``scan_en`` low. ``scan_en`` changes
only while ``clk`` is stopped low, so no multiplexer sees a partial pulse.

Resets
------

Every domain has its own reset, asserted asynchronously and released by a
two-flop ``reset_sync`` on its own clock, so it ends on the second rising edge
of that clock after its source rises. The SPI shift logic is the exception.
Its clock runs only during transfers, so a synchroniser could not release it
before the first bits of the next word. It is held in reset while
``spi_cs_n`` is high or its domain reset is asserted, and released by the
falling edge of ``spi_cs_n`` while ``spi_sclk`` is idle low. Its recovery is
timed against ``spi_cs_n``. While ``test_mode`` is high every reset bypasses
its synchroniser and follows ``rst_n``, and the soft reset bits are masked.

No port takes a transfer while the logic behind it is in reset. The ingest
pins are ignored, the playback pins hold ``pb_clk``, ``pb_data`` and
``pb_valid`` low, the flash pins hold CE# high and the strobes idle with our
data drivers off, and the SPI port takes no bits and keeps ``spi_miso`` low.
Inside, a unit whose neighbour is in reset sees no ``valid`` or ``ready``
from it and waits.

=================== ==================================== ======================================== =======================================
reset alone         what it resets                       while it lasts                           when it ends
=================== ==================================== ======================================== =======================================
``rst_n``           everything: the register file        all pads at their reset values,          each domain on the second edge of its
                    (``rst_core_n``), every crossing and no transfers taken                       clock, SPI at the next fall of
                    every domain                                                                  ``spi_cs_n``; the bitmap is cleared
                                                                                                  first (256 cycles, ``STATUS`` 0x0020),
                                                                                                  then the engine resets the columns
                                                                                                  (FFh) and waits for ``fl_rb_n``
                                                                                                  (``STATUS`` 0), then ``STATUS`` idle
``SOFT_RESET``      the deframer (``rst_ingest_n``); the ``in_data`` ignored; the core takes the  the deframer samples ``in_data`` from
bit 0, ingest       ingest FIFO and the deframer's       words already in the FIFO, then the      the third ``in_clk`` edge, and a marker
                    output register keep their words     encoder pads the cut frame and counts it that starts there is found
                                                         in ``LOST_FRAMES``, and a recording goes
                                                         on waiting for frames
``SOFT_RESET``      the playback port's output side      ``pb_clk``, ``pb_data`` and ``pb_valid`` ``pb_clk`` runs again; the port drops
bit 1, playback     (``rst_playback_n``); its FIFO keeps low; the reconstructor fills the FIFO    the words of the cut frame, and output
                    its words and frame starts           and waits                                resumes with the marker of the next
                                                                                                  frame
``SOFT_RESET``      flash bus, sequencers, stripe        CE# high, and a WE# or RE# pulse already the engine resets the columns (FFh)
bit 2, flash engine manager, allocator, encoder and      enabled for the cut cycle still occurs,  and sets idle after tRST; the first
                    reconstructor (``rst_engine_n``,     then the strobes stay idle; ``fl_wp_n``  start that finds idle is served
                    ``rst_flash_n``)                     low; the operation under way is cut and
                                                         recording, playback or erase ends;
                                                         ``STATUS`` reads 0 and starts are
                                                         ignored; the bitmap keeps its contents
                                                         but a queued mark is lost
``SOFT_RESET``      the SPI shift logic, for one cycle   nothing more than ``spi_cs_n`` high      the next transfer is served
bit 3, SPI          (the bit clears itself)              already does                             normally
``spi_cs_n`` high   the SPI shift logic                  no bits taken, ``spi_miso`` low          the first SCLK rise after
                                                                                                  ``spi_cs_n`` falls takes bit 31
=================== ==================================== ======================================== =======================================

Each soft reset is tested alone in mid-traffic, with an access in the first
cycle after it ends (see the test plan).

Recording
---------

A page is 2,048 data bytes and a 64-byte spare area with the stripe header
and the SEC-DED check words. The shares of a stripe fill one after another,
51.2 us each at 40 MB/s, so a stripe fills in 204.8 us. Byte ``i`` of P and
Q depends only on byte ``i`` of the four shares, so byte ``i`` of every page
is complete as soon as byte ``i`` of the last share has passed the encoder.
The bus operation of a stripe therefore starts when its last share starts to
fill and streams behind the encoder, one byte a column every bus cycle
(39.3 MB/s a column, a little slower than the fill). A page crosses in
2,112 x 25.42 ns = 53.69 us, and the whole operation takes 2,123 bus cycles
(53.96 us): one cycle of CE# setup, 80h, five address cycles, two idle
cycles for tADL, 2,048 data cycles, one idle cycle while the header is
loaded, 64 spare cycles and the confirm. WE# therefore pauses after data
byte 2,047, and otherwise only when the fill pauses. The flash then programs for tPROG (140 us), and the
status is captured about 0.2 us after the program ends.

The stripe manager follows the rules of the microarchitecture page. The
schedule below needs these as well:

- An accumulator, like a page slot, is free only when its previous page has
  returned a good status. A parity accumulator that is not free when its
  stripe starts to fill is skipped for that whole stripe, whether it holds a
  replay or a page in the parity column's cache.
- A skipped parity page is built from the four held data pages when the
  stripe's data is complete, within 600 core cycles (5.1 us, 512 accumulator
  writes and cycles lost to the encoder), and the stripe's bus operation
  starts only when the build is done, since every column's byte ``i``
  crosses on the same strobe.
- A column that is catching up takes a stripe into its cache only when its
  cache register is free. The confirm (10h or 15h) is chosen per column
  within one bus operation.
- The data column filled last (``L``) is the one whose slot frees last, and
  it stays last in every stripe until its slot is free at the stripe's fill
  start. ``L`` is written in the header, and playback sends the shares in
  that order.

Normal running
   Take stripe ``N``'s fill to start at 0 us. Its bus operation runs from
   153.6 to 207.6 us, the program ends at 347.7 us and the status is captured
   at 347.9 us. Stripe ``N+1`` starts its operation at 358.4 us, and stripe
   ``N+2`` needs ``N``'s slots at 409.6 us, which leaves a margin of
   61.7 us. One stripe's bus and program time is
   53.96 + 0.1 + 140 + 0.2 = 194.26 us, 10.54 us less than the stripe period,
   so a schedule that has fallen behind catches up by 10.5 us a stripe, and
   the most that the flash can sustain is 8,192 B / 194.26 us = 42.2 MB/s.

Failure of a data column
   The times below add up the figures above: 53.96 us for a bus operation,
   0.1 us of tWB, 140 us of tPROG, 0.2 us for a status read, 2 us of cache
   busy time (tCBSY in the flash model) after a 15h, and 5.1 us for a
   deferred parity build. A status whose program ends while the bus is busy
   is read when the bus frees. Each ``late`` figure is how long after its last
   share started a stripe's operation starts.

   Column 0 fails stripe ``N``. It replays ``N`` at once with cache program
   and takes ``N+1``, ``N+2`` and ``N+3`` into its cache while the other
   columns go on.

   ================================================= ====================== ======================
   event                                             time (us)              margin (us)
   ================================================= ====================== ======================
   ``N`` crosses the bus                             153.6 to 207.6
   ``N``'s status captured, column 0 failed          347.9
   replay of ``N`` on column 0 (cache program)       348.0 to 401.9,
                                                     programmed 542.0,
                                                     status 542.2
   ``N+1`` crosses after column 0's cache busy time, 403.9 to 457.9,
   column 0 takes it into its cache                  45.5 late
   ``N+2`` fills in the order 1, 2, 3, 0             from 409.6, column 0   21.0 (column 0's slot,
                                                     from 563.2             freed at 542.2)
   column 0 programs ``N+1`` from its cache          542.0 to 682.0,
                                                     status 682.2
   good columns' ``N+1`` status                      598.2
   ``N+2`` crosses, column 0 takes it into its cache 598.2 to 652.1,
                                                     35.0 late
   ``N+3`` fills in the order 1, 2, 3, 0             from 614.4, column 0   16.2 (good ``N+1``
                                                     from 768.0             slots, 598.2);
                                                                            85.8 (column 0's,
                                                                            682.2)
   column 0 programs ``N+2`` from its cache          682.0 to 822.0,
                                                     status 846.6 (bus busy
                                                     until 846.4)
   good columns' ``N+2`` status                      792.4
   ``N+3`` crosses, column 0 takes it into its cache 792.4 to 846.4,
                                                     24.4 late
   ``N+4`` fills in the order 1, 2, 3, 0             from 819.2, column 0   26.8 (good ``N+2``
                                                     from 972.8             slots, 792.4);
                                                                            126.2 (column 0's,
                                                                            846.6)
   ``N+3`` programmed on all six columns             to 986.5, status 986.7
   ``N+4`` crosses, column 0 back to plain program   986.7 to 1040.7,
                                                     13.9 late
   ``N+5`` fills in the normal order                 from 1024.0            37.3 (``N+3`` slots,
                                                                            986.7)
   ``N+5`` crosses; on time from ``N+6``             from 1181.0, 3.4 late
   ================================================= ====================== ======================

   The closest margins are 16.2 us (the good columns' ``N+1`` slots against
   ``N+3``) and 21.0 us (column 0's replayed slot against its share of
   ``N+2``). Without filling column 0 last in ``N+3`` and ``N+4`` its
   ``N+1`` and ``N+2`` slots would be overwritten before their statuses
   (682.2 and 846.6 us against 614.4 and 819.2 us), and without waiting for
   the good columns' statuses ``N+2`` would cross while they still program
   ``N+1``. The cache busy time after the replay's 15h delays ``N+1`` and
   everything after it by 2 us.

Failure of a parity column
   P (column 4) fails stripe ``N``. It replays ``P_N`` from its accumulator,
   and its accumulators stay busy with the replay and then with its cached
   pages, so P is skipped and built later for ``N+2``, ``N+3`` and ``N+4``.

   ============================================== ================= ======================
   event                                          time (us)         margin (us)
   ============================================== ================= ======================
   ``N``'s status captured, P failed              347.9
   replay of ``P_N`` from its accumulator (cache  348.0 to 401.9,
   program)                                       programmed 542.0,
                                                  status 542.2
   ``N+1`` crosses after P's cache busy time, P   403.9 to 457.9,
   takes it into its cache                        45.5 late
   ``N+2`` fills; P skipped (its even accumulator from 409.6        61.7 (Q's accumulator,
   holds ``P_N``), Q accumulates                                    347.9)
   P programs ``N+1`` from its cache              542.0 to 682.0,
                                                  status 682.2
   good columns' ``N+1`` status                   598.2
   ``P_N+2`` built from the held data pages       614.4 to 619.5    72.2 (even
                                                                    accumulator, 542.2)
   ``N+3`` fills; P skipped (its odd accumulator  from 614.4        16.2 (good ``N+1``
   holds ``P_N+1``)                                                 slots, 598.2)
   ``N+2`` crosses, P takes it into its cache     619.5 to 673.5,
                                                  56.3 late
   P programs ``N+2`` from its cache              682.0 to 822.0,
                                                  status 822.2
   good columns' ``N+2`` status                   813.8
   ``N+4`` fills; P skipped (its even accumulator from 819.2        5.4 (good ``N+2``
   holds ``P_N+2``)                                                 slots, 813.8)
   ``P_N+3`` built                                819.2 to 824.3    137.0 (odd
                                                                    accumulator, 682.2)
   ``N+3`` crosses, P takes it into its cache     824.3 to 878.3,
                                                  56.3 late
   ``N+3`` programmed on all six columns          to 1018.4,
                                                  status 1018.6
   ``N+5`` fills; P accumulates again             from 1024.0       5.4 (``N+3`` slots and
                                                                    P's odd accumulator,
                                                                    1018.6)
   ``P_N+4`` built                                1024.0 to 1029.1  201.8 (even
                                                                    accumulator, 822.2)
   ``N+4`` crosses, P back to plain program       1029.1 to 1083.1,
                                                  56.3 late
   ``N+5`` crosses; the lateness falls 10.5 us a  from 1223.4,
   stripe, on time from ``N+10``                  45.8 late
   ``N+6`` fills                                  from 1228.8       5.4 (``N+4`` slots,
                                                                    1223.4)
   ============================================== ================= ======================

   The closest margin is 5.4 us, reached three times. A stripe with a
   deferred build starts its bus operation 5.1 us after its fill ends, so its
   status returns 204.8 + 5.1 + 194.26 = 404.2 us after its fill started,
   5.4 us before stripe ``N+2`` needs the slots at 409.6 us. Streaming behind
   the builder instead of waiting for it would give back the 5.1 us.

Further failures
   A replay costs the bus a page transfer and the cache busy time, and leaves
   the schedule up to 56.3 us late. A later replay adds to that, so a
   data-column replay of a stripe that started ``d`` late leaves 16.2 - ``d``
   us at ``N+3``, and a parity replay leaves the smaller of that and 5.4 us.
   We therefore add one condition to the replay: a failure is replayed only
   if no column is catching up and the failed stripe's operation started at
   most 12 us (1,416 core cycles) late. That keeps at least 16.2 - 12 =
   4.2 us in any sequence of failures.

   Every other failure is a second failure, handled by rule 7 of the
   microarchitecture page: the page is left as an erasure of its stripe and
   counted in ``LOST_PAGES``, the block is marked bad, and the column moves to
   its prefetched good block with its first stripe not yet sent. Two columns
   that fail in one stripe are handled alike: the lower-numbered column is
   replayed and the other is left as an erasure, so the stripe keeps one
   erasure that playback rebuilds. A failure of a replay, or of a page in the
   catching-up column's cache, is a second failure on that column, and its
   later pages already sent stay in the failed block, judged by their own
   statuses.

Move records
   A replayed page's move is recorded in the headers of the next stripe,
   which is still open when the status returns, because headers cross the bus
   at the end of each page. A column that moves without a replay enters its
   new block with its first stripe not yet sent. If that is the stripe right
   after the lost page, its own header carries the record, which points
   playback at an erased page for the lost one (read as an erasure) and at
   the new block from there on. Otherwise the record goes in the header after
   that stripe. A header holds one record. A replay whose record would fall
   on a header that already holds one is not made (the page is left as an
   erasure), and a move without a replay waits one more stripe in its old
   block.

Stopping and the closing stripe
   A stop takes effect at the ingest port at once (the interface page gives
   what happens to the frame in progress). The current stripe is padded with
   zero words and marked last, with its valid word count in the header. The
   engine then waits for every outstanding program status. If a page of the
   last stripe was replayed, no later header exists to record the move, so a
   closing stripe is written on all six columns at their next page: flags
   closing and last, no frame data (valid words 0), and the move record. Its
   data pages hold zero words, and its P, Q and check words are computed as
   for any stripe. Each move record still waiting gets a closing stripe of
   its own, one after another, each marked closing and last, so "last" in a
   header means that no stripe with frame data follows. A failure in a
   closing stripe is counted but not replayed, since any one of its six
   headers is enough. ``STATUS`` shows stopping until all of this is done.

Capacity
   A column has 4,096 blocks of 64 pages. It must always hold a good block
   after its current one, for a replay, so when a column enters a block
   after which no good block is left, the recording ends there as if
   stopped, and that last block holds one stripe, or, when a replay entered
   it, the replayed stripe and the last one. From block 0 with no bad
   block a recording therefore holds at most 4,095 x 64 + 1 = 262,081
   stripes (2 GiB of frames, 53.7 s at 40 MB/s), less the bad blocks.

Program-failure response
------------------------

The response is counted from the ``clk_core`` edge at which ``flash_bus``
captures the failing status byte, which is the start of the bus cycle after
RE# fell (three core cycles after the edge that launched RE#). Within 8 core
cycles the column's block is marked bad in the allocator's flop copy (the
bitmap write is queued), the prefetched good block is taken, the headers of
the open stripes and their P and Q flops get the move record, and the
replay's command cycle starts: CE# of that column alone, CLE high, and 80h
with the new row address loaded in ``flash_bus``.

The flash may still drive its status byte for tRHZ (100 ns) after RE# rises,
and needs tRHW (100 ns) from RE# rising to WE# falling. RE# rises 12.71 ns
after it falls, so the first legal WE# is at 112.7 ns, which the bus grid
rounds to the fifth bus cycle after the read cycle, 12 core cycles after the
capture. ``flash_bus`` holds WE# and the data drivers until then. The
8 cycles are therefore counted to the start of the command cycle, not to the
first WE#.

At the pins CE# and CLE change only at the start of a bus cycle, so the
response seen there is a multiple of three core cycles. The testbench counts
from the capture edge to the edge that launches the first rise of ``fl_cle``
after the failing status (with ``fl_ce_n`` showing that column alone), and
prints it as ``FIGURE fail_response_cycles``. It reads 3 or 6 when the
command cycle starts on the first or second bus cycle after the capture. The
third would read 9, beyond the specification's limit of 8.

Erase
-----

An erase covers blocks ``ERASE_FIRST`` to ``ERASE_LAST`` on all six columns
in one bus operation a block, each column with its own CE# so that a block
marked bad in a column is left out. Each block takes tBERS (2 ms in the
flash model), so erasing all 4,096 blocks of the columns takes 8.2 s. An
erase failure marks the block bad. Recording never erases, since an erase
inside a recording would cost each column 2 ms every 64 stripes.

Playback
--------

For each stripe the reconstructor probes the header of the next stripe, then
reads the stripe from all six columns with SEC-DED correction, follows the
move records and the next-block fields as the microarchitecture page gives,
treats unreadable columns and the columns of ``PB_ERASE_MASK`` as erasures,
solves up to two, and sends the valid words in the fill order of the
header's ``L``. While it sends stripe ``N`` it reads ``N+1`` into the other
slot of every buffer.

============= ==================== ================================================
stage         rate                 derivation
============= ==================== ================================================
flash read    77.5 MB/s            probe of the next header (tR 25 us and 64 bytes,
                                   1.6 us) and the stripe (tR 25 us and 53.69 us),
                                   105.7 us for 8 KB
reconstructor 472 MB/s at 4 lanes, ``RECON_LANES`` bytes a core cycle
              236 MB/s at 2
output port   29.5 MB/s            4 bits at 59.0 MHz, so 277.7 us for 8 KB
============= ==================== ================================================

The output port sets the rate, and the reconstructor is far faster than it
needs to be even at two lanes.

Frame boundaries in the output are counted from the start of the first
stripe played, since a stripe's 2,048 words are not a whole number of frames.
Playback therefore starts at a recording's first stripe. It ends after the
stripe marked last, after ``PB_STRIPES`` stripes, or when no header of the
next stripe can be read, which ends a recording whose last stripe was never
marked (after a reset of the flash engine, for example).

Scan and test
-------------

There are eight chains, two per group, with lengths within 2%. A group is a
set of instances near one side of the floorplan (group 0 west, 1 south,
2 east, 3 north), with the centre's instances shared out so that the four
counts come within 2%. Chain ``c`` enters on ``fl_io4[c]`` and leaves on
``fl_io0[c]``. Scan flops are ``sg13g2_sdfrbpq_1``, and functional clock gates
are ``sg13g2_slgcp_1`` with ``scan_en`` on the test enable.

A chain visits groups only in falling phase order (3, 2, 1, 0). A step from
group ``a`` to an earlier group ``b`` is launched at ``10a`` ns and captured at
``10b + 40`` ns, so it has ``40 - 10(a - b)`` ns of setup (30 ns between
neighbours, 10 ns from group 3 to group 0) and ``10(a - b)`` ns of hold. A
step toward a later phase would let the capturing flop take the new bit and
lose the old one, and a lockup latch that opens on the launching clock does
not prevent it with 5 ns pulses. Where such a step cannot be avoided it gets
an ``sg13g2_dlhq_1`` on the capturing group's clock, open only during the
capturing pulse, and the shift simulation covers it. No chain ends on a
synchroniser's first stage. Hold buffers stay under 8% of the standard-cell
area (about 67,000 um2 at the estimate above). Resets bypass their
synchronisers while ``test_mode`` is high.

Power and IR drop
-----------------

The grid uses Metal1 rails, Metal5 straps (which also cross every SRAM's
Metal4 supply pins) and a TopMetal1 and TopMetal2 mesh with a core ring,
joined to four VDD and four VSS core pads, a pair near the middle of each
side. The ring is two 18 um lines, VDD outside, from 8 um outside the core,
on TopMetal2 along the south and north edges and TopMetal1 along the west
and east. The TopMetal2 lines lie 5.0 um apart, as the kit's recommended
rule TM2.bR asks beside a TopMetal2 line wider than 5.0 um over a run of
more than 50 um, and the TopMetal1 lines, which have no such rule, 4.0 um.
So the ring takes 49 um of the about 56 um between the core and the pads
on the south and north, and 48 um on the west and east.
``make check-tm2-wide-space`` holds the GDS to TM2.bR, since the sign-off
DRC does not flag two wide lines side by side.

The specification allows 2% static drop per rail at 1.25 times the
power of sustained recording and, separately, of scan shift. A static drop
scales with current, so that is 2% / 1.25 = 1.6% at the measured power, or
19.2 mV of 1.2 V, and this is the locked limit. The chip is one level, so the
whole budget is its own. Sign-off measures the recording case from the pads
with the activity of the testbench's workload run. Shift power comes from a
gate-level shift simulation and is analysed by the project's own script with
the same feed points. No power figure has been measured yet.

Timing budgets
--------------

Every mode has 250 ps of setup and 50 ps of hold uncertainty and 5% OCV. The
port budgets below are at the pins, and the constraints give each interface
its flash, playback or SPI timing as on the interface page. Where the
interface needs more than the specification's limit, the constraints use the
stricter figure, which the limits allow (their minimum delays are upper
bounds and their maximum delays lower bounds).

==================== ========================= =================================================
path                 budget                    derivation and what is left
==================== ========================= =================================================
SRAM read, 512x64    first flop at the pins    8.474 - 0.25 - 6.73 - 0.34 (5% OCV) = 1.16 ns
                                               for setup, skew and wire
SRAM read, two-port  first flop at the pins    8.474 - 0.25 - 6.86 - 0.34 = 1.02 ns
512x32
encoder accumulate   three stages              read, register, multiply and XOR, write
flash outputs (data, against WE# rising at     12.71 ns each side of WE# rising, so 2.7 ns for
CLE, ALE, CE#)       the pin: max 10 ns        the data path against the strobe path, both
                     (tDS), min -5 ns (tDH);   through about 4 ns of pad at 10 pF
                     the limit asks 3.8 ns
flash inputs         against RE# falling at    captured 25.42 ns after RE# falls inside; RE#
                     the pin: max 16 ns        reaches the pin 9.5 ns after its clock edge at
                     (tREA), min 0 ns;         the slow corner (tree, gate and pad), and with
                     the limit asks 4.2 ns     tREA, the input pad and the wire to the engine the
                                               capture misses by 0.307 ns there in release 1.6's
                                               sign-off, so parts up to tREA 15.6 ns are read
ingest               0 to 4.5 ns after an      5.5 ns of setup window; since data may change at
                     ``in_clk`` rise           the edge, the ``in_clk`` insertion (pad and tree)
                                               needs matching delay on ``in_data`` (hold repair)
playback             max 7.5 ns, min 0 ns      16.948 - 7.5 = 9.45 ns for data against the
                     against ``pb_clk`` at the forwarded clock, both launched by one
                     pin                       ``clk_core`` edge; hold needs the data path no
                                               faster than the gate path
SPI inputs           0 to 40 ns after SCLK     50 - 40 = 10 ns for the input pad and the SCLK
                     falls, captured at the    insertion; ``spi_cs_n`` falls 50 ns before the
                     next rise                 first rise (recovery of the shift logic)
SPI output           launched at SCLK's fall,  10 ns for SCLK insertion, flop and the
                     needed 40 ns before the   ``spi_miso`` pad
                     rise
every output         10 pF load
==================== ========================= =================================================

The pulse widths of the strobes are set by ``clk``'s duty, as derived under
`Clocks and modes`_, and the pads widen WE#'s low pulse by about 0.2 ns
(rise 4.11 ns against fall 3.91 ns at 10 pF in the slow corner).
