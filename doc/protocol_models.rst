Protocol models
===============

Two rumur models check the program-failure protocol of the recording
engine. The pipeline model (``model/murphi/pipeline.m``) follows the
recording schedule of the microarchitecture page event by event: share fill,
bus transfer, program, status capture, replay, deferred parity build, stop
and closing stripe. The message model (``model/murphi/messages.m``) follows
the messages between the stripe manager, the flash bus engine, the column
sequencers and the NAND parts for the same operations, down to the status
byte. Both carry the rules of the specification's recording section, so a
rule that is missing or wrong shows up as a counterexample.

``make model`` runs both outside CI, and ``make model-findings`` takes each
rule that the models found necessary out again and checks that its
counterexample comes back. Each run is generated with
``rumur --deadlock-detection stuck --threads 2`` and compiled with
``gcc -O2 -mcx16``. ``model/murphi/trace.py`` prints a counterexample of the
pipeline model as a list of events with their times.

Pipeline model
--------------

The model holds the tables that the stripe manager keeps: two page slots per
data column, the even and odd accumulator of each parity column, each
column's NAND part with its array and cache register, the open headers with
their move records, the block each column writes, the replay in flight and
the columns that are catching up. Every event of the schedule is a rule, and
every rule is guarded only by the conditions that the specification states.
The encoder stalls only where rule 2 says it must (a slot or accumulator that
is not free), and the bus waits only where rule 4 says it must.

The model runs in two ways.

Untimed
   Events happen in any order that the rules allow. A program may take any
   time, a status may be read at any time after its program ends, and
   whether a failed stripe's bus operation started more than 12 us late is
   left open at each failure. Stalls are allowed. This is the run that
   checks ownership, data, order and deadlock for every interleaving. Its
   size is two data columns with P and Q, four stripes per recording and two
   program failures per recording, after which the model starts a new
   recording.

Timed
   Every event fires at its time, in units of 0.8 us: a share fills in 64
   units (51.2 us), a bus operation takes 68 (53.96 us and tWB, rounded up),
   a program 175 (140 us), a status read 1, the cache busy time after the
   replay's 15h 3, a deferred build 7 (5.1 us), and a padded share after a
   stop 6. Every duration is rounded up, so the margins that the model sees
   are a little smaller than the specification's. Here an encoder stall
   while recording is an error, because at 40 MB/s a stall loses frames.
   Timing only means something at full size, so this run has four data
   columns with P and Q, eight stripes and two failures per recording.

The checks are:

=========================================== =====================================================
check                                       how it is made
=========================================== =====================================================
ownership                                   A page that is in a part's array or cache still has
                                            its slot or accumulator (invariant). A status frees
                                            only the buffer of its own page. A deferred build
                                            finds the four data pages of its stripe held.
data                                        A stripe transfer, a replay and a deferred build read
                                            a buffer that holds the page of their own stripe. A
                                            deferred parity page is built before its transfer
                                            starts, since every column's byte ``j`` crosses on the
                                            same strobe.
order                                       Pages of a block are programmed in rising page order
                                            and each once. Stripes cross the bus in order. A part
                                            holds the results of at most two pages at a time, as
                                            its status byte does.
move records                                A record lands only in a header that has not crossed
                                            the bus, and a header takes one record.
playback                                    At the end of each recording the model follows the
                                            move records from stripe 0 as the reconstructor does.
                                            Every page that it does not find with a good status
                                            must be one counted in ``LOST_PAGES``, and no stripe
                                            may have more erasures than parity columns.
timing (timed run only)                     The encoder never stalls while recording.
deadlock                                    No reachable state is stuck, and every recording can
                                            end (liveness).
=========================================== =====================================================

Message model
-------------

The stripe manager presents one operation at a time to the engine and waits
for its answer. The engine passes each selected column a request, the
sequencer sends the program or status command to its part, and the part
answers a status command with its status byte. Each link is a channel that
holds one message, and a message that its receiver does not expect in its
state is an error: a program command to a part that is busy (bit 6 low), an
operation presented while the engine is busy, a reply that the engine did not
ask for, a status byte that no sequencer asked for, and a release of a slot
whose page is still outstanding.

The part follows the usual NAND status layout as the interface page gives
it. Bit 6 is set when the part takes commands (its cache register is free,
and no page confirmed with 10h is still programming), bit 5 when the array is
idle, bit 0 holds the result of the last page programmed and is defined only
while bit 5 is set, and bit 1 holds the result of the page before it and is
defined only while bit 6 is set. A bit that is not defined reads either way.
The sequencer keeps the pages it has sent and not yet had a result for, and
decodes the status byte against that list:

====================== ============================== =====================================
bit 6, bit 5           pages outstanding              results taken
====================== ============================== =====================================
0, any                 any                            none (the part is busy)
1, 0                   one (in the array)             none
1, 0                   two (older done, newer in the  older page from bit 1
                       array)
