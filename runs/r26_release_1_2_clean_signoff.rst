=====================================================
R26 make signoff of Releases 1.1 and 1.2
=====================================================

1 Run
=====

``make signoff`` ran in a clean checkout of commit 2ef0164, with an empty build folder, from 16:49:49 to 17:59:41 (70 min). It
synthesized release 1.1's frozen RTL, built its layout, and then ran release 1.1's sign-off, the equivalence of its final
netlist and ``make checks`` side by side with ``make change-signoff``, which applied release 1.2's change to that layout and ran
the change's own sign-off, equivalence, checks, path timing and mask comparison. The make target exited 0, and the checkout had
no local change afterwards (the recorded figures and the routed picture equal the committed ones).

.. code-block:: text

   signoff: release 1.1 on build/flow
   SIGNOFF PASS tcon_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   equiv-final: PASS build/flow/6_final.odb
   change-signoff: release 1.2 on build/flow_1_2, from build/flow
   SIGNOFF PASS tcon_top: 31 passed; not applicable: rebuilt, levels, faults
   change-equiv: PASS build/flow_1_2/6_final.odb
   mask_diff: masks changed: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   check: PASS mask-diff fails on the merged GDS, whose own fill moves Activ squares
   signoff: release 1.1 PASS, release 1.2 PASS

2 Results
=========

Every own check passed, with its planted fault failing, on both layouts: 16 targets of ``make checks`` on release 1.1 and 9 on
release 1.2. Both runs repeated the earlier ones exactly, as the table below shows.

.. table:: R26 against the runs it repeats

   ==============================================  =================================================================
   Comparison                                      Result
   ==============================================  =================================================================
   Release 1.1's final DEF against R18's           identical (SHA-256)
   Release 1.1's sign-off figures against R18's    every figure of ``report.json`` equal, run times aside
   Release 1.2's final DEF against R23's           identical (SHA-256)
   Release 1.2's GDS against R23's                 no layer differs (``scripts/mask_diff.py``), though the two files
                                                   are not equal byte for byte
   Release 1.2's sign-off figures against R24's    every figure of ``report.json`` equal, run times aside
   Core clock skew, link insertion                 1.1: 0.484 and 2.709 ns; 1.2: 0.485 and 2.709 ns
   ==============================================  =================================================================

The figures of both releases are therefore those of R18 and R24, and the slack of each new path is that of R23.
