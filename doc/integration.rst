=================
Integration notes
=================

``smb_top`` is placed 64 times on the chip, once beside each tensor core. The tensor core
abuts its west edge, the write-back network takes its output on the east edge, and the fabric
reaches its registers over AHB-Lite on the north edge. The block is a 2:1 rectangle of
447.84 x 223.92 um, routed on M1 to M7, so the chip can route over it on M8 and M9. Its power
grid ends in M7 straps over the whole die.

The pins of each interface sit on the edge that faces its partner, with ``clk`` and ``rst_n``
at the north-east corner and the scan ports on the south edge. The *Softmax merge buffer
specification*, section Floorplan, gives the span of every pin group.

Hand-off views
==============

Both revisions of each level are handed over, the base revision and the ECO revision, and
each level comes with the views below. ``make handoff`` collects them for the base revision
into ``build/handoff/LEVEL/`` and ``make handoff REVISION=eco`` for the ECO revision into
``build/eco/handoff/LEVEL/``, for ``smb_slice``, ``smb_stats`` and ``smb_top``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Source
   * - GDS
     - ``LEVEL.gds``
     - the final database's merged layout (``6_final.gds``, or ``7_close.gds`` in the ECO
       revision)
   * - LEF
     - ``LEVEL.lef``
     - the abstract that ``make views`` writes, with pins, obstructions and power pins
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - the timing models that ``make views`` writes, one session a corner
   * - Netlist
     - ``LEVEL.v``
     - the final database's Verilog netlist (``6_final.v`` or ``7_close.v``)
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - sign-off's own extraction, ``build/signoff/NAME/parasitics/{SS,FF,TT}.spef``
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, and ``smb_top_flow.sdc`` for the top
     - ``constraints/``, and the top's flow constraints ``flow/smb_top/flow.sdc``

``sources.txt`` beside the views names the file that each was copied from and the verdict of
the sign-off run. NAME is the level for the base revision and ``LEVEL_eco`` for the ECO
revision. The kit has one set of extraction rules, so the three SPEF files hold the same
parasitics, and the corners differ only in the cell libraries that you read with them.

You build the views in this order, because each step reads the one before:

#. The final database, ``make finish LEVEL=...`` or, in the ECO revision, ``make eco
   LEVEL=... REVISION=eco``.
#. The abstract and timing views, ``make views LEVEL=...``. The top needs the views of both
   partitions, which its floorplan step writes first.
#. Sign-off, ``signoff run signoff/NAME.toml``, which extracts the parasitics.
#. ``make handoff``.

The collection stops with a ``FAIL`` line for every input that is missing. It also refuses
a level whose LEF or Liberty is older than its database, and one whose sign-off run read
another database than the one in the build folder, because the SPEF would then belong to
other wires. ``make handoff-bad`` shows both refusals on the slice, with a sign-off record
from another database (``tests/cases/handoff_other_database.json``) and with copies of its
views dated before the database. You can collect fewer levels with ``HANDOFF_LEVELS``, for
example ``HANDOFF_LEVELS="smb_slice smb_stats"``.

Using the views
---------------

To place the block, read ``smb_top.lef`` and stream ``smb_top.gds`` in at the end. Time it
with one Liberty view per corner, each in a session that loads only that corner's libraries.
With several corners loaded, the fast view would take the slow clock-to-output delay and hide
hold violations at the next level. The views are written from constraints without a driving
cell on the clock ports, since a driving cell would add its delay, about 25 ps, to every arc.
They are timed on parasitics that are extracted, written to SPEF and read back, as sign-off
reads them.

The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of a clock pin give the earliest
and latest clock arrival at the level's registers and SRAMs, from the pin, without derates and
without spare flops. In the top's views they cover every register and SRAM of the hierarchy.
Each partition pin's arrival counts with the partition's own tree from its view, because
``write_timing_model`` drops that tree from the arc it writes. The tree is timed with the slew
of the ``BUFx4_ASAP7_75t_R`` that the constraints put on every input, but that buffer's own
delay is left to the cluster's spine. The view step fails when a minimum lies above its
maximum, and ``make view-clock-check`` holds the top's slow and fast ``clk`` and ``hclk`` arcs
within 10 ps of the range that the flat clock check measures from the same port.

