=====================================
Bainbridge-TCON Protocol Models
=====================================

1 Models
========

The link credit protocol and the frame store intake pipeline are checked as Murphi models before their RTL is written.
Each model is the smallest size at which the requests it covers can meet, and every state reachable from reset is explored.
``make model`` generates each verifier with rumur, compiles it and runs it on four threads. It runs outside CI and fails on any
error, unmet cover or liveness property, and on a model that runs longer than five minutes.

The results of ``make model`` on the models of commit 807caf5 are given in the following table.

.. table:: Model results

   ===============  =========================================  ============  =========  ========
   Model            Scope                                      States        Time       Result
   ===============  =========================================  ============  =========  ========
   ``credit.m``     link_rx, FIFO, frame control, receiver     181,440       4 s        pass
   ``intake.m``     prefetch, decoder, encoder, banks, BIST    47,633,828    2 min      pass
   ===============  =========================================  ============  =========  ========

2 Credit Protocol Model
=======================

2.1 Scope
---------

The model is one of messages between four agents: the receiver die, ``link_rx`` with the write side of the FIFO, the read side
with frame control, and the panel timing that drives acceptance, line pacing and underrun. The receiver sends FRAME_START, data
words and CRC words over a capture pipeline two words deep. Data words need credits, and control words need none. ``link_rx``
classifies a control word by its position in the line, pairs data words into entries and writes the FIFO. The core grants entries
under the 31-entry reserve, the grant count crosses to the link domain, and two credits are returned for each granted entry.
Frame control accepts a FRAME_START at vertical blanking, paces lines by line-buffer halves, aborts on underrun or BIST start, and
discards entries after an abort. A reset of the link domain or of the core domain can start in any state. It resets both FIFO
sides, stops ``link_rclk``, and the receiver clears its count and restarts with FRAME_START.

A message that the receiving state does not expect is an error: a data word where a CRC was due, a control word of the wrong
kind for its position, a single word left at FRAME_START, a write to a full FIFO, a marker at the FIFO head inside a frame, and a
data entry at the head outside a frame with no abort to explain it.

2.2 Size
--------

Three lines are used, because with two both halves of the line buffer are free at acceptance and no grant ever waits for the
panel. The sizes below are scaled from the design.

.. table:: Credit model size

   =============================  ===========  ===========
   Quantity                       Model        Design
   =============================  ===========  ===========
   Data entries granted at most   3            31
   FIFO entries                   4            32
   Entries in a line              2            300
   Lines in a frame               3            240
   Words on the way to link_rx    2            capture stages
   =============================  ===========  ===========

2.3 Properties
--------------

The liveness properties are judged once resets, BIST and underruns have stopped, so a reset can never stand in for progress.
The model checks the properties in the following table.

.. table:: Credit model properties

   ====================================================  ==========================================================
   Property                                              Form
   ====================================================  ==========================================================
   The FIFO never overflows                              error on a write to a full FIFO, at most one marker
   Credits never exceed free space                       credits held, in flight, owed and unsynchronized, plus
                                                         words in the FIFO, equal twice the granted entries
   No word lost, duplicated or reordered in a frame      every entry popped in an accepted frame carries the
                                                         frame's tag and the next index, words pair in order
   Frame complete or aborted at vertical blanking        error otherwise
   No line burst starts before its line is allowed       checked at every data word outside an abort
   A complete link frame is always reachable             liveness
   Every FRAME_START is accepted or discarded            liveness
   ====================================================  ==========================================================

Covers show that the model reaches a frame that ends with every credit used and FRAME_START sent without one, leftover words
discarded after an abort while the receiver finishes its frame, a frame accepted with credits already out, a grant held back
until the panel frees a half, and the core side leaving reset before the link side.

2.4 Decisions
-------------

The protocol passes only with the decisions in the following table. Each was checked by turning it off, and the failure found
is given as a test in section 2.5.

