Second full run on the 1.1 flow
===============================

``make signoff`` with ``RECORD=1`` was started from a clean clone of c04d162 at 06:25:43 UTC,
with an empty ``build/`` linked to a scratch folder and the default thread counts. c04d162 adds
to the first full run's flow (``runs/2026-12-27-full-run.rst``, 3fec289) the top's case
analysis on ``u_stats/scale_value[31]`` (e6a54dd), the closing stage's later rounds
(``runs/2026-12-27-closing-stage-runtime.rst``) and two spares more at the top's write-decode
site. The run ended at 11:35:06 UTC: **50 of 50 steps passed in 5 h 09 min 23 s** in one
invocation (``signoff: base eco: 50 passed, 0 failed``).

Host load: for its first 68 minutes the closing stage's trial on the first run's ECO top ran
beside it at 4 threads, and for 4 minutes a flat timing session (one thread); nothing else ran
on the host until the run ended. The load was sampled each minute (``build/signoff_run/load.txt``);
the "others" column counts tool processes of other clones and did not count the trial, which
ran from a scratch folder.

``make release-views`` and ``make release-views REVISION=eco`` then copied this run's views into
``release/base/`` and ``release/eco/``, and its ``runs/signoff.csv`` was committed with them in
01cec89, where the six ``rebuilt`` pending rows were removed. The Liberty views of every level
changed; the LEF abstracts came out equal to 1.0's.

Steps
-----

``build/signoff_run/steps.txt`` as the run wrote it (load is the one-minute load average over the
step, mean / highest)::

   step                         start    end       seconds  load        others  result
   slice_build                  06:25:43 08:05:50     6007   12.5/18.0       0  passed
   stats_build                  06:25:43 08:24:22     7119   11.2/18.0       0  passed
   top_build                    08:24:22 09:34:09     4187   10.2/15.4       0  passed
   eco_source                   08:24:22 08:24:22        0  -                -  passed
   partition_checks             08:24:22 08:27:13      171    8.7/11.0       0  passed
   partition_signoffs           08:24:22 09:21:17     3415   11.3/15.4       0  passed
   smb_slice_floorplan          08:24:22 08:24:36       14  -                -  passed
   smb_slice_eco_start_parasitics 08:24:22 08:27:46      204    8.7/11.0       0  passed
   smb_stats_eco_start_parasitics 08:24:22 08:29:27      305    8.5/11.0       0  passed
   smb_slice_scan_shift         08:24:36 08:25:16       40    5.7/5.7        0  passed
   smb_stats_floorplan          08:25:16 08:25:35       19  -                -  passed
   smb_stats_scan_shift         08:25:35 08:27:11       96   10.2/11.0       0  passed
   four_state_rtl               08:27:11 08:27:13        2  -                -  passed
   smb_slice_eco                08:29:27 09:04:11     2084   11.0/15.4       0  passed
   smb_stats_eco                08:29:27 09:05:14     2147   11.1/15.4       0  passed
   eco_partition_signoffs       09:05:14 09:56:18     3064    9.8/15.4       0  passed
   eco_partition_checks         09:05:14 09:07:27      133   13.5/14.4       0  passed
   smb_slice_eco_wires          09:05:14 09:05:19        5  -                -  passed
   smb_slice_eco_scan_shift     09:05:19 09:05:55       36   12.5/12.5       0  passed
   smb_stats_eco_wires          09:05:55 09:06:04        9  -                -  passed
   smb_stats_eco_scan_shift     09:06:04 09:07:27       83   14.4/14.4       0  passed
   smb_top_start_parasitics     09:34:09 09:35:03       54    7.1/7.1        0  passed
   smb_top_close                09:35:03 09:43:36      513    9.2/11.3       0  passed
   smb_top_close_wires          09:43:36 09:43:41        5  -                -  passed
   smb_top_views                09:43:41 09:45:40      119    6.2/7.1        0  passed
   smb_top_eco_start_parasitics 09:43:45 09:44:43       58    5.3/5.3        0  passed
   smb_top_eco                  09:44:43 10:23:22     2319   10.8/14.0       0  passed
   smb_top_signoff              09:45:40 11:02:02     4582   10.8/14.0       0  passed
   top_checks                   09:45:40 09:53:47      487   11.7/14.0       0  passed
   smb_top_floorplan            09:45:40 09:45:54       14  -                -  passed
   slvt_check_rejects           09:45:54 09:46:20       26    6.6/6.6        0  passed
   smb_top_scan_shift           09:46:20 09:52:20      360   12.5/14.0       0  passed
   scan_shift_rejects           09:52:20 09:52:57       37   12.0/12.0       0  passed
   four_state_netlist           09:52:57 09:53:45       48  -                -  passed
   four_state_rejects           09:53:45 09:53:47        2  -                -  passed
   smb_top_eco_views            10:23:22 10:25:06      104    6.3/6.5        0  passed
   smb_top_eco_signoff          10:25:06 11:26:47     3701    9.9/13.7       0  passed
   eco_top_checks               10:25:06 10:31:36      390   11.9/13.7       0  passed
   smb_top_eco_wires            10:25:06 10:25:10        4  -                -  passed
   smb_top_eco_scan_shift       10:25:10 10:30:50      340   12.2/13.7       0  passed
   four_state_eco_netlist       10:30:50 10:31:36       46   10.6/10.6       0  passed
   handoff                      11:02:02 11:02:04        2  -                -  passed
   handoff_top                  11:02:04 11:02:04        0  -                -  passed
   handoff_rejects              11:02:04 11:02:05        1  -                -  passed
   flat_timing                  11:02:05 11:07:40      335   10.0/10.9       0  passed
   flat_clock                   11:07:40 11:10:25      165    8.8/9.0        0  passed
   flat_rejects                 11:10:25 11:18:40      495    8.2/8.6        0  passed
   eco_handoff                  11:26:47 11:26:49        2  -                -  passed
   eco_flat_timing              11:26:49 11:32:30      341    3.0/3.9        0  passed
   eco_flat_clock               11:32:30 11:35:06      156    1.9/2.0        0  passed

