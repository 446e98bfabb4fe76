=====================================================
R09 Whole Sign-off of the Rebuilt Layout
=====================================================

1 Run
=====

``signoff run signoff/tcon_top.toml -j 8 --out build/signoff_r09`` at commit 593c7e3, on the layout of R07b (RTL of commit
d11968f, rebuilt from the committed flow with no stage redone). It took 71.8 minutes, and DRC, the last check to end, ended 71.6
minutes after the start. The configuration now runs the kit's main DRC rules and density without its extra rules (``[decks]
extra_rules = false``), as a release of over 10,000 cells does: in R07 the first part of the extra rules had not ended after 2.5
hours.

2 Verdict
=========

.. code-block:: text

   FAIL  gatesim      18 of 19 items passed, 1566 s
           fail pending/*: nothing fails under the pending row tcon_top:gatesim: remove the row
   FAIL  drc          3 of 4 items passed, 4295 s
           fail pending/*: nothing fails under the pending row tcon_top:drc: remove the row
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 918 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ..., Pad.fR_TM2)
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tcon_top: run once with --record, and commit it
   SIGNOFF FAIL tcon_top (not signed off): 27 passed; failed: gatesim, drc; open: record; not applicable: frozen, rebuilt, levels, faults

Every check passed all of its own items. The two failures are pending rows under which nothing failed any more: the gate-level
bench passed all nine runs on both netlists with four seeds each, and the deck ran 591 rules and the density rules with no
marker. Those rows and the row of the own check ``ir-workloads``, which passed on the same layout, were then removed, and
``record`` is left to the next run, which is made with ``--record``.

3 Figures
=========

.. table:: Slack by mode and corner (ns)

   ======  =====================  =====================  =====================
   Mode    slow_1p08V_125C        typ_1p20V_25C          fast_1p32V_m40C
   ======  =====================  =====================  =====================
   func    setup +0.387, hold     setup +1.382, hold     setup +1.905, hold
           +0.233                 +0.190                 +0.104
   shift   setup +0.562, hold     setup +3.929, hold     setup +5.585, hold
           +0.015                 +0.190                 +0.110
   bist    setup +0.387, hold     setup +1.382, hold     setup +1.905, hold
           +0.233                 +0.190                 +0.110
   ======  =====================  =====================  =====================

.. code-block:: text

   drop/VDD  pass  0.80983 % (at most 1.6), 9.72 mV at rebuffer9236 (1713.67, 1708.84)
   drop/VSS  pass  0.79833 % (at most 1.6), 9.58 mV at clkbuf_leaf_79__1102_ (1329.48, 1817.8)
   total     pass  101.3 mW on the run test=bist, mode func, corner typ_1p20V_25C
   port_skew/func/slow_1p08V_125C/link_clk pass 0.18054 ns (at most 0.5)
   port_skew/shift/slow_1p08V_125C/scan_clk pass 0.23197 ns (at most 1.2)
   routing: 0 violations, 0 shorts, 0 of 43656 signal nets open, 0 nets above Metal5
   lvs: 0 opens, 0 shorts, 0 port faults
   figures: synth_cells=32339 die_area_um2=1.2369e+07 core_area_um2=7.8396e+06 cell_area_um2=7.3023e+05
            wire_length_um=3.5033e+06 power_mw=101.27 setup_slack_ns=0.3869 hold_slack_ns=0.01476

The static drop is taken at the BIST workload, the heavier, over its window of 150 us inside the March. Both worst points lie
in the middle of the core, west of the centre: VDD at (1,713.67, 1,708.84) um and VSS at (1,329.48, 1,817.8) um.

4 Own checks on the same layout
===============================

``make checks`` at commit 9dde05b: reset, scan shift, latency, clock tree and power workload passed, each with its planted
fault failing. The clock tree check read ``core_clk`` skew 0.542 ns and ``link_clk`` insertion 3.322 ns from the pad's input
(R10 gives the correction of that figure). The power workload check read 25.74 mW for the link workload and 83.60 mW for BIST
(core, typical corner), so BIST stays the workload in ``[power]``.
