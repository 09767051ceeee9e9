ECO revision: patches, synthesis and first checks
=================================================

The ECO revision was built from the frozen RTL (4fbf285) with ``eco/eco1_masked_row.patch`` and
``eco/eco2_nonfinite.patch`` applied by ``make synth LEVEL=... REVISION=eco``, two threads,
at every level. Its layout was not built, since the gate-level edit scripts and the closing
stage do not exist yet. The base figures come from synthesis of the same flow settings
(commit 8dd5f49), which gives the same netlist at every run.

ECO 1 patch
-----------

A reading of the patch suggested that clearing the sign of the smaller operand gives
d = (+inf) + (+inf) = +inf and so s = +inf. The exp unit takes exp(-\|d\|), however, and
ignores the sign of its operand, so d = +inf gives s = +0. The new scale unit bench
(``tests/eco/eco1_scale.py``) confirms it on 161 pairs of maxima against the model's ECO
revision, and rejects both the frozen RTL and a patch that tests only the incoming maximum:

.. code-block:: text

   scale: 161 scales match the model
   SCALE PASS
   MISMATCH running ff800000 incoming ff800000: s 7fc00000, model 00000000     (frozen RTL)
   MISMATCH running 7f800000 incoming ff800000: s 7fc00000, model 00000000     (one maximum)

The patch logic was kept as it was. It now applies without offsets, and its comment gives the
reason that d = +inf is enough.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Base cells
     - ECO cells
     - Added
     - Flops added
     - Where
   * - ``smb_stats``
     - 39,031
     - 39,134
     - +103
     - 0
     - ``u_scale`` -28, its exp unit's table and two CSA trees +131
   * - ``smb_slice``
     - 18,983
     - 18,987
     - +4
     - +1
     - ``smb_slice`` +8 (the detect), ``u_outbuf`` -4
   * - ``smb_top`` (own logic)
     - 5,438
     - 5,473
     - +35
     - +9
     - ``u_clear_core`` +25, ``u_clear_fabric`` +12, ``u_status_sync`` +4, ``u_ahb_regs`` -6

``tests/eco/compare_synth.py --instances`` gives the table from the two ``synth_stat.txt``
reports. Every change lies in a module that a patch touches or below one. The statistics unit
grows more than ECO 1's compare needs because Yosys remaps the exp unit below ``u_scale``,
whose RTL is unchanged. These counts are not the ECO's cell counts. Those come from the
gate-level edit of the base's routed database, and the limit of 300 added or moved cells a
partition applies there.

Early sign-off and bench
------------------------

``signoff run --early`` on each synthesized netlist passed its constraint checks (exceptions,
constrained, sdc) at all three levels. In the top's effective constraints the new crossing is
bounded from ``u_clear_core/nonfinite_flag$_SDFF_PP0_`` in both modes. The base revision
is unchanged by the make and constraint edits. Its top synthesizes to the same 5,438 cells,
module by module, and its early run passes with 16 exceptions against 20 in the ECO revision,
none of them naming the new register.

The bench (``--only design,bench``) passed every run but one, on ``smb_stats_eco`` and on
``smb_top_eco`` alike:

.. code-block:: text

   PASS  design       14 of 14 items passed, 14 s
   FAIL  bench        15 of 16 items passed, 63 s
           fail run/test=special: BENCH FAIL special: 1 errors, after: BENCH ERROR 36440.370 ns:
           ERROR reads 00000002, unused bits set

The special run's results include infinities and NaNs, so ``ERROR.NONFINITE`` sets, and the
base bench takes every bit above ``PROTOCOL`` for an unused one. Every output beat of that run
matched the base vectors, so none of the bench's rows is fully masked. The revision's bench
cases (a masked row, non-finite results, and a clear of one flag with the other kept set, as
design review R9 asks) are still to be written.

Not run
-------

The ECO layouts, and with them frozen, equiv, the cell counts from the database diff, timing
and every layout check of the revision. The coverage and mutant checks were not run on the
revision.
