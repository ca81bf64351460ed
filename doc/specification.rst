Toulonet-AFS specification
==========================

Toulonet-AFS takes the embedded audio of two 3G-SDI inputs, converts all 32
channels to the genlocked 48 kHz output rate, keeps the audio in step with the
video frame synchronizer's drops and repeats, and hands the result to the
re-embedder. It is one flat block (top module ``afs``) in sky130hd with ten
512x32 SRAMs, clocked at 81 MHz.

Its ports and registers are listed in :doc:`interface`, and its floorplan,
clocking and budgets in :doc:`implementation`.


Conventions
-----------

A cycle is one period of ``clk``. "At the edge ending cycle t" means the
rising edge of ``clk`` that closes cycle t, when registers take the values
computed in cycle t. A register written at that edge is seen by logic in
cycle t+1. A pulse "in cycle t" is a combinational or registered signal that
is 1 during cycle t only.

Numbers are two's complement where called signed. ``>>>`` is an arithmetic
shift right (rounding toward minus infinity). ``sat24(v)`` clamps v to
[-2^23, 2^23-1]. Counters wrap unless called saturating.

Figures are design values, except where a run is named.

The size parameter ``LANES`` is 2, and the RTL supports only that value.
Four lanes would halve the cycles per output sample, but the two extra lanes
read coefficients too, so the coefficient SRAMs' port 0, which now only
takes loads, would have to serve lane reads as well. No run has built or
tested four lanes. Rules that depend on ``LANES`` are written in terms of it.


Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - function
   * - ``sdi_extract`` (x2)
     - Finds ST 299-1 audio data packets in the chroma words, corrects them
       with the BCH code, checks the checksum, emits four channel samples a
       packet, detects the video frame start and counts frames.
   * - ``dline_write``
     - Queues the samples of both inputs and writes them into the delay-line
       SRAMs through port 0. Keeps each channel's write count and drops a
       sample that would overwrite the live window.
   * - ``rate_track`` (x2)
     - Runs the input's credit tick and its conversion ratio (step) loop.
   * - ``out_timer``
     - Makes the genlocked 48 kHz tick and checks its phase.
   * - ``sequencer``
     - Holds each channel's read position, credit deficit and readiness,
       issues one channel every 64/LANES cycles, and generates the tap and
       coefficient addresses.
   * - ``mac_lane`` (xLANES), ``engine``
     - Interpolate coefficients, multiply and accumulate, sum the lanes,
       round and saturate.
   * - ``slip_ctrl``
     - Writes stored-mode samples to the frame store, plays stored frames
       back following the ``slip_`` events, and discards stale responses.
   * - ``xfade``
     - Crossfades slips and mode changes and drives ``emb_``.
   * - ``reg_port``, ``csr``
     - Register port on ``reg_clk``, its crossing, and the registers.


Channels and inputs
-------------------

Input i (0 or 1) carries 16 channels. Channel number ``ch = 16*i + 4*(g-1) +
(n-1)`` for channel n (1 to 4) of audio group g (1 to 4). Each input has a mode
(CONTROL register): stored (0, the default) or direct (1).

In stored mode the audio is converted on a 48 kHz grid locked to the input's
own video frames, written to the frame store tagged by frame, and played back
one stored frame per output frame, following the frame synchronizer's drop and
repeat events. In direct mode the audio is converted to the genlocked output
rate and sent to the re-embedder at once.


SDI input and packet extraction
-------------------------------

Word order
~~~~~~~~~~

A beat with ``sdiN_valid`` high carries two 20-bit sample words. The first
word is ``data[19:0]``, the second ``data[39:20]``. In each, the upper ten bits
are the luma (Y) word and the lower ten bits the chroma (C) word. The
extractor reads only the chroma stream, in the order ``data[9:0]`` then
``data[29:20]``. Beats with valid low carry no words.

Timing reference and frame start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A timing reference is the chroma sequence 3FF, 000, 000, XYZ. In XYZ, bit 8
is F, bit 7 is V and bit 6 is H (H = 0 for SAV). A frame start is an SAV with
F = 0 and V = 0 when the previous SAV of that input had V = 1 or F = 1.
The first SAV after a core reset has no previous SAV and is never a frame
start.

The input's frame tag is an 8-bit counter, cleared by reset. For a frame
start whose XYZ word is in the beat on the port in cycle t, the tag increments
at the edge ending cycle t+2, and the frame start is signalled in cycle t+3,
the first cycle that shows the new tag. A sample carries the tag as registered
in its packet's CS cycle (Outcome of a packet).

Audio data packet
~~~~~~~~~~~~~~~~~

A packet is 31 consecutive chroma words (word 0 to 30). It may start in
either word of a beat, and may span beats with valid low between them.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - word
     - name
     - content
   * - 0 to 2
     - ADF
     - 000, 3FF, 3FF
   * - 3
     - DID
     - 2E7 (group 1), 1E6 (group 2), 1E5 (group 3), 2E4 (group 4)
   * - 4
     - DBN
     - block number, 1 to 255 in turn, or 0 where the sender does not count
       (Missing packets)
   * - 5
     - DC
     - 218 (24 user data words). Any other value: not an audio packet.
   * - 6, 7
     - CLK
     - audio clock phase, the packet's phase (Groups that leave and return)
   * - 8 to 11
     - CH1
     - channel 1 sample, words W0 to W3
   * - 12 to 15, 16 to 19, 20 to 23
     - CH2, CH3, CH4
     - as CH1
   * - 24 to 29
     - ECC0 to ECC5
     - BCH check bits
   * - 30
     - CS
     - checksum

A packet is recognised when words 0 to 2 are the ADF, word 3 is one of the
four DIDs and word 5 is 218. Recognition restarts at any ADF: after a
recognised header the next 25 words are taken as the rest of the packet
without looking for another ADF inside it.

Sample format in W0 to W3 (bits 7 to 0 of each word): W0[7:4] = sample[3:0],
W0[3] = Z, W0[2:0] reserved; W1 = sample[11:4]; W2 = sample[19:12];
W3[3:0] = sample[23:20], W3[7:4] = P, C, U, V (bit 7 to 4). Only the 24-bit
sample is used.

BCH code
~~~~~~~~

Each of the bit lanes 0 to 7 carries its own code. The code covers 24 words,
words 0 to 23 (ADF to CH4). Per lane, a 6-bit register e[5:0] starts at 0;
for each covered word w in order, with b the lane's bit of w::

    f    = e[0] ^ b
    e[0] = e[1] ^ f
    e[1] = e[2]
    e[2] = e[3] ^ f
    e[3] = e[4] ^ f
    e[4] = e[5] ^ f
    e[5] = f

ECCk (word 24+k) carries e[k] of each lane in its bit of the lane. This
shortened BCH(31,25) code has a minimum distance of 4.

The receiver computes e over the received words 0 to 23 and the syndrome
s = e ^ (received ECC bits), per lane. A lane with s = 0 is correct. A lane
whose s equals the syndrome of a single error at one of its 30 positions
(24 covered words, 6 ECC words) has that bit inverted. Any other s makes the
packet uncorrectable. The syndrome table is computed from the encoder above.
Bits 8 and 9 of the words are not covered.

Checksum
~~~~~~~~

After correction, the 9-bit sum of bits 8 to 0 of words 3 to 29 (DID to ECC5)
must equal CS bits 8 to 0. CS bit 9 is not checked.

Outcome of a packet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition
     - outcome
   * - all lanes correct, checksum good
     - accepted
   * - one or more lanes corrected, checksum good
     - accepted, CORRECTED counter of the input +1
   * - some lane uncorrectable
     - discarded, UNCORRECTABLE counter +1 (checksum not judged)
   * - correctable, checksum bad
     - discarded, CHECKSUM counter +1
   * - input disabled (CONTROL) or ``enable`` low in a cycle of judging,
       offer or count
     - that step is not taken

Let t be the cycle in which the beat holding CS is on the port. An accepted
packet of group g offers its four samples (CH1 to CH4, channels ch0 to ch0+3)
to the write queue of its input in cycle t+4, one sample a cycle in channel
order, so the last is offered in cycle t+7. The offer carries the channel,
the 24-bit sample and the frame tag as registered in cycle t, so the four
samples of a packet always carry one tag, and the packet's alignment (Groups
that leave and return). The counters of the table increment
at the edge ending cycle t+4. Its block number is judged, and its offers and
counts are given, only in cycles in which its input is enabled and ``enable``
is high. The enables in cycle t do not matter.

Missing packets
~~~~~~~~~~~~~~~

A lost packet must not shift its group against the other groups of the
input, because all 16 channels share one read position and one tick. Each
group keeps the DBN of its last accepted packet (bits 7 to 0 of word 4 after
correction), or none. An accepted packet
is judged in cycle t+3, with the live bit and the kept DBN k of its group as
registered in that cycle. If its DBN d and k are both non-zero, and the input
is live and enabled and ``enable`` is high, the gap is the number of block
numbers skipped between them in the sequence 1 to 255 (0 when d follows k,
254 when d equals k), and the outcome is given below. The DBN of every
accepted packet is kept at the edge ending cycle t+3.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - gap
     - outcome
   * - 0
     - the four samples are offered in cycles t+4 to t+7
   * - 1
     - the four samples are offered twice, in cycles t+4 to t+7 as stand-ins
       for the missing packet, marked as stand-ins, and again in cycles
       t+8 to t+11; MISSING +1
   * - 2 or more
     - the input restarts as at a loss (its live bit is cleared at the edge
       ending cycle t+3), the samples are offered in cycles t+4 to t+7, and
       MISSING +1

MISSING increments at the edge ending cycle t+4, like the counters of the
outcome table. The kept DBN of every group is cleared at the edge ending each
cycle in which the input is not live, is disabled or ``enable`` is low, and
this clear takes precedence over keeping a DBN at the same edge. A packet
with DBN 0 is never judged and clears its group's kept DBN. After a gap of
two or more in group 1, the packet's own first offer sets the live bit again
at the edge ending cycle t+4, so the input is held in restart in cycle t+4
only.

