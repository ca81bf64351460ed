Spare cells and the metal-only ECO
==================================

Release 1.2 places spare cells in the base after global placement and builds
the ECO revision from them by a change of metal and vias alone. These runs
sized the spare groups, measured the clock tree with them, and brought the
binding, the route of the changed nets and the splice to a layout that adds,
moves and resizes nothing. Slacks are at ss with the flow's extraction unless
marked as global-route estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - run
     - layout
     - what it decided
   * - spares-1
     - release 1.1's RTL, 65 field and 24 dense groups (12 in the south
       band), 2,282 spare cells
     - the placement takes the spares: setup +0.537 ns, hold +0.208 ns at ff
       after routing
   * - cts-trial-3
     - spares-1 and final-24 after the tree, on placement estimates
     - the tree balances the spare flops with the rest (below)
   * - trial-1
     - bindings of the guard change on spares-1, global route and slew
       repair only
     - the south band needs more spares of every type, more buffers and a
       mapping for speed
   * - spares-2
     - 20 larger south-band groups, two diodes a group, 2,939 spare cells
     - setup +0.654 ns; met1 blockages over spare outputs given up
   * - final-23
     - the fix of A9, spares of spares-2
     - setup +0.087 ns in the flow, +0.355 ns by the sign-off (slack,
       clocks and electrical only), hold +0.195 ns
   * - eco-12 to eco-15
     - metal-only ECO on final-23
     - route below met5 detours round the held wiring; the binder must
       time pessimistically and keep drivers near their buffers
   * - final-24
     - the fix of F1, spares of spares-2; release 1.2's base
     - setup +0.453 ns, hold +0.208 ns; clock 2.975 to 3.462 ns at ss
   * - eco-16 to eco-21
     - metal-only ECO on final-24
     - eco-21 closes: nothing added, moved or resized, no DRC or antenna
       fault, setup and hold as the base's

The cell count of the base's sign-off includes the spares. They are 2,939
cells and 97 tie cells, of which 228 are flops, in 97 groups.


Trial bindings and the size of the groups
-----------------------------------------

trial-1 bound the guard patch on spares-1 in three forms of the binder. The
patch's 94 gates, mapped for area onto the spare types, became 146 gates 15
deep. Replacing each buffer that repair inserted with the nearest spare
buffer took 76 buffers, some 600 um from where repair had put them, and left
the change's paths at -3.399 ns on global routes. Binding each gate to the
spare that adds least wire, and splitting nets with spare buffers, took 58
buffers but left 18 nets that no free buffer could split, and the path from
the register port's write data to ``u_csr.threshold_changed`` ran through 20
stages at 14.46 ns against its 12 ns bound. Mapped for speed (171 gates, 11
deep), the change's paths met with +0.645 ns on global routes. The route of
that binding left 25 nets over an antenna ratio and 2 shorts in the south
band.

The trial showed what the spares must hold. About one spare in five
(453 to 597 of about 2,300) has a pin under other nets' met1, so the binder
leaves it out. The change bound 40 to 71 ``nand2``, 20 to 30 each of
``nor2``, ``inv``, ``a21oi`` and ``o21ai``, 15 to 18 ``mux2``, 11 flops with
one ``sdfstp``, and 25 to 60 buffers, nearly all in the south band. spares-2
therefore sets 20 groups of 47 cells there, which hold about twice that, and
gives every group two diodes and each band group four, since antenna repair
on trial-1 took diodes 300 um and more away.

Blockages on met1 were tried in spares-2 to keep the open outputs
reachable. A blockage over each output pin's box left 3,005 violations
after detailed routing, 2,631 of them met1 shorts of the tie nets at the
inputs beside the outputs. A 0.34 um blockage in the middle of the pin's
largest li1 shape still left 1,254 met1 spacing violations. Both were given
up, and the binder's check of met1 over each pin stands instead.


Clock tree with the spare flops
-------------------------------

