Flat timing in shift mode
=========================

The flat timing check was run again on the second full pass (the final netlists and parasitics
of every level, flow of commit 365c942), after a change to the check itself. Until then shift
mode failed ``check_setup`` with 9,999 unconstrained endpoints at SS and FF, although each
level's own sign-off times the same registers in shift mode.

Cause
-----

The registers behind the ICG cells got the falling clock edge but not the rising one. An ASAP7
ICG cell has three CLK to GCLK arcs: one without a condition that carries both edges, and two
that carry the falling edge only, under ``ENA + !ENA*SE`` and ``!ENA*!SE``. OpenSTA disables an
arc without a condition as soon as the condition of another arc between the same pins holds.
With ``scan_en`` held at 1, the case analysis reaches every gate's SE pin through the buffers,
``ENA + !ENA*SE`` holds, and only the falling-edge arc is left. The gated registers then see a
clock at their clock pin, so ``check_setup`` does not report them as unclocked, but no setup or
hold check reaches them, and every path that they launch is unconstrained.

Sign-off reads its own copies of the sequential libraries, in which that arc has no condition,
and so times the gated registers. The flat check read the platform's libraries unchanged. In
functional mode SE is held at 0 and no enable is constant, so no condition holds and functional
timing was not affected.

The effect is seen on one register behind one gate (``tests/cases/gated_shift``), with the
stock arcs and with the corrected ones:

.. code-block:: text

   stock      CLK -> GCLK combinational  Disabled by constant   ^ -> ^ 14.50:15.35
              Gated shift: clk at capture/CLK rise -INF fall 5015.076172
              GATED SHIFT UNTIMED: 1 register clock pins miss a clock edge (capture/CLK), setup slack INF
   corrected  CLK -> GCLK combinational  ^ -> ^ 14.50:15.35
              14.50 10014.50 ^ gate/GCLK (ICGx1_ASAP7_75t_R)
              GATED SHIFT TIMED: setup slack 9929.164062 ps at capture/D

Fix
---

``tests/flat_liberty.py`` writes run-time copies of the corner's libraries in which the
falling-edge arc of each clock gate that holds while the gate is open has no condition (10 arcs
in each sequential library, one for each ICG cell). It fails unless it finds exactly one such arc in
every clock gate. The flat sessions read these copies. The timing check also fails if a
register or SRAM clock pin misses either clock edge, reports the registers behind clock gates,
and prints the worst setup path into one of them. The TT corner was added to the timing
sessions.

``make flat-sta-bad`` now also runs ``gate-case`` and ``bad-gate``. In ``gate-case`` the
correction must reject a clock gate without an open-gate arc, and the single gated register must
be untimed with the stock arcs and timed with the corrected ones. In ``bad-gate`` the flat timing
check in shift mode at SS with the stock arcs must fail on the missing clock edge. Both passed,
and so did ``bad-timing`` and ``bad-clock``.

Results
-------

Shift mode at SS, with the stock and the corrected arcs:

.. code-block:: text

   stock      FAIL: 8104 register clock pins miss a clock edge, first {u_broadcast/near_first$_DFF_P_/CLK} ...
              Warning: There are 9999 unconstrained endpoints.
   corrected  Flat timing: 15730 register and SRAM clock pins, 0 missing a clock edge
              Flat timing: 8104 register clock pins behind 244 clock gates

A shift-mode path into a gated register, at SS:

.. code-block:: text

   Startpoint: scan_in[22] (input port clocked by clk)
   Endpoint: u_issue/beat_data[254]$_DFF_P_
     42.7 10245.6 ^ clone_1_u_issue/u_launch_gate/u_icg/GCLK (ICGx4_ASAP7_75t_SL)
      2.2 10358.2 ^ u_issue/beat_data[254]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          6440.3   slack (MET)

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Unconstrained endpoints, before and after
     - Setup WNS (ps), before and after
     - Hold WNS (ps), before and after
   * - func SS
     - 0 and 0
     - +32.7 (estimate) and +32.7 (estimate)
     - +15.1 (estimate) and +15.1 (estimate)
   * - func TT
     - not run, 0
     - not run, +277.5 (estimate)
     - not run, +7.9 (estimate)
   * - func FF
     - 0 and 0
     - +346.5 (estimate) and +346.5 (estimate)
     - -4.4 and -4.4 (28 endpoints)
   * - shift SS
     - 9,999 and 0
     - +871.6 and +871.6
     - +30.2 and +15.1
   * - shift TT
     - not run, 0
     - not run, +992.7
     - not run, +7.9
   * - shift FF
     - 9,999 and 0
     - +1,059.5 and +1,059.5
     - +7.8 and -4.4 (28 endpoints)

Shift-mode hold is now the least at gated registers: at SS it is +15.1 ps at the output
buffer entries of every slice (``u_outbuf/g_entry[17].entry_data[28]``, SI), and at FF the 28
``u_stage/g_entry[3]`` entries miss by up to 4.4 ps, the same endpoints and figure as the top's
own sign-off in both modes. The flat clock check gave the same figures as before with the
corrected copies (367.1 to 502.7 ps at SS, 258.0 to 378.5 ps at FF) and still fails on skew.

Not run or still open
---------------------

The flat timing check passes in func and shift mode at SS and TT, and fails at FF on the hold
miss above, which stays a pending row. The levels at the frozen outlines were still being built,
so these figures are of the second full pass. The flat clock check runs at SS and FF only.
