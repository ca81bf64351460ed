Toulonet-AFS design review
==========================

The architecture of Toulonet-AFS was reviewed before design work started. The
reviewers had not written it and worked only from the requirements, the plan
and the views of the SRAM and the standard cells. They took concrete cases
through the plan step by step, recomputed its budgets, and reported a fault
only where they could show the case that fails. Every finding was fixed in the
plan, and the specification states the corrected behaviour.

The table gives each finding with its failing case, the fix as it now stands
and the test or run that covers it. Status is "planned" until that test or run
has passed, and is then replaced by the run that passed.

Any later change to the architecture gets the same review before work on it
starts, and its findings are added to this table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Input 20 ppm fast in stored mode. The converter made exactly 48,000
       samples/s against the genlocked output and playback used 48,000/s, so
       every drop took one frame of audio (40 ms at 25 Hz) out of the store's
       backlog for good. At -20 ppm every repeat added 40 ms of delay.
     - high
     - In stored mode the conversion is locked to the input's own video
       frames, so every stored frame holds its nominal count (1920 at 25 Hz)
       and the frame synchronizer's drops and repeats correct the rate. The
       tracker still measures on the genlocked time base. Direct mode keeps
       the genlocked target.

       Toulonet-AFS specification, Rate tracking (Frame-locked oscillator)
     - Bench run ``slips``, stored mode with an input frame-rate offset,
       drops and then repeats. It checks that the backlog stays bounded and
       that every output frame holds the nominal count.
     - planned
   * - R2
     - Input 0 drops while input 1 repeats. The event "drop, frame 17" named
       no input, and both inputs had stored a frame tagged 17.
     - high
     - ``slip_input`` names the input of each event. A tag is the block's own
       8-bit count of that input's frames, carried in the address of every
       ``fs_wr_`` word and echoed by the frame synchronizer in
       ``slip_frame``.

       Toulonet-AFS specification, SDI input and packet extraction (Timing
       reference and frame start) and Frame store
     - Bench run ``slips``, both inputs in stored mode, one dropping and one
       repeating at the same time.
     - planned
   * - R3
     - At 59.94 Hz a frame holds 800.8 ticks. Aligning the tick at every
       frame start cut a tick short by up to 1350 cycles and gave 4005 or
       4000 ticks in five frames in place of 4004.
     - medium
     - The tick is aligned once, at the first ``slip_sequence`` pulse after
       ``enable`` rises, which the frame synchronizer gives at each output
       frame that starts a five-frame sequence (see S6). At every later pulse
       it is only checked for an even tick count, and a miss sets
       ``timing_error`` without moving the grid.

       Toulonet-AFS specification, Time bases (Alignment and phase check)
     - Unit testbench ``tb/out_timer_tb.sv``, which counts the ticks of
       59.94 Hz and 50 Hz five-frame sequences exactly (4004, 4800 and 8008
       ticks) and checks a late pulse and a pulse at every frame.
     - planned
   * - R4
     - Direct mode writes nothing to the frame store. After a change to
       stored mode, playback followed ``slip_`` to a frame never written and
       played stale data for a whole store delay, far longer than the
       longest crossfade (256 samples).
     - high
     - A mode change fades the input out, switches the effective mode, and in
       stored mode waits for a ``slip_`` event naming a frame written since
       the switch before it fades back in.

       Toulonet-AFS specification, Crossfader and output (Mode change)
     - Bench run ``modes``, direct to stored and back while running, with the
       output compared with the reference model.
     - planned
   * - R5
     - The core acknowledged a read, and while the acknowledge was in the
       register side's first synchroniser stage, ``rst_n`` cleared
       acknowledge and read data. The register side completed the access
       with cleared data. With ``reg_rst_n`` alone the core performed a write
       with cleared address and data.
     - high
     - The held address, write data and read data registers are not reset.
       Each reset clears the other domain's receiving synchroniser. An access
       that a reset interrupts is neither performed nor acknowledged, and a
       request is served only while both domains are out of reset.

       Toulonet-AFS specification, Register port and resets (Resets)
     - Bench run ``resets``, each reset alone during a read and during a
       write, and an access in the first cycle after each reset ends.
     - planned
   * - R6
     - A frame-store read was outstanding when ``rst_n`` asserted. After the
       reset its response was taken as the answer to the first new request,
       and every later response stayed one request behind.
     - high
     - Every request carries ``fs_rq_tag``, which the frame synchronizer
       returns on ``fs_rd_tag``. A response whose tag has no outstanding
       request is discarded and counted in DISCARDED.

       Toulonet-AFS specification, Frame store (Read side)
     - Bench run ``resets``, a core reset alone with reads outstanding, then
       playback compared with the reference model.
     - planned
   * - R7
     - ``emb_ready`` held low for longer than the output buffer plus two
       ticks. Credit saturated at 2, later ticks were lost, the channel fell
       one input sample behind per lost tick and its delay line overflowed.
       A guard raised on a running channel stalled it for up to 15 ticks
       without a crossfade.
     - medium
     - Credit is a per-channel deficit of 0 to 17 ticks. A tick that finds
       every present channel of an input at 16 or more resynchronises the
       input to the tracked position, keeping the one-credit step of a round,
       and the jump is crossfaded as a slip (direct mode; a stored input's
       jump is stored and played as it is) and counted in STALLS. A threshold
       change on a running input does the same, and so does a guard change in
       the ECO revision.

       Toulonet-AFS specification, Sequencer and issue (Credit)
     - Bench run ``backpressure``, a stall shorter than the 16-tick limit (no
       sample lost) and one longer (exactly one counted slip). Bench run
       ``threshold``, a threshold change while running.
     - planned
   * - R8
     - A coefficient load on port 0 and an engine read on port 1 of the same
       word in one cycle return undefined data, about once per full table
       load while running. With 2 lanes, taps 62 and 63 at phase 31 both
       needed ``u_coef_0``, and in the mirrored half the lanes change SRAMs.
     - medium
     - A crossbar selected by the stored tap's parity connects the two
       coefficient SRAMs to the lanes. The coefficient of tap 0, phase 0 is
       also kept in a register, which supplies the word below tap 0. A load
       waits while its word is the one that port 1 of the same SRAM reads in
       that cycle.

       Toulonet-AFS specification, Sequencer and issue (Coefficients and
       Coefficient loads)
     - Bench run ``coefficients``, every phase (31 included) on the last tap
       pair compared with the model, and a full table load while all
       channels run.
     - planned
   * - R9
     - A tree from the southwest corner to the engine, with branches of the
       same length to the northwest and northeast corners, clock gates and
       leaf buffers, came to about 3.75 ns at the slow corner against the
       3.5 ns limit.
     - high
     - A designed trunk of ``clkbuf_16`` about every millimetre on met4 and
       met5 at double width and spacing, split at the engine, with clock
       gates only at the leaves. The budget is about 3.2 ns.

       Toulonet-AFS implementation, Clocking
     - Trial clock tree on the first placement, insertion delay and skew
       measured by the project's clock report script before the outline is
       frozen.
     - run cts-trial-1 failed (7.59 to 7.94 ns at ss); after the redesign
       of R12, cts-trial-3 gave 3.09 to 3.45 ns and 0.36 ns of skew at ss,
       on placement wires
   * - R10
     - The SRAM's address and mask pins allow 0.04 ns of transition at
       6.9 fF, which no buffer meets at the slow corner even without wire
       (only an ``inv_16``-class inverter within about 60 um). ``dout1``
       allows 27.6 fF, about 150 um of wire, against 0.6 to 2 mm to the
       lanes.
     - medium
     - The floorplan script places a driver or buffer beside every such pin
       and keeps room for a row of them in every channel. The limit stays in
       the constraints.

       Toulonet-AFS implementation, Timing budgets (SRAM pins)
     - Electrical and slack checks of the sign-off on the first routed
       layout.
     - planned, not run (no routed layout yet)
   * - R11
     - The outline was computed from the cell area before scan substitution,
       while utilization counts scan flops, so the placed design would sit at
       46.3 to 46.6% and not 46%.
     - low
     - The outline is computed at RTL freeze from the netlist after scan
       substitution, and the floorplan check measures the same definition.

       Toulonet-AFS implementation, Floorplan (Outline)
     - Floorplan check script in CI.
     - passed on place-2 and place-3 (46.01%)
   * - R12
     - Not a review finding: the change that cts-trial-1 forced. A
       ``clkbuf_16`` trunk driving star nets and balanced to its latest tap
       with 128 delay cells reached 7.59 to 7.94 ns at ss.
     - high
     - An inverter trunk in which no node drives over 1 mm of wire, the split
       moved to the point that minimises the longest path, whole register
       groups as taps, and the lane clock gate split into ten leaf gates.

       Trial clock tree run record
     - cts-trial-2 and cts-trial-3, then the redesigned tree of the core
       clock tree run record (final-19: 2.804 to 3.193 ns at ss on extracted
       wires)
     - read with the later changes (Review of the changed architecture), no
       finding; the tree was redesigned since for the insertion limit

