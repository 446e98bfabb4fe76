=====================================================
R18 Sign-off of Release 1.1
=====================================================

1 Run
=====

A fresh clone of commit db22503, which holds the revision register, the spare fabric and the flow of trial t11e (R17), with an
empty build folder, ran ``make signoff`` at the pinned thread counts. It started at 13:05:35 and ended at 14:03:51 (58 min of wall
time) with exit 0, and printed ``signoff: commit db22503, layout build/flow``, with no local changes, since the work tree is now
read before the routed picture is copied. Its sign-off figures equal those of trial t11e in R17. A second build of the same commit
in another folder, made by run R20 from synthesis on, wrote a final DEF and database identical to this run's. ``--record`` wrote
``runs/signoff.csv``, which is committed as the sign-off command wrote it, and ``doc/images/routed.png`` is this layout's. This
layout is release 1.1.

2 Verdict
=========

.. code-block:: text

   PASS  structure    7 of 7 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 233 s
   PASS  slack        57 of 57 items passed, 306 s
   PASS  clocks       27 of 27 items passed, 934 s
   PASS  power        5 of 5 items passed, 1354 s
   PASS  ir           2 of 2 items passed, 1598 s
   PASS  rtl          7 of 7 items passed, 2032 s
           note: not a full proof: 43 of 21768 compare points rest on 20000 random cycles (u_core.u_overdrive.out_pixel[0], ...)
   PASS  lvs          27 of 27 items passed, 2447 s
   PASS  drc          3 of 3 items passed, 3224 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tcon_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   equiv-final: PASS build/flow/6_final.odb

The excerpt keeps ten of the 29 passing checks; the others (lock, design, size, placement, parasitics, electrical, antenna,
corners, grid, crossings, coverage, bench, routing, exceptions, constrained, sdc, gatesim, macros, mutants, goals) passed too.
Sign-off's ``structure``, ``equiv`` and ``rtl`` checks passed with the 740 spare cells and the eight revision tie cells in the
final netlist. The project's own checks, run beside it, all passed with their planted faults failing, the revision and spare
checks among them (``doc/verification.rst``, section 5). The project's equivalence step proved the final netlist, 2,858 of
2,858 compare points in 39 s, with ``scan_en`` and ``test_mode`` at 0.

3 Figures
=========

Slack is sign-off's worst in each mode and corner. Release 1.0's figures are those of R14.

.. table:: Slack of release 1.1 (ns)

   ======  ======================  ======================  ======================
   Mode    Slow (1.08 V, 125 C)    Typical (1.2 V, 25 C)   Fast (1.32 V, -40 C)
   ======  ======================  ======================  ======================
   func    setup +0.386            setup +1.082            setup +1.246
           hold +0.322             hold +0.186             hold +0.108
   shift   setup +1.234            setup +4.281            setup +5.800
           hold +0.199             hold +0.186             hold +0.108
   bist    setup +0.386            setup +1.082            setup +1.246
           hold +0.322             hold +0.186             hold +0.108
   ======  ======================  ======================  ======================

.. table:: R14 against R18

   ======================================  ====================  ====================
   Figure                                  R14 (release 1.0)     R18 (release 1.1)
   ======================================  ====================  ====================
   Setup, slow (ns)                        +0.435                +0.386
   Setup, typical and fast (ns)            +1.427, +1.495        +1.082, +1.246
   Hold, slow (ns)                         +0.247 (shift)        +0.199 (shift)
   Hold, typical (ns)                      +0.187                +0.186
   Hold, fast (ns)                         +0.108                +0.108
   Core clock skew, own check (ns)         0.467                 0.484
   Link insertion, own check (ns)          1.966                 2.709
   Sign-off clock latency (ns)             4.341                 4.594
   Sign-off port skew (ns)                 0.153                 0.304
   Clock slew at registers (ps)            62.3                  55.3
   Power at BIST, typical (mW)             103.02                105.04
   Clock tree power at BIST (mW)           12.20                 13.88
   Static drop at BIST                     0.82% VDD, 0.83% VSS  0.84% VDD, 0.84% VSS
   Cell area (um2)                         738,771               747,627
   Wire length (um)                        3,659,331             3,434,760
   DRC markers, router violations          0, 0                  0, 0
   Die area (um2)                          12,369,289            12,369,289
   FIFO output to line buffer (cycles)     8                     8
   Spare groups, cells                     none                  37, 740
   Metal revision, own check               none                  0, as specified
   ======================================  ====================  ====================