.. table:: Credit protocol decisions

   ====  =========================================================================================================
   Item  Decision
   ====  =========================================================================================================
   C1    Frame control grants no entry after a complete link frame or a reset until the next frame is accepted.
         Entries are granted freely only in the discard state after an abort, and never while a marker waits at
         the head. At acceptance the entries already granted count toward the frame's line allowance.
   C2    After any FIFO reset the link side holds ``link_rclk`` low for at least 16 link cycles. This covers the
         receiver's four-cycle detection and its eight-cycle latency, so the receiver has cleared its count and no
         word sent before the reset reaches ``link_rx`` after it.
   C3    A FIFO reset also clears the half-filled entry and the line word count of ``link_rx``.
   C4    The receiver sends its FRAME_START after a reset only once ``link_rclk`` runs again. One sent while the
         clock is still held low is dropped, and with C1 no credit would then ever be returned.
   C5    A link soft reset while entries of a link frame remain in the FIFO aborts the frame at once, so it is
         counted as one abort whether or not an underrun follows. The Bainbridge-TCON Timing Controller
         specification, section 2.4, gives how each reset ends a link frame.
   C6    The write side's view of the read pointer is taken as exact. A credit's round trip through the receiver
         is longer than the pointer's synchronizer, so ``link_rx`` never sees a grant before the space behind it.
   ====  =========================================================================================================

2.5 Counterexamples and Directed Tests
--------------------------------------

The counterexamples found while the decisions were off are given in the following table, each as a directed test. Cases (a)
and (b) are tests of the normal protocol that the liveness properties cover.

.. table:: Credit model tests

   ====  ==========================================================  ==================================================
   Test  Sequence                                                    Expected
   ====  ==========================================================  ==================================================
   M1    Reset, receiver idle. Watch ``link_credit`` until the       No credit before acceptance. The first data word
         first frame is accepted and the histogram clear ends.       of line 0 follows acceptance, and no burst
         (Free grants let line 0 start before acceptance.)           stalls inside (``frame_link_cycles`` holds).
   M2    Receiver sends FRAME_START, then a link soft reset while    ``link_rclk`` low for at least 16 link cycles.
         it is in the capture pipeline, then the receiver            One frame accepted, FRAMING_ERRORS unchanged.
         restarts. (Two markers reached the FIFO.)
   M3    Shortest ``rst_n`` pulse with credits at the receiver.      Receiver count cleared, credit pulses after the
         (Stale credits exceeded the free space.)                    reset equal twice the granted entries.
   M4    Core soft reset after an odd number of words of a line,     FRAMING_ERRORS unchanged and no extra credit.
         and again just after the 600th word before its CRC.         The FRAME_START after the reset is taken as a
         (A refund gave one credit too many, or FRAME_START was      frame start, and the frame is accepted.
         taken as a CRC word.)
   M5    Link soft reset with a receiver that restarts at the        Frame accepted at the next vertical blanking.
         first ``link_rclk`` edge after the reset.
   \(a)  Frame 1 ends with every credit used, then FRAME_START.      Frame 2 accepted, no deadlock.
   \(b)  Underrun in line 1, receiver sends the rest of the frame    Leftover words discarded, credits returned,
         and then FRAME_START.                                       FRAME_COUNT and ABORT_COUNT each rise by one.
   ====  ==========================================================  ==================================================

2.6 Left Out
------------

The model carries word positions and frame tags but no pixel values or CRC bits, so CRC errors are not modelled. Time is not
modelled, so every interleaving of the two clock domains is allowed, and timing that the design relies on enters only as the
guards of decisions C2 and C6. The histogram clear is one step, store frames are not shown, and BIST is a start and an end.

3 Intake Pipeline Model
=======================

3.1 Scope
---------