The top's timing views contain the partitions through their own Liberty views, so paths
through a partition are timed by its model and not by its gates. For flat timing read every
level's netlist, link ``smb_top``, and read each level's SPEF, the top's at the top and each
partition's with ``read_spef -path`` on every instance of it (``u_stats``, ``u_slice0`` to
``u_slice3``), as ``make flat-sta`` does. The SPEF files name ``|`` as their hierarchy
divider, because the netlists hold plain names with slashes. OpenSTA takes the divider from the
file. In an OpenROAD session on a database, give it with ``sta::set_path_divider |`` before
``read_spef``.

The SDC files count every port budget from the mean clock arrival at the level's registers,
through ``at_mean_arrival`` of the sign-off tool's ``/opt/signoff/sdc.tcl``. Before the tree
is built this is the clock itself. Set ``::clock_tree_built`` to 1 before you read the SDC on
a database with a clock tree, so that the budgets count from the tree. ``smb_top_flow.sdc``
adds the scan enable paths into the fabric registers that the flow times. It reads
``constraints/smb_top_func.sdc`` through ``SMB_ROOT``.

Release views
-------------

A release commits the abstracts and timing models of every level under ``release/base/`` and
``release/eco/``, so that the cluster can start before it can build the block.
``make release-views`` copies each level's LEF and its three Liberty views from the build
folder into ``release/REVISION/``. Sign-off then holds each committed view equal to the one
that the flow writes again, LEF exactly and Liberty figures within 1% or 0.5 ps. Each
configuration takes two entries for its own level, shown here for the slice's base revision:

.. code-block:: toml

   [[rebuilt]]
   committed = "release/base/smb_slice.lef"
   built = "build/smb_slice/views/smb_slice.lef"

   [[rebuilt]]
   committed = "release/base/smb_slice_*.lib"
   built = "build/smb_slice/views/smb_slice_*.lib"

The ECO revision's configurations name ``release/eco/`` and ``build/eco/LEVEL/views/``. The
entries join the configurations together with the first committed release views, because
sign-off fails a listed view that is missing.

Clock and reset entry
=====================

``clk`` enters at the north-east corner, where the cluster clock spine ends. Inside the block
its insertion delay is at most 600 ps and its skew at most 100 ps, from the ``clk`` port to
every register and SRAM clock pin at every corner. The *Softmax merge buffer specification*,
section Clocks, splits this between the top's trunk and the partitions and describes the
trunk.

Partition clock latency
-----------------------

Each partition's Liberty view carries its clock insertion as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk`` (rise). The figures below are those of the committed
views in ``release/base/``, from the release 1.2 run. The last column is sign-off's
``clock_arrival_clk_func_CORNER_ns`` of the same run.

.. list-table::
   :header-rows: 1
   :widths: 20 12 24 22 22

   * - Partition
     - Corner
     - Insertion in the view
     - Mean of the view
     - Sign-off arrival
   * - ``smb_slice``
     - SS
     - 135.0 to 175.0 ps
     - 155.0 ps
     - 169.5 ps
   * -
     - TT
     - 102.6 to 138.0 ps
     - 120.3 ps
     - 129.0 ps
   * -
     - FF
     - 85.0 to 119.2 ps
     - 102.1 ps
     - 108.2 ps
   * - ``smb_stats``
     - SS
     - 147.2 to 199.8 ps
     - 173.5 ps
     - 201.7 ps
   * -
     - TT
     - 114.6 to 158.0 ps
     - 136.3 ps
     - 153.0 ps
   * -
     - FF
     - 97.2 to 137.1 ps
     - 117.2 ps
     - 128.4 ps

Sign-off read the skew at the registers as 24.0 ps in the slice and 37.5 ps in the statistics
unit, against 40 ps for each.

Partition pin arrival window
----------------------------

The top's trunk must bring the clock edge to each partition's ``clk`` pin within a window,
so that the partitions' registers and the top's own registers share one mean arrival T. A
partition whose view has the mean insertion m (table above) must see its pin within 20 ps of
T - m, and never later than 300 ps after the ``clk`` port. At SS that puts the statistics
unit's pin 18.5 ps ahead of the slices' pins. The flow measures m from the slow views and
balances the tree at SS, and the flat clock check (``make flat-sta``) then holds every
corner to 600 ps and 100 ps.