1, 1                   one                            that page from bit 0
1, 1                   two                            older from bit 1, newer from bit 0
====================== ============================== =====================================

The model checks that every result that the sequencer reports is the part's
own result for that page, that a slot is written only when no page of it is
outstanding, that pages reach a block in rising order, and that every
recording ends. Its size is two data columns and one parity column, three
stripes and two failures per recording. It leaves the fill order, the
deferred build and the timing to the pipeline model.

Results
-------

Figures from ``make model`` and ``make model-findings`` on this machine with
two threads (run of the commit that adds this page).

======================== ===================== =============== ======== =========================================
run                      size                  states          time (s) result
======================== ===================== =============== ======== =========================================
messages                 3 columns, 3 stripes,       781,438     39     no error
                         2 failures
pipeline                 2 data, P, Q,             3,110,162    140     no error
                         4 stripes, 2 failures
pipeline_timed           4 data, P, Q,             1,211,873     59     no error
                         8 stripes, 2 failures
messages_bit0            as messages                  28,533      1     status attributed to the wrong page
timed_no_build_wait      as pipeline_timed,            7,351      0     deferred parity page sent before it was
                         1 failure                                      built
timed_no_cached_skip     as pipeline_timed,            6,841      0     encoder stalls at 40 MB/s
                         1 failure
timed_no_replay_limit    as pipeline_timed             5,454      0     encoder stalls at 40 MB/s
closing_on_replay_only   as pipeline                  47,208      1     page missed by playback and not counted
                                                                        as lost
======================== ===================== =============== ======== =========================================

The times are for the verifier alone. Generating and compiling each model
takes another 10 to 20 s, and ``make model`` took 4 min 44 s in all.

Findings
--------

Each finding below is a rule that the models showed to be needed. The first
four were already in the specification's recording section when the models
ran, and the models confirm them; the fifth and sixth change it. Each comes
with the scenario that the testbench should run.

Deferred build before the transfer
   Without the rule that a stripe's bus operation waits for its deferred
   parity build, the timed model fails as follows. P fails stripe ``N`` and
   is replayed. ``N+2`` starts to fill at 409.6 us with P skipped, and its
   bus operation would start when the good columns' ``N+1`` statuses return
   at about 600 us, while its data, and so ``P_N+2``, is complete only at
   614.4 us. Bench scenario: P (column 4) fails stripe ``N`` at 40 MB/s. The
   testbench must see ``N+2``'s program operation start no earlier than
   5.1 us after ``N+2``'s last word enters the encoder, and column 4's page of
   ``N+2`` equal to P of the four data pages (``+test=fail_parity``).

Skipping an accumulator held by a cached page
   If only an accumulator that holds a replay is skipped (rule 6 as worded on
   the microarchitecture page), the encoder stalls at 614.4 us in the same
   scenario. ``N+3``'s first share needs P's odd accumulator, which holds
   ``P_N+1`` in P's cache until its status at about 682 us. The
   specification's wording (skip an accumulator that holds a replay or a page
   in the parity column's cache) passes. Bench scenario: the same run must
   show the ingest port never held off and the P pages of ``N+2``, ``N+3``
   and ``N+4`` built from the data pages.

Replay limit
   With rule 7 as on the microarchitecture page (only a second failure on
   the same column, or a second column in the same stripe, is left as an
   erasure), the timed model stalls the encoder at 614.4 us. Column 0 fails
   stripe ``N`` and is replayed, and column 3 fails stripe ``N+1`` (status at
   600.0 us, while column 0 still catches up) and is replayed too. Both
   columns then hold their slots of ``N+1`` when ``N+3`` starts, and only one
   of them can be filled last. The specification's condition (replay only if
   no column is catching up and the failed stripe's operation started at most
   12 us late) passes with any two failures in eight stripes. Bench scenario:
   column 0 fails stripe ``N`` and column 3 fails ``N+1`` at 40 MB/s. The
   testbench must see no 15h to column 3, ``LOST_PAGES`` 1, the move record of
   column 3 in ``N+2``'s headers, no ingest hold-off, and a playback that
   rebuilds column 3's page of ``N+1`` as an erasure.

A catching-up column's cache is free when it is needed
   The specification lets a column that is catching up take a stripe into its
   cache only when its cache register is free. Both models pass without that
   condition too (``CACHE_FREE=false`` in the pipeline model), because the
   column's share of ``N+2`` goes into the slot of ``N``, which frees only
   with the replay's status, and that status can be read only once ``N+1`` has
   left the cache. For the same reason a part never holds more than two
   unread results. The condition costs nothing and the RTL may keep it as a
   check.

