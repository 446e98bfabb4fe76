=====================================================
R45 One Set of Stage Scripts for Every Release
=====================================================

1 Change
========

Release 2.0's layout ran release 1.1's stage scripts with changes made at run time: a renamed grid command in its floorplan
script, a scan stitching procedure rebuilt from a string-mapped copy of its body, a clock tree stage that swapped the trunk's
clustering procedure and rewrote its link tree match from an execution trace on ``source``, an ECO stage that read the shift
mode from execution traces on ``read_sdc``, and a GDS step that patched the fill module before running release 1.1's. Its
floorplan, macro and placement scripts were copies of release 1.1's with changes. Commits 26d3f94 and c608b96 replace all of
them by one script per stage, read with each release's settings: ``flow/config.mk`` holds release 1.1's, and
``flow/config_2_0.mk`` overrides them for release 2.0. The six scripts ``flow/floorplan_2_0.tcl``, ``macros_2_0.tcl``,
``place_2_0.tcl``, ``cts_2_0.tcl``, ``eco_2_0.tcl`` and ``gds_2_0.py`` are removed, and so are the variables that chose them
(``FLOORPLAN_SCRIPT``, ``MACRO_SCRIPT``, ``PLACE_SCRIPT``, ``CTS_SCRIPT``, ``ECO_SCRIPT``, ``GDS_SCRIPT`` and the
``RELEASE_*`` lists of ``mk/flow.mk``).

The tester's port timing in scan shift, which ``SHIFT_INPUT_DELAY`` and ``SHIFT_OUTPUT_DELAY`` gave release 2.0's ECO stage, is
now ``constraints/tcon_shift_ports.sdc``: an input delay of 1.0 to 10.0 ns on every input but the clock pin, and an output delay
of 0 to 10.0 ns on every output, against ``scan_clk``. The ECO stage reads it after ``constraints/tcon_shift.sdc`` into a
second mode when ``ECO_SHIFT_SDC_FILES`` names both. The constraint files that sign-off reads are unchanged.

Each difference between the releases is now a setting. The table gives each setting that the two commits introduce or move
into ``flow/config.mk``, by stage, with its value in each release.

.. table:: Settings by stage

   =========  ========================  =================  ============================================
   Stage      Setting                   Release 1.1        Release 2.0
   =========  ========================  =================  ============================================
   floorplan  ``MACRO_ARRANGEMENT``     ``rows``           ``column``
   floorplan  ``TM2_STRAP_OFFSET``      13.60 um           11.0 um
   floorplan  ``BANK_SOUTH_BAND``       not set            152 um
   floorplan  ``NORTH_BAND``            not set            60 um
   floorplan  ``TABLE_GAP``             not set            80 um
   floorplan  ``COLUMN_GAP``            not set            0 um
   place      ``SCAN_LINK_TREE_FIRST``  0                  1
   place      ``SPARE_CLEAR_KEEPOUTS``  0                  1
   cts        ``CLOCK_TAP_RADIUS``      0 (k-means taps)   450 um
   cts        ``LINK_TREE_LEAD``        0 (means matched)  0.3 ns
   eco        ``ECO_SHIFT_SDC_FILES``   empty              ``tcon_shift.sdc``, ``tcon_shift_ports.sdc``
   gds        ``FILL_METAL_KEEPOUT``    empty (0.6 um)     0.42 um
   gds        ``FILL_METAL_SPACE``      empty (0.8 um)     Metal2 0.42 um
   gds        ``FILL_METAL_BARS``       empty              Metal2 1.0 by 5.0 um
   gds        ``FILL_ACTIV_GATPOLY``    0                  1
   =========  ========================  =================  ============================================

Release 1.1's values in parentheses are those of the fill rules' own table. The four column settings existed before and now
stand in the floorplan stage's stamp of every release. The two ECO files are in ``constraints/``. Every stage stamp lists the
stage's script files by content and its settings by value, so a release whose settings change has only the stages redone that
read them.

2 Identity
==========

A work tree of branch ``flow-plain`` at commit c608b96, with no local change, the synthesized netlists of ``make synth`` and
``make derivative-synth`` (whose files equal those of R39 and R43) and empty layout folders, built the three releases one after
the other.
Every DEF file and both GDS files equal those of R39 (release 2.0) and R43 (releases 1.1 and 1.2). The GDS files differ only in
their date, so each was compared by the SHA-256 sum of its records with the dates of ``BGNLIB`` and ``BGNSTR`` set to zero.

