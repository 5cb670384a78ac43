Hand-off views of the fourth chip
=================================

``make handoff-views FLOW_VARIANT=base`` built the hand-off folder from the
fourth sign-off run's database (``runs/fourth_signoff.rst``) at commit
0ff30e3 with the SPEF scaling of the commit that follows it, in 5 minutes at
3 threads. This chip is not signed off, so the folder is a trial of the
views and their read-back, not the release.

The folder holds the GDS with seal ring and fill (227 MB), the abstract LEF,
Liberty and SPEF at the slow, typical and fast corners, each written in an
OpenROAD session of its own, the scan-inserted netlist (65,508 instances),
the SDC of ``func``, ``shift`` and ``capture`` with ``chip.sdc`` (checked
equal to what the sign-off run read), the scan chain map with group and
slot, the recording IR result of the sign-off run and the shift IR result of
``make check-shift-ir``, a manifest and ``readback.txt``.

The kit's extraction rules hold one model, so each corner's SPEF carries the
capacitance unit that sign-off uses (1.12 pF slow, 1 typical, 0.88 fast).
The first build wrote all three at 1 pF, and the slow read-back then gave
-1.76 ns of setup in ``func`` against sign-off's -2.46 ns.

Read-back
---------

Twelve reads, none failed. LEF and Liberty went into OpenROAD, the netlist
with each corner's SPEF and each mode's SDC into OpenSTA::

   == abstract and Liberty, slow corner (OpenROAD)
   link_design handoff_top: u_lamphun of lamphun, class BLOCK, 2900.00 x 2900.00 um
   abstract: 81 signal pins, supplies IOVDD IOVSS VDD VSS; Liberty cell lamphun_slow/lamphun: 81 pins on the instance
   arcs from clk: 6 values, largest 7.240 ns
   timing groups: 36 on 16 pins; pins without one: fl_ale fl_ce_n[0] ... test_mode
   == netlist, SPEF slow, SDC func (OpenSTA)
   read_spef lamphun_slow.spef: Found 1099 unannotated drivers. Found 0 partially unannotated drivers.
   tns max -1178.176
   wns max -2.567

=========== ============ ============ ============
corner      func         shift        capture
=========== ============ ============ ============
slow setup  -2.567 ns    -0.185 ns    0
slow hold   -0.028 ns    -0.052 ns    -0.088 ns
typ hold    -0.125 ns    -0.171 ns    -0.215 ns
fast hold   -0.158 ns    -0.302 ns    -0.294 ns
=========== ============ ============ ============

These are plain OpenSTA figures without sign-off's 5% derates, so they
differ from the sign-off run's by up to a few tens of picoseconds.

What the views lack
-------------------

- The Liberty models hold timing groups on 16 of the 81 signal pins.
  OpenROAD's ``write_timing_model`` gives the flash pins, timed against the
  forwarded strobes' generated clocks, and the test pins no arc. The
  read-back lists them and does not fail on them.
- Each SPEF read reports 1,099 drivers without parasitics; they were not
  identified.
