Units and internal signals
==========================

The top module ``afs`` (``rtl/afs.sv``) connects the units below. This page
gives the meaning and timing of each internal signal, so that a unit can be
changed without reading the others. Behaviour is defined in
:doc:`specification`. "Registered" means the value of a flip-flop; "in cycle
t" means the value seen during cycle t; the consumer acts at the edge ending
that cycle.


Core reset and clocks
---------------------

``core_rst_n`` is ``rst_n`` after ``reset_sync`` (asserted at once, released
on the second ``clk`` edge; passed straight through while ``scan_mode`` is
high). Every core unit takes it as an asynchronous active-low reset.
``port_clk`` is ``reg_clk``, or ``clk`` while ``scan_mode`` is high
(``clock_mux``).


Register access (``reg_port`` to ``csr``)
-----------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - signal
     - meaning
   * - ``access_valid``
     - Level, in the core domain: a request is waiting to be performed. It
       stays high until the access is performed.
   * - ``access_write``, ``access_addr``, ``access_wdata``
     - The held request, stable while ``access_valid`` is high.
   * - ``access_wait``
     - From ``csr``: the access cannot be performed in this cycle (a
       COEF_DATA write while a load is in progress).
   * - ``access_rdata``
     - From ``csr``, combinational: the read value of ``access_addr`` in this
       cycle.

The access is performed at the edge ending the first cycle with
``access_valid`` high and ``access_wait`` low. At that edge ``csr`` applies a
write and ``reg_port`` captures ``access_rdata`` into the read-data holding
register and raises its acknowledge level. ``access_valid`` is low from the
next cycle until the next request.


Configuration (``csr``)
-----------------------

All registered. ``enable``, ``input_enabled``, ``mode_request`` (1 = direct),
``fade_select`` (L = 32 << fade_select), ``rate_target``, ``rate_kp``,
``rate_ki``, ``rate_kf``, ``frame_base``, ``frame_pattern``, ``threshold``
(7 bits, common to all channels), ``mute`` (a bit a channel).
``threshold_changed`` is a one-cycle pulse in the cycle after a write that
changed the threshold (the first cycle in which the new value is seen).

Coefficient loads: ``coef_load_valid`` is a level from the COEF_DATA write
until ``coef_load_done``, a one-cycle pulse from the ``sequencer`` in the cycle
whose edge writes the word. ``coef_load_index`` is ``{tap[4:0], phase[4:0]}``,
``coef_load_data`` the word; both stable while valid. COEF_ADDR increments
when the write is performed. ``access_wait`` is high for a COEF_DATA write
while ``coef_load_valid`` is high.

Event inputs (``*_event``) are one-cycle pulses; each increments its counter at
the edge ending that cycle. ``live``, ``running``, ``step`` and ``frame_tag``
are read through STATUS, STEP and FRAME.


Extraction (``sdi_extract``)
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - signal
     - meaning
   * - ``offer_valid``, ``offer_channel``, ``offer_sample``, ``offer_tag``
     - One offer a cycle, in cycles t+4 to t+7 after the CS beat (t), and
       again in t+8 to t+11 after a one-packet gap: channel within the input
       (0 to 15), the sample, and the frame tag as registered in cycle t.
       The sample and the tag come straight from registers.
   * - ``frame_tag``
     - Registered tag. Increments at the edge ending cycle t+2 for a frame
       start whose XYZ beat is on the port in cycle t.
   * - ``frame_start``
     - One-cycle pulse in cycle t+3, the first cycle showing the new tag.
   * - ``input_drop``
     - From ``dline_write``, registered: a sample of the input was dropped in
       the cycle before. Clears ``live`` at the edge ending this cycle.
   * - ``live``
     - Registered. Set at the edge ending the first offer cycle (t+4) of a
       group-1 packet; cleared when 16384 cycles pass without one (the
       counter starts at the edge ending that offer cycle and clears ``live``
       at the edge ending the 16384th cycle after it). Cleared while
       ``enable`` is low, by ``input_drop``, and at the edge ending t+3 of a
       packet with a block-number gap of two or more. A clear wins over a set.
   * - ``*_event``
     - One-cycle pulses in cycle t+4 for the packet's outcome, including
       ``missing_event`` for a block-number gap.

