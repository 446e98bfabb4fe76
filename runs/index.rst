====
Runs
====

Each run that decided something is listed below, with its record. Slack is at the slow corner in the functional mode, and hold
is the worse of the slow and fast corners. Up to placement the clocks are ideal, from the clock tree on they are propagated, and
from routing on the wires are extracted with the platform's rules. Cell area is the standard cells' area with repair buffers,
without macros, pads and fill. Runs marked with a commit and a tilde were made from the work tree just ahead of that commit.

.. table:: Runs

   ======  ==========  ==================  =========  =========  =========  ==========  =========  ===========
   Run     Commit      Stage reached       WNS (ns)   TNS (ns)   Hold (ns)  Overflow    DRC        Cell (um2)
   ======  ==========  ==================  =========  =========  =========  ==========  =========  ===========
   R01     7a9164b     synthesis           -4.85      -365.29    -          -           -          543,298
   R02     82a071a     placement           -1.45      -1.81      -0.57      -           -          675,372
   R03a    1243ee2~    clock tree          +0.01      0          -1.23      -           -          710,430
   R03b    1243ee2~    clock tree          +0.04      0          +0.10      -           -          709,552
   R04a    1243ee2~    global route        +0.24      0          +0.10      75          -          -
   R04b    1243ee2~    detailed route      -1.91      -23.84     +0.06      0           0          716,011
   R05a    1243ee2~    ECO                 -1.93      -10.50     +0.11      0           0          729,055
   R05b    1243ee2     ECO                 +0.05      0          +0.11      0           0          726,224
   R06     8ecc806     ECO, GDS            +0.15      0          +0.11      0           0          730,171
   R07     8ecc806     sign-off            met        0          met        0           see R07    730,171
   R07b    e448c1d     ECO, GDS            +0.05      0          +0.11      0           0          730,232
   R08     b24c4b0     sign-off, partial   +0.39      0          +0.015     0           0          730,232
   R09     593c7e3     sign-off            +0.39      0          +0.015     0           0          730,232
   R10a    9dde05b~    ECO, sign-off part  +0.27      0          -1.759     0           0          -
   R10b    9dde05b~    ECO, sign-off part  +0.28      0          -1.326     0           0          -
   R11     8da98ec     sign-off, PASS      +0.39      0          +0.015     0           0          730,232
   R12     5298f9a     sign-off, PASS      +0.39      0          +0.015     0           0          730,232
   R13a    c863737~    ECO, sign-off part  +0.34      0          -0.336     0           0          -
   R13b    c863737~    ECO, sign-off part  +0.35      0          -0.380     0           0          -
   R13c    c863737~    ECO, sign-off part  +0.35      0          +0.109     0           0          -
   R13d    c863737~    ECO, sign-off part  +0.44      0          +0.108     0           0          -
   R14     c863737     sign-off, PASS      +0.44      0          +0.108     0           0          738,771
   R15     c863737     release, PASS       +0.44      0          +0.108     0           0          738,771
   R16     db22503     complete deck       -          -          -          -           0          -
   R17     6572273~    ECO, sign-off part  +0.39      0          +0.108     0           0          -
   R18     db22503     sign-off, PASS      +0.39      0          +0.108     0           0          747,627
   R19     db22503     release, PASS       +0.39      0          +0.108     0           0          747,627
   R20     db22503     metal-only change   -          -          -          -           0          -
   R21     db22503     CI                  -          -          -          -           -          -
   R22     9190a81     timing trace        +0.39      0          +0.108     -           -          -
   R23     69802eb     metal-only change   +0.39      0          +0.105     0           0          -
   R24     a2fb476~    sign-off, PASS      +0.39      0          +0.105     0           0          747,627
   R25     a2fb476~    complete deck       -          -          -          -           0          -
   R26     2ef0164     sign-off, PASS      +0.39      0          +0.105     0           0          747,627
   R27     2ef0164     release, PASS       +0.39      0          +0.105     0           0          747,627
   R28     becc4dd     CI                  -          -          -          -           -          -
   R29     5ed282c~    global route        +0.395     0          -0.072     119         -          -
   R30     1a7fd55~    ECO, sign-off part  +0.324     0          +0.107     129         0          749,053
   R31     9217305     sign-off, FAIL      +0.324     0          +0.107     129         4          749,053
   R32     def82f9     sign-off, FAIL      +0.327     0          +0.109     121         23,968     749,935
   R33     f929910     sign-off, PASS      +0.327     0          +0.109     121         0          749,935
   R34     f929910     complete deck       -          -          -          -           see R34    -
   R35     2d87108     sign-off, PASS      +0.39      0          +0.105     0           0          747,627
   R36     f929910     release, hand-off   +0.327     0          +0.109     121         0          749,935
   R37     f929910     CI                  -          -          -          -           -          -
   R38     668117c~    ECO, sign-off part  +0.337     0          +0.109     113         0          740,070
   R39     668117c     sign-off, PASS      +0.337     0          +0.109     113         0          740,070
   R40     668117c     complete deck       -          -          -          -           see R40    -
   R41     668117c     release, hand-off   +0.337     0          +0.109     113         0          740,070
   R42     17b222d     CI                  -          -          -          -           -          -
   R43     17b222d     sign-off, PASS      +0.39      0          +0.105     0           0          747,627
   R44     16aa653     power, 3 workloads  -          -          -          -           -          -
   R45     c608b96     ECO, GDS            -          -          -          -           -          -
   R46     9ea3bc6~    extraction trace    +0.337     0          +0.109     -           -          -
   R47     4e5e738     own checks, views   -          -          -          -           -          -
   R48     6e1a829     synthesis, 3.0 RTL  -          -          -          -           -          -
   R49     38cc521~    layout trials 3.0   +0.476     0          +0.121     114         0          -
   R50     38cc521     sign-off, PASS      +0.475     0          +0.121     147         0          767,275
   R51     fecedd6     sign-off, PASS      +0.337     0          +0.109     113         0          740,070
   R52     38cc521     complete deck       -          -          -          -           see R52    -
   R53     fecedd6     release, hand-off   +0.475     0          +0.121     147         0          767,275
   R54     1d84d06     CI                  -          -          -          -           -          -
   R55     fecedd6     sign-off, PASS      +0.475     0          +0.121     147         0          767,275
   R56     e08cc3b     test patterns 3.0   -          -          -          -           -          -
   R57     43bf9eb~    sign-off part       +0.954     0          +0.121     147         0          767,275
   R58     0797918     RTL 4.0             -          -          -          -           -          -
   R59     fad6672~    layout trials 4.0   +0.477     0          +0.048     0           0          789,986
   R60     85b82f3     sign-off, PASS      +0.436     0          +0.119     0, 2 (ECO)  0          813,425
   R61     dcd054b     test patterns 4.0   -          -          -          -           -          -
   R62     dcd054b     test power 4.0      -          -          -          -           -          -
   R63     58729e4     rebuilds 1.1-3.0    -          -          -          -           -          -
   R64     1e2dff5     release bars 4.0    +0.436     0          +0.119     0, 2        0          813,425
   R65     5f67398     sign-off 4.0, PASS  +0.436     0          +0.119     0, 2        0          813,425
   R66a    f1bd242     sign-off 4.0, FAIL  +0.403     0          +0.152     0, 0        0          820,151
   R66b    5a839e7~    sign-off 4.0, PASS  +0.403     0          +0.152     0, 0        0          820,151
   R67a    2973d6c~    drc 4.0, FAIL       -          -          -          -           2          -
   R67b    2973d6c~    sign-off 4.0, PASS  +0.403     0          +0.152     0, 0        0          820,151
   ======  ==========  ==================  =========  =========  =========  ==========  =========  ===========

