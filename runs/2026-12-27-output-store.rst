Output store of 18 words
========================

Each slice's output store held 23 words behind its head register, one for every output credit
but the head's. The store never held more than 18 of them. The gather counts its output
register, its ring of 4 and every pop it has granted but not yet captured, and grants only while
that count is 4 or less, so 5 of the 24 credited words sit in the gather and one in the head
register whenever the store is full. ``make store-peak`` on the 1.0 RTL gave (record Bench
against the remaining survivors):

.. code-block:: text

   slice 0: store peak 18 of 23 words, bound 18
   store peak: 5 words of every store are never filled (47 s)

The store is now 18 words (``OUT_STORE_DEPTH`` in ``smb_pkg``), and the credits stay at 24
(``OUT_DEPTH``), so no port sees a change. The output buffer gained an assertion that the store
count never exceeds the store depth, beside the one that rejects a push into a full store. The
derivation of the bound, with the worst case, is in the specification, section Output store
size.

Checks
------

``tests/store_peak/store_peak.py`` now takes the store depth from the RTL, through the monitor
bound to every output buffer, and requires each slice's peak to equal it: a higher peak is an
overflow, a lower one leaves words that never fill. It keeps the run going past an assertion, so
that every slice still reports its peak, and prints the first failure of each assertion. Run with
``--work build/store/store_peak`` on the working tree of 0bda026:

.. code-block:: text

   2003.125 ns: input stopped with 24 output beats buffered, ready released
   2694.375 ns: input stopped with 24 output beats buffered, ready released
   slice 0: store peak 18 of 18 words
   slice 1: store peak 18 of 18 words
   slice 2: store peak 18 of 18 words
   slice 3: store peak 18 of 18 words
   store peak: every store fills exactly (74 s)
   STORE PEAK PASS

Two planted faults fail it. ``output_store_short.patch`` (new) sets the store to 17 words, and
``gather_short_ring.patch`` (unchanged, it still applies without offset) lets the gather hold one
word fewer. Both assertions fire in both, and the testbench's own comparison fails too:

.. code-block:: text

   [1898.000 ns] %Error: smb_slice_outbuf.sv:135: Assertion failed in smb_tb.dut.u_slice0.u_outbuf: output buffer overflow
   [1899.000 ns] %Error: smb_slice_outbuf.sv:136: Assertion failed in smb_tb.dut.u_slice0.u_outbuf: output store count 18 over 17 words
   slice 0: store peak 18 of 17 words
   FAIL: slice 0 store overflows, 1 words over its 17
   FAIL: the backpressure run failed (BENCH FAIL backpressure: 2 errors, exit 0, 720 assertions failed)
   STORE PEAK FAIL

With ``gather_short_ring.patch`` the peak is 19 of 18 and the count assertion reads
``output store count 19 over 18 words``. Without the raised error limit, the ``backpressure``
run of ``output_store_short.patch`` stops at the overflow assertion (1898 ns) with exit 1, so
that fault also fails the bench.

Function checks (``signoff run ... --only bench,coverage,mutants -j 3``) on the same working tree:

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage
     - Mutants, all
     - Mutants, control
   * - ``smb_slice``
     - 15 of 15
     - 3 of 3
     - 30 of 30
     - 16 of 20
   * - ``smb_stats``
     - 15 of 15
     - 3 of 3
     - 29 of 30
     - 18 of 20
   * - ``smb_top``
     - 16 of 16
     - 3 of 3
     - 30 of 30
     - 20 of 20

The lock check passes, with the testbench unchanged. ``make stats-bench`` (2 runs passed),
``tests/fp_units/run.sh`` (6 passed, 0 failed) and ``python3 model/check_model.py`` (206978
passed, 0 failed) pass as well.

The mutant counts equal those of 1.0 at both partitions. The slice's survivor in the output
store is now numbered 98 and writes store entry 6 without a push:

.. code-block:: text

   98,control,survived,,"rtl/smb_slice_outbuf.sv:81: u_outbuf.store_push stuck at 1 in 'store_push && write_pointer == entry', in the logic of u_outbuf.g_entry[6].entry_load"

It shows only in a full store whose oldest word is in entry 6, where the write pointer meets
the read pointer. At 1.0 the store never filled, so no input reached it. The store now fills, so
the mutant is reachable, but the ``backpressure`` run fills it only twice and does not expose it.
It needs a run that fills the store with its oldest word in every entry in turn. That run is not
written yet.

Area
----

``make synth LEVEL=smb_slice BUILD=build/store NUM_CORES=3`` synthesized the slice from the same
working tree, with the arithmetic modules flattened. The output buffer is a kept module in both
netlists, so its counts show the store alone. The slice's other changes come from the flattened
synthesis.

.. list-table::
   :header-rows: 1

   * - Cells of one slice, ``1_synth.v``
     - 1.0
     - 18-word store
     - Change
   * - Output buffer flops
     - 784
     - 624
     - -160
   * - Output buffer clock gates
     - 24
     - 19
     - -5
   * - Output buffer cells
     - 2,206
     - 1,867
     - -339
   * - Slice flops
     - 2,579
     - 2,403
     - -176
   * - Slice clock gates
     - 36
     - 31
     - -5

Five words of 32 bits and their five entry gates go, 640 flops and 20 clock gates over the four
slices. The pointers and the count keep their 5 bits.

Not run
-------

* A formal proof of the bound (the output buffer and the gather under a free credit count) was
  tried with ``abc pdr`` and did not converge in 10 minutes. It is not kept. The bound rests on
  the derivation, the two assertions in every testbench run and the store peak of the
  ``backpressure`` run.
* Gate-level simulation, equivalence and the layout checks, which the rebuild of both revisions
  covers.
* The sign-off faults check with the new ``[[fault]]``.
* New tests for the statistics unit's survivors (19, 94 and 101), which are not in the output
  store. The unit's mutant counts equal those of 1.0.
