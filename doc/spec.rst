==========================================
Bainbridge-TCON Timing Controller
==========================================

1 Design
========

Bainbridge-TCON is a panel-side timing controller for 400x240 automotive cluster displays, built in IHP SG13G2 with the kit's
standard cells, SRAM macros and I/O cells. It receives pixels from a separate link-receiver die, overdrives them against the
previous frame, writes each frame compressed 3:1 into an on-chip frame store, counts a local-dimming histogram and drives the
panel through a two-line buffer. When the link is idle, the panel is refreshed from the frame store.

The chip is one hardened level, ``tcon_top``, implemented flat with its pad ring. Its core module is ``tcon_core``. It holds about
31,000 standard cells, 11 SRAM macros and 75 pads. Ports and registers are specified in the Bainbridge-TCON Interface
Specification, which is the document to verify from.

The units below make up the core. Their cell counts from the first synthesis are given in the record of run R01. Release 2.0
puts the same units on a smaller die, and section 10 (Release 2.0) gives its synthesis and floorplan.

.. table:: Units

   ==================  ==========  ===================================================  =======================
   Unit                Clock       Function                                             Macros
   ==================  ==========  ===================================================  =======================
   ``link_rx``         link        input capture, framing, CRC-16, FIFO write, credits
   ``link_fifo``       link, core  32-entry flop FIFO, Gray pointers, grant crossing
   ``pixel_unpack``    core        3 words to 2 pixels, positions, frame control
   ``frame_encoder``   core        3:1 fixed-rate encoder
   ``frame_decoder``   core        previous-frame decode and self-refresh decode (x2)
   ``frame_store``     core        6 banks, capture registers, arbitration              6 x 1P 2048x64
   ``overdrive``       core        three tables, bilinear interpolation                 3 x 1P 512x32
   ``dimming``         core        16x32 histogram, 99th percentile at frame end        1 x 2P 512x32
   ``panel``           core, pnl   line buffer, 440x268 timing at core/12               1 x 2P 1024x32
   ``spi_slave``       SPI         serial framing, request and acknowledge toggles
   ``reg_file``        core        registers, table load, histogram readback
   ``mbist``           core        March C- on all 11 macros at once, at speed
   ==================  ==========  ===================================================  =======================

2 Normal Operation
==================

2.1 Data flow
-------------

A link word passes through intake, the FIFO and unpacking. Each pixel then goes through overdrive to the line buffer, and as
received to the histogram. Every group of eight pixels also goes to the encoder, whose 64-bit word is written to the frame store. While a group
arrives, the previous frame's word of the next group is read and decoded, so that its pixels and their error bound are ready when
that group's first pixel reaches overdrive.

The panel reads the line buffer at the pixel rate. Each panel frame is either a link frame, taken from the link, or a store frame,
decoded from the frame store by the second decoder. The choice is made at the start of vertical blanking.

2.2 Link format
---------------

Link words are 16 bits wide and arrive on ``link_clk`` with ``link_valid``. A word with ``link_ctrl`` high is a control word.
Three data words carry two pixels in the order below, first byte in bits 15 to 8.

.. table:: Pixel packing

   ======  ===============
   Word    Bytes
   ======  ===============
   w0      R0, G0
   w1      B0, R1
   w2      G1, B1
   ======  ===============

A frame is a FRAME_START control word (0xF5A0) followed by VACTIVE line bursts. A line burst is exactly 600 data words (400
pixels) followed by one CRC control word, which holds the CRC-16 of the 600 data words (polynomial 0x1021, initial value 0xFFFF,
no reflection, no final XOR, bit 15 of each word first). A control word is taken as the CRC word when it follows the 600th data
word of a line, and otherwise must be FRAME_START.

2.3 Credits and line pacing
---------------------------

One credit allows the receiver to send one data word. The chip returns a credit on each rising edge of ``link_rclk`` at which
``link_credit`` is high. Control words need no credit. The receiver sends a data word only with a credit in hand, at most one word
each ``link_clk`` cycle, and sends the next FRAME_START only after the whole previous frame.

The FIFO holds 32 entries. A data entry holds two data words, and a marker entry holds one FRAME_START. The core grants data
entries through a grant counter that crosses to the link domain in Gray code, and the link side returns two credits for each
granted entry at one credit per cycle. The core never grants more than 31 entries beyond those it has popped, so one entry stays
free for the single FRAME_START that may be outstanding without credit.

Within an accepted link frame, the 300 entries of line L are granted only once the line-buffer half of line L is free, which is
when the panel has shown line L-2. Lines 0 and 1 are granted at acceptance, once the histogram half for the new frame has been
cleared. A burst therefore never starts without room for its whole line, and never stalls once started.

The credit count must cover the round trip from a grant to the word's arrival at the FIFO head. The budget below uses the
receiver latency of 8 link cycles stated in the interface specification.

.. table:: Credit round trip

   ==============================================  ==============
   Step                                            Link cycles
   ==============================================  ==============
   grant counter register and Gray synchronizer     3
   credit register and pad                          1
   receiver latency, credit to word                 8
   capture registers and pairing                    3
   write pointer synchronizer into the core         3
   FIFO read register and pop                       2
   Total                                            20
   ==============================================  ==============

At one word per cycle, 20 cycles of round trip need 20 credits in flight. The 62 word credits of the 31 data entries give a
margin of three times the round trip, so a burst runs at full rate.

2.4 Frame acceptance
--------------------

At the start of vertical blanking (panel line VACTIVE, first pixel), a FRAME_START at the FIFO head is popped, and the next frame
is a link frame. Otherwise the next frame is a store frame. Between frames, and after an aborted frame, every data entry that
reaches the FIFO head is popped and discarded. After an aborted frame, the credits of the discarded entries are returned without
line pacing. A FRAME_START found at the head then waits for the next vertical blanking. After reset the panel timing starts on the
first line of vertical blanking, so a frame sent straight after reset is accepted at once.

No entry is granted after a complete link frame or a reset until the next frame is accepted, and none while a FRAME_START waits
at the head. Entries are granted without pacing only while the rest of an aborted frame is discarded. At acceptance, entries that
are already granted count toward the frame's line allowance. These rules and those of section 3.4 were found necessary by the
model check of the credit protocol (Bainbridge-TCON Protocol Models, section 2.4).

A link frame is complete when all VACTIVE lines have been written to the line buffer and every group to the frame store. The
store-valid flag is then set. A link frame is aborted when any of the following occurs:

- a line buffer underrun, which is the start of display of an active line whose half is not complete
- a FRAME_START at the FIFO head before all VACTIVE x 300 entries of the frame were popped
- a BIST start
- a link reset during the frame

An abort clears store-valid, counts in ABORT_COUNT, shows the rest of the frame black and returns frame control to discarding.
A core reset ends a link frame as a reset does (section 3.4). It clears store-valid and is not counted in ABORT_COUNT. A BIST
start aborts the link frame on the panel even when it is complete, and counts it. While BIST runs, a FRAME_START waits at the
head until the first start of vertical blanking after the run. A link reset aborts a link frame at once while entries of it
remain in the FIFO. After its last entry has been popped, the frame completes and is shown to its end, unless the reset cut
pixels still being unpacked. Its last line then underruns and aborts it.

2.5 Pixel path
--------------

The pixel path takes at most one pixel per cycle. The core pops a FIFO entry only when the line buffer has room for its pixels
and for all pixels in flight, so nothing after the FIFO stalls. The path from the FIFO output to the line-buffer write takes 7
core cycles, and 8 for the last pixel of every three entries, which waits one cycle behind the pixel before it. This is within
the specification's limit of 10. The table gives the step taken in each cycle.

.. table:: Pixel path

   ======  ====================================================
   Cycle   Step
   ======  ====================================================
   1       FIFO read register
   2       unpack, pixel register with position
   3       overdrive table address from current and previous pixel
   4       table read data captured (6.4 ns access, slow corner)
   5, 6    bilinear interpolation and rounding
   7       line buffer write
   ======  ====================================================

The previous frame's word of group g+1 is read and decoded while group g arrives. The decoded word of g+1 is ready 5 cycles
after the first pixel of g, while pixels of g still arrive, so the decoded previous group is held in two registers, one for the
group in the pixel path and one for the next. Groups are interleaved over the six banks (bank = g mod 6, address = g / 6), so
the write of group g and the read of group g+1 always meet different banks. The intake model shows that the interleave keeps
them apart for encoder latencies up to 32 cycles, against the encoder's 11. The bank and address are kept as counters, with no
divider.

2.6 Codec
---------

A group is eight consecutive pixels of a line, so a line holds 50 groups and a frame 12,000. Group g = 50y + x/8 is stored as one
64-bit word in the layout below.

.. table:: Codec word

   =========  ==========================================================================
   Bits       Field
   =========  ==========================================================================
   63:61      quantizer q
   60:55      pixel 0 red, bits 7 to 2
   54:49      pixel 0 green, bits 7 to 2
   48:43      pixel 0 blue, bits 7 to 2
   42:1       2-bit codes of pixels 1 to 7, channel c of pixel p at bits 42-2k and 41-2k, k = 3(p-1)+c (R, G, B)
   0          zero
   =========  ==========================================================================

Each channel is decoded by closed-loop DPCM. Pixel 0 is rebuilt as 4b+2 from its 6-bit field b. Pixel p is rebuilt as the clamp
to 0..255 of pixel p-1's rebuilt value plus the level of its code. Codes 00, 01, 10 and 11 give levels -3D, -D, +D and +3D, where
D is the step of quantizer q. The step and error bound of each of the eight candidates are given below.

.. table:: Quantizer candidates

   ==============  ===  ===  ===  ===  ===  ===  ===  ===
   q               0    1    2    3    4    5    6    7
   ==============  ===  ===  ===  ===  ===  ===  ===  ===
   step D          1    2    4    6    10   16   32   64
   error bound E   2    2    4    6    10   16   32   64
   ==============  ===  ===  ===  ===  ===  ===  ===  ===

The encoder tries every candidate. For each, the 6-bit field is the pixel's value shifted right by 2, and each later sample takes
the code by the difference d from the previous rebuilt value: 00 for d < -2D, 01 for -2D <= d < 0, 10 for 0 <= d < 2D and 11
otherwise. The candidate's error is the largest absolute difference between input and rebuilt value over the 24 samples. A
candidate is valid when its error is at most its bound E. The encoder picks the valid candidate with the smallest error, and the
smaller q on a tie.

Candidate 7 is always valid. Its outer levels of 192 plus the step of 64 reach any difference from -255 to 255 within 64, and
pixel 0 is rebuilt within 2. Every stored sample is therefore within the bound E of its group's quantizer, and the decoder passes
that bound on with the pixels.

``CANDIDATES_PER_PASS`` in the design package sets how many candidates are tried at once (2, 4 or 8 accepted). The encoder must
accept a group every 8 core cycles at every accepted value, because after a FIFO backlog groups follow each other that closely.
With 8/CANDIDATES_PER_PASS passes, each pass takes at most 8/(8/CANDIDATES_PER_PASS) cycles. The value is set to the one whose
synthesized design is nearest 31,000 cells, and the choice is recorded in the run table.

2.7 Overdrive
-------------

Each colour has a 17x17-point table T, where T[a][b] is the output for a current value of 16a and a previous value of 16b. The
table is stored in a 512x32 macro as 256 cells of four corners, so that one read gives all four corners of a cell. The word
layout is given in the interface specification. For current value c and previous value p, with i = c/16, j = p/16, fx = c mod 16
and fy = p mod 16, the output is

   (c00 (16-fx)(16-fy) + c10 fx (16-fy) + c01 (16-fx) fy + c11 fx fy + 128) / 256, rounded down,

where c00 = T[i][j], c01 = T[i][j+1], c10 = T[i+1][j] and c11 = T[i+1][j+1].

The previous pixel comes from the lossy codec, so a static pixel can differ from its decoded copy by up to the group's error
bound. With od_bypass set, each channel therefore bypasses the table when the current and previous values differ by no more than
the bound E of the previous frame's group, which shows a static image unchanged while ordinary transitions above the bound are
overdriven. With it clear, every channel is overdriven. Overdrive
is applied only when it is enabled by register and the previous frame was a complete link frame (store-valid set at acceptance).

Each macro holds two table sets, in words 0 to 255 and 256 to 511. SPI writes only the inactive set, and a swap command changes
the active set at the next frame acceptance.

2.8 Local dimming
-----------------

The panel is divided into 16 zones of 100x60 pixels, zone z = 4(y/60) + x/100. The level of a pixel is the largest of its three
channels, and its bin is the level divided by 8. Each histogram word, at address 32z + bin, holds two 16-bit counts, one for each
of two alternating link frames, written through the bit mask.

At acceptance, the half that is not the last finished one is cleared. Counting uses a read-modify-write with the read on port A
and the write on port B two cycles later. Each increment is forwarded from every later stage up to the write, because the
two-port macro does not resolve a read and a write of one address in the same cycle, and pixels of one bin arrive one and two
cycles apart. When a link frame completes, its half becomes the finished half, and the percentile scan reads it. For each zone,
the scan sums the 32 bins, and then finds the smallest bin b for which 100 times the count of bins 0 to b is at least 99 times
the total. The zone's level is 8b + 7, or 0 for an empty zone.

The percentile scan and SPI readback read only the finished half, and issue a read only in a cycle in which port B is not writing
the same word. A readback is fetched ahead by the register file, so it waits for no such cycle on the SPI side.

2.9 Panel
---------

