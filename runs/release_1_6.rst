Release 1.6: the core ring's TopMetal2 lines 5.0 um apart
=========================================================

Release 1.6 is release 1.5 (``release_1_5.rst``) with the core ring's two
TopMetal2 lines 5.0 um apart. No RTL, patch, constraint or other flow
stage changed.

The rule
--------

The core ring is two 18 um lines, VDD outside, from 8 um outside the core:
TopMetal2 along the south and north edges, TopMetal1 along the west and
east. In release 1.5 both layers' lines lay 4.0 um apart. The kit's
recommended rule TM2.bR asks 5.0 um of space beside a TopMetal2 line wider
than 5.0 um where the lines run side by side for more than 50 um, so the
south and north gaps broke it, each along the whole ring: one marker each,
centred at x = 1,449.84 um, y = 350.00 and 2,553.04 um. TopMetal1 has no
such rule.

The sign-off DRC passed on that layout. The kit's deck writes TM2.bR as one
separation check of all TopMetal2 against its wide part, and KLayout skips
an edge that lies on the other layer's outline. A wide line's edges lie on
the wide part's, so that form sees a thin line beside a wide one and never
two wide lines side by side. Run by hand with the recommended rules on
(``run_drc.py --table=topmetal2``), the kit's deck gave TM2.bR no marker
on two 18 um lines 4.0 um apart, nor on the power-grid stage's GDS with
the 4.0 um ring.

The check
---------

``make check-tm2-wide-space`` runs ``scripts/layout_checks/tm2_wide_space.drc``
on the chip's GDS. It takes the wide part as the kit does (TopMetal2 sized
down and up by 2.5 um), checks the wide part against itself and all
TopMetal2 against the wide part, each at 5.0 um over a projection of more
than 50 um, and fails on any marker. It is one of ``make signoff``'s own
checks. ``make check-tm2-wide-space-fault``, in ``make test`` and so in CI,
writes two small layouts: two 18 um lines 4.0 um apart, on which the check
fails with 1 marker, and the same lines 5.0 um apart with a 3.2 um line
5.0 um beside one, on which it passes.

Run by hand on the GDS of the power-grid stage (``2_4_pdn``, streamed
without fill), the check failed on the ring of release 1.5's
``flow/pdn.tcl`` with exactly the two markers above, (347.32, 348.00) to
(2,552.36, 352.00) and (347.32, 2,551.04) to (2,552.36, 2,555.04), and
passed on this release's.

The ring
--------

``flow/pdn.tcl`` now gives the ring ``-spacings {5.0 4.0}``: 5.0 um between
the TopMetal2 lines, 4.0 um between the TopMetal1 lines. The outer VDD
line along the south and north edges moves 1 um outward, to y = 329.0 to
347.0 um and 2,556.04 to 2,574.04 um, 9.0 and 5.96 um from the pads'
inner edges. The ring reaches 49 um outside the core on the south and
north (58.0 and 54.96 um to the pads) and 48 um on the west and east, as
before.

A first cut, 2bf7b7d, gave both layers 5.0 um. Its layout, from the same
detailed placement, routed differently: the west and east TopMetal1 lines
moved 1 um outward, and with them the via stacks that join the Metal1
rails to the ring, between which the pad wires run on Metal2 to Metal5.
Its sign-off (``make signoff SIGNOFF_ARGS=--record`` on a clean clone at
0703b51, which adds the check) ended SIGNOFF OPEN with 26 checks passing
and every own check passing, the TM2.bR check among them, but the flash
read capture fell to -0.431 ns on 13 endpoints, 2.276 ns in all, against
-0.307 ns on 5 in release 1.5: RE# reached its pin at 9.643 ns of clock
network against 9.482 ns. The TopMetal1 lines went back to 4.0 um (85c7afd),
so that nothing on Metal2 to Metal5 moves.

The layout
----------

