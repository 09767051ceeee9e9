Max-select loop before and after ECO 1
======================================

The max-select loop is the one-cycle recurrence of the statistics unit. Each of the four
in-flight slots keeps the maximum that max select chose for its entry. In the next cycle the
forward mux of ``smb_stats_scale`` can pick that maximum as the running maximum, compare it with
the incoming one, and write the larger back into a slot. The loop starts and ends on the slot
maximum registers. The forwarding choice and the two captured maxima start paths into the loop
but are not part of the recurrence.

.. list-table::
   :header-rows: 1

   * - Register
     - Synthesized name
     - Bits
     - Role
   * - slot maximum
     - ``u_inflight/g_slot[N].max[B]$_DFF_P_``
     - 4 x 32
     - loop start and end
   * - forwarding choice
     - ``u_scale/compare_select[N]$_SDFF_*``, ``u_scale/compare_state$_DFF_P_``
     - 4 + 1
     - starts paths into the loop
   * - captured maxima
     - ``u_scale/entry_max[B]$_SDFF_PP0_``, ``u_scale/state_max[B]$_DFF_P_``
     - 2 x 32
     - start paths into the loop

``make loop-report LEVEL=smb_stats`` (``flow/lib/loop_report.tcl``, commit d87839d) timed the
base's routed ``6_final.odb`` of the third full pass and the ECO revision's ``7_close.odb``, each
in its own OpenROAD session on two threads. Each session read the flow's ASAP7 SS libraries
with the regfile view, sign-off's SS parasitics of that database and
``constraints/smb_stats_func.sdc``, with propagated clocks. Sign-off's layout export had read
a database with the same checksum as each database timed here. In a separate session with the
same reads, the whole base unit gave a setup WNS of +33.80 ps (estimate), equal to sign-off's +33.8 ps (estimate).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Base (``6_final.odb``)
     - ECO 1 (``7_close.odb``)
     - Change
   * - Loop slack, worst path
     - +417.3 ps
     - +404.7 ps
     - -12.6 ps
   * - Loop arrival at the D pin
     - 942.3 ps
     - 953.4 ps
     - +11.1 ps
   * - Required time
     - 1,359.6 ps
     - 1,358.1 ps
     - -1.5 ps
   * - Cells between the registers
     - 13
     - 13
     - none
   * - Worst path into the loop registers, any start
     - +268.9 ps
     - +258.8 ps
     - -10.1 ps
   * - Worst path through the new cells
     - none
     - +119.8 ps (arrival 1,287.0 ps)
     -

The worst loop path is the same in both databases, from ``g_slot[3].max[15]`` to
``g_slot[2].max[5]``. Two hold buffers behind the launching register take 63 ps of it. The worst
path into the loop registers starts at ``u_scale/compare_select[3]``, whose clock arrives 60 ps
later than that of the capturing slot register. It ends on the same register as the loop path
through the same last four cells, and loses 10.1 ps for the same reason.

The edit does not change the loop's cells. It taps ``select_max``, the larger maximum that
drives the slot registers, with one input of a first-rank gate on each of its 32 bits. The
AOI22 that drives ``select_max[5]`` gains that load, and its delay and the setup time of the
capturing register grow with the slew::

   Fanout    Cap   Slew  Delay   Time   Description
        5    6.2  110.8   83.1  939.7 ^ u_scale/_1969_/Y (AOI22x1_ASAP7_75t_L)     base
        6    7.8  128.6   91.6  950.6 ^ u_scale/_1969_/Y (AOI22x1_ASAP7_75t_L)     ECO 1
                          -40.1 1359.6   library setup time                        base
                          -41.8 1358.1   library setup time                        ECO 1

The synthesized figures in the specification (382 ps without and 268 ps with the patch, ideal
clock and no wires) came from the patched RTL, whose compare reads the running maximum ahead of
the select. The gate-level edit reads the select's outputs instead (``select_max`` and
``u_scale/smaller``) and leaves the loop's cells alone, so the routed loop loses only 12.6 ps. The edit script's note gave 135 ps for the new branch in LVT on placement estimates,
and the routed branch reads +119.8 ps, from ``compare_select[3]`` to
``u_scale/operand_smaller[31]``.

Placement of the new cells
--------------------------

The databases differ by 21 logic cells, all added, and none removed, resized or moved. The
closing stage's change list names the same 21. The 20 gates of ECO 1 stand in a column at
x = 25.7 to 28.3 um, y = 70.3 to 90.9 um, along the west edge of the loop. The loop's 128
registers lie within x = 27.24 to 33.67 um and y = 70.61 to 106.78 um (cell centres), and the
cells of the worst loop path within x = 27.92 to 32.53 um and y = 70.61 to 96.80 um.

.. list-table::
   :header-rows: 1

   * - Cells
     - Masters
     - Distance to the nearest cell of the worst loop path
   * - ``masked_row_operand_sign_gate``
     - AND2x2
     - 0.86 um, beside ``u_scale/_1834_``
   * - 10 first-rank gates on the fraction bits of ``select_max`` and ``u_scale/smaller``
     - OR5x1, OR3x1
     - 1.08 to 4.43 um
   * - 4 first-rank gates on the sign and exponent bits, and their AND
     - AND5x1, AND4x1
     - 4.45 to 5.97 um
   * - ``masked_row_larger_fraction``, ``smaller_fraction``, ``fractions_zero``, ``not_masked``
     - OR5x1, NOR2x1, NAND2x1
     - 1.24 to 3.46 um
   * - ``hold10457``
     - BUFx2
     - 51.6 um

``hold10457`` is not ECO logic. The closing stage's hold repair added it at (15.20, 31.73) um,
at the head of the hold buffers on the scan path into ``u_sum/u_add/big_1[3]``. Distances are
Manhattan, between cell centres, so they are not wire lengths. The full list is in ``excerpts/smb_stats_max_select_loop.txt``.

Checks of the report
--------------------

``make loop-report-bad`` showed the report stop with a non-zero exit on two bad inputs. A copy
of the base database with the loop registers renamed (``tests/cases/loop_registers_renamed.tcl``)
gave ``FAIL: no register matches u_inflight/g_slot*.max* in .../renamed.odb``. The ECO
database read with the base's SPEF gave ``FAIL: 65 drivers partly and 21 loaded drivers wholly
without parasitics``. Without that check such a SPEF is read with warnings only, and the
changed nets are timed without their wires. At 6795502, which timed the paths before this
check, that session read +268.9 ps on the worst path into the loop registers, the base's
figure, against +258.8 ps with the ECO database's own SPEF. The check now runs before any path
is timed.

Not checked
-----------

* Hold, the FF corner and the shift mode of the loop. Sign-off of both databases covers them
  for the whole unit.
* Sign-off reads its own copy of the sequential libraries, with the conditions of the clock
  gate arcs changed. This report reads the flow's stock libraries. Their data arcs are the
  same, and the whole-unit WNS agrees.
* Only the worst path of each kind was read. The five worst loop endpoints are in the report
  file, and no other path was compared between the databases.
