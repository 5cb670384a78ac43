Thirteenth run: buffers at far SRAM inputs and at the ingest clock pad, capacitance margin, capture hold guarded
================================================================================================================

What changed
------------

The twelfth run's misses (``runs/twelfth_signoff.rst``), read again from
its reports, and one cost found on this run's first global route were
taken in ``flow/cts.tcl``, ``flow/global_route.tcl``,
``flow/grt_hold_fast.tcl`` and a new ``flow/func_setup_guard.tcl``:

- **SRAM inputs at the end of long nets (review case G22).** The four
  address pins of parity accumulator 2 over the slew limit each stood 560
  to 970 um from their driver, an ``sg13g2_buf_8`` that a design repair
  had put on the net; they read 0.30 to 0.46 ns on the global route's
  estimate and 0.61 to 0.65 ns extracted (the net of ``A_ADDR[8]``:
  1.76 kohm and 0.235 pF). Of the twelfth chip's 2,792 SRAM inputs, the
  322 whose driver stood over 400 um away held every one over the limit;
  no nearer pin read over 0.43 ns extracted. At global route each such
  pin now gets an ``sg13g2_buf_4`` of its own in front of it, outside the
  macro's halo. A limit of 600 um on every wire, tried on the twelfth
  chip's database instead, put 4,017 buffers on 3,471 nets, took setup on
  the estimate from +0.20 to +0.02 ns and left 79 SRAM pins over 60% of
  their limit.
