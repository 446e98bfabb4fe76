=====================================================================
R67 TopMetal2 Space Beside Wide Lines: Core Ring of Release 4.0
=====================================================================

1 Finding
=========

The kit's recommended rule TM2.bR holds TopMetal2 lines at least 5.0 um apart where one of them is wider than 5.0 um and they
run parallel for more than 50 um. The core ring's two 10 um TopMetal2 rails stood 3.0 um apart (``flow/pdn.tcl``, one spacing
for both ring layers) along the ring's north and south sides, in every release. Sign-off's drc check had passed every release
with the kit's deck, whose TopMetal2 table derives the part of TopMetal2 wider than 5.0 um by sizing it down and up by 2.5 um,
and checks the separation between all of TopMetal2 and that part, with the run as a projection limit, in KLayout's default
shielded mode.

Sign-off runs that deck with its recommended rules on (``no_recommended=false`` on its command lines and ``Executing rule
TM2.bR`` in its log, here in flat mode on tiles). A wide line is in both layers of that check, and its own copy shields the space
beside it. A scratch KLayout script on two
10 um lines 3.0 um apart gave 0 pairs in this form and 2 with ``transparent``. The kit's deck, run alone with its TopMetal2 table
and its recommended rules on (``RECOMMENDED enabled: true`` and ``Executing rule TM2.bR`` in its log), marked nothing on release
1.1's GDS in 70 s, and on the planted case of section 2 it marked the 2.2 um strap 4.4 um beside a 10 um line and not the two
10 um lines 3.0 um apart. That strap case is the one that sign-off marked on release 2.0's first layout (R31).

2 Check
=======

``scripts/tm2_wide_space.drc`` takes the kit's layers, width, run and space with transparent separation, leaving out inductor
areas as the kit's rule does. It is an own deck of release 4.0's sign-off configurations (``[decks] own`` in
``signoff/tcon_top_4_0.base.toml``), runs alone as ``make check-tm2-wide-space`` on any layout folder, and is one of release 4.0's
checks. ``make check-tm2-wide-space-bad`` draws ``tests/cases/tm2_wide_space/plant.py``:

.. code-block:: text

   tm2_wide_space: tm2_case: 6 TopMetal2 shapes, 5 wide, 2 marked places, 3 edge pairs
   marker TM2.bR at (100.00, 11.50), run 200.00 um, space 3.000 um
   marker TM2.bR at (100.00, 67.20), run 200.00 um, space 4.400 um
   tm2_wide_space: FAIL 2 marked places
   check: PASS tm2-wide-space marks the planted spaces of 3.0 and 4.4 um, and not that of 5.0 um

3 Releases Before the Change
============================

Each release's final GDS was built and checked with ``make check-tm2-wide-space``. Release 1.0 was built with ``make gds`` in a
clone of its commit c863737 and checked with the deck of commit d6faa33. Releases 1.1, 1.2, 2.0 and 3.0 were rebuilt in a clone
of commit 2973d6c, which holds the ring's change, with ``make eco gds``, ``make change change-gds``, ``make derivative-layout``
and ``make release-3-0-layout`` (15:19 to 15:38); their final DEF files have R63's sums (168efc2c, 4f5dc333, b8bf936c and
fc047904), so the change leaves them as they were. Release 4.0 before the change is R66's layout, rebuilt in a clone of commit
34a5ed5 to its final DEF sum 63ffe2e3.

.. table:: TM2.bR on each release's final GDS

   =======  ====================================================  ========  ===========  ==========
   Release  Places (um)                                           Run (um)  Space (um)   Verdict
   =======  ====================================================  ========  ===========  ==========
   1.0      (1,755.60, 343.60), (1,755.60, 3,175.58)              2,834.88  3.000        FAIL, 2
   1.1      (1,755.60, 343.60), (1,755.60, 3,175.58)              2,834.88  3.000        FAIL, 2
   1.2      (1,755.60, 343.60), (1,755.60, 3,175.58)              2,834.88  3.000        FAIL, 2
   2.0      (1,574.40, 343.60), (1,574.40, 2,808.92)              2,472.48  3.000        FAIL, 2
   3.0      (1,574.40, 343.60), (1,574.40, 2,808.92)              2,472.48  3.000        FAIL, 2
   4.0 R66  (1,574.40, 343.60), (1,574.40, 2,808.92)              2,472.48  3.000        FAIL, 2
   4.0 R67  none                                                  -         -            PASS
   =======  ====================================================  ========  ===========  ==========

