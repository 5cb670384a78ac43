Microarchitecture
=================

This page fixes the interfaces between the units of ``lamphun_core``, the
formats that cross them and the rules that more than one unit depends on.
The behaviour seen at the pins and registers is in ``interface.rst``. Where
the two overlap, ``interface.rst`` is binding for the ports and registers and
this page for everything inside the core.

Hierarchy
---------

``lamphun`` holds the 93 pad cells and one instance ``u_core`` of
``lamphun_core``. The core holds every unit and all ten SRAM wrappers:

============================== ================================ =============
instance                       module                           clock group
============================== ================================ =============
``u_clock_reset``              ``clock_reset``                  all
``u_ingest_deframer``          ``ingest_deframer``              ingest
``u_ingest_fifo``              ``ingest_fifo``                  ingest, 3
``u_stripe_encoder``           ``stripe_encoder``               2
``u_stripe_manager``           ``stripe_manager``               3
``u_block_allocator``          ``block_allocator``              3
``u_column_sequencer[0:5]``    ``column_sequencer``             0, 0, 1, 1, 2, 2
``u_flash_bus``                ``flash_bus``                    flash
``u_playback_reconstructor``   ``playback_reconstructor``       1
``u_playback_port``            ``playback_port``                3, playback
``u_spi_port``                 ``spi_port``                     spi, 3
``u_register_file``            ``register_file``                3
``u_page_buf[0:3]``            ``sram_sp_512x64``               0, 0, 1, 1
``u_parity_acc[0:3]``          ``sram_tp_512x32``               2
``u_bad_map[0:1]``             ``sram_sp_256x48``               3
============================== ================================ =============

A clock group is one of the four core clock trees ``clk_grp[3:0]`` (0 west,
1 south, 2 east, 3 north), or one of the flash, playback, ingest and SPI
domains. In ``func`` all four group clocks are ``clk_core``, so a path between
groups is an ordinary single-cycle path. Physical design may move registers
between groups by location when it stitches scan chains, which changes no
function.

Generate blocks with arrays of instances are written with a ``genvar`` loop,
so that the netlist names are ``u_page_buf[0]`` and so on. Each SRAM wrapper
holds one macro instance named ``u_sram``.

Pads and core ports
-------------------

Pad cells (all in ``lamphun``):

=========================================== ===========================
pads                                        cell
=========================================== ===========================
``fl_io0..5[7:0]``                          ``sg13g2_IOPadInOut30mA``
``fl_ce_n[5:0]``, ``fl_cle``, ``fl_ale``    ``sg13g2_IOPadOut30mA``
``fl_we_n``, ``fl_re_n``, ``fl_wp_n``       ``sg13g2_IOPadOut30mA``
``pb_clk``, ``pb_data[3:0]``, ``pb_valid``  ``sg13g2_IOPadOut30mA``
``spi_miso``, ``irq``                       ``sg13g2_IOPadOut16mA``
all other signal pads                       ``sg13g2_IOPadIn``
VDD, VSS                                    ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
IOVDD, IOVSS                                ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
=========================================== ===========================

The pad instances are named ``u_pad_<port>`` for scalars and
``u_pad_<port>_<bit>`` for bus bits (``u_pad_fl_io3_5``), and the supply pads
``u_pad_vdd_west`` and so on (``vdd``, ``vss``, ``iovdd`` or ``iovss``, then
the side). Supply pads carry ``(* keep *)``.

``lamphun_core`` sees the pad-side signals as plain inputs and outputs:

