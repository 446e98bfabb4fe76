=====================================================
R13 Trials of a Planned Clock Structure
=====================================================

1 Runs
======

On the R11 layout the core tree came from the tree builder alone, with about 24 repeater levels on its trunk: the latest core
register was clocked 5.904 ns after the ``core_clk`` port on the flow's extraction, the core skew was 0.542 ns against 0.6, the
``link_clk`` insertion 3.322 ns against 3.5, and shift hold on the link inputs was met by 0.015 ns. Eight trial layouts were
built from the frozen RTL, each from the same placement (the floorplan of commit 2f5a840), in build folders of their own, with
4 threads for the tree and 4 for routing. Each was judged at the clock tree stage from the flow's log, and the routed ones by
``make check-clock-tree`` and ``signoff run signoff/tcon_top.toml --only slack -D layout=FOLDER``. They fall into three attempts.

* Attempt 1 (t1): a core trunk of ``sg13g2_buf_16`` from a root buffer at the pad to 16 taps of about 300 sinks, found by
  k-means, with the tree builder only below the taps, early taps delayed at their input, the link capture registers, credit
  register and returned clock gate at the west core edge in front of their pads, and the link clock mux in front of its pad.
* Attempt 2 (t2 to t6): 33 core taps of about 150 and a link trunk of eight taps; lockup latches beside their launching register,
  since seven of them, placed at their capturing register across the core, had set the depth of the link tree; SRAM clock pins on
  buffers of their own at their tap; the clock mux test inputs kept off the pad's net while the trunk is built; balance from the
  top node down with counts rounded down toward a fixed aim.
* Attempt 3 (t7, t8): the link clock mux placed halfway between the two clock pads, with a buffer at each pad end; the flow pads
  the link inputs for shift by the measured lead at the mux; the credit output's window split with 0.1 ns more setup (t8 only).

2 Results
=========

The table gives the figures of each routed trial against R11. Core latest is the latest core register's clock arrival from the
port, skew and insertion are the clock tree check's, on the flow's extraction at the slow corner. Setup and hold are sign-off's,
the worst over every mode and corner.

.. table:: R11 against the trials

   ====================================  ==========  ==========  ==========  ==========  ==========
   Figure                                R11         t1          t6          t7          t8
   ====================================  ==========  ==========  ==========  ==========  ==========
   Core latest arrival (ns)              5.904       5.538       4.663       4.644       4.637
   ``core_clk`` skew (ns)                0.542       0.389       0.467       0.481       0.467
   ``link_clk`` insertion (ns)           3.322       3.007       2.596       1.964       1.966
   Setup, sign-off (ns)                  +0.387      +0.343      +0.353      +0.353      +0.435
   Hold, sign-off (ns)                   +0.015      -0.336      -0.380      +0.109      +0.108
   Hold endpoints missing                0           26          39 and 13   0           0
   ====================================  ==========  ==========  ==========  ==========  ==========

t2 and t3 were judged at the clock tree alone. In t3 the link tree fell from 3.2 to 2.2 ns at the tree's estimate once the lockup
latches moved. t4 and t5 were stopped at the clock tree: with the three clock mux test inputs still on the ``core_clk`` pad's net,
their wires across the core slowed the trunk's root by about 0.7 ns, and the tap balance ratcheted upward, adding 97 delay cells.

.. code-block:: text

   t1, sign-off's slack check:
   fail hold/shift/slow_1p08V_125C: -0.3361 ns (at least 0), link_data[2] to u_core.u_link_rx.data_q[2]$_DFF_PN0_/D; 26 of 12470 endpoints miss
   t6:
   fail hold/shift/slow_1p08V_125C: -0.37954 ns (at least 0), link_valid to u_core.u_link_rx.valid_q$_DFF_PN0_/D; 39 of 12470 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.1415 ns (at least 0), u_core.u_link_fifo.grant_gray[1]$_DFFE_PN0P_/Q to u_core.u_link_fifo.g_grant_sync[1].u_sync.sync_stage1$_DFF_PN0_/D; 13 of 12470 endpoints miss
   t8:
   PASS  slack        57 of 57 items passed, 193 s
   figures: period_ns=11.765 setup_slack_ns=0.43526 hold_slack_ns=0.10845

3 Diagnosis
===========

In t1 and t6 the test input of the link clock mux, in front of the ``link_clk`` pad on the west edge, was fed from the core trunk
through a wire of about 3 mm from the ``core_clk`` pad on the north edge, so in shift the scan clock reached the link capture
registers about 1.0 ns after ``link_clk`` does in the functional mode. Hold repair sizes the link inputs for the functional
clock, and the tester's 1.0 ns hold then fell short. The same lead made the link side of the FIFO's grant synchronizers late in
shift. With the mux halfway between the pads, the two ways differ by 0.12 ns after routing, and the flow pads the inputs by that
much for shift (t7).

The balance of the trunk sets the core's latest arrival. The trunk itself reaches the taps 0.2 to 0.6 ns apart, and the trees
below them take 0.45 to 0.8 ns, deepest where SRAM pins shared a tap with registers. With the SRAM pins on their own buffers, 35
delay cells bring the core taps within 0.25 ns at the tree's estimate, and the core's latest register is clocked 1.27 ns earlier
than in R11.

In t7 the credit output's window was balanced to its middle, which gave setup of +0.353 ns at the slow corner against R11's
+0.387, with +0.396 ns of hold at the fast corner. t8 splits that window with 0.1 ns more setup.

4 Decision
==========

The flow of t8 was committed (c863737). Its layout is taken only through a whole sign-off run on a layout that ``make signoff``
builds from a clean checkout (R14). Aims against t8: hold at least +0.05 ns in every mode and corner (+0.108), core skew at most
0.5 ns (0.467), link insertion at most 3.0 ns (1.966), setup no worse than +0.387 ns (+0.435).

Not done: the trunk's balance is computed on the placement estimate and not repeated after routing, and the delay cells stay in
the clock path, where sign-off's 5% derates scale them. The review of the clock structure (Bainbridge-TCON Design Review
Findings, section 3) found no failing case on t8's figures.
