Four-state reset check
======================

Every flop and SRAM word of the chip starts at X. The reset check shows that
``rst_n`` alone brings every control output to a known level and keeps it
known after the release, in ``func`` mode. It is run with ``make check-reset
NETLIST=...`` on the synthesised netlist ``1_2_yosys.v`` by default, in
Icarus with the kit's Verilog models of the cells, pads and SRAMs.

Method
------

``test_mode`` and ``scan_en`` are low, ``clk`` runs at 118 MHz and
``in_clk`` at 100 MHz, ``spi_cs_n`` is high and ``fl_rb_n`` is high, as the
board's pull-up holds it. No NAND is attached, so weak pull-ups hold the
flash data buses where the chip does not drive them. ``rst_n`` is low for
2 us, which is 236 core, 78 flash and 200 ingest clock cycles. Icarus gets
the kit's cell models with 10 ps added to every flop and latch output,
because with zero-delay outputs a flop behind a deeper clock path takes the
new value of a flop on the same edge.

The outputs judged are ``fl_ce_n[5:0]``, ``fl_we_n``, ``fl_re_n``,
``fl_cle``, ``fl_ale``, ``fl_wp_n``, ``irq``, ``pb_valid``, ``pb_clk``,
``spi_miso`` and the ``c2p_en`` pin of all 48 flash data pads. They are
sampled 1 ns after every edge of ``clk``:

* in the second half of reset, each must sit at the level that the interface
  page's pad table gives while ``rst_n`` is low (CE#, WE# and RE# high, the
  rest low, the data pads not driven),
* for 10 us after the release, none may be X or Z.

``spi_miso`` is always driven, by the interface page, so it is held to the
same rule as the others and a high-Z is not allowed even while ``spi_cs_n``
is high. Halfway through the window the testbench reads ``STATUS`` over SPI,
which also takes the SPI port out of reset, and the value read must be
known. The run must also show a WE# strobe, since the flash engine resets
the columns after ``rst_n``. Without one the clocks or the netlist would not
be running and nothing would have been shown.

Results
-------

Scripts at commit 1030147 for the synthesised netlist and bf7a954 for the
other two. The commits between add only the ``placed-netlist`` target and a
model of the bond pad. The
synthesised netlist is that of the base variant at 22:39, from the RTL of
commit 0e2de76. The netlists of two older databases (RTL of commit 57b8eaa),
written with ``make placed-netlist``, were run as well. Their scan flops
shift nothing here, since ``scan_en`` is low.

=============================== =========== ================= ============ ======
netlist                         result      first WE# strobe  ``STATUS``   time
=============================== =========== ================= ============ ======
``1_2_yosys.v``, 22:39          pass        2,198.9 ns        0x0010       21 s
``3_2_detail``, 19:39           pass        2,198.9 ns        0x0010       25 s
``4_3_hold``, 22:03             pass        2,198.9 ns        0x0010       30 s
=============================== =========== ================= ============ ======

Every judged output held its reset level in reset and was known for the
whole window after the release. ``STATUS`` read 0x0010, which is idle, so the
column reset and the clearing of the bad-block map had finished. ``pb_data``
is not judged, and it was never X either.

A bad input is made by ``make check-function-faults`` from the 22:39
netlist (the target took 3 min 27 s with the scan faults). The reset pin of
the flop behind ``fl_ce_n[0]`` (``u_core.u_flash_bus.fl_ce_n[0]$_DFFE_PN1P_``)
is tied high. CE# is held in that flop between operations, so its X lasts
until the first command. The check failed on ``fl_ce_n[0]``, X 13.6 ns after
the release, and on nothing else. In reset the output was still high,
because the core forces every CE# high while the flash domain is in reset.

What it does not check
----------------------

The inputs stay idle apart from the one SPI read, so no recording, playback
or erase runs, and the 3,169 flops without a reset and the SRAM contents stay
X where no traffic writes them. A control output that such traffic could
make X later is not covered. The soft resets and the resets in test modes
are not exercised, and cells have no delay.
