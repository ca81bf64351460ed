Toulonet-AFS implementation
===========================

Toulonet-AFS is hardened as one flat block in sky130hd, with about 55,000
standard cells (54,915 in synthesis, specification, Size) and ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` SRAMs, closed at
81 MHz. Audio enters from the SDI receivers on the west side, goes through the
delay lines and the engine in the middle, is stored in and read back from the
frame store to the north, and leaves for the re-embedder on the east side. The
floorplan follows that flow.

Every figure on this page is a design budget or a calculation, not a
measurement. The SRAM has a typical view only (tt, 1.80 V, 25 C). Its timing
is derated by 10% at the other corners, and every figure that rests on that
view is marked as an estimate. Measured figures are recorded with the run that
made them.


Floorplan
---------

Regions
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - region
     - contents
     - reason
   * - west strip, about 0.4 mm
     - ``sdi_extract`` 0 (north half) and 1 (south half), ``rate_track``
     - The SDI pins are on the west edge, and the samples go east into the
       delay lines.
   * - west column
     - ``u_dline_0`` to ``u_dline_3``, stacked
     - Port 0 faces the extractors and port 1 faces the engine.
   * - centre column
     - ``u_coef_0`` and ``u_coef_1`` at the south, ``sequencer``,
       ``mac_lane`` and ``engine`` between the delay-line columns
     - Every lane reads one SRAM of each bank pair in every cycle, so the
       lanes sit midway between the pairs. The coefficient SRAMs serve both
       lanes and take their loads from the register port in the south band.
   * - east column
     - ``u_dline_4`` to ``u_dline_7``, mirrored
     - As the west column, with port 1 facing west.
   * - north band, about 0.3 mm
     - ``slip_ctrl``, ``fs_`` and ``slip_`` pins
     - The frame synchronizer is north of the block.
   * - east strip, about 0.32 mm
     - ``xfade``, ``emb_`` pins
     - The re-embedder is east of the block. At 0.2 mm the strip could not
       carry the crossfader's wiring (see Placement).
   * - south band
     - ``reg_port``, ``csr``, register and scan pins, ``clk`` at the
       southwest corner
     - The register port and the clock enter from the south.

Macros
~~~~~~

A channel's samples alternate between the two SRAMs of its bank pair,
``u_dline_q`` and ``u_dline_(q+4)``, and the two lanes read both in the same
cycle. The pairs are therefore placed at the same height in the west and east
columns, so both halves of a read travel the same distance to the lanes.

The SRAM has most of its port-1 address pins and its port-1 chip select on
one side edge, ``dout1`` and ``clk1`` on the top edge, and its port-0 pins on
the other side edge and the bottom edge. In the west column port 1 faces east
(R0), and the east column is its mirror image (MY), so port 1 faces west. Up
each column the SRAMs alternate with their vertical flip (R0 and MX in the
west, MY and R180 in the east), so that facing ``dout1`` edges share one
channel. Starting with R0 at the bottom, a column of four has two read
channels, which carry the read buses toward the lanes, and a middle channel
for the write path. Every channel keeps room for a row of pin drivers (see
SRAM pins).

Placement room was kept beside the sequencer for the cells of the ECO
revision. The guard's logic landed in ``csr`` instead, in the south band, and
its cells were placed in the free sites next to their loads there (Runs, ECO
revision).

The floorplan script finds the SRAMs by query and derives their places from
these rules. The pins were placed by these rules up to release 1.0, the last
time beside their logic after global placement, and are frozen since: the
floorplan now builds each signal pin from a table of 1.0's layout
(``flow/pins.txt``, written by ``scripts/pin_table.py``), and placement
moves each port buffer beside its pin before the first repair.


Outline
~~~~~~~

Utilization is the standard-cell area plus the SRAM area, divided by the core
area. The cell area is that of the netlist at floorplan after scan flops are
substituted, before tap cells, clock tree and repair buffers are added. The
outline was computed from this figure at a target of 46% and an aspect ratio
of 1.3::

    core area = (cell area + SRAM area) / 0.46
    width     = sqrt(1.3 * core area)
    height    = core area / width

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - item
     - value
     - basis
   * - SRAM area
     - 2.845 mm2
     - 10 x 683.1 um x 416.54 um (LEF)
   * - cell area after scan
     - 0.599 mm2
     - 598,537 um2, netlist of the RTL freeze (``e047a1d``)
   * - core area
     - 7.484 mm2
     - (0.599 + 2.845) / 0.46, rounded to rows and sites
   * - width x height
     - 3119.72 um x 2399.04 um
     - 1.300:1

The outline was fixed at RTL freeze (specification, RTL freeze), from the
netlist of that time after scan substitution. Later RTL keeps it, so the
utilization grows with the netlist. The floorplan check in CI holds the core
to 3119.72 um x 2399.04 um and prints the utilization of the current netlist.
The functional mends after release 1.2 bring it to 46.72% (651,200 um2 of
cells, final-32).

At this size the west strip and the two delay-line columns take
0.4 + 2 x 0.683 = 1.77 mm of the width, which leaves about 1.30 mm for the
centre column and the east strip. With a 0.32 mm east strip the delay-line
columns stand about 1.0 mm apart. Two coefficient SRAMs side by side would
need 1.37 mm, so they are stacked (0.83 mm high). A column of four delay-line
SRAMs is 1.67 mm high, which leaves about 0.39 mm of the height for the
channels and the south band once the north band is taken. The three channels
between stacked SRAMs are 0.1 mm high each, so the south band keeps about
0.12 mm.


Placement
~~~~~~~~~

Each unit's registers are anchored at their place from the data flow in a
region that holds them at about 25% density. The placer keeps every cell that
is not a member out of a region, and the synthesized logic carries no unit
name, so after the first global placement each unit's logic stands in a ring
round its region. Global routing overflowed along these rings by up to nine
times the tracks. Each region is therefore grown by 120 um on every side after
the first placement, takes in the cells that stand in that margin, and the
second placement spreads logic and registers together. The regions are then
dropped, because repair and clock buffers join no region and legalizing would
push them out of one. Releasing the regions altogether also cleared the
congestion, but the registers then drifted apart and the clock tree grew by
about 0.3 ns (Runs, Clock tree and routing).


Clocking
--------

``clk`` enters at the southwest corner from the chip's genlocked synthesizer.
The engine is in the middle of the core, about 2.7 mm of wire from the corner
(half the width plus half the height), and the farthest flops, at the
northwest and northeast corners, are as far again from the engine, about
5.4 mm in all.

The tree is designed rather than left to stock settings. A trunk of
``clkbuf_16`` buffers, about one every millimetre, runs on met4 and met5 at
double width and spacing from the corner to the middle of the engine. There it
splits into north-west, north-east and south branches. Clock gates
(``clock_gate``) sit only at the leaves, one level deep, each followed by its
leaf buffers.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - part, slow corner
     - budget (ns)
   * - trunk to the split
     - 1.2
   * - branches
     - 1.2
   * - clock gate and leaf buffer
     - 0.8
   * - insertion delay
     - about 3.2
   * - limit
     - 3.5
   * - skew limit
     - 0.7

The SRAM clock pins are balanced to the mean arrival at the sequencer's flops.
The issue loop runs from those flops to the SRAM address pins in one cycle,
and the read data returns to the lane registers beside them in one cycle, so
any skew between the SRAM pins and the centre column comes straight off both
paths.

The clock-tree stage builds the tree on the placed design. The trunk and
branches are ``clkinv_16`` stages up to 2 mm apart, because at the slow
corner an inverter stage costs about half a buffer stage. A ``clkbuf_16``
beside the port drives a short first segment to the first inverter, so that
the split point gets the true clock through two inverters and each branch
start inverts it once more, as the taps need. The far loads of the split net
are shared by two copies of its driver. The lane clock gate is copied into
leaf gates of at most 24 registers, each with one ``clkbuf_16`` beside it that
drives its registers, and a branch node drives up to eight gates. The tree
builder adds two or three levels below each register tap of at most 2,000
pins, and ``clkbuf_16`` cells ahead of whole branches and then of taps bring
every register tap to within 0.3 ns of the latest and the SRAM clock pins to
the sequencer's mean. Timing repair follows, with port budgets from the built
tree.

The project's clock report measures insertion delay and skew over every
register and SRAM clock pin at ss, tt and ff, on placement estimates after the
tree and on extracted wires after routing, and fails on either limit. The
routed layout meets both at ss, with 0.02 ns to spare on insertion delay
(Runs, Core clock tree).

``reg_clk`` serves only ``reg_port``. The 48 kHz tick is an enable, and the
block has no generated clock.


Timing budgets
--------------

Issue loop
~~~~~~~~~~

In a sample's last-tap cycle the sequencer picks the next channel and drives
its first-tap addresses to SRAMs up to about 1 mm apart, which capture them at
the next edge. The loop takes no exception and no multicycle path. It is kept
short because each channel's readiness and first-tap address are registered
from next-state values, so only the arbiter, a 32-way one-hot select and the
wire remain in it.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step, slow corner
     - ns
   * - clock to output of the sequencer flops
     - 0.7
   * - round-robin arbiter
     - 1.8
   * - 32-way one-hot select of the first-tap address
     - 1.3
   * - wire (about 1 mm) and pin drivers
     - 1.5
   * - SRAM address setup (estimate)
     - 0.12
   * - sum
     - 5.42
   * - with the 5% late derate on cells and wire
     - 5.69

The budget carries about 5.8 ns for the loop. The time available for it is
derived below.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - ns
   * - period of ``clk``
     - 12.345
   * - setup uncertainty (3%)
     - -0.37
   * - skew limit
     - -0.7
   * - OCV, 5% of the 3.5 ns insertion limit
     - -0.175
   * - available
     - 11.10

The loop therefore keeps about 5.3 ns of margin in the budget.

SRAM read
~~~~~~~~~

Read data leaves ``dout1`` after the falling edge of the SRAM clock and is
registered in the lane at the next rising edge.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item, slow corner
     - ns
   * - falling edge at the SRAM (half period, 50% duty cycle)
     - 6.17
   * - clock to ``dout1`` (0.53 typical at 27.6 fF, +10%, estimate)
     - 0.58
   * - data at ``dout1``
     - 6.75
   * - capture edge after uncertainty, skew and OCV (as above)
     - 11.10
   * - setup of the lane's input register (slow-corner library)
     - about 0.25
   * - left for wire, buffers and the lane crossbar (estimate)
     - about 4.1

About 4.1 ns is enough for about 2 mm of buffered wire with the crossbar,
which covers the 0.6 to 2 mm from the delay-line SRAMs to the lanes.

SRAM pins
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - pins
     - limit (typical view, estimate)
     - what meets it
   * - ``addr0``, ``addr1``, ``wmask0``
     - 0.04 ns transition, 6.9 fF pin
     - an ``inv_16``-class inverter within about 60 um of the pin. No buffer
       meets it at the slow corner, even without wire.
   * - ``dout1``
     - 27.6 fF load
     - about 150 um of wire, then a buffer

Each SRAM has 22 such address and mask pins and 32 ``dout1`` pins, and each
of them needs a cell beside it. The floorplan script places a driver or buffer next
to every such pin, and each channel beside an SRAM keeps room for a row of
them. Chip select and write enable get a buffer beside the pin as well
(Routing). No cell meets the 0.04 ns limit at the slow corner, so the address
and mask pins are exempted from it with that reason and held to the
constraints' limit instead (Routing).


Scan ports
~~~~~~~~~~

The scan ports are timed in both modes, and their budgets count from the
mean clock arrival, as for every other port. A budget here is the delay
outside the block.

.. list-table::
   :header-rows: 1
   :widths: 18 14 12 56

   * - ports
     - ``func`` (ns)
     - ``shift`` (ns)
     - in the functional mode
   * - ``scan_in[7:0]``
     - 3.1
     - 10.0
     - ``scan_en`` is held at 0, so no flop takes the data of ``scan_in``.
       The equivalence runs, which hold ``scan_en`` at 0, prove that it
       reaches no register.
   * - ``scan_out[7:0]``
     - 3.1
     - 10.0
     - The chip passes ``scan_out`` to the tester only in scan mode.

Neither port has a functional budget of its own, so each keeps the share of
the cycle that the shift mode leaves outside the block, 10 of 40 ns or a
quarter, which is 3.1 ns of the 12.345 ns cycle. The ports then stay timed
without a timing exception. A whole cycle (0 ns) was tried first and the
sign-off's constraint check refused it, because a budget of 0 ns from the
mean clock arrival leaves the outside no time. A false path would need a
proof that the port's data is never used, and nothing in the block proves
that for ``scan_out``. Before release 1.1 the functional mode held these
ports to the 10 ns shift budget. That budget had no source in the chip, and
its paths were the worst setup paths of the layout and stopped the routed
repair (Runs, Whole sign-off runs, signoff-budget).


Routing
-------

Signals are routed on met1 to met5 and the clock tree on met3 to met5, its
trunk and branches on met4 and met5. Global routing keeps 30% of the met1 and
met2 tracks and 20% of the others in reserve for the detailed router. Timing
is repaired after the tree, after global routing and on the extracted wires
after detailed routing. Hold repair works at every corner at once. Both modes are timed at ss and ff
in every stage, because the shift mode's reset and register-port clock take
paths that the functional mode does not have. Repair keeps 0.3 ns of setup
and 0.2 ns of hold slack in hand, because the sign-off's timer read the
routed paths up to 0.32 ns and 0.18 ns tighter than the layout tool's
(Runs, Clock tree and routing).

The SRAM's LEF has no antenna values, so the layout is made with a copy that
gives each SRAM input a gate area of 0.06 um2, and antenna repair keeps 30%
below the allowed ratios. A net that reaches an SRAM pin over the SRAM on met5
cannot be protected there, because no row lies under it. Chip select and
write enable therefore have a buffer beside the pin, like the address pins.

The SRAM view limits the address and mask pins to 0.04 ns of transition,
which no cell meets at the slow corner (SRAM pins). Those pins are listed as
macro pins in the sign-off configuration, with that reason, and are held to the
constraints' design-wide limit of 1.5 ns, the slow cell library's own default.
The layout reads a copy of the SRAM view without the 0.04 ns limit, so that
repair does not spend cells on it. The inverter beside each pin gives at most
0.07 ns at ss, 0.05 ns at tt and 0.03 ns at ff on the routed layout
(final-3). The SRAM's setup and hold tables do not vary with transition.


Power grid
----------

The grid is met1 rails under met4 and met5 straps. The SRAM supplies
(``vccd1``, ``vssd1``) are joined to ``VPWR`` and ``VGND``. The chip's met5
straps continue across the block, so the block is fed at the ends of its met5
straps on the west and east edges of the outline, not along their length.

Static drop must stay within 3% of the supply on each rail, with each SRAM
counted at 6 mW. The straps are 1.6 um wide on met5 at a pitch of about
180 um or less. The sizing for met5 alone, as an estimate:

* A strap across the estimated width has 0.0285 ohm/sq (met5) x 3066 um /
  1.6 um, about 55 ohm.
* Fed at both ends and loaded evenly with a current I, it drops 55 ohm x I / 8
  at its middle, so 3% of 1.60 V (48 mV) allows about 7.0 mA a strap.
* At 180 um pitch there are 13 straps of each net over the 2.36 mm height,
  which carry about 92 mA a rail, or about 147 mW at 1.60 V. The ten SRAMs
  take 60 mW of that.

The met4 straps, vias and met1 rails take their own share of the drop, and the
sign-off's IR analysis with the activity of the sustained-workload bench run
decides the final pitch.

In a hierarchy the IR-drop limit is shared between the levels, because their
drops add. This block may use the whole 3% only if the chip grants it that
share, and a smaller share shortens the pitch in proportion.


Scan
----

Synthesis substitutes muxed-D scan flops. Eight chains are stitched by
location after global placement, so each chain follows the placement. No
chain ends on a synchroniser's first stage, because that flop must drive only
the second stage. Each chain ends on a flop with an asynchronous clear or
preset, because its scan output is a functional output too and must be known
after reset in functional mode.

``scan_mode`` puts the register-port domain on ``clk`` through ``clock_mux``,
forces every ``clock_gate`` on and passes the resets straight through their
``reset_sync``. Shift mode therefore has one clock, ``clk`` at 25 MHz.


Spare cells
-----------

From release 1.2 the base carries spare cells, so that the ECO revision and
every later fix can be made by a change of met1 to met5 and their vias alone
(Toulonet-AFS integration notes, Spare cells and later fixes). Spare cells are
placed after the first global placement and are counted apart from the
design's size.

.. list-table::
   :header-rows: 1
   :widths: 16 12 44 28

   * - group
     - count
     - cells in each group
     - place
   * - field
     - 65
     - 2 ``sdfrtp_1``, 4 ``nand2_2``, 4 ``nor2_2``, 2 ``inv_2``, 2 ``mux2_2``,
       2 ``xnor2_2``, 2 ``a21oi_2``, 2 ``o21ai_2``, 2 ``buf_4``,
       1 ``dlygate4sd3_1``, 2 ``diode_2`` and a ``conb_1`` that ties them
       (26 cells)
     - a 300 um grid over the core; a point that an SRAM covers moves up to
       140 um to the nearest free place, and is dropped where another group
       stands within half a pitch
   * - south band
     - 20
     - 2 ``sdfrtp_1``, 1 ``sdfstp_1``, 8 ``nand2_2``, 6 ``nor2_2``,
       4 ``inv_2``, 4 ``mux2_2``, 2 ``xnor2_2``, 4 ``a21oi_2``,
       4 ``o21ai_2``, 6 ``buf_4``, 1 ``buf_8``, 1 ``dlygate4sd3_1``,
       4 ``diode_2`` and the tie (48 cells)
     - two rows, at y = 50 and 100 um and x = 1225 to 1675 um in 50 um
       steps, below the coefficient SRAM round ``csr`` and ``reg_port``
   * - dense
     - 12
     - the field group's cells and 1 ``sdfstp_1``, 4 more ``buf_4`` and a
       ``buf_8`` (32 cells)
     - 50 to 100 um apart round the sequencer (8) and ``slip_ctrl`` (4)

That is 2,939 spare cells and 97 ties, 228 of them flops. Spare gates have
their inputs on their group's tie net, their outputs open, and
``dont_touch``. Spare flops are clocked by ungated ``clk`` and take the core
reset, hold D low and are stitched into the scan chains, so that a change
needs no clock-tree or chain edit and the tree is balanced with them as sinks.
Two flops in the south-band groups nearest ``reg_port`` are on the register
port's clock and reset instead, and carry ``port`` in their names. Flops are
not ``dont_touch``, because the tree builder must connect them, and
placement's repair resized 25 of them to ``sdfrtp_2``.

The change of a fix lands mostly round ``csr`` and ``reg_port``, where the
control registers are. The south band holds it below the coefficient SRAM,
so the band's groups are sized from a trial binding of the guard change on a
placement with the first plan's groups (spares-1 and trial-1 in Runs,
Spare cells), with its global route and slew repair, plus the same again for
a second change:

* The guard change, mapped for speed onto the spare gate types, binds 11
  flops (one of them an ``sdfstp``) and 171 to 192 gates, 38 to 71 of them
  ``nand2``, and took 25 to 60 spare buffers for slew, load and setup.
* About one spare in five has a pin under other nets' met1 in the routed
  base, so the binding leaves it out. A met1 blockage over the open outputs,
  tried against that, broke the met1 spacing of the tie nets at the inputs
  beside them.
* Antenna repair on the trial took spare diodes 300 um and more away, so
  every group holds two diodes and each band group four.

A field group lies within 150 um of every point of the standard-cell area in
x and in y, so a gate bound at the farthest usable field spare stands up to
300 um from where it belongs and drives up to 300 um more wire, about 45 fF
at ss. By the slow Liberty that adds 0.27 ns to a ``nand2_2`` stage, about
0.6 ns to the rising output of a ``nor2_2``, ``o21ai_2`` or ``a21oi_2``, and
0.15 ns to a ``buf_4``, so a path of the change that takes three such spares
loses up to about 1.8 ns. A gate bound in a south-band group stands within
50 um of its place and loses under 0.1 ns.

The spares add 0.24 points of utilization. The clock tree with the spare
flops as sinks was measured before routing (cts-trial-3 in Runs, Spare
cells): insertion at ss on placement estimates 2.976 to 3.307 ns, against
3.029 to 3.352 ns for release 1.1's netlist laid out the same way, with the
latest tap at an SRAM clock pin instead of a ``slip_ctrl`` register.


Modes and corners
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 38 20 30

   * - mode
     - clocks
     - case analysis
     - checks
   * - ``func``
     - ``clk`` 12.345 ns, ``reg_clk`` 20 ns, asynchronous to each other
     - ``scan_mode`` 0, ``scan_en`` 0
     - setup at ss, 1.60 V, 100 C with OCV, and hold there and at ff,
       1.95 V, -40 C
   * - ``shift``
     - ``clk`` 40 ns (25 MHz), also driving the register-port domain
     - ``scan_mode`` 1, ``scan_en`` 1
     - as ``func``

Setup uncertainty is 3% of each period (0.37 ns on ``clk``, 0.6 ns on
``reg_clk``, 1.2 ns in shift), and hold uncertainty is 0.05 ns. OCV is 5% at
sign-off, with extracted parasitics.

Port delays count from the mean arrival of the clock at the block's
registers, not from the clock pin, because the chip's clock tree is balanced
to those registers. The budgets are listed in the Toulonet-AFS integration
notes, Port budgets.
