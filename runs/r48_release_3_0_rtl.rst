===============================================
R48 Release 3.0: Clock-Gated RTL and Its Checks
===============================================

1 Design
========

Release 3.0 is release 2.0's RTL with ``eco/revision_3_0.patch`` (REVISION 0x0030) and ``eco/clock_gating_3_0.patch`` applied
to a copy in ``build/release_3_0/src`` by ``make release-3-0-source``. Every gate is a ``tcon_clock_gate`` with the chip's
``scan_en`` as its test enable, so every gated group shifts in scan shift. No SRAM clock pin and no BIST stage register is gated.
The gated RTL was first committed as 73f1e23, the dimming gate was added in 0f49010 and abb135a, and the frame store's bank
gates in 245df0f.

The gates are listed in the table below. Kind a is a group whose release 2.0 RTL already holds it under a condition, kind b an
idle gate over a pipeline whose registers load every cycle. The bits are the flip-flops on the gated clock in release 3.0's
synthesized netlist.

.. list-table:: Clock gates of release 3.0
   :header-rows: 1
   :widths: 22 8 14 6 30 5 15

   * - Gate
     - Clock
     - Group
     - Bits
     - Enable
     - Kind
     - Proof or assertion
   * - ``u_link_fifo.g_entry[0..31].u_clock_gate``
     - link_clk
     - one FIFO entry each (33 bits)
     - 1,056
     - ``wr_en`` and the write pointer equal to the entry
     - a
     - unit equivalence, section 3
   * - ``u_frame_encoder.u_clock_gate``
     - core_clk
     - whole unit with the eight lanes
     - 1,197
     - ``pix_valid``, any pass stage or ``enc_valid``, then 6 drain cycles
     - b
     - assertion in ``frame_encoder``
   * - ``u_prev_decoder.u_clock_gate``
     - core_clk
     - whole decoder
     - 311
     - ``rd_valid``, ``middle_valid`` or ``dec_valid``, then 1 drain cycle
     - b
     - assertion in ``frame_decoder``
   * - ``u_scan_decoder.u_clock_gate``
     - core_clk
     - whole decoder
     - 305
     - as the previous-frame decoder
     - b
     - assertion in ``frame_decoder``
   * - ``u_pixel_unpack.u_clock_gate``
     - core_clk
     - whole unit
     - 568
     - ``head_valid``, ``entry_valid``, ``pix_valid``, ``pix_load``, ``dec_valid`` or the unpack phase away from 0
     - b
     - assertion in ``pixel_unpack``
   * - ``u_overdrive.u_clock_gate``
     - core_clk
     - pixel pipeline, input to output register
     - 275
     - ``px_load``, ``in_valid``, a bypass change, ``table_pending`` or ``bist_active``, then 3 drain cycles
     - b
     - assertion in ``overdrive``
   * - ``u_dimming.u_clock_gate``
     - core_clk
     - histogram pipeline: issue, access, data, write and history registers with ``write_count``
     - 108
     - ``px_valid``, ``px_load``, any of the four stage valids, ``readback_data``, ``scan_data_valid``, SCAN_DRAIN or
       ``bist_active``, then 5 drain cycles
     - b
     - assertion in ``dimming``
   * - ``u_frame_store.g_bank[0..5].u_bank.g_capture_gate.u_clock_gate``
     - core_clk
     - one bank's read capture register ``rdata`` each (64 bits)
     - 384
     - ``access_valid`` with ``access_bank`` equal to the bank, ``bist_active`` or ``reset_drain``
     - b
     - assertion in ``tcon_sram_1p``

Synthesis of release 3.0 (``make release-3-0-synth``, 4 threads) gives 32,524 cells against 32,375 for release 2.0, with 45 clock
gate cells: the 44 above and the existing ``u_link_rclk_gate``. Before the bank gates it gave 32,386 cells with 39 gate cells. The
frame store has 595 registers against 594, the one more being ``reset_drain``, and 1,831 cells against 1,832. Most of the 138 added
cells are in the two decoders (69 and 45), whose RTL did not change. The dimming unit has 497 registers against
release 2.0's 494, the three more being the drain counter. The warnings of synthesis differ from release 2.0's only in the count
of kept gate cells, the line numbers of the patched files and the examples that its shortened lists name.

