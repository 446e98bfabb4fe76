=====================================================
R55 Release 3.0 Sign-off Repeated
=====================================================

1 Run
=====

``make release-3-0-signoff`` from a clean clone of commit fecedd6, which holds the side runs' fix of e5dd3c4 and release 3.0's
layout scripts and settings of 38cc521 unchanged, with ``build`` linked to an empty folder. It ran from 05:22:40 to 06:22:50
(60.2 min, with release 2.0's sign-off of R51 beside it the whole time) and ended with exit 0:

.. code-block:: text

   SIGNOFF PASS tcon_top_3_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release-3-0-equiv-final: PASS build/flow_3_0/6_final.odb
   check-spares                 PASS
   check-clock-tree             PASS
   release-3-0-signoff: release 3.0 PASS

Every side run started and passed: the own checks with their planted faults, the RTL checks of the gates, the unit testbenches,
the link and self-refresh variants (goals 5 of 5 each) and the clock tree check on sign-off's parasitics.

2 Repeat of R50
===============

The final DEF has the SHA-256 sum fc0479047030273bf054c4a1d1cef5bf7f2a0effd302020b2756edef1577c618, that of R50, and every
figure repeats R50's: the 17 figures that ``--record`` wrote into ``runs/signoff.csv`` equal R50's rows, and so do the core power of
the link workload (19.109 mW) and of self-refresh (15.779 mW), the power at BIST (87.020 mW), setup +0.475 ns and hold +0.121 ns,
the core clock skew (0.485 ns), the tap spread (0.479 ns) and the link clock insertion delay (2.493 ns). Its largest single process held
12.7 GB.
