Testbench time, frame-store cases and mutants
=============================================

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
