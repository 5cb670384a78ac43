ECO 1: FAIL_COLUMNS
===================

ECO 1 adds the register ``FAIL_COLUMNS`` at 0x13 (interface page,
Registers) to release 1.1's routed database. The frozen RTL and flow stay
as they are, so ``make`` still rebuilds release 1.1, and ``make signoff``
then builds the ECO level on it (``eco/eco.mk``) and judges it with
``signoff/eco1.toml``. The ECO's database is release 1.2.

The change
----------

``eco/fail_columns.patch`` changes three RTL files, in a copy that
``make eco-src`` makes in ``build/eco/src``:

- ``register_file`` holds bits 5:0 (W1C, and a failure wins over a
  clearing write in the same cycle) and bits 10:8 (the highest-numbered
  column of the latest failure), cleared by ``rst_n`` alone, and reads them
  at 0x13;
- ``stripe_manager`` registers the columns of each failed program status
  (``program_fail_columns``) beside ``irq_program_fail``, so that
  ``FAIL_COLUMNS`` is set in the same cycle as ``IRQ_STATUS`` bit 3. The
  first cut drove them straight from the failure response, one cycle
  early, and the testbench's new run caught it;
- ``lamphun_core`` joins the two.

``eco/fail_columns_tb.patch`` adds the testbench run
``+test=fail_columns``, written from the interface page
(``doc/test_plan.rst``).

The patch
---------

``eco/patch.py`` compares release 1.1's final netlist with the patched RTL,
synthesised with the same ORFS settings (flow variant ``eco``). Registers
and pads keep their names through the flow, while gates and nets do not,
so both netlists are simulated on the same 8,192 random register and pad
values, and every net gets a signature of its function.

- Five registers that synthesis merged under other names (in the flash
  bus engine) are paired by their next state.
- 15 registers are new: ``fail_columns[5:0]``, ``fail_latest[2:0]`` and
  ``program_fail_columns[5:0]``. Their fan-in cones are copied down to nets
  whose function the routed netlist already has.
- Nine registers have a new next state: bits 0 to 5 and 8 to 10 of the SPI
  port's ``read_hold``, which now also reads 0x13. Each keeps its old
  logic, ORed by an ``a21o`` with a term of the new netlist that covers the
  added cases, so the read multiplexer is not copied. Copying the whole
  fan-in of these registers took 647 gates in a first trial.
- A signal is tapped only from its copies within two gates of its
  shallowest one, buffers not counted. Without that rule the patch took
  ``response_2`` from an equal net 14 gates deep in the stripe manager,
  and a new register behind it missed setup by 1.15 ns.

The patch is 60 gates and 15 registers. ``eco/eco1.tcl`` applies it to
``6_final.odb``:

- each tapped signal comes from the nearest copy with fewer than eight
  loads, a leaf of the signal's buffer tree before an inner net. In a first
  cut the new registers' resets hung on the reset synchroniser's own
  ``o21ai_1`` output, and a recovery check from it missed by 66 ps;
- each new register is clocked from the nearest leaf buffer of its peers'
  tree that has room;
- one copied gate drove 10 loads, and three of them moved to a buffer;
- the new cells are placed among locked cells (largest move 34 um);
- no gate became dead, so none is removed, and 127 nets are touched.

The database names the new registers with escaped bus brackets, as the
flow's own registers are named. With bare brackets the timer took their
pins for bus bits, and their 43 nets for open.

Route
-----

The detailed router does not keep routed wires (``sixth_signoff.rst``).
The ECO first tried to hold them, as ``signoff help closing`` (ECOs)
gives: in a session read from the DEF, every untouched net is made special
with its shapes as special wires, the touched nets are routed, and their
wires are spliced into the patched DEF (``make eco-held-route``,
``eco/route.tcl``, ``eco/splice.py``). None of the tries came out clean:

=================================================== ====== ============== ==========
held route                                          routed passes         violations
                                                    nets                  left
=================================================== ====== ============== ==========
touched nets only (first patch)                     110    35, stopped    121 to 146
also the nets on Metal1 and Metal2 within 2 um of   367    12             32
a new cell
and the 25 held nets that those violations named    472    12             422
within 6 um, on Metal1 to Metal3                    636    13, stopped    50
=================================================== ====== ============== ==========

The violations were Metal2 spacing errors and shorts between routed nets
and held wires, most of them at old cells' pins on tapped nets. Held wires
cannot make way.

Routing the whole chip on its old guides, with new guides for the touched
nets from an incremental global route, left 20 shorts on one tapped net.
Its guide crossed an SRAM, where the macro grid's Metal5 straps blocked
it, and 64 passes did not clear them. The ECO's route
(``eco/route_all.tcl``) therefore removes every wire and routes the chip
from a new global route, with the route stage's pad ring closure and
antenna rounds. That came out clean: 170 nets were over the antenna ratio after the detailed route, and two rounds put 330 diodes on them, after which none was over.

Figures
-------

