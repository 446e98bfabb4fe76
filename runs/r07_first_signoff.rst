=====================================================
R07 First Full Sign-off Run
=====================================================

1 Run
=====

The layout of R06 (middle column), from commit 8ecc806 and the RTL of commit e506675, was streamed with fill and the seal ring
(``make gds``) and checked by ``signoff run signoff/tcon_top.toml --out build/signoff_full``, every check. Every check but drc
had printed its result after about 60 minutes, LVS last at 3,514 s. The drc check, with the kit's extra rules, was still running
its first part of the extra rules two and a half hours after the start, so the run has no verdict line yet. The failures below
already make it a fail.

2 Results
=========

The table gives each check that did not pass on its own merits. Checks that passed apart from a stale pending row are listed
after it.

.. table:: Failing and open checks

   ===========  =====================================================================================================
   Check        Item and figure
   ===========  =====================================================================================================
   bench        run test=spi: register 0x0010 reads 0x002f, expected 0x005f, with a bench edited in the work tree
   gatesim      test=spi on the synthesized and the final netlist, the same failure as on the RTL
   coverage     open, measured once every bench run passes
   mutants      open, for the same reason
   slack        hold in shift: -1.096 ns at the slow corner and -0.329 ns at the typical one, 26 endpoints each
   routing      top_layer: 57 signal ports drawn on TopMetal2 at the bond pads
   drc          see section 3
   ===========  =====================================================================================================

Lock, design, exceptions, constrained and sdc passed outright. Size, structure, placement, antenna, equiv, crossings, grid,
parasitics, electrical, corners, clocks, macros, power, ir, rtl and lvs passed every item, and failed only on their stale
rows in ``signoff/pending``, which are now removed. The main figures were the following.

.. table:: Main figures

   ====================================  ==============================
   Figure                                Value
   ====================================  ==============================
   Setup slack, func and bist            met at all three corners
   Hold slack, func and bist             met at all three corners
   Static drop, VDD and VSS              0.32% and 0.29% (limit 1.6%)
   Router violations                     0
   LVS                                   clean, SRAMs and pads as black boxes
   Die                                   3,517 x 3,517 um
   ====================================  ==============================

3 Layout decks
==============

Parts 1 to 5 of the kit's extra rules found nothing, and part 0 (the NWell and latch-up rules, single-threaded) had not
finished after two hours. The back-end rules gave 918 Pad.fR markers where the kit's bond pads meet their I/O cells, which the
sign-off command notes and does not count. The density rules found only M1Fil.h, as a run of the kit's deck on an earlier GDS
of the same fill had: five windows of 800 um over the rows north of the banks, which hold fill cells alone, read 19 to 20%
Metal1 against 25%, because the fill kept out of every cell's outline and fill cells carry only their rails. Activ, GatPoly,
Metal2 to Metal5 and both top metals passed their global and local limits.

4 Fixes after the run
=====================

The signal ports are now drawn on Metal5 of the bond pad stack, which holds Metal2 to TopMetal2, so no signal net has a shape
above Metal5. Metal1 fill now places bars between the rails of fill-cell rows, which took those windows to 32 to 35%. The
shift-mode hold misses are the link inputs, whose cause lies in the constraints (R06).
