First full run on the 1.1 flow
==============================

``make signoff`` with ``RECORD=1`` was started from a clean clone of 3fec289 at 00:17 UTC, with
an empty ``build/`` linked to a scratch folder and the default thread counts. 3fec289 holds every
1.1 change to the RTL, synthesis, spare cells, closing stage and thread counts; later commits
add report targets, the store walk bench and records, and change no layout. The host was not
idle: until about 01:50 other builds and experiments of this release ran beside it (the closing
stage's runs at four threads, trial placements, CI at lowered priority), so the partitions'
build times below are longer than on an idle host. ``build/signoff_run/load.txt`` sampled the
load once a minute.

The run had not ended when this record was written; the steps below are those that had ended.

Steps
-----

Load is the one-minute load average over the step, mean and highest, and "others" the most tool
processes of other sessions seen in one sample.

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Seconds
     - Load, mean / highest
     - Others
     - Result
   * - ``slice_build``
     - 6
     - 5,827
     - 14.4 / 19.9
     - 8
     - passed
   * - ``stats_build``
     - 8
     - 7,383
     - 12.2 / 19.9
     - 8
     - passed
   * - ``partition_checks`` (floorplan check and scan shift of both, four-state RTL)
     - 1
     - 196
     - 6.9 / 9.9
     - 0
     - passed
   * - ``smb_slice_eco_start_parasitics``, ``smb_stats_eco_start_parasitics``
     - 2 each
     - 215, 339
     - 6.9 / 9.9
     - 0
     - passed
   * - ``smb_slice_eco`` (closing stage, chains, views)
     - 2
     - 3,031
     - 11.2 / 15.1
     - 1
     - passed
   * - ``smb_stats_eco``
     - 2
     - 2,934
     - 11.2 / 15.1
     - 1
     - passed
   * - ``eco_partition_checks`` (wire comparison and scan shift of both)
     - 1
     - 161
     - 13.6 / 15.1
     - 0
     - passed
   * - ``top_build``
     - 7
     - 5,165
     - 10.3 / 16.0
     - 1
     - passed
   * - ``partition_signoffs`` (both partitions, one after the other)
     - 3
     - 4,370
     - 11.3 / 16.0
     - 1
     - passed
   * - ``smb_top_start_parasitics``
     - 9
     - 68
     - 5.9 / 7.3
     - 1
     - passed
   * - ``smb_top_close`` (closing stage with the clock balance)
     - 9
     - 1,189
     - 10.0 / 11.8
     - 0
     - passed
   * - ``smb_top_close_wires``, ``smb_top_views``
     - 1, 9
     - 6, 133
     - 6.0 / 7.2
     - 0
     - passed
   * - ``smb_top_eco_start_parasitics``
     - 6
     - 62
     - 4.8 / 4.8
     - 0
     - passed
   * - ``eco_partition_signoffs`` (both ECO partitions, one after the other)
     - 3
     - 3,887
     - 9.8 / 16.0
     - 1
     - passed
   * - ``smb_top_signoff``
     - 5
     - 5,750
     - 11.9 / 17.1
     - 8
     - FAILED (crossings, constrained)
   * - ``top_checks``
     - 1
     - 486
     - 11.8 / 14.0
     - 0
     - passed

Partitions
----------

Both partitions read SIGNOFF OPEN, with 29 checks passed and only ``rebuilt`` open: the committed
release views are 1.0's, as ``signoff/pending`` states, and differ from the views of the new
netlists. Every other check passed, DRC and LVS among them. ``RECORD=1`` wrote the run's figures
to the clone's ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``smb_slice`` 1.0
     - ``smb_slice`` 1.1
     - ``smb_stats`` 1.0
     - ``smb_stats`` 1.1
   * - Setup WNS (SS)
     - +42.8 ps (estimate)
     - +62.6 ps
     - +22.1 ps (estimate)
     - +67.1 ps
   * - Hold WNS (FF)
     - +3.0 ps (estimate)
     - +4.1 ps (estimate)
     - +1.0 ps (estimate)
     - +2.1 ps
   * - Cell area (sign-off)
     - 3,208.2 um2
     - 2,460.5 um2
     - 5,773.7 um2
     - 4,122.1 um2
   * - Utilization after routing (limit)
     - 45.6% (46%)
     - 40.0%
     - 49.7% (50%)
     - 36.7%
   * - Static IR drop (limit 1.5%)
     - 0.41% (estimate)
     - 0.36% (estimate)
     - 0.91% (estimate)
     - 0.91% (estimate)
   * - Synthesized cells
     - 18,979
     - 15,085
     - 39,029
     - 29,620
   * - Clock skew, latency at SS
     - not read
     - 24.7 ps, 169.5 ps
     - not read
     - 42.4 ps, 200.3 ps

``make cell-report`` on the routed databases: the slice holds 18,886 cells (2,500.1 um2, no tie
cell, 410 spares of 50.5 um2) against 25,271 (3,247.8 um2, 2,720 tie cells) at 1.0, and the
statistics unit 32,627 (4,180.9 um2, 132 tie cells, 440 spares of 53.6 um2) against 47,563
(5,832.5 um2, 6,436 tie cells). Every spare kept its place and its ties through the clock tree
and routing (``make spare-report`` on ``6_final``, ``runs/excerpts/spares_LEVEL.txt``). One
register of each partition lies 15.1 um from a cluster centre.

ECO partitions
--------------

The closing stage edited both routed partitions with the 1.0 ECO scripts, unchanged, at two
threads each. Every region route ended without a marker, and each stage timed its result on its
own extraction:

.. code-block:: text

   smb_slice: Closing: after hold 6.19 ps on 0 endpoints, setup 62.57 ps, 0 slew and 0 capacitance violations
   smb_stats: Closing: after hold 6.82 ps on 0 endpoints, setup 27.29 ps, 0 slew and 0 capacitance violations

The 1.0 run took 12,055 s for the slice's ECO at four threads on a loaded host, and the 1.0
check on an idle host 3,833 s; this run took 3,031 s at two threads on a loaded one. The wire
comparison (``make close-compare``) and the scan shift run passed on both.

The ECO slice reads SIGNOFF OPEN with 29 checks passed and only ``rebuilt`` open: setup +62.6 ps,
hold +6.0 ps, 13 cells added and none moved, removed or resized, 40 nets routed again, DRC 0,
``frozen`` passed. The ECO statistics unit's sign-off had not ended.

Top
---

The top was built on the partitions' new views and closed by the closing stage with the clock
balance at nine threads in 1,189 s. It timed its result on its own extraction::

   Closing: after hold 12.12 ps on 0 endpoints, setup 124.50 ps, 0 slew and 0 capacitance violations

Its region routes took 12 to 153 s each after 82 to 112 s of pin access, against 58 to 242 s
after about 100 s in the 1.0 run's close (1,711 s in all on a loaded host). The wire comparison
passed, and the top's views were written.

The top's sign-off failed two checks on one signal:

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 566 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_stats.scale_value[31] (asynchronous) to u_broadcast.near_value[31] (clk).
   FAIL  constrained  17 of 19 items passed, 910 s
           fail endpoints/func: 1 endpoints are unconstrained: u_broadcast/near_value[31]$_DFF_P_/D
           fail endpoints/shift: 1 endpoints are unconstrained: u_broadcast/near_value[31]$_DFF_P_/D

The cause is the flat synthesis of the statistics unit. The scale is never negative, so with the
exp unit inside its unit synthesis ties ``scale_value[31]`` low and removes its register
(structure lists it under ``[[allow]]`` at that level). The partition's timing view then has no
arc to that pin, and at the top the broadcast register that takes it has an unclocked input,
which sign-off reads as an asynchronous crossing and an unconstrained endpoint. At 1.0 the exp
unit's kept boundary hid the constant, and the pin was a register output. The trial placements
ran the partitions' structure and equivalence checks only, and no top check, so they did not
show it.

The top's constraints now hold ``u_stats/scale_value[31]`` at 0 by case analysis in both modes
(e6a54dd). ``signoff run signoff/smb_top.toml --only crossings,constrained,sdc,exceptions`` on this
run's top database with those constraints passed all four (6, 19, 21 and 3 items). The change is
to the top's constraints, which its flow reads too, so the top and the ECO top must be built
again with it; the partitions are not affected.

The top's sign-off (5,750 s at ``-j`` 5, most of it DRC) read SIGNOFF FAIL with 26 checks passed,
failed ``crossings`` and ``constrained`` as above, and ``rebuilt`` and ``levels`` open (the
partitions read OPEN). DRC found 0 violations and LVS passed. Its own paths: setup WNS +121.6 ps (estimate)
at SS (+163.7 ps (estimate) at 1.0), hold WNS +11.4 ps (estimate) at FF (+12.4 ps (estimate)), static IR drop 1.19% (estimate) (1.20% (estimate)). The
worst paths are in ``runs/excerpts/worst_paths_LEVEL.txt`` for all three levels. The top's own
checks (floorplan, scan shift, four-state netlist run and their bad-input twins) passed, and the
hand-off collection passed.

ECO top
-------

The ECO top's closing stage started at 04:18 UTC at six threads. Its edits and repair took under
a minute, and the changed nets fell into three regions. Two were small (2 nets in 19.0 x 15.4 um,
30 nets in 9.7 x 49.6 um, each routed in a few minutes), but the third held 87 nets over
395.0 x 214.4 um, nearly the whole die, because the new ``nonfinite`` nets run from the four
slices to the error-clear block. Each router pass over it took about 21 to 24 minutes:

.. code-block:: text

   Closing: region 2 holds 87 nets in 395.0 x 214.4 um
   Closing: step route_2_0                    1260 s
   Closing: region 2 round 0, 10 markers on changed nets, 0 on untouched nets only, 0 of non-default spacing only, 2 to recheck
   Closing: step route_2_1                    1429 s
   Closing: region 2 round 1, 1 markers on changed nets, 0 on untouched nets only, 0 of non-default spacing only, 0 to recheck

No marker of the non-default rule appeared, so the time here is the region's size, not the cause
fixed in the closing stage. Its fourth round was running when the run was stopped. This stage is on the
critical chain of ``make signoff``; splitting such a region along the nets' routes is the next
step for the runtime target.

Not run or not ended
--------------------

The run was stopped at 06:01 UTC, 5 h 44 min after its start, in the ECO top's closing stage
(region 2, its fourth round, after 1 h 43 min in the stage), and with it the flat checks'
bad-input runs. The ECO top's close, views, sign-off and checks, its hand-off and the ECO
revision's flat checks were not run to the end. The ECO statistics unit reads SIGNOFF OPEN with only ``rebuilt`` open.

Flat checks
-----------

The flat clock check passed: 382.4 to 438.7 ps from the ``clk`` port at SS over 14,818 clock
pins (skew 56.2 ps against 100 ps; 1.0: 396.0 to 449.9 ps, 53.9 ps), and 254.2 to 309.1 ps at FF
(54.9 ps; 1.0: 48.4 ps), with the spare flops' tied clock pins left out.

The flat timing check failed in every session on its own ``check_setup``, though every slack was
positive::

   Warning: There are 544 unclocked register/latch pins.
   FAIL: check_setup reports missing constraints
   RESULT func SS setup worst 62.6 ps, TNS 0.0 ps, 0 violating endpoints
   RESULT func FF hold worst 4.9 ps, TNS 0.0 ps, 0 violating endpoints

The 544 pins are the tied clock pins of the spare flops of every partition copy and the top.
The spare-cell stage had left them out of the flat clock check but not of this one. The check now
lists the unclocked pins on their own, allows only ``spare_*/CLK`` among them, and fails on any
other. Run again on this run's databases (``tests/run_flat_sta.sh timing`` of a later commit,
its own output folder), it passed in all six sessions: ``func`` setup +62.6 ps at SS (1.0: +22.1
ps (estimate)) and hold +4.9 ps (estimate) at FF (1.0: +1.0 ps (estimate)), ``shift`` setup +774.9 ps at SS. The filter has not
yet been shown to fail on an unclocked register that is not a spare. By then the run had
taken 4 h 03 min, against the 5 h 30 min that a release run of both revisions must fit; the partitions' builds ran
on a host loaded by other work, and the top's build (5,165 s) shared the host with the ECO lane
and the partitions' sign-offs, as the schedule intends.
