Frame-store protocol models
===========================

The slip controller (``slip_ctrl``) writes stored-mode audio to the video
frame synchronizer's frame store, reads it back through a 16-entry response
table whose responses come in any order, and follows the synchronizer's
``slip_`` events with crossfades. Because that protocol is the block's main
source of ordering hazards, it is checked with two Murphi models before its
RTL is written:

* ``model/fs_protocol.m`` models the messages. Each step is one message or
  event, taken atomically, and a message that a state does not expect is an
  error.
* ``model/fs_pipeline.m`` models the read pipeline of ``slip_ctrl`` cycle by
  cycle, with its set queue, request register, response table and output
  register, and with no stall or bypass beyond the rules of the
  specification.

Both run at the smallest size at which requests collide: two table entries
(tags), two channels, and frame tags modulo 4 (message model) or 3 (pipeline
model).


Running the models
------------------

The models need rumur and a C compiler. They are not part of CI. Install
rumur once with ``apt-get install rumur``, then run::

    make model
    make model-broken

``make model`` generates each verifier with rumur (4 threads), compiles it
with ``cc -O2 -mcx16``, and runs it with a limit of five minutes. It fails if
rumur is missing, on any error, on a cover that is never reached, and on a
time-out. Logs and verifiers are written to ``build/model_check/``.

``make model-broken`` rebuilds each model with one rule put back, either a
rule of the specification as written or a deliberately broken rule, and
fails if the verifier does not report an error. It shows that every check
below can fail. The constant ``VARIANT`` at the top of each model selects the
rule, and 0 is the design.


Message model
-------------

Contents
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - part
     - what is modelled
   * - write side
     - The input's frame tag and the window of frames written since the
       playback start. A frame is complete when the next one starts. The
       frame in progress at a start (core reset, switch to stored mode) is
       partial, because its first samples were not written.
   * - playback state
     - Mode (direct, waiting, playing), the frame played (F), the frame
       named by the last event that acted (E), the crossfade's old stream (a
       frame, the held sample, or silence) and its remaining sets, and the
       fade-out of a change to direct mode. A tick may move F on to the next
       frame if that frame is complete, and an advance plays on, jumps or
       starts a crossfade as the specification says. Frame lengths are not
       modelled: whether a tick ends F, and whether the length of F is known
       at an advance, are free choices.
   * - read sets
     - One pending set, captured at the genlocked tick with its frame and
       crossfade state. A tick that finds the set queue full is an overrun.
   * - request side
     - Requests in set order, one entry a request. In a crossfade each
       channel's new part is followed by its old part. A part that reads
       nothing (silence or the held sample) takes an entry that is marked
       arrived at once, so that it reaches the crossfader in order.
   * - response table
     - A ring of two entries. The tag is the entry at the tail. An entry is
       freed when its sample, or the pair of its channel, is passed to the
       crossfader.
   * - frame store
     - Holds every outstanding request and answers each once, in any order.
       A core reset leaves it as it is, and its requests from before the
       reset become stale.
   * - frame synchronizer
     - ``slip_`` events of all four kinds for any frame whose video has fully
       arrived, at any time, with no minimum spacing.
   * - core reset
     - Clears the block and starts the drain time. At most two resets are
       taken in a run (see Properties).
   * - mode changes
     - Stored to direct (fade-out, then switch) and direct to stored.

Frames are held as their age, the write side's tag minus the frame's tag.
States that differ only by a rotation of the tags are then one state. The
write side does not start a tag that the playback state, a set or an
outstanding request still refers to. This stands for the 256 tags of the real
design against the few frames of the frame synchronizer's delay. The drain
time is modelled as ending once no response to a request made before the
reset is left. That is the response-time limit that the frame store must
meet.

A request's address is checked as it is issued. From there on the request and
its response carry only their issue number, which identifies them.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - parameter
     - value
   * - inputs
     - 1
   * - channels
     - 2
   * - response table entries (tags)
     - 2
   * - frame tags
     - modulo 4
   * - pending read sets
     - 1
   * - crossfade length
     - 2 sets
   * - ``slip_`` kinds
     - advance, drop, repeat, 3
   * - core resets in a run
     - up to 2

