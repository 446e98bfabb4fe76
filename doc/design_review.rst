=======================================
Bainbridge-TCON Design Review Findings
=======================================

1 Scope
=======

The plan was reviewed against the requirements by working concrete cases through it: ordinary operation, limits and mode
changes, and the timing, area and power budgets. Each finding below was shown with a failing case, and the plan was fixed
before the RTL was written. A second reading of the plan gave the cases S1 to S5. No requirement was eased by any fix.

The clock structure of the layout was changed after the first sign-off: a planned trunk for ``core_clk``, a link trunk from a
clock mux placed between the two clock pads, and the link capture group at its pads (Bainbridge-TCON Timing Controller
specification, section 3.2). The changed clocking section was reviewed once more against the requirements alone, by working cases
through it. Its findings are the items C1 to C10 in section 3, each with what was done and the check that covers it.

Release 1.1 added a revision register and a spare-cell fabric (specification, section 9). That section and the register's entry in
the interface specification were read against the requirements alone, working cases in ordinary use, at mode changes and against
the budgets. Its findings are the items E1 to E6 in section 4.

Release 1.2 makes the polarity of the panel's sync and enable outputs programmable by a metal-only change (specification, section
9.4). That section and the polarity sections of the interface specification were read in the same way, against the requirements
alone, and the findings were then checked against the figures measured on the changed layout. They are the items P1 to P10 in
section 5.

Release 2.0's plan (specification, section 10) was read in the same way; its findings are the items R2-1 to R2-7 in section 6.
Release 3.0's power plan (specification, section 11) was read by one reader who had no part in it, against the requirements and
the RTL that implements it, with the locked testbench run on that RTL; its findings are the items G1 to G4 in section 7.
Release 4.0's test plan (specification, section 12) was read by one reader who had no part in it, against the requirements, the
test logic and release 3.0's final netlist; its findings are the items T1 to T8 in section 8.

2 Findings
==========

