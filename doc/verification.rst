.. ----------------------------------------------------------------------------
.. verification.rst   The project's own checks and their results
.. ----------------------------------------------------------------------------

=======================================
Bainbridge-TCON Project Checks
=======================================

1 Design
========

The sign-off command checks the testbench, equivalence, timing, the layout, power and static drop of ``tcon_top``. Five targets of
the specification lie outside it, and the project holds them with short checks of its own: the state of the control outputs after
reset, scan shift through every chain, the pixel latency from the link FIFO to the line buffer, the core clock skew with the
balance of the core trunk and the link clock insertion delay, and the choice of the heavier power workload. Release 1.1 adds
two more, the metal revision that the tie cells give and the spare-cell fabric (Bainbridge-TCON Timing Controller
specification, section 9). ``make checks`` runs every check and every planted fault, and writes a summary to
``build/checks/summary.txt``. Each check fails when it can't run, for instance on a missing file, an unparsed line or a
time-out.

Release 1.2 is a metal-only change on the layout of release 1.1. Its RTL and testbench changes stand as a patch, and the checks
that judge a layout are run again on the changed layout with the patched RTL (section 8). Release 2.0 is a derivative on new base
masks with a layout of its own. Its RTL and testbench are release 1.2's with a further patch, and every check of ``make checks``
is run on its layout (section 9).

2 Checks
========

The table lists each check with its make target, what it measures and its limit. The limits stand in
``scripts/check_limits.txt``.

.. list-table:: Checks
   :header-rows: 1
   :widths: 14 18 50 18

   * - Check
     - Target
     - Measures
     - Limit
   * - Reset
     - ``check-reset-sim``
     - Four-state simulation of ``tcon_top`` from an unknown start, on the RTL and on the synthesized netlist. Every control
       output (``link_credit``, ``link_rclk``, ``pnl_clk``, ``pnl_hs``, ``pnl_vs``, ``pnl_de``, ``spi_miso``, ``pnl_data``)
       is sampled on both edges of the core and link clocks.
     - no unknown or floating sample
   * - Scan shift
     - ``check-scan-shift``
     - Shift at 25 MHz through the eight chains of the netlist written from the newest layout database, each chain's length
       traced through that netlist.
     - every bit out after exactly its chain's length
   * - Latency
     - ``check-latency``
     - Core cycles from the FIFO read of an entry to the line buffer write of the pixel that it completes, over one full link
       frame through ``tcon_core``.
     - 10 core cycles
   * - Clock tree
     - ``check-clock-tree``
     - Skew of ``core_clk`` over all its sinks, the SRAM clock pins included, the spread between the register middles of the
       core trunk's taps, and insertion delay of ``link_clk`` from its pad to every link register, at the slow corner with
       propagated clocks.
     - 0.6 ns skew, 0.6 ns tap spread, 3.5 ns insertion
   * - Power workload
     - ``check-ir-workloads``
     - Power of the link workload and of BIST on the netlist of the routed database with its parasitics, and the run that the
       sign-off configuration names under ``[power]``.
     - the named run is the heavier
   * - Revision
     - ``check-revision``
     - The metal revision that the four tie cell pairs give in the netlist written from the final layout.
     - the REVISION table of the interface specification
   * - Spare fabric
     - ``check-spares``
     - Groups, their mix, tied inputs, open outputs, kept cells, the spare flops' clocks and scan, and the Manhattan distance from
       every logic cell of the final layout to the nearest group's centre. Writes the spare-cell file.
     - the specification's mix, 600 um
   * - Bench metal bit
     - ``check-bench-metal-bit``
     - The bench runs ``spi`` and ``reset_pin`` on the RTL, and again on a copy of the RTL whose register file has metal
       revision bit 2 moved to its tie-high cell while the bench still expects the unmoved value.
     - pass on the RTL, fail on the REVISION reads alone on the copy

3 Conditions
============

3.1 Reset
---------

The reset pad is held low for 32 core cycles and then released, with both clocks running, the link and SPI inputs idle and the
test pins low. Sampling starts 8 core cycles into the reset, once every register has been reset, and runs through the release
and the first 30 lines of panel timing. The first frame after reset starts in vertical blanking, so its first two active lines
are shown from the empty frame store and must be black. The check also needs ``pnl_clk``, ``pnl_hs``, ``pnl_de`` and
``link_rclk`` to run after the release, so that a stopped design can't pass. Netlists run with the kit's cell, pad and SRAM
models and with no specify paths.

3.2 Scan shift
--------------

The netlist is written from the newest database (routed, then clock tree, then placed) without the bond pads, which have no model.
Each chain is traced from the core side of its ``link_data`` pad to the scan-out mux of its ``pnl_data`` pad, through scan flops,
lockup latches and the buffers and inverters that repair inserts, and the trace must reach every scan flop exactly once. The
tester holds ``test_mode``, ``scan_en`` and ``rst_n`` high and every other input idle (``spi_cs_n`` high), drives
``link_data[7:0]`` on the falling edge of ``core_clk`` and strobes ``pnl_data[7:0]`` 2 ns before the rising edge. Each chain takes
its own pseudo-random stream for its length plus 200 shifts, and every bit that has passed the whole chain is compared.

3.3 Latency
-----------

The testbench drives ``tcon_core`` directly, with a link receiver that follows the credit rules and sends a frame start and 240
line bursts, every odd line with random gaps so that the FIFO also runs near empty. It identifies each pixel by its line and
position, so its write address and value are checked too (overdrive is off after reset). The count runs from the core clock
edge that loads the entry into the FIFO read register, which is cycle 1, to the edge at which the line buffer takes the write.
A pixel that spans two entries counts from the later one.

3.4 Clock tree
--------------

The check reads the database after clock tree synthesis, or the routed one with its parasitics, and fails if neither exists. It
reads the slow-corner Liberty of cells, pads and SRAMs and the functional constraints, and propagates every clock. Parasitics come
from a SPEF where one is given, else they are extracted from the routed wires with the platform's extraction rules, as the flow
does, and only a database without wires takes the placement estimate. Skew is the spread of the late arrival of the rising
``core_clk`` edge over every pin that the clock reaches, the SRAMs' functional and BIST clock pins included. The late derate
scales every branch alike, so the spread holds no pessimism from the shared trunk. The latest late arrival less the earliest early
one is printed beside it as an upper bound. The insertion delay is the latest late arrival of ``link_clk`` at a link register less
the arrival at the pad's input pin, so it includes the pad and the test clock mux but not the SDC's board driver, which charges
the bond pad net (2.15 ns at the slow corner on the extracted wires of R07b). Both arrivals are printed. Scan lockup latches on
the link tree are left out, because they are transparent outside shift.

The flow balances the taps of the core trunk on the placement estimate only, so the check repeats that balance on the routed
layout with the parasitics above. Sign-off's SPEF is used where ``CLOCK_SPEF`` names it, and the routed wires are extracted
otherwise. A tap is a trunk node (``clkcore_`` and a binary index) with no other trunk node below it. Its registers are the
``core_clk`` register clock pins that it reaches through buffers and inverters, and its middle lies halfway between their
earliest and latest late arrivals. The tap spread is the latest middle less the earliest. It is part of the core clock skew,
so it is held to the skew limit. The macro clock pins below a tap are printed beside it and not counted, because the flow delays
them to the tap's middle. The check fails if no tap is found or a tap reaches no register.

3.5 Power workload
------------------

