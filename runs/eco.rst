ECO revision
============

eco-2 is the guard change (``eco/guard.patch``) made on the base's final
layout by the ECO stage (``make eco-gds``). The base database was final-13:
setup +0.006 ns at ss and hold +0.209 ns at ff on extracted wires. Slacks are
at ss with 5% OCV and the SRAM's typical view derated by 10%, so every figure
that crosses an SRAM is an estimate. eco-1, the first run of the stage, was
made on final-10 and is described under the repairs below.

The patch
---------

The patch moves the guarded sum into ``u_csr.threshold`` and adds two
registers, ``u_csr.programmed_threshold`` (7 bits) and ``u_csr.guard``
(4 bits), which CHANNEL_CONTROL reads back. Synthesis of the patched RTL gave
55,096 cells against the base's 54,550, because it maps much unchanged logic
differently, so the patch cannot be taken from a comparison of the two
netlists by structure. The patch script (``scripts/eco_diff.py``) compares
them by value instead. It simulates both with the same random values on every
register output, SRAM output and input port, over 262,144 patterns, some of
them biased towards 0 or 1 so that address decodes fire. A register or SRAM
input whose values differ is changed. In the modules that the patch edits
(here ``csr``, instance ``u_csr``), a register input that reads other inputs
than the base's also counts as changed.

.. code-block:: text

   eco_diff: registers of u_csr.*, *.u_csr.* are compared by the inputs they read as well
   eco_diff: 19 register and macro inputs changed, 7 of them on their own gates with rewired operands;
             the patched base gives the new values at every register and macro input
   eco_diff: 11 new flops, 92 copied gates, 19 rewired pins, 69 gates and 0 diodes swept

For a changed input the script first tries to keep the base's own gates. When
the new cone reads a new register where the base cone reads an old one with
the same bit index, and the base cone computes the new values once that
register is replaced, only the pins on the old register are rewired. A gate
that logic outside the cone also reads is cloned first. This served the seven
read-back bits of the threshold (``u_reg_port.read_hold[0]`` to ``[6]``). The
other twelve inputs (``u_csr.threshold``, ``u_csr.threshold_changed`` and
``read_hold[8]`` to ``[11]``) take a copy of their new cone, down to the nets
that the base already computes, which are found by their values. Those copies
read the base's own register-port read decodes and enables, for example.

The script then simulates the patched base and compares every register and
SRAM input with the new netlist. Where the rewired operands give a wrong
value, only the inputs concerned take a copy of their new cone: each wrong
input, and every rewired input whose changed gates lie in the base cone of a
wrong one. The check is repeated after each such change, and the script stops
on any difference that is left. Gates whose outputs are no longer read are
swept.

The layout
----------

The edit session (``flow/eco/edit.tcl``) opens the base's final database,
removes the fill and opens an incremental global route. It creates the cells
and rewires the pins, swaps the new flops for scan flops, sweeps the dead
gates, and places each new cell at the mean of the cells on its nets. Each new
flop joins the leaf clock net of its nearest flop on the same clock source,
traced past the tree's buffers and inverters, and is stitched into the scan
chain ahead of the nearest rising-edge flop. Every base cell is then locked, ``repair_design`` buffers the new nets, and
the new cells are legalized.

The eleven flops joined ``clknet_leaf_2_clock_branch_2_tap_net`` and
``clknet_leaf_5_clock_branch_2_tap_net``. Ten landed in chain 2 and one in
chain 1.

The detailed route rerouted the changed nets and cleared its violations in
nine iterations (263 after the first). Antenna repair added three diodes, after
which ``check_antennas`` found none.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - base (final-13)
     - eco-2
   * - setup WNS at ss (ns)
     - +0.006
     - +0.003
   * - setup TNS at ss (ns)
     - 0.000
     - 0.000
   * - hold WNS at ss (ns)
     - +0.783
     - +0.533
   * - hold WNS at ff (ns)
     - +0.209
     - +0.175
   * - hold WNS in shift mode at ss / ff (ns)
     - +0.800 / +0.209
     - +0.800 / +0.209
   * - router DRC violations, antenna violations
     - 0, 0
     - 0, 0
   * - design area
     - 3,610,089 um2, 48%
     - 3,610,825 um2, 48%

