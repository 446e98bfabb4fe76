==========================================
Bainbridge-TCON Integration Notes
==========================================

1 Scope
=======

These notes are for the team that takes ``tcon_top`` into a package and onto a board, or into a larger die. The function is in the
Bainbridge-TCON Timing Controller specification and the ports and registers in the Bainbridge-TCON Interface Specification.
Figures here are those of release 1.1: the final layout, which ``make signoff`` built from a clean checkout of commit db22503
(run R18 in the run table), that run's sign-off, and the release and hand-off run R19 on the same layout. Where a figure is
still release 1.0's (run R14, commit c863737), the text says so.

Release 1.2 makes the polarity of ``pnl_hs``, ``pnl_vs`` and ``pnl_de`` programmable by a change in metal and via alone on the
base layers of release 1.1 (section 10). Its figures are marked with their run: R23 for the change on release 1.1's layout and
its own checks, and R24 for the change's whole sign-off, which ended in SIGNOFF PASS. Release 2.0 is a compact derivative of
release 1.2 on new base masks (section 11), whose figures are those of its sign-off run R39 and its hand-off run R41. Release 3.0
adds clock gating to release 2.0 (section 12), with the figures of its sign-off run R50 and its hand-off run R53. Release 4.0
adds production test logic and scan patterns to release 3.0 (section 13), with the figures of its sign-off, pattern, release
and hand-off run R66.

Each release is built as the table below gives. Every file is written under ``build/``, and no view is committed.

.. table:: Builds of each release

   =======  =====================  ===================================================  ==================  ======================
   Release  Source                 Commands                                             Layout              Hand-off
   =======  =====================  ===================================================  ==================  ======================
   1.0      commit c863737         ``make signoff``, ``make release``,                  ``build/flow``      ``build/handoff``
                                   ``make handoff``
   1.1      commit db22503, or     ``make signoff``, ``make release``,                  ``build/flow``      ``build/handoff``
            main                   ``make handoff``
   1.2      main                   ``make signoff``, ``make handoff``,                  ``build/flow_1_2``  ``build/handoff_1_2``
                                   ``make change-release``, ``make change-handoff``
   2.0      commit 668117c, or     ``make derivative-signoff``,                         ``build/flow_2_0``  ``build/handoff_2_0``
            main                   ``make derivative-release``,
                                   ``make derivative-handoff``
   3.0      commit 38cc521, or     ``make release-3-0-signoff``,                        ``build/flow_3_0``  ``build/handoff_3_0``
            main                   ``make release-3-0-release``,
                                   ``make release-3-0-handoff``
   4.0      main                   ``make release-4-0-signoff``,                        ``build/flow_4_0``  ``build/handoff_4_0``
                                   ``make release-4-0-release``,
                                   ``make release-4-0-patterns``,
                                   ``make release-4-0-handoff``
   =======  =====================  ===================================================  ==================  ======================

On main, ``make signoff`` builds release 1.1's layout from the frozen RTL with the stage scripts that every release shares,
which give release 1.1's DEF unchanged (R45, R51), and runs its sign-off. Beside it, the change is applied to that layout and the change's sign-off runs on the result. The
summary ends with the verdict of each release, for example ``signoff: release 1.1 PASS, release 1.2 PASS``. ``make
change-release`` runs the release bars on the changed layout. ``make change-handoff`` compares its scan chain description with
release 1.1's in ``build/handoff``, so ``make handoff`` must run before it.

2 Hand-off Views
================

``make handoff`` writes the views below into ``build/handoff`` from the final layout of ``build/flow`` and the sign-off run of
``make signoff``, whose power window the activity files follow. The timing models, netlists, parasitics and edge rates take a few
minutes once the layout exists, and the two activity dumps about 20 minutes of simulation. The views of release 1.1 were written
by ``make handoff`` in the clean checkout of commit db22503 that R18 built, on R18's layout and with R18's sign-off folder (run
R19). None of the views is committed.

.. table:: Hand-off views

   ==============================  ==================================================================================
   File                            Content
   ==============================  ==================================================================================
   ``tcon_top.gds``                the chip with fill and seal ring, top cell ``tcon_top``
   ``tcon_top.lef``                abstract of the chip: outline and bond pad pins
   ``tcon_top_slow.lib``           timing model in the functional mode at 1.08 V, 125 C
   ``tcon_top_typ.lib``            the same at 1.2 V, 25 C
   ``tcon_top_fast.lib``           the same at 1.32 V, -40 C (the SRAMs at their nearest view, -55 C)
   ``tcon_top.v``                  netlist of the layout
   ``tcon_top_pg.v``               the same with supply pins
   ``tcon_top.spef``               parasitics of the routed wires, coupling included, on the kit's nominal rules
   ``tcon_func.sdc``               constraints of the functional mode
   ``tcon_shift.sdc``              constraints of scan shift
   ``tcon_bist.sdc``               constraints of the BIST mode, which read ``tcon_func.sdc`` from the same folder
   ``model_CORNER.sdc``            the functional constraints that each timing model was written from
   ``tcon_top_edges_CORNER.txt``   edge rates at every output pad under the board loads of the constraints
   ``tcon_top_pads.csv``           the pad order (section 7)
   ``tcon_top_scan_chains.txt``    the scan chains in shift order (section 5)
   ``tcon_top_spares.csv``         the spare cells: instance, cell, group, region and place in um (section 9)
   ``activity_bist.vcd.gz``        activity of the power virus, BIST at speed, over sign-off's power window (section 8)
   ``activity_workload.vcd.gz``    activity of the link workload over its own window (section 8)
   ``activity.txt``                the window and scope of each activity file
   ==============================  ==================================================================================

Each timing model is written in a session of its own, on wires extracted from the layout, from the functional constraints
without the board's driving cell, so that a top's own drivers are not counted twice. The models have these limits:

