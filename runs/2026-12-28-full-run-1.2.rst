Full run on the 1.2 changes
===========================

The 1.2 changes were laid out and signed off once, both revisions, from a clean clone of ae0c7b6
(the RTL repairs of ``din_ready``, ``stat_ready`` and the ``ROWS`` hold, and the SRAMs' derated
setup and hold checks) with ``make signoff RECORD=1``, an empty ``build/`` on a scratch folder
and the default thread counts. The run did not finish in one invocation. Two faults stopped the
tops, both in files that only the tops read, and the clone was brought forward to the commit
that mended each, with the remaining steps run in the order of ``tests/run_signoff.sh``. The
partitions' builds, views and checks are those of ae0c7b6 and were not repeated.

How the run went
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Time (UTC)
     - Commit
     - Event
   * - 01:19:55
     - ae0c7b6
     - ``make signoff RECORD=1`` started. Slice built in 3,824 s and statistics unit in 5,274 s,
       both with their views.
   * - 03:09
     - 1a21aa4
     - Clone brought forward to the view writing that measures the top's clock tree paths
       (4ea7669) before the top's views. The partitions' views, written again by the new
       script from their routed databases in a scratch folder, were byte-identical to the run's.
   * - 03:45
     - ae0c7b6
     - The top's closing stage stopped at its clock balance: ``can't read "srams"``. The balance
       puts the top's derates back by evaluating each ``set_timing_derate`` line of
       ``constraints/smb_top_func.sdc`` alone, and the new SRAM derates used a variable set on
       another line. The run was stopped.
   * - 03:51:50
     - 7994d26
     - The SRAM derates stand one command a line. Closing stage, close-compare, views and the
       top's checks run again from the top's routed database of the run.
   * - 04:03
     - 3fe0ce6
     - The base top's views committed to ``release/base/`` before its sign-off, so that
       ``rebuilt`` compares them. The ECO top's edit stopped: the repaired ``smb_ahb_regs``
       synthesizes to another read structure, and ``u_ahb_regs/_367_`` is now an inverter.
   * - 04:10:35
     - 86f9c49
     - Top ECO 2 edit written for the new netlist (41 cells). Its closing stage left one short on
       M2 at the new AO21 in the top row beside the AHB pins after four route rounds.
   * - 04:52:55
     - 9b064aa
     - The four new gates kept ten rows below the core's top edge; the ECO top closed again.
   * - 05:26
     - 64553e3
     - The base top's sign-off (``--record``, started 04:13) read SIGNOFF FAIL on ``levels`` alone:
       ``smb_stats`` "no run of its own has judged this GDS". Its run under ``--release`` wrote
       its report at 04:11:07, as the top's run started. ``levels`` alone then passed
       (``--only levels``), and a whole sign-off of the top without ``--record`` was started in
       a folder of its own, so that the flat steps could read the first run's parasitics.

Steps
-----

Times of the steps that ran after the partitions (``build/signoff_run*/``). The partitions'
steps and the load samples are in the first invocation's ``steps.txt``, which the stop left
without its summary.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
     - Seconds
     - Result
   * - ``slice_build``
     - 01:19:55
     - 02:23:39
     - 3,824
     - passed
   * - ``stats_build``
     - 01:19:55
     - 02:47:49
     - 5,274
     - passed
   * - ``top_build``
     - 02:47:49
     - 03:45:11
     - 3,442
     - passed
   * - ``partition_checks`` (floorplan and scan shift of both partitions, four-state RTL)
     - 02:47:49
     - 02:49:33
     - 104
     - passed
   * - ``smb_slice_eco``, ``smb_stats_eco`` (ECO close and views)
     - 02:50:55
     - 03:23:23
     - 1,756 and 1,948
     - passed
   * - ``eco_partition_checks``
     - 03:23:23
     - 03:25:25
     - 122
     - passed
   * - ``smb_top_close`` (7994d26)
     - 03:51:50
     - 04:01:49
     - 599
     - passed
   * - ``smb_top_views``
     - 04:01:53
     - 04:03:31
     - 98
     - passed
   * - ``top_checks`` (floorplan, SLVT reject, scan shift, four-state netlist and rejects)
     - 04:03:32
     - 04:09:35
     - 363
     - passed
   * - ``eco_partition_signoffs`` (``--record``, ``-j`` 2)
     - 04:10:35
     - 05:27:48
     - 4,633
     - passed
   * - ``smb_top_eco`` (9b064aa)
     - 04:52:55
     - 05:27:52
     - 2,097
     - passed
   * - ``smb_top_eco_views``
     - 05:27:52
     - 05:29:55
     - 123
     - passed
   * - ``flat_timing``
     - 05:24:38
     - 05:29:15
     - 277
     - passed
   * - ``flat_clock``
     - 05:29:15
     - 05:31:36
     - 141
     - passed
   * - ``view_clock``
     - 05:31:36
     - 05:31:37
     - 1
     - passed
   * - ``view_rejects``, ``flat_rejects``
     - 05:31:37
     - 05:40:52
     - 555
     - passed
   * - ``eco_top_checks`` (wires, scan shift, four-state netlist)
     - 05:29:56
     - 05:35:08
     - 312
     - passed
   * - ``smb_top_eco_signoff`` (``--record``, ``-j`` 8)
     - 05:35:08
     - 06:32:11
     - 3,423
     - passed

