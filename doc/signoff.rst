Toulonet-AFS sign-off
=====================

Toulonet-AFS is signed off when one run of ``make signoff`` from a clean
checkout gives SIGNOFF PASS for both revisions and every check of the
project's own passes on both. The sign-off command judges the RTL, the
testbench, timing, the layout and the decks. The project adds the checks that the command does not
make: a scan shift through every chain, a four-state simulation in which no
control output is unknown after reset, the clock tree's insertion delay and
skew, a report of the setup margin of each path group, and the floorplan
check.


Running the sign-off
--------------------

``make signoff`` runs the steps below in this order and keeps the log of each
in ``build/signoff_steps``. Every step runs even when an earlier one fails,
except that the steps that read the layout are counted as failed without
running when the layout did not reach GDS. The run ends with one summary line
a step and fails if any step did not pass. A step that fails is shown with its
reason from ``signoff/pending``, where the project's own checks stand under
their step names (for example ``scan-flush``). The sign-off command needs up
to 30 GB, so the run is made outside CI.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - step
     - what runs
     - passes when
   * - ``gds``
     - ``make gds``: synthesis and every layout stage to GDS, each stage
       rebuilt when its inputs have changed
     - the GDS is written
   * - ``power-sources``
     - ``make power-sources``: the IR check's feed points at the met5 strap
       ends, from the routed DEF, into ``signoff/afs.power.toml``
     - the file is written; a change from the committed one shows in git
   * - ``eco-gds``
     - ``make eco-gds``: the ECO revision's synthesis, its stage on the base's
       final database and its GDS (runs only when ``gds`` passed)
     - the GDS is written
   * - ``afs``
     - ``signoff run signoff/afs.toml --record --out build/signoff/afs``, every check in
       both modes at every corner
     - the verdict is SIGNOFF PASS (OPEN counts as a miss)
   * - ``afs_eco``
     - ``signoff run signoff/afs_eco.toml --record --out build/signoff/afs_eco``, the same for
       the ECO revision, with its ``[frozen]`` table and its own goals
     - the verdict is SIGNOFF PASS
   * - ``xcheck``
     - the four-state check on the RTL
     - no control output is unknown
   * - ``split-restart``
     - ``make split-restart``: the bench run ``split_restart`` on the RTL,
       48 restarts of input 0 after a gap of 2 to 4 packets with its
       channels one issue apart
     - no word is read or output that was never written within its frame's
       recorded length, and every case reaches its planned split and place
   * - ``split-alone``
     - ``make split-alone``: the same 48 cases with input 1 disabled, so
       that nothing issues between the rounds of input 0
     - as for ``split-restart``
   * - ``scan-flush``
     - the scan flush on the routed netlist
     - every chain passes
   * - ``xcheck-netlist``
     - the four-state check on the routed netlist
     - no control output is unknown
   * - ``clock-report``
     - ``make clock-report-final``: the clock report on the final layout's
       extracted wires
     - insertion delay at most 3.5 ns and skew at most 0.7 ns at every corner
   * - ``margins``
     - ``make margin-report``: the worst functional setup path of each group
       at ss on the final layout's extracted wires (Setup margins)
     - the report is made, and every group appears in it exactly once with
       a slack, a start point and an end point
   * - ``floorplan-check``
     - ``make floorplan-check``
     - utilization, keep-outs, pin sides, macros, chains and routing layers
       hold to the plan
   * - ``eco-xcheck``, ``eco-scan-flush``, ``eco-xcheck-netlist``,
       ``eco-clock-report``, ``eco-margins``, ``eco-floorplan-check``
     - the same checks on the ECO revision's RTL and routed netlist
       (``build/eco/flow/08_final.v``), the clock report, the margin report
       and the floorplan check on its final layout
     - as for the base, except that each scan chain must have the length
       traced in the netlist and the floorplan check lets the chains differ
       by the flops that the ECO added
   * - ``eco-compare``
     - ``make eco-compare``: the ECO's final DEF against the base's, as a
       metal-only change, with the nets that the change touched
     - no cell added, removed, moved or resized, fill included, each renamed
       cell at its base place with its base master, no net routed again
       that the change did not touch, and every supply shape of the power
       grid unchanged on every layer
   * - ``eco-verify``
     - ``make eco-verify``: the ECO's routed netlist simulated against its
       synthesized netlist from the same random register values
     - every register and SRAM input and every output agrees, over 262,144
       patterns; a screen, not a proof
   * - ``eco-equiv``
     - ``make equiv-eco``: the ECO's synthesized netlist against the patched
       RTL, and its routed netlist against its synthesized netlist, register
       by register
     - the equivalence checker proves both pairs equal
   * - ``eco-untouched``
     - ``make eco-untouched``: the ECO revision's worst setup path at ss
       whose nets the change left alone, and the same path in the base
     - both are timed on their extracted wires
   * - ``gds-compare``
     - ``make gds-compare``: the two revisions' GDS, mask by mask (Mask
       layers of the ECO revision)
     - only met1 to met5, their vias and mcon differ

