=====================================================
Drop per Rail at the Two Power Workloads
=====================================================

1 Run
=====

The hand-off needs the power virus's activity with its window and the worst static drop of each rail. Sign-off R11 gives the
drop at BIST only, so the drop of the link workload and the figures at 1.25 times the power had to come from a run of our own.
The drop, the maps and ``make handoff`` ran at commit 3751a3d, and the two simulations from the same scripts just ahead of commit
ecdc4d5, on the layout of R07b in ``build/flow``, which R11 signed off, with R11's output as the sign-off folder:

.. code-block:: text

   make handoff   SIGNOFF_RESULTS=build/signoff_r11
   make rail-drop SIGNOFF_RESULTS=build/signoff_r11
   make rail-maps SIGNOFF_RESULTS=build/signoff_r11 SIGNOFF_RUN=R11

``handoff-activity`` simulates BIST on the netlist of the layout and dumps it from 1,092,017 ns to 1,242,017 ns, the window that
R11 counted power over, read from its activity log. The link workload is simulated as the own power check runs it and dumped over
its two line periods. ``rail-drop`` reads each dump into the layout tool at the typical corner, takes each cell's power, leaves
the pad cells out, and solves VDD and VSS from their five bond pad pins as ideal sources, first at the workload's power and then
with every cell's power multiplied by 1.25. ``rail-maps`` draws R11's voltage files of BIST.

.. code-block:: text

   activity_window: from 1092017.0 ns to 1242017.0 ns
   power_window: workload from 15605216.4 ns to 15729460.5 ns (10560 core cycles)
   rail_drop: 140923 of 150069 pins take their activity from the dump
   rail_drop: power bist core 83.535 mW
   rail_drop: power workload core 25.737 mW

2 Resistance of the Grid
========================

The first look at the database found Metal1 at 1.37 ohm and the vias at 2 ohm, against 0.135 ohm per square and 20 ohm per cut
in the kit's technology LEF: the flow's ``setRC.tcl`` writes the estimator's wire values into the layers, and the database keeps
them. A grid solved on those values would be wrong, so ``scripts/rail_drop.tcl`` puts the LEF's sheet and via resistances back
before it solves. With that, the drop run's BIST solution meets sign-off's node for node: of 258,393 pins the median ratio of
sign-off's drop to the drop run's is 1.04, and at ``rebuffer9236`` the two read 9.72 and 9.50 mV.

3 Results
=========

.. table:: Worst drop per rail, typical corner, ideal supplies at the pads

   ==============  ====  =========  ==========  ==========  =========  ==========  ===================
   Workload        Rail  Own power  Drop (mV)   Drop (%)    x1.25      x1.25 (%)   Figure
                                                            (mV)
   ==============  ====  =========  ==========  ==========  =========  ==========  ===================
   BIST            VDD   94.1 mW    9.72        0.81        12.15      1.01        R11, x1.25 scaled
   BIST            VSS   94.1 mW    9.58        0.80        11.98      1.00        R11, x1.25 scaled
   BIST            VDD   83.5 mW    9.57        0.80        11.96      1.00        drop run
   BIST            VSS   83.5 mW    9.34        0.78        11.68      0.97        drop run
   Link workload   VDD   25.7 mW    3.36        0.28        4.20       0.35        drop run, estimate
   Link workload   VSS   25.7 mW    3.08        0.26        3.85       0.32        drop run, estimate
   ==============  ====  =========  ==========  ==========  =========  ==========  ===================

Every figure is within the specification's 1.6% at the workload's power and 2% at 1.25 times it. The link workload's worst VDD
node lies at (1580.14, 770.62) um, north of the overdrive tables, and its worst VSS node in the codec channel at
(1153.07, 1788.19) um. At BIST the drop is highest across the codec channel between the two bank rows, the pin edges within
0.3 mV of the worst node, which lies inside the channel.

4 What Is Estimated or Unchecked
================================

* The drop run's power is the layout tool's. It counts a register's clock pin at about half of sign-off's figure (1.87 against
  3.76 uW for a register on ``link_clk`` with steady data), so its registers at BIST draw 11.7 mW against 22.5 mW in R11. The
  link workload's figures, where registers carry 46% of the core power, are estimates and may be low by up to that share.
  Counting every current twice would give 8.4 mV (0.70%) on VDD at 1.25 times the power.
* The 1.25 times figures of R11 are scaled, not solved. The drop run's own solutions at 1.25 times the power are exactly 1.25
  times those at the power itself, as a linear grid must give.
* The dumps come from simulations without cell delays, so glitch power is left out, as in R11.
* Decoupling, package resistance, the I/O supplies, dynamic drop and other corners were not analysed.
* ``rail-drop`` states each figure against the limit but is a report, not a check: sign-off's ``ir`` check is the sign-off of
  the drop, and it covers the power workload only.
* 9,146 of the 150,069 pins do not take their activity from the dump: 9,074 pins on the clock trees take it from the clock
  definitions, at the rate that the dump gives them too, 18 are held constant and 54 are bond pad pins, which carry no cell.
