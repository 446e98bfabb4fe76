=============================================
R44 Power of Release 2.0 in Three Workloads
=============================================

1 Runs
======

Release 2.0's signed-off layout (R39) was measured at three workloads: at-speed BIST, the sustained link workload and
self-refresh from the frame store. Each figure is sign-off's power at the typical corner, on the final netlist with sign-off's
parasitics, summed by ``scripts/power_groups.py`` from the run's ``power/instances.tsv``. The BIST and link figures are those of
R39's own runs, and the link run was repeated with ``--only power,ir``, which gave a byte-identical instance file (48.084 mW,
drop 0.36%). The self-refresh run uses the new configuration ``signoff/tcon_top_2_0_refresh.toml``.

.. code-block:: text

   signoff run signoff/tcon_top_2_0_link.toml --only power,ir -j 4 --out build/power_2_0_link
   signoff run signoff/tcon_top_2_0_refresh.toml --only power,ir -j 4 --out build/power_2_0_refresh
   python3 scripts/power_groups.py build/signoff_2_0/power/instances.tsv --report build/signoff_2_0/report.json
   python3 scripts/power_groups.py build/power_2_0_link/power/instances.tsv --report build/power_2_0_link/report.json
   python3 scripts/power_groups.py build/power_2_0_refresh/power/instances.tsv --report build/power_2_0_refresh/report.json

   PASS  power        5 of 5 items passed, 365 s      (link)
   PASS  power        5 of 5 items passed, 228 s      (self-refresh)
   PASS  ir           2 of 2 items passed, 335 s      (self-refresh)
   figures: power_mw=46.939

In all three runs the groups sum to sign-off's ``power_mw`` within 0.001 mW, and for BIST each group equals sign-off's own macro,
sequential, clock, combinational and pad figure. The self-refresh drop is 0.36%, as the link workload's.

2 Windows
=========

The windows were read from the testbench on the RTL, built by the simulator with ``tests/checks/line_activity_tb.sv`` around the
unchanged bench. The monitor prints, for every panel line, the core edge at which the line counter returns to 0, the first
``pnl_clk`` edge with ``pnl_de`` high, ``pnl_vs``, the frame type, the link words seen and the busy cycles of each unit. A panel line
takes 5,280 core cycles, which the simulator's 1 ps resolution makes 62,124.5 ns.

.. table:: Power windows

   ==============  =====================  ==========================  =====================================================
   Workload        Test                   Window (ns)                 Content
   ==============  =====================  ==========================  =====================================================
   BIST            ``test=bist``          1,092,017 to 1,242,017      12,750 core cycles inside the March, as in R39
   Link            ``test=workload``      15,605,216 to 15,729,461    two line bursts of the inverting frame, 10,560 cycles
   Self-refresh    ``test=self_refresh``  1,998,590 to 2,122,839      lines 0 and 1 of store frame 2, 10,560 cycles
   ==============  =====================  ==========================  =====================================================

The link window runs from the end of the third line burst of the second frame to the end of the fifth, 124,245 ns, which is
two line periods less 4 ns, and it holds 1,203 link words (two bursts of 600 data words and a CRC word, with the CRC word that
closes the window). Panel lines 1, 2 and 3 of that frame start at 15,603,851.5, 15,665,976.0 and 15,728,100.5 ns, so the window
lies 1,364 ns behind the line starts. Every line of the frame carries the same traffic (400 pixels, 100 store accesses, 150
decoder cycles), so the phase does not change the figure.

The self-refresh test sets 4 active lines in 9. After link frames 0 and 1, the link is idle from the last word of frame 1
(1,565,084.4 ns) to the FRAME_START of frame 2 (2,619,341.9 ns), and two store frames are shown (the bench's store frames 2 and
3). The store frame starts with its blanking line 4 at 1,687,968.0 ns, in which the second decoder reads lines 0 and 1 into the
line buffer. The window is its lines 0 and 1, starting at 1,998,590.4 and 2,060,714.9 ns, with ``pnl_de`` rising 353 ns later
at the pins and ``pnl_vs`` low. In each line the panel shows a line from the buffer while 50 groups of the line after next are
read and decoded, which is what every active line of a full 240-line store frame does. Lines 2 and 3 read nothing, because the
short frame fetches its first two lines in blanking, so they were left out.

3 Power by Group
================

The table gives each workload's power by cell group. Registers are the flip-flops and latches, spare and lockup cells included.
The clock tree is every cell named ``clkbuf_``, ``clkcore_``, ``clklink_``, ``clkdelay_`` or ``test_tap_``, with the clock
muxes, the returned clock gate and the panel clock buffer of ``u_clock_reset``. Pads are the ``u_pad_`` cells and I/O cells.

.. table:: Power by group (mW)

   ========================  =========  =========  ============
   Group                     BIST       Link       Self-refresh
   ========================  =========  =========  ============
   Macros                       60.648      2.612         1.314
   Registers                    22.857     21.578        22.879
   Clock tree                   12.836     12.859        12.827
   Other logic                   0.395      0.547         0.092
   Pads                          7.161     10.487         9.827
   Total                       103.897     48.084        46.939
   Core (total less pads)       96.736     37.597        37.112
   Clock tree and registers     35.693     34.437        35.706
   Share of core power           36.9%      91.6%         96.2%
   ========================  =========  =========  ============

