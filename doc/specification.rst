==================================
Softmax merge buffer specification
==================================

The softmax merge buffer (``smb_top``) merges the online-softmax partial results of one
tensor core of a transformer training accelerator. The chip holds 64 of them, one for each
tensor core. It is built in ASAP7 for a core clock of 800 MHz at the slow corner (SS, 0.63 V,
100 C). It holds 18 SRAMs and, at the trial synthesis, about 120,000 cells.

Operation
=========

For each query row (0 to 63) and key block, the tensor core first sends one statistics entry,
which carries the block's FP32 row maximum and row sum. It then sends the row's 128 FP32
partial outputs as 16 beats of 8 elements. The block keeps a running maximum and sum for every
row and an FP32 accumulator for every row and column.

For each block the larger of the running and the incoming maximum wins. The scale
s = exp(smaller - larger) is formed once, and the sum and all 128 accumulators of the row
become big + s x small, where big is the value that belongs to the larger maximum. When the
maxima are equal, the running values are taken as big.

A block flagged ``first`` starts the row. It is taken as it is, and the running state is not
read. On a block flagged ``last`` the reciprocal r = 1/l of the final sum is formed, and the
row leaves on ``dout`` as 16 beats of 8 BF16 values O x r. A block can be first and last at
once.

In normal operation the block takes one beat every two core cycles, so a row block is merged
in 32 cycles. With the two-lane slice (see `Structure`_) it takes one beat in every cycle and
merges a row block in 16 cycles. It can take one statistics entry in every cycle, and the
entries can run well ahead of the data, because they wait in a queue of 64 entries.

Structure
=========

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 22 44

   * - Level
     - Placed
     - Cells (estimate)
     - Memories
     - Contents
   * - ``smb_top``
     - 1
     - 10,000 of its own
     - none
     - input staging, issue control, beat and scale broadcast, output gather, AHB-Lite
       registers, clock-domain crossings, reset synchronizer
   * - ``smb_stats``
     - 1
     - 22,000
     - 2 x ``fakeregfile_64x64``
     - statistics queue, row state, merge pipeline (max select, exp, sum merge, reciprocal)
   * - ``smb_slice``
     - 4
     - 22,000 each
     - 4 x ``fakeram_256x64``
     - scale record slots, bank control and write buffers, FP32 multiply-add lanes,
       normalize multiply, BF16 rounding, output buffer

The statistics unit and the slice are hardened on their own and placed in the top as macros.
The four slices are identical, run in lockstep and do not know their own index. The instances
are ``u_stats`` and ``u_slice0`` to ``u_slice3``.

The sizing parameter ``LANES`` in ``smb_pkg`` is the number of FP32 multiply-add lanes in a
slice. The RTL supports 1 and 2, and the design uses 1. A single lane takes the two elements
of a bank word in consecutive cycles, and the top leaves a free cycle after every beat, so the
block takes one beat every two cycles (32 cycles per row block). With ``LANES`` = 2 each element
has its own lane and the block takes one beat per cycle (16 cycles per row block). Both rates
meet the requirements. Where a figure differs between the two values, this specification gives
both.

``LANES`` was set from the trial synthesis of the slice, which gave the counts below. The cell
counts include the four SRAMs and the 36 clock gates, and the area includes the SRAMs. One lane
brings the slice nearest the planned 22,000 cells, 3,017 below it, while two lanes are 9,796
above it. Most of a lane's cells are in its two FP32 multipliers. The throughput goal of 16
cycles per row block is not met with one lane (see `Throughput`_).

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 12 14 22

   * - ``LANES``
     - Cells
     - Cells without buffers
     - Flops
     - Clock gates
     - Area
   * - 1
     - 18,983
     - 18,230
     - 2,579
     - 36
     - 5,440 um2
   * - 2
     - 31,796
     - 30,646
     - 3,154
     - 36
     - 7,160 um2

For the other levels the trial synthesis gave the sizes below. The statistics unit came out
larger than the first estimate and the top's own logic smaller. In the statistics unit the exp
takes about 8,800 cells and the reciprocal about 5,700.

.. list-table::
   :header-rows: 1
   :widths: 28 24 14 14 20

   * - Level
     - Cells
     - Flops
     - Clock gates
     - Standard-cell area
   * - ``smb_stats``
     - 39,031 and 2 regfiles
     - 3,228
     - 85
     - 5,173 um2
   * - ``smb_top``, own logic
     - 5,454
     - 2,154
     - 14
     - to be measured

SRAMs, clock gates and synchronizers are instantiated only through the wrappers
``smb_sram_256x64``, ``smb_regfile_64x64``, ``smb_clock_gate`` and ``smb_sync``. The
project keeps its own simulation models of ``fakeram_256x64`` and ``fakeregfile_64x64``,
because the platform's regfile model has the wrong ports. In both models the read data is
registered at the edge after the read and is unknown in every other cycle, so a design that
relies on an SRAM output holding fails in simulation.

Arithmetic
==========

Every value is an IEEE 754 binary32 bit pattern, and every operation rounds to nearest, ties
to even, unless this section states otherwise. The reference model (``model/smb_fp.py``)
computes the same bit patterns as the RTL for every input, so you can check any unit output
by calling the model.

Number format
-------------

These rules apply to every operation:

* A subnormal input is read as a zero of the same sign.
* The exact result is rounded to 24 significant bits with an unbounded exponent. A rounded
  magnitude below 2\ :sup:`-126` is flushed to a zero of the same sign, and a rounded
  magnitude of 2\ :sup:`128` or more becomes an infinity of the same sign.
* Every NaN result is the quiet NaN ``0x7FC00000``, whatever the NaN inputs were.
* Infinities follow IEEE 754. For example inf - inf and 0 x inf give NaN, x + inf gives inf,
  and x x inf gives inf with the sign of the product.
* An exact zero sum is +0, except that (-0) + (-0) is -0. A zero product takes the sign of
  the product.

Note that flushing happens after rounding. A product just below 2\ :sup:`-126` that rounds up
to 2\ :sup:`-126` is kept as the smallest normal number. Multiply and add are separate
operations, each rounded, and there is no fused multiply-add.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 38 16 26

   * - Module
     - Ports
     - Function
     - Latency
   * - ``smb_fp_mul``
     - ``a[31:0]``, ``b[31:0]`` to ``product[31:0]``
     - a x b
     - 3
   * - ``smb_fp_add``
     - ``a[31:0]``, ``b[31:0]`` to ``sum[31:0]``
     - a + b
     - 3
   * - ``smb_fp_exp``
     - ``operand[31:0]`` to ``result[31:0]``
     - exp(-\|x\|)
     - 5
   * - ``smb_fp_recip``
     - ``operand[31:0]`` to ``result[31:0]``
     - 1/x
     - 8
   * - ``smb_bf16_round``
     - ``value[31:0]`` to ``rounded[15:0]``
     - FP32 to BF16
     - 0, combinational

The pipelined units have a clock ``clk`` and no reset or enable. A unit with latency L holds L
register stages. If your operand register loads at edge e, the result is on the unit's output
register after edge e + L. To subtract, you flip bit 31 of ``b``.

Multiply and add
----------------

``smb_fp_mul`` and ``smb_fp_add`` return the correctly rounded result under the rules above,
so they agree with any IEEE 754 implementation that has the same subnormal handling.

The multiplier forms the 24 partial products of the two significands and reduces them to a
carry-save pair in its first stage. The second stage resolves the 48-bit product and
normalizes it to 24 bits with a round and a sticky bit. The third stage rounds and selects the
special results.

The adder orders its operands by magnitude in the first stage, comparing the bit patterns as
integers, and aligns the smaller one to guard, round and sticky bits. The second stage adds or
subtracts and counts leading zeros. The third stage normalizes, rounds and packs.

Compare
-------

The larger of two maxima is chosen with the IEEE comparison after subnormals are read as zero.
A comparison with a NaN is false, and +0 equals -0. A stored maximum keeps its bit pattern, so
a NaN maximum keeps its payload, while every arithmetic result is the canonical NaN.

Exponential
-----------

``smb_fp_exp`` computes exp(-\|x\|). The sign of x is ignored, so the result lies between 0
and 1. Special operands are resolved first:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Operand
     - Result
   * - NaN
     - ``0x7FC00000``
   * - +-0 and subnormals
     - 1.0 (``0x3F800000``)
   * - +-inf
     - +0
   * - \|x\| >= 128 (biased exponent 134 or more)
     - +0

The unit writes exp(-\|x\|) = 2\ :sup:`-t` with t = \|x\| log\ :sub:`2` e, and splits t into a
whole part n, an 8-bit table index i and a 22-bit remainder. Every step is an integer
operation, and you can repeat them exactly. E is the biased exponent of x and m the 24-bit
significand with its hidden bit.

1. C = round(log\ :sub:`2` e x 2\ :sup:`36`) = ``0x171547652C`` has 18 set bits. For every set
   bit k of C, floor(m x 2\ :sup:`k` / 2\ :sup:`20`) is added, giving P.
2. t = floor(P / 2\ :sup:`136-E`), a 38-bit value in 8.30 fixed point (t = 0 for E below 96).
   n = t[37:30], i = t[29:22], and v = NOT t[21:0], a 22-bit value.
3. Three tables hold, for p = 2\ :sup:`(255-i)/256`, the values B = round(p x 2\ :sup:`33`)
   (34 bits), F = round(p x ln 2 x 2\ :sup:`25`) (26 bits) and
   S = round(p x (ln 2)\ :sup:`2` / 2 x 2\ :sup:`16`) (15 bits). Each entry is rounded half to
   even from an 80-digit decimal evaluation.
