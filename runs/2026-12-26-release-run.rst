Release 1.0 run: both revisions from a clean clone of b16c3ed
=============================================================

This record covers the run that cut release 1.0: ``make signoff`` of both revisions from a
clean clone of b16c3ed, with an empty ``build/``, so that every level of both revisions is built,
edited and signed off by one command. The run went in three parts in the same clone and build
folder: the first built and signed off the base and edited both ECO partitions, and was ended
at the close of a working session while the ECO top was being edited; the second resumed the
ECO revision from the ECO partitions' sign-off and was stopped once the ECO top's sign-off had
failed its ``rebuilt`` check; the third, after the ECO top's release views were renewed (2b1c177),
resumed from the ECO top's written database and ended with every step passed. 2b1c177 holds
the flow, RTL and scripts of b16c3ed; it differs from it only in ``release/eco/smb_top_*.lib``,
``runs/`` and the documents. Release 1.0 is 2b1c177.

The record also gives what the closing stage's new split of a net over a slew limit (f04b05a,
b16c3ed) was tested on before the run, and corrects the cause of the ECO top's slew miss given
in the run record "Top clock balanced on the extracted routed top, and the ECO revision on the
new base" (section "The slew miss"). Figures are read from the run's step files, logs and
sign-off reports.

The slew miss, found again
--------------------------

The earlier record put the ECO top's slew miss (``wire5336/A``, 328.0 ps at SS against 320 ps)
on the wire itself, since sizing the net's driver ``wire5337`` from ``BUFx6f`` up to ``BUFx12f``
left the slew at 328.0 ps. Read again on that database, the net that crossed the die was no
longer driven by ``wire5337``: the second pass's ``repair_design`` had put a ``BUFx2``
(``wire5347``) on it, and sizing ``wire5337`` could not change that net. The repairer had run
with sign-off's parasitics read, so it timed the nets that it added as bare pins.

Fixes:

* f04b05a: a pass of the closing stage without edits, whose parasitics are all extracted, no
  longer runs ``repair_design``. It reads the nets over a slew or capacitance limit from the
  timer's violator report (an unread line of that report is an error) and splits each with one
  buffer, ``CLOSE_REPEATER`` (``BUFx6f_ASAP7_75t_L``), which drives the loads beyond it. The moved
  cell ``u_issue/_0999_`` under the ECO top's ``[frozen] except`` and the pending row
  ``smb_top_eco:electrical`` were taken out, as the repair that had resized and moved that cell
  no longer runs.
* b16c3ed: the nonfinite wire of the ECO top runs about 220 um and goes 50 um east around a
  slice. A buffer half way between the pins stood on the slice and was legalised next to its
  load, where the driver's net still reached 383 ps. The buffer now stands half way along the
  routed wire (the wire's segments are read from the database and the shortest path from the
  driver to the farthest load is taken), and drives the loads beyond that point.

Test of the fix, before the run: a third pass (``ECO_FROM=top_again``) on the old ECO top's
final database, at b16c3ed, split the 220.0 um net with one ``BUFx6f`` at (262.23, 174.71) um,
legalised at (265.19, 174.69) um; the pass then read 0 slew and 0 capacitance violations, hold
+15.37 ps (estimate) and setup +160.12 ps (estimate), with one instance added, two nets routed again and no routing
marker. The sign-off of that test database passed ``electrical`` (13 of 13) and ``rebuilt``, and
failed ``frozen`` on ``u_issue/_0999_`` alone, the cell that the old second pass had moved; its
DRC result was not read before the machine of that session was stopped. That database was a
test only: the run below builds the ECO top again from the base.

Set-up
------

* Clone of b16c3ed with an empty ``build/`` (a link to a new folder under ``/var/cache``),
  started at 08:11 UTC with ``RECORD=1 make signoff`` (``NUM_CORES`` 7, ``ECO_CORES`` 4, the
  defaults): both revisions, the ECO revision in a lane of its own. For its first 26 minutes the
  CI command ran beside it on the same machine (``.ci/run`` with an empty ``HOME`` in another
  clean clone of b16c3ed: 18 checks passed).
* ``signoff run --release`` was run on this run's databases in the same clone, each with its own
  ``--out``, beside the run.

Steps of the first part (``build/signoff_run``, from the step files)
---------------------------------------------------------------------

