Static IR in scan shift
=======================

The core grid is fed from four VDD and four VSS pads, a pair near the middle
of each side. Each pad joins its core ring by one 24 um strap, and the rows'
Metal1 rails reach a TopMetal1 and TopMetal2 mesh of 3.2 um stripes at
50.4 um inside an 18 um ring. The specification allows 2% static drop per
rail at 1.25 times the power of scan shift and, separately, of sustained
recording. Sign-off judges the recording case with the workload's activity.
Our own check judges shift and shows the recording case beside it as an
estimate. It is run with ``make check-shift-ir ODB=...``.

Method
------

``power.tcl`` finds the power of every standard cell and macro with OpenSTA
at the typical corner (1.2 V, 25 C), in the mode's constraints with
propagated clocks and placement parasitics. The activity is vectorless:

============ ====================================================================
case         activity
============ ====================================================================
shift        every scan flop output and every scan input (``fl_io4``) changes 0.5
             times per 40 ns shift cycle, the other inputs are held, the clocks
             are those of the shift constraints (four 25 MHz group pulses, the
             100 MHz test clock at the stagger generator)
recording    every register output changes 0.1 times per cycle of its own clock
             and every input 0.1 times per core cycle, with ``test_mode``,
             ``scan_en`` and ``rst_n`` held
============ ====================================================================

The logic between registers takes the activity that OpenSTA propagates from
them, glitches aside. Recording moves one 32-bit word in about twelve core
cycles, so 0.1 is a busy average and only an estimate of the workload.

``ir.tcl`` then runs OpenROAD's static analysis (``analyze_power_grid``) with
each instance's power given by ``set_pdnsim_inst_power`` at 1.25 times, in a
session that reads no Liberty, so the analysis does no power calculation of
its own. Pads, bond pads and the bond pads' pins leave the supply nets in
that session, so the pads' own current is left out and only the eight feeds
supply the grid. Each feed is where a pad's strap covers the pad's own supply
pin, found from the pad instance, its pin shapes and the net's special wires.
The check fails when a pad or strap is missing, when a supply pin of a cell
is not on its net, when the analysed power differs from the given power by
more than 1%, or when a feed gives the grid no source node.

Two problems of the tools were met on the way.

* ``report_power`` in ``func`` stops with a segmentation fault in
  ``sta::Power::findActivity``, called from ``evalBddDuty`` while the
  activity is propagated. Setting the activity of the output pins of half
  the cell types at a time, and halving again, showed the ``sg13g2_mux2_2``
  clock multiplexers as the cause, some of whose arcs the constraints
  disable. Their outputs now get
  the activity of the clock that they carry, and the crash is gone. The
  flow's ``analyze_power_grid`` computes its power through the same
  function. Note also that
  ``set_power_activity -activity -clock`` takes the period of a generated
  clock's source (10 ns for the 40 ns shift clocks), so the scripts give
  densities per ns instead.
* The database keeps the flow's ``set_layer_rc`` values as its layer
  resistances (Metal1 1.37 ohm per square against the kit's 0.135, Via1 to
  Via4 2 ohm per cut against 20, TopVia1 and TopVia2 0.4 and 0.22 against
  4 and 2.2). ``ir.tcl`` puts the kit's tech LEF values back before the
  analysis, as sign-off does. On this grid the two sets give nearly the same
  drop in shift (on the 22:58 database, VDD 3.11 mV with the flow's values
  and VSS 2.99 mV).

Results
-------

Scripts at commit 6a90045. The routed database did not exist yet, so the
runs used two hold-repaired databases of the base variant (``4_3_hold``),
both from the synthesis of RTL 0e2de76: one written at 22:58 with the flow
of commit 43045c9, and one at 23:24 with the flow just after 6a90045, whose
bad-block bitmap pair moved east. Drops are at 1.25 times the power. The
limit is 24 mV (2% of 1.2 V), which is the specification's 1.6% at the
measured power.

======== ========= ======== ======== ======== ======================================= ========
database case      power    VDD drop VSS drop worst instances                         result
======== ========= ======== ======== ======== ======================================= ========
22:58    shift     52.5 mW  3.12 mV  3.19 mV  ``clkbuf_1_1__f_core_clk`` (1258, 1455) pass
22:58    recording 140.1 mW 8.04 mV  8.44 mV  tree leaves (1440, 1311), (1520, 1308)  estimate
23:24    shift     51.4 mW  3.15 mV  3.27 mV  tree roots (1533, 1636), (1216, 1528)   pass
23:24    recording 138.2 mW 8.00 mV  8.34 mV  tree leaves (1325, 1531), (1334, 1490)  estimate
======== ========= ======== ======== ======== ======================================= ========

In shift that is 0.26% and 0.27% of 1.2 V, and in the recording estimate
0.67% and 0.70%. The shift power of the 23:24 database splits into 19.0 mW
in registers, 12.0 mW in logic, 11.4 mW in the clock trees and 9.0 mW in the
SRAMs. The worst instances sit in the clock trees near the middle of the
core, the farthest point from all four pad pairs. Each run took 5 minutes
for both cases on two threads.

The feeds, as ``layer, x, y`` in um on each net's strap:

=== =================== ========= ======= =======
net pad                 layer     x       y
=== =================== ========= ======= =======
VDD ``u_pad_vdd_west``  TopMetal2 290.25  1316.00
VDD ``u_pad_vdd_south`` TopMetal2 1295.00 290.25
VDD ``u_pad_vdd_east``  TopMetal2 2549.75 1311.00
VDD ``u_pad_vdd_north`` TopMetal2 1239.00 2549.75
VSS ``u_pad_vss_west``  TopMetal2 310.00  1421.00
VSS ``u_pad_vss_south`` TopMetal1 1420.00 310.00
VSS ``u_pad_vss_east``  TopMetal2 2530.00 1421.00
VSS ``u_pad_vss_north`` TopMetal1 1369.50 2530.00
=== =================== ========= ======= =======

With the west pair's straps removed from the 22:58 database
(``make check-layout-faults``) the check fails on the missing feeds, and the
drop with three pairs rises to 4.11 mV on VDD and 4.58 mV on VSS.

Not checked
-----------

* The activity of a gate-level shift simulation. The figures rest on the
  vectorless activity above, not on a simulated pattern.
* The routed database with extracted parasitics, fill and antenna cells.
  The grid is complete from the power grid stage, so only the power moves,
  by the wire load of the routing.
* Pads, bond wires and the package. The feeds are ideal sources at the pads'
  pins.
* Current density, and corners other than the typical one.
