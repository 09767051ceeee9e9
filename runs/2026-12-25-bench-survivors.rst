Bench against the remaining survivors
=====================================

Three survivors named in the record Bench strength against mutants were taken up again on the frozen RTL of 4fbf285.
No RTL was changed. Each new check has a planted fault in ``tests/cases/``, listed as a
``[[fault]]`` in the level's sign-off configuration, and the faults check showed each one
rejected.

Output latency of the slice
---------------------------

The survivor that loads the output head only from the store (``store_empty`` stuck at 0 in
``head_from_push``) is no longer in the slice's draw, so it stands as the fault
``output_head_late.patch``. The bench's latency check, in place since 4fbf285, rejects it in
every run:

.. code-block:: text

   BENCH ERROR 7783.125 ns: dout_valid rose 19 edges after the din handshake of a last-block beat, not 18
   BENCH FAIL workload: 1 errors

Idle of the statistics unit
---------------------------

Survivor 93 (``stat_idle`` without ``busy_next``) changes no port of the top. A block's record
stays in the issue control until its last beat, at least 30 edges after the record, and a last
block's beats wait for its reciprocal. The sum merge ends at T+7 and the reciprocal at T+14, so
the issue control is busy for every cycle in which only the merge or the reciprocal would keep
the unit busy. In simulation of the mutant, ``stat_idle`` differed from the design's in 15 to
1,058 cycles of a run, and the core's idle register in none.

The unit now has a bench of its own, ``tb/smb_stats_tb.sv``, run by sign-off as an extra bench
of ``smb_stats`` and by ``make stats-bench``. It requires ``stat_idle`` to be low while an entry
has no record, while a last block's reciprocal is due, and for 6 edges after each record, and to
rise within 24 edges of the last result. Single entries from idle put the merge and the
reciprocal alone in the unit. On the design, ``stat_idle`` first rises 7 edges after a record.

.. code-block:: text

   93,control,caught,"smb_stats_tb.test=stats_idle,seed=2","rtl/smb_stats.sv:253: '!busy_next' stuck at 1, in the logic of stat_idle"

An extra bench does not count at a release, where the unit's control mutants stay at 17 of 20.

Output store of the slice
-------------------------

Survivor 99 writes store entry 6 without a push. The write can only show while the store holds
23 words and entry 6 is the oldest, and the store never gets there. The gather grants a pop
while its output register and ring of 4 can take the word, so it holds 5 of the 24 credited
words, the head register holds one, and the store holds at most 18. ``make store-peak`` runs the
backpressure run, whose sink holds ``dout_ready`` low until the credits stop the last blocks,
with a monitor bound to every output buffer, and requires a peak of exactly 18:

.. code-block:: text

   2003.125 ns: input stopped with 24 output beats buffered, ready released
   slice 0: store peak 18 of 23 words, bound 18
   store peak: 5 words of every store are never filled (47 s)
   STORE PEAK PASS

A gather that holds one word fewer (``gather_short_ring.patch``) gives a peak of 19 and fails
the check. Survivor 99 therefore stays, as no legal input reaches it. This is a sizing finding.
Five of the 23 store words of each slice, 640 flops and 20 clock gates in all, never hold a word
while the 24 credits stand, so the store could hold 18 words or the credits could rise to 29.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``smb_stats``
     - 29 of 30
     - 29 of 30
     - 17 of 20
     - 18 of 20
   * - ``smb_slice``
     - 30 of 30
     - 30 of 30
     - 16 of 20
     - 16 of 20

The bench (``--only design,bench``) passes at every level, with 16 of 16 items at the top and 15 of 15
at each partition, and the unit's coverage stays at 100% of lines and branches. Not run: gate-level
simulation of the new bench, and the top's mutants, whose bench is unchanged.
