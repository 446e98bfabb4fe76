=====================================================
R46 Layout Tool's Extraction Against Sign-off's
=====================================================

1 Run
=====

Release 2.0's signed-off layout (R39, commit 668117c, ``build/flow_2_0/6_final.odb``) was extracted again in the layout tool, as
the ECO stage extracts it, and the result was written as one SPEF file per corner and compared with the slow and fast SPEF files
of R39's sign-off. The ECO stage reads the slow and fast libraries, sources the platform's ``setRC.tcl`` and calls
``extract_parasitics -for_timing`` with the platform's ``rcx_patterns.rules``. It has one extraction for both corners. Sign-off
extracts the same database with the same rules file (the two files are equal byte for byte), sets each cut layer's resistance to
the technology LEF's value, keeps couplings above 0.1 fF, and writes one file a corner with the capacitance scaled in the header
(``*C_UNIT 1.12 PF`` at the slow corner, ``0.88 PF`` at the fast one, ``1 PF`` at the typical one).

The following commands ran from the work tree just ahead of commit 9ea3bc6, each in a few seconds with two threads, with
``RESULTS_DIR`` naming R39's layout folder and ``EXTRACTION_SIGNOFF_DIR`` its sign-off's ``parasitics`` folder:

* ``make RELEASE=2.0 extraction-spef``, without settings and with ``EXTRACTION_SETTINGS=flow/extraction_3_0.tcl``, which writes
  ``slow.spef``, ``fast.spef`` and the list of clock and link port nets,
* ``make RELEASE=2.0 extraction-compare``, net by net against sign-off's folder, at each corner,
* ``make RELEASE=2.0 extraction-clock``, the clock tree check on the slow file of each setting,
* ``make RELEASE=2.0 extraction-timing``, the link ports and a sample of register clock arrivals in the functional and shift
  modes at each corner, one corner a session,
* ``make extraction-compare-bad``, which gives the comparison a SPEF file that ends inside a net. It failed with ``file ends
  inside a net``, and a missing file failed with ``no such file``.

The list holds 1,552 nets: the core tree's 46 trunk, 36 tap, 231 branch and 890 leaf nets, the link tree's 10, 11, 65 and 219,
and for each of the 21 link ports its net to the bond pad and the pad's net to the first cell.

2 Cause
=======

Three differences account for the figures.

* Cut resistance. ``setRC.tcl`` sets each via layer for the placement estimates (``set_layer_rc -via Via1 -resistance 2.0E-3``,
  in kilohm), and the layout tool writes this into the technology of the database, where its extraction reads it. Via1 to Via4
  then have 2 ohm a cut against the LEF's 20 ohm, TopVia1 0.4 against 4.0 ohm and TopVia2 0.22 against 2.2 ohm. Sign-off uses
  the LEF's values. Wire resistance comes from the rules file in both.
* Corner scaling. The layout tool gives both corners the same capacitance, and sign-off 1.12 times it at the slow corner and
  0.88 times at the fast one.
* Port nets. Sign-off's files hold no net of any of the 57 signal ports. The layout tool's extraction gives each port net
  1.62 pF and 6.6 ohm of bond pad and pad metal, which slows the board driver's edge at every input pad, ``core_clk`` and
  ``link_clk`` included (R22).

The table below sums each group of nets in the slow files. The wire delay is each net's largest Elmore delay from its driver,
with couplings grounded and no pin load, added over the group.

