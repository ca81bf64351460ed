Toulonet-AFS integration notes
==============================

You receive Toulonet-AFS as one hard block, top module ``afs``, in sky130hd.
It uses met1 to met5, with its power grid on met4 and met5, and its outline is
a rectangle of about 1.3:1 that is fixed at RTL freeze. It is delivered in two
revisions, the base revision and the ECO revision, which share the outline and
the pins.

The ports and registers are described in the Toulonet-AFS interface, and the
behaviour behind them in the Toulonet-AFS specification. The floorplan and
the derivation of the budgets are in the Toulonet-AFS implementation.


Hand-off views
--------------

Every view is built for both revisions, from the routed database of each,
and comes with that revision's sign-off results. ``make handoff`` writes the
views of the base revision into ``build/handoff/afs/`` and those of the ECO
revision into ``build/handoff/afs_eco/``, with the same file names in both.
``make handoff-afs`` and ``make handoff-afs_eco`` build one revision, and each
view has a target of its own that builds it for both.

.. list-table::
   :header-rows: 1
   :widths: 16 56 28

   * - view
     - contents
     - make target
   * - GDS
     - the layout, SRAMs and standard cells merged, with the pins also on
       the metal drawing layers
     - ``handoff-gds``
   * - LEF
     - outline, pins, obstructions and supply pins
     - ``handoff-lef``
   * - Liberty
     - timing model of the block, one file a corner (ss at 1.60 V and 100 C,
       tt at 1.80 V and 25 C, ff at 1.95 V and -40 C), each written with that
       corner alone loaded and without a driving cell on the ports
     - ``handoff-lib``
   * - netlist
     - gate-level Verilog with scan, without fill and tap cells, one for the
       base revision and one for the ECO revision
     - ``handoff-netlist``
   * - SPEF
     - extracted parasitics, one file a corner
     - ``handoff-spef``
   * - SDC
     - the block's constraints as they resolve on the layout, one file a mode
       (``func`` and ``shift``)
     - ``handoff-sdc``

The SRAM has a typical view only, so timing inside the block that passes
through an SRAM rests on a derated typical model and is an estimate.

The views of release 1.6 were built with ``make handoff`` from final-48 and
eco-34, in the build folder of signoff-22. Their sign-off results are in the
README's table of targets, and whatever is not signed off is listed there
with its reason. The ECO revision's views come from a layout that is
SIGNOFF OPEN, not signed off, on one item of the sign-off tool.


Changes from release 1.5
------------------------

Release 1.6 mends a fault of the extractor and the sequencer that left
groups of an input a sample apart from the others when their packets came
in another order than the block had learned, with a new layout of the base
in the same outline, pins, SRAM places, power grid and spare plan, and the
guard change made again from the new base's spare cells by a change of metal
and vias alone. Replace every view of both revisions.

The behaviour at the ports changes as follows (Toulonet-AFS specification,
Groups that leave and return, Input loss, Write queue):

* Each group other than group 1 keeps its own sample count. The packets of
  a sample period carry one audio clock phase (CLK), and a group is moved to
  group 1's numbering only where its packet's phase matches one of group
  1's last four packets, or group 1's packet carries the phase of the
  group's latest packet, and the two disagree with the group's count. The
  order in which the packets of different groups arrive is no longer used,
  so an input can be enabled, lost and found again at any point of a
  running stream, its packets can come in any order and in bursts, and
  groups that lost nothing keep their numbering through it all. Release 1.5
  learned an order of the groups after each fresh start and assumed that
  the source kept it.
* A source must send the same CLK in the packets of one sample period of
  every group, as ST 299-1 gives it for audio of one clock. A source whose
  groups carry different phases, or that sends a group's packets more than
  four group-1 packets after group 1's packet of the same period, is
  numbered by the order of arrival after each restart.
* A group that comes back after an absence, or whose count began on a
  packet of another period, warms up after its move as before, and issues
  again about TARGET samples later.

Changes from release 1.4
------------------------

Release 1.5 mends two faults of the sequencer that let one group of an input
fall a sample apart from the others, with a new layout of the base in the
same outline, pins, SRAM places, power grid and spare plan, and the guard
change made again from the new base's spare cells by a change of metal and
vias alone. Replace every view of both revisions.