The panel timing runs on ``core_clk`` with a pixel enable every 12 cycles, which gives 7.083 MHz. The horizontal timing is fixed
at 440 pixels with 400 active, and the vertical total and active counts are registers that reset to 268 and 240, which gives 60 Hz.
The line buffer holds two 400-pixel halves, one for even and one for odd lines. Sync positions, the black rules and the output
timing are given in the interface specification, and from release 1.2 the polarity of the syncs and enable as well (section 9.4).

The panel clock is made by a divider register that toggles every 6 core cycles, and is buffered by a clock cell on whose output
``pnl_clk`` is defined as a generated clock. It clocks the panel output registers and is forwarded to the ``pnl_clk`` pad, so that
the panel port is timed against its own clock. The launch registers that feed the output registers change 6 core cycles before
each rising edge of the panel clock. From release 1.2 the output registers also take the polarity registers (section 9.4), which
can change at any core clock edge because a CONTROL write can execute in any core cycle. Every path into the output registers is
therefore timed in one core cycle, with no exception.

2.10 Self-refresh
-----------------

When no FRAME_START is at the FIFO head at vertical blanking, the frame is a store frame. The second decoder reads the frame store
group by group into the line buffer, paced by the panel like link lines. A store frame shows black while store-valid is clear.
Store-valid is cleared by reset, by BIST and by an aborted link frame, and set when a link frame completes. Overdrive is not
applied in a store frame.

3 Clocks, Modes and Resets
==========================

3.1 Clocks
----------

Three asynchronous clocks come from pads. The clock names below are used in the constraints and the sign-off limits.

.. table:: Clocks

   =============  =================================================  =========  ===========  =================
   Clock          Source                                             Frequency  Period (ns)  Setup margin (ns)
   =============  =================================================  =========  ===========  =================
   ``core_clk``   pad, board oscillator                              85 MHz     11.765       0.353
   ``link_clk``   pad, forwarded by the receiver die                 87.5 MHz   11.429       0.343
   ``link_rclk``  generated on port ``link_rclk`` from ``link_clk``  87.5 MHz   11.429       0.343
   ``spi_sclk``   pad, SPI master                                    10 MHz     100.0        3.000
   ``pnl_clk``    generated, ``core_clk`` / 12, on port ``pnl_clk``  7.083 MHz  141.18       4.235
   ``scan_clk``   pad ``core_clk``, shift mode only                  25 MHz     40.0         1.200
   =============  =================================================  =========  ===========  =================

The link clock is 80 MHz nominal and is timed at 87.5 MHz with the absolute 8.1 ns budgets, which covers both rates. Hold
uncertainty is 50 ps for every clock in every mode.

The returned clock ``link_rclk`` is taken through a clock gate at a leaf of the link tree next to the credit register, so that the
insertion delays of the credit and of its clock cancel at the pads. The gate holds ``link_rclk`` low while the link side of the
FIFO is in reset. In test mode, the ``link_clk`` and ``spi_sclk`` trees and the panel output registers are fed from ``core_clk``
through clock muxes, so scan shift has one clock.

3.2 Clock Trees
---------------

The ``core_clk`` pad is on the north edge at x = 1,870 um, and the core clock sinks (4,941 in R14) lie in three bands: the codec
channel between the bank rows, the region north of the upper banks and the region south of the lower banks. The tree is built in
two parts.

* A planned trunk starts at a root buffer at the core edge in front of the pad. The sinks are split into 33 taps of about 150 by
  k-means on their places, and the trunk is a binary tree over the taps, halved along the longer side at each level, with each
  node placed where the wire lengths to its two halves are equal. Nodes and repeaters are ``sg13g2_buf_16`` at most 1,000 um apart,
  each tap is an ``sg13g2_buf_8``, and the trunk nets are routed on Metal4 and Metal5 at twice the spacing. Trunk cells are kept
  from later repair.
* The tree builder builds only the tree below each tap, with clusters of at most 8 sinks, the kit's fanout limit.

The 26 SRAM clock pins are kept off the tap nets while the trees below them are built, and then hang on a buffer of their own at
their tap. Branches that come early are delayed at their root by ``sg13g2_buf_2`` cells, the SRAM pins to their tap's registers
and each trunk node by the least lead of the taps below it, as many cells as the lead holds, rounded down. In R14 the taps lay
within 0.25 ns of each other at the tree's estimate, and the core clock skew after routing was 0.467 ns. The core clock skew
and the latest arrival are set by this balance, not by the trunk's depth.

The ``link_clk`` tree has a trunk of its own over eight taps, built the same way from the link clock mux. The mux takes
``link_clk`` from its pad on the west edge through a buffer at the pad, and in test mode the scan clock from the root of the core
trunk through a buffer there. It is placed on the core's west and north edges where the two ways from the pads are equally long,
about 1,570 um each, so that in shift the scan clock reaches the link registers about when ``link_clk`` does in the functional
mode: 0.12 ns later after routing in R14, which the flow's padding of the link inputs takes up (section 8.1). The link tree is delayed at its root to the core tree's mean register arrival if it comes earlier.

The 18 link capture registers, the credit register and the returned clock gate are placed at the west core edge in front of
their pads. The gate hangs on the credit register's leaf, so that the insertion delays of ``link_credit`` and ``link_rclk``
cancel at the pads. The ``spi_sclk`` and panel trees are left to the tree builder behind their clock muxes, and each mux's test
input is taken from the core tree net whose arrival, with the mux and the tree behind it, meets the core registers, through an
``sg13g2_buf_8`` at that net.

Scan lockup latches are clocked by the launching register's leaf, and each is placed beside that register, so that the launching
tree keeps to its own region. The hop into the capturing register's tree may be long, because it has half a shift period of
setup and hold.

3.3 Modes
---------

Three modes are timed and signed off.

.. table:: Modes

   =========  ================================================  ================================================
   Mode       Case analysis                                     Clocks
   =========  ================================================  ================================================
   ``func``   ``test_mode`` = 0, ``scan_en`` = 0, no BIST       all functional clocks
   ``shift``  ``test_mode`` = 1, ``scan_en`` = 1                ``scan_clk`` on every register
   ``bist``   ``test_mode`` = 0, ``scan_en`` = 0, BIST running  as ``func``, with the BIST run at 85 MHz
   =========  ================================================  ================================================

3.4 Resets
----------

The reset pad ``rst_n`` asserts asynchronously and is released through a reset synchronizer in the core and link domains. The
SPI domain is reset directly by ``rst_n`` with no synchronizer, because ``spi_sclk`` runs only during a transfer and a
synchronizer would swallow the first clock edges of the first transfer. ``spi_sclk`` must be low and ``spi_cs_n`` high for
100 ns around the release of ``rst_n``.

The core domain and the link domain can also be reset alone through SPI commands. A reset of either one also resets both FIFO
pointers, the grant counter and the credit logic, because a FIFO reset on one side alone corrupts its occupancy. The table below
states what each reset does.

.. table:: Reset scope

   ==================  =====  =====  ==========  ===========  ==============================
   Reset               SPI    Regs   Link side   FIFO, grant  Core datapath, panel, BIST
   ==================  =====  =====  ==========  ===========  ==============================
   ``rst_n``           yes    yes    yes         yes          yes
   core soft reset     no     no     yes         yes          yes
   link soft reset     no     no     yes         yes          no
   ==================  =====  =====  ==========  ===========  ==============================

While the FIFO is in reset, ``link_rclk`` is held low and ``link_credit`` is 0. After any FIFO reset, ``link_rclk`` stays low for
at least 16 link cycles, which covers the receiver's detection time of 4 cycles and its latency of 8, so that no word sent before
the reset reaches ``link_rx`` after it. The receiver clears its credit count when ``link_rclk`` stops, and sends a FRAME_START
once ``link_rclk`` runs again. A FIFO reset also clears the half-filled entry and the line word count of ``link_rx``. A link frame
in progress ends as section 2.4 states for each reset.

4 Memories
==========

Each macro is instantiated in its own wrapper, which ties ``A_DLY`` and ``B_DLY`` to 1, captures the read data in a register at
the pin edge, holds the functional enables off while ``scan_en`` is 1, and carries the macro's BIST stage. The macros are listed
below with their read access at the slow corner.

.. table:: Macros

   =========================  =================================  =====  ===============  =====================
   Use                        Macro                              Count  Size (um)        Read access, slow (ns)
   =========================  =================================  =====  ===============  =====================
   frame store banks          RM_IHPSG13_1P_2048x64_c2_bm_bist   6      784.48 x 626.70  9.0
   overdrive tables           RM_IHPSG13_1P_512x32_c2_bm_bist    3      416.64 x 191.34  6.4
   dimming histogram          RM_IHPSG13_2P_512x32_c2_bm_bist    1      685.49 x 219.77  6.6
   line buffer                RM_IHPSG13_2P_1024x32_c2_bm_bist   1      685.49 x 385.37  7.4
   =========================  =================================  =====  ===============  =====================

The bank read is the tightest path in the design. Of the 11.765 ns period, the 9.0 ns access, a 5% derate on it (0.45 ns), the
0.353 ns setup uncertainty and about 0.15 ns of register setup leave about 1.8 ns, which fits only a short wire into a register.
Every bank's read data is therefore captured at the bank's pin edge, and bank select and transport to the decoders take the next
cycle, which gives a read latency of 3 cycles.

5 Test
======

5.1 Scan
--------

Every register except the synchronizer stages and the spare flip-flops (section 9.2) is a scan flop, on eight chains of about
equal length, stitched by placement. The scan inputs are ``link_data[7:0]`` and the scan outputs ``pnl_data[7:0]``, selected by
``test_mode``. No chain ends on a synchronizer's first stage. A lockup latch is placed where a chain crosses from one clock tree
to another. Clock gates have a test enable, and SRAM enables are held inactive while ``scan_en`` is 1.

5.2 Memory BIST
---------------

The ``mbist`` unit runs March C- on all 11 macros at once at 85 MHz through the macros' BIST ports. The elements are ascending
w0, ascending r0 w1, ascending r1 w0, descending r0 w1, descending r1 w0 and ascending r0, over 2,048 addresses with all-zero
and all-one backgrounds. Operation, address and data are broadcast over one register stage and registered again beside each
macro. Each macro's stage disables its enable and its compare at or above its own depth, so smaller macros never see an aliased
address. The read data is compared in a register next to each macro.

A run takes 10 x 2,048 operations plus the idle cycles, about 20,500 cycles. All functional access to the macros is blocked for
the whole run, and no macro is accessed in the cycle before or after its BIST enable changes, as the macro datasheet requires.
SPI starts the run and reads the pass flag and the failing macros.

6 Floorplan
===========

The die is square and sized for 53% starting utilization, counted as synthesized standard-cell area plus macro area over core
area. This section gives the outline and floorplan of releases 1.0 to 1.2, and section 10 (Release 2.0) gives those of release
2.0. The 11 macros fill most of the core, and their area of 3.60 mm2 is made up as below.

.. table:: Macro area

   ==========================  =====  =============
   Macro                       Count  Area (mm2)
   ==========================  =====  =============
   1P 2048x64                  6      2.950
   1P 512x32                   3      0.239
   2P 512x32                   1      0.151
   2P 1024x32                  1      0.264
   Total                       11     3.604
   ==========================  =====  =============

The frame store sits in the middle of the core, in two rows of three banks that face a horizontal codec channel of about 300 um.
The upper row keeps the kit's orientation with pins down, and the lower row is mirrored with pins up. The bank capture registers
sit along each pin edge, and link logic at the west end of the channel. The histogram sits at the top with its pins down. The
overdrive tables and the line buffer sit in the south row with their pins facing north, in data-flow order toward the panel pads
in the south-east. The current and previous pixels cross the lower bank row through the corridors between banks, which stay free
of macros. Macros keep the kit's orientation or its mirror, never a rotation.

The pad ring holds 57 signal pads, 10 core supply pads and 8 I/O supply pads. The I/O cells are 80 x 180 um. Link pads are on the
west edge with ``link_clk`` at the centre of the group. The link capture registers, the credit register and the returned clock
gate are placed at the west core edge in front of their pads before the clock trees are built (section 3.2), and the flow's delay
cells set each input's window (section 8.1). The panel bus is on the east edge and continues onto the south. SPI, oscillator,
reset and test pads are on the north edge. The pad order is set in the floorplan scripts.

7 Power
=======

Core supply enters at five VDD and five VSS pads, at least one pair on each edge. A core ring on TopMetal1 and TopMetal2 joins
them. TopMetal1 straps run north-south and TopMetal2 straps east-west over the whole core, macros included. Standard cells use
Metal1 rails, joined to TopMetal1 by via stacks. Each SRAM's Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are crossed by
Metal5 straps that join TopMetal1. Most ``VDD!`` stripes of a macro end within about 40 um of its pin edge (47 um on the two-port
macros), so every macro gets one Metal5 VDD and VSS pair inside that band, placed from the pin shapes and mirrored with the macro.

Static drop must stay within 2% of 1.2 V per rail at 1.25 times the power of the heavier workload. Drop scales with current, so
the limit at the workload's own power is 2% / 1.25 = 1.6%, which is the specification's signed-off limit. The two workloads are
full-rate link bursts with every pixel inverting each frame and every zone and bin hit, and at-speed BIST. A 2048x64 access costs
about 155 pJ, so BIST with six banks busy every cycle is expected to be the heavier, at roughly 100 mW in total. The heavier of the
two is named as the power workload after both are measured. BIST is the heavier, at 103.0 mW in all at the typical corner in
R14's sign-off.

8 Timing Budgets
================

8.1 Link
--------

