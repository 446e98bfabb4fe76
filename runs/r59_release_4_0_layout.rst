=====================================================
R59 Release 4.0 Layout
=====================================================

1 Runs
======

Release 4.0 keeps release 3.0's outline, pad ring and banks. Its layout is built by the shared stage scripts with
``RELEASE=4.0``, which reads ``flow/config_2_0.mk``, ``flow/config_3_0.mk`` and ``flow/config_4_0.mk``
(``make release-4-0-layout``, results in ``build/flow_4_0``). The trials below ran in working builds from the work tree ahead of
commits 46649b1 and fad6672, first on release 3.0's netlist and then on release 4.0's (33,718 cells, 51 clock gates). Each was
judged at global route, by the clock tree check on sign-off's slow parasitics, and by ``signoff run ... --only
slack,electrical,clocks``, with ``tcon_top_3_0.toml -D release=FOLDER`` on release 3.0's netlist and ``tcon_top_4_0.toml`` on
release 4.0's. Release 3.0 was rebuilt in the same tree after each change of the stage scripts, and its final DEF kept the
SHA-256 sum fc047904 of R50 every time.

2 Global route overflow
=======================

Release 3.0's route stage left 147 tracks on 86 gcell edges: about 117 at the mouth of the 40.32 um gap between overdrive
table 2 and bank 2 (x = 1,142.88 to 1,183.20 um, y = 1,769 to 1,806 um), 120 of the 147 on Metal2, and about 35 at the top of
the corridor between banks 2 and 3. ``scripts/channel_demand.tcl`` (``make channels``) routes the clock tree database globally as
the route stage does and counts, at each gcell line across a gap, the nets whose routes cross it on each layer against the
layer's tracks less macro obstructions, macro pins and supply shapes, with the share that global routing keeps back counted
gcell by gcell. It reproduces the 147 tracks. Across the mouth only Metal2 and Metal4 run north to south. No supply strap or
via lies in the gap, because the TopMetal1 straps at x = 1,125.76 and 1,201.36 um fall over the two macros and the gap holds no
rows.

.. code-block:: text

   channel: mouth line 1771.20 um: Metal2 83 of 105 tracks free, 38 for global routing, 54 nets,
            Metal4 83 of 105 tracks free, 66 for global routing, 70 nets; 124 nets on 104 tracks

Of the 123 nets across the mouth, 53 run between the codec channel and the column's south part (the frame store's read path
from the capture registers of banks 2 to 5 to the read multiplexer placed by banks 0 and 1, and back to the read word
registers in the channel), 32 to the rows between tables 0 and 1 and 38 to those between tables 1 and 2 (frame control's read
and scan addresses and the unpack unit's next address, at that band's east end, driving bank address logic in the channel).
About 42 further nets between the channel and the column's south part had taken the corridor between the bank columns and the
south band, which is why that corridor overflowed too. Beside table 1 the same 40 um carried 91 to 94 nets on 104 tracks.

The demand is elastic, so it was counted from the placement too: 249 nets of release 3.0 (202 of release 4.0) have pins on
both sides of the line through table 2's corner and every pin between the tables' west edge and the bank corridor. For them
the mouth is the only way that does not go round the tables, about 870 um longer. Each micrometre added to the corridor gives
2.64 tracks for global routing (19 for each 7.2 um gcell). The three tables therefore move west and the added width holds no
rows (``TABLE_CORRIDOR``), so that placement puts no logic there and the grid drops no followpin vias under the TopMetal1
strap at x = 1,125.76 um. The histogram, the line buffer and the banks stay. The table below gives the trials.

.. table:: Table corridor trials (global route of the route stage)

   ==========  ==================  ===============================  ========================  ==========
   Added (um)  Netlist             Mouth of table 2 (nets/tracks)   Overflow (tracks/edges)   Tightest
   ==========  ==================  ===============================  ========================  ==========
   0           release 3.0         124 / 104                        147 / 86                  103%
   40.32       release 3.0         208 / 212                        10 / 10                   97%
   60.48       release 3.0         252 / 264                        5 / 5                     99%
   80.64       release 3.0         -                                0                         93%
   80.64       release 4.0         245 / 318                        0                         90%
   ==========  ==================  ===============================  ========================  ==========

