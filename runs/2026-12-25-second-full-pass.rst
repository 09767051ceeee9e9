Second full pass and make signoff rehearsal
===========================================

Every level was rebuilt from a clean clone, with RTL frozen at 4fbf285. The partitions were
built first from commit bbe27a2, by the commands that ``make signoff`` runs (``make finish`` and
``make views``, slice on four threads and statistics unit on eight). Before their views were
written, a pull brought in the SPEF-timed view script (53afb34). A second pull at 365c942
touched only the top's flow, test scripts and documents, and ``RECORD=1 NUM_CORES=8 make
signoff`` then ran in the same clone: it found both partitions up to date (78 s and 84 s, the
GDS merge only), built the top, and ran every own check and ``signoff run`` at every level. The
runs of record were repeated on the same databases from the project's working checkout, where
the lock check can run (it read N/A in the clone), with the pending list brought up to date.

What changed since the first full pass
--------------------------------------

* Scan: each chain starts at a BUFx2 beside its ``scan_in`` pin (bbe27a2).
* Partition trees: every SRAM clock pin gets a buffer of its own, fed like the nearest register
  leaf, in place of joining that leaf (bbe27a2).
* Repair: a slew margin of 20% at every level and 40% at the top; hold margin 20 ps at the top
  (bbe27a2, 32790a3).
* Views: timed on parasitics written to SPEF and read back (53afb34). On the extraction held in
  the session, delays came out far shorter than sign-off's on the same parasitics: an ICG
  output of the first top at 194.5 ps in the session and 420.3 ps from the SPEF, and the slice's
  view insertion 110 to 144 ps against 132 to 189 ps. The first top's trunk had been balanced on
  the short figure.
* Top clock (32790a3): ICGx4 gates, a fanout limit of 8 for the tree builder, gate clusters of two
  within 100 um, delay stages that even out the trunk's taps, delay stages ahead of early leaves,
  and the two chains centring the top's arrival range on the partitions'.

Results
-------

Sign-off's figures, from the runs of record:

.. code-block:: text

   SIGNOFF PASS smb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS smb_stats: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN smb_top (not signed off): 26 passed; open: slack, clocks, goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's DRC deck took 85 minutes of its run (5,092 s). ``runs/signoff.csv`` holds the figures
of these three runs (``--record``).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Clock slew (TT)
     - Utilization
     - SLVT
     - IR drop
     - DRC
   * - ``smb_slice``
     - PASS
     - +37.3 ps (estimate)
     - +2.9 ps (estimate)
     - 40.5 ps
     - 45.3%
     - 1.6%
     - 0.40% (estimate)
     - 0
   * - ``smb_stats``
     - PASS
     - +32.7 ps (estimate)
     - +1.6 ps (estimate)
     - 23.3 ps
     - 44.4%
     - 1.3%
     - 1.00% (estimate)
     - 0
   * - ``smb_top``
     - OPEN
     - +164.8 ps (estimate)
     - -4.4 ps
     - 186.8 ps
     - 72.9% (partitions as blocks)
     - 7.0%
     - 1.06% (estimate)
     - 0

The statistics unit's four misses of the first pass are gone: its ``scan_in`` ports have buffers,
its worst hold is +1.6 ps (estimate) at FF, no pin is over the slew limit, and its clock slew fell from 72.0
to 23.3 ps at TT. The slice's clock slew fell from 59.1 to 40.5 ps. In the rehearsal the
statistics unit's run read ``SIGNOFF FAIL`` only because its pending rows had nothing left
under them:

