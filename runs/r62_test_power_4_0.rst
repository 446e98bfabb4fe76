=============================================
R62 Release 4.0 Test Power: Shift and Capture
=============================================

1 Run
=====

``make release-4-0-test-power TEST_POWER_PATTERNS=build/patterns_4_0/sets/transition.patterns`` ran at commit dcd054b on the
final layout of R60 (same DEF sum). ``scripts/scan_workload.py`` chose the windows from the transition set of R61: the shift
(load of pattern 1258 with the unload of pattern 1257) with the most scan cell transitions, 1,618,604 weighted by the shifts
that move each pair, and the launch and capture of pattern 1677, whose unload differs from its load in the most cells (1,973).
The replay testbench ``tests/checks/scan_replay_tb.sv`` drives those patterns through the pads of the final netlist from power-up
and compares every unload bit, with no mismatch, and a planted flipped bit fails it. Sign-off's power and drop checks then ran
on that replay as the workload of the variants ``signoff/tcon_top_4_0_shift.toml`` and ``signoff/tcon_top_4_0_capture.toml``.

2 Figures
=========

.. table:: Test power of release 4.0 (typical corner, sign-off's figures)

   ==========  ============  ==========  =========  ===========  ===========  ==========
   Window      Length (ns)   Total (mW)  Pads (mW)  Core (mW)    Drop VDD     Drop VSS
   ==========  ============  ==========  =========  ===========  ===========  ==========
   shift       31,640        43.004      20.568     22.435       0.188%       0.182%
   capture     23.5          111.381     53.787     57.593       0.510%       0.523%
   BIST (R60)  -             87.436      7.161      80.275       0.607%       -
   ==========  ============  ==========  =========  ===========  ===========  ==========

Both windows meet the drop goal of 1.2% on each rail. The project's own drop script on the same windows, with its own extraction
and the same five feed pads, gave 0.175% and 0.178% in shift and 0.487% and 0.518% in capture, a stand-in that was not needed.

3 What Sign-Off Took and What It Did Not
========================================

Sign-off measures the workload's clock over the whole run against the mode's period, so the capture variant's replay shifts at
11.765 ns rather than the procedure's 40 ns, and the window holds the same launch and capture; a one-off comparison of the window's
dumps at both shift periods found them equal apart from the SRAM models' time variables. Sign-off's bench check runs the replay
on the RTL, which has no chains, so the variants run ``--only placement,power,ir,goals``. The locked goal on the link frame's
length has no figure in a replay, and stands in ``signoff/pending`` for the two variants with a reason that starts with ``tool:``.
The pads' own current on IOVDD and IOVSS is left out by sign-off, and the capture window's pad power is mostly the panel outputs
switching into their 10 pF loads. The stuck-at set was not replayed.
