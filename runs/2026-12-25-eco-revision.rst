ECO revision on the routed databases
====================================

Both ECOs ran as ``make eco LEVEL=... REVISION=eco`` on the third full pass's signed-off
databases: the partitions' ``6_final.odb`` of flow 8dd5f49 and the top's ``7_close.odb`` of the
closing stage of 2699201, with those runs' sign-off parasitics. Each edit script adds its cells,
and the closing stage (``flow/lib/close_eco.tcl``) repairs hold and slew within 300 changed
instances and routes only the changed nets. ``make signoff REVISIONS=eco`` started the
partitions side by side on three threads each; the later steps were run one by one after the
faults below, and every level was then signed off on its own. The machine was loaded by the
clean ``make signoff`` of the base and two trial builds.

Faults found in the closing stage
---------------------------------

Each fault was fixed on main before the level's next attempt.

.. list-table::
   :header-rows: 1

   * - Seen on
     - What happened
     - Cause
     - Fix
   * - slice, ECO 2
     - repair found 42 hold misses (up to -21.2 ps (estimate) at an SRAM address pin) and added 54
       buffers; before the edit the worst hold was +1.95 ps (estimate)
     - creating the new port dropped the parasitics of every net, so repair timed the slice on
       pin loads alone
     - sign-off's parasitics are read again after the edit scripts (7dc51ad); only the new flag
       register then missed hold (-10.6 ps), and 4 buffers went in
   * - top, ECO 2
     - hold repair stopped at its buffer limit (RSZ-0060, 301 buffers) on -2.85 ns at the new
       ``hclk`` synchronizer's scan enable
     - the input constraints list the base's registers by name, so the new register fell
       outside the crossing bounds and the scan enable multicycles
     - the level's flow constraints are read again after the edits (94bd5b9)
   * - top, ECO 2
     - the stage stopped on a Tcl error at its wired-net scan
     - the edit script's array ``flag`` met the stage's own variable of that name
     - edit scripts run in a scope of their own (52d5bb7)
   * - top, ECO 2
     - the global router took up 534 nets of the slices, and the detailed router stopped with
       DRT-0404 (``mterm nonfinite not found``)
     - the slices were built again on their new view after the router started watching, and
       the router found the old master, which has no ``nonfinite``, by name
     - ``eco/smb_top_masters.tcl`` builds the slices again right after the database is read
       and removes the old master (99542d0, afa0105)
   * - slice, ECO 2
     - sign-off's routing check found 4 M2 shorts and LVS one short at the new flag register
     - the register was placed under the M2 wires of two untouched nets; the router reported
       the shorts against the instance, and the stage counted only markers that name a changed
       net
     - a marker on a new or moved cell counts as a change, and its nets are routed again
       (ff48927)
   * - slice, ECO 2
     - sign-off's frozen check failed ``pin_order`` on ``out_data[0]``
     - the new ``nonfinite`` pin at its reserved place now precedes ``out_data[0]``, whose own
       pin is unchanged
     - ``out_data[0]`` is listed under ``[frozen] except`` with that reason (6563fd2)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``smb_stats_eco`` (ECO 1)
     - ``smb_slice_eco`` (ECO 2)
     - ``smb_top_eco`` (ECO 2)
   * - Closing stage
     - 675543c
     - ff48927
     - afa0105
   * - Cells added, moved
     - 21 (20 of the edit, 1 hold buffer), 0
     - 13 (9 of the edit, 4 hold buffers), 0
     - 70 (38 of the edit, 32 hold buffers), 0
   * - Nets listed by the stage, rerouted by sign-off's count
     - 258, 233
     - 131, 118
     - 134, not read
   * - Router rounds, markers on changed nets left
     - 2, 0
     - 4, 4
     - 3, 0
   * - Hold and setup in the session, after
     - +7.40 ps (estimate), +33.72 ps (estimate)
     - +5.31 ps (estimate), +45.60 ps (estimate)
     - +13.67 ps (estimate), +118.75 ps (estimate)
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - electrical, routing and LVS failed, the run was still going at the time of writing
   * - Setup and hold WNS, sign-off
     - +33.7 ps (estimate), +4.9 ps (estimate)
     - +45.6 ps (estimate), +5.3 ps (estimate)
     - not read
   * - Utilization, clock slew
     - 50.29%, 22.8 ps
     - 46.01%, 54.3 ps
     - not read

The statistics unit's database came from the closing stage of 675543c, before the later fixes.
A run of the stage at 94bd5b9 up to its placement gave the same 21 changed instances, and none
of its router reports holds a marker on a changed instance, so the later fixes would not have
changed it. ``make close-compare`` passed on its 258 nets, and the scan shift run flushed its
four chains on the ECO netlist.

The slice's second attempt routed the changed nets in four rounds, each growing the region as
neighbours were taken up, and once took up a net after a DRT-1231 stop on
``g_lane[0].u_lane/u_normalize_mul/product[31]$_SDFF_PP0_/D``. The stage stopped at its end,
because 4 router markers on changed nets were left. The markers of its last round that name
listed nets are metal spacing markers of clock nets, which the router holds to their
double-spacing rule and sign-off to the LEF's spacing, beside supply nets and one signal net. The written database was carried on by hand (``make close-gds``,
``make eco-chains``, ``make views``) so that sign-off could judge it. It reads SIGNOFF PASS with 29 checks, routing (5 of 5),
LVS, the frozen check and equivalence among them, so the stage's own stop is stricter than
sign-off here. Its abstract is byte for byte the first attempt's;
its Liberty views differ by up to 16% on one slow-corner figure.

The top's edit routed clean in the stage's terms, but its sign-off failed on two counts. Three
``nonfinite`` nets, which cross the die from the slices to ``u_clear_core``, reach 914 ps of
slew at SS against 320 ps, because repair ran before they had a wire and saw no load on them.
Two of the new sticky flag registers stand under untouched M2 wires, the fault that was fixed in
the slice after this top had run (one short, eight end-of-line spacing markers), and LVS
reports the same short of ``net283`` into ``u_clear_core/nonfinite_seen[2]``. Both need a new
run of the top's ECO: the stage must estimate the new nets' wires before repair, and this run
predates ff48927.

On the ECO revision's netlists the scan shift run flushed all 25 chains of the top
(``SCAN SHIFT PASS smb_top: 25 chains``, the ``hclk`` chain now 97 flops long) and the
four-state run passed (``FOUR STATE PASS (netlist, 54 s)``), both on the top as routed above.

Since 8f20f4a the closing stage repairs slew after an edit on placement estimates of every
net, and reads sign-off's parasitics again for hold repair. A run of the top's ECO 2 with it, up
to placement only, found the four unbuffered ``nonfinite`` nets (RSZ-0034) and put 17 buffers
on them, after which the estimates showed no slew miss. The same partial run on the partitions
changed their hold repair (12 changed instances instead of 13 in the slice, 20 instead of 21
in the statistics unit), so their signed-off databases above are not what the stage now writes; the next
ECO run rebuilds them. None of these were routed or signed off.

Not done: the ECO revision's flat timing and flat clock checks, and its hand-off views.
