Third full pass: every level at the frozen outlines
===================================================

Every level was built again at the outlines that the specification fixes at RTL freeze
(Floorplan, Outlines at RTL freeze), with RTL frozen at 4fbf285. The partitions were built from
commit 8dd5f49 in a clean clone, side by side on six threads each (``make finish`` and ``make
views``). The top was placed from the same flow with the far broadcast fence of 7fd9f87, and its
clock tree was built twice on that placement: once with the tree builder's tree of the second
pass, and once with the placement-region taps of 3794334. The runs of record were made from the
project's working checkout on those databases.

Partitions
----------

.. code-block:: text

   SIGNOFF PASS smb_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS smb_stats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The statistics unit's first run failed only ``record``, because ``runs/signoff.csv`` still held the
die area of the old outline (14,907 against 13,181 um2). It was run again with ``--record``. The
slice's run compared within 2% of the old record, and its figures were then renewed with
``--only placement,size,structure,routing,power,slack --record`` on the same database.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Clock slew (TT)
     - Utilization
     - SLVT
     - IR drop
     - DRC
   * - ``smb_slice``
     - 148.554 x 92.88 um (13,797.7 um2)
     - +45.6 ps (estimate)
     - +1.0 ps (estimate)
     - 54.3 ps
     - 46.0%
     - 1.6%
     - 0.38% (estimate)
     - 0
   * - ``smb_stats``
     - 91.422 x 144.18 um (13,181.2 um2)
     - +33.8 ps (estimate)
     - +4.2 ps (estimate)
     - 22.8 ps
     - 50.3%
     - 1.3%
     - 0.91% (estimate)
     - 0

Both partitions routed without overflow at global route and with no router violations. The
slice took 88 minutes to GDS, 48 of them in detailed routing. The floorplan check passes at the
slice and fails at the statistics unit on utilization alone (50.3% of its core against the
planned 50%), so that row stays in ``signoff/pending``. Scan shift passes on both final
netlists.

Both partitions repaired hold to a 10 ps margin at global route (45 hold buffers in the slice,
62 in the statistics unit). Sign-off, on extracted parasitics, reads +1.0 ps (estimate) and +4.2 ps (estimate) at FF,
so 6 to 9 ps of that margin is spent between the global-route estimate and the routed
extraction.

Port budgets
------------

``make budget-report LEVEL=smb_top`` times every partition pin of the placed top at SS with
ideal clocks and gives the distance to the register or port at the far end of its worst path.
On the first placement at the frozen outline the far broadcast registers sat at the west end of
the channel, beside the statistics unit, and the slices' scale pins were up to 243 um from them::

   smb_slice scale_recip  input  357.9 ps  219.3 um  242.7 um  u_slice1/scale_recip[19] u_broadcast/recip_value[19]$_DFF_P_/QN

A fence made in the floorplan lost its flops, because scan replacement creates every flop anew.
Made after scan replacement (``flow/smb_top/post_floorplan.tcl``) and kept to whole rows, it held
the 81 far broadcast cells at x = 242.1 um, and the longest scale wire fell to 116 um::

   Floorplan: 81 far broadcast cells fenced at x = 242.1 um, between scale pins at 144.4 and 339.8 um
   smb_slice scale_recip  input  283.3 ps  116.2 um  116.2 um  u_slice1/scale_recip[27] u_broadcast/recip_value[27]$_DFF_P_/QN

The budgets of the specification (Partition port budgets) were derived again from that
placement. The partitions now have more time on the scale, beat, ``out_data``, ``scale_credit``,
``stat_ready`` and record ports, and less on ``out_pop`` (325 to 350 ps), ``stat_data`` (325 to
350 ps), the statistics unit's ``core_reset`` (500 to 525 ps) and the scan ports. The partitions
had been built against the old budgets and sign off against the new ones.

Top clock
---------

