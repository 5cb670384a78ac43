Global route trials after the first sign-off
============================================

The first sign-off run (``first_signoff.rst``) missed setup by 6.09 ns, and
its worst nets were routed far longer than the distance between their
pins. Two trials from the macro stage to global route looked for the cause
and a cure, side by side at seven threads each, from the synthesized
netlist of commit 88cbf40.

Detours on the first chip
-------------------------

On the routed database of the first sign-off run, 378 signal nets were
routed more than twice their pin box plus 300 um, 578 mm of wire in excess
of their boxes. The worst was ``u_core.parity_acc_rdata[102]``, 5.0 mm for a
box of 1.4 mm. The global route already had the detours: net ``_078349_``,
whose two pins are 0.53 mm apart east of the bitmap pair, had 3.55 mm of
guides reaching 1,000 um west of both pins, and the router followed them
with 2.78 mm of wire. Its driver, a ``sg13g2_nand3_1``, then saw 543 fF.
The detoured nets cross the middle of the core between the north pairs,
the bitmap pair and the centre, where the guides fill 50 to 72% of the
Metal3 and Metal5 tracks. A macro leaves no vertical track over it, and its
channel opens only at its two ends.

Trials
------

Both trials had the clock generator's site at the core centre (16 clock
multiplexers within 25 to 31 um of it, where the first chip had the group 3
multiplexer 480 um away), ``repair_design`` at placement with slew and
capacitance margins of 30% and a maximum wire length of 500 um, and the
global router's 10% most critical nets routed first.

===== ============================================ ============ ========= ========== ========== ===========
trial floorplan                                    area at GRT  overflow  WNS (ns)   TNS (ns)   GRT runtime
===== ============================================ ============ ========= ========== ========== ===========
va    as the first chip                            2,478,403    655       -10.57     -2,946     29 min
vb    north-east pair moved under the keep-out     2,513,708    81,216    -10.10     -4,158     54 min
===== ============================================ ============ ========= ========== ========== ===========

Timing is on the global route's parasitics at the slow corner. The first
chip's global route had 89 of overflow and -4.39 ns on the same settings
without the three changes.

The 500 um wire limit added 7,381 buffers at placement and took utilization
to about 55%, the edge of the band of ``make check-utilization``. The worst
path of va runs inside the stripe manager through a ``sg13g2_nand4_1`` that
drives 589 fF: its two pins lie 140 um apart above and below bitmap
accumulator 1, and its guides are 4.19 mm long. Moving the north-east pair
under the keep-out (vb) opened that pair's channel to the east, but it
walled off the vertical routes between the bitmap pair and the north edge,
and the overflow grew a hundredfold.

Decision
--------

The floorplan stays as it was. The clock generator's site at the centre is
kept, and the wire limit, the margins and the critical-net option are
dropped, since together they made the global route worse. The long nets are
left to the ECO stage, which repairs slew, capacitance and setup on the
extracted routed database and moves only the cells that it adds or
resizes.
