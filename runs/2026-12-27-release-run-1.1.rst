Release 1.1 run
===============

``make signoff RELEASE=1`` was started from a clean clone of 18fec83 at 12:32:07 UTC, with an
empty ``build/`` linked to a new scratch folder and the default thread counts. 18fec83 holds the
flow and RTL of c04d162 (run record "Second full run on the 1.1 flow"), the
views of both revisions and ``runs/signoff.csv`` of that run (01cec89), an empty pending list,
and later only records, the flat timing check's bad input (9691632) and ``RELEASE=1``
(5f4e0cd). ``RECORD`` was not set, so every level's ``record`` check compared its figures with
the committed ``runs/signoff.csv``.

The run ended at 17:04:16 UTC: **50 of 50 steps passed in 4 h 32 min 09 s** in one invocation
(``signoff: base eco: 50 passed, 0 failed``), and **every level of both revisions read SIGNOFF
PASS under** ``signoff run --release``, with ``rebuilt`` (the rebuilt views equal to
``release/base/`` and ``release/eco/``) and ``record`` (every figure equal to
``runs/signoff.csv``) passed at each level. Nothing else ran on the host during the run; the
"others" column of the step table counts other clones' tool processes and is 0 throughout. The
highest one-minute load, 16.9, was sampled while the top's sign-off, the ECO top's close and the
ECO partitions' sign-offs ran together (5 + 6 + 3 threads and the top's checks).

Release 1.1 is this commit, 18fec83.

Steps
-----

``build/signoff_run/steps.txt`` as the run wrote it (load is the one-minute load average over the
step, mean / highest; also in ``runs/excerpts/release_run_1.1_steps.txt``)::

   step                         start    end       seconds  load        others  result
   slice_build                  12:32:07 13:46:26     4459    9.5/13.9       0  passed
   stats_build                  12:32:07 14:08:00     5753    8.4/13.9       0  passed
   top_build                    14:08:00 15:13:02     3902    9.9/15.6       0  passed
   partition_checks             14:08:00 14:10:26      146    6.7/9.5        0  passed
   partition_signoffs           14:08:00 14:59:32     3092   11.1/15.6       0  passed
   eco_source                   14:08:00 14:08:00        0  -                -  passed
   smb_slice_floorplan          14:08:00 14:08:12       12    3.0/3.0        0  passed
   smb_slice_eco_start_parasitics 14:08:00 14:10:40      160    6.7/9.5        0  passed
   smb_stats_eco_start_parasitics 14:08:00 14:12:09      249    7.0/9.5        0  passed
   smb_slice_scan_shift         14:08:12 14:08:47       35    3.0/3.0        0  passed
   smb_stats_floorplan          14:08:47 14:09:00       13  -                -  passed
   smb_stats_scan_shift         14:09:00 14:10:24       84    8.5/9.5        0  passed
   four_state_rtl               14:10:24 14:10:26        2  -                -  passed
   smb_slice_eco                14:12:09 14:44:30     1941   10.9/15.6       0  passed
   smb_stats_eco                14:12:09 14:45:03     1974   10.9/15.6       0  passed
   eco_partition_signoffs       14:45:03 15:40:22     3319    9.8/16.9       0  passed
   eco_partition_checks         14:45:03 14:46:48      105   12.9/14.4       0  passed
   smb_slice_eco_wires          14:45:03 14:45:06        3  -                -  passed
   smb_slice_eco_scan_shift     14:45:06 14:45:38       32   11.3/11.3       0  passed
   smb_stats_eco_wires          14:45:38 14:45:45        7  -                -  passed
   smb_stats_eco_scan_shift     14:45:45 14:46:48       63   14.4/14.4       0  passed
   smb_top_start_parasitics     15:13:02 15:13:54       52    4.7/4.7        0  passed
   smb_top_close                15:13:54 15:23:10      556    8.9/11.7       0  passed
   smb_top_close_wires          15:23:10 15:23:16        6    6.3/6.3        0  passed
   smb_top_views                15:23:16 15:25:11      115    7.1/7.1        0  passed
   smb_top_eco_start_parasitics 15:23:33 15:24:39       66    7.1/7.1        0  passed
   smb_top_eco                  15:24:39 16:01:31     2212   11.2/16.9       0  passed
   smb_top_signoff              15:25:11 16:36:08     4257   11.0/16.9       0  passed
   top_checks                   15:25:11 15:33:58      527   12.1/16.9       0  passed
   smb_top_floorplan            15:25:11 15:25:23       12    6.9/6.9        0  passed
   slvt_check_rejects           15:25:23 15:25:46       23  -                -  passed
   smb_top_scan_shift           15:25:46 15:32:45      419   12.9/16.9       0  passed
   scan_shift_rejects           15:32:45 15:33:11       26  -                -  passed
   four_state_netlist           15:33:11 15:33:56       45   11.9/11.9       0  passed
   four_state_rejects           15:33:56 15:33:58        2  -                -  passed
   smb_top_eco_views            16:01:31 16:03:00       89    6.5/6.5        0  passed
   smb_top_eco_signoff          16:03:00 16:57:22     3262    9.8/13.6       0  passed
   eco_top_checks               16:03:00 16:09:43      403   10.9/13.6       0  passed
   smb_top_eco_wires            16:03:00 16:03:05        5  -                -  passed
   smb_top_eco_scan_shift       16:03:05 16:09:06      361   11.4/13.6       0  passed
   four_state_eco_netlist       16:09:06 16:09:43       37    8.4/8.4        0  passed
   handoff                      16:36:08 16:36:09        1  -                -  passed
   handoff_top                  16:36:09 16:36:10        1  -                -  passed
   handoff_rejects              16:36:10 16:36:11        1  -                -  passed
   flat_timing                  16:36:11 16:40:05      234   10.1/10.7       0  passed
   flat_clock                   16:40:05 16:42:22      137    9.1/9.2        0  passed
   flat_rejects                 16:42:22 16:52:23      601    8.2/8.6        0  passed
   eco_handoff                  16:57:22 16:57:24        2  -                -  passed
   eco_flat_timing              16:57:24 17:02:04      280    2.9/3.4        0  passed
   eco_flat_clock               17:02:04 17:04:16      132    1.7/1.8        0  passed

