=====================================================
R49 Release 3.0 Layout Trials
=====================================================

1 Runs
======

Trial layouts of release 3.0 in working builds, each taken from synthesis through the ECO stage and the GDS with ``make
RELEASE=3.0 eco gds`` (about 3.5 min on 4 and 8 threads) and judged by sign-off's ``slack``, ``electrical`` and ``clocks``
checks (``signoff run signoff/tcon_top_3_0.toml --only ...``), by the clock tree check on sign-off's parasitics of the slow
corner, and on the last trial by the link and self-refresh variants' ``power`` and ``ir`` checks. They answered four questions:
how the trunk takes the gates, what the flow's extraction changes, why three macros' clock pins broke the slew limit, and
whether global routing can end with no overflow on release 2.0's macro places.

The trials ran in the order below. Each used the netlist of its time: the unit gates and FIFO entry gates (38 gates), then the
dimming gate (39), then the frame store's capture gates (45 gate cells with the returned clock's gate).

.. table:: Release 3.0 layout trials

   =====  =========================================================  ======  ======  =========  =========  ==========  ========
   Trial  Change                                                     Setup   Hold    Skew       Spread     Link ins.   Delay
                                                                     (ns)    (ns)    (ns)       (ns)       (ns)        buffers
   =====  =========================================================  ======  ======  =========  =========  ==========  ========
   t1     unit gates as taps, release 2.0's scripts and extraction   +0.274  +0.108  -          -          -           68
   t2     plain stage scripts, extraction of R46, no hold split      +0.333  +0.112  0.300      0.255      2.506       68
   t3     t2 with the dimming gate                                   -       -       -          -          -           -
   t4     t3 with the capture gates as tap sinks                     -       -       -          -          -           203
   t5     capture gates as taps, macro delay ahead of their buffer   +0.476  +0.121  0.432      0.425      2.475       124
   =====  =========================================================  ======  ======  =========  =========  ==========  ========

Slack is sign-off's worst in any mode and corner; skew, tap spread and link insertion are the clock tree check's figures on
sign-off's parasitics. A dash marks a figure that was not measured on that trial. Release 2.0 had 35 delay buffers (R39).

2 Gates in the trunk
====================

The trunk copies a gate into taps of its own when it has at least ``CLOCK_GATE_TAP_SINKS`` registers behind it. At 100 (t1 to t4)
the frame store's capture gates, 64 registers each, stayed sinks of their taps. The placer had put all six beside the frame
store's control logic at (1,120 to 1,147, 1,440 to 1,463) um, up to 1.5 mm from the registers along the banks' pin edges, and the
tree builder's trees below them came 0.8 to 1.5 ns deep. One tap then spanned 3.31 to 5.05 ns, the balance added 203 delay
buffers and moved the core tree's mean register arrival from 3.28 to 4.15 ns, and the link tree followed it by 8 buffers (t4,
clock tree stage log, placement estimate). At 60 (t5) each capture gate becomes a tap at its registers' centre:

.. code-block:: text

   clock_trunk: gate u_core.u_frame_store.g_bank\[5\].u_bank.g_capture_gate.u_clock_gate.u_cell with 64 sinks in 1 taps
   clock_trunk: gate u_core.u_frame_encoder.u_clock_gate.u_cell with 1197 sinks in 8 taps
   clock_trunk: clkcore_ 124 delay buffers in all
   clock_trunk: mean register arrival, core 3.277 ns, link 3.050 ns

The gated taps are 0.53 to 0.77 ns deep below their input on the placement estimate, against 0.35 to 0.59 ns for most buffer taps,
because the gate cell drives the tree builder's root inverter with the drive of a single-strength cell. The balance delays the
others, which is where the 124 delay buffers go. Two taps lie 507 and 706 um from their farthest register, because their
cluster's centre fell in a macro keep-out and the tap moved to the nearest free point; the radius bounds the distance to the
centre, not to the tap. The FIFO entry gates stay sinks of the link taps, and their registers come 0.3 to 0.4 ns after the
tap's other registers.

3 Macro clock pins
==================

On t3 sign-off's ``electrical`` check failed the slew at 8 macro clock pins, 0.81 ns against 0.595 ns at the slow corner, worst
at the line buffer's ``A_CLK``. One tap's macro pins (two overdrive tables and the line buffer, 550 um apart) had been delayed by
the balance, which inserts its delay cells (``sg13g2_buf_2``) directly ahead of the pins, so the last of them drove the whole net.
With ``CLOCK_MACRO_DELAY_AHEAD`` the delay goes ahead of the pins' own ``sg13g2_buf_8``, which keeps driving them; t5 passes all
28 items of ``electrical``.

4 Global route overflow
=======================

Release 2.0 left 113 tracks of global overflow to the detailed router. Release 3.0 with release 2.0's layer shares left 149 (t2)
and 114 tracks on 62 gcell edges (t5). Every trial put the tightest area at (1,152 to 1,209, 1,771 to 1,800) um, 101% to 115% of
what detailed routing can fill there. That is the mouth of the 40 um gap between overdrive table 2 (lower edge at y = 1,769 um,
east edge at x = 1,143 um) and bank 2 (west edge at x = 1,183 um, upper edge at y = 1,806 um), where vertical routes leave the
codec channel toward the logic column. The nets across it are mostly the frame store's (bank read data, bank select and BIST
wires to banks 0 and 1) and their repair buffers, with the core trunk's wires, which run on Metal4 at twice the spacing.