Second reading of the plan
--------------------------

A second reading of the plan and the requirements gave the cases S1 to S6.
Nothing was run when they were found. Each now has a directed bench case in
the runs named below, and each assertion of those cases was seen to fail
once with its expectation broken on purpose (``+review_break=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - Stored mode, 256-sample fade: frame F has played and the next event
       is a drop naming F+2. The plan did not say whether the old stream was
       F, F+1 or a second conversion, nor what to play when F+1 was never
       written. In direct mode a resynchronisation past the credit limit
       would need two conversions a tick to blend.
     - medium
     - The old stream is the frame after the one last named, from index 0,
       read when it is in the window and otherwise each channel's held last
       output. The direct path fades from the held value, with one
       conversion.

       Toulonet-AFS specification, Frame store (Crossfade after a slip) and
       Crossfader and output (Direct path)
     - Bench run ``review``
     - passed (94e93c6)
   * - S2
     - At 59.94 Hz a stored frame holds 800 or 801 samples in the input's
       five-frame phase, while an output frame lasts 800 or 801 ticks in the
       output's. Restarting each frame at index 0 at its event read index
       800 of an 800-sample frame, a word never written, and skipped the
       last sample of an 801-sample frame.
     - high
     - Playback runs on from one frame into the next, using the length of
       each recent frame that the write side records. An advance only
       confirms the next frame; drops and repeats start the new frame at
       index 0 under a crossfade.

       Toulonet-AFS specification, Frame store (Read side)
     - Unit testbench ``tb/slip_ctrl_tb.sv`` (frames of 40 and 41 samples
       against output frames of 41 and 40 ticks, advances, a repeat and a
       drop), protocol models (broken-rule variant 10), bench run ``frames``
     - fixed; the unit testbench and the models fail on the old rule, and
       the bench run passes
   * - S3
     - Reads with tags 0 to 3 are outstanding when ``rst_n`` alone is
       asserted. Their responses come after the reset and could be taken
       as the answers to new reads with the same tags.
     - high
     - After a core reset no request is issued and every response is
       discarded (DISCARDED) for 4096 cycles, and the frame store must
       answer within that time.

       Toulonet-AFS specification, Frame store (Read side)
     - Bench run ``review_reset``
     - passed (e70e105)
   * - S4
     - A register write is held across ``rst_n`` alone or ``reg_rst_n``
       alone. The plan's rule (neither performed nor acknowledged) left the
       master, which has no error response, waiting for ``reg_ack`` for
       ever.
     - high
     - A request still held when both resets have ended is served from the
       start and acknowledged once. An interrupted write may take effect
       twice.

       Toulonet-AFS specification, Clocks, resets and test
     - Bench run ``review_reset``, unit testbench ``tb/reg_port_tb.sv``
     - passed (e70e105)
   * - S5
     - An uncorrectable group-2 packet left channels 5 to 8 one sample
       behind channels 1 to 4 for good, since all 16 channels share one read
       position. A dropped sample did the same to one channel.
     - high
     - The block number of each group finds the gap. A gap of one doubles
       the next packet, and a gap of two or more, or any dropped sample,
       restarts the whole input. The write queue of input 1 holds 12
       entries so that doubled packets are not lost.

       Toulonet-AFS specification, SDI input and packet extraction (Missing
       packets) and Delay lines (Write queue)
     - Bench runs ``review``, ``review_reset`` and ``faults``, unit testbench
       ``tb/sdi_extract_tb.sv``
     - passed (e70e105)
   * - S6
     - At 59.94 Hz nothing told ``out_timer`` which output frame starts a
       five-frame sequence, and counting ``slip_`` events from the first one
       is wrong in four starts out of five.
     - medium
     - A new input ``slip_sequence`` from the frame synchronizer marks that
       frame. The timer aligns at its first pulse and checks every later one.

       Toulonet-AFS specification, Time bases (Alignment and phase check)
     - Bench run ``review``, unit testbench ``tb/out_timer_tb.sv``
     - passed (94e93c6)

Review of the changed architecture
----------------------------------

The clock plan as built (inverter trunk, moved split, leaf clock gates), the
wider east strip and SRAM channels, and the design changes of the second
reading (``slip_sequence``, block-number stand-ins, input restart, continuous
playback with the frame-length table, register retry after a reset) were
read against the requirements once they had landed, as the plan asks for
later changes. The reading of the clock plan and the floorplan gave no
finding. The clock tree's insertion delay, which missed its limit on
final-10, is followed in the clock tree run record. The design changes gave
A1 to A5.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - Input 0 at 50 Hz, stored and played about 1.5 frames behind, loses
       its audio for 60 ms while its video runs on. Frames 21 and 22 get no
       word and the input is lost. Audio returns in frame 23 and moves the
       newest tag from 20 to 23, so 21 and 22 fall inside the window. The
       event naming 22 plays the store's frame 22 from 256 frames (5.1 s)
       earlier, the index runs past the unrecorded length, and the event for
       23 jumps to index 0 without a crossfade. The bench's store answered 0
       for unwritten words, so the bench heard silence and passed.
     - high
     - A frame is in the window only while the frame-length table holds
       its tag. A length is recorded only for a frame that began and ended
       with a tag step of exactly one, from the words transferred to the
       store. The table is emptied when the input is lost or disabled. Four
       entries allow an event to name a frame up to three frames behind the
       one being written. The bench's store marks words never written.

       Toulonet-AFS specification, Frame store (Read side)
     - Bench run ``faults`` (audio gap of two frames with input loss; no request may name a frame that was never recorded), with the store answering never-written words with a marked sample
     - passed (bench-6, 85d05ee)
   * - A2
     - Both inputs stored and crossfading add 64 requests a tick
       (1,687.5 cycles). An entry of the 16-entry response table is held
       from its request until its sample is passed on, so a store that
       answers in R cycles carries at most 16 requests in R + 1 cycles. A
       store answering in 1,000 cycles, well inside the 4,096-cycle bound,
       filled the queue of read sets in about 50 ticks, after which about
       one set in six was skipped on both inputs for good.
     - high
     - The interface gives the frame store a response-time budget of 400
       cycles a request, which the table carries with both inputs
       crossfading (420 cycles at most). The 4,096 cycles remain the bound
       behind the drain time after a core reset.

       Toulonet-AFS specification, Frame store (Read side)
     - Bench run ``faults`` (store answering every read after 400 cycles with both inputs crossfading; OVERRUNS must stay 0)
     - passed (bench-6, 85d05ee)
   * - A3
     - A coefficient load with ``enable`` at 0 writes entry 0x064 at the
       core's access edge, and COEF_ADDR becomes 0x065. ``reg_rst_n`` alone
       asserts 20 ns later, while the acknowledge is still in its
       synchroniser. The request that the master still holds is served
       again after the reset, so the same word lands at 0x065 and every
       later word one entry late. A retried read of an RC counter clears it
       twice and loses the counts in between.
     - medium
     - The register side numbers its requests with one bit that
       ``reg_rst_n`` does not clear. A request that follows a low
       ``reg_req`` takes the complement of the core's kept number, seen
       through a synchroniser, and a request held through a reset keeps its
       number. The core performs a request only if its number differs from
       the last one performed since its own reset, and otherwise only
       acknowledges it. The first form of the fix inverted the number at
       each new request, and the faults run then showed a request cut before
       its access edge and dropped leaving the next request unperformed.
       This replaces S4's statement that an interrupted write may take
       effect twice.

       Toulonet-AFS specification, Register port (Request numbers)
     - Bench runs ``review_reset`` (``reg_rst_n`` 20 ns after the access edge of a COEF_DATA write, of a counter read and of a SLIPS write) and ``faults`` (a request cut before its access edge and dropped, then a read), unit testbench ``tb/reg_port_tb.sv``
     - passed (bench-6, 85d05ee)
   * - A4
     - Input 1's group-1 packet is uncorrectable, groups 2 to 4 follow
       doubled beside four doubled packets on input 0, and the next group-1
       packet has a block-number gap of two. The restart lasts one cycle
       while input 1's queue still holds the second-round samples of
       channels 14 and 15. Channel 14's sample is lost and channel 15's is
       written as its sample 0, so channel 15 stays a sample behind the rest
       for good, the fault that the restart is meant to remove.
     - medium
     - Both write queues of an input are emptied at every edge that clears
       its live bit, whatever the cause. The head being written in that
       cycle is still written, and the discarded samples are not counted as
       dropped.

       Toulonet-AFS specification, Delay lines (Write queue)
     - Bench run ``faults`` (the queue scenario above, set up exactly)
     - passed (bench-6, 85d05ee)
   * - A5
     - The integration notes placed a guard field in each channel's
       register at 0x040 to 0x05F, while the interface has one
       CHANNEL_CONTROL with a common threshold at 0x040 and MUTE at 0x041.
       Software following the notes writes 0x440 to 0x041 for channel 1,
       which mutes channels 6 and 10 and sets no guard. Built to the notes,
       the ECO would need 128 flops, 31 decoders, a 32-way read multiplexer
       and 32 changed compares, far beyond 250 cells on a frozen tree.
     - high (ECO revision)
     - One guard common to all channels in CHANNEL_CONTROL bits 11:8. The
       ready level min(threshold + guard, 127) is registered when the
       register is written, ahead of the fan-out to the 32 ready compares,
       and the integration notes describe the same field.

       Toulonet-AFS specification, Sequencer and issue (Ready level)
     - ECO revision's bench run ``guard`` (guards 1, 7 and 15 in both modes at 50 and 59.94 Hz, guard writes on a running input, the saturated level 127), and the base bench on the ECO revision with the guard at 0
     - passed (ECO bench at 94c4c94)

Reading of the fixes
~~~~~~~~~~~~~~~~~~~~

The fixes of A1 to A5 were read once more against the specification after
they had landed: the RTL of the frame store's read side, the write queue, the
extractor's live bit, the register port and the sequencer, the ECO patch,
and the reference model's parts for each. Three cases were also run on
copies outside the project: the ``faults`` run with the store answering at
400 to 700 cycles, with a probe that printed the read sets waiting at each
tick, and the register-port unit testbench with one reset synchroniser
released a port clock edge late. A4 and A5 gave no finding.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A6
     - The frame-length table is emptied only at a switch to stored mode, at
       input loss and while the input is disabled. A stored input whose
       channels never reach their ready level (a level of 127, which the
       fill cannot reach) stays live and writes no word, while its frame
       tags run on. After 256 frames (5.1 s at 50 Hz) an event names a tag
       equal, modulo 256, to a frame still in the table, and playback starts
       on audio 5.1 s old, then runs past that frame's end because the next
       length was never recorded. The reference model follows the same rule.
     - medium
     - The table and the previous channel-16i word age against the input's
       own frame tag, and an entry 128 or more frames behind it leaves the
       window, in the RTL, the model and the specification. Made after
       release 1.0.

       Toulonet-AFS specification, Frame store (Read side)
     - Bench run ``stale_table`` (``make stale-table``, part of ``make
       test``): frames of four samples, input 0 raised to level 127 while
       stored and running, 264 frames; every read of input 0 must name a
       word written at most 8 received frames before. The earlier RTL gave
       448 reads older than that, the oldest 259 frames; now none, the
       oldest 3. Bench run ``aging``: events 128 and 127 frames behind the
       frame tag, and a frame that leaves the window while it plays
     - passed (bench-7)
   * - A7
     - The register port's two synchronisers of ``rst_n``, one clearing the
       request level and one clearing the request number, can release one
       register-port clock edge apart. With the number's released late, a
       request held through a core reset is taken with the cleared number 0,
       the core's kept number is also 0 after its reset, and the request is
       acknowledged without being performed: a write is lost.
     - medium
     - The register side takes a request only once both synchronisers have
       released.

       Toulonet-AFS specification, Register port (Request numbers)
     - Register-port unit testbench run three times, with neither, the
       number's or the level's synchroniser released a port clock edge late
       (``+reset_lag``); the late number gave six errors on the earlier RTL
     - passed (unit-register)
   * - A8
     - The ``faults`` run checks A2 with OVERRUNS after about 42 ticks of
       both inputs crossfading, while the queue holds 16 read sets. A store
       answering in 430 to 460 cycles, over the 400-cycle budget, grew the
       queue of waiting sets by one every few ticks but did not fill it in
       that window, so the run still passed; OVERRUNS first counted at 700
       cycles. The budget itself holds: at 420 cycles no set waited at any
       tick.
     - low (test)
     - The ``faults`` run also fails when a read set of an earlier tick is
       still pending at a tick of the window. A tick of both inputs
       crossfading gives 64 requests, four turns of the 16-entry table of a
       little over R cycles each (the tags come round every 402 cycles at
       R = 400), 1608 cycles against a tick of 1687, so within the budget
       every set has issued before the next tick.
     - Bench run ``faults``: no set pending at any of its 39 ticks at 400
       cycles. With ``+response_cycles=430`` it fails at 24 of the 39 ticks,
       and it fails from 423 cycles on; 420 to 422 pass, since the window is
       too short for them
     - closed, passed (bench-7)

Reading of the aging fix
~~~~~~~~~~~~~~~~~~~~~~~~

The fix of A6 is an RTL change after freeze, so it was read before release
by a reader with no part in it, given the requirements, the rule
(Toulonet-AFS specification, Frame store, Read side), the RTL of
``slip_ctrl`` and the top, the reference model and the playback reference.
The reader worked the cases of A1 (an input whose audio stops for 60 ms
while its tags run on), A6 (a stored input below its ready level for 256
frames and more, then writing again, at its last written tag modulo 256 and
at a tag of the old table) and the 8-bit tag wrap of a live input that
writes normally, by reading and by throw-away bench cases run on copies
(level lowered after 1, 100, 252, 254 and 256 frames, and a synchronizer
that repeats one frame). Every case ran with no mismatch against the model
and no read older than the window allows. The aging logic itself gave no
finding. Three findings concern how the fix was tested, documented and
released.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - No run of the sign-off's bench, of CI or of ``make test`` exercised
       the aging: with ``aged`` made constant 0 in a copy of the RTL (the
       RTL before the fix), all eight sign-off bench runs passed. Only
       ``stale_table`` failed, and its make target judged the last log line,
       which was a simulator warning, so it reported BENCH FAIL on a passing
       run.
     - high (test)
     - The playback unit bench drives the frame tag directly and checks the
       age limit at its exact edge, a record against an aging at one edge,
       a forgotten previous word, resumption after 256 frames and a tick
       into an aged frame. The top-level bench gained the short run
       ``aging`` in the sign-off's list (both revisions), and
       ``stale_table`` runs in ``make test``, judged by its exit status and
       result line.
     - ``make unit-playback`` (fails on copies without aging, with the limit
       at 127, and with aging winning over a record); bench runs ``aging``
       and ``stale_table`` (bench-7)
     - fixed
   * - R2
     - The interface's row for an event outside the window did not give the
       128-frame age. With a frame synchronizer that repeats one frame while
       the input writes nothing, playback reads that frame until it is 128
       frames old (oldest read 118 received frames in the reader's case) and
       then fades to silence, which the interface did not tell.
     - medium (document)
     - The interface row names the age. The specification gives the exact
       edge at which an entry leaves and states that a repeated frame can
       play until it is 128 frames old (about 2.6 s at 50 Hz).

       Toulonet-AFS interface, Where requests meet; Toulonet-AFS
       specification, Frame store (Read side, Aging)
     - Bench run ``aging``: an event 127 frames behind starts playback, one
       128 behind is ignored, and a frame that ages out while it plays is
       read on past its end until a repeat fades to silence
     - fixed
   * - R3
     - The commits after release 1.0 changed the RTL, while the README still
       named 1.0's netlist and layout. The new path from the extractor's
       frame tag to ``slip_ctrl`` had not been synthesized or timed.
     - medium (release)
     - Both revisions rebuilt from the new RTL, in release 1.0's pins,
       outline, SRAM places, grid and clock structure, and signed off as
       release 1.1. The new path from the frame tag meets setup with the
       rest of the block.
     - ``make signoff`` at ``1a7477a`` (signoff-9): SIGNOFF PASS on both
       revisions, all 20 project steps
     - fixed

Lesser points of the same reading, and what became of them:

* The specification said that an entry never holds a tag 128 frames
  behind, while the registered table holds it for the one cycle in which R
  shows that age. The text now gives that edge.
* The rule needs received frames of at least two samples. The
  specification now says so and that the frame length is the one that the
  timing references mark, not the FRAMES setting.
* A restart after a gap of two or more packets keeps the table. If it falls
  in the middle of a frame while the 16 channels of the input stand one
  issue apart, channel 16i's recorded length could exceed another
  channel's count by one, and playback would read one word of that channel
  that was never written. This lay outside the fix and was reasoned only.
  The bench run ``split_restart`` later showed it, and it is finding A9
  below.
* The unit bench's cases found the rule loose about a channel-16i word taken
  at the edge that forgets an aged previous word. The specification now
  says that such a word has no previous word, as the RTL and the model do.
  No run distinguishes the two readings at a port.

Not checked by the reading: synthesis and timing of the new path (done by
the layouts of release 1.1), a core reset, a switch to stored mode, and a
loss or a disabled input combined with aging, which were reasoned only.


Restart inside an issue round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench run ``split_restart``, written after release 1.1 from the lesser
point above, showed the fault, and its fix is an RTL change after freeze
(Toulonet-AFS specification, Frame store, Write side, and its list of
changes after the freeze). No reader without a part in the fix has read it
yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A9
     - A restart after a gap of two or more packets while input 0's
       channels stand one issue apart (channels 0 to p-1 have issued sample
       k, channels p to 15 have not). The issued samples still complete and
       each channel's index runs on, so channels 0 to p-1 end the frame a
       word ahead, while the table records channel 0's count. In case 1
       (gap of 2, split at channel 1) the restart came after channel 0
       wrote index 64 of frame 7, and playback read index 64 of channel 1,
       which had written 64 words of that frame. 45 of the run's 48 cases
       failed on release 1.1.
     - high (function)
     - The first stored sample of each channel after a restart, if the
       channel is a word ahead of channel 16i+15, is dropped when it
       continues the frame, and channel 16i's marks the frame one word
       shorter when it starts the next one. The channels are marked 39
       cycles after the restart, so that normal operation, where a stall
       can also put a channel a word ahead, is unchanged. A round that
       starts at another channel than 16i, possible only while the other
       input issues nothing, was left open. The fix of F1 below closes it,
       since the comparison is now with the input's least count.
     - ``make split-restart`` (48 of 48 cases pass, in ``make test`` and
       as a step of ``make signoff``, signoff-11); sign-off bench runs
       ``backpressure`` for normal operation and ``split_short``
     - fixed


Reading of the restart fix
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fix of A9 is an RTL change after freeze, so it was read by a reader with
no part in it, given the requirements, the rule (Toulonet-AFS
specification, Frame store, Write side and Read side), the RTL of
``slip_ctrl`` and the top, the reference model and the playback reference.
The rule was read against the issue rules (Toulonet-AFS specification,
Sequencer and issue) and the engine's pipeline, then the model and the RTL
against the rule.

The bench run ``split_restart`` passes on the change, 48 of 48 cases, which
take each split position at each place in the frame. The reader worked
these further cases by reading and found them handled: a first sample after
the restart one tag on with channel 16i one word into the next frame
(nothing recorded for a frame of one word, and the frame after it whole),
two restarts close together and a restart while a marked channel's sample
is in flight (the marks are set again, and the comparison with channel
16i+15 still finds the channels ahead), a restart of the other input (marks
of its own), a core reset, a loss, a switch to stored mode with marks still
set (the table is emptied, so nothing is recorded from the stale counts), a
write-buffer stall (the comparison is made at the engine output, and a
dropped sample leaves the in-flight count), an entry 128 frames old, and the
delay of 39 cycles. The delay is exact with 2 lanes. A sample issued at the
edge ending the last restart cycle R is seen in cycle R+39, where the mark is
not yet set, and the first sample issued after the restart is seen in cycle
R+40 or later.

One case fails. It was shown by the bench run ``split_restart`` with input 1
disabled (``make split-alone``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - The rule assumes that channel 16i+15 issues last in the round after
       the restart. That round begins after the last channel issued, which
       is channel 16i+p-1 when the other input issues nothing during the
       refill. With input 1 disabled, input 0's rounds run from channel 0
       to 15.
       In case 1 (gap of 2, split at channel 1) the restart came after
       channel 0 wrote index 64 of frame 7 and before channels 1 to 15 did.
       Nothing issued during the refill, so the round-robin pointer stayed
       at channel 0, and when the input ran again the first round began at
       channel 1. Channels 1 to 15 wrote their first sample at index 0 of
       frame 8, channel 15 included. Channel 0's first sample was then
       compared with channel 15's new word (frame 8, next index 1), found
       not ahead and not marked short, so frame 7 was recorded with 65
       samples while channels 1 to 15 held 64. Playback read index 64 of
       channels 1 to 15 from cycle 1864868 (30 reads, 30 outputs of words
       never written), with no mismatch against the model. With input 1
       running, the same case began its next round at channel 0 and
       passed. Of the 48 cases with input 1 disabled, cases 1, 17 and 33
       fail. They are the cases whose rounds began at channel 0 before the
       restart, each following a restart at channel 0. The others restart
       inside rounds that begin at another channel, the case that the
       specification leaves open. The fault holds whenever the other input
       issues nothing during the refill, for example when both inputs lose
       their audio together.
     - high (function)
     - Decide which channels are ahead at the edge that sets the marks,
       when every sample issued before the restart has left the engine and
       no new one has: compare each channel with channel 16i+15 there and
       keep the result as the channel's mark, or keep a copy of channel
       16i+15's tag and next index taken at that edge and compare with the
       copy. Either makes the outcome independent of the order of the
       next round. Comparing with the least count of the 16 channels
       instead of channel 16i+15 would also close the case that the
       specification leaves open (a restart inside a round that starts at
       another channel). The model must follow the same rule.
     - ``make split-alone`` (new, in ``make test`` and as a step of ``make
       signoff``, signoff-11): 3 of 48 cases failed
       on the change of A9 and all 48 pass on the fix. The playback unit
       bench's restart cases (a round after the restart from channel 1, and
       a restart inside a round from channel 5) fail on the change of A9 and
       pass on the fix. The first case also gives the sample in flight at
       the restart in the last cycle it can leave the engine, so it fails
       with the marking delay one cycle short
     - fixed. The least count is copied at the marking edge from the
       channel after the input's last stored sample, and every marked
       channel is compared with the copy

Lesser points of the same reading:

* The specification's note on rounds that start at another channel leaves
  open only a restart inside such a round, and the interface's row for a
  restart between the issues of one round gives no exception at all. F1
  shows that a restart inside a round that starts at channel 16i already
  fails while the other input is silent. Both texts must follow the fix of
  F1.
* The playback reference takes the short mark from the reference model, so
  a wrong rule shared by the model and the RTL passes every comparison, as
  F1 did. Only the unwritten-read check of ``split_restart`` found it. The
  reference could take each frame's length from the words written by the
  16 channels instead.
* ``split_restart`` ran only with input 1 running in direct mode, which
  always issues between the rounds of input 0. In each of its 48 cases the
  round after the restart began at channel 0. Input 1 stored, a restart of
  input 1, and both inputs restarting together were not run. The playback
  unit testbench ties the new ``restart`` input to 0, so no unit case
  drives the marks, the drop or the short bit.
* The 39 cycles are T+7 with 2 lanes, and the RTL and the model hold the
  constant 39 rather than deriving it from ``LANES``. With more lanes the
  marks would come later than needed, which does no harm because the
  refill takes far longer, but the specification should give the delay as
  T+7.
* A channel two words ahead was reasoned only. The specification states
  that after a write-buffer stall over a tick the round robin can come back
  to channel 16i before channels 16i+p to 16i+15 have issued their last
  sample, and the testbench record shows it in the bench run
  ``backpressure``. A restart at that moment leaves channel 16i two words
  ahead of channel 16i+15, and the rule, which tests for exactly one word,
  writes channel 16i's first sample at the higher index. No run was made.
* The change raised the reads that run on past a frame's end from 1,184 to
  1,728 in ``split_restart``, and each gave an output of a word never
  written. The specification permits them, but the increase was not traced.

What became of these points with the fix of F1:

* The specification states the rule without the exception, and the
  interface's row for a restart between the issues of one round holds as it
  stands.
* The delay is given as T+7 and derived from the tap cycles in the RTL and
  the model.
* The playback unit bench drives ``restart`` in two cases, which fail on the
  change of A9.
* Still open: the playback reference takes the short mark from the model,
  ``split_restart`` was not run with input 1 stored, with a restart of input
  1 or with both inputs restarting together, the channel two words ahead is
  stated in the specification and not run, and the run-on reads were not
  traced.

Runs made on the change: ``make split-restart`` (48 of 48 pass),
``make split-alone`` (3 of 48 fail) and ``make unit-playback`` (passes,
with the restart input tied to 0). Not checked by the reading: a unit case
with the restart input driven, synthesis, the netlists and equivalence of
the change, the sign-off's bench runs, and a trial of the proposed fix of
F1.


Review of the spare-cell plan
-----------------------------

Release 1.2 gives the base spare cells and makes the ECO revision from them by
a change of metal and vias alone (Toulonet-AFS implementation, Spare cells).
That plan was read against the requirements, the rest of the plan and
release 1.1 as built, by one reader with no part in it, with the gate counts
of S2 and S3 from a mapping of the guard patch by hand. The scan chains'
balance, one delay cell a group and about 1.4% more clock sinks gave no
failing case. The dense groups stand near the latest clock tap, so the tree
was measured on a trial before routing (cts-trial-3 in Runs, Spare cells and
the metal-only ECO).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 33 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - Spare flops that take the nearest leaf's clock and reset hang on
       ``reg_clk`` and ``reg_rst_n`` beside ``csr``, where ``reg_port``'s 83
       flops stand. ``u_csr.guard[0]`` bound to one sees ``write_channel``
       high for one 12.345 ns ``clk`` cycle, which holds a ``reg_clk`` edge
       only 62% of the time, so about 38% of CHANNEL_CONTROL writes would
       leave the guard unchanged, and a core reset alone would not clear it.
     - high
     - Spare flops hang on ungated ``clk`` and take the core reset. Two, in
       the south-band groups nearest ``reg_port``, are on the register
       port's clock and reset and carry ``port`` in their names. The binding
       traces each new register's clock to its source and edge and its
       reset to its synchronizer and stops where the spare differs. The
       spare table gives every spare flop's clock and reset (226 on ``clk``
       with ``u_core_reset``, 2 on ``reg_clk`` with the port reset).
     - ECO bench run ``guard_reset``, a core reset alone in mid-traffic
       with a guard set and an access in the first cycle after it, which
       fails on copies with the guard on ``reg_rst_n`` or on ``reg_clk``
       (bench-9); crossings and equivalence of the ECO revision
       (signoff-11)
     - fixed
   * - S2
     - The south band is one row of groups, so the guard change's 11 flops,
       about 35 ``xnor2`` and ``mux2`` and about 30 slew buffers would take
       groups 0.9 to 1.4 mm away, and in 1.1 a ``nor2_1`` with loads 170 um
       apart already read 1.784 ns of slew against 1.479 ns. The plan's
       totals also disagreed (a 300 um grid gives about 51 groups).
     - high
     - Field groups on a 300 um grid (65), dense groups round the
       sequencer and ``slip_ctrl`` (12), and 20 south-band groups 50 um
       apart in two rows below the coefficient SRAM, sized from trial
       bindings of the guard change with global route and slew repair: the
       change took 165 to 192 gates, 11 flops and 25 to 60 buffers, one spare
       in five has a pin under other nets' met1, and the band holds twice
       that. The ECO binds gates where their nets pull them, splits long
       nets with spare buffers within a driver's reach, and hands nets that
       miss a limit after routing back to a second binding.
     - trial-1 and trial-2, and eco-21 with its spares used and left by type
       and group (Runs, Spare cells and the metal-only ECO); the electrical
       check of the ECO revision (signoff-11)
     - fixed
   * - S3
     - ``programmed_threshold`` resets to 64, so its bit 6 is a set flop.
       Built from an ``sdfrtp`` it would be stored inverted, and the ECO's
       equivalence step, which pairs registers of the same polarity, would
       fail there.
     - medium
     - Each dense and south-band group holds an ``sdfstp``. Bit 6 binds to
       one (``spare_d11_sdfstp_0`` in eco-21).
     - equivalence of the ECO revision, register by register (signoff-11)
     - fixed
   * - S4
     - With ``scan_en`` and ``scan_mode`` held at 0 an unused spare flop
       drives only the next flop's scan input, so an equivalence job that
       refuses unread logic refuses the placed base in CI and the ECO
       revision, and the guard registers keep their spare names and find no
       partner. Run on eco-12, the ECO's register-by-register proof stopped
       with exit 2: 109 points rest on registers without partner.
     - medium
     - The base's job compares in mode replace, with the layout's registers
       free, which accepts unread spares as they are (written in its job
       file). The ECO's register-by-register job takes a copy of the routed
       netlist without its unused spare flops, their outputs tied low,
       which scan_en at 0 never reads; the reason is in the job file and
       the copying script. Bound spare flops keep their names in the
       layout, and the copy gives each its register's name from the
       binding's map (from eco-22, after release 1.2, whose binding renamed
       them).
     - ``make equiv`` on the base with spares (PASS, final-24, and in CI);
       the ECO's two proofs (``make equiv-eco``, PASS on eco-21 in
       signoff-11, and on eco-22)
     - fixed
   * - S5
     - In 1.1 the ECO stage routed 288 nets and the sign-off counted 598
       routed again, and the untouched path from
       ``u_csr.input_enabled[0]`` to ``u_dline_6`` ``addr0[3]`` fell from
       +0.978 to +0.429 ns. A metal-only change has no cell left to repair a
       path that this slows.
     - medium
     - The changed nets are routed in a scratch session from the DEF in
       which every other net's wiring is held as special wiring, and their
       wiring is spliced into the bound design. The ECO compare fails on any
       net routed again that the change did not touch, and the worst
       untouched path is timed in both revisions.
     - eco-21: 339 nets touched, 121 of them routed differently from the
       base and none that the change did not touch (``make eco-compare``);
       worst untouched path +0.453 ns in both revisions (``make
       eco-untouched``); the sign-off's count in signoff-11
     - fixed
