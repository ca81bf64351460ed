Testbench time, frame-store cases and mutants
=============================================

Surviving mutants 6, 24, 94 and 100
-----------------------------------

The sign-off's draw on the RTL with the aged frame-length table gave the same
numbers as before (``signoff run signoff/afs.toml --only design,bench,mutants``,
repeated after each merge of the main line, 5 minutes).
Mutant 100 now stands at ``rtl/slip_ctrl.sv:769``, since lines were added
above it. Mutant 6 is proved to change no output, and 24, 94 and 100 are
caught by a new bench run, ``restarts`` (``tb/afs_tb_mutants.sv``), with
input 0 direct and input 1 stored at 4 samples a frame. The RTL was not
changed.

Mutant 6 holds ``~head_valid[1]`` at 0 in ``accept`` of the write queue.
That term matters only with the head of input 1 empty and 11 entries stored,
and an empty head always comes with an empty store: the head is refilled from
the store at every edge where it is free, and a flush empties both, so no
edge leads into such a state. ``make mutant-proofs`` now also runs ``tests/proofs/queue_accept.sby``: the unit and a copy changed by
the same stuck-at on the same cell, every input free, every port and every
register compared, from a start of zeros. No assumption on the inputs is
needed, because the proof holds for any sequence of offers, flushes and full
bits. The induction closes at depth 2 and the proof passed in 2 s. At
depth 1 the step fails on the entries, from a start that no edge leads into,
as the earlier run of the model checker on this unit did (bench-4). The
``broken`` task holds the term at 1 instead, and
the base case fails at step 12 on ``dropped_event``.

Mutant 24 lets a threshold change resynchronise channel 9 while input 0 is
not running. Between a restart and the first credit tick the channel already
holds its restart values, except the slip flag, which an issue clears and a
restart leaves as it is. A set flag shows only on the direct path, and only
if the channel's fade-in has gone past its first step before its first new
sample. That happens when a sample issued before the restart reaches the
crossfader after it. The case holds ``emb_ready`` low until a sample of
channel 9 waits in the direct buffer, restarts input 0 by clearing and
setting its enable bit in CONTROL, releases the output once the input is
live, and writes a ready level of 66 while the input refills. In the
reference model the first new sample of channel 9 continues its fade-in at
step 2, which the case checks as its setup, and the comparison holds the
design to it. The mutant starts a new crossfade from the held value instead:

.. code-block:: text

   263726.235 ns: channel 9 waits in the direct buffer after 5 single transfers
   280835.001 ns: ready level 66 written while input 0 refills after its restart
   347554.958 ns: ERROR mismatch on emb_data: design 00000000ffff6700, model 00000000fffecf00

Mutant 94 leaves ``blanking`` of input 1's extractor without its reset. A
core reset that falls after a blanking SAV and ends before the next active
line's SAV then lets that SAV count as a frame start, one frame early. The
case asserts ``rst_n`` for 20 cycles, 8 cycles after the blanking SAV of
input 1, and reads FRAME1 after the next SAV, which must be 0. In the
sign-off's mutant run the reset of the read-set case had already fallen in
a blanking line of input 1 (a frame of 4 samples is two lines), and the
mutant failed there on the frame tag of a written word:

.. code-block:: text

   506570.903 ns: ERROR mismatch on fs_wr_data: design 84000000002133ef, model 83800000002133ef

With ``+keep_going`` the run goes on to the blanking case, which fails on its
own check as well:

.. code-block:: text

   657050.280 ns: rst_n low in the vertical blanking of input 1
   698855.001 ns: cycle 56610: first MISMATCH on reg_rdata, reading 023: design 0000000000000001, model 0000000000000000
   698895.001 ns: ERROR FRAME1 after rst_n in the vertical blanking reads 1, expected 0

Mutant 100 leaves ``retire_number`` of ``slip_ctrl`` without its reset, so a
core reset in the middle of a read set leaves the count of its retired
entries. The case asserts ``rst_n`` as channel 7 of a read set of input 1
is taken at the output, then starts playback afresh. The mutant numbers the
first set after the reset from the stale count:

.. code-block:: text

   432840.390 ns: rst_n low as channel 7 of a read set of input 1 leaves the block
   612577.418 ns: ERROR mismatch on emb_channel: design 0000000000000019, model 0000000000000010

The failing lines above are from the sign-off's mutant run
(``signoff run signoff/afs.toml --only design,bench,mutants``), which
simulates its own mutated netlist. Each mutant was also written by hand into
a copy of the RTL under ``build/mut`` (the continuous assignment of channel 9,
and the register moved to a block without reset), and the ``restarts`` run,
built with Verilator as the sign-off builds the bench, failed on each at the
first mismatch: 24 at 347,332.748 ns on ``emb_data``, 94 at 506,570.903 ns on
``fs_wr_data`` and 100 at 612,528.038 ns on ``emb_channel``. The unchanged
RTL passes the run. The checks of the case setups can be broken with
``+review_break=refill_step`` and ``+review_break=blanking``, and both then
fail as they must.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - draw
     - bar
     - before
     - after
   * - all modules
     - 26 of 30
     - 27 (6, 16, 24 survive)
     - 28 (6, 16 survive)
   * - control logic
     - 14 of 20
     - 18 (94, 100 survive)
     - 20

The sign-off still counts 6 and 16 as survivors, since its own proof gives
no answer for either in its time. Both are proved by ``make mutant-proofs``
(19 s for the two).

Time
~~~~

