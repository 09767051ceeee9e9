==============================
Softmax merge buffer interface
==============================

``smb_top`` takes statistics entries and beats from its tensor core on the west edge, sends
merged rows in BF16 to the write-back network on the east edge, and holds its registers on an
AHB-Lite slave on the north edge. All data ports run on ``clk``, and the registers on ``hclk``.
The arithmetic, the pipelines and the resets are described in the *Softmax merge buffer
specification*.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 20 7 8 10 10 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - NE corner
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - NE corner
     - core reset, active low, synchronized inside
   * - ``stat_valid``
     - in
     - 1
     - clk
     - west
     - a statistics entry is offered
   * - ``stat_ready``
     - out
     - 1
     - clk
     - west
     - registered, the block can take an entry at this edge
   * - ``stat_data``
     - in
     - 72
     - clk
     - west
     - the entry, see `Statistics entry`_
   * - ``din_valid``
     - in
     - 1
     - clk
     - west
     - a beat is offered
   * - ``din_ready``
     - out
     - 1
     - clk
     - west
     - registered, the block can take a beat at this edge
   * - ``din_data``
     - in
     - 256
     - clk
     - west
     - FP32 element e in ``[32e+31:32e]``
   * - ``din_tag``
     - in
     - 10
     - clk
     - west
     - ``{row[5:0], beat[3:0]}``
   * - ``dout_valid``
     - out
     - 1
     - clk
     - east
     - registered, an output beat is offered
   * - ``dout_ready``
     - in
     - 1
     - clk
     - east
     - the sink takes the beat at this edge
   * - ``dout_data``
     - out
     - 128
     - clk
     - east
     - BF16 element e in ``[16e+15:16e]``
   * - ``dout_tag``
     - out
     - 10
     - clk
     - east
     - ``{row[5:0], beat[3:0]}``
   * - ``hclk``
     - in
     - 1
     -
     - north
     - fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - north
     - fabric reset, active low, deasserted on an ``hclk`` edge
   * - ``hsel``
     - in
     - 1
     - hclk
     - north
     - AHB-Lite slave select
   * - ``haddr``
     - in
     - 12
     - hclk
     - north
     - byte address
   * - ``htrans``
     - in
     - 2
     - hclk
     - north
     - transfer type
   * - ``hwrite``
     - in
     - 1
     - hclk
     - north
     - 1 for a write
   * - ``hsize``
     - in
     - 3
     - hclk
     - north
     - transfer size, only ``3'b010`` is supported
   * - ``hwdata``
     - in
     - 32
     - hclk
     - north
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - hclk
     - north
     - the previous transfer on the bus has ended
   * - ``hrdata``
     - out
     - 32
     - hclk
     - north
     - read data, in the data phase
   * - ``hreadyout``
     - out
     - 1
     - hclk
     - north
     - the data phase ends
   * - ``hresp``
     - out
     - 1
     - hclk
     - north
     - 1 for ERROR
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - 1 in test, bypasses the core reset synchronizer
   * - ``scan_in``
     - in
     - 25
     -
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 25
     -
     - south
     - scan chain outputs

In functional operation ``test_mode`` and ``scan_en`` are held at 0.

Handshakes
==========

A transfer on ``stat``, ``din`` or ``dout`` happens at a rising ``clk`` edge at which valid
and ready are both high. ``stat_ready`` and ``din_ready`` come from registers and do not depend
on the valid inputs of the same cycle. A sender may lower ``stat_valid`` or ``din_valid``
before the transfer, and an entry or beat withdrawn so is not taken. Once ``dout_valid`` is high, it stays high and ``dout_data`` and
``dout_tag`` stay stable until the beat is taken. ``dout_valid`` never waits for
``dout_ready``, so a sink may raise ready only after it has seen valid.

Statistics entry
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[31:0]``
     - max
     - FP32 row maximum of the block
   * - ``[63:32]``
     - sum
     - FP32 row sum of the block
   * - ``[69:64]``
     - row
     - query row, 0 to 63
   * - ``[70]``
     - first
     - the block starts the row, the running state is not read
   * - ``[71]``
     - last
     - the block ends the row, which is sent out on ``dout``

Beats
-----

Each statistics entry is followed by exactly 16 beats of its row on ``din``, beats 0 to 15 in
order. Beat b carries columns 8b to 8b+7. Blocks on ``din`` follow the order of their entries
on ``stat``. A beat whose tag is not the next expected row and beat sets ``ERROR.PROTOCOL`` and
is merged as the expected row and beat. So a wrong tag never changes which accumulators a beat
updates.