* ``pnl_clk`` is a clock generated inside the chip and forwarded to its pad. The models give that output no timing arc and time
  the panel outputs from ``core_clk``, so their timing against ``pnl_clk`` at the pins, which the specification budgets (60 ns
  output delay), is not in the models. Time it from the SDC and the netlist.
* Path exceptions with ``-through`` or ``-to`` are left out of the models, so the models may be tighter than the chip's own
  sign-off. The clock domain crossings inside the chip are bounded by ``set_max_delay`` in the SDC.
* The kit's extraction rules are nominal only. Sign-off takes the maximum and minimum as 1.12 and 0.88 times the capacitance.

``make change-handoff`` writes release 1.2's views into ``build/handoff_1_2``. It writes every view of the table above from the
changed layout in ``build/flow_1_2`` and the change's sign-off folder ``build/signoff_1_2``, and adds the files below.

.. table:: Added views of release 1.2

   ==============================  ==================================================================================
   File                            Content
   ==============================  ==================================================================================
   ``tcon_top_change_list.csv``    every spare cell that the change uses, every pin that it connects and every net that
                                   it routes again, with instance, cell, pin, net and place in um (16, 62 and 43 rows
                                   in R23)
   ``tcon_top_mask_layers.csv``    every GDS layer and datatype that differs from release 1.1, with the shapes removed
                                   and added, whether it is a mask layer, and the cells that hold the change (section
                                   10.2)
   ``tcon_top_drop.txt``           static drop per rail at BIST and at the link workload, from ``make rail-drop`` on the
                                   changed layout
   ==============================  ==================================================================================

Two views of release 1.1 change in form. ``tcon_top_spares.csv`` gains a ``used_by`` column, which holds ``release_1_2`` for
the 16 cells that the change uses and is empty for every other spare. ``tcon_top_scan_chains.txt`` must list the same chains as
release 1.1's, element for element, apart from its comment lines, and ``make change-handoff`` fails otherwise. Run R27
wrote release 1.2's hand-off in 17 min, from the layout of R26; its scan chain description equals release 1.1's in all 6,218
elements, and its drop per rail at BIST is 10.18 mV (0.85%) on VDD and 10.03 mV (0.84%) on VSS at the workload's power, against
the 1.6% limit, and 1.06% and 1.05% at 1.25 times it, against 2%.

3 Package and Board
===================

The die is 3,517 x 3,517 um with a core of 2,798.88 x 2,800.98 um. It has 75 pads with 70 x 70 um bond pads: 57 signal pads, 5
core VDD and 5 core VSS pads (at least one pair on each edge) and 8 I/O supply pads. The pad order of each edge is set in
``flow/pads.tcl``: link pads on the west edge with ``link_clk`` at the centre of the group, the panel bus on the east edge
continuing onto the south, and SPI, ``core_clk``, ``rst_n``, ``test_mode`` and ``scan_en`` on the north edge. The core supply is
1.2 V, and the I/O cells were timed with the kit's views at 3.0 V (slow), 3.3 V (typical) and 3.6 V (fast) I/O supply.

The chip was timed with these board conditions, which a board must meet or the timing must be redone:

.. table:: Board conditions used in timing

   ==================================================  ==========================================================
   Item                                                Value
   ==================================================  ==========================================================
   Input drivers                                       as strong as the kit's ``sg13g2_buf_4``
   ``link_credit``, ``link_rclk`` load                 5 pF (the receiver die beside the chip)
   ``pnl_*`` and ``spi_miso`` load                     10 pF (the panel behind a flex)
   Link inputs                                         1.0 to 8.1 ns after ``link_clk`` at its pin
   ``link_credit``                                     8.1 ns before ``link_rclk`` at its pin
   SPI inputs and output                               45 ns each way against ``spi_sclk``
   Panel outputs                                       60 ns output delay against ``pnl_clk``
   ==================================================  ==========================================================

The loads lie above the output pads' Liberty limit of 2.1 pF but inside their delay tables, which reach 15 pF. The edge rates at
the pads under these loads are given below for the slow corner (1.08 V, 125 C, 3.0 V I/O supply), as ``make handoff`` wrote them
on the layout of R18 (``tcon_top_edges_slow.txt``); they equal release 1.0's. The load counts 1.62 pF of bond pad wire as the flow
extracts it, where sign-off's extraction gives about 0.2 pF, so the edges at 10 pF are slightly faster.

.. table:: Output edges at the slow corner

   ===============================  ===========  ==========  ==========
   Outputs                          Load (pF)    Rise (ns)   Fall (ns)
   ===============================  ===========  ==========  ==========
   ``pnl_*``, ``spi_miso``          11.62        4.55        4.30
   ``link_credit``, ``link_rclk``   6.62         2.77        2.59
   ===============================  ===========  ==========  ==========

An edge of 4.5 ns is 3% of the 141.18 ns period of the 7.08 MHz panel bus and 5% of the 100 ns SPI period. The pad's delay into
the load (5.0 ns at the slow corner) lies inside the timed paths, which in R18 meet the panel's 60 ns output delay with 69.8 ns to
spare and leave ``spi_miso`` a whole ``spi_sclk`` cycle from its launch on one rising edge to its sampling on the next. The slow
edges also keep the switching current of the 28 panel outputs on their flex cable low.

At BIST, the heavier of the two workloads, the chip drew 105.0 mW at the typical corner, 7.2 mW of it in the pads, and the
static drop was 0.84% on VDD and 0.84% on VSS with ideal supplies at the pads (R18). The core supply's decoupling and the
package's resistance are not part of that figure. Section 8 gives the drop per rail and its maps. Release 1.2 draws the same
105.0 mW with the same drop on both rails, and its pads, pins and outline are those of release 1.1 (R24).

4 Clocks and Reset
==================

