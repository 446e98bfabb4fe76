=====================================================
Drop per Rail at the Two Power Workloads
=====================================================

1 Run
=====

The hand-off needs the power virus's activity with its window and the worst static drop of each rail. Sign-off gives the drop at
BIST only, so the drop of the link workload and the figures at 1.25 times the power come from a run of our own. The first drop
run was made on the layout of R07b with R11 as the sign-off run. The planned clock structure (commit c863737) replaced that
layout, and ``make signoff`` built the final layout from a clean checkout of c863737 (R14). The drop run was repeated on it at
commit c9f6b28, with R14's output as the sign-off folder and the layout left as R14 built it:

.. code-block:: text

   make -n rail-drop rail-maps SIGNOFF_RESULTS=<R14 sign-off folder> SIGNOFF_RUN=R14 \
     -o build/flow/6_final.odb -o build/flow/6_final.def -o build/flow/6_final.gds
   make -j2 rail-drop rail-maps SIGNOFF_RESULTS=<R14 sign-off folder> SIGNOFF_RUN=R14 \
     -o build/flow/6_final.odb -o build/flow/6_final.def -o build/flow/6_final.gds

The dry run showed no layout stage. Because ``-o`` also keeps make from rebuilding anything on account of the layout, the
netlist and both dumps in ``build/power_handoff`` were deleted first, so that all of them were rebuilt from the final layout. The
run took 16 minutes. ``rail-drop`` reads each dump into the layout tool at the typical corner, takes each cell's power, leaves
the pad cells out, and solves VDD and VSS from their five bond pad pins as ideal sources, first at the workload's power and then
with every cell's power multiplied by 1.25. ``rail-maps`` draws R14's voltage files of BIST.

.. code-block:: text

   activity: window test=bist 1092017 1242017 from .../signoff_full
   activity_window: from 1092017.0 ns to 1242017.0 ns
   power_window: workload from 15605216.4 ns to 15729460.5 ns (10560 core cycles)
   rail_drop: 141787 of 149252 pins take their activity from the dump
   rail_drop: power bist core 85.204 mW
   rail_drop: power workload core 27.378 mW

R14's own lines for the two checks are these:

.. code-block:: text

   PASS  power        5 of 5 items passed, 2114 s
   PASS  ir           2 of 2 items passed, 2321 s
   Total power      : 9.59e-02 W
   Worstcase IR drop: 9.85e-03 V     (VDD)
   Worstcase IR drop: 9.93e-03 V     (VSS)

R14's whole report was not yet written when this ran, so its power by group is summed from the power check's table of
instance power, by cell kind and clock tree name. The same sums on R11's table give every group of R11's report to 0.01 mW. The
worst node of each rail and its cell are read from R14's voltage files.

2 Resistance of the Grid
========================

The database keeps the wire values that the flow's ``setRC.tcl`` gives the estimator (Metal1 at 1.37 ohm, vias at 2 ohm) instead
of the kit's 0.135 ohm per square and 20 ohm per cut, so ``scripts/rail_drop.tcl`` puts the technology LEF's values back before
it solves. On the final layout the drop run's BIST solution again meets sign-off's node for node. Over the 257,071 VDD pins and
257,060 VSS pins the median ratio of sign-off's drop to the drop run's is 1.04 on each rail (1.02 to 1.15 for nine pins in
ten), and at ``clkbuf_1_1__f_clkcore_01101_net`` the two read 9.85 and 9.76 mV on VDD.

3 Results
=========

The final layout is compared below with the layout of R07b. Sign-off's figures at 1.25 times the power are scaled, the drop
run's are solved.

