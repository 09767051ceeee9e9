Bench strength against mutants
==============================

The first mutant runs of the sign-off command, on the bench as first written, failed at the
statistics unit with 21 of 30 mutants caught against the 26 needed:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 217 s
           fail all: 70 % (at least 85), 21 of 30 caught (4 others proved equivalent)
           note: survivor 8 (all): rtl/smb_fp_csa_tree.sv:52: u_sum.u_recip.u_square_tree...
           note: survivor 25 (all): rtl/smb_stats_sum.sv:69: bit 9 of 'slot_scale[merge_slot]' stuck at 0
           note: survivor 90 (control): rtl/smb_stats_queue.sv:134: '!scale_credit' stuck at 1 in 'accept && !scale_credit'

Most survivors sat in arithmetic whose low bits never reach a port. The outputs are BF16 values
of fp_mul(a', r), so an error in the last bits of r, of the running sum or of an accumulator is
rounded away. The control survivors needed an acceptance in the same cycle as a returning slot
credit, and repeats whose maximum rises, which no run made.

The vector generator now chooses element values with the model so that a BF16 output flips when
r, a' or s is off by one FP32 ulp in either direction, and the special run sweeps the reciprocal,
the exp over its whole range, and the sum merge over cancellation, rounding carries, ties, flush
and overflow. The repeat run adds bursts with rising maxima at every distance, and the cold run
times entries against slot credit returns. The output credit bound was tightened from 25 to 24
beats, and every bench drive moved away from the sampling edge.

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
     - Lines / branches after
   * - ``smb_stats``
     - 21 of 30
     - 29 of 30
     - 16 of 20
     - 17 of 20
     - 99.9% / 99.85%
   * - ``smb_slice``
     - 26 of 30
     - 29 of 30
     - 18 of 20
     - 18 of 20
     - 100% / 100%
   * - ``smb_top``
     - 28 of 30
     - 30 of 30
     - 18 of 20
     - 20 of 20
     - 99.93% / 99.88%

Survivors left, each with the reason no port shows it:

* ``smb_stats`` 19: the sum-merge multiplier's infinity test on an operand that is always s,
  which is never infinite.
* ``smb_stats`` 93: ``stat_idle`` forced on while the top's own status is busy for the whole
  window, so IDLE never changes.
* ``smb_stats`` 94: a waiting bit flipped on acceptance, which max select overwrites before
  anything reads it.
* ``smb_stats`` 101: ``scale_valid`` not cleared by reset; its one-cycle pulse reaches the
  broadcast while that is in reset too, for any reset of legal length.
* ``smb_slice`` 94: a reciprocal slot reloaded without its valid; the broadcast registers change
  only on a valid reciprocal, so the slot reloads the value it holds.
* ``smb_slice`` 99: output store entry 6 written without a push; the store never fills past 18
  of 23 words, so that entry is never read while stale.
* ``smb_slice`` 19: the output head never loaded straight from the push, which delays
  ``dout_valid`` by one cycle. The interface document now gives the latency (H+17), and the bench
  is to check it.

Not run: gate-level simulation of the new runs, and random-start runs through the sign-off
command (they were run on a scratch build, where all passed after the row count fix).
