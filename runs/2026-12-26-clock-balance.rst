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
changed net, and ended with hold +14.87 ps (estimate) and setup +161.65 ps (estimate) on sign-off's parasitics.

``smb_top_close_wires`` failed: the wire comparison named the six output nets of the stages taken
out as differences that the stage's list did not name. Fix (75bba6e): the closing stage lists
the nets that an edit removed. The closing stage was run again at 75bba6e on the same inputs
(``make close LEVEL=smb_top``, eight threads), and ``make close-compare LEVEL=smb_top`` then
passed (134 differing nets, every one named). The two closes wrote identical ``7_close.def`` and
``7_close.v`` (``cmp``), so the sign-off and flat checks of this run hold for the database of
record.

* ``smb_top``: SIGNOFF PASS, 30 checks; setup +163.7 ps (estimate) at SS, hold +12.4 ps (estimate) at FF, IR drop
  1.20% (estimate), DRC 0, LVS clean, the top's own clock skew 47.3 ps and port-register skew 27.7 ps;
  SLVT 6.4% (floorplan check); scan shift passed on its 25 chains; four-state run of the closed
  netlist passed.
* Flat timing: PASS in ``func`` and ``shift`` at SS, TT and FF; ``func`` setup +22.1 ps (estimate) at SS,
  hold +1.0 ps (estimate) at FF, as in the earlier run.
* Flat clock: PASS. At SS 396.0 to 449.9 ps, skew 53.9 ps, the top's own registers 396.0 to
  440.0 ps; at FF 262.6 to 311.0 ps, skew 48.4 ps (before: 101.5 ps and 60.0 ps).

Excerpts: ``runs/excerpts/make_signoff_balanced.txt``, ``flat_checks_balanced.txt``,
``smb_top_balanced_signoff.txt``; picture ``runs/smb_top_routed.png`` (``make picture
LEVEL=smb_top PICTURE_STAGE=7_close``).

Release views of the base
-------------------------

``make release-views REVISION=base`` copied the three levels' LEF and Liberty views from this
build folder into ``release/base/`` (813e4a6), and the base configurations name them under
``[[rebuilt]]``. ``signoff run --release`` then read SIGNOFF PASS at each base level, with the
``rebuilt`` check passing (the committed views equal the built ones) and ``record`` within 2% of
``runs/signoff.csv``:

* ``smb_slice``: 31 checks passed (``-j 3``, at 813e4a6);
* ``smb_stats``: 31 checks passed (``-j 3``, at 813e4a6);
* ``smb_top``: 31 checks passed (``-j 6``, at 813e4a6, on the database above).