Both bench runs are simulated on the netlist of the database, each with a window of activity. The workload's window covers two
line periods of its second frame, which inverts every pixel of the first, from the end of its third line burst. BIST's window
covers 8,000 core cycles, starting 2,000 core cycles after the SPI write that starts it, inside its March. Power is taken at
the typical corner with propagated clocks, and the pads are left out of the comparison, because their current comes from the
I/O supply. Parasitics are found as for the clock tree. The check fails while no routed database exists, and then it prints
figures from the newest database as estimates.

3.6 Revision
------------

The netlist is written from the final database, as for scan shift. For each bit, both cells of the pair must be present, and
exactly one of their outputs must reach a load other than the tie cells. A bit on its ``u_tie_high`` cell reads 1. The four bits
are compared with the metal revision in the REVISION table of the Bainbridge-TCON Interface Specification, section 6.1, and the
check fails if that row can't be read.

3.7 Spare fabric
----------------

The check reads the final database. A group is every instance named ``spare_gNN_``, and each group must hold the specification's
20 cells. Every spare input must be on one of the group's four tie-low cells, at most eight on each, with nothing else on those
nets, and every spare output and the diode's pin must be open. All but the flip-flops must carry ``dont_touch``. Each spare
flip-flop's clock pin is traced up through buffers, inverters and the functional input of a clock mux to its region's clock pad,
and must pass at least one tree cell. Spare flip-flops must have no scan pins. A logic cell is any standard cell but fill, decap,
antenna diodes, tie cells and spares, and its distance is the Manhattan distance from its centre to the nearest group's centre,
the mean of its cells' centres.

4 Planted Faults
================

Each check is seen to fail on a planted input. Most planted inputs are written into ``build/checks`` by
``tests/cases/checks/generate.tcl`` or stand in ``tests/cases/checks``, and the table names the other sources. The table gives
the target that runs each one and the failure it must show.

.. list-table:: Planted faults
   :header-rows: 1
   :widths: 22 43 35

   * - Target
     - Planted input
     - Failure shown
   * - ``check-reset-sim-bad``
     - synthesized netlist with the reset of the panel clock divider tied inactive
     - ``pnl_clk`` unknown after reset has acted
   * - ``check-scan-shift-bad``
     - layout netlist with the scan enable of the middle flop of chain 2 tied low
     - chain 2 bits wrong, while the trace still finds the chain whole
   * - ``check-latency-bad``
     - ``tight.limits``, a latency limit of 7 cycles
     - measured figure above the limit
   * - ``check-clock-tree-bad``
     - ``tight.limits``, limits of 0 ns skew, 0 ns tap spread and 0.1 ns insertion
     - all three figures above their limits
   * - ``check-ir-workloads-bad``
     - sign-off configuration whose ``[power]`` names the lighter run
     - the named run is not the heavier
   * - ``check-revision-bad``
     - copy of the netlist with bit 2 moved from its tie-low to its tie-high cell
     - metal revision 4 against 0 in the REVISION table
   * - ``check-spares-bad``
     - final database without the group nearest the logic cell whose next group is farthest, and with one spare input moved onto
       a logic net
     - distance above 600 um, and the input not on a tie cell
   * - ``check-bench-metal-bit``
     - register file with bit 2 moved in ``METAL_REVISION``, written by ``tests/cases/revision/move_metal_bit.tcl``
     - both bench runs fail, each on its REVISION reads and on nothing else
   * - ``check-scan-description-bad``
     - hand-off scan chain description with the last flop of chain 5 taken out by the make rule
     - chain 5 lists 776 flops for the 777 of the trace

The last two joined ``make checks`` after release 1.1, at commits 20e0e88 and 834491b. Before that, both were run by hand, and
``check-scan-description-bad`` failed as stated after the hand-off of run R19.

5 Results
=========

The results below are those of ``make checks`` in run R18, ``make signoff`` from a clean checkout of commit db22503, on the final
layout of release 1.1 with the revision register and the spare fabric. The table gives each figure against its limit, with the
input that gave it, and release 1.0's figure (R14) where it differs. The tap spread joined the clock tree check after release
1.2 and was measured on R18's layout with R26's sign-off parasitics, which are those of the same layout. Release 1.2's figures
stand beside release 1.1's in section 8.3, and release 2.0's are given in section 9.3.

.. list-table:: Results
   :header-rows: 1
   :widths: 16 30 12 10 24

   * - Check
     - Figure
     - Limit
     - Result
     - Input
   * - Reset
     - no unknown sample of 643,011 over 158,432 core cycles, on RTL and netlist
     - none unknown
     - pass
     - RTL, synthesized netlist
   * - Scan shift
     - chains of 771 to 777 flops with 10 lockup latches, every bit right, 977 shifts at 25 MHz
     - all right
     - pass
     - ``6_final.odb``
   * - Latency
     - 8 cycles (least 7, mean 7.25) over 96,000 pixels
     - 10 cycles
     - pass
     - RTL
   * - Clock tree
     - ``core_clk`` skew 0.484 ns (0.467 ns in R14)
     - 0.6 ns
     - pass
     - ``6_final.odb``, extracted
   * - Clock tree
     - ``core_clk`` tap spread 0.361 ns over 33 taps
     - 0.6 ns
     - pass
     - ``6_final.odb``, R26's sign-off SPEF
   * - Clock tree
     - ``link_clk`` insertion 2.709 ns from the pad's input (1.966 ns in R14)
     - 3.5 ns
     - pass
     - ``6_final.odb``, extracted
   * - Power workload
     - workload 29.18 mW, BIST 87.09 mW (core, typical corner; 27.38 and 85.26 mW in R14)
     - named run heavier
     - pass
     - ``6_final.odb``, extracted
   * - Revision
     - metal revision 0, each bit on its tie-low cell, as the REVISION table gives
     - the table's value
     - pass
     - netlist written from ``6_final.odb``
   * - Spare fabric
     - 37 groups, 740 cells, 74 spare flops; every one of 40,627 logic cells within 542.5 um of a group
     - 600 um
     - pass
     - ``6_final.odb``

Every planted fault failed its check as the table in section 4 states, in the same run. The same run proved the final routed
netlist equivalent to the RTL (``make equiv-final``, 2,858 of 2,858 compare points, 39 s), with ``scan_en`` and ``test_mode`` at
0.

At commit 50fe9ad chain 3 failed in 102 of 201 bits, because it passes through the SPI slave's transfer registers, whose
asynchronous reset is ``spi_cs_n`` high and was not bypassed in test mode. The reset is now bypassed in test mode (commit
d11968f), and every chain of the layout rebuilt from that RTL shifts.

Before commit 9dde05b the clock tree check counted the insertion delay from the port, board driver included, and read 5.469 ns
on the R07b layout, a failure. The planned clock structure (run R13) brought the latest core register from 5.904 to 4.637 ns
after the port and the link insertion from 3.322 to 1.966 ns. In R14 the core clock skew is 0.916 ns if the early derate is
applied to the shared trunk as well, and 0.993 ns in R18. The link insertion of R18 is 2.709 ns because the link tree is delayed
at its root to the core tree's mean register arrival, and release 1.1's core tree, with the spare flops of 35 groups
among its sinks, ends later (run R17, section 3).

On R18's layout the tap middles lie within 0.133 ns of each other on the placement estimate after clock tree synthesis, and
within 0.361 ns once routed, from 3.166 ns at ``clkcore_01111`` to 3.527 ns at ``clkcore_11011``. The same parasitics give a
skew of 0.462 ns and a link insertion of 2.812 ns, and the flow's own extraction gives a tap spread of 0.428 ns. The tight
limits failed on all three figures on that layout and those parasitics.

