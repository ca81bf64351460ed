Register-level comparison with the RTL
======================================

The sign-off's register-level comparison (check ``rtl``) failed on final-10
in signoff-3 with 57 registers of the crossfader, while the equivalence
checker proved the same netlist equal to the RTL at every output:

.. code-block:: text

   FAIL  rtl   57 of 9827 registers' next states differ: u_xfade.fade_active[0], ...

The 57 were the 32 fade flags ``fade_active``, ``work_keep`` and the 24 bits
of ``work_old``. The crossfader was then listed under ``[[retimed]]`` as a
whole, on the guess that synthesis had joined these registers with others.

Diagnosis
---------

Run probe-rtl repeated the check on the rebuilt final-10 layout without the
``[[retimed]]`` entry (1,168 s) and gave the same 57 registers as "differs"
in its list of points. The synthesis register record (all fates of every
register bit) shows that nothing was joined: 9,848 registers kept, two
unread reset copies removed, none marked equal to another.

The cause is the naming of one array. ``fade_active`` was the design's only
unpacked array of single bits (``logic fade_active [CHANNELS]``). The
sign-off's reader packs such an array with element 0 at the highest bit, and
then names vector bit i ``fade_active[i]``, which is element 31 - i. The
netlist names element i ``fade_active[i]``. Each flag was therefore compared
with the flag of channel 31 - i. ``work_keep`` and ``work_old`` read the flags
through the channel multiplexer (the direct path's blend decision), so their
next states differed as well. Arrays of wider words (``held``,
``fade_position``) are named by element in both readers and paired correctly.

Fix
---

The flags are now one packed vector (``logic [CHANNELS-1:0] fade_active``),
which both readers number the same way. The behaviour is unchanged. The
``[[retimed]]`` entry is removed, so every register of the crossfader is
compared again.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - layout
     - result
   * - signoff-3
     - final-10, crossfader under ``[[retimed]]`` not yet read
     - 57 of 9,827 registers differ
   * - probe-rtl
     - final-10 rebuilt, no ``[[retimed]]``
     - the same 57 registers differ
   * - rtl-1
     - final-11 (packed flags), no ``[[retimed]]``
     - 7 of 8 items pass, the eighth only asking to drop the pending row;
       240 of 30,294 points rest on 20,000 random cycles (the rate
       trackers' phase and step), as the check notes
