Fifth sign-off run: scaled capacitance, group balance and margins
=================================================================

The fourth run (``runs/fourth_signoff.rst``) showed the repair at global
route judging setup on an estimate 2 ns short of sign-off, the group clocks
drifting apart between the tree stage and the route, and fast-corner hold
lost after placement-stage repairs with 0.08 ns of margin. This run (variant
``b3``, flow of commit 9e3ee97, from the fourth run's detailed placement)
changed the flow at those causes:

- the repairs at global route read the layers' capacitance scaled by 1.12,
  as sign-off's slow corner is, and repair setup to a margin of 0.3 ns;
- the four group clocks are balanced again on global-route parasitics;
- hold is repaired to 0.2 ns at placement, in func and in shift;
- registers that the tree builder hung on a branch net move behind a buffer
  of their own (75 nets).

The route and its antenna rounds took 1 hour 35 minutes at 6 and 7
threads (the global route stage was restarted once, below), and the
sign-off command ran with ``--record`` (``runs/signoff.csv``).

Global route
------------

::

   [INFO GRT-0018] Total wirelength: 11118499 um     (overflow 0)
   before repair on global-route parasitics:
   worst slack max -3.92
   on capacitance scaled for the slow corner:
   worst slack max -4.99
   group mean arrivals before balance (ns): 0 3.325 1 3.628 2 3.357 3 3.341
   group mean arrivals after round 1 (ns): 0 2.982 1 3.023 2 3.032 3 3.076
   [INFO RSZ-0038] Inserted 1164 buffers in 926 nets.
   after setup repair:
   worst slack max -0.61
   [INFO RSZ-0032] Inserted 30 hold buffers.

Before repair setup read 1.3 ns worse than in the fourth run (-3.92 against
-2.62 ns): the 0.2 ns hold margins put 581 hold buffers in func (255 before)
and 1,455 on the shift mode's scan data branches (35 before). The first
start of this stage stopped on a division by zero in the legalizer
(``dpl::Opendp::pointOffMacro``, under ``insert_buffer``), since the balance
buffers came before any legalization in the session; a first incremental
pass now builds the legalizer's grid. Antenna rounds: 1,178, 60, 4, 1 and 1
nets over the ratio, so one net is left after the four rounds.

Sign-off
--------

::

   SIGNOFF FAIL lamphun (not signed off): 24 passed; failed: clocks;
   open: routing, antenna, slack, electrical

The run read the pending list of the fourth run's start, whose clock-slew
row now covers nothing (the worst clock pin reads 109 ps against 150 ps),
and that alone fails ``clocks``. With the row removed, as in
``signoff/pending`` now, ``signoff run --only clocks,antenna`` on the same
database gives ``PASS clocks 33 of 33 items passed`` and ``OPEN antenna``,
so with today's list every failed item of the run is on it. The whole run
was not repeated. DRC, LVS, IR (0.42%), crossings,
equivalence, gate-level simulation and the rest pass.

============================== ================= =================
figure                         fourth run        fifth run
============================== ================= =================
setup, func, slow              -2.46 ns          -1.54 ns
setup TNS, endpoints           -877 ns, 1,638    -544 ns, 1,030
hold, func, fast               -0.12 ns          -0.16 ns
hold, shift, fast              -0.28 ns          -0.16 ns
hold, capture, slow / fast     -0.01 / -0.23 ns  -0.30 / -0.26 ns
setup, shift, slow             -0.0002 ns        +0.41 ns
slew / capacitance pins, slow  472 / 396         220 / 250
clock slew, typical            620 ps            109 ps (met)
antenna nets                   0                 1
wire                           9.30 m            9.38 m
cell area                      1,061,718 um2     1,103,072 um2
============================== ================= =================

Worst slacks by mode and corner (ns)::

   mode     setup slow  typ     fast    hold slow  typ     fast
   func     -1.540      +1.930  +2.705  +0.084     +0.004  -0.157
   shift    +0.410      +4.299  +4.875  +0.084     -0.069  -0.165
   capture  +2.055      +3.522  +4.116  -0.300     -0.262  -0.258

Worst paths of each mode (one per path group)::

   func setup slow:
     -1.540  u_register_file.write_enable -> u_sequencer[1].pos[10]
     -1.518  u_register_file.write_enable -> u_sequencer[1].pos[8]
     -1.507  u_register_file.write_enable -> u_sequencer[1].pos[9]
     -1.485  u_register_file.write_enable -> u_flash_bus.fl_io_oe[5]
     -1.474  u_register_file.write_enable -> u_sequencer[1].pos[7]
   func hold fast:
     -0.157  u_block_allocator.job_block[6] -> u_bad_map[1] SRAM
     -0.154  u_block_allocator.clear_count[0] -> u_bad_map[1] SRAM
     -0.135  u_block_allocator.clear_count[0] -> u_bad_map[0] SRAM
     -0.126  u_block_allocator.host_write_addr[2] -> u_bad_map[1] SRAM
     -0.121  u_block_allocator.host_write_addr[2] -> u_bad_map[1] SRAM
   shift hold fast:
     -0.165  u_sequencer[2].word_cur[44] -> u_sequencer[3].buf_addr[5] (SCD)
     -0.157  u_sequencer[2].buf_wdata[52] -> u_sequencer[3].buf_addr[1] (SCD)
     -0.154  u_playback_reconstructor.p_word[19] -> u_sequencer[3].buf_word[6] (SCD)
     -0.146  u_sequencer[2].header[70] -> u_sequencer[2].header[11] (SCD)
     -0.144  u_navigator.stripe_next[13] -> u_sequencer[3].header[107] (SCD)
   capture hold slow:
     -0.300  u_spi_port.read_request -> u_spi_port.u_sync_read_request.stage1
     -0.231  u_spi_port.write_toggle -> u_spi_port.u_sync_write_toggle.stage1
     -0.217  u_spi_port.command[4] -> u_spi_port.reg_address[4]
     -0.207  u_spi_port.write_hold[0] -> u_spi_port.reg_write_data[0]
     -0.193  u_spi_port.write_hold[12] -> u_spi_port.reg_write_data[12]

The worst setup path is now the register file's write enable, one flop
fanning out over the die to every sequencer's position counter and the
flash bus's output enables. The capture hold misses are all SPI-port
registers into core-clocked registers: in func these are crossings with a
bound and no hold check, and only capture clocks both sides from one pulse.
The flow repairs no capture-mode hold, so they are new work.

Own checks
----------

=============================== ======================================= ======
check                           figure                                  result
=============================== ======================================= ======
``check-scan``                  8 chains, 936 to 946 flops, every start pass
``check-reset``                 four-state, on the final netlist        pass
``check-shift-ir``              VDD 3.64 mV, VSS 3.87 mV (0.32%)        pass
``check-hold-share``            3.10% of cell area                      pass
``check-clock-spread``          226.0 ps slow, 106.4 typ., 55.1 fast    fail
``check-utilization``           54.16%                                  pass
``check-route-layers``          no routed wire above Metal5             pass
``check-detour``                190 nets, 280 mm of excess wire         fail
=============================== ======================================= ======

The balance at global route made the group clocks worse at the slow corner:
the estimate put group 1 303 ps late and delayed the other three, and on
the routed chip group 1 came 226 ps early (means 3,095, 3,006, 3,148 and
3,232 ps). The global route's clock wires are not the routed ones, so the
balance belongs on extracted parasitics, which only an ECO on the routed
database has; the ECO stage does not yet route cleanly (fourth run's
record). Hold buffers went from 0.66% to 3.10% of cell area with the
0.2 ns margins.