The model advances one core cycle per step. Group ``g`` sits in bank ``g mod 6`` at address ``g / 6``. A bank read returns its
word 3 cycles after the request and the decoder 2 cycles after that. The encoder writes a group a fixed latency after its last
pixel, and every latency from 1 to 24 cycles is checked in one run. Groups start 8 to 12 cycles apart, and the last pixel comes 7
or more cycles after the first. The previous frame's word of group ``g+1`` is read at the first pixel of ``g``, and group 0's at
acceptance. The first pixel of a frame waits for the histogram clear. A store frame reads every group through the second decoder
when store-valid is set. BIST start aborts the frame, clears store-valid and owns all banks until it ends. No other stall or
bypass is modelled.

3.2 Size
--------

A frame has 8 groups, the smallest in which a prefetch read (group 7) shares a bank with an earlier write (group 1). The
histogram clear is cut to 6 cycles and the time from a frame's last pixel to the next vertical blanking to 26 cycles. The design
has 512 cycles and at least one line time (5,280 cycles).

3.3 Properties
--------------

The model checks the properties in the following table.

.. table:: Intake model properties

   ===========================================================  ==================================================
   Property                                                     Error when
   ===========================================================  ==================================================
   The previous word is the last complete frame's, same group   overdrive on and the word read is unwritten, of
                                                                another group or of this frame
   A bank is never read and written in one cycle                read and write requests meet on one bank
   The prefetch is complete before the group's first pixel      no decoded word of the group at its first pixel
   A group's previous word lasts until its last pixel           the register changes before the last pixel
   Store frames read only finished frames                       a word not written by the frame that set
                                                                store-valid
   BIST owns the banks                                          any functional request while BIST runs
   ===========================================================  ==================================================

3.4 Decisions and Findings
--------------------------

The decoded word of group ``g+1`` lands 5 cycles after the first pixel of ``g``, while pixels of ``g`` arrive for up to 11
cycles. The previous word is therefore held in two registers: the one in use by group ``g`` and the next one, which moves across
at the first pixel of ``g+1``. With one register the model fails at the eighth pixel of the first group.

Store-valid is set when the last group's word has been written, not when the last line reaches the line buffer.

The bank interleave keeps a prefetch read away from every encoder write for encoder latencies up to 32 cycles. At 33 cycles and
groups 8 cycles apart, the read of group ``g+1`` meets the write of group ``g-5`` in one bank. The planned latency therefore
has 8 cycles of margin over the 24 allowed.

The histogram clear must last at least 5 cycles (read and decode). At 4 the first pixel came before group 0's prefetch had
landed. The time from a frame's last pixel to the next acceptance must not be much shorter than the encoder latency. At a
latency of 24 cycles, a gap of 20 cycles let the prefetch of group 0 meet an aborted frame's late write to bank 0, and 24
cycles passed. The design meets both by a wide margin.

3.5 Directed Tests
------------------

The findings are covered by the tests in the following table.

.. table:: Intake model tests

   ====  ==========================================================  ==================================================
   Test  Sequence                                                    Expected
   ====  ==========================================================  ==================================================
   I1    Overdrive on, groups every 8 and every 12 cycles, each      Each pixel uses its own group's previous pixels.
         group's stored word differing from its neighbours'.
   I2    Bursts with groups every 8 cycles for at least 7 groups,    No bank read and write in one cycle (the frame
         encoder at its longest latency.                             store's assertion).
   I3    Link frame accepted at the first vertical blanking after    First group overdriven from the previous frame.
         a complete frame, first pixel at the earliest allowed.
   I4    Underrun abort, then a link frame at the next vertical      No bank conflict, overdrive off, store-valid set
         blanking.                                                   only when the new frame completes.
   ====  ==========================================================  ==================================================

3.6 Left Out
------------

The model carries group numbers and frame tags, not pixel data or codec errors. Line boundaries, the line buffer and the panel
are not modelled, so gaps longer than 12 cycles between groups are not tried. They only move requests further apart. The BIST
sequence is cut to 8 cycles and drops the aborted frame's pending groups, which in the design are ignored by the frame store
while BIST runs, and the March outlasts every encoder latency.