BIST takes 3.0 times the core power of the workload in R18 (3.1 in R14), as the specification expects, and is the power workload
in ``[power]``. The check's power analysis counts a register's clock pin at about half the power that sign-off's does, so its BIST
figure lies below sign-off's core power (97.88 mW in R18); the check compares the two workloads on the same analysis. Each run
ends with its window, so the bench's own verdict on this netlist is not part of the figures.

6 Unit Testbenches
==================

6.1 Memory BIST with injected faults
------------------------------------

``make unit-bist-faults`` runs BIST in ``tcon_core`` as a user does, over SPI: a COMMAND write with bist_start, STATUS reads
until bist_busy falls, and a read of BIST_FAIL, with the addresses and bits of the interface specification, section 6.1. The
controller, the SRAM wrappers, their broadcast stages, the compare logic and the register file are the RTL. Only the four macro
models are replaced, by behavioural models of the same names and ports in ``tests/unit/bist_fault_sram.sv``, each of which
holds one cell fault that the testbench sets through a task. The faults are listed below.

.. list-table:: Injected faults
   :header-rows: 1
   :widths: 20 80

   * - Fault
     - Behaviour
   * - Stuck-at-0, stuck-at-1
     - The cell holds its value through every write.
   * - Transition
     - The cell can't rise from 0 to 1 (placed at address 0) or can't fall from 1 to 0 (placed at the last address).
   * - Coupling
     - Each write that takes the aggressor cell from 0 to 1 inverts the victim (victim at address 0, aggressor at the last
       address) or forces it to 0 (victim at the last address, aggressor at address 0). The aggressor is bit 32 of a
       64-bit word and bit 16 of a 32-bit word.

Each fault is placed at address 0 (bit 0) and at the last address (top bit) of each of the four macro kinds, which gives 32
cases. The cases of one kind rotate over its instances, so every one of the 11 macros is hit at least once. ``rst_n`` is
pulsed before each case. A case passes when bist_pass is clear, BIST_FAIL holds exactly the bit of its macro, and the model
saw its fault act at least once. The BIST_FAIL bit of each overdrive table is taken from an OD_TABLE write of each colour
beforehand, because the instances ``g_table[0..2]`` hold blue, green and red in that order. Three more runs complete the bench.
The first, with no fault, must pass. The last two form one case: a run with a stuck-at-1 cell in bank 3, then a run after the
fault is removed, with no ``rst_n`` in between, which must read BIST_FAIL 0 with bist_pass set.

The results below are those of commit 6efff06, where the 35 runs take 15.2 s in the simulator on a shared machine.

.. list-table:: BIST with injected faults
   :header-rows: 1
   :widths: 16 34 14 16 20

   * - Macro kind
     - Instances (BIST_FAIL bits)
     - Cases
     - Caught, right bit
     - Result
   * - 1P 2048x64
     - frame store banks 0 to 5 (0 to 5)
     - 8
     - 8
     - pass
   * - 1P 512x32
     - red, green and blue tables (6, 7, 8)
     - 8
     - 8
     - pass
   * - 2P 512x32
     - histogram (9)
     - 8
     - 8
     - pass
   * - 2P 1024x32
     - line buffer (10)
     - 8
     - 8
     - pass
   * - none
     - every macro
     - 1
     - BIST_FAIL 000
     - pass
   * - two runs
     - bank 3, then no fault
     - 1
     - 008, then 000
     - pass

No fault was missed and no wrong bit was set. ``make unit-bist-faults-inert`` runs the same bench with the models told to drop
every fault (``+bist_fault_inert``). All 33 runs that expect a fault are then misses, the two that expect none pass, and the
target passes only because the bench fails. Mutant 99 of the Mutant Survivors record (section 5), whose fail map is not
cleared at a start, fails the second run of the last case alone. Both targets run in CI.

The models hold cell faults only. Faults in the macros' decoders and sense paths, in port B of the two-port macros (which BIST
does not use), in the compare logic itself, and several faults at once were not injected. Built by hand in Verilator at the
same commit, the bench passes its 35 runs in 3.8 s and fails 33 of them with the inert models. It has not been run on a
netlist.

7 Register Reads
================

The top-level testbench reads every register of the Bainbridge-TCON Interface Specification, section 6.1, over SPI. The ``spi``
run reads each reset value, writes all ones to each read-write register and reads back its used bits, and writes to the
read-only registers and to unmapped addresses, which must keep their values or read 0. The reset runs read back the registers
that their reset must keep or clear. The unit testbench of the SPI slave and register file (``make unit-spi-regs``) covers the
same map with random data and drives the status and event inputs directly.

REVISION must read its release value at every access and after every reset, because its metal field is set by tie cells and no
register holds it. The reads that show this are listed below.

.. list-table:: REVISION reads
   :header-rows: 1
   :widths: 16 16 68

   * - Testbench
     - Run
     - Read
   * - top level
     - ``spi``
     - second transfer after ``rst_n``, and after a write of 0xFFFF to REVISION
   * - top level
     - ``reset_link``
     - after a link soft reset in the middle of a line burst
   * - top level
     - ``reset_core``
     - after a core soft reset in the middle of a line burst
   * - top level
     - ``reset_pin``
     - fourth transfer after the release of ``rst_n``, which was asserted in the middle of a line burst
   * - unit
     - one run
     - after ``rst_n``, after writes to every read-only address, after both soft resets, and after ``rst_n`` in the middle
       of a transfer

Address 0x000D read as unmapped before release 1.1, and the unmapped reads now use 0x000E and 0x000F. On the RTL of commit
b3a045b, which returns 0 at 0x000D, the four top-level runs above failed on their REVISION reads alone and the unit testbench
failed with four errors. The Mutant Survivors record, section 6, gives the results on the RTL of release 1.1.

``make check-bench-metal-bit`` repeats such a run for a moved metal bit. On release 1.1's RTL the runs ``spi`` and ``reset_pin``
read 0x0014 against the expected 0x0010 with bit 2 moved, and on the patched copy of release 1.2 they read 0x0015 against
0x0011. Both runs failed on those reads alone and passed on the unmoved RTL. The check itself failed with a bench whose REVISION
reads were taken out, as it must. The patched copy is checked with ``BENCH_METAL_DESIGN=build/eco/src/design.json``.

8 Release 1.2
=============

8.1 Patched copy and bench
--------------------------

Release 1.2 adds the polarity bits HS_INVERT, VS_INVERT and DE_INVERT in CONTROL[4:2] as a metal-only change (Bainbridge-TCON
Timing Controller specification, section 9.4). The sources in ``rtl/`` and ``tb/`` stay those of release 1.1, so that make can
rebuild its layout, and the change to the RTL and the testbench stands in ``eco/polarity.patch``. ``make eco-source`` applies the
patch to a copy of ``rtl/``, ``tb/`` and ``design.json`` in ``build/eco/src`` and fails unless it applies cleanly.
``make eco-bench`` runs the bench, coverage and mutants of the change's sign-off configuration on that copy, and CI runs its bench
alone.

The patched bench adds the run ``polarity``. It reads CONTROL, REVISION (0x0011) and ID (0x7C0D) after reset, then sets each
polarity bit alone and then all three, each write in vertical blanking, and holds each setting over a link frame and a store
frame. The later writes land in the middle of an active line, in the HS pulse and in the VS pulse, and the run ends with a BIST
start while the bits are set. Each write starts 5 core cycles later in the panel clock period than the one before, so the writes
reach the pins at 8 of its 12 phases.

