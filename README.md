# Lamphun-SSRC

Lamphun-SSRC is the bad-block-aware striping controller of a small-satellite
solid-state recorder, a full chip in IHP SG13G2. It takes CCSDS transfer
frames from the payload instrument on a 4-bit port and records them across six
columns of asynchronous SLC NAND, four data pages and two Reed-Solomon parity
pages (P and Q over GF(2^8)) a stripe, so that any two lost columns can be
rebuilt at playback. It answers a program failure by replaying the page into a
fresh block while recording runs on at 40 MB/s. The core runs at 118 MHz at
the slow corner, with ten SRAM macros inside a 93-pad ring.

![Routed chip, units in colour](runs/routed.png)

Units in the picture, by the colour of their flip-flops (the flat netlist
names its gates by number, so they stay grey): green, column sequencers 0
and 1; yellow, sequencers 2 and 3; cyan, sequencers 4 and 5; magenta, the
flash bus; red, the stripe manager and block allocator; dark green, the
stripe encoder and buffer arbiter; purple, the playback reconstructor; blue,
ingest, playback port, SPI port, register file and clock generator. The ten
SRAMs are the dark rectangles, the north-east square is the keep-out.

The design is **not signed off**. The chip has been built from synthesis to
a GDS and taken through the full sign-off run in every mode four times. In
the fourth run (`runs/fourth_signoff.rst`, flow of eda005c) DRC and LVS are
clean, no net is over the antenna ratio, every clock-domain crossing is
listed and the test-mode constraints pass the command's constraint checks,
while setup (-2.46 ns in `func`), hold at the fast corner (up to -0.28 ns),
slew and capacitance, five clock-slew pins, the group clock balance
(167 ps) and the detour figure still miss. RTL is frozen (see below). The
open items stand in `signoff/pending` and in the list below.

