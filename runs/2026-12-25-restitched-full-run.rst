Full run with the chains stitched by clock leaf, both revisions
================================================================

This run rebuilt every level with ``make signoff`` from a clean clone, to put the scan chains
stitched by clock leaf (``flow/lib/scan_restitch.tcl``) into builds of record, and to build the
ECO revision on that base in the same run. It found three faults of the closing stage and one
miss of the flat clock check; each is described below with what was changed. The figures in
this record are read from the run's logs and sign-off reports.

Set-up
------

* Clone of df1c364 with an empty ``build/`` (a link to a new folder under ``/var/cache``), started
  at 17:57 UTC with ``NUM_CORES=7 ECO_CORES=4 RECORD=1 make signoff``: both revisions, the
  ECO revision in a lane of its own beside the base's top (1516ff9).
* At 20:21, while the ECO partitions' closing stages ran, 3f04314 (recheck markers) was pulled
  into the clone; the base's top closing stage, which started at 20:38, read it. The partitions'
  builds and the base's sign-offs do not read the closing stage.
* At 20:37 the ECO lane was stopped, since its closing stages had started before 3f04314, and
  started again as a run of its own at a5132f4 (``REVISIONS=eco AWAIT_BASE=build/signoff_run
  SIGNOFF_OUT=build/signoff_run_eco ECO_CORES=5``). At 21:50 that run was stopped after the
  slice's closing stage had failed (see "ECO partitions").
* At 21:56 the ECO revision started again at 945ae82 (``REVISIONS=eco ECO_CORES=4
  AWAIT_BASE=build/signoff_run2 SIGNOFF_OUT=build/signoff_run_eco2``), its top waiting for the
  base's top below.
* At 21:57, once the base's lane had ended, the base was run again from the top's closing stage
  at 945ae82 (``BASE_FROM=close REVISIONS=base SIGNOFF_OUT=build/signoff_run2``).

Base revision, first pass (``build/signoff_run/steps.txt``)
-------------------------------------------------------------

::

   step                         start    end       seconds  result
   slice_build                  17:57:33 19:11:45     4452  passed
   stats_build                  17:57:33 19:32:36     5703  passed
   top_build                    19:32:36 20:37:19     3883  passed
   smb_slice_floorplan          19:32:36 19:32:51       15  passed
   smb_slice_scan_shift         19:32:36 19:33:24       48  passed
   smb_stats_floorplan          19:32:36 19:32:52       16  passed
   smb_stats_scan_shift         19:32:36 19:34:30      114  passed
   partition_signoffs           19:32:36 20:33:21     3645  passed
   four_state_rtl               19:32:36 19:32:39        3  passed
   smb_top_start_parasitics     20:37:19 20:38:01       42  passed
   smb_top_close                20:38:01 20:47:38      577  passed
   smb_top_close_wires          20:47:38 20:47:41        3  passed
   smb_top_signoff              20:47:41 21:42:35     3294  FAILED (exit 1)
   smb_top_floorplan            20:47:41 20:47:58       17  passed
   slvt_check_rejects           20:47:41 20:48:16       35  passed
   smb_top_scan_shift           20:47:41 20:56:37      536  passed
   scan_shift_rejects           20:47:41 20:48:24       43  passed
   four_state_netlist           20:47:41 20:48:42       61  passed
   four_state_rejects           20:47:41 20:47:43        2  passed
   smb_top_views                21:42:35 21:43:58       83  passed
   handoff                      21:43:58 21:43:59        1  passed
   handoff_top                  21:43:59 21:43:59        0  passed
   handoff_rejects              21:43:59 21:44:00        1  passed
   flat_timing                  21:44:00 21:48:27      267  passed
   flat_clock                   21:48:27 21:50:43      136  FAILED (exit 1)
   flat_rejects                 21:50:43 21:57:09      386  passed

The same table lists the ECO lane's first steps (``eco_source`` and the two extractions passed;
``smb_slice_eco`` and ``smb_stats_eco`` have no time file, since that lane was stopped).

