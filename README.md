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
| group clock balance | group means within 100 ps | 73 ps at the slow corner (placement parasitics) | `runs/clock_tree.rst` |
| hold buffers | under 8% of cell area | 1.06% | `make check-hold-share` on the hold-repaired database |
| static IR, shift | 2% per rail at 1.25 times the power | 3.3 mV of 24 mV (0.27%), vectorless activity | `make check-shift-ir`, `runs/ir_shift.rst` |
| static IR, recording | 1.6% at measured power (sign-off) | estimate 8.3 mV (0.7%) at 1.25 times; sign-off not run | `runs/ir_shift.rst` |
| sign-off in every mode | SIGNOFF PASS | not run; `signoff run --early` passes its constraint checks in all three modes | CI |

Figures come from the runs recorded in `runs/`, whose table gives each
run's commit.

## RTL freeze

The RTL is frozen from commit 88cbf40 on. The last changes came from
failing testbench runs: CORRECTED now counts corrected sectors, as the
interface page gives it, and a frame whose first word finds the ingest FIFO
full is counted and not recorded (design review cases F4 and F5). From here
an RTL change needs a reason from a report, a review or a failing test. The
outline declared at freeze was a die of 2,840 um, which left 55.5%
utilization after the tree and repair. The outline now is a die of 2,900 um
and a core of 2,147.04 um square (4,609,781 um2 of core, 90,000 um2 of it
the keep-out), which gives 52.3% (`runs/core_71.rst`); these stand as
`[[goal]]` entries in `signoff/lamphun.toml`, since the locked limits file is
not ours to edit.

## Open items

- Detailed routing was not finished in the first pass. The first attempt
  found signal nets routed through the gaps between pads, shorted to the pad
  ring's `IOVSS`; the global route stage now closes the I/O fillers and
  corners to signals. The second attempt still had 7,350 violations after
  four iterations, from 5,911 of global-route overflow in the core at the
  gaps between the macro pairs and the channel ends (`runs/first_route.rst`).
  The floorplan needs wider gaps there before the next route.
- Setup on the global-route estimate is -2.79 ns. Repair on the
  global-route parasitics did not finish, so the ECO stage (`make
  flow-eco`, setup at the slow corner and hold at the fast one, on
  extracted parasitics) is to close it on the routed database. It has not
  been run.
- The full sign-off run, the GDS with seal ring and fill on the routed
  database, LVS, antennas after routing and the hand-off views (`make
  handoff`) have not been made. The GDS stage (stream, seal ring, fill) was
  run on the placed database and passed the kit's density rules; the kit's
  DRC found 27 TopVia2 markers where the pad links of the power grid
  (`flow/pdn.tcl`) put their via arrays on the same spot as the grid's own
  vias at the west and east core ring (`runs/gds.rst`), which the grid
  script must avoid.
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
| `make check-scan`, `check-reset`, `check-hold-share`, `check-clock-spread`, `check-utilization`, `check-shift-ir` | the project's own checks, each on the final database or netlist by default |
| `make check-function-faults`, `check-layout-faults` | each own check run once on a bad input, which it must reject |

CI runs `.ci/run`, which installs pytest and calls `make test`.
