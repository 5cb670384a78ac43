Floorplan distances on the fifteenth chip
=========================================

The macro placement script said that the 70 um west and east bands hold the
sequencers of columns 0, 1, 4 and 5 beside their pads. The routed picture
of the fifteenth run showed otherwise: sequencers 4 and 5 west of the
centre and to the south, and the north units along the west and east
edges. We measured where the pad-side units stand against their pads and
SRAMs, and what those distances cost in setup slack.

The run
-------

``make floorplan-distances`` (``scripts/floorplan_distances.tcl``, commit
38e29a2) ran on the fifteenth run's routed database (``6_final.odb`` of
``make signoff`` on commit 59cf6ef, ``runs/fifteenth_signoff.rst``) with
sign-off's slow-corner parasitics of that run, at 3 threads in 1 min 26 s::

   make floorplan-distances LAYOUT_CHECK_THREADS=3 \
     SPEF=.../signoff/record/parasitics/slow_1p08V_125C.spef

It reads the ``func`` constraints, and its worst slack agrees with sign-off's
(``worst slack max 0.49``, sign-off +0.490 ns). Some of its lines::

   unit            flops          centre  spread  pads  to_pads  to SRAM pin rows
   sequencer 1       466   1303,   1994     345     9     2370  page_buf[1] 866
   sequencer 5       402    928,   1689     396     9     2219  parity_acc[2] 654, parity_acc[3] 1368

   column    flops          centre  to_pads  to_sequencer
   5            24    952,   1665     2219            47

   unit            to bus regs  pad path   reg-pad   to SRAM from SRAM
   sequencer 5            3.08      9.36      2062      2.00      4.87
   SPI port                  -      1.32      1008         -         -

   macro           flops  mean_um   max_um  read slack
   parity_acc[2]      32      180      515        0.49
   parity_acc[3]      32       64      167        0.74

Findings
--------

Centres are the mean of a unit's flops in die coordinates, distances are
Manhattan, and a macro's distance is to the middle of its signal pin row.
Pad registers are the bus engine's ``d_data``, ``fl_io_out`` and ``rx_data``
bits of the column. Slack is the worst setup slack in ``func`` at the slow
corner, both directions taken together.

============= ============ ======== ======================= ======== ========= ======== =========
unit          centre (um)  to pads  SRAM, distance (um)     pad regs sequencer pad regs sequencer
                           (um)                             to pads  to pad    to pads  to SRAM
                                                            (um)     regs (ns) (ns)     (ns)
============= ============ ======== ======================= ======== ========= ======== =========
sequencer 0   751, 1834         889 ``page_buf[0]`` 586          908      3.02     9.56      2.31
sequencer 1   1303, 1994      2,370 ``page_buf[1]`` 866        1,822      3.01    10.03      2.24
sequencer 2   834, 1103         897 ``page_buf[2]`` 516          821      2.59     9.93      2.78
sequencer 3   1615, 878       1,123 ``page_buf[3]`` 733        1,112      2.86     9.94      2.41
sequencer 4   1437, 936       1,435 ``parity_acc[0]`` 866,     1,368      2.94    10.14      2.37
                                    ``parity_acc[1]`` 792
sequencer 5   928, 1689       2,219 ``parity_acc[2]`` 654,     2,219      3.08     9.36      2.00
                                    ``parity_acc[3]`` 1,368
ingest        2408, 1743      1,549 none                         654               1.88
playback port 486, 1356       1,503 none                       1,498               4.70
SPI port      2272, 1905        828 none                       1,008               1.32
============= ============ ======== ======================= ======== ========= ======== =========

For ingest, the playback port and the SPI port, the pad register column
gives the distance from the pad to the register at the end of the worst pad
path (``in_data[3]`` to the deframer's ``nibble[3]``, ``pb_valid`` from its
own register, ``spi_miso`` from ``shift_out[15]``).

No sequencer stands in a band beside its pads. Each is 889 to 2,370 um from
them and 516 to 866 um from its nearer SRAM, and its flops lie on average
236 to 792 um from its centre. The bus engine's pad registers of a column
stand with the sequencer (47 to 547 um) and not with the pads. In the RTL
each flash data pad has exactly one register in the core, in the bus
engine on ``clk_flash``, and its path to the pad is timed against the
forwarded WE# and RE# strobes while the bus value is held three core
cycles. The step from a sequencer to those registers has one core cycle. A data
sequencer has 206 port bits to its buffer and about 300 to the operation
port and results, but only 20 to the bus engine, so the placer draws it
toward the buffer and the middle. Two floorplan choices add to the
distance: column 1's buffer stands in the north-east while its pads are in
the south half of the west side, and one accumulator of each parity column
stands at the west end of its row while the parity pads are east.

Cost
----

No pad path is among the worst. The flash pad paths keep 9.36 ns or more,
the sequencer to pad register steps 2.59 ns or more, and the closest pad
paths of the chip are ``spi_miso`` (+1.32 ns) and ``in_data[3]``
(+1.88 ns). In sign-off's ``func`` slow-corner timing (``sta.tsv`` of the
record) the 254 worst setup endpoints are all SRAM output registers, from
+0.490 ns, and the first other endpoint is sequencer 3's ``header_ok`` at
+1.154 ns, from the clock generator's ``flash_phase[1]``. The SRAM paths
therefore carry the cost: the registers meant to sit at the macro pins lie
64 to 180 um from them on average and up to 515 um, and the macros with
the farthest registers read slowest (``parity_acc[2]``, 180 um mean,
+0.49 ns, against ``parity_acc[3]``, 64 um, +0.74 ns). On the worst path
the register of ``parity_acc[2]``'s ``A_DOUT[15]`` sits below the macro,
242 um from the pin row on its north edge::

   6.9535    9.7095 ^ u_core.u_parity_acc[2].u_mem.u_sram/A_DOUT[15]
   0.1867    9.8961 ^ wire36783/X (sg13g2_buf_2)
   0.1775   10.0736 ^ wire36268/X (sg13g2_buf_16)
   0.0656   10.1393 ^ u_core.u_parity_acc[2].u_mem.rdata[15]$_DFF_P_/D
             0.4900   slack (MET)

Every path passes, so nothing fails because of the distances.

What changed
------------

Only comments and documents: the macro placement script's band comment and
the specification's floorplan section, which now gives these tables. The
floorplan is unchanged. Holding the output registers at their pins, or the
pad registers at their pads, was not tried.

Not checked
-----------

Hold, the fast corner and the ``shift`` and ``capture`` modes were not
measured. The link between the placer's choice and the port widths is our
reading of the numbers, not a trial.
