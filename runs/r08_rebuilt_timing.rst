=====================================================
R08 Timing and Routing of the Rebuilt Layout
=====================================================

1 Run
=====

The layout of R07b (commit e448c1d, RTL of commit d11968f), with the fixes that followed R07, was checked by
``signoff run signoff/tcon_top.toml --only slack,electrical,routing --out build/signoff_r07b`` in 5.4 minutes, from the
committed files at commit b24c4b0 and later.

2 Results
=========

The three checks passed every item of their own. They failed only on the pending rows of ``slack`` and ``routing``, under which
nothing failed any more, and those rows were then removed.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 113 s
   FAIL  slack        57 of 58 items passed, 114 s
           fail pending/*: nothing fails under the pending row tcon_top:slack: remove the row
   FAIL  routing      5 of 6 items passed, 323 s
           fail pending/*: nothing fails under the pending row tcon_top:routing: remove the row
   figures: wire_length_um=3.5033e+06 period_ns=11.765 setup_slack_ns=0.3869 hold_slack_ns=0.01476

The table compares the two layouts.

.. table:: R07 against R08

   ==================================  ====================  ====================
   Figure                              R07                   R08
   ==================================  ====================  ====================
   Setup slack, every mode and corner  met                   +0.387 ns
   Hold slack, shift, slow             -1.096 ns             met
   Hold slack, every mode and corner   -1.096 ns             +0.015 ns
   Signal nets above Metal5            57                    0
   Electrical                          28 of 29              28 of 28
   ==================================  ====================  ====================

3 Open
======

The hold margin of 0.015 ns lies on the link inputs in the shift mode, where the functional link window and the tester's
1.0 ns hold against the scan clock leave almost no common delay (R06). It depends on where the test clock tap lands, so a
change of the clock tree can lose it. DRC, LVS, the drop and the other checks were not run on this layout.
