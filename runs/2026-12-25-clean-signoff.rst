make signoff from a clean clone
===============================

The base revision was built and signed off by ``make signoff`` alone, from a fresh clone of
6e5758c whose ``build/`` pointed at an empty folder. The command line was
``NUM_CORES=6 REVISIONS=base RECORD=1 make signoff``, so every level was synthesized, placed,
routed and closed by the run itself, and ``runs/signoff.csv`` holds the figures that it
recorded. The RTL is that of 4fbf285. The machine also ran the ECO revision's builds and two
trial builds beside it, at a load of 15 to 20 on 15 cores, so the build steps took longer than
they would on an idle machine.

The run ended with 24 steps passed and 2 failed, at 5 h 2 min. Both failures are the floorplan
check's utilization limits of the partitions. Every level reads SIGNOFF PASS, and flat timing
and the flat clock check pass.

Step times
----------

The partitions were built side by side on six threads each, and the top was built on their
views while the partitions were signed off (``runs/excerpts/make_signoff_clean.txt`` holds the
whole table).

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Seconds
     - Result
   * - ``slice_build`` (synthesis to views)
     - 11:19:49
     - 5,404
     - passed
   * - ``stats_build``
     - 11:19:49
     - 7,026
     - passed
   * - ``top_build``
     - 13:16:55
     - 5,239
     - passed
   * - ``partition_signoffs`` (slice, then statistics unit)
     - 13:16:55
     - 4,665
     - passed
   * - ``smb_slice_floorplan``, ``smb_stats_floorplan``
     - 13:16:55
     - 16, 19
     - failed
   * - ``smb_top_close`` (parasitics 54 s first)
     - 14:45:08
     - 594
     - passed
   * - ``smb_top_signoff``
     - 14:55:05
     - 4,091
     - passed
   * - ``smb_top_scan_shift``
     - 14:55:05
     - 613
     - passed
   * - views, hand-off and their bad case
     - 16:03:16
     - 91
     - passed
   * - ``flat_timing``, ``flat_clock``, ``flat_rejects``
     - 16:04:47
     - 326, 162, 540
     - passed

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``smb_slice``
     - ``smb_stats``
     - ``smb_top``
   * - Verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup WNS, SS
     - +43.9 ps (estimate)
     - +28.5 ps (estimate)
     - +146.3 ps (estimate)
   * - Hold WNS, FF
     - +2.2 ps (estimate)
     - +3.1 ps (estimate)
     - +12.4 ps (estimate)
   * - Utilization after routing
     - **46.09%** (limit 46%)
     - **50.26%** (limit 50%)
     - 71.0% with the partitions
   * - Clock slew, worst register pin
     - 47.7 ps
     - 22.3 ps
     - 28.0 ps
   * - Static IR drop
     - 0.41% (estimate)
     - 0.91% (estimate)
     - 1.20% (estimate)
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean

The top's closing stage added 10 minutes, and its wire comparison passed. Flat timing met setup
by 28.5 ps (estimate) at SS and hold by 2.9 ps (estimate) at FF in ``func`` and ``shift``. The flat clock check read
370.1 to 467.5 ps at SS (97.4 ps) and 258.0 to 319.5 ps at FF (61.5 ps), against 600 ps and
100 ps. The SS window is wider than the third pass's 85.3 ps. Its earliest registers are the
top's own (370.1 ps) and its latest are in the slices (415.1 to 467.5 ps), with the statistics
unit's at 411.3 to 450.8 ps. The top's taps were not balanced again on these partitions.

The partitions miss their utilization limits by 0.09 and 0.26 points. In the statistics unit
1,330 of 1,527 hold buffers of the third pass sat on scan inputs, because the chains are
stitched by location before the clock tree and most links cross clock leaves
(``2026-12-25-stats-utilization.rst``). Stitching the chains again by leaf after the tree is on
main since 188baa5; a trial build of the statistics unit with it routed at 49.7% and signed
off, but it is not part of this run, and the slice has no such build yet.

Not checked here: the ECO revision (``REVISIONS=base``), and the release views, which are not
committed yet.
