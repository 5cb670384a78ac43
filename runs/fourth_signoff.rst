Fourth sign-off run: repair at global route
===========================================

The chip was built again on the rows floorplan from the synthesized
netlist of the frozen RTL (variant ``base``, flow of commit eda005c, 10
threads to the route and 8 for ``make signoff``), with these changes over
the third run (``runs/third_signoff.rst``):

- repair of design rules, setup and slow-corner hold on global-route
  parasitics, with incremental global routes (``flow/global_route.tcl``);
- a stage that repairs the shift mode's own hold paths with ``shift.sdc``
  loaded (``flow/repair_test_hold.tcl``);
- test-mode constraints counted from the tester's timing, and full false
  paths, with their proof, on the pins that scan_en deselects;
- the clock generator's inverters at the core centre, each SRAM clock
  buffer beside its leaf buffer, clock nets split at a fanout of 8;
- antenna rounds while a net is over the ratio.

``make signoff`` took 45 minutes 37 seconds from the routed database:
final stage, GDS, the sign-off command and the own checks.

Global route and its repair
---------------------------

::

   Total          3108026       1299572           41.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 11065975 um
   before repair on global-route parasitics:
   worst slack max -2.62
   tns max -579.31
   [INFO RSZ-0038] Inserted 768 buffers in 643 nets.
   after design repair:
   worst slack max -2.51
   tns max -375.45
   after setup repair:
   worst slack max -0.45
   tns max -2.27
   [INFO RSZ-0032] Inserted 11 hold buffers.
   after hold repair at the slow corner:
   worst slack min 0.01

Held to the acceptance for a floorplan at global route: the overflow is 0
(met); the detour check (``make check-detour``, seen to fail on its fault
cases) counts 632 nets, 983 mm of excess wire, which is not far under the
first chip's 378 routed nets (missed); setup before repair read -2.62 ns
against 0.00 ns after the tree stage's repair, 2.6 ns apart where about 1 ns
was the aim (missed).

The repair ran to the end at 10 threads in about 16 minutes. The detailed
route reached 0 violations, and the antenna rounds took the nets over the
ratio from 63 to 1 and then to 0.

Sign-off
--------

::

   SIGNOFF FAIL lamphun (not signed off): 24 passed; failed: antenna, record;
   open: routing, slack, clocks, electrical

``antenna`` fails only because its pending row has nothing left to cover
(no net is over the ratio), and ``record`` because the figures moved from
those of ``runs/signoff.csv`` (setup -6.28 to -2.46 ns, hold -1.98 to
-0.28 ns, fewer excepted endpoints with the new test-mode constraints).
DRC, LVS, IR, crossings, equivalence and the rest pass.

============================== ================= =================
figure                         third run         this run
============================== ================= =================
setup, func, slow              -6.28 ns          -2.46 ns
setup TNS, func, slow          -3,036 ns         -877 ns
endpoints missing setup        2,628             1,638
hold, func, slow / fast        -0.15 / -0.37 ns  +0.03 / -0.12 ns
hold, shift, slow / fast       -1.09 / -0.47 ns  -0.03 / -0.28 ns
hold, capture, slow / fast     -1.98 / -0.86 ns  -0.01 / -0.23 ns
setup, shift / capture, slow   -4.46 / -0.76 ns  -0.0002 / +1.86 ns
slew pins, func, slow          1,523             472
capacitance pins, func, slow   763               396
clock slew, typical            422 ps            620 ps (5 pins)
antenna nets                   81                0
wire                           9.08 m            9.30 m
============================== ================= =================

