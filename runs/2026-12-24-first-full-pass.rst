First full pass
===============

Both partitions were built from synthesis to GDS with the flow of commit 27d8b9c (RTL unchanged
since 7479767), seven threads each, side by side. Their views were written from the routed
databases, one corner a session, and the top was then built on them. Every level was signed off
with ``signoff run`` in both modes. Figures below are sign-off's unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup WNS
     - Hold WNS
     - Utilization
     - SLVT
     - IR drop
     - DRC
     - Time to GDS
   * - ``smb_slice``
     - PASS
     - +40.9 ps (estimate) (SS)
     - +5.4 ps (estimate) (FF)
     - 45.5%
     - 1.6%
     - 0.31% (estimate)
     - 0
     - 74 min
   * - ``smb_stats``
     - FAIL, every miss pending
     - +29.8 ps (estimate) (SS)
     - -9.9 ps (SS)
     - 44.5%
     - 1.3%
     - 0.95% (estimate)
     - 0
     - 111 min
   * - ``smb_top``
     - FAIL, every miss pending
     - +154.6 ps (estimate) (SS)
     - -15.7 ps (FF)
     - 72.8% (partitions as blocks)
     - 5.0%
     - 1.06% (estimate) (rebuilt)
     - 0
     - 71 min

Slice
-----

The slice passed every check at its first routed run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 183 s
   PASS  clocks       10 of 10 items passed, 557 s
   PASS  drc          3 of 3 items passed, 977 s
   SIGNOFF PASS smb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The tightest items are the hold check into the banks' write data (+5.4 ps (estimate) at FF, against the
flow's 10 ps margin) and the clock pin slew at TT (59.1 ps against 60). Hold repair after the tree
added 3,104 buffers, most of them on SRAM inputs, whose hold requirement is about 50 ps (estimate) at every
corner. Detailed routing converged from 4,184 violations after the first pass to none in 49
minutes.

Statistics unit
---------------

Four classes of miss remain, all small:

.. code-block:: text

   FAIL  slack        hold/func/SS: -0.009916 ns, scan_in[0] to u_scale/u_exp/scaled_carry_1[36]$_DFF_P_/SI; 3 of 6593 endpoints miss
   FAIL  electrical   port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[3]
   FAIL  electrical   slew/func/FF: 25 pins over; worst u_sum/_2104_/A 0.3341 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 72.04 ps (at most 60), u_sum/u_recip/seed_carry_2[21]$_DFF_P_/CLK; 4 of 3221 pins over

The hold miss and the missing port buffers have one cause. The flow buffers the ports before
the scan chains are stitched, so three ``scan_in`` ports reach a flop's SI pin directly, and the
shortest of those paths has no room to pad. The slew misses are a few pins over the SDC's 320 ps
in ``u_sum``, and four clock pins over 60 ps at TT. These are the work of a closing ECO stage on
the routed database, listed in ``signoff/pending``. Detailed routing took 75 minutes, from 7,732
violations after the first pass to none.

Clock trees
-----------

The trees were built from BUFx12f in SLVT. Sign-off's figures, at SS:

.. list-table::
   :header-rows: 1

   * - Level
     - Mean latency
     - Skew
     - Port registers from the mean
     - Clock slew (TT)
   * - ``smb_slice``
     - 173.6 ps
     - 34.4 ps
     - 12.8 ps
     - 59.1 ps
   * - ``smb_stats``
     - 203.2 ps
     - 42.4 ps
     - 15.3 ps
     - 72.0 ps

The tree builder's own report after the tree, which includes the SRAM clock pins, reads wider
(slice 93 to 237 ps (estimate), statistics unit 113 to 284 ps (estimate), both corners loaded). The SRAM pins hang on the
nearest free-running leaf, 11 to 31 um from it, and reach their pins 40 to 50 ps (estimate) after the
registers around them. The tree builder balances the gated branches by four delay buffers at the
root of the free-running tree (about 60 ps). The flat check from the top's ``clk`` port
gives the figures that count against the 600 ps and 100 ps budgets.

Top
---

The top was built on the routed partitions' views with the top flow of commit fbc9792 (the run
read the same files before they were committed, with comments that differ). It took 71
minutes to GDS on eight threads, 32 of them in detailed routing, which went from 2,404
violations after the first pass to none. Global routing had no overflow. Hold repair added
1,951 buffers after the tree and 795 at global route.

The clock trunk was balanced at the tree stage from placement estimates, which put the top's
registers at a mean of 564.7 ps and the partitions' registers at 570.3 ps. The flat check from
the ``clk`` port, on the extracted layout of every level, reads otherwise:

.. list-table::
   :header-rows: 1

   * - Corner
     - Top registers (min to max, mean)
     - Partition pins
     - Partition registers
     - Whole design
   * - SS
     - 424.2 to 545.7 ps, 487.8 ps
     - 390.0 to 408.7 ps
     - 536.3 to 624.5 ps
     - 424.2 to 624.5 ps, skew 200.3 ps
   * - FF
     - 291.3 to 402.2 ps, 340.7 ps
     - 256.1 to 273.1 ps
     - 346.2 to 424.1 ps
     - 291.3 to 424.1 ps, skew 132.7 ps

