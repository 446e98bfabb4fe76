=================================================
R47 Spare Group Spread and the Panel Clock Arcs
=================================================

1 Spare group spread
====================

Each spare group is laid out by the spare step as lines of 20 um around its centre, about 22 by 15 um for its 20 cells, and
release 2.0's placement step moves a group whole when it lies in a macro keep-out (Bainbridge-TCON Timing Controller
specification, section 10.8). The spare check measured reach from each group's centre but did not check that the group's cells
still lie around that centre. It now measures every cell's Manhattan distance from its own group's centre, prints each group's
spread and the worst, and fails above ``SPARE_SPREAD`` of 100 um. The value is the margin between the placement reach of 500 um
and the final reach of 600 um, so a cell within it still serves the logic that its group was placed for.

The check ran with ``make check-spares check-spares-bad`` at commit 4e5e738 on R39's layout of release 2.0 and on R43's layout of
release 1.1. Neither DEF changed (SHA-256 b8bf936c...e64265 and 168efc2c...4dc87d before and after). The table gives the
figures.

.. table:: Spread of the spare groups

   ====================  ===========  ================  ===============  ===========  ========
   Layout                Groups       Worst spread      Next worst       Over 100 um  Verdict
   ====================  ===========  ================  ===============  ===========  ========
   Release 1.1 (R43)     37           86.8 um, g09      81.9 um, g19     0            PASS
   Release 2.0 (R39)     27           416.4 um, g20     35.8 um, g21     1            FAIL
   ====================  ===========  ================  ===============  ===========  ========

.. code-block:: text

   spare_check: spread group 19 corridors    16.0 um at spare_g19_tie_0
   spare_check: spread group 20 corridors   416.4 um at spare_g20_tie_0
   spare_check: FAIL spread: group 20 spare_g20_tie_0 lies 416.4 um from its group's centre, above 100 um
   spare_check: spread group 21 corridors    35.8 um at spare_g21_tie_0
   spare_check: figure worst_spread_um 416.4 in group 20 (limit 100)

