Gate-level runs from random start seed2
=======================================

On final-10 the gate-level check failed two runs from random start seed2
alone, on the synthesized and on the routed netlist. A register without reset
was suspected. The synthesized netlist holds 985 flops without reset (the
register port's request and read-data registers, the playback table and
holding buffer, and the crossfader's arithmetic unit). Zeroing all of them and
every SRAM word at time 0 left both failures as they were.

.. code-block:: text

   fail synth/test=mode: fails from seed2: BENCH FAIL, after: 1463592.338 ns: ERROR input 1:
        read set of the tick in cycle 111806 not requested after 6750 cycles
   fail synth/test=review_reset: fails from seed2: BENCH FAIL, after: 1376806.988 ns:
        ERROR mismatch on emb_data: design 0000000000ce0d00, model 00000000019c1b00

Both runs fail in the same cycle at RTL from an all-zero start when the
simulator's seed is 2, because that seed also reseeds the testbench's random
stimulus. The start state plays no part.

review_reset
------------

A restart of input 0 lasted 39 cycles, and channel 8 issued a sample in its
first cycle. The restart beat the issue's state update, and the sequencer set
the slip flag on every restart edge, so the flag stayed set. The crossfader
had already started its own fade from 0 at the restart, and the next sample of
channel 8 carried the flag and started that fade again, with weight 1/32
where the model used 2/32. Only a resynchronisation now sets the flag, which
is what the specification's Credit and Issue rules say. The specification's
RTL freeze section records the change.

mode
----

The run slows the frame store to 1000 to 4000 cycles around the switch of
input 1 to direct mode and allows four tick pairs for a set to be requested.
The set that input 1 keeps at the switch had issued its first request,
which drew a delay near 4000 cycles. The table retires in request order, so
the rest of the set waited for that answer, as the specification allows for
a store beyond its response-time budget. The testbench restored the limit of
two tick pairs (6,750 cycles) before that answer was due. It now restores
the limit once input 1 has switched back to stored mode. The design was not
changed for this run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - before
     - after
   * - gate-level, synthesized netlist, 8 runs from 4 starts
     - 30 of 32 (mode and review_reset fail from seed2)
     - 32 of 32
   * - mode and review_reset at RTL, seed 2, zero start
     - both fail as on the netlist
     - both pass
   * - bench at RTL, 8 runs
     - 8 of 8 (signoff-gs)
     - 8 of 8
   * - synthesis
     - 54,550 cells, 9,848 registers
     - 54,738 cells, 9,848 registers

The routed netlist was not rebuilt, so the gate-level check of the final
netlist and the equivalence check, which needs the placed netlist, were not
run after the change.
