===========================================
Bainbridge-TCON Interface Specification
===========================================

1 Overview
==========

``tcon_top`` takes pixels from the link-receiver die, drives the panel and is configured over SPI. This document gives what is
seen at its ports and registers, fully enough to verify the chip from. The design and its derivations are in the Bainbridge-TCON
Timing Controller specification. Where two requests can meet on one address or resource, the outcome is stated, or the order is
stated to be free.

2 Ports
=======

Every port passes through an I/O cell of the kit, and all levels are at the I/O supply. The chip has the 57 signal ports below.

.. table:: Signal ports

   ====================  =========  =====  ======  ===============================================================
   Port                  Direction  Width  Clock   Function
   ====================  =========  =====  ======  ===============================================================
   ``core_clk``          in         1              85 MHz core clock, and the scan clock in test mode
   ``rst_n``             in         1      async   chip reset, active low
   ``test_mode``         in         1      static  selects scan muxes and test clocks
   ``scan_en``           in         1      static  scan shift enable
   ``link_clk``          in         1              link clock forwarded by the receiver die, 80 MHz nominal, 87.5 MHz max
   ``link_data``         in         16     link    link word, with bits 7 to 0 as the scan inputs in test mode
   ``link_valid``        in         1      link    word valid
   ``link_ctrl``         in         1      link    control word (FRAME_START or CRC)
   ``link_credit``       out        1      rclk    one credit per rising edge of ``link_rclk`` at which it is high
   ``link_rclk``         out        1              returned link clock, held low while the link side is in reset
   ``spi_sclk``          in         1              SPI clock, 10 MHz, low when idle
   ``spi_cs_n``          in         1      SPI     chip select, active low
   ``spi_mosi``          in         1      SPI     serial data in, sampled on the rising edge
   ``spi_miso``          out        1      SPI     serial data out, changes after the rising edge
   ``pnl_clk``           out        1              panel clock, ``core_clk`` / 12
   ``pnl_data``          out        24     pnl     pixel {R, G, B}, with bits 7 to 0 as the scan outputs in test mode
   ``pnl_hs``            out        1      pnl     horizontal sync, active high unless HS_INVERT is set
   ``pnl_vs``            out        1      pnl     vertical sync, active high unless VS_INVERT is set
   ``pnl_de``            out        1      pnl     data enable, active high unless DE_INVERT is set
   ====================  =========  =====  ======  ===============================================================

The timing budgets at the ports below are the specification's limits, and they bind in the ``func`` and ``bist`` modes.

.. table:: Port budgets

   ================================================  =========  ==============  ==========  ==========
   Ports                                             Clock      Edge            Min (ns)    Max (ns)
   ================================================  =========  ==============  ==========  ==========
   ``link_data``, ``link_valid``, ``link_ctrl``      link_clk   rising, input   1.0         8.1
   ``link_credit``                                   link_rclk  rising, output  0.0         8.1
   ``pnl_data``, ``pnl_hs``, ``pnl_vs``, ``pnl_de``  pnl_clk    rising, output  0.0         60.0
   ``spi_cs_n``, ``spi_mosi``                        spi_sclk   rising, input   0.0         45.0
   ``spi_miso``                                      spi_sclk   rising, output  0.0         45.0
   ================================================  =========  ==============  ==========  ==========

3 Link Interface
================

3.1 Words and frames
--------------------

A word is taken at a rising edge of ``link_clk`` at which ``link_valid`` is high. The word formats, the frame and the CRC are
given in the Bainbridge-TCON Timing Controller specification, section 2.2. The receiver must meet the following rules.

.. table:: Receiver rules

   ====  ==========================================================================================================
   Rule  Requirement
   ====  ==========================================================================================================
   L1    A data word is sent only with a credit in hand, and spends one credit.
   L2    FRAME_START and CRC words need no credit.
   L3    At most one word is sent each ``link_clk`` cycle.
   L4    The next FRAME_START is sent only after the last CRC word of the previous frame.
   L5    A credit is received at each rising edge of ``link_rclk`` at which ``link_credit`` is high.
   L6    The credit count is cleared when ``link_rclk`` has had no rising edge for 4 ``link_clk`` periods.
   L7    After its count is cleared, the receiver sends a FRAME_START once ``link_rclk`` runs again.
   L8    A data word follows its credit within 8 ``link_clk`` cycles once the receiver has data to send.
   ====  ==========================================================================================================