You can run any of the project's checks alone with its make target. Each
simulation writes its log to ``build/scan`` or ``build/xcheck`` and shows the
testbench's progress lines as they come.


Setup margins
-------------

The margin report loads a final layout with the SPEF that the finishing
stage extracted for ss (``08_final.ss.spef``), reads the constraints again
on those wires, as the flow and the sign-off do, and finds the worst setup
path of the functional mode in each group below. It loads the ss corner
alone, because the sign-off times one corner in each session and the port
budgets' reference pin is chosen over the corners loaded. The slack is a
margin to watch and is not judged against a limit. The sign-off's ``slack``
check judges it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - group
     - paths
   * - ``reg_reg``
     - from a register to a register, on ``clk`` or ``reg_clk`` or between
       them, the SRAMs included, because their read port counts as a register
   * - ``flop_flop``
     - from a standard-cell flop to a standard-cell flop, with no SRAM or
       other macro pin on the path
   * - ``sram_reg``
     - from an SRAM to a flop
   * - ``reg_sram``
     - from a flop to an SRAM pin
   * - ``in_sdi``, ``in_fs``, ``in_slip``, ``in_emb``
     - from the inputs ``sdi0_*`` and ``sdi1_*``, ``fs_*``, ``slip_*`` and
       ``emb_*``
   * - ``in_reg``
     - from ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata``
   * - ``out_fs``, ``out_emb``, ``out_reg``
     - to the outputs ``fs_*``, ``emb_*``, and ``reg_ack`` with
       ``reg_rdata``
   * - ``scan_in``, ``scan_out``
     - from ``scan_in`` and to ``scan_out``, which carry no functional
       timing but stay timed with a budget of 3.1 ns
   * - ``all``
     - every path of the mode, the clock gates' enables and the resets
       among them

The report is written to ``08_final.margins.txt`` beside the database, one
line a group with its slack in ns, start point and end point. The make
target fails when a port pattern matches nothing, a group has no timed path,
a worst ``flop_flop`` path passes a macro pin or the SPEF is missing. The
macros are taken from the database's block masters, because the SRAM's
Liberty view does not mark it as a macro. The ``margins`` step of
``make signoff`` then prints the table and fails when a group is missing or
repeated or a line does not read.

Mask layers of the ECO revision
-------------------------------

From release 1.2 the ECO revision must differ from the base only in the
metal and via masks: met1 to met5, via to via4, and mcon, which counts as
the via of met1 because the router lands on cell pins through it. The pin
and label datatypes of those layers may differ too. ``make gds-compare``
compares ``build/flow/afs.gds`` with ``build/eco/flow/afs.gds`` layer by
layer, flattening each layer and taking the XOR of the merged shapes in
KLayout's hierarchical mode with four threads (``GDS_THREADS``). It also
compares the text labels of each layer, the cell names of each file and the
placements of the top cell's instances. An instance or cell that differs is
allowed only if it holds nothing but allowed layers, as a via cell does,
because a metal-only change must keep every instance. The router's contact
from met1 to a cell pin also holds an li1 pad, so such a via cell is
allowed where the merged li1 of the two files is the same, that is where
each pad lies on li1 that was there. The table goes to
``build/eco/flow/gds_layers.txt``, and the target fails when any other layer,
label or instance differs, or when a file or its top cell ``afs`` cannot be
read. A layer that is not in the sky130 layer map is shown by its number and
is never allowed. A comparison of a routed GDS with itself took about
5.5 minutes.

``make gds-layers-test``, part of ``make test``, writes small layouts and
checks that an added met1 wire with its via and a new contact whose li1 pad
lies on a pin pass, and that a wider poly shape, a moved instance, a renamed
li1 label, a contact whose pad lies off the pin, a missing file and a
missing top cell each fail.


Scan shift
----------

The scan flush simulates a netlist with the PDK's cell models and the SRAM's
own model, in four states, with ``scan_mode`` and ``scan_en`` at 1, both
resets held high and every other input low, and ``clk`` at 25 MHz. It shifts
a random pattern into all eight chains at once, twice as many bits as a chain
holds, and compares every bit that leaves ``scan_out`` with the bits sent into
``scan_in``. The scan inputs start unknown, so the first known bit out gives
the length.

A chain's length is the delay at which every bit out matches a bit in. A chain
passes when that delay exists and is within one flop of the mean length, since
the chains are stitched to equal counts. The lengths must also add up to the
scan flops in the netlist.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``scan-flush``
     - flushes ``SCAN_NETLIST``, by default the placed netlist
       (``build/flow/04_place.v``, which ``make placed-netlist`` writes).
       ``make signoff`` passes the routed one (``build/flow/08_final.v``).
   * - ``scan-flush-broken``
     - copies ``SCAN_NETLIST`` into ``build/scan`` (``04_place.broken.v``
       for the placed netlist) with two chains broken. The scan input of a
       flop in the shortest chain is moved to the net before its
       predecessor, so that the chain loses one flop, and the scan input of
       a flop in another chain is tied to its own data input. The flush must
       fail on exactly those two chains and pass the other six.

