=====================================================================
R64 Release 4.0: Complete Rule Deck, Strict Antennas, Release Bars
=====================================================================

1 Runs
======

All runs below are on R60's layout. Its build folder was copied into a work tree of commit 1e2dff5, where
``make release-4-0-layout`` redid the placement and clock tree stages, whose inputs the clock trunk's one-line change of commit
58729e4 had touched, got the same databases and kept the later stages. The final DEF's SHA-256 sum stayed
b5242773a4814301eae4231fc35707c676e9cc7986aea4deff151b928f5afd86, and the GDS has the sum
52e45e3acc6917a3fba53406c1bf15be8c7bff69f154d46ee5efce64fa6108a0. Three runs started together at 21:49:

* ``make release-4-0-release``, the release bars of ``signoff/tcon_top_4_0.toml`` (``signoff run ... --release``);
* ``signoff run signoff/tcon_top_4_0_full_deck.toml --only drc -j 4``, sign-off's drc check with the kit's extra rules beside
  its main rules and density;
* ``make check-antenna-strict check-antenna-strict-bad RELEASE=4.0`` with release 4.0's layout and check folders, the kit's
  antenna rules with a diode counted only where it joins a gate at or below the metal being judged, and their planted fault.

2 Results
=========

The release bars ended at 22:22 after 1,957 s in SIGNOFF PASS, with 30 checks passed and nothing open. The record check found
all 19 figures within 2% of R60's rows in ``runs/signoff.csv``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1386 s
   PASS  lvs          26 of 26 items passed, 1504 s
   PASS  drc          3 of 3 items passed, 1948 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tcon_top_4_0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The complete deck ended at 22:26 after 2,215 s with no marker, the maximum rule set included (1,712 s of it). As on every earlier
release, the 918 Pad.fR markers inside the pad black boxes, where a bond pad meets its I/O cell, are left out by sign-off.

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   KLayout DRC run for maximum ruleSet completed in 1711.82 seconds
   PASS  drc          3 of 3 items passed, 2212 s

The strict antenna rules found no marker in their 31 rules and failed on the planted Metal1 antenna as they must (ended 22:29):

.. code-block:: text

   antenna_strict: 0 markers in 31 rules, 2378 s
   antenna_strict: PASS no marker
   check: PASS antenna-strict marks the planted Metal1 antenna

The pads' and SRAMs' insides are the kit's black boxes in all three runs.

3 Test Power Variants Tried Again
=================================

The shift variant's sign-off was run again with sign-off 1.6d (``--only placement,power,ir,goals``, 22:01). Placement, power and
drop passed, and the goals check still measured no link-frame figure, so its row stays open. A trial configuration then kept the
locked testbench as the design's bench and gave the scan replay as an ``[[extra_bench]]``, with the power workload named after the
replay's run. Sign-off takes a workload only from the design's own bench:

.. code-block:: text

   ERROR power        0 of 1 items passed, 109 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload, test=bist, ...

The replay's testbench drives the pads through the scan chains and can run only on a netlist with chains, so it cannot be the
design's bench either. Both rows in ``signoff/pending`` keep their reason, which now records this trial.

4 Untestable-Fault Check
========================

The first sample of R61's transition set left one fault unproved, a slow fall at ``clknet_leaf_9_clkcore_100111_net``. The netlist
shows that this leaf drives one pin only, the gate of lockup latch ``scan_lockup_7_9``, and that the latch's output reaches only
the scan data pin of ``u_core.u_panel.pnl_data[7]``, through two inverters. The check had stopped on the panel clock's mux, whose
other input comes from the divider register, although the test-mode constants hold its select. It now follows only the selected
input of a mux whose select the constants hold.

With that change alone, the check's planted run on 20 detected transition faults proved two of them untestable: a slow fall at a
clock pin of the encoder and at a link FIFO clock leaf. Both sites lie behind clock gates, whose output the check's logic model
holds at 0, so the condition that the site hold its old value in the launch frame could never be met. Gate simulation with each
fault injected alone failed the generator's patterns for both (``pattern_fault: 2 of 2 faults detected``), so the check was wrong.
On a net that carries the clock pulse the check now drops that condition and models a slow fall as the missing capture pulse
below the site. It leaves a slow rise there unproved, since the launch edge then moves past the capture edge. The runs below used
the sets and netlist of R61.

.. table:: Untestable faults proved again by the corrected check

   =========================  ============  ==============  =====================================
   Sample                     Stuck-at set  Transition set  Remark
   =========================  ============  ==============  =====================================
   seed 1, 20 faults          20 of 20      20 of 20        the clock leaf fault proved redundant
   seed 2, 20 faults          20 of 20      20 of 20
   seed 3, 100 faults         100 of 100    100 of 100
   planted, 20 detected ones  0 of 20       0 of 20         the check must prove none
   =========================  ============  ==============  =====================================

``make release-4-0-pattern-checks``, all of R61's checks of both sets, then ran again from 22:29 to 22:43 and ended with exit 0:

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

5 Hand-off
==========

``make release-4-0-handoff`` at 22:31 kept the views that R60's clone had written from the same layout, added the capture mode's
constraints and wrote the production test into the hand-off's ``test`` folder: both STIL sets, the coverage report by model,
class and unit, the faults not detected, the test time and the test procedure. The pattern files' header names the SHA-256 of
their netlist, and the target first writes the netlist from the final database again and refuses sets made for another one
(``make release-4-0-handoff-test-bad`` shows the refusal on a planted stuck-at set).

.. code-block:: text

   handoff_test: wrote 7 files in build/handoff_4_0/test for netlist 2c171f309ac29c95
   handoff_test: total test time 91.76 ms against 200 ms
   check: PASS release-4-0-handoff-test refuses a set made for another netlist

Both STIL files then read without error in a STIL parser (``make pattern-check-stil``, 2 s and 4 s), which checks syntax,
block order and the signals, groups and procedures referred to, and the copy with its load procedure renamed in one call failed
as it must:

.. code-block:: text

   stil_read: FAIL build/pattern_check/stil_bad/renamed.stil at line 6535: Procedure "load_unload_missing" called in the
   pattern "patterns" is not defined in the global procedure domain !
   check: PASS pattern-check-stil fails on a call of an undefined procedure
   stil_read: PASS build/patterns_4_0/sets/stuck.stil
   stil_read: PASS build/patterns_4_0/sets/transition.stil

6 Global Route After Repair
===========================

The incremental global route after the route stage's timing repair left 2 tracks over on 2 gcell edges at (2,023, 461) to
(2,030, 497) um, in the band south of the banks where bank 0's read bus enters the frame store's read select under bank 1's
south-west corner. The global route's own grid there is full on the horizontal layers: in the 7 by 7 gcells around the edge,
Metal3 uses 17 of its 17 tracks (half of them held back for the detailed router) and Metal5 13 to 17 of 17. Two trials in a
scratch copy of the route stage routed every net again after the repair in place of the incremental route. Run after the
incremental route, it ended with no overflow; run alone, with 1 track at the same place. Neither was taken, because a result that
turns on the order of two equal routes does not remove the cause, which is the read select's horizontal demand in that band. A
third trial held placement to 50% density in the band from 60 um west of the corridor between the bank columns to 60 um east of
it. The route stage's own global route then left 1 track, and the route after repair 4 tracks on 3 edges, at the east edge of
that area and at bank 0's south-west corner: the demand moved with the cells. The 2 tracks stay open, with detailed routing clean
from them.

7 Not Checked
=============

The STIL parser checks no waveform characters or vector lengths. The hand-off's other views were not written again in this run.
