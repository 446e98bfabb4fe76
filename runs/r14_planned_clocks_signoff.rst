=====================================================
R14 Sign-off of the Planned Clock Structure
=====================================================

1 Run
=====

A fresh clone of commit c863737, which holds the flow of trial t8 (R13), with an empty build folder and an empty home folder,
ran ``make signoff`` at the pinned thread counts. It took 1 h 29 min of wall time and ended with exit 0. Its layout equals that
of t8 past the DEF's header lines, so the flow repeats from a clean checkout, in another folder, as R12 found for the previous
flow. ``--record`` wrote ``runs/signoff.csv``, which is committed as the sign-off command wrote it, and the routed picture in
``doc/images/routed.png`` is this layout's.

2 Verdict
=========

.. code-block:: text

   PASS  slack        57 of 57 items passed, 841 s
   PASS  clocks       27 of 27 items passed, 1215 s
   PASS  ir           2 of 2 items passed, 2321 s
   PASS  lvs          27 of 27 items passed, 3337 s
   PASS  drc          3 of 3 items passed, 4898 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tcon_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   equiv-final: PASS build/flow/6_final.odb

The project's own checks, run beside it, all passed with their planted faults failing (``doc/verification.rst``, section 5).

3 Figures
=========

The table compares the sign-off figures and own checks of R11 with those of R14. Slack is sign-off's worst over the three
modes at each corner.

.. table:: R11 against R14

   ======================================  ====================  ====================
   Figure                                  R11                   R14
   ======================================  ====================  ====================
   Setup, slow (ns)                        +0.387                +0.435
   Setup, typical and fast (ns)            +1.382, +1.905        +1.427, +1.495
   Hold, slow (ns)                         +0.015 (shift)        +0.247 (shift)
   Hold, typical (ns)                      +0.190                +0.187
   Hold, fast (ns)                         +0.104                +0.108
   Core clock skew, own check (ns)         0.542                 0.467
   Link insertion, own check (ns)          3.322                 1.966
   Latest core register from port (ns)     5.904                 4.637
   Sign-off clock latency (ns)             6.072                 4.341
   Sign-off port skew (ns)                 0.232                 0.153
   Clock slew at registers (ps)            65.9                  62.3
   Power at BIST, typical (mW)             101.27                103.02
   Clock tree power at BIST (mW)           10.56                 12.20
   Static drop at BIST                     0.81% VDD, 0.80% VSS  0.82% VDD, 0.83% VSS
   Cell area (um2)                         730,232               738,771
   Wire length (um)                        3,503,300             3,659,331
   DRC markers, router violations          0, 0                  0, 0
   Die area (um2)                          12,369,289            12,369,289
   Final netlist equivalence               EQUIVALENT (R12)      EQUIVALENT, 36 s
   ======================================  ====================  ====================

Every figure that ``--record`` wrote is given below against R11's file. The bench figures, the outline, the synthesized cells and
the timing exceptions are unchanged; the slack, power, cell area and wire length follow the new clock structure.

.. table:: runs/signoff.csv of R11 and R14

   ==============================  ==============  ==============
   Figure                          R11             R14
   ==============================  ==============  ==============
   ``bench_bist_window_end_ns``    1.24202e+06     1.24202e+06
   ``bench_bist_window_start_ns``  1.09202e+06     1.09202e+06
   ``bench_cycles``                333842          333842
   ``bench_frame_link_cycles``     144000          144000
   ``cell_area_um2``               730232          738771
   ``core_area_um2``               7.83961e+06     7.83961e+06
   ``die_area_um2``                1.23693e+07     1.23693e+07
   ``excepted_endpoints``          872             872
   ``exceptions``                  17              17
   ``hold_slack_ns``               0.01476         0.108453
   ``max_delays_ns``               73.194          73.194
   ``period_ns``                   11.765          11.765
   ``power_mw``                    101.27          103.022
   ``setup_slack_ns``              0.3869          0.435257
   ``synth_cells``                 32339           32339
   ``timed_endpoints``             48623           48623
   ``wire_length_um``              3.5033e+06      3.65933e+06
   ==============================  ==============  ==============

The aims of the margin work against R14: hold at least +0.05 ns in every mode and corner (+0.108 ns, met), core skew at most
0.5 ns (0.467 ns, met), link insertion at most 3.0 ns (1.966 ns, met), setup no worse than R11's +0.387 ns (+0.435 ns, met).

4 What the Change Cost
======================

With the planned trunks and their 36 delay cells, the clock power at BIST is 1.6 mW higher, the cell area 8,539 um2 (1.2%)
larger and the routing 156 mm longer than in R11. The static drop rose by 0.13 mV on VDD and 0.35 mV on VSS, and its worst
points now lie at clock buffers in the codec channel (``runs/drop_per_rail.rst``). The hold margin of the fast corner is set by
a reset synchronizer's own stages (``u_reg_reset_sync``), not by the clock structure.

5 Not Checked
=============

The kit's extra DRC rules were not run. The release bars were run on this layout in R15. Sign-off's equivalence still rests
46 compare points on random cycles; the project's own step proves the whole final netlist, in the functional mode only.

6 Antennas with Diodes Counted Strictly
=======================================

Sign-off's antenna check cannot see the gates behind the bond pads and the 16 mA output pads, whose LEF gives no gate area, and
the kit's deck takes a net as protected when a diode joins it on any metal. The kit's antenna rules were therefore run once on
this GDS with diodes counted strictly (``scripts/antenna_strict.sh``, the run that ``make check-antenna-strict`` makes): a net's
ratio on each metal counts unless a diode joins its gate at or below that metal, and every limit is the one without a diode. The
deck ran from 01:50 to 03:24 and wrote its report with no marker in any of its 31 rules, so no net lies above a ratio of 200 and
none needed repair. The script was edited while this run was in progress, so its closing summary did not run; the summary was
made afterwards from the run's report by the same code, and reads::

   antenna_strict: 0 markers in 31 rules
   antenna_strict: PASS no marker

The same deck marks a planted 0.13 x 2 um gate on a 200 um Metal1 wire without a diode under seven rules
(``make check-antenna-strict-bad``), and found no marker on the GDS of R11 either (5,705 s).