After routing, the top's closing stage balances the top's own tree once more on sign-off's
parasitics (specification, Clocks). In the release 1.2 run the flat clock check
read, at SS, the slices' pins at 258.8 to 260.7 ps and the statistics unit's at 236.7 ps, the
partitions' registers at 394.0 to 438.7 ps and the top's own at 398.1 to 438.2 ps: 44.7 ps of
skew. At FF the slices' pins were at 178.3 to 183.5 ps, the statistics unit's at 169.9 ps, and
all registers at 257.1 to 308.0 ps, 50.9 ps of skew. These ranges count from the ``clk`` port
behind the ``BUFx4_ASAP7_75t_R`` that the constraints put on it.

The cluster balances its spine against the top's own view. The views in ``release/base/``,
written from the closed top of the release 1.2 run, carry these ranges from the
port (rise), without the port's driver:

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 366.9 to 427.8 ps
     - 292.9 to 345.5 ps
     - 244.2 to 302.6 ps
   * - ``hclk``
     - 49.4 to 60.9 ps
     - 38.6 to 49.5 ps
     - 33.2 to 44.5 ps

Other clocks and resets
-----------------------

``hclk`` runs at 500 MHz and is asynchronous to ``clk``. It enters on the north edge with
the AHB-Lite port and clocks only the AHB block in the top.

``rst_n`` is an asynchronous, active-low core reset. It is synchronized inside the block, so
it can be asserted at any time. ``hresetn`` must be deasserted on an ``hclk`` edge, as
AHB-Lite requires, and it is timed as an ``hclk`` input. Either reset can be applied alone or
both together, in either order. Each must be held for its minimum length, which the *Softmax
merge buffer specification* gives with its reason in section Resets.

Port timing budgets
===================

The budgets count from the mean clock arrival at the block's port registers. Every port is
registered inside the block, with no logic between the pin and its register.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Outside condition
   * - ``stat_*``, ``din_*``, ``dout_ready``
     - ``clk``
     - 500 ps
     -
     - driven by ``BUFx4_ASAP7_75t_R``
   * - ``stat_ready``, ``din_ready``, ``dout_*``
     - ``clk``
     -
     - 625 ps
     - 8 fF load
   * - AHB-Lite inputs and outputs
     - ``hclk``
     - 1,000 ps
     - 1,000 ps
     - ``BUFx4_ASAP7_75t_R``, 8 fF
   * - Scan ports in mode ``shift``
     - 10 ns shift clock
     - 3.0 ns
     - 3.0 ns
     - ``BUFx4_ASAP7_75t_R``, 8 fF

The minimum input and output delay is 0 on every port. The input delay of 500 ps leaves the
block 750 ps of the 1,250 ps period, less the uncertainty of 35 ps, from the pin to its
register.

Inside the block, every partition port has a budget for the time that the top uses on the
other side of the pin. The budgets, the figures that they rest on and the way to check them
again after a change of the top are given in the *Softmax merge buffer specification*, section
Partition port budgets. Each partition's SDC carries them.

Power
=====

For power analysis each ``fakeram_256x64`` counts 3.0 mW and each ``fakeregfile_64x64``
1.5 mW, which is 12.0 mW of SRAM power in each slice, 3.0 mW in the statistics unit and
51.0 mW in the block.

The static IR drop limit of 3% per rail covers the whole block and is shared between its
levels, because their drops add. The partitions take 1.5% and the top takes 1.5%, each
measured from its own power pins. The drop in the chip's grid above the block is not part of
this share.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Level
     - Share
     - Measured
     - Run
   * - ``smb_slice``
     - 1.5%
     - 0.36% (estimate)
     - run record "Release 1.2 run"
   * - ``smb_stats``
     - 1.5%
     - 0.91% (estimate)
     - run record "Release 1.2 run"
   * - ``smb_top``
     - 1.5%
     - 1.19% (estimate)
     - run record "Release 1.2 run"

This run gives at most 0.91% + 1.19% = 2.10% (estimate) for a partition and the top together.

Revisions
=========

The base revision is the frozen RTL. The ECO revision adds two functional changes to the
base's routed databases. Each is a script on the routed database, proved equivalent to the
changed RTL and signed off again, and the *Softmax merge buffer specification*, section ECOs,
describes both.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - ECO
     - Levels
     - Change seen at the views
   * - 1
     - ``smb_stats``
     - A fully masked row (both maxima negative infinity) gives s = +0 instead of NaN. The
       ports do not change.
   * - 2
     - ``smb_slice``, ``smb_top``
     - Each slice gets the output ``nonfinite``, whose pin was reserved from the first
       floorplan, so the slice's LEF and Liberty gain that pin. The top gains the register
       bit ``ERROR.NONFINITE`` and its clear, and its own ports do not change.