Output
------

A last block leaves on ``dout`` as 16 beats, beats 0 to 15 in order, with the tag of its row.
Output blocks come in the order of their last entries on ``stat``. Blocks that are not last
produce no output.

Flow control
============

``stat_ready`` is high when ``CTRL.ACCEPT_EN`` is 1, the core is out of reset, and the
staging queue at the west pins has room for one more entry, counting an entry taken at the
current edge. While no entry is taken, ``stat_ready`` does not fall until the queue is full. The staging queue holds 4 entries and empties into the statistics
queue of 64 entries at up to one entry per cycle, so fewer than two staging entries are free
only once the statistics queue is full. With no beats, the block takes 72 entries before
``stat_ready`` falls: 4 in the slots, 64 in the statistics queue and 4 in the staging queue. An
entry that is offered while ``stat_ready`` is low stays with the sender.

``din_ready`` is high only when the record of the block that the next beat belongs to is in
the slices and, for a last block, also its reciprocal and a free output credit. Once high,
``din_ready`` stays high until a beat is taken, also at a block's last beat while ``din_valid``
is low and the following block is not ready. A beat offered in any single cycle while
``din_ready`` is high is taken at once. ``din_ready`` depends on ``dout_ready``
only through the output credits, so blocks that are not last never wait for the sink.

The beat rate depends on ``LANES``, the number of FP32 lanes in each slice, which is a
constant of the RTL package. The design uses ``LANES`` = 1, and the RTL also supports 2.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - ``LANES`` = 1
     - ``LANES`` = 2
   * - Shortest distance between two ``din`` handshakes
     - 2 cycles
     - 1 cycle
   * - Cycles per row block with ``dout_ready`` high
     - 32
     - 16
   * - ``dout_valid`` after the ``din`` handshake at edge H of a last-block beat, when no
       earlier last-block beat is still waiting for ``dout``
     - H+18
     - H+17

A word that waits behind another is loaded into the output register at the later of the edge
of the ``dout`` handshake of the word ahead and its own H+18 (H+17), or one edge after it, so
``dout_valid`` can be low for one cycle between them.

With one lane ``din_ready`` is low in the cycle after every accepted beat, whatever the other
conditions are, so no beat is taken on two consecutive edges. In a stream without gaps, while
each block's record, and for a last block its reciprocal and a credit, are in place, every beat
is taken 2 / ``LANES`` cycles after the previous one.

``dout_valid`` rises whenever the gather's output register holds a word. Each last-block beat
taken on ``din`` holds one of 24 output credits until its word is taken on ``dout``, so at most
24 last-block beats are ever between the ``din`` and ``dout`` handshakes. A sink that holds
``dout_ready`` low therefore stops the last blocks at ``din`` once 24 of their beats are
waiting.

Registers
=========

The registers sit in the fabric domain and are reached over AHB-Lite at byte offsets from
``haddr``. Address bits [1:0] are ignored. Bits that are not listed read 0 and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 14 50

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x534D4201
     - [31:0] identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000001
     - [0] ``ACCEPT_EN``
   * - 0x008
     - ``STATUS``
     - RO
     -
     - [0] ``IDLE``, [1] ``CORE_RESET``, [2] ``CLEAR_PENDING``
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0x00000000
     - [0] ``PROTOCOL``, and [1] ``NONFINITE`` in the ECO revision
   * - 0x010
     - ``ROWS``
     - RO
     - 0x00000000
     - [15:0] rows sent out, [31:16] zero