``core_clk`` (85 MHz, a board oscillator), ``link_clk`` (80 MHz nominal, from the receiver die) and ``spi_sclk`` (10 MHz) are
mutually asynchronous. The core and link clocks reach their registers through planned trunks (specification, section 3.2). The
latest core register is clocked 5.28 ns after the ``core_clk`` port at the slow corner, about 2.15 ns of it the board driver into
the bond pad, and the link registers at most 2.71 ns after the ``link_clk`` pad's input (R18; 4.64 and 1.97 ns in release 1.0).
``link_rclk`` returns ``link_clk`` to the receiver from the leaf of the link tree beside the credit register, and is held low
while the link side is in reset. ``pnl_clk`` is ``core_clk`` / 12. ``rst_n`` is asserted asynchronously and released through a
reset synchronizer in the core and link domains. The SPI domain is reset by ``rst_n`` directly, so ``spi_sclk`` must be low and
``spi_cs_n`` high for 100 ns around its release. The interface specification, section 8, gives what each reset does.

At the receiver die, the link inputs must arrive 1.0 to 8.1 ns after the rising edge of ``link_clk`` at the chip's pin, and
``link_credit`` is valid 8.1 ns before the next rising edge of ``link_rclk`` at the chip's pin and changes no earlier than the
edge that launches it. R18 meets the credit's window with 0.386 ns of setup at the slow corner and 0.279 ns of hold at the
fast corner, with 5 pF on both pins.

Release 1.2 leaves the clock trees as they were, because its three registers are spare flip-flops that already hang on the core
tree. R23 measured 0.485 ns of core clock skew and 2.709 ns of link insertion delay on the changed layout.

5 Test
======

``test_mode`` and ``scan_en`` are static pins on the north edge. In scan shift both are high, and every register is clocked by
``core_clk`` through the test clock muxes at up to 25 MHz. The eight scan chains run from ``link_data[7:0]`` to ``pnl_data[7:0]``
and hold 771 to 777 flops each in R18, with lockup latches where a chain passes between clock trees. The shift constraints
(``tcon_shift.sdc``) let the tester drive the scan inputs 1.0 to 10.0 ns after the rising edge of ``core_clk``, and give it 10 ns
of setup before the next rising edge on the outputs. ``make check-scan-shift`` traces the chains of the layout and shifts them in
simulation.

The chains are delivered in ``tcon_top_scan_chains.txt``, which ``make handoff`` writes from a trace of the hand-off netlist. The
file is plain text, and its header names the commit and the layout that it was written from. Lines that begin with ``#`` are
comments. Every other line is one of the two kinds below, with its fields separated by blanks.

.. table:: Scan chain description

   ===========  ==============================================================================================
   Line         Fields
   ===========  ==============================================================================================
   ``chain``    chain, scan input port, scan output port, flops, lockup latches, inversion at the scan output
   ``element``  chain, position, kind (``flop`` or ``lockup``), cell, inversion, instance
   ===========  ==============================================================================================

The elements of a chain are listed in shift order. The flop at position 0 takes the bit at the scan input, and the flop at the
last position drives the scan output. A lockup latch has the position of the flop that it feeds. An inversion of 1 means that the
element receives, or the scan output gives, the complement of the bit shifted in. The instances are named as in ``tcon_top.v``.
``make handoff`` fails unless the file holds all eight chains, each from ``link_data[i]`` to ``pnl_data[i]`` with the flops and
lockup latches of the trace, and ``make check-scan-description-bad`` must fail on a copy that leaves out one flop of chain 5.
Written by ``make handoff`` on the layout of R18 (run R19), the file lists 6,208 flops and 10 lockup latches, and no chain
inverts. The 74 spare flip-flops are in no chain (section 9).

In release 1.2 the chains are those of release 1.1. The three polarity registers are spare flip-flops outside every chain. Scan
shift can still load them with any value through the CONTROL write decode, so a test program must end with ``rst_n`` before
functional use (Bainbridge-TCON Interface Specification, section 4.2). Scan patterns can neither set nor observe them, which
leaves the paths through the three XOR gates to a functional test that writes CONTROL and checks the pins.

Memory BIST runs at speed in the functional clocking. It is started by bit 3 of the ``COMMAND`` register over SPI, and its busy,
done and pass flags and the failing macros are read back from the ``STATUS`` and ``BIST_FAIL`` registers (interface
specification, section 6).

6 Open for Integration
======================

* The kit's complete rule deck, the extra NWell, latch-up, seal ring, device, pad, fill and slot rules included, found no
  marker on release 1.1's GDS (run R16); the release bars leave those rules out for a design of over 10,000 cells.
