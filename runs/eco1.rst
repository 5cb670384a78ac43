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

The detailed router routes every net that has guides, and takes the wires
of the nets that have none as they stand, checked under the same rules as
its own. ``eco/route.tcl`` (``make eco-final``, 8 threads) keeps the
release's wires that way:

- the pad ring and the band outside it are closed to signals, as for the
  release's route (``eco/route_ring.tcl``);
- the release's guides of every untouched net are set aside;
- the kept nets with a Metal1 or Metal2 wire or via within 0.5 um of a new
  cell lose their wires and are routed again, since their wires leave the
  new cells' pins no access: 130 nets;
- a global route of the whole chip gives the touched nets guides (the
  patched database has none for the 76 new nets), and the kept nets'
  guides are then cleared, so that the router routes 257 nets;
- the detailed route runs 8 passes. If markers remain, the kept nets that
  they name or that have a wire within 2 um of one (4 um at the next
  attempt, and so on, four attempts) get their release guides back and
  are routed again. No marker remained after the first attempt;
- antenna rounds: three nets over the ratio took 4 diodes
  (``repair_antennas -ratio_margin 20``); the 5 nets whose pins changed and
  12 more whose wires the repair's incremental route dropped were routed
  again, clean in 5 passes, and no net was over the ratio after that one
  round;
- the router's rule checker reads the whole routed chip (0 markers), and
  any net left without a wire stops the stage.

The route took 5.6 minutes in the clean run. Every other wire of release 1.1 is unchanged:
sign-off counts 256 nets rerouted (127 touched, 130 beside the new cells
and 3 that the antenna round added, less those whose new route is the
old one).

How the route came to this, each on the patched database of af599be:

=============================================================== ====== ==================
try                                                             routed markers left
                                                                nets
=============================================================== ====== ==================
untouched nets special, in a session from the DEF, touched      110 to 32 to 422 in the
nets routed and spliced back (four tries, first build of        636    router's view
release 1.2)
the same, a net that only gained pins keeping its wire and      242    17 in the router's
getting a branch                                                       view, 133 on the
                                                                       spliced chip
kept wires without guides, touched nets alone                   127    147 after 20 passes
and the kept nets beside the new cells, shapes binned by        242    8 at four new cells'
their centres (long wires missed)                               to 266 pins, three attempts
the same with every shape's bins (this route)                   257    0 after 3 passes
=============================================================== ====== ==================

The special-wire tries failed because the router reads special wires under
other rules: on the spliced chip, read back as regular wires, its own
checker found 133 markers where the scratch session had shown 17, most of
them shorts at the old wire of a net that had kept it. With kept wires and
no guides, the router moved kept neighbours to reach the new cells' pins
and left shorts among them. Giving it the nets over and beside the new
cells cleared all of them.

The first build of release 1.2 (af599be) removed every wire and routed the
chip from a new global route (``eco/route_all.tcl`` of that commit), after
the held route had failed and routing the whole chip on the release's
guides had left 20 shorts to an SRAM's macro grid on one tapped net. That
rerouted 44,671 nets and put 330 diodes on 170 nets; its figures stand in
the table below for comparison.

Figures
-------

