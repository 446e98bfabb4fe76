=====================================================
R54 CI with Release 3.0
=====================================================

1 Run
=====

CI's entry ``.ci/run`` from a clean clone of commit 1d84d06, with an emptied environment (``env -i`` with ``PATH`` alone) and an
empty home folder, from 06:28:05 to 06:43:51 (15.8 min, with R51's ``make signoff`` of releases 1.1 and 1.2 beside it the whole
time). It ended with ``ci: PASS`` and exit 0, inside the aim of 20 minutes. R42 took 10.4 min without release 3.0 and with the
machine to itself.

2 Release 3.0 in CI
===================

``make ci`` now ends with ``release-3-0-ci``: release 3.0's source copy from both patches, its testbench on its RTL (sign-off's
lock, design and bench checks, 15 of 15 items passed), the testbench-line check and its planted fault, synthesis (45 clock gate
cells), placement, the constraint and supply checks of the placed design, the equivalence of the placed netlist with its RTL
(EQUIVALENT), the early sign-off (lock, constrained, exceptions and sdc passed) and the floorplan check at 70%:

.. code-block:: text

   bench_lines: PASS 6 files, only the REVISION constant changed
   check: PASS bench-lines fails on a testbench whose comment line 36 changed
   release-3-0-synth: 45 clock gates in build/release_3_0/synth/tcon_top.v
   check_flow: PASS
   check_floorplan: pass chains: 8 chains of 778 779 771 779 779 779 779 779 flops
   check_floorplan: PASS
   ci: PASS

The clone had no local change after the run.