The critical chain ran ``stats_build`` (5,753 s), ``top_build`` (3,902 s), the top's start
parasitics, close and wire comparison (614 s), the ECO top's start parasitics and close
(2,278 s), its views (89 s), its sign-off (3,262 s) and the ECO flat checks (412 s). Against the
second full run (5 h 09 min 23 s, with a 4-thread trial beside it for its first 68 minutes) the
partitions' builds took 1,548 s (slice) and 1,366 s (statistics unit) less and the ECO top's
sign-off 439 s less; the top's close took 556 s (513 s there) and the ECO top's 2,212 s
(2,319 s).

Sign-off under the release bars
-------------------------------

Each level's verdict line, as its log ends (``runs/excerpts/release_run_1.1_signoff.txt`` holds
the ``lock``, ``rebuilt``, ``frozen``, ``drc``, ``lvs``, ``levels`` and ``record`` lines and the
figures of each)::

   SIGNOFF PASS smb_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS smb_stats: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS smb_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS smb_slice_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS smb_stats_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS smb_top_eco: 32 passed; not applicable: antenna, faults

Figures from the sign-off logs, each equal to ``runs/signoff.csv`` (``record`` passed, 15 of 15
items at the partitions and 16 of 16 at the tops):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Cell area
     - IR drop (VDD / VSS)
     - ECO figures (``frozen``)
   * - ``smb_slice``
     - +62.6 ps
     - +4.1 ps (estimate)
     - 2,460.5 um2
     - 0.36% (estimate) / 0.33% (estimate)
     -
   * - ``smb_stats``
     - +67.1 ps
     - +2.1 ps
     - 4,122.1 um2
     - 0.91% (estimate) / 0.86% (estimate)
     -
   * - ``smb_top``
     - +129.7 ps
     - +14.9 ps
     - 1,814 um2 (own cells)
     - 1.19% (estimate) / 1.17% (estimate)
     -
   * - ``smb_slice_eco``
     - +62.6 ps
     - +6.0 ps
     - 2,462.0 um2
     - 0.36% (estimate) / 0.33% (estimate)
     - 13 cells added, none removed, resized or moved, 40 nets routed again
   * - ``smb_stats_eco``
     - +27.3 ps
     - +5.4 ps (estimate)
     - 4,124.3 um2
     - 0.91% (estimate) / 0.86% (estimate)
     - 21 cells added, none removed, resized or moved, 86 nets routed again
   * - ``smb_top_eco``
     - +128.1 ps
     - +14.8 ps
     - 1,823 um2 (own cells)
     - 1.19% (estimate) / 1.17% (estimate)
     - 57 cells added, none removed, resized or moved, 94 nets routed again