Before is release 1.1 and after is release 1.2, both from one ``make
signoff`` in a clean clone of 9af4228 with an empty build folder, which
built release 1.1, the ECO level on it, and ran both sign-offs and every
own check (runs/signoff.csv and this record were pulled into the clone
before the ECO level's sign-off read them). Release 1.1's figures there
equal its record, and its routed database is byte for byte the one of the
earlier rebuild on 1215257. The whole run took 173 minutes at 12 flow
threads and 8 for the ECO's sessions: release 1.1 to GDS 64, the ECO's
synthesis, patch and placement 2, its route 5.6, its GDS 10, release
1.1's sign-off command 32 and own checks 14, the ECO level's sign-off
command 32 and own checks 17. The middle column is the first build of
release 1.2 (af599be), which routed the whole chip again.

A ``make signoff-eco1 SIGNOFF_ARGS=--record`` of 9af4228 in the earlier
build folder, run first, drew the other order of the two inputs of one new
AND gate (``eco1_cell_58``): ``eco/patch.py`` iterated a set of net names,
whose order follows Python's hash seed. Its figures, recorded in
``runs/signoff.csv``, differ from the clean run's by 3 um of wire and
3 fs of hold, and the clean run's record check passed against them.
a370552 sorts the candidates, which gives the clean run's order under any
seed, so a build of a later commit repeats release 1.2's database.

=============================================== ================ ================ ================
figure                                          release 1.1      first build      release 1.2
                                                                 (af599be)        (9af4228)
=============================================== ================ ================ ================
cells added, removed, moved (sign-off frozen)   \-               76, 0, 0         76, 0, 0
nets rerouted (``nets_rerouted``)               \-               44,671           256
antenna diodes added                            \-               330              4
placed cells without fill                       65,926           66,332           66,006
standard-cell area                              1,095,119 um2    1,098,173 um2    1,096,398 um2
utilization (``make check-utilization``)        53.98%           54.05%           54.01%
setup, worst (func, slow corner)                +0.490 ns        +0.497 ns        +0.490 ns
hold, worst at the fast corner                  +0.105 ns        +0.051 ns        +0.043 ns
                                                (shift)          (capture)        (capture)
group means apart, slow / typical / fast        23.3 / 19.6 /    34.8 / 23.3 /    22.1 / 18.9 /
                                                19.9 ps          13.6 ps          19.5 ps
hold buffers                                    6.80%            6.78%            6.79%
wire                                            5,641,918 um     5,651,921 um     5,656,229 um
vias                                            492,175          493,733          493,069
power, recording workload                       134.4 mW         134.6 mW         134.6 mW
static IR, recording (sign-off)                 4.26 mV          4.29 mV          4.27 mV
static IR, shift (``make check-shift-ir``)      3.08 / 3.22 mV   3.08 / 3.22 mV   3.08 / 3.23 mV
clock slew, worst register pin                  93 ps            84 ps            93 ps
routed nets over the detour limit               6                7                6
DRC, LVS                                        clean            clean            clean
coverage, lines and branches                    98.2%, 95.9%     98.2%, 96.0%     98.2%, 96.0%
mutants, general and control                    26 of 30,        26 of 30,        26 of 30,
                                                18 of 20         18 of 20         18 of 20
=============================================== ================ ================ ================

The worst setup path is release 1.1's own (func, slow corner, +0.490 ns),
which the ECO does not touch. The worst hold path at the fast corner is
in capture mode, +0.043 ns against release 1.1's +0.106 ns there; every
mode and corner meets setup and hold:

======= ======== ======== ======== ======== ======== ========
mode    setup    setup    setup    hold     hold     hold
        slow     typical  fast     slow     typical  fast
======= ======== ======== ======== ======== ======== ========
func    +0.490   +2.321   +2.944   +0.264   +0.141   +0.059
shift   +2.713   +4.782   +4.928   +0.356   +0.221   +0.107
capture +2.613   +3.621   +4.171   +0.232   +0.115   +0.043
======= ======== ======== ======== ======== ======== ========

The wire is 14,311 um longer than release 1.1's: the 76 new nets and the
new routes of the old nets that were routed again. The spread of the
groups' clock means stays within 1.2 ps of release 1.1's at each corner,
where the first build, routed anew, had moved it by up to 11.5 ps.

Sign-off
--------

::

   PASS  lock, design, size, structure, antenna, equiv, bench (17 of 17),
         parasitics, placement, slack (51 of 51), grid, corners, crossings,
         frozen (7 of 7), clocks, constrained, sdc, exceptions, coverage,
         gatesim (24 of 24), macros, power, ir, mutants, rtl, drc,
         lvs (27 of 27), goals (16 of 16)
   OPEN  electrical   19 of 28 items passed (the 48 bidirectional pads' load)
   OPEN  routing      6 of 7 items passed (top_layer, the 81 pad nets)
   PASS  record       18 of 18 items passed
   SIGNOFF OPEN eco1 (not signed off): 29 passed; open: routing,
   electrical; not applicable: rebuilt, levels, faults

The verdict is release 1.1's: besides frozen, which release 1.1 has no
start to judge, the same checks pass, and only the pads' load and the
``top_layer`` ``tool:`` row are open (the ``top_layer`` item was tried
again with signoff 1.6d, with the same result). The record check passed
against the figures of the ``--record`` run above. Frozen passes with no
release cell moved or removed, and goals pass with 76 cells added and 256
nets rerouted against the bounds of 80 and 260. Equivalence with the
resynthesised RTL and the RTL check pass, and so does the bench on the
final netlist (gatesim). Release 1.1's sign-off in the same run ended
SIGNOFF OPEN with 28 checks passing, open on the same two.

Hand-off
--------

``make handoff-views FLOW_VARIANT=eco1 FLOW_THREADS=4
SIGNOFF_OUT=build/signoff/eco1 SIGNOFF_CONFIG=signoff/eco1.toml
LAYOUT_CHECK_WORK=build/lsc-eco1`` with release 1.1's chain map wrote
release 1.2's views in the clean run's build folder in 6 minutes. All 12
reads back passed, the Liberty models time 79 of the 81 signal pins, and
the GDS is 221.4 MB. The manifest names 747264e, whose flow inputs are
9af4228's (it adds the recorded figures). The integration notes give the
flash pins' worst slacks from this read-back.

What went unchecked
-------------------

Every own check passed on the ECO's database and netlists in the clean
run: scan shift through every chain (release 1.1's chain map), the
four-state reset check on the patched synthesis, hold buffers 6.79%, group
means 22.1 / 18.9 / 19.5 ps apart, utilization 54.01%, shift IR 3.08 and
3.23 mV, route layers, 6 detours, the end-of-block run, and the
``fail_columns`` run on the patched RTL and on the final netlist (``make
check-fail-columns``, ``check-fail-columns-gates``). Both ``fail_columns``
checks were seen to fail on release 1.1 (``check-fail-columns-fault``,
``check-fail-columns-gates-fault``: 0x13 reads 0000 at the first failure).

- The 15 new registers are not on a scan chain, so the chains and their
  map are release 1.1's and scan does not test the new logic.
- The ``fail_columns`` run is not in the sign-off bench (twelve runs at
  most), so sign-off's gatesim does not repeat it from its four starts.
  The own gate-level run starts from one, with no cell delays.
- The route's room (kept nets within 0.5 um of a new cell on Metal1 and
  Metal2) and its release of kept nets round markers were tried on this
  patch only; the marker rule was not needed here and so has not been
  seen to clear a marker.
- The clean run was of 9af4228, whose patch finder chose the order of one
  AND gate's inputs by hash seed; a370552, which fixes the order, was not
  run through ``make signoff``. Its patch equals the clean run's (compared
  under three seeds), and the route repeats byte for byte from one
  placement (two routes compared); two placements of one patch were not
  compared.
- The kit's extra DRC rules are left out at this size, as for release 1.1.