Partitions
~~~~~~~~~~

Both partitions are builds of record with the chains stitched by clock leaf, and both pass their
utilization limits after routing, which closes the floorplan check's open item:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``smb_slice``
     - ``smb_stats``
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - Setup WNS (SS), hold WNS (FF)
     - +42.8 ps (estimate), +3.0 ps (estimate)
     - +22.1 ps (estimate), +1.0 ps (estimate)
   * - Cell area, routed wire length
     - 3,208.2 um2, 98,813 um
     - 5,773.7 um2, 158,550 um
   * - Utilization after routing (floorplan check)
     - 0.456 (limit 0.46)
     - 0.497 (limit 0.50)
   * - SLVT share
     - 1.6%
     - 1.3%
   * - Build time (seven threads each, side by side)
     - 4,452 s
     - 5,703 s

The figures equal those of the two trial builds (``2026-12-25-slice-utilization.rst``,
``2026-12-25-stats-utilization.rst``), as the flow of both partitions is the same.

Top: hold at the input ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off failed one check, slack, at FF in both modes::

   fail hold/func/FF: -0.001567 ns (at least 0), din_data[166] to u_issue/port_data[166]$_DFF_P_/D;
        3 of 5019 endpoints miss, by 0.003548 ns in all

Setup was +165.0 ps (estimate) and every other check passed. The closing stage had reported hold +15.02 ps (estimate)
after its repair, and its worst paths at FF did not include these endpoints.

Cause: the constraints count each port budget from the register whose clock arrival is nearest
the clock's mean (``at_mean_arrival``). The closing stage read the flow's written constraints
(``6_final.sdc``), which name the register that the flow picked on the tree's estimates,
``u_core_status/idle$_SDFF_PP0_/CLK``. Sign-off picks it again on the extracted layout and chose
``u_issue/beat_data[218]$_DFF_P_/CLK``, whose arrival at FF is 256.8 ps. The input budget then
starts earlier at sign-off than in the closing stage, by more than the 15 ps margin.

Fix (3c97fb3): the closing stage reads the level's own constraints (``flow/lib/flow.sdc``, the
tree marked as built) after sign-off's parasitics, so that they pick the register on the same
extracted arrivals, with both corners loaded at once. On the rerun's closing stage, before
repair, ``u_issue/port_data[166]`` read +0.36 ps at FF (sign-off read -1.6 ps; the two corners
loaded together pick a slightly different register), and repair took 22 endpoints under the
margin, against 18 in the first pass. The constraints are read once, since OpenSTA cannot replace
an input delay that has a reference pin; an edit script's run reads them again, as before.

Flat clock: skew at SS
~~~~~~~~~~~~~~~~~~~~~~

Flat timing passed in ``func`` and ``shift`` at SS, TT and FF (setup +22.1 ps (estimate) at SS, hold +1.0
ps (estimate) at FF in ``func``). The flat clock check failed at SS::

   RESULT SS    clk   all        15619    372.8    474.3    424.0    101.4
   RESULT SS    clk   top         2062    372.8    474.3    419.7    101.4
   FAIL: clk skew 101.4 ps is over 100 ps at the SS corner

At FF it passed (261.1 to 321.2 ps, 60.0 ps). The clean run of 6e5758c read 97.4 ps at SS, with
the top's own registers spanning 74.2 ps; here they span 101.4 ps by themselves, while every
partition lies within 404.0 to 449.9 ps. The earliest register is ``u_issue/beat_data[102]``
(372.8 ps) and the latest ``u_issue/slot_row[0][5]`` (474.3 ps). A timing run on the closed top
with sign-off's SS parasitics shows the latest register's clock path: the channel tap, two
branch delay stages, the free leaf, then four leaf delay stages (``clkbuf_leaf_delay_2`` to
``_5``) and ``clkbuf_split_5``. The top's clock script (``flow/smb_top/post_cts.tcl``) adds such
stages to leaves that arrive more than 20 ps before the latest leaf of their branch, on
placement estimates, and after routing this leaf came out late instead. Balancing the top's
leaves on the extracted routed top, as the design review asked, is not built yet; this miss is
open (pending row ``flat_clock``).