Input loss
~~~~~~~~~~

An input is live after its first accepted group-1 packet: the live bit is set
at the edge ending cycle t+4 of each accepted group-1 packet, by its first
offer (the second round of a doubled packet does not set it). It is lost when
no group-1 packet has been accepted for 16384 cycles, counted from the edge
that ends cycle t+4 of the last one. Loss restarts the input (see Rate tracking).
A dropped sample (Write queue, Overwrite protection) and a gap of two or
more packets (Missing packets) clear the live bit in the same way, so that
the 16 channels of the input start again together. When the live bit is
set and cleared at the same edge, the clear wins. Every edge that clears the
live bit also empties the input's write queue (Write queue) and invalidates
its phase history and kept phases (Groups that leave and return).
STATUS shows the live state of each input.


Delay lines
-----------

Storage
~~~~~~~

Each channel has a circular delay line of 128 samples. Sample number n of a
channel is held in slot n mod 128. The channel's write count W[ch] (Write
queue) numbers its samples: a write is sample W[ch], and W[ch] increments.
A channel whose group leaves the source and comes back is moved to the
input's numbering when it returns (Groups that leave and return). With LANES = 2 the eight delay SRAMs form four bank pairs,
``u_dline_q`` and ``u_dline_(q+4)``, which the floorplan places at the same
height in the west and east columns. Channel ch belongs to group
``q = ch / (4*LANES)``, and sample n of it lies in SRAM
``u_dline_(q + (8/LANES) * (n mod LANES))`` at word address
``(ch mod (4*LANES)) * (128/LANES) + (n mod 128) / LANES``.

An SRAM word is ``{tag[7:0], sample[23:0]}``: the frame tag of the sample,
and the sample.

Sample number n of every channel of an input belongs to one frame, so that
every channel of a frame holds the same samples. The groups of an input come
in packets of their own, and a frame start can fall between the packets of
one sample period, or after a lost packet whose stand-in is doubled later.
The writer therefore keeps, for each input, the newest carried tag N, the
tag O before it, two slot numbers M and B, and a flag that marks the
boundary B as open. At each write of slot n, M becomes n + 1 if n + 1 - M is
positive, so that M is one more than the highest slot written. When the
writer writes a sample whose carried tag differs from N, that sample is
written with tag N if n - M is negative, and O becomes N, N becomes the
carried tag, B becomes M and the boundary opens, all at the edge ending that
cycle. While the boundary is open, a sample that carries N is written with
tag O if n - B is negative. Every other sample is written with its carried
tag. The boundary closes at the edge after which M - B is 32 or more, and a
restart sets M and B to 0 and closes it at every edge of the restart, ahead
of these updates. Slot numbers and their differences are 7 bits, and
``n - M``, ``n + 1 - M`` and ``n - B`` are read as signed. A core reset sets
N, O, M and B to 0 and closes the boundary. A sample that overwrite
protection drops is not written and changes none of them.

Groups that leave and return
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A source can stop embedding a group and start again while the input runs,
since each group comes in packets of its own, and the packets of one sample
period can come in any order. Group 1 cannot leave, because the input is lost
without it (Input loss), so channel 16i numbers the input's sample periods.
Every other channel keeps a count of its own, W[ch], which each of its writes
advances by one, and is moved to another number only where the audio clock
phase shows that its group's packet belongs to another sample period of
group 1. The order in which the packets of different groups arrive is not
used, since it depends on the source, on where an enable or a loss falls and
on bursts, and carries no sample period.

The phase of a packet is its CLK after correction: bits 7 to 0 of word 6 as
bits 7 to 0 and bits 7 to 0 of word 7 as bits 15 to 8. The packets of one
sample period carry the same phase in every group, and a sample period's
phase differs from those of the periods near it. Each input keeps:

* A phase history of four entries h0 to h3, each a phase and a valid bit,
  for group 1's last four CH1 offers. At the edge ending a cycle in which
  group 1 offers its CH1 sample and the offer is not discarded at an edge
  that clears the live bit (Write queue), h1 to h3 take h0 to h2 and h0
  takes the packet's phase, valid unless the offer is a stand-in, whose own
  phase is not known. An offer lost to a full queue shifts the history too,
  and the live bit is cleared at the next edge. At the edge
  ending every cycle in which the input is held in restart (Rate tracking)
  or its live bit is cleared, every entry that takes no offer at that edge
  becomes invalid. The history thus holds only writes of channel 16i since
  the input last restarted.
* For each of groups 2 to 4, a kept phase and a valid bit: the phase of the
  group's latest packet since group 1's last CH1 offer. The kept phase of
  group g is set at the edge ending each cycle in which g offers its CH1
  sample, in either round of a doubled packet. The kept phases of all three
  groups become invalid at the edge ending each cycle in which group 1
  offers its CH1 sample as no stand-in, and at every edge that clears the
  live bit. That clear wins over a set at the same edge, since the offer of
  that cycle is discarded.

An accepted packet is compared in cycle t+3 (Outcome of a packet), with the
history and kept phases as registered in that cycle, whatever the enables;
only its offers carry the result. For a packet of groups
2 to 4, the match is the least j for which hj is valid and holds the
packet's phase, or none. A packet of group 1 hits group g when g's kept
phase is valid and equal to the packet's phase. Each offer carries an
alignment with its sample: the match on the offers of a packet of groups 2
to 4, the hit of each group on group 1's CH1 offer, and nothing on a
stand-in or on group 1's other offers.

At every edge outside a restart, with W values as registered:

* A write of channel ch of groups 2 to 4 whose sample carries match j has
  the input's number ``n = W[16i] - 1 - j``. If n differs from W[ch], the
  write moves the channel: the sample is written as sample n, W[ch] becomes
  n + 1 and the channel starts to warm up. Every other write of the channel
  is sample W[ch], and W[ch] increments.
* A write of channel 16i whose sample hits group g sets W[ch] of each
  channel ch of group g to W[16i] + 1. If that differs from W[ch], this
  moves the channel too, which starts to warm up, its latest sample lying in
  another slot than its sample period's.

A group that loses nothing writes one sample a period, and the packets of a
period carry one phase, so whatever the order of the packets a match or a
hit gives the number that its own count gives, and the group keeps its
count. A lost packet of any group is doubled (Missing packets) and needs no
move: a stand-in carries no alignment, and group 1's stand-in leaves an
invalid entry in the history, so a packet of the period that group 1 lost
matches nothing and keeps its own count. A group that has missed sample
periods, or whose count began on a packet of another period than group 1's
(after an enable or a loss that falls between the packets of one period),
moves at its first packet that comes at most four writes of channel 16i
after group 1's packet of the same period, or at group 1's packet that
follows its own. A source whose groups carry different phases in the same
sample period, or that sends a group's packets more than four writes of
channel 16i after group 1's, is numbered by the order of arrival after each
restart.

At every edge of a restart, W[ch] becomes 0 for the channels of group 1. For
a channel of groups 2 to 4 it becomes 1 if the channel is written at that
edge or was written at an earlier edge of the same restart, and 0
otherwise. A sample written while the input is held in restart goes to slot
0. A packet of a group that comes ahead of group 1's first packet after a
restart is therefore sample 0: when group 1's first packet hits the group,
W[ch] is already 1, and a packet of an earlier period moves the group at
the group's next packet.

A channel that moves then warms up. A warming channel is neither ready nor
present (Sequencer and issue), so it issues nothing until every slot that its
filter reads holds a sample written since it moved. With S the channel's
writes since it moved (1 at a write that moves it, 0 at a move by a hit, and
stopping at 127), the channel stops warming at the edge ending the first
cycle in which S is 127 or the fill (Overwrite protection) lies between 0
and S. A restart ends the warm-up. Since the fill stays close to the tracked
fill, a returning channel issues again about TARGET samples after it moves,
like every other channel of the input after a restart, and its position and
credit follow the rules of a channel that is not present (Credit) until then.
While its group is away, a channel goes on issuing while its fill allows, so
that the samples already in its delay line still play.

Write queue
~~~~~~~~~~~

Each input has a write queue of 12 entries. An offer in cycle t enters the
queue at the edge ending t, with its channel, sample, frame tag and
alignment. In each cycle the writer takes the head of input
0's queue if it is not empty, else the head of input 1's, and writes it
through port 0 of its SRAM at the edge ending that cycle. The channel's write
count W[ch] (16 bits) increments at the same edge, or is moved (Groups
that leave and return). An offer to a full queue
is lost and counted as dropped at the edge ending its cycle, and the input's
live bit is cleared at the edge ending the next cycle. Input 0's queue never
holds more than its head. The depth of 12 covers the worst case at the port:
a lost line of audio makes the next line carry four doubled packets on both
inputs, with the CS beats of one input 15 cycles apart (31 words in 15.5
beats, a valid in every cycle). Input 1 then gets 7 of every 15 cycles for 8
offers, so its queue peaks at 8, 9, 10 and 11 entries. A gap of two or
more restarts the input and doubles nothing, so four doubled packets in a row
is the longest run.

The write queue of an input is emptied at every edge that clears its live
bit, whatever the cause (the loss time-out, a drop, a gap of two or more,
the input disabled or ``enable`` low) and whether or not the bit was set.
The head that the writer takes in that cycle is written as usual. Every
other entry, and an offer of that cycle, is discarded and not counted as
dropped. Without this, samples queued before a restart that lasts one cycle
(a gap of two or more in group 1, whose own first offer sets the live bit
again) would be written after it as sample 0 of their channels, and those
channels would stay a sample behind the rest of the input.

Overwrite protection
~~~~~~~~~~~~~~~~~~~~

