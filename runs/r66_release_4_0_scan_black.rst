=====================================================================
R66 Release 4.0: Black Path of the Self-Refresh Scan, New Layout
=====================================================================

1 Fault
=======

With a complete 1-line link frame stored and VACTIVE then raised to 3, the next store frame fired frame control's assertion
``!(scan_load && scan_left > 4'd1)`` at the start of vertical blanking, and every later store frame showed pixel (399, 0) as
000000. A group read from the store reaches the scan's load 6 core cycles after its issue (the read request register, RD_LATENCY
of 3 and DEC_LATENCY of 2), while a black group went through ``zero_pipe``'s 5 stages. Lines 0 and 1 of a store frame are issued
back to back, so with one stored line the first black group loaded 7 cycles after the last stored one, while 2 of its pixels
were still to be written, and took the place of pixel 399.

``eco/scan_black_4_0.patch`` derives both delays from one ``READ_DELAY`` (RD_LATENCY + 1), which also sizes the read tag pipeline.
The other waits on the store read path were read: the previous-frame prefetch loads its register on the decoder's valid and is
read a group later, 8 cycles at the least, and the BIST compares on its own bus to the macros. A scratch assertion that no group
enters the pixel path before its prefetched word was decoded did not fire in the nine locked testbench runs and the four extra
runs; it was not kept.

2 Test
======

The extra testbench's new run scan_black (``make release-4-0-extra-bench``) writes VACTIVE 1 and VTOTAL 6, sends one 1-line link
frame, writes VTOTAL 8 and VACTIVE 3 while the frame is on the panel and checks two store frames pixel by pixel.

.. table:: scan_black before and after the patch

   ============================  =========================================================  ==================================
   RTL                           Result                                                     Target
   ============================  =========================================================  ==================================
   release 4.0 without patch     3 load assertions, "store frame 0 pixel (399, 0) is        ``release-4-0-extra-bench-unfixed``
                                 000000, not near 30c858"
   releases 1.1, 1.2, 2.0, 3.0   the same pixel error on each                               ``release-4-0-extra-bench-earlier``
   release 4.0 with patch        BENCH PASS, first group 32ca5a 31c959 30c858 31c959 ...    ``release-4-0-extra-bench``
   ============================  =========================================================  ==================================

The locked testbench's nine runs pass on the patched copy with no assertion error, the unit benches pass, and release 4.0 is
proved equal to release 3.0 with the revision and black path patches (``Networks are equivalent``, 21,883 latches, 182,697 AND
nodes). Releases 1.0 to 3.0 keep their taped-out RTL and name the fault in their README sections.

3 Layout
========

Synthesis gives 33,538 cells and 6,374 registers (33,515 and 6,373 before). The same stage scripts with the patch taken out
rebuilt R60's final DEF, b5242773..., in a clone of commit 5cc86df, so every layout difference below follows from the patch.

.. table:: Release 4.0 layout before and after the patch

   ===============================  ============  ============
   Figure                           R60           R66
   ===============================  ============  ============
   placed HPWL (um)                 2,963,045     3,189,711
   routed wire (um, sign-off)       3,470,180     3,768,360
   cell area (um2)                  813,425       820,151
   setup, worst mode and corner     +0.436        +0.403
   hold, worst mode and corner      +0.119        +0.152
   power at BIST (mW)               87.436        87.589
   core clock skew (ns)             0.329         0.375
   link clock insertion (ns)        3.025         3.007
   ===============================  ============  ============

Global placement converged to a layout with 7.6% more wire, which was not traced further since every target is met.

The first whole sign-off of the new layout (commit f1bd242, 11:28 to 12:07) ended in SIGNOFF FAIL on density alone:

.. code-block:: text

   fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio ... 25.00' at (800.00, 800.00)
   fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: Min. Metal3 and Metal3:filler coverage ratio ... 25.00' at (800.00, 800.00)
   ratio_percent     : 24.061 (Metal2), 24.727 (Metal3), window (400, 400) to (1,200, 1,200) um

In that window 49.4% is free for Metal2 fill 0.42 um clear of drawn metal, but the fill took 13.2%, and the gaps of 1.0 to 2.5 um
took 2.0% of their 14.4%. Centred fill footprints on Metal2 and Metal3, and release 2.0's square space and bars on Metal3
(specification, section 14.3), brought the window to 27.11% Metal2 and 32.10% Metal3, the lowest of all 800 um windows stepped by
400 um as a scratch script read them off the GDS. Scratch trials on the same DEF gave 24.40% with three passes of small squares
and 24.06% with the Metal3 change alone.

4 Global Route
==============

The clock tree stage's route estimate leaves 2 gcell edges over their adjusted capacity by 2 tracks, all with free tracks
(``GRT-9010`` in ``cts.log``), and its markers stayed in the database. The route stage's report file then listed them after
every global route, and the incremental routes printed no figures of their own, which is what R60 and R64 read as 2 tracks
left after the repair. A scratch copy of the route stage with ``-verbose`` on the incremental route showed 0 / 0 / 0 after the
repair. Commit 6a6559f removes the old markers before each route and writes one report per route. All three routes of the
route stage now end with no overflow:

.. code-block:: text

   Total          4341105        537541           12.38%             0 /  0 /  0     (first)
   Total          4340250        539255           12.42%             0 /  0 /  0     (after timing repair)
   Total          4340250        539255           12.42%             0 /  0 /  0     (after antenna repair)