.. table:: SHA-256 sums of R45, equal to R39's and R43's

   =======  ======================  ================================================================
   Release  File                    SHA-256
   =======  ======================  ================================================================
   2.0      ``floorplan.def``       0817148c28b148b071a6fe29321e35c5f69790518c833d160c112d05f6fb85e7
   2.0      ``placed.def``          4c2a4d1836e6eca478577620e94f8a289c673fe731408f9782639071596ab64d
   2.0      ``cts.def``             c02709126d923e8e515b3f693b2841f0da97022fbe6f73f5c53ca1ecd440acc2
   2.0      ``routed.def``          5be844adb516c2baf2ecfaed53ffd15bc3086456446cf1d60edf22e543a2d2a0
   2.0      ``6_final.def``         b8bf936cdf83b49adb3dad0df3ea3f8fb232130df6b72f5b3a9888881fe64265
   2.0      ``6_final.gds``, dated  e41f590c8c4e4f7c91de76d8eeaef716d047da16cc266df1cfa518a7865339f5
            records zeroed
   1.1      ``floorplan.def``       185b30e633ac7f314c4703f214a0bb9bb746f64b49ed6aa0791e6c5bc3ace34b
   1.1      ``placed.def``          a0ec759a8617abfafe164329fafa8400c1413d9855b983a3b03079fc33b36eca
   1.1      ``cts.def``             f0e4a61bee6cd8ba90ee5a9439d33843ebd5ab5cc5e2a8bf824f11547cb632c0
   1.1      ``routed.def``          bbf0f4f56776e5c0b0ac93e0d1d9262cbbd5d7866bf9b4f4fb7282dac8bb7092
   1.1      ``6_final.def``         168efc2c895896d14c18bb93ca500a3e1e49f07152c647aaf67ff1742c4dc87d
   1.1      ``6_final.gds``, dated  b62ab47090bce9125126c00e9fb044deef8e33630c0781437e52ec0612b1035f
            records zeroed
   1.2      ``6_final.def``         4f5dc333711fd504dfd1686d3864b3e5cdc0d7f65e825a80dc73926e9a9297a1
   1.2      ``6_final.gds``, dated  92642269527bee6422735578f2cc9dc2478d35005f3c1c1716fe2340da0e2ff0
            records zeroed
   =======  ======================  ================================================================

The final databases (``6_final.odb``) of all three releases, release 1.2's merged GDS (compared as above) and its change list
are identical to R39's and R43's as well. Apart from run times, the stage logs differ from R39's and R43's only in the messages
that moved. Release 2.0's placement reports its nine moved spare groups as ``spares:`` lines, its clock tree stage no longer
prints that it patched the link tree match and the tap clustering, and its ECO stage reads ``constraints/tcon_shift_ports.sdc``
where it printed ``eco: scan shift mode read beside the functional one``. Release 1.1's logs hold the same lines as R43's.

.. code-block:: text

   spares: spare_g19 moved 346 um out of a macro keep-out
   spares: 9 groups moved out of macro keep-outs
   clock_trunk: 7 sinks farther than 450 um from their cluster's centre, in 3 taps of their own
   clock_trunk: 5 sinks farther than 450 um from their cluster's centre, in 2 taps of their own
   read constraints/tcon_shift_ports.sdc generated-by: unknown

3 Commands
==========

The commands ran in that work tree, with its build folder under ``/var/cache``, on 4 threads for placement and the clock
trees and 8 for routing and the ECO stage, one release at a time.

.. code-block:: text

   make synth
   make derivative-synth
   rm -rf build/flow build/flow_2_0 build/flow_1_2
   make derivative-layout                 # release 2.0, 191 s
   make eco gds                           # release 1.1, 209 s
   make change change-gds                 # release 1.2, 260 s

Before these runs, the same scripts with a few comments still in draft gave the same sums for releases 2.0 and 1.1. On the new
layouts, ``make restamp`` and ``make restamp RELEASE=2.0`` kept every stage's stamp, ``make -n eco gds`` then listed no stage,
and with ``LINK_TREE_LEAD=0.1`` it listed the clock tree, routing and ECO stages, and with ``FILL_ACTIV_GATPOLY=1`` the GDS step
alone. The layout checks of CI that run no sign-off passed, with the layout tool's batch command (``PNR_BATCH``) given 4
threads:

.. code-block:: text

   make check-flow check-floorplan derivative-check-flow derivative-check-floorplan
   check_flow: PASS
   check_floorplan: pass chains: 8 chains of 777 771 777 777 777 777 775 777 flops
   check_floorplan: PASS
   check_flow: PASS
   check_floorplan: pass chains: 8 chains of 777 778 769 777 777 778 777 778 flops
   check_floorplan: PASS

4 Not Run
=========

Sign-off was not run on these layouts: the DEF files and databases it reads are those that R39 and R43 signed off, byte for
byte, and the GDS files differ from theirs only in their date. ``make ci``
as a whole, ``make signoff`` and ``make derivative-signoff`` were not run, because each runs sign-off. Commit 26d3f94 alone, in
which the ECO and GDS stages of release 2.0 still ran their own scripts, was not built; only the state of commit c608b96 was.
``make restamp`` was run on the new layout folders only, not on R39's or R43's, whose stamps hold the former scripts' contents
and settings; there every stage would be left to be redone.
