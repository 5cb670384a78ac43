Fourteenth run: ties shared, tree leaves on sg13g2_buf_8, design repairs without the two largest buffers
==========================================================================================================

What changed
------------

The thirteenth run (``runs/thirteenth_signoff.rst``) came out at 55.95%
utilization against the requirements' 53% and the project's 2 points
(review case G26), with one weak-cell net over the slew limit (G25). Its
databases were read by cell and by the prefix that each flow step gives
its cells (``5_1_grt_plain.odb``, ``5_1_grt.odb`` and ``6_final.odb``)::

   sg13g2_sdfrbpq_1              7,528 cells   478,058 um2
   sg13g2_buf_16                 2,257         102,378   (2,042 of them in the clock trees)
   sg13g2_buf_8                  4,311         101,684   (3,099 added at global route)
   sg13g2_tiehi and tielo        4,881          35,425   (one a constant pin)
   sg13g2_dlygate4sd3_1          2,455          40,089   (hold)
   all cells less fill         1,184,311 um2

Three changes, each tried on the thirteenth run's databases before the
run, go at the three largest costs that carry no function:

- **Tie cells shared (``flow/tie_share.tcl``, sourced by
  ``flow/detail_place.tcl``).** Macro placement gives every constant pin
  a tie of its own beside it (``repair_tie_fanout``), so that placement is
  not pulled by tie nets: 3,169 ``sg13g2_tiehi`` held the reset pins of
  the scan flops without a reset and about 1,600 ``tielo`` and ``tiehi``
  the SRAMs' unused BIST and mask pins. After the first legalization the
  ties of each kind are now grouped by the 60 um square that their loads
  stand in, at most eight loads a tie (the Liberty fanout limit); each
  group keeps the tie nearest its loads' centre. On the thirteenth run's
  detailed placement this removed 3,864 of the 4,881 ties (28,043 um2); a
  40 um square removed 3,612 and an 80 um one 4,006. The script stops
  with an error when a tie drives no net or more than eight loads after
  sharing; on that placement with one tie's output disconnected it
  stopped (``tie sg13g2_tielo ... drives no net``, exit status 1).
- **Tree leaves on ``sg13g2_buf_8`` (``flow/cts.tcl``).** The tree
  builder, offered buffers 4, 8 and 16, made its leaves ``sg13g2_buf_16``.
  A leaf drives at most eight flops within 80 um. The tree stage was run
  again on the thirteenth run's placement three ways::

     as before (buffers 4, 8, 16)         2,234 buf_16, 1,211 buf_8   design 2,397,635 um2
                                          group means after the balance 3.214 to 3.273 ns
     leaves sg13g2_buf_8                    955 buf_16, 2,509 buf_8   design 2,369,683 um2
                                          3.196 to 3.246 ns
     buffers 4 and 8 only                                             design 2,355,309 um2
                                          3.418 to 3.479 ns

  Worst setup at the stage's end read -2.83, -2.79 and -3.00 ns (the
  setup stage after it repairs these).

  The flow takes the second: 27,952 um2 less, with the same insertion
  delay. The third saves 14,374 um2 more but adds about 0.2 ns to every
  clock, which the pads' input hold and output setup would pay.
- **Design repairs at global route without ``sg13g2_buf_8`` and
  ``buf_16`` (``flow/global_route.tcl``).** Offered every size, that stage
  of the thirteenth run added 3,099 ``sg13g2_buf_8`` and 22 ``buf_16``,
  74,094 of the 90,820 um2 of cells that it added. On its database
  before the first design repair, the repair without those two sizes put
  4,355 buffers for 62,203 um2 against 4,381 for 94,224 um2 with them
  (``runs/thirteenth_signoff.rst``). The setup repair between the two
  design repairs still has them. The slew margin there is 8d991bc's 60%
  (G25), first taken through a route in this run.

The run
-------

``make signoff`` in a clean clone at 12 flow threads, from an empty build
folder, on commit 1e260b7, started at 05:13 UTC on 2026-12-23; every stage
ran in this run. The later commits change flow comments only: 50a1508
corrects a figure in ``flow/cts.tcl``, and the commit of this record
points ``flow/tie_share.tcl``'s figures here.

Detailed placement (``3_2_detail.log``)::

   sg13g2_tielo: 1679 ties, 284 kept, 1395 loads moved, 1395 removed
   sg13g2_tiehi: 3202 ties, 735 kept, 2467 loads moved, 2467 removed