Read at 13:41 UTC, while the ECO lane went on; a step without a time file had not ended then.
The ECO top's closing stage was still running at 14:30, when the part was ended, so it has no
time file, and the ECO partitions' sign-offs have none either::

   step                         start    end       seconds  result
   slice_build                  08:11:32 09:44:51     5599  passed
   stats_build                  08:11:32 10:07:33     6961  passed
   top_build                    10:07:33 11:28:25     4852  passed
   smb_slice_floorplan          10:07:33 10:07:45       12  passed
   eco_source                   10:07:33 10:07:33        0  passed
   smb_slice_scan_shift         10:07:33 10:08:19       46  passed
   smb_stats_floorplan          10:07:33 10:07:47       14  passed
   smb_stats_scan_shift         10:07:33 10:09:11       98  passed
   partition_signoffs           10:07:33 11:18:11     4238  passed
   four_state_rtl               10:07:33 10:07:35        2  passed
   smb_slice_eco_start_parasitics 10:07:33 10:10:54      201  passed
   smb_stats_eco_start_parasitics 10:07:33 10:13:06      333  passed
   smb_slice_eco                10:13:06 13:34:01    12055  passed
   smb_stats_eco                10:13:06 12:00:22     6436  passed
   smb_top_start_parasitics     11:28:25 11:29:24       59  passed
   smb_top_close                11:29:24 11:57:55     1711  passed
   smb_top_close_wires          11:57:55 11:58:01        6  passed
   smb_top_views                11:58:01 12:00:06      125  passed
   smb_top_signoff              12:00:06 13:20:00     4794  passed
   smb_top_floorplan            12:00:06 12:00:22       16  passed
   slvt_check_rejects           12:00:06 12:00:36       30  passed
   smb_top_scan_shift           12:00:06 12:07:41      455  passed
   scan_shift_rejects           12:00:06 12:00:44       38  passed
   four_state_netlist           12:00:06 12:01:12       66  passed
   four_state_rejects           12:00:06 12:00:08        2  passed
   handoff                      13:20:00 13:20:01        1  passed
   handoff_top                  13:20:01 13:20:02        1  passed
   handoff_rejects              13:20:02 13:20:03        1  passed
   flat_timing                  13:20:03 13:26:07      364  passed
   flat_clock                   13:26:07 13:29:02      175  passed
   flat_rejects                 13:29:02 13:36:50      468  passed
   eco_partition_signoffs       -        -               -  no time file
   smb_slice_eco_wires          13:34:01 13:34:07        6  passed
   smb_slice_eco_scan_shift     13:34:01 13:34:48       47  passed
   smb_stats_eco_wires          13:34:01 13:34:12       11  passed
   smb_stats_eco_scan_shift     13:34:01 13:35:26       85  passed
   smb_top_eco_start_parasitics 13:34:01 13:35:35       94  passed
   smb_top_eco                  -        -               -  no time file

Every step that ended passed. The base's lane ended with ``flat_rejects`` at 13:36. The ECO
partitions' wire comparisons (every differing net named) and scan shift runs passed. The ECO
lane's later steps (the ECO top's views and sign-off, its wire comparison, hand-off and flat
checks) are not in the list until they start.

Base revision
-------------

Both partitions and the top were built again from the clean clone, and every figure that
their sign-off recorded equals the earlier runs of record: the partitions' rows of
``runs/signoff.csv`` were written again unchanged, and the top's closing stage read the same
clock balance (6 delay stages taken out, 2 put in), 27 changed instances, 46 nets routed again,
hold -0.76 ps (estimate) before and +14.87 ps (estimate) after, setup +161.65 ps (estimate), as at 7904eb5. The top's row of
``runs/signoff.csv`` had been left from the top closed at 945ae82 (setup +165.0 ps (estimate), hold
+14.2 ps (estimate)); this run wrote the clock-balanced top's figures in its place.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``smb_slice``
     - ``smb_stats``
     - ``smb_top``
   * - Sign-off (``--record``)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Setup WNS (SS), hold WNS (FF)
     - +42.8 ps (estimate), +3.0 ps (estimate)
     - +22.1 ps (estimate), +1.0 ps (estimate)
     - +163.7 ps (estimate), +12.4 ps (estimate)
   * - Cell area, routed wire length
     - 3,208.2 um2, 98,813 um
     - 5,773.7 um2, 158,553 um
     - 1,588.2 um2 (own cells), 186,006 um
   * - Static IR drop, DRC
     - 0.41% (estimate), 0
     - 0.91% (estimate), 0
     - 1.20% (estimate), 0
   * - Build time
     - 5,599 s
     - 6,961 s
     - 4,852 s, then 1,711 s closing

The builds took longer than in the run with the chains stitched by clock leaf (4,452 s and
5,703 s for the partitions, 3,883 s for the top), on the same flow and on another machine of
the same kind. The CI run shared the machine for the first 26 minutes; the cause of the rest
was not measured.

