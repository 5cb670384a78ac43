Clock-domain crossings
======================

In ``func`` the chip has three clocks that are not timed together:
``clk_core`` with the flash, playback and strobe clocks derived from it,
``clk_ingest`` from ``in_clk`` and ``clk_spi`` from ``spi_sclk``. A fourth,
``clk_spi_cs``, is the falling edge of ``spi_cs_n``, which clocks the flop
that arms the SPI shift logic. ``rst_n`` and ``fl_rb_n`` have no timing at
the pins. The ``[[crossing]]`` entries in ``signoff/lamphun.toml`` give a
scheme and a reason to every crossing that the sign-off crossings check
finds between them, and this run checks those entries on the routed chip.

Run
---

The check read the same routed database as the first sign-off run
(``6_final.odb`` of the base variant, built by commit 43a530d's flow, with
an unchanged checksum) in ``func`` and ``capture``. It does not search
``shift``. The command was::

   signoff run signoff/lamphun.toml --only crossings -j 2 --out build/crossings/signoff-2

It took 54 s and printed::

   FAIL  crossings    17 of 19 items passed, 54 s

The verdict line was ``SIGNOFF FAIL``, with every other check not run.

The first run with the entries (``signoff-1``) gave the same items. Its
entry for ``fl_io4`` had a reason that covered only ``func``, and the second
run has the reworded one. No crossing is left without an entry in either
mode, where the first sign-off run had 699 unlisted in ``func``.

Entries
-------

============================================== ============ ====== ======= =========
entry (first name in ``from``)                 scheme       func   capture result
============================================== ============ ====== ======= =========
``fl_rb_n``                                    synchroniser 1      1       pass
``u_ingest_fifo.write_gray`` and the pointers  synchroniser 11             pass
``u_spi_port.read_request``, toggle, ack       synchroniser 3              pass
``u_stripe_manager.mode``                      synchroniser 3              fail
``rst_n`` into the ``reset_sync`` chains       reset        14             pass
``u_register_file.soft_reset_held[0]``         reset        2              pass
``u_ingest_fifo.memory``                       qualified    544            pass
``u_spi_port.command``, ``write_hold``         qualified    30             pass
``u_spi_port.read_hold``                       qualified    16             pass
``u_register_file.record_frame_len``           qualified    10             pass
``spi_cs_n``, ``spi_armed``                    other        50             not verified
``rst_n`` into ``spi_armed``, ``write_toggle`` other        2              not verified
``u_register_file.spi_soft_reset``             other        1              not verified
``fl_io4``                                     other        12     12      not verified
============================================== ============ ====== ======= =========

That is 14 entries: 4 synchroniser, 2 reset, 4 qualified and 4 other. Of the
699 crossings in ``func``, 18 fall under synchronisers, 16 under resets, 600
under qualified data and 65 under other. The ``capture`` crossings appear
only because the entries name ``fl_rb_n`` and ``fl_io4`` as asynchronous
inputs.

The check verified the structure of the synchroniser, reset and qualified
entries: a single foreign signal into each first stage, resets that reach
only ``reset_sync`` chains, and FIFO words and held registers whose load
enable or select follows from a listed synchroniser. The four entries of
scheme other rest on their reasons alone. The SPI shift logic is released by
the falling edge of ``spi_cs_n`` with ``spi_sclk`` idle, which the
specification's Resets section describes and the constraints time to 40 ns
of the host's 50 ns. ``rst_n`` may release the arming flop at any time, but
the flop's only clock edge comes 50 ns or more before SCLK starts, and the
write toggle cannot flip until that edge has released the shift logic.
``SOFT_RESET`` bit 3 ends while ``spi_cs_n`` is still high, so its release
never meets that edge. The ``fl_io4`` read data is timed against
``clk_flash_re`` by its input delay. The bench's ``resets`` and ``spi`` runs
exercise the SPI cases, and they passed in the first sign-off run. Nothing
here checks Gray coding, pulse widths, data stability or reset-domain
crossings.

Misses
------

The recording enable into the deframer fails as a synchroniser. The stripe
manager decodes ``record_enable`` as ``mode == MODE_RECORD`` in
combinational logic, and the netlist feeds
``u_ingest_deframer.u_sync_enable.stage1`` from ``mode[0]``, ``mode[1]`` and
``mode[2]`` through a NAND, a NOR and inverters. ``MODE_IDLE`` is 001,
``MODE_START`` 010 and ``MODE_RECORD`` 011, so the step from idle to start,
and back when a start fails, can glitch through 011, and ``in_clk`` can
sample that as a one-cycle recording enable. By the RTL, the deframer would
then open a frame for one cycle and close it again without pushing a word,
so the glitch loses no data today. The crossing still breaks the rule that a
synchroniser takes a flop of the other domain, and the ``record_frame_len``
entry, which passes, takes this synchroniser as its qualifier. A flop for
``record_enable`` in the stripe manager ahead of the crossing would remove
it. The entry is kept as a synchroniser, so the check fails on it until the
RTL changes.

The second failed item is the pending row for the 699 unlisted crossings.
Nothing fails under it any more, and the check asks for it to be removed.