3.2 Credits
-----------

After reset the chip grants no data credit until a FRAME_START has been accepted at the start of vertical blanking. It then
grants up to 62 credits at once, and 600 credits for each line in total, as line-buffer halves become free. Outside an accepted
link frame, each discarded data word's credit is returned. The receiver therefore sees the credits of line L only once the panel
has shown line L-2, and a burst that starts with the credits in hand runs at one word per cycle to its end.

3.3 Errors
----------

Each error count saturates at 65,535, and two errors closer than 4 ``link_clk`` cycles may count once. The chip counts and
reports the errors below and keeps running.

.. table:: Link errors

   ======================================================  =====================  ==========================================
   Condition                                               Counter                Action
   ======================================================  =====================  ==========================================
   CRC word differs from the line's CRC                    CRC_ERRORS             the line is shown as received
   control word that is neither CRC nor FRAME_START         FRAMING_ERRORS         word dropped
   control word inside a line (before the 600th word)      FRAMING_ERRORS         odd word dropped, its credit returned
   FRAME_START or data word with the FIFO full             FRAMING_ERRORS         word dropped
   FRAME_START at the FIFO head inside a link frame        ABORT_COUNT            frame aborted, the FRAME_START then waits
   ======================================================  =====================  ==========================================

4 Panel Interface
=================

The panel signals change after the rising edge of ``pnl_clk``. One panel line is 440 pixel clocks, of which the first 400 are
active, and one frame is VTOTAL lines, of which the first VACTIVE are active. The table gives the signals for pixel h of line v
with the CONTROL polarity bits at 0, which is their reset value (section 4.1).

.. table:: Panel timing

   ============  ====================================================
   Signal        High when
   ============  ====================================================
   ``pnl_de``    h < 400 and v < VACTIVE
   ``pnl_hs``    410 <= h < 430
   ``pnl_vs``    VACTIVE + 2 <= v < VACTIVE + 4
   ``pnl_data``  the pixel when ``pnl_de`` is high, otherwise 0
   ============  ====================================================

After reset, the first line shown is line VACTIVE (the first line of vertical blanking), pixel 0. The first ``pnl_clk`` rising
edge after a reset shows the inactive levels, and pixel 0 follows at the second. After a reset the panel takes VTOTAL and
VACTIVE from the registers. The panel shows black (0 with ``pnl_de`` as above) in a store frame while store-valid is clear, for
the rest of a frame after an abort, and while BIST runs. VTOTAL and VACTIVE take effect at the next frame start (line 0). A link
frame accepted before the line 0 at which a new VACTIVE takes effect is received with that VACTIVE. VACTIVE must be at least 1
and at most 240, because the store and the 16 zones hold 240 lines, and VTOTAL at least VACTIVE + 5. A store frame shows black
on every line beyond the last link frame's VACTIVE, because the store holds nothing for them.

4.1 Sync and enable polarity
----------------------------

From release 1.2, CONTROL bits 2, 3 and 4 (HS_INVERT, VS_INVERT and DE_INVERT) set the polarity of ``pnl_hs``, ``pnl_vs`` and
``pnl_de``. A bit at 0 gives the active-high level of the panel timing table, which is the behaviour of releases 1.0 and 1.1,
and a bit at 1 inverts its pin at every pixel. ``pnl_clk`` and ``pnl_data`` keep their timing, so with DE_INVERT set the pixels
are carried while ``pnl_de`` is low. The bits are reset by ``rst_n`` alone.