The behaviour at the ports changes as follows (Toulonet-AFS specification,
sections named):

* Each group other than group 1 is numbered against channel 16i by a lag
  that takes lost packets of either group into account, so a lost group-1
  packet followed by a lost packet of another group no longer restarts that
  group's numbering, and a group that pauses for one sample period while its
  block numbers run on takes up the input's numbering again at its next
  packet and warms up (Delay lines, Groups that leave and return).
* Release 1.5 learned which groups come ahead of group 1 from the packets
  that arrived ahead of group 1's first packet after the input started
  afresh, and numbered each group by where its packets fell among group 1's.
  This held only for a source that started with the first packet of a
  sample period and kept the order of its packets, and release 1.6 replaces
  it (Changes from release 1.5). Release 1.4 assumed that group 1's packet
  leads.
* A resynchronisation of a whole input or a mode switch at a credit tick
  keeps that tick's credit, and every channel advances by the step that the
  tracked position took at the last tick, so a channel resynchronised alone
  later, such as a returning group's channel after its warm-up, issues the
  same sample at the same position as the other channels. In release 1.4 it
  issued a sample ahead after a stall of the output (Credit, Issue, Rate
  tracking).
* A channel whose position a resynchronisation set is not issued in the
  next cycle, because its ready level is then judged at the old position
  (Ready level, Issue).

Changes from release 1.3
------------------------

Release 1.4 mends functional faults of the frame store's read side and of
the sequencer, with a new layout of the base in the same outline, pins, SRAM
places, power grid and spare plan, and the guard change made again from the
new base's spare cells by a change of metal and vias alone. Replace every
view of both revisions.

The behaviour at the ports changes as follows (Toulonet-AFS specification,
sections named):

* A channel of a stored input plays silence for each frame that it did not
  write whole, such as a frame in which the source stopped or started
  embedding its group, and for every frame after its group has left the
  source. Its requests for those frames are not sent on ``fs_rq_``, so the
  tags that the frame store sees skip them (Frame store, Read side).
* Every channel plays silence past the recorded end of a frame and for a
  frame that has left the playback window, where release 1.3 read the words
  that the frame store held there. With a shortened FRAMES setting the old
  stream of a crossfade is silent past its frame's end.
* A read set issues no request in its first cycle at the head of the queue,
  so a tick in cycle t gives ``fs_rq_valid`` in cycle t+2 at the earliest,
  one cycle later than in release 1.3.
* A channel that is behind in its round when its input is resynchronised
  issues the sample of that round before it takes the new position, however
  many resynchronisations meet it first, so every channel of a frame that it
  writes whole holds the frame's recorded number of words (Sequencer and
  issue, Credit). While a ready level that no fill reaches is held, the fill
  of such a channel rises, and the input restarts once (DROPPED +1) about
  126 - TARGET samples after the change (Unreachable level).
* A channel whose group the source starts embedding, or embeds again, while
  the input runs takes up the input's sample numbering at its first write,
  and issues, is written and is output like the other channels once its
  filter window holds only samples written since, about TARGET samples
  later. Its writes leave the other channels' frame tags as they are (Delay
  lines, Groups that leave and return). A group that pauses for a single
  sample period while its block numbers run on stays a sample behind
  channel 16i until the input restarts.
* A channel resynchronised alone after a stall of its own takes the tick's
  credit and issues in step with the other channels. Release 1.3 left it one
  sample behind them until the next resynchronisation of the whole input.
  After a resynchronisation of the whole input at a credit tick, which a
  stall of the output brings, such a channel issues one sample ahead of the
  others instead, until the next resynchronisation of the whole input or a
  restart. This is an open fault of release 1.4.

CHANNEL_CONTROL reads back the written threshold from a register of its own
in both revisions, with the same value as before.

Changes from release 1.2
------------------------