The trunk alone takes about 400 ps at SS, against its 300 ps budget, because it was lengthened
to meet a top mean that the extracted layout does not have. The top's own tree spreads by 121 ps.
In a trial of the top flow on the placed views, the tree builder put 12 to 14 delay buffers
(about 190 ps) ahead of the free-running registers to meet the gated branches, which makes the
top's tree both long and uneven; this run's tree has not been read at that depth yet. Both budgets (600 ps and 100 ps) are missed. The fix belongs to closure: a shallower
top tree with clock-gate clones near their registers, and a trunk balanced on extracted
arrivals.

The top's first sign-off run took 75 minutes, 70 of them in the DRC deck:

.. code-block:: text

   FAIL  structure    constant_output: 8 constant outputs not listed under [[allow]]: hrdata[17], hrdata[20], ...
   FAIL  slack        hold/func/FF: -0.015736 ns, u_gather/capture_data[84]$_DFF_P_/QN to u_issue/slot_row[3][4]$_DFFE_PP_/SI; 20 of 5005 endpoints miss
   FAIL  electrical   slew/func/SS: 59 pins over; worst u_issue/_1153_/Y 0.4871 ns (at most 0.32)
   FAIL  grid         fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
   FAIL  crossings    unlisted/func: 23 crossings with no [[crossing]] entry
   PASS  clocks       16 of 16 items passed, 468 s
   PASS  lvs          7 of 7 items passed, 1622 s
   PASS  drc          3 of 3 items passed, 4220 s
   SIGNOFF FAIL smb_top (not signed off): 21 passed; failed: structure, crossings, grid, ir, slack, electrical, levels, record; open: goals

Setup on the top's own paths has 154.6 ps (estimate) to spare at SS. The dominant class of miss is the
configuration and the grid rather than timing: the crossings and the structure items were
unlisted cases that the specification gives (they are now listed, and the crossings check
passes with them), and the top's grid had no supply pins, so neither the grid check nor IR
drop could feed it. The flow now makes the top's M7 straps its pins, and the top was rebuilt
with it. The remaining timing misses are 20 hold endpoints at FF, on scan paths from the gather
into the issue control, and 59 slew misses at SS in ``u_issue``, where repair after routing
was not run. The port registers on ``clk`` lie within 60.4 ps of their mean at SS, against a
limit of 62.5 ps.

The top was then rebuilt with the flow of commit e1d966b, whose only change is the M7 pins, and
signed off again with the listed crossings and register bits. Its timing, electrical and clock
figures equal the first run's within 0.1 ps. The grid, crossings and structure checks pass, and
the static drop is 0.99% (estimate) on VDD and 1.06% (estimate) on VSS, against 1.5% for the level. Added to the
partitions' own drop (0.31% (estimate) and 0.95% (estimate)), that stays within the 3% shared by the levels. DRC is
clean again and LVS passes. The run ended as below, where the grid, ir and record failures are
only the pending rows for the mended items, since removed, so the list now leaves it open on
hold, slew, levels and the throughput goal:

.. code-block:: text

   SIGNOFF FAIL smb_top (not signed off): 23 passed; failed: grid, ir, record; open: slack, electrical, levels, goals

A first run of the command stopped on missing typical views of the partitions (``a macro's lib
has no entry for TT``); ``make views`` now writes a typical view as well.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func and shift at SS and FF
     - setup +29.8 ps (estimate) (func SS); hold -15.7 ps at FF in both modes, 20 endpoints in func, from
       ``u_gather/capture_data`` to ``u_issue`` scan inputs; shift mode also fails ``check_setup``
       (below)
   * - flat clock insertion and skew
     - fails at SS (624.5 ps, 200.3 ps) and at FF (skew 132.7 ps)
   * - scan shift
     - passes at every level: slice 4 chains, statistics unit 4, top 25 chains through the
       partitions (643 s)
   * - four-state run
     - passes on the RTL and on the final netlists of all levels (131 clk and 86 hclk samples)
   * - SLVT, utilization, pins, layers, channels, chains
     - pass at every level (SLVT 1.6%, 1.3% and 5.0%)

On the rebuilt top the same checks gave the same figures (flat setup +29.8 ps (estimate) and hold
-15.7 ps, flat clock 424.3 to 624.5 ps at SS), the scan shift passed all 25 chains (656 s), the
four-state run passed on the final netlists, and the floorplan check passed. Each check's bad
input was run through make and failed as it should (``floorplan-check-bad``, ``scan-shift-bad``,
``four-state-bad``, ``flat-sta-bad``).

In shift mode OpenSTA disables the CLK to GCLK arc of every clock gate whose SE pin is held at 1,
so the registers behind the gates get no clock, and ``check_setup`` reports 9,999 unconstrained
endpoints in the flat run (1,380 in the slice alone). Sign-off times these registers itself. The
flat timing script leaves the failure standing, because its own shift-mode figures do not cover
those registers.

The first scan shift of the top measured chains 20 to 22 at 507, 495 and 515 flops, against 516.
The cell models have no delay, so a flop behind a deeper branch of the top's tree took its
neighbour's new value in the same time step. With 10 ps on every flop output the chains flush
at their listed lengths.

Not done or not checked
-----------------------

* The statistics unit's misses above wait for the closing ECO stage. A first version of that
  stage repaired all four in its own timing session, but its detailed route did not converge
  and was stopped, so it is not part of the flow.
* ``make signoff`` has not run from a clean checkout. Its steps ran one by one in this pass.
* ``runs/signoff.csv`` holds the figures of these two runs (``--record``).
