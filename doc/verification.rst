.. ----------------------------------------------------------------------------
.. verification.rst   The project's own checks and their results
.. ----------------------------------------------------------------------------

=======================================
Bainbridge-TCON Project Checks
=======================================

1 Design
========

The sign-off command checks the testbench, equivalence, timing, the layout, power and static drop of ``tcon_top``. Five targets
of the specification lie outside it, and the project holds them with short checks of its own: the state of the control outputs
after reset, scan shift through every chain, the pixel latency from the link FIFO to the line buffer, the core clock skew with
the link clock insertion delay, and the choice of the heavier power workload. ``make checks`` runs every check and every planted
fault, and writes a summary to ``build/checks/summary.txt``. Each check fails when it can't run, for instance on a missing
file, an unparsed line or a time-out.

2 Checks
========

The table lists each check with its make target, what it measures and its limit. The limits stand in
``scripts/check_limits.txt``.

.. list-table:: Checks
   :header-rows: 1
   :widths: 14 18 50 18

   * - Check
     - Target
     - Measures
     - Limit
   * - Reset
     - ``check-reset-sim``
     - Four-state simulation of ``tcon_top`` from an unknown start, on the RTL and on the synthesized netlist. Every control
       output (``link_credit``, ``link_rclk``, ``pnl_clk``, ``pnl_hs``, ``pnl_vs``, ``pnl_de``, ``spi_miso``, ``pnl_data``)
       is sampled on both edges of the core and link clocks.
     - no unknown or floating sample
   * - Scan shift
     - ``check-scan-shift``
     - Shift at 25 MHz through the eight chains of the netlist written from the newest layout database, each chain's length
       traced through that netlist.
     - every bit out after exactly its chain's length
   * - Latency
     - ``check-latency``
     - Core cycles from the FIFO read of an entry to the line buffer write of the pixel that it completes, over one full link
       frame through ``tcon_core``.
     - 10 core cycles
   * - Clock tree
     - ``check-clock-tree``
     - Skew of ``core_clk`` over all its sinks, the SRAM clock pins included, and insertion delay of ``link_clk`` from its pad
       to every link register, at the slow corner with propagated clocks.
     - 0.6 ns skew, 3.5 ns insertion
   * - Power workload
     - ``check-ir-workloads``
     - Power of the link workload and of BIST on the netlist of the routed database with its parasitics, and the run that the
       sign-off configuration names under ``[power]``.
     - the named run is the heavier

3 Conditions
============

3.1 Reset
---------

The reset pad is held low for 32 core cycles and then released, with both clocks running, the link and SPI inputs idle and the
test pins low. Sampling starts 8 core cycles into the reset, once every register has been reset, and runs through the release
and the first 30 lines of panel timing. The first frame after reset starts in vertical blanking, so its first two active lines
are shown from the empty frame store and must be black. The check also needs ``pnl_clk``, ``pnl_hs``, ``pnl_de`` and
``link_rclk`` to run after the release, so that a stopped design can't pass. Netlists run with the kit's cell, pad and SRAM
models and with no specify paths.

3.2 Scan shift
--------------

The netlist is written from the newest database (routed, then clock tree, then placed) without the bond pads, which have no
model. Each chain is traced from the core side of its ``link_data`` pad to the scan-out mux of its ``pnl_data`` pad, through
scan flops, lockup latches and the buffers and inverters that repair inserts, and the trace must reach every scan flop exactly
once. The tester holds ``test_mode``, ``scan_en`` and ``rst_n`` high and every other input idle (``spi_cs_n`` high), drives
``link_data[7:0]`` on the falling edge of ``core_clk`` and strobes ``pnl_data[7:0]`` 2 ns before the rising edge. Each chain takes its own pseudo-random
stream for its length plus 200 shifts, and every bit that has passed the whole chain is compared.

3.3 Latency
-----------

The testbench drives ``tcon_core`` directly, with a link receiver that follows the credit rules and sends a frame start and 240
line bursts, every odd line with random gaps so that the FIFO also runs near empty. It identifies each pixel by its line and
position, so its write address and value are checked too (overdrive is off after reset). The count runs from the core clock
edge that loads the entry into the FIFO read register, which is cycle 1, to the edge at which the line buffer takes the write.
A pixel that spans two entries counts from the later one.

3.4 Clock tree
--------------