.. code-block:: text

   fail pending/port_buffers: nothing fails under the pending row smb_stats:electrical:port_buffers: remove the row
   fail pending/hold/*: nothing fails under the pending row smb_stats:slack:hold/*: remove the row
   fail pending/slew/*: nothing fails under the pending row smb_stats:clocks:slew/*: remove the row

Top
---

The top took 76 minutes to GDS on eight threads, 36 of them in detailed routing. Global routing
had no overflow. Slew repair at global route, with the 40% margin, found 251 violations and
fixed them, and sign-off finds no slew violation at any corner. Hold is short by 4.4 ps at FF
on 28 endpoints:

.. code-block:: text

   fail hold/func/FF: -0.004396 ns (at least 0), u_stage/port_data[35]$_DFF_P_/QN to u_stage/g_entry[3].entry[35]$_DFF_P_/D; 28 of 5005 endpoints miss, by 0.04654 ns in all
   fail slew/func/TT: 186.79 ps (at most 60), u_issue/beat_data[190]$_DFF_P_/CLK; 10 of 2155 pins over
   fail port_skew/func/SS/clk: 0.094779 ns (at most 0.0625), u_issue/port_data[90]$_DFF_P_/CLK at 0.4929, mean 0.3981; 77 of 498 port registers over

The hold path launches from a free-running register at 317.6 ps and is captured behind the
``g_entry[3]`` clock gate at 370.5 ps. The clock slew miss is one leaf of u_issue's launch-gate
branch, to which the tree builder assigned a register 132 um from the leaf buffer. The port
register skew and the flat skew below have one cause: the clk_regs branch to the die's west and
south-west edges runs through one BUFx16f at (7.9, 118.3) um that drives eight leaves over
150 um, and those leaves arrive about 90 ps after the median leaf (524.0 ps against 409.0 ps with
derates at SS). The slew and port skew items passed in the first pass, with the library's
clustering defaults, and are new misses of this tree.

Flat clock
----------

From the ``clk`` port to every register and SRAM clock pin, on the extracted layout of every
level:

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition pins
     - Partition registers
     - Top registers
     - Whole design
     - First pass
   * - SS
     - 260.4 to 285.3 ps
     - 422.8 to 462.8 ps
     - 367.1 to 502.7 ps
     - 367.1 to 502.7 ps, skew 135.6 ps
     - 424.2 to 624.5 ps, skew 200.3 ps
   * - FF
     - 184.3 to 198.7 ps
     - 282.7 to 319.4 ps
     - 258.0 to 378.5 ps
     - 258.0 to 378.5 ps, skew 120.5 ps
     - 291.3 to 424.1 ps, skew 132.7 ps

Insertion (502.7 ps) and the trunk (260.4 to 285.3 ps) are now within their budgets of 600 ps
and 300 ps. The partitions' registers lie within 40 ps of each other, since the taps were evened
out on the views' insertion. The skew is still over 100 ps, and all of it is the top's own tree.
At the tree stage the placement estimate gave the top's registers 425.6 to 506.1 ps and a flat
skew of 80.5 ps (no derates): the estimate scales the middle of the tree by about 0.9 against
the extraction, but not the long west branch, so the estimate-based balance leaves that branch
late.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - func SS setup +32.7 ps (estimate), func FF hold -4.4 ps (28 endpoints, the top's own); shift hold
       +30.2 ps at SS and +7.8 ps at FF; shift mode still fails ``check_setup`` (9,999
       unconstrained endpoints, as in the first pass)
   * - flat clock
     - fails on skew, above
   * - scan shift
     - passes: slice 4 chains (73 s), statistics unit 4 (150 s), top 25 (809 s)
   * - four-state run
     - passes on the RTL and on the final netlists
   * - floorplan check
     - passes at every level
   * - bad inputs
     - ``floorplan-check-bad``, ``scan-shift-bad`` and ``four-state-bad`` fail as they should in
       the rehearsal

Rehearsal
---------

``make signoff`` ended with 16 steps passed and 4 failed (``signoff: 16 passed, 4 failed``). The statistics unit's and the top's
sign-offs failed on pending rows that the rebuilt levels had outgrown, and, at the top, on the
clock slew and port skew misses, which were not yet listed. The flat timing and flat clock
checks failed on the hold and skew misses above. Every other step passed, the three bad-input
steps among them:

.. code-block:: text

   SIGNOFF PASS smb_slice: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL smb_stats (not signed off): 23 passed; failed: slack, clocks, electrical; ...
   SIGNOFF FAIL smb_top (not signed off): 23 passed; failed: clocks, electrical; open: slack, levels, goals; ...
   --- flat_timing FAILED in 226 s
   --- flat_clock FAILED in 193 s
   --- flat_rejects passed in 298 s

The rehearsal ran the steps of ``make signoff`` side by side, as the script now orders them: the
partition checks and sign-offs beside the top's build, and the top's checks beside its
sign-off. Its step times are those at which each batch was collected, so the partition steps
all read 4,548 s, the top's build time. Building from nothing takes about 90 minutes for the
slice on four threads (69 of them in detailed routing), 104 for the statistics unit on eight
(77), and 76 for the top, so a whole ``make signoff`` from a clean checkout takes about four
hours. The two partition sign-offs ran at the same time in the rehearsal and each wrote
``runs/signoff.csv``; the script now runs them one after the other.

Not done or not checked
-----------------------

* The top's hold, clock slew and port skew misses, and the flat skew, stay open in
  ``signoff/pending``. The next step is a top tree whose west branch is split near its leaves,
  judged on global-route parasitics rather than placement estimates.
* The closing ECO stage is not part of the flow. A scratch run on the first statistics unit found
  why its route redid the whole block: extraction in the ECO session rewrites every net's wires,
  and the router then sees every kept net as broken (23,543 router markers in a 15 um window after
  extraction alone, against 3 before). Reading the base run's SPEF instead, the route touched
  only the 89 changed nets, but each router pass still covers the whole die.
* CI in three lanes passed 14 of 14 steps in about 16 minutes on an idle machine (the slice's
  placement 711 s), and in 21 minutes on a loaded one (1,098 s).