Flat checks on this run's levels: flat timing PASS in ``func`` and ``shift`` at SS, TT and FF
(``func`` setup +22.1 ps (estimate) at SS, hold +1.0 ps (estimate) at FF; ``shift`` setup +591.0 ps at SS); flat clock
PASS, 396.0 to 449.9 ps at SS (53.9 ps of skew) and 262.6 to 311.0 ps at FF (48.4 ps), as in the
run record of 7904eb5. The base's hand-off collection and its reject test passed, and so did the
scan shift runs of all three levels, the four-state runs of the RTL and of the closed netlist,
and the floorplan checks with their reject tests.

Release runs of the base
------------------------

``signoff run LEVEL.toml --release -j N --out build/signoff/LEVEL_release`` on the databases of
this run, in the same clone, while the run went on:

* ``smb_slice``: SIGNOFF PASS, 31 checks, ``rebuilt`` (the committed release views equal the
  rebuilt ones) and ``record`` (15 figures) among them; started at 10:48.
* ``smb_stats``: SIGNOFF PASS, 31 checks, ``rebuilt`` and ``record`` among them; started at
  11:38.
* ``smb_top``: SIGNOFF PASS, 31 checks, ``rebuilt`` and ``record`` among them; started at 12:23,
  ended at 14:27 (its DRC deck ran 207 windows beside the run's other steps).

ECO revision, first part
------------------------

The ECO lane started when the base's partitions were routed (10:07). Its steps so far:

* ``eco_source`` and the extraction of both base partitions for the ECO passed.
* ``smb_stats_eco`` (ECO 1) passed in 6,436 s: 24 changed instances, 92 nets routed again, no
  marker left on a changed net, hold +5.36 ps (estimate) and setup +22.05 ps (estimate) after the stage, as in the
  earlier record. Of that time, the region routes took 4,389 s and their pin access 1,087 s (two
  rounds, at four threads).
* ``smb_slice_eco`` (ECO 2) passed in 12,055 s (10:13 to 13:34): 13 changed instances, no
  marker left on a changed net, hold +5.27 ps (estimate) and setup +42.78 ps (estimate) after the stage, as in the
  earlier record. It routed one region four times: rounds 0 to 2, 38 to 40 nets in a region of
  48 x 19 to 55 x 23 um, took 1,627 to 1,660 s of routing and 273 to 345 s of pin access each at
  four threads, and each iteration of the router took 8 to 10 minutes over that region; the
  net4252 spacing marker to VDD (3 nm on M3) came back in rounds 1 and 2, so round 3 ran the
  last round's 10 passes, in 5,331 s, and left no marker on a changed net. The earlier record's
  closing stage ran the same edit at six threads.
* The ECO top's closing stage started at 13:36 (after 94 s of extraction of the base top), and
  the ECO partitions' sign-offs beside it, one after the other.
* ``smb_slice_eco``: SIGNOFF PASS, 30 checks (``--record``), at 14:00: setup +42.8 ps (estimate) at SS,
  hold +5.3 ps (estimate) at FF, DRC 0, ``frozen`` passed. Its row of ``runs/signoff.csv`` had been left from
  the ECO on the third pass's base, renewed then only in its wire length (cell area 3,262.0 um2,
  setup +45.6 ps (estimate)); this run wrote the figures of the ECO on the current base (cell area 3,209.7
  um2, setup +42.8 ps (estimate), hold +5.3 ps (estimate)), as the earlier record's sign-off had read them.

When the first part was ended at 14:30 the ECO top's closing stage was in its second region
round and the statistics unit's ECO sign-off was running; neither result was kept.

Second part: the ECO revision from its partitions' sign-off (b16c3ed)
----------------------------------------------------------------------

``RECORD=1 REVISIONS=eco ECO_FROM=signoff SIGNOFF_OUT=build/signoff_run_eco NUM_CORES=7
ECO_CORES=8 make signoff`` in the same clone at b16c3ed, started at 14:46 UTC on the databases
of the first part. With the base finished, the ECO top took eight threads in place of four::

   step                         start    end       seconds  result
   eco_partition_signoffs       14:46:11 15:43:23     3432  passed
   smb_slice_eco_wires          14:46:11 14:46:17        6  passed
   smb_slice_eco_scan_shift     14:46:11 14:46:52       41  passed
   smb_stats_eco_wires          14:46:11 14:46:21       10  passed
   smb_stats_eco_scan_shift     14:46:11 14:47:44       93  passed
   smb_top_eco_start_parasitics 14:46:11 14:47:09       58  passed
   smb_top_eco                  14:47:09 15:48:50     3701  passed
   smb_top_eco_views            15:48:50 15:50:51      121  passed
   smb_top_eco_signoff          -        -               -  no time file
   smb_top_eco_wires            15:50:51 15:50:57        6  passed
   smb_top_eco_scan_shift       15:50:51 15:57:13      382  passed
   four_state_eco_netlist       15:50:51 15:51:58       67  passed