Closing stripe for a move without a replay
   The specification writes a closing stripe only if a page of the last
   stripe was replayed. The untimed model finds a move record that is lost
   without one. Columns 0 and 5 fail stripe ``N``, and the recording stops
   during ``N+1``, so ``N+1`` is the last stripe. Column 0 is replayed and its
   record takes ``N+1``'s header. Column 5's page is left as an erasure and
   the column enters its new block with ``N+1``, so its record falls on the
   header after ``N+1``, which is never written. Playback then looks for
   column 5's page of ``N+1`` in the old block, finds it erased and rebuilds
   it, so the stripe loses a column of protection without the loss being
   counted. We therefore write the closing stripe whenever a move record
   falls on the header after the last stripe (``CLOSING_ANY_MOVE``, on in the
   models). Bench scenario: columns 0 and 5 fail stripe ``N`` and a stop
   arrives while ``N+1`` fills. The testbench must see a closing stripe
   ``N+2`` (closing and last, valid words 0, moved column 5 and its new
   block) on all six columns, ``LOST_PAGES`` 1, and a playback of ``N+1``
   with no erased column.

Status bits of a cache program
   The microarchitecture page gives ``op_fail`` as status bit 0. The message
   model with that decode fails. Column 0 fails stripe 0 and its replay is
   confirmed with 15h. A status read right after it finds bit 6 set (the
   cache is free) and bit 5 clear (the replay is programming), and bit 0,
   which is not defined then, is taken as the replay's result. In the other
   order of events the result of the replay is only in bit 1, once the
   cached ``N+1`` has moved into the array. The engine must therefore pass up
   bits 0, 1, 5 and 6 of every column (or decode them as in the table above),
   and the stripe manager must take a result only where the table says.
   Bench scenario: in ``+test=fail_data`` the flash model drives bit 0 high
   (failed) whenever bit 5 is low and bit 1 high whenever bit 6 is low, so
   that a design that reads an undefined bit sees a false failure.

What the writer decided
-----------------------

Where the specification left a choice open, the models take the following.

- A move record in the header of stripe ``X`` says that column ``m``'s page
  of ``X-1`` is in block ``B`` and that ``m`` continues there. A move without a
  replay enters the new block with the column's first stripe not yet sent.
  If that is the stripe after the lost page, its own header carries the
  record, so playback reads the lost page as erased. Otherwise the header
  after it does, and if that header already holds a record the move waits a
  stripe. A column that already has a move pending takes no second one.
- A replay is made only if the header after the failed stripe is free and
  open. Of two columns failing in one stripe the lower-numbered is replayed
  (the order in which the status capture walks the columns).
- A column stops catching up when nothing of it is outstanding: no page in
  its array or cache and no unread result.
- The column filled last is one whose slot is not free when the stripe
  starts, a catching-up column first, and otherwise column 3.
- A stop makes the stripe being filled the last one, even if none of its
  shares has started (it is then all padding with valid words 0). Padding
  may wait for a slot, since no ingest data is behind it. Of a stop that
  finds the current stripe exactly full, the model therefore covers only the
  case in which that stripe's header has already crossed the bus. The chip
  marks the full stripe itself last while its header has not (interface
  page, Stop recording).
- Pages of the closing stripe carry no frame data and are not replayed, and
  their failures are not modelled.
- The untimed model reads a status at any time after the program ends. The
  timed model reads it in the first bus gap, as the specification assumes,
  and all results that are ready at the end of a status read are captured by
  it. Both need the status decode of the table under `Message model`_, since
  the result of a replay whose successor has left the cache is only in
  bit 1.

What the models leave out
-------------------------

The pipeline model works at the level of whole shares, transfers and
programs, so the 8-cycle failure response is one atomic step and tRHW, tRHZ
and the bus cycles inside an operation are not modelled. Blocks are
generations (the first block, then one per move), and a block never fills,
so the move of a column at page 63 is not covered here. Program time is
fixed at the flash model's 140 us in the timed run, and the timed run stops
only at its eighth stripe. Erase, reset, bad blocks found before recording,
the allocator's prefetch and the header's P and Q flops are left out. SEC-DED
and the page contents are left to the Python reference model. Q behaves as P
and is included at both sizes.

The message model has no timing and no fill order. It fills a stripe into all
its slots at once, gives up a failed page without a move record, and leaves
out the closing stripe. Three stripes a recording was the largest size that
kept the run well under five minutes.

Decisions in the reference model
--------------------------------

The Python reference model in ``model/`` takes the same decisions on move
records and the closing stripe, and these on the formats:

- The share filled ``i``-th (``i`` from 0) holds stream words ``512i`` to
  ``512i + 511`` of the stripe and goes to data column ``(L + 1 + i) mod 4``.
  With ``L = 3`` this is the microarchitecture page's share ``k`` to column
  ``k``.
- A header syndrome whose pairs name a bit beyond the 128 header bits cannot
  come from one error and is uncorrectable.
- A replay at page 63 fills the new block, so the column enters a further
  good block with the next stripe. The header of that next stripe (at page
  0) carries, in the column's next-block field, the block that holds that
  stripe, and playback takes it from there for a column that the probe's
  move record moved at page 63. In every other header the next-block field
  is the column's prefetched block.
- A failed program leaves its page unprogrammed in the model, so it reads as
  erased. The flash model of the testbench may leave anything there.
