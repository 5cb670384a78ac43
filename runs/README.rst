Runs
====

One row per run that decided something. Timing is setup in ``func`` at the
slow corner (1.08 V, 125 C), 5% OCV and 250 ps uncertainty, with placement
parasitics unless the stage is global route (its estimate) or sign-off
(extracted from the routed layout); hold is at the fast corner
(1.32 V, -40 C). Overflow is the global router's total after its rip-up
iterations (or the placer's estimate where marked). Area is the placed cell
area without pads and macros.

=========================== ========= ========= ========== =========== ============ ================ ========== ====================================
run                         commit    stage     WNS (ns)   TNS (ns)    hold         overflow         DRC        area and result
=========================== ========= ========= ========== =========== ============ ================ ========== ====================================
`first_synthesis`_          1bf0394+  synthesis                                                                 110,624 cells, 52,720 without buffers
`first_placement`_          1bf0394+  placement -17.26     -29,097     not reached  not reached                 56.8% utilization, no repair
placement with repair       10d9f80+  placement -2.79      -2,149      not reached  not reached                 repair_timing added
`stripe_manager_depth`_     575b4c0   placement -1.91      -22.9       not reached  17.1% of tiles              larger core, timing-driven, 53.4%
new stripe manager RTL      a47b8c2+  placement +0.003     0           not reached  not reached                 53.3%
narrow west and east bands  3596c8e   placement +0.021     0           not reached  not reached                 53.5%, scan_en buffered
``RECON_LANES`` 2           8b978cb   placement -0.099     -0.1        not reached  not reached                 52.8%
`placement_density`_        ed5558b   placement +0.034     0           not reached  16.9% of tiles              53.0%, 57,958 cells placed
CI variant                  ed5558b   placement -0.95      -79.6       not reached  not reached                 no setup repair, 9 min 15 s
`bench_mutants`_            7aee72c   RTL bench                                                                 11 of 11 runs pass, mutants 25 of 30
`clock_tree`_               8a7805d   tree      -3.6       -1,187      -4.62        not reached                 both corners in one repair session
`clock_tree`_               8a7805d   tree      -0.556     -5.9        +0.08        not reached                 one corner a session, 517 hold buffers
`floorplan_rows`_           8a7805d+  tree                                          108,967 (3 it.)             stacks west and east, SRAM diodes
`floorplan_rows`_           43045c9   tree                                          52,886 (3 it.)              pairs south and north, density 0.4
`floorplan_rows`_           e89703d   tree      -0.008     -0.0        +0.03        9,114 (3 it.)               bitmap pair east, lighter derating
`first_route`_              d5a2972+  route     -2.668     -330.9      not timed    5,759 (6 it.)               3,300 through the pad ring gaps
`first_route`_              c0e7a28   route     -2.79      -532.3      not timed    5,911 (6 it.)               detailed route 7,350 at iteration 3, stopped
`gds`_                      1c9b0d1   GDS                                                            27         placed database: density passes, 27 TopVia2
`core_71`_                  d26cd91+  route     not timed  not timed   not timed    4,455 (6 it.)               69-step core, band outside the pads closed
`core_71`_                  d26cd91+  route     -2.96      -456.6      +0.07        1,740 (6 it.)               71-step core, 52.3%
`core_71`_                  d26cd91+  route     -3.84      -772.8      +0.07        714 (10 it.)                repair at global route stopped
`core_71`_                  878db25   route     -4.39      -1,205.9    +0.07        89 (20 it.)                 detailed route 2 violations, 1,304 antenna nets
`first_signoff`_            43a530d   sign-off  -6.09      -4,637      -0.85        89 (20 it.)      21         SIGNOFF FAIL, 52.6%, 1,033,660 um2
`coverage`_                 5e44dc9   RTL bench                                                                 98.2% lines, 95.9% branches
mutants                     88cbf40   RTL bench                                                                 26 of 30 general, 17 of 20 control
`route_trials`_ va          88cbf40+  route     -10.57     -2,946      not timed    655 (20 it.)                centre clock site, 500 um wire limit, 7,381 more buffers
`route_trials`_ vb          88cbf40+  route     -10.10     -4,158      not timed    81,216 (20 it.)             north-east pair under the keep-out
`second_signoff`_           d8c4c16   route     -4.86      -1,500      +0.05        1 (20 it.)                  centre clock site only, 51%, 2,373,790 um2 at the tree
`second_signoff`_           d8c4c16   sign-off  -5.01      -5,458      -1.97        1 (20 it.)       0          DRC and LVS clean, 52.76%, 1,040,100 um2
`second_signoff`_ ECO       d8c4c16+  ECO       -2.23 est. not timed   not timed    not reached                 three rounds stopped in detailed route
tree trial, all held        3706526-  hold                             -0.63        not reached                 SPI and ingest trees at the centre, stopped
`third_signoff`_            3706526   route     -4.64      -1,212      +0.05        1 (20 it.)                  generator held during the tree, SRAM clock buffers
`third_signoff`_            3706526   sign-off  -6.28      -3,036      -1.98        1 (20 it.)       0          DRC and LVS clean, 52.79%, clock groups 51.5 ps
`third_signoff`_ ECO        2f5a1e9   sign-off  -5.16      -1,767      -2.44        1 (20 it.)       19,123 rt. part of sign-off; clock groups 176 ps
`floorplan_turned`_ t1      d923337   route     -17.02     -13,823     -0.06 tree   124,145 (20 it.)            macros turned in two tiers, 1,689 detoured nets, stopped
`fourth_signoff`_           eda005c   route     -2.62      -579        +0.08 tree   0 (20 it.)                  rows, before repair at global route, 632 detoured nets
`fourth_signoff`_           eda005c   route     -0.45      -2.3        +0.01 slow   0 (20 it.)                  after repair at global route, 768 buffers
`fourth_signoff`_           eda005c   sign-off  -2.46      -877        -0.28        0 (20 it.)       0          SIGNOFF FAIL (antenna row, record), 53.24%, clock groups 167 ps
`fourth_signoff`_ b2        eda005c+  sign-off  -1.91      -823        -0.24        0 (20 it.)                  capacitance 1.12 and 0.3 ns margin at global route; timing checks only
`fifth_signoff`_            9e3ee97   route     -0.61      -2.3        +0.06 slow   0 (20 it.)                  scaled capacitance, 0.3 ns margin, groups balanced at global route
`fifth_signoff`_            9e3ee97   sign-off  -1.54      -544        -0.30        0 (20 it.)       0          clocks fails on a stale row only, 54.16%, groups 226 ps, 1 antenna net
`handoff`_                  0ff30e3+  hand-off                                                                  12 reads of the views, none failed
`fourth_signoff`_ ECO       eda005c+  ECO       -6.28      -3,036      -0.15 slow   not reached                 incremental ECO on the third chip, 299,282 router violations at 30%, stopped
`wire_rc`_                  58ea4cd   fit                                                                       fifth chip's wires against sign-off's extraction
`sixth_signoff`_            58ea4cd   route     -0.63      -21.7       -1.65 slow   5 (20 it.)                  fitted wire estimate, before the fast hold stage
`sixth_signoff`_            58ea4cd   sign-off  -0.57      -2.6        -0.41        5 (20 it.)       0          SIGNOFF FAIL (antenna row, clocks 204 ps, record), 53.71%, groups 188 ps
`sixth_signoff`_ balance    c893b17-  ECO                              not timed    not reached      0 rt.      balance on the fifth chip's extraction, rerouted: groups 158 ps
`seventh_run`_              98374e5   route     -4.01      -3,559      not reached  4 (20 it.)                  before repair; stopped 56 min into an incremental route
`release_1_0`_              0ab6340   sign-off  -0.57      -2.6        -0.41        5 (20 it.)       0          release 1.0: SIGNOFF OPEN, 25 pass; own: groups 188 ps, detour 172
`grt_layers`_ e1            c99d96e   route                                         0 (20 it.)                  global route only, 11.49 m, 695 detoured nets on the guides
`grt_layers`_ e2            c99d96e+  route                                         0 (20 it.)                  Metal2 0.2, Metal4 0.0: 9.54 m, 84 detoured nets; taken in 45269fd
`eighth_signoff`_           45269fd   route     -0.47      -42.6       +0.10 fast   0 (20 it.)                  global-route resources of e2; 41 nets detoured on the guides; -0.80 ns extracted
`eighth_signoff`_ ninth     5697a5b   sign-off  -0.80      -67.3       -0.055       0 (20 it.)       0          SIGNOFF FAIL (stale clocks row, record); recorded: OPEN, 26 pass; groups 86.6 ps, detour 32
`eighth_signoff`_ p1-p7     5697a5b   route     +0.43 est. 0           not timed    not reached                 repair phases WNS and TNS, margin held in the uncertainty
`eighth_signoff`_ tenth     64eb736   route     +0.41      0           +0.10 fast   0 (20 it.)                  0.8 ns margin at global route; stopped in the first antenna round
`eighth_signoff`_ 11th      1b6fc2a   sign-off  -0.13      -0.13       -0.191       0 (20 it.)       0          recorded: SIGNOFF OPEN, 26 pass; 54.75%, groups 120.1 ps, detour 29
`twelfth_signoff`_ GRT      661dee0   route     +0.20 est. 0           +0.20 fast   0 (20 it.)                  groups 80.4 ps, 49.5 after the balance; capture hold
`twelfth_signoff`_ 12th     661dee0   sign-off  +0.38      0           -0.065       0 (20 it.)       0          recorded: SIGNOFF OPEN, 26 pass; 54.76%, groups 66.3 ps, detour 20
`thirteenth_signoff`_ GRT1  97f9262   route     -0.55 est. -16.5       +0.20 fast   0 (20 it.)                  capture hold session put 2.6 ns of delay cells on func paths; stopped
`thirteenth_signoff`_ 13th  44e1194   sign-off  +0.34      0           +0.084       0 (20 it.)       0          recorded: SIGNOFF OPEN, 27 pass; 55.95% (own check fails), groups 40.7 ps, detour 23
`fourteenth_signoff`_ GRT   1e260b7   route     +0.41 est. 0           +0.20 fast   0 (20 it.)                  ties shared, buf_8 leaves; 54.14% on this database
`fourteenth_signoff`_ 14th  1e260b7   sign-off  +0.249     0           +0.072       0 (20 it.)       0          recorded: SIGNOFF OPEN, 27 pass; 54.28%, groups 53.9 ps, detour 23
`fourteenth_signoff`_ scan  70a3354   test hold                        -0.02 fast   not reached                 scan chains in row order: shift hold repair stopped at its 5% cap (RSZ-0060); taken out
`fourteenth_signoff`_ scan2 70a3354+  route     +0.51 est. 0           +0.15 fast   0 (20 it.)                  row order, shift hold cap 12%: 53.92%, hold 6.81%, wire -27%
`fifteenth_signoff`_ GRT    59cf6ef   route     +0.51 est. 0           +0.15 fast   0 (20 it.)                  row-ordered chains, buffer at the chip-select inverter; 6.92 m
`fifteenth_signoff`_ 15th   59cf6ef   sign-off  +0.490     0           +0.105       0 (20 it.)       0          recorded: SIGNOFF OPEN, 27 pass (pads' load, top_layer); 53.98%, hold 6.80%, groups 23.3 ps, detour 6
`coverage`_ mutants         63c9795   RTL bench                                                                 26 of 30 general, 18 of 20 control (95 and 100 left)
`floorplan_distances`_      59cf6ef   measure   +0.49                                                           sequencers 0.9 to 2.4 mm from pads; worst 254 endpoints are SRAM reads
`handoff`_ flash pins       701a372   hand-off                                                                  fifteenth chip: 79 of 81 pins timed against 16, 12 reads passed
`end_of_block`_             46c159f   RTL bench                                                                 end_of_block passes, 131 stripes; mutant 100 caught outside sign-off
`release_1_1`_              c7e2999   sign-off  +0.490     0           +0.105       0 (20 it.)       0          release 1.1: SIGNOFF OPEN, 28 pass (pads' load, top_layer); every own check passes
`eco1`_                     9af4228   sign-off  +0.490     0           +0.043       0                0          release 1.2, ECO 1: SIGNOFF OPEN, 29 pass (pads' load, top_layer); 256 nets rerouted; own checks pass
`release_1_3`_ ECO trial    8ed61fc+  placement -12.2 est. not timed   not timed    not reached                  ECO 2 on release 1.2's database: 998 cells added, 414 removed, 1,795 nets; stopped
`release_1_3`_ 4_3          612183b   tree      -1.53      -50.7       +0.18 fast   not reached                 tREA 16 ns: 71 read-capture endpoints miss; scan-in bound -4.33 ns, restarted
`release_1_3`_ GRT          75ac70a   route     +0.48 est. 0           not timed    0 (20 it.)                  core clock met; only the flash read capture misses (-1.25 ns est.)
`release_1_3`_              daa7d80   sign-off  -0.448     -4.9        +0.072       0 (20 it.)       0          release 1.3: SIGNOFF OPEN, 26 pass (tREA, pads' load, top_layer)
`release_1_3`_ rebuild      34528a1   sign-off  -0.448     -4.9        +0.072       0 (20 it.)       0          rebuilt from empty: SIGNOFF OPEN, 27 pass, record equal; gate-level runs pass
`release_1_4`_ GRT          f2089c2   route     -0.47 est. -55.4       not timed    0 (20 it.)                  ECO 3's compare unregistered: 147 endpoints from column 5 miss; stopped
mutants                     2eade05   RTL bench                                                                 ECO 3: 27 of 30 general, 18 of 20 control, same survivors
`release_1_4`_ GRT          2eade05   route     +0.22 est. 0           not timed    0 (20 it.)                  compare registered: core clock met; read capture -0.79 ns est.
`release_1_4`_              c37e7d7   sign-off  -0.072     -0.2        +0.038       0 (20 it.)       0          release 1.4: SIGNOFF FAIL, 25 pass (clock slew at 3 pins); utilization 55.21%
`release_1_5`_ trial        314efde+  tree                                                                      far-register pass and shift hold on 1.4's databases: 7 registers buffered; 4,648 buffers for 3,770 delay cells
`release_1_5`_ GRT          314efde   route     +0.37 est. 0           not timed    0                           tree's far registers buffered: core clock met; read capture -0.76 ns est.
`release_1_5`_              314efde   sign-off  -0.307     -0.9        +0.050       0                0          release 1.5: SIGNOFF FAIL, 25 pass (clocks: the old pending row alone); utilization 54.66%
`release_1_5`_ record       284015f   sign-off  -0.307     -0.9        +0.050       0                0          release 1.5, row removed: SIGNOFF OPEN, 26 pass (tREA, pads' load, top_layer)
`release_1_6`_ TM2.bR check 0703b51+  grid                                                                      own check on the grid stage's GDS: 2 markers with 1.5's ring (the kit's deck 0), none at 5.0 um
`release_1_6`_ 5.0 um both  0703b51   sign-off  -0.431     -2.3        +0.047       0                0          TopMetal1 ring also 5.0 um apart: pad wires rerouted, 13 endpoints miss; SIGNOFF OPEN, 26 pass
`release_1_6`_              85c7afd   sign-off  -0.307     -0.9        +0.050       0                0          release 1.6: SIGNOFF OPEN, 26 pass (tREA, pads' load, top_layer); 1.5's figures; TM2.bR check passes
=========================== ========= ========= ========== =========== ============ ================ ========== ====================================

DRC is the number of markers of the kit's deck that sign-off counts (bond pad
markers inside the pad cells left out). "rt." marks the markers of the router's checker in
the routing check instead, where the DRC deck was not run. Timing up to placement is with ideal
clocks, and from the tree on with the built tree. A commit with ``+`` means the working tree just after it.
Utilization is cells, taps and macros over the core less the keep-out.
Where the overflow is a share of tiles it is the global placer's estimate
(``GPL-0042``), and "3 it." marks a short global route of three rip-up
iterations on the database after hold repair. The records follow.

.. _first_synthesis: first_synthesis.rst
.. _floorplan_turned: floorplan_turned.rst
.. _fourth_signoff: fourth_signoff.rst
.. _handoff: handoff.rst
.. _fifth_signoff: fifth_signoff.rst
.. _sixth_signoff: sixth_signoff.rst
.. _seventh_run: seventh_run.rst
.. _release_1_0: release_1_0.rst
.. _release_1_1: release_1_1.rst
.. _eco1: eco1.rst
.. _release_1_3: release_1_3.rst
.. _release_1_4: release_1_4.rst
.. _release_1_5: release_1_5.rst
.. _release_1_6: release_1_6.rst
.. _grt_layers: grt_layers.rst
.. _eighth_signoff: eighth_signoff.rst
.. _twelfth_signoff: twelfth_signoff.rst
.. _thirteenth_signoff: thirteenth_signoff.rst
.. _fourteenth_signoff: fourteenth_signoff.rst
.. _fifteenth_signoff: fifteenth_signoff.rst
.. _wire_rc: wire_rc.rst
.. _floorplan_distances: floorplan_distances.rst
.. _first_placement: first_placement.rst
.. _stripe_manager_depth: stripe_manager_depth.rst
.. _placement_density: placement_density.rst
.. _bench_mutants: bench_mutants.rst
.. _clock_tree: clock_tree.rst
.. _first_route: first_route.rst
.. _gds: gds.rst
.. _core_71: core_71.rst
.. _first_signoff: first_signoff.rst
.. _floorplan_rows: floorplan_rows.rst
.. _coverage: coverage.rst
.. _end_of_block: end_of_block.rst
.. _route_trials: route_trials.rst
.. _second_signoff: second_signoff.rst
.. _third_signoff: third_signoff.rst