The spare flops are sinks of ``clk`` from the start, so the tree is built and
balanced with them. The project's clock report on the trees, at ss:

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 34

   * - tree
     - insertion (ns)
     - skew (ns)
     - latest tap
   * - 1.1's netlist, same flow, placement estimates
     - 3.029 to 3.352
     - 0.323
     - ``u_slip_ctrl.hold[2][7]``
   * - spares-1, placement estimates
     - 2.976 to 3.307
     - 0.331
     - ``u_dline_4`` clock pin
   * - final-24, placement estimates (cts-trial-3)
     - 3.105 to 3.414
     - 0.308
     - ``spare_f46_sdfrtp_0``
   * - final-24, extracted wires
     - 2.975 to 3.462
     - 0.486
     - ``u_slip_ctrl.last_tag[24][5]``

The latest tap on final-24 is a register that the fix of F1 added to
``slip_ctrl``. It leaves 0.038 ns of the 3.5 ns insertion limit, against
0.130 ns in release 1.1.


Metal-only ECO on final-23
--------------------------

eco-12 was the first whole run: binding, slew repair with spare buffers, the
changed nets routed below met5 in a session that holds every other net's
wiring, the splice and the final views. It added, moved and resized nothing
and left no DRC or antenna fault, but the extracted wires read 1.26 ns slower
than the global-route estimates on the guard's worst path (-0.880 ns, from
``u_reg_port.access_addr[8]`` to ``u_csr.threshold[4]`` under the 12 ns
bound), with slews of up to 2.67 ns, where a base gate drove a spare buffer
806 um away.

eco-13 timed the global routes with 1.5 times the layers' capacitance and
repaired setup by load isolation, and still read -0.848 ns: one net of 630 um
between its pins took 2,111 um of wire round the held wiring. eco-14 opened
met5 and left two nets over the side-area antenna ratio on met5, where no
bridge can lift a wire. eco-15 kept below met5 with only 10% of each layer in
reserve over the held wiring, and a south-band net of 138 um took 2,750 um
round the coefficient SRAM (-3.086 ns). From these the route opens met5 and
takes any net that breaks an antenna rule there below it again, the global
route keeps 10% in reserve, drivers that are no buffer reach their spare
buffer within 250 um, and the final views hand every changed net that misses
a limit or slows a failing path back to the binding.


Metal-only ECO on final-24
--------------------------

Each run makes up to three attempts of binding, route, splice and final
views. eco-16 timed every path as the base does, but left one slew miss:
the patch reads a rate tracker's step register 1.9 mm away in csr's read
multiplexer. eco-17 read the nearest buffered copy of a base net instead,
which moved 7 inputs, and left a buf_4 driving 0.40 pF of such a net. eco-18
to eco-20 bounded each driver's reach, took buf_8 for the ways over 1 mm and
found, in eco-20, a rate tracker's own load sent behind a chain of buffers
that ran 1 mm the other way. eco-21 split off only the loads round a net's
farthest one and closed in its first attempt:

