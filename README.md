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
a GDS and taken through the full sign-off run in every mode three times;
in the third run (`runs/third_signoff.rst`) DRC and LVS are clean, every
clock-domain crossing is listed and the core groups' clocks are balanced
within 54 ps at every corner, while setup and hold, slew and capacitance, one clock slew
item and 81 antenna nets still miss. RTL is frozen (see below). The open
items stand in `signoff/pending` and in the list below.

## Targets and results

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock at the slow corner | 118 MHz (8.474 ns) | setup -6.28 ns in `func` on the routed chip (sign-off, extracted parasitics; TNS -3,036 ns on 2,628 endpoints); 0.00 ns after the tree and repair on placement parasitics | `runs/third_signoff.rst`, 3706526 |
| hold | met at every corner | -0.15 ns slow and -0.37 ns fast in `func`, -1.09 ns in `shift`, -1.98 ns in `capture` on the routed chip | `runs/third_signoff.rst`, 3706526 |
| standard cells | about 33,000 (ceiling 66,000) | 44,739 logic cells after synthesis (buffers, ties and pads aside); 64,609 instances in the routed netlist without fill cells | synthesis ed5558b; `runs/third_signoff.rst` |
| `RECON_LANES` | 2 to 4, nearest 33,000 cells | 2 | 8b978cb |
| SRAM macros, pads | 10 macros, 93 pads | 10 macros in pin-to-pin pairs along the south and north edges, 93 pads | `runs/floorplan_rows.rst` |
| sustained recording | 40 MB/s | 40.16 MB/s, no frame lost | `+test=workload`, in the third sign-off run |
| program-failure response | 8 core cycles | 3 core cycles (data and parity column) | `+test=fail_data`, `+test=fail_parity`, in the third sign-off run |
| testbench | every run passes, under 40 s in all | 17 of 17 bench items pass | `signoff run`, `runs/third_signoff.rst` |
| coverage | 90% of lines and branches | 98.2% of lines, 95.9% of branches | `signoff run --only coverage`, 0e2de76 and in CI |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20 | `signoff run --only mutants`, 88cbf40 |
| utilization | 53% of the core less the keep-out | 52.79% on the routed chip | `make check-utilization`, `runs/third_signoff.rst` |
| die and core | square core | die 2,900 um, core 2,147.04 um square (4.610 mm2), keep-out 300 x 300 um | floorplan, `runs/core_71.rst` |
| scan chains | 8, lengths within 2% | 8 chains of 936 to 946 flops (1.1%), every chain shifts at gate level on the routed netlist | `make check-scan`, `runs/third_signoff.rst` |
| group clock balance | group means within 100 ps | 51.5 ps at the slow corner, 54.0 ps typical, 49.4 ps fast on the routed chip | `make check-clock-spread`, `runs/third_signoff.rst` |
| hold buffers | under 8% of cell area | 0.44% | `make check-hold-share` on the routed chip, `runs/third_signoff.rst` |
| static IR, shift | 2% per rail at 1.25 times the power | VDD 3.49 mV, VSS 3.79 mV of 24 mV (0.32%) on the routed chip, vectorless activity | `make check-shift-ir`, `runs/third_signoff.rst` |
| static IR, recording | 1.6% at measured power (sign-off) | VDD 4.63 mV (0.39%), VSS 5.01 mV (0.42%) | `signoff run`, `runs/third_signoff.rst` |
| DRC and LVS | clean | no marker of the kit's deck outside the pad cells; layout and netlist match | `signoff run`, `runs/third_signoff.rst` |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass; slack, electrical, clocks and antenna are open, and routing's `top_layer` item is a `tool:` row | `signoff run`, `runs/third_signoff.rst`, `signoff/pending` |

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

The third full pass reached a routed chip, its GDS and a full sign-off run
in every mode, which does not pass (`runs/third_signoff.rst`, and
`signoff/pending` for every miss with its figure). The main misses are:

- Setup in `func` at the slow corner is -6.28 ns on 2,628 endpoints. Long
  routed nets round the macro pairs, which the placement parasitics of the
  flow's repairs do not show, make those paths and also break the slew
  (1,523 pins) and capacitance (763 pins) limits. The ECO stage
  (`make flow-eco`: a round at the slow corner, then one at the fast corner
  that routes the chip again, and an antenna round) repairs them on the
  extracted routed database. Run once to the end on the third chip
  (`runs/third_signoff.rst`), it took setup to -5.16 ns (TNS -1,767 ns)
  and the antenna misses to 25 nets, but its route left 19,123
  minimum-area and spacing markers of the router's checker and the group
  clocks 176 ps apart, since it routes the clock nets again. It stays out
  of the default flow: `make signoff` takes the final stage straight from
  the route (`FLOW_ECO=0`). Earlier rounds stopped in their routes
  (`runs/second_signoff.rst`, `runs/third_signoff.rst`).
- Hold misses by 0.37 ns at the fast corner into the bitmap SRAMs'
  addresses: each SRAM clock pin has its own buffer, but it hangs at the
  end of a 512 fF net and comes 0.67 ns after the launching flops' clock.
- 81 nets are over the antenna ratio after one round of diodes.
- One clock slew item: 422 ps against 150 ps at the clock generator's
  `strobe_neg` flop and 11 more pins (typical corner).
- In the test modes, hold misses at the flash and SPI inputs (-1.98 ns in
  `capture`, -1.09 ns in `shift`) against the locked input budget of 0 ns,
  one capture setup path from `fl_io4[5]` misses by 0.76 ns, and `pb_clk`
  misses its output setup by 1.04 ns in `capture`.
- The routing check's `top_layer` item counts the 81 pad nets above Metal5
  by the TopMetal2 pins of the kit's bond pads and I/O cells, which join by
  overlap with no routed wire; tried again with signoff 1.6d, it counts them
  still. It stands as a `tool:` row in `signoff/pending`, and
  `make check-route-layers` stands in for it: no routed wire of the 61,895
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
| `doc/` | specification, interface, microarchitecture, protocol models, design review and test plan |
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
| `make flow-synth` ... `flow-detail`, `flow-cts`, `flow-setup`, `flow-hold`, `flow-grt`, `flow-route`, `flow-eco`, `flow-final`, `flow-gds` | one stage of the physical flow, from the saved database of the stage before; a stage reruns when its scripts' content changes |
| `make handoff` | GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC and the scan chain map, in `build/handoff` |
| `make signoff` | the chip from this checkout to GDS, the full sign-off run and the project's own checks; `FLOW_ECO=1` puts the ECO rounds ahead of the final stage |
| `make check-scan`, `check-reset`, `check-hold-share`, `check-clock-spread`, `check-utilization`, `check-shift-ir`, `check-route-layers` | the project's own checks, each on the final database or netlist by default |
| `make check-function-faults`, `check-layout-faults` | each own check run once on a bad input, which it must reject |

CI runs `.ci/run`, which installs pytest and calls `make test`.
