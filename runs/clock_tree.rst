Core clock tree
===============

These runs redesign the core clock tree so that its insertion delay at ss
comes within 3.5 ns. Every figure is from the project's clock report, the
late arrival of the rising clock over every register and SRAM clock pin of
``clk`` at ss, 1.60 V, 100 C with 5% OCV, on placement estimates after the
tree stage and on extracted wires after routing. All runs use the placement
of final-10's RTL (54,550 cells, 9,780 register and 20 SRAM clock pins). A
trial was judged at the tree stage against 3.3 ns, which leaves 0.2 ns for
routing. Every routed trial met it but cts-7 (3.317 ns), which was routed to
compare the two trunk layouts.

Starting point
--------------

final-10 read 3.67 to 4.06 ns at ss on extracted wires. The unchanged tree
script on the current placement (cts-3) gives this on placement estimates:

.. code-block:: text

   corner     min_ns     max_ns    skew_ns  sequencer    sram_mean   sram_off
   ss          3.523      3.846      0.323      3.675        3.616     -0.059
   clock report: ss latest at u_engine.tag_q[0]$_DFFE_PP0P_/CLK

The latest pin is behind a leaf clock gate. Its path at ss on placement
estimates of cts-3, and the same trunk stages on the extracted wires of
tree-5, the unchanged script routed:

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 12 16 11 11

   * - stage
     - cell
     - input slew (ns)
     - load (pF)
     - wire
     - delay, estimate (ns)
     - delay, extracted (ns)
   * - ``clk`` port
     - ``buf_2`` model
     - 0
     - 0.031
     - 15 um
     - 0.190
     - 0.193
   * - ``clock_root``
     - ``clkbuf_16``
     - 0.247
     - 0.319
     - 1,294 um, 2 loads
     - 0.654
     - 0.657
   * - ``clock_trunk_1``
     - ``clkinv_16``
     - 0.487
     - 0.477
     - 1,544 um, 7 loads
     - 0.597
     - 0.674
   * - branch start
     - ``clkinv_16``
     - 0.540
     - 0.099
     - 537 um
     - 0.327
     -
   * - branch node and three levels of the tree builder
     - ``clkbuf_16``, ``clkinv_8``, ``clkinv_16``, ``clkbuf_8``
     - 0.177
     - 0.024 to 0.157
     - up to 627 um
     - 0.892
     -
   * - leaf clock gate
     - ``sdlclkp_4``
     - 0.096
     - 0.053
     - 78 um
     - 0.497
     -
   * - two levels below the gate
     - ``clkinv_16``, ``clkinv_8``
     - 0.269
     - 0.274, 0.053
     - 338 um, 71 um
     - 0.608
     -

The root stands 15 um from the ``clk`` pin. Both trunk nets got the
double-width, double-spacing rule on met4 and met5 over their whole length,
apart from a few microns of via stack at each pin. 1,281 of the root net's
1,287 um are on met5, and 1,396 and 349 um of the split net's 1,754 um are on
met4 and met5. The split net drives seven loads (five branch starts at the
split point, one start at the trunk inverter and one balancing buffer) with
0.53 ns of slew on estimates and 0.62 ns extracted, and its extracted load is
0.574 pF.

The time goes to three causes:

* The ten leaf gates sat below a branch node and three levels of the tree
  builder, 1.29 ns from the split net to the gate input.
* The trunk's two stages left the split point with the inverted clock, so
  every register tap fed through a branch start needed a parity inverter.
* Balancing added 21 buffers to bring the other taps near the gated
  registers, which were the latest.

The root buffer takes 0.65 ns because it drives 0.32 pF, 0.24 pF of it the
1.3 mm trunk wire, which is as wide as intended. Cutting that run into shorter
stages costs more than it saves, because on these wires a ``clkinv_16`` stage
takes about 0.15 ns plus 0.75 ns per pF at ss.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 10 54 18 9 9

   * - run
     - change
     - insertion at ss, estimates (ns)
     - skew (ns)
     - latest group
   * - cts-3
     - unchanged script
     - 3.523 to 3.846
     - 0.323
     - leaf gate
   * - cts-4
     - root buffer drives a 100 um segment to an inverter, so the split point
       gets the true clock; branch nodes drive the leaf gates with no tree
       above them; trunk stages up to 2 mm
     - 3.065 to 3.455
     - 0.390
     - 2,250-pin tap
   * - cts-5
     - cts-4 with the split point at the weighted centre of the clock pins,
       taps of at most 2,000 pins, and the split net shared by two copies of
       its driver
     - 3.052 to 3.370
     - 0.318
     - leaf gate
   * - cts-6
     - cts-5 with the split point back at the least longest path, and leaf
       gates of at most 24 registers that drive them directly, up to eight
       gates on a branch node
     - 2.865 to 3.213
     - 0.348
     - 1,101-pin tap
   * - cts-7
     - cts-6 with the last trunk inverter 600 um before the split point, and
       up to twelve gates on a node
     - 2.985 to 3.317
     - 0.331
     - 1,101-pin tap
   * - cts-8
     - cts-7 with inverters only in the local trees
     - 3.029 to 3.407
     - 0.379
     - 1,101-pin tap
   * - cts-9
     - cts-6 with the split net's far loads on two copies of its driver and
       its near loads on the driver
     - 2.895 to 3.215
     - 0.320
     - 1,101-pin tap
   * - cts-10
     - cts-9 with a ``clkbuf_16`` below each leaf gate to drive its registers
     - 2.895 to 3.215
     - 0.320
     - 1,101-pin tap