When a revision adds flops to some chains only, as the ECO revision does, set
``SCAN_LENGTHS`` to a file of the chain lengths traced through the netlist
(``make build/eco/flow/08_final.lengths`` writes it). Each chain must then have
exactly its traced length, in place of the rule on the mean.


Four-state check after reset
----------------------------

The four-state check runs the RTL, with the PDK's models of the clock gate and
clock mux cells and the SRAM's own model, or a netlist as above. Both resets
are asserted from time 0. ``rst_n`` is released after 20 cycles of ``clk`` and
``reg_rst_n`` after 20 further cycles of ``reg_clk``, and checking starts 8
cycles of ``clk`` later, with ``scan_mode`` and ``scan_en`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - sampled signal
     - must be 0 or 1
   * - ``emb_valid``, ``fs_wr_valid``, ``fs_rq_valid``, ``fs_rd_ready``,
       ``scan_out[7:0]``
     - in every cycle of ``clk``, before the inputs change
   * - ``reg_ack``
     - in every cycle of ``clk`` and of ``reg_clk``
   * - ``emb_data`` and ``emb_channel``, ``fs_wr_data``, ``fs_rq_addr`` and
       ``fs_rq_tag``
     - in every cycle in which their valid is high
   * - ``reg_rdata``
     - in every cycle of ``reg_clk`` in which ``reg_ack`` is high

The run has three parts:

#. 2,000 cycles with idle inputs.
#. The full coefficient table from ``tests/cases/coefficients.hex``, loaded
   through the register port with ``enable`` low, which takes about 16,700
   cycles.
#. 60,000 cycles of audio, with input 0 in stored mode and input 1 in direct
   mode at 4 samples a frame. Both SDI sources of the top-level testbench
   start with a burst of 72 lines. A ``slip_`` event names the frame before
   the last one written every 400 cycles, the ready inputs drop in a quarter
   of the cycles at random, each frame-store request is answered, a response
   with a random tag comes now and then, and the status registers are read.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it does
   * - ``xcheck``
     - runs the check on the RTL
   * - ``xcheck-netlist``
     - runs the check on ``XCHECK_NETLIST``, by default the placed netlist
   * - ``xcheck-mutant``
     - copies the RTL to ``build/xcheck/mutant`` without the reset of
       ``output_count`` in ``xfade``, which drives ``emb_valid``. The check
       must fail and name ``emb_valid``.


Results
-------

These runs were made on the placed database of run place-3
(``build/flow/04_place.odb``, 52,496 cells, 9,235 scan flops), with 4
simulation threads.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - target
     - result
     - time
     - verdict
   * - ``scan-flush``
     - Chains 0, 1, 3, 4 and 6 have 1,154 flops and chains 2, 5 and 7 have
       1,155, 9,235 in all. 1,355 or 1,356 bits out of each chain match.
     - 4 s
     - PASS
   * - ``scan-flush-broken``
     - Chain 0 comes out at 1,153 flops, more than one from the mean of
       1,154.38. Chain 7 matches no length. The other six pass.
     - 5 s
     - fails as it must
   * - ``xcheck``
     - 78,836 cycles sampled and no unknown, with 288 ``emb_`` transfers,
       208 on ``fs_wr_``, 64 on ``fs_rq_``, 310 on ``fs_rd_`` and 7 slips
       counted
     - 3 s
     - PASS
   * - ``xcheck-netlist``
     - the same counts as the RTL, no unknown
     - 11 to 21 s
     - PASS
   * - ``xcheck-mutant``
     - ``emb_valid`` unknown from the first cycle checked
     - 3 s
     - fails as it must

On the routed netlists of final-15 and eco-3 (signoff-4), ``xcheck-netlist``
failed on both: ``scan_out[2]`` was unknown after reset in functional mode,
because chain 2 ended on ``u_reg_port.read_hold[17]``, a register without
reset, where the placed netlist of place-3 had shown no unknown. Each
chain now ends on a flop with an asynchronous clear or preset. In signoff-5,
signoff-7 and signoff-9 ``scan-flush`` passed on both routed netlists (9,869
and 9,880 flops in eight chains) and ``xcheck-netlist`` found no unknown on either.

Mutant proofs
-------------

``make mutant-proofs`` runs the formal proofs that the two surviving mutants
of the sign-off's draw change no output. Each compares a unit with a changed
copy at every port.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - mutant
     - proof
     - seen to fail
   * - 16
     - the register port and the core reset synchroniser, with the second
       stage of the request-number reset synchroniser left without its
       reset, ``scan_mode`` at 0 (``tests/proofs/number_reset.sby``); PASS in
       17 s
     - at step 8 on ``access_valid`` with the core reset a free input
   * - 6
     - the write queue with the head-valid term of ``accept`` held at 0,
       every input free, every register compared as well
       (``tests/proofs/queue_accept.sby``); PASS by induction in 2 s
     - at step 12 on ``dropped_event`` with the term held at 1 (task
       ``broken``)

They run outside CI, because the sign-off does not read their results.
