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

The views of both revisions have been built, the base revision's from a final
layout with the figures of run final-10 and the ECO revision's from run eco-1
(Runs, ECO revision). Neither revision is signed off, and both miss the clock
insertion limit with the same tree (Runs, Clock tree and routing).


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
with at most 0.7 ns of skew.

No port accepts a transfer while the logic behind it is in reset. While
``rst_n`` is low, ``emb_valid``, ``fs_wr_valid`` and ``fs_rq_valid`` are low,
``fs_rd_ready`` is low, and the SDI and ``slip_`` inputs are ignored. While
``reg_rst_n`` is low, ``reg_ack`` is low. Each reset may be asserted alone.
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
     - 10.0
     - chip test controller
   * - ``scan_mode``, ``scan_en``
     - in
     - none
     - static in each mode
     - chip test controller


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


Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``.
The request crosses into the core, and the acknowledge back, through two-flop
synchronisers, while the address and data are held stable by the handshake.
Keep your signals stable until ``reg_ack`` rises, and raise no new request
until it has fallen.

An access that either reset interrupts is neither performed nor acknowledged,
and a request is served only while both domains are out of reset. Your
register master therefore needs a time-out, after which it drops ``reg_req``.
The exact outcome of each case is in the Toulonet-AFS specification,
Register port and resets, and the fields are in the Toulonet-AFS interface,
Registers.


ECO revision
------------

The ECO revision is for the next stepping of the SDI receiver, which delivers
audio packets later and in larger bursts. It adds a 4-bit guard field to
CHANNEL_CONTROL (bits 11:8 of each channel's register, 0x040 to 0x05F). In
the base revision those bits are reserved and read as 0.

In the ECO revision the guard (0 to 15 samples) is added to the channel's
threshold, so a channel becomes ready once its fill reaches threshold plus
guard. The reset value 0 gives exactly the base behaviour. A write that
changes the guard of a running channel resynchronises it and crossfades the
jump, as a threshold change does.

The ECO is made on the frozen layout of the base revision. The SRAMs, clock
tree and power grid do not change, at most 250 cells are added or moved, and
the new flops join existing clock leaves and scan chains. The outline and pins
stay the same, so the ECO revision's views replace the base revision's in
place. The scan chains are longer by the added flops, so generate your scan
patterns from the netlist of the revision that you use.
