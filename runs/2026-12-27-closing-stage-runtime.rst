Closing stage runtime: the clock tree's non-default rule in the region routes
=============================================================================

At release 1.0 the region routes of the closing stage (``flow/lib/close_eco.tcl``) took most of
the ECO lane. The slice's ECO (13 changed instances) routed one 48 x 21 um region four times,
and each router pass over it took 8 to 10 minutes at four threads. The statistics unit's ECO
(24 instances) and the ECO top's close (61 instances) spent their time the same way. Every round
read 106 to 109 spacing markers of the clock nets' non-default rule (``CTS_NDR_0``) in the
slice's region, 83 to 250 in the statistics unit's and 79 to 104 in the top's.

All runs below were made at four threads (``NUM_CORES=4``, ``openroad -threads 4``) from the
release 1.0 databases ``eco_start.odb`` and ``eco_start.sdc`` and the 1.0 sign-off parasitics of
the ECO start. The before run used the stage as at 7ae140d, the runs in ``build/close/eco`` the
rule change alone, and the runs in ``build/close/final`` the stage as at 3fec289. The host ran
other builds at the same time (load average 5 to 17 on 15 cores), so the times are longer than on
an idle host and vary from run to run.

Diagnosis
---------

The 1.0 log of the slice's ECO shows where the time goes. The first pass of round 0 took 35
processor-minutes, and the later passes nearly as long, though the violations barely fell::

   [INFO DRT-0199]   Number of violations = 187.
   [INFO DRT-0267] cpu time = 00:35:14, elapsed time = 00:10:15, memory = 3216.97 (MB)
   [INFO DRT-0199]   Number of violations = 128.
   [INFO DRT-0267] cpu time = 00:30:01, elapsed time = 00:09:18, memory = 3393.36 (MB)
   Closing: region 0 round 0, 2 markers on changed nets, 8 on untouched nets only,
            106 of non-default spacing only, 3 to recheck

The state before the region routes was written out, and round 0 was routed again on its own with
``detailed_route -verbose 2``, which times each worker (build folder ``build/close/exp``). In the
first pass the router's set-up of a worker (``INIT``) took 46.4 s on average and up to 161 s,
against 1.6 s of routing on average, for a 4 x 4 um worker. A processor profile (``perf``, 12 s
of that pass) put every sample in ``FlexDRWorker::init``, half in ``initMazeCost_connFig`` and
half in ``initMazeCost_fixedObj``, and a quarter of all time in ``frLayer::getMinSpacingValue``,
that is, in the spacing costs around the routed shapes already in the worker. The slowest
workers lay over the output buffer's clock nets. The router reads each clock net's wire with its
rule but without the tapers that let it narrow at a cell pin, and then marks it against the rails
and wires beside it. Those markers stood in almost every worker, so the third pass still set up
nearly every worker.

With the rule taken off the 81 untouched clock nets for the route, the same round's first pass set
up its 60 workers in 6.9 s on average (13.5 s at most), the router read none of those markers,
and the third pass set up only 4 workers. The worker figures below are from those two standalone
routes, the pass figures from round 0 of the stage before and after the change:

.. list-table::
   :header-rows: 1

   * - Round 0 of the slice's ECO
     - With the rule
     - Rule lifted
   * - Worker set-up in the first pass, mean and maximum
     - 46.4 s, 161 s (first 24 of 60 workers)
     - 6.9 s, 13.5 s (60 workers)
   * - First pass
     - 38:32 processor, 15:17 elapsed, 187 violations
     - 6:21 processor, 2:15 elapsed, 66 violations
   * - Second pass
     - 40:30 processor, 13:22 elapsed, 128 violations
     - 6:23 processor, 2:10 elapsed, 9 violations
   * - Third pass
     - 29:44 processor, 10:54 elapsed, 120 violations
     - 0:27 processor, 0:20 elapsed, 2 violations

Fix
---