The link inputs have 8.1 ns maximum and 1.0 ns minimum input delay against ``link_clk`` at its pin, and ``link_credit`` has
8.1 ns output delay against ``link_rclk`` at its pin. At 87.5 MHz this leaves 11.429 - 8.1 - 0.343 = 2.99 ns for pad, tree and
flop in each direction. The link capture registers are therefore the first flops after the pads, and the credit register sits
beside the clock gate that drives ``link_rclk``. The link clock insertion delay is held to 3.5 ns by the specification, from the
pad's input to the link registers.

The same registers are timed in shift against the tester's 1.0 ns hold, with the scan clock reaching them through the core
trunk's root and the test input of the link clock mux. The tree behind the mux is common to both modes, so what counts is the
difference between the arrivals at the mux's two inputs. Where the scan clock reaches its input later than ``link_clk`` reaches
the other, the tester's hold falls short by that difference. The mux therefore stands halfway between the two clock pads
(section 3.2). The flow times the functional mode alone, and lowers the link inputs' minimum delay by the measured difference
where it is positive, never raising it, so that its hold repair pads the inputs for shift as well. Sign-off times each mode with
its own constraints. A trial with the mux at the link pad and its test input tapped deep in the core tree missed shift hold by
1.33 ns on these inputs (R10).

8.2 Panel and SPI
-----------------

Panel outputs have 60 ns output delay against ``pnl_clk``, which leaves 141.18 - 60 - 4.235 = 76.9 ns. SPI ports have 45 ns each
way against ``spi_sclk``. ``spi_miso`` is launched on the rising edge and sampled by the master on the next rising edge, which
leaves 100 - 45 - 3 = 52 ns. Launching it on the falling edge would leave 2 ns for pad, tree and flop, which is too little.

8.3 Core
--------

Core clock skew is held to 0.6 ns by the specification, SRAM clock pins included. Register stages are planned for about 7 ns of
logic at the slow corner. Placed timing at the slow corner with scan flops, 5% OCV and uncertainty is held within 5% of each
period before routing.

9 Engineering Changes
=====================

Release 1.1 prepares the base layers for a later change in metal and via alone. It adds a revision register whose metal field is
set by tie cells, and a fabric of spare cells from which a small fix can be built. Everything in this section is placed in the
base layers, so that such a change touches only Metal1 to TopMetal2 and their vias.

9.1 Revision register
---------------------

REVISION (Bainbridge-TCON Interface Specification, section 6.1) holds a base-layer revision in bits [7:4] and a metal revision in
bits [3:0]. The base-layer revision is 1 for release 1.1 and is set in the RTL, since it changes only with a new set of base
masks. Each metal revision bit is wired in the layout to one of a pair of tie cells, a ``sg13g2_tiehi`` and a ``sg13g2_tielo``
that stand side by side in one row. The four pairs are placed next to the register file's cells. The metal revision is 0 in
release 1.1, so every bit is wired to its tie-low cell and every tie-high cell has an open output.

A metal-only change that needs a new revision moves the bit's connection from one tie cell of the pair to the other, which changes
only wires and vias within a few micrometres. Software reads REVISION to tell one mask set from the next. ID stays 0x7C0D for
every revision. The pair cells are named ``u_core.u_reg_file.u_metal_bitN.u_tie_high`` and ``u_tie_low`` (N from 0 to 3). They are
kept through synthesis, placement and every repair step, and are neither merged nor buffered.

The register costs eight tie cells (58 um2) and a few gates of read multiplexer, with no effect on timing, because its content is
constant.

9.2 Spare cells
---------------

The spare fabric consists of groups of 20 cells, listed below. Each group can build a small fix on its own. The mix follows the
fixes most often needed after tape-out, which are an inverted or gated enable, a changed condition in a state machine, a
comparison bit, a new select, a register for a missing pipeline stage or state bit, a repeater for a net that must cross a bank,
and a constant.

.. table:: Spare group

   ====================  =====  ==========  ===============================================
   Cell                  Count  Area (um2)  Use
   ====================  =====  ==========  ===============================================
   ``sg13g2_inv_2``      2      14.5        inversion, small repeater
   ``sg13g2_nand2_1``    2      14.5        gating, AND with an inverter
   ``sg13g2_nor2_1``     2      14.5        gating, OR with an inverter
   ``sg13g2_a21oi_1``    1      9.1         enable or set term in a condition
   ``sg13g2_o21ai_1``    1      9.1         enable or clear term in a condition
   ``sg13g2_xor2_1``     1      14.5        comparison, parity, conditional inversion
   ``sg13g2_mux2_1``     1      18.1        select
   ``sg13g2_buf_8``      1      23.6        repeater for a net across a bank (785 um)
   ``sg13g2_dfrbp_1``    2      105.2       register with asynchronous reset
   ``sg13g2_tiehi``      1      7.3         constant 1 for a fix
   ``sg13g2_tielo``      5      36.3        one constant 0 for a fix, four tying the inputs
   ``sg13g2_antennanp``  1      5.4         antenna diode for a long new wire
   Total                 20     272
   ====================  =====  ==========  ===============================================

Every input of a spare cell is tied through one of the group's four input tie-low cells, at most eight inputs each, as the kit's
fanout limit requires. The outputs are left open. The spare flip-flops take ``D`` and ``RESET_B`` from a tie-low cell, so they
stay in reset. Their clock pins are sinks of the tree of their region's clock, ``link_clk`` in the link group and ``core_clk``
everywhere else. A flop taken into a fix is then already balanced on its tree and needs no new clock wire, which matters because a
leaf of the tree drives up to eight sinks, the kit's fanout limit, and has no room for a ninth. No register of the netlist is left
without a clock for timing. The diode's pin is left open. The spare flip-flops are plain flip-flops outside the scan chains,
because an unused spare has no testable fault and a chain through it would have to be stitched again in every fix that uses it.
The spare cells are kept from every optimization. They draw leakage and, for the flip-flops, clock pin power only.

The spare cells are created by a flow step after global placement, before detailed placement and the clock trees. Groups are
shared out among the standard-cell regions in proportion to the logic cells that each holds, with at least one each. The regions
are the north rows (SPI, registers, dimming and BIST), the codec channel between the bank rows, the south rows (panel, overdrive
and line buffer) and the link group at the west core edge. Twenty-two groups are shared out this way, placed at the centres of the
region's logic by k-means. The link group's cells are counted where the clock tree stage places them, in front of their pads. The
corridors between the banks hold no logic at global placement, since a soft blockage keeps it out, and later only the repair
buffers of the buses that cross the bank rows. Each of the four corridors gets one group at its middle.

The share alone leaves the north and south rows, which are about 625 um deep and 2.8 mm wide, with cells far from any group, so
the flow then adds a group at the farthest logic cell until every logic cell lies within 500 um of a group's centre, measured as
the Manhattan distance. It also adds groups until every point of the rows lies within 580 um, for the cells that the clock trees
and repair add later, such as hold chains at the pads. In the final layout, no logic cell lies more than 600 um from the nearest
group's centre. A repeater of the group bridges such a distance on Metal3 to Metal5. The flow reports the worst distance and
writes the spare-cell file (instance, cell, group, region, place, used_by) that the hand-off delivers. Spare instances are named
``spare_gNN_...`` after their group. The ``used_by`` column is empty for a free cell and names the release for a cell that a
metal-only change has taken (``release_1_2``), so that the next change starts from the cells still free.

The fabric costs about 37 groups, 740 cells and 10,100 um2, some 2.3% of the standard cells and 1.4% of their area. It is not
counted in the synthesized size.

9.3 Metal-only change
---------------------

A fix is built from the groups nearest to the logic it changes. The spare inputs are moved from their tie nets to the fix's
nets, the spare outputs are joined to the fix's loads, and the REVISION metal field is raised by moving one bit's connection to
its other tie cell. Only wires and vias change. The change is a script on the signed-off database that locks every instance and
runs no placement, resizing, buffering or diode insertion, because each of these would change the base layers. It routes the
changed nets incrementally, and a new wire that breaks an antenna rule is fixed by a jump to a higher metal or by the group's
spare diode. The RTL and testbench side of the change, the new metal revision included, is a patch that the build applies to a
copy, as for any change after release. The new netlist is then signed off like the base, with the base layers frozen.

9.4 Release 1.2
---------------

Release 1.2 makes the polarity of the panel's sync and enable outputs programmable, as a metal-only change on the base layers of
release 1.1 by the procedure of section 9.3. CONTROL gains HS_INVERT, VS_INVERT and DE_INVERT in bits 2 to 4 (Bainbridge-TCON
Interface Specification, sections 4.1 and 6.1). Each bit is a register on ``core_clk`` in the register file's reset, loaded from
write data bits 4 to 2 by every CONTROL write and read back in the same bits. Each panel output register of ``pnl_hs``,
``pnl_vs`` and ``pnl_de`` loads its launch register's value XOR the bit, so a pin still changes only at a rising edge of
``pnl_clk``. REVISION bit 0 moves from ``u_core.u_reg_file.u_metal_bit0.u_tie_low`` to ``u_tie_high``, so REVISION reads 0x0011.
Bits 1 to 3 stay on their tie-low cells.

The registers, their hold logic and their read-back gates take groups 18 and 17, which lie 208 and 429 um from the register
file's revision tie pairs and are the two nearest to it. Each XOR gate takes the group nearest to its launch register that has
not given its XOR already. The change takes the 16 spare cells below, with their places in the layout of run R23. Each of them
carries ``release_1_2`` in the ``used_by`` column of the spare-cell file, and no spare diode was used.

.. table:: Spare cells of release 1.2

   =====================  ==================  =====  =======  ==================  ======================
   Instance               Cell                Group  Region   Place (um)          Function
   =====================  ==================  =====  =======  ==================  ======================
   ``spare_g18_dfrbp_0``  ``sg13g2_dfrbp_1``  18     channel  2926.56, 1746.36    HS_INVERT register
   ``spare_g18_dfrbp_1``  ``sg13g2_dfrbp_1``  18     channel  2914.08, 1753.92    VS_INVERT register
   ``spare_g17_dfrbp_0``  ``sg13g2_dfrbp_1``  17     channel  2695.68, 1757.70    DE_INVERT register
   ``spare_g18_nand2_0``  ``sg13g2_nand2_1``  18     channel  2919.36, 1742.58    HS hold logic
   ``spare_g18_o21ai_0``  ``sg13g2_o21ai_1``  18     channel  2929.44, 1742.58    HS hold logic
   ``spare_g18_mux2_0``   ``sg13g2_mux2_1``   18     channel  2909.76, 1750.14    VS hold logic
   ``spare_g17_nand2_0``  ``sg13g2_nand2_1``  17     channel  2689.44, 1753.92    DE hold logic
   ``spare_g17_o21ai_0``  ``sg13g2_o21ai_1``  17     channel  2700.48, 1753.92    DE hold logic
   ``spare_g18_inv_0``    ``sg13g2_inv_2``    18     channel  2914.08, 1746.36    HS read-back
   ``spare_g18_a21oi_0``  ``sg13g2_a21oi_1``  18     channel  2927.04, 1742.58    HS read-back
   ``spare_g17_mux2_0``   ``sg13g2_mux2_1``   17     channel  2680.80, 1757.70    VS read-back
   ``spare_g17_a21oi_0``  ``sg13g2_a21oi_1``  17     channel  2698.08, 1753.92    DE read-back
   ``spare_g17_inv_0``    ``sg13g2_inv_2``    17     channel  2683.68, 1753.92    DE read-back
   ``spare_g33_xor2_0``   ``sg13g2_xor2_1``   33     south    2740.80, 850.50     HS polarity
   ``spare_g20_xor2_0``   ``sg13g2_xor2_1``   20     channel  3149.28, 963.90     VS polarity
   ``spare_g32_xor2_0``   ``sg13g2_xor2_1``   32     south    2325.12, 869.40     DE polarity
   =====================  ==================  =====  =======  ==================  ======================

The XOR gates lie 144, 355 and 546 um from the launch registers of ``pnl_hs``, ``pnl_vs`` and ``pnl_de``. Each register's
output net is routed over 1.42, 1.03 and 1.39 mm to its read-back gate, hold logic and XOR gate (R23), which makes these the
longest new nets. Each register keeps its clock pin on the core clock tree, and its ``RESET_B`` moves from the group's
tie-low net to the register file's reset net ``net10965``, about 110 um away. Its ``D`` comes from the hold logic, which gives
the write data while the CONTROL write strobe is high and the register's own output otherwise. The fix joins the existing nets of
release 1.1's netlist listed below, where bit k is 2, 3 or 4.

.. table:: Existing nets that the fix joins

   ========================================================  ==========================================================
   Net                                                       Use in the fix
   ========================================================  ==========================================================
   CONTROL write strobe (``u_reg_file._0751_``)              select of the hold logic
   ``cmd_wdata[4:2]`` register outputs                       data of the hold logic
   CONTROL address decode (``u_reg_file._0212_``)            select of the read-back gates
   read value bit k at the ``ack_rdata[k]`` capture          cut at the capture gate's ``A1`` input, through the
                                                             read-back gate
   ``u_panel.launch_hs``, ``launch_vs``, ``launch_de``       cut at the first delay cell, through the XOR gate
   ``reg_rst_n`` net of the register file (``net10965``)     ``RESET_B`` of the three registers
   REVISION bit 0                                            moved to its tie-high cell
   ========================================================  ==========================================================

The write strobe is the true one, the AND of the register file's write strobe and the CONTROL address, so a COMMAND write (and
with it the bist_start that clears od_enable) never loads the polarity bits. Its complement is not used.