* ``smb_slice_eco``: SIGNOFF PASS, 30 checks, the figures of the first part's sign-off (setup
  +42.8 ps (estimate), hold +5.3 ps (estimate), cell area 3,209.7 um2); ``smb_stats_eco``: SIGNOFF PASS, 30 checks,
  setup +22.1 ps (estimate) at SS, hold +5.4 ps (estimate) at FF, cell area 5,776.1 um2, wire length 158,734 um. The
  statistics unit's ECO row of ``runs/signoff.csv`` had been left from the ECO on an earlier
  base (setup +33.7 ps (estimate), cell area 5,848.5 um2); this run wrote its current figures.
* The ECO top's closing stage (3,701 s at eight threads). First pass: 60 changed instances, 91
  nets to route in three regions, the third over most of the die (697 x 372 gcells, 1,253 s,
  then a second round of 1,588 s after 13 markers on changed nets in the first); 100 nets
  routed again, no marker left on a changed net, hold +15.48 ps (estimate), setup +160.29 ps (estimate), and one slew
  violation on its own extraction, ``wire5336/A`` at 347.6 ps against 320 ps, as in the earlier
  record. Second pass, on that extraction: ``net5329`` was split by ``close_repeater5347``
  (``BUFx6f_ASAP7_75t_L``) at (261.98, 187.95) um, 118.2 um along its 236.0 um routed wire; two
  nets routed again in one region round (171 s), no marker on a changed net; after it 0 slew and
  0 capacitance violations, hold +15.37 ps (estimate), setup +160.03 ps (estimate). The wire comparison named all 101
  differing nets.
* The ECO top's sign-off was stopped at 16:36, in its DRC, once its ``rebuilt`` check had
  failed: the committed ``release/eco/smb_top_fast.lib`` and ``smb_top_typical.lib`` had been
  copied from the ECO top of the earlier second pass, and ``scan_in[14]``'s hold constraint
  read -65.40 ps against -66.13 ps at FF and -73.68 ps against -74.44 ps at TT, 1.1% apart
  against 1%; the LEF and the slow view passed. Every check that had ended besides it passed,
  LVS among them. ``make release-views REVISION=eco`` then copied the views of this part:
  the partitions' views were byte for byte the committed ones, and the top's three Liberty
  views were committed again (2b1c177), with the statistics unit's renewed row of
  ``runs/signoff.csv``. The clone was moved to 2b1c177.

The ECO top's views in ``release/eco/`` had been copied when its closing stage still had the
earlier second pass (475a6d2), and no sign-off had read them against a top that b16c3ed's
stage built until this part.

Third part: the ECO top's sign-off and the revision's checks (2b1c177)
-----------------------------------------------------------------------

``RECORD=1 REVISIONS=eco ECO_FROM=top_written SIGNOFF_OUT=build/signoff_run_eco2 NUM_CORES=7
ECO_CORES=8 make signoff`` in the same clone at 2b1c177, started at 16:37 UTC on the ECO top
that the second part had closed::

   step                         start    end       seconds  result
   smb_top_eco_written          16:37:45 16:38:42       57  passed
   smb_top_eco_views            16:38:42 16:38:42        0  passed
   smb_top_eco_signoff          16:38:42 17:47:13     4111  passed
   smb_top_eco_wires            16:38:42 16:38:48        6  passed
   smb_top_eco_scan_shift       16:38:42 16:45:27      405  passed
   four_state_eco_netlist       16:38:42 16:39:41       59  passed
   eco_handoff                  17:47:13 17:47:14        1  passed
   eco_flat_timing              17:47:14 17:53:03      349  passed
   eco_flat_clock               17:53:03 17:56:13      190  passed

   signoff: eco: 9 passed, 0 failed

* ``smb_top_eco_written`` merged the GDS again from the closed database, traced the chains and
  passed the stage's own check. ``smb_top_eco_views`` had nothing to do: the views of the
  second part were newer than the database, which had not changed.