The runs ``reset_link``, ``reset_core`` and ``reset_pin`` set all three bits before their reset in mid-burst. The two soft reset
runs read CONTROL at the first access after the reset. That access can't fall in the first core cycle after a soft reset, because
an SPI read takes 2.4 us of ``spi_sclk``. ``reset_core`` also checks that the pins are low, with ``pnl_clk`` low, during the reset
and at the level of the bits from the first rising edge of ``pnl_clk`` after it. ``reset_pin`` checks that the bits and the pins
clear.

The panel monitor checks every sync and enable pin against the polarity in force. A pin may change only at a rising edge of
``pnl_clk``, and a CONTROL write may change it only from the core clock edge that executes the write to 17 core cycles after the
write's 32nd rising edge of ``spi_sclk``. Once a pin shows its new polarity it must keep it.

The interface specification states that a ``pnl_clk`` edge made by the same core clock edge that executes a write still shows the
old polarity (Bainbridge-TCON Interface Specification, section 4.1). In RTL simulation the panel clock comes from a register, so
that edge already shows the new polarity, and the monitor accepts it. The old polarity at that edge rests on the hold check of
the panel path instead, which R23 measured at +0.444 to +0.603 ns at the fast corner.

No mutant of sign-off's draw falls in the new logic. Ten mutants of it were therefore made by hand and each was caught by the
bench in the simulator:

* a lost HS_INVERT write
* a BIST start that clears DE_INVERT
* VS_INVERT reset to 1
* read-back bits swapped
* ``pnl_vs`` inverted by HS_INVERT
* the XOR placed after the output register
* a core soft reset that clears HS_INVERT
* a link soft reset that clears DE_INVERT
* any register write setting HS_INVERT
* DE not inverted

The run ``polarity`` also fails on release 1.1's RTL.

8.2 Checks on the changed layout
--------------------------------

The checks below were run on the changed layout in ``build/flow_1_2``. ``make change-checks`` runs the layout checks of section 2
there with the patched RTL and bench and with ``REVISION_RELEASE=1.2``, planted faults included, and writes
``build/checks_1_2/summary.txt``. The other targets run beside it in ``make change-signoff``.

.. list-table:: Checks of release 1.2
   :header-rows: 1
   :widths: 16 24 60

   * - Check
     - Target
     - On the changed layout
   * - Revision
     - ``check-revision``, ``check-revision-bad``
     - The tie connections must give metal revision 1, the row of release 1.2 in the REVISION table. The planted netlist with
       bit 2 moved must read 5 and fail.
   * - Spare fabric
     - ``check-spares``, ``check-spares-bad``
     - Each spare that the change has taken is listed with its group, region, place and release, and the rest are held to the
       tie, open-output and keep rules. A group's tie cell may be left without loads where its cells are used.
   * - Scan shift
     - ``check-scan-shift``, ``check-scan-shift-bad``
     - The eight chains of the netlist written from the changed layout, as in section 3.2.
   * - Reset
     - ``check-reset-sim``, ``check-reset-sim-bad``
     - The patched RTL and the netlist written from the changed layout, so that the reset of the polarity registers is
       simulated. ``pnl_hs``, ``pnl_vs`` and ``pnl_de`` are among the sampled outputs.
   * - Clock tree
     - ``check-clock-tree``
     - Core skew, tap spread and link insertion delay, as in section 3.4.
   * - Equivalence
     - ``change-equiv``
     - The final netlist of the changed layout against the patched RTL, which ``make change-synth`` synthesizes as release 1.1's
       RTL is. Every compare point must be proved, with ``scan_en`` and ``test_mode`` at 0.
   * - Mask layers
     - ``change-masks``, ``change-masks-bad``
     - The GDS files of releases 1.1 and 1.2, compared layer by layer and cell by cell. The check fails if a layer other than
       Metal1 to Metal5 and Via1 to Via4 differs. The planted input is the merged GDS with a fill of its own, which must fail on
       Activ.
   * - New paths
     - ``change-timing``
     - Each new path in the ``func``, ``shift`` and ``bist`` modes at each corner, one corner a session, with the parasitics that
       the change's sign-off extracted. The target fails when a mode and corner report no new path.

The change's aims are +0.33 ns of setup and +0.05 ns of hold, which the ``goals`` check of ``signoff/tcon_top_1_2.toml`` holds on
the whole design. Latency and the power workload check are not part of ``make change-checks``.

8.3 Results
-----------

The table gives release 1.2's figures beside release 1.1's, which are those of R18. R23 is the change on release 1.1's layout
with ``make change-equiv``, ``make change-checks``, ``make change-timing`` and the mask comparison, R24 the change's whole
sign-off on that layout, and ``eco-bench`` the bench, coverage and mutants of the patched copy.

.. list-table:: Results of release 1.2
   :header-rows: 1
   :widths: 24 24 34 18

   * - Item
     - Release 1.1 (R18)
     - Release 1.2
     - Run
   * - Bench runs
     - 9 of 9
     - 10 of 10, ``polarity`` included
     - ``eco-bench``, R24
   * - Gate-level runs, synthesized and final netlists
     - 18 of 18
     - 20 of 20, each from three random starts and all ones
     - R24
   * - Line coverage
     - 1,264 of 1,264
     - 1,270 of 1,270
     - ``eco-bench``, R24
   * - Branch coverage
     - 572 of 580
     - 573 of 581 (98.6%)
     - ``eco-bench``, R24
   * - Mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20, the same six survivors
     - ``eco-bench``, R24
   * - Equivalence with the RTL
     - 2,858 of 2,858 compare points
     - 2,858 of 2,858 compare points, patched RTL
     - R23
   * - Reset, four-state
     - no unknown of 643,011 samples
     - no unknown of 643,011 samples, patched RTL and changed netlist
     - R23
   * - Scan shift
     - 977 shifts at 25 MHz, every bit right
     - 977 shifts at 25 MHz, every bit right
     - R23
   * - Core clock skew
     - 0.484 ns
     - 0.485 ns
     - R23
   * - Link clock insertion
     - 2.709 ns
     - 2.709 ns
     - R23
   * - Metal revision
     - 0 (REVISION 0x0010)
     - 1 (REVISION 0x0011)
     - R23
   * - Spare cells used, worst distance
     - 0, 542.5 um
     - 16 (14 in the channel, 2 in the south rows), 542.5 um
     - R23
   * - Masks changed from release 1.1
     - none
     - Metal1 to Metal5, Via1 to Via4
     - R23
   * - Worst new path, setup at the slow corner
     - none
     - +4.332 ns, DE_INVERT to the ``pnl_de`` output register
     - R23
   * - Worst new path, hold at the fast corner
     - none
     - +0.105 ns, write data into HS_INVERT
     - R23
   * - Worst capture that a new path joins, setup
     - +3.515 ns, ``ack_rdata[4]``
     - +2.425 ns, ``ack_rdata[4]``
     - R23
   * - Whole design, setup and hold
     - +0.386 ns, +0.108 ns
     - +0.386 ns, +0.105 ns
     - R24
   * - Static drop at BIST, VDD and VSS
     - 0.84%, 0.84%
     - 0.84%, 0.84%
     - R24
   * - DRC markers, LVS
     - 0, 27 of 27
     - 0, 27 of 27
     - R24
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks passed
     - R24

Every planted fault of section 8.2 failed its check in R23. The mask comparison failed on the merged GDS because its own fill
moves Activ squares. Sign-off's
``frozen`` check found no cell added, moved or resized, and one cell removed, the tie-low cell of REVISION bit 0, which no pin
uses any more. The kit's complete rule deck on the changed GDS (R25) and ``make signoff`` from a clean checkout of commit 2ef0164
(R26), which rebuilds release 1.1's layout and runs both sign-offs, are recorded in ``runs/``.