4. h = v >> 8 (14 bits) is squared with one row per set bit j of h. Row j is
   floor((4 x (h >> (j+1)) + 1) x 2\ :sup:`2j` / 2\ :sup:`12`), and the rows add up to q.
5. The mantissa, in units of 2\ :sup:`-35`, is M = 4B + 2112 + the sum over set bits j of v of
   floor(F x 2\ :sup:`j` / 2\ :sup:`20`) + the sum over set bits j of S of
   floor(q x 2\ :sup:`7+j` / 2\ :sup:`20`).
6. R = floor(M / 2\ :sup:`12`) has 25 bits. If R = 2\ :sup:`24`, the fraction is 0 and the
   biased exponent 127 - n. Otherwise the fraction is R[22:0] and the biased exponent 126 - n.
   A biased exponent of 0 or less gives +0.

Step 5 evaluates 2\ :sup:`(255-i)/256` x (1 + z + z\ :sup:`2`/2) with
z = v ln 2 x 2\ :sup:`-30`, which is 2\ :sup:`1-f` for the fraction f of t. The constant 2112
is half an ulp (2048) plus 64, which centres the error of the dropped cubic term and of the
truncated rows. Because the result is an approximation, it has no exact ties and no tie rule
applies.

The five stages are the constant multiply to a carry-save pair, the carry-propagate add and
shift to t, the table look-up and the square, the carry-save sum of step 5 down to four rows,
and the final add and packing.

Reciprocal
----------

``smb_fp_recip`` computes 1/x. Special operands are resolved first:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Operand
     - Result
   * - NaN
     - ``0x7FC00000``
   * - +-0 and subnormals
     - +-inf
   * - +-inf
     - +-0
   * - \|x\| > 2\ :sup:`126`
     - +-0, because the result is flushed

The unit takes a seed from a table and refines it with the series
1/m = y\ :sub:`0` (1 + e)(1 + e\ :sup:`2`)(1 + e\ :sup:`4`) ..., keeping the first two
factors. E is the biased exponent, m the 24-bit significand and f its fraction field.

1. The seed is y\ :sub:`0` = floor(2\ :sup:`20` / (257 + f[22:15])), 12 bits. It is never
   larger than 1/m, so e is positive.
2. e = 2\ :sup:`35` - m y\ :sub:`0`, which lies between 0 and 2\ :sup:`28`.
3. A = y\ :sub:`0` x 2\ :sup:`25` + the sum over set bits j of y\ :sub:`0` of
   floor(e x 2\ :sup:`j` / 2\ :sup:`10`), in units of 2\ :sup:`-37`.
4. g = e >> 10 (18 bits) and Q = the sum over set bits j of g of
   floor(g x 2\ :sup:`j` / 2\ :sup:`15`), in units of 2\ :sup:`-35`.
5. Y = floor(A / 4) + 1032 + the sum over set bits j of (A >> 19) of
   floor(Q x 2\ :sup:`j` / 2\ :sup:`18`), in units of 2\ :sup:`-35`.
6. R = floor(Y / 2\ :sup:`11`) has 25 bits. The fraction is R[22:0] and the biased exponent is
   253 - E, plus 1 when R = 2\ :sup:`24`. A biased exponent of 0 or less gives a zero with the
   sign of x.

The constant 1032 is half an ulp (1024) plus 8, which centres the truncation error. An exact
power of two comes out exact, because its estimate lies a small fraction of an ulp below 2
and rounds up.

The eight stages are the seed look-up, the carry-save product m y\ :sub:`0`, the add to e,
the carry-save sums of A and of e\ :sup:`2`, their adds, the carry-save sum of step 5, its
add, and the packing.

BF16 rounding
-------------

``smb_bf16_round`` keeps bits 31 to 16 and adds one when bit 15 is set and either bit 16 or
any of bits 14 to 0 is set, which is round to nearest even. A carry may reach the exponent
and turn the largest finite values into infinity. A subnormal input gives a zero of its sign,
and every NaN gives ``0x7FC0``.

Error bounds
------------

Multiply, add, the compare and BF16 rounding are exact under the rules above. The exponential
and the reciprocal were within 1 ulp of the correctly rounded result on every input checked,
and correctly rounded for all but about 1% (exp) and 0.13% (reciprocal) of them. A result that
is flushed to zero counts as one ulp away from the smallest normal number.

.. list-table::
   :header-rows: 1
   :widths: 18 46 14 22

   * - Unit
     - Inputs checked
     - Worst error
     - Not correctly rounded
   * - ``smb_fp_exp``
     - every x with 2\ :sup:`-7` <= \|x\| < 2\ :sup:`-6` (8,388,608)
     - 1 ulp
     - 1.321%
   * - ``smb_fp_exp``
     - every x with 1 <= \|x\| < 2 (8,388,608)
     - 1 ulp
     - 0.969%
   * - ``smb_fp_exp``
     - every x with 32 <= \|x\| < 64 (8,388,608)
     - 1 ulp
     - 0.996%
   * - ``smb_fp_exp``
     - 500,712 random, special and edge operands
     - 1 ulp
     - 1.439%
   * - ``smb_fp_recip``
     - every significand (8,388,608)
     - 1 ulp
     - 0.127%
   * - ``smb_fp_recip``
     - 501,110 random, special and edge operands
     - 1 ulp
     - 0.134%

The significand of a reciprocal does not depend on the exponent of x, so the sweep over one
binade covers every normal input apart from the flush at the top of the range, which the edge
operands cover. The three binades of the exponential stand for a small, a typical and a large
argument.

Merge rules
-----------

An entry carries the maximum M, the sum L, the row and the flags. The row state holds the
running maximum m and sum l. For an entry with ``first`` = 0 the statistics unit computes:

* swap = (M > m), compared as `Compare`_ states.
* larger = swap ? M : m, and smaller = swap ? m : M.
* d = smaller - larger, computed by ``smb_fp_add`` with the sign of larger inverted.
* s = exp(d), computed by ``smb_fp_exp``.
* l' = l_big + s x l_small, where l_big = swap ? L : l and l_small = swap ? l : L.
* m' = larger, with a subnormal read as zero.

For an entry with ``first`` = 1, swap = 1, s = 1.0 (``0x3F800000``), m' = M with a subnormal
read as zero, and l' = L + (+0.0). On an entry with ``last`` = 1 the unit also forms
r = 1/l'.

For every element x of a beat and its accumulator a, the slice computes:

* On a first block, big = x, small = +0.0 and s = 1.0. Otherwise big = swap ? x : a and
  small = swap ? a : x.
* a' = big + s x small, which is written back to the bank on every block, the last one
  included.
* On a last block, the output element is the BF16 rounding of a' x r.

Note that a first block still passes the add, so a sum or an element of -0 or a subnormal
value is stored as +0.

Special values
--------------

Because s is computed in IEEE arithmetic, equal finite maxima give d = 0 and s = 1. A fully
masked row, in which both maxima are negative infinity, gives d = NaN and s = NaN in the base
revision. The NaN then reaches the sum, the accumulators and the row's output. ECO 1 changes
exactly that case to s = +0 (see `ECOs`_). Any other NaN or infinity in an entry or a beat
propagates by the rules above. The base revision does not flag it, and the ECO revision sets
``ERROR.NONFINITE`` when such a value leaves a slice.

Column and bank map
===================

Beat b of a row carries columns 8b to 8b+7. Element e of ``din_data`` is
``din_data[32e+31:32e]``, and the tag is ``{row, beat}``. Slice k takes elements 2k and 2k+1
of every beat, which form one 64-bit bank word ``{element 2k+1, element 2k}``. So slice k
holds columns 8b+2k and 8b+2k+1 for b = 0 to 15, which is 32 columns.