Group 20 of release 2.0 is one of the nine groups that placement moved (17 um). Its two lower lines, twelve cells with the gates,
the buffer and one flip-flop, stand at y = 2,073 to 2,081 um, and its two upper lines, eight cells with the other flip-flop, the
tie-high, the diode and all four input tie-low cells, stand at y = 2,757.5 um, 676 um further north, with x between 1,951 and
1,992 um in both. The centre that the reach is measured from lies between them, where the group has no cell, and the tie nets of
the twelve lower cells cross the 676 um. The split is already in the placed layout (``placed.odb`` of R39's build), so it comes
from the legalization of the moved block. The other 26 groups of release 2.0 lie within 35.8 um of their centres. Release 1.1's
worst, group 09, is scattered over 130 by 60 um in the codec channel but holds together.

2 Panel clock in the Liberty
============================

The hand-off's timing model gave the ``pnl_clk`` pin no arc. The divided clock reaches its port on the clock network, not as
data, so the model writer leaves it out, while the panel outputs get ``rising_edge`` arcs from ``core_clk`` through the
divider. Each corner's session of the hand-off now reads the port's arrivals after writing the model, on the axes of
``pnl_de``'s arcs (``core_clk`` transition by total load) and without derates, as the model's own arcs are, and writes an early
and a late ``rising_edge`` arc from ``core_clk`` into the pin's group. The early one carries the ``sdf_cond``, as in the rest of
the model. The fall arc is counted from the clock's fall edge, 70.59 ns after its rise. The cell also declares ``pnl_clk`` as
``core_clk`` divided by 12. The same readings on ``pnl_de`` reproduce the model's early arcs to 1 ps and lie 17 ps (rise) and
5 ps (fall) under its late ones.

The three corners' Liberty files were written on R39's layout by ``make build/handoff/tcon_top_{slow,typ,fast}.lib`` with
``RELEASE=2.0``, ``RESULTS_DIR=build/flow_2_0`` and two threads, one session each, from the functional SDC without its
``set_driving_cell`` line. The slow file holds:

.. code-block:: text

   generated_clock(pnl_clk) {
     clock_pin : "pnl_clk";
     master_pin : "core_clk";
     divided_by : 12;
   }
   ...
   pin("pnl_clk") {
     direction : output;
     clock : true;
     ...
     timing() {
       related_pin : "core_clk";
       timing_type : rising_edge;
       cell_rise(template_11) {
    values("6.05957,6.36462,7.41900,7.92196,8.42269",\
    ...

The model's arcs start at inputs, so the panel outputs keep their arcs from ``core_clk``, the same edge as the
clock's arc, and the difference between the two gives the data's launch after the forwarded clock's edge. The table gives the
late rise at 12 pF of total load with a sharp ``core_clk`` edge.

.. table:: Late rise arcs from core_clk at 12 pF

   ======  =========  =========  ==========
   Corner  pnl_clk    pnl_de     Difference
   ======  =========  =========  ==========
   slow    7.922 ns   15.834 ns  7.912 ns
   typ     5.090 ns   9.947 ns   4.857 ns
   fast    3.627 ns   6.776 ns   3.149 ns
   ======  =========  =========  ==========

``make check-liberty-clock`` reads every corner's file and fails unless ``pnl_clk`` has the generated clock and an early and a
late ``rising_edge`` arc from ``core_clk`` with all four tables of positive values, late never under early, and every panel
output has an arc from ``core_clk``. ``make handoff`` now depends on it. Before the change the slow file failed it and after it
all three pass.

.. code-block:: text

   liberty_clock: slow build/handoff/tcon_top_slow.lib: pnl_clk rises 6.060 to 8.457 ns and falls 5.591 to 7.793 ns after core_clk (late)
   liberty_clock: typ  build/handoff/tcon_top_typ.lib: pnl_clk rises 3.869 to 5.438 ns and falls 3.357 to 4.780 ns after core_clk (late)
   liberty_clock: fast build/handoff/tcon_top_fast.lib: pnl_clk rises 2.762 to 3.871 ns and falls 2.299 to 3.315 ns after core_clk (late)
   liberty_clock: PASS pnl_clk arcs and divider in 3 corners, panel outputs timed from core_clk

The layout tool's timing engine read each corner's file without a warning and lists the new arcs as ``core_clk -> pnl_clk``,
register clock to output.

3 Planted faults
================

Each planted fault was seen to fail its check.

.. table:: Planted faults

   ===================================  ========================================  ====================================
   Check                                Fault                                     Result
   ===================================  ========================================  ====================================
   Spare spread, release 1.1            ``spare_g00_nand2_0`` moved across core   FAIL spread, group 00 at 4,108.9 um
   Spare spread, release 2.0            ``spare_g00_nand2_0`` moved across core   FAIL spread, group 00 at 3,208.0 um
   Liberty clock arcs                   slow file without pnl_clk's timing        FAIL slow, no early and no late arc
   ===================================  ========================================  ====================================

The earlier planted faults of the spare check (a removed group, a reconnected input) still fail it on both layouts.

4 Open and unchecked
====================

The spare check now fails on release 2.0's layout, so ``make derivative-checks`` and the hand-off's spare-cell file fail there
until group 20 is placed as one block again or the miss is listed as pending. The cause in legalization was not traced further.
The spread was not measured on release 1.2's layout. Only the three Liberty files and the check were rebuilt, not the rest of
``make derivative-handoff``. No top-level timing run has read the new arcs. The ``generated_clock`` group declares the division
for the reader, and a top still defines the clock in its own constraints, as the hand-off's ``tcon_func.sdc`` does. The late
clock arcs may lie up to 17 ps under the model writer's own late figures, as its ``pnl_de`` arcs show.