The fill of a channel is ``fill = W[ch] - I[ch]`` in 16 bits, read as
signed, where I is the integer part of its read position. When the writer
takes a sample whose channel has ``fill >= 126`` (values as registered in that
cycle), the sample is not written, W does not change, the input's
DROPPED counter increments, and the input's live bit is cleared at the edge
ending the next cycle. A margin of two samples keeps the in-flight filter
window intact, because one issue advances I by at most 2. Dropping one
channel's sample alone would leave that channel a sample ahead of the rest
of its input for good, so the whole input starts again.


Time bases
----------

Genlocked tick
~~~~~~~~~~~~~~

``out_timer`` holds an 11-bit count ``c`` and a bit ``h``. While CONTROL
``enable`` is 0 both are 0. While it is 1, in each cycle: if ``c == (h ?
1687 : 1686)`` the tick is asserted in that cycle, c becomes 0 and h inverts;
otherwise c increments. Ticks therefore come 1687 and 1688 cycles apart in
turn, 1687.5 on average, which is 81 MHz / 48 kHz.

Alignment and phase check
~~~~~~~~~~~~~~~~~~~~~~~~~

The ``slip_`` port, ``slip_sequence`` included, is registered, so a pulse on
the port in cycle t acts in cycle t+1 in every unit. The frame synchronizer
pulses ``slip_sequence`` for one cycle at each output frame that starts a
five-frame sequence, whatever the modes of the inputs, because only it knows
where the 48 kHz grid of a 29.97 or 59.94 Hz output starts. Counting
``slip_`` events cannot find that frame. A pulse acts only if ``enable`` is 1
in cycle t+1. The first such pulse after ``enable`` rises aligns the timer: at
the edge ending cycle t+1, c and h become 0 and no tick is given in cycle t+1.
The timer is not aligned again until ``enable`` has fallen and risen. Every
later pulse must find cycle t+1 to be a tick cycle with h = 1
(an even number of ticks since alignment), because five frames of every
supported rate hold an even whole number of ticks (for example 8008 at
29.97 Hz). Otherwise STATUS ``timing_error`` is set and the TIMING counter
increments. The tick grid is not moved. At 25 and 50 Hz the frame
synchronizer may pulse ``slip_sequence`` at every frame.

Input credit tick
~~~~~~~~~~~~~~~~~

Each input has a credit tick. In direct mode it is the genlocked tick. In
stored mode it is the carry of the input's frame-locked oscillator (next
section). Credit ticks are given only while the input is running.


Rate tracking
-------------

Each ``rate_track`` unit holds, for its input i:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - state
     - format
     - meaning
   * - run
     - 1 bit
     - input started
   * - P_t
     - 16.21 bits unsigned
     - tracked read position: integer I_t, then 5 phase bits and 16 fraction
       bits
   * - step
     - 3.21 bits unsigned
     - conversion ratio, input samples per output sample; 1.0 is 2^21
   * - istep
     - 3.21 bits unsigned
     - issue step, the step that P_t took at the last credit tick
   * - integ
     - 32 bits signed
     - integral of the fill error
   * - acc, inc
     - 32 bits unsigned
     - frame-locked oscillator phase and increment
   * - count
     - 12 bits
     - oscillator carries since the last input frame start
   * - seq
     - 3 bits
     - position in the five-frame sequence (0 to 4)

Reset, ``enable`` low, the input disabled, or input loss put the unit in its
start state: run = 0, P_t = 0, step = istep = 2^21, integ = 0, acc = 0,
inc = 2545166 (2^32 / 1687.5, rounded), count = 0, seq = 0. The same event
clears the write counts, read positions, deficits and live bits of the
input's 16 channels (Sequencer), and its frame tag is kept. Except at reset,
it leaves their slip flags as they are.

Start
~~~~~

Let W_0 be the write count of the input's first channel (channel 16i,
group 1 channel 1). run becomes 1 at the edge ending the first cycle in which
W_0 >= TARGET (register RATE, default 96), provided the input is live.

Fill loop
~~~~~~~~~

In every cycle the fill error e is computed from W_0, I_t and TARGET as
registered in that cycle, and registered at the edge ending it (reset value
0). A restart does not clear it, which cannot be seen at the ports, because a
restart clears run. At each credit tick of a running input, with e as
registered in the cycle of the tick (the error of the cycle before) and the
other values as registered in that cycle, so a RATE write reaches e one cycle
after it reaches KP and KI::

    e     = clamp(W_0 - I_t - TARGET, -128, 127)          (16-bit difference, signed)
    integ = sat32(integ + (e << 16))
    step  = clamp(2^21 + ((e << 16) >>> KP) + (integ_new >>> KI),
                  2^21 - 2^15, 2^21 + 2^15)
    P_t   = P_t + step_old
    istep = step_old

The new P_t uses the step in force before the tick, and the channels advance
by the same step until the next tick (Issue), so a channel that issues one
sample between two ticks stands exactly at P_t at each of them. ``sat32`` clamps to
[-2^31, 2^31-1], so the integral cannot wrap. KP and KI are the RATE
register's shift fields (defaults 8 and 20). The clamp keeps the ratio within
1.5625% of 1.

Frame-locked oscillator (stored mode)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the input runs in stored mode, in each cycle ``acc = acc + inc``
(32 bits); a carry out is a credit tick, and count counts these carries. At
the input's frame start (the edge ending the cycle t+3 that signals it), with
N_f the nominal sample count of the frame (FRAMES register: base count N plus
1 where bit seq of the pattern is set), and with count and acc as registered
in that cycle::

    ef    = clamp(((count - N_f) << 12) + acc[31:20] - 2048, -2^15, 2^15)
    inc   = inc - ((ef <<< 8) >>> KF)
    acc   = acc + inc_old - (ef << 20)                  (32 bits, wraps)
    count = carry of that cycle's add (0 or 1)
    seq   = (seq == 4) ? 0 : seq + 1

The add of that cycle is kept, and its carry is a credit tick of the new
frame. The loop locks with each frame start half a tick after the frame's
last tick, so jitter of a few cycles in the frame start cannot move a tick
across it. KF is the RATE register's frame shift (default 9). At full frame
length a KF of 9 holds the five-frame totals at 25, 29.97 and 59.94 Hz; with
10 the 59.94 Hz total fails, with 12 every 29.97 Hz frame gets 1602, and with
8 the loop is unstable at 29.97 Hz (runs of the rate tracker's unit
testbench). In lock, each five-frame sequence holds exactly its nominal total
(9600 at 25 Hz, 8008 at 29.97 Hz, 4004 at 59.94 Hz), and each frame holds N
or N+1 credit ticks. At 25 and 50 Hz every frame holds exactly N. At 29.97
and 59.94 Hz the frames that hold N+1 follow the oscillator's phase rather
than the pattern's order. The oscillator, seq included, advances only while
the input runs in stored mode. In direct mode acc, inc, count and seq are
held.


Sequencer and issue
-------------------

Per-channel state
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - state
     - format
     - meaning
   * - P
     - 16.21 bits
     - read position: integer I, phase p (5 bits), fraction f (16 bits)
   * - d
     - 5 bits
     - credit deficit, 0 to 17
   * - live
     - 1 bit
     - the channel has issued since its last start or resync
   * - slip
     - 1 bit
     - the next sample of the channel is to be crossfaded as a slip (direct
       mode)
   * - ready
     - 1 bit, registered
     - fill >= L, from next-state values
   * - present
     - 1 bit, registered
     - fill > 0, from next-state values
   * - eligible
     - 1 bit, registered
     - d is at least the d of every channel of the input that is ready after
       the edge (below)
   * - warming, S
     - 1 bit, 7 bits
     - the channel has moved and waits for its window to fill, and its
       writes since (Delay lines)

Ready level
~~~~~~~~~~~

A channel is ready when its fill reaches the ready level L, which is common
to all channels. In the base revision L is CHANNEL_CONTROL ``threshold``
(7 bits, default 64), and the guard field (bits 11:8) is reserved: it reads
as 0 and a write to it is ignored. The ECO revision adds the guard (4 bits,
default 0), which holds issue back by up to 15 more samples for a receiver
that delivers its audio late and in bursts::

    L = min(threshold + guard, 127)

With the guard at 0 the ECO revision behaves exactly as the base revision.

L is kept in a register of its own. A CHANNEL_CONTROL write performed at the
edge ending cycle c loads threshold, guard and L at that edge, L being formed
from the written data. CHANNEL_CONTROL shows the new fields in cycle c+1, a
change of L resynchronises the channels of a running input at the edge ending
cycle c+1 (Credit), and ``ready`` reflects the new L from cycle c+2. A running
input issues nothing at the edge ending cycle c+1, and a channel of an input
that is not running can still issue there on its readiness against the old L.

``ready[ch]`` is registered at every edge as
``signed(W_next - I_next) >= L``, where W_next and I_next are the values that
W and I take at that same edge and L is the value registered before that
edge. It is registered as 0 while the channel is warming (as registered
before the edge) and at an edge that moves the channel (Groups that leave
and return). At an edge that sets the channel's position by a resynchronisation
(Credit), I_next is I as registered before that edge, and the channel is not
issued in the next cycle (Issue). Registered this way, ready needs no
subtraction or add in the issue loop, which compares a register with a
register in both revisions.

Unreachable level
~~~~~~~~~~~~~~~~~

Overwrite protection drops every sample taken at a fill of 126 or more, so a
fill never exceeds 126, and L = 127 is never met. Every threshold + guard of
127 or more gives L = 127, and so does a threshold of 127 in the base
revision. With L = 127, from the write at the edge ending cycle c:

* no channel is ready from cycle c+2 on, and no channel issues after the
  edge ending cycle c+1; samples that issued before complete as usual;