The weighted centre (1,511, 1,518 um) lengthened the trunk by 400 um and the
branches to the east and west groups, and the gated registers became the
latest again, so cts-6 went back to the split point of least longest path
(1,500, 1,111 um). In cts-8 the tree builder put an extra level below every
tap and took twice as long. cts-9 and cts-10 differ only at the leaf gates,
whose registers are neither the earliest nor the latest, so their figures
agree.

Routed runs
-----------

cts-6, cts-7, cts-9 and cts-10 were taken through global route, detailed
route and finishing to a GDS as tree-1 to tree-4, and the unchanged
script as tree-5 for comparison. Each detailed route has no DRC or antenna
violation and no wiring fault.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - figure
     - tree-5 (unchanged)
     - tree-1 (cts-6)
     - tree-2 (cts-7)
     - tree-3 (cts-9)
     - tree-4 (cts-10)
   * - insertion at ss, extracted (ns)
     - 3.666 to 4.055
     - 2.902 to 3.558
     - 3.084 to 3.659
     - 2.968 to 3.571
     - 2.909 to 3.479
   * - skew at ss (ns)
     - 0.389
     - 0.655
     - 0.574
     - 0.603
     - 0.570
   * - SRAM mean against the sequencer's at ss (ns)
     - -0.071
     - -0.067
     - +0.039
     - -0.065
     - -0.072
   * - latest at tt / ff (ns)
     - 2.247 / 1.539
     - 1.976 / 1.352
     - 2.005 / 1.365
     - 1.982 / 1.350
     - 1.940 / 1.332
   * - setup WNS at ss, flow (ns)
     - +0.031
     - -0.075
     - -0.016
     - -0.057
     - -0.015
   * - hold WNS at ss / ff, flow (ns)
     - +0.655 / +0.171
     - +0.722 / +0.199
     - +0.729 / +0.202
     - +0.723 / +0.184
     - +0.727 / +0.168
   * - hold buffers
     - 1,237
     - 1,495
     - not counted
     - 1,250
     - 1,236
   * - design area (um2)
     - 3,602,363
     - 3,606,831
     - 3,605,451
     - 3,598,789
     - 3,598,379

tree-5 gives final-10's figures, so the netlist and placement match.

Routing added 0.35 ns to the latest pin of tree-1, against the 0.2 ns
allowed for. In tree-1 the two copies of the split net's driver each took
loads at both ends, so each wire ran the whole way, and one came to 1,887 um
against 1,454 um of half-perimeter. The wide met4 wire also carries about
0.23 fF/um extracted against 0.18 fF/um in the estimate. That copy's
0.62 ns edge slowed the 1.7 mm branch start behind it by 0.12 ns. In tree-2
balancing had padded the gated registers by one clock buffer on estimates,
and after routing they were the latest. tree-3 leaves the near loads on the
driver and gives each copy only far loads, which took the north taps from
3.558 to 3.479 ns. Its latest pin is now in the 1,455-pin east tap, whose
1.6 mm branch start takes 0.60 ns.

The sign-off's clock check failed on tree-1 at tt, and tree-2 and
tree-3 have the same leaf gates:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 294.16 ps (at most 150), u_engine.g_lane[0].u_mac_lane.low_q[24]$_DFF_PP0_/CLK; 559 of 9848 pins over

A leaf gate that drives two dozen registers itself gives them a 0.29 ns edge
at tt. tree-4 puts a ``clkbuf_16`` beside each leaf gate to drive its
registers, which gives about 0.1 ns at tt. The gated registers then end
near 3.37 ns and no longer need padding. tree-4 meets both limits of the
project's clock report on extracted wires:

.. code-block:: text

   corner     min_ns     max_ns    skew_ns  sequencer    sram_mean   sram_off
   ss          2.909      3.479      0.570      3.171        3.099     -0.072
   clock report: ss latest at u_xfade.held[20][2]$_DFFE_PP0P_/CLK
   tt          1.642      1.940      0.298      1.781        1.735     -0.045
   ff          1.126      1.332      0.206      1.219        1.187     -0.032
   clock report: PASS

Its latest path at ss on extracted wires:

.. code-block:: text

   stage                 cell       load       routed wire   delay   arrival
   clk port              buf_2      0.031 pF        17 um    0.193     0.193
   clock_root            clkbuf_16  0.060 pF       104 um    0.371     0.564
   clock_trunk_0         clkinv_16  0.408 pF     1,273 um    0.411     0.975
   clock_trunk_far_1     clkinv_16  0.415 pF     1,530 um    0.526     1.501
   branch start          clkinv_16  0.453 pF     1,692 um    0.631     2.132
   east tap              clkinv_16  0.202 pF       553 um    0.425     2.557
   tree builder          clkinv_8, clkinv_16, clkbuf_16          0.922     3.479

The trunk nets keep the wide rule on met4 and met5 (1,248 of the 1,273 um of
``clock_trunk_0_net`` on met5). The SRAM clock pins arrive 0.072 ns before the
mean of the sequencer's registers at ss, where the plan balances them to
that mean, against -0.059 ns in cts-3.

The setup misses of tree-1 are the scan outputs ``scan_out[6]`` and
``scan_out[7]`` (-0.075 and -0.037 ns), held to their 10 ns budget from the
mean clock arrival at the registers.

``signoff run signoff/afs.toml --only clocks`` passes on tree-4, all 13
items. The worst clock slew at a register is 125 ps at tt (at most 150), the
mean arrival at the registers is 2.971 ns at ss, and the port registers lie
within 0.28 ns of it.

Sign-off's timer against the project's report
---------------------------------------------

