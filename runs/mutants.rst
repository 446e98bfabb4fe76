================
Mutant Survivors
================

1 Run
=====

``signoff run signoff/tcon_top.toml --only mutants`` caught 24 of 30 mutants drawn over all modules, below the bar of 26, and
15 of 20 in control logic (bar 14). Eleven survived:

.. code-block:: text

   survivor 7 (all): rtl/reg_file_reset_timer.sv:21: the value after 'end else if (request) begin' stuck at 0
   survivor 8 (all): rtl/frame_control.sv:171: 'entries_granted < frame_entries' inverted
   survivor 9 (all): rtl/link_fifo.sv:144: bit 0 of a constant inverted in 'read_pointer + PTR_BITS'(1)'
   survivor 16 (all): rtl/spi_slave.sv:74: u_core.u_spi_slave.req_write is never reset
   survivor 23 (all): rtl/cells/tcon_reset_sync.sv:15: u_core.u_clock_reset.u_reg_reset_sync.release_stage2 is never reset
   survivor 28 (all): rtl/reg_file_counter.sv:15: bit 1 of a constant inverted in 'count != '1'
   survivor 93 (control): rtl/frame_control.sv:447: u_core.u_frame_control.scan_left is never reset
   survivor 94 (control): rtl/dimming.sv:253: 'readback_pending && bist_active' inverted
   survivor 95 (control): rtl/frame_encoder.sv:252: 'step_run && step_phase == 3'd7' stuck at 1
   survivor 99 (control): rtl/mbist.sv:86: the case match for 'if (start) begin' stuck at 0
   survivor 103 (control): rtl/reg_file.sv:142: bit 0 of a constant inverted in 'EXECUTE: begin'

2 Diagnosis
===========

The bench never measured how long ``link_rclk`` stays stopped, so a soft reset of 2 cycles instead of 16 (7) passed. No run
let the receiver pause inside a frame, so the discard state after an underrun never returned a credit (8) and never emptied the
FIFO just before a FRAME_START (9). No run popped a backlog, which is the only case in which groups reach the encoder 8 cycles
apart, so a tag and base taken from the next group (95) were never seen. Mutant 103 keeps the table write request asserted
after the first table write, so that every later register access writes its own data into the inactive table set. The
addresses of the registers fall on the table's first row of cells (current red below 16), which no overdriven frame used.

3 Tests Added
=============

The tests below were added to the testbench, each derived from the interface specification or the protocol models.

.. table:: Added tests

   ==================  ============================================================================  ===========
   Run                 Test                                                                          Mutants
   ==================  ============================================================================  ===========
   every run           ``link_rclk`` low for at least 16 core plus 16 link cycles after each core     7
                       soft reset, also after each link soft reset and, with the pad's low time,
                       after ``rst_n``
   ``abort`` (new)     models test (b): the receiver holds before line 1, line 1 underruns and the    8, 9
                       frame turns black there, ABORT_COUNT and FRAME_COUNT rise by one, the rest
                       of the frame is discarded with its credits returned, and a FRAME_START sent
                       after the FIFO has emptied starts a frame that is shown
   ``abort`` (new)     a frame of 2 of 4 lines, cut off by the next FRAME_START, which the receiver   95
                       sends with 62 credits in hand, so 31 entries wait behind it and are popped
                       in a burst after acceptance; the store frame after it is checked
   ``bist``            a histogram word read before BIST, then a fetch during BIST, which returns     (94)
                       0 with hist_valid clear and hist_ready set
   ``spi``             the overdriven frame without bypass uses red below 16, and the geometry is     103
                       read back between the table load and the swap
   ==================  ============================================================================  ===========

The link receiver model takes a hold line for each frame, before whose first data word it waits until the bench releases it.
A frame with fewer lines than VACTIVE is now expected to turn black once, instead of failing the check of its line count.
Every added check passes on the RTL, in the simulator and in Verilator, so no RTL failure was found.

4 Result
========

The same command, run again with the new bench, gave the following report lines.