Two inputs do not fit in five minutes. With one channel, a one-set
crossfade, no mode changes and no deadlock property the verifier had explored
about 49 million states after five minutes with 1.1 million still queued, so
the model is checked with one input.


Pipeline model
--------------

Contents
~~~~~~~~

Each rule of the model is one clock cycle. Its inputs are free in every
cycle: the genlocked tick, a ``slip_`` event (none, advance, or a drop or
repeat of any frame), ``fs_rq_ready``, the frame store's choice of response,
and the crossfader's ready. A separate rule is a cycle in core reset, in
which the frame store holds its response because ``fs_rd_ready`` is low.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - register or table
     - behaviour
   * - playback state
     - Frame played, index, crossfade flag and old frame, held as offsets
       from the frame named by the last event. A tick that ends the frame
       played moves it on at index 0. At the edge ending a cycle with a tick
       and an event, the tick's set is taken from the registered values, and
       the event sees the crossfade flag that the tick leaves. An advance
       that plays on keeps the tick's step of frame and index, and any other
       event sets the new frame at index 0.
   * - set queue
     - Two descriptors with frame, index and crossfade. A tick pushes one if
       the registered count is below 2. A set leaves the queue when its last
       request is loaded.
   * - request register
     - ``fs_rq_valid``, tag and address. It loads when empty or transferring,
       while a set is pending, the drain time is over and the registered
       count of busy entries is below 2. The entry is taken at the load.
   * - response table
     - A ring of two entries with head and count. A response marks its entry
       arrived at the edge ending its cycle.
   * - output register
     - Towards the crossfader. It loads the head entry, or the crossfade pair
       at the head, when both have arrived, and frees them at that edge.
   * - reference
     - The read sets that the specification gives, kept from the same ticks
       and events. Every request address is compared with it.

Every decision in a cycle uses the values registered at its start, so an
arrival is passed on at the earliest in the next cycle and a freed entry is
taken again at the earliest in the next cycle. The model has one input,
leaves out mode changes and the written window (the message model covers
them), and reads every old stream from the store, at the fade step, which is
0 in a crossfade of one set. Every frame holds two samples and its length
is known. A tick at the last index ends the frame played while that frame is
the one last named or the one before, which stands for the next frame being
in the window. The frame played then stays within a frame of the frame
named, as it does when the frame synchronizer names one frame per output
frame.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - parameter
     - value
   * - inputs
     - 1
   * - channels
     - 2
   * - response table entries (tags)
     - 2
   * - frame tags
     - modulo 3, held as offsets from the frame last named
   * - indexes in a frame
     - 2
   * - pending read sets
     - 2
   * - crossfade length
     - 1 set
   * - core resets in a run
     - up to 2


Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - ownership
     - A busy entry waiting for its response has exactly one outstanding
       request with its tag, and an outstanding request has a busy entry
       waiting for it. The frame store never holds two requests with one
       tag. An entry is never taken while it holds an undelivered sample.
   * - data
     - A response is taken only for the request of its own issue, never for
       a request made before a reset. Each request reads a frame written
       completely since the playback start (message model) and the address
       of the set given at its tick (pipeline model). A response whose tag
       has no outstanding request after the drain time is an error.
   * - order
     - Entries reach the crossfader in request order, a crossfade pair holds
       the new and old part of one channel, and no sample of an earlier
       playback period is output. Events act in their order because each is
       taken whole (message model) or compared with the reference (pipeline
       model).
   * - deadlock freedom
     - From every state, a state with no pending set and no busy entry can
       be reached. The check counts only states after the last allowed reset,
       because a reset would always empty the table. Every state reachable
       without a reset is also reached after both resets, taken at the start.
       The message model also checks that every input can always reach
       playback again.
   * - cover
     - Each model must reach its interesting states (a crossfade pair ready,
       a held old stream, a fade to silence, a discarded entry, a stale
       response in the drain time, a full table and a full set queue), so
       that no check passes by never being tried.


Results
-------