The ECO revision keeps the macros, outlines, clock tree and ports of the base, apart from the
slices' new output, and each ECO adds or moves at most 300 cells per partition. The
revisions are built side by side:

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - ``REVISION``
     - Final database
     - Hand-off folder
     - Sign-off configurations
   * - ``base``
     - ``6_final.odb``
     - ``build/handoff/``
     - ``signoff/smb_slice.toml``, ``smb_stats.toml``, ``smb_top.toml``
   * - ``eco``
     - ``7_close.odb``
     - ``build/eco/handoff/``
     - ``signoff/smb_slice_eco.toml``, ``smb_stats_eco.toml``, ``smb_top_eco.toml``

ECO procedure
=============

You run an ECO on the base's routed databases, the partitions first and the top last,
because the top's closing stage and sign-off read the partitions' new views.

#. Synthesize the revision's RTL, ``make synth LEVEL=... REVISION=eco``. Its netlist is what
   sign-off's equivalence check compares the edited layout with.
#. Edit and close the layout, ``make eco LEVEL=... REVISION=eco``. This copies the base's
   ``6_final.odb`` into ``build/eco/`` as ``eco_start.odb`` and runs the closing stage. The
   closing stage sources the level's edit scripts ``eco/LEVEL_eco*.tcl``, repairs hold and
   clock slew within ``CLOSE_MAX_CHANGES`` (300) changed instances, routes only the nets that
   changed, and writes ``7_close.odb`` with its SDC, netlist, GDS and the list of changed
   nets ``close_changes.txt``. Repair reads the base's sign-off parasitics, so the base must
   have been signed off first. They are read again after the edit scripts, because a new port
   or a rebuilt instance drops the parasitics of every net, and repair would then time the
   block on pin loads alone. Where the router stops on a pin without an access point
   (DRT-1231), that pin's net is taken up and the region is routed again, at most
   ``CLOSE_ACCESS_RETRIES`` (3) times. After the edits the stage also reads the level's flow
   constraints again, so that registers added by an edit fall under the crossing bounds and
   scan enable multicycles that the constraints find by pattern. The router's markers after
   each region route are sorted: a marker on a changed net or a new or moved cell routes its
   signal nets again in the next round, and the stage fails if any is left after the last
   round. The non-default rules of the nets that the stage does not route are lifted for the
   region routes and given back after them: read with their rules, the untouched clock nets
   gave each region route 80 to 250 spacing markers near cell pins, and the router's set-up of
   every worker over the tree took most of each pass. The rule's widths equal the layers' own,
   so no shape changes. A spacing marker that still involves a net with a non-default rule,
   and whose box is at least the layer's minimum spacing both ways, is counted apart and left
   to sign-off's DRC deck. A clock net is routed again only if the edit or the repair changed
   it. A round that leaves the same
   markers as the round before goes on to the last round, whose passes run longer.
   After writing the database, the stage extracts it and times it. If that timing shows a
   hold, slew or capacitance violation, the stage runs once more on that extraction and
   without edits (``make close-again``), and the second pass's changes join the list. That
   pass times the routed wires as extracted, so it does not run the repairer, which would
   time its own new nets as bare pins; it splits each net over a slew or capacitance limit
   with one ``CLOSE_REPEATER`` (``BUFx6f``) placed half way along the routed wire to the
   farthest load, which then drives the loads beyond that point, and repairs hold. The
   GDS and, in an ECO, the scan chains are written next, and ``make close-check`` then
   fails if the last pass left a violation. Nets that an edit removes, such as the output of
   a clock delay stage that the top's clock balance takes out, are listed as removed.
#. A partition view that gains a pin, such as the slice's ``nonfinite``, is taken in by a
   script ``eco/LEVEL_masters*.tcl``. The stage runs it right after reading the database, ahead
   of the parasitics, the constraints and the global router, so the partition's instances are
   built again on the new view without losing their pins' parasitics or their nets' wires. The
   old master is removed, because the router looks masters up by name.
#. If a partition's layout changes after the top's closing stage, ``make close-gds
   LEVEL=smb_top REVISION=eco`` merges the top's GDS again from its own database.
#. Check that only listed nets changed, ``make close-compare LEVEL=... REVISION=eco
   CLOSE_INPUT=build/eco/LEVEL/results/asap7/LEVEL/base/eco_start.odb``.