The group taps of c019c44 (one tap for the west blocks, one for the gather, one for the rest)
were built on the real placement and the final partition views. Before any balance the
``channel`` group, which held every register outside the staging, issue and gather blocks and so
spread from the north-west corner to the fence, came 180 ps after the partitions, and the group
balance delayed the trunk until the partitions sat at 667 ps::

   Clock: round 1, channel group at 675.4 ps, partitions at 496.7 ps
   Clock: round 12, channel group at 675.4 ps, partitions at 667.4 ps

That is over the 600 ps insertion limit, so the build was stopped after the tree. The taps of
3794334 group the registers by where they are placed (north and south corridors, staging strip,
channel and east strip, each cut until it spans at most 100 um), give a clock gate one copy for
each group that its registers fall in, and never raise the trunk by more than one stage. On the
same placement the tree builder's tree was built for comparison.

.. list-table:: Placement estimates at CTS, flat from the ``clk`` port (no derates)
   :header-rows: 1

   * - Tree
     - SS window
     - FF window
     - Flat insertion (SS)
   * - tree builder (second pass's scripts)
     - 409.9 to 497.8 ps (87.8 ps)
     - 286.2 to 358.6 ps (72.4 ps)
     - 497.8 ps
   * - placement-region taps, 3794334
     - 412.5 to 469.0 ps (56.5 ps)
     - 264.9 to 325.9 ps (61.0 ps)
     - 469.0 ps

The tree builder's top was routed (76 minutes from placement on eight threads, no overflow,
no router violations) and timed by sign-off's parasitics, slack and clock checks only: setup
+104.3 ps (estimate), hold -10.9 ps at FF on one endpoint (``din_data[124]`` to ``u_issue/port_data[124]``),
and no clock slew or port-register skew miss.

The top with the placement-region taps (flow of 3794334, seven threads) took 64 minutes from
placement to GDS, 41 of them in detailed routing, with no overflow and no router violations.
Its tree met the partitions without delaying the trunk::

   Clock: round 13, south group at 457.3 ps, partitions at 451.6 ps
   Clock: 0 trunk delay stages

Its sign-off on ``6_final.odb`` (commit 46e54fe) passed the clock checks (clock slew and
port-register skew) and every other check that ended before it was stopped, and missed hold::

   FAIL  slack        28 of 30 items passed, 78 s
        fail hold/func/FF: -0.010038 ns (at least 0), u_issue/port_data[79]$_DFF_P_/QN to u_issue/beat_data[79]$_DFF_P_/D; 22 of 5019 endpoints miss, by 0.09656 ns in all
   PASS  clocks       16 of 16 items passed, 284 s

Closing the top
---------------

The closing stage (``make close LEVEL=smb_top``) read that run's SS and FF parasitics. With a
hold margin of 5 ps it added 35 hold buffers and reached +5.1 ps (estimate) on the estimate, but once the
70 changed nets were routed one endpoint read -1.8 ps::

   u_issue/beat_data[93]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  318.12  316.33   -1.79 (VIOLATED)

With the top's margin raised to 15 ps (2699201) the stage added 61 hold buffers, routed the 203
listed nets in two regions (one marker on a changed net sent ``u_issue/_0238_`` back to the
router), and ended at +5.4 ps (estimate) in the session. ``make close-compare`` found exactly the listed
nets changed::

   compare: 61 added, 0 removed, 142 changed
   compare: 203 nets named, 203 of them differ, 0 named nets are unchanged
   PASS: every one of the 203 differing nets is named

Of the 142 changed nets, most are clock nets with a non-default rule, whose wires the router
writes back without their TAPER flags. Since aa8f225 an untouched wire is put back only where
the router left it element for element the same, so these nets keep the router's wires and are
listed.

