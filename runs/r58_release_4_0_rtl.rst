=====================================================
R58 Release 4.0: Test Logic RTL and Its Checks
=====================================================

1 Design
========

Release 4.0's RTL is release 3.0's with ``eco/revision_4_0.patch`` (REVISION 0x0040) and then ``eco/dft_4_0.patch`` applied to a
copy in ``build/release_4_0/src`` by ``make release-4-0-source``. The test logic is that of specification sections 12 and 13:
macro enables held off in test mode, the banks' capture gates shut in capture with a 16-bit observe register per bank, XOR fold
bypasses into the capture registers of the other macros, and a test-mode bypass in each data and handshake synchronizer. The
synchronizer bypasses (section 12.5) and the bank fold of one BIST data pin (design review, item T5) came after the review of the
plan, in commit 0797918. No register of release 3.0 is renamed.

2 Checks
========

The table gives each check with its planted fault, run on the patch of commit 0797918 unless it says otherwise.

.. list-table:: Release 4.0 RTL checks
   :header-rows: 1
   :widths: 28 42 30

   * - Target
     - Result
     - Planted fault
   * - ``release-4-0-bench``
     - all nine runs pass with no RTL assertion error (workload 48.4 s)
     - none
   * - ``release-4-0-bench-lines``
     - only the REVISION constant changed
     - ``release-4-0-bench-lines-bad`` fails on line 62
   * - ``release-4-0-unit-benches``
     - register file, panel and SRAM wrapper benches pass
     - ``release-4-0-unit-sram-test-bad``: each of 7 faults fails
   * - ``release-4-0-equiv``
     - equal to release 3.0 with ``test_mode`` and ``scan_en`` at 0, proved in 3.6 s
     - ``release-4-0-equiv-bad`` (a BIST enable held by a BIST write) is not equal
   * - ``release-4-0-observe-reach``
     - 113 single input flips, none unobserved
     - the fold before item T5 left 1 of 113 unobserved
   * - ``release-4-0-test-exit``
     - the ordered return passes with BIST status 0x0018
     - the draft's order and a live exit fail

The RTL proof reads release 3.0 with the release 4.0 revision patch and release 4.0 flat, ties both test pins low, makes the
macros' pins ports shared by both sides, samples every clock, starts both from all zeros and proves the miter with ABC's
``dprove``. Comparing plain release 3.0 fails at frame 69 on REVISION, as it must.

3 Size
======

With the default 8 synthesis threads, release 4.0 has 33,515 cells against release 3.0's 32,524, 6,373 registers against
6,277 and 51 clock gate cells against 45 (specification, section 13.3).

4 Not Covered
=============

The locked testbench ties ``test_mode`` low, so the test logic is reached only by the unit benches, the observe reach bench, the
return from test mode and the netlist runs of the pattern checks. The RTL proof starts from zeros and leaves macro outputs free.
The assertions beside release 3.0's unit gates can fire in a capture simulation of the whole chip, because scan loads states
that function never reaches.
