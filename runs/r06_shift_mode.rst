=====================================================
R06 Scan Shift Timing
=====================================================

1 Run
=====

``signoff run --only slack,electrical`` was run on the layout of R05. The functional and BIST modes passed at every corner. The
shift mode, in which every tree runs on ``scan_clk`` from the ``core_clk`` pad, failed:

.. code-block:: text

   fail output_setup/shift/slow_1p08V_125C: -1.4689 ns, core_clk to link_rclk; 1 of 31 endpoints miss
   fail hold/shift/slow_1p08V_125C: -2.9569 ns, link_data[13] to u_core.u_link_rx.data_q[13]$_DFF_PN0_/D; 56 of 12470 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.85386 ns, u_core.u_reg_file.ack_toggle$_DFFE_PN0P_/Q to u_core.u_spi_slave.u_ack_sync.sync_stage1$_DFF_PN0_/D

2 Diagnosis
===========

The tree builder had hung the test input of each clock mux on a leaf of the core tree. In shift the link and SPI trees
therefore came after a whole core tree, and their registers were clocked 1.6 ns after the core registers (5.4 ns of skew over
all trees). Paths from core registers into the first stages of the link and SPI synchronizers missed hold, and so did every
link input, whose capture clock came that much later than in the functional mode.

3 Fix
=====

After the tree is built, each mux's test input is moved up the core tree to the net whose arrival, with the mux and the tree
behind it, comes nearest to the mean arrival at the core registers. The first version of this step took the mean over every
register that ``core_clk`` reaches, including those behind the muxes, and aimed the SPI tree 1.5 ns early, so the held SPI
request words missed hold by 0.40 ns at the register file. The mean now counts the core registers alone.

The ECO stage then puts one delay cell (``sg13g2_dlygate4sd3_1``) ahead of every register that captures across clock domains in
the functional mode and has 3 ns of setup slack there: the synchronizers' first stages, the held SPI words, the FIFO head and the
SPI read data, 115 cells in all. These paths are crossings in the functional modes, bounded by a whole period, so the cells cost
no functional slack.

.. table:: Shift mode in the flow's own timing, extracted

   ========================================  ==============  ==============  ==============
   Figure                                    R05 layout      R07 layout      R07b layout
   ========================================  ==============  ==============  ==============
   Clock skew over all trees                 5.44 ns         3.55 ns         3.71 ns
   Hold endpoints missing, slow              56              26              0
   Hold endpoints missing, fast              56              0               0
   Worst hold, link input (slow)             -2.96 ns        -1.03 ns        +0.01 ns
   Worst hold, other crossing                -0.85 ns        met             met
   link_rclk output setup (slow)             -4.58 ns        -2.71 ns        -2.59 ns
   Functional setup, hold                    +0.05, +0.11    +0.15, +0.11    +0.05, +0.11
   ========================================  ==============  ==============  ==============

The R07 layout was checked in the full sign-off run, with the first version of the taps and delay cells ahead of the
synchronizers alone. R07b is rebuilt from the RTL of commit d11968f with the corrected mean, the delay cells ahead of every
crossing and the density cap of R07, section 4. On the same script without that cap, the link tree came later in shift and the
link inputs missed hold there by up to 1.76 ns, so their margin in shift depends on where the tap lands.

4 Open
======

The link inputs are timed against the 8.1 ns link budget in the functional mode and against the tester's 1.0 ns hold in shift,
which differ by about 3 ns at the clock pins. The register's scan-data input from the pad is a real shift path, but its data
input takes nothing in shift and is timed there all the same. On R07b both meet by 0.01 ns and more, a margin that a move of the
test clock tap can take away (up to 1.76 ns short on a neighbouring build), and no delay meets both modes with margin. The
constraints need an exception for the data inputs of the link capture registers in shift, which lies outside the layout. The
falling edge of ``link_rclk`` in shift is timed against the 10 ns tester budget on the next rising edge and misses in the flow's
timing by the pad's delay. Sign-off passed that output on the R07 layout, with its own extraction.
