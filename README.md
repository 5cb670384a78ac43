# Lamphun-SSRC

Lamphun-SSRC is the bad-block-aware striping controller of a small-satellite
solid-state recorder, a full chip in IHP SG13G2. It takes CCSDS transfer
frames from the payload instrument on a 4-bit port and records them across six
columns of asynchronous SLC NAND, four data pages and two Reed-Solomon parity
pages (P and Q over GF(2^8)) a stripe, so that any two lost columns can be
rebuilt at playback. It answers a program failure by replaying the page into a
fresh block while recording runs on at 40 MB/s. The core runs at 118 MHz at
the slow corner, with ten SRAM macros inside a 93-pad ring.

![Routed chip of the fifteenth run (commit 59cf6ef), units in colour](runs/routed.png)

Units in the picture, by the colour of their flip-flops (the flat netlist
names its gates by number, so they stay grey): green, column sequencers 0
and 1; yellow, sequencers 2 and 3; cyan, sequencers 4 and 5; magenta, the
flash bus; red, the stripe manager and block allocator; dark green, the
stripe encoder and buffer arbiter; purple, the playback reconstructor; blue,
ingest, playback port, SPI port, register file and clock generator. The ten
SRAMs are the dark rectangles, the north-east square is the keep-out.

## Release 1.0

Release 1.0 is tag `v1.0`. Its chip was built and judged by one
`make signoff` in a clean clone of commit 0ab6340 with an empty build
folder (`runs/release_1_0.rst`). The commits after it up to the tag change
only records, documents, the recorded figures (`runs/signoff.csv`) and the
pending list. The hand-off folder (`make handoff`) was built from that
run's database. To rebuild the release, run `make signoff` and then
`make handoff` in a clean checkout of the tag.

The release is **not signed off**. Its sign-off run ended SIGNOFF OPEN with
25 checks passing: DRC and LVS are clean, every clock-domain crossing is
listed, no net is over the antenna ratio, and the test-mode constraints
pass the command's constraint checks. Open are setup in `func` at the
slow corner (-0.57 ns on 12 endpoints), hold at the fast corner (up to
-0.41 ns) and at the playback pins (-1.32 ns at the slow corner), slew on
54 pins, the bidirectional pads' load, clock slew at 3 pins, and the
recorded figures, which were those of the fifth run. Of the project's own
checks, the group clock balance (188 ps) and the detour figure fail, so
`make signoff` exits with an error. `signoff run --release`, run once on
the release database after its figures were recorded, fails on the four
open checks alone. Each miss stands in `signoff/pending` and in the list
below.

## Since release 1.0

The flow now has the fixes that release 1.0 left out (the `pb_clk` pad
buffer, SRAM clock buffers one level up the tree, a clock buffer beside
each register on a branch net, fast-corner hold on global-route
parasitics), the placement legalized ahead of the first global route,
global-route resources that no longer push nets round whole macro stacks
(`runs/grt_layers.rst`), setup at global route repaired in `repair_timing`'s
WNS and TNS phases to a 0.8 ns margin held in the clocks' uncertainty (the
default phase had stopped at -0.47 ns), and design rules at global route
repaired with margins on slew and capacitance (40% and 30% at first, since
long nets came 20 to 55% heavier routed than estimated,
`runs/eighth_signoff.rst`; 55% of capacitance from 97f9262 and 60% of
slew from 8d991bc, `runs/thirteenth_signoff.rst`), with fast-corner hold
to 0.2 ns.

Since the eleventh run the tree stage puts each SRAM clock buffer beside
the branch driver nearest its pin by a path round the macro, balances the
group clocks by the buffer counts that leave their means closest, and the
global-route stage balances the groups once more on its own estimate and
repairs capture-mode hold at the fast corner on its routes
(`runs/twelfth_signoff.rst`). Since the twelfth run the global-route stage
puts a buffer in front of each SRAM input whose driver stands over 400 um
away, holds capacitance to 45% of the limit, and keeps the capture session
off the nets near func's setup limit; the tree stage buffers the ingest
clock pad's net at the pad (`runs/thirteenth_signoff.rst`). Since the
thirteenth run the detailed placement stage shares each tie cell among up
to eight nearby loads, the tree's leaves are `sg13g2_buf_8`, and the design
repairs at global route leave out `sg13g2_buf_8` and `buf_16`, which took
75,880 um2 off the cell area (`runs/fourteenth_signoff.rst`).

