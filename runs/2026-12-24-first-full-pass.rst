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
     - +40.9 ps (SS)
     - +5.4 ps (FF)
     - 45.5%
     - 1.6%
     - 0.31%
     - 0
     - 74 min
   * - ``smb_stats``
     - FAIL, every miss pending
     - +29.8 ps (SS)
     - -9.9 ps (SS)
     - 44.5%
     - 1.3%
     - 0.95%
     - 0
     - 111 min

Slice
-----

The slice passed every check at its first routed run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 183 s
   PASS  clocks       10 of 10 items passed, 557 s
   PASS  drc          3 of 3 items passed, 977 s
   SIGNOFF PASS smb_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The tightest items are the hold check into the banks' write data (+5.4 ps at FF, against the
flow's 10 ps margin) and the clock pin slew at TT (59.1 ps against 60). Hold repair after the tree
added 3,104 buffers, most of them on SRAM inputs, whose hold requirement is about 50 ps at every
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
(slice 93 to 237 ps, statistics unit 113 to 284 ps, both corners loaded). The SRAM pins hang on the
nearest free-running leaf, 11 to 31 um from it, and reach their pins 40 to 50 ps after the
registers around them. The tree builder balances the gated branches by four delay buffers at the
root of the free-running tree (about 60 ps). The flat check from the top's ``clk`` port
gives the figures that count against the 600 ps and 100 ps budgets.

Not done or not checked
-----------------------

* The statistics unit's misses above wait for the closing ECO stage.
* ``runs/signoff.csv`` holds the figures of these two runs (``--record``).
