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

Flash pins in the timing models
===============================

On the fifteenth run's database (``runs/fifteenth_signoff.rst``) the Liberty
models still held timing groups on 16 of the 81 signal pins. None of the 60
flash pins had an arc to a clock that the integrator sees, and neither had
the playback data pins. We read OpenSTA's model writer
(``write_timing_model``, ``search/MakeTimingModel.cc``) and its debug output
to find out why, and found three causes.

The writer hangs a setup, hold or clock-to-output arc on the pins of the
clock that captures or launches the path. When that clock is defined inside
the chip there is no such pin, and the arc is dropped without a warning. In
``func`` the flash domain runs on ``clk_flash`` and the playback domain on
``clk_playback``, both generated at the output of their clock gates. The
writer's debug output (``sta::set_debug make_timing_model 2``) shows the
margins that it found and then dropped::

   make_timing_model: fl_rb_n ^ setup -> clock clk_flash ^ -2.162
   make_timing_model: rst_n ^ setup -> clock clk_flash ^ -0.623
   make_timing_model: rst_n ^ setup -> clock clk_playback ^ 0.478

The forwarded clocks ``clk_flash_we``, ``clk_flash_re`` and
``clk_playback_out`` are defined at the output pins themselves, so
``fl_we_n``, ``fl_re_n`` and ``pb_clk`` had arcs whose related pin was the
pin itself, which an integrator cannot use.

The writer also takes only ports whose direction is input or output
(``isInput()`` and ``isOutput()``, which exclude bidirectional ports), so it
never visits the 48 ``fl_io`` pins and prints nothing about them at any
debug level. Finally, ``test_mode`` and ``scan_en`` are held at 0 by case
analysis in ``func``, so no path starts at them. They are timed by the
``shift`` and ``capture`` constraints and have no arc in a model of
``func``.

Fix
---

``constraints/handoff/func_model.sdc`` is read by ``flow/handoff.tcl``
alone. It is ``func`` without the divided and forwarded clocks and without
the stop of ``clk_core`` at the domain multiplexers, so ``clk_core`` reaches
the flash and playback flops through their gates, and the strobe and the
toggle become data launched by ``clk_core``. Every flash and playback pin is
then timed against ``clk``. The file leaves out the port delays, which the
writer sets aside anyway, and cuts the paths to the scan data inputs, which
carry no data with ``scan_en`` at 0, because the writer keeps the largest
margin of all paths from a pin. It lies in a folder of its own, since the
flow's floorplan stamp hashes ``constraints/*.sdc``.

For the bidirectional pins every corner now has two OpenROAD sessions. The
first writes the SPEF and, at the slow corner, the abstract, then declares
the ``fl_io`` ports as outputs (``dbBTerm setIoType``) and writes a model.
The second reads that SPEF back, declares them as inputs and writes another.
The script merges the two, with the ``fl_io`` pins' clock-to-output arcs
from the first and their setup and hold arcs from the second, and fails if
the models differ anywhere else. A second direction within one session,
after ``sta::network_changed`` and a second ``read_spef``, gave a model
without the clock tree arcs of ``clk``, so we did not use it. The writer
orders a pin's timing groups differently from one session to the next, so
the merge compares them as sets.

Result
------

``make handoff-views FLOW_THREADS=4`` at commit 701a372 ran on the fifteenth
run's database, GDS, sign-off run and shift IR, linked into an empty build
folder. It took 7 min 39 s, of which the six view sessions took 61 and 41 s
(slow), 49 and 38 s (typical) and 39 and 38 s (fast). The twelve reads
passed, the SPEF files equal those of the fifteenth run apart from their
date line, and the nine timing reads give the same slacks as before::

   arcs from clk: 662 values, largest 9.710 ns
   timing groups: 194 on 79 pins; pins without one: scan_en test_mode
   lamphun_slow.lib: 194 timing groups, the 48 bidirectional pins' from both passes

======================================== ======================== ========================
every corner                             before                   after
======================================== ======================== ========================
signal pins with a timing group          16 of 81                 79 of 81
timing groups                            36                       194
flash pins timed against ``clk``         0 of 60                  60 of 60
playback pins timed against ``clk``      0 of 6                   6 of 6
``rst_n`` setup to ``clk``, slow         -0.176 ns                +0.478 ns
``clk`` min clock tree path, slow        -2.445 and -2.335 ns     +1.792 and +1.902 ns
======================================== ======================== ========================

The ``rst_n`` arc now includes the flash and playback reset synchronisers.
The old minimum clock tree values were negative, which no clock tree can be,
and came from the generated clocks.

We compared three arcs of the slow model with ``report_checks`` on the
database with the slow SPEF and ``constraints/func.sdc``, once as sign-off
reads it and once after ``unset_timing_derate``, since the writer sets the
derates aside. The setup value of a model is the data delay from the pin,
less the capture clock's latency from ``clk``, plus the flop's setup time.
The hold value is the latency, less the data delay, plus the hold time.

============================================== ========== ================= =================
arc                                            model      func, no derates  func, derated
============================================== ========== ================= =================
``clk`` rise to ``fl_ale`` rise, 10 pF         10.078 ns  10.078 ns         10.582 ns
``fl_io0[0]`` rise, setup to ``clk`` rise      -1.569 ns  -1.568 ns         -1.387 ns
``fl_io0[0]`` rise, hold to ``clk`` rise       2.229 ns   2.229 ns          2.391 ns
============================================== ========== ================= =================

The ``fl_ale`` path starts at the flash reset synchroniser
(``u_sync_rst_flash``), and the ``fl_io0[0]`` paths end at
``u_flash_bus.op_fail[0]`` (setup) and ``u_flash_bus.rx_data[0]`` (hold).
Some lines of the report without derates::

   10.000    2.439    4.415   10.078 ^ u_pad_fl_ale/pad (sg13g2_IOPadOut30mA)
            0.133    0.000   14.805 ^ u_core.u_flash_bus.op_fail[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
            0.048    0.000   28.204 ^ u_core.u_flash_bus.op_fail[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                    -0.352   27.602   library setup time

What the models cannot say
--------------------------

- The arcs are taken from the ``clk`` edge on which the flash gate passes.
  The model cannot say that the flash domain takes one edge in three or
  that each bus value is held three core cycles, so timing the model at
  118 MHz in a single cycle over-constrains these pins by two core periods.
- The writer gives the late clock-to-output only, so output hold at the
  flash cannot be checked from the model.
- The models carry no on-chip variation, which puts the sign-off figures up
  to 5% above them.
- The ``fl_io`` output tables end at 10 pF, where the pad's own table ends,
  which is also the board load.
- Only slow-corner arcs were compared with ``report_checks``. The typical
  and fast models were read back but not compared.
