Coverage and mutants
====================

Coverage is Verilator's line and branch coverage of the RTL over all bench
runs, measured by ``signoff run signoff/lamphun.toml --only coverage``. The
first measurement was on the testbench of commit 7fb4635 (repository at
cc83d81), which passed the 90% bar on both counts (the summary line, then
the items of its report cut before their lists of misses)::

   PASS  coverage     3 of 3 items passed, 89 s
   lines     pass  95.852 % (at least 90), 2126 of 2218 covered
   branches  pass  93.04 % (at least 90), 909 of 977 covered

The list of what was missed showed whole behaviours that no run reached: the
ingest FIFO never filled, no recording started without a good block, no
block search crossed a map word, no stop ended exactly at a stripe boundary,
and playback never ran with every column forced erased. Commit 5e44dc9 adds
those cases to the runs, each checked against the interface page, in a new
run ``+test=overflow`` and in ``badblock``, ``stop_closing``, ``playback``
and ``secded``. It also adds ``signoff/coverage.toml``, which leaves out 20
of 1,180 points that no input at the pins reaches in function, each with its
reason: the test-mode arms, the allocator's lookup port (tied off in the
core), default arms of fully decoded state machines, operation kinds and
read lengths that no requester issues, and a lane clamp that only a lane
count of three would use. Until ``signoff/lamphun.toml`` includes the file,
it was measured with a copy of that configuration whose include list names
both the locked limits and ``signoff/coverage.toml``.

====================================== ===================== =====================
run (commit)                           lines                 branches
====================================== ===================== =====================
before (cc83d81)                       95.85% (2126 of 2218) 93.04% (909 of 977)
after (5e44dc9)                        97.12% (2154 of 2218) 94.68% (925 of 977)
after, with ``signoff/coverage.toml``  98.22% (2147 of 2186) 95.92% (918 of 957)
====================================== ===================== =====================

The last row's run reported every exclusion as matching, for example::

   PASS  coverage     16 of 16 items passed, 82 s
   exclude/block_allocator/JOB_LOOKUP:_begin  pass  this exclusion matches 1 points
   lines     pass  98.216 % (at least 90), 2147 of 2186 covered
   branches  pass  95.925 % (at least 90), 918 of 957 covered

What stays uncovered is 39 branch points. Most need more simulated time or a
finer placing of events than the bench can give:

- the block change after page 63 in recording and playback (stripe manager
  and navigator), which needs 64 stripes, 13 ms of recording and about 20 s
  of simulation;
- the saturation of the 16-bit counters, which needs 65,535 events;
- an allocator search that meets a map write or a recording start within a
  few core cycles, which an SPI access, placed only within 12 core cycles,
  cannot aim at;
- playback stopped while the navigator is in one particular state, and a
  header probe repeated on the right columns alone;
- a correction's buffer access that waits for a grant, which never happens
  because the encoder, the only requester ahead of a sequencer, is idle in
  playback;
- an SPI transfer of more than 32 bits, and the encoder's paths for a short
  frame and for a fragment, which no run produced, since the FIFO pads a cut
  frame at once.

The bench's 12 runs took 23.7 s of CPU together at 5e44dc9 (the
``rtl_simulation_s`` figure of the coverage run), and 27.1 s at 3efa925 on a
busier machine, against the budget of 40 s.

Two runs fail at 3efa925
------------------------

Commit 3efa925 adds two checks that the interface page asks for and the RTL
does not meet::

   FAIL  bench        15 of 17 items passed, 80 s
         fail run/test=secded: BENCH FAIL at 1103147.600 ns: secded: CORRECTED is 6, expected 8 to 10
         fail run/test=overflow: BENCH FAIL at 1186997.600 ns: overflow: 38 of 40 frames recorded, whole or padded

``CORRECTED`` is specified as the sectors corrected in playback, but the RTL
adds one for each column page with any corrected sector, so four corrected
sectors in one page count once. The flag that carries the result,
``op_corrected``, is one bit a column on the microarchitecture page, so the
two pages disagree. At a full ingest FIFO the interface page has every frame
that cannot be taken whole padded, recorded and counted, but the RTL records
nothing of a frame lost from its first word and only counts it (2 of the 40
frames in the run, beside 2 padded). Either the RTL or the interface page has
to change. While the runs fail, the coverage and mutant checks stop at them,
so the figures on this page are from 5e44dc9.

Mutants
-------

``signoff run signoff/lamphun.toml --only mutants`` at 5e44dc9 (6 threads,
9 minutes 33 seconds)::

   OPEN  mutants      1 of 2 items passed, 572 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The control draw went from 15 to 17 of 20: the stop that ends at a stripe
boundary catches the encoder's drained-pipeline test stuck at 1, and a
single error on column 3 in a sector that is played catches the lost write
of its correction. The general draw stays at 25 of 30, with 26 needed. We
found no observable difference at the pins for four of its survivors, and
only an impractical one for the fifth:

