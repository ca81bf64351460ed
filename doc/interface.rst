Toulonet-AFS interface
======================

This page lists what you see at the ports and registers of ``afs``. Every
behaviour named here is defined, with its timing, in :doc:`specification`.
All ports except the register port are synchronous to ``clk``. Every
valid/ready link transfers a word in each cycle in which both are high, and a
valid, once raised, stays high with its data stable until the transfer,
except that a core reset drops ``fs_wr_valid`` and ``fs_rq_valid`` without a
transfer.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 81 MHz (12.345 ns)
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``sdi0_data``, ``sdi1_data``
     - in
     - 40
     - two 20-bit SDI words a beat; chroma in bits 9:0 and 29:20
   * - ``sdi0_valid``, ``sdi1_valid``
     - in
     - 1
     - beat valid; no backpressure
   * - ``fs_wr_data``
     - out
     - 64
     - frame-store write: ``{addr[23:0], 16'd0, sample[23:0]}``
   * - ``fs_wr_valid``, ``fs_wr_ready``
     - out, in
     - 1
     - write handshake
   * - ``fs_rq_addr``
     - out
     - 24
     - read request address ``{input, frame[7:0], index[10:0], channel[3:0]}``
   * - ``fs_rq_tag``
     - out
     - 4
     - request tag, echoed on ``fs_rd_tag``
   * - ``fs_rq_valid``, ``fs_rq_ready``
     - out, in
     - 1
     - request handshake
   * - ``fs_rd_data``
     - in
     - 64
     - the stored word of the request
   * - ``fs_rd_tag``
     - in
     - 4
     - tag of the request answered, within 400 cycles of the request
       (4096 at most, specification, Read side)
   * - ``fs_rd_valid``, ``fs_rd_ready``
     - in, out
     - 1
     - response handshake
   * - ``slip_valid``
     - in
     - 1
     - one-cycle event, one per input per output frame
   * - ``slip_input``
     - in
     - 1
     - input the event is for
   * - ``slip_kind``
     - in
     - 2
     - 0 advance, 1 drop, 2 repeat (3 is taken as advance)
   * - ``slip_frame``
     - in
     - 8
     - frame tag of the frame now shown
   * - ``slip_sequence``
     - in
     - 1
     - one-cycle pulse at each output frame that starts a five-frame
       sequence, independent of ``slip_valid``
   * - ``emb_data``
     - out
     - 32
     - output sample ``{sample[23:0], 8'd0}``
   * - ``emb_channel``
     - out
     - 5
     - channel of the sample (input in bit 4)
   * - ``emb_valid``, ``emb_ready``
     - out, in
     - 1
     - output handshake
   * - ``reg_clk``
     - in
     - 1
     - register-port clock, 50 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register-port reset, active low, asserted asynchronously
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - four-phase request and its direction (1 write)
   * - ``reg_addr``
     - in
     - 12
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - test mode and scan shift enable; 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - scan chain ends


Registers
---------

Addresses are word addresses on ``reg_addr``. Unlisted addresses read as 0
and ignore writes. Bits that a register does not list read 0 and ignore
writes. Counters are 16 bits, saturate at 65535 and are cleared by
a write of any value. RO registers ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ID
     - RO
     - 0x41465301
   * - 0x001
     - CONTROL
     - RW
     - [0] enable (0); [1] input 0 direct (0); [2] input 1 direct (0);
       [5:4] fade length 32, 64, 128, 256 (1, so 64); [8] input 0 enabled (1);
       [9] input 1 enabled (1)
   * - 0x002
     - STATUS
     - RO, W1C
     - [0] input 0 live; [1] input 1 live; [2] timing_error (W1C);
       [3] coef_busy; [4] input 0 running; [5] input 1 running
   * - 0x003
     - RATE
     - RW
     - [7:0] TARGET (96); [11:8] KP (8); [16:12] KI (20); [23:20] KF (9)
   * - 0x004
     - FRAMES
     - RW
     - [10:0] N, base samples a frame (1920); [20:16] pattern, frame s of
       the sequence holds N+1 where bit s is set (0)
   * - 0x005
     - COEF_ADDR
     - RW
     - [4:0] phase, [9:5] tap (0); increments after each COEF_DATA write
   * - 0x006
     - COEF_DATA
     - WO
     - a write loads ``{c[17:0], d[13:0]}`` at COEF_ADDR; reads 0
   * - 0x010, 0x011
     - DROPPED0, 1
     - RC
     - samples dropped, per input (overwrite protection or full queue)
   * - 0x012, 0x013
     - CORRECTED0, 1
     - RC
     - packets corrected by the BCH code
   * - 0x014, 0x015
     - UNCORRECTABLE0, 1
     - RC
     - packets discarded as uncorrectable
   * - 0x016, 0x017
     - CHECKSUM0, 1
     - RC
     - packets discarded for a bad checksum
   * - 0x018
     - SLIPS
     - RC
     - crossfaded ``slip_`` events. An event that starts playback (fade-in
       from silence) is not counted.
   * - 0x019
     - STALLS
     - RC
     - channel resynchronisations of live channels
   * - 0x01A
     - TIMING
     - RC
     - five-frame phase errors
   * - 0x01B
     - DISCARDED
     - RC
     - frame-store responses with no outstanding request
   * - 0x01C
     - OVERRUNS
     - RC
     - playback read sets skipped
   * - 0x01D, 0x01E
     - MISSING0, 1
     - RC
     - gaps in a group's block numbers, per input
   * - 0x020 to 0x021
     - STEP0, 1
     - RO
     - [23:0] the input's step (3.21)
   * - 0x022 to 0x023
     - FRAME0, 1
     - RO
     - [7:0] the input's current frame tag
   * - 0x040
     - CHANNEL_CONTROL
     - RW
     - [6:0] threshold, common to all channels (64); [11:8] guard, common
       to all channels (0), in the ECO revision only; the base revision reads
       the guard as 0 and ignores it. A channel is ready at a fill of
       min(threshold + guard, 127).
   * - 0x041
     - MUTE
     - RW
     - one bit a channel, channel 0 in bit 0 (0)

RC: read, cleared by any write.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - coefficient load and engine read of the same SRAM
     - Different words: both in the same cycle. The same word: the load
       waits for the next cycle in which the read address differs.
   * - register write and status update in one cycle
     - the write clears, then the update counts: the result is 1 or set
   * - register read and status update in one cycle
     - the read returns the value before the update
   * - two ``fs_rd_`` responses
     - any order; each is matched by its tag
   * - ``fs_rd_`` response in the drain time after a core reset, or with an
       unknown tag
     - discarded, DISCARDED +1
   * - ``slip_`` event of any kind during a crossfade
     - a new crossfade starts from the current blend's target (see
       specification, Crossfade after a slip)
   * - ``slip_`` event and genlocked tick in one cycle
     - the tick's set reads the frame before the event; an event that jumps
       or starts a crossfade starts its frame at index 0 with the next tick,
       and an advance that plays on keeps the tick's step of frame and index
   * - tick that finds the set queue full
     - the set is skipped, OVERRUNS +1
   * - ``slip_`` event naming a frame that is not in the window (not written
       whole since the playback start or the last loss of the input, more
       than four frames behind the frame being written, or 128 or more
       frames behind the frame that the input is receiving)
     - crossfade to silence, then wait for a frame in the window; an input
       that waits ignores the event
   * - response arrival and delivery of the same entry
     - delivered in the next cycle
   * - ``slip_`` event in the switch cycle or during a mode fade-out
     - ignored
   * - writes of both inputs in one cycle
     - input 0 first; input 1 waits in its queue
   * - write into the live filter window, or an offer to a full write queue
     - the sample is dropped, DROPPED +1, and the input starts again
   * - restart of an input with samples in its write queue
     - the queue is emptied at the edge that clears the live bit, and the
       samples in it are not written
   * - restart of a stored input between the issues of its channels in one
       round
     - the first sample after the restart of each channel that issued before
       it is not written to the frame store if it continues the frame, and a
       frame that channel 16i ended a word ahead is recorded one word shorter
       (Toulonet-AFS specification, Frame store, Write side)
   * - ``reg_req`` held through ``reg_rst_n`` after the access was performed
     - acknowledged once and not performed again; a read returns the data of
       its first performance
   * - ``reg_req`` held through ``rst_n``
     - performed again on the reset registers and acknowledged once
   * - direct output and playback output in one cycle
     - the direct output enters the output buffer first
   * - ``slip_`` events for both inputs
     - one per cycle at the port; each input's event is handled on its own
   * - CHANNEL_CONTROL write that changes min(threshold + guard, 127)
     - every channel of a running input resynchronises and is crossfaded as
       a slip (direct mode; a stored input's jump is stored and played as it
       is), once for the write, whichever fields it changed
   * - CHANNEL_CONTROL write that changes the fields but not
       min(threshold + guard, 127)
     - no resynchronisation
