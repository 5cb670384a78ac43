# Lamphun-SSRC

Lamphun-SSRC is the bad-block-aware striping controller of a small-satellite
solid-state recorder, a full chip in IHP SG13G2. It takes CCSDS transfer
frames from the payload instrument on a 4-bit port and records them across six
columns of asynchronous SLC NAND, four data pages and two Reed-Solomon parity
pages (P and Q over GF(2^8)) a stripe, so that any two lost columns can be
rebuilt at playback. It answers a program failure by replaying the page into a
fresh block while recording runs on at 40 MB/s. The core runs at 118 MHz at
the slow corner, with ten SRAM macros inside a 93-pad ring.

![Routed chip of the fifth sign-off run, units in colour](runs/routed.png)

Units in the picture, by the colour of their flip-flops (the flat netlist
names its gates by number, so they stay grey): green, column sequencers 0
and 1; yellow, sequencers 2 and 3; cyan, sequencers 4 and 5; magenta, the
flash bus; red, the stripe manager and block allocator; dark green, the
stripe encoder and buffer arbiter; purple, the playback reconstructor; blue,
ingest, playback port, SPI port, register file and clock generator. The ten
SRAMs are the dark rectangles, the north-east square is the keep-out.

The design is **not signed off**. The chip has been built from synthesis to
a GDS and taken through the full sign-off run in every mode five times. In
the fifth run (`runs/fifth_signoff.rst`, flow of 9e3ee97) DRC and LVS are
clean, clock slew is met, every clock-domain crossing is listed and the
test-mode constraints pass the command's constraint checks, while setup
(-1.54 ns in `func`), hold at the fast corner and in `capture` (up to
-0.30 ns), slew and capacitance, one antenna net, the group clock balance
(226 ps) and the detour figure still miss. RTL is frozen (see below). The
open items stand in `signoff/pending` and in the list below.

## Targets and results

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock at the slow corner | 118 MHz (8.474 ns) | setup -1.54 ns in `func` on the routed chip (sign-off, extracted parasitics; TNS -544 ns on 1,030 endpoints); -0.61 ns after repair on global-route parasitics with sign-off's capacitance scaling | `runs/fifth_signoff.rst`, 9e3ee97 |
| hold | met at every corner | +0.08 ns slow and -0.16 ns fast in `func`, -0.17 ns fast in `shift`, -0.30 ns slow in `capture` on the routed chip | `runs/fifth_signoff.rst`, 9e3ee97 |
| standard cells | about 33,000 (ceiling 66,000) | 45,540 logic cells after synthesis (buffers, ties and pads aside; the specification's size table gives them by unit); 67,322 placed cells in the routed netlist without fill | sign-off's size and placement figures, `runs/fifth_signoff.rst` |
| `RECON_LANES` | 2 to 4, nearest 33,000 cells | 2 | 8b978cb |
| SRAM macros, pads | 10 macros, 93 pads | 10 macros in pin-to-pin pairs along the south and north edges, 93 pads | `runs/floorplan_rows.rst`; the turned trial in `runs/floorplan_turned.rst` |
| sustained recording | 40 MB/s | 40.16 MB/s, no frame lost | `+test=workload`, in the fifth sign-off run |
| program-failure response | 8 core cycles | 3 core cycles (data and parity column) | `+test=fail_data`, `+test=fail_parity`, in the fifth sign-off run |
| testbench | every run passes, under 40 s in all | 17 of 17 bench items pass | `signoff run`, `runs/fifth_signoff.rst` |
| coverage | 90% of lines and branches | 98.2% of lines, 95.9% of branches | `signoff run`, fifth sign-off run, and in CI |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20 | `signoff run`, fifth sign-off run |
| utilization | 53% of the core less the keep-out | 54.16% on the routed chip (within the plan's 2 points) | `make check-utilization`, `runs/fifth_signoff.rst` |
| die and core | square core, die 2,900 um | die 2,900 um, core 2,147.04 um square (4.610 mm2), keep-out 300 x 300 um | floorplan, `runs/core_71.rst`; goals pass in the fifth sign-off run |
| scan chains | 8, lengths within 2% | 8 chains of 936 to 946 flops (1.1%), every chain shifts at gate level on the routed netlist | `make check-scan`, `runs/fifth_signoff.rst` |
| group clock balance | group means within 100 ps | 226.0 ps at the slow corner, 106.4 ps typical, 55.1 ps fast on the routed chip (misses) | `make check-clock-spread`, `runs/fifth_signoff.rst` |
| hold buffers | under 8% of cell area | 3.10% | `make check-hold-share`, `runs/fifth_signoff.rst` |
| static IR, shift | 2% per rail at 1.25 times the power | VDD 3.64 mV, VSS 3.87 mV of 1.2 V (0.32%), vectorless activity | `make check-shift-ir`, `runs/fifth_signoff.rst` |
| static IR, recording | 1.6% at measured power (sign-off) | 5.07 mV (0.42%) | `signoff run`, `runs/fifth_signoff.rst` |
| DRC and LVS | clean | no marker of the kit's deck outside the pad cells; layout and netlist match | `signoff run`, `runs/fifth_signoff.rst` |
| antennas | no net over the ratio | one net (ratio 307 against 200) after four rounds of diodes; none in the fourth run | `signoff run`, `runs/fifth_signoff.rst` |
| detours | (the floorplan's routes) | 190 routed nets over twice their pin box plus 300 um, against the own limit of 40 (misses) | `make check-detour`, `runs/fifth_signoff.rst` |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF FAIL: 24 checks pass, clocks fails only on its stale pending row (now removed), and slack, electrical and antenna are open, with routing's `top_layer` item a `tool:` row | `signoff run --record`, `runs/fifth_signoff.rst`, `signoff/pending` |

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

The fifth full pass reached a routed chip, its GDS and a full sign-off run
in every mode, which does not pass (`runs/fifth_signoff.rst`, and
`signoff/pending` for every miss with its figure). The main misses are:

- Setup in `func` at the slow corner is -1.54 ns on 1,030 endpoints, from
  -6.28 ns in the third run and -2.46 ns in the fourth. The flow repairs on
  global-route parasitics with sign-off's capacitance scaling and a
  0.3 ns margin, and that estimate still read 0.9 ns better than sign-off.
  The worst path fans the register file's write enable out to every
  sequencer. Slew (220 pins) and capacitance (250 pins) miss on the same
  long nets; the flash pads' outside pins carry 10.39 pF against the end of
  their tables at 10 pF.
- Hold misses at the fast corner by up to 0.16 ns in `func` and 0.17 ns in
  `shift`, and in `capture` by 0.30 ns on SPI-port registers into
  core-clocked ones, which only capture clocks from one pulse; the flow
  repairs no capture-mode hold yet.
- The group clocks are 226 ps apart at the slow corner. Balanced within
  43 ps on placement parasitics and again on the global route's estimate,
  they drift on the routed clock wires, so the balance needs extracted
  parasitics.
- One net is over the antenna ratio after four rounds of diodes.
- 190 routed nets run more than twice their pin box plus 300 um. The macro
  pairs along the north and south edges leave no vertical track. A trial
  with the macros turned in two mid-core tiers lost at global route on every
  figure (`runs/floorplan_turned.rst`).
- The fifth run's chip was built from the fourth run's detailed placement
  (the stages up to it are the same in both flows), and its own checks ran
  one by one. One `make signoff` of one commit from an empty build folder,
  which the release needs, has not been run on this flow.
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
  still in the fifth run. It stands as a `tool:` row in `signoff/pending`,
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