The XOR gate stands between each launch register and the first of the three ``sg13g2_dlygate4sd3_1`` delay cells that the
flow's hold repair placed in front of the panel output register. Only the branch to the delay cell moves, and the launch
register's other loads stay on their net. The old path and the new path from the polarity register then both pass through the
delay cells, so the hold margin at the fast corner is kept with no new delay cell, which a metal-only change could not add.

The read-back replaces the ``A1`` input of the gate that captures each ``ack_rdata`` bit. The new input is the read value bit
ORed with the polarity bit while the address is CONTROL, in the polarity that the capture gate takes (inverted for bits 2 and 3,
true for bit 4). The read value of CONTROL is 0 in bits 4 to 2 in release 1.1, so the OR returns the polarity bit. The read path
gains two gates for bits 2 and 4 (a21oi and inverter) and one for bit 3 (mux2).

Every new path was timed on the changed layout in run R23, in the ``func``, ``shift`` and ``bist`` modes at each corner with the
change's extracted parasitics. The table gives the ``func`` mode, because ``shift`` and ``bist`` give the same slack or more.
Setup is at the slow corner and hold at the fast corner. A capture row gives the worst path into that register, old or new, with
its slack in sign-off run R18 of release 1.1 beside it.

.. table:: Measured timing of release 1.2 (R23)

   ==============================================  ==========  =========  ================  ===============
   Path                                            Setup (ns)  Hold (ns)  Setup, R18 (ns)   Hold, R18 (ns)
   ==============================================  ==========  =========  ================  ===============
   write data and strobe to HS_INVERT              +5.363      +0.105
   write data and strobe to VS_INVERT              +5.304      +0.297
   write data and strobe to DE_INVERT              +5.120      +0.107
   HS_INVERT to ``ack_rdata[2]`` capture           +8.981      +0.568
   VS_INVERT to ``ack_rdata[3]`` capture           +9.726      +0.440
   DE_INVERT to ``ack_rdata[4]`` capture           +9.080      +0.474
   HS_INVERT to ``pnl_hs`` output register         +4.479      +0.602
   VS_INVERT to ``pnl_vs`` output register         +4.943      +0.444
   DE_INVERT to ``pnl_de`` output register         +4.332      +0.603
   ``ack_rdata[2]`` capture                        +3.321      +0.278     +4.177            +0.278
   ``ack_rdata[3]`` capture                        +3.055      +0.295     +3.974            +0.297
   ``ack_rdata[4]`` capture                        +2.425      +0.285     +3.515            +0.287
   ``pnl_hs`` output register                      +4.479      +0.432     +6.343            +0.276
   ``pnl_vs`` output register                      +4.943      +0.412     +6.517            +0.196
   ``pnl_de`` output register                      +4.332      +0.581     +6.329            +0.286
   whole design, sign-off parasitics               +0.386      +0.105     +0.386            +0.108
   ==============================================  ==========  =========  ================  ===============

The read path lost 0.86 to 1.09 ns of setup, mostly in the new gates and the detour to their group. The panel path lost 1.57 to
2.00 ns, most of it in the launch net's detour to the XOR gate and the gate itself, while its hold slack rose by 0.16 to 0.30 ns
because the XOR gate stands ahead of the delay cells. The worst new path is the hold of the write path into HS_INVERT at
+0.105 ns, where write data reaches a register on another leaf of the core tree. Every figure meets the change's targets of
+0.33 ns setup and +0.05 ns hold, and the whole design keeps its worst setup slack of release 1.1.

At global routing the router found two antenna violations on the changed nets and mended both by a jump to a higher layer, one
jumper on each net. No spare diode was needed, and sign-off's antenna check passes on every net of the changed layout (R23).
Sign-off's electrical check passes on it too, with no slew, capacitance or fanout violation on the long register nets. The kit's
complete deck on the changed GDS is run R25.

A layer-by-layer comparison of the GDS of releases 1.1 and 1.2 (R23) shows that the change alters Metal1 to Metal5 and Via1 to
Via4, in drawing and in metal fill. Activ, GatPoly and every other base layer are those of release 1.1, and so are TopMetal1,
TopMetal2, TopVia1 and TopVia2. Release 1.2 therefore needs new masks for those nine layers alone.

The three registers stay outside the scan chains like every spare flip-flop (section 5.1), which leaves their logic to the
functional test (Bainbridge-TCON Interface Specification, section 4.2).

10 Release 2.0
==============

Release 2.0 is a compact derivative of release 1.2 on new base masks. It has release 1.2's function, with REVISION raised to
0x0020 (base-layer revision 2, metal revision 0) and ID still 0x7C0D. It is synthesized from the RTL of release 1.2 with the
revision change, rather than built from spare cells, and laid out in the smallest square outline that 70% starting utilization
allows. Releases 1.0 to 1.2 keep their own outline, a die of 3,517 x 3,517 um, and the floorplan of section 6 (Floorplan).

Because the polarity logic of release 1.2 is synthesized here, its three registers are ordinary scan flops, unlike the spare
flip-flops that carry them in release 1.2 (section 9.4). The eight scan chains hold 769 to 778 flops each, from ``link_data[n]``
to the scan output mux of ``pnl_data[n]``, with 10 lockup latches. The pad order, the power grid, the clock trunks and the spare
step are those of release 1.1, with release 1.1's placement density of 0.60 and routability-driven placement. The same stage
scripts build every release, and the derivative's settings (``flow/config_2_0.mk``) place the macros in columns, put the link
tree first in the scan chains, move spare groups out of the macro keep-outs, bound the clock taps, match the link tree ahead of
the core tree and repair the scan shift mode in the ECO stage.

The derivative is held to the limits of the specification and to goals of its own, which are tighter. Slack is taken in every
mode at the slow and fast corners, and the drop at the heavier of the two workloads of section 7 (Power). The port budgets of
section 8 (Timing Budgets) and the clock uncertainties of section 3.1 apply unchanged. The goals are those of release 2.0's
sign-off configuration, and the aims are the project's own. The targets are listed below.

.. table:: Targets of release 2.0

   ==============================================  ======================  =====
   Target                                          Value                   Kind
   ==============================================  ======================  =====
   setup slack                                     0 ns at least           limit
   hold slack                                      0 ns at least           limit
   core clock skew                                 0.6 ns at most          limit
   link clock insertion delay                      3.5 ns at most          limit
   link FIFO output to line buffer                 10 cycles at most       limit
   static drop per rail                            1.6% at most            limit
   DRC and LVS                                     clean, with no waiver   limit
   die area                                        9,922,500 um2 at most   goal
   setup slack                                     +0.30 ns at least       goal
   hold slack                                      +0.05 ns at least       goal
   static drop per rail                            1.2% at most            goal
   core clock skew                                 0.5 ns at most          aim
   link clock insertion delay                      3.0 ns at most          aim
   spare group distance of the worst logic cell    600 um at most          aim
   router violations                               0                       aim
   ==============================================  ======================  =====

10.1 Outline
------------

The outline is sized from the derivative's first synthesis, with starting utilization counted as in section 6. At 70%, the
547,406 um2 of standard cells and 3,603,779 um2 of macros need a core of 5,930,264 um2. The core's lower-left corner is at
(356.16, 359.10) um, where release 1.1's is, inside a pad ring of the same depth. The ring takes 356 um on each side, made up of
the seal ring offset (70 um), the bond pad (70 um), the I/O cell (180 um) and the space to the core (36 um).

The core is built from whole sites of 0.48 um and whole rows of 3.78 um, and the higher of its upper and right edges, plus the
ring, sets the side of the die. The site and row counts are therefore chosen together to keep that edge low. Rounding each side
up on its own gives 5,074 sites by 645 rows and a die of 3,154 um, the outline on which the floorplan trials ran (section 10.10).
A core of 5,076 sites by 644 rows holds the area too, at 69.99%, and its upper edge at 2,793.42 um gives a die of 3,150 um. This
is the smallest square die, because at 3,149 um the core has room for 643 rows at most, and no site count that fits beside them
gives the area. The floorplan check in CI holds the placed layout to 70%. The figures are listed below.

.. table:: Outline of release 2.0

   ==========================================  =====================  =====================
   Quantity                                    Release 2.0            Releases 1.0 to 1.2
   ==========================================  =====================  =====================
   standard cells, first synthesis             32,375
   standard-cell area (um2)                    547,406
   macro area (um2)                            3,603,779
   starting utilization                        70%                    53%
   core area needed (um2)                      5,930,264
   core (sites x rows)                         5,076 x 644
   core (um)                                   2,436.48 x 2,434.32
   utilization of that core                    69.99%
   pad ring depth (um)                         356                    356
   die (um)                                    3,150 x 3,150          3,517 x 3,517
   die area (um2)                              9,922,500              12,369,289
   ==========================================  =====================  =====================

The die area is 19.8% less than that of releases 1.0 to 1.2. Each side of the ring has 3,150 - 2 x (70 + 70 + 180) = 2,510 um
between its corner cells. The east side holds the most pads, 26 of 80 um, which take 2,080 um, and the gaps on every side are
filled with I/O filler cells as in release 1.1.

10.2 Pad ring
-------------

The pad ring keeps the pad order of release 1.1 and is built by the same pad step unchanged. The order already meets the rules of
sections 6 and 7 and the function is the same, so only the positions along each side move with the shorter die. The pads of each
side are listed below in order.

.. table:: Pad order of release 2.0

   =====  ==========  =====  =========================================================================================
   Side   Order from  Pads   Pads in order
   =====  ==========  =====  =========================================================================================
   west   south       25     IOVSS, VSS, ``link_rclk``, ``link_credit``, ``link_ctrl``, ``link_valid``,
                             ``link_data[0]`` to ``[5]``, ``link_clk``, ``link_data[6]`` to ``[15]``, VDD, IOVDD
   north  west        12     IOVDD, VDD, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``core_clk``,
                             ``rst_n``, ``test_mode``, ``scan_en``, VSS, IOVSS
   east   south       26     ``pnl_data[8]`` to ``[15]``, VDD, VSS, ``pnl_data[16]`` to ``[23]``, ``pnl_de``,
                             ``pnl_hs``, ``pnl_vs``, ``pnl_clk``, IOVSS, IOVDD, VSS, VDD
   south  west        12     VDD, VSS, IOVDD, IOVSS, ``pnl_data[0]`` to ``[7]``
   =====  ==========  =====  =========================================================================================

The link pads are on the west edge with ``link_clk`` at the centre of the group, and the panel bus is on the east edge and
continues onto the south. The SPI, oscillator, reset and test pads are on the north edge. Core supply enters at five VDD and five
VSS pads, one pair on the west, north and south edges and two pairs on the east edge. With 57 signal pads, 10 core supply pads and
8 I/O supply pads, the ring holds 75 pads.

10.3 Macro arrangement
----------------------

The six banks stand in two columns of three against the east core edge, and a logic column 787 um wide takes the west part of the
core. Every macro keeps a 20 um halo in which rows are cut. The corridor between the bank columns is 40.16 um, a setting of
40.48 um snapped to the site grid, so that it is no narrower than the two halos. It is kept that narrow because rows in a wider
corridor are filled with logic by placement (t7 in section 10.10).

From south to north the core holds the south band, the three bank rows with the codec channel between rows 1 and 2, and the north
band. The bank rows are arranged so that their pin edges face routing space:

* Row 0 (banks 0 and 1) keeps the kit's orientation with pins down and faces the south band, which is 151.20 um (40 rows) deep
  between the core's lower edge and the row.
* Row 1 (banks 2 and 3) is mirrored with pins up and stands back to back with row 0, on the first row at least two halos above
  it, which leaves a gap of 42.36 um.
* Row 2 (banks 4 and 5) keeps the kit's orientation with pins down and faces row 1 across the codec channel, on the last row that
  keeps the channel within its setting of 300 um. The channel is 299.40 um.

The north band lies between the core's upper edge and both the bank rows and the column's macros, with a setting of 60 um. Row
2's upper edge is 61.26 um below the core's upper edge, and the column's stack starts 60 um below it, so about 40 um of rows
remain beyond the halos over the whole core width. These rows stand in front of every north pad. The root of the core clock trunk
stands there in front of the ``core_clk`` pad (section 10.6), and the logic behind the SPI, reset and test pads has rows in front
of them.

The logic column holds the link logic in front of the west pads. Its smaller macros stand against the column's east edge, two
halos (40 um) west of the banks, with their right edges at about x = 1,142.9 um on the site grid. They are stacked from the north
band down, all with pins down, and each stands at least 80 um above the next, so that each pin edge faces rows of its own. The
column's south part, from the core's lower edge to about y = 1,205 um, holds no macro, so the south band's bank buses turn north
there in open rows.

The macros are placed as listed below. A bank's x is its left edge, and the column's macros stand with their right edges at the
column edge. The y is each macro's lower edge.

.. table:: Macro places of release 2.0

   ====================  ========================  ===========  ===============
   Macro                 x (um)                    y (um)       Orientation
   ====================  ========================  ===========  ===============
   banks 0 and 1         1,183.20 and 2,007.84     510.30       R0, pins down
   banks 2 and 3         1,183.20 and 2,007.84     1,179.36     MX, pins up
   banks 4 and 5         1,183.20 and 2,007.84     2,105.46     R0, pins down
   histogram             column edge               2,509.92     R0, pins down
   line buffer           column edge               2,041.20     R0, pins down
   overdrive table 2     column edge               1,769.04     R0, pins down
   overdrive table 1     column edge               1,496.88     R0, pins down
   overdrive table 0     column edge               1,224.72     R0, pins down
   ====================  ========================  ===========  ===============