Worst paths of each mode (one per path group, from
``timing/MODE/CORNER/*.rpt``)::

   func setup slow:
     -2.459  u_parity_builder.index_2[0] -> u_parity_builder.wdata_q[6]
     -2.445  u_parity_builder.index_2[0] -> u_parity_builder.wdata_q[5]
     -2.062  u_parity_builder.index_2[0] -> u_parity_builder.wdata_q[12]
     -1.806  u_stripe_encoder.stage4_valid -> u_parity_acc[2] SRAM
     -1.760  u_stripe_encoder.data_column[1] -> u_page_buf[1] SRAM
   func hold fast:
     -0.123  u_register_file.frame_len[7] -> u_playback_reconstructor.frame_words[7]
     -0.102  u_block_allocator.host_write_pending -> u_bad_map[1] SRAM
     -0.096  u_block_allocator.host_write_addr[13] -> u_bad_map[1] SRAM
     -0.093  u_block_allocator.mark_pending_block[50] -> u_bad_map[1] SRAM
     -0.088  u_block_allocator.engine[1] -> u_bad_map[0] SRAM
   shift setup slow:
     -0.000  u_parity_builder.write_slot -> u_page_buf[1] SRAM
   shift hold fast:
     -0.277  u_stripe_manager.response_pending[1] -> u_bad_map[1].u_mem.rdata[8] (SCD)
     -0.268  u_stripe_manager.pending_move[3] -> u_bad_map[1].u_mem.rdata[5] (SCD)
     -0.218  u_block_allocator.next_block[59] -> u_bad_map[1].u_mem.rdata[9] (SCD)
     -0.218  u_block_allocator.next_block[49] -> u_bad_map[0].u_mem.rdata[8] (SCD)
     -0.188  u_sequencer[0].buf_wdata[30] -> u_sequencer[0].word_cur[22] (SCD)
   capture hold fast:
     -0.232  u_clock_reset.flash_phase[0] -> u_sequencer[3].left[11]
     -0.179  u_clock_reset.flash_phase[0] -> flash_soft_reset
     -0.128  u_register_file.frame_len[7] -> u_playback_reconstructor.frame_words[7]
     -0.120  u_clock_reset.flash_phase[0] -> u_sequencer[3].uncorrectable
     -0.107  u_clock_reset.flash_phase[0] -> u_sequencer[3].state[0]

The worst setup path is the parity builder's read index fanning out to the
P and Q write data. Its Q drives a buffer tree whose branches carry 541 fF
and 663 fF of wire, and a ``sg13g2_buf_1`` placed by the placement repair
drives 426 fF into the last gate (2.0 ns). The estimate at global route put
the same path at -0.45 ns: the routed wire and sign-off's capacitance,
12% over the extraction rules' nominal at the slow corner, take 2 ns more.

Own checks
----------

=============================== ======================================= ======
check                           figure                                  result
=============================== ======================================= ======
``check-scan``                  8 chains, 936 to 946 flops, every start pass
``check-reset``                 no control output unknown after reset   pass
``check-hold-share``            0.66% of cell area (426 buffers)        pass
``check-clock-spread``          167.3 ps slow, 126.5 typ., 102.3 fast   fail
``check-utilization``           53.24%                                  pass
``check-shift-ir``              VDD 3.67 mV, VSS 3.77 mV (0.31%)        pass
``check-route-layers``          no routed wire above Metal5             pass
``check-detour``                246 nets, 374 mm of excess wire         fail
=============================== ======================================= ======

The group clocks, balanced within 43 ps on placement parasitics at the tree
stage, came out 167 ps apart on the routed chip (group 1, the south
sequencers, latest). The tree stage cannot see the routed clock wires, so
the next flow balances the groups again on global-route parasitics.

Diagnosis and what follows
--------------------------

- Setup: the global-route estimate was 2 ns short of sign-off. The next
  run scales the layers' capacitance by 1.12 for the repairs at global
  route and repairs setup to a margin of 0.3 ns.
- Hold at the fast corner (func, shift, capture) misses by up to 0.28 ns
  on 45, 50 and 38 endpoints. The placement-stage hold repairs had a
  margin of 0.08 ns; the next run takes 0.2 ns.
- Clock slew: five output registers of page buffer 0 hang on a branch net
  of the tree beside three leaf buffers (620 ps at the far register). The
  next run moves such registers behind a buffer of their own.
- Slew and capacitance: 472 and 396 pins, mostly long nets from the SRAM
  output registers and sequencer headers, which the repair at global route
  judged on its lower estimate.
- Detours: 246 routed nets, from 405 on the third chip, against a limit of
  40 (see ``runs/floorplan_turned.rst`` for the one floorplan trial).

The incremental ECO
-------------------

``flow/eco_incremental.tcl`` keeps every wire that no edit touches: it
starts an incremental global route, repairs, legalizes with unchanged cells
locked, removes the wires of the touched nets and of the nets whose wire
carries an extension (the detailed router reads those as diagonal,
DRT-1010), and routes them. On the third chip's routed database (with the
SPEF's capacitance unit scaled as sign-off does, its own extraction read
-6.28 ns and TNS -3,036 ns, exactly sign-off's) it repaired 493 design-rule
buffers and 1,555 resized cells, left 3,297 touched nets and 2,951
extended ones to route, and its detailed route stood at 299,282 violations
at 30% of the first pass after 10 minutes. It was stopped. The ECO stays out
of the flow (``make flow-eco-incremental`` runs it alone).

Trial: scaled capacitance and a setup margin at global route
------------------------------------------------------------

From the same tree-stage database, a trial (variant ``b2``) repaired at
global route on the layers' capacitance scaled by 1.12 and to a setup
margin of 0.3 ns. Before repair the scaled estimate read -3.62 ns
(-2.62 ns unscaled), and after repair -0.54 ns. ``signoff run --only
slack,electrical,clocks`` on its routed chip:

=============================== ================= =================
figure                          fourth run        trial ``b2``
=============================== ================= =================
setup, func, slow               -2.46 ns          -1.91 ns
setup TNS, endpoints            -877 ns, 1,638    -823 ns, 1,243
hold, fast, func/shift/capture  -0.12/-0.28/-0.23 -0.23/-0.24/-0.24
slew / capacitance pins, slow   472 / 396         349 / 303
clock slew, typical             620 ps            585 ps
=============================== ================= =================

It gained 0.55 ns of setup and a quarter of the electrical misses, and lost
0.1 ns of fast-corner hold in func. Its worst setup path runs from the
register file's write enable to sequencer 4's position counter. Its
capacitance item names the flash pads' outside pins first (10.39 pF against
the end of their tables at 10 pF); the fourth run's report holds the same
load on them, behind worse items.