======================== ===== ============================================
core port                dir   pad
======================== ===== ============================================
``clk``                  in    ``clk``
``rst_n``                in    ``rst_n``
``test_mode``            in    ``test_mode``
``scan_en``              in    ``scan_en``
``in_clk``               in    ``in_clk``
``in_data[3:0]``         in    ``in_data``
``in_valid``             in    ``in_valid``
``spi_sclk``             in    ``spi_sclk``
``spi_cs_n``             in    ``spi_cs_n``
``spi_mosi``             in    ``spi_mosi``
``spi_miso``             out   ``spi_miso``
``irq``                  out   ``irq``
``pb_clk``               out   ``pb_clk``
``pb_data[3:0]``         out   ``pb_data``
``pb_valid``             out   ``pb_valid``
``fl_ce_n[5:0]``         out   ``fl_ce_n``
``fl_cle``               out   ``fl_cle``
``fl_ale``               out   ``fl_ale``
``fl_we_n``              out   ``fl_we_n``
``fl_re_n``              out   ``fl_re_n``
``fl_wp_n``              out   ``fl_wp_n``
``fl_rb_n``              in    ``fl_rb_n``
``fl_io_in[47:0]``       in    ``p2c`` of ``fl_io<k>[b]`` at bit ``8k+b``
``fl_io_out[47:0]``      out   ``c2p`` of the same pad
``fl_io_oe[5:0]``        out   ``c2p_en`` of the eight pads of column ``k``
======================== ===== ============================================

Scan uses flash data pads while ``test_mode`` is high. Chain ``c`` (0 to 7)
enters on ``fl_io4[c]`` and leaves on ``fl_io0[c]``. In test mode
``fl_io_oe[4]`` is low and ``fl_io_oe[0]`` is high, and ``fl_io_out[7:0]``
carries ``scan_out[7:0]``. The chains themselves are stitched by the physical
flow; the RTL has ``scan_in[7:0]`` (from the pads) and ``scan_out[7:0]``
(tied low) as internal nets of ``lamphun_core``.

Clocks and resets
-----------------

``clock_reset`` builds every clock and reset. Its instance names are fixed,
because the constraints name them:

==================================== =======================================
instance in ``clock_reset``          job
==================================== =======================================
``u_div3``                           divide-by-three counter on ``clk_core``,
                                     flops ``div3_count_reg[1:0]``
``u_gate_flash``                     ``clock_gate``: ``clk_core`` gated once
                                     in three, output ``clk_flash_div``
``u_div2``                           toggle flop ``div2_reg`` on ``clk_core``
``u_gate_playback``                  ``clock_gate``: ``clk_core`` gated once
                                     in two, output ``clk_playback_div``
``u_strobe_pos``, ``u_strobe_neg``   flops on the rising and falling edge of
                                     ``clk_core`` that form the 50% duty
                                     strobe clock ``clk_strobe``
``u_gate_we``, ``u_gate_re``         ``clock_gate`` on ``clk_strobe``, enables
                                     ``flash_we_en`` and ``flash_re_en``
``u_gate_pb``                        ``clock_gate`` on the divide-by-two
                                     toggle, enable ``pb_clk_en``
``u_stagger_count``                  two-bit counter on ``clk_test``, not
                                     scanned
``u_stagger_gate[3:0]``              ``sg13g2_lgcp_1`` (no test enable),
                                     outputs ``clk_shift[3:0]``
``u_mux_grp[3:0]``                   ``clock_mux`` pairs: ``clk_core``, shift
                                     pulse ``g``, capture pulse
``u_mux_flash``, ``u_mux_playback``  ``clock_mux`` pairs of the other
``u_mux_ingest``, ``u_mux_spi``      domains
``u_sync_rst_*``                     reset synchronisers, one per domain
==================================== =======================================

``clk_strobe`` is high for 1.5 core periods (12.7 ns) and low for 1.5, with
its rising edge on the same ``clk_core`` edge as ``clk_flash``. ``fl_we_n`` is
the inverse of ``u_gate_we``'s output, so WE# falls with ``clk_flash`` and
rises 12.7 ns later, and ``fl_re_n`` alike. ``flash_bus`` sets
``flash_we_en`` and ``flash_re_en`` one ``clk_flash`` cycle ahead of the
strobe that they enable. Write data and ALE, CLE and CE# change on the rising
edge of ``clk_flash``, so at WE#'s falling edge. The flash latches them at
WE#'s rising edge, 12.7 ns later. Read data is driven by the flash after
RE# falls and is captured by ``flash_bus`` on the next rising edge of
``clk_flash``, one flash cycle (25.4 ns) after that falling edge.

``pb_clk`` is the 50% duty divide-by-two clock through ``u_gate_pb``.
``pb_data`` and ``pb_valid`` are launched on the rising edge of
``clk_playback``, which coincides with the rising edge of ``pb_clk``, and the
receiver samples them on the next rising edge of ``pb_clk``.