The places follow the data flow. Link intake, the FIFO and unpacking sit in the column's west part and at the west end of the
codec channel, in front of the link pads. The encoder writes each bank over its 64-bit bus through the codec channel or the south
band, and the two decoders read the banks back for overdrive, whose tables stand in the column. Overdrive writes the line buffer,
also in the column, and the panel output registers drive the panel pads on the east and south edges. The panel outputs cross the
banks on Metal5. They run on the 7.08 MHz panel clock, whose 60 ns output delay leaves 76.9 ns (section 8.2), so the length of
that way does not limit them. The histogram heads the column's stack, just below the north band.

10.4 Channel widths
-------------------

Each bank has 350 signal nets at its pins, counted in run R29, all on its pin edge. The buses run east-west on Metal3 and Metal5
from the pin edges to the logic column, at a track pitch of 0.42 um. Metal2 and Metal4 run north-south at 0.48 um and give the pin
access. Global routing may use half of Metal3's tracks and 85% of Metal5's, and leaves the rest to the detailed router.

Three bank rows take 1,880.10 um of the core's 2,434.32 um height. The codec channel keeps release 1.1's width of 300 um, which
whole rows make 299.40 um. Four banks face it over 1,609.12 um, from the west edge of banks 2 and 4 to the east edge of banks 3
and 5, which gives 0.87 nets for each micrometre of channel. Release 1.1's channel carried all 2,100 nets over 2,799 um, 0.75
nets for each micrometre, so the channel of release 2.0 is about 16% denser. The south band of 151.20 um serves the two banks of
row 0 with about as many nets for each track as the channel. The widths and their tracks are given below.

.. table:: Channels of release 2.0

   ============  ==========  ============  ========  ====================  =======================
   Channel       Width (um)  Banks facing  Nets      Tracks per layer      Tracks for global route
   ============  ==========  ============  ========  ====================  =======================
   codec         299.40      4             1,400     712                   961
   south band    151.20      2             700       360                   486
   ============  ==========  ============  ========  ====================  =======================

Each channel has fewer tracks for global routing than nets. A net takes a track only between its pin and the place where it
turns or ends, and the read data end at the capture registers along the pin edge (section 4), so each track serves more than one
net along the channel. Global routing of the chosen floorplan (v1 in section 10.10) left 120 tracks of overflow on 65 gcell edges,
the tightest at 103% of what detailed routing can fill and 0.0% of the die above it. The detailed router cleared it with no
violation (R30), which shows that the widths suffice.

10.5 Power grid
---------------

The grid is that of release 1.1, built by the same step (section 7). A core ring 10 um wide on TopMetal1 and TopMetal2, with
3 um spacing and 4 um off the core, is joined to every supply pad's rail. TopMetal1 straps run north-south and TopMetal2 straps
east-west, 2.2 um wide at a pitch of 75.6 um over the whole core, macros included. Standard cells use Metal1 followpins, and
Metal5 straps cross each SRAM's Metal4 supply pins. Release 1.1's TopMetal2 straps start 13.6 um from the core's lower edge,
which on the derivative's core height put the last one 4.4 um from the ring, under the kit's 5 um beside wide TopMetal2; the
derivative's start at 11.0 um, 7.0 um from the ring (R31).

The derivative's rows cover 2.3 mm2 of its 9.9 mm2 die, and the cells' own GatPoly is 12.7% of the die against the kit's global
minimum of 15%. Its GDS step therefore puts two GatPoly fill bars across each Activ fill square, which brings GatPoly to 17.2%,
and keeps its metal fill at the kit's 0.42 um from wires, with bars between Metal2 wires, so that the link logic's dense corner
holds 27.1% Metal2 against the local minimum of 25% (R31).

Release 1.1 signed off 0.84% per rail at BIST, the heavier workload, which drew 105.04 mW in all and 97.9 mW without the pads
(R18). In a mesh fed at its edge with a uniform current density J = P / A, the drop grows as J L^2, which for a square core of
side L is the power P. The straps' part of the drop therefore depends on the power and not on the die size. The Metal1 rails and
via stacks between the TopMetal1 straps carry the standard cells' current, and their part grows with the cells' current density.
The derivative has the same cells on a smaller area outside the macros, so that part rises, and release 1.1's figure does not
predict release 2.0's. The derivative's drop per rail at the heavier workload is taken from its sign-off run (R31) and held to
the goal of 1.2% and the specification's limit of 1.6%.

Run R29 estimated the drop of each trial at one uniform activity, which ranks floorplans but does not predict the signed-off
figure. The chosen floorplan (t10) gave 1.10% on VDD and 1.09% on VSS, and release 1.1's arrangement (t1) 1.06% on each rail.

10.6 Clock trunks
-----------------

The clock trunks are built by release 1.1's trunk step (section 3.2, Clock Trees), with each tap bounded in size. The root of
the ``core_clk`` trunk stands in the north band in front of the ``core_clk`` pad, at (1,672.8, 2,782.1) um, where the pad spans
x = 1,633 to 1,713 um. The sinks, about 5,000, are clustered by release 1.1's k-means into 33 clusters of about 150. A sink
farther than 450 um from its cluster's centre then leaves it, and such sinks are grouped within the same radius into taps of
their own, so that the trunk runs to 36 taps. Its ``sg13g2_buf_16`` nodes and repeaters stand at most 1,000 um apart on Metal4
and Metal5 at twice the spacing, and the tree builder builds only below the taps. Early taps are delayed at their root to within
0.04 ns of the latest, with 35 delay buffers.

The bound serves the spare flip-flops of the 60 um north band (section 10.8). Without it, k-means gave them to clusters 488 to
903 um away, the tree builder reached them through 14 to 18 stages, and four taps came out 1.65 to 2.06 ns deep below their
input against 0.34 to 0.59 ns for the rest. The balance then delayed every other tap to the deepest, with 156 delay buffers, and
the core tree's mean register arrival was 4.50 ns on the placement estimate against 2.85 ns with the bound (R38). The radius
lies between the 415 um that the ordinary clusters' sinks keep and the 488 um of the nearest lone spare flip-flop.

The ``link_clk`` trunk serves 10 taps for 1,244 sinks, two of them taps of their own for three link capture registers and two
scan lockup latches at the west core edge. The link clock mux stands at (397, 2,729) um, 1,271 um from each clock pad
(``link_clk`` on the west edge and ``core_clk`` on the north edge) by the flow's own measure, so that the scan clock reaches the
link registers in shift about when ``link_clk`` does in the functional mode (section 8.1). The 18 link capture registers, the
credit register and the returned clock gate stand at the west core edge in front of their pads.

Release 1.1 delays the link tree at its root until its mean register arrival equals the core tree's. The derivative's clock tree
script matches it up to 0.3 ns ahead of the core tree instead. In shift, the scan clock reaches ``link_rclk`` through the core
trunk's root, the link clock mux, the delay buffers of that match and the link tree. On the layout of R30, with unbounded taps
and the exact match, the setup of ``link_rclk`` in shift at the slow corner was +0.149 ns, under the derivative's goal of
+0.30 ns, and +0.483 ns with the 0.3 ns lead. The match can only delay the link tree: with bounded taps its own mean came out
0.004 ns behind the core tree's, so it gets no delay, and that setup is +1.811 ns (R39).

The core clock skew and the link clock insertion delay are measured on the routed layout by the clock tree check, with
sign-off's parasitics, against the aims of 0.5 ns and 3.0 ns and the specification's limits of 0.6 ns and 3.5 ns. Release 1.1
reached 0.484 ns and 2.709 ns. The derivative reached 0.269 ns and 2.074 ns, with a tap spread of 0.254 ns (R39); its first
layout, with unbounded taps, had reached 0.559 ns and 3.322 ns (R33).

Scan chains are stitched by placement tree by tree, and each chain starts on a link capture register. Release 1.1's stitching
orders the trees from west to east, which keeps the link tree first only while it is the westmost. Beside the logic column the SPI
and panel trees can lie west of it, so the derivative's placement puts the link tree first in the order
(``SCAN_LINK_TREE_FIRST``, section 10.10).

10.7 Shift mode repair
----------------------

Release 1.1's ECO stage repairs the functional mode alone, and covers the shift hold of the link inputs by lowering their minimum
delay (section 8.1). With the link tree ahead of the core tree, shift hold missed on two paths that this repair does not time, at
an SPI input and at a link-to-core synchronizer (R30). The derivative's ECO stage therefore reads the scan shift mode as a second
mode, at the slow and fast corners, so that its repair sees both modes. The shift mode is timed there with the tester's windows
of sign-off, which are an input delay of 1.0 to 10.0 ns and an output delay of 0 to 10.0 ns after the scan clock, given by
``constraints/tcon_shift_ports.sdc`` after ``constraints/tcon_shift.sdc`` (``ECO_SHIFT_SDC_FILES``).

The flow times the link ports with its own extraction of the pad nets, which differs from sign-off's. After the shift repair,
sign-off found the shift hold of ``link_data[3]`` at +0.043 ns, under the goal of +0.05 ns, while the same input kept 1.9 ns of
functional setup. The windows of the link ports are therefore split with 0.1 ns more hold than setup. Release 3.0 traces that
difference to the flow's extraction (R46) and drops the split (section 11.5). On the final layout
sign-off's worst setup slack is +0.324 ns, on ``link_credit`` in the functional mode at the slow corner, and its worst hold slack
is +0.107 ns, on ``link_data[2]`` in the shift mode at the slow corner (R30). On release 2.0's layout they are +0.337 ns on
``link_credit`` and +0.109 ns at the link reset synchronizer at the fast corner, and the shift mode's worst hold is +0.109 ns
(R39).

10.8 Spare fabric
-----------------

The spare fabric is that of section 9.2 (Spare cells), built by release 1.1's step. Sixteen groups are shared out among the
standard-cell regions by their logic cells, against 22 for release 1.1's larger core, and more are added by the reach rules of
section 9.2. The layout holds 27 groups of 20 cells, 540 cells in all with 54 flip-flops.

Release 1.1's step finds the corridors between the banks of a row by sorting them by x alone. Beside the logic column it pairs
the banks of one column, and so puts such a corridor group inside a bank or in the corridor between the bank columns, which holds
no rows. The derivative's spare step therefore (``SPARE_CLEAR_KEEPOUTS``) moves every group whose cells lie in a macro keep-out, whole, to the nearest
place clear of every keep-out before legalization, so that it legalizes as one block. The moves reach 346 um.

The spare step reports its worst logic cell 485.9 um from the nearest group's centre at placement, measured before those moves.
The spare check measures the distance again on the final layout from each group's placed cells, against the aim of 600 um (R31):
496.0 um at worst on release 2.0's layout (R39).

10.9 Revision tie pairs
-----------------------

The four revision tie pairs of section 9.1 stand in one row at the centre of the register file's cells and are fixed. Each metal
revision bit is wired to its tie-low cell, so release 2.0 reads metal revision 0, and a later metal-only change on its base can
raise it by moving a bit to its tie-high cell a few micrometres away (sections 9.1 and 9.3). The base-layer revision 2 is set in
the RTL, and REVISION reads 0x0020 (Bainbridge-TCON Interface Specification, section 6.1).

10.10 Floorplan choice
----------------------

Ten trials were each taken through placement, clock trees and global routing in run R29, on the first outline of 3,154 um
without a north band. The table gives the question that each answered, global routing's remaining overflow after its extra
iterations (tracks) and the decision taken.

.. table:: Floorplan trials (R29)

   =====  ===================================================  =========================================  ========  ==========
   Trial  Arrangement                                          Question                                   Overflow  Decision
   =====  ===================================================  =========================================  ========  ==========
   t1     banks 3 x 2 across the core as in release 1.1,       whether release 1.1's arrangement fits     38,770    rejected
          41 um corridors, no side strips                      the smaller core
   t2     2 x 3 beside a west logic column, top row facing     whether a logic column beside two bank     12,087    rejected
          a north band                                         columns routes
   t3     2 x 3, bottom row facing a south band, column        whether a south band routes better than    1,883     superseded
          macros from the south edge                           a north band                                         by t5
   t4     t3 with 60 um of rows between the column macros      whether rows beside the banks relieve      11,620    rejected
          and the banks                                        the corridor
   t5     t3 with the column macros stacked from the north     whether an open south part of the column   1,553     kept
          edge                                                 relieves it
   t6     t5 with a Metal2 share of 0.5                        whether more Metal2 for global routing     72        kept
                                                               clears the halo-only gaps
   t7     t5 with an 80 um corridor                            whether a wider corridor relieves it       14,032    rejected
   t8     mirror, rows 0 and 1 facing a low codec channel,     whether the mirror routes better           6,202     rejected
          row 2 facing a 218 um north band, column macros
          from the south edge
   t9     t3 with a Metal2 share of 0.5                        whether the Metal2 share alone mends t3    938       rejected
   t10    t6 with the link tree first in the chain order       whether the chain order clears the scan    119       chosen
                                                               fault of t5
   =====  ===================================================  =========================================  ========  ==========

Release 1.1's arrangement (t1) fills the smaller core's width with three banks, so the only vertical ways between the codec
channel and the north and south bands are the two 41 um corridors. Its overflow left 2.9% of the die above capacity, mostly on the
vertical layers Metal2 and Metal4, and its wire length at global routing was 5.19 m.