The bank is b[1:0] and the bank address is ``{row, b[3:2]}``. Four banks of 256 words hold
the 64 rows of a slice. Consecutive beats of a stream use the four banks in turn.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Beat
     - Columns in slice k
     - Bank
     - Address
   * - 0
     - 2k, 2k+1
     - 0
     - ``{row, 2'd0}``
   * - 1
     - 8+2k, 9+2k
     - 1
     - ``{row, 2'd0}``
   * - 4
     - 32+2k, 33+2k
     - 0
     - ``{row, 2'd1}``
   * - 15
     - 120+2k, 121+2k
     - 3
     - ``{row, 2'd3}``

On output, slice k fills ``dout_data[32k+31:32k]`` with the BF16 values of its two elements,
in the same order, so BF16 element e is ``dout_data[16e+15:16e]``.

Pipelines
=========

Statistics unit
---------------

An entry is accepted by the merge pipeline at edge A, the edge at which it leaves the
statistics queue and both regfiles are read. When the queue is empty and a slot credit is
free, an entry that the unit takes on its own ``stat`` port at edge h bypasses the queue and
is accepted at h+1. At most one entry is accepted per cycle, and an accepted entry is never held
before its scale record is sent.

The record path takes 11 stages, which are the row state read and capture (2), max select with
forwarding (1), the subtract in ``smb_fp_add`` (3) and the exp (5). The sum merge, a multiply
followed by an add, starts at edge T, once s is known.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Edge
   * - Scale record on ``scale_*`` (one-cycle pulse)
     - A+11 every time, against a bound of A+12
   * - Sum merge starts
     - T = A+11, or 7 edges after the start of the newest older entry of the same row if that
       one has not finished
   * - Row state written
     - T+7
   * - Reciprocal on ``scale_recip_*`` (last block)
     - T+14, which is A+25 when the sum merge does not wait

The record carries s, swap, first, last, the row and the slot, which is the acceptance
sequence number modulo 4. The reciprocal leaves with the slot of its record, and reciprocals
leave in the order of their last-block records. From record to reciprocal is usually 14
edges, and up to 29 when one row repeats in back-to-back entries. Sum merges run in acceptance
order.

The slot credits are registered. A ``scale_credit`` pulse sampled at edge e can be used from
edge e+1. The unit relies on a slot's credit returning only after that slot's sum merge has
finished at T+7, which the top's credit rule gives with a wide margin, and it asserts this.

Scale broadcast
---------------

The top carries a record from the statistics unit's output register (edge E) through two
registers of its own (E+1 and E+2) into the slice's slot register at E+3. The reciprocal
takes the same three stages. A slice keeps four record slots.

Beat pipeline
-------------

A beat is taken on ``din`` at edge H into the input register at the west pins. A launch
register loads at H+1 and the slice input register at S = H+2. In the slice, with one lane,
element 0 of the beat enters the lane at S+3 and element 1 at S+4. Two lanes take both
elements at S+3.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - Step
     - ``LANES`` = 1 (element 0, element 1)
     - ``LANES`` = 2
   * - Bank read (the SRAM takes the address)
     - S+1
     - S+1
   * - Read capture
     - S+2
     - S+2
   * - Operand select
     - S+3, S+4
     - S+3
   * - Multiply s x small
     - S+4 to S+6, S+5 to S+7
     - S+4 to S+6
   * - Add big
     - S+7 to S+9, S+8 to S+10
     - S+7 to S+9
   * - Bank write
     - S+11, or S+12 when deferred
     - S+10, or S+11 when deferred
   * - Normalize multiply a' x r (last block)
     - S+10 to S+12, S+11 to S+13
     - S+10 to S+12
   * - BF16 rounding and push into the output buffer
     - S+14
     - S+13

With one lane the sum of element 0 is held for one cycle so that the bank word is written
whole, and its BF16 value waits in the same way for element 1. The bank read data is not used
on a first block. The distance from a beat's bank read to its bank write is d = 10 cycles with
one lane and d = 9 with two, and one cycle more when the write is deferred.

Each record field is read in the stage that uses it. The row is read for the bank read, first,
swap and s for operand select, and last and r for the normalize multiply. The last
edge that samples a field is the bank write, where the bank takes the row for its address
(S+11 with one lane, S+10 with two). A deferred write keeps its own copy of the address.

Output gather
-------------

Each slice's output buffer has a head register that drives ``out_data`` and ``out_valid``
and a store of 18 words behind it (``OUT_STORE_DEPTH``). An empty buffer loads the head
directly, so ``out_valid`` rises at S+14 (H+16) with one lane and at S+13 (H+15) with
two. The gather at the east pins pops all four slices together and passes the words to the
output register, through a ring of 4 words when the register is full (see `Output credits and
gather`_). It captures a word at the edge after ``out_valid`` rises and loads its output
register at the edge after that, so ``dout_valid`` rises at H+18 with one lane and at H+17
with two.

Latency bounds
--------------

Two bounds are fixed by the architecture and are checked by assertions in every testbench
run:

.. list-table::
   :header-rows: 1
   :widths: 30 30 20 20

   * - Path
     - Counted from
     - Bound
     - Design
   * - Scale record written in every slice
     - acceptance edge A
     - A+15
     - A+14
   * - Beat written to its bank, ``LANES`` = 1
     - ``din`` handshake edge H
     - H+14
     - H+13, or H+14 when deferred
   * - Beat written to its bank, ``LANES`` = 2
     - ``din`` handshake edge H
     - H+14
     - H+12, or H+13 when deferred

The scale bound counts from acceptance, not from the handshake on the statistics port,
because an entry can wait in the queue for a long time. The beat bound holds in every cycle,
because a beat is taken only when its record is already in the slices (see
`Flow control and credits`_).

Hazards
=======

Repeated rows
-------------

A row can repeat in the next entry. Max select compares the incoming maximum with the newest
maximum of the same row from every entry still in flight, and selects in one cycle. A repeated
row therefore passes max select and exp without waiting, and its scale record leaves from the
exp output on time.

The sum merge of a repeated row takes the previous sum of the row from the newest older
in-flight entry of that row, and waits only at the sum merge until that sum is ready. The
scale record does not wait. A repeat within the sum-merge latency can therefore delay the
reciprocal of a last block, and with it ``din_ready`` for that block.

A row that repeats about 10 cycles later needs care. Suppose row 5 is accepted at edge 0,
row 9 at edge 1 and row 5 again at edge 10. The second row-5 entry reads the row state at
edge 10, before the first one writes its sum at edge 18, and by the time it reaches its own
sum merge the first sum has left the merge output. A repeat about 15 cycles later can miss the
new maximum in the same way. To avoid both, every completed maximum and sum stays available
for forwarding until a state read of that row returns it from the regfile.

The statistics unit keeps an in-flight table with one entry per slot. Each entry looks up the
newest older entry of its row among the previous three acceptances. The maximum is forwarded
at max select. The sum is copied into the entry's own slot at max select if it is already
final, or when it completes, so the source slot may be reused before the entries that depend
on it have merged. An older entry further back has had its slot credit returned, which happens
only after its sum was written to the row state.

Bank clash and write buffer
---------------------------

Each bank is single-ported, and reads never wait. A write that meets a read of its bank in
the same cycle waits one cycle in a one-word buffer for that bank. A read never needs the
buffered word, because a word is read again only 16 beats after it was read, and the buffer
holds a word for one cycle. An assertion checks that a deferred write never holds the word that
its clashing read fetches, so the buffer has no forward path to the reads.

With one lane the distance d = 10 is safe for three reasons:

* It is below 32. A word is read again only 16 beats later, which is at least 32 cycles at one
  beat every two cycles, so a row that repeats at full rate reads its accumulators after the
  previous block wrote them.
* It is not a multiple of 4. At full rate the read in the cycle of a beat's write belongs to
  the beat five positions later, which uses another bank, so a stream without gaps never
  reads and writes one bank in the same cycle.
* With one beat every two cycles, consecutive reads still use consecutive banks, and no read
  follows another in the next cycle. A deferred write therefore meets no read or write in its
  second cycle, and the buffer is empty again after one cycle. No bank sees two writes in one
  cycle.

With two lanes d = 9 is safe for the same reasons at one beat per cycle. It is below 16, the
shortest distance at which an address is read again, and it is not a multiple of 4. Reads in
consecutive cycles use consecutive banks, so a deferred write never meets a read of its bank
in the next cycle.

Gaps in the stream can still bring a write onto the bank that is being read. Because the
read does not wait, the rate after a gap returns to the full rate at once.

SRAM access rules
-----------------

The design captures SRAM read data in the cycle after the read, every time, and never relies
on an SRAM holding its output. A read and a write of one address of the row state in the same
cycle is never relied upon, because forwarding covers it.

Flow control and credits
========================

Statistics staging and slot credits
-----------------------------------

An entry taken on the ``stat`` port at edge h is registered at the west pins at h and
written into a staging queue of 4 entries at h+1. The statistics unit takes it from there at
h+2 at the earliest, into its own queue of 64 entries, and accepts it into the merge pipeline
at h+3 at the earliest. The maxima and sums of the statistics queue are held in one
``fakeregfile_64x64`` and the other 8 bits in flops.

``stat_ready`` comes from a register. It is high when the accept enable is 1, the core is out
of reset, and the staging queue has room for one more entry, counting an entry taken at the
current edge. While no entry is taken, ``stat_ready`` does not fall until the queue is full. While the statistics unit takes one entry a cycle, ``stat_ready``
stays high, so you can send one entry every cycle.

An entry leaves the statistics queue only while a slot credit is free. There are 4 credits
after reset. One is used by each accepted entry, and one returns with each ``scale_credit``
pulse from the top. At most four entries are therefore in flight, and the merge pipeline runs
up to four blocks ahead of the data. In a steady stream this lets the reciprocal of a last
block arrive before its beats.

Issue control and din_ready
---------------------------

The issue control in the top holds one position, a slot (0 to 3) and a beat (0 to 15). Slots
are used in order from slot 0 after reset, which is also the order in which the statistics
unit numbers its records. For each slot the issue control notes the row and flags of the
block and whether its record and reciprocal have reached the slices. It sees each record and
reciprocal at E+3, at the same edge as the slices.

``din_ready`` comes from a register. It is high only when the record of the block that the
next beat belongs to is in the slices and, for a last block, also its reciprocal and a free
output credit. The earliest ``din_ready`` after a record arrives is E+4. Because a beat taken
at an edge is counted only at the next edge, the rule is applied to the position after that
beat when a beat is taken, and to the next position otherwise. Once high, ``din_ready`` therefore
stays high until a beat is taken, also at a block's last beat while ``din_valid`` is low and
the following block is not ready.

With one lane ``din_ready`` is also low in the cycle after every accepted beat, because the
lane takes element 1 of that beat in the next cycle. So a beat is taken at most every other
edge. A beat that has been taken never waits, so its bank write is always at H+13 or H+14 with
one lane, and at H+12 or H+13 with two.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Beat issue
   * - H
     - beat registered at the west pins
   * - H+1
     - beat counted, tag compared, beat launched with its slot and beat index, output credit
       taken for a last block
   * - H+2
     - slice input register (S)
   * - H+16
     - for beat 15, ``scale_credit`` pulses for one cycle and returns the slot

The expected tag is ``{row of the current slot's record, current beat}``. A beat with any
other ``din_tag`` sets the sticky protocol error at H+2 and is merged as the expected row and
beat. Because the slot credit returns at H+16 of beat 15, which is S+14, a slot is never
rewritten before S+14 of the block's last beat. The slice samples a record field for the last
time at S+11 of that beat with one lane and at S+10 with two, which leaves 3 or 4 edges of
margin. The statistics unit needs the credit only
after the slot's sum merge has finished, which the same rule gives with more margin.

Output credits and gather
-------------------------

Output uses credits, and nothing in the pipeline is ever frozen. The issue control starts with
24 output credits (``OUT_DEPTH``). A beat of a last block takes one credit at H+1. Beats of
other blocks need no credit. The credit returns when its word is taken on ``dout``, and it
counts again two edges after that handshake. A credit therefore covers its word wherever the
word is: in the slice pipeline, in a slice output buffer, in the gather, or on the two edges
back to the issue control.

The credit loop runs from H through the slice (the word reaches the output buffer at H+16
with one lane and at H+15 with two), the gather and the ``dout`` handshake, back to the issue
control. With ``dout_ready`` held high the credits never run out, so last blocks also run at
the full beat rate. In sustained traffic of last blocks alone with two lanes, the lowest credit
count seen was 5.

The gather at the east pins holds the output register and a ring of 4 words. Its occupancy
counts the output register, the ring, the capture register and the two grant stages, so a word
on its way from a slice is counted from its grant until it is captured. A grant is registered
only while the occupancy is 4 or less, and the grant reaches the slices one edge later. The
gather therefore never holds more than 5 words, and ``dout_ready`` reaches only the output
register. Each slice is popped while its own ``out_valid`` is high and the grant is present,
and the popped words are captured at the east edge. ``dout_tag`` carries the row of the last
block, taken from a queue of last-block rows in issue order, and a beat counter. Every last
block gives exactly 16 words, in beat order.

``dout_valid`` comes from the output register and never waits for ``dout_ready``, and
``dout_ready`` never stops blocks that are not last. A sink that holds ``dout_ready`` low
stops only the last blocks, at ``din``, once the credits are used up.

Output store size
-----------------

The store of each slice output buffer holds 18 words (``OUT_STORE_DEPTH``), 6 fewer than the
credits, because the gather and the head register hold the other 6 whenever the store is
full. The worst case is a sink that holds ``dout_ready`` low while last blocks keep coming.
The gather stops granting once its output register and ring are full, the head register holds
the next word, and the issue control spends the remaining credits on beats whose words all
come to rest in the store.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Place of a credited word, ``dout_ready`` held low
     - Words
   * - Gather output register (``dout_valid``)
     - 1
   * - Gather ring
     - 4
   * - Output buffer head register (``out_valid``)
     - 1
   * - Output buffer store
     - 18
   * - Output credits
     - 24

A store grows only in a cycle in which its slice pushes a word and the gather does not pop
one, and the gather stops popping only after its occupancy has reached 5. While it is not
popping, the 5 words in its registers or granted to it and the word in the head register are
all out of the store, so the store holds at most 24 - 6 = 18 words. A word that leaves on
``dout`` meanwhile cannot bring a new word into the store first. After a handshake at edge e,
the occupancy falls at e, the gather grants at e+1 and takes the next word out of the store at
e+3. The returned credit counts at e+2, so the earliest beat that it admits is taken at e+3 and
its word reaches the output buffer at e+18 with two lanes, or at e+19 with one.

The output buffer asserts that no word is pushed into a full store and that the store count
never exceeds 18, in every testbench run. ``make store-peak`` requires every slice's store to
reach exactly 18 words in the ``backpressure`` run.

Accept enable and idle
----------------------

The accept enable (``CTRL.ACCEPT_EN``) gates ``stat_ready`` and nothing else. It reaches the
core 2 or 3 ``clk`` edges after the write, and an entry whose handshake completes before then
is accepted and merged. ``din`` continues for every entry already taken, whether it is queued
or in flight, so all accepted blocks drain.

The core is idle when no entry is in the staging queue or the statistics unit, no record or
reciprocal is in the broadcast, no accepted block is unfinished, no beat is between the pins
and the slices, no slot credit is pending, all 24 output credits are home and the gather is
empty. Each unit reports its part through a register, and the core combines them in one more
register, so all parts lag by the same two edges. ``STATUS.IDLE`` follows 2 or 3 ``hclk``
edges later. To drain the block, you clear the accept enable and wait for ``STATUS.IDLE``.

Throughput
----------

The block merges one beat every 2 / ``LANES`` cycles. The testbench's workload run measures
the core cycles per merged row block over its sustained part and prints it as
``FIGURE cycles_per_row``. The lane count was set to ``LANES`` = 1 at trial synthesis, one of
the two counts that the requirements accept, so the goal is at most 32.0 cycles per row;
``LANES`` = 2 would merge a row in 16.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``LANES``
     - Beat interval
     - Cycles per row block
     - ``FIGURE cycles_per_row``
   * - 1
     - 2 cycles
     - 32
     - 32.00
   * - 2
     - 1 cycle
     - 16
     - 16.00

Resets
======

Every register has a synchronous reset or none, because no ASAP7 scan flop has an
asynchronous reset. Datapath pipelines have no reset, and only valid bits and control are
reset. A reset of one domain alone never changes a flag or a count in the other domain, never
hangs a transfer, and never shows a row count that was not reached. Both resets can be
applied together, in either order and with any overlap.

Core reset
----------

``rst_n`` is asserted asynchronously. It passes a two-flop synchronizer (``smb_sync``) and
one distribution register in the top, and each partition takes the result as its synchronous
``core_reset``. The core logic and the partitions therefore see the reset 3 or 4 ``clk``
edges after ``rst_n`` falls. With ``test_mode`` = 1 the synchronizer is bypassed, so that the
tester controls the reset directly.

``stat_ready``, ``din_ready`` and ``dout_valid`` fall at the edge at which the distribution
register rises, so no port accepts a transfer while any logic behind it is in reset. They rise
no earlier than one edge after all logic has left reset.

The core reset empties the staging queue, the statistics queue and pipelines, the records,
the issue position, the credits, the beats in flight, the slice output buffers and the
gather, and clears the protocol flag (and in the ECO revision the four sticky non-finite flags
and their OR). The SRAM contents are kept but are undefined, so the
next block of every row must be a first block. The AHB block keeps answering during the reset.
``STATUS.CORE_RESET`` reads 1 and ``STATUS.IDLE`` reads 0.

The rows-out count clears after the core has been in reset for 16 cycles. By then the fabric
holds its copy, because it holds the copy from the second ``hclk`` edge at which its
synchronized ``CORE_RESET`` is high, and so it never samples the several bits that change when
the count clears. The count's Gray copy can change up to one ``clk`` period before the core's
reset rises, for a row whose last beat left in the cycle before ``rst_n`` fell. The extra
``hclk`` edge lets the held copy take that row. After the reset,
``ROWS`` reads 0. An error clear that is pending or crossing during the reset completes after
it, because the core acts only on a rising request and its detector resets to 0.

Fabric reset
------------

``hresetn`` is the register block's synchronous reset. The fabric deasserts it on an
``hclk`` edge, as AHB requires, so the first transfer after the reset is accepted. During the
reset ``hreadyout`` is high, ``hresp`` is OKAY and no transfer changes state.

The reset returns ``CTRL.ACCEPT_EN`` to 1, drops the pending clear bits and the request, and
ends any ERROR response in progress. It keeps the held clear mask and the copy of the row
count. The core sees the request fall, which is no event, and drops its acknowledge. No flag,
count or core state changes, and core traffic continues.

A clear whose request the reset cuts takes effect in full if the request has reached the
core, and not at all otherwise. It never clears only part of its mask. After the reset, a new
request starts only when the acknowledge is low and four ``hclk`` cycles have passed, so that
an acknowledge of the cut request can no longer arrive.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum
     - Reason
   * - ``rst_n``
     - 32 ``clk`` cycles
     - The count clears 16 cycles into the reset, well after ``CORE_RESET`` has reached the
       fabric (at most 3 ``hclk`` edges, about 5 ``clk`` cycles). Its zero must then cross
       before the fabric releases its hold, about 21 cycles in all. A request that the fabric
       drops after an acknowledge raised just before the reset must also reach the core
       (about 8 cycles), so that the core never takes it for a new request.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Every fabric register resets at the first edge. The quiet period after the reset
       covers an acknowledge that is still on its way.

Clock-domain crossings
======================

The core and fabric clocks are asynchronous. Transfers on the AHB never wait on a crossing.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Signal
     - Direction
     - Method
   * - ``ACCEPT_EN``
     - fabric to core
     - two-flop synchronizer
   * - ``IDLE``, ``CORE_RESET``, ``PROTOCOL``
     - core to fabric
     - two-flop synchronizers on registered levels
   * - ``NONFINITE`` (ECO revision)
     - core to fabric
     - two-flop synchronizer on a register that holds the OR of the four sticky flags
   * - Rows-out count
     - core to fabric
     - 16-bit Gray code from a register, two-flop synchronizer, converted back in the fabric
   * - Clear request and acknowledge
     - both ways
     - two-flop synchronizers, four-phase handshake
   * - Clear mask
     - fabric to core
     - held steady from before the request rises until the acknowledge has fallen, and read
       by the core only on a rising synchronized request

Written ones of the ``ERROR`` register collect in a pending mask in the fabric. When the
request and the synchronized acknowledge are both low, the pending bits move into the held
mask and the request rises. The core clears the flags named in the held mask on a rising
synchronized request and raises the acknowledge. A flag that sets in the same core cycle stays
set. The fabric drops the request when it sees the acknowledge, and the core drops the
acknowledge when it sees the request low. A clear written while another is crossing therefore
waits in the pending mask and is never lost.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Tree
   * - ``clk``
     - 1.25 ns
     - 10 ns
     - root at the north-east corner, trunk along the central channel, one leaf tree in each
       partition
   * - ``hclk``
     - 2.0 ns, asynchronous to ``clk``
     - 10 ns
     - top only, AHB block

The uncertainty is 35 ps for setup and 8 ps for hold. Cells and nets are derated by 5% early
and late, and the SRAMs by 10%, because their views are typical only. The SRAMs' 10% applies to
their delays and to their setup and hold checks, so that a hold requirement of 50 ps in the
typical view is timed as 55 ps.

The ``clk`` insertion delay is at most 600 ps and the skew at most 100 ps, measured flat from
the ``clk`` port to every register and SRAM clock pin at every corner. The budget is split as
follows:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Insertion
     - Skew
   * - Top trunk, port to partition clock pin
     - 300 ps
     - 40 ps
   * - Inside a partition
     - 250 ps
     - 40 ps
   * - Margin
     - 50 ps
     - 20 ps

The 40 ps between partitions applies to the pin arrival plus that partition's mean internal
latency, at each corner, and not to the pin arrival alone. The statistics unit and the slice
will close with different internal latencies, and balancing the pins alone would let the flat
skew pass 100 ps. The trunk therefore delays each partition's pin by the difference of the
internal latencies, and the top's own registers are balanced to the same mean arrival.

The root is the ``clk`` pin at the north-east corner. The trunk runs south along the east
strip to the east end of the central channel and then west along the channel. It taps each
slice at its ``clk`` pin in the middle of its channel edge, and it ends at the statistics
unit's ``clk`` pin in the middle of its east edge. The trunk passes the east slices about
180 um before the west slices and 300 um before the statistics unit. At about 0.9 ps/um of
buffered wire that is 160 ps and 270 ps, which delay cells at the earlier taps must absorb
within the 300 ps trunk budget. ``hclk`` has its own small tree from its pin on the north
edge to the AHB block.

The top's own registers are clocked from a spine of ``BUFx12f`` buffers that runs beside the
trunk from the ``clk`` pin down the east strip to the east end of the central channel. The
registers are grouped by where they are placed, not by module. A gated register counts where
it stands, and a clock gate whose registers fall into several groups is copied once for each
further group, with the same enable and test inputs, and placed at the centre of its own
registers. The regions are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Place
   * - ``north``
     - west of the statistics unit's east edge and north of the unit
   * - ``south``
     - west of the statistics unit's east edge and south of the unit
   * - ``strip``
     - the staging strip along the statistics unit's west edge
   * - ``channel``
     - between the statistics unit and the east edge of the slices
   * - ``east``
     - east of the slices

A region whose registers span more than 100 um is cut at the middle of its longer side until
every part spans less, and the parts are named with the suffixes ``_0`` (west or south) and
``_1``. Each group has a tap of its own, a buffer chain at a pitch of 90 um to the centre of
the group's registers. A centre that falls inside a partition is moved out across the
partition's edge that faces the die's centre. Taps east of the statistics unit leave the end
of the spine and run west along the channel. The north corridor and the staging strip are
reached from the spine's first buffer along the north corridor, and the south corridor from
the channel's west end down the gap between the statistics unit and the slices, because a
path to a centre west of the unit would otherwise wander around the unit's corners.

At its end, a tap splits into a free-running branch and a branch that feeds the group's clock
gates, each rooted in a ``BUFx16f`` at the centre of its own sinks. The tree builder then
builds a tree only below these roots, below each clock gate and on ``hclk``, with leaf
clusters of at most 40 um in diameter. A register that still lies more than 40 um from its
leaf buffer is given a copy of the nearest leaf buffer of the same clock and clock gate,
placed beside the register and fed like that buffer. The clock gates are the strongest ICG of the library (``ICGx4``).
During the tree they and the branch roots are held in place, because the builder would
otherwise clone a gate whose registers lie far apart and leave the clone's net without a tree.

Placement is timed with ideal clocks, and the flow estimates clock wires on M5. After the
tree, the flow measures each partition's mean register arrival as its pin's arrival plus the
middle of its slow view's insertion range, and then balances the tree in four steps at the
slow corner:

#. Delay stages at the heads of the trunk's taps even out the partitions.
#. A leaf whose registers arrive more than 20 ps before the latest leaf of its branch, taken
   before the first delay stage, gets a delay stage ahead of its buffer.
#. A branch more than 10 ps ahead of the latest branch of its group gets a delay stage ahead
   of its root or its clock gate, so that gated and free-running registers of a group are
   clocked together.
#. The target is the partitions' mean on the shortest trunk. A group more than 10 ps ahead of
   the target gets a delay stage at the head of its tap. Only if a group ends more than 10 ps
   after the target does the trunk get one delay stage, and never a second one, so that the
   insertion stays at the partitions' natural arrival. The flow reports every group that
   still ends late, with the number of buffers in its tap.

Placement estimates read the routed top's tree and trunk about 10% slower than sign-off's
extraction, so the views' insertion is scaled by 0.9 in this comparison.

The estimates do not follow the extraction evenly from group to group, so the top's closing
stage balances the routed tree once more, on sign-off's parasitics of the routed top and
without the constraints' derates, as the flat clock check measures it. The target is again
the partitions' mean register arrival (pin arrival plus the middle of the slow view's
insertion range). Only the top's own subtrees that hold no partition pin change, in two passes:

#. From the root down, a subtree whose mean is more than 20 ps after the target loses one of
   the delay stages that the steps above put in, and one more than 20 ps before it gets a
   delay stage ahead of its root buffer or clock gate, where the subtree then stays within
   35 ps of the target and its mean within 20 ps of it.
#. From the leaves up, a subtree with a register more than 35 ps after the target loses a
   delay stage, and one with a register more than 35 ps before it gets one, where none of its
   registers then leaves that band.

Each change is predicted from the measured delay of the stage, and the changed clock nets are
routed again with the closing stage's other changes. You can read the
result per group with ``make clock-report LEVEL=smb_top CHECK_STAGE=4_cts`` and
``CLOCK_CORNER=slow`` or ``fast``, which gives each branch's sinks, leaf clusters, largest
register distance to its leaf buffer and arrival range against the partitions' mean.

Partition port budgets
======================

Every partition port carries an input or output delay for the time that the top uses on the
other side of the pin. An input delay is the time that the signal has used when it reaches the
pin, which is the clock-to-output time of the top register that launches it, any gates in the
top, the buffered wire along the channel or corridor, and an allowance for the clock offset
between the levels. An output delay is what the top still needs after the pin, which is the
wire, any gates, the setup time of the top register and the same allowance. The partition
keeps the rest, so both sides of every path add up to at most the period less the setup
uncertainty (1,215 ps in ``func``). Every delay counts from the mean clock arrival at the
partition's own registers, and every minimum delay is 0. Hold across a partition pin is
repaired at the top with the partition's timing model and checked again in flat timing.

The budgets rest on these figures, measured with OpenSTA on the ASAP7 SS libraries with a
40 ps clock slew at the register:

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Figure
     - Measured
     - Used
   * - Clock to output of ``SDFHx1`` at 4 fF (RVT)
     - 115 ps
     - 120 ps
   * - Setup of ``SDFHx1`` (RVT)
     - 42 ps
     - 45 ps
   * - Setup of the enable of ``ICGx1``
     - 67 ps
     - 70 ps
   * - Buffered wire, ``BUFx8`` every 100 to 125 um
     - 914 to 916 ps/mm
     - 0.9 ps/um
   * - Clock offset between the levels
     - not measured
     - 50 ps

The wire figure is the slope between a 500 um and a 1,000 um chain of evenly spaced buffers,
timed after placement-based parasitic estimation with the platform's RC settings, so the end
registers drop out. An unbuffered 1 mm wire on M4 took 2.4 ns, so every long net in the top is
buffered. The clock offset allowance lies between the 40 ps allowed between partition pins and
the 30 ps within which port registers sit of their level's mean arrival. It is a round figure,
not a measurement.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 20 14

   * - Partition ports
     - Other side in the top
     - Longest wire
     - Outside time
     - Budget
   * - slice ``scale_*`` in
     - far broadcast registers, fenced in the middle of the channel, one net to four slices
     - 116 um
     - 120 + 104 + 50 = 274 ps
     - 275 ps
   * - slice ``beat_*`` in
     - issue control launch registers at the west end of the corridors
     - 393 um
     - 120 + 354 + 50 = 524 ps
     - 525 ps
   * - slice ``out_valid`` out
     - AND gate of the gather beside the slice, back to ``out_pop``
     - 1 um
     - the pin is reached 250 ps after the clock
     - 965 ps
   * - slice ``out_pop`` in
     - the same AND gate, from ``out_valid`` and from the gather's grant register
     - 161 um
     - 120 + 145 + 20 + 50 = 335 ps
     - 350 ps
   * - slice ``out_data`` out
     - gather capture registers at the east pins
     - 149 um
     - 134 + 45 + 50 = 229 ps
     - 250 ps
   * - slice ``nonfinite`` out (ECO 2)
     - sticky flag register in the core status logic
     - 300 um, not measured
     - 270 + 45 + 50 = 365 ps
     - 375 ps
   * - slice ``core_reset`` in
     - one reset register for the partitions and the top
     - 156 um
     - 120 + 140 + 75 + 50 = 385 ps
     - 400 ps
   * - stats ``stat_valid``, ``stat_data`` in
     - staging buffer, through a 4:1 mux
     - 81 um
     - 120 + 40 + 50 + 73 + 50 = 333 ps
     - 350 ps
   * - stats ``scale_credit`` in
     - issue control register
     - 84 um
     - 120 + 76 + 50 = 246 ps
     - 250 ps
   * - stats ``stat_ready`` out
     - staging logic, about ten gate levels, into its register
     - 13 um
     - 12 + 200 + 45 + 50 = 307 ps
     - 325 ps
   * - stats ``scale_valid``, ``scale_recip_valid`` out
     - near broadcast registers and clock gates
     - 144 um
     - 130 + 70 + 50 = 250 ps
     - 250 ps
   * - stats other ``scale_*`` and ``stat_idle`` out
     - near broadcast registers and the busy register
     - 47 um
     - 42 + 45 + 50 = 137 ps
     - 150 ps
   * - stats ``core_reset`` in
     - the reset register at the north-east corner
     - 288 um
     - 120 + 259 + 75 + 50 = 504 ps
     - 525 ps
   * - ``scan_in`` in, both
     - top ``scan_in`` ports on the south edge
     - 285 um
     - 500 + 256 + 50 = 806 ps, 3,306 ps in ``shift``
     - 825 ps, 3,325 ps
   * - ``scan_out`` out, both
     - top ``scan_out`` ports on the south edge
     - 209 um
     - 625 + 188 + 50 = 863 ps, 3,238 ps in ``shift``
     - 875 ps, 3,250 ps
   * - ``scan_en`` in, both
     - top ``scan_en`` port, spread over the whole top
     - 400 um, not measured
     - 910 ps, 3,410 ps in ``shift``
     - 925 ps, 3,425 ps

The wire lengths are the Manhattan distances from each partition pin to the register or port at
the far end of its worst path, read from the placed top at its frozen outline (``make
budget-report LEVEL=smb_top``). The outside time adds the clock-to-output time, the gates and
0.9 ps/um for the wire to the 50 ps clock offset allowance, and the budget rounds it up to
25 ps. The 40 ps and 50 ps in the ``stat_data`` line are the buffering of the mux select and the
mux, the 70 ps in the valid line is the enable setup of the near clock gates, and the 75 ps in
the ``core_reset`` lines is the fanout buffering of the reset net. The ``scan_en`` pins are held
constant in both modes, so their budget never binds and their wire was not measured, and the
``nonfinite`` pin exists only in the ECO 2 revision. The functional ports keep the same
budgets in ``shift``, because the top's registers and wires do not change. Only the scan ports
follow the top's shift budget of 30% of the period.

The far broadcast registers are fenced in the middle of the channel, between the two slice
columns' scale pins. Without the fence the placer drew them to the statistics unit, and the
farthest scale pin was 243 um away.

``out_valid`` and ``out_pop`` form one path through the top. The slice gets 250 ps from its
clock to the ``out_valid`` pin, the top 34 ps plus a 30 ps register offset for the AND gate,
and the slice 865 ps from ``out_pop`` to its registers, 1,179 ps in all. The ``scan_out``
budget leaves the partition 340 ps from the last flop of a chain to its pin, so each chain
must end near its ``scan_out`` pin.

If the top's outline or its register placement changes, run the report again and compare the
outside times with the budgets, ``beat_*`` and ``core_reset`` first, because their wires are
the longest.

Scan
====

Scan is full scan with mux-D scan flops. Every clock gate (``ICGx1_ASAP7_75t_R`` through
``smb_clock_gate``) has its test enable on ``scan_en``. A chain stays inside one clock domain,
holds about 1,000 flops at most, and never ends on the first stage of a synchronizer. The
partitions declare their scan ports in RTL, with outputs tied low until the chains are
stitched in layout.

After the floorplan, every ``DFFHQN`` flop is replaced by the ``SDFH`` of the same drive under
its own name, with ``SE`` on ``scan_en``. ``SDFH`` has only a ``QN`` output, so a chain
inverts at every flop. After global placement the flops of each clock domain are cut into
stripes by x, one per chain, and each stripe is ordered as a serpentine over bands of rows
2.7 um high. Synchronizer first stages are placed at the head of a chain, so that none ends a
chain. The order is written to ``scan_chains.txt`` beside the database.

In the partitions the chains are stitched again after the clock tree, before hold repair, one
clock leaf at a time. A chain keeps its flops, its first flop and its last flop, so its ports
and synchronizer rule are unchanged. Its leaves are visited in the order of their mean position
in the first order, and the flops of a leaf by nearest neighbour. A link between two leaves
loses about 8 ps of hold to the derate on the clock branches that the two flops do not share,
and more than half of the links stitched by location change leaf. ``scan_chains.txt`` is
written again with the new order.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Chains
     - Owner
     - Domain
     - Flops per chain
   * - ``[3:0]``
     - ``u_stats``
     - ``clk``
     - 806, 806, 806, 803
   * - ``[7:4]``, ``[11:8]``, ``[15:12]``, ``[19:16]``
     - ``u_slice0`` to ``u_slice3``
     - ``clk``
     - 645, 645, 645, 644 in each
   * - ``[23:20]``
     - the top's own registers
     - ``clk``
     - 516, 516, 516, 514
   * - ``[24]``
     - the top's own registers
     - ``hclk``
     - 93

The timing modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` = 1). Shift runs at 100 MHz.

Floorplan
=========

Partition sizes
---------------

Each partition's core was sized from its synthesized standard-cell area, grown by 30% for scan
flops, the clock tree and repair, plus its macros, at the planned utilization. The core sits
1.08 um inside the die on every side, so that the outer rails and the pins stay clear of each
other. The slice was sized again for one lane. The table gives the outlines that the first
routed databases were built in, and their utilization after routing (cells, taps and macros
over the core, without filler). Every level is now built at the outlines at RTL freeze below.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Routed cell area
     - Macros
     - Routed utilization
     - Planned
   * - ``smb_slice``
     - 150.12 x 93.42 um
     - 147.96 x 91.26 um
     - 3,299.0 um2
     - 4 x 702.2 um2
     - 45.5%
     - 46%
   * - ``smb_stats``
     - 97.2 x 153.36 um
     - 95.04 x 151.2 um
     - 5,866.8 um2
     - 2 x 234.1 um2
     - 44.5%
     - 50%

Top outline
-----------

The top is a 2:1 rectangle. Its height holds two slice rows, with a corridor along each outer
edge and the central channel between them, all 12 um wide:

* height: 3 x 12 um + 2 x 92.88 um = 221.76 um of core, 223.92 um of die
* width: 2 x 223.92 um = 447.84 um of die

From the west, the width holds a 10 um staging strip, the statistics unit (91.422 um), a 12 um
channel, two slices of 148.554 um with a 6 um gap between them, and the gather strip at the east
pins (29.5 um). Snapped to the partitions' grids, the south corridor is 11.88 um, the channel
11.88 um and the north corridor 12.15 um. Partitions are placed at x positions that are multiples of 0.432 um, so that their M5 pins
fall on the top's tracks.

Outlines at RTL freeze
----------------------

The RTL is frozen at commit 4fbf285, whose RTL every layout of the first full pass was built
from. A later RTL change needs a reason from a report, a review or a failing test.

The outlines below follow from the routed cell area of each partition's first full run (commit
27d8b9c) at its planned utilization, with the core's aspect ratio kept and its sides snapped to
the 0.27 um rows and the 0.054 um sites. The top's outline follows from them by the rules above.

.. list-table::
   :header-rows: 1

   * - Level
     - Core needed
     - Core
     - Die
     - Die area
   * - ``smb_slice``
     - 13,278 um2 at 46%
     - 146.394 x 90.72 um
     - 148.554 x 92.88 um
     - 13,798 um2
   * - ``smb_stats``
     - 12,670 um2 at 50%
     - 89.262 x 142.02 um
     - 91.422 x 144.18 um
     - 13,181 um2
   * - ``smb_top``
     - two slice rows and three 12 um strips
     - 445.68 x 221.76 um
     - 447.84 x 223.92 um
     - 100,281 um2

The top's height is 3 x 12 um + 2 x 92.88 um = 221.76 um of core, and its width twice its die
height. The statistics unit, two slices, the channel, the staging strip and the gap take
10 + 91.422 + 12 + 2 x 148.554 + 6 = 416.53 um of that width, which leaves about 28 um for the
gather strip.

Data flow
---------

Data enters on the west edge and leaves on the east edge. Partitions use M1 to M6, so the top
can cross them only on M7, which is vertical, and every west-to-east bus runs in the top's own
area. ``u_slice0`` and ``u_slice1`` form the south row, west and east, and take ``din``
elements 0 to 3. ``u_slice2`` and ``u_slice3`` form the north row and are mirrored about the
x axis (``MX``), so every slice has its beat pins on its outer edge and its scale, output and
clock pins on the channel. The statistics unit stands at the west end of the channel, centred
on it. The top's own cells fill the staging strip, the corridors, the channel, the space
north and south of the statistics unit and the gather strip. The AHB block sits north of the
statistics unit, under the AHB pins.

A 12 um corridor holds 250 M4 tracks (48 nm pitch) and 187 M6 tracks (64 nm pitch). With the
global router's 25% adjustment that is 327 usable horizontal tracks, not counting M2, which
the cell rows use.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Route
     - Nets
     - Share of 327 tracks
   * - North or south corridor, the beats of one row (2 x 64 data bits, slot, index and
       valid for each slice)
     - 142
     - 43%
   * - Central channel, scale records (79), outputs and pops (4 x 34), credit and control
     - about 220
     - 67%

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Top edge
     - Span
     - Pins
   * - west
     - 5% to 40%
     - ``din_data[127:0]``, the south row's elements
   * - west
     - 40% to 60%
     - ``stat_*``, ``din_valid``, ``din_ready``, ``din_tag``
   * - west
     - 60% to 95%
     - ``din_data[255:128]``, the north row's elements
   * - east
     - 20% to 80%
     - ``dout_*``
   * - north
     - 2% to 24%
     - AHB-Lite port and ``hclk``
   * - north
     - 96% to 99%
     - ``rst_n`` and ``clk``, at the north-east corner
   * - south
     - 30% to 70%
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

Slice placement
---------------

Two banks stand at each end of the slice, flush with the core's corners. The west banks are
mirrored (``MY``) and the east banks are not (``R0``), so every bank has its pins, which are
all on M4 on one edge, facing the lanes in the middle. Rows stop 2 um short of every bank,
and a soft placement blockage 4 um wide lies in front of each bank's pin face. Global
placement keeps out of it, while the legalizer can still put there the hold buffers that the
bank inputs will need.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Slice edge
     - Span
     - Pins
   * - south, outer
     - 25% to 75%
     - ``beat_valid``, ``beat_slot``, ``beat_index``, ``beat_data`` (71)
   * - north, inner
     - 20% to 48%
     - ``scale_*`` and ``scale_recip*`` (79)
   * - north, inner
     - 50%
     - ``clk``
   * - north, inner
     - 52% to 62%
     - ``core_reset``, ``scan_en``, ``scan_in``, ``scan_out`` (10)
   * - north, inner
     - 64% to 80%
     - ``out_pop``, ``out_valid``, the reserved ``nonfinite`` and ``out_data`` (35)

The edges are named in the slice's own frame, in which the inner edge faces the channel. The
``nonfinite`` position between ``out_valid`` and ``out_data`` stays free in the base revision,
so that ECO 2 adds its pin without moving another.

Statistics unit placement
-------------------------

The queue regfile stands at the south-west corner of the core, and the row state regfile at
the north edge, 30% of the way east, beside the max select. Both are mirrored so that their
pins face east, towards the merge pipeline, and both have the same row halo and soft blockage
as the banks.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Edge
     - Span
     - Pins
   * - west
     - 42% to 95%
     - ``stat_valid``, ``stat_ready``, ``stat_data`` (74), above the queue
   * - east
     - 15% to 48%
     - ``scale_valid`` to ``scale_value`` (44)
   * - east
     - 50%
     - ``clk``
   * - east
     - 52% to 85%
     - ``scale_recip*``, ``scale_credit``, ``stat_idle``, ``core_reset`` (38)
   * - south
     - 35% to 65%
     - ``scan_en``, ``scan_in``, ``scan_out`` (9)

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 22 12 48 18

   * - Level
     - Layers
     - Grid
     - IR-drop share
   * - ``smb_slice``, ``smb_stats``
     - M1 to M6
     - rails on M1 and M2 along every row (18 nm wide, 0.54 um pitch), straps on M5
       (0.12 um wide) and M6 (0.288 um wide) at 5.4 um pitch, with the M6 straps as the
       supply pins
     - 1.5%
   * - ``smb_top``
     - M1 to M7
     - the same rails and M5 and M6 straps in its own area, and M7 straps (0.288 um wide,
       10.8 um pitch) over the whole die, joined to the partitions' M6 pins
     - 1.5%

The SRAMs' M4 supply pins are joined to the M5 straps that cross them. The static IR drop
limit of 3% per rail is shared between the levels, because their drops add. For power
analysis each ``fakeram_256x64`` counts 3.0 mW and each ``fakeregfile_64x64`` 1.5 mW, which
is 12 mW of SRAM power in each slice and 3 mW in the statistics unit. The drop is to be
measured. The SLVT share is at most 25% of cells at each level. Synthesis maps to LVT and RVT
only, and SLVT is left to timing repair, which changes only cells on failing paths. With SLVT
allowed in synthesis, 47% of the slice's cells were SLVT.

Verification
============

Arithmetic checks
-----------------

``model/check_model.py`` compares the model with float64 arithmetic in Python. The float64
results are rounded to FP32 with the rules of `Number format`_, and an exponential that lies
near an FP32 midpoint is recomputed in 60-digit decimal arithmetic. The script checks
multiply, add and BF16 rounding for equality, the exponential and the reciprocal within 1 ulp,
every intermediate of the two approximations against its register width, the merge rules on
fixed cases, and whole merged rows against a float64 softmax. It ends with
``N passed, N failed``. ``--sweep exp:127`` checks every significand of one binade instead,
and ``--count`` sets the number of random operands (20,000 by default, 500,000 for the table
in `Error bounds`_).

``tests/gen_fp_cases.py`` writes ``tests/cases/fp_<unit>.hex`` from the model, and
``tests/fp_units/run.sh`` runs every unit against its file in Verilator, or in Icarus with
``FP_UNITS_SIMULATOR=icarus``, and ends with ``N passed, N failed``.
``tests/fp_units/timing.sh`` synthesizes every unit alone and reports its stage delays at SS.

Top-level testbench
-------------------

The reference model in ``model/`` reproduces the RTL bit for bit at transaction level. The
top-level testbench (``tb/smb_tb.sv``) drives ``smb_top`` only through its ports and compares
every output beat, data and tag, with the model. ``tests/gen_cases.py`` runs the model and
writes the statistics entries, the beats and the expected output beats of each run into
``tests/cases/``. It is deterministic, and you regenerate the vectors with
``python3 tests/gen_cases.py``. The testbench adds all timing itself (valid and ready
patterns, gaps and resets), because the order of the outputs does not depend on it. It reads
``LANES`` from ``smb_pkg``, and a beat interval in the runs below is 2 / ``LANES`` cycles.

Every last block whose data a run does not fix, which is every run except ``workload``, carries
sensitized elements. The generator chooses each element with the model so that its BF16
output changes when r, a' or s moves by one FP32 ulp up or down, and the six cases take turns
over the 128 columns. An error in the low bits of the arithmetic therefore reaches ``dout``.

Every input of ``smb_top`` changes away from the edge that samples it. The sources and the
sink drive ``stat``, ``din`` and ``dout_ready`` from registers on the falling ``clk`` edge, and
the AHB master drives the bus and ``hresetn`` on the falling ``hclk`` edge. A value chosen
after edge e is seen at edge e+1 in every simulator.

After a core reset the accumulators are undefined, so the vectors start a new segment in which
every row begins with a first block. The outputs before the reset must be a prefix of the old
segment, and the new segment must match exactly.

Each run is selected with ``+test=NAME``, and ``+seed=N`` sets the random timing. ``clk`` runs
at ``+period_ns`` (1.25 ns), and ``hclk`` at 2.006 ns, so that its phase against ``clk``
drifts.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Stimulus
   * - ``workload``
     - 256 row blocks at full rate, four key blocks for each of the 64 rows, with
       ``dout_ready`` high. It prints ``FIGURE cycles_per_row`` over blocks 16 to 240 and
       gives the activity for power analysis.
   * - ``random``
     - Random valid on ``stat`` and ``din`` and random ``dout_ready``, 12 rows with mixed
       first and last blocks, ``CTRL.ACCEPT_EN`` cleared and set six times, and register
       reads throughout.
   * - ``repeat``
     - A row again 1 to 24 cycles after its first acceptance, from idle, with another row in
       between, streams with rows back to back and one, two, ten and fifteen entries apart,
       and 12 bursts of four entries accepted back to back from idle, in which rows repeat at
       every distance and the maxima rise.
   * - ``gaps``
     - Beats in alternate beat intervals, two bubbles four beats apart at every position and
       across a block boundary, random gaps counted in cycles, and beats every third cycle,
       each followed by full rate. The other gaps count whole beat intervals.
   * - ``cold``
     - Statistics and beat 0 of an idle row together or up to three cycles apart, for first,
       last, first-and-last and continuing blocks. Then 104 entries, each offered 0 to 25
       cycles after all beats of the previous entries were taken, so that some acceptances
       meet a slot credit return, and 8 blocks at full rate.
   * - ``backpressure``
     - Random ``dout_ready``, a sink that raises ready only after valid, and ready held low
       twice through blocks that are not last, which must run at full rate until the output
       credits stop the last blocks with exactly 24 beats waiting.
   * - ``special``
     - Zeros, subnormals, infinities, NaN, equal maxima (+0 against -0), one and two fully
       masked blocks, overflowing sums and accumulators, zero sums, BF16 rounding ties, and
       maxima far enough apart that s underflows. Sweeps put the reciprocal (64 blocks) and
       the exp (256 rows) beside their rounding boundaries, and further rows drive the sum
       merge and the lane add through cancellation, rounding carries, ties, flush, overflow
       and underflow. The run also holds normalize products that are exact ties on BF16
       ties, and products with a single sticky bit.
   * - ``ahb``
     - Reset values, a write in the first cycle after ``hresetn``, read after write, writes
       to read-only and unmapped addresses, every wrong ``hsize``, a transfer held or
       cancelled behind an ERROR, IDLE, BUSY, SEQ and unselected transfers, back-to-back
       clears, a wrong tag taken while a clear crosses (ten release delays), 24 wrong tags
       taken 3 to 31 ns after a clear is written, ``STATUS`` read while entries are taken,
       and ``ACCEPT_EN`` cleared with entries queued. A flag that sets after the clear has
       acted must stay set, and ``IDLE`` must read 0 while entries are in the block.
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic four times, with new entries offered during the reset
       and in the first cycle after it, twice with ``test_mode`` = 1, AHB reads during and
       right after each reset, and a clear written during each reset, which must complete
       after it.
   * - ``reset_fabric``
     - ``hresetn`` alone in mid-traffic, with a write offered during the reset and a transfer
       in the first cycle after it. The protocol error and the core stream must be unaffected.
   * - ``reset_min``
     - Both resets at their minimum length from power-up, each alone in mid-traffic,
       together, and at each cycle offset from a row count change (-6 to +10) and from an
       error clear, for each domain.
   * - ``protocol``
     - Wrong row, wrong beat, both, and every beat of a block wrong. The flag must be sticky,
       a write of zero must leave it and a write of one must clear it.

These checks are made in every run:

* Output data and tags equal the model's, in order, with exactly the expected number of
  beats.
* Once ``dout_valid`` is high it stays high with the same beat until the beat is taken.
* No beat is taken less than 2 / ``LANES`` cycles after the previous one. With one lane,
  ``din_ready`` must therefore be low in the cycle after every accepted beat.
* A beat that is offered at full rate is taken as soon as 2 / ``LANES`` cycles have passed
  since the previous beat.
* At most 24 last-block beats are between the ``din`` and ``dout`` handshakes.
* ``dout_valid`` rises exactly 18 edges (``LANES`` = 1) or 17 edges (``LANES`` = 2) after the
  ``din`` handshake of a last-block beat when no earlier last-block beat is still waiting for
  ``dout``. A run in which no such beat occurs fails.
* The port behaviour in and after each reset is as given in *Softmax merge buffer
  interface*, section Resets at the ports.
* The AHB-Lite slave inserts no wait state except the first cycle of an ERROR, and an ERROR
  always takes two cycles.
* ``ROWS`` never goes back except across a core reset, and shows only counts that the core
  reached.
* No control output is unknown after reset, and ``dout_data`` is never unknown while
  ``dout_valid`` is high.
* A watchdog fails the run after 20,000 cycles without a transfer, or after 400 us.

The bounds inside the block (a beat written to its bank within 14 cycles, a scale record in
every slice within 15 cycles of acceptance, and no bank read and written in one cycle) are
assertions in the RTL, which every run evaluates. With one lane a further assertion in the
slice checks that no two beats arrive on consecutive edges.

Runs of the ECO revision
------------------------

The ECO revision runs the same testbench on its patched copy of the RTL. Its design files add
``+revision=eco`` to every run, so that the testbench reads ``ERROR`` by the revision's register
map, and ``+cases=NAME`` to two runs, which then read the vectors ``NAME_*.hex`` in place of the
run's own. Without these plusargs the testbench behaves as in the base revision. The
generator writes the two vector sets with the model's ECO switch, from the seed of the run that
they extend, so each starts with that run's blocks. The other runs keep the base vectors,
whose outputs are the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Run
     - Vectors
     - Stimulus added to the base run
   * - ``repeat``
     - ``repeat_eco``
     - Fully masked rows of two and three blocks, a masked block into a live row, a live
       block into a masked row and both in turn, equal maxima (finite, +0 against -0, +inf,
       and -inf with zero sums), +inf against -inf in both orders, eight bursts of four
       entries from idle in which masked rows repeat back to back or one entry apart, and a
       stream of masked rows repeating.
   * - ``protocol``
     - ``protocol_eco``
     - A non-finite result from each slice in turn (+inf, NaN, an FP32 value that rounds to
       BF16 infinity, -inf, in both halves of the word), which must set ``NONFINITE``, keep it
       over a finite block and clear on a write of 2. Then the largest finite BF16 values,
       which must not set it. Each flag is cleared while the other is set, and a write of 0
       changes nothing. In 17 trials a clear is written at a later point between a block's
       first and last non-finite beat. A flag set after the clear has acted must stay set,
       and a clear written after the last non-finite beat must clear it, and both outcomes
       must occur. A core reset with both flags set must clear them, read during the reset
       and in the first cycle after it. A fabric reset must keep them, read in the first
       cycle after it, and a non-finite beat taken during a fabric reset must set the flag.
       Four clears of both flags are cut by a fabric reset, and each must act in full or not
       at all.

In every run of the ECO revision ``ERROR.NONFINITE`` is also checked against the outputs. A
non-finite word can set the flag from the ``din`` handshake of its beat, because the gather may
take it from the slices long before ``dout``. The flag must therefore read 0 when no non-finite
word has been between the ``din`` and ``dout`` handshakes since the last clear or core reset
acted (100 ns after a written clear, 25 ns after ``rst_n`` falls, and never after a clear that a
fabric reset may have cut). It must read 1 from 25 ns after ``dout`` takes a non-finite word
that entered after the last clear had acted.

You run one of these runs with a planted fault through ``tests/eco/eco_bench.py``, and
``make eco-bench-bad`` shows that the runs reject the faults in ``tests/cases/``: a clear of
either flag that clears the non-finite flags, a detect of the upper BF16 value alone, flags kept
over a core reset, and the ECO 1 patch that tests only the incoming maximum.

ECOs
====

Two functional ECOs follow netlist freeze. Each is a script on the routed database, proved
equivalent to the changed RTL and signed off again. The macros, outlines, clock tree and ports
stay frozen, apart from one new output on each slice. Each ECO adds or moves at most 300 cells
per partition, and new flops join existing clock leaves and scan chains.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - ECO
     - Levels
     - Change
   * - 1
     - ``smb_stats``
     - A fully masked row (both maxima negative infinity) gives s = +0 instead of NaN. The
       change sits on the one-cycle max-select path, which keeps setup margin for it in the
       base revision.
   * - 2
     - ``smb_slice``, ``smb_top``
     - Each slice drives a registered non-finite detect on a new output ``nonfinite``, whose
       pin position is reserved from the first floorplan. The top keeps one sticky flag per
       slice in the core domain, ORs them into ``ERROR.NONFINITE`` and synchronizes it to
       ``hclk``. Writing one to that bit clears the flags through its own bit of the clear
       mask.

Revisions
---------

The repository builds two revisions from the same checkout. The base revision is the frozen
RTL. The ECO revision is the base with ECO 1 in ``smb_stats`` and ECO 2 in ``smb_slice`` and
``smb_top``. Its RTL and bench changes are kept as patches in ``eco/``, which are applied in
name order to a copy of ``rtl/`` and ``tb/``. You select the revision with the make variable
``REVISION``, as the table shows.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - ``REVISION``
     - Sources
     - Build folder
     - Sign-off configurations
   * - ``base`` (default)
     - ``rtl/``, ``tb/``
     - ``build/``
     - ``signoff/smb_stats.toml``, ``smb_slice.toml``, ``smb_top.toml``
   * - ``eco``
     - ``build/eco/source/``, patched
     - ``build/eco/``
     - ``signoff/smb_stats_eco.toml``, ``smb_slice_eco.toml``, ``smb_top_eco.toml``

``make synth REVISION=eco`` synthesizes a level from the patched copy. That netlist is what
sign-off's equivalence check compares the edited layout with. The layout of the ECO revision
is never rebuilt from RTL. ``make eco LEVEL=... REVISION=eco`` copies the base's routed
database of the level into the revision's build folder and runs the closing stage, which
sources the level's edit scripts (``eco/LEVEL_eco*.tcl``) and routes only the changed nets. The
revision's sign-off configurations include the same limits files as the base, start their
``[frozen]`` comparison from the base's routed database, and keep their open items in
``signoff/pending`` under their own names (``smb_stats_eco`` and so on).

ECO 1
-----

The base revision leaves ECO 1 out because the masked-row convention awaits the customer's
approval. When both maxima are negative infinity, the patch clears the sign of the smaller
operand before the subtract register, so that d = +inf and exp(-\|d\|) = +0. The compare of
both maxima with negative infinity hangs on the max-select path. On the synthesized statistics
unit (Yosys and OpenSTA at SS, ideal clock, no wires) the max-select loop arrives at 793 ps
with 382 ps of slack in the base and at 907 ps with 268 ps of slack with the patch, so the base
keeps the margin that ECO 1 needs. On the routed databases at SS with sign-off's parasitics
(``make loop-report LEVEL=smb_stats``), the loop keeps 417.3 ps of slack in the base and
404.7 ps after the gate-level edit, and the worst path into its registers 268.9 ps and 258.8 ps.

ECO 2
-----

Each slice registers ``nonfinite`` high for one cycle at the edge at which the gather takes a
word from it (``out_valid`` and ``out_pop`` high) whose upper or lower BF16 value has an
exponent field of all ones, that is an infinity or a NaN. The word itself is sent unchanged.
The register has a synchronous reset, so ``nonfinite`` is low during and after a core reset.

The top keeps one sticky flag per slice in ``smb_clear_core``. A flag sets on the edge after
its slice's ``nonfinite`` and stays set until a clear with bit 1 of the held mask, or a core
reset. As for ``PROTOCOL``, a flag that sets in the cycle of its clear stays set. The OR of the
four flags is registered before it crosses, because a plain OR could pulse low at the
synchronizer when one flag clears in the cycle in which another sets. The register enters the
fabric's status synchronizer and reads as ``ERROR.NONFINITE``, two ``clk`` edges after the
slice's pulse and then 2 or 3 ``hclk`` edges.

``ERROR_FLAGS``, the local parameter of ``smb_top`` that sizes the core flags, the clear masks
and the ``ERROR`` register, is 1 in the base and 2 in the ECO revision. The clear handshake,
the pending and held masks and the W1C register therefore take bit 1 without a change of their
own. A fabric reset drops a pending bit 1 like a pending bit 0, and never changes the flags.
The crossing of the OR register is bounded like every core signal into a first synchronizer
stage (1,250 ps), and the held mask into the flags like the protocol flag.

ECO 2 adds 9 flops to the top's own logic: the four sticky flags, their OR, the two
synchronizer stages of bit 1, and bit 1 of the pending and the held mask. Each slice gains one
flop, the detect register. Synthesis of both revisions gives the cell counts in the run
records.