Sign-off of the closed top (``7_close.odb``, commit dabdeb8) passed 29 checks, with setup
+121.0 ps (estimate) at SS, hold +4.0 ps (estimate) at FF, clock slew, port-register skew, LVS, IR drop and DRC (the
deck took 62 minutes), and failed only ``record``::

   FAIL  record       13 of 16 items passed, 0 s
        fail cell_area_um2: 1584.3, recorded as 1694.9 (within 33.9)
        fail setup_slack_ns: 0.121, recorded as 0.16478 (within 0.025)
        fail wire_length_um: 1.8606e+05, recorded as 1.9309e+05 (within 3.86e+03)
   SIGNOFF FAIL smb_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The figures were then recorded from the same database with ``--only
size,structure,slack,routing,placement,power --record``. The repeat of the whole run on the same
database, from the checkout at 6e75392, compared with them and passed::

   SIGNOFF PASS smb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Flat checks
-----------

Flat timing and the flat clock check read the closed top's sign-off netlist and parasitics with
the partitions' runs of record. Both pass:

.. code-block:: text

   RESULT func SS setup worst 33.8 ps, TNS 0.0 ps, 0 violating endpoints
   RESULT func FF hold worst 5.4 ps, TNS 0.0 ps, 0 violating endpoints
   RESULT shift FF hold worst 5.4 ps, TNS 0.0 ps, 0 violating endpoints
   Flat timing: 15730 register and SRAM clock pins, 0 missing a clock edge
   FLAT TIMING PASS
   RESULT SS    clk   all        15619    364.6    449.9    428.3     85.3
   RESULT FF    clk   all        15619    253.9    316.8    292.7     62.9
   FLAT CLOCK PASS

The flat window is 85.3 ps at SS and 62.9 ps at FF, against 135.6 and 120.5 ps in the second
pass, and insertion is at most 449.9 ps. The partitions' own hold at FF (+1.0 ps (estimate) in the slice
alone) reads no worse in flat timing, whose worst hold endpoint anywhere is +5.4 ps (estimate).

Not done in this pass
---------------------

* ``make signoff`` from a clean clone at the frozen outlines: the levels were built by the same
  make targets, but in working clones and with a restart of the top's clock stage.

ECO revision
------------

``make eco LEVEL=smb_stats REVISION=eco`` copied the statistics unit's routed database and ran
the closing stage with ``eco/smb_stats_eco1.tcl``. The first attempt left a short that
sign-off's LVS found (``u_scale/_0094_`` to ``u_scale/smaller[19]``). The router had reported
it, but the stage read the marker's net names as a Tcl list, which dropped the escapes of
``smaller\[19\]``, and took the marker for one on untouched nets. With the names matched to
the database's own form (dabdeb8) the marker sent ``u_scale/_0094_`` back to the router, and
the third attempt routed clean::

   Closing: region 0 round 0, 5 markers on changed nets, 21 on untouched nets only
   Closing: u_scale/_0094_ shares a marker with a changed net and is routed again
   Closing: region 0 round 1, 0 markers on changed nets, 34 on untouched nets only
   compare: 258 nets named, 258 of them differ, 0 named nets are unchanged
   PASS: every one of the 258 differing nets is named

Sign-off of ``smb_stats_eco`` passed 29 checks, equivalence with the patched RTL and the
``[frozen]`` check among them (21 cells added, none moved or resized, 233 nets routed again,
setup +33.7 ps (estimate), hold +4.9 ps (estimate)), and failed ``record`` only because ``runs/signoff.csv`` had no row
for it; the row was then recorded. The traced chain report of the edited database equals the
base's, since ECO 1 adds no flop. The max-select loop's routed slack before and after was not
read in this pass.

The slice's ECO 2 did not finish. Besides its 9 cells the closing stage repaired hold to its
5 ps margin on a base at +1.0 ps (estimate), which added 129 hold buffers, so 284 nets were routed again
over most of the slice. Two rounds left 21 and 22 markers on changed nets, and the third stopped
with DRT-1231 on ``g_lane[0].u_lane/u_normalize_mul/product[31]$_SDFF_PP0_/D``. The top's ECO 2
needs the slice's, and did not start.