Before is release 1.1, as ``make signoff`` rebuilt it from an empty build
folder on 1215257, whose flow inputs are c7e2999's (every figure equal to
release 1.1's record). After is ``make signoff-eco1`` on af599be in that
build folder, at 8 threads for the ECO's sessions: the placement of the patch took under a minute, the route with its antenna rounds 22 minutes, the GDS 11, the sign-off command 34 (with ``--record``) and the own checks 14, 82 minutes in all.

=============================================== ================ ================
figure                                          release 1.1      release 1.2
=============================================== ================ ================
cells added, removed, moved (sign-off frozen)   \-               76, 0, 0
nets routed again (``nets_rerouted``)           \-               44,671
placed cells without fill                       65,926           66,332
standard-cell area                              1,095,119 um2    1,098,173 um2
utilization (``make check-utilization``)        53.98%           54.05%
setup, worst (func, slow corner)                +0.490 ns        +0.497 ns
hold, worst at the fast corner (ns)             +0.105 (shift)   +0.051 (capture)
group means apart, slow / typical / fast        23.3 / 19.6 /    34.8 / 23.3 /
                                                19.9 ps          13.6 ps
hold buffers                                    6.80%            6.78%
wire                                            5,641,918 um     5,651,921 um
vias                                            492,175          493,733
power, recording workload                       134.4 mW         134.6 mW
static IR, recording (sign-off)                 4.26 mV          4.29 mV
static IR, shift (``make check-shift-ir``)      3.08 / 3.22 mV   3.08 / 3.22 mV
clock slew, worst register pin                  93 ps            84 ps
DRC, LVS                                        clean            clean
coverage, lines and branches                    98.2%, 95.9%     98.2%, 96.0%
mutants, general and control                    26 of 30,        26 of 30,
                                                18 of 20         18 of 20
=============================================== ================ ================

Sign-off
--------

::

   PASS  lock, design, size, structure, placement, crossings, antenna,
         bench (17 of 17), equiv, parasitics, slack (51 of 51), corners, grid,
         frozen (7 of 7), coverage, power, clocks, constrained, exceptions,
         sdc, gatesim (24 of 24), macros, ir, rtl, mutants, drc, lvs (27 of 27)
   OPEN  electrical   19 of 28 items passed (the 48 bidirectional pads' load)
   OPEN  routing      6 of 7 items passed (top_layer, the 81 pad nets)
   OPEN  goals        15 of 16 items passed
           fail nets_rerouted: 44671 (at most 123)
   SIGNOFF OPEN eco1 (not signed off): 27 passed; open: routing, electrical,
   goals; not applicable: rebuilt, levels, faults, record

Record is not applicable because the run wrote the level's first figures
into ``runs/signoff.csv``. Release 1.1 ended SIGNOFF OPEN with 28 checks
passing, open on electrical and routing alone; the ECO level has one more
check to judge (frozen) and one more open (goals). Equivalence with the
resynthesised RTL and the RTL check pass, and so does the bench on the
final netlist (gatesim). The goal ``nets_rerouted`` was set to the 123 nets
that the first cut of the patch touched; this run's patch touches 127, and
the route routes every net again, so it stays a listed miss.

Hand-off
--------

``make handoff-views FLOW_VARIANT=eco1 FLOW_THREADS=4
SIGNOFF_OUT=build/signoff/eco1 SIGNOFF_CONFIG=signoff/eco1.toml
LAYOUT_CHECK_WORK=build/lsc-eco1`` with release 1.1's chain map wrote
release 1.2's views in 6 minutes. All 12 reads back passed, the Liberty
models time 79 of the 81 signal pins, and the GDS is 221.4 MB. The
manifest names af599be with a local change to ``runs/signoff.csv``, the
figures that ``--record`` had just written. The integration notes give the
flash pins' worst slacks from this read-back.

What went unchecked
-------------------

Every own check passed on the ECO's database and netlists: scan shift
through every chain (release 1.1's chain map), the four-state reset check
on the patched synthesis, hold buffers 6.78%, group means 34.8 / 23.3 /
13.6 ps apart, utilization 54.05%, shift IR 3.08 and 3.22 mV, route layers,
7 detours, the end-of-block run (131 stripes, 1 move, no page lost, 1,050
frames played back), and the ``fail_columns`` run on the patched RTL and
on the final netlist (``make check-fail-columns``,
``check-fail-columns-gates``). Both ``fail_columns`` checks were seen to
fail on release 1.1 (``check-fail-columns-fault``,
``check-fail-columns-gates-fault``: 0x13 reads 0000 at the first failure).

- The 15 new registers are not on a scan chain, so the chains and their
  map are release 1.1's and scan does not test the new logic.
- The ``fail_columns`` run is not in the sign-off bench (twelve runs at
  most), so sign-off's gatesim does not repeat it from its four starts.
  The own gate-level run starts from one, with no cell delays.
- The held route is kept as ``make eco-held-route`` and was not made to
  work. The goal on rerouted nets stays a listed miss.
- ``make signoff`` from an empty build folder was not run on af599be in one
  go. Release 1.1's stages in this build folder came from ``make signoff``
  on 1215257 from empty, and their content stamps match af599be's, so
  ``make signoff-eco1`` built only the ECO level on them. Release 1.1's own
  sign-off was not run again on af599be.
- The kit's extra DRC rules are left out at this size, as for release 1.1.