``enable`` low: no offers, no events, ``live`` low, no block numbers kept;
the tag and the frame detection keep running.


Rate tracking (``rate_track``)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - signal
     - meaning
   * - ``restart``
     - Level, ``~(enable & live)``, from registered inputs: the input and its
       channels are held in their start state.
   * - ``running``
     - Registered run bit.
   * - ``credit_tick``
     - One-cycle pulse, only while running: ``gen_tick`` in direct mode, the
       oscillator's carry in stored mode (combinational from the registered
       ``acc`` and ``inc``).
   * - ``step``, ``track_position``
     - Registered step and P_t.
   * - ``write_count``
     - From the ``sequencer``: registered W of the input's channel 0
       (channel 16i).


Delay-line writes (``dline_write``)
-----------------------------------

``wr_valid`` and ``wr_channel`` (0 to 31) mark the sample written at the edge
ending this cycle; W of that channel increments at the same edge. ``full``
comes from the ``sequencer``: ``signed(W - I) >= 126`` from registered values.
``write_slot`` also comes from the ``sequencer``: the registered W[6:0] of
each channel, the slot of its next sample. ``restart`` is the rate tracker's
level for each input, which sets the input's slot marks for frame tags to 0.
``sram_*`` drive port 0 of the eight delay-line SRAMs (one ``csb`` low at a
time, shared address and data). ``dropped_event`` is a pulse an input, in
the cycle of the lost offer or of the dropped write, and ``input_drop`` is
the same pulse one cycle later, registered for the extractor.


Sequencer outputs
-----------------

The SRAM port-1 controls (``dline_csb1``, ``dline_addr1``, ``coef_csb1``,
``coef_addr1``) and the ``tap_*`` signals belong to tap cycle j and are valid
in cycle j (j = 0 is the issue cycle). An SRAM that is not read has ``csb1``
high.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - signal
     - meaning in tap cycle j
   * - ``tap_valid``
     - 1 in every tap cycle
   * - ``tap_first``, ``tap_last``
     - j = 0, j = T-1
   * - ``tap_bank``
     - the channel's group q (delay-line SRAMs q + (8/LANES)*r, r = 0 to LANES-1)
   * - ``tap_parity``
     - I mod LANES: lane l takes the data of SRAM q + (8/LANES)*((I + l) mod LANES)
   * - ``tap_mirror``
     - j >= T/2 (mirrored form)
   * - ``tap_swap``
     - the coefficient crossbar is crossed: lane l takes ``u_coef`` (l+1) mod
       2 (mirrored and p <= 30)
   * - ``tap_below``
     - the last lane takes the word below tap 0 (``{18'd0, coef_below}``) in
       place of its SRAM data (j = T-1, p = 31)
   * - ``tap_fraction``
     - f
   * - ``tap_channel``, ``tap_slip``, ``tap_direct``
     - the sample's channel, slip flag and destination (1 = direct path), as
       at the issue
   * - ``coef_below``
     - registered: the whole 18-bit c of tap 0, phase 0, which the word below
       tap 0 uses as its difference d. The last lane therefore takes an
       18-bit difference, and sign-extends the 14-bit d of every stored word.

``direct_occupancy`` and ``store_occupancy`` (0 to 4) are the registered entry
counts of the destination buffers in ``xfade`` and ``slip_ctrl``.


Engine output
-------------

``out_valid`` is a one-cycle pulse in cycle T+7 after the issue with
``out_channel``, ``out_sample``, ``out_tag``, ``out_slip`` and ``out_direct``.
The destination buffer takes it at the edge ending that cycle.


Playback (``slip_ctrl`` to ``xfade``)
-------------------------------------

A valid/ready stream in request order. ``play_kind``: 0 plain (output
``play_new``), 1 crossfade from ``play_old`` to ``play_new``, 2 fade-in of
``play_new`` from 0. ``play_step`` is k, the set number within the fade.
A transfer happens in each cycle with both valid and ready.


Mode (``xfade``)
----------------

``mode_effective`` is registered and changes at the switch edge (the edge
ending the L-th genlocked tick after the mode write). ``mode_switch[i]`` is a
one-cycle pulse in the first cycle with the new effective mode.
