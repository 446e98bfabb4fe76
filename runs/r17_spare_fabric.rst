=====================================================
R17 Trials of the Spare Fabric and Revision Ties
=====================================================

1 Runs
======

Release 1.1 adds the REVISION register, whose metal field comes from four tie cell pairs, and a fabric of spare cell groups
(Bainbridge-TCON Timing Controller specification, section 9). The RTL of commit 5c2c16d was synthesized once, and every trial
below starts from that netlist and the same floorplan, with 4 threads for placement and the tree and 4 for routing. The trials were
judged by the spare step's report in ``place.log``, by ``make check-spares check-clock-tree check-revision`` and, where routed, by
``signoff run signoff/tcon_top.toml --only structure,equiv,rtl,slack,clocks,electrical,crossings -D layout=FOLDER``.

* t10 base: the new netlist without spares, to separate the netlist's own change from the fabric's.
* t10: the first spare step, 30 groups shared out by logic, then groups added until every logic cell was within 300 um at
  placement, then until every point of the rows was within 380 um. Groups of 19 cells without a diode, every spare flop on
  ``core_clk``.
* t11a to t11h: the step after the review of section 9 (design review, items E1 to E3): a spare diode in each group (20 cells), the
  link group's spare flops on ``link_clk``, one group in each corridor, and the shared groups and reach varied to find the fabric
  of about 2% that the specification asks for. Each was placed only, about 20 s a run.
* t11e: 22 groups shared out, 500 um at placement and 580 um over the rows, built to GDS.

2 Results
=========

The table gives the spare step's counts at placement. Added groups are those placed at the farthest logic cell or row point.

.. table:: Spare step at placement

   =====  ======  =========  ==========  ===================  ======  =====  =======================
   Trial  Shared  Corridors  Reach (um)  Added (logic, rows)  Groups  Cells  Worst at placement (um)
   =====  ======  =========  ==========  ===================  ======  =====  =======================
   t10    30      in share   300, 380    25, 10               65      1,235  296.2
   t11a   26      4          300, 380    24, 9                63      1,260  296.2
   t11b   26      4          400, 480    14, 5                49      980    386.9
   t11c   26      4          450, 580    12, 3                45      900    432.7
   t11d   20      4          450, 530    13, 3                40      800    434.2
   t11e   22      4          500, 580    9, 2                 37      740    498.9
   t11f   26      4          550, 630    5, 4                 39      780    541.6
   t11g   20      4          500, 580    10, 2                36      720    498.9
   t11h   18      4          500, 580    10, 2                34      680    498.9
   =====  ======  =========  ==========  ===================  ======  =====  =======================

The share alone leaves far cells in the north and south rows, which are about 625 um deep and 2.8 mm wide and hold 11% and 37% of
the logic: with three shared groups in the north rows, a cell at the far end of a 900 um span is out of reach. Coverage, not the
share, sets the count below about 500 um, where each group adds 20 cells (t10, t11a). t11e was taken: 37 groups and 740 cells
(2.3% of the 32,353 synthesized cells) keep the share of logic the largest part, and every logic cell of the final layout within
600 um. Shares below 22 add as many coverage groups as they save (t11g, t11h).

The table gives the routed figures of t10, its base and t11e against release 1.0 (R14). Skew and insertion are the clock tree
check's, setup and hold sign-off's, the worst over every mode and corner.

.. table:: Routed trials against release 1.0

   =================================  ======  ========  ======  ======
   Figure                             R14     t10 base  t10     t11e
   =================================  ======  ========  ======  ======
   Setup, func and bist, slow (ns)    +0.435  +0.354    +0.370  +0.386
   Hold, func and bist, fast (ns)     +0.108  +0.109    +0.109  +0.108
   Setup, shift, slow (ns)            +1.740  +1.753    +1.657  +1.234
   Hold, shift, slow (ns)             +0.247  +0.283    +0.259  +0.199
   ``core_clk`` skew (ns)             0.467   0.448     0.382   0.484
   ``link_clk`` insertion (ns)        1.966   2.033     2.174   2.709
   Worst distance, final layout (um)  -       -         318.5   542.5
   =================================  ======  ========  ======  ======

.. code-block:: text

   t11e, place.log:
   spares: 37 groups (22 shared out, 4 in the corridors, 9 added for the logic, 2 for the rows), 740 cells, 74 flip-flops on _1101_ and _1102_
   t11e, make check-spares:
   spare_check: figure worst_distance_um 542.5 at hold12539 (limit 600)
   spare_check: PASS (groups, inputs, outputs, keep, clock, scan, distance)
   t11e, sign-off:
   PASS  equiv        6 of 6 items passed, 115 s
   figures: period_ns=11.765 setup_slack_ns=0.38623 hold_slack_ns=0.10781
   SIGNOFF PARTIAL tcon_top (not signed off): 7 passed; not run: ...

3 Diagnosis
===========

The new netlist alone (t10 base) took setup from +0.435 to +0.354 ns: synthesis moved cells in several units after the register
file changed (15 fewer cells, its own estimate 0.6 ns worse), and the worst path stayed the ``link_credit`` output. The fabric
adds nothing to a timing path, since its inputs are tied, and in t10 and t11e setup came out a little better than the base.

The link clock insertion rose to 2.709 ns in t11e. The link tree is delayed at its root to the core tree's mean register arrival
(specification, section 3.2), and t11e's core tree came out about 0.6 ns deeper at its latest register (5.279 ns after the port
against 4.637 in R14), with 74 more sinks and a different tap split. It stays within the aim of 3.0 ns and the specification's
3.5 ns. Shift setup fell to +1.234 ns, still far from its limit.

The revision tie pairs stood abutting at the register file's centre, 112 um from it, in every trial, and ``check-revision`` read
metal revision 0. Sign-off's ``equiv`` and ``rtl`` checks passed with the 74 spare registers in the final netlist, which settles
item E6 of the review; ``rtl`` rests 43 compare points on random cycles, 46 in R14.

4 Not Checked
=============

The trials were not put through DRC, LVS, the drop or the bench on netlists; R18 runs them on the same flow. No metal-only change
has been tried on the fabric (review item E1).
