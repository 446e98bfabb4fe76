=====================================================
R22 Panel Clock Figure of the Flow's Final Report
=====================================================

1 Run
=====

The flow's final report on release 1.1's layout gives -0.396 ns of setup at the slow corner in the ``pnl_clk`` group, where
sign-off met every mode and corner (R18). The figure was traced on R18's final database with the functional constraints, in four
sessions written for the trace:

* both corners loaded, with the wires extracted by the platform's rules as in the ECO stage,
* the slow corner alone, with the same extraction,
* the fast corner alone, with the same extraction,
* the slow corner alone, with sign-off's slow SPEF of R18.

Then ``make flow-timing`` ran at commit 9190a81 on the same database, with ``FLOW_TIMING_SPEF_DIR`` naming the ``parasitics``
folder of R18's sign-off output. Each session took under 10 s.

2 Report and Path
=================

The ECO stage's last report (``eco.log``) reads:

.. code-block:: text

   stage    clock        setup slow  hold slow setup fast  hold fast
   final    pnl_clk          -0.396      0.470      0.752      0.178

The path starts at the lockup latch ``scan_lockup_7_9``, which is open while ``core_clk`` is low, and ends at the scan-data pin
of the panel register ``u_core.u_panel.pnl_data[0]``, the element after it on chain 7. The functional mode leaves that pin
unselected with ``scan_en`` at 0, but both the flow and sign-off time it, and it is the worst ``pnl_clk`` path of both. The latch
opens on the falling edge of ``core_clk`` at 135.298 ns and ``pnl_clk`` captures on the rising edge at 141.180 ns, which leaves
half a core period less the 4.235 ns setup uncertainty of ``pnl_clk``.

With the slow corner loaded alone and the flow's extraction, the path report holds these lines:

.. code-block:: text

     Cap     Slew    Delay     Time   Description
                   135.298  135.298   clock core_clk (fall edge)
   1.853    2.349    1.815  137.112 v core_clk (in)
   0.020    0.198    2.311  139.423 v u_pad_core_clk.u_pad/p2c (sg13g2_IOPadIn)
            0.022    0.000  142.243 v scan_lockup_7_9/GATE_N (sg13g2_dllrq_1)
                            143.194   data arrival time
                   141.180  141.180   clock pnl_clk (rise edge)
   1.815    2.827    1.883  143.063 ^ core_clk (in)
   0.020    0.171    0.128  143.191 ^ u_pad_core_clk.u_pad/p2c (sg13g2_IOPadIn)
            0.024    0.000  147.019 ^ u_core.u_panel.pnl_data[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
                    -4.235  142.784   clock uncertainty
                     0.337  143.122   clock reconvergence pessimism
                            -0.395   slack (VIOLATED)

With sign-off's slow SPEF in place of the extraction, the same lines read:

.. code-block:: text

   0.233    0.308    0.246  135.544 v core_clk (in)
   0.020    0.198    0.809  136.353 v u_pad_core_clk.u_pad/p2c (sg13g2_IOPadIn)
            0.022    0.000  139.318 v scan_lockup_7_9/GATE_N (sg13g2_dllrq_1)
                            140.331   data arrival time
   0.195    0.321    0.218  141.398 ^ core_clk (in)
   0.020    0.096    0.119  141.517 ^ u_pad_core_clk.u_pad/p2c (sg13g2_IOPadIn)
            0.024    0.000  145.523 ^ u_core.u_panel.pnl_data[0]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
                    -4.235  141.288   clock uncertainty
                     0.165  141.453   clock reconvergence pessimism
                             0.796   slack (MET)

3 Cause
=======

The figure does not come from the two corners of one session. With the flow's extraction, the slow corner loaded alone gave
-0.395 ns and the fast corner alone 0.752 ns, the same as the session with both corners, and every other clock group's figure
was equal as well. The notes of ``signoff help closing`` on generated clocks in a session of several corners therefore do not
explain it on this layout.

The cause is the load on the ``core_clk`` port net. The platform's extraction gives that net 1.62 pF of wire, the bond pad and
pad metal that R05 found on the link inputs, so the board's driving cell gives the pad a falling edge of 2.35 ns and the pad's
falling delay grows to 2.31 ns, against 0.81 ns in sign-off's view. The rising edge barely changes (0.128 ns against 0.119 ns).
The launch comes through the falling edge and the capture through the rising one, so reconvergence pessimism removal cannot
cancel the difference. The latch opens 2.93 ns later and the register is clocked 1.50 ns later than in sign-off's view. Sign-off's
SPEF holds no parasitics for the nets of the input ports, which are then timed with their pin capacitance alone (0.19 to
0.24 pF on ``core_clk``).

No change was made to the flow or the layout. The flow's figure is used for no decision, and sign-off judges the layout.

4 One Corner a Session
======================

``make flow-timing`` loads one corner and one mode a session, with sign-off's SPEF of that corner. The table below sets its
figures beside sign-off's R18 figures. The bist mode gave the functional mode's figures at every corner in both.

.. table:: Worst slack, make flow-timing against sign-off (ns)

   ======  ======  ==============  ==============  ==============  ==============
   Mode    Corner  Setup           Sign-off        Hold            Sign-off
   ======  ======  ==============  ==============  ==============  ==============
   func    slow    0.386           0.386           0.322           0.322
   func    typ     1.050           1.082           0.186           0.186
   func    fast    1.227           1.246           0.108           0.108
   shift   slow    1.243           1.234           0.216           0.199
   shift   typ     4.288           4.281           0.186           0.186
   shift   fast    5.804           5.800           0.108           0.108
   ======  ======  ==============  ==============  ==============  ==============

Every figure lies within 32 ps of sign-off's, and each worst path has the same start and end as sign-off's. The largest
difference is the typical corner's setup on the path of section 2.

The next table gives the ``pnl_clk`` group at each step of the trace.

.. table:: Setup and hold of the pnl_clk group (ns)

   ======================================  ==========  ==========  ==========  ==========
   Session                                 Setup slow  Hold slow   Setup fast  Hold fast
   ======================================  ==========  ==========  ==========  ==========
   Flow's report, both corners             -0.396      0.470       0.752       0.178
   One corner, flow's extraction           -0.395      0.470       0.752       0.178
   One corner, sign-off's SPEF             0.796       0.412       1.227       0.176
   ======================================  ==========  ==========  ==========  ==========

5 What Was Not Checked
======================

The wire capacitance of a bond pad was not computed with a field solver, so it is not known which view of the port nets is
nearer the silicon. The 32 ps between the two typical-corner figures of the path of section 2 was not traced. The shift mode has
no ``pnl_clk`` and was not traced. Without a SPEF folder, ``make flow-timing`` estimates the wires from placement. On R18's
layout that estimate gave hold slack down to -0.234 ns at the slow corner, so its figures serve only to find paths.
