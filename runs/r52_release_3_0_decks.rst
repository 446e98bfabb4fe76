=========================================================
R52 Complete Rule Deck and Strict Antennas, Release 3.0
=========================================================

1 Run
=====

On the GDS of R50, in the same clean clone of commit 38cc521, two runs started at 04:35, while R50's sign-off went on:

* ``signoff run signoff/tcon_top_3_0_full_deck.toml --only drc -j 4``, sign-off's drc check with the kit's extra rules beside its
  main rules and density;
* ``make check-antenna-strict check-antenna-strict-bad RELEASE=3.0``, the kit's antenna rules with a diode counted only where it
  joins a gate at or below the metal being judged, and its planted fault.

2 Results
=========

The complete deck ended at 05:25 after 3,008 s with its drc check passed and no marker, the extra rules included (2,448 s of it),
but the 918 Pad.fR markers inside the pad black boxes, where a bond pad meets its I/O cell, which sign-off leaves out as on every
earlier release (R40).

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 2447.87 seconds
   PASS  drc          3 of 3 items passed, 3008 s
           note: not counted: 918 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The strict antenna rules found no marker in their 31 rules, in 3,695 s with the sign-off runs beside them, and failed on the
planted Metal1 antenna as they must (ended 05:37):

.. code-block:: text

   antenna_strict: 0 markers in 31 rules, 3695 s
   antenna_strict: PASS no marker
   check: PASS antenna-strict marks the planted Metal1 antenna

3 Not checked
=============

The pads' and SRAMs' insides are the kit's black boxes in both runs, as in every earlier release.