.. table:: Power and worst drop per rail, typical corner, ideal supplies at the pads

   =============  ====  ========  ===========  ===========  ============  ============  =============
   Workload       Rail  Figure    Power (mW)   Power (mW)   Drop, mV (%)  Drop, mV (%)  x1.25, mV (%)
                                  R07b         final        R07b          final         final
   =============  ====  ========  ===========  ===========  ============  ============  =============
   BIST           VDD   sign-off  94.10 (R11)  95.86 (R14)  9.72 (0.81)   9.85 (0.82)   12.31 (1.03)
   BIST           VSS   sign-off  94.10 (R11)  95.86 (R14)  9.58 (0.80)   9.93 (0.83)   12.41 (1.03)
   BIST           VDD   drop run  83.54        85.20        9.57 (0.80)   9.76 (0.81)   12.20 (1.02)
   BIST           VSS   drop run  83.54        85.20        9.34 (0.78)   9.85 (0.82)   12.31 (1.03)
   Link workload  VDD   drop run  25.74        27.38        3.36 (0.28)   3.62 (0.30)   4.52 (0.38)
   Link workload  VSS   drop run  25.74        27.38        3.08 (0.26)   3.58 (0.30)   4.48 (0.37)
   =============  ====  ========  ===========  ===========  ============  ============  =============

Every figure is within the specification's 1.6% at the workload's power and 2% at 1.25 times it. The core power at BIST rose by
1.76 mW, of which 1.63 mW is the clock tree (12.20 against 10.56 mW in R11). The planned trunks, with their delay cells, SRAM
clock buffers and test clock taps, draw 1.86 mW. The trees below the taps hold 1,437 buffers and inverters against R11's 2,602
and draw 10.33 mW against 10.55 mW. Registers rose by 0.11 mW and the macros are unchanged.

The drop rose by 0.13 mV on VDD and 0.35 mV on VSS. The floorplan and grid are those of R07b, and the worst nodes stay in the
codec channel between the two bank rows. On VDD the worst node moved 37 um north and 14 um east, onto a buffer of the
``core_clk`` tree. On VSS it moved 75 um west and 30 um south, to where the corridors between banks 0 and 1 and between banks 3
and 4 meet the channel, at a buffer of the ``link_clk`` tree. The link workload's worst VDD node moved from north of the
overdrive tables to a ``core_clk`` trunk buffer in the corridor between banks 1 and 2, and its drop rose by 0.26 mV. The trunk
buffers draw the same clock current in both workloads, so they weigh more in the lighter one.

4 What Is Estimated or Unchecked
================================

* The drop run's power is the layout tool's. It counts a register's clock pin at about half of sign-off's figure, so its
  registers at BIST draw 11.8 mW against 22.6 mW in R14. The link workload's figures, where registers carry 43% of the core
  power, are estimates and may be low by up to that share. Counting every current twice would give 9.0 mV (0.75%) on VDD at
  1.25 times the power.
* R14's group figures are sums of its instance table, not figures of its report. The clock tree group is sorted by the cells'
  names, which the check on R11 supports but does not prove for every cell of the new trunks.
* The voltage files give six decimals, so several pins can tie at the worst voltage. The instance named is the first logic cell
  at the worst voltage in the file, as R11's report named it. On VSS ``rebuffer7461`` ties with
  ``clkbuf_3_4__f_clklink_101_net`` 0.7 um away, and the drop run names the one at the workload's power and the other at 1.25
  times it.
* R14's whole sign-off was still running its DRC part when this ran. Only its power and ir checks are used here, and the notes
  claim nothing else of it.
* R14's log names its commit as c863737 "with local changes". The layout and both checks come from that run as it stands.
* The 1.25 times figures of R14 are scaled, not solved. The drop run's own solutions at 1.25 times the power are 1.25 times
  those at the power itself, as a linear grid must give.
* The dumps come from simulations without cell delays, so glitch power is left out, as in R14.
* Decoupling, package resistance, the I/O supplies, dynamic drop and other corners were not analysed.
* ``rail-drop`` states each figure against the limit but is a report, not a check: sign-off's ``ir`` check is the sign-off of
  the drop, and it covers the power workload only.
* 7,465 of the 149,252 pins do not take their activity from the dump: 7,393 pins on the clock trees take it from the clock
  definitions, 18 bond pad pins are held constant and 54 bond pad pins take a propagated activity.
* The compressed dumps in ``build/handoff`` were not rewritten by this run. ``make handoff`` rewrites them from the new dumps.
