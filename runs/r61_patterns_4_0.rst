=====================================================
R61 Release 4.0 Test Patterns and Their Check
=====================================================

1 Generation
============

The pattern generator ran on release 4.0's final netlist, written from the routed database of R60's layout (final DEF sha256
b5242773...) by ``make release-4-0-patterns`` (the netlist step, then ``make dft-atpg`` with 8 threads, seed 1, a conflict
limit of 2,000 and 16 random batches), in 806 s. Its own verify mode re-simulated both files with no mismatch. The model holds
6,319 scan flops on 8 chains of 783 to 791 cells, 11 lockup latches and 11 macros, every one of which the test-mode constants
hold quiet. The table gives the collapsed faults by class.

.. table:: Release 4.0 coverage (collapsed faults)

   ==========  =======  ========  ==========  =======  ==========  ========  =========  ========
   Model       Faults   Detected  Untestable  Aborted  Undetected  Test (%)  Fault (%)  Patterns
   ==========  =======  ========  ==========  =======  ==========  ========  =========  ========
   stuck-at    212,312  193,502   17,718      3        1,089       99.44     91.14      961
   transition  233,474  176,376   56,772      21       305         99.82     75.54      1,917
   ==========  =======  ========  ==========  =======  ==========  ========  =========  ========

The untestable stuck-at faults are 2,909 tied, 1,622 unused, 6,733 blocked and 6,454 redundant, the transition faults 5,998
tied, 26,656 held, 1,402 unused, 6,796 blocked and 15,920 redundant. After each model, 2,048 random patterns with random values
on every unknown source detected none of them. Two figures count other faults as not detected:

* With the held transition faults (sites fed only by inputs held through capture) in the denominator, transition test coverage
  is 86.73%.
* The macros' functional enable, address, data and mask pins and the logic that feeds only them are blocked by the held
  enables and tested by neither scan nor BIST (design review, item T2). On the netlist of R59's last trial, the same generator
  with and without the rule that a quiet macro observes nothing gave 17,787 and 11,595 untestable stuck-at faults, with the
  same detected faults, and 99.43% against 96.36% test coverage. Counted as not detected, these faults give release 4.0 about
  96.4% stuck-at test coverage.

The table gives the test coverage of each unit against release 3.0's (R56).

.. table:: Test coverage by unit (%)

   ======================  ========  ========  ==========  ==========
   Unit                    Stuck-at  Stuck-at  Transition  Transition
                           3.0       4.0       3.0         4.0
   ======================  ========  ========  ==========  ==========
   frame store             61.13     96.67     44.48       99.96     
   link FIFO               81.73     98.99     64.68       99.30     
   overdrive               91.27     99.35     52.09       100.00    
   dimming                 92.45     99.64     85.28       99.97     
   panel                   77.27     98.41     65.96       98.98     
   register file           97.28     99.78     46.91       99.85     
   SPI slave               95.91     99.22     91.61       99.22     
   link receiver           100.00    100.00    72.38       99.92     
   clocks and resets       85.43     84.71     84.13       84.13     
   frame control           99.99     100.00    93.49       100.00    
   frame encoder           99.71     100.00    99.66       99.97     
   previous-frame decoder  100.00    99.97     99.95       99.96     
   scan-out decoder        100.00    100.00    99.99       99.99     
   pixel unpack            100.00    100.00    97.09       100.00    
   memory BIST             100.00    100.00    100.00      100.00    
   clock tree              98.83     99.44     98.94       99.74     
   ======================  ========  ========  ==========  ==========

The frame store rose from 61% to 97% and the link FIFO from 82% to 99% stuck-at, by the held macros with their folds and
observe registers and by the synchronizer bypasses. The clocks and resets unit stays at 85%, where the functional inputs of the
clock and reset bypass selects need ``test_mode`` low.

2 Test Time
===========

The stuck-at set holds 930 capture, 29 chain and 2 reset patterns, the transition set 1,865 capture and 52 chain patterns. At
(791 + 4) shift cycles of 40 ns each they take 30.56 ms and 60.96 ms, and with BIST (about 20,500 cycles at 85 MHz, 0.24 ms)
91.76 ms against the aim of 200 ms. The loads toggle 16.6% (stuck-at) and 10.3% (transition) of neighbouring cell pairs, by
the fill that repeats the neighbouring cell's value.

3 Independent Check
===================

``make release-4-0-pattern-checks`` ran the checks of verification section 12 on both sets and the same netlist, in gate
simulation with the kit's cell models (30.8 min). The chain mapping of both files equals the check's own trace of the netlist.

.. table:: Pattern check of release 4.0

   =========================================  ===============================================  ===============================================
   Check                                      Stuck-at set                                     Transition set
   =========================================  ===============================================  ===============================================
   every pattern, parallel load               961 patterns, 6,102,288 bits, no mismatch        1,917 patterns, no mismatch
   sample by serial shift from power-up       16 patterns, 101,538 bits, no mismatch           16 patterns, no mismatch
   detected faults injected alone (seed 1)    200 of 200 fail a pattern                        200 of 200 fail a pattern
   untestable faults proved again (seed 1)    20 of 20                                         19 of 20
   untestable faults proved again (seed 2)    -                                                20 of 20
   capture constraints' pattern check         -                                                passes, no masked endpoint
   =========================================  ===============================================  ===============================================

The one transition fault of the first sample that the check could not prove again is a slow fall at the output of a clock leaf
buffer of the core tree (``clkbuf_leaf_9_clkcore_100111_net/Y``), whose cone the check cannot build into a miter because a clock
passes through the panel clock divider's register. It stays undecided by the check, and ``make release-4-0-pattern-checks``
fails on it. A second sample of 20, seed 2, was proved in full. The reset patterns hold ``rst_n`` low with no pulse, which the
check counts and accepts.

4 STIL
======

Both sets are written as STIL (``stuck.stil`` and ``transition.stil`` beside the pattern files) with the signals, the timing of
the 40 ns shift and the capture pulses, the eight scan structures in chain order, and the test setup, load, unload and capture
procedures of the production test procedure. No STIL reader was run on them, and the lockup latches appear as annotations of
the scan structures only.