Tree stage (``4_1_cts.log``): design area 2,341,425 um2 after the stage
(2,397,635 um2 in the thirteenth run); the groups' means after the balance
3.1219, 3.1610, 3.1427 and 3.1085 ns, 52.5 ps apart (58.9 ps).

Global route (``5_1_grt_slow.log``, ``5_1_grt_func_guard.log`` and the
three fast-corner hold logs)::

   no overflow, 9,540,590 um
   before repair on global-route parasitics:  worst slack max -2.25
   after design repair:                       -1.19   (4,388 buffers in 3,291 nets, 542 resized)
   after setup repair:                        +0.53   (106 buffers)
   after the second design repair:            +0.41   (85 buffers in 178 nets, 5 resized)
   SRAM inputs given a buffer in front of the pin: 193
   group mean arrivals before the balance (ns): 0 2.9908 1 3.1077 2 3.0221 3 2.9598
   balance buffers 0 1 1 0 2 1 3 1, 62.3 ps apart expected
   group mean arrivals after the balance (ns):  0 3.0944 1 3.1080 2 3.1241 3 3.0681
   after hold repair at the slow corner:      worst slack min 0.12
   fast corner, func:    175 hold buffers, worst slack min 0.20
   fast corner, shift:   202 hold buffers, worst slack min 0.20
   func setup guard: 1867 nets under 1.0 ns of setup slack
   fast corner, capture:  60 hold buffers, worst slack min 0.20

The stage's report (``5_1_grt_paths.txt``) read func setup at the slow
corner +0.409 ns after the fast-corner sessions (+0.318 ns in the
thirteenth run). The stage added 74,428 um2 of cells (90,820 um2 in the
thirteenth run), among them 4,198 ``sg13g2_buf_4``; on its database
utilization read 54.14%.

Detailed route (``5_2_route.log``): the antenna rounds found 726, 41, 5
and 2 nets over the ratio before them and none after the fourth; 8,335 mm
of wire and 575,476 vias; about 66 minutes from the end of the global
route's report to the routed database.

Sign-off
--------

The ``make signoff`` of this run judged the chip against the thirteenth
run's pending list and recorded figures. It ended::

   SIGNOFF FAIL lamphun (not signed off): 27 passed; failed: record; open:
   routing, electrical; not applicable: frozen, rebuilt, levels, faults

the record check failing on three figures: cell area (1.1084e+06 against
the recorded 1.1843e+06 um2), power (135.74 against 148.08 mW) and the
endpoints under timing exceptions (30,543 against 30,539, with 37,926
timed endpoints against 37,924; the four were not traced). Beside it,
``signoff run signoff/lamphun.toml --record -j 6`` ran on the same build
folder from a second clean clone of the same commit, wrote
``runs/signoff.csv`` and ended::

   SIGNOFF OPEN lamphun (not signed off): 27 passed; open: routing,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