.. code-block:: text

   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   pending/* fail nothing fails under the pending row tcon_top:mutants: remove the row

Mutants 7, 8, 9, 95 and 103 are caught, by the runs ``reset_link``, ``abort`` (8, 9, 95) and ``spi``. In a first version of
the run the next frame was queued at once, so its FRAME_START followed the discarded words closely and mutant 9 passed. The
mutant shows only when the FIFO runs empty in the discard state and the next entry is a FRAME_START, which the extra pop then
skips, so the run queues that frame once the receiver has sent the whole discarded frame.

The pending row ``tcon_top:mutants`` in ``signoff/pending`` now fails because nothing fails under it, and must be removed.

.. table:: Mutant check before and after

   ===========================  ==============  ==============
   Figure                       Before          After
   ===========================  ==============  ==============
   All modules (bar 26 of 30)   24 of 30        27 of 30
   Control logic (bar 14)       15 of 20        17 of 20
   Bench runs                   8               9
   Verilator, all runs          28.7 s          35.8 s
   Verilator, workload run      16.1 s          20.5 s
   Verilator, other runs        12.6 s          15.3 s
   ===========================  ==============  ==============

The Verilator times are those of ``make bench-verilator`` on a shared machine, whose load moved the unchanged workload run by
4 s between the two measurements. The ``abort`` run takes 1.7 s. In the simulator the nine runs take 99 s in all, 6.2 s of it
for ``abort``.

5 Not Shown
============

Six survivors cannot be shown at the ports by a bench run within its budget.

.. table:: Survivors left

   ======  ===============================================================================================================
   Mutant  Reason
   ======  ===============================================================================================================
   16      ``req_write`` is read by the register file only together with a request toggle, and every transfer that
           toggles the request also loads it. After ``rst_n`` both toggles are 0, so the stale value is never taken.
   23      The register file takes ``rst_n`` one core cycle late. Every unit that reads its outputs, and the SPI slave,
           is held in reset by the pad directly over that cycle, and the release is unchanged.
   28      ABORT_COUNT saturates at 65,533 instead of 65,535. Reaching it needs 65,533 aborted frames, at least
           24 s of simulated time.
   93      After a core reset the leftover self-refresh writes put black into the first pixels of half 0 of the line
           buffer. Store frames are black until a link frame completes, and every line is written in full before it
           is shown, so these pixels are never displayed.
   94      The inverted branch only keeps ``rd_data`` during a fetch that meets BIST, but the register file issues a
           fetch at least two cycles after the previous answer, and the mutant clears ``rd_data`` in every idle
           cycle, so the answer is 0 in both designs. The specification's test of that case was added anyway.
   99      The fail map is then cleared only by ``rst_n``, not at each start, which shows only after a failing BIST
           run. The kit's SRAM models never fail, and the bench may not plant a fault inside the design. The BIST
           unit testbench with injected faults kills it, as below.
   ======  ===============================================================================================================

The unit testbench of the BIST path (``make unit-bist-faults``) runs ``tcon_core`` with SRAM models of its own that hold injected
cell faults, and reads the result over SPI. Its last case runs BIST with a stuck-at-1 cell in bank 3, removes the fault and
runs BIST again with no ``rst_n`` in between. Mutant 99 was applied by hand to a copy of ``rtl/mbist.sv`` outside the
repository, by deleting the clear of ``fail_map`` in the start branch (line 95), which is the change the mutant makes to the
logic of ``u_core.u_mbist.fail_map``. Against that copy the bench fails on the second run alone, because every other case
starts after ``rst_n``. On the unchanged RTL at commit 6efff06 all 35 runs pass.

.. code-block:: text

   make unit-bist-faults BIST_FAULTS_MBIST=build/bist_faults/mutant99/mbist.sv \
        BIST_FAULTS_LOG=build/bist_faults/mutant99/bist_faults.log

   ERROR two runs: 1P 2048x64 bank 3: stuck-at-1 1000 bit 17, then fault removed: bist_pass 0, expected 1
   ERROR two runs: 1P 2048x64 bank 3: stuck-at-1 1000 bit 17, then fault removed: BIST_FAIL 008, expected 000
   35 runs, 1 cases missed, 0 other errors
   BENCH FAIL

The sign-off command judges mutants with the benches of ``tcon_top`` only, so 99 still counts as a survivor there. The
controller's own unit bench (``tests/unit/mbist_tb.sv``), which forces cells of the kit's models, also fails when run by hand on
this copy, from its second faulty run on (``fail_map 480 pass 0, expected 400``).

6 Release 1.1
=============

Release 1.1 adds REVISION at 0x000D (Bainbridge-TCON Interface Specification, section 6.1), whose metal field comes from the
tie cell pairs of the register file (commit 5c2c16d). The testbench reads it in the runs ``spi``, ``reset_link``,
``reset_core`` and ``reset_pin``, after the reset of each (commit 76c140b). The run below was made at commit 76c140b.

.. code-block:: text

   signoff run signoff/tcon_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff_rev_mutants

   PASS  bench        14 of 14 items passed, 418 s
   PASS  coverage     3 of 3 items passed, 431 s
   PASS  mutants      2 of 2 items passed, 946 s
   lines 100 % (at least 90), 1264 of 1264 covered
   branches 98.621 % (at least 90), 572 of 580 covered
   all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
   SIGNOFF PARTIAL tcon_top (not signed off): 5 passed

The table compares the run with the sign-off of R14, on the RTL of release 1.0.

.. table:: Release 1.0 and 1.1

   ===========================  ==================  ==================
   Figure                       R14                 Release 1.1
   ===========================  ==================  ==================
   Bench runs passed            9 of 9              9 of 9
   Lines covered                1,262 of 1,262      1,264 of 1,264
   Branches covered             570 of 578          572 of 580
   All modules (bar 26 of 30)   27 of 30            27 of 30
   Control logic (bar 14)       17 of 20            17 of 20
   RTL simulation, all runs     38.0 s              34.0 s
   ===========================  ==================  ==================

The eight branches left uncovered are those of R14, one of them three lines lower in ``rtl/reg_file.sv``. The new case item of
REVISION is covered. The survivors are the six of section 5, with the same numbers and reasons. No mutant was drawn in the
REVISION logic (the draw follows each expression's own text), and the run left no new survivor to answer. The cycle and window figures of the bench are those of R14. The simulation times are sign-off's
figure ``rtl_simulation_s`` on a shared machine.

The reads were first seen to fail. With the RTL of commit b3a045b, which has no REVISION, the runs ``spi``, ``reset_link``,
``reset_core`` and ``reset_pin`` fail in the simulator on their REVISION reads alone, and every other check in them passes.
With a copy of the release 1.1 RTL whose bit 2 is moved to its tie-high cell (``METAL_REVISION`` 4), ``spi`` and
``reset_pin`` fail in the same way. The unit testbench of the SPI registers fails with four errors on the old RTL and passes
on commit 76c140b (300 transfers).

.. code-block:: text

   ERROR 8808000 REVISION reset: register 0x000d reads 0x0000, expected 0x0010 (mask 0xffff)
   ERROR 944868000 REVISION after link reset: register 0x000d reads 0x0000, expected 0x0010 (mask 0xffff)
   ERROR 952783000 REVISION after chip reset: register 0x000d reads 0x0014, expected 0x0010 (mask 0xffff)

The gate-level runs, equivalence and the layout checks were not part of this run. The moved-bit case was run by hand and has
no make target.

7 Release 4.0
=============

Release 4.0's sign-off (R60) kept release 3.0's eight survivors under new numbers. An extra testbench of ``tcon_top``,
``tests/bench/tcon_extra_tb.sv``, now runs in the coverage and mutants checks through ``[[extra_bench]]`` in
``signoff/tcon_top_4_0.toml``. It does not count at a release, so the locked testbench alone still binds there. It drives the
ports only and checks what the Bainbridge-TCON Interface Specification states: a read that the core has not answered returns 0
(section 5.1), and a control word counts as a framing error inside a line only before its 600th word (section 3.3). The
Bainbridge-TCON Timing Controller specification, section 5.1, holds the SRAM enables inactive while ``scan_en`` is 1. The
table lists the runs.

.. table:: Runs of the extra testbench

   ==============  =======================================================================================  ======
   Run             Test                                                                                     Mutant
   ==============  =======================================================================================  ======
   ``clock_stop``  ``rst_n`` pulsed with ``core_clk`` stopped: every output low during the pulse, then two  23
                   reads before the clock runs again return 0, and after it ID, CONTROL at its reset value
                   and one HS pulse of 20 pixel clocks
   ``bist_fault``  BIST with ``scan_en`` raised in its second March element, which holds every SRAM         100
                   enable off: all 11 macros fail. A second run clears BIST_FAIL and bist_pass at its
                   start and passes
   ``long_line``   a lost CRC word runs line 0 into line 1, and a FRAME_START after 1,022 data words cuts   110
                   the frame off. It comes after the 600th word, so it counts as an abort and not as a
                   framing error, and the frame behind it is shown in full and then refreshed from the
                   store
   ==============  =======================================================================================  ======

Mutant 23 shows because the register file's reset is asserted without a clock: with the mutant the register file keeps the
answer to the last read before the pulse, and the SPI slave returns it to the first read after ``rst_n``. Mutant 100 needs a
failing BIST, which only a macro that does not respond gives at the ports. Mutant 110 moves the line count from its limit of 601
to 605, from where it counts on and wraps, so after 1,022 words it reads 1 and takes the FRAME_START for a control word inside a
line.

Every run passes on the RTL in the simulator, and in Verilator from a start of zeros, of ones and from 12 random starts. The
first version took ``rst_n`` low from time zero, as the locked testbench does. Verilator then gives a reset net that starts
low no falling edge, so the SPI registers, which see no ``spi_sclk`` edge in reset, kept their start values, and from a random
start an RTL assertion fired at the first clock edge. The testbench now takes ``rst_n`` low with ``test_mode`` high before the
first clock edge, so that the bypass passes the edge to every reset net.

.. code-block:: text

   signoff run signoff/tcon_top_4_0.toml --only lock,design,bench,coverage,mutants -j 4 --out build/mut_1

   PASS  coverage     3 of 3 items passed, 293 s
   PASS  mutants      2 of 2 items passed, 683 s
   lines 100 % (at least 90), 1341 of 1341 covered
   branches 98.678 % (at least 90), 597 of 605 covered
   all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

The table compares the run with R60's mutants check, which had the locked testbench alone.

.. table:: Release 4.0 before and after

   ===========================  ==================  ==================
   Figure                       R60                 Extra testbench
   ===========================  ==================  ==================
   All modules (bar 26 of 30)   26 of 30            27 of 30
   Control logic (bar 14)       16 of 20            18 of 20
   Lines covered                99.9%               100%
   Branches covered             97.9%               98.7%
   Extra runs in Verilator      -                   2.2 s
   ===========================  ==================  ==================

The three runs took 0.15 s, 0.53 s and 1.55 s in the mutants check's Verilator build. Five survivors are left, for the
reasons below.

.. table:: Survivors left in release 4.0

   ======  ===============================================================================================================
   Mutant  Reason
   ======  ===============================================================================================================
   12      The encoder's clock gate stays open. The gate closes only where every register behind it would load its own
           value, which the encoder's assertion checks, so an open gate changes power and no port.
   18      ``req_write`` is written at every change of the request toggle, and the register file reads it only after
           such a change. Both toggles are cleared by ``rst_n``, so the value that the mutant keeps is never read.
   28      ABORT_COUNT saturates at 65,533, which needs 65,533 aborted frames, one at most in each panel frame.
   94      The leftover self-refresh writes put black into the first eight pixels of half 0 of the line buffer, and with
           a clock running they drain during the reset. Store frames are black until a link frame completes, and a link
           frame writes each line in full before it is shown.
   95      The mutant clears ``rd_data`` in every idle cycle and keeps it during a fetch that meets BIST. The register
           file starts a fetch at least two cycles after the last answer, so the kept value is 0, as in the design.
   ======  ===============================================================================================================

The bench check, gate simulation and every layout check were not part of this run. The extra testbench has no make target of
its own. It now drives SPI through the locked testbench's master module, ``tcon_spi_master``, in place of its own copy of that
transfer, and the same checks gave the same figures and survivors again (R65, section 4).
