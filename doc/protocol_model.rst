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
  cycle, with its set queue, request register, response table, sets in
  flight, holding buffer and output register, and with no stall or bypass
  beyond the rules of the specification.

Both run at the smallest size at which requests collide. The block's 16
channels, 16 table entries and 16-entry holding buffer are scaled together
to 2, and frame tags are taken modulo 4 (message model) or 3 (pipeline
model). The scaling keeps the relations that the request order depends on.
The holding buffer holds one stream's part of a set, and so does the table,
so a crossfade set (4 requests against 2 entries, as 32 against 16 in the
block) never fits in the table: its old parts get entries only as its new
parts move into the holding buffer. Two entries are also the fewest at which
two requests are outstanding together, a response overtakes an earlier one
and the ring reuses a tag.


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
     - Requests in set order, one entry a request. A set requests the new
       stream's channels and then, in a crossfade, the old stream's. A part
       that reads nothing (silence or the held sample) issues no request and
       takes no entry. A set that reads nothing waits at the head of the
       queue until the table is empty, then passes its samples on. Whether
       a request reads the store is a free choice. A silent request takes
       its entry and tag like any other but is not sent, and its entry
       holds its answer at once.
   * - response table
     - A ring of two entries. The tag is the entry at the tail, so the tags
       that the frame store sees skip those of silent requests. Entries of
       both kinds leave the table from the head in request order, and an
       entry is freed when its sample is passed to the crossfader or moved
       into the holding buffer.
   * - holding buffer
     - Two samples. In a set that reads both streams, each new part moves
       into it when it reaches the head of the table, and each old part is
       passed on with the oldest held sample.
   * - frame store
     - Holds every sent request and answers each once, in any order.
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
its response carry only their issue number, which identifies them. A request
is issued and transferred in one step, so no request waits on the port here,
and the rule for a waiting request is checked in the pipeline model only.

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
   * - holding buffer entries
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
the crossfader's ready, and whether the request at the head reads the store
or is silent. The frame store raises ``fs_rq_ready`` only while
``fs_rq_valid`` is high, as a valid and ready handshake allows. A separate
rule is a cycle in core reset, in which the frame store holds its response
because ``fs_rd_ready`` is low.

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
       request is loaded. A flag marks the first cycle of a set at the head,
       which follows a pop or a push into an empty queue.
   * - request register
     - ``fs_rq_valid``, tag and address. It loads when empty or transferring,
       while a set is pending and past its first cycle at the head, the drain
       time is over and the registered count of busy entries is below 2. The
       entry is taken at the load. A crossfade set loads the new stream's
       channels, then the old stream's. A silent request takes its entry
       and tag at the load as well, but leaves the register empty. A
       request in the register stays there until it transfers, even when
       the choice in a later cycle is silent.
   * - response table
     - A ring of two entries with head and count. A response marks its entry
       arrived at the edge ending its cycle, and a silent request marks its
       entry arrived, with the zero sample, at the edge of its load. An
       arrived head entry leaves the table in the next cycle, into the
       holding buffer or the output register, and is freed at that edge.
   * - sets in flight
     - Two slots, each with the crossfade flag of a set that has entries in
       the table, and the count of the oldest set's entries passed on. A set
       enters as its first request loads and leaves with its last entry.
       While the oldest set is a crossfade whose new parts have not all left
       the table, the head entry moves into the holding buffer. The entries
       keep their channel, part and whether their request was silent only
       for the checks. Of the sample, an entry keeps only whether it is the
       zero answer or a word from the store.
   * - holding buffer
     - Two samples. A new part moves in whether or not the crossfader is
       ready.
   * - output register
     - Towards the crossfader. It loads an arrived head entry that does not
       move into the holding buffer, with the oldest held sample if the
       entry is an old part, when it is empty or its sample is taken.
   * - reference
     - The read sets that the specification gives, kept from the same ticks
       and events. Every request address is compared with it.

Every decision in a cycle uses the values registered at its start, so an
arrival is passed on at the earliest in the next cycle and a freed entry is
taken again at the earliest in the next cycle. The first cycle of a set at
the head is the one in which the block registers whether each of the set's
requests reads the store. A set that reaches the head during the drain time
has passed that cycle when the drain time ends.

The model has one input, leaves out mode changes and the written window (the
message model covers them), and requests every old stream, at the fade step,
which is 0 in a crossfade of one set. Every frame holds two samples and its
length is known. A tick at the last index ends the frame played while that
frame is the one last named or the one before, which stands for the next
frame being in the window. The frame played then stays within a frame of the
frame named, as it does when the frame synchronizer names one frame per
output frame.

