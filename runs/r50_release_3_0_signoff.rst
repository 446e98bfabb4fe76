=====================================================
R50 Release 3.0 Sign-off
=====================================================

1 Run
=====

``make release-3-0-signoff`` from a clean clone of commit 38cc521, with ``build`` linked to an empty folder. It synthesized
release 3.0, built its layout to GDS, and ran sign-off's whole configuration ``signoff/tcon_top_3_0.toml`` (BIST workload, ``-j
8``, ``--record``) beside the equivalence of the final netlist, the project's own checks, the RTL checks of the gates and the unit
testbenches, the link and self-refresh variants, and after sign-off the clock tree check on its parasitics. The layout took 3.5
min and the sign-off 45.5 min (2,733 s for its last check, the DRC deck). Its final DEF has the SHA-256 sum fc047904...; the
trial layout of R49 with the same commit's scripts gave the same file.

Two side runs stopped at their start: the own checks and the power variants each began by writing release 3.0's source list,
and both wrote it at once (``mv: cannot stat 'build/release_3_0/synth/files.f.new'``). The make command therefore ended with
status 2, although its summary printed ``release-3-0-signoff: release 3.0 PASS``. The two were run again by themselves in the
same clone and build, on the same layout (``make release-3-0-power`` and ``make release-3-0-checks``), and both passed; the
summary of R50 shows their results. Commit e5dd3c4 starts the side runs with no prerequisites of their own and writes those
lists through a file of each shell's own; R55 repeats the whole command from a clean clone with it.

.. code-block:: text

   SIGNOFF PASS tcon_top_3_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   release-3-0-equiv-final: PASS build/flow_3_0/6_final.odb
   release-3-0-signoff: release 3.0 PASS

2 Timing
========

Sign-off's worst slack in each mode and corner, in ns, is given below (setup, hold). The worst setup in the functional and BIST
modes is the ``link_credit`` output at the slow corner, and the worst hold a SPI register into a lockup latch at the fast corner.

.. table:: Slack of release 3.0 (R50)

   ======  ================  ================  ================
   Mode    Slow              Typical           Fast
   ======  ================  ================  ================
   func    +0.475 / +0.357   +1.396 / +0.207   +1.454 / +0.121
   shift   +1.843 / +0.364   +4.659 / +0.207   +6.045 / +0.121
   bist    +0.475 / +0.357   +1.396 / +0.207   +1.454 / +0.121
   ======  ================  ================  ================

The link ports, balanced on the correlated extraction without release 2.0's hold split, keep +0.475 ns of setup and +0.270 ns
of hold at ``link_credit``, and 0.954 ns of setup on the bank read. The clock tree check on sign-off's parasitics of the slow
corner:

.. code-block:: text

   clock_tree: figure core_clk_skew_ns 0.485 (limit 0.6)
   clock_tree: figure core_clk_tap_spread_ns 0.479 (limit 0.6)
   clock_tree: figure link_clk_insertion_ns 2.493 at u_core.u_link_fifo.storage[10][3]$_DFFE_PN0P_/CLK (limit 3.5)

Both clock aims, 0.5 ns of skew and 3.0 ns of link insertion, are met, the skew with 0.015 ns to spare. The trial of R49 with
the spare step's older placement gave 0.432 ns; the clock trunk is otherwise the same.

3 Power
=======

Sign-off's power check at BIST and the two variants' runs (``--only bench,placement,power,ir,goals``), against release 2.0's
figures of R44 in the same windows, by group (mW):

.. table:: Power of release 3.0 against release 2.0 (R44, R50)

   ============  =======  =======  ======  ======  ============  ============
   Group         BIST     BIST     Link    Link    Self-refresh  Self-refresh
                 2.0      3.0      2.0     3.0     2.0           3.0
   ============  =======  =======  ======  ======  ============  ============
   macros        60.648   60.648   2.612   2.612   1.314         1.314
   registers     22.857   10.126   21.578  8.717   22.879        7.642
   clock tree    12.836   8.663    12.859  7.214   12.827        6.726
   other logic   0.395    0.423    0.547   0.566   0.092         0.098
   pads          7.161    7.161    10.487  10.487  9.827         9.827
   total         103.897  87.020   48.084  29.596  46.939        25.607
   core          96.736   79.860   37.597  19.109  37.112        15.779
   ============  =======  =======  ======  ======  ============  ============

Core power is 50.8% of release 2.0's in the link workload (goal 75%, 28.198 mW) and 42.5% in self-refresh (goal 50%, 18.556
mW), and the BIST total is 87.020 mW against release 2.0's 103.897 mW. Each variant's goals check passed its five items. The
pads draw exactly release 2.0's power in all three windows. In self-refresh the gated units draw almost nothing: the encoder
0.013 mW, the pixel unpack unit 0.001 mW, the decoders 0.040 and 0.062 mW and the link FIFO 0.588 mW, against 4.42, 2.09, 1.13,
1.11 and 4.60 mW in release 2.0. Static drop at BIST is 0.61% on VDD (7.34 mV) and 0.57% on VSS, within the goal of 1.2%.

4 Checks
========

Every own check and planted fault passed on the layout (rerun, section 1), with the spare fabric at 29 groups, the worst spread
43.5 um (limit 100 um) and the worst distance 500.2 um (aim 600 um), the latency at 8 cycles, and the scan chains flushed with
the gate tap's test-enable fault failing a chain. The RTL checks of the gates passed: the bench-lines check and its fault, the
unit benches and the panel bench's X fault, the FIFO proof and its fault, every gate assertion firing with its enable or drain
one cycle short, and the open-share check with its planted fault. The final netlist was proved equal to release 3.0's RTL with
the gate copies allowed. Sign-off's own RTL check passed with a note that 20 of its 21,813 compare points (overdrive's
``out_pixel`` bits) rest on 20,000 random cycles rather than a proof.

5 Mutants
=========

Sign-off's mutants caught 26 of 30 (86.7%, bar 85%) and 16 of 20 in control logic (80%, bar 70%). The survivors and what would
catch each:

.. list-table:: Surviving mutants of release 3.0 (R50)
   :header-rows: 1
   :widths: 8 46 46

   * - Mutant
     - Change
     - What would catch it
   * - 11
     - the encoder's drain count held away from 0, so its gate stays open
     - the open-share check (``make release-3-0-gate-share``), whose planted fault holds the same gate open; a gate held open
       changes no function
   * - 17
     - the SPI slave's ``req_write`` without its reset
     - a bench run that starts a SPI write within the first SPI clock after ``rst_n`` rises
   * - 22
     - the register domain's reset synchronizer's second stage without its reset
     - a check of the register file's state in the first core cycles after ``rst_n``, before the synchronizer releases
   * - 28
     - a constant bit of ABORT_COUNT's saturation test inverted
     - a run with more than 65,534 aborted frames, far beyond any bench run
   * - 94
     - frame control's ``scan_left`` without its reset
     - a core reset in the middle of a store frame, followed by a store frame read before ``scan_left`` is loaded again
   * - 95
     - dimming's readback during BIST answered as outside BIST
     - a histogram readback requested while BIST runs
   * - 100
     - the BIST controller's fail flags not cleared at ``start``
     - a second BIST run after a failing one, which only the BIST fault bench (R19) runs
   * - 110
     - one bit of link_rx's line word count inverted
     - a link line of a length that differs from the expected one in that bit, which the framing check then counts
