Fifteenth run: scan chains in row order, a buffer at the chip-select clock's inverter
=====================================================================================

What changed
------------

The fourteenth run (``runs/fourteenth_signoff.rst``, 1e260b7) left two
outputs over their 0.3 pF at the slow corner besides the pads (review case
G27): the ``sg13g2_inv_1`` that turns the SPI chip select into the
chip-select clock, driving a tree root 1,286 um away, and a flop driving a
489 um scan step. Two flow changes since then, each judged at its stage or
at global route in that record, were here taken through a route for the
first time:

- **Tree stage (376bff6, ``flow/cts.tcl``).** After the trees, each
  smallest-size gate or inverter (not a buffer or flop) that drives a tree
  root more than 300 um away gets an ``sg13g2_buf_16`` beside it, which
  then drives the whole net.
- **Scan stitching in row order (59cf6ef, ``flow/scan_stitch.tcl``), with
  the test-hold sessions' buffer cap at 12% (``flow/repair_test_hold.tcl``).**
  The serpentine now sorts by row first, so that consecutive flops of a
  chain stand in the same 40 um row. The short scan steps no longer hold
  the shift paths' hold, and the shift session at the fast corner needs
  more hold buffers than the old cap of 5% allowed.

The run
-------

``make signoff`` in a clean clone at 12 flow threads, from an empty build
folder, on commit 59cf6ef, started at 10:34 UTC on 2026-12-23; every stage
ran in this run. The routed database was written at 11:09 and the GDS at
11:18, and the whole ``make signoff`` took 79 min 43 s (170 min 25 s in the
fourteenth run).

Placement and scan (``2_3_scan.log``): stitching after placement moved
1,155 flops between the four groups (slots of 1,873 and 1,891 flops), and
the design repair after it put 1,511 buffers on 189 nets (1,923 buffers on
572 nets in the fourteenth run).

Tree stage (``4_1_cts.log``)::

   _111506_ (sg13g2_inv_1) drives its tree roots through clkroot_0

That inverter alone was taken, as in the trials of the fourteenth record.

Test hold (``4_4_shift_fast.log``): the shift session at the fast corner
found endpoints down to -0.02 ns and put 3,666 hold buffers, reaching
+0.19 ns under its 12% cap (1,437 in the fourteenth run).

Global route (``5_1_grt_slow.log``, the three fast-corner hold logs and
``5_1_grt_func_guard.log``)::

   no overflow, 6,918,314 um, 22.60% of routing resources
   before repair on global-route parasitics:  worst slack max -1.00
   after design repair:                       -0.58   (1,958 buffers in 1,709 nets, 464 resized)
   after setup repair:                        +0.64   (42 buffers, 120 resized)
   after the second design repair:            +0.51   (58 buffers in 152 nets)
   SRAM inputs given a buffer in front of the pin: 185
   group mean arrivals (ns): 0 2.9336 1 2.9623 2 2.9484 3 2.9198, no balance buffer
   after hold repair at the slow corner:      worst slack min 0.18
   fast corner, func:    85 hold buffers, worst slack min 0.15
   fast corner, shift:   54 hold buffers, worst slack min 0.20
   fast corner, capture: 20 hold buffers, worst slack min 0.20
   func setup guard: 1,988 nets under 1.0 ns of setup slack

The stage's report (``5_1_grt_paths.txt``) read ``clk_core`` setup at the
slow corner +0.506 ns after the fast-corner sessions. These figures equal
those of the global-route trial in the fourteenth record, which ran the
same flow from the same kind of placement.

Detailed route (``5_2_route.log``): the antenna rounds found 290, 16 and 1
nets over the ratio before them and none after the third (726, 41, 5 and 2
in the fourteenth run); 5,641,918 um of wire and 492,175 vias (8,335 mm and
575,476); 19 minutes from the end of the global route's report to the
routed database (about 66 minutes).

Sign-off
--------

The ``make signoff`` of this run judged the chip against the fourteenth
run's pending list and recorded figures. It ended::

   SIGNOFF FAIL lamphun (not signed off): 27 passed; failed: record; open:
   routing, electrical; not applicable: frozen, rebuilt, levels, faults

