Eighth to eleventh runs: global-route resources, setup repair in the WNS and TNS phases, design rules to a margin
=================================================================================================================

Eighth run
----------

The eighth run took the flow of commit 45269fd: the fixes of the seventh
run back in (``pb_clk`` pad buffer, SRAM clock buffers one level up the
tree, a clock buffer beside each register on a branch net, a second design
repair and fast-corner hold on global-route parasitics), the placement
legalized ahead of the first global route, and the global-route resources
of ``runs/grt_layers.rst`` (Metal2 0.2, Metal3 0.3, Metal4 0.0, Metal5 0.1
in every global route). It was run as ``make signoff`` in a clean clone of
45269fd, at 12 flow threads, in a session that ended while its final stage
ran. Its routed database was extracted in a session of its own at the slow
corner (capacitance scaled by 1.12, as sign-off scales it): setup read
-0.80 ns, TNS -67 ns, the worst path page buffer 1's address pin
``A_ADDR[1]`` from the stripe encoder's ``data_column[1]``, which the
global route's estimate had put at +0.37 ns. ``make check-clock-spread``
on the routed database read the group means 86.6 ps apart at the slow
corner (3,066, 3,061, 2,980 and 3,033 ps), within the specification's
100 ps without the group balance stage; so the final stage now takes the
routed database and the balance stage is optional
(``FLOW_FINAL_FROM=5_3_clock_balance``, commit 5697a5b).

Ninth run
---------

``make signoff`` from an empty build folder on 5697a5b, which differs from
45269fd only in that default, at 12 flow threads, started 13:24 UTC on
2026-12-22; it gave the eighth run's figures at every stage that both
reached, and took 120 minutes with other runs beside it.

Global route, from ``5_1_grt_slow.log`` and its neighbours::

   before repair on global-route parasitics:
   worst slack max -1.83
   tns max -1623.43
   [INFO RSZ-0038] Inserted 425 buffers in 413 nets.
   after setup repair:
   worst slack max -0.47
   tns max -42.59
   after hold repair at the slow corner:
   worst slack min 0.11
   (fast corner, func: 15 endpoints repaired, worst slack min 0.10;
    shift: 8 endpoints, worst slack min 0.10)
   [INFO GRT-0018] Total wirelength: 9544860 um

The global route had no overflow. The setup repair stopped far short of its
0.3 ns margin::

      Iter   | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
          0* |       0 |       0 |        0 | ... |   -1.827 |      -13.3 |    -1545.7 |   3170
       1200* |       1 |      12 |        8 | ... |   -0.466 |       -9.6 |      -42.5 |   3170
   [WARNING RSZ-0062] Unable to repair all setup violations.

Of the 283 failing ``clk_core`` endpoints, 152 ran inside the stripe
manager (worst -0.466 ns, 41 levels), 30 from the block allocator into it
and 10 from the flash bus into it, 12 inside the stripe encoder; and 18
``clk_ingest`` endpoints behind the ingest FIFO's read-pointer
synchronizer missed by up to 0.18 ns.

The detailed route ended with no violation after its first pass. The
antenna rounds found 940, 65, 3, 1 and 1 nets over the ratio, and the
fifth round's repair left none.