Two columns of three banks free a logic column in front of the link pads, in which the vertical routes cross open rows. With the
top row facing a north band (t2), the corridor beside that row overflowed. With the bottom row facing a south band (t3), 1,883
tracks remained on 732 edges in the corridor and the halo gap west of bank 0, because the line buffer and the tables blocked the
column's south part. Rows between the column macros and the banks (t4) and a wider corridor (t7) were filled with logic by
placement and raised the overflow. Stacking the column macros from the north edge (t5) opened the column's south part and left
1,553 tracks, 1,507 of them on Metal2 in the halo-only gaps beside the banks.

Those gaps hold no cell pins, so they need none of the Metal2 that release 1.1 leaves to the detailed router for pin access.
Global routing's Metal2 share, the part of Metal2 left to the detailed router, is therefore 0.5 rather than release 1.1's 0.65.
The same share brought t5 to 72 tracks (t6) but left t3 at 938 (t9), so the arrangement of t5 is kept.

In t5 the SPI and panel clock trees lay west of the link tree. Release 1.1's stitching (section 10.6) then passed a chain from a
link lockup latch into an SPI register, an unbounded crossing from ``link_clk`` to ``spi_sclk`` that timed at -3.2 ns in the
``func`` mode. The mirror t8 had the same fault. The derivative's placement step puts the link tree first in the chain order,
which clears it in t10.

Trial t10 is chosen because it keeps the arrangement and Metal2 share of t6, which gave the least overflow, and clears the scan
fault. The link logic stays in front of its pads, and every macro stays on the data flow of section 10.3. Its figures in run R29
are listed below, with setup at the slow corner and hold at the fast corner in the ``func`` mode, before route repair.

.. table:: Chosen floorplan (R29, t10)

   ==================================================  ==========================
   Figure                                              Value
   ==================================================  ==========================
   global routing overflow                             119 tracks on 63 edges
   tightest gcell edge                                 108% of capacity
   die area above capacity                             0.0%
   worst setup slack, at ``link_credit``               +0.395 ns
   setup slack of the link inputs                      +0.63 ns
   hold slack before repair                            -0.072 ns
   bank bus half-perimeter, mean and longest           90 um, 700 um
   wire length at global routing                       4.68 m
   static drop estimate, uniform activity              1.10% VDD, 1.09% VSS
   ==================================================  ==========================

The layout of t10 was then routed at 3,154 um, and the detailed router cleared its overflow with no violation (R30). After the
review of the plan (Bainbridge-TCON Design Review Findings, section 6), the outline became 3,150 um and gained the north band of
section 10.3. At 3,150 um without the north band, global routing had left 1,285 tracks. The height of the north band was taken
from the south band or the codec channel, and run R30 routed the variants below, each with the arrangement of t10 and a north band
of 60 um.

.. table:: South band and channel under the north band (R30)

   =======  ===============  ============  ==============================  ==============================================
   Variant  South band (um)  Channel (um)  Global overflow (tracks)        Decision
   =======  ===============  ============  ==============================  ==============================================
   v1       152              300           120 on 65 edges, tightest 103%  chosen, no router violation
   v2       192              260           2,359                           not taken, flow's ``pnl_clk`` setup -0.100 ns
   v3       172              280           844                             not taken
   =======  ===============  ============  ==============================  ==============================================

The band widths are the settings, which whole rows make 151.20 um and 299.40 um in v1. The final layout keeps v1's floorplan and
adds the clock tree and ECO changes of sections 10.6 and 10.7.

11 Release 3.0 Power Plan
=========================

Release 3.0 is release 2.0 with clock gating, on new base masks. It keeps release 2.0's outline, pad ring, macro places, register
map and behaviour at every port, cycle for cycle. REVISION reads 0x0030 (base-layer revision 3, metal revision 0), and ID stays
0x7C0D. The RTL change is a patch applied after release 2.0's patches, and the layout is built by the same stage scripts as
releases 1.1 to 2.0 with the settings of release 3.0.

11.1 Where the power goes
-------------------------

Release 2.0's power was measured by sign-off's power check on its signed-off layout in three workloads (R44): at-speed BIST, the
link workload in two whole line periods of sustained traffic, and self-refresh in two whole line periods of a store frame with the
link idle. The table gives the power of each group in mW. Core power is the total less the pads.

.. table:: Release 2.0 power by group (R44)

   ============  =======  ======  ============
   Group         BIST     Link    Self-refresh
   ============  =======  ======  ============
   macros        60.648   2.612   1.314
   registers     22.857   21.578  22.879
   clock tree    12.836   12.859  12.827
   other logic   0.395    0.547   0.092
   pads          7.161    10.487  9.827
   total         103.897  48.084  46.939
   core          96.736   37.597  37.112
   ============  =======  ======  ============

Outside BIST, the registers and the clock tree take 92% (link) and 96% (self-refresh) of the core power, and nearly all of it is
clock power: the registers draw about the same in self-refresh, when most units are idle, as under link traffic. The units that
do no useful work in a window still draw their full share. In the link window the encoder, the pixel path and overdrive work in
about 11% of the cycles and the decoders in 2% to 4%, and each FIFO entry is written in 0.2% of the link cycles. In self-refresh
only the store-frame decoder, the frame store reads and the panel work. The gates therefore go where registers are idle most of
the time, and at the level of the trunk's taps where the group is large enough, so that a closed gate also stops the tree below
it.

11.2 Clock gates
----------------

Every gate is the clock gate wrapper (``sg13g2_slgcp_1``), instantiated in the RTL. Synthesis keeps the instantiated gates and
infers none. Two kinds of group are gated. A group of kind a already holds its value in release 2.0's RTL under a condition, and
the gate opens whenever that condition loads it. A group of kind b loads every cycle in release 2.0. Its gate opens while the
unit has work in flight and stays open for a few drain cycles after, so that the gated registers reach exactly the values that
the ungated ones would hold, and then stops them. The gates are listed in the table below.

.. list-table:: Clock gates of release 3.0 (R48)
   :header-rows: 1
   :widths: 30 6 8 5 43 8

   * - Gate
     - Clock
     - Bits
     - Kind
     - Enable
     - In the tree
   * - ``u_link_fifo.g_entry[0..31].u_clock_gate``
     - link
     - 32 x 33
     - a
     - the entry's write (``wr_en`` and the write pointer)
     - sink
   * - ``u_frame_encoder.u_clock_gate``
     - core
     - 1,197
     - b
     - ``pix_valid``, a pass stage or ``enc_valid``, then 6 drain cycles
     - tap
   * - ``u_prev_decoder.u_clock_gate``
     - core
     - 311
     - b
     - a frame store read, a decode stage or ``dec_valid``, then 1 drain cycle
     - tap
   * - ``u_scan_decoder.u_clock_gate``
     - core
     - 305
     - b
     - as the previous-frame decoder
     - tap
   * - ``u_pixel_unpack.u_clock_gate``
     - core
     - 568
     - b
     - ``head_valid``, an entry or pixel in flight, or the unpack phase away from 0
     - tap
   * - ``u_overdrive.u_clock_gate``
     - core
     - 275
     - b
     - a pixel load or pixel in flight, a bypass change, a table write or BIST, then 3 drain cycles
     - tap
   * - ``u_dimming.u_clock_gate``
     - core
     - 108
     - b
     - a pixel load, a histogram stage, a readback or scan read, or BIST, then 5 drain cycles
     - tap
   * - ``u_frame_store.g_bank[0..5].u_bank.g_capture_gate.u_clock_gate``
     - core
     - 6 x 64
     - b
     - the cycle after the bank takes a read, BIST, or the first cycle after a core reset
     - tap

No SRAM clock pin, BIST stage register, synchronizer, configuration register, counter or control state machine is gated, and no
gated clock is gated again. The returned link clock keeps its own gate of release 1.1.

11.3 Enables
------------

Every enable is made in the gate's own clock domain from registers of the unit, through at most a few gates, and it reaches the
gate's enable pin within the same cycle. The gate's latch is transparent while the clock is low, so an enable must settle before
the rising edge at the gate, which is the gate's own tap input, about 0.5 ns ahead of the registers behind it. The enables are
timed as clock-gating checks in every mode and corner of sign-off, with two exceptions. ``bist_active`` is held by case analysis in
every mode, and ``scan_en`` too, so their edges into the enables and test enables are not timed. Both are static at the gates when
they change: ``bist_active`` rises six cycles before the first BIST read reaches a macro and falls three cycles after the last
read has reached its capture register, and ``scan_en`` changes only between shift and capture, with the scan clock stopped. The FIFO entry gates are enabled from link_rx's registered
write and the registered write pointer, so that the first word of a burst opens its entry in the cycle it is written.

A unit gate of kind b opens on the register that starts the unit's work, which is a register of the unit or of the unit before
it, and the work then keeps it open. The decoders open on the frame store's read valid, because both load the frame store's one
word register. The overdrive and dimming gates also open on a pixel load without a valid pixel, which occurs when the path is
cleared, and on ``bist_active``, because their units hold BIST stages of macros. Each drain counter resets to its full count, so
that registers without a reset settle after every core reset.

11.4 Test
---------

The test enable of every gate is ``scan_en``. Scan shift runs with ``test_mode`` and ``scan_en`` at 1, so every gate is open and
every gated register shifts. Capture with ``scan_en`` low sees the gates as the functional logic drives them. The gates are not
in the chains. The drain counters and the two new pixel-load and reset-drain registers add 12 flops, so the eight chains hold 771
to 779 flops against release 2.0's 769 to 778, with the same 10 lockup latches. The scan shift check flushes every chain of the
final netlist, and a planted fault, one gate tap's test enable tied low, must break a chain.

BIST runs at speed with all 11 macros at once, as in release 2.0. No macro clock pin or BIST stage register is gated, and the
units whose gated registers lie on a BIST path (overdrive, dimming, the frame store's capture registers) hold their gates open
while ``bist_active`` is 1. BIST start and abort therefore change no gated path.

11.5 Clock trees with gates
---------------------------

The trunk of section 10.6 takes each gate with at least 60 registers behind it as a group of its own. Its registers are split by
k-means into clusters of about 150, with the same bound of the tap radius, and each cluster gets a copy of the gate as its tap,
placed at the cluster's centre and fed by the trunk like a buffer tap. The original gate is removed, and the copies share its
enable and test enable nets. The trunk's balance then measures each tap from its input, which for a gated tap is the gate's clock
pin, to the registers, so the trunk is balanced to the gates' inputs, and a closed gate stops the whole tree below it. That holds the
unit gates (108 to 1,197 registers) and the frame store's capture gates (64 registers each along a bank's 784 um pin edge). Left
as sinks, the capture gates were placed by the logic that drives their enables, up to 1.5 mm from their registers, and the trees
below them came 0.8 to 1.5 ns deep, which would have set the skew near 1.75 ns (design review section 7, G1). The FIFO entry
gates, 33 registers each inside the FIFO, stay sinks of the link taps, and the tree builder builds a small tree below each; the
registers behind them come 0.3 to 0.4 ns later than their tap's other registers, which the link insertion delay carries. The test clock
muxes of section 3.2 are never tapped from a gated branch.

The tap radius bounds how far a sink may lie from its tap's centre. The skew aim of 0.5 ns is shared between the balance of the
tap middles, which rounds down to one delay step (0.12 ns) above the 0.04 ns aim, and the spread within a tap, which the tree
builder holds within its own target of 0.3 ns (``CTS_MAX_SKEW``) while every sink lies within two buffer distances (2 x 200 um)
and a leaf cluster's diameter (60 um) of the tap, 460 um. The radius is that distance, rounded down to 450 um. A sink beyond it
needs buffers that only it has, which is how the lone spare flip-flops of release 2.0's north band came 1.65 ns deep (R38).

The layout tool's extraction of the routed wires takes the technology's cut resistance, sign-off's corner scaling of capacitance
and no port nets, which brings its clock and link port figures within 0.02 ns of sign-off's (R46). The link ports' windows are
balanced on it, and release 2.0's split of 0.1 ns toward hold is dropped.

11.6 Cases
----------

The cases below are those in which gating most often fails. The table gives what the design does in each and the run that covers
it.

.. list-table:: Cases worked through
   :header-rows: 1
   :widths: 22 52 26

   * - Case
     - Behaviour
     - Covered by
   * - first word of a burst
     - link_rx's capture registers are not gated, and the entry's gate opens in the cycle of its write
     - bench:workload, the FIFO proof (R48)
   * - first pixel after a line start
     - the unpack gate opens on the FIFO's head valid, and each later unit on the valid of the one before, a cycle ahead of its first load
     - bench:workload, the gate assertions
   * - register write, table load or histogram readback as a gate opens
     - configuration registers are not gated; a table write holds the overdrive gate open, and a readback the dimming gate
     - bench:spi
   * - one domain's reset in mid-traffic
     - resets are asynchronous and reach gated registers with the gate closed; drain counters reset full, and the capture gates open in the first cycle after a core reset
     - bench:reset_link, reset_core, reset_pin
   * - credit return with the link idle
     - the grant counter and the credit logic are not gated
     - bench:self_refresh
   * - BIST start and abort
     - BIST paths are not gated, and ``bist_active`` holds the gates of overdrive, dimming and the capture registers open; a core reset is the only abort
     - bench:bist, abort
   * - scan shift and return to function
     - ``scan_en`` opens every gate; after shift each gate follows its enable, and a capture register keeps its shifted value until its bank is next read
     - scan check with its gate fault, sign-off shift mode

Each gate of kind b carries an assertion in the RTL, checked at every clock edge of every bench run: while the gate is closed,
every register behind it has a next value equal to its value. The FIFO entries, of kind a, are proved equal to release 2.0's FIFO
with the gates taken as enables (R48).

11.7 Expected saving
--------------------