.. code-block:: text

   eco: 176 spares bound, 70 cells left unread in place, 7 inputs on buffered copies
   eco: 42 spare buffers and 0 spare delay cells for slew, load and hold
   eco: 0 cells added, 0 removed, 0 moved, 0 resized, 11 renamed
   eco: 339 nets touched by the change
   eco route: 1 nets routed again below met5: spare_f11_buf_0_x
   eco route: 0 spare diodes for antennas, 0 nets still break a rule
   eco route: 0 DRC violations
   def_splice: 339 nets spliced into build/eco/flow/eco_6_route.def

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - base (final-24)
     - ECO revision (eco-21)
   * - setup at ss
     - +0.453 ns
     - +0.453 ns
   * - hold at ff
     - +0.208 ns
     - +0.205 ns
   * - worst path that the change left untouched
     - +0.453 ns
     - +0.453 ns (the same path, a MAC lane's ``low_q[32]``)
   * - cells added, removed, moved, resized
     - n/a
     - 0, 0, 0, 0; 11 spare flops renamed to their registers
   * - nets touched, routed differently, routed again untouched
     - n/a
     - 339, 121, 0 (``make eco-compare``)

The guard change's 85 copied gates, mapped for speed, are 165 spare gates:
55 ``nand2``, 29 ``inv``, 23 ``o21ai``, 22 ``a21oi``, 19 ``nor2``, 15
``mux2`` and 2 ``xnor2``. Its 11 registers bound spare flops 10 ``sdfrtp``
and, for ``programmed_threshold[6]``, ``spare_d11_sdfstp_0``. The 70 gates
that the change no longer reads stay in place on their input nets. Spares
used and left, by type and group (dense counts the south band's groups and
the 12 round the sequencer and ``slip_ctrl``):

.. list-table::
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - type
     - dense used
     - dense left
     - field used
     - field left
   * - ``nand2_2``
     - 45
     - 163
     - 10
     - 250
   * - ``nor2_2``
     - 17
     - 151
     - 2
     - 258
   * - ``inv_2``
     - 25
     - 79
     - 4
     - 126
   * - ``a21oi_2``
     - 16
     - 88
     - 6
     - 124
   * - ``o21ai_2``
     - 18
     - 86
     - 5
     - 125
   * - ``mux2_2``
     - 14
     - 90
     - 1
     - 129
   * - ``xnor2_2``
     - 2
     - 62
     - 0
     - 130
   * - ``buf_4``
     - 24
     - 168
     - 18
     - 112
   * - ``buf_8``
     - 0
     - 32
     - 0
     - 0
   * - ``sdfrtp``
     - 10
     - 56
     - 0
     - 130
   * - ``sdfstp_1``
     - 1
     - 31
     - 0
     - 0
   * - ``dlygate4sd3_1``
     - 0
     - 32
     - 0
     - 65
   * - ``diode_2``
     - 0
     - 104
     - 0
     - 130

The counts left include the 519 spares whose pins other nets' met1 covered
in eco-21's binding, which a later binding leaves out as well.

The equivalence of eco-21 was proved in both steps (``make equiv-eco``): the
ECO's synthesized netlist against the patched RTL, and the routed netlist,
without its 217 unused spare flops, against that netlist register by
register. Run on eco-12 with the unused spares left in, the second proof
stopped with exit 2 (109 points resting on registers without partner).
The sign-off's frozen check on eco-21 kept the ports, pins, outline, clock
tree and base layers, with the 11 bound flops' old and new names excepted,
and counted 306 changes of li1: the new and removed contacts from met1 to
cell pins, whose li1 pads lie on the pins (see the mask comparison of
signoff-11).

Not run: a second change bound to the spares that this one left, and a
binding of the guard change on the sequencer's or ``slip_ctrl``'s groups.


Keeping the spares' names
-------------------------

Up to eco-21 the binding renamed each bound spare flop to its register. The
sign-off's frozen check compares the layout with the base by instance name,
so it counted each of the 11 renamed flops as one cell removed and one added
(``cells_added`` 11, ``cells_removed`` 11), though none moved or changed
master. In eco-22 every spare keeps its own name, and the binding writes the
bound flops with their registers, masters and places to
``build/eco/flow/eco_bound_flops.txt`` (``spare_d09_sdfrtp_1`` holds
``u_csr.guard[0]``, for example). The checks that pair registers by name read
that map: the register-by-register proof of ``make equiv-eco`` takes a copy
of the routed netlist with the bound flops under their registers' names, and
``make eco-verify`` renames them in its own reading. When the route of an
attempt does not close, the bound flops are left off the list of spares to
avoid, as the renamed flops were.

The binding chose the same spares and made the same routes as in eco-21.
With the 11 names mapped back, the final DEF holds the same 677,859
statements, and the netlist, the timing report and the chain lengths are the
same. The GDS has the same shapes and cell references, and differs only in
the name property of the 11 flop references. ``make eco-gds`` printed:

.. code-block:: text

   eco: 176 spares bound, 70 cells left unread in place, 7 inputs on buffered copies
   eco: 42 spare buffers and 0 spare delay cells for slew, load and hold
   eco: 0 cells added, 0 removed, 0 moved, 0 resized, 0 renamed
   eco: 339 nets touched by the change
   eco route: 0 DRC violations
   def_splice: 339 nets spliced into build/eco/flow/eco_6_route.def
   worst slack max 0.453|worst slack max 0.453
   worst hold slack ff 0.208|worst hold slack ff 0.205

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - eco-21
     - eco-22
   * - sign-off ``cells_added``, ``cells_removed``
     - 11, 11
     - 0, 0
   * - sign-off ``cells_moved``, ``cells_resized``
     - 0, 0
     - 0, 0
   * - sign-off ``nets_rerouted``
     - not recorded
     - 350
   * - frozen check, changes of li1 (open, a fault of the tool)
     - 306
     - 306
   * - ``make eco-compare``: added, removed, moved, resized, renamed
     - 0, 0, 0, 0, 11
     - 0, 0, 0, 0, 0
   * - setup at ss, hold at ff
     - +0.453 ns, +0.205 ns
     - +0.453 ns, +0.205 ns

The frozen check's list of excepted names lost ``spare_*_sdfstp_*``, which
matched no change any more. The names of the guard and threshold nets and of
the removed spare output nets still match 17 changes of li1, the contacts
from met1 to the bound flops' pins, and stay with a new reason.

Checks run on eco-22, each with its result:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - result
   * - ``make eco-compare``
     - PASS, 0 cells added, removed, moved, resized or renamed, 121 nets
       routed differently, none untouched routed again
   * - ``make eco-verify``
     - PASS over 262,144 random patterns, with the 11 flops renamed from the
       map
   * - ``make equiv-eco`` (4 threads)
     - PASS in both steps, the second in 6 s
   * - ``make eco-untouched``
     - PASS, worst untouched path +0.453 ns in both revisions
   * - ``make scan-flush`` on the ECO netlist with its traced lengths
     - PASS, 10,162 flops in 8 chains
   * - ``make xcheck-netlist`` on the ECO netlist
     - PASS, 0 unknown samples in 78,836 cycles
   * - sign-off, ``--only frozen,equiv,rtl,structure,crossings``
     - structure, crossings, equiv and rtl PASS, frozen OPEN (li1 only).
       rtl rests on random cycles for 243 of its 30,528 points, as its note
       says

The map matters to the project's own checks. Without it, ``make eco-verify``
failed: 11 registers were missing from the routed netlist and 11 register
inputs differed. Run by hand without the map, the register-by-register proof
still passed, because the checker paired the 11 flops by its own search, but
it took 98 s against 6 s. With two registers swapped in the map, the proof
stopped undecided (exit 2), since the swapped pair could not be matched. The
copying script fails on a map entry that names no cell and on an empty map.

The whole sign-off of the ECO revision was then run on eco-22 alone
(signoff-12 in ``runs/signoff.rst``), with every check of the
configuration. Not run on eco-22: ``make signoff`` from an empty build,
``make gds-compare``, ``make clock-report-eco``, ``make margin-report-eco``,
``make floorplan-check-eco`` and ``make handoff``. The timing report and the
GDS shapes are the same as eco-21's.

eco-23: the guard change on final-30
------------------------------------

The ECO stage at ``7f7fa72`` (the flow and ECO scripts of ``310dbfc``) was run
with ``make eco-gds`` on final-30, the base layout of the functional mends,
rebuilt from an empty build folder. It does not close. Each of its three
attempts ended with 3 DRC violations after detailed routing (16 rounds in the
first, 24 in the others) and no spare under them, so the stage failed and
wrote no ECO layout:

* attempt 1: the violations name the changed net ``net811``, a net of 16
  loads that the binding touched for one spare's input, where its new wiring
  meets held wiring at a base gate's pin. It was handed back to be split.
* attempts 2 and 3: with ``net811`` split behind a spare buffer, the
  violations move to the split's net ``spare_d20_buf_4_x`` at the same
  place, and handing it back again gives the same result.

A trial of the route script that, where no spare lies under a violation,
leaves out the spares that read the violating changed nets (so that the
binding takes another copy of the signal) was run in the same way. It found
no such spare reader on those nets, left nothing out, and ended with the
same 3 violations; the trial was not kept. The ECO revision of the mended
RTL is therefore open: no ECO layout, and no sign-off of it, exists at this
commit. What was not tried: a binding that moves the guard's far input to
another buffered copy of its source net, and a route of the three violating
nets with the held base wiring of the neighbouring pin released.


eco-24: the guard change on final-32
------------------------------------

``make eco-gds`` on final-32 (the base with the slew repair on routed wires,
``79d2f26``) no longer met the DRC fault of eco-23: each attempt's route
closed or left one violation. Its three attempts failed on timing and load
instead. The first read -0.422 ns and the others -0.395 ns, on the
sequencer's ``eligible_q`` paths from ``u_csr.threshold``:

.. code-block:: text

   rebuffer31984/Y (sky130_fd_sc_hd__inv_2)      0.359    6.135
   spare_f36_buf_1/X (sky130_fd_sc_hd__buf_4)     0.404    6.539
   spare_f36_buf_0/X (sky130_fd_sc_hd__buf_4)     0.436    6.976
   _061352_/Y (sky130_fd_sc_hd__nor2_1)           0.388    7.364
   ...
   u_sequencer.g_channel[20].eligible_q$_DFF_PP0_/D  slack -0.395

The binding's load isolation had handled the threshold net twice: a first
path kept ``_054187_`` on the net and handed the 9 other loads to
``spare_f36_buf_1``, and a second kept ``_071643_`` on that buffer's net and
handed 8 loads on to ``spare_f36_buf_0``. ``_061352_``, on a third path, was
left behind both buffers. Isolation now hands on only the loads whose setup
slack exceeds the margin (0.3 ns) by a buffer stage (0.5 ns). A net that
misses a slew or load limit with no spare buffer on the way from its driver
to its loads, which the final views handed back in every attempt
(``_009332_``, an ``inv_1`` of csr's read decoding at 0.12 pF of 0.12), now
takes a ``buf_4`` within 60 um of its driver for its loads with slack to
spare.

With both changes the worst path read +0.121, +0.095 and +0.085 ns in the
three attempts, and each attempt handed back one or two other nets whose load
reached its limit by under 0.01 pF on the extracted wires
(``g_rate[1].u_rate_track.step[8]`` and ``_009332_``, then
``u_reg_port.access_wdata[1]``, then ``eco_map_net_25``). The stage now makes
up to five attempts. The fourth left one DRC violation over a spare, and the
fifth closed:

.. code-block:: text

   eco: 282 spares bound, 124 cells left unread in place, 9 inputs on buffered copies
   eco: 61 spare buffers and 0 spare delay cells for slew, load and hold
   eco: 0 cells added, 0 removed, 0 moved, 0 resized, 0 renamed
   eco: 544 nets touched by the change
   eco route: 0 DRC violations
   worst slack max 0.497|worst slack max 0.105
   worst hold slack ff 0.208|worst hold slack ff 0.208

``signoff run signoff/afs_eco.toml --only slack,electrical,clocks,frozen``
on the result passed slack (setup +0.294 ns, hold +0.205 ns), electrical and
clocks, and left frozen open on its li1 item alone, now with 496 contacts
counted against 306 in eco-22. The guard change is larger on the mended RTL:
282 spares bound against 176 on final-24. Setup in the ECO revision is
0.22 ns below the base's at the sign-off, on the guard's own paths.


eco-25 to eco-28: the guard change with the trunk kept clear, and on final-34
-----------------------------------------------------------------------------

eco-25 is ``make eco-gds`` on final-32 with the ECO route's clock trunk held a
spacing wider (runs/clock_tree.rst, ECO coupling). It closed in its second
attempt at 2.844 to 3.524 ns of clock insertion at ss, against eco-24's 2.853
to 3.538 ns. eco-26 added copies of the trunk on the layers above and below
and left five antenna faults on changed nets in all five attempts.

final-34 is the base laid out again on the mended read side of the frame
store, and final-36 the base that the flow now gives (runs/clock_tree.rst).
The guard change did not close on either:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - ECO route
     - result
   * - eco-27
     - trunk held a spacing wider (the flow's)
     - five attempts, worst setup -2.42, -1.91, -1.96, -3.50 and -3.50 ns at
       the guard's ``u_sequencer.g_channel[*].eligible_q`` endpoints;
       610 spares barred by the base's met1 wiring (553 on final-32),
       251 bound
   * - eco-28
     - eco-24's route, without the wider trunk
     - first two attempts -2.13 and -2.38 ns on the same endpoints; stopped
       in the third
   * - eco-29, on final-36
     - trunk held a spacing wider (the flow's)
     - five attempts, worst setup -0.75, -1.53, -2.01, -1.96 and -1.73 ns on
       the same endpoints; 610 spares barred

In eco-27's last attempt the spare buffer ``spare_d09_buf_1`` (buf_4, at
1,460 by 92 um) drove 0.57 pF towards the sequencer, with a 2.42 ns slew
against the limit of 1.5 ns. So on these bases the binding reaches the guard's
inputs only through far spares, whatever the trunk rule. What was not tried:
a spare plan denser round the sequencer, which is a new base layout, and a
binding that gives the guard's inputs buffered copies of their sources
nearer the sequencer. No ECO revision exists at this commit, and the ECO
revision's row in ``signoff/pending`` says so.


eco-30 to eco-32: the level kept apart from the written threshold
-----------------------------------------------------------------

eco-30 is the guard change on final-37 with the change compare taken from a
copy of the level (``u_csr.threshold_copy``, seven more spare flops), so that
it adds no load to the level's nets. It still missed setup in all five
attempts (-1.05, -0.84, -2.64, -3.45 and -3.38 ns), at the same
``eligible_q`` endpoints. The path of the last attempt shows why:

.. code-block:: text

   u_csr.threshold[3]$_DFFE_PP0P_/Q (sdfrtp_2)    0.899    4.174
   _055109_/Y (inv_12)                            0.323    4.771
   spare_d07_buf_6/X (buf_8)                      0.370    5.162
   spare_d14_buf_6/X (buf_8)                      0.231    5.402
   spare_d16_buf_6/X (buf_8)                      0.478    5.881
   spare_f14_buf_1/X (buf_4)                      1.257    7.172
   spare_f29_buf_1/X (buf_4)                      1.422    8.656
   _055110_/X (buf_6)                             0.963    9.684
   ...
   u_sequencer.g_channel[31].eligible_q$_DFF_PP0_/D          slack -3.376

The read-back's gates, which the change rewires from the level to the new
``programmed_threshold``, hung on the level's buffer tree. Their nets counted
as changed, so they were routed again and repaired through five far spare
buffers ahead of the base's buffer ``_055110_``.

From ``bcab669`` the base keeps the written threshold in a register of its
own (``u_csr.programmed_threshold``), which the read-back and the change
compare read. The guard change then rewires only the level's D pins, and the
nets from the level to the 32 ready compares are not touched:

.. code-block:: text

   eco_diff: 12 register and macro inputs changed, 0 of them on their own gates with rewired operands
   eco_diff: 11 new flops, 106 copied gates, 12 rewired pins, 65 gates and 0 diodes swept

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - run
     - base
     - result
   * - eco-30
     - final-37
     - five attempts, -0.84 to -3.45 ns at ``eligible_q``; not kept
   * - eco-31
     - final-39
     - closed in its second attempt: 209 spares bound, 47 spare buffers for
       slew and load, 405 nets touched, 0 cells added, removed, moved or
       resized; setup +0.472 ns (base +0.596 ns), hold +0.206 ns at ff;
       clock insertion 2.876 to 3.457 ns at ss
   * - eco-32
     - final-41
     - the same two attempts, and a final DEF equal to eco-31's