the record check failing on three figures: setup slack (0.49004 against the
recorded 0.24882 ns), wire length (5.6419e+06 against 8.3352e+06 um) and
the endpoints under timing exceptions (30,493 against 30,543, with 37,925
timed endpoints against 37,926; the difference was not traced). Beside
it, ``signoff run signoff/lamphun.toml --record -j 6`` ran on the same
build folder from a second clean clone of the same commit, wrote
``runs/signoff.csv`` and ended after 30 min 50 s::

   SIGNOFF OPEN lamphun (not signed off): 27 passed; open: routing,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

The electrical items that fail are capacitance at the 48 bidirectional
pads' outside pins alone::

   fail capacitance/func/slow_1p08V_125C: 48 pins over; worst u_pad_fl_io0_0/pad 1.039e+04 fF (at most 1e+04)
   fail capacitance/func/typ_1p20V_25C and fast_1p32V_m40C: 48 pins over (10.37 and 10.36 pF)
   (the same in shift and capture)

No other pin is over its capacitance or slew limit in any mode or corner
(G25, G27). Read with the sign-off's slow-corner parasitics
(``parasitics/slow_1p08V_125C.spef``) on ``6_final.odb``, the chip-select
inverter ``_111506_`` now drives only ``clkroot_0`` beside it (0.019 to
0.021 pF), and ``clkroot_0`` (``sg13g2_buf_16``) drives the two tree roots
(0.199 to 0.205 pF). Routing's ``top_layer`` item stays a ``tool:`` row,
tried again with signoff 1.6d with the same 81 pad nets.

The worst paths of each mode, setup at the slow corner and hold at the
fast one, from the sign-off timing (``sta.tsv``)::

   func     setup    +0.490  parity_acc[2] SRAM A_DOUT[15] to its rdata[15]
                     +0.546  parity_acc[2] SRAM A_DOUT[1] to its rdata[1]
                     +0.579  parity_acc[2] SRAM A_DOUT[8] to its rdata[8]
                     +0.603  parity_acc[2] SRAM A_DOUT[14] to its rdata[14]
                     +0.605  parity_acc[1] SRAM A_DOUT[8] to its rdata[8]
            removal  +0.111  spi_cs_n to spi_port shift_out[12] RESET_B (and [13], [11], [15], [3] to +0.114)
            hold     +0.123  block_allocator clear_count[8] to bitmap 0's A_BM[47]
                     +0.130  stripe_encoder stage1_word[0] to page buffer 1's A_DIN[0]
                     +0.139  stripe_encoder parity_wdata_q[22] to parity_acc[3]'s B_DIN[22]
   shift    setup    +2.713  parity_builder write_slot to page buffer 3's A_MEN
                     +2.828  parity_builder write_slot to page buffer 2's A_MEN
                     +2.853  stripe_manager fill_stripe[2] to page buffer 1's A_MEN
                     +2.933  stripe_manager fill_stripe[2] to page buffer 0's A_MEN
                     +3.370  parity_builder write_slot to page buffer 3's A_ADDR[4]
            hold     +0.105  playback_port shifter[17] to stripe_manager header_stripe[6] SCD
                     +0.139  stripe_encoder parity_wdata_q[22] to parity_acc[3]'s B_DIN[22]
                     +0.143  ingest_fifo write_gray[2] to parity_builder wdata_p[15] SCD
                     +0.160  sequencer 1 buf_wdata[13] to page buffer 1's A_DIN[13]
                     +0.165  sequencer 2 buf_wdata[4] to page buffer 2's A_DIN[4]
   capture  setup    +2.617  spi_port bit_count[0] to shift_out[6]
                     +2.626  spi_port bit_count[0] to shift_out[9]
                     +2.646  spi_port bit_count[0] to shift_out[8]
                     +2.651  spi_port bit_count[0] to shift_out[7]
                     +2.969  spi_port bit_count[0] to shift_out[11]
            hold     +0.106  block_allocator clear_count[8] to bitmap 0's A_BM[47]
                     +0.124  stripe_encoder stage1_word[0] to page buffer 1's A_DIN[0]
                     +0.139  stripe_encoder parity_wdata_q[22] to parity_acc[3]'s B_DIN[22]
                     +0.147  block_allocator mark_pending_block[25] to bitmap 0's A_BM[45]
                     +0.149  sequencer 2 state[0] to walk[0]