The checks tell requests apart by their issue number. These numbers count
from the oldest entry not yet passed on, and all of them move down by one
as an entry leaves the table. The checks only compare issue numbers with
each other, so counting them from the reset would double the states without
adding a case.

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
   * - holding buffer entries
     - 2
   * - sets in flight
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
       request with its tag, on ``fs_rq_`` or in the frame store, and an
       outstanding request has a busy entry waiting for it. A silent entry
       therefore never waits for a response. The frame store never holds two
       requests with one tag. An entry is never taken while it holds an
       undelivered sample. In the pipeline model a request on ``fs_rq_``
       stays there, with its tag, until it transfers.
   * - data
     - A response is taken only for the request of its own issue, never for
       a request made before a reset and never for a silent request. Each
       request names a frame written completely since the playback start
       (message model) and the address of the set given at its tick
       (pipeline model). A response whose tag has no outstanding request
       after the drain time is an error. In the pipeline model every sample
       that leaves the table is its own request's answer: the zero sample
       for a silent request and a word from the store for a sent one.
   * - order
     - Entries of both kinds leave the table in request order. The holding
       buffer never overflows, and each old part of a set that reads both
       streams is passed on with a held new part of its own channel. A set
       that reads nothing is passed on only when no earlier sample is in the
       table or the holding buffer. The pipeline model also checks the
       decisions that the block takes from its sets in flight: only a
       crossfade's new part moves into the holding buffer, no new part is
       passed on without its old part, and the channel number is the entry's
       own. No sample of an earlier playback period is output. Events act in
       their order because each is taken whole (message model) or compared
       with the reference (pipeline model).
   * - deadlock freedom
     - From every state, a state with no pending set, no busy entry and no
       held sample can be reached. The check counts only states after the
       last allowed reset, because a reset would always empty the table.
       Every state reachable without a reset is also reached after both
       resets, taken at the start. The message model also checks that every
       input can always reach playback again.
   * - cover
     - Each model must reach its interesting states (an old part with its
       new part held, a full holding buffer, a set that reads nothing
       waiting for earlier sets, two sets in flight, a held old stream, a
       fade to silence, a discarded entry, a stale response in the drain
       time, a full table, a full set queue, a silent entry behind an
       outstanding one, and a silent new part and a silent old part of a
       crossfade at the holding buffer), so that no check passes by never
       being tried. The pipeline model must also hold a set in its first
       cycle at the head while an entry is free and the port is empty, take
       a silent request in a cycle with ``fs_rq_ready`` low, and keep a
       waiting request on the port in a cycle whose choice is silent. The
       last two covers are counted in the cycle rule, because they concern
       its inputs.


Results
-------

Run of ``make model`` with rumur 2025.02.02 and 4 threads, on a 15-core
machine shared with other work:

.. list-table::
   :header-rows: 1
   :widths: 20 16 18 14 32

   * - model
     - states
     - rules fired
     - time
     - result
   * - message
     - 1,255,198
     - 36,871,612
     - 33 s
     - no error, all 13 covers reached
   * - pipeline
     - 843,993
     - 33,929,728
     - 96 s
     - no error, all 13 covers reached

The times exclude about 8 s of generation and compilation per model, and the
whole run took 2 min 17 s. The pipeline model spends about 45 s exploring
its states and the rest on its deadlock property. About 13% of its rules
fired are cycles in which a request waits on the port while the choice is
silent, which is how the model checks that the request stays there.

Counting issue numbers from the oldest entry (Pipeline model, Contents)
halves the pipeline model's states. With issue numbers counted from the
reset, the model has 1,675,539 states and takes 186 s, and its variant
without the holding buffer takes 232 s, which leaves too little room under
the five-minute limit on a shared machine. With frame offsets modulo 4
(``FRAMES`` set to 4), the pipeline model explores about 2.4 million states
in 2.5 minutes and is about half way through its deadlock property when the
five minutes run out. Modulo 3 still tells the frame played, the frame
named, the old stream and a drop apart, because each lies within a frame of
the frame named.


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
  index in the pipeline model, and a sample only as the zero answer of a
  silent request or a word from the store.
* Frame lengths, the length table and its marks. Whether a request reads
  the store is a free choice in both models, made once for each request, so
  they check every mix of silent and sent requests, including mixes that
  the marks cannot give. How the block decides that a request is silent
  (the window, the marks, the notes behind them and the recorded lengths)
  is left to the testbench. The message model also takes whether a tick
  ends the frame played, and whether a length is known, as free choices,
  and the pipeline model gives every frame two samples. In the block a
  request past the end of a frame, or for a frame that has left the
  window, is silent. The models reach such requests only as free choices,
  and the message model still requires every request, silent or sent, to
  name a frame written since the playback start.
* Time. The drain time, the frame store's response time and the frame
  synchronizer's delay appear only as the order of events they allow.
* The counters (DISCARDED, SLIPS, OVERRUNS). The models only show when they
  count.
