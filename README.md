# Lamphun-SSRC

Lamphun-SSRC is the bad-block-aware striping controller of a small-satellite
solid-state recorder, a full chip in IHP SG13G2. It takes CCSDS transfer
frames from the payload instrument on a 4-bit port and records them across six
columns of asynchronous SLC NAND, four data pages and two Reed-Solomon parity
pages (P and Q over GF(2^8)) a stripe, so that any two lost columns can be
rebuilt at playback. It answers a program failure by replaying the page into a
fresh block while recording runs on at 40 MB/s. The core runs at 118 MHz at
the slow corner, with ten SRAM macros inside a 93-pad ring.

![Placed chip after the clock tree and hold repair, units in colour](runs/placed.png)

The design is **not signed off**. The first full pass reached detailed
routing: the full sign-off run, the GDS and the checks that need a routed
layout have not been made. RTL is frozen (see below). The open items stand in
`signoff/pending` and in the list below.

## Targets and results

| target | specification | measured | run and commit |
|---|---|---|---|
| core clock at the slow corner | 118 MHz (8.474 ns) | setup +0.062 ns after the tree and repair (placement parasitics); -2.79 ns on the global-route estimate | `runs/first_route.rst`, c0e7a28 |
| hold | met at every corner | +0.03 ns at the fast corner after the tree (placement parasitics) | `runs/clock_tree.rst`, d5a2972+ |
| standard cells | about 33,000 (ceiling 66,000) | 44,739 logic cells after synthesis (buffers, ties and pads aside), about 62,000 placed after the tree and repair | synthesis ed5558b; flow d5a2972+ |
| `RECON_LANES` | 2 to 4, nearest 33,000 cells | 2 | 8b978cb |
| SRAM macros, pads | 10 macros, 93 pads | 10 macros in pin-to-pin pairs along the south and north edges, 93 pads | `runs/floorplan_rows.rst` |
| sustained recording | 40 MB/s | 40.16 MB/s, no frame lost | `+test=workload`, 88cbf40 |
| program-failure response | 8 core cycles | 3 core cycles (data and parity column) | `+test=fail_data`, `+test=fail_parity`, 88cbf40 |
| testbench | every run passes, under 40 s in all | 12 of 12 runs pass, 23 to 27 s | `signoff run --only bench`, 88cbf40 |
| coverage | 90% of lines and branches | 98.2% of lines, 95.9% of branches | `signoff run --only coverage`, 0e2de76 and in CI |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 17 of 20 | `signoff run --only mutants`, 88cbf40 |
| utilization | 53% of the core less the keep-out | 50.1% placed, 52.3% after the tree and repair | `scripts/check_floorplan.tcl`, `runs/core_71.rst` |
| die and core | square core | die 2,900 um, core 2,147.04 um square (4.610 mm2), keep-out 300 x 300 um | floorplan, `runs/core_71.rst` |
| scan chains | 8, lengths within 2% | 8 chains of 936 to 946 flops (1.1%), every chain shifts at gate level | `make check-scan`, `runs/scan_shift.rst` |
| group clock balance | group means within 100 ps | 655 ps at the slow corner on the routed database (73 ps at the tree stage, placement parasitics) | `make check-clock-spread`, `signoff/pending` |
| hold buffers | under 8% of cell area | 0.23% | `make check-hold-share` on the routed database |
| static IR, shift | 2% per rail at 1.25 times the power | VDD 3.63 mV, VSS 3.87 mV of 24 mV (0.32%) on the routed database, vectorless activity | `make check-shift-ir`, `runs/ir_shift.rst` |
| static IR, recording | 1.6% at measured power (sign-off) | VDD 4.74 mV (0.39%), VSS 4.98 mV (0.41%) | `signoff run`, `runs/first_signoff.rst` |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass; crossings, routing, antenna, drc, lvs, slack, clocks and electrical fail | `signoff run`, `runs/first_signoff.rst`, `signoff/pending` |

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

The first full pass has reached a routed chip, its GDS and a full sign-off
run in every mode, which does not pass (`runs/first_signoff.rst`, and
`signoff/pending` for every miss with its figure). The main misses are:

- Setup in `func` at the slow corner is -6.09 ns on 3,718 endpoints, worst
  from the stripe encoder into the accumulators and page buffers at the
  corners of the core. The routes' detours round the macro pairs make wires
  that the placement parasitics did not show, and those nets also break the
  slew and capacitance limits. The ECO stage (`make flow-eco`), which
  repairs design and timing on the extracted routed database, was started
  once and stopped in its route's first pass; its repair reached -2.59 ns
  on its own estimate before routing (`runs/first_signoff.rst`).
- The four group clocks are 655 ps apart at the slow corner on the routed
  database, against 100 ps, since the legalizer moved the group 3
  multiplexer 480 um from the core centre (`signoff/pending`). Hold misses
  into the bitmap SRAM (-1.03 ns) and in `shift` (-1.59 ns) follow from it
  in part.
- The detailed route leaves one net shorted to the SRAM grid's Metal5
  straps, which LVS reads as a VDD to VSS short, and 86 nets over the
  antenna ratio after one round of diodes (`runs/core_71.rst`).
- The fill step leaves Metal2 at 29.99% of the die against the 35% floor,
  and 20 windows of 800 um under 25% on Metal2, Metal3 and Metal5; these are
  the only DRC markers.
- The clock-domain crossings have no `[[crossing]]` entries yet, so the
  sign-off command reports 699 unlisted crossings in `func`.
- The routing check's `top_layer` item counts the 81 pad nets above Metal5
  by the TopMetal2 pins of the kit's bond pads and I/O cells, which join by
  overlap with no routed wire. It stands as a `tool:` row in
  `signoff/pending`, and `make check-route-layers` stands in for it: no
  routed wire of the 61,274 signal and clock nets is above Metal5.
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
| `make signoff` | the chip from this checkout to GDS, the full sign-off run and the project's own checks |
| `make check-scan`, `check-reset`, `check-hold-share`, `check-clock-spread`, `check-utilization`, `check-shift-ir`, `check-route-layers` | the project's own checks, each on the final database or netlist by default |
| `make check-function-faults`, `check-layout-faults` | each own check run once on a bad input, which it must reject |

CI runs `.ci/run`, which installs pytest and calls `make test`.