The partitions' sign-offs of the first invocation (``--record``, started 02:47:49) read FAIL on
``rebuilt`` alone, since the committed views were still 1.1's. Once this run's views were
committed (1af339e, d7a2897), the base partitions were signed off again under ``--release``
(03:36 to 04:11) and the ECO partitions with ``--record`` above.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - IR drop (VDD)
     - Release 1.1
   * - ``smb_slice``
     - PASS under ``--release``, 31 checks
     - +55.9 ps
     - +2.0 ps (estimate)
     - 0.36% (estimate)
     - +62.6 / +4.1 ps
   * - ``smb_stats``
     - PASS under ``--release``, 31 checks
     - +86.3 ps
     - +1.6 ps (estimate)
     - 0.91% (estimate)
     - +67.1 / +2.1 ps
   * - ``smb_top``
     - PASS, 30 checks (third run, ``--record``)
     - +146.7 ps
     - +14.8 ps
     - 1.19% (estimate)
     - +129.7 / +14.9 ps
   * - ``smb_slice_eco``
     - PASS, 30 checks (``record`` not applicable under ``--record``)
     - +55.9 ps
     - +5.2 ps (estimate)
     - 0.36% (estimate)
     - +62.6 / +6.0 ps
   * - ``smb_stats_eco``
     - PASS, 30 checks
     - +53.2 ps
     - +5.2 ps
     - 0.91% (estimate)
     - +27.3 / +5.4 ps
   * - ``smb_top_eco``
     - PASS, 31 checks
     - +146.8 ps
     - +15.5 ps
     - 1.19% (estimate)
     - +128.1 / +14.8 ps

The slice's worst hold path ends at ``u_banks/g_bank[3].u_sram/u_ram`` ``addr_in[4]`` and the
statistics unit's at ``u_queue/u_words/u_regfile`` ``wdata_in[52]``, each with the SRAM's hold
time at 55 ps, the typical view's 50 ps derated by 10%. The flow's hold repair met the derated
checks without any change to the flow: the slice's tree stage inserted 1,796 hold buffers. The
statistics unit's ECO revision gained 25.9 ps of setup on ECO 1's branch
(``u_scale/compare_state`` to ``u_scale/operand_smaller[31]``, +53.2 ps against +27.3 ps).

The base top took three sign-off runs. The first (``--record``, 04:13 to 05:25) failed
``levels``, and with the statistics unit's report unread it also left that unit's 16.33 mW out of
the top's power, recording 112.29 mW. The second, a whole run without ``--record`` (05:26 to
06:45, ``--out build/signoff/smb_top_pass``), passed ``levels`` and every other check but
``record``, whose power item read ``128.61, recorded as 112.29 (within 2.25)``. The third
(``--record``, ``-j`` 12, 06:46 to 07:30) read SIGNOFF PASS with 30 checks and recorded
128.61 mW, the figure in ``runs/signoff.csv``. The ECO top, signed off after its partitions' runs
had ended, recorded 128.63 mW.

Flat timing and clock
---------------------