8.4 Not Run
-----------

The unit testbenches of the SPI slave and register file and of the panel (``tests/unit/spi_regs_tb.sv``, ``panel_tb.sv``) were
not run on the RTL of release 1.2. They expect release 1.1's CONTROL and leave the new panel inputs open, so the new logic is
covered by the top-level bench alone. Scan capture with the polarity bits set was not simulated, and only chain shifting was
checked. The latency and power workload checks were not run on the change. The clock tree check gained its tap spread after
R27, and the tap spread of the changed layout has not been measured. The comparison of release 1.2's scan chain description with
release 1.1's runs in ``make change-handoff``, where it passed in R27 with all 6,218 elements equal.

9 Release 2.0
=============

9.1 Derivative's copy and bench
-------------------------------

Release 2.0 is a derivative of release 1.2 on new base masks, synthesized and laid out again (Bainbridge-TCON Timing Controller
specification, section 10). Its RTL and testbench are release 1.2's patched copy with a further patch, ``eco/revision_2_0.patch``,
which sets the base-layer revision to 2 and the metal revision to 0, so that REVISION reads 0x0020. ``make derivative-source``
applies it to a copy of ``build/eco/src`` in ``build/derivative/src`` and fails unless it applies cleanly. The sources of
releases 1.1 and 1.2 stay as they are.

The derivative may change the testbench's REVISION constant and no other line of it. ``make derivative-bench-lines``
(``scripts/bench_lines.tcl``) compares release 1.2's testbench with the derivative's, and passes only when both hold the same
files and differ in that one line of ``tcon_tb.sv``. Its planted fault, ``make derivative-bench-lines-bad``, changes the comment
line above the constant (line 36), and the check must fail on that line. CI runs both, and runs the derivative's testbench on its
RTL (``make derivative-bench``), whose coverage and mutants run in its sign-off.

The unit testbenches of the SPI slave and register file and of the panel expect release 1.1's CONTROL (section 8.4). For the
derivative they are patched in a copy by ``eco/unit_benches_2_0.patch``, and ``make derivative-unit-benches`` runs them on the
derivative's RTL. The register file bench connects HS_INVERT, VS_INVERT and DE_INVERT, expects CONTROL[4:2] to read back what was
written and to drive the three outputs, and expects REVISION 0x0020. The panel bench sets and clears each bit at every phase of
the panel clock and expects each pin to take the new polarity at the next rising edge of ``pnl_clk``. Each bench must fail on
the planted faults below, each in a copy of the derivative's RTL.

.. list-table:: Planted faults of the unit testbenches
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Planted RTL
     - Failure shown
   * - ``derivative-unit-spi-regs-bad``
     - register file with CONTROL[4:2] left out of the read value
     - wrong CONTROL read at address 0x0001
   * - ``derivative-unit-spi-regs-bad``
     - register file with metal revision 1
     - REVISION reads 0x0021 against 0x0020
   * - ``derivative-unit-panel-bad``
     - panel without the polarity XOR of ``pnl_hs``, then of ``pnl_vs``, then of ``pnl_de``, one at a time
     - a sync error on the polarity of that pin, for each of the three

9.2 Checks on the derivative's layout
-------------------------------------

``make derivative-checks`` runs every check of ``make checks`` with its planted fault on the derivative's layout in
``build/flow_2_0``, with the derivative's RTL and testbench and with ``REVISION_RELEASE=2.0``, and writes
``build/checks_2_0/summary.txt``. The scan check runs first, because the reset simulation reads the netlist that the scan check
writes from the final layout. ``make derivative-signoff`` runs these checks, the unit testbenches of section 9.1 and the
equivalence of the final netlist with the derivative's RTL (``make derivative-equiv``) beside sign-off. The checks that differ
from release 1.1's are listed below.

.. list-table:: Checks of release 2.0
   :header-rows: 1
   :widths: 16 24 60

   * - Check
     - Target
     - On the derivative's layout
   * - Revision
     - ``check-revision``, ``check-revision-bad``
     - The tie connections must give metal revision 0, the row of release 2.0 in the REVISION table. The planted netlist with
       bit 2 moved must read 4 and fail.
   * - Bench metal bit
     - ``check-bench-metal-bit``
     - The derivative's RTL and bench. With bit 2 moved, REVISION must read 0x0024 against the expected 0x0020.
   * - Reset
     - ``check-reset-sim``, ``check-reset-sim-bad``
     - The derivative's RTL and the netlist that the scan check writes from the final layout.
   * - Power workload
     - ``check-ir-workloads``, ``check-ir-workloads-bad``
     - The run named under ``[power]`` in release 2.0's sign-off configuration.
   * - Equivalence
     - ``derivative-equiv``
     - The final netlist against the derivative's RTL, which ``make derivative-synth`` synthesizes.

9.3 Results
-----------

R31 is the first whole sign-off of release 2.0, ``make derivative-signoff`` at commit 9217305. The table gives its figures
beside release 1.1's, with the specification's limit and the project's aim for release 2.0.

.. list-table:: Results of release 2.0
   :header-rows: 1
   :widths: 26 20 22 32

   * - Item
     - Limit, aim
     - Release 1.1 (R18)
     - Release 2.0 (R31)
   * - Core clock skew
     - 0.6 ns, 0.5 ns
     - 0.484 ns
     - 0.598 ns, aim missed
   * - Core clock tap spread
     - 0.6 ns
     - 0.361 ns
     - 0.515 ns (0.134 ns at placement)
   * - Link clock insertion
     - 3.5 ns, 3.0 ns
     - 2.709 ns
     - 3.215 ns, aim missed
   * - FIFO output to line buffer
     - 10 cycles
     - 8 cycles at worst
     - 8 cycles at worst
   * - Spare groups, worst distance
     - 600 um
     - 37, 542.5 um
     - 27, 498.2 um
   * - Metal revision
     - the REVISION table's row
     - 0 (REVISION 0x0010)
     - 0 (REVISION 0x0020)
   * - Equivalence with the RTL
     - no difference
     - 2,858 of 2,858 compare points
     - EQUIVALENT, no difference

The skew and the link insertion delay meet the specification's limits and miss the aims. The core trunk runs 2,303 um from its
root at the north edge to its farthest taps in the south band, and the balance of its taps, made on the placement estimate,
spread by 0.38 ns once routed. The link tree is matched 0.3 ns ahead of that core tree, so its insertion delay grows with it. The
unit testbenches of section 9.1 passed in R31 and failed on each planted fault.

In R31 the reset simulation first failed, because it ran before the scan check and found no netlist. The scan check now runs
first in ``make derivative-checks``. The scan description of the hand-off failed on chain 3, because the trace did not follow
the two inverters that repair placed between the scan-out mux and ``pnl_data[3]``. ``scripts/scan_chains.tcl`` now follows
inverters on that path, with their parity. Both checks passed with their planted faults when run again on the same layout.
Every other check and planted fault gave its expected result on the first run.

The figures above are those of R31's layout. The layout signed off later was rebuilt after the changes to the power grid and the
fill that followed R31. On it (run R33) every check and planted fault passed, with the clock tree check run after sign-off on
sign-off's parasitics: a core clock skew of 0.559 ns, a tap spread of 0.421 ns and a link insertion delay of 3.322 ns, the skew
and insertion again within the limits and over the aims. On that layout the check's own extraction gave a skew of 0.631 ns (run
R32), which is why the derivative's clock tree check reads sign-off's parasitics. The spare fabric kept 27 groups with a worst
distance of 498.2 um.

