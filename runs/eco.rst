ECO revision
============

eco-1 is the guard change (``eco/guard.patch``) made on the base's final
layout by the ECO stage (``make eco-gds``). The base database was the final
layout with the figures of final-10: setup +0.031 ns at ss and hold +0.171 ns
at ff on extracted wires. Slacks are at ss with 5% OCV and the SRAM's typical
view derated by 10%, so every figure that crosses an SRAM is an estimate.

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
   eco_diff: 11 new flops, 80 copied gates, 19 rewired pins, 63 gates and 0 diodes swept

For a changed input the script first tries to keep the base's own gates. When
the new cone reads a new register where the base cone reads an old one with
the same bit index, and the base cone computes the new values once that
register is replaced, only the pins on the old register are rewired. This
served the seven read-back bits of the threshold (``u_reg_port.read_hold[0]``
to ``[6]``), whose base gates (six ``o22ai`` and one ``o2bb2ai``) now read
``programmed_threshold``. The other twelve inputs (``u_csr.threshold``,
``u_csr.threshold_changed`` and ``read_hold[8]`` to ``[11]``) take a copy of
their new cone, down to the nets that the base already computes, which are
found by their values. The script then simulates the patched base and compares
every register and SRAM input with the new netlist, and stops on any
difference. Gates whose outputs are no longer read are swept.

The layout
----------

The edit session (``flow/eco/edit.tcl``) opens the base's final database,
removes the fill and opens an incremental global route. It creates the cells
and rewires the pins, swaps the new flops for scan flops, sweeps the dead
gates, and places each new cell at the mean of the cells on its nets. Each new
flop joins the leaf clock net of its nearest flop on the same clock source,
traced past the tree's buffers and inverters, and is stitched into the scan
chain ahead of the nearest rising-edge flop. ``repair_design`` then buffered
the new nets, and the new cells were legalized with every base cell locked.

All eleven flops landed in chain 2, which grew from 1,231 to 1,242 flops. The
guard flops joined ``clknet_leaf_13_clock_branch_1_tap_net`` and the
programmed threshold ``clknet_leaf_16_clock_branch_1_tap_net``.

The detailed route rerouted the changed nets and cleared 185 violations in
five iterations. It found 28 antenna violations on them and repaired them
with 32 jumpers and two diodes, after which ``check_antennas`` found none, so
the script's own repair rounds did not run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - base (final-10)
     - eco-1
   * - setup WNS at ss (ns)
     - +0.031
     - +0.031
   * - setup TNS at ss (ns)
     - 0.000
     - 0.000
   * - hold WNS at ss (ns)
     - +0.655
     - +0.451
   * - hold WNS at ff (ns)
     - +0.171
     - +0.137
   * - hold WNS in shift mode at ss / ff (ns)
     - +0.655 / +0.171
     - +0.641 / +0.166
   * - router DRC violations, antenna violations
     - 0, 0
     - 0, 0
   * - design area
     - 3,602,363 um2, 48%
     - 3,603,106 um2, 48%

The changes against the base, from the stage's own count and the project's
comparison of the two DEF files (``make eco-compare``), which also counts the
two antenna diodes and every net whose wiring changed:

.. list-table::
   :header-rows: 1
   :widths: 44 18 18

   * - figure
     - ECO stage
     - ``eco-compare``
   * - cells added (11 flops, 80 copied gates, 23 repair buffers)
     - 114
     - 116
   * - cells removed
     - 63
     - 63
   * - cells resized by repair
     - 8
     - 8
   * - cells moved
     - 6
     - 6
   * - nets rerouted
     - 243
     - 304, and 117 new nets
   * - power grid shapes changed
     - n/a
     - 0 on met1 to met5

Three of the six moved cells are among the eight that ``repair_design``
resized, and the other three are two buffers and a gate on nets that it
repaired. Every base cell was locked during legalization, and the stage does
not record whether the repair or the legalizer moved them. Cells added and
moved come to 122, within the limit of 250.

What had to be repaired
-----------------------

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
on the rerun's layout:

.. code-block:: text

   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  crossings    8 of 8 items passed, 105 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  frozen       5 of 5 items passed, 257 s
           note: clock_tree: frozen.except allows 11 changes
   PASS  rtl          7 of 7 items passed, 771 s
           note: not a full proof: 246 of 30281 compare points rest on 20000 random cycles
                 (g_rate[0].u_rate_track.phase[26], ... and 243 more)
   SIGNOFF PARTIAL afs_eco (not signed off): 6 passed

A run with ``goals`` on the first layout read ``eco_cells_changed`` as 104
and passed it, and the locked goals on the bench's cycles and the die area had
no figure in a partial run. The project's own checks on the rerun's layout:

.. list-table::
   :header-rows: 1
   :widths: 38 12 50

   * - check
     - result
     - figures
   * - ``make eco-compare``
     - pass
     - 122 cells added and moved, no supply shape changed
   * - ``make eco-verify``
     - pass
     - the routed netlist gives the synthesized netlist's values at every
       register and SRAM input and output over 262,144 patterns; on the
       first layout it fails on the three registers above, and on the base's
       netlist on 16 inputs and 11 missing registers
   * - ``make scan-flush`` on the ECO's netlist with its traced lengths
     - pass
     - 9,859 flops, chain 2 of 1,242 and the rest of 1,231; with the lengths
       of chains 2 and 7 swapped it fails on those two chains
   * - ``make xcheck-netlist`` on the ECO's netlist, ``make xcheck-eco``
     - pass
     - no control output unknown in 78,836 sampled cycles
   * - ``make floorplan-check-eco``
     - pass
     - utilization 45.96%, chains allowed to differ by 12
   * - ``make clock-report-eco``
     - fail
     - 3.666 to 4.061 ns at ss against 3.5 ns, skew 0.395 ns; the base's tree
       and the base's miss
   * - ``make equiv-eco``
     - fail
     - no answer within 600 s at four threads (exit 2): 128 points of 5,300
       to 6,300 gates undecided, and the tree's clones of the lane clock gate
       (``u_engine.u_lane_clock_gate.u_cell_1`` and on) without a partner
   * - ``make handoff``
     - pass
     - every view of both revisions; the two LEF files are equal

The equivalence checker of ``make equiv-eco`` has not answered on any ECO
layout. On the first layout a run by hand with the inner stages of both
syntheses as hints, both resets named and 1,500 s could not close the data of
``u_csr.threshold[5]`` and ``[6]``, which were then wrong, and gave no answer
after 1,212 s. The base's routed netlist has not been tried, to tell whether
the clock gates that the tree cloned keep it from an answer. The sign-off
command's ``equiv`` and ``rtl`` checks pass on eco-1.

The whole sign-off of the ECO revision (timing, layout, decks, bench and
gate-level simulation) has not been run.