``clock_reset`` ports:

========================= ===== ==============================================
port                      dir   meaning
========================= ===== ==============================================
``clk``                   in    pad clock (``clk_core`` in func, ``clk_test``
                                in test modes)
``in_clk``, ``spi_sclk``  in    pad clocks
``rst_n``                 in    chip reset pad, asynchronous, active low
``spi_cs_n``              in    SPI select, holds the SPI shift logic in reset
``test_mode``,
``scan_en``               in    test controls
``soft_reset[3:0]``       in    register bits: 0 ingest, 1 playback, 2 flash
                                (flash bus, sequencers, stripe manager,
                                allocator, encoder, reconstructor), 3 SPI
``flash_we_en``,
``flash_re_en``,
``pb_clk_en``             in    strobe enables
``clk_grp[3:0]``          out   core group clocks
``clk_flash``             out   flash domain clock (``clk_flash_div`` in func)
``clk_playback``          out   playback domain clock
``clk_ingest``            out   ingest domain clock
``clk_spi``               out   SPI domain clock
``fl_we_n``, ``fl_re_n``  out   strobes to the pads
``pb_clk``                out   forwarded playback clock to the pad
``flash_phase[1:0]``      out   ``div3_count``, so that core logic knows which
                                core cycle of three is the flash edge
``rst_core_n``            out   reset of the register file and the core side
                                of every crossing, from ``rst_n`` only
``rst_engine_n``          out   reset of the record and playback engines on
                                the core groups (``rst_n`` or soft bit 2)
``rst_flash_n``           out   reset on ``clk_flash`` (``rst_n`` or bit 2)
``rst_ingest_n``          out   deframer on ``clk_ingest`` (``rst_n``, bit
                                0, or a change of the frame length)
``rst_ingest_fifo_n``     out   ingest FIFO's write side and the deframer's
                                output register on ``clk_ingest``, from
                                ``rst_n`` only
``rst_playback_n``        out   playback port's output side on
                                ``clk_playback`` (``rst_n`` or bit 1)
``rst_spi_n``             out   SPI shift logic: low while ``spi_cs_n`` is
                                high, ``rst_n`` is low or bit 3 is set
========================= ===== ==============================================

Every reset asserts asynchronously and is released through a two-flop
``sync_cell`` on its own clock, except ``rst_spi_n``, which is released by the
falling edge of ``spi_cs_n`` itself. While ``test_mode`` is high every reset
bypasses its synchroniser and follows ``rst_n``. Both FIFOs keep their words
through the soft resets: the ingest FIFO's read side and the playback FIFO
with its read pointer are reset by ``rst_core_n``, so that a soft reset
loses no more than the frame that it cuts.

Wrappers
--------

====================== =====================================================
wrapper                contents
====================== =====================================================
``sram_sp_512x64``     ``RM_IHPSG13_1P_512x64_c2_bm_bist`` as ``u_sram``;
                       ports ``clk``, ``enable``, ``write``, ``addr[8:0]``,
                       ``wdata[63:0]``, ``wmask[63:0]``, ``rdata[63:0]``.
                       ``rdata`` is the macro output registered once in the
                       wrapper (``rdata_reg``), so read data is valid two
                       clocks after the request. BIST inputs tied low,
                       ``A_DLY`` tied high.
``sram_tp_512x32``     ``RM_IHPSG13_2P_512x32_c2_bm_bist``; port A read
                       (``read_enable``, ``read_addr``, ``rdata``, registered
                       as above), port B write (``write_enable``,
                       ``write_addr``, ``wdata``, ``wmask``). Both ports on
                       one clock ``clk``.
``sram_sp_256x48``     ``RM_IHPSG13_1P_256x48_c2_bm_bist``, ports as the
                       512x64 wrapper.
``clock_gate``         ``sg13g2_slgcp_1``: ``clk``, ``enable``, ``test_enable``,
                       ``gclk``.
``clock_mux``          ``sg13g2_mux2_2``: ``clk0``, ``clk1``, ``select``,
                       ``clk_out``.
``sync_cell``          two flops in series, ``d``, ``clk``, ``rst_n``,
                       ``q``, flop names ``stage1_reg`` and ``stage2_reg``.
