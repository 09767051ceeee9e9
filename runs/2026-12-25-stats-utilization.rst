Statistics unit utilization: scan chains stitched by clock leaf
===============================================================

The statistics unit must fit its frozen outline (91.422 x 144.18 um, core 12,677 um2) at a
utilization of at most 50%, counted by ``tests/check_floorplan.tcl`` as cells and macros over
the core. The third full pass routed it at 50.3%, so about 38 um2 of cells had to go. The
outline, the limit and the check stay as they are.

This run rebuilt the statistics unit from the flow of 1de8242 on four threads, on a machine
that other builds kept at a load of 16 to 18 on 15 cores. It started from copies of the third
pass's synthesis and floorplan results, because their inputs (RTL, ``flow/common.mk``,
``flow/lib``, ``flow/smb_stats`` up to the floorplan, constraints and the installed flow) are
the same files as in that build. Placement and every later stage ran here.

Cause
-----

The routed database of the third pass holds these cells beside the logic:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - Clock buffers (BUFx12f, SLVT)
     - 488
     - 128.1
   * - Dummy loads of the tree (inverters)
     - 179
     - 22.3
   * - Clock gates (ICGx1)
     - 85
     - 22.3
   * - Hold buffers (BUFx2)
     - 1,527
     - 111.3
   * - Tie cells
     - 6,436
     - 281.5
   * - Flops (SDFH)
     - 3,221
     - 1,174.1

The tree is large because of the clock gates, not because of its leaves. The tree builder
gives each of the 85 gated nets its own tree with at least one branch level. Each of the 68
gated nets of eight flops gets a root buffer and two branch buffers, so 204 buffers (53.5 um2)
serve 544 flops. The twelve nets of 32 flops take five buffers each, the four of 67 flops nine
each and the word gate's 128 flops 21. The 1,897 flops on no gate take 125 buffers: 112 leaf
clusters (at most 20 sinks within 50 um, 9 to 26 sinks a leaf) under three H-tree levels, 3 to
4 buffers deep. The gates themselves sit on a tree of 26 buffers, 2 to 3 deep, and the builder
added 12 buffers to balance latency and 180 dummy loads. The builder chose those leaf clusters
itself, and larger ones would save little. Trimming the gated trees or the dummy loads would
move the arrival of the gated registers against the insertion that the top is balanced to, so
the tree was left as it is.

The 6,436 tie cells are the largest group of cells that do no logic. About 6,000 of them hold
an input of a full-adder gate (MAJ, XNOR or XOR) in the partial-product trees, 1,762 of them in
``u_scale/u_exp/u_series_tree`` and 1,234 in ``u_sum/u_multiply/u_tree``. Synthesis keeps every
module's boundary (``SYNTH_HIERARCHICAL`` = 1 with ``SYNTH_MINIMUM_KEEP_SIZE`` = 0), so a constant
that a parent feeds into a tree is not propagated into it, and the floorplan stage gives every
constant pin a tie cell of its own. Removing them means synthesizing without those boundaries,
which changes the netlist that the equivalence proofs and the ECO 1 revision start from, so it
is left out of this change.

The hold buffers are a different matter. Repair after the tree found 1,191 endpoints under the
10 ps hold margin and inserted 1,720 buffers. With the hold buffers taken out of that database
again, the fast corner on placement parasitics gives:

.. list-table:: Hold slack at FF before repair, third pass
   :header-rows: 1

   * - Endpoints
     - Under 0 ps
     - 0 to 10 ps
   * - Scan inputs (SI)
     - 236
     - 944
   * - Data inputs (D)
     - 104
     - 21
   * - Register file inputs
     - 72
     - 22

In the routed database 1,330 of the 1,527 hold buffers (97.0 um2) sit on scan inputs and 192
on register file inputs. The chains are stitched by location after global placement, before
the tree exists, and 1,799 of their 3,217 links joined flops on two different leaves. None of
the 1,418 links within one leaf came under the margin. At equal clock arrival (within 5 ps),
a link within a leaf had a median hold slack of 16.3 ps and a link between leaves 8.8 ps, with
a tenth of them under 1.4 ps. The difference is the 5% derate on the clock branches that the
two flops do not share, which common path pessimism removal gives back only up to the branch
point. The 10 ps margin, which covers the 6 ps lost between the global-route estimate and
sign-off and the 4 to 6 ps that flat timing loses, then bought a buffer on 944 scan links that
already met hold.

Fix
---

``flow/smb_stats/post_cts.tcl`` runs after the tree and before hold repair, and stitches each
chain again one leaf at a time. A chain keeps its flops, its first flop and its last flop, so
its ports and their paths stay as they were. Leaves are visited in the order of their mean
position in the old chain, and the flops of a leaf by nearest neighbour from the end of the
previous leaf. ``scan_chains.txt`` is written again. The script then runs the shared
``flow/lib/post_cts.tcl``, and ``POST_CTS_TCL`` points to it for the statistics unit only.
The tree, the hold margin and the other levels are unchanged.

On the third pass's tree the reorder cut the leaf changes from 1,799 to 407 and the scan
inputs under the margin from 1,180 to 238. In this run the chains changed leaf at 405 links
instead of 1,810, the scan links grew from 5.8 to 9.2 mm, and hold repair after the tree found
388 endpoints under the margin instead of 1,191::

   Scan: chain 0 restitched, leaf changes 510 to 153, link length 1209 to 2265 um
   Scan: chain 1 restitched, leaf changes 557 to 99, link length 1299 to 2515 um
   Scan: chain 2 restitched, leaf changes 423 to 89, link length 1351 to 2081 um
   Scan: chain 3 restitched, leaf changes 320 to 64, link length 1945 to 2338 um
   [INFO RSZ-0046] Found 388 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 732 hold buffers.