The clock tree and the registers' clock pins set the core power outside BIST. Self-refresh takes 37.1 mW of core power against
the link workload's 37.6 mW, although only the second decoder, the frame store and the line buffer work in it, because every
register is clocked in every cycle and sign-off's activity counts no cell delays, so the logic between registers adds almost nothing. Only the macros'
accesses fall, from 2.6 to 1.3 mW. The ``u_pad_link_rclk`` pad alone takes 6.25 mW at BIST, because the returned link clock
runs in every workload.

4 Power by Unit
===============

The table gives each unit's power with its flip-flop count from synthesis (``derivative/synth/units.txt``). Clock tree and pads
are the groups above; top glue is the layout tool's repair, hold and crossing delay buffers, the spare cells and the scan
lockup latches, which are named at the top level.

.. table:: Power by unit (mW)

   =================  =========  =========  =========  ============
   Unit               Registers  BIST       Link       Self-refresh
   =================  =========  =========  =========  ============
   ``frame_store``          594     58.127      2.477         2.374
   ``link_fifo``          1,199      4.601      4.034         4.603
   ``frame_encoder``      1,197      4.443      4.399         4.423
   ``overdrive``            469      3.650      2.528         1.813
   ``dimming``              494      2.508      2.344         1.894
   ``panel``                193      2.383      1.357         1.347
   ``pixel_unpack``         567      2.091      1.927         2.090
   ``frame_control``        466      1.707      1.705         1.709
   ``prev_decoder``         311      1.142      1.004         1.133
   ``scan_decoder``         305      1.119      0.984         1.113
   ``reg_file``             192      0.707      0.683         0.708
   ``link_rx``              118      0.449      0.453         0.448
   ``mbist``                 52      0.209      0.191         0.191
   ``clock_reset``           20      0.097      0.097         0.097
   ``spi_slave``             88      0.011      0.040         0.000
   ``scan_out_mux``           0      0.000      0.002         0.002
   Top glue                   -      0.658      0.512         0.340
   Clock tree                 -     12.836     12.859        12.827
   Pads                       -      7.161     10.487         9.827
   Total                  6,265    103.897     48.084        46.939
   =================  =========  =========  =========  ============

5 Useful Cycles
===============

The monitor counted, over each window, the core cycles in which a unit does useful work. The table gives them as a share of the
window's 10,560 cycles. A decoder is busy while a word is in any of its three stages, the encoder while a pass runs, the frame
store on a read or a write, and the line buffer on a write or a read.

.. table:: Busy share of the core cycles

   ========================================  ============================  =======  ============
   Unit                                      Signal                        Link     Self-refresh
   ========================================  ============================  =======  ============
   ``link_fifo`` (core side)                 ``head_valid``                5.79%    0
   ``pixel_unpack``, ``dimming``             ``pix_valid``                 7.58%    0
   ``frame_encoder``                         step, error or select pass    9.48%    0
   ``frame_store``                           ``rd_en`` or ``enc_valid``    1.89%    0.95%
   ``prev_decoder``                          three stages                  2.85%    0
   ``scan_decoder``                          three stages                  0        2.84%
   ``overdrive``                             ``od_valid``                  7.59%    0
   ``panel``, line buffer write              link or store write           7.59%    7.58%
   ``panel``, line buffer read               ``read_enable``               7.58%    7.58%
   ``spi_slave``                             ``spi_cs_n`` low              95.3%    0
   ``mbist``                                 ``bist_active``               0        0
   ========================================  ============================  =======  ============

No unit of the pixel path is busy for more than a tenth of the cycles in either window, and the encoder, overdrive, unpacking
and the previous-frame decoder are idle throughout self-refresh. Their registers and their share of the clock tree still take
the power of section 4, which makes them the first candidates for clock gating.

6 Group Rule Check
==================

The clock tree rule was held to the final DEF of R39: each of its 1,553 nets marked ``USE CLOCK`` is driven by a cell of the
clock tree group (348 buffers, 1,205 inverters). Four cells of the group drive nets that the DEF does not mark, and all four are
on clock paths by design: the link clock pad buffer, the link clock mux, the returned clock gate and the panel clock buffer.
The 1,557 cells of the group are the instances that sign-off's power step reports as clock cells, less its five clock pads.

``scripts/power_groups.py`` fails on a file that it cannot read whole. It was run on the two inputs in
``tests/cases/power_groups``:

.. code-block:: text

   $ python3 scripts/power_groups.py tests/cases/power_groups/short_line.tsv; echo $?
   power_groups: FAIL tests/cases/power_groups/short_line.tsv line 5: 4 fields, header has 6
   1
   $ python3 scripts/power_groups.py tests/cases/power_groups/no_leakage_column.tsv; echo $?
   power_groups: FAIL tests/cases/power_groups/no_leakage_column.tsv: header lacks leakage_w
   1

7 Not Checked
=============

Sign-off's activity counts no cell delays, so glitch power is left out, and the logic between registers shows almost no power
in every workload. The higher ``link_fifo`` and register figures of self-refresh against the link workload were not traced.
The clock gating saving was not estimated. The self-refresh figure rests on lines 0 and 1 of a 9-line test frame, not on a
full-size store frame.