Runs of ``make model`` with rumur 2025.02.02 and 4 threads:

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 14 32

   * - model
     - states
     - rules fired
     - time
     - result
   * - message
     - 549,810
     - 16,024,648
     - 18 s
     - no error, all 8 covers reached
   * - pipeline
     - 714,087
     - 24,362,328
     - 84 s
     - no error, all 5 covers reached

The times exclude about 10 s of compilation per model. With frame offsets
modulo 4, the pipeline model reached about 2 million states and did not
finish its deadlock property within five minutes. Modulo 3 still tells the
frame played, the frame named, the old stream and a drop apart, because
each lies within a frame of the frame named.


What the models leave out
-------------------------

* A second input. The sharing of the table and the set queue between inputs,
  the order of both inputs' sets in one tick, a switch of one input while the
  other plays, and events for both inputs are left to the testbench.
* The ``fs_wr_`` words, the write buffer and ``fs_wr_ready``. The models
  assume that a read transferred after a write's transfer returns that
  write's word.
* Input loss. Loss restarts the input, so the frame then in progress is
  partial like the one at a switch. The window should restart there too,
  but no model shows it.
* Sample values, the blend arithmetic, ``play_kind`` and everything after
  the crossfader's input. The fade step appears only as the old stream's
  index in the pipeline model.
* Frame lengths and the table that records them. The message model takes
  whether a tick ends the frame played, and whether a length is known, as
  free choices, and the pipeline model gives every frame two samples. An
  unknown length that lets the index run past the end of a frame is
  therefore not an error in either.
* Time. The drain time, the frame store's response time and the frame
  synchronizer's delay appear only as the order of events they allow.
* The counters (DISCARDED, SLIPS, OVERRUNS). The models only show when they
  count.


Decisions the models forced
---------------------------

The specification leaves each point below open, or states a rule that a
model showed to fail. The models check the decision given here.

#. **Responses after a core reset.** Discarding a response whose tag has no
   outstanding request is not enough. After a reset the table starts again at
   entry 0, so the first new request reuses a tag whose old response may
   still come, and that response is taken as the answer to the new request.
   After a core reset, ``slip_ctrl`` must therefore issue no request for a
   drain time and discard every response in it. The frame store must answer
   every request within that time. A response whose entry was freed by the
   reset is always discarded in the drain time. After it, a response with no
   outstanding request can only come from a frame store that breaks the
   protocol, and it is discarded and counted in the same way.
#. **A core reset drops a valid.** ``fs_rq_valid`` and ``fs_wr_valid`` fall
   at a core reset without a transfer. The interface must allow this as the
   one exception to a valid staying high until its transfer.
#. **Crossfade request order.** A crossfade set requests its 16 new parts
   (channels 0 to 15) and then its 16 old parts. Each new-stream response
   moves, in request order, into a 16-entry holding buffer, which frees its
   table entry, and each old-stream response is passed on with its held
   partner. The holding buffer keeps this order free of deadlock. Without it
   the 16 new parts would fill the table and no pair could complete.
#. **Response table as a ring.** The tag is the request count modulo 16. An
   entry is freed when its sample, or its channel's pair, is passed to the
   crossfader, never when its response arrives. ``fs_rd_ready`` is high in
   every cycle out of reset.
#. **Playback start.** "Written since the switch" must exclude the frame in
   progress at the switch, because its first samples were never written,
   and it must exclude the frame still being written. A frame counts when the
   write side both began it and ended it after the start. The same rule
   applies after a core reset, which the specification does not cover.
#. **Old stream of a slip.** At a repeat of the newest complete frame F,
   frame F+1 is the one still being written. The old stream F+1 is read only
   if F+1 is complete within the window. Otherwise the crossfade starts from
   each channel's last output sample, held as on the direct path.
#. **Event naming a frame never written.** A ``slip_`` event for a frame
   outside the window (for example a repeat of a frame written before the
   switch or the reset) starts a crossfade to silence. The input then waits
   as after a switch to stored mode. While waiting, such an event is ignored.
#. **Event during a crossfade.** Every event in a crossfade, an advance
   included, starts a new crossfade whose old stream is the frame that the
   interrupted fade was moving to, plus one.