The table gives each failing case with its severity, the fix and the test or run that covers it. A run named ``bench:NAME`` is a
run of the top-level testbench, and ``unit:NAME`` a unit testbench.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Credits came back word by word, so the receiver started line k+2 while line k was shown, and bursts ran at the panel's
       pixel rate (about 1.3 million link cycles a frame against 144,000).
     - serious
     - Credits of a line are granted only when its line-buffer half is free, and a frame's first lines only at acceptance.
     - ``bench:workload`` figure ``frame_link_cycles`` and its no-stall assertion, and the credit model
   * - R2
     - A two-word pop moved the Gray read pointer by two steps, so the link side could read a wrong occupancy and return credits
       for unread words.
     - serious
     - Each FIFO entry holds two words, and each Gray pointer moves at most one step per cycle of its own clock.
     - pointer assertions in ``link_fifo``, ``unit:link``, and ``bench:workload`` at 87.5 MHz
   * - R3
     - A two-word pop could complete two pixels in one cycle, giving each single-port table two reads in one cycle.
     - moderate
     - The pixel path takes at most one pixel per cycle.
     - one pixel register at the path's input, and an assertion that no entry is loaded while it is busy (``pixel_unpack``),
       and ``bench:workload``
   * - R4
     - A reset of one domain with words in flight lost or duplicated credits and left the pointers inconsistent.
     - serious
     - A reset of either domain resets both FIFO sides and the credit logic, ``link_rclk`` stops during it, and the receiver
       clears its count.
     - credit model, ``bench:reset_link``, ``bench:reset_core`` and ``bench:reset_pin``
   * - R5
     - The BIST address ran past 512 on the small macros, which aliased and failed good memories.
     - serious
     - Each macro's BIST stage disables its enable and compare at or above its own depth.
     - ``bench:bist`` on RTL and netlist, and ``unit:mbist`` with a planted fault
   * - R6
     - Pixels of one bin one and two cycles apart read a histogram word in the cycle of its write, and counts were lost.
     - serious
     - The read-modify-write forwards from every stage up to the write.
     - ``unit:dimming`` flat and alternating images, and ``bench:spi`` histogram readback against the model
   * - R7
     - Panel outputs launched on ``core_clk`` were timed over one core period against the 60 ns budget.
     - serious
     - ``pnl_clk`` is a generated clock on a buffer after the divider, and clocks the panel output registers.
     - sign-off timing of ``func`` and ``bist`` with the panel budget
   * - R8
     - The ``bist`` mode defined no link or panel clock, so their budgets bound nothing.
     - moderate
     - ``bist`` defines every functional clock.
     - early sign-off run in CI, and full sign-off in ``bist``
   * - R9
     - With ``link_rclk`` tapped near the pad, the credit output missed by 0.66 ns at 87.5 MHz.
     - moderate
     - ``link_rclk`` comes from a clock gate at the leaf next to the credit register.
     - sign-off timing of ``link_credit``, and the insertion-delay script
   * - R10
     - At two candidates per pass, four passes of 3 cycles took 12 cycles while groups can come every 8.
     - moderate
     - The encoder accepts a group every 8 cycles at 2, 4 and 8 candidates.
     - ``unit:codec`` at 2, 4 and 8 candidates with groups every 8 cycles
   * - R11
     - A store frame after reset showed uninitialized memory, and after BIST the frame was overdriven from zero tables.
     - moderate
     - Store-valid gives black store frames, and overdrive stays off after reset and BIST until enabled.
     - four-state reset simulation, ``bench:self_refresh`` and ``bench:bist``
   * - R12
     - BIST could start while the panel read the line buffer, against the datasheet's idle cycle around the BIST enable.
     - moderate
     - Idle cycles around each BIST enable edge, and functional access blocked for the whole run.
     - assertion in each SRAM wrapper, and ``bench:bist``
   * - R13
     - Over SPI a histogram readback needs 1.64 ms, but a finished histogram lasted one or two line times.
     - moderate
     - Two 16-bit counts per word, with the halves alternating by link frame.
     - ``bench:spi`` readback during consecutive link frames
   * - R14
     - A static pixel decoded a few levels off was overdriven in every frame.
     - moderate
     - Overdrive is bypassed where current and previous differ by no more than the group's error bound (see S5).
     - ``bench:errors`` static image over three frames
   * - R15
     - Most ``VDD!`` stripes of an SRAM end near its pin edge, so a uniform Metal5 pitch could miss them at the hot spot.
     - moderate
     - One Metal5 VDD and VSS pair inside the band at every macro's pin edge.
     - sign-off grid and drop checks, and the drop map at the macro pin edges
   * - S1
     - A receiver that spends every credit on frame 1 had none left to send frame 2's FRAME_START, whose acceptance released the
       credits, so the link deadlocked. After reset a full credit return let the receiver start line 1 and stall inside it.
     - serious
     - FRAME_START needs no credit and one FIFO entry is kept free for it. Pixel credits are granted only after acceptance, line
       by line.
     - credit model, ``bench:abort``, and the bench's receiver model, which never sends a data word without a credit
   * - S2
     - After an aborted frame, leftover words at the FIFO head could block every later FRAME_START.
     - serious
     - The abort causes are defined, and outside an accepted link frame every data entry at the head is popped and discarded,
       with its credits returned without pacing.
     - credit model, and ``bench:abort`` with an underrun while the receiver is paused and the rest of the frame discarded
   * - S3
     - A synchronizer on the SPI reset swallowed the first clock edges of the first transfer after reset.
     - serious
     - The SPI domain is reset directly by ``rst_n`` and its bit counter by ``spi_cs_n`` high, with the clock idle at the release.
     - ``unit:control`` first transfer after reset, and ``bench:reset_pin``
   * - S4
     - The percentile scan or a readback could read a histogram word in the cycle of its increment's write, whose result the
       macro does not define.
     - serious
     - Scan and readback reads are issued only in cycles in which port B is not writing the same word.
     - ``unit:dimming`` readback during counting of a flat image
   * - S5
     - A single threshold equal to the codec's largest error (at least 20 levels for any 3:1 codec of this form) bypassed
       overdrive for ordinary transitions.
     - moderate
     - The threshold is the error bound of each group's stored quantizer, which the decoder passes on.
     - ``bench:errors`` flat area stepping 100 to 118 with overdrive on, and the ``unit:codec`` bound property

3 Clock Structure Review
========================

The table gives each case of the clock structure review, its severity as the review rated it, what was done and the check that
covers it. Figures come from trial layout t8 (run R13d), which has the flow of the final layout, checked by sign-off's slack
check and the project's clock tree check.

