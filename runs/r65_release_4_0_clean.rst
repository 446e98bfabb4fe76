==================================================================
R65 Release 4.0 from a Clean Checkout, with the Release Checks
==================================================================

1 Runs
======

A clean clone of commit 5f67398 was built from an empty build folder:

* ``make release-4-0-signoff`` from 22:48 to 23:25 (36.8 min), exit 0;
* ``make release-4-0-patterns`` beside it once the layout stood, from 22:52 to 23:01 (581 s, 8 threads).

The clone was then updated to commit 4cdde8f, which adds the extra testbench to the sign-off configuration, the scan enable
timing, the STIL read and the hand-off's production test. These ran on the same layout and sets:

* ``signoff run signoff/tcon_top_4_0.toml --only lock,design,bench,coverage,mutants -j 4``, the checks that the extra testbench
  enters;
* ``make release-4-0-scan-enable release-4-0-scan-enable-bad``, the scan enable timing on the sign-off run's parasitics;
* ``make release-4-0-pattern-checks``, every check of both sets with the STIL read, from 23:32 to 23:53;
* ``make release-4-0-handoff`` from 23:48 to 23:54, the views and the production test;
* ``make release-4-0-release``, the release bars, from 23:48 to 00:24 (35.9 min).

2 Sign-off
==========

The final DEF's SHA-256 sum is b5242773a4814301eae4231fc35707c676e9cc7986aea4deff151b928f5afd86, R60's, so every figure of
R60 holds: SIGNOFF PASS with 29 checks passed in ``func``, ``shift``, ``bist`` and ``capture``, setup +0.436 ns and hold
+0.119 ns, 87.436 mW at BIST, core power 19.234 mW in the link workload and 15.809 mW in self-refresh, the final netlist proved
equal to its RTL, every own check and its planted fault passing, core clock skew 0.329 ns, tap spread 0.258 ns and link clock
insertion 3.025 ns.

.. code-block:: text

   SIGNOFF PASS tcon_top_4_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release-4-0-equiv-final: PASS build/flow_4_0/6_final.odb
   release-4-0-signoff: release 4.0 PASS

3 Patterns
==========

Both STIL files and the pattern data equal R61's byte for byte, and the pattern files differ only in the netlist's path in their
header, so the generator repeats exactly at 8 threads. Coverage and test time are R61's: 99.44% stuck-at and 99.82% transition
test coverage, 961 and 1,917 patterns, 91.76 ms with BIST.

4 Extra Testbench
=================

The sign-off configuration now names the extra testbench ``tests/bench/tcon_extra_tb.sv`` (``runs/mutants.rst``, section 7),
which sign-off counts in coverage and mutants but not at a release. The run took 759 s and repeated the figures of that record:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 307 s
   PASS  mutants      2 of 2 items passed, 759 s
   lines 100 % (at least 90), 1341 of 1341 covered
   branches 98.678 % (at least 90), 597 of 605 covered
   all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

The survivors are 12, 18 and 28 of the whole draw and 94 and 95 of the control draw. With the locked testbench alone, which is
what binds at a release, sign-off gives 99.9% of lines, 97.9% of branches and 26 of 30 and 16 of 20 mutants (R60).

The extra testbench then took the locked testbench's SPI master module in place of its own copy of the transfer task. The same
checks, run again on the work tree of R64 (-j 8, 7.4 min), gave 100% of lines, 98.678% of branches, 27 of 30 and 18 of 20
mutants and the same five survivors.

5 Scan Enable, Pattern Checks and STIL
======================================

.. code-block:: text

   scan_enable: slow setup 8.145 ns to u_core.u_dimming.total[1]$_DFFE_PN0P_/SCE, hold 12.511 ns to
   u_core.u_frame_store.g_bank[5].u_bank.rdata[25]$_DFF_PN0_/SCE, 6402 endpoints
   scan_enable: typ  setup 10.582 ns, hold 13.330 ns
   scan_enable: fast setup 11.944 ns, hold 13.810 ns
   scan_enable: PASS scan_en met at the slow, typical and fast corners
   check: PASS release-4-0-scan-enable fails with scan_en 39 ns after the edge

A first version of the scan enable constraints took the shift constraints' window of 1.0 to 10.0 ns for the scan inputs. The
slow corner then missed hold by 1.489 ns at ``u_core.u_frame_store.g_bank[5].u_bank.rdata[25]``, because the clock reaches the
flops about 3 ns after the pad's edge. The STIL sets change every input 20 ns after the edge, and the constraints now take that
with 5 ns either side.

``make release-4-0-pattern-checks`` ended with exit 0 in 21.7 min, with R64's results and the STIL read:

.. code-block:: text

   pattern_check: parallel stuck, 961 patterns, 6102288 bits compared, 0 mismatches (0 unknown), 0 cells wrong after the load
   pattern_check: serial stuck, 16 patterns, 101538 bits compared, 0 mismatches (0 unknown)
   pattern_fault: 200 of 200 faults detected, 0 not
   pattern_untestable: 20 of 20 faults proved untestable
   pattern_check: parallel transition, 1917 patterns, 12113523 bits compared, 0 mismatches (0 unknown), 0 cells wrong after the load
   pattern_check: serial transition, 16 patterns, 101104 bits compared, 0 mismatches (0 unknown)
   pattern_fault: 200 of 200 faults detected, 0 not
   pattern_untestable: 20 of 20 faults proved untestable
   capture_patterns: PASS 1917 transition patterns, 0 masked endpoints X in each, rst_n high, 2 pulses 11.765 ns apart, no output strobed
   stil_read: PASS build/patterns_4_0/sets/stuck.stil
   stil_read: PASS build/patterns_4_0/sets/transition.stil
   check: PASS pattern-check-stil fails on a call of an undefined procedure

6 Release Bars and Hand-off
===========================

The release bars ended in SIGNOFF PASS with 30 checks passed and nothing open. The extra testbench does not count at a release,
so the mutants check took the locked testbench alone (26 of 30 and 16 of 20), and the record check found all 19 figures within
2% of R60's rows.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1547 s
   PASS  lvs          26 of 26 items passed, 1738 s
   PASS  drc          3 of 3 items passed, 2143 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tcon_top_4_0: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make release-4-0-handoff`` wrote every view of the integration notes, section 2, the capture mode's constraints and the
production test folder of section 13.2 (6.2 min). It read both STIL files first and found that both sets name the netlist that
the final database gives. The Liberty check of the forwarded panel clock and the spare check passed.

.. code-block:: text

   liberty_clock: PASS pnl_clk arcs and divider in 3 corners, panel outputs timed from core_clk
   stil_read: PASS build/patterns_4_0/sets/stuck.stil
   stil_read: PASS build/patterns_4_0/sets/transition.stil
   handoff_test: wrote 7 files in build/handoff_4_0/test for netlist 2c171f309ac29c95
   handoff_test: total test time 91.76 ms against 200 ms

7 CI
====

``.ci/run`` from a clean clone of commit 4cdde8f, with an emptied environment and no home folder, ended with ``ci: PASS`` after
14.7 min.

8 Not Run
=========

The test power variants were not run again (R62 holds, on the same netlist and patterns), nor the complete rule deck and the
strict antenna rules of R64. This run's GDS differs from R64's only in the date fields of the library and cell header records:
a one-off comparison, not committed, that zeroed those 762 records gave the same SHA-256 for both files.