The reset value of ``ERROR`` is that of a core reset. After a fabric reset alone, ``ERROR``,
``IDLE`` and ``CORE_RESET`` show the core's state from the first transfer.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Meaning
   * - ``CTRL.ACCEPT_EN``
     - 1 lets ``stat_ready`` rise. It gates ``stat_ready`` and nothing else, and reaches the
       core 2 or 3 ``clk`` edges after the write. ``stat_ready`` falls one ``clk`` edge later,
       so an entry can still be taken up to the 3rd or 4th ``clk`` edge after the write.
   * - ``STATUS.IDLE``
     - No entry, block, beat or output word is left in the core. When nothing else is in
       flight, the core's idle register rises at H+19, H being the ``din`` handshake of beat 15
       of a block that is not last, and at the 4th ``clk`` edge after the ``dout`` handshake of
       beat 15 of a last block. ``IDLE`` follows 2 or 3 ``hclk`` edges later, and reads 0 while
       the core is in reset.
   * - ``STATUS.CORE_RESET``
     - The core is in reset. It reaches the fabric at most 3 ``hclk`` edges after the core
       enters or leaves reset.
   * - ``STATUS.CLEAR_PENDING``
     - A written one of ``ERROR`` has not finished its handshake with the core. After a fabric
       reset, until a one is written to ``ERROR``, it reads 1 only while the acknowledge of a
       request that the reset cut is still high.
   * - ``ERROR.PROTOCOL``
     - Sticky. It sets in the core at H+2 of a beat whose ``din_tag`` is not the expected one,
       and reaches the fabric 2 or 3 ``hclk`` edges later.
   * - ``ERROR.NONFINITE``
     - ECO revision only, and 0 in the base. Sticky. It sets in the core two ``clk`` edges
       after the gather takes from any slice a word with an infinite or NaN BF16 value in
       either half, and reaches the fabric 2 or 3 ``hclk`` edges later. A core reset clears
       it.
   * - ``ROWS``
     - Count of last blocks sent out, undefined until the first core reset after power-up has
       ended. It increases one ``clk`` edge after the ``dout`` handshake of beat 15 and wraps
       at 65,536. While the core is in reset it holds the count reached, which may lack a row
       whose beat 15 leaves after ``rst_n`` falls, and once the reset is over it reads 0. A
       fabric reset alone leaves it unchanged. When a fabric reset overlaps a core reset,
       ``ROWS`` reads the held count or 0 until the core reset ends, and 0 after it.

AHB-Lite transfers
------------------

The slave has no wait states. A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]``
are all high. A read returns the value that the register holds in its address phase, apart
from the two read-through cases in `Requests that meet`_. ``hrdata`` is valid in the data
phase of a read and is 0 otherwise.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Transfer
     - Outcome
   * - Word read or write of a register
     - OKAY with no wait state
   * - Any ``hsize`` other than ``3'b010``, read or write
     - Two-cycle ERROR response (``hreadyout`` low with ``hresp`` high, then both high). No
       state changes and ``hrdata`` is 0.
   * - Word read or write of an unmapped address
     - Reads 0, a write is ignored, OKAY.
   * - Write to a read-only register
     - Ignored, OKAY.
   * - Any transfer while ``hresetn`` is low
     - ``hreadyout`` is high and ``hresp`` OKAY from the first ``hclk`` edge of the reset,
       and no state changes.
   * - First transfer after ``hresetn`` rises
     - Taken normally.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A row repeats in the next entry, or any number of entries later
     - The result is that of merging the blocks one after another in entry order. A repeat
       within the sum-merge latency can delay ``din_ready`` for a last block by a few cycles.
   * - A beat's write meets a read of its bank
     - The read goes first and the write waits one cycle in the bank's buffer. Nothing is
       visible at the ports, and the beat rate does not change.
   * - Both queues are full
     - ``stat_ready`` is low, and the sender holds the entry.
   * - All four slots are in flight
     - The next entry waits in the statistics queue until a slot credit returns.
       ``stat_ready`` is not affected until the queues fill.
   * - The output credits are used up
     - ``din_ready`` stays low for the next last-block beat until a word is taken on
       ``dout``. Beats of other blocks continue.
   * - A read of ``CTRL`` in the data phase of a write to ``CTRL``
     - The read returns the written value.
   * - A read of ``STATUS`` in the data phase of an ``ERROR`` write with a bit set
     - ``CLEAR_PENDING`` reads 1.
   * - A write of one to ``ERROR``
     - Each flag written with one is cleared in the core, and the other is kept. ``ERROR``
       shows the cleared flag 2 or 3 ``hclk`` edges after the core clears it, which can be
       before ``CLEAR_PENDING`` falls.
   * - A write of one to ``ERROR`` while an earlier clear is still crossing
     - The bit is collected and sent with the next request. No written one is lost.
   * - A flag sets in the core cycle of its clear
     - The flag stays set.
   * - A result is infinite or NaN (ECO revision)
     - The word is sent on ``dout`` unchanged and ``ERROR.NONFINITE`` sets. It stays set
       while later rows are finite, until a one is written to it.
   * - ``CTRL.ACCEPT_EN`` is cleared while entries are queued or in flight
     - No new entry is taken once ``stat_ready`` has fallen. Entries taken before then
       are merged and their beats are taken, and ``IDLE`` rises once everything has drained.
   * - Any AHB access while the core is in reset
     - Answered as usual. ``CORE_RESET`` reads 1 and ``IDLE`` reads 0. A ``CTRL`` write takes
       effect. A clear stays pending and completes after the reset.
   * - Core traffic while the fabric is in reset
     - It continues, and no core flag or count changes. A clear whose request the reset cuts
       takes effect in full if the request has reached the core, and not at all otherwise.