A CONTROL write executes in the core domain at the 4th or 5th rising edge of ``core_clk`` after the 32nd rising edge of
``spi_sclk``, depending on when its request passes the synchronizer. Each pin takes its new polarity at the first rising edge of
``pnl_clk`` after that core clock edge, which is within 12 core cycles. A ``pnl_clk`` edge made by the same core clock edge still
shows the old polarity. A pin whose bit is written with its present value does not change.

Every CONTROL write loads all five bits. A write meant for od_enable or od_bypass must therefore carry the polarity bits as they
are, normally by a read of CONTROL before the write.

A write can land at any pixel, and the pin is inverted from that pixel on. The panel then sees one extra edge on each pin whose
bit changed, which cuts or stretches one sync pulse or enable period. HS pulses in every line, so a change of HS_INVERT always
disturbs one line. The host should set the bits before the panel is enabled, and change them later only in vertical blanking.

4.2 Polarity in resets and test modes
-------------------------------------

The table gives the polarity bits and the level of the three pins in each reset and mode. The panel timing runs in BIST and in
self-refresh as in normal operation, so the polarity applies there too.

.. table:: Sync and enable pins by reset and mode

   ============================  ================================  ====================================  ==============
   Condition                     Polarity bits                     ``pnl_hs``, ``pnl_vs``, ``pnl_de``    ``pnl_clk``
   ============================  ================================  ====================================  ==============
   ``rst_n`` low                 cleared to 0                      low                                   low
   after ``rst_n``               0 until a CONTROL write           active high, from line VACTIVE        running
   core soft reset               kept                              low                                   held low
   after a core soft reset       kept                              inactive level at the first           running
                                                                   ``pnl_clk`` rising edge, then the
                                                                   timing from line VACTIVE
   link soft reset               kept                              unaffected                            unaffected
   BIST run                      kept, bist_start leaves them      timing with polarity, data black      running
   self-refresh                  kept                              timing with polarity                  running
   scan shift                    can load any value                scan data of their output registers   scan data
   after a scan session          unknown until ``rst_n`` or a      timing with unknown polarity          running
                                 CONTROL write
   ============================  ================================  ====================================  ==============

A panel that takes active-low syncs and enable sees them asserted in two cases, which release 1.2 does not avoid:

- After ``rst_n``, the bits are 0 until the host writes CONTROL, because they are held in the register file, which that reset
  clears. The pins are low during the reset and then run the active-high timing, so the panel sees false syncs and a false
  enable until the write. The panel must be held in its own reset, or kept disabled, until CONTROL has been written.
- During a core soft reset, and during ``rst_n``, the output registers of the three pins are in the core reset and clear to 0
  whatever the bits hold, and ``pnl_clk`` is held low because its divider is in the same reset. The pins are low from the start
  of the reset until the first rising edge of ``pnl_clk`` after it, which is about 0.26 us for a soft reset. A reset that starts
  while ``pnl_clk`` is high brings the clock and the pins low together. A panel that samples at the rising edge takes the
  asserted level once, at the first edge after the reset, because the pins change only after it.

The second case follows from where the polarity is applied. It is applied ahead of the output registers, so that a pin changes
only at a rising edge of ``pnl_clk`` and keeps the port's timing, and those registers are cleared by the core reset.

With an active-low panel, the integrator must hold the panel in its own reset, or keep it disabled, from before a core soft reset
is written until after the first rising edge of ``pnl_clk`` that follows it. A system that does not can expect the panel to take
one false sync and enable sample at that edge.

The three polarity registers are spare flip-flops outside the scan chains. In scan shift, the register file's command registers
shift arbitrary data, so the CONTROL write decode can fire and load the bits with any value. The pins meanwhile follow their
output registers, which are chain flops. The test program must therefore end with ``rst_n`` before functional use. Scan neither
loads nor observes the polarity registers, their hold logic, their read-back gates or the inputs of the three XOR gates that
they drive. Because the bits are unknown to the pattern generator, the capture into the three output registers is masked too,
and the path from each launch register through its XOR gate is left untested by scan. Faults there are covered only by a
functional test that writes and reads CONTROL and checks the pins.

5 SPI Interface
===============

5.1 Framing
-----------