That change and the fill change left routed.def and 6_final.def of release 4.0 byte-identical. Releases 1.1 to 3.0, rebuilt in
a clone of commit 019023e with ``make eco gds``, ``make change change-gds``, ``make derivative-layout`` and
``make release-3-0-layout`` (14:08 to 14:24), gave R63's final DEF sums, and release 3.0's GDS equals the one of commit 5cc86df
once the dates in its header are set aside.

5 Sign-off and Checks
=====================

``make release-4-0-signoff`` from the work tree just ahead of commit 5a839e7 (13:15 to 13:53): SIGNOFF PASS, 29 checks, link and
self-refresh variants, the final netlist proved equal to its RTL, every own check with its planted fault, the clock tree check
and the scan enable timing. The slack by mode and corner (ns) follows.

.. table:: Worst slack, R66

   =========  ==========  =========  =========  =========  ==========  =========
   Mode       Setup slow  Hold slow  Setup typ  Hold typ   Setup fast  Hold fast
   =========  ==========  =========  =========  =========  ==========  =========
   func       +0.403      +0.417     +1.313     +0.270     +1.403      +0.173
   shift      +1.737      +0.447     +4.607     +0.249     +6.024      +0.152
   bist       +0.403      +0.417     +1.313     +0.270     +1.403      +0.173
   capture    +0.882      +0.447     +3.170     +0.249     +4.025      +0.152
   =========  ==========  =========  =========  =========  ==========  =========

Drop at BIST 0.6225% on VDD and 0.586% on VSS, link core power 19.436 mW, self-refresh core power 16.020 mW, coverage 100% of
lines and 98.68% of branches, mutants 27 of 30 and 18 of 20 (survivors 12, 18, 28, 94, 95, as in R65), scan enable setup +6.188
ns and hold +12.701 ns at the slow corner. The release bars (``make release-4-0-release``, 14:00 to 14:40) gave SIGNOFF PASS with
30 checks and the record within 2%. The complete rule deck found no marker in 2,579 s, and the strict antenna deck none in 31
rules (2,791 s), with its planted Metal1 antenna caught.

6 Patterns
==========

``make release-4-0-patterns`` on the final netlist at 8 threads: stuck-at 966 patterns, test coverage 99.43% (fault coverage
91.08%); transition 1,848 patterns, 99.81% (75.45%); test time 89.73 ms with BIST. ``make release-4-0-pattern-checks`` first ended with exit 1 on one check:

.. code-block:: text

   pattern_check: parallel stuck, 966 patterns, 6135004 bits compared, 0 mismatches (0 unknown)
   pattern_check: parallel transition, 1848 patterns, 11679360 bits compared, 0 mismatches (0 unknown)
   pattern_check: serial stuck, 16 patterns, 101554 bits compared, 0 mismatches (0 unknown)
   pattern_check: serial transition, 16 patterns, 101120 bits compared, 0 mismatches (0 unknown)
   pattern_fault: 141 u_core.u_frame_store.g_bank[0].u_bank.g_observe.observe_q[0]$_DFF_PN0_/CLK sa1 not detected in 967 patterns
   pattern_fault: 199 of 200 faults detected, 1 not

The generator calls the clock pin fault of bank 0's first observe register detected by capture pattern 4. The check forced a
stuck-at fault after the load clock had fallen, so a clock pin stuck at 1 got a rising edge of its own and its register loaded
again, from its scan input, before the capture. Run alone with the fault forced while the load clock is high, the same fault
failed pattern 4 at that cell, as the generator claims:

.. code-block:: text

   pattern_fault: 141 ... observe_q[0]$_DFF_PN0_/CLK sa1 detected by pattern 4, as claimed at chain 2 cell 767 ... expected 1 got 0

The test bench now forces stuck-at faults while the load clock is high, and the whole target then ended with exit 0 (15:30 to
15:46): every pattern of both sets in parallel and 16 of each in serial with no mismatch, 200 of 200 sampled detected faults of
each set failing a pattern, 20 of 20 untestable faults of each set proved again, the capture set's form checked, and both STIL
files read. ``make pattern-check-faults-bad`` on the stuck-at set, with the injection off, detected none of its 8 faults.

7 Test Power and Hand-off
=========================

``make release-4-0-test-power TEST_POWER_PATTERNS=build/patterns_4_0/sets/transition.patterns`` replayed the transition set
through the pads with 18,960 scan bits compared and no mismatch, and its planted flipped bit failed the replay. Sign-off's
variants gave the figures below and stay SIGNOFF PARTIAL on the link-frame goal, which sign-off 1.6d still takes only from the
design's own bench (the two 'tool:' rows of ``signoff/pending``, tried again here).

.. table:: Test power, R66 (typical corner)

   =========  ===========  ==========  ==========
   Variant    Total (mW)   Drop VDD    Drop VSS
   =========  ===========  ==========  ==========
   shift      42.65        0.206%      0.185%
   capture    117.3        0.583%      0.513%
   =========  ===========  ==========  ==========

``make release-4-0-handoff`` wrote the views with the production test (966 and 1,848 patterns, 8 chains of 783 to 791 flops
and 12 lockup latches), and ``make release-4-0-handoff-test-bad`` refused a set made for another netlist.

8 Not Checked
=============

No clean-clone repetition of this sign-off was run. The untestable-fault check ran with its first seed only (20 faults a set),
not the further seeds of R64. The about 96.4% stuck-at coverage with the macros' functional pins counted as not detected was not
counted again.