Base revision, ``make flat-sta`` on this run's sign-off netlists and parasitics::

   RESULT func SS setup worst 55.9 ps, TNS 0.0 ps, 0 violating endpoints
   RESULT func FF hold worst 2.7 ps, TNS 0.0 ps, 0 violating endpoints
   RESULT shift SS setup worst 812.1 ps, TNS 0.0 ps, 0 violating endpoints
   RESULT SS    clk   all        14818    394.0    438.7    419.3     44.7
   RESULT FF    clk   all        14818    257.1    308.0    284.9     50.9

The flat hold figure, +2.7 ps (estimate), ends at ``u_slice0/u_banks/g_bank[3].u_sram/u_ram``.
In the ECO revision flat timing passed in both modes at every corner, with ``func`` setup
+53.2 ps at SS on ECO 1's branch and hold +5.2 ps at FF (``u_stats/u_scale/select_sum[11]`` to
a scan input of ``u_stats/u_queue``), and the flat clock read 394.0 to 438.7 ps at SS (44.7 ps
of skew) and 257.1 to 308.0 ps at FF (50.8 ps). The ECO top's views came within the same
differences of its flat check as the base's (``clk`` +0.1 to +0.7 ps, ``hclk`` +2.4 to
+3.1 ps), and ``view_clock`` passed for both revisions.

The top's views against the flat clock check (``make view-clock-check``), base revision::

   corner clock path      view      flat difference
   SS     clk   min      366.9     366.7      +0.2
   SS     clk   max      427.8     427.7      +0.1
   SS     hclk  min       49.4      47.0      +2.4
   SS     hclk  max       60.9      58.1      +2.8
   FF     clk   min      244.2     243.6      +0.6
   FF     clk   max      302.6     301.9      +0.7
   FF     hclk  min       33.2      30.3      +2.9
   FF     hclk  max       44.5      41.4      +3.1
   VIEW CLOCK PASS

The 1.1 views gave ``clk`` 215.5 to 221.0 ps at SS and 246.3 to 161.2 ps at FF. The flat
figures here count from the port's first cells, without the ``BUFx4_ASAP7_75t_R`` that the
constraints put on the port, which the flat check's own range (394.0 to 438.7 ps) includes.

``make loop-report LEVEL=smb_stats``, run after the run on its databases, read the max-select
loop at +268.2 ps before and +261.7 ps after ECO 1 at SS, and +53.2 ps for the worst path
through the ECO's 21 cells (``runs/excerpts/loop_report_1.2.txt``).

Top ECO 2 on the repaired netlist
---------------------------------

The 1.1 edit found the read path of error bit 1 by the names that synthesis gave the gates of
``u_ahb_regs``. With the repaired ``ROWS`` hold, the module synthesizes to 263 cells against
246, and the read of ``hrdata[1]`` is now ``AND2(read, AO22(rows term, status term))``. The edit
adds the error word's term as bit 0's is formed, ``AND4(haddr[2], haddr[3], !haddr[4], flag)``
gated by ``!_414_`` (the upper address bits and the read), and ORs it in at the register's D with
an AO21. The status view of a pending clear moves to ``_400_/A2``. Sign-off's equivalence check
passed on the edited database before routing (``--only equiv`` on ``make eco-edit``'s output,
a configuration copy in ``build/``). The first closing pass left one short on M2 between
``u_ahb_regs/_025_`` and ``read_error`` at (55.63, 220.97), beside the AO21 in the top row under
the AHB pins. With the four gates ten rows lower, the stage closed with no routing violation,
its second pass mending two slew violations.

``make spare-report`` on this run's placements passed at every level: the slice's and the
statistics unit's tables equal release 1.1's, and the top's differs by one grid scan flop on
``clk`` in place of ``hclk`` (``runs/excerpts/spares_smb_top_1.2.txt``).
``make spare-map LEVEL=smb_top REVISION=eco`` on this run's placed top maps 39 of the edit's 41
cells onto spares::

   FAIL: u_ahb_regs/read_error_gate: no free INV LVT spare within 20.0 um of (28.57, 221.00), nearest spare_grid_122_1 at 22.8 um
   FAIL: u_ahb_regs/read_word_1_gate: no free AO21 LVT spare left, 0 free before the edit

Not run or open
---------------

* The run is not one invocation of ``make signoff``: two faults stopped the tops, and the
  remaining steps ran by hand in the script's order. ``make signoff RELEASE=1`` from a clean
  clone is still to run before release 1.2 is named.
* The top's ECO 2 is two spares short of a metal-only edit (above).