Before the region routes, the stage now takes the non-default rule off every net that it does not
route again, and gives it back after the last region, before the untouched wires are compared with
their copies. A net with a rule that the edits changed keeps its rule and is routed under it, and
a net that joins the route after a pin access failure gets its rule back first. Untouched clock
nets are still never taken up as neighbours of a changed net. The marker classes are unchanged:
a marker on a changed net or a new or moved cell still routes the region again, and the stage
still fails when one is left after the last round. The change is in the region route that every
closing stage runs (both ECO partitions, the base top's close and the ECO top's close), and no
Makefile variable changed. The rule's widths on ASAP7 equal the layers' own widths (18, 24 and
32 nm), so lifting it changes no shape. The router no longer keeps the rule's double spacing
between new wires and the untouched clock nets as a cost. The stage did not hold new wires to it
before either, since a spacing marker at or above the layer's minimum was left to sign-off's DRC
deck. The comparison of untouched wires with their copies changed as well (below).

Before and after
----------------

.. list-table:: Slice ECO (``smb_slice``, ECO 2), four threads, times in seconds
   :header-rows: 1

   * - Step
     - 1.0 (``7_close.log``)
     - Before (``build/close/before``)
     - Rules lifted (``build/close/eco``)
     - Both changes (``build/close/final``)
   * - Load to the region routes
     - 126
     - 241
     - 190
     - 107
   * - Round 0 pin access, route
     - 345, 1,637
     - 483, 2,379
     - 392, 290
     - 253, 191
   * - Round 1 pin access, route
     - 340, 1,660
     - 339, stopped
     - 412, 244
     - 357, 254
   * - Rounds 2 and 3 pin access, route
     - 273 + 1,627, 328 + 5,331
     - not reached
     - not needed
     - not needed
   * - Fill, write, timing
     - 41
     - not reached
     - 47
     - 65
   * - Stage
     - 11,708 (3 h 15 min)
     - stopped after 3,600
     - 1,575 (26 min)
     - 1,227 (20 min)
   * - Markers left in the region
     - 8 untouched only, 109 rule spacing
     - not reached
     - none
     - none

The before run (``build/close/before``) was stopped in round 1 to free its threads. Its round 0 did
the same work as the after run's round 0 on the same host. After the change the router's last
report of the region is empty, so round 1 ended with no marker of any class, and rounds 2 and 3
were not needed: at 1.0 the ``net4252`` spacing marker to VDD came back in rounds 1 and 2. The
result times as at 1.0 on the stage's own extraction::

   Closing: after hold 5.27 ps on 0 endpoints, setup 42.78 ps, 0 slew and 0 capacitance violations

.. list-table:: Statistics unit ECO (``smb_stats``, ECO 1), four threads, times in seconds
   :header-rows: 1

   * - Step
     - 1.0 (``7_close.log``)
     - Rules lifted (``build/close/eco``)
     - Both changes (``build/close/final``)
   * - Load to the region routes
     - 243
     - 164
     - 259
   * - Round 0 pin access, route
     - 541, 1,259
     - 376, 365
     - 569, 417
   * - Round 0 passes (elapsed)
     - 7:47, 8:28, 4:36
     - 2:44, 2:53, 0:21
     - 3:23, 3:10, 0:15
   * - Round 1 pin access, route
     - 546, 3,130
     - 572, 804
     - 446, 741
   * - Round 1 passes (elapsed)
     - 19:49, 20:01, 12:09
     - 6:33, 6:41 (no violation left)
     - 6:09, 6:04 (no violation left)
   * - Fill, write, timing
     - 91
     - stopped in the write (below)
     - 107
   * - Stage
     - 5,810 (1 h 37 min)
     - not finished
     - 2,539 (42 min)
   * - Markers left in the region
     - 40 untouched only, 250 rule spacing
     - none
     - none