A closed gate saves its registers' clock power and, for a gate at a tap, the tree below it, which is about 1.73 uW a register in
release 2.0 (8.63 mW of tree below the core taps for 5,002 registers, R44). The saving of each gate is that power, taken from
release 2.0's figures by register, times the share of cycles in which the gate is closed. The table gives the sum for each
workload.

.. table:: Expected core power of release 3.0

   ==============  ===================  ===========  ===================
   Workload        Release 2.0 (mW)     Saving (mW)  Release 3.0 (mW)
   ==============  ===================  ===========  ===================
   link            37.597               18.24        19.36 (51.5%)
   self-refresh    37.112               20.73        16.39 (44.2%)
   BIST            96.736               16.9         79.8 (82%)
   ==============  ===================  ===========  ===================

In BIST the gates that ``bist_active`` holds open (overdrive, dimming and the capture registers) save nothing, and the BIST
figure assumes that the other units' gates stay closed, because no pixel moves while BIST runs. The gated taps are about 0.15 ns
deeper than buffer taps, so the balance gives the other taps more delay buffers, and the gate copies add 28 cells to the tree.
Both are counted in the measured figures of section 11.9, not here.

11.8 Power goals
----------------

The goals come from R44's figures of release 2.0, measured by the same check on the same windows. Core power is sign-off's power
less its pads, which the goal computes from sign-off's own figures.

.. table:: Power goals of release 3.0

   ==============  ===================================  ==========================  ==================================
   Workload        Goal                                 Value                       Configuration
   ==============  ===================================  ==========================  ==================================
   BIST            power no higher than release 2.0's   103.897 mW at most          ``tcon_top_3_0.toml``
   link            core power 75% of release 2.0's      0.75 x 37.597 = 28.198 mW   ``tcon_top_3_0_link.toml``
   self-refresh    core power 50% of release 2.0's      0.50 x 37.112 = 18.556 mW   ``tcon_top_3_0_refresh.toml``
   ==============  ===================================  ==========================  ==================================

Release 3.0 also keeps release 2.0's goals: die area 9,922,500 um2 at most, setup slack +0.30 ns and hold slack +0.05 ns at least,
static drop 1.2% at most at BIST, and no DRC or router violation.

11.9 Measured power
-------------------

Release 3.0's power was measured by sign-off's power check in the windows of section 11.1, on the layout of run R50. The table
gives each workload's core power against release 2.0's and the goal.

.. table:: Core power of release 3.0 (R50)

   ==============  ================  ================  =================  ==========
   Workload        Release 2.0 (mW)  Release 3.0 (mW)  Share of 2.0 (%)   Goal (%)
   ==============  ================  ================  =================  ==========
   link            37.597            19.109            50.8               75
   self-refresh    37.112            15.779            42.5               50
   BIST            96.736            79.860            82.6               100
   ==============  ================  ================  =================  ==========

The measured figures lie within 0.6 mW of the estimates of section 11.7. The registers' power fell from 21.6 to 8.7 mW in the
link workload and from 22.9 to 7.6 mW in self-refresh, and the clock tree's from 12.9 to 7.2 and 6.7 mW, gate copies and the
extra delay buffers included. The pads draw exactly release 2.0's power in every window.

12 Release 4.0 Test Plan
========================

Release 4.0 is release 3.0 with the test logic that production scan test needs, on new base masks. It keeps release 3.0's
outline, pad ring, register map and behaviour at every port in ``func`` and ``bist``, cycle for cycle, with its clock gating.
REVISION reads 0x0040 (base-layer revision 4, metal revision 0), and ID stays 0x7C0D. The RTL change is two patches applied
after release 3.0's patches, and the layout is built by the same stage scripts as releases 1.1 to 3.0 with the settings of
release 4.0.

12.1 Test protocol
------------------

Production test applies memory BIST and two scan pattern sets through the pads. Scan shifts at 25 MHz through the eight chains,
from ``link_data[7:0]`` to ``pnl_data[7:0]``, with ``test_mode`` and ``scan_en`` at 1. A capture has ``scan_en`` at 0, every
register on ``core_clk`` through the clock muxes, every primary input held and the clock pads ``link_clk`` and ``spi_sclk`` held
low.

.. table:: Modes

   ===========  ======================================  ==================================================================
   Mode         Case analysis                           Use
   ===========  ======================================  ==================================================================
   ``func``     ``test_mode`` = 0, ``scan_en`` = 0      function
   ``bist``     ``test_mode`` = 0, ``scan_en`` = 0      memory BIST at 85 MHz, started over SPI
   ``shift``    ``test_mode`` = 1, ``scan_en`` = 1      scan load and unload at 25 MHz
   ``capture``  ``test_mode`` = 1, ``scan_en`` = 0      launch and capture pulses of ``core_clk`` at 11.765 ns
   ===========  ======================================  ==================================================================

The stuck-at set takes one capture pulse per pattern. The primary outputs are strobed after the load, before the pulse. A reset
pattern holds ``rst_n`` low through the pulse window instead, so that every register's reset pin is tested, and returns it high
one shift period before the unload. A chain pattern keeps ``scan_en`` at 1 through the pulse, which is one more shift, and tests
the scan data, scan enable and clock pins that a capture cannot see. The transition set is launch-on-capture: two ``core_clk``
pulses 11.765 ns apart after ``scan_en`` has been low for one shift period, with every input held and no output strobed. A
transition chain pattern keeps ``scan_en`` at 1 through both pulses, a shift at the capture period, which the ``capture``
constraints time because the scan data checks do not depend on ``scan_en``.

A test session starts at power-up with ``rst_n`` low for 1 us, ``test_mode`` at 1 and the clock pads low, and runs the stuck-at
set and then the transition set. It returns to function without a power cycle in this order:

1. ``core_clk`` stopped low, ``scan_en`` at 0.
2. ``rst_n`` low.
3. ``test_mode`` at 0.
4. ``spi_cs_n`` high and ``spi_sclk`` low.
5. ``rst_n`` high at least 100 ns later, and ``core_clk`` running at 85 MHz.
6. The BIST run over SPI with its readout (section 5.2).

``test_mode`` may fall only while ``rst_n`` is low. The BIST stage registers hold shifted values until the reset, and a BIST enable
released with a live access would break the macro's rule of no access in the cycle before or after its BIST enable changes.
``scan_en`` must be low before the reset ends, because it holds every macro enable off and opens every clock gate, the returned
link clock's among them.

12.2 Fault model and classes
----------------------------

Faults are the collapsed stuck-at faults on every pin of every standard cell of the final netlist, with the macro and pad pins
counted as boundary faults. Transition faults, slow to rise and slow to fall, sit on the same sites. Each fault is in one class.

.. table:: Fault classes

   ============  ======================================================================================================
   Class         Meaning
   ============  ======================================================================================================
   detected      a pattern of the set fails with the fault, by fault simulation
   untestable    proved: tied by the test-mode constants, blocked by them or by the netlist, or redundant by an
                 unsatisfiable test generation problem
   aborted       test generation gave up within its limit
   undetected    none of the above
   ============  ======================================================================================================

An undecided proof leaves the fault aborted. Test coverage is detected / (all - untestable) and fault coverage is detected / all,
for each model. The goals are 98.0% stuck-at and 90.0% transition test coverage, and both sets together with the BIST run within
200 ms on the tester.

12.3 Release 3.0 as it stands
-----------------------------

The generator of section 12.11 was run on release 3.0's final netlist as it stands (R56). The table gives the faults by class.

.. table:: Release 3.0 coverage (R56)

   ==========  =======  ========  ==========  =======  ==========  ========  ========
   Model       Faults   Detected  Untestable  Aborted  Undetected  Test (%)  Fault (%)
   ==========  =======  ========  ==========  =======  ==========  ========  ========
   stuck-at    205,833  180,590   9,487       0        15,756      91.98     87.74
   transition  226,946  147,608   44,538      26       34,774      80.92     65.04
   ==========  =======  ========  ==========  =======  ==========  ========  ========

Of the stuck-at faults not detected, 7,437 need a known value behind a synchronizer stage or a macro output, most of them on the
link FIFO's write side, and 8,319 reach no scan cell: the 4,686 macro input pins and the logic that feeds only macros or plain
flip-flops. The frame store has the lowest coverage (61%), then the panel (77%) and the link FIFO (82%). The transition faults
are weakest where the second pulse's clock gate enables and register writes follow from a synchronized value or a macro read.

12.4 Macros
-----------

In release 3.0 a capture pulse with a macro's enable set by the shifted state accesses the macro, and its read data, unknown on
the tester, reaches the read capture register at the pin edge. Release 4.0 removes the macros from capture.

* Every macro's functional enables and its BIST enable are held inactive while ``test_mode`` is 1, as the functional enable
  already is while ``scan_en`` is 1. No macro is accessed in shift or capture, and its content is left as it was.
* The six frame store banks keep their read capture registers at the pin edge with no logic added, because the bank read is the
  tightest path in the design (section 4). The capture gate's enable is held low while ``test_mode`` is 1, so in capture the
  64 registers keep their shifted value and act as control points for the bank select and decoder logic. Each bank gets an
  observe register of 16 scan flops behind a clock gate of its own, enabled by ``test_mode``, so that it takes no clock in
  ``func`` and ``bist``. Bit k of the register captures the XOR of every wrapper input whose index in the concatenation of the
  functional and BIST inputs is k modulo 16.
* The three overdrive tables, the dimming histogram and the line buffer read 1.6 to 2.6 ns faster than a bank (section 4), which
  leaves room for a multiplexer ahead of their capture registers. In test mode the registers take the XOR fold of the wrapper's
  inputs into the register's width in place of the macro's read data, so they stay free of unknowns and observe the inputs.

The macro pins themselves are blocked by the held enables and fall in the untestable class. The BIST run covers the BIST port
pins and the read data pins, since it writes and reads every macro through its BIST port. The functional enable, address, data
and mask pins (820 driven pin bits and 566 tied ones) are tested by neither, because the macro selects its BIST inputs while its
BIST enable is high. Their faults are reported on a line of their own, and the test coverage is also given with them counted as
not detected. The bank capture registers hold through both launch-on-capture pulses, so they launch no transition, and the bank
select and transport into the read word register get no at-speed test from scan. BIST compares the capture registers themselves
and does not cover that path either.

12.5 Other unknown sources
--------------------------

The synchronizer stages and the spare flip-flops are not scan flops (section 5.1), so in capture their state is unknown. On
release 3.0 the synchronized Gray pointers, error toggles and SPI handshake toggles leave the logic behind them unknown in
capture, which hides the faults of section 12.3 that need a known value there. In release 4.0 every two-stage synchronizer of a
data or handshake signal passes its input straight to its output while ``test_mode`` is 1, as the reset synchronizers already
do. In capture, with every register on ``core_clk``, the logic behind a synchronizer then sees its source register's shifted
value. The stages stay plain flip-flops, and their own pins are blocked by ``test_mode`` and untestable. The crossing check
judges each mode with its case analysis, so in ``func`` and ``bist`` the synchronizers keep their structure. The spare
flip-flops have their reset pins tied low, so they hold 0.

12.6 Resets
-----------

In test mode the core, FIFO and link resets are taken from ``rst_n`` through the bypass muxes of the reset synchronizers and the
link reset hold, and the SPI domain is reset by ``rst_n`` directly in every mode. The soft reset requests are masked in test mode.
Every asynchronous reset pin that the RTL uses is therefore driven from the pad in shift and capture. The 1,796 encoder and
decoder registers that have no reset in the RTL have their reset pins tied high. The tester holds ``rst_n`` high through shift
and transition capture. A reset pattern holds it low through its pulse window, which tests the reset pins from the pad to every
register that has one.

12.7 Clock gates
----------------

The test enable of each clock gate is ``scan_en``, so in capture each gate follows its functional enable, which the shifted state
drives. The pattern generator passes a pulse through a gate when the gate's enable and test enable before the pulse allow it, and
for launch-on-capture it takes the second pulse's enable from the state after the first. ``scan_en`` falls one shift period before
the launch pulse, which leaves the latch inside every gate half a period of ``core_clk`` low to take the functional enable ahead of
the launch edge. A test enable stuck low stops the shift through its gate and is found by the chain patterns. One stuck high is
found only by a capture in which the gate's functional enable is low and a register behind it would change. The path from the
``scan_en`` pad to the gates and scan flops is held constant by case analysis in both test modes, so it is timed in neither.
Its delay is about 4.6 ns at the slow corner before wiring, against the shift period of 40 ns.

12.8 Panel clock divider and clock muxes
----------------------------------------

The divider's phase counter and its output register are scan flops on ``core_clk``. The ``pnl_clk`` port is driven by the
divider register through its buffer in every mode, so in test mode it is a data output of a scan flop, strobed by the stuck-at
patterns. In test mode the panel output registers take ``core_clk`` through the panel clock mux, whose functional input is
blocked by ``test_mode`` and untestable. The same holds for the functional inputs of the link and SPI clock muxes and for the
synchronized reset inputs of the bypass muxes. The phase counter, its decode and the divider's next state are captured like
any other logic.

12.9 Chains and lockup latches
------------------------------

Scan is inserted in layout as for release 3.0: every register but the synchronizer stages and the spare flip-flops is a scan flop,
and the chains are stitched by placement, tree by tree, with each chain starting on a link capture register. The 96 observe flops
join the chains, which are cut to equal length again. A lockup latch is placed where a chain passes from one clock tree to
another. In test mode all trees hang on ``core_clk``, so the latches guard against the skew between trees in shift and play no
part in capture.

