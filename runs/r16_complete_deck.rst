=====================================================
R16 The Kit's Complete Rule Deck on Release 1.1
=====================================================

1 Run
=====

Sign-off's ``drc`` check ran with the kit's extra rules on the GDS of release 1.1, a copy of R18's final layout folder, in a
configuration used only for this run and with its own output folder:

.. code-block:: text

   signoff run signoff/tcon_top_full_deck.toml --only drc -j 4 -D layout=build/flow_r18 --out build/signoff_fulldeck_r18

``signoff/tcon_top_full_deck.toml`` takes everything from the release configuration's base and sets ``[decks] extra_rules =
true`` under the same design name. The run began at 13:10:24, beside R18's own sign-off, and ended at 14:57:40 with exit 0; the
check itself took 6,430 s. At 4 jobs the ten parts of the deck ran four at a time, each part in one process.

2 Verdict
=========

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6430 s
           note: not counted: 918 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3,
           Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   SIGNOFF PARTIAL tcon_top (not signed off): 1 passed; not run: lock, design, ...

The deck found no marker on the chip. ``SIGNOFF PARTIAL`` only says that the other checks were not part of this run; R18 ran them
on the same layout.

3 Parts
=======

Each part's start and end are the first and last time stamps of its log, its time the deck's own figure, and its markers the
items in its report. Count is the number of rule categories in the report.

.. table:: Parts of the complete deck

   ========  ==============================================  =====  ========  ========  ========  =======
   Part      Rules                                           Count  Start     End       Time (s)  Markers
   ========  ==============================================  =====  ========  ========  ========  =======
   front     main deck, front end                            41     14:07:42  14:15:13  451       0
   back      main deck, back end                             541    14:15:02  14:24:21  559       0 (918)
   wells     main deck, wells (NWell, buried layer)          9      13:59:28  14:07:36  488       0
   density   density                                         7      13:24:49  13:56:46  1,918     0
   extra0    extra front-end rules: seal ring, NWell,        179    13:24:48  14:57:31  5,563     0
             implants, devices, pads, fill, latch-up
             extensions (LBE)
   extra1    latch-up LU.a                                   1      13:24:48  13:35:11  622       0
   extra2    latch-up LU.d                                   1      13:35:14  13:48:03  769       0
   extra3    latch-up LU.d1                                  1      13:56:50  14:09:27  757       0
   extra4    latch-up LU.c, LU.c1                            2      13:24:48  14:14:57  3,009     0
   extra5    extra back-end rules: slots, fill, metal and    88     13:48:07  13:59:24  676       0
             via
   ========  ==============================================  =====  ========  ========  ========  =======

The 918 markers of the back-end part lie inside the kit's bond pad and I/O cells, which sign-off treats as black boxes, where a
bond pad meets its I/O cell: 516 under Pad.fR_M2, 102 under Pad.fR_TM2 and 75 under each of Pad.fR_M3, Pad.fR_M4, Pad.fR_M5 and
Pad.fR_TM1. The main deck of R18's own sign-off found the same 918 and did not count them either, as in R09 and R11.

4 What It Shows
===============

The first complete run of the kit's deck on this chip ended, in 1 h 47 min at 4 jobs, with no marker of the NWell, latch-up,
seal ring, device, pad, fill and slot rules that the release configuration leaves out for a design of over 10,000 cells. No
marker needed a fix, so the layout of release 1.1 stands as signed off in R18 and R19. The longest part, extra0, took 93 min in
one process; R07's attempt on the first layout had not ended that part after 2.5 hours. No other GDS was run through the
complete deck.