#. **Switch to direct mode.** At the switch the input's pending read sets are
   dropped. Entries already taken, including the rest of a set being issued,
   keep waiting for their responses and are freed in order, and their samples
   are not output. Without this, a quick switch back to stored mode plays a
   sample of the earlier period. Events during the fade-out are ignored.
#. **Read sets keep their own address.** A pending set must hold the frame,
   index and crossfade state given at its tick. A count of sets addressed
   from the live playback registers reads the frame after an event for a set
   queued before it.
#. **Tick and event in one cycle.** The tick's set belongs to the frame
   before the event. An event that jumps or starts a crossfade starts its
   frame at index 0 with the next tick. An advance that plays on keeps the
   tick's step of frame and index. The event sees the crossfade state that
   the tick leaves, so an event at a fade's last tick comes after the fade.
#. **Frame played and frame named.** Playback runs on from one frame into
   the next, so the frame played (F) and the frame named by the last event
   (E) differ, and both must be kept. The old stream of a crossfade is E+1,
   not F+1. A tick may move F on only to a frame that is complete in the
   window; moving it on regardless reads the frame still being written.
#. **Tick with a full queue.** The count as registered decides. A tick that
   finds 16 pending sets is an overrun, even when a set completes in the
   same cycle.
#. **Frame store and frame synchronizer.** The frame store answers each
   request exactly once, and a read after a write's transfer returns that
   write. The frame synchronizer names only frames whose video it has fully
   received.


Broken rules
------------

Each line is one run of ``make model-broken``. The trace summary is the path
that the verifier reported in the run recorded here. Because the search uses
several threads, a rerun can report another path to the same error.

.. list-table::
   :header-rows: 1
   :widths: 9 24 24 43

   * - variant
     - rule put back
     - error reported
     - trace summary
   * - message 1
     - no drain time after a core reset
     - frame store holds two requests with one tag
     - Playback starts and the first request gets tag 0. The core is reset,
       playback starts again after two frames, and the first new request
       gets tag 0 while the old one is still outstanding.
   * - message 2
     - crossfade requests all new parts, then all old parts
     - liveness property "reads drain" violated
     - Playback starts with a fade-in, whose sets are crossfades from
       silence. The new parts of channels 0 and 1 take both entries, the
       silent old part of channel 0 gets no entry, and the pair of channel 0
       can never be passed on.
   * - message 3
     - playback may start in the frame in progress at the start
     - request for a frame not written since the playback start
     - One frame starts after power-up, an event names the frame that
       was in progress before it, playback starts, and the first tick
       requests it.
   * - message 4
     - the old stream is read even where it is not written
     - request for a frame not written since the playback start
     - Playback starts on the newest complete frame with a fade-in. A second
       event for the same frame, during the fade-in, starts a crossfade whose
       old stream is the frame still being written, and its request is
       issued.
   * - message 5
     - an entry is freed when its response arrives (broken on purpose)
     - entry allocated while it holds an undelivered sample
     - A change to direct mode fades out. Channel 0's silent part takes
       entry 0 and its old part entry 1. The response for entry 1 lowers the
       count, and channel 1's silent part is then given entry 1, whose sample
       has not been passed on.
   * - message 6
     - a switch to direct mode keeps the input's pending sets
     - sample of an earlier playback period played
     - Playback starts with a fade-in, and an event for a frame not yet
       complete starts a crossfade to silence. Its set is queued, the fade
       ends in waiting, and a change to direct mode ends the period at once.
       The queued set is kept, issued and its samples are played.
   * - message 7
     - a tick moves the frame played on without testing the window
     - request for a frame not written since the playback start
     - Playback starts on the newest complete frame with a fade-in. A tick
       that ends that frame moves playback on to the frame still being
       written, and its request is issued.
   * - pipeline 1
     - no drain time after a core reset
     - response to a request made before the reset taken
     - A request with tag 0 is transferred and the core is reset. Playback
       restarts, the next request takes tag 0, and the frame store's answer
       to the old request arrives and is taken.
   * - pipeline 5
     - an entry is freed when its response arrives (broken on purpose)
     - entry allocated while it holds an undelivered sample
     - A crossfade set loads channel 0's new part (tag 0) and old part
       (tag 1). The response for tag 0 lowers the count, and the next load
       takes tag 1, which still waits for its response.
   * - pipeline 8
     - a count of pending sets, addressed from the live registers
     - request address differs from the set given at its tick
     - A repeat starts a crossfade and the next tick queues a crossfade set.
       The crossfade flag clears at that tick, and the set is then issued as
       a plain set.
   * - pipeline 9
     - a tick in the cycle of an event advances the new frame's index
     - request address differs from the set given at its tick
     - Playback starts, and a repeat comes in the cycle of a tick. The next
       tick's set reads the repeated frame at index 1, where the reference
       reads index 0.
   * - pipeline 10
     - every advance restarts the named frame at index 0
     - request address differs from the set given at its tick
     - An advance starts playback, and a second advance before any tick plays
       on in the first frame. The block restarts at the second frame, and
       the first tick's set reads it where the reference reads the first
       frame.