ECO partitions
--------------

In the second attempt (a5132f4, five threads each) the statistics unit's closing stage ended with
no marker on changed nets (24 changed instances), and the slice's stopped after four rounds on
router markers that came back in every round. The markers were of three kinds:

* Spacing markers between clock nets, which carry the tree's double-spacing rule, and the supply
  rails or wires beside them: 83 to 109 in each round, also on untouched clock nets, while the
  base's route ended with no violation. Counted as changes, they pulled frozen clock nets into
  the route again. Fix (df1c364, in the clone from the start): such a marker whose box is at
  least the layer's minimum spacing both ways is counted apart and left to sign-off's DRC; a
  clock net is routed again only if it changed. On the session's earlier slice ECO report, 114 of
  129 markers were of that kind.
* Recheck markers, which the router's connectivity check leaves where it merged a net's wires
  after the pass's last rule check: six on net4252 in the slice, one on net2216 in a trial of the
  top's ECO 2. Fix (3f04314): counted apart, named in the log, and left to sign-off. In that
  trial of the top's ECO (third pass's base), sign-off's routing check passed on the written
  database.

The slice's stage still stopped, on one marker: 3 nm of M3 spacing between net4252 (a changed
net) and VDD, the same in rounds 1, 2 and 3. The changed net is routed from scratch each round
and the router's passes end at 2. Fix (945ae82): the last round's passes go on to
``CLOSE_ROUTE_LAST_END_ITER`` (10). The ECO lane was stopped, and both partitions' ECOs run
again at 945ae82, so that the revision is built by one closing stage.

Base revision, top closed again (``build/signoff_run2/steps.txt``)
-------------------------------------------------------------------

The base ran again from the top's closing stage at 945ae82 (``BASE_FROM=close``), on the same
routed top. The closing stage read the level's own constraints on sign-off's parasitics, found
22 endpoints under its 15 ps hold margin (18 in the first pass) and changed 24 instances (17).
No marker was left on a changed net; 50 spacing markers of the clock's non-default rule were
counted apart.

* ``smb_top``: SIGNOFF PASS, 29 checks; setup +165.0 ps (estimate) at SS, hold +14.2 ps (estimate) at FF, IR drop
  1.20% (estimate) (VDD), DRC 0, LVS clean; SLVT 6.5% (floorplan check); scan shift passed on its 25
  chains; four-state run of the closed netlist passed.
* Flat timing: PASS in ``func`` and ``shift`` at SS, TT and FF; ``func`` setup +22.1 ps (estimate) at SS,
  hold +1.0 ps (estimate) at FF; ``shift`` setup +591.0 ps at SS.
* Flat clock: FAIL at SS, 372.8 to 474.3 ps, skew 101.5 ps (limit 100 ps); PASS at FF, 261.1 to
  321.2 ps, skew 60.0 ps. The top's clock nets were not changed by the closing stage, so the
  miss is the first pass's.

Open after this run
-------------------

* The flat clock skew at SS (pending row ``flat_clock``): the top's leaves need balancing on the
  extracted routed top, then a top rebuilt from its tree.
* The ECO revision on this base: at 945ae82 the statistics unit's ECO 1 closed with no marker
  on a changed net (24 changed instances, hold +5.36 ps (estimate) in the stage) and its views were written;
  the slice's ECO 2 still listed the net4252 marker after rounds 0 to 2, and its last round was
  in its 9th of 10 passes when the run was stopped at the end of the working session. The top's
  ECO 2 and every ECO sign-off are still to run.
* The statistics unit's hold at FF is +1.0 ps (estimate) at its own sign-off and in flat timing; it passes,
  with little margin.
