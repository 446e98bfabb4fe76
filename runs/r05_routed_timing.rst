=====================================================
R05 Routed Timing of the Link Ports
=====================================================

1 Run
=====

The routed design of R04 was extracted with the platform's rules and timed at the slow and fast corners in the functional
mode. The ECO stage (``make eco``) then repaired it on the extracted wires and routed the changes.

2 Link inputs
=============

After extraction the link inputs missed setup by up to 0.96 ns, where global routing had shown +0.62 ns:

.. code-block:: text

   1.85    2.35    1.82    9.92 v link_data[9] (in)
   0.03    0.22    2.33   12.25 v u_pad_link_data_9.u_pad/p2c (sg13g2_IOPadIn)
   ... five sg13g2_dlygate4sd3_1 ...
                          -0.96   slack (VIOLATED)

Extraction puts 1.85 pF on each port net, the bond pad and pad metal, where the estimate had 0.23 pF, so the board driver's
edge and the pad's falling delay grow by 2.9 ns at the slow corner. Hold repair before routing had also put five delay cells on
each input, which left the fast corner 1.29 ns of hold slack. The window between setup at the slow corner and hold at both
corners is about 1 ns. The ECO stage now sizes the delay cells on each link port, on extracted wires, to the middle of that
window.

3 Scan inputs
=============

With the inputs centred, six paths still missed by up to 1.93 ns, from ``link_data[n]`` through the scan input buffer into the
scan-data pin of the first register of chain n. Those registers were core registers, so in the functional mode the path fell
under the 11.429 ns bound of the link-to-core crossing after the 8.1 ns input delay. Each chain now starts on the register that
captures its own pad (``u_link_rx.data_q[n]``), whose scan-data path has the clock and the length of the functional one. This
added six lockup latches, ten in all.

.. table:: Functional mode after the ECO stage, extracted

   ==================================  =============  =============  =============
   Figure                              Routed         Centred        Chain heads
   ==================================  =============  =============  =============
   Setup WNS, slow                     -1.91 ns       -1.93 ns       +0.05 ns
   Setup TNS                           -23.84 ns      -10.50 ns      0
   Hold WNS, both corners              +0.06 ns       +0.11 ns       +0.11 ns
   Worst link input window             -0.96 ns       +0.10 ns       +0.06 ns
   Router violations                   0              0              0
   ==================================  =============  =============  =============

4 Sign-off
==========

``signoff run --only slack,electrical`` on the last layout passed every item in the func and bist modes at all three
corners, and electrical passed. The shift mode failed, which R06 covers.