Since the fourteenth run the tree stage puts a buffer beside each
smallest-size gate or inverter that drives a tree root over 300 um away,
and the scan chains are stitched in row order, with the shift-mode hold
repair's buffer cap raised from 5% to 12% for the short scan steps
(review case G27, `runs/fifteenth_signoff.rst`).

The fifteenth run, `make signoff` from an empty build folder on commit
59cf6ef, every stage run in 80 minutes, is the latest chip built and
judged in full; the later commits change records, documents, the recorded
figures, the chain map and the pending list. Its own sign-off command,
against the fourteenth run's pending list and recorded figures, failed only
on the record check (setup slack, wire length and the endpoints under
exceptions had changed). Beside it, `signoff run --record` on the same
build folder ended SIGNOFF OPEN with 27 checks passing. Setup and hold pass
in every mode and corner (setup +0.490 ns in `func` at the slow corner,
hold +0.105 ns in `shift` at the fast corner), and no pin is over its slew
limit or, but for the bidirectional pads, its capacitance limit. Open are
the bidirectional pads' load (a listed miss that the layout cannot remove)
and routing's `top_layer` item (a `tool:` row). Every own check passes:
utilization 53.98% against 53% and 2 points, hold buffers 6.80% against
8%, the group clock balance 23.3 ps at the slow corner, and the rest.

## Targets and results

Figures are those of the fifteenth run (`runs/fifteenth_signoff.rst`,
`make signoff` from an empty build folder on commit 59cf6ef, its figures
recorded by `signoff run --record` on the same build folder) unless the
row says otherwise; the fourteenth run's are in
`runs/fourteenth_signoff.rst`, the thirteenth run's in
`runs/thirteenth_signoff.rst`, the twelfth run's in
`runs/twelfth_signoff.rst`, the ninth and eleventh runs' in
`runs/eighth_signoff.rst` and release 1.0's in `runs/release_1_0.rst`.

