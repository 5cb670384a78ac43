End-of-block regression
=======================

No run of the sign-off bench records past stripe 63, so none of them makes a
column change blocks at the end of a block. The new run ``+test=end_of_block``
of the same testbench does, outside the sign-off set, and
``make check-end-of-block`` builds the bench with Verilator from ``rtl/`` and
``tb/`` and runs it. It records 1,050 frames of 1,020 bytes at 40 MB/s from
block 16, which fill 131 stripes. Column 0's program of block 16 page 63
fails, and its replay goes to block 17 page 63, which fills that block at
once. Column 0 must then enter block 18 at stripe 64 and block 19 at stripe
128, while the other columns enter blocks 17 and 18. The run checks the
replay (a cache program at block 17 page 63), the bad-block map, every page
of the recording against the walk, the places of stripes 63, 64, 127 and 128
on all six columns, and a playback of the whole recording, byte for byte.

The walk
--------

The bench's walk of the recording took every column's next block from the
next-block field of the stripe at page 63. A column moved at page 63 goes on
instead in the block that the following stripe's header names in its own
next-block field, and that field holds the block of that stripe (protocol
models page, "Decisions in the reference model"). With the walk of 8a90049
the new run fails on the unchanged RTL, since it looks for column 0's pages
of stripes 64 to 126 in block 17::

   [27066897.600 ns] end_of_block: stripe 64: column 0 page at block 17 page 0 lost
   BENCH FAIL at 27066897.600 ns: end_of_block: stripe 127: column 0 header differs
   BENCH FAIL at 27066897.600 ns: end_of_block: column 0 block 18 page 0 written outside the stripes

The walk now takes that block for the moved column, and in the stripe at
page 0 it requires that column's next-block field to equal the block that
holds the stripe, where every other field must name another block that is
not a factory bad block. The rule acts only after a move at page 63, so the 12 sign-off runs print
exactly the lines they printed before, apart from Verilator's timing lines.
``signoff run --only lock,design,bench`` gave::

   PASS  bench        17 of 17 items passed, 40 s
   figures: bench_record_mbps=40.16 bench_fail_response_cycles=3 bench_fail_response_cycles_parity=3

with 16.8 s of simulation for the 12 runs (``rtl_simulation_s``).

The build
---------

The make target uses the sign-off command's Verilator flags, with the kit's
SRAM models read from ``$PDK_ROOT``, the pad and clock gate models of the
shift simulation, and a model of ``sg13g2_mux2_2``. Verilator inlines every
run's tasks into the bench's initial process, one coroutine of 8 MB of C++.
At ``-O1`` GCC spent 416 s on that file alone (``-ftime-report``: 229 s in
the interprocedural passes, 93 s in points-to analysis), and turning off
points-to analysis and inlining of functions called once brought it only
to 338 s. ``scripts/bench/plain_process.py`` therefore moves that coroutine
into a file of its own, which is compiled without optimization. The
simulation did not get slower.

=============================================== ========= ======== ============ ===========================
build                                           build     run      simulated    result
=============================================== ========= ======== ============ ===========================
whole bench at ``-O1``, RTL                     482 s     55.8 s   63.9 ms      ``BENCH PASS``
process compiled plainly, RTL (``46c159f``)     51 s      51.0 s   63.9 ms      ``BENCH PASS``
process compiled plainly, walk of 8a90049       not timed 15.9 s   27.1 ms      fails, 63 pages lost
process compiled plainly, control mutant 100    42 s      48.6 s   63.9 ms      fails at stripe 128
=============================================== ========= ======== ============ ===========================

The recording takes 27.1 ms of simulated time and the playback 36.8 ms, at
the output port's 29.5 MB/s. A later run of the target on a less loaded
machine built in 34 s and ran in 42 s. On the RTL::

   check-end-of-block: bench built in 51 s
   check-end-of-block: +test=end_of_block ran 51 s with exit status 0
   [13275860.892 ns] column 0: program of block 16 page 63 fails
   [27066897.600 ns] end_of_block: stripe 63: column 0 moved to block 17
   [27066897.600 ns] end_of_block: 131 stripes checked, 1 moves, 0 lost pages
   [63853147.600 ns] end_of_block playback: 1050 frames received
   BENCH PASS
   check-end-of-block: PASS

The target fails without a tool (``check-end-of-block: FAIL, verilator not
found`` with a ``PATH`` that lacks it), without ``PDK_ROOT``, on a build
error, on a time-out (``FAIL, time-out after 5 s`` with
``BENCH_TIMEOUT=5``), and on any end other than a last ``BENCH PASS`` line.

Control mutant 100
------------------

``scripts/bench/mutant_100.patch`` holds the sign-off command's control
mutant 100 (``rtl/stripe_manager.sv:738: block_change stuck at 0 as the
condition of 'entered <= 6'd0;'``). ``make check-end-of-block-fault`` applies
it to a copy of ``rtl/`` under ``build/bench/``, runs the same regression,
and passes only if the run's first failure is column 0's program of block 18
page 0, which is not erased. The regression catches it::

   BENCH FAIL at 26447863.440 ns: column 0: program of block 18 page 0, which is not erased
   BENCH FAIL at 26447863.440 ns: column 0: page 0 of block 18 programmed after page 63
   BENCH FAIL at 27066897.600 ns: end_of_block: column 0 stripe 128 not at block 19 page 0
   BENCH FAIL at 63874147.600 ns: end_of_block playback: CORRECTED, ERASED_COLUMNS and UNRECOVERABLE is 6, expected 0 to 0
   BENCH FAIL: 15 errors in end_of_block
   check-end-of-block-fault: PASS, the run fails on mutant 100 with: BENCH FAIL at 26447863.440 ns: column 0: program of block 18 page 0, which is not erased

Mutants and coverage
--------------------

``signoff run --only lock,design,bench,coverage,mutants`` with 6 threads on
``46c159f`` took 5 minutes 19 seconds and gave the same figures as at
63c9795::

   PASS  coverage     16 of 16 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 318 s
   lines     pass  98.229 % (at least 90), 2163 of 2202 covered
   branches  pass  95.933 % (at least 90), 920 of 959 covered
   all       pass  86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control   pass  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The sign-off command runs only the 12 runs of ``design.json``, so it still
lists mutant 100 as a survivor and the block change as uncovered.

What was not run
----------------

The new run was not simulated at gate level, and coverage was not measured
over it. No run has a page 63 failure on a parity column, a second failure
while a column catches up across a block change, or a playback with a
column forced erased across one. The regression runs from ``make signoff``
(``OWN_CHECKS``), not in CI.