R01 is the synthesis estimate with ideal clocks and wires by fan-out. R03a traced the core tree through the test clock muxes,
and R04a was placed without the routability option. R07 gives sign-off's own figures for the functional and BIST modes at all
three corners, and R07b is the layout rebuilt from the RTL of commit d11968f with the fixes that followed R07. The DRC column
counts the router's own violations. R08 is sign-off's slack, electrical and routing checks on the layout of R07b, every mode
and corner. The deck's count is in the sign-off record. R09 is the whole sign-off run on the layout of R07b, with the kit's main
DRC rules and density, which found no marker. R10a and R10b are trial layouts with a shallower link clock tree, not taken; their
WNS is the flow's own after the ECO stage and their hold is sign-off's, in the shift mode. R11 is the whole run on the same
layout that wrote ``signoff.csv``, with the verdict SIGNOFF PASS. R12 is ``make signoff`` from a clean checkout, which repeated
R11 exactly. R13a to R13d are the trial layouts t1, t6, t7 and t8 of a planned clock structure, with sign-off's setup and hold
over every mode; R14 is ``make signoff`` from a clean checkout of the flow of t8, and R15 the release bars on that layout. R17 are
the trials of the spare fabric for release 1.1, t11e the taken one; R18 is ``make signoff`` from a clean checkout of release 1.1,
R19 the release bars and the hand-off on its layout, R16 the kit's complete rule deck on its GDS, R20 a metal-only change
rehearsed on it and R21 ``make ci`` from a clean checkout with an empty home folder. The DRC column of R16 counts the deck's
markers, and that of R20 the router's violations after the change. R22 traced the flow's ``pnl_clk`` figure on R18's layout,
and its slack is that of ``make flow-timing`` with sign-off's parasitics. R23 applied release 1.2's metal-only change to R18's layout
(its slack from ``make change-timing`` with the change's parasitics), R24 is the change's whole sign-off on it, R25 the kit's
complete rule deck on its GDS, R26 ``make signoff`` of releases 1.1 and 1.2 from a clean checkout, R27 the release bars and the
hand-off of release 1.2 on R26's layout, and R28 ``make ci`` from a clean checkout with an empty home folder. The hold of R23 to
R27 is release 1.2's; release 1.1's figures in R26 equal R18's. R29 are the ten floorplan trials of release 2.0, with the
figures of t10, the taken one, before repair. R30 are release 2.0's layouts after the review of its plan, with sign-off's slack
of the last one, v5. R31 is the first whole sign-off of release 2.0, R32 and R33 ``make derivative-signoff`` from clean checkouts
(R33 the first release layout, replaced by R39's), R34 the kit's complete rule deck and the strict antenna rules on R33's GDS, R35 ``make signoff`` of releases
1.1 and 1.2 from a clean checkout beside release 2.0, R36 the release bars and the hand-off of release 2.0 on R33's layout, and
R37 ``make ci`` from a clean checkout with an empty home folder. R38 traced the deep core clock tree of R33's layout and bounded the
clock taps, on a trial layout whose slack is sign-off's; R39 is ``make derivative-signoff`` of that change from a clean checkout
(release 2.0), R40 the kit's complete rule deck and the strict antenna rules on R39's GDS, R41 the release bars, the
hand-off and the pictures on R39's layout, R42 ``make ci`` from a clean checkout with an emptied environment and home
folder, and R43 ``make signoff`` of releases 1.1 and 1.2 from a clean checkout of the same commit. R45 rebuilt the layouts of
releases 1.1, 1.2 and 2.0 with one set of stage scripts, every DEF file byte-identical to R43's and R39's, so their figures are
those runs'. R44 measured release 2.0's power by group and by unit at BIST, the link workload and self-refresh on R39's layout.
R46 compared the layout tool's extraction of R39's layout with sign-off's parasitics, and its slack is sign-off's on that layout.
R47 ran the spare check's group spread on the layouts of R39 and R43 and wrote the hand-off's Liberty with the panel clock's arcs
on R39's layout. R48 is release 3.0's clock-gated RTL with its testbench runs, proofs, assertions and open shares. R49 is release 3.0's layout trials, R50 ``make
release-3-0-signoff`` from a clean clone of commit 38cc521 (release 3.0), and R52 the kit's complete rule deck and the strict
antenna rules on R50's GDS. R51 rebuilt releases 1.1, 1.2 and 2.0 from clean clones with the shared stage scripts (its
figures are release 2.0's, R39's), R53 is the release bars, the hand-off and the pictures of release 3.0, R54 ``make ci`` from a
clean clone with an emptied environment, and R55 ``make release-3-0-signoff`` again from a clean clone with its side runs'
fix. R56 is the test pattern generator's run on release 3.0's final netlist as it stands, R57 release 3.0's layout timed in the
at-speed capture mode (its slack columns are the capture mode's), R58 release 4.0's RTL with its checks, and R59 release 4.0's
layout trials on releases 3.0's and 4.0's netlists, with sign-off's slack, electrical and clocks checks only, on its last
trial. R60 is ``make release-4-0-signoff`` from a clean clone, R61 release 4.0's pattern sets with their independent check, R62
the shift and capture test power, R63 the rebuilds of releases 1.1 to 3.0 with release 4.0's stage scripts, and R64 the
release bars, the kit's complete rule deck, the strict antenna rules and the hand-off on R60's layout, with the corrected
untestable-fault check. R65 is ``make release-4-0-signoff`` from a clean clone of commit 5f67398, with the patterns, the
extra testbench's mutants check, the scan enable timing, the pattern checks, the hand-off and the release bars on its layout
after the clone moved to commit 4cdde8f. R66 is release 4.0 with the self-refresh scan's black path mended: R66a the first
sign-off of the new layout, which failed the Metal2 and Metal3 density of one window, and R66b the sign-off with the fill
changed, with the patterns, their checks, the test power, the hand-off, the release bars and both decks. R66 also found that
the 2 tracks after repair of R60, R64 and R65 were the clock tree stage's markers, not the route stage's. R67 is the TopMetal2
space beside wide lines (TM2.bR) on every release's GDS: R67a sign-off's drc check with the project's TopMetal2 space deck on
R66's layout, whose DRC column counts that deck's marked places, and R67b ``make release-4-0-signoff`` on release 4.0 with its
core ring's TopMetal2 rails 5.0 um apart, with the release bars, the complete deck, the strict antennas, the patterns, their
checks, the test power and the hand-off on its layout. The DRC column
of R31 and R32 counts sign-off's markers; the overflow is global route's tracks.

.. table:: Records

   ======  ============================================
   Run     Record
   ======  ============================================
   R01     ``r01_sizing.rst``
   R02     ``r02_first_placement.rst``
   R03     ``r03_clock_trees.rst``
   R04     ``r04_global_route.rst``
   R05     ``r05_routed_timing.rst``
   R06     ``r06_shift_mode.rst``
   R07     ``r07_first_signoff.rst``
   R07b    ``r07_first_signoff.rst``, section 4
   R08     ``r08_rebuilt_timing.rst``
   R09     ``r09_whole_signoff.rst``
   R10     ``r10_link_tree_trial.rst``
   R11     ``r11_signoff_pass.rst``
   R12     ``r12_clean_rebuild.rst``
   R13     ``r13_clock_structure.rst``
   R14     ``r14_planned_clocks_signoff.rst``
   R15     ``r15_release.rst``
   R16     ``r16_complete_deck.rst``
   R17     ``r17_spare_fabric.rst``
   R18     ``r18_release_1_1_signoff.rst``
   R19     ``r19_release_1_1.rst``
   R20     ``r20_metal_trial.rst``
   R21     ``r19_release_1_1.rst``, section 4
   R22     ``r22_pnl_clk_trace.rst``
   R23     ``r23_polarity_change.rst``
   R24     ``r24_release_1_2_signoff.rst``
   R25     ``r25_complete_deck_1_2.rst``
   R26     ``r26_release_1_2_clean_signoff.rst``
   R27     ``r27_release_1_2.rst``
   R28     ``r27_release_1_2.rst``, section 4
   R29     ``r29_floorplan_trials.rst``
   R30     ``r30_release_2_0_layout.rst``
   R31     ``r31_release_2_0_first_signoff.rst``
   R32     ``r33_release_2_0_signoff.rst``
   R33     ``r33_release_2_0_signoff.rst``
   R34     ``r34_release_2_0_decks.rst``
   R35     ``r35_releases_1_1_1_2_rebuilt.rst``
   R36     ``r36_release_2_0.rst``
   R37     ``r36_release_2_0.rst``, section 3
   R38     ``r38_bounded_taps.rst``
   R39     ``r39_release_2_0_signoff.rst``
   R40     ``r40_release_2_0_decks.rst``
   R41     ``r41_release_2_0.rst``
   R42     ``r41_release_2_0.rst``, section 3
   R43     ``r43_releases_1_1_1_2_rebuilt.rst``
   R44     ``r44_power_2_0.rst``
   R45     ``r45_plain_stage_scripts.rst``
   R46     ``r46_extraction_correlation.rst``
   R47     ``r47_handoff_views.rst``
   R48     ``r48_release_3_0_rtl.rst``
   R49     ``r49_release_3_0_layout.rst``
   R50     ``r50_release_3_0_signoff.rst``
   R51     ``r51_releases_rebuilt_plain_scripts.rst``
   R52     ``r52_release_3_0_decks.rst``
   R53     ``r53_release_3_0.rst``
   R54     ``r54_ci_release_3_0.rst``
   R55     ``r55_release_3_0_signoff_repeated.rst``
   R56     ``r56_patterns_3_0.rst``
   R57     ``r57_capture_timing_3_0.rst``
   R58     ``r58_release_4_0_rtl.rst``
   R59     ``r59_release_4_0_layout.rst``
   R60     ``r60_release_4_0_signoff.rst``
   R61     ``r61_patterns_4_0.rst``
   R62     ``r62_test_power_4_0.rst``
   R63     ``r63_releases_rebuilt_4_0.rst``
   R64     ``r64_release_4_0_decks.rst``
   R65     ``r65_release_4_0_clean.rst``
   R66     ``r66_release_4_0_scan_black.rst``
   R67     ``r67_tm2_ring_space.rst``
   drop    ``drop_per_rail.rst``
   bench   ``mutants.rst``
   ======  ============================================