The changes against the base, from the stage's own count and the project's
comparison of the two DEF files (``make eco-compare``), which also counts the
antenna diodes and every net whose wiring changed:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - figure
     - ECO stage
     - ``eco-compare``
   * - cells added (11 flops, 92 copied gates, 26 repair buffers, 3 diodes)
     - 129
     - 132
   * - cells removed
     - 69
     - 69
   * - cells resized by repair
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 265
     - 281, and 132 new nets
   * - power grid shapes changed
     - n/a
     - 0 on met1 to met5

Cells added and moved come to 132, within the limit of 250.

What had to be repaired
-----------------------

The first run on final-13 added 287 cells and moved 5, over the limit:

.. code-block:: text

   eco_diff: rewired operands give wrong values at 2 inputs (u_reg_port.read_hold\[2\]$_DFFE_PP_/D,
             u_reg_port.read_hold\[4\]$_DFFE_PP_/D), so every changed input takes a copy of its new cone
   eco_diff: 11 new flops, 171 copied gates, 19 rewired pins, 202 gates and 0 diodes swept
   eco: 287 cells added, 5 moved, 12 resized, 202 removed

In final-13 the read-back of ``threshold[2]`` passes a ``bufinv_8``, and that
of ``threshold[4]`` a ``bufinv_8`` and two inverters. The script took
``bufinv`` for a buffer, because its name also matched the buffer pattern, so
it connected the rewired pins to ``programmed_threshold`` in the wrong
polarity. Its own check caught that, and it then copied the cones of all
nineteen changed inputs. ``bufinv`` now counts as an inverter only, and where
rewiring still gives a wrong value only the inputs concerned fall back to a
copy. With the old buffer pattern put back by hand, the fallback copied the
cones of ``read_hold[2]`` and ``[4]`` alone (112 copied gates against 171), and
the check passed. With one rewired pin pointed at the wrong register, the check
failed at ``read_hold[0]``.

The five moved cells were base cells that ``repair_design`` upsized (an
``and2_1`` to ``and2_4``, say), shifted together with a neighbour by the
repair's own legalization. Base cells were locked only after the repair. They
are now locked before it, so the repair buffers the new nets instead of
resizing base cells (26 buffers against 23, no base cell resized or moved).

On final-10 (eco-1), the stage added 114 cells and moved 6 (11 flops, 80
copied gates, 23 repair buffers). The items below were repaired on that run.

The first try matched the two netlists by structure and found the outputs of
unchanged logic different (``fs_rq_addr[22]`` through an ``a22o`` whose
inputs synthesis had mapped as ``or2`` and ``inv`` in one netlist and
``nand2b`` in the other), which led to the comparison by value above.

The first layout by value (104 cells added and moved) left three registers as
they were. Their new data differ from the base's only when CHANNEL_CONTROL is
written, a decode that the random patterns almost never hit, so their values
agreed. The sign-off command's ``equiv`` check found them:

.. code-block:: text

   FAIL  equiv  5 of 6 items passed, 366 s
         fail registers: 3 of 9859 registers' next states differ from the synthesised netlist:
         u_csr.threshold[5], u_csr.threshold[6], u_csr.threshold_changed

The script now also compares, for the registers of the modules that the patch
edits, which inputs each register's data read, and its check mode
(``eco-verify``) finds the same three registers on that layout. The rerun
copied their cones, 15 more gates.

The first layout also created the new registers' nets with plain brackets
(``u_csr.guard[0]``), and the netlist writer then took them for bits of a bus
(``\u_csr.guard [0]``). The patch now names nets and cells as the database
keeps escaped names, with the brackets escaped.

The chain trace that the scan flush takes its lengths from stopped in chains 2
and 3 of both routed netlists, because it did not pass the ``clkdlybuf``
buffers on the scan inputs and failed on the inverters that antenna repair
leaves without an output net. Both are mended, and the floorplan check passes
those inverters too. With the ECO's eleven flops in chain 2, the floorplan
check's rule that chains differ by at most one flop fails, so the ECO's check
allows the chains to differ by the flops that the ECO added.

Checks
------

``signoff run signoff/afs_eco.toml --only logic,structure --out build/so_eco_logic``
on eco-2:

