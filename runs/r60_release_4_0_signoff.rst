=================================================
R60 Release 4.0 Sign-Off from a Clean Checkout
=================================================

1 Run
=====

``make release-4-0-signoff`` ran from a clean clone of commit 85b82f3, from 20:38 to 21:19 (40.7 min), and ended with exit 0:
synthesis and layout, sign-off's configuration ``signoff/tcon_top_4_0.toml`` at BIST with the modes ``func``, ``shift``,
``bist`` and ``capture`` (SIGNOFF PASS, 29 checks passed), the link and self-refresh variants (every item passed), the
equivalence of the final netlist with its RTL (proved), every own check with its planted fault and the clock tree check on
sign-off's slow parasitics. The final DEF's SHA-256 sum is b5242773a4814301eae4231fc35707c676e9cc7986aea4deff151b928f5afd86, and
``make release-4-0-layout`` in another tree at commit dcd054b gave the same sum. The layout is that of R59 with the fixes of
commits b7e8655, the scan order of 5caffde's parent and 85b82f3, which the first two whole runs of sign-off called for (section 3).

2 Figures
=========

The table gives the worst slack of each mode and corner.

.. table:: Release 4.0 slack (ns)

   ==========  ============  ===========  ============  ===========  ============  ===========
   Mode        Setup slow    Hold slow    Setup typ     Hold typ     Setup fast    Hold fast
   ==========  ============  ===========  ============  ===========  ============  ===========
   func        +0.436        +0.412       +1.413        +0.285       +1.517        +0.173
   shift       +1.515        +0.493       +4.465        +0.285       +5.928        +0.119
   bist        +0.436        +0.412       +1.413        +0.285       +1.517        +0.173
   capture     +1.228        +0.486       +3.508        +0.285       +4.285        +0.119
   ==========  ============  ===========  ============  ===========  ============  ===========

.. table:: Release 4.0 against release 3.0 (R50)

   ====================================  ==================  ===========  ===========
   Figure                                Goal or aim         Release 4.0  Release 3.0
   ====================================  ==================  ===========  ===========
   setup, every mode and corner          +0.30 ns            +0.436       +0.475
   hold, every mode and corner           +0.05 ns            +0.119       +0.121
   core clock skew (clock tree check)    0.5 ns              0.329        0.485
   core tap spread                       -                   0.258        0.479
   link clock insertion delay            3.0 ns (limit 3.5)  3.025        2.493
   power at BIST                         103.897 mW          87.436       87.020
   core power, link workload             19.682 mW           19.234       19.109
   core power, self-refresh              16.252 mW           15.809       15.779
   static drop at BIST, worst rail       1.2%                0.607%       0.61%
   DRC markers, router violations        0                   0, 0         0, 0
   cell area                             -                   813,425 um2  767,275 um2
   mutants caught (all, control)         26 of 30, 14 of 20  26, 16       26, 16
   ====================================  ==================  ===========  ===========

The surviving mutants are 12, 18, 23 and 28 of the whole draw and 94, 95, 100 and 110 of the control draw: the encoder gate's
drain count held at 1, ``req_write`` of the SPI slave and the register file's reset synchronizer never reset, a constant bit of
the abort counter, and four frame control and panel registers that no reset reaches in any bench run. They are release 3.0's
survivors under the new numbering, and no test was added for them.

3 What Failed First
===================

The first whole run, on the layout of commit fad6672 with release 4.0's netlist, failed four checks. The crossing check found
the error toggle and the SPI request synchronizers with a stage feeding logic, because synthesis had merged the test-mode bypass
select into the logic behind it; the select is now a cell of its own, which case analysis holds. The constrained check found 12
scan data pins in each mode launched by a register that the mode leaves without a clock (an observe register in ``func`` and
``bist``, a bank capture register in ``shift`` and ``capture``); the observe registers now close the chains, each bank's group on
the piece that ends nearest to it, with no bank capture register right ahead of it. Hold missed by 0.028 ns on a fold path into
an observe register, where the ECO stage had seen 0.107 ns; its hold margin is 0.16 ns for release 4.0. The second run (commit
b7e8655) missed hold by 0.012 ns from the FIFO's write pointer through its synchronizer bypass in ``shift`` and ``capture``, where
the ECO stage saw 0.17 ns, and the credit register came 0.503 ns before the link port registers' mean against the port skew limit
of 0.5 ns; a delay cell ahead of each bypass input and one ahead of the credit register's leaf fixed both.

4 Open
======

The route stage's global route ends with no overflow (Metal1 to Metal5, 0 / 0 / 0), but the incremental global route after that
stage's timing repair leaves 2 tracks on 2 gcell edges at bank 0's lower left corner (x = 2,023 um, y = 468 and 490 um), both
with free tracks, and detailed routing starts from there and ends with no violation. Release 3.0 started it from 147 tracks. The link clock insertion delay is 0.025 ns over its aim of 3.0 ns, within the limit
of 3.5 ns. The path from the ``scan_en`` pad is timed in no mode (design review, item T6).