- **Ingest clock pad (G22).** The pad's core pin drove the wire to the
  ingest clock multiplexer, which the tree builder moves to the middle of
  its sinks (600 um away): 1.274 ns of slew against 1.2 ns. A buffer at
  the pad's core pin now drives that wire; at the tree stage the pin reads
  0.23 ns (0.92 ns on the twelfth run's tree).
- **Capacitance at long scan steps (G23).** The twelfth run's capacitance
  item counted 51 pins at the slow corner: the 48 bidirectional pads and
  three register outputs, each a scan step to a register 560 to 790 um
  away, extracted at 0.30 to 0.33 pF against 0.3 pF (its record had named
  the pads alone). On the global route's estimate they read 0.14 to
  0.20 pF; of the 238 size-1 outputs extracted over 0.2 pF, the routed
  load was up to 2.14 times the estimate, mostly 1.4 to 1.7 times. The
  design repairs at global route now hold capacitance to 45% of the limit
  (55% margin, 30% before).
- **Capture hold at global route (G21, G24).** The capture session's cut
  now spares the synchronisers' first stages (92 pins), so that the
  ingest FIFO's ``write_gray`` paths are repaired there. On this run's
  first global route the session then put three
  ``sg13g2_dlygate4sd3_1`` (2.6 ns at the slow corner) on the paths from
  the clock generator's ``flash_phase[0]`` into the column sequencers, for
  capture misses of at most 0.09 ns, and func setup on the estimate fell
  from +0.32 to -0.55 ns on 118 endpoints: capture's pulse comes once in
  four test clock periods, so the repair sees some 30 ns of setup slack on
  every path. A session before it now lists the nets whose driver has
  under 1.0 ns of func setup slack at the slow corner
  (``flow/func_setup_guard.tcl``), and the capture session keeps them
  untouched and repairs with buffers alone (G24).

The run
-------

``make signoff`` in a clean clone at 12 flow threads, from an empty build
folder, started on commit d9e73e4 at 00:21 UTC on 2026-12-23. At its global
route it had taken 97f9262 (the capacitance margin), pulled before that
stage began; the stages before it are the same in every commit of this
run. Its first detailed route was stopped after the global route's report
showed func setup at -0.55 ns (G24), and the run was restarted at global
route on 44e1194, the stages before it taken from the same build folder
since their inputs had not changed. The figures below are those of
44e1194. The next commit, 8d991bc, changes the slew margin at global
route (G25) and was not taken through a route in this run.

Tree stage (``4_1_cts.log``): the tree and the group balance are those of
the twelfth run (the means after the balance 3.2406, 3.2730, 3.2566 and
3.2141 ns, 58.9 ps apart), with the ingest clock pad's buffer at
(1510.0, 2515.0) um.

Global route (``5_1_grt_slow.log``, ``5_1_grt_func_guard.log`` and the
three fast-corner hold logs)::

   no overflow, 9,529,293 um
   before repair on global-route parasitics:  worst slack max -2.01
   after design repair:                       -1.19   (3,407 buffers in 3,123 nets, 73 resized)
   after setup repair:                        +0.26   (161 buffers, 159 resized)
   after the second design repair:            +0.32   (96 buffers in 286 nets)
   SRAM inputs given a buffer in front of the pin: 331
   group mean arrivals before the balance (ns): 0 3.1708 1 3.2024 2 3.1859 3 3.1015
   balance buffers 0 0 1 0 2 0 3 1, 31.7 ps apart expected
   group mean arrivals after the balance (ns):  0 3.1708 1 3.2024 2 3.1859 3 3.2045
   after hold repair at the slow corner:      worst slack min 0.11
   fast corner, func:    188 hold buffers, worst slack min 0.20
   fast corner, shift:   229 hold buffers, worst slack min 0.20
   func setup guard: 2535 nets under 1.0 ns of setup slack
   fast corner, capture:  57 hold buffers, worst slack min 0.20 (723 ingest and
                          SPI registers cut, 92 first-stage pins kept)

The stage's report (``5_1_grt_paths.txt``) read func setup at the slow
corner +0.318 ns after the fast-corner sessions. On the first global route
of this run, before the guard, the same report read -0.552 ns on 118
endpoints, all from the clock generator into the column sequencers (G24).
On the saved database no SRAM input stands over 400 um from its driver,
and the worst SRAM input reads 0.487 ns of slew on the estimate (page
buffer 3's ``A_DIN[34]``, an ``sg13g2_o21ai_1`` 52 um away).

Detailed route (``5_2_route.log``): the first pass ended with no violation;
the antenna rounds found 829, 43, 7, 1, 1 and 1 nets over the ratio before
them and none after the sixth; 8,368 mm of wire and 576,691 vias. The
route with its antenna rounds took 64 minutes (about two hours in the
twelfth run). The whole ``make signoff`` of the restart, from the global
route to the own checks, took 145 min 49 s.

Sign-off
--------

The ``make signoff`` of this run judged the chip against the twelfth
run's pending list and recorded figures. It ended::

   SIGNOFF FAIL lamphun (not signed off): 26 passed; failed: slack, record;
   open: routing, electrical; not applicable: frozen, rebuilt, levels, faults

slack failing only on its pending row, under which nothing failed any
more, and the record check only on ``cell_area_um2`` (1.1843e+06 um2
against the recorded 1.1302e+06). With ``signoff/pending`` brought to the
run's misses, ``signoff run signoff/lamphun.toml --record -j 6`` on the
same build folder wrote ``runs/signoff.csv`` and ended::

   SIGNOFF OPEN lamphun (not signed off): 27 passed; open: routing,
   electrical; not applicable: frozen, rebuilt, levels, faults, record

The electrical items that fail::

   fail slew/func/slow_1p08V_125C: 3 pins over; worst _098375_/C 2.781 ns (at most 2.507),
        ANTENNA_236/A 2.781 ns (at most 2.507) (and _098356_/Y 2.777 ns)
   fail capacitance/func/slow_1p08V_125C: 48 pins over; worst u_pad_fl_io0_0/pad 1.039e+04 fF (at most 1e+04)
   fail capacitance/func/typ_1p20V_25C and fast_1p32V_m40C: the same 48 pads (10.37 and 10.36 pF)
   (the same slew and capacitance items in shift and capture)

The three slew pins are one net: an ``sg13g2_nand3_1`` (``_098356_``) at
(1120, 1688) um drives a ``nand4_1`` and an antenna diode at (1120,
1215) um, 472 um south, in column sequencer 1's logic. The global route's
estimate read the net at 0.107 pF and the pin at 1.49 ns, inside the 1.5 ns
that the 40% slew margin allows; extracted it is 0.203 pF and 2.78 ns
(G25). The register outputs over their capacitance limit in the twelfth
run are within it (G23).

The worst paths of each mode, setup at the slow corner and hold at the
fast one, from the timing reports of the run's ``make signoff``
(``sta.tsv``)::

   func     setup  +0.342  parity_acc[0] SRAM A_DOUT[22] to its rdata[22]
                   +0.386  parity_acc[2] SRAM A_DOUT[13] to its rdata[13]
                   +0.392  parity_acc[2] SRAM A_DOUT[9] to its rdata[9]
            hold   +0.140  sequencer 2 flip_index[5] to page buffer 2's A_BM[0]
                   +0.148  sequencer 2 state[0] to walk[0]
                   +0.149  sequencer 2 step[5] to walk[2]
   shift    setup  +2.435  stripe_manager fill_stripe[1] to page buffer 1's A_ADDR[4]
            hold   +0.140  sequencer 2 flip_index[5] to page buffer 2's A_BM[0]
                   +0.146  ingest_deframer nibble[2] to bad_map 1's rdata[28] SCD
   capture  setup  +2.422  spi_port bit_count[4] to shift_out[6]
            hold   +0.084  spi_port write_hold[22] to reg_address[6]
                   +0.099  spi_port write_hold[9] to reg_write_data[9]
                   +0.100  spi_port write_hold[13] to reg_write_data[13]

Setup and hold pass in every mode at every corner: setup +0.342 ns in
func at the slow corner, hold +0.084 ns in capture at the fast corner. The
ingest FIFO's ``write_gray`` paths into their synchronisers pass in
capture (G21).

Every other check of the command passed: DRC (no marker of the kit's
deck outside the pad cells), LVS, antenna, the clocks (73.4 ps worst
register clock slew), IR (5.04 mV, 0.42%, at 148 mW), and the constraint
checks. Routing's ``top_layer`` item stays a ``tool:`` row.

The project's own checks
------------------------

Run by that ``make signoff`` on the same build folder, all but one passed:
scan shift through all eight chains and the reset check; hold buffers
3.42% of cell area; shift IR 3.75 mV (VDD) and 3.80 mV (VSS), 0.32%; no
routed signal or clock wire above Metal5 (69,111 nets); 23 detoured nets
(18.9 mm of excess wire); and the group clock balance::

   group   flops    min_ps   mean_ps    max_ps       (slow corner)
   0        1538    3011.6    3131.7    3297.9
   1        1891    3033.8    3172.4    3469.6
   2        1873    3047.0    3146.7    3555.3
   3        1124    3113.6    3158.4    3279.3
   spread of group means 40.7 ps, limit 100 ps (the specification's group balance)

and 33.6 ps at the typical corner, 26.7 ps at the fast one.

**Utilization fails**: 55.95% of the core less the keep-out, against the
requirements' 53% with the project's 2 points (54.76% in the twelfth run).
The cell area grew by 54,165 um2, 46,679 um2 of it in 1,979 more
``sg13g2_buf_8`` (2,332 to 4,311), which the design repair at global route
chose for the capacitance margin (3,407 buffers in its first pass against
1,301); the 331 SRAM input buffers (``sg13g2_buf_4``) add about 4,000 um2.

The routed chip with the units in colour is ``runs/routed.png``
(``make flow-image FLOW_IMAGE_STAGE=6_final FLOW_IMAGE_VIEW=units``).

Trials after the run
--------------------

On this run's database before its first design repair at global route
(``5_1_grt_plain.odb``), each in a session of its own at the margins of
8d991bc (60% on slew, 55% on capacitance), with the same incremental route
after it::

   buffers as the flow picks them:          4,381 buffers in 3,291 nets, +94,224 um2
   sg13g2_buf_8 and buf_16 not used:        4,355 buffers in 3,291 nets, +62,203 um2
   (both: 2,869 slew and 2,487 capacitance pins found, 534 cells resized,
   setup -1.19 and -1.20 ns on the estimate before the setup repair; a
   second pass found 131 and 92 slew pins)

Without the two largest buffers the repair costs a third less area, about
0.7 points of utilization. On the same database 5,066 nets have a load
over 400 um from their driver, 3,497 of them driven by a size-1 cell, so a
repair of the long nets alone would put about as many buffers. Neither is
in the flow yet (G26).

Against the twelfth run
-----------------------

The slack check passes: setup +0.34 ns (+0.38), hold +0.084 ns at the
fast corner in capture (-0.065). The five slew pins at SRAM address pins
and the ingest clock pad are gone, and so are the three register outputs
over their capacitance; one weak-cell net is over the slew limit instead
(G25). The group means stand 40.7 ps apart at the slow corner (66.3 ps),
and the route took 64 minutes against about two hours. Utilization went
over the project's band (55.95%, G26). What is left: the one slew net, the
pads' load, utilization, and the ``top_layer`` row. The next steps: a
slew margin that covers the routed load's growth (8d991bc, 60%, not yet
routed), and design repairs at global route that buffer with the smallest
cell that meets the margin, or repair only long nets, so that the cell
area goes back under the band.

Two figures behind the margins
------------------------------

Of the twelfth run's three register outputs over 0.3 pF (review case G23),
one was routed 1,292 um on a pin box of 580 um.

The 60% slew margin of 8d991bc (G25) was tried on this run's global-route
database before it went into the flow. It put 528 buffers on 592 nets,
resized 104 cells, took the pin of the weak-cell net to 0.09 ns and left
setup on the estimate at +0.32 ns. The fourteenth run was the first to take
it through a route.