The stage totals are the sums of its step times (the release run's 6,436 s for the statistics
unit's target include its synthesis and chain trace). The statistics unit's result with both
changes timed as at 1.0 on the stage's own extraction
(hold +5.36 ps (estimate), setup +22.05 ps (estimate), no slew or capacitance violation). Its host load average was 15
to 17 during the region routes.

Pin access over the whole design is now the larger part of each round (253 to 412 s of the
slice's rounds, about 23 processor-minutes each). It runs again in every round, because the
router keeps the die of its first read.

Nets compared
-------------

With the rules lifted, ``make close-compare`` on the slice's result (``build/close/eco``)
passed::

   compare: 24146 nets before, 24159 after
   compare: 13 added, 0 removed, 109 changed
   compare: 122 nets named, 122 of them differ, 0 named nets are unchanged
   PASS: every one of the 122 differing nets is named

``make close-compare-bad`` took the wire off one unlisted net (``_0000_``), and the comparison
failed as it must (``FAIL: 1 nets differ that the list does not name``). The 122 listed nets were
the 38 changed nets, the two untouched nets under the new flag register (``u_outbuf/_0358_`` and
``u_outbuf/_0137_``), and 82 clock nets that the router wrote back differently (78 at 1.0). Of
those 82, the DEF text of the 81 nets with the rule equals the input's once the ``TAPER``
keywords are set aside: the router writes such a wire without its rule entries and with every
point at the default width, even where no shape moved. The other,
``clknet_2_1__leaf_u_outbuf/g_entry[4].entry_clk``, gained one M2 patch (12 x 18 nm) beside the
new register.

The stage compared each untouched wire with its copy only up to ``dbWire::count``, which is
fewer than the wire's entries (33 of the 88 of ``delaynet_3_clk``), so a change past that point
would have been overwritten by the copy without a word. The comparison now reads every entry up
to ``dbWire::length``. For a net whose rule has the layers' own widths, as ``CTS_NDR_0`` has, it
leaves the rule entries and the default-width flag out and follows junctions by position.
Checked offline on ``eco_start.odb`` and that result, the 24,037 restored wires still compare
equal, the 109 changed nets still differ, and the 81 clock wires with the rule compare equal.

The slice's ECO was then closed once more with both changes (``build/close/final``). The stage
restored 24,118 untouched wires and listed 41 nets: the 38 changed nets, the two under the new
register and the clock leaf with the new patch. It timed as before on its own extraction (hold
+5.28 ps (estimate), setup +42.78 ps (estimate), no slew or capacitance violation), and ``make close-compare``
passed::

   compare: 24146 nets before, 24159 after
   compare: 13 added, 0 removed, 28 changed
   compare: 41 nets named, 41 of them differ, 0 named nets are unchanged
   PASS: every one of the 41 differing nets is named

``make close-compare-bad`` failed on its bad input as it must (``compare: not named: _0000_``,
``FAIL: 1 nets differ that the list does not name``).

On the statistics unit (``build/close/final``) the stage restored 45,506 untouched wires and
listed 96 nets: the 92 changed nets, three untouched nets that shared a marker with them, and
``u_scale/_0769_``, which the router changed. At 1.0 it listed 167 nets that the router had
written back, most of them clock nets. ``make close-compare`` passed (``compare: 24 added, 0
removed, 72 changed``, ``PASS: every one of the 96 differing nets is named``), and
``make close-compare-bad`` failed on its bad input as it must (``compare: not named: _00_``).

Failed and not run
------------------

The first statistics unit run (``build/close/eco``, rules lifted, old comparison) finished its
region routes and then stopped in the write step::

   [WARNING STA-0101] object 'TAPCELL_WITH_FILLER_ASAP7_75t_SLtances:' not found.
   [ERROR STA-0565] write_verilog requires one positional argument.
   Error: close_eco.tcl, 1222 STA-0565

The list of physical-only masters that ``write_verilog -remove_cells`` reads held a master name
run into other text. On a fresh read of the same ``eco_start.odb`` that list is clean (30
masters), and the second run, with the same inputs and both changes, wrote its result without
the warning. The cause was not found, and the failure did not come back.

The ECO top's close and the base top's close were not run with the change. Neither sign-off,
``make eco`` with its scan chain trace, nor the close stage's second pass (``close-again``, not
needed on either partition) was run. The before run of the slice was stopped in round 1, so its
total is not known. The 1.0 figures above are that release's own logs, on a loaded host as well.

The ECO top's later rounds
--------------------------

In the first full run on the 1.1 flow (``runs/2026-12-27-full-run.rst``, clean clone of 3fec289)
the ECO top's close grouped its 119 changed nets into three regions. Region 2 held 87 nets in
a box of 395.0 x 214.4 um (694 x 372 gcells), since three nets of ECO 2 cross the die. Its
round 0 route took 1,260 s at 6 threads and left 10 markers on changed nets; the next three
rounds routed four to eight nets again, each over the same whole box, in 1,429 s, 1,496 s and
longer, and rounds 1 and 2 both ended on one marker (``close_route_drc_2_1.rpt`` and ``_2_2``)::

   violation type: Short
       srcs: net:clknet_0_hclk inst:u_clear_core/nonfinite_seen\[3\]$_SDFF_PP0_
       bbox = (67.7830, 216.4500) - (67.8650, 216.4680) on Layer M2

The M2 wire of the untouched clock root net runs over a register that ECO 2 adds. The stage
routed a frozen clock net again only if it had changed, and the router keeps a net with a wire
as fixed and cannot move a cell, so no round could remove this marker. The run was stopped in
round 3.

Two changes were made to the closing stage in c04d162:

* A marker that names a changed cell and only untouched clock nets (whose rules the stage had
  lifted) routes those clock nets again, with their non-default rule given back. They are then
  listed as changed nets, as every net that the stage routes again is.
* A round after the first routes only the nets of its markers, since every other net keeps its
  wire. Its window shrinks from the region's box to those nets' guides and cells with the
  region's margin, and the region's other nets give up their guides for that round.

Both were run on that run's ECO top start (``eco_start.odb`` and the start parasitics, inputs
of 3fec289; ``/var/cache/smb-try-close``) at 4 threads, beside the second full run's partition
builds (load 15 to 17 on 15 cores). Region 2's round 0 was as before (2,467 s at 4 threads, 10
markers on changed nets, 2 rechecks). Round 1 routed 8 nets, ``clknet_0_hclk`` among them, in a
window of 90 x 25 gcells (28.50 to 79.80 um by 208.62 to 223.92 um) in 134 s, and left no
marker::

   Closing: region 2 round 1, 91 nets, 8 without a wire, 28.50 208.62 79.80 223.92 um, 90 x 25 gcells
   Closing: region 2 round 1, 0 markers on changed nets, 0 on untouched nets only, 0 of non-default spacing only, 0 to recheck
   Closing: 0 routing violations, 0 listed nets without a wire
   Closing: after hold 15.12 ps on 0 endpoints, setup 119.61 ps, 0 slew and 0 capacitance violations

Region 1's second round likewise took a window of 10 x 10 gcells and 11 s (31 s over its whole
box in the earlier run). The stage took 4,118 s in all, 1,226 s of it in five pin-access passes
(204 to 311 s each). ``tests/compare_wires.py`` on its input and output passed::

   compare: 10598 nets before, 10676 after
   compare: 78 added, 0 removed, 46 changed
   compare: 124 nets named, 124 of them differ, 0 named nets are unchanged
   PASS: every one of the 124 differing nets is named

``clknet_0_hclk`` is listed there as a neighbour. Not run on this output: the close stage's
GDS merge and check, its sign-off and the flat checks; the second full run
(``runs/2026-12-27-second-full-run.rst``) closes the ECO top with the change on the 1.1 top.
