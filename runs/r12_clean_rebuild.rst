=====================================================
R12 Sign-off from a Clean Checkout
=====================================================

1 Run
=====

A fresh clone of commit 5298f9a, with an empty build folder and an empty home folder, ran ``make signoff``: synthesis, the
layout flow to the filled and sealed GDS, then the whole sign-off run with ``--record``, the equivalence of the final netlist with
the RTL and the project's own checks side by side. Thread counts are those pinned in the make files: 8 for synthesis and
routing, 4 for placement and the clock tree, ``-j 8`` for sign-off. The die and core came from the fixed outline of
``flow/config.mk`` (commit 2f5a840) instead of the synthesized area. It took 1 h 30 min of wall time, 13.6 GB at most, and ended
with exit 0.

2 Repeatability
===============

Every stage repeated R11's layout exactly. The synthesized netlist equals the one behind R11 byte for byte, and the floorplan,
placed, clock tree and final DEFs equal R11's past their header lines, which hold the date. The whole run's figures, written by
``--record``, equal the committed ``runs/signoff.csv`` of R11 in every line, so no input of the build was found to depend on a
date, a thread count or an order that is not fixed.

.. table:: R11 against R12

   ==============================  ================  ================
   Figure                          R11               R12
   ==============================  ================  ================
   Verdict                         SIGNOFF PASS      SIGNOFF PASS
   Checks passed                   29                29
   Setup slack (ns)                +0.3869           +0.3869
   Hold slack (ns)                 +0.01476          +0.01476
   Power at BIST (mW)              101.27            101.27
   Cell area (um2)                 730,232           730,232
   Die area (um2)                  12,369,289        12,369,289
   Wire length (um)                3,503,300         3,503,300
   Synthesized cells               32,339            32,339
   Core clock skew (ns)            0.542             0.542
   Link insertion (ns)             3.322             3.322
   Pixel latency (cycles)          8                 8
   Scan shift                      pass, 977 shifts  pass, 977 shifts
   Reset four-state samples        643,011           643,011
   Final netlist equivalence       not run           EQUIVALENT
   ==============================  ================  ================

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4993 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tcon_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   equiv-final: PASS build/flow/6_final.odb

3 Equivalence of the Final Netlist
==================================

``make equiv-final`` compared the routed netlist after the ECO stage, with fill cells and antenna diodes dropped as cells
without logic, against the RTL with ``scan_en`` and ``test_mode`` at 0, and ended EQUIVALENT in 73 s: every one of its 2,858
compare points (31 outputs and 2,824 pins of the 29 macros and pads it takes as boxes, registers matched freely) was proved, and
the certificate was accepted by the tool's checker. Sign-off's own comparison of RTL and layout in the same run still rests 46 of
its 21,768 compare points, the ``u_core.u_overdrive.out_pixel`` bits, on 20,000 random cycles, as its note says. Both compare
only the functional mode.

4 Notes
=======

The run's first line printed the commit "with local changes": ``make signoff`` copies the new routed picture over
``doc/images/routed.png``, which the check of the work tree then counts. No source file was changed. The release bars were not
run on this layout, which the planned clock structure then replaced (R13, R14).