``signoff run signoff/afs.toml --only clocks`` on tree-1 puts the mean clock
arrival at the registers at 2.996 ns at ss, and the latest register,
``u_slip_ctrl.table_data[11][2]``, at 3.247 ns, where the project's report
reads 3.558 ns on the same pin. Timing that pin in the layout tool splits the
difference:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - timing of ``u_slip_ctrl.table_data[11][2]/CLK`` at ss
     - arrival (ns)
   * - flow's extraction, late with 5% OCV (the project's report)
     - 3.558
   * - flow's extraction, without OCV
     - 3.388
   * - sign-off's extraction, without OCV
     - 3.247
   * - the sign-off
     - 3.247

The sign-off takes each register's arrival midway between early and late,
which leaves out the 5% late derate (0.17 ns here). Its own extraction of the
same DEF, with the same max rules but cut resistances of its own, puts about
10% less capacitance on the trunk nets (0.562 against 0.629 pF on the split
net), which is the other 0.14 ns. Both time the clock from the ``clk`` port
with a ``buf_2`` driving it and 20 fF outside, so the driving cell and the
start point add nothing. Read with the sign-off's SPEF and without OCV, the
layout tool gives the sign-off's figure, so the two delay calculations agree.
The project's report is the stricter measure, and the limit is held to it.

Not met or not checked
----------------------

* tree-4 meets the insertion limit by 0.021 ns only. Its latest paths are
  the two large register taps that lie 1.6 to 1.7 mm from the split point,
  three or four levels below their taps, and the routing added 0.26 ns to
  them against 0.2 ns allowed for.
* The flow's final report of tree-4 misses setup by 0.015 ns at
  ``u_sequencer.coef_address[1][7]`` (scan data input), and its hold slack at
  ff is +0.168 ns, inside the 0.2 ns that repair keeps in hand.
* Hold repair is within its former size in tree-4 (1,236 buffers against
  1,237), but tree-1 needed 1,495, most of them ahead of ``u_slip_ctrl``
  registers, so a tree with more skew inside a unit costs hold buffers.
* Not run on these layouts: the whole sign-off, the equivalence check with
  the copied clock gates and the new leaf buffers, and gate-level simulation.

On the final netlist
--------------------

The fixes of the review of the changed architecture and of the gate-level
runs changed the netlist (54,287 cells in synthesis). With tree-4's script
unchanged, final-13 read 3.011 to 3.538 ns at ss on extracted wires (skew
0.527 ns), 0.038 ns over the limit. Its latest pin, ``u_engine.bank_q[1]``,
is behind a leaf clock gate, and two trunk stages on its path carried heavy
loads:

.. code-block:: text

   clock_trunk_far_0      clkinv_16   0.533 pF   0.551 ns
   clock_feed_3_0_start   clkinv_16   0.468 pF   0.645 ns   (five gate nodes)
   clock_branch_4_3       clkinv_16   0.221 pF   0.415 ns
   leaf gate, leaf buffer                        0.680 ns

Trial tree-6 gave the split net three driver copies in place of two, and
shared the gate nodes of a branch between copies of its start cell, at most
three nodes a copy. On placement estimates the latest pin came to 3.140 ns
(3.175 before), but routed it read 2.772 to 3.558 ns with 0.785 ns of skew:
the gated branch came 0.3 ns earlier, the east register taps, the next
latest, did not move, and the balancing, done on estimates, no longer padded
the early taps enough. The trial was taken back.

The sign-off on final-13 (signoff-pre) found two faults that the tree
brought, and final-14 mends both:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 40 pins over; worst u_engine.u_lane_clock_gate.u_cell_11/SCE 2.85 ns (at most 1.5)
   fail setup/func/ss_100C_1v60: -0.057669 ns, fs_rd_tag[3] to u_slip_ctrl.table_data[1][1]$_DFFE_PP_/D

* The 35 leaf gates' test enables hang on one net behind ``scan_mode``,
  which is constant in each mode, so the repair at global routing skipped
  it. That repair now runs with ``scan_mode`` free as well as ``scan_en``.
* The routed repair now aims at 0.08 ns of setup slack, the gap between the
  layout's timing and the sign-off's on final-13 (+0.006 against
  -0.058 ns). Its remaining miss, ``scan_in[7]`` to the first flop of chain 7
  at -0.012 ns, ran through two hold buffers that the repair keeps for their
  hold margin. The routing stage now takes out one ``buf_1`` hold buffer on
  each path under that margin whose end keeps the whole hold margin (one on
  final-14).

final-15 is final-14's flow on the last RTL (the register port's request
number, one more synchronizer). It meets both limits of the project's clock
report, and its sign-off check of slack, electrical rules and clocks passes
(setup +0.012 ns, hold +0.181 ns):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure at ss, extracted
     - final-10 (old tree)
     - final-13
     - final-14
     - final-15
   * - insertion (ns)
     - 3.666 to 4.055
     - 3.011 to 3.538
     - 3.016 to 3.548
     - 2.960 to 3.477
   * - skew (ns)
     - 0.389
     - 0.527
     - 0.532
     - 0.517
   * - SRAM mean against the sequencer's (ns)
     - -0.071
     - -0.043
     - -0.043
     - -0.101
   * - setup WNS, flow / sign-off (ns)
     - +0.031 / +0.052
     - +0.006 / -0.058
     - +0.062 / +0.017
     - +0.109 / +0.012
   * - hold WNS, flow / sign-off (ns)
     - +0.171 / +0.187
     - +0.209 / +0.205
     - +0.176 / +0.185
     - +0.155 / +0.181