R14's clock tree power is the sum of the clock group of its power table's instances; R18's is
sign-off's ``clock_power_mw`` figure. Sign-off's groups in R18 are macros 60.65 mW, registers 22.94, clock tree 13.88, other
logic 0.41 and pads 7.16, which sum to its 105.04 mW. Each rail's drop in R18 is 10.12 mV at BIST.

Every figure that ``--record`` wrote is given below against R14's file.

.. table:: runs/signoff.csv of R14 and R18

   ==============================  ==============  ==============
   Figure                          R14             R18
   ==============================  ==============  ==============
   ``bench_bist_window_end_ns``    1.24202e+06     1.24202e+06
   ``bench_bist_window_start_ns``  1.09202e+06     1.09202e+06
   ``bench_cycles``                333842          333842
   ``bench_frame_link_cycles``     144000          144000
   ``cell_area_um2``               738771          747627
   ``core_area_um2``               7.83961e+06     7.83961e+06
   ``die_area_um2``                1.23693e+07     1.23693e+07
   ``excepted_endpoints``          872             872
   ``exceptions``                  17              17
   ``hold_slack_ns``               0.108453        0.107812
   ``max_delays_ns``               73.194          73.194
   ``period_ns``                   11.765          11.765
   ``power_mw``                    103.022         105.042
   ``setup_slack_ns``              0.435257        0.38623
   ``synth_cells``                 32339           32324
   ``timed_endpoints``             48623           48623
   ``wire_length_um``              3.65933e+06     3.43476e+06
   ==============================  ==============  ==============

The bench, the outline and the timing exceptions are unchanged. Synthesis gives 15 cells fewer after the register file gained
REVISION, and the spare fabric is not part of the synthesized count. The cell area grows by 8,856 um2: the fabric's 740 cells take
about 10,100 um2 (specification, section 9.2), and the other cells about 1,200 um2 less than in R14. The power at BIST rises by
2.0 mW, of which 1.7 mW is the clock tree, which now also clocks the 74 spare flip-flops, and 0.35 mW the registers. Run R17,
section 3, gives the cause of the lower setup slack (the new netlist alone took it to +0.354 ns) and of the later link insertion
(the link tree is delayed to the core tree's mean register arrival, which came out later).

4 Aims of Release 1.1
=====================

.. table:: Aims against release 1.0

   ======================================  ====================  ====================  ======
   Aim                                     Limit                 R18                   Met
   ======================================  ====================  ====================  ======
   Setup, every mode and corner            +0.33 ns or more      +0.386 ns             yes
   Hold, every mode and corner             +0.05 ns or more      +0.108 ns             yes
   Core clock skew                         0.5 ns at most        0.484 ns              yes
   Link clock insertion                    3.0 ns at most        2.709 ns              yes
   Static drop per rail at BIST            1.0% at most          0.84% on each         yes
   FIFO output to line buffer              10 cycles at most     8 cycles              yes
   Outline                                 unchanged             unchanged             yes
   DRC markers, main rules and density     none                  none                  yes
   LVS                                     clean                 clean                 yes
   ======================================  ====================  ====================  ======

The kit's extra DRC rules ran on this GDS as run R16. The release bars on this layout are run R19.

5 Not Checked
=============

Sign-off's ``rtl`` check still rests 43 compare points on random cycles (46 in R14); the project's own step proves the whole final
netlist, in the functional mode only. The complete deck ran on this GDS outside ``make signoff`` as R16.

6 Antennas with Diodes Counted Strictly
=======================================

``make check-antenna-strict RESULTS_DIR=build/flow_r18`` ran the kit's antenna rules with diodes counted strictly (R14, section
6) on a copy of this run's final GDS, from 14:07:20 to 15:13:45, and wrote::

   antenna_strict: 0 markers in 31 rules, 3983 s
   antenna_strict: PASS no marker

The spare diodes of the fabric have open pins and protect no net, so this result does not rest on them.