Every enable is built from registers of the gate's own domain. The decoders open on ``rd_valid``, because both read the frame
store's one word register, so each opens for the other's reads too. The pixel unpack unit opens on the FIFO's ``head_valid``
register in place of the load, FRAME_START and path-clear cones of the frame control, because each of those needs an entry at
the head, and a clear with the unpack phase at 0 and no entry changes nothing. The overdrive pipeline takes a new port
``px_load`` (the pixel unpack unit's new register ``pix_load``), because the pixel registers also load without ``pix_valid``
when the path is cleared. The drain counters reset to their full count, so that the gated registers that have no reset settle
after each reset of the core.

The dimming unit's pipeline registers load every cycle, so besides pixels they follow three inputs while idle. The pixel register
changes on a load without ``pix_valid`` (a path clear), so the unit takes the new port ``px_load``. Port A's capture register
changes two cycles after every read, so ``write_count`` takes the readback or scan word plus one in the cycle that
``readback_data`` or ``scan_data_valid`` is high. The counting half turns at the end of SCAN_DRAIN. The slowest change reaches
``history_count[1]`` five cycles after the last ``write_valid`` and ``history_word[1]`` five cycles after a load without a pixel,
so the history stages are left to the drain. The SRAM macro, its BIST stage, the clearing logic, the readback logic, the scan state
machine and ``level_flat`` stay on the free clock. The two existing dimming assertions moved out of the gated block to the free
clock. The cases below were worked through against the RTL.

.. list-table:: Dimming gate cases
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Readback in the cycle the gate opens
     - A read issued in cycle t reaches the capture register in t+2, when ``readback_data`` opens the gate, so ``write_count``
       loads the word plus one as the ungated register does. A readback is issued only with ``issue_valid`` low, and
       ``issue_valid`` is the same gated or not, so port A's order does not change.
   * - ``frame_accept`` or ``frame_done`` in a closed cycle
     - Both act on the clearing and scan registers, which are not gated. ``frame_done`` leads to SCAN_DRAIN, which opens the
       gate for the turn of ``count_half``.
   * - Clearing
     - Port B writes only, and no gated register reads port B.
   * - BIST start and abort
     - ``bist_active`` holds the gate open. The last March read reaches the capture register four cycles after its March cycle,
       while ``bist_active`` is still high, and the drain covers the history stages after it falls. A BIST start that aborts a
       link frame drops the pixels in flight through ``bist_active`` in ``issue_valid`` and ``access_valid``, as before.
   * - Reset of the core
     - The drain counter resets to 5, so ``write_count`` and the history counts take the capture register's value after the
       reset, X included.

The frame store's six banks each have a capture register at the macro's pin edge that loads the macro output at every clock edge,
although the output changes only at the edge that takes a read, 100 reads in the 10,560 cycles of either window. Each bank gets its own
gate in the SRAM wrapper, built only where the frame store sets the wrapper's new parameter ``CAPTURE_GATE``, so the gate sits in a
generate block (``g_capture_gate``) and the overdrive tables, which share the wrapper, keep their free clock. The wrapper takes the
enable on a new port ``capture_enable``, which the overdrive ties to 1. The frame store builds it from its own registers:
``access_valid`` with ``access_bank`` names the bank whose macro took a read at the last edge, so the gate opens for exactly the
cycle before the capture edge of the read latency of 3 cycles. The macro clock pin and the BIST stage stay on the free clock.

A write leaves the macro output alone, because the wrapper drives the read enable low in a write cycle and the macro updates its
output on a write only with the read enable high. The macros have no reset, so a read that a core reset interrupts still reaches the
output, and after power-up the output is unknown until the first read. The ungated register loads that output at the first edge
after the reset, so the new register ``reset_drain``, set by the reset, holds every bank gate open for that one cycle. The
assertion found this: without the drain, it fires after power-up and after the mid-frame core reset of test=reset_core. No other
drain is needed. The cases below were worked through against the RTL.

.. list-table:: Frame store gate cases
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Read in the cycle after BIST ends
     - ``bist_active`` falls at an edge F, and ``read_request`` passes a read in the next cycle, which the macro takes at F+1.
       ``access_valid`` is then high for that bank and the capture register loads at F+2. The last March read reaches the capture
       register three cycles before F, while ``bist_active`` is high, and BIST_EN has fallen two cycles before F, so the
       macro's own rule on accesses around BIST_EN is kept.
   * - BIST start and abort
     - ``bist_active`` holds every bank gate open for the whole run, so the March reads and the compare on ``rdata`` see the
       ungated register. A read passed in the cycle before ``bist_active`` rises is taken by the macro at that edge, and
       ``access_valid`` opens its bank for the next one. A BIST start that aborts a link frame blocks further reads through
       ``read_request`` as before. A BIST run ends early only by a core reset, which is the next case.
   * - Core reset in the middle of a read
     - The reset clears ``access_valid`` and the capture register, while the macro output keeps the word. ``reset_drain`` opens
       every gate at the first edge after the reset, so each register loads its macro's output as the ungated one does.
   * - Encoder write to one bank while the decoders read another
     - The written bank's output does not change and its gate stays shut. The read bank's gate opens in the cycle after the read
       alone. A write and a read of one bank in one cycle open that bank's gate, and the register reloads its unchanged output.

2 Testbench and Unit Benches
============================

``make release-3-0-bench`` runs the locked testbench on the copy's design.json and also fails a run with an ``ERROR:`` line of an
RTL assertion, which the testbench's own verdict does not see. The results with the frame store's bank gates are given in the
table below. Every run checks the same cycles and frames as without them.

.. table:: Locked testbench on release 3.0's RTL

   ============  ======  ========  ===========  ===============  ================
   Run           Result  Time (s)  Core cycles  Frames checked   Assertion errors
   ============  ======  ========  ===========  ===============  ================
   workload      PASS        50.1    2,594,019  2 link, 0 store                 0
   bist          PASS         6.3      333,842  5 link, 2 store                 0
   reset_link    PASS         3.2      176,195  3 link, 1 store                 0
   reset_core    PASS         3.8      128,511  3 link, 0 store                 0
   reset_pin     PASS         6.9      248,898  3 link, 0 store                 0
   self_refresh  PASS         9.7      285,982  3 link, 3 store                 0
   spi           PASS         5.9      244,059  4 link, 0 store                 0
   errors        PASS         8.7      339,345  6 link, 1 store                 0
   abort         PASS         4.6      223,698  4 link, 1 store                 0
   ============  ======  ========  ===========  ===============  ================

The first draft of the overdrive gate stopped one cycle early, so ``out_valid`` stayed high behind the closed gate. The testbench
still passed, but the gate assertion fired 1.9 million times in test=workload, and the panel's assertion that link and store writes
never meet fired 800 times. Adding ``in_valid`` to the enable fixed it.

``make release-3-0-unit-benches`` runs the register file and panel benches on release 3.0's RTL, patched by
``eco/unit_benches_3_0.patch``. Neither bench instantiates a changed unit or the SRAM wrapper, so no port is
added. The frame store's ports are unchanged, and the frame store bench of release 1.1 does not run on release 3.0. The whole diff against release
2.0's benches follows.

.. code-block:: text

   panel_tb.sv
   -      if (pnl_de != (de_expected ^ polarity[2]) || pnl_hs != (hs_expected ^ polarity[0]) ||
   -          pnl_vs != (vs_expected ^ polarity[1])) begin
   +      if (pnl_de !== (de_expected ^ polarity[2]) || pnl_hs !== (hs_expected ^ polarity[0]) ||
   +          pnl_vs !== (vs_expected ^ polarity[1])) begin
   spi_regs_tb.sv
   -  localparam logic [15:0] REVISION_VALUE = 16'h0020;
   +  localparam logic [15:0] REVISION_VALUE = 16'h0030;

Both pass (300 transfers checked, panel 192,624 sync samples and 123,600 writes checked).

3 Proofs and Assertions
=======================

The link FIFO is proved against release 2.0's ``link_fifo`` by ``make release-3-0-equiv-fifo``. The unit is synthesized alone
from release 3.0's RTL, and release 2.0's RTL is the golden, with the clock gates taken as enables and ``scan_en`` held low.
Register by register, the equivalence check gives no answer, because it counts the 32 gate latches as registers without a
partner. With free registers from a reset of both domains, it proves the unit equal:

.. code-block:: text

   paired: Verdict: INCONCLUSIVE (exit 2): unmatched-registers _312_[0]:data differs, with registers that no name pairs
   reset:  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with registers free
           (not paired one to one), assuming inputs held at constants: scan_en=0; ... clock_gates: as_enables ...;
           crossings: best_effort (with several clocks, free registers are no check of the crossings)

Each unit gate of kind b carries an assertion, checked at every core clock edge of every bench run. While the gate is closed, the
assertion requires every register behind it to have a next value equal to its value (X included). The pixel unpack unit's
assertion requires that none of the conditions that load its registers is present. ``release-3-0-equiv-encoder`` runs the same
unit proof on the frame encoder beside its assertion. Register by register it gives no answer (INCONCLUSIVE, exit 2: a register's
pin rests on a register that has no partner), and the job with free registers had not ended when this record was written, so
the encoder rests on its assertion alone.

4 Open Shares
=============

``make release-3-0-gate-share`` compiles ``tests/checks/gate_share_monitor.sv`` beside the testbench as a second top. For each
gate, it counts the clock edges with the gate open in a window, and ``scripts/gate_open_share.tcl`` holds each share to
``doc/gate_open_share.txt``. The windows are those of release 2.0's power measurement (R44). The link window is 15,605,216 to
15,729,461 ns of test=workload. The self-refresh window is 1,998,590 to 2,122,839 ns of test=self_refresh, lines 0 and 1 of the
second store frame, and replaces a stand-in two lines later. Both hold 10,560 core cycles. The measured shares, given in the
table below, are the table's figures, with 1.0 point of tolerance.

.. table:: Open share of each gate

   ====================================  ==============  ====================
   Gate                                  Link window     Self-refresh window
   ====================================  ==============  ====================
   ``u_frame_encoder.u_clock_gate``      11.36%          0.00%
   ``u_prev_decoder.u_clock_gate``       3.80%           1.89%
   ``u_scan_decoder.u_clock_gate``       1.90%           3.79%
   ``u_pixel_unpack.u_clock_gate``       11.08%          0.00%
   ``u_overdrive.u_clock_gate``          11.12%          0.00%
   ``u_dimming.u_clock_gate``            12.69%          0.00%
   ``u_frame_store.g_bank[*]``           0.15 to 0.16%   0.15 to 0.16%
   ``u_link_fifo.g_entry[*]``            0.17%           0.00%
   ====================================  ==============  ====================

Each FIFO entry opened 18 or 19 times in 10,871 link cycles of the link window. In the stand-in window the decoders had 1.57%
and 3.14%. The dimming gate is open for 1,340 cycles of the link window and none of the self-refresh window, in which neither a
pixel, a readback nor a scan reaches the unit, so its 108 registers take no clock there. Each bank gate is open for 16 or 17
cycles in either window, once for each read of its bank (100 reads in each window). The 384 capture registers therefore take 6,400
clock edges in a window in place of 4,055,040. The other gates' shares are those measured before the bank gates.

5 Planted Faults
================

Every check of this run was seen to fail on a planted fault, as listed in the table below.

.. list-table:: Planted faults
   :header-rows: 1
   :widths: 25 40 35

   * - Target
     - Fault
     - Outcome
   * - release-3-0-bench-lines-bad
     - comment line 36 of the testbench changed
     - fails on line 36
   * - release-3-0-unit-panel-x-bad
     - HS at X while active
     - BENCH FAIL (8,740 errors), first ``sync at h 410 v 240: de 0 hs x``; release 2.0's bench passes the same RTL
   * - release-3-0-equiv-fifo-bad
     - entry 5's gate never opens
     - NOT-EQUIVALENT (exit 1) in both jobs
   * - release-3-0-gate-faults
     - encoder drain of 5 cycles (test=errors)
     - 323,568 assertion errors
   * - release-3-0-gate-faults
     - decoder without its drain cycle (test=self_refresh)
     - 285,469 assertion errors
   * - release-3-0-gate-faults
     - overdrive drain of 2 cycles (test=errors)
     - 294,339 assertion errors
   * - release-3-0-gate-faults
     - pixel unpack without ``pix_valid`` and ``pix_load`` (test=errors)
     - 274,250 assertion errors
   * - release-3-0-gate-faults
     - dimming drain of 4 cycles (test=errors)
     - 205,183 assertion errors
   * - release-3-0-gate-faults
     - bank gates without ``reset_drain`` (test=reset_core)
     - 11,112 assertion errors, 2,964 of them after the mid-frame core reset
   * - release-3-0-gate-faults
     - bank gates on ``capture_valid``, one cycle late (test=self_refresh)
     - 765 assertion errors
   * - release-3-0-gate-share-bad
     - encoder enable tied to 1 (test=self_refresh, measured window)
     - fails on the encoder's gate alone, 100.00% against 0.0%

6 Open Items
============

The groups of kind a outside the link FIFO (dimming's clearing, readback and scan registers, register file, the frame store's
transport register, link receiver, frame control, panel, and the
encoder's and pixel unpack unit's own enabled registers apart from their unit gates) have no gates of their own in this
revision. No power was measured on release 3.0, so the three power targets are unchecked, the self-refresh target included.
The first draft of the dimming enable held ``history_valid`` and so needed only 3 drain cycles on the testbench's traffic, and its
planted fault of 4 cycles did not fire in test=errors, test=abort or the three reset tests. No run of the testbench loads the pixel
register without ``pix_valid`` (none in test=errors, abort, reset_core and bist), so the ``px_load`` term rests on the analysis
above and on no run. The scan shift simulation and the return to function were not run on release 3.0. After a scan shift, a bank's capture register
keeps the shifted value until the next read of the bank or a core reset, where the ungated register would reload the macro
output at the first edge, so the return to function must pass through a core reset. The bank gates have no unit proof. The unit
proof of the register-by-register kind remains undecided for the link FIFO.