Sign-off (``build/signoff/lamphun/report.json``)::

   SIGNOFF FAIL lamphun (not signed off): 25 passed; failed: clocks, record;
   open: routing, slack, electrical; not applicable: frozen, rebuilt,
   levels, faults
   fail pending/*: nothing fails under the pending row lamphun:clocks:*: remove the row
   fail setup/func/slow_1p08V_125C: -0.80071 ns (at least 0), ...; 396 of 16172 endpoints miss, by 67.33 ns in all
   fail hold/func/fast_1p32V_m40C: -0.03418 ns (at least 0), ...; 1 of 8624 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.055421 ns (at least 0), ...; 3 of 8654 endpoints miss, by 0.1086 ns in all
   fail hold/capture/fast_1p32V_m40C: -0.03418 ns (at least 0), ...; 1 of 8644 endpoints miss
   fail slew/func/slow_1p08V_125C: 39 pins over; worst ANTENNA_1656/A 3.349 ns (at most 2.507)
   fail slew/func/typ_1p20V_25C: 9 pins over; worst u_core.u_parity_acc[2].u_mem.u_sram/A_ADDR[6] 0.682 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 9 pins over; worst u_core.u_parity_acc[2].u_mem.u_sram/A_ADDR[6] 0.5679 ns (at most 0.38)
   fail capacitance/func/slow_1p08V_125C: 72 pins over; worst u_pad_fl_io0_0/pad 1.039e+04 fF (at most 1e+04)
   fail top_layer: 81 nets above Metal5: clk on TopMetal2 ... (the pad nets, a tool: row)

DRC, LVS, antenna and every clock item passed; the clocks check failed only
on its pending row, which had nothing left to hold. With the pending list
brought to this run's misses (slack, electrical, routing's ``top_layer``),
``signoff run signoff/lamphun.toml --record -j 8`` on the same build folder
wrote ``runs/signoff.csv`` and ended::

   SIGNOFF OPEN lamphun (not signed off): 26 passed; open: routing, slack,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

The worst paths of each mode, setup at the slow corner and hold at the fast one, from the timing
reports (``u_core.`` and the flop suffixes left out)::

   func setup:    -0.801  u_stripe_encoder.data_column[1] -> u_page_buf[1].u_mem.u_sram
                  -0.724  u_stripe_encoder.data_column[1] -> u_page_buf[3].u_mem.u_sram
                  -0.667  u_column_sequencer[4].u_sequencer.u_secded.check[21] -> ...corrected[2]
                  -0.618  u_stripe_manager.send_stripe[9] -> u_stripe_manager.op_row[84]
                  -0.609  u_block_allocator.field_bits[8] -> u_block_allocator.job_block[0]
   func hold:     -0.034  u_stripe_encoder.share_skip_q -> u_parity_acc[2].u_mem.u_sram
                   0.005  u_bad_map[0].u_mem.rdata[47] -> u_block_allocator.field_bits[15]
                   0.029  u_bad_map[1].u_mem.rdata[31] -> u_block_allocator.word_bits[31]
                   0.039  u_column_sequencer[2].u_sequencer.buf_wdata[37] -> u_page_buf[2].u_mem.u_sram
                   0.043  u_bad_map[0].u_mem.rdata[30] -> u_block_allocator.word_bits[30]
   shift setup:    1.184  u_stripe_manager.fill_stripe[4] -> u_page_buf[1].u_mem.u_sram
                   1.216  u_stripe_manager.u_parity_builder.read_index[2] -> u_page_buf[3].u_mem.u_sram
                   1.300  u_stripe_manager.fill_stripe[4] -> u_page_buf[0].u_mem.u_sram
   shift hold:    -0.055  u_stripe_manager.op_row[9] -> u_parity_acc[1].u_mem.rdata[21]
                  -0.034  u_stripe_encoder.share_skip_q -> u_parity_acc[2].u_mem.u_sram
                  -0.019  u_stripe_manager.entry_block[11] -> u_block_allocator.word_bits[7]
                   0.001  u_stripe_manager.entry_block[2] -> u_block_allocator.word_bits[19]
                   0.006  u_block_allocator.word_bits[11] -> u_block_allocator.word_bits[3]
   capture setup:  2.389  u_spi_port.bit_count[4] -> u_spi_port.shift_out[6]
                   2.436  u_spi_port.bit_count[4] -> u_spi_port.shift_out[9]
   capture hold:  -0.034  u_stripe_encoder.share_skip_q -> u_parity_acc[2].u_mem.u_sram
                   0.005  u_bad_map[0].u_mem.rdata[47] -> u_block_allocator.field_bits[15]
                   0.026  u_ingest_fifo.write_gray[1] -> u_ingest_fifo.u_sync_write_gray[1].u_sync.stage1

The project's own checks all passed on the same database: scan shift, the
reset check, hold buffers 3.00% of cell area, group means 86.6, 54.4 and
37.8 ps apart at the slow, typical and fast corners, utilization 54.20%,
shift IR 0.30% (VDD) and 0.32% (VSS), no routed wire above Metal5, and 32
routed nets over twice their pin box plus 300 um (24.8 mm of excess wire,
limit 40; the release had 172).

The ninth run's ``6_final.odb`` with the units in colour was
``runs/routed.png`` (``make flow-image FLOW_IMAGE_STAGE=6_final FLOW_IMAGE_VIEW=units``;
the README gives the legend).

Why the extraction read worse than the estimate
-----------------------------------------------

On the worst path the stages that grew are long nets. The global route's
estimate (``5_1_grt.odb``) against sign-off's slow-corner extraction, and
the routed length from ``6_final.def``:

============ ===================== ========= ========== ==========
net          driver                estimate  extracted  routed
                                   (pF)      (pF)       (um)
============ ===================== ========= ========== ==========
net28884     buf_2                 0.172     0.265      1,104
_027305_     nand2_1               0.085     0.101      377
_027519_     o21ai_1               0.138     0.192      823
_027634_     o21ai_1               0.103     0.110      491
net22153     buf_16                0.200     0.239      971
============ ===================== ========= ========== ==========

``net28884`` was estimated on guides of about 680 um and routed 1,104 um;
``_027305_`` kept its length (371 um on Metal4) and came out 20% heavier
per um than the fitted average. A fit of the ninth chip's wires against
sign-off's extraction (``flow/fit_wire_rc.py``, same command as
``runs/wire_rc.rst``) gave the same averages as the fifth chip's to within
7% per layer::

   nets matched: 65187 (capacitance fitted on 32446 over 20 um)
   SPEF C_UNIT 1.12 PF
   layer      C fF/um (SPEF scale)  C fF/um (nominal)   R ohm/um
   Metal2                   0.2069             0.1847     0.4410
   Metal3                   0.1984             0.1771     0.4407
   Metal4                   0.2174             0.1942     0.4385
   Metal5                   0.1965             0.1755     0.4401
   via resistance 20.09 ohm, capacitance constant 0.31 fF a net
   signal nets 63178: C 0.1855 fF/um nominal, share by layer [0.296, 0.306, 0.298, 0.1]
   clock nets 2009: C 0.1814 fF/um nominal, share by layer [0.439, 0.475, 0.058, 0.028]

so ``calibrated_rc`` stays. The misses come from single long nets, routed
longer than their guides or in denser surroundings, driven by small cells:
an ``o21ai_1`` passed the repair at 1.4 ns of slew and drove 2.87 ns
routed, 2.26 ns of the path's delay. Two fixes follow: setup is repaired
to a margin (below), and design rules at global route to 40% of slew and
30% of capacitance instead of 10%, so that no small cell is left on a long
net (commit 1b6fc2a), with fast-corner hold at global route to 0.2 ns for
the misses of up to 0.055 ns.

Setup repair phases at global route
-----------------------------------

``repair_timing`` of OpenROAD 26Q2 runs in phases. Its default, LEGACY,
gave up above: it leaves an endpoint after non-improving passes and exits
when the total negative slack has not moved for two cycles. Trials on the
ninth run's ``5_1_grt_plain.odb`` (the global route before its repairs),
each with the design repair of the flow first and the estimate read after
the incremental route of the changes, at 2 or 3 threads
(``scripts/trials/grt_repair.tcl``):

======= ====================================================== ============ ========= ======= ========
trial   repair                                                 uncertainty  slack     buffers resized
                                                               (ns)         (ns)
======= ====================================================== ============ ========= ======= ========
flow    ``-setup_margin 0.3 -skip_last_gasp`` (LEGACY)         0.25         -0.47     8       12
p1      ``-setup_margin 0.3 -phases {WNS TNS}``                0.25         -0.04     56      28
p2      ``-setup_margin 0.3``, WNS TNS ENDPOINT_FANIN          0.25         -0.03     123     190
        STARTPOINT_FANOUT LAST_GASP
p3      ``-setup_margin 0.6 -phases {WNS TNS}``                0.25         -0.04     56      28
p5      ``-setup_margin 0.3 -phases {WNS TNS LEGACY}``         0.25         +0.13     86      68
p4      ``-phases {WNS TNS}``                                  0.55         +0.27     94      46
p7      ``-phases {WNS TNS}``                                  0.75         +0.43     139     71
p6      ``-phases {WNS TNS}``                                  1.05         +0.43     253     141
======= ====================================================== ============ ========= ======= ========

The slack is read with the specification's 0.25 ns uncertainty after the
repair. The WNS and TNS phases repair only negative slack: p1 and p3 made
the same moves whatever the margin (their progress table stops at +0.001
ns with 353 endpoints still inside the margin). A margin put into the
clocks' setup uncertainty for the repair is honoured (p4, p7, p6). Above
0.5 ns the worst path stays at +0.43 ns: parity accumulator 2's SRAM read
into its read register ``rdata[12]``, which sizing and buffering cannot
shorten. p6 left 47 endpoints inside its 0.8 ns margin and added 0.1% of
cell area.

The eighth and ninth runs lost 0.33 ns between the estimate's worst slack and the
extraction's, and 1.17 ns on its worst extracted path. The flow therefore
repairs to 0.8 ns held in the uncertainty, in the WNS and TNS phases
(``repair_setup_to_margin`` in ``flow/setup.tcl``, commit 64eb736).

Tenth run
---------

``make signoff`` from an empty build folder on 64eb736, at 12 flow
threads. Global route::

   before repair on global-route parasitics:
   worst slack max -1.83
   tns max -1623.43
   [INFO RSZ-0038] Inserted 425 buffers in 413 nets.
   [INFO RSZ-0040] Inserted 256 buffers.
   [INFO RSZ-0051] Resized 141 instances: 141 up, 0 up match, 0 down, 0 VT
   after setup repair:
   worst slack max 0.41
   tns max 0.00
   after hold repair at the slow corner:
   worst slack min 0.11

The tenth run's detailed route was stopped in its first antenna round
(954 nets over the ratio before it) when the findings on the long nets
above gave the eleventh run's changes, so that the eleventh had the
machine's cores.

Eleventh run
------------

``make signoff`` from an empty build folder on 1b6fc2a, at 12 flow
threads, started 15:12 UTC. Global route::

   before repair on global-route parasitics:
   worst slack max -1.83
   [INFO RSZ-0038] Inserted 1308 buffers in 1176 nets.
   after design repair:
   worst slack max -0.87
   tns max -204.59
   [INFO RSZ-0040] Inserted 241 buffers.
   [INFO RSZ-0051] Resized 139 instances: 139 up, 0 up match, 0 down, 0 VT
   after setup repair:
   worst slack max 0.41
   after hold repair at the slow corner:
   worst slack min 0.11
   (fast corner, func: 151 endpoints repaired, worst slack min 0.20;
    shift: 97 endpoints, worst slack min 0.20)

and after the fast-corner hold stages setup on the estimate read +0.351 ns
(``5_1_grt_paths.txt``), with no endpoint failing in any clock. The
detailed route ended with no violation. Its first antenna round found 920
nets; the route of that round took over an hour (about 20 minutes in the
ninth run), its last iterations running on one worker at a time for 10
to 15 minutes each, with 25 to 46 violations left, at two spots: parity
accumulator 0's north-east corner (1,138, 945 um, Metal2 shorts) and
bad-block map 1's north-west corner (1,670, 1,299 um, Metal4 and Metal5).
The round ended clean in its 15th iteration; the rounds found 920, 48 and
3 nets, and the third round's repair left none. Synthesis to the routed
chip took 2 h 18 min.

The ``make signoff`` of this run judged the chip against the pending list
of 1b6fc2a, written for the sixth run. Its sign-off command passed every
check up to DRC but clocks, which failed only on that list's stale clocks
row, and was stopped during LVS to give its cores to the run below; the
project's own checks were then run by ``make`` on the same build folder,
as ``make signoff`` runs them. With the pending list brought to this run's
misses (the rows' keys as committed with this record), ``signoff run
signoff/lamphun.toml --record -j 8`` on the same build folder wrote
``runs/signoff.csv`` and ended::

   SIGNOFF OPEN lamphun (not signed off): 26 passed; open: routing, slack,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same build folder: scan shift and the
reset check pass, hold buffers 3.26% of cell area, utilization 54.75%,
shift IR 0.31% on both rails, no routed wire above Metal5, 29 detoured nets
(23.3 mm of excess wire). The group clock balance fails at the slow
corner, where group 1's mean rose by 40 ps from the ninth run's::

   group   flops    min_ps   mean_ps    max_ps
   0        1538    2941.2    3070.4    3237.5
   1        1891    2948.6    3100.3    3362.5
   2        1873    2902.4    2980.2    3373.6
   3        1124    3011.2    3051.6    3160.8
   spread of group means 120.1 ps, limit 100 ps (the specification's group balance)

and passes at the typical (82.2 ps) and fast (56.4 ps) corners. The tree
stage is the ninth run's; what moved is the routed clock wire of group 1
among the global route's 1,300 more buffers. The optional balance stage
(``FLOW_FINAL_FROM=5_3_clock_balance``) was not run.

The slack and electrical items that fail::

   fail setup/func/slow_1p08V_125C: -0.13279 ns (at least 0), u_core.u_parity_acc[2].u_mem.u_sram/A_DOUT[13] to
        u_core.u_parity_acc[2].u_mem.rdata[13]$_DFF_P_/D; 1 of 16172 endpoints miss, by 0.1328 ns in all
   fail hold/func/typ_1p20V_25C: -0.090491 ns, ... to u_core.u_parity_acc[2].u_mem.u_sram/A_ADDR[1]; 2 of 8624 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.17322 ns, ... to u_core.u_parity_acc[2].u_mem.u_sram/A_ADDR[1]; 4 of 8624 endpoints miss
   fail hold/shift/typ_1p20V_25C: -0.013877 ns, ... to u_core.u_parity_acc[2].u_mem.u_sram/A_ADDR[2]; 1 of 8654 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.1417 ns, ... to u_core.u_parity_acc[2].u_mem.u_sram/A_ADDR[2]; 3 of 8654 endpoints miss
   fail hold/capture/typ_1p20V_25C: -0.11669 ns, ... to u_core.u_parity_acc[2].u_mem.u_sram/A_ADDR[1]; 2 of 8644 endpoints miss
   fail hold/capture/fast_1p32V_m40C: -0.19105 ns, ... to u_core.u_parity_acc[2].u_mem.u_sram/A_ADDR[1]; 10 of 8644 endpoints miss
   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_parity_acc[2].u_mem.u_sram/A_CLK 0.765 ns (at most 0.5952),
        u_core.u_parity_acc[2].u_mem.u_sram/B_ADDR[0] 0.6234 ns (at most 0.5952)
   fail slew/func/typ_1p20V_25C: 2 pins over; worst u_core.u_parity_acc[2].u_mem.u_sram/A_CLK 0.6248 ns (at most 0.476)
   fail slew/func/fast_1p32V_m40C: 3 pins over; worst u_core.u_parity_acc[2].u_mem.u_sram/A_CLK 0.5186 ns (at most 0.38)
   fail capacitance/func/slow_1p08V_125C: 51 pins over; worst u_pad_fl_io0_0/pad 1.039e+04 fF (at most 1e+04)

The worst paths of each mode, setup at the slow corner and hold at the
fast one (``u_core.`` and the flop suffixes left out)::

   func setup:    -0.133  u_parity_acc[2].u_mem.u_sram -> u_parity_acc[2].u_mem.rdata[13]
                   0.116  u_parity_acc[2].u_mem.u_sram -> u_parity_acc[2].u_mem.rdata[11]
                   0.142  u_parity_acc[2].u_mem.u_sram -> u_parity_acc[2].u_mem.rdata[12]
                   0.202  u_parity_acc[2].u_mem.u_sram -> u_parity_acc[2].u_mem.rdata[8]
                   0.212  u_parity_acc[2].u_mem.u_sram -> u_parity_acc[2].u_mem.rdata[15]
   func hold:     -0.173  u_playback_reconstructor.word_index[1] -> u_parity_acc[2].u_mem.u_sram
                  -0.142  u_stripe_encoder.parity_read_addr[2] -> u_parity_acc[2].u_mem.u_sram
                  -0.079  u_stripe_encoder.parity_read_addr[7] -> u_parity_acc[2].u_mem.u_sram
                  -0.028  u_column_sequencer[5].u_sequencer.buf_addr[3] -> u_parity_acc[2].u_mem.u_sram
                   0.020  u_column_sequencer[5].u_sequencer.buf_addr[4] -> u_parity_acc[2].u_mem.u_sram
   shift setup:    2.165  u_stripe_manager.fill_stripe[2] -> u_page_buf[1].u_mem.u_sram
                   2.421  u_stripe_manager.fill_stripe[2] -> u_page_buf[0].u_mem.u_sram
                   2.658  u_playback_reconstructor.active_slot -> u_parity_acc[3].u_mem.u_sram
   shift hold:    -0.142  u_stripe_encoder.parity_read_addr[2] -> u_parity_acc[2].u_mem.u_sram
                  -0.079  u_stripe_encoder.parity_read_addr[7] -> u_parity_acc[2].u_mem.u_sram
                  -0.028  u_column_sequencer[5].u_sequencer.buf_addr[3] -> u_parity_acc[2].u_mem.u_sram
                   0.020  u_column_sequencer[5].u_sequencer.buf_addr[4] -> u_parity_acc[2].u_mem.u_sram
                   0.078  u_column_sequencer[5].u_sequencer.buf_addr[5] -> u_parity_acc[2].u_mem.u_sram
   capture setup:  2.381  u_spi_port.bit_count[0] -> u_spi_port.shift_out[6]
                   2.418  u_spi_port.bit_count[0] -> u_spi_port.shift_out[7]
   capture hold:  -0.191  u_playback_reconstructor.word_index[1] -> u_parity_acc[2].u_mem.u_sram
                  -0.142  u_stripe_encoder.parity_read_addr[2] -> u_parity_acc[2].u_mem.u_sram
                  -0.118  u_clock_reset.flash_phase[1] -> u_column_sequencer[2].u_sequencer.tx_valid
                  -0.104  u_clock_reset.flash_phase[1] -> u_column_sequencer[3].u_sequencer.tx_valid
                  -0.084  u_playback_reconstructor.word_index[7] -> u_parity_acc[2].u_mem.u_sram

Against the ninth run, setup went from -0.80 ns on 396 endpoints to
-0.13 ns on one, and the slow-corner slew misses from 39 pins to 2. What is
left is one cause, read from the routed database (``report_net`` on
``5_2_route.odb`` with a slow-corner extraction of its own): parity
accumulator 2's clock pins ``A_CLK`` and ``B_CLK`` stand on the macro's
north edge at y = 2,204 um, and their buffers ``sramclk_10`` and
``sramclk_11`` (``sg13g2_buf_8``) stand at (768, 1,881) um, beside the tree
buffer one level up, south of the macro. Each clock wire runs round the
macro, 0.31 and 0.25 pF, so the SRAM's clock comes late with 0.77 ns of
slew at the slow corner: its read data miss setup into ``rdata[13]``, and
its address pins miss hold. The ninth run had the same buffers (the tree
stage did not change) and read 0.50 ns of slew at that pin at the typical
corner. The tree stage places each SRAM clock buffer by the leaf nearest
the pin in Manhattan distance, which does not see the macro between them; the
next change is to take the leaf on the pin's side of the macro, or to put
the buffer at the pin edge fed from there. The capture-mode hold misses
from ``flash_phase[1]`` into sequencers 2 and 3 (-0.12 ns) are the only
misses elsewhere, and were not read further.

``runs/routed.png`` is now this run's ``6_final.odb`` with the units in
colour, made as above.
