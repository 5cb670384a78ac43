# Lamphun-SSRC

Lamphun-SSRC is the bad-block-aware striping controller of a small-satellite
solid-state recorder, a full chip in IHP SG13G2. It takes CCSDS transfer
frames from the payload instrument on a 4-bit port and records them across six
columns of asynchronous SLC NAND, four data pages and two Reed-Solomon parity
pages (P and Q over GF(2^8)) a stripe, so that any two lost columns can be
rebuilt at playback. It answers a program failure by replaying the page into a
fresh block while recording runs on at 40 MB/s. The core runs at 118 MHz at
the slow corner, with ten SRAM macros inside a 93-pad ring.

![Routed chip of release 1.6, units in colour, macros and pad groups named](runs/routed.png)

The flip-flops are coloured by unit (the flat netlist names its gates by
number, so they stay grey): green, column sequencers 0 and 1; yellow,
sequencers 2 and 3; cyan, sequencers 4 and 5; magenta, the flash bus; red,
the stripe manager and block allocator; dark green, the stripe encoder and
buffer arbiter; purple, the playback reconstructor; blue, ingest, playback
port, SPI port, register file and clock generator. Each SRAM is named by
its role, and the yellow labels name the pad groups (`fl_io0` to `fl_io5`
are the six columns' data pads). The north-east square is the keep-out.
The specification's floorplan section gives each unit's distance to its
pads and SRAMs.

## Releases

| release | built by `make signoff` in a clean clone of | verdict | record |
|---|---|---|---|
| 1.6 | commit 85c7afd: release 1.5 with the core ring's TopMetal2 lines 5.0 um apart, as the kit's rule TM2.bR asks | SIGNOFF OPEN, 26 checks pass, every recorded figure release 1.5's; open the flash read capture at tREA 16 ns (setup -0.307 ns at the slow corner, a listed miss), the bidirectional pads' load and routing's `top_layer` (`tool:` row); every own check passes, `check-tm2-wide-space` among them | `runs/release_1_6.rst` |
| 1.5 | commit 284015f: release 1.4's RTL laid out again with the tree stage's far registers buffered and the scan steps' hold repaired with buffers | SIGNOFF OPEN, 26 checks pass; open the flash read capture at tREA 16 ns (setup -0.307 ns at the slow corner, a listed miss), the bidirectional pads' load and routing's `top_layer` (`tool:` row); every own check passes | `runs/release_1_5.rst` |
| 1.4 | commit c37e7d7: the frozen RTL with ECO 1, ECO 2 and ECO 3, laid out again | SIGNOFF FAIL, 25 checks pass; failed the clock slew at three registers of one flash clock net (294.7 ps against 150 ps at the typical corner, a listed miss); open the flash read capture at tREA 16 ns (setup -0.072 ns at the slow corner, a listed miss), the bidirectional pads' load and routing's `top_layer` (`tool:` row); every own check passes but utilization (55.21%, a listed miss) | `runs/release_1_4.rst` |
| 1.3 | commit daa7d80: the frozen RTL with ECO 1 and ECO 2, laid out again | SIGNOFF OPEN, 26 checks pass; open the flash read capture at tREA 16 ns (setup -0.448 ns at the slow corner, a listed miss), the bidirectional pads' load and routing's `top_layer` (`tool:` row); every own check passes | `runs/release_1_3.rst` |
| 1.2 | commit 9af4228: ECO 1 (`FAIL_COLUMNS`) on release 1.1's routed database, every wire kept but 256 nets | SIGNOFF OPEN, 28 checks pass; open only the bidirectional pads' load and routing's `top_layer` (`tool:` row), as release 1.1; frozen and goals pass; every own check passes | `runs/eco1.rst` |
| 1.1 | commit c7e2999 | SIGNOFF OPEN, 28 checks pass; open only the bidirectional pads' load and routing's `top_layer` (`tool:` row); `--release` fails on those two alone; every own check passes | `runs/release_1_1.rst` |
| 1.0 | commit 0ab6340 | SIGNOFF OPEN, 25 checks pass; setup, hold, slew, clock slew and the pads' load open; two own checks fail | `runs/release_1_0.rst` |

The chip is **not signed off**: only SIGNOFF PASS is. Release 1.6 is the
latest chip: release 1.4's RTL, the frozen RTL with the patches of ECO 1,
ECO 2 and ECO 3, laid out as in release 1.5 (the clock tree buffers
registers far down a clock net, and the shift mode's hold repair uses
buffers), with the core ring's TopMetal2 lines 5.0 um apart
(`runs/release_1_6.rst`). Its route has release 1.5's via count, and its
layout picture is byte for byte release 1.5's. Its build folder gave the hand-off
views (`make handoff-views`, `doc/integration.rst`). It reads flash parts
with tREA up to 15.6 ns at the slow corner, short of the interface's
16 ns. To rebuild it, run `make signoff` in a clean checkout of commit
85c7afd; the later commits change the TM2.bR check's report path,
records, documents and the pending list's text only, so the flow's stages
are the same. How the chip got here, run by run, is in
`runs/history.rst` and the table of runs (`runs/README.rst`).

## Targets and results

Figures are those of release 1.6 (`runs/release_1_6.rst`, build and sign-off of commit 85c7afd).

| target | specification | release 1.6 | source |
|---|---|---|---|
| core clock at the slow corner | 118 MHz (8.474 ns) | setup +0.365 ns on the core clock in `func` (column 2's header into the navigator's block register), extracted parasitics; every path but the flash read capture meets setup at every corner in every mode | sign-off slack |
| flash read data | tREA 16 ns (interface page) | -0.307 ns at the slow corner into the read and status registers (5 endpoints), so parts with tREA up to 15.6 ns are read; met at the typical and fast corners (a listed miss) | sign-off slack |
| flash write data | tDS 10 ns, tDH 5 ns | met: +1.306 ns of output setup at the flash pins at the slow corner | sign-off slack |
| hold | met at every corner | +0.116 ns in `func`, +0.118 ns in `shift` and +0.050 ns in `capture` at the fast corner | sign-off slack |
| standard cells | about 33,000 (ceiling 66,000) | 48,155 logic cells after synthesis of the patched RTL (buffers, ties and pads aside; the specification's size table gives them by unit); 71,044 placed cells without fill | sign-off size and placement |
| `RECON_LANES` | 2 to 4, nearest 33,000 cells | 2 | specification, size table |
| SRAM macros, pads | 10 macros, 93 pads | 10 macros in pin-to-pin pairs along the south and north edges, 93 pads | `runs/floorplan_rows.rst` |
| sustained recording | 40 MB/s | 40.16 MB/s, no frame lost, with the flash model's tPROG of 140 us | `+test=workload` in sign-off |
| program-failure response | 8 core cycles | 3 core cycles (data and parity column) | `+test=fail_data`, `+test=fail_parity` in sign-off |
| testbench | every run passes, under 40 s in all | 17 of 17 bench items pass, on the RTL and both netlists; `FAIL_COLUMNS`, ECO 2's six runs, ECO 3's run and the idle map read pass on the RTL and on the routed netlist | sign-off bench and gatesim, own checks |
| end of a block | (the bad-block rules at a block change) | passes: 131 stripes with column 0's page 63 failing, 1 move, no page lost, 1,050 frames played back, on the RTL and on the routed netlist (2,042 s); fails on control mutant 100 (`make check-end-of-block-fault`) | `make check-end-of-block` |
| coverage | 90% of lines and branches | 98.3% of lines, 96.1% of branches | sign-off coverage, and in CI |
| mutants | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20, counting the runs outside the sign-off bench (26 of 30 by the sign-off bench alone) | sign-off mutants |
| utilization | 53% of the core less the keep-out | 54.66% | `make check-utilization` |
| die and core | square core, die 2,900 um | die 2,900 um, core 2,147.04 um square (4.610 mm2), keep-out 300 x 300 um | floorplan, `runs/core_71.rst`; goals pass |
| scan chains | 8, lengths within 2% | 8 chains of 939 to 949 flops (1.1%), stitched in row order, every register of the patched RTL on one; every chain shifts at gate level on the routed netlist; map in `runs/scan_chains.txt` | `make check-scan` |
| group clock balance | group means within 100 ps | 38.6 ps at the slow corner, 37.8 ps typical, 31.1 ps fast | `make check-clock-spread` |
| hold buffers | under 8% of cell area | 4.86% | `make check-hold-share` |
| static IR, shift | 2% per rail at 1.25 times the power | VDD 3.41 mV (0.28%), VSS 3.49 mV (0.29%) of 1.2 V, vectorless activity | `make check-shift-ir` |
| static IR, recording | 1.6% at measured power (sign-off) | 4.35 mV (0.36%) at 134.9 mW | sign-off IR |
| DRC and LVS | clean | no marker of the kit's deck outside the pad cells; layout and netlist match | sign-off drc, lvs |
| TopMetal2 beside wide lines | the kit's rule TM2.bR: 5.0 um beside a line over 5.0 um wide, over a run of more than 50 um | no marker | `make check-tm2-wide-space` |
| antennas | no net over the ratio | none, after the route's two rounds of antenna repair (510 diodes) | sign-off antenna |
| clock slew | 150 ps | at most 146.0 ps at the typical corner, at the output-enable register of `fl_io4`; none of the 7,560 register clock pins over | sign-off clocks |
| electrical | Liberty's and the SDC's limits | no pin over its slew limit; capacitance over only at the 48 bidirectional pads' outside pins, 10.39 pF against tables ending at 10 pF (a listed miss) | sign-off electrical |
| detours | (the floorplan's routes) | 8 routed nets over twice their pin box plus 300 um, against the own limit of 40 | `make check-detour` |
| sign-off in every mode | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass; open are slack (the flash read capture at tREA 16 ns), electrical (the pads' load) and routing's `top_layer` item (a `tool:` row) | `signoff run`, `signoff/pending` |

## Open items

The first three are the rows of `signoff/pending`, with their figures
there. The rest say what the checks leave out.

- Flash read data misses the interface's tREA of 16 ns by 0.307 ns at the
  slow corner, into the bus engine's read and status registers, so the
  chip reads parts with tREA up to 15.6 ns there. `constraints/func.sdc`
  states the 16 ns. Capturing a core cycle later would fail hold against
  the next RE#, so the repair is a design change (a delayed capture clock
  or a slower read cycle).
- The bidirectional pads' outside pins carry 10.39 pF, beyond the end of
  the kit's tables for `sg13g2_IOPadInOut30mA` at 10 pF. The
  specification's 10 pF is the board's load outside the pad and stands,
  and the pad's own 0.37 pF comes on top at its pin. No layout change
  lowers it. The integration notes give the load at which the flash pins
  were timed and their worst slack in each mode.
- The routing check's `top_layer` item counts the 81 pad nets above Metal5
  by the TopMetal2 pins of the kit's bond pads and I/O cells, which join by
  overlap with no routed wire. It is a `tool:` row, and
  `make check-route-layers` stands in for it: no routed wire of the signal
  and clock nets is above Metal5.
- The hand-off Liberty models time 79 of the 81 signal pins, the flash and
  playback pins against `clk` from a model-only SDC, as one-cycle bounds
  without on-chip variation. `constraints/func.sdc` with the netlist and
  SPEF stays the full timing view of those pins. `test_mode` and `scan_en`
  have no arcs, since func holds them (`runs/handoff.rst`).
- `FAIL_COLUMNS`, ECO 2's six runs, ECO 3's run and the idle map read are
  outside the sign-off bench, which holds twelve runs at most. The sign-off command
  counts them for coverage and mutants, and the own checks run them on the
  release's RTL and on the routed netlist.
- ECO 3's run `header_two_lost` tries column 0's failed page with data
  columns 1 and 2, 1 and 3 or 2 and 3 lost. Other pairs of lost columns, a
  failed page in column 5 and two failed pages in one stripe are not run.
  Where a failed page's copy is the only one that passed its check (three
  data columns and column 5 lost), it still decides the stripe's fields
  (interface, Start and stop playback).
- Sustained recording at 40 MB/s needs tPROG of at most 150 us (204.8 us a
  stripe less 54.26 us of bus and status time). With parts of 190 to
  210 us, as in the run `replay_header`, frames are lost and counted in
  `LOST_FRAMES`.
- The end of a block is checked outside the sign-off bench, by
  `make check-end-of-block`, whose run takes about 50 s against the sign-off
  bench's 40 s in all. The sign-off coverage still misses the block change,
  and its mutant count still lists 100, since its 12 runs end before
  stripe 64. At gate level it takes about half an hour, so
  `make check-end-of-block-gates` runs it on the routed netlist outside
  `make signoff`. Only a data column's page-63 failure is tried
  (`runs/end_of_block.rst`).
- Two mutants of the control draw (95, 100) and three of the general draw
  (3, 4, 22) survive (`runs/coverage.rst`). Mutant 100 is caught by
  `make check-end-of-block`. Mutant 4 removes the load of the frame length
  at a recording's start, which the length that follows `FRAME_LEN`
  outside recordings makes redundant unless two register writes land in
  consecutive core cycles. `make check-formal` proves that redundancy on the
  register file and stripe manager; that the SPI port lands writes 3.2 us
  or more apart rests on the interface's SCLK limit and is not proved.
- The sign-off DRC runs the kit's deck, whose form of the recommended rule
  TM2.bR sees a thin TopMetal2 line beside a wide one but never two wide
  lines side by side (`runs/release_1_6.rst`). No sign-off item fails on
  it, so there is no pending row; `make check-tm2-wide-space` stands in
  and holds the GDS to the rule.
- The specification's limits leave out a few clocks and the non-flash pins
  in the test modes. `signoff/lamphun.toml` adds entries for them, each
  with its reason.
- The layout checks read the flow platform's LEFs (`[platform]` in
  `signoff/lamphun.toml`), since the layout is built with them. They differ
  from the kit's in track pitches, the top vias' rules and the pad sites.

## RTL and ECOs

The RTL in `rtl/` is locked with the specification's limits. A change to it
is an ECO: a patch in `eco/` that `make release-src` applies, with its
testbench patch, to a copy in `build/release/src`, which the flow, the bench
and sign-off read.

- ECO 1 adds `FAIL_COLUMNS` (`eco/fail_columns.patch`,
  `eco/fail_columns_tb.patch`, `runs/eco1.rst`).
- ECO 2 repairs six faults of release 1.2 (`eco/eco2.patch`,
  `eco/eco2_tb.patch`, `runs/release_1_3.rst`): a replay's header, the
  choice of a stripe's header in playback, the playback port's and the
  ingest domain's soft resets, the deframer at the start of frame taking,
  and the flash engine's phase assertion in the test modes. The flash port
  is constrained at the interface's tREA, tDS and tDH.
- ECO 3 repairs one fault of release 1.3 (`eco/eco3.patch`,
  `eco/eco3_tb.patch`, `runs/release_1_4.rst`): column 5's header, divided
  by 0x0F, is a fifth copy in playback's header agreement, so that a failed
  page whose header passes its check with wrong fields no longer ends a
  playback with two data columns lost.

Release 1.3 lays the chip out again from that copy, since ECO 2 was too
large for a change of release 1.2's routed database (`runs/release_1_3.rst`),
and release 1.4 does so again with ECO 3, whose first cut needed the flow's
timing repair (`runs/release_1_4.rst`). Release 1.5 lays out release 1.4's
RTL again with two changes of the flow (`runs/release_1_5.rst`), and
release 1.6 lays it out again with the core ring's TopMetal2 lines
5.0 um apart (`runs/release_1_6.rst`).
ECO 1's patch finder, placement and route on release 1.1's routed database
(`eco/eco.mk`, `eco/patch.py`, `eco/eco1.tcl`, `eco/route.tcl`,
`eco/route_ring.tcl`, `signoff/eco1.toml`, `eco/design.json`) stay in the
tree outside the build and CI, and run as `make signoff` of commit 9af4228.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of `lamphun` (pad ring), `lamphun_core` and every unit |
| `tb/` | the self-checking top-level testbench and its models |
| `model/` | the Python reference model, the test-input generator and the Murphi models |
| `tests/` | tests of the reference model, and generated test inputs in `tests/cases/` |
| `constraints/` | SDC of the modes `func`, `shift` and `capture` |
| `flow/` | ORFS synthesis settings, the project's own Tcl stages and the GDS stage |
| `formal/` | SymbiYosys proofs on the release's RTL, with their properties |
| `scripts/` | the project's own checks: floorplan and flow in CI, scan shift, reset, hold share, clock balance, utilization, shift IR, routing layers, detours, TopMetal2 spacing beside wide lines |
| `signoff/` | the sign-off configuration, the locked limits, coverage exclusions and the pending list |
| `doc/` | specification, interface, microarchitecture, protocol models, design review, test plan and integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and the layout picture |

## Tools

The project needs the installed sign-off command `signoff` (its verdict is the
project's sign-off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest,
SymbiYosys with Yices for the RTL proofs, and rumur for the Murphi models. Only the IHP SG13G2 kit in `$PDK_ROOT` is
used, with the flow platform's views of it in `$FLOW_HOME`.

## Commands

| command | what it does |
|---|---|
| `make test` | the CI test: reference-model tests, `signoff run --only lock,design,bench,coverage,mutants`, the RTL proofs and their bad inputs (`check-formal`, `check-formal-fault`), ECO 2's runs on the release's RTL and on release 1.2's (`check-eco2`, `check-eco2-fault`), ECO 3's run on the release's RTL and on release 1.3's (`check-eco3`, `check-eco3-fault`), the TM2.bR check on its two small layouts (`check-tm2-wide-space-fault`), the flow through placement with its checks in every mode, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make release-src` | the release's RTL and testbench: `rtl/` and `tb/` with the ECOs' patches, in `build/release/src` (every target that reads them makes it first) |
| `make bench` | the testbench, coverage and mutants through the sign-off command |
| `make model` | the Murphi models (outside CI, about five minutes) |
| `make flow-synth` ... `flow-detail`, `flow-cts`, `flow-setup`, `flow-hold`, `flow-test-hold`, `flow-grt`, `flow-route`, `flow-eco`, `flow-eco-incremental`, `flow-final`, `flow-gds` | one stage of the physical flow, from the saved database of the stage before; a stage reruns when its scripts' content changes |
| `make flow-image FLOW_IMAGE_STAGE=6_final FLOW_IMAGE_VIEW=units` | the layout picture with the units in colour and the macros and pad groups named |
| `make floorplan-distances` | the units' distances to their pads and SRAMs on a routed database |
| `make handoff` | after the flow to GDS, `make handoff-views`: GDS with seal ring and fill, abstract LEF, Liberty and SPEF at the slow, typical and fast corners, the scan-inserted netlist, the three modes' SDC as sign-off read them, the scan chain map, both IR results, a manifest and a read-back report, in `build/handoff` |
| `make signoff` | the chip from this checkout to GDS, with the full sign-off run and the project's own checks, at 12 flow threads (`FLOW_THREADS`); about two and a quarter hours from an empty build folder on 15 cores (the gate-level runs of `check-runs-gates` take 15 minutes of it); `FLOW_ECO=1` puts the timing ECO rounds ahead of the final stage |
| `make check-scan`, `check-reset`, `check-hold-share`, `check-clock-spread`, `check-utilization`, `check-shift-ir`, `check-route-layers`, `check-tm2-wide-space`, `check-detour`, `check-end-of-block` | the project's own checks, each on the final database, GDS or netlist by default; `check-end-of-block` builds the testbench with Verilator and records past the end of a block (about 2 minutes) |
| `make check-fail-columns`, `check-fail-columns-gates`, `check-eco2`, `check-eco3`, `check-runs-gates` | bench runs outside the sign-off set on the release's RTL and on the routed netlist: `FAIL_COLUMNS`, ECO 2's six runs, ECO 3's run and the idle map read |
| `make check-end-of-block-gates` | the end of a block on the routed netlist, outside `make signoff` (about 40 minutes) |
| `make check-formal` | proofs by SymbiYosys on the release's RTL (`formal/`): the load of the recording frame length at a recording's start changes nothing, given register writes two or more core cycles apart (survivor 4 of the mutant draw) |
| `make check-function-faults`, `check-layout-faults`, `check-tm2-wide-space-fault`, `check-end-of-block-fault`, `check-eco2-fault`, `check-eco2-gates-fault`, `check-eco3-fault`, `check-formal-fault` | each own check run once on a bad input, which it must reject |

CI runs `.ci/run`, which installs pytest and calls `make test`.