#. Write the revision's views from ``7_close.odb``, ``make views LEVEL=... REVISION=eco``.
#. Sign off the revision, ``signoff run signoff/LEVEL_eco.toml``. Besides every check of the
   base, its equivalence check proves the layout against the revision's netlist, and its
   frozen check holds the ports, outline, clock tree and placement to the base's routed
   database, apart from the instances that the ECO adds.
#. Collect the views, ``make handoff REVISION=eco``.

``make signoff`` takes every level of the revision through these steps in a lane of its own:
it extracts the base's routed partitions into folders of its own (``ECO_PARASITICS``), edits
the two partitions side by side as soon as the base's partitions are routed, and edits the
top once the base's closing stage has written the top's ``7_close.odb``, while the base's
top is signed off.

A further ECO is a new edit script ``eco/LEVEL_ecoN.tcl`` and, where the RTL changes, a patch
in ``eco/``. The closing stage runs every edit script of the level in name order, always on
a fresh copy of the base's database.

Spare cells
===========

From release 1.1 every level carries spare cells, so that a later fix can be made in metal
alone. The spares stand in clusters of about a dozen cells. Grid clusters lie on a grid of
about 20 um over the standard-cell rows of the level, and clusters are added where a register
would otherwise be more than 15 um from one. ECO site clusters lie beside the logic that the
release 1.0 ECOs changed, and hold the kinds and threshold voltages of that ECO's own netlist
there, at least twice its count of each kind and of flops on each clock.

.. list-table::
   :header-rows: 1

   * - Level
     - Site
     - Placed beside
     - Contents
   * - all
     - grid
     - the grid points
     - INVx2 (2), NAND2x1 (2), NOR2x1 (2), AOI21x1, OAI21x1, XOR2x2, BUFx2, SDFHx1 (2), all LVT
   * - ``smb_stats``
     - ``eco1_max_select``
     - the loop registers ``u_inflight/g_slot*.max*``
     - AND5x1 (2), AND4x1 (6), OR5x1 (16), OR3x1 (4), LVT
   * - ``smb_stats``
     - ``eco1_operand``
     - ``u_scale/operand_smaller*``
     - AND4x1 (2), OR5x1 (4), NOR2x1 (2), NAND2x1 (2), AND2x2 (2), LVT
   * - ``smb_slice``
     - ``eco2_exponent``
     - the exponent pins of ``out_data``
     - AND4x1 (8), AO22x1 (2), BUFx2 (2), RVT
   * - ``smb_slice``
     - ``eco2_nonfinite``
     - the ``nonfinite`` pin slot
     - NAND3x1, NOR2x1, INVx2 (2 each) and BUFx2 (6) in RVT, SDFHx1 (2, LVT, clk)
   * - ``smb_top``
     - ``eco2_clear_core``
     - ``u_clear_core``
     - SDFHx1 (10, clk), AO31x2 (8), AOI21x1 (8), INVx1 (10), AND4x1 (2), NOR2x1 (2) in LVT, BUFx2 (2, RVT)
   * - ``smb_top``
     - ``eco2_clear_fabric``
     - ``u_clear_fabric`` and ``u_ahb_regs/u_status_sync``
     - SDFHx1 (8, hclk), NAND2x1 (6), INVx1, AND2x2, OA21x2 (4 each), BUFx2, NOR2x1, OA31x2
       (2 each) in LVT, BUFx2 (4, RVT)
   * - ``smb_top``
     - ``eco2_write_decode``
     - the ``hwdata[0]`` and ``hwdata[1]`` pins, over the error register's write decode
     - AND4x1 (2), OR2x2 (2), LVT

``runs/excerpts/spares_LEVEL.txt`` lists each level's spares by site, kind, threshold voltage
and clock, with the count that each ECO used at release 1.0. ``make spare-report LEVEL=...``
writes it again from the placed database and fails on a site that holds less than twice that
count.

Every instance and every net of a spare begins with ``spare_``. Each cluster has one TIEHI
and one TIELO cell (``spare_SITE_N_tiehi``, ``spare_SITE_N_tielo``, on the nets
``spare_SITE_N_high`` and ``spare_SITE_N_low``), which drive every input of the cluster.
Inputs of inverting kinds (INV, NAND, NOR, AOI, OAI) are tied high and those of the other
kinds low, so every output rests low. All inputs of a spare flop, its clock pin among them,
are tied low, so it stays off the clock tree and the scan chains. Outputs are open.