.. table:: Clock and link port nets, slow corner (ECO stage's settings, extraction_3_0.tcl, sign-off)

   ============  ====  ========================  =======================  ====================
   Nets          Nets  Capacitance (pF)          Resistance (kohm)        Wire delay (ps)
   ============  ====  ========================  =======================  ====================
   core trunk    46    2.921, 3.272, 3.227       13.9, 27.4, 27.3         476, 847, 833
   core tap      36    0.202, 0.226, 0.220       1.13, 4.66, 4.68         5.5, 17.3, 16.7
   core branch   231   4.867, 5.451, 5.283       26.7, 107.0, 107.2       103, 446, 430
   core leaf     890   8.252, 9.242, 8.593       52.1, 280.1, 281.2       191, 611, 586
   link trunk    10    0.704, 0.789, 0.776       3.58, 6.41, 6.32         117, 213, 208
   link tap      11    0.184, 0.206, 0.199       0.89, 2.27, 2.28         37, 61, 61
   link branch   65    1.190, 1.333, 1.281       7.10, 28.57, 28.64       26, 109, 104
   link leaf     219   2.119, 2.374, 2.214       13.7, 73.6, 73.9         22, 124, 117
   pad to cell   21    0.111, 0.124, 0.111       0.62, 1.88, 1.89         1.7, 4.2, 4.4
   port to pad   21    34.02, none, none         0.14, none, none         -
   ============  ====  ========================  =======================  ====================

With the ECO stage's settings the clock nets have 19% to 57% of sign-off's resistance, less where vias outweigh wire: the core
trunk's root net has 1,006 ohm against 1,366, and the leaf nets together a fifth of sign-off's. With
the LEF's cut resistance every group comes within 1.4% of sign-off's resistance. The capacitance before scaling is 1.4% (core
trunk) to 11.7% (pad to cell) above sign-off's typical file with either setting.

The clock tree check was run with each difference removed alone and together, to share out the figures.

.. table:: Clock tree check, slow corner (ns)

   ===============================================  ==========  ==========  ==============
   Parasitics                                       Core skew   Tap spread  Link insertion
   ===============================================  ==========  ==========  ==============
   ECO stage's settings                             0.315       0.274       1.960
   LEF cut resistance                               0.289       0.254       2.058
   LEF cut resistance, corner scaling               0.273       0.256       2.123
   port nets left out                               0.315       0.274       1.930
   extraction_3_0.tcl (all three)                   0.273       0.256       2.090
   sign-off's slow SPEF                             0.269       0.254       2.074
   ===============================================  ==========  ==========  ==============

The cut resistance takes 26 of the 46 ps of skew and 98 ps of link insertion, and the scaling 16 ps and 65 ps. Leaving out the
``link_clk`` port net makes its pad's edge faster and takes 30 to 33 ps off the insertion, which the check counts from the pad's input.
The registers' clock arrivals in the sample were 1.66 to 1.74 ns later with the ECO stage's settings than with sign-off's file,
from the clock port nets, and are 0.013 to 0.020 ns later with the new settings.

3 Link Ports
============

The table gives the worst setup and hold slack of the 18 link inputs and of ``link_credit`` in each mode and corner (shift with
the tester's windows of 1.0 to 10.0 ns), and the range over the inputs of each one's difference from sign-off.

.. table:: Link ports (ns)

   ======  ======  =====================  =====================  =====================  ======================
   Mode    Corner  Inputs, setup / hold   link_credit            Inputs minus sign-off  Inputs minus sign-off
                   (ECO, new, sign-off)   (ECO, new, sign-off)   ECO stage's settings   extraction_3_0.tcl
   ======  ======  =====================  =====================  =====================  ======================
   func    slow    0.029, 1.534, 1.525 /  0.311, 0.338, 0.337 /  setup -1.500..-1.469   setup +0.004..+0.018
                   0.516, 0.546, 0.555    1.495, 1.546, 1.548    hold -0.063..-0.030    hold -0.022..-0.007
   func    fast    1.862, 2.475, 2.467 /  1.847, 1.860, 1.860 /  setup -0.623..-0.603   setup +0.004..+0.009
                   0.693, 0.696, 0.702    0.358, 0.387, 0.388    hold -0.033..-0.009    hold -0.011..-0.006
   shift   slow    26.014, 27.528,        17.938, 19.937,        setup -1.514..-1.482   setup +0.000..+0.014
                   27.522 / 0.327,        19.957 / 9.696,        hold -0.049..-0.016    hold -0.018..-0.003
                   0.347, 0.353           7.911, 7.892
   shift   fast    27.733, 28.352,        24.165, 24.999,        setup -0.631..-0.609   setup +0.003..+0.009
                   28.344 / 0.631,        25.008 / 3.861,        hold -0.025..+0.000    hold -0.010..-0.004
                   0.627, 0.631           3.121, 3.113
   ======  ======  =====================  =====================  =====================  ======================

With the ECO stage's settings the inputs' setup is 1.5 ns short of sign-off's at the slow corner, because the bond pad's load
stretches the falling edge at each data pad. The ECO stage balances each port's window on that view, and its log gives
``link_data[0]`` to ``[7]`` setup of +0.029 to +0.100 ns, where sign-off finds about 1.5 ns more. The hold errors of two causes
offset each other: with the LEF's cut resistance and scaling but the port nets kept, the inputs' hold falls 0.208 to 0.221 ns
below sign-off's at the slow corner, and with the port nets left out but 2 ohm cuts it is 0.062 to 0.103 ns above it, on the
unsafe side. R30's layout, on which the split was set, was not measured again.

With ``flow/extraction_3_0.tcl`` read into a session of both corners, as the ECO stage opens it, the layout tool's report gives
a worst setup slack of +0.338 ns on ``link_rclk`` and a worst hold slack of +0.110 ns at the fast corner, where sign-off's are
+0.337 and +0.109 ns (R39). The ECO stage's own final report on the same layout gives -1.37 ns of setup in the shift scene and
+0.006 ns on ``pnl_clk`` in the functional one.

4 Settings for Release 3.0
==========================

``flow/extraction_3_0.tcl`` is read after ``setRC.tcl`` in a routed stage. It puts back the LEF's cut resistance with
``set_layer_rc -via`` (Via1 to Via4 20 ohm, TopVia1 4.0 ohm, TopVia2 2.2 ohm), extracts with the platform's rules, writes the
SPEF, and reads it back once for each corner with the capacitance scaled by 1.12 (slow) and 0.88 (fast) and without the port
nets. The table sets the three views side by side.

.. table:: R39's layout by each view (slow corner unless named)

   ==========================================  ==============  ==================  ==============
   Figure                                      ECO stage's     extraction_3_0.tcl  Sign-off's
                                               settings                            SPEF
   ==========================================  ==============  ==================  ==============
   Core clock skew                             0.315 ns        0.273 ns            0.269 ns
   Link clock insertion delay                  1.960 ns        2.090 ns            2.074 ns
   Link inputs, setup, func                    +0.029 ns       +1.534 ns           +1.525 ns
   Link inputs, hold, shift                    +0.327 ns       +0.347 ns           +0.353 ns
   Link inputs, hold, fast, shift              +0.631 ns       +0.627 ns           +0.631 ns
   link_credit, setup, func                    +0.311 ns       +0.338 ns           +0.337 ns
   Clock net resistance, all groups            19% to 57%      99.5% to 101.4%     100%
   ==========================================  ==============  ==================  ==============

With the new settings the flow's link input hold lies within 0.022 ns of sign-off's, on the safe side, in both modes and at both
corners, and its setup within 0.018 ns. The 0.1 ns that ``PORT_SETUP_LEAD`` of -0.1 gives to hold covered a mismatch of the
flow's view of the port nets that these settings remove, so the split is not needed with them. The settings leave the placement
estimates, and released layouts keep their own.

5 Not Done
==========

No layout was built with the new settings, so the ECO stage's window balance and hold repair were not run on them, and
``PORT_SETUP_LEAD`` was not tried at another value. The 1.4% to 11.7% of extra capacitance in the layout tool's extraction was
not traced, and neither view of the port nets was checked against a field solver. The typical corner, the BIST mode and the
other ports were not compared. The estimates of the clock tree stage still take 2 ohm cuts from ``setRC.tcl``, and their error
was not measured.