.. code-block:: text

   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  crossings    8 of 8 items passed, 83 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  frozen       5 of 5 items passed, 201 s
           note: clock_tree: frozen.except allows 11 changes
   PASS  rtl          7 of 7 items passed, 582 s
           note: not a full proof: 242 of 30327 compare points rest on 20000 random cycles
                 (g_rate[0].u_rate_track.phase[28], ... and 239 more)
   SIGNOFF PARTIAL afs_eco (not signed off): 6 passed

The project's own checks on eco-2:

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - check
     - result
     - figures
   * - ``make eco-compare``
     - pass
     - 132 cells added and moved, no supply shape changed
   * - ``make eco-verify``
     - pass
     - the routed netlist gives the synthesized netlist's values at every
       register and SRAM input and output over 262,144 patterns

The random patterns hit the CHANNEL_CONTROL read of a changed read-back bit in
only 3 to 15 of the 262,144 patterns, so the script's own check and
``eco-verify`` are weak evidence for those inputs. The sign-off command's
``equiv`` check is the proof that counts.

The scan flush, the four-state simulation, ``floorplan-check-eco``,
``clock-report-eco``, ``equiv-eco`` and ``make handoff`` were not run on
eco-2. On eco-1, ``clock-report-eco`` failed on the base's insertion delay
(3.666 to 4.061 ns at ss against 3.5 ns) and ``equiv-eco`` gave no answer
within 600 s (exit 2). The whole sign-off of the ECO revision (timing, layout,
decks, bench and gate-level simulation) has not been run.

eco-3
-----

eco-3 is the same stage, unchanged, on final-15, the base layout that
signoff-4 judged. The patch script kept the base's gates for the seven
read-back bits and copied cones for the other twelve inputs:

.. code-block:: text

   eco_diff: 19 register and macro inputs changed, 7 of them on their own gates with rewired operands; the patched base gives the new values at every register and macro input
   eco_diff: 11 new flops, 87 copied gates, 19 rewired pins, 73 gates and 0 diodes swept
   eco: 136 cells added, 0 moved, 0 resized, 73 removed
   eco: 295 nets routed again
   eco route: 0 antenna violations left
   eco route: 0 DRC violations left

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - final-15 (base)
     - eco-3
   * - setup WNS at ss, flow / sign-off (ns)
     - +0.109 / +0.012
     - +0.102 / +0.010
   * - hold WNS, flow at ff / sign-off (ns)
     - +0.155 / +0.181
     - +0.154 / +0.180
   * - clock insertion at ss, project's report (ns)
     - 2.960 to 3.477
     - 2.965 to 3.484
   * - scan chains
     - 1,233 or 1,234 flops each
     - chain 1 1,241, chain 2 1,237, others as the base

The new flops went into chains 1 and 2, the chains nearest to ``u_csr``. The
whole sign-off of eco-3 is signoff-4's second level (``runs/signoff.rst``):
SIGNOFF PASS with 30 checks, the frozen table (no change of ports, pins,
outline or clock tree) and the goal of at most 250 cells added and moved (136)
among them. The sign-off counts 488 nets rerouted, where the stage counts
295 that it routed again on purpose; the sign-off compares every net's wires
with the base's, and the difference between the two counts was not traced.


eco-4
-----

eco-4 is the same stage, unchanged, on final-17, the base layout whose scan
chains each end on a flop with a reset and whose clock trunk is routed at the
least width (``runs/clock_tree.rst``). The patch script made the same choices
as on final-15:

.. code-block:: text

   eco_diff: 19 register and macro inputs changed, 7 of them on their own gates with rewired operands; the patched base gives the new values at every register and macro input
   eco_diff: 11 new flops, 87 copied gates, 19 rewired pins, 72 gates and 0 diodes swept
   eco: 133 cells added, 0 moved, 0 resized, 72 removed
   eco: 293 nets routed again
   eco route: 0 antenna violations left
   eco route: 0 DRC violations left

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - final-17 (base)
     - eco-4
   * - setup WNS at ss, flow / sign-off subset (ns)
     - +0.086 / +0.113
     - +0.081 / +0.112
   * - hold WNS, flow at ff / sign-off subset (ns)
     - +0.157 / +0.163
     - +0.155 / +0.161
   * - clock insertion at ss, project's report (ns)
     - 2.789 to 3.242
     - 2.789 to 3.244
   * - scan chains
     - 1,233 or 1,234 flops each
     - chain 1 1,241, chain 2 1,237, others as the base