Resets at the ports
===================

The minimum length of each reset, and what a reset of each domain alone does, are given in
the *Softmax merge buffer specification*, section Resets. At the ports:

* ``stat_ready``, ``din_ready`` and ``dout_valid`` fall at the 3rd or 4th ``clk`` edge after
  ``rst_n`` falls, or at the 1st edge with ``test_mode`` = 1. This is the edge at which the
  logic behind them enters reset.
* They rise no earlier than one edge after all logic has left reset, so not before the 4th
  ``clk`` edge after ``rst_n`` rises, or the 2nd with ``test_mode`` = 1.
* After a core reset the next block of every row must have ``first`` set, and ``ROWS`` reads
  0.
* ``hresetn`` must be deasserted on an ``hclk`` edge. The first transfer after it is taken.

Partition ports
===============

The partitions' outputs are registered unless stated. ``core_reset`` is active high and comes
from a top register. ``scan_out`` is tied low in RTL and is driven by the chains stitched in
layout.

``smb_stats``
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``core_reset``
     - in
     - 1
     - synchronous reset
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``stat_valid``
     - in
     - 1
     - an entry from the top's staging buffer
   * - ``stat_ready``
     - out
     - 1
     - the queue can take an entry at the next edge
   * - ``stat_data``
     - in
     - 72
     - the entry
   * - ``scale_credit``
     - in
     - 1
     - one-cycle pulse, the slices have finished with the oldest slot, usable from the next
       edge
   * - ``scale_valid``
     - out
     - 1
     - one-cycle pulse, a scale record leaves, 11 edges after acceptance
   * - ``scale_slot``
     - out
     - 2
     - acceptance sequence number modulo 4
   * - ``scale_row``
     - out
     - 6
     - row of the record
   * - ``scale_first``, ``scale_last``
     - out
     - 1, 1
     - flags of the entry
   * - ``scale_swap``
     - out
     - 1
     - 1 when the incoming block is big and the accumulators are scaled
   * - ``scale_value``
     - out
     - 32
     - s
   * - ``scale_recip_valid``
     - out
     - 1
     - one-cycle pulse, a reciprocal leaves
   * - ``scale_recip_slot``
     - out
     - 2
     - slot of the last-block record it belongs to
   * - ``scale_recip``
     - out
     - 32
     - r
   * - ``stat_idle``
     - out
     - 1
     - queue empty and no entry in the merge pipeline, reciprocals included. It rises at the
       edge after the last reciprocal leaves, and is 1 in reset.

``smb_slice``
-------------

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``core_reset``, ``scan_en``
     - in
     - 1
     - as for ``smb_stats``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains
   * - ``scale_valid``
     - in
     - 1
     - write the record into slot ``scale_slot`` at this edge
   * - ``scale_slot``
     - in
     - 2
     - record slot
   * - ``scale_row``
     - in
     - 6
     - row
   * - ``scale_first``, ``scale_last``, ``scale_swap``
     - in
     - 1
     - flags
   * - ``scale_value``
     - in
     - 32
     - s
   * - ``scale_recip_valid``
     - in
     - 1
     - write r into slot ``scale_recip_slot`` at this edge
   * - ``scale_recip_slot``
     - in
     - 2
     - record slot of r
   * - ``scale_recip``
     - in
     - 32
     - r
   * - ``beat_valid``
     - in
     - 1
     - a beat for this slice, taken into the slice input register
   * - ``beat_slot``
     - in
     - 2
     - record slot of the beat's block
   * - ``beat_index``
     - in
     - 4
     - beat number within the row, 0 to 15
   * - ``beat_data``
     - in
     - 64
     - ``{element 2k+1, element 2k}``
   * - ``out_valid``
     - out
     - 1
     - the output buffer is not empty
   * - ``out_data``
     - out
     - 32
     - head word ``{bf16 element 2k+1, bf16 element 2k}``
   * - ``out_pop``
     - in
     - 1
     - remove the head word at this edge, only while ``out_valid`` is high

In the ECO revision each slice also drives ``nonfinite``, at the pin position that the base
floorplan reserves.

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``nonfinite``
     - out
     - 1
     - high for one cycle from the edge at which the gather takes a word whose upper or lower
       BF16 value is an infinity or a NaN, low in and after a core reset