The ECO revision (eco-3) keeps the tree and reads 2.965 to 3.484 ns at ss.
The margin to the limit is 0.023 ns on final-15, so a later netlist change
can take the tree over it again, as final-13 showed.

Trunk wires at the least width
------------------------------

final-16 is final-15's flow with one change in scan stitching (each chain now
ends on a flop with a reset). The new stitching moved the placement a little,
and the tree, unchanged, went over the limit on extracted wires:

.. code-block:: text

   corner     min_ns     max_ns    skew_ns  sequencer    sram_mean   sram_off
   ss          2.916      3.540      0.624      3.242        3.133     -0.108
   clock report: ss latest at u_xfade.work_new[18]$_DFFE_PP_/CLK

The latest pins are in the 1,452-pin east tap (branch 8), 1.7 mm east of the
split point. On placement estimates after the tree the same tap read 3.157 to
3.211 ns, so routing added 0.33 ns to it, against 0.06 to 0.09 ns on the taps
near the port. The stages that grew are the three long trunk nets, each on one
``clkinv_16``, routed at double width on met4 and met5 (early arrival at ss,
from the layout tool's path report):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage
     - load, estimate (pF)
     - load, extracted (pF)
     - delay, estimate (ns)
     - delay, extracted (ns)
   * - ``clock_trunk_0``
     - 0.409
     - 0.416
     - 0.372
     - 0.375
   * - ``clock_trunk_far_1``
     - 0.341
     - 0.420
     - 0.421
     - 0.473
   * - ``clock_feed_3_4_start``
     - 0.332
     - 0.442
     - 0.417
     - 0.523
   * - tap and three levels of the tree builder
     - 
     - 
     - 1.124
     - 1.251

The wide wire's extra capacitance costs more than its lower resistance saves:
a ``clkinv_16`` at ss pays about 0.75 ns per pF, while on a 1.7 mm met4 run
halving the resistance saves under 0.03 ns. final-17 keeps the rule's double
spacing on met4 and met5 and drops the double width. The tree and its
balancing are otherwise unchanged, and the placement is final-16's up to the
tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure at ss, extracted
     - final-15
     - final-16
     - final-17
   * - insertion (ns)
     - 2.960 to 3.477
     - 2.916 to 3.540
     - 2.789 to 3.242
   * - skew (ns)
     - 0.517
     - 0.624
     - 0.453
   * - SRAM mean against the sequencer's (ns)
     - -0.101
     - -0.108
     - -0.048
   * - latest tap (branch 8), min to max (ns)
     - 
     - 3.429 to 3.540
     - 3.119 to 3.242
   * - earliest tap (ns)
     - 
     - 2.916 (branch 2)
     - 2.789 (branch 3)
   * - setup / hold WNS of the layout (ns)
     - +0.109 / +0.155
     - +0.086 / +0.181
     - +0.086 / +0.157

In final-17 the three trunk stages on the latest path carry 0.323, 0.346 and
0.356 pF and take 0.306, 0.369 and 0.433 ns. The routed wires of those nets
are 1,283, 1,435 and 1,678 um long with 0.144, 0.223 and 0.320 pF of wire
capacitance (0.11 to 0.19 fF/um, mostly met5 on the first). The ECO revision
on final-17 (eco-4) reads 2.789 to 3.244 ns at ss, skew 0.455 ns. The tt and
ff figures of final-17 are 1.570 to 1.826 ns and 1.078 to 1.254 ns.

The runs were read from the project's clock report (``make
clock-report-final``, ``make clock-report-eco``) and from path and net reports
of the layout tool on ``08_final`` with its SPEF at each corner. final-15's tap
figures were not kept, so those cells are empty.

final-18, with the register port's change for finding A7 and a new
placement, keeps the tree of final-17 and reads 2.793 to 3.249 ns at ss
(skew 0.456 ns), 1.571 to 1.806 ns at tt and 1.079 to 1.233 ns at ff; its
ECO revision (eco-5) reads 2.794 to 3.242 ns at ss.

final-19 reads the constraints again once wires are loaded and hangs the
test clock mux on its branch 2 tap's net, above the tree builder's levels,
in place of one of its leaves. The register-port flops then take ``clk`` in
shift mode 0.41 ns after the mean arrival at ss in the sign-off's count,
against 1.33 ns on final-18, where the limit is 1.2 ns. The core tree reads
2.804 to 3.193 ns at ss (skew 0.390 ns), 1.577 to 1.773 ns at tt and 1.083 to
1.214 ns at ff; its ECO revision (eco-6) reads 2.805 to 3.191 ns at ss.

Inverters first below the taps
------------------------------

The sequencer, frame-tag and silence changes of release 1.3 add about 6,000
cells and 170 registers. Their first two routes, final-25 (at ``44a652e``) and
final-26 (at ``b861c38``, the same RTL as final-27), kept the tree script of
final-24. final-26 read 3.024 to 3.593 ns at ss after routing, over the limit,
with the latest register (``u_xfade.held[6][14]``) behind the east tap of
1,468 pins. Below that tap the tree builder had chosen three levels of
``clkbuf_16`` (0.37, 0.41 and 0.37 ns), where the same tap of the base at
``f82add3``, rebuilt in this session, has two ``clkinv_16`` levels and a
``clkbuf_16`` leaf (0.25, 0.24 and 0.32 ns). That base rebuild read 2.975 to
3.462 ns, as final-24 did.

The tree stage was run again from final-26's placement with two buffer lists
(figures at ss on placement estimates, from ``make clock-report``):

