=====================================================
R24 Whole Sign-off of the Release 1.2 Change
=====================================================

1 Run
=====

``signoff run signoff/tcon_top_1_2.toml -j 8 -D base=/var/cache/tcon_r18_build/flow --out build/signoff_1_2`` ran from
16:08 to 17:09 on R23's changed layout in ``build/flow_1_2``, with release 1.1's final layout of R18 as the ``[frozen]`` start.
The configuration includes the same locked limits as release 1.1's, reads the patched RTL and bench from ``build/eco/src`` and
the patched RTL's synthesis from ``build/eco/synth``, and adds the change's own goals. The GDS it judged is the one on release
1.1's fill (R23, section 4); the DRC and LVS copies were made at 16:29 and 16:30, after that GDS was written at 16:24.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 644 s
   PASS  bench        15 of 15 items passed, 676 s
   PASS  slack        57 of 57 items passed, 687 s
   PASS  gatesim      20 of 20 items passed, 1254 s
   PASS  ir           2 of 2 items passed, 1580 s
   PASS  mutants      2 of 2 items passed, 1956 s
   PASS  rtl          7 of 7 items passed, 2031 s
   PASS  lvs          27 of 27 items passed, 2392 s
   PASS  drc          3 of 3 items passed, 3280 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tcon_top: 31 passed; not applicable: rebuilt, levels, faults

2 Results
=========

The change's figures are given below beside release 1.1's (R18). Slack is in ns, setup at each corner's worst path and hold
likewise, in the ``func`` mode; ``bist`` gives the same figures, and ``shift`` is given in the last row.

.. table:: R24 against R18

   ==================================  ===========================  ===========================
   Figure                              Release 1.2 (R24)            Release 1.1 (R18)
   ==================================  ===========================  ===========================
   Setup slow, typ, fast               +0.386, +1.085, +1.248       +0.386, +1.082, +1.246
   Hold slow, typ, fast                +0.321, +0.181, +0.105       +0.322, +0.186, +0.108
   Shift setup, hold (worst corner)    +1.234, +0.105               +1.234, +0.108
   Static drop at BIST, VDD and VSS    10.1 mV (0.84%), 10.1 mV     10.1 mV (0.84%), 10.1 mV
   Power at BIST                       105.04 mW                    105.04 mW
   DRC markers, router violations      0, 0                         0, 0
   LVS                                 27 of 27                     27 of 27
   Wire length                         3,447,609 um                 3,434,760 um
   Synthesized cells                   32,366 (patched RTL)         32,324
   Bench runs, gate-level runs         10 of 10, 20 of 20 items     9 of 9, as R18
   Lines, branches covered             100%, 98.6%                  100%, 98.6%
   Mutants caught, all and control     27 of 30, 17 of 20           27 of 30, 17 of 20
   Frozen base layers, pins, outline   PASS                         -
   ==================================  ===========================  ===========================

The worst hold is the write path into the HS polarity register at the fast corner (R23). The gate-level runs take every bench
run, ``bist`` and ``polarity`` among them, on the synthesized and the final netlist, from three random starts and from all
ones. The ``rtl`` check leaves 40 of 21,777 compare points on 20,000 random cycles, all in the overdrive's output pixels, as in
release 1.1; the equivalence of the changed layout with the patched RTL is proved at every point by ``make change-equiv`` (R23).
``frozen`` counts one cell removed, the bit 0 tie-low cell left with no pin connected, and 47 nets rerouted.

3 Not Covered Here
==================

The kit's complete rule deck on the same GDS is R25, and ``make signoff`` of release 1.1 and the change from a clean checkout
is R26. The mutant draw placed no mutant in the new logic; the hand-made mutants of the patched bench are in the verification
notes.
