Top clock balanced on the extracted routed top, and the ECO revision on the new base
=====================================================================================

This record covers the runs that closed the flat clock miss of the full run with the chains
stitched by clock leaf (run record "Full run with the chains stitched by clock leaf, both
revisions"), and that built the ECO revision on that base. All runs were made in the same clone
(``/work/rel``) on the build folder of that full run: the partitions of the base revision are
that run's builds of df1c364, and only the top's closing stage and everything after it were run
again. The figures are read from the runs' logs and sign-off reports.

Cause of the flat clock miss
----------------------------

A timing run on the flat hierarchy with sign-off's SS parasitics, without the constraints'
derates as the flat clock check reads it, listed every register of the top with its clock path.
Grouped by tap and branch, the top's own registers at SS were:

* west staging group (``strip_0``): 372.8 to 383.8 ps, its clock gate's four registers the
  earliest;
* near channel group (``channel_0_0``): 441.5 to 458.0 ps, mean 453.7 ps;
* far channel group (``channel_0_1``): 403.1 to 407.8 ps, except three ``u_issue/slot_row``
  registers on ``clkbuf_split_5`` at 474.1 to 474.3 ps, behind four leaf delay stages
  (``clkbuf_leaf_delay_2`` to ``_5``);
* every other group within 400.1 to 444.0 ps,

against the partitions' registers at 404.0 to 449.9 ps (mean 424.6 ps). The top's clock script
balances on placement estimates, which read the routed tree about 10% slower on average, but not
evenly: the west group came out 40 to 50 ps early and the far cluster 48 ps late.

Fix: the clock balance on sign-off's parasitics
-----------------------------------------------

``flow/smb_top/clock_balance.tcl`` (7904eb5) runs in the top's closing stage of the base
revision, after sign-off's parasitics of the routed top are read and before hold repair. It
times the tree without derates, takes the partitions' mean register arrival as the target (each
partition pin's arrival plus the middle of its slow view's insertion range), and on the top's
own subtrees that hold no partition pin takes out delay stages that the clock script had put in,
or puts in new ones, in two passes: groups centred within 20 ps of the target from the root
down, then outlying leaves brought into a band of 35 ps around it from the leaves up. The
specification's Clocks section gives the rules. A dry run on the routed top of the earlier run
predicted its registers at 398.0 to 440.8 ps.

Base revision, top closed with the clock balance (``build/signoff_run3/steps.txt``)
-------------------------------------------------------------------------------------

``NUM_CORES=8 BASE_FROM=close REVISIONS=base SIGNOFF_OUT=build/signoff_run3 make signoff`` at
7904eb5, started at 00:08 UTC::

   step                         start    end       seconds  result
   smb_top_start_parasitics     00:08:53 00:09:34       41  passed
   smb_top_close                00:09:34 00:25:52      978  passed
   smb_top_close_wires          00:25:52 00:25:55        3  FAILED (exit 2)
   smb_top_signoff              00:25:55 01:18:01     3126  passed
   smb_top_floorplan            00:25:55 00:26:07       12  passed
   slvt_check_rejects           00:25:55 00:26:23       28  passed
   smb_top_scan_shift           00:25:55 00:34:06      491  passed
   scan_shift_rejects           00:25:55 00:26:39       44  passed
   four_state_netlist           00:25:55 00:26:52       57  passed
   four_state_rejects           00:25:55 00:25:57        2  passed
   smb_top_views                01:18:01 01:19:22       81  passed
   handoff                      01:19:22 01:19:24        2  passed
   handoff_top                  01:19:24 01:19:24        0  passed
   handoff_rejects              01:19:24 01:19:24        0  passed
   flat_timing                  01:19:24 01:23:47      263  passed
   flat_clock                   01:23:47 01:26:04      137  passed
   flat_rejects                 01:26:04 01:33:39      455  passed

The clock balance took out six delay stages and put in two::

   Clock balance: 2062 registers at 372.8 to 473.8 ps, target 417.2 ps, band 382.2 to 452.2 ps
   Clock balance: a stage ahead of clkbuf_strip_0_delay_1, 38 registers at 372.8 to 383.8 ps, mean 382.1 ps
   Clock balance: take out clkbuf_channel_0_0_delay_1 (17.2 ps), 158 registers at 441.5 to 457.9 ps, mean 453.7 ps
   Clock balance: a stage ahead of clkbuf_strip_0_gate, 4 registers at 388.6 to 388.8 ps, mean 388.7 ps
   Clock balance: take out clkbuf_leaf_delay_1 (22.0 ps), 1 registers at 444.0 to 444.0 ps, mean 444.0 ps
   Clock balance: take out clkbuf_branch_delay_7 (15.7 ps), 14 registers at 442.8 to 443.6 ps, mean 443.2 ps
   Clock balance: take out clkbuf_leaf_delay_2 (18.4 ps), 3 registers at 473.6 to 473.8 ps, mean 473.7 ps
   Clock balance: take out clkbuf_leaf_delay_3 (15.5 ps), 3 registers at 455.2 to 455.4 ps, mean 455.3 ps
   Clock balance: take out clkbuf_leaf_delay_4 (15.5 ps), 3 registers at 439.7 to 439.9 ps, mean 439.8 ps
   Clock balance: predicted registers at 398.0 to 440.8 ps

The target (417.2 ps) lies 7.5 ps before the flat mean of the partitions' registers (424.6 ps).
The difference was not traced pin by pin; the views are written with an ideal clock port, so
their insertion may read shorter than behind the top's trunk buffers. The stage then changed 27 instances (the
six stages taken out, the two put in and 19 hold buffers), routed 46 nets again in six regions, left no marker on a
changed net, and ended with hold +14.87 ps and setup +161.65 ps on sign-off's parasitics.

``smb_top_close_wires`` failed: the wire comparison named the six output nets of the stages taken
out as differences that the stage's list did not name. Fix (75bba6e): the closing stage lists
the nets that an edit removed. The closing stage was run again at 75bba6e on the same inputs
(``make close LEVEL=smb_top``, eight threads), and ``make close-compare LEVEL=smb_top`` then
passed (134 differing nets, every one named). The two closes wrote identical ``7_close.def`` and
``7_close.v`` (``cmp``), so the sign-off and flat checks of this run hold for the database of
record.

* ``smb_top``: SIGNOFF PASS, 30 checks; setup +163.7 ps at SS, hold +12.4 ps at FF, IR drop
  1.20%, DRC 0, LVS clean, the top's own clock skew 47.3 ps and port-register skew 27.7 ps;
  SLVT 6.4% (floorplan check); scan shift passed on its 25 chains; four-state run of the closed
  netlist passed.
* Flat timing: PASS in ``func`` and ``shift`` at SS, TT and FF; ``func`` setup +22.1 ps at SS,
  hold +1.0 ps at FF, as in the earlier run.
* Flat clock: PASS. At SS 396.0 to 449.9 ps, skew 53.9 ps, the top's own registers 396.0 to
  440.0 ps; at FF 262.6 to 311.0 ps, skew 48.4 ps (before: 101.5 ps and 60.0 ps).

Excerpts: ``runs/excerpts/make_signoff_balanced.txt``, ``flat_checks_balanced.txt``,
``smb_top_balanced_signoff.txt``; picture ``runs/smb_top_routed.png`` (``make picture
LEVEL=smb_top PICTURE_STAGE=7_close``).

Release views of the base
-------------------------

``make release-views REVISION=base`` copied the three levels' LEF and Liberty views from this
build folder into ``release/base/`` (813e4a6), and the base configurations name them under
``[[rebuilt]]``.