Run R38 traced the deep core tree to four taps that held lone spare flip-flops of the north band, 1.65 to 2.06 ns deep below
their input, and bounded the taps to 450 um (specification, section 10.6). Release 2.0 is the layout that followed (run R39,
``make derivative-signoff`` from a clean checkout of commit 668117c). On it every check and planted fault passed again, and the
clock tree check on sign-off's parasitics gave a core clock skew of 0.269 ns, a tap spread of 0.254 ns and a link insertion
delay of 2.074 ns, within both aims; the check's own extraction gave 0.315 ns, 0.274 ns and 1.960 ns (R38). The spare fabric
keeps 27 groups with a worst distance of 496.0 um, and the latency is 8 cycles at worst.

10 Release 3.0
==============

10.1 Copy, bench and gates
--------------------------

Release 3.0 is release 2.0 with clock gating (Bainbridge-TCON Timing Controller specification, section 11). ``make
release-3-0-source`` applies ``eco/revision_3_0.patch`` (REVISION 0x0030) and ``eco/clock_gating_3_0.patch`` to a copy of release
2.0's sources in ``build/release_3_0/src``, each with no fuzz, and fails on a patch that does not apply. The testbench is release
2.0's: ``make release-3-0-bench-lines`` passes only when the REVISION constant is the one changed line, and its planted fault, a
changed comment line, must fail on line 36. ``make release-3-0-bench`` runs all nine tests of the locked testbench on the copy and
also fails a run on an error line of an RTL assertion, which the testbench's own verdict does not count.

Each gate of kind b carries an assertion in the RTL that, while the gate is closed and ``scan_en`` is low, every register behind
it has a next value equal to its value. The FIFO entry gates, of kind a, are proved equal to release 2.0's FIFO by ``make
release-3-0-equiv-fifo``: the unit synthesized alone against release 2.0's RTL of the unit, the library gates taken as enables and
``scan_en`` held low. Register by register that job gives no answer, because the gate latches have no partner, and with free
registers from a reset of both domains it proves the unit equal. ``make release-3-0-gate-share`` compiles a monitor beside the
testbench that counts each gate's open cycles in the link window of test=workload and the self-refresh window of
test=self_refresh, and holds each share to ``doc/gate_open_share.txt`` within one point. The planted faults below must each fail.

.. list-table:: Planted faults of release 3.0's RTL checks
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Planted fault
     - Failure shown
   * - ``release-3-0-bench-lines-bad``
     - comment line 36 of the testbench changed
     - fails on line 36
   * - ``release-3-0-unit-panel-x-bad``
     - ``pnl_hs`` at X while the panel is active
     - the panel bench, now comparing with ``!==``, fails where release 2.0's bench passed
   * - ``release-3-0-equiv-fifo-bad``
     - FIFO entry 5's gate never opens
     - NOT-EQUIVALENT in both jobs
   * - ``release-3-0-gate-faults``
     - each unit gate's drain or enable one cycle short, and the capture gates without their reset drain
     - the gate's assertion fires (R48)
   * - ``release-3-0-gate-share-bad``
     - the encoder's gate held open
     - the open-share check fails on that gate alone
   * - ``check-scan-shift-gate-bad``
     - one gate tap's test enable tied low in the final netlist
     - a scan chain shifts wrong

The unit testbenches run on release 3.0's RTL with ``eco/unit_benches_3_0.patch``, which sets REVISION 0x0030 and makes the panel
bench compare its sync pins with ``!==``, so that an X no longer passes. Neither bench instantiates a gated unit, so no port
changed.

10.2 Checks on the layout
-------------------------

``make release-3-0-checks`` runs every check of ``make checks`` with its planted fault on release 3.0's layout in
``build/flow_3_0``, with its RTL and testbench and ``REVISION_RELEASE=3.0``, and adds the scan check's gate fault above. The
spare check also holds every cell of a group within 100 um of the group's centre. The clock tree check counts clock gates as part
of the tree and the registers behind them as sinks of their tap, and runs after sign-off on sign-off's parasitics. ``make
release-3-0-equiv-final`` proves the final netlist equal to release 3.0's RTL, with each register free to take any copy of its
gate (the layout copies unit gates into taps). ``make release-3-0-signoff`` runs all of these beside the sign-off of
``signoff/tcon_top_3_0.toml`` and the link and self-refresh variants.

10.3 Results
------------

R50 is the first whole sign-off of release 3.0, ``make release-3-0-signoff`` from a clean clone of commit 38cc521. Every check
of the sign-off command passed (SIGNOFF PASS, 29 checks), and so did the equivalence of the final netlist, every RTL check of the
gates with its planted fault and the unit testbenches. The own checks and the power variants were stopped at their start by a
race between two side runs on the source list, and passed when run again on the same layout; run R55 repeats the command with
the race removed. The table gives the figures that differ from release 2.0's checks.

.. list-table:: Results of release 3.0
   :header-rows: 1
   :widths: 26 20 22 32

   * - Item
     - Limit, aim
     - Release 2.0 (R39)
     - Release 3.0 (R50)
   * - Core clock skew
     - 0.6 ns, 0.5 ns
     - 0.269 ns
     - 0.485 ns
   * - Core clock tap spread
     - 0.6 ns
     - 0.254 ns
     - 0.479 ns
   * - Link clock insertion
     - 3.5 ns, 3.0 ns
     - 2.074 ns
     - 2.493 ns
   * - Spare groups, worst distance, worst spread
     - 600 um, 100 um
     - 27, 496.0 um, 416.4 um (R47)
     - 29, 500.2 um, 43.5 um
   * - Scan chains
     - every bit shifts
     - 769 to 778 flops
     - 771 to 779 flops, and the gate fault breaks a chain
   * - Mutants caught, all and control
     - 85%, 70%
     - -
     - 26 of 30, 16 of 20
   * - Equivalence with the RTL
     - no difference
     - EQUIVALENT
     - EQUIVALENT, with gate copies

The skew rose from release 2.0's because the gated taps are deeper than buffer taps and the balance rounds each tap's delay down
to a whole step (specification, section 11.5). The eight surviving mutants and what would catch each are listed in R50; one holds
the encoder's gate open, which no function test can see and which the open-share check catches.

11 Release 4.0
==============

11.1 Copy, bench and test logic
-------------------------------

Release 4.0 is release 3.0 with test logic around the SRAM macros (Bainbridge-TCON Timing Controller specification, section 12).
``make release-4-0-source`` applies ``eco/revision_4_0.patch`` (REVISION 0x0040), ``eco/dft_4_0.patch`` and
``eco/scan_black_4_0.patch`` to a copy of release 3.0's sources in ``build/release_4_0/src``, each with no fuzz. The last gives
the self-refresh scan's black groups the delay of a read group, so that a black line straight after a stored line loads when
the stored line's last group has been written. ``make release-4-0-bench-lines`` passes only when the REVISION
constant is the one changed line of release 3.0's testbench, and ``make release-4-0-bench`` runs all nine tests of the locked
testbench on the copy and fails a run on an error line of an RTL assertion. The register file and panel benches run on the copy
with ``eco/unit_benches_4_0.patch``, which sets REVISION 0x0040 and ties the panel's new ``test_mode`` input low.

``tests/unit/sram_test_tb.sv`` runs one frame store bank, one overdrive table, the histogram and the line buffer wrappers on the
kit's macro models (``make release-4-0-unit-sram-test``). In function it writes and reads each macro at random with byte masks
against a reference memory, checks every macro enable pin against release 3.0's expression and the observe register at its reset
value. It then leaves a bank's capture register one read behind its macro output, raises ``test_mode`` and drives random values
on every wrapper input and the BIST bus for 3,000 cycles. Each cycle it checks that no macro enable is active, that the bank
register holds its word, and that the observe register and the other capture registers load the fold of the inputs before the
edge, computed by the bench's own function. After a reset back to function, every word written before test mode reads back.