.. list-table::
   :header-rows: 1
   :widths: 28 36 18 18

   * - run
     - ``-buf_list`` below the taps
     - insertion (ns)
     - skew (ns)
   * - final-26, tree stage
     - ``clkbuf_8 clkbuf_16 clkinv_8 clkinv_16``
     - 3.070 to 3.500
     - 0.431
   * - tree-7
     - ``clkinv_8 clkinv_16 clkbuf_16``
     - 2.992 to 3.286
     - 0.294
   * - tree-8
     - ``clkinv_16 clkbuf_16``
     - 2.986 to 3.296
     - 0.310

tree-7's list is now the flow's. Routed on (final-27), it reads 2.871 to
3.407 ns at ss (skew 0.535 ns, latest ``u_xfade.work_factor[3]``), 1.619 to
1.916 ns at tt and 1.105 to 1.315 ns at ff, and the sign-off's slack check
gives +0.509 ns setup and +0.202 ns hold (``signoff run --only slack``).

The round mend (``06e33e6``: a behind channel keeps its position through a
whole-input update) adds about 140 registers more, and the same script gave
a far worse tree (final-28): 2.888 to 3.854 ns at ss, skew 0.966 ns, and
sign-off setup at -3.801 ns on frame-store inputs captured by early taps. The
split net then had twelve far loads, six on each copy of its driver (0.52 ns),
and the east branch's feed and tap took 0.60 and 0.44 ns. Each trial below
starts from final-28's placement:

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - run
     - change from final-28
     - tree stage, estimates (ns)
     - routed (ns)
   * - tree-9, final-29
     - three copies of the split driver
     - latest tap 3.453
     - 2.766 to 3.648, skew 0.881
   * - tree-10
     - four copies
     - latest tap 3.570
     - not routed
   * - tree-11, final-30
     - three copies, clusters of up to 40 pins within 200 um below the taps
     - 2.986 to 3.314
     - 2.826 to 3.510, skew 0.684
   * - final-31
     - final-30 with a branch fed from the trunk point of the shortest path from the port
     - latest tap 3.340
     - 2.933 to 3.607

final-30's latest register is ``u_sdi_extract_0.cs[7]``, on the branch at
the west edge (220, 1778 um) fed from the split point 1,840 um away (feed
0.69 ns, tap 0.43 ns). Feeding that branch from the trunk's start in
final-31 made it early, but the sequencer's gated branch then came last at
3.607 ns, so the change was not kept. final-30's script is the flow's at
``310dbfc``. It misses the 3.5 ns limit by 10 ps at ss, with the skew at
0.684 ns of 0.7, and the sign-off's slack check reads +0.680 ns setup and
+0.206 ns hold. The trials were read from ``make clock-report`` and ``make
clock-report-final`` and from path reports of the layout tool on the routed
database with its ss SPEF.

ECO coupling and the tree after the read-side mend
--------------------------------------------------

eco-24 read 2.853 to 3.538 ns at ss against final-32's 2.827 to 3.498 ns. Per
net in the ss SPEF of both, the split-net copy ``clock_trunk_far_1_net``
grew by 44.6 fF, 51 fF of it coupling to one changed net,
``spare_d00_buf_6_x``, which ran 0.68 um from the trunk's centre line on met4
for about 530 um. The ECO route holds every unchanged net as special wiring,
which loses the trunk's double-spacing rule. Three attempts followed, each
judged on the extracted ss figures of the project's clock report:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - change
     - clock report at ss, routed
   * - eco-25 (on final-32)
     - the trunk's long met4 and met5 wires held one spacing wider in the ECO
       route (the flow's from this change)
     - 2.844 to 3.524 ns; ``clock_trunk_far_1_net`` +11.8 fF over final-32, none of it
       to a single changed net
   * - eco-26 (on final-32)
     - eco-25 and a copy of those wires on the layers above and below, so
       that changed nets cross two layers away
     - no layout: five antenna faults on changed nets in each of the five
       attempts
   * - tree-12 to tree-20 (on final-32's placement and on the mended RTL's)
     - the tree's branch feeds and split-net copies, below
     - see the table below

What eco-25 leaves is spread over the trunk's nets (+8 to +14 fF each, most
of it counted as ground) by crossings of the changed nets, which no route
setting removes without the faults of eco-26.

The tree trials changed one thing each against the flow's script, on
final-32's placement unless noted. Global-route figures are the clock report
with wires estimated from the global route (``estimate_parasitics
-global_routing``), which read final-32's unchanged script 0.27 ns above its
routed figure and varied by about 0.05 ns between trials that differ only in
the routing of a few nets.

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - run
     - change
     - global route (ns)
     - routed (ns)
   * - tree-12
     - unchanged script
     - 3.058 to 3.772
     - final-32: 2.827 to 3.498
   * - tree-13
     - the three split-net loads with the longest way on get a copy each,
       three more copies share the rest
     - 3.023 to 3.753
     - not routed
   * - tree-14, tree-15
     - ``-distance_between_buffers`` 400 and 250 um for the tree builder
     - tree stage 3.604 and 3.673
     - not routed
   * - tree-16
     - a branch about as near an earlier trunk point as its nearest one (within
       the branch gap) is fed from the earlier point
     - 3.070 to 3.754
     - not routed
   * - tree-17
     - tree-16 with four shared copies
     - 3.784
     - not routed
   * - tree-18
     - tree-16, three copies for the longest ways, two shared
     - 3.705
     - 2.819 to 3.479
   * - tree-19
     - tree-18 with four own copies
     - 3.795
     - not routed
   * - tree-20
     - tree-18 with taps of at most 1,000 pins
     - 3.945
     - not routed