The SPI slave uses mode 0. A transfer starts when ``spi_cs_n`` falls and ends when it rises. ``spi_mosi`` is sampled on each
rising edge of ``spi_sclk``, most significant bit first. A write is 32 clocks: a 0, a 15-bit address and 16 data bits. A read is
40 clocks: a 1, a 15-bit address, 8 turnaround clocks and 16 clocks in which ``spi_miso`` carries the data. A write whose
``spi_cs_n`` rises before its 32nd rising edge is ignored. A read is issued at rising edge 16 and acts even if cut short after
it.

``spi_miso`` changes after a rising edge and is sampled by the master on the next rising edge. A read is issued to the core at
rising edge 16 and its data is loaded at rising edge 24, so a read that the core has not answered by then returns 0 (this happens
only while the core clock is stopped). A write made while ``core_clk`` is stopped may be lost. Clocks after the 32nd of a write
or the 40th of a read are ignored. Data bit 15 is driven
after rising edge 24 (counting from 1) and sampled by the master at rising edge 25, and data bit 0 is driven after rising edge 39
and sampled at rising edge 40. ``spi_miso`` is 0 at all other times. ``spi_cs_n`` must stay high for at least 200 ns between
transfers.

5.2 Reset
---------

The SPI logic is reset directly by ``rst_n``. ``spi_sclk`` must be low and ``spi_cs_n`` high from 100 ns before to 100 ns after
``rst_n`` rises. The first transfer after that works with no dummy transfer.

6 Registers
===========

6.1 Map
-------

Registers are 16 bits wide. Unmapped addresses, write-only registers and unused bits read 0, and writes to unmapped addresses
are ignored. The register file is reset by ``rst_n`` only, so the soft resets keep the configuration. A core soft reset clears
store_valid, hist_valid, hist_ready, bist_done, bist_pass, BIST_FAIL and PERCENTILE, makes table set 0 active and drops a
pending od_swap. The registers are listed below.

.. table:: Register map

   ==============  ================  ======  ======  ==================================================================
   Address         Name              Access  Reset   Content
   ==============  ================  ======  ======  ==================================================================
   0x0000          ID                RO      0x7C0D  identification
   0x0001          CONTROL           RW      0x0002  see the CONTROL table
   0x0002          COMMAND           WO      0       [0] od_swap, [1] link_reset, [2] core_reset, [3] bist_start
   0x0003          STATUS            RO      note    see the STATUS table
   0x0004          VTOTAL            RW      268     [8:0] lines per frame
   0x0005          VACTIVE           RW      240     [7:0] active lines
   0x0006          CRC_ERRORS        RO      0       lines with a CRC error
   0x0007          FRAMING_ERRORS    RO      0       framing errors
   0x0008          FRAME_COUNT       RO      0       accepted link frames
   0x0009          ABORT_COUNT       RO      0       aborted link frames
   0x000A          BIST_FAIL         RO      0       [10:0] failing macros, gathered during a run, cleared at its start
   0x000B          HIST_INDEX        RW      0       [8:0] histogram word 32 x zone + bin
   0x000C          HIST_DATA         RO      0       count of the finished half at HIST_INDEX
   0x000D          REVISION          RO      note    [7:4] base-layer revision, [3:0] metal revision, by release
   0x0010-0x001F   PERCENTILE        RO      0       [7:0] level of zone (address - 0x10)
   0x1000-0x15FF   OD_TABLE          WO              table half-words, see section 6.3
   ==============  ================  ======  ======  ==================================================================

The CONTROL bits are listed below. All of them are read and written together, and bits [15:5] read 0.

.. table:: CONTROL

   =====  ================  =====  ===========================================================================
   Bit    Name              Reset  Function
   =====  ================  =====  ===========================================================================
   0      od_enable         0      overdrive enabled from the next frame acceptance (section 6.2)
   1      od_bypass         1      a channel within its group's error bound passes unchanged (section 6.2)
   2      HS_INVERT         0      ``pnl_hs`` active low (section 4.1), from release 1.2
   3      VS_INVERT         0      ``pnl_vs`` active low (section 4.1), from release 1.2
   4      DE_INVERT         0      ``pnl_de`` active low (section 4.1), from release 1.2
   =====  ================  =====  ===========================================================================

