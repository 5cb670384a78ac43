Seventh run: stopped in global route
====================================

This run was to take the causes found in the sixth run
(``runs/sixth_signoff.rst``) to a routed chip: commit 98374e5, as
``make signoff`` in a clean clone with an empty build folder at 12 flow
threads, started at 02:37 UTC on 2026-12-22. Its flow added, against the
sixth run's:

- a buffer beside the ``pb_clk`` clock gate, which drives the wire to the
  pad (the playback data pins missed output hold by 1.32 ns);
- SRAM clock buffers one level up the tree (parity accumulator 2 was
  clocked 0.67 ns after its read register);
- a buffer of its own beside each register that the tree builder hung on a
  branch net (204 ps of clock slew);
- a second design-rule repair and a slow-corner hold margin of 0.1 ns at
  global route;
- fast-corner hold repair on the global route's estimate in func and shift
  (``flow/grt_hold_fast.tcl``);
- the group balance on the route's extraction, with the chip routed again
  on its guides (``flow/eco_clock_balance.tcl``).

Each was tried on a saved database of the sixth or fifth chip before the
run (``runs/sixth_signoff.rst`` gives the figures). The run reached the
global route stage in 18 minutes and routed with an overflow of 4 in 9
minutes:

::

   before repair on global-route parasitics:
   worst slack max -4.01
   tns max -3558.97

The stage's first incremental route, which only follows the legalizer
ahead of the repairs, then ran 56 minutes without a line of output, on one
thread. A stack trace showed it in FastRoute's maze routing, under
``GlobalRouter::endIncremental``. The sixth run passed the same step, on a
netlist without the new clock buffers, within minutes. The run was stopped
at 03:51, since it could no longer finish with its sign-off in the time
left for the release, and the release was built from the sixth run's flow
instead. The cause of the long incremental route was not found. The step is
called as ``global_route -end_incremental`` without
``-congestion_iterations`` or ``-allow_congestion``.

Afterwards the run's saved database before repair (``5_1_grt_plain``) was
loaded in a session of its own, with a ``detailed_placement`` ahead of
``global_route -start_incremental``; the incremental route after the
second ``detailed_placement`` then took 17 ms. This points at the
session's first legalization, which the stage runs inside its first
incremental route. A flow with that legalization ahead of the global route
was not run.
