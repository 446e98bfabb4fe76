===============================================
Bainbridge-TCON Release 4.0 Production Test
===============================================

Release 4.0 is tested in production by two scan pattern sets and memory BIST, all through the pads. The scan sets are a stuck-at
set with one capture pulse a pattern and a launch-on-capture transition set with two pulses 11.765 ns apart. Both are delivered
as STIL files with their chain order and lockup latches. BIST runs March C- on all 11 macros at 85 MHz and is started and read
over SPI. The plan behind the procedure is section 12 of the Bainbridge-TCON Timing Controller specification.

1 Pins
======

The table gives the pins that the tester drives or strobes in test mode. All other inputs are held low.

.. table:: Test pins

   ==================  =========  =============================================================================
   Pin                 Direction  Use in test mode
   ==================  =========  =============================================================================
   ``test_mode``       in         1 for the whole scan session
   ``scan_en``         in         1 while shifting, 0 for the capture pulses, changed 15 to 25 ns after a rising
                                  edge of ``core_clk``
   ``rst_n``           in         reset, low at power-up and in reset patterns, high otherwise
   ``core_clk``        in         shift clock at 25 MHz, capture pulses, and the 85 MHz clock for BIST
   ``link_clk``        in         held low
   ``spi_sclk``        in         held low in scan, SPI clock for BIST
   ``link_data[7:0]``  in         scan inputs of chains 0 to 7
   ``pnl_data[7:0]``   out        scan outputs of chains 0 to 7
   other inputs        in         held at each pattern's values from the load to the unload
   other outputs       out        strobed after the load in stuck-at patterns only
   ==================  =========  =============================================================================

2 Power-up and Test Mode Entry
==============================

1. Apply the supplies with ``rst_n`` low, ``test_mode`` at 1, ``scan_en`` at 0 and every clock pad low.
2. Hold ``rst_n`` low for at least 1 us, then raise it. In test mode every register's reset comes straight from the pad, so the
   chip is then in a known state with no clock edge needed.
3. Raise ``scan_en`` and start the shift clock.

3 Scan
======

Each chain holds about 790 cells, and the longest sets the length of a load. A load and the unload of the previous pattern
overlap. Data is applied on ``link_data[n]`` and strobed on ``pnl_data[n]`` within the shift cycle, as the STIL timing gives.

A stuck-at pattern:

1. Shift the load with ``scan_en`` at 1 at 25 MHz.
2. Set the pattern's input values and strobe its outputs.
3. Drop ``scan_en``, wait one shift period, and give one ``core_clk`` pulse. A reset pattern holds ``rst_n`` low through this
   window instead and raises it again one shift period before the unload. A chain pattern keeps ``scan_en`` at 1.
4. Raise ``scan_en`` and shift the unload, comparing each scan output.

A transition pattern:

1. Shift the load with ``scan_en`` at 1 at 25 MHz.
2. Set the pattern's input values, which stay until the unload.
3. Drop ``scan_en`` and wait one shift period.
4. Give the launch and the capture pulse of ``core_clk`` 11.765 ns apart. No output is strobed.
5. Raise ``scan_en`` and shift the unload.

4 Return to Function and BIST
=============================

The chip returns from test mode without a power cycle in this order. ``test_mode`` may fall only while ``rst_n`` is low.

1. Stop ``core_clk`` low and drop ``scan_en``.
2. Pull ``rst_n`` low.
3. Drop ``test_mode``.
4. Set ``spi_cs_n`` high and ``spi_sclk`` low.
5. After at least 100 ns, raise ``rst_n`` and start ``core_clk`` at 85 MHz.
6. Write 0x0008 to COMMAND (0x0002) over SPI, which sets bist_start.
7. Read STATUS (0x0003) until bist_done (bit 3) is set, about 0.25 ms after the start.
8. Read bist_pass (STATUS bit 4) and BIST_FAIL (0x000A). Bits 0 to 5 of BIST_FAIL are the frame store banks, 6 to 8 the
   overdrive tables and 9 and 10 the histogram and the line buffer. A part passes with bist_pass set and BIST_FAIL at 0.

The SPI framing is given in section 5 of the interface specification.