In releases 1.0 and 1.1, CONTROL bits [4:2] are ignored on a write and read 0. Software ported from release 1.1 must write 0 to
them unless it means to invert a pin, because a 1 that release 1.1 ignored inverts the pin in release 1.2. Bits [15:5] are
reserved and must be written 0.

The STATUS bits are listed below.

.. table:: STATUS

   =====  ================  ====================================================================================================
   Bit    Name              Meaning
   =====  ================  ====================================================================================================
   0      store_valid       set when a link frame completes, and kept while the next one is written until it completes or aborts
   1      link_frame        set at each acceptance, cleared at a start of vertical blanking without one
   2      bist_busy         BIST is running
   3      bist_done         the last BIST run has finished (cleared at each start)
   4      bist_pass         the last BIST run found no fault (cleared at each start)
   5      od_set            the active overdrive table set
   6      hist_valid        the finished histogram half holds a complete link frame
   7      hist_ready        HIST_DATA holds the count at HIST_INDEX
   8      link_in_reset     the link side or the FIFO is in reset
   9      core_in_reset     the core datapath is in reset
   =====  ================  ====================================================================================================

BIST_FAIL bits 0 to 5 are the frame store banks, 6 to 8 the red, green and blue tables, 9 the histogram and 10 the line buffer.

REVISION tells one mask set from the next, while ID stays 0x7C0D. Its fields are listed below, and their values in each release
are given in the table after them. Bits [15:8] read 0.

.. table:: REVISION

   =====  ==================  ===========================================================================
   Bits   Field               Meaning
   =====  ==================  ===========================================================================
   7:4    base revision       base-layer mask set, fixed in the RTL and raised with each new set of base masks
   3:0    metal revision      metal mask set on that base, 0 on a new base and raised by each metal-only change
   =====  ==================  ===========================================================================

The metal revision is set by tie cells in the layout, not by a register, so it reads the same in every cycle and through every
reset. The Bainbridge-TCON Timing Controller specification, section 9, describes how it is changed. The table below gives the
value that REVISION reads in each release.

.. table:: REVISION by release

   =======  ========  ================================================================
   Release  REVISION  Masks
   =======  ========  ================================================================
   1.0      0x0000    no REVISION register, so address 0x000D reads 0 as unmapped
   1.1      0x0010    base-layer revision 1, metal revision 0
   1.2      0x0011    base layers of release 1.1, metal revision 1
   2.0      0x0020    base-layer revision 2 (the compact derivative), metal revision 0
   3.0      0x0030    base-layer revision 3 (clock gating on release 2.0), metal revision 0
   4.0      0x0040    base-layer revision 4 (production test logic on release 3.0), metal revision 0
   =======  ========  ================================================================

6.2 Commands
------------

Each COMMAND bit acts once when written as 1. od_swap changes the active table set at the next frame acceptance. link_reset and
core_reset hold their reset for 16 core cycles from the write. bist_start starts a BIST run and clears od_enable, while the
polarity bits keep their value. A bist_start during a run is ignored and leaves od_enable as it is. Two od_swap commands before
one acceptance change the set once.

od_enable is sampled at each frame acceptance and holds for that frame, while od_bypass acts on every pixel from the cycle after
its write. Overdrive applies only to lines that the previous link frame held, so after VACTIVE is raised the added lines pass
unchanged for one frame. od_swap and bist_start are ignored when they are written together with core_reset or while a core reset
is under way.

6.3 Overdrive tables
--------------------

An OD_TABLE write at address 0x1000 + 0x200 c + 2 n + s writes half s (0 low, 1 high) of cell n (0 to 255) of colour c (0 red, 1
green, 2 blue) in the inactive set. Cell n = 16i + j holds the four corners of the interpolation cell i, j in one 32-bit word.

