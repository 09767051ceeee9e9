Mutant survivors after the 18-word store
========================================

The function checks of the three levels were run on the working tree of 0bda026, with the
18-word output store. The top caught every mutant. The slice kept four control survivors and
the statistics unit three, against 16 of 20 and 18 of 20 caught. No RTL was changed to answer
them.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 352 s
           note: survivor 94 (control): rtl/smb_slice_records.sv:57: u_records.scale_recip_valid stuck at 1 ...
           note: survivor 95 (control): rtl/smb_slice_banks.sv:48: 'read_bank == bank' stuck at 1 ...
           note: survivor 98 (control): rtl/smb_slice_outbuf.sv:81: u_outbuf.store_push stuck at 1 in 'store_push && write_pointer == entry' ...
           note: survivor 108 (control): rtl/smb_slice_banks.sv:48: 'read_bank == bank' stuck at 1 ...

Output store entry written without a push
-----------------------------------------

Slice survivor 98 loads store entry 6 in every cycle in which the write pointer stands at it,
push or not. The stray word only matters while entry 6 holds a word not yet read, which means
that the store is full and entry 6 holds its oldest word. At 1.0 the store never filled, so the
same mutant (then 99) was out of reach. With 18 words the store fills whenever all 24 credits
are held, but the backpressure run of the top-level testbench holds ``dout_ready`` low only
twice, and both times the oldest word sits in another entry. With the mutant applied by hand,
that run still passes:

.. code-block:: text

   2003.125 ns: input stopped with 24 output beats buffered, ready released
   2694.375 ns: input stopped with 24 output beats buffered, ready released
   BENCH PASS

A new testbench, ``tests/store_walk/store_walk_tb.sv``, drives ``smb_top`` with the top-level
bench's statistics and beat sources and its own output sink. Its vectors
(``tests/cases/store_walk_*.hex``) come from ``tests/store_walk/gen_store_walk.py`` and the
reference model, and hold last blocks almost throughout, so the credits stop the input in
every hold. The sink keeps ``dout_ready`` low until the input has stopped with all 24 credits
held, then takes exactly one word and holds again, 18 times, and then seven words at a time, 18
times. Each word taken moves the oldest store word on by one entry, so every entry is the oldest
word of a full store twice. Every word taken is compared with the model, and the bench fails if
the input stops with other than 24 words buffered. It is an extra bench of ``smb_slice`` and
runs in under a second.

``tests/store_walk/store_walk.py`` builds the same bench with a monitor bound to every output
buffer and requires each store to fill with its oldest word in every one of its 18 entries. With
``--patch`` it applies a patch to a copy of the sources first. On the working tree:

.. code-block:: text

   slice 0: store full with the oldest word in 18 of 18 entries
   store walk: every store entry held the oldest word of a full store (23 s)
   STORE WALK PASS

With ``tests/cases/output_store_entry_write.patch``, which writes the mutant by hand, the walk
fails in both passes over entry 6:

.. code-block:: text

   BENCH ERROR 1229.375 ns: output beat 12 is tag 00c data cb4ecb4eb920b920b92ab92aba1aba1a, expected tag 00c data 3e16bdf2bd55bda6bd803d55be63be1e
   BENCH ERROR 2326.875 ns: output beat 66 is tag 0f2 data bc3bbc3be3b6e3b6bd83bd833efd3efd, expected tag 0f2 data 3e07be01beef3f52bef33f023dc7becb
   STORE WALK FAIL

Sign-off's own mutant 98 fails the same way in the extra bench (``mutants/runs/98.log``).

Survivors that no legal input reaches
-------------------------------------

Slice 94 reloads reciprocal slot 1 whenever ``scale_recip_slot`` is 1, valid or not. In the
top, the broadcast loads ``recip_slot`` and ``recip_value`` only at the edge at which it raises
``recip_valid``, and holds both between pulses. So whenever the mutant reloads slot 1, it reloads
the value that the last valid reciprocal for slot 1 wrote there. Before the first reciprocal
after power-up both registers are undefined, and a last block's beats are not issued before their
reciprocal is in the slot, so that value is never used.

Slice 95 and 108 take every read, of any bank, as a read of bank 1 (or bank 0). The bank then
performs a read that nothing captures, since the capture register selects the bank that was
addressed. A write to that bank in the same cycle is deferred one cycle in the bank's write
buffer. With one lane the top leaves a free cycle after every beat, and a beat's write follows
its read by 10 cycles, so neither a read nor a write reaches a slice in the cycle after a
deferred write. The buffered word is then written one cycle late, and no read of its address can
come before it. A core reset in the deferring cycle drops the buffered word, but after a core
reset every row starts with a first block, which never uses the bank word.

The statistics unit's RTL is unchanged since 1.0, and its survivors are the same mutants, with
the same numbers, as in the record Bench strength against mutants. The reasons given there still
hold:

* 19 inverts the infinity test of the sum-merge multiplier's operand ``a``, which is always s.
  s is exp of a difference that is never positive, so it lies between 0 and 1 or is a NaN. For a
  NaN the mutant sets the infinity flag as well, and the NaN result takes priority.
* 94 flips slot 2's waiting bit on acceptance. Max select writes that bit two edges later, and
  every reader of it (the sum merge's start and its previous-sum select) waits for the slot's
  scale, which comes after max select.
* 101 lets ``scale_valid`` follow the pipeline at the first reset edge. The pulse lasts one
  cycle, inside the reset, because the pipeline's valid bits clear at that edge. The broadcast
  samples it while in reset, and the core status's busy register drops it at the next edge,
  while ``idle`` is still held low by the reset, which lasts at least 32 cycles.

Mutants
-------

Before is the sign-off run on the working tree of 0bda026 (``--only bench,coverage,mutants -j 3``,
``so_slice``, ``so_stats`` and ``so_top`` in ``build/store``). After is the slice's run with the
extra bench added to its configuration (``build/survivors/so_slice``, same options). The
statistics unit and the top were not run again, since nothing in their benches changed.

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``smb_slice``
     - 30 of 30
     - 30 of 30
     - 16 of 20
     - 17 of 20
   * - ``smb_stats``
     - 29 of 30
     - not run
     - 18 of 20
     - not run
   * - ``smb_top``
     - 30 of 30
     - not run
     - 20 of 20
     - not run

In the after run the slice's bench passed 15 of 15 items, and coverage stayed at 100% of lines
(250) and branches (120). An extra bench does not count at a release, where the slice's control
mutants stay at 16 of 20. Not run: gate-level simulation of the store walk, and the faults check
with the new patch.