* each channel of a running input is resynchronised at the edge ending cycle
  c+1 if the write changed L, and then at every 16th credit tick, the tick
  that finds every present channel at d >= 16, since a resynchronisation at
  a tick leaves d = 1 (a channel that is not present is resynchronised alone
  at each tick that finds its d = 16, also every 16th tick, since it starts
  again from d = 1); STALLS counts a resynchronisation only for a live
  channel, and no channel becomes live again, so STALLS rises by at most the
  number of channels that were live at the write and then stays;
* STATUS ``live`` and ``running`` are unaffected, and the input restarts
  only if overwrite protection drops a sample (below);
* no further sample enters the direct-path buffer or the frame-store write
  buffer, so a direct-mode input gives no output, while the playback of a
  stored-mode input goes on under its own rules (Frame store, Read side)
  from the frames already written.

Each resynchronisation puts a channel that is not behind at the tracked
position, where the fill is the tracked fill (about RATE ``TARGET``). Between
two of them the channel stays still for 16 credit ticks, so its fill stays
below about TARGET + 16 plus the input's burst, and at the default TARGET of
96 it drops no sample. A channel that was behind at the write keeps its old
position until it can issue the sample of its round (Credit), so its fill
rises by one with each of its samples. If the level stays unreachable, such a
channel reaches a fill of 126 about 126 - TARGET samples after the write, and
overwrite protection then restarts the whole input (DROPPED +1). After the
restart no channel is behind, and the channels refill and stop at L as
above. A TARGET close enough to 126 for the margin above to reach it can let
overwrite protection drop a sample as well.

Note that the same holds for a level of 126 or less that the fill does not
reach. A channel that keeps up sits at about the tracked fill, so a level
above TARGET makes every channel lag the tracked position by the
difference, and a level more than about 16 samples above TARGET is not met
in a running input. Keep L at or below TARGET.

Credit
~~~~~~

The 16 channels of an input share one read position and one tick, so that
each of them issues the same samples. Round-robin issue still takes them one
at a time, and inside a round the channels that have issued stand one credit
below the others. The updates of a whole input below keep that step, so that
no channel gains or loses a sample against the others.

A channel is present while its fill is above 0 and it is not warming (Delay
lines). ``present`` is registered like ``ready``. A channel of a source that
does not embed its group is never present. Let D be the least d of the
present channels of the input in the cycle of the update. A present channel
with d = D + 1 has not yet issued the sample of the current round, and is
said to be behind.

At each credit tick of a running input:

* if the input has a present channel and every present channel has
  d >= 16, the input is resynchronised (below);