* The exact cycles of the crossfader's valid and of ``fs_rq_valid``. The
  block drives both from its registered table, pointers and head set, and
  frees an entry only in the cycle in which the crossfader takes its sample.
  The pipeline model registers both, so a request reaches its port a cycle
  after the block's (a tick in cycle t gives a request there in cycle t+3
  at the earliest), an entry is freed as its sample enters the output
  register, and a freed entry is requested a cycle later than in the block.
  The order of requests, entries and samples is the same in both. The
  message model has no cycles, and a set there can issue at any step after
  it reaches the head.
* The registered read decision. In a set's first cycle at the head the
  block registers whether each of the set's requests reads the store, and
  the pipeline model only waits that cycle, because whether a request is
  silent is a free choice at its load. No check sees this wait. The checks
  concern ownership, data and order, and the same model without the wait
  passes all of them. Whether the block waits that cycle, and decides from
  the table and marks of the cycle before each request, is therefore left
  to the testbench. The cover of the wait shows only that the model takes
  it.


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
   entry is freed when its sample is passed to the crossfader or moved into
   the holding buffer, never when its response arrives. ``fs_rd_ready`` is
   high in every cycle out of reset.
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
that the verifier reported in the run recorded here (3 min 49 s in all).
Because the search uses several threads, a rerun can report another path,
or another check that fails on the same rule. The two variants without the
holding buffer take longest, 29 s and 101 s, because a deadlock is reported
only after the whole state space has been explored. Every other variant is
caught within 7 s.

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
     - Playback starts with a fade-in and a change to direct mode fades out.
       The fade-out's first request gets tag 0. The core is reset, playback
       starts again, and the first new request gets tag 0 while the old one
       is still outstanding.
   * - message 2
     - no holding buffer, so a new part waits in the table for its old part
     - liveness property "reads drain" violated
     - After both resets, playback reaches a crossfade set that reads both
       streams, and its new part of channel 0 takes the entry freed by the
       sample before it. The new parts of channels 0 and 1 then fill both
       entries and wait for their old parts, which can never get an entry.
   * - message 3
     - playback may start in the frame in progress at the start
     - request for a frame not written since the playback start
     - One frame starts after power-up, an event names the frame that
       was in progress before it, and playback starts. The first tick's set
       requests that frame.
   * - message 4
     - the old stream is read even where it is not written
     - request for a frame not written since the playback start
     - Playback starts on the newest complete frame with a fade-in. An event
       for a frame outside the window, during the fade-in, starts a
       crossfade to silence whose old stream is the frame still being
       written, and its request is issued.
   * - message 5
     - an entry is freed when its response arrives (broken on purpose)
     - entry allocated while it holds an undelivered sample
     - A change to direct mode fades out, and its set reads only the old
       stream. Channel 0's request takes entry 0, its response lowers the
       count, and channel 1's request is given entry 0, whose sample has
       not been passed on.
   * - message 6
     - a switch to direct mode keeps the input's pending sets
     - sample of an earlier playback period played
     - Playback starts with a fade-in, an event for a frame outside the
       window starts a crossfade to silence, and a change to direct mode
       fades out. A tick queues a set that reads nothing, and the next tick
       ends the fade-out and the period. The set is kept, and its samples
       are then passed on.
   * - message 7
     - a tick moves the frame played on without testing the window
     - request for a frame not written since the playback start
     - Playback starts on the newest complete frame with a fade-in, and two
       more events lead back to it. A tick that ends that frame moves
       playback on to the frame still being written, and the next tick's
       request for it is issued.
   * - message 11
     - a set that reads nothing is passed on without waiting for earlier
       sets
     - set passed on ahead of an earlier set's samples
     - Playback starts with a fade-in, and the first tick queues a set. An
       event for a frame outside the window starts a crossfade to silence
       with the old stream held, and the set issues its new parts of
       channels 0 and 1. The next tick's set, which reads nothing, is passed
       on while both entries still wait for their responses.
   * - message 13
     - a silent request is sent and its response is used
     - response matched to a silent request
     - Playback starts with a fade-in, and the first tick's first request
       is silent. It is sent all the same, and the frame store answers it.
   * - message 14
     - a silent request is marked outstanding
     - invariant "each outstanding request owns its table entry" failed
     - Playback starts, and the first tick's first request is silent. Its
       entry waits for a response, although no request was sent.
   * - pipeline 1
     - no drain time after a core reset
     - response to a request made before the reset taken
     - A request with tag 0 is transferred and the core is reset. Playback
       restarts, the next request takes tag 0, and the frame store's answer
       to the old request arrives and is taken.
   * - pipeline 2
     - no holding buffer, so a new part waits in the table for its old part
     - liveness property "reads drain" violated
     - After both resets, playback starts, an event starts a crossfade, and
       the next tick queues a crossfade set. After its first cycle at the
       head, the set's new parts of channels 0 and 1 take both entries and
       wait for their old parts, which can never be loaded.
   * - pipeline 5
     - an entry is freed when its response arrives (broken on purpose)
     - entry allocated while it holds an undelivered sample
     - A crossfade set loads channel 0 (tag 0) and channel 1 (tag 1). The
       response for tag 0 lowers the count, and in the cycle in which tag
       1's request transfers, the next load takes tag 1, which still waits
       for its response.
   * - pipeline 8
     - a count of pending sets, addressed from the live registers
     - request address differs from the set given at its tick
     - An event other than an advance starts a crossfade and the next tick
       queues a crossfade set. The crossfade flag clears at that tick, so
       the set, which loads a cycle after it reaches the head, is issued as
       a plain set.
   * - pipeline 9
     - a tick in the cycle of an event advances the new frame's index
     - request address differs from the set given at its tick
     - An advance starts playback, and a repeat comes in the cycle of the
       first tick. The next tick's set reads the repeated frame at index 1,
       where the reference reads index 0.
   * - pipeline 10
     - every advance restarts the named frame at index 0
     - request address differs from the set given at its tick
     - An advance starts playback, and a second advance before any tick plays
       on in the first frame. The block restarts at the second frame, and
       the first tick's set reads it where the reference reads the first
       frame.
   * - pipeline 12
     - the holding decision is taken from the set at the head of the queue,
       not from the set whose entries are passed on
     - sample moved into the holding buffer is not a crossfade's new part
     - A tick queues a plain set, whose two requests are silent, and a
       repeat starts a crossfade. The next tick queues its set, which comes
       to the head of the queue as the plain set's last request loads. The
       plain set's channel 1 entry then reaches the head of the table and is
       moved into the holding buffer.
   * - pipeline 13
     - a silent request is sent and its response is used
     - response matched to a silent request
     - A crossfade set's request for its new part of channel 0 is silent,
       but it is loaded on the port with tag 0. It transfers as channel 1's
       request loads, and the frame store's answer is matched to its entry.
   * - pipeline 14
     - a silent request is marked outstanding
     - invariant "each outstanding request owns its table entry" failed
     - Playback starts, and the first tick's channel 0 request is silent.
       Its entry waits for a response with no request on the port or in
       the frame store.
   * - pipeline 15
     - a silent request waits for ``fs_rq_ready``
     - invariant "each outstanding request owns its table entry" failed
     - Playback starts, and the first tick's channel 0 request is silent.
       It is held in the request register until ``fs_rq_ready``, off the
       port, so its entry waits for a request that the frame store never
       sees. Because the frame store raises ``fs_rq_ready`` only with
       ``fs_rq_valid``, the request would never leave.
   * - pipeline 16
     - a request waiting on ``fs_rq_`` turns silent and is withdrawn
     - request withdrawn from ``fs_rq_`` before its transfer
     - The first tick's set loads channel 0's request on the port, and
       ``fs_rq_ready`` stays low. In the next cycle the choice is silent,
       and the request leaves the port without a transfer.
   * - pipeline 17
     - the zero sample is not written for a silent request, so its entry
       keeps an earlier word
     - sample passed on is not the answer to its request
     - A crossfade set's channel 0 request is silent, and its entry is
       marked arrived without the zero sample. In the next cycle it moves
       into the holding buffer.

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
   the crossfade sets. Check that each set's 16 new requests come before its
   16 old requests on ``fs_rq_``, that the old requests keep flowing as the
   new responses move into the holding buffer, and that the output matches
   the model.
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
#. **Set that reads nothing behind outstanding reads.** While the table
   still holds a set's entries, start a crossfade to silence whose old
   stream is held. Check that its 16 samples follow every sample of the set
   before it.
#. **Plain set ahead of a crossfade set.** Queue a plain set and then a
   crossfade set, and answer the plain set's requests slowly. Check that the
   plain set's samples are passed on directly and that each old sample of
   the crossfade is paired with its own channel's new sample.
#. **Two advances in one output frame.** Give a second advance a cycle after
   the first while the frame before is still played. Check that playback
   jumps to the second frame at index 0.
#. **Silent requests among sent ones.** Play a frame that some channels did
   not write whole (a group that the source stops embedding within the
   frame), and hold ``fs_rq_ready`` low for a few cycles while its sets are
   issued. Check that the silent requests take their entries while
   ``fs_rq_ready`` is low, that ``fs_rq_tag`` skips their tags, that their
   channels play zero samples in request order, including during a
   crossfade, and that DISCARDED does not count.
#. **Request waiting as its frame leaves the window.** Hold ``fs_rq_ready``
   low while a request waits on ``fs_rq_``, and let the record of a later
   frame replace its frame's entry in the length table. Check that the
   request stays on the port with its tag and address until it transfers,
   and that its answer is played.
