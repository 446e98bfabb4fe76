=====================================================
R10 Trial of a Shallower Link Clock Tree
=====================================================

1 Run
=====

On the R07b layout the clock tree check first read a ``link_clk`` insertion delay of 5.469 ns against the specification's 3.5
ns. Two things made up that figure. The check took arrivals from the port, so they held the SDC's board driver
(``sg13g2_buf_4``) charging the bond pad net, 2.148 ns on the flow's extracted wires. Its own comment puts the start at the
pad's input, and it now subtracts the arrival there, which gives 3.322 ns (commit 9dde05b). The rest was the tree: the placer
had put the link clock mux 1.1 mm from its pad, between the ``link_clk`` and ``core_clk`` pads, since before the tree exists the
mux's test input hangs on the ``core_clk`` pad net. From there the tree builder ran a trunk of some 30 inverters out to the far
link registers and the scan lockup latches, each placed at the flop that captures from it.

Two trial layouts were built from the RTL of commit d11968f in their own build folders, with these changes to the flow (the
second as ``r10_link_tree_trial.patch`` beside this record, which applies to commit 9dde05b):

* R10a: the link clock mux moved to the core edge in front of the ``link_clk`` pad before the tree is built, and each scan
  lockup latch placed at the flop that launches into it, so that it stays on its own tree's leaf.
* R10b: as R10a, with a buffer (``sg13g2_buf_8``) at each test clock tap, driving the wire to the clock mux, and the tap chosen
  again once the buffer and the wire are known. A step that would buffer early core leaves found none more than 0.30 ns early at
  the tree's estimate, and added nothing.

Each was routed and run through the ECO stage, and then checked by ``make check-clock-tree`` and by ``signoff run
signoff/tcon_top.toml --only slack -D layout=FOLDER``.

2 Results
=========

.. table:: R07b against the trials, slow corner, extracted

   =====================================  ============  ============  ============
   Figure                                 R07b          R10a          R10b
   =====================================  ============  ============  ============
   link_clk insertion, from the pad       3.322 ns      1.404 ns      1.396 ns
   core_clk skew                          0.542 ns      0.684 ns      0.371 ns
   Setup slack, every mode and corner     +0.387 ns     -             +0.315 ns
   Hold slack, shift, slow                +0.015 ns     -1.759 ns     -1.326 ns
   Hold slack, shift, fast                met           -0.240 ns     -0.110 ns
   Hold endpoints missing in shift, slow  0             26            26
   =====================================  ============  ============  ============

.. code-block:: text

   R10b, sign-off's slack check:
   fail hold/shift/slow_1p08V_125C: -1.3257 ns (at least 0), link_data[5] to u_core.u_link_rx.data_q[5]$_DFF_PN0_/D; 26 of 12470 endpoints miss, by 30.97 ns in all
   fail hold/shift/typ_1p20V_25C: -0.54143 ns (at least 0), link_data[5] to u_core.u_link_rx.data_q[5]$_DFF_PN0_/D; 26 of 12470 endpoints miss, by 11.85 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.10976 ns (at least 0), link_data[5] to u_core.u_link_rx.data_q[5]$_DFF_PN0_/D; 25 of 12470 endpoints miss, by 1.26 ns in all

In R10a the unbuffered wire from the tap to the mux, about 1 mm, loaded an inverter of the core tree, and the 216 core registers
below that inverter came 0.3 ns late, which set the core skew. The buffer at the tap in R10b removed that.

3 Diagnosis
===========

The 26 endpoints are the data and scan-data inputs of the link capture registers. In shift the test clock tap aims the link
registers at the mean clock arrival of the core registers, 3.6 ns after the ``core_clk`` port on sign-off's extraction, so that
the shift paths between trees and the port registers stay together. In the functional mode the same registers are clocked about
1.8 ns earlier with the shallower tree. The tester's 1.0 ns hold against the scan clock then needs 2.42 ns from the port to the
register at the slow corner on sign-off's timing, while the functional 8.1 ns input delay leaves at most about 1.5 ns on the
flow's timing of R10b: no delay meets both. With the R07b tree the two clock arrivals are close, and both windows are met (by
0.015 ns in shift).

So the functional link tree may only be as much shallower than the core tree as the link input windows allow. A much shallower
link tree needs either a shallower core tree, or a shift-mode exception on the data inputs of the link capture registers, which
take the scan-data input while ``scan_en`` is 1, with its proof and delay cells on the scan-data inputs of the chain heads.

4 Decision
==========

The trial changes were not taken: the R07b layout stays, with the check's corrected figure of 3.322 ns, inside the limit. The
shallower tree with the exception and the scan-data delays is open work (see the README's open items).