=====================================================
R15 Release Bars on the Layout of R14
=====================================================

1 Run
=====

``make release`` ran ``signoff run signoff/tcon_top.toml -j 8 --release -D layout=build/flow`` in the clean checkout of commit
c863737 that R14 built, on R14's layout, with R14's ``runs/signoff.csv`` beside it and an empty pending list. It took 72 min
(4,300 s) and ended with exit 0. This layout is release 1.0.

2 Verdict
=========

.. code-block:: text

   PASS  slack        57 of 57 items passed, 775 s
   PASS  clocks       27 of 27 items passed, 1112 s
   PASS  ir           2 of 2 items passed, 2119 s
   PASS  lvs          27 of 27 items passed, 3046 s
   PASS  drc          3 of 3 items passed, 4284 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tcon_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Against R14's whole run, the release also compared the run's main figures with ``runs/signoff.csv`` (the ``record`` check, 19
items within 2%), so 30 checks passed where R14 had 29. Nothing was open: the release bars allow no pending row, and
``signoff/pending`` is empty.

3 What the Release Leaves Out
=============================

The run's notes name what its checks left out or estimated. The main ones are listed below.

* The kit's extra DRC rules, which the release of a design of over 10,000 cells leaves out.
* Antennas on the inputs of the bond pads and the 16 mA output pads, for want of gate area in their LEF. The kit's rules with
  diodes counted strictly found no marker on this GDS (R14, section 6).
* The non-default spacing of the clock trunk nets: the routing check held them to the LEF's spacing.
* Equivalence of RTL and layout in the functional mode only, with 46 of 21,768 compare points on random cycles; the project's own
  step proves the final netlist (R14).
* Glitch power, the pads' own current and the I/O supplies in the power and drop analyses.
* Six surviving mutants of the top-level bench, named in the run's notes and in ``mutants.rst``.
