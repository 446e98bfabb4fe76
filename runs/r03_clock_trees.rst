=====================================================
R03 Clock Trees Behind the Test Clock Muxes
=====================================================

1 Run
=====

The placed design of R02 was taken through clock tree synthesis, timing repair at the slow and fast corners and detailed
placement (``make cts``, 8 threads, about 35 s). Leaf clusters hold 8 sinks, the kit's fanout limit.

2 First tree
============

With the clock sources alone as roots, the tree builder traced ``core_clk`` through the test input of each clock mux and
balanced the link, SPI and panel registers into the core tree, while the link tree got 2 sinks. The log read:

.. code-block:: text

   [INFO CTS-0010]  Clock net "core_clk" has 6289 sinks.
   [INFO CTS-0017]     Max level of the clock tree: 49.
   [INFO CTS-0901]  Latency 2458.2 - 4705.8 ps, skew 2247.6 ps, largest slew at a register 85.3 ps
   [INFO CTS-0010]  Clock net "link_clk" has 2 sinks.

In the functional mode the link registers were then clocked through a deselected input, and hold on ``core_clk`` missed by
1.23 ns on paths that cross from the link registers into the scan chains.

3 Fix
=====

The trees are built on four nets: the ``core_clk`` pad output and the output of each test clock mux (``-clk_nets``). The
returned clock gate ``u_link_rclk_gate`` is placed beside the credit register ``u_link_rx.link_credit`` before the tree, and is
moved onto the register's leaf net if the tree splits them. Hold repair at both corners then put 1.9 ns of delay cells on the
credit path, which left setup on ``link_credit`` at +0.04 ns. The delay cells are now sized by hand to the middle of the window
between setup at the slow corner and hold at either corner, and kept from later repairs.

.. table:: Clock trees and slack after repair, slow corner

   ===============================  ====================  ====================
   Figure                           Before                After
   ===============================  ====================  ====================
   core tree sinks, levels          6,289, 49             4,939, 54
   core skew                        2,248 ps              235 ps
   link tree latency, skew          526 ps (2 sinks)      1,510 ps, 24 ps
   core_clk setup, hold             +0.97, -1.23 ns       +0.66, +0.21 ns
   link_credit setup, hold (fast)   +0.04, +0.44 ns       +0.34, +0.29 ns
   ===============================  ====================  ====================

4 Open
======

The core tree is deep, because the core_clk pad sits on the north edge and the tree builder keeps its buffers 150 um apart
at most. Its latency of about 4.1 ns from the port does not bind any path in the functional mode.