The critical chain ran ``stats_build`` (7,119 s), ``top_build`` (4,187 s), the top's start
parasitics and close (567 s), its wire comparison, the ECO top's start parasitics and close
(2,377 s), its views (104 s), its sign-off (3,701 s) and the ECO flat checks (499 s). The top's
close took 513 s (1,189 s in the first run) and the ECO top's 2,319 s: its one region of 88 nets
over 694 x 372 gcells took 1,107 s in round 0, round 1 routed 7 nets in a window of 610 x 205
gcells in 527 s, and round 2 two nets in 31 x 16 gcells in 23 s, with no marker left.

Sign-off
--------

Every level read SIGNOFF OPEN in this run, with only ``rebuilt`` open at each level (and at the
tops ``levels``, which reads the partitions' OPEN verdicts): the committed views were 1.0's until
01cec89. Every other check passed, DRC and LVS among them. Figures from the sign-off logs:

.. list-table::
   :header-rows: 1

   * - Level
     - Checks passed
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Cell area
     - ECO figures
   * - ``smb_slice``
     - 29
     - +62.6 ps
     - +4.1 ps (estimate)
     - 2,460.5 um2
     -
   * - ``smb_stats``
     - 29
     - +67.1 ps
     - +2.1 ps
     - 4,122.1 um2
     -
   * - ``smb_top``
     - 28
     - +129.7 ps
     - +14.9 ps
     - 1,814 um2
     -
   * - ``smb_slice_eco``
     - 29
     - +62.6 ps
     - +6.0 ps
     - 2,462.0 um2
     - 13 cells added, none moved, 40 nets routed again
   * - ``smb_stats_eco``
     - 29
     - +27.3 ps
     - +5.4 ps (estimate)
     - 4,124.3 um2
     - 21 cells added, none moved, 86 nets routed again
   * - ``smb_top_eco``
     - 29
     - +128.1 ps
     - +14.8 ps
     - 1,823 um2
     - 57 cells added, none moved, 94 nets routed again; ``frozen`` passed

The partitions' figures equal the first full run's (their inputs did not change). The top's
``crossings`` and ``constrained`` checks, which failed in the first run on ``scale_value[31]``,
passed (6 of 6 and 19 of 19 items). The statistics unit's ECO revision keeps +27.3 ps of setup at
SS, on ECO 1's branch into the scale operand (+67.1 ps in the base).

The worst setup path at SS and hold path at FF in ``func`` of every level and of the flat design,
for both revisions, are in ``runs/excerpts/worst_paths_*.txt`` (``make path-excerpts`` and
``make path-excerpts REVISION=eco`` on this run's reports). The ECO statistics unit's worst
setup path runs from ``u_scale/compare_select[0]`` to ``u_scale/operand_smaller[31]``.

Flat checks
-----------

Flat timing passed in ``func`` and ``shift`` at SS, TT and FF in both revisions. ``func``: setup
+62.6 ps at SS and hold +4.9 ps (estimate) at FF in the base, +27.3 ps and +7.0 ps (estimate) in the ECO revision.
The flat clock check passed in both: ``clk`` over 14,818 register pins (14,827 in the ECO
revision) from 394.7 to 442.4 ps at SS, 47.7 ps of skew, and 49.7 ps at FF (56.2 ps at SS in the
first run). ``make flat-sta-bad`` (``flat_rejects``) passed; it did not yet hold the unclocked
register case, which 9691632 adds after c04d162.

Not run in this record
----------------------

The release run itself, ``make signoff RELEASE=1`` from a clean clone of 01cec89, was not run.
``signoff run --release`` was not run on the two tops: their ``levels`` check reads the
partitions' reports in the run's own folders, which say OPEN. ``make spare-report`` and the partitions' ``make spare-map`` were not run on this run's
placements (the partitions' inputs are the first full run's); the top's map follows.

Spare map of the top
--------------------

``make spare-map LEVEL=smb_top`` was run after the run (one thread) on its placed top
(``3_place.odb``), with ``ECO_SLICE_LEF`` naming the run's ECO slice view. All 38 cells of the
top's ECO 2 took a spare of their master: the ``hwdata[1]`` buffer the write-decode site's new
BUFx2 at 1.39 um (21.0 um in the first full run), and ``pending_next_1``'s OA21 the site's new
OA21 at 18.06 um (21.5 um), within the 20 um reach
(``runs/excerpts/spare_map_smb_top_second_full_run.txt``)::

   38 ECO cells on spares and 0 without one, no other cell added, moved or resized unless listed below

The partitions under the release bars
-------------------------------------

After 01cec89 the run's clone was brought to that commit (its views, ``runs/signoff.csv`` and
pending list; no flow file differs from c04d162) and ``signoff run LEVEL.toml --release -j 3
--out build/signoff/LEVEL_release`` was run on the run's databases for the four partitions, side
by side. Each read SIGNOFF PASS with 31 checks passed, ``rebuilt`` (4 of 4 items) and ``record``
(every figure equal to ``runs/signoff.csv``) among them::

   SIGNOFF PASS smb_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS smb_stats: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS smb_slice_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS smb_stats_eco: 31 passed; not applicable: antenna, levels, faults