===== ========================================== ===========================================
no.   mutant                                     why no run catches it
===== ========================================== ===========================================
2     ``corrected_columns[5]`` inverted when the  The register is only read when a stripe is
      navigator quits in its decide state         counted. Before that, the next read
                                                  overwrites it, or, with every column forced
                                                  erased, the erase mask hides all six bits.
                                                  Equivalent.
4     page buffer 0's read enable held high       The macro then also loads its output with
      during a write                              the written word. Every reader takes the
                                                  data only with its own ``rvalid``, two
                                                  cycles after its grant, and a write in
                                                  between reaches the output register a
                                                  cycle too late. Equivalent.
12    ``lookup_pending`` inverted at a            Each start runs one extra search of
      recording start                             column 0 from block 0, which holds the
                                                  search engine for four core cycles a map
                                                  word. It shows only as a stale
                                                  ``BADMAP_DATA`` read about 4.5 us after the
                                                  start, which needs some 2,000 bad blocks at
                                                  the bottom of column 0, about 7 ms of SPI
                                                  writes.
22    group 0's capture clock inverted            Acts only in capture mode. There the SPI
                                                  port serves one transfer after each
                                                  ``rst_n``, long before the map clear ends,
                                                  the flash pins are held idle, and what
                                                  group 0 (flash bus, sequencers 0 and 1)
                                                  changes shows only in ``STATUS`` after the
                                                  clear, when the port no longer answers.
                                                  Only the scan chains, inserted at
                                                  placement, observe it.
24    second stage of the ingest read-side reset  The read side runs one core cycle longer
      synchroniser without reset                  when ``SOFT_RESET`` bit 0 lands, so the cut
                                                  frame may keep one more word. The write
                                                  lands anywhere within 12 core cycles and
                                                  the ingest latency is not specified, so
                                                  both outcomes meet the interface page.
===== ========================================== ===========================================

After the RTL change of 0e2de76 (CORRECTED in sectors) the draw moved:
mutant 2 left it, and the survivors at that commit were 3 (the same
write-through read as 4 above, now drawn as 3), 12, 22, 24 and 29, which
inverts bit 17 of ``syndrome - 1`` in column 4's SEC-DED decoder. A single
error in bit 17 of a check word is then read as uncorrectable. The secded
run now flips that bit in sector 0's check word of column 4 (spare byte 16,
bit 1), which must stay a check-word correction and leave the page readable,
and the mutant run at 88cbf40 (``signoff run --only mutants``) caught it:
26 of 30 in the general draw, 17 of 20 in the control draw (survivors 95,
100 and 102).

Survivors of the control draw
-----------------------------

Mutant 102 holds the encoder's drained-pipeline test true while only its
last two stages are empty, so a stop can end the stream up to four cycles
early. That matters only when the frame's last word also ends a stripe and
no word entered the pipeline in the two cycles before it. The stripe manager
then sees the stream end before the stripe's last share is done, marks the
stripe last with 0 valid words instead of 2,048, and playback sends none of
its frames. In the old stop case the frame is padded with a long run of zero
words, one a cycle, which keeps the later stages busy, so the mutant passed. The run
``stop_closing`` now has a second stop: the instrument holds ``in_valid`` low
for 10 us before the last word of frame 7 (``FRAME_LEN`` 1,024), the stop is
written during the pause, and one zero word ends both the frame and the
stripe. The header must give 2,048 words, and playback must send all eight
frames, frame 7 with only its last four bytes zero. With the mutation applied
by hand to a copy of ``rtl/stripe_encoder.sv``, the run fails::

   BENCH FAIL at 1272357.600 ns: stop before the last word: 1 stripes, the first with 0 bytes

Without it the run passes (``[1272357.600 ns] stop before the last word: 1
stripes checked, 0 moves, 0 lost pages``, then ``BENCH PASS``). The new case
adds about 0.6 s to the run, and the 12 runs took 21.7 s together (the
``rtl_simulation_s`` figure) against 20.4 s before.

``signoff run signoff/lamphun.toml --only mutants`` at 63c9795 (6 threads,
5 minutes 48 seconds) caught it::

   PASS  mutants      2 of 2 items passed, 348 s
   all      pass  86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control  pass  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Its line in ``mutants/mutants.csv`` names the run::

   102,control,caught,test=stop_closing,"rtl/stripe_encoder.sv:175: ..."

The extended run also passes at gate level. ``signoff run --only gatesim``
with the bench of cafd6b7, on the synthesized and routed netlists of the
fifteenth run (``runs/fifteenth_signoff.rst``), gave
``PASS  gatesim      24 of 24 items passed, 226 s``.

The other two survivors change what is seen at the pins only after more
recording than a run of the sign-off set can hold:

