=================================================================
R63 Releases 1.1 to 3.0 Rebuilt with Release 4.0's Stage Scripts
=================================================================

1 Runs
======

Release 4.0 changed shared stage scripts (clock trunk, clock tree, scan stitching, ECO and macro placement), each change behind a
setting that only release 4.0 turns on. Every older release was rebuilt in a clone of commit 85b82f3 with the one-line change to
``flow/clock_trunk.tcl`` that commit 58729e4 then made, which is the last of those changes, with ``make eco gds`` (release 1.1), ``make change change-gds`` (1.2), ``make derivative-layout`` (2.0)
and ``make release-3-0-layout`` (3.0), from 20:38 to 20:51.

.. table:: Final DEF of each release (SHA-256)

   =======  ================================================================  ====================
   Release  SHA-256 of 6_final.def                                            Equal to
   =======  ================================================================  ====================
   1.1      168efc2c895896d14c18bb93ca500a3e1e49f07152c647aaf67ff1742c4dc87d  R51
   1.2      4f5dc333711fd504dfd1686d3864b3e5cdc0d7f65e825a80dc73926e9a9297a1  R51
   2.0      b8bf936cdf83b49adb3dad0df3ea3f8fb232130df6b72f5b3a9888881fe64265  R51
   3.0      fc0479047030273bf054c4a1d1cef5bf7f2a0effd302020b2756edef1577c618  R50
   =======  ================================================================  ====================

2 What Failed First
===================

The first rebuild, from commit b7e8655, gave other sums for releases 1.1, 1.2 and 2.0 (9fc1aa5d, cd3568ed and 29e77ab9) and
release 3.0's own. The stage logs first differed in the clock tree stage, where release 2.0's taps found two macro nets in the
balance's second round against one before. Three rules for SRAM clock pins that release 4.0's layout added had acted in every
release: a tap of SRAM pins alone joining the nearest register group, the macro buffer hung beside a full tap, and the balance
reading that buffer's net. Commits 5caffde and 58729e4 put all three behind ``CLOCK_TAP_MACROS``, and release 2.0 then
rebuilt to its R51 sum before the run above. Release 4.0 sets ``CLOCK_TAP_MACROS``, so its layout is the same with and without
that change.

3 Sign-off of Release 3.0
=========================

``make release-3-0-signoff`` ran from a clean clone of commit 1c03770, which has release 3.0's RTL, constraints and
configurations as they stand at release 4.0 and the older stage scripts, from 17:48 to 18:34 and ended with exit 0 and SIGNOFF
PASS (29 checks passed, the link and self-refresh variants, the equivalence of the final netlist, every own check with its
planted fault and the clock tree check passing). Its final DEF is the one above, so the run holds for the later scripts too. It
was not repeated on them.