* Sign-off does not check antennas on the inputs of the bond pads and of the kit's 16 mA output pads, whose LEF has no gate
  area. The kit's antenna rules with diodes counted strictly (``make check-antenna-strict``) found no marker on the GDS of R11
  or on the final GDS of R14 (record of R14, section 6), nor on the final GDS of release 1.1 (R18's GDS, 66 min).
* A metal-only change follows the specification, section 9.3. The rehearsal of R20 passed sign-off's ``frozen``, routing,
  antenna, main DRC deck and LVS checks; its timing was not analysed.
* ``test_mode`` must be static, because a change while clocks run can give short pulses through the test clock muxes of the
  link, SPI and panel trees.
* Equivalence of the final netlist with the RTL is proved with ``scan_en`` and ``test_mode`` at 0 only.
* Up to release 3.0, scan test patterns and fault coverage are not part of this repository, and only chain shifting is
  checked. Release 4.0 adds both (section 13).
* For release 1.2, scan capture with the polarity bits set was not simulated. The strict antenna rules found no marker in
  their 31 rules on its GDS (R27), and the kit's complete rule deck none (R25). ``make signoff`` from a clean checkout gave
  SIGNOFF PASS for both releases (R26).

7 Pad Order
===========

The pads are numbered counter-clockwise as seen from above, from the north-west corner. Pad 1 is the northmost pad of the west
side, and the numbers run south along the west side, east along the south side, north along the east side and west along the
north side. Bond pad centres are given in um from the lower-left corner of the die, which is the origin of the layout.

The table below lists the 75 pads in that order. It was written from the final layout of run R14, whose pads stand where they did
in R07b, and written again from that of R18 with the same content.

.. include:: pad_order.rst

The table and the hand-off file ``tcon_top_pads.csv`` are written by ``scripts/pad_order.py`` from the layout's DEF, and the
file's first line names the script and the DEF. ``make pad-order`` writes the file into ``build/handoff`` and this table from the
final layout, and ``make handoff`` includes the file. The script writes nothing and fails when the order of any side differs from
``flow/pads.tcl``, or when one of these pad rules of the Bainbridge-TCON Timing Controller specification (sections 6 and 7) is
broken:

* 75 I/O cells, each with exactly one bond pad, of which 57 are on signal ports, 5 on VDD, 5 on VSS and 8 on the I/O supply
* the link pads on the west side, with ``link_clk`` at the centre of the group
* the panel bus on the east side, continuing onto the south across the south-east corner
* the SPI, ``core_clk``, ``rst_n``, ``test_mode`` and ``scan_en`` pads on the north side
* a VDD and a VSS pad on every side

Pads are placed in the floorplan and do not move after it, so CI runs the same check on the placed layout
(``make check-pad-order``). ``make check-pad-order-bad`` derives five faulty layouts from it and requires each to fail under its
own rule: two link pads swapped, a link pad swapped with an SPI pad, a panel pad swapped with ``spi_miso``, the north VSS pad
swapped with the south IOVSS pad, and a bond pad moved onto its neighbour's place. Where pads are swapped to break a rule, a copy
of the pad order is swapped as well, so that only the rule can catch the fault.

8 Power Workloads and Static Drop
=================================

The specification names two power workloads: full-rate link bursts in which every pixel inverts each frame and every zone and
bin is hit (bench run ``test=workload``), and memory BIST at speed (``test=bist``). BIST is the heavier and is the power
workload of sign-off. The core is fed at its five VDD and five VSS pads. Every figure in this section is taken at the typical
corner (1.2 V, 25 C) with ideal supplies at the bond pads, and the pads' own current is left out of the core rails. The
specification's limit is 2% of 1.2 V on each rail at 1.25 times the workload's power, which is 1.6% at the power itself.

Figures come from two runs on the final layout of release 1.1, which ``make signoff`` built from a clean checkout of commit
db22503 (run R18). "R18 sign-off" is that run's sign-off, whose power and ir checks passed. "Drop run" is ``make rail-drop`` in
the same checkout on the same layout after the hand-off of R19, which solves each rail with the layout tool's power grid analysis
from the activity below (``scripts/rail_drop.tcl``). Sign-off analyses the drop at BIST only, so every figure of the link workload
is an estimate of the drop run.

8.1 Activity
------------

``make handoff`` writes the activity of both workloads into ``build/handoff`` as VCD dumps of the final netlist, compressed with
gzip, and states each window in ``activity.txt``. The dumps are taken from the netlist of the final layout without bond pads in
the functional clocking (``core_clk`` at 11.765 ns) and without cell delays, so glitch power is not in them. The files and their
windows are listed below.

.. table:: Activity files

   ============================  =================  ===============================  =================  ================================
   File                          Bench run          Window (ns of simulation time)   Length             Scope of the chip
   ============================  =================  ===============================  =================  ================================
   ``activity_bist.vcd.gz``      ``test=bist``      1,092,017 to 1,242,017           150.0 us, 12,750   ``activity_window_tb/bench/dut``
                                                                                     core cycles
   ``activity_workload.vcd.gz``  ``test=workload``  15,605,216.4 to 15,729,460.5     124.2 us, 10,560   ``power_window_tb/bench/dut``
                                                                                     core cycles
   ============================  =================  ===============================  =================  ================================

The BIST dump is written over exactly the window that sign-off counts power over, the bench's figures
``bist_window_start_ns`` and ``bist_window_end_ns`` that the ``[power]`` table of the sign-off configuration names. The
simulation opens the dump at the first time and ends at the second, so nothing outside the window is in the file and nothing is
cut from it afterwards. The times are read from the activity log of the sign-off run in ``SIGNOFF_RESULTS`` (by default
``build/signoff_full``, which ``make signoff`` writes), and the simulation fails when the bench prints another start. R18
sign-off counted power over the same window. The link workload's dump covers two whole line periods of the second frame, which
inverts every pixel of the first, as the project's own power check takes it.

8.2 Power by Group
------------------

The power of each workload is given below by group. The groups are those of the power report: ``Macro`` (the 11 SRAMs) is
listed as macros, ``Sequential`` (flip-flops and latches, scan flops included) as registers, ``Clock`` (buffers, inverters,
delay cells and clock gates of the clock trees and trunks) as clock tree, ``Combinational`` as other logic and ``Pad`` (the I/O
cells) as pads. R18 sign-off's groups are its power check's figures, which sum to its total.

.. table:: Power by group at the typical corner (mW)

   ==================  ==============  ===============  ===============  ===========================
   Group               Report group    BIST, R18        BIST, drop run   Link workload, drop run
                                       sign-off
   ==================  ==============  ===============  ===============  ===========================
   Macros              Macro           60.65            60.65            2.61
   Registers           Sequential      22.94            11.95            11.96
   Clock tree          Clock           13.88            14.02            14.05
   Other logic         Combinational   0.41             0.41             0.55
   Pads                Pad             7.16             8.74             12.53
   Core, without pads                  97.88            87.03            29.18
   Total                               105.04           95.78            41.71
   ==================  ==============  ===============  ===============  ===========================

The clock tree now also clocks the 74 spare flip-flops, and its power at BIST is 1.7 mW above release 1.0's 12.20 mW (R14). In
release 1.0 the planned trunks of ``core_clk`` and ``link_clk``, with their delay cells, the buffers in front of the SRAM clock
pins and the test clock taps, drew 1.86 mW of the clock tree's power, and the trees below the taps 10.33 mW; that split was not
made again for release 1.1. The drop run counts a register's clock pin at about half of sign-off's power, so its core power at
BIST is 87.0 mW against 97.9 mW, while the macros and the clock tree agree.

8.3 Static Drop per Rail
------------------------

The worst static drop of each rail at BIST, the power workload, is given below. The place is that of the worst node in um from
the lower-left corner of the die, and the instance is the one nearest to it as ``scripts/drop_map.py`` names it, a fill cell on
VDD. The figures at the workload's own power are sign-off's. Those at 1.25 times the power are sign-off's figures scaled by
1.25, because a static resistive analysis is linear in the current.

.. table:: Static drop at BIST

   ====  =================  =========  ==========  ====================  ====================================  =======  ==================
   Rail  Power              Drop (mV)  Drop (%)    Place (x, y um)       Nearest instance                      Limit    Figure
   ====  =================  =========  ==========  ====================  ====================================  =======  ==================
   VDD   97.9 mW (own)      10.12      0.84        (1575.36, 1678.32)    ``FILLER_349_2536``                   1.6%     R18 sign-off
   VDD   122.4 mW (x1.25)   12.65      1.05        (1575.36, 1678.32)    ``FILLER_349_2536``                   2%       R18, scaled
   VSS   97.9 mW (own)      10.12      0.84        (1222.32, 1795.11)    ``clkbuf_3_5__f_clklink_101_net``     1.6%     R18 sign-off
   VSS   122.4 mW (x1.25)   12.65      1.05        (1222.32, 1795.11)    ``clkbuf_3_5__f_clklink_101_net``     2%       R18, scaled
   ====  =================  =========  ==========  ====================  ====================================  =======  ==================

The drop run solves the same grid from the same pads again, and at 1.25 times the power it multiplies every cell's power before
it solves. At BIST it reads 10.18 mV on VDD at ``clkcore_01`` (1,510.80, 1,640.01) and 10.03 mV on VSS at ``clkcore_0``
(1,513.20, 1,636.35), both in the codec channel, and 12.73 mV and 12.54 mV at 1.25 times the power. Release 1.0 read 9.85 mV on
VDD and 9.93 mV on VSS in R14 sign-off.

The drop of the link workload is given below. Every figure is an estimate of the drop run, solved at the workload's own power
and again at 1.25 times it.

.. table:: Static drop at the link workload, estimates

   ====  =================  =========  ==========  ====================  ====================================  =======  ==================
   Rail  Power              Drop (mV)  Drop (%)    Place (x, y um)       Nearest instance                      Limit    Figure
   ====  =================  =========  ==========  ====================  ====================================  =======  ==================
   VDD   29.2 mW (own)      4.17       0.35        (1264.39, 1043.00)    ``clkdelay_2410816``                  1.6%     drop run
   VDD   36.5 mW (x1.25)    5.21       0.43        (1264.39, 1043.00)    ``clkdelay_2410816``                  2%       drop run
   VSS   29.2 mW (own)      3.75       0.31        (1513.20, 1636.35)    ``clkcore_0``                         1.6%     drop run
   VSS   36.5 mW (x1.25)    4.68       0.39        (1513.20, 1636.35)    ``clkcore_0``                         2%       drop run
   ====  =================  =========  ==========  ====================  ====================================  =======  ==================

The link workload's worst VDD node lies at ``clkdelay_2410816``, a buffer that the flow's repair inserted, south of the lower bank
row, and its worst VSS node is the drop run's worst VSS node at BIST. Registers carry 41% of the link workload's core power, so
the drop run's lower register power weighs more here than at BIST. Even with every current counted twice, the VDD drop at 1.25
times the power would be 10.4 mV (0.87%). Decoupling, the package's resistance and the I/O supplies are not part of any figure in
this section, and a top that feeds the core through its own grid must share the 2% between its levels.

8.4 Drop Maps
-------------

The maps below show the drop of each rail at BIST from the voltage files of R18 sign-off, drawn by ``scripts/drop_map.py``
(``make rail-maps``). The SRAMs are grey with their pin edge drawn thick, the squares are the rail's supply pads and the cross
marks the worst node.

.. figure:: images/ir_vdd_bist.png

   VDD drop at BIST, R18 sign-off

.. figure:: images/ir_vss_bist.png

   VSS drop at BIST, R18 sign-off

On both rails the drop is highest in the codec channel between the two rows of frame-store banks, whose pin edges face each other
across it (the lower row's pins at y = 1,610 um and the upper row's at y = 1,909 um), and in the corridors between the banks; the
worst nodes of R18 lie inside the channel. The finer figures below were measured on R14's voltage files for release 1.0 and were
not measured again: within 40 um of a bank's pin edge the drop reached 9.79 mV on VDD at bank 1, where the ``core_clk`` trunk
buffer ``clkcore_0`` stands at the pin edge, and 9.68 mV on VSS at bank 3, both within 0.3 mV of the worst node. Along the channel
the drop fell from the middle of the die toward its ends (VDD from 9.85 mV at x = 1,700 um to 7.4 mV at x = 3,000 um, VSS from
9.93 mV at x = 1,200 um to 5.8 mV at x = 3,000 um), so the distance from the supply pads sets the peak more than the cells at the
pin edges.

9 Revision and Spare Cells
==========================

Release 1.1 prepares the base layers for a change in metal and via alone (Bainbridge-TCON Timing Controller specification,
section 9). Software tells the mask sets apart by the REVISION register at 0x000D (Bainbridge-TCON Interface Specification,
section 6.1), which reads 0x0010 in release 1.1: base-layer revision 1 in bits [7:4] and metal revision 0 in bits [3:0]. Release
1.2 reads 0x0011, metal revision 1 on the same base layers. ID stays 0x7C0D.

Each metal revision bit is wired to one cell of a tie pair, ``u_core.u_reg_file.u_metal_bitN.u_tie_low`` or ``u_tie_high`` (N from
0 to 3), and the pair's other cell has an open output. The eight cells stand side by side in one row, fixed, from (2,997.60,
1,882.44) um measured from the die's lower-left corner, 112 um from the centre of the register file's 936 cells (R18's placement
log). ``make check-revision`` reads the revision that the tie connections give from a netlist written from the layout and compares
it with the interface specification's table. On the final layout of R18 it read metal revision 0. Release 1.2 moves bit 0 from
``u_tie_low`` to ``u_tie_high`` and leaves bits 1 to 3 on their tie-low cells, and the check read metal revision 1 on the changed
layout (R23).