Each place is the gap between the two rails over the ring's width, two facing edge pairs merged. Releases 1.0 to 3.0 keep their
masks and list the miss in the README's known issues. Sign-off's drc check with the own deck on R66's layout (R67a,
``signoff run signoff/tcon_top_4_0.toml --only drc -j 4 -D release=...``, 31 minutes) failed on it alone, the kit's main deck
and density passing:

.. code-block:: text

   FAIL  drc          4 of 5 items passed, 1877 s
           fail own/tm2_wide_space/TM2.bR: 2 of 'Space of TopMetal2 lines beside a line wider than 5.0 um over a run of more
           than 50.0 um is at least 5.0 um' at (1574.40, 2808.92) in tcon_top, (1574.40, 343.60) in tcon_top

4 Change
========

``add_pdn_ring`` takes its spacing from ``PDN_RING_SPACINGS``, 3.0 um for releases 1.1 to 3.0 (``flow/config.mk``) and
``3.0 5.0`` for release 4.0 (``flow/config_4_0.mk``), TopMetal1 and TopMetal2 in turn; TopMetal1 has no such rule. The setting
is one of the floorplan stage's. The outer TopMetal2 rail moved 2 um away from the core (y 330.1 to 340.1 um in the south, its
centre at 2,817.42 um in the north), and the TopMetal1 rails and straps reach 2 um further to meet it. Release 4.0's layout was
built again with ``make release-4-0-layout`` (15:19 to 15:23).

The final DEF differs from R66's in the supply wires alone, and in one line of the clock tree's non-default rule, whose
TopMetal2 spacing moved from 2.68 to 2.80 um; no clock or signal wire is on TopMetal2. Every component, placement and signal
wire is R66's, so the netlist, the parasitics and every timing figure are too. The layer-by-layer GDS comparison
(``scripts/mask_diff.py``) against R66's GDS:

.. code-block:: text

   layer,datatype,name,mask,shapes_removed,shapes_added,cells
   1,22,Activ.filler,yes,147,72,tcon_top
   5,22,GatPoly.filler,yes,294,144,tcon_top
   126,0,TopMetal1.drawing,yes,102,102,tcon_top tcon_top>VIA_via6_7_10000_10000_5_5_1960_1960 ...
   133,0,TopVia2.drawing,yes,68,68,tcon_top>VIA_via6_7_10000_10000_5_5_1960_1960 ...
   134,0,TopMetal2.drawing,yes,70,70,tcon_top tcon_top>VIA_via6_7_10000_10000_5_5_1960_1960 ...
   134,22,TopMetal2.filler,yes,0,3,tcon_top

The fill step keeps Activ fill off every cell's outline, the supply via cells included, so the moved vias moved some Activ fill
squares with their GatPoly bars. Release 4.0 is on new base masks, so these layers change with it. Final DEF SHA-256
bbf085feeb715e5f..., GDS 5d80a171074445b7....

5 Sign-off and Checks
=====================