``make flow-final flow-gds`` in a clean clone of 85c7afd at 12 flow
threads, 67 minutes. Synthesis to the power grid came from another build
folder's stages of the same files, and the flow ran from global placement.
The logs of detailed placement, the tree, hold repair and test hold are,
but for times and paths, line for line those of the 2bf7b7d run, and global route gave the core clock +0.365 ns and the flash
read capture -0.758 ns on the estimate, release 1.5's figures. The detailed
route ended with no violation, 531,756 vias as in release 1.5, and the
layout picture drawn from the final database (``routed.png``) is byte for
byte release 1.5's.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the build's clone at 85c7afd
(sign-off 40 minutes, beside the gate-level end-of-block run)::

   OPEN  electrical   19 of 28 items passed
   OPEN  slack        50 of 51 items passed
   PASS  drc          3 of 3 items passed
   OPEN  routing      6 of 7 items passed
   PASS  lvs          27 of 27 items passed
   SIGNOFF OPEN lamphun (not signed off): 26 passed; open: routing, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every figure that the run wrote into ``signoff.csv`` equals release 1.5's,
and the file did not change. So do those that release 1.5's record gives:
71,044
placed cells, 1,125,959 um2 of cells, 5,967,038 um of wire, 531,756 vias,
setup -0.307 ns at the slow corner on 5 endpoints (0.892 ns in all),
core clock met at every corner, hold +0.116, +0.118 and +0.050 ns in
func, shift and capture at the fast corner, clock slew at most 146.0 ps,
134.9 mW and 4.35 mV of IR drop. Open are the flash read capture, the
pads' load and routing's ``top_layer`` item, which names the same 81 pad
nets (a ``tool:`` row). The mutant check caught 27 of 30 and 18 of 20, the
same survivors, and coverage stands at 98.3% of lines and 96.1% of
branches. DRC and LVS are clean.

Own checks
----------

Every own check of ``make signoff`` passed on this build, with release
1.5's figures: scan (8 chains of 939 to 949 flops, the same map as release
1.5's, shift at gate level), reset, hold buffers (4.86%), group balance
(38.6, 37.8 and 31.1 ps), utilization (54.66%), shift IR (3.41 and
3.49 mV), routing layers, TM2.bR (no marker among 6,920 TopMetal2
polygons and 160 wide parts), detours (8 nets, against 40), the end of a
block, ``fail_columns`` on the RTL and on the routed netlist, ECO 2's six
runs and ECO 3's run on the RTL, the same seven runs and the idle map read
on the routed netlist (``make check-runs-gates``), the idle map read on
the RTL and both proofs. ``make signoff`` ended after 78 minutes with
no own check failed.

In this run and in the 2bf7b7d run's, the TM2.bR check printed its
result but wrote no marker report: KLayout took the relative report path from the GDS's folder and
failed to save it, without changing its exit status. The script now makes
the path absolute, and ``make check-tm2-wide-space`` fails when no report
is there; run by hand with the former script it failed so ("FAIL no marker
report"), and with the present one on this build's GDS it passed with its
report written (no marker).

``make check-end-of-block-gates``, outside ``make signoff``, passed on
this release's routed netlist (``+test=end_of_block`` in 2,042 s, beside
the sign-off run).

Hand-off
--------

``make handoff-views`` wrote the views from this build folder after its
sign-off, with its own shift IR run: all 12 reads back passed, and the
Liberty models time 79 of the 81 signal pins. The flash pins' worst
slacks in func read back as release 1.5's: -0.366 ns into the chip at the
slow corner (``fl_io1[2]``), +2.049 ns of hold into the chip, +1.245 ns of
setup and +2.833 ns of hold out of it (``doc/integration.rst``).

Open and unchecked
------------------

- The flash read capture at tREA 16 ns, the pads' load and routing's
  ``top_layer`` item are open (``signoff/pending``).
- The TM2.bR check reads TopMetal2's drawing layer (134/0), as the kit's
  deck does; the fill's own layer is held to its rules by the sign-off
  DRC. The kit's other recommended rules, MIM.gR and Pad.fR, are not run
  by a check of the project: the chip has no MIM, and the sign-off DRC
  notes Pad.fR's markers where the kit's bond pad meets its I/O cell.
- The open items of release 1.5 stand (``release_1_5.rst``).