While the pipeline model was written, one more counterexample came from the
model itself. It computed the next tag from the head pointer after that
cycle's delivery and the count before it. A cycle that both passed an entry
on and loaded a request then gave the new request an entry still in use. An
RTL that takes the tail from mixed registered and next-state values makes the
same fault, so it is kept as a testbench case.


Cases for the testbench
-----------------------

#. **Core reset with reads outstanding.** Reset the core alone while the
   table holds outstanding requests. The bench's frame store keeps its
   answers and returns them out of order after the reset ends, the last one
   close to the end of the drain time. Check that no request is issued in the
   drain time, that every old response is discarded and counted, and that
   playback then matches the model.
#. **Crossfade with a full table.** Give a drop while the bench's frame
   store answers slowly and in reverse order, so that the table fills during
   the crossfade sets. Check that each channel's new and old requests are
   adjacent on ``fs_rq_``, that requests keep flowing, and that the output
   matches the model.
#. **Start in a partial frame.** Switch an input from direct to stored mode
   in the middle of a frame, and let the frame synchronizer name that frame
   as soon as it ends. Check that playback does not start with it but with
   the next frame that was written completely. Repeat the case after a core
   reset.
#. **Repeat of the newest frame.** Give a repeat while the frame after the
   one shown is still being written. Check that the crossfade holds each
   channel's last sample and that no request for the frame being written
   appears.
#. **Freed entries and backpressure.** Fill the table, hold ``emb_ready``
   low so that samples wait, and answer out of order. Check that no tag is
   reused before its sample has been passed on, and that the output order
   and data match the model.
#. **Quick switch back to stored mode.** Switch stored to direct and back
   while the bench's frame store delays the responses of the first period
   past the second switch. Check that no sample of the first period is
   output after it.
#. **Event with sets pending.** Hold ``fs_rq_ready`` low for several ticks
   around a drop event. Check that the sets queued before the event read the
   frame before it, with their own crossfade state.
#. **Tick and event in one cycle.** Give an advance and a drop each in the
   cycle of a genlocked tick. Check that the tick's set reads the frame
   before the event and that the new frame starts at index 0.
#. **Delivery and request in one cycle.** With the table one entry short of
   full, pass an entry on in the same cycle as a request loads. Check the tag
   of the new request against the model.
#. **Event naming an unwritten frame.** While playing, give a repeat of a
   frame written before the last switch. Check for a crossfade to silence,
   then waiting, and a fade-in at the next event for a written frame.
#. **Overrun in the cycle a set completes.** With 16 sets pending, let a set
   complete in the cycle of a tick. Check that the tick is skipped and
   OVERRUNS increments.
#. **Both inputs.** Play both inputs with crossfades in both, switch one of
   them to direct mode and back, and give events for both in consecutive
   cycles. Check that the other input's samples are never discarded and that
   the output matches the model.
#. **Frames of N and N+1 samples.** Play stored frames of N and N+1 samples
   against output frames of N+1 and N ticks, with N above the fade length.
   Check that playback moves on at the end of each frame, that no index
   beyond a frame's length is read, and that advances play on, in the frame
   named and in the frame before it.
#. **Two advances in one output frame.** Give a second advance a cycle after
   the first while the frame before is still played. Check that playback
   jumps to the second frame at index 0.