12.10 Crossings in capture
--------------------------

In capture the functional clock domains are one clock, so every path between them is a path of ``core_clk``: the FIFO entries into
the core's read side, the Gray pointers and toggles into their synchronizers (and, in release 4.0, through the bypass of
section 12.5), the SPI request and acknowledge words, and the panel's launch registers into the output registers. Release 3.0's layout was
timed in ``capture`` with sign-off's parasitics before the test logic was added. Every such path met at every corner with at
least 7.4 ns of setup slack at the slow corner and 0.31 ns of hold slack at the fast corner, because each clock mux's test input
is taken from the core tree at a matching arrival (section 3.2). The worst capture paths are the bank reads (+0.954 ns setup)
and a lockup latch (+0.121 ns hold), as in ``func``. The crossings are therefore captured at speed and no endpoint is masked.

The tester holds every primary input from the load to the unload and strobes no output in transition patterns, so the
``capture`` constraints bound the inputs with a maximum delay of 30 ns and take setup off the outputs. Both rest on the pattern
check of section 12.12, which fails on a pattern whose inputs change in capture or whose transition set strobes an output.

12.11 Patterns
--------------

The patterns are made by the project's own fault simulator and pattern generator (``dft/``). It reads the final netlist and
the kit's cell functions, traces the chains, propagates the test-mode constants, and simulates 64 patterns at once in three
values with fault dropping. Each fault left over gets a test by satisfiability on its cone, in two time frames for a transition
fault, with a conflict limit; an unsatisfiable problem proves the fault redundant, and a problem over the limit leaves it
aborted. Test cubes are merged before the free bits are filled. The fill repeats the previous scan cell's value along each
chain, which keeps shift toggling low, and the capture state follows from it.

A scan load and unload overlap, so a pattern takes the longest chain plus four cycles at 40 ns. With chains of about 790 cells
that is 31.8 us a pattern, and the 200 ms aim leaves about 6,200 patterns for both sets after the BIST run of about 20,500
cycles at 85 MHz (0.24 ms).

12.12 Pattern checks
--------------------

The patterns are checked independently of the generator, in gate simulation of the routed netlist with the kit's cell models.

* Every pattern of both sets, loaded in parallel on the chains' mapping, captured by the protocol of section 12.1 and compared at
  every scan cell and strobed output, with no mismatch. The chain mapping of the pattern file must equal the chains traced from
  the netlist.
* At least 16 patterns of each set by serial shift through the pads from power-up, with reset and test-mode entry.
* At least 200 faults drawn at random from those the generator calls detected, each injected alone into the simulation, must
  each fail a pattern of its set.
* At least 20 faults called untestable get a second proof by another method, or an explanation from the netlist.
* Each of these checks is seen to fail once on a planted fault, such as a pattern with one expected bit flipped.

Where the generator and the simulation disagree, the generator is fixed. The patterns are written as STIL with the protocol:
power-up, reset, test-mode entry, the chain order and the lockup latches.

12.13 Goals
-----------

.. table:: Release 4.0 test goals

   ==========================================  ======================================
   Item                                         Goal
   ==========================================  ======================================
   stuck-at test coverage                       98.0% at least
   transition test coverage                     90.0% at least
   test time, both sets and BIST                200 ms at most at 25 MHz shift (aim)
   pattern check mismatches                     none
   detected faults sampled that pass            none of at least 200
   ==========================================  ======================================

Release 4.0 also keeps release 3.0's goals, with ``capture`` among the modes: die area 9,922,500 um2 at most, setup slack
+0.30 ns and hold slack +0.05 ns at least in every mode and corner, static drop 1.2% at most at BIST, no DRC or router violation,
BIST power no higher than release 2.0's 103.897 mW, and link and self-refresh core power at most 3% above release 3.0's (19.682
and 16.252 mW). The drop under the shift and capture workloads of the test power windows is 1.2% at most per rail.

13 Release 4.0 Test Logic
=========================

The test logic of section 12 is the patch ``eco/dft_4_0.patch``, applied after ``eco/revision_4_0.patch`` and release 3.0's
patches. It lies in the two SRAM wrappers and the synchronizer wrapper and acts only while ``test_mode`` is 1. No register of
release 3.0 is renamed.

13.1 Wrappers
-------------

Every SRAM wrapper holds its macro's functional enables (``A_MEN``, ``B_MEN``) and BIST enables (``A_BIST_EN``, ``A_BIST_MEN``)
inactive while ``test_mode`` is 1. A bank's capture gate takes ``capture_enable`` with ``test_mode`` low as its enable, and
``scan_en`` still opens it for shift. The bank's observe register ``observe_q`` has 16 flops with asynchronous reset behind a
clock gate whose enable is ``test_mode`` and test enable ``scan_en``. Nothing in the RTL reads it, so it carries the ``keep``
attribute and waits for the scan chains. The capture registers of the overdrive tables, the histogram and the line buffer load
``test_mode ? fold : macro output``. The synchronizer wrapper's output is ``test_mode ? input : second stage``.

13.2 Folds
----------

A fold is the XOR compaction of one port's macro inputs, taken ahead of the test mode hold as one vector with the port's enable at
bit 0. Bit k of a fold W bits wide is the XOR of every input bit whose index is k mod W. BIST drives port A of a two-port macro
alone, so the BIST inputs fold into port A. The vectors are listed in the table below from bit 0 upward.

.. list-table:: Fold vectors
   :header-rows: 1
   :widths: 18 56 14 12

   * - Port
     - Inputs from bit 0
     - Bits
     - Fold width
   * - frame store bank
     - ``enable``, ``write``, ``addr``, ``wdata``, ``wmask``, ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``,
       ``bist_addr``, ``bist_din[0]``
     - 157
     - 16
   * - overdrive table
     - ``enable``, ``write``, ``addr``, ``wdata``, ``wmask``, ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``,
       ``bist_addr``, ``bist_din``, ``bist_bm``
     - 152
     - 32
   * - two-port, port A
     - ``a_enable``, ``a_write``, ``a_addr``, ``a_wdata``, ``a_wmask``, then the BIST inputs as the overdrive table
     - 152 (histogram), 154 (line buffer)
     - 32
   * - two-port, port B
     - ``b_enable``, ``b_write``, ``b_addr``, ``b_wdata``, ``b_wmask``
     - 75 (histogram), 76 (line buffer)
     - 32

The BIST stage drives every data pin of a macro from one bit and every mask pin high. A 32-bit fold takes one copy of each, but in
a bank's 16-bit fold the 64 copies would meet in fours and cancel, so the bank fold takes one data pin and no mask pin (design
review, item T5). The frame store's write mask is constant, so its copies carry no fault that a fold could show.

13.3 Size
---------

The table gives release 4.0's synthesized netlist against release 3.0's, both from ``make release-4-0-synth`` and ``make
release-3-0-synth`` with the default of 8 threads on one machine.

.. table:: Synthesis of releases 3.0 and 4.0

   ======================  ===========  ===========
   Item                    Release 3.0  Release 4.0
   ======================  ===========  ===========
   cells                   32,524       33,515
   registers               6,277        6,373
   clock gate cells        45           51
   frame store cells       1,831        2,148
   frame store registers   595          691
   overdrive cells         3,224        3,614
   dimming cells           2,233        2,338
   panel cells             658          842
   ======================  ===========  ===========

The 96 added registers are the six observe registers, and the six added gates are their clock gates. The four units that hold
macros gained 996 cells, mostly XOR folds and bypass selects. The other units differ from release 3.0 by up to 55 cells either
way, which is synthesis moving in units whose RTL did not change or gained only synchronizer bypasses, so the total grew by 991.

13.4 Coverage left to BIST
--------------------------

The holds make each macro's enable pins and the gates that drive them constant in capture, so scan patterns neither set nor
observe them, nor the pins that only matter during an access (``A_REN`` as the complement of the write). The path from ``A_DOUT``
into every capture register is not captured in test mode either. Memory BIST covers these pins and that path. The functional
address, data and mask pins are covered by neither (section 12.4).

The assertions beside release 3.0's unit gates hold only for states that function reaches. A scan pattern loads any state, and
the overdrive and dimming pipelines also see the folds in test mode, so these assertions can fire in a capture simulation of the
whole chip. The bank capture gate's assertion is off while ``test_mode`` is 1.

14 Release 4.0 Layout
=====================

Release 4.0 adds production test logic to release 3.0 on new base masks and keeps release 3.0's outline, pad ring, banks, grid
and clock gating. Its layout is built by the same stage scripts with the settings of ``flow/config_4_0.mk``. It differs from
release 3.0 in the corridor beside the overdrive tables, in how the core clock trunk is built and balanced, and in the space
between the core ring's TopMetal2 rails.

14.1 Table corridor
-------------------

The overdrive tables stand 80.64 um further west than in release 3.0, and the added width of the corridor between them and the
banks holds no rows. The histogram, the line buffer and the banks keep their places. The corridor carries the frame store's
buses between the codec channel and the column's south part, where the read multiplexer lies beside banks 0 and 1. In release
3.0 the 40.32 um gap at table 2's lower right corner offered 104 tracks for global routing (Metal2 and Metal4 north to south,
less the shares kept for the detailed router) to 124 nets, and left 147 tracks of overflow. About 270 nets have pins on both
sides of that corner and every pin between the tables' west edge and the corridor between the bank columns, so the corner is
their only way that does not go round the tables. Each micrometre of corridor gives 2.64 tracks. The widths are given below.

.. table:: Table corridor

   ============  ==========  ==================  =====================  ==========
   Release       Width (um)  Tracks at table 2   Nets at table 2        Overflow
   ============  ==========  ==================  =====================  ==========
   3.0           40.32       104                 124                    147
   4.0           120.96      318                 245                    0
   ============  ==========  ==================  =====================  ==========

Without rows the added width draws no logic from placement and no followpin vias under the TopMetal1 strap at x = 1,125.76 um.
It takes 80.64 by 776 um of rows from the logic column, and the placed utilization is 70.3%.

The route stage's three global routes, the first and the incremental ones after the timing repair and after the antenna
repair, each end with no overflow, so detailed routing starts from none (R66). The clock tree stage's route estimate, which
balances the trunk, leaves 2 gcell edges over their adjusted capacity by 2 tracks, all with free tracks, and the route stage
removes its markers before each of its own reports.

14.2 Clock trunk
----------------

The trunk of section 10.6 is balanced on a global route of the whole design, in which each wire is priced by the layer that it
takes, rather than on the placement estimate, which prices the trunk's Metal4 and Metal5 wires at the platform's clock RC,
about four times their resistance. On release 3.0's layout the placement estimate saw the taps within 0.14 ns while routing
spread them over 0.48 ns. A register that a macro separates from its tap's centre leaves the tap and joins a tap of its own,
because the tree builder leads such a tap's tree round the macro. Trunk wires get a repeater every 1,000 um, and each trunk node
stands at the nearest point outside the macro keep-outs. Releases 1.1 to 3.0 have no trunk repeater, because the count of spans
was an integer quotient that is zero below two spans, so the spacing that sections 3.2 and 10.6 give holds for release 4.0
only. Registers that no clock reaches in the functional mode, the observe registers behind their test gates, do not count in
the balance, and the ECO stage also repairs the at-speed scan capture mode.

The core clock skew on sign-off's parasitics is 0.340 ns, with the tap middles within 0.215 ns and 87 delay buffers in the core
trunk (release 3.0: 0.485 ns, 0.479 ns and 127). The skew is set by two macro clock pins, and the link clock insertion delay is
2.873 ns (R59).

14.3 Metal fill
---------------

Release 4.0 keeps release 2.0's fill rules and adds two for Metal2 and Metal3 (``flow/config_4_0.mk``). Over the link logic
at the die's south-west, 0.42 um clear of the drawn wires, half of an 800 um window is free for Metal2, much of it in gaps of 1.0
to 2.5 um between wires. A footprint of shape and space needs the space once more beyond that keep-out, so such a gap took no
fill. On Metal2 and Metal3 the bars and the 1.0 um squares therefore take footprints that keep half the space round the shape
and fill the free region grown by half the space, and Metal3 takes bars of 5.0 by 1.0 um along its wires and squares 0.42 um
apart. The lowest 800 um windows then hold 27.1% Metal2 and 32.1% Metal3 against the kit's 25% (R66).

14.4 Core ring
--------------

The core ring of section 10.5 has two rails 10 um wide on each of TopMetal1 and TopMetal2, 4 um off the core. The TopMetal2 rails
run east to west along the ring's north and south sides, and in releases 1.0 to 3.0 they stand 3.0 um apart over the ring's whole
width. The kit's recommended rule TM2.bR asks for 5.0 um between TopMetal2 lines where one of them is wider than 5.0 um and they
run parallel for more than 50 um. Release 4.0's TopMetal2 rails therefore stand 5.0 um apart, the outer rail 2 um further from the
core, and the TopMetal1 rails keep 3.0 um, since TopMetal1 has no such rule (``PDN_RING_SPACINGS``). The TopMetal1 rails and
straps reach 2 um further to meet the outer TopMetal2 rail, whose outer edge lies 330.1 um inside the south die edge and 327.6 um
inside the north one, clear of the pads. The cells, macros and signal wires are those of the layout with 3.0 um. In the GDS the
supply shapes on TopMetal1 and TopMetal2 and the ring's and straps' TopVia2 cuts differ, and so does the fill near the moved via
cells: the fill step keeps Activ fill off every cell's outline, via cells included, so 147 Activ fill squares (with their GatPoly
bars) gave way to 72, and TopMetal2 took 3 more fill squares (R67).