The release views of the ECO partitions were copied the same way (257dd02), and ``signoff run
--release`` read SIGNOFF PASS at ``smb_slice_eco`` (31 checks, at 3692980, after its wire length
was renewed) and ``smb_stats_eco`` (31 checks, at c4aab9e). Excerpts:
``runs/excerpts/*_release_signoff.txt`` and ``*_eco_balanced_signoff.txt``.

ECO revision on this base
-------------------------

The ECO partitions started from the base partitions of df1c364 (both closing stages edit the
routed ``6_final``), the ECO top from the base top closed with the clock balance.

* Statistics unit, ECO 1: closing stage at 945ae82 (run of the earlier record), 24 instances
  added, none moved, 262 nets listed (24 new, 68 whose pins changed, 3 neighbours of a marker,
  167 whose wires the router changed, mostly clock nets of the frozen tree); no marker on a
  changed net, hold +5.36 ps (estimate) in the stage. ``make close-compare``: every one of the 262 differing
  nets named.
* Slice, ECO 2: closing stage at d7a7d77, six threads, 13 instances added (9 of the edit, 4 hold
  buffers), none moved, 118 nets listed (78 whose wires the router changed). The net4252 marker
  (3 nm of M3 spacing to VDD) came back in rounds 1 and 2 and was gone after the last round's 10
  passes: no marker on a changed net, hold +5.27 ps (estimate). ``make close-compare``: 118 nets, all named.
* Top, ECO 2: closing stage at 7904eb5 from the base top closed with the clock balance, six
  threads, 60 instances added and 100 nets routed again; no marker on a changed net, hold
  +15.48 ps (estimate), and one slew miss on its own extraction (``wire5336/A``, 347.6 ps at SS against
  320 ps), on a repeater net of the nonfinite flag's wire across the die. Repair had run on
  placement estimates.

``REVISIONS=eco ECO_FROM=signoff AWAIT_BASE=build/signoff_run3 SIGNOFF_OUT=build/signoff_run_eco3
NUM_CORES=8 ECO_CORES=6 make signoff`` (7904eb5, started 01:32) signed off the ECO partitions and
edited the top:

* ``smb_stats_eco``: SIGNOFF PASS, 30 checks; setup +22.1 ps (estimate), hold +5.4 ps (estimate), frozen passed.
* ``smb_slice_eco``: SIGNOFF FAIL on ``record`` alone: its routed wire length, 98,933 um, was
  more than 2% from the figure recorded on the third pass's base (96,381 um). Every other check
  passed (setup +42.8 ps (estimate), hold +5.3 ps (estimate), frozen passed). The figure was renewed with ``signoff run
  signoff/smb_slice_eco.toml --only routing --record`` on the same database (3692980).
* ``smb_top_eco_wires`` failed: the comparison named 181 nets whose wires were unchanged, since
  the ECO rebuilds the slice instances on their new view and the DEF then lists the same
  connections in another order, and VDD and VSS, which appear among the regular nets with the
  rebuilt slices' supply pins. Fixes: connections compared as a set, supply nets left to
  sign-off's grid, IR and LVS checks; on the same databases the comparison then passed (100
  nets, every one named). The rebuilt slices' supply pins are not marked special in the
  database (a weakness of ``eco/smb_top_masters.tcl``, not changed in this run).
* ``smb_top_eco``'s sign-off was stopped in its DRC after it had read the slew miss (electrical)
  and passed routing and LVS.

Closing stage, second pass (4036525): a result that the stage's own extraction times with a
hold, slew or capacitance violation goes through the stage once more, on that extraction and
without edits. On the ECO top (``ECO_FROM=top_again``, build/signoff_run_eco4) the second pass
found 20 slew violations on wire load models (repair_design had no estimated parasitics), resized
four instances and added two buffers in 16 nets, and routed 12 nets again over the whole die in
75 minutes; rounds 0 and 1 left the same 29 V5 cut-spacing markers on net1899, so the stage went
on to its last round, which left none. The miss itself stayed: ``wire5336/A`` at 328.0 ps. The
step failed its own check, and, as the GDS was then written only after that check, left the first
pass's GDS beside the second pass's database; the sign-off started on that pair was stopped. Fix
(e965844): ``close-check`` runs after the GDS and the chains are written, and
``ECO_FROM=top_written`` resumes there.

ECO top from the written database (``build/signoff_run_eco5/steps.txt``)
-------------------------------------------------------------------------

``REVISIONS=eco ECO_FROM=top_written SIGNOFF_OUT=build/signoff_run_eco5 NUM_CORES=10 ECO_CORES=6
make signoff`` at e965844 (the pending row of the slew miss, 676e86f, in the clone), started at
03:59::

   step                         start    end       seconds  result
   smb_top_eco_written          03:59:17 04:00:12       55  FAILED (exit 2)
   smb_top_eco_signoff          04:00:12 04:42:03     2511  FAILED (exit 1)
   smb_top_eco_wires            04:00:12 04:00:16        4  passed
   smb_top_eco_scan_shift       04:00:12 04:07:42      450  passed
   four_state_eco_netlist       04:00:12 04:01:04       52  passed
   smb_top_eco_views            04:42:03 04:43:38       95  passed
   eco_handoff                  04:43:38 04:43:40        2  FAILED (exit 2)
   eco_flat_timing              04:43:40 04:48:51      311  passed
   eco_flat_clock               04:48:51 04:51:35      164  passed

* ``smb_top_eco_written`` wrote the GDS and the chains and then failed, as it should, on the slew
  miss that the second pass left.
* ``smb_top_eco``: SIGNOFF FAIL, 28 checks passed; setup +163.0 ps (estimate) at SS, hold +13.4 ps (estimate) at FF,
  routing, DRC (0) and LVS pass, clocks and equivalence pass. Open: electrical, the slew miss
  (``wire5336/A`` 328.0 ps at SS in ``func`` and ``shift``, under the pending row). Failed:
  ``frozen``, one moved cell, ``u_issue/_0999_``, which the second pass resized and the legalizer
  moved by one site (54 nm); and ``record``, as ``runs/signoff.csv`` had no rows for the ECO top.
  The moved cell is now listed under the configuration's ``[frozen] except`` with its reason, and
  the rows were written by a run of its own with ``--record`` (below).
* ``eco_handoff`` failed: the collection looked for the top's ``7_close.odb`` among the sign-off
  run's inputs by its end and found two, the ECO top's and the base top's that ``[frozen]`` reads.
  Fix (a282006): the database is looked up under the revision's own build folder. ``make handoff
  REVISION=eco`` then collected all three levels; ``make handoff-bad`` still rejects its two bad
  inputs. The base's hand-off was collected again too, after the base top's views were written
  again (they had become older than the database that the identical second close wrote; the new
  views are byte for byte the committed release views).
* The ECO revision's flat checks pass: timing in ``func`` and ``shift`` at SS, TT and FF (``func``
  setup +22.1 ps (estimate) at SS, hold +5.3 ps (estimate) at FF), clock 396.0 to 449.9 ps at SS (53.9 ps of skew) and
  262.6 to 311.1 ps at FF (48.5 ps).
* The ECO top's release views were copied (475a6d2); ``signoff run --only rebuilt`` passed on them.
* ``signoff run signoff/smb_top_eco.toml --record -j 10`` at a282006, with the moved cell under
  ``[frozen] except``, on the same database: SIGNOFF OPEN, 29 checks passed, frozen among them;
  open: electrical (the slew miss); its 14 figures written to ``runs/signoff.csv``. Excerpt:
  ``runs/excerpts/smb_top_eco_record_signoff.txt``.

Excerpts: ``runs/excerpts/eco_balanced_run.txt``, ``smb_top_eco_balanced_signoff.txt``.

The slew miss
-------------

In a timing session on the ECO top's ``7_close.odb`` with the stage's own extraction and the
flow's constraints, ``wire5336/A`` read 328.0 ps (rise) at SS. Its net, ``net5329``, is driven by
``wire5337`` (``BUFx6f_ASAP7_75t_L``), one of the repeaters that the first pass put on the
nonfinite flag's wire. With the driver replaced by ``BUFx6f_ASAP7_75t_SL``, ``BUFx8``,
``BUFx10`` and ``BUFx12f`` in turn, the slew stayed at 328.0 ps, which points to the wire's
resistance, and only a repeater at the middle of the net, placed and routed by a further pass,
can bring it under 320 ps. That pass has not been run.

Correction: that reading was wrong. On the database of that run the long net was no longer
driven by ``wire5337``, since the second pass had put a ``BUFx2`` on it, so sizing ``wire5337``
could not change it. The run record "Release 1.0 run: both revisions from a clean clone of
b16c3ed" (section "The slew miss, found again") gives the cause and the fix.
