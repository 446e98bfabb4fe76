=====================================================
R25 Complete Rule Deck on the Release 1.2 GDS
=====================================================

1 Run
=====

``signoff run signoff/tcon_top_full_deck.toml --only drc -j 4 -D layout=build/flow_1_2 --out build/signoff_fulldeck_1_2`` ran
the kit's complete rule deck, its extra rules included, on the GDS of R23 (release 1.1's fill, with the metal fill that the new
wires need dropped and refilled), from 16:26 to 18:12 beside other runs. R26 later built the same layout from a clean checkout,
and the layer-by-layer comparison of its GDS with this one found no layer that differs. A first start at 16:08 was stopped
before its deck ran, because the GDS it would have read was then replaced by the one on release 1.1's fill.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6357 s
         note: not counted: 918 markers inside black boxes, where a bond pad meets its I/O cell
         (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

2 Results
=========

The ten parts of the deck are listed below with the time from their start to their report, which includes the wait for other
runs on the machine, and their markers, beside release 1.1's figures of R16.

.. table:: R25 by part

   ========  ==========  =======  =============================
   Part      Time (s)    Markers  R16 time (s), markers
   ========  ==========  =======  =============================
   front     457         0        451, 0
   back      777         918      559, 918 (not counted)
   wells     467         0        488, 0
   density   2,163       0        1,918, 0
   extra0    5,531       0        5,563, 0
   extra1    1,506       0        622, 0
   extra2    772         0        769, 0
   extra3    1,671       0        757, 0
   extra4    3,126       0        3,009, 0
   extra5    1,349       0        676, 0
   ========  ==========  =======  =============================

The deck found no marker on the chip. The 918 markers of the back-end part lie inside the kit's bond pad and I/O cells, which
sign-off treats as black boxes, as on release 1.1. No fix was needed, so the changed GDS stands as signed off in R24 and R26.