.. table:: Table cell

   =======  ==============
   Bits     Corner
   =======  ==============
   31:24    T[i+1][j+1]
   23:16    T[i+1][j]
   15:8     T[i][j+1]
   7:0      T[i][j]
   =======  ==============

6.4 Histogram readback
----------------------

A write of HIST_INDEX starts a fetch of that word from the finished half. A read of HIST_DATA returns the fetched count, advances
HIST_INDEX by one (512 wraps to 0) and starts the next fetch. A fetch waits only for a cycle in which the histogram's read port
is free, so it completes within 2 us outside the percentile scan, which can hold it for up to 13 us at the end of a link frame.
Reading HIST_DATA repeatedly therefore streams the histogram. A read of HIST_DATA before a fetch has completed returns the
previous count and does not advance HIST_INDEX, and hist_ready shows that case. A write of HIST_INDEX during a fetch replaces it,
and a fetch cut by a core reset is repeated after it. While BIST runs, a fetch returns 0 and hist_valid is cleared. After
``rst_n`` nothing is fetched until HIST_INDEX is written, so HIST_DATA reads 0 and does not advance HIST_INDEX.

7 Shared Resources
==================

The table states the outcome wherever two requests can meet on one address or resource.

.. table:: Requests that meet

   =====================================================  ===========================================================
   Requests                                               Outcome
   =====================================================  ===========================================================
   SPI table write and pixel-path table read              The pixel path has priority. The write waits for a cycle with
                                                          no table read and writes only the inactive set, so pixels
                                                          never see a half-written cell. A write during BIST or a core
                                                          reset is dropped.
   od_swap and pixels of the current frame                The set changes only at acceptance, between frames.
   Histogram readback or scan and counting                Reads use port A only in a cycle in which port B does not
                                                          write the same word. Counts and readback are both exact.
   Histogram clear and counting                           Lines 0 and 1 are granted only after the clear has finished.
   Bank write of group g and read of group g+1            Never the same bank (interleave). If it happened, the write
                                                          would complete and the read return the bank's previous data.
   Link frame and store frame on the frame store          A frame is one or the other, so they never meet.
   BIST and any functional access                         BIST has priority. It aborts a link frame, blocks every
                                                          functional access and shows black until it ends.
   Two SPI transfers                                      Handled in order. A transfer started less than 200 ns after
                                                          the last ended is not supported.
   SPI access during a core or link soft reset            Register reads and writes complete. A table write to an
                                                          overdrive unit in reset is dropped. HIST_DATA reads 0.
   CONTROL polarity write and the frame on the panel      The pin changes at the first ``pnl_clk`` rising edge after the
                                                          write executes, at any pixel. An edge made by the same core
                                                          clock edge still shows the old polarity (section 4.1).
   =====================================================  ===========================================================

8 Resets Alone
==============

Each reset may come at any time, also in the middle of a burst. The table states what is seen during and after it, and the first
access that is allowed once it ends.

.. table:: Each reset alone

   =================  ====================================================  ====================================================
   Reset              During                                                After release
   =================  ====================================================  ====================================================
   ``rst_n``          All outputs low, ``link_rclk`` low.                   A FRAME_START sent once ``link_rclk`` runs is taken.
                                                                            The first SPI transfer works, and the panel starts
                                                                            on line VACTIVE with the polarity bits at 0.
   core soft reset    ``link_rclk`` low, credits 0, panel outputs low,      A FRAME_START sent once ``link_rclk`` runs is taken.
                      SPI registers kept.                                   Store-valid is 0, and the panel starts on line
                                                                            VACTIVE with the polarity kept (section 4.2).
   link soft reset    ``link_rclk`` low, credits 0, link words dropped.     A FRAME_START sent once ``link_rclk`` runs is taken.
                      The panel keeps its timing, and a link frame with     Store-valid is 0 after the aborted frame.
                      entries still in the FIFO is aborted at once.
   =================  ====================================================  ====================================================

No port accepts a transfer while the logic behind it is in reset. Link words are dropped while the link side or the FIFO is in
reset, and ``link_rclk`` is stopped so that the receiver sees it.
