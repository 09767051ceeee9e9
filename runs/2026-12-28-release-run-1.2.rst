Release 1.2 run
===============

``make signoff RELEASE=1`` was started from a clean clone of 3876475 at 09:44:39 UTC, with an
empty ``build/`` linked to a new scratch folder and the default thread counts. 3876475 holds the
RTL and flow of the full run on the 1.2 changes (run record "Full run on the 1.2 changes"), the
views of both revisions and ``runs/signoff.csv`` of that run, an empty pending list, and later
only documents. ``RECORD`` was not set, so every level's ``record`` check compared its figures
with the committed ``runs/signoff.csv``.

The run ended at 14:48:34 UTC: **53 of 53 steps passed in 5 h 03 min 55 s** in one invocation
(``signoff: base eco: 53 passed, 0 failed``), and **every level of both revisions read SIGNOFF
PASS under** ``signoff run --release``, with ``rebuilt`` (the rebuilt views equal to
``release/base/`` and ``release/eco/``) and ``record`` (every figure equal to
``runs/signoff.csv``) passed at each level. The "others" column counts other clones' tool
processes: one sample at the start counted one, a short Python edit in another clone, and every
later sample counted none. The highest one-minute load, 15.4, was sampled while the top's build,
the partitions' sign-offs and the ECO partitions' closes ran together.

Release 1.2 is this commit, 3876475.

Steps
-----

``build/signoff_run/steps.txt`` as the run wrote it (load is the one-minute load average over the
step, mean / highest; also in ``runs/excerpts/release_run_1.2_steps.txt``)::

   step                         start    end       seconds  load        others  result
   slice_build                  09:44:39 11:00:24     4545    9.6/14.0       1  passed
   stats_build                  09:44:39 11:30:01     6322    8.3/14.0       1  passed
   top_build                    11:30:01 12:36:28     3987   10.6/15.4       0  passed
   partition_checks             11:30:01 11:33:05      184    8.0/9.8        0  passed
   partition_signoffs           11:30:01 12:25:11     3310   11.5/15.4       0  passed
   eco_source                   11:30:01 11:30:01        0  -                -  passed
   smb_slice_floorplan          11:30:01 11:30:14       13  -                -  passed
   smb_slice_eco_start_parasitics 11:30:01 11:33:13      192    8.0/9.8        0  passed
   smb_stats_eco_start_parasitics 11:30:01 11:34:39      278    8.0/9.8        0  passed
   smb_slice_scan_shift         11:30:14 11:30:58       44    5.1/5.1        0  passed
   smb_stats_floorplan          11:30:58 11:31:21       23  -                -  passed
   smb_stats_scan_shift         11:31:21 11:33:03      102    9.5/9.8        0  passed
   four_state_rtl               11:33:03 11:33:05        2  -                -  passed
   smb_slice_eco                11:34:39 12:13:34     2335   11.3/15.4       0  passed
   smb_stats_eco                11:34:39 12:16:19     2500   11.3/15.4       0  passed
   eco_partition_signoffs       12:16:19 13:06:14     2995   10.2/14.4       0  passed
   eco_partition_checks         12:16:19 12:17:56       97   13.6/14.4       0  passed
   smb_slice_eco_wires          12:16:19 12:16:24        5  -                -  passed
   smb_slice_eco_scan_shift     12:16:24 12:16:50       26   12.7/12.7       0  passed
   smb_stats_eco_wires          12:16:50 12:16:57        7  -                -  passed
   smb_stats_eco_scan_shift     12:16:57 12:17:56       59   14.4/14.4       0  passed
   smb_top_start_parasitics     12:36:28 12:37:23       55    4.4/4.4        0  passed
   smb_top_close                12:37:23 12:51:00      817   10.4/12.2       0  passed
   smb_top_close_wires          12:51:00 12:51:04        4  -                -  passed
   smb_top_views                12:51:04 12:52:59      115    7.1/7.6        0  passed
   smb_top_eco_start_parasitics 12:51:20 12:52:14       54    6.5/6.5        0  passed
   smb_top_eco                  12:52:14 13:35:18     2584   11.0/14.4       0  passed
   smb_top_signoff              12:52:59 14:09:42     4603   10.8/15.1       0  passed
   top_checks                   12:52:59 13:00:02      423   12.5/14.4       0  passed
   smb_top_floorplan            12:52:59 12:53:11       12  -                -  passed
   slvt_check_rejects           12:53:11 12:53:32       21  -                -  passed
   smb_top_scan_shift           12:53:32 12:59:02      330   12.6/14.4       0  passed
   scan_shift_rejects           12:59:02 12:59:26       24  -                -  passed
   four_state_netlist           12:59:26 13:00:01       35   12.3/12.3       0  passed
   four_state_rejects           13:00:01 13:00:02        1  -                -  passed
   smb_top_eco_views            13:35:18 13:37:25      127    6.5/6.6        0  passed
   smb_top_eco_signoff          13:37:25 14:40:06     3761    9.4/15.1       0  passed
   eco_top_checks               13:37:25 13:43:24      359   11.8/15.1       0  passed
   smb_top_eco_wires            13:37:25 13:37:29        4  -                -  passed
   smb_top_eco_scan_shift       13:37:29 13:42:44      315   12.3/15.1       0  passed
   four_state_eco_netlist       13:42:44 13:43:24       40    9.2/9.2        0  passed
   handoff                      14:09:42 14:09:43        1  -                -  passed
   handoff_top                  14:09:43 14:09:44        1  -                -  passed
   handoff_rejects              14:09:44 14:09:45        1  -                -  passed
   flat_timing                  14:09:45 14:14:23      278    9.9/10.5       0  passed
   flat_clock                   14:14:23 14:16:53      150    8.9/9.0        0  passed
   view_clock                   14:16:53 14:16:54        1  -                -  passed
   view_rejects                 14:16:54 14:16:54        0  -                -  passed
   flat_rejects                 14:16:54 14:29:41      767    8.1/8.4        0  passed
   eco_handoff                  14:40:06 14:40:08        2  -                -  passed
   eco_flat_timing              14:40:08 14:46:07      359    2.9/3.8        0  passed
   eco_flat_clock               14:46:07 14:48:34      147    1.7/1.9        0  passed
   eco_view_clock               14:48:34 14:48:34        0  -                -  passed