.. list-table:: Clock structure findings
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Case
     - Severity
     - Disposition
     - Covered by
   * - C1
     - The flow repairs hold in the functional mode alone, so scan stitches between registers under different core taps and
       paths between trees could miss hold in shift, by about 0.1 ns at the fast corner on the review's estimate.
     - serious
     - No change, because sign-off times shift at all three corners, and t8 meets hold there by +0.247 ns (slow), +0.187 ns
       (typical) and +0.108 ns (fast). The stitches also carry the hold repair of the functional mode on their scan-data pins.
     - sign-off ``hold/shift/*``
   * - C2
     - The link tree is delayed to the core mean only when it comes earlier, and no tolerance is stated for the test clock taps.
     - moderate
     - The flow prints each test tap's aim and arrival (t8: link 0.755 and 0.883 ns, SPI 0.943 and 0.867 ns, panel 1.624 and
       1.800 ns). The difference at the link mux is taken up by the shift padding of C3.
     - ``cts.log``, and sign-off ``hold/shift/*``
   * - C3
     - Lowering the link inputs' minimum delay in the flow could relax functional hold if the lead came out negative, and must
       not reach sign-off's constraints.
     - moderate
     - The delay is lowered only by a positive lead, measured again after routing and in the ECO stage, in the flow's session
       alone. Sign-off reads the unchanged constraints of each mode.
     - ``flow/corners.tcl``, and sign-off ``hold/func/*`` and ``hold/shift/*``
   * - C4
     - The specification's section 8.1 said that the link tree must not be much shallower than the scan clock's way to the
       mux, but the tree behind the mux is common to both modes and cancels.
     - minor
     - Reworded to say that the difference between the arrivals at the mux's two inputs is what counts.
     - specification, section 8.1
   * - C5
     - The link insertion delay was not derived, and the mux between the pads adds some 3 mm of clock route.
     - moderate
     - Measured instead of derived, at 1.966 ns from the pad's input on t8, against the specification's 3.5 ns.
     - ``make check-clock-tree``
   * - C6
     - Trunk nodes placed at balance points can fall on a macro, and the balance is computed before routing.
     - moderate
     - Nodes are moved out of every macro and its halo before legalization. The skew after routing and extraction is measured:
       0.467 ns on t8, against 0.6 ns.
     - ``make check-clock-tree``
   * - C7
     - ``sg13g2_buf_2`` padding cells could give a slow clock edge, and they add to the clock path that on-chip variation scales.
     - minor
     - Padding drives only the input of a trunk node, tap or SRAM buffer. Sign-off checks clock slew at every register pin and
       applies its 5% derates to the padding as to the rest of the tree.
     - sign-off ``clocks``, ``slack``
   * - C8
     - The ``link_credit`` window against ``link_rclk`` depends on the gate and the credit register sharing a leaf.
     - none
     - The flow moves the gate onto the credit register's leaf by script, and sizes the delay cells on the credit path with
       0.1 ns more setup than hold. t8 has +0.435 ns setup (slow) and +0.360 ns hold (fast).
     - sign-off ``output_setup/func/*``, ``output_hold/func/*``
   * - C9
     - The panel registers seemed unclocked, with only a generated clock on the port.
     - none
     - The reviewed section left this out. ``pnl_clk`` is also defined at the clock cell's output (specification, section 2.9),
       and the panel registers are timed against it.
     - sign-off ``slack``
   * - C10
     - A change of ``test_mode`` while clocks run gives runt pulses through the clock muxes in three domains.
     - minor
     - Not changed, because ``test_mode`` is a static pin, set before clocks start and held through a test. This is stated in the
       integration notes.
     - integration notes

4 Engineering Changes Review
============================

The table gives each case of the review of the revision register and the spare fabric, its severity as the review rated it, what
was done and the check that covers it.

.. list-table:: Engineering changes findings
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Case
     - Severity
     - Disposition
     - Covered by
   * - E1
     - A fix that joins a spare flop's ``D`` (0.109 um2 of gate) to a net 300 um away carries about 60 um2 of low metal, an
       antenna ratio near 550 against 200. The flow's antenna repair would insert a diode, and its ECO stage resizes, buffers and
       legalizes, so a fix made with the release flow would change the base layers.
     - serious
     - Each group holds a spare diode, and the specification (section 9.3) now states the metal-only procedure: every instance
       locked, no placement, resizing, buffering or diode insertion, antennas fixed by a higher metal or the spare diode.
     - ``make metal-trial``: on release 1.1 (run R20), a revision bit moved and a two-inverter fix routed in metal alone with
       0 antenna violations, sign-off ``frozen`` passing and the kit's main DRC deck and LVS clean on the changed GDS
   * - E2
     - A spare flop moved onto a leaf of the link tree makes a ninth sink on a leaf that drives eight, which breaks the kit's
       fanout limit, and adds unbalanced wire to a tree with 2.99 ns for pad, tree and flop.
     - moderate
     - The spare flops of the link group are sinks of ``link_clk`` from the start, and the others of ``core_clk``, so no clock
       pin moves in a fix.
     - ``make check-spares`` (clock of each spare flop), sign-off ``electrical``, ``clocks``
   * - E3
     - The corridors between banks hold no logic at global placement (soft blockage), so a share in proportion to their logic
       gives them nothing to centre a group on.
     - minor
     - Each corridor gets one group at its middle; the proportional share covers the north rows, the codec channel, the south
       rows and the link group.
     - ``make check-spares`` (groups by region)
   * - E4
     - The scan section said that every register except the synchronizer stages is a scan flop, which the spare flops break.
     - minor
     - Section 5.1 names the spare flops as the second exception.
     - specification, section 5.1; ``make check-spares`` (no spare on a chain)
   * - E5
     - Raising the metal revision changes what the RTL, the testbench and the register table give for REVISION, which a change in
       metal alone does not reach, so equivalence and the bench would fail on the changed netlist.
     - minor
     - Section 9.3 states that the RTL and testbench side of a metal-only change, the new revision included, is a patch that the
       build applies to a copy.
     - specification, section 9.3
   * - E6
     - Sign-off's equivalence might not accept about 70 registers in the final netlist that the RTL lacks, even with open
       outputs.
     - risk
     - Run on the layout with the fabric before release.
     - sign-off ``equiv``, ``rtl``

5 Release 1.2 Review
====================

The table gives each case of the review of release 1.2, its severity as the review rated it, what was done and the check that
covers it. Run R23 is the change applied to release 1.1's final layout, with sign-off's frozen, routing, antenna, electrical,
parasitics and slack checks on it, the equivalence of the changed layout with the patched RTL at every compare point (``make
change-equiv``), and the timing of every new path in ``func``, ``shift`` and ``bist`` at each corner (``make change-timing``).
R24 is the whole sign-off of release 1.2. A run named ``bench:NAME`` here is a run of the patched testbench on the release 1.2
copy (``make eco-bench``).

.. list-table:: Release 1.2 findings
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Case
     - Severity
     - Disposition
     - Covered by
   * - P1
     - Each polarity register drives a net of 1.0 to 1.3 mm to its XOR gate from an ``sg13g2_dfrbp_1``, which could break the
       0.3 pF capacitance limit.
     - moderate
     - No change needed. Sign-off's electrical check passes all 28 of its items on the changed layout, with no slew,
       capacitance or fanout violation.
     - sign-off ``electrical`` (R23, R24)
   * - P2
     - The expected timing of specification section 9.4 left out the write paths into the three registers, whose data and
       strobe reach spare flops on another leaf of the core tree (a hold risk at the fast corner), and the nets that gain load.
     - moderate
     - Section 9.4 now gives the measured slack of every new path and of the captures that they join. The worst is the hold of
       the write path into HS_INVERT, +0.105 ns at the fast corner against the change's target of +0.05 ns.
     - ``make change-timing`` (R23), and sign-off ``slack`` (R23, R24)
   * - P3
     - Had the tapped strobe been shared with the clear of od_enable at a BIST start, a COMMAND write could load the polarity
       bits.
     - moderate
     - Only the true CONTROL write strobe (``u_reg_file._0751_``) is tapped, and section 9.4 names it and drops its complement.
       The patched RTL loads the bits on a CONTROL write alone.
     - equivalence of the changed layout with the patched RTL (R23), and ``bench:polarity``, which writes bist_start and
       checks that the bits hold
   * - P4
     - Software written for release 1.1 may write 1 to CONTROL[4:2], which that release ignored, and would now invert the pins.
     - moderate
     - The interface specification (section 6.1) states that software ported from release 1.1 must write 0 to those bits
       unless it means to invert a pin, and 0 to the reserved bits [15:5].
     - documentation only
   * - P5
     - In a core soft reset an active-low panel sees its syncs and enable asserted for about 0.26 us with ``pnl_clk`` stopped,
       and takes one false sample at the first edge after it, but no integrator action was given.
     - moderate
     - The interface specification (section 4.2) tells the integrator to hold the panel in its own reset, or disabled, around a
       core soft reset, or else to accept that sample. The design is not changed, because a second register per pin on
       ``pnl_clk`` and a clock tree change are beyond the spare fabric.
     - ``bench:reset_core`` with the polarity bits set (pins low in the reset, inactive level after it)
   * - P6
     - The read path gains two gates for bits 2 and 4 and one for bit 3, and the panel path cost was put at 0.3 to 1.5 ns but
       is about 1.9 ns at the slow corner.
     - minor
     - Section 9.4 gives the measured cost, 0.86 to 1.09 ns on the read path and 1.57 to 2.00 ns on the panel path, within
       the targets.
     - ``make change-timing`` (R23)
   * - P7
     - Specification section 2.9 says that the registers feeding the panel output registers change 6 core cycles before each
       ``pnl_clk`` rising edge, which the polarity registers do not, since a CONTROL write can execute at any core edge.
     - minor
     - Section 2.9 is amended. Those paths are timed in one core cycle, with no timing exception.
     - ``make change-timing`` (R23), and sign-off ``slack`` (R23, R24)
   * - P8
     - The new register nets of more than 1 mm could break an antenna rule.
     - minor
     - The router found two antenna violations on the changed nets at global routing and mended both by a jump to a higher
       layer. No spare diode was used, and section 9.4 states this.
     - sign-off ``antenna`` on every net (R23), and the kit's complete deck on the changed GDS (R25)
   * - P9
     - The spare-cell file did not mark the cells that a change had taken, so a later change could pick a used cell.
     - minor
     - The file gains a ``used_by`` column (specification, section 9.2), and the 16 cells of release 1.2 carry
       ``release_1_2``.
     - ``make check-spares``, which lists the used cells and holds the other 724 to the spare rules
   * - P10
     - Section 7 of the interface specification gave the next ``pnl_clk`` rising edge for a polarity write, without the
       exception of section 4.1 for an edge made by the same core clock edge as the write.
     - minor
     - Section 7 states the exception and points to section 4.1.
     - ``bench:polarity``, whose monitor holds each change to the window of section 4.1

6 Release 2.0 Review
====================

The plan of release 2.0, section 10 of the specification as first written, was reviewed against the requirements alone, with
cases worked in ordinary operation, at limits and mode changes, and against the budgets. The table gives each case with
its severity as the review rated it, what was done and the check or run that covers it. Run R29 is the floorplan trials, R30 the
layouts routed after the review, and R31 the sign-off of release 2.0.

.. list-table:: Release 2.0 findings
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Case
     - Severity
     - Disposition
     - Covered by
   * - R2-1
     - Each core side was rounded up on its own, to 5,074 sites by 645 rows and a die of 3,154 um. A core of 5,076 sites by
       644 rows also holds the 5,930,264 um2 and gives 3,150 um, 25,216 um2 less. The histogram's top at 2,793.95 um lay
       above the flow's core edge of 2,793.42 um.
     - medium
     - Site and row counts are chosen together. The core is 5,076 sites by 644 rows, the die 3,150 um, the smallest square
       that holds the area, and the die-area goal 9,922,500 um2. Section 10.1 gives the flow's outline.
     - sign-off goals of run R31, and ``make derivative-check-floorplan`` at 70% in CI
   * - R2-2
     - The halos left 3.46 um, less than one row, along the north edge, so no row stood in front of a north pad. The core
       trunk's root fell in bank 4's keep-out and would land about 660 um away in the codec channel, with its pad net across
       bank 4 adding to every core arrival and to the link insertion delay.
     - high
     - A north band of 60 um lies above the bank rows and the column's macros, with about 40 um of rows over the whole
       width. The root stands in front of the ``core_clk`` pad at (1,672.8, 2,782.1) um, and the link clock mux at
       (397, 2,729) um, 1,271 um from each clock pad. The trunk first took 156 delay buffers (36 in release 1.1), because
       the north band's lone spare flip-flops made four taps deep; with taps bounded at 450 um it takes 35 (section 10.6).
     - run R30 (v1 and the final layout), the clock tree check of R31 (skew, tap spread, link insertion), and R38 and R39
       for the bounded taps
   * - R2-3
     - Release 1.1's spare step paired the banks of one column, so two corridor groups fell inside banks 0 and 1 and two in
       the 39.68 um corridor between the bank columns, which is narrower than two halos and holds no row. The 500 um and
       600 um reach was measured from those points, so 486.0 um was not shown.
     - medium
     - The derivative's placement step moves every group with cells in a macro keep-out whole to the nearest free place
       before legalization (up to 346 um). The corridor is 40.16 um. The layout holds 27 groups of 20 cells, with the
       worst logic cell 485.9 um from a group at placement (section 10.8).
     - ``make check-spares`` of R31, from each group's placed cells
   * - R2-4
     - The target table gave the 10-cycle path from the FIFO to the line buffer, the clock skew and insertion delay (as 0.5 ns
       and 3.0 ns) and DRC as aims, so a layout with 0.62 ns skew, 3.6 ns insertion or an 11-cycle path missed no limit.
     - medium
     - The table lists the specification's limits (slack 0 ns, skew 0.6 ns, insertion 3.5 ns, 10 cycles, drop 1.6%, DRC
       and LVS clean with no waiver), release 2.0's goals (die area, +0.30 ns setup, +0.05 ns hold, 1.2% drop) and the
       project's aims.
     - specification, section 10, and sign-off goals of run R31
   * - R2-5
     - The forecast of about 0.85% scaled release 1.1's 0.84% by power alone. The Metal1 rail and via part grows with the
       cells' current density as the area outside the macros shrinks from 4.24 to 2.33 mm2. The quoted 87 mW matched
       neither R18's 105.04 mW nor its 97.9 mW without pads.
     - medium
     - No forecast is given. Section 10.5 quotes R18's power, states the rail part, and takes the derivative's drop from its
       sign-off run.
     - sign-off goals of run R31 (drop 1.2%)
   * - R2-6
     - The codec channel was said to carry two thirds of release 1.1's nets, but four banks face it over 1,608.64 um, 0.87
       nets per um against 0.75. The widths were called confirmed by global routing, which had left 119 tracks with its
       tightest edge at 108%.
     - low
     - Section 10.4 states the density against release 1.1's and rests the widths on the detailed route. Global routing of
       the chosen floorplan left 120 tracks on 65 edges (tightest 103%), and the detailed router cleared them.
     - run R30, and specification, section 10.4
   * - R2-7
     - The floorplan choice gave t2's overflow as 12,133 and t10's hold before repair as -0.11 ns, where R29 has 12,087 and
       -0.072 ns, and set a half-perimeter length of 3.25 m against t1's global-route 5.19 m.
     - low
     - The figures are R29's, and every wire length is the global router's (t1 5.19 m, t10 4.68 m).
     - run R29, and specification, section 10.10

7 Release 3.0 Review
====================

The power plan of release 3.0, section 11 of the specification as first drafted, was reviewed by one reader who had no part in
it, against the requirements and release 2.0's specification. The review read the gating patch and the patched RTL (every gate,
its enable, drain and closed-gate assertion), the constraints of the three modes, the clock trunk and clock tree scripts with
release 3.0's settings, run R48, and the clock tree stage logs of two layout trials. It ran the locked testbench on the RTL with
all 44 gates, and all nine runs passed with no assertion error. It ran no scan shift, gate-level or four-state simulation, no
sign-off and no power measurement. The table gives each finding with its failing case, its severity as the review rated it, what
was done and the check or run that covers it.

.. list-table:: Release 3.0 findings
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Case
     - Severity
     - Disposition
     - Covered by
   * - G1
     - The plan said that registers behind a gate left as a sink of its tap come later than the tap's other registers by the
       gate's delay. The placer put the frame store's six capture gates beside the logic that drives their enables, up to
       1.5 mm from their 64 registers along the banks' pin edges, and the trees below them came 0.82 to 1.55 ns deep. One
       tap spanned 3.28 to 5.02 ns, which sets the core clock skew near 1.75 ns against the limit of 0.6 ns. The balance
       added 203 delay buffers, the core mean arrival moved from 3.28 to 4.15 ns, and the link tree followed it by 8
       buffers, so a FIFO register came about 3.8 ns after the board driver against the limit of 3.5 ns.
     - high
     - Every gate with 60 registers or more, the capture gates included, is copied into taps of its own at its registers'
       centre (section 11.5). The trunk takes 124 delay buffers, the core mean arrival is 3.28 ns, and the FIFO entry gates,
       33 registers inside the FIFO, stay sinks with their registers 0.3 to 0.4 ns behind their tap's others.
     - trial t5 of R49 (skew 0.432 ns, link insertion 2.475 ns), and the clock tree check and ``clocks`` of release 3.0's
       sign-off
   * - G2
     - The plan said the eight chains keep their lengths, but the drain counters and two new registers add 12 flops (chain 2
       has 771 against 769). A register behind a gate shifts only through its gate copy's ``SCE`` pin, and no check that had
       run covered those pins: the equivalence holds ``scan_en`` at 0, the testbench never raises it, and no scan shift ran
       on release 3.0. A copy whose ``SCE`` lost its net would pass every check that had run and break its chain.
     - medium
     - Section 11.4 gives the chain lengths (771 to 779 flops). The scan shift check flushes every chain of release 3.0's
       final netlist, and a planted fault ties one gate tap's ``SCE`` low, which must break a chain
       (``check-scan-shift-gate-bad``).
     - ``make release-3-0-checks``: check-scan-shift and check-scan-shift-gate-bad
   * - G3
     - The plan said the enables are timed as clock gating checks in every mode, but ``bist_active`` and ``scan_en`` are held
       by case analysis in all three modes, so their edges into the enables and test enables are timed in none.
       ``bist_active`` runs to both bank columns. An edge a cycle late does no harm, because ``bist_active`` rises six cycles
       before the first BIST read and falls three cycles after the last capture, but no document said so.
     - low
     - Section 11.3 states both as static at the gates, with the idle cycles that make them so.
     - specification, section 11.3
   * - G4
     - The plan cited R48 for the capture gates, which R48 did not yet hold, and their two planted faults (no reset drain,
       and the enable a cycle late) were not committed. The cases of a core reset during a read, which the reset drain is for,
       rested on no recorded run.
     - low
     - R48 gives the capture gates with all nine testbench runs, the synthesis figures, the open shares and both planted
       faults, which are in the gate-fault target.
     - ``make release-3-0-bench`` (reset_core, reset_pin, bist) and ``make release-3-0-gate-faults``

The cases below were worked through and found sound.

.. table:: Release 3.0 cases found sound

   ======================================  ========================================================================================
   Case                                    Outcome
   ======================================  ========================================================================================
   First word of a burst                   The entry's enable is the write and the registered write pointer, so its gate opens in
                                           the write cycle. The FIFO is proved equal to release 2.0's (R48).
   First pixel after a line start          ``head_valid`` is a register and opens the unpack gate in the cycle before the load.
                                           The pixel load opens overdrive and dimming in the cycle their inputs change.
   Register write, table load, readback    A bypass change, a pending table write and a readback each open their gate in the
                                           cycle the gated registers would first load the new value.
   Reset of each domain in mid-traffic     Every drain counter resets full, so each unit gate is open through the reset and after
                                           it, and the capture gates are open in the first cycle after it.
   Credit return with the link idle        The grant counter, the credit register and the returned clock's gate are not gated.
   BIST start and abort                    The BIST controller has no abort input, so only a core reset ends a run early, and the
                                           reset drain covers the read that it cuts off.
   X through enables                       Every enable term is a register with a reset, so no gate latch holds X after a reset.
   Glitches on gated clocks                The gates are latch based, and each enable comes from registers of the gate's own
                                           clock, below the gate's clock pin, so hold at the enable pin has margin.
   Enable setup at 85 MHz, slow corner     A copy's clock pin leads its registers by at most 1.9 ns, which leaves about 9 ns for
                                           the enable cone and net; the clock tree stage's worst core setup was +1.305 ns.
   FIFO crossing with gated entries        An entry is written about 0.9 ns after its pointer leaves the link side, and the head
                                           register reads a slot only after the pointer has passed the two-stage synchronizer.
   Scan capture with ``scan_en`` low       A register behind a closed gate holds as the functional logic sets the gate, which
                                           changes no functional behaviour; fault coverage is measured in no release.
   Equivalence with gate copies            The final netlist is proved equal to its RTL with the copies allowed, with ``scan_en``
                                           and ``test_mode`` at 0 (G2 covers the test enables).
   ======================================  ========================================================================================

8 Release 4.0 Review
====================

The test plan of release 4.0, section 12 of the specification as first drafted, was reviewed by one reader who had no part in
it, against the requirements and the specification. The review read the plan, the test logic patch with the release 4.0 RTL,
release 3.0's final netlist with its chain trace, and the capture timing of release 3.0's layout. It simulated the return from
test mode in three orders on the release 4.0 RTL with BIST over SPI afterwards, flipped each SRAM wrapper input alone in test
mode, and loaded, captured and unloaded release 3.0's final netlist through its pads while watching the macro pins. It ran
OpenSTA on release 3.0's netlist for the path from ``scan_en``. It ran no pattern generation, no fault simulation, no timing of
release 4.0's new paths, and it read the synchronizer bypass of section 12.5 as text only, because the patch it read did not
yet hold it. The table gives each finding with its failing case, its severity as the review rated it, what was done and the
check or run that covers it.

.. list-table:: Release 4.0 findings
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Case
     - Severity
     - Disposition
     - Covered by
   * - T1
     - The session's return to function never set ``scan_en`` back to 0. Simulated that way, BIST read no macro and reported an
       unknown status (0x00X8), and ``link_rclk`` rose 99 times while the link side was in reset, which section 3.4 forbids. The
       release of ``rst_n`` also lacked the SPI pin condition of section 3.4.
     - medium
     - Section 12.1 gives the return as an ordered list, ``scan_en`` low first and the SPI pins idle at the release, and the STIL
       test procedure follows it. With that order BIST passes (status 0x0018).
     - ``make release-4-0-test-exit``: the ordered exit passes and the first draft's order fails
   * - T2
     - The functional enable, address, data and mask pins of the macros are tested by nothing, because a macro takes its BIST
       inputs while its BIST enable is high, yet the plan counted them as untestable, which takes about 2,200 stuck-at faults
       out of the coverage goal. Moving release 3.0's 4,686 macro pin faults to untestable alone raises its test coverage from
       91.90% to 94.14%.
     - medium
     - The pins stay untestable, since the held enables block them under the test-mode constants as the fault classes define.
       The coverage report gives them a line of their own, and the README and the closing figures give the test coverage with
       them counted as not detected beside the goal's figure. A functional macro test over SPI and the link was not written.
     - coverage report of the pattern generator
   * - T3
     - Release 4.0 releases a macro's BIST enable the moment ``test_mode`` falls. With ``rst_n`` high and the clock running, a
       shifted BIST stage state accesses the macro in the same cycle, which its datasheet forbids, and the wrapper's assertion
       fires.
     - low
     - Section 12.1 states that ``test_mode`` may fall only while ``rst_n`` is low, and the STIL procedure does so.
     - ``make release-4-0-test-exit``: the live exit must fail, and does
   * - T4
     - The plan said the ``pnl_clk`` port carries ``core_clk`` in test mode. The netlist drives it from the divider register
       through its buffer in every mode, and in shift it changed 1,330 times, always with that register.
     - low
     - Section 12.8 and the capture constraints' comments are corrected. The divider register's output is a strobed output
       and not untestable.
     - the capture netlist testbench of the review, and the generator's class report
   * - T5
     - Each bank's observe register folded all 64 copies of the BIST data bit, four to a bit, so they cancelled and the bit and
       its driver were unobserved: one of 113 single input flips was not seen.
     - low
     - The bank fold takes one copy of the BIST data bit and no BIST mask pin, which the BIST stage ties high. The SRAM wrapper
       testbench's fold model follows it.
     - ``make release-4-0-observe-reach`` (113 flips, none unobserved) and ``release-4-0-unit-benches``
   * - T6
     - The path from the ``scan_en`` pad to the gates' test enables and the scan flops is constant in both test modes, so no
       mode times it, although launch-on-capture rests on it settling before the launch edge. Without the case analysis it is
       4.64 ns at the slow corner before wiring.
     - low
     - The path is timed by the project's own check against the shift clock, with ``scan_en`` driven at the STIL's 20 ns after
       the edge, 5 ns either side. Sign-off still holds ``scan_en`` in every mode.
     - ``make release-4-0-scan-enable`` (verification, section 11.3): setup +6.188 ns and hold +12.701 ns at the slow corner
       over 6,403 endpoints (R66), and its planted late ``scan_en``
   * - T7
     - The bank capture registers hold through both launch-on-capture pulses, so they launch no transition and the bank select
       and transport into the read word register get no at-speed test from scan or from BIST.
     - low
     - The gap is stated in section 12.4. No logic is added on the bank read path.
     - generator report of the transition faults on the bank read registers
   * - T8
     - Three statements were wrong against the netlist. A gate test enable stuck high is not found by chain patterns, the spare
       flip-flops hold 0 through their tied resets, and 1,796 encoder and decoder registers have no reset, so a reset pattern
       cannot test every register's reset pin.
     - low
     - Sections 12.5, 12.6 and 12.7 are corrected.
     - the generator's class report
