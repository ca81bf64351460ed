Whole sign-off runs
===================

signoff-1
---------

The first whole run of ``signoff run signoff/afs.toml`` judged final-6 (RTL of
``950239e``, 55,085 cells in the sign-off's count) in both modes at every
corner. It took 53 minutes, most of it in DRC (3,160 s) and LVS (1,902 s),
and ended in SIGNOFF FAIL with 14 checks passed.

.. code-block:: text

   PASS  lock, design, size, placement, grid, antenna, macros, lvs, routing,
         corners, exceptions, constrained, sdc, goals
   OPEN  bench        frames: read of frame 9 index 6, never written
   OPEN  slack        setup/func/ss: -0.284 ns, scan_in[7] to u_xfade.fade_position[16][2]/SCD
   OPEN  electrical   slew/func/ss: 306 pins over, worst .../track_position[25]/SCE 2.052 ns
   FAIL  drc          rule/npc.2: 2 at (2906.82, 1505.28) and (1632.62, 79.98)
   FAIL  clocks       port_skew/shift/ss/clk: 1.3214 ns (at most 1.2), u_reg_port.access_wdata[11]
   FAIL  parasitics   21 of 68565 loaded nets have no or partial parasitics: clock_branch_0_tap, ...
   FAIL  gatesim      synth: emb_valid design 0, model 1 at 6.173 ns in every run
   ERROR rtl, structure, crossings, equiv, power, ir
         final.v:235122: Cannot add cell `\clock_branch_0_tap' because a signal with the
         same name was already created
   ERROR coverage, mutants   run test=frames does not pass
   ERROR record       runs/signoff.csv has no row for afs

The failures fall into six classes.

* The designed clock tree gave 22 cells and their output nets one name. The
  netlist readers stop on it, so every check that reads the routed netlist
  (rtl, structure, crossings, equivalence, gate simulation, power and IR)
  could not run, and the parasitics check found those 21 nets unnamed in the
  SPEF. The tree now names each net after its cell with ``_net`` added.
* The testbench began to compare one clock edge too early. Registers that
  start unknown in the gate simulation take the reset only at the first edge,
  so the model's ``emb_valid`` was still random there. Comparison now starts
  at the second edge.
* The frames run failed on old-stream reads past the end of 6-sample frames,
  and coverage and mutants need every run to pass. The run now passes against
  the playback rule of the frozen RTL (specification, Frame store).
* Two ``and2_0`` cells met the cell in the next row closer than npc.2 allows.
  Synthesis and repair now bar ``and2_0``.
* Setup missed on the scan input path of the functional mode (-0.284 ns) and
  on the rate tracker (-0.074 ns), and 306 scan-enable pins behind repair
  buffers were over the 1.5 ns slew limit. The rate tracker's fill error is
  now registered a cycle ahead (``5acefce``), repair keeps 20% of the slew
  limit in hand, and the scan input path is still open.
* In the shift mode the register port's flops hang on ``clk`` behind the
  clock multiplexer and the register clock's tree, 1.32 ns from the mean of
  the port registers against 1.2 ns. That is still open.

No figure of this run rests on the routed netlist's simulation, so power and
IR drop were not measured.

signoff-2
---------

The second whole run judged final-9 (RTL of ``5acefce`` with the fixes
above, outline frozen) in 61 minutes and wrote its 14 figures to
``runs/signoff.csv``. Setup slack was +0.052 ns and hold +0.184 ns at the
worst corners, power 168 mW with each SRAM at 6 mW, and 22 checks passed:
lock, design, size, bench, equivalence, coverage, antenna, grid, macros,
placement, parasitics, corners, power, exceptions, clocks, constrained, sdc,
routing, IR drop, LVS, DRC (npc.2 is gone with ``and2_0`` barred) and goals.
The slack check failed only on its stale pending row.

.. code-block:: text

   FAIL  structure    24 constant outputs (emb_data[0]...), 80 unread inputs (fs_rd_data[24]...)
   FAIL  crossings    5521 crossings with no [[crossing]] entry
   FAIL  gatesim      fs_wr_data design 8280000000e83444, model 8280000000fff74f at 81.3 us
   FAIL  electrical   slew/func/ss: 374 pins over; worst rebuffer5160/A 3.47 ns (at most 1.5)
   FAIL  mutants      all: 70 % (at least 85), 21 of 30 caught
   FAIL  rtl          57 of 9827 registers' next states differ: u_xfade.fade_active[0], ...
   PASS  ir           static, VPWR and VGND each fed at the 40 points of power.sources

* The constant outputs and unread inputs are the port formats' fixed and
  unused bits, and the crossings are the register port's handshake and the
  resets. Both are now listed with their reasons, and ``structure`` and
  ``crossings`` pass on final-9 (signoff-cx).
* The gate-level runs loaded the coefficient table while the engine ran,
  which the SRAMs' random start let into the output. Every run now loads the
  whole table first; 12 of the 16 items then pass (signoff-gs), and mode and
  review_reset still fail from one random start.
* The slews were on the scan-enable tree, which both modes hold constant, so
  repair never saw them. The global-route stage now repairs with scan_en
  free, and final-10 passes ``slack`` and ``electrical`` (signoff-slew:
  setup +0.052 ns, hold +0.187 ns).
* New tests raised the mutants from 21 to 24 of 30; six survive.
* The register-level comparison could not pair 57 registers of the
  crossfader that the equivalence checker proves; they are now listed under
  ``[[retimed]]``, which no run has tried yet.

Partial runs
------------

These ran some checks of the sign-off between the whole runs.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - run
     - checks, on
     - result
   * - signoff-mutants4
     - lock, design, bench, mutants on the frozen RTL with the new tests
     - 24 of 30 drawn mutants caught (26 needed), 17 of 20 in control logic
   * - signoff-coverage
     - coverage on the same sources
     - 99.07% of lines, 97.90% of branches, no exclusion
   * - signoff-cx
     - structure and crossings on final-9 with the new entries
     - both pass
   * - signoff-gs
     - lock, design, bench and gatesim with the whole table loaded first
     - bench passes (runs 49 s together under load); gatesim 12 of 16, mode
       and review_reset fail from random start seed 2
   * - signoff-slew
     - slack and electrical on final-10
     - both pass apart from their stale pending rows: setup +0.052 ns, hold
       +0.187 ns

signoff-3
---------

The third whole run judged final-10 with the configuration of ``8cfd806``,
in 57 minutes, and wrote its figures to ``runs/signoff.csv``. 26 checks
passed, among them slack (setup +0.052 ns, hold +0.187 ns), electrical,
clocks, structure, crossings, equivalence, coverage, power (168 mW), IR drop,
routing, antenna, DRC and LVS. The verdict was SIGNOFF FAIL on three.

.. code-block:: text

   FAIL  gatesim   12 of 16: mode and review_reset fail from seed2 only
                   (input 1's read set not requested after 6750 cycles;
                   emb_data 0x00ce0d00 against 0x019c1b00)
   FAIL  rtl       57 of 9827 registers' next states differ: u_xfade.fade_active[0], ...
   OPEN  mutants   25 of 30 caught (at least 26)

The gate-level rows and the mutants are listed in ``signoff/pending``; the
run started before the gate-level rows were added. The crossfader's
registers were listed under ``[[retimed]]`` after the run started, so the
register-level comparison has not yet been run with that entry.

signoff-pre
-----------

A whole run of ``signoff/afs.toml`` on final-13, the first layout of the
redesigned clock tree on the final netlist, was started before the
reference model followed the review fixes, to find layout faults early
(``--out build/signoff_pre``, not recorded). 23 checks passed, DRC, LVS, IR
drop, clocks, routing and the register-level comparison among them. The
bench, coverage, mutant and gate-level checks failed on the model, and two
faults came from the tree:

.. code-block:: text

   FAIL  electrical  slew/func/ss_100C_1v60: 40 pins over; worst u_engine.u_lane_clock_gate.u_cell_11/SCE 2.85 ns (at most 1.5)
   FAIL  slack       setup/func/ss_100C_1v60: -0.057669 ns, fs_rd_tag[3] to u_slip_ctrl.table_data[1][1]$_DFFE_PP_/D

Both are mended in final-14 (Runs, Core clock tree), whose slack and
electrical checks pass (setup +0.017 ns, hold +0.185 ns). final-15 passes
slack, electrical and clocks (setup +0.012 ns, hold +0.181 ns).

signoff-4
---------

``make signoff`` at ``94c4c94`` judged final-15 and its ECO eco-3, from a
build that was already up to date, so its layout steps rebuilt nothing. A
clone of ``c974079`` (the same flow inputs) built into an empty folder gave
byte-identical final DEFs and netlists for both revisions, and GDS files that
differ only in their library and structure dates (run clean-1). Both levels
ran with ``--record`` and wrote ``runs/signoff.csv``; the base took 35
minutes and the ECO revision 37.

.. code-block:: text

   SIGNOFF PASS afs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_cycles_per_output=32 synth_cells=54905 power_mw=169.64 setup_slack_ns=0.012229 hold_slack_ns=0.18063
   PASS  mutants      90 % (at least 85), 27 of 30 caught; control 18 of 20
   PASS  coverage     99.081 % of lines, 98.261 % of branches
   PASS  ir           drop/VGND 1.1520 % (at most 3), 20.7 mV; drop/VPWR 1.1216 %, 20.2 mV
   PASS  drc          3 of 3 items passed, 2109 s

   SIGNOFF PASS afs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       ports, pins, outline, clock_tree: 0 changes
   PASS  goals        eco_cells_changed 136 (at most 250); die_area_um2 7.6012e+06 (at most 7.6012e+06)
   figures: setup_slack_ns=0.009844 hold_slack_ns=0.180234 cells_added=136 cells_moved=0 nets_rerouted=488

The project's own steps of the same run:

.. code-block:: text

   signoff: xcheck           PASS  xcheck: PASS on the RTL
   signoff: scan-flush       PASS  scan-flush: PASS on build/flow/08_final.v
   signoff: xcheck-netlist   FAIL  xcheck: FAIL, first at: scan_out is 00000x10 at 740.760 ns, cycle 1 after release
   signoff: clock-report     PASS  clock report: PASS
   signoff: floorplan-check  PASS  6 passed, 0 failed
   signoff: eco-xcheck       PASS  xcheck: PASS on the ECO's RTL
   signoff: eco-scan-flush   PASS  scan-flush: PASS on build/eco/flow/08_final.v
   signoff: eco-xcheck-netlist FAIL  (as xcheck-netlist)
   signoff: eco-clock-report PASS  clock report: PASS
   signoff: eco-floorplan-check PASS  6 passed, 0 failed
   signoff: eco-compare      PASS  eco compare: PASS
   signoff: eco-verify       PASS  eco_diff: PASS
   signoff: eco-equiv        FAIL  Verdict: INCONCLUSIVE (exit 2): budget-exhausted 128 compare points are not decided

The four-state check of the routed netlists finds ``scan_out[2]`` unknown
after reset in functional mode: chain 2, stitched by location, ends on
``u_reg_port.read_hold[17]``, a register without reset. The ECO's own
equivalence run leaves 128 points undecided, where the sign-off's ``equiv``
and ``rtl`` checks pass. The three steps are listed in ``signoff/pending``.
The script's summary printed FAIL for both levels as well, because it
compared the whole verdict line with "SIGNOFF PASS"; the script now matches
the start of the line.

The floorplan check and the scan chain tracer took ``bufinv`` cells for
logic until ``c974079``, which was committed while this run went on, so the
run's own steps used the corrected scripts. Before the correction the
floorplan check failed on final-15's placement (chain 4 breaking after 64
flops at ``u_csr.mode_request[0]``).

signoff-5
---------

``make signoff`` at ``61a6a12`` (committed as ``b4d57ac`` with one record
file changed while the run went on) judged final-17 and its ECO eco-4, from
an empty build folder, so every stage from synthesis to GDS ran. The final
DEFs of both revisions came out byte-identical to those of final-17 and
eco-4 built earlier the same day. The whole run took 69 minutes: 7 for both
layouts to GDS, 31 and 30 for the two sign-off levels, and about one for the
project's steps.

.. code-block:: text

   SIGNOFF PASS afs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=54905 power_mw=170.35 setup_slack_ns=0.11267 hold_slack_ns=0.16271
   PASS  mutants      90 % (at least 85), 27 of 30 caught; control 18 of 20
   PASS  coverage     99.081 % of lines, 98.261 % of branches
   PASS  ir           drop/VGND 1.1542 % (at most 3), 20.8 mV; drop/VPWR 1.1238 %, 20.2 mV
   PASS  drc          3 of 3 items passed, 1854 s

   SIGNOFF PASS afs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       ports, pins, outline, clock_tree: 0 changes
   PASS  goals        eco_cells_changed 133 (at most 250); die_area_um2 7.6012e+06 (at most 7.6012e+06)
   figures: setup_slack_ns=0.11213 hold_slack_ns=0.16054 cells_added=133 cells_moved=0 nets_rerouted=525 power_mw=170.42

   signoff: PASS, all 18 steps

Every project step passed, the four-state check of both routed netlists and
the ECO's equivalence in two steps among them. The base's clock step now
reads the clock report on the final layout's extracted wires (2.789 to
3.242 ns at ss); in signoff-4 it read the placement estimates after the tree.

signoff-6
---------

``make signoff`` at ``05d0b70`` judged final-18 and eco-5 from an empty build
folder. final-18 carries the register port's change for finding A7, which
changed synthesis (54,604 cells) and the placement. The base level failed on
two checks:

.. code-block:: text

   FAIL  slack        fail setup/func/ss_100C_1v60: -0.11612 ns (at least 0), scan_in[0] to u_sdi_extract_1.history[2][5]$_DFFE_PP0P_/SCD; 5 of 20294 endpoints miss, by 0.3938 ns in all
   FAIL  clocks       fail port_skew/shift/ss_100C_1v60/clk: 1.3251 ns (at most 1.2), u_reg_port.reg_rdata[16]$_DFFE_PP_/CLK at 4.262, mean 2.937; 83 of 1013 port registers over
   SIGNOFF FAIL afs (not signed off): 27 passed; failed: slack, clocks

The layout tool had read the same scan-in path at +0.089 ns. The port
budgets count from a reference pin that ``at_mean_arrival`` picks, when the
constraints are read, as the register nearest the mean clock arrival. The
flow read its constraints with each stage's database, before any wires were
loaded, and so picked ``g_rate[0].u_rate_track.increment[2]``, whose clock
arrives at 2.851 ns at ss on the extracted wires, where the sign-off picked
``u_sequencer.g_channel[22].position[32]`` at 3.071 ns. Every input path
therefore read about 0.2 ns better in the flow than at the sign-off, which
the routed repair's 0.08 ns setup margin had covered until final-18. Read
again after the extracted wires of final-18 were loaded, the constraints
give the reference ``u_sequencer.g_channel[10].position[32]`` at 3.034 ns,
and the same path reads -0.094 ns in the flow, against -0.116 ns at the
sign-off.

In shift mode the 83 register-port flops take ``clk`` through the test
clock mux, which hung below a leaf of branch 2's tree and drove a tree of
its own. With the register-port flops spread a little wider by the new
placement, that tree's middle buffer carried 0.188 pF against 0.086 pF and
the flops came 0.29 ns later than on final-17, which had passed with
1.146 ns against the 1.2 ns limit.

Both are mended in the flow for final-19: the constraints are read again
once wires are loaded, before the repair at global routing, before the
routed repair and before each stage's report, and the tree stage hangs the
test clock mux on its tap's own net, above the tree builder's levels.

signoff-7
---------

``make signoff`` at ``5be6cc4`` judged final-19 and eco-6 from an empty build
folder, in 70 minutes. Both final DEFs came out byte-identical to the
layouts on which the sign-off's slack, clocks and electrical checks had
passed alone (``--only``) before the run.

.. code-block:: text

   SIGNOFF PASS afs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=54594 power_mw=168.58 setup_slack_ns=0.042179 hold_slack_ns=0.17234
   PASS  mutants      90 % (at least 85), 27 of 30 caught; control 18 of 20
   PASS  coverage     99.081 % of lines, 98.261 % of branches
   PASS  ir           drop/VGND 1.1481 % (at most 3), 20.7 mV; drop/VPWR 1.1171 %, 20.1 mV
   PASS  drc          3 of 3 items passed, 1888 s

   SIGNOFF PASS afs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       ports, pins, outline, clock_tree: 0 changes
   PASS  goals        eco_cells_changed 145 (at most 250); die_area_um2 7.6012e+06 (at most 7.6012e+06)
   figures: setup_slack_ns=0.047789 hold_slack_ns=0.114728 cells_added=145 cells_moved=0 nets_rerouted=548 power_mw=168.65

   signoff: PASS, all 18 steps

In the clock check the register-port flops sit 0.41 ns from the mean
arrival in shift mode at ss (1.33 ns on final-18), and the ECO's new flops'
clock pins are within the 150 ps slew limit at tt (the whole design's worst
is 119 ps). The surviving mutants are those of signoff-5 (6, 16, 24, and 94
and 100 in control logic).

signoff-budget
--------------

The functional mode held ``scan_in`` and ``scan_out`` to the 10 ns shift
budget against the 12.345 ns cycle. That budget has no source in the
functional mode, because ``scan_en`` is 0 there and the chip reads
``scan_out`` only in scan mode. Its paths were the worst setup paths of
final-19, which this branch rebuilt unchanged (budget-0), and held the routed
repair at +0.011 ns. The sign-off read the same layout as in signoff-7:

.. code-block:: text

   setup/func/ss_100C_1v60: 0.042179 ns, scan_in[1] to g_rate[1].u_rate_track.phase[28]$_DFFE_PP0P_/SCD
   output_setup/func/ss_100C_1v60: 0.25304 ns, u_core_reset.second_stage$_DFF_PN0_/Q to scan_out[1]

A whole cycle (``-max 0``) was tried first (budget-1). It removed the scan
paths from the top of the list, but ``signoff run --only
sdc,constrained,slack`` failed the constraint check:

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: [0, 0] ns against the mean clock arrival at ss_100C_1v60 (max above 0)
   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: [0, 0] ns against the mean clock arrival at ss_100C_1v60 (max above 0)

A budget of 0 ns from the mean clock arrival leaves the outside no time, and
the sign-off takes it for no budget. A false path is proved only for
``scan_in``, by the equivalence runs with ``scan_en`` at 0. The scan ports
therefore keep the share of the cycle that the shift mode leaves outside the
block, 10 of 40 ns, which is 3.1 ns at 12.345 ns (Toulonet-AFS
implementation, Scan ports). The layout with that budget (budget-2) came out
with the same figures as budget-1 apart from the scan paths, and
``signoff run --only sdc,constrained,slack --out build/so_sdc2`` passed all
three checks. The worst functional setup path is now an input from the frame
store, at the sign-off as in the flow:

.. code-block:: text

   setup/func/ss_100C_1v60: 0.56869 ns, fs_wr_ready to u_slip_ctrl.write_entry[2][35]$_DFFE_PP0P_/D
   output_setup/func/ss_100C_1v60: 1.3859 ns, u_slip_ctrl.head_set[11]$_DFFE_PP0P_/Q to fs_rq_valid

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, ss
     - budget-0 (10 ns)
     - budget-1 (0 ns)
     - budget-2 (3.1 ns)
   * - flow setup WNS, final report (ns)
     - +0.011
     - +0.540
     - +0.540
   * - sign-off setup, ``func`` (ns)
     - +0.042 (``scan_in[1]``)
     - +0.569 (``fs_wr_ready``)
     - +0.569 (``fs_wr_ready``)
   * - sign-off output setup, ``func`` (ns)
     - +0.253 (``scan_out[1]``)
     - +1.386 (``fs_rq_valid``)
     - +1.386 (``fs_rq_valid``)
   * - sign-off hold, worst corner (ns)
     - +0.172
     - +0.204
     - +0.204
   * - ``sdc``, ``constrained``
     - pass, pass
     - fail, pass
     - pass, pass
   * - design area (um2)
     - 3,607,657
     - 3,626,252
     - 3,626,252

The margin report (``make margin-report``) gives the worst functional setup
path of each group on the flow's own extraction at ss, with the ss corner
alone loaded:

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - group
     - budget-0 (ns)
     - budget-2 (ns)
     - path on budget-2
   * - ``reg_reg``
     - 0.250
     - 0.770
     - ``u_sequencer.g_channel[26].position[21]`` to
       ``u_sequencer.g_channel[6].ready_q``
   * - ``sram_reg``
     - 0.706
     - 1.424
     - ``u_dline_1.u_macro/dout1[7]`` to lane 0's ``sample_q[7]``
   * - ``reg_sram``
     - 0.501
     - 1.003
     - ``u_csr.enable`` to ``u_dline_7.u_macro/addr0[2]``
   * - ``in_sdi``
     - 5.011
     - 4.515
     - ``sdi1_data[26]`` to ``u_sdi_extract_1.chroma[1][6]``
   * - ``in_fs``
     - 0.461
     - 0.539
     - ``fs_wr_ready`` to ``u_slip_ctrl.write_entry[2][35]``
   * - ``in_slip``
     - 2.272
     - 2.183
     - ``slip_sequence`` to ``event_sequence``
   * - ``in_emb``
     - 1.262
     - 1.149
     - ``emb_ready`` to ``u_xfade.output_entry[2][7]``
   * - ``in_reg``
     - 4.948
     - 5.628
     - ``reg_req`` to ``u_reg_port.access_addr[8]``
   * - ``out_fs``
     - 1.529
     - 1.196
     - ``u_slip_ctrl.head_set[11]`` to ``fs_rq_valid``
   * - ``out_emb``
     - 3.605
     - 3.642
     - ``u_xfade.output_count[2]`` to ``emb_valid``
   * - ``out_reg``
     - 8.574
     - 8.621
     - ``u_reg_port.reg_rdata[24]`` to ``reg_rdata[24]``
   * - ``scan_in``
     - 0.084
     - 6.091
     - ``scan_in[6]`` to lane 0's ``word_q[3]/SCD``
   * - ``scan_out``
     - 0.009
     - 6.440
     - ``u_xfade.fade_position[5][3]`` to ``scan_out[7]``
   * - ``all``
     - 0.009
     - 0.539
     - the ``in_fs`` path

The report was seen to fail on bad inputs. ``make margin-report`` with
``08_final.ss.spef`` moved aside stopped with "build/flow/08_final.odb or
build/flow/08_final.ss.spef is missing" and exit 2. Run by hand, a copy of
the script whose ``emb_*`` pattern was changed to ``embx_*`` stopped with
"no input port matches embx_*", and the table of the ``margins`` step, on a
copy of the report without the ``in_slip`` line and with one slack garbled,
named both faults. The design area grew by
0.5% between budget-0 and budget-1, at the repair after global routing,
which was not looked into.

Not run: ``make signoff``, the other checks of the sign-off (clocks,
electrical, gate-level simulation and the rest) and the project's clock
report on budget-2, and the ECO revision on budget-2 with
``make margin-report-eco``.

signoff-8
---------

``make signoff`` at ``4dcb2d9`` judged the first layouts of release 1.1
(final-20 and eco-8) from an empty build folder, in 86 minutes, while local
CI ran beside it for the first nine. final-20 has the aging RTL and the
scan ports' 3.1 ns functional budget; eco-8 has the ECO stage's second slew
repair after legalizing (Runs, ECO revision).

.. code-block:: text

   SIGNOFF PASS afs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=54656 power_mw=169.91 setup_slack_ns=0.71598 hold_slack_ns=0.20362
   PASS  mutants      93.333 % (at least 85), 28 of 30 caught; control 20 of 20
   PASS  coverage     99.09 % of lines, 98.273 % of branches
   PASS  ir           drop/VGND 1.1521 % (at most 3), 20.7 mV; drop/VPWR 1.1213 %, 20.2 mV

   SIGNOFF PASS afs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       ports, pins, outline, clock_tree: 0 changes
   PASS  goals        eco_cells_changed 146 (at most 250)
   figures: setup_slack_ns=0.719313 hold_slack_ns=0.203616 cells_added=146 cells_moved=0 nets_rerouted=601

   signoff: PASS, all 20 steps

The worst functional setup path is now an input, ``emb_ready`` to the
crossfader's output buffer (+0.716 ns), and no scan path is near the top.
The project's clock report read insertion at ss of 2.857 to 3.436 ns, 0.243
ns later at the latest tap than final-19, on the crossfader's ``held``
registers behind branch 8.

This run is not the release. Its LEF, compared with release 1.0's after
``make handoff``, had 302 of the 401 signal pins in other places, because
the pin placer works from the netlist, while release 1.1 must keep 1.0's
pins. The sign-off's frozen check compares the ECO revision with its own
base only, so it could not see that. The floorplan now places every pin
from a table of 1.0's layout (``flow/pins.txt``, generated by
``scripts/pin_table.py``), and signoff-9 judged the layouts built with it.

Pins of release 1.0 (pins-1, final-21, final-22)
--------------------------------------------------

The floorplan now builds every signal pin from ``flow/pins.txt``, the 401
pin shapes of final-19 written out by ``scripts/pin_table.py``. The first
layout with it (pins-1) still had 379 pins away from 1.0's places, because
placement ran the pin placer a second time after the anchored global
placement, as release 1.0 had done to bring its pins beside their logic.
That second run was taken out (final-21); all 401 pins then matched 1.0's
final DEF shape for shape, in the base and the ECO revision, and the power
grid's special nets and the ten SRAM places were identical to final-19's.

final-21 failed the sign-off's electrical check on both levels
(``signoff run --only slack,clocks,electrical,sdc,constrained,exceptions``):

.. code-block:: text

   fail slew/func/ss_100C_1v60: 15 pins over; worst fs_wr_data[28] 1.991 ns (at most 1.5), fs_wr_data[27] 1.971 ns (at most 1.5)

The constant bits of ``fs_wr_data`` are driven through port buffers from
tie cells. ``buffer_ports`` had left those buffers beside their ties near
the south edge, 2.2 mm from their pins on the north edge. In final-19 the
same buffers stood beside their pins. Placement now moves each port buffer beside its pin before the
repair (319 buffers), and final-22 passed those six checks on both levels:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure, ss
     - final-20 (pins moved)
     - final-21
     - final-22
   * - signal pins away from 1.0's places
     - 302
     - 0
     - 0
   * - flow setup WNS, final report (ns)
     - +0.514
     - +0.266
     - +0.872
   * - sign-off setup, base / ECO (ns)
     - +0.716 / +0.719
     - +0.449 / +0.449
     - +0.879 / +0.567
   * - sign-off electrical
     - pass
     - fail (15 port slews)
     - pass
   * - clock insertion at ss, project's report (ns)
     - 2.857 to 3.436
     - 2.759 to 3.117
     - 2.897 to 3.370

signoff-9
---------

``make signoff`` at ``1a7477a`` judged final-22 and eco-11 from an empty
build folder, in 76 minutes, while local CI ran beside it for the first
seven. Both revisions keep release 1.0's pins, outline, SRAM places, grid
and clock structure. This is release 1.1.

.. code-block:: text

   SIGNOFF PASS afs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=54656 power_mw=169.1 setup_slack_ns=0.87937 hold_slack_ns=0.20445
   PASS  mutants      93.333 % (at least 85), 28 of 30 caught; control 100 %, 20 of 20
   PASS  coverage     99.09 % of lines, 98.273 % of branches
   PASS  ir           drop/VGND 1.1507 % (at most 3), 20.7 mV; drop/VPWR 1.1201 %, 20.2 mV
   setup/func/ss_100C_1v60 0.87937 ns, u_dline_0.u_macro/dout1[8] to u_engine.g_lane[0].u_mac_lane.sample_q[8]$_DFFE_PP0P_/D

   SIGNOFF PASS afs_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       ports, pins, outline, clock_tree: 0 changes
   PASS  goals        eco_cells_changed 156 (at most 250); die_area_um2 7.6012e+06 (at most 7.6012e+06)
   figures: setup_slack_ns=0.566635 hold_slack_ns=0.204446 cells_added=155 cells_moved=1 nets_rerouted=598

   signoff: margins          PASS  14 groups, worst 0.882 ns
   signoff: eco-margins      PASS  14 groups, worst 0.429 ns
   signoff: PASS, all 20 steps

The margin report of the base gives, at ss on the flow's extraction:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - group
     - slack (ns)
     - worst path
   * - register or SRAM to register
     - 0.882
     - ``u_dline_0.u_macro/dout1[8]`` to a lane's ``sample_q[8]``
   * - SRAM to register
     - 0.882
     - the same path
   * - register to SRAM
     - 0.978
     - ``u_csr.input_enabled[0]`` to ``u_dline_7.u_macro/addr0[4]``
   * - frame store inputs
     - 0.903
     - ``fs_rd_tag[0]`` to ``u_slip_ctrl.table_data[9][18]``
   * - re-embedder inputs
     - 1.155
     - ``emb_ready`` to ``u_xfade.output_entry[2][5]``
   * - frame store outputs
     - 1.464
     - ``u_slip_ctrl.head_set[11]`` to ``fs_rq_addr[18]``
   * - slip inputs
     - 1.820
     - ``slip_sequence`` to ``event_sequence``
   * - re-embedder outputs, SDI inputs, register port
     - 3.523, 4.713, 6.633 and 8.205
     - (Toulonet-AFS sign-off, Setup margins)
   * - scan ports (3.1 ns functional budget)
     - 6.511 and 6.317
     - ``scan_in[7]`` and ``scan_out[6]``

In the ECO revision the worst group is register to SRAM at 0.429 ns
(``u_csr.input_enabled[0]`` to ``u_dline_6.u_macro/addr0[3]``); the others
are within 0.01 ns of the base's. The register group takes SRAM pins at
either end as well, so it repeats the worst of the SRAM groups. The project's
clock report read 2.897 to 3.370 ns at ss on the base and 2.910 to 3.372 ns
on the ECO revision (skew 0.473 and 0.462 ns), 0.130 ns inside the 3.5 ns
limit; the latest tap is a sequencer ``ready_q`` register.

``make handoff`` rebuilt both revisions' views from final-22 and eco-11.
Their LEF matches release 1.0's in size, all 403 pins' shapes and every
obstruction; only the pins' antenna areas differ. The bench runs took 34.2 s
(base) and 32.8 s (ECO revision) of simulation in this run.

signoff-10
----------

``make signoff`` at ``48fe6ec`` from an empty build folder was cut off by a
stop of the machine during the ECO revision's sign-off. Its results were
lost with the build folder and are not used; the base's sign-off had passed
by then.

signoff-11
----------

``make signoff`` at ``afa87bc`` judged final-24 and eco-21 from an empty
build folder on a freshly provided machine (15 cores at 2.0 GHz), in 179
minutes, with nothing else running. The layouts are the ones recorded in
``runs/spares.rst``, rebuilt: the flow's slacks, the clock report, the
ECO compare, the mask table and the scan chains equal that record's. This is release 1.2.

.. code-block:: text

   SIGNOFF PASS afs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=55182 power_mw=173.45 setup_slack_ns=0.51976 hold_slack_ns=0.20216
   PASS  bench        15 of 15 items passed; note: the runs took 71 s in all
   PASS  mutants      93.333 % (at least 85), 28 of 30 caught; control 100 %, 20 of 20
   PASS  coverage     99.114 % of lines, 98.328 % of branches
   PASS  ir           drop/VGND 1.1709 % (at most 3), 21.1 mV; drop/VPWR 1.1401 %, 20.5 mV
   setup/func/ss_100C_1v60 0.51976 ns, fs_rq_ready to u_slip_ctrl.set_count[1]$_DFF_PP0_/D
   hold/func/ff_n40C_1v95 0.20216 ns, u_reg_port.u_ack_sync.first_stage to second_stage

   SIGNOFF OPEN afs_eco (not signed off): 29 passed; open: frozen
   OPEN  frozen       6 of 7 items passed
         fail layer/li1: 306 changes: _002846_ (L1M1_PR new at 1197.86 203.15),
         _002849_ (L1M1_PR gone from 1193.93 216.75), ... [open: tool: ...]
         ports, pins, outline, clock_tree, base_layers: 0 changes
   PASS  goals        eco_cells_changed 11 (at most 250)
   figures: setup_slack_ns=0.52332 hold_slack_ns=0.20219 cells_added=11 cells_removed=11
            cells_moved=0 cells_resized=0 nets_rerouted=350

   signoff: margins          PASS  15 groups, worst 0.453 ns
   signoff: eco-margins      PASS  15 groups, worst 0.453 ns
   signoff: eco-compare      PASS  cells added 0, removed 0, moved 0, resized 0, renamed 11;
                                   nets rerouted that the change did not touch 0, of 339 touched
   signoff: eco-untouched    PASS  untouched paths: base 0.453 ns, ECO 0.453 ns
   signoff: gds-compare      PASS  959 s with 4 threads; mcon, met1 to met5 and via to via4
                                   differ, li1 and below do not
   signoff: FAIL, 1 of 24 steps did not pass (afs_eco: SIGNOFF OPEN)

The base passes. The ECO revision's verdict is OPEN on one item, the li1
layer of ``frozen``, which stands in ``signoff/pending`` as a fault of the
tool: it counts each contact from met1 to a cell pin that the change adds or
removes (via ``L1M1_PR``, whose li1 pad lies on the pin's own li1) as a
change of li1. The item was tried again in this run, with the same result
(306 changes, 17 of them on renamed flops that ``except`` names). The
project's GDS compare finds li1 and every layer below it unchanged.

The sign-off counts the 11 bound spare flops, renamed to their registers, as
11 cells added and 11 removed; its ``cells_moved`` and ``cells_resized`` are
0 and its base-layer item finds the same cells in the same places. The
project's ECO compare finds each renamed flop at its base place with its
base type. The ECO goal of at most 250 cells added or moved is met (11), but
the release asked for ``cells_added`` of 0, which this naming misses.

The margin report of the base gives, at ss on the flow's extraction:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - group
     - slack (ns)
     - worst path
   * - register or SRAM to register, and flop to flop
     - 0.453
     - ``u_engine.g_lane[0].u_mac_lane.coef_q[2]`` to ``low_q[32]`` of the same lane
   * - frame store inputs
     - 0.502
     - ``fs_rq_ready`` to ``u_slip_ctrl.set_count[1]``
   * - register to SRAM
     - 0.581
     - ``u_csr.enable`` to ``u_coef_1.u_macro/csb0``
   * - re-embedder inputs
     - 0.943
     - ``emb_ready`` to ``u_xfade.output_entry[1][6]``
   * - frame store outputs
     - 1.040
     - ``u_slip_ctrl.head_set[11]`` to ``fs_rq_valid``
   * - SRAM to register
     - 1.224
     - ``u_dline_4.u_macro/dout1[5]`` to a lane's ``sample_q[5]``
   * - slip inputs, re-embedder outputs, SDI inputs, register port in and out
     - 2.577, 4.128, 4.314, 6.389 and 8.341
     - (Toulonet-AFS sign-off, Setup margins)
   * - scan ports (3.1 ns functional budget)
     - 6.198 and 6.377
     - ``scan_in[7]`` and ``scan_out[1]``

The ECO revision's groups are within 0.03 ns of the base's (register to
SRAM 0.560, frame store inputs 0.508). The project's clock report read 2.975
to 3.462 ns at ss on the base and 2.977 to 3.474 ns on the ECO revision
(skew 0.486 and 0.497 ns), 0.038 and 0.026 ns inside the 3.5 ns limit; the
latest tap is a ``u_slip_ctrl.last_tag`` register. The sign-off's own
``clock_skew_ns`` figure, which has no limit in the sign-off, read 0.661 and
0.697 ns; its port skew at ss was 0.283 ns (limit 0.5).

The bench runs took 71 s (base, 11 runs) and 76 s (ECO revision, 12
runs) of simulation in this run, against 34.2 and 32.8 s for 1.1's lists in
signoff-9 on the earlier machine. On the idle machine after this run the bench check alone took 65.9 s and
70.9 s, and release 1.1's ten runs 69.7 s (bench-10 in ``runs/testbench.rst``),
so the 40 s limit is missed on this machine by both releases.

``make handoff`` then rebuilt both revisions' views from final-24 and eco-21,
each corner's Liberty in a run of its own. The two LEF files give the same
size (3139.96 by 2420.8 um) and the same 403 pins with the same shapes,
antenna figures aside. ``make routed-image`` redrew ``doc/images/routed.png``
from final-24.

signoff-12
----------

``signoff run signoff/afs_eco.toml`` judged eco-22, the ECO stage that keeps
the bound spare flops' names (``runs/spares.rst``, Keeping the spares'
names), on a copy of signoff-11's build with the base unchanged, from the
branch that made the change (on ``afa87bc``). It was not run through ``make
signoff`` and not from an empty build, so it is no release.

.. code-block:: text

   SIGNOFF FAIL afs_eco (not signed off): 29 passed; failed: record; open: frozen
   OPEN  frozen       6 of 7 items passed
         ports, pins, outline, clock_tree, base_layers, listed: pass
         fail layer/li1: 306 changes [open: tool: ...]
   PASS  goals        3 of 3 items passed (eco_cells_changed 0)
   FAIL  record       11 of 17 items passed
         fail eco_cells_changed: 0, recorded as 156
         fail power_mw: 173.5, recorded as 169.18
   figures: setup_slack_ns=0.52332 hold_slack_ns=0.20219 cells_added=0 cells_removed=0
            cells_moved=0 cells_resized=0 nets_rerouted=350

The record check compared with the figures committed on that branch, which
were release 1.1's from signoff-9. Against signoff-11's figures every
recorded figure is equal (setup, hold, power, wire length, cell area,
endpoints and exceptions) except ``eco_cells_changed``, which falls from 11
to 0 as intended. The bench runs took 77 s together, with local CI running
on the machine beside them.


signoff-14
----------

``signoff run signoff/afs.toml --record --out build/signoff/afs`` at
``7f7fa72`` judged final-30, the base layout of the functional mends, rebuilt
by ``make gds`` from an empty build folder (the flow's final report: setup
+0.739 ns, hold +0.208 ns at ff). It took 37 minutes, with the ECO stage and
a bench run beside it at the start. The ECO revision was not judged, since
its stage does not close on final-30 (eco-23 in ``runs/spares.rst``), and
``make signoff`` was not run.

.. code-block:: text

   SIGNOFF FAIL afs (not signed off): 28 passed; failed: electrical
   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 10 pins over; worst
              u_slip_ctrl.write_entry[3][48]$_DFFE_PP0P_/SCE 1.546 ns (at most 1.5)
         fail slew/shift/ss_100C_1v60: the same 10 pins
   PASS  bench        16 of 16 items passed, 228 s
   PASS  mutants      survivors 6 and 16 only (mutant 22 is caught)
   PASS  drc          3 of 3 items passed
   figures: synth_cells=61346 power_mw=172.83 setup_slack_ns=0.68044 hold_slack_ns=0.20562

The 10 pins over the slew limit are one net, ``net6733``: the output of
``rebuffer6733``, an ``inv_1`` that timing repair put in, its nine
``SCE`` loads (flops whose scan multiplexer synthesis uses as the enable
multiplexer) and the input of ``rebuffer6734``. The flow's own timer reads
0.011 ns at those pins on its own extraction of the same layout (a probe
reading ``slew_max`` of the pins with 08_final's SPEF loaded), so the flow's
repair never sees the net; why the two timers differ by that much was not
found. Mending it needs the driver upsized on the routed layout and the
base judged again, which did not fit in the session. The mutant run shows
that ``step_one_issued`` catches mutant 22.


final-32: scan-enable slews after the routed repair
---------------------------------------------------

The 10 pins of signoff-14 are scan-enable (``SCE``) pins of scan flops. The
flow times the functional mode with ``scan_en`` held at 0, so the net is a
constant there and the flow's timer gives it a slew of a few picoseconds. The
global-route stage repairs slews once more with ``scan_en`` and ``scan_mode``
free, but the repair on routed wires that follows detailed routing also times
the shift mode, where ``scan_en`` switches, and rebuffered the tree after that
repair. The sign-off reads slews without the case analysis.

The route stage now repairs slews and loads once more on the extracted wires,
with the two controls free, and routes the changed nets again. In final-32,
at ``c655374``'s constraints, it found 24 slew and 4 capacitance faults
against its 20% and 10% margins, resized 21 cells and added 11 buffers. The
pin of signoff-14's worst fault (``u_slip_ctrl.write_entry[3][48]`` ``SCE``)
now reads 1.103 ns at ss with the controls free, behind a ``buf_1`` that
drives it alone.

``signoff run signoff/afs.toml --only slack,electrical,clocks`` on final-32:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 224 s
   PASS  slack        45 of 45 items passed, 225 s
   PASS  clocks       13 of 13 items passed, 379 s
   figures: period_ns=12.345 setup_slack_ns=0.51353 hold_slack_ns=0.20511

The project's clock report (``make clock-report-final``) reads the insertion
at ss as 2.827 to 3.498 ns with a skew of 0.671 ns, within the 3.5 ns and
0.7 ns limits by 2 and 29 ps. The tree is that of final-30; only the wires
changed. The same layout also passes the placed-design constraint check of
``make test`` in both modes, since ``rst_n`` now has an input delay of 0
against the clock (``c655374``), and the floorplan check, which now holds the
core to the frozen outline and prints the utilization, 46.72% for the mended
netlist. That check was seen to fail on a copy of the placed database with
the core one row lower.


signoff-15
----------

``make signoff`` at ``7d27df2``, started from an empty build folder, built
final-32 and the ECO revision on it (eco-24, which closed in its fifth
attempt as before) and ran the sign-off on both and the project's steps. It
took 1 h 40 min.

.. code-block:: text

   SIGNOFF PASS afs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN afs_eco (not signed off): 29 passed; open: frozen
         fail layer/li1: 496 changes [open: tool: ...]
   afs      figures: synth_cells=61346 setup_slack_ns=0.51353 hold_slack_ns=0.20511 power_mw=172.88
   afs_eco  figures: synth_cells=61508 setup_slack_ns=0.29405 hold_slack_ns=0.20511 power_mw=172.94
   signoff: FAIL, 3 of 24 steps did not pass (afs_eco, eco-clock-report, eco-equiv)

The base is signed off. Its mutant run leaves survivors 6 and 16 only, its
bench runs took 131 s together on the loaded machine, and the margin report's
worst group reads +0.529 ns. The ECO revision passes every check but the li1
item of ``frozen``, which stays open on the fault of the tool in
``signoff/pending`` (tried again: 496 contacts counted, 0 li1 shapes differ in
``make gds-compare``). ``eco-compare`` reads 0 cells added, removed, moved,
resized or renamed, 544 nets touched, 201 of them rerouted and none untouched
rerouted.

Two of the project's steps failed on the ECO revision:

* ``eco-clock-report``: the insertion at ss reads 2.853 to 3.538 ns, 38 ps
  over the 3.5 ns limit, against 2.827 to 3.498 ns in the base. The changed
  nets' wires beside the trunk added 12 fF to ``clock_trunk_0_net`` and
  19 fF to ``clock_trunk_far_1_net`` in the ss SPEF, which moves every tap by
  26 to 40 ps.
* ``eco-equiv``: the first step (the ECO's synthesized netlist against the
  patched RTL) passed; the second, register by register with
  ``cloned_gates: allow``, stopped undecided (exit 2) on 35 copies of the lane
  clock gate that it found no partner for. Since final-30 each copy takes its
  clock through its own ``clock_pad`` buffer of the tree, and ten copies take
  their enable from a buffered copy of the net. Run by hand in mode
  ``replace`` (registers free, as in the base's proof) on the same inputs,
  the second step's pair gave EQUIVALENT in under a minute.

The ss SPEF of the ECO revision puts the new capacitance of the trunk nets on
coupling to changed nets (``net10193`` 10.6 fF and ``spare_d00_buf_6_x``
8.4 fF on ``clock_trunk_far_1_net``, ``spare_d00_buf_3_x`` 8.2 fF on
``clock_trunk_0_net``), which run mostly on met1 to met3 while the trunk's
own wiring, unchanged, runs mostly on met4. A trial of the ECO route that
took the global-route cells crossed by the upper tree's met3 to met5 wires
(230 wires of the nets that the ``clock_*`` cells drive) out of the changed
nets' capacity on the same layer left the routes, the worst slack and the
clock report exactly as before, so the coupling is not on the trunk's own
layer; the trial was not kept, and the miss stands.

After the run, ``make handoff`` wrote the hand-off views of both revisions
from the same build. The ECO stage ran again for it, since a route script
had been tried and put back in between, and wrote a DEF equal byte for byte
to signoff-15's.


signoff-16
----------

``signoff run signoff/afs.toml --record`` on final-36, the base laid out on
the read side's marks, from the up-to-date build at ``13ebf49`` (not from an
empty build folder), and the base's project steps run by hand with the
commands of ``scripts/signoff.sh``. ``make signoff`` was not run, because its
ECO step cannot make the ECO revision on this base (eco-29,
``runs/spares.rst``), so no ECO revision was signed off.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  slack        45 of 45 items passed      setup +0.323 ns, hold +0.178 ns
   PASS  electrical   19 of 19 items passed
   PASS  clocks       13 of 13 items passed      port skew 0.427 ns at ss
   PASS  mutants      2 of 2 items passed        27 of 30 (survivors 6, 16, 17), 20 of 20
   PASS  lvs          10 of 10 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (1108.38, 725.13) in afs
   SIGNOFF FAIL afs (not signed off): 28 passed; failed: drc

The hole lies between the met4 wires of ``net5804`` (an L of two vertical
pieces joined at y = 724.66 um) and the end of ``net432`` on the same track,
0.3 um below; the router's own check, which has no hole rule, reads no
violation there. The final stage now routes those two nets again
(``flow/finish.tcl``), which gives final-37. ``signoff run signoff/afs.toml
--only drc,slack,electrical,lvs`` on final-37 passed all four (drc 3 of 3
items, slack 45 of 45 with setup +0.325 ns and hold +0.178 ns, electrical 19
of 19, lvs 10 of 10; SIGNOFF PARTIAL, as every --only run is). No whole
sign-off of final-37 has run at this commit. Coverage 99.19% of lines and 98.65% of branches, IR drop VPWR
1.15% and VGND 1.18%, 173.8 mW in the workload run, 62,919 cells in the
sign-off's count.

The project's steps on the base all passed: power-sources, clock-report
(2.838 to 3.493 ns at ss, skew 0.655 ns), scan-flush and xcheck-netlist on
the routed netlist, margins (15 groups), floorplan-check (6 of 6), xcheck,
split-restart and split-alone. The hand-off views of the base were rebuilt
with ``make handoff-afs``. From a fresh clone with an empty ``HOME``,
``.ci/run`` passed at ``13ebf49`` in 24 minutes beside this run.


signoff-17
----------

``signoff run signoff/afs.toml --record`` on final-37 from the up-to-date
build at ``a8096aa`` (not from an empty build folder):

.. code-block:: text

   SIGNOFF PASS afs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=62919 power_mw=173.77 setup_slack_ns=0.32465 hold_slack_ns=0.17801

The base's project steps were not run again on final-37; on final-36, which
differs in the wiring of two nets, they all passed (signoff-16). No ECO
revision exists on this base, so ``make signoff`` as a whole was not run.


signoff-18
----------

``make signoff`` at ``8afa44a``, started from an empty build folder, built
final-41 and the ECO revision on it (eco-32, closed in its second attempt),
ran the sign-off on both and the project's steps. It took about 75 minutes,
with local CI beside it for the first 18.

.. code-block:: text

   SIGNOFF PASS afs: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL afs_eco (not signed off): 28 passed; failed: frozen; not applicable: lock, rebuilt, levels, faults, record
         fail listed: 1 frozen.except names that match no change: u_csr.programmed_threshold*
         fail layer/li1: 376 changes [open: tool: ...]
   afs      figures: synth_cells=65526 setup_slack_ns=0.62196 hold_slack_ns=0.20102 power_mw=175.22
   afs_eco  figures: synth_cells=66393 setup_slack_ns=0.62107 hold_slack_ns=0.20421 power_mw=175.26
   signoff: FAIL, 1 of 24 steps did not pass

The base is signed off: mutants 27 of 30 (survivors 6, 16, 17) and 18 of 20
in control logic (survivors 94 and 95, both in the sequencer's rejoin
logic), IR drop 20.7 mV (1.15%), bench runs 132 s together. The project's
clock report reads 2.862 to 3.451 ns for the base and 2.876 to 3.457 ns for
the ECO revision. Every ECO step passed, the register-paired equivalence
included, and the GDS compare found only metal and via masks changed.

The ECO revision's ``frozen`` check failed on an exception of
``signoff/afs_eco.toml`` that still named ``u_csr.programmed_threshold``,
a base register since ``bcab669``, and on the li1 item of the tool, tried
again. ``d00c116`` names ``u_csr.threshold_copy`` instead. signoff-19, a
whole ``make signoff`` at ``d00c116`` from an empty build folder, was
started and has no result on record here.