The critical chain ran ``stats_build`` (6,322 s), ``top_build`` (3,987 s), the top's start
parasitics, close and wire comparison (876 s), the ECO top's start parasitics and close
(2,638 s), its views (127 s), its sign-off (3,761 s) and the ECO flat checks (506 s). Against
the release 1.1 run (4 h 32 min 09 s, 50 steps) the statistics unit's build took 569 s more, the
top's close 261 s more and the ECO top's sign-off 499 s more; the three steps added since 1.1 are
``view_clock``, ``view_rejects`` and ``eco_view_clock``.

Sign-off under the release bars
-------------------------------

Each level's verdict line, as its log ends (``runs/excerpts/release_run_1.2_signoff.txt`` holds
the ``lock``, ``rebuilt``, ``frozen``, ``ir``, ``drc``, ``lvs``, ``levels`` and ``record`` lines
and the figures of each)::

   SIGNOFF PASS smb_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS smb_stats: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS smb_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS smb_slice_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS smb_stats_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS smb_top_eco: 32 passed; not applicable: antenna, faults

Figures from the sign-off logs and reports, each equal to ``runs/signoff.csv`` (``record``
passed, 15 of 15 items at the partitions and 16 of 16 at the tops):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS (SS)
     - Hold WNS (FF)
     - Cell area
     - IR drop (VDD / VSS)
   * - ``smb_slice``
     - +55.9 ps
     - +2.0 ps (estimate)
     - 2,470.9 um2
     - 0.36% / 0.34% (estimates)
   * - ``smb_stats``
     - +86.3 ps
     - +1.6 ps (estimate)
     - 4,126.7 um2
     - 0.91% / 0.86% (estimates)
   * - ``smb_top``
     - +146.7 ps
     - +14.8 ps
     - 1,799.5 um2 (own cells)
     - 1.19% / 1.18% (estimates)
   * - ``smb_slice_eco``
     - +55.9 ps
     - +5.2 ps (estimate)
     - 2,472.3 um2
     - 0.36% / 0.34% (estimates)
   * - ``smb_stats_eco``
     - +53.2 ps
     - +5.2 ps
     - 4,128.9 um2
     - 0.91% / 0.86% (estimates)
   * - ``smb_top_eco``
     - +146.8 ps
     - +15.5 ps
     - 1,809 um2 (own cells)
     - 1.19% / 1.18% (estimates)

Flat checks
-----------

From the logs of ``flat_timing``, ``flat_clock``, ``view_clock`` and their ECO twins:

* Flat timing, ``func``: setup +55.9 ps at SS and hold +2.7 ps at FF (ECO revision +53.2 ps and
  +5.2 ps); ``shift`` hold +2.7 ps at FF (+5.2 ps). ``FLAT TIMING PASS`` in both revisions.
* Flat clock from the ``clk`` port: 394.0 to 438.7 ps at SS (skew 44.7 ps) and 257.1 to 308.0 ps
  at FF (50.9 ps; ECO revision 50.8 ps), 14,818 sinks (14,827 in the ECO revision). ``FLAT CLOCK
  PASS`` in both revisions.
* ``VIEW CLOCK PASS`` in both revisions: the top's views within 3.1 ps of the flat check.

Every figure above equals that of the full run on the 1.2 changes.