Release 1.3 mends functional faults of the sequencer, the delay-line
writer, the playback controller, the engine's word below tap 0 and the
register port, with a new layout of the base in the same outline, pins, SRAM
places, power grid and spare plan, and the guard change made again from the
new base's spare cells. Replace every view of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - change from 1.2
   * - netlist
     - new, from the changed RTL (61,356 cells in the synthesis
       report of the release's build); the spare cells are placed by the
       same plan, and the spare flops are in the scan chains, so generate
       scan patterns again
   * - Liberty, SPEF
     - new, from the new layout, each corner written in a run of its own
   * - SDC
     - ``rst_n`` has an input delay of 0 against the core clock in both
       modes, so its 12 ns bound counts from the clock's mean arrival; the
       other lines are unchanged apart from comments
   * - GDS
     - new placement, clock tree and routing inside the same outline
   * - LEF
     - written again from the new layout; the floorplan and pin scripts
       are those of 1.2, so the outline and pin places stay, while the
       routing obstructions follow the new routing (they were not compared
       with 1.2's)
   * - ECO revision
     - the same guard change, made from the new base's spare cells by a
       change of metal and vias alone

The behaviour at the ports changes as follows (Toulonet-AFS specification,
sections named):

* An input's 16 channels stay in step through a change of the ready level, a
  stall of 16 credit ticks or more and a mode switch (Sequencer and issue,
  Credit and Issue). Channels that carry one signal give equal outputs, and
  every channel that writes a stored frame whole holds the frame's recorded
  number of words. An input whose present channels all reach a deficit of 16 no
  longer drains its credits when the stall ends, but waits for its next
  credit tick, which resynchronises it.
* Sample n of every channel of an input belongs to one frame, also when a
  frame start falls between the groups' packets of one sample period or
  after a lost packet (Delay lines, Storage).
* A channel of a stored input that has written no word since the input's
  last playback start plays silence, and its requests are not sent on
  ``fs_rq_``, so the tags that the frame store sees skip them (Frame store,
  Read side).
* The word below stored tap 0 takes the whole 18-bit c of tap 0, phase 0,
  so every coefficient table gives the specified outputs (Coefficients).
* ``reg_ack`` is high only in the register side's acknowledge state, and is
  low after every power-up that asserts ``rst_n``. ``reg_rst_n`` reaches the
  core only through the register request, so a write that it cuts is
  performed whole or not at all (Register port and resets). Hold each reset
  for three ``reg_clk`` cycles (Clocks and resets).

Changes from release 1.1
------------------------

Release 1.2 adds spare cells to the base, builds the ECO revision from them
by a change of metal and vias alone, and fixes one functional fault of the
frame store's write side. Replace every view of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - change from 1.1
   * - netlist
     - new, from the changed RTL: ``slip_ctrl`` takes each input's restart
       and keeps the channels' words of a frame equal across it (design
       review findings A9 and F1), 55,192 cells in the synthesis report;
       the base also holds 2,939 spare cells and 97 tie cells, which are not
       part of the design's size (Spare cells and later fixes). The spare
       flops are in the scan chains, so generate scan patterns again
   * - Liberty, SPEF
     - new, from the new layout, each corner written in a run of its own
   * - SDC
     - unchanged
   * - GDS
     - new placement and routing inside the same outline, with the spare
       groups; the SRAMs and the power grid are where they were
   * - LEF
     - the outline, the 401 signal pins and the supply pins come from the
       same floorplan script and pin table as in 1.1, and the power grid
       from the same script; the pins of final-24's DEF, written as a table
       by ``scripts/pin_table.py``, equal release 1.0's table
       (``flow/pins.txt``) in every pin. The two revisions' LEF files from
       ``make handoff`` give the same size and the same 403 pins with the
       same shapes (antenna figures aside). This release's LEF was not
       compared with 1.1's file, which was not rebuilt
   * - ECO revision
     - the same guard change, now made from spare cells by a change of
       metal and vias alone: no cell is added, moved or resized against the
       base, and the two revisions' GDS differ in the masks of the table
       below only

The project's mask comparison (``make gds-compare``) finds the two
revisions' GDS equal on every other layer, li1 and all layers below it,
text and pin layers included, with every standard cell instance in place:

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - mask
     - GDS
     - shapes that differ
     - area that differs (um2)
     - what changed
   * - mcon
     - 67/44
     - 5,605
     - 33.0
     - contacts from met1 to cell pins
   * - met1
     - 68/20
     - 36,403
     - 2,058.1
     - wires
   * - via
     - 68/44
     - 5,028
     - 65.4
     - vias
   * - met2
     - 69/20
     - 42,824
     - 3,778.6
     - wires
   * - via2
     - 69/44
     - 1,408
     - 56.3
     - vias
   * - met3
     - 70/20
     - 11,329
     - 5,632.0
     - wires
   * - via3
     - 70/44
     - 782
     - 31.3
     - vias
   * - met4
     - 71/20
     - 5,726
     - 5,220.9
     - wires
   * - via4
     - 71/44
     - 77
     - 31.1
     - vias
   * - met5
     - 72/20
     - 75
     - 5,236.9
     - wires

Each new contact to a cell pin has its li1 pad on the pin's own li1, so the
li1 mask does not change.

The behaviour at the ports changes in one case. After an input restarts
following a gap of two or more packets while its 16 channels stand one issue
apart, every channel holds the same number of words of the frame in which the
restart fell, so playback never reads a word that was not written
(Toulonet-AFS specification, Frame store, Write side). In 1.1 playback could
read one such word of each channel that stood behind.


Changes in release 1.1 from release 1.0
---------------------------------------

Release 1.1 fixed one functional fault of the frame store and changed the
functional budget of the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - change from 1.0
   * - netlist
     - new, from the changed RTL: ``slip_ctrl`` takes each input's frame tag
       from the extractor and ages its frame-length table against it
       (54,666 cells and 9,869 registers in the synthesis report, 62 more cells than 1.0). The scan chains are stitched anew, so generate scan
       patterns again from the netlist of the revision that you use.
   * - Liberty, SPEF
     - new, from the new layouts of both revisions; each corner is still written
       in a run of its own
   * - SDC
     - in the functional mode ``scan_in`` and ``scan_out`` have a budget of
       3.1 ns instead of 10 ns (Port budgets); the shift mode is unchanged
   * - GDS
     - new placement and routing inside the same outline; the SRAMs and the
       power grid are where they were in 1.0, and the clock tree has the
       same 66 trunk and branch cells, placed after the registers up to
       153 um from their 1.0 places
   * - LEF
     - unchanged apart from the pins' antenna areas: the outline, all 401
       signal pin shapes, the supply pins and the obstructions are those of
       1.0 (LEF of both releases compared); the power grid and the SRAM
       places are also 1.0's
   * - ECO revision
     - the same guard change as in 1.0, made again by its script on the new
       base layout (155 cells added and one moved, against 145 and none in 1.0)

The behaviour at the ports changes in one case only. An input that stays
live and enabled but writes nothing to the frame store, such as a stored
input whose channels never reach their ready level, no longer keeps its
recorded frames for ever: a frame 128 or more frames behind the tag that
the input is receiving leaves the playback window, and an event that names
it is treated as one outside the window (Toulonet-AFS specification, Frame
store, Read side). In 1.0 such an input could, after 256 frames, start
playback on audio 5.1 s old (design review finding A6). A frame
synchronizer that repeats one frame can still have it played until it is
128 frames old.


Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - port
     - clock or timing
     - what you must provide
   * - ``clk``
     - 81 MHz (12.345 ns)
     - The output of the chip's genlocked synthesizer, three times the
       27 MHz video reference. The 48 kHz output tick is derived from it by
       counting 1687.5 cycles on average, so it must be locked to the video
       reference.
   * - ``reg_clk``
     - 50 MHz (20 ns)
     - Any clock asynchronous to ``clk``. It serves only the register port.
   * - ``rst_n``
     - asynchronous assertion
     - Core reset, active low. It is released inside the block on the second
       ``clk`` edge after it rises.
   * - ``reg_rst_n``
     - asynchronous assertion
     - Register-port reset, active low, released the same way on ``reg_clk``.

Balance the chip's clock tree to the mean arrival of ``clk`` at the block's
registers, not to its ``clk`` pin, because the port budgets below count from
that arrival. The block's own insertion delay is designed for at most 3.5 ns
with at most 0.7 ns of skew. The project's clock report gives these figures
on extracted wires, as the latest rising arrival over every register and SRAM
clock pin of ``clk`` with 5% late derate (runs final-32 and eco-24). The ECO
revision misses the 3.5 ns at ss by 38 ps:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - base insertion (ns)
     - base skew (ns)
     - ECO insertion (ns)
     - ECO skew (ns)
   * - ss, 1.60 V, 100 C
     - 2.827 to 3.498
     - 0.671
     - 2.853 to 3.538
     - 0.685
   * - tt, 1.80 V, 25 C
     - 1.597 to 1.965
     - 0.368
     - 1.610 to 1.984
     - 0.373
   * - ff, 1.95 V, -40 C
     - 1.101 to 1.347
     - 0.245
     - 1.109 to 1.358
     - 0.249

The sign-off's timer, which takes each arrival midway between early and
late and extracts the wires itself, read the tree of final-24 about 0.3 ns
earlier at ss (Runs, Core clock tree).

The block is timed with ``clk`` driven at its pin by a
``sky130_fd_sc_hd__buf_2`` that also carries 20 fF outside the block. Inside,
the pin drives one ``sky130_fd_sc_hd__clkbuf_16`` (7.5 fF) placed beside it.
The transition at the pin (20% to 80%) is then 0.25 ns at ss, 0.15 ns at tt
and 0.12 ns at ff, and your clock distribution must deliver ``clk`` to the
pin with a transition no slower than these. The insertion delay above holds
only for such an edge. At ss each further 0.25 ns of transition adds about
0.12 ns to it, which your clock tree must then balance.

No port accepts a transfer while the logic behind it is in reset. While
``rst_n`` is low, ``emb_valid``, ``fs_wr_valid`` and ``fs_rq_valid`` are low,
``fs_rd_ready`` is low, and the SDI and ``slip_`` inputs are ignored. While
``reg_rst_n`` is low, ``reg_ack`` is low. Each reset may be asserted alone,
except at power-up, where ``rst_n`` must be asserted, because the core reset
also sets up the numbering of register requests. Hold each reset low for at
least three ``reg_clk`` cycles with both clocks running. The register side
samples ``rst_n`` on ``reg_clk`` and misses a shorter pulse, and the core
sees ``reg_rst_n`` only through the register request, two or three ``clk``
cycles after it asserts.
The frame synchronizer may keep answering requests made before a core reset,
and the block discards those responses by their tag.


Port budgets
------------

Each budget is the delay outside the block, as the input or output delay in
the constraints, counted from the mean arrival of the clock at the block's
registers. The minimum external delay is 0 ns. Inputs are modelled as driven
by a ``sky130_fd_sc_hd__buf_2`` and outputs as loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 12 24

   * - ports
     - direction
     - clock
     - budget (ns)
     - neighbour
   * - ``sdi0_*``, ``sdi1_*``
     - in
     - ``clk``
     - 4.9
     - SDI receivers, adjacent
   * - ``fs_wr_*``, ``fs_rq_*``, ``fs_rd_*``
     - in, out
     - ``clk``
     - 6.7
     - frame synchronizer, across the die
   * - ``slip_*``
     - in
     - ``clk``
     - 6.7
     - frame synchronizer, across the die
   * - ``emb_*``
     - in, out
     - ``clk``
     - 5.6
     - re-embedder
   * - ``reg_*``
     - in, out
     - ``reg_clk``
     - 9.0
     - register master
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``clk`` in shift (40 ns)
     - 10.0 in shift
     - chip test controller
   * - ``scan_mode``, ``scan_en``
     - in
     - none
     - static in each mode
     - chip test controller

The scan ports carry no functional timing. ``scan_in`` reaches no register
while ``scan_en`` is 0, and ``scan_out`` must be read only in scan mode. The
block's functional constraints give both 3.1 ns, a quarter of the cycle as in
shift, only to keep them timed. You can leave them out of the chip's
functional timing.


Pin sides
---------

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - side
     - ports
     - pins
   * - west
     - ``sdi0_*``, ``sdi1_*``
     - 82
   * - north
     - ``fs_wr_*``, ``fs_rq_*``, ``fs_rd_*``, ``slip_*``
     - 179
   * - east
     - ``emb_*``
     - 39
   * - south
     - ``reg_*`` (``reg_clk`` and ``reg_rst_n`` included), ``scan_*``
     - 99
   * - southwest corner
     - ``clk``, ``rst_n``
     - 2


Supply
------

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the
SRAMs. Its met5 straps run east to west and end on the west and east edges of
the outline. Continue the chip's met5 straps into them there. The block is fed
at those strap ends, not along its area.

The block is designed for a static drop of at most 3% on each rail, with each
SRAM counted at 6 mW. Drops add across the levels of a hierarchy, so that 3%
is the block's share only if the chip grants it. Your own grid's drop up to
the strap ends must come out of the chip's share.

In signoff-9, fed at the 40 strap ends of each rail, the worst static drop of
the base revision was 20.2 mV (1.12%) on ``VPWR`` and 20.7 mV (1.15%) on
``VGND``, both at the SRAM ``u_coef_1``, with 169.1 mW in the workload run
at tt. The ECO revision gave the same drops and 169.2 mW. Both power figures
are estimates, since the SRAM has a typical view only.


Not signed off
--------------

Both revisions passed the sign-off command and every one of the
project's own steps in signoff-9. The design review's findings A6 and A8 are closed in release
1.1. A restart of an input in the middle of a frame, while its channels
stand one issue apart, may let playback read one word that was never
written; this was found by reading and has not been shown by a run.

Every timing and power figure that crosses an SRAM rests on its typical view,
derated, and is an estimate.


Scan
----

The block has eight scan chains of muxed-D flops, with ends ``scan_in[7:0]``
and ``scan_out[7:0]`` on the south edge. In functional use tie ``scan_mode``
and ``scan_en`` to 0. For shift, hold ``scan_mode`` at 1 and ``scan_en`` at
1, and shift on ``clk`` at 25 MHz. ``scan_mode`` puts the register-port logic
on ``clk``, forces every clock gate on and passes both resets straight
through, so the whole block shifts on one clock.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 81 MHz, ``reg_clk`` 50 MHz
   * - ``shift``
     - 1
     - 1
     - ``clk`` 25 MHz only

The chains are stitched by location after placement, spare flops included,
so the ECO revision's chains have the base's lengths, with its bound spare
flops holding data. Generate your patterns from the netlist
of the revision that you use.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - revision
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - base (final-24)
     - 1,270
     - 1,270
     - 1,270
     - 1,271
     - 1,270
     - 1,270
     - 1,270
     - 1,271
   * - ECO (eco-21)
     - 1,270
     - 1,270
     - 1,270
     - 1,271
     - 1,270
     - 1,270
     - 1,270
     - 1,271


Frame synchronizer
------------------

The block writes each input's converted audio into your frame synchronizer,
tagged by the input's frame, and plays a frame back when a ``slip_`` event
names it. It keeps the lengths of the four frames before the one that it is
writing, and plays only those. An event must therefore name a frame at most
three frames behind the frame that the block is writing for that input, so
that the frame is still held when its last sample plays. About 1.5 frames is
normal. An event that names any other frame, such as one whose audio was
lost, is crossfaded to silence. A recorded frame also leaves once it is 128 frames
behind the frame that the input is receiving, so a repeated frame plays for
at most about 2.6 s at 50 Hz. After an input's audio has been lost (no
group-1 packet for 16384 cycles, about 0.2 ms) or the input has been
disabled, playback resumes at the first event that names a frame written
whole after the audio returned.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``.
The request crosses into the core, and the acknowledge back, through two-flop
synchronisers, while the address and data are held stable by the handshake.
Keep your signals stable until ``reg_ack`` rises, and raise no new request
until it has fallen.

