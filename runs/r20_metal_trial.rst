=====================================================
R20 Metal-only Change Rehearsed on Release 1.1
=====================================================

1 Run
=====

``make metal-trial RESULTS_DIR=build/flow_r18`` ran at commit db22503 on a copy of R18's final layout, which is release 1.1.
``flow/metal_trial.tcl`` made a change in metal alone, as the Bainbridge-TCON Timing Controller specification, section 9.3,
describes one, and sign-off held the result to the base (``signoff/tcon_top_metal_trial.toml``, checks ``frozen``, ``routing`` and
``antenna``). ``make check-revision RESULTS_DIR=build/flow_metal_trial`` then read the metal revision from the changed layout.
Make, finding no synthesized netlist in that build folder, first ran synthesis and the stages from placement on into
``build/flow_r18`` again, because the stage stamps hold the layout folder's path; the final DEF and database it wrote are byte for
byte those of R18. The whole run took 9 min (13:16 to 13:25). Afterwards sign-off's ``drc`` and ``lvs`` checks ran on the changed
layout with the same configuration, ``signoff run signoff/tcon_top_metal_trial.toml --only drc,lvs -j 4 -D
layout=build/flow_metal_trial -D base=build/flow_r18``, from 14:30:47 to 15:20:43 beside other runs.

The change:

* REVISION bit 0 moves from its tie-low cell to its tie-high cell (metal revision 1). The bit net
  ``u_core.u_reg_file._0240_`` is disconnected from ``u_metal_bit0.u_tie_low`` and joined to ``u_metal_bit0.u_tie_high``.
* REVISION bit 1 passes through the two spare inverters ``spare_g18_inv_0`` and ``spare_g18_inv_1`` of the group nearest its
  tie pair, 225.4 um away, which leaves its value at 0 and exercises a spare fix with a long new wire. The inverters' inputs
  leave their tie-low net.
* Every one of the 256,660 instances is locked before the change. The changed nets are routed again incrementally, and no
  placement, resizing, buffering or diode insertion runs.

2 Results
=========

.. table:: Metal-only change on R18's layout

   ======================================  =============================================================================
   Item                                    Result
   ======================================  =============================================================================
   Instances changed, added or moved       0 (flow's own comparison of every instance before and after)
   Router violations                       0, in 2 s of detailed routing
   Antenna violations                      0 (the router's check and sign-off ``antenna``)
   Sign-off ``frozen``                     PASS: base layers, pins and outline with 0 changes
   Sign-off ``routing``                    PASS 5 of 5: 0 opens of 42,762 signal nets, 0 shorts, 0 violations
   Sign-off ``antenna``                    PASS
   Nets rerouted (``frozen`` figure)       5
   Cells removed (``frozen`` figure)       1
   Wire length (um)                        3,434,965
   Revision check on the changed layout    FAIL: metal revision 1 in the netlist, 0 in the REVISION table
   Sign-off ``drc``, main rules, density   PASS 3 of 3, no marker (918 Pad.fR markers inside the pad cells, not counted)
   Sign-off ``lvs``                        PASS 27 of 27
   ======================================  =============================================================================

The ``frozen`` check wrote the same description of the base layers for both layouts (256,832 lines, identical). Both netlists
that it wrote list 256,660 instances; in the changed one the bit-0 tie-low cell has no pin connected, which is the likeliest
cause of its figure of one removed cell, since the check passed its base layers with no change. The revision check failed as it
must on a layout whose metal revision differs from the interface specification's table: a real metal-only change updates the
table with the patch of its RTL and testbench (specification, section 9.3).

3 What the Run Shows and Leaves Out
===================================

A change of the revision field and a two-cell fix from a spare group route in metal alone on release 1.1, with no antenna
violation on a 225 um new wire, with every base layer unchanged, and with the kit's main DRC deck and LVS clean on the changed
GDS. The run leaves out the kit's extra DRC rules, timing of the changed netlist and any RTL patch. The revision check reads which
cell of each pair drives a load, so it would misread a bit passed through an odd number of inverters; the procedure of section 9.3
moves a bit by its tie connection only.