The extra testbench ``tests/bench/tcon_extra_tb.sv`` runs on the copy with ``make release-4-0-extra-bench``, and a run fails
also on an error line of an RTL assertion. Its run scan_black sends a complete 1-line link frame, writes VTOTAL 8 and VACTIVE 3
while that frame is shown, and then checks two store frames pixel by pixel: every pixel of line 0 within the codec's bound of 2
of the line's colour and equal to the pixel at its place in the first group, which the flat line repeats, and lines 1 and 2
black. ``make release-4-0-extra-bench-earlier`` runs it on the RTL of releases 1.1 to 3.0, each of which must fail on pixel
(399, 0).

Function with ``test_mode`` and ``scan_en`` at 0 is proved equal to release 3.0's by ``make release-4-0-equiv``. The golden is
release 3.0's RTL with the 4.0 revision patch and the black path patch, so REVISION and the black path are the same in both. Yosys reads both designs flat with the test pins
tied low and the kit's clock, mux, tie and pad cells as logic (``tests/cases/equiv/cell_models.sv``). Each macro becomes ports
named by its instance path, so its outputs are inputs shared by both designs and its inputs are compared. Every clock, gated
clocks included, becomes a sampled signal (``clk2fflogic``), the registers of both start at 0, and ABC's ``dprove`` proves the
miter. ``make release-4-0-equiv-synth`` proves the synthesized netlist equal to its RTL twice with the project's netlist check,
once in function and once with ``test_mode`` free, which compares the bypass folds and the held-off macro pins too.

The planted faults below must each fail.

.. list-table:: Planted faults of release 4.0's RTL checks
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Planted fault
     - Failure shown
   * - ``release-4-0-bench-lines-bad``
     - the testbench's ``test_mode`` driven high from the start
     - fails on line 62
   * - ``release-4-0-unit-sram-test-bad``
     - seven faults: the bank's functional enable and a table's BIST enable without the hold, the bank capture gate without
       ``test_mode``, one observe input inverted, a table without its bypass, the line buffer's port B fold rotated, and port A's
       bypass also taken on a write in function
     - each fails with its own message
   * - ``release-4-0-extra-bench-unfixed``
     - the copy with the black path patch taken out
     - scan_black fails on pixel (399, 0) and on frame control's load assertion
   * - ``release-4-0-equiv-bad``
     - the BIST enable of every single-port macro also held off by a BIST write at ``test_mode`` 0
     - NOT EQUIVALENT, output asserted in frame 175
   * - ``release-4-0-equiv-synth-bad``
     - the reference RTL with the single-port BIST enable forced on in test mode
     - EQUIVALENT in function, NOT-EQUIVALENT with ``test_mode`` free

11.2 Results
------------

The RTL checks of release 4.0 were run on commit f1bd242 (R66). The table gives the results.

.. list-table:: Results of release 4.0's RTL checks
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``release-4-0-bench``
     - all nine tests pass with no assertion error, test=workload in 42.6 s, and sign-off's bench check passes them in
       Verilator
   * - ``release-4-0-extra-bench``
     - clock_stop, bist_fault, long_line and scan_black pass with no assertion error; scan_black's first group of line 0 reads
       32ca5a 31c959 30c858 31c959 30c858 31c959 30c858 31c959
   * - ``release-4-0-extra-bench-earlier``
     - scan_black fails on the RTL of releases 1.1, 1.2, 2.0 and 3.0 with pixel (399, 0) at 000000
   * - ``release-4-0-unit-benches``
     - register file 300 transfers, panel 123,600 writes, SRAM test bench 7,064 pin, 2,999 hold, 2,999 observe, 14,995 bypass
       and 6,245 read checks, all pass
   * - ``release-4-0-equiv``
     - Networks are equivalent, 2.9 s after the miter (21,883 latches, 182,697 AND nodes)
   * - ``release-4-0-synth``
     - 33,538 cells, 6,374 registers and 51 clock gates against release 3.0's 32,524, 6,277 and 45

11.3 Scan enable timing
-----------------------

Every mode holds ``scan_en`` by case analysis, so sign-off times no path from it. ``make release-4-0-scan-enable`` times them on
the final layout with sign-off's parasitics, one corner a session, with ``constraints/tcon_scan_enable.sdc``: the shift
constraints with ``scan_en`` free and driven 15 to 25 ns after the shift clock's rising edge, the STIL's 20 ns with 5 ns either
side. The test procedure waits a shift period after each change of ``scan_en`` before the next pulse, so one period of 40 ns is
a conservative bound. The check passes when the worst setup and hold slack from ``scan_en`` meet sign-off's goals of +0.30 ns
and +0.05 ns at the slow, typical and fast corners. ``make release-4-0-scan-enable-bad`` moves ``scan_en`` to 39 ns after the edge
(``tests/cases/scan_enable/tcon_scan_enable.sdc``), and the slow corner must miss. Both run in ``make release-4-0-signoff``.

11.4 TopMetal2 space beside wide lines
--------------------------------------

The kit's recommended rule TM2.bR holds TopMetal2 lines at least 5.0 um apart where one of them is wider than 5.0 um and they
run parallel for more than 50 um. The kit's deck, which sign-off's drc check runs, states it as a separation check between
TopMetal2 and the part of it wider than 5.0 um in KLayout's shielded mode, where a wide line's own copy shields the space beside
it. On KLayout 0.30.8 the deck's TopMetal2 table, with its recommended rules on, marks a 2.2 um strap 4.4 um beside a 10 um line
but not two 10 um lines 3.0 um apart, and it marked nothing on release 1.1's GDS, whose core ring has two such rails over
2,834.88 um on its north and south sides (R67).

``scripts/tm2_wide_space.drc`` takes the same layers, width, run and space with transparent separation, and leaves out inductor
areas as the kit's rule does. ``make check-tm2-wide-space`` runs it on the final GDS of the layout folder in ``RESULTS_DIR`` and
fails on any marker, and on a deck that does not end, a summary that is not written or a GDS with no TopMetal2. Its summary
merges the edge pairs into places, each with its centre, run and least space. The deck is an own deck of release 4.0's sign-off
configurations, so that each marker is an item of sign-off's drc check, and release 4.0's checks run it alone beside its planted
case. ``make check-tm2-wide-space-bad`` draws the three pairs of ``tests/cases/tm2_wide_space/plant.py`` over a run of 200 um and
must mark the space of 3.0 um between two 10 um lines and that of 4.4 um beside a 2.2 um strap, each once, and not that of
5.0 um between two 10 um lines. CI runs it.

.. list-table:: TopMetal2 space beside wide lines, R67
   :header-rows: 1
   :widths: 30 70

   * - Layout
     - Result
   * - planted case
     - 2 places, (100.00, 11.50) at 3.000 um and (100.00, 67.20) at 4.400 um; the kit's deck marks the second alone
   * - releases 1.0, 1.1 and 1.2
     - 2 places, (1,755.60, 343.60) and (1,755.60, 3,175.58), 3.000 um over 2,834.88 um
   * - releases 2.0 and 3.0, and release 4.0 before the ring's change
     - 2 places, (1,574.40, 343.60) and (1,574.40, 2,808.92), 3.000 um over 2,472.48 um
   * - release 4.0
     - no marker

11.5 Not run
------------