The sign-off figures are from ``signoff run ... --only
slack,electrical,clocks`` on each level (out folders ``build/so_se17`` and
``build/so_se17_eco``), which passed all three groups on both.

Equivalence in two steps
~~~~~~~~~~~~~~~~~~~~~~~~

On eco-1 and eco-3 the project's equivalence run of the routed ECO netlist
against the patched RTL gave no answer within 600 s: 128 compare points of
5,400 to 6,400 gates each were undecided, and the diagnosis named the tree's
32 copies of the lane clock gate as registers without a partner. The routed
netlist holds the base's cells with the ECO's copied cones, so the inner stages
of the ECO's synthesis, which guide the search, match only part of it. A trial
that gave the base's stages as well left 230 points undecided.

``make equiv-eco`` now proves two pairs, each with the equivalence checker:

* the ECO's synthesized netlist against the patched RTL, with the job file of
  the base's proof and the ECO's synthesis stages as guide: EQUIVALENT, mode
  replace;
* the ECO's routed netlist against its synthesized netlist, register by
  register from the first frame (``registers: paired``), with the tree's copies
  of a clock gate allowed to pair with the one gate (``cloned_gates: allow``,
  reason in ``tools/equiv_gates.yaml.in``): EQUIVALENT, mode strict.

Together they prove the routed ECO netlist equal to the patched RTL with
``scan_en`` and ``scan_mode`` at 0. The second step was seen to fail on a copy
of eco-3's routed netlist with one ``and2_1`` made an ``or2_1``: exit 2, with
345 points that differ. On eco-4 the four-state check, the scan flush (chain
lengths as above), ``floorplan-check-eco``, ``eco-compare``, ``eco-verify`` and
``equiv-eco`` passed when run by hand; the whole sign-off of eco-4 is in
``runs/signoff.rst``.

eco-5
-----

eco-5 is the stage on final-18, the base layout with the register port's
change for finding A7 (the RTL's one changed term gave 54,604 cells in
synthesis against 54,915, and a new placement). The patch script made the
same choices as before. The new flops now all fell into chain 1, beside
``u_csr.rate_target``, ``u_csr.frame_base`` and ``u_csr.threshold``, on
three leaf clock nets of branch 2.

The stage as it stood repaired slew and load of the new nets but not hold,
and on final-18 the reset removal check of two new flops failed after
routing:

.. code-block:: text

   u_csr.programmed_threshold[4]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    1.420    1.408   -0.012 (VIOLATED)
   u_csr.programmed_threshold[3]$_DFFE_PP0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    1.420    1.408   -0.012 (VIOLATED)

At global routing the same pins read -0.099 ns at ff. The stage now puts a
``dlygate4sd3_1`` ahead of the new flops' inputs that come within the
0.2 ns hold margin on placement estimates, one a net and up to three deep,
and leaves the base's paths alone. On final-18 it added four, on three reset
nets:

.. code-block:: text

   eco: hold round 1, delay cell ahead of 3 pins of net21398
   eco: hold round 1, delay cell ahead of 2 pins of net21397
   eco: hold round 1, delay cell ahead of 2 pins of net21396
   eco: hold round 2, delay cell ahead of 1 pins of net21397
   eco: 156 cells added, 0 moved, 0 resized, 72 removed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - final-18 (base)
     - eco-5
   * - setup WNS at ss, flow (ns)
     - +0.088
     - +0.089
   * - hold WNS at ss / ff, flow (ns)
     - +0.766 / +0.210
     - +0.586 / +0.168
   * - clock insertion at ss, project's report (ns)
     - 2.793 to 3.249
     - 2.794 to 3.242
   * - scan chains
     - 1,233 or 1,234 flops each
     - chain 1 1,245, others as the base
   * - nets routed again by the stage
     - 
     - 320

signoff-6 failed on final-18 and was stopped during the ECO level, so eco-5
was not signed off.

eco-6
-----