| target | specification | measured | source |
|---|---|---|---|
| core clock at the slow corner | 118 MHz (8.474 ns) | setup +0.490 ns in `func` (parity accumulator 2's read register), extracted parasitics (the fourteenth run read +0.249 ns, the thirteenth +0.34 ns); met at every corner in every mode | sign-off slack |
| hold | met at every corner | met in every mode at every corner: +0.111 ns in `func` (removal at the SPI port), +0.105 ns in `shift` and +0.106 ns in `capture` at the fast corner (+0.072 ns in `capture` in the fourteenth run); output hold at the playback pins met | sign-off slack |
| standard cells | about 33,000 (ceiling 66,000) | 45,540 logic cells after synthesis (buffers, ties and pads aside; the specification's size table gives them by unit); 65,926 placed cells without fill (67,248 in the fourteenth run) | sign-off size and placement |
| `RECON_LANES` | 2 to 4, nearest 33,000 cells | 2 | 8b978cb |
| SRAM macros, pads | 10 macros, 93 pads | 10 macros in pin-to-pin pairs along the south and north edges, 93 pads | `runs/floorplan_rows.rst`; the turned trial in `runs/floorplan_turned.rst` |
| sustained recording | 40 MB/s | 40.16 MB/s, no frame lost | `+test=workload` in sign-off |
| program-failure response | 8 core cycles | 3 core cycles (data and parity column) | `+test=fail_data`, `+test=fail_parity` in sign-off |
| testbench | every run passes, under 40 s in all | 17 of 17 bench items pass | sign-off bench |
| coverage | 90% of lines and branches | 98.2% of lines, 95.9% of branches | sign-off coverage, and in CI |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | sign-off mutants |
| utilization | 53% of the core less the keep-out | 53.98% of the core less the keep-out (54.28% in the fourteenth run) | `make check-utilization` |
| die and core | square core, die 2,900 um | die 2,900 um, core 2,147.04 um square (4.610 mm2), keep-out 300 x 300 um | floorplan, `runs/core_71.rst`; goals pass |
| scan chains | 8, lengths within 2% | 8 chains of 936 to 946 flops (1.1%), stitched in row order, every chain shifts at gate level on the routed netlist; map in `runs/scan_chains.txt` | `make check-scan` |
| group clock balance | group means within 100 ps | 23.3 ps at the slow corner, 19.6 ps typical, 19.9 ps fast, with sign-off's capacitance scaling (53.9 ps at the slow corner in the fourteenth run) | `make check-clock-spread` |
| hold buffers | under 8% of cell area | 6.80% (4,570 cells; 3.40% in the fourteenth run, whose long scan steps held the shift paths' hold) | `make check-hold-share` |
| static IR, shift | 2% per rail at 1.25 times the power | VDD 3.08 mV (0.26%), VSS 3.22 mV (0.27%) of 1.2 V, vectorless activity | `make check-shift-ir` |
| static IR, recording | 1.6% at measured power (sign-off) | 4.26 mV (0.36%) at 134.4 mW | sign-off IR |
| DRC and LVS | clean | no marker of the kit's deck outside the pad cells; layout and netlist match | sign-off drc, lvs |
| antennas | no net over the ratio | none, after three rounds of diodes (290, 16 and 1 nets before them) | sign-off antenna |
| clock slew | 150 ps | 93 ps worst register clock pin (80.7 ps in the fourteenth run) | sign-off clocks |
| electrical | Liberty's and the SDC's limits | no pin over its slew limit; capacitance over only at the 48 bidirectional pads' outside pins, 10.39 pF against tables ending at 10 pF (a miss; the two outputs over 0.3 pF in the fourteenth run are under it) | sign-off electrical |
| detours | (the floorplan's routes) | 6 routed nets over twice their pin box plus 300 um (4.4 mm of excess wire), against the own limit of 40 (23 in the fourteenth run) | `make check-detour` |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF OPEN (the fifteenth run's build, its figures recorded): 27 checks pass; electrical is open on the bidirectional pads' load alone, and routing's `top_layer` item is a `tool:` row | `signoff run`, `signoff/pending` |

## RTL freeze

The RTL is frozen from commit 88cbf40 on. The last changes came from
failing testbench runs: CORRECTED now counts corrected sectors, as the
interface page gives it, and a frame whose first word finds the ingest FIFO
full is counted and not recorded (design review cases F4 and F5). From here
an RTL change needs a reason from a report, a review or a failing test.
One has been made since. The crossings check of the first sign-off run
found the ingest deframer's recording enable decoded from the stripe
manager's three mode bits ahead of its synchroniser, which could pulse
between MODE_IDLE and MODE_START, so the enable now comes from a flop
(`ingest_enable`, commit 6f799cb, `runs/crossings.rst`). The
outline declared at freeze was a die of 2,840 um, which left 55.5%
utilization after the tree and repair. The outline now is a die of 2,900 um
and a core of 2,147.04 um square (4,609,781 um2 of core, 90,000 um2 of it
the keep-out), which gives 52.3% (`runs/core_71.rst`); these stand as
`[[goal]]` entries in `signoff/lamphun.toml`, since the locked limits file is
not ours to edit.

## Open items

The misses of the fifteenth run, with their causes from its reports
(`runs/fifteenth_signoff.rst`); `signoff/pending` holds each with its
figure.

- The bidirectional pads' outside pins carry 10.39 pF against the end of
  their tables at 10 pF: the kit characterises them to 10 pF, and the
  specification's 10 pF board load comes on top of the pad's own 0.37 pF.
  No layout change lowers it; it needs a pad characterised beyond 10 pF or
  a board load at the pin of at most 9.6 pF.
- The macros still close their area to vertical tracks (the turned trial
  lost at global route, `runs/floorplan_turned.rst`); with the new
  global-route resources and the row-ordered scan chains 6 routed nets
  detour in the fifteenth run, within the own limit.
- No ECO stage on the routed database leaves the chip cleaner than it
  found it. The detailed router does not take kept wires as routed, so an
  ECO routes the whole chip again on its guides (`runs/sixth_signoff.rst`).
  `make signoff` takes the final stage straight from the route
  (`FLOW_ECO=0`); the group balance on the route's extraction is an
  optional stage (`FLOW_FINAL_FROM=5_3_clock_balance`).
- The routing check's `top_layer` item counts the 81 pad nets above Metal5
  by the TopMetal2 pins of the kit's bond pads and I/O cells, which join by
  overlap with no routed wire. It stands as a `tool:` row in
  `signoff/pending`, and `make check-route-layers` stands in for it: no
  routed wire of the signal and clock nets is above Metal5.
- The hand-off folder was last built from the fifteenth run's database
  (`runs/fifteenth_signoff.rst`; 12 reads back, none failed). Its Liberty
  models hold arcs for 16 of the 81 signal pins: OpenROAD's model writer gives the flash pins, which are timed
  against the forwarded strobes, no arc.
- Two mutants of the control draw (95, 100) and four of the general draw
  (3, 12, 22, 24) survive within the bars; `runs/coverage.rst` gives the
  reason for each.
- No committed bench run records past stripe 63, so none simulates a
  column's block change at the end of a block (64 pages), only the moves
  after a failure. A trial run of 131 stripes passed on the RTL in 19.5 s,
  too long for the bench's 40 s in all, and needed the bench's walk of the
  recording to follow a move at page 63, which the committed walk lacks
  (`runs/coverage.rst`).
- The specification's limits leave out a few clocks and the non-flash pins in
  the test modes. `signoff/lamphun.toml` adds entries for them, each with its
  reason.
- The layout checks read the flow platform's LEFs (`[platform]` in
  `signoff/lamphun.toml`), since the layout is built with them; they differ
  from the kit's in track pitches, the top vias' rules and the pad sites.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `lamphun` (pad ring), `lamphun_core` and every unit |
| `tb/` | the self-checking top-level testbench and its models |
| `model/` | the Python reference model, the test-input generator and the Murphi models |
| `tests/` | tests of the reference model, and generated test inputs in `tests/cases/` |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/` | ORFS synthesis settings, the project's own Tcl stages and the GDS stage |
| `scripts/` | the project's own checks: floorplan and flow in CI, scan shift, reset, hold share, clock balance, utilization, shift IR |
| `signoff/` | the sign-off configuration, the locked limits, coverage exclusions and the pending list |
| `doc/` | specification, interface, microarchitecture, protocol models, design review, test plan and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the layout picture |

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest,
and rumur for the Murphi models. Only the IHP SG13G2 kit in `$PDK_ROOT` is
used, with the flow platform's views of it in `$FLOW_HOME`.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: reference-model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks in every mode, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make bench` | the testbench, coverage and mutants through the sign-off command |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make flow-synth` ... `flow-detail`, `flow-cts`, `flow-setup`, `flow-hold`, `flow-test-hold`, `flow-grt`, `flow-route`, `flow-eco`, `flow-eco-incremental`, `flow-final`, `flow-gds` | one stage of the physical flow, from the saved database of the stage before; a stage reruns when its scripts' content changes |
| `make handoff` | after the flow to GDS, `make handoff-views`: GDS with seal ring and fill, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, the scan-inserted netlist, the three modes' SDC as sign-off read them, the scan chain map, both IR results, a manifest and a read-back report, in `build/handoff` |
| `make signoff` | the chip from this checkout to GDS, the full sign-off run and the project's own checks, at 12 flow threads (`FLOW_THREADS`), one and a half to three hours from an empty build folder on 15 cores (the fourteenth run's whole `make signoff` took 170 min, its detailed route with the antenna rounds about 66 min; the fifteenth run's, with the scan chains in row order, 80 min and 19 min); `FLOW_ECO=1` puts the ECO rounds ahead of the final stage |
| `make check-scan`, `check-reset`, `check-hold-share`, `check-clock-spread`, `check-utilization`, `check-shift-ir`, `check-route-layers`, `check-detour` | the project's own checks, each on the final database or netlist by default |
| `make check-function-faults`, `check-layout-faults` | each own check run once on a bad input, which it must reject |

CI runs `.ci/run`, which installs pytest and calls `make test`.