* otherwise a channel with d >= 16 that is not behind is resynchronised alone:
  P = P_t (the tracker's value in that cycle), d = 1, live = 0, slip = 1,
  and if live was 1 the STALL counter increments. At the tick the channels
  that keep up stand at P_t with one credit, so the channel issues the
  round's sample with them and stays in step;
* every other channel takes d = d + 1, so that a behind channel can reach 17.

A resynchronisation of the input updates each of its 16 channels at one
edge. Every channel that is not behind takes P = P_t (the tracker's value in
that cycle), d = 0 and slip = 1. A behind channel keeps P and slip, takes
d = 1 and is marked, so that it still issues the sample of the round from
its old position. At that issue it takes the P_t of the resynchronisation
in place of P + istep, and slip = 1, so that its next sample is the others' next sample and starts its
crossfade with theirs. A behind channel that is already marked, because it
could not issue since an earlier resynchronisation, is treated in the same
way and takes the P_t of the newest one at its issue. So no channel loses the
sample of its round, however many resynchronisations meet it before it can
issue. A restart or a resynchronisation of the channel alone clears the
mark. Each channel takes live = 0, and the STALL counter
increments once for each channel that was live. An
input that has a present channel, and whose present channels all have
d >= 16, issues nothing until that tick. The input is also resynchronised when L changes while it runs (a
CHANNEL_CONTROL write that gives a new L), at the edge ending the first
cycle in which CHANNEL_CONTROL shows the written value. With no present
channel, no channel is behind.

At the edge of a credit tick, every channel of a resynchronised input takes
one credit more (d = 1, and d = 2 for a behind channel), because P_t is then
the position of the tick's round, from which the channels that keep up
issue at every tick. The input issues that round's sample from P_t and
stays aligned with the tracker as after a restart, so a channel
resynchronised alone at a later tick stands with the others.

In the ECO revision a change of L by the guard resynchronises the input in
the same way. A write that changes the guard alone resynchronises whenever it changes L, because a running
channel whose level rises would otherwise stall for up to 15 ticks without a
crossfade (Toulonet-AFS design review, R7). Threshold and guard written
together are one write and give one resynchronisation. A write that leaves L
as it was resynchronises nothing, because no channel's readiness changes.
Examples are threshold 60 with guard 4 rewritten as threshold 62 with guard
2, and a guard changed while threshold + guard stays at 127 or more.

Issue
~~~~~

The sequencer is busy from an issue until the edge ending the last tap pair's
address cycle. Let T = 64/LANES (32 with 2 lanes). After an issue at the edge
ending cycle a, the next issue can be at the edge ending cycle a+T. In every
cycle in which the sequencer is not busy (including cycle a+T), it issues the
first channel in round-robin order, starting after the last channel issued
(after 31 comes 0), that has:

* ``ready[ch]`` = 1 and ``eligible[ch]`` = 1,
* a position that no resynchronisation set at the edge that began this
  cycle,
* ``d > 0`` (in this cycle, before any tick of this cycle), and
* room in its destination: the direct-path buffer for a direct-mode input,
  the frame-store write buffer for a stored-mode input.

Room means ``occupancy + in_flight < 4``. Occupancy is the destination
buffer's registered entry count. In flight counts samples of that destination
issued but not yet entered into it.

At the issue edge: ``P = P + istep`` (the input's issue step in that cycle),
``d = d - 1`` (plus 1 if the input's credit tick is in the same cycle), live
= 1, slip = 0. The sample computed carries the slip flag as it was before the
edge, the channel number and the position before the edge.

Arbitration happens only while CONTROL ``enable`` is 1. A sample that has
issued always completes, even if ``enable`` falls. The round-robin pointer
is reset so that channel 0 is the first candidate, and ``enable`` does not
reset it.

A channel issues only while it is eligible, so that no ready channel of an
input issues the next round's sample before the others have issued this
round's. ``eligible[ch]`` is registered at every edge: it is 1 when d[ch],
as registered before the edge, is at least d[k] for every channel k of the
same input whose ``ready`` is 1 after the edge. An input issues nothing in a
cycle that ends with an update of the whole input (a resynchronisation, or
``mode_switch``).

When several updates of one channel meet at an edge:

* A restart or a resynchronisation of the channel alone beats the state
  update of an issue at the same edge. The sample still issues with its
  position and slip flag from before the edge, and counts as in flight.
* An issue and a credit tick at the same edge (no resynchronisation) leave d
  unchanged.
* ``mode_switch`` sets d to 1 for a behind channel (Credit) and to 0 for
  every other channel of the input, each plus 1 if the input's credit tick
  is at that edge, so that the input keeps that tick's credit as at any
  tick. A channel resynchronised alone at that edge takes d = 1 as at any
  tick (Credit). The mode switch
  leaves the positions as they are. A behind channel's next sample, the one
  of the round that the switch interrupted, goes to the destination of the
  old mode, and room is judged there.
* A sample written while the input is held in restart goes to slot 0, W
  becomes 0 or 1 (Groups that leave and return), and nothing is counted as
  dropped.
* An offer to a write queue holding 12 entries is accepted if the head leaves
  at the same edge.

Filter and tap schedule
~~~~~~~~~~~~~~~~~~~~~~~

The output at position P = I + (32p + f/65536)/32 uses 64 taps::

    y = sum over k = 0..63 of  coef(k, p', f') * x[I + k]

where x[n] is the channel's sample n, and p' = 31 - p and f' = 65535 - f are
the complements of the 21 fraction bits. Tap k at phase p' is entry 32k + p'
of a symmetric prototype of 2048 entries (entry m equals entry 2047-m). Only
taps 0 to 31 are stored (Coefficients). The complement is needed because the
prototype entry that weighs x[I+k] must fall as the position rises; with p
and f taken directly, the interpolation point would move backwards between
two integer steps and jump at every phase wrap. Everywhere below, p and f in
the coefficient rules stand for p' and f'.

With the issue at the edge ending cycle 0, lane l reads tap ``LANES*j + l``
in tap cycle j (j = 0 to T-1). Its delay-line and coefficient addresses are
driven in cycle j and captured by the SRAMs at the edge ending cycle j. The
first addresses (j = 0) are selected in the issue cycle itself from
per-channel registers, so the SRAM captures them at the issue edge. The data
leaves the SRAM after the falling edge of cycle j+1 and is registered at the
edge ending cycle j+1.

Lane pipeline (tap cycle j):

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - step
   * - j
     - addresses to the SRAMs
   * - j+1
     - sample and coefficient word registered in the lane
   * - j+2
     - coefficient interpolated and registered
   * - j+3, j+4
     - multiply, two stages
   * - j+5
     - accumulate
   * - T+4
     - last accumulate (cycle 36 with 2 lanes)
   * - T+5
     - lane sum, rounding and saturation registered (cycle 37)
   * - T+6
     - engine output register loaded, with channel, tag and slip (cycle 38)

The accumulators are cleared for j = 0 of each sample. The engine output is a
one-cycle pulse with its fields, loaded at the edge ending cycle T+6 and seen
in cycle T+7 (cycle 39 with 2 lanes).

Coefficients
~~~~~~~~~~~~

A stored word is ``{c[17:0], d[13:0]}``: c is the coefficient (signed, 17
fraction bits), d the difference to the next phase (signed, same scale). For
stored tap k < 31 and phase 31 the next phase is tap k+1, phase 0. For tap 31,
phase 31, the next entry is the mirror's (entry 1024, equal to entry 1023) and
d is whatever the table gives (normally 0).

Even stored taps are in ``u_coef_0``, odd ones in ``u_coef_1``, at word
address ``(k/2)*32 + p``.

For tap k < 32 the lane reads stored tap k, phase p, direct form::

    coef = c + ((d * f) >>> 16)

For tap k >= 32 the lane reads the mirror. If p <= 30: stored tap 63-k,
phase 30-p. If p = 31: stored tap 62-k, phase 31; for k = 63 this is the word
below stored tap 0, which is c = 0 with d = the whole 18-bit c of tap 0,
phase 0, taken from a register (Coefficient loads). Mirrored form::

    coef = c + d - ((d * f) >>> 16)

coef is 19 bits signed. Because the mirror changes the parity of the stored
tap, the lanes reach the two coefficient SRAMs through a crossbar.

Arithmetic
~~~~~~~~~~

Each lane multiplies the 24-bit signed sample by the 19-bit coef (43-bit
product) and accumulates in 49 bits. The engine adds the lane accumulators
and gives ``y = sat24((sum + 2^16) >>> 17)``. The output tag is the tag of
x[I+32] (lane 0, tap cycle 32/LANES).

Coefficient loads
~~~~~~~~~~~~~~~~~

A write to COEF_DATA loads the word into tap COEF_ADDR.tap, phase
COEF_ADDR.phase through port 0 of its SRAM and increments COEF_ADDR. The write
waits while port 1 of the same SRAM reads that word in the same cycle, so it
never meets a read of the word that it writes. A load of tap 0, phase 0 also
copies c into the register that supplies the word below tap 0, at the same
edge. STATUS ``coef_busy`` is 1 from the write until the word is written (at
most 3 cycles). A second COEF_DATA write is not acknowledged until the first
is written. A running engine can read a phase while its taps are half loaded,
which gives a sample from a mix of old and new taps; load the table with
``enable`` at 0 for exact outputs.


Destinations
------------

The engine output of a direct-mode input's channel enters the direct-path
buffer (4 entries, in ``xfade``) at the edge ending cycle T+7. That of a
stored-mode input's channel enters the frame-store write buffer (4 entries, in
``slip_ctrl``) at the same edge. The input's mode is taken at the issue (for
the sample of a round interrupted by a mode switch, the old mode; Issue).


Frame store
-----------

Write side
~~~~~~~~~~

Each stored-mode sample becomes one word on ``fs_wr_``, but for a sample
dropped after a restart (below). Its address is
``{input, frame tag, index, channel[3:0]}`` (24 bits, input in bit 23), and
``fs_wr_data = {address, 16'd0, sample}``. The index counts the channel's
samples since its tag last changed (11 bits, wrapping): a sample
whose tag differs from the previous sample's tag of that channel has index 0.
Words leave the buffer in order, one per cycle while ``fs_wr_ready`` is high.

A restart of the input clears the write counts and positions of its 16
channels, but a sample that issued before it still completes, and each
channel's index runs on. The round robin issues the input's channels in
channel order, so a restart inside a round leaves the channels that issued in
that round one word ahead of the others in the frame being written. To keep
every channel of the input at the same count, the first stored sample of each
channel after a restart is compared with the input's least count before it
enters the buffer. The samples issued up to the restart edge leave the engine
within T+7 cycles (39 with 2 lanes), so the 16 channels are marked as
restarted at the edge ending the (T+7)th cycle after the last cycle of the
restart, and a channel's next stored sample clears its mark. The least count
is taken at that same edge, when every sample issued before the restart has
been stored and no later one has. It is the tag and next index of the channel
that follows, in channel order within the input, the input's last stored
sample up to and including that edge (channel 16i+1 after channel 16i, channel
16i after channel 16i+15, and channel 16i after a core reset). The copy is
kept until the next marking, because the round after the restart can begin
with any channel and its words must not change the reference. A marked
channel is one word ahead when its own last word has the copied tag and its
next index is one more than the copied index, or when its tag is one more
than the copied tag and its next index is 1. Its sample is then handled as
follows:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - first sample after a restart, one word ahead
     - outcome
   * - same tag as the channel's previous word
     - dropped: not written, and the channel's tag and index are unchanged,
       so that its next sample takes the index of the other channels' same
       sample
   * - another tag (channel 16i only)
     - written as usual and marked short, so that the frame before is
       recorded one word shorter (Read side)

The outcome does not depend on where the round before the restart began or on
which channel begins the round after it. Without a restart nothing is
compared, dropped or marked. The comparison is limited to the first sample
after a restart because inside every round the channels that have issued
are a word ahead of the others in normal operation as well. Those samples
are all written and the counts end equal. No ready channel gets a second
word ahead of another, because each issues only while it is eligible
(Issue). A dropped sample still leaves the samples in flight, so issue is
not affected.

Read side
~~~~~~~~~

For each stored-mode input, ``slip_ctrl`` keeps the frame being played (F),
the index (x), the frame named by the last event that acted (E), the state
of a crossfade, and a table of the lengths of recent frames. A frame is in
the window while this table holds its length (below). Only a frame in the
window is started, run on into or read as the old stream of a crossfade. A
core reset and a switch to stored mode are playback starts.

Playback runs on from one frame into the next, because a stored frame and an
output frame need not hold the same number of samples. At 29.97 and
59.94 Hz a frame holds N or N+1 samples in the input's own five-frame phase,
while an output frame lasts N or N+1 ticks in the output's phase. Restarting
each frame at index 0 at its event would read an index that was never written
whenever an output frame is longer than the frame played, and skip a sample
whenever it is shorter. Since both sequences average the same count, a
stream that plays every sample of each frame stays within a sample or two of the
events.

Every channel of an input that writes a whole frame writes the same number of
its samples (Storage, Groups that leave and return, Credit), so the length of a frame is the number of samples
of the input's first channel (channel 16i) written with its tag, less one
when channel 16i ended the frame one word ahead (Write side). A channel whose
group the source stops or starts embedding within a frame writes only part of
it, and one whose group the source does not embed writes none of it; which
channels wrote a frame whole is marked as the frame is recorded (Reading
written words, below). The table is kept from the input's
channel-16i words transferred on ``fs_wr_``. A word transferred in cycle c
is taken in cycle c+1 and compared with the previous such word since the
table was last emptied. If its tag is exactly one more (modulo 256), and
the previous word's frame itself began with such a step, the previous tag
is recorded with its length (the previous word's index plus one, in 12
bits, or the index itself when the word is marked short, and nothing when
that is 0) at the edge ending cycle c+1. A word whose tag differs from the
previous one by any other amount records nothing, and neither does the
next step after it, because the frame that it began was not written from
its start. The table has four entries per input, each holding a tag and its
length, and is indexed by the tag modulo 4. A frame's length is known, and
the frame is in the window, while the entry at its index holds its tag.

The table is emptied at a core reset, at a switch to stored mode (Mode
change), at the edge at which the input is lost (Input loss), and at the
edge ending every cycle in which the input is disabled or ``enable`` is low.
The first channel-16i word after any of these has no previous word, so the
frame that it is part of is never recorded and the first frame that can
enter the window is the one after it. Emptying takes precedence over a
record at the same edge, and the word taken at that edge is not kept as the
previous word. A drop or a gap of two or more packets restarts the
input but leaves the table as it is.

These rules keep every frame in the window whole in the store for channel
16i, and the marks below tell which other channels wrote it whole. A frame
whose audio stopped, a frame that got no sample at all and a frame whose
start was not written are never recorded. A frame tag keeps counting while
an input is lost or disabled, so that after 256 frames it comes round to a
tag that the table may hold; emptying the table there keeps an event from
playing the audio of 256 frames before. An input that stays live and
enabled but writes nothing, such as a stored input whose channels never
reach their ready level, keeps its table while its tags run on as well:
aging (below) empties the table there before the tags come round.

Aging: the table and the previous word also age against the input's own
frame tag R (Timing reference and frame start), the tag of the frame that the
input is receiving. The age of a tag T is (R - T) modulo 256. At the edge
ending cycle c, with R, the table and the previous word as registered in
that cycle:

* an entry whose tag has an age of 128 or more is emptied;
* a record is made only if the recorded tag's age is below 128;
* a previous word whose tag has an age of 128 or more is forgotten: a
  channel-16i word taken at that edge or later has no previous word, so its
  frame is never recorded.

A record into an entry wins over the aging of the tag that the entry held
before. Emptying for the reasons above takes precedence over both. An entry
is therefore emptied at the first edge at which its tag is 128 frames
behind the registered tag R, and an event or a tick, which sees the table
as registered, finds in the window only a frame whose tag is at most 128
frames behind R as registered in the same cycle. Because the tag has 8 bits, the frame
256 frames back has the current frame's tag; aging removes it 128 frames
before that can happen. Note that an input whose events keep naming the same
frame (a frame synchronizer that repeats it) can therefore play that frame
until it is 128 frames old, about 2.6 s at 50 Hz.

A live input that writes normally is never aged early. A sample carries the
tag registered when its packet was taken, so channel 16i writes frame T
while R is T plus at most the frames that its delay line holds (a fill of at
most 127 samples: at most 64 frames of two or more samples, and less than
one frame at the standard frame lengths of 800 to 1920 samples), and the
four frames that the table holds are at most four more behind. The rule
therefore needs received frames of at least two samples. The frame length
here is what the input's timing references mark, not the FRAMES setting.

The table holds the four frames before the one that channel 16i is writing.
A frame therefore enters the window when channel 16i's first word of the
next frame has been transferred, and leaves it when that of the frame four
tags later has. Playback follows the events correctly when each event
names a frame at most three frames behind the frame that channel 16i is
writing at the event, so that the frame is still held when its last sample
plays an output frame later. This is the largest frame-synchronizer delay
that playback supports, against about 1.5 frames in normal operation. A
frame four frames behind is still in the window at the event but can leave
it while it plays.

An event whose frame is not in the window, because it was never recorded,
was emptied or has aged out, reads nothing of it: an input that waits
ignores the event, and a playing input crossfades to silence (below). A
tick moves F on to F+1 only while F+1 is in the window.

A ``slip_`` event for the input, with frame F', acts at the edge ending cycle
t+1 (Playback and output timing). While the input waits, playback starts at
F', index 0, if F' is in the window, the first L read sets fading in;
otherwise the event is ignored. Either way E becomes F'. While it plays
without a crossfade, an advance (kind 0 or 3) to F' = E+1 in the window sets
E to F' and plays on, provided F is F', or F is the previous E and its
length is known. Otherwise such an advance sets F to F' and x to 0. Any
other event, and every event during a crossfade, starts a crossfade (below),
sets E to F' and counts in SLIPS. An event that starts playback (fade-in from
silence) is not counted. The fade-in after a playback start is a crossfade whose
old stream is silence, so an event during it also starts a crossfade. During
the fade-out of a mode change, events are ignored. Input loss empties the
table (above) but does not stop playback, so the next event whose frame is
not in the window crossfades to silence.

At each genlocked tick, each playing stored-mode input adds one pending read
set that keeps the frame, index and crossfade state of that cycle. Then, if
x+1 is at least the known length of F and F+1 is in the window, F becomes
F+1 and x becomes 0; otherwise x increments. "At least" lets a stream whose
next frame entered the window late still move on at a later tick. Note that
while F+1 is not in the window, or the length of F is no longer known, x
runs on past the end of F until the next event, and those requests are
silent (Reading written words, below). Read sets are served in order. A set issues no request in its first cycle at
the head of the queue, then one request per cycle while ``fs_rq_ready``
is high and the response table has a free entry:
channels 0 to 15, then, during a crossfade, the old stream's 16 requests. A
part that reads nothing (silence or a held sample) issues no request and
takes no table entry and no tag. In a set whose old stream reads nothing,
each new-stream response is passed on when it reaches the head of the
table, without the holding buffer.

Reading written words: playback reads only words that were written. A
request of channel c for index x of frame G (the new stream's F and x, or the
old stream's frame and fade step) in cycle t reads the store only if, with
the table and marks as registered in cycle t-1, G is in the window, c is
marked for G, and x is below G's recorded length.
Otherwise the request is silent, and the channel plays silence for that word
in stored mode. So a channel plays silence for a frame that it did not write
whole, such as one of a group that the source does not embed, or one whose
group the source stopped or started embedding within the frame, and every
channel plays silence past the end of a frame or for a frame that has left
the window. A silent request takes its table entry and tag in its cycle as
usual, whatever ``fs_rq_ready``, but is not sent on ``fs_rq_``, and the entry
holds a zero sample as its answer. A request that waits on the port
(``fs_rq_valid`` high and ``fs_rq_ready`` low at the edge before) is sent
whatever the window, the marks and the recorded lengths then say.

Marks: at the edge at which the table records frame T with length L (above),
the entry of T is marked for channel 16i and for each other channel of the
input that has written word L-1 of T (index L-1, tag T). A channel's words of
one tag are numbered from 0 without a gap (Write side), so a marked channel
wrote every word of T below L. Each record replaces the marks of its entry;
an entry's marks count only while the entry holds its tag. The block decides
"has written" from the words taken by the table (a word transferred in cycle
c is taken in cycle c+1), against channel 16i's last word taken, at position
p = (tag t, index n). For each other channel it notes a word taken with tag t
and index n-1, n or n+1, or with tag t+1 and index 0. When channel 16i's next
word is taken with tag t and index n+1, the notes at n+1 become those at n and
those at n become those at n-1; when it is taken with tag t+1 and index 0,
the notes at index 0 of t+1 become those at n; the other notes are cleared.
All of them are cleared when channel 16i's word is any other or has no
previous word (above), and at every emptying of the table.
At a record (channel 16i's word with tag t+1 taken, T = t), a channel is
marked if it has a note at n, or, for a record marked short (L = n), a note
at n-1 or n. All notes and indexes are modulo their widths (8 and 11 bits).
Since no channel gets more than one word ahead of another (Write side),
these notes see every word that decides a mark.

A request carries ``fs_rq_addr = {input, frame, index, channel}`` and a 4-bit
``fs_rq_tag``, the request count modulo 16 (silent requests included), which names its entry in a
16-entry response table used as a ring. The frame store answers each request
exactly once, in any order, with ``fs_rd_data`` equal to the word stored at
that address and ``fs_rd_tag`` equal to the request's tag. A read transferred
after a write's transfer on ``fs_wr_`` returns that write's word. A word
keeps its value until its address is written again, so a read of a frame whose
tag has come round returns what was last written there. The block uses the
answer's sample as it is, whatever the word holds. The testbench's store
answers a word never written with the sample ``{4'hA, address[19:0]}``, a loud
negative value, so that a stale read is seen at the output rather than heard
as silence.

Entries are passed to ``xfade`` in request order. An entry is freed when its
sample is passed on, never when its response arrives. During a crossfade each
new-stream response moves, in order, into a 16-entry holding buffer, which
frees its entry, and each old-stream response is passed together with its
held partner. Without the holding buffer the 16 new-stream requests would
fill the table and no pair could complete.

After a core reset ends, ``slip_ctrl`` issues no request in the first 4096
cycles (the drain time, so ``fs_rq_valid`` can rise in the 4097th cycle at the
earliest) and discards every response in that time (DISCARDED +1).
The frame store must answer every request within 4096 cycles of its
transfer. Because the ring restarts at tag 0 after a reset, a response to a
request made before the reset could otherwise be taken as the answer to a new
request with the same tag.

The 4096 cycles bound only the drain time. To carry playback, the frame store
must answer each request within 400 cycles of its transfer (the response-time
budget). An entry is held from its request until its sample is passed on,
and its tag can be requested again in the cycle after that, so at a
response time of R cycles the table carries at most 16 requests in R+2
cycles. With both inputs crossfading, each genlocked tick (1687.5 cycles)
adds 64 requests, which needs R of 419 cycles or less. A store that answers
later is still served correctly, but read sets then wait, and once the
queue of pending sets is full, further sets are skipped and counted in
OVERRUNS.

A response whose tag has no outstanding request after the drain time is
discarded and counted in DISCARDED, as during the drain time.

Crossfade after a slip
~~~~~~~~~~~~~~~~~~~~~~

At a crossfade the new stream is F' from index 0 if F' is in the window, and
silence otherwise; F becomes F' and x becomes 0. The old stream is E+1 from
index 0, where E is the frame named by the event before (for an interrupted
crossfade, the frame that it was moving to). Its index is the fade step k, so
it does not run into the next frame, which at full frame length is far
longer than a fade. With a shortened FRAMES setting, where frame E+1 holds
fewer samples than the fade, the old stream is silent past its end (Reading
written words). It is read only if E+1 is in the window; otherwise each channel's last output sample is
held for the whole fade, as on the direct path. For the next L output sets
both are read and blended, L being the fade length (CONTROL, 32 to 256).
After a crossfade to silence the input waits as after a switch to stored
mode, but the length table is kept. An interrupted crossfade to silence leaves silence as the old stream.
A set whose new stream is silent and whose old stream is held or silent takes
no entry; it waits at the head of the queue until the response table is
empty, then passes its 16 samples on, one in each cycle in which the
crossfader takes one, and leaves the queue as its 16th sample is taken.
Parts that read nothing are skipped without a cycle: a set starts with its
first part that reads and leaves the queue when its last request is
accepted.


Crossfader and output
---------------------

Blend
~~~~~

For sample number k of a fade (k = 0 to L-1) with length L = 2^s::

    out = old + (((new - old) * (k + 1)) >>> s)

With old = 0 this is a fade-in. A fade-out is ``out = new - ((new * (k + 1))
>>> s)``. Values are 24-bit; the difference is 25-bit.

Direct path
~~~~~~~~~~~

The direct-path buffer holds engine outputs for direct-mode channels. A
sample whose slip flag is set starts a crossfade of its channel from the last
sample that the channel output (held per channel) to the new stream: old is
the held value for all L samples. A channel's first sample after a start or a
loss fades in from 0 the same way.

Output port
~~~~~~~~~~~

``emb_data = {sample, 8'd0}`` and ``emb_channel = ch`` for each output sample.
A channel whose MUTE bit is set outputs 0 in place of its sample.
Samples leave a 4-entry output buffer in order, one per cycle while
``emb_ready`` is high. The direct-path buffer and the playback path share
this buffer; when both have a sample ready in a cycle, the direct path goes
first.

Mode change
~~~~~~~~~~~

A write of CONTROL that changes an input's mode starts a fade-out of that
input. Let k count the genlocked ticks after the write (k = 0 from the first
tick after the write until the next). Every sample of the input that passes
the crossfader in that time is output as ``new - ((new * (k + 1)) >>> s)``.
At the first tick at which the count of ticks reaches or passes L, the mode
switches: the input's effective mode changes, the deficits of its 16
channels are cleared as the Issue rules give, and its samples are no longer
output.
Samples still in the old path's buffers are discarded by the crossfader. Then
the new path fades in:

* direct: from the first genlocked tick after the switch, with k counting
  ticks from 0, samples are output as ``(new * (k + 1)) >>> s`` for L ticks.
  A channel that has had no direct sample since its input last restarted
  (or since reset) crossfades its first L direct samples from its held value,
  the last sample played, under that factor (k = 0, 1, ...); the others take
  the factor alone;
* stored: playback waits for a ``slip_`` event whose frame is in the window
  (Frame store, Read side), then plays that frame from index 0, the first L
  read sets fading in as above with k the set number.

A fade-out that starts while the direct fade-in of an earlier switch runs
replaces it. The fade-in's tick count runs on, and its factor applies again if
a write back to the effective mode ends the fade-out.

``slip_ctrl`` sees the switch in the first cycle of the new effective mode.
At the edge ending that cycle the input's pending read sets are dropped,
except the set at the head of the queue, which is issued in full, and at a
switch to stored mode the input's length table is emptied. The samples of
that set, and of sets already issuing, are not output, and their entries are
freed in order.

The mode used by the sequencer, the rate tracker and the slip controller is
the effective mode. CONTROL reads back the requested mode.


Playback and output timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

These rules fix the cycles of the frame-store and output paths.

Write side:

* A sample enters the write buffer at the edge ending its engine output
  cycle; ``fs_wr_valid`` and the occupancy show it from the next cycle.
* The first sample of a channel after reset has index 0. The index wraps
  at 11 bits.

Read side:

* ``fs_rd_ready`` is high in every cycle in which the core is out of reset.
* Pending read sets form one queue of 16 shared by both inputs. At each
  genlocked tick, input 0 and then input 1 add a set that holds the frame,
  the old frame, the index, the kind and the fade step of that moment. The
  old stream reads index k, the fade step. When a tick and an event act at
  the same edge, the event's state wins: frame F' and index 0 for an event
  that jumps or starts a crossfade, and fade step 0 if a crossfade starts;
  an advance that plays on leaves the tick's update of F and x. The event
  is decided on the crossfade state that the tick leaves, and on F, E and
  the lengths as they were before the edge. An event at the tick that takes
  a fade's last set therefore comes after the fade, and after a fade to
  silence it finds the input waiting. A
  set that finds the queue full is skipped and counted as an overrun (input
  1's count lands one cycle after input 0's). The index and the fade step
  advance either way.
* A ``slip_`` event acts at the edge ending cycle t+1 (t being its cycle on
  the port). A tick in cycle t+1 still takes the set of the old frame, and
  an event that jumps or starts a crossfade sets the index to 0 after it. ``slip_event`` (the SLIPS count)
  is given in cycle t+2.
* After reset or a switch to stored mode, playback starts at an event whose
  frame is in the window. Only transfers completed before the event's cycle
  on the port count. Events are ignored in the cycle of a switch.
  ``restart`` does not affect playback.
* A tick at the edge ending cycle c, and an event acting at that edge, see
  the length table as registered in cycle c, so a length counts if its word
  was transferred before cycle c-1.
* A tick in cycle t gives ``fs_rq_valid`` in cycle t+2 at the earliest. The
  request tag is the allocation count modulo 16. A set leaves the queue when
  its last request is accepted.
* A response accepted in cycle r can reach the crossfader in cycle r+1.
  ``discarded_event`` is given in cycle r+1 (registered, because the tag
  arrives late from the north edge and the counter sits in the south band).
* During a crossfade the 16 new-stream responses wait in a holding buffer,
  and each old-stream response is delivered together with its held partner.

Crossfader:

* Samples of the path that an input has left are dropped at once.
* Otherwise one sample is taken when the arithmetic unit is idle and the
  output buffer holds fewer than 4 entries, the direct path first. A sample
  taken in cycle a enters the output buffer at the edge ending cycle a+5;
  ``emb_valid`` can rise in cycle a+6, and the next sample can be taken in
  cycle a+6.
* The fade factors, held value, mute bit and fade length are those of the
  cycle in which the sample is taken. The order is: channel blend, then the
  mode fade, then mute.
* The mode fade-out factor is the number of genlocked ticks since the mode
  write (0 before the first). The direct fade-in factor is the number of
  ticks since the switch, so a direct sample before the first tick after
  the switch is output as 0. Writing the old mode back before the switch
  ends the fade-out.
* While ``enable`` is 0, a requested mode that differs from the effective
  one takes effect at the next edge, with no fade-out and no fade-in: a write
  performed at the edge ending cycle c switches at the edge ending c+1, and
  ``mode_switch`` is high in cycle c+2. A fade-out still running when
  ``enable`` falls ends the same way.
* The held value of a channel is the blend result before the mode fade and
  mute. It is updated by every sample of the channel taken outside a fade (a
  direct sample while no fade of the channel runs, or a playback sample of a
  set without a crossfade); during a fade, its last sample (k = L-1)
  included, it keeps the fade's starting value. This held value is the
  "last sample that the channel output" of the direct path. A playback
  start leaves it as it is, so a crossfade from held samples that
  interrupts a fade-in blends from the last value taken outside a fade.
  A playback crossfade from a held old stream blends from it for all L sets. ``restart``
  clears it and starts a fade from 0 on the channel's next sample.
* A factor above L (after the fade length is shortened during a fade) is not
  limited; the result keeps its low 24 bits. A crossfade ends with its first
  sample for which k + 1 >= L, L as registered when that sample is taken (for
  playback, when its set is added at the tick).

Register port:

* ``reg_rdata`` is a register on the register-port clock, not reset, loaded
  at the edge that raises ``reg_ack``.
* The register side takes a request only when both resets are released in
  its own domain. One ``reset_sync`` on ``reg_rst_n & rst_n`` serves it,
  beside the two-flop view of ``rst_n`` (Resets).
* A core reset clears the request level at once, and the register side's
  view of it falls at the second ``reg_clk`` edge after ``rst_n`` falls. Up
  to that edge a synchronised acknowledge still raises ``reg_ack``. After it,
  an access not yet acknowledged is dropped, the side returns to idle once
  the synchronised acknowledge is low, and a ``reg_req`` still high is taken
  again in the first cycle in which the register side sees both resets
  released. An access already acknowledged keeps ``reg_ack`` high until
  ``reg_req`` falls.
* ``reg_ack`` is high in the acknowledge state alone.
* A request whose number equals the core's kept number (Request numbers) is
  acknowledged at the edge ending the first cycle in which the core sees the
  synchronised request, without waiting for a coefficient write, and
  ``reg_rdata`` then shows the read data held from the access that was
  performed.
* COEF_ADDR wraps from 0x3FF to 0.

Counters:

* Each event source adds at most 1 to its counter in a cycle. STALLS counts
  every live channel that is resynchronised; when several are resynchronised
  at one edge the first is counted in that cycle and the others one a cycle
  after it.


Register port and resets
------------------------

Handshake
~~~~~~~~~

The register port is four-phase on ``reg_clk``: the master raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block raises
``reg_ack`` (read data valid on ``reg_rdata`` with it), the master drops
``reg_req``, and the block drops ``reg_ack``. The master keeps its signals
stable until ``reg_ack`` rises and raises no new request until ``reg_ack`` has
fallen. ``reg_addr`` is a word address.

The register side holds address, write flag and write data in registers that
no reset clears, and passes a request level to the core through a two-stage
synchroniser. The core performs the access at one edge (read data into a
holding register that no reset clears), then returns an acknowledge level
through a two-stage synchroniser. The core performs only a request with a
new number (Request numbers below).

Request numbers
~~~~~~~~~~~~~~~

The register side gives each request a one-bit number, held with its
address and data. The core keeps the number of the last request that it
performed, and the register side sees that kept number through a two-flop
synchroniser on its own clock. At the edge that takes a request, the number
becomes the complement of the kept number as seen there if ``reg_req`` has
been low at a register-side edge since the previous request was taken, and
stays as it is otherwise, which is the case of a request held through a
reset. A request whose number differs from the kept number is performed,
and its number is kept at the same edge. A request with the kept number is
only acknowledged, so a request is performed once however often a reset
makes the register side take it again, and a request that a reset cut
before its access edge and the master then dropped leaves the next request
a new number. The kept number changes only at an access edge, at least two
register-port clock edges before the register side can take another
request, so the synchronised copy is settled by then.

``reg_rst_n`` does not clear the number. The core reset clears it to 0,
through its own ``reset_sync`` on the register-port clock, clears the
synchronised copy of the kept number, and marks the next request as new, so
that the first request after it has number 1. The same reset clears the
core's kept number to 0. The register side takes no request until its view
of ``rst_n`` (Resets) and both of its reset synchronisers of ``rst_n`` have
released, the one that clears the number and the one that clears the request
level, because they can release one register-port clock edge apart. ``rst_n``
must therefore be asserted at power-up. After a power-up with ``reg_rst_n``
alone, both numbers would be unknown, and the first request could be
acknowledged without being performed.

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through
a ``reset_sync`` in their own domain. ``reg_rst_n`` clears only the register
domain, the acknowledge synchroniser included. The core sees the request
level fall through its request synchroniser, two or three ``clk`` edges after
``reg_rst_n`` asserts, so every register behind it sees an access performed
whole at one edge or not at all. ``rst_n`` also clears the register side's
request level and request number at once, through a ``reset_sync`` on
``reg_clk`` each. The register side decides ``reg_ack`` and its state from a
view of ``rst_n`` taken through a two-flop synchroniser on ``reg_clk``, which
falls at the second edge after ``rst_n`` falls and rises at the same edge as
the two reset synchronisers.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - outcome
   * - ``rst_n`` low, alone
     - Core state is reset: counters, registers, positions, queues, tags and
       outstanding requests. No ``emb_``, ``fs_wr_`` or ``fs_rq_`` valid, and
       ``fs_rd_ready`` low. A ``fs_wr_`` or ``fs_rq_`` word whose valid was
       high is dropped without a transfer. The request level of a pending
       access drops at once, and the register side returns to idle when its
       view of ``rst_n`` falls, unless ``reg_ack`` has risen before. If
       ``reg_req`` is still high when the core reset ends, the access is
       taken again and acknowledged once.
   * - ``reg_rst_n`` low, alone
     - ``reg_ack`` low, register side idle, request level low. The core
       performs no access after it sees the level fall. A ``reg_req`` still
       high when the reset ends is taken again with its number and
       acknowledged once. It is performed only if the core had not performed
       it before it saw the level fall. Core traffic is unaffected.
   * - first cycle after a reset ends
     - A request already high, or raised in that cycle, is served once both
       domains are out of reset.

A core reset interrupts an access when it asserts before the core's access
edge, and a register-port reset when the core sees the request level fall
before that edge. Such an access is not performed by the interrupted
request. After that edge, a core reset clears whatever the access wrote, and
a register-port reset leaves a write performed. No ``reg_ack`` is given for a
request whose reset reaches the register side first: ``reg_rst_n`` at once,
``rst_n`` when the view falls. An acknowledge that rises before that stands,
and a core reset then clears what the access wrote, as after any
acknowledged access. A ``reg_req`` that the master still holds, without a
``reg_ack``, when both resets have ended is served from the start. After a
core reset it is performed again, on registers that the reset has returned
to their reset values (COEF_ADDR included, so a coefficient load must be
started again). After a register-port reset alone it is performed only if
the interrupted request was not.

Register-side sequence: idle; request taken (address and data held, request
level raised) when ``reg_req`` is high and the core is out of reset; on the
synchronised acknowledge, ``reg_ack`` rises with ``reg_rdata``; when
``reg_req`` falls, the request level and ``reg_ack`` fall; the side is idle
again once the synchronised acknowledge has fallen. ``reg_ack`` is high in
the acknowledge state alone, so after a power-up with ``rst_n`` asserted it is
low, whatever values the register side starts with. A core reset seen before
the acknowledge returns the side to idle once the synchronised acknowledge
is low. A ``reg_req`` still high then is taken again once both domains are
out of reset, so the master, which has no error response, always gets
exactly one ``reg_ack`` for each request. A repeated write would not leave
the same value: a COEF_DATA write would load the next entry, since COEF_ADDR
has already incremented, and a write to a counter would clear the counts
taken in between. The request number keeps a write
held through a register-port reset from being performed twice.

Register accesses against status updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A counter or status bit that is set or incremented in the cycle of a write
that clears it ends cleared and then counted: the result is 1 (or the bit
set). A read returns the value registered before the access edge.


Size
----

At ``LANES`` = 2 the block is 65,536 standard cells with 10,801 registers
and ten SRAMs, as synthesized for final-41 (flat). The plan's estimate of
about 38,000 cells left out most of the per-channel and per-frame state.
Synthesized with every unit kept apart, the RTL of final-15 (54,915 cells
flat, 9,869 registers) gave the breakdown below. No such run was made on
the current RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - unit
     - cells
     - registers
   * - ``sequencer``
     - 17,024
     - 2,385
   * - ``slip_ctrl``
     - 9,864
     - 2,836
   * - ``xfade``
     - 5,736
     - 1,449
   * - ``sdi_extract`` (two)
     - 7,348
     - 1,188
   * - ``mac_lane`` (two)
     - 4,919
     - 516
   * - ``rate_track`` (two)
     - 4,923
     - 362
   * - ``csr``
     - 1,892
     - 378
   * - ``dline_write``
     - 1,663
     - 484
   * - ``engine`` (lane sum and output)
     - 783
     - 112
   * - ``reg_port``, ``out_timer``, resets, clock gates and the top
     - 610
     - 159


RTL freeze
----------

The RTL is frozen at commit ``e047a1d``, the change that lets stored
playback run on from one frame into the next. Synthesis of that RTL gives
55,224 cells with 9,832 registers (``LANES`` = 2). After scan flops are
substituted the standard cells take 598,537 um2 and the ten SRAMs
2,845,385 um2, so 46% utilization on a 1.3:1 core gives the outline of
3119.72 um x 2399.04 um (7.484 mm2, 46.02% after rounding to rows and
sites). From now on an RTL change needs a reason from a report, a review or a
failing test, and its commit message gives that reason.

Changes after the freeze:

* The playback window is now the frame-length table itself, and a length is
  recorded only for a frame that began and ended with a tag step of exactly
  one (Read side), because of design review finding A1. An input at 50 Hz
  whose audio stopped for 60 ms, while its video went on, came back with
  tags 21 and 22 inside the window but never written, and the event naming
  22 played the store's frame 22 from 256 frames before, then jumped to
  index 0 of frame 23 without a crossfade.
* The table is also emptied when the input is lost or not enabled, so that
  a tag that comes round after 256 frames cannot name the earlier pass (A1).
* The register port numbers its requests, and the core does not perform a
  request a second time (Request numbers), because of finding A3. A
  coefficient load from COEF_ADDR 0 with a ``reg_rst_n`` pulse 20 ns after
  the access edge of the write to entry 0x064 had the held request
  performed again at 0x065, and every later word landed one entry late.
* The write queue of an input is emptied at every edge that clears its live
  bit (Write queue), because of finding A4. A one-cycle restart after a gap
  of two in group 1 left the samples of channels 14 and 15 in input 1's
  queue, and channel 15 then stayed one sample behind the other channels.
* The rate tracker's fill error is registered in every cycle, and a tick
  uses the error of the cycle before (Fill loop), because the path from
  TARGET through the error, the integral and the clamp to the step missed
  setup by 0.098 ns at ss in the first routed layouts after the freeze. Only
  a write of W_0 or TARGET in the cycle before a tick tells the two apart.
* The crossfader's fade flags are one packed vector instead of an unpacked
  array of single bits, because the sign-off's register-level comparison
  read that array's bits in reverse order and paired each flag with another
  channel's (57 registers reported as differing). The behaviour is
  unchanged.
* The sequencer's slip flag is left as it is by a restart and set only by a
  resynchronisation (Credit and Issue), because the gate-level run
  review_reset from random start seed 2 failed, and failed the same way at
  RTL. A sample issued at a restart edge left the flag set, so the channel's
  next sample started the crossfader's fade from 0 a second time and came
  out at half the model's value.
* A new request's number is the complement of the core's kept number, seen
  through a synchroniser, instead of the previous number inverted (Request
  numbers), because the faults run failed: a write of COEF_ADDR cut by
  ``reg_rst_n`` one register-port clock after ``reg_req`` rose, and then
  dropped, had inverted the number without a performance, so the next
  request carried the kept number and was only acknowledged. Its read of
  COEF_ADDR returned the previous read's data.
* The register side takes a request only once the synchroniser that clears
  the request number has released as well as the one that clears the
  request level (Request numbers), because of finding A7 of a later reading
  of the A1 to A5 fixes. Both synchronise the same ``rst_n`` release, and
  with the number's synchroniser released one port clock edge late, a
  request held through a core reset was taken with the cleared number, which
  equals the core's cleared kept number, so it was acknowledged without
  being performed. The register-port unit testbench showed six errors with
  that lag on the earlier RTL.
* The frame-length table and the previous channel-16i word age against the
  input's own frame tag, and an entry 128 or more frames behind it leaves
  the window (Read side, Aging), because of finding A6 of the same reading.
  A stored input that stays live and running below its ready level writes
  nothing while its tags run on, and the table had been emptied only at a
  mode switch, a loss or a disable: the bench run ``stale_table`` (frames of
  four samples, the ready level raised to 127) saw 448 reads of input 0
  older than 8 received frames, the oldest 259 frames, after the tag came
  round to a recorded one.
* The first stored sample of a channel after a restart, when the channel is
  one word ahead of its input's channel 16i+15, is dropped if it continues
  the frame, and marks the frame as one word shorter if it starts the next
  one (Write side, Read side), because
  the bench run ``split_restart`` failed in 45 of its 48 cases. A restart
  after a gap of two or more packets, with channels 0 to p-1 of input 0 one
  issue ahead of channels p to 15, left those behind one word short in the
  frame, while the table took channel 0's count. Playback then read the last
  index of channels p to 15, which was never written. In case 1 (gap of 2,
  split at channel 1) the restart came after channel 0 wrote index 64 of
  frame 7, and playback read index 64 of channel 1, which had written 64
  words of that frame.
* The least count of the input after a restart is copied at the edge that
  marks its channels, from the channel after its last stored sample, instead
  of being read live from channel 16i+15 (Write side), because the bench run
  ``split_restart`` with input 1 disabled failed in 3 of its 48 cases. With
  nothing issued by the other input during the refill, the round after a
  restart began at the split channel, so channel 16i+15 wrote its first new
  word before channel 16i was compared with it. In case 1 (gap of 2, split at
  channel 1) frame 7 was recorded with 65 samples while channels 1 to 15 held
  64, and playback read index 64 of those channels, which was never written.
  The copy also covers a restart inside a round that begins at a channel other
  than 16i.
* A request reads the store only for a frame in the window whose channel is
  marked as having written it whole, and below its recorded length (Read
  side, Reading written words and Marks), because the top-level run
  ``stopped_groups`` failed. A source that stopped embedding groups 3 and 4
  of input 0 while playback ran left channels 8 to 15 counted as written
  since the playback start: playback requested word 5 of frame 27, of which
  they had written five words, and every word of theirs of the later
  frames, 480 requests of unwritten words in the run, and played the store's
  stale contents on those channels. The read decision is registered, so a
  read set issues no request in its first cycle at the head of the queue.
* Groups 2 to 4 keep their own sample count and are moved to group 1's
  numbering only by the audio clock phase that their packets carry (Groups
  that leave and return), because the three cases of the top-level run
  ``group_numbering`` failed. The block had numbered each group by where its
  packets fell among group 1's, in an order learned after a fresh start. An
  input enabled after group 2's packet of a sample period took groups 3 and
  4 as leading group 1, and channels 8 to 15 output a sample apart from
  channels 0 to 7 in 300 of 300 rounds compared; group 1 away past the loss
  time made groups 2 to 4 lead in the same way; and a quick start in which
  group 4's packet of sample 0 came after group 1's packet of sample 1 left
  channels 12 to 15 a sample on and frames of input 0 not whole in the
  store.