===== ========================================== ===========================================
no.   mutant                                     why no sign-off run catches it
===== ========================================== ===========================================
95    ``STRIPES_HI`` loaded at every register    The stripe count is cleared when a
      read, not only at a read of                recording starts, so bits 23:16 stay 0
      ``STRIPES_LO``                             until it passes 65,536 stripes, and only
                                                 then can a read between the pair change
                                                 ``STRIPES_HI``. That takes 512 MiB of
                                                 frames, 13.4 s of recording at 40 MB/s,
                                                 or about 2.7 hours of simulation at the
                                                 bench's 1.4 ms of simulated time a second.
100   the stripe manager's ``entered`` flags     A column whose page 63 fails enters its
      kept at a block change                     next block at once and is kept from
                                                 changing blocks again at stripe 64. With
                                                 the flag kept, the column also skips the
                                                 change at stripe 128 and programs page 0
                                                 of a full block. Stripe 128's operation
                                                 starts 26.4 ms into a recording at
                                                 40 MB/s (128 x 204.8 us + 153.6 us),
                                                 about 19 s of simulation, as much as the
                                                 other 12 runs together.
===== ========================================== ===========================================

Survivor 100 is now caught outside the sign-off bench. The run
``+test=end_of_block`` of the same testbench records 1,050 frames of 1,020
bytes (131 stripes) at 40 MB/s with column 0's program of page 63 failing,
checks every page against the walk of the recording and plays the whole
recording back. ``make check-end-of-block`` builds the bench with Verilator
and runs it, and it passes on the RTL (51 s of simulation for 63.9 ms
simulated). ``make check-end-of-block-fault`` runs it with the mutation
applied to a copy of ``rtl/stripe_manager.sv`` from
``scripts/bench/mutant_100.patch``, and the run fails at stripe 128::

   BENCH FAIL at 26447863.440 ns: column 0: program of block 18 page 0, which is not erased

The walk of the recording now takes a column moved at page 63 into the
block named by the next-block field of the following stripe's header, as
the protocol models page gives under "Decisions in the reference model".
The run would bring the sign-off runs to about 68 s, over their budget of
40 s, and the sign-off command allows no more than 12 runs, so it stays
outside. The sign-off mutant check therefore still lists 100 as a survivor
(26 of 30 and 18 of 20 at 46c159f), and the block change after page 63 stays
among the uncovered branches of the sign-off coverage. The record is
``runs/end_of_block.rst``.

Release 1.3
-----------

The patches of ECO 1 and ECO 2 change the RTL, and with it the draw. On
release 1.3's sources the general draw left 3, 4, 13 and 22 at first (26 of
30 with the sign-off bench and the runs outside it). Mutant 13 is the old
12 (``lookup_pending`` inverted at a recording start). The run
``+test=badmap_idle_read`` catches it with 160 bad map words of column 0
and a recording start that fails at once, after which an idle
``BADMAP_DATA`` read returns the old bit on the mutant. Sign-off counts the
run as an extra bench (``signoff run --record`` on release 1.3's build
folder): 27 of 30 in the general draw and 18 of 20 in the control draw,
survivors 3, 4, 22, 95 and 100.

Mutant 4 holds ``recording_before`` at 1 in the load of the recording's
frame length, so the length is no longer latched at the start. Outside
recordings the length now follows ``FRAME_LEN`` anyway, so the two differ
only if a ``FRAME_LEN`` write and the start command land in consecutive
core cycles, while the SPI port lands one write every 3.2 us at most (32
SCLK rises at the interface's fastest SCLK). ``make check-formal`` proves
the first step by k-induction on the release's RTL
(``formal/frame_len_start``): the recording status of the stripe manager
rises only in the cycle after a start command, and, with register writes
two or more core cycles apart, the register file's latched length equals
``FRAME_LEN`` wherever the status rises and the length is not being loaded
anyway, so the load that the mutant removes writes the value already held.
With writes allowed in consecutive cycles the second proof fails, and with
an erase command that starts a recording the first fails (``make
check-formal-fault``, both in CI). The spacing of the SPI port's writes
rests on the interface's SCLK limit and ``spi_port``'s toggle synchroniser
and is not proved. The sign-off command still lists the mutant as a
survivor, since no run at the pins can show it.

Release 1.4
-----------

ECO 3 adds column 5's header decoder, its registered compare and the
run ``+test=header_two_lost`` to the extra bench. The draw did not move:
on release 1.4's sources (CI's ``make bench`` on 2eade05, and ``make
signoff SIGNOFF_ARGS=--record`` on release 1.4's build folder) the general
draw caught 27 of 30 and the control draw 18 of 20, with the same
survivors 3, 4, 22, 95 and 100, and coverage stayed at 98.3% of lines and
96.1% of branches.

Release 1.5
-----------

Release 1.5 changes only the flow, so its sources are release 1.4's. Its
sign-off (``make signoff SIGNOFF_ARGS=--record`` on its build folder, and
``signoff run --record`` again at 284015f) gave the same draw, 27 of 30
and 18 of 20 with the same survivors, and the same coverage.
``make check-end-of-block-gates`` passed on its routed netlist, so the
block change now runs at gate level on this release too.