The ``restarts`` run takes 56,614 cycles, most of them the coefficient load
and the refills after the two core resets. Before the merge of the aging run
the sign-off's bench check counted 27.2 s of simulation for nine runs, 0.97 s
of them for ``restarts``, at a load average of 6 to 9 on 15 cores. After it
the ten runs took 36.9 s, 1.14 s of them for ``restarts``, at a load average
of 9. The limit is 40 s.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - cycles before
     - cycles after
   * - restarts
     - none
     - 56,614
   * - all runs (with ``aging``)
     - 1,641,659
     - 1,698,273

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The ``restarts`` run was not added to the ECO revision's bench
  (``eco/design.json``), whose sign-off draws its own mutants.
* The proof of mutant 6 covers the write queue alone. It needs nothing from
  the rest of the block, because every input of the unit is free.
* The channel 9 case finds its moment from the reference model's direct
  buffer, so it depends on the model keeping that buffer as the design does.
* Coverage and the gate-level runs were not repeated with the new run.


bench-7
-------

Two faults of the testbench were mended (the exit status of a failing run and
finding A8), and the frame-length table aging (finding A6), which landed in
the RTL and the reference model at the same time, got its runs. No change of the RTL was needed. All figures are
from the branch head after the merge of the aging change.

Exit status
~~~~~~~~~~~

A failing run of the top-level bench printed ``BENCH FAIL`` and then called
``$finish``, so it ended with exit 0. The playback and crossfader unit
benches did the same. The sign-off judges a run by its last line, but a make
target or a run by hand that looks at the exit status took such a run as
passed. These benches now call ``$fatal`` after the ``BENCH FAIL`` line, both
at the final count of errors and in ``fail()``, which a stopped run and the
watchdog use. The other unit benches did so already.

The review_reset run with ``+review_break=coef_once`` expects the wrong
COEF_ADDR after a register-port reset. An unknown run name stops in
``fail()``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - run
     - simulator
     - exit before
     - exit after
   * - ``+test=review_reset +review_break=coef_once``
     - the simulator, as ``tools/tests.mk`` runs it
     - 0
     - 1
   * - the same
     - Verilator, the sign-off's build
     - not run
     - 1
   * - ``+test=none``
     - Verilator, the sign-off's build
     - not run
     - 1
   * - ``+test=review_reset``
     - the simulator
     - not run
     - 0

.. code-block:: text

   1245.001 ns: ERROR COEF_ADDR after a load held across reg_rst_n (005) reads 00000065, expected 00000066
   BENCH FAIL
   [1337087000] %Fatal: afs_tb.sv:2010: Assertion failed in afs_tb.unnamedblk106: 1 checks failed

``make stale-table`` now passes only with exit 0 and ``BENCH PASS`` as the
bench's last line, since the simulator prints its warnings after that line.

Response-time budget (A8)
~~~~~~~~~~~~~~~~~~~~~~~~~

The faults run answers every read 400 cycles after its transfer while both
inputs crossfade, and checked only OVERRUNS. That counter moves once the
queue of 16 read sets is full, and a store a little over the budget lets the
queue grow too slowly to fill in the 39 ticks of the run's window, so stores
at 430 to 460 cycles passed.

The new check follows from the budget. A tick with both inputs crossfading
gives 64 requests, four turns of the 16-entry response table, and an entry
is held from its request until its sample is passed on. In this run the
request tags come round every 402 cycles at R = 400, so the four turns take
1608 cycles against a tick of 1687, and every set of a tick has issued
before the next tick. The playback reference now counts, at each tick of the
window, the sets of earlier ticks that still wait, and the run fails when any
tick finds one. Past the budget each tick hands about 4(R+2) - 1687.5 cycles
of table work to the next, and a set is found waiting once that sum exceeds
the slack after the tick's last request, about 1687.5 - 3(R+2) - 16 cycles.

To see the check fail, give the run a later store:

.. code-block:: sh

   build/signoff_bench/bench/obj/bench +verilator+seed+1 +test=faults +response_cycles=430 +period_ns=12.345

.. code-block:: text

   425095.001 ns: store answers every read after 430 cycles
   1258995.001 ns: OVERRUNS with the store at its response-time budget = 0, correct
   1258995.001 ns: ERROR 24 of 39 ticks found read sets of an earlier tick pending, up to 2, the first in cycle 61523
   BENCH FAIL

It exits 1. With ``+response_cycles=400`` and with no plusarg the run
passes (exit 0):

.. code-block:: text

   1258775.001 ns: OVERRUNS with the store at its response-time budget = 0, correct
   1258775.001 ns: no read set of an earlier tick pending at any of 39 ticks

In the simulator the same run gave:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - response (cycles)
     - ticks with a set waiting
     - most sets waiting
     - OVERRUNS
   * - 400
     - 0 of 39
     - 0
     - 0
   * - 420
     - 0
     - 0
     - 0
   * - 421
     - 0
     - 0
     - 0
   * - 422
     - 0
     - 0
     - 0
   * - 423
     - 6
     - 1
     - 0
   * - 424
     - 12
     - 1
     - 0
   * - 425
     - 16
     - 1
     - 0
   * - 430
     - 24
     - 2
     - 0
   * - 445
     - 29
     - 4
     - 0
   * - 460
     - 30
     - 6
     - 0

Note that the tags come round at R+2, one cycle later than the R+1 that the
specification's bound on the table uses, so in steady crossfading the table
carries at most 419 cycles rather than 420. The budget of 400 is not
affected, and the specification was not changed.