``reset_sync``         asynchronous assert, two-flop release; ``clk``,
                       ``rst_n_in``, ``bypass``, ``rst_n_out``.
====================== =====================================================

Formats
-------

Byte stream
   The ingest deframer removes the 32-bit sync marker and passes each frame's
   ``FRAME_LEN`` bytes on. ``FRAME_LEN`` is a multiple of four, so every frame
   is a whole number of 32-bit words. The first byte of the stream is bits
   31:24 of the first word. Frames follow each other with no gap, so the
   recording is a continuous word stream that starts on a frame boundary.

Stripe
   A stripe holds 2,048 words (8 KB) of the stream. The ``i``-th share filled
   (0 to 3) is words ``512i`` to ``512i + 511`` and is written to data column
   ``(L + 1 + i) mod 4``, where ``L`` is the last-filled column of the header.
   In normal running ``L = 3``, so share ``k`` goes to column ``k``. Column 4
   holds P and column 5 holds Q.

Page
   Byte ``j`` (0 to 2,047) of a data page is byte ``j`` of the share that the
   column holds. In the page buffer it lives at word ``256 * slot + j / 8``, bits
   ``63 - 8 * (j mod 8)`` down to ``56 - 8 * (j mod 8)``. In a parity
   accumulator it lives at word ``j / 4``, bits ``31 - 8 * (j mod 4)`` down.
   The 64-byte spare area follows:

   ========= ==================================================
   bytes     contents
   ========= ==================================================
   0 to 15   stripe header (data columns), its P or Q (4 and 5)
   16 to 27  SEC-DED check words of sectors 0 to 3, three bytes each
   28 to 30  SEC-DED check word of the 16 header bytes
   31 to 63  0xFF
   ========= ==================================================

Stripe header
   The four data columns carry the same header ``H``. Column 4 carries
   ``P(H) = 0`` and column 5 carries ``Q(H) = (1 ^ 2 ^ 4 ^ 8) * H = 0x0F * H``
   bytewise in GF(2^8), so the header is an ordinary column of the stripe.

   The header is one 128-bit value sent most significant byte first:

   =========== ========= ==========================================
   bits        width     field
   =========== ========= ==========================================
   127:104     24        stripe number, 0 for a recording's first
   103         1         last (no stripe with frame data follows)
   102         1         closing (no frame data, only a move record)
   101:100     2         last-filled data column ``L``
   99          1         reserved, 0
   98:96       3         moved column, 7 for none
   95:84       12        block to which the previous stripe's page of
                         the moved column was replayed (same page)
   83:72       12        valid words in this stripe (2,048 except in
                         the last; 0 in a closing stripe), bit 11 set
                         means 2,048
   71:0        72        next-block fields, column 0 in bits 71:60 and
                         column 5 in bits 11:0: the block that the
                         column moves to when its current block is full
   =========== ========= ==========================================

   The word count is held as 12 bits, with 2,048 written as 0x800.

Fill order
   The shares of a stripe are filled in the order ``L+1, L+2, L+3, L``
   (modulo 4), so ``L = 3`` is the normal order 0, 1, 2, 3. Playback sends
   the shares in the same order. The stripe manager chooses ``L`` as the
   column whose slot frees last (see below).

GF(2^8) and parity
   Field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D), generator 2.
   ``P = D0 ^ D1 ^ D2 ^ D3`` and ``Q = D0 ^ 2 D1 ^ 4 D2 ^ 8 D3`` bytewise,
   where ``Dk`` is data column ``k``.

SEC-DED
   Each 512-byte sector (and the 16-byte header, as a short sector) has a
   24-bit check word of twelve parity pairs. For bit ``i`` of the sector
   (``i = 8 * byte + bit``, bit 0 the least significant), and for each
   address bit ``a`` from 0 to 11, ``odd[a]`` is the parity of all data bits
   whose index has bit ``a`` set and ``even[a]`` the parity of those with it
   clear. The check word is ``{odd[11], even[11], ..., odd[0], even[0]}``,
   bytes stored most significant first. On read, the syndrome is the XOR of
   the stored and the recomputed word. All zero: clean. Exactly one of each
   pair set (12 bits): a single data error at index ``odd[11:0]``, corrected.
   Exactly one bit set: a single error in the check word, data clean. Any
   other pattern: uncorrectable. An erased page (all 0xFF) is therefore
   uncorrectable.