The flow creates the spares after global placement (``flow/lib/spare_cells.tcl``), detailed
placement legalizes them with the logic, and they are then fixed, so that the clock tree,
repair and routing leave them where they stand. They carry no ``dont_touch``, because a
``dont_touch`` flop stops the tree builder. The scripts that select scan flops or registers
(stitching, the ECO procedures, the floorplan check, the scan shift simulation and the flat
clock check) leave ``spare_*`` out.

Using a spare gate
------------------

To use a spare gate, cut the tie net's wire at each input pin that the fix needs, and route
the pin to its new net. Route the output, which is open, to its loads. Inputs that the fix
does not need stay on the tie net. The tie connection is removed only at the pins that are
taken. The TIEHI and TIELO cells stay in place even when no load is left on them, because
removing a cell changes the base layers.

Joining a spare flop to a clock leaf and a scan chain
-----------------------------------------------------

A spare flop joins the design by metal alone, in four steps:

#. Clock. Cut ``CLK`` from the cluster's ``spare_SITE_N_low`` net at the pin. Route it to
   the nearest leaf net of the right clock (``clknet_leaf_*`` of ``clk_regs`` in a partition,
   the ``clk`` or ``hclk`` leaves in the top), chosen from the free-running tree unless the
   new register belongs behind a clock gate. The leaf buffer and the rest of its net stay as
   they are.
#. Scan enable. Cut ``SE`` from the tie net and route it to the ``scan_en`` net of the
   neighbouring flop on that leaf.
#. Scan chain. Pick a link between two flops A and B of one chain on the same leaf, where the
   net on A's ``QN`` drives B's ``SI``. Cut that net at B's ``SI``, cut the spare's ``SI``
   from the tie net, and join A's ``QN`` net to the spare's ``SI``. Route the spare's ``QN``
   to B's ``SI``. The chain grows by one flop and, since ``SDFHx1`` has only an inverting
   output, its polarity changes. ``make eco-chains`` traces the edited chains, and the scan
   shift simulation reads their new lengths from its report.
#. Data. Cut ``D`` from the tie net and route it to the fix's logic.

The same joins are what ``eco_flop`` in ``flow/lib/eco_procs.tcl`` does for a new flop, so a
metal-only ECO script can take the spare in place of a new cell.

A joined spare adds its clock pin to the leaf, 0.46 fF at the slow corner and 0.54 fF at the
fast corner, and a short wire. The partitions' leaves are driven by BUFx12f in SLVT, and the
two leaves measured below carry 8 and 20 flops with 12 to 17 fF in all. At that load the
buffer's delay at the slow corner rises by about 0.4 ps per fF, so the leaf's arrival moves by
about 0.3 ps, and the other leaves do not move. On the
statistics unit after its clock tree, with wires estimated from the placement, three spare
flops joined in turn to their nearest leaves moved those leaves' mean arrival at the slow
corner by 0.18 to 0.35 ps, and each joined flop's own arrival lay within 0.5 ps of its leaf's
mean. Against the partition's skew budget of 40 ps this is negligible. Setup and hold of the
paths to and from the joined flop must still be timed after the fix, as for any new register.

Scan
====

The block has 25 scan chains on ``scan_in[24:0]`` and ``scan_out[24:0]`` on the south edge,
with ``scan_en`` and ``test_mode``. Chains 0 to 3 run through the statistics unit (806 flops
at most), chains 4 to 19 through the slices, four in each (645 flops at most), chains 20 to 23
through the top's own ``clk`` registers (516 flops at most) and chain 24 through its 93
``hclk`` registers. Every scan flop has only an inverting output, so the data inverts at each
flop of a chain. Shift runs at 100 MHz with both clocks at 10 ns, ``test_mode`` = 1 and
``scan_en`` = 1. With ``test_mode`` = 1 the core reset synchronizer is bypassed, so ``rst_n``
acts on the core at the next ``clk`` edge.

Release status
==============

