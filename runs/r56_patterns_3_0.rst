=====================================================
R56 Test Patterns on Release 3.0's Final Netlist
=====================================================

1 Run
=====

The project's fault simulator and pattern generator (``dft/atpg``, commit e08cc3b) was run on release 3.0's final netlist as
it stands, written from the routed database of R50 by the scan check's netlist step:

    make dft-atpg NETLIST=build/checks_3_0/scan/tcon_top.v OUT=build/dft/r3_0

with 8 threads, seed 1, a conflict limit of 2,000 and 16 random batches, then the verify mode on both pattern files (0
mismatches). It took 813 s (stuck-at 51 s, transition 761 s). Three runs at the same seed and thread count gave byte-identical
stuck-at pattern files. The model held 44,199 instances with signal pins, 6,223 scan flops on 8 chains of 771 to 779 cells in
the cell order of the scan check's trace, 10 lockup latches, 112 plain flip-flops (54 synchronizer stages and 58 spares) and 11
macros, whose outputs are unknown and whose inputs reach no scan cell.

2 Coverage
==========

The table gives the collapsed faults by class.

.. table:: Release 3.0 coverage (collapsed faults)

   ==========  =======  ========  ==========  =======  ==========  ========  =========  ========
   Model       Faults   Detected  Untestable  Aborted  Undetected  Test (%)  Fault (%)  Patterns
   ==========  =======  ========  ==========  =======  ==========  ========  =========  ========
   stuck-at    205,833  180,590   9,487       0        15,756      91.98     87.74      911
   transition  226,946  147,608   44,538      26       34,774      80.92     65.04      1,599
   ==========  =======  ========  ==========  =======  ==========  ========  =========  ========

The stuck-at untestable faults are 2,425 tied by the test-mode constants, 1,740 unused (the 1,842 faults of the spare cells
among them), 49 blocked and 5,273 redundant, 4,248 of them in the link FIFO, where the storage hold select repeats the entry
clock gate's enable. The transition untestable faults are 4,854 tied, 25,724 held (sites fed only by inputs held through
capture, every reset and test enable pin among them), 1,504 unused, 44 blocked and 12,412 redundant. Counted as not detected,
the held faults would give 70.92% transition test coverage. After each model, 2,048 random patterns with random values on every
unknown source detected none of the untestable faults.

Of the stuck-at faults not detected, 7,437 need a known value behind a synchronizer stage or a macro output, 4,805 of them in the
link FIFO, whose entry write enables follow the synchronized read pointer. Another 8,319 reach no scan cell: the 4,686 macro
input pins and the logic that only feeds macros or plain flip-flops. The table gives the weakest units.

.. table:: Test coverage of the weakest units (%)

   =================  ========  ==========
   Unit               Stuck-at  Transition
   =================  ========  ==========
   frame store        61.13     44.48
   panel              77.27     65.96
   link FIFO          81.73     64.68
   overdrive          91.27     52.09
   register file      97.28     46.91
   =================  ========  ==========

With the 54 synchronizer stages taken as scan cells (an estimate run with ``--assume-scan _sync``, no patterns) the coverage
rises to 94.70% stuck-at and 88.13% transition, and what remains for stuck-at is the macro boundary. The plan of specification
section 12 rests on these figures: a test-mode bypass in each synchronizer, macros held off with folds into their capture
registers or observe registers.

3 Test Time
===========

The stuck-at set holds 877 capture, 32 chain and 2 reset patterns, the transition set 1,535 capture and 64 chain patterns. At
(779 + 4) shift cycles of 40 ns each that is 28.53 ms and 50.08 ms, with 0.24 ms of BIST 78.85 ms. The fill repeats the
neighbouring cell's value, and the loads toggle 16.3% (stuck-at) and 10.9% (transition) of neighbouring cell pairs, against
about 50% for random fill.

4 Not Covered
=============

The verify mode uses the generator's own simulator. The independent gate simulation of the pattern checks ran on release 4.0's
sets only. The macros are black boxes with no write-through model, and three-valued simulation is pessimistic where a select is
unknown and both data inputs agree, which can only lose coverage.