Flash addresses
   Column address two bytes (low, high), row address three bytes
   ``{block[11:0], page[5:0]}`` low byte first, as for a 2 Gbit SLC part
   with 2,112-byte pages. Commands: 80h-10h program, 80h-15h cache program,
   00h-30h read, 05h-E0h change read column, 60h-D0h erase, 70h status,
   FFh reset.

Unit interfaces
---------------

All handshakes below are ``valid`` and ``ready`` on ``clk_core`` (a group
clock): a transfer happens in a cycle where both are high, and ``valid``,
once high, is held with its data until it is taken.

Ingest FIFO to encoder
   ``word_valid``, ``word_ready``, ``word[31:0]``, ``word_first`` (first word
   of a frame). The encoder checks frame lengths against ``FRAME_LEN`` and,
   where a frame arrives short (after an overflow in the ingest domain), pads
   it with zero words to its full length and counts a lost frame.

Encoder and stripe manager
   The stripe manager tells the encoder which share to fill:
   ``fill_valid``, ``fill_ready``, ``fill_column[1:0]``, ``fill_slot``,
   ``fill_first`` (first share of its stripe, so the accumulators are written
   and not read), ``fill_parity_skip_p``, ``fill_parity_skip_q`` (the
   accumulator is busy with a replay and the parity is built later). The
   encoder reports ``fill_words[9:0]`` (words of the current share written,
   counting only words whose parity update is also written), ``share_done``
   (pulse), ``stream_stop`` (the recording has ended and the share was
   padded). The encoder writes the page buffers and accumulators through the
   buffer arbiter.

Buffer arbiter
   ``buffer_arbiter`` (owned by the stripe manager's author, instanced in the
   core) owns the ports of the ten macros. Requesters: encoder (writes of
   32-bit halves with mask, accumulator read-modify-write), the six column
   sequencers (64-bit reads of a page for programming, 64-bit writes of a
   read page, byte read-modify-write for correction), the reconstructor
   (reads), the deferred parity builder and the allocator (bitmap). Each
   requester port is ``req``, ``gnt``, ``write``, ``addr``, ``wdata``,
   ``wmask``, and ``rvalid``, ``rdata`` two cycles after its grant. The
   encoder has the highest priority, so recording never waits on a read.

