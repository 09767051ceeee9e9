Closing ECO on the routed top
=============================

The closing stage (``make close``, ``flow/lib/close_eco.tcl``) ran on a copy of the top of the
second full pass (``6_final.odb`` of flow 365c942, with the partitions' views of that pass and
sign-off's SPEF for SS and FF). It ran on four threads, on a machine that two other builds kept
at a load of 17 to 22 on 15 cores, so the times below are slower than on an idle machine.

Cause and fix
-------------

Sign-off left the top open on hold at FF (-4.4 ps on 28 ``u_stage`` ``g_entry[3]`` endpoints)
and on clock slew at TT (186.8 ps on 10 register clock pins against 60). The slow pins hang on
four leaf nets whose buffers stand 80 to 130 um from them, three in ``u_issue``'s launch branch
and one in the register tree. The stage gave the far sinks of each such leaf a copy of the leaf
buffer (BUFx12f in SLVT) at their centre, fed from the leaf net, and then repaired hold with
a 5 ps margin. Repair added 59 hold buffers, all but one in ``u_stage``::

   Closing: clknet_5_16_0_clonenet_1_u_issue/launch_clock gives 4 far sinks to clkbuf_close_1
   [INFO RSZ-0032] Inserted 59 hold buffers.
   Closing: 63 changed instances

The first attempt at this stage routed the whole die in every pass of the detailed router.
Here the changed nets are grouped into regions, the die and the global routing grid shrink to
each region with a margin of three gcells, and only that region's nets keep their guides. The
router's passes end after the third, in which it routes only nets without wires, so untouched
wires are left as they are. One marker between a new hold buffer's net and ``u_stage/_0521_``
sent that net back to the router with its region, after which no marker named a changed net.
A copy of every untouched wire is put back after the route, because the router writes the 49
clock nets with a non-default rule back without their TAPER flags, though with the same shapes
(the rule widens spacing only). Every other untouched wire kept its number of elements, and all
11,211 copies went back.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``6_final.odb``)
     - After (``7_close.odb``)
   * - Hold WNS at FF, sign-off
     - -4.4 ps, 28 endpoints
     - +5.0 ps (estimate), 0 endpoints
   * - Hold WNS, in the session (SPEF read back)
     - -4.40 ps, 28 endpoints
     - +4.96 ps (estimate), 0 endpoints
   * - Clock-pin slew at TT, sign-off
     - 186.8 ps, 10 pins over 60 ps
     - 52.0 ps, 0 pins over
   * - Clock-pin slew at SS, in the session
     - 190.2 ps, 10 pins over 60 ps
     - 0 pins over 60 ps
   * - Setup WNS at SS, sign-off
     - +164.8 ps (estimate)
     - +165.3 ps (estimate)
   * - Port-register skew at SS, sign-off
     - 94.8 ps
     - 94.3 ps
   * - Changed instances (bound 300)
     - not applicable
     - 63 added, none moved or resized
   * - Nets routed again
     - not applicable
     - 127 listed (63 new, 63 with new pins, 1 neighbour)
   * - Router markers in the routed regions
     - not read
     - 0 on changed nets, 27 on untouched nets only

Before-figures in the session come from sign-off's SPEF read onto the input database. The
after-figures in the session come from the flow's extraction of the closed database, written
to SPEF and read back. Sign-off's figures come from ``signoff run --only timing,clocks`` on each
database (on ``7_close.odb`` with a copy of the configuration whose files name the closed
database and GDS, three cores, 326 s); its run on ``7_close.odb`` failed only on port skew (open on the pending list) and on
the two pending rows for hold and clock slew, under which nothing fails any more.

Each region's route, with pin access over the whole design, took:

.. list-table::
   :header-rows: 1

   * - Region
     - Nets
     - Window (gcells)
     - Pin access
     - Route
   * - 0
     - 2
     - 239 x 9
     - 151 s
     - 165 s
   * - 1
     - 6
     - 297 x 32
     - 167 s
     - 199 s
   * - 2
     - 12
     - 131 x 29
     - 177 s
     - 86 s
   * - 3, first round
     - 106
     - 18 x 127
     - 158 s
     - 215 s
   * - 3, second round
     - 107
     - 21 x 133
     - 162 s
     - 237 s

Load, reports, repair, placement and global routing took 64 s together, fill, writing and the
after report 32 s, and the whole stage 1,813 s (30 minutes), with another 65 s for the GDS
merge. A window of nearly the whole die (699 x 372 gcells) had done 10% of its first pass
in 143 s on the same machine, about 24 minutes a pass.

``make close-compare`` wrote both databases as DEF and compared the wiring of every net::

   compare: 11309 nets before, 11372 after
   compare: 63 added, 0 removed, 64 changed

   compare: 127 nets named, 127 of them differ, 0 named nets are unchanged
   PASS: every one of the 127 differing nets is named

The closed database of an earlier run of the stage, before the wire copies were added, failed
the comparison on the 49 nets with a non-default rule (differing only in TAPER flags),
which is how the router's rewrite was found. ``make close-compare-bad`` takes the wire off one
unlisted net of the closed database (``_0_``), and the comparison fails on it::

   compare: not named: _0_
   FAIL: 1 nets differ that the list does not name

Not run or not checked
----------------------

* sign-off's DRC, LVS, antenna and routing checks on ``7_close.odb`` and ``7_close.gds``. The
  27 router markers on untouched nets stand where the router reads the input database back,
  as the first attempt found on the statistics unit. Whether the kit's deck sees them was not
  checked.
* The statistics unit as a test bed, and any edit script in ``ECO_TCL``.
* The port-register skew, which needs the clock balance stage.