## Targets and results

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock at the slow corner | 118 MHz (8.474 ns) | setup -2.46 ns in `func` on the routed chip (sign-off, extracted parasitics; TNS -877 ns on 1,638 endpoints); -0.45 ns after repair on global-route parasitics | `runs/fourth_signoff.rst`, eda005c |
| hold | met at every corner | +0.03 ns slow and -0.12 ns fast in `func`, -0.28 ns fast in `shift`, -0.23 ns fast in `capture` on the routed chip | `runs/fourth_signoff.rst`, eda005c |
| standard cells | about 33,000 (ceiling 66,000) | 45,540 logic cells after synthesis (buffers, ties and pads aside; the specification's size table gives them by unit); 65,064 placed cells in the routed netlist without fill | sign-off's size and placement figures, `runs/fourth_signoff.rst` |
| `RECON_LANES` | 2 to 4, nearest 33,000 cells | 2 | 8b978cb |
| SRAM macros, pads | 10 macros, 93 pads | 10 macros in pin-to-pin pairs along the south and north edges, 93 pads | `runs/floorplan_rows.rst`; the turned trial in `runs/floorplan_turned.rst` |
| sustained recording | 40 MB/s | 40.16 MB/s, no frame lost | `+test=workload`, in the fourth sign-off run |
| program-failure response | 8 core cycles | 3 core cycles (data and parity column) | `+test=fail_data`, `+test=fail_parity`, in the fourth sign-off run |
| testbench | every run passes, under 40 s in all | 17 of 17 bench items pass | `signoff run`, `runs/fourth_signoff.rst` |
| coverage | 90% of lines and branches | 98.2% of lines, 95.9% of branches | `signoff run`, fourth sign-off run, and in CI |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20 | `signoff run`, fourth sign-off run |
| utilization | 53% of the core less the keep-out | 53.24% on the routed chip | `make check-utilization`, `runs/fourth_signoff.rst` |
| die and core | square core, die 2,900 um | die 2,900 um, core 2,147.04 um square (4.610 mm2), keep-out 300 x 300 um | floorplan, `runs/core_71.rst`; goals pass in the fourth sign-off run |
| scan chains | 8, lengths within 2% | 8 chains of 936 to 946 flops (1.1%), every chain shifts at gate level on the routed netlist | `make check-scan`, `runs/fourth_signoff.rst` |
| group clock balance | group means within 100 ps | 167.3 ps at the slow corner, 126.5 ps typical, 102.3 ps fast on the routed chip (misses) | `make check-clock-spread`, `runs/fourth_signoff.rst` |
| hold buffers | under 8% of cell area | 0.66% | `make check-hold-share`, `runs/fourth_signoff.rst` |
| static IR, shift | 2% per rail at 1.25 times the power | VDD 3.67 mV, VSS 3.77 mV of 1.2 V (0.31%), vectorless activity | `make check-shift-ir`, `runs/fourth_signoff.rst` |
| static IR, recording | 1.6% at measured power (sign-off) | 4.98 mV (0.42%) | `signoff run`, `runs/fourth_signoff.rst` |
| DRC and LVS | clean | no marker of the kit's deck outside the pad cells; layout and netlist match | `signoff run`, `runs/fourth_signoff.rst` |
| antennas | no net over the ratio | none after two rounds of diodes | `signoff run`, `runs/fourth_signoff.rst` |
| detours | (the floorplan's routes) | 246 routed nets over twice their pin box plus 300 um, against the own limit of 40 (misses) | `make check-detour`, `runs/fourth_signoff.rst` |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass; antenna fails only on its stale pending row and record on the moved figures; slack, electrical and clocks are open, and routing's `top_layer` item is a `tool:` row | `make signoff`, `runs/fourth_signoff.rst`, `signoff/pending` |

Figures come from the runs recorded in `runs/`, whose table gives each
run's commit.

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

The fourth full pass reached a routed chip, its GDS and a full sign-off run
in every mode, which does not pass (`runs/fourth_signoff.rst`, and
`signoff/pending` for every miss with its figure). The main misses are:

- Setup in `func` at the slow corner is -2.46 ns on 1,638 endpoints, from
  -6.28 ns in the third run. The flow now repairs on global-route
  parasitics, but that estimate read -0.45 ns after repair, 2 ns short of
  sign-off, whose capacitance is 12% over the extraction rules' nominal at
  the slow corner. The worst paths fan the parity builder's read index out
  to the P and Q write data over long wires. Slew (472 pins) and
  capacitance (396 pins) miss on the same long nets.
- Hold misses at the fast corner by up to 0.12 ns in `func`, 0.28 ns in
  `shift` and 0.23 ns in `capture`, after hold repairs at placement with a
  margin of 0.08 ns.
- Five clock pins see 620 ps of slew (typical corner): page buffer 0's
  output registers hang on a branch net of the tree.
- The group clocks, balanced within 43 ps at the tree stage, are 167 ps
  apart on the routed chip.
- 246 routed nets run more than twice their pin box plus 300 um. The macro
  pairs along the north and south edges leave no vertical track. A trial
  with the macros turned in two mid-core tiers lost at global route on every
  figure (`runs/floorplan_turned.rst`).
- No ECO stage on the routed database has left the chip cleaner than it
  found it. The full-reroute rounds (`make flow-eco`) left 19,123 router
  markers on the third chip, and the incremental round
  (`make flow-eco-incremental`), which keeps every untouched wire, stood at
  299,282 violations at 30% of its first detailed-route pass
  (`runs/fourth_signoff.rst`). `make signoff` takes the final stage
  straight from the route (`FLOW_ECO=0`).
- The hand-off Liberty models (`make handoff`) hold arcs for 16 of the 81
  signal pins: OpenROAD's model writer gives the flash pins, which are timed
  against the forwarded strobes, no arc.
- The routing check's `top_layer` item counts the 81 pad nets above Metal5
  by the TopMetal2 pins of the kit's bond pads and I/O cells, which join by
  overlap with no routed wire; tried again with signoff 1.6d, it counts them
  still in the fourth run. It stands as a `tool:` row in `signoff/pending`,
  and `make check-route-layers` stands in for it: no routed wire of the
  signal and clock nets is above Metal5.
- Five mutants of the control draw and four of the general draw survive
  within the bars; `runs/coverage.rst` gives the reason for each.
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
| `make signoff` | the chip from this checkout to GDS, the full sign-off run and the project's own checks; `FLOW_ECO=1` puts the ECO rounds ahead of the final stage |
| `make check-scan`, `check-reset`, `check-hold-share`, `check-clock-spread`, `check-utilization`, `check-shift-ir`, `check-route-layers`, `check-detour` | the project's own checks, each on the final database or netlist by default |
| `make check-function-faults`, `check-layout-faults` | each own check run once on a bad input, which it must reject |

CI runs `.ci/run`, which installs pytest and calls `make test`.
