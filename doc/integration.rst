==========================================
Bainbridge-TCON Integration Notes
==========================================

1 Scope
=======

These notes are for the team that takes ``tcon_top`` into a package and onto a board, or into a larger die. The function is in
the Bainbridge-TCON Timing Controller specification and the ports and registers in the Bainbridge-TCON Interface Specification.
Figures here come from the layout of run R07b and its whole sign-off run R09 in ``runs/``.

2 Hand-off Views
================

``make handoff`` writes the views below into ``build/handoff`` from the final layout of ``build/flow``. It runs in under a
minute once the layout exists (``make gds`` builds it).

.. table:: Hand-off views

   ===========================  ==================================================================================
   File                         Content
   ===========================  ==================================================================================
   ``tcon_top.gds``             the chip with fill and seal ring, top cell ``tcon_top``
   ``tcon_top.lef``             abstract of the chip: outline and bond pad pins
   ``tcon_top_slow.lib``        timing model in the functional mode at 1.08 V, 125 C
   ``tcon_top_typ.lib``         the same at 1.2 V, 25 C
   ``tcon_top_fast.lib``        the same at 1.32 V, -40 C (the SRAMs at their nearest view, -55 C)
   ``tcon_top.v``               netlist of the layout
   ``tcon_top_pg.v``            the same with supply pins
   ``tcon_top.spef``            parasitics of the routed wires, coupling included, on the kit's nominal rules
   ``tcon_func.sdc``            constraints of the functional mode
   ``tcon_shift.sdc``           constraints of scan shift
   ``tcon_bist.sdc``            constraints of the BIST mode, which read ``tcon_func.sdc`` from the same folder
   ``model_CORNER.sdc``         the functional constraints that each timing model was written from
   ===========================  ==================================================================================

Each timing model is written in a session of its own, on wires extracted from the layout, from the functional constraints
without the board's driving cell, so that a top's own drivers are not counted twice. The models have these limits:

* ``pnl_clk`` is a clock generated inside the chip and forwarded to its pad. The models give that output no timing arc and time
  the panel outputs from ``core_clk``, so their timing against ``pnl_clk`` at the pins, which the specification budgets (60 ns
  output delay), is not in the models. Time it from the SDC and the netlist.
* Path exceptions with ``-through`` or ``-to`` are left out of the models, so the models may be tighter than the chip's own
  sign-off. The clock domain crossings inside the chip are bounded by ``set_max_delay`` in the SDC.
* The kit's extraction rules are nominal only. Sign-off takes the maximum and minimum as 1.12 and 0.88 times the capacitance.

3 Package and Board
===================

The die is 3,517 x 3,517 um with a core of 2,797.44 x 2,800.98 um. It has 75 pads with 70 x 70 um bond pads: 57 signal pads, 5
core VDD and 5 core VSS pads (at least one pair on each edge) and 8 I/O supply pads. The pad order of each edge is set in
``flow/pads.tcl``: link pads on the west edge with ``link_clk`` at the centre of the group, the panel bus on the east edge
continuing onto the south, and SPI, ``core_clk``, ``rst_n``, ``test_mode`` and ``scan_en`` on the north edge. The core supply is
1.2 V; the I/O cells were timed with the kit's views at 3.0 V (slow), 3.3 V (typical) and 3.6 V (fast) I/O supply.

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

The loads lie above the output pads' Liberty limit of 2.1 pF but inside their delay tables, which reach 15 pF.

At BIST, the heavier of the two workloads, the chip drew 101.3 mW at the typical corner, 7.2 mW of it in the pads, and the
static drop was 0.81% on VDD and 0.80% on VSS with ideal supplies at the pads (R09). The core supply's decoupling and the
package's resistance are not part of that figure.

4 Clocks and Reset
==================

``core_clk`` (85 MHz, a board oscillator), ``link_clk`` (80 MHz nominal, from the receiver die) and ``spi_sclk`` (10 MHz) are
mutually asynchronous. ``link_rclk`` returns ``link_clk`` to the receiver from the leaf of the link tree beside the credit
register, and is held low while the link side is in reset. ``pnl_clk`` is ``core_clk`` / 12. ``rst_n`` is asserted
asynchronously and released through a reset synchronizer in the core and link domains. The SPI domain is reset by ``rst_n``
directly, so ``spi_sclk`` must be low and ``spi_cs_n`` high for 100 ns around its release. The interface specification, section
8, gives what each reset does.

5 Test
======

``test_mode`` and ``scan_en`` are static pins on the north edge. In scan shift both are high, and every register is clocked by
``core_clk`` through the test clock muxes at up to 25 MHz. The eight scan chains run from ``link_data[7:0]`` to
``pnl_data[7:0]`` and hold 771 to 777 flops each, with lockup latches where a chain passes between clock trees. The shift
constraints (``tcon_shift.sdc``) let the tester drive the scan inputs 1.0 to 10.0 ns after the rising edge of ``core_clk``, and
give it 10 ns of setup before the next rising edge on the outputs. The chains' order is in the netlist; ``make check-scan-
shift`` traces and shifts them.

Memory BIST runs at speed in the functional clocking. It is started by bit 3 of the ``COMMAND`` register over SPI, and its busy,
done and pass flags and the failing macros are read back from the ``STATUS`` and ``BIST_FAIL`` registers (interface
specification, section 6).

6 Open for Integration
======================

* The kit's extra DRC rules were not run on the chip (sign-off runs them at no release over 10,000 cells); the main rules and
  the density rules pass.
* Sign-off does not check antennas on the inputs of the bond pads and of the kit's 16 mA output pads, whose LEF has no gate
  area.
* Scan test patterns and fault coverage are not part of this repository: only chain shifting is checked.

7 Pad Order
===========

The pads are numbered counter-clockwise as seen from above, from the north-west corner. Pad 1 is the northmost pad of the west
side, and the numbers run south along the west side, east along the south side, north along the east side and west along the
north side. Bond pad centres are given in um from the lower-left corner of the die, which is the origin of the layout.

The table below lists the 75 pads in that order. It is written from the final layout of run R07b, which run R11 signed off.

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