At 80.64 um (168 sites) the corridor is 120.96 um wide, beside table 1 it carries 233 nets on 318 tracks, and the bank corridor
101 on 106. The rows lost are 80.64 um over the tables' 776 um, and the placed utilization is 70.3%. Two trials on release 4.0's
netlist left one track at bank 0's lower left corner (14 nets on 13 tracks, a place that held 2 tracks of release 3.0's
overflow), and the final layout has none. Extending the row-free corridor down to the south band did not remove it and was
dropped.

3 Core clock skew
=================

Release 3.0's routed skew of 0.485 ns is the spread of its 47 tap middles (0.479 ns), since the registers of any one tap span
at most 0.03 ns. The clock tree stage balanced the taps on the placement estimate, which prices every clock wire at the
platform's clock RC of 2.49 ohm/um, while the trunk runs on Metal4 and Metal5 at 0.63 and 0.68 ohm/um. The far branches of the
trunk read up to 0.51 ns late and the near ones were delayed to them, so the estimate saw 0.139 ns of spread where routing gave
0.479 ns. A global route of the same database predicted the routed tap middles within -0.04 to +0.16 ns and a spread of
0.467 ns.

.. table:: Tap middles of release 3.0's clock tree database against its routed layout (47 taps)

   ======================  ====================================  ==================================
   Parasitics              Error of tap middle (ns)              Spread of tap middles (ns)
   ======================  ====================================  ==================================
   placement estimate      +0.049 to +0.513, deviation 0.111     0.139
   global route            -0.037 to +0.162, deviation 0.049     0.467
   routed, sign-off        -                                     0.479
   ======================  ====================================  ==================================

The 127 delay buffers came from the spread of the taps on the estimate, 2.286 to 3.344 ns at the first round. The latest tap
was a buffer tap whose 100 registers lay on both sides of overdrive table 1 and whose tree went round it, 1.21 ns deep against
0.34 to 0.57 ns for the other buffer taps; the dimming gate's tap, whose registers lay on both sides of the line buffer, was
0.95 ns deep. Gated taps were 0.58 to 0.75 ns deep against 0.47 to 0.56 ns for buffer taps of their size, and seven taps held
one to five registers. The trunk itself had no repeater: ``trunk_wire`` divided two integers, so that a wire shorter than two
spans (2 mm) got none, and the top node, planned inside bank 2, was moved from keep-out to keep-out until it stood 550 um away
in release 3.0 and 1.2 mm away, below bank 0, in the first trials of release 4.0, at the end of a 2.6 mm wire.

Release 4.0 balances the trunk on a global route of the design (``CLOCK_BALANCE_ROUTES``), with the route estimate by gcell
centres, which put the trunk-node arrivals 0.032 ns from the routed ones (one standard deviation) against 0.065 ns for the
layout tool's default. A register that a macro separates from its tap's centre leaves the tap and joins a tap of its own
(``CLOCK_TAP_MACROS``). A trunk wire gets a repeater every 1,000 um and each node stands at the nearest point outside the
keep-outs (``CLOCK_TRUNK_WIRES``). A macro clock buffer on a tap net that the tree builder has already loaded with eight pins
hangs beside the tap; one trial had failed sign-off's fanout limit there. The balance also leaves out registers that no clock
reaches in the functional mode, release 4.0's observe registers behind their test gates, whose missing arrival had stopped it.

