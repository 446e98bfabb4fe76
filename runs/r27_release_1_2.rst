=====================================================
R27 Release 1.2: Release Bars and Hand-off
=====================================================

1 Runs
======

Both ran in R26's checkout of commit 2ef0164, on the layouts that R26 built, side by side from 18:03:

* ``make change-release`` ran the sign-off command's release bars with release 1.2's configuration on ``build/flow_1_2``, with
  release 1.1's ``build/flow`` as the frozen start (18:03 to 18:57).
* ``make change-handoff`` wrote release 1.2's views into ``build/handoff_1_2`` (18:03 to 18:20).

2 Release Bars
==============

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  lvs          27 of 27 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS tcon_top: 31 passed; not applicable: rebuilt, levels, faults

Nothing is open: ``signoff/pending`` is empty, and every figure lies within 2% of ``runs/signoff.csv``.

3 Hand-off
==========

The hand-off holds release 1.1's views, written from the changed layout, and the files of the change. The main ones are listed
below with what was checked on them.

.. table:: Release 1.2 hand-off (``build/handoff_1_2``)

   ==============================  ===============================================================================
   File                            Content and check
   ==============================  ===============================================================================
   ``tcon_top.gds``                GDS with seal ring and release 1.1's fill, 257,673,056 bytes
   ``tcon_top.lef``, ``*.lib``     abstract and timing models at the slow, typical and fast corners
   ``tcon_top.v``, ``_pg.v``       netlists without and with supplies
   ``tcon_top.spef``, ``*.sdc``    parasitics of the typical session and the three modes' constraints
   ``tcon_top_pads.csv``           pad order, 75 pads, checked against the layout
   ``activity_*.vcd.gz``           activity of BIST (the power workload) and of the link workload
   ``tcon_top_drop.txt``           drop per rail: BIST VDD 10.18 mV (0.85%), VSS 10.03 mV (0.84%); 1.06% and 1.05%
                                   at 1.25 times the power; link workload 0.35% and 0.31%
   ``tcon_top_spares.csv``         740 spare cells, the 16 used marked ``release_1_2`` in ``used_by``
   ``tcon_top_scan_chains.txt``    8 chains, equal to release 1.1's in all 6,218 elements
   ``tcon_top_change_list.csv``    the 16 spares used with their places, 62 pins joined to other nets, 43 nets routed
   ``tcon_top_mask_layers.csv``    the layers that differ from release 1.1: Metal1 to Metal5, Via1 to Via4
   ==============================  ===============================================================================

The drop of the hand-off comes from the project's own analysis at the typical corner (``make rail-drop``), with ideal supplies at
the core supply pads; sign-off's own figure for the same layout is 10.1 mV (0.84%) on each rail (R24, R26).

4 CI
====

R28 ran ``.ci/run`` in a clean clone of commit becc4dd with an empty home folder, from 18:03:48 to 18:14:22 (10.6 min) beside
R27, and ended with ``ci: PASS``. It now runs the release 1.2 copy's bench too. The same ran again on commit ac13efa, whose
changes since are documents and records, from 19:05:52 to 19:15:13 (9.4 min), and passed.

5 Strict Antenna Rules
======================

``make check-antenna-strict RESULTS_DIR=build/flow_1_2``, the kit's antenna deck with diodes counted strictly, ran on R26's
release 1.2 GDS from 18:09 to 19:15 and found no marker in its 31 rules, as on release 1.1's GDS in R18. The long new nets of the
change, up to 1.42 mm, are among those it judged.