The spare fabric holds 37 groups of 20 cells, 740 cells in all, placed after global placement and kept from every later
optimization. Each group has two inverters, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, a MUX2, an eight-drive buffer, two
flip-flops with asynchronous reset, a tie-high cell, five tie-low cells (four of them tying the group's inputs) and an antenna
diode. The spare flip-flops are clocked by ``core_clk``, or by ``link_clk`` in the link group, stay in reset, and are in no scan
chain. ``tcon_top_spares.csv`` gives every spare instance with its group, region and place. The table below gives the groups by
region on the final layout of R18 (``make check-spares``), with the logic cells of each region and the farthest of them from its
nearest group, by Manhattan distance to the group's centre. The last column gives the cells that release 1.2 uses (R23).

.. table:: Spare groups by region

   ==========================================  ======  =====  ============  ============  ==============
   Region                                      Groups  Cells  Logic cells   Worst (um)    Used in 1.2
   ==========================================  ======  =====  ============  ============  ==============
   North rows (SPI, registers, dimming, BIST)  9       180    3,345         534.8         0
   Codec channel between the bank rows         12      240    21,208        333.9         14
   Corridors between the banks                 4       80     316           503.2         0
   South rows (panel, overdrive, line buffer)  10      200    14,950        542.5         2
   Link group at the west edge                 2       40     808           430.8         0
   Total                                       37      740    40,627        542.5         16
   ==========================================  ======  =====  ============  ============  ==============

The specification's limit is 600 um from every logic cell to its nearest group; the worst cell, ``hold12539``, lies in the south
rows. A metal-only change was rehearsed on the final layout (``make metal-trial``, run R20): REVISION bit 0 moved to its tie-high
cell and bit 1 passed through two spare inverters 225 um away, with every instance locked, 0 router and antenna violations, and
sign-off's ``frozen`` check holding the base layers, pins and outline unchanged. The changed GDS passed the kit's main DRC deck
and LVS; its timing was not analysed.

Release 1.2 takes 16 spare cells from five groups, as the table below gives (R23). The Bainbridge-TCON Timing Controller
specification, section 9.4, lists each cell with its place. No spare diode was used.

.. table:: Spare groups used by release 1.2

   =====  =======  ==========  ===================================================================
   Group  Region   Cells used  Use
   =====  =======  ==========  ===================================================================
   18     channel  7           HS_INVERT and VS_INVERT registers, their hold logic, HS read-back
   17     channel  6           DE_INVERT register and its hold logic, VS and DE read-back
   20     channel  1           XOR gate of ``pnl_vs``
   33     south    1           XOR gate of ``pnl_hs``
   32     south    1           XOR gate of ``pnl_de``
   =====  =======  ==========  ===================================================================

The three polarity registers take the register file's reset net in place of their group's tie-low cell, so they no longer stay
in reset. The other 724 spare cells, 71 of them flip-flops, stay tied and kept for a later change. The spare check on the
changed layout passed with every logic cell still within 542.5 um of a group (R23).

10 Release 1.2
==============

10.1 Board and Software
-----------------------

Release 1.2 adds HS_INVERT, VS_INVERT and DE_INVERT in CONTROL bits 2 to 4, which set the polarity of ``pnl_hs``, ``pnl_vs`` and
``pnl_de`` (Bainbridge-TCON Interface Specification, sections 4.1 and 6.1). A bit at 1 inverts its pin. The bits are cleared by
``rst_n`` alone, and their reset value of 0 gives the active-high pins of releases 1.0 and 1.1. They are kept through both soft
resets and a BIST start. Software tells the releases apart by REVISION, which reads 0x0010 in release 1.1 and 0x0011 in
release 1.2.

Software ported from release 1.1 must write 0 to CONTROL[4:2], which releases 1.0 and 1.1 ignore, and to the reserved bits.
Every CONTROL write loads all five bits, so a write meant for od_enable or od_bypass must carry the polarity bits as they are,
normally after a read of CONTROL. A new polarity reaches the pin at whatever pixel is being shown, so the bits should be set
before the panel is enabled and changed later only in vertical blanking.

A panel with active-low syncs and enable needs care at two resets, because release 1.2 applies the polarity ahead of the output
registers, which the core reset clears:

* After ``rst_n`` the bits are 0, and the pins run the active-high timing until CONTROL is written. The panel must be held in
  its own reset, or kept disabled, until that write.
* A core soft reset clears the three output registers and holds ``pnl_clk`` low, so the pins are low, which such a panel reads
  as asserted, until the first rising edge of ``pnl_clk`` after the reset, about 0.26 us. The panel must be held in reset, or
  kept disabled, from before the soft reset is written until after that edge. Otherwise it can take one false sync and enable
  sample at that edge.

The pads, the pins, the pad order and the board conditions of section 3 are those of release 1.1.

10.2 Masks
----------

Release 1.2 needs new masks for nine layers: Metal1 to Metal5 and Via1 to Via4. Every other layer is that of release 1.1, the
base layers, TopMetal1, TopMetal2, TopVia1 and TopVia2 included. The GDS keeps release 1.1's fill on every layer. The 3,346
metal fill squares that the new wires need room for are dropped, and their place is refilled with 2,694 small squares, so that
no Activ fill moves. Metal1 changes where the new wires reach the spare cells' pins.

The table gives the shapes that each changed mask loses and gains against release 1.1, from the layer-by-layer comparison of the
two GDS files (``make change-masks``, R23). No via mask changes in fill.

.. table:: Masks changed from release 1.1

   ======  ========================  ========================
   Mask    Drawn removed, added      Fill removed, added
   ======  ========================  ========================
   Metal1  81, 114                   73, 0
   Via1    52, 73
   Metal2  242, 343                  311, 19
   Via2    67, 130
   Metal3  170, 389                  340, 198
   Via3    24, 104
   Metal4  75, 352                   1,324, 1,838
   Via4    16, 113
   Metal5  32, 207                   1,298, 639
   ======  ========================  ========================

The comparison fails when any layer outside these nine differs, and it was seen to fail on the merged GDS with a fill of its
own, whose Activ fill squares move with the routing.

11 Release 2.0
==============

11.1 Die and Pads
-----------------

Release 2.0 has release 1.2's function, ports and registers on new base masks, in a die of 3,150 x 3,150 um against the 3,517 um
of releases 1.0 to 1.2 (Bainbridge-TCON Timing Controller specification, section 10). Software tells it apart by REVISION, which
reads 0x0020; CONTROL[4:2] set the sync and enable polarity as in release 1.2 (section 10.1). The 75 pads keep release 1.1's
order and kinds, so the package's bond diagram keeps its order but not its places: the bond pads stand at a pitch of 99 um on the
west edge, 95 um on the east and 199 um on the north and south, 105 um from the die edge, with ``core_clk`` at (1,673, 3,045) um
and ``link_clk`` at (105, 1,567) um. ``build/handoff_2_0/tcon_top_pads.csv`` gives every bond pad's centre. The board conditions,
supplies and port budgets of section 3 hold unchanged.

11.2 Views
----------

``make derivative-handoff`` writes the views of section 2 into ``build/handoff_2_0`` from the layout of ``build/flow_2_0`` and the
sign-off folder ``build/signoff_2_0`` of ``make derivative-signoff``, and adds ``tcon_top_drop.txt``, the static drop per rail of
both workloads at their power and at 1.25 times it. The views of release 2.0 were written on R39's layout in the same clean
checkout (run R41). The scan chain description holds eight chains of 769 to 778 flops from ``link_data[n]`` to ``pnl_data[n]``,
with the three polarity registers of release 1.2 now among the scan flops. The spare-cell file lists 27 groups of 20 cells.

11.3 Clocks and Drop
--------------------

The core clock skew is 0.269 ns and the link clock insertion delay 2.074 ns from the pad's input (R39), within the specification's
limits of 0.6 ns and 3.5 ns and the project's aims of 0.5 ns and 3.0 ns. The returned clock ``link_rclk`` and the credit output
keep their budget with +0.337 ns of setup at the slow corner. The drop per rail of each workload at the typical corner is given below.

.. table:: Static drop per rail of release 2.0 (R41, make rail-drop)

   ========  ====  =====  ==========  ==========  ========  ===================================================
   Workload  Rail  Scale  Power (mW)  Drop (mV)   Drop (%)  Worst place (um)
   ========  ====  =====  ==========  ==========  ========  ===================================================
   BIST      VDD   1.00   85.92       8.96        0.75      (1,575.4, 1,769.4), at bank 2
   BIST      VDD   1.25   107.40      11.20       0.93      (1,575.4, 1,769.4)
   BIST      VSS   1.00   85.92       8.39        0.70      (1,239.3, 1,984.2), a core trunk tap in the codec channel
   BIST      VSS   1.25   107.40      10.48       0.87      (1,239.3, 1,984.2)
   link      VDD   1.00   28.08       3.75        0.31      (1,151.8, 1,156.2), the core trunk's top node
   link      VDD   1.25   35.11       4.69        0.39      (1,151.8, 1,156.2)
   link      VSS   1.00   28.08       3.94        0.33      (1,160.3, 1,153.2), a repair buffer beside it
   link      VSS   1.25   35.11       4.92        0.41      (1,160.3, 1,153.2)
   ========  ====  =====  ==========  ==========  ========  ===================================================

The power is the core's, without the pads, at the typical corner, and the drop is the layout tool's grid analysis with ideal
supplies at the ten core supply pads. Sign-off's own figures on the same layout are 0.73% (VDD) and 0.67% (VSS) at BIST and
0.36% and 0.35% at the link workload (R39), within the derivative's goal of 1.2% and the specification's 1.6% and, at 1.25 times
the power, 2%. The drop maps of BIST are ``doc/images/ir_vdd_bist_2_0.png`` and ``doc/images/ir_vss_bist_2_0.png``.


12 Release 3.0
==============

12.1 Die, Pads and Software
---------------------------

Release 3.0 is release 2.0 with clock gating, on new base masks (Bainbridge-TCON Timing Controller specification, section 11). Its
die, pad ring, bond pads, pins, register map and port behaviour are release 2.0's, cycle for cycle, so section 11's package and
board notes hold unchanged. Software tells it apart by REVISION, which reads 0x0030. No register, command or status bit is added,
and the gates need no setting: each opens by itself when its unit has work.

12.2 Views
----------

``make release-3-0-handoff`` writes the views of section 2 into ``build/handoff_3_0`` from the layout of ``build/flow_3_0`` and the
sign-off folder of ``make release-3-0-signoff``, with ``tcon_top_drop.txt``, the static drop per rail of both workloads at their
power and at 1.25 times it. The Liberty files of the three corners now carry the forwarded panel clock: ``pnl_clk`` has an early
and a late rising-edge arc from ``core_clk``, and the cell declares ``pnl_clk`` as ``core_clk`` divided by 12, so the panel
outputs can be timed against it at the board (R47). The scan chain description holds eight chains of 771 to 779 flops; the spare-
cell file lists 29 groups of 20 cells.

12.3 Power and Gating
---------------------

The table gives the power of each workload by group, measured by sign-off's power check in the same windows for both releases
(R44, R50). The pads draw the same in both, because the ports move alike.

.. table:: Power by workload and group, release 3.0 against release 2.0 (mW, R44 and R50)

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

The gates are listed below, with the share of clock cycles in which each is open in the link and self-refresh windows
(``doc/gate_open_share.txt``, R48). A unit gate is copied into taps of the clock trunk, so the tree below it stops too; the FIFO
entry gates stay inside the link taps.

.. table:: Clock gates of release 3.0 and their open shares (R48)

   ====================================================  =====  =======  ======  ============
   Gate                                                  Clock  Bits     Link    Self-refresh
   ====================================================  =====  =======  ======  ============
   ``u_frame_encoder.u_clock_gate``                      core   1,197    11.4%   0.0%
   ``u_prev_decoder.u_clock_gate``                       core   311      3.8%    1.9%
   ``u_scan_decoder.u_clock_gate``                       core   305      1.9%    3.8%
   ``u_pixel_unpack.u_clock_gate``                       core   568      11.1%   0.0%
   ``u_overdrive.u_clock_gate``                          core   275      11.1%   0.0%
   ``u_dimming.u_clock_gate``                            core   108      12.7%   0.0%
   ``u_frame_store.g_bank[0..5]...u_clock_gate``         core   6 x 64   0.2%    0.2%
   ``u_link_fifo.g_entry[0..31].u_clock_gate``           link   32 x 33  0.2%    0.0%
   ====================================================  =====  =======  ======  ============

Every gate's test enable is ``scan_en``, so every gated register shifts in scan shift, and BIST holds the gates of overdrive,
dimming and the capture registers open. Software has nothing to set.

12.4 Clocks and Drop
--------------------

The core clock skew is 0.485 ns and the link clock insertion delay 2.493 ns from the pad's input (R50), within the
specification's limits of 0.6 ns and 3.5 ns and the project's aims of 0.5 ns and 3.0 ns. The returned clock ``link_rclk`` and
the credit output keep their budget with +0.475 ns of setup at the slow corner. Sign-off's static drop is 0.61% (VDD) and 0.57%
(VSS) at BIST, and 0.21% to 0.23% in the link and self-refresh workloads, within the goal of 1.2% and the specification's 1.6%.
The hand-off's own grid analysis gives each rail at the power and at 1.25 times it in ``tcon_top_drop.txt`` (R53). The drop maps
of BIST are ``doc/images/ir_vdd_bist_3_0.png`` and ``doc/images/ir_vss_bist_3_0.png``.

13 Release 4.0
==============

13.1 Die, Pads and Software
---------------------------

Release 4.0 is release 3.0 with production test logic, on new base masks (Bainbridge-TCON Timing Controller specification,
sections 12 to 14). Its die, pad ring, bond pads, pins, register map, clock gating and port behaviour in function and BIST are
release 3.0's, cycle for cycle, so the package and board notes of sections 11 and 12 hold unchanged. Software tells it apart by
REVISION, which reads 0x0040. The test logic acts only with ``test_mode`` at 1, and BIST is started and read as before.

13.2 Views
----------

``make release-4-0-handoff`` writes the views of section 2 into ``build/handoff_4_0`` from the layout of ``build/flow_4_0``, with
``tcon_top_drop.txt`` and the capture mode's constraints ``tcon_capture.sdc`` beside the other modes'. The production test goes
into the folder ``test``. Its pattern sets come from ``make release-4-0-patterns``, and the hand-off refuses them unless their
pattern files name the SHA-256 of the netlist that the final database gives.

.. table:: Production test views of release 4.0

   =================================  ================================================================================
   File                               Content
   =================================  ================================================================================
   ``tcon_top_stuck.stil``            stuck-at set, 966 patterns, one capture pulse each
   ``tcon_top_transition.stil``       launch-on-capture transition set, 1,848 patterns, pulses 11.765 ns apart
   ``tcon_top_coverage.txt``          fault counts and coverage by model, class, proof and unit, and the test time
   ``tcon_top_coverage_units.csv``    coverage by unit, in columns
   ``tcon_top_not_detected.csv``      every fault not detected, with its class
   ``tcon_top_test_time.txt``         pattern counts and tester time at the 25 MHz shift, BIST included
   ``tcon_top_test_procedure.rst``    power-up, scan, at-speed capture, return to function, BIST start and readout
   ``manifest.txt``                   the netlist's and each file's SHA-256
   =================================  ================================================================================

The scan description ``tcon_top_scan_chains.txt`` holds eight chains of 783 to 791 flops with 12 lockup latches. The 96 observe
flip-flops of the banks close the chains. The figures below are those of R66.

.. table:: Production test of release 4.0

   ==================================  ======================
   Item                                Value
   ==================================  ======================
   stuck-at test coverage              99.43% (fault 91.08%)
   transition test coverage            99.81% (fault 75.45%)
   stuck-at and transition patterns    966, 1,848
   test time with BIST                 89.73 ms
   ==================================  ======================

13.3 Test Limits
----------------

* The macros' functional enable, address, data and mask pins are held off in test mode, so neither scan nor BIST tests them.
  Counted as not detected, they give about 96.4% stuck-at test coverage.
* The transition figure leaves out faults on sites fed only by inputs held through capture. With them it is 86.71%.
* ``test_mode`` must be static. The return from test mode to function is the test procedure's, section 4, with ``rst_n`` low.
* ``scan_en`` is timed against the shift clock when it changes 15 to 25 ns after a rising edge of ``core_clk``, as the STIL
  sets drive it (R66). Driven 1 ns after the edge, as the shift constraints allow for the scan inputs, it missed hold by
  1.49 ns at the slow corner on the layout before the black path patch (R65), so a tester must not move it within about 2.5 ns
  of the edge.
* The STIL files read without error in a STIL parser, which checks syntax, block order and names but not waveform data. The
  lockup latches appear in them as annotations of the scan structures.