Stripe manager (or reconstructor) to the flash engine
   One operation at a time: ``op_valid``, ``op_ready``, ``op_kind[2:0]``
   (0 program, 1 read, 2 status, 3 erase, 4 reset), ``op_columns[5:0]``,
   ``op_row[5:0][17:0]`` (block and page per column), ``op_slot[5:0]``
   (buffer slot per column), ``op_cache[5:0]`` (per column, confirm with 15h),
   ``op_header[127:0]`` (``H``, for program), ``op_col_addr[11:0]`` and
   ``op_length[11:0]`` (for read: 0 and 2,112 for a page, 2,048 and 64 for a
   header probe), ``op_fill_limit[11:0]`` with ``op_fill_final`` (for
   program: the engine sends byte ``j`` of every selected column only while
   ``j < 4 * fill_words`` of the last share, or once the final flag is set).
   The engine answers with ``op_done`` (pulse), ``op_status[5:0][3:0]`` (bits 6, 5,
   1 and 0 of each column's status byte, in that order), ``op_fail[5:0]``
   (status bit 0 per column, which is a page's result only where the
   decode below allows it), ``op_uncorrectable[5:0]``,
   ``op_corrected[17:0]`` (the number of sectors corrected in each column's
   page, three bits a column, column ``k`` in bits ``3k+2:3k``),
   ``op_header_ok[5:0]`` and ``op_read_header[127:0]`` (the header of the
   lowest-numbered data column whose header passed its check and the
   agreement of playback navigation).
   The stripe manager owns the port in recording, erase and idle; the
   reconstructor owns it while ``playing`` is high.

``op_done`` of a status operation comes one core cycle after ``flash_bus``
captures the status byte. The program-failure response is counted from that
capture.

Recording schedule
------------------

The stripe manager follows these rules. They come from the failure timeline
of the plan and from the second review.

1. Each data column has two page slots and each of P and Q two
   accumulators, one for stripe ``N`` with ``N`` even and one for odd.
2. A share is never written into a slot whose previous page has not yet
   returned a good program status (or has been given up as an erasure). The
   encoder stalls instead, and the bench asserts that it never stalls at
   40 MB/s.
3. The fill order of stripe ``N`` puts last the data column whose slot
   frees last. In normal running this is column 3.
4. A stripe's bus operation starts when its last share has started to fill
   and every column that takes part has returned the status of its previous
   page, or is a failed column that takes the stripe into its cache. The
   operation streams behind the encoder.
5. A program failure on column ``c`` of stripe ``N``: within 8 core cycles of
   the status capture the column's block is marked bad in the allocator's
   flop copy (bitmap write queued), the prefetched good block ``B'`` is taken,
   the headers of open stripes (headers not yet sent) get the move record
   ``(c, B')``, and the replay's program operation (CE# of ``c`` alone, 80h,
   row ``(B', page of N)``, cache confirm) is presented to the flash engine.
   ``flash_bus`` holds WE# and the drivers for tRHW and tRHZ (100 ns). The
   replay programs the page that failed, header included, so its ``L`` is
   the one latched when ``N`` was loaded for programming. Only the stripe
   sent last can be replayed, and the next stripe of its parity may already
   have been given another ``L``.
6. After the replay, column ``c`` takes ``N+1`` into its cache and follows
   the rules above. A parity column's accumulator that is busy with a replay
   is skipped by the encoder and its page is built from the four held data
   pages when the stripe's data is complete.
7. A second failure on a column that is catching up, or a failure on a
   second column within one stripe, is not replayed: the page is left as an
   erasure of its stripe, counted in ``LOST_PAGES``, and the column moves on
   to a new block with the next stripe.
8. When recording stops, the current stripe is padded with zero words and
   marked last. The engine waits for every outstanding program status. If a
   move record falls on the header after the last stripe (a page of the last
   stripe moved, or a record was held back by an earlier one), a closing
   stripe (flag closing and last, no frame data, the move record) is written
   on all columns. Each move record still waiting gets a closing stripe of
   its own, one after another, each marked closing and last.

A program confirmed with 15h leaves its result undefined in bit 0 until the
array is idle. The stripe manager keeps, per column, the pages sent and not
yet reported, and takes results from the status byte as follows:

====================== ============================== =====================================
bit 6, bit 5           pages outstanding              results taken
====================== ============================== =====================================
0, any                 any                            none (the part is busy)
1, 0                   one (in the array)             none
1, 0                   two (older done, newer in the  older page from bit 1
                       array)
1, 1                   one                            that page from bit 0
1, 1                   two                            older from bit 1, newer from bit 0
====================== ============================== =====================================

Playback navigation
-------------------

The host gives each column's first block (``PB_BLOCK0`` to ``PB_BLOCK5``).
For stripe ``N`` the reconstructor:

1. Probes the spare area of stripe ``N+1`` at its expected place (the same
   block at the next page, or the next-block field of ``N``'s header after
   page 63). The copies of the header are the four data columns' and
   column 5's divided by 0x0F (each byte times 0x96), and the probe reads
   the spare areas of the data columns and of column 5. The probe's header
   comes from the lowest data column whose header check passes, whose
   stripe number is ``N+1``, and whose fields equal those of another such
   copy, or which is the only such copy. A column of ``PB_ERASE_MASK``
   gives no copy. A failed page can pass its header check with wrong
   fields, which the other copies then outvote. With two data columns lost
   it meets one good data copy, and column 5's copy decides. If that
   header carries a move record for column ``m``, stripe ``N``'s page of
   ``m`` is read from the moved block, and ``m`` continues from there.
2. Reads stripe ``N`` from all six columns into the buffers, with SEC-DED
   correction.
3. Treats as erased every column with an uncorrectable sector, a failed
   header, a contradicted data column header, a forced erasure
   (``PB_ERASE_MASK``) or a wrong stripe number in a data column, solves
   up to two erasures and sends the valid words in fill order.
4. Stops after the stripe marked last, or after ``PB_STRIPES`` stripes.
