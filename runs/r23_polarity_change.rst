=====================================================
R23 Release 1.2 Polarity Change on Release 1.1
=====================================================

1 Run
=====

``make change CHANGE_BASE=/var/cache/tcon_r18_build/flow`` ran ``flow/polarity_change.tcl`` at commit 69802eb on R18's final
layout, which is release 1.1 (the same DEF and database as ``make`` builds from commit db22503; their SHA-256 sums were
compared). The change script took 5 s. Then, on the changed layout in ``build/flow_1_2``:

* sign-off's ``frozen``, ``routing``, ``antenna``, ``parasitics``, ``slack``, ``electrical`` and ``clocks`` checks, from the
  metal-only configuration with release 1.1's layout as the start (``--out build/signoff_1_2_dev``, 7.5 min),
* ``make change-equiv``, the changed layout's netlist against the patched RTL synthesized by ``make change-synth``,
* ``make change-timing``, which times each new path in every mode at each corner, one corner a session, with the
  parasitics that sign-off extracted,
* ``make change-checks``, the project's own layout checks with release 1.2's REVISION and the patched RTL,
* ``make change-gds change-masks``, the GDS on release 1.1's fill and the comparison of the two GDS files.

2 The Change
============

The script chose the groups by distance, as the specification's section 9.4 plans: groups 18 and 17 lie 208 and 429 um from
the register file's revision tie pairs, and the XOR gates of HS, VS and DE went to groups 33, 20 and 32, 144, 355 and
546 um from their launch registers. The three polarity registers take their reset from ``net10965``, a register file reset
net 110 um away. REVISION bit 0 moved from ``u_metal_bit0.u_tie_low`` to ``u_metal_bit0.u_tie_high``.

.. code-block:: text

   polarity_change: registers in groups 18 (208.1 um) and 17 (428.6 um)
   polarity_change: hs XOR in group 33 (144.2 um from launch_hs)
   polarity_change: vs XOR in group 20 (354.7 um from launch_vs)
   polarity_change: de XOR in group 32 (545.7 um from launch_de)
   [INFO DRT-0199]   Number of violations = 11.      (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 2 antenna violations.
   [INFO GRT-0302] Inserted 2 jumpers for 2 nets.
   polarity_change: 16 spare cells used, 43 nets routed again
   polarity_change: wrote build/flow_1_2/6_final.odb, 0 instances changed, 0 antenna violations

The router's antenna repair mended two long nets by layer jumps, so no spare diode was used. The routed length of the
registers' output nets is 1,420 um (HS), 1,032 um (VS) and 1,390 um (DE), and the XOR outputs run 156, 358 and 541 um to the
first hold delay cell.

3 Results
=========

The results of the checks on the changed layout are given below.

.. table:: R23 checks on the changed layout

   ======================================  =============================================================================
   Check                                   Result
   ======================================  =============================================================================
   Sign-off ``frozen``                     PASS 3 of 3: base layers, pins and outline; cells added 0, moved 0,
                                           resized 0, removed 1 (the bit 0 tie-low cell, now with no pin connected, as
                                           in R20); nets rerouted 47
   Sign-off ``routing``                    PASS 5 of 5, router violations 0
   Sign-off ``antenna``                    PASS
   Sign-off ``electrical``                 PASS 28 of 28 (slew, capacitance, fanout)
   Sign-off ``slack``                      PASS 57 of 57, every mode and corner
   Sign-off ``clocks``                     PASS 27 of 27
   Equivalence with the patched RTL        EQUIVALENT, every compare point proved
   Revision check, release 1.2             metal revision 1, PASS; release 1.1's layout still reads 0
   Spare check                             PASS, 16 spares used (14 in the channel, 2 in the south rows), worst distance
                                           542.5 um
   Scan shift, 8 chains                    PASS, 977 shifts at 25 MHz, the planted broken chain fails
   Four-state reset, patched RTL and the   PASS, pnl_hs, pnl_vs and pnl_de known in all 643,011 samples; the planted
   changed layout's netlist                netlist without the divider's reset fails
   Clock tree                              core skew 0.485 ns (limit 0.6), link insertion 2.709 ns (limit 3.5)
   Wire length                             3,447,609 um (release 1.1: 3,434,760)
   Masks changed                           Metal1 to Metal5, Via1 to Via4; the comparison fails on the merged GDS
   ======================================  =============================================================================

The slack of each new path is given below, in the functional mode (BIST gives the same figures, and shift mode larger setup
and the same or larger hold). Setup is at the slow corner and hold at the fast corner, in ns, from ``make change-timing``.

.. table:: R23 slack of the new paths

   =======================================  ==========================  ==========================  ===================
   Path                                     HS setup / hold             VS setup / hold             DE setup / hold
   =======================================  ==========================  ==========================  ===================
   Write data and strobe to the register    +5.363 / +0.105             +5.304 / +0.297             +5.120 / +0.107
   Register to the acknowledge capture      +8.981 / +0.568             +9.726 / +0.440             +9.080 / +0.474
   Register to the panel output register    +4.479 / +0.602             +4.943 / +0.444             +4.332 / +0.603
   Every path into the capture (R18)        +3.321 / +0.278 (+4.177)    +3.055 / +0.295 (+3.974)    +2.425 / +0.285
                                                                                                    (+3.515)
   Launch through the XOR (R18)             +4.479 / +0.432 (+6.343)    +4.943 / +0.412 (+6.517)    +4.332 / +0.581
                                                                                                    (+6.329)
   =======================================  ==========================  ==========================  ===================

The whole design keeps release 1.1's setup of +0.386 ns at the slow corner, and hold at the fast corner is +0.105 ns, on the
HS write path, against +0.108 ns in R18. Both meet the change's aims of +0.33 and +0.05 ns. Every new path is timed in one
core cycle, with no timing exception.

4 The GDS
=========

The first GDS was merged and filled as release 1.1's is. The comparison with release 1.1's GDS then showed 1,445 Activ fill
squares removed and 1,388 added, because the Activ fill keeps clear of every placed cell, the routing vias included. A
base-layer mask would have changed. ``flow/change_gds.py`` now gives the changed GDS release 1.1's fill on every layer, drops
the 3,346 metal fill squares that the new wires need room for, and refills their place with 2,694 small squares. The
comparison then shows the metal and via masks below TopMetal1 alone:

.. code-block:: text

   mask_diff: Metal1.drawing     8/0   removed      81 added     114
   mask_diff: Metal2.filler     10/22  removed     311 added      19
   mask_diff: Metal4.filler     50/22  removed    1324 added    1838
   mask_diff: masks changed: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   mask_diff: PASS every changed mask is among Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

Metal1 changes where the new wires reach the spare cells' pins. TopMetal1, TopMetal2 and their vias, which carry the grid,
are unchanged.

5 Not Covered Here
==================

DRC and LVS of the changed GDS, the bench on the changed netlist, power and drop ran in the change's whole sign-off (R24), and
the kit's complete deck in R25. The same change from a clean checkout is R26.