The checks of this section ran on the RTL alone. The layout, the scan chains with the 96 observe flops, timing in every mode,
sign-off and the production patterns are in R66. The planted fault of ``release-4-0-equiv-synth`` sits at the macro pins.
With ``test_mode`` free the netlist check did not decide a fold rotated by one bit in the reference within its 1,200 s budget
(INCONCLUSIVE, exit 2), so a fold fault away from the pins rests on the SRAM test bench and on the production patterns. The
observe registers have no reader, so no equivalence check compares them.

12 Scan Pattern Check
=====================

The production test sets of release 4.0, one of stuck-at and one of launch-on-capture transition patterns, are checked on the
routed netlist in gate simulation with the kit's cell models, independently of the program that made them. The file format and
the test protocol are those of the Bainbridge-TCON Timing Controller specification, section 12. Every target takes the netlist,
the set and the generator's fault list as ``NETLIST=``, ``PATTERNS=`` and ``FAULTS=``, and traces the chains of the netlist itself
with ``scripts/scan_chains.tcl`` unless ``CHAINS=`` names a trace. A run's files go to ``build/pattern_check/NAME``, where NAME
is the set's file name or ``PATTERN_RUN``.

12.1 Chains and format
----------------------

``scripts/pattern_check.tcl verify`` reads the whole set before any simulation. Every line must parse, the netlist digest must be
that of ``NETLIST``, and each chain's length, scan input and scan output, each cell's instance and its inversion must equal the
trace. Any difference fails the check. A reset pattern may apply no pulse, which the summary counts.

12.2 Parallel load
------------------

``make pattern-check-parallel`` applies every pattern of the set in order. Each scan cell's load value is forced on the data node
inside its flop model and taken by one ``core_clk`` pulse with ``scan_en`` high, after which every cell must hold its load value.
The capture then follows the protocol exactly: ``scan_en`` at the pattern's value and the listed inputs, with ``rst_n`` and the
scan inputs applied at the capture, for one shift period, then the output strobe of a stuck-at set, the pulses 11.765 ns apart,
and ``rst_n`` high one shift period before the unload. Every scan cell is compared with its unload bit and every output with its
``out`` bit, an unknown expected bit being masked. An unknown from the netlist against a known bit is a mismatch. Inputs that the
set does not list are unknown, and ``link_clk`` and ``spi_sclk`` are low. ``make pattern-check-short`` runs the first 8 patterns.

12.3 Serial shift
-----------------

``make pattern-check-serial`` applies a sample of ``PATTERN_SERIAL`` patterns (16) through the pads from power-up with every
register unknown: ``rst_n`` low for 1 us with ``test_mode`` high and no clock, then load and unload at 40 ns with the next load
over the previous unload. The tester drives ``link_data[n]`` at the falling edge and strobes ``pnl_data[n]`` 2 ns before the
rising edge, shorter chains taking filler first. The sample holds the first pattern, the first of each kind, the two patterns
with the most shift transitions and the two with the most changed cells, and random ones (seed ``PATTERN_SEED``). The lockup
latches add no shift: they are open while the clock is low, and the chain length in shifts equals the flop count of the trace.

12.4 Fault sample
-----------------

``make pattern-check-faults`` draws ``FAULT_COUNT`` faults (200) that the generator calls detected, with seed ``FAULT_SEED``, and
simulates each alone with the parallel load, first on the pattern that the generator names and then on every pattern, until a
pattern fails with a known value. A stuck-at fault is present from the load to the unload. It goes on while the load clock is
high, because a clock pin stuck at 1 forced after that clock has fallen would give its register one more edge. A slow transition
holds its site at the
old value until after the capture edge where the launch edge, or the clock's fall between the edges, moves it the slow way.
A fault on a cell's input pin is placed on a net of its own, which ``scripts/pattern_faults.tcl`` inserts between the pin and its
net, because the simulator applies a force on a pin to the whole net. ``make pattern-check-pin-force`` shows both on a net with
two loads. The netlist so changed must first pass every pattern with no fault. Every sampled fault that no pattern fails is listed
as a disagreement and fails the check.

12.5 Untestable faults
----------------------

``make pattern-check-untestable`` draws ``UNTESTABLE_COUNT`` faults (20) that the generator calls untestable and proves each again
with ``scripts/pattern_untestable.tcl``. The constants are the set's own and every input or ``scan_en`` value that all its patterns
hold. A fault is proved tied when the constants hold its site at the stuck value, or at any value for a transition, and blocked
when its effect, propagated in three values, reaches no register, latch, clock gate, macro or output pad. Any other fault goes to
a solver (Z3) on a miter of one capture, or of the launch and capture frames for a transition. Scan flops there take their reset,
scan or data input or keep their state as the pulse reaches them through buffers, clock muxes and gates, a macro input counts
where the macro can be enabled, and registers outside the chains observe nothing, as for the generator. A clock mux whose select
the constants hold is traced through the selected input alone, because the other input of the panel clock's mux comes from the
divider register, which the miter has no pulse model for. On a net that carries the clock pulse, the pulses launch every
transition, so a slow fall there is modelled as the capture pulse missing below the site, with no condition on the launch frame.
A slow rise on such a net delays the launch edge past the capture edge, which the two frames cannot express, and is left unproved. Only an unsatisfiable
miter proves the fault. A time-out, a cell without a model or a satisfiable miter leaves it unproved and fails the check.

12.6 STIL read
--------------

``make pattern-check-stil STIL="FILE..."`` reads each STIL file with a STIL parser (the Semi-ATE STIL package, installed by make
with its dependency into ``build/stil_venv``), for syntax and for the semantics that the parser checks: block order and the
signals, groups and procedures referred to. It does not check waveform characters or vector lengths, which the gate simulation
of sections 12.2 and 12.3 covers. ``make pattern-check-stil-bad`` renames the load procedure in one call of the first file, and
the read must fail on it.

12.7 Activity for power
-----------------------

``make pattern-check-activity`` dumps the serial sample at the netlist's own nets and counts the value changes in every shift
window (one whole load and unload) and every capture window (from the first capture edge to one core period after the last). The
busiest shift window, and for a transition set the busiest capture window, are simulated again and dumped alone at every level
into ``activity/shift.vcd.gz`` and ``activity/capture.vcd.gz``. ``activity/activity.txt`` gives each window's pattern, start and end
in absolute simulation time and its count, with the scope ``pattern_check_tb/dut``.

12.8 Planted faults
-------------------

The table gives each planted input and the failure that it must show.

.. list-table:: Planted faults of the pattern check
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Planted input
     - Failure shown
   * - ``pattern-check-parallel-bad``
     - the set with one known unload bit flipped, among the patterns that the run applies
     - one mismatch, at that bit
   * - ``pattern-check-serial-bad``
     - the set with one known unload bit flipped in a pattern of the serial sample
     - one mismatch, at that bit
   * - ``pattern-check-chains-bad``
     - the set with two neighbouring cells of one chain exchanged
     - both positions differ from the trace
   * - ``pattern-check-faults-bad``
     - the first 8 sampled faults with the injection off
     - none detected
   * - ``pattern-check-untestable-bad``
     - 20 faults that the generator calls detected, given as untestable
     - none proved
   * - ``pattern-check-pin-force-bad``
     - the pin fault of the two-load case given as a fault of its net
     - the second load follows the fault
   * - ``pattern-check-stil-bad``
     - the first STIL file with one call of its load procedure renamed
     - the read fails on the undefined procedure

``make pattern-check-dev`` makes sets for developing the checks from random loads, simulated in parallel and in serial with the
registers outside the chains and the macro outputs held unknown through each capture. The two records must agree bit for bit.
These sets exercise the checks only and are no production test.