Setup and hold pass in every mode at every corner: setup +0.490 ns in func
at the slow corner (+0.506 ns on the global route's estimate), hold
+0.105 ns in shift at the fast corner.

Every other check of the command passed: DRC (591 KLayout rules of the
kit's deck, no marker counted), LVS (268,126 instances, 66,171 nets and 85
ports, no open or short), antenna, the clocks (93 ps worst register clock
slew at the typical corner against 150 ps), IR (4.26 mV, 0.36%), power
134.4 mW on the workload at the typical corner (135.7 mW in the fourteenth
run), and the constraint checks.

The project's own checks
------------------------

Run by that ``make signoff`` on the same build folder, all passed:

- scan shift through all eight chains (936 to 946 flops, zeros, ones,
  random and four-state starts) and the reset check;
- hold buffers 4,570 cells (4,547 ``sg13g2_dlygate4sd3_1``), 74,421 um2,
  **6.80%** of cell area against the 8% limit (3.40% in the fourteenth
  run: the row-ordered chains trade scan wire for hold buffers);
- shift IR 3.08 mV (VDD) and 3.22 mV (VSS), 0.27%, against 2%;
- no routed signal or clock wire above Metal5;
- 6 detoured nets with 4.4 mm of excess wire of 5,319 mm routed (23 nets
  and 19.5 mm in the fourteenth run), limit 40 nets;
- the group clock balance::

     group   flops    min_ps   mean_ps    max_ps       (slow corner)
     0        1538    2754.0    2850.1    2978.6
     1        1891    2745.1    2827.7    3108.2
     2        1873    2776.5    2851.1    3210.1
     3        1124    2777.4    2833.3    2940.9
     spread of group means 23.3 ps, limit 100 ps (the specification's group balance)

  and 19.6 ps at the typical corner, 19.9 ps at the fast one;
- **utilization 53.98%** of the core less the keep-out (cells
  1,095,119 um2, macros 1,344,710 um2), inside the requirements' 53% with
  the project's 2 points (54.28% in the fourteenth run).

Hand-off views
--------------

``make handoff-views`` then built the hand-off folder from this run's
database in the first clone, in 5 min 48 s (``runs/handoff.rst`` describes
the folder and its read-back for the fourth chip). Its manifest names
commit 59cf6ef, the 6_final database of 11:09 UTC, the sign-off run of
``make signoff`` and the shift IR of its own checks; the GDS with seal
ring and fill is 221 MB and the netlist has 66,370 instances. The
read-back made 12 reads and none failed: the abstract LEF with each
corner's Liberty model in OpenROAD, and the netlist with each corner's
SPEF under each mode's SDC in OpenSTA, whose nine reads found no negative
setup or hold slack (plain OpenSTA, without sign-off's derates; worst
setup in func at the slow corner +0.469 ns at parity_acc[2]'s
``rdata[15]``). Each SPEF read reports 1,088 drivers without parasitics,
not identified, and the Liberty models still hold timing groups on 16 of
the 81 signal pins. The folder is not committed (``build/handoff``).

The routed chip with the units in colour is ``runs/routed.png``
(``make flow-image FLOW_IMAGE_STAGE=6_final FLOW_IMAGE_VIEW=units``), and
its chain map ``runs/scan_chains.txt``.

Against the fourteenth run
--------------------------

The chains' short steps took 2,700 mm off the routed wire (5,642 against
8,335 mm) and 83,000 vias, and the first design repair at global route
fell from 4,388 to 1,958 buffers. Setup rose from +0.249 to +0.490 ns;
hold stands at +0.105 ns (+0.072 ns); the group means are 23.3 ps apart at
the slow corner (53.9 ps). Cell area fell from 1,108,431 to 1,095,119 um2
while the hold buffers doubled, to 6.80% of it. Detailed routing with its
antenna rounds took 19 minutes instead of about 66, and the whole
``make signoff`` 80 minutes instead of 170.

The two outputs of G27 are under their limits, so capacitance at the 48
bidirectional pads is the only electrical item open: the specification's
10 pF board load (the locked ``load_ff``) is the last point of the kit's
delay tables for ``sg13g2_IOPadInOut30mA``, and the pad's own 0.37 pF
comes on top at its pin. No change to the layout can lower it. Routing's
``top_layer`` row stays open with its ``tool:`` reason.