eco-6 is the stage on final-19, whose flow reads the constraints again
once wires are loaded and hangs the test clock mux on its tap's net
(``runs/signoff.rst``, signoff-6). The new flops, placed at the middle of
their loads, stood 200 to 260 um from the nearest leaf buffer of their clock,
and the sign-off's checks of slew and clocks (``--only
slack,clocks,electrical`` on the ECO level) found three faults in turn, each
mended in the stage:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage as run
     - sign-off's finding
   * - every new flop on the leaf net of its nearest flop (six on one
       ``clkbuf_8`` leaf of eight)
     - clock pin slew at tt 178.6 ps (at most 150), 36 pins over
   * - at most two new flops a leaf net
     - clock pin slew at tt 170.6 ps, 61 pins over
   * - the leaf whose buffer stands nearest, at most two a leaf, each new
       flop moved to 75 um from that buffer
     - clocks pass; two new flops on a ``clkbuf_1`` branch of ten scan
       enables read 1.525 ns of slew at ss (at most 1.5)
   * - a new flop's scan enable joins the nearest branch whose driver is
       larger than size 1
     - slack, clocks and electrical pass (below)

The frozen tree may not be resized or given new buffers, so the stage has
to spread the new flops over the leaves and bring them near the buffers.
The patch script copied 97 gates (87 before), and no hold delay cell was
needed:

.. code-block:: text

   eco_diff: 11 new flops, 97 copied gates, 19 rewired pins, 71 gates and 0 diodes swept
   eco: 0 delay cells for hold at the new flops
   eco: 141 cells added, 0 moved, 0 resized, 71 removed
   eco: 308 nets routed again

``make eco-compare`` and the sign-off's goal count 145 cells added, the
cells of the routing stage's antenna repair among them, and the sign-off
counts 548 nets rerouted against the stage's 308.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - final-19 (base)
     - eco-6
   * - setup WNS at ss, flow (ns)
     - +0.011
     - +0.004
   * - hold WNS at ss / ff, flow (ns)
     - +0.752 / +0.208
     - +0.467 / +0.119
   * - clock insertion at ss, project's report (ns)
     - 2.804 to 3.193
     - 2.805 to 3.191
   * - scan chains
     - 1,233 or 1,234 flops each
     - chain 1 1,245, others as the base

The flow's setup figures now rest on the same reference pin as the
sign-off's, so they are no longer about 0.2 ns optimistic on input paths;
the sign-off figures are in ``runs/signoff.rst`` (signoff-7).

eco-7 and eco-8
---------------

The same patch on final-20, the first base of release 1.1, gave the same
kind of change: 11 new flops and their cones, 134 cells added and none
moved. The flow's own report had no setup or hold miss above 0.1 ns apart
from one, but ``signoff run --only slack,clocks,electrical,sdc,constrained,exceptions``
failed the ECO level's electrical check (eco-7):

.. code-block:: text

   fail slew/func/ss_100C_1v60: 4 pins over; worst eco__058056_/Y 1.784 ns (at most 1.479)
   fail capacitance/func/ss_100C_1v60: 2 pins over; worst eco__058056_/Y 61.87 fF (at most 50.36)

A ``nor2_1`` of the guard's compare drove two loads 170 um apart. The
stage's repair runs before legalizing, on placement estimates that read the
new long nets at about 60% of their routed load, so it saw no fault there.
The stage now repairs slew and load a second time after legalizing, with
margins of 40% and with every base cell and every net between base cells
held (``set_dont_touch``), then legalizes again. A setup repair in the same
place was tried and left out, because it removed buffers that the slew
repair had just inserted, and a second nor2_1 kept 1.61 ns of slew.
eco-8, with the slew repair alone, had no slew or load miss in the flow's
report and passed the sign-off in signoff-8:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - eco-7
     - eco-8
   * - cells added, moved (stage)
     - 134, 0
     - 146, 0
   * - slew misses at ss, flow report
     - 9 pins, worst 1.88 ns
     - none
   * - setup WNS at ss, flow (ns)
     - -0.011 (a read-back path against its 12 ns bound)
     - +0.514
   * - sign-off electrical
     - fail (4 pins of slew, 2 of load)
     - pass (signoff-8)

eco-9 and eco-10
----------------

On final-21, whose pins are 1.0's again, the ECO with the repair after
legalizing (eco-9) still left one slew miss in the flow's own report:

.. code-block:: text

   eco__070118_/Y                          1.49    2.09   -0.60 (VIOLATED)
   u_csr.programmed_threshold[5]$_DFFE_PP0P_/D    1.50    2.09   -0.59 (VIOLATED)