.. table:: Clock trials (routed, sign-off's slow parasitics)

   ======  ========================================================  ======  ======  =======  ========  ==========
   Trial   Change                                                    Skew    Tap     Link     Core      Netlist
                                                                     (ns)    spread  ins.     delay
                                                                             (ns)    (ns)     buffers
   ======  ========================================================  ======  ======  =======  ========  ==========
   R50     release 3.0                                               0.485   0.479   2.493    127       3.0
   a       routes, taps split at macros (60.48 um corridor)          0.289   0.281   2.753    102       3.0
   b       routes, taps split at macros (80.64 um corridor)          0.358   0.341   2.723    85        3.0
   c       b with trunk repeaters and free nodes                     0.330   0.300   2.697    108       3.0
   d       c on release 4.0's netlist                                0.423   0.402   2.842    105       4.0
   e       d with the estimate by gcell centres, final               0.340   0.215   2.873    87        4.0
   ======  ========================================================  ======  ======  =======  ========  ==========

Two further trials were dropped. Repeaters every 500 um made the core tree's mean arrival 4.42 ns against 3.1 ns at the clock
tree stage, and the link tree followed it by 1 ns, beyond the link insertion aim. Planning each node at its free point made that
mean 3.76 ns, and with a second balance in the ECO stage on the extracted wires the routed skew was 0.487 ns and the link
insertion 3.356 ns. That balance read register windows of 0.8 ns at two taps whose registers sign-off found within 0.03 ns,
most likely arrivals of the scan modes that the ECO session also holds, and delayed them.

On the final layout the taps lie within 0.215 ns, 2.852 ns at clkcore_101101 to 3.067 ns at clkcore_001110, and the estimate
of the clock tree stage agrees with the routed tap middles to 0.026 ns (one standard deviation). The skew of 0.340 ns is set by
macro clock pins: table 2's ``A_CLK`` at 3.138 ns, 0.07 ns after its tap's registers, and the histogram's ``B_BIST_CLK`` at
2.799 ns, within one delay step before its tap's registers. The link tree gets 17 delay buffers against 9.

4 Release 4.0's netlist
=======================

The scan chains hold 783 to 791 flops (release 3.0: 771 to 779), the six 16-bit observe registers among them, with the 10
lockup latches. The floorplan check passes (``make release-4-0-check-floorplan``): utilization 70.3%, every halo clear, the pad
sides, Metal1 to Metal5 and 8 chains. The revision tie pairs are placed as in release 3.0, and REVISION 0x0040's metal part is
0, as listed in the interface specification.

Sign-off found the capture mode's hold 0.18 ns short into the observe registers (``hold/capture/slow_1p08V_125C``, -0.177 ns)
on a layout whose ECO stage repaired the functional and shift modes only. The ECO stage now repairs the capture mode too
(``ECO_CAPTURE_SDC_FILES``).

.. table:: Sign-off's slack of the final release 4.0 layout (``--only slack,electrical,clocks``, trial e)

   ============================  ============
   Figure                        Value
   ============================  ============
   setup slack, worst            +0.477 ns
   hold slack, worst             +0.048 ns
   electrical                    37 of 37
   clocks                        pass
   router violations             0
   ============================  ============

Sign-off's link and self-refresh variants (``make release-4-0-power``, ``--only bench,placement,power,ir,goals``) passed
every item on the final layout, with core power of 19.413 mW in the link workload (goal 19.682 mW) and 16.060 mW in
self-refresh (goal 16.252 mW), against release 3.0's 19.109 and 15.779 mW.

The worst hold, +0.048 ns, is the BIST stage register of bank 1 into its observe register in the shift and capture modes at the
fast corner, 0.002 ns under the goal of +0.05 ns; the ECO stage read at least +0.107 ns on every such path.

5 Not done
==========

The whole sign-off (BIST power and drop among it), the equivalence of the final netlist and the project's own checks were not
run on this layout. The early sign-off of the placed layout failed two checks: the capture mode's output budget of ``pnl_data[2]`` has no
``[[timing.port]]`` entry, and scan data inputs are unconstrained wherever the launching flop has no clock in that mode (an
observe register in the functional and BIST modes, a held capture register in shift and capture). The flow's constraint check
fails the same way on the 96 observe registers, which no clock reaches in the functional mode. Both need an answer in the
constraints or the chain order. The hold goal is missed by 0.002 ns. Release 3.0 was rebuilt byte for byte, releases 1.1, 1.2
and 2.0 were not rebuilt.