``make release-4-0-signoff`` from the work tree just ahead of commit 2973d6c (R67b, 15:24 to 16:05): SIGNOFF PASS with 29
checks, the drc check now with 4 items (the own deck's among them), the link and self-refresh variants, the final netlist proved
equal to its RTL, every own check with its planted fault (the TopMetal2 space check and its planted case among them), the clock
tree check and the scan enable timing.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1232 s
   PASS  drc          4 of 4 items passed, 2442 s
   SIGNOFF PASS tcon_top_4_0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check-tm2-wide-space         PASS
   check-tm2-wide-space-bad     PASS
   release-4-0-signoff: release 4.0 PASS

Every figure that sign-off records equals R66's (``runs/signoff.csv`` unchanged): setup +0.403 ns, hold +0.152 ns, 87.589 mW at
BIST, link core power 19.436 mW, self-refresh core power 16.020 mW, mutants 27 of 30 and 18 of 20, coverage 100% of lines and
98.68% of branches. The drop at BIST is 0.62275% on VDD and 0.58625% on VSS (R66: 0.6225% and 0.586%). The clock tree check gave
a core skew of 0.375 ns, a tap spread of 0.283 ns and a link insertion of 3.007 ns, and the scan enable timing +6.188 ns setup and
+12.701 ns hold at the slow corner, all as in R66.

The strict antenna rules (``make check-antenna-strict check-antenna-strict-bad RELEASE=4.0``, 15:24 to 16:15) found no marker in
31 rules in 2,986 s and marked the planted Metal1 antenna.

6 Release Bars, Complete Deck, Patterns, Test Power and Hand-off
=================================================================

The release bars (``make release-4-0-release``, 16:15 to 16:55; a first start at 16:06 stopped at once, because it and the
pattern target checked the layout's stage stamps at the same moment and one of them lost the stamp file, and nothing was built)
gave SIGNOFF PASS with 30 checks, the record within 2% and the drc check's 4 items:

.. code-block:: text

   PASS  drc          4 of 4 items passed, 2398 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tcon_top_4_0: 30 passed; not applicable: frozen, rebuilt, levels, faults

The complete deck (``signoff run signoff/tcon_top_4_0_full_deck.toml --only drc -j 4``, 16:06 to 16:50) found no marker in its
863 rules with the maximum rule set (2,062 s of it), and the own deck none:

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   PASS  drc          4 of 4 items passed, 2600 s

``make release-4-0-patterns`` (16:06 to 16:17, after ``libcadical-dev`` was installed on this host) made the same sets as R66 on
the same netlist: stuck-at 966 patterns, 99.43% test coverage (fault 91.08%), transition 1,848 patterns, 99.81% (75.45%), both
checked by the generator's own verify with no mismatch. ``make release-4-0-pattern-checks`` (16:22 to 16:38) passed every part:
every pattern of both sets in parallel and 16 of each in serial with no mismatch, 200 of 200 sampled detected faults of each set
failing a pattern, 20 of 20 untestable faults of each set proved again, the capture set's form, and both STIL files read with
the renamed procedure refused.

``make release-4-0-test-power TEST_POWER_PATTERNS=build/patterns_4_0/sets/transition.patterns`` (16:17 to 16:22) replayed the
transition set with 18,960 scan bits compared and no mismatch, and failed the planted flipped bit. Sign-off's variants stay
SIGNOFF PARTIAL on the link-frame goal alone, the two 'tool:' rows of ``signoff/pending``, tried again with sign-off 1.6d.

.. table:: Test power, R67 (typical corner)

   =========  ===========  ==========  ==========
   Variant    Total (mW)   Drop VDD    Drop VSS
   =========  ===========  ==========  ==========
   shift      42.65        0.20608%    0.185%
   capture    117.3        0.58367%    0.51292%
   =========  ===========  ==========  ==========

The own figures are 41.570 mW (shift) and 111.891 mW (capture), as in R66. ``make release-4-0-handoff`` (16:22 to 16:31) wrote
the views with the production test, test time 89.73 ms with BIST against 200 ms, and ``make release-4-0-pictures`` drew the
pictures again: the placed and routed pictures are byte-identical to R66's, and the VDD drop map changed.

``make ci`` through ``.ci/run``, in a clean clone of commit 85e84c4 with an emptied environment, ended in ``ci: PASS`` in 889 s,
with the TopMetal2 space deck's planted case among its targets.

7 Not Checked
=============

No clean-clone repetition of release 4.0's sign-off was run. The kit's deck was not changed, and its other two-layer checks were
not searched for the same shielding of a layer by its own part.