The ``o21ai_0`` stood 76 um from its flop, but its route went round the
coefficient SRAM beside it, which placement estimates do not see. The stage
now routes the changes globally, repairs slew and load on the new logic once
more on those routes (margins of 20%, base cells and nets held), legalizes,
and routes the changes again (eco-10). That left no slew or load miss in the
flow's report. The legalizer moved one base inverter (``_049652_``) by
0.92 um although the base cells were locked, so the stage counts one cell
moved:

.. code-block:: text

   eco: 148 cells added, 0 moved, 0 resized, 62 removed
   eco: after the repair on global routes, 155 cells added, 1 moved, 0 resized, 62 removed
   eco: 288 nets routed again

Why the legalizer moved a locked cell was not found.

Spare gate mapping (map-1)
--------------------------

Release 1.2 builds the guard revision from spare cells in metal alone, so
the patch's copied gates must use the spare cells' gate types: ``nand2_2``,
``nor2_2``, ``inv_2``, ``mux2_2``, ``xnor2_2``, ``a21oi_2`` and ``o21ai_2``,
with ``buf_4`` where a net must repeat another and ``conb_1`` for a constant.
``make eco-map`` writes the copied gates of ``patch.txt`` as one module of
continuous assignments from each master's Liberty function
(``scripts/eco_map.py --write-cone``), maps it by synthesis with every other
cell barred, and writes ``patch_mapped.txt``, in which the mapped gates
(``eco_map_N``, inner nets ``eco_map_net_N``) replace the copied gates. The
new flops, clock roots, rewired pins and swept cells stay as they were, and
so do the nets that a flop or a rewired pin reads. The module's inputs are
the nets that the copied gates read and do not drive, and each net that
something outside the copied gates reads is an output of its own, so no net
of the patch is lost. ``make eco-map-check`` proves the mapped module and the
cone written back from ``patch_mapped.txt`` equal to the original cone.

