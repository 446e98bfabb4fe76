=====================================================
R19 Release Bars and Hand-off of Release 1.1
=====================================================

1 Runs
======

In the clean checkout of commit db22503 that R18 built, on R18's layout, ``make release`` and ``make handoff`` ran side by side
after R18 had ended. The work tree then held the two files that ``make signoff`` writes, ``runs/signoff.csv`` with R18's figures
and the routed picture, and ``signoff/pending`` was empty.

* ``make release`` ran ``signoff run signoff/tcon_top.toml -j 8 --release -D layout=build/flow``. It started at 14:06:04
  and ended at 14:57:57 (52 min) with exit 0.
* ``make handoff`` started at 14:06:24 and ended at 14:21:01 (15 min) with exit 0.

2 Release Bars
==============

.. code-block:: text

   PASS  slack        57 of 57 items passed, 487 s
   PASS  clocks       27 of 27 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1431 s
   PASS  lvs          27 of 27 items passed, 2370 s
   PASS  drc          3 of 3 items passed, 3099 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tcon_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars passed on release 1.1's layout. Against R18's whole run, the release also compared the run's main figures with
``runs/signoff.csv`` as R18 wrote it (the ``record`` check, 19 items within 2%), so 30 checks passed where R18 had 29, and its
figures equal R18's: setup +0.386 ns, hold +0.108 ns, 105.04 mW, 747,627 um2 of cells. Nothing was open. The release leaves out
what R15 lists for release 1.0, and the kit's extra DRC rules ran on the same GDS as R16.

3 Hand-off
==========

``make handoff`` wrote every view of the integration notes, section 2, into ``build/handoff``. Its GDS equals the final GDS of
R18 byte for byte. Each timing model was written in a session of its own.

* ``tcon_top_scan_chains.txt`` holds eight chains from ``link_data[i]`` to ``pnl_data[i]`` with 771 to 777 flops, 6,208 flops
  and 10 lockup latches in all, no chain inverting, and passed the rule of ``make handoff`` against the trace of the hand-off
  netlist. No spare flip-flop is on a chain. Its header reads "commit db22503 with local changes", the two files above.
  ``make check-scan-description-bad``, run on its own afterwards, failed on its planted description as it must.
* ``tcon_top_spares.csv`` lists the 740 spare cells (north rows 180, codec channel 240, corridors 80, south rows 200, link
  group 40), from a passing spare check of the final layout; the hand-off netlist holds the 74 spare flip-flops.
* ``activity.txt`` gives the BIST window 1,092,017 to 1,242,017 ns, the window that R18 sign-off counted power over, and the link
  workload's window 15,605,216.4 to 15,729,460.5 ns.
* The edge rates at the slow corner equal release 1.0's: 4.55 ns rise and 4.30 ns fall at 11.62 pF, 2.77 ns and 2.59 ns at
  6.62 pF.

After the hand-off, ``make rail-drop`` and ``make rail-maps SIGNOFF_RUN=R18`` ran in the same checkout (integration notes,
section 8), and ``make doc/pad_order.rst`` wrote the pad order table again from R18's DEF with the committed content.
``make rail-drop`` solved each rail from the hand-off's activity at the typical corner and wrote, per workload, rail and power
scale, the core power in mW, the worst drop in mV and %, its place in um and the nearest instance:

.. code-block:: text

   bist       VDD  1.00      87.03   10.182   0.848   1510.80   1640.01  clkcore_01, limit 1.6%, within
   bist       VDD  1.25     108.79   12.728   1.061   1510.80   1640.01  clkcore_01, limit 2.0%, within
   bist       VSS  1.00      87.03   10.028   0.836   1513.20   1636.35  clkcore_0, limit 1.6%, within
   bist       VSS  1.25     108.79   12.535   1.045   1513.20   1636.35  clkcore_0, limit 2.0%, within
   workload   VDD  1.00      29.18    4.171   0.348   1264.39   1043.00  clkdelay_2410816, limit 1.6%, within
   workload   VDD  1.25      36.47    5.214   0.435   1264.39   1043.00  clkdelay_2410816, limit 2.0%, within
   workload   VSS  1.00      29.18    3.745   0.312   1513.20   1636.35  clkcore_0, limit 1.6%, within
   workload   VSS  1.25      36.47    4.681   0.390   1513.20   1636.35  clkcore_0, limit 2.0%, within

The maps drawn from R18 sign-off's voltage files put the worst node at 10.120 mV, (1,575.36, 1,678.32) um, on VDD and at
10.117 mV, (1,222.32, 1,795.11) um, on VSS.

4 CI from a Clean Checkout (R21)
================================

``.ci/run`` ran on a fresh clone of commit db22503 with an empty build folder and an empty ``HOME``, from 13:05:42 to 13:13:13
(7.5 min), and ended with ``ci: PASS``. Its BIST fault bench ran 35 cases with none missed, and its inert variant missed 33 of
35 as it must.