* ``smb_top_eco``: **SIGNOFF PASS**, 31 checks (``--record``): setup +162.9 ps (estimate) at SS, hold +13.4 ps (estimate)
  at FF, electrical 13 of 13 (no slew miss), ``rebuilt`` 4 of 4, ``frozen`` 7 of 7 (61 cells
  added, none removed, resized or moved; 101 nets routed again), DRC 0 (258 rules, 207 of the
  die's 1,035 windows), LVS clean, IR drop 1.20% (estimate), port-register skew 21.8 ps at SS. Its row of
  ``runs/signoff.csv`` was written again (cell area 1,597.5 um2, setup +162.9 ps (estimate), wire length
  187,847 um).
* ECO revision flat timing: PASS in ``func`` and ``shift`` at SS, TT and FF; ``func`` setup
  +22.1 ps (estimate) at SS, hold +5.3 ps (estimate) at FF; ``shift`` setup +569.3 ps at SS. Flat clock: PASS, 396.0
  to 449.9 ps at SS (53.9 ps of skew) and 262.6 to 311.1 ps at FF (48.5 ps).
* The ECO top's wire comparison (101 nets, every one named), scan shift run and four-state run
  of the ECO netlists passed, and ``make handoff REVISION=eco`` collected the three levels.

Release runs of the ECO revision
--------------------------------

``signoff run LEVEL.toml --release -j N --out build/signoff/LEVEL_release`` in the same clone:

* ``smb_slice_eco``: SIGNOFF PASS, 31 checks, ``rebuilt`` and ``record`` among them; started at
  16:08 at b16c3ed with the ``runs/signoff.csv`` that 2b1c177 commits.
* ``smb_stats_eco``: SIGNOFF PASS, 31 checks, ``rebuilt`` and ``record`` among them; the same.
* ``smb_top_eco``: SIGNOFF PASS, 32 checks, ``rebuilt`` (4 of 4), ``record`` (16 figures, against
  the rows that the third part wrote) and DRC (0, 5,274 s at ``-j 5``) among them; started at
  16:39 at 2b1c177, beside the third part's own sign-off of the same database.

The max-select loop on the release run's statistics units (``make loop-report LEVEL=smb_stats``
in the same clone, sign-off's parasitics at SS): loop slack +401.7 ps before ECO 1 and +395.2 ps
after it, worst path into the loop registers +259.6 and +253.5 ps; ECO 1's 20 logic gates stand
0.4 to 5.7 um from the loop's cells, its four hold buffers 14 to 53 um. Excerpt:
``runs/excerpts/release_loop_report.txt``.

Step times of the whole run
---------------------------

From a clean clone to the last step, the run's steps took 5 h 25 min for the base (08:11 to
13:36, partitions side by side), and the ECO revision's lane 3 h 21 min for the slice's
closing stage in the first part, 1 h 2 min for the ECO top's closing stage in the second, and
1 h 18 min for the ECO top's sign-off, hand-off and flat checks in the third. The ECO partitions'
sign-offs ran twice (the first part's were ended with it), and so did the ECO top's closing
stage (the first part's at four threads was ended in its second region round).

Open after this run
-------------------

* One ``make signoff`` from a clean clone does not end within a working session at this pace,
  so release 1.0 was run in three parts, as above. From the step times, one uninterrupted run
  would take about 7 h 45 min: the slice's ECO closing stage ends 5 h 23 min after the start,
  and the ECO top's closing stage, sign-off and flat checks take about 2 h 20 min after it. The slice's ECO closing stage is most of the ECO lane: each router pass over its
  48 x 21 um region takes 8 to 10 minutes at four threads; the first took 35 processor-minutes
  (``7_close.log``), against 96 for the first pass over the whole slice in its build
  (``5_2_route.log``, seven threads), though the region is under a tenth of the slice's area. Each round
  reads 106 to 109 spacing markers of the clock nets' non-default rule in the region, which the
  base's own route did not report (the closing stage puts them down to wires written back
  without their tapers), and the router's passes work on them with the changed nets (175
  violations after the first pass of round 0); whether that is what takes the time was not
  measured here. It was measured later (run record Closing stage runtime): the rule made the
  router's set-up of each worker take most of every pass, and the stage now lifts it for the
  route.
* The rebuilt slices' supply pins in the ECO top are plain pins, not special ones
  (``eco/smb_top_masters.tcl``); the ECO top's grid, IR and LVS checks pass on it.

Excerpts: ``runs/excerpts/release_run_steps.txt`` (first part: step times and flat checks),
``runs/excerpts/release_run_eco_steps.txt`` (second and third parts: step times, closing stage,
sign-off summaries and flat checks), ``runs/excerpts/release_run_signoff.txt`` (the sign-off
verdicts) and ``runs/excerpts/release_loop_report.txt``.