Frame-length table aging (A6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the merge of the aging change, ``make stale-table`` passes, and
``make test`` now runs it as its own step. The run before the merge, with the
same make target:

.. code-block:: text

   21895703.078 ns: ERROR input 0 read frame 11 index 0 channel 0, written 258 received frames ago (limit 8)
   22708695.001 ns: 448 reads of input 0 older than 8 frames, the oldest 259 frames, over 264 frames
   stale-table: BENCH FAIL, exit 1

and after it (10 s):

.. code-block:: text

   22708695.001 ns: 0 reads of input 0 older than 8 frames, the oldest 3 frames, over 264 frames
   stale-table: BENCH PASS

The stale_table run takes 1.8 M cycles, too long for the sign-off's bench.
The new run ``aging`` shows the edge of the rule in 72,773 cycles, so that
the gate-level runs and the mutants see it. Input 0 is stored and gets no
event while it writes. The SDI source can now send quick frames, a blanking
SAV and an active SAV (four beats) each, with every line a blanking line so
that no line starts a frame. The audio lines go on, so the input stays live.
The quick frames hold no samples, and FRAMES is 0 while they pass. At a
nominal count of 4 the frame loop gave a credit tick at each quick frame,
the stall moved the read positions and input 0 stopped writing. The
specification's condition of two samples a frame concerns an input that
writes, and input 0 writes nothing while its tag runs on.

The run takes the tag to P+128 right after channel 0 writes the first word
of a frame P, so that this word is forgotten and P+1 never enters the
window. It then lets input 0 fill its table, raises the ready level to 127
and takes the tag to W+125, W being the frame being written (Verilator, the
sign-off's build):

.. code-block:: text

   396842.370 ns: event for frame 10 at frame tag 137, an age of 127
   396860.888 ns: input 0 ignores the event for frame 10, outside the window
   688554.720 ns: input 0 writes frame 15 at frame tag 137, its table holds frames 12 to 14
   689375.001 ns: event for frame 12 at frame tag 140, an age of 128
   689400.353 ns: input 0 ignores the event for frame 12, outside the window
   731033.865 ns: event for frame 13 at frame tag 140, an age of 127
   731052.383 ns: input 0 starts playback at frame 13
   856718.310 ns: frame 13 read on to index 5 after it left the window
   856718.310 ns: event for frame 13 at frame tag 141, an age of 128
   856736.828 ns: input 0 crossfades from frame 14 to silence

Each step is checked at ``fs_rq_`` (no request after an ignored event, 32 or
more requests of the frame that starts, none of frame 14 while frame 13 reads
on, and after the repeat none of frame 13 and 32 or more of frame 14), besides
the comparison with the model. ``+review_break=aging_tag`` stops the tag one
frame short of W+125 and fails four checks, and ``+review_break=aging_word``
stops it at P+127 and fails four from the first. Both exit 1.

Results
~~~~~~~

``signoff run signoff/afs.toml -j 4 --only lock,design,bench,mutants,coverage
--out build/signoff_bench`` (the checks of ``make bench``, 8 minutes):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - check
     - before (3835ec2)
     - first form of the aging run
     - after
   * - bench runs
     - 8 of 8 pass
     - 9 of 9 pass
     - 9 of 9 pass
   * - line coverage
     - 99.08% (bench-6)
     - 98.71%
     - 99.09%
   * - branch coverage
     - 98.26% (bench-6)
     - 97.93%
     - 98.27%
   * - mutants, all modules
     - 27 of 30 (bench-6)
     - 27 of 30
     - 27 of 30 (6, 16, 24 survive)
   * - mutants, control logic
     - 18 of 20 (bench-6)
     - 18 of 20
     - 18 of 20 (94, 100 survive)

The first form of the aging run had no case of frame P. The two branches of
``slip_ctrl`` that forget the previous word were then the only lines of the
aging change that no run reached. The aging run is the shortest, so the
mutant check tries it first, and it is the run that catches 30 of the 45
mutants caught, mutant 1 (``first_aged`` in ``slip_ctrl``) among them.

Each run on its own, in Verilator's build of the sign-off, one after the
other at a load average of about 3:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - run
     - cycles
     - seconds before (3835ec2)
     - seconds after
   * - workload
     - 103,810
     - 1.68
     - 1.71
   * - faults
     - 312,525
     - 5.10
     - 5.12
   * - slips
     - 151,667
     - 2.51
     - 2.54
   * - backpressure
     - 218,808
     - 3.51
     - 3.67
   * - mode
     - 247,201
     - 4.01
     - 4.07
   * - review
     - 185,722
     - 3.03
     - 3.09
   * - review_reset
     - 108,310
     - 1.72
     - 1.81
   * - frames
     - 240,843
     - 3.99
     - 4.11
   * - aging
     - 72,773
     - 
     - 1.17
   * - all
     - 1,641,659 (1,568,886 before)
     - 25.55
     - 27.29

The sign-off's bench check counted 25.9 s of simulation before and 27.5 s
after, each with the machine shared.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* Gate-level runs were not repeated, so the aging run has not yet run on a
  netlist.
* The flow steps of ``make test`` (synthesis, placement, equivalence, the
  early check and the floorplan check) were not run, since no RTL or
  constraint changed in this round. Its lock check, unit benches and
  stale-table run passed, and the sign-off checks above are those of
  ``make bench``.
* The ECO revision's bench (``eco/design.json``) does not include the aging
  run and was not run.
* The new ``$fatal`` of the crossfader unit bench was not seen to fail,
  since it has no switch that breaks an expectation. That of the playback
  unit bench was seen once, on a scratch copy of ``slip_ctrl`` whose aging
  never fires (``make unit-playback PLAYBACK_RTL=...``): 246 checks failed,
  exit 1.
* The faults run cannot tell a store at 420 to 422 cycles from one within the
  budget, because a set of an earlier tick would wait only after more ticks
  of crossfading than its window holds. It fails from 423 cycles on.
* The branch of ``slip_ctrl`` for a channel-16i word that arrives in the very
  cycle in which the previous word ages is reached, but a change of it alone
  shows at no port in this run, because the forgetting in the cycles before
  already clears the same state.


bench-6
-------

The register port now numbers a request that follows a low ``reg_req`` as
the complement of the core's kept number, seen on ``reg_clk`` through a
two-flop synchronizer that the number reset clears (specification, Request
numbers). The reference model took the previous number inverted. It now
keeps the same synchronizer, cleared by the same stage of the core reset's
synchronizer on ``reg_clk``, and numbers a fresh request from its second
stage. The RTL was not changed.

With the model changed, all eight runs pass. The faults run keeps its check
of the read of COEF_ADDR after the write cut by ``reg_rst_n``. To see it
fail, ``rtl/reg_port.sv`` of the commit before the rule change was put into a
scratch copy of the project with the new model. The faults run then failed
at that read, first at the model comparison and, with ``+keep_going``, at the
check itself:

.. code-block:: text

   3261295.001 ns: ERROR mismatch on reg_rdata, reading 005: design 0000000000000033, model 0000000000000000
   3261335.001 ns: ERROR COEF_ADDR after a write cut by reg_rst_n (005) reads 00000033, expected 00000000

Surviving mutants
~~~~~~~~~~~~~~~~~

The sign-off drew the same 30 and 20 mutants as in bench-5. Three survivors
got a test each (18, 27 and 101, which the first cases had let through), and
one more (16) was proved to change no output.

Mutant 18 holds bit 2 of the partial sum of slots 0 to 10 in the kept-set
count of ``slip_ctrl`` at 0. That sum reaches 4 to 7 only with at most 12
sets pending, where the count cannot meet the full test, except when it
wraps. With exactly four sets pending in slots 0 to 10 and a pop at the same
edge, the count becomes 31 instead of 3, and a tick of input 1 alone then
finds the pool full. A set of input 1 goes to the lowest free slot when input
0 does not push. The backpressure run (input 0 direct) now empties the
queue, holds ``fs_rq_ready`` until four sets are pending, lets all but the
last request of the head set through and places the last one in the cycle
before a tick. That tick's set must be queued. The mutant fails there:

.. code-block:: text

   1941165.001 ns: 4 read sets pending, the head set completing in the cycle before a tick
   2049473.693 ns: ERROR mismatch on fs_rq_valid: design 0000000000000000, model 0000000000000001
   2087005.001 ns: ERROR OVERRUNS after the head set completed before a tick reads 2, expected 1

Mutant 27 inverts bit 4 of the word index in the compare for stored word 17
(``word_index[0] == 17``), so word 17 is not stored when it comes in the first
half of a beat, and the copy of the packet before stays. Word 17 is bits 11
to 4 of the third channel of a group, which the test signal keeps at 0, so
the stale copy equals the new word. The earlier try with word 17 failed
because the packet before carried the same fault. The faults run now
corrects word 17 in groups 1 and 4 of one sample, which start on opposite
halves of a beat, with the packets before them left whole. The checksum
correction then reads the stale copy, and the mutant rejects the packet:

.. code-block:: text

   968835.001 ns: ERROR CORRECTED1 reads 27, expected 28
   969275.001 ns: ERROR CHECKSUM1 reads 3, expected 2

Mutant 16 leaves the second stage of the number reset synchronizer without
its reset, so the numbers are cleared one ``reg_clk`` edge after ``rst_n``
falls. In that time the core reset holds the request synchronizer clear, so
``access_valid`` cannot differ. This was proved with the model checker
(``make mutant-proofs``): the register port and a copy with that synchronizer
changed, each output compared, with the core reset made from ``rst_n`` as in
``afs``, both clocks free and every other input free, from a start of zeros
with ``scan_mode`` at 0 (PDR, PASS in 17 s). With the core reset as a free
input instead, the proof fails at step 8 on ``access_valid``.

Mutant 101 survived the first sign-off run with the cases above, where it was
caught before. It inverts the test for 3FF in ``xyz_first`` of input 1's
extractor, so a timing reference that starts in the second half of a beat is
missed. Packets are 31 words long, so that happens only in a line that has
lost a packet, until the queue of words runs empty again. It was caught
before only because such a line carried a frame start, and the word-17 case
moved the later faults to other lines. The faults run now loses a group-1
packet of input 1 in the line that ends with a frame-start SAV (input 1
then has 10 missing packets in the plan, not 9). The mutant misses that frame
start:

.. code-block:: text

   821843.685 ns: input 1 loses a packet in the line of a frame start
   831688.823 ns: ERROR mismatch on fs_wr_valid: design 0000000000000001, model 0000000000000000

Survivors 6 and 24 stay as before, and so do 94 and 100 in control logic.

The sign-off's mutant check (``make bench``, 248 s) gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - draw
     - bar
     - before
     - after
   * - all modules
     - 26 of 30
     - 25 (6, 16, 18, 24, 27 survive)
     - 27 (6, 16, 24 survive)
   * - control logic
     - 14 of 20
     - 18 (94, 100 survive)
     - 18 (94, 100 survive)

Both bars are met, so the mutant row was taken out of the pending list.
Mutant 16 is still counted as a survivor by the sign-off, whose own proof
gave no answer within its time. Coverage in the same run is 99.08% of lines
and 98.26% of branches.

Time
~~~~

The new cases add about 10,000 cycles to the faults run and 12,000 to the
backpressure run. The lost packet falls in a wait that the faults run had
already.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - cycles before
     - cycles after
   * - faults
     - 302,384
     - 312,525
   * - backpressure
     - 206,981
     - 218,808
   * - all eight
     - 1,546,918
     - 1,568,886

The sign-off counted 30.2 s and 31.4 s of simulation for the eight runs in
two runs, at a load average of about 2 on 15 cores.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The proof of mutant 16 covers the register port and the core reset
  synchronizer only, with scan mode off. It does not cover the rest of the
  block, which only reads the port's outputs.
* The new checks were seen to fail only through mutants 18, 27 and 101.
* Mutants 6 and 24 have no proof.
* Gate-level runs were not repeated with the new cases.


bench-5
-------

The RTL changed for three review findings (specification, RTL freeze): the
playback window is now the frame-length table (A1), the register port numbers
its requests (A3), and every edge that clears an input's live bit empties its
write queue (A4). Against the unchanged reference model, the faults,
backpressure, mode and review runs failed at ``mismatch on fs_rq_valid``. The
RTL was not changed in this round.

Model and playback reference
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model now keeps the length table from the channel-16i words transferred
on ``fs_wr_``, each taken a cycle after its transfer, and records a frame only
when the next tag is exactly one on and the frame itself began with such a
step. The table is emptied at a core reset, at a switch to stored mode, at the
loss time-out and in every cycle in which the input is disabled or ``enable``
is low, ahead of a record at the same edge. The old window of every tag written
since the playback start is gone. The extractor gives a loss signal (the
time-out alone) and a live-clear signal (loss, drop, gap of two or more, input
disabled), and the write queue is emptied at every live-clear edge after the
head taken in that cycle, with the offer of that cycle discarded and not
counted. The register port carries a request number on ``reg_clk``, cleared
only by the core reset through its own two-stage synchronizer, and the core
acknowledges a request with the kept number without performing it.

The playback reference in the testbench follows the same table, cycle by
cycle, from the transfers it sees at the port. It takes the loss and
disabled-input edges from the model, since neither is visible at a port. Its
check that every request names a frame written since the playback start was
dropped, because a frame may now be read after it has left the table (index
running on past the end of a frame whose length is no longer known). With
these changes all eight runs pass on the current RTL.

Two runs now meet a rule by accident and were kept. In the faults run an
event of input 1 names a frame that the table no longer holds at about
1,301,000 ns, so input 1 crossfades to silence and stays silent until its
link-down case. The cause (the run's repeats leaving the named frame more
than three frames behind) was not traced. The backpressure run is 17,000
cycles longer than before, also not traced.

Directed cases
~~~~~~~~~~~~~~

Each case compares against the model at the ports and also checks an exact
expectation taken from the specification.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - finding
     - run
     - case
   * - A1
     - faults
     - Input 0's audio stops at a frame start and stays away for two frames
       while the video runs on, so the input is lost 16,384 cycles after its
       last group-1 packet. Audio returns with a burst, and the frame
       synchronizer is timed afresh from the frames written. No request may
       name a frame from the newest one written before the loss to the first
       one written after the return, because none of them is ever recorded.
       The playback reference stays armed throughout.
   * - A3
     - review_reset
     - With ``enable`` at 0, COEF_ADDR is set to 0x064 and a COEF_DATA write is
       held through a ``reg_rst_n`` pulse that starts 20 ns after the core's
       access edge, while the acknowledge is still in its synchronizer.
       COEF_ADDR must then read 0x065 and the write must be acknowledged once.
       Later in the run a read of UNCORRECTABLE0 and a write of SLIPS get the
       same pulse. The read must return the count before the access edge. For
       the write, a repeat event is sent 3 cycles after the access edge, and
       SLIPS must hold the slips counted since that edge.
   * - A4
     - faults
     - Both inputs send four doubled packets back to back from one cycle, and
       input 1's group-1 packet among them is uncorrectable after a lost one,
       so that its next group-1 packet has a gap of two. The case checks that
       the restart edge found channels 14 and 15 queued behind the head, and
       then compares input 1 with the model for 8 ticks after it runs again.

The specification marks a register as RC when a read returns it and any
write clears it, so a read cannot clear a counter twice. The write of SLIPS
stands in for the retried clear.

.. code-block:: text

   1641131.955 ns: input 0 back, first frame written 29
   2176102.530 ns: no request named frames 16 to 29 of input 0, and playback started again at frame 31
   3033240.570 ns: input 1 restarted for one cycle with 2 queued samples discarded (channels 1100000000000000)
   1245.001 ns: coefficient write at entry 064 held across reg_rst_n after its access edge performed once
   684355.001 ns: SLIPS after a write held across reg_rst_n, counting the slips after its access edge = 1, correct

Each case was seen to fail on the RTL before the fixes. The units that the
fixes changed (``afs``, ``dline_write``, ``reg_port``, ``sdi_extract`` and
``slip_ctrl``) were taken from the commit before them into a scratch copy of
the RTL, and the faults and review_reset runs were repeated with
``+keep_going``:

.. code-block:: text

   2176102.530 ns: ERROR 544 requests named frames 16 to 29 of input 0, which were never written whole
   3170350.313 ns: cycle 256812: first MISMATCH on fs_wr_data: design c1805f0000dc090a, model c2000f0000dc090a
   1245.001 ns: ERROR COEF_ADDR after a load held across reg_rst_n (005) reads 00000066, expected 00000065
   684355.001 ns: ERROR SLIPS after a write held across reg_rst_n, counting the slips after its access edge reads 0, expected 1

The A4 case on that RTL matched the setup (two samples of channels 14 and 15
queued at the restart), and the first ``fs_wr_data`` mismatch after it is the
channel left a sample behind. Its expectation is the model alone. The checks of
the case setups can be broken with ``+review_break=queue_setup``,
``late_setup``, ``coef_once``, ``read_once``, ``write_once`` and
``audio_gap``. These were not run.

A request number fault
~~~~~~~~~~~~~~~~~~~~~~

With the A4 case in place, the faults run fails in an existing case, on the
current RTL and the model alike:

.. code-block:: text

   3261335.001 ns: ERROR COEF_ADDR after a write cut by reg_rst_n (005) reads 00000033, expected 00000000

A write of COEF_ADDR is taken by the register side and cut by ``reg_rst_n``
one ``reg_clk`` cycle after ``reg_req`` rose, before the core's access edge,
and the master drops ``reg_req``. Taking that request inverted the register
side's number. The next request, a read of COEF_ADDR, inverts it again and so
carries the number of the last request performed. The core only acknowledges
it, and ``reg_rdata`` gives the holding register, which still holds the
previous read (STATUS, 0x33). A write in its place would be acknowledged and
lost. The request-number rule (Register port and resets, Request numbers)
gives this outcome, and the same section's table of resets says that the
interrupted request is not performed and that the next request is served. The
RTL before the fixes read 0 here, as expected. Before the A4 case was added,
the previous read returned 0, so the check passed by chance. The check was
kept and the faults run fails until the rule is changed, for example by
inverting the number against the last number performed rather than the last
taken.

Time
~~~~

The sign-off's bench check reported 39.2 s for all eight runs (load average 6
to 7 on 15 cores), against 46 s at a load of 14 to 18 before this round. The
figures are not comparable under such different loads. A local build of the
final bench ran the eight runs in 30.8 CPU seconds at a load average of 4.
The new cases add
about 95,000 cycles to the faults run, most of them the two frames without
audio and the refill after the loss.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - cycles before
     - cycles after
   * - workload
     - 103,810
     - 103,810
   * - faults
     - 206,830
     - 302,384
   * - slips
     - 151,667
     - 151,667
   * - backpressure
     - 190,129
     - 206,981
   * - mode
     - 247,201
     - 247,201
   * - review
     - 185,722
     - 185,722
   * - review_reset
     - 108,260
     - 108,310
   * - frames
     - 240,843
     - 240,843
   * - all
     - 1,434,462
     - 1,546,918

Mutants
~~~~~~~

The sign-off drew a new set on the changed RTL (``make bench``, 663 s for the
mutants at a load average of 3 to 6). Because the faults run fails at the
request number fault, the measurement was made with one read of COEF_ADDR
added before that case, so that the stale answer was 0 and every run passed
with no mutant. That read is not kept. The score is 25 of 30 (26 needed), and
18 of 20 in control logic (14 needed).

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - outcome
   * - 6
     - input 1's queue head taken as always valid in the accept term
     - survives, as before (see bench-4)
   * - 16
     - the second stage of the request number's reset synchronizer is never
       reset
     - survives. The number is then cleared one ``reg_clk`` edge later, while
       the register side is still held idle by its own link reset, so no
       request can be taken in between. No proof was run.
   * - 18
     - bit 2 of the kept-set count in ``slip_ctrl`` stuck at 0
     - survives. It needs four or more read sets of the other input kept at a
       switch to direct mode. No test was written.
   * - 24
     - a threshold change resynchronises channel 9 while input 0 is not
       running
     - survives, as before
   * - 27
     - input 1's extractor stores a word of the first half of a beat 16
       words away
     - survives, as before
   * - 94, 100
     - ``blanking`` of input 1's extractor and ``retire_number`` of
       ``slip_ctrl`` never reset (control logic)
     - survive. No test was written.

The mutants of the old window (17 and 19 of bench-4) are gone with it. The
new logic is caught where drawn (1 in the length table, 91 in the queue flush).

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The faults run fails at the request number fault above, so the bench check
  fails.
* The A4 case has no exact expectation of its own beyond its setup. Its
  outcome is the model's.
* The new case-setup checks were not run with ``+review_break``.
* The playback reference takes the loss and disabled-input edges from the
  model, so it does not check them independently.
* Coverage and the gate-level runs were not rerun with the new cases.


bench-4
-------

This round of testbench work had four aims: less run time, a run with the
frame store answering at its response-time budget, a store that makes a stale
read audible, and tests for the five surviving mutants. The RTL was not
changed.

Run time
~~~~~~~~

Each run spends its first 18,400 cycles loading the 1,024-word coefficient
table through the register port, and the backpressure run loads it twice. A
register access takes about 18 core cycles at the 20 ns ``reg_clk``, most of
it in the two synchronisers of the four-phase handshake. The table is now
loaded with ``reg_clk`` at 10 ns, whose edges stay on two phases that never
meet a ``clk`` edge at 12.345 ns, so a load takes 12,000 cycles. The
remaining traffic runs at 20 ns, which keeps the stated period in every run.

The review run's drop-and-repeat case assumed that no frame of input 0 ended
in the 3,000 cycles after it was set up, which held only by timing. With the
shorter loads a frame ended inside that window and the case failed, so it
now waits for the start of a frame first.

Shorter frames were tried and dropped. With 4 samples a frame in place of 6,
the runs took 7% fewer cycles, but the slips and review runs failed, because
their event plans are written around 6-sample frames. Most of the remaining
time is the simulated audio itself: stored frames are written at the 48 kHz
rate, so each run waits about 22,000 cycles for two frames before playback
starts, and each crossfade lasts at least 32 ticks (54,000 cycles).

The times below are the CPU seconds of each run of the bench as the sign-off
compiles it, before and after, run one after the other for each run so that
both saw the same load. The machine was shared (15 cores, load average 14 to
18), and no unloaded machine was available, so the figures are higher than an
idle machine gives and carry about 10% of noise.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - run
     - cycles before
     - cycles after
     - seconds before
     - seconds after
   * - workload
     - 92,673
     - 103,810
     - 3.01
     - 3.46
   * - faults
     - 192,208
     - 206,830
     - 6.74
     - 6.29
   * - slips
     - 158,071
     - 151,667
     - 4.11
     - 4.54
   * - backpressure
     - 196,493
     - 190,129
     - 6.29
     - 5.96
   * - mode
     - 253,611
     - 247,201
     - 7.56
     - 7.66
   * - review
     - 192,119
     - 185,722
     - 6.25
     - 6.36
   * - review_reset
     - 114,663
     - 108,260
     - 3.95
     - 3.47
   * - frames
     - 247,243
     - 240,843
     - 8.35
     - 8.15
   * - all
     - 1,447,081
     - 1,434,462
     - 46.3
     - 45.9

The faster loads save 51,000 cycles, and the cases added below cost 38,000
(the load against the reads in the workload run, the full write queue and
three more corrected words in the faults run), so the runs are about as long
as before. The sign-off's bench check reported 47 s in all on the same
machine. The 40 s limit is still missed.

Frame store at its response-time budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the faults run the store now answers every read exactly 400 cycles after
its transfer, from the playback start to the end of the packet faults (about
750,000 ns). Events for both inputs come at every 6-sample frame, so both
inputs crossfade nearly all the time.

.. code-block:: text

   1175415.001 ns: OVERRUNS with the store at its response-time budget = 0, correct
   1175415.001 ns: both inputs read two streams at 29 ticks with the store at its response-time budget

The output matched the reference model throughout. The check was seen to fail
when the run was given ``+response_cycles=800``.

.. code-block:: text

   1174975.001 ns: ERROR OVERRUNS with the store at its response-time budget reads 13, expected 0

At 420 cycles the run passes. At 480 it keeps OVERRUNS at 0 but one read set
waits longer than 6,750 cycles, which the playback reference flags.

Stale reads
~~~~~~~~~~~

The store answered 0 for a word never written, so a stale read sounded like
silence. It now answers the sample ``{4'hA, address[19:0]}`` and keeps every
written word until its address is written again. The reference model takes
the store's answer as it is, as the specification says the block does, so
each such read is checked at the output. The backpressure, frames, review,
mode and faults runs read 256 to 1,619 such words. The workload, slips and
review_reset runs read none.

Mutants
~~~~~~~

The sign-off's mutant check on the final bench still catches 25 of 30 (17 of
20 in control logic). Mutant 0 is now caught, and mutant 27 is no longer.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - mutant
     - change
     - outcome
   * - 0
     - a coefficient load ignores a read of its word in the same cycle
     - caught by the workload run. Both inputs restart with a proportional
       shift of 15 and an integral shift of 31, 12 samples above a target of
       60, so every channel stays at phase 0 and reads tap 30, phase 31 in
       tap cycles 15 and 16. That word is then reloaded with two values in
       turn until three loads have waited two cycles (3 of 302 attempts).
   * - 6
     - input 1's queue accepts an offer when its head is empty and 11
       entries are stored
     - survives. The head is refilled from the store at every edge where
       entries are stored, so the case cannot arise. A new case in the faults
       run sends doubled packets back to back on both inputs, which fills
       input 1's queue to 12, wraps it 32 times and loses one offer
       (DROPPED1 = 1). The mutant drops the same offer.
   * - 17
     - bit 2 of the pending-set count in ``slip_ctrl`` stuck at 0
     - not worked on, since the window rework changes this unit
   * - 19
     - input 1's ``first_seen`` stuck at 1 in ``slip_ctrl``
     - not worked on. The first sample after a reset then records frame 0
       with a wrong length, but frame 0 is recorded again before it can
       enter the window, so no output is expected to change.
   * - 24
     - a threshold change resynchronises the channels of an input that is
       not running (channel 9)
     - survives. While an input is not running its channels hold position
       0, no credit, live 0 and slip 1, and its tracked position is 0, so the
       resynchronisation changes nothing.
   * - 27
     - input 1's extractor stores a word of the first half of a beat 16
       words away
     - survives now. It was caught before only because a randomly placed
       correctable fault in the faults run fell on an affected word. The
       400-cycle answers change the random sequence, so the fault lands
       elsewhere. Corrected words 8, 12 and 20 were added to the run's fixed
       list, and 16 and 17 were tried, without catching it.

Proofs were run with the equivalence checker (log excerpt in ``tools/``)
on the whole block, the synthesized mutant against the RTL, both from reset
and with both clocks counted. For mutants 24 and 6 it gave no answer within
970 s and 1,206 s and found no relation between the registers. The model
checker was also run on the write-queue unit alone for mutant 6, with every
register of the two copies compared from zero. The base case held for 3
cycles, and the induction step failed from a state with more than 11 entries
stored, which the queue never reaches. None of these is a proof, so all five
survivors stay listed.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The full-queue case was not seen to fail, since mutant 6 does not change
  it. Its check on the queue depth, the wrap and the lost offer reads the
  reference model and was not tried on a broken model.
* The load-conflict case was seen to fail only through mutant 0.
* Coverage was not rerun.
* Gate-level runs were not rerun with the new cases.

Aging cases of the playback unit bench
--------------------------------------

The playback unit run (``make unit-playback``) has a second phase for the
aging of the frame-length table (specification, Frame store, Read side,
Aging). Each case starts from a reset, writes channel 0 words, sets the
input's received frame tag directly and, after the drain time, gives events
and ticks. The checks are made at the unit's ports: the first request of the
set that follows each tick, the samples passed on, and ``slip_event``. The
bench's reference model now ages the table and the previous word as well,
counts tags modulo 256 and moves on when x+1 is at least the length.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - case
     - expected at the ports
   * - 1
     - Frames 20 to 23 are in the window. An event in the first cycle that
       shows its frame 128 behind still finds it: frame 21 starts while
       waiting, and frame 22 is read by the crossfade while playing. An event
       a cycle later does not: frame 20 is ignored while waiting, and frame
       23 gives a silent set and one slip while playing.
   * - 2
     - Frame 44 is recorded into entry 0 at the edge at which frame 40, held
       there, becomes 128 behind. An event naming 44 must start it. The model
       counts this coincidence (1).
   * - 3
     - The previous word, of frame 255, ages at received tag 127 before
       frames 0 to 2 are written. Frame 0 must be ignored and frame 1 must
       start.
   * - 4
     - Frames 59 to 64 are written, 256 frames are received without a write,
       then frame 64 is written again, then 65 to 67. Frames 63 and 64 must be
       ignored. Frame 65 plays its 3 samples and moves on to 66.
   * - 5
     - Frames 80 and 81 hold 2 samples each. After the start at 80 the received
       tag is set to 80, so frame 81 is 255 behind and ages while 80 stays.
       The tick at the end of frame 80 must not move on, and the next set
       reads frame 80 index 2.

The unit takes a ``slip_`` event a cycle after the block's port, because
``afs`` registers it, and acts at the edge that ends the event's cycle at
the unit. The first try placed the events as on the block's port, a cycle
early. The RTL and the model then agreed with each other and disagreed with
the bench, so the bench was corrected. In normal operation the next frame
cannot age before the frame being played. Case 5 uses the only tag at which
it does, to test the tick's window check alone.

To see the cases fail, three copies of ``rtl/`` were made in the build folder
and the bench was run on each with ``PLAYBACK_RTL``:

.. code-block:: text

   make unit-playback
   make unit-playback PLAYBACK_RTL=build/mut_a   # aged() returns 1'b0
   make unit-playback PLAYBACK_RTL=build/mut_b   # aged() is age >= 127
   make unit-playback PLAYBACK_RTL=build/mut_c   # aging wins over a record

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - RTL
     - result
     - failing checks
   * - ``rtl/``
     - BENCH PASS
     - none
   * - without aging
     - BENCH FAIL
     - case 1 a cycle after aging, waiting and playing; case 3 frame 0;
       case 4 old entry and resumed frame; case 5
   * - limit at 127
     - BENCH FAIL
     - case 1 at the edge, waiting and playing; case 3 frame 1 (frame 0 is
       127 behind there, so it counts as an aged previous word)
   * - aging over records
     - BENCH FAIL
     - case 2

.. code-block:: text

   without aging:
   ERROR: cycle 82618: aging 1, aged a cycle before, waiting: 16 requests and 16 samples after the tick, expected none (first frame 20)
   ERROR: cycle 82985: aging 1, aged a cycle before, playing: request for frame 23 index 0, expected silence
   ERROR: cycle 91435: aging 3, frame after the aged word: 16 requests and 16 samples after the tick, expected none (first frame 0)
   ERROR: cycle 95782: aging 4, old entry: 16 requests and 16 samples after the tick, expected none (first frame 63)
   ERROR: cycle 95904: aging 4, resumed frame: 32 requests and 16 samples after the tick, expected none (first frame 64)
   ERROR: cycle 100856: aging 5, next frame aged: request for frame 81 index 0, expected frame 80 index 2
   limit at 127:
   ERROR: cycle 82740: aging 1, ages at this edge, waiting: no request, expected frame 21 index 0
   ERROR: cycle 84862: aging 1, ages at this edge, playing: no request, expected frame 22 index 0
   ERROR: cycle 95557: aging 3, second frame after the aged word: no request, expected frame 1 index 0
   aging over records:
   ERROR: cycle 87210: aging 2, recorded as its entry ages: no request, expected frame 44 index 0

The whole target takes 0.25 s. The aging phase adds about 22,600 cycles to
the 78,400 of the first phase, and ``make unit-tests`` takes 3.9 s. A
watchdog fails a run that reaches cycle 200,000. It was seen to fail with
the limit set to 1,000 in a scratch copy of the bench.

Not checked:

* Emptying at a mode switch, an input loss or a disabled input, at the same
  edge as aging. The bench ties those ports off.
* A channel 0 word taken at the edge at which the previous word ages.
* Input 1's tag (``frame_tag[15:8]``), because input 1 stays in direct mode.
* ``make test`` as a whole, the top-level bench and the sign-off were not
  rerun. Only the unit targets were.

bench-8
-------

The sign-off's bench runs of both revisions, with ``aging`` and ``restarts``
added to both lists (the ECO revision's list also has ``guard``), were timed
on an idle machine at ``4dcb2d9`` (load average about 2), each with
``signoff run CONFIG --only design,bench`` and its own folder:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - level
     - runs
     - simulation (s)
     - verdict
   * - ``afs``
     - 10
     - 33.4
     - bench 14 of 14 items pass
   * - ``afs_eco``
     - 11
     - 32.8
     - bench 15 of 15 items pass

The sign-off itself counted 38.7 s (``afs``) and 33.7 s (``afs_eco``) in
signoff-8, whose base level ran its bench while the layouts of the other
revision and a CI run loaded the machine. The limit is 40 s, so about 6 s
are left on an idle machine.
