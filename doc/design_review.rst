=============
Design review
=============

The architecture plan of the softmax merge buffer was reviewed before design work began. The
reviewers had only the requirements and the plan, and worked concrete cases through it. Each
finding below was shown with a failing case, and the plan was fixed. Rows R1 to R13 come from
that review. Rows S1 to S4 are cases from a second reading of the plan that also held. Rows
I1 to I7 come from a reading of the implementation at commit cadc107 (its scripts, reports and
documents, with no flow run), after the second full pass. Rows F1 to F5 come from a review of
the release 1.1 plan (area recovery, spare cells and a release run in one session) against the
released implementation.

The runs named in the last column are the top-level testbench's runs (``+test=NAME``). The
assertions on the 14-cycle beat bound, the 15-cycle scale bound and bank clashes are active in
every run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a one-cycle hold on a bank clash, a gap in the beat stream can leave every later
       beat meeting a write, which locks the slices at half rate (d = 7) or 20 cycles per
       row (d = 9).
     - serious
     - Reads never wait. A clashing write waits one cycle in a one-word buffer per bank, and
       no read can meet the buffered word (it is read again only 16 beats later), which an
       assertion checks.
     - ``gaps`` (one beat every 2 / ``LANES`` cycles once the gaps end), bank-clash
       assertion
   * - R2
     - Freezing the lanes on ``dout_ready`` drops the bank read that is in flight, so a stall
       corrupts one beat in all four slices.
     - serious
     - Nothing is frozen. Read data is captured every cycle after a read, and output uses
       credits.
     - ``backpressure`` with random ``dout_ready``
   * - R3
     - A sink that raises ready only after valid deadlocks a frozen pipeline, and any
       ready-low time stops blocks that produce no output.
     - serious
     - Each slice has a credited output buffer. Only last-block beats need a credit, and
       ``dout_valid`` never waits for ``dout_ready``.
     - ``backpressure`` (ready after valid, ready low through non-last blocks at full input
       rate)
   * - R4
     - A repeated row waits at the head of the queue, never uses the max forward, and its
       record arrives about 30 cycles after acceptance.
     - serious
     - Max select forwards from every in-flight entry of the row. Only the sum merge waits,
       and the record leaves from the exp output.
     - ``repeat`` (back to back and one entry apart), 15-cycle assertion
   * - R5
     - A beat taken before its record is in the slices misses the 14-cycle bound, and a
       last block waits far longer for its reciprocal.
     - serious
     - ``din_ready`` stays low until the next block's record, and for a last block its
       reciprocal and an output credit, are in place.
     - ``cold``, 14-cycle assertion
   * - R6
     - A synchronized ``hresetn`` holds the AHB block in reset for two more cycles, so the
       first write after reset is dropped with an OKAY response.
     - serious
     - ``hresetn`` is used directly as the AHB block's synchronous reset, and ``hreadyout``
       is high in reset.
     - ``ahb`` (write in the first cycle after ``hresetn``, read back)
   * - R7
     - A reset of one domain alone makes a toggle look like a clear request in the other, or
       zeroes several bits of the Gray count at once.
     - serious
     - The clear is a request and acknowledge handshake that acts on a rising request. The
       fabric holds the count while the core reset is seen, and the core clears it only after
       its reset has crossed.
     - ``reset_core``, ``reset_fabric``, ``reset_min`` (each reset at every cycle offset from
       a row count change and from an error clear)
   * - R8
     - Equal maxima were to give s = 1 while two negative infinities were to give NaN.
     - minor
     - s is computed in IEEE arithmetic. Equal finite maxima give 1, and a fully masked row
       gives NaN, which ECO 1 changes to 0.
     - ``special`` (one and two masked blocks), and ``repeat`` in the ECO revision (equal
       maxima, masked rows and masked repeats with s = 0)
   * - R9
     - With ECO 2 one shared clear wipes both error flags.
     - minor
     - The clear carries a held mask with one bit for each flag.
     - ``protocol`` in the ECO revision (clear one flag, the other stays set), since the base
       has one flag
   * - R10
     - The scale bound had two start points, and counted from the handshake it fails for an
       entry that waited in the queue.
     - minor
     - The bound counts from acceptance by the merge pipeline.
     - ``repeat``, 15-cycle assertion
   * - R11
     - Scan and routing growth take the planned cores to 49 to 63% utilization.
     - minor
     - Each core is sized from the placed cell area with about 30% growth, and the top
       outline is derived from the partitions.
     - ``make floorplan-check`` (utilization) on each placed partition, and again after
       routing
   * - R12
     - The central channel has too few tracks for the beat, scale and output buses, and
       nothing can cross a slice.
     - minor
     - Corridors along the north and south edges carry the beats. The central channel
       carries scale, credits and outputs.
     - global-route overflow and congestion of ``smb_top``
   * - R13
     - The planned stages put the bank write 8 cycles after the read, a multiple of 4.
     - minor
     - A read-capture and an operand-select stage give d = 9 with two lanes. One lane takes
       the second element a cycle later, so d = 10, which is below the 32-cycle repeat
       distance and not a multiple of 4. A deferred write still meets the 14-cycle bound
       (H+14 with one lane).
     - ``gaps``, bank-clash and 14-cycle assertions
   * - S1
     - A row that repeats about 10 entries later reads the row state before the first sum is
       written, and finds the sum neither there nor in flight.
     - serious
     - Every completed maximum and sum stays available for forwarding until a state read of
       the row returns it.
     - ``repeat`` (about 10 and 15 entries apart)
   * - S2
     - A second ``ERROR`` clear written while the first is still crossing is dropped after an
       OKAY response.
     - serious
     - Written ones collect in a pending mask and move to the held mask when the handshake
       is idle.
     - ``ahb`` (back-to-back clears, and a second clear while a wrong tag sets the flag, at
       ten release delays)
   * - S3
     - Each clock budget is met while flat skew reaches 140 ps, because the partitions'
       internal latencies differ.
     - serious
     - The 40 ps limit between partitions applies to pin arrival plus the partition's mean
       internal latency, at each corner, and the top's registers are balanced to it.
     - flat insertion and skew check of the routed top at every corner
   * - S4
     - The accept enable did not say which ports it stops. If it stops ``din``, firmware
       that drains the block polls ``IDLE`` for ever.
     - minor
     - The enable gates only ``stat_ready``, and ``IDLE`` means every accepted entry, beat
       and output has drained.
     - ``ahb`` (enable cleared while entries are queued)
   * - I1
     - The partition port budgets were derived for a 545 x 272 um top, while the levels were
       built larger than the outlines at RTL freeze (the statistics unit by 13%).
     - serious
     - Every level is built at its frozen outline, and the budgets are derived again from the
       wire lengths of the placed 447.84 x 223.92 um top. The far broadcast registers are
       fenced in the middle of the channel, which the derivation assumes.
     - ``make budget-report LEVEL=smb_top``, the die-area goals and the partitions' port
       checks at sign-off, flat timing
   * - I2
     - The top's own clock tree came from the tree builder, balanced on placement estimates.
       Flat skew was 135.6 ps at SS, port registers sat up to 94.8 ps from their mean, and a
       register 132 um from its leaf buffer saw 186.8 ps of clock slew.
     - serious
     - One spine tap for each register group (west, channel, east), each ending in free and
       gated branch roots, leaf clusters of at most 40 um, clock gates held in place while the
       tree is built, and branches and groups balanced to the partitions' mean arrival on
       placement estimates. After routing, the top's closing stage balances the tree again on
       sign-off's parasitics (``flow/smb_top/clock_balance.tcl``): in the run with the clock
       balance it took out six delay stages and put in two, and flat skew read 53.9 ps at SS
       and 48.4 ps at FF, the top's own registers 396.0 to 440.0 ps at SS (before: 101.5 ps,
       372.8 to 474.3 ps).
     - flat clock check at SS and FF, the top's clock slew and port-register skew at sign-off
   * - I3
     - Hold at FF was 4.4 ps short on 28 ``u_stage`` entry registers, whose gated clock came
       later than the free-running register feeding them.
     - serious
     - Gated and free branches of a group are balanced to the same latency, and what is left
       is repaired by the closing ECO stage.
     - the top's hold at sign-off, flat timing at FF
   * - I4
     - There was no closing ECO stage. Its first attempt rerouted the whole block, because
       extraction in the ECO session rewrote every net's wires.
     - serious
     - A scripted stage on the routed database reads sign-off's parasitics, changes a bounded
       number of cells and routes only the nets it names. A result that its own extraction
       times with a violation goes through the stage once more, on extracted wires, splitting
       each net over a slew or capacitance limit half way along its route and repairing hold.
       On the ECO top an earlier form of that pass left one slew miss of 328.0 ps against
       320 ps. In the release 1.0 run the second pass split that net 118.2 um along its 236.0 um
       wire, and the ECO top signed off with no slew miss (run record "Release 1.0 run: both
       revisions from a clean clone of b16c3ed"); closed.
     - the stage's own list of changed nets against a comparison of the two databases
   * - I5
     - Flat timing in ``shift`` reported 9,999 unconstrained endpoints, while each level's own
       sign-off timed the same registers.
     - serious
     - The installed STA disables a clock gate's unconditional arc once a conditional arc's
       condition holds (SE at 1), so only the falling edge passed. The flat check reads copies
       of the libraries in which that arc's condition is removed.
     - flat timing in ``func`` and ``shift`` at SS, TT and FF; ``make flat-sta-bad``
       (``gate-case``, ``bad-gate``)
   * - I6
     - Three surviving mutants were test gaps: the slice's output latency, ``stat_idle`` while
       only the statistics unit is busy, and an output store word that is never written.
     - minor
     - The bench checks the output latency exactly; the statistics unit has a bench of its own
       that holds ``stat_idle`` low while a merge or reciprocal runs. The output store never
       held more than 18 of its 23 words, because the 24 credits keep 5 words in the gather
       and one at the head. From release 1.1 the store holds 18 words, with an assertion on
       its count, and every store fills to exactly 18.
     - ``smb_tb`` latency check, ``smb_stats_tb`` (``stats_idle``), ``make store-peak``
   * - I7
     - The ``make signoff`` rehearsal found both partitions already built in its clone.
     - minor
     - ``make signoff`` ran from a clean clone with an empty ``build/`` and built every level
       itself, each step's time recorded. Every level signed off; the partitions' utilization
       limits failed. The run from a clean clone of df1c364, with the chains stitched by clock
       leaf, passed both utilization limits. The release 1.0 run built and signed off both
       revisions from a clean clone of b16c3ed, in three parts, with every step passed.
     - ``make signoff`` from clean clones of 6e5758c, df1c364 and b16c3ed
   * - F1
     - Grid clusters of two-input gates cannot take the 1.0 ECOs: ECO 1 used AND5, AND4, OR5 and
       OR3 in LVT, so rebuilt from two-input spares it needs 65 to 70 cells and a branch twice
       as deep into the scale operand, and the top's ECO 2 put four flops on ``hclk``. A cell's
       threshold voltage cannot change in a metal-only fix.
     - serious
     - Each ECO site holds the kinds and threshold voltages of its 1.0 netlist, at least twice
       its count, and spare flops are counted per clock.
     - ``make spare-report`` (site counts), ``make spare-map`` on the trial placements
       (``runs/2026-12-27-spare-mapping.rst``): ECO 1 and the slice's ECO 2 map wholly, ECO 1's
       branch meets setup at SS by +30.4 ps on placement parasitics; the top's ECO 2 left 7 of
       38 cells beyond reach on the trial, and 2 (at 21.0 and 21.5 um against 20) on the first full
       run's top; with a BUFx2 and an OA21 more at the write-decode site all 38 map on the
       second full run's top (``runs/2026-12-27-second-full-run.rst``)
   * - F2
     - Views renewed before the last flow change fail ``rebuilt`` in the release run, and a
       second full run does not fit the session.
     - serious
     - Every flow change first, then one recorded full run, then the views and
       ``runs/signoff.csv``, then the release run at that commit under ``--release``.
     - closed: the second full run on the 1.1 flow (run record "Second full run on the 1.1
       flow", clean clone of c04d162, 50 of 50 steps passed) gave the views and
       ``runs/signoff.csv`` committed in 01cec89; the release run, ``make signoff RELEASE=1``
       from a clean clone of 18fec83 (run record "Release 1.1 run"), passed 50 of 50 steps in
       4 h 32 min with every level of both revisions at SIGNOFF PASS under ``--release``,
       ``rebuilt`` and ``record`` among the checks
   * - F3
     - Fixing the slice's ECO route alone cannot bring ``make signoff`` within the session: the
       chain through the statistics unit, the top and the ECO top took about 6 h 09 min at 1.0
       without the slice's ECO, and at times more than 15 threads ran.
     - serious
     - The closing stage lifts the clock nets' non-default rules for its region routes (all
       three closing stages), and every step's threads are pinned so that steps that can
       overlap stay within 15.
     - ``runs/2026-12-27-closing-stage-runtime.rst`` (slice ECO 26 min against 3 h 15 min;
       the ECO top's later rounds over their own nets' extent); the second full run's step
       table: one invocation of both revisions in 5 h 09 min, the ECO top's close 2,319 s
   * - F4
     - The statistics unit has no room for spares: at 49.7% of 12,677 um2 about 38 um2 is left,
       and a grid of clusters needs 55 to 60 um2.
     - serious
     - The arithmetic modules are synthesized inside their units, which removes the 6,436 tie
       cells and lets constants propagate; hold buffers, the hold margin and the tree stay.
     - ``make cell-report``: 46,138 cells and 5,623.8 um2 at 1.0's placement, 31,074 and
       3,970.5 um2 with 440 spares on the trial placement (35.0% utilization)
   * - F5
     - A spare flop breaks every script that takes a scan flop for a chained, clocked flop: the
       ECO scripts' nearest-flop search, the stitcher and the floorplan check.
     - serious
     - Every query that selects scan flops by name leaves ``spare_*`` out, and spares carry no
       ``dont_touch``.
     - ``make eco-edit`` of both 1.0 ECOs on spared placements, the floorplan check and scan
       shift run on them (``runs/2026-12-27-spare-mapping.rst``)