Three kinds of change were tried at global route on the clock tree databases of t2 and t5:

.. table:: Global route trials

   ===============================================================  ==============================  ==========
   Change                                                           Overflow (tracks on edges)      Tightest
   ===============================================================  ==============================  ==========
   none (Metal2 0.5, Metal4 0.15), t5                               114 on 62                       101%
   a share of Metal2 0.25 and Metal4 0.10 in every macro halo        7,194 on 2,909                  150%
   Metal2 0.45, Metal4 0.15                                         98 on 64                        104%
   Metal2 0.45, Metal4 0.10 (t2; t5)                                58 on 33; 64 on 37              104%; 106%
   Metal2 0.40, Metal4 0.15                                         71                              114%
   Metal2 0.40, Metal4 0.10                                         48 on 34                        108%
   Metal2 0.40, Metal4 0.05 (t5)                                    46 on 32                        107%
   Metal2 0.35, Metal4 0.10                                         47 on 33                        106%
   placement density 0.55 with release 2.0's shares                 264 on 188                      102%
   placement density 0.55, Metal2 0.40, Metal4 0.10                 51 on 37                        108%
   ===============================================================  ==============================  ==========

The halo share was read by global routing as a further cut of those layers, not a new share, and was dropped. Lower shares move
the overflow but leave the mouth above what detailed routing can fill, and a lower density spreads the logic without relieving
it. The overflow comes from the gap's width, which the macro places fix, and the power plan gives no reason to move a macro.
Release 3.0 therefore keeps release 2.0's shares and density, and its global route ends with overflow, which the detailed router
clears (section 5). This is an open item: a wider gap or a different corner for table 2 is a floorplan change.

5 Results of t5
===============

Sign-off on t5, ``--only slack,electrical,clocks``: every item of the three checks passed, with setup +0.476 ns (the slow corner,
``link_credit``'s window) and hold +0.121 ns (fast corner). The detailed router ended with no violation. The clock tree check on
sign-off's parasitics:

.. code-block:: text

   clock_tree: figure core_clk_skew_ns 0.432 (limit 0.6)
   clock_tree: figure core_clk_tap_spread_ns 0.425 (limit 0.6)
   clock_tree: figure link_clk_insertion_ns 2.475 at u_core.u_link_fifo.storage[10][3]$_DFFE_PN0P_/CLK (limit 3.5)
   clock_tree: PASS

Sign-off's ``power`` and ``ir`` checks of the link and self-refresh variants (the goals check of that run also asked for figures
that ``--only power,ir,goals`` does not measure, which is why the variants now run the bench and placement too):

.. table:: Power of t5 by group (mW), against release 2.0 (R44)

   ============  ==================  ==================  ======================  ======================
   Group         Link, release 2.0   Link, t5            Self-refresh, 2.0       Self-refresh, t5
   ============  ==================  ==================  ======================  ======================
   macros        2.612               2.612               1.314                   1.314
   registers     21.578              8.718               22.879                  7.643
   clock tree    12.859              7.357               12.827                  6.869
   other logic   0.547               0.564               0.092                   0.097
   pads          10.487              10.487              9.827                   9.827
   total         48.084              29.738              46.939                  25.750
   core          37.597              19.251 (51.2%)      37.112                  15.922 (42.9%)
   ============  ==================  ==================  ======================  ======================

Both core figures lie within the goals of 28.198 and 18.556 mW. The pads draw exactly release 2.0's power in both windows, as
the unchanged port activity requires. Static drop of self-refresh was 0.36%. The clock tree group holds the gate copies here,
by the rule of ``scripts/power_groups.py`` that counts every clock gate with the tree.

6 Spare groups
==============

The spare check of t5 failed its new spread item: group 22 of the corridor groups, moved 17 um out of a macro keep-out to the top
rows of the codec channel under banks 4 and 5, had 12 cells at y = 2,079 um and 8 at y = 2,755.6 um in the north band, 417 um
from the group's centre. Its second row ended a micrometre inside the banks' halo, and the channel rows below were full, so
legalization took those cells up the corridor to the first free row. Release 2.0's group 20 was split the same way (R47). Two
changes were tried. A margin of two rows around the keep-outs for the group's move left the split as it was, because the rows
around the group stayed full. Fixing every group on its rows before legalization failed the placement check, since some groups
stood partly outside any row. ``SPARE_GATHER`` (60 um) mends it after legalization: a spare cell farther than that from its
group's median point goes back to that point and is legalized again with every other cell held. On the final trial 8 cells went
back, and group 22 spreads 26.9 um (placement DEF), with the worst group at 43.6 um.

7 Not done
==========

The tap radius bounds a sink's distance to its cluster's centre, not to the tap that a macro keep-out moved; two taps of t5 lie
over 450 um from their farthest register. The tap spread rose from release 2.0's 0.254 ns to 0.425 ns, within the aim of 0.5 ns.
No trial varied ``CLOCK_GATE_TAP_SINKS`` between 33 and 64, or the gates' drive.