No pin is over its slew limit in any mode or corner (G25: the thirteenth
run's weak-cell net is gone with the 60% margin). The electrical items
that fail are capacitance alone::

   fail capacitance/func/slow_1p08V_125C: 50 pins over; worst u_pad_fl_io0_0/pad 1.039e+04 fF (at most 1e+04)
   fail capacitance/func/typ_1p20V_25C and fast_1p32V_m40C: 48 pins over (10.37 and 10.36 pF)
   (the same in shift and capture)

From the slow corner's ``max_capacitance.rpt``, the two pins over besides
the 48 bidirectional pads::

   _111506_/Y                                300.000  314.127  -14.127 (VIOLATED)
   u_core.u_flash_bus.row[35]$_DFFE_PN0P_/Q  300.000  308.983   -8.983 (VIOLATED)

- ``_111506_`` is an ``sg13g2_inv_1`` at the core centre that turns the
  SPI chip select (``core_spi_cs_n``) into the chip-select clock. It
  drives two tree roots, ``clkbuf_regs_2_clk_spi_cs`` 80 um away and
  ``clkbuf_0__031947_`` 1,286 um away at (2268.5, 1878.7) um. The net is
  a clock net, which the design repairs leave alone; in the thirteenth run
  the same inverter drove the same far root and stayed under 0.3 pF.
- ``row[35]`` of the flash bus, an ``sg13g2_sdfrbpq_1``, drives two gates
  beside it and a scan step to ``op_status[13]`` 489 um south; the router
  put an antenna diode at the far end. The scan step is the long load, as
  in the twelfth run's three (G23).

Both are review case G27. Routing's ``top_layer`` item stays a ``tool:``
row.

The worst paths of each mode, setup at the slow corner and hold at the
fast one, from the sign-off timing (``sta.tsv``)::

   func     setup  +0.249  parity_acc[2] SRAM A_DOUT[13] to its rdata[13]
                   +0.367  parity_acc[2] SRAM A_DOUT[12] to its rdata[12]
                   +0.381  parity_acc[2] SRAM A_DOUT[8] to its rdata[8]
            hold   +0.131  sequencer 2 buf_wdata[27] to page buffer 2's A_DIN[27]
                   +0.133  sequencer 2 buf_wdata[30] to page buffer 2's A_DIN[30]
                   +0.148  sequencer 2 buf_wdata[48] to page buffer 2's A_DIN[48]
   shift    setup  +1.965  parity_builder read_index[0] to page buffer 2's A_MEN
            hold   +0.131  (the same three as func)
   capture  setup  +2.518  spi_port bit_count[4] to shift_out[6]
            hold   +0.072  spi_port write_hold[9] to reg_write_data[9]
                   +0.083  spi_port write_hold[13] to reg_write_data[13]
                   +0.083  spi_port write_hold[7] to reg_write_data[7]

Setup and hold pass in every mode at every corner: setup +0.249 ns in func
at the slow corner (+0.409 ns on the global route's estimate), hold
+0.072 ns in capture at the fast corner.

Every other check of the command passed: DRC (591 KLayout rules of the
kit's deck), LVS (269,746 instances, 66,902 nets), antenna, the clocks (80.7 ps
worst register clock slew at the typical corner), IR (4.33 mV, 0.36%), power
135.7 mW on the workload at the typical corner (148 mW in the thirteenth
run), and the constraint checks.

The project's own checks
------------------------

Run by that ``make signoff`` on the same build folder, all passed: scan
shift through all eight chains (936 to 946 flops) and the reset check;
hold buffers 2,345 cells, 37,725 um2, 3.40% of cell area; shift IR 3.41 mV
(VDD) and 3.63 mV (VSS), 0.30%; no routed signal or clock wire above
Metal5 (65,858 nets); 23 detoured nets (19.5 mm of excess wire); the group
clock balance::

   group   flops    min_ps   mean_ps    max_ps       (slow corner)
   0        1538    2982.3    3101.6    3238.4
   1        1891    2936.5    3116.3    3348.9
   2        1873    3026.0    3133.4    3486.1
   3        1124    3032.7    3079.6    3177.1
   spread of group means 53.9 ps, limit 100 ps (the specification's group balance)

and 44.6 ps at the typical corner, 34.2 ps at the fast one; and
**utilization 54.28%** of the core less the keep-out (cells 1,108,431 um2,
macros 1,344,710 um2), inside the requirements' 53% with the project's 2
points (55.95% in the thirteenth run, G26). The whole ``make signoff``
took 170 min 25 s.

The routed chip with the units in colour is ``runs/routed.png``
(``make flow-image FLOW_IMAGE_STAGE=6_final FLOW_IMAGE_VIEW=units``).

Against the thirteenth run
--------------------------

Cell area fell from 1,184,311 to 1,108,431 um2 (-75,880 um2), and
utilization from 55.95% to 54.28%: the ties (-28,029 um2 at detailed
placement), the tree leaves, and a global route that added 74,428 um2
against 90,820 um2 with a wider slew margin. No pin is over its slew limit
(three on one net before). Setup stands at +0.249 ns (+0.342 ns), hold at
+0.072 ns in capture (+0.084 ns); the group means 53.9 ps apart at the
slow corner (40.7 ps), within the 100 ps limit. Power on the workload fell
from 148 to 135.7 mW.

What is left: two outputs over their 0.3 pF at the slow corner by 3 to 5%
(G27), the pads' load, and the ``top_layer`` row. After the trials below,
the flow puts a buffer beside the chip-select clock's inverter at the tree
stage, not yet taken through a route; the scan chains' order, the cause
of the long scan steps, was tried and is not changed yet (G27).

Trials after the run
--------------------

The tree stage, rerun on this run's detailed placement with a buffer
beside each gate or inverter of the smallest size that drives a tree root
over 300 um away (``flow/cts.tcl``, G27), put an ``sg13g2_buf_16`` beside
``_111506_`` alone; the groups' means after the balance, the stage's worst
setup (-2.77 ns) and hold (-1.68 ns) before the later repairs and its
design area (2,341,470 against 2,341,425 um2) stayed as in the run. With
every driver that is not a buffer, the same rule had also taken the group
3, flash and playback multiplexers and the clock generator's divider flop,
and the groups' means came about 0.1 ns later; the flow keeps the narrower
rule. In the stopped run of 70a3354 below, whose tree stage had this rule,
it took the same inverter alone. Not yet taken through a route.

A read of this run's routed database (``6_final.odb``) counts 2,361 scan
data (``SCD``) loads over 400 um from the driver of their net, 1,826 of
them 400 to 500 um away, most behind buffers of the design repairs (1,487
``sg13g2_buf_4``); only ``row[35]``'s net is over its capacitance. Scan
stitching means to order each slot's flops in 40 um rows, serpentine
(``flow/scan_stitch.tcl``), but its two sorts stand the other way round:
the outer, stable sort is by position along the row, so that the chains
run by x and step between rows at nearly every flop. Read from this run's
``scan_chains.txt`` and its global placement, the chains' steps come to
2,609 mm of distance between consecutive flops (Manhattan), 2,377 of them
over 400 um. The placement stage, rerun on this run's ``2_4_pdn.odb`` with
the sorts in row order (the same placement, the same 7,101 and 193
buffers before stitching), gave::

                        scan steps    over 400 um   design repair after stitching     worst setup   design area
   as in the run        2,609 mm      2,377         1,923 buffers in 572 nets         -2.11 ns      2,293,725 um2
   row order              340 mm        140         1,511 buffers in 189 nets         -1.28 ns      2,284,007 um2

With row order in the flow (70a3354), ``make flow-grt`` at 7 flow threads
from an empty build folder in a clean clone stopped at the test-hold
stage. The shift session at the fast corner found 3,666 endpoints under
its 0.2 ns hold margin (worst -0.02 ns), nearly all scan inputs (``SCD``),
and stopped at its cap of 5% new buffers::

   [INFO RSZ-0046] Found 3666 endpoints with hold violations.
       final |       0 |    2992 |            0 |    +2.1% |   0.194 |   0.000 | ...buf_word[2]$_DFFE_PN0P_/SCD
   [INFO RSZ-0032] Inserted 2992 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

In this run the same session found 1,437 and put 1,437 buffers: the long
scan wires had held the shift paths' hold. Short steps trade wire and
design-repair buffers for hold buffers, which the utilization and hold
share checks count, so row order was taken out again (8805acf) until the
shift session's hold repair is sized for it and the trade is judged at
global route. Not changed yet.

That session, rerun on the stopped run's ``4_4_shift_slow.odb`` with a cap
of 12%, put 3,666 hold buffers (+2.6%) and reached +0.19 ns; the design
then stood at 2,402,309 um2 against this run's 2,371,756 um2 after the same
session, 30,553 um2 more, before the global route's repairs; on this run
1,487 of the scan inputs over 400 um from their net's driver hang on an
``sg13g2_buf_4``, 1,438 of them named ``wire`` by the design repairs.

From there, with the 12% cap in ``flow/repair_test_hold.tcl``, the
test-hold stage and the global route were run (``make flow-grt`` at 8
flow threads on a copy of the stopped run's build folder, whose earlier
stages ran at 7). Against this run's global route::

                                    row order, 12% cap     this run
   global-route wire                6,918,314 um           9,540,590 um
   routing resources used           22.60%, no overflow    33.05%, no overflow
   worst setup before its repairs   -1.00 ns               -2.25 ns
   first design repair              1,958 buffers          4,388 buffers
   setup after the fast sessions    +0.506 ns              +0.409 ns
   utilization on 5_1_grt.odb       53.92%                 54.14%
   hold buffers, share of cells     4,570, 6.81%           2,345, 3.42%
   the stage's run time             about 9 min            about 28 min

Row order comes out ahead on every figure but the hold buffers, whose
share stays under the 8% limit. The flow now takes row order with the 12%
cap (``flow/scan_stitch.tcl``, ``flow/repair_test_hold.tcl``); neither has
been taken through a route, and the hold share is the figure to watch
there.