Results
-------

The utilization below is ``make floorplan-check LEVEL=smb_stats CHECK_STAGE=...`` on each
stage's database, with two more decimals from the same sum. The third pass's sign-off figures
are those of its run of record and of the integration notes (Partition clock latency). Clock
arrival is sign-off's, at the register clock pins in the ``func`` mode, from the unit's ``clk``
port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass
     - This run
   * - Utilization after the tree (``4_cts``)
     - 50.23%
     - 49.69%
   * - Utilization after global route (``5_1_grt``)
     - 50.27%
     - 49.70%
   * - Utilization after routing (``6_final``)
     - 50.27% (6,373.3 um2)
     - 49.70% (6,300.7 um2)
   * - Hold buffers inserted after the tree, at global route
     - 1,720, 62
     - 732, 11
   * - Hold buffers in ``6_final`` (on scan inputs)
     - 1,527 (1,330)
     - 476 (274)
   * - Clock buffers, dummy loads in ``6_final``
     - 488, 179
     - 509, 173
   * - Global route wire length, overflow
     - 220,432 um, 0
     - 220,828 um, 0
   * - Setup WNS at SS, flow after global route
     - +5.9 ps
     - +0.8 ps
   * - Setup WNS at SS, sign-off
     - +33.8 ps
     - +22.1 ps
   * - Hold WNS at FF, sign-off
     - +4.2 ps (estimate)
     - +1.0 ps
   * - Register clock arrival at SS, sign-off (mean)
     - 205.8 ps
     - 184.3 to 222.9 ps (204.1 ps)
   * - Register clock arrival at TT and FF, sign-off (mean)
     - 155.5 ps, 129.9 ps
     - 154.8 ps, 130.0 ps
   * - Register skew, sign-off
     - 35.2 ps
     - 38.5 ps at SS, 32.4 ps at TT, 31.0 ps at FF
   * - Clock-pin slew at TT, port-register skew, sign-off
     - 22.8 ps, not recorded
     - 28.2 ps, 18.8 ps
   * - Cell area (sign-off), IR drop, DRC
     - 5,846.3 um2, 0.91% (estimate), 0
     - 5,773.7 um2, 0.91% (estimate), 0
   * - Detailed routing time
     - 79 minutes on six threads
     - 93 minutes on four threads

The flow's final report gives no slack, because ``SKIP_REPORT_METRICS`` is set, so the table
takes setup and hold from the flow's last repair (after global route) and from sign-off. The
same survey script, run on both final databases with the flow's own SPEF, reads the register
arrival at SS as 199.8 to 236.9 ps (mean 222.8 ps) before and 200.1 to 242.2 ps (mean 220.9 ps)
after, with the derates of the constraints. The tree was built by the same settings on a new
placement (placement ran here on four threads, the third pass on six), so its buffer count and
skew moved a little, and the mean insertion stayed within 2 ps at every corner.

The setup margin fell by 11.7 ps on a path that the change does not touch
(``u_sum/u_multiply/product[30]`` to ``u_sum/u_add/small_1[0]``), which the flow's estimate after
global route already read 5.1 ps lower. The hold margin fell to +1.0 ps at FF on one scan link
that still changes leaf (``u_scale/entry_max[24]`` to ``u_queue/g_side[24].fields[1]``, SI). It
was repaired to the 10 ps margin on the global-route estimate and lost 9 ps to the routed
extraction. The next endpoint reads +3.0 ps (estimate) (``stat_data[40]`` to a register file input)::

   slack  min  hold  0  0.000966  u_queue/g_side[24].fields[1]$_DFF_P_/SI  u_scale/entry_max[24]$_SDFF_PP0_/QN
   slack  min  hold  0  0.002998  u_queue/u_words/u_regfile/wdata_in[40]  stat_data[40]

Sign-off (``signoff run signoff/smb_stats.toml -j 2``, without ``--record``) passed every check
that it ran, in 41 minutes::

   PASS  slack        36 of 36 items passed, 886 s
   PASS  clocks       10 of 10 items passed, 1096 s
   PASS  drc          3 of 3 items passed, 2302 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS smb_stats: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The scan shift simulation (``python3 tests/scan_shift/scan_shift.py smb_stats``) flushed all four
restitched chains on the final netlist::

   SCAN SHIFT PASS smb_stats: 4 chains, 166 s

What failed or was not checked
------------------------------

* Hold at FF now reads +1.0 ps alone, against +4.2 ps (estimate) in the third pass, so less of the 4 to
  6 ps that flat timing loses inside a partition is left. Flat timing and the flat clock check
  (``make flat-sta``) were not run, because the partition's views were not written again and
  the top was not rebuilt on this unit.
* The ECO 1 revision was not built on this base. Its edit script links each new flop after the
  nearest chained flop on a free leaf, which serves any chain order, but it was not tried.
* The tie cells were measured and left as they are (see Cause).
* ``signoff/pending`` still lists ``floorplan_check`` and the README still gives 50.3%. Both
  follow the next ``make signoff`` from a clean clone, which has not been run with this change.
* Sign-off ran from the working clone, which has no ``../shared/lock``, so ``lock`` was not
  compared.