DRC (3 of 3 items) and LVS (7 of 7) passed at every level. The tops' ``levels`` check (2 of 2)
read the partitions' PASS verdicts of this run. The ECO top's ``frozen`` check allowed 9 clock
tree changes under its listed exceptions.

Floorplan checks of the base (``check_floorplan.log`` of each level): utilization after routing
40.0% of 13,280.9 um2 in the slice (limit 46%) and 36.7% of 12,677.0 um2 in the statistics unit
(limit 50%); SLVT share 2.0% (351 of 17,530 logic cells), 1.8% (558 of 30,610) and 5.2% at the
top (610 of 11,639); scan chains of 600 and 601 flops in the slice, 781 in the statistics unit,
514 to 516 on ``clk`` and 93 on ``hclk`` at the top, with the 56 spare scan flops of each
partition off the chains; the top's channels 5.67 to 11.88 um.

Flat checks
-----------

Flat timing passed in ``func`` and ``shift`` at SS, TT and FF in both revisions, 0 violating
endpoints in every mode and corner:

.. list-table::
   :header-rows: 1

   * - Revision
     - ``func`` setup SS / TT / FF
     - ``func`` hold SS / TT / FF
     - ``shift`` setup SS
     - ``shift`` hold FF
   * - base
     - +62.6 / +241.8 (estimate) / +311.7 ps (estimate)
     - +21.0 (estimate) / +13.2 (estimate) / +4.9 ps (estimate)
     - +773.3 ps
     - +4.9 ps
   * - ECO
     - +27.3 / +241.0 (estimate) / +310.5 ps (estimate)
     - +21.0 (estimate) / +13.2 (estimate) / +7.0 ps (estimate)
     - +749.5 ps
     - +7.0 ps

The flat clock check passed in both revisions: ``clk`` over 14,818 register pins (14,827 in the
ECO revision) from 394.7 to 442.4 ps at SS (47.7 ps of skew against 100 ps, insertion against
600 ps) and from 261.9 to 311.6 ps at FF (49.7 ps); ``hclk`` over 93 pins (97) with 6.2 ps
(8.3 ps) of skew at SS. ``flat_rejects`` (``make flat-sta-bad``) passed, the unclocked register
case of 9691632 among its inputs.

Against the second full run
---------------------------

Every sign-off figure and the flat checks' figures equal the second full run's, which made the
committed views and ``runs/signoff.csv``: the flow repeats with the thread counts pinned. The
committed views were not written again; ``rebuilt`` compared this run's views with them and
passed at every level.

Spare cells on this run's placements
------------------------------------

After the run, ``make spare-report LEVEL=... CHECK_STAGE=3_place`` and ``make spare-map
LEVEL=...`` (the top's with ``ECO_SLICE_LEF`` naming this run's ECO slice view) were run on its
placed levels at one thread each, while CI ran on the host. All six passed:

* The spare tables hold every site at twice its 1.0 ECO's use by kind and clock: 410 spares in
  30 clusters in the slice, 440 in 32 in the statistics unit, 1,824 in 131 at the top, the
  farthest register 15.1, 15.1 and 15.4 um from a cluster centre (one, one and two beyond
  15 um). The partitions' tables equal the committed ones of the first full run (``6_final``)
  but for the utilization line of the other stage; the top's table adds the write-decode site's
  BUFx2 and OA21 rows of c04d162 (``runs/excerpts/spares_smb_top_release_1.1.txt``).
* Every 1.0 ECO cell took a spare of its master: 9 in the slice, 20 in the statistics unit and 38
  at the top, 0 without one. The partitions' maps equal the first full run's line for line, and
  the top's the second full run's.

Not run in this record
----------------------

The worst-path excerpts in ``runs/excerpts/worst_paths_*`` are of the second full run, whose
sign-off and flat figures this run repeats; they were not written again. ``make loop-report``
was not run at 1.1.