On the mended RTL's placement (final-33's), tree-18's script gave final-34,
2.838 to 3.502 ns with a skew of 0.663 ns, and the unchanged script gave
2.726 to 3.465 ns with a skew of 0.740 ns, over its limit, and a routed setup
slack of -0.558 ns. An inverter-only list for the tree builder read 3.372 ns
at the tree stage against 3.319 ns. Placement with the placer's routability
mode, against the mended RTL's overflow (below), gave 3.473 ns with a routed
setup slack of -0.151 ns with the unchanged script and 3.682 ns with
tree-18's. final-34's latest register is behind branch 6 (1,725 pins, north
of the split point), whose path is the split net's driver (0.47 ns with eight
loads), its own copy (0.58 ns on a 0.42 pF wire), the start (0.47 ns), the
tap (0.42 ns) and three levels of the tree builder (1.00 ns).

The mended RTL's first placement overflowed global routing by 4,601 tracks
on 2,287 gcell edges, 505 of them short of tracks, mostly between 1,000 and
1,400 um in x and 800 and 1,200 um in y, against 790 tracks and none short for
final-32; its routed slews needed the flow's new sizing rounds after the
route's repair. The flow keeps tree-18's script, the sizing rounds and
eco-25's route rule.

The same placement and tree with the routed repair's setup margin at 0.3 ns
(final-35), and then with the route's split of nets at their driver's
largest size (final-36), read:

.. code-block:: text

   final-35  ss  2.838  3.494  skew 0.656
   final-36  ss  2.838  3.493  skew 0.655   tt 1.613 to 1.962, ff 1.107 to 1.331
   clock report: ss latest at u_sequencer.g_channel[18].write_count[12]$_DFF_PP0_/CLK
   clock report: PASS

So the base meets the limit by 7 ps, and the ECO revision, whose changed
nets added 26 ps on eco-25, would not meet it by the same margin.


Taps after the rejoin state
---------------------------

The sequencer's per-channel rejoin state (about 300 registers) made the
largest tap 1,740 pins. On that RTL (final-38, ``bcab669``) the tree builder
gave it a fourth level, a ``clkbuf_16`` of 0.47 ns, and its registers were
the latest:

.. code-block:: text

   final-38  ss  2.973  3.705  skew 0.733
   clock report: ss latest at u_sequencer.g_channel[8].g_follower.warming$_DFF_PP0_/CLK
   tap clock_branch_6_tap   1740 pins  max 3.705  clkbuf_0 -> clkbuf_2_4_0 -> clkbuf_3_8__f -> clkbuf_leaf_76

