ECO revision: bench cases
=========================

Before this change every bench run of ``smb_stats_eco`` and ``smb_top_eco`` passed except
``special``, which stopped on its last register read:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 39 s
           fail run/test=special: BENCH FAIL special: 1 errors, after: BENCH ERROR 36440.370 ns: ERROR reads 00000002, unused bits set

The infinite and NaN results of that run set ``ERROR.NONFINITE``, and the testbench read bit 1
as an unused bit. The testbench now takes ``+revision=eco`` from the revision's design files,
reads ``ERROR`` by that revision's register map and checks ``NONFINITE`` against the outputs in
every run. The ECO 1 and ECO 2 cases were added to the ``repeat`` and ``protocol`` runs through
their own vectors (``+cases=repeat_eco`` and ``+cases=protocol_eco``), because a bench has at
most twelve runs. The base revision's design files are unchanged, and without the plusargs the
testbench behaves as before. The ``protocol``, ``ahb`` and ``reset_core`` logs of ``smb_top``
match those of the earlier testbench (run on the ECO revision's RTL) line for line, apart from the first line, which now names
the revision.

Every base vector file was also generated with the model's ECO switch, and all 36 are identical
to the base ones, so the other ten runs share them. Of the 1,680 output beats of ``repeat_eco``,
304 differ between the two revisions of the model, in 17 rows.

Results
-------

``signoff run CONFIG --only design,bench -j 3``, each with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Before
     - After
   * - ``smb_top_eco``
     - bench 15 of 16 (``special`` failed)
     - design 14 of 14, bench 16 of 16
   * - ``smb_stats_eco``
     - ``special`` failed, same cause (not rerun here)
     - design 14 of 14, bench 15 of 15
   * - ``smb_slice_eco``
     - not rerun here
     - design 14 of 14, bench 15 of 15
   * - ``smb_top``, ``smb_stats``, ``smb_slice``
     - not rerun here
     - design 14 of 14, bench 16 of 16, 15 of 15 and 15 of 15

In the clear sweep of ``protocol_eco`` the last non-finite beat came 41.2 ns after the clear
down to 18.7 ns before it. The flag stayed set down to 7.7 ns and was cleared from 3.2 ns on,
and nine trials fell on the side where it must stay set and five where it must clear. The four
clears of both flags that a fabric reset cut all acted in full. None left only one flag.

Planted faults
--------------

``make eco-bench-bad`` (269 s, three threads) builds the top-level bench with each fault on the
revision's copy and needs each run to fail:

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First error
   * - ``eco2_clear_both.patch``
     - ``protocol_eco``
     - ``ERROR.NONFINITE reads 0 40.6 ns after a non-finite beat was taken on dout``
   * - ``eco2_one_half.patch``
     - ``protocol_eco``
     - ``ERROR.NONFINITE reads 0 29.4 ns after a non-finite beat was taken on dout``
   * - ``eco2_reset_kept.patch``
     - ``protocol_eco``
     - ``ERROR reads 00000002 93.1 ns after a core reset``
   * - ``eco1_one_maximum.patch`` in place of ECO 1
     - ``repeat_eco``
     - ``output beat 1392 is tag 0a0 data 7fc07fc0...``, row 10 (+inf then -inf)

The first version of the core reset case read ``ERROR`` only during the reset and in the first
cycle after it, and passed with ``eco2_reset_kept.patch``. The OR register is reset, so the flag
came back only after that read had been made. A second read 80 ns after the reset now catches it.

Not run: coverage, mutants and gate-level runs of the ECO levels, and ``make ci``. The
``eco-bench-bad`` target is not part of CI.