map-1 ran on a base layout built from the same RTL, constraints and scripts as
``33448c8`` (setup +0.872 ns, hold +0.209 ns at ff in the flow's report), with
the ECO netlist of ``make eco-synth``. That base has no spare cells yet. The
lines below come from the patch script, from the mapping script on
``patch.txt`` and on ``patch_mapped.txt``, and from the check.

.. code-block:: text

   eco_diff: 11 new flops, 94 copied gates, 19 rewired pins, 68 gates and 1 diodes swept
   eco_map: cone eco_patch_cone with 87 inputs, 30 outputs, 67 inner nets, 11 gates deep
   eco_map: 30 outputs kept, 67 nets of the copied gates replaced by 116 inner nets of the mapped gates
   eco_map: cone eco_patch_cone with 87 inputs, 30 outputs, 116 inner nets, 15 gates deep
   eco-map-check: PASS, the mapped patch computes the cone of the patch

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - gates by type
     - patch.txt
     - patch_mapped.txt
   * - ``nand2`` (``_1``, ``b_1``; spare ``_2``)
     - 12
     - 38
   * - ``nor2`` (``_1``; spare ``_2``)
     - 13
     - 23
   * - inverters (``_1`` to ``_8``; spare ``inv_2``)
     - 12
     - 24
   * - ``a21oi`` (``_1``; spare ``_2``)
     - 8
     - 23
   * - ``o21ai`` (``_0``, ``_1``; spare ``_2``)
     - 6
     - 21
   * - ``mux2_2``
     - 0
     - 17
   * - ``xnor2``, ``xor2``
     - 7
     - 0
   * - ``fa_1``
     - 3
     - 0
   * - other AND-OR and OR-AND gates, ``and2`` to ``and4``, ``or2``,
       ``nand3``, ``buf_12``
     - 33
     - 0
   * - total
     - 94
     - 146
   * - gates on the longest path
     - 11
     - 15

The mapping takes 52 more gates and four more levels of logic ahead of
``u_csr.threshold`` and the register port's read-back registers. The
release's spare cells must hold at least this many gates of each type.

To see that the check fails, ``make eco-map-check`` was run with
``ECO_MAP_CANDIDATE`` set to a copy of the mapped module in which ``A1`` and
``B1`` of one ``a21oi_2`` were swapped. It stopped with two outputs that
differ (``eco__024837_``, ``eco__024847_``). ``scripts/eco_map.py`` was seen
to stop with exit 1 on a master that the library lacks (``nor2_7``), on a
latch given as a gate, on a Liberty function that it cannot parse, on a mapped
gate outside the spare types (``nand2_1``) and on an output of the mapped
module left undriven.

As a trial, the ECO's edit stage (``flow/eco/edit.tcl``) was run on a copy of
the base with ``patch_mapped.txt`` in place of ``patch.txt``. It took the
patch as it is and went through its global route:

.. code-block:: text

   eco: 11 new flops, 19 pins rewired
   eco: 69 cells swept
   eco: 157 new cells placed beside their loads
   eco: after the repair on global routes, 198 cells added, 0 moved, 0 resized, 69 removed

On global routes the stage's report gave setup +0.688 ns at ss, against
+0.872 ns for the base on extracted wires, and hold +0.166 ns at ff. It also
showed one slew miss at a base driver, which the base's final report does not
have:

.. code-block:: text

   rebuffer3940/A                          1.50    1.59   -0.09 (VIOLATED)
   _072821_/Y                              1.50    1.59   -0.09 (VIOLATED)

That stage still creates and places new cells, so the trial says only that
the mapped patch can be read, and its slacks rest on global routes. The slew
miss was not traced. Assigning the mapped gates to spare cells, the detailed
route, timing on extracted wires and the sign-off of a guard revision built
from spares were not run.

eco-34
------

The guard change was made again on final-48, the base of the sequencer whose
groups 2 to 4 follow the audio clock phase. ``make eco-gds`` closed it in the
fifth of its five attempts, in the build folder of signoff-22 at
``3451859``: 0 cells added, removed, moved or resized, 492 nets touched, 0
DRC violations on the changed nets, and flow setup +0.507 ns against the
base's +0.517 ns, hold +0.153 ns at ff in both.

.. code-block:: text

   eco: attempt 1   11 violations on changed nets, 6 spares under them left out
   eco: attempt 2   1 violation after the rounds, 1 spare left out
   eco: attempt 3   1 violation after the rounds, 2 spares left out
   eco: attempt 4   0 violations; the finish hands back 2 nets that miss a limit or slow a failing path
   eco: attempt 5   0 violations, 0 DRC violations; finished

With the route script as it stood before, every attempt stopped on
violations of the changed nets. Two changes (``flow/eco/metal_route.tcl``,
``1cf62d8``, ``93931e9`` and ``3451859``) let it go on:

* The spares that the next binding leaves out include every bound spare on
  a net of a violation, not only those under it. The first binding's short
  between ``g_rate[0].u_rate_track.step[9]`` and the output of a spare buffer,
  which a slew repair had bound 605 um from the driver of the net it splits,
  lay under no spare, and the stage had given up at once. The second binding
  routed without it.
* After the first route the nets of the violations are routed again, up to
  three rounds, with the held signal nets they meet freed beside them. The
  changed net ``_000990_`` (an ``inv_12`` output with ten loads and one new
  load on a bound ``a21oi``) met a held stub of ``net15302`` over the access
  to the input of ``rebuffer11734`` and a held pin net of ``_081694_`` in
  every binding. Freed, both moved, and ``_000990_`` and ``net15302`` then
  met on one met2 track at x = 1158 um, y = 1113.5 to 1116.5 um, over a spare
  cell, which the next binding left out. The fourth binding routed clean.

.. code-block:: text

   eco route: 2 violations on changed nets, 46 between held nets alone
   eco route: round 1 routes 1 changed nets again and frees 2 held nets: _000990_ net12818 net15302
   eco route: 1 violations on changed nets, 46 between held nets alone
   violation type: Short
     srcs: net:_000990_ net:net15302
     bbox = (1157.9800, 1113.8500) - (1158.1200, 1116.5500) on Layer met2

Four trials on the second binding, in the working build, were not kept,
since none of them closed that short: freeing every held net within 3 um
(73 nets, then 1,029) or 1 um of the violations left hundreds of new
violations; a reserve of 30% of each layer in the rounds' global route and
routing the freed nets first, with ``_000990_`` held as it lay, each left
the same short; and a binding that reads a net through two inverters of the
base found no such copy for the bound ``a21oi`` nearer than ``_000990_``.