Trials on final-38's placement, and later on final-40's, changed one thing
each against the flow's script. The tree stage's latest tap is the balance
rounds' figure on placement estimates; routed figures are the clock report on
extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 12 44 16 28

   * - run
     - change
     - tree stage (ns)
     - routed at ss (ns)
   * - tree-21
     - taps of at most 1,600 pins (the flow's from ``26e3529``)
     - 3.277 (3.422 before)
     - 2.892 to 3.474, skew 0.582, setup +0.551
   * - tree-22
     - the tree builder's clusters of 50 pins in place of 40
     - 3.405
     - not routed (global route 3.763)
   * - tree-23
     - on final-40's placement: tap span 700 um in place of 1,000 um
     - 3.694
     - not routed (global route 4.018)
   * - tree-24
     - on final-40's: clusters of 300 um across in place of 200 um
     - 3.554
     - not routed (global route 3.990)
   * - tree-25
     - on final-40's: four split-net copies of their own, two shared
     - 3.356 (3.391 before)
     - 2.935 to 3.508, skew 0.573
   * - tree-26
     - on final-40's: four copies of their own, one shared
     - 3.404
     - not routed (global route 3.772)
   * - tree-27, tree-28
     - on final-40's: taps of at most 1,250 pins, with and without tree-25
     - 3.471, 3.473
     - not routed (global route 3.876, 3.891)

The base at ``26e3529`` (final-39) read 2.862 to 3.451 ns (skew 0.590) and
its ECO revision 2.876 to 3.457 ns (eco-31). A later change of the
sequencer's credit rule at a mode switch (``5e02097``) gave a netlist of
66,166 cells against 65,536, and its layout (final-40) read 2.910 to 3.661 ns
with 0.751 ns of skew. Its latest tap, 1,296 pins behind one balance buffer,
was fed 0.37 ns later than the tree stage had it; the next, 1,295 pins, had
four levels again. None of the trials above brought it within 3.5 ns, so that
change was taken back (``a875d09``) and the flow kept tree-21's script. The
layout of ``a875d09`` (final-41, with the final stage's reroute of final-36's
two nets gone) came out with a final DEF byte for byte equal to final-39's, at
2.862 to 3.451 ns, and its ECO revision (eco-32) equal to eco-31, at 2.876 to
3.457 ns.

The routed maximum came 0.21 to 0.27 ns above the tree stage's latest tap in
every routed run (final-37, final-39, final-40, tree-21, tree-25), and the
balance buffers added on placement estimates landed up to 0.37 ns late. So
the tree's margin rests on the tree stage reading 3.25 ns or less, which a
change of a few hundred cells in the sequencer can move by 0.15 ns.


Taps after the tick-credit change
---------------------------------

``899f871`` gave every channel of an input the tick's credit at a
whole-input resynchronisation or mode switch in the cycle of a credit tick.
Synthesis gave 66,089 cells against 65,526, and the layout (final-42, in an
empty build folder) read 2.891 to 3.604 ns at ss, skew 0.713 ns. The tree
stage's latest tap was 3.375 ns against final-41's 3.245 ns, and the routed
maximum came 0.23 ns above it, as in the runs before. Per tap on extracted
wires, the two over the limit were the largest:

.. code-block:: text

   tap clock_branch_9_tap   1468 pins  max 3.604  u_xfade.out_count[1][5]
   tap clock_branch_7_tap   1296 pins  max 3.538  u_sequencer.g_channel[1].write_count[3]
   tap clock_branch_8_tap    923 pins  max 3.463  u_sequencer.g_channel[1].position[7]

Branch 9 is fed through a far trunk stage and a feed stage that each drive
0.35 to 0.38 pF of wire and take 0.48 to 0.52 ns, where a near stage takes
0.3 ns. Two trials on final-42's placement changed one setting each:

.. list-table::
   :header-rows: 1
   :widths: 12 44 16 28

   * - run
     - change
     - tree stage (ns)
     - global route at ss (ns)
   * - tree-29
     - trunk and feed stages of at most 1,500 um in place of 2,000 um
     - 3.540
     - 3.930, not routed further
   * - tree-30
     - taps of at most 1,400 pins
     - 3.375 (the same 45 taps, the tap of 1,468 pins not split by the
       limit; the script's size limit was not read further)
     - 3.838, not routed further

Neither brought the tree stage down, and the change was taken back
(``841939e``) to keep release 1.4's layout. The fault that it mends stays
open (``runs/testbench.rst``, A channel a sample ahead after a stall).


Taps, feeds and the trunk's corner
----------------------------------

These runs take the tree back under the limit on the netlist of ``899f871``
and leave room for a further change of a few hundred cells. The placement
was built once from ``899f871`` in an empty folder (66,089 cells, as for
final-42), and every trial below started from it. The unchanged script on
that placement gave final-42's tree stage again: the latest tap at 3.375 ns
before balancing and 3.025 to 3.384 ns in the clock report. A trial was judged
by the clock report at the tree stage against 3.15 ns, because the routed
maximum had come 0.21 to 0.27 ns above it.

Each register tap's mean arrival before balancing, now printed by the tree
stage, showed that only three taps were over 3.15 ns: the east tap (1,468
pins, 3.375 ns), the sequencer's tap near the split point (923 pins,
3.333 ns) and the north tap beside it (1,295 pins, 3.234 ns). The causes
were these:

* The east tap was a 1,295-pin strip that had taken in parts of 149 and 24
  pins, so its tree spanned 892 x 1,363 um. ``gather`` merged a small part
  into the nearest tap without checking the size or the span of the result.
  ``partition`` halves at the median, so with 10,952 pins every size limit
  from 1,369 to 2,737 gives the same parts, and only ``gather`` could make a
  tap larger. This is why tree-30's limit of 1,400 left the tap whole.
* The first trunk stage drove the split driver and its five copies at the
  end of a 1.3 mm wire. A ``clkinv_16`` input is 0.038 pF, so six of them
  came to more than the wire, and the stage carried 0.525 pF with a 0.55 ns
  edge, which slowed every copy behind it.
* The trunk turned north at the split point's x, below the two coefficient
  SRAMs. The SRAMs block met4, so the routed wires of the split driver's
  copies went round them. Those wires came to 1,650 um against 1,260 um
  between their pins, which is most of what routing used to add.
* Two branches near the split point hung on the split net's wire. They still
  needed a parity inverter at their taps, and their 630 um of wire put
  0.43 pF on one copy of the split driver.

.. list-table::
   :header-rows: 1
   :widths: 12 44 16 28

   * - run
     - change
     - tree stage: latest tap, clock report max (ns)
     - routed at ss (ns)
   * - final-42
     - unchanged script, rebuilt here to the tree stage
     - 3.375, 3.384
     - 2.891 to 3.604, skew 0.713
   * - tree-31
     - a small part joins a tap only within the tap's size and span
     - 3.332, 3.345
     - not routed
   * - tree-32
     - tree-31, and every branch at the split point has a start cell
     - 3.336, 3.349
     - not routed
   * - tree-33
     - tree-32 with ``-max_skew 0.3`` for the tree builder
     - 3.336, 3.349 (the same trees)
     - not routed, not kept
   * - tree-34
     - tree-32, and a copy of the first trunk stage takes its four far loads
       with the longest way on
     - 3.212, 3.224
     - final-43: 2.774 to 3.376, skew 0.603
   * - tree-35
     - tree-34 with ``clkinv_16`` as the tree builder's root cell
     - 3.320, 3.343
     - not routed, not kept
   * - tree-36
     - tree-34 with each tap at the centre of its group's box
     - 3.242, 3.256
     - not routed, not kept
   * - tree-37
     - tree-34, and trunk and feed runs turn upright in the gap between
       macros nearest the end point (the flow's)
     - 3.157, 3.170
     - final-44: 2.722 to 3.284, skew 0.562

After tree-31 the east tap holds 1,444 pins within 892 x 718 um and reads
3.208 ns before balancing. The 24-pin part is a tap of its own. tree-32 took
the north tap from 3.233 to 3.122 ns and left the latest tap where it was.
tree-34 put 0.38 pF on each of the two first-stage drivers, and every tap
behind the split point came about 0.12 ns earlier. In tree-37 the split
driver and its copies stand in the channel west of the coefficient SRAMs
(x = 1,173 um), and their routed wires are within 75 um of their pin spans.

The tree builder's own levels
-----------------------------

In tree-37 the latest tap is still the sequencer's 923-pin tap. The tree
builder gave it four levels (1.26 ns): a ``clkinv_8`` root that drives six
nodes over 600 um, then a ``clkbuf_16`` ahead of each inverter node. Rebuilt
alone from tree-37's layout, the same tap got three levels and 0.90 ns. How
deep the builder makes a tree depends on which nets share its call, so the
trials below changed how the trees are built. None of them is kept.

.. list-table::
   :header-rows: 1
   :widths: 12 44 16 28

   * - run
     - change from tree-37
     - tree stage: latest tap, clock report max (ns)
     - routed at ss (ns)
   * - tree-38
     - ``-no_insertion_delay``
     - 3.199, 3.374 (an SRAM clock pin, SRAMs 0.262 ns after the
       sequencer's mean)
     - not routed
   * - tree-39
     - one call for each tap net
     - 3.113, 3.132
     - not routed: the call for the tap behind the test clock mux took the
       mux's 98 pins in too and left a 949 ps edge, and the stage took
       about 7 minutes
   * - tree-40
     - ``-no_timing``, one call
     - 3.157, 3.170
     - not routed
   * - tree-41
     - one call for each tap and its mux net, with ``-no_timing``
     - 3.368, 3.394 (a 17-pin tap of spare flops got six levels, 1.47 ns)
     - not routed
   * - tree-42, tree-43
     - tree-41 with the taps of up to 100 pins in one call, after and
       before the others
     - 3.368, 3.394
     - not routed
   * - tree-44
     - tree-41 with the taps of up to 100 pins in the first tap's call
     - 3.073, 3.087
     - final-45: 2.589 to 3.260, skew 0.670
   * - tree-45
     - tree-44 with a balance window of 0.2 ns
     - did not settle in six rounds (49 buffers), 3.255
     - not routed

tree-44 gave every large tap three levels and the best tree stage, but
routed it gained only 24 ps over final-44. Routing added 0.13 to 0.22 ns to
the taps behind the split point and took 0.15 ns from the 17-pin tap of
spare flops, so the skew came to 0.670 ns of the 0.7 ns allowed and the
SRAMs to 0.280 ns before the sequencer's mean. tree-37's script stays the
flow's, because its routed skew leaves 0.138 ns.

final-44
--------

final-44 is tree-37's script routed and finished. The project's clock report
on its extracted wires:

.. code-block:: text

   corner     min_ns     max_ns    skew_ns  sequencer    sram_mean   sram_off
   ss          2.722      3.284      0.562      3.140        2.962     -0.178
   clock report: ss latest at u_sequencer.g_channel[18].position[18]$_DFFE_PP0P_/CLK
   tt          1.557      1.848      0.291      1.777        1.669     -0.108
   ff          1.073      1.260      0.187      1.216        1.142     -0.074
   clock report: PASS

Routing now adds 0.114 ns to the tree stage's maximum, against 0.21 to
0.27 ns before. The latest register is behind the sequencer's 923-pin tap,
whose tap inverter switches at 1.928 ns, and that tap's four-level tree
takes 1.36 ns routed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - final-42
     - final-44
     - final-45 (not kept)
   * - insertion at ss, extracted (ns)
     - 2.891 to 3.604
     - 2.722 to 3.284
     - 2.589 to 3.260
   * - skew at ss (ns)
     - 0.713
     - 0.562
     - 0.670
   * - SRAMs against the sequencer's mean at ss (ns)
     -
     - -0.178
     - -0.280
   * - setup WNS at ss, flow (ns)
     - +0.732
     - +0.390
     - +0.447
   * - hold WNS at ff, flow (ns)
     - +0.209
     - +0.210
     - +0.211
   * - overflow at global route
     - 446 tracks, none short
     - 442 tracks, none short
     - 404 tracks, none short
   * - DRC, antenna and wiring faults after routing
     - 0
     - 0
     - 0

final-44's worst setup path ends at ``u_sequencer.read_address[4][5]``, and
no slew, load or fanout limit is broken in its final report. The SRAM clock
pins arrive 0.178 ns before the mean of the sequencer's registers at ss on
extracted wires, against 0.049 ns at the tree stage, because routing added
0.14 ns to the taps behind the split point and almost nothing to the SRAMs'.
final-43 (tree-34 routed) read +0.508 ns setup and +0.210 ns hold.

Not run on final-44: the sign-off, the ECO revision and its clock report, the
equivalence check and the gate-level simulation. The tree stage reads
3.170 ns, 20 ps over the 3.15 ns aimed at. The margin for a further change of
a few hundred cells rests on the runs before (a change of 563 cells moved the
tree stage by 0.13 ns) and was not tried.

On the group-numbering RTL
--------------------------

The group lag and order of ``bd15c3b`` and the issue step of ``e531656``
change the sequencer, the write queue, the extractors and the rate trackers
(65,978 cells and 10,868 registers at synthesis, against 66,089 cells for
``899f871``). Laid out with release 1.4's tree script (final-46, at
``bd15c3b``), the tree stage read 3.417 ns at ss and the routed layout 2.998
to 3.614 ns, over the limit, with the latest register behind the sequencer's
tap. With tree-37's script (final-47, at ``e531656``) the layout gave:

.. code-block:: text

   tree stage  ss  2.915  3.244  0.329   latest u_xfade.fade_position[21][1]
   routed      ss  2.843  3.379  0.536   latest u_sequencer.g_channel[12].write_count[6]
               tt  1.616  1.919  0.303
               ff  1.109  1.316  0.208
   clock report: PASS

Routing added 0.135 ns to the tree stage's maximum. The guard change made
again on final-47 (eco-33) reads 2.840 to 3.383 ns at ss. The margin is
121 ps in the base and 117 ps in the ECO revision, from the project's clock
report on the flow's extraction. The sign-off's figures are in
``runs/signoff.rst``.
