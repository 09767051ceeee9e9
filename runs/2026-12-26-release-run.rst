Release 1.0 run: both revisions from a clean clone of b16c3ed
=============================================================

This record covers the run meant to cut release 1.0: ``make signoff`` of both revisions from a
clean clone of b16c3ed, with an empty ``build/``, so that every level of both revisions is built,
edited and signed off by one command at one commit. It also records what the closing stage's
new split of a net over a slew limit (f04b05a, b16c3ed) was tested on before the run, and
corrects the cause of the ECO top's slew miss given in the run record "Top clock balanced on the
extracted routed top, and the ECO revision on the new base" (section "The slew miss"). Figures
are read from the run's step files, logs and sign-off reports.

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
+15.37 ps and setup +160.12 ps, with one instance added, two nets routed again and no routing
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

Steps (``build/signoff_run``, from the step files)
---------------------------------------------------

Read at 13:41 UTC, while the ECO lane went on; a step without a time file had not ended::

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
hold -0.76 ps before and +14.87 ps after, setup +161.65 ps, as at 7904eb5. The top's row of
``runs/signoff.csv`` had been left from the top closed at 945ae82 (setup +165.0 ps, hold
+14.2 ps); this run wrote the clock-balanced top's figures in its place.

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
     - +42.8 ps, +3.0 ps
     - +22.1 ps, +1.0 ps
     - +163.7 ps, +12.4 ps
   * - Cell area, routed wire length
     - 3,208.2 um2, 98,813 um
     - 5,773.7 um2, 158,553 um
     - 1,588.2 um2 (own cells), 186,006 um
   * - Static IR drop, DRC
     - 0.41%, 0
     - 0.91%, 0
     - 1.20%, 0
   * - Build time
     - 5,599 s
     - 6,961 s
     - 4,852 s, then 1,711 s closing

The builds took longer than in the run with the chains stitched by clock leaf (4,452 s and
5,703 s for the partitions, 3,883 s for the top), on the same flow and on another machine of
the same kind. The CI run shared the machine for the first 26 minutes; the cause of the rest
was not measured.

Flat checks on this run's levels: flat timing PASS in ``func`` and ``shift`` at SS, TT and FF
(``func`` setup +22.1 ps at SS, hold +1.0 ps at FF; ``shift`` setup +591.0 ps at SS); flat clock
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

ECO revision
------------

The ECO lane started when the base's partitions were routed (10:07). Its steps so far:

* ``eco_source`` and the extraction of both base partitions for the ECO passed.
* ``smb_stats_eco`` (ECO 1) passed in 6,436 s: 24 changed instances, 92 nets routed again, no
  marker left on a changed net, hold +5.36 ps and setup +22.05 ps after the stage, as in the
  earlier record. Of that time, the region routes took 4,389 s and their pin access 1,087 s (two
  rounds, at four threads).
* ``smb_slice_eco`` (ECO 2) passed in 12,055 s (10:13 to 13:34): 13 changed instances, no
  marker left on a changed net, hold +5.27 ps and setup +42.78 ps after the stage, as in the
  earlier record. It routed one region four times: rounds 0 to 2, 38 to 40 nets in a region of
  48 x 19 to 55 x 23 um, took 1,627 to 1,660 s of routing and 273 to 345 s of pin access each at
  four threads, and each iteration of the router took 8 to 10 minutes over that region; the
  net4252 spacing marker to VDD (3 nm on M3) came back in rounds 1 and 2, so round 3 ran the
  last round's 10 passes, in 5,331 s, and left no marker on a changed net. The earlier record's
  closing stage ran the same edit at six threads.
* The ECO top's closing stage started at 13:36 (after 94 s of extraction of the base top), and
  the ECO partitions' sign-offs beside it, one after the other.
* ``smb_slice_eco``: SIGNOFF PASS, 30 checks (``--record``), at 14:00: setup +42.8 ps at SS,
  hold +5.3 ps at FF, DRC 0, ``frozen`` passed. Its row of ``runs/signoff.csv`` had been left from
  the ECO on the third pass's base, renewed then only in its wire length (cell area 3,262.0 um2,
  setup +45.6 ps); this run wrote the figures of the ECO on the current base (cell area 3,209.7
  um2, setup +42.8 ps, hold +5.3 ps), as the earlier record's sign-off had read them.

The ECO top's sign-off, which waits for both, and the ECO revision's flat checks could not be
reached in the working session; so the ECO top has not been signed off at b16c3ed.

Open after this run
-------------------

* Release 1.0 is not cut. The ECO revision's lane of ``make signoff`` from a clean clone is
  still to be run to its end. From this run's step times it needs five to six hours after the
  base's partitions are routed: 3 h 21 min for the slice's closing stage, then the ECO
  partitions' sign-offs one after the other (the base's took 4,238 s) and the ECO top's closing
  stage and sign-off (the base top's took 1,711 s and 4,794 s).
* The ECO top's sign-off at b16c3ed, with the closing stage's split of the net over the slew
  limit; tested only on the earlier database (above).
* The rebuilt slices' supply pins in the ECO top are plain pins, not special ones
  (``eco/smb_top_masters.tcl``).

Excerpts: ``runs/excerpts/release_run_steps.txt`` (step times and flat checks) and
``runs/excerpts/release_run_signoff.txt`` (the sign-off verdicts of this run). The CI command
(``.ci/run``, empty ``HOME``) passed again, 18 checks, on a clean clone of 298beac, which adds
this record's files to b16c3ed.