No ``reg_ack`` is given for an access that either reset interrupts, and a
request is served only while both domains are out of reset. An acknowledge
that rises up to two ``reg_clk`` cycles after ``rst_n`` falls still stands,
and the core reset then clears what that access wrote, as it does for any
access acknowledged before it. A request that
you hold through the reset is served once both resets have ended and is
acknowledged once. Through a register-port reset alone it is never performed
twice, so holding a COEF_DATA or counter write is safe. Through a core reset
it is performed again on registers in their reset state, so restart a
coefficient load from COEF_ADDR 0. Your register master needs a time-out for
a reset that does not end, after which it drops ``reg_req``.
The exact outcome of each case is in the Toulonet-AFS specification,
Register port and resets, and the fields are in the Toulonet-AFS interface,
Registers.


ECO revision
------------

The ECO revision is for the next stepping of the SDI receiver, which delivers
audio packets later and in larger bursts. It adds one 4-bit guard field,
common to all 32 channels, in bits 11:8 of CHANNEL_CONTROL at 0x040, beside
the common threshold in bits 6:0. There is one CHANNEL_CONTROL register, and
the register at 0x041 is MUTE. In the base revision the guard bits are
reserved, read as 0 and ignore writes.

In the ECO revision a channel becomes ready once its fill reaches
min(threshold + guard, 127), so the guard holds issue back by 0 to 15 more
samples. The reset value 0 gives exactly the base behaviour. Every write sets
both fields, so write the threshold with its guard, for example 0x440 to
0x040 for threshold 64 and guard 4. A write that changes the saturated sum
while an input runs resynchronises the input's channels and crossfades the
jump (direct mode; a stored input's jump is stored and played as it is), as a
threshold change does, and a write that leaves the sum unchanged
does nothing more than update the fields. Keep threshold + guard at or below
RATE TARGET. At 127 or more no channel issues at all (Toulonet-AFS
specification, Sequencer and issue).

From release 1.2 the ECO revision is a change of met1 to met5 and their
vias alone on the base's routed layout: its 11 new registers and its gates are
spare cells of the base, bound by metal, so every cell, its place, the fill,
li1 and the power grid are the base's, and the two revisions' GDS differ in
the masks of the table below only. The bound spare flops keep their
instance names, so both revisions' netlists hold the same instances, and the
binding lists each one's register in ``build/eco/flow/eco_bound_flops.txt``
(``spare_d09_sdfrtp_1`` holds ``u_csr.guard[0]``, for example). In release
1.2 itself (``afa87bc``) the binding still renamed the bound flops to their
registers, so that release's ECO netlist names them ``u_csr.guard[0]`` and so
on, at the same places and with the same masks. The outline
and pins stay the same, so the ECO revision's views replace the base
revision's in place. The spare
flops were in the scan chains already, so the chains keep their lengths, but
the bound flops now hold data: generate your scan patterns from the netlist of
the revision that you use.


Spare cells and later fixes
---------------------------

The base carries 2,939 spare cells in 97 groups, each group with a tie cell
(Toulonet-AFS implementation, Spare cells). The table of every spare, with
its type, place, clock and reset, is generated from the base's final layout
(``make spare-table``, Toulonet-AFS spare cells). The ECO revision uses some
of them; what it leaves is listed in Runs, Spare cells and the metal-only ECO.

Spare gates have their inputs on their group's tie net (``spare_<group>_lo``),
their outputs open and ``dont_touch``. Spare flops hold D on the tie net, are
clocked by ungated ``clk`` and reset by the core reset, except the two named
``..._port0``, which are on the register port's clock and reset, and they are
in the scan chains. To bind a later fix by metal alone:

1. Synthesize the changed RTL and take the cones that differ from the base
   (``scripts/eco_diff.py``), then map them onto the spare gate types
   (``make eco-map``, proved by ``make eco-map-check``).
2. Bind each new register to a free spare flop of the same clock, edge and
   reset. The flop keeps its spare name, and the binding lists its register
   in ``build/eco/flow/eco_bound_flops.txt``. Bind the gates to free spares of
   their type, nearest to where their nets pull them. The ECO stage
   (``flow/eco/bind.tcl``) does both, stops on a clock or reset that no spare
   has, and leaves out spares whose pins lie under other nets' met1.
3. Repair slew, load and setup with spare buffers, hold with spare delay
   cells, and antennas with spare diodes or by bridging on the detailed
   routes. Gates that the fix no longer reads stay in place on their input
   nets, with their outputs driving nothing.
4. Route only the changed nets, with every other net's wiring held
   (``flow/eco/metal_route.tcl``), and splice their wiring into the bound
   design (``scripts/def_splice.py``).
5. Check that the layout's cells, places and fill are the base's
   (``make eco-compare``) and that the two GDS differ only in metal and via
   masks (``make gds-compare``).