Release 1.0 is commit 2b1c177 (run record "Release 1.0 run: both revisions from a clean clone
of b16c3ed"). ``make signoff`` built both revisions from a clean clone of b16c3ed, whose flow
and RTL 2b1c177 keeps, and every level of both revisions reads SIGNOFF PASS, also under
``signoff run --release`` on that run's databases, with no pending row. The views in
``release/base/`` and ``release/eco/`` at 2b1c177 are that release's. These items were open at 1.0:

* The 7 h 45 min that the 1.0 run record gives for one ``make signoff`` of both revisions is an
  estimate from the step times of a run in three parts, on a host that ran other builds at the
  same time. Most of it was the slice's ECO closing stage (3 h 21 min at four threads). The
  cause, the clock nets' non-default rule in the region routes, is fixed in 1.1 (run record
  "Closing stage runtime").
* The rebuilt slices' supply pins in the ECO top are connected as plain pins, not special ones
  (``eco/smb_top_masters.tcl``); the top's grid, IR and LVS checks pass on it.

Release 1.1 is commit 18fec83 (run record "Release 1.1 run"). It rebuilds both revisions on a
base with flat arithmetic synthesis, an 18-word output store and spare cells. Its views, in
``release/base/`` and ``release/eco/`` since 01cec89, and ``runs/signoff.csv`` are those of the
second full run on the 1.1 flow (run record "Second full run on the 1.1 flow", clean clone of
c04d162). ``make signoff RELEASE=1`` from a clean clone of 18fec83 with an empty ``build/``
passed 50 of 50 steps in one invocation in 4 h 32 min, and every level of both revisions read
SIGNOFF PASS under ``signoff run --release``, with the rebuilt views equal to the committed ones,
every figure equal to ``runs/signoff.csv`` and no pending row. These items are open at 1.1:

* The statistics unit's ECO revision keeps +27.3 ps of setup at SS on ECO 1's branch into the
  scale operand (+67.1 ps in the base). A metal-only ECO 1 on the spares had +30.4 ps on
  placement parasitics.
* The rebuilt slices' supply pins in the ECO top are connected as plain pins, as at 1.0.

Release 1.2 is commit 3876475 (run record "Release 1.2 run"). It adds the ``din_ready``,
``stat_ready`` and ``ROWS`` repairs, the SRAMs' derated setup and hold checks, the top's views
with measured clock tree paths and the top's ECO 2 edit for the repaired netlist. Its views in
``release/base/`` and ``release/eco/`` and ``runs/signoff.csv`` were first written by the full
run on the 1.2 changes (run record "Full run on the 1.2 changes"). ``make signoff RELEASE=1``
from a clean clone of 3876475 with an empty ``build/`` passed 53 of 53 steps in one invocation
in 5 h 04 min, and every level of both revisions read SIGNOFF PASS under ``signoff run
--release``, with the rebuilt views equal to the committed ones, every figure equal to
``runs/signoff.csv`` and no pending row. These items are open at 1.2:

* The top's ECO 2 maps 39 of its 41 cells onto the top's spares. The inverter of the read's
  address term has its nearest free spare at 22.8 um against a reach of 20 um, and the top has
  no AO21 spare.
* The rebuilt slices' supply pins in the ECO top are connected as plain pins, as at 1.0.

Threads of make signoff
-----------------------

Each step runs on a fixed number of threads, so that steps that can run at the same time use at
most the 15 cores of the build host, and the critical chain (statistics unit, top build and
close, ECO top) gets most of them. The variables set other counts.

.. list-table::
   :header-rows: 1

   * - Steps running together
     - Threads
   * - Slice build (``SLICE_CORES``), statistics unit build (``STATS_CORES``)
     - 6 + 8 = 14
   * - Top build (``TOP_CORES``), partition sign-offs (``-j`` 3), partition checks in turn,
       ECO partitions (``ECO_CORES`` each) or their extraction
     - 7 + 3 + 1 + 2 x 2 = 15
   * - Top close, extraction and views (``TOP_CLOSE_CORES``), ECO partitions or their sign-offs
       (``-j`` 3) and checks
     - 9 + 4 + 1 = 14
   * - Top sign-off (``TOP_SIGNOFF_JOBS``), top checks in turn, ECO top close
       (``ECO_TOP_CORES``), ECO partition sign-offs
     - 5 + 1 + 6 + 3 = 15
   * - Top sign-off, ECO top sign-off (``ECO_TOP_SIGNOFF_JOBS``), flat checks, ECO top checks
     - 5 + 7 + 1 + 1 = 14

The sign-off command's ``-j`` gives the cores that it uses, and its DRC deck runs in windows of one thread each. ``build/signoff_run/load.txt``
samples the host's load and the other sessions' tool processes once a minute, and
``steps.txt`` gives each step's mean and highest load beside its time.
