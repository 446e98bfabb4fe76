=====================================================
R53 Release 3.0: Release Bars, Hand-off and Pictures
=====================================================

1 Runs
======

On release 3.0's layout, which R50 and R55 built to the same DEF:

* ``make release-3-0-handoff`` in R50's clone of commit 38cc521, from 05:33:35 (9.4 min);
* ``make release-3-0-pictures`` in the same clone, updated to commit f4b58f9 with the title band of the pictures;
* ``make release-3-0-release`` in R55's clone of commit fecedd6, from 06:52 to 07:34 (41.7 min), with R51 beside it for its first 15 min.

2 Release bars
==============

The release bars of sign-off on release 3.0's layout ended in SIGNOFF PASS with 30 checks passed and nothing open, the record
check among them: all 19 of its figures lie within 2% of R50's rows in ``runs/signoff.csv``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2490 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tcon_top_3_0: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Hand-off
==========

The hand-off wrote every view of the integration notes, section 2, into ``build/handoff_3_0``: the GDS with seal ring and fill
(215 MB), the pad order (``tcon_top_pads.csv``, 75 pads and two corners), LEF, the netlists with and without supply pins, the SPEF,
the SDC of each mode, the Liberty of the slow, typical and fast corners, the edge rates, the spare-cell file (580 cells of 29
groups), the scan description and the activity of the two power workloads (``activity.txt`` with the BIST and link workload
dumps, BIST being the power virus of the sign-off configuration). Each Liberty carries the forwarded panel clock, and the check of
its arcs passed on all three:

.. code-block:: text

   liberty_clock: slow build/handoff_3_0/tcon_top_slow.lib: pnl_clk rises 6.712 to 9.109 ns and falls 6.245 to 8.448 ns after core_clk (late)
   liberty_clock: typ  build/handoff_3_0/tcon_top_typ.lib: pnl_clk rises 4.267 to 5.836 ns and falls 3.756 to 5.180 ns after core_clk (late)
   liberty_clock: fast build/handoff_3_0/tcon_top_fast.lib: pnl_clk rises 3.022 to 4.130 ns and falls 2.558 to 3.575 ns after core_clk (late)
   liberty_clock: PASS pnl_clk arcs and divider in 3 corners, panel outputs timed from core_clk

The scan description holds eight chains of 778, 779, 771, 779, 779, 779, 779 and 779 flops from ``link_data[n]`` to
``pnl_data[n]``, traced through the hand-off netlist. ``tcon_top_drop.txt`` gives the drop per rail of both workloads from the
layout tool's grid analysis at the power of the layout's own activity and at 1.25 times it, at the typical corner:

.. table:: Static drop per rail of release 3.0 (R53, make rail-drop)

   ========  ====  =====  ==========  =========  ========  ====================================================
   Workload  Rail  Scale  Power (mW)  Drop (mV)  Drop (%)  Worst place (um)
   ========  ====  =====  ==========  =========  ========  ====================================================
   BIST      VDD   1.00   75.37       8.03       0.669     (1,575.4, 1,769.4), at bank 2
   BIST      VDD   1.25   94.22       10.04      0.836     (1,575.4, 1,769.4)
   BIST      VSS   1.00   75.37       7.60       0.633     (1,389.8, 1,841.3), a gated tap's tree in the channel
   BIST      VSS   1.25   94.22       9.50       0.792     (1,389.8, 1,841.3)
   link      VDD   1.00   15.11       2.38       0.198     (954.5, 1,164.8), a tree buffer in the logic column
   link      VDD   1.25   18.88       2.97       0.248     (954.5, 1,164.8)
   link      VSS   1.00   15.11       2.74       0.228     (1,162.1, 1,160.8), a repair buffer
   link      VSS   1.25   18.88       3.42       0.285     (1,162.1, 1,160.8)
   ========  ====  =====  ==========  =========  ========  ====================================================

The power is the core's, without the pads. Sign-off's own figures on the same layout are 0.61% and 0.57% at BIST (R50).

4 Pictures
==========

``doc/images/placed_3_0.png`` and ``doc/images/routed_3_0.png`` are the placed and routed layout, and
``doc/images/ir_vdd_bist_3_0.png`` and ``doc/images/ir_vss_bist_3_0.png`` the drop maps at BIST from R50's sign-off, each titled
with the release.