The check reads the database after clock tree synthesis, or the routed one with its parasitics, and fails if neither exists.
It reads the slow-corner Liberty of cells, pads and SRAMs and the functional constraints, and propagates every clock.
Parasitics come from a SPEF where one is given, else they are extracted from the routed wires with the platform's extraction
rules, as the flow does, and only a database without wires takes the placement estimate. Skew is the spread of the late arrival of the rising ``core_clk`` edge
over every pin that the clock reaches, the SRAMs' functional and BIST clock pins included. The late derate scales every branch
alike, so the spread holds no pessimism from the shared trunk. The latest late arrival less the earliest early one is printed
beside it as an upper bound. The insertion delay is the latest late arrival of ``link_clk`` at a link register, counted from
the port, so it includes the pad. Scan lockup latches on the link tree are left out, because they are transparent outside
shift.

3.5 Power workload
------------------

Both bench runs are simulated on the netlist of the database, each with a window of activity. The workload's window covers two
line periods of its second frame, which inverts every pixel of the first, from the end of its third line burst. BIST's window
covers 8,000 core cycles, starting 2,000 core cycles after the SPI write that starts it, inside its March. Power is taken at
the typical corner with propagated clocks, and the pads are left out of the comparison, because their current comes from the
I/O supply. Parasitics are found as for the clock tree. The check fails while no routed database exists, and then it prints
figures from the newest database as estimates.

4 Planted Faults
================

Each check is seen to fail on a planted input, which ``tests/cases/checks/generate.tcl`` writes into ``build/checks`` or which
stands in ``tests/cases/checks``. The table gives the target that runs it and the failure it must show.

.. list-table:: Planted faults
   :header-rows: 1
   :widths: 22 43 35

   * - Target
     - Planted input
     - Failure shown
   * - ``check-reset-sim-bad``
     - synthesized netlist with the reset of the panel clock divider tied inactive
     - ``pnl_clk`` unknown after reset has acted
   * - ``check-scan-shift-bad``
     - layout netlist with the scan enable of the middle flop of chain 2 tied low
     - chain 2 bits wrong, while the trace still finds the chain whole
   * - ``check-latency-bad``
     - ``tight.limits``, a latency limit of 7 cycles
     - measured figure above the limit
   * - ``check-clock-tree-bad``
     - ``tight.limits``, limits of 0 ns skew and 0.1 ns insertion
     - both figures above their limits
   * - ``check-ir-workloads-bad``
     - sign-off configuration whose ``[power]`` names the lighter run
     - the named run is not the heavier

5 Results
=========

The last results are those of ``make checks`` and of the single targets run after it, on the databases that the layout flow
had written by then. The table gives each figure against its limit, with the input that gave it and the commit at which its
run started.
The layout flow's own scripts were then still being changed outside the repository, so the layout figures belong to that
working tree and not to a committed flow.

.. list-table:: Results
   :header-rows: 1
   :widths: 16 30 12 10 20 12

   * - Check
     - Figure
     - Limit
     - Result
     - Input
     - Commit
   * - Reset
     - no unknown sample of 643,011, on RTL and netlist
     - none unknown
     - pass
     - RTL, synthesized netlist
     - ``44e52e2``
   * - Scan shift
     - chains of 771 to 777 flops, every bit right, 977 shifts
     - all right
     - pass
     - ``6_final.odb``
     - ``6916d08``
   * - Latency
     - 8 cycles (least 7, mean 7.25) over 96,000 pixels
     - 10 cycles
     - pass
     - RTL
     - ``44e52e2``
   * - Clock tree
     - ``core_clk`` skew 0.542 ns
     - 0.6 ns
     - pass
     - ``6_final.odb``, extracted
     - ``6916d08``
   * - Clock tree
     - ``link_clk`` insertion 5.469 ns
     - 3.5 ns
     - fail
     - ``6_final.odb``, extracted
     - ``6916d08``
   * - Power workload
     - workload 25.10 mW, BIST 82.98 mW (core, typical corner)
     - named run heavier
     - fail
     - ``6_final.odb``, extracted
     - ``50fe9ad``

Every planted fault failed its check as the table in section 4 states, at the same commits.

At commit 50fe9ad chain 3 failed in 102 of 201 bits, because it passes through the SPI slave's transfer registers, whose
asynchronous reset is ``spi_cs_n`` high and was not bypassed in test mode. The reset is now bypassed in test mode (commit
d11968f), and every chain of the layout rebuilt from that RTL shifts.

The link clock insertion delay is 4.71 ns at the earliest link register and 5.47 ns at the latest, with parasitics extracted
from the routed wires, on the layout of run R07b in the run table. At commit 50fe9ad it was 3.72 to 4.41 ns. The miss is open.
The core clock skew of 0.542 ns rose from 0.315 ns on the same rebuild, and is 1.10 ns if the early derate is applied to the
shared trunk as well.

BIST takes 3.3 times the core power of the workload, as the specification expects. The power workload in ``[power]`` is now
the BIST run (commit 1f2afd1), and the check has not been run again since. Each run ends with its window, so the bench's own verdict on this netlist is not part of the
figures.
