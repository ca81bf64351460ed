Runs
====

Each row is one run of the flow; the records below say what changed between
runs. Slacks are at the slow corner (ss, 1.60 V, 100 C) with 5% OCV and the
SRAM's typical view derated by 10%, so every figure that crosses an SRAM is an
estimate. Area is
the standard-cell area of the netlist named; utilization is as the
implementation plan defines it.

.. list-table::
   :header-rows: 1
   :widths: 16 14 10 9 9 9 9 8 16

   * - run
     - stage reached
     - cells
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - synth-1
     - synthesis
     - 50,876
     - -2.51 (estimate)
     - -2,702
     - n/a
     - n/a
     - n/a
     - 0.497 mm2 before scan
   * - place-1
     - global placement
     - 50,876
     - -0.939
     - -24.70
     - n/a
     - n/a
     - n/a
     - 0.555 mm2 after scan
   * - cts-trial-1
     - trial clock tree on place-1
     - 50,876
     - -1.74
     - -437.7
     - -0.49
     - n/a
     - n/a
     - insertion 7.59 to 7.94 ns at ss
   * - cts-trial-2
     - trial clock tree on place-1
     - 50,876
     - -1.12
     - n/a
     - -0.23
     - n/a
     - n/a
     - insertion 3.09 to 3.39 ns at ss
   * - place-2
     - global placement
     - 52,455
     - -0.262
     - -2.669
     - n/a
     - n/a
     - n/a
     - 0.567 mm2 after scan, 46.01%
   * - place-3
     - global placement
     - 52,496
     - +0.194
     - 0.000
     - n/a
     - n/a
     - n/a
     - 0.567 mm2 after scan, 46.01%
   * - cts-trial-3
     - trial clock tree on place-3
     - 52,496
     - -0.109
     - -0.434
     - not reported
     - n/a
     - n/a
     - insertion 3.09 to 3.45 ns at ss, skew 0.36 ns
   * - cts-1
     - clock tree and repair
     - 52,496
     - -0.092
     - -0.856
     - +0.101
     - n/a
     - n/a
     - insertion 3.02 to 3.38 ns at ss
   * - cts-2
     - clock tree and repair
     - 52,496
     - -0.014
     - -0.014
     - +0.102
     - n/a
     - n/a
     - insertion 3.04 to 3.40 ns at ss
   * - grt-1
     - global route, failed
     - 52,496
     - n/a
     - n/a
     - n/a
     - 139,980 tracks, 13% of the die
     - n/a
     - n/a
   * - route-1
     - detailed route
     - 54,199
     - -0.046
     - -0.069
     - +0.050
     - none
     - 0, 1 antenna
     - 48.1%
   * - route-2
     - final layout
     - 54,199
     - +0.036
     - 0.000
     - +0.101
     - none
     - 0
     - insertion 3.75 to 4.29 ns at ss
   * - route-3
     - detailed route
     - 54,199
     - -0.183
     - -0.284
     - +0.089
     - none
     - 0
     - 48.2%
   * - final-3
     - final layout and GDS
     - 54,199
     - +0.020
     - 0.000
     - +0.107
     - none
     - 0
     - 48.2%, insertion 3.51 to 3.96 ns at ss
   * - final-4
     - final layout and GDS, both modes
     - 54,199
     - +0.015
     - 0.000
     - +0.147
     - none
     - 0
     - 48.3%
   * - final-5
     - final layout and GDS, both modes
     - 55,069
     - -0.020
     - -0.020
     - +0.114
     - none
     - 0
     - 48.3%, insertion 3.35 to 3.83 ns at ss
   * - final-6
     - final layout and GDS, both modes
     - 55,095
     - +0.043
     - 0.000
     - +0.188
     - none
     - 0
     - 48.3%, insertion 3.34 to 3.75 ns at ss
   * - signoff-1
     - whole sign-off of final-6
     - 55,085
     - -0.284
     - n/a
     - +0.159
     - none
     - 2 (npc.2)
     - SIGNOFF FAIL, 14 checks passed
   * - final-7
     - final layout and GDS, both modes
     - 55,224
     - -0.098
     - -1.304
     - +0.207
     - none
     - 0
     - 48.3%, frozen outline, slew margin 20%
   * - final-8
     - final layout and GDS, both modes
     - 55,224
     - +0.076
     - 0.000
     - +0.192
     - none
     - 0
     - 48.2%, insertion 3.45 to 3.95 ns at ss
   * - final-9
     - final layout and GDS, both modes, and2_0 barred
     - 54,550
     - +0.023
     - 0.000
     - +0.167
     - none
     - 0
     - 48.1%
   * - signoff-2
     - whole sign-off of final-9
     - 54,550
     - +0.052
     - n/a
     - +0.184
     - none
     - 0
     - SIGNOFF FAIL, 22 checks passed
   * - final-10
     - final layout and GDS, scan-enable slews repaired
     - 54,550
     - +0.031 (sign-off +0.052)
     - 0.000
     - +0.171 (sign-off +0.187)
     - none
     - 0
     - 48.1%, insertion 3.67 to 4.06 ns at ss
   * - signoff-3
     - whole sign-off of final-10
     - 54,550
     - +0.052
     - n/a
     - +0.187
     - none
     - 0
     - SIGNOFF FAIL, 26 checks passed (gatesim, rtl failed; mutants open)
   * - cts-3
     - clock tree and repair, unchanged tree script
     - 54,550
     - +0.020
     - 0.000
     - +0.200
     - n/a
     - n/a
     - insertion 3.52 to 3.85 ns at ss
   * - tree-1
     - final layout and GDS, redesigned tree (cts-6)
     - 54,550
     - -0.075
     - -0.112
     - +0.199
     - none
     - 0
     - 48.2%, insertion 2.90 to 3.56 ns at ss
   * - tree-2
     - final layout and GDS, last trunk stage near the split (cts-7)
     - 54,550
     - -0.016
     - -0.040
     - +0.202
     - none
     - 0
     - 48.2%, insertion 3.08 to 3.66 ns at ss
   * - tree-3
     - final layout and GDS, split net's far loads on two drivers (cts-9)
     - 54,550
     - -0.057
     - -0.057
     - +0.184
     - none
     - 0
     - 48.1%, insertion 2.97 to 3.57 ns at ss
   * - tree-4
     - final layout and GDS, a clock buffer below each leaf gate (cts-10)
     - 54,550
     - -0.015
     - -0.015
     - +0.168
     - none
     - 0
     - 48.1%, insertion 2.91 to 3.48 ns at ss
   * - tree-5
     - final layout and GDS, unchanged tree script, for comparison
     - 54,550
     - +0.031
     - 0.000
     - +0.171
     - none
     - 0
     - 48.1%, insertion 3.67 to 4.06 ns at ss
   * - eco-1
     - guard ECO on final-10's database, to GDS
     - 55,096 synthesized; 114 added, 63 removed in the layout
     - +0.031
     - 0.000
     - +0.137
     - none
     - 0
     - 48.1%, 122 cells added and moved
   * - eco-2
     - guard ECO on final-13's database, to GDS
     - 54,536 synthesized; 129 added, 69 removed in the layout
     - +0.003
     - 0.000
     - +0.175
     - none
     - 0
     - 48%, 132 cells added and moved
   * - final-11
     - final layout and GDS, review fixes A1, A3, A4 and packed fade flags (a923539)
     - 54,398
     - +0.014
     - 0.000
     - +0.172
     - none
     - 0
     - old tree
   * - rtl-1
     - sign-off's register-level comparison of final-11
     - 54,398
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - passes without the crossfader waiver
   * - final-12
     - final layout and GDS, slip flag kept through a restart
     - 54,297
     - +0.023
     - 0.000
     - +0.196
     - none
     - 0
     - insertion 3.18 to 3.67 ns at ss
   * - final-13
     - final layout and GDS, tree-4's tree on the final netlist
     - 54,297
     - +0.006
     - 0.000
     - +0.209
     - none
     - 0
     - insertion 3.01 to 3.54 ns at ss
   * - signoff-pre
     - whole sign-off of final-13 with the earlier model
     - 54,297
     - -0.058
     - n/a
     - +0.205
     - none
     - 0
     - SIGNOFF FAIL, 23 checks passed; test-enable slews, one port path, the model
   * - tree-6
     - trial: three split-net drivers, gate nodes shared by start-cell copies
     - 54,297
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - taken back: 2.77 to 3.56 ns, skew 0.79 ns
   * - final-14
     - final layout, test-enable repair, routed setup margin, hold-buffer trim
     - 54,297
     - +0.062 (sign-off +0.017)
     - 0.000
     - +0.176 (sign-off +0.185)
     - none
     - 0
     - insertion 3.02 to 3.55 ns at ss
   * - final-15
     - final layout and GDS, request number from the kept number (9d4ca80)
     - 54,915
     - +0.109 (sign-off +0.012)
     - 0.000
     - +0.155 (sign-off +0.181)
     - none
     - 0
     - insertion 2.96 to 3.48 ns at ss, skew 0.52 ns
   * - eco-3
     - guard ECO on final-15's database, to GDS
     - 136 added, 0 moved, 73 removed
     - +0.102
     - 0.000
     - +0.154
     - none
     - 0
     - insertion 2.97 to 3.48 ns at ss
   * - signoff-4
     - make signoff of final-15 and eco-3 at 94c4c94
     - 54,905 / 54,832
     - +0.012 / +0.010
     - n/a
     - +0.181 / +0.180
     - none
     - 0
     - SIGNOFF PASS on both levels; 3 of the project's 18 steps fail (listed)
   * - clean-1
     - final-15 and eco-3 rebuilt from an empty build folder (c974079)
     - 54,915
     - +0.109
     - 0.000
     - +0.155
     - none
     - 0
     - DEFs and netlists byte-identical to signoff-4's
   * - final-16
     - final layout, each scan chain ends on a flop with a reset (e0a386d)
     - 54,915
     - +0.086
     - 0.000
     - +0.181
     - none
     - 0
     - insertion 2.92 to 3.54 ns at ss, over the limit
   * - final-17
     - final layout, clock trunk at the least width and double spacing (61a6a12)
     - 54,915
     - +0.086 (sign-off +0.113)
     - 0.000
     - +0.157 (sign-off +0.163)
     - none
     - 0
     - insertion 2.79 to 3.24 ns at ss, skew 0.45 ns
   * - eco-4
     - guard ECO on final-17's database, to GDS
     - 133 added, 0 moved, 72 removed
     - +0.081 (sign-off +0.112)
     - 0.000
     - +0.155 (sign-off +0.161)
     - none
     - 0
     - insertion 2.79 to 3.24 ns at ss
   * - signoff-5
     - make signoff of final-17 and eco-4 from an empty build (61a6a12)
     - 54,905 / 54,832
     - +0.113 / +0.112
     - n/a
     - +0.163 / +0.161
     - none
     - 0
     - SIGNOFF PASS on both levels; all 18 steps pass
   * - final-18
     - final layout, register request taken after both reset synchronizers (89ae97b)
     - 54,604
     - +0.088 (sign-off -0.116)
     - 0.000
     - +0.210 (sign-off +0.206)
     - none
     - 0
     - insertion 2.79 to 3.25 ns at ss, skew 0.46 ns
   * - eco-5
     - guard ECO on final-18's database, with hold delays at the new flops (484dd02)
     - 156 added, 0 moved, 72 removed
     - +0.089 (no sign-off)
     - 0.000
     - +0.168 (no sign-off)
     - none
     - 0
     - insertion 2.79 to 3.24 ns at ss
   * - signoff-6
     - make signoff of final-18 and eco-5 from an empty build (05d0b70)
     - 54,594 / n/a
     - -0.116 / n/a
     - n/a
     - +0.206 / n/a
     - none
     - 0
     - SIGNOFF FAIL on afs (slack at a scan-in path, shift-mode port skew); stopped during the ECO level
   * - final-19
     - final layout, constraints read again on loaded wires, test clock mux on its tap's net (3f3a605)
     - 54,604
     - +0.011 (sign-off +0.042)
     - 0.000
     - +0.208 (sign-off +0.172)
     - none
     - 0
     - insertion 2.80 to 3.19 ns at ss, skew 0.39 ns
   * - eco-6
     - guard ECO on final-19's database, new flops spread over leaf nets near their buffers
     - 141 added, 0 moved, 71 removed
     - +0.004 (sign-off +0.048)
     - 0.000
     - +0.119 (sign-off +0.115)
     - none
     - 0
     - insertion 2.81 to 3.19 ns at ss
   * - signoff-7
     - make signoff of final-19 and eco-6 from an empty build (5be6cc4)
     - 54,594 / 54,854
     - +0.042 / +0.048
     - n/a
     - +0.172 / +0.115
     - none
     - 0
     - SIGNOFF PASS on both levels; all 18 steps pass
   * - budget-1
     - final layout, scan ports with a whole cycle in the functional mode
     - 54,604
     - +0.540 (sign-off +0.569)
     - 0.000
     - +0.208 (sign-off +0.204)
     - none
     - 0
     - sign-off's sdc check fails on the 0 ns scan budgets
   * - budget-2
     - final layout, scan ports with 3.1 ns in the functional mode
     - 54,604
     - +0.540 (sign-off +0.569)
     - 0.000
     - +0.208 (sign-off +0.204)
     - none
     - 0
     - sdc, constrained and slack: all three pass
   * - final-20
     - final layout of release 1.1's first RTL: frame-length table aging, scan ports at 3.1 ns in the functional mode (4dcb2d9)
     - 54,666
     - +0.514 (sign-off +0.716)
     - 0.000
     - +0.209 (sign-off +0.204)
     - none
     - 0
     - insertion 2.86 to 3.44 ns at ss, skew 0.58 ns; 302 of 401 pins away from 1.0's places
   * - eco-7
     - guard ECO on final-20's database, as in eco-6
     - 134 added, 0 moved, 59 removed
     - -0.011 (no sign-off)
     - 0.000
     - n/a
     - none
     - 0
     - sign-off electrical fails on 4 pins of slew behind new cells
   * - eco-8
     - guard ECO on final-20, slew and load repaired again after legalizing
     - 146 added, 0 moved, 59 removed
     - +0.514 (sign-off +0.719)
     - 0.000
     - +0.209 (sign-off +0.204)
     - none
     - 0
     - insertion 2.86 to 3.44 ns at ss
   * - signoff-8
     - make signoff of final-20 and eco-8 from an empty build (4dcb2d9)
     - 54,260 / 54,498
     - +0.716 / +0.719
     - n/a
     - +0.204 / +0.204
     - none
     - 0
     - SIGNOFF PASS on both levels; all 20 steps pass; not released, since the pins had moved
   * - pins-1
     - final layout with the floorplan's pins from release 1.0's table (a959862)
     - 54,666
     - +0.499 (no sign-off)
     - 0.000
     - +0.210
     - none
     - 0
     - 379 of 401 pins moved again by the placement's pin placer
   * - final-21
     - final layout, pins kept at 1.0's places through placement (acd2800)
     - 54,666
     - +0.266 (sign-off +0.449)
     - 0.000
     - +0.208
     - none
     - 0
     - insertion 2.76 to 3.12 ns at ss; sign-off electrical fails on 15 port slews
   * - eco-9
     - guard ECO on final-21, slew repaired after legalizing
     - 148 added, 0 moved, 62 removed
     - +0.264 (no sign-off)
     - 0.000
     - +0.208
     - none
     - 0
     - one slew miss behind a new o21ai_0 (2.09 ns)
   * - eco-10
     - guard ECO on final-21, slew repaired again on global routes
     - 155 added, 1 moved, 62 removed
     - +0.262 (sign-off +0.449)
     - 0.000
     - +0.208
     - none
     - 0
     - sign-off electrical fails on the base's port slews
   * - final-22
     - final layout, port buffers moved beside their frozen pins (1a7477a)
     - 54,666
     - +0.872 (sign-off +0.879)
     - 0.000
     - +0.209 (sign-off +0.204)
     - none
     - 0
     - insertion 2.90 to 3.37 ns at ss, skew 0.47 ns
   * - eco-11
     - guard ECO on final-22's database (1a7477a)
     - 153 added, 1 moved, 69 removed
     - +0.429 (sign-off +0.567)
     - 0.000
     - +0.209 (sign-off +0.204)
     - none
     - 0
     - insertion 2.91 to 3.37 ns at ss
   * - signoff-9
     - make signoff of final-22 and eco-11 from an empty build (1a7477a)
     - 54,260 / 54,498
     - +0.879 / +0.567
     - n/a
     - +0.204 / +0.204
     - none
     - 0
     - SIGNOFF PASS on both levels; all 20 steps pass; release 1.1
   * - map-1
     - guard ECO patch mapped to the spare gate types and proved equal; the
       ECO's edit stage read it through global routing as a trial
     - 146 gates for 94; trial 198 added, 0 moved, 69 removed
     - +0.688 (trial, global routes)
     - 0.000
     - +0.166 (trial, global routes)
     - n/a
     - n/a
     - n/a
   * - spares-1
     - spare cells on release 1.1's RTL, to final (trial layout)
     - 2,282 spare cells on 54,666
     - +0.537
     - 0.000
     - +0.208
     - none
     - 0
     - 89 spare groups
   * - trial-1
     - bindings of the guard change on spares-1, global route
     - 146 to 171 gates bound
     - -3.399 to +0.645 (global routes)
     - n/a
     - n/a
     - n/a
     - 2 (route of the last binding)
     - 25 antenna nets
   * - spares-2
     - 20 larger south-band groups, to final (trial layout)
     - 2,939 spare cells
     - +0.654
     - 0.000
     - +0.210
     - none
     - 0
     - blockage variants: 3,005 and 1,254 violations
   * - synth-fix
     - synthesis of the restart fix (testbench record)
     - 55,151
     - -2.49 (estimate)
     - -1,171
     - n/a
     - n/a
     - n/a
     - 3,381,455 um2 with the SRAMs, before scan
   * - final-23
     - fix of A9 with spares, to GDS
     - 55,151 in synthesis
     - +0.087 (sign-off +0.355)
     - 0.000
     - +0.208 (sign-off +0.195)
     - none
     - 0
     - not released
   * - eco-12
     - metal-only guard ECO on final-23, below met5
     - 0 added, 0 moved
     - -0.880
     - -0.880
     - +0.207
     - none
     - 0
     - slews up to 2.67 ns
   * - eco-13
     - as eco-12, pessimistic estimates, load isolation
     - 0 added, 0 moved
     - -0.848
     - -1.186
     - +0.200
     - none
     - 0
     - a 630 um net routed in 2,111 um
   * - eco-14
     - as eco-13 with met5 open
     - none written
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - 2 antenna nets on met5 in every attempt
   * - eco-15
     - below met5, 10% reserve
     - none written
     - -3.086
     - -3.700
     - +0.203
     - none
     - 0
     - a 138 um net routed in 2,750 um
   * - synth-fix2
     - synthesis of the restart fix with the copied least count (testbench record)
     - 55,192
     - -2.63 (estimate)
     - -1,983
     - n/a
     - n/a
     - n/a
     - 3,382,530 um2 with the SRAMs, before scan
   * - final-24
     - fix of F1 with spares, to GDS; release 1.2's base
     - 55,192 in synthesis
     - +0.453
     - 0.000
     - +0.208
     - none
     - 0
     - insertion 2.98 to 3.46 ns at ss
   * - eco-16 to eco-20
     - metal-only guard ECO on final-24, three attempts each
     - 0 added, 0 moved
     - +0.453
     - 0.000
     - +0.204
     - none
     - 0
     - 1 to 3 changed nets over the slew limit, by up to 0.27 ns
   * - eco-21
     - metal-only guard ECO on final-24
     - 0 added, 0 moved, 11 renamed
     - +0.453
     - 0.000
     - +0.205
     - none
     - 0
     - 339 nets touched, none untouched routed again
   * - signoff-10
     - make signoff of final-24 and eco-21 from an empty build (48fe6ec), cut off by a stop of the machine
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - results lost, not used
   * - signoff-11
     - make signoff of final-24 and eco-21 from an empty build (afa87bc)
     - 54,804 / 54,903 (synthesized, no spares); 70,119 placed with 3,036 spares
     - +0.520 / +0.523
     - n/a
     - +0.202 / +0.202
     - none
     - 0
     - SIGNOFF PASS on the base, OPEN on the ECO revision (li1 tool row); 23 of 24 steps pass; release 1.2
   * - bench-10
     - bench check alone on the idle machine of signoff-11, both revisions and 1.1's base
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 65.9 s (11 runs), 70.9 s (12), 69.7 s (1.1's 10)
   * - eco-22
     - metal-only guard ECO on final-24, spares keep their names
     - 0 added, 0 moved, 0 renamed
     - +0.453
     - 0.000
     - +0.205
     - none
     - 0
     - as eco-21 apart from the 11 flops' names
   * - signoff-12
     - sign-off of the ECO revision alone on eco-22, on signoff-11's build
     - 54,903 (synthesized)
     - +0.523
     - n/a
     - +0.202
     - none
     - 0
     - 29 pass, frozen open (li1 tool row), record compared with 1.1's figures; cells_added 0
   * - final-25
     - first route of the whole-input, frame-tag, silence and register-port changes (``44a652e``), to GDS
     - about 61,000 in synthesis
     - +0.118 (sign-off)
     - 0.000
     - +0.180
     - none
     - 0
     - STALLS count behind the least-deficit tree
   * - final-26
     - the same with the lone resynchronisation off the tree (``b861c38``), to GDS
     - 60,970 in synthesis
     - +0.385 (sign-off)
     - 0.000
     - +0.205
     - none
     - 0
     - insertion 3.024 to 3.593 ns at ss, over 3.5
   * - tree-7, tree-8
     - tree stage of final-26's placement with inverters first below the taps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - insertion 2.992 to 3.286 and 2.986 to 3.296 ns, estimates
   * - final-27
     - tree-7's tree on final-26's RTL, to GDS
     - 60,970 in synthesis
     - +0.509 (sign-off)
     - 0.000
     - +0.202
     - none
     - 0
     - insertion 2.871 to 3.407 ns at ss, skew 0.535
   * - final-28
     - the round mend (``06e33e6``), to GDS, with final-27's tree script
     - 61,356 in synthesis
     - -3.801 (sign-off)
     - n/a
     - +0.202
     - none
     - 0
     - insertion 2.888 to 3.854 ns at ss, skew 0.966; frame-store inputs late against early taps
   * - tree-9, tree-10
     - tree stage of final-28's placement, three and four copies of the split driver
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - latest tap 3.453 and 3.570 ns, estimates
   * - final-29
     - tree-9 routed
     - as final-28
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - insertion 2.766 to 3.648 ns at ss, skew 0.881
   * - tree-11
     - three copies and clusters of 40 within 200 um
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - insertion 2.986 to 3.314 ns, estimates
   * - final-30
     - tree-11 routed (``310dbfc``'s flow)
     - as final-28
     - +0.680 (sign-off)
     - 0.000
     - +0.206
     - none
     - 0
     - insertion 2.826 to 3.510 ns at ss (10 ps over), skew 0.684
   * - final-31
     - final-30 with far branches fed from the trunk's start, to GDS
     - as final-28
     - n/a
     - n/a
     - n/a
     - none
     - 0
     - insertion 2.933 to 3.607 ns at ss, not kept
   * - final-32
     - final-30's tree; slews repaired on routed wires with the scan controls free
     - 61,356 (synthesis)
     - +0.514 (sign-off)
     - 0.000
     - +0.205
     - none
     - 0
     - insertion 2.827 to 3.498 ns at ss, skew 0.671
   * - final-33
     - RTL with the read side's marks (``3a546d7``), final-32's flow
     - 62,929 (synthesis)
     - +0.094 (flow)
     - 0.000
     - +0.185
     - 4,601 tracks at global route, 505 edges short
     - 0
     - slews up to 3.37 ns on repair buffers routed round the centre; insertion 2.726 to 3.467 ns, skew 0.741 (over)
   * - final-34
     - tree-18's script and the route's sizing rounds (``af0fb9a``)
     - as final-33
     - -0.143 (sign-off)
     - n/a
     - +0.179 (sign-off)
     - as final-33
     - 0
     - two slews of 1.542 and 1.535 ns at the sign-off; insertion 2.838 to 3.502 ns, skew 0.663
   * - final-35
     - routed repair's setup margin 0.3 ns
     - as final-33
     - pass (sign-off, 45 of 45 items)
     - 0.000
     - n/a
     - as final-33
     - 0
     - two slews of 1.509 and 1.504 ns at the sign-off; insertion 2.838 to 3.494 ns, skew 0.656
   * - final-36
     - nets at their driver's largest size split on their wire (``fb2b71e``)
     - as final-33
     - +0.300 (flow)
     - 0.000
     - +0.190 (flow)
     - as final-33
     - 0
     - insertion 2.838 to 3.493 ns, skew 0.655; sign-off in runs/signoff.rst
   * - final-37
     - final-36 with the two nets at its met4 hole routed again in the final stage
     - as final-33
     - +0.325 (sign-off)
     - 0.000
     - +0.178 (sign-off)
     - as final-33
     - 0
     - sign-off's drc, slack, electrical and lvs pass
   * - final-38
     - RTL with the group rejoin and the kept round (``bcab669``), final-37's flow
     - 65,794 (synthesis)
     - +0.318 (flow)
     - 0.000
     - +0.209 (flow)
     - 1,197 tracks at global route, none short
     - 0
     - insertion 2.973 to 3.705 ns at ss, skew 0.733 (both over); not kept
   * - final-39
     - RTL of ``f8198b4``, taps of at most 1,600 pins (``26e3529``)
     - 65,536 (synthesis)
     - +0.596 (flow)
     - 0.000
     - +0.205 (flow)
     - as final-38
     - 0
     - insertion 2.862 to 3.451 ns, skew 0.590; sign-off's slack, electrical, clocks and drc pass; ECO eco-31
   * - final-40
     - RTL of ``5e02097``, final-39's flow without the reroute of final-36's two nets
     - 66,166 (synthesis)
     - +0.325 (flow)
     - 0.000
     - +0.203 (flow)
     - n/a
     - 0
     - insertion 2.910 to 3.661 ns, skew 0.751 (both over); not kept
   * - final-41
     - RTL of ``a875d09`` (as ``f8198b4``), final-40's flow
     - 65,536 (synthesis)
     - +0.596 (flow)
     - 0.000
     - +0.205 (flow)
     - as final-38
     - 0
     - final DEF equal to final-39's; ECO eco-32
   * - final-42
     - RTL of ``899f871`` (tick credit at whole-input updates), final-41's flow
     - 66,089 (synthesis)
     - +0.732 (flow)
     - 0.000
     - +0.209 (flow)
     - 446 tracks at global route, none short
     - 0
     - insertion 2.891 to 3.604 ns, skew 0.713 (both over); not kept, ``899f871`` taken back
   * - final-43
     - RTL of ``899f871``, tree of tree-34 (``runs/clock_tree.rst``)
     - 66,089 (synthesis)
     - +0.508 (flow)
     - 0.000
     - +0.210 (flow)
     - not read
     - 0
     - insertion 2.774 to 3.376 ns, skew 0.603; a trial
   * - final-44
     - RTL of ``899f871``, tree of tree-37 (the flow's from ``e932f2c``)
     - 66,089 (synthesis)
     - +0.390 (flow)
     - 0.000
     - +0.210 (flow)
     - 442 tracks at global route, none short
     - 0
     - insertion 2.722 to 3.284 ns, skew 0.562; a trial
   * - final-45
     - final-44 with the small taps built in a call of their own (tree-44)
     - 66,089 (synthesis)
     - not read
     - not read
     - not read
     - not read
     - not read
     - insertion to 3.260 ns, skew 0.670; not kept
   * - final-46
     - RTL of ``bd15c3b`` (group lag and order, tick credit), final-41's flow
     - 65,782 (synthesis)
     - +0.237 (flow)
     - 0.000
     - +0.166 (flow)
     - not read
     - 0
     - insertion 2.998 to 3.614 ns, skew 0.616 (over); not kept
   * - final-47
     - RTL of ``e531656`` (and the issue step), the flow of ``e932f2c``
     - 65,978 (synthesis)
     - +0.470 (flow)
     - 0.000
     - +0.209 (flow)
     - 1,425 tracks at global route, none short
     - 0
     - insertion 2.843 to 3.379 ns, skew 0.536; ECO eco-33 (flow of ``42af017``: +0.191 setup, +0.209 hold, 2.840 to 3.383 ns)
   * - final-48
     - RTL of ``6eaf782`` (groups numbered by the audio clock phase), the flow of ``e932f2c``
     - 67,137 (synthesis)
     - +0.517 (flow)
     - 0.000
     - +0.153 (flow)
     - 2,132 tracks at global route, none short
     - 0
     - insertion 2.832 to 3.374 ns, skew 0.542; ECO eco-34 (flow of ``3451859``: +0.507 setup, +0.153 hold, 2.835 to 3.381 ns)

Slacks of the cts-trial runs are before any repair after the tree. From cts-1
on, hold is the worst at ff after repair, slacks up to cts-2 rest on placement
estimates and from route-1 on on extracted wires, and area is the cells and
SRAMs over the core after repair (the design area that the layout tool
reports). Overflow counts tracks beyond a gcell edge's capacity, not beyond the
share that global routing keeps in reserve.

The records below say what each run decided.

.. toctree::
   :maxdepth: 1

   synthesis
   placement
   cts_trial
   routing
   clock_tree
   signoff
   gatesim_seed2
   rtl_compare
   testbench
   eco
   spares
